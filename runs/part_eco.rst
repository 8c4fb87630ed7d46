Partition ECO: patches kept, setup mended on extracted parasitics
=================================================================

The routed partition (part_final) failed sign-off's routing and DRC checks
on minimum area (Metal2 8,115 nets, M2.d 39,589 markers) and missed setup
by 0.575 ns on the filter's multiplier, with six SRAM BIST address pins
over their slew limit. All three came from the ECO stage, which starts
from the routed database. This run finds the causes and changes the stage.
It starts from the same routed database (route.odb), so the RTL, the
floorplan, the tree and the first detailed route are those of part_final.

Lost patches
------------

The router mends minimum area with small patches that are kept as
rectangles in each net's wire. A DEF written from route.odb holds 79,908 of
them. After ``extract_parasitics`` in the same session it holds 8. The
extractor rewrites every wire of the database it reads, and the patches
do not survive that. The ECO extracted its input in its own session and
wrote its database afterwards, so every patch was lost, whatever the ECO
changed. The earlier full reroute had been written off as the cause.

The ECO now reads SPEF that ``flow/extract.tcl`` writes from its input in
a session of its own for each corner, and never extracts in the session
that writes a database. The second extraction in one session also read
12.4% more capacitance than the first (exactly 1/0.89, the fast corner's
scale left over), so the ECO's own "after" figures had been 0.44 ns too
pessimistic. The final timing stage extracts separately, as before.

Setup on the filter's multiplier
--------------------------------

The worst path runs from the Booth digit register ``u_mfc.m1_b_i`` through
a fanout buffer (``fanout18492``, sg13g2_buf_1) that drives 158 fF at a
slew of 0.95 ns, then through the partial products and the carry chain to
``u_mfc.m2_low``. ``repair_timing`` estimates each net that it touches from
the global route, and on a sample of 925 nets that estimate read long nets
24% below extraction. It saw this path at +0.05 ns and stopped, and the
routed result was 0.79 ns worse. Buffers that ``repair_design`` added for
slew, placed on estimates, were routed long enough to put six SRAM
``A_BIST_ADDR`` and ``A_BM`` pins over their 0.595 ns limit.

A change of cell keeps the extracted parasitics of its nets. The ECO now
mends setup and slew by upsizing cells on failing paths against the SPEF
alone (``replace_cell``), in rounds from a slew of 0.2 ns down to 0.05 ns,
and takes back a round that makes the worst slack worse. It no longer runs
``repair_design`` or setup repair; hold repair stays. Only nets whose pins
were added, moved or resized are routed again, and a second round starts
from the first round's routed result on its own extraction.

=================================================== =========== ========== ======== ===============
ECO                                                 slow setup  fast hold  nets     router markers
                                                    ns          ns         rerouted
=================================================== =========== ========== ======== ===============
none (route.odb)                                    -0.781      -0.006     0        0
before: repair on estimates, every wire rerouted    -0.546      +0.065     46,138   0, patches lost
repair on estimates, changed nets only              -0.735      +0.067     1,263    0
sizing after repair_design                          -0.640      +0.062     1,421    0
sizing alone, round one (56 cells)                  -0.065      +0.057     392      0
round two (3 cells)                                 +0.118      +0.057     2        0
=================================================== =========== ========== ======== ===============

Slack is from our own extraction and timing of each result at one corner.
Round one took 8 minutes, round two 3, against an hour for the full
reroute.

Sign-off of the result
----------------------

The whole ``signoff run`` of the result (part_eco, recorded in
runs/signoff.csv) is OPEN: 27 checks pass and only the mutants stay open,
at 25 of 30 (Mutants of the RTL against the testbench). The checks that failed in part_final::

    PASS  slack        63 of 63 items passed
    PASS  electrical   28 of 28 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed

====================== ============== ===========
figure                 part_final     part_eco
====================== ============== ===========
setup, slow            -0.575 ns      +0.098 ns
hold, fast             +0.057 ns      +0.051 ns
slew misses            6              0
router violations      9,604          0
DRC markers            46,858         0
cell area              642,835 um2    641,819 um2
power, workload        24.34 mW       24.32 mW
IR drop                0.064%         0.064%
====================== ============== ===========

The deck leaves density out, as it did before (Density fill, TopMetal2 spacing and the strict antenna deck).

Still open
----------

- Upsizing alone cannot help a path whose wire, not its driver, is too
  slow. None was left here. The stage prints the slack it reached, and the
  final timing stage shows any miss.
- Setup is met by 0.098 ns at sign-off, so the filter's multiplier stage
  keeps little margin for a later change of the partition.
