# Rockfowl-OTB

Rockfowl-OTB is the track builder of an optical TPC readout in IHP SG13G2.
It joins timestamped hits from a camera with PMT samples from a digitizer into events, finds up to eight straight tracks in each event with a Hough transform, and sends each track with its line sums for z to the DAQ.
The chip (`otb_chip`) has a pad ring, its own units and three SRAMs, and places the hardened partition `track_engine` (four vote lanes, four vote banks) four times.
The core clock is 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C).

![otb_chip as signed off](doc/images/otb_chip_routed.png)

The picture is the routed chip of release 1.3 (run final-1.3), which release 1.4 rebuilds unchanged (final-1.4), as frozen, the base of the metal-only SPI reset ECO, which changes wiring near the SPI slave only. It shows the pad ring, the four partitions on the west, east and north core edges with the spine between their columns, and the south band with its SRAM row along the south core edge.
Each partition holds its four banks in one column on its outer edge. The placed chip, the global router's overflow map and the routed partition are in [doc/images](doc/images).

## Status

Release 1.6 times each reset's assertion through the flip-flops' clear arcs in both grades, closes the 130 MHz grade's core reset path to out_valid in its layout, and closes the open checks of releases 1.4 and 1.5 (Release 1.6 below). It is built and signed off by one `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit 9ead0ef with an empty build folder (run final-1.6). The released grade is rebuilt byte for byte equal to release 1.3.

