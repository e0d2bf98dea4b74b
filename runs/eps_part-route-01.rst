Partition spare cells, decap and detailed routing
=================================================

.. image:: eps_part-route-01.png
   :width: 640

The partition was taken from global route to a routed database with fill
cells (``make route-eps_part``), after three stages were added to the flow:
spare cell groups after placement, decap in all free row space ahead of
detailed routing, and fill cells after it. Signals route on Metal2 to
Metal5, with cell pins reached on Metal1.

Spare cells
-----------

``flow/common/spare_cells.tcl`` lays a grid of at most 200 um pitch over the
logic band, the partition's only row region, with the outer nodes half a
step inside its edges. The band is 1600.8 x 294.8 um, so the grid is 9 x 2
groups at a step of 177.9 x 147.4 um. Each group holds two NAND2, two NOR2,
two inverters, a MUX2 and a plain (non-scan) flop with reset, with every
gate input on a tie cell. The gates and their ties are dont_touch, and the
flop is clocked by ``clk`` and left free for the tree builder. The spares
are added after the scan stitch, so they join no chain. The placed netlist
with spares stays equivalent to the RTL (``make equiv-eps_part``).

``flow/common/spare_distance.tcl`` holds the spare list to the database and
measures every standard cell, decap and fill included, against the middle
of the nearest group::

    groups 18, listed cells 216
    standard cells 39968, farthest 120.7 um (DECAP_77_0), limit 150 um
    cells beyond the limit 0, list faults 0

It was seen to fail on two bad inputs. A grid built with a 400 um pitch
(5 x 1 groups) gave::

    spare distance: standard cells 17260, farthest 218.1 um (g_ram\[1\].u_ram.u_sram_229), limit 150 um
    [ERROR FLW-0961] spare cells fail: 3407 cells beyond 150 um, 0 list faults

and a list with one mux moved to x = 1.0 um gave::

    spare distance: spare_0_0_mux_0 is listed as sg13g2_mux2_1 at 1.000 192.780, but differs in the layout
    [ERROR FLW-0961] spare cells fail: 0 cells beyond 150 um, 1 list faults

Decap before routing
--------------------

The first decap pass gave the router's filler command the two decap
masters alone, and stopped on the first gap narrower than a decap::

    [ERROR DPL-0002] Could not fill gap of 2 sites (0.96x3.78 um) at (17.28, 124.74) um between hold4040 and g_ram\[0\].u_ram.u_sram_5

The pass now places decap and plain fill cells together
(``flow/common/decap.tcl``), so every free site holds decap where one fits
and a one- or two-site fill cell elsewhere. The fill cell stage after
routing then found nothing left to fill (``Placed 0 filler instances``).

Detailed routing and antennas
-----------------------------

Detailed routing ended clean in about 5 s. Antenna repair on the detailed
routes used jumpers first and diodes where a jumper did not serve::

    [INFO GRT-0302] Inserted 46 jumpers for 87 nets.
    [INFO ANT-9401] Inserted 0 jumpers over 0 nets, which are routed again, and 42 diodes.
    [INFO GRT-0302] Inserted 3 jumpers for 4 nets.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Timing after routing
--------------------

The first stage report after routing showed hold at -0.46 ns at the slow
corner, on SRAM data inputs. The report had extracted the routes but never
handed them to the timer, so every wire counted as zero::

    [WARNING STA-9772] The design is placed, but its wires have no parasitics: see estimate_parasitics.

``flow/common/report_timing.tcl`` now writes the extracted SPEF and reads it
back for the routed stages, and hold is met. Figures are the flow's, with
the nominal extraction rules and 5% derates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - TNS (ns)
     - Hold WNS slow / fast (ns)
     - Overflow
     - DRC
   * - Global route
     - 0.837
     - 0
     - 0.224 / 0.068
     - 1 track on 1 gcell edge
     - not routed
   * - Detailed route
     - 0.726
     - 0
     - 0.230 / 0.089
     - none
     - 0

.. list-table:: Cells after routing
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - Flops
     - 1,941
     - 123,274
   * - Logic and clock gates
     - 11,087
     - 110,648
   * - Buffers and inverters
     - 3,647
     - 27,329
   * - Clock tree buffers
     - 326
     - 6,506
   * - Hold buffers
     - 420
     - 4,863
   * - Ties
     - 523
     - 3,796
   * - Antenna diodes
     - 82
     - 446
   * - Spares
     - 216
     - 2,449
   * - Decap
     - 14,897
     - 174,578
   * - Fill
     - 6,829
     - 18,091
   * - Standard cells without decap and fill
     - 18,242
     - 279,311

The standard cells fill 59.2% of the band (471,980 um2), and 4 SRAMs take
372,722 um2. Wire length is 959,718 um with 129,500 vias.

Not checked here: hold with the signoff extraction, which the partial
sign-off run covers (``eps_part-signoff-01``), and the grid's IR drop, which
needs the bench's workload.
