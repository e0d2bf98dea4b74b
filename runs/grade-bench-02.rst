Bench timing at any core period
===============================

The testbench of release 1.1 failed two runs at 6.666 ns on its own checks
(``runs/grade-bench-01.rst``). It had been tuned at 7.5 ns, and several of
its checks counted core cycles where they meant a time on ``ring_clk`` or
``tck``. This record covers the correction of ``tb/eps_tb_pkg.sv``,
``tb/eps_tb.sv`` and ``eco/bench.patch``, the faults planted to show that
each corrected check still fails, and the period sweep. The RTL of every
release is unchanged.

What changed
------------

The bench now reads the core period of the run (``+period_ns``) and holds
the ring and TAP periods as constants (40 and 50 ns), which ``eps_tb``
also drives. A time on another clock is turned into core cycles at the
run's period: a stretch of D ns holds at least floor(D / T) and at most
ceil(D / T) rising edges of ``clk``, which ``edges_at_least``,
``edges_at_most``, ``ring_cycles`` and ``tck_cycles`` return.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Release 1.1's bench
     - Corrected bench
   * - Restart after a stop with start held (``restart_when_stopped``)
     - Left out every stop cycle whose previous cycle held no rising
       edge, so a stop at run cycle 144 (W 18) had no candidate.
     - Every stop cycle of the window is a candidate with its own
       restart. The shortcut stays in ``close_stop``, which compares
       samples only.
   * - BIST stop in a long pulse (``test=mbist``)
     - Pulse P 4000, W 3800, falling at run cycle 238. The guard needs the
       ``STATUS`` read that shows ``STOPPING`` to end 16 cycles before the
       fall, and that read takes about 1.6 us at any period.
     - The fall comes at run cycle 40 + 2 x S + 16, where S covers the
       ``MBIST_RUN`` scan (7 ``tck`` periods), two ``STATUS`` reads and
       the status crossing (31 ring periods). That is run cycle 540 at
       6.60 ns and 478 at 7.6 ns. The guard is unchanged.
   * - Early ``MBIST_STATUS`` capture, before a whole March
     - Scan begun where ``cycle + 20 + 7`` reaches the limit, with the
       early exit at ``+ 10``: the capture lands on the limit at 6.666 ns
       and 2 cycles past it at 6.65 ns.
     - The scan begins at the last ``tck`` edge from which the capture
       three ``tck`` periods later cannot pass the limit, with the wait
       for the next edge and the capture counted as ceil(50 / T) and
       ceil(150 / T). It lands 1 to 8 cycles before the limit.
   * - Late ``MBIST_STATUS`` capture, after done
     - ``TAP_CROSSING_CYCLES`` 34 (about five ``tck`` periods at 7.5 ns
       only) and ``TAP_CAPTURE_CYCLES`` 20 as a least capture delay.
     - Five ``tck`` periods, ceil(250 / T), and floor(150 / T) as the
       least capture delay. It lands 0 to 7 cycles after the limit.
   * - BIST done after it was seen active
     - Allowed 200 cycles for the ring read that showed ``BIST_ACTIVE``.
     - Allows two ``STATUS`` reads and the status crossing, ceil(1240 /
       T): 166 cycles at 7.5 ns, 188 at 6.60 ns.
   * - Cycle numbers at a ring or TAP edge
     - Read ``cycle`` at the edge. Where a ``clk`` edge falls in the same
       instant, the count depends on the order in which the simulator
       wakes the two processes. At 6.89 ns this made ``test=software_start``
       fail (``CONTROL 5 while stopped: none of 7 candidates matches``).
     - ``edges_now`` reads the count once every edge of the instant has
       run. A ``clk`` edge in the same instant counts as before the other
       edge for a request into the core (the frame's last byte, Update-DR),
       and as after it for what the core sends out (Capture-DR), since the
       other domain's flops take the old value.
   * - Start against the first kernel write of a reload (``test=reload``)
     - Offsets 2 to 13, with the write required to win at offset 13.
     - ``write_wins`` = ceil(20 / T) + 6: half a ring period, the four
       ``clk`` edges of the crossing and two cycles to the write. Offsets
       run to ``write_wins + 4`` (13 at 7.5 ns, as before), and the write
       must win at every offset from ``write_wins`` on.
   * - Long pulses that a stop must outlast (``test=tail_stop``,
       ``test=software_start``)
     - W 15000.75, a flush of 938 cycles, with no check that the frames
       and reads in between end first.
     - A bench error if three ``STATUS`` read times (``tail_stop``) or
       eight (``software_start``) reach the flush.
   * - ``RUNNING`` after ``CONTROL 5`` (``test=software_start``)
     - ``run_for(20)`` before a single ``STATUS`` read.
     - Three ring periods, the status crossing.

Both ``MBIST_STATUS`` scans are placed by construction within one ``tck``
period on the right side of their limits, so their bench errors cannot
fire at any period. What stands between a capture and a wrong verdict is
the crossing of done into the TAP, which passes two ``tck`` flops and the
result copy. A done that rises at the early limit cannot reach a capture
within one ``tck`` period, so the early check keeps at least that margin.
The late limit allows five ``tck`` periods where the logic needs three
edges, so the late check keeps at least one ``tck`` period, also where the
capture lands 0 cycles after the limit (6.60 ns).

Other constants
---------------

The rest of the bench was read for core-cycle constants that stand for a
time on ``ring_clk`` or ``tck``. These were found and left as they are,
because each waits longer than the crossing needs at every period of the
sweep, and a shorter wait would only give a wrongful change less time to
show before the read that looks for it:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Place
     - What it waits for
     - Bound, and the wait at 6.60 ns
   * - ``core_reset``, ``run_for(300)`` before the ignored-start count
     - a wrongly counted start reaching ``START_IGNORED``
     - 2 ring periods; 1,980 ns
   * - ``test_tail_stop``, ``run_for(40)`` before "stop while stopped"
     - a wrongful state change after ``CONTROL 1``
     - already covered by ``ring_drain``; 264 ns
   * - ``test_commit``, offsets below 64
     - the newer set reaching a start
     - about 36 offsets measured; 64
   * - ``test_resets``, two ``run_for(2000)`` before "no BIST run"
     - a spurious run crossing from ``tck`` or after ``rst_n``, and its
       status
     - 3 ``tck`` and 1.5 ring periods; 13.2 us
   * - ``ring_reset_start``, ``run_for(100)``
     - a dropped start that ran anyway
     - covered by the drain of the dropped frame; 660 ns
   * - ``test_software_start``, ``run_for(100)`` twice and
       ``run_for(300)``
     - a wrongful stop, a start sent while another request is in flight,
       a spurious BIST run after a TAP reset
     - 2.5 ring periods and 7 cycles, or 3 ``tck`` periods; 660 ns and
       1,980 ns
   * - ``wait_bist_done``, ``run_for(200)`` between reads
     - a poll interval
     - 200 polls of over 3 us against a 77 us run
   * - ``earliest_take`` (+3) and ``latest_take`` (+4)
     - counted from the measured ring edges
     - exact once the edges are counted by ``edges_now``

The other constants count core cycles in their own right and were left as
they are: ``START_LATENCY`` and the waits built on it, run lengths that
only let the engine emit samples, ``MARCH_CYCLES`` and
``BIST_SETUP_CYCLES``, counts of starts in a burst, and the waits after a
held core clock, during which nothing crosses.

The Update-DR count is taken at the rising edge that leaves Update-DR,
where the RTL flips its run toggle. A TAP that updated on the falling edge
would request 25 ns earlier. The early capture still cannot see such a
run's done, because done crosses two ``tck`` flops before a capture reads
it, which is more than the 25 ns.

Planted faults
--------------

Each fault is a patch in ``tests/cases/faults/`` and a ``[[fault]]`` of the
top configurations of 1.0, 1.1 and the grade, so that every sign-off plants
it again. Each was run at 6.666 and 7.5 ns on the RTL of 1.0, 1.1 and the
grade, with the bench of that release, and each run failed on the check
it was aimed at:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - First failure (grade at 6.666 ns; the same check at 7.5 ns and on 1.0 and 1.1)
   * - ``restart_late``: the engine counts one cycle more while it stops
     - ``restart with start held, W 8: sample 0 at cycle 28150, expected
       28149 for the stop at run cycle 144``
   * - ``restart_early``: a start is taken in the idle cycle
     - ``restart with start held, W 8: sample 0 at cycle 28148, expected
       28149 for the stop at run cycle 144``
   * - ``bist_stop_late``: a BIST run stops the engine 600 cycles late,
       after the long pulse's fall
     - ``bench error: the engine was seen stopping at run cycle 791, too
       close to the fall at run cycle 536``
   * - ``bist_done_early``: the last background leaves out the final
       ``up r0``, so done rises 256 operations early
     - ``BIST after a stop at full rate: done at cycle 39236, 10232 cycles
       after the March could begin, which is less than a March of 10240``

Sign-off's ``faults`` check then caught every fault of each top, the four
new ones included: 8 of 8 on ``riomar_eps``, 5 of 5 on ``riomar_eps_eco``
(both in the ``--only`` runs below and in the release run) and 7 of 7 on
``riomar_eps_2g4`` (``runs/signoff-chains-01.rst``).

With W 18, one cycle in five holds no rising edge, and a stop in the cycle
after such a cycle gives the same samples as a stop one cycle earlier. A
restart one cycle early is then the same output as a correct restart
after the earlier stop, so the W 18 restart alone cannot catch
``restart_early`` when the stop lands there, which it did at 6.666 ns (run
cycle 144). The W 8 restart, where every cycle holds a rising edge,
catches both faults at any stop cycle.

Sweep
-----

``make bench-sweep`` ran every run of the bench of 1.0 on the RTL of 1.0
(11 runs), and of the corrected bench of 1.1 on the RTL of 1.1 and of the
grade (12 runs each), at ten core periods, and again at 6.666 and 7.5 ns
from three random start states and from all ones (the simulator's
two-state start for the design). Each cell counts the runs that passed:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 10 8

   * - Release (runs)
     - 6.60
     - 6.65
     - 6.666
     - 6.70
     - 6.80
     - 6.89
     - 7.0, 7.25, 7.5, 7.6
     - starts
   * - 1.0 on 1.0 (11)
     - 11
     - 11
     - 11
     - 11
     - 11
     - 11
     - 11 each
     - 88 of 88
   * - 1.1 on 1.1 (12)
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12 each
     - 96 of 96
   * - 1.1 on the grade (12)
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12 each
     - 96 of 96

The "starts" column holds the runs at 6.666 and 7.5 ns from three random
start states and from all ones. All 630 runs passed::

    bench sweep: PASS, 630 runs, table in build/bench-sweep/table.csv

The sweep ran at commit ``de2b549``; the bench differs from the one at
``385b747`` in two moved comments only. At 6.89 ns a ``clk`` edge meets a
``ring_clk`` edge in the same instant during ``test=software_start``,
which is why that period was added. Before the correction, the bench of
release 1.1 failed there::

    BENCH FAIL CONTROL 5 while stopped, P 10.500000 D 0.000000 W 4.000000 level 3000 amplitude 7000 shapes 1/2: none of 7 candidates matches cycles 24613 to 24631, best (taken at cycle 24607) fails at cycle 24619

The sweep's judgement was seen to fail once on a bad input: with the
grade's RTL carrying ``restart_late`` and only ``test=tail_stop`` in its
run list, it reported ``bench sweep: FAIL 1 of 1 runs failed`` and exited
with 1.

The margins that the corrected bench printed in ``test=mbist`` on the
grade's RTL in the sweep:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Period (ns)
     - Early captures, cycles before the limit
     - Late captures, cycles after the limit
     - Stop seen, run cycle, against the fall
   * - 6.60
     - 4, 1, 5, 5, 6
     - 0, 5, 7, 7, 6
     - 241 against 540
   * - 6.666
     - 8, 6, 2, 1, 2
     - 3, 1, 1, 2, 1
     - 244 against 536
   * - 7.5
     - 6, 3, 6, 6, 6
     - 3, 5, 2, 2, 2
     - 217 against 482
   * - 7.6
     - 3, 2, 3, 3, 3
     - 5, 3, 5, 5, 5
     - 214 against 478

Sign-off of the bench rows
--------------------------

On the development build (the released layouts of 1.0 and 1.1), with the
lock compared::

    signoff run signoff/eps_part.toml --only lock,design,bench,coverage,mutants,gatesim -j 5 --out build/signoff/eps_part-bench
    signoff run signoff/riomar_eps.toml --only lock,design,bench,coverage,mutants,gatesim,faults -j 5 --out build/signoff/riomar_eps-bench
    signoff run signoff/riomar_eps_eco.toml --only lock,design,bench,coverage,mutants,gatesim,faults -j 5 --out build/signoff/riomar_eps_eco-bench

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 26 20

   * - Level at 7.5 ns
     - Bench, gatesim
     - Coverage, lines and branches
     - Mutants, all and control
     - Faults
   * - ``eps_part``
     - 14 of 14, 22 of 22
     - 100%, 100%
     - 29 of 30, 19 of 20
     - not run
   * - ``riomar_eps``
     - 16 of 16, 22 of 22
     - 99.38%, 99.09%
     - 30 of 30, 18 of 20
     - 8 of 8
   * - ``riomar_eps_eco``
     - 17 of 17, 24 of 24
     - 99.38%, 99.09%
     - 30 of 30, 18 of 20
     - 5 of 5

The survivors are those of the earlier records (partition #5 and #100, top
#93 and #108, #107 in the patched copy of 1.1), each shown there to change
no output. The grade's rows at 6.666 ns come from the release run of
``make signoff`` (``runs/signoff-chains-01.rst``).

Not run
-------

The sweep ran on RTL only. Gate-level simulation of the corrected bench ran
inside sign-off, at the configuration's own period. The simulator seed was
the one that sign-off uses (1), apart from the random start states.
