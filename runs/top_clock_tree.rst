Top: clock tree with the H-tree trunk
=====================================

The top's clock-tree stage (flow/cts_rxeq_top.tcl) builds the planned
trunk itself instead of leaving it to the tree builder. ``clk`` runs from
its pin in the southwest corner along the strip to the middle of the four
partition clock pins (x 2,178 um), splits there into two halves (x 1,098
and 3,258 um) and again into one leaf under each partition's clock pin.
Every buffer is a placed ``sg13g2_buf_16``, about 460 to 550 um apart, and
the three levels run on their own tracks 75, 50 and 25 um below the
partitions, because the branches fold back over the run from the pin. The
clk trunk nets carry a non-default rule of double width and spacing. The
partition views come from the partition's database with its tree built
(placement parasitics, slow, typ and fast in separate sessions), whose
clock pin gives 1.359 to 1.860 ns of insertion at the slow corner and
0.647 to 0.934 ns at the fast one.

The top's own sinks hang from tap buffers beside the leaf nearest to them,
and the tree builder is given only the tap nets (``-clk_nets``). ``aclk``
gets the same kind of run from its own pin to the middle of its 69
registers. Buffers are then added in front of each tap, one at a time at
the slow corner, until the tap's mean register arrival equals the
partition pin's arrival plus the middle of the partition's insertion
(3.33 ns). The SRAM clock pins, which the builder gives a shallow branch
of their own, are padded to the same target.

Cause
-----

The trial with the stock builder reached ``u_part1/clk`` at 5.73 ns
through 10 levels on the platform's clock wire model. The trunk here takes
1.71 to 1.73 ns, about 0.43 ns per mm, against 2.3 ns in the plan::

    0.116    0.138 ^ clk_root/X (sg13g2_buf_16)
    0.148    0.286 ^ clk_run_1/X (sg13g2_buf_16)
    ...
    0.163    0.899 ^ clk_run_5/X (sg13g2_buf_16)
    0.150    1.049 ^ clk_half1_1/X (sg13g2_buf_16)
    ...
    0.173    1.633 ^ clk_leaf2_2/X (sg13g2_buf_16)

Three details needed care:

- Placement parasitics follow the non-default rule, so it is assigned
  before the padding. A first run that assigned it afterwards left
  ``aclk`` 0.27 ns behind ``clk``.
- The builder left the root of the ``aclk`` tree driving 16 buffers. Any
  clock net with more than 8 loads now gets a buffer for every 8 of them.
- The wide rule is kept to the ``clk`` trunk. The ``aclk`` run crosses
  the middle of the strip, where global routing has the least room (see
  below), and with the wide rule ``aclk_run_4`` was sent round through a
  channel and the north band (guides up to y 2,081 um).

Results at the tree
-------------------

Arrival at the partition pins and the top's registers, with the
partitions' registers taken as the pin's arrival plus the view's minimum
and maximum clock tree path. Placement parasitics, mbist mode, after
repair. The arrivals are the same with one corner loaded at a time, but
the fast hold WNS is then +0.021 ns. With the typical corner loaded as
well, the slow and fast figures are unchanged, and the typical corner
gives 2.454 ns of insertion, 0.375 ns of skew and +0.095 ns of hold.

==================================== ============== ==============
ns                                   slow           fast
==================================== ============== ==============
``u_part0/clk`` to ``u_part3/clk``   1.712 to 1.733 0.862 to 0.874
partition registers                  3.071 to 3.593 1.509 to 1.808
top ``clk`` registers mean (min-max) 3.338          1.586
                                     (3.260-3.404)  (1.530-1.671)
top ``aclk`` registers mean          3.336          1.716
                                     (3.316-3.350)  (1.699-1.732)
flat insertion (limit 5.1)           3.593          1.808
flat skew (limit 0.7)                0.522          0.299
setup WNS after repair               +0.956         +2.487
hold WNS after repair                +0.137         +0.037
==================================== ============== ==============

