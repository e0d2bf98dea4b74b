Release 1.0.1
=============

Release 1.0.1 was built from commit ``330af40`` in a fresh clone in a new
folder (``/var/cache/riomar/release3/riomar-eps``) with ``build`` linked to
an empty folder, on 8 threads::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The whole run took 66 minutes 51 seconds, while another clean build ran
beside it, and ended::

    SIGNOFF PASS eps_part: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS riomar_eps: 31 passed; not applicable: lock, frozen, rebuilt
    checks: all 11 checks passed
    handoff: 76 files in build/handoff

Both sign-off runs held the release bars, and the record check found every
figure within its bound of ``runs/signoff.csv``. The lock check had nothing
to compare in the new folder, as for release 1.0.

What changed from 1.0
---------------------

Release 1.0.1 changes the hand-off and the partition's metal fill, and
nothing else of the layouts:

* The hand-off constraints are plain SDC, one file per level, mode and
  corner, with the mean register arrival written as a number. All 18 of
  their checks passed in this run: an OpenSTA session that reads only the
  hand-off files gave every port path of the sign-off run within 0.008 ps,
  with no message from any file.
* The partition's fill keeps 2 um away from 23 nets
  (``runs/fill-bound-02.rst``). The new own check passed::

      fill-bound: PASS 243098 endpoints in 18 runs, least slack left 10.4 ps (eps_part-func-fast u_output.foreign[50]$_DFF_PN0_/D, all nets, 123.0 ps before)

Rebuild
-------

The synthesized and final netlists, the final DEFs and the timing views and
abstract of the partition are byte-identical to those of release 1.0
(``runs/release-01.rst``). The filled GDS of the partition and of the top
differ from 1.0 by the fill that the keep-out removes, and equal those of
the development build at ``330af40`` byte for byte.

The own checks repeated the figures of 1.0, among them::

    flat-timing: PASS worst setup 0.513 ns (func slow), worst hold 0.061 ns (func fast)
    clock-tree: PASS slow insertion 3.161 ns, skew 0.354 ns over 9107 pins; fast insertion 1.402 ns, skew 0.178 ns over 9107 pins
    coupling: PASS 44 paths, largest bound 424.3 ps (shift_slow path 6), least slack left 25.3 ps (func_fast path 1)

After the run, ``make handoff-faults`` in the same clone caught all 10
planted faults in 27 seconds, among them the two of the plain constraints::

    handoff-fault-procedure: PASS caught, port slacks: FAIL constraints: Error: procedure.sdc, 46 invalid command name "at_mean_arrival"
    handoff-fault-budget: PASS caught, port slacks: FAIL max setup from start to u_start.start_captured$_DFF_PP0_/D: +1.162391 ns against sign-off +1.662391 ns, -500.0 ps

``make checks-faults`` was not run here; ``make fault-fill-bound`` was
caught in the development build after the keep-out went in. CI
(``.ci/run``) passed on a clean clone of ``8be8052``, which holds this
commit, with an empty home folder.