Release 1.5 adds a 130 MHz speed grade (7.692 ns at the slow corner) of the partition and the chip, `track_engine_130` and `otb_chip_130`, built from the RTL with the SPI reset fix beside the released 117.5 MHz grade, which it leaves unchanged. Both grades are built and signed off by one `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit 76b67fd with an empty build folder (run final-1.5), and `make signoff-130` runs the new grade alone (Release 1.5 below).
The paragraphs and the first table of this section give the released grade, whose figures final-1.5 repeats.

Release 1.4 is built by one `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit bfb3bdf with an empty build folder (run final-1.4), placed where the sign-off command finds the locked files, which signs off the partition, the chip as frozen and the chip with the metal-only SPI reset ECO, and runs the project's own checks.
It changes no design file: the synthesized netlists and the final DEFs and netlists of both levels and of the ECO are byte for byte those of release 1.3 (`make release-hashes-check` against runs/hashes_1.3.csv), and every layout, timing and drop figure of the three sign-off reports is unchanged.
The product is the chip with the metal-only ECO (`make signoff-chip-eco`, [spare cells and the metal-only ECO](runs/spares.rst)): it gives SIGNOFF PASS with the same limits as the chip (chip-eco-signoff-7, 31 checks), the RTL check proves its netlist equal to the patched RTL, and it passes the release bars on the same layout (chip-eco-release-5, 32 checks).
The partition gives SIGNOFF PASS (te-signoff-14, 29 checks) and passes the release bars (te-release-7, 30 checks).
The chip as frozen gives SIGNOFF OPEN (chip-signoff-11), with every layout, timing, power and decks check passed and only the bench, coverage, mutants and gatesim checks open on the listed miss of rst_n across an SPI write (testbench run reset_spi, in signoff/pending), which the ECO mends.
Sign-off takes its power from the testbench's workload run, which in release 1.4 starts with the first-transfer write after its first rst_n and runs 428.7 us against 418.4 us. On the same layouts the chip now reads 79.5 mW and the partition 13.33 mW, against 82.5 mW and 14.08 mW with the workload of release 1.3. The partition's SRAM line fell most (9.38 to 8.73 mW), and its cause was not traced beyond the longer window. The layout's figures did not move, and the release 1.3 figures stay the reference for the power targets.
The release adds gate-level runs of the product with the layout's delays and the power of the workload with glitches (Release 1.4 below).
The runs are recorded in [runs/](runs/README.rst), and their figures are in runs/signoff.csv (as final-1.4 recorded it), runs/figures_1.4.csv, runs/power_1.4.csv and the run records.
The RTL is frozen at commit 1c794bc. The ECO's RTL change is the patch eco/spi_reset.patch, which the build applies to a copy.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| power, chip with four partitions, workload | 90.0 mW at most (10% below release 1.2) | 82.5 mW with the workload of release 1.3, 79.5 mW with that of release 1.4, frozen and with the ECO; 84.6 mW with the typical delays | chip-eco-signoff-5, chip-eco-signoff-7, chip-signoff-11; glitch-power-1 | met |
| clock network power of the chip | 11.3 mW at most (release 1.1) | 7.42 mW | chip-eco-signoff-5, chip-eco-signoff-7 | met |
| partition power | 14.08 mW at most (release 1.2) | 14.08 mW (14.077) with the workload of release 1.3, 13.33 mW with that of release 1.4; 14.51 to 14.55 mW with the typical delays | te-signoff-12, te-signoff-14; glitch-power-1 | met without delays, not met with glitches (open) |
| cycles per hit | 8.0 at most | 8.0 | chip-eco-signoff-7 (bench) | met |
| partition wake | 4 cycles at most | 4 (WAKE_MAX) | chip-eco-signoff-7, te-signoff-14 (bench) | met |
| stop-restart | 40 stops, 5 per clock and partition, 50,000 cycles, no loss | 48 stops, 8 each, 33,104 cycles, every output word compared with the model, also on the ECO chip's routed netlists from a random start and with the layout's delays at the slow and fast corners | final-1.4 (own bench check, make gates-eco), sdf-slow-4, sdf-fast-4 | met |
| resets at minimum length in each cycle of a transfer | no port accepts a transfer during reset, an access in the first cycle after each reset | reset_spi 32 of 32 and 16 of 16 with the ECO, and the first transfer after every rst_n written with a new value and read back; reset_link passes; both also on the ECO chip's routed netlists from a random start; with the layout's delays reset_spi and reset_link pass (release 1.6) | chip-eco-signoff-7, final-1.4 (make gates-eco), sdf-slow-5, sdf-fast-5 | met with the ECO |
| coverage of the RTL | 90% of lines and branches | chip 98.3%, 97.3% (ECO RTL); partition 98.2%, 97.9% | chip-eco-signoff-7, te-signoff-14 | met |
| mutants caught | 85% | chip 90% (27 of 30) (ECO RTL); partition 100% (30 of 30, and 20 of 20 in control) | chip-eco-signoff-7, te-signoff-14 | met |
| partition setup and hold, 8.51 ns | slack 0 or more at every corner | +0.322 ns, +0.069 ns | te-signoff-14 | met |
| chip setup and hold, both modes | slack 0 or more at every corner | +0.687 ns, +0.024 ns (frozen the same) | chip-eco-signoff-7, chip-signoff-11 | met |
| setup on paths into the clock gates and gated flops | +0.10 ns at least at the slow corner | +0.998 ns (output FIFO) | final-1.4 (make own-gated-paths) | met |
| clock insertion and skew | core_clk 5.9 ns, 0.8 ns; cam_clk and pmt_clk 3.5 ns, 0.5 ns; partitions 0.6 ns | core_clk 3.92 ns, 0.560 ns; cam_clk 2.76 ns, 0.215 ns; pmt_clk 2.22 ns, 0.255 ns; partitions 0.092 ns | final-1.4 (own clock check, slow corner) | met |
| utilization at the start | 52% at both levels | partition core 52.0%, chip's own region 51.9% | final-1.4 (floorplan checks) | met |
| spare cells | about 1% to 2% of the logic cells, every row within reach of a group | partition 162 in 9 groups (2.4% of 6,637), chip 378 in 21 groups (1.3% of 28,542); farthest row point 426 um and 416 um from a group, against 440 um | final-1.4 (floorplan checks) | met, partition above 2% |
| partition outline | 1,380,000 um2 at most | 1311.84 um x 1047.06 um, 1,373,575 um2 | te-signoff-14 | met |
| die | square, 11,925,000 um2 at most, the outline of release 1.2 | 3453 um x 3453 um, 11,923,209 um2 | chip-eco-signoff-7 | met |
| channels between partitions | 40 um at most | 11.34 um | final-1.4 (floorplan check) | met |
| global route | no gcell edge with more wires than free tracks | chip: 3,387 edges over the adjusted capacity by 9,607 tracks, all with free tracks; partition: 1 edge by 1 track, with free tracks | final-1.4 (global-route logs) | met |
| static drop, per rail | 3% over both levels, shared 1.5% and 1.5% | chip 0.56% with the partitions' current, partition 0.062%, together 0.62%, with the workload of release 1.3 (0.55% and 0.061% with that of release 1.4) | chip-eco-signoff-5, te-signoff-12, chip-eco-signoff-7, te-signoff-14 | met |
| strict antenna deck | ratio 220 at most | no item on the partition, the frozen chip or the ECO chip | final-1.4 (make antenna-strict, antenna-strict-te, antenna-strict-eco) | met |
| base layers of the ECO | no change below Metal1, some change above | every layer outside the metal stack and every cell placement equal, metal and via layers changed | final-1.4 (make base-layers) | met |
| sign-off | SIGNOFF PASS at every level | partition PASS; chip with the ECO PASS; both pass the release bars with the lock compared; chip as frozen OPEN on the listed miss | te-signoff-14, te-release-7, chip-eco-signoff-7, chip-eco-release-5, chip-signoff-11 (final-1.4) | met with the ECO |

| Power (mW, typical corner, workload) | 1.2 (chip-eco-signoff-2) | 1.3 (chip-eco-signoff-5) |
|---|---|---|
| chip with four partitions | 99.94 | 82.55 |
| four partitions (14.08 each, own run) | 56.31 | 56.31 |
| chip's clock network | 14.82 | 7.42 |
| chip's flip-flops | 21.81 | 11.78 |
| of them the three gated banks | 9.97 | 0.16 with their gates |
| pads (out_clk 6.0) | 6.37 | 6.39 |
| logic, SRAMs, leakage | 0.66 | 0.66 |

