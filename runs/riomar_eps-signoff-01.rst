Top sign-off pass
=================

.. image:: riomar_eps-signoff-01.png
   :width: 640

The top was rebuilt from the RTL on 8 threads with the new supply grid
(``riomar_eps-grid-01``), on the views of the passing partition
(``eps_part-signoff-03``), and signed off with
``signoff run signoff/riomar_eps.toml -j 12 --record`` at commit
``eec5ae9``. The whole run took 28 minutes, 28 of them in DRC with the
kit's extra rules, and ended::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS riomar_eps: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable in the run that writes the figures;
``runs/signoff.csv`` now holds the top's rows.

Cause and fix
-------------

A partial run of the same layout failed three checks, each on what the
layout adds to the RTL:

``structure``
    The seven lockup latches between the ring clock and core clock segments
    of the chains were not listed. They are now allowed by name with their
    reason.

``equiv`` and ``rtl``
    ``8 of 472 macro inputs differ from the synthesised netlist:
    u_part3/scan_in[0] ...``. The layout feeds each partition's scan inputs
    from the last top flop of its chain, where the RTL ties them to the
    ``scan_in`` ports. The partitions read them only in scan shift, so the
    comparison now holds them at 0, as it holds ``scan_en``.

``lvs``
    ``nothing shows that this macro is clean`` for ``eps_part``, because the
    partition's own run was being redone at the time. With its passing run
    in place, the top's LVS and DRC take the partition as a checked black
    box.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, slow, every mode
     - +0.512 ns, ``dac_data[77]`` against its 2.7 ns budget from the clock pin
   * - Hold, fast
     - +0.067 ns (``u_tap.u_done_sync``), DAC bus in shift +0.164 ns
   * - ``tdo``, slow
     - output setup +24.23 ns from the falling edge of ``tck``
   * - Power, steady full-rate window, typical
     - 165.2 mW, each partition counted at its own run's 38.01 mW
   * - IR drop
     - VDD 0.747% at ``u_part0``, VSS 0.945% at the foot of the column (at most 1.1%)
   * - Routing
     - 0 violations, 0 opens in 10,997 signal nets, nothing above TopMetal1
   * - DRC
     - clean, 862 rules with the extra rules, and density
   * - LVS
     - clean, 204,610 instances, 11,815 nets, 272 ports
   * - Coverage, lines and branches
     - 99.38% (961 of 967), 99.09% (434 of 438)
   * - Mutants, all and control
     - 30/30, 18/20
   * - Levels
     - ``eps_part`` PASS on the same GDS

The project's own checks on this layout (``make checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat clock tree, slow and fast
     - insertion 3.161 ns and 1.402 ns, skew 0.354 ns and 0.178 ns over 9,107 pins
   * - Flat timing
     - setup +0.513 ns (func, slow); hold -0.037 ns (shift, fast, DAC bus)
   * - Scan shift
     - 8 chains of 1,185 to 1,189 flops, 9,502 in all
   * - Reset, four-state
     - no output bit unknown in 256 core cycles
   * - MBIST from the TAP on the final netlist
     - all 16 SRAMs pass
   * - Power, full rate and scan shift, typical
     - 144.49 mW and 34.85 mW, full rate 4.15 times heavier
   * - Decap
     - every free row site covered, decap 99.4%
   * - Spare cells
     - farthest cell 126.8 um from a group (at most 150 um)

Open
----

The flat hold miss on the DAC bus is listed in ``signoff/pending``. With the
partitions as views, sign-off takes the mean register clock over the top's
own registers and reads +0.164 ns. Flat, the 7,764 partition registers move
the mean to their own arrival, which at the fast corner lies 0.19 ns after
the DAC bank, although the two are balanced at the slow corner. The
partitions' trees run through clock gates, whose delay falls less from slow
to fast than that of the top's trunk and pad buffers. Two trial builds in a
scratch folder did not close it. Padding the DAC tap with buffers alone in
place of delay cells left -0.088 ns, and aiming the tap 0.2 ns late at the
slow corner left -0.026 ns, since the DAC bank still reached its registers
at 1.12 to 1.18 ns at the fast corner against a mean of 1.36 ns. Both
trials were also synthesized afresh, on 4 threads and in another folder,
so their netlists differ from this one. Meeting the hold would cost the DAC
bus about 0.25 ns of its 0.51 ns setup margin. The
serializer does not sample during scan shift, and the DAC bus is counted
from the clock pin in the other modes. Counted from the pin in shift too,
flat timing passes (hold +0.061 ns), but sign-off's lock check refuses a
port reference set outside the locked limits.
