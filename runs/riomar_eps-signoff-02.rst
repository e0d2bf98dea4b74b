DAC bus hold in scan shift
==========================

The top was rebuilt with the fix below and signed off with
``signoff run signoff/riomar_eps.toml -j 12 --record`` (layout of commit
``19c8a0c``), which took 26 minutes and ended::

    SIGNOFF PASS riomar_eps: 30 passed; not applicable: frozen, rebuilt, faults, record

``make checks`` on the same layout then ended ``checks: all 8 checks
passed``.

The project's flat timing check of ``riomar_eps-signoff-01`` found the DAC
bus 37 ps short of hold in scan shift at the fast corner, on about 150 of
its 224 bits::

    flat-timing: FAIL worst setup 0.513 ns (func slow), worst hold -0.037 ns (shift fast)

    Startpoint: u_dac_out.dac_data[89]$_DFF_PP0_
    Endpoint: dac_data[89] (output port clocked by clk)
       1.176 ^ u_dac_out.dac_data[89]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       1.371 v dac_data[89] (out)
       1.365 ^ u_part0/g_lane[2].u_lane.rise_time[24]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      -0.037   slack (VIOLATED)

Cause
-----

In shift the DAC bus is budgeted against the mean register clock, and a
reference set outside the locked limits fails the sign-off lock check, so
it cannot be counted from the clock pin as in ``func`` and ``bist``. The
flow and sign-off time the partitions through their views and take that
mean over the top's own registers, which gave +0.164 ns. Flat, the 7,764
partition registers set the mean. The top's taps are balanced to the
partitions at the slow corner, but the partitions' trees run through clock
gates, whose delay falls less from slow to fast than that of the trunk and
the pad cells. At the fast corner the DAC bank reaches its registers at
1.18 ns and the flat mean lies at 1.37 ns.

Two trial builds in a scratch folder that padded the DAC tap differently
did not close it (-0.088 ns with buffers alone, -0.026 ns aimed 0.2 ns late
at the slow corner), since the bank stayed near 1.12 to 1.18 ns at the fast
corner.

Fix
---

The flow constraints now hold the DAC bus to the flat mean at the fast
corner, 1.37 ns, in place of the pin's 0 ns (``set_output_delay -clock clk
-min -1.37`` in ``constraints/riomar_eps_flow.sdc``). The sign-off
constraints are unchanged. Hold repair after the tree then added 225 hold
cells, one on each bit, mostly ``sg13g2_dlygate4sd2_1``::

    [INFO RSZ-0046] Found 224 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 225 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``riomar_eps-signoff-01``)
     - After
   * - Flat hold, shift, fast
     - -0.037 ns (DAC bus)
     - +0.067 ns (a register path)
   * - Flat hold, worst of all modes
     - -0.037 ns
     - +0.061 ns (func, fast)
   * - Setup, slow (``dac_data`` against the pin)
     - +0.512 ns
     - +0.250 ns
   * - Sign-off hold, fast
     - +0.067 ns
     - +0.067 ns
   * - Flat insertion and skew, slow
     - 3.161 ns, 0.354 ns
     - 3.157 ns, 0.351 ns
   * - Flat insertion and skew, fast
     - 1.402 ns, 0.178 ns
     - 1.400 ns, 0.177 ns

The DAC bus gives up a quarter of a nanosecond of its setup margin to meet
a hold bound in a mode where the serializer does not sample. The 1.37 ns is
a measured
figure of this layout: a change of the partition's tree moves it, and the
flat check will then show whether the bus still holds.
