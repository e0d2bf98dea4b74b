Partition sign-off pass
=======================

The partition was rebuilt from the RTL on 8 threads with TopMetal2 fill
between the top's straps (``eps_part-fill-02``), the merged scan and spare
scripts and the strengthened bench, and signed off with
``make signoff-eps_part`` at commit ``80e0c65``. The whole run took 13
minutes on 8 cores and ended::

    SIGNOFF PASS eps_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Cause and fix
-------------

The first run of the day, on the same layout with the old bench, failed
only because the pending row for TM2.c no longer matched anything::

    FAIL  drc          3 of 4 items passed, 1117 s
            fail pending/rule/TM2.c: nothing fails under the pending row eps_part:drc:rule/TM2.c: remove the row

The top's TopMetal2 straps are now 14 um wide every 83.16 um, so both rows
of partitions see them in the same 13 lanes, and the fill script places
3,075 TopMetal2 tiles between the lanes::

    metal fill: TopMetal2 straps of the top 14 um wide every 41.58 um, partition rows at y 635.04 and 1217.16, 582.12 um or 14.000 steps apart
    metal fill: TopMetal2 keeps out of 13 lanes, 46.7% of the die left free
    metal fill: TopMetal2 3075 shapes, density 29.3%

The kit's density deck then reads::

    TopMetal2  Density % = 29.32%  [Min = 25.00%,  Max = 70.00%]

The row was removed from ``signoff/pending``. The rebuilt partition's
``final.def`` is byte-identical to the one of the first run, so the flow
script merge changed nothing in the layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``eps_part-signoff-01``)
     - This run
   * - Verdict
     - FAIL, drc (TM2.c) and record
     - PASS
   * - Setup, slow
     - +0.801 ns
     - +0.801 ns (``rst_n`` to the lane clock gate)
   * - Hold, all corners
     - +0.061 ns
     - +0.061 ns
   * - Port register skew, slow
     - 0.039 ns
     - 0.039 ns (at most 0.5)
   * - Power, steady full-rate window, typical
     - 38.0 mW
     - 38.01 mW
   * - IR drop
     - VDD 0.358%, VSS 0.323%
     - VDD 0.358%, VSS 0.323% (at most 0.5%)
   * - DRC
     - TM2.c
     - clean, 862 rules and density
   * - LVS
     - clean
     - clean, 39,972 instances, 18,536 nets, 242 ports
   * - Coverage, lines and branches
     - 292/294, 90/91
     - 294/294, 91/91
   * - Mutants, all and control
     - 26/30, 18/20
     - 29/30, 19/20

The remaining partition survivors are ``go`` left without a reset (#5),
which the start engine's own reset holds at 0 through every reset, and
``go`` stuck at 0 while stopping (#100), where a start reaches the partition
exactly when the stop ends and both branches clear the stop.

Open
----

Nothing at this level. The run gives the top's ``levels`` and ``lvs``
checks their record of this GDS.