The chip's drop counts each partition's current at the partition's supply pins, with the power of the partition's own run, and the partition's drop inside its outline comes from that run, so the two figures add.
The sizes are derived in the specification (Floorplan sizes). The chip's spine starts near 18% and its south band near 56% (floorplan check): a soft placement blockage keeps global placement out of the spine north of the lower partitions, which stays a routing channel.
Against release 1.2 the chip's worst setup fell from +0.769 to +0.687 ns and its worst hold (shift mode, slow corner, a camera input) from +0.041 to +0.024 ns, and its global route holds more edges over the adjusted capacity, all with free tracks. The clock tree takes 44,297 um2 against 25,276 um2, because the trees behind the gates are built and balanced too. The tables of every mode and corner are in the sign-off record (otb_chip sign-off record, Release 1.3).

| Cells | Requirements' estimate | Synthesized | Logic cells | Run |
|---|---|---|---|---|
| partition | 16,000 | 6,882 | 6,633 | te-signoff-12 |
| chip's own logic | 14,000 | 30,504 (with pads) | 28,457 | chip-signoff-9 |
| whole chip with four partitions | about 78,000 | 58,032 | 54,989 | chip-signoff-9 |

The spare cells are not counted in these figures. The design meets every function at VOTE_LANES = 4, the largest the specification accepts, and is neither padded nor cut to approach the estimates. The locked planned sizes are the measured counts doubled (14,000 and 62,000 cells).

Open or not checked, each with its reason in the run records and the integration notes (Open checks): the frozen chip's reset_spi miss, mended by the metal-only ECO; chip mutants 3 and 19 and control mutant 97 stand with written arguments, their assumptions asserted in the probe of every run, because the proof of the forwarding claim was undecided and no proof of the PMT FIFO's count was made ([mutant survivors of release 1.4](runs/mutant_proofs.rst)); the partition's control mutants 106 and 107 survive at its release bars, where only the chip's testbench counts, as do 92 and 101, which tests at the partition's ports now kill (release 1.6); with the layout's delays the SRAM models' timing checks never report, and a violating first stage always resolves the same way, so the crossing schemes rest on sign-off; the partition's power with glitches is over its 14.08 mW limit; sign-off's power figures moved with the testbench's workload; the fill is seen by no extraction, and its effect is bounded by a run with fill as ground metal in every mode and corner (make fill-timing, no slack below zero); the partition's sign-off does not check density, whose TopMetal minima only the die can meet; the partition's spares are 2.4% of its logic cells, above the usual 2% (design review P4); and from release 1.6 the reset assertion's listed misses (engine_offer and drop_counter in both grades, out_valid in the released chip) and the word that rst_n may cut at the edge it forces on out_clk (Release 1.6).

## Release 1.6

Release 1.6 times what a reset does while it is being asserted (Specification, Reset assertion) and closes the open checks of releases 1.4 and 1.5.
The timer leaves clear and preset arcs out unless told, and the layout's timer cannot be told, so no timing run of either grade had followed a clear through the registers it changes. An own run in the open timer now does, flat across the partitions, in functional mode at the slow and fast corners (`make reset-assert`, scripts/reset_assert.tcl with sdc/reset_assertion.toml; [runs record](runs/reset_assertion.rst)). It finds each reset's held registers by propagating its asserted value through the netlist, and every path through an asserted clear into a register that the reset does not hold, or into a pin, is timed against the specification's number, excepted with a written reason, or listed as a miss with its best figure, cause and the RTL change it needs.

* 130 MHz grade: the core reset reached out_valid 3.21 ns after the next falling edge of out_clk. Reset lines from the reset trees' roots, the link's pointers pulled toward out_valid, and a delayed clock on the link's read-side registers, which took 30 hold delays off out_valid, close it with +1.578 ns at the slow corner and +1.194 ns of hold at the start edge at the fast one (rst-130-5, final-1.6), with no RTL change. The counters and the SPI read data meet theirs.
* Listed in both grades: a cam or pmt reset while the engines take an offered event (engine_offer, 2.68 ns short in the grade, 2.73 ns in the released chip) and HITS_DROPPED under the link reset (drop_counter, 0.68 and 0.52 ns), both bound by logic after the reset; the RTL changes are named in the table.
* The released chip (otb_chip_eco, not rebuilt) misses out_valid by 0.93 ns at the slow corner (released_link_valid, rst-rel-2 in final-1.6): one more word can leave after a core reset. With the layout's delays it passes reset_link, and a delay file 1.0 ns slower on that path fails it (sdf-clear-1 to -4). A metal-only fix would break its equality with release 1.3, so the miss is listed (Integration notes, Reset assertion).
* rst_n presets the out_clk divider, so a word on the pins may be cut at the edge it forces (Design review, A1); the interface specification now says so, and the fix needs RTL.
* The grade's own clock check fails its 0.8 ns core_clk skew target: the read side's delayed clock puts 2.546 ns between its registers and the earliest SRAM port at the slow corner (1.009 ns at the fast one). Every path of those registers is timed and met; the target is not met (open).

The plan was written into the specification before the grade's first layout run and read by one reviewer with no part in it (Design review, A1 to A11).
The other checks of releases 1.4 and 1.5:

