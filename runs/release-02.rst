Release 1.0, rebuilt from its commit
====================================

The release commit ``11ab509`` was cloned into another new folder
(``/var/cache/riomar/release2/another-folder-for-the-tag/riomar-eps-v1.0``)
with ``build`` linked to an empty folder, and built on 8 threads with the
same commands as ``release-01``::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The run took 45 minutes 43 seconds and ended::

    SIGNOFF PASS eps_part: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS riomar_eps: 31 passed; not applicable: lock, frozen, rebuilt
    checks: all 10 checks passed
    handoff: 46 files in build/handoff

The record check passed on all 20 figures of the partition and 21 of the
top. The synthesized and final netlists, the final DEFs and the filled GDS
of both levels are byte-identical to those of ``release-01`` and of the
recorded runs, and so are the 40 hand-off files other than the SPEFs, whose
``*DATE`` line differs. The own checks repeated every figure of
``release-01``, among them::

    flat-timing: PASS worst setup 0.513 ns (func slow), worst hold 0.061 ns (func fast)
    clock-tree: PASS slow insertion 3.161 ns, skew 0.354 ns over 9107 pins; fast insertion 1.402 ns, skew 0.178 ns over 9107 pins
    coupling: PASS 44 paths, largest bound 424.3 ps (shift_slow path 6), least slack left 25.3 ps (func_fast path 1)

CI (``.ci/run``) passed on a clean clone of the same commit with an empty
home folder in 4 minutes 44 seconds.
