Sign-off of record: part_clean and top_held
===========================================

How it was run
--------------

The repository was cloned afresh with an empty build folder (a link to a
folder of its own under the scratch cache) and ``make signoff`` was started
at commit f08e98b, with the thread count of flow/settings.tcl (4, and 8 in
detailed routing). Stages are redone when the content of an input changes,
so each later fix was pulled into the same clone and the run went on from
the stage that changed:

=========== =============================================================
commit      what it changed, and what ran again
=========== =============================================================
f08e98b     start: synthesis to global route of the partition
181d2e3     fill keep-out beside the slowest nets, ECO margin 0.15 ns;
            the partition from detailed route, its views and GDS, and its
            whole sign-off run (part_clean)
e7b46f6     the top's ECO stopped on 45 cells that the legalizer could not
            place among decap cells (DPL-0036); decap cells beside changed
            cells are cleared when that happens
deae9b2     the clearing removed 28,235 decap cells, because it iterated
            over instances it was destroying; the changed cells are now
            listed first
69861cb,    the second ECO round moved cells beside the top's clock trunk
a743619     to place one hold buffer, and the router broke seven trunk nets
            (DRT-0206); cells on nets with a non-default rule, and in the
            second round every unchanged cell, are held in place
f84eada     the router broke the trunk in the second round even with no
            net to route again, so a round that changes nothing writes its
            input, and the top's first round takes a 0.15 ns hold margin
ea79400     the second round still had one hold buffer to place and broke
            the trunk again; the top now takes one ECO round (top_clean)
655b186     the top's ECO holds the trunk nets through its detailed route,
            and the top takes two ECO rounds again; the top's spare groups
            are placed at the centre of their cells and held through
            legalization; the top from its clock tree, its GDS and its own
            checks (top_held)
9aac22b     the top's pending rows for routing, drc, lvs, parasitics and
            slack removed; the top's whole sign-off run again (top_held)
fefab91     the hand-off rule brings the top's typical SPEF up to date
            before writing the views; ``make handoff`` and its bad inputs
            again
=========== =============================================================

Each change to flow/eco.tcl made the partition's ECO run again. Its
database came out byte for byte the same each time (sha1 c9fca8a1 of
eco.odb), so nothing after it was redone and part_clean stands. At 655b186
``make signoff-part`` ran the partition's whole sign-off again on the same
databases, with the same verdict. The top ran from its clock tree with
``make LEVEL=rxeq_top gds final-timing final-targets`` and then ``make
signoff-top``, and the project's own checks ran as their make targets on
the result, some of them side by side, rather than through ``make
signoff-checks``.

Partition
---------

part_clean (commit 181d2e3, run again at 655b186): SIGNOFF PASS with 29
checks passing, and
``signoff run --release`` on the same build SIGNOFF PASS with 30. The core
is 1,031.04 x 1,855.98 um and the routed utilization 54.4%
(Partition cell growth and wire parasitics).

========================= =============== ===============
figure                    part_eco        part_clean
========================= =============== ===============
die (um)                  1,050 x 1,810.6 1,050 x 1,871.1
utilization, routed       57.9%           54.4%
setup slack, slow         +0.098 ns       +0.227 ns
hold slack                +0.051 ns       +0.060 ns
routed before the ECO     -0.781 ns       +0.108 ns
IR drop                   0.064%          0.061%
mutants, all and control  26/30, 17/20    26/30, 17/20
========================= =============== ===============

The partition's thin margin of part_eco (setup +0.098 ns) came to
+0.227 ns, and with grounded fill +0.206 ns (Metal fill in the timing).

Top
---

top_held (flow at commit 655b186, whole run at 9aac22b): SIGNOFF PASS
with 25 checks passing. Setup slack is +0.107 ns at the slow corner, hold
slack +0.136 ns at the fast corner, IR drop 0.71%, power 119.8 mW on the
workload, the top's mutant draw 28 of 30 and 15 of 20, line and branch
coverage 99.1% and 98.6%, and the die 4,365.6 x 2,176.8 um (9,503,038 um2
against the goal of 10,200,000 um2).

In top_clean the ECO's detailed route left ten nets of the H-tree trunk
open. The router rips up and rebuilds the nets beside every marker, and it
rebuilt the trunk's wide nets with pieces missing, without a message. The
ECO now holds every net with a non-default rule whose pins did not change.
For the detailed route each such net becomes a special net whose shapes
are special wires, which the router keeps clear of and leaves alone, and
afterwards it gets its own wire back. The router still reads a special
net's guides, so the held nets' guides are cleared first (it stopped with
DRT-0218 otherwise). On the routed top of top_clean, and again in
top_held, all 48 nets with a non-default rule came out of the ECO with the
same wires as before it (compared in the DEF of each database).

