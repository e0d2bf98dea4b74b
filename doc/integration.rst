Riomar-EPS integration
======================

Riomar-EPS is delivered as one hard block, ``riomar_eps``, in IHP SG13G2. It
takes the divided DAC clock at its southwest corner and hands 16 samples of
14 bits per 7.5 ns cycle to the DAC serializer beside that corner. The block
holds four copies of the partition ``eps_part`` and the top's own logic, and
it is signed off in the modes ``func``, ``shift`` and ``bist`` at the slow,
typical and fast corners (``runs/riomar_eps-signoff-03.rst``, release 1.0
in ``runs/release-01.rst``). Ports, registers,
resets and the TAP are defined in ``doc/interface.rst``. This page gives what
you need to place, clock, feed and test the block in the chip, and every
figure names the run record it comes from.

The hand-off is that of release 1.1.1, which adds a software start, a new
revision and the repair of three faults at the ring-to-core boundary to
release 1.0 in metal and via layers alone (``runs/eco-signoff-01.rst``,
``runs/status-repair-01.rst``, signed off in ``runs/release-08.rst``). On
this page 1.1 stands for release 1.1.1 and the grade for its release 1.2.1.
Outline, pins, clock tree, supply, resets, scan and every figure below are
those of 1.0 unless the text says otherwise.

Masks of release 1.1.1
~~~~~~~~~~~~~~~~~~~~~~

Against the filled GDS of 1.0, release 1.1.1 changes these masks of the top,
and only along its 50 changed nets and in the fill near them: Metal2,
Metal3, Metal4, Metal5, Via1, Via2, Via3 and Via4, and TopMetal1 in its
fill alone, which keeps 2 um away from the software start's path and its
launch clock (``runs/release-04.rst``). Every other mask is the same shape
for shape: every base layer (Activ, GatPoly, Cont, the implants and wells
and the rest below Metal1, fill included), Metal1, TopVia1, TopVia2 and
TopMetal2. The partition ``eps_part`` is the one of release 1.0.1.
``build/eco/riomar_eps/base_layers.rpt`` lists the comparison of each
layer.

Outline and pins
----------------

The outline is 3561.6 x 1780.8 um with its origin at the southwest corner.
The block is built for orientation R0, with the clock pin and the DAC bus
facing the serializer in the southwest. Every signal pin is a 0.24 x 0.8 um
rectangle at the die edge. The positions below are pin centres in the final
DEF of ``runs/riomar_eps-signoff-03.rst``.

==========================  ==========  =========  ==================================
Pins                        Edge        Layer      Position (um)
==========================  ==========  =========  ==================================
``clk``                     south       Metal2     x = 30.24
``dac_data[223:0]``         west        Metal3     y = 22.68 + 2.52 n for bit n
Ring pins (20)              north       Metal2     x = 1690.56 to 1763.52
``start``                   north       Metal2     x = 1771.20
``rst_n`` and TAP pins (6)  north       Metal2     x = 1778.88 to 1798.08
Test pins (18)              north       Metal2     x = 1805.76 to 1871.04
``VDD``, ``VSS``            north,      TopMetal2  Spurs and strap ends, see Supply
                            east
==========================  ==========  =========  ==================================

The north pins lie 3.84 um apart, bit 0 westmost, over the centre column.
From west to east they are ``ring_in_data[7:0]``, ``ring_in_valid``,
``ring_out_data[7:0]``, ``ring_out_valid``, ``ring_clk``, ``ring_rst_n``,
``start``, ``rst_n``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``. Lane k
of the DAC bus is ``dac_data[14k+13:14k]``, so each lane takes 35.28 um of
the west edge, lane 0 lowest, and the bus ends at y = 584.64.

The block uses every metal layer of the kit, so the chip can route nothing
over it.

=================  ==========================================================
Layer              Use in the block
=================  ==========================================================
Metal1 to Metal5   Cells, signal routing of both levels, the partitions'
                   Metal5 straps
