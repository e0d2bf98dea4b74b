Partition views for the top
===========================

``make views-eps_part`` writes the hand-off views of the routed partition
into ``build/eps_part/views``: the abstract ``eps_part.lef``, the timing
views ``eps_part_slow.lib``, ``eps_part_typ.lib`` and ``eps_part_fast.lib``,
the filled GDS ``eps_part.gds`` and the spare list ``eps_part_spares.txt``
(instance, master, lower-left corner in um, orientation).

Each timing view is written by ``flow/common/write_views.tcl`` in a session
with only its own corner loaded, from the final database, its extracted
SPEF and ``constraints/eps_part_views.sdc``, which leaves out the driving
cells that the flow constraints put on every input. The corners then keep
their own delays, as the clock-to-output of ``sample_out[0]`` and the hold
of ``spill_in[0]`` show (first table entries, ns)::

    slow  sample_out[0] clk->Q rise 1.754  spill_in[0] hold 0.969
    typ   sample_out[0] clk->Q rise 1.123  spill_in[0] hold 0.632
    fast  sample_out[0] clk->Q rise 0.759  spill_in[0] hold 0.424

The abstract closes every layer that the partition uses over the whole die
(Metal1 to Metal5 and TopMetal1) and leaves TopMetal2 open for the top's
grid. The signal pins are Metal3 rectangles of 0.8 x 0.24 um on the east
edge, and VDD and VSS are the 32 TopMetal1 straps of each net.

``flow/common/check_views.tcl`` holds the abstract and the timing views to
the database::

    macro eps_part size 1610.4 x 544.32 ports 242 pins 242 obstructions Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    faults 0

On an abstract with ``start_go`` removed, the height changed to 550 um and
TopMetal2 closed, and with the typical standard cell library in place of a
view, it reported all four faults and stopped::

    views check: abstract size 1610.4 x 550.00, layout 1610.4 x 544.32
    views check: port start_go has no pin in the abstract
    views check: obstructions on {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}, expected {...}
    views check: .../sg13g2_stdcell_typ_1p20V_25C.lib has no cell eps_part
    [ERROR FLW-0970] views fail: 4 faults

Not checked: the views' arcs against a flat timing run of the partition
inside the top. The SPEF comes from the flow's nominal extraction rules,
where sign-off scales the capacitance by 1.12 and 0.88 for its slow and fast
corners, so port arcs in the slow and fast views may be a few picoseconds
off sign-off's.
