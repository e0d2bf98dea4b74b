Metal fill on the lower layers
==============================

Both levels draw metal fill on Metal2 to TopMetal1 into their GDS alone
(``flow/common/metal_fill.py``), so neither the sign-off extraction nor
flat timing sees it. ``make fill-bound`` bounds what the fill that is
actually drawn can cost every endpoint of the partition alone, of the top
alone with the partition's timing views, and of flat timing, in every mode
at the slow and fast corners. It ran on the layouts and sign-off parasitics
of ``riomar_eps-signoff-03`` and ``eps_part-signoff-04``, and it fails. In
each partition instance 14 setup endpoints, in ``u_residual`` and in
``g_lane[2]`` and ``g_lane[3]``, could lose all their slack in ``func`` and
``bist``, the worst 424.6 ps more than it has. The layout was not changed
in this run; the fix proposed below was then taken
(``runs/fill-bound-02.rst``).

Fill in the layouts
-------------------

The check first compares the fill in each level's GDS, on the fill datatype
of the kit's layer map, with the level's fill rules
(``flow/eps_part/metal_fill.json`` and ``flow/riomar_eps/metal_fill.json``).
It fails on fill in a layer that no rule covers, on a rule without fill, on
a fill shape larger than its tile and on fill nearer to metal than the rule
allows. Neither level draws Metal1 fill. The partitions inside the top's
GDS carry their own fill, which the partition's run checks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Spacing to metal (um)
     - Fill shapes, partition
     - Fill shapes, top
   * - Metal2
     - 0.6
     - 16,339
     - 78,982
   * - Metal3
     - 0.6
     - 11,245
     - 79,193
   * - Metal4
     - 1.0
     - 13,372
     - 72,700
   * - Metal5
     - 1.0
     - 12,472
     - 77,857
   * - TopMetal1
     - 3.05
     - 3,318
     - 4,806

No fill shape lies nearer to metal than its spacing, and none is larger
than its tile.

What each wire gains
--------------------

Every wire and via shape of every signal net is read from the level's
final DEF, 408,597 shapes on 18,390 partition nets and 279,081 shapes on
10,997 top nets. Every wire longer than 1 um must lie on the drawn metal of
the GDS, so a layout and a GDS that do not match stop the check. The fill
is cut into boxes, and for each wire shape the check finds the boxes beside
it on its own layer, over it on the next filled layer up and under it on
the next one down. A box counts along the wire over its own length and as
far again as it lies from the wire, so a 1 um gap between tiles under a
Metal5 wire 1.03 um above them counts as covered. Each stretch of wire then
takes the figure of the nearest box on each side.

The figures come from a field solution of the wire's cross section in the
kit's typical stack (``sg13g2_typ.itf``), scaled to the kit's extraction
patterns (``IHP_rcx_patterns.rules``) by 1.03 to 1.08 a layer. Each side
is solved alone, beside the wire at the spacing to metal and 0.25 to 4 um
beyond it, and over or under it as a full plane and as a plane with a gap
of 0.25 to 8 um around the wire. All sides
together are solved at fewer distances, and every stretch takes the smaller
of the sides' sum and the joint figure. A stretch with no fill within the
last distance takes the figure of that distance. The next filled layer
beyond the nearest one over or under the wire is always a full plane.

.. list-table:: Per length at least width
   :header-rows: 1

   * - Wire
     - Alone (fF/um)
     - Beside, one side (fF/um)
     - Over (fF/um)
     - Under (fF/um)
     - All at the nearest (fF/um)
   * - Metal1, 0.16 um
     - 0.0797
     - no fill
     - 0.0398 to 0.0126
     - no fill
     - 0.0398
   * - Metal2, 0.2 um
     - 0.0711
     - 0.0388 to 0.0015
     - 0.0509 to 0.0191
     - no fill
     - 0.0849
   * - Metal3, 0.2 um
     - 0.0635
     - 0.0437 to 0.0027
     - 0.0561 to 0.0229
     - 0.0527 to 0.0011
     - 0.1058
   * - Metal4, 0.2 um
     - 0.0586
     - 0.0285 to 0.0034
     - 0.0600 to 0.0222
     - 0.0578 to 0.0214
     - 0.0948
   * - Metal5, 0.2 um
     - 0.0550
     - 0.0300 to 0.0044
     - 0.0444 to 0.0050
     - 0.0595 to 0.0244
     - 0.0847
   * - TopMetal1, 1.5 um
     - 0.0770
     - 0.0314 to 0.0100
     - no fill
     - 0.1242 to 0.0594
     - 0.1416

