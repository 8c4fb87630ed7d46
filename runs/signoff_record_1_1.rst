Sign-off of record of release 1.1: part_rel11 and top_rel11
===========================================================

How it was run
--------------

The repository was cloned afresh with an empty build folder and the
partition was built at commit 0edc2f2, with the thread count of
flow/settings.tcl. Stages are redone when the content of an input changes,
so each later fix was pulled into the same clone and the build went on from
the stage that changed:

=========== =============================================================
commit      what it changed, and what ran again
=========== =============================================================
0edc2f2     start: the partition from synthesis; stopped at global route
            when the review of the new scheduling rule found two faults
7b44568     scheduler after the review (held correlation, filter-start
            overrun check); the partition from synthesis to its second
            ECO round
e08c2d8     antenna figures in the partition's abstract, the top's
            placement density, the stand-alone hand-off SDCs and the
            bench's lag phases; the partition's global placement ran again
            (flow/gplace.tcl changed for the top only) and gave the same
            database (sha1 27d9f457), so nothing after it was redone; the
            partition's views, final timing and targets
882cc02     fill pieces at 2.0 um and 0.65 um; the partition's GDS, and
            the top from synthesis to its final database
3db879f     the top's GDS; ``make signoff`` gave SIGNOFF PASS for the
            partition, and ``make handoff-compare`` then found the top 11.34
            um shorter than release 1.0, with its supply taps moved, because
            the top's height followed the shorter partition; the run was
            stopped
e866fbd     the top's die held at release 1.0's 4,365.6 x 2,176.8 um; the
            top from its floorplan to its GDS (routed timing the same as
            before to the picosecond)
5a58c38,    ``make signoff`` runs the own checks beside the sign-off runs,
adf75d4     and the stricter antenna check makes its own work folder;
            ``make signoff`` at adf75d4 redid no flow stage and gave
            SIGNOFF PASS at both levels, but its flat checks ran before the
            top's sign-off run had written its netlist and parasitics and
            read those of the stopped run of 3db879f
7fd9a76     the flat checks run after the sign-off runs; the last ``make
            signoff``, with ``--record``: it redid no flow stage and ran
            both whole sign-off runs and every own check
=========== =============================================================

The last ``make signoff`` at 7fd9a76 found every stage up to date. Its log
starts with the levels' timing summaries and the partition's views, which
make only checked, and goes straight to the sign-off runs::

    make[1]: Entering directory '<clone>'
    slow func setup wns 0.206 tns 0.000 hold wns 0.227 tns 0.000
    slow mbist setup wns 0.206 tns 0.000 hold wns 0.227 tns 0.000
    slow shift setup wns 14.225 tns 0.000 hold wns 0.227 tns 0.000
    fast func setup wns 2.125 tns 0.000 hold wns 0.087 tns 0.000
    fast mbist setup wns 2.125 tns 0.000 hold wns 0.087 tns 0.000
    fast shift setup wns 17.569 tns 0.000 hold wns 0.087 tns 0.000
    make[1]: Leaving directory '<clone>'
    make[1]: Entering directory '<clone>'
    make LEVEL=rxeq_part views
    make[2]: Entering directory '<clone>'
    make[2]: Leaving directory '<clone>'
    make LEVEL=rxeq_part views
    make[2]: Entering directory '<clone>'
    make[2]: Leaving directory '<clone>'
    make LEVEL=rxeq_part views
    make[2]: Entering directory '<clone>'
    make[2]: Leaving directory '<clone>'
    make LEVEL=rxeq_part views
    make[2]: Entering directory '<clone>'
    make[2]: Leaving directory '<clone>'
    slow func setup wns 0.433 tns 0.000 hold wns 0.285 tns 0.000
    slow mbist setup wns 0.433 tns 0.000 hold wns 0.285 tns 0.000
    slow shift setup wns 3.229 tns 0.000 hold wns 0.285 tns 0.000
    fast func setup wns 2.702 tns 0.000 hold wns 0.074 tns 0.000
    fast mbist setup wns 2.702 tns 0.000 hold wns 0.074 tns 0.000
    fast shift setup wns 6.661 tns 0.000 hold wns 0.074 tns 0.000
    make[1]: Leaving directory '<clone>'
    make[1]: Entering directory '<clone>'
    signoff 1.6d: rxeq_part (block, ihp-sg13g2); logs in <build>/signoff/rxeq_part
    PASS  lock         2 of 2 items passed, 0 s
    ...
    SIGNOFF PASS rxeq_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    ...
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release`` ran on the same build at both levels, and ``make
handoff`` wrote and read back the views from it.

