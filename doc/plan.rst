Riomar-EPS design plan
======================

Riomar-EPS is the digital core of a single-channel SiGe pulse generator for
bench instruments. You program one pulse (period, delay, width, level,
amplitude and edge shape), and every core cycle the block hands 16
band-limited 14-bit samples to the on-chip 2.133 GS/s DAC, which lies outside
the block. The core clock is the DAC rate divided by 16, 133.33 MHz (7.5 ns).
The block is built in IHP SG13G2 as four hardened partitions ``eps_part``
(``u_part0`` to ``u_part3``), each with four sample lanes and four
``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs, under the top ``riomar_eps``. The
block places 85,302 standard cells, 18,242 in each partition and 12,334 in the
top's own logic, against 82,000 planned (17,000 and 14,000). The cell count
below gives the reasons.

This page is the specification that the implementation follows. Everything
that is seen at the ports and in the registers, the sample arithmetic and the
outcome of every request is defined in ``doc/interface.rst``, and the common
constants are in ``rtl/eps_pkg.sv``. This page does not repeat them.

Function
--------

Sample ``n`` of the output stream belongs to lane ``n mod 16``, and lane ``k``
sits in partition ``k / 4`` at local lane ``k mod 4``. Each lane keeps its
time modulo the period in a phase accumulator that advances by 16 samples in
one cycle. It compares that time with the delay and the fall time to find a
rising or falling edge and its phase, and it derives the naive (unfiltered)
level of its sample. An edge reads the lane's kernel SRAM at
``{shape, phase}``. The word holds ``KERNEL_TAPS`` signed residuals of a
causal band-limited step, one for the edge's own sample and one for each
following sample.

Each partition adds the residuals that fall on its own four lanes and sends
the rest (spill) to the overlap crossbar at the top. The crossbar adds the
spill of the two earlier partitions for every lane and returns the sum to
the partition that owns the lane. Spill past lane 15 is held one cycle and
returned to partitions 0 and 1. The owning partition adds its own sum, the
returned sum and the naive level, multiplies by the amplitude, adds the
level and saturates.

The top also holds the start and stop control, the phase set-up that
computes the step, the fall time and the 16 start phases after every commit,
the register ring node, the memory BIST controller and an IEEE 1149.1 TAP.
The engine sustains 16 samples and up to 16 edges per cycle (one edge per
lane), down to a period of two samples.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - Period, delay, width, lane time
     - Unsigned Q24.12 sample counts, 36 bits
   * - Edge phase
     - Bits ``[11:6]`` of the time since the edge, 64 phases
   * - Kernel word
     - 64 bits, ``KERNEL_TAPS`` signed residuals of ``64 / KERNEL_TAPS`` bits
       (rounded down)
   * - Level
     - Unsigned 14-bit DAC code
   * - Amplitude
     - Signed 15-bit code
   * - Sample
     - Unsigned 14 bits, saturated to 0 to 16383

Legal settings, the reset setting and the sample arithmetic are given in
``doc/interface.rst``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Level
     - Job
   * - ``eps_lane`` (4 per partition)
     - partition
     - Phase accumulator, arming, edge compare, phase, naive level, SRAM
       read request
   * - ``eps_kernel_ram`` (4 per partition)
     - partition
     - SRAM wrapper with the functional port, the broadcast kernel write,
       the BIST port and collar, and the read data register
   * - ``eps_residual``
     - partition
     - Signed residuals, partial sums for the own lanes and the spill
       positions
   * - ``eps_output``
     - partition
     - Own sum plus returned sum plus naive level, product with amplitude,
       level, saturation
   * - ``eps_part_cfg``
     - partition
     - Pending and active configuration, swap at start, kernel write staging
   * - ``eps_overlap``
     - top
     - Overlap crossbar, including the one-cycle hold of spill past lane 15
   * - ``eps_phase_init``
     - top
     - Step, fall time and start phases, written into the pending sets over
       the configuration bus
   * - ``eps_start``
     - top
     - Start capture, accept rule, stop and engine state, kernel valid
   * - ``eps_ring_node``
     - top, ``ring_clk``
     - Ring framing, shadow registers, requests, status
   * - ``eps_cfg_xfer``
     - top
     - Requests from the ring to the core and status back
   * - ``eps_mbist``
     - top
     - March C- over all 16 SRAMs at core speed
   * - ``eps_tap``
     - top, ``tck``
     - IEEE 1149.1 TAP controller
   * - ``eps_dac_out``
     - top
     - 224-bit DAC output register bank
   * - ``eps_sync``, ``eps_reset_sync``, ``eps_clock_gate``
     - both
     - Two-flop synchronizer, reset synchronizer, clock gate
       (``sg13g2_slgcp_1`` with test enable)

Pipeline
--------

Every partition port except clock, reset and scan is registered inside the
partition, with at most a buffer between pin and register. The SRAM is read
from registered address pins and its data goes straight into a register,
because its clock-to-output at the slow corner is about 5.2 ns of the 7.5 ns
cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - Edge
     - Register
     - Place
   * - E0
     - ``start`` captured
     - Top, north end of the centre column
   * - E1
     - ``start_go`` and ``start_stop`` in the partition input registers
     - Partition input registers
   * - E2
     - Lane time loaded (at start) or advanced, active set swapped
     - Partition lanes
   * - E3
     - Edge register (valid, polarity, phase, shape), which drives the SRAM
       address, and naive level
     - Partition lanes
   * - E4
     - Address sampled
     - SRAM
   * - E5
     - SRAM word registered
     - ``eps_kernel_ram``
   * - E6
     - Signed partial sums, ``spill_out`` registered
     - Partition
   * - E7
     - Crossbar sums registered
     - Top, centre column
   * - E8
     - ``spill_in`` registered, own sums delayed two cycles to meet it
     - Partition input registers
   * - E9
     - Total residual plus naive level
     - Partition
   * - E10
     - Product with amplitude
     - Partition
   * - E11
     - Level added, saturated, ``sample_out`` registered
     - Partition output registers
   * - E12
     - ``dac_data`` registered
     - Top, DAC bank at the west end of the south strip

