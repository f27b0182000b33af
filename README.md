# Rockfowl-OTB

Rockfowl-OTB is the track builder of an optical TPC readout in IHP SG13G2.
It joins timestamped hits from a camera with PMT samples from a digitizer into events, finds up to eight straight tracks in each event with a Hough transform, and sends each track with its line sums for z to the DAQ.
The chip (`otb_chip`) has a pad ring, its own units and three SRAMs, and places the hardened partition `track_engine` (four vote lanes, four vote banks) four times.
The core clock is 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C).

![otb_chip as signed off](doc/images/otb_chip_routed.png)

The picture is the routed chip of release 1.2 (run final-1.2) as frozen, the base of the metal-only SPI reset ECO, which changes wiring near the SPI slave only. It shows the pad ring, the four partitions on the west, east and north core edges with the spine between their columns, and the south band with its SRAM row along the south core edge.
Each partition holds its four banks in one column on its outer edge. The placed chip, the global router's overflow map and the routed partition are in [doc/images](doc/images).

## Status

Release 1.2 is built by one `make signoff SIGNOFF_FLAGS=--record` from a clean clone with an empty build folder (run final-1.2, commit a486462), which signs off the partition, the chip as frozen and the chip with the metal-only SPI reset ECO, and runs the project's own checks.
The product is the chip with the metal-only ECO (`make signoff-chip-eco`, [spare cells and the metal-only ECO](runs/spares.rst)): it gives SIGNOFF PASS with the same limits as the chip (chip-eco-signoff-2), equivalence proves its netlist equal to the patched RTL, and it passes the release bars on the same layout (chip-eco-release-2).
The partition gives SIGNOFF PASS (te-signoff-9) and passes the release bars (te-release-3).
The chip as frozen gives SIGNOFF OPEN (chip-signoff-6), with every layout, timing, power and decks check passed and only the bench, coverage, mutants and gatesim checks open on the listed miss of rst_n across an SPI write (testbench run reset_spi, in signoff/pending), which the ECO mends.
Both levels carry spare cells in their base layouts (Specification, Spare cells), and the ECO uses only spares and wiring: the base-layer comparison of the two chip GDS passes (`make base-layers`) and fails on its bad inputs.
The functional ECO of release 1.1, which added cells, stays in the history (tag `v1.1`).
In final-1.2 the step of the exception tables stopped, because their reasons table still keyed the func constraints by line numbers from before two added comment lines. The keys were fixed (commit d5cac38, no constraint changed), and that step, with the paths across the partition edge and the fill bound, was run again in the same clone on the same layouts (exceptions-4); every other step of the make passed.
The runs are recorded in [runs/](runs/README.rst), and their figures are in runs/signoff.csv and runs/figures_1.2.csv.
The RTL is frozen at commit 592a2e3. The ECO's RTL change is the patch eco/spi_reset.patch, which the build applies to a copy.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| cycles per hit | 8.0 at most | 8.0 | chip-eco-signoff-2 (bench) | met |
| partition wake | 4 cycles at most | 4 (WAKE_MAX) | chip-eco-signoff-2, te-signoff-9 (bench) | met |
| stop-restart | 40 stops, 5 per clock and partition, 50,000 cycles, no loss | 48 stops, 8 each, 33,104 cycles, every output word compared with the model, also on the ECO chip's routed netlists from a random start | final-1.2 (own bench check, make gates-eco) | met |
| resets at minimum length in each cycle of a transfer | no port accepts a transfer during reset, an access in the first cycle after each reset | reset_spi: 32 of 32 cut SPI writes ignored and 16 of 16 first transfers after rst_n correct with the ECO (3 of 32 and 16 of 16 on the frozen RTL); reset_link passes; both also on the ECO chip's routed netlists from a random start | chip-eco-signoff-2, chip-signoff-6, final-1.2 (make gates-eco) | met with the ECO |
| coverage of the RTL | 90% of lines and branches | chip 98.3%, 97.2% (ECO RTL); partition 98.2%, 97.9% | chip-eco-signoff-2, te-signoff-9 | met |
| mutants caught | 85% | chip 90% (27 of 30) (ECO RTL); partition 100% (30 of 30) | chip-eco-signoff-2, te-signoff-9 | met |
| partition setup and hold, 8.51 ns | slack 0 or more at every corner | +0.322 ns, +0.069 ns | te-signoff-9 | met |
| chip setup and hold, both modes | slack 0 or more at every corner | ECO +0.769 ns, +0.041 ns (frozen the same) | chip-eco-signoff-2, chip-signoff-6 | met |
| utilization at the start | 52% at both levels | partition core 52.0%, chip's own region 51.9%; the spares add 0.2 points at each (0.4% and 0.6% of the start area) | final-1.2 (floorplan checks) | met |
| spare cells | about 1% to 2% of the logic cells, every row within reach of a group | partition 162 in 9 groups (2.4% of 6,637), chip 342 in 19 groups (1.2% of 28,578); farthest row point 426 um and 435 um from a group, against 440 um | final-1.2 (floorplan checks) | met, partition above 2% |
| partition outline | 1,380,000 um2 at most | 1311.84 um x 1047.06 um, 1,373,575 um2 | te-signoff-9 | met |
| die | square, 11,925,000 um2 at most | 3453 um x 3453 um, 11,923,209 um2 | chip-eco-signoff-2 | met |
| channels between partitions | 40 um at most | 11.34 um | final-1.2 (floorplan check) | met |
| global route | no gcell edge with more wires than free tracks | chip: 2,320 edges over the adjusted capacity by 4,200 tracks, all with free tracks; partition: 1 edge over the adjusted capacity by 1 track, with free tracks | final-1.2 (global-route logs) | met |
| static drop, per rail | 3% over both levels, shared 1.5% and 1.5% | chip 0.811% (9.7 mV) with the partitions' current, partition 0.062%, together 0.87% | chip-eco-signoff-2, te-signoff-9 | met |
| power at 8.51 ns, workload | | chip 99.9 mW with each partition at 14.1 mW | chip-eco-signoff-2, te-signoff-9 | figure |
| strict antenna deck | ratio 220 at most | no item on the partition, the frozen chip or the ECO chip | final-1.2 (make antenna-strict, antenna-strict-te, antenna-strict-eco) | met |
| base layers of the ECO | no change below Metal1, some change above | every layer outside the metal stack and every cell placement equal, metal and via layers changed | final-1.2 (make base-layers) | met |
| sign-off | SIGNOFF PASS at every level | partition PASS; chip with the ECO PASS; chip as frozen OPEN on the listed miss | te-signoff-9, chip-eco-signoff-2, chip-signoff-6 | met with the ECO |

