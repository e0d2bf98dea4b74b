Partition sign-off with the design's faults and the area goal
=============================================================

The locked limits now hold the partition to its outline at RTL freeze
(``die_area_um2`` at most 876,600 um2), and the partition's configuration
plants two faults of the phase-word convention (``runs/faults-01.rst``).
The partition was then run twice with ``--record``, each time on 8
threads.

The first run (layout of commit ``ef0ceb8``, netlist and DEF byte-identical
to ``eps_part-signoff-03``) took 16 minutes and passed. The top's north
supply taps then became TopMetal2 spurs (``riomar_eps-taps-01``), and a
``VSS`` spur crosses the partition's TopMetal2 fill band over ``u_part2``
and ``u_part3``. The partition therefore keeps its TopMetal2 fill out of a
box at x = 608.84 to 630.84 um, y = 470.0 to 544.32 um
(``flow/eps_part/metal_fill.json``)::

    metal fill: TopMetal2 keeps out of 13 lanes, 46.6% of the die left free
    metal fill: TopMetal2 3073 shapes, density 29.3%

Only the GDS changed (two TopMetal2 fill tiles fewer); the netlist and DEF
are those of the first run. The second run, at commit ``f7a6e00``, took 11
minutes and ended::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 27 s
    SIGNOFF PASS eps_part: 30 passed; not applicable: frozen, rebuilt, levels, record

Both planted faults were caught by the testbench::

    faults pass  phase_to_edge: caught by bench:run/test=workload: BENCH FAIL dac_data mismatch at cycle 20411 ...
    faults pass  edge_instant_owner: caught by bench:run/test=workload: BENCH FAIL dac_data mismatch at cycle 21269 ...

Results
-------

Every figure written to ``runs/signoff.csv`` equals that of
``eps_part-signoff-03``, so the file did not change.

.. list-table::
   :header-rows: 1

   * - Check
     - ``eps_part-signoff-03``
     - This run
   * - Verdict
     - PASS, 29 passed
     - PASS, 30 passed (goals and faults added)
   * - Die area
     - 876,573 um2, no goal
     - 876,573 um2, at most 876,600
   * - Setup, slow
     - +0.801 ns
     - +0.801 ns
   * - Hold, fast
     - +0.061 ns
     - +0.061 ns
   * - IR drop at 38.01 mW, VDD and VSS
     - 0.358%, 0.323%
     - 0.358%, 0.323% (at most 0.5%)
   * - TopMetal2 density
     - 29.32%
     - 29.29%, deck clean
   * - DRC, LVS
     - clean
     - clean
   * - Placed cells
     - 18,242
     - 18,242

What was not run: the partition's GDS was not rerun through the top's
flat checks at this step; ``make checks`` follows the top's run.
