Hand-off views of part_eco and top_grid
=======================================

We built the hand-off views from the current build (partition part_eco
with its part_fill2 GDS, top top_grid with its top_fill2 GDS) and read them
back in fresh sessions. The read-back passes.

The top's flow extracts only the slow and fast corners, so the typical
SPEF of the top did not exist. ``make handoff`` now has it made by the
flow's own extraction rule when it is missing. For this run it was
extracted by flow/extract.tcl on the same database into the run's own
folder.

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
register arrival, about 3.1 ns later, and meets hold.

Results
-------

::

    views: 23 expected, 23 in MANIFEST, estimates: rxeq_top_fast.lib
    LEF VDD: 5 taps on TopMetal2 at the north edge, USE POWER
    LEF VSS: 5 taps on TopMetal2 at the north edge, USE GROUND
    LEF: outline 4365.600 x 2116.320 um, 277 signal pins, equal to the database: yes
    slow func: setup abstract -1.762 flat -1.792, hold abstract -2.579 flat -2.592, largest difference +51 ps at scan_in[37] setup
    typ func: setup abstract +0.311 flat +0.294, hold abstract -1.684 flat -1.692, largest difference +23 ps at scan_in[35] hold
    fast func: setup abstract +1.543 flat +1.534, hold abstract -1.184 flat -1.188, largest difference +20 ps at scan_in[35] hold
    largest port difference 51 ps against 60 ps
    HANDOFF CHECK PASS

``mbist`` gives the same port figures as ``func``, and ``shift`` the same
differences. The abstract is slightly optimistic where the flat session
drives a long port net through ``sg13g2_buf_4``, because its arcs were
written for a sharp edge at the pin. The largest cases are the scan inputs
of ``u_part3``, which run furthest from their pins.

======================== ========== ========== ==========
largest difference       slow       typical    fast
======================== ========== ========== ==========
abstract against flat    +51 ps     +23 ps     +20 ps
======================== ========== ========== ==========

The abstract's clock insertion at ``clk`` is 2.77 to 3.46 ns at the slow
corner, 22 ps under the flat check's 3.48 ns.

Bad inputs
----------

``make handoff-cases`` spoils one view of a copy of the hand-off, rewrites
its MANIFEST and runs the read-back, which must fail:

========================= ==================================================
case                      read-back
========================= ==================================================
LEF without m_sb_tlast    link stops: port m_sb_tlast not found
setup arc of s_smp_tvalid fails: slow func differs by -213 ps at s_smp_tvalid
moved by 0.2 ns           setup
typical partition SPEF    fails: rxeq_part_typ.spef not in MANIFEST
removed
========================= ==================================================

Not checked
-----------

- ``rst_n``, ``aresetn`` and ``mbist_en`` are not compared, since their
  maximum delay ignores clock latency and a model cannot hold that. Their
  abstract and flat figures are printed and differ by up to 2.9 ns.
- The GDS, the netlists with supply pins and the SPEF are checked for
  presence and sha1 only. LVS and extraction of them are sign-off's.
- ``make handoff`` itself was run on a copy of the top's inputs with the
  extracted typical SPEF, not in build/rxeq_top.
