Kaikoura-RXEQ integration notes
===============================

Kaikoura-RXEQ (``rxeq_top``) is a hard block of 4,365.6 x 2,116.32 um in IHP
SG13G2. It holds four copies of the partition ``rxeq_part`` in one row under
a supply band at the north edge, and a strip with the top's own logic and
two SRAMs along the south edge. These notes give what the chip team needs
to place the block, feed it, clock it, test it and sign it off.

Figures from the layout are taken from the current build, which is the
partition of run part_eco (GDS refilled as part_fill2) under the top of run
top_grid (GDS refilled as top_fill2). Each table names the run that gave
its figures, so that a new build refreshes them table by table. ``make
handoff`` writes the views of that build to build/handoff with a MANIFEST.

Outline and pins
----------------

The outline is a rectangle with its origin at the southwest corner. Every
signal pin lies on the outline, and the supply taps lie on the north edge.

============ ================================================ ===== ===========
edge         pins                                             count layer
============ ================================================ ===== ===========
north        supply taps, 5 ``VDD`` and 5 ``VSS``             10    TopMetal2
west         ``s_smp_*``, from y = 194.5 to 243.6 um          40    Metal3
east         ``m_sb_*``, from y = 191.9 to 243.6 um           42    Metal3
south        ``aclk``, ``rst_n``, ``clk``, ``aresetn`` at     4     Metal4
             x = 22.1, 23.5, 25.0 and 26.4 um
south        ``scan_in``, ``scan_out``, ``test_mode``,        85    Metal4
             ``scan_en``, ``mbist_*``, from x = 485.8 to
             1,954.6 um
south        ``s_axi_*``, from x = 2,412.5 to 2,563.7 um      106   Metal4
============ ================================================ ===== ===========

Exact pin shapes are in the LEF abstract, which the read-back holds equal to
the routed database (top_grid).

Supply
------

All current enters at the ten taps on TopMetal2 at the north edge. Each tap
is 10 um wide and 10 um deep, from y = 2,106.32 um to the edge. The chip's
core ring must reach every tap. Inside, the ``VDD`` taps join a TopMetal2
bar and the ``VSS`` taps drop to a TopMetal1 bar, and TopMetal2 straps of
both nets run south over the whole block.

The peak load is a slot with bursts on all eight carriers. The sign-off run
top_fill2 measured 119.1 mW for it (typical corner, the workload of the
testbench on the final netlist, each partition at its own run's power). The
table gives each tap's current at 1.25 times that power (148.9 mW, 124.1 mA
per net at 1.2 V). The split between taps comes from the same run's static
IR analysis at the workload's power, scaled by 1.25.

====== ============== ========== ============
net    x (um)         width (um) current (mA)
====== ============== ========== ============
VDD    475.36         10         30.3
VDD    1,315.36       10         25.2
VDD    2,155.36       10         20.9
VDD    2,995.36       10         23.1
VDD    3,835.36       10         24.6
VSS    505.36         10         29.8
VSS    1,345.36       10         25.6
VSS    2,185.36       10         21.2
VSS    3,025.36       10         23.0
VSS    3,865.36       10         24.3
====== ============== ========== ============

The block's own static drop at the workload's power is 0.32% on ``VDD`` and
0.70% on ``VSS`` (top_fill2), 0.064% inside a partition (part_eco). Of the
24 mV (2%) per rail at 1.25 times peak power, each level of the block takes
half, so the drop in the chip's ring up to the taps is not the block's to
judge. Note that the power rests on the kit's typical SRAM models, so the
currents are estimates.

Clocks
------

Both clock pins are at the southwest corner, driven by the chip's clock
unit.

========= =================================== ===============
clock     ``func`` and ``mbist``              ``shift``
========= =================================== ===============
``clk``   8.695 ns (115 MHz)                  50 ns (20 MHz)
``aclk``  17.391 ns, ``clk`` divided by 2     50 ns, in phase
========= =================================== ===============

