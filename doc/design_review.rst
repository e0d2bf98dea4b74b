Riomar-EPS design review
========================

Before design work the plan was checked by working concrete cases through
it by hand. The cases covered settings at their limits, mode and reset
changes, area and pin counts against the floorplan, and timing and power
budgets across the hierarchy. Every fault that could be shown with a
failing case is listed below with its fix and the run that covers it. Rows
R1 to R11 come from the first review of the plan and S1 to S5 from a second
reading. Rows S6 to S11 come from checking ``doc/interface.rst`` against the
plan and the RTL; their fixes are now part of the interface.

Testbench runs are named by their ``+test=`` plusarg. "Passes" means that
every run of the testbench passed in the sign-off command at commit
``b990d33``, with the case in the named run. Layout rows name the run
record or script that covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With sample n owning the edges in [n, n + 1), a rise at exactly
       D = 3.0 (level already high) and one at D = 3.0 + 2^-12 (level still
       low) read the same kernel word, so one of them came out as a
       full-amplitude spike or an unfiltered step. Tap 0 carried no shape.
     - serious
     - A sample at time n owns the edges in (n - 1, n], its naive level is
       the pulse state at n, and the phase is the time since the edge.
     - ``test=edges`` (edges on, just before and just after sample instants,
       falls at integer fall times), ``test=random``. Passes.
   * - R2
     - With P = 37.25, D = 37.0 and W = 10.0, samples 0 to 9 after a start
       were high, the tail of a pulse that never began, with an unfiltered
       step. A restart while high dropped the level without a falling residual.
     - serious
     - Lanes stay low and ignore falls until armed. A start while running
       is ignored and counted. A stop lets the pulse in flight finish.
     - ``test=tail_stop`` (D + W > P, start while running, stop in
       mid-pulse). Passes.
   * - R3
     - A commit from P = 1000 to P = 16 + 2^-12 while running left lanes at
       t = 999, above the new period, for about four million cycles. A
       start during the phase set-up mixed old and new start phases across
       partitions. Kernel writes had no stopped state to wait for at full
       rate.
     - serious
     - Double-buffered configuration in every partition, swapped for all 16
       lanes at the first start after ready. Busy from commit to ready.
       Kernel writes only while stopped.
     - ``test=commit`` (commit while running, start at every cycle offset of
       the set-up), ``test=reload`` (kernel write while running refused).
       Passes.
   * - R4
     - After MBIST_RUN the TAP's request toggle is 1. A lone ``trst_n``
       returned it to 0, the core took that as a new request, and BIST
       overwrote all 16 kernels. A lone ``ring_rst_n`` after an odd number
       of commits committed the reset values, and a lone ``rst_n`` raised a
       false status event.
     - serious
     - Each reset is synchronized into the partner domain. While either
       side is in reset the receiver's reference follows the sender and
       the sender refuses requests. Reset values form a legal setting.
     - ``test=resets`` (each reset alone in mid-traffic, an access in the
       first cycle after each reset, and a lone ``trst_n`` and a lone
       ``rst_n`` after a whole BIST run, ``runs/faults-01.rst``). Passes.
   * - R5
     - With MBIST_RUN at full rate, lanes drove A_MEN in the cycle before
       A_BIST_EN rose, which the SRAM datasheet forbids, and after BIST the
       engine ran on the last March background as its kernel.
     - serious
     - BIST stops the engine first, and functional reads end two cycles
       before A_BIST_EN rises. BIST clears kernel valid, so starts are
       refused until a reload. A core reset clears the enables before
       A_BIST_EN falls.
     - ``test=mbist`` (MBIST_RUN at full rate) and the assertion in
       ``eps_kernel_ram`` that no SRAM operation lies within one cycle of an
       A_BIST_EN change. Passes.
   * - R6
     - A 160 um centre column had to hold the top's 14,000 cells (about
       240,000 um2 against 203,000 um2) and about 450 vertical nets against
       about 400 usable tracks.
     - serious
     - Control logic moved to the south strip. The column is about 300 um
       wide, sized from a track count at the die centre, and the outline is
       about 3560 x 1780 um.
     - Track count in ``doc/plan.rst``, 449 nets counted from the
       synthesized top. Global route of the placed top overflowed 2 to 3
       gcell edges by one track, all in the column with free tracks
       (``runs/riomar_eps-place-01.rst``).
   * - R7
     - ``tdo`` launched on the falling edge of the 50 ns ``tck`` with a
       25 ns output delay to the next rising edge leaves -0.22 ns before
       clock-to-output, about -0.9 ns of slack at every corner.
     - serious
     - ``tdo`` stays on the falling edge as IEEE 1149.1 requires, and its
       half-period output delay is counted from that edge
       (``-clock_fall``), with the reason beside the constraint.
     - Sign-off timing of ``tdo`` in every mode and corner: output setup
       +23.25 ns and output hold +1.19 ns at the slow corner, +24.23 ns
       and +0.39 ns at the fast one (``runs/riomar_eps-signoff-01.rst``).
   * - R8
     - In scan shift every SRAM control flop shifts random data while the
       SRAM clocks run, so A_BIST_EN toggles next to operations on both
       ports in every cycle.
     - moderate
     - Memory enables and A_BIST_EN are held low while ``test_mode`` is
       high. BIST runs with ``test_mode`` low, and ``test_mode`` clears
       kernel valid.
     - Scan shift simulation through every chain of the final netlists
       (``make scan-shift``): 2 and 8 chains return their pattern. The
       ``eps_kernel_ram`` assertion is not part of a netlist simulation,
       so the enables held low in shift are shown by the RTL alone.
   * - R9
     - SRAM input hold at the slow corner is 0.76 to 1.1 ns against 0.27 to
       0.39 ns of clock-to-output in the driving flops. About 2,400 pins
       would need delay cells, 600 to 1,200 cells per partition that were
       in no budget.
     - moderate
     - Bit masks tied high. Hold is met by an earlier SRAM clock branch
       within the skew target, or by delay cells counted in the cell
       budget.
     - Hold at slow and fast after the clock tree, and the cell count by
       class: the partition meets hold at +0.061 ns (fast) with 420 hold
       cells in its 18,242 (``runs/eps_part-signoff-01.rst``).
   * - R10
     - Crossbar registers balanced to the partition clock pins were about
       1 ns early against the partition registers behind their own trees,
       which gave a flat skew of about 1 ns and hold misses on every
       ``spill_in`` bit.
     - moderate
     - Top registers are balanced against the partition register arrival
       taken from the partition timing views.
     - Flat skew and insertion script over both levels, and flat hold
       (``make clock-tree``, ``make flat-timing``). Flat over 9,107 clock
       pins the insertion is 3.157 ns and the skew 0.351 ns at the slow
       corner, 1.400 ns and 0.177 ns at the fast one, and flat hold is met
       in every mode (+0.061 ns). The DAC bus counts from the clock pin in
       every mode, so it needs no hold padding against the flat mean
       register clock (``runs/riomar_eps-signoff-03.rst``).
   * - R11
     - Spares placed only in logic regions left decap-only rows of the
       south strip up to 1,200 um from a spare group, against the 150 um
       rule.
     - moderate
     - Spare grid over every row region of both levels, pitch at most
       200 um.
     - Spare-distance script over every standard cell of each level:
       farthest 120.7 um in the partition and 127.0 um at the top
       (``runs/eps_part-route-01.rst``, ``runs/riomar_eps-spares-01.rst``).
   * - S1
     - With P = 16, W = 8 and D = 12, lanes 0 to 11 hold folded time 0 to
       11 for ever and never reached the delay. Lanes 0 to 3 carry samples
       16 to 19 of every pulse and stayed low, so each pulse was cut to
       four samples and ended in an unfiltered step.
     - serious
     - Arming follows the unfolded sample number, so sample n is armed
       when n >= D. Note that the step is 0 here, so no lane ever sees its
       time wrap, and arming cannot wait for a wrap.
     - ``test=arming``. Passes.
   * - S2
     - With P = 16, W = 8 and D = 4, a stop suppressed the rising edges,
       but the lanes' naive levels still rose with the next period, which
       gave an extra pulse with an unfiltered rise.
     - serious
     - After a stop at sample n_s, sample n keeps its level and edges only
       for a pulse that rose before the stop (r >= n - n_s + 1).
     - ``test=tail_stop``. Passes.
   * - S3
     - New level and amplitude were applied to samples still in the
       pipeline. ``dac_data`` jumped about 8 cycles before sample 0, and a
       quick restart scaled the old pulse's tail.
     - moderate
     - The swap strobe travels with sample 0 and replaces the amplitude at
       E10 and the level at E11.
     - ``test=commit``, ``test=tail_stop``. Passes.
   * - S4
     - A start could be accepted halfway through a kernel reload, so the
       engine ran on a table of old and new words.
     - serious
     - Kernel valid is cleared at the first accepted kernel write.
     - ``test=reload``. Passes.
   * - S5
     - After a core reset the four identical partitions held identical
       start phases, and a start without a commit left the DAC stuck high.
     - serious
     - Phase set-up runs on the reset setting after every core reset, and
       starts are refused until ready. Each partition gets its index on
       tied pins (``cfg_part``).
     - ``test=reset_start``. Passes.
   * - S6
     - The interface passes every ring byte on one ``ring_clk`` cycle later,
       but the served and refused bits sit in the header. Whether a frame
       is served or refused is known only at its sixth byte, because an
       illegal commit needs the address byte and a frame cut after its
       third byte must not be served. By then the header has already left
       the node.
     - serious
     - The node holds every byte for one frame (six ``ring_clk`` cycles) and
       sets both bits as the header leaves, as ``eps_ring_node`` does. The
       interface states the delay by edges.
     - An illegal commit and a frame cut after its third byte, checked at
       ``ring_out_data``. Passes.
   * - S7
     - A start and the first kernel write are decided in the same core
       cycle. The start sees kernel valid still set and is accepted, and
       the write then reaches single-port SRAMs that the lanes read in
       every cycle, so the run begins on a half-written table. The
       interface has no row for this meeting.
     - moderate
     - The start wins and the kernel write is refused (``ERROR[1]``), as
       ``eps_start`` decides it. The interface has the row.
     - ``test=reload``, start in the cycle of the first kernel write. Passes.
   * - S8
     - ``CONTROL.set kernel valid`` is performed while a BIST run is active,
       after the run has cleared kernel valid. Valid then reads 1 with a
       March background in all 16 SRAMs, and the next start runs on it (the
       R5 failure by another route). The interface does not say what such
       a set does.
     - moderate
     - Kernel valid is held clear for the whole run, including the wait
       for the engine to stop, as ``eps_start`` does. The interface has
       the row "set kernel valid during BIST does nothing".
     - ``test=mbist``, a set of kernel valid during the run. Passes.
   * - S9
     - A ``KERNEL_HIGH`` write that the core refuses because the engine
       runs still advances ``KERNEL_ADDR`` in ``eps_ring_node``, while one
       refused in the node does not. The interface only says that the
       address increments, so a bench cannot predict the address after a
       refused write.
     - minor
     - The interface states that ``KERNEL_ADDR`` increments on every
       kernel write sent to the core, refused there or not, and not on one
       refused in the node. After ``ERROR[1]`` software writes
       ``KERNEL_ADDR`` again.
     - ``test=reload``, a kernel write while running followed by a
       reload. Passes.
   * - S10
     - The commit number is 8 bits, so the 256th commit carries number 0,
       which is also the number of the ready event after a core reset. A
       lone ``rst_n`` that drops that commit leaves busy clear and the
       ready number equal to the commit number, so software takes the
       reset setting for its own.
     - minor
     - Commit numbers run from 1 to 255 and skip 0, and the interface gives
       0 as the ready number after a core reset.
     - ``test=resets``, ``rst_n`` during the 256th commit. Passes.
   * - S11
     - ``start`` is high for 16 core cycles while the engine runs, which
       gives 16 ignored starts in 120 ns. A crossing that carries one event
       per handshake into the 40 ns ``ring_clk`` domain passes at most three
       of them in that time, and ``START_IGNORED`` loses the rest.
     - moderate
     - The core keeps a count of ignored starts not yet passed on, and each
       handshake carries the whole count (``doc/plan.rst``). Starts still in
       the crossing when ``START_IGNORED`` is cleared are counted after the
       clear (``doc/interface.rst``).
     - ``test=random``, bursts of starts while running, read after the
       crossing drains. Passes.

