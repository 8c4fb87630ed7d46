Top with the margin straps fed and spares in the channels
=========================================================

The top of top_rebuilt failed IR in its west margin, DRC on TopMetal2
slivers, and the own spare reach check in the channels
(Top rebuilt on the signed-off partition, and its whole sign-off run). This run rebuilds the top from its grid stage with
the three fixes, on the same partition (part_eco) and RTL:

- every off-grid TopMetal1 strap in a margin or channel that is as wide as
  the partitions' gets a 2.5 um TopMetal2 line along its middle, stitched
  to it and carried into the supply band (five straps; two channel straps
  within 5 um of a grid strap are left out and reported),
- the stitches under the grid straps start at the core edge, where the
  TopMetal2 straps start,
- three spare groups three rows high in each channel between partitions.

======================================= ================ ================
figure                                  top_rebuilt      top_grid
======================================= ================ ================
slow setup (routed, own extraction)     +0.464 ns        +0.103 ns
fast hold (routed, own extraction)      +0.023 ns        +0.024 ns
sign-off setup, hold                    +0.446, +0.020   +0.116, +0.020
IR drop, VDD and VSS                    0.844%, 1.187%   0.321%, 0.704%
TopMetal2 slivers (TM2.a, TM2.b)        116, 58          0, 0
spare groups, share                     91, 6.4%         100, 7.0%
spare reach, strip and partitions       147.9, 155.8 um  147.9, 148.3 um
closest TM2.bR pair                     20.0 um          6.09 um
======================================= ================ ================

Setup at the slow corner fell from 0.464 to 0.103 ns at the top's own
extraction with the new placement. The worst top path now ends in the sample filter
(``u_rrc.rpart_high[21]``).

Sign-off
--------

The whole ``signoff run`` (build/signoff/rxeq_top, recorded in
runs/signoff.csv) is OPEN with 28 checks passing. IR now passes at 0.70% on
VSS, worst at a clock leaf buffer at the margin's south end (29.52,
264.21), and 0.32% on VDD. The TopMetal2 slivers are gone. What stays open
is on the pending list::

    OPEN  drc     M2.j 1, M3.j 1 (global density 29.1% and 30.6% against 35%),
                  M2Fil.h 17, M3Fil.h 10 (800 um windows under 25%)
    OPEN  levels  the partition's whole run is OPEN (its mutant draw)

So neither level is signed off. Both are OPEN, on the partition's mutant
draw and on the Metal2 and Metal3 density of the merged layout.

The project's own checks
------------------------

==================================== ======== =================================================
check                                result   figure
==================================== ======== =================================================
flat timing, 3 modes x slow, fast    pass     setup +0.098 ns (inside a partition), hold +0.054 ns
flat clock tree                      pass     insertion 3.481 ns, skew 0.659 ns (limits 5.1, 0.7)
gate-level shift, reset, BIST        pass     every chain, no unknown control output, 18 SRAMs
BIST with a forced SRAM fault        fails    as it must, at MBIST_MAP bit 10 only
TopMetal2 spacing (TM2.bR)           pass     closest wide pair 6.09 um apart
strict antenna deck                  pass     0 markers (ratio up to 220 tolerated)
density after fill                   fail     Metal2 29.1%, Metal3 30.6% (35% minimum)
shares                               fail     partition utilization 57.9%; spare reach 148.3 um
                                              passes at both levels
==================================== ======== =================================================