Every ``aclk`` rising edge must fall on a ``clk`` rising edge, because the
transfer between the two domains is timed on that common edge at one
``clk`` period. The block's ``aclk`` tree is balanced to the same register
arrival as ``clk``, so the two pins take edges of the same phase. In
``shift`` both pins carry the scan clock in phase.

The chip's clock unit balances its own registers against the block's
insertion. The Liberty abstract states it at each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``, counted to every
register of both levels (the partitions' registers through their own
trees). The flat check of both levels gives the reference figures.

============================= ============= ============= =============
figure (top_grid)             slow          typical       fast
============================= ============= ============= =============
``clk`` insertion, abstract   2.77 to 3.46  1.78 to 2.27  1.22 to 1.59
``aclk`` insertion, abstract  2.93 to 2.95  1.87 to 1.88  1.28 to 1.29
``clk`` flat, 15,413 regs     2.82 to 3.48
``clk`` skew, flat            0.659
============================= ============= ============= =============

All figures are in ns. The limits are the specification's 5.1 ns insertion
and 0.7 ns skew. The abstract's maximum is 22 ps under the flat one at the
slow corner, because a partition's view gives its own tree for an ideal
edge at its clock pin.

Port budgets
------------

The port budgets are external delays that count from the mean clock
arrival at the block's registers (about 3.1 ns after the ``clk`` pin at the
slow corner), not from the edge at the pin. The SDC sets them through
``at_mean_arrival`` of the sign-off command's ``sdc.tcl``, which must be
installed where the chip's timing reads the SDC. Setup uncertainty is
0.26 ns, hold uncertainty 0.05 ns, and on-chip variation is 5% on cells and
nets.

================================ ========= ========= ========= =========
ports                            clock     ``func``  ``mbist`` ``shift``
================================ ========= ========= ========= =========
``s_smp_*``                      ``clk``   3.5 ns    3.5 ns    20 ns
``m_sb_*``                       ``clk``   4.3 ns    4.3 ns    20 ns
``s_axi_*``                      ``aclk``  8.0 ns    8.0 ns    20 ns
``test_mode``, ``scan_*``,       ``clk``   4.35 ns   4.35 ns   20 ns
``mbist_done``, ``mbist_fail``
``rst_n``, ``aresetn``,          none      8.695 ns from the pin to the
``mbist_en``                               first register
================================ ========= ========= ========= =========

The minimum external delay is 0 for every clocked port. Inputs are driven
through ``sg13g2_buf_4`` and outputs load 20 fF.

The modes are set by case analysis on the ports:

========= ============== ============ ============
mode      ``test_mode``  ``scan_en``  ``mbist_en``
========= ============== ============ ============
``func``  0              0            0
``mbist`` 0              0            1
``shift`` 1              1            free
========= ============== ============ ============

Resets
------

``rst_n`` resets the ``clk`` domain of the top and of every partition, and
``aresetn`` resets the AXI4-Lite slave. Both assert asynchronously and
release through two-stage synchronizers inside the block, so the chip
needs no synchronizer of its own. Either may assert at any time and in any
order, alone or together.

============= ====================== =======
reset         minimum assertion      time
============= ====================== =======
``rst_n``     16 ``clk`` cycles      139 ns
``aresetn``   8 ``aclk`` cycles      139 ns
============= ====================== =======

After ``rst_n`` is released the block clears its filter history and
estimate store for 256 ``clk`` cycles, and ``s_smp_tready`` stays low until
that is done. AXI accesses to any address but ``ID`` answer SLVERR until
the ``aclk`` side has seen the release, from its fourth ``aclk`` edge.
After a memory BIST the SRAM contents are undefined, so ``rst_n`` must be
applied before functional use.

Scan
----

Every flop is a mux-D scan flop on one of 40 chains. ``test_mode`` = 1
opens the clock gates and bypasses the reset synchronizers, and
``scan_en`` = 1 selects the scan path. Both clock pins carry the 20 MHz
shift clock.

============== ============================== ========== =====================
level          ``scan_in``, ``scan_out`` bits chains     longest chain (flops)
============== ============================== ========== =====================
top            0 to 7                         8          231 (top_grid)
partition p    8+8p to 15+8p                  8 each     432 (part_eco)
============== ============================== ========== =====================

