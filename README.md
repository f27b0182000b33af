# Rockfowl-OTB

Rockfowl-OTB is the track builder of an optical TPC readout in IHP SG13G2.
It joins timestamped hits from a camera with PMT samples from a digitizer into events, finds up to eight straight tracks in each event with a Hough transform, and sends each track with its line sums for z to the DAQ.
The chip (`otb_chip`) has a pad ring, its own units and three SRAMs, and places the hardened partition `track_engine` (four vote lanes, four vote banks) four times.
The core clock is 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C).

![otb_chip as signed off](doc/images/otb_chip_routed.png)

The picture is the routed chip of release 1.1 (run final-1.1, before the functional ECO, which adds six cells beside the SPI slave), on the floorplan of release 1.0. It shows the pad ring, the four partitions on the west, east and north core edges with the spine between their columns, and the south band with its SRAM row along the south core edge.
Each partition holds its four banks in one column on its outer edge. The placed chip, the global router's overflow map and the routed partition are in [doc/images](doc/images).

## Status

Release 1.1 is built by one `make signoff SIGNOFF_FLAGS=--record` from a clean clone with an empty build folder (run final-1.1, commit 8d65064), followed by the functional ECO's sign-off in the same clone (commit e85d6ef).
The partition is signed off: SIGNOFF PASS with every check passed or not applicable (te-signoff-8), and the release bars passed on the same layout (te-release-2).
The chip as frozen is not: its sign-off (chip-signoff-5) is SIGNOFF OPEN, with every layout, timing, power and decks check passed and the bench, coverage, mutants and gatesim checks open on one listed miss. rst_n across an SPI write lets the write land after the reset (testbench run reset_spi, in signoff/pending).
That miss is mended by a functional ECO on the routed chip ([SPI reset ECO](runs/spi_reset_eco.rst)), whose own sign-off configuration with the same limits gives SIGNOFF PASS (chip-eco-signoff-1) and passes the release bars on the same layout (chip-eco-release-1).
The runs are recorded in [runs/](runs/README.rst), and their figures are in runs/signoff.csv.
The RTL is frozen at commit 592a2e3. The ECO's RTL change is the patch eco/spi_reset.patch, which the build applies to a copy.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| cycles per hit | 8.0 at most | 8.0 | chip-signoff-5 (bench) | met |
| partition wake | 4 cycles at most | 4 (WAKE_MAX) | chip-signoff-5, te-signoff-8 (bench) | met |
| stop-restart | 40 stops, 5 per clock and partition, 50,000 cycles, no loss | 48 stops, 8 each, 33,104 cycles, every output word compared with the model | final-1.1 (own bench check of the stop_restart run) | met |
| resets at minimum length in each cycle of a transfer | no port accepts a transfer during reset | reset_spi: 3 of 32 cut SPI writes ignored on the frozen RTL, 32 of 32 with the ECO; reset_link passes | chip-signoff-5, chip-eco-signoff-1 | met with the ECO |
| coverage of the RTL | 90% of lines and branches | chip 98.3%, 97.2% (ECO RTL); partition 98.2%, 97.9% | chip-eco-signoff-1, te-signoff-8 | met |
| mutants caught | 85% | chip 90% (27 of 30) (ECO RTL); partition 100% (30 of 30) | chip-eco-signoff-1, te-signoff-8 | met |
| partition setup and hold, 8.51 ns | slack 0 or more at every corner | +0.357 ns, +0.070 ns | te-signoff-8 | met |
| chip setup and hold, both modes | slack 0 or more at every corner | +0.493 ns, +0.084 ns; ECO +0.493 ns, +0.084 ns | chip-signoff-5, chip-eco-signoff-1 | met |
| core_clk insertion to partition registers and macros | 5.9 ns | 3.74 ns | final-1.1 (own clock check) | met |
| core_clk skew, within a partition and across the domain | 0.6 ns, 0.8 ns | 0.117 ns, 0.392 ns | final-1.1 (own clock check) | met |
| cam_clk insertion, skew | 3.5 ns, 0.5 ns | 1.67 ns, 0.061 ns | final-1.1 (own clock check) | met |
| pmt_clk insertion, skew | 3.5 ns, 0.5 ns | 2.19 ns, 0.284 ns | final-1.1 (own clock check) | met |
| utilization at the start | 52% at both levels | partition core 52.0%, chip's own region 51.9% | final-1.1 (floorplan checks) | met |
| partition outline | 1,380,000 um2 at most | 1311.84 um x 1047.06 um, 1,373,575 um2 | te-signoff-8 | met |
| die | square, 11,925,000 um2 at most | 3453 um x 3453 um, 11,923,209 um2 | chip-signoff-5 | met |
| channels between partitions | 40 um at most | 11.34 um | final-1.1 (floorplan check) | met |
| static drop, per rail | 3% over both levels, shared 1.5% and 1.5% | chip 0.736% (8.8 mV) with the partitions' current, partition 0.048%, together 0.78% | chip-signoff-5, te-signoff-8 | met |
| power at 8.51 ns, workload | | chip 96.4 mW with each partition at 14.1 mW | chip-signoff-5, te-signoff-8 | figure |
| strict antenna deck | ratio 220 at most | no item on either level | final-1.1 (make antenna-strict) | met |
| sign-off | SIGNOFF PASS at every level | partition PASS; chip OPEN as frozen, SIGNOFF PASS with the ECO | te-signoff-8, chip-signoff-5, chip-eco-signoff-1 | met with the ECO |

