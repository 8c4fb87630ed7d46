Top: supply grid on a stand-in
==============================

The top RTL was not written yet, so the top was built from a throwaway
stand-in (the real port list, four partition instances, the two top SRAMs,
the BIST controller and a few registers) with the abstract of the placed
partition. The run decided how the top's supply grid is drawn.

TopMetal2 straps
----------------

The first grid let pdngen draw the TopMetal2 straps north to south, with
that layer's direction turned to vertical for the run, and join them to the
partitions' TopMetal1 pins with ``add_pdn_connect``. pdngen only joins
shapes that cross, so the straps lying along the partition pins had no via
and were trimmed as dangling. Of about 64 VDD straps, 4 were left::

    {TopMetal1 v} 70 {TopMetal2 v} 4 {Metal1 h} 768

The TopMetal2 straps and their TopVia2 stitching are now drawn by the grid
script. Each strap lies over a TopMetal1 strap of its net that is on the
supply grid, and TopVia2 groups of two rows every 10 um join the two along
the overlap. pdngen still draws the rails, the strip's TopMetal1 straps and
the SRAM grids.

Strap phase
-----------

A picture of the north band showed each VDD strap from the strip lying
2 um from a VSS strap from a partition. pdngen counts ``-offset`` to the
centre of the first strap and starts with the ground net by default. Both
grids now give ``-starts_with POWER``, and the top takes its offset from
the partition's VDD pin by query::

    before   VDD 778.36 810.36 838.36 870.36   VSS 748.36 780.36 808.36 840.36
    after    VDD 600.36 660.36 720.36 780.36   VSS 570.36 630.36 690.36 750.36

In each channel pdngen also moved the strip strap that the partition
blocks into the channel (TopMetal1 at 979.86 to 983.86 um), off the grid.
A TopMetal2 strap over it would have overlapped the VSS strap 8.5 um away,
so straps are laid only over TopMetal1 on the grid.

Result
------

``check_power_grid`` finds both nets connected, five taps of each net are
TopMetal2 pins at the north edge, and the target check passes every item
at the top. Timing of the stand-in means nothing. Not checked: the TM2.bR
spacing by a script of its own, IR drop, and the real top RTL.