Each pin adds the Metal1 figure with fill over it along one row, 0.150 fF.
A partition net takes the partition's fill and the top's fill around the
outline, which is taken as everywhere from the top's spacing to metal
outside it. A top net takes the top's fill and the fill of the partitions
beside it.

The result stays an upper bound of what the drawn fill adds on these
assumptions:

* Every fill box is grounded. A floating box adds less to a wire's
  capacitance to fixed potentials, and timing counts every coupling as
  grounded.
* The wire is taken alone over the substrate. Capacitance is submodular in
  the set of grounded conductors, so fill adds less to a wire that already
  has its extracted neighbours, and the sum of what each side adds alone is
  more than all sides add together.
* Along each stretch the fill is taken as it lies in that cross section,
  with each box reaching along the wire as far as it lies from it. This is
  how the field at the ends of boxes and of gaps is counted, and it is the
  one assumption that is not derived.
* Wire shapes that overlap, such as via pads on a wire end, count each on
  their own.

On the DAC bus the drawn fill gives ``net499`` (1,205 um of Metal5)
89.4 fF, against 119.7 fF when fill was placed at its worst. Metal4 fill
lies under 92% of its Metal5 length once each tile counts 1.03 um past its
edges, TopMetal1 fill over 18%, and fill within 0.25 um of the spacing
beside it on 10%.

Timing
------

Every net of the sign-off parasitics is raised by its bound, spread over
its nodes as the extracted capacitance is and scaled by the slow corner's
1.12, not by the fast corner's 0.88. Each level's session reads
these raised parasitics as the late ones only, so setup slows the launch
clock and data while the capture clock keeps its extracted delay, and hold
the reverse. The common clock cancels in the pessimism removal. Every
endpoint is then timed, 243,098 in the 18 runs.

Timing with every net raised is pessimistic in two ways. A clock net that
both sides use is raised as a whole, so its worse slew reaches the launch
branch, and the partition's port budgets, which count from a register's
clock pin, get no pessimism removal at all. Each endpoint that the raised
timing leaves short is therefore timed again on its worst path with only
that path's nets raised, and a clock net that both sides use only past the
point where they part, as ``make coupling`` does. The 20 endpoints that
keep the least beyond those are timed the same way, and an endpoint keeps
its own path's figure where it has one. Of the 397 endpoints that the
raised timing leaves short, 257 keep their slack on their own path.

.. list-table:: Least slack left, in ps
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
     - 793.9
     - -463.6
     - 17
     - 37
     - **-424.6**
   * - Partition, ``func`` and ``bist``, fast
     - 6,547
     - 61.3
     - -52.5
     - 73
     - 93
     - +11.5
   * - Partition, ``shift``, slow
     - 5,943
     - 33,293.9
     - 32,036.4
     - 0
     - 20
     - 32,075.4
   * - Partition, ``shift``, fast
     - 5,943
     - 79.3
     - -52.5
     - 73
     - 93
     - +12.6
   * - Top, ``func`` and ``bist``, slow
     - 5,791
     - 512.8
     - -54.4
     - 2
     - 22
     - +30.9
   * - Top, every mode, fast
     - 5,750 and 4,207
     - 67.0
     - +1.8
     - 0
     - 20
     - +18.4
   * - Top, ``shift``, slow
     - 5,791
     - 12,477.7
     - 10,588.8
     - 0
     - 20
     - 10,760.9
   * - Flat, ``func`` and ``bist``, slow
     - 31,031
     - 512.8
     - -463.6
     - 70
     - 90
     - **-424.6**
   * - Flat, every mode, fast
     - 30,990 and 19,287
     - 61.3 and 67.0
     - +1.8
     - 0
     - 20
     - +18.4
   * - Flat, ``shift``, slow
     - 28,615
     - 12,477.7
     - 10,588.8
     - 0
     - 20
     - 10,760.9

The check ends::

    fill-bound: eps_part-func-slow path 1 to u_residual.spill_out[11]$_DFF_PN0_/D: slack 1076.3 ps, bound 1500.9 ps, left -424.6 ps, most added on clknet_0_clk 65.6 fF (Metal5 922 um Metal4 100 um), net1327 56.5 fF (Metal3 476 um Metal5 145 um), clknet_leaf_3_clk 47.4 fF (Metal5 444 um Metal4 246 um)
    fill-bound: FAIL 140 of 243098 endpoints would lose all their slack, least left -424.6 ps (eps_part-func-slow u_residual.spill_out[11]$_DFF_PN0_/D)