TopMetal1          The top's signals (11,996 um of wire,
                   ``runs/riomar_eps-signoff-03.rst``), its supply straps (12 um
                   every 50.4 um over its own rows,
                   ``runs/riomar_eps-grid-01.rst``), the partitions' supply
                   pins
TopMetal2          The top's supply straps over the whole die, and the
                   partitions' fill between them
=================  ==========================================================

The GDS carries its own metal fill and meets the kit's density rules on its
own (``runs/riomar_eps-signoff-03.rst``), so keep the chip's fill out of the
outline.

Clock
-----

The core clock runs from ``clk`` on a trunk east along the south strip and up
the centre column to a branch point at the die centre, which feeds the four
partitions and the crossbar. The DAC bank hangs on a tap beside the pin and
is padded with delay cells and buffers up to the arrival of the other
registers (``runs/riomar_eps-cts-01.rst``). ``ring_clk`` and ``tck`` have
trees of their own. The insertion delays below are in ns.

==========================  ==============  ==============
Clock pins                  Slow            Fast
==========================  ==============  ==============
Top registers, flat         2.807 to 3.127  1.224 to 1.359
Partition registers, flat   3.082 to 3.161  1.349 to 1.402
Partition SRAMs, flat       2.895 to 2.911  1.292 to 1.300
==========================  ==============  ==============

These rows come from the project's clock check over all 9,107 register and
SRAM clock pins of both levels (``make clock-tree`` on the layouts of
``runs/riomar_eps-signoff-03.rst``), with the 5% late derate. The
insertion stays within its 5.1 ns target and the skew is 0.354 ns slow and
0.178 ns fast. The flat check was not run at the typical corner. The mean
arrival at the registers behind the ``clk`` ports, which are the DAC bank
and the start capture register, is 2.802 ns slow, 1.779 ns typical and
1.218 ns fast (sign-off of ``runs/riomar_eps-signoff-03.rst``).

DAC bus
~~~~~~~

The DAC budget counts from the edge at the ``clk`` pin in every mode. The
bus must be valid at the west edge 2.7 ns before the next edge at the pin,
which with the 0.22 ns setup uncertainty is 4.58 ns after the launching
edge. The serializer takes the same divided clock beside that corner, so
when its clock edge coincides with the one at ``clk`` it sees the bus 2.7 ns
before its next edge. The 2.7 ns is yours, for the route from the west edge
to the serializer and for its setup. A serializer clock that is early
against the ``clk`` pin takes from that time, and one that is late takes
from the hold margin. Hold is counted from the same pin edge with 0 ns.

=====================  ============================  =========  =========
DAC bus, every mode    Slow                          Typical    Fast
=====================  ============================  =========  =========
Setup slack            +0.512 ns (``dac_data[77]``)  +2.061 ns  +2.904 ns
Hold slack, at least   +0.823 ns                     +0.516 ns  +0.329 ns
=====================  ============================  =========  =========

The figures are those of ``runs/riomar_eps-signoff-03.rst`` in ``func``,
and ``bist`` has the same. The hold row is the worst output hold of any
port in that run, which lies on ``scan_out[6]``, so the DAC bus holds at
least that much in every mode. In ``shift`` the clock period is 40 ns and
the serializer does not sample.

Other ports
~~~~~~~~~~~

The other port budgets count from the mean clock arrival at the block's
registers, not from the pin, so they move with the block's trees. Take them
from the handed-off constraints.

=============================  ==============================================
Ports                          Budget
=============================  ==============================================
``start``                      Arrives 4.1 ns after the mean ``clk`` arrival
``ring_in_*``, ``ring_out_*``  Half the 40 ns ring period on each side
``tms``, ``tdi``, ``tdo``      Half the 50 ns TCK period, ``tdo`` from the
                               falling edge
``scan_in*``, ``scan_out*``    Half the 40 ns shift period in ``shift``
Reset pins                     No clock budget (see Resets)
=============================  ==============================================

Supply
------