A load of the longest chain takes 432 shift cycles, 21.6 us at 20 MHz. The
top holds 1,686 scan flops and each partition 3,449 (top_grid, part_eco).
The scan outputs are driven by the last flop of each chain.

Memory BIST
-----------

Raising ``mbist_en`` starts all five controllers, which test the 18 SRAMs
through their BIST ports with March C-. ``mbist_en`` is synchronized inside
and must stay high for the whole test. While it is high, ``s_smp_tready``
is low and no new packet starts. The partition controllers finish last,
after 15,360 operation cycles and a few to enter and leave, 134 us at
115 MHz. ``mbist_done`` then rises and stays high until ``mbist_en`` falls.
``mbist_fail`` rises at the first miscompare and holds until ``rst_n``.

The fail map is read over AXI4-Lite, at byte address 0x018
(``MBIST_MAP``), one bit per SRAM. Bits 4p to 4p+3 are partition p's ring
buffer 0, ring buffer 1, burst buffer and survivor store, bit 16 is the
filter history and bit 17 the estimate store. ``STATUS`` (0x010) shows
running, done and fail.

Placement, keep-outs and fill
-----------------------------

The LEF obstructs Metal1 to TopMetal2 over the whole outline, so no chip
wire may cross the block. Signals reach the pins from outside the outline on the pins'
layers, and the core ring reaches the taps from the north on TopMetal2.

The GDS contains the block's density fill on every layer from Activ to
TopMetal2 and the fill cells of both levels. The chip's own fill must stay
outside the outline. The merged top passes the kit's density rules, DRC,
LVS and antenna checks by itself (top_fill2).

Views
-----

``make handoff`` builds every view from the signed-off build and reads it
back in fresh sessions (runs/handoff.rst).

=================================== ============================ ====================
file                                content                      corners or modes
=================================== ============================ ====================
``rxeq_top.gds``                    merged layout with fill      
``rxeq_top.lef``                    abstract: outline, pins,
                                    taps, obstructions
``rxeq_top_CORNER.lib``             timing abstract, port arcs   slow, typ, fast
                                    against ``clk`` and ``aclk``
                                    and clock insertion
``rxeq_top.v``, ``rxeq_part.v``     netlists without supply pins
``rxeq_top.pg.v``,                  netlists with supply pins,
``rxeq_part.pg.v``                  fill and decap cells
``rxeq_top_CORNER.spef``,           parasitics of each level     slow, typ, fast
``rxeq_part_CORNER.spef``
``constraints/LEVEL/MODE.sdc``      constraints of each level    func, mbist, shift
``MANIFEST``                        commit, corner, mode, sha1
=================================== ============================ ====================

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). The kit's fast SRAM models are characterized at -55 C, so
the fast Liberty is marked as an estimate in the MANIFEST. The SPEF of the
partition goes under each partition instance (``u_part0`` to ``u_part3``)
for a flat analysis.

Known limits
------------

- The abstract's arcs are single figures for a sharp edge at each pin. With
  the SDC's ``sg13g2_buf_4`` drivers, the routed top is up to 51 ps slower
  than the abstract at the slow corner (``scan_in[37]``, setup), 23 ps at
  the typical and 20 ps at the fast corner (runs/handoff.rst).
- The abstract holds no on-chip variation inside the block. The chip must
  derate its arcs, and the flat sign-off with 5% OCV stays the reference.
- ``rst_n``, ``aresetn`` and ``mbist_en`` are bounded by a maximum delay
  that ignores clock latency. The abstract gives them plain setup and hold
  arcs, which differ from the flat timing by up to 2.9 ns.
- The parasitics hold no coupling to the density fill. The partition's setup
  margin is 0.098 ns, and 10% more capacitance in its SPEF turns it to
  -0.186 ns (part_fill2, runs/top_fill.rst).
- The partition has 36,521 cells against 17,000 planned, and its
  utilization after routing is 57.9% against 54% (part_eco).
