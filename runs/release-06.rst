Release 1.2
===========

.. image:: release-06.png
   :width: 400

Release 1.2 was built from commit ``9310c91`` in a fresh clone in a new
folder (``/var/cache/riomar/release6/riomar-eps``), with ``build`` linked to
an empty folder and the locked limits, testbench, model and patches beside
the clone, so that the lock check compared them. Every layout was built on
8 threads. The picture is the grade's top from this build.

The steps were those of ``make signoff SIGNOFF_FLAGS=--release`` followed
by ``make handoff``. ``make signoff`` ran from 11:53 to 14:06 (UTC) through
the partition, the top of 1.0 and their own checks. To finish within the
working day, it was then stopped between steps and the rest ran as two
chains side by side in the same clone, each a sequence of the same make
targets that ``make signoff`` calls::

    make signoff-eco SIGNOFF_FLAGS=--release; make checks-eco      # 102 minutes
    make signoff-2g4 SIGNOFF_FLAGS=--release; make checks-2g4      # 117 minutes
    make handoff                                                   # 19 minutes

The grade's two layouts had been built beforehand in the same clone by
``make grade-views-eps_part grade-final-riomar_eps`` (15 minutes, beside
the partition of 1.0), so ``signoff-2g4`` found them up to date.

Verdicts
--------

::

    SIGNOFF PASS eps_part: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS riomar_eps: 32 passed; not applicable: frozen, rebuilt
    checks: all 11 checks passed
    SIGNOFF PASS riomar_eps_eco: 33 passed; not applicable: rebuilt
    checks: all 11 checks passed
    eco spares: PASS 9 spares used, 102 of 102 groups keep an unused cell, group reach 121.8 um within 150 um
    eco tracks: PASS 16 groups over 6 layers in build/eco/checks/tracks.rpt
    SIGNOFF FAIL eps_part_2g4 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL riomar_eps_2g4 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt
    checks: all 11 checks passed
    handoff: 76 files in build/handoff
    handoff: 76 files in build/2g4/handoff
    abstract: PASS outline and 270 of 270 signal pins with 270 shapes identical, 137 of 137 supply shapes covered (0 by the union), 10 of 10 taps on their rails
    abstract-faults: all 2 faults caught

Releases 1.0 and 1.1 signed off again with the release bars, now with the
lock compared (``lock`` passed at every level, where the earlier release
runs had no locked files beside them). The record check found every figure
of all five configurations within its bound of ``runs/signoff.csv``.

The grade fails the release bar, which allows nothing open, on the rows
of ``signoff/pending`` and on nothing else. Two of the twelve runs of the
locked testbench fail at 6.666 ns on the testbench's own checks, in RTL
and in both gate-level netlists, exactly as in ``runs/grade-bench-01.rst``::

    FAIL  bench        13 of 15 items passed
          fail run/test=tail_stop,period_ns=6.666: BENCH FAIL restart with start held, W 18: sample 0 at cycle 29482, expected 29481 for the stop at run cycle 143
          fail run/test=mbist,period_ns=6.666: BENCH FAIL bench error: the engine was seen stopping at run cycle 244, too close to the fall at run cycle 238
    FAIL  gatesim      20 of 24 items passed
    FAIL  levels       0 of 1 items passed

Coverage and mutants are not measured while a run fails, and the top's
``levels`` check follows the partition's verdict. Every check that judges
the grade's layout, timing, grid and GDS passed at both levels: ``drc``,
``lvs``, ``antenna``, ``routing``, ``ir``, ``slack``, ``electrical``,
``clocks``, ``sdc``, ``equiv``, ``crossings``, ``goals`` and ``faults``.

The hand-off of 1.1 and of the grade each has 76 files. Every plain
constraint check of the hand-off came within 0.008 ps of sign-off (1.1)
and 0.004 ps (grade), and the grade's abstract fits 1.1's place.

Figures
-------

Every figure equals that of the development build of the same layouts
(``runs/grade-signoff-01.rst``, ``runs/eco-signoff-01.rst``,
``runs/eps_part-signoff-04.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``eps_part``
     - ``riomar_eps_eco`` (1.1)
     - ``eps_part_2g4``
     - ``riomar_eps_2g4``
   * - Setup, slow, worst mode
     - +0.801 ns
     - +0.512 ns
     - +0.654 ns
     - +0.634 ns
   * - Hold, fast
     - +0.061 ns
     - +0.067 ns
     - +0.101 ns
     - +0.073 ns
   * - Power at full rate
     - 38.01 mW
     - 165.23 mW
     - 42.70 mW
     - 185.27 mW
   * - Worst static drop
     - 0.358%
     - 1.067%
     - 0.414%
     - 0.989%
   * - Placed cells
     - 18,242
     - 12,334
     - 18,398
     - 12,444

The own checks of the grade gave a flat worst setup of +0.634 ns and hold
of +0.073 ns, insertion and skew of 2.794 and 0.347 ns at slow, 1.818 and
0.282 ns at typical and 1.265 and 0.224 ns at fast, the MBIST pass on all
16 SRAMs of the final netlist at 6.666 ns, and a fill bound that leaves
14.2 ps (``edge_valid`` of lane 0, at slow). Those of 1.0 and 1.1 gave
+0.513 and +0.061 ns flat, 3.161 and 0.354 ns at slow, and a fill bound
that leaves 10.4 ps, as in ``runs/release-05.rst``.

What was not run or not compared
--------------------------------

* The build folders of the earlier releases were no longer on the machine,
  so the netlists, DEFs and GDS of this build were not compared byte for
  byte with those of ``runs/release-05.rst``. The sign-off figures above
  and the record check agree with them in every recorded figure.
* ``make signoff`` did not run as one command from start to end, as
  described above. Its steps and their order within each level are those
  of the Makefile.
* The partition's timing views were written one corner a session, as the
  rules have always done; the fast view's ``sample_out`` clock-to-output
  is 0.76 to 1.29 ns against 1.75 to 3.05 ns in the slow view, so it
  carries no slow delays.
