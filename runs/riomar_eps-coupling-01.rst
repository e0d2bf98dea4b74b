Coupling between the levels
===========================

Flat timing (``make flat-timing``) annotates the top with its own
parasitics, in which every partition is its abstract, and each partition
instance with the partition's own parasitics. A wire of one level therefore
never sees a wire of the other, and the partition's extraction sees neither
the top's TopMetal2 straps nor the partition's TopMetal2 fill, which exists
in the GDS alone. Two checks now show where the levels meet and bound what
the missing capacitance can cost the worst flat paths. Both ran on the
signed-off layouts of ``riomar_eps-signoff-02`` and ``eps_part-signoff-03``,
with their sign-off parasitics.

Top wires over and beside the partitions
----------------------------------------

``make overlap`` runs ``checks/partition_overlap.tcl`` on the top's final
DEF, read with the technology, cell and partition LEFs. Every wire and via
shape of every top net is judged against the outline of each ``eps_part``
instance. A signal shape may reach into an outline only where it lies on a
pin of its own net and layer, and any other fails the check. Supply shapes
over an outline are listed by layer, and every top shape within 2 um of an
outline is written with its run along the nearest edge
(``overlap_edges.tsv``, which the bound below reads).

The distance of 2 um follows the kit's extraction rules
(``IHP_rcx_patterns.rules``). They tabulate neighbours out to 2.1 to
2.52 um, and over that last step the capacitance of a lone Metal5 wire
changes by 6% (0.0394 to 0.0372 fF/um), against a factor of 3.4 from the
least spacing (0.134 fF/um at 0.21 um). A wire farther from the edge adds
little, and the extractor itself would count it as absent.

The abstract closes Metal1 to TopMetal1, but the check reads the routed
shapes themselves, and on all four partitions it ends the same way::

    overlap: u_part0 signal shapes over the outline: none
    overlap: u_part0 signal shapes on pins inside the outline on Metal3: 240 shapes, 240 nets, 139.2 um, 0.003% of the area
    overlap: u_part0 supply shapes over the outline on TopVia2: 416 shapes, 2 nets, 5824.0 um, 1.993% of the area
    overlap: u_part0 supply shapes over the outline on TopMetal2: 13 shapes, 2 nets, 20935.2 um, 33.436% of the area
    overlap: u_part0 supply within 2.0 um of an edge: none
    overlap: PASS no top signal wire over a partition, 960 shapes end on partition pins, 1981 shapes within 2.0 um of an edge

Each pin is entered by 0.58 um of Metal3. The top's signal runs beside the
edges are, in um along the edge:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
     - Nets
   * - Over an outline, any layer
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Metal2 within 2 um
     - 465.6
     - 227.5
     - 243.9
     - 7.6
     - 20
   * - Metal3 within 2 um
     - 536.8
     - 94.1
     - 57.7
     - 59.3
     - 866
   * - Metal4 within 2 um
     - 1179.8
     - 914.8
     - 435.6
     - 323.4
     - 101
   * - Metal5 within 2 um
     - 995.5
     - 20.5
     - 3.2
     - 5.2
     - 77
   * - Via2 to Via4 within 2 um
     - 17.1
     - 12.1
     - 5.5
     - 7.9
     - 114

Most Metal3 entries are the pin crossings, 0.2 um each. The long runs are
Metal2 and Metal4 in the centre column beside the pin edges, and Metal3 and
Metal5 along the south edge of ``u_part0`` (``net1006``, 715 um of
Metal5). The closest of the 77 runs longer than 5 um lies 0.32 um from an
edge. No supply shape lies within 2 um of an edge, and 13 TopMetal2 straps
cross each partition.

``make fault-overlap`` adds a TopMetal2 wire across ``u_part2`` to a copy
of the DEF, where the abstract leaves that layer open, and the check stops::

    overlap: u_part2 signal _00001_ over the outline on TopMetal2, 202.00 x 2.00 um inside
    overlap: FAIL 1 top shapes lie over a partition outside its pins

Bound on the worst flat paths
-----------------------------

``make coupling`` takes from the flat sessions, in each mode, the four
worst setup paths at the slow corner and the four worst hold paths at the
fast corner, each to its own endpoint, and the worst path of every path
group, 44 paths in all. On the side of each path that extra capacitance
slows (launch clock and data for setup, capture clock for hold), every net
is raised by two amounts.

TopMetal2 over the partition. Every partition wire is taken as lying under
a grounded TopMetal2 plane with nothing in between, where the top's straps
cover 33.4% of the partition and its own fill 29.3%, and TopMetal1 and the
other wires screen both. Adding a grounded conductor raises a wire's
capacitance by no more than the wire would have to that conductor alone,
and a round wire that encloses the wire's cross section has more still.
Per length that gives 2 pi e0 er / acosh(H / r), with r half the diagonal
of the cross section and H the height of the wire's centre below the
plane. Thicknesses, least widths and the oxide's er of 4.1 come from the
kit's typical stack (``sg13g2_typ.itf``). The nitride and trench oxide
under Metal1 have a higher permittivity, and the energy that the field of
the bare line charge would hold in them adds 1.2% (Metal5) to 3.8%
(Metal1) to the figures below.

