Kaikoura-RXEQ integration notes
===============================

Kaikoura-RXEQ (``rxeq_top``) is a hard block of 4,365.6 x 2,182.8 um in IHP
SG13G2. It holds four copies of the partition ``rxeq_part`` (1,050 x
1,874.88 um) in one row under a supply band at the north edge, and a strip
with the top's own logic and two SRAMs along the south edge. These notes
give what the chip team needs to place the block, feed it, clock it, test
it and sign it off.

Figures from the layout are taken from the build of record, which was made
from a clean checkout: the partition of run part_rel14 under the top of
run top_rel14. Each table names the run that gave its figures, so that a new
build refreshes them table by table. ``make handoff`` writes the views of
that build to build/handoff with a MANIFEST.

Both levels pass sign-off (part_rel14 and top_rel14).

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
the routed database (top_rel14).

Supply
------

All current enters at the ten taps on TopMetal2 at the north edge. Each tap
is 10 um wide and 10 um deep, from y = 2,172.8 um to the edge. The chip's
core ring must reach every tap. Inside, the ``VDD`` taps join a TopMetal2
bar and the ``VSS`` taps drop to a TopMetal1 bar, and TopMetal2 straps of
both nets run south over the whole block.

The peak load is a slot with bursts on all eight carriers. The sign-off run
top_rel14 measured 120.5 mW for it (typical corner, the workload of the
testbench on the final netlist, each partition at its own run's 24.8 mW).
The table gives each tap's current at 1.25 times that power (150.6 mW,
125.5 mA per net at 1.2 V). The split between taps comes from the same
run's static IR analysis at the workload's power, as the current in the
TopMetal2 segments that leave each tap, scaled by 1.25.

====== ============== ========== ============
net    x (um)         width (um) current (mA)
====== ============== ========== ============
VDD    475.36         10         32.1
VDD    1,315.36       10         26.0
VDD    2,155.36       10         20.4
VDD    2,995.36       10         22.4
VDD    3,835.36       10         24.6
VSS    505.36         10         29.9
VSS    1,345.36       10         25.5
VSS    2,185.36       10         22.5
VSS    3,025.36       10         23.3
VSS    3,865.36       10         24.3
====== ============== ========== ============

The block's own static drop at the workload's power is 0.28% (3.37 mV) on
``VDD`` and 0.67% (8.02 mV) on ``VSS`` (top_rel14), and 0.093% inside a
partition (part_rel14), against the specification's 0.8% at each level. Of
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
figure (top_rel14)            slow          typical       fast
============================= ============= ============= =============
``clk`` insertion, abstract   2.75 to 3.23  1.78 to 2.10  1.21 to 1.46
``aclk`` insertion, abstract  2.72 to 2.79  1.73 to 1.79  1.18 to 1.23
``clk`` flat, 15,561 regs     2.80 to 3.28                1.25 to 1.53
``clk`` skew, flat            0.474                       0.273
``aclk`` flat, 69 regs        2.75 to 2.82                1.22 to 1.28
============================= ============= ============= =============

All figures are in ns, for a rising edge at the pin. The limits are the
specification's 5.1 ns insertion and 0.7 ns skew. The abstract's ``clk``
maximum for a rising edge lies 0.05 ns below the flat registers' at the
slow corner and 0.07 ns below at the fast corner (flat figures from ``make
checks``), so the chip should balance against the flat figures where they
are larger. The partitions' SRAM clock pins reach 3.28 ns flat at the slow
corner.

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
(top_rel14 and part_rel14, with their SPEF), with the clock-arrival script
that sign-off installs and in the same kind of session as sign-off: one
OpenROAD session for each mode and corner, clocks propagated, 5% OCV. Each SDC names that run, the sha1
of the database and SPEF that were timed and the commit that wrote it.
The modes give the same figures.

========== ========= ================================= ============= =============
level      clock     register at the slow corner       slow (ns)     fast (ns)
========== ========= ================================= ============= =============
top        ``clk``   ``u_rrc.ring_pointer[31]_reg``    3.129, 2.831  1.349, 1.220
top        ``aclk``  ``u_regs.s_axi_rdata[6]_reg``     2.926, 2.647  1.281, 1.159
partition  ``clk``   ``u_mlse.branch[156]_reg``        1.845, 1.669  0.768, 0.695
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
top            0 to 7                         8          231 (top_rel14)
partition p    8+8p to 15+8p                  8 each     436 (part_rel14)
============== ============================== ========== =====================