The clock insertion figures are lower than those of release 1.0 (core_clk 4.44 ns, cam_clk 3.21 ns) because the extraction no longer gives a pad net the pad pin's metal, as sign-off's does not (runs record, Extraction as sign-off extracts).
The chip's drop counts each partition's current at the partition's supply pins, with the power of the partition's own run, and the partition's drop inside its outline comes from that run, so the two figures add (otb_chip sign-off record, Release 1.1).
The sizes are derived in the specification (Floorplan sizes). The chip's spine starts near 29% and its south band near 55%, because the placer keeps much of the iteration controller next to the band (runs record, Floorplan at 52% utilization).

| Cells | Requirements' estimate | Synthesized | Logic cells | Run |
|---|---|---|---|---|
| partition | 16,000 | 6,882 | 6,633 | te-signoff-8 |
| chip's own logic | 14,000 | 30,605 (with pads) | 28,357 | chip-signoff-5 |
| whole chip with four partitions | about 78,000 | 58,133 | 54,889 | chip-signoff-5 |

The design meets every function at VOTE_LANES = 4, the largest the specification accepts, and is neither padded nor cut to approach the estimates. The locked planned sizes are the measured counts doubled (14,000 and 62,000 cells).

Open or not checked, each with its reason in the run records and the integration notes (Open checks): the frozen chip's reset_spi miss, mended only in the ECO; three chip mutants stand with written arguments and traces rather than tests (runs record, Testbench on the RTL); the fill is seen by no extraction, and its effect is bounded by a run with fill as ground metal in every mode and corner (fill-7 and make fill-timing, no slack below zero); the partition's sign-off does not check density, whose TopMetal minima only the die can meet; the flow's final report reads the chip's func setup 0.070 ns below sign-off on the ECO-repaired path (runs record, Extraction as sign-off extracts).

## Release 1.1

Release 1.1 is commit 8d65064 for both levels as frozen, the functional ECO of commit e85d6ef, their records, and the tag `v1.1` on the commit that carries this README. `v1.0` stays buildable from its tag.
What changed from 1.0, and why:

