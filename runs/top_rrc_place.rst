Top: the sample path's placement in the strip
=============================================

In release 1.0 the top's worst setup path runs from
``u_rrc.rpair_high[0][22]_reg`` to ``u_rrc.rpart_high[22]_reg``, the sum
of the high partial products in the RRC's derotation multiplier. It has
+0.107 ns at sign-off, +0.088 ns in the flow's slow extraction and +0.051
ns with grounded fill. In the flow's slow report 2.5 ns of it lies in 13
wire repeaters in the middle of the adder's carry chain::

     1    0.024    0.099    0.113    5.734 ^ _08665_/Y (sg13g2_nand2_2)
     1    0.097    0.096    0.185    5.918 ^ wire8175/X (sg13g2_buf_8)
     ...
     1    0.352    0.074    0.190    7.065 ^ wire8169/X (sg13g2_buf_16)
     1    0.010    0.049    0.462    7.528 ^ wire8167/X (sg13g2_buf_8)
     ...
     2    0.081    0.083    0.181    8.417 ^ wire8162/X (sg13g2_buf_8)
     2    0.016    0.110    0.169    8.586 v _08670_/Y (sg13g2_a21oi_2)

Cause
-----

The repeaters sit on one carry net, ``_03838_``, which joins ``_08665_``
at (2,391, 223) um to ``_08670_`` and ``_08724_`` at (2,036 to 2,087,
223 to 227) um. All three lie on the strip's top rows, over ``u_est``
(x 1,975 to 2,391 um). The net had no repeater through placement and the
clock tree, where the adder's worst path had +2.16 ns. Global route sent it east to the
channel between ``u_part2`` and ``u_part3`` (x 3,250 um), up to the top
row (y 2,113 um), west to the channel between ``u_part1`` and ``u_part2``
(x 2,170 um) and back down, about 4.5 mm for 355 um, and repair_design in
the global-route stage then laid the 13 repeaters along that route.

The router had no room at the middle of the strip. ``u_est`` blocks
Metal1 to Metal3 and half of Metal4 over 119 of the strip's 238 um, so
east-west wires over it have only Metal5, which also carries its supply
straps every 10 um. In the 1.0 global route, 424 nets have guides across
the strip at x 2,280 um against 305 at x 1,500 um. The soft-bit net of the
flow's worst path at global route (``u_part1/sb_data[25]`` to
``u_merge``, +0.041 ns) was sent round the same way, with 21 repeaters.

