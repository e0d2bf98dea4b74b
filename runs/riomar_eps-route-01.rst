Top level routing, fill and GDS
===============================

.. image:: riomar_eps-route-01.png
   :width: 640

The top now runs from placement to a filled GDS in these stages, each of
which writes a database and a DEF (``flow/riomar_eps/rules.mk``):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work
   * - ``3_6_spares``
     - Spare groups on the placed top (``riomar_eps-spares-01.rst``)
   * - ``4_1_cts``
     - Clock trunk, subtrees under the taps, padding and repair
   * - ``4_2_antennas``
     - A diode beside each partition input and each gate that a partition
       drives, then ``global_connect`` and legalization
   * - ``5_1_grt``
     - Global route and its repairs
   * - ``5_2_route``
     - Decap in every free site, detailed route up to TopMetal1, antenna
       repair
   * - ``6_final``
     - Final database, netlist and parasitics
   * - ``final.gds``
     - GDS merge with the partition and the SRAM, then metal fill in the top
       cell

The partition's abstract has no antenna areas, so the router's antenna
check sees neither the gates behind a partition input nor the diffusion
behind a partition output. ``partition_antennas.tcl`` puts 1,037
``sg13g2_antennanp`` at the partition edges, 472 beside partition inputs
and 565 beside gates that the partitions drive. ``antenna_check.tcl`` then
holds the final database to them.

The merge takes the partition's GDS with its copies of the kit's cells
emptied (``partition_gds.py``) and the SRAM from the kit, because KLayout
adds the shapes of a cell that two files define to one cell, which drew
every standard cell of the partitions twice.

Cause and fix
-------------

The first final database failed the edge check::

    partition antennas: u_overlap.spill_in\[92\]$_DFF_PP0_/D has no diode within 20.0 um (nearest 35.0 um)
    partition antennas: u_part0/cfg_part[0] has no diode within 20.0 um (nearest 1000000000.0 um)
    partition antennas: pins and gates 1037, without a diode within 20.0 um 137, farthest diode 15.4 um

The crossbar's diodes had been pushed out of the crossbar's placement
region, which only its own group may use. They now join the group of the
gate that they protect. The repair at global route gave each tied
``cfg_part`` pin a tie cell of its own beside the pin, and left the diode on
the old tie net. The tie cell's output diffusion protects the pin as well,
so the check now counts the output of any cell at the top.

The first sign-off run of the final netlist stopped in every netlist check,
because each trunk buffer of the clock tree and its output net had the same
name, which Verilog does not allow::

    ERROR: Cannot add cell `\clock_branch' because a signal with the same name was already created

The trunk's nets are now named after their buffer with ``_out`` added.

Metal fill in 5 um tiles with 0.5 um gaps covered 83% of the empty south
strip. The densest 800 um window came within 3 points of the 75% limit, so
the top's settings (``flow/riomar_eps/metal_fill.json``) use 1 um gaps on
Metal2 to Metal4.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Pins and gates without a diode within 20 um
     - 137 of 1,037
     - 0 (farthest 15.4 um)
   * - Metal2, Metal3, Metal4 in the densest 800 um window
     - 72.0, 71.9, 71.6%
     - 62.1, 61.9, 61.9%
   * - Metal2, Metal3, Metal4 in the sparsest 800 um window
     - 39.5, 36.7, 36.6%
     - 39.0, 36.1, 36.0%
   * - Metal2, Metal3, Metal4 over the die
     - 53.7, 51.5, 51.5%
     - 48.7, 46.8, 47.4%

Metal5 (29.6 to 48.5% a window, 37.0% over the die), TopMetal1 (42.0%) and
TopMetal2 (31.6%) did not change. Metal1 (37.2 to 42.7%, 40.0% over the
die), Activ (38.3%) and GatPoly (27.4%) come from the cells, the decap
above all, and get no fill. The window figures come from a script outside
the flow with windows of 800 um at a step of 400 um and the last window
flush with the die's edge. The deck's own density rules are run by
sign-off.

Results
-------

Global route leaves 2 gcell edges 2 tracks over their adjusted capacity,
both in the column and with free tracks, and 383 nets cross the column at
the die centre. Detailed routing starts with 119 violations and ends with
none after the second pass. The router's antenna check then finds 92 nets
over the ratio and mends them with 93 jumpers. The decap step places
186,714 decap and 5,348 fill cells.

.. list-table:: Final top, slow corner with 5% derates (flow constraints)
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Routed and extracted
   * - Setup WNS, TNS
     - +0.294, 0 ns
     - +0.501, 0 ns
     - +0.553, 0 ns
   * - Hold WNS, slow and fast
     - +0.238, +0.058 ns
     - +0.244, +0.065 ns
     - +0.238, +0.067 ns
   * - Insertion, slow
     - 2.62 to 3.30 ns
     - 2.44 to 3.12 ns
     - 2.45 to 3.14 ns
   * - Insertion, fast
     - 1.19 to 1.59 ns
     - 1.12 to 1.37 ns
     - 1.09 to 1.36 ns
   * - Skew, slow and fast
     - 0.62, 0.37 ns
     - 0.61, 0.24 ns
     - 0.65, 0.25 ns
   * - DAC output slack
     -
     -
     - +0.87 ns

Insertion and skew are taken over the top's registers and, through their
views, the partitions' own, with the late derate on the maximum and the
early one on the minimum (``final_clock.rpt``). They stay within 5.1 ns and
0.7 ns at both corners. The routed trunk is faster than its estimate, so
the partitions' registers now arrive at 2.746 ns, the control logic at
2.839 ns, the crossbar at 2.767 ns and the spare flops at 2.774 ns, while
the DAC bank, whose padding is made of delay cells next to the clock pin,
stays at 3.021 ns. That 0.28 ns is most of the skew.

Balancing the taps on a global route instead of the placement estimate was
tried on the same placement and dropped. The route estimate is closer for
the trunk but puts the control logic's and the spare flops' subtrees early,
so they were padded too far::

    clock report: slow: insertion 2.47 to 3.22 ns (limit 5.10), skew 0.72 ns (limit 0.70)
    [ERROR FLW-1061] clock insertion or skew over its limit at 1 corners

.. list-table:: Cells of the final top
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - Flops, with 7 lockup latches
     - 1,815
     - 114,051
   * - Logic
     - 4,007
     - 39,744
   * - Buffers and inverters
     - 1,599 and 2,211
     - 15,684 and 13,525
   * - Clock buffers, with the trunk and padding
     - 409
     - 6,688
   * - Hold buffers
     - 6
     - 76
   * - Tie cells
     - 84
     - 610
   * - Spare cells (102 groups)
     - 1,224
     - 13,880
   * - Antenna diodes
     - 1,037
     - 5,645
   * - Decap
     - 186,714
     - 2,358,615
   * - Fill cells
     - 5,348
     - 14,220
   * - Standard cells without decap and fill
     - 12,392
     - 209,903 (8.1% of the rows)

The die is 3561.6 x 1780.8 um (6.342 mm2). Every one of the 408,916
supply pins is on its net (``final_supply.rpt``), and the ten IR sources of
``signoff/riomar_eps.toml`` each lie on a TopMetal2 strap of their rail in
``final.def``.

Not checked here: the kit's DRC, LVS and density decks on ``final.gds``,
which sign-off runs, and flat timing across both levels with the
partition's extracted netlist, for which the partition's views stand in.
