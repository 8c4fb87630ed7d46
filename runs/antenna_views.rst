Antenna figures on the abstract pins
====================================

The partition's abstract and the top's hand-off LEF are both written by
``write_abstract_lef``, which gives the pins no antenna figures. At the top,
``check_antennas`` therefore saw no gate behind any partition input, and the
sign-off run of record passed its antenna check with a note:

::

    PASS  antenna      1 of 1 items passed, 13 s
            pass nets: 0 nets break an antenna rule
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of rxeq_part

The top's flow already puts a diode beside each partition input and beside
each gate that a partition drives, but no check could see whether that was
enough.

Fix
---

``flow/antenna_pins.py`` runs in a Python session of OpenROAD right after
``write_abstract_lef``, from ``flow/views.tcl`` for the partition and from
``flow/handoff_views.tcl`` for the top. It reads the routed database of the
level and writes these figures into every signal pin, in the order of the
cell LEF:

- ``ANTENNAPARTIALMETALAREA`` for each layer of the pin's net inside the
  block (wires, via enclosures and the pin shape, with overlaps counted once)
- ``ANTENNAPARTIALCUTAREA`` for each via layer of that net
- ``ANTENNADIFFAREA`` with the diffusion of the driver and of every
  ``sg13g2_antennanp`` on the net, on inputs too
- ``ANTENNAMODEL OXIDE1`` and ``ANTENNAGATEAREA`` with the sum of the gate
  areas of every cell input on the net

Gate and diffusion areas come from the cell LEF. A pin that lists its gate
on two layers is counted once. Both figures are given on the pin's own
layer, as the cell LEF gives them on Metal1. A load without any antenna
figure, or a loaded net without a wire, stops the view. The script then
reads the LEF back with OpenROAD's LEF reader on the technology LEF alone
and stops the view unless every signal pin carries exactly the figures of
the layout (to 0.0001 um2). The unread inputs (``cfg_data[15:8]`` of the
partition, and the AXI4-Lite bits that the top does not decode) reach no
gate, so they carry only their metal areas.

We checked the new LEFs as follows:

- The partition's slow view was written again with ``flow/views.tcl``. The
  Liberty, netlist and SPEF came out byte for byte as before.
- ``make handoff`` ran on the top database and partition views of record
  with the new partition LEF, into a scratch folder. The top's LEF got its
  figures (``ANTENNA PINS PASS``), and the read-back gave ``HANDOFF CHECK
  PASS`` with 277 signal pins equal to the database and the same largest
  port difference as before (51 ps against 60 ps). Its bad input
  ``lef_pin_removed`` still fails on the new LEF with its expected message.
- KLayout's LEF reader reads both LEFs without a warning.
- The top's routed database holds the partition's master as it was read at
  the floorplan, so a new LEF alone changes nothing there. We read the
  technology, cell, SRAM and new partition LEFs with the top's final DEF
  into a copy of the database, ran ``check_antennas`` on it and then
  ``signoff run signoff/rxeq_top.toml --only antenna`` on that copy.
- ``signoff run --only macros`` on the top database of record with the new
  partition LEF gives 0 differences from the LEF that the layout was made
  with, so the figures do not disturb the macro check before a rebuild.

Results
-------

=============================================== ================== ==================
figure                                          LEF of release 1.0 new LEF
=============================================== ================== ==================
partition inputs with gate area                 0 of 75            67 (8 unread)
partition pins with diffusion area              0                  92 outputs, 2 inputs
top inputs with gate area                       0 of 152           121 (31 unread)
top pins with diffusion area                    0                  125 outputs, 1 input
partition pins judged by ``check_antennas``     0                  268 (67 in each of 4)
top ``check_antennas``, net and pin violations  0 and 0            0 and 0
sign-off note on the partition's inputs         present            none
=============================================== ================== ==================

The sign-off run on the copy with the new partition LEF gives:

::

    PASS  antenna      1 of 1 items passed, 13 s
            pass nets: 0 nets break an antenna rule
    SIGNOFF PARTIAL rxeq_top (not signed off): 1 passed; ...

