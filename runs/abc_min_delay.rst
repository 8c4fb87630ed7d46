Synthesis: ABC mapping for least delay
======================================

The ABC script first mapped with ``map -D`` at the clock period, after
``ifraig``, ``scorr``, ``dc2`` and ``dretime``. ABC's own delays leave out
wires, slews, derates and the clock's uncertainty, so a path of 8.7 ns in
its eyes is far over the period once placed, and its area recovery under
that target turned the Sklansky adders back into carry chains. The top's
filter accumulation came out as a chain of 52 cells, most of them a row of
``sg13g2_nand3_1`` carries.

On the top's synthesized netlist, with no wires, the path into
``u_rrc.sum_i[29]_reg`` read:

================================== ====== ======= ======
ABC script                         depth  slack   cells
================================== ====== ======= ======
``map -D`` at 8.695 ns              56     1.65    10,180
``map -D`` at 5.0 ns                44     2.43    10,518
``map -B 0.9``, rewriting first     45     2.69    9,973
``map -B 0.9``, no rewriting        39     3.49    10,104
================================== ====== ======= ======

The last script maps for the least delay with no target, after structural
choices only. We ran the partition with it on the same RTL as
part_seq_registered (every RTL file's hash equal):

========================= =============== ==============
figure                    map -D 8.695 ns map -B 0.9
========================= =============== ==============
cells, ABC buffers out    33,890          36,525
logic area (um2)          442,113         459,676
placed cell area (um2)    536,914         539,889
utilization               53.1%           52.2%
func and mbist WNS (ns)   -0.498          +0.137
TNS (ns)                  -7.877          0.000
hold, ideal clocks (ns)   -0.294          -0.175
========================= =============== ==============

The script is now the flow's. It costs 8% more cells and 4% more logic
area, but repair then adds less, so the placed area grows by 0.6%. Both
runs are before any timing repair.