Metal-only change of release 1.1
--------------------------------

The change request of release 1.1 (``doc/plan.rst``) was read against the
released design before work began, with cases worked by hand. Each finding
below was checked against the design and the sign-off command's
documentation, and the request was fixed before the work started. The runs
named are those of ``runs/eco-signoff-01.rst`` and ``runs/eco-bench-01.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The frozen table listed each used spare under ``except``. A spare
       reconnected in place changes no base layer, placement, pin or
       outline, so the entry matches no change and the frozen check fails
       it. Renamed instead, the spare counts as removed and added and
       breaks the goals of no cell added or removed.
     - serious
     - Spares keep their names. The frozen table has no ``except``, and
       the goals hold cells added, removed and moved at 0.
     - ECO sign-off: frozen 6 of 6 (0 changes each), goals ``cells_added``,
       ``cells_removed`` and ``cells_moved`` 0, ``nets_rerouted`` 32 of at
       most 32.
   * - E2
     - Antenna repair inserts diodes. Every free site holds decap and no
       spare group holds a diode, so a diode displaces a decap and adds a
       cell, failing frozen placement and base layers.
     - serious
     - No diode. The router meets the rule with its own wiring, and the
       route stage checks the antennas of the result.
     - Route check (antenna violations 0), ECO sign-off antenna and frozen
       ``base_layers``.
   * - E3
     - An incremental detailed route moves untouched wires and the clock
       trunks, which meet at the foot of the column where the change lies.
       A moved trunk shifts partition registers against hold pads that a
       metal-only change cannot redo.
     - serious
     - Only the changed nets are routed, in a session that holds every
       other net as special wiring, and their wires are spliced in. The
       frozen table keeps ``clock_tree``, and a goal bounds the nets
       rerouted.
     - ``untouched_nets.rpt`` (10,974 nets identical to 1.0), frozen
       ``clock_tree``, flat timing and clock-tree checks on the changed
       layout.
   * - E4
     - The released spare check fails on any used spare, whose inputs are
       no longer tied. Counted per cell type, some cells lie over 150 um
       from the next flop.
     - serious
     - The 1.0 check stays. The change has its own check, which counts
       reach only to groups that keep an unused cell, checks ties on
       unused cells only and reports the reach of each cell type.
     - ``make eco-spares`` and its four planted faults
       (``make eco-spares-faults``).
   * - E5
     - A software-start register built from a spare flop, which has no
       scan pins, leaves a register outside the chains of a full-scan
       design.
     - serious
     - No flop and no synchronizer from spares. The request is the ring
       node's fourth request kind, carried by the existing qualified
       crossing and decoded in the cycle it arrives.
     - Scan shift through every chain of the changed netlist, the ECO
       sign-off crossings check, ``test=software_start``.
   * - E6
     - The bench plan left out a ring reset while a software start is in
       flight, a start in the first cycles after each reset, and a pin
       start and a software start in the same cycle.
     - minor
     - All three are in ``test=software_start``, and the interface gives
       each outcome.
     - ``test=software_start``. Passes.
   * - E7
     - The change's ``--release`` run needs its own row in
       ``runs/signoff.csv``, or the record check fails.
     - minor
     - The ECO configuration was run with ``--record`` and its rows are
       committed.
     - ``runs/signoff.csv``, rows ``riomar_eps_eco``.

