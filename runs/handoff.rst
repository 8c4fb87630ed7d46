Hand-off views of part_clean and top_held
=========================================

We built the hand-off views from the build of record, the partition of run
part_clean under the top of run top_held, and read them back in fresh
sessions. The top was rebuilt from its clock tree stage with the flow of
655b186, whose ECO holds the H-tree trunk nets through its detailed route,
and its record run is at 9aac22b. The partition's databases are byte for
byte those of part_clean. ``make handoff`` ran at fefab91 on the same
databases as the top's sign-off run of record, which gave SIGNOFF PASS.
The read-back passes.

A first run at 9aac22b wrote the top's typical views from a typical SPEF
left in the build by top_clean. The top's flow extracts only the slow and
fast corners, and ``make handoff`` made the typical SPEF only when the
file was missing. That SPEF held 14,578 nets against the 14,533 of
top_held, and the read-back could not see it, because its abstract and
flat sessions read the same file. ``make handoff`` now brings the typical
SPEF up to date through the flow's own rule first, and the views below
were written again with it.

What the read-back does
-----------------------

- Every view named in the MANIFEST exists and matches its sha1, and none
  of the expected views is missing.
- The LEF is linked in OpenROAD under a shell made from the top's netlist,
  so a port that the LEF lacks stops the link. Its outline and every pin
  shape are then compared with the routed database, and the five ``VDD``
  and five ``VSS`` taps must lie on TopMetal2 at the north edge.
- The Liberty abstract is linked under the same shell in OpenSTA and timed
  with each mode's SDC at each corner. The routed top with its SPEF is
  timed the same way, and the worst setup and hold slack of every port must
  agree within 60 ps.

Both views read the SDC before the clocks propagate, so the budgets count
from the clock's edge at the pin in both, and the derates are removed,
because a model holds each arc as one figure. The hold slacks below are
negative for that reason alone. Sign-off counts the budgets from the mean
register arrival, about 3.3 ns later at the slow corner.

Results
-------

::

    views: 23 expected, 23 in MANIFEST, estimates: rxeq_top_fast.lib
    LEF VDD: 5 taps on TopMetal2 at the north edge, USE POWER
    LEF VSS: 5 taps on TopMetal2 at the north edge, USE GROUND
    LEF: outline 4365.600 x 2176.800 um, 277 signal pins, equal to the database: yes
    slow func: setup abstract -1.881 flat -1.911, hold abstract -2.406 flat -2.420, largest difference +51 ps at scan_in[34] setup
    typ func: setup abstract +0.293 flat +0.277, hold abstract -1.579 flat -1.587, largest difference +22 ps at scan_in[34] setup
    fast func: setup abstract +1.554 flat +1.545, hold abstract -1.118 flat -1.122, largest difference +11 ps at scan_in[35] hold
    largest port difference 51 ps against 60 ps
    HANDOFF CHECK PASS

``mbist`` gives the same port figures as ``func``, and ``shift`` the same
differences. The abstract is still slightly optimistic where the flat
session drives a long port net through ``sg13g2_buf_4``, because its arcs
were written for a sharp edge at the pin. The largest case at every corner
is a scan input of ``u_part3``, which runs furthest from its pin.

The outline, pins and taps are those of top_clean. The table compares the
earlier hand-off with this one:

================================== ================ ================
figure                             top_clean        top_held
================================== ================ ================
open ``clk`` trunk nets            10               0
largest difference, slow           +50 ps           +51 ps
largest difference, typical        +22 ps           +22 ps
largest difference, fast           +9 ps            +11 ps
``clk`` insertion, abstract, slow  2.61 to 3.28 ns  3.01 to 3.61 ns
``clk`` insertion, abstract, typ   1.68 to 2.14 ns  1.94 to 2.36 ns
``clk`` insertion, flat, slow      2.67 to 3.27 ns  3.05 to 3.59 ns
``clk`` skew, flat, slow           0.600 ns         0.538 ns
asynchronous inputs, largest gap   3.1 ns           3.3 ns
================================== ================ ================

The insertion is 0.3 to 0.4 ns longer at the slow corner. The trunk nets
that were open in top_clean had no parasitics, so its figures were low by
their wire delay. The flat figures of top_held come from the flat check of
both levels, which now finds full parasitics on every loaded driver.

Bad inputs
----------

``make handoff-cases`` spoils one view of a copy of the hand-off, rewrites
its MANIFEST and runs the read-back, which must fail. On the hand-off of
top_held all three cases failed as expected:

========================================== ==========================================================
case                                       read-back
========================================== ==========================================================
LEF without m_sb_tlast                     link stops: port m_sb_tlast not found
setup arc of s_smp_tvalid moved by 0.2 ns  fails: slow func differs by -212 ps at s_smp_tvalid setup
typical partition SPEF removed             fails: rxeq_part_typ.spef not in MANIFEST
========================================== ==========================================================

Not checked
-----------

- The read-back times the abstract and the routed top from the same SPEF
  at each corner, so it cannot tell whether that SPEF belongs to the
  database. The stale typical SPEF of the first run went through it
  unseen.
- ``rst_n``, ``aresetn`` and ``mbist_en`` are not compared, since their
  maximum delay ignores clock latency and a model cannot hold that. Their
  abstract and flat figures are printed and differ by up to 3.3 ns
  (``mbist_en`` in ``shift`` at the slow corner).
- The GDS, the netlists with supply pins and the SPEF are checked for
  presence and sha1 only. LVS and extraction of them are sign-off's.
