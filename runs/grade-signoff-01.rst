Sign-off of the 2.4 GS/s grade
==============================

.. image:: grade-signoff-01.png
   :width: 400

Both levels of the grade were built with ``make grade-views-eps_part
grade-final-riomar_eps`` from the files of ``f515a94`` and signed off with
``signoff run signoff/eps_part_2g4.toml --record`` and then
``signoff run signoff/riomar_eps_2g4.toml --record``, on 7 and 10 threads
beside other work. The picture is the grade's top, which looks as 1.1 does
at this scale::

    SIGNOFF OPEN eps_part_2g4 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN riomar_eps_2g4 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, record

Every check that judges the layout, the timing, the power grid and the
drawn GDS passed at both levels. What stays open is the testbench: two of
its twelve runs fail at 6.666 ns on the testbench's own checks
(``runs/grade-bench-01.rst``), in RTL and gate-level simulation alike, and
coverage and mutants cannot be measured while a run fails. The top's
``levels`` check is open because the partition's run is. Each of these
stands in ``signoff/pending`` with its reason::

    OPEN  bench        13 of 15 items passed (partition), 15 of 17 (top)
          fail run/test=tail_stop,period_ns=6.666: BENCH FAIL restart with start held, W 18: sample 0 at cycle 29482, expected 29481 for the stop at run cycle 143
          fail run/test=mbist,period_ns=6.666: BENCH FAIL bench error: the engine was seen stopping at run cycle 244, too close to the fall at run cycle 238
    OPEN  levels       fail eps_part: build/signoff/eps_part_2g4/report.json says OPEN

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Partition
     - Top
     - Release 1.1 at 7.5 ns (partition; top)
   * - Setup, slow, worst mode
     - +0.654 ns (``edge_valid`` of lane 0)
     - +0.634 ns (``dac_data[71]``)
     - +0.801; +0.512 ns
   * - Hold, fast
     - +0.101 ns (``cfg_data_in[30]``)
     - +0.073 ns (TAP reset synchronizer)
     - +0.061; +0.067 ns
   * - ``start`` to its register, slow
     - 
     - +1.155 ns
     - +1.250 ns
   * - Power at full rate
     - 42.70 mW
     - 185.27 mW
     - 38.01; 165.2 mW
   * - Static drop, ``VDD`` / ``VSS``
     - 0.414% / 0.376% (share 0.5%)
     - 0.850% / 0.989% (share 1.1%)
     - 0.358 / 0.323%; 0.860 / 1.067%
   * - Clock at the port registers
     - 
     - DAC bank 2.331 to 2.439 ns, 0.108 ns from the mean (at most 0.5)
     - 
   * - Placed cells
     - 18,398
     - 12,444
     - 18,242; 12,334
   * - Die area
     - 876,573 um2 (goal 876,600)
     - 6,342,497 um2 (goal 6,342,500)
     - the same
   * - DRC with density, LVS, antenna
     - clean
     - clean, 204,474 instances compared
     - clean

The partition's worst path is the lane's edge flag from the width register,
and the accumulator, the residual sum and the SRAM read all close with
more slack, so no RTL change was needed for timing. The partition's
``rst_n`` keeps +0.763 ns of recovery with its 3.6 ns top-side budget. The
DAC bus is the top's worst path: the bank's clock arrives at about 2.4 ns,
and the bank launches to the pins in about 0.78 ns.

The run rows are in ``runs/signoff.csv`` under ``eps_part_2g4`` and
``riomar_eps_2g4``. The own checks of the same layouts are in
``runs/grade-checks-01.rst``, the grid in ``runs/grade-ir-01.rst``.

Not run
-------

Both runs compared the locked files and passed ``lock``, but they were made
in the development build. No clean rebuild of release 1.2 from a fresh
clone has been made yet.