The supply runs on TopMetal2 straps 14 um wide across the whole die,
centred at y = 37.8 + 41.58 k um, ``VSS`` for even k and ``VDD`` for odd k
(k = 0 to 41). The straps are the supply pins and end at the west and east
die edges. On the north edge, three spurs of each rail, 14 um wide, run on
TopMetal2 from the edge down to the northernmost strap of their rail, each
with a pin at the edge. A ``VSS`` spur crosses the northernmost ``VDD``
strap, which is cut 2 um clear of it. Connect your grid to the ten tap
points below, which are the only sources of the sign-off IR analysis
(``signoff/riomar_eps.toml``).

=======  ===========================  ==========================
Rail     North spurs, x (um)          East strap ends, y (um)
=======  ===========================  ==========================
``VDD``  593.0, 1660.0, 2967.0        578.34, 1160.46
``VSS``  640.0, 1906.0, 2921.6        619.92, 1202.04
=======  ===========================  ==========================

The north taps are taken 5 um inside the north edge (y = 1775.8 um) and
the east ones 6.6 um inside the east edge (x = 3555.0 um). The other strap
ends on both side edges are pins too, and feeding them as well can only
lower the drop.

Power was taken at the typical corner on the steady full-rate window of the
workload. That window is the heavier workload at both levels, 4.60 times
scan shift in the partition and 4.15 times at the top (``make power`` on
the layouts of ``runs/riomar_eps-signoff-03.rst``). Current is power over 1.2 V. The IR target
allows for 1.25 times the simulated power, so plan your grid for the last
column.

==================  ========  ========  ========  =========================
Level               Power     Current   At 1.25x  Run
==================  ========  ========  ========  =========================
``eps_part``, each  38.01 mW  31.7 mA   39.6 mA   ``eps_part-signoff-04``
Top's own cells     13.2 mW   11.0 mA   13.7 mA   ``riomar_eps-signoff-03``
Whole block         165.2 mW  137.7 mA  172.1 mA  ``riomar_eps-signoff-03``
==================  ========  ========  ========  =========================

Spread evenly, 172.1 mA is 34.4 mA per tap and rail, but the split between
the taps was not computed.

The IR limit is a static drop of 2% per rail at 1.25 times the power, which
is 1.6% at the simulated power. The top grid takes 1.1% of that, measured to
the partition pins, and a partition 0.5%. Both levels meet their shares.

=============  =====  ==================  ==================  =========================
Level          Share  ``VDD``             ``VSS``             Run
=============  =====  ==================  ==================  =========================
Top grid       1.1%   0.860% (10.3 mV)    1.067% (12.8 mV)    ``riomar_eps-signoff-03``
``eps_part``   0.5%   0.358% (4.29 mV)    0.323% (3.88 mV)    ``eps_part-signoff-04``
Sum            1.6%   1.218%              1.390%
=============  =====  ==================  ==================  =========================

The drop in your grid up to the taps is not part of these figures and must
fit in your own budget.

Resets
------

Each of the three domains has its own active-low reset pin: ``rst_n`` for the
core, ``ring_rst_n`` for the register ring and ``trst_n`` for the TAP. Each is
asserted asynchronously and released through a two-flop synchronizer in its
own clock, so you can drive the pins without regard to a clock edge and in
any order. A domain ignores its inputs on the first two rising edges of its
clock after its pin rises. What each reset does alone, and what the other
domains see, is given in ``doc/interface.rst`` (section Resets). After
``rst_n`` the kernel must be loaded again over the ring before a start is
accepted. In ``test_mode`` the pins bypass the synchronizers, and the tester
must change them with the clocks stopped.

Test
----

``scan_en`` shifts the chains and also enables the partitions' clock gates,
and ``test_mode`` bypasses the reset synchronizers and holds every SRAM
enable low. Chain k starts at ``scan_in[k]``, passes the top's ``ring_clk``
flops, a lockup latch and the top's ``clk`` flops, and goes on through one
chain of a partition to ``scan_out[k]``. Chain 7 has no ring flops and no
latch. The latch is open while ``ring_clk`` is low and holds the last ring
bit for the first core flop. The TAP's 70 flops on ``tck`` and the spare flops are on no chain. The
chains below are those of ``make scan-shift`` on the layouts of
``runs/riomar_eps-signoff-03.rst``.