The top's diodes are needed. For 149 of the 268 partition pins the
cumulative ratio on their top net exceeds 200, up to 2,287 on Metal5 at
``u_part3/smp_valid``, and they pass only through the diffusion that the
diodes and the partition's own drivers add to the allowed ratio
(68,580 there). The highest ratio against its limit is 14.58 of 200 on
Metal4 at ``u_part2/smp_data[2]``. The report of ``u_part0/cfg_addr[0]``:

::

    Pin:   u_part0/cfg_addr[0] (rxeq_part)
      Layer: Metal5
        Partial area ratio: 1793.57
        Cumulative area ratio: 1898.48
        Required ratio: 96852.00 (Cumulative area)

The partition's output diffusion is used as well. On the top nets that
partition outputs drive, such as ``est_data[0]``, the allowed cumulative
ratio on Metal4 rose from 40,308 to 54,480, because the 0.7086 um2 of the
partition's ``sg13g2_buf_1`` is now added to the top's diode.

Figures checked by hand
-----------------------

The gate and diffusion areas are those of the cell LEF for each cell that
the pin's net reaches. The metal figure was added up from the wire shapes of
the database.

===================== ======================================== ================== ================
pin                   reached inside the block                 cell LEF           written
===================== ======================================== ================== ================
``cfg_addr[0]``       ``hold19349`` (``sg13g2_dlygate4sd3_1``) A gate 0.1092      gate 0.1092
``smp_data[27]``      ``hold20375`` (``sg13g2_dlygate4sd3_1``) A gate 0.1092      gate 0.1092
                      ``ANTENNA_13`` (``sg13g2_antennanp``)    A diffusion 2.0154 diffusion 2.0154
``clk``               ``clkbuf_0_clk`` (``sg13g2_buf_16``)     A gate 1.4508      gate 2.9016
                      ``delaybuf_29_clk`` (``sg13g2_buf_16``)  A gate 1.4508
``sb_data[0]``        ``output15002`` (``sg13g2_buf_1``)       X diffusion 0.7086 diffusion 0.7086
top ``scan_in[35]``   ``wire3890`` (``sg13g2_buf_8``)          A gate 0.7254      gate 0.7254
                      ``ANTENNA_2`` (``sg13g2_antennanp``)     A diffusion 2.0154 diffusion 2.0154
top ``m_sb_tdata[0]`` ``output6322`` (``sg13g2_buf_1``)        X diffusion 0.7086 diffusion 0.7086
===================== ======================================== ================== ================

The Metal2 area of the partition's ``cfg_addr[0]`` is a 0.20 um wide wire
from y = 0.74 to 16.90 um (3.2320 um2), plus 0.0119 um2 of the Via2
enclosure beside it and 0.0090 um2 of the Via1 enclosure beyond its end,
3.2529 um2 in all, as written.

Bad inputs
----------

``tests/cases/antenna_pins/run.sh`` spoils one pin in a copy of the written
partition LEF for each case and runs the read-back with ``--check`` on it.
Both cases fail as they must:

::

    PASS driver_diffusion_wrong: Error: sb_data[0]: ANTENNADIFFAREA Metal4 is 0.0709 in the LEF, 0.7086 in the layout
    PASS gate_area_removed: Error: cfg_addr[0]: ANTENNAGATEAREA Metal4 is none in the LEF, 0.1092 in the layout

What is left
------------

- Neither level was routed again. The top of release 1.0 was built against
  the old LEF, and its sign-off run of record still carries the note. Only
  a rebuild of the top from its floorplan puts the figures into the
  database that sign-off reads.
- OpenROAD's ``check_antennas`` reads the gate and diffusion areas of a
  block pin and ignores its partial metal and cut areas. Raising the
  Metal2 and Metal4 areas of ``cfg_addr[0]`` to 5,000 um2 in a copy of the
  LEF left every ratio in its report unchanged. The partial areas are for
  chip integration's tools, and the metal inside a partition is not added
  to the top's wire by our own checks.
- The top's figures were taken from the database of record, whose
  partition master has none. No top port net reaches a partition pin, so
  the figures came out the same from the copy with the new master.
- The strict antenna deck was not run again, since no GDS changed.
