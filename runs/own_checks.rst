Own checks: flat timing, flat clock tree and physical shares
============================================================

The sign-off command times each level on its own, with the partition as a
Liberty view at the top, and counts skew and insertion over a level's own
registers. We check what it leaves out with three scripts of our own, run by
``make checks`` after the flow and the sign-off runs of both levels:

- ``scripts/checks/flat_timing.tcl`` links the top's final netlist with four
  copies of the partition's, reads each level's SPEF (the partition's once for
  each of ``u_part0`` to ``u_part3``) and times every path across both levels.
  The same session measures the clock tree flat. It runs in ``sta``, one
  session for each mode and corner, because with two corners loaded the
  generated clock's latency is taken from either corner's tree.
- ``scripts/checks/shares.tcl`` reads each level's final database in
  OpenROAD and measures the floorplan figures, the decap and spare shares,
  the spare reach and the scan chains.
- ``scripts/checks/verdict.sh`` prints the PASS and FAIL lines of the
  reports and fails on a FAIL line or on a report that is missing, so a
  session that stops fails its check.

Limits
------

Every limit comes from the Kaikoura-RXEQ specification, in the section
named. The two tolerances marked below are ours.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - item
     - limit
     - section of the specification
   * - ``setup``, ``hold``
     - slack not negative, every mode (``func``, ``shift``, ``mbist``) at
       the slow and fast corners
     - Clocks, resets and modes (Clocks, Modes)
   * - ``insertion``, ``sram_insertion``
     - at most 5.1 ns from the clock port, per clock
     - Clock tree
   * - ``skew``
     - at most 0.7 ns over the registers of both levels, per clock
     - Clock tree
   * - ``clock_slew``
     - each clock-tree pin within its own limit
     - none, see below
   * - ``utilization``
     - 54% in the partition, cells and macros over the core (within 2
       points, ours, as in the placement target check)
     - Floorplan (Partition)
   * - ``aspect``
     - top outline 2 to 1, partition core 1,796 / 1,002 (within 5%,
       ours)
     - Floorplan (Die, Sizes after the first synthesis)
   * - ``channel``
     - under 40 um between partitions
     - Floorplan (Die)
   * - ``decap_share``
     - decap at least half of decap and fill area, at each level
     - Decap and spares (Decap)
   * - ``spare_share``, ``spare_reach``
     - at least 1.5% of the cell area, no core point over 150 um from a
       group
     - Decap and spares (Spare cells)
   * - ``scan_chains``
     - at most 600 flops, planned at most 450, 8 chains at each level,
       every scan flop on a chain, top bits 8+8p to 15+8p into partition p
     - Test (Scan)

Latency is each register's clock arrival midway between its early and late
paths, which is the figure the port budgets count from, so the 5% OCV derate
does not widen the spread. SRAM clock pins (``A_CLK``, ``A_BIST_CLK``) are
reported apart from the registers. The SDCs set no clock-path slew limit
(``set_max_transition -clock_path``), so every pin of the clock tree is held
to Liberty's limit, 2.507 ns on the standard cells and 0.595 ns (slow) or
0.38 ns (fast) on the SRAM clock pins. The slew report is read at four
digits, and a clock-tree pin that it leaves out fails
``clock_slew_coverage``.

OpenSTA's slew report does not apply a clock-path limit. With
``set_max_transition -clock_path 0.05 [all_clocks]`` added to the ``func``
SDC it still gave Liberty's 0.595 ns at ``u_hist.u_macro/A_BIST_CLK``. The
script therefore notes every clock-path limit by clock as the SDC is read and
holds each pin to the tighter of that and Liberty's limit.

At the top the spare reach is split as the specification says. Points in the
strip must be reached by the top's own groups. Points over the partitions,
in the channels, the margins beside the outer partitions and the supply band
may be reached by the partitions' groups, which the partition's run writes
out and the top's run places in each copy.

A few things differ from the sign-off command's own sessions:

- Only the top's SDC is read. The partition's ``func`` case on its BIST
  select flop is absent, so ``func`` also times the partitions' select paths,
  which is pessimistic.
- ``sta`` has no database, so it counts the SRAMs among the registers when
  the SDC places its port delays at the mean clock arrival. The 36 SRAM clock
  pins among about 15,400 registers move that mean very little.

A loaded driver without full parasitics fails the ``parasitics`` item.
Drivers with no load (unused inputs, spare outputs) are left out.

