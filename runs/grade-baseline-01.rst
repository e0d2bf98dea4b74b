Release 1.1 timed at the grade's clock
======================================

The 2.4 GS/s grade runs release 1.1's function with the core clock at
6.666 ns instead of 7.5 ns. Before the grade's own layouts existed, the
routed layouts of release 1.1 were timed at that period with the grade's
constraints: the partition of 1.0, which 1.1 keeps, and the metal-only top
of 1.1. The figures show which paths the grade's layout has to win back and
how far, with and without the fill bound. No layout was changed.

Inputs
------

Two sign-off runs of the timing group alone were made with the grade's
configurations, ``signoff/eps_part_2g4.toml`` on the 1.0 partition
(``base-part2``, with the partition's ``rst_n`` budget of 3.6 ns) and
``signoff/riomar_eps_2g4.toml`` on the 1.1 top (``base-top``). Each was
given a build folder whose ``2g4/eps_part`` and ``2g4/riomar_eps`` link to
the final DEF, GDS and synthesized netlist of those layouts, so both hold
the layout netlist and the parasitics of a full run. They report::

    fail setup/func/slow_1p08V_125C: -0.026831 ns (at least 0), g_ram[0].u_ram.u_sram/A_DOUT[9] to g_ram[0].u_ram.read_data[9]$_DFF_PN0_/D; 2 of 4488 endpoints miss, by 0.02733 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.32155 ns (at least 0), u_dac_out.dac_data[77]$_DFF_PP0_/Q to dac_data[77]; 4 of 242 endpoints miss, by 0.5036 ns in all

with the same lines for ``bist``, and hold of +0.061 ns (partition) and
+0.067 ns (top) at the fast corner. The partition's timing views that the
top was timed with are those of the 1.0 partition (``build/eps_part/views``),
written with its constraints of 1.0 (``clk`` at 7.5 ns and the 1.0 port
budgets), so the top alone may differ slightly at the partition's pins
from what the grade's views will give. Flat timing does not read them.

The checks ran through ``make checks-2g4-CHECK``, which gives every own
check the grade's constraints, core clock and corners, with the runs and
layouts of 1.1 standing in for the grade's. With ``RUNS`` the folder of
the two runs and ``build/`` the development build (the paths in the report
lines below are shown relative to it)::

    STANDIN="CHECK_PART_SIGNOFF=$RUNS/base-part2 CHECK_TOP_SIGNOFF=$RUNS/base-top \
      CHECK_PART_NETLIST=build/eps_part/final.v CHECK_TOP_NETLIST=build/eco/riomar_eps/final.v \
      CHECK_RUN_TOP_NETLIST=build/eco/riomar_eps/final.v CHECK_PART_DEF=build/eps_part/final.def \
      CHECK_TOP_DEF=build/eco/riomar_eps/final.def FILL_GDS_eps_part=build/eps_part/final.gds \
      FILL_GDS_riomar_eps=build/eco/riomar_eps/final.gds CHECK_PART_VIEWS=build/eps_part/views"
    make checks-2g4-flat-timing THREADS=4 CHECKS=build/2g4/baseline/checks $STANDIN
    make checks-2g4-fill-bound THREADS=4 CHECKS=build/2g4/baseline/checks $STANDIN
    make checks-2g4-fill-bound THREADS=4 CHECKS=build/2g4/baseline/checks-all-paths FILL_LIMIT=2000 $STANDIN

They took 67 s, 8 minutes and 16 minutes. The last run times every
endpoint that the raised timing leaves short on its own path, where the
check's default of 200 paths a run leaves 1,270 flat endpoints with only
the pessimistic figure of every net raised. The classes below come from
that run.

Flat timing
-----------

The top and the four partition instances were read from the two runs'
layout netlists, each with its own parasitics, at 6.666 ns in ``func`` and
``bist`` and 40 ns in ``shift``. ``bist`` gives the figures of ``func``
to the picosecond.

.. list-table:: Flat timing at 6.666 ns, in ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - ``func`` and ``bist``
     - slow
     - **-0.321**
     - -0.667
     - +0.237
   * - ``func`` and ``bist``
     - typical
     - +1.055
     - 0
     - +0.125
   * - ``func`` and ``bist``
     - fast
     - +1.516
     - 0
     - +0.061
   * - ``shift``
     - slow, typical, fast
     - +12.477, +15.410, +17.039
     - 0
     - +0.237, +0.130, +0.067

::

    flat-timing: FAIL worst setup -0.321 ns (func slow), worst hold 0.061 ns (func fast)

At 7.5 ns the same layouts gave +0.513 ns and +0.061 ns
(``runs/release-05.rst``). Setup loses the 0.834 ns of the period
exactly, and hold does not move. Twelve endpoints miss, all at the slow
corner: four bits of the DAC bus, and in each partition instance the SRAM
read register ``g_ram[0].u_ram.read_data[9]`` (-0.040 ns) and the lane
accumulator ``g_lane[2].u_lane.rise_time[35]`` (-0.001 ns). Nothing misses
at the typical corner.

The DAC bus misses because of its clock. The bank's registers are clocked
3.046 ns after the pin at the slow corner, 1.81 ns of it in three delay
cells (``clock_pad_dac_bank3025`` to ``3029``), and clock-to-output and
the output buffer add 1.021 ns, against 3.746 ns left by the 2.7 ns output
budget and the uncertainty::

       0.002    3.046 ^ u_dac_out.dac_data[77]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
       0.724    3.771 ^ u_dac_out.dac_data[77]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
       0.295    4.066 ^ output499/X (sg13g2_buf_8)
       0.001    4.067 ^ dac_data[77] (out)
                3.746   data required time
               -0.321   slack (VIOLATED)

The own timing session gives the partition's SRAM path 13.3 ps less than
sign-off does (-40.1 ps against -26.8 ps) and the lane accumulator 0.5 ps
less. The top's figures agree with sign-off within 0.4 ps.

Fill bound
----------

The fill bound of ``runs/fill-bound-01.rst`` ran unchanged on the 1.1
GDS, checked against the top's fill rules of 1.0 as ``make checks-eco``
does, since the rules of 1.1 only add its keep-out list. The default run
ends::

    fill-bound: FAIL 4204 of 243098 endpoints would lose all their slack, least left -811.5 ps (eps_part-func-slow g_lane[2].u_lane.rise_time[35]$_DFF_PN0_/D)

and the run with every short endpoint on its own path::

    fill-bound: eps_part-func-slow path 1 to g_lane[2].u_lane.rise_time[35]$_DFF_PN0_/D: slack -1.0 ps, bound 810.5 ps, left -811.5 ps, most added on clknet_0_clk 65.6 fF (Metal5 922 um Metal4 100 um), clknet_leaf_0_clk 45.2 fF (Metal5 947 um Metal4 130 um), clknet_0__00303_ 37.5 fF (Metal5 594 um Metal4 295 um)
    fill-bound: 274 endpoints short with every net raised keep their slack on their own path
    fill-bound: FAIL 4056 of 243098 endpoints would lose all their slack, least left -811.5 ps (eps_part-func-slow g_lane[2].u_lane.rise_time[35]$_DFF_PN0_/D)

.. list-table:: Least slack left, in ps, every short endpoint on its own path
   :header-rows: 1

   * - Level, mode, corner
     - Endpoints
     - Slack
     - Every net raised
     - Short
     - Own paths
     - Left
   * - Partition, ``func`` and ``bist``, slow
     - 6,547
     - -40.1
     - -904.1
     - 278
     - 298
     - **-811.5**
   * - Partition, every mode, fast
     - 6,547 and 5,943
     - 61.3 and 79.3
     - -33.7
     - 42
     - 62
     - +10.4
   * - Top, ``func`` and ``bist``, slow
     - 5,791
     - -321.2
     - -830.4
     - 354
     - 374
     - **-786.1**
   * - Top, every mode, fast
     - 5,750 and 4,207
     - 67.0
     - +0.6
     - 0
     - 20
     - +19.4
   * - Flat, ``func`` and ``bist``, slow
     - 31,031
     - -321.2
     - -904.1
     - 1,470
     - 1,490
     - **-811.5**
   * - Flat, every mode, fast
     - 30,990 and 19,287
     - 61.3 and 67.0
     - +0.6
     - 0
     - 20
     - +19.4
   * - Partition, ``shift``, slow
     - 5,943
     - 33,293.9
     - 32,430.0
     - 0
     - 20
     - 32,522.6
   * - Top and flat, ``shift``, slow
     - 5,791 and 28,615
     - 12,476.6
     - 10,606.1
     - 0
     - 20
     - 10,776.4

Hold keeps its margin of 1.1, and only setup at the slow corner fails. The
bound of a path does not depend on the period, so every setup path of 1.1
that kept less than its bound plus 0.834 ns now fails. The bounds of the
short paths run from 192 ps to 1,486 ps. In flat timing 300 endpoints keep
less than -500 ps, 539 between -500 and -200 ps, 392 between -200 and
-100 ps and 188 above -100 ps.

Failing endpoints by class
--------------------------

Each endpoint was put in one class by its name, checked in this order:
reset (a ``RESET_B`` or ``SET_B`` pin, or a path from ``rst_n`` or a
reset synchronizer), DAC bus (``dac_data``), lane accumulator
(``g_lane[*].u_lane.rise_time``), residual sum (``u_residual``, whose
``own_sum`` and ``spill_out`` registers end its adders), configuration
(partition inputs ``cfg_*``, ``u_cfg``, ``u_cfg_xfer`` and the
``cfg_data``, ``cfg_addr`` and ``cfg_write`` registers of
``u_phase_init``), and other. Counts are endpoints of the level, the same
in ``func`` and ``bist``, all setup at the slow corner. The top is timed
alone with the partition's views, and flat holds each partition endpoint
four times.

.. list-table:: Endpoints short of slack at 6.666 ns
   :header-rows: 1

   * - Level
     - Class
     - Slack below 0
     - Worst slack (ps)
     - Slack less bound below 0
     - Worst left (ps)
   * - Partition
     - lane accumulator
     - 1
     - -1.0 (``g_lane[2]``, bit 35)
     - 141
     - -811.5 (``g_lane[2]``, bit 35)
   * - Partition
     - residual sum
     - 0
     - 
     - 15
     - -787.4 (``own_sum[47]``)
   * - Partition
     - configuration
     - 0
     - 
     - 2
     - -195.0 (``u_cfg.step_minus_period[35]``)
   * - Partition
     - other
     - 1
     - -40.1 (``g_ram[0].u_ram.read_data[9]``)
     - 112
     - -808.2 (``u_output.scaled[17]``)
   * - Top
     - DAC bus
     - 4
     - -321.2 (``dac_data[77]``)
     - 224
     - -786.1 (``dac_data[77]``)
   * - Top
     - configuration
     - 0
     - 
     - 37
     - -762.6 (``u_phase_init.cfg_data[4]``)
   * - Top
     - other
     - 0
     - 
     - 78
     - -454.9 (``u_phase_init.lane_phase[6]``)
   * - Flat
     - DAC bus
     - 4
     - -321.2
     - 224
     - -786.1
   * - Flat
     - lane accumulator
     - 4
     - -1.0
     - 564
     - -811.5
   * - Flat
     - residual sum
     - 0
     - 
     - 60
     - -787.4
   * - Flat
     - configuration
     - 0
     - 
     - 45
     - -762.6
   * - Flat
     - other
     - 4
     - -40.1
     - 526
     - -808.2

No reset endpoint is short at any level, with or without the bound:
recovery from ``rst_n`` and the reset synchronizers keeps its slack, the
partition's with the grade's 3.6 ns budget. Nor is any hold endpoint. The
top's configuration endpoints are the ``cfg_data``, ``cfg_addr`` and
``cfg_write`` registers of ``u_phase_init`` (25, most launched by
``u_start.start_captured``) and 12 registers of ``u_cfg_xfer`` behind its
ring-state synchronizer.

.. list-table:: Other endpoints
   :header-rows: 1

   * - Level
     - Registers
     - Slack less bound below 0
     - Worst left (ps)
   * - Partition
     - output scaling, ``u_output.scaled`` (from ``u_output.amplitude``)
     - 51
     - -808.2
   * - Partition
     - output samples, ``u_output.sample_out`` (from ``u_output.level``)
     - 27
     - -719.5
   * - Partition
     - SRAM read data, ``g_ram[*].u_ram.read_data``
     - 27
     - -287.0
   * - Partition
     - lane control, ``edge_valid``, ``armed``, ``naive``
     - 7
     - -522.2
   * - Top
     - phase arithmetic, ``u_phase_init.lane_phase``, ``fall``, ``step``
     - 76
     - -454.9
   * - Top
     - start control, ``u_start.start_captured``, ``flush_remaining[19]``
     - 2
     - -116.9

In flat timing the others are these, four times over for the partition's,
except that ``u_start.start_captured`` keeps its slack and
``u_overlap.spill_in[115]`` is short by 172.1 ps.

Other checks on the same layouts
--------------------------------

The other own checks ran once on the same stand-ins with
``make checks-2g4 CHECK_TARGETS="scan-shift reset-x mbist-final clock-tree
decap utilization power overlap coupling"``, the utilization check on the
1.0 partition's floorplan, and the package and bench of the grade's source
copy. They took 4 minutes. All but coupling pass::

    mbist-final: PASS all 16 SRAMs on build/eco/riomar_eps/final.v
    clock-tree: PASS slow insertion 3.161 ns, skew 0.354 ns over 9107 pins; typ insertion 2.036 ns, skew 0.252 ns over 9107 pins; fast insertion 1.402 ns, skew 0.178 ns over 9107 pins
    power riomar_eps: PASS full rate 162.48 mW, scan shift 34.85 mW at the typical corner; full rate is heavier (4.66 times)
    coupling: FAIL func_slow path 1 to dac_data[77]: bound 0.0 ps exceeds its slack -321.2 ps

The memory BIST ran from the TAP with the core clock at 6.666 ns and ended
after 77.5 us. The full-rate workload at 6.666 ns takes 162.48 mW against
144.49 mW for 1.0 at 7.5 ns (``runs/riomar_eps-signoff-01.rst``), which is the
ratio of the clocks, and scan shift at 25 MHz is unchanged. Coupling fails
on the slack that flat timing already misses, not on a bound.

Not checked
-----------

The fill bound covers the slow and fast corners only, as for 1.0, and not
hold at the slow corner. The top alone was timed with partition views
written at 7.5 ns. The classes come from endpoint and startpoint names, and
the class of an endpoint with several failing paths is that of its worst
path. The sign-off runs were limited to timing, so no DRC, LVS, power or IR
figure of 1.1 at 6.666 ns was taken, and the function of 1.1 at 6.666 ns
was simulated only through the memory BIST and the power workload, both
without delays.
