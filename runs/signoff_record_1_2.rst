Sign-off of the new layout: part_rel12b and top_rel12b
======================================================

How it was run
--------------

The repository was cloned afresh with an empty build folder, and ``make
signoff`` was started at commit 0fdbfd0 with the thread count of
flow/settings.tcl (8). Stages are redone when the content of an input
changes, so each later fix was pulled into the same clone and the build went
on from the stage that changed:

=========== =============================================================
commit      what it changed, and what ran again
=========== =============================================================
0fdbfd0     start: capture judged per slot, ``xfer_write`` without reset,
            ``scan_en`` free in ``shift``; both levels from synthesis to
            GDS and both sign-off runs. The partition's run failed its
            mutants (23 of 30, three survivors in the new capture logic);
            the top's run failed its crossings (726 unlisted in
            ``shift``), DRC (six TV2.b markers) and levels
93cb7f4     the top's crossings in ``shift`` listed; ``signoff run --only
            crossings`` on the top of 0fdbfd0 passed 11 of 11
49b608e     the top's grid stitch stops at the core's top edge (TV2.b); the
            top from its grid, stopped in detailed routing when the bench
            found the next fault
2487fa1     the level of a carrier is 0 while a stream is two slots behind;
            the bench's capture runs in sign-off's twelfth run. ``make
            signoff``: the partition from synthesis, its sign-off run beside
            the top's build from synthesis, then the top's sign-off run and
            every own check (part_rel12, top_rel12). Every check passed but
            the flat clock skew, 0.753 ns against 0.7 ns
bab9f23     the partition's ECO delays the register tree in its second
            round and steps down delay cells on setup paths (run record
            Flat clock skew of the new layout). ``make signoff``: the
            partition from its ECO, the top from its floorplan, both
            sign-off runs and every own check (part_rel12b, top_rel12b);
            then ``signoff run --release`` at both levels and ``make
            handoff``
=========== =============================================================

The commits after bab9f23 change only documents, run records, the
hand-off's run labels and the layout picture.

The last lines of the four runs on this build::

    SIGNOFF PASS rxeq_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS rxeq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rxeq_top: 31 passed; not applicable: frozen, rebuilt, faults

The first two are ``make signoff``'s runs with ``--record``, the last two
``signoff run --release`` into folders of their own.

Partition
---------

part_rel12b: SIGNOFF PASS with 29 checks passing, and ``signoff run
--release`` SIGNOFF PASS with 30.

============================= ================ ================
figure                        part_rel11       part_rel12b
                              (release 1.1)    (release 1.2)
============================= ================ ================
synthesized cells             34,983           34,780
die (um)                      1,050 x 1,859.76 1,050 x 1,863.54
utilization, routed           55.3%            55.3%
setup slack, slow             +0.167 ns        +0.118 ns
hold slack, fast              +0.077 ns        +0.054 ns
IR drop                       0.122%           0.084%
power, workload               24.7 mW          24.7 mW
burst latency (locked figure) 1,361 cycles     1,361 cycles
mutants, all and control      26/30, 17/20     26/30, 17/20
line and branch coverage      98.7%, 97.7%     99.0%, 97.9%
============================= ================ ================

The partition's global route read -0.450 ns on the ACS metric paths and
the routed database -0.166 ns on two endpoints. The ECO's first round met
setup (+0.170 ns) by upsizing 19 cells. Its second round added two delay
buffers at the register tree's root, stepped one delay cell down to a
buffer and upsized 17 cells (+0.181 ns). Its core follows the synthesized
area at the specification's 54%, so it came out 3.78 um taller than in
release 1.1.

Top
---

top_rel12b: SIGNOFF PASS with 30 checks passing, and ``signoff run
--release`` SIGNOFF PASS with 31.

============================= ================ ================
figure                        top_rel11        top_rel12b
                              (release 1.1)    (release 1.2)
============================= ================ ================
die (um)                      4,365.6 x        4,365.6 x
                              2,176.8          2,176.8
cell area                     250,262 um2      248,560 um2
wire length                   1,311,306 um     1,301,270 um
setup slack, slow             +0.427 ns        +0.231 ns
hold slack, fast              +0.072 ns        +0.049 ns
IR drop                       0.69%            0.70%
power, workload               119.9 mW         120.1 mW
burst latency (locked figure) 1,361 cycles     1,361 cycles
mutants, all and control      29/30, 15/20     29/30, 15/20
line and branch coverage      99.0%, 98.3%     99.2%, 98.4%
============================= ================ ================

The top's routed database met timing and every electrical limit, so both
rounds of its ECO left it unchanged.

