Sign-off of release 1.3: part_rel13 and top_rel13
=================================================

How it was run
--------------

The repository was cloned afresh with an empty build folder, and ``make
signoff`` was started at commit 5e95815 with the thread count of
flow/settings.tcl (8). The layout's inputs there are those of commit
9c5f8b0, which mends the slot order of a carrier's two streams in
rxeq_capture (run record Faults after release 1.2: the slot order of a
carrier's two streams). Both levels were built from synthesis to GDS in one
pass, with nothing carried over from release 1.2. Commits pulled into the
clone afterwards change only the lag sweep's record and the hand-off's run
labels, before ``make handoff`` ran.

The last lines of the two runs on this build::

    SIGNOFF PASS rxeq_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both are ``make signoff``'s runs with ``--record``. ``signoff run
--release`` was not run on this build: a run of it at the partition was
started beside the top's sign-off run and stopped unfinished, with every
check that had reported by then passing, to leave the machine to the
continuous-integration run.

Partition
---------

part_rel13: SIGNOFF PASS with 29 checks passing.

============================= ================ ================
figure                        part_rel12b      part_rel13
                              (release 1.2)    (release 1.3)
============================= ================ ================
synthesized cells             34,780           35,545
die (um)                      1,050 x 1,863.54 1,050 x 1,867.32
utilization, routed           55.3%            54.8%
setup slack, slow             +0.118 ns        +0.153 ns
hold slack, fast              +0.054 ns        +0.039 ns
IR drop                       0.084%           0.12%
power, workload               24.7 mW          24.6 mW
burst latency (locked figure) 1,361 cycles     1,361 cycles
mutants, all and control      26/30, 17/20     26/30, 17/20
line and branch coverage      99.0%, 97.9%     99.0%, 97.9%
============================= ================ ================

The synthesized partition grew by 765 cells. A generic synthesis of
rxeq_capture alone gives 550 cells at release 1.2 and 638 now, so the
capture logic accounts for about 90 of them; the rest comes from the
mapping of the whole partition and was not traced further. The core
follows the synthesized area at the specification's 54%, so the partition
came out 3.78 um taller.

The routed database met timing at every corner (flow's extraction: setup
+0.185 ns slow, hold +0.044 ns fast) and every electrical limit, so both
rounds of the ECO left it unchanged. The registers' clock arrival spread
from 1.821 to 2.243 ns at the slow corner, within the ECO's 0.6 ns, so its
second round added no delay at the register tree's root.

Top
---

top_rel13: SIGNOFF PASS with 30 checks passing.

============================= ================ ================
figure                        top_rel12b       top_rel13
                              (release 1.2)    (release 1.3)
============================= ================ ================
die (um)                      4,365.6 x        4,365.6 x
                              2,176.8          2,176.8
cell area                     248,560 um2      250,200 um2
wire length                   1,301,270 um     1,334,637 um
setup slack, slow             +0.231 ns        +0.387 ns
hold slack, fast              +0.049 ns        +0.074 ns
IR drop                       0.70%            0.67%
power, workload               120.1 mW         119.7 mW
burst latency (locked figure) 1,361 cycles     1,361 cycles
mutants, all and control      29/30, 15/20     29/30, 15/20
line and branch coverage      99.2%, 98.4%     99.2%, 98.4%
============================= ================ ================

The top was built from synthesis on the new partition views. Its core
grows with the partition, so the supply band above the partitions is 3.78
um lower. Its routed database met timing and every electrical limit, and
both rounds of its ECO left it unchanged. Sign-off's extra bench run, the
workload with 16 lanes, passes with a burst latency of 1,249 cycles, as in
release 1.2.

Bench
-----

The twelfth bench run of both sign-off runs holds the three late-start
runs (``capture_frame``, ``capture_stop_frame``, ``capture_split_start``)
beside ``paced``, ``skew``, ``stopped`` and ``resume_alone``, and passes.
The twelve runs took 83 s in all in top_rel13 and 92 s in part_rel13, with
the rest of ``make signoff`` running beside them; sign-off notes that over
40 s its gate-level and mutant runs slow down. The lag sweep (run record
Lagged-carrier sweep) ran on the RTL of 9c5f8b0 outside ``make signoff``:
192 of 192 runs pass with the same latencies as on release 1.2's RTL.

Hand-off
--------

``make handoff`` on this build, after both sign-off runs: SDC READ-BACK
PASS with the largest slack difference 0.03 ps against 1 ps, HANDOFF
CHECK PASS with the largest port difference 53 ps against 60 ps
(``scan_in[33]``, setup, slow corner). ``make handoff-compare`` holds the
top's abstract to release 1.0's::

    279 pins in the reference, 279 now, 2 of them supplies; outline 4365.6 BY 2176.8 at None
    LEF COMPARE PASS: outline, pins and supply taps match

Own checks
----------

===================================== =====================================
check                                 result
===================================== =====================================
flat timing, both netlists            setup +0.198 ns slow, hold +0.050 ns
                                      fast; from ``scan_en`` in ``shift``
                                      setup +25.175 ns slow, hold +0.688 ns
                                      fast
flat clock tree                       skew 0.419 ns slow, 0.278 ns fast;
                                      insertion 3.410 ns slow over 15,505
                                      registers
shares                                decap 79.9% (partition), 90.6% (top);
                                      spares 2.07% and 6.45%; reach 144.7 um
                                      (partition), 145.0 um strip, 146.5 um
                                      beside the partitions
fill bound, partition                 setup +0.185 to +0.152 ns, hold
                                      +0.044 to +0.061 ns
fill bound, top                       setup +0.390 to +0.355 ns, hold
                                      +0.076 to +0.095 ns
kit density, top                      Metal1 to Metal5 40.5, 39.7, 38.6,
                                      43.9 and 35.8%; 0 markers
fill pieces                           every metal fill shape at least 2.0
                                      um wide and 0.65 um apart
TopMetal2 spacing                     closest wide pair 6.09 um
partition edge band                   0 pairs under the fill spacings
stricter antenna deck                 8 markers, all on one net with
                                      ratio 202.1, standing under 220; 0
                                      failing
gate-level shift, reset, BIST         pass on both final netlists; the BIST
                                      fault case fails as it must
bad inputs                            every case fails with its message
===================================== =====================================

The flat clock check::

    PASS skew/clk/func/slow: 0.419 ns from 2.991 ns at u_part0/u_mlse.branch[183]_reg/CLK to 3.410 ns at u_part3/u_mbist.address[2]_reg/CLK, limit 0.7 ns

What was not run or not met
---------------------------

- ``signoff run --release`` at either level, as above.
- ``make bench-lanes16`` was started on the RTL of 9c5f8b0 and stopped
  after its Verilator build had compiled one source for 2.5 hours beside
  the layout run. The 16-lane workload ran in sign-off's extra bench run
  of top_rel13 instead (above).
- The stricter antenna deck finds one net in partition 0's area, at
  (314.1, 1609.6) um in the top, with a cumulative Metal1-to-Metal4 ratio
  of 202.1 against that deck's 200. The check lets ratios up to 220 stand,
  so it passes; release 1.2 had no marker. The kit's deck in sign-off
  passes at both levels.
