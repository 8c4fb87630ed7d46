Kaikoura-RXEQ integration notes
===============================

Kaikoura-RXEQ (``rxeq_top``) is a hard block of 4,365.6 x 2,176.8 um in IHP
SG13G2. It holds four copies of the partition ``rxeq_part`` (1,050 x
1,867.32 um) in one row under a supply band at the north edge, and a strip
with the top's own logic and two SRAMs along the south edge. These notes
give what the chip team needs to place the block, feed it, clock it, test
it and sign it off.

Figures from the layout are taken from the build of record, which was made
from a clean checkout: the partition of run part_rel13 under the top of
run top_rel13. Each table names the run that gave its figures, so that a new
build refreshes them table by table. ``make handoff`` writes the views of
that build to build/handoff with a MANIFEST.

Both levels pass sign-off (part_rel13 and top_rel13).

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
the routed database (top_rel13).

Supply
------

All current enters at the ten taps on TopMetal2 at the north edge. Each tap
is 10 um wide and 10 um deep, from y = 2,166.8 um to the edge. The chip's
core ring must reach every tap. Inside, the ``VDD`` taps join a TopMetal2
bar and the ``VSS`` taps drop to a TopMetal1 bar, and TopMetal2 straps of
both nets run south over the whole block.

The peak load is a slot with bursts on all eight carriers. The sign-off run
top_rel13 measured 119.7 mW for it (typical corner, the workload of the
testbench on the final netlist, each partition at its own run's 24.6 mW).
The table gives each tap's current at 1.25 times that power (149.6 mW,
124.7 mA per net at 1.2 V). The split between taps comes from the same
run's static IR analysis at the workload's power, as the current in the
grid segments that leave each tap, scaled by 1.25.

====== ============== ========== ============
net    x (um)         width (um) current (mA)
====== ============== ========== ============
VDD    475.36         10         32.0
VDD    1,315.36       10         25.8
VDD    2,155.36       10         20.3
VDD    2,995.36       10         22.1
VDD    3,835.36       10         24.4
VSS    505.36         10         29.7
VSS    1,345.36       10         25.4
VSS    2,185.36       10         22.4
VSS    3,025.36       10         23.2
VSS    3,865.36       10         24.0===== ============== ========== ============

The block's own static drop at the workload's power is 0.29% (3.47 mV) on
``VDD`` and 0.67% (8.08 mV) on ``VSS`` (top_rel13), and 0.12% inside a
partition (part_rel13), against the specification's 0.8% at each level. Of
the 24 mV (2%) per rail at 1.25 times peak power, each level of the block
takes half, so the drop in the chip's ring up to the taps is not the
block's to judge. Note that the power rests on the kit's typical SRAM
models, so the currents are estimates.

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
``clk`` period. The block's ``aclk`` tree reaches its registers at about
the time the ``clk`` tree reaches its earliest ones (table below), so the
two pins take edges of the same phase. In ``shift`` both pins carry the
scan clock in phase.

The chip's clock unit balances its own registers against the block's
insertion. The Liberty abstract states it at each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``, counted to every
register of both levels (the partitions' registers through their own
trees).

============================= ============= ============= =============
figure (top_rel13)            slow          typical       fast
============================= ============= ============= =============
``clk`` insertion, abstract   2.95 to 3.49  1.89 to 2.28  1.30 to 1.59
``aclk`` insertion, abstract  2.84 to 2.88  1.80 to 1.83  1.23 to 1.26
``clk`` flat, 15,505 regs     2.99 to 3.41                1.33 to 1.61
``clk`` skew, flat            0.419                       0.278
``aclk`` flat, 69 regs        2.87 to 2.91                1.26 to 1.30
============================= ============= ============= =============

All figures are in ns, for a rising edge at the pin. The limits are the
specification's 5.1 ns insertion and 0.7 ns skew. The abstract's ``clk``
maximum lies 0.08 ns above the flat registers' at the slow corner, because
it counts the partitions' SRAM clock pins (up to 3.51 ns flat), and 0.02 ns
below them at the fast corner.