- Every extraction of the flow now works as sign-off's: the technology LEF's cut resistance, capacitance scaled by 1.12 and 0.88 at the slow and fast corners, and only nets with a routed wire. The partition's timing views are written a corner at a time from that corner's parasitics, and the hand-off carries a SPEF a corner. Across the partition edge the flat timing and sign-off now agree within 0.06 ns (they were 0.41 ns apart), and the flow's final report lies within 0.032 ns of sign-off (runs record, Extraction as sign-off extracts). The chip was placed and routed again on the new views.
- The chip's post-route ECO keeps 0.3 ns of setup in hand for the fill, which took the new chip's worst setup from +0.173 to +0.493 ns.
- The resets are swept over every bit of an SPI write and read, every word of the output link and the FIFOs' read sides (reset_spi, reset_link), and the interface states out_clk's behaviour under a core reset. reset_spi found the SPI write miss, which the functional ECO mends.
- The partition's reset release is tested (reset_release in the chip's bench, reset_ports in the partition's own), and the partition's mutants rose from 97% to 100%.
- The strict antenna deck runs on both levels' GDS in make signoff (no item; highest ratio 199.1 of 200 on release 1.0's GDS).
- The fill's effect is bounded on the released layout by make fill-timing, the exception tables are regenerated by make exceptions, and make signoff-chip signs the partition off first whenever its run was made on other files, since otherwise the chip's power counts the partitions as zero (run power-0).

It does not contain GDS, netlists, Liberty, LEF, SPEF or SDC copies: `make signoff` rebuilds them, and `make views` gathers the hand-off set under build/views (see the [integration notes](doc/integration.rst)).
The release bars of the sign-off command passed on the same layouts in the same clone: te-release-2 for the partition (29 checks) and chip-eco-release-1 for the chip with the ECO (31 checks), each record item comparing every figure that final-1.1 and chip-eco-signoff-1 wrote (otb_chip sign-off record, Release 1.1). The chip as frozen cannot take the release bars while its open item stands.

Release 1.0 is commit da153ea with its records and the tag `v1.0`. Its figures are in the runs records (te-signoff-5, chip-signoff-3).

## Using it

The project needs the sign-off command `signoff` (1.6d), which is the only judge of sign-off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with IHP SG13G2 under `$PDK_ROOT` and the open flow's platform views under `$FLOW_HOME`.
A Makefile drives every step, and `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, testbench with coverage (frozen RTL and the ECO's patched copy), mutants, the partition through placement with its checks and equivalence proof, early sign-off of both levels |
| `make bench`, `make mutants` | testbench runs and mutants through the sign-off command |
| `make cases` | regenerates the test cases from the reference model |
| `make te-place`, `make te-backend` | partition through placement, then through the ECO stage to GDS and its views |
| `make chip-place`, `make chip-backend` | chip through placement, then through the ECO stage to GDS |
| `make signoff` | both levels from the RTL to GDS and the functional ECO, the sign-off command on each, the own checks and their bad inputs, the floorplan checks, the exception tables, the paths across the partition edge, the fill bound, the strict antenna deck and the hand-off views (about 90 minutes) |
| `make own-checks`, `make own-checks-bad` | the project's own checks (scan shift, clocks, flat timing, four-state and random-start reset, bench figures), and their bad inputs |
| `make exceptions`, `make exceptions-bad` | the exception tables of the sign-off records, counted on the final layouts with the sign-off's parasitics and compared with its count, and their bad inputs |
| `make fill-timing`, `make own-edge-paths` | the fill's bound on setup and hold in every mode and corner, and the worst paths across the partition edge from sign-off and from the flat timing |
| `make antenna-strict`, `make antenna-strict-te` | the stricter antenna deck on the chip's and the partition's GDS |
| `make signoff-chip-eco` | the functional ECO (patched RTL copy, its synthesis, the script on the routed chip, GDS) and its sign-off |
| `make reset-sweeps-random` | the reset sweeps on the hand-off netlists from a random start |
| `make views`, `make stop-restart` | the hand-off views of both levels, and the stop-restart run with its figures |
| `make pictures` | the pictures in doc/images |

`.ci/run` calls `make ci`, which takes about five minutes.

## Documents

- [Specification](doc/specification.rst): the plan with its floorplan, clocking and derived sizes.
- [Interface](doc/interface.rst): pins, protocols, records, registers, resets and the outcome where requests meet.
- [Integration notes](doc/integration.rst): the hand-off views, pads, supplies, resets, clocks, test mode, the partition's abstract and the constraints.
- [Design review](doc/design_review.rst): the findings, their fixes and the test or run that covers each.
- [Runs](runs/README.rst): every run that decided something, with its commit and figures.
