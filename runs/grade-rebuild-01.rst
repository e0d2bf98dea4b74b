Releases 1.0 and 1.1 after the grade's changes
==============================================

The 2.4 GS/s grade changed scripts that releases 1.0 and 1.1 also run: the
top's power grid (``flow/riomar_eps/pdn.tcl``, strap widths from
``TOP_STRAP_WIDTH`` and ``TOP_TM1_WIDTH`` with 1.0's 14 and 12 um as
defaults), the clock balance (``CLOCK_DAC_BANK_EARLY``, 0 by default), the
metal fill (strap width and net list given per layout), the scan stitch
(an SRAM output register may not end a chain), the make rules of both
levels and the sign-off configurations (each top configuration names its
own partition macro and power workload). Each change keeps 1.0's value
where 1.0 gives none, so 1.0 and 1.1 must rebuild byte for byte.

A fresh clone of ``18bc5cc`` in a new folder, with an empty build folder,
ran ``make signoff-eps_part signoff-riomar_eps signoff-eco`` on 8 threads
beside other work (124 minutes)::

    SIGNOFF PASS eps_part: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS riomar_eps: 31 passed; not applicable: lock, frozen, rebuilt
    SIGNOFF PASS riomar_eps_eco: 32 passed; not applicable: lock, rebuilt

The synthesized and final netlists, final DEF and filled GDS of the
partition, the 1.0 top and the 1.1 top, and the partition's abstract and
slow timing view, are byte-identical to those of the declared release 1.1
(``runs/release-05.rst``).

The same clone was then brought to ``f515a94``, which adds the TopMetal1
width setting, and ``make final-riomar_eps views-eps_part`` rebuilt the
1.0 top from its floorplan. Its final DEF, netlist and GDS, and the
partition's DEF and GDS, are again byte-identical to release 1.1's.

The own checks of 1.0 and 1.1 (``make checks``, ``make checks-eco``) and
the hand-off were not run in this clone. The lock was not compared there,
since the clone has no locked files beside it.
