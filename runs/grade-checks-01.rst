Own checks and hand-off of the 2.4 GS/s grade
=============================================

``make checks-2g4`` ran every own check on the grade's layouts of
``f515a94`` and on their sign-off runs (``runs/grade-signoff-01.rst``),
with the grade's constraints, a 6.666 ns core clock for memory BIST and
full-rate power, and the slow, typical and fast corners for flat timing and
the clock tree. ``make handoff-2g4`` then wrote the grade's views and ran
the abstract comparison with release 1.1. Both ran on 4 threads::

    scan-shift eps_part: PASS 2 chains of 971, 970 flops, 1941 in all
    scan-shift riomar_eps: PASS 8 chains of 1189, 1188, 1189, 1188, 1189, 1185, 1189, 1185 flops, 9502 in all
    reset-x eps_part: PASS no output bit unknown in 64 cycles after reset
    reset-x riomar_eps: PASS no output bit unknown in 256 core cycles after reset
    mbist-final: PASS all 16 SRAMs on build/2g4/riomar_eps/final.v
    flat-timing: PASS worst setup 0.634 ns (func slow), worst hold 0.073 ns (func fast)
    clock-tree: PASS slow insertion 2.794 ns, skew 0.347 ns over 9107 pins; typ insertion 1.818 ns, skew 0.282 ns over 9107 pins; fast insertion 1.265 ns, skew 0.224 ns over 9107 pins
    decap eps_part: PASS every free row site covered, decap 90.4% and filler 9.6% of 190982 um2
    decap riomar_eps: PASS every free row site covered, decap 99.4% and filler 0.6% of 2372597 um2
    utilization eps_part: PASS utilization after the scan swap 0.523 (cells 246893 um2, rows 471980 um2)
    power eps_part: PASS full rate 38.06 mW, scan shift 7.43 mW at the typical corner; full rate is heavier (5.12 times)
    power riomar_eps: PASS full rate 162.02 mW, scan shift 35.07 mW at the typical corner; full rate is heavier (4.62 times)
    overlap riomar_eps: PASS no top signal wire over a partition, 960 shapes end on partition pins, 1954 shapes within 2.0 um of an edge
    coupling: PASS 44 paths, largest bound 281.6 ps (shift_slow path 6), least slack left 73.0 ps (func_fast path 1)
    fill-bound: PASS 243098 endpoints in 18 runs, least slack left 14.2 ps (eps_part-func-slow g_lane[0].u_lane.edge_valid$_DFF_PN0_/D, own path, 653.9 ps before)
    checks: all 11 checks passed
    handoff: 76 files in build/2g4/handoff
    abstract: PASS outline and 270 of 270 signal pins with 270 shapes identical, 137 of 137 supply shapes covered (0 by the union), 10 of 10 taps on their rails
    abstract-faults: all 2 faults caught

The spare distance of the flow's final reports is 117.6 um (partition) and
126.6 um (top), within 150 um.

Fixes on the way
----------------

The first run of the checks on an earlier layout of the grade failed
three of them:

* ``reset-x``: the partition's chain 1 ended at
  ``g_ram[3].u_ram.read_data[63]``, whose D input is the SRAM's output, so
  ``scan_out[1]`` was unknown after reset in the four-state run. The scan
  stitch now keeps an SRAM output register off the end of a chain, as it
  keeps a synchronizer's first stage, and the chain ends at
  ``u_residual.spill_out[48]``. Release 1.0's chains end elsewhere and do
  not change.
* ``coupling``: a hold path at the fast corner into an SRAM's ``A_DIN[31]``
  kept 35.2 ps against a bound of 41.4 ps. The partition's hold repair now
  aims 0.15 ns high, and the partition's worst hold in sign-off went from
  +0.035 to +0.101 ns.
* ``fill-bound``: 654 endpoints short, least -377.8 ps, with fill drawn
  everywhere. ``make grade-fill-nets`` then chose the nets from the grade's
  own screens (``doc/plan.rst``, Metal fill). After the lists settled on
  the final layouts, 530 partition nets and 590 top nets keep fill 2 um
  away, the partition's Metal3 fill is at 35.2%, and the bound passes:

.. list-table::
   :header-rows: 1

   * - Run
     - Endpoints
     - Least left (ps)
     - At
   * - ``eps_part``, func and bist, slow
     - 6,547
     - 14.2
     - ``g_lane[0].u_lane.edge_valid``
   * - ``eps_part``, fast
     - 6,547
     - 74.4
     - ``cfg_data_in[3]``
   * - ``riomar_eps``, func and bist, slow
     - 5,791
     - 147.8
     - ``u_phase_init.fall[33]``
   * - ``riomar_eps``, fast
     - 5,750
     - 42.8
     - ``u_ring_node.shadow_period[13]``
   * - Flat, func and bist, slow
     - 31,031
     - 14.2
     - ``u_part0/g_lane[0].u_lane.edge_valid``
   * - Flat, fast
     - 30,990
     - 42.8
     - ``u_ring_node.shadow_period[13]``

Hand-off
--------

All 18 plain SDC checks of the grade passed against its own sign-off
tables, the largest difference 0.004 ps. The wrappers timed from the views
alone gave the top +0.557 ns setup and +0.401 ns hold at slow, +1.866 and
+0.122 ns at fast, and the partition +0.696 and +0.348 ns at slow. The
``make handoff-faults-2g4`` planted the hand-off's ten faults in the
grade's views (``handoff: all 10 planted faults caught``). The
grade's abstract fits the place of 1.1's: the outline and all 270 signal
pin shapes are the same, every one of 1.1's 137 supply pin shapes lies in
one of the grade's of the same net and layer, and the ten taps lie on their
rails.

Not checked
-----------

The fill bound counts fill as grounded and covers slow and fast only. The
wrapper check's top view leaves ``test_mode`` free, as for 1.1, so its
``rst_n`` bound is timed through the test-mode reset bypass. Only a flush
of the chains was run. The clean rebuild is still to be made.