Port budgets
------------

The port budgets are external delays that count from the mean clock
arrival at the block's registers, not from the edge at the pin. Setup
uncertainty is 0.26 ns, hold uncertainty 0.05 ns, and on-chip variation is
5% on cells and nets.

====================================== ========= ========= ========= =========
ports                                  clock     ``func``  ``mbist`` ``shift``
====================================== ========= ========= ========= =========
``s_smp_*``                            ``clk``   3.5 ns    3.5 ns    20 ns
``m_sb_*``                             ``clk``   4.3 ns    4.3 ns    20 ns
``s_axi_*``                            ``aclk``  8.0 ns    8.0 ns    20 ns
``scan_in``, ``scan_out``              ``clk``   4.35 ns   4.35 ns   20 ns
``scan_en``                            ``clk``   held at 0 held at 0 20 ns
``mbist_done``, ``mbist_fail``         ``clk``   4.35 ns   4.35 ns   20 ns
``rst_n``, ``aresetn``, ``mbist_en``   none      8.695 ns  8.695 ns  8.695 ns
``test_mode``                          static    held at 0 held at 0 held at 1
====================================== ========= ========= ========= =========

The asynchronous inputs take no clock, so their figure is a maximum delay
from the pin to the first register. ``test_mode`` is static. Case analysis
holds it in every mode, so it has no budget. ``scan_en`` is timed in
``shift`` alone, through its buffer tree to the scan enable of every flop.
The scan inputs are timed into the first flop of their chains in every mode,
since the flop's check on its scan input does not depend on ``scan_en``.
The minimum external delay is 0 for every clocked port. Inputs are driven
through ``sg13g2_buf_4`` and outputs load 20 fF.

Each delivered SDC stands alone and sources no other file. It holds the
clock arrival at one register near the mean of each tree as two figures,
the late arrival that its ``-max`` delays add and the early one that its
``-min`` delays add, and it sets the clocks propagated. The figures depend
on the corner, so there is one SDC for each level, mode and corner. They
were measured by ``make handoff`` on the layout that is handed off
(top_rel13 and part_rel13, with their SPEF), with the clock-arrival script
that sign-off installs and in the same kind of session as sign-off: one
OpenROAD session for each mode and corner, clocks propagated, 5% OCV. Each SDC names that run, the sha1
of the database and SPEF that were timed and the commit that wrote it.
The modes give the same figures.

========== ========= ================================= ============= =============
level      clock     register at the slow corner       slow (ns)     fast (ns)
========== ========= ================================= ============= =============
top        ``clk``   ``u_merge.drop_count[5]_reg``     3.359, 3.039  1.440, 1.303
top        ``aclk``  ``u_regs.xfer_wstrb_reg``         3.045, 2.755  1.326, 1.200
partition  ``clk``   ``u_mfc.m2_high[2][4]_reg``       2.012, 1.820  0.838, 0.758
========== ========= ================================= ============= =============

Each pair is the late and the early arrival. The fast corner picks a
register of its own. The figures hold for this layout only, and a new
layout needs new SDCs from ``make handoff``.

The modes are set by case analysis on the ports:

========= ============== ============ ============
mode      ``test_mode``  ``scan_en``  ``mbist_en``
========= ============== ============ ============
``func``  0              0            0
``mbist`` 0              0            1
``shift`` 1              free         free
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
top            0 to 7                         8          231 (top_rel13)
partition p    8+8p to 15+8p                  8 each     434 (part_rel13)
============== ============================== ========== =====================

A load of the longest chain takes 434 shift cycles, 21.7 us at 20 MHz. The
top holds 1,686 scan flops (top_rel13) and each partition 3,472
(part_rel13). The scan outputs are driven by the last flop of each chain.

Memory BIST
-----------

