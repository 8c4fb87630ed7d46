Partition outline and repair slew
=================================

Outline
-------

With the plan's east corridor of 90 um the partition is 894.72 um wide,
and the full RTL made it 1,984.5 um high. The top then came out
3885.6 x 2290.2 um, 1.70 to 1, against the specification's outline of
about 2 to 1. The partition's width now follows from its core area and the
top's aspect: a core of W by H gives a top of 4 (W + 2 mx) + 5 channels +
2 mx by H + 3 my + strip + band, which with W H fixed is a quadratic in H.
The corridor is the least width, not the target.

============================== ===================== =====================
figure                         corridor 90 um        top aspect 2:1
============================== ===================== =====================
partition core (um)            894.72 x 1961.82      1001.76 x 1795.50
partition die (um)             930 x 1984.5          1050 x 1810.62
east corridor (um)             90                    197
top die (um)                   3885.6 x 2290.2       4365.6 x 2116.3
top aspect                     1.70                  2.06
============================== ===================== =====================

Repair slew
-----------

The wider partition spread the ACS array more, and its worst path opened
with a metric flop driving 0.2 pF::

    5    0.201    1.263    1.136    1.136 ^ u_mlse.u_acs.metric[252]_reg/Q

repair_design leaves that alone, since 1.26 ns is under Liberty's limit of
2.5 ns. On the same global placement:

============== ======== ====== ================ ==========
slew margin    buffers  WNS    TNS              design area
============== ======== ====== ================ ==========
0              48       -0.96  -30.66           941,916
60             382      -0.44  -9.29            946,690
75             917      -0.41  -8.40            952,120
============== ======== ====== ================ ==========

The flow now repairs with a margin of 75%, so slews end under 0.63 ns, for
1.1% more area. These figures are for the mbist mode, which the flow
places and repairs in. No timing repair runs before the clock tree.
