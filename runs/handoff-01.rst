Hand-off views of both levels
=============================

``make handoff`` writes the views that chip integration needs from the
final databases of the partition and the top into ``build/handoff/eps_part``
and ``build/handoff/riomar_eps``, and then checks them. It was run with
``THREADS=2`` on the signed-off layouts, rebuilt no layout, took 59 seconds
from an empty hand-off folder and ended::

    handoff: 46 files in build/handoff

``build/handoff/contents.txt`` lists every file with its size and checksum.
The partition's files take 104 MB and the top's 143 MB.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - View
     - Files of each level
     - Source
   * - Filled GDS
     - ``NAME.gds``
     - Copy of the level's ``final.gds``
   * - Abstract
     - ``NAME.lef``
     - Partition: its views. Top: ``write_abstract_lef`` on the final
       database, in the typical session
   * - Timing views
     - ``NAME_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Partition: its views. Top: one session for each corner, with the
       partition's view of that corner
   * - Netlists
     - ``NAME.v``, ``NAME_supply.v``
     - The flow's ``final.v``, and ``write_verilog -include_pwr_gnd``
   * - Parasitics
     - ``NAME_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - The flow's extraction of the final database
   * - Constraints
     - ``NAME_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - The sign-off constraints with the sourced project files inlined
   * - Clock arrivals
     - ``NAME_slow_arrival.tcl``, ``_typ_``, ``_fast_``
     - Each clock's arrival at the mean register, in the function mode
   * - Spare cells
     - ``NAME_spares.txt``
     - Partition in its own coordinates. Top: its own and all four
       partitions' in die coordinates

Abstract of the top
-------------------

The top's abstract closes every layer over the whole die and leaves none
free. The top routes signals on Metal2 to TopMetal1 and fills Metal2 to
TopMetal1, its supply straps cross the whole die on TopMetal2, and the
partitions keep their own TopMetal2 fill in the lanes between those
straps. The supply pins are the TopMetal2 straps, which run out to the die
edge, so that the chip reaches them there. The views check
(``flow/common/check_views.tcl``, run on the top's abstract and its three
timing views) holds every pin shape to the database::

    macro riomar_eps size 3561.6 x 1780.8 ports 272 pins 272 obstructions Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    faults 0

.. list-table:: Signal pins of the abstracts
   :header-rows: 1

   * - Level
     - Edge
     - Layer
     - Pins
   * - Top
     - South (``clk``)
     - Metal2
     - 1
   * - Top
     - West (``dac_data``)
     - Metal3
     - 224
   * - Top
     - North
     - Metal2
     - 45
   * - Partition
     - East
     - Metal3
     - 240

Timing views and parasitics
---------------------------

Each of the top's timing views is written from
``constraints/riomar_eps_views.sdc``, which is the flow's constraints without
the chip's drivers and loads, in a session with one corner loaded. The
views keep their own delays (first table entries, ns)::

    slow  dac_data[0] clk->Q rise 3.800  start hold 1.889
    typ   dac_data[0] clk->Q rise 2.365  start hold 1.198
    fast  dac_data[0] clk->Q rise 1.585  start hold 0.818

The parasitics are written by the flow's extraction from the final
database, not copied from the sign-off run. The typical SPEF is the nominal
extraction. The slow and fast ones are the same file with the capacitance
unit set to 1.12 and 0.88 pF, as sign-off scales its corners. The top's
views of each corner are written with that corner's SPEF. The partition's
views are those that the top was built and signed off with, written with
the nominal SPEF (``eps_part-views-01``).

Constraints and clock arrivals
------------------------------

Each mode's hand-off SDC holds the mode file with the margins, boundary and
port files inlined. It still sources the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``), which the project does not own and the hand-off
does not copy. Its port budgets count from the mean register clock, so the
hand-off gives that arrival for each clock and corner, late and early, from
the function mode with its drivers and the SPEF of the level's views:

.. list-table:: Clock arrival at the mean register (ns, late and early)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - Partition ``clk``
     - 1.443, 1.305
     - 0.929, 0.840
     - 0.624, 0.565
   * - Top ``clk``
     - 2.895, 2.620
     - 1.815, 1.642
     - 1.223, 1.107
   * - Top ``ring_clk``
     - 0.846, 0.765
     - 0.521, 0.472
     - 0.337, 0.305
   * - Top ``tck``
     - 0.639, 0.578
     - 0.410, 0.371
     - 0.276, 0.250

Spare cells
-----------

``flow/handoff/spare_table.tcl`` lists every spare cell with its group,
master, lower-left corner, size, orientation and the state of each signal
pin (tied 0 or 1, clock, or open). At the top it reads each partition's
placement from the DEF, checks it against the database, and places the
partition's list through it::

    spare table: u_part0 at 20.160 635.040 R0 (DEF N)
    spare table: u_part1 at 1931.040 635.040 MY (DEF FN)
    spare table: u_part2 at 20.160 1217.160 R0 (DEF N)
    spare table: u_part3 at 1931.040 1217.160 MY (DEF FN)
    spare table: 174 groups, 2088 cells

