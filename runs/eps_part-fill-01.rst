Partition metal fill and density
================================

.. image:: eps_part-fill-01.png
   :width: 480

The picture shows Metal2 (blue) and its fill (orange) over 100 x 90 um of
the logic band, below the north SRAM row.

Cause
-----

The kit's density deck (``run_drc.py --density_only``) on the routed GDS
without fill found the global minimum densities missed on five layers. The
SRAMs bring about 38% of Metal1 to Metal4 over their own area, but the
logic band routes little on Metal2 to Metal5 and the grid covers only 12% of
the die on TopMetal1::

    Metal2     Density % = 20.24%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 25.08%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 24.53%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 24.67%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 11.77%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    Violated rules are : {'TM1.c', 'M2.j', 'M3.j', 'M4.j', 'M5.j', 'TM2.c'}

Activ (38.2%), GatPoly (21.6%) and Metal1 (39.0%) already met their limits,
because decap fills every free row site.

Fix
---

``flow/common/metal_fill.py`` adds fill shapes (datatype 22) to the top
cell of the merged GDS, with the settings in ``flow/eps_part/metal_fill.json``.
For each layer it takes the die less a 1 um edge margin and less the
layer's shapes grown by the spacing to metal, keeps Metal1 to Metal4 off
the SRAMs, cuts the rest into tiles of at most 5 um (10 um on TopMetal1)
and opens and closes the tiles by the fill's least width and space. The
database holds no fill, which the sign-off decks allow for shapes in the top
cell alone.

A first pattern of whole squares on one grid reached only 25 to 33% on
Metal2 to Metal5 with 1 um spacing to metal. Tiles cut from the free area
reached the densities, but the first such fill used a least width of
0.5 um and no closing, and the kit's extra rules found::

    fail rule/M2Fil.a1: 32282 of 'Min. Metal2:filler width = 1.00'
    fail rule/M2Fil.b: 165 of 'Min. Metal2:filler space = 0.42'
    fail rule/M3Fil.a1: 10621 ...  M4Fil.a1: 6248 ...  M5Fil.a1: 4609 ...

The tiles are now opened by 1.0 um and closed by 0.42 um, and the script
drops the few shapes that its own width and space check still flags
(229 on Metal2, 105 on Metal3, 41 on Metal4, 3 on Metal5, mostly steps
joined at a corner). It fails when a layer stays under its least density,
as it did with a Metal5 space set to 3 um (``Metal5 stays under its least
density of 35%``).

.. list-table:: Density of the partition GDS
   :header-rows: 1

   * - Layer
     - Before fill
     - After fill
     - Limits
   * - Metal2
     - 20.2%
     - 38.5%
     - 35 to 60%
   * - Metal3
     - 25.1%
     - 36.7%
     - 35 to 60%
   * - Metal4
     - 24.5%
     - 41.2%
     - 35 to 60%
   * - Metal5
     - 24.7%
     - 36.5%
     - 35 to 60%
   * - TopMetal1
     - 11.8%
     - 43.5%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25 to 70%

Open
----

TopMetal2 stays empty, because the top carries its power on TopMetal2 over
the partitions and joins their TopMetal1 pins from it. Fill there would
short to the top's straps, so the global TopMetal2 density (TM2.c) can only
be met in the top's GDS, and the partition's own density check fails on it.

The fill is not in the database, so the extracted parasitics and the
timing leave out its coupling. Every fill shape keeps at least 0.6 um from
signal metal on Metal2 and Metal3 and 1 um on Metal4 and Metal5.
