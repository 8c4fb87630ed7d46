Density fill, TopMetal2 spacing and the strict antenna deck
===========================================================

No final GDS existed yet, so we ran the three new scripts on layouts streamed
with ``flow/gds.py`` from these databases:

- routed partition: ``rxeq_part`` after detailed routing (``route.odb``,
  decap in the rows, no filler cells yet),
- placed partition: the older build of the same RTL after clock tree
  synthesis, with its rows closed by ``filler_placement`` and no signal
  routing,
- placed top: ``rxeq_top`` after placement with its supply grid, holding
  four copies of the placed partition filled up to TopMetal1. It has no
  clock tree and no signal routing.

Fill
----

``flow/fill.py`` adds fill to the top cell of a GDS in tiles of about
200 um. Each pattern keeps one grid over the whole die, so fill on either
side of a tile border is as far apart as inside a tile. The fill shapes go
on the kit's fill datatype (22) and keep these distances:

========================= ============================================ =====================================
layer                     kept from                                    patterns
========================= ============================================ =====================================
Activ                     every cell outline 1.2 um, PWell:block 1.6   4.0 um squares, 5.2 um pitch
GatPoly                   the same, and Activ fill 1.2 um              1.0 x 4.0 um bars, 2.6 x 5.2 um pitch
Metal1 to Metal5          own layer 0.45 um, TRANS 1.0 um              3.5 um squares at 5.0 um, then 1.0 um at 1.45 um
TopMetal1, TopMetal2      own layer 3.1 um, TRANS 4.9 um               5 x 10 um, 8.2 x 13.2 um pitch
========================= ============================================ =====================================

A macro (a cell of over 20 um on both sides) is a keep-out on every layer
that it draws, and its insides are not read. An SRAM therefore takes Metal5
and top-metal fill, and a partition at the top takes only TopMetal2 fill.
Fill also keeps its spacing from the die's edge, because the level above may
draw up to it.

The first run on the placed partition left Metal1 at 29.5% against the kit's
global minimum of 35% (M1.j). Between the supply rails of a filler cell there
is a strip 2.44 um high once the spacing is taken off, too low for the
3.5 um squares. A Metal1 pattern of 4.0 x 2.4 um bars on the row grid (the
rows are found from the cell outlines) raised it to 43.6%. That run also lost
every free polygon that took no fill from the first pattern, because
``fill_region`` returns those apart from the partly filled ones.

Placed layouts
~~~~~~~~~~~~~~

These ran with the second metal pattern at 1.5 um on a 2.5 um pitch, which
makes no difference where there is no signal routing.

.. list-table:: Global density of the placed layouts (%)
   :header-rows: 1

   * - layer
     - kit's limits
     - partition before
     - partition after
     - top before
     - top after
     - top, 800 um windows
   * - Activ
     - 35 to 55
     - 31.6
     - 36.7
     - 31.7
     - 36.8
     - 31.3 to 42.0
   * - GatPoly
     - 15 minimum
     - 21.2
     - 21.3
     - 18.1
     - 18.3
     - 15.3 to 24.0
   * - Metal1
     - 35 to 60
     - 26.6
     - 43.6
     - 38.5
     - 45.3
     - 41.4 to 50.6
   * - Metal2
     - 35 to 60
     - 8.3
     - 42.7
     - 35.6
     - 42.7
     - 40.1 to 44.1
   * - Metal3
     - 35 to 60
     - 8.9
     - 43.4
     - 36.2
     - 43.3
     - 42.1 to 44.1
   * - Metal4
     - 35 to 60
     - 10.4
     - 44.8
     - 37.5
     - 44.5
     - 43.8 to 45.8
   * - Metal5
     - 35 to 60
     - 4.9
     - 44.6
     - 37.1
     - 44.4
     - 42.9 to 47.6
   * - TopMetal1
     - 25 to 70
     - 12.6
     - 37.1
     - 33.5
     - 36.6
     - 35.3 to 37.7
   * - TopMetal2
     - 25 to 70
     - 0.0
     - 46.1
     - 32.9
     - 46.9
     - 45.6 to 47.5

The kit's density deck gives the same figures to 0.1%. ``make fill-check``
on the filled top ran it in about 4 minutes::

    Activ      Density % = 36.76%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 18.35%  [Min = 15.00%]
    Metal2     Density % = 42.71%  [Min = 35.00%,  Max = 60.00%]
    0 density markers []
    FILL CHECK PASS

Routed partition
~~~~~~~~~~~~~~~~

The routed partition does not reach the metal limits:

