Partition: global route overflow past the ring buffers
=======================================================

Global routing of the partition after the clock tree (flow/grt.tcl, Metal2
to Metal5, adjustments 0.65, 0.5, 0.15 and 0.15) stopped with overflow
after 50 extra iterations::

    Metal2          122136         74836           61.27%             0 /  1 / 247
    Metal3          230503        109502           47.51%             1 /  0 /  3
    Metal4          302355        120675           39.91%             0 /  2 / 519
    Metal5          389312         59328           15.24%             1 /  0 /  1
    Total          1044306        364341           34.89%             2 /  3 / 770
    [ERROR GRT-0116] Global routing finished with congestion.

Overall use is 35%, so this is not a shortage of wiring. 733 of the 762
markers have no capacity at all and lie over ``u_ring1`` (x 7 to 792 um,
y 1,232 to 1,424 um), with some over ``u_ring0``::

    violation type: Vertical congestion
        srcs: net:net10234
        comment: capacity:0 usage:1 overflow:1
        bbox = (511.2000, 1324.8000) - (518.4000, 1332.0000) on Layer -

Cause
-----

The SRAMs block Metal1 to Metal4, and Metal5 runs east to west, so no
signal can cross a ring buffer from north to south. The ring buffers take
792 of the core's 1,002 um of width, and the only way past them is the
east corridor, about 200 um wide with its halo. Two kinds of net end up
over the macro:

- Nets whose pins all lie within the ring buffer's width, such as
  ``net10234`` from a buffer at (214, 1468) in the access band to a NAND at
  (215, 807) under the survivor store. The router's search stays close to
  the net's bounding box and never finds the corridor. 234 nets cross the
  band of ``u_ring1`` and 57 that of ``u_ring0``.
- Nets that do reach the corridor, such as ``net9988`` from (841, 1484) to
  (765, 1117), once the corridor's columns are full. The corridor edges
  read ``capacity:22 usage:23`` and the rest spills over the SRAM.

Attempts
--------

Each attempt ran the same database to global route with congestion
allowed, and was judged by its count of congestion markers (edges with
overflow):

=================================================== ======== ===========
attempt                                             markers  no capacity
=================================================== ======== ===========
stock adjustments 0.65, 0.5, 0.15, 0.15             762      733
adjustments 0.3, 0.3, 0.05, 0.05                    1,646    1,620
adjustments 0.45, 0.4, 0.1, 0.1                     2,423    2,423
CUGR in place of FastRoute                          4,446    (wire overflow)
a corridor buffer on 306 nets, first macro crossed  704      627
the same on 348 nets, widest macro crossed          938      713
the same, buffers spread over the corridor          599      525
as above, corridor and gap without adjustment       5,339    4,665
as spread, clock leaf nets buffered too (360 nets)  657      581
=================================================== ======== ===========

Five of the 26 nets still over the macro in the best run are clock
leaves, whose clusters take sinks on both sides of ``u_ring1`` (for
example ``clknet_6_10__leaf_clk_regs`` from y 1,042 to 1,786 um). Buffering
them as well did not help, and the stage leaves clock nets alone.

Three more runs with the corridor buffers and Metal4 at 0.05 or 0 ended
during global routing with no message and no report, so they gave no
figure.

The corridor buffers (flow/grt.tcl, section DETOURS AROUND MACROS) give
each crossing net a buffer 40 to 180 um east of the macro, so that both
parts of the net have the corridor inside their boxes. They remove the
first kind of failure, but the corridor then carries every crossing net
and overflows itself. Lower adjustments everywhere made matters worse,
because the placer's cells in the corridor then take more of Metal2.
The region adjustment run did not apply as intended and is not evidence
either way.

What is needed
--------------

The fix lies in the floorplan, not in the router's settings:

- a wider corridor (the plan's 90 um was meant for the access band's
  traffic only, and the south logic's traffic to the north rows and the
  access band now shares it), or a second corridor west of the ring
  buffers, which are flush west today,
- no logic in the north rows that talks to the south half, so that only
  spare cells sit there,
- rows between ``u_burst`` and ``u_ring1``, which would also bring the
  spare-cell reach within 150 um (see part_clock_tree).

Detailed routing was not started, because the database has overflow.
Antenna repair, decap, fill, the GDS, the views and the sign-off run of
the partition were therefore not run.