Partition
---------

part_rel11: SIGNOFF PASS with 29 checks passing, and ``signoff run
--release`` SIGNOFF PASS with 30.

============================= =============== ===============
figure                        part_clean      part_rel11
                              (release 1.0)   (release 1.1)
============================= =============== ===============
synthesized cells             36,521          34,983
die (um)                      1,050 x 1,871.1 1,050 x 1,859.76
utilization, routed           54.4%           55.3%
setup slack, slow             +0.227 ns       +0.167 ns
hold slack, fast              +0.060 ns       +0.077 ns
IR drop                       0.061%          0.122%
power, workload               24.3 mW         24.7 mW
burst latency (locked figure) 312 cycles      1,361 cycles
mutants, all and control      26/30, 17/20    26/30, 17/20
line and branch coverage      98.9%, 98.1%    98.7%, 97.7%
============================= =============== ===============

The partition's core follows its synthesized area at the specification's
54%, so the 1,538 fewer cells of the new netlist made it 11.34 um shorter.
Its signal pins are where they were. Its supply stripes on TopMetal1 are
that much shorter, and the top's supply band took the difference, so the
top's abstract is unchanged. The latency figure now includes the
lagged-carrier phase of the workload run at the fastest feed, which 1.0's
figure did not.

Top
---

top_rel11: SIGNOFF PASS with 30 checks passing, and ``signoff run
--release`` SIGNOFF PASS with 31.

============================= ================ ================
figure                        top_held         top_rel11
                              (release 1.0)    (release 1.1)
============================= ================ ================
die (um)                      4,365.6 x        4,365.6 x
                              2,176.8          2,176.8
cell area                     261,604 um2      250,262 um2
wire length                   1,621,073 um     1,311,306 um
setup slack, slow             +0.107 ns        +0.427 ns
hold slack, fast              +0.136 ns        +0.072 ns
IR drop                       0.71%            0.69%
power, workload               119.8 mW         119.9 mW
burst latency (locked figure) 312 cycles       1,361 cycles
mutants, all and control      28/30, 15/20     29/30, 15/20
line and branch coverage      99.1%, 98.6%     99.0%, 98.3%
============================= ================ ================

The top's ECO had nothing to repair in either round: the routed top met
setup (+0.414 ns) and hold (+0.083 ns at the fast corner) in the flow's own
extraction, and both rounds wrote their input unchanged. The hold margin is
lower than 1.0's, because 1.0's first ECO round added 79 hold buffers with
a 0.15 ns margin on a top that missed setup, and 1.1's top needed no round.

The worst setup path of 1.0 ran from ``u_rrc.rpair_high[0][22]_reg`` to
``u_rrc.rpart_high[22]_reg`` through 13 wire repeaters that global routing
had laid round the partitions, because the RRC's derotation was spread
over the middle of the strip (run record Top: the sample path's placement
in the strip). The top now places at a density of at least 0.45, which
keeps the sample path west of the estimate store. The worst paths of the
strip at the slow corner, in the flow's own extraction of the final
database:

