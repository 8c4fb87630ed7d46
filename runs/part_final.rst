Partition: routed, ECO, GDS and the whole sign-off run
======================================================

The partition was rebuilt from its clock tree with the fixes that the first
routed run called for (part_first_route): a buffer on every SRAM output
beside the macro's halo, hold repair at the typical corner as well, and tie
nets named apart from their cells. It then went through detailed routing,
the ECO stage, fill cells, GDS with density fill, extraction at three
corners and the timing views, and ``signoff run signoff/rxeq_part.toml``
was made whole on the result (build/signoff/rxeq_part).

Route and ECO
-------------

Detailed routing ended with 0 markers and 0 antenna nets. The extracted
routed database missed setup at the slow corner and hold by a few
picoseconds at the typical and fast corners, and two clock pins were slow::

    routed slow setup wns -0.781 tns -4.074 hold wns 0.023
    routed typ  setup wns  1.595 tns  0.000 hold wns -0.004
    routed fast setup wns  2.170 tns  0.000 hold wns -0.006
    clock pin u_mbist.index[0]_reg/CLK at 0.313 ns gets eco_clock_0
    clock pin u_surv.rdata[13]_reg/CLK at 0.226 ns gets eco_clock_1

The ECO repaired on the extracted parasitics (setup to +0.015 ns and hold
to +0.055 ns before rerouting) and then had to route again. Rerouting only
the changed nets failed twice. The router stopped on its own off-grid
access to SRAM pins and to ports (DRT-1010), and with those nets rerouted
too its markers stayed at about 370,000 and did not fall. A reroute of every
wire from the updated guides converged as the first route had (0 markers,
0 antenna nets), but it moved the wires under the repair::

    eco slow setup wns -0.983 tns -13.791 hold wns 0.273
    eco typ  setup wns  1.546 tns  0.000 hold wns 0.137
    eco fast setup wns  2.140 tns  0.000 hold wns 0.061

Sign-off
--------

===================== ======== =============================================================
check                 verdict  figure
===================== ======== =============================================================
structure, equiv,     pass     also lvs, antenna, grid, placement, crossings, macros, power,
rtl, gatesim                   ir, parasitics, corners, clocks, sdc, bench, coverage
slack                 open     -0.575 ns slow setup, 14 endpoints, all ``u_mfc.m2_low``
                               and ``m2_high`` from ``u_mfc.m1_b_i``; hold met everywhere
electrical            open     6 SRAM ``A_BIST_ADDR`` pins over their 0.595 ns slew limit,
                               worst ``u_ring1`` bit 5 at 0.867 ns (slow)
routing               open     minimum area: 8,115 on Metal2, 1,259 on Metal3, 222 on
                               Metal4; 8 Metal2 spacing
drc                   open     M2.d 39,589, M3.d 6,005, M4.d 1,261, M2.b 3
===================== ======== =============================================================

The worst path starts at a flop that drives a ``sg13g2_buf_1`` with eight
loads and a 0.89 ns slew, which repair left in place::

     8    0.142    0.893    0.761    3.507 ^ fanout18492/X (sg13g2_buf_1)

The minimum-area misses come from the ECO's reroute. Its DEF holds 177
patch rectangles where the first route's database held 80,077, so vias
stacked from Metal1 to Metal3 keep a bare Metal2 landing (net ``_00052_``:
``Via1_XY Via2_YX`` at one point). The router's own checker did not report
them. Which of the ECO's steps loses them is open: a reroute of the routed
database with no other step was started and stopped for time.

Figures
-------

=============================== =====================================
decap share                     77.9% of decap and fill area
spare cells                     1.92% of cell area, 140 um reach
utilization                     57.9% (cells and macros over the core)
insertion (slow, mean, spread)  1.756 ns, 0.414 ns
scan chains                     8, at most 432 flops
gate-level shift of the final   8 chains, 3,449 flops, pass (78 s)
netlist
=============================== =====================================

Not done
--------

A second ECO round, which would repair on the rerouted parasitics, was not
run. The partition's own mutant draw caught 24 of 30 (80%, bar 85%) and
passed the control bar. Its survivors are in ``rxeq_mlse`` line 258,
``rxeq_mfc`` lines 87 and 101, ``rxeq_sram_512x64`` line 55, ``rxeq_seq``
line 161 and ``rxeq_sb_pack`` line 76, and need better tests.
