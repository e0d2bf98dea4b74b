Power breakdown of the signed-off levels
========================================

The power that sign-off's power check gives for the partition and top of
release 1.1 (``eps_part``, ``riomar_eps_eco``) and for both levels of the
2.4 GS/s grade (``eps_part_2g4``, ``riomar_eps_2g4``) is split here by
group and by unit, with the clock gating, the SRAM reads per cycle, the
setup slack by endpoint group and the cell sizes. No design file was
changed. Every figure below comes from one run, *power-breakdown-01*, on
the released databases of ``runs/release-07.rst``: a clone of commit
``e7760a7``, which adds the target, with ``build`` linked to the build of
that release run, ran::

    make -j2 power-breakdown THREADS=1

It took 119 s of wall time. It writes
``build/power-breakdown/LEVEL/report.txt`` with a ``.csv`` file for each
table, and ``summary.txt`` with two summary tables. The same command on
the development build of ``runs/signoff-chains-01.rst``, whose layouts are
byte-identical, gave the same figures.

Method
------

``checks/power_breakdown.tcl`` reads each level's sign-off layout
(``build/signoff/LEVEL/layout/final.def``), the typical Liberty, the
typical parasitics and the port loads of sign-off's power check
(``power/ports.sdc``). It sets every pin's activity from
``activity/activity.tcl``, which sign-off counted from the testbench's
``test=workload`` run over its steady full-rate window. The window is
166,151.6 to 181,151.6 ns at 7.5 ns (2,000 cycles) and 165,880.4 to
179,212.4 ns at 6.666 ns (2,000 cycles), as the ``FIGURE`` lines of
``activity/run.log`` give it. The power of every instance is kept before
the func SDC is read, and the SDC is only used to trace each clock from its
port through buffers and gates to the registers.

At a top, sign-off counts the four partitions at the power of its own
partition run, so the breakdown does the same. Each partition's share is
split by unit from the partition level's breakdown, times four. The
project's own flat check (``make power``, a VCD of all four partitions)
gives the same power to each partition, 33.881 mW, so the four are
interchangeable in this workload.

The slack step times the func mode at the slow corner with the slow
parasitics, the constraints in ``constraints/LEVEL_func.sdc`` and, at a
top, the partition's slow timing view, as sign-off's timing runs do.

Units follow instance names (the rules are listed at the head of
``checks/power_breakdown.py``). Cells that the layout named (``_123_``,
``rebuffer12``, ``hold3`` and the like) take the unit of the nearest named
cell that they drive, or failing that, the nearest named cell that drives
them. Clock tree buffers form their own unit, and the kernel SRAMs belong
to *residual read and summation*, with their power also shown in a column
of their own.

The run fails with a ``FAIL`` line if a total differs from sign-off's
``power_mw`` by more than ``POWER_BREAKDOWN_TOLERANCE_PCT`` (0.1%), if the
worst setup slack differs from sign-off's by more than 0.02 ns, if an input
is missing, if any connected pin keeps a default activity, or if a report
cannot be read.

Totals
------

.. list-table:: Totals against sign-off (power-breakdown-01)
   :header-rows: 1

   * - Level
     - This run (mW)
     - Sign-off ``power_mw``
     - Difference
   * - ``eps_part``
     - 38.0087
     - 38.0087
     - +0.00000%
   * - ``riomar_eps_eco``
     - 165.2276
     - 165.2276
     - +0.00000%
   * - ``eps_part_2g4``
     - 42.6964
     - 42.6964
     - +0.00000%
   * - ``riomar_eps_2g4``
     - 185.2661
     - 185.2661
     - +0.00000%

The clock, sequential, combinational and macro figures of ``report.json``
are matched as well, to 0.0001 mW.

Groups
------

.. list-table:: Power by group in mW (power-breakdown-01)
   :header-rows: 1

   * - Group
     - ``eps_part``
     - ``riomar_eps_eco``
     - ``eps_part_2g4``
     - ``riomar_eps_2g4``
   * - Clock tree
     - 3.305
     - 5.071
     - 3.660
     - 5.457
   * - Clock gates
     - 0.032
     - 0
     - 0.036
     - 0
   * - Registers
     - 8.187
     - 7.974
     - 9.204
     - 8.875
   * - Combinational, decap and fill
     - 0.013
     - 0.148
     - 0.013
     - 0.148
   * - SRAM macros
     - 26.472
     - 
     - 29.784
     - 
   * - Four partitions
     - 
     - 152.035
     - 
     - 170.786
   * - I/O drivers
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 38.009
     - 165.228
     - 42.696
     - 185.266

