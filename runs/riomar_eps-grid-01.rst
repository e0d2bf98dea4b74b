Top level supply grid and IR drop
=================================

The top's share of the IR budget is 1.1% per rail at the simulated power
of the heavier workload, measured with the five taps per rail of
``signoff/riomar_eps.toml`` as the only sources. The sign-off IR check takes
a partition's power from its Liberty view unless ``power.macro_mw`` gives
it, and the view carries almost none. Its first run of the routed top
therefore saw 13.1 mW and a drop of 0.35% (VDD) and 0.30% (VSS), which
leaves out the current that the four partitions draw through the top's
straps. All figures below were taken with the partition's own power on the
steady full-rate window, 38.0 mW each (``macro_mw.eps_part = 38.0``, 165 mW
in all), in a copy of the sign-off configuration.

Cause and fix
-------------

With the first grid the south pair of partitions sagged to 2.02% on VDD::

    Net              : VDD
    Total power      : 1.65e-01 W
    Worstcase IR drop: 2.42e-02 V
    Percentage drop  : 2.02 %

The drop builds up down the centre column. The only TopMetal1 over the top
is in its own rows, so the south pair is fed from the north taps through
the column's 2.2 um TopMetal1 straps (0.30% at the north edge, 1.95% at the
height of the south pair), and from the east taps along single TopMetal2
straps. The VSS east taps happen to lie on straps over the south pair, the
VDD ones do not, hence 2.02% against 1.15%.

The TopMetal1 straps were 2.2 um wide because each cell rail joined them
through a via stack as wide as the strap, which closed Metal2 to Metal5 in
the column. The stacks are now held to two columns of cuts
(``add_pdn_connect -max_columns 2``), and the straps widened. The
TopMetal2 pitch also had to change: at 75.6 um the two rows of partitions
see the straps at different heights, which leaves the partitions no room
for the TopMetal2 fill that they need at their own level. At 83.16 um the
rows lie seven pitches apart. Each variant was run through routing on the
same netlist and then through the IR check.

.. list-table:: Worst static drop, partitions at 38.0 mW each
   :header-rows: 1

   * - Grid
     - TopMetal1 straps
     - TopMetal2 straps
     - VDD
     - VSS
   * - First
     - 2.2 um every 50.4 um
     - 12 um every 75.6 um
     - 2.02%
     - 1.15%
   * - A
     - 6 um
     - 20 um every 75.6 um
     - 0.97%
     - 0.67%
   * - B
     - 10 um
     - 24 um every 75.6 um
     - 0.77%
     - 0.64%
   * - C, kept
     - 12 um
     - 14 um every 83.16 um
     - 0.75%
     - 0.94%
   * - C with a core ring of 6 um, north taps on the ring
     - 12 um
     - 14 um every 83.16 um
     - 1.44%
     - 1.55%

B met the budget too, but its 24 um straps cover 63% of TopMetal2 and
leave no lane for the partitions' fill. C covers 34% of TopMetal2 and 48%
of TopMetal1 over the top's rows. In C the VSS worst point lies in the
control logic at the foot of the column, which draws the most current of
the top's own cells.

The taps must move with the straps. ``power_taps.rpt`` now gives, for the
configuration's ``[power]`` sources (x unchanged):

.. list-table:: Taps on the new straps
   :header-rows: 1

   * - Rail
     - North edge (three taps)
     - East edge (two taps)
   * - VDD
     - y = 1742.58
     - y = 578.34 and 1160.46
   * - VSS
     - y = 1701.0
     - y = 619.92 and 1202.04

Results
-------

The kept grid routes as before: 2 gcell edges 2 tracks over their
adjusted capacity at global route, detailed routing clean after the fourth
pass, 79 nets mended for antennas with 81 jumpers. The final top in the
flow, slow corner with 5% derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS
     - +0.576 ns, 0
   * - Hold WNS, slow and fast
     - +0.238, +0.072 ns
   * - Insertion, slow and fast
     - 2.44 to 3.14 ns, 1.08 to 1.37 ns
   * - Skew, slow and fast
     - 0.66, 0.27 ns
   * - Standard cells, area
     - 12,334, 208,153 um2 (8.1% of the rows)
   * - Decap, fill cells
     - 186,873, 5,399
   * - Spare distance, edge diodes
     - farthest cell 126.8 um, every pin and gate within 14.1 um of a diode

Not checked here: the drop at 1.25 times the power, which the limit
already allows for, and current density, which sign-off does not judge.
The partitions' own TopMetal2 fill for the new pitch is not yet in their
GDS.
