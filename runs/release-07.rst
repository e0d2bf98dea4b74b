Release 1.2 signed off
======================

.. image:: release-07.png
   :width: 400

Release 1.2, the 2.4 GS/s grade, was rebuilt from commit ``1781073`` in a
fresh clone in a new folder (``/var/cache/riomar/release7/riomar-eps``),
with ``build`` linked to an empty folder and the locked limits, testbench,
model, kernel tables and patches beside the clone. The lock held the
corrected testbench of ``runs/grade-bench-02.rst``. The commit holds the
layouts, constraints and RTL of ``runs/release-06.rst``. Every layout was
built on 8 threads. The picture is the grade's top from this build.

The commands, as typed in the clone, each ran once::

    make signoff SIGNOFF_FLAGS=--release    # 20:53:44 to 23:30:05 UTC, 156 min
    make handoff                            # 23:36:46 to 23:56:14, 19 min
    make handoff-faults                     # 23:58, 44 s
    make handoff-faults-2g4                 # 23:59, 47 s

``make signoff`` ran as one command from start to end and ran its three
chains side by side (``runs/signoff-chains-01.rst``). Its own summary
ended::

    signoff: every level and check in 156 min, logs in build/signoff-logs

.. list-table:: Steps of ``make signoff`` (UTC)
   :header-rows: 1

   * - Step
     - Started
     - Ended
   * - Layouts of the grade
     - 20:53
     - 21:04
   * - Layouts of 1.0 and 1.1
     - 20:53
     - 21:16
   * - ``eps_part``
     - 21:16
     - 21:43
   * - ``eps_part_2g4``, then ``riomar_eps_2g4``
     - 21:04
     - 23:04
   * - ``riomar_eps``
     - 21:43
     - 23:15
   * - ``riomar_eps_eco``
     - 21:43
     - 23:14
   * - ``make checks-2g4``, ``make checks-eco``, ``make checks``
     - 23:04, 23:14, 23:15
     - 23:19, 23:29, 23:30

Verdicts
--------

The summary of ``make signoff``, and the lines of the hand-off::

    grade: SIGNOFF PASS eps_part_2g4: 31 passed; not applicable: frozen, rebuilt, levels
    grade: SIGNOFF PASS riomar_eps_2g4: 32 passed; not applicable: frozen, rebuilt
    grade: checks: all 11 checks passed
    release-1.0: SIGNOFF PASS eps_part: 31 passed; not applicable: frozen, rebuilt, levels
    release-1.0: SIGNOFF PASS riomar_eps: 32 passed; not applicable: frozen, rebuilt
    release-1.0: checks: all 11 checks passed
    release-1.1: SIGNOFF PASS riomar_eps_eco: 33 passed; not applicable: rebuilt
    release-1.1: checks: all 11 checks passed
    release-1.1: eco spares: PASS 9 spares used, 102 of 102 groups keep an unused cell, group reach 121.8 um within 150 um
    release-1.1: eco tracks: PASS 16 groups over 6 layers in build/eco/checks/tracks.rpt
    handoff: 76 files in build/handoff
    handoff: 76 files in build/2g4/handoff
    abstract: PASS outline and 270 of 270 signal pins with 270 shapes identical, 137 of 137 supply shapes covered (0 by the union), 10 of 10 taps on their rails
    abstract-faults: all 2 faults caught
    handoff: all 10 planted faults caught                  (make handoff-faults)
    handoff: all 10 planted faults caught                  (make handoff-faults-2g4)

``lock`` passed at all five levels, so every locked file beside the clone
equals the repository's. ``signoff lock`` in the clone afterwards gave
``0 of 14 locked files are missing or changed`` and ``LOCK PASS``. The
``record`` check passed at all five levels (each level's 20 or 21
figures within their bounds of ``runs/signoff.csv``), and ``signoff/pending`` is empty.

The grade's checks that the corrected testbench decides:

.. list-table::
   :header-rows: 1

   * - Check
     - ``eps_part_2g4``
     - ``riomar_eps_2g4``
   * - ``bench``
     - 15 of 15
     - 17 of 17
   * - ``gatesim``
     - 24 of 24
     - 24 of 24
   * - ``coverage``, lines and branches
     - 100%, 100%
     - 99.38%, 99.10%
   * - ``mutants``, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - ``faults``
     - 2 of 2
     - 7 of 7
   * - ``levels``
     - not applicable
     - pass

The survivors are the partition's #5 and #100 and the top's #93 and #107,
as in ``runs/signoff-chains-01.rst``. Every plain constraint check of the
hand-off came within 0.008 ps of sign-off. Release 1.0 gave ``faults`` 8 of 8 at its top, and 1.1 gave 5 of
5.

Figures
-------

