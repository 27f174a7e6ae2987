Cell count and the lane count
=============================

The requirements give about 54,000 cells as an estimate and let ``LANES`` range from 1 to 2. The whole RTL was synthesized with the flow's settings (``make -f flow/flow.mk flow-synth``) at both lane counts from commit 0ad67a9, and the counts were read from ``synth_stat.txt``. Buffers, inverters and ties are counted apart from the logic, as the size check does.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Other logic
     - Buffers and inverters
     - Ties
     - Cell area (um2)
   * - 2
     - 104,640
     - 13,894
     - 74,831
     - 15,913
     - 2
     - 13,205
   * - 1
     - 97,760
     - 13,391
     - 68,931
     - 15,436
     - 2
     - 12,291

The first synthesis of the integrated RTL, from the working tree of 23:45 on the first day, gave 109,289 cells (13,830 flops and 16,455 buffers and inverters). The cell area above excludes the macros (10,538 um2).

Neither lane count comes near the estimate. One complex lane is about 6,900 cells, so the count is set by the rest of the design: the GRU with its eight lanes and the register file is about 47,000 cells in a synthesis of its own, and the sequencer, complex lanes, reciprocal, step, feature and scaler units about 28,000. The flops are mostly pipeline and wrapper registers of the 128- and 256-bit memory paths, the GRU lanes' operand and accumulator registers, and the 1,280 flops of the register file.

``LANES`` stays at 2. With one lane the frame takes 3,016 cycles (measured on a private bench of the core units, not on the project bench), which is within the sustained bound of 1,024 + 2,048 / L = 3,072 cycles (schedule, bounds by lane count) but misses the planned 2,048 cycles, and with them the 512,500 frames a second that about 4,100 streams need. The design is kept as specified, with no cell added or removed to approach the estimate. Both counts stay below the size check's ceiling of 1.5 times the locked 108,000.
