# Rockfowl-OTB

Rockfowl-OTB is the track builder of an optical TPC readout in IHP SG13G2.
It joins timestamped hits from a camera with PMT samples from a digitizer into events, finds up to eight straight tracks in each event with a Hough transform, and sends each track with its line sums for z to the DAQ.
The chip (`otb_chip`) has a pad ring, its own units and three SRAMs, and places the hardened partition `track_engine` (four vote lanes, four vote banks) four times.
The core clock is 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C), and a 130 MHz grade (7.692 ns) is built beside it.

![otb_chip_eco2 as routed](doc/images/otb_chip_eco2_routed.png)

The picture is the product's routed chip, `otb_chip_eco2`, reduced by `make picture-eco2` from the layout image of a final DEF equal byte for byte to final-1.7's.

## Status

The current release is 1.7 (commit 40323b0, run final-1.7). Its product is `otb_chip_eco2`: the chip as frozen with two metal-only ECOs made from its spare cells, the SPI reset ECO of release 1.2 and the reset assertion ECO of release 1.7, which fixes the engines' take of an offer, out_valid and HITS_DROPPED under a reset and the out_clk edge that rst_n forced (Specification, Reset assertion, Fixes at the cause).
The released chain that it starts from is byte for byte that of release 1.3 (`make release-hashes-check`, 9 of 9 files in final-1.7), and only metal and vias differ between `otb_chip_eco2` and `otb_chip_eco` (`make base-layers-eco2` in final-1.7: base layers and cell placements equal, 10,107 XOR polygons on 14 metal and via layers).
The RTL is frozen at commit 1c794bc, and the fixes are the patches eco/spi_reset.patch and eco/reset_assert.patch, which the build applies in turn to a copy. The 130 MHz grade is built from that copy.

In the tables below, the Release column names the release each row describes, and the Run column the run that made each figure.

| Target | Requirement | Release | Measured | Run | State |
|---|---|---|---|---|---|
| setup, hold (chip in both modes; partition) | 0 or more, every corner | 1.7 | chip +0.686 ns, +0.024 ns; partition +0.322 ns, +0.069 ns | chip-eco2-signoff-1, te-signoff-17 | met |
| power, chip with four partitions | 90.0 mW at most | 1.7 | 79.52 mW | chip-eco2-signoff-1 | met |
| clock network power of the chip | 11.3 mW at most | 1.7 | 7.43 mW | chip-eco2-signoff-1 | met |
| partition power | 14.08 mW at most | 1.7 | 13.33 mW; 14.51 to 14.55 mW with the typical delays | te-signoff-17; glitch-power-1 (release 1.3's views) | met without delays, open with glitches |
| cycles per hit, partition wake | 8.0 at most, 4 cycles at most | 1.7 | 8.0, 4 | chip-eco2-signoff-1 (bench) | met |
| clock insertion and skew | core_clk 5.9 ns, 0.8 ns; cam_clk, pmt_clk 3.5 ns, 0.5 ns; partitions 0.6 ns | 1.7 | core_clk 3.92 ns, 0.565 ns; cam_clk 2.76 ns, 0.215 ns; pmt_clk 2.22 ns, 0.255 ns; partitions 0.092 ns | final-1.7 (own clock check of the product) | met |
| gate-level runs with the layout's delays | every test passes, slow and fast | 1.7 | all 14 runs pass at each corner, the four reset sweeps among them | sdf-slow-eco2-1, sdf-fast-eco2-1 (netlist and parasitics equal to final-1.7's) | met |
| reset assertion | each path timed or excepted, none listed | 1.7 | none listed; least setup +0.211 ns (core reset, STATUS read data), +1.233 ns (link reset, HITS_TRUNCATED), hold +1.001 ns | rst-rel-5 (final-1.7) | met |
| coverage of the RTL | 90% of lines and branches | 1.7 | chip 98.3%, 97.3%; partition 98.2%, 97.9% | chip-eco2-signoff-1, te-signoff-17 | met |
| mutants caught | 85% | 1.7 | chip 27 of 30, control 18 of 20; partition 30 of 30, 20 of 20 | chip-eco2-signoff-1, te-signoff-17 | met |
| static drop | 1.5% in the chip, 1.5% in a partition | 1.7 | 0.55%, 0.061% | chip-eco2-signoff-1, te-signoff-17 | met |
| outlines | partition 1,380,000 um2, square die 11,925,000 um2 | 1.7 | 1311.84 um x 1047.06 um; 3453 um x 3453 um | te-signoff-17, chip-eco2-signoff-1 | met |
| sign-off | SIGNOFF PASS | 1.7 | product PASS 31, release bars 32; partition PASS 29, release bars 30 | chip-eco2-signoff-1, chip-eco2-release-1, te-signoff-17, te-release-10 | met |

