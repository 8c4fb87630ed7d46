Sign-off of release 1.4: part_rel14 and top_rel14
=================================================

How it was run
--------------

The repository was cloned afresh with an empty build folder, and ``make
signoff`` was started at commit 145813e with the thread count of
flow/settings.tcl (8). The layout's inputs there are those of commit
18a9f2e: the capture of 06b2333, which orders a carrier's two streams by
whole slots (run record Faults after release 1.3: streams that stop and
come back), the partition at 54% utilization in a top die of 4,365.6 x
2,182.8 um, the clock guides of the partition's global route and the ECO's
second routing of a net whose extracted network falls in pieces. Both
levels were built from synthesis to GDS in one pass, with nothing carried
over from release 1.3. The partition took 65 minutes from synthesis to its
timing views, and the top 25 minutes more.

The first partition run of ``make signoff`` passed, but its twelfth bench
run still held the seven cases of release 1.3: the partition's sign-off
configuration had not been given the five new capture cases that the top's
already ran. Commit 60f423e adds them, and the partition's sign-off was
run again at that commit, in a clone of its own on a copy of the same
partition build, while the top's sign-off ran. That second run is
part_rel14 in the run table.

The last lines of the two runs of record::

    SIGNOFF PASS rxeq_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The first partition run of ``make signoff`` at 145813e ended with the same
line as the partition's above.

Both are runs with ``--record``. ``signoff run --release`` ran at the
partition on the same build at 60f423e and gave::

    SIGNOFF PASS rxeq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

It was not run at the top.

Earlier builds of this release
------------------------------

Two builds of the same capture RTL came before this one. Their databases
were not kept, so the figures below are those read from them when they
ran.

- The first partition layout of 06b2333 routed two register-tree clock
  nets round the survivor store, on detours of 1,083 and 1,416 um against
  446 and 418 um routed alone. The registers' clock arrival at the slow
  corner spread from 1.884 to 2.749 ns after routing, against 1.768 to
  2.228 ns after the tree, and the ECO's register-tree delay could not
  narrow it. Commit bd3c810 routes the clock nets again on their own at
  the end of the global route; the spread then came out at 1.592 to 2.080
  ns.
- Sign-off of the second layout (bd3c810) failed its parasitics check on
  one net of 47,153, ``spare_25_low_0``, whose extracted network left one
  NAND2's pins on an island although LVS passed. Commit 18a9f2e has each
  ECO round route such nets again. In this build the net fell in pieces
  again after routing; the first ECO round's reroute left it in pieces,
  the second's mended it, and the parasitics check passes.

Partition
---------

part_rel14: SIGNOFF PASS with 29 checks passing.

============================= ================ ================
figure                        part_rel13       part_rel14
                              (release 1.3)    (release 1.4)
============================= ================ ================
synthesized cells             35,545           35,963
die (um)                      1,050 x 1,867.32 1,050 x 1,874.88
utilization, routed           54.8%            55.3%
setup slack, slow             +0.153 ns        +0.139 ns
hold slack, fast              +0.039 ns        +0.049 ns
IR drop                       0.12%            0.093%
power, workload               24.6 mW          24.8 mW
burst latency (locked figure) 1,361 cycles     1,361 cycles
mutants, all and control      26/30, 17/20     26/30, 17/20
line and branch coverage      99.0%, 97.9%     98.8%, 97.6%
============================= ================ ================

The synthesized partition grew by 418 cells with the new capture and
overrun checks. The floorplan sizes the core at 54% of the synthesized
area, 1,033.92 x 1,859.76 um, so the partition came out 7.56 um taller than
in release 1.3. Repair, the tree and spares bring the routed utilization
to 55.3%.

The routed database read setup +0.124 ns at the slow corner and hold
+0.047 ns at the fast corner on the flow's extraction. The ECO's first
round upsized 10 cells and routed 22 nets again (``spare_25_low_0`` among
them), and its second routed ``spare_25_low_0`` once more; after it the
flow read setup +0.164 ns and hold +0.054 ns. Neither round added delay at
the register tree's root, since the registers' arrivals spread by less
than the ECO's 0.6 ns. Sign-off gives setup +0.139 ns (slow) and hold
+0.049 ns (fast, in the shift mode), and a clock skew of 0.450 ns among the
partition's registers at the slow corner.

Top
---

top_rel14: SIGNOFF PASS with 30 checks passing.

============================= ================ ================
figure                        top_rel13        top_rel14
                              (release 1.3)    (release 1.4)
============================= ================ ================
die (um)                      4,365.6 x        4,365.6 x
                              2,176.8          2,182.8
cell area                     250,200 um2      250,320 um2
wire length                   1,334,637 um     1,330,556 um
setup slack, slow             +0.387 ns        +0.356 ns
hold slack, fast              +0.074 ns        +0.063 ns
IR drop                       0.67%            0.67%
power, workload               119.7 mW         120.5 mW
burst latency (locked figure) 1,361 cycles     1,361 cycles
mutants, all and control      29/30, 15/20     28/30, 14/20
line and branch coverage      99.2%, 98.4%     99.1%, 98.2%
============================= ================ ================

