Partition first synthesis and kernel span
=========================================

The partition was synthesized on its own at the slow corner (1.08 V,
125 C) against 7.5 ns, once for each kernel span that the architecture
allows, to set ``KERNEL_TAPS`` from the counted cells. Registers were kept
as written, so that equal registers of the four lanes are not merged.

.. list-table:: Cells after synthesis, by span
   :header-rows: 1

   * - ``KERNEL_TAPS``
     - Residual bits
     - Cells
     - Registers
     - With registers kept
   * - 8
     - 8
     - 13,032
     - 1,790
     - 13,251
   * - 7
     - 9
     - 13,428
     - 1,806
     - 13,540
   * - 6
     - 10
     - 13,654
     - 1,820
     - 13,732

The span moves the count less than planned, because fewer taps give wider
residuals and a wider multiplier, which cost about as much as the adders
that the extra taps need. Six taps come nearest the planned 17,000-cell
partition, so ``KERNEL_TAPS`` is 6 (commit ``cc205f0``).

The synthesis script of the flow (goal ``speed``) then gave, at six taps:

.. list-table:: Partition at six taps
   :header-rows: 1

   * - Stage
     - Flops
     - Logic
     - Buffers and inverters
     - Ties
     - Spares
     - Standard cells
     - Utilization of the band
   * - After the scan swap
     - 1,941
     - 11,150
     - 1,039
     - 530
     - 0
     - 14,674
     - 51.8%
   * - After placement
     - 1,941
     - 11,150
     - 3,570
     - 525
     - 216
     - 17,416
     - 57.0%

The goal ``balanced`` gave 13,830 cells and placed at WNS -0.111 ns; the
goal ``speed`` gave 14,758 cells and placed at WNS +0.066 ns (both before
the spare cells were added), so the flow uses ``speed``.

Not run here: the top level's count, which depends little on the span
(its crossbar carries ``T - 1`` spill sums per partition).
