otb_chip first route
====================

The chip was taken from placement to GDS (run chip-route-1, commit 2a67a46 for the RTL, back end of 1fed0ca): clock trees, global and detailed routing with antenna protection at the partitions' edges, fill cells, the final database and a GDS with a seal ring.
The back end takes 2 minutes 42 seconds at 4 threads.

Clock trees
-----------

The core_clk trunk is 13 buffers at a 320 um step with a double-width, double-spacing rule, from the southwest pad along the south band to the foot of the spine and up to its centre.
The south run is on Metal5 and the spine run mostly on Metal4, because Metal5's preferred direction in the kit is horizontal.
An H at the spine centre drives one tip buffer beside each partition's clock port.
The chip's own sinks hang from a tap at the foot of the spine, balanced to the partitions' internal latency of 1.32 ns read from their slow view (fastest clock-to-output arc less a register's clock-to-output).
cam_clk, pmt_clk, spi_clk and the divided clock get local trees from their multiplexers, and the forwarded out_clk passes three delay cells before its pad, so that it matches the data path through the output registers.

.. list-table:: Insertion and skew, func mode, slow corner, extracted (project's clock report)
   :header-rows: 1

   * - Clock (sinks)
     - Insertion (ns)
     - Skew (ns)
     - Specification
   * - core_clk, chip's own registers and SRAMs (3,950)
     - 4.13 to 4.51
     - 0.38
     - 5.9 ns, 0.8 ns across the domain
   * - core_clk, partition registers (port 3.08 plus 1.32)
     - 4.40
     - 
     - 5.9 ns
   * - cam_clk (945)
     - 2.34 to 2.44
     - 0.10
     - 3.5 ns, 0.5 ns
   * - pmt_clk (301)
     - 2.22 to 3.38
     - 1.16
     - 3.5 ns, 0.5 ns
   * - spi_clk (67)
     - 3.38 to 4.09
     - 0.70
     - none
   * - out_clk (23)
     - 6.37 to 6.39
     - 0.02
     - none

The pmt_clk skew is between its two edges: the falling-edge capture registers sit about 1.1 ns behind the rising ones, and within each edge the skew is under 0.02 ns. It stays open.
Without the tree builder's skew bound the chip's own tree spread over 0.82 ns; with it, 0.24 ns before repair.

Timing and layout
-----------------

.. list-table:: Sign-off timing on chip-route-1 (setup WNS / hold WNS, ns; TNS 0 everywhere)
   :header-rows: 1

   * - Mode
     - slow
     - fast
   * - func
     - +0.406 / +0.207
     - +1.993 / +0.068
   * - shift
     - +5.319 / +0.207
     - +7.966 / +0.068

The out_ ports at the out_clk pin have 1.97 ns of setup and 5.73 ns of hold at the slow corner. The output link, which read -0.83 ns after placement without a tree, closed once the forwarded clock was delayed.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  clocks       21 of 22 items passed
           fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2919 ns (at most 1.2),
                u_spi.u_slave.out_shift[15]$_DFF_NP0_/CLK at 4.614, mean 3.323; 1 of 108 port registers over
   PASS  antenna      1 of 1 items passed
   PASS  grid         11 of 11 items passed
   PASS  macros       19 of 19 items passed
   PASS  routing      6 of 6 items passed          wire_length_um=2.3447e+06

The one clock miss is the falling-edge spi_miso register in shift mode, at the end of a 2.3 mm test clock line to the SPI multiplexer.
Global routing has no overflow (443 gcell edges over the adjusted capacity, all with free tracks, the tightest at 101% by the foot of the spine), and detailed routing ends with no violation.
A DRC run with the kit's main rules (on an earlier build of the same back end) found no width or spacing fault, and failed only on density: AFil.g, M1.j to M5.j and M1Fil.h to M5Fil.h, because metal and Activ fill are not in the flow yet.
LVS, power, IR drop and equivalence of the routed netlist were not run in this pass.
