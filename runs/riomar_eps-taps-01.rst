North supply taps
=================

.. image:: riomar_eps-taps-01.png
   :width: 640

The picture shows TopMetal2 (green outlines) and TopMetal1 (blue) of the
final GDS at the north edge from x = 1560 to 2010 um, with the partitions'
TopMetal2 fill (orange) at both sides. The ``VDD`` spur at x = 1660 um ends
on the ``VDD`` strap, and the ``VSS`` spur at x = 1906 um passes the cut
``VDD`` strap down to the ``VSS`` strap.

Cause
-----

The IR analysis took three taps per rail on the northernmost TopMetal2
straps, 31.2 um (``VDD``) and 72.8 um (``VSS``) inside the north edge. No
metal of the block reached them from the edge, so the chip could not feed
them.

Fix
---

``flow/riomar_eps/pdn_taps.tcl`` runs after the grid is built
(``POST_PDN_TCL``). It draws a TopMetal2 spur 14 um wide at each north tap,
from the edge down over the northernmost strap of its rail, with a pin box
2 um deep at the edge. Each ``VSS`` spur crosses the ``VDD`` strap, which is
cut with its pin boxes and TopMetal1 vias in a window of the layer's 2 um
spacing on each side of the spur. The script stops on a strap piece without
a via or narrower than 2 um, on metal of the other rail within the spacing
of a spur, and on a signal pin under a spur. ``power_taps.tcl`` now fails
when a north tap has no spur from the edge to a strap or no pin at the
edge.

The ``VSS`` spurs could not stand beside the ``VDD`` spurs at x = 593 and
2967 um. The partitions fill TopMetal2 from y = 1712.0 to 1731.6 um over
their whole width (tiles of 10 um every 13 um), which leaves no gap for a
spur and its 3 um fill spacing. They stand where no partition lies: at the
two die corners and east of the north pins. The centre ``VDD`` spur moved
west of the pins, which span x = 1690.56 to 1871.04 um.

.. list-table:: North spurs, 14 um wide
   :header-rows: 1

   * - Rail
     - Centres, x (um)
     - From y (um)
   * - ``VDD``
     - 593.0, 1660.0, 2967.0
     - 1735.58 to 1780.8
   * - ``VSS``
     - 9.0, 1906.0, 3552.6
     - 1694.0 to 1780.8

The ``VDD`` strap is left in two pieces, x = 18.0 to 1897.0 and 1915.0 to
3543.6 um, both on the partitions' pin vias. None of the spur windows held a
via. The north taps of ``signoff/riomar_eps.toml`` now lie on the spurs
5 um inside the edge, and the east taps are unchanged.

Two bad inputs were tried. A ``VSS`` tap at x = 1780 um stops the grid
script with ``[ERROR FLW-1045] pin rst_n lies under the VSS spur at x
1773.00``, after it removed the ``VDD`` via in that window. The tap report
with the ``VSS`` taps at the old positions stops with ``[ERROR FLW-1032] no
VSS spur from the north edge to a strap at x = 593 um``.

Results
-------

The top was rebuilt from its floorplan in about 6 minutes. The spurs, pins
and the cut strap are in the final DEF, and the final GDS has the six spurs,
their pins and their labels, with no partition fill within 3 um of any
TopMetal2 of the top. The top does not fill TopMetal2 itself. Detailed
routing ended with 0 violations after the fourth pass, and the timing is
as before (slow setup +0.576 ns, hold +0.238 and +0.072 ns).

IR drop was taken as in ``riomar_eps-grid-01``, with the partitions at
38.0 mW each (``power.macro_mw``) in a copy of the sign-off configuration,
165.2 mW in all::

    FAIL  ir           1 of 2 items passed, 660 s
            fail drop/VSS: 1.1558 % (at most 1.1), 13.9 mV at u_part1 (2742.84, 907.2)

.. list-table:: Worst static drop, partitions at 38.0 mW each
   :header-rows: 1

   * - Taps
     - VDD
     - VSS
   * - On the straps (``riomar_eps-signoff-02``)
     - 0.747%
     - 0.936%
   * - On the spurs
     - 0.81% at ``u_part0``
     - 1.16% at ``u_part1``

``VSS`` now misses its 1.1% budget. Its north taps sit at the ends of the
strap at y = 1701 um and east of the pins, far from the middle of each
north partition, and the drop is 13.6 to 13.9 mV at ``u_part0``,
``u_part1`` and the foot of the column alike. Two ``VDD`` taps keep their
x and the centre one moved 120 um west, and ``VDD`` rises by 0.06 points.

Holding ``VSS`` to its budget needs its north taps back over the
partitions, for example at x = 640 and 2921.6 um, which are the same point
of the partition in ``u_part2`` and in the mirrored ``u_part3``. The
partition's TopMetal2 fill must then leave a lane of 20 um there (the spur
and 3 um on each side), which ``flow/common/metal_fill.py`` does not do
today, and the partition's GDS and its DRC have to be redone. This was not
built, so its drop is not known. The 0.94% of the taps on the strap is its
floor, and a 14 um spur 87 um long adds about 6 squares of TopMetal2 in
series with each tap.

The sign-off configuration itself, without ``power.macro_mw``, counts the
partitions by their Liberty views (13.0 mW) and passes at 0.29% and 0.40%.

The run of the sign-off configuration on the rebuilt top
(``--only grid,ir,power,drc,lvs``) gave::

    PASS  power        5 of 5 items passed, 101 s
    PASS  grid         7 of 7 items passed, 239 s
    PASS  ir           2 of 2 items passed, 476 s

Its density deck found no marker. The kit's main deck, three of its extra
rule decks and LVS had not ended after 40 minutes on four threads.

Not checked
-----------

DRC (apart from density) and LVS of this layout are not known. The whole
sign-off was not run. The partition's fill was not changed, so the ``VSS``
budget stays open. The grid script cannot see the partition's fill, so it
does not stop a ``VSS`` spur placed over a partition.
