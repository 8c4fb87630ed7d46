Partition: clock tree, port buffers and spare cells
===================================================

The partition's tree is built from its ``clk`` pin at the middle of the
south edge. The leaf clusters hold at most 8 sinks, the kit's fanout limit.
After the tree the SDC is read again with the tree built, so that the port
budgets count from the registers' mean clock arrival, and setup and hold
are repaired with the slow and fast corners loaded (hold margin 0.05 ns).
Hold on the scan paths is repaired once more with the shift mode read.

Tree shape
----------

The first tree (repeaters every 100 um, all buffer sizes, macros and clock
gates clustered four to a branch) reached 2.49 ns of mean insertion at the
slow corner, over the 2.0 ns that the plan gives the partition. The path
report showed why. The three clock gates (``u_mfc.gclk`` with 733 flops and
the two ``u_lsfit`` banks with 256 each) hang from the macro branch, and to
match their deeper subtrees the builder put four ``sg13g2_buf_16`` delay
buffers in front of the ungated registers::

    0.211    0.419 ^ delaybuf_38_clk/X (sg13g2_buf_16)
    0.121    0.540 ^ delaybuf_39_clk/X (sg13g2_buf_16)
    0.113    0.653 ^ delaybuf_40_clk/X (sg13g2_buf_16)
    0.113    0.766 ^ delaybuf_41_clk/X (sg13g2_buf_16)

With gates and SRAM clock pins clustered in pairs at most, each gated
subtree starts closer to its gate, and the padding fell from 25 to 16
buffers. Repeaters every 250 um and only ``buf_8`` and ``buf_16`` cut the
stages of the trunk from the south edge. Each variant was judged on the
arrivals at every register, before repair:

============================== ========== ========= ========= =========
slow corner, ns                mean       min       max       buffers
============================== ========== ========= ========= =========
100 um, macros by 4            2.485      2.251     2.979     712
250 um, macros by 4            2.111      1.884     2.580     628
250 um, macros by 2 (adopted)  1.834      1.647     2.256     629
300 um, macros by 2, balanced  1.831      1.610     2.228     695
============================== ========== ========= ========= =========

The gated flops still arrive later than the free ones (``u_mfc`` mean
1.92 ns against 1.80 ns), and the spread over all registers is 0.61 ns at
the slow corner and 0.50 ns at the fast one. That is inside the 0.7 ns
skew limit for the partition alone, but leaves little for the top.

Constant nets
-------------

The first tree's report showed 5,974 slew violations. The scan enable
reached every flop's ``SCE`` pin on one unbuffered wire (52 ns of slew),
and one tie cell drove the SRAMs' ``A_BIST_BM`` pins (28 ns). Both are
constants under the modes' case analysis, and repair leaves constant nets
alone. The stage now lifts the case on ``scan_en``, ``test_mode`` and
``mbist_en``, buffers the ports, gives every tie load its own tie cell and
runs repair_design before the tree::

    [INFO RSZ-0027] Inserted 63 sg13g2_buf_1 input buffers.
    [INFO RSZ-0028] Inserted 90 sg13g2_buf_1 output buffers.
    [INFO RSZ-0042] Inserted 3192 tie sg13g2_tiehi instances.
    [INFO RSZ-0038] Inserted 770 buffers in 138 nets.

No slew, capacitance or fanout violation is left in the mbist mode after
the tree. The 3,192 ties are the reset pins of flops without a reset.

Spare cells
-----------

Groups of 16 gates (inverters, NAND, NOR, AOI, OAI, a mux, a buffer and an
XOR, with four tie cells) are placed on a grid of 180 um and then wherever
a point is still over 140 um from a group. 73 groups take 13,245 um2, 2.1%
of the cell area. The reach is missed: the rows between the burst buffer's
halo and ring buffer 1's halo are all blocked, so the west half of ring
buffer 1 (about x 20 to 340 um, y 1,200 to 1,300 um) is 197 um from the
nearest free row. The plan's derivation assumed rows on both sides of every
ring buffer. Rows of about 40 um between the two macros, or a halo only on
the edges that carry pins, would bring it within 150 um.

Results
-------

===================== ========= =========
after repair          slow      fast
===================== ========= =========
setup WNS (ns)        +0.036    +1.974
hold WNS (ns)         +0.028    +0.046
insertion mean (ns)   1.827     0.983
insertion spread (ns) 0.606     0.502
===================== ========= =========

Every chain holds flops of ``clk`` only, 425 to 432 of them, and none ends
on a synchronizer's first stage. Timing here uses placement parasitics.