The top has 102 groups (1,224 cells) and each partition 18 groups (216
cells). In every group the gate inputs and the flop's D are tied low, the
flop's reset is tied high and its clock is on the tree, and every output is
open.

GDS
---

``flow/handoff/gds_check.py`` checks that every cell in use holds shapes
(the kit's SRAM has four cells that are empty in its own GDS too), and at
the top that the cell ``eps_part`` holds the same shapes and calls the same
cells as the partition's GDS, and lies where the DEF places each instance::

    RM_IHPSG13_1P_256x64_c2_bm_bist placed 16 times
    eps_part placed 4 times, 213033 own shapes, 76 cells called
    u_part1 at 1931.040 635.040 FN in the DEF and the GDS

Integration check
-----------------

``flow/handoff/check_integration.tcl`` reads, in a fresh session, the
technology, cell and SRAM LEFs, the cell and SRAM Liberty of the corner and
the level's abstract and timing view, and no other view of the level. It
links a wrapper (``flow/handoff/NAME_wrapper.v``) that instantiates the
level, and times it against the function mode rewritten for the wrapper
(``flow/handoff/NAME_wrapper.sdc``). There each budget that sign-off counts
from the mean register clock starts at the hand-off's clock arrival. It
fails on a missing or unreadable view, a pin that the abstract and the
timing view do not share, a wrapper that does not link or leaves a pin
open, a port without a delay, and a port that case analysis leaves free but
no timed path reaches.

For comparison, ``flow/handoff/port_paths.tcl`` times the paths that start
or end at a port on the final database, with the same SPEF and the function
mode.

.. list-table:: Worst port paths, function mode (ns)
   :header-rows: 1

   * - Level and corner
     - Setup, views
     - Setup, layout
     - Hold, views
     - Hold, layout
   * - Partition, slow
     - +0.912
     - +0.912
     - +0.264
     - +0.296
   * - Partition, fast
     - +1.990
     - +1.989
     - +0.082
     - +0.091
   * - Top, slow
     - +0.247
     - +0.250
     - +0.538
     - +0.617
   * - Top, fast
     - +2.613
     - +2.612
     - +0.206
     - +0.221

Setup agrees within 3 ps. The worst top setup is ``dac_data[165]`` in both,
and +0.250 ns is the top's sign-off figure. Hold from the views is 9 to
79 ps short of the layout's, because a budget taken as a number from the
mean register clock gets no common-path credit. On the layout the budget
counts from a reference register that shares part of the launching
register's clock tree (0.03 ns of credit on ``sample_out[7]`` of the
partition at the fast corner).

Each check was seen to fail on a planted fault (``make handoff-faults``)::

    handoff-fault-pin: PASS caught, integration: FAIL pin tdo of the timing view is not in the abstract
    handoff-fault-port: PASS caught, integration: FAIL 2 input ports missing set_input_delay
    handoff-fault-view: PASS caught, integration: FAIL build/handoff/faults/eps_part_slow.lib is missing or empty
    handoff-fault-unreadable: PASS caught, integration: FAIL cannot read build/handoff/faults/riomar_eps_fast.lib
    handoff-fault-link: PASS caught, integration: FAIL the wrapper does not link
    handoff-fault-connection: PASS caught, integration: FAIL wrapper port bist_clear does not reach u_part
    handoff-fault-spares: PASS caught, spare table: u_part1 is placed at 1931040 635040 N in the DEF, 1931040 635040 MY in the database
    handoff-fault-gds: PASS caught, gds check: FAIL cell eps_part is placed 4 times but holds nothing
    handoff: all 8 planted faults caught

Not checked
-----------

The wrapper is timed in the function mode at the slow and fast corners
only. The reset pins are released at their own domain's mean register
clock, so the arcs of ``rst_n`` and ``trst_n`` into another domain are
bounded by the wrong clock's arrival, and ``tdo`` takes the rising edge's
arrival for the falling one. The parasitics scale capacitance alone and
were not compared with the sign-off run's, which come from another
extraction. No chip-level router was run against the top's abstract, so
whether a router reaches supply pins that lie inside an obstruction of
their own layer is untried. The netlist with supplies, which also holds
the decap and fill cells, was neither simulated nor compared by LVS. The
GDS files are the signed-off files and were not checked again for DRC or
LVS.

Change after this run
---------------------

The slow and fast SPEFs of this run were the typical extraction with its
capacitance unit scaled, which leaves resistance at its typical value. The
hand-off now copies each corner's SPEF from the level's sign-off run,
which extracts every corner with its own rules, and the netlist with
supplies is written by ``flow/handoff/supply_netlist.tcl`` alone. The
figures above are those of the scaled SPEFs.