=====  ==========  ==========  ======  =========================  ======
Chain  Ring flops  Core flops  Lockup  Partition segment          Length
=====  ==========  ==========  ======  =========================  ======
0      106         112         1       ``u_part0`` chain 0, 971   1,189
1      126         92          1       ``u_part0`` chain 1, 970   1,188
2      57          161         1       ``u_part1`` chain 0, 971   1,189
3      41          177         1       ``u_part1`` chain 1, 970   1,188
4      142         76          1       ``u_part2`` chain 0, 971   1,189
5      100         115         1       ``u_part2`` chain 1, 970   1,185
6      29          189         1       ``u_part3`` chain 0, 971   1,189
7      0           215         0       ``u_part3`` chain 1, 970   1,185
=====  ==========  ==========  ======  =========================  ======

The chains hold 9,502 flops. The project's scan check flushed a pattern
through all eight on the final netlists with ``scan_en`` and ``test_mode``
high, the resets released and ``clk``, ``ring_clk`` and ``tck`` driven by
one 40 ns clock. Drive them the same way.

Run the memory BIST from the TAP in mode ``bist``, with ``test_mode`` low and
the clocks at their nominal periods. The instruction register has 4 bits,
and ``IDCODE`` (``0001``, which captures ``0x1E550001``) is selected after
Test-Logic-Reset. Load ``MBIST_RUN`` (``1000``) and update its 1-bit data
register with 1 to start a run, which tests all 16 SRAMs with March C- in
about 77 us. Then load ``MBIST_STATUS`` (``1001``) and shift its 18 bits
until ``done`` (bit 0) is set. Bit 1 is ``pass``, and bits 2 to 17 are the
fail flags of lanes 0 to 15. A run clears kernel valid, so load the kernel
again before the next start. The details are in ``doc/interface.rst``
(sections TAP and Memory BIST). A run on the final netlist passed on all 16
SRAMs (``make mbist-final`` on the layouts of
``runs/riomar_eps-signoff-03.rst``).

Spare cells
-----------

Spare groups sit on a grid of at most 200 um pitch over every row region of
both levels, so that every standard cell lies within 150 um of a group. Each
group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two
``sg13g2_inv_1``, one ``sg13g2_mux2_1``, one ``sg13g2_dfrbpq_1`` and four tie
cells. The gate inputs are tied low, and the flop has D tied low, its reset
tied high and its clock on ``clk``. Spares are placed after the chains are
stitched, so none is on a chain. The distances below are those of the spare
check of the flow in ``runs/riomar_eps-signoff-03.rst``, over every standard cell with decap
and fill.

==================  ======  =====  ==========================
Level               Groups  Cells  Farthest cell from a group
==================  ======  =====  ==========================
Top                 102     1,224  126.8 um
``eps_part``, each  18      216    120.7 um
==================  ======  =====  ==========================

Release 1.1.1 uses eleven of the top's spare gates and four tie cells
(``doc/plan.rst``). Every group keeps unused cells, and the farthest
standard cell lies 121.8 um from a group that keeps one, over the cells
without decap and fill (``make eco-spares``). Seven of the top's 102 muxes
are used, so the nearest unused mux can be up to 210.3 um away; the
other kinds stay within about 124 um. Note that ``spare_0_8_2_mux_0`` and
two inverters of group ``0_7_2`` are unused but cannot be reached under
the present wiring (``flow/eco/blocked_spares.txt``).

