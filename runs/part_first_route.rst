Partition: first detailed route and its sign-off run
====================================================

The partition was taken from its clean global route (part_floorplan_corridor)
through decap insertion, detailed routing and fill cells, and the whole
``signoff run`` was made on the result. The run used a copy of the database
in which the spare tie nets had been renamed, since the netlist could not be
read otherwise (see below).

Route
-----

Decap cells (``sg13g2_decap_8`` and ``_4``) fill every gap of a row but its
last three sites, which stay free for an antenna diode. The router converged
in five passes and about 15 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 2779.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Decap took 77.8% of the decap and fill area, spares 1.93% of the cell
area, and cells and macros 57.7% of the core.

Sign-off
--------

Routing, DRC, LVS, antenna, IR drop, equivalence, crossings, placement,
grid, parasitics, power, bench and the SDC checks passed. These failed:

=============== ===================================================================
check           finding
=============== ===================================================================
structure       ``sb_data[31:30]`` constant and ``cfg_data[15:8]`` unread, not listed
electrical      16 SRAM output pins over their 64 fF limit, worst
                ``u_surv.u_macro/A_DOUT[5]`` at 140.5 fF
slack           slow setup -0.797 ns from ``u_surv.u_macro/A_DOUT[13]``;
                hold -0.045 ns (fast) and -0.021 ns (typical) into
                ``u_ring1.u_macro/A_DIN[49]``
clocks          ``u_mbist.index[0]_reg/CLK`` at 191.6 ps at the typical corner
                (limit 150 ps)
coverage        88.4% of branches, with the workload run alone
gatesim         every estimate word read 0 against random expected values
=============== ===================================================================

Causes and fixes
----------------

- The SRAM outputs drove the detour buffers of the global-route stage
  directly, up to 560 um away. Every SRAM output now drives a
  ``sg13g2_buf_4`` just outside the macro's halo before the detours are
  made (192 buffers).
- The hold misses were at the typical corner as well as the fast one, and
  the stages loaded only slow and fast. The typical corner is now loaded
  too, and hold is repaired at global route with 0.1 ns of margin.
- The slow clock pin hung on a trunk net of 0.24 pF that crossed ring
  buffer 1. The new ECO stage gives any clock pin over 0.15 ns at the slow
  corner a buffer of its own.
- Spare tie cells and their nets had the same names, which no netlist
  reader accepts. The nets are now named ``spare_N_low_K``.
- The two constant bits and the unread configuration bits are by design and
  are listed with their reasons.
- The partition's bench runs only the workload run. It now runs all twelve.
- The estimate reference marked unwritten words as x, which the random-start
  simulation turned into random expected values. The generator now writes
  zero, which is what the store holds after reset.

A second failure of the random-start simulation (seed 3 and all ones) came
from the bench: a reset held low from time 0 has no falling edge, so a
synchronizer that started at 1 stayed so until the first clock edge and the
RTL checks fired at cycle 0. The bench now lets both resets fall once with
the synchronizers bypassed, before the first clock edge.
