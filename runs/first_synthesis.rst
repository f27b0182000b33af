First synthesis
===============

Both levels were synthesized at the slow corner (1.08 V, 125 C) with the core clock at 8.51 ns from the first run.
Logic cells are the mapped cells without buffers, ties and macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Cells
     - Buffers
     - Logic cells
     - Plan
   * - track_engine (VOTE_LANES = 4)
     - bc321c7
     - 6,876
     - 262
     - 6,612
     - 16,000
   * - track_engine, hits gated by run
     - 970654e
     - 6,912
     - 260
     - 6,650
     - 16,000
   * - otb_chip, own logic (partitions as views)
     - 6e8f72b
     - 30,414
     - 2,116
     - 28,296
     - 14,000

VOTE_LANES is 4, the largest accepted value and the one nearest the planned partition size.
With 2 lanes the radius units halve and the banks stay, so the partition would move further from the plan and miss the throughput target (16 cycles a hit).
The partition is 41% of its estimate: its four banks hold the votes, and the lanes, peak scan and road test need few cells.

The chip's own logic is twice its estimate.
The iteration controller has about 13,000 cells against 3,000, most of it the used-hit and round-mark registers (1,024 flip-flops with their set, clear and search logic, 7,542 cells).
The interface units have about 12,900 cells against 8,500, mostly FIFO storage (848 flip-flops in the hit FIFO, 512 in the output FIFO).
Neither level was padded or cut to meet the estimate.

The unit figures come from the unit synthesis runs made while the RTL was written (iteration controller 13,039, event builder 2,921 with its two SRAMs, hit receiver 3,809, PMT receiver 5,358 with its SRAM, SPI registers 1,234, output link 2,438, clock and reset 56).