The hand-off spare list (``riomar_eps_spares.txt``) has one line per cell
with its group, instance name, master, lower-left corner in die
coordinates, width and height (um), orientation and the state of each pin
(``0`` or ``1`` for a tie, ``clock``, or ``open``). It covers the top's 102
groups and the 18 groups of each partition, 2,079 unused cells, with each
partition cell named under its partition instance (``u_part1/...``). The
eleven spare gates that release 1.1.1 uses are left out.
For a metal-only change, pick the group nearest the logic you change, cut
the spare's inputs from their tie cell and connect them on the metal layers
above. Note that the four partitions are one layout, so a change inside
``eps_part`` changes all four copies.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/<level>/``. The chip needs those of ``riomar_eps``. The
partition's directory holds the same views of ``eps_part``, which a flat
analysis of the block needs as well.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File
     - Content
     - Made from
   * - ``riomar_eps.gds``
     - Layout with the partitions merged, metal fill included
     - The top's filled GDS, merged with the partition's
   * - ``riomar_eps.lef``
     - Abstract with the outline, pins and obstructions on every layer
     - The final database
   * - ``riomar_eps_slow.lib``, ``riomar_eps_typ.lib``, ``riomar_eps_fast.lib``
     - Timing views of the three corners
     - Each written in its own session from the final database, that
       corner's SPEF and constraints without driving cells on the inputs
   * - ``riomar_eps.v``
     - Netlist without supply pins, with the antenna diodes
     - The final database, less the fill and decap cells
   * - ``riomar_eps_supply.v``
     - Netlist with ``VDD`` and ``VSS`` on every cell
     - The final database
   * - ``riomar_eps_slow.spef``, ``riomar_eps_typ.spef``,
       ``riomar_eps_fast.spef``
     - Parasitics of each corner, with the partitions as instances
     - The sign-off run's extraction of each corner
   * - ``riomar_eps_func_slow.sdc`` and the eight others of the modes
       ``func``, ``shift`` and ``bist`` at ``slow``, ``typ`` and ``fast``
     - Constraints of each mode and corner in plain SDC
     - The sign-off constraints, with the mean register arrival of that
       mode and corner written as a number
   * - ``riomar_eps_slow_arrival.tcl`` and the typical and fast ones
     - Late and early arrival of each clock at the mean register, which
       the integration check reads
     - The final database in ``func``
   * - ``riomar_eps_spares.txt``
     - Spare cells of the top and the four partitions
     - The final databases of both levels, in die coordinates

The netlist keeps the antenna diodes, 1,037 at the top and 82 in each
partition, because the SPEF loads their nets with them. A netlist without
them timed the partitions' scan outputs up to 9 ps off sign-off at the slow
corner.

The ``integration_slow.rpt`` and ``integration_fast.rpt`` reports time a
wrapper that instantiates the block from its abstract and timing views
alone: setup +0.507 ns and hold +0.545 ns at slow, +2.581 ns and +0.207 ns
at fast, against +0.513 ns and +0.626 ns, +2.578 ns and +0.210 ns on the
layout's own port paths. Hold from the views is the safer of the two,
because the wrapper counts an output's setup budget from the early arrival
and its hold budget from the late one, where sign-off takes the late and
the early one.

Constraints
~~~~~~~~~~~

You get one SDC file for each mode and corner, nine for each level. They
hold standard SDC commands only, so your timer reads them without any
script of the project. Most port budgets count from the mean clock arrival at the
block's registers (see Other ports). That arrival comes from the built
trees and differs by corner, by 1.66 ns for the top's ``clk`` between slow
and fast, so each file holds it as a number for its own corner. Read each
file with the Liberty and SPEF of its corner only. A comment at its head names
the reference register of each clock and gives its late and early arrival.

The arrivals are read in a session of the same mode and corner that holds
the final layout, the sign-off SPEF of the corner and the project's own
constraints, so they are the ones that sign-off counted from. The timer
adds the late arrival to an input's ``-max`` budget and the early one to
its ``-min`` budget, and it takes them off an output's ``-max`` and
``-min`` budgets in the same way. The files give each budget with its
arrival already added or taken off. Every exception and case analysis
keeps the reason that stands beside it in the project's constraints.

``make handoff`` reads each file as you would. A fresh OpenSTA session
reads the kit's standard-cell and SRAM Liberty of the corner, the
partition's timing view at the top, the hand-off netlist and SPEF and the
file, and nothing else. It times every path that starts or ends at a port
and compares each port path of the sign-off run with its own slack for the
same start and end. The check fails on a difference over 5 ps, on any
message from the files it reads, on constraints that leave a procedure or
variable behind, and on a free port without a timed path. Its reports are
``sdc_check_<mode>_<corner>.rpt`` in each level's folder. All 18 passed on
the layouts of ``runs/riomar_eps-signoff-03.rst`` and
``runs/eps_part-signoff-04.rst``.