.. list-table::
   :header-rows: 1

   * - Layer
     - H (um)
     - Per length (fF/um)
   * - Metal1
     - 9.94
     - 0.0528
   * - Metal2
     - 8.98
     - 0.0554
   * - Metal3
     - 7.95
     - 0.0566
   * - Metal4
     - 6.92
     - 0.0584
   * - Metal5
     - 5.89
     - 0.0608

Each routed shape counts with its own length and width, via pads included,
and each pin of the net adds half of the largest H times per-length value
(0.262 fF) for the field at a wire end, about twice what the average
potential method gives for one end.

Wires beside the edge. Each partition wire within 2 um of its outline
couples to the top runs beside the same stretch of the edge, and each top
wire of a path couples over its whole run beside an edge, at 0.141 fF/um,
the largest total per length at least spacing in the extraction rules,
times a Miller factor of 2 (1 for supply shapes, of which there are none).
The partition's fill, which keeps 4 um inside the edge, is put over every
such top run as well.

The raised capacitance is spread over the net's extracted nodes as its own
capacitance is, scaled by the 1.12 of the slow corner's parasitics and not
by the 0.88 of the fast one. On a clock net whose driver both sides share,
only the nodes past the point where the hurting side's sink leaves the
other side's wire take their share, which by the Elmore delay widens the
skew the most. The flat session then reads those nets again and times each
path, reads them as extracted and times it once more, which must give the
flat slack back.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Endpoint
     - Flat slack (ps)
     - Added (fF)
     - Bound (ps)
     - Left (ps)
   * - func and bist, slow, setup
     - ``dac_data[165]``
     - 249.6
     - 0
     - 0
     - 249.6
   * - func and bist, slow, setup
     - ``u_part1/u_cfg.pending_period[12]`` reset
     - 2447.0
     - 155.7
     - 252.8
     - 2194.2
   * - func and bist, fast, hold
     - ``u_part0/g_ram[1]`` SRAM ``A_DIN[56]``, likewise in ``u_part1`` to ``u_part3``
     - 61.3
     - 247.3
     - 36.0
     - 25.3
   * - func and bist, fast, hold
     - ``u_tap.u_done_sync.q``
     - 67.0
     - 0
     - 0
     - 67.0
   * - shift, slow, setup
     - ``u_ring_node.request_period[33]``
     - 12258.5
     - 0
     - 0
     - 12258.5
   * - shift, slow, setup
     - ``scan_out[3]``
     - 17928.4
     - 281.2
     - 424.3
     - 17504.1
   * - shift, fast, hold
     - ``u_tap.u_done_sync.q``
     - 67.0
     - 0
     - 0
     - 67.0

The check ends::

    coupling: func_fast      1 min        61.3     275.5     18.7     247.3      36.0     25.3  u_part0/g_ram[1].u_ram.u_sram/A_DIN[56]
    coupling: PASS 44 paths, largest bound 424.3 ps (shift_slow path 6), least slack left 25.3 ps (func_fast path 1)

The worst setup paths, the DAC bus and the ring and TAP registers, run in
the top alone and no wire of theirs lies within 2 um of a partition, so
their bound is zero. The worst hold path launches from
``u_cfg.kernel_high[24]`` into an SRAM data pin in the same partition. Its
capture clock leaves the launch clock after ``clkbuf_leaf_0_clk`` and runs
through three nets with 1,950 um of Metal4 and Metal5 between them, which
take 125 fF, and 20 fF of the 67 fF of the shared net go past the split.
The 102 fF on the shared part of the tree (24.9 fF of it on ``clk`` at the
pin edge) arrive at both registers and cancel. The paths whose data cross
an edge, the top's reset into ``u_part1`` and a scan chain out of it, carry
the largest bounds, 253 to 424 ps against slacks of 2.4 to 34 ns.

``make fault-coupling`` gives every dielectric of a copy of the stack a
relative permittivity of 41, and the check stops::

    coupling: FAIL func_fast path 1 to u_part0/g_ram[1].u_ram.u_sram/A_DIN[56]: bound 327.6 ps exceeds its slack 61.3 ps

Not checked
-----------

The bound counts the partition's TopMetal2 fill as grounded. A floating
tile that followed a wire switching beneath it could double its share, and
with every covered length at a Miller factor of 2 the worst hold path's
bound becomes 70.8 ps, 9.5 ps more than its slack. That needs a tile to
couple more to switching wires than to the supply straps beside it and the
TopMetal1 below it, which was not measured.

The metal fill on Metal2 to TopMetal1, which both levels draw in the GDS
alone, is in no extraction and is not bounded here. By the extraction
rules a lone Metal3 wire of least width goes from 0.039 to 0.077 fF/um
between full Metal2 and Metal4 planes, about as much as the TopMetal2
allowance above, and the top's own fill reaches the DAC bus.

Also left out: coupling beyond 2 um, crosstalk within each level (its
coupling capacitance is timed as grounded), paths other than the 44, hold
at the slow corner and the typical corner. Coupling across layers at the
edge is taken at the value of the same layer at least spacing. The bound
is spread along each net as the extracted capacitance is, not by where the
wires lie. The top's own extraction is taken to see its own straps.
