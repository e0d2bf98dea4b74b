Grade bench at 6.666 ns
=======================

The grade's sources were made with ``make grade-source`` in an empty build
folder, and the partition's bench was run on the RTL::

    signoff run signoff/eps_part_2g4.toml --only design,bench -j 4 --out build/so-bench
    FAIL  bench        13 of 15 items passed, 23 s
    fail run/test=tail_stop,period_ns=6.666: BENCH FAIL restart with start held, W 18: sample 0 at cycle 29482, expected 29481 for the stop at run cycle 143
    fail run/test=mbist,period_ns=6.666: BENCH FAIL bench error: the engine was seen stopping at run cycle 244, too close to the fall at run cycle 238

Both runs pass at 7.5 ns. Both failures come from the checker's
assumptions, and the RTL follows the interface in each. The real stop
cycles were read from the RTL by a bind module (outside the repository)
that prints the cycles of ``start_go`` and ``start_stop`` in ``eps_start``
and of the first ``stopping`` cycle in each ``eps_part``, in the bench's
cycle numbering. The stop cycle ``c_s`` is the cycle of ``start_stop``
less the cycle of ``start_go``, and every partition starts its lanes'
stop at that run cycle with ``stop_count`` 0.

Restart after a stop with start held
------------------------------------

The setting of the second restart is P 20, D 3.5, W 18, so a pulse rises
on samples 20k + 4 and no sample of a cycle 5m + 3 rises. The probe
showed::

    PROBE 197951000 cycle 29323 start_go
    PROBE 198910000 cycle 29467 start_stop (ring 1, bist 0), run cycle c_s = 144, flush 2, start pin 1
    PROBE 198924000 cycle 29469 eps_tb.dut.u_part0.u_probe stopping, stop_count 0, lanes at run cycle 144
    PROBE 198930000 cycle 29470 start_go, 147 cycles after the last go, 3 after start_stop (c_s 144)

The engine stopped at ``c_s`` = 144. By the rule of ``doc/interface.rst``
(Start and stop) it is idle in run cycle 146, the first with
16 (c - 144) >= 18, and stopped in run cycle 147, when the held start was
accepted. Sample 0 followed 12 cycles later at cycle 29482, which is the
cycle the bench captured. Cycle 143 holds samples 2288 to 2303, where no
pulse rises, so a stop at 143 and a stop at 144 give the same samples but
restarts one cycle apart.

``restart_when_stopped`` in ``tb/eps_tb_pkg.sv`` lists the stop cycles
of the window (run cycles 125 to 238 here), but line 1149 (1179 after
``eco/bench.patch``) leaves out every cycle whose previous cycle holds no
rising edge::

    if (candidate != lowest && !cycle_rises(model.setting, candidate - 1)) continue;

That shortcut is sound in ``close_stop``, where only samples are compared,
and wrong here, because the restart depends on the exact stop cycle. Cycle
144 was never a candidate. The choice for 143 with a restart one cycle
late matched the output, and lines 1161 to 1164 (1191 to 1194) then
compared the restart with stop cycle 143 and failed. With this setting
the failure comes whenever the crossing lands the stop on a cycle 5m + 4,
one cycle in five.
If the line is dropped, every stop cycle of the window is listed with its
own restart. A scratch copy of the bench without it passed
``test=tail_stop`` at every period below.

Stop for BIST in a long pulse
-----------------------------

The long pulse (P 4000, D 8, W 3800) falls at run cycle 238. Line 1610
(1640) requires the engine to be seen stopping at least 16 cycles before
the fall, and it takes ``cycle`` after ``wait_status`` returned, that is
the end of the ``STATUS`` read over the ring that first showed
``STOPPING``. The probe showed the real stop much earlier::

    [513103 ns, cycle 76973] MBIST_RUN in a long pulse
    PROBE 513126000 cycle 76976 BIST request in the core
    PROBE 513132000 cycle 76977 start_stop (ring 0, bist 1), run cycle c_s = 93, flush 238, start pin 0
    PROBE 513146000 cycle 76979 eps_tb.dut.u_part0.u_probe stopping, stop_count 0, lanes at run cycle 93

Update-DR came at run cycle 89. The request passed the two-flop
synchronizer, ``toggle_late`` and the BIST state register, and the engine
stopped at run cycle 93, 145 cycles before the fall. The fall therefore
reads the kernel while the engine stops, as the test intends. The read
that showed ``STOPPING`` ended 1,010 ns later, at run cycle 244. From the
start to that read takes about 1,550 to 1,630 ns at every period tried,
because only the 40 cycles before the request are counted in core cycles,
while the scan runs on ``tck`` and the reads on ``ring_clk``. The guard
allows 222 core cycles, which is 1,665 ns at 7.5 ns and only 1,480 ns at
6.666 ns. The interface gives the BIST stop no latency of its own (the
engine stops first, as for a ring stop), and the RTL takes 4 core cycles
from the ``run_toggle`` edge to ``start_stop``.

