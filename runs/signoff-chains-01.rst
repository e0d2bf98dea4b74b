make signoff as one command
===========================

.. image:: signoff-chains-01.png
   :width: 480

Release 1.2 asks ``make signoff`` to rebuild and sign off releases 1.0 and
1.1 and the grade, each with its own checks, in one command and within five
hours. Run one level after another, as before, it would take about six
hours (``runs/release-06.rst``: 133 minutes for 1.0 and its checks, then
102 for 1.1 and 117 for the grade). ``make signoff`` now builds the layouts
of 1.0 (with 1.1's metal change) beside those of the grade, and then runs
three chains side by side: release 1.0 (partition, top, ``make checks``),
release 1.1 (``signoff-eco``, ``make checks-eco``, once the 1.0 partition's
run exists, since its ``levels`` check reads it) and the grade (both
levels, ``make checks-2g4``). Each sign-off run and each chain's checks use
five threads, and the layouts keep ``THREADS`` (8), on which their
byte-for-byte rebuild rests.

The run
-------

The development checkout at commit ``f14b3a2``, with ``build`` pointing to
an empty folder and the locked files beside the checkout::

    make signoff SIGNOFF_FLAGS=--release

It ran from 17:51 to 20:29 UTC and ended::

    signoff: every level and check in 158 min, logs in build/signoff-logs

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - Started
     - Ended
     - Minutes
   * - Layouts of 1.0 and 1.1 (partition, views, top, metal change)
     - 17:51
     - 18:10
     - 19
   * - Layouts of the grade (partition, views, top)
     - 17:51
     - 18:01
     - 10
   * - ``eps_part``
     - 18:10
     - 18:33
     - 23
   * - ``eps_part_2g4``, then ``riomar_eps_2g4``
     - 18:01
     - 19:47
     - 106
   * - ``riomar_eps``
     - 18:33
     - 19:54
     - 81
   * - ``riomar_eps_eco``
     - 18:33
     - 20:14
     - 101
   * - ``make checks-2g4``, ``make checks``, ``make checks-eco``
     - 19:47, 19:54, 20:14
     - 20:02, 20:09, 20:29
     - 15 each

The longest chain is release 1.1's: the 1.0 layouts, the 1.0 partition's
run, the 1.1 top's run and its checks, 158 minutes in all. The last line
of the summary was shortened afterwards (commit ``a04ba93``) to print only
each chain's verdict lines.

A first attempt with ``SIGNOFF_FLAGS="--release --record"`` stopped at
once: ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``. The recorded figures do not move with the
corrected testbench (its workload run is unchanged: ``bench_cycles`` 24387
for 1.0 and 1.1 and 27147 for the grade), so no record run was needed, and
the release run compared every level with ``runs/signoff.csv``. The same
attempt showed that the grade's step name, which held spaces, made a
failure mark of three files; the step is now named
``eps_part_2g4+riomar_eps_2g4``.

Verdicts
--------

From ``build/signoff-logs``, with the chain that ran each::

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

Every run had the release bars, compared the lock (``0 of 11 locked files
are missing or changed``) and passed its record check. ``signoff/pending``
is empty. The grade's figures are those of ``runs/grade-signoff-01.rst``
and ``runs/release-06.rst``, now with its testbench rows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, grade at 6.666 ns
     - ``eps_part_2g4``
     - ``riomar_eps_2g4``
   * - Setup, hold (ns)
     - +0.654, +0.101
     - +0.634, +0.073
   * - Power, IR drop
     - 42.70 mW, 0.414%
     - 185.27 mW, 0.989%
   * - Bench, items (12 runs each)
     - 15 of 15
     - 17 of 17
   * - Gate-level simulation, items
     - 24 of 24
     - 24 of 24
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.38%, 99.10%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - Faults
     - 2 of 2
     - 7 of 7, the four new ones included
   * - ``levels``
     - not applicable
     - pass, reading the grade's partition run

The survivors are the partition's #5 and #100 and the top's #93 and #107,
the same mutants that survive at 7.5 ns (``runs/grade-bench-02.rst``). The
own checks of the grade gave the figures of ``runs/grade-checks-01.rst``:
fill bound +14.2 ps left, coupling +73.0 ps left, full rate heavier than
scan shift at both levels. Those of 1.0 gave a fill bound of +10.4 ps.

Layouts
-------

Every netlist, DEF, GDS, partition abstract and partition timing view of
this run is byte for byte the file of the same name in the fresh clone of
``runs/release-06.rst``: ``final.def``, ``final.gds``, ``final.v`` and
``synth.v`` of both levels of 1.0, of the top of 1.1 and of both levels of
the grade, and the partition views ``eps_part.lef`` and
``eps_part_{slow,typ,fast}.lib`` of 1.0 and the grade (``sha256sum``).

Load
----

Each sign-off run took five threads and three ran at once from 18:33 to
19:47. The one-minute load average reached 19.4 on 15 cores, and used
memory peaked at 25.6 GB of 47 GB (sampled each minute). Between 17:51 and
18:10, while the layouts ran, the load stayed below 8.

Not run
-------

``make handoff`` was not run, since no layout changed. The run was made in
the development checkout, not in a fresh clone; the release run of 1.2 is
to make it from a fresh clone once the corrected testbench is locked.