The chip's drop counts each partition's current at the partition's supply pins, with the power of the partition's own run, and the partition's drop inside its outline comes from that run, so the two figures add (otb_chip sign-off record, Release 1.2).
The sizes are derived in the specification (Floorplan sizes). The chip's spine starts near 18% and its south band near 56% (floorplan check): a soft placement blockage keeps global placement out of the spine north of the lower partitions, which stays a routing channel (runs record, Spare cells and the metal-only ECO).
Against release 1.1 the chip's worst setup rose from +0.493 to +0.769 ns, its worst hold (shift mode, slow corner) fell from +0.108 to +0.041 ns, and its power rose from 96.4 to 99.9 mW, nearly all of it in the clock network on the new placement (11.3 to 14.8 mW). The table of every mode and corner is in the sign-off record (otb_chip sign-off record, Release 1.2).

| Cells | Requirements' estimate | Synthesized | Logic cells | Run |
|---|---|---|---|---|
| partition | 16,000 | 6,882 | 6,633 | te-signoff-9 |
| chip's own logic | 14,000 | 30,621 (with pads) | 28,493 | chip-signoff-6 |
| whole chip with four partitions | about 78,000 | 58,149 | 55,025 | chip-signoff-6 |

The spare cells are not counted in these figures. The design meets every function at VOTE_LANES = 4, the largest the specification accepts, and is neither padded nor cut to approach the estimates. The locked planned sizes are the measured counts doubled (14,000 and 62,000 cells).

Open or not checked, each with its reason in the run records and the integration notes (Open checks): the frozen chip's reset_spi miss, mended by the metal-only ECO; three chip mutants stand with written arguments and traces rather than tests (runs record, Testbench on the RTL); the fill is seen by no extraction, and its effect is bounded by a run with fill as ground metal in every mode and corner (make fill-timing, no slack below zero); the partition's sign-off does not check density, whose TopMetal minima only the die can meet; the partition's spares are 2.4% of its logic cells, above the usual 2%, because its lane channels need groups of their own (design review P4).

