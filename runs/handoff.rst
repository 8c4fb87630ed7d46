Hand-off views of part_clean and top_clean
==========================================

We built the hand-off views from the build of record, the partition of run
part_clean under the top of run top_clean, both made from a clean checkout,
and read them back in fresh sessions. ``make handoff`` was run once the
top's sign-off had finished. The read-back passes.

The partition passes its sign-off. The top's sign-off fails on ten open
nets of the ``clk`` trunk and on a 24 ps hold miss at the fast corner
(``scan_in[0]`` to ``u_axi_reset.stage1_reg``), so these views are not yet
the views of a signed-off top. The top's flow extracts only the slow and
fast corners, and ``make handoff`` had the typical SPEF made by the flow's
own extraction rule, which ran flow/extract.tcl on top_clean's final
database and nothing else.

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
register arrival, about 2.9 ns later at the slow corner.

Results
-------

::

    views: 23 expected, 23 in MANIFEST, estimates: rxeq_top_fast.lib
    LEF VDD: 5 taps on TopMetal2 at the north edge, USE POWER
    LEF VSS: 5 taps on TopMetal2 at the north edge, USE GROUND
    LEF: outline 4365.600 x 2176.800 um, 277 signal pins, equal to the database: yes
    slow func: setup abstract -1.574 flat -1.605, hold abstract -2.260 flat -2.272, largest difference +50 ps at scan_in[33] setup
    typ func: setup abstract +0.497 flat +0.480, hold abstract -1.508 flat -1.514, largest difference +22 ps at scan_in[32] setup
    fast func: setup abstract +1.693 flat +1.684, hold abstract -1.078 flat -1.081, largest difference +9 ps at s_axi_rdata[10] setup
    largest port difference 50 ps against 60 ps
    HANDOFF CHECK PASS

``mbist`` gives the same port figures as ``func``, and ``shift`` the same
differences. The abstract is still slightly optimistic where the flat
session drives a long port net through ``sg13g2_buf_4``, because its arcs
were written for a sharp edge at the pin. The largest cases at the slow
and typical corners are scan inputs of ``u_part3``, which run furthest from
their pins.

The outline grew by 60.48 um in height with the taller partition, and the
pins and taps kept their x positions. The table compares the earlier
hand-off (top_grid over part_eco) with this one:

================================== ================ ================
figure                             top_grid         top_clean
================================== ================ ================
outline (um)                       4,365.6 x        4,365.6 x
                                   2,116.32         2,176.8
largest difference, slow           +51 ps           +50 ps
largest difference, typical        +23 ps           +22 ps
largest difference, fast           +20 ps           +9 ps
``clk`` insertion, abstract, slow  2.77 to 3.46 ns  2.61 to 3.28 ns
``clk`` insertion, flat, slow      2.82 to 3.48 ns  2.67 to 3.27 ns
asynchronous inputs, largest gap   2.9 ns           3.1 ns
================================== ================ ================

The flat figures of top_clean come from the flat check of both levels,
which reports the same ten trunk drivers without full parasitics.

Bad inputs
----------

``make handoff-cases`` spoils one view of a copy of the hand-off, rewrites
its MANIFEST and runs the read-back, which must fail. All three cases fail
as expected:

========================= ==================================================
case                      read-back
========================= ==================================================
LEF without m_sb_tlast    link stops: port m_sb_tlast not found
setup arc of s_smp_tvalid fails: slow func differs by -212 ps at s_smp_tvalid
moved by 0.2 ns           setup
typical partition SPEF    fails: rxeq_part_typ.spef not in MANIFEST
removed
========================= ==================================================

Not checked
-----------

- The clock insertion in the Liberty abstract leaves out the wire delay of
  the ten open trunk nets, which have no parasitics. The read-back times the
  abstract against the same database and SPEF, so it cannot see that gap.
- ``rst_n``, ``aresetn`` and ``mbist_en`` are not compared, since their
  maximum delay ignores clock latency and a model cannot hold that. Their
  abstract and flat figures are printed and differ by up to 3.1 ns
  (``aresetn`` in ``shift`` at the slow corner).
- The GDS, the netlists with supply pins and the SPEF are checked for
  presence and sha1 only. LVS and extraction of them are sign-off's.
- The metal fill's timing bound has not been run on top_clean.