In the partition of 1.1, 36.17 mW is internal power, 1.82 mW switching and
0.015 mW leakage. The switching power is all on the clock nets.

Note that the workload toggles no data net in its window. The pulse has a
period of two samples, which divides the 16 samples of a cycle, so every
lane finds the same edge at the same phase in each cycle, reads the same
SRAM word and writes the same sample. In ``activity.tcl`` every pin other
than a clock pin has a density of 0, and in the flat check's VCD
``dac_data`` does not change in the window. The figures are therefore
those of the clock, the clock pins and the SRAM reads, and the data path
shows leakage only. Switching of the data path and glitch power cannot be
split from this workload because it has none.

Units
-----

.. list-table:: Power of the partition of 1.1 by unit in mW (power-breakdown-01)
   :header-rows: 1

   * - Unit
     - Cells
     - SRAM
     - Registers
     - Total
   * - Residual read and summation
     - 4,396
     - 26.472
     - 3.102
     - 29.575
   * - Output scale and saturation
     - 5,525
     - 
     - 3.366
     - 3.366
   * - Clock tree
     - 326
     - 
     - 
     - 3.305
   * - Lanes and phase accumulators
     - 6,172
     - 
     - 1.105
     - 1.111
   * - Partition configuration
     - 1,277
     - 
     - 0.254
     - 0.280
   * - Start and phase set-up (partition side)
     - 206
     - 
     - 0.149
     - 0.149
   * - Spare cells
     - 216
     - 
     - 0.127
     - 0.127
   * - MBIST (partition side)
     - 44
     - 
     - 0.086
     - 0.086
   * - Decap, fill and antenna cells
     - 21,808
     - 
     - 
     - 0.011

At the top of 1.1 the top's own units take 13.19 mW: clock tree 5.071,
ring node 2.351, overlap crossbar 1.617, start and phase set-up 1.544, DAC
output bank 1.286, spare cells 0.722, MBIST 0.361, decap and fill 0.147,
TAP 0.075, core reset synchronizer 0.012 and scan lockup 0.007 mW. The
grade's top gives the same order. The partition's units at 6.666 ns scale
with the clock (residual read and summation 33.274 mW, output 3.788 mW,
clock tree 3.660 mW, lanes 1.244 mW).

Fourteen top cells of 1.1 and eleven of the grade are left as
*unmapped*. They are input and output buffers and hold buffers between top
ports and partition pins, which belong to no top unit, and they draw
leakage only (under 0.0001 mW in all).

Clock gating
------------

The partition has 14 clock gates and the top none. In the window, the lane
gate (``u_gate_lanes``) is enabled throughout, and the 13 configuration
gates of ``u_cfg`` are closed throughout. No enable toggles.

.. list-table:: Registers and clock gates (power-breakdown-01)
   :header-rows: 1

   * - Level
     - Behind a gate
     - Their power (mW)
     - Not gated
     - Their power (mW)
     - Tree cells
     - Tree share of clock power
   * - ``eps_part``
     - 688
     - 0.852
     - 1,271
     - 7.335
     - 326
     - 99.1%
   * - ``riomar_eps_eco``
     - 0
     - 
     - 1,917
     - 7.974
     - 465
     - 100%
   * - ``eps_part_2g4``
     - 688
     - 0.952
     - 1,271
     - 8.252
     - 310
     - 99.0%
   * - ``riomar_eps_2g4``
     - 0
     - 
     - 1,917
     - 8.875
     - 452
     - 100%

Of the 688 gated registers of the partition, the 148 behind the lane gate
draw the 0.852 mW and the 540 behind the configuration gates draw almost
none. The partition's tree is built of ``sg13g2_buf_4`` (167 cells,
1.921 mW), ``sg13g2_buf_8`` (125, 0.843 mW), ``sg13g2_buf_16`` (23,
0.495 mW), ``sg13g2_buf_2`` (6) and ``sg13g2_buf_1`` (5).

SRAM reads
----------