The first sample of a run appears on ``dac_data`` at E12, 12 cycles after
``start`` is captured. The limit is 15 cycles, so three cycles remain for a
retiming register on the long route to the DAC bank or a second multiplier
stage if timing needs them. The swap strobe of a start travels down the
pipeline with sample 0 and replaces the amplitude at E10 and the level at
E11, so samples still in flight keep the old values.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - Clock
     - Period
     - Pin
     - Source
   * - ``clk``
     - 7.5 ns (40 ns in ``shift``)
     - Southwest corner
     - DAC clock divider
   * - ``ring_clk``
     - 40 ns
     - North edge
     - Register ring clock, asynchronous
   * - ``tck``
     - 50 ns
     - North edge
     - TAP clock, asynchronous

The three clocks are asynchronous to each other. Setup uncertainty is
0.22 ns and hold uncertainty 0.05 ns on every clock.

.. list-table::
   :header-rows: 1
   :widths: 12 36 12 14 26

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - Nominal periods
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - Every clock at 25 MHz or slower
     - 1
     - 1
     - Scan load and unload
   * - ``bist``
     - Nominal periods, BIST at core speed
     - 0
     - 0
     - Memory BIST started from the TAP

Each domain has its own active-low reset (``rst_n``, ``ring_rst_n``,
``trst_n``) with asynchronous assertion and release synchronized by
``eps_reset_sync`` in its own clock. While ``test_mode`` is high the pin
bypasses the synchronizer. The core reset reaches the four partitions as
their ``rst_n`` port from one synchronizer at the top, and its recovery and
removal are timed like data.

Four kinds of signal cross between the domains. Requests go from the ring
to the core as a held payload qualified by a synchronized toggle. Status
levels come back through per-bit synchronizers, and events through a
handshake. The engine state (running, stopping) crosses as a code that
changes one bit a core cycle in every case but one. At the end of a stop
running falls a cycle before stopping, and the ring reads running low with
stopping high as stopping. The one-core-period bound on the crossing keeps
these changes in order. The exception is a start sampled on the edge on
which the engine stops. Running then rises on the edge on which stopping
falls, and a ring edge between the two arrivals reads stopping or stopped
for one ring cycle. Both are states that the engine was in within the last
two core cycles, so the status stays within the lag that
``doc/interface.rst`` gives. Release 1.0 changes both bits at one edge at
the end of every stop, so its ring can read running for one ring cycle
then. The BIST start goes from the TAP to the core, and the
BIST result returns with done synchronized and the result bits qualified by
done. Each reset is also synchronized into the partner domains, so a reset
of one side is never seen as a request or an event.

The status handshake completes in about four ``ring_clk`` cycles (160 ns),
but an ignored start can come in every core cycle. The core therefore keeps
a saturating count of ignored starts not yet passed on, and each handshake
carries the whole count. The ring side adds it to ``START_IGNORED`` one per
``ring_clk`` cycle, so the ring count lags but loses nothing.

Operation
---------

After reset the engine is stopped and emits the level on every lane. You
prepare a pulse by writing the shadow registers over the ring and committing
them. The core computes the step, the fall time and the 16 start phases and
writes them into the pending set of every partition, and then reports
ready. A ``start`` replaces the active set by the pending set for all 16
lanes in one cycle and begins sample 0. A commit while running only fills
the pending set, so the running pulse is never disturbed.

A stop (over the ring, or from a BIST request) suppresses new pulses and
lets the pulse in flight end with its own falling edge. Kernel words are
written over the ring while the engine is stopped, and you set kernel valid
after the last word. Starts are refused while the pending set is not ready,
the kernel is not valid, a BIST run is active or the engine is not stopped.
The exact rules, the arming of lanes, the stop rule and the outcome of every
meeting of requests are in ``doc/interface.rst``.

Test
----

The design has full scan. Flip-flops are replaced by scan flops after the
floorplan and stitched by location after global placement. There are eight
chains at the top. Each partition carries two, and top flops are spread over
the eight chains ahead of the partition segments. A chain crosses clock
domains only through a lockup latch and never ends on the first stage of a
synchronizer. The TAP controller and the spare cells stay off the chains.
Every clock gate takes ``scan_en`` on its test enable.

The memory BIST runs March C- (``up w0``, ``up r0 w1``, ``up r1 w0``,
``down r0 w1``, ``down r1 w0``, ``up r0``) over all 256 words of all 16
SRAMs at once, for each of the four data backgrounds. That is 10 operations
per word, 2,560 cycles per background and 10,240 cycles in all, about 77 us
at 7.5 ns (derived). The run is requested and read through the TAP, and each
SRAM has its own fail bit.

Spare-cell groups (NAND, NOR, inverter, multiplexer and one flip-flop, inputs
tied) are placed on a grid of at most 200 um pitch over every row region of
both levels, decap-only regions included. The grid is laid out per region,
with its outer nodes at most half a pitch inside the region's edge. A point
of a square grid of pitch 200 um is at most 141 um from a node, which meets
the rule that every standard cell lies within 150 um of a spare group.

Floorplan
---------

Partition
~~~~~~~~~

The four SRAMs of a partition sit in two rows of two, along the north edge
(orientation R0) and the south edge (orientation MX), with their pins facing
a central logic band. No logic is trapped behind an SRAM and no signal needs
to cross one, which matters because Metal5 is the only signal layer open
over them. The gap between the two SRAMs of a row and the clearance to the
partition edge carry no rows, so the band is the partition's only row
region. All signal pins are on one short edge within the band's span. At
eight taps the partition has 242 pins including the clock (derived from the
port list), which need about 100 um of the edge on Metal3 and Metal5.