Raising ``mbist_en`` starts all five controllers, which test the 18 SRAMs
through their BIST ports with March C-. ``mbist_en`` is synchronized inside
and must stay high for the whole test. A release of ``rst_n`` while it is
high starts the test again. While it is high, ``s_smp_tready`` is low and
no new packet starts. The partition controllers finish last, after 15,360
operation cycles and a few to enter and leave. ``mbist_done`` rises on the
15,374th ``clk`` edge after ``mbist_en`` rises at the pin (the 15,375th when
the synchronizer misses the first edge), 133.7 us at 115 MHz, and stays high
until ``mbist_en`` falls.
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
outside the outline. The merged GDS of the block passes the kit's density
rules, and each level passes its DRC, LVS and antenna checks (part_rel13
and top_rel13).

Views
-----

``make handoff`` builds every view from the build of record and reads it
back in fresh sessions (run record Sign-off of the new layout, Hand-off).
Each delivered SDC is read back in an OpenROAD session that runs in a
mount namespace with an empty file system over the sign-off command's
folder, so that nothing of it can be read. The routed layout timed there
with its SPEF must give the same slack as with the project's constraints
within 1 ps at every port and every endpoint, in every mode at every
corner. The largest difference is 0.01 ps.

===================================== ============================ ====================
file                                  content                      corners or modes
===================================== ============================ ====================
``rxeq_top.gds``                      merged layout with fill      
``rxeq_top.lef``                      abstract: outline, pins,
                                      taps, obstructions
``rxeq_top_CORNER.lib``               timing abstract, port arcs   slow, typ, fast
                                      against ``clk`` and ``aclk``
                                      and clock insertion
``LEVEL.v``                           netlists without supply pins
``LEVEL.pg.v``                        netlists with supply pins,
                                      fill and decap cells
``LEVEL_CORNER.spef``                 parasitics of each level     slow, typ, fast
``constraints/LEVEL/MODE_CORNER.sdc`` constraints of each level    func, mbist, shift
                                                                   at each corner
``MANIFEST``                          commit, corner, mode, sha1
===================================== ============================ ====================

LEVEL is ``rxeq_top`` or ``rxeq_part``. The corners are slow (1.08 V,
125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C). The kit's fast SRAM models are characterized at -55 C, so
the fast Liberty is marked as an estimate in the MANIFEST. The SPEF of the
partition goes under each partition instance (``u_part0`` to ``u_part3``)
for a flat analysis.

Antenna figures
---------------

Every signal pin of the top's LEF carries the antenna figures that a
router needs, taken from the routed top: ``ANTENNAGATEAREA`` (model
``OXIDE1``) on each input, the sum of the gate areas of the cell inputs
that the pin's net reaches inside the block, ``ANTENNADIFFAREA`` from the
driving cell and from any ``sg13g2_antennanp`` diode on the net, and the
metal and cut areas of the net's wire inside the block, layer by layer
(``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``). The figures are
read back by OpenROAD's LEF reader and held to the layout before the
MANIFEST is written. Inputs that the block does not read (31 AXI bits)
carry only their metal areas. The partition's own abstract carries the
same figures, so the top's antenna checks judge the partition inputs too
(run record Antenna figures on the abstract pins).

Changes since release 1.2
-------------------------

Release 1.3 keeps the outline, pin shapes and supply taps of the releases
before it (``make handoff-compare``). For the chip team the changes are:

- Function. The two streams of a carrier are ordered by a count of their
  slot-start markers that frame-start markers do not reset. A stream takes
  its place from the other stream of its carrier at its first slot-start
  marker after ``rst_n`` and at the frame start on which it returns from
  being two slots behind (Kaikoura-RXEQ specification, Capture). A frame
  start that reaches one antenna first, a stream that stops before a frame
  start, and streams that start on either side of a slot-start marker now
  give each event once, when both streams have the sample. The streams may
  start at any sample of a slot (Kaikoura-RXEQ interface, Sample stream).
  Ports, registers, packets and the slot number in ``m_sb_tuser`` are
  unchanged.