The first top of the new layout (top_rel12a, at 0fdbfd0) failed two
checks. Its crossing search in ``shift``, where ``scan_en`` is now free,
followed the functional paths and found 726 crossings from ``rst_n``,
``aresetn`` and ``mbist_en`` with no entry; two entries for ``shift`` list
them. Its DRC found six TV2.b markers (TopVia2 space 1.06 um) at y =
2,109.40 um. The partition is now 1,863.54 um high, so its top edge meets
the core's top edge, and the grid straps in the channels run 0.63 um past
it. Their stitch put a row of TopVia2 cuts at 2,108.56 um, 1.68 um below
the VSS drop's first row at 2,110.24 um::

    fail rule/TV2.b: 6 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm' at (1109.36, 2109.40) in rxeq_top, (1111.36, 2109.40) in rxeq_top, (3269.36, 2109.40) in rxeq_top and 3 more

Each strap's stitch now ends at the core's top edge, and top_rel12's DRC
is clean.

Hand-off
--------

``make handoff`` on this build: SDC READ-BACK PASS with the largest slack
difference 0.01 ps against 1 ps, HANDOFF CHECK PASS with the largest port
difference 53 ps against 60 ps (``scan_in[36]``, setup, slow corner).
``make handoff-compare`` holds the top's abstract to release 1.0's::

    279 pins in the reference, 279 now, 2 of them supplies; outline 4365.6 BY 2176.8 at None
    LEF COMPARE PASS: outline, pins and supply taps match

Own checks
----------

===================================== =====================================
check                                 result
===================================== =====================================
flat timing, both netlists            setup +0.160 ns slow, hold +0.049 ns
                                      fast; from ``scan_en`` in ``shift``
                                      setup +25.690 ns slow, hold +0.391 ns
                                      fast
flat clock tree                       skew 0.557 ns slow, 0.385 ns fast;
                                      insertion 3.677 ns slow over 15,489
                                      registers
shares                                decap 79.9% (partition), 90.8% (top);
                                      spares 2.09% and 6.50%; reach 144.2 um
                                      (partition), 145.0 um strip, 143.9 um
                                      beside the partitions
fill bound, partition                 setup +0.167 to +0.072 ns, hold
                                      +0.062 ns with and without fill
fill bound, top                       setup +0.239 to +0.186 ns, hold
                                      +0.048 to +0.076 ns
kit density, top                      Metal1 to Metal5 40.5, 39.7, 38.6,
                                      44.0 and 36.3%; 0 markers
fill pieces                           every metal fill shape at least 2.0
                                      um wide and 0.65 um apart
TopMetal2 spacing                     closest wide pair 6.09 um
partition edge band                   0 pairs under the fill spacings
stricter antenna deck                 0 markers
gate-level shift, reset, BIST         pass on both final netlists; the BIST
                                      fault case fails as it must
bad inputs                            every case fails with its message
===================================== =====================================

The first build of this layout (part_rel12, top_rel12) failed the flat
clock check with 0.753 ns. Its cause and fix are in the run record Flat
clock skew of the new layout::

    PASS skew/clk/func/slow: 0.557 ns from 3.120 ns at u_part0/u_mlse.u_acs.metric[263]_reg/CLK to 3.677 ns at u_part3/u_mfc.acc_im_low[20]_reg/CLK, limit 0.7 ns

What was not run or not met
---------------------------

- The grounded-fill bound leaves the partition 0.072 ns of setup on the
  path into ``u_mfc.m1_a_q[14]_reg``, against 0.166 ns in part_rel12.
- The lag sweep ran on the RTL of 2487fa1 outside ``make signoff`` (run
  record Lagged-carrier sweep): 192 of 192 runs pass, with the same figures
  as on release 1.1. The RTL has not changed since.
- ``make bench-lanes16`` ran on the same RTL outside ``make signoff``:
  BENCH PASS, burst latency 1,249 cycles, as on release 1.1.
- After these runs the bench gained the run ``skew_pair`` (both carriers
  of partition 0 fed with an antenna lead) and ``skew`` now shares its
  task, at commit a535e52. The RTL and the layout did not change. With the
  bench of 5adfc51 the partition's ``bench``, ``coverage``, ``gatesim`` and
  ``mutants`` were run again on this build with ``--only`` (4 of 4 pass,
  mutants 26 of 30 and 17 of 20), the top's ``gatesim`` likewise (24 of 24
  items), and the top's ``bench``, ``coverage`` and ``mutants`` in CI
  (29 of 30 and 15 of 20). The whole runs above were not repeated.