The 140 are the same 14 partition endpoints in ``func`` and ``bist``, in
the partition alone and in each of the four instances of flat timing.

.. list-table:: Partition endpoints short, ``func``, slow, own path
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Bound (ps)
     - Left (ps)
   * - ``u_residual.spill_out[11]``
     - 1076.3
     - 1500.9
     - -424.6
   * - ``u_residual.spill_out[10]``
     - 1129.1
     - 1541.2
     - -412.1
   * - ``u_residual.spill_out[46]``
     - 1285.2
     - 1680.3
     - -395.1
   * - ``u_residual.spill_out[35]``
     - 1206.3
     - 1511.9
     - -305.6
   * - ``u_residual.own_sum[47]``
     - 844.7
     - 1135.7
     - -291.0
   * - ``g_lane[2].u_lane.rise_time[35]``
     - 833.0
     - 1093.9
     - -260.9
   * - ``u_residual.own_sum[46]``
     - 946.0
     - 1142.0
     - -196.0
   * - ``u_residual.spill_out[9]``
     - 1303.7
     - 1476.1
     - -172.4
   * - ``g_lane[2].u_lane.rise_time[34]``
     - 932.8
     - 1088.1
     - -155.3
   * - ``u_residual.spill_out[34]``
     - 1354.8
     - 1498.3
     - -143.5
   * - ``g_lane[3].u_lane.rise_time[35]``
     - 973.7
     - 1100.0
     - -126.3
   * - ``u_residual.spill_out[47]``
     - 1510.9
     - 1624.0
     - -113.2
   * - ``u_residual.spill_out[45]``
     - 1531.1
     - 1599.4
     - -68.3
   * - ``u_residual.spill_out[8]``
     - 1449.7
     - 1465.0
     - -15.3

The worst path runs from ``u_residual.rise_registered[3]`` through 15
cells to ``u_residual.spill_out[11]``. Its data side drives long nets from
single-strength cells, ``net1327`` (135 fF extracted, 476 um of Metal3 and
145 um of Metal5) from ``rebuffer1329`` (``sg13g2_inv_1``) and the 96 fF
output of ``_13383_`` (``sg13g2_nand2_1``). These two stages alone slow by
0.60 ns once their nets carry the bound, and the data side by 1.40 ns in
all. The launch clock branch, ``clknet_leaf_0_clk`` (947 um of Metal5),
``clknet_leaf_3_clk`` and ``clknet_5_7__f_clk``, adds 0.30 ns at the
register. Most of what these nets gain is fill under and over them, 219 fF
and 215 fF on the 130 nets of the 14 paths, against 132 fF beside them.

The two top endpoints that every net raised leaves 54.4 ps short,
``u_phase_init.cfg_data[4]`` and ``[5]``, keep +30.9 ps and +38.0 ps on
their own paths. Their launch and capture clocks part at
``clock_tap_control``, whose net of 1,300 um takes 91 fF, and only its
launch branch counts on the own path. The DAC bus keeps +47.9 ps, with
``net499``, ``clock_trunk_0_out`` (48.2 fF) and ``clock_tap_dac_bank_out``
(26.0 fF) on its path. The partition's hold endpoints that every net raised
leaves short are its input ports, whose budget counts from a register's
clock pin, and on their own paths the worst keeps +25.9 ps, the SRAM
``A_DIN[56]``.

Fixes
-----

The layout was not changed. A wider spacing on one layer cannot close the
partition's paths. Fill beside the wires is 21% of what the 130 nets of
the 14 paths gain, and the worst path needs 28% of its bound back. A fill
keep-out along named nets can. Fill was cut away in a copy of the
partition's GDS within 2 um of the wires of the nets below, on the wire's
own layer and the filled layers over and under it, and the check was run
on that copy.

.. list-table::
   :header-rows: 1

   * - Keep-out, 2 um
     - Fill removed (um2)
     - Least left, partition ``func`` (ps)
     - Least left, every run (ps)
   * - None
     - 0
     - -424.6
     - -424.6
   * - Every clock net of the partition, 206 nets
     - 64,549
     - -335.6
     - not run
   * - The 18 nets that add 10 fF or more to a short path
     - 13,488
     - -92.4
     - not run
   * - Those and 5 nets of ``g_lane[2].u_lane.rise_time[35]``, 23 nets
     - 14,734
     - +11.3
     - +11.3

