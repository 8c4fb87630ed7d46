Top: first placement of the full RTL
====================================

The top was built from its full RTL with the partition's placed abstract
and timing view (slow corner), after the shift-mode fix in
top_shift_async.

Floorplan
---------

The partitions came out 930 x 1984.5 um, so the die is 3885.6 x 2290.2 um
(1.70 to 1) instead of the plan's 3,700 x 1,880 um (2 to 1). The channels
are 30 um, the south strip 238.1 um and the supply band 60 um. All target
items pass: both SRAMs are FS and face north into the strip, every port is
on its edge, the five VDD and five VSS taps are TopMetal2 pins at the north
edge, no two TopMetal2 lines break the 5 um rule, and the eight chains hold
at most 211 flops (one for ``aclk``, seven for ``clk``).

Timing
------

func and mbist read the same::

    rxeq_top func: wns -4.454 tns -132.560 hold -0.215

=========== ================================= ================================= ====== ===== ======= =======
unit        start                             end                               slack  cells buffers failing
=========== ================================= ================================= ====== ===== ======= =======
u_rrc       u_rrc.fprod[1]_reg/Q              u_rrc.sum_i[29]_reg/D             -4.454 52    3       70
u_hist      u_mbist_top.part_mbist_en_reg/Q   u_hist.read_d_reg/D               -1.483 7     3       1
u_merge     u_core_reset.stage2_reg/Q         u_merge.m_sb_tuser[2]_reg/RESET_B -1.115 1     9       52
u_est_store u_est_store.est_ready[1]_reg/Q    u_est_store.write_word[10]_reg/D  -1.060 6     6       3
u_cfg       u_core_reset.stage2_reg/Q         u_cfg.cfg_data[0]_reg/RESET_B     -1.014 1     8       2
=========== ================================= ================================= ====== ===== ======= =======

The filter's accumulation ``sum_i <= sum_i + fprod`` came out as a carry
chain of 52 cells. The reset paths are one test-mode mux and a chain of
eight or nine buffers across the 3.9 mm strip. repair_design sized that
chain only for slew (up to 1.2 ns), so it is left to timing repair after
the clock tree. The other misses are wires across the strip.

Not checked
-----------

No clock tree, timing repair or routing. The partition's view is the
placed partition's, with ideal clocks.