Development data
----------------

Neither level had a final database or a sign-off output while the scripts
were written, so every figure below comes from stand-ins that we made under
``build/checks/``. The top is pre-route in all of them, and the partition is
pre-route in all but the runs on its final database further down. They
show that the checks run and fail where they should. They are not results
of the design.

- Partition netlist and SPEF: written from ``build/rxeq_part/grt.odb``
  (tree built, global route) with ``estimate_parasitics -global_routing``.
  The spare cells' tie nets carry no parasitics in that estimate.
- Top netlist and SPEF: ``build/rxeq_top/place.odb`` had no clock tree, so
  we built a trial tree on it with the flow's tree settings and estimated
  parasitics from placement. That tree ends the top's registers at about
  13 ns, so every timing and clock figure at the top is meaningless.
- The same SPEF served both corners.
- Shares: ``build/rxeq_part/cts.odb`` and ``build/rxeq_top/place.odb`` with
  decap and fill placed by us. The top's database has no spare groups yet.

Results on the stand-ins (``make checks``, 325 s, of which 51 to 56 s for
each flat session and about 1 s for each shares session):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - slow
     - fast
   * - setup, ``func`` / ``shift`` / ``mbist`` (ns)
     - -8.316 / +1.497 / -8.316
     - -0.651 / +5.271 / -0.651
   * - hold, every mode (ns)
     - -10.729
     - -4.799
   * - ``clk`` insertion max, skew (ns)
     - 13.081, 10.076
     - 6.443, 4.765
   * - ``aclk`` insertion max, skew (ns)
     - 1.698, 0.114
     - 1.117, 0.111
   * - partition registers, per copy (ns)
     - 3.0 to 4.5
     -
   * - SRAM clock pins (ns)
     - 1.709 to 4.304
     - 1.060 to 2.687
   * - clock-tree pins over their limit
     - 2 of 21,592 (``u_hist`` and ``u_est`` ``A_BIST_CLK``, 1.61 ns)
     - 2 of 21,592

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - partition
     - top
   * - utilization
     - 57.0% (FAIL, see below)
     - 88.7%, no target
   * - aspect
     - core 1,001.8 x 1,795.5 um, 1.792
     - 4,365.6 x 2,116.3 um, 2.063
   * - channels
     -
     - 30.00 um, three
   * - decap share
     - 91.2%
     - 97.2%
   * - spare share, farthest point
     - 1.97%, 144.6 um
     - no groups (FAIL)
   * - longest chain, stitched
     - 432, 3,449 of 3,449
     - 231, 1,686 of 1,686

The partition's 57.0% is measured after the tree. The placement target
check read 52.9% on the placed database, and the cells added at the tree
stage (spare groups, tie cells, port buffers, clock buffers and repairs)
take it past the tolerance. The final database reads 57.7%, so the item
fails there too. The figure belongs on the pending list, and the tolerance
stays as it is.

Partition final database
------------------------

Late in the work the flow wrote the partition's ``final.odb``, ``final.v``
and slow-corner SPEF. We copied them to ``build/checks/part_final`` and ran
the shares on the database and the ``func`` session at the slow corner on
the netlist and SPEF, still with the stand-in top. The shares agree with the
flow's own final report:

=========================== ============================================
item                        partition ``final.odb``
=========================== ============================================
utilization                 57.7% (cells 639,190 um2), FAIL
aspect                      core 1,001.8 x 1,795.5 um, 1.792
decap share                 77.8% (decap 498,085 um2, fill 142,314 um2)
spare share, farthest point 1.93%, 144.6 um at (508, 1638)
chains                      8, longest 432, 3,449 of 3,449 flops
=========================== ============================================

The partition's half of the flat figures now rests on routed wires. The
estimate came from the global route of an earlier build:

=============================================== ============= =============
slow corner, ``func``                           estimated     final SPEF
=============================================== ============= =============
``u_part2`` registers (ns)                      3.005 - 3.748 3.019 - 3.553
spread inside one copy (ns)                     0.743         0.534
spread over the four copies (ns)                1.492         1.312
loaded drivers without full parasitics          1,088         1,084
=============================================== ============= =============

Every driver left without full parasitics is a spare group's tie cell, and
all SPEF warnings but the generated clock's two name one::

    Warning 1652: .../slow.spef line 140254, pin spare_3_tie_2:37 not found.