The proposed fix is the keep-out along 23 partition nets: the launch clock
branches ``clknet_leaf_0_clk``, ``clknet_leaf_2_clk``, ``clknet_leaf_3_clk``,
``clknet_5_7__f_clk``, ``clknet_1_0__f_clk``, ``clknet_0__00303_`` and
``clknet_leaf_0__00303_``, and the data nets ``net1327``, ``net3392``,
``net3647``, ``_00538_``, ``_01914_``, ``_01918_``, ``_02979_``,
``_03978_``, ``_04171_``, ``_04899_``, ``_05126_``, ``_05216_``,
``_05303_``, ``_05320_``, ``u_cfg.pending_delay[1]`` and
``u_residual.rise_registered[3]``. With it every run passes, and the least
slack left is +11.3 ps of setup on ``g_lane[2].u_lane.rise_time[35]`` in
the partition and +11.4 ps of hold on the registers behind its input
ports. The fill rules take keep-out boxes only, so the fill script would
need to read these nets' wires from the DEF. The densities stay above the
35% floor (Metal3 36.7% to 36.5%, Metal5 36.5% to 36.4%). Net names change
with every synthesis, so a keep-out by name holds for this layout only. A
stronger driver on ``net1327`` and on ``_00538_`` would close the worst
paths without touching the fill.

Planted fault
-------------

``make fault-fill-bound`` takes the partition's Metal4 fill out of a copy
of its GDS and draws it again with the fill script at the layer's least
spacing to metal, 0.21 um (M4.b), instead of 1 um. The layer then holds
21,655 fill shapes and 55.4% metal, against 13,372 and 41.2%. The partition
alone is bounded in ``func`` with its own fill and with the redrawn one,
each run must reach its verdict, and the redrawn fill must raise some net
by 5 fF and take 5 ps more from some endpoint::

    fill-bound: FAIL 14 of 13094 endpoints would lose all their slack, least left -424.6 ps (eps_part-func-slow u_residual.spill_out[11]$_DFF_PN0_/D)
    fill-bound: FAIL 117 of 13094 endpoints would lose all their slack, least left -712.8 ps (eps_part-func-slow u_residual.spill_out[10]$_DFF_PN0_/D)
    fill-bound: clknet_0__00310_: 60.4 fF added, 117.4 fF with the planted fill (beside 12.4 and 55.4 fF)
    fill-bound: eps_part-func-slow g_lane[0].u_lane.armed$_DFF_PN0_/D: 716.8 ps left, -41.1 ps with the planted fill
    fault-fill-bound: PASS caught, fill-bound: planted fill raises the bound of 9388 of 18390 nets, by up to 57.0 fF (clknet_0__00310_), and takes up to 757.9 ps more (eps_part-func-slow g_lane[0].u_lane.armed$_DFF_PN0_/D)

The same comparison of one run with itself stops with ``fill-bound: FAIL
the planted fill raised no net by 5 fF and no endpoint's loss by 5 ps``.
The redrawn GDS checked against the unchanged rules stops at the layout
with ``fill-bound: FAIL build/checks/faults/close_fill.gds: Metal4 fill lies
closer than 1 um to metal in 74248 places``, and the partition's wires
read against the top's GDS with ``fill-bound: FAIL eps_part: 93118 wire
shapes of the DEF lie on no Metal2 metal of build/riomar_eps/final.gds``.

Run time
--------

``make fill-bound`` took 435 s with ``THREADS=4``: 107 s to check both
GDS and solve 633 cross sections, 32 s and 37 s to bound every net of the
partition and the top, and the rest in 36 timing sessions. ``make
fault-fill-bound`` took 234 s. ``make checks`` took 652 s and ends
``checks: 1 of 11 checks failed``.

Not checked
-----------

Floating fill, which couples switching neighbours to each other, is not
bounded, nor the fill's effect on a cell's own Metal1 beyond one row a pin,
the TopMetal2 fill (``make coupling`` bounds it), the typical corner and
hold at the slow corner.

Every path into an endpoint that the raised timing leaves at zero or more
is bounded. An endpoint that it leaves short and that its own path clears
is cleared for that one path, from the startpoint of its worst raised path.
Its other paths have only the raised timing, which leaves them short. That
is open for 257 endpoints: the partition's 73 hold endpoints behind its
input ports in each mode, 3 setup endpoints of each partition near the 14
that fail, and ``u_phase_init.cfg_data[4]`` and ``[5]`` at the top.

The bound is far above what fill is likely to add. Each wire is taken alone
with grounded fill, where a real wire already has extracted neighbours and
floating fill adds less, so the 14 failing endpoints show where fill could
matter, not that it does. The keep-out figures come from fill cut away in
a copy of the GDS, not from the fill script.
