Partition cell growth and wire parasitics
=========================================

Growth by stage
---------------

The routed partition of part_eco (commit 3713bbb) stood at 57.9%
utilization against the specification's 54%, although the floorplan had
sized the core for 54% with a repair allowance of 12%. We counted the cell
area of each stage's database by kind, with fill and decap left out, using
the instance names that each OpenROAD step gives (``place``, ``wire``,
``fanout``, ``clkbuf``, ``hold`` and so on) and the masters of ties and
antenna diodes. Macros are 399,182 um2 and the core 1,798,660 um2 in every
row.

================= ========== ========= ==================================================
stage             cells um2  util      added since the stage before
================= ========== ========= ==================================================
floorplan         509,761    50.5%     synthesized cells with scan twins
global placement  539,926    52.2%     3,740 timing-driven placement buffers, 30,763 um2
placement repair  549,772    52.8%     repair_design at 75% slew margin: 793 buffers, 8,404 um2
clock tree stage  625,694    57.0%     clock tree 624 cells 28,305; ties 3,466 cells 25,155;
                                       spares 10,364; fanout buffers 4,462; hold 4,001;
                                       port buffers 1,156; slew and wire buffers 1,363
global route      641,267    57.9%     upsizing of logic 10,906; hold 1,388; wire and
                                       rebuffer 2,671; antenna diodes 332
detailed route    641,311    57.9%     antenna diodes 44
ECO and fill      641,819    57.9%     upsizing 508
================= ========== ========= ==================================================

Of the 132,058 um2 added after the floorplan, the tie cells were the one
item that served no path. ``repair_tie_fanout`` gives each load a tie of its
own whatever its fanout option, and 2,995 of the loads are the reset pins of
datapath flops (the kit has no flop without reset). flow/ties.tcl now merges
ties in 40 um bins up to the fanout limit of 8. On part_eco's placed
database this takes the tie-high cells from 3,192 to 708, about
18,000 um2 or one point of utilization.

The repair allowance in flow/settings.tcl is set from the measured growth,
25.9% less the ties' 3.5%, plus about two points for the higher wire
estimate below: 24%.

Wire parasitics
---------------

Placement, the tree and global route estimated wires with the platform's
layer values, which were fitted on other designs. Against our own
slow-corner extraction of part_eco they read capacitance on long nets 26%
low and resistance over all nets 31% low, the latter because a via counts 2 ohm
there and about 22 ohm in extraction. flow/rc_fit.py fits each layer's
resistance and capacitance to 19,205 routed nets of at least 20 um (DEF
lengths against the SPEF of the same database) and writes
flow/rc_values.tcl, with the typical and fast corners scaled as extraction
scales them. The fit's r2 is 0.970 for capacitance and 1.000 for
resistance.

========================= ======== ======== ======== ======== =========
slow corner               Metal2   Metal3   Metal4   Metal5   per via
========================= ======== ======== ======== ======== =========
fitted C (fF/um)          0.165    0.178    0.188    0.213
fitted R (ohm/um)         0.486    0.489    0.486    0.489    22.3 ohm
========================= ======== ======== ======== ======== =========

The global-route estimate of the same database (``estimate_parasitics
-global_routing -spef_file``) against extraction, summed over nets:

==================== ======== ================== ==================
net length           nets     C old / new        R old / new
==================== ======== ================== ==================
20 to 100 um         12,591   1.24 / 1.24        0.63 / 1.25
100 to 300 um        4,998    1.00 / 1.09        0.68 / 1.19
over 300 um          1,615    0.74 / 1.02        0.88 / 1.10
==================== ======== ================== ==================

The residual excess on short nets comes from the route guides, which are
longer and hold more vias than the wires, and it errs on the safe side.
Slack of the mbist mode at the slow corner on the same global-routed
database:

======================================= ========= ==========
timing                                  WNS (ns)  TNS (ns)
======================================= ========= ==========
global-route estimate, platform values  -0.393    -2.15
global-route estimate, fitted values    -0.907    -20.42
extraction after detailed route         -0.781    -4.07
======================================= ========= ==========

With the platform values the worst estimated path was a multiplier path in
``u_mfc`` and the worst extracted one a survivor store read, so repair
worked on the wrong paths. With the fitted values the worst estimated path
is the BIST fail register (-0.91 ns estimated, -0.60 ns extracted), and the
estimate errs on the pessimistic side.

Result
------

The partition of the sign-off of record (part_clean) was built with the
fitted values, the shared ties and the 24% allowance. Its core is
1,031.04 x 1,855.98 um (1,913,590 um2) and its die 1,050 x 1,871.1 um.

================= ========== ========= ==================================================
stage             cells um2  util      added since the stage before
================= ========== ========= ==================================================
floorplan         509,761    47.5%     synthesized cells with scan twins
global placement  549,785    49.6%     4,671 timing-driven placement buffers, 40,552 um2
placement repair  561,012    50.2%     repair_design: 796 buffers, 8,802 um2
clock tree stage  622,143    53.4%     clock tree 28,305; ties 1,009 cells 7,323;
                                       spares 10,669; hold 5,519; fanout 4,625
global route      641,381    54.4%     upsizing of logic 12,204; wire buffers 3,050; hold 967
final             641,537    54.4%     antenna diodes and ECO sizing
================= ========== ========= ==================================================

The heavier wire estimate put about 10,000 um2 more into the placement
buffers, and the shared ties took about 18,000 um2 out, so the routed cells
came to the same 641,500 um2 as before over a core 6.4% larger. The routed
utilization is 54.4% (``make final-targets``). Before the ECO the routed
partition met setup by +0.108 ns at the slow corner from extracted
parasitics, where part_eco had stood at -0.781 ns, so the estimate now
leads the repairs to the paths that extraction finds slow.

.. image:: rxeq_part_final.png
   :alt: Partition after routing: the two ring buffers at the north, burst buffer and survivor store stacked at the west, logic in the south half

The picture is drawn by ``flow/picture.py`` from part_clean's routed
database.
