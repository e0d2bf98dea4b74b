Top level clock trunk
=====================

The core clock of the top runs on a trunk that the flow places itself
(``flow/riomar_eps/clock_trunk.tcl``). It leaves the southwest pin along
the bottom rows of the south strip, turns north at the foot of the column
and climbs to a branch point at the die centre. Two branch buffers at the
heights of the pairs' clock pins each drive two leaf buffers beside the
clock pins, so the four ways are equally long. The DAC bank hangs on a tap
at the first trunk buffer, the control logic on a tap at the foot of the
column, and the crossbar and the start capture register on a tap at the
branch point. The tree builder makes only the subtrees under these taps,
and the ring and TAP trees.

Each tap is then padded with delay cells until the mean arrival of its
registers matches that of the partitions' registers, which is the clock
pin's arrival plus the middle of the insertion in the partition's timing
view (0.94 to 1.16 ns at the slow corner). The partitions' views come from
their global-routed database, so the balance is an estimate until the
routed views replace them.

Cause and fix
-------------

The first trunk had drive-8 buffers every 240 um, 13 of them to the branch
point. It brought the partition registers to 3.49 ns at the slow corner,
and every tap had to be padded up to that. The DAC outputs, whose 2.7 ns
budget counts from the clock pin, kept only 0.22 ns. With drive-16 buffers
every 400 um the trunk has 8 buffers and the registers arrive 0.7 ns
earlier. Both runs built the tree on the same placement.

.. list-table:: After the clock tree, slow corner with 5% derates
   :header-rows: 1

   * - Trunk
     - Partition registers
     - Latency, min to max
     - Skew
     - DAC output slack
     - Setup WNS
   * - drive 8, 240 um
     - 3.49 ns
     - 3.10 to 3.74 ns
     - 0.57 ns
     - +0.22 ns
     - +0.223 ns
   * - drive 16, 400 um
     - 2.77 ns
     - 2.48 to 2.99 ns
     - 0.48 ns
     - +0.95 ns
     - +0.025 ns

Latency and skew are taken over the top's registers and the partitions' own
registers through their views (``report_clock_latency
-include_internal_latency``), with the late derate on the maximum and the
early one on the minimum, over rising and falling edges. The worse setup
slack of the second run lies on the recovery path from ``test_mode`` to the
DAC bank through the reset bypass, which only the flow's constraints time.
It is +0.36 ns after the repairs at global route.

Results
-------

.. list-table:: Core clock by register group, slow corner
   :header-rows: 1

   * - Group
     - Registers
     - Mean arrival after the tree
     - At global route
     - Padding
   * - Partitions (by their views)
     - 4 blocks
     - 2.746 ns
     - 2.608 ns
     -
   * - DAC bank
     - 224
     - 2.781 ns
     - 2.739 ns
     - 6 cells
   * - Control logic
     - 632
     - 2.805 ns
     - 2.620 ns
     - 6 cells
   * - Crossbar and start capture
     - 281
     - 2.754 ns
     - 2.597 ns
     - 3 cells

.. list-table:: Top level stages
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (slow)
     - Hold WNS slow, fast
     - Latency slow, fast
     - Skew slow, fast
     - Congested gcell edges
   * - Clock tree
     - +0.025, 0 ns
     - +0.243, +0.069 ns
     - 2.48 to 2.99, 1.09 to 1.43 ns
     - 0.48, 0.33 ns
     -
   * - Global route
     - +0.362, 0 ns
     - +0.226, +0.072 ns
     - 2.32 to 2.84, 1.04 to 1.30 ns
     - 0.46, 0.24 ns
     - 4, all in the column, each one track over

With the routed partition's views, on the placement of the second run in
``riomar_eps-place-01.rst``, the tree gave:

.. list-table:: Top level stages with the routed partition's views
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (slow)
     - Hold WNS slow, fast
     - Latency slow, fast
     - Skew slow, fast
     - Congested gcell edges
   * - Clock tree
     - +0.351, 0 ns
     - +0.249, +0.063 ns
     - 2.59 to 3.22, 1.15 to 1.56 ns
     - 0.57, 0.38 ns
     -
   * - Global route
     - +0.330, 0 ns
     - +0.246, +0.075 ns
     - 2.46 to 3.02, 1.11 to 1.37 ns
     - 0.49, 0.23 ns
     - 2, in the column, each one track over

At global route the partitions' registers arrive at 2.809 ns on average,
the DAC bank at 2.906 ns, the control logic at 2.816 ns and the crossbar at
2.811 ns, and the DAC outputs keep +0.972 ns.

In both runs the insertion stays under the 5.1 ns limit and the skew under
0.7 ns at both corners. The trunk, the branch and the leaves take 15
buffers and the taps 3. In the first run the tree builder added 323
buffers below the taps and in the ring and TAP trees, the padding 15
cells, and the repairs two hold buffers. At global route 371 nets cross
the column at the die centre (237 on Metal4, 145 on Metal2), against the
449 counted from the netlist.

Not checked here: the flat skew and hold across both levels on the two
netlists with extracted parasitics, which the views stand in for here, and
detailed routing of the trunk.
