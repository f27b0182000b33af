Floorplan at 52% utilization
============================

The first full pass placed each partition's banks two abreast, which held the chip's core at 3,032 um and the own region at 28.5% (runs record, otb_chip placement).
The partition now holds its four banks in one column on its outer edge, and the chip's core is sized by area.
The sizes are derived in the specification (Floorplan sizes).
Every trial below ran on the layout flow of the day's commits with the settings named, at four threads, and was judged at placement and global route before any detailed route.

Partition
---------

The lane channel sets the partition's height and, through the utilization, its width.
Three channels were tried, each through to GDS (slow corner setup, fast corner hold at the partition's final stage).

.. list-table::
   :header-rows: 1

   * - Trial
     - Lane channel
     - Outline
     - Setup (ns)
     - Hold (ns)
     - Spine at the chip
   * - te-trial-96
     - 96 um
     - 1261.92 um x 1088.64 um
     - +0.293
     - +0.090
     - 204.96 um
   * - te-trial-82
     - 82 um
     - 1293.12 um x 1062.18 um
     - +0.373
     - +0.084
     - 142.08 um
   * - te-trial-74 (kept)
     - 74 um
     - 1311.84 um x 1047.06 um
     - +0.371
     - +0.077
     - 104.64 um

At placement the lane logic fills the lane channels, and the ports' logic sits in the logic band beside the east edge, which is otherwise empty because the banks are 86% of the content.
The bank read-modify-write path (``A_DOUT`` to ``B_DIN``) keeps +0.547 ns at placement and +0.403 ns at global route in the kept outline, and global route reports no gcell edge over capacity (tightest area 80%).

Chip
----

The chip's core is 2728.32 um x 2729.16 um in every trial, so the spine is what two partitions leave.
The trials differ in where the iteration controller may be placed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spine
     - Controller placement
     - Spine, south band at the start
     - Placement setup (ns)
     - Global route
   * - chip-trial-1
     - 204.96 um
     - free
     - 35%, 57%
     - -0.10 (core_clk)
     - failed: 583% in one gcell at the camera corner, 1.2% of the die over capacity
   * - chip-trial-2
     - 204.96 um
     - registers and their logic fenced in the spine
     - 50%, 52%
     - -0.10 (core_clk)
     - failed: 1,647 nets must cross the spine's south edge, 15% of the die over capacity
   * - chip-trial-3
     - 104.64 um
     - fenced but for the used-hit register
     - 55%, 51%
     - -3.66 (core_clk)
     - failed: 2,851 nets against 510 tracks, 19% of the die over capacity
   * - chip-trial-4
     - 104.64 um
     - free
     - 28%, 55%
     - +0.37 (u_iter, worst chip register path)
     - passed, 0.5% of the die over capacity at the camera corner (141%)
   * - chip-trial-5 (kept)
     - 104.64 um
     - free, camera corner 280 um, 24 um between the SRAMs
     - 29%, 55%
     - +0.37
     - passed, 0.4% over capacity (129% at the spine's south end); detailed route with 0 violations

The placement figures exclude the output link's port paths, which read about -3.2 ns with ideal clocks because the forwarded clock lacks its pad delay until the tree is built (runs record, otb_chip placement).
A fence in the placer keeps every other cell out of its region, so fencing only the controller's registers pushed its logic into the south band (worst path -7.2 ns on the peak exchange in a first attempt), and fencing its logic as well made the spine's south edge the bottleneck.
With the placer free the spine starts near 29% and the south band near 55%, and the own region as a whole at 51.9%.

In chip-trial-5 the scan stitch stepped once from an ``spi_clk`` flip-flop into an ``out_clk`` one, which missed functional hold by 1.98 ns because these two clocks are unrelated and no crossing bound covers them.
The stitch now gives each clock's falling-edge flip-flops to one chain and steps only within a clock or through core_clk, and every chain reports no such step.

Overflow of the kept chip at global route, drawn from the router's report (red is twice the capacity):

.. image:: ../doc/images/otb_chip_congestion.png
   :width: 400

Named paths of the kept chip at the slow corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Placement (ns)
     - Global route (ns)
   * - peak exchange
     - +2.119
     - +2.527
   * - partition peaks into the exchange
     - +4.459
     - +4.116
   * - hit broadcast to the partitions
     - +3.704
     - +2.609
   * - event store read
     - +0.499
     - +0.930
   * - PMT window read
     - +0.541
     - +0.818

What was not tried: a narrower partition with a wider spine for the port logic alone (F1 in the design review), and a fence on the peak exchange and hit broadcast registers only.
