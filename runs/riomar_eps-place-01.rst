Top level floorplan and placement
=================================

.. image:: riomar_eps-place-01.png
   :width: 640

The top was synthesized with the four partitions as blocks, read through
timing views written from the partition's global-routed database (one
session for each corner). Those views and the abstract carry no detailed
routes, so every figure below that crosses a partition boundary is an
estimate until the routed views replace them. The netlist has 7,461 cells,
of which 4 are partitions and 1,808 are registers.

The outline follows the plan: 3561.6 x 1780.8 um, the west pair in R0 and
the east pair in MY with their pin edges on a 300.48 um centre column, a
37.8 um channel between the rows and a 616.14 um south strip. The column
was sized from the nets that cross it at the die centre, counted from the
synthesized netlist by ``flow/riomar_eps/column_nets.tcl``::

    partition spill         224
    partition sample        112
    partition cfg            42
    ...
    total 449 nets, 2.50 usable tracks per um, 179.6 um of column

Placement keeps the DAC bank, the crossbar, the start capture register and
the control logic in regions of their own, each sized for 50% of its own
cells, so that the DAC registers stay beside their pins and the control
logic stays out of the column.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Cells
     - Box (um)
   * - DAC bank
     - 224
     - 20.16 18.90 67.20 631.26
   * - Crossbar
     - 504
     - 1751.04 910.98 1810.56 1587.60
   * - Start capture
     - 1
     - 1745.28 1753.92 1785.12 1761.48
   * - Control logic
     - 6,674
     - 1480.32 18.90 2081.28 449.82

Cause and fix
-------------

The first grid used 6 um TopMetal1 straps over the top's rows. Each cell
rail reaches such a strap through a via stack as wide as the strap, which
closes Metal2 to Metal5 over 24% of the column's width. A global route of
the placed top then overflowed where the column opens into the south
strip, where the DAC-bound samples turn west and the control nets climb
(``congestion.rpt``)::

    nets across the cut: 361
    congested gcell edges: 147 in the die, 138 in the centre column

The straps were narrowed to 2.2 um at the same 50.4 um pitch, which leaves
the via stacks 9% of the tracks. Both runs placed the same netlist with the
same settings otherwise.

.. list-table:: Global route of the placed top
   :header-rows: 1

   * - TopMetal1 strap
     - Overflowing gcell edges
     - Tracks over
     - Of them in the column
     - Nets across the column at the die centre
   * - 6.0 um
     - 172
     - 203
     - 138 of 147 listed
     - 361
   * - 2.2 um
     - 3
     - 4
     - 2 of 2 listed
     - 363

The remaining edges lie at the column's southwest mouth, each one track
over its adjusted capacity with free tracks left.

Results
-------

The run was repeated once the routed partition's own views were written,
with the north edge pins centred on the column afresh (their span had been
counted 11.5 um too wide). The figures below give both.

.. list-table:: Placed top, slow corner with 5% derates and 0.22 ns uncertainty
   :header-rows: 1

   * - Figure
     - Views from the partition's global route
     - Routed partition's views
   * - Setup WNS, TNS
     - -0.109 ns, -0.109 ns
     - +0.111 ns, 0
   * - Hold WNS, slow and fast
     - +0.232 ns, +0.070 ns
     - +0.237 ns, +0.072 ns
   * - ``u_part3`` samples to the DAC bank
     - +2.944 ns
     - +3.176 ns
   * - Overflowing gcell edges
     - 3
     - 3
   * - Nets across the column at the die centre
     - 363
     - 365
   * - Standard cells, area, utilization of the rows
     - 9,515, 179,914 um2, 7.0%
     - 9,511, 179,588 um2, 7.0%
   * - Flops (with 7 lockup latches), logic, buffers, inverters, ties
     - 1,815, 4,040, 1,451, 2,139, 70
     - 1,815, 4,007, 1,401, 2,212, 76

The worst path in both runs starts at ``test_mode`` on the north edge and
runs down to the reset bypass at the foot of the column, and from there
to a partition's ``rst_n`` or to a recovery check at the top. Only the
flow's constraints time it, since every mode holds ``test_mode`` by case
analysis. The long routes from the far partitions to the DAC bank keep
about 3 ns of slack, so no spare latency stage is needed.

The eight chains each run from their scan input through about 217 top
flops into their partition's segment. Seven of them carry ring flops,
which come first and are followed by a lockup latch. The TAP's 70 flops
stay off the chains. ``signoff run --early`` on ``placed.def`` passed lock,
constrained, exceptions and sdc with either set of views (SIGNOFF
PARTIAL).

Not checked here: detailed routing and the IR drop of the new grid.
