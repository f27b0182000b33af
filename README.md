# Rockfowl-OTB

Rockfowl-OTB is the track builder of an optical TPC readout in IHP SG13G2.
It joins timestamped hits from a camera with PMT samples from a digitizer into events, finds up to eight straight tracks in each event with a Hough transform, and sends each track with its line sums for z to the DAQ.
The chip (`otb_chip`) has a pad ring, its own units and three SRAMs, and places the hardened partition `track_engine` (four vote lanes, four vote banks) four times.
The core clock is 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C), and a 130 MHz grade (7.692 ns) is built beside it.

![otb_chip_eco2 as routed](doc/images/otb_chip_eco2_routed.png)

The picture is the product's routed chip, `otb_chip_eco2` of final-1.7, reduced from its layout image by `make picture-eco2`.

## Status

The current release is 1.7 (commit 40323b0, run final-1.7). Its product is `otb_chip_eco2`: the chip as frozen with two metal-only ECOs made from its spare cells, the SPI reset ECO of release 1.2 and the reset assertion ECO of release 1.7, which fixes the engines' take of an offer, out_valid and HITS_DROPPED under a reset and the out_clk edge that rst_n forced (Specification, Reset assertion, Fixes at the cause).
The released chain that it starts from is byte for byte that of release 1.3 (`make release-hashes-check`, TBD of 9 files), and only metal and vias differ between `otb_chip_eco2` and `otb_chip_eco` (`make base-layers-eco2`, TBD).
The RTL is frozen at commit 1c794bc, and the fixes are the patches eco/spi_reset.patch and eco/reset_assert.patch, which the build applies in turn to a copy. The 130 MHz grade is built from that copy.

In the tables below, the Release column names the release each row describes, and the Run column the run that made each figure.

