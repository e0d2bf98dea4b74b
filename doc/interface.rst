Riomar-EPS interface
====================

Riomar-EPS turns one programmed pulse into 16 band-limited 14-bit samples per
core cycle for the 2.133 GS/s DAC. This page gives everything that is seen at
the ports and in the registers: the ports of the top and of the partition, the
sample arithmetic, the register ring, the TAP, the memory BIST, the resets, and
the outcome wherever two requests meet. It is written so that you can verify
the design from it alone.

This page describes release 1.1.1 and the 2.4 GS/s grade's release 1.2.1,
whose only difference here is the core clock. Releases 1.1 and 1.2 differ in
three places: ``STATUS[1]`` can read 1 while ``STATUS[0]`` is set,
``STATUS[3:2]`` can read running for one ``ring_clk`` cycle at the end of a
stop, and a start ignored on the third ``clk`` edge after ``rst_n`` rises, or
held in the core during a ring reset, is not counted. Release 1.0 differs in
those three places and in three more: its ``CONTROL`` register has no start
bit, its ``ID`` reads ``0x45505301``, and its ``IDCODE`` captures
``0x0E550001``.

Top-level ports
---------------

All inputs are sampled and all outputs launched on the rising edge of their
clock, except ``tdo`` (falling edge of ``tck``).

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 133.33 MHz (7.5 ns)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``start``
     - in
     - ``clk``
     - Start strobe, one cycle high
   * - ``dac_data[223:0]``
     - out
     - ``clk``
     - Samples, lane k at ``dac_data[14k+13:14k]``, registered
   * - ``ring_clk``
     - in
     - 
     - Register ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - ``ring_clk``
     - Ring bytes from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - ``ring_clk``
     - Ring bytes to the next node, registered
   * - ``tck``
     - in
     - 
     - TAP clock, 20 MHz
   * - ``trst_n``
     - in
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - TAP mode select and data in
   * - ``tdo``
     - out
     - ``tck`` fall
     - TAP data out
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 
     - Test mode: reset synchronizers bypassed, memories disabled
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``
     - Scan chains (stitched in the layout, ``scan_out`` is 0 in the RTL)

``clk``, ``ring_clk`` and ``tck`` are asynchronous to each other.

Partition ports
---------------