Of the 0.522 ns of skew, 0.50 ns is the partition's own spread. The
``aclk`` run has no wide rule and is mostly wire, so it tracks ``clk``
less well and arrives 0.13 ns after it at the fast corner. Hold repair
added 123 buffers in the mbist mode and one in shift. No slew,
capacitance or fanout violation is left, the 55 spare groups take 4.1%
of the cell area with no point of the strip over 141.4 um from one, and
the eight chains hold 69 ``aclk`` and 7 x 231 ``clk`` flops.

Before and after
----------------

==================================== ==================== ==============
slow corner                          trial (stock tree)   H-tree trunk
==================================== ==================== ==============
trunk to the farthest partition pin  5.730                1.733
top ``clk`` registers mean           2.683                3.338
top ``clk`` registers min-max        2.401-4.966          3.260-3.404
top ``aclk`` registers mean          1.638                3.336
flat insertion                       about 7.6            3.593
flat skew                            over 5               0.522
setup / hold WNS after repair        repair stopped       +0.956 / +0.137
                                     (RSZ-0060)
==================================== ==================== ==============

Global route
------------

Global routing of this database (flow/grt.tcl up to the first global
route) ends without overflow, but does not keep the trunk's equal delay::

    [INFO GRT-0018] Total wirelength: 2388657 um
    global route: setup -14.207 hold -3.791

The centre net ``clk_run_5``, which feeds both halves, is routed up the
channel between ``u_part1`` and ``u_part2``, along the north band and down
the next channel, so the east half arrives 3.4 ns late:

============================== =========== ===========
global route, ns               slow        fast
============================== =========== ===========
``u_part0/clk``, ``u_part1``   1.931-1.944 0.960-0.968
``u_part2/clk``, ``u_part3``   5.356-5.379 3.968-3.982
top ``clk`` registers          3.527-7.066 1.638-4.733
top ``aclk`` registers         3.056-3.074 1.418-1.432
flat insertion                 7.239       4.916
flat skew                      4.183       3.497
============================== =========== ===========

The cause is the strip, not the tree. 272 nets are routed above the strip,
through the channels and the north band, because 390 to 480 nets cross the
strip near its middle, where ``u_est`` blocks Metal2 to Metal4 over half
of its height. Which trunk net is sent round varies with the rules and the
router's options. Eight global routes of this placement gave:

==================================================== ====================== ======================
rules on the trunk                                   sent round             partition pins (slow)
==================================================== ====================== ======================
wide on clk and aclk, flow/grt.tcl                   ``clk_run_5``          east half late
wide on clk and aclk, congestion allowed             ``aclk_run_4``         1.89-1.95
double width only, congestion allowed                ``aclk_run_4``         1.89-1.92
wide, clock nets on Metal4 and Metal5                ``aclk_run_4``         1.52-1.58
none, congestion allowed                             none                   1.72-1.80
wide on clk only, flow/grt.tcl (two runs)            ``clk_run_5``, once    east half late
                                                     with ``aclk_run_4``
wide on clk only, clock nets on Metal4 and Metal5    ``aclk_run_4``         1.52-1.55
==================================================== ====================== ======================

Even with no trunk net sent round, the setup WNS at global route was
-9.3 ns, from other nets in the channels such as a reset fan-out net with
4.6 ns of wire delay.

Not done
--------

- Timing repair after global route was not judged. A full run of
  flow/grt.tcl stopped at its first detailed_placement, because
  repair_design put 357 buffers on detoured nets and 56 of them landed in
  the channels, where there are no rows (DPL-0036).
- The strip's horizontal capacity at its middle is left to the
  floorplan. Restricting the clock nets to Metal4 and Metal5 at global
  route (``set_routing_layers -clock``) kept the clk trunk in the strip in
  both tries, but not the ``aclk`` run, and is not part of flow/grt.tcl.
- The partition views are written from the partition's tree stage with
  placement parasitics. The figures move when they are written from its
  routed database.
- Detailed routing, extraction and the sign-off run of the top.
