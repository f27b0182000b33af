Runs
====

Every run that decided something has a record in this folder. The table lists the figures of each run at the slow corner (setup) and the fast corner (hold), with the commit that made it.
Overflow is global-route overflow, and the DRC count is the router's violations after detailed routing.
Setup is the worst slack when it is positive and the worst negative slack otherwise.
runs/signoff.csv holds the figures that the sign-off command recorded (``--record``) for the record check.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - te-synth-1
     - bc321c7
     - track_engine
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,612 logic cells
     - First synthesis
   * - te-place-0
     - c3d323c
     - track_engine
     - global placement, not timing-driven
     - -0.461
     - 
     - 
     - 
     - 
     - 52.7%
     - track_engine placement
   * - te-place-1
     - c3d323c
     - track_engine
     - detailed placement
     - +0.474
     - 0
     - -0.544 (before the tree)
     - 
     - 
     - 52.7%
     - track_engine placement
   * - te-route-1
     - 36bd77c
     - track_engine
     - GDS, views
     - +0.246
     - 0
     - +0.065
     - 0
     - 0
     - die 1.377 mm2
     - track_engine first route
   * - te-place-2
     - b8d7a09
     - track_engine
     - detailed placement, ports east
     - +0.502
     - 0
     - -0.447 (before the tree)
     - 
     - 
     - 52.7%
     - track_engine placement
   * - te-route-2
     - b8d7a09
     - track_engine
     - GDS, views
     - +0.145
     - 0
     - +0.052
     - 0
     - 0
     - die 1.377 mm2
     - track_engine first route
   * - chip-synth-1
     - 6e8f72b
     - otb_chip
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 28,296 logic cells
     - First synthesis
   * - chip-place-1
     - 6e8f72b
     - otb_chip
     - detailed placement
     - +0.72 (core_clk), -2.99 (out_ ports)
     - -46.45
     - 
     - 
     - 
     - own region 28.4%
     - otb_chip placement
   * - te-route-3
     - 2a67a46
     - track_engine
     - GDS, views (gated clock runs in reset)
     - +0.270
     - 0
     - +0.086
     - 0
     - 0
     - die 1.377 mm2
     - track_engine first route
   * - te-signoff-1
     - 2a67a46
     - track_engine
     - whole sign-off, SIGNOFF PASS
     - +0.271
     - 0
     - +0.074
     - 0
     - 0
     - cells 119,114 um2
     - track_engine sign-off
   * - te-signoff-2
     - 2a67a46
     - track_engine
     - whole sign-off with the record compared, SIGNOFF PASS
     - +0.271
     - 0
     - +0.074
     - 0
     - 0
     - cells 119,114 um2
     - track_engine sign-off
   * - chip-place-2
     - 2a67a46
     - otb_chip
     - detailed placement
     - +0.26 (core_clk), -0.72 (out_ ports, no tree)
     - -46.10
     - 
     - 
     - 
     - own region 27.5%
     - otb_chip placement
   * - chip-route-1
     - 1fed0ca
     - otb_chip
     - GDS with seal ring, first pass
     - +0.406
     - 0
     - +0.068
     - 0
     - 0
     - die 14.1 mm2
     - otb_chip first route
   * - te-signoff-3
     - 5980191
     - track_engine
     - whole sign-off from an empty build folder, SIGNOFF PASS
     - +0.379
     - 0
     - +0.055
     - 0
     - 0
     - cells 119,179 um2
     - track_engine sign-off
   * - chip-route-2
     - d05799d
     - otb_chip
     - GDS with fill and seal ring
     - +0.884
     - 0
     - +0.067
     - 0 (5 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - die 14.1 mm2
     - otb_chip first route, Second route
   * - chip-signoff-1
     - d05799d
     - otb_chip
     - whole sign-off, SIGNOFF OPEN (mutants)
     - +0.884
     - 0
     - +0.067
     - 0
     - 0
     - cells 639,609 um2
     - otb_chip sign-off
   * - bench-1
     - 6ca4ddd
     - otb_chip
     - testbench on the RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - Testbench on the RTL
   * - bench-2
     - 42e9e1c
     - otb_chip
     - testbench on the RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - Testbench on the RTL
