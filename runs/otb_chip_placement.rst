otb_chip placement
==================

The chip was placed at full size with its pad ring, the three SRAMs of the south band and the four partitions as macros, timed by the partitions' routed slow views (run te-route-2).
Scan flip-flops are swapped in after the floorplan and stitched into four chains by location after global placement.

Die and regions
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - partition outline (routed abstract)
     - 1400.64 um by 982.80 um
   * - SRAMs of the south band
     - 685.49 by 219.77 (window) and twice 784.48 by 191.34 (store), 450,855 um2
   * - chip cells, flip-flops at their scan size
     - 563,144 um2 (30,868 cells, 5,253 flip-flops)
   * - width: two routing margins of 40 um, two partitions, a 150 um spine
     - 3031.3 um
   * - height: SRAM row, 100 um of logic, two partitions, a 22.68 um channel, margin
     - 2345.4 um
   * - side for 52% of the chip's own region
     - 2730.6 um
   * - core, square, width binding
     - 3031.92 um by 3031.56 um
   * - die (core plus ring gap, pads, bond pads and seal ring on each side)
     - 3755 um by 3755 um
   * - spine, channel, routing margin, south band height
     - 150.00, 22.68, 40.32, 1009.26 um
   * - chip's own region (core less the partitions)
     - 3.685 mm2
   * - own-region utilization after placement
     - 28.4%

The square die cannot hold both levels at 52%.
Two partitions side by side fix the core's width, and a square core then leaves the south band about 1.9 times the area that 52% would need.
The partitions themselves are at 52.7%, and their outline follows from the bank width alone, so only a partition with fewer cells per bank row or a different bank arrangement would shrink the die.
The chip's own utilization stays open against the 52% target.

Timing after placement
----------------------

Slow corner, ideal clocks except where stated, run chip-place-1 at commit 6e8f72b:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ns)
     - Worst path
   * - core_clk
     - +0.72
     - ``u_pmt.u_window.u_macro`` to ``u_pmt.u_search.data_word[23]``
   * - cam_clk, pmt_clk, spi_clk, out_clk
     - +3.19, +2.85, +2.66, +5.25
     - port capture, ``spi_cs_n`` to ``u_spi.u_slave.read_address``
   * - crossing and reset bounds
     - +1.37
     - ``cam_frame`` to ``u_clkrst.u_cam_frame_sync.stage1``
   * - out\_ ports against the forwarded out_clk, ideal clocks
     - -2.99 (TNS -46.45)
     - ``u_out.out_data[8]`` to ``out_data[8]``
   * - out\_ ports, both link clocks propagated without a tree
     - -0.83
     - the same

Every register-to-register path and every other port meets the placement target of -0.43 ns.
The output link is the exception, and its figure rests on the missing tree: with ideal clocks the forwarded clock lacks its own pad delay (about 4.1 ns), and with propagated clocks one unbuffered inverter drives all the falling-edge output registers (1.27 ns).
Its data path is the divided clock, the tree, a register and a 16 mA pad, against the divided clock and a 16 mA pad for the forwarded clock, so the setup margin of the plan (about 1.5 ns) is spent on the tree and the register's clock-to-output.
The hold margin is 8.73 ns, so the clock tree stage delays the forwarded clock to balance the two, by hand.

Shift mode reads -3.39 ns on the ``out_clk`` port, where the clock is carried as data through the core_clk net that has no tree yet. Every other shift path meets.
