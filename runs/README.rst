Runs
====

Each run that decided something has a record beside this page. Timing is
the slow corner with 5% derates and 0.22 ns setup uncertainty; hold is the
worse of the slow and fast corners. Figures marked *flow* come from the
flow's own reports, the others from ``signoff``. Area is the standard-cell
area, and the die area where a run reached GDS.

.. list-table::
   :header-rows: 1
   :widths: 20 10 11 9 6 9 10 8 17

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - ``eps_part-synth-01``
     - partition
     - placement
     - +0.205 flow
     - 0
     - -0.606 flow, before the tree
     - 
     - 
     - 269,141 cells
   * - ``eps_part-route-01``
     - partition
     - detailed route
     - +0.726 flow
     - 0
     - +0.089 flow
     - 1 track, 1 edge
     - 0 router
     - 279,311 cells
   * - ``eps_part-fill-01``
     - partition
     - filled GDS
     - 
     - 
     - 
     - 
     - fill rules, then TM2.c only
     - 
   * - ``eps_part-views-01``
     - partition
     - views
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``eps_part-signoff-01``
     - partition
     - sign-off
     - +0.801
     - 0
     - +0.061
     - 
     - 1 (TM2.c)
     - 876,573 die
   * - ``eps_part-signoff-02``
     - partition
     - sign-off, power and IR
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``riomar_eps-place-01``
     - top
     - placement
     - +0.111 flow
     - 0
     - +0.072 flow
     - 3 tracks, 3 edges
     - 
     - 179,588 cells
   * - ``riomar_eps-cts-01``
     - top
     - clock tree
     - +0.351 flow
     - 0
     - +0.063 flow
     - 
     - 
     - 187,297 cells
   * - ``riomar_eps-spares-01``
     - top
     - placement with spares
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``riomar_eps-route-01``
     - top
     - filled GDS
     - +0.553 flow
     - 0
     - +0.067 flow
     - 2 tracks, 2 edges
     - 0 router
     - 6,342,497 die
   * - ``eps_part-fill-02``
     - partition
     - DRC trial with TopMetal2 fill
     - 
     - 
     - 
     - 
     - 0 (trial grid)
     - 
   * - ``riomar_eps-grid-01``
     - top
     - filled GDS, grid trials
     - +0.576 flow
     - 0
     - +0.072 flow
     - 2 tracks, 2 edges
     - 0 router
     - 6,342,497 die
   * - ``eps_part-signoff-03``
     - partition
     - sign-off, PASS
     - +0.801
     - 0
     - +0.061
     - 1 track, 1 edge
     - 0
     - 876,573 die
   * - ``riomar_eps-signoff-01``
     - top
     - sign-off, PASS
     - +0.512
     - 0
     - +0.067
     - 2 tracks, 1 edge
     - 0
     - 6,342,497 die
   * - ``riomar_eps-signoff-02``
     - top
     - sign-off, PASS, checks pass
     - +0.250
     - 0
     - +0.067
     - 2 tracks, 1 edge
     - 0
     - 6,342,497 die
   * - ``signoff-clean-01``
     - both
     - ``make signoff`` from an empty build folder, PASS
     - +0.250
     - 0
     - +0.061 flat
     - 2 tracks, 1 edge
     - 0
     - 6,342,497 die
   * - ``build-path-01``
     - both
     - placement, in four folders on 4 threads
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 14,758 and 7,463 cells, every netlist and DEF equal
   * - ``handoff-01``
     - both
     - hand-off views of the signed-off layouts
     - +0.247 from views (top, slow)
     - not timed
     - +0.082 from views (partition, fast)
     - not routed
     - not run
     - views only
   * - ``faults-01``
     - both
     - planted design faults, 6 of 6 caught
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - sources only
   * - ``riomar_eps-coupling-01``
     - both
     - flat timing with the coupling bound
     - +0.250
     - 0
     - +0.025 with the bound
     - not routed
     - not run
     - no top signal wire over a partition
   * - ``riomar_eps-taps-01``
     - top
     - filled GDS, IR fails on VSS
     - +0.576 flow
     - 0
     - +0.072 flow
     - 2 tracks, 1 edge
     - 0 router
     - 6,342,497 die
   * - ``eps_part-signoff-04``
     - partition
     - sign-off with goals and faults, PASS
     - +0.801
     - 0
     - +0.061
     - 0
     - 0
     - 876,573 die
   * - ``riomar_eps-signoff-03``
     - top
     - sign-off with the DAC bus from the pin and the north spurs, PASS
     - +0.512
     - 0
     - +0.067
     - 2 tracks, 1 edge
     - 0
     - 6,342,497 die
   * - ``release-01``
     - both
     - fresh clone, ``make signoff`` with the release bars and ``make handoff``, PASS
     - +0.512
     - 0
     - +0.061 flat
     - 2 tracks, 1 edge
     - 0
     - 6,342,497 die
   * - ``release-02``
     - both
     - fresh clone of the release commit ``11ab509``, same as ``release-01``, PASS
     - +0.512
     - 0
     - +0.061 flat
     - 2 tracks, 1 edge
     - 0
     - 6,342,497 die
   * - ``fill-bound-01``
     - both
     - level and flat timing with the fill bound, FAIL
     - -0.425 with the bound (partition ``u_residual``)
     - -3.080 with the bound (partition)
     - +0.012 with the bound
     - not routed
     - not run
     - fill on Metal2 to TopMetal1, none on Metal1
   * - ``fill-bound-02``
     - partition
     - fill kept 2 um from 23 nets, fill bound PASS
     - +0.023 with the bound
     - 0
     - +0.010 with the bound
     - 
     - 
     - fill only
   * - ``release-03``
     - both
     - release 1.0.1, fresh clone of ``330af40``, ``make signoff`` with the
       release bars and ``make handoff``, PASS
     - +0.512
     - 0
     - +0.061 flat
     - 2 tracks, 1 edge
     - 0
     - 6,342,497 die
   * - ``release-04``
     - both, and 1.1
     - fresh clone of ``8be8052``, all three sign-offs PASS with the release
       bars, fill bound FAIL on the top of 1.1
     - +0.512
     - 0
     - +0.061 flat
     - 32 nets rerouted
     - 0
     - 6,342,497 die
   * - ``release-05``
     - both, and 1.1
     - release 1.1, fresh clone of ``56c8fe6``, all three sign-offs PASS
       with the release bars, every own check PASS
     - +0.512
     - 0
     - +0.061 flat
     - 32 nets rerouted
     - 0
     - 6,342,497 die
   * - ``eco-bench-01``
     - top
     - release 1.1 bench, 0 of 12 runs pass on 1.0 and 12 of 12 on 1.1
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - sources only
   * - ``eco-signoff-01``
     - top
     - release 1.1, metal-only change, PASS
     - +0.512
     - 0
     - +0.067
     - 32 nets rerouted
     - 0
     - 208,153 cells, 0 added, removed or moved
   * - ``grade-baseline-01``
     - both, 1.1 at 6.666 ns
     - flat timing and fill bound of the 1.1 layouts with the grade's
       constraints, FAIL
     - -0.321 flat (``dac_data[77]``)
     - -0.667 flat
     - +0.061 flat
     - not routed
     - not run
     - -811.5 ps left with the fill bound (``rise_time[35]``)
   * - ``grade-bench-01``
     - partition
     - grade bench at 6.666 ns, 10 of 12 runs pass, both failures in the
       bench's own assumptions
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - sources only
   * - ``grade-ir-01``
     - top
     - sign-off IR of the grade with 15 um TopMetal2 straps, FAIL on
       ``VSS`` (1.155%), then with 16 um TopMetal1 straps, PASS
     - 
     - 
     - 
     - routed
     - 
     - 0.989% ``VSS``, 0.850% ``VDD`` at 185.3 mW
   * - ``grade-signoff-01``
     - both
     - whole sign-off of the grade, OPEN on the testbench rows
     - +0.654 partition, +0.634 top
     - 0
     - +0.101 partition, +0.073 top
     - routed
     - 0
     - 876,573 and 6,342,497 die
   * - ``grade-checks-01``
     - both
     - own checks of the grade, 11 of 11, and its hand-off, 76 files
     - +0.634 flat
     - 0
     - +0.073 flat
     - routed
     - 0
     - fill bound +14.2 ps left
   * - ``grade-rebuild-01``
     - both
     - fresh clone of ``18bc5cc``: 1.0 and 1.1 PASS, byte-identical to
       release 1.1
     - +0.801 partition, +0.512 top
     - 0
     - +0.061 partition, +0.067 top
     - routed
     - 0
     - unchanged
   * - ``release-06``
     - both, all releases
     - release 1.2 from a fresh clone of ``9310c91``: 1.0 and 1.1 PASS
       with the lock compared, the grade FAIL on the testbench rows only
     - +0.654 partition, +0.634 top (grade)
     - 0
     - +0.101 partition, +0.073 top (grade)
     - routed
     - 0
     - 876,573 and 6,342,497 die
   * - ``grade-bench-02``
     - both, all releases
     - corrected testbench: 630 RTL runs pass at ten periods and from
       random starts; four planted faults caught
     - 
     - 
     - 
     - 
     - 
     - layouts unchanged
   * - ``signoff-chains-01``
     - both, all releases
     - ``make signoff --release`` as one command in 158 min: every level
       PASS with the lock compared, own checks passed
     - +0.654 partition, +0.634 top (grade)
     - 0
     - +0.101 partition, +0.073 top (grade)
     - routed
     - 0
     - byte-identical to ``release-06``
   * - ``release-07``
     - both, all releases
     - release 1.2 signed off from a fresh clone of ``1781073`` with the
       corrected testbench locked: every level PASS, own checks and
       hand-off passed
     - +0.654 partition, +0.634 top (grade)
     - 0
     - +0.101 partition, +0.073 top (grade)
     - routed
     - 0
     - byte-identical to ``release-06`` and to a rebuild of ``56c8fe6``
   * - ``power-breakdown-01``
     - both, 1.1 and the grade
     - power of sign-off's workload by group and unit, clock gating, SRAM
       reads, slack by endpoint group; drifting full rate 1.12 to 1.13
       times
     - 
     - 
     - 
     - 
     - 
     - layouts unchanged
   * - ``status-repair-01``
     - top of 1.1.1 and of the grade
     - repair of the ring-to-core boundary; 1.1.1 in metal and via layers
       on 11 spare gates and 4 tie cells, 50 nets rerouted; grade top laid
       out afresh, fill list chosen again, fill bound +14.2 ps
     - +0.512 top 1.1.1, +0.651 top grade
     - 0
     - +0.067 top 1.1.1, +0.073 top grade
     - routed
     - 0
     - cells unchanged (1.1.1); grade partition byte-identical to 1.2
   * - ``release-08``
     - both, all releases
     - releases 1.1.1 and 1.2.1 from a fresh clone of ``f5bc748``: every
       level PASS; own checks passed but the grade's coupling bound
     - +0.654 partition, +0.651 top (grade); +0.512 top 1.1.1
     - 0
     - +0.101 partition, +0.073 top (grade); +0.067 top 1.1.1
     - routed
     - 0
     - 1.0 and the grade's partition byte-identical to ``release-07``

``signoff.csv`` holds the figures of each level's last whole sign-off run
with ``--record``.
