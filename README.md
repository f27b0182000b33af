# Rockfowl-OTB

Rockfowl-OTB is the track builder of an optical TPC readout in IHP SG13G2.
It joins timestamped hits from a camera with PMT samples from a digitizer into events, finds up to eight straight tracks in each event with a Hough transform, and sends each track with its line sums for z to the DAQ.
The chip (`otb_chip`) has a pad ring, its own units and three SRAMs, and places the hardened partition `track_engine` (four vote lanes, four vote banks) four times.
The core clock is 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C).

![otb_chip as signed off](doc/images/otb_chip_routed.png)

The picture is the routed chip of run chip-signoff-3: the pad ring, the four partitions on the west, east and north core edges with the spine between their columns, and the south band with its SRAM row along the south core edge.
Each partition holds its four banks in one column on its outer edge. The placed chip, the global router's overflow map and the routed partition are in [doc/images](doc/images).

## Status

Both levels are signed off at commit da153ea. A clean clone of that commit, built from an empty build folder with `make signoff SIGNOFF_FLAGS=--record`, gave SIGNOFF PASS at both levels (runs te-signoff-5 and chip-signoff-3) with every locked goal met and the project's own checks passing.
The runs are recorded in [runs/](runs/README.rst), and their figures are in runs/signoff.csv.
The RTL is frozen at commit 592a2e3. An RTL change needs a reason from a report, a review or a failing test, named in its commit message.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| cycles per hit | 8.0 at most | 8.0 | chip-signoff-3 (bench) | met |
| partition wake | 4 cycles at most | 4 (WAKE_MAX) | chip-signoff-3, te-signoff-5 (bench) | met |
| stop-restart | 40 stops, 5 per clock and partition, 50,000 cycles, no loss | 48 stops, 8 each, 33,104 cycles, 8 of 8 events and 278 of 278 hits compared | sr-rtl-3, sr-gates-3 ([stop-restart record](runs/stop_restart.rst)) | met |
| coverage of the RTL | 90% of lines and branches | chip 98.2%, 97.1%; partition 98.2%, 97.9% | chip-signoff-3, te-signoff-5 | met |
| mutants caught | 85% | chip 90% (27 of 30); partition 97% | chip-signoff-3, te-signoff-5 | met |
| partition setup and hold, 8.51 ns | slack 0 or more at every corner | +0.357 ns, +0.070 ns | te-signoff-5 | met |
| chip setup and hold, both modes | slack 0 or more at every corner | +0.840 ns, +0.028 ns | chip-signoff-3 | met |
| core_clk insertion to partition registers and macros | 5.9 ns | 4.44 ns | chip-signoff-3 (own clock check) | met |
| core_clk skew, within a partition and across the domain | 0.6 ns, 0.8 ns | 0.099 ns, 0.401 ns | chip-signoff-3 (own clock check) | met |
| cam_clk insertion, skew | 3.5 ns, 0.5 ns | 3.21 ns, 0.091 ns | chip-signoff-3 (own clock check) | met |
| pmt_clk insertion, skew | 3.5 ns, 0.5 ns | 3.38 ns, 0.416 ns | chip-signoff-3 (own clock check) | met |
| utilization at the start | 52% at both levels | partition core 52.0%, chip's own region 51.9% | te-signoff-5, chip-signoff-3 (floorplan checks) | met |
| partition outline | 1,380,000 um2 at most | 1311.84 um x 1047.06 um, 1,373,575 um2 | te-signoff-5 | met |
| die | square, 11,925,000 um2 at most | 3453 um x 3453 um, 11,923,209 um2 | chip-signoff-3 | met |
| channels between partitions | 40 um at most | 11.34 um | chip-signoff-3 (floorplan check) | met |
| static drop | 1.5% in the chip, 1.5% in a partition | 0.73% (8.8 mV), 0.048% | chip-signoff-3, te-signoff-5 | met |
| power at 8.51 ns, workload | | chip 96.2 mW, partition 14.1 mW | chip-signoff-3, te-signoff-5 | figure |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS, 28 and 29 checks | te-signoff-5, chip-signoff-3 | met |

