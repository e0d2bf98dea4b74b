Release 1.1
===========

Release 1.1 was built from commit ``56c8fe6`` in a fresh clone in a new
folder (``/var/cache/riomar/release5/riomar-eps``) with ``build`` linked to
an empty folder, on 8 threads::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The whole run took 107 minutes 18 seconds and ended::

    SIGNOFF PASS eps_part: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS riomar_eps: 31 passed; not applicable: lock, frozen, rebuilt
    checks: all 11 checks passed
    SIGNOFF PASS riomar_eps_eco: 32 passed; not applicable: lock, rebuilt
    checks: all 11 checks passed
    eco spares: PASS 9 spares used, 102 of 102 groups keep an unused cell, group reach 121.8 um within 150 um
    eco tracks: PASS 16 groups over 6 layers in build/eco/checks/tracks.rpt
    handoff: 76 files in build/handoff

The partition and the top of 1.0 signed off as in ``runs/release-03.rst``,
and the change of 1.1 signed off with its own configuration: frozen found
no change in base layers, placement, pins, pin order, outline or clock
tree, the goals read 0 cells added, removed and moved and 32 nets
rerouted, equivalence proved every register against the resynthesized
RTL, and the planted fault of the change was caught. The record check
found every figure of all three configurations within its bound of
``runs/signoff.csv``.

Own checks of the changed top
-----------------------------

``make checks-eco`` ran every own check of 1.0 on the netlist, layout and
sign-off run of 1.1, and the change's spare and track checks. All passed,
the fill bound included::

    scan: PASS 8 chains of 1189, 1188, 1189, 1188, 1189, 1185, 1189, 1185 flops, 9502 in all
    mbist-final: PASS all 16 SRAMs on build/eco/riomar_eps/final.v
    flat-timing: PASS worst setup 0.513 ns (func slow), worst hold 0.061 ns (func fast)
    clock-tree: PASS slow insertion 3.161 ns, skew 0.354 ns over 9107 pins; fast insertion 1.402 ns, skew 0.178 ns over 9107 pins
    fill-bound: PASS 243098 endpoints in 18 runs, least slack left 10.4 ps (eps_part-func-fast u_output.foreign[50]$_DFF_PN0_/D, all nets, 123.0 ps before)

The scan chains have the lengths of 1.0, so no spare entered a chain, and
the BIST from the TAP passes on the changed netlist.

Rebuild
-------

The netlists and DEFs of both levels of 1.0 are byte-identical to those of
``runs/release-03.rst``, and so is the filled GDS of the partition and of
the top of 1.0. The patch, the routed nets, the final DEF, database and
netlist of 1.1 are byte-identical to those of ``runs/release-04.rst``; the
filled GDS of 1.1 differs from it by the fill that the keep-out of
``56c8fe6`` removes, and equals the development build's. The hand-off has
76 files: the GDS of the top is that of 1.1, its timing views,
netlists, SPEF and plain constraints are written from the changed layout
(all 18 constraint checks within 0.008 ps of sign-off), and the spare list
leaves out the 9 used gates (1,215 top cells).