========== ======== ============================== ============================== ================
layer      before   after, 1.5 um second pattern   after, 1.0 um second pattern   800 um windows
========== ======== ============================== ============================== ================
Activ      33.7     38.0                           38.0                           35.7 to 39.5
GatPoly    19.9     20.2                           20.2                           18.4 to 23.2
Metal1     35.3     41.0                           41.3                           39.0 to 43.7
Metal2     15.2     24.8                           28.1                           20.7 to 37.7
Metal3     17.2     26.8                           29.9                           22.5 to 38.9
Metal4     19.1     30.9                           34.0                           26.3 to 44.7
Metal5     8.9      37.1                           40.4                           34.9 to 44.2
TopMetal1  12.6     36.5                           36.5                           36.4 to 37.4
========== ======== ============================== ============================== ================

Metal2 to Metal4 stay under the global 35% (Mn.j), and Metal2 and Metal3
have 800 um windows under 25% (MFil.h). A map of Metal2 after fill in 200 um
blocks shows where::

    y  1400  29.1  27.8  27.5  27.9  40.2  49.0
    y  1000  37.3  36.5  23.5  21.0  20.6  35.3
    y   400  21.6  20.2  19.8  19.9  20.0  35.1
    y     0  22.0  21.2  20.8  21.4  21.1  43.5

The low blocks are the dense logic south of the SRAMs. In a 200 um square of
it, Metal2 wires cover 12%, but with 0.45 um kept round every wire and via
landing only 33% of the square is left in pieces at least 1 um wide, and
these are short and scattered. The 1.0 um pattern on a fixed grid fills that
square to 20.3%. ``fill_region_multi``, which moves the grid for each piece,
reaches 23.6% in the same square. Neither closes the gap, so fill alone will
not meet the limits in the routed partition. The ways left are in the router
(Metal2 and Metal3 kept in longer runs) or a lower density of logic in the
south of the partition. At the top, the strip and the channels will fill to
about 45%, which does not lift the global figure to 35% while the four
partitions cover over 80% of the die.

Fill rules
----------

We ran the kit's main deck on three windows of the filled placed partition
(a ring buffer's east end with the corridor, the die's south-west corner,
and the gap between the two small SRAMs), each with and without fill. The
marker counts are equal in every category (148, 703 and 606), all from shapes
that the window cut. The deck's fill tables alone (AFil, GFil, MFil, TM1Fil,
TM2Fil) found no marker on the whole filled placed partition (142 s), the
whole filled routed partition (155 s) or the whole filled top (1,017 s).
The rules that the KLayout deck leaves to other decks were measured on the
fill itself: no fill is closer to fill of its own layer than AFil.b, GFil.c,
MFil.b or TM1Fil.b allow, none is narrower than the minimum width or wider
than the maximum, and no GatPoly fill lies within
1.2 um of Activ fill. These hold on both partitions.

Run time
--------

==================================== ============ ==============
layout                               fill alone   with --measure
==================================== ============ ==============
placed partition (1.9 mm2)           2.5 min      4 min
routed partition (1.9 mm2)           about 3 min  5 min
placed top (9.2 mm2)                 about 3 min  26 min
==================================== ============ ==============

The density figures read every shape of the die twice, which costs far more
than the fill on the top, so ``--measure`` is off by default and
``make fill-check`` takes the figures from the kit's deck.

TopMetal2 spacing
-----------------

``scripts/checks/tm2_spacing.py`` reads TM2.bR from the kit's rule table:
5 um between TopMetal2 lines where one is wider than 5 um and they run beside
each other for more than 50 um. On the placed top::

    TopMetal2: 78 shapes, 78 parts wider than 5 um
    closest such pair: 20.000 um at 1455.36,1039.44
    violations of TM2.bR: 0
    TM2 SPACING PASS

The 20 um is the gap between neighbouring 10 um straps. The first version
found no pair at all. The neighbour of a wide line is itself wide, and
KLayout's shielding hid it behind its own copy in the wide layer. Shielding
is now off, and a pair found from both sides is counted once.

Strict antenna deck
-------------------

``scripts/checks/antenna_strict.sh`` builds the stricter deck from the kit's
``antenna.drc`` at run time, checks that all four edits took, and holds every
marker's ratio for its own layer to 220.

=================== ======== ======= =========================
layout              threads  time    result
=================== ======== ======= =========================
routed partition    1        542 s   0 markers, PASS
placed top          2        500 s   0 markers, PASS
=================== ======== ======= =========================

The top had no signal wires, so its run says little yet, and the routed top
will take longer.

Bad inputs
----------

``make gds-cases`` runs the checks on layouts made at run time by
``tests/cases/tm2_close_lines.py`` and ``tests/cases/antenna_long_line.py``,
in about 7 s:

