Release 1.1 testbench on 1.0 and 1.1
====================================

Release 1.1 adds a software start (``CONTROL[2]``) and new identity values.
Its testbench change is ``eco/bench.patch``, which ``make eco-source``
applies with ``eco/design.patch`` to a copy of ``rtl/``, ``tb/``, ``model/``
and ``design.json`` in ``build/eco/source``. The patch adds the twelfth
bench run, ``test=software_start``, and compares both identity values with
literal numbers (ring ``ID`` ``0x45505302``, ``IDCODE`` ``0x1E550001``) in
place of the package constants, which change with the RTL. The ring ``ID``
is read in the reset of every run, and ``IDCODE`` in ``test=mbist``,
``test=resets`` and ``test=software_start``.

The new run checks every sample of every cycle against the model. An
accepted software start is compared with one candidate for each core cycle
in which the crossing can deliver it. The window runs from the third rising
edge of ``clk`` after the ring edge that takes the frame's last byte to the
fourth after the next ring edge, and sample 0 must appear 12 cycles after
exactly one of them. The run covers these cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome checked
   * - Ready, at three phases of ``ring_clk``, and ``CONTROL`` 5 while stopped
     - Accepted, with sample 0 from a candidate cycle
   * - Kernel invalid, ``CONTROL`` 4 and 6
     - Ignored and counted, kernel valid stays clear
   * - Running (``CONTROL`` 4 and 5), stopping, BIST active
     - Ignored and counted, the run or stop goes on unchanged
   * - Phase set-up, with the core clock held after the commit was taken
     - Ignored and counted
   * - Core in reset, or a request in flight
     - Refused, ``ERROR[2]``, nothing counted, no run
   * - Pin start 2 to 5 cycles after a held core clock is released, with a
       software start waiting in the crossing
     - One run; one count unless both reach the start register in one cycle
   * - Lone ``ring_rst_n`` 0 to 3 ring cycles after the last byte
     - Dropped or performed once, nothing counted
   * - Header on edge 2 and on edge 3 after ``ring_rst_n`` rises
     - Dropped, then accepted
   * - ``trst_n`` released while a software start crosses
     - Accepted, ``IDCODE`` captured, no BIST run
   * - Back-to-back starts over the release of ``rst_n``
     - Refused in reset, then served and counted with the kernel invalid

Runs
----

The 1.0 RTL with the new bench was made with ``make eco-source
ECO_PATCHES=eco/bench.patch ECO_SOURCE=build/eco/bench_only``. Sign-off read
it through ``-D build=build/eco/v10``, where ``build/eco/v10/eco/source``
is a link to ``build/eco/bench_only``::

    signoff run signoff/riomar_eps_eco.toml -D build=build/eco/v10 --only lock,design,bench -j 4 --out build/eco/so-bench-10
    FAIL  bench        0 of 12 items passed, 16 s

Every run failed at its reset with the same first line::

    BENCH FAIL ring ID: register 00 reads 45505301, expected 45505302

So that the checks behind the identity could be seen too, a second copy
took only the ``rtl/eps_pkg.sv`` hunk of ``eco/design.patch`` on top of the
1.0 RTL. The eleven runs of 1.0 passed and the new run failed at its first
check of the start bit::

    FAIL  bench        16 of 17 items passed, 19 s
    fail run/test=software_start: BENCH FAIL kernel valid after CONTROL 6: STATUS 00000012 after 1 reads

On 1.1, after ``make eco-source``::

    signoff run signoff/riomar_eps_eco.toml --only lock,design,bench -j 4 --out build/eco/so-bench
    PASS  bench        17 of 17 items passed, 19 s
    signoff run signoff/riomar_eps_eco.toml --only coverage,mutants -j 4 --out build/eco/so-function
    PASS  coverage     7 of 7 items passed, 34 s
    PASS  mutants      2 of 2 items passed, 286 s

``test=software_start`` simulates 393 us in 0.51 s and checks 51,561
cycles. Its log shows where the starts landed::

    software starts accepted at 3 phases of the ring clock
    pin start 2 to 5 cycles after the release (p pin first, t together, s software first): ppts
    ring reset 0 to 3 cycles after a software start (p performed, d dropped): dppp
    software starts over the core reset release (r refused, s served): rrssssss

Every accepted software start was taken in the last cycle of its window,
so sample 0 came 21 or 22 cycles after the core cycle of the last byte,
depending on the ring phase. The 1.0 bench was also run on the 1.1 RTL
(``-D build=build/eco/v11old``, linked to a copy with ``eco/design.patch``
alone). It passed there, because it reads the identity from the package and
has no software start::

    PASS  bench        16 of 16 items passed, 14 s

.. list-table::
   :header-rows: 1

   * - Bench
     - On the 1.0 RTL
     - On the 1.1 RTL
   * - 1.0, 11 runs
     - 11 of 11 passed (release)
     - 11 of 11 passed
   * - 1.1, 12 runs
     - 0 of 12 passed
     - 12 of 12 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 release
     - 1.1 with this bench
   * - Lines covered
     - 99.38 %, 961 of 967
     - 99.38 %, 961 of 967
   * - Branches covered
     - 99.087 %, 434 of 438
     - 99.091 %, 436 of 440
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The two control survivors are the kernel-write ones of 1.0, in
``eps_cfg_xfer``. No mutant of the default draw lies in the lines that 1.1
changes. Two other draws were made to reach it. ``--seed 2`` caught 29 of
30 and 19 of 20, and ``--seed 3`` caught 25 of 30, under the bar of 85 %,
and 17 of 20. The only mutant of the changed lines in either draw, the
``REG_CONTROL`` decode of ``control_write`` stuck at 0, was caught by
``test=workload``. Every survivor of both draws lies in code that 1.1 leaves
alone.

Trial faults
------------

Every changed expression was also mutated by hand in a scratch copy of the
1.1 RTL, and ``test=software_start`` failed on each:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - First failing check
   * - ``write_data[2]`` left out of the ``CONTROL`` decode
     - ``START_IGNORED`` after the starts with the kernel invalid
   * - Request kind always start, or never start
     - Set kernel valid, or ``CONTROL`` 6 setting kernel valid
   * - Kind compare or ``request_new`` stuck at 1 in ``software_start``
     - Output at the reset level, or ``START_IGNORED``
   * - Software start or pin start left out of the start register
     - ``START_IGNORED``, or the pin start beside a software start
   * - Software start one cycle late
     - No candidate matches the first accepted start
   * - ``CONTROL[0]`` acted on in a start
     - Output after ``CONTROL`` 5 while running
   * - Start not refused while a request is in flight
     - Returned header of the refused frame
   * - Pin and software start in one cycle counted twice
     - No pin start met the software start in its cycle

Not checked
-----------

Gate-level simulation of the bench was not run here. The window assumes
that the node sends a request by the ring edge after its last byte and
that the core takes it after a two-flop synchronizer and one more flop, as
the RTL does. The interface names only the synchronizer, so a design that
took the request one cycle later would fail this run while still meeting
the interface. The identity-only copy of 1.0 and the trial faults came from
patches that are not kept in the repository.
