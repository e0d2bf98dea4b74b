Release 1.1 on the 1.0 top, metal only
======================================

.. image:: eco-signoff-01.png
   :width: 400

The change of release 1.1 (``doc/plan.rst``, Metal-only change of release
1.1) was mapped onto the spare gates of the routed 1.0 top, routed net by
net and signed off with ``signoff/riomar_eps_eco.toml``. The picture is the
changed top, which looks as 1.0 does at this scale.

Patch
-----

``make eco-patch`` took nine spare gates and one spare tie cell and changed
32 nets: 9 new ones, 13 nets of the 1.0 logic and 10 spare tie nets that
lost or gained spare pins. The first route stopped at once::

    [ERROR DRT-0073] No access point for spare_0_7_2_inv_1/Y (sg13g2_inv_1).

The repeater beside the NOR gate had been given the group's first spare
inverter, whose output pin lies under a Metal2 wire of ``net1879`` that
1.0 routed straight over both inverters of that group. With that wire held
in place, no via can land on either pin. Both inverters are now listed in
``flow/eco/blocked_spares.txt``, and the patch took ``spare_0_7_1_inv_0``,
151.5 um from the NOR gate, instead. The second route was clean.

Route and layout
----------------

``make eco-layout`` routed the 32 nets in 2.5 s with every other net held
as special wiring, spliced them into the DEF and the database, and streamed
and filled the GDS::

    changed nets 32, with wire 32, shapes above TopMetal1 0
    router DRC violations 0
    wiring faults 0
    antenna violations 0
    NETS                10974 untouched nets, 0 differing; 32 changed, 9 new, 0 gone
    changed metal and via layers: Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
    base layers 10, differing 0

The new wiring is 4,557 um long (Metal2 1,583 um, Metal3 942 um, Metal4
1,781 um, Metal5 251 um) with 253 vias. The longest net is the software
start's line up the centre column, 1,063 um and 579 um on either side of
its second repeater. The COMPONENTS, PINS and SPECIALNETS sections of the
DEF equal those of 1.0 line for line.

Sign-off
--------

``signoff run signoff/riomar_eps_eco.toml --record -j 8`` took 40 minutes::

    PASS  frozen       6 of 6 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 16 s
    PASS  rtl          6 of 6 items passed, 182 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2422 s
    PASS  lvs          10 of 10 items passed, 684 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS riomar_eps_eco: 31 passed; not applicable: rebuilt, faults, record

Frozen found no change in base layers, placement, pins, pin order, outline
or clock tree. The goals read 0 cells added, removed and moved and 32 nets
rerouted. Equivalence proved all 1,808 registers' next states equal to the
resynthesized 1.1 RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``riomar_eps-signoff-03``)
     - 1.1
   * - Setup, slow, worst
     - +0.512 ns (DAC bus)
     - +0.512 ns (DAC bus)
   * - Setup of ``start``, func, slow
     - +1.662 ns
     - +1.250 ns
   * - Hold, fast, worst
     - +0.067 ns
     - +0.067 ns
   * - IR drop, VDD and VSS
     - 0.860%, 1.067%
     - 0.860%, 1.067%
   * - Wire length
     - 1,467,130 um
     - 1,471,160 um
   * - Power, full rate
     - 165.2 mW
     - 165.2 mW

The mux in front of the start register costs the ``start`` input 0.41 ns
of its budget; the input stays 0.74 ns ahead of the worst path of the top.
The ECO configuration had no planted fault in this run. One was added
afterwards, a software start that acts on its stop bit, and the bench
caught it (``--only faults``, ``PASS faults 1 of 1``).

Own checks
----------

``make checks-eco`` ran every own check of 1.0 on the changed netlist and
its sign-off run, and the change's spare and track checks, in 4 minutes::

    scan-shift riomar_eps: PASS 8 chains of 1189, 1188, 1189, 1188, 1189, 1185, 1189, 1185 flops, 9502 in all
    mbist-final: PASS all 16 SRAMs on build/eco/riomar_eps/final.v
    flat-timing: PASS worst setup 0.513 ns (func slow), worst hold 0.061 ns (func fast)
    clock-tree: PASS slow insertion 3.161 ns, skew 0.354 ns over 9107 pins; fast insertion 1.402 ns, skew 0.178 ns over 9107 pins
    checks: all 10 checks passed
    eco spares: PASS 9 spares used, 102 of 102 groups keep an unused cell, group reach 121.8 um within 150 um

The scan chains have the lengths of 1.0. The used spares are all in groups
that keep other unused cells. Five of the 102 muxes are used, and the
reach to the nearest unused mux has grown from 122.4 um to 207.5 um
(``_08750_``); the other kinds keep their reach of about 123 um.
``build/eco/checks/tracks.rpt`` lists the free tracks over the used groups
and over the ten groups that serve the cells farthest from a group.

Not checked
-----------

The changed nets were routed without timing; their delay was judged by
sign-off alone. This run had the partition's fill of 1.0. The fill keep-out
of ``runs/fill-bound-02.rst`` came later, and ``runs/release-04.rst`` signs
off the change and runs the fill bound on the final GDS.