The sizes are derived in the specification (Floorplan sizes). The chip's spine starts near 29% and its south band near 55%, because the placer keeps much of the iteration controller next to the band (runs record, Floorplan at 52% utilization).

| Cells | Requirements' estimate | Synthesized | Logic cells | Run |
|---|---|---|---|---|
| partition | 16,000 | 6,882 | 6,633 | te-signoff-5 |
| chip's own logic | 14,000 | 30,605 (with pads) | 28,357 | chip-signoff-3 |
| whole chip with four partitions | about 78,000 | 58,133 | 54,889 | chip-signoff-3 |

The design meets every function at VOTE_LANES = 4, the largest the specification accepts, and is neither padded nor cut to approach the estimates. The locked planned sizes are the measured counts doubled (14,000 and 62,000 cells).

Closed: the specification, the reference model and its cases, the RTL and its freeze, the testbench with every run passing on the RTL and on the routed netlists, the constraints of both levels and modes with every exception accounted for, both levels on the floorplan at 52% through placement, routing, the post-route ECO stage, fill and GDS, the sign-off command's checks at both levels, the project's own scan, clock, flat timing, four-state, random-start and floorplan checks, the strict antenna deck on the GDS of both levels (no item, highest ratio 199.1 against 200), and the hand-off views.
Open or not checked, each with its reason in the run records: three mutants stand with written arguments rather than tests (runs record, Testbench on the RTL); the fill is seen by no timing view, and its effect is bounded by a run with fill as ground metal (runs record, Fill of the partitions); the partition's sign-off does not check density, whose TopMetal minima only the die can meet.

## Release 1.0

Release 1.0 is commit da153ea with its records, the figures above, and the tag `v1.0` on the commit that carries this README.
It contains the RTL, the testbench and cases, the constraints of both modes, the layout flow and its settings, the sign-off configurations, and the records of every run that decided something.
It does not contain GDS, netlists, Liberty, LEF, SPEF or SDC copies: `make signoff` rebuilds them, and `make views` gathers the hand-off set under build/views (see the [integration notes](doc/integration.rst)).
The release runs of the sign-off command (`SIGNOFF_FLAGS=--release`) on the same layout gave SIGNOFF PASS at both levels, with every recorded figure unchanged (runs record, otb_chip sign-off, Release runs).

## Using it

The project needs the sign-off command `signoff` (1.6d), which is the only judge of sign-off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with IHP SG13G2 under `$PDK_ROOT` and the open flow's platform views under `$FLOW_HOME`.
A Makefile drives every step, and `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, testbench with coverage, mutants, the partition through placement with its checks and equivalence proof, early sign-off of both levels |
| `make bench`, `make mutants` | testbench runs and mutants through the sign-off command |
| `make cases` | regenerates the test cases from the reference model |
| `make te-place`, `make te-backend` | partition through placement, then through the ECO stage to GDS and its views |
| `make chip-place`, `make chip-backend` | chip through placement, then through the ECO stage to GDS |
| `make signoff` | both levels from the RTL to GDS, the sign-off command on each, the own checks and their bad inputs, the floorplan checks and the hand-off views (about 47 minutes) |
| `make own-checks`, `make own-checks-bad` | the project's own checks (scan shift, clocks, flat timing, four-state and random-start reset, bench figures), and their bad inputs |
| `make exceptions`, `make exceptions-bad` | the exception tables of the sign-off records, counted on the final layouts with the sign-off's parasitics and compared with its count, and their bad inputs |
| `make views`, `make stop-restart` | the hand-off views of both levels, and the stop-restart run with its figures |
| `make pictures` | the pictures in doc/images |

`.ci/run` calls `make ci`, which takes about five minutes.

## Documents

- [Specification](doc/specification.rst): the plan with its floorplan, clocking and derived sizes.
- [Interface](doc/interface.rst): pins, protocols, records, registers, resets and the outcome where requests meet.
- [Integration notes](doc/integration.rst): the hand-off views, pads, supplies, resets, clocks, test mode, the partition's abstract and the constraints.
- [Design review](doc/design_review.rst): the findings, their fixes and the test or run that covers each.
- [Runs](runs/README.rst): every run that decided something, with its commit and figures.
