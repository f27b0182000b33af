Testbench on the RTL
====================

The self-checking testbench of otb_chip runs eleven runs in the simulator that the sign-off command uses, about 8 s of run time together.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Result at 6ca4ddd
     - Result at 42e9e1c
   * - workload
     - 49,160
     - pass, cycles_per_hit 8.000
     - pass
   * - stop_restart
     - 35,910
     - pass: 48 stops (cam_clk 8, pmt_clk 8, each partition 8), WAKE_MAX 4
     - pass
   * - reset_core, reset_cam, reset_pmt, reset_partition
     - 26,762 to 45,166
     - pass
     - pass
   * - reset_all (random start, seed 11)
     - 61,547
     - fail: first SPI read after rst_n returns 0000
     - pass
   * - review (R1 and R3 cases)
     - 68,144
     - pass
     - pass
   * - overflow
     - 77,634
     - fail: HITS_DROPPED 180 of 430
     - pass
   * - no_crossing
     - 36,550
     - pass
     - pass
   * - spi_mask
     - 90,215
     - pass
     - pass

The overflow miss was in the design: an end mark carried only its own frame's dropped hits, so the count of a frame whose end mark was lost never reached the counter. End marks now carry the running count.

The reset_all miss came from a start state with spi_cs_n high from time zero. An asynchronous clear that is active from time zero gives the simulator no edge, so the SPI bit counter kept its random start value through the first transfer. In silicon the clear acts on its level. The testbench now raises spi_cs_n after time zero, as it already lowered rst_n, and the SPI clear is spi_cs_n alone.

Other random starts of reset_all (seeds 2, 3, 5 and 7 of the simulator's random start) still failed at 42e9e1c: the first events came out flagged no_t0, and once the output link sent a word before any record. Both are registers whose clock does not run during reset, or which are read before they are written.