Every figure equals that of ``runs/release-06.rst`` and of the development
build (``runs/signoff-chains-01.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``eps_part``
     - ``riomar_eps_eco`` (1.1)
     - ``eps_part_2g4``
     - ``riomar_eps_2g4``
   * - Setup, slow, worst mode
     - +0.801 ns
     - +0.512 ns
     - +0.654 ns
     - +0.634 ns
   * - Hold, fast
     - +0.061 ns
     - +0.067 ns
     - +0.101 ns
     - +0.073 ns
   * - Power at full rate
     - 38.01 mW
     - 165.23 mW
     - 42.70 mW
     - 185.27 mW

The own checks of the grade gave a flat worst setup of +0.634 ns (func,
slow) and hold of +0.073 ns (func, fast), insertion and skew of 2.794 and
0.347 ns at slow, 1.818 and 0.282 ns at typical and 1.265 and 0.224 ns at
fast, the memory BIST pass on all 16 SRAMs of the final netlist, and a
fill bound that leaves 14.2 ps (``edge_valid`` of lane 0). Those of 1.0
gave +0.513 and +0.061 ns flat and 3.161 and 0.354 ns at slow.

Layouts
-------

The netlists (``synth.v``, ``final.v``), final DEF, filled GDS and final
database of every level, the 1.1 top's patched database, and the
partition abstract and timing views of 1.0 and of the grade were compared
by ``sha256sum`` with the build of ``runs/release-06.rst``, which is still
on this machine: all 34 files are identical. The 152 hand-off files of
both releases have the checksums of release-06's ``contents.txt`` except
the 12 SPEF files, which differ only in their ``*DATE`` line.

The build of ``runs/release-05.rst`` is no longer on the machine, and its
checksums were not recorded. Its commit, ``56c8fe6``, was therefore cloned
into a new folder with an empty build folder and rebuilt with ``make
THREADS=8 final-eps_part views-eps_part final-riomar_eps final-eco`` (23:16
to 23:36). Its 20 files of 1.0 and 1.1 are identical to this build's, so
release 1.2 holds the layouts that release 1.1's commit builds. The
checksums of this build, for later comparison (first 16 digits)::

    e6be9e7511b66a2e 2g4/eps_part/final.def
    874084116c582a38 2g4/eps_part/final.gds
    d59623ebab86a998 2g4/eps_part/final.v
    858e941bfa686356 2g4/eps_part/results/ihp-sg13g2/eps_part/base/6_final.odb
    57065900ec866af1 2g4/eps_part/synth.v
    2a9733e2a799d4cc 2g4/eps_part/views/eps_part.lef
    da110ccbf0367787 2g4/eps_part/views/eps_part_fast.lib
    bc576bde3863a14c 2g4/eps_part/views/eps_part_slow.lib
    9b95569f1968af2b 2g4/eps_part/views/eps_part_typ.lib
    d9c24ef861a4d79f 2g4/riomar_eps/final.def
    34e25370e854cd59 2g4/riomar_eps/final.gds
    774d4681145868c5 2g4/riomar_eps/final.v
    bf0a9f5f5366bc6c 2g4/riomar_eps/results/ihp-sg13g2/riomar_eps/base/6_final.odb
    ceee42ddf7d21563 2g4/riomar_eps/synth.v
    9e0fdb1c7e5bcef0 eco/riomar_eps/final.def
    bda8c0af4863c9d0 eco/riomar_eps/final.gds
    bf41822652d48a75 eco/riomar_eps/final.v
    6ccb6e3c694fc754 eco/riomar_eps/patched.odb
    a7f3b3366f53a96b eco/riomar_eps/results/ihp-sg13g2/riomar_eps/base/6_final.odb
    fe51749a1dd24410 eco/riomar_eps/synth.v
    0b04e44c862a1abf eps_part/final.def
    02f04f398581c868 eps_part/final.gds
    b375134411c91657 eps_part/final.v
    8dd33fa661a7e280 eps_part/results/ihp-sg13g2/eps_part/base/6_final.odb
    dbb137c5cf9a0e2c eps_part/synth.v
    a0ab3df6c75bb913 eps_part/views/eps_part.lef
    2dae77a3f83a8e84 eps_part/views/eps_part_fast.lib
    23ceeb24f90130bd eps_part/views/eps_part_slow.lib
    6e01b6e690b48186 eps_part/views/eps_part_typ.lib
    d7272d763bdb5d2a riomar_eps/final.def
    e177dac7ae238681 riomar_eps/final.gds
    dafc3db60e259f97 riomar_eps/final.v
    55834d181ab581a4 riomar_eps/results/ihp-sg13g2/riomar_eps/base/6_final.odb
    7f2f25e2f12cc88f riomar_eps/synth.v

What was not run
----------------

* ``make handoff`` does not plant the hand-off checks' faults, so
  ``make handoff-faults`` and ``make handoff-faults-2g4`` ran as commands
  of their own after it.
* Memory and load were not sampled in this run.
