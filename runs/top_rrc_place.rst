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
clock tree, where the path had +2.16 ns. Global route sent it east to the
channel between ``u_part2`` and ``u_part3`` (x 3,250 um), up to the top
row (y 2,113 um), west to the channel between ``u_part1`` and ``u_part2``
(x 2,170 um) and back down, about 4.5 mm for 355 um, and repair_design in
the global-route stage then laid the 13 repeaters along that route.

The router had no room at the middle of the strip. ``u_est`` blocks
Metal1 to Metal3 and half of Metal4 over 119 of the strip's 238 um, so
east-west wires over it have only Metal5, which also carries its supply
straps every 10 um. The route guides of the 1.0 global route cross the
strip 424 times at x 2,280 um against 305 times at x 1,500 um. The softbit net of
the flow's worst path at global route (``u_part1/sb_data[25]`` to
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
RRC registers                       1.0 (target 0.30)  1.1 (target 0.45)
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
and the difference is the 5% derate on 3.3 ns of insertion: 3.492 / 1.05
= 3.326 ns late against 3.175 / 0.95 = 3.342 ns early. Reconvergence
pessimism gives 0.299 ns back, so the path pays 0.018 ns of skew.