A read is a rising ``A_CLK`` with ``A_MEN`` and ``A_REN`` high and ``A_WEN``
low (the ``when`` conditions of ``A_CLK`` in the SRAM's Liberty, all three
active high). Each of the four SRAMs of the partition has ``A_MEN`` and
``A_REN`` high for the whole window and ``A_WEN`` low, so it reads once per
cycle, 4 reads per cycle in a partition and 16 in the block at both clocks.
The workload has 16 edges per cycle (``FIGURE edges_per_cycle 16.00``), and
an edge reads its lane's kernel SRAM once (``doc/plan.rst``, Function), so
16 reads are needed. Each read costs 49.6 pJ at the typical corner
(6.62 mW per SRAM at 7.5 ns). Because every lane has an edge in every cycle
of this workload, it cannot show whether reads follow edges at lower edge
rates. The wrapper enables the SRAM with ``edge_valid`` alone
(``rtl/eps_kernel_ram.sv``, ``rtl/eps_part.sv``).

Setup slack
-----------

.. list-table:: Setup endpoints by slack, func mode, slow corner (power-breakdown-01)
   :header-rows: 1

   * - Level
     - Above 1 ns
     - 0.5 to 1 ns
     - 0.2 to 0.5 ns
     - 0.2 ns or less
     - Worst (ns)
     - Sign-off (ns)
   * - ``eps_part``
     - 6,266
     - 281
     - 0
     - 0
     - 0.794
     - 0.801
   * - ``riomar_eps_eco``
     - 5,837
     - 224
     - 0
     - 0
     - 0.513
     - 0.512
   * - ``eps_part_2g4``
     - 6,018
     - 529
     - 0
     - 0
     - 0.639
     - 0.654
   * - ``riomar_eps_2g4``
     - 5,830
     - 231
     - 0
     - 0
     - 0.634
     - 0.634

Every endpoint keeps at least 0.5 ns. In the partition of 1.1 the 281
below 1 ns are 244 register resets, 27 register data pins and 10 clock gate
enables, and they lie in the configuration (141), the residual read (70),
the output (38), the lanes (28) and the start logic (4). At the tops, 224
of the endpoints below 1 ns are output ports. The SRAM pins all keep more
than 1 ns. The timer's worst slack is 7 ps and 15 ps below sign-off's on
the partitions, and the per-endpoint tables are in
``build/power-breakdown/LEVEL/slack_kinds.csv`` and ``slack_units.csv``.

The partition's logic is almost all at the smallest drive. Of its 17,565
standard cells, the registers are 1,934 ``sdfrbpq_1`` and 7 ``sdfrbpq_2``
(123,325 um2), and only the buffers and inverters reach _4 to _16 in
numbers (buffers 279, 155 and 26, inverters 59, 38 and 44). The full table
is in ``sizes.csv``.

Largest consumers that a change could reach
-------------------------------------------

#. The kernel SRAM reads, 26.47 mW in each partition (105.9 mW in the
   block of 1.1, 64% of its power).
#. The clock pins of the registers, 8.19 mW in each partition and 7.97 mW
   at the top of 1.1 (40.7 mW in the block), of which 7.34 mW in each
   partition sits on registers behind no clock gate.
#. The clock trees, 3.30 mW in each partition and 5.07 mW at the top
   (18.3 mW in the block).

With the drifting workload below, data activity adds 14.8 mW of
combinational and 8.2 mW of register power in the block of 1.1, and the
order of these three stays the same (SRAM reads 104.7 mW, registers
48.9 mW, clock network 18.4 mW, combinational 15.0 mW).

Full rate with data activity
----------------------------

To see how much data activity adds at full rate, you can run::

    make -j3 power-breakdown-drift THREADS=1

No run of the testbench has such a window. ``test=workload`` uses a period
of exactly two samples, and ``test=random`` reaches periods just above two
samples but runs for at most 300 cycles. The target therefore simulates
``checks/power_drift_tb.sv``, which drives each release's final netlists
with the testbench package of that release, unchanged. The pulse is the
steady setting of the workload (delay 0.5, level 2000, amplitude 11000,
shapes 3/0) with a period of 2 + 1/64 samples (8256 in the period register)
and a width of 1 + 1/128 samples (4128). The kernel has 64 phase steps per
sample, so the phase of each edge moves by one step per pulse and every
cycle of the window differs from the one before. A period of 2 + 1/4096
would move it only once in 8 cycles. The lanes see 15.88 edges per cycle.
One run checks every cycle against the model, and a second, identical run
dumps the steady window alone. The window is 153,274.1 to 168,274.1 ns at
7.5 ns and 153,241.7 to 166,573.7 ns at 6.666 ns, 2,000 cycles in both.

