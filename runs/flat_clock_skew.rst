Flat clock skew of the new layout
=================================

The first sign-off build of the new layout (part_rel12 and top_rel12) met
every sign-off check, but the flat clock check failed. At the slow corner
the registers of both levels spanned 2.937 to 3.690 ns, a skew of
0.753 ns against the specification's 0.7 ns. Release 1.1 had 0.511 ns.
Almost all of the spread lay inside each partition, so the mend went into
the partition's ECO, and both levels were built again from there.

Cause
-----

The tree builder makes two trees in the partition. The register tree
starts at ``clkbuf_regs_0_clk`` behind two of its own delay buffers. The
other tree feeds the SRAMs and the three clock gates, whose branches hold
1,245 of the 3,468 registers. It balances the two on placement estimates,
which gave a spread of 0.480 ns after the tree. Routed, the gated branches
came out about 0.5 ns later than the register tree. The gates' clock
inputs hang on nets of 300 um and more, and that tree's first net runs
1 mm from the clock pin to its root buffer, whose input slew is 0.89 ns.
The partition's ECO also gives the matched filter's gate a clock buffer of
its own for slew (0.306 ns at its clock input), and that buffer adds
0.17 ns to the 733 registers behind the gate.

Clock arrival in part_rel12 at the slow corner, from the partition's own
clock pin:

=============================== ========= ============ ============
registers                       count     from (ns)    to (ns)
=============================== ========= ============ ============
register tree                   2,223     1.851        2.400
behind ``u_mfc`` gate           733       2.433        2.627
behind the two ``u_lsfit`` gates 512      2.233        2.523
all                             3,468     1.851        2.627
=============================== ========= ============ ============

The routed database read the first ``u_lsfit`` branch 0.3 ns later
still (to 2.816 ns), because one tree net had been routed the long way
round. The ECO's first round routes that net again, since a pin of it
changes, and the branch then comes out as in the table.

Fix
---

The ECO's second round, whose parasitics are extracted after the first
round's reroute, adds ``sg13g2_buf_16`` buffers at the root of the
register tree one at a time, while the spread over the partition's
registers at the slow corner is over 0.6 ns and each buffer narrows it.
Two buffers were added (0.097 ns each)::

    registers clocked from 1.850 to 2.627 ns at the slow corner
    register tree delay 0: registers from 1.946 to 2.627 ns
    register tree delay 1: registers from 2.044 to 2.627 ns

Paths from the register tree into the gated branches lose that delay. The
worst of them, from ``u_lsfit.tap_index[1]_reg`` to
``u_mfc.m1_a_q[14]_reg``, then had 0.014 ns. It passes through a delay
cell of 0.77 ns (``sg13g2_dlygate4sd3_1``) that hold repair placed after
the tree, while every hold path through that cell had 0.5 ns to spare at
the fast corner. The ECO now steps such a cell down on any path under its
setup margin, to a smaller delay cell and last to a buffer, while every
hold path through it keeps 0.1 ns at the fast and typical corners. The
cell became ``sg13g2_buf_1`` with 0.241 ns of hold through it, and 17
upsized cells brought the round's slow setup to +0.181 ns.

A first form of the fix added the buffers in the first round. It read
the long-routed branch (2.816 ns), added four buffers, and its setup
repair stopped at +0.005 ns, so that run was stopped.

Result
------

Both levels were built again in the clone of the first build, the
partition from its ECO and the top from its floorplan, because the
partition's views changed. ``make signoff`` then gave SIGNOFF PASS at both
levels (part_rel12b with 29 checks, top_rel12b with 30) and every own
check passed::

    PASS skew/clk/func/slow: 0.557 ns from 3.120 ns at u_part0/u_mlse.u_acs.metric[263]_reg/CLK to 3.677 ns at u_part3/u_mfc.acc_im_low[20]_reg/CLK, limit 0.7 ns
    NOTE latency/clk/func/slow/u_part0: 3468 registers, 3.120 to 3.666 ns

=================================== ============= =============
figure                              part_rel12,   part_rel12b,
                                    top_rel12     top_rel12b
=================================== ============= =============
partition registers, own pin, slow  1.851 to      2.053 to
                                    2.627 ns      2.627 ns
flat skew, slow                     0.753 ns      0.557 ns
flat skew, fast                     0.446 ns      0.385 ns
flat insertion, slow                3.690 ns      3.677 ns
partition setup, slow (sign-off)    +0.156 ns     +0.118 ns
partition hold, fast (sign-off)     +0.054 ns     +0.054 ns
top setup, slow (sign-off)          +0.252 ns     +0.231 ns
top hold, fast (sign-off)           +0.083 ns     +0.049 ns
flat setup, slow                    +0.222 ns     +0.160 ns
flat hold, fast                     +0.054 ns     +0.049 ns
partition setup with fill grounded  +0.166 ns     +0.072 ns
=================================== ============= =============

The partition's setup path is still the one into ``u_mfc.m1_a_q[14]_reg``,
now from ``u_lsfit.step[3]_reg``. Sign-off reads it 0.05 ns below the
flow's extraction (+0.167 ns), and the grounded fill takes 0.095 ns from
it, although its nets are among those that the fill keeps clear of.
The top's tree was built again on the new views, and its worst hold path
(``u_rrc.clear_address[0]_reg`` to the histogram SRAM's address) is a
strip path with +0.049 ns at the fast corner.

What was not run or not met
---------------------------

- The tree builder's own balance is unchanged, so the register tree still
  spans 0.55 ns by itself and the delay is set after routing.
- The root delay acts only in the partition's second round, where the
  spread is measured. The step-down of delay cells acts at both levels,
  but the top's routed database met every limit and went through its ECO
  unchanged.
- The grounded-fill bound leaves the partition 0.072 ns of setup, against
  0.166 ns before.