Top
~~~

The outline is a 2:1 rectangle, long side east-west. The west column of
partitions is placed R0 and the east column MY, so every port edge faces the
centre column. The rows of partitions are separated by 40 um channels.

::

    north edge: ring, start, TAP, reset and scan pins (centre column)
    +---------------------+-------+---------------------+
    | u_part2   R0        |       | u_part3   MY        |
    |  lanes 8-11  ports >| centre|< ports  lanes 12-15 |
    +---------------------+ column+---------------------+  40 um channel
    | u_part0   R0        |       | u_part1   MY        |
    |  lanes 0-3   ports >|       |< ports  lanes 4-7   |
    +---------------------+-------+---------------------+
    | south strip: DAC bank at the west end, control logic, clock trunk |
    +-------------------------------------------------------------------+
    clk pin at the southwest corner, dac_data on the west edge, southern half

The centre column holds the crossbar at the level of the channel, which is
the centre of the four partitions' port edges, and the start register at its
north end beside the ``start`` pin. The south strip holds the DAC bank at its
west end, the configuration, phase set-up, BIST, ring and TAP logic at the
foot of the column, and the clock trunk. Ring and TAP pins on the north edge
reach that logic down the column, which their half-period budgets allow. The
top's low utilization is filled with decap.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Place
   * - ``clk``
     - Southwest corner
   * - ``dac_data[223:0]``
     - Southern half of the west edge
   * - ``start``, ring, TAP, resets, scan and test pins
     - North edge, over the centre column

Clock tree
----------