``eps_part`` serves four lanes. Every port except clock, reset and scan is
registered inside the partition. ``T`` is ``KERNEL_TAPS`` and ``R`` is the
residual width, ``64 / T`` rounded down (``eps_pkg``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the top's synchronized core reset
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 
     - Test ports, two chains
   * - ``cfg_part[1:0]``
     - in
     - Partition index, tied at the top (``u_partP`` gets P)
   * - ``cfg_write``, ``cfg_addr[3:0]``, ``cfg_data[35:0]``
     - in
     - Configuration bus write
   * - ``start_go``
     - in
     - One cycle: replace the active set by the pending set and load every lane
   * - ``start_stop``
     - in
     - One cycle: stop, with pulses in flight finished
   * - ``spill_out[(T-1)(R+2)-1:0]``
     - out
     - Partial sums for local positions 4 to T+2, ``R+2`` bits each, position 4 lowest
   * - ``spill_in[4(R+3)-1:0]``
     - in
     - Returned foreign sums for the four own lanes, ``R+3`` bits each, lane 0 lowest
   * - ``sample_out[55:0]``
     - out
     - Samples of the four lanes, 14 bits each, lane 0 lowest
   * - ``bist_enable``
     - in
     - Level: the SRAMs' BIST port is selected
   * - ``bist_write``, ``bist_read``, ``bist_addr[7:0]``
     - in
     - One BIST operation per cycle on all four SRAMs
   * - ``bist_data[1:0]``, ``bist_invert``
     - in
     - Data background (0: all zeros, 1: ``0x55..``, 2: ``0x33..``, 3: ``0x0F..``) and its inversion
   * - ``bist_clear``
     - in
     - Clears the fail flags
   * - ``bist_fail[3:0]``
     - out
     - Sticky fail flag of each SRAM, lane order

Configuration bus
~~~~~~~~~~~~~~~~~

A write with ``cfg_write`` high stores ``cfg_data`` in the pending register at
``cfg_addr``. Kernel words go to all four SRAMs of the partition.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Addr
     - Register
     - Content
   * - 0
     - ``PERIOD``
     - Period P, Q24.12
   * - 1
     - ``STEP``
     - S = 16 mod P, Q24.12
   * - 2
     - ``DELAY``
     - Delay D, Q24.12
   * - 3
     - ``FALL``
     - Fall time F = (D + W) mod P, Q24.12
   * - 4
     - ``WIDTH``
     - Width W, Q24.12
   * - 5 to 8
     - ``PHASE0`` to ``PHASE3``
     - Start phase of local lane 0 to 3, (4p + j) mod P
   * - 9
     - ``OUTPUT``
     - ``[13:0]`` level, ``[28:14]`` amplitude, ``[30:29]`` rise shape, ``[32:31]`` fall shape
   * - 10
     - ``KERNEL_ADDR``
     - ``[7:0]`` kernel word address
   * - 11
     - ``KERNEL_LOW``
     - ``[31:0]`` low half of a kernel word
   * - 12
     - ``KERNEL_HIGH``
     - ``[31:0]`` high half; the write stores ``{HIGH, LOW}`` at ``KERNEL_ADDR`` in all four SRAMs

Overlap crossbar
~~~~~~~~~~~~~~~~

Local position ``4 + m`` of partition ``p`` is global lane ``4p + 4 + m``. The
top adds every partition's spill into the partition that owns the lane; a
lane past 15 wraps to lane ``- 16`` of the next cycle. So ``spill_in`` of
partition ``q``, lane ``j``, in cycle ``c`` is the sum of the spill of
partitions ``q - 1`` and ``q - 2`` for that lane, where spill from partitions
2 and 3 past lane 15 is that of cycle ``c - 1``.

Samples
-------

Number formats
~~~~~~~~~~~~~~

Period P, delay D and width W are unsigned Q24.12 sample counts (36 bits).
A setting is legal when P is at least 2.0, W at least 1.0, P - W at least 1.0,
and D below P. Level is an unsigned 14-bit DAC code and amplitude a signed
15-bit code. The reset setting is P = 16.0, W = 8.0, D = 0, level 0, amplitude
8192, rise and fall shape 0.

Pulse and edges
~~~~~~~~~~~~~~~

After a start, sample ``n = 16c + k`` (cycle ``c``, lane ``k``) stands at time
``n``. The pulse rises at ``D + mP`` and falls at ``D + W + mP`` for every
``m >= 0``. Lane state is kept modulo P: ``t = n mod P``, ``r = (t - D) mod P``
(time since the last rise) and ``f = (t - F) mod P`` (time since the last
fall). All of these are exact in Q24.12.

A sample at time ``n`` owns the edges in ``(n - 1, n]``. Sample ``n``

* is armed when ``n >= D``; before that its level is low and it owns no edge,
  so a setting with D + W beyond P emits no tail of a pulse that never began;
* owns a rising edge when armed and ``r < 1``, and a falling edge when armed
  and ``f < 1``;
* has naive level 1 when armed and ``r < W``, else 0;
* gives its edge the phase ``floor(64 x r)`` (rising) or ``floor(64 x f)``
  (falling), that is bits ``[11:6]`` of ``r`` or ``f``.

Arming follows the unfolded sample number ``n``, not the folded time ``t``: with
P = 16, W = 8 and D = 12, lanes 0 to 3 hold time 0 to 3 for ever, yet from the
second cycle on they are armed and carry samples 16 to 19 of the pulse.

Kernel and sums
~~~~~~~~~~~~~~~

The kernel table has 256 words of 64 bits at address ``{shape[1:0],
phase[5:0]}``. Tap ``j`` (0 to T - 1) of a word is the signed R-bit field
``word[R j + R - 1 : R j]`` and applies to sample ``s + j``, where ``s`` owns
the edge. A rising edge adds its taps, read with the rise shape; a falling
edge subtracts its taps, read with the fall shape. With ``U = 2^(R-1)`` (512
at the six taps chosen, 128 at eight), sample ``n`` is::

    total  = U x naive(n) + sum of the taps that apply to n
    scaled = (total x amplitude) >>> (R - 1)        (arithmetic, rounds down)
    sample = min(max(level + scaled, 0), 16383)

The table that the testbench loads is ``tests/cases/kernel_tapsT.memh``,
written by ``model/kernel_table.py``.

Start and stop
~~~~~~~~~~~~~~

The engine is stopped after reset and then emits ``level`` on every lane. A
``start`` is accepted only when the engine is stopped, the pending set is
ready, the kernel is valid and no BIST run is active; any other ``start`` is
ignored and counted in ``START_IGNORED``. An accepted start replaces the active
set by the pending set for all 16 lanes at once and begins sample 0.

Software can start the engine too, by writing ``CONTROL`` with bit 2 set
over the ring (see Software start). Such a request acts as one cycle of
``start`` in the core and follows the same rules.

``start`` is sampled on a rising edge of ``clk``. Sample 0 of the new run
appears on ``dac_data`` after the twelfth rising edge that follows, so the
start-to-first-sample latency is 12 cycles, and every sample of one cycle
appears together. Samples on ``dac_data`` before sample 0 use the old level and
amplitude; samples from sample 0 on use the new ones.

A stop (``CONTROL.stop`` over the ring, or a BIST run) takes effect at the
first lane of some cycle ``c_s``, sample ``n_s = 16 c_s``. From then on only
pulses that rose on a sample before ``n_s`` are kept: sample ``n >= n_s`` keeps
its naive level and edges only when ``r >= n - n_s + 1``. The engine is idle in
the first cycle ``c`` with ``16 (c - c_s) >= W``, and stopped one cycle later,
when the last residuals have been added. A stop while the engine is stopped
or stopping does nothing. A stop taken by the core on ``clk`` edge x (the
window is given under Software start) acts from ``c_s = x - e0``, where e0 is
the edge that sampled the run's start, so from the cycle that a start taken
on edge x would begin. A BIST run stops the engine in the same way, with x
the edge on which the core sets BIST active.

Register ring
-------------

Frames
~~~~~~

A frame is six bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid``
high: a header, a register address and four data bytes, least significant
first. A byte sampled on ``ring_in_data`` at a rising edge of ``ring_clk`` is
on ``ring_out_data`` for the next node to sample at the sixth rising edge
after it (it changes on the fifth), so that the node can rewrite the header
once the whole frame is in. A frame whose valid drops before its sixth byte is passed on but not
served. After ``ring_rst_n`` rises, the node drops every byte until
``ring_in_valid`` has been low on a rising edge, counting from the second edge
after the rise, so a frame cut by the reset and every frame behind it with no
idle byte are lost. Header bits:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - ``[7:4]``
     - Node address; this node is 5
   * - ``[3]``
     - 1 for a write, 0 for a read
   * - ``[2]``
     - Served: set by the node that served the frame; a frame with it set is only passed on
   * - ``[1]``
     - Refused: set with served when the node refused the write
   * - ``[0]``
     - 0

A served read carries the register value in its data bytes; a served write
carries the written data unchanged. The value read is the one the register
held when the address byte arrived.

Registers
~~~~~~~~~

All registers are 32 bits; unused bits read 0. Write-only registers and
unused addresses read 0. A write to ``ID``, ``STATUS`` or an unused address is
served, not refused, and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Addr
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - R
     - ``0x45505302``
   * - 0x01, 0x02
     - ``PERIOD_LOW``, ``PERIOD_HIGH``
     - RW
     - Shadow period bits ``[31:0]`` and ``[35:32]``
   * - 0x03, 0x04
     - ``DELAY_LOW``, ``DELAY_HIGH``
     - RW
     - Shadow delay
   * - 0x05, 0x06
     - ``WIDTH_LOW``, ``WIDTH_HIGH``
     - RW
     - Shadow width
   * - 0x07
     - ``LEVEL``
     - RW
     - ``[13:0]`` shadow level
   * - 0x08
     - ``AMPLITUDE``
     - RW
     - ``[14:0]`` shadow amplitude
   * - 0x09
     - ``SHAPE``
     - RW
     - ``[1:0]`` rise shape, ``[3:2]`` fall shape
   * - 0x0A
     - ``COMMIT``
     - W
     - Any write commits the shadow registers
   * - 0x0B
     - ``CONTROL``
     - W
     - ``[0]`` stop, ``[1]`` set kernel valid, ``[2]`` start; a write with bits ``[2:0]`` all 0 is no request and is never refused
   * - 0x0C
     - ``STATUS``
     - R
     - See below
   * - 0x0D
     - ``START_IGNORED``
     - RW
     - ``[15:0]`` ignored starts, saturating; any write clears it. The node adds one ignored start per
       ``ring_clk`` cycle, so the count can lag the starts by about 0.5 us plus 40 ns for each start not
       yet counted. A core reset can lose the ignored starts that have not yet crossed to the node. A
       ring reset loses those that the node has not yet counted, except starts still held in the core,
       which are counted after it
   * - 0x0E
     - ``KERNEL_ADDR``
     - RW
     - ``[7:0]`` next kernel word address
   * - 0x0F
     - ``KERNEL_LOW``
     - RW
     - Low half of the next kernel word
   * - 0x10
     - ``KERNEL_HIGH``
     - W
     - Writes ``{KERNEL_HIGH, KERNEL_LOW}`` at ``KERNEL_ADDR`` in all 16 SRAMs. ``KERNEL_ADDR`` increments when the node sends the write, also if the core then refuses it, and not when the node refuses it
   * - 0x11
     - ``ERROR``
     - RW
     - Sticky error flags; writing 1 clears a flag. A flag set in the cycle of its clear stays set

Reset values are those of the reset setting; ``KERNEL_ADDR``, ``KERNEL_LOW``,
``START_IGNORED`` and ``ERROR`` reset to 0.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - ``[0]``
     - busy: a commit was sent and its ready event has not returned
   * - ``[1]``
     - ready: the pending set holds the last commit (or the reset setting)
   * - ``[2]``
     - running: the engine is running or stopping
   * - ``[3]``
     - stopping
   * - ``[4]``
     - kernel valid
   * - ``[5]``
     - BIST active
   * - ``[6]``
     - core in reset
   * - ``[7]``
     - a request to the core is in flight
   * - ``[15:8]``
     - commit sequence number of the last commit sent (1 to 255, wrapping past 0)
   * - ``[23:16]``
     - sequence number of the last ready event, 0 after a core or ring reset. After a ring reset it
       can show a commit sent before the reset

Bits 4 and 5, and bit 1 while bit 0 is clear, follow the core within one
``clk`` cycle and three ``ring_clk`` cycles, and bits 2 and 3 within two
``clk`` cycles and three ``ring_clk`` cycles. Bit 1 reads 0 while bit 0 is
set. Bit 6 is set within three ``ring_clk`` cycles of ``rst_n`` falling. It
clears within five ``clk`` cycles and four ``ring_clk`` cycles of ``rst_n``
rising, or of three ``ring_clk`` cycles after the fall if that is later.

.. list-table:: ``ERROR``
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Set when
   * - ``[0]``
     - a commit of an illegal setting was refused
   * - ``[1]``
     - a kernel write was refused because the engine was not stopped or BIST was active
   * - ``[2]``
     - a commit, control or kernel write was refused because the core was in reset or a request was in flight

Requests to the core
~~~~~~~~~~~~~~~~~~~~

Commits, controls, software starts and kernel writes are requests. The node holds one request
at a time and copies what it carries, so the shadow registers can be written
again at once. The core takes every request in the window given for a
software start (see Software start). A request meets these outcomes:

* A commit of an illegal setting is refused in the node (``ERROR[0]``, frame
  refused) and sends nothing.
* A request while the core is in reset or while another request is in flight
  is refused (``ERROR[2]``, frame refused). With L the ``ring_clk`` edge that
  takes a request's last byte, ``STATUS[7]`` is set on edge L + 1 and clears
  on edge L + 5 for a commit or control, so a frame sent right behind it with
  no idle byte is served. For a kernel write it clears by edge L + 6, or later
  while a phase set-up is running.
* A commit is accepted at any time, also while the engine runs. It increments
  the commit sequence number and sets busy. The core computes S, F and the 16
  start phases and fills the pending set of all four partitions; until then
  ready is 0 and starts are ignored. The set-up ends at most 34 ``clk``
  cycles after the core takes the commit. A commit makes the pending set not
  ready from the next edge, so a start sampled on the edge that takes the
  commit sees the pending set as it was. The running pulse is never
  disturbed.
* A kernel write is performed only when the engine is stopped and no BIST run
  is active. Otherwise the core refuses it and sets ``ERROR[1]``; the node has
  already sent the request by then, so the frame returns served. The first
  accepted kernel write clears kernel valid before its data reaches the
  partitions, on the third edge after the edge that takes it, or on the third
  edge after the phase set-up ends if one is running. A start sampled before
  that edge wins if it would be accepted alone, and the write is then refused
  (``ERROR[1]``).
* ``CONTROL.set kernel valid`` is performed after every earlier request, so
  software sets it after the last kernel write. It sets kernel valid on the
  edge after the one that takes it, so a start sampled on the edge that
  takes it sees kernel valid as it was.

Requests are performed in the order they are accepted.

Software start
~~~~~~~~~~~~~~

A ``CONTROL`` write with bit 2 set is a start request, and bits 1 and 0 of
that write are ignored. A write of ``0x5`` therefore starts a stopped engine
and never stops a running one. The node refuses the request like any other
while the core is in reset or while another request is in flight
(``ERROR[2]``, frame refused, nothing sent). Otherwise it sends the request,
``STATUS[7]`` is 1 until the core takes it, and the frame returns served.

The core takes the request in one ``clk`` cycle and treats it exactly as if
``start`` had been high in that cycle. The start is accepted under the same
rules as a pin start and is otherwise ignored and counted in
``START_IGNORED``, never refused. Sample 0 of an accepted start appears on
``dac_data`` after the twelfth rising edge of ``clk`` that follows the cycle
in which the core took the request. That cycle depends on the ring crossing:
it lies between the third ``clk`` edge after the ``ring_clk`` edge that
takes the frame's last byte and the fourth ``clk`` edge after the next
``ring_clk`` edge, so a testbench compares the output with each candidate
cycle.

A pin start and a software start that reach the start register in the same
cycle count as one start, accepted once or counted once. A lone
``ring_rst_n`` while a start request is in flight drops it or lets it be
performed once, as for every request.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0101``. ``tdo`` changes on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - Instruction
     - Code
     - DR bits
     - Function
   * - ``IDCODE``
     - 0001
     - 32
     - Captures ``0x1E550001`` (version 1); selected in Test-Logic-Reset
   * - ``MBIST_RUN``
     - 1000
     - 1
     - Update-DR with 1 requests a BIST run. Captures 0
   * - ``MBIST_STATUS``
     - 1001
     - 18
     - Captures ``{fail[15:0], pass, done}``, ``done`` in bit 0. Captures 0 from a run request until
       up to three ``tck`` cycles after the run ends
   * - ``BYPASS``
     - 1111
     - 1
     - Bypass; every other code also selects it

Memory BIST
~~~~~~~~~~~

A BIST run tests all 16 SRAMs at once with March C- (``up w0; up r0 w1; up r1
w0; down r0 w1; down r1 w0; up r0``) over all 256 words, once for each of the
four data backgrounds. A run request while the engine runs stops the engine
first, as a ring stop does; functional reads end at least two cycles before
the SRAMs' BIST enable rises, which changes only with an idle cycle on each
side. During the run ``dac_data`` holds the level and ``start`` is ignored.
At the end ``done`` is set and ``fail[k]`` tells whether lane k's SRAM failed;
``pass`` is ``done`` with no fail. A run takes 10,240 March operations and
fewer than 64 cycles of set-up and drain, about 77 us. The run clears kernel
valid, so the kernel must be loaded again. A request while a run is active
does nothing, and no second run follows.
``test_mode`` holds every SRAM enable low and clears kernel valid.

Resets
------

Each domain has an asynchronous reset with synchronized release; in
``test_mode`` the pin bypasses the synchronizer. Logic leaves reset on the
second rising edge of its clock after the pin rises, so a domain ignores its
inputs on the first two edges.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Outcome
   * - ``rst_n``
     - The engine stops at once and ``dac_data`` is 0 during reset. The core
       returns to the reset setting, prepares it (ready without a commit),
       clears kernel valid and the BIST result, and drops any request in
       flight without performing it; the ring sees core in reset, busy
       clear and then a ready event with sequence number 0. Starts are
       ignored until ready. The node sees the reset within three
       ``ring_clk`` cycles of ``rst_n`` falling. A request that it sends
       after ``rst_n`` falls and before then returns served and is dropped,
       and a commit among them still advances the commit sequence number.
   * - ``ring_rst_n``
     - The node's registers return to their reset values and no byte is
       passed on. A request in flight is performed at most once, or
       dropped if it had not crossed yet; the core never sees a request
       that was not written. The engine keeps running.
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset with ``IDCODE`` selected. A BIST run in
       progress continues and its result stays readable. No run request is
       created.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Start and commit together
     - A start sampled on the edge that takes the commit sees the pending
       set as it was. If that set was ready, the start is accepted and the
       commit's values replace the pending set afterwards, for the next start
   * - Start during phase set-up
     - Ignored and counted, whatever the cycle offset
   * - Start while running or stopping
     - Ignored and counted
   * - Start during BIST
     - Ignored and counted
   * - Start with kernel invalid
     - Ignored and counted
   * - Kernel write while running
     - Refused, ``ERROR[1]``
   * - Commit while the core is in reset
     - Refused, ``ERROR[2]``
   * - MBIST_RUN while running
     - Stop first, then the run
   * - Stop and start in one cycle
     - While running, the start is ignored and the stop acts. While stopped,
       the stop does nothing and the start follows the usual rules
   * - ``CONTROL`` write with bits 0 and 2 set
     - A start request alone; the stop bit is ignored
   * - Software start while running, stopping, during BIST, during phase
       set-up or with the kernel invalid
     - Ignored and counted, as a pin start
   * - Software start while the core is in reset or a request is in flight
     - Refused, ``ERROR[2]``
   * - Pin start and software start in the same core cycle
     - One start, accepted or counted once
   * - Ring frame in the first two ``ring_clk`` edges after ``ring_rst_n`` rises
     - Not passed on and not served
   * - TMS in the first two ``tck`` edges after ``trst_n`` rises
     - Ignored, the TAP stays in Test-Logic-Reset
   * - ``start`` in the first two ``clk`` edges after ``rst_n`` rises
     - Ignored and not counted
   * - Start and the first kernel write of a reload
     - A start sampled before the edge on which the write clears kernel valid
       wins if it would be accepted alone, and the write is refused,
       ``ERROR[1]``. A later start is ignored and counted
   * - Set kernel valid during BIST
     - Does nothing, kernel valid stays clear
   * - ``START_IGNORED`` cleared while ignored starts are still crossing
     - Those starts are counted after the clear