* the testbench's reset_link sweep places its cases with the layout's delays, so reset_link passes in full at both corners of the released grade (sdf-slow-5, sdf-fast-5) and its listed miss is gone; ten bad delay files fail, among them the link pointers' clears 4 ns late (sdf-bad-7). On the grade's new layout reset_link and reset_core pass at both corners (sdf-slow-130-3, sdf-fast-130-3); on release 1.5's grade layout reset_link failed at the slow corner on the chip (sdf-slow-130-2);
* the grade's typical run with delays passes (sdf-typ-130-2, on release 1.5's grade layout, 106 minutes);
* the SRAM write-to-read separation across the port offset: the macro's views state no rule, so an own check holds every bank to one period less 0.40 ns, 7.374 ns at the least in the grade and 8.478 ns in the released grade (`make sram-separation`; sram-sep-130-1, sram-sep-1);
* partition control mutants 92 and 101 are killed by new tests at the partition's ports (te-mutants-16b); they stand at the release bars, where only the chip's testbench counts, as 106 and 107 do;
* every released hand-off view of release 1.5 was compared with release 1.4's: 56 files, 34 equal byte for byte, and each difference traced to its cause (`make views-compare`, [record](runs/views_1.6.rst)).

The release run final-1.6 is a clean clone of commit 9ead0ef under /work, so that the lock compares, with an empty build folder: `make signoff SIGNOFF_FLAGS=--record` took 2 h 8 min and ended with exit status 2, for two reasons, both recorded:

* the 130 MHz grade's own clock check fails its core_clk skew target (above). The make then stopped the grade's remaining own checks; a second make on the same build ran them (final-1.6b): scan, flat timing, gated paths, four-state, random start, the own bench and both floorplan checks pass, and every bad input fails. `make -k` now keeps those steps going;
* the released grade's reset assertion run failed on the product's link synchronizer, which has two hold buffers between its stages that the run did not follow, so that stage stood as a source of its own. The run now follows buffers and delay cells there, and on the same build it passes but for the listed misses (rst-rel-2).

| Level | Sign-off (final-1.6) | Release bars, same layout |
|---|---|---|
| track_engine | PASS, 29 checks (te-signoff-16) | PASS, 30 (te-release-9) |
| otb_chip as frozen | OPEN on the listed reset_spi rows only (chip-signoff-13) | |
| otb_chip_eco, the product | PASS, 31 checks (chip-eco-signoff-9) | PASS, 32 (chip-eco-release-7) |
| track_engine_130 | PASS, 29 checks (te130-signoff-2) | PASS, 30 (te130-release-2) |
| otb_chip_130 | PASS, 30 checks (chip130-signoff-2) | PASS, 31 (chip130-release-2) |

Every sign-off compared the lock. The released grade's synthesized netlists and final DEFs and netlists are byte for byte those of release 1.3 (`make release-hashes-check`, 9 of 9 files), and all 60 figures of its three sign-off reports equal final-1.5's (runs/figures_1.6.csv). The 130 MHz grade's netlists and final DEFs at this release are in runs/hashes_130_1.6.csv, which `make release-hashes-check-130` holds a later build to.