With the guard turned into a note in a scratch copy, ``test=mbist``
passed at 6.666 ns, with the stop resolved in run cycles 77 to 250, inside
the pulse, and all five BIST windows and fail flags correct. A scratch
copy with a pulse twice as long (P 8000, W 7800, fall at run cycle 488)
and the guard unchanged passed the guard at every period below.

A third assumption of the same kind holds at 6.666 ns by 0 cycles.
``TAP_CAPTURE_CYCLES`` (20, line 26) and ``TAP_CROSSING_CYCLES`` (34,
line 23) are 150 ns and about 250 ns at 7.5 ns. The ``MBIST_STATUS`` scan
that must capture before a March can end starts on the first ``tck`` edge
at which ``cycle + TAP_CAPTURE_CYCLES + 7`` reaches that limit (line 597,
627 after the patch). The allowance of 27 cycles must cover one ``tck``
period of waiting and three to the capture, 200 ns, so it is safe only
above about 7.4 ns. The first BIST window at 6.666 ns captured exactly at
its limit (cycle 39244), and at 6.65 ns it captured 2 cycles late::

    BENCH FAIL bench error: BIST after a stop at full rate: early capture at cycle 39316, after cycle 39314

A scratch copy with the 7 raised to 11 (and the 10 of line 594 to 14),
``TAP_CROSSING_CYCLES`` at 38 and the two changes above passed both runs
at every period below, and all 12 runs at 6.666 ns and at 7.5 ns. Raising
``TAP_CAPTURE_CYCLES`` itself does not work, because the scan after the
March (line 609) needs it as a lower bound of the capture delay.

Core period
-----------

Each run of the grade's bench was given ``+period_ns`` alone, with the
binary that sign-off built. The stop cycles come from the probe's own
build, whose runs match cycle for cycle. The ``mbist`` figure is the run
cycle at which the bench saw the engine stopping, and the last three come
from the scratch copy, where the guard only printed it.

.. list-table::
   :header-rows: 1

   * - Core period (ns)
     - ``tail_stop``
     - ``c_s``, W 18 restart
     - ``mbist``
     - ``c_s`` and seen, BIST in the long pulse
   * - 6.60
     - PASS
     - 145
     - FAIL, seen at 241
     - 87, 241
   * - 6.65
     - FAIL, expected 29552, got 29553
     - 144
     - FAIL, early capture 2 cycles late
     - not reached
   * - 6.666
     - FAIL, expected 29481, got 29482
     - 144
     - FAIL, seen at 244
     - 93, 244
   * - 6.70
     - PASS
     - 142
     - FAIL, seen at 232
     - 85, 232
   * - 6.80
     - PASS
     - 140
     - FAIL, seen at 239
     - 91, 239
   * - 7.0
     - PASS
     - 141
     - FAIL, seen at 233
     - 88, 233
   * - 7.2
     - PASS
     - 137
     - FAIL, seen at 226
     - 86, 226
   * - 7.3
     - PASS
     - 135
     - PASS
     - 82, 218
   * - 7.4
     - PASS
     - 132
     - PASS
     - 84, 220
   * - 7.5
     - PASS
     - 131
     - PASS
     - 83, 217

At every period the held start was accepted exactly at run cycle
``c_s`` + 3, as the rule gives for W 18. ``tail_stop`` fails at 6.65 and
6.666 ns only, where ``c_s`` is 144. The restart with W 8 stopped at run
cycle 144 too at 6.666 ns and passed, because every cycle of its setting
holds a rising edge.

.. list-table::
   :header-rows: 1

   * - Bench
     - 6.666 ns
     - 7.5 ns
   * - Release 1.1
     - 10 of 12 runs pass
     - 12 of 12 runs pass
   * - Scratch copy with the three changes
     - 12 of 12 runs pass
     - 12 of 12 runs pass

Not checked
-----------

The bench and the RTL are unchanged, and the scratch copies, the probe
and the period sweep are not kept in the repository. The two failing runs
at 6.666 ns were repeated in the team's simulator with the same probe and
gave the same cycles and messages. The top configuration and gate-level
simulation were not run. Sign-off's bench check adds ``+period_ns=6.666``
after the run's own, and the sweep passed one ``+period_ns`` alone. Every
run used the simulator seed that sign-off gives (1), and no other seed was
tried.
