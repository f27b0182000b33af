# Rockfowl-OTB

Rockfowl-OTB is the track builder of an optical TPC readout in IHP SG13G2.
It joins timestamped hits from a camera with PMT samples from a digitizer into events, finds up to eight straight tracks in each event with a Hough transform, and sends each track with its line sums for z to the DAQ.
The chip (`otb_chip`) has a pad ring, its own units and three SRAMs, and places the hardened partition `track_engine` (four vote lanes, four vote banks) four times.
The core clock is 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C), and a 130 MHz grade (7.692 ns) is built beside it.

![otb_chip as routed](doc/images/otb_chip_routed.png)

The picture is the product's routed chip, reduced by `make pictures` from the layout image of release 1.8's final DEF.

## Status

The current release is 1.8 (runs of final-1.8 at commit 54ea7d6). Its product is `otb_chip`, laid out from the RTL in rtl/, which holds the SPI reset fix of release 1.2, the reset assertion fixes of release 1.7 and the mends of release 1.8: the pairing counts the frames and windows that the receivers take, no trigger or t0 is lost without its record, a frame whose end mark was lost ends once its frame input has fallen, EVENTS and TRACKS count records as their last word leaves, and the link's output registers read a copy of the core reset's request that never changes at the edge that clocks them (runs record RTL faults of release 1.8).
The 130 MHz grade (`otb_chip_130`) is laid out from the same RTL. The partition's RTL is unchanged, and its netlist and final DEF are byte for byte those of release 1.3 (`make release-hashes-check`, 3 of 3 files).
The metal-only ECO levels of releases 1.2 and 1.7 (`otb_chip_eco`, `otb_chip_eco2`), their make files (flow/otb_chip_eco.mk, flow/otb_chip_eco2.mk, flow/base_layers.mk), scripts and the patches in eco/ stay in the tree outside the build and CI; they run at release 1.7's commit 40323b0.

In the tables below, the Release column names the release each row describes, and the Run column the run that made each figure.

| Target | Requirement | Release | Measured | Run | State |
|---|---|---|---|---|---|
| setup, hold (chip in both modes; partition) | 0 or more, every corner | 1.8 | chip +0.599 ns, +0.076 ns; partition +0.322 ns, +0.069 ns | chip-signoff-15, te-signoff-18 | met |
| power, chip with four partitions | 90.0 mW at most | 1.8 | 80.77 mW | chip-signoff-15 | met |
| clock network power of the chip | 11.3 mW at most | 1.8 | 8.09 mW | chip-signoff-15 | met |
| partition power | 14.08 mW at most | 1.8 | 13.33 mW; 14.51 to 14.55 mW with the typical delays | te-signoff-18; glitch-power-1 (release 1.3's views of the same partition) | met without delays, open with glitches |
| cycles per hit, partition wake | 8.0 at most, 4 cycles at most | 1.8 | 8.0, 4 | chip-signoff-15 (bench) | met |
| clock insertion and skew | core_clk 5.9 ns, 0.8 ns; cam_clk, pmt_clk 3.5 ns, 0.5 ns; partitions 0.6 ns | 1.8 | core_clk 3.92 ns, 0.549 ns; cam_clk 2.44 ns, 0.292 ns; pmt_clk 2.22 ns, 0.220 ns; partitions 0.092 ns | final-1.8 (own clock check) | met |
| stop and restart | at least 40 stops of the partitions, cam_clk and pmt_clk in a sustained workload of at most 50,000 core cycles (40 in all, at least 5 of each clock and partition), nothing lost, duplicated or corrupted | 1.8 | 48 stops, 8 of each clock and partition, in 34,320 core cycles; nothing lost, duplicated or corrupted; the same on the routed netlists from a random start | final-1.8 (bench stop-restart check, stop-restart-random) | met |
| gate-level runs with the layout's delays | every test passes, slow and fast | 1.8 | the 13 bench runs pass at both corners and the scan run at the fast corner; the scan run at the slow corner reads 30 bits of chain 1 wrong after 19 setup reports at its capture edge | sdf-slow-r18-2, sdf-fast-r18-2 (views of final-1.8's layout) | not met (open) |
| reset assertion | each path timed or excepted, none listed | 1.8 | none listed; least setup +1.681 ns (core reset, WAKE_MAX), +1.036 ns (link reset, UNPAIRED), hold +1.194 ns | rst-rel-6 (final-1.8) | met |
| coverage of the RTL | 90% of lines and branches | 1.8 | chip 97.4%, 96.8%; partition 98.2%, 97.9% | chip-signoff-15, te-signoff-18 | met |
| mutants caught | 85% | 1.8 | chip 90%, control 95%; partition 100%, 100% | chip-signoff-15, te-signoff-18 | met |
| static drop | 1.5% in the chip, 1.5% in a partition | 1.8 | 0.56%, 0.061% | chip-signoff-15, te-signoff-18 | met |
| outlines | partition 1,380,000 um2, square die 11,925,000 um2 | 1.8 | 1311.84 um x 1047.06 um; 3453 um x 3453 um | te-signoff-18, chip-signoff-15 | met |
| sign-off | SIGNOFF PASS | 1.8 | product PASS 30; partition PASS 29 | chip-signoff-15, te-signoff-18 | met |

