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

The out\_ ports at the out_clk pin have 1.97 ns of setup and 5.73 ns of hold at the slow corner. The output link, which read -0.83 ns after placement without a tree, closed once the forwarded clock was delayed.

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

Second route
------------

Run chip-route-2 (commit d05799d) rebuilt both levels from an empty build folder and took the chip to a filled GDS, with these changes from chip-route-1:

- The pad interface budgets count from the clock's pin edge, as the interface specification gives them, in place of the mean register arrival.
- The spi_clk multiplexer stands beside the SPI registers and its pad reaches it by a buffered line, so the shift-mode test clock no longer runs up the spine and back.
- The extraction gives each input pad's pin about 1.5 pF, which the placement and route estimates leave out. The board driver of the specification (sg13g2_buf_8) charges it slowly, and the pad then passes a falling edge 1.19 ns later than a rising one, against 0.62 ns on the estimate. Repair on an estimate now counts that load, and the rising-edge group of pmt_clk gets delay cells in front of its tree until the gap between the edges, counted from the port, is 0.3 ns.
- The scan outputs pass an AND gate with test_mode beside their pads. In functional use they stay low, so their 16 mA pads do not switch the 8 pF board load. Before the gate, scan_out[0] missed its func budget by 0.317 ns once that budget counted from the pin edge, since the pad alone takes 4.18 ns into the board load.
- cam_frame and pmt_frame enter their core_clk synchronizers straight from the pads. Their bound now counts one core cycle after the latest change at the pin (13.51 ns and 13.01 ns), as spi_cs_n already did. The bound from the clock edge missed by 0.248 ns, because the shared input path carries the hold delay of the capture registers.
- Hold repair at global route keeps 0.15 ns in hand instead of 0.1 ns (shift-mode hold read -0.021 ns at sign-off with 0.1), and design repair runs again after timing repair with a 15% capacitance margin. Timing repair had hung a buffer 228 um from an event store output, whose pin then read 65 fF against its 64 fF limit.
- The partition reset bounds pass through the partition pins instead of ending there, so that flat timing of the linked partitions reads the same file without a warning.
- The chip's part of each scan chain ends on a core_clk register, so the step into a partition's chain crosses no clock domain. A chain had ended on a cam_clk register, which the crossing check took for an unlisted crossing.
- Metal and Activ fill in 250 um tiles inside the seal ring (own script). It keeps 0.43 um from drawn metal, including the narrow gaps beside thin wires, and 1.18 um from the cells' outlines, because rail contacts reach 0.08 um past them. Smaller squares fill the strips between cell rails. The densities over the die are Activ 40.3%, Metal1 46.3%, Metal2 42.7%, Metal3 50.6%, Metal4 51.1% and Metal5 50.8%.

.. list-table:: Sign-off items on the chip's final database, run with --only (setup / hold in ns)
   :header-rows: 1

   * - Item
     - chip-route-1
     - first layout of this pass
     - chip-route-2
   * - slack
     - 48 of 48, +0.406 / +0.068
     - 45 of 48, -0.317 / -0.021
     - 48 of 48, +0.884 / +0.067
   * - clocks
     - 21 of 22 (shift port skew 1.29 ns)
     - 19 of 19
     - 19 of 19
   * - electrical
     - 19 of 19
     - 19 of 19
     - 19 of 19
   * - sdc
     - failed on the pad budgets
     - 23 of 23
     - 23 of 23

.. list-table:: Insertion and skew on chip-route-2, func mode, slow corner, extracted (project's clock report)
   :header-rows: 1

   * - Clock (sinks)
     - Insertion (ns)
     - Skew (ns)
     - Specification
   * - core_clk, every register and macro pin (6,582)
     - 4.02 to 4.37
     - 0.345
     - 5.9 ns, 0.8 ns across the domain
   * - core_clk, within each partition (658)
     - 4.02 to 4.10
     - 0.074
     - 0.6 ns
   * - cam_clk (945)
     - 2.47 to 2.51
     - 0.036
     - 3.5 ns, 0.5 ns
   * - pmt_clk (301)
     - 2.83 to 3.26
     - 0.427
     - 3.5 ns, 0.5 ns
   * - spi_clk (67)
     - 2.85 to 4.22
     - 1.37 (between edges)
     - none

The flow's own report on this database reads +0.647 ns of setup and +0.092 ns of hold, and flat timing of the linked partitions (project's check) passes in both modes at both corners, with +0.372 ns of setup and +0.077 ns of hold. The scan shift simulation flushes all four chains (1,970, 1,970, 1,971 and 1,971 flops) with no mismatch.
The chip's whole sign-off run on this layout is recorded in otb_chip sign-off.
