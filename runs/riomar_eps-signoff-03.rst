Top sign-off under the updated limits
=====================================

.. image:: riomar_eps-signoff-03.png
   :width: 480

The locked limits now count the ``dac_data`` budget from the clock pin in
``shift`` too, and hold both levels to their outline at RTL freeze. Three
changes followed, and the top was rebuilt and signed off with
``signoff run signoff/riomar_eps.toml --record`` on 8 threads at commit
``f7a6e00`` (34 minutes)::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 40 s
    SIGNOFF PASS riomar_eps: 31 passed; not applicable: frozen, rebuilt, record

DAC bus from the pin
--------------------

The shift mode constraints and the flow constraints count ``dac_data``
from the ``clk`` pin in every mode, and the flow's hold bound of -1.37 ns
(the flat mean register clock at the fast corner) is gone. Hold repair
therefore no longer pads the bus. The DAC setup margin is back where it was
before the padding, and hold stays positive at the fast corner in every
mode::

    output_setup/func/slow_1p08V_125C: 0.51245 ns (at least 0), u_dac_out.dac_data[77]$_DFF_PP0_/Q to dac_data[77]
    output_hold/shift/fast_1p32V_m40C: 0.32938 ns (at least 0), u_part3/scan_out[0] to scan_out[6]
    hold/shift/fast_1p32V_m40C: 0.067011 ns (at least 0), u_tap.u_done_sync.meta$_DFF_PP0_/Q to u_tap.u_done_sync.q$_DFF_PP0_/D

The worst output hold of any port is +0.329 ns on ``scan_out[6]``, so the
DAC bus holds by at least that much in ``func``, ``shift`` and ``bist``.

North supply taps
-----------------

The north taps had been points on the northernmost straps, which no metal
reached from the north edge. They are now TopMetal2 spurs from the edge
(``riomar_eps-taps-01``). With the ``VSS`` spurs beside the partitions the
``VSS`` drop rose to 1.16%, over the top's 1.1% share, because the north
feed then entered far from the middle of each north partition. The ``VSS``
spurs now stand over ``u_part2`` and ``u_part3`` at x = 640.0 and
2921.6 um, the same point of the partition in both orientations, and the
partition keeps its TopMetal2 fill out of a box around that point
(``eps_part-signoff-04``). The top's fill step now checks that no partition
fill lies within 3 um of the top's TopMetal2. On the partition fill that
was drawn before the box, it stopped the build::

    metal fill: layer 134 macro fill within 3 um of the top's metal: 12
    metal fill: macro fill lies within 3 um of the top's metal near (622.16, 1712.00)

and on the new fill it reads 0.

Design faults
-------------

The four faults of the top (``runs/faults-01.rst``) ran with this sign-off
for the first time, and each turned a passing item into a failing one::

    faults pass  run_toggle_unsynced: caught by crossings:synchroniser/u_tap.run_toggle
    faults pass  overlap_wrapped_lane: caught by bench:run/test=workload
    faults pass  part_index_swap: caught by bench:run/test=random,seed=1
    faults pass  tap_reset_request: caught by bench:run/test=resets

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``riomar_eps-signoff-02``
     - This run
   * - Verdict
     - PASS, 30 passed
     - PASS, 31 passed (goals with the die area, faults)
   * - Setup, slow (DAC bus)
     - +0.250 ns
     - +0.512 ns
   * - Hold, fast, every mode
     - +0.067 ns
     - +0.067 ns
   * - Hold cells
     - 431
     - 6
   * - Placed cells (``placed_cells``)
     - 12,764
     - 12,334
   * - Cell area
     - 214,424 um2
     - 208,153 um2
   * - IR drop at 165.2 mW, VDD and VSS
     - 0.747%, 0.936% (taps on the straps)
     - 0.860%, 1.067% (taps on the spurs), at most 1.1%
   * - Wire length
     - 1,475,160 um
     - 1,467,129 um
   * - Coverage, lines and branches
     - 99.38%, 99.09%
     - 99.38%, 99.09%
   * - Mutants, all and control
     - 30/30, 18/20
     - 30/30, 18/20
   * - DRC, LVS
     - clean
     - clean (TopMetal2 density 49.63%)

The ``VSS`` drop keeps 0.033 points of its share. The worst point lies at
the clock tap of the south strip (1759.2, 449.5 um), the farthest point of
the die from both the north spurs and the east strap ends. Wider spurs or a
``VSS`` tap on the south half of the east edge would give more margin; the
design meets its share without them, so neither was built.
