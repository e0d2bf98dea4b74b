Release 1.1, first clean rebuild
================================

Commit ``8be8052`` was cloned into a new folder
(``/var/cache/riomar/release4/riomar-eps``) with ``build`` linked to an
empty folder, and built on 8 threads with the commands of a release::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The run took 117 minutes, beside the run of ``release-03``. Every sign-off
passed with the release bars, and one own check of the changed top
failed::

    SIGNOFF PASS eps_part: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS riomar_eps: 31 passed; not applicable: lock, frozen, rebuilt
    checks: all 11 checks passed
    SIGNOFF PASS riomar_eps_eco: 32 passed; not applicable: lock, rebuilt
    checks: 1 of 11 checks failed
    handoff: 76 files in build/handoff

So this commit is not release 1.1.

What passed
-----------

The sign-off of the change found base layers, placement, pins, pin order,
outline and clock tree unchanged, 0 cells added, removed or moved and 32
nets rerouted, and proved all 1,808 registers equal to the resynthesized
RTL. Its planted fault, a software start that acts on its stop bit, was
caught by ``test=software_start``. The record check found all 21 figures of
``riomar_eps_eco`` in ``runs/signoff.csv`` within their bounds.

The patch, the routed nets, the final DEF, database, netlist and GDS of the
change are byte-identical to those of the development build, so the stages
repeat from committed files. On the changed top the own checks gave::

    scan: PASS 8 chains of 1189, 1188, 1189, 1188, 1189, 1185, 1189, 1185 flops, 9502 in all
    mbist-final: PASS all 16 SRAMs on build/eco/riomar_eps/final.v
    flat-timing: PASS worst setup 0.513 ns (func slow), worst hold 0.061 ns (func fast)
    clock-tree: PASS slow insertion 3.161 ns, skew 0.354 ns over 9107 pins; fast insertion 1.402 ns, skew 0.178 ns over 9107 pins
    eco spares: PASS 9 spares used, 102 of 102 groups keep an unused cell, group reach 121.8 um within 150 um

The hand-off of 1.1 has 76 files, with the 18 plain constraint checks within
0.008 ps of sign-off and the spare list without the 9 used gates.

What failed
-----------

The fill bound, which came in with ``runs/fill-bound-02.rst`` after the
change was first signed off, fails on the changed top::

    fill-bound: FAIL 4 of 243098 endpoints would lose all their slack, least left -278.5 ps (riomar_eps-func-slow u_start.start_captured$_DFF_PP0_/D)

The path is the software start, from the ring-state synchronizer through
the NOR gate and the two spare inverters up the centre column to the mux
in front of the start register. It has 1,777 ps of slack, and grounded
fill could cost it 2,056 ps. The spare gates have the least drive of the
library, and the line is 1.6 mm long: ``eco_software_start_1`` alone could
take 88.5 fF (762 um of Metal4). The launch clock of the control logic adds
as much again, on ``clock_tap_control_out`` and
``clknet_1_1_0_clock_tap_control_out`` (102 and 112 fF, mostly Metal5 and
TopMetal1). The same endpoint fails in ``func`` and ``bist``, at the top
alone and flat.

Fix
---

The top's fill of release 1.1 now keeps 2 um away from the 12 nets of that
path with the largest share (``flow/eco/fill_keep_out.txt``), through a
rules file of the change (``flow/eco/metal_fill.json``) that extends the
top's. The fill of 1.0 is left as it was. With it the fill bound of the
changed top passes in the development build, and TopMetal1 joins the masks
that the change touches, through its fill alone::

    fill-bound: PASS 243098 endpoints in 18 runs, least slack left 10.4 ps (eps_part-func-fast u_output.foreign[50]$_DFF_PN0_/D, all nets, 123.0 ps before)
    changed metal and via layers: Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopMetal1

The top of 1.1 then keeps +47.9 ps under the bound on its worst setup
path, the DAC bus, and the start register's hold path keeps +180.3 ps. The
fix is commit ``56c8fe6``, whose clean rebuild declares release 1.1.