Each level is then computed by the power step of the breakdown with
``BREAKDOWN_VCD`` set, with the same layout, typical parasitics, port loads
and Liberty as above. ``read_vcd`` needs a clock, so the session creates
``clk``, reads the VCD and deletes the clock again. Otherwise every pin of
the clock network, the closed gated clocks included, would take the clock's
activity in place of the simulated one. A partition level is read at
``u_part0``, and a top adds its own cells to all four partitions, each read
at its own instance. Every connected pin takes its activity from the
simulation, apart from the pins of the antenna diodes, which draw no power
and which ``read_vcd`` leaves unannotated. The target fails if that share falls
below ``POWER_DRIFT_ANNOTATED_PCT`` (99%). The simulation is zero-delay, so
glitch power is not included.

To check the method, the project's own workload VCD
(``build/eco/checks/power/full_rate.vcd``) was read in the same way. It
gives 38.0181 mW for ``eps_part`` and 13.1957 mW for the top's own cells of
1.1, against 38.0087 mW and 13.1928 mW from sign-off's activity.

The figures below come from one run of that command on the same clone
and build as the rest of this record. It took 337 s of wall time, and
wrote
``build/power-breakdown-drift/LEVEL/report.txt`` with ``groups.csv`` and
``units.csv``, and ``summary.txt``.

.. list-table:: Sign-off workload against the drifting workload (power-breakdown-01, drifting)
   :header-rows: 1

   * - Level
     - Sign-off workload (mW)
     - Drifting (mW)
     - Change (mW)
     - Ratio
   * - ``eps_part``
     - 38.009
     - 42.652
     - +4.644
     - 1.122
   * - ``riomar_eps_eco``
     - 165.228
     - 187.049
     - +21.822
     - 1.132
   * - ``eps_part_2g4``
     - 42.696
     - 47.905
     - +5.208
     - 1.122
   * - ``riomar_eps_2g4``
     - 185.266
     - 209.761
     - +24.494
     - 1.132

.. list-table:: Drifting workload by group in mW, with the change against the sign-off workload (power-breakdown-01, drifting)
   :header-rows: 1

   * - Group
     - ``eps_part``
     - ``riomar_eps_eco``
     - ``eps_part_2g4``
     - ``riomar_eps_2g4``
   * - Clock network and gates
     - 3.337 (0)
     - 18.417 (0)
     - 3.695 (0)
     - 20.239 (0)
   * - Registers
     - 9.892 (+1.705)
     - 48.945 (+8.223)
     - 11.328 (+2.124)
     - 55.739 (+10.047)
   * - Combinational
     - 3.234 (+3.221)
     - 14.980 (+14.781)
     - 3.489 (+3.477)
     - 16.274 (+16.076)
   * - SRAM macros
     - 26.190 (-0.282)
     - 104.708 (-1.182)
     - 29.392 (-0.392)
     - 117.509 (-1.628)

At a top, the groups include the four partitions. In the partition of 1.1
the output scale and saturation grows most (+2.43 mW, to 5.80 mW), then the
residual read and summation (+1.76 mW) and the lanes and phase
accumulators (+0.40 mW). The SRAMs draw 1.1% less, because a lane without
an edge in a cycle skips its read (``A_MEN`` is high for 99.3% of the
window). The top's own cells of 1.1 grow from 13.19 to 16.50 mW, mostly in
the DAC output bank (+2.06 mW) and the overlap crossbar (+1.24 mW). The
four partitions lie within 0.03 mW of each other (42.62 to 42.65 mW). The
grade grows in the same units and order.

Sign-off's workload therefore understates a full-rate pulse whose samples
change from cycle to cycle by about 12% in a partition and 13% at a top.
The drop check scales the heavier workload by 1.25, which is above the
ratio of 1.13 found here at both tops, before glitch power.

You can give another pulse with ``POWER_DRIFT_PERIOD`` and
``POWER_DRIFT_WIDTH`` in 1/4096 sample. The bench refuses a period that
divides a cycle, because the phase could not drift. Only the period of
2 + 1/64 samples was run.

After these runs, commit ``7cf599d`` gave the drifting bench and the
memory BIST bench one harness (``checks/bench_dut.svh``). On the
development build, ``make power-breakdown`` and ``make
power-breakdown-drift`` then gave the same figures to the last digit, and
``make mbist-final`` passed on all 16 SRAMs of 1.0, 1.1 and the grade with
the planted SRAM fault still caught (``make fault-mbist-final``).

Not covered
-----------

* Glitch power, because both simulations are zero-delay.
* The scan-shift workload, and every mode but func.
* The partitions' own activity at the top, which sign-off takes from
  partition 0 for all four.
* Hold slack, and the fast and typical corners for slack.
