Gate-level simulation: scan shift, four-state reset and memory BIST
===================================================================

Three checks run on the netlists of both levels, with the partition's
netlist linked under each of the top's four instances. All three run in
Icarus on the kit's cell and SRAM models (``FUNCTIONAL``), outside CI:

- ``make gatesim-shift`` shifts every chain of the partition alone
  (``scan_in[7:0]``) and then every one of the top's 40 chains, with
  ``test_mode`` and ``scan_en`` high and both clock pins on the 20 MHz
  shift clock. Each chain gets 7,168 shifts: zeros, a single one, all
  ones, all zeros, square waves of period 2, 4 and 8, a pseudo-random
  sequence that differs between chains, and zeros again. The length is
  where the single one comes out. Every later bit at ``scan_out`` must
  equal the bit shifted in that many cycles before, with no X or Z. A
  chain over 600 flops fails, and the lengths must add up to the scan flops
  in the netlists, so a flop left out of its chain is found too.
- ``make gatesim-xprop`` holds ``rst_n`` and ``aresetn`` together for 16
  ``clk`` cycles with every input idle, then samples 21 control outputs
  on each of the next 400 ``clk`` edges: ``s_smp_tready``, ``m_sb_tvalid``,
  ``m_sb_tlast``, ``m_sb_tuser``, the AXI4-Lite ready, valid and response
  outputs, ``mbist_done`` and ``mbist_fail``. Every flop and SRAM starts
  unknown.
- ``make gatesim-bist`` raises ``mbist_en`` 300 cycles after reset, waits
  up to 20,000 cycles for ``mbist_done``, and reads ``STATUS`` and
  ``MBIST_MAP`` over AXI4-Lite. It counts the BIST operations at every
  macro's BIST port, which must be 10 per word (March C-), so an SRAM that
  no controller reaches cannot pass. ``make gatesim-bist-fault`` repeats the
  run with bit 5 of word 37 of partition 2's burst buffer stuck at 1, and
  succeeds only when that run fails with ``MBIST_MAP`` bit 10 alone set.

``make gatesim`` runs all of these. The netlists are
``GATESIM_PART_NETLIST`` and ``GATESIM_TOP_NETLIST`` (by default each
level's ``final.v``), and a missing netlist fails the check.

Netlists used
-------------

The final netlists did not exist yet. Every figure below is from
pre-route netlists written by ``make gatesim-netlist``:

================ ============================================ =========================================
level            database                                     state
================ ============================================ =========================================
``rxeq_part``    the older partition build's ``cts.odb``      placed, chains stitched, clock tree, no routing
``rxeq_top``     ``build/rxeq_top/place.odb``                 placed, chains stitched, no clock tree
================ ============================================ =========================================

The partition database holds 292 spare-cell tie instances whose output
net has the same name as the instance (``spare_20_tie_1`` and so on).
Neither Icarus nor Verilator accepts that in one module, so the netlist
writer renames such nets. The clock-tree script now names them apart
(``spare_20_low_1``), so the final netlists, which the flow writes itself,
need no renaming. A netlist that still holds such a pair does not compile,
and the check fails.

Results
-------

======================== ================================================ ===========
check                    result                                           run time
======================== ================================================ ===========
shift, partition         8 chains: 7 of 432 flops and 1 of 425, 3,449 of  86 s
                         3,449 scan flops, no bit wrong or unknown
shift, top               40 chains: top chain 0 (``aclk``) 69, chains 1    493-647 s
                         to 7 231 each, partition chains 432 or 425 as
                         above, 15,482 of 15,482 scan flops
four-state reset         21 outputs known on all 400 edges,               24 s
                         ``s_smp_tready`` first high 259 cycles after
                         release
BIST                     ``mbist_done`` 15,375 cycles after ``mbist_en``, 120 s
                         ``mbist_fail`` low throughout, ``STATUS`` 0x2,
                         ``MBIST_MAP`` 0, 5,120 operations on each
                         512x64 and 2,560 on each 256x32 (18 SRAMs)
BIST with stuck cell     ``mbist_fail`` high, ``STATUS`` 0x6,              145 s
                         ``MBIST_MAP`` 0x00400, so the run fails
======================== ================================================ ===========

The run times include about 11 s of compilation and were taken with the
machine's other work running (a load of 10 to 15), so the top's shift took
493 s in one run and 647 s in the next. The BIST length matches the
specification's 15,360 operation cycles of a partition controller and its
entry and exit.

Bad inputs
----------

``make gatesim-cases`` runs each of these and holds only when its check
fails with the message shown:

========================= ============================================ ===================================================== ========
case                      bad input                                    check output                                          run time
========================= ============================================ ===================================================== ========
``shift_scan_input_tied`` partition, scan input of flop 1,000 tied low ``chain 1: no single one back within 1024 shifts``    64 s
``shift_flop_bypassed``   partition, flop 1,000 left out of its chain  ``chains hold 3448 flops but the netlist has 3449``    89 s
``xprop_forced_unknown``  top, output of ``u_regs.s_axi_bvalid_reg``   ``s_axi_bvalid unknown in 400 of 400 cycles``         24 s
                          held at X from the release
``bist_fault_top_est``    top, estimate store word 200 bit 12 stuck    ``MBIST_MAP`` 0x20000, bit 17 alone                   100 s
                          at 0
========================= ============================================ ===================================================== ========

The flop at index 1,000 is ``u_lsfit.noise_high[1]_reg``. In the second
case its scan input comes from ``noise_power[10]`` instead of
``noise_power[11]``, so chain 1 shifts cleanly at 431 flops and only the
flop count catches it.

Cell models
-----------

The kit's flop models update Q in zero time. In Icarus a flop behind three
clock buffers then takes the value that a flop on the bare clock has just
launched. We saw this with two flops and three ``sg13g2_buf_1``::

    after edge q1=1 q2=1 (q2 must still be 0)

The scan flops are therefore simulated with our own model, built from the
kit's primitives with a 0.1 ns clock-to-Q delay, and the kit's other cells
and its SRAM models are used as they are. On the two development netlists
the kit's own flops gave the same verdicts, because the partition's tree
has equal depth to every leaf and the top has no tree yet. Only
``mbist_done`` was seen one cycle earlier (15,374 cycles), since the
testbench sampled it in the time step in which the flop changed. The final top, with its trunk and the partition trees behind it, has
launching and capturing flops at different depths.

We tried Verilator first. It does not connect the delayed signals of the
kit's ``$recrem`` checks, so the kit's flops sat in reset, and building the
top's shift bench took 18.5 minutes on two threads against 11 s in Icarus.
The checks therefore run in Icarus only.

Final netlists
--------------

``make gatesim`` on the final netlists of part_eco and top_grid (trees,
repair and spare cells, no fill or decap):

================================ ======== ============================================
run                              result   figure
================================ ======== ============================================
shift, partition                 pass     8 chains, 3,449 flops, 0 wrong, 0 unknown (80 s)
shift, top with 4 partitions     pass     40 chains, 15,482 flops, 0 wrong, 0 unknown (569 s)
four-state reset                 pass     no control output unknown after reset (24 s)
BIST                             pass     18 SRAMs, ``mbist_done`` after 15,375 cycles,
                                          ``MBIST_MAP`` 0
BIST, stuck cell in part 2       fails    as it must, at ``MBIST_MAP`` bit 10 only
================================ ======== ============================================

Not checked
-----------

- The runs use the kit's cell models, with scan flops given a fixed 0.1 ns
  clock-to-output delay, and not the layout's delays (no SDF).
- The stuck cells are written back into the SRAM model's array on every
  falling clock edge, because Icarus cannot force a word of an array.
