Planted design faults
=====================

Six faults of this design are planted by the sign-off command's ``faults``
check, each as a patch in ``tests/cases/faults/`` applied to a copy of the
project. The top's four are listed in ``signoff/riomar_eps.toml`` and the
partition's two in ``signoff/eps_part.toml``. Each patch was first applied
by hand in a scratch copy, where the named check failed, and the same check
passed on the unpatched tree. Both levels were then run with
``signoff run signoff/LEVEL.toml --only faults -j 4`` on commit
``1b9ba3b`` with the changes described here, and every fault was caught::

    PASS  faults       4 of 4 items passed, 105 s
    PASS  faults       2 of 2 items passed, 79 s

.. list-table::
   :header-rows: 1
   :widths: 20 8 36 36

   * - Fault
     - Level
     - Hazard
     - First failing item
   * - ``overlap_wrapped_lane``
     - top
     - Spill that partitions 2 and 3 hold past lane 15 is added to lanes 4
       to 8 of the next cycle in place of lanes 0 to 4
     - ``bench:run/test=workload``
   * - ``part_index_swap``
     - top
     - Partitions 1 and 2 get each other's ``cfg_part``
     - ``bench:run/test=random,seed=1``
   * - ``tap_reset_request``
     - top
     - The BIST controller takes any change of the run toggle as a request,
       also just after a TAP or core reset (R4)
     - ``bench:run/test=resets``
   * - ``run_toggle_unsynced``
     - top
     - The run toggle enters the core domain with no synchronizer
     - ``crossings:synchroniser/u_tap.run_toggle``
   * - ``phase_to_edge``
     - partition
     - The kernel phase is the time to the next sample, not the time since
       the edge (R1)
     - ``bench:run/test=workload``
   * - ``edge_instant_owner``
     - partition
     - A sample owns the edges in [n - 1, n), so an edge exactly on a sample
       instant goes to the next sample (R1)
     - ``bench:run/test=workload``

The failing lines, shortened::

    overlap_wrapped_lane  BENCH FAIL dac_data mismatch at cycle 20412 in full rate 0 lane 0 got 10112 expected 7774 ...
    part_index_swap       BENCH FAIL stop: none of 126 candidates matches cycles 23768 to 23893, ...
                          lane 8 got 14017 expected 6677 ...
    tap_reset_request     BENCH FAIL no BIST run after the TAP resets: STATUS 00020222 after 1 reads
    run_toggle_unsynced   u_tap.run_toggle to u_mbist.toggle_late: stage 1 of 2 (u_mbist.toggle_late) must feed
                          one flip-flop of its own clock and nothing else, and feeds u_mbist.bist_active, ...
    phase_to_edge         BENCH FAIL dac_data mismatch at cycle 20411 in full rate 0 lane 1 got 1200 expected 1410 ...
    edge_instant_owner    BENCH FAIL dac_data mismatch at cycle 21269 in full rate 1 lane 0 got 0 expected 2500 ...

Bench miss on a lone TAP reset
------------------------------

``tap_reset_request`` first passed every bench run (16 of 16 items). In
``test=resets`` the only TAP reset that followed a run request came while
that run was still active, where a second request does nothing, and the
next TAP reset followed no request at all. So no lone ``trst_n`` ever met
a finished run, which is the case of review finding R4.

``test=resets`` now finishes a whole BIST run before its second lone
``trst_n`` and checks that no run follows. It then finishes another run,
applies a lone ``rst_n`` and checks that no run starts and that
``MBIST_STATUS`` holds no result. The RTL is unchanged. A trial patch that
took the TAP as out of reset as soon as its reset state had crossed, with
no settling cycles, passed the TAP reset and failed at the core reset::

    BENCH FAIL no BIST run after the core reset: STATUS 00000222 after 1 reads

.. list-table::
   :header-rows: 1

   * - Run on ``tap_reset_request``
     - Before
     - After
   * - ``bench``
     - 16 of 16 passed
     - 15 of 16, ``test=resets`` fails
   * - ``bench`` on the unpatched RTL
     - 16 of 16 passed
     - 16 of 16 passed

Coverage (99.38% of lines, 99.09% of branches at the top) and the mutant
scores (top 30 of 30 and 18 of 20, partition 29 of 30 and 19 of 20) did not
move. ``run_toggle_unsynced`` passed every run of the earlier bench and now
fails it too, at the same check, because the toggle reaches the core before
the TAP's reset state does.

Crossing fault
--------------

The crossings check reads the final netlist (``final.def``) and the
partition's Liberty views, not the RTL. The fault's build therefore
resynthesizes the patched top with ``make netlist-def-riomar_eps
NETLIST_DEF=build/riomar_eps/final.def``, which writes the netlist as an
unplaced DEF over the copy's ``final.def``. The crossing is then judged on
a synthesized netlist, while the unpatched reference is judged on the
routed one.

Times
-----

Each fault runs its check alone on one thread, after a copy of the project
and build (4 to 6 s here, with a 0.5 GB build folder). The ``faults`` check
also runs each named check once on the unpatched copy.

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds, one thread
   * - ``overlap_wrapped_lane``
     - 43
   * - ``part_index_swap``
     - 46
   * - ``tap_reset_request``
     - 46
   * - ``run_toggle_unsynced`` (build 3, crossings 11)
     - 14
   * - ``phase_to_edge``
     - 34
   * - ``edge_instant_owner``
     - 33
   * - Unpatched bench, top and partition
     - 56 and 37
   * - Unpatched crossings, top
     - 14

At ``-j 4`` the check took 105 s at the top and 79 s in the partition,
about 3.7 and 1.7 minutes of one core.

Not covered
-----------

This build folder held no layout. The partition views came from its
global-routed database, as in CI's early top run, and the unpatched
crossings reference was a ``final.def`` written by ``netlist-def-riomar_eps``
from the unpatched RTL (15 of 15 items passed). No whole sign-off run with
the faults has been made, so their time inside one and the copy of a full
build folder are estimates. Two candidates were not planted: two foreign
sums swapped in the crossbar, and a synchronizer of ``eps_sync`` cut to
one stage.