## Release 1.2

Release 1.2 is commit a486462 for both levels and the metal-only ECO, the records of final-1.2, and the tag `v1.2` on the commit that carries this README. `v1.0` and `v1.1` stay buildable from their tags.
What changed from 1.1, and why:

- Both levels carry spare cells in groups of 18 with their tie cells, placed after global placement by the units that a fix is likely to touch and until every row lies within 440 um of a group, marked dont_touch and kept out of the scan chains (Specification, Spare cells, with its review P1 to P11). A late fix then needs only metal and via masks.
- The SPI reset fix is made again as a metal-only ECO: it claims a flop, two nor3, an a21o, an or2 and an and2 of one spare group and rewires them, with no cell added, removed or moved. The ECO's sign-off keeps the base layers and the placement in its frozen table, and the project's base-layer comparison checks both GDS on every layer below the metal stack.
- A soft placement blockage over the spine north of the lower partitions keeps the timing-driven placer from moving the hit select there, where its nets overran the tracks across the spine, so the chip's global route has no edge over its free tracks (release 1.1 had 30).
- The testbench starts SPI transfers one spi_clk period and the least time that the interface allows (now stated) after rst_n ends, on the frozen and the patched RTL. Stop-restart and the reset sweeps run on the ECO chip's routed netlists from a random start in make signoff, as does the strict antenna deck on the ECO's GDS.
- The func constraints' comment on rst_n's reach is corrected.

It does not contain GDS, netlists, Liberty, LEF, SPEF or SDC copies: `make signoff` rebuilds them, and `make views` and `make views-eco` gather the hand-off sets under build/views (see the [integration notes](doc/integration.rst)); the chip's set to hand over is that of the ECO.
The release bars of the sign-off command passed on the same layouts in the same clone: te-release-3 for the partition and chip-eco-release-2 for the chip with the ECO, each record item comparing every figure that final-1.2 wrote. The chip as frozen cannot take the release bars while its open item stands.

Release 1.1 is commit 8d65064 with the functional ECO of commit e85d6ef and the tag `v1.1`, and release 1.0 is commit da153ea with the tag `v1.0`. Their figures are in the runs records (final-1.1, chip-eco-signoff-1; te-signoff-5, chip-signoff-3) and in runs/figures_1.1.csv.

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
| `make signoff` | both levels from the RTL to GDS and the metal-only ECO, the sign-off command on each, the own checks and their bad inputs, the floorplan checks, the exception tables, the paths across the partition edge, the fill bound, the strict antenna deck on every GDS, the base-layer comparison, the hand-off views and the gate-level runs on the ECO chip (about two hours) |
| `make own-checks`, `make own-checks-bad` | the project's own checks (scan shift, clocks, flat timing, four-state and random-start reset, bench figures), and their bad inputs |
| `make exceptions`, `make exceptions-bad` | the exception tables of the sign-off records, counted on the final layouts with the sign-off's parasitics and compared with its count, and their bad inputs |
| `make fill-timing`, `make own-edge-paths` | the fill's bound on setup and hold in every mode and corner, and the worst paths across the partition edge from sign-off and from the flat timing |
| `make antenna-strict`, `make antenna-strict-te`, `make antenna-strict-eco` | the stricter antenna deck on the chip's, the partition's and the ECO chip's GDS |
| `make signoff-chip-eco` | the metal-only ECO (patched RTL copy, its synthesis, the script that rewires spare cells on the routed chip, GDS) and its sign-off |
| `make base-layers`, `make base-layers-bad` | the comparison of the frozen chip's and the ECO's GDS on every layer below the metal stack, and its bad inputs |
| `make views-eco`, `make gates-eco` | the hand-off views of the chip with the ECO, and stop-restart and the reset sweeps on its netlists from a random start |
| `make gate-proofs`, `make gate-proofs-bad` | the formal proofs (SymbiYosys) that the clock gates of release 1.3 leave hit_select, async_fifo and output_link equal to release 1.2 in both modes of test_mode, and two bad modules that must fail ([clock gates of release 1.3](runs/gate_proofs.rst)) |
| `make release-figures` | the figures of the three sign-off reports in runs/figures_RELEASE.csv |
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
