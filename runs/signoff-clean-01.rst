Sign-off from an empty build folder
===================================

``make signoff`` was run at commit ``8783c43`` with the build folder empty,
on 8 threads (the default). It synthesized, placed, routed and filled both
levels, wrote the partition's views, ran ``signoff`` on the partition and
then on the top, and ran the project's checks. It took 63 minutes and
ended::

    SIGNOFF PASS eps_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS riomar_eps: 31 passed; not applicable: frozen, rebuilt, faults
    checks: all 8 checks passed

The record check of both levels passed against ``runs/signoff.csv`` (20 and
21 figures). The synthesized netlists and final DEFs of both levels are
byte-identical to those of ``eps_part-signoff-03`` and
``riomar_eps-signoff-02``, so their figures stand for this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Top setup, slow
     - +0.250 ns
   * - Top hold, fast
     - +0.067 ns
   * - Flat timing
     - worst setup +0.250 ns (func, slow), worst hold +0.061 ns (func, fast)
   * - Flat clock tree
     - 3.157 ns and 0.351 ns (slow), 1.400 ns and 0.177 ns (fast), 9,107 pins
   * - Scan shift
     - partition 971 and 970 flops; top 8 chains, 9,502 flops
   * - Reset, four-state
     - no output unknown in 64 (partition) and 256 (top) cycles
   * - MBIST from the TAP, final netlist
     - all 16 SRAMs pass
   * - Power, full rate and scan shift, typical
     - partition 33.88 and 7.37 mW, top 144.53 and 34.93 mW
   * - Decap, utilization
     - every free row site covered; partition 0.520 after the scan swap

Not covered: a checkout in another folder gave the top a different netlist
(``tools/README.rst``), so this result holds for a checkout at the same
path. The sign-off command's ``faults`` check has no project fault listed.
