Partition: first placement of the full RTL
==========================================

This was the first run of the partition from the complete unit RTL through
synthesis, floorplan, scan replacement, power grid, global placement,
repair and detailed placement, with the timing report at the slow corner.

Size
----

Synthesis gave far more than the planned 17,000 cells::

    85042 9.26E+05 cells      (after ABC, with its buffers)
    43957 5.32E+05 cells      (ABC buffers removed)

The locked ceiling is 34,000 cells, and the size check allows 1.5 times
that without buffers and ties, so 43,957 still fits, but the logic area of
0.53 mm2 is 1.6 times the plan's 0.34 mm2. The core therefore came out at
894.72 x 2090.34 um instead of about 890 x 1,540 um, and the top grows to
match. The sizes are for the RTL owners to confirm against the plan.

Utilization
-----------

The core is sized before scan replacement and repair, so both are counted
in. Scan flops were counted exactly from their Liberty areas. Repair was
first allowed 5%, but repair_design and the timing-driven placer added 8%,
and the placed partition read 56.8% against the target of 54% within two
points. The allowance is now 12%, and the later runs landed between 52.2%
and 55.6%.

Timing
------

func and mbist gave the same figures, because the select-to-A_MEN paths
that only mbist times have 4.6 ns to spare::

    worst slack max -1.762
    tns max -112.723
    worst slack min -0.131

The worst path runs from ``u_mfc.m3_first_reg`` to ``u_mfc.acc_re[41]_reg``
through 52 cells, most of them the carry chain of a 42-bit accumulation.
That led to the carry-map run (part_prefix_adders).

Not checked
-----------

No clock tree, no timing repair and no routing. Hold is with ideal clocks.
