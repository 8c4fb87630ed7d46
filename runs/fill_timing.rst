Metal fill in the timing
========================

What extraction sees
--------------------

The metal fill is drawn by flow/fill.py into the GDS only. Sign-off's
extraction reads the routed database with OpenRCX and the kit's rules, and
never the GDS, so every parasitic figure of both levels leaves the fill
out. A small case (one 139 um Metal2 wire between two buffers) shows how
OpenRCX treats shapes beside a wire:

=================================================== =============
beside the wire                                     wire cap (fF)
=================================================== =============
nothing                                             11.357
fill (dbFill) 0.3 um away on Metal2                 11.357
fill (dbFill) over the wire on Metal3               11.357
the same rectangle as a VSS special wire            19.806
a signal wire 0.8 um away                           14.061
=================================================== =============

Fill placed in the database as fill is therefore not extracted either. As
VSS wires it is, but such a database stops ``check_power_grid`` (``map::at``)
and would put the fill on the supply's drawing layers. The fill's effect is
therefore bounded by a run of our own, ``make fill-timing``: a copy of the
final database with every metal fill rectangle of the level's GDS added as a
VSS wire, extracted like flow/extract.tcl and timed in every mode at the slow
and fast corners. Grounded fill bounds floating fill from above. At the top,
partition fill within 15 um of a partition's outline is added as well,
since the abstract obstructs the rest. The run without fill reproduces the
routed timing reports exactly, which the report checks.

Bound on the earlier build
--------------------------

On the build of part_fill2 and top_fill2, where the fill kept 0.65 um from
every wire:

======= ================= ====================== ================ ==============
level   corner, mode      setup WNS (ns)         setup TNS (ns)   hold WNS (ns)
======= ================= ====================== ================ ==============
part    slow func, mbist  +0.118 to -0.057       0 to -0.261      +0.226 to +0.263
part    fast func, mbist  +2.131 to +2.100       0                +0.057 to +0.071
top     slow func, mbist  +0.103 to -0.235       0 to -0.330      +0.178 to +0.183
top     fast func, mbist  +2.827 to +2.770       0                +0.024 to +0.026
======= ================= ====================== ================ ==============

Signal nets gained 7.7% capacitance in the partition (median net 4.6%, 99th
percentile 32.7%) and 8.2% at the top. In the partition no single net
caused the miss: the add-compare-select loop
(``u_mlse.branch[45]_reg`` to ``u_mlse.u_acs.metric[232]_reg``) lost
0.328 ns over some 37 small nets that each gained 5% to 30%. At the top the
worst path runs through one 1,078 um Metal3 wire in the north supply band
(``net7641``), whose capacitance rose from 100.7 to 189.6 fF with fill on
Metal2 and Metal4 directly under and over it.

Fix
---

Trials on copies of the fill, timed at the slow corner in func, with the
nets of every path under 0.4 ns of slack kept clear (638 nets in the
partition, 62 at the top):

=============================================== =========== ==========
fill keep-out beside those nets                 partition   top
=============================================== =========== ==========
none (0.65 um from every wire)                  -0.057      -0.235
1.5 um on the same layer                        -0.010      -0.098
1.5 um on the same layer, 0.5 um above, below   +0.057      +0.065
=============================================== =========== ==========

The flow now takes the third: flow/critical_nets.tcl lists the nets of
every path within 0.4 ns of slack at the slow corner from the routed
database and its extraction, and flow/fill.py keeps its fill 1.5 um from
their wires on the same layer and 0.5 um on the layers above and below.
The ECO stage's setup margin rose from 0.05 to 0.15 ns to cover the 0.06 ns
that grounded fill still took with the keep-out in place.

Result on the sign-off of record
--------------------------------

``make LEVEL=rxeq_part fill-timing`` on part_clean, whose fill keeps clear
of 217 nets of the 8 endpoints within 0.4 ns (445,341 fill rectangles on
six layers), and ``make LEVEL=rxeq_top fill-timing`` on top_held, whose
fill keeps clear of 80 nets of the 4 endpoints within 0.4 ns. The top_clean rows are the
earlier top of the same record:

========= ================= ====================== ==================
level     corner, mode      setup WNS (ns)         hold WNS (ns)
========= ================= ====================== ==================
part      slow func, mbist  +0.216 to +0.206       +0.155 to +0.182
part      slow shift        +15.099 to +14.976     +0.155 to +0.182
part      fast func, mbist  +2.189 to +2.152       +0.057 to +0.066
part      fast shift        +17.978 to +17.937     +0.057 to +0.066
top       slow func, mbist  +0.088 to +0.051       +0.447 to +0.455
top       slow shift        +2.715 to +2.455       +0.447 to +0.455
top       fast func, mbist  +2.874 to +2.845       +0.139 to +0.151
top_clean slow func, mbist  +0.237 to +0.207       +0.265 to +0.228
top_clean fast func, mbist  +2.865 to +2.820       +0.001 to -0.019
========= ================= ====================== ==================

Signal nets still gain 7.8% capacitance in the partition (median net
4.8%, 99th percentile 32%), but the nets of the slowest paths no longer
sit beside fill, so the worst setup slack moves by 0.010 ns. Hold slack
mostly rises with grounded fill, since the fill slows the capture clock as
well. Both reports end with FILL TIMING PASS. At the top grounded fill
takes 0.037 ns from the worst setup path, which runs along the strip
through 14 repeaters (``u_rrc.rpair_high[0][22]_reg`` to
``u_rrc.rpart_high[22]_reg``). In top_clean one hold path at the fast
corner (``scan_in[0]`` to the scan input of ``u_axi_reset.stage1_reg``)
went from +0.001 to -0.019 ns. In top_held the top's worst hold slack at
the fast corner is +0.139 ns in our extraction and +0.151 ns with
grounded fill. The sign-off
command's figures leave the fill out, and these runs bound them.