| Target | Requirement | Release | Measured | Run | State |
|---|---|---|---|---|---|
| setup, hold (chip in both modes; partition) | 0 or more, every corner | 1.7 | chip TBD; partition TBD | chip-eco2-signoff-1, te-signoff-17 | TBD |
| power, chip with four partitions | 90.0 mW at most | 1.7 | TBD | chip-eco2-signoff-1 | TBD |
| clock network power of the chip | 11.3 mW at most | 1.7 | TBD | TBD | TBD |
| partition power | 14.08 mW at most | 1.7 | TBD; 14.51 to 14.55 mW with the typical delays | te-signoff-17; glitch-power-1 (release 1.3's views) | met without delays, open with glitches |
| cycles per hit, partition wake | 8.0 at most, 4 cycles at most | 1.7 | TBD | chip-eco2-signoff-1 (bench) | TBD |
| clock insertion and skew | core_clk 5.9 ns, 0.8 ns; cam_clk, pmt_clk 3.5 ns, 0.5 ns; partitions 0.6 ns | 1.7 | TBD | final-1.7 (own clock check of the product) | TBD |
| gate-level runs with the layout's delays | every test passes, slow and fast | 1.7 | TBD | sdf-slow-eco2-1, sdf-fast-eco2-1 | TBD |
| reset assertion | each path timed or excepted, none listed | 1.7 | TBD | rst-rel-5 (final-1.7) | TBD |
| coverage of the RTL | 90% of lines and branches | 1.7 | TBD | chip-eco2-signoff-1, te-signoff-17 | TBD |
| mutants caught | 85% | 1.7 | TBD | chip-eco2-signoff-1, te-signoff-17 | TBD |
| static drop | 1.5% in the chip, 1.5% in a partition | 1.7 | TBD | chip-eco2-signoff-1, te-signoff-17 | TBD |
| outlines | partition 1,380,000 um2, square die 11,925,000 um2 | 1.7 | 1311.84 um x 1047.06 um; 3453 um x 3453 um | te-signoff-17, chip-eco2-signoff-1 | met |
| sign-off | SIGNOFF PASS | 1.7 | TBD | chip-eco2-signoff-1, chip-eco2-release-1, te-signoff-17, te-release-10 | TBD |

| Target, 130 MHz grade | Requirement | Release | Measured | Run | State |
|---|---|---|---|---|---|
| setup, hold (chip in both modes; partition) | 0 or more, every corner | 1.7 | TBD | chip130-signoff-3, te130-signoff-3 | TBD |
| power (chip, clock network; partition) | 99.6 mW, 12.5 mW; 15.6 mW at most | 1.7 | TBD | chip130-signoff-3, te130-signoff-3 | TBD |
| hit rate | 16.25 Mhits/s at least | 1.7 | TBD | chip130-signoff-3 | TBD |
| core_clk skew | 0.8 ns | 1.7 | TBD | final-1.7 (own clock check) | TBD |
| reset assertion | each path timed or excepted, none listed | 1.7 | TBD | rst-130-10 (final-1.7) | TBD |
| gate-level runs with the layout's delays | every test passes, slow, fast and typical | 1.7 | TBD | sdf-slow-130-4, sdf-fast-130-4 | TBD |
| sign-off | SIGNOFF PASS | 1.7 | TBD | chip130-signoff-3, chip130-release-3, te130-signoff-3, te130-release-3 | TBD |

## Open

The Integration notes (Open checks) and the runs records give each reason in full.

- The chip as frozen is OPEN on reset_spi (chip-signoff-13, signoff/pending): rst_n across an SPI write lets the write land, because rst_n clears neither the bit counter nor the shift register. The product's ECO mends it.
- Reset assertion: the product misses out_valid (released_link_valid), so one more word can leave after a core reset, and a metal-only fix would break its equality with release 1.3. engine_offer and drop_counter, in both grades, are bound by logic after the reset and need RTL changes (Integration notes, Reset assertion).
- rst_n presets the out_clk divider, so a word on the pins may be cut at the edge it forces, and the fix needs RTL (Design review, A1).
- The 130 MHz grade misses its core_clk skew target, because the link's read side takes a delayed clock. Every path of those registers is met.
- The partition's power with glitches is over its 14.08 mW limit, which was set without delays. Sign-off's power follows the testbench's workload, and the release 1.3 figures stay the reference.
- Chip mutants 3 and 19 and control mutant 97 stand with written arguments, whose assumptions every run asserts, because the proof of the forwarding claim was undecided and no proof of the PMT FIFO's count was made (Mutant survivors of release 1.4).
- Partition control mutants 92, 101, 106 and 107, which tests at its ports kill, survive at the release bars, where only the chip's testbench counts.
- With the layout's delays the SRAM models' timing checks never report and a violating first stage always resolves the same way, so the crossing schemes rest on sign-off.
- No extraction sees the fill, whose effect `make fill-timing` bounds with fill as ground metal in every mode and corner.
- The partition's sign-off does not check density, whose TopMetal minima only the die can meet, and its spares are 2.4% of its logic cells (Design review, P4).

## Building and testing

The project needs the sign-off command `signoff` (1.6d), which is the only judge of sign-off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with IHP SG13G2 under `$PDK_ROOT` and the open flow's platform views under `$FLOW_HOME`.
A Makefile drives every step, and `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, testbench with coverage, mutants, the partition through placement with its equivalence proof, and early sign-off of both levels, in both grades |
| `make signoff SIGNOFF_FLAGS=--record` | both grades from the RTL to GDS with the ECO, the sign-off command on every level, and the own checks with their bad inputs (2 h 8 min in final-1.6) |
| `make signoff-130`, `make GRADE=130 TARGET` | the 130 MHz grade alone, or any step of it into build folders with the suffix `_130` |
| `signoff run signoff/LEVEL.toml -j 6 --release --out FOLDER` | the release bars on a signed-off layout, each level into a folder of its own |
| `make release-hashes-check`, `make release-hashes-check-130` | the netlists and final layouts against the digests of release 1.3 (runs/hashes_1.3.csv), and the 130 MHz grade's against release 1.6's (runs/hashes_130_1.6.csv) |
| `make views-eco`, `make views-130` | the hand-off views of the product and of the 130 MHz grade (Integration notes) |

`.ci/run` calls `make ci`, which passed in 502 s on a clean clone with an empty HOME in release 1.6.
The make files in flow/ hold the targets of single steps and checks, and the Release notes name many of them with the release that added them.

## Documents

- [Specification](doc/specification.rst): the plan with its floorplan, clocking and derived sizes.
- [Interface](doc/interface.rst): pins, protocols, registers and resets.
- [Integration notes](doc/integration.rst): hand-off views, pads, supplies, clocks, test mode, the partition's abstract, constraints and open checks.
- [Design review](doc/design_review.rst): the findings, their fixes and the test or run that covers each.
- [Release notes](doc/release_notes.rst): each release with its figures, runs, commit and tag.
- [Runs](runs/README.rst): every run that decided something, with its commit and figures.