2.4 GS/s grade (release 1.2)
----------------------------

The plan of the 2.4 GS/s grade (``doc/plan.rst``) was read against the
released design before work began, with cases worked by hand. Each finding
below was checked against the released records, and the plan was fixed
before the work started. The IDs of this table are those of the grade's
review and are separate from the rows S1 to S11 above. The runs named are
``runs/grade-baseline-01.rst``, ``runs/grade-signoff-01.rst`` and
``runs/grade-checks-01.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The top's TopMetal2 straps are its supply pins, drawn to the die
       edges, so a stronger grid changes those pins and breaks "the same
       pins as 1.1". Kept as drawn, the top's ``VSS`` drop at 150 MHz is
       about 1.067% x 1.125 = 1.20%, over the top's share of 1.1%.
     - serious
     - The abstract rule is stated: the outline and every signal pin as in
       1.1, every 1.1 supply pin shape inside a supply pin shape of the
       same net and layer, the ten taps unchanged. The TopMetal2 straps
       widen from 14 to 15 um about their centrelines, the widest whose
       channel strap still covers 1.1's, and the top's TopMetal1 straps,
       which are no pins, from 12 to 16 um.
     - ``make abstract-check``: 270 of 270 signal pins identical, 137 of
       137 supply shapes covered, 10 of 10 taps; both planted faults
       caught. Top IR 0.850% / 0.989%, after the wider TopMetal2 straps
       alone gave 1.155% (``runs/grade-ir-01.rst``).
   * - S2
     - The fill bound leaves +22.5 ps (partition accumulator), +30.9 ps
       (top ``cfg_data``) and +47.9 ps (DAC bus) at 7.5 ns, and each path
       loses 0.834 ns at 6.666 ns, about -0.8 ns.
     - serious
     - The grade's fill keeps 2 um away from the nets of every path whose
       slack does not cover its bound, chosen by ``flow/grade/fill_nets.py``
       from the grade's own fill-bound screens, and from the clock trunk,
       the DAC bank's clock tap and the bank's outputs. Densities stay
       within the kit's rules.
     - The fill bound on the grade at every level and flat: PASS, least
       +14.2 ps with 530 partition and 590 top nets kept clear. DRC with
       density clean in both sign-off runs.
   * - S3
     - The partition's worst path at 7.5 ns is ``rst_n`` to the lane clock
       gates with 4.5 ns on the top side, -0.033 ns at 6.666 ns. The lane
       accumulator goes from +0.833 to -0.001 ns and the residual sum from
       +0.845 to +0.011 ns.
     - serious
     - ``rst_n`` takes 3.6 ns on the top side. The layout at 6.666 ns closes
       the accumulator and the residual sum with no RTL change, so the only
       RTL change of the grade is an assertion, and equivalence proves its
       logic equal to 1.1's.
     - Partition sign-off: setup +0.654 ns, ``rst_n`` recovery
       +0.763 ns; flat setup +0.634 ns; ``make equiv-grade``
       EQUIVALENT.
   * - S4
     - The DAC bank is already the earliest sink (2.807 ns flat at slow). It
       must arrive by 3.746 - 1.266 = 2.48 ns, and the skew target needs it
       at or after 3.161 - 0.7 = 2.461 ns, a window of 19 ps.
     - moderate
     - The window is a stated rule at slow and fast: every sink arrives no
       earlier than the latest less 0.7 ns. The layout at 6.666 ns buffers
       the bank's outputs, which shortens the launch to about 0.78 ns, and
       the bank's tap is padded to arrive up to 0.25 ns ahead of the
       partition registers.
     - Flat clock tree: skew 0.347 ns slow, 0.282 ns typical, 0.224 ns
       fast. ``dac_data`` setup +0.634 ns; the clocks check holds the DAC
       bank 0.108 ns from the mean of the port registers.
   * - S5
     - The SRAM's clock-to-output is 5.29 to 5.31 ns at the built load, its
       input hold up to 1.38 ns at extreme clock slew, and the enables need
       up to 0.97 ns of setup at slow, which an early SRAM clock spends.
     - minor
     - Figures corrected in the plan. The read path is no gap.
     - Partition sign-off: hold +0.101 ns at fast, +0.324 ns at slow at
       the SRAM's ``A_DIN``; setup +0.654 ns.
   * - S6
     - The top settings shared by 1.0 and 1.1 declare the partition macro
       without a report, and included files cannot override each other, so
       a grade configuration that includes them cannot point its levels
       check at the grade's partition run.
     - minor
     - Each top configuration declares its own partition macro, and the
       grade's names the grade's partition views and its run as the
       ``report``.
     - The grade's top sign-off, ``levels``, which reads
       ``build/signoff/eps_part_2g4/report.json`` (passed in
       ``runs/signoff-chains-01.rst``).

