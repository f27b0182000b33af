track_engine first route
========================

The partition was taken from placement to GDS: chain stitched by location, clock tree, global and detailed routing, antenna repair, fill, GDS and a timing view for each corner, each written in a session of its own.
The routed database then went through the sign-off command's layout, timing and deck checks, each run alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Slow setup WNS (ns)
     - Fast hold (ns)
     - Overflow
     - Router violations
     - Area
   * - te-route-1
     - 36bd77c
     - after the tree and repair
     - +0.319
     - +0.100
     - 
     - 
     - 
   * - te-route-1
     - 36bd77c
     - routed and extracted
     - +0.246
     - +0.065
     - 0
     - 0
     - die 1.377 mm2
   * - te-route-2 (ports east, hits gated by run)
     - b8d7a09
     - routed and extracted
     - +0.145
     - +0.052
     - 0
     - 0
     - die 1.377 mm2

Sign-off checks on te-route-1 (the command's lines):

.. code-block:: text

   PASS  slack, electrical, clocks     figures: setup_slack_ns=0.24349 hold_slack_ns=0.056813
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed          wire_length_um=3.6058e+05
   PASS  placement, macros, grid, corners, parasitics, sdc, constrained, exceptions
   FAIL  crossings    unlisted/func: rst_n to u_reset.stage1, stage2
   PASS  drc, lvs     (density not checked; SRAMs as black boxes)

The crossings miss was a missing entry for the partition's reset synchronizer, added to the configuration in 36bd77c.
Power and IR drop could not run then, because the chip's top did not exist yet.

The tree has 202 buffers for 650 flip-flops and 8 SRAM clock pins. Sign-off reads 1.40 ns of latency, 76 ps of skew among the registers and 51 ps of clock slew.
Sign-off does not count the SRAM clock pins in its skew, so the project's own clock report measures them too: on te-route-2 every sink, banks included, is reached 1.188 to 1.301 ns after the clock port at the slow corner (late arrival with the 5% derate), a skew of 0.113 ns against the specification's 0.6 ns.
The tree builder's own skew report printed 0.94 ns (bank clock pins at 0.53 ns). That session had all three corners loaded, and the figure is taken to mix the fast corner's earliest arrival with the slow corner's latest. It was not repeated one corner at a time.