No pin or macro pulls the adder apart. The RRC's input end is held at the
west by ``u_hist`` and the ``s_smp_*`` pins, as planned. Its output
(``smp_data``, ``smp_user``) goes to all four partitions, whose ``smp_*``
pins lie at x 319, 1,399, 2,479 and 3,559 um, so the output registers have
the same wire length anywhere between them and hold the pipeline nowhere.
How far it spreads is set by the density target of global placement. The
rule in flow/gplace.tcl takes the cell area over all rows plus 0.15, which
gives 0.30 (179,747 um2 over 1,165,052 um2), although a fifth of those rows
lie in the channels and margins beside the partitions. The sample path
(``u_smp_in``, ``u_rrc`` and the logic that feeds only them, 142,000 um2
of the top's 192,000 um2 at global placement) needs 466,000 um2 at 0.30,
more than the 406,000 um2 of strip rows west of ``u_est``'s halo. Its
registers came out as follows (x in um, placed database):

=================================== ================== ==================
RRC registers                       top_held (0.30)    top_rrc_place
                                                       (0.45)
=================================== ================== ==================
``first_word``, ``pre_*``           7.7 to 1,329       220 to 1,054
filter (``fop`` to ``sum``)         485 to 1,849       549 to 1,428
derotation (``rop`` to ``rupper``)  1,893 to 3,375     1,470 to 1,839
``rot_*``, ``rotated``              1,170 to 3,451     696 to 2,017
outputs (``smp_*``)                 790 to 3,464       720 to 2,188
highest register (y)                835 (west margin)  234 (strip)
=================================== ================== ==================

The clock is not the cause. The launching register's clock arrives 0.317
ns after the capturing one's in the report, but both hang on ``clk_tap2``
and the difference is the 5% derate on 3.3 ns of insertion, since 3.492
/ 1.05 = 3.326 ns late stands against 3.175 / 0.95 = 3.342 ns early.
Reconvergence pessimism gives 0.299 ns back, so the path pays 0.018 ns of
skew.

Fix
---

flow/gplace.tcl now gives the top a density target of at least 0.45. At
that target the sample path needs about 315,000 um2 of the 406,000 um2
west of ``u_est``, the derotation sits at x 1,470 to 1,839 um, and only a
few output registers reach over ``u_est``. The partition's rule gives 0.49
and is left as it was. The floorplan, the pins, the supply taps and the partitions'
places are untouched, since the top was rebuilt from its power-grid
database of 1.0 on the 1.0 partition views, and the floorplan and scan
targets (``make targets``, ``make final-targets``) pass with every item
on the new databases.

Before the change, global placement alone was tried at other targets on
the same database. At 0.36 (the rule taken over the strip's rows only) the
derotation still reached x 2,496 um. At 0.40 it reached the west edge of
``u_est`` (1,986 um), and at 0.45 and 0.50 it ended at 1,808 and 1,711 um.
Holding the 40 output registers at the centre of the partitions'
``smp_*`` pins (x 1,965 um) did not help at 0.30, and the derotation lay at x 1,940
to 2,720 um, because the path still did not fit. A fence was not used.
Global placement keeps a group to its region only when the group is a
power domain, and it then keeps every other cell out of the region. The
netlist is flat, so only the registers could be named, and the RRC's own
logic and part of ``u_smp_in`` (up to x 3,656 um) were pushed out.

Results
-------

Slow corner, mbist mode up to global route as the flow reads it, func mode
after routing. The derotation sum is the worst path from ``rpair_high`` to
``rpart_high``, with the arrival of the launching and capturing clocks and
the pessimism given back.

=============================================== ========================== ==========================
figure                                          top_held (1.0)             top_rrc_place
=============================================== ========================== ==========================
placement (placement parasitics, ideal clocks)
top setup WNS                                   +1.304 (``m_sb_tready``)   +1.091 (``m_sb_tready``)
derotation sum                                  +2.188, 1 buffer           +3.077, no buffer
clock tree
top setup WNS                                   +0.875 (``m_sb_tready``)   +0.469 (``m_sb_tready``)
derotation sum                                  +2.156, 1 buffer           +3.027, no buffer
launch, capture, pessimism                      3.802, 3.364, 0.345        3.779, 3.447, 0.311
global route
total wirelength                                1,952,870 um               1,590,458 um
setup WNS before repair                         -2.803                     +0.347
repeaters added by the stage                    238                        59
hold buffers added by the stage                 12                         37
wire repeaters, of them above the strip         1,050, 87                  690, 0
top setup WNS after repair                      +0.041 (``sb_data[25]``)   +0.357 (``m_sb_tready``)
derotation sum                                  +0.070, 13 wire repeaters  +2.445, no buffer
launch, capture, pessimism                      3.740, 3.343, 0.323        3.793, 3.407, 0.309
detailed route and ECO
routed, before the ECO                          -0.411                     +0.407
ECO                                             26 cells upsized, 933 nets no change
                                                routed again
final database, flow's extraction
top setup WNS                                   +0.088 (derotation sum)    +0.419 (``m_sb_tready``)
derotation sum                                  +0.088, 13 wire repeaters  +2.895, no buffer
launch, capture, pessimism                      3.492, 3.175, 0.299        3.492, 3.164, 0.285
hold WNS, fast corner                           +0.139                     +0.053
cell area                                       261,604 um2                249,614 um2
sign-off (top_rrc_place: slack, clocks, ir)
setup slack                                     +0.107                     +0.410
hold slack                                      +0.136                     +0.052
clock skew, port skew                           0.349, 0.321               0.279, 0.117
static IR drop                                  0.713% (8.55 mV)           0.643% (7.72 mV)
=============================================== ========================== ==========================

The figures of the derotation sum at placement, clock tree and global
route come from our own timing sessions on the stage databases (global
route run again in the session). The others are the flow's own reports,
and for top_rrc_place ``signoff run signoff/rxeq_top.toml --only
slack,clocks,ir``
on the final database (SIGNOFF PARTIAL, all three PASS). Global route ends
with no overflow in both builds. The stages from global placement to
global route took 11.5 minutes and those from detailed route to the final
timing 19.5 minutes, at the flow's four threads.

The top's worst path is now the soft-bit ready port into ``u_merge``
(``m_sb_tready`` to ``m_sb_tdata[13]``, +0.419 ns). At the clock tree it
lost 0.41 ns against 1.0 (+0.875 to +0.469 ns). In both builds it runs
from the port's buffer through a chain of five ``sg13g2_buf_1`` fan-out
buffers from global placement, which repair leaves alone while the slack
is positive. Where the 0.41 ns went was not traced. Fast-corner hold came
down from +0.139 to +0.053 ns on the sample inputs into
``u_smp_in.beat_data``. The ECO had nothing to repair in either round, so
neither margin was worked on.

Not checked
-----------

- The top was built on the 1.0 partition views. The 1.1 partition differs
  inside ``rxeq_seq`` only, so its views will move its pin timing a little.
- Metal fill in the timing (``make fill-timing``), the merged GDS, DRC,
  LVS and antennas of the new layout, and the hand-off views were not run.
- Sign-off ran only its slack, clocks and ir checks on this build. The
  other checks, among them routing, antenna, drc, lvs and the benches,
  were not run.
- Global route still has the least room at ``u_est``. No net was sent
  round the channels in this build, but nothing in the flow prevents it.