==============  =======  =============================  ===========================
Level           Mode     Sign-off port paths compared   Largest difference (ps)
==============  =======  =============================  ===========================
``riomar_eps``  func     1,030 at each corner           0.004
``riomar_eps``  shift    2,576 at each corner           0.004
``riomar_eps``  bist     1,030 at each corner           0.004
``eps_part``    func     4,372 slow, 4,371 typ, fast    0.001
``eps_part``    shift    4,372 slow, 4,371 typ, fast    0.008
``eps_part``    bist     4,372 slow, 4,371 typ, fast    0.001
==============  =======  =============================  ===========================

2.4 GS/s grade
--------------

Release 1.2.1 is the 2.4 GS/s grade of the block. It has the function of
release 1.1.1, and both levels are laid out afresh with the core clock at
6.666 ns (150 MHz) instead of 7.5 ns, so the 16 samples of each cycle
reach the DAC at 2.4 GS/s. Its partition is that of release 1.2 and its top
was laid out again with the repair. A fresh clone of commit ``f5bc748``
gave SIGNOFF PASS at both levels of the grade and built its views
(``runs/release-08.rst``), but the release is not signed off, because the
coupling check fails on it (see the README). This section gives what
differs from 1.1 for the chip. The figures in the other sections are those of 1.1.

The grade fits the place of 1.1 in the chip. The outline (3561.6 x
1780.8 um), the 270 signal pins with their shapes and layers, the north
supply spurs and the ten tap points of the IR analysis are those of 1.1.
``make abstract-check`` (``checks/abstract.mk``) holds the grade's abstract
to the one of 1.1 for the outline, every signal pin shape, the supply
shapes and the place of each tap on its rail.

Supply straps
~~~~~~~~~~~~~

The TopMetal2 straps are 15 um wide instead of 14 um, about the same
centrelines (y = 37.8 + 41.58 k um), because the grade draws more current
through them. The ``VDD`` strap in the channel between the partition rows
(y = 1186 um) is 7.5 um wide instead of 7 um. Every supply pin shape of 1.1
therefore lies inside a pin shape of the grade of the same net, and the
north spurs keep their 14 um. Connect your grid to the same ten taps as for
1.1 (see Supply).

Modes and budgets
~~~~~~~~~~~~~~~~~

The grade's sign-off runs use the same three modes, with these constraints.
The top's ``shift`` mode keeps the constraints of 1.0, since the chains
shift at 40 ns in every release.

======  ========================================  ======================================
Mode    ``riomar_eps``                            ``eps_part``
======  ========================================  ======================================
func    ``constraints/riomar_eps_2g4_func.sdc``   ``constraints/eps_part_2g4_func.sdc``
shift   ``constraints/riomar_eps_shift.sdc``      ``constraints/eps_part_2g4_shift.sdc``
bist    ``constraints/riomar_eps_2g4_bist.sdc``   ``constraints/eps_part_2g4_bist.sdc``
======  ========================================  ======================================

The top's budgets are those of 1.1 with the core period at 6.666 ns. A
budget that counts from the mean register arrival counts from the grade's
own arrival, which comes from its new clock tree, so take it from the
grade's plain SDC files and never from those of 1.1.

=============================  ==============================================
Ports                          Budget at 6.666 ns
=============================  ==============================================
``dac_data*``                  Valid at the west edge 2.7 ns before the next
                               edge at the ``clk`` pin, which with the
                               0.22 ns setup uncertainty is 3.746 ns after
                               the launching edge. Hold is counted with 0 ns.
``start``                      Arrives 4.1 ns after the mean ``clk`` arrival
``ring_in_*``, ``ring_out_*``  Half the 40 ns ring period on each side
``tms``, ``tdi``, ``tdo``      Half the 50 ns TCK period, ``tdo`` from the
                               falling edge