| Target, 130 MHz grade | Requirement | Release | Measured | Run | State |
|---|---|---|---|---|---|
| setup, hold (chip in both modes; partition) | 0 or more, every corner | 1.8 | chip +0.206 ns, +0.090 ns; partition +0.152 ns, +0.087 ns | chip130-signoff-4, te130-signoff-4 | met |
| power (chip, clock network; partition) | 99.6 mW, 12.5 mW; 15.6 mW at most | 1.8 | 88.50 mW, 9.54 mW; 14.41 mW | chip130-signoff-4, te130-signoff-4 | met |
| hit rate | 16.25 Mhits/s at least | 1.8 | 16.251 Mhits/s | chip130-signoff-4 | met |
| core_clk skew | 0.8 ns | 1.8 | 0.706 ns (slow), 0.264 ns (fast) | final-1.8 (own clock check) | met |
| reset assertion | each path timed or excepted, none listed | 1.8 | none listed; least setup +1.180 ns (core reset, read data), +0.574 ns (link reset, the event store's enable), hold +0.983 ns | rst-130-11 (final-1.8) | met |
| gate-level runs with the layout's delays | every test passes, slow, fast and typical | 1.8 | fast: all 13 bench runs and the scan run pass; slow: all but rst_n_link and the scan run pass; typical run not made | sdf-slow-130-r18-1, sdf-fast-130-r18-1 | not met (open) |
| sign-off | SIGNOFF PASS | 1.8 | chip PASS 30; partition PASS 29 | chip130-signoff-4, te130-signoff-4 | met |

## Open

Each item stands in signoff/pending or in the Integration notes (Open checks), and the runs records give each reason in full.

- The scan pattern with the slow delays reads chain 1 wrong in the product (30 bits) and chains 1 and 3 in the 130 MHz grade, after setup reports at its capture edge; every other gate-level run of the product passes at both corners, and sign-off's shift-mode timing passes (sdf-slow-r18-1, sdf-slow-130-r18-1, signoff/pending). The cause was not found.
- The 130 MHz grade fails the rst_n sweep with the slow delays: where rst_n falls just before a core_clk edge at which out_clk rises, that edge still reaches the pin while the pins clear (Design review, A1 and B3; the window is not computed). Its typical run with delays and glitch power were not made on release 1.8's layout (signoff/pending).
- The gate-level runs with delays and the sign-off runs of release 1.8 do not include the tests of items 1 to 3 (link_release, trigger_queue, end_mark_lost), which landed after them; the chip's bench runs them in CI (bench runs mt-bench-1 and mt-bench-130-1: 18 of 18 lines pass in each grade).
- The pairing's lost-trigger count holds at 1,023, and frame and window numbers are 4 bits, so a run of more than 8 frames whose entries were all dropped can put a later frame's entries under an earlier number; both need trigger rates far beyond the interface's usual use and are not tested.
- The reset assertion run does not check, mask by mask, that a source's own path through a masked pin is constrained (Design review, B6).
- The partition's power with glitches is over its 14.08 mW limit, which was set without delays (glitch-power-1 on release 1.3's views of the same partition, signoff/pending).
- Chip mutants 3, 5 and 19 and control mutant 98 survive on release 1.8's RTL (chip-signoff-15); the written arguments of release 1.4 (Mutant survivors of release 1.4) were not redone for this RTL, and the mutant 96 proof was written for release 1.4's pairing and not run.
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
| `make release-hashes-check`, `make release-hashes-check-te130` | the partition's netlists and final layout against the digests of release 1.3 (runs/hashes_1.3.csv), and the 130 MHz grade's partition against release 1.6's; runs/hashes_1.8.csv and runs/hashes_130_1.8.csv hold both grades' files of release 1.8 |
| `make views`, `make views-130` | the hand-off views of the product and of the 130 MHz grade (Integration notes) |
| `make gates-sdf`, `make GRADE=130 gates-sdf` | gate-level runs of the bench and a scan pattern with the layout's delays at the slow and fast corners |

`.ci/run` calls `make ci`, which passed on a clean clone with an empty HOME in 2516 s at commit 80ef27d (1581 s at 5080f76, before the last tests were merged), both beside the release runs.
The make files in flow/ hold the targets of single steps and checks, and the Release notes name many of them with the release that added them.

## Documents

- [Specification](doc/specification.rst): the plan with its floorplan, clocking and derived sizes.
- [Interface](doc/interface.rst): pins, protocols, registers and resets.
- [Integration notes](doc/integration.rst): hand-off views, pads, supplies, clocks, test mode, the partition's abstract, constraints and open checks.
- [Design review](doc/design_review.rst): the findings, their fixes and the test or run that covers each.
- [Release notes](doc/release_notes.rst): each release with its figures, runs, commit and tag.
- [Runs](runs/README.rst): every run that decided something, with its commit and figures.
