# Rockfowl-OTB

Rockfowl-OTB is the track builder of an optical TPC readout in IHP SG13G2.
It joins timestamped hits from a camera with PMT samples from a digitizer into events, finds up to eight straight tracks in each event with a Hough transform, and sends each track with its line sums for z to the DAQ.
The chip (`otb_chip`) has a pad ring, its own units and three SRAMs, and places the hardened partition `track_engine` (four vote lanes, four vote banks) four times.
The core clock is 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C), and a 130 MHz grade (7.692 ns) is built beside it.

![otb_chip as routed](doc/images/otb_chip_routed.png)

The picture is the product's routed chip, reduced by `make pictures` from the layout image of release 1.11's final DEF (layout r21-2); `make pictures` on release 1.12's layout (r22-1), whose supply ring moved by 1 um, gave the same picture pixel for pixel.

## Status

The current release is 1.12 (runs final-1.12: one `make signoff SIGNOFF_FLAGS=--record` in a clean clone at commit e29762f, as the Release notes say). Its product is `otb_chip`, whose supply ring's TopMetal2 sides stand 5.0 um apart as the kit's recommended rule TM2.bR asks (runs record TopMetal2 space of release 1.12), laid out from the RTL in rtl/, which holds the SPI reset fix of release 1.2, the reset assertion fixes of release 1.7 and the mends of releases 1.8 to 1.11: frame and window numbers are ordered over every trigger that can be outstanding, an end mark that finds the hit FIFO full waits for room, the count of triggers kept in place holds 16,383, PARTIAL_HITS counts every frame when the core sees it end, and entries of the hit FIFO and t0 of the frames and windows of triggers kept in place leave at once, from the cycle each such trigger is counted (runs records RTL faults of release 1.9, RTL fault of release 1.10, RTL fault of release 1.11).
The 130 MHz grade (`otb_chip_130`) is laid out from the same RTL. The partition's RTL is unchanged, and its netlist and final DEF are byte for byte those of release 1.3 (`make release-hashes-check`, 3 of 3 files), and the grade's partition those of release 1.6.
The metal-only ECO levels of releases 1.2 and 1.7 (`otb_chip_eco`, `otb_chip_eco2`), their make files (flow/otb_chip_eco.mk, flow/otb_chip_eco2.mk, flow/base_layers.mk), scripts and the patches in eco/ stay in the tree outside the build and CI; they run at release 1.7's commit 40323b0.

In the tables below, the Release column names the release each row describes, and the Run column the run that made each figure.

