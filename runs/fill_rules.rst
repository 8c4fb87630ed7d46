Metal fill under both readings of the kit's fill rules
======================================================

The kit gives two values for two of its metal fill rules. Its layout rules
(SG13G2 Layout Rules, section 5.18 Metal(n):filler) and the lines of its
KLayout and Magic decks give MFil.a1, the least width of a fill shape, as
1.0 um and MFil.b, the least space between fill shapes, as 0.42 um. The rule
table that the KLayout decks load (``MFil_a1`` and ``MFil_b``) gives 2.0 and
0.6 um. The larger value is the stricter one in both rules. Fill of release
1.0 met only the smaller values: 1.0 um squares at a 1.45 um pitch on
Metal1 and Metal5, pieces down to 1.02 um wide and 0.45 um apart on Metal2
to Metal4, and Metal1 row bars 0.5 um apart. TopMetal1 and TopMetal2 fill
(5 x 10 um at 8.2 x 13.2 um) has a single reading (TM1Fil.a and TM1Fil.b,
5.0 and 3.0 um) and meets it, so it is unchanged.

Fix
---

Metal fill now keeps 2.0 um width and 0.65 um between fill shapes on Metal1
to Metal5:

- The small squares of Metal1 and Metal5 are 2.0 um at a 2.65 um pitch.
  The Metal1 row bars are 3.85 um long at the 4.5 um row pitch.
- Metal2 to Metal4 take 4.3 um squares at a 4.95 um pitch, and the pieces
  between wires are opened to 2.02 um. With the old 5 um cut grid most
  strips between two wires were cut along their length into two halves
  that were too narrow to keep, so a piece is now cut only where it is
  longer than 4.95 um, and across its length first.
- Fill keeps 0.65 um from fill that the layout already holds, at the die's
  edge and at tile borders.

With 2 um pieces kept 0.65 um from wires, the merged top fell to about 29%
on Metal2 and Metal3, under the kit's global 35% (Mn.j). Pieces on Metal2
and Metal3 therefore keep 0.45 um from drawn metal, the same as the square
patterns. Metal4 keeps 0.65 um. The keep-out of 1.5 um beside the critical
nets and the partition's abstract obstructions are unchanged.

We tried the partition's Metal2 to Metal4 alone at each step (merged drawn
metal and fill against the die):

=========================================== ======== ======== ========
partition fill                              Metal2   Metal3   Metal4
=========================================== ======== ======== ========
release 1.0                                 36.2%    36.7%    42.1%
2 um pieces on the 5 um cut grid            28.4%    29.0%    35.5%
pieces cut across their length              31.2%    31.5%    37.6%
and 4.3 um squares                          33.4%    33.4%    40.4%
and pieces 0.55 um from wires               36.0%    35.3%    42.2%
and pieces 0.45 um from wires               37.1%    36.4%    43.0%
=========================================== ======== ======== ========

The second row is derived from the fill area of the first trial and the
drawn metal of release 1.0.

Results
-------

Both levels of the copied 1.0 build were filled again from their
``final_nofill.gds`` (``make LEVEL=rxeq_part build/rxeq_part/final.gds``,
2 min 8 s, then the top, 3 min 53 s, which merged the new partition first).
Nothing before the fill was redone. ``make check-fill-pieces`` measures
every metal fill shape of the merged layout::

    layer      shapes  min width  limit  min space  limit  min side  max side  limit
    Metal1      46528      2.000      2      0.650    0.6     2.000     3.850      5
    Metal2     163253      2.021      2      0.650    0.6     2.025     4.950      5
    Metal3     136345      2.025      2      0.650    0.6     2.025     4.950      5
    Metal4     159193      2.025      2      0.650    0.6     2.025     4.950      5
    Metal5     304660      2.000      2      0.650    0.6     2.000     3.500      5
    TopMetal1   34443      5.000      5      3.200      3     5.000    10.000     10
    TopMetal2   24851      5.000      5      3.200      3     5.000    10.000     10
    FILL PIECES PASS

The same check on the fill of release 1.0 fails on every layer from Metal1
to Metal5 (1.0 um width and 0.45 um space).

========= ============= ============= ========= ========= ========= =========
layer     top density   partition     width     width     space     space
          1.0 / new     fill 1.0/new  1.0 (um)  new (um)  1.0 (um)  new (um)
========= ============= ============= ========= ========= ========= =========
Metal1    41.1 / 40.4%  4.0 / 3.3%    1.000     2.000     0.450     0.650
Metal2    37.0 / 39.0%  20.5 / 21.4%  1.021     2.021     0.450     0.650
Metal3    36.9 / 37.7%  19.1 / 18.8%  1.025     2.025     0.450     0.650
Metal4    43.3 / 43.7%  23.3 / 21.5%  1.020     2.025     0.450     0.650
Metal5    39.9 / 36.2%  30.9 / 27.1%  1.000     2.000     0.450     0.650
========= ============= ============= ========= ========= ========= =========

The top's densities of 1.0 are the kit's density deck on top_held. The new
ones add the change of fill area (fill and drawn metal never overlap) and
are not the deck's own figures. A merged-area count of drawn metal and
fill on the new top gives Metal2 39.6%, Metal3 38.1%, Metal4 43.8% and
Metal5 37.9%. Partition fill is the fill area against the partition's die. Widths and
spaces are the least of the partition's fill, and the new top gives the
same.
Every layer holds the kit's 35% at the stricter values, so no layer falls
back to the fill of 1.0. Metal5 has the least margin, because its small
squares lost about 3.7 points of fill.

The kit's own deck was run on its fill tables alone (``tables=metalnfiller
topmetal1filler topmetal2filler``, one thread) on both new layouts, with
the partitions drawn inside the top. It found 0 markers of MxFil.c,
MxFil.a2, TM1Fil.c, TM1Fil.a1, TM2Fil.c and TM2Fil.a1 (1 min 44 s on the
partition, 9 min 39 s on the top).

Not checked
-----------

- ``signoff run --only drc`` of the partition was stopped after 32 minutes
  at one core, still in the extra rules, so sign-off's DRC has not passed
  on either new layout.

- The kit's density deck did not finish on the new top. It was stopped in
  the 800 um window rules after 13 minutes at one thread, so MFil.h and
  MFil.k (25% and 75% in every window) are unchecked.
- ``signoff run --only drc`` of the top was not run. It needs a partition
  run that passed drc and lvs on the new partition GDS, or it checks the
  partitions inside.
- ``make fill-timing`` was not run. Pieces on Metal2 and Metal3 now come
  0.45 um from signal wires instead of 0.65 um, so the grounded-fill bound
  of release 1.0 (top setup +0.051 ns) no longer holds until it is run
  again.
- ``make check-edge`` was not run on the new top.

In the release build
--------------------

The sign-off of record of release 1.1 (part_rel11 and top_rel11) ran every
one of the checks above on the new fill. Sign-off's drc passed at both
levels. The kit's density deck (``make fill-check``) gave Metal1 to Metal5
40.4, 39.7, 38.2, 43.7 and 35.6% on the top with 0 markers, so the window
rules MFil.h and MFil.k hold too. ``make fill-timing`` bounds the fill at
+0.157 ns (partition) and +0.228 ns (top) of setup slack, and ``make
check-edge`` found no pair under the fill spacings. Metal5 keeps 0.64
points above the kit's 35%.
