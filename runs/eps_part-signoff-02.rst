Partition IR drop on the heavier workload
=========================================

The first whole sign-off run of the partition (``eps_part-signoff-01``)
took its activity from the whole ``test=workload`` run, most of which is the
kernel load over the ring. It read 10.4 mW and a drop of 0.128%, which
understates the heavier workload that the IR target names.

The project's power check (``make power``) simulated both workloads on the
final partition netlist at the typical corner: full rate gave 33.88 mW and
scan shift at 25 MHz 7.37 mW, so full rate is 4.6 times heavier. A bench run
cannot shift the scan chains, whose inputs sign-off holds at 0, so the
sign-off workload stays the functional one, limited to its steady
full-rate window (``from_ns = "steady_start_ns"``, ``to_ns =
"steady_end_ns"`` in ``signoff/eps_part.toml`` and
``signoff/riomar_eps.toml``).

::

    PASS  power        3 of 3 items passed, 210 s
            note: activity is counted from 166152 to 181152 ns of the run's 182907
    PASS  ir           2 of 2 items passed, 322 s

.. list-table::
   :header-rows: 1

   * - Activity
     - Power
     - Drop, VDD
     - Share
   * - Whole workload run
     - 10.4 mW
     - 0.128% (1.54 mV)
     - 0.5%
   * - Steady full-rate window
     - 38.0 mW
     - 0.358% (4.29 mV)
     - 0.5%

The SRAMs take 26.5 mW of the 38.0 mW. The drop is static, from the five
TopMetal1 source points per rail of ``signoff/eps_part.toml``. Not run: the
top's drop, which waits for the top's whole sign-off run.
