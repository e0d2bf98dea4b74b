Top level spare cells
=====================

.. image:: riomar_eps-spares-01.png
   :width: 640

Spare groups are added to the placed top by the top's own spare script of
that run, since merged into ``flow/common/spare_cells.tcl`` with the
partition's, after detailed placement and before
the clock tree. Each group holds two NAND2, two NOR2, two inverters, a
two-input multiplexer and one ``sg13g2_dfrbpq_1``, with four tie cells. The
gate inputs are tied low, the flop's D low and its reset high. The gates,
their ties and their tie nets are ``dont_touch``, the flop is not, and the
groups are created after the scan chains are stitched, so no spare is on a
chain. The flops are clocked from ``clk`` and hang on a clock tap of their
own (``clock_tap_spare``), so that their spread over the die does not
stretch the control logic's subtree.

The partition's script merges touching rows into one bounding box. At the
top the south strip, the column and the channel touch, and their box would
cover the partitions, so the top's script cuts the rows into rectangles of
equal span instead::

    spare cells: region 0 at 20.16 18.90, 3521.28 x 612.36 um, 18 x 4 groups, step 195.6 x 153.1 um, 124.2 um to the farthest point
    spare cells: region 1 at 1635.36 631.26, 290.88 x 551.88 um, 2 x 3 groups, step 145.4 x 184.0 um, 117.3 um to the farthest point
    spare cells: region 2 at 20.16 1183.14, 3521.28 x 30.24 um, 18 x 1 groups, step 195.6 x 30.2 um, 99.0 um to the farthest point
    spare cells: region 3 at 1635.36 1213.38, 290.88 x 548.10 um, 2 x 3 groups, step 145.4 x 182.7 um, 116.8 um to the farthest point
    spare cells: 102 groups

Cause and fix
-------------

In the first run nine groups of the strip fell inside the control logic's
placement region. Cells outside a region's group are kept out of it, so
the legalizer moved their cells up to 232 um away, and the middle of the
strip lost its spares (``spares_place.rpt``)::

    standard cells 10735, farthest 313.7 um (u_cfg_xfer.commit_level\[13\]$_DFFE_PP0P_), limit 150 um
    cells beyond the limit 2652, list faults 0

A group whose node lies in a placement region now joins that region's
group, and stays where it was put.

.. list-table:: Spare distance after placement
   :header-rows: 1

   * - Run
     - Largest move in legalization
     - Farthest cell from a group
     - Cells beyond 150 um
   * - Groups outside the regions
     - 231.7 um
     - 313.7 um
     - 2,652
   * - Groups joined to their region
     - 19.3 um
     - 122.5 um
     - 0

Results
-------

The list (``build/riomar_eps/spares_final.txt``, copied for hand-off to
``build/riomar_eps/views/riomar_eps_spares.txt``) holds 1,224 cells in 102
groups. ``spare_distance.tcl`` holds the list to the final database, checks
that every group has each kind of cell with every input tied, and measures
every standard cell, decap and fill included::

    groups 102, listed cells 1224
    standard cells 204454, farthest 127.0 um (DECAP_0_4483), limit 150 um
    cells beyond the limit 0, list faults 0

The supply check (``flow/common/supply_check.tcl``) runs in the spare step
after ``global_connect`` and finds every supply pin on its net (21,478 pins
after placement, 408,916 in the final database). Run on a database whose
spares were added without ``global_connect``, it fails with 436 pins off
their supply.

Not checked here: whether the spare flops are reachable for a metal-only
change in every region, which depends on the free tracks above each group.
