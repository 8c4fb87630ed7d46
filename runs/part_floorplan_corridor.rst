Partition: soft blockages on the north rows and the corridor, rows under ring buffer 1
=====================================================================================

Global routing of the partition had overflowed on 770 edges over the ring
buffers (part_global_route). The placer had put 397 logic cells in the rows
north of ring buffer 0 and 3,480 in the east corridor, so nets between those
cells and the logic in the south had to cross the SRAMs, which block Metal1
to Metal4 while Metal5 runs east to west.

Fix
---

The floorplan script now

- places soft blockages on the north rows (from ring buffer 0's halo to the
  core's top) and on the east corridor between the ring buffers' halos, so
  logic stays out while repair buffers, detour buffers and spare cells may
  still go there;
- leaves 40 um of rows between the burst buffer and ring buffer 1, which
  takes a soft blockage as a narrow gap and gives the spare cells there a
  place to reach the west half of ring buffer 1.

The outline, the macros' orientation and pin sides and the partition's pins
are unchanged, so the top is not affected. The run was made on a copy of the
tree with the same synthesis.

Before and after
----------------

=========================================== =================== ====================
figure                                      part_global_route   part_floorplan_corridor
=========================================== =================== ====================
global route overflow (edges)               770                 0
cells in north rows / corridor              397 / 3,480         0 / 7
placed WNS / TNS, func and mbist (ns)       -0.372 / -7.005     -0.267 / -1.192
after the tree, slow setup / hold (ns)      +0.036 / +0.028     +0.062 / +0.031
after the tree, fast setup / hold (ns)      +1.974 / +0.046     +2.059 / +0.043
insertion spread, slow / fast (ns)          0.606 / 0.502       0.414 / 0.324
spare groups, farthest core point           73, 197.0 um        68 (1.97%), 140.0 um
after global-route repair, slow setup (ns)  not reached         -0.109 (TNS -0.510)
antenna violations after global route       not reached         0
=========================================== =================== ====================

The log's last lines of the clean route::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total          ...      33.69%      0 / 0 / 0

Not run
-------

Detailed routing, decap, fill, GDS, views and the sign-off run. Which of the
three changes alone would have been enough was not tried. The remaining
-0.109 ns after repair at global route was not looked into.