``scan_in*``, ``scan_out*``    1 ns from the mean ``clk`` arrival in ``func``
                               and ``bist``, half the 40 ns shift period in
                               ``shift``
Reset pins                     Bounded to one core period, 6.666 ns, with no
                               hold check
=============================  ==============================================

The crossings between ``clk`` and ``ring_clk`` and between ``clk`` and
``tck`` are bounded to one core period too, 6.666 ns. For a flat analysis
of the block, the partition's inputs and outputs keep their 4.5 ns, and
``rst_n`` of the partition has 3.6 ns of the 6.446 ns that the port and
the top's register share. Its ``scan_en`` and ``test_mode`` have 3 ns.

Views of the grade
~~~~~~~~~~~~~~~~~~

The grade's views are those of release 1.2.1. ``make handoff`` writes them
into ``build/2g4/handoff/<level>/`` beside those of 1.1, and ``make
handoff-2g4`` writes them alone. The files have the same names and kinds of content as
those of 1.1 (see Hand-off views), and ``build/2g4/handoff/contents.txt``
lists them with their sizes and checksums. The SPEF files come from the
grade's own sign-off runs, and each plain SDC file is checked against the
port slacks of those runs in the same way as for 1.1. The top's timing views
are written with ``constraints/riomar_eps_2g4_views.sdc``, and the
integration check times
wrappers clocked at 6.666 ns (``flow/handoff/riomar_eps_2g4_wrapper.sdc``
and ``flow/handoff/eps_part_2g4_wrapper.sdc``). Note that the views of the
two releases must not be mixed in one analysis.

The grade's spare list holds all 2,088 spare cells of both levels, because
the grade uses none of them.

What was not checked
--------------------

* Coupling between the wires of the two levels and to fill. No top signal
  wire runs over a partition (``make overlap``). ``make coupling`` bounds
  what flat timing leaves out on the 44 worst flat paths, counting the
  partitions' TopMetal2 fill as grounded: the worst hold path keeps
  +0.025 ns (``runs/riomar_eps-coupling-01.rst``). Metal fill on the lower
  layers of both levels is seen by no extraction. ``make fill-bound``
  bounds what the drawn fill can add, counted as grounded, at every
  endpoint. The partition's fill keeps 2 um away from 23 nets that the
  bound first found short, and every endpoint then keeps at least
  +0.010 ns; the DAC bus keeps +0.048 ns (``runs/fill-bound-01.rst``,
  ``runs/fill-bound-02.rst``).
* The partition's timing views against a flat run of the partition in the
  top. Their SPEF comes from the nominal extraction rules, so port arcs at
  the slow and fast corners may differ from sign-off's by a few picoseconds
  (``runs/eps_part-views-01.rst``).
* Flat clock and timing at the typical corner, where only the sign-off of
  each level with views ran.
* Power at any corner but typical, glitch power (the activity comes from a
  run without cell delays), current density, and the drop at 1.25 times the
  power, which the limit allows for by scaling.
* Data activity at full rate. The full-rate workload repeats its 16
  samples in every cycle, so its window toggles no data net, and the power
  and drop figures above hold the clock, the registers' clock pins, the
  SRAM reads and leakage only. A full-rate pulse whose phase moves from
  cycle to cycle draws 1.13 times as much at both tops
  (``runs/power-breakdown-01.rst``), which lies within the 1.25 times that
  the drop check applies. If your use keeps the DAC at full rate with a
  moving phase, budget the block's supply current from that figure.
* Capture and pattern coverage of the chains. Only the flush was run.
* Free tracks over the spare groups of the partition. ``make eco-tracks``
  counts them over the top's used groups and the ten top groups that
  serve the cells farthest from a group (``build/eco/checks/tracks.rpt``).
  Over those groups Metal1 has no free track, and Metal2 keeps 1 to 28
  and Metal4 21 to 55, of 32 to 75.
* The plain constraints in any timer other than OpenSTA, whose handling of
  a reference register they reproduce.
* The abstract against a chip-level router. The integration check reads it
  and times the block from it, but no route to its pins was made.
* The netlist with supplies, which was neither simulated nor compared by
  LVS.
