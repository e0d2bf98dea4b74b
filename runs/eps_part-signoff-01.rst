Partition first sign-off
========================

The routed and filled partition (``make views-eps_part``, pictures in
``eps_part-route-01`` and ``eps_part-fill-01``) was signed off with
``signoff run signoff/eps_part.toml``, after partial runs while the bench
did not build yet. The whole run took 38 minutes on 6 cores and ended::

    SIGNOFF FAIL eps_part (not signed off): 27 passed; failed: drc, record; not applicable: frozen, rebuilt, levels, goals, faults

Partial runs
------------

The first partial run (``--only timing,layout,decks,logic``) failed LVS on
every cell::

    fail gds/cells: 77432 cells differ between the GDS and the database: ANTENNA_1 (sg13g2_antennanp) is not at (1218.96, 221.13) in the GDS ...

The GDS came from a rebuilt database while ``final.def`` was left from the
build before, because the views target did not ask for the final DEF. The
views target now depends on the whole final stage, and a clean rebuild in a
scratch folder gave the same DEF byte for byte and the same GDS shapes.

The second partial run found only fill rules and TopMetal2 density in DRC,
which ``eps_part-fill-01`` describes. Power and IR drop could not run while
the bench did not build (``Reference to 'eps_bench' before declaration``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, slow corner
     - +0.801 ns (``rst_n`` to the lane clock gate)
   * - Hold, fast corner
     - +0.061 ns (slow +0.242, shift mode +0.079)
   * - Clock latency and skew, slow
     - 1.472 ns mean, 0.073 ns skew, port registers within 0.039 ns
   * - Clock slew, typical
     - 58 ps (at most 150)
   * - Capacitance
     - worst ``A_DOUT[48]`` of an SRAM, 44.5 fF of 64
   * - Power, workload at typical
     - 10.4 mW
   * - IR drop
     - VDD 0.128% (1.54 mV), VSS 0.098% (at most 0.5%)
   * - Router check, antennas, placement, grid
     - clean
   * - LVS
     - 10 of 10 items passed
   * - DRC
     - TM2.c only (global TopMetal2 density 0%, at least 25%)
   * - Record
     - ``runs/signoff.csv`` has no row for the partition yet

The SRAM data outputs are judged against 64 fF, so the Liberty's limit
written in farads needs no ``[[timing.macro_pin]]`` entry. The IR check
moved each source of ``[power]`` onto the nearest strap of its net (VDD at
x = 244.2, 798.6, 1353.0 and 1605.0 um); the drop sits near (1187, 182) in
the multiplier area of the band.

Figures for the runs table: stage reached GDS with views, WNS +0.801 ns,
TNS 0, hold WNS +0.061 ns, global route overflow 1 track on 1 gcell edge,
DRC 1 (TM2.c), core area 471,980 um2 of 876,573 um2 die, 18,242 standard
cells (1,941 flops, 11,087 logic and clock gates, 3,647 buffers and
inverters, 326 clock buffers, 420 hold buffers, 523 ties, 82 antenna
diodes, 216 spares) plus 14,897 decap and 6,829 fill cells.

Open
----

TM2.c cannot pass on the partition's own GDS while the top owns TopMetal2
over it. The record row needs a run with ``--record``. The IR drop was
taken from the functional workload alone; the scan-shift workload, which
the specification also names, was not simulated on this netlist. Mutants
passed with six survivors, which the bench owns.