Testbench at other core periods
-------------------------------

This fault was found when the testbench of release 1.1 ran at the grade's
period, after that release, and the correction was read against the
interface in the same way before the bench was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - The bench's timing assumptions held at 7.5 ns only. At 6.666 ns a
       restart after a stop at run cycle 144 (W 18) had no candidate,
       since the list left out every stop cycle after a cycle with no
       rising edge. The ``STATUS`` read that shows a BIST stop takes about
       1.6 us at any period against a guard of 222 core cycles. The TAP
       capture allowances were core-cycle counts that stand for ``tck``
       periods, and the early capture passed its limit at 6.65 ns. A
       ``clk`` edge in the same instant as a ring edge was counted by
       simulator order, which failed ``test=software_start`` at 6.89 ns.
     - serious
     - The bench reads the run's core period and counts every time on
       ``ring_clk`` or ``tck`` from those clocks' periods. The restart
       lists every stop cycle, the BIST stop uses a pulse derived from the
       ring and TAP times, and edges of the same instant are counted on
       the side the logic sees them. Four planted faults fail the
       corrected checks at 6.666 and 7.5 ns.
     - ``runs/grade-bench-02.rst`` (sweep of every run at ten periods
       from 6.60 to 7.6 ns and from random starts, planted faults);
       ``runs/signoff-chains-01.rst`` (both grade levels with the release
       bars).
