Sign-off of record: part_clean and top_clean
============================================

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
            the trunk again; the top now takes one ECO round
=========== =============================================================

Each change to flow/eco.tcl made the partition's ECO run again. Its
database came out byte for byte the same each time (sha1 c9fca8a1 of
eco.odb), so nothing after it was redone and part_clean stands. The top
ran from its ECO at ea79400 with ``make signoff-top``, and the project's
own checks ran as their make targets on the result, some of them side by
side, rather than through ``make signoff-checks``.


Partition
---------

part_clean (commit 181d2e3): SIGNOFF PASS with 29 checks passing, and
``signoff run --release`` on the same build SIGNOFF PASS with 30. The core
is 1,031.04 x 1,855.98 um and the routed utilization 54.4%
(runs/part_growth.rst).

========================= ============== ==============
figure                    part_eco       part_clean
========================= ============== ==============
die (um)                  1,050 x 1,810.6 1,050 x 1,871.1
utilization, routed       57.9%          54.4%
setup slack, slow         +0.098 ns      +0.227 ns
hold slack                +0.051 ns      +0.060 ns
routed before the ECO     -0.781 ns      +0.108 ns
IR drop                   0.064%         0.061%
mutants, all and control  26/30, 17/20   26/30, 17/20
========================= ============== ==============

The partition's thin margin of part_eco (setup +0.098 ns) came to
+0.227 ns, and with grounded fill +0.206 ns (runs/fill_timing.rst).

Top
---

top_clean (commit ea79400 for its ECO): SIGNOFF FAIL with 25 checks
passing, and routing, drc, lvs, parasitics and slack failing. Setup slack
is +0.229 ns, IR drop 0.72%, power 119.7 mW on the workload, the top's
mutant draw 28 of 30 and 15 of 20, line and branch coverage 99.1% and
98.6%, and the die 4,365.6 x 2,176.8 um (9,503,038 um2 against the goal of
10,200,000 um2).

Before the ECO the trunk nets were whole in our own extraction of the
routed top (``clk_root_out`` one piece in route_slow.spef, two in
final_slow.spef), with slow setup at -0.452 ns. The ECO upsized 35 cells (slow setup +0.237 ns) and added 71
hold buffers with a 0.15 ns margin. Its detailed route redoes every net
from its guides and left ten nets of the H-tree trunk open, with Metal4 and
Metal5 minimum-area markers and three Metal4 shorts to ``u_part0`` on
``clk_leaf0_2_out``::

    fail opens: 10 of 14609 signal nets open: clk_leaf2_1_out (clk_leaf2_2/A
        on Metal1 at 2729.090 236.045 um does not reach clk_leaf2_1/X), ...
    fail hold/func/fast_1p32V_m40C: -0.024284 ns (at least 0), scan_in[0] to
        u_axi_reset.stage1_reg/SCD; 1 of 3851 endpoints miss

The hold path lost about 0.09 ns in the first round's reroute. A second
round adds its buffer, but the router then stopped with DRT-0206 on seven
trunk nets, and the top now takes one round (flow/backend.mk). The fix is
to keep the trunk's routing out of the ECO's reroute; it is open.

Thin margins
------------

============================== =========================== ===============
margin                         earlier record              this record
============================== =========================== ===============
partition setup                +0.098 ns (part_eco)        +0.227 ns
top hold                       +0.020 ns (top_grid)        -0.024 ns, open
flat skew against 0.7 ns       0.659 ns (top_grid)         0.600 ns
============================== =========================== ===============

The flat timing and flat clock tree checks read both levels' sign-off
netlists and parasitics. They ran, but the ten open trunk nets have only
partial parasitics there, so the flat skew of 0.600 ns rests on a trunk
that is not whole.

Own checks
----------

Each ran as its make target in the clean clone, on the final databases,
netlists and GDS of part_clean and top_clean.

=============================== ===================================== ========
check (make target)             result                                verdict
=============================== ===================================== ========
``final-targets``, partition    utilization 54.4%, 8 chains of 432    PASS
``final-targets``, top          floorplan, pins, taps, 8 chains of    PASS
                                231
``fill-timing``, partition      grounded fill: setup +0.206 ns,        PASS
                                hold +0.066 ns
``fill-timing``, top            grounded fill: hold -0.019 ns at the   FAIL
                                fast corner, ``scan_in[0]`` path
``fill-check``                  Metal2 36.9%, Metal3 36.8%, Metal4     PASS
                                43.3%, Metal5 39.9%, 0 markers
``check-tm2``                   closest wide pair 6.09 um             PASS
``check-edge``                  0 pairs under MxFil.c or TM1Fil.c     PASS
``check-shares``                partition decap 79.6%, spares 1.98%,  FAIL
                                reach 148.8 um; top decap 88.0%,
                                spares 6.87%, reach 148.3 um beside
                                the partitions and 150.1 um in the
                                strip
``checks`` (flat timing)        setup +0.183 ns, hold +0.027 ns, but  FAIL
                                ten trunk drivers without full
                                parasitics
``checks`` (flat clock)         skew 0.600 ns, insertion 3.27 ns      PASS
                                (slow), on the partial trunk
``gatesim``                     shift, reset (X propagation) and      PASS
                                BIST on both final netlists
``gatesim-cases``               the BIST fault case and the shift     PASS
                                cases fail as they must
``check-antenna-strict``        still running at the stop, 8 threads  none
=============================== ===================================== ========

The bad inputs of the flat, shares, gate-level and layout checks
(``checks-cases``, ``gatesim-cases``, ``gds-cases``) ran on the same build,
and each case made its check fail, or pass, as it must. ``make handoff``
ran on this build as well (runs/handoff.rst).

Release runs
------------

``signoff run --release`` on part_clean gives SIGNOFF PASS with 30 checks
passing, the 16-lane extra bench left out as a release requires. The same
run on top_clean was still in its drc step at the stop. Up to then it had
failed on parasitics, routing, lvs and slack, as the whole run did, and it
cannot pass while those stand in signoff/pending. The stricter antenna deck
on the top's GDS was still running at the stop as well, so it has no
verdict on this build; on the earlier top (top_grid) it found 0 markers.

