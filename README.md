# Rockfowl-OTB

Rockfowl-OTB is the track builder of an optical TPC readout in IHP SG13G2.
It joins timestamped hits from a camera with PMT samples from a digitizer into events, finds up to eight straight tracks in each event with a Hough transform, and sends each track with its line sums for z to the DAQ.
The chip (`otb_chip`) has a pad ring, its own units and three SRAMs, and places the hardened partition `track_engine` (four vote lanes, four vote banks) four times.
The core clock is 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C), and a 130 MHz grade (7.692 ns) is built beside it.

![otb_chip as routed](doc/images/otb_chip_routed.png)

The picture is the routed chip of release 1.3 (final-1.3), whose netlists and final DEFs releases 1.4 to 1.6 rebuild byte for byte. The product's metal-only ECO changes wiring near the SPI slave only.

## Status

The current release is 1.6 (commit 9ead0ef, run final-1.6), and its product is the chip with the metal-only SPI reset ECO, `otb_chip_eco`.
The released grade's netlists and final DEFs are byte for byte those of release 1.3 (`make release-hashes-check`, 9 of 9 files), and all 60 figures of its three sign-off reports equal final-1.5's (runs/figures_1.6.csv).
The RTL is frozen at commit 1c794bc, and the ECO's RTL change is the patch eco/spi_reset.patch, which the build applies to a copy.

In the tables below, the Release column names the release each row describes, and the Run column the run that made each figure. A run of an earlier release stands where final-1.6 rebuilt the same layout and recorded no new figure.

| Target | Requirement | Release | Measured | Run | State |
|---|---|---|---|---|---|
| setup, hold (chip in both modes; partition) | 0 or more, every corner | 1.6 | chip +0.687 ns, +0.024 ns; partition +0.322 ns, +0.069 ns | chip-eco-signoff-9, te-signoff-16 | met |
| power, chip with four partitions | 90.0 mW at most | 1.6 | 79.5 mW; 84.63 mW with the typical delays | chip-eco-signoff-9; glitch-power-1 | met |
| clock network power of the chip | 11.3 mW at most | 1.6 | 7.42 mW | chip-eco-signoff-7 (final-1.4) | met |
| partition power | 14.08 mW at most | 1.6 | 13.33 mW; 14.51 to 14.55 mW with the typical delays | te-signoff-16; glitch-power-1 | met without delays, open with glitches |
| cycles per hit, partition wake | 8.0 at most, 4 cycles at most | 1.6 | 8.0, 4 | chip-eco-signoff-9 (bench) | met |
| clock insertion and skew | core_clk 5.9 ns, 0.8 ns; cam_clk, pmt_clk 3.5 ns, 0.5 ns; partitions 0.6 ns | 1.6 | core_clk 3.92 ns, 0.560 ns; cam_clk 2.76 ns, 0.215 ns; pmt_clk 2.22 ns, 0.255 ns; partitions 0.092 ns | final-1.4 (own clock check) | met |
| stop-restart | 40 stops, 50,000 cycles, no loss | 1.6 | 48 stops, 33,104 cycles, no loss; passes with the layout's delays | final-1.4 (own bench check), sdf-slow-5, sdf-fast-5 | met |
| resets in each cycle of a transfer | no port accepts a transfer during reset | 1.6 | reset_spi 32 of 32 and 16 of 16, reset_link passes, both also with the layout's delays | chip-eco-signoff-7, sdf-slow-5, sdf-fast-5 | met |
| reset assertion | each path timed, excepted or listed | 1.6 | out_valid 0.93 ns short, engine_offer 2.73 ns, drop_counter 0.52 ns, all listed | rst-rel-2 | listed misses (open) |
| coverage of the RTL | 90% of lines and branches | 1.6 | chip 98.3%, 97.3%; partition 98.2%, 97.9% | eco-function-3, te-bench-16b | met |
| mutants caught | 85% | 1.6 | chip 27 of 30, control 18 of 20; partition 30 of 30, 20 of 20 | eco-mutants-1, te-mutants-16b | met |
| static drop | 1.5% in the chip, 1.5% in a partition | 1.6 | 0.55%, 0.061% | chip-eco-signoff-9, te-signoff-16 | met |
| outlines | partition 1,380,000 um2, square die 11,925,000 um2 | 1.6 | 1311.84 um x 1047.06 um; 3453 um x 3453 um | te-signoff-16, chip-eco-signoff-9 | met |
| sign-off | SIGNOFF PASS | 1.6 | product PASS 31, release bars 32; partition PASS 29, release bars 30 | chip-eco-signoff-9, chip-eco-release-7, te-signoff-16, te-release-9 | met |

| Target, 130 MHz grade | Requirement | Release | Measured | Run | State |
|---|---|---|---|---|---|
| setup, hold (chip in both modes; partition) | 0 or more, every corner | 1.6 | chip +0.124 ns, +0.094 ns; partition +0.152 ns, +0.087 ns | chip130-signoff-2, te130-signoff-2 | met |
| power (chip, clock network; partition) | 99.6 mW, 12.5 mW; 15.6 mW at most | 1.6 | 87.10 mW, 8.82 mW; 14.40 mW | chip130-signoff-2, te130-signoff-2 | met |
| hit rate | 16.25 Mhits/s at least | 1.6 | 16.251 Mhits/s | chip130-signoff-2 | met |
| core_clk skew | 0.8 ns | 1.6 | 2.546 ns (slow), 1.009 ns (fast) | final-1.6 (own clock check) | not met (open) |
| reset assertion | each path timed, excepted or listed | 1.6 | out_valid +1.578 ns, hold +1.194 ns; engine_offer and drop_counter listed | rst-130-5 | listed misses (open) |
| hold with fill | +0.020 ns at least | 1.6 | func +0.099 ns, shift +0.147 ns | final-1.6 (make fill-timing) | met |
| reset_link, reset_core with the layout's delays | pass, slow and fast | 1.6 | pass | sdf-slow-130-3, sdf-fast-130-3 | met |
| SRAM write-to-read separation | one period less 0.40 ns | 1.6 | 7.374 ns at the least | sram-sep-130-1 | met |
| sign-off | SIGNOFF PASS | 1.6 | chip PASS 30, release bars 31; partition PASS 29, release bars 30 | chip130-signoff-2, chip130-release-2, te130-signoff-2, te130-release-2 | met |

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
