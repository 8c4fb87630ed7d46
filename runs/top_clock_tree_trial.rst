Top: first clock tree on the placed partition views
===================================================

The top's clock tree was tried with flow/cts.tcl on the placed top, which
reads the partition's views written from its placement. The plan's
H-tree trunk was not built. This run used the tree builder alone, with
the same settings as the partition (clusters of 8, repeaters every 250 um,
``buf_8`` and ``buf_16``), so the figures show what the trunk must beat.

Partition view
--------------

The placed partition's view gives its clock pin a clock-tree path that no
tree has::

    timing_type : max_clock_tree_path;
      cell_rise(scalar) { values("8.97875"); }

The builder balances the top's registers against that insertion, so it
added 105 delay buffers, and repair then failed::

    after the tree: setup -8.598 hold -26.672
    [INFO RSZ-0032] Inserted 2904 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A view written from a database with a built tree (the partition's own
insertion is 1.83 ns at the slow corner) is needed before the top's tree
means anything. No top database was written.

Tree without the partition's insertion
--------------------------------------

With ``-no_insertion_delay`` the partition clock pins are plain sinks.
Slow corner, before repair:

============================ ======== ======== ========
arrival (ns)                 mean     min      max
============================ ======== ======== ========
top ``clk`` registers        2.683    2.401    4.966
top ``aclk`` registers       1.638    1.579    1.704
``u_part1/clk`` pin                            5.730
============================ ======== ======== ========

The trunk to the far partitions takes 5.7 ns against the plan's 2.3 ns, and
adding the partition's 1.83 ns gives 7.6 ns against the 5.1 ns limit. The
builder's trunk from the southwest pin has 10 levels and runs on the
platform's clock wire model. The plan's own H-tree (placed buffers, double
width and spacing) from the strip's centre is therefore needed, with
``aclk`` balanced to the same leaf arrival, which this run does not do
(``aclk`` arrives 1.0 ns before ``clk`` at the top's registers).

Spare cells
-----------

55 groups in the top strip leave no point of the strip over 139.5 um from a
group.

Not run
-------

Global and detailed routing, fill, the GDS and the sign-off run of the top.
