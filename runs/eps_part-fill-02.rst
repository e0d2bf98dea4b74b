Partition TopMetal2 fill
========================

.. image:: eps_part-fill-02.png
   :width: 480

The picture shows 160 x 120 um at the south edge of the partition (x = 700
to 860 um) with the top's TopMetal2 straps at a pitch of 83.16 um
(grey outlines), TopMetal2 fill (orange) and the partition's TopMetal1 grid
(blue).

Cause
-----

The partition's DRC failed on TM2.c alone (TopMetal2 0%, at least 25%),
because the top carries its supplies on TopMetal2 over the partitions. The
top's straps are 12 um wide at a pitch of 75.6 um with an offset of 18.9 um,
and the grid centres one every 37.8 um from y = 37.8 (VSS and VDD in turn).
The south pair sits at y = 635.04 and the north pair at 1217.16, 582.12 um or
15.4 strap steps apart, so in the partition's coordinates the straps cross
the south row at 7.56 + 37.8k and the north row at 30.24 + 37.8k. Together
they take 24 of every 37.8 um. The kit keeps fill 3 um from TopMetal2
(TM2Fil.c) and wants fill at least 5 um wide (TM2Fil.a), so the bands of
10.68 and 3.12 um between the lanes hold no fill once a 1 um margin is
added.

Fix
---

``flow/common/metal_fill.py`` now takes, for a layer with ``top_straps``,
the TopMetal2 stripe command from ``flow/riomar_eps/pdn.tcl`` and the core
and row counts from ``flow/riomar_eps/config.mk``, places the two rows as
``partition_place.tcl`` does, and keeps fill out of every lane where a strap
can land over either row, widened by 4 um (TM2Fil.c and 1 um). The bands
between lanes are split into equal rows of tiles at most 10 um across
(TM2Fil.a1) and 3 um apart (TM2Fil.b). The layer keeps 4 um from the
partition edge as well, because the grid also draws straps in the channel
between the pairs: 12 um wide at y = 1190, 4.64 um above the south pair, and
6 um wide at y = 1186 with the pitch below. The script fails on a stripe
option that would move the straps (a spacing, a strap count), on fill in a
lane, and on a density under 25% or over 70%. The other layers' fill is the
same shape for shape.

With today's grid the script ends::

    metal fill: TopMetal2 straps of the top 12 um wide every 37.8 um, partition rows at y 635.04 and 1217.16, 582.12 um or 15.400 steps apart
    metal fill: TopMetal2 keeps out of 15 lanes, 7.0% of the die left free
    metal fill: TopMetal2 0 shapes, density 0.0%
    metal fill: TopMetal2 stays under its least density of 25%

so ``flow/eps_part/metal_fill.json`` has no TopMetal2 entry yet. Both rows
see the same lanes when the strap pitch divides the rows' distance of 154
rows (582.12 um). A pitch of 22 rows, 83.16 um, does so seven times, and
also gives both rows the same nets. The top's TopMetal2 line would read::

    add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -pitch 83.16 -offset 18.9 -extend_to_boundary

and the partition's entry, in the ``layers`` of its fill rules::

    "TopMetal2": {
      "layer": 134, "datatypes": [0, 2], "fill_datatype": 22,
      "over_macros": true, "edge_margin": 4.0, "space_to_metal": 4.0,
      "gap": 3.0, "tile": 10.0, "min_width": 5.0, "min_space": 3.0,
      "min_density": 0.25, "max_density": 0.7,
      "top_straps": {
        "config": "flow/riomar_eps/config.mk", "grid": "flow/riomar_eps/pdn.tcl",
        "layer_name": "TopMetal2", "supplies": 2, "row_height": 3.78, "space": 4.0
      }
    }

With the two together the script reports::

    metal fill: TopMetal2 straps of the top 12 um wide every 41.58 um, partition rows at y 635.04 and 1217.16, 582.12 um or 14.000 steps apart
    metal fill: TopMetal2 keeps out of 13 lanes, 51.5% of the die left free
    metal fill: TopMetal2 3075 shapes, density 32.7%

The kit's deck (``signoff run signoff/eps_part.toml --only drc``, 25
minutes on 6 cores) then passed with no marker in 862 rules and the density
deck::

    PASS  drc          3 of 3 items passed, 1507 s
    TopMetal2  Density % = 32.69%  [Min = 25.00%,  Max = 70.00%]

The top's floorplan with that pitch has its straps centred at
37.8 + 41.58k, as the script assumes. A check of the partition's fill placed
at the four instances (two of them mirrored) against every TopMetal2 shape
of that floorplan found no fill touching a strap and none closer than
4.00 um. The same fill against today's top (final DEF and merged GDS)
touches straps at every instance, so the fill rules and the grid have to
change together.

.. list-table:: TopMetal2 over the partition
   :header-rows: 1

   * - Top grid
     - Free after lanes
     - Fill shapes
     - Partition density
     - Top's straps, share of the die
   * - Pitch 75.6 um, 12 um straps (today)
     - 7.0%
     - 0
     - 0%
     - 31.6%
   * - Pitch 83.16 um, 12 um straps
     - 51.5%
     - 3075
     - 32.7%
     - 28.6%
   * - Pitch 83.16 um, 13.2 um straps
     - 48.6%
     - 3075
     - 30.7%
     - about 31.5%, not built
   * - Pitch 75.6 um, channel of 6 rows and strip of 167
     - 47.8%
     - 3567
     - 30.1%
     - about 31.6%, not built

The last row keeps the pitch and moves the south pair up by four rows, so
that the pairs lie 150 rows (15 steps) apart; it narrows the channel to
22.68 um. With the 83.16 um pitch and 12 um straps the top's TopMetal2
would come to about 47% with the partitions' fill.

Open
----

The top's grid is unchanged, so TM2.c still fails at the partition. The
partition's final GDS should also depend on the top's ``config.mk`` and
``pdn.tcl`` in ``flow/eps_part/rules.mk`` once the entry is in, so that a new
top grid refills it. The top was built with the new pitch up to its
floorplan only: its IR drop with 42 straps instead of 46, its merged density
and its sign-off were not run. The abstract carries no TopMetal2, so the
top's tools do not see the fill, and the parasitics leave out its coupling.
