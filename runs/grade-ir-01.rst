Top supply drop of the grade
============================

The sign-off IR check holds the top's static drop to its share of 1.1% of
the supply on each rail, at 1.25 times the heavier workload, which is full
rate. Release 1.1 had 0.860% on ``VDD`` and 1.067% on ``VSS`` at
165.2 mW and 133.33 MHz. Drop is linear in current, so the plan estimated
1.067% x 1.125 = 1.20% on ``VSS`` at 150 MHz with the grid of 1.1.

Wider TopMetal2 straps
----------------------

The TopMetal2 straps are the top's supply pins, so the grade may widen them
only about their centrelines, with every 1.1 pin shape inside a grade pin
shape of the same net. The grid also draws a ``VDD`` strap in the channel
between the partition rows at y = 1186 um, half as wide as the others where
it fits and a quarter as wide where it does not. A floorplan of the grade's
top was made for each width, and the channel strap read from its DEF:

.. list-table::
   :header-rows: 1

   * - TopMetal2 straps
     - Channel strap
     - Covers 1.1's 7 um channel strap
   * - 14 um (1.1)
     - 7 um
     - yes
   * - 15 um
     - 7.5 um
     - yes
   * - 15.5 um
     - 3.87 um
     - no
   * - 15.8 um
     - 3.95 um
     - no
   * - 16 um
     - 4 um
     - no

A first layout with 16 um straps failed the abstract comparison on that
strap (``supply VDD TopMetal2 (1866.36 1182.5 3541.44 1189.5) of the
reference is not covered``), so the grade uses 15 um. Its whole sign-off
run of the top gave::

    FAIL  ir           1 of 2 items passed, 1092 s
            fail drop/VSS: 1.1553 % (at most 1.1), 13.9 mV at u_part1 (2742.84, 907.2)

with ``VDD`` at 11.2 mV (0.93%). The worst points are the middles of the
two south partitions (``u_part0`` 13.7 mV, ``u_part1`` 13.9 mV) and the
west half of the south strip (10 to 11 mV), against 7.5 to 7.8 mV over the
north pair. The south half is the farthest from both the north taps and
the two east taps of each rail, and reaches the north taps up the centre
column's TopMetal1 straps.

Wider TopMetal1 straps
----------------------

The top's TopMetal1 straps run north-south over its own rows, the south
strip and the centre column, and are no pins. They were widened from 12 to
16 um at the same pitch of 50.4 um and the same centrelines
(``TOP_TM1_WIDTH``), which leaves 9.2 um between neighbouring straps. A
layout of the top with 15 um TopMetal2 and 16 um TopMetal1 straps was built
in a scratch folder and given to ``signoff run signoff/riomar_eps_2g4.toml
--only power,ir``::

    PASS  power        5 of 5 items passed, 68 s
    figures: power_mw=185.27
    ir         pass  drop/VDD: 0.84967 % (at most 1.1), 10.2 mV at u_part0 (843.96, 907.2)
    ir         pass  drop/VSS: 0.98925 % (at most 1.1), 11.9 mV at u_part1 (2742.84, 907.2)

.. list-table::
   :header-rows: 1

   * - Grid
     - Power (mW)
     - ``VDD`` drop
     - ``VSS`` drop
   * - 1.1 at 133.33 MHz, 14 um TopMetal2, 12 um TopMetal1
     - 165.2
     - 0.860%
     - 1.067%
   * - Grade, 15 um TopMetal2, 12 um TopMetal1
     - about 185
     - 0.93%
     - 1.155%
   * - Grade, 15 um TopMetal2, 16 um TopMetal1
     - 185.3
     - 0.850%
     - 0.989%

The grade takes both (``flow/grade/riomar_eps.mk``). The partition's own
drop is 0.414% (``VDD``) and 0.376% (``VSS``) of its 0.5% share at 42.7 mW,
with its grid unchanged.

The scratch layout of the second row was built with the same flow and
settings as the grade's top, and the grade's own top was then built again
with the setting in its configuration; the figures of its whole sign-off
run are in ``runs/grade-signoff-01.rst``. Only the static drop was
checked; current density in the wider straps was not.
