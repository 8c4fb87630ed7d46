Hand-off views of release 1.1
=============================

``make handoff`` wrote the views from the build of record of release 1.1,
the partition of run part_rel11 under the top of run top_rel11, at commit
e866fbd (the same build as adf75d4), and read them back in fresh sessions.

Constraints that stand alone
----------------------------

The delivered SDCs no longer source the sign-off command's helper. Each
level, mode and corner has its own SDC, in which the register arrivals that
``at_mean_arrival`` gives on this layout are written as figures, with the
run and the sha1 of the database and SPEF that gave them. Each SDC was read
back in a session with an empty file system mounted over the sign-off
command's folder, and the routed layout timed with it against the project's
constraints, at every port and endpoint group:

::

    level      mode   corner ports   ends    setup     hold difference  where
    rxeq_top   func   slow     275   9390   +0.433   +0.285    -0.01ps  port s_axi_araddr[6] setup
    rxeq_top   func   typ      275   9390   +1.930   +0.157    -0.01ps  port s_smp_tuser[4] setup
    rxeq_top   func   fast     275   9390   +2.702   +0.074    -0.01ps  port s_axi_rdata[15] setup
    rxeq_top   mbist  slow     275   9392   +0.433   +0.285    -0.01ps  port s_axi_araddr[6] setup
    rxeq_top   mbist  typ      275   9392   +1.930   +0.157    -0.01ps  port s_smp_tuser[4] setup
    rxeq_top   mbist  fast     275   9392   +2.702   +0.074    -0.01ps  port s_axi_rdata[15] setup
    rxeq_top   shift  slow     275   8669   +3.229   +0.285    +0.01ps  port s_smp_tdata[1] setup
    rxeq_top   shift  typ      275   8669   +5.416   +0.157    -0.01ps  port s_axi_wdata[6] setup
    rxeq_top   shift  fast     275   8669   +6.661   +0.074    +0.01ps  port s_axi_araddr[8] setup
    rxeq_part  func   slow     166  16282   +0.206   +0.227    -0.01ps  port cfg_addr[3] setup
    rxeq_part  func   typ      166  16282   +1.520   +0.170    +0.01ps  port cfg_addr[1] hold
    rxeq_part  func   fast     166  16282   +2.125   +0.087    -0.01ps  port est_data[21] setup
    rxeq_part  mbist  slow     166  16284   +0.206   +0.227    -0.01ps  port cfg_addr[3] setup
    rxeq_part  mbist  typ      166  16284   +1.520   +0.170    +0.01ps  port cfg_addr[1] hold
    rxeq_part  mbist  fast     166  16284   +2.125   +0.087    -0.01ps  port est_data[21] setup
    rxeq_part  shift  slow     166  16286  +14.225   +0.227    -0.01ps  port cfg_data[1] setup
    rxeq_part  shift  typ      166  16286  +16.347   +0.170    +0.01ps  port cfg_data[6] setup
    rxeq_part  shift  fast     166  16286  +17.569   +0.087    -0.01ps  port est_data[19] setup
    largest slack difference 0.01 ps against 1 ps
    SDC READ-BACK PASS

The bad input ``sdc_sources_helper`` (an SDC that still sources the helper)
fails the read-back with ``FAULT constraints/rxeq_top/func_slow.sdc line 54
sources a file``, and the session itself could not open the helper.

Abstract and timing views
-------------------------

The timing abstract against the flat top, as in release 1.0: the largest
port difference is 51 ps against the 60 ps allowed (``scan_in[32]``, setup,
slow corner), 27 ps at the typical and 24 ps at the fast corner. HANDOFF
CHECK PASS. The LEF's 277 signal pins equal the database's, and every
signal pin carries antenna figures (run record Antenna figures on the
abstract pins).

``make handoff-compare`` holds the top's abstract to release 1.0's::

    279 pins in the reference, 279 now, 2 of them supplies; outline 4365.6 BY 2176.8 at None
    LEF COMPARE PASS: outline, pins and supply taps match

Its first run, on the top built before its die was held, failed on the
outline (2,165.46 um high) and on both supply nets' taps, which is how the
shorter partition was found.

Bad inputs
----------

Every case of ``make handoff-cases`` fails the read-back with its message:
``lef_pin_moved``, ``lef_pin_removed``, ``liberty_shifted_arc``,
``missing_view`` and ``sdc_sources_helper``.