- Layout. Both levels were laid out again from synthesis. The partition
  inside is 3.78 um taller (1,050 x 1,867.32 um), which the supply band
  above it absorbs, and every figure in these notes is refreshed from the
  new layout.

Changes since release 1.1
-------------------------

Release 1.2 keeps the outline, pin shapes and supply taps of releases 1.0
and 1.1 (``make handoff-compare``). For the chip team the changes are:

- Function. A carrier's midamble event and window close are judged slot by
  slot, so its two streams may run apart by the leads that the interface
  gives (antenna 0 up to 64 sample periods ahead, antenna 1 up to 7), and a
  stream that stops raises no further event (Kaikoura-RXEQ interface,
  Sample stream). An ``aresetn`` that asserts while the ``clk`` side takes
  a register write no longer reaches the write's direction flag, so the
  write lands whole or not at all. Ports, registers and packets are
  unchanged.
- Constraints. ``shift`` leaves ``scan_en`` free, so its budget is timed
  (Port budgets). The delivered ``shift`` SDCs follow.
- Layout. Both levels were laid out again. The partition is 1,863.54 um
  high, 3.78 um more than in release 1.1, and the top's supply band took
  the difference.

Changes since release 1.0
-------------------------

Release 1.1 keeps release 1.0's outline, pin shapes and supply taps, which
``make handoff-compare`` holds to 1.0's LEF, so the chip's floorplan takes
the new block unchanged. For the chip team the changes are:

- Function. The burst scheduler lets a closed second half preempt the
  other carrier's first half, so a lagged carrier meets the 3,000-cycle
  latency at any rate that the sample stream accepts, with the streams of
  each partition fed at one rate (Kaikoura-RXEQ specification, Scheduling
  and Lagged carriers, and Kaikoura-RXEQ interface, Sample stream). Ports,
  registers and packets are unchanged.
- Constraints. The delivered SDCs stand alone, one for each level, mode
  and corner, with the register arrivals as figures. Nothing needs to be
  kept at a path on the chip team's machines.
- LEF. Signal pins carry antenna figures.
- GDS. Metal fill shapes are at least 2.0 um wide and 0.65 um apart on
  Metal1 to Metal5, which meets both readings of the kit's MFil.a1 and
  MFil.b.
- Timing views, SPEF, netlists and GDS come from the new layout, and
  every figure in these notes is refreshed from it.

Known limits
------------

- The abstract's arcs are single figures for a sharp edge at each pin. With
  the SDC's ``sg13g2_buf_4`` drivers, the routed top's port slack is up to
  53 ps below the abstract's at the slow corner (``scan_in[33]``, setup),
  22 ps at the typical corner and 20 ps at the fast corner, where the
  largest gap is a hold check on ``scan_in[35]`` (top_rel13).
- The abstract holds no on-chip variation inside the block. The chip must
  derate its arcs, and the flat sign-off with 5% OCV stays the reference.
- ``rst_n``, ``aresetn`` and ``mbist_en`` are bounded by a maximum delay
  that ignores clock latency. The abstract gives them plain setup and hold
  arcs, which differ from the flat timing by up to 3.2 ns.
- The register arrivals in the SDCs come from the handed-off SPEF, which
  the flow extracted. Sign-off extracts its own, so the port slacks of
  sign-off and of the delivered SDCs differ by the change in arrival
  between the two extractions. That change was not measured on
  top_rel13.
- The parasitics hold no coupling to the density fill, because extraction
  reads the routed database and the fill lies in the GDS alone. A bound is
  run with every metal fill shape grounded. In part_rel13 it moves the
  worst setup slack at the slow corner from +0.185 to +0.152 ns and the
  worst hold slack at the fast corner from +0.044 to +0.061 ns (Metal fill
  in the timing). In top_rel13 it moves the worst setup slack at the slow
  corner from +0.390 to +0.355 ns and the worst hold slack at the fast
  corner from +0.076 to +0.095 ns.
- The partition has 35,545 cells against 17,000 planned (part_rel13). Its
  utilization after routing is 54.8% against the specification's 54%.
