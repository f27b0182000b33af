# Rockfowl-OTB

Rockfowl-OTB is the track builder of an optical TPC readout in IHP SG13G2.
It joins timestamped hits from a camera with PMT samples from a digitizer into events, finds up to eight straight tracks in each event with a Hough transform, and sends each track with its line sums for z to the DAQ.
The chip (`otb_chip`) has a pad ring, its own units and three SRAMs, and places the hardened partition `track_engine` (four vote lanes, four vote banks) four times.
The core clock is 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C), and a 130 MHz grade (7.692 ns) is built beside it.

![otb_chip as routed](doc/images/otb_chip_routed.png)

The picture is the product's routed chip, reduced by `make pictures` from the layout image of release 1.9's final DEF.

## Status

The current release is 1.9 (run final-1.9: one `make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit bb75473 with an empty build folder, after which two own checks of the 130 MHz grade were mended and rerun there, as the Release notes say). Its product is `otb_chip`, laid out from the RTL in rtl/, which holds the SPI reset fix of release 1.2, the reset assertion fixes of release 1.7, the mends of release 1.8 and those of release 1.9: frame and window numbers are ordered over every trigger that can be outstanding, an end mark that finds the hit FIFO full waits for room, the count of triggers kept in place holds 16,383, and PARTIAL_HITS counts every frame when the core sees it end (runs record RTL faults of release 1.9).
The 130 MHz grade (`otb_chip_130`) is laid out from the same RTL. The partition's RTL is unchanged, and its netlist and final DEF are byte for byte those of release 1.3 (`make release-hashes-check`, 3 of 3 files).
The metal-only ECO levels of releases 1.2 and 1.7 (`otb_chip_eco`, `otb_chip_eco2`), their make files (flow/otb_chip_eco.mk, flow/otb_chip_eco2.mk, flow/base_layers.mk), scripts and the patches in eco/ stay in the tree outside the build and CI; they run at release 1.7's commit 40323b0.

In the tables below, the Release column names the release each row describes, and the Run column the run that made each figure.

| Target | Requirement | Release | Measured | Run | State |
|---|---|---|---|---|---|
| setup, hold (chip in both modes; partition) | 0 or more, every corner | 1.9 | chip +0.791 ns, +0.082 ns; partition +0.322 ns, +0.069 ns | chip-signoff-16, te-signoff-19 | met |
| power, chip with four partitions | 90.0 mW at most | 1.9 | 81.22 mW | chip-signoff-16 | met |
| clock network power of the chip | 11.3 mW at most | 1.9 | 8.35 mW | chip-signoff-16 | met |
| partition power | 14.08 mW at most | 1.9 | 13.33 mW; 14.51 to 14.55 mW with the typical delays | te-signoff-19; glitch-power-1 (release 1.3's views of the same partition) | met without delays, open with glitches |
| cycles per hit, partition wake | 8.0 at most, 4 cycles at most | 1.9 | 8.0, 4 | chip-signoff-16 (bench) | met |
| clock insertion and skew | core_clk 5.9 ns, 0.8 ns; cam_clk, pmt_clk 3.5 ns, 0.5 ns; partitions 0.6 ns | 1.9 | core_clk 4.01 ns, 0.640 ns; cam_clk 2.45 ns, 0.185 ns; pmt_clk 2.51 ns, 0.382 ns; partitions 0.092 ns | final-1.9 (own clock check) | met |
| stop and restart | at least 40 stops of the partitions, cam_clk and pmt_clk in a sustained workload of at most 50,000 core cycles (40 in all, at least 5 of each clock and partition), nothing lost, duplicated or corrupted | 1.9 | 48 stops, 8 of each clock and partition, in 34,320 core cycles; nothing lost, duplicated or corrupted; the same on the routed netlists from a random start | final-1.9 (bench stop-restart check, stop-restart-random) | met |
| gate-level runs with the layout's delays | every test passes, slow and fast | 1.9 | slow: 23 of 24 bench runs and the scan pass, reset_link_fall fails; fast: all 24 pass, the scan's chain 3 leaves X one shift early | sdf-slow-r19-1, sdf-fast-r19-1 (views of final-1.9's layout) | not met (open) |
| reset assertion | each path timed or excepted, none listed | 1.9 | none listed; least setup +2.103 ns (core reset, WAKE_MAX), +0.904 ns (link reset, PARTIAL_HITS), hold +0.985 ns | rst-rel-7 (final-1.9) | met |
| coverage of the RTL | 90% of lines and branches | 1.9 | chip 98.3%, 97.5%; partition 98.2%, 97.9% | chip-signoff-16, te-signoff-19 | met |
| mutants caught | 85% | 1.9 | chip 86.7%, control 95%; partition 100%, 100% | chip-signoff-16, te-signoff-19 | met |
| static drop | 1.5% in the chip, 1.5% in a partition | 1.9 | 0.57%, 0.061% | chip-signoff-16, te-signoff-19 | met |
| outlines | partition 1,380,000 um2, square die 11,925,000 um2 | 1.9 | 1311.84 um x 1047.06 um; 3453 um x 3453 um | te-signoff-19, chip-signoff-16 | met |
| sign-off | SIGNOFF PASS | 1.9 | product PASS 30; partition PASS 29 | chip-signoff-16, te-signoff-19 | met |

| Target, 130 MHz grade | Requirement | Release | Measured | Run | State |
|---|---|---|---|---|---|
| setup, hold (chip in both modes; partition) | 0 or more, every corner | 1.9 | chip +0.142 ns, +0.089 ns; partition +0.152 ns, +0.087 ns | chip130-signoff-5, te130-signoff-5 | met |
| power (chip, clock network; partition) | 99.6 mW, 12.5 mW; 15.6 mW at most | 1.9 | 87.64 mW, 8.49 mW; 14.41 mW | chip130-signoff-5, te130-signoff-5 | met |
| hit rate | 16.25 Mhits/s at least | 1.9 | 16.251 Mhits/s | chip130-signoff-5 | met |
| core_clk skew | 0.8 ns | 1.9 | 0.518 ns (slow), 0.195 ns (fast) | final-1.9 (own clock check) | met |
| reset assertion | each path timed or excepted, none listed | 1.9 | none listed; least setup +1.102 ns (core reset, read data), +0.967 ns (link reset, the event store's enable), hold +0.871 ns | rst-130-12 (final-1.9) | met |
| gate-level runs with the layout's delays | every test passes, slow, fast and typical | 1.9 | slow: 23 of 24 bench runs pass, reset_link_fall fails, the scan reads 420 bits of chain 3 wrong; fast: 22 of 24 pass, rst_n_link and reset_link_fall fail, the scan passes; typical run not made | sdf-slow-130-r19-1, sdf-fast-130-r19-1 | not met (open) |
| sign-off | SIGNOFF PASS | 1.9 | chip PASS 30; partition PASS 29 | chip130-signoff-5, te130-signoff-5 | met |

## Open

Each item stands in signoff/pending or in the Integration notes (Open checks), and the runs records give each reason in full.

- The scan pattern with delays fails in two of its four runs: in the product's fast run chain 3's output leaves X one shift earlier than in the zero-delay reference while every bit matches, and in the 130 MHz grade's slow run 420 bits of chain 3 read wrong after setup reports at its capture edge (sdf-fast-r19-1, sdf-slow-130-r19-1, signoff/pending). The causes were not found.
- reset_link_fall fails with delays in the product's slow run and in both of the grade's runs, its held write of RESET_CONTROL released late against the time that the test sets from the link's words; it passes on the RTL (signoff/pending).
- The 130 MHz grade fails the rst_n sweep with the fast delays: where rst_n falls just before a core_clk edge at which out_clk rises, that edge still reaches the pin while the pins clear (Design review, A1 and B3; the window is not computed). Its typical run with delays and glitch power were not made on release 1.9's layout (signoff/pending).
- lost_count passes on release 1.8's RTL in the 130 MHz grade, whose shorter events drain the queue before that count filled, so the test shows fault 2 in the released grade only (runs record Tests of release 1.9).
- No release bars were run for release 1.9, and the bench's twelve runs take 43 to 50 s together, over sign-off's 40 s note.
- The reset assertion run does not check, mask by mask, that a source's own path through a masked pin is constrained (Design review, B6).
- The partition's power with glitches is over its 14.08 mW limit, which was set without delays (glitch-power-1 on release 1.3's views of the same partition, signoff/pending).
- Chip mutants 3, 5, 12 and 19 and control mutant 97 survive on release 1.9's RTL (chip-signoff-16); survivor 12, bit 8 of the camera side's frame number, passes lost_count, which accepts a flood frame's own record with end_lost; the written arguments of release 1.4 (Mutant survivors of release 1.4) were not redone for this RTL, and the mutant 96 proof was written for release 1.4's pairing and does not apply to this RTL.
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
| `make release-hashes-check`, `make release-hashes-check-te130` | the partition's netlists and final layout against the digests of release 1.3 (runs/hashes_1.3.csv), and the 130 MHz grade's partition against release 1.6's; runs/hashes_1.9.csv and runs/hashes_130_1.9.csv hold both grades' files of release 1.9 |
| `make views`, `make views-130` | the hand-off views of the product and of the 130 MHz grade (Integration notes) |
| `make gates-sdf`, `make GRADE=130 gates-sdf` | gate-level runs of the bench and a scan pattern with the layout's delays at the slow and fast corners |

`.ci/run` calls `make ci`, which passed on a clean clone with an empty HOME in 3180 s at commit 43e74d7 (3594 s at dd3e59c), beside the release runs; the later commits change records, documents, an own check's bad input and the edge-path report, which `make ci` does not run.
The make files in flow/ hold the targets of single steps and checks, and the Release notes name many of them with the release that added them.

## Documents

- [Specification](doc/specification.rst): the plan with its floorplan, clocking and derived sizes.
- [Interface](doc/interface.rst): pins, protocols, registers and resets.
- [Integration notes](doc/integration.rst): hand-off views, pads, supplies, clocks, test mode, the partition's abstract, constraints and open checks.
- [Design review](doc/design_review.rst): the findings, their fixes and the test or run that covers each.
- [Release notes](doc/release_notes.rst): each release with its figures, runs, commit and tag.
- [Runs](runs/README.rst): every run that decided something, with its commit and figures.