A load of the longest chain takes 436 shift cycles, 21.8 us at 20 MHz. The
top holds 1,686 scan flops (top_rel14) and each partition 3,486
(part_rel14). The scan outputs are driven by the last flop of each chain.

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
rules, and each level passes its DRC, LVS and antenna checks (part_rel14
and top_rel14).

Views
-----

``make handoff`` builds every view from the build of record and reads it
back in fresh sessions (run record Sign-off of release 1.4, Hand-off).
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

Changes since release 1.0
-------------------------

This is release 1.4. Against release 1.0, the block a chip team may
already hold, the changes are:

- Outline. The block is 4,365.6 x 2,182.8 um, 6 um taller than release
  1.0 and exactly 2:1, so that the supply band keeps its room above a
  partition at 54% utilization. The supply taps sit at the north edge and
  moved up with it. Every signal pin keeps release 1.0's shape and place
  (``make handoff-compare``).
- Function. The burst scheduler lets a closed second half preempt the
  other carrier's first half, so a lagged carrier meets the 3,000-cycle
  latency at any rate that the sample stream accepts, with the streams of
  each partition fed at one rate (Kaikoura-RXEQ specification, Scheduling
  and Lagged carriers). Either stream of a carrier may lead within the
  interface's leads (antenna 0 up to 64 sample periods, antenna 1 up to
  7), which one leads may change from slot to slot, and the streams may
  start at any sample of a slot. A stream may stop and come back at a
  later slot-start marker; a stream that the other has passed by two
  slot-start markers is held out of the events until its next frame
  start, a window that a stop leaves open does not close, and a first half
  whose samples the stream that runs on alone overwrites is dropped and
  counted in ``DROP_COUNT`` (Kaikoura-RXEQ specification, Capture, and
  Kaikoura-RXEQ interface, Sample stream). An ``aresetn`` that asserts
  while the ``clk`` side takes a register write leaves the write whole or
  not at all. Ports, registers, packets and the slot number in
  ``m_sb_tuser`` are as in release 1.0.
- Constraints. The delivered SDCs stand alone, one for each level, mode
  and corner, with the register arrivals as figures. ``shift`` leaves
  ``scan_en`` free, so its budget is timed (Port budgets).
- LEF. Signal pins carry antenna figures.
- GDS. Metal fill shapes are at least 2.0 um wide and 0.65 um apart on
  Metal1 to Metal5, which meets both readings of the kit's MFil.a1 and
  MFil.b.
- Views. Timing views, SPEF, netlists and GDS come from release 1.4's
  layout, and every figure in these notes is taken from it.

Known limits
------------

- The abstract's arcs are single figures for a sharp edge at each pin. With
  the SDC's ``sg13g2_buf_4`` drivers, the routed top's port slack is up to
  54 ps below the abstract's at the slow corner (``scan_in[32]``, setup),
  23 ps at the typical corner (``scan_in[35]``, setup) and 9 ps at the
  fast corner (``scan_out[39]``) (top_rel14).
- The abstract holds no on-chip variation inside the block. The chip must
  derate its arcs, and the flat sign-off with 5% OCV stays the reference.
- ``rst_n``, ``aresetn`` and ``mbist_en`` are bounded by a maximum delay
  that ignores clock latency. The abstract gives them plain setup and hold
  arcs, which differ from the flat timing by up to 3.2 ns.
- The register arrivals in the SDCs come from the handed-off SPEF, which
  the flow extracted. Sign-off extracts its own, so the port slacks of
  sign-off and of the delivered SDCs differ by the change in arrival
  between the two extractions. That change was not measured on
  top_rel14.
- The parasitics hold no coupling to the density fill, because extraction
  reads the routed database and the fill lies in the GDS alone. A bound is
  run with every metal fill shape grounded. In part_rel14 it moves the
  worst setup slack at the slow corner from +0.164 to +0.135 ns and the
  worst hold slack at the fast corner from +0.054 to +0.052 ns (Metal fill
  in the timing). In top_rel14 it moves the worst setup slack at the slow
  corner from +0.351 to +0.249 ns and the worst hold slack at the fast
  corner from +0.061 to +0.089 ns.
- The partition has 35,963 cells against 17,000 planned (part_rel14). Its
  floorplan sizes the core at the specification's 54% of the synthesized
  area, and its utilization after routing is 55.3%.
