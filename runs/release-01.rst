Release 1.0
===========

Release 1.0 was built from commit ``442f027`` in a fresh clone in a new
folder (``/var/cache/riomar/release/riomar-eps``) with ``build`` linked to
an empty folder, on 8 threads::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The whole run took 48 minutes 37 seconds and ended::

    SIGNOFF PASS eps_part: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS riomar_eps: 31 passed; not applicable: lock, frozen, rebuilt
    checks: all 10 checks passed
    handoff: 46 files in build/handoff

Both sign-off runs held the release bars, so nothing was open, and the
record check compared every figure with ``runs/signoff.csv`` and found
each equal. The lock check had nothing to compare in the new folder, which
has no copy of the locked limits beside it. The limits in ``signoff/`` are
the locked ones (``signoff lock`` passes in the development checkout), and
both runs of ``eps_part-signoff-04`` and ``riomar_eps-signoff-03`` passed
the lock check.

Rebuild
-------

Every netlist, DEF and GDS of the clean build is byte-identical to the one
of the recorded runs (``eps_part-signoff-04``, ``riomar_eps-signoff-03``)::

    7f2f25e2f12cc88f riomar_eps/synth.v
    d7272d763bdb5d2a riomar_eps/final.def
    25e4d08c056a22cc riomar_eps/final.gds
    dbb137c5cf9a0e2c eps_part/synth.v
    0b04e44c862a1abf eps_part/final.def
    2d70a9d0d521a8d9 eps_part/final.gds

The partition's placed DEF, final netlist and its abstract and timing views
are identical too. Of the 46 hand-off files, 40 are identical; the six
SPEFs differ only in their ``*DATE`` line, which the sign-off run's
extraction writes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - This run
   * - Setup, slow: partition, top, flat
     - +0.801, +0.512, +0.513 ns
     - +0.801, +0.512, +0.513 ns
   * - Hold, fast: partition, top, flat
     - +0.061, +0.067, +0.061 ns
     - +0.061, +0.067, +0.061 ns
   * - Flat insertion and skew, slow
     - 3.161 ns, 0.354 ns
     - 3.161 ns, 0.354 ns
   * - Flat insertion and skew, fast
     - 1.402 ns, 0.178 ns
     - 1.402 ns, 0.178 ns
   * - IR drop, partition (VDD, VSS)
     - 0.358%, 0.323%
     - 0.358%, 0.323%
   * - IR drop, top (VDD, VSS)
     - 0.860%, 1.067%
     - 0.860%, 1.067%
   * - Power, partition and block
     - 38.0 mW, 165.2 mW
     - 38.0 mW, 165.2 mW
   * - Placed cells, partition and top
     - 18,242, 12,334
     - 18,242, 12,334
   * - Coverage, lines and branches (top)
     - 99.38%, 99.09%
     - 99.38%, 99.09%
   * - Mutants, top and partition
     - 30/30 and 18/20, 29/30 and 19/20
     - 30/30 and 18/20, 29/30 and 19/20
   * - Planted faults caught
     - 4 of 4, 2 of 2
     - 4 of 4, 2 of 2
   * - Scan chains (top)
     - 8 chains, 9,502 flops
     - 8 chains, 9,502 flops
   * - Full rate against scan shift
     - 4.60 and 4.15 times
     - 4.60 and 4.15 times
   * - Coupling bound, least hold slack left
     - +0.025 ns
     - +0.025 ns (25.3 ps)
   * - Hand-off integration check (top, slow setup and fast hold)
     - +0.507 ns, +0.207 ns
     - +0.507 ns, +0.207 ns

What was not run: the release was built once, on 8 threads. A build on
another thread count gives other netlists (``tools/README.rst``).
