Fill kept away from 23 partition nets
=====================================

``runs/fill-bound-01.rst`` found 14 setup endpoints in each partition that
grounded fill drawn beside, over and under their wires could push 424.6 ps
past their slack. Its proposed fix was taken. The partition's fill now keeps
2 um away from the wires of 23 nets, on each net's own layer and on the
filled layers over and under it. The nets are listed with the reason in
``flow/eps_part/fill_keep_out.txt``, ``flow/eps_part/metal_fill.json`` names
the list and the distance, and the fill script reads the nets' wires from
the final DEF (``checks/net_shapes.tcl``). It fails if a listed net has no
wire, since the names belong to this layout's synthesis.

Only the partition's GDS changed, and with it the top's, which merges it.
The DEFs, netlists, parasitics and timing views are those of 1.0.

The fill step reported::

    metal fill: keeps 2 um away from 23 nets of flow/eps_part/fill_keep_out.txt
    metal fill: Metal2 16207 shapes, density 38.2%
    metal fill: Metal3 11076 shapes, density 36.4%
    metal fill: Metal4 13112 shapes, density 40.6%
    metal fill: Metal5 12376 shapes, density 36.4%
    metal fill: TopMetal1 3261 shapes, density 42.7%

``make fill-bound`` on the new GDS, 6 minutes on 4 threads::

    fill-bound: PASS 243098 endpoints in 18 runs, least slack left 10.4 ps (eps_part-func-fast u_output.foreign[50]$_DFF_PN0_/D, all nets, 123.0 ps before)

.. list-table::
   :header-rows: 1

   * - Least slack left (ps)
     - Before
     - After
   * - Partition, setup, ``func`` and ``bist``
     - -424.6
     - +22.5 (``g_lane[2].u_lane.rise_time[35]``)
   * - Partition, hold
     - +11.5
     - +10.4 (``u_output.foreign[50]``, behind an input port)
   * - Top, setup
     - +30.9
     - +30.9 (``u_phase_init.cfg_data[4]``)
   * - Top, hold
     - +18.4
     - +18.4
   * - Flat, setup, ``func`` and ``bist``
     - -424.6
     - +22.5
   * - Flat, hold
     - +18.4
     - +18.4

The least hold slack left at the partition's input ports, 10.4 ps, rests on
the budget at the partition's pins; in flat timing the same registers keep
+18.4 ps or more. Metal3 and Metal5 keep 1.4 points over their least
density of 35%. The sign-off of both levels and of release 1.1 on the new
GDS, DRC and density included, is that of ``runs/release-03.rst``.
