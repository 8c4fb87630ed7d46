Top rebuilt on the signed-off partition, and its whole sign-off run
===================================================================

The top was rebuilt from its floorplan on the views of part_eco, with the
clock-tree stage that names pad nets apart from their pads and joins the
supplies before the trunk is held (commit 6f7fd9d), and with spare groups
in the west and east margins and above the strip SRAMs (commit e77790f).
The ECO found the routed top clean at every corner and changed nothing.

======================================= =========================================
stage                                   figure
======================================= =========================================
clock tree, slow                        partition pins 1.720 to 1.742 ns; flat
                                        insertion 3.583 ns, skew 0.674 ns
global route                            0 overflow; slow setup +0.012 ns, fast
                                        hold +0.103 ns
detailed route                          0 markers, 0 antenna nets after two
                                        rounds of diodes
routed and extracted                    slow setup +0.464 ns, fast hold +0.023
                                        ns
spares                                  91 groups, 6.4% of cell area
======================================= =========================================

Sign-off
--------

The whole ``signoff run`` (build/signoff/rxeq_top, recorded in
runs/signoff.csv) is FAIL with 27 checks passing, among them rtl, equiv,
structure, crossings, lvs, routing, gatesim, mutants, power, slack and
clocks, which the earlier top could not reach. Setup is met by 0.446 ns and
hold by 0.020 ns. Structure and crossings pass with the constant and unread
AXI bits, the two reset synchronizers and the partitions' constant packet
bits listed in the configuration with their reasons. The static crossing is
taken on its reason and not verified by the tool.

Failing::

    FAIL  ir     drop/VDD: 0.844 % (at most 0.8), 10.1 mV at clkbuf_leaf_15_clk_tap0_out_regs (28.08, 692.247)
                 drop/VSS: 1.1867 % (at most 0.8), 14.2 mV at clkbuf_leaf_15_clk_tap0_out_regs (28.08, 695.13)
    FAIL  drc    M2.j 1, M3.j 1 (global density), M2Fil.h 17, M3Fil.h 10 (800 um windows),
                 TM2.a 116, TM2.b 58
    OPEN  levels the partition's whole run is OPEN (its mutant draw)

The IR drop sits in the west margin. pdngen moves a strip strap that a
partition blocks into the margin or channel beside it, off the grid, where
no TopMetal2 strap covers it and it reaches no supply band, so the
margin's rows were fed from one end through 1.8 mm of 4 um TopMetal1. A
static analysis in OpenROAD with TopMetal2 lines added over those straps
moved the worst margin drop from 73 mV to 5.5 mV on its own power figures,
which run several times higher than sign-off's. The TopMetal2 slivers are
via pads of the first stitch below the core edge, where the grid straps
start. Both are fixed in the grid stage (commit 38efda2) and checked in the
next run.

Metal2 and Metal3 stay under the kit's density limits after fill (29.1%
and 30.6% against 35%), as the run record Density fill, TopMetal2 spacing and the strict antenna deck foresaw: the partitions' dense
logic leaves too little room for fill at the rules' spacing.

The project's own checks on this layout
---------------------------------------

==================================== ======== =================================================
check                                result   figure
==================================== ======== =================================================
flat timing, 3 modes x slow, fast    pass     setup +0.098 ns (inside a partition), hold +0.054 ns
flat clock tree                      pass     insertion 3.480 ns, skew 0.655 ns (limits 5.1, 0.7)
clock-pin slew                       pass     0 of 21,530 pins over Liberty's limit
gate-level shift, reset, BIST        pass     every chain, no unknown control output, 18 SRAMs
BIST with a forced SRAM fault        fails    as it must, at MBIST_MAP bit 10 only
TopMetal2 spacing (TM2.bR)           pass     closest wide pair 20 um apart
strict antenna deck                  pass     0 markers
density after fill                   fail     Metal2 29.1%, Metal3 30.6% (35% minimum)
shares                               fail     partition utilization 57.9%; top spare reach
                                              155.8 um in the channels at (1108, 1886)
==================================== ======== =================================================

The flat timing script looked for the parasitics under the corner's short
name, while sign-off names them by the full one (slow_1p08V_125C.spef), so
its first run stopped on a missing file. The script and its two bad-input
cases now use the full name.

The channel reach needs groups in the channels as well as the margins. A
model of the reach over the placed groups gave 148.3 um with three groups
in each channel, and the tree stage places them from commit 5460201.