The clock tree step names each tie net after its tie cell
(``spare_3_tie_2`` is both), so OpenSTA reads the net's inner node
``spare_3_tie_2:37`` as pin ``37`` of the cell and drops it. Our own
extraction of ``route.odb`` with OpenRCX showed the same. These nets feed
only unused spare inputs, but the check does not excuse them. The clock tree
script now names the nets ``spare_N_low_K``, apart from the cells, so the
item should clear in the next build of the partition.

Bad inputs
----------

``make checks-cases`` runs each case under ``tests/cases/checks``. A case
builds a bad input from the real ones under ``build/checks/cases/NAME`` and
passes only when its check fails with the message of its ``Expected`` line.
All nine passed on the stand-ins (232 s):

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - case
     - bad input
     - message
   * - ``flat_period``
     - ``func`` SDC with ``clk`` at 4 ns
     - ``FAIL setup/func/slow: WNS -13.011 ns``
   * - ``flat_no_parasitics``
     - partition output without its SPEF
     - ``cannot run: .../parasitics/slow_1p08V_125C.spef is missing``
   * - ``clock_skew``
     - eight ``sg13g2_dlygate4sd3_1`` in front of ``u_part3/clk``
     - ``FAIL skew/clk/func/slow`` (``u_part3`` registers 7.44 to 8.27 ns,
       3.76 to 4.50 ns before)
   * - ``clock_slew``
     - top SPEF with the net into ``u_part3/clk`` at 3,000 times its
       capacitance
     - ``FAIL clock_slew/func/slow: 19 of 21592``, worst at
       ``u_part3/clkbuf_0_clk/A``
   * - ``clock_slew_sdc``
     - ``func`` SDC with a 50 ps clock-path slew limit
     - ``FAIL clock_slew/func/slow: 4194 of 21592 ... over the SDC's
       clock-path limit``
   * - ``shares_decap``
     - partition without its decap cells
     - ``FAIL rxeq_part/decap_share: ... 0.0% of both``
   * - ``shares_spares``
     - partition without the four groups within 250 um of its core centre
     - ``FAIL rxeq_part/spare_reach: 64 groups, farthest point 264.9 um``
   * - ``shares_chain``
     - partition chain 1 joined behind chain 0
     - ``FAIL rxeq_part/scan_chains/limit: longest 864 flops``
   * - ``shares_channel``
     - ``u_part3`` moved 20 um east
     - ``FAIL rxeq_top/channel/u_part2/u_part3: 50.00 um``

The three partition cases were run again on the partition's ``final.odb``,
where the items that they break pass, and failed with the same messages
(decap 0 of 142,314 um2, farthest point 264.9 um, a chain of 864 flops).
Because the stand-in top already fails timing, skew and slew, the flat cases
pass there whatever the bad input does. The figures in the last column show
that each bad input moved its own figure. The flat cases must be run again
once the sign-off outputs exist.

On the final layouts
--------------------

Sign-off names its parasitics by the corner's full name
(``slow_1p08V_125C.spef``), not the short one that the flat timing script
and two of its cases expected, so the first flat run on the final layouts
stopped on a missing file. With the full names, on the sign-off outputs of
part_eco and top_grid:

================================== ======== ===============================================
check                              result   figure
================================== ======== ===============================================
flat timing, func, shift, mbist    pass     setup +0.098 ns (slow), hold +0.054 ns (fast)
flat clock tree                    pass     insertion 3.481 ns, skew 0.659 ns over 15,413
                                            registers, 36 SRAM clock pins 3.037 to 3.355 ns
clock-pin slew                     pass     0 of 21,530 pins over Liberty's limit
partition shares                   fail     utilization 57.9% against 54% within 2 points
partition decap, spares, chains    pass     77.8%, 1.92% and 144.6 um, 432 flops
top shares                         pass     channels 30 um, aspect 2.063, decap 89.2%, spares
                                            7.0% reaching 147.9 um (strip) and 148.3 um
                                            (beside the partitions), 8 chains of at most 231
================================== ======== ===============================================

All nine cases above were run again on these outputs and failed with their
expected messages (``make checks-cases``), the flat ones now against a top
that passes: ``flat_period`` at -4.597 ns, ``clock_skew`` at 5.229 ns and
``clock_slew`` with 4 pins over, worst at ``clk_pad3_0/A``.