In top_held the first round upsized 26 cells and added 79 hold buffers
with its 0.15 ns margin, and routed 933 nets again around the 46 held
nets. The second round found timing met on the first round's extracted
parasitics and wrote its input unchanged.

========================= ============== ==============
figure                    top_clean      top_held
========================= ============== ==============
routed before the ECO     -0.452 ns      -0.411 ns
setup slack, slow         +0.229 ns      +0.107 ns
hold slack, fast          -0.024 ns      +0.136 ns
open nets                 10             0
DRC markers               15             0
spare groups, strip       100            89
spare reach, strip        150.1 um       145.0 um
flat clock skew, slow     0.600 ns       0.538 ns
========================= ============== ==============

The setup margin is lower than top_clean's because the reroute took about
0.12 ns from the worst path (+0.210 ns planned by the first round, +0.088
ns in our extraction of its result). That path runs from
``u_rrc.rpair_high[0][22]_reg`` to ``u_rrc.rpart_high[22]_reg`` through
14 repeaters along the strip.

The spare groups of top_clean stood at the nominal middle of their spot,
up to 4 um from the centre of their cells, which is where the share check
measures them, and the legalizer moved them. They are now placed and
measured at the centre of their cells, sampled every 10 um, kept clear of
each other and held through legalization. Eleven fewer groups reach the
strip within 145.0 um.

Thin margins
------------

============================== =========================== ===============
margin                         earlier record              this record
============================== =========================== ===============
partition setup                +0.098 ns (part_eco)        +0.227 ns
top hold                       +0.020 ns (top_grid)        +0.136 ns
flat skew against 0.7 ns       0.659 ns (top_grid)         0.538 ns
top setup                      +0.116 ns (top_fill2)       +0.107 ns
============================== =========================== ===============

The flat timing and flat clock tree checks read both levels' sign-off
netlists and parasitics, with every loaded driver fully extracted.

Own checks
----------

Each ran as its make target in the clean clone, on the final databases,
netlists and GDS of part_clean and top_held.

=============================== ===================================== ========
check (make target)             result                                verdict
=============================== ===================================== ========
``final-targets``, partition    utilization 54.4%, 8 chains of 432    PASS
``final-targets``, top          floorplan, pins, taps, 8 chains of    PASS
                                231
``fill-timing``, partition      grounded fill: setup +0.206 ns,        PASS
                                hold +0.066 ns
``fill-timing``, top            grounded fill: setup +0.051 ns,        PASS
                                hold +0.151 ns
``fill-check``                  Metal2 37.0%, Metal3 36.9%, Metal4     PASS
                                43.3%, Metal5 39.9%, 0 markers
``check-tm2``                   closest wide pair 6.09 um             PASS
``check-edge``                  0 pairs under MxFil.c or TM1Fil.c     PASS
``check-shares``                partition decap 79.6%, spares 1.98%,  PASS
                                reach 148.8 um; top decap 88.2%,
                                spares 6.17%, reach 148.3 um beside
                                the partitions and 145.0 um in the
                                strip
``checks`` (flat timing)        setup +0.107 ns, hold +0.065 ns at    PASS
                                the fast corner, every loaded driver
                                fully extracted
``checks`` (flat clock)         skew 0.538 ns, insertion 3.59 ns      PASS
                                (slow); skew 0.381 ns (fast)
``gatesim``                     shift, reset (X propagation) and      PASS
                                BIST on both final netlists
``check-antenna-strict``        30 markers, each with a ratio of at   PASS
                                most 217.1, under the 220 that may
                                stand; 59 minutes at 8 threads
=============================== ===================================== ========

The flat hold slack (+0.065 ns) is at the BIST address pin of ring
buffer 0 in every partition (``u_part0/u_ring0.u_macro/A_BIST_ADDR[0]``),
5 ps above the partition's own +0.060 ns. The bad inputs of the flat, shares, gate-level
and layout checks (``checks-cases``, ``gatesim-cases``, ``gds-cases``)
ran on the same build. ``make handoff`` ran on this build as well and gave
HANDOFF CHECK PASS (Hand-off views of part_clean and top_held).

Release runs
------------

``signoff run --release`` on the same build, each into a folder of its
own, gives SIGNOFF PASS at both levels: 30 checks for the partition and 31
for the top, with the 16-lane extra bench left out as a release requires.
The top's run notes that the kit's extra rules were not run, since the
release has over 10,000 cells. Nothing stands in signoff/pending for
either level. The one listed miss that remains is the lagged-carrier case
at the bench's fastest feed (``make bench-lag``), which no sign-off run
covers.