The top was built from synthesis on the new partition views. Its die is 6
um taller, which leaves the supply band above the partitions 62.2 um high.
Its routed database met timing and every electrical limit (flow: setup
+0.351 ns slow, hold +0.061 ns fast), and both rounds of its ECO left it
unchanged. Sign-off's extra bench run, the workload with 16 lanes, passes
with a burst latency of 1,249 cycles.

Bench
-----

The twelfth bench run of both sign-off runs holds the five new capture
runs (``capture_resume``, ``capture_skipped_end``,
``capture_alone_overrun``, ``capture_reorder``, ``capture_jitter``) beside
the seven of release 1.3, and passes. The twelve runs took 73 s in all in each of top_rel14 and part_rel14, with other jobs running beside them; sign-off notes that over 40 s its gate-level and mutant runs slow down. The lag sweep (run record
Lagged-carrier sweep) ran on the RTL of 06b2333 outside ``make signoff``:
192 of 192 runs pass, at most 1,370 cycles at the bench rate and 1,302 at
the down-converter's rate, as before.

Hand-off
--------

``make handoff`` on this build, while the top's sign-off ran: SDC
READ-BACK PASS with the largest slack difference 0.01 ps against 1 ps,
HANDOFF CHECK PASS with the largest port difference 54 ps against 60 ps
(``scan_in[32]``, setup, slow corner; 23 ps typical, 9 ps fast). ``make
handoff-cases`` passes: each of its 6 bad inputs is caught with
its message. ``make handoff-compare`` holds the top's abstract to release
1.0's, with the outline and supply taps 6 um higher at the north edge::

    279 pins in the reference, 279 now, 2 of them supplies; outline 4365.6 BY 2182.8 at None
    LEF COMPARE PASS: outline, pins and supply taps match

Own checks
----------

===================================== =====================================
check                                 result
===================================== =====================================
flat timing, both netlists            setup +0.179 ns slow, hold +0.063 ns
                                      fast; from ``scan_en`` in ``shift``
                                      setup +25.600 ns slow, hold +0.589 ns
                                      fast
flat clock tree                       skew 0.474 ns slow, 0.273 ns fast;
                                      insertion 3.276 ns slow over 15,561
                                      registers
shares                                decap 79.4% (partition), 90.6% (top);
                                      spares 1.91% and 6.45%; reach 145.6
                                      um (partition), 145.0 um strip,
                                      145.7 um beside the partitions
fill bound, partition                 setup +0.164 to +0.135 ns, hold
                                      +0.054 to +0.052 ns
fill bound, top                       setup +0.351 to +0.249 ns, hold
                                      +0.061 to +0.089 ns
kit density, top                      Metal1 to Metal5 40.6, 39.5, 38.4,
                                      44.1 and 35.5%; 0 markers
fill pieces                           every metal fill shape at least 2.0
                                      um wide and 0.65 um apart
TopMetal2 spacing                     closest wide pair 6.09 um
partition edge band                   0 pairs under the fill spacings
stricter antenna deck                 8 markers on two gates side by side,
                                      ratio up to 202.3, standing under
                                      220; 0 failing
gate-level shift, reset, BIST         pass on both final netlists; the BIST
                                      fault case fails as it must
bad inputs                            every case fails with its message
===================================== =====================================

The flat clock check::

    PASS skew/clk/func/slow: 0.474 ns from 2.801 ns at u_part0/u_lsfit.g_bank[1].tap_word[30]_reg/CLK to 3.276 ns at u_part3/u_mbist.address[6]_reg/CLK, limit 0.7 ns

Grounded fill costs the top 0.102 ns of setup at the slow corner, against
0.035 ns in release 1.3; the bound still passes with +0.249 ns.

What was not run or not met
---------------------------

- ``signoff run --release`` at the top.
- ``make bench-lanes16`` was not run on this RTL; the 16-lane workload ran
  in sign-off's extra bench run of top_rel14 instead (above).
- The partition's utilization after routing is 55.3%, 1.3 points above
  the specification's 54%, at which the floorplan sizes its core; the
  project's check allows 2 points, and passes.
- The stricter antenna deck finds two gates side by side in partition 3's
  area, at (3751.6, 258 to 260) um in the top, with a cumulative ratio of
  up to 202.3 against that deck's 200 on Metal4 to TopMetal2. The check
  lets ratios up to 220 stand, so it passes; release 1.3 had one such net
  in partition 0. The kit's deck in sign-off passes at both levels.
- The top's control mutants stand exactly at the bar, 14 of 20 (70%). One
  survivor of the top draw, the stale flag of a stream in partition 1,
  would be killed by a stop run on a carrier of partition 1; no such run
  was added in this release.