================================== ================ ================
endpoint                           top_held (1.0)   top_rel11 (1.1)
================================== ================ ================
``u_rrc.rpart_high[22]_reg/D``     +0.088 ns        +3.311 ns
``u_rrc.rpart_high[21]_reg/D``     +0.188 ns        not among the worst
``u_merge.m_sb_tdata[25]_reg/D``   +0.343 ns        not among the worst
``u_merge.m_sb_tdata[18]_reg/D``   not among the    +0.433 ns (worst)
                                   worst
================================== ================ ================

The new worst path ends in the soft-bit merge behind ``m_sb_tready``, on
the east side of the strip.

Hand-off
--------

``make handoff`` on this build: SDC READ-BACK PASS with the largest slack
difference 0.01 ps against 1 ps (every port and endpoint group, all three
modes, slow, typical and fast), HANDOFF CHECK PASS with the largest port
difference 51 ps against 60 ps, and every bad input failing as it must.
``make handoff-compare`` holds the top's abstract to release 1.0's::

    279 pins in the reference, 279 now, 2 of them supplies; outline 4365.6 BY 2176.8 at None
    LEF COMPARE PASS: outline, pins and supply taps match

The partition's abstract is not handed off. Against 1.0's it differs in
its height (1,859.76 um against 1,871.1 um) and in the length of its 34
supply stripes of each net, for the reason given above, and in nothing
else.

Own checks
----------

Every own check of ``make signoff`` passed on this build, beside the two
sign-off runs:

===================================== =====================================
check                                 result
===================================== =====================================
flat timing, both netlists            setup +0.189 ns slow, hold +0.077 ns
                                      fast
flat clock tree, slow                 insertion 3.58 ns, skew 0.511 ns over
                                      15,457 registers
shares                                decap 79.7% (partition), 90.7% (top);
                                      spares 2.01% and 6.45%; reach 146.7 um
                                      (partition), 145.0 um strip, 147.9 um
                                      beside the partitions
fill bound, partition                 setup +0.206 to +0.157 ns, hold
                                      +0.087 to +0.073 ns
fill bound, top                       setup +0.433 to +0.228 ns, hold
                                      +0.074 to +0.093 ns
kit density, top                      Metal1 to Metal5 40.4, 39.7, 38.2,
                                      43.7 and 35.6%; 0 markers
fill pieces                           every metal fill shape at least 2.0
                                      um wide and 0.65 um apart
TopMetal2 spacing                     closest wide pair 6.09 um
partition edge band                   0 pairs under the fill spacings
stricter antenna deck                 30 markers, each with a ratio of at most 205.1
gate-level shift, reset, BIST         pass on both final netlists; the BIST
                                      fault case fails as it must
bad inputs                            every case fails with its message
===================================== =====================================

Metal5 has the least density margin, 35.6% against the kit's 35%. The
fill pieces of 2.0 um leave it 4.3 points below release 1.0's 39.9%.
The new fill lies closer to the wires on Metal2 and Metal3 (0.45 um), and
with it grounded the setup slack drops by 0.05 ns in the partition and
0.21 ns at the top, against 0.01 and 0.04 ns in release 1.0.

What was not run or not met
---------------------------

- The top's ``--release`` run first ran beside the last ``make signoff``,
  before that run had recorded the top's new figures, and failed only its
  record item (setup, cell area, wire length and the latency figure had
  moved from 1.0's record, and the new figure ``bench_workload_end_ns`` was
  not yet in it). Run again once the record was written, it gave SIGNOFF
  PASS with 31 checks.
- The partition's abstract is 11.34 um shorter than release 1.0's (see
  Partition). Only the top's abstract is held to 1.0's.
- Metal5 holds the kit's global density with 0.64 points to spare.
- The lag sweep feeds carriers 2 and 3 only. The bench's preemption phases
  rest on lags chosen for today's RTL timing, and the bench cannot see
  whether a preemption happened.
- The twelve bench runs took 31.8 s of their 40 s in the partition's run
  of record.
- The whole ``make signoff`` took 86 minutes on this machine, with the
  flow stages up to date.
