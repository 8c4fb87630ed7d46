First synthesis of both levels
==============================

Both levels were synthesized from the full RTL as soon as it existed, to
the slow-corner Liberty, with Yosys's Sklansky carry map and our ABC script
that maps for delay. ABC's buffers are counted and then taken out, because
repair_design buffers again from placed wires. The partition is a black box
at the top.

=========== ======== ========== ============= =========== ==============
level       plan     cells      with ABC      logic area  locked ceiling
                                buffers       (um2)
=========== ======== ========== ============= =========== ==============
rxeq_part   17,000   33,831     40,354        443,729     34,000
rxeq_top    11,000   10,208     10,631        153,235     22,000
=========== ======== ========== ============= =========== ==============

The cell counts include the macros (four SRAMs in the partition, two SRAMs
and four partitions at the top). The partition is at twice its planned
count and 1.3 times its planned logic area (17,000 cells of 20 um2). The
RTL then built ``ACS_LANES`` = 8. An earlier snapshot of the partition RTL,
before the sequencer and packer were reworked, gave 43,957 cells and
532,175 um2 (part_first_placement).

The partition's core follows its area at 54% utilization, so it is
894.72 x 1961.82 um rather than the plan's 890 x 1,540 um, and the top
grows with it. The top's own logic fits the south strip of the plan.
