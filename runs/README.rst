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
     - +0.72 (core_clk), -2.99 (out\_ ports)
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
     - +0.26 (core_clk), -0.72 (out\_ ports, no tree)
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
   * - te-trial-74
     - 4747af0
     - track_engine
     - GDS, views (lane channel 74 um)
     - +0.371
     - 0
     - +0.077
     - 0 (tightest 80%)
     - 0
     - 1,373,575 um2 outline, 52.0%
     - Floorplan at 52% utilization
   * - chip-trial-5
     - 4747af0
     - otb_chip
     - detailed route (free placement, camera corner 280 um)
     - +0.042 (func slow, global route)
     - 0
     - -1.843 (spi_clk to out_clk scan step)
     - 0.4% of the die over capacity
     - 0
     - die 11.92 mm2, own region 51.9%
     - Floorplan at 52% utilization
   * - eco-0 to eco-3
     - b741c46 to d3bf2a1
     - both
     - post-route ECO stage
     - +0.796 (eco-1, sign-off slack item)
     - 0
     - +0.079 (eco-1)
     - 
     - 
     - 
     - Post-route ECO
   * - fill-1 to fill-6
     - 5b658a4, 3972e5c
     - both
     - partition fill, fill timing bound
     - +0.807 (chip func slow, fill as ground)
     - 0
     - +0.069
     - 
     - 
     - 
     - Fill of the partitions
   * - fill-7
     - 793ee79
     - both
     - fill timing bound, sign-off's extraction, three corners
     - +0.069 (chip func slow, fill as ground)
     - 0
     - +0.090 (partition fast)
     - 
     - 
     - 
     - Fill of the partitions
   * - mutants-2
     - 0709d98
     - otb_chip
     - mutants item
     - 
     - 
     - 
     - 
     - 
     - 27 of 30 caught (90%)
     - Testbench on the RTL
   * - bench-3
     - 0709d98
     - otb_chip
     - testbench on the RTL, 12 runs
     - 
     - 
     - 
     - 
     - 
     - coverage 98.16% lines, 97.08% branches
     - Testbench on the RTL
   * - te-signoff-4
     - b77931c, with the ECO stage and the partition fill before their commits
     - track_engine
     - whole sign-off, first on the new outline
     - +0.357
     - 0
     - +0.070
     - 
     - 0
     - 
     - track_engine sign-off
   * - chip-signoff-2
     - 867b967, with the ECO stage and the partition fill before their commits
     - otb_chip
     - whole sign-off, first on the new floorplan
     - +0.840
     - 0
     - +0.028
     - 
     - 0
     - die 11.92 mm2
     - otb_chip sign-off
   * - te-signoff-5
     - da153ea
     - track_engine
     - whole sign-off from an empty build folder, --record
     - +0.357
     - 0
     - +0.070
     - 0 (tightest 80%)
     - 0
     - 1,373,575 um2 outline, 52.0%
     - track_engine sign-off
   * - chip-signoff-3
     - da153ea
     - otb_chip
     - whole sign-off from an empty build folder, --record
     - +0.840
     - 0
     - +0.028
     - 0.4% of the die over capacity at the first global route
     - 0
     - die 11,923,209 um2, own region 51.9%
     - otb_chip sign-off
   * - release-1
     - da153ea
     - both
     - sign-off with the release bars on the layout of te-signoff-5 and chip-signoff-3
     - +0.357, +0.840
     - 0
     - +0.070, +0.028
     - 
     - 0
     - SIGNOFF PASS at both levels, record unchanged
     - otb_chip sign-off, Release runs
   * - exceptions-2, exceptions-bad-1
     - 363db4a
     - both
     - exception tables on the release 1.0 layout (``make exceptions``), and their bad inputs
     - 
     - 
     - 
     - 
     - 
     - 23 and 6 exceptions, 5,175 of 26,046 and 146 of 3,489 endpoints, equal to the sign-off; four bad inputs stopped it
     - otb_chip sign-off, track_engine sign-off (Exceptions)
   * - views-4, sr-rtl-4, sr-gates-4, sr-random-4
     - da153ea
     - both
     - hand-off views and the stop-restart run on the signed-off layout
     - 
     - 
     - 
     - 
     - 
     - 48 stops, 278 of 278 hits, WAKE_MAX 4
     - Stop-restart run; Integration notes
   * - antenna-1, antenna-te-1, antenna-low-1, antenna-nodiode-1, antenna-bad-1, antenna-2, antenna-te-2
     - 1bcf196, 9bf030e, 58e5bfb
     - both
     - strict antenna deck on the GDS of release 1.0
     - 
     - 
     - 
     - 
     - 
     - no item at either level, highest ratio 199.1 against 200; 17 cell inputs above 220 with the chip's diodes deleted
     - Antenna ratios on the chip's GDS
   * - te-mutants-0 to te-mutants-4
     - 1bcf196 to 128ad06
     - track_engine
     - mutants item
     - 
     - 
     - 
     - 
     - 
     - 29 of 30 caught (96.7%) before, 30 of 30 with reset_release
     - Testbench on the RTL
   * - bench-4, te-bench-1
     - 128ad06
     - both
     - testbench on the RTL, 12 runs a level
     - 
     - 
     - 
     - 
     - 
     - 9.3 s and 11.4 s of simulation, coverage 98.16% and 98.18% of lines
     - Testbench on the RTL
   * - probes-1, pmt-synth-1
     - d308ae3, 1b3288d
     - otb_chip
     - probes of the testbench runs, synthesis of pmt_receiver alone
     - 
     - 
     - 
     - 
     - 
     - PMT FIFO count at most 3, window read bits 31 to 24 unloaded
     - Testbench on the RTL
   * - bench-5, bench-5n
     - c61ca8e
     - otb_chip
     - testbench on the RTL, 12 runs with the reset sweeps; bench-5n without reset_spi, not committed
     - 
     - 
     - 
     - 
     - 
     - bench open (reset_spi listed), 16.2 s; coverage 98.16% lines, 97.08% branches (bench-5n)
     - Testbench on the RTL, Reset sweeps
   * - te-bench-2
     - c61ca8e
     - track_engine
     - testbench on the RTL, 11 runs
     - 
     - 
     - 
     - 
     - 
     - pass, 14.2 s, coverage 98.18% lines, 97.86% branches
     - Testbench on the RTL, Reset sweeps
   * - mutants-3, mutants-3n
     - c61ca8e
     - otb_chip
     - mutants item; mutants-3n without reset_spi, not committed
     - 
     - 
     - 
     - 
     - 
     - not judged while reset_spi fails; 27 of 30 caught (mutants-3n)
     - Testbench on the RTL, Reset sweeps
   * - rs-random-1
     - 236b500
     - otb_chip
     - reset sweeps on the routed netlists of release 1.0 from a random start
     - 
     - 
     - 
     - 
     - 
     - reset_spi fails as on the RTL, reset_link passes (200,014 cycles)
     - Testbench on the RTL, Reset sweeps
   * - frozen-bench, eco-function-0 to eco-function-2
     - c7d4551, 94a9d5c
     - otb_chip, otb_chip_eco
     - testbench on the frozen RTL and on three patches of it
     - 
     - 
     - 
     - 
     - 
     - reset_spi ignores 3 of 32 cut writes on the frozen RTL and 32 of 32 with the committed patch
     - SPI reset ECO
   * - eco-layout-1, eco-rest-1
     - ac4df3e, a16130b
     - otb_chip_eco
     - ECO on the routed chip, sign-off without the whole run
     - +0.493
     - 0
     - +0.084
     - 
     - 0
     - 6 cells added in place of fill, none moved
     - SPI reset ECO
   * - repro-1.0
     - 1bcf196
     - both
     - whole sign-off of tag v1.0 from an empty build folder
     - +0.840
     - 0
     - +0.028
     - 
     - 0
     - figures of release 1.0 reproduced
     - Extraction as sign-off extracts
   * - power-0
     - 1bcf196
     - otb_chip
     - power and levels items without the partition's run
     - 
     - 
     - 
     - 
     - 
     - 39.809 mW, levels fails; 96.154 mW with the run
     - otb_chip sign-off
   * - edge-0, edge-1
     - 1bcf196, ab9f4b7
     - otb_chip
     - paths across the partition edge, old and new views on the 1.0 chip
     - +0.840
     - 0
     - +0.028
     - 
     - 
     - sign-off and flat timing 0.41 ns apart before, 0.06 ns after
     - Extraction as sign-off extracts
   * - te-signoff-6, te-signoff-7, chip-signoff-4
     - ab9f4b7
     - both
     - whole sign-off with the new extraction, chip placed again
     - +0.173
     - 0
     - +0.083
     - 
     - 0
     - chip record item fails on its moved figures only
     - Extraction as sign-off extracts
   * - eco-4
     - aa793cb
     - otb_chip
     - post-route ECO with 0.3 ns of setup in hand, slack, electrical, antenna, routing, clocks
     - +0.493
     - 0
     - +0.084
     - 
     - 0
     - 78 buffers, 81 cells resized, one locked cell shifted
     - Extraction as sign-off extracts
   * - final-1.1: te-signoff-8, chip-signoff-5
     - 8d65064
     - both
     - make signoff --record from an empty build folder, own checks, exceptions-3, fill bound, strict antenna deck, views-5
     - +0.493
     - 0
     - +0.084
     - 
     - 0
     - partition PASS; chip OPEN on reset_spi only
     - otb_chip sign-off, Release 1.1
   * - te-release-2
     - 8d65064
     - track_engine
     - release bars on the layout of final-1.1
     - +0.357
     - 0
     - +0.070
     - 
     - 0
     - SIGNOFF PASS, record unchanged
     - otb_chip sign-off, Release 1.1
   * - chip-eco-signoff-1
     - e85d6ef
     - otb_chip_eco
     - make signoff-chip-eco --record in the clone of final-1.1: patched RTL, synthesis, ECO script, GDS, whole sign-off
     - +0.493
     - 0
     - +0.084
     - 
     - 0
     - SIGNOFF PASS, 30 checks; 6 cells added
     - SPI reset ECO
   * - chip-eco-release-1
     - a474a39
     - otb_chip_eco
     - release bars on the layout of chip-eco-signoff-1
     - +0.493
     - 0
     - +0.084
     - 
     - 0
     - SIGNOFF PASS with the release bars, 31 checks, record unchanged
     - SPI reset ECO
   * - views-6
     - a474a39
     - otb_chip_eco
     - hand-off views of the chip with the ECO
     - 
     - 
     - 
     - 
     - 
     - 116,080 instances, 38,739 nets
     - Integration notes
   * - spares-1
     - b318c01
     - both
     - spare groups after global placement, first mix, 40 um samples
     - 
     - 
     - 
     - 
     - 
     - partition 8 groups, chip 19; reach 489 um and 469 um by the floorplan check
     - Spare cells and the metal-only ECO
   * - spares-2
     - 73e61f8
     - both
     - every row piece sampled at 20 um, reach aimed at 420 um, second mux2 and a tie-high
     - 
     - 
     - 
     - 
     - 
     - partition 9 groups (162 spares), chip 19 (342); farthest row point 426 um and 435 um
     - Spare cells and the metal-only ECO
   * - route-spares-1
     - b318c01
     - otb_chip
     - global route of the first base with spares, and the same placement without spares
     - 
     - 
     - 
     - 47 edges short of tracks (65 without spares)
     - 
     - tightest 145% at the spine foot
     - Spare cells and the metal-only ECO
   * - route-spares-2
     - 73e61f8
     - otb_chip
     - global route on the partition views of spares-2
     - 
     - 
     - 
     - failed
     - 
     - 774 nets across 448 tracks at the lower partitions' top edge
     - Spare cells and the metal-only ECO
   * - route-spares-3
     - 1f266e1
     - otb_chip
     - soft placement blockage over the north spine, to GDS
     - +0.687 (flow)
     - 0
     - +0.033 (flow)
     - 0 (2,320 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - spine 18.4%, south band 56.0%
     - Spare cells and the metal-only ECO
   * - eco-metal-1
     - d682c2d
     - otb_chip_eco
     - metal-only ECO on the first base with spares; frozen, equiv, rtl, structure and crossings items
     - +0.306 (flow)
     - 0
     - +0.057 (flow)
     - 
     - 0
     - 6 spares claimed in g00, 20 nets rerouted
     - Spare cells and the metal-only ECO
   * - eco-metal-2
     - 1f266e1
     - otb_chip_eco
     - metal-only ECO on route-spares-3, base-layer comparison, whole sign-off without the record
     - +0.769
     - 0
     - +0.041
     - 
     - 0
     - 6 spares claimed in g12, base layers equal, 3,008 XOR polygons on 13 metal and via layers
     - Spare cells and the metal-only ECO
   * - base-layers-0
     - ca47e32
     - otb_chip_eco
     - base-layer comparison of the release 1.1 chip with its functional ECO
     - 
     - 
     - 
     - 
     - 
     - FAIL as it must: 5 base layers and 26 placements differ
     - Base layers of a metal-only ECO
   * - base-layers-1
     - ca47e32
     - otb_chip_eco
     - make base-layers-bad on release 1.1's GDS
     - 
     - 
     - 
     - 
     - 
     - every bad case fails, the metal-only copy passes
     - Base layers of a metal-only ECO
   * - spi-start-1
     - 455c840
     - otb_chip
     - testbench on the frozen RTL with transfers right after rst_n
     - 
     - 
     - 
     - 
     - 
     - 16 of 16 first transfers; reset_spi still fails on the listed miss
     - Testbench on the RTL
   * - spi-start-2
     - 455c840
     - otb_chip_eco
     - testbench on the patched RTL with transfers right after rst_n
     - 
     - 
     - 
     - 
     - 
     - bench 18 of 18, coverage 98.30% and 97.23%
     - Testbench on the RTL
   * - gates-eco-0
     - fd48d6b
     - otb_chip_eco
     - stop-restart and reset sweeps on the netlists of eco-metal-2 from random start 5 (make gates-eco)
     - 
     - 
     - 
     - 
     - 
     - stop-restart 48 stops, no loss; reset_spi 32 of 32 and 16 of 16, reset_link pass
     - Spare cells and the metal-only ECO
   * - final-1.2: te-signoff-9, chip-signoff-6, chip-eco-signoff-2
     - a486462
     - both
     - make signoff --record from an empty build folder: both levels with spares, the metal-only ECO, own checks, floorplan checks, strict antenna deck on three GDS, base-layer comparison, views-7 and views-8, gates-eco-1
     - +0.769
     - 0
     - +0.041
     - 0 (chip 2,320 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - partition PASS; chip OPEN on reset_spi only; ECO chip PASS, 30 checks
     - otb_chip sign-off, Release 1.2
   * - exceptions-4
     - d5cac38
     - both
     - make exceptions and the rest of that step, rerun in the clone of final-1.2 after the fix of the reasons table's line keys
     - 
     - 
     - 
     - 
     - 
     - 6 and 23 exceptions, 146 and 5,163 excepted endpoints, equal to sign-off; fill bound without a slack below zero
     - otb_chip sign-off, Exceptions
   * - te-release-3
     - a486462
     - track_engine
     - release bars on the layout of te-signoff-9
     - +0.322
     - 0
     - +0.069
     - 
     - 0
     - SIGNOFF PASS, 29 checks, record unchanged
     - track_engine sign-off, Release 1.2
   * - chip-eco-release-2
     - a486462
     - otb_chip_eco
     - release bars on the layout of chip-eco-signoff-2
     - +0.769
     - 0
     - +0.041
     - 
     - 0
     - SIGNOFF PASS, 31 checks, record unchanged
     - otb_chip sign-off, Release 1.2
   * - gates-eco-1
     - a486462
     - otb_chip_eco
     - make gates-eco in final-1.2: stop-restart and the reset sweeps on the hand-off netlists from random start 5
     - 
     - 
     - 
     - 
     - 
     - stop-restart 48 stops, no loss; reset_spi 32 of 32 and 16 of 16; reset_link pass
     - Spare cells and the metal-only ECO
   * - power-1
     - 19a9ead
     - both
     - power breakdown (make power-breakdown) and clock networks (make clock-network) on the sign-off folders of final-1.1 and final-1.2, and the truncated power table (make power-breakdown-bad)
     - 
     - 
     - 
     - 
     - 
     - chip 99.944 mW (clock 14.816) against 96.364 mW (clock 11.277); core_clk's own tree 8.23 to 11.56 mW; the bad table stopped the script
     - Power
   * - gate-proofs-1
     - 28713ea
     - otb_chip
     - make gate-proofs and make gate-proofs-bad on the RTL: hit_select, async_fifo (hit FIFO) and output_link against release 1.2 by k-induction at depth 6, test_mode 0, 1 and free
     - 
     - 
     - 
     - 
     - 
     - 9 of 9 PASS (hit_select 290 to 541 s, the others 4 to 26 s, 542 s in all); both bad modules FAIL at step 4
     - Clock gates of release 1.3
   * - cg-synth-1
     - 35ae35c
     - otb_chip
     - chip synthesis of the release 1.2 RTL with the synthesis clock gating turned on
     - 
     - 
     - 
     - 
     - 
     - 20 gates for 92 bits, none in the three banks
     - Power
   * - cg-synth-2
     - 35ae35c
     - otb_chip
     - as cg-synth-1 with the three banks named
     - 
     - 
     - 
     - 
     - 
     - no gate
     - Power
   * - power-trial-1
     - 1969927
     - otb_chip
     - 80 gates in the RTL (test enable on test_mode), tree in one pass with the gated nets beside the roots, to the final stage, sign-off power item
     - 
     - 
     - 
     - 
     - 
     - 26.57 mW own cells, clock 7.75 mW; core_clk spread 0.924 ns, cam_clk 1.232 ns, over the limits
     - Power
   * - power-trial-2
     - 1969927
     - otb_chip
     - as power-trial-1 with buf_4 driving the register clusters
     - 
     - 
     - 
     - 
     - 
     - 26.24 mW, clock 7.43 mW; spread 1.079 and 1.288 ns
     - Power
   * - power-trial-3
     - a370f46
     - otb_chip
     - gated nets' trees first, then the roots through the gates
     - 
     - 
     - 
     - 
     - 
     - 26.54 mW, clock 7.75 mW; spread 0.472 and 0.165 ns
     - Power
   * - power-trial-4
     - e5797fe
     - otb_chip
     - as power-trial-3, spares judged where they landed (floorplan check)
     - 
     - 
     - 
     - 
     - 
     - floorplan PASS, 21 groups, farthest row point 416 um (498 um before)
     - Power
   * - power-trial-5
     - e5797fe
     - otb_chip
     - test enable on scan_en and FIFO entries without their own load condition (working tree)
     - 
     - 
     - 
     - 
     - 
     - 2,776 fewer logic cells; the die shrank to 3,449 um, not taken; the outline guard later stopped on this netlist
     - Power
   * - power-trial-6
     - b90ba79
     - otb_chip
     - the RTL and flow of release 1.3, to GDS; sign-off of the frozen chip without DRC, LVS and the RTL bench items
     - 
     - 
     - 
     - 
     - 
     - 26.24 mW own cells, clock 7.42 mW; setup +0.687, hold +0.024 ns; every layout, timing and power item passed
     - Power
   * - gate-proofs-2
     - f63959a
     - otb_chip
     - make gate-proofs and make gate-proofs-bad on the RTL of release 1.3 (test enable scan_en)
     - 
     - 
     - 
     - 
     - 
     - 9 of 9 PASS (hit_select 194 to 415 s); both bad modules FAIL at step 4
     - Clock gates of release 1.3
   * - final-1.3a: te-signoff-10, chip-signoff-7, chip-eco-signoff-3
     - b39b4ac
     - both
     - make signoff --record from an empty build folder, release 1.3 design
     - +0.687
     - 0
     - +0.024
     - 0 (chip 3,387 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - partition PASS; chip OPEN on reset_spi only; ECO chip FAIL on equiv (five product bits undecided); own checks, floorplan checks, gated paths, views, base layers, gates-eco and antenna decks passed
     - otb_chip sign-off, Release 1.3
   * - final-1.3b: te-signoff-11, te-release-4, chip-signoff-8
     - 3e7266e
     - both
     - make signoff --record from an empty build folder, with the ECO reference made from the frozen synthesis
     - +0.687
     - 0
     - +0.024
     - 0 (chip 3,387 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - partition PASS and release bars PASS; chip OPEN on reset_spi only; ECO sign-off stopped on the missing patched RTL copy; stopped by hand
     - otb_chip sign-off, Release 1.3
   * - final-1.3: te-signoff-12, te-release-5, chip-signoff-9, chip-eco-signoff-5
     - d92fb73
     - both
     - make signoff --record from an empty build folder; layouts equal to final-1.3a
     - +0.687
     - 0
     - +0.024
     - 0 (chip 3,387 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - partition PASS, release bars PASS; chip OPEN on reset_spi only; ECO chip PASS, 30 checks, 82.5 mW; chip-eco-release-3 and the make's later steps not finished when recorded
     - otb_chip sign-off, Release 1.3
