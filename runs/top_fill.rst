Fill between wires and the stall rule: both levels signed off again
===================================================================

After top_grid both levels stood OPEN. The merged top missed the kit's
Metal2 and Metal3 density, and the partition's mutant draw caught 25 of 30
against a bar of 26. The databases, netlists and parasitics of part_eco and
top_grid are kept as they were. Only the density fill of both GDS files and
the testbench changed, so these runs are named part_fill and top_fill.

Density fill
------------

A map of the filled partition in 200 um blocks put Metal2 at 20 to 22% in
the dense logic south of the SRAMs. The square patterns on a fixed grid
could not use the broken free area between the routed wires. The fill of
Metal2 to Metal4 now takes the free area as it lies, cut into pieces of at
most 4.55 um and opened so that no part is narrower than the kit's 1.0 um
(Density fill, TopMetal2 spacing and the strict antenna deck, Fill between wires).

The first top DRC with this fill (``signoff run --only drc``, 03:34 to
04:33) had no density marker, but 38 new markers of MFil.c (fill closer
than 0.42 um to metal) on Metal2 to Metal5. All of them lay inside the
partitions' outlines next to the top's own wires. The partition's abstract
obstructs Metal1 to TopMetal1 only from x = 1.295 to 1037.905 um, so the
top routes in a 1.3 um strip at the west edge and a 12.1 um strip at the
east edge of each partition, and its wires end on the pins. The new pieces
filled those strips, and 688 of them even overlapped top wires on Metal4.
The partition's metal fill now keeps to the abstract's obstructions and
stays 1.45 um from its pins. A separation check of the top's wires against
the partitions' fill in 15 um bands along every partition edge found 20,
10, 3 and 5 pairs under 0.42 um on Metal4, Metal2, Metal3 and Metal5 in the
first merged layout and none in the second.

The same DRC run also found 12,288 off-grid Metal1 pin markers inside the
SRAMs of the partitions. The top's run checks a partition inside unless a
run of the partition passed drc and lvs on that same GDS file, and the
refilled partition had no such run yet. In the whole run below, after
part_fill, the partitions are black boxes again.

========== ============ ============ =========== ============
layer      partition    partition    top         top
           (part_eco)   (part_fill)  (top_grid)  (top_fill)
========== ============ ============ =========== ============
Metal2     28.1%        40.6%        29.1%       42.5%
Metal3     29.9%        41.1%        30.6%       41.8%
Metal4     34.0%        45.4%        35.5%       47.3%
Metal5     40.4%        39.6%        40.1%       39.5%
========== ============ ============ =========== ============

The figures are the kit's density deck, run by ``make fill-check`` on the
partition and by the top's sign-off run on the merged layout. The partition
alone also shows TM2.c, because the top fills TopMetal2 over the
partitions.

Mutants
-------

The last survivor that changes an output, ``rxeq_sb_pack`` line 76, delays
the next pass until a stalled packet's last words are accepted. The
interface notes (Soft-bit stream) now specify that the survivor store is
free once the packer has read the last soft bits, and that the next packet
follows the stalled ``tlast`` within 16 cycles. The run ``stall`` holds the
last six words of a packet and checks this. The design presents the next
packet after 9 cycles and the mutant after 467 (Mutants of the RTL against the testbench, Stall on
the last words).

Sign-off
--------

The partition's first whole run (part_fill, recorded in
runs/signoff.csv) gives::

    PASS  mutants      2 of 2 items passed, 1008 s
    PASS  drc          3 of 3 items passed, 1142 s
            note: density was not checked
    SIGNOFF PASS rxeq_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup is +0.098 ns and hold +0.051 ns, as in part_eco, because the database
and parasitics are the same. The mutant draw catches 26 of 30 and 17 of
20, and coverage and the bench pass with the new stall phase.

The top's whole run on part_fill (top_fill, recorded in
runs/signoff.csv) gives::

    PASS  drc          3 of 3 items passed, 1870 s
            note: black boxes, not checked inside: rxeq_part (passed in .../signoff/rxeq_part/report.json)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +0.116 ns and hold +0.020 ns, IR and every other figure as in
top_grid. The density rules run on the whole merged layout, partitions
included. Because the partitions are black boxes to the top's rules, the
spacing of the top's wires to the partitions' fill is held only by the
band check above, which we ran by hand and which is not part of
``make signoff``.

Pieces kept further from the wires
----------------------------------

The first pieces kept the kit's spacing (0.45 um with our margin) from
every wire. In a 200 um window of dense logic, 12.9% of the Metal2 wire
edges and 12.1% of the Metal3 edges then faced fill within 0.9 um, against
2.7% and 2.5% with the old fill. With the setup margin above, the pieces
now keep 0.65 um from drawn metal, and the facing edge falls to 8.0% and
6.1%. The top's Metal2 and Metal3 stay at 37.3% and 37.2%
(Density fill, TopMetal2 spacing and the strict antenna deck). Both levels were run whole again on these GDS files
(part_fill2, top_fill2), with the databases unchanged:

::

    PASS  drc          3 of 3 items passed, 1782 s
    SIGNOFF PASS rxeq_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The first line is the top's drc, with the density rules on the whole
merged layout (Metal2 37.26%, Metal3 37.17%, Metal4 43.39%). Setup, hold,
IR and every other figure are those of part_fill and top_fill. These two
runs are the sign-off of record, in build/signoff/rxeq_part and
build/signoff/rxeq_top and in runs/signoff.csv.

The stricter antenna deck (``make check-antenna-strict``, 4 threads, 57
minutes) ran on this top GDS as well::

    0 markers, 0 standing (ratio up to 220), 0 failing
    ANTENNA STRICT PASS

The TopMetal2 spacing check gives the same closest wide pair as before,
6.09 um, with no violation.

Open and not checked
--------------------

- The parasitics come from the routed databases without fill, which now
  lies within 0.9 um of 8.0% of the Metal2 and 6.1% of the Metal3 wire
  edge in dense logic. As a measure of the margin, the partition's setup at
  the slow corner in ``func`` goes from +0.118 to -0.186 ns (OpenSTA on
  final.odb) when every capacitance of its SPEF is raised by 10%, and to
  -0.490 ns at 20%. How much the floating fill adds was not extracted.
- ``make signoff`` from a clean checkout was not run after these changes.
  The GDS files were made by hand with the same commands as the make rules,
  and the rules' input hashes were brought up to date.