| Target, 130 MHz grade, release 1.6 | Specification | Measured | Run | State |
|---|---|---|---|---|
| chip setup and hold, both modes | slack 0 or more at every corner | +0.124 ns, +0.094 ns | chip130-signoff-2 | met |
| partition setup and hold | slack 0 or more at every corner | +0.152 ns, +0.087 ns (unchanged) | te130-signoff-2 | met |
| reset assertion | every listed path timed, excepted or listed | out_valid +1.578 ns (slow), hold at the start edge +1.194 ns (fast); engine_offer and drop_counter listed | rst-130-5 (final-1.6) | met but for the listed misses |
| gate-level runs with delays, reset_link and reset_core | pass at slow and fast | pass, pass | sdf-slow-130-3, sdf-fast-130-3 | met |
| typical run with delays | a verdict | pass (release 1.5's grade layout) | sdf-typ-130-2 | met |
| SRAM write-to-read separation | one period less 0.40 ns | 7.374 ns at the least | final-1.6 (make sram-separation) | met |
| power, clock network | 99.6 mW, 12.5 mW at most | 87.10 mW, 8.82 mW | chip130-signoff-2 | met |
| hold with fill | +0.020 ns at least | func +0.099 ns, shift +0.147 ns at the least | final-1.6 (make fill-timing of the grade) | met |
| core_clk skew, own clock check | 0.8 ns | 2.546 ns (slow), 1.009 ns (fast): the read side's delayed clock | final-1.6 (own clock check) | not met (open) |

CI (`.ci/run`) on a clean clone with an empty HOME passed in 502 s, on the commit before this section's text.
The partition's power with glitches in the released grade (14.51 to 14.55 mW against 14.08 mW) stays open.

## Release 1.5

Release 1.5 adds the 130 MHz grade (Specification, Speed grade at 130 MHz). Its constraints are the released files, which take the core period and setup uncertainties from one table of speed grades (sdc/grade.tcl), and its layout takes the grade's settings (flow/track_engine/grade_130.tcl, flow/otb_chip/grade_130.tcl) over the released ones, in the released outlines.
`make GRADE=130 TARGET` runs any step of the grade into build folders with the suffix `_130`, `make signoff-130` signs it off with its own checks, and `make views-130` writes its hand-off views (Integration notes, The 130 MHz grade).
The partition's read-modify-write path closes with port A of each bank clocked about 0.3 ns ahead of port B and with the hold delays of the write data moved off the shared nets, and the thin shift-mode hold at cam_data is held to 0.07 ns by the routed ECO at the tester's inputs ([130 MHz grade](runs/grade_130.rst)). The plan's review found T1 to T11 (Design review, Speed grade at 130 MHz).

![otb_chip_130 as signed off](doc/images/otb_chip_130_routed.png)

The picture is the routed chip of the 130 MHz grade (final-1.5); the routed partition is doc/images/track_engine_130_routed.png.

| Target, 130 MHz grade | Specification | Measured | Run | State |
|---|---|---|---|---|
| partition setup and hold, 7.692 ns | slack 0 or more at every corner | +0.152 ns, +0.087 ns | te130-signoff-1 | met |
| chip setup and hold, both modes | slack 0 or more at every corner | +0.174 ns, +0.083 ns | chip130-signoff-1 | met |
| hold with fill, every mode and corner | +0.020 ns at least | +0.086 ns at the least, +0.135 ns in shift at the slow corner (released grade +0.003 ns) | final-1.5 (make fill-timing of the grade) | met |
| hit rate | 16.25 Mhits/s at least, 8 cycles per hit | 16.251 Mhits/s, 8.0 cycles | chip130-signoff-1 | met |
| power, chip with four partitions, workload | 99.6 mW at most | 86.81 mW | chip130-signoff-1 | met |
| partition power | 15.6 mW at most | 14.40 mW | te130-signoff-1 | met |
| clock network power of the chip | 12.5 mW at most | 8.54 mW | chip130-signoff-1 | met |
| clock insertion and skew | core_clk 5.9 ns, 0.8 ns; cam_clk and pmt_clk 3.5 ns, 0.5 ns; partitions 0.6 ns | core_clk 3.77 ns, 0.701 ns with the bank offsets; cam_clk 2.47 ns, 0.179 ns; pmt_clk 2.32 ns, 0.235 ns; partitions 0.377 ns | final-1.5 (own clock check of the grade, slow corner) | met |
| utilization at the start | 52% at both levels, in the released outlines | partition 52.6%, chip's own region 51.9% (band 51% to 53%) | final-1.5 (floorplan checks of the grade) | met within the band |
| outlines | the released ones | partition 1311.84 um x 1047.06 um, die 3453 um square | te130-signoff-1, chip130-signoff-1 | met |
| spare cells | about 1% to 2%, every row within 440 um of a group | partition 162 (2.2% of 7,215), chip 378 (1.3% of 28,903); 426 um and 417 um | final-1.5 (floorplan checks of the grade) | met, partition above 2% |
| static drop | 1.5% and 1.5% | chip 0.60%, partition 0.071% | chip130-signoff-1, te130-signoff-1 | met |
| coverage and mutants | 90% of lines and branches, 85% | 98.3%, 97.3%; chip 90% (survivors 3, 5, 19), partition 100% | chip130-signoff-1, te130-signoff-1 | met |
| stop-restart and reset sweeps on the routed netlists from a random start | no loss, every sweep passes | pass, pass | final-1.5 (stop-restart-random, reset-sweeps-random of the grade) | met |
| strict antenna deck | ratio 220 at most | no item on either GDS | final-1.5 (antenna-strict of the grade) | met |
| gate-level runs with the layout's delays, slow and fast | every run passes, every bad delay file fails | every run passes at both corners but reset_link at the slow corner, where one link word leaves a core cycle after the core reset, because the reset's path through the link pointers' clear arcs, which no timing run checks, takes 12.15 ns against 10.46 ns in the released chip; all nine bad inputs fail; the typical run was stopped by the judge's one-hour limit | sdf-slow-130-1, sdf-fast-130-1, sdf-bad-130-2, sdf-typ-130-1, timer-130-2 | not met at the slow corner (open) |
| power with glitches, typical delays | 99.6 mW chip, 15.6 mW partition | 88.82 mW (87.02 mW without delays), partitions 14.82 to 14.85 mW | glitch-power-130-1, zero-power-130-1 | met |
| sign-off | SIGNOFF PASS | partition PASS (29), chip PASS (30) with the lock compared | te130-signoff-1, chip130-signoff-1 | met |

Open in the grade: the core reset's path through the output link's pointer clears at the slow corner (above, [gate-level runs of the 130 MHz grade](runs/gates_sdf_130.rst)), which needs the clear arcs timed in the layout and at sign-off, with no RTL change; the typical run with delays had no verdict; the SRAM's write-to-read separation across the port offset is checked by no view (Design review, T10); four delay cells that the setup repair adds for registers sharing nets stay on read-modify-write paths, none on the worst.

The released grade in final-1.5 gives what release 1.4 gave: partition PASS (te-signoff-15), chip with the ECO PASS (chip-eco-signoff-8), chip as frozen OPEN on the listed reset_spi rows (chip-signoff-12).
Its synthesized netlists and final DEFs and netlists are byte for byte those of release 1.3 (`make release-hashes-check`, 9 of 9 files), and all 60 figures of its three sign-off reports equal final-1.4's (runs/figures_1.5.csv).
The make of final-1.5 took 2 h 13 min with both grades side by side and ended with exit status 0, with the lock compared in every sign-off.
CI (`.ci/run`, with `ci-130`) passed on a clean clone with an empty HOME in 586 s. On the same layouts the release bars passed at all four levels: te-release-8 (30 checks), chip-eco-release-6 (32), te130-release-1 (30) and chip130-release-1 (31).
The constraint files of the released grade's hand-off views now carry the grade's period in place of the line that reads the grade table (Integration notes, Hand-off views). Its other views were not compared with release 1.4's.

## Release 1.4

Release 1.4 changes no design file: the RTL, the constraints, the flow and the layouts are those of release 1.3.
One `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit bfb3bdf with an empty build folder (run final-1.4) rebuilt the synthesized netlists and the final DEFs and netlists of both levels and of the ECO byte for byte equal to final-1.3's (`make release-hashes-check`, 9 of 9 files against runs/hashes_1.3.csv), and 51 of the 60 figures of its three sign-off reports equal final-1.3's (runs/figures_1.4.csv against runs/figures_1.3.csv). The nine that moved are the power and static drop figures, which follow the testbench's workload run (Status).
The lock item passed in each sign-off, every later step of the make passed, and the release bars passed on the same layouts (te-release-7, chip-eco-release-5). The tag `v1.4` is on the commit that holds this README, and `v1.0` to `v1.3` stay buildable from their tags.
The release closes the testbench's listed weaknesses and adds a gate-level simulation of the product with the layout's delays, and the power of the workload with glitches.

- First transfer after rst_n: the first transfer after every rst_n writes a value that differs from the register's reset value and from every earlier write of the run, and reads it back ([testbench of release 1.4](runs/bench_1_4.rst)). It fails on an SPI slave that lands the transfer before rst_n a second time (`make first-transfer-bad`), passes on the ECO's RTL and on the ECO chip's routed netlists (gates-eco of final-1.4), and the frozen RTL keeps its listed reset_spi miss. The release 1.3 testbench also fails on that slave, so the slave does not show a fault that the old writes missed. What is new is a first write after each of the 85 resets of reset_spi and 25 of reset_all.
- Coverage: a short scan shift under rst_n in corners covers each gated FIFO entry's own load branch. Chip branches 97.0% to 97.3%.
- Mutant survivors ([mutant survivors of release 1.4](runs/mutant_proofs.rst)): partition control mutants 106 and 107 are killed by tests at the partition's ports (20 of 20 in control in te-signoff-14). At a release only the chip's testbench counts for the partition, and the chip's controller never makes those port sequences, so they stay survivors there. Chip control mutant 96 is proved unobservable with test_mode low (`make mutant96-proof`), and chip mutant 5 by a structural proof. For chip mutants 3 and 97 the proof of the forwarding claim was undecided within its time limit and only a bounded check passed, and for mutant 19 no proof was made, so their arguments stand. Every assumption of these claims is asserted in the probe bound into every run of the chip's testbench (`make own-probes`), and each assertion fails on a forced fault (`make own-probes-bad`).
- Gate-level runs with delays ([gate-level runs with delays](runs/gates_sdf.rst), Specification, Gate-level simulation with delays, reviewed in the design review as G1 to G15): the ECO chip's and the partitions' routed netlists with SDF from the hand-off parasitics, maximum delays at the slow corner and minimum at the fast, the models' timing checks on, inputs driven X across their budget windows and outputs judged at their budgets. Every run passed at both corners on the views of final-1.4 (sdf-slow-4, sdf-fast-4): the whole workload, stop-restart with rst_n released on stopped camera and PMT clocks, the resets of each part and of all, reset_spi with its first transfers, core resets over the link, and the scan flush and one captured pattern, equal bit for bit to the zero-delay run. No output was X after reset, and the only timing-check violations were on the listed synchronizer and reset-synchronizer stages. reset_link is a listed miss: the testbench cannot place its earliest cases once out_clk's pin delay is counted, so it fails on the testbench alone. Six bad delay files each fail (sdf-bad-6). The SRAM models' timing checks never reported in this simulator, so setup and hold at the SRAM pins rest on sign-off alone.
- Glitch power ([glitch power](runs/glitch_power.rst)): the workload with the layout's typical delays on the routed netlists draws 84.63 mW against 82.75 mW from the same netlists and window without delays (glitch-power-1 against zero-power-1, on the views of release 1.3 with its testbench, +2.3%), within the 90.0 mW limit. Only the logic rises by more than 10% (chip logic +22%, partition logic 41% to 45%), from the radius units' multiply-add and table decode, the banks' address comparators and the output link's pointer multiplexer. The partitions draw 14.51 to 14.55 mW with delays, over the partition's limit of 14.08 mW, which was set at the figure without delays. This is an open finding, and the design does not change in this release. In the clean clone, zero-power-4 gave 79.71 mW with the workload of release 1.4, and its run with delays had not finished when the release was recorded.

| Figure | Release 1.3 | Release 1.4 | Runs |
|---|---|---|---|
| chip lines, branches covered (ECO RTL) | 98.3%, 97.0% | 98.3%, 97.3% | chip-eco-signoff-5, chip-eco-signoff-7 |
| chip mutants, all and control | 27 of 30 (3, 5, 19), 18 of 20 (96, 97) | 27 of 30 (3, 5, 19), 18 of 20 (96, 97) | chip-eco-signoff-5 and chip-eco-release-3, chip-eco-signoff-7 and chip-eco-release-5 |
| partition lines, branches | 98.2%, 97.9% | 98.2%, 97.9% | te-signoff-12, te-signoff-14 |
| partition mutants, all and control | 30 of 30, 18 of 20 (106, 107) | 30 of 30, 20 of 20 | te-signoff-12, te-signoff-14 |
| partition control mutants at the release bars | 16 of 20 (92, 101, 106, 107) | 16 of 20 (92, 101, 106, 107) | te-release-5, te-release-7 |

## Release 1.3

Release 1.3 is commit d92fb73 for both levels and the metal-only ECO, with the records of final-1.3 in the commits after it; the tag `v1.3` is on commit 23cac63, whose README states it.
It is a power recovery: the ports' behaviour, the clocks and modes, the outlines, the pad ring, the SRAMs, the spare plan and the SPI reset fix stay as released. What changed from 1.2, and why:

- The breakdown of release 1.2 ([power record](runs/power.rst), power-1) showed the chip's own flip-flops at 21.8 mW, every one clocked on every edge, and its clock network at 14.8 mW, where the own tree had been built from buf_8 leaves.
- Three register banks that load on an enable are clocked through 80 clock gates in the RTL: the hit FIFO's entries, the used-hit and round-mark bits of the hit selection, and the output FIFO's entries (Specification, Power, with its review Q1 to Q12). The gates take scan_en as their test enable, so scan capture tests their enables, and each flop keeps its own load condition. Synthesis's own gating found none of these banks. Proofs show each gated module equal to its release 1.2 form for every input sequence ([gate proofs](runs/gate_proofs.rst)).
- The chip's clock trees are built behind the gates first and then through them, so the gated registers are balanced with the rest, and the register clusters are driven by buf_4.
- The spare groups are judged where they land, and a group is added where a row is still out of reach. The output link joins the units that get a group, and 21 groups stand where 19 did.
- The floorplan stops if the cells would size the die other than the released outline.
- The ECO's equivalence reference is the frozen synthesis with the fix's six cells (scripts/eco_netlist.py). In the first clean run (final-1.3a) a second synthesis of the patched RTL had built the line-sum multiplier anew, and five of its register bits stayed undecided, so the ECO chip failed equiv. The second (final-1.3b) stopped the ECO's sign-off because nothing made the patched RTL copy any more, which the make now does. All three runs gave the same layouts.
- An own check holds the paths into the gates and the gated flops to 0.10 ns of setup at the slow corner (make own-gated-paths).

It does not contain GDS, netlists, Liberty, LEF, SPEF or SDC copies: `make signoff` rebuilds them, and `make views` and `make views-eco` gather the hand-off sets under build/views (see the [integration notes](doc/integration.rst)); the chip's set to hand over is that of the ECO.
The release bars of the sign-off command passed on the layouts of final-1.3 in the same clone: on the partition (te-release-5, 29 checks) and on the chip with the ECO (chip-eco-release-3, 31 checks), each with its record item unchanged. The chip as frozen cannot take the release bars while its open item stands.
The make of final-1.3 ran every step after the sign-offs and passed them all (exit status 0): the own checks and their bad inputs, the floorplan checks, the exception tables (6 and 23 exceptions, 146 and 5,159 excepted endpoints, equal to sign-off), the paths across the partition edge, the fill bound (no slack below zero), the hand-off views (views-9 and views-10), the base-layer comparison, gates-eco-2 and the strict antenna decks. Its figures are in runs/figures_1.3.csv (`make release-figures RELEASE=1.3`) and runs/power_1.3.csv, and the pictures in doc/images are of its layouts (`make pictures`).

Release 1.2 is commit a486462 with the tag `v1.2`, release 1.1 is commit 8d65064 with the functional ECO of commit e85d6ef and the tag `v1.1`, and release 1.0 is commit da153ea with the tag `v1.0`. Their figures are in the runs records (final-1.2, final-1.1) and in runs/figures_1.2.csv and runs/figures_1.1.csv.

## Releases

The tags are not in every clone, so the repository names its releases here and in runs/releases.csv.

| Release | Commit built | Release run | Tag, on commit |
|---|---|---|---|
| 1.0 | da153ea | release-1 | v1.0, 1bcf196 |
| 1.1 | 8d65064 with the functional ECO of e85d6ef | final-1.1 | v1.1, 198c0ff |
| 1.2 | a486462 | final-1.2 | v1.2, a03014d |
| 1.3 | d92fb73 (repeated with the lock compared at 84dce2c, final-1.3r) | final-1.3 | v1.3, 23cac63 |
| 1.4 | bfb3bdf | final-1.4 | v1.4, ead8b0d |
| 1.5 | 76b67fd | final-1.5 | v1.5, f9262b0 |
| 1.6 | 9ead0ef | final-1.6 | v1.6, the commit whose README states this release's CI time |

## Using it

The project needs the sign-off command `signoff` (1.6d), which is the only judge of sign-off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with IHP SG13G2 under `$PDK_ROOT` and the open flow's platform views under `$FLOW_HOME`.
A Makefile drives every step, and `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, testbench with coverage (frozen RTL and the ECO's patched copy), mutants, the partition through placement with its checks and equivalence proof, early sign-off of both levels; then the same for the 130 MHz grade (`make ci-130`: lock, design and testbench of both new levels, early sign-off on their placements) |
| `make bench`, `make mutants` | testbench runs and mutants through the sign-off command |
| `make cases` | regenerates the test cases from the reference model |
| `make te-place`, `make te-backend` | partition through placement, then through the ECO stage to GDS and its views |
| `make chip-place`, `make chip-backend` | chip through placement, then through the ECO stage to GDS |
| `make signoff` | both levels from the RTL to GDS and the metal-only ECO, the sign-off command on each, the own checks and their bad inputs, the floorplan checks, the exception tables, the paths across the partition edge, the fill bound, the strict antenna deck on every GDS, the base-layer comparison, the hand-off views and the gate-level runs on the ECO chip, with `make signoff-130` beside it (2 h 13 min in final-1.5) |
| `make own-checks`, `make own-checks-bad` | the project's own checks (scan shift, clocks, flat timing, four-state and random-start reset, bench figures), and their bad inputs |
| `make exceptions`, `make exceptions-bad` | the exception tables of the sign-off records, counted on the final layouts with the sign-off's parasitics and compared with its count, and their bad inputs |
| `make fill-timing`, `make own-edge-paths` | the fill's bound on setup and hold in every mode and corner, and the worst paths across the partition edge from sign-off and from the flat timing |
| `make antenna-strict`, `make antenna-strict-te`, `make antenna-strict-eco` | the stricter antenna deck on the chip's, the partition's and the ECO chip's GDS |
| `make signoff-chip-eco` | the metal-only ECO (patched RTL copy, the frozen synthesis with the fix as the equivalence reference, the script that rewires spare cells on the routed chip, GDS) and its sign-off |
| `make base-layers`, `make base-layers-bad` | the comparison of the frozen chip's and the ECO's GDS on every layer below the metal stack, and its bad inputs |
| `make views-eco`, `make gates-eco` | the hand-off views of the chip with the ECO, and stop-restart and the reset sweeps on its netlists from a random start |
| `make gate-proofs`, `make gate-proofs-bad` | the formal proofs (SymbiYosys) that the clock gates of release 1.3 leave hit_select, async_fifo and output_link equal to release 1.2 with scan_en low, high and free, and two bad modules that must fail ([clock gates of release 1.3](runs/gate_proofs.rst)) |
| `make power-breakdown`, `make clock-network`, `make cell-counts` | the power of each sign-off folder by component, unit, cell kind and register group, the clock trees, and the cells by kind ([power record](runs/power.rst)) |
| `make own-gated-paths` | setup and hold into the clock gates of the chip's banks and their flops |
| `make release-figures` | the figures of the three sign-off reports in runs/figures_RELEASE.csv |
| `make reset-sweeps-random` | the reset sweeps on the hand-off netlists from a random start |
| `make views`, `make stop-restart` | the hand-off views of both levels, and the stop-restart run with its figures |
| `make pictures` | the pictures in doc/images |
| `make first-transfer-bad` | the testbench's reset_spi run on the ECO's RTL and on a copy with an SPI slave that lands a write twice, which must fail |
| `make mutant-proofs`, `make mutant96-proof` and their `-bad` targets | the proofs of the claims of the chip's mutant survivors, and bad variants that must fail ([mutant survivors of release 1.4](runs/mutant_proofs.rst)) |
| `make own-probes`, `make own-probes-bad` | every run of the testbench with the probe that asserts the survivors' assumptions inside the design, and forced faults that must fail it |
| `make gates-sdf`, `make gates-sdf-bad` | the gate-level runs of the ECO chip and its partitions with the layout's delays at the slow and fast corners, and the bad delay files that must fail (outside CI and make signoff) |
| `make glitch-power`, `make glitch-power-bad` | the workload's power from gate-level activity with the typical delays beside the same without delays, and bad activity files |
| `make signoff-130`, `make views-130` | the 130 MHz grade alone: both levels from the RTL with the SPI reset fix to GDS, their sign-offs, own checks, exception tables, fill bound (hold of +0.020 ns at least), views, gate-level runs from a random start and strict antenna decks; and its hand-off views |
| `make GRADE=130 TARGET` | any step of the 130 MHz grade, into build folders with the suffix `_130` (for example `make GRADE=130 gates-sdf glitch-power`) |
| `make release-hashes-check` | the netlists and final layouts of the build against the digests of release 1.3 (runs/hashes_1.3.csv) |

`.ci/run` calls `make ci`, which took 586 s on a clean clone with an empty HOME in release 1.5.

## Documents

- [Specification](doc/specification.rst): the plan with its floorplan, clocking and derived sizes.
- [Interface](doc/interface.rst): pins, protocols, records, registers, resets and the outcome where requests meet.
- [Integration notes](doc/integration.rst): the hand-off views, pads, supplies, resets, clocks, test mode, the partition's abstract and the constraints.
- [Design review](doc/design_review.rst): the findings, their fixes and the test or run that covers each.
- [Runs](runs/README.rst): every run that decided something, with its commit and figures.