=============================== ======== ================================================
case                            expected result
=============================== ======== ================================================
two 10 um lines 4 um apart      fail     violations of TM2.bR: 1
10 um and 2 um lines 4.9 apart  fail     violations of TM2.bR: 1
10 um lines exactly 5 um apart  pass     TM2 SPACING PASS
4 um apart for exactly 50 um    pass     TM2 SPACING PASS
missing GDS                     fail     TM2 SPACING FAIL
gate with a 2 mm Metal2 line    fail     Ant.b_Metal2 ratio 400.7
the same line for ratio 210     pass     ANTENNA STRICT PASS
kit deck with a changed line    fail     3 of 4 edits applied to the kit's antenna deck
=============================== ======== ================================================

All eight behaved as expected.

Fill between wires
------------------

The whole sign-off run of top_grid failed the kit's density rules on
Metal2 and Metal3 (29.1% and 30.6% global, 17 and 10 windows under 25%).
A density map of the filled partition in 200 um blocks showed the cause.
The dense logic south of the SRAMs stayed at 20 to 22% on Metal2, while
the SRAMs hold 37 to 41% of their own. The free area between the routed
wires is mostly narrower than 1.84 um, the room that a 1.0 um square needs
with 0.42 um kept on both sides, and the square patterns on a fixed grid
lose most of the rest.

The fill of Metal2 to Metal4 now fills what the 3.5 um squares leave as it
lies. Each tile's free area is cut on a 5 um grid with 0.45 um gaps, so no
piece is wider than 4.55 um (MFil.a2, 5 um). The pieces are then opened
with a 1.02 um square, which removes every part narrower than the kit's
1.0 um (MFil.a1). Where two opened squares meet only at a corner, the
piece keeps a neck that a Euclidean width check finds, so pieces with a
width or notch error are dropped (about 1% of them). The 1.0 um squares
on the 1.45 um grid are kept for Metal1 and Metal5, which already met the
limits, and Metal5 with pieces would have reached 54.6%, near the 60%
ceiling.

The first version kept the pieces 0.45 um from drawn metal, like the
squares. In a 200 um window of dense logic, 12.9% of the Metal2 wire edges
and 12.1% of the Metal3 edges then faced fill within 0.9 um, against 2.7%
and 2.5% with the old fill. The parasitics leave fill out, and the
partition's setup margin is small (Fill between wires and the stall rule: both levels signed off again), so the pieces now
keep 0.65 um from drawn metal. That halves the facing edge (8.0% and 6.1%)
and still meets the limits with a margin of over 2 points.

========== ========== ============ ============ ========== ============ ============
layer      partition  partition,   partition,   top        top,         top,
           before     pieces at    pieces at    before     pieces at    pieces at
                      0.45 um      0.65 um                 0.45 um      0.65 um
========== ========== ============ ============ ========== ============ ============
Metal2     28.1       40.6         35.7         29.1       42.5         37.3
Metal3     29.9       41.1         36.8         30.6       41.8         37.2
Metal4     34.0       45.4         42.0         35.5       47.3         43.4
Metal5     40.4       39.6         39.6         40.1       39.5         39.5
========== ========== ============ ============ ========== ============ ============

The figures are the kit's density deck, from ``make fill-check`` and from
the top's sign-off runs, on the GDS files of part_eco and top_grid filled
again. Both pieces columns have the partition's fill kept under its
abstract's obstructions (Fill between wires and the stall rule: both levels signed off again). The top has no density marker
with the final fill::

    Metal2     Density % = 37.26%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 37.17%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 43.39%  [Min = 35.00%,  Max = 60.00%]
    0 density markers []
    FILL CHECK PASS

The partition alone still shows TM2.c, because the top fills TopMetal2
over the partitions. On the filled partition we measured the fill layers
of Metal2 to Metal5 with KLayout's Euclidean width, space and separation
checks, for each of the two versions. No fill is narrower than 1.0 um, none
lies closer than 0.42 um to other fill or to drawn metal of its layer, and
none is wider than 5 um. This measurement is not part of ``make signoff``.
The top's own fill in the strip and channels was not measured this way,
because the run ran out of memory beside a sign-off run. The piece fill
takes about 40 s more per level. The kit's density deck on the top now
takes 11 minutes instead of 4, because the pieces are single polygons and
not cell arrays.

Open and not checked
--------------------

- The piece fill lies 0.65 um from signal wires along much of their
  length. The parasitics come from the routed database without fill, so
  the added coupling to floating fill is not in the timing figures.
- The kit's main deck ran on windows, not on the whole filled die.
- Fill is not in the database, so the router's checks and the parasitics
  leave it out.
