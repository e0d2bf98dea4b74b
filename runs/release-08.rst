Releases 1.1.1 and 1.2.1
========================

.. image:: release-08.png
   :width: 400

Releases 1.1.1 and 1.2.1 carry the repair of ``runs/status-repair-01.rst``.
Commit ``f5bc748`` was cloned into a new folder, with ``build`` linked to an
empty folder and the locked files beside the clone, and every layout was
built on 8 threads. The picture is the grade's top from this build.

The commands, as typed in the clone, each ran once::

    make signoff SIGNOFF_FLAGS=--release    # 19:28:13 to 20:26:53 UTC, 58 min
    make handoff                            # 20:27:58 to 20:38:15
    make handoff-faults                     # 20:38:42
    make handoff-faults-2g4                 # 20:39:05

Verdicts
--------

The summary of ``make signoff`` and the lines of the hand-off::

    grade: SIGNOFF PASS eps_part_2g4: 31 passed; not applicable: frozen, rebuilt, levels
    grade: SIGNOFF PASS riomar_eps_2g4: 32 passed; not applicable: frozen, rebuilt
    grade: checks: 1 of 11 checks failed
    grade: status skew: PASS 4046 ring edges judged, 9 of 54 stop ends sampled the skew window
    grade: status-skew-faults: PASS caught, status skew: FAIL 3 of 4046 ring edges showed a state the engine was not in
    release-1.0: SIGNOFF PASS eps_part: 31 passed; not applicable: frozen, rebuilt, levels
    release-1.0: SIGNOFF PASS riomar_eps: 32 passed; not applicable: frozen, rebuilt
    release-1.0: checks: all 11 checks passed
    release-1.1: SIGNOFF PASS riomar_eps_eco: 33 passed; not applicable: rebuilt
    release-1.1: checks: all 11 checks passed
    release-1.1: eco spares: PASS 11 spares used, 102 of 102 groups keep an unused cell, group reach 121.8 um within 150 um
    release-1.1: eco tracks: PASS 18 groups over 6 layers in build/eco/checks/tracks.rpt
    release-1.1: status skew: PASS 3756 ring edges judged, 7 of 48 stop ends sampled the skew window
    release-1.1: status-skew-faults: PASS caught, status skew: FAIL 3 of 3756 ring edges showed a state the engine was not in
    signoff: every level and check in 58 min, logs in build/signoff-logs
    signoff: FAIL in checks-2g4
    handoff: 76 files in build/handoff
    handoff: 76 files in build/2g4/handoff
    abstract: PASS outline and 270 of 270 signal pins with 270 shapes identical, 137 of 137 supply shapes covered (0 by the union), 10 of 10 taps on their rails
    abstract-faults: all 2 faults caught
    handoff: all 10 planted faults caught                  (make handoff-faults)
    handoff: all 10 planted faults caught                  (make handoff-faults-2g4)

Every plain constraint check of both hand-offs came within 0.008 ps of
sign-off's port slacks. The record check passed at all five levels, with
the renewed figure.

``lock`` passed at all five levels. Faults were caught 8 of 8 (top of 1.0),
7 of 7 (1.1.1), 9 of 9 (grade's top) and 2 of 2 (each partition). The only own check that failed is the
grade's ``coupling``::

    coupling: FAIL func_slow path 3 to u_part1/g_lane[0].u_lane.edge_valid$_DFF_PN0_/D: bound 1171.5 ps exceeds its slack 653.9 ps

The path lies inside the grade's partition, which is byte for byte that of
1.2, and its slack of +0.654 ns is the same. The check bounds the four
worst flat paths of each mode and corner. In 1.2 the DAC bus held all four
places at the slow corner (+0.634 ns and more), and the new top's bus keeps
+0.651 ns, so two lane paths moved into the set. The bound raises every
partition wire by its capacitance to a grounded TopMetal2 plane 11.63 um
up (0.053 to 0.061 fF/um from Metal1 to Metal5), with no layer between.
On this path it adds 277 fF, 68.6 fF of it on ``u_part1/clknet_0_clk``
(970 um of Metal5). A probe of release 1.1.1 in the same way, with 12 paths
a mode and corner, failed on ``u_part*/g_lane[2].u_lane.rise_time[35]``
(bound 1222.5 ps against +0.833 ns), so the check passes in every release
only on the paths it chooses. The row stands in ``signoff/pending``.

Earlier attempts
----------------

Two release runs came before this one, and both were stopped:

* At ``d2c7f75`` (17:40), the partition of 1.0 was synthesized into the
  other of the two netlists that synthesis gives at 8 threads
  (``tools/README.rst``), so its layout differed from the released one and
  the build stopped at the partition's fill::

      shapes: FAIL clknet_1_0__f_clk is not a net of eps_part

  The grade's chain went on and was stopped by hand.
* At ``d2c7f75`` again (18:05), the partition came out as released. Every
  level passed but the two changed tops, which failed only the record::

      fail excepted_endpoints: 4948, recorded as 4952 (within 0.02)

  The two engine status flops of the repair have no reset, so their
  recovery and removal checks are gone. The figure was renewed with
  ``--only exceptions --record`` on that build (``f5bc748``), which also
  added the grade's coupling row to ``signoff/pending``. Every other check
  and figure of that run equals this one's.

Layouts
-------

Compared by ``sha256sum`` with ``runs/release-07.rst``, every file of the
partition of 1.0, the top of 1.0 and the grade's partition is identical.
The changed files of 1.1.1 and of the grade's top are identical to those
of the development build of ``runs/status-repair-01.rst`` and of the
second attempt above. Their checksums, for later comparison (first 16
digits)::

    ec97a99007177db7 eco/riomar_eps/synth.v
    ac63f121c24e869f eco/riomar_eps/patched.odb
    7c15ecdcfd1e6f7b eco/riomar_eps/final.v
    0b47dd73d3078b73 eco/riomar_eps/final.def
    f926e8bd39362da2 eco/riomar_eps/final.gds
    b5f1df9c1bf8bc76 eco/riomar_eps/results/ihp-sg13g2/riomar_eps/base/6_final.odb
    fc696a921d185070 2g4/riomar_eps/synth.v
    82971e58859730ef 2g4/riomar_eps/final.def
    eeb8a286689017a0 2g4/riomar_eps/final.gds
    753743c9cf36dd01 2g4/riomar_eps/final.v
    79885b4b0c029f4d 2g4/riomar_eps/results/ihp-sg13g2/riomar_eps/base/6_final.odb

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Drop VDD / VSS
   * - ``riomar_eps_eco`` (1.1.1)
     - +0.512
     - +0.067
     - 165.23
     - 0.860% / 1.067%
   * - ``riomar_eps_2g4`` (1.2.1)
     - +0.651
     - +0.073
     - 185.31
     - 0.941% / 0.990%
   * - ``eps_part_2g4``
     - +0.654
     - +0.101
     - 42.70
     - 0.414% / 0.376%

The top of 1.1.1 has the figures of 1.1. Coverage of the top's bench rose
from 99.38% and 99.09% to 99.69% and 99.55% of lines and branches with the
new checks. The grade's flat timing gives +0.651 and +0.073 ns, its clock
tree 2.788 ns of insertion and 0.357 ns of skew at slow, and its fill
bound leaves 14.2 ps, as in 1.2. The farthest standard cell of the
grade's top lies 136.2 um from a spare group.