The core clock tree is designed rather than left to the tree builder alone.
A trunk runs from the southwest pin east along the south strip and up the
centre column to an H-tree branch near the die centre. The branch sits at
the level of the channel, where it is equally far from the four partition
clock pins (each on its partition's port edge), and it also feeds the
crossbar registers. The DAC bank sits near the pin, so its clock is tapped
from the trunk and padded up to the tree's arrival, because sign-off expects
registers on port paths close to the mean clock arrival.

Top registers are balanced against the partition register arrival (clock
pin plus the partition's own insertion, from its timing views), not against
the partition clock pins. The SRAMs need up to about 1.1 ns of input hold at
the slow corner. This is met by clocking each SRAM from an earlier branch
within the skew target, which also lengthens the read path, or by delay
cells counted in the cell budget. The targets are an insertion delay of at
most 5.1 ns and a skew of at most 0.7 ns, measured flat over every register
and SRAM clock pin of both levels. Because of the DAC budget below, the tree
should land near 3 ns.

Power
-----

A partition's grid uses Metal5 and TopMetal1, with its power pins on
TopMetal1. The Metal5 straps cross the SRAMs' Metal4 supply pins, and
``VDDARRAY`` joins ``VDD``. The top routes signals up to TopMetal1 and
carries power on TopMetal1 (outside the partitions) and TopMetal2
(everywhere), which joins the partitions' TopMetal1 pins. The block is fed
through five taps per rail in all, on the north and east edges, and these
taps are the sources of the IR analysis. The southwest corner, which holds
the DAC bank and the clock root, is the farthest from every tap.

The top's TopMetal1 straps are 12 um wide at a pitch of 50.4 um over its own
rows, and its TopMetal2 straps 14 um wide at a pitch of 83.16 um across the
whole die. The TopMetal2 straps are centred at 37.8 + 41.58 k um, VSS for
even k and VDD for odd k. The two rows of partitions lie 582.12 um apart,
seven pitches, so both rows see the straps at the same heights, and each
partition fills TopMetal2 in the lanes between them to meet the layer's
density floor of 25% at its own level.

The east taps lie on the ends of the straps at the east edge. The
northernmost straps lie 31.2 um (``VDD``) and 72.8 um (``VSS``) inside the
north edge, so each north tap is a TopMetal2 spur, 14 um wide, from the edge
down to the northernmost strap of its rail, with a pin at the edge. A
``VSS`` spur crosses the ``VDD`` strap, which is cut 2 um (the TopMetal2
spacing) clear of it. Over the north partitions the ``VSS`` spurs also
cross the partitions' TopMetal2 fill between these two straps, so the
partition keeps its fill out of a 22 um wide box at x = 608.84 to 630.84 um
near its north edge, which is the same point of ``u_part2`` and of the
mirrored ``u_part3``. The top's fill step fails if any partition fill lies
within 3 um of the top's TopMetal2. The north taps lie 5 um inside the
edge:

.. list-table:: Supply taps, top coordinates
   :header-rows: 1

   * - Rail
     - North edge, x (um)
     - North edge, y (um)
     - East edge, x (um)
     - East edge, y (um)
   * - ``VDD``
     - 593.0, 1660.0, 2967.0
     - 1775.8
     - 3555.0
     - 578.34, 1160.46
   * - ``VSS``
     - 640.0, 1906.0, 2921.6
     - 1775.8
     - 3555.0
     - 619.92, 1202.04

The grid was sized on the drop at the partitions' own power, 38.0 mW each
(``runs/riomar_eps-grid-01.rst``).

Scan shift and capture switch far more of a design than functional
operation does. Power Aware Shift and Capture ATPG Methodology for Low Power
Designs reports test power well above functional power (section I,
Introduction, and section VI, Results), and Capture Power Reduction for
At-Speed Scan-Based Testing Using Layout-Aware Location X-Filling ties that
excess switching to IR drop (abstract). The IR check therefore takes the
heavier of the full-rate workload (two-sample period, every lane switching)
and scan shift at 25 MHz. Both are simulated on the final netlist, both
powers are recorded, and the heavier one feeds the sign-off IR check.

Sizes and budgets
-----------------

Every figure in this section is a derivation from the specification, the
SRAM abstract and the port list, or a measurement that names its run
(``runs/``).

Partition outline
~~~~~~~~~~~~~~~~~

The width is set by the two SRAMs of a row. The height is the two SRAM rows
with their halos plus a band that holds the cells at 52% utilization.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Quantity
     - Value
     - Basis
   * - SRAM width ``Ws`` and height ``Hs``
     - 784.48 um, 118.78 um
     - SRAM abstract
   * - Gap between the SRAMs of a row ``g``
     - 20.16 um
     - Chosen, on the 0.48 um track grid
   * - Clearance at each end ``c``, core margin ``e``
     - 5.76 um, 4.8 um
     - Chosen
   * - Halo between an SRAM row and the band ``h``
     - 2.18 um
     - Global-route trial of 2.18 and 13.52 um (``tools/logs``)
   * - Width ``Wp = 2 Ws + g + 2 c + 2 e``
     - 1610.4 um
     - Derived
   * - Cell area after the scan swap ``A``
     - 244,311 um2
     - ``runs/eps_part-synth-01.rst``
   * - Band rows ``n = A / (0.52 x 1600.8 x 3.78)``, rounded up
     - 78 rows, 294.84 um
     - Derived, 51.8% of the band's row area
   * - Height ``Hp``: two SRAM rows with halos (2 x 32 rows), the band and
       one margin row at each end
     - 144 rows, 544.32 um
     - Derived

Before synthesis the height was estimated at 580 to 650 um. The measured
cell area gives 544.32 um.

Centre column
~~~~~~~~~~~~~

The column is sized from the nets that cross it at the die centre, between
the south pair's port edges and the crossbar. The count below was first taken
at eight taps from the port list, with broadcast buses counted once. The
count from the synthesized top at six taps (``flow/riomar_eps/column_nets.tcl``,
``runs/riomar_eps-place-01.rst``) is 449 nets.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Nets
     - Count
   * - ``spill_out`` of the south pair, up to the crossbar (2 x 70)
     - 140
   * - ``spill_in`` of the south pair, down from the crossbar (2 x 44)
     - 88
   * - ``sample_out`` of the north pair, down to the DAC bank (2 x 56)
     - 112
   * - Configuration bus to the north pair (common address and data, one
       write strobe each)
     - 42
   * - BIST controls (broadcast) and fail flags of the north pair
     - 23
   * - Start capture down, ``start_go`` and ``start_stop`` up
     - 3
   * - Scan, ``scan_en``, ``test_mode`` and ``rst_n`` of the north pair
     - 11
   * - Ring, TAP, reset, scan and test pins of the north edge, to and from
       the south strip
     - 42
   * - ``ring_clk`` and ``tck``
     - 2
   * - Total
     - 463

The cut above the crossbar carries the north pair's spill instead of the
south pair's, and gives the same total. Metal2 and Metal4 run vertically at
0.48 um pitch, which gives 4.17 tracks per um of width. With about 60% of
them usable, 463 nets need about 185 um, rounded up to 200 um for the clock
branch and repeaters. TopMetal1 is kept for the top's power and not counted.
The column's own cells need about another 100 um (the crossbar holds 176
register bits of returned sums and 100 bits of held spill at eight taps,
plus 16 adders, the start register and repeaters), so the column is about
300 um wide. The flow uses 300.48 um. Global routing of the placed top
found 365 to 369 nets across the column at the die centre and 2 to 3 gcell
edges over capacity by one track, all with free tracks
(``runs/riomar_eps-place-01.rst``).

Die outline
~~~~~~~~~~~

The die is bound by its width. With a margin ``m`` of 20 um on every side:

* width ``Wd = 2 Wp + Wc + 2 m = 2 x 1610 + 300 + 40 = 3560 um``, where
  ``Wc`` is the column width
* height ``Hd = Wd / 2 = 1780 um``
* south strip height ``Hd - 2 m - 40 - 2 Hp = 1700 um - 2 Hp``

With the measured partition of 1610.4 x 544.32 um, the 300.48 um column, a
37.8 um channel and margins of 20.16 um, the outline is 3561.6 x 1780.8 um
(6.343 mm2), and the south strip is 616.14 um tall
(``flow/riomar_eps/config.mk``). The outline is frozen with the RTL.

DAC output budget
~~~~~~~~~~~~~~~~~

``dac_data`` has an output delay of 2.7 ns counted from the ``clk`` pin in
every mode, because the serializer sits beside that corner and takes the
same divided clock. The DAC bank's clock
latency, its clock-to-output and the wire to the pins must therefore fit in
7.5 - 2.7 - 0.22 = 4.58 ns. With the bank padded to the tree's arrival, an
insertion near 3 ns leaves about 1.5 ns for clock-to-output, the output
buffers, the short wire to the west edge and the derates. A tree that used
the full 5.1 ns target would break this budget.

Start budget
~~~~~~~~~~~~

``start`` arrives 4.1 ns after the clock (counted from the mean clock
arrival), which leaves 7.5 - 4.1 - 0.22 = 3.18 ns for the wire and the setup
of the E0 register. E0 therefore sits at the north end of the centre column,
next to the pin, and only the input buffer lies between pin and register.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition. The partition
constraints give the top 4.5 ns of each 7.5 ns cycle on its side of a
partition port. Inputs arrive 4.5 ns after the clock, and outputs are
required 4.5 ns before the next edge. Inside the partition a port path is a
register and at most a buffer, which needs far less than the remaining
3.0 ns. On the top the longest such path is ``sample_out`` of ``u_part3`` to
the DAC bank, about 3 mm of route across the outline (estimate), which a
repeated route covers within 4.5 ns. The three spare latency cycles stay in
reserve for it.

Spill crossing
~~~~~~~~~~~~~~

At the six taps built, each partition sends 5 partial sums of 12 bits and
receives 4 returned sums of 13 bits, which is 112 bits per partition and 448
bits across the top in every cycle (456 at eight taps).

Cell count
~~~~~~~~~~

Placed cells are the standard cells of a level without decap and fill, as
sign-off counts them (``placed_cells``). The partition figure is that of
``runs/eps_part-signoff-04.rst`` and the top's that of
``runs/riomar_eps-signoff-03.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Level
     - Planned
     - After synthesis
     - Placed
   * - ``eps_part``, each
     - 17,000
     - 14,802
     - 18,242
   * - ``riomar_eps``, own cells
     - 14,000
     - 7,431
     - 12,334
   * - Block, 4 x partition + top
     - 82,000
     - 66,639
     - 85,302

The partition is 7% above its plan. Of its placed cells, 326 are clock
buffers, 420 are hold cells (review item R9), 216 are spares and 82 are
antenna diodes, and the rest are the synthesized logic with the flow's repair
buffers.

The top is 12% below its plan, because its function is registers and narrow
control. Of the 448 spill bits that cross it in every cycle, the crossbar
registers the 16 returned sums (208 bits) and the 6 spill sums that pass
lane 15 (72 bits). Only lanes 0, 4, 8 and 12 receive two sums and need an
adder, and the other lanes take one sum each. At eight taps the crossbar
would hold 276 bits, carry 456 and need 12 adders. The DAC bank is 224
registers with no logic in front of them. The ring node, the phase set-up
and the request crossing hold 80% of the top's synthesized cells. The flow
then adds repair buffers, the clock tree, spares, ties and antenna diodes.

The table takes each unit's cells from the top's synthesized netlist, which
is the same in ``runs/signoff-clean-01.rst`` and
``runs/riomar_eps-signoff-03.rst``, and from the final netlist of
``runs/signoff-clean-01.rst``. Registers keep their unit's instance name,
but synthesis flattens the top, so every other cell is given to the unit
whose registers its output cone reaches, or, when that cone ends only at
ports or partition pins, to the unit whose registers feed it. Cells whose
cone reaches two units are listed as shared. Area is the Liberty cell area,
which for the final netlist comes within 34 um2 of the layout's own figure.

.. list-table:: Top cells by unit
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - Unit
     - Registers
     - Other cells, synthesized
     - Cells, synthesized
     - Area, synthesized (um2)
     - Cells in the final netlist
   * - ``u_ring_node``
     - 544
     - 1,802
     - 2,346
     - 42,009
     - 2,159
   * - ``u_phase_init``
     - 245
     - 2,120
     - 2,365
     - 31,217
     - 2,250
   * - ``u_cfg_xfer``
     - 353
     - 878
     - 1,231
     - 24,792
     - 1,160
   * - ``u_overlap``
     - 280
     - 223
     - 503
     - 15,945
     - 503
   * - ``u_dac_out``
     - 224
     - 0
     - 224
     - 10,974
     - 225
   * - ``u_tap``
     - 68
     - 223
     - 291
     - 5,184
     - 277
   * - ``u_mbist``
     - 63
     - 183
     - 246
     - 4,698
     - 240
   * - ``u_start``
     - 25
     - 159
     - 184
     - 2,810
     - 180
   * - Reset synchronizers (3)
     - 6
     - 0
     - 6
     - 294
     - 6
   * - Shared, ties
     - 0
     - 35
     - 35
     - 265
     - 32
   * - Total
     - 1,808
     - 5,623
     - 7,431
     - 138,188
     - 7,032

The final netlist of ``runs/signoff-clean-01.rst`` has fewer unit cells
than the synthesized one because the flow removes 388 buffers and inverters
of synthesis before placement and buffers the nets afresh. Its registers
are scan flops, which are larger, so the unit cells take 160,162 um2 in all.

The flow's own report of the final top of
``runs/riomar_eps-signoff-03.rst`` (``build/riomar_eps/final_cells.rpt``)
counts its placed cells by class:

.. list-table:: Placed cells of the top by class
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Cells
     - Area (um2)
   * - Flops and latches
     - 1,815
     - 114,033
   * - Logic
     - 4,006
     - 39,699
   * - Inverters
     - 2,212
     - 13,510
   * - Buffers
     - 1,530
     - 13,766
   * - Clock buffers
     - 421
     - 6,955
   * - Spare cells (102 groups)
     - 1,224
     - 13,880
   * - Antenna diodes at the partition edges
     - 1,037
     - 5,645
   * - Tie cells
     - 83
     - 602
   * - Hold cells
     - 6
     - 64
   * - Total
     - 12,334
     - 208,153

The layout of ``runs/signoff-clean-01.rst`` had 431 hold cells, of which
about 425 padded the DAC bus against the flat mean register clock. The bus
now counts from the clock pin in every mode, so that padding is gone.
Decap (186,873 cells) and fill (5,399 cells) are not counted.

IR shares
~~~~~~~~~

The limit is a drop of 2% per rail at 1.25 times the heavier workload. Drop
is linear in current, so at the simulated power the limit is 2% / 1.25 =
1.6%. The drops of the two levels add, so the 1.6% is split into 1.1% for the
top grid (measured at the partition pins) and 0.5% inside a partition.

Kernel span
-----------

``KERNEL_TAPS`` (``T``) may be 6, 7 or 8, and the residual width ``R`` is
``64 / T`` rounded down. Eight taps were planned, and six are built. The
figures below follow from the port widths in ``doc/interface.rst``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - T = 8
     - T = 7
     - T = 6
   * - Residual width ``R``
     - 8
     - 9
     - 10
   * - Word bits used
     - 64
     - 63
     - 60
   * - ``spill_out`` bits per partition
     - 70
     - 66
     - 60
   * - ``spill_in`` bits per partition
     - 44
     - 48
     - 52
   * - Spill bits across the top
     - 456
     - 456
     - 448
   * - Partial-sum adders per partition
     - 21 of 10 bits
     - 18 of 11 bits
     - 15 of 12 bits
   * - Multiplier per lane
     - 12 x 15
     - 13 x 15
     - 14 x 15
   * - Partition cells after synthesis, registers kept
     - 13,251
     - 13,540
     - 13,732

A shorter kernel saves adders but widens every residual and the multiplier,
and it barely changes the traffic across the top. All three spans fit well
within the planned 17,000-cell partition, and six taps come nearest it
(``runs/eps_part-synth-01.rst``), so ``rtl/eps_pkg.sv`` sets six. After
scan, placement, repair and spares the partition holds 17,416 standard
cells, and after the clock tree, hold repair and antenna repair 18,242
(``runs/eps_part-signoff-03.rst``).

RTL freeze
----------

The RTL is frozen at commit ``df1ba78``, the last change under ``rtl/``.
The testbench passes every run on it, with 99.4% of lines and 99.1% of
branches covered and both mutant bars met. From here on an RTL change needs
a reason from a report, a review finding or a failing test, and goes in as
an ECO where the layout is frozen.

The outline derived from the measured partition (1610.4 x 544.32 um at 52%
of its free area), the 449-net column (300.48 um) and the 2:1 rule is
3561.6 x 1780.8 um, a die area of 6,342,497 um2.

Metal-only change of release 1.1
--------------------------------

Release 1.1 adds a software start and a new revision to the taped-out 1.0
layouts. Software asked to start the engine without a pin of its own: the
instrument's controller reaches the block only over the register ring, and
the start pin belongs to the trigger logic. A write of ``CONTROL`` with bit
2 set now acts as one cycle of ``start`` in the core, under the same rules
and with the same 12-cycle latency counted from the cycle in which the
core takes the request. ``ID`` reads ``0x45505302`` and the TAP's
``IDCODE`` carries version 1 (``0x1E550001``). ``doc/interface.rst`` gives
the behaviour in full.

Release 1.1.1 adds to it, on the same layouts, the repair of three faults at
the ring-to-core boundary (``doc/interface.rst`` names them): the core keeps
counting ignored starts and keeps a waiting ready event while its link to
the ring is down, ``STATUS[1]`` shows ready only while no commit is busy,
and running and stopping cross from two flops that have no reset, in a code
that changes one bit a cycle except when a start is sampled on the edge on
which the engine stops (see Clocks, modes and resets). Only releases 1.1.1 and 1.2.1 are handed off.

The base layers of both levels are fixed, so the change is made in metal
and via layers alone, with the spare gates that 1.0 placed:

* ``eps_part`` does not change. Its GDS, DEF, abstract and timing views are
  those of 1.0.
* At the top no cell is added, removed, moved or renamed. The used spares
  keep their names; their ties are cut and their pins reconnected.
* No flop is used. The spare flops have no scan pins, so one would leave a
  register outside the chains. The ring node sends the request as its
  fourth request kind, which the existing qualified crossing carries, and
  the core decodes it in the cycle it arrives and feeds it into the start
  register beside the pin.
* No antenna diode is added, since every free site holds decap. The router
  meets the antenna rule with its wiring.
* Only the changed nets are routed, in a session that holds every other
  net as special wiring, and their wires are spliced into the 1.0 database.
  The router would otherwise move wires it was not asked to touch, the
  clock trunks among them.

The frozen design's RTL and scripts stay as they are, so ``make`` still
rebuilds the 1.0 database. The change lives in ``eco/``:
``eco/design.patch`` changes the RTL (ring node, transfer, start and the
two identity constants), ``eco/status.patch`` holds the repair of 1.1.1, and
``eco/bench.patch`` adds the testbench run ``test=software_start``, checks
both identity values as numbers, and adds the checks of the repair to
``test=reset_start`` and ``test=commit``. ``make eco-source`` applies all
three to a copy in ``build/eco/source``. The rest is a
sequence of scripted stages on the routed 1.0 top (``flow/eco/rules.mk``):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Stage
     - What it does
   * - ``eco-synth``
     - Synthesizes the changed RTL with the settings of 1.0, as the
       reference for equivalence
   * - ``eco-patch``
     - Maps each changed cone onto the nearest free spare of the needed
       type (``flow/eco/patch.tcl``), skipping the spares whose pins the
       router cannot reach under the 1.0 wiring
       (``flow/eco/blocked_spares.txt``), and lists the changed nets
   * - ``eco-route``
     - Routes those nets alone and splices them into the DEF and the
       database, then checks that every other net is unchanged and that
       the router found no rule, wiring or antenna fault
   * - ``eco-gds``
     - Streams and fills the GDS as for 1.0, with the fill kept 2 um away
       from the software start's path (``flow/eco/fill_keep_out.txt``),
       and compares every layer below Metal1 with the 1.0 GDS
   * - ``signoff-eco``
     - Signs off the change with ``signoff/riomar_eps_eco.toml``, which
       holds the same limits, a ``[frozen]`` table that keeps base layers,
       placement, pins, outline and clock tree, and goals of zero cells
       added, removed or moved
   * - ``checks-eco``
     - Runs every own check of 1.0 on the changed top, and the change's
       own spare and free-track checks

The patch uses eleven spare gates and four spare tie cells, and moves
three pins onto nets of 1.0:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Change
     - Spare
     - Function
   * - ``control_data``
     - ``spare_0_7_2_mux_0``
     - ``write_data[2] | write_data[1] | write_data[0]`` in the ``CONTROL``
       decode
   * - ``request_kind``
     - ``spare_0_7_1_mux_0``
     - Next state of ``request_kind[1]``: ``write_data[2]`` on a control
       request
   * - ``start_kind``
     - ``spare_0_7_2_nand_1``
     - ``request_kind`` is not 3
   * - ``software_start``
     - ``spare_0_7_2_nor_1``
     - A new request of kind 3
   * - ``software_start_1``, ``_2``
     - ``spare_0_7_1_inv_0``, ``spare_1_0_2_inv_0``
     - Repeaters on the 1 mm line up the centre column
   * - ``start_next``
     - ``spare_3_0_2_mux_0``
     - ``start | software_start`` into the start register
   * - ``id_low``, ``id_high``
     - ``spare_0_7_2_tielo_0``, ``spare_0_7_3_mux_0``
     - Read data bits 0 and 1 of ``ID``
   * - ``idcode_version``
     - ``spare_0_10_2_mux_0``
     - Capture value of ``IDCODE`` bit 28
   * - ``ready_wait``
     - ``spare_0_7_0_tiehi_0``
     - ``ready_pending`` is kept while the link is down
   * - ``ready_linked``
     - none (1.0 net ``_01182_``)
     - The ready event is sent on ``core_linked``
   * - ``ignored_wait``
     - none (1.0 net ``net1471``)
     - ``ignored_pending`` counts on while the link is down
   * - ``running_reset``, ``stopping_reset``
     - ``spare_0_10_2_tiehi_0``, ``spare_0_9_2_tiehi_0``
     - ``core_status[3]`` and ``[2]`` (running, stopping) lose their reset
   * - ``stopping_next``
     - ``spare_0_9_2_mux_0``
     - ``core_status[2] ? core_status[3] : stopping``
   * - ``ready_status``
     - ``spare_0_8_1_mux_0``
     - ``STATUS[1]`` is ready and not busy

2.4 GS/s grade (release 1.2)
----------------------------

The 2.4 GS/s grade runs the DAC at 2.4 GS/s, so the core clock is 150 MHz
and ``clk`` has a period of 6.666 ns in ``func`` and ``bist`` (150 MHz
rounded down to the picosecond, so the grade is never slower). Scan shift,
``ring_clk`` and ``tck`` keep 40, 40 and 50 ns. The grade is release 1.1's
function cycle for cycle, with the same start latency of 12 cycles, laid
out afresh in the same outline and with the same top pins, so that a chip
can take either grade's abstract in the same place. Every other target of
the specification holds unchanged at the faster clock. Releases 1.0 and 1.1
are built exactly as before.

Release 1.2.1 is the grade with the repair of release 1.1.1. Its top is
synthesized and laid out afresh by the same flow, and its fill list was
written again from the new layout's own screens (Metal fill). Its partition
is that of release 1.2, byte for byte.

The grade is built in ``build/2g4`` (``flow/grade/rules.mk``). ``make
grade-source`` copies the frozen sources, applies ``eco/bench.patch``,
``eco/design.patch`` and the grade's own ``eco/grade_2g4.patch``, and writes
design descriptions that run the core clock and every testbench run at
6.666 ns. ``make grade-<target>`` runs any target of the partition or top
flow on the grade's folders, sources and constraints
(``constraints/*_2g4_*.sdc``), with the settings of ``flow/grade/eps_part.mk``
and ``flow/grade/riomar_eps.mk`` on top of those of 1.0. The sign-off
configurations are ``signoff/eps_part_2g4.toml`` and
``signoff/riomar_eps_2g4.toml``. The top's configuration names the grade's
partition views and the grade's partition run as its ``levels`` report, so
that check reads the grade's own partition.

The testbench reads the core period of each run from ``+period_ns`` and
counts every time on ``ring_clk`` or ``tck`` from those clocks' own periods,
so its checks hold at any core period. The bench of release 1.1 had been
tuned at 7.5 ns and failed two runs at 6.666 ns on its own checks. The
corrected bench keeps every check, and ``make bench-sweep`` runs it on the
RTL of each release at ten core periods from 6.60 to 7.6 ns
(``runs/grade-bench-02.rst``).

Budgets at 6.666 ns
~~~~~~~~~~~~~~~~~~~

Every path loses 0.834 ns against 7.5 ns, and a register-to-register path
has 6.666 - 0.22 = 6.446 ns. The routed layouts of release 1.1 were first
timed with the grade's constraints (``runs/grade-baseline-01.rst``). Only
two classes missed in sign-off: two SRAM read paths of the partition by
27 ps and four ``dac_data`` bits by 0.322 ns. Every path must also cover its
own metal fill bound, which takes far more (below). The grade's own layouts
meet every budget (``runs/grade-signoff-01.rst``).

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Path
     - Budget at 6.666 ns
     - Plan
   * - ``dac_data``, from the clock pin
     - 6.666 - 2.7 - 0.22 = 3.746 ns for the DAC bank's clock, its
       clock-to-output and the wire
     - The layout at 6.666 ns buffers the bank's outputs, and the bank's
       clock is padded to arrive up to 0.25 ns ahead of the partition
       registers (below): +0.634 ns in sign-off
   * - Partition ``rst_n`` to the registers' asynchronous resets
     - 6.446 ns, shared between the top's route and the partition's reset
       tree
     - 3.6 ns on the top side and 2.846 ns inside (below)
   * - Lane accumulator, residual sum, amplitude product
     - 6.446 ns, each a one-cycle path between registers
     - Closed by the layout at 6.666 ns, with no RTL change: the
       partition's worst setup is +0.654 ns
   * - SRAM read into its register
     - 6.446 ns less 5.31 ns of clock-to-output at the slow corner
     - Closed by the layout at 6.666 ns
   * - ``start`` to E0
     - 6.666 - 4.1 - 0.22 = 2.346 ns
     - Unchanged structure, +1.155 ns in sign-off
   * - ``sample_out`` of ``u_part3`` to the DAC bank
     - 6.446 ns less any lead of the DAC bank's clock
     - Ample, and it absorbs an early DAC bank clock

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port but the clock, ``rst_n`` and scan is a register with at
most a buffer at the pin, so the top keeps 4.5 ns of each 6.446 ns and the
partition 1.946 ns. ``rst_n`` comes from the top's core reset synchronizer
and reaches every register's asynchronous reset through a buffer tree of
about 2.5 ns at the slow corner, so it takes 3.6 ns on the top side and
leaves 2.846 ns inside. Its route from the synchronizer to the four
partitions used about 2.9 ns in release 1.1 (+2.447 ns of flat slack at
7.5 ns). ``scan_en`` and ``test_mode`` change only between patterns and the
modes hold them by case analysis, so the flow's constraints give them 3 ns
and spend no repair on a core-speed path that never toggles
(``constraints/eps_part_2g4_ports.sdc``).

Clock tree
~~~~~~~~~~

The tree keeps the structure of 1.0: a trunk from the southwest pin to the
centre branch, and the DAC bank, control logic, crossbar and spares on
their own taps, each padded until its registers arrive with the partitions'
registers. The DAC budget counts the bank's clock from the pin, so the
grade pads the bank's tap to arrive ``CLOCK_DAC_BANK_EARLY`` (0.25 ns) ahead
of the partition registers at placement (``flow/riomar_eps/clock_balance.tcl``).
The skew target bounds how early it may be. The rule of the grade, at the
slow and the fast corner, is that every sink, the DAC bank and the SRAMs
included, arrives no earlier than the latest sink less 0.7 ns. The flat
clock-tree check measures it over every register and SRAM clock pin of both
levels.

Power grid
~~~~~~~~~~

Dynamic power rises with the clock, about 12.5%. Drop is linear in current,
so release 1.1's top ``VSS`` drop of 1.067% at 133.33 MHz becomes about
1.20% at 150 MHz, beyond the top's share of 1.1%, while the partition's
0.358% becomes about 0.40% of its 0.5%. Most of the top's current flows
along the TopMetal2 straps over the partitions, where TopMetal2 is the top's
only layer. The grade widens those straps about the same centrelines
(``TOP_STRAP_WIDTH`` in ``flow/grade/riomar_eps.mk``). The grid also draws a
``VDD`` strap in the channel between the partition rows, at y = 1186 um,
half as wide as the others where it fits and a quarter as wide where it
does not: 7 um in 1.1, 7.5 um with 15 um straps and 4 um with 16 um
straps. 15 um is therefore the widest strap with which every 1.1 supply pin
shape lies inside a grade pin shape of the same net. It cuts the straps'
resistance by 6.7%, which brings the estimate to about 1.12% if all of the
drop lay in them, and sign-off measured 1.155%. The south half of the die
reaches the north taps up the centre column's TopMetal1 straps, which are
no pins, so the grade widens those straps from 12 to 16 um at the same
pitch and centrelines (``TOP_TM1_WIDTH``), which gave 0.989% on ``VSS`` and
0.850% on ``VDD`` at 185.3 mW (``runs/grade-ir-01.rst``). The ten taps
stay where they are, since they are where the chip's grid lands. TopVia2 cuts follow the wider overlap with the
partitions' TopMetal1 pins. The partitions keep their TopMetal2 fill 4 um
clear of the wider straps, which leaves their TopMetal2 density at 27.6%,
above the floor of 25%.

Metal fill
~~~~~~~~~~

The project's fill bound counts every fill shape beside, over and under a
wire as grounded metal at its drawn distance, and every path must keep
non-negative slack with it. In release 1.1 the bound of a long partition
path was 0.8 to 1.0 ns, which a path keeps at 7.5 ns and cannot keep at
6.666 ns. The grade's fill therefore keeps 2 um away from the nets of every
path whose slack does not cover its bound. The nets are chosen by
``flow/grade/fill_nets.py`` from the grade's own fill-bound screen, which
raises every net by its bound at once and times every endpoint: each
endpoint left short gives the data nets of its path and the clock nets that
launch and capture do not share. The top's list also holds the clock trunk,
the DAC bank's clock tap and the bank's output nets. The lists only grow,
and each is written into ``flow/grade/`` with the run it came from, so the
fill is rebuilt from committed files. Densities must stay within the
kit's rules, which the sign-off DRC with density checks.

RTL
~~~

No path demands an RTL change: the accumulator, the residual sum and the
SRAM read close in the layout at 6.666 ns. The grade's patch
(``eco/grade_2g4.patch``) changes only the kernel SRAM wrapper's assertions
of the ``A_BIST_EN`` rule, which wait for the wrapper's first reset. Under a
random start the reset input can be low from time 0 with no falling edge,
so the reset acts at the first clock edge, and the assertions judged the
power-up values of the select and the enables there. The fix adds a flag
that synthesis removes. ``make equiv-grade`` proves the grade's partition,
as synthesized, equal to the partition RTL of release 1.1, and the
synthesized netlist is byte for byte that of the grade's sources without
the patch. Releases 1.0 and 1.1 keep the old assertion.

Estimates and measurements
--------------------------

The partition size, the kernel span and the column width are measured
(above). The table lists the figures that runs still have to give.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Comes from
   * - Insertion delay, skew, DAC and start slack
     - Timing after the clock tree, flat over both levels
   * - Power of both workloads and IR drop
     - Simulation of the final netlist and the sign-off IR check
   * - Spare-cell distance
     - Spare-distance script over every standard cell of each level
