Top: routed on the partition's final views, and its whole sign-off run
======================================================================

The top was built from synthesis on the views written from the routed
partition (part_final), with its own clock-tree stage (the H-tree trunk of
top_clock_tree) and its own global-route script. That script keeps clock
nets on Metal4 and Metal5, lowers the reserve on Metal2 and Metal3 to 0.3,
because the strip's rows are a fifth full, keeps signals out of the supply
band, buffers the top SRAMs' outputs, and puts a diode beside each partition
input and beside each gate that a partition drives (673), since the
partition's abstract carries no antenna data.

An earlier trial that also closed the channels to signals overflowed by 50
edges at the west channel, where the sample logic has rows, and was dropped.

Results
-------

======================================= =========================================
stage                                   figure
======================================= =========================================
clock tree, slow                        partition pins 1.719 to 1.739 ns; top
                                        clk registers 3.121 to 3.359 ns, aclk
                                        3.249 to 3.384 ns; flat insertion 3.581
                                        ns, skew 0.671 ns
clock tree, fast                        flat insertion 1.812 ns, skew 0.419 ns
global route                            0 overflow; slow setup +0.835 ns, fast
                                        hold +0.102 ns
detailed route                          0 markers, 0 antenna nets after two
                                        rounds of diodes
routed and extracted                    slow setup +1.006 ns, fast hold +0.028
                                        ns; no slew or capacitance miss, so the
                                        ECO stage changed nothing
decap share, spares                     89.2% of decap and fill; 3.98% of cell
                                        area
======================================= =========================================

Sign-off
--------

Slack (60 of 60 items), electrical, clocks, antenna, placement, corners,
constraints, exceptions, SDC and coverage pass. The run was stopped with the
session while the DRC decks on the merged, filled GDS were still running
after 45 minutes, so bench, mutants, gate-level simulation, routing, DRC,
LVS, macros, levels and record of the top have no verdict from this run
(the top's bench, mutants and coverage pass in CI on the same RTL). The final netlist could not
be read, because the clock-tree stage named each delay pad and its output
net alike (``aclk_pad_0``), which no netlist reader accepts::

    ERROR: Cannot add cell `\\aclk_pad_0' because a signal with the same name
    was already created

So rtl, structure, crossings and equivalence did not run, power and IR
stopped, and 25 pad nets had no parasitics. The grid check found 150 supply
pins of the trunk buffers and pads on no net: the stage set them
dont_touch before ``global_connect``, which skips such cells. Both faults
are fixed in flow/cts_rxeq_top.tcl (commit 6f7fd9d), and the top has not
been rebuilt with the fix.

The project's own checks on the final databases: channels 30 um, aspect
2.063, decap 89.2% and chains (8, at most 231 flops, 1,686 of 1,686 stitched)
pass; spare reach fails at 151.5 um in the strip and 182.1 um at the die's
northeast corner, over the partitions. TopMetal2 spacing on the final GDS
finds its closest wide pair 20 um apart, no TM2.bR violation. The strict
antenna deck on the top's GDS was still running after 45 minutes and has
no result.