| Target, 130 MHz grade | Requirement | Release | Measured | Run | State |
|---|---|---|---|---|---|
| setup, hold (chip in both modes; partition) | 0 or more, every corner | 1.7 | chip +0.255 ns, +0.040 ns; partition +0.152 ns, +0.087 ns | chip130-signoff-3, te130-signoff-3 | met |
| power (chip, clock network; partition) | 99.6 mW, 12.5 mW; 15.6 mW at most | 1.7 | 86.31 mW, 8.06 mW; 14.40 mW | chip130-signoff-3, te130-signoff-3 | met |
| hit rate | 16.25 Mhits/s at least | 1.7 | 16.2507 Mhits/s | chip130-signoff-3 | met |
| core_clk skew | 0.8 ns | 1.7 | 0.566 ns (slow), 0.207 ns (fast) | final-1.7 (own clock check) | met |
| reset assertion | each path timed or excepted, none listed | 1.7 | the event store's SRAM pins 2.18 ns late under the link reset, UNPAIRED, PARTIAL_HITS, HITS_TRUNCATED up to 0.97 ns, WAKE_MAX 0.065 ns, all listed | rst-130-10 (final-1.7, the layout of rst-130-8) | not met, listed (open) |
| gate-level runs with the layout's delays | every test passes, slow, fast and typical | 1.7 | slow: all but rst_n_link pass; fast: every run fails the count of 5 clamped negative delays, and rst_n_link its sweep; typical run not finished | sdf-slow-130-4, sdf-fast-130-4, sdf-typ-130-3 | not met (open) |
| sign-off | SIGNOFF PASS | 1.7 | chip PASS 30, release bars 31; partition PASS 29, release bars 30 | chip130-signoff-3, chip130-release-3, te130-signoff-3, te130-release-3 | met |

## Open

Each item stands in signoff/pending or in the Integration notes (Open checks), and the runs records give each reason in full.

- The 130 MHz grade's layout of release 1.7 reaches the event store's SRAM pins up to 2.18 ns late under the link reset, and UNPAIRED, PARTIAL_HITS, HITS_TRUNCATED and WAKE_MAX up to 0.97 ns (rst-130-8, listed in sdc/reset_assertion.toml and signoff/pending). `link_reset_held` now drives the offer, the halves' states and the drop count, which drew it away from its synchronizers, and lines to the write registers left the routed ECO with violations in two further layouts. The product has no such miss.
- The 130 MHz grade's gate-level runs with delays fail the rst_n sweep at both corners, on the race below, and at the fast corner the judge's count of five negative delays in the timer's fast delay file, which the simulator clamps; every other test passes. Its edge path table lacks the partitions' peak hold path at the fast corner in sign-off's report, and its typical run with glitch power did not finish before the release landed (signoff/pending).
- rst_n is asynchronous, so a fall just before a core_clk edge at which out_clk rises can still let that edge reach the pin as a short pulse while the pins clear. A receiver must discard words sampled at or after its fall of rst_n (Interface specification, Resets; Design review, B3). The window is not computed.
- The reset assertion run does not check, mask by mask, that a source's own path through a masked pin is constrained (Design review, B6).
- The chip as frozen is OPEN on reset_spi (chip-signoff-14, signoff/pending), which the SPI reset ECO mends in the product.
- The partition's power with glitches is over its 14.08 mW limit, which was set without delays (glitch-power-1, signoff/pending).
- Chip mutants 3 and 19 and control mutant 97 stand with written arguments (Mutant survivors of release 1.4), and partition control mutants 92, 101, 106 and 107, which tests at its ports kill, survive at the release bars, where only the chip's testbench counts.
- EVENTS and TRACKS count records that a core reset can still cut from the output FIFO (Design review, A10).
- With the layout's delays the SRAM models' timing checks never report and a violating first stage always resolves the same way, so the crossing schemes rest on sign-off.
- No extraction sees the fill, whose effect `make fill-timing` bounds with fill as ground metal in every mode and corner.
- The partition's sign-off does not check density, whose TopMetal minima only the die can meet, and its spares are 2.4% of its logic cells (Design review, P4).

## Building and testing

The project needs the sign-off command `signoff` (1.6d), which is the only judge of sign-off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with IHP SG13G2 under `$PDK_ROOT` and the open flow's platform views under `$FLOW_HOME`.
A Makefile drives every step, and `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, testbench with coverage, mutants, the partition through placement with its equivalence proof, and early sign-off of both levels, in both grades |
| `make signoff SIGNOFF_FLAGS=--record` | both grades from the RTL to GDS with both ECOs, the sign-off command on every level, and the own checks with their bad inputs (3 h 26 min in final-1.7) |
| `make signoff-130`, `make GRADE=130 TARGET` | the 130 MHz grade alone, or any step of it into build folders with the suffix `_130` |
| `signoff run signoff/LEVEL.toml -j 6 --release --out FOLDER` | the release bars on a signed-off layout, each level into a folder of its own |
| `make release-hashes-check`, `make release-hashes-check-te130` | the released chain's netlists and final layouts against the digests of release 1.3 (runs/hashes_1.3.csv), and the 130 MHz grade's partition against release 1.6's (runs/hashes_130_1.6.csv); runs/hashes_eco2_1.7.csv and runs/hashes_130_1.7.csv hold the product's and the grade's chip of release 1.7 |
| `make views-eco2`, `make views-130` | the hand-off views of the product and of the 130 MHz grade (Integration notes) |

`.ci/run` calls `make ci`, which passed on a clean clone with an empty HOME in release 1.7 in 1671 s, with the end of the release runs sharing the machine (27 min; 2028 s on an earlier commit beside the release make).
The make files in flow/ hold the targets of single steps and checks, and the Release notes name many of them with the release that added them.

## Documents

- [Specification](doc/specification.rst): the plan with its floorplan, clocking and derived sizes.
- [Interface](doc/interface.rst): pins, protocols, registers and resets.
- [Integration notes](doc/integration.rst): hand-off views, pads, supplies, clocks, test mode, the partition's abstract, constraints and open checks.
- [Design review](doc/design_review.rst): the findings, their fixes and the test or run that covers each.
- [Release notes](doc/release_notes.rst): each release with its figures, runs, commit and tag.
- [Runs](runs/README.rst): every run that decided something, with its commit and figures.