| Target | Requirement | Release | Measured | Run | State |
|---|---|---|---|---|---|
| setup, hold (chip in both modes; partition) | 0 or more, every corner | 1.12 | chip +0.523 ns, +0.091 ns; partition +0.322 ns, +0.069 ns | chip-signoff-20, te-signoff-23 | met |
| power, chip with four partitions | 90.0 mW at most | 1.12 | 81.01 mW | chip-signoff-20 | met |
| clock network power of the chip | 11.3 mW at most | 1.12 | 7.95 mW | chip-signoff-20 | met |
| partition power | 14.08 mW at most | 1.12 | 13.33 mW; 14.51 to 14.55 mW with the typical delays | te-signoff-23; glitch-power-1 (release 1.3's views of the same partition) | met without delays, open with glitches |
| cycles per hit, partition wake | 8.0 at most, 4 cycles at most | 1.12 | 8.0, 4 | chip-signoff-20 (bench) | met |
| clock insertion and skew | core_clk 5.9 ns, 0.8 ns; cam_clk, pmt_clk 3.5 ns, 0.5 ns; partitions 0.6 ns | 1.12 | core_clk 4.15 ns, 0.782 ns; cam_clk 2.72 ns, 0.255 ns; pmt_clk 2.17 ns, 0.243 ns; partitions 0.092 ns | final-1.12 (own clock check on r22-1) | met |
| stop and restart | at least 40 stops of the partitions, cam_clk and pmt_clk in a sustained workload of at most 50,000 core cycles (40 in all, at least 5 of each clock and partition), nothing lost, duplicated or corrupted | 1.12 | 48 stops, 8 of each clock and partition, in 34,330 core cycles; nothing lost, duplicated or corrupted; the run on the routed netlists from a random start passes | chip-signoff-20 (the bench's stop_restart run); final-1.12 (make stop-restart-random) | met |
| gate-level runs with the layout's delays | every test passes, slow and fast | 1.12 | slow: 26 of 27 bench runs pass, reset_link_fall fails, and the scan fails with 769 captured bits of chains 0, 2 and 3 unlike the zero-delay reference; fast: 26 of 27 pass, reset_link_fall fails, and the scan passes | sdf-slow-r22-1, sdf-fast-r22-1 (views of r22-1) | not met (open) |
| reset assertion | each path timed or excepted, none listed | 1.12 | none listed; least setup +0.402 ns (core reset, WAKE_MAX), +0.229 ns (link reset, UNPAIRED), hold +1.008 ns (a partition's reset) | rst-r22-1 (final-1.12) | met |
| coverage of the RTL | 90% of lines and branches | 1.12 | chip 98.3%, 97.5%; partition 98.2%, 97.9% | chip-signoff-20, te-signoff-23 | met |
| mutants caught | 85% | 1.12 | chip 90.0%, control 95%; partition 100%, 100% | chip-signoff-20, te-signoff-23 | met |
| static drop | 1.5% in the chip, 1.5% in a partition | 1.12 | 0.57%, 0.061% | chip-signoff-20, te-signoff-23 | met |
| outlines | partition 1,380,000 um2, square die 11,925,000 um2 | 1.12 | 1311.84 um x 1047.06 um; 3453 um x 3453 um | te-signoff-23, chip-signoff-20 | met |
| starting utilization | 52% (the own floorplan check: start within 51% to 53%, and the spine and the south band each at most 60% as placed) | 1.12 | own region 52.9% at the start; south band 60.1% as placed, spine 22.9% | final-1.12 (make chip-check-floorplan on r22-1) | start met; the own check's south band limit not met (open) |
| TopMetal2 space beside wide lines | the kit's recommended rule TM2.bR: 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um | 1.12 | no marker (release 1.11: 2 places, the supply ring's TopMetal2 sides 4.0 um apart) | chip-signoff-20 (drc, with the project's deck); final-1.12 (make drc-topmetal2 on r22-1) | met |
| sign-off | SIGNOFF PASS | 1.12 | product PASS 30; partition PASS 29 | chip-signoff-20, te-signoff-23 | met |

| Target, 130 MHz grade | Requirement | Release | Measured | Run | State |
|---|---|---|---|---|---|
| setup, hold (chip in both modes; partition) | 0 or more, every corner | 1.12 | chip +0.137 ns, +0.079 ns; partition +0.152 ns, +0.087 ns | chip130-signoff-9, te130-signoff-8 | met |
| power (chip, clock network; partition) | 99.6 mW, 12.5 mW; 15.6 mW at most | 1.12 | 87.86 mW, 8.59 mW; 14.40 mW | chip130-signoff-9, te130-signoff-8 | met |
| hit rate | 16.25 Mhits/s at least | 1.12 | 16.251 Mhits/s | chip130-signoff-9 | met |
| core_clk skew | 0.8 ns | 1.12 | 0.671 ns (slow), 0.272 ns (fast) | final-1.12 (own clock check on r22-130-1) | met |
| reset assertion | each path timed or excepted, none listed | 1.12 | none listed; least setup +0.798 ns (core reset, read_data), +1.176 ns (link reset, UNPAIRED), hold +0.790 ns (link reset, the event store's write enable) | rst-130-r22-1 (final-1.12) | met |
| gate-level runs with the layout's delays | every test passes, slow, fast and typical | 1.12 | slow: 25 of 27 bench runs pass, reset_link_fall and link_release fail; fast: 26 of 27 pass, reset_link_fall fails; the scan fails at both corners; typical run not made | sdf-slow-130-r22-1, sdf-fast-130-r22-1 (views of r22-130-1) | not met (open) |
| starting utilization | as the released grade | 1.12 | own region 52.9% at the start; south band 60.2% as placed, spine 21.7% | final-1.12 (make chip-check-floorplan on r22-130-1) | start met; the own check's south band limit not met (open) |
| TopMetal2 space beside wide lines | as the released grade | 1.12 | no marker (release 1.11: the same 2 places) | chip130-signoff-9 (drc, with the project's deck); final-1.12 (make drc-topmetal2 on r22-130-1) | met |
| sign-off | SIGNOFF PASS | 1.12 | chip PASS 30; partition PASS 29 | chip130-signoff-9, te130-signoff-8 | met |

## Open

Each item stands in signoff/pending or in the Integration notes (Open checks), and the runs records give each reason in full.

- The chip's floorplan check finds the south band 60.1% full as placed in the product and 60.2% in the 130 MHz grade (final-1.12, the placements of release 1.11), over its own limit of 60% (the own region starts at 52.9%, inside its band). A lower target density of the placer did not move it (runs record RTL fault of release 1.11, signoff/pending).
- Release 1.12's `make signoff SIGNOFF_FLAGS=--record` in a clean clone ended with make's error status on the chip's floorplan check alone, in both grades (the item above); every other step passed (Release notes, Release 1.12).
- The product's gate-level runs with delays on release 1.12's layout fail reset_link_fall at both corners and the scan at the slow corner, where 380, 388 and 1 captured bits of chains 0, 2 and 3 differ from the zero-delay reference; the scan passes at the fast corner. The runs on release 1.11's layout failed the same way. The cause of the scan's misses was not found (sdf-slow-r22-1, signoff/pending).
- The 130 MHz grade's gate-level runs with delays on release 1.12's layout fail reset_link_fall at both corners and link_release at the slow corner (out_clk seen six core periods apart at five moments while the link is watched), and the scan at both corners (chain 1 leaves X one shift early while every bit matches), as on release 1.11's layout; release 1.12's link_release run also reports a setup miss of 15 ps at the second stage of the camera domain's reset synchronizer, which release 1.11's record does not give. Its typical run and glitch power were not made (signoff/pending).
- reset_link_fall fails with delays in all four runs of releases 1.11 and 1.12 (the product's fast run had passed it at release 1.10): its held write of RESET_CONTROL is released late against the time that the test sets from the link's words, and one word more leaves; it passes on the RTL (signoff/pending).
- lost_count passes on release 1.8's RTL in the 130 MHz grade, whose shorter events drain the queue before that count filled, so the test shows fault 2 of release 1.9 in the released grade only (runs record Tests of release 1.9).
- No release bars were run for release 1.12, and the bench's twelve runs take 68 s (product) and 72 s (130 MHz grade) together by sign-off's count in final-1.12, where they ran beside each other and CI (46 s and 54 s at release 1.11), over its 40 s note.
- The reset assertion run does not check, mask by mask, that a source's own path through a masked pin is constrained (Design review, B6).
- The partition's power with glitches is over its 14.08 mW limit, which was set without delays (glitch-power-1 on release 1.3's views of the same partition, signoff/pending).
- Chip mutants 4, 6 and 19 and control mutant 97 survive on the RTL of releases 1.11 and 1.12 in both grades (chip-signoff-20, chip130-signoff-9); by their descriptions they are survivors 3, 5 and 19 and control 97 of release 1.10 under new numbers. The written arguments of release 1.4 (Mutant survivors of release 1.4) were not redone for this RTL, and the mutant 96 proof was written for release 1.4's pairing and does not apply to this RTL.
- flood_late_frame sends its frame at one moment of the flood, and the mend's part for the t0 of windows kept in place has no test (runs record Tests of release 1.11).
- With the layout's delays the SRAM models' timing checks never report and a violating first stage always resolves the same way, so the crossing schemes rest on sign-off.
- No extraction sees the fill, whose effect `make fill-timing` bounds with fill as ground metal in every mode and corner.
- The partition's sign-off does not check density, whose TopMetal minima only the die can meet, and its spares are 2.4% of its logic cells (Design review, P4).

## Building and testing

The project needs the sign-off command `signoff` (1.6d), which is the only judge of sign-off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with IHP SG13G2 under `$PDK_ROOT` and the open flow's platform views under `$FLOW_HOME`.
A Makefile drives every step, and `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, testbench with coverage, mutants, the link request testbench, the partition through placement with its equivalence proof, and early sign-off of both levels, in both grades |
| `make signoff SIGNOFF_FLAGS=--record` | both grades from the RTL to GDS, the sign-off command on every level, and the own checks with their bad inputs |
| `make signoff-130`, `make GRADE=130 TARGET` | the 130 MHz grade alone, or any step of it into build folders with the suffix `_130` |
| `signoff run signoff/LEVEL.toml -j 6 --release --out FOLDER` | the release bars on a signed-off layout, each level into a folder of its own |
| `make release-hashes-check`, `make release-hashes-check-te130` | the partition's netlists and final layout against the digests of release 1.3 (runs/hashes_1.3.csv), and the 130 MHz grade's partition against release 1.6's; runs/hashes_1.12.csv and runs/hashes_130_1.12.csv hold both grades' files of release 1.12 |
| `make views`, `make views-130` | the hand-off views of the product and of the 130 MHz grade (Integration notes) |
| `make gates-sdf`, `make GRADE=130 gates-sdf` | gate-level runs of the bench and a scan pattern with the layout's delays at the slow and fast corners |
| `make drc-topmetal2`, `make drc-topmetal2-bad` | the project's deck for the kit's recommended rule TM2.bR (TopMetal2 space beside wide lines) on the chip's stream, and on the layouts of tests/cases/drc_topmetal2 on which it must fail or stand; sign-off's drc check runs the same deck |

`.ci/run` calls `make ci`, which passed on a clean clone with an empty HOME in 8410 s at commit e29762f, at low priority beside the release runs (4769 s at d4ebdfb for release 1.11); the later commits change records and documents, which `make ci` does not run.
The make files in flow/ hold the targets of single steps and checks, and the Release notes name many of them with the release that added them.

## Documents

- [Specification](doc/specification.rst): the plan with its floorplan, clocking and derived sizes.
- [Interface](doc/interface.rst): pins, protocols, registers and resets.
- [Integration notes](doc/integration.rst): hand-off views, pads, supplies, clocks, test mode, the partition's abstract, constraints and open checks.
- [Design review](doc/design_review.rst): the findings, their fixes and the test or run that covers each.
- [Release notes](doc/release_notes.rst): each release with its figures, runs, commit and tag.
- [Runs](runs/README.rst): every run that decided something, with its commit and figures.
