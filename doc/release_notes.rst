Release notes
=============

A release of Rockfowl-OTB is a commit that one ``make signoff SIGNOFF_FLAGS=--record`` builds and signs off from a clean clone with an empty build folder, and the run that did so names the release's figures. Releases 1.8, 1.10 and 1.11 depart from this, as their sections say.
From release 1.2 to release 1.7 the product was the chip with metal-only ECOs (``otb_chip_eco``, then ``otb_chip_eco2``); from release 1.8 on it is ``otb_chip`` again, laid out from rtl/.
Release 1.5 added the 130 MHz grade (``track_engine_130``, ``otb_chip_130``) beside the released 117.5 MHz grade.
Every figure below names its run, and the runs are recorded in the runs record (Runs).

Releases
--------

The tags are not in every clone, so the repository names its releases here and in runs/releases.csv.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit built
     - Release run
     - Tag, on commit
   * - 1.0
     - da153ea
     - release-1
     - v1.0, 1bcf196
   * - 1.1
     - 8d65064 with the functional ECO of e85d6ef
     - final-1.1
     - v1.1, 198c0ff
   * - 1.2
     - a486462
     - final-1.2
     - v1.2, a03014d
   * - 1.3
     - d92fb73 (repeated with the lock compared at 84dce2c, final-1.3r)
     - final-1.3
     - v1.3, 23cac63
   * - 1.4
     - bfb3bdf
     - final-1.4
     - v1.4, ead8b0d
   * - 1.5
     - 76b67fd
     - final-1.5
     - v1.5, f9262b0
   * - 1.6
     - 9ead0ef
     - final-1.6
     - v1.6, the commit whose README states this release's CI time
   * - 1.7
     - 40323b0
     - final-1.7
     - v1.7, the commit whose release notes state this release's CI time
   * - 1.8
     - 54ea7d6 (the runs of final-1.8 in one build folder, see Release 1.8)
     - final-1.8
     - v1.8, the commit whose release notes state this release's CI time
   * - 1.9
     - bb75473
     - final-1.9
     - v1.9, the commit whose release notes state this release's CI time
   * - 1.10
     - b8901bc (the runs of final-1.10 in the development build folder, see Release 1.10)
     - final-1.10
     - v1.10, the commit whose release notes state this release's CI time
   * - 1.11
     - d4ebdfb (the product's runs in a clean clone, the grade's in the development build folder, see Release 1.11)
     - final-1.11
     - v1.11, the commit whose release notes state this release's CI time
   * - 1.12
     - e29762f
     - final-1.12
     - v1.12, the commit whose release notes state this release's CI time

Release 1.12
------------

Release 1.12 meets the kit's recommended rule TM2.bR at the chip: at least 5.0 um of space beside a TopMetal2 line wider than 5.0 um where the two run side by side over more than 50 um (runs record TopMetal2 space of release 1.12).

* Release 1.11's chip broke the rule at two places in both grades, (1726.80, 344.88) and (1726.80, 3110.04) in otb_chip: the supply ring's south and north sides, TopMetal2 lines of 12 um that run side by side for the whole core 4.0 um apart. The sign-off command's drc check gave no marker there: the kit's deck as installed gave none on release 1.11's chip, nor on two 12 um lines 4.0 um apart.
* A deck of the project's own holds the rule (scripts/topmetal2_wide_space.drc, commit dc7db28). The sign-off command runs it in both chips' drc check (``[decks] own``), and ``make drc-topmetal2`` runs it alone in ``make signoff`` and ``make signoff-130``; ``make drc-topmetal2-bad`` shows it failing on two 12 um lines 4.0 um apart and standing at 5.0 um, over a run of 40 um and beside lines of 4 um. On release 1.11's streams it fails at the two places above, and sign-off's drc check with the deck failed there too.
* The ring's two lines now stand 5.0 um apart (commit e29762f), so the ring ends 33 um beyond the core, inside the 40 um gap to the pads. Of the final DEF only the supply nets' shapes changed; every cell and signal wire is as in release 1.11, and the final netlists are byte for byte the same.

The runs of final-1.12 are one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit e29762f with an empty build folder, with the lock compared in every sign-off. It ended with make's error status (2) on one step alone, the chip's floorplan check in both grades, which fails on the south band as at release 1.11 (below); every other step passed, the own checks of both grades with their bad inputs and the stop-restart and reset sweeps from a random start among them.

The product's chip gave SIGNOFF PASS with 30 checks (chip-signoff-20) and its partition PASS with 29 (te-signoff-23), the 130 MHz grade's chip SIGNOFF PASS with 30 (chip130-signoff-9) and its partition PASS with 29 (te130-signoff-8). The drc check of both chips passed with the project's deck (no marker). The product's chip has +0.523 ns of setup and +0.091 ns of hold, 81.01 mW (7.95 mW in its clock network), and the grade's +0.137 ns and +0.079 ns, 87.86 mW (8.59 mW) and 16.251 Mhits/s; every figure is release 1.11's at these digits. Chip mutants in both grades: 90.0% (27 of 30), 95%; survivors 4, 6 and 19 and control 97.
``make drc-topmetal2`` finds no marker on either chip's stream. The own clock check passes in both grades (product core_clk 4.15 ns of insertion and 0.782 ns of skew, grade core_clk skew 0.671 ns), the reset assertion runs pass in both grades with no listed miss (least setup +0.229 ns in the product and +0.798 ns in the grade), the strict antenna deck finds no item on any of the four GDS, every bad input of the own checks fails as it must, and both partitions' netlists and final DEFs are byte for byte those of releases 1.3 and 1.6 (``make release-hashes-check``, ``make release-hashes-check-te130``). The chip's floorplan check fails in both grades on the south band, 60.1% (product) and 60.2% (grade) full as placed against its own 60%, as at release 1.11 (signoff/pending, floorplan_south_band).
Both grades' chip files are recorded in runs/hashes_1.12.csv and runs/hashes_130_1.12.csv, and the sign-off figures in runs/figures_1.12.csv and runs/figures_130_1.12.csv.
The gate-level runs with delays (``make gates-sdf`` in both grades, in a scratch build folder whose final DEFs and netlists equal the release run's) give release 1.11's results: reset_link_fall fails in all four runs and the grade's link_release at the slow corner, and the scan passes only in the product's fast run (runs record Gate-level runs with the layout's delays, signoff/pending). No release bars were run for release 1.12.
CI (``.ci/run``) passed on a clean clone with an empty HOME in 8,410 s on commit e29762f, at low priority beside the release runs; the commits after it change records and documents only.

Release 1.11
------------

Release 1.11 mends one RTL fault of release 1.10 at its cause and lays both grades out anew from the mended RTL (runs record RTL fault of release 1.11, commit b1dbe0f).

* The pairing gives the event builder the range of frame and window numbers of the triggers kept in place, and the builder discards an entry of the hit FIFO of a frame in that range, and a t0 of a window in it, at once, whatever the store's state and from the cycle the trigger is counted. Before, they stayed until the last trigger kept in place was taken, so a frame that rose while the last records in place were still to come lost its hits.
* flood_late_frame tests it in the chip's bench (runs record Tests of release 1.11). It fails on release 1.10's RTL and passes on release 1.11's in both grades, runs behind reset_cam and reset_offer in the fourth bench run, and joins the gate-level runs with delays (27 bench tests).
* Six delay cells in front of the SPI multiplexer's test input are now the setting of both grades (commit 91e6b76). The product's first layout of the mended RTL missed the port skew of shift mode (1.272 ns against 1.2 ns), as the grade had at release 1.10; the grade's layout is unchanged.
* The bad input of the chip's floorplan check that drops flops from the netlist drops every fifth (commit d3f8871), since dropping every tenth left a start of 52.9% inside the band.
* The chip's own region starts at 52.9% in both grades (52.7% before).

Release 1.11 was not built by one make. Its runs, final-1.11, are the steps of ``make signoff SIGNOFF_FLAGS=--record`` in two build folders, both of which started empty, with the lock compared in every sign-off:

* The 130 MHz grade ran in the development build folder at commit b1dbe0f (te130-signoff-7, chip130-signoff-7 and the grade's own checks of ``make signoff-130`` with their bad inputs). Its chip's sign-off was made again at d4ebdfb (chip130-signoff-8) once the bench's new test had left the workload run, because sign-off takes the power activity from that run; the grade's layout, made again at d4ebdfb, came out byte for byte the same. The grade's floorplan bad input was run again at d3f8871.
* The product ran in a clean clone. Its first layout (r21-1, in the development build folder at b1dbe0f) failed the chip's clocks check (chip-signoff-18), so the product was laid out again at 91e6b76 (r21-2) in a clean clone of b1dbe0f brought to that commit, whose build folder had rebuilt every netlist and final DEF of b1dbe0f byte for byte. There the partition's sign-off (te-signoff-22), the chip's at d4ebdfb (chip-signoff-19) and the product's own checks with their bad inputs ran.

The product's chip gave SIGNOFF PASS with 30 checks (chip-signoff-19) and its partition PASS with 29 (te-signoff-22), the 130 MHz grade's chip SIGNOFF PASS with 30 (chip130-signoff-8) and its partition PASS with 29 (te130-signoff-7). The product's chip has +0.523 ns of setup and +0.091 ns of hold, 81.01 mW (7.95 mW in its clock network), and the grade's +0.137 ns and +0.079 ns, 87.86 mW (8.59 mW) and 16.251 Mhits/s. Chip mutants in both grades: 90.0% (27 of 30), 95%; survivors 4, 6 and 19 and control 97, which are release 1.10's survivors 3, 5 and 19 and control 97 under new numbers.
The own clock check passes in both grades: the product's core_clk has 4.15 ns of insertion and 0.782 ns of skew, and the grade's core_clk skew is 0.671 ns at the slow corner, which release 1.10's grade missed with 1.149 ns. The reset assertion runs pass in both grades with no listed miss (least setup +0.229 ns in the product, under the link reset at UNPAIRED, and +0.798 ns in the grade, under the core reset), the strict antenna deck finds no item on any of the four GDS, every bad input of the own checks fails as it must, and both partitions' netlists and final DEFs are byte for byte those of releases 1.3 and 1.6. The chip's floorplan check fails in both grades: the south band is 60.1% (product) and 60.2% (grade) full as placed, over the check's own 60% (signoff/pending, floorplan_south_band).
Both grades' chip files are recorded in runs/hashes_1.11.csv and runs/hashes_130_1.11.csv; the clean clone had rebuilt all 12 netlists and final DEFs of b1dbe0f byte for byte before the product was laid out again.
The gate-level runs with delays (``make gates-sdf`` in both grades) pass flood_late_frame and 25 more of the 27 tests at both corners in both grades; reset_link_fall fails in all four runs and the grade's link_release at the slow corner, and the scan passes only in the product's fast run (runs record Gate-level runs with the layout's delays, signoff/pending). No release bars were run for release 1.11.
CI (``.ci/run``) passed on a clean clone with an empty HOME in 4,769 s on commit d4ebdfb (and in 4,626 s on b1dbe0f at low priority), beside the release runs; the commits after it change records and documents only.

Release 1.10
------------

Release 1.10 mends one RTL fault of release 1.9 at its cause and lays both grades out anew from the mended RTL (runs record RTL fault of release 1.10, commit 2fccb03).

* Once a trigger kept in place has given its record, the end marks of its frame leave the hit FIFO and the t0 of its window leaves the t0 places at once, whatever the store's state. Before, they stayed until a later frame was filled or a later half reached its t0 stage, so the next event at an idle chip lost its first hits or its t0. The same holds for an end mark that enters after its frame has ended flagged end_lost.
* idle_frame_marks and idle_t0_places test it in the chip's bench (runs record Tests of release 1.10). Both fail on release 1.9's RTL and pass on release 1.10's in both grades, and both join the gate-level runs with delays (26 bench tests).
* The first reset of every bench run follows one release of rst_n, so that every reset synchronizer has risen once before it. In a random start a synchronizer that began low gave its registers no clearing edge in simulation, and sign-off's mutant run of the mended RTL saw a random word on the link after rst_n (reset_all from random start 11, both grades).
* In the 130 MHz grade each reset line starts at its root, whose net a buffer at the root separates from the tree's repair, the partial-hit pulse's register is pulled toward PARTIAL_HITS, and the event store's write registers take the line that the released grade already had. The grade's first layout of the mended RTL missed the reset assertion run under the link reset by up to 1.75 ns.
* In the 130 MHz grade six buffers in front of the SPI multiplexer's test input hold the port skew of shift mode (0.567 ns against 1.2 ns), which the grade's deeper own clock tree had taken to 1.27 ns.

Release 1.10 was not built by one make in a clean clone. Its runs, final-1.10, are the steps of ``make signoff SIGNOFF_FLAGS=--record`` run in the development build folder at commit b8901bc, after the layouts had been made there: the partitions' sign-offs (te-signoff-20, te130-signoff-6), then the chips' (chip-signoff-17, chip130-signoff-6), the reset assertion run on each layout (rst-r20-1, rst-130-r20-6), the own clock check, the strict antenna deck and the hand-off views, with the lock compared. A clean release make at commit f60f7b6 was stopped once the early sign-offs had shown the two faults that commits e804013 to b8901bc mend, and a first pair of chip sign-offs, started beside the partitions' runs, was stopped on lvs, because a chip's sign-off takes its partition's report as it starts. The other own checks of ``make signoff`` (the floorplan, scan, flat-timing, gated-path, four-state and bench checks, exceptions, the edge-path report, fill timing, the SRAM separation, the link request check, the stop-restart and reset sweeps from a random start, and every bad input) were not run for release 1.10.
A clean clone of b8901bc with an empty build folder rebuilt the netlists and final DEFs of both grades' chips and partitions byte for byte as those that the runs read (12 files, scripts/release_hashes.py against runs/hashes_1.10.csv and runs/hashes_130_1.10.csv), so the runs stand for that commit.
The product's chip gave SIGNOFF PASS with 30 checks and its partition PASS with 30, the 130 MHz grade's chip SIGNOFF PASS with 30 and its partition PASS with 30. The product's chip has +0.729 ns of setup and +0.078 ns of hold, 81.12 mW (8.26 mW in its clock network), and the grade's +0.299 ns and +0.094 ns, 87.84 mW (8.70 mW) and 16.251 Mhits/s. Chip mutants: 90.0% (27 of 30), 95%; survivors 3, 5 and 19 and control 97. The reset assertion runs pass in both grades with no listed miss, the strict antenna deck finds no item on any of the four GDS, and the partition's netlist and final DEF are byte for byte release 1.3's (``make release-hashes-check``, 3 of 3 files).
The 130 MHz grade misses its core_clk skew of 0.8 ns at the slow corner: the own clock check reads 1.149 ns (0.455 ns at the fast corner), since its own clock tree came out deeper than the partitions' latency (signoff/pending, core_clk_skew_130). The product's own clock check passes (core_clk 3.91 ns, 0.525 ns).
The product's gate-level runs with delays pass but for reset_link_fall at the slow corner and the scan pattern at both corners (runs record Gate-level runs with the layout's delays); the grade's were not made on release 1.10's layout. No release bars were run for release 1.10.
CI (``.ci/run``) passed on a clean clone with an empty HOME in 4143 s on commit b8901bc, beside the release runs; the commits after it change records and documents only.

Release 1.9
-----------

Release 1.9 mends three RTL faults of release 1.8 at their cause and lays both grades out anew from the mended RTL (runs record RTL faults of release 1.9, commit efd4aed).

* Frame and window numbers are 16 bits wherever they are compared, and the pairing's queue keeps only whether each trigger has a frame and a window, the head's numbers being counts of the frames and windows taken before it. No event waits for ever behind the queue of 16, and none takes another frame's hits or another window's t0.
* An end mark that finds the hit FIFO full waits on the camera side and enters as soon as there is room, a later frame's end replacing it, and no hit enters while one waits. A hit then carries one bit of its frame number, which the event builder decodes from the last entry's.
* The count of triggers kept in place behind the queue holds 16,383, more than can close while the queue and both store halves hold the longest events (Specification, Events and pairing).
* PARTIAL_HITS counts every frame with words left over when the core sees the frame end, whether or not its end mark entered the FIFO.
* The chip's own region starts at 52.6% (52.7% in the 130 MHz grade), as before, since the queue's numbers and the FIFOs' number fields go.
* The 130 MHz grade's pairing takes a reset line for its unpaired pulse, whose path missed by 0.10 ns on the first layout.
* frame_numbers, window_numbers, lost_count and partial_count test the three faults in the chip's bench (runs record Tests of release 1.9). Each fails on release 1.8's RTL and passes on release 1.9's in both grades, but lost_count, which passes on release 1.8's RTL in the 130 MHz grade because that grade's shorter events drain the queue before the count fills.
* The gate-level runs with delays take every fault test of releases 1.8 and 1.9, and a cell's negative arc delays, which the simulator would clamp, move past the cell.

Release 1.9 is built by one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit bb75473 with an empty build folder (final-1.9), with the lock compared: the partitions' sign-offs (te-signoff-19, te130-signoff-5), the chips' (chip-signoff-16, chip130-signoff-5) and every own check with its bad inputs.
The make ended with status 2 on two own checks of the 130 MHz grade, which the new layout had outgrown. The reset assertion's bad input added 2.0 ns to the clear path into HITS_TRUNCATED, which the grade's reset line now gives 2.25 ns, so the bad input passed. The edge-path report found no sign-off path of the peak group for hold at the fast corner, because sign-off gives the worst path of each endpoint only and the capture registers' own enable loop is worse there. Both were mended in commit 4442114 (4.0 ns on the bad input, and the report shows sign-off's worst path into the flat path's endpoint) and rerun in the same build folder in both grades, where every bad input fails as it must and the edge-path report passes (exit status 0).
The product passed with 30 checks and its partition with 29, the 130 MHz grade's chip with 30 and its partition with 29. The product's chip has +0.791 ns of setup and +0.082 ns of hold, 81.22 mW (8.35 mW in its clock network), and the grade's +0.142 ns and +0.089 ns, 87.64 mW (8.49 mW) and 16.251 Mhits/s. The reset assertion run passes in both grades with no listed miss (rst-rel-7, rst-130-12), and the partition's netlist and final DEF are byte for byte release 1.3's (``make release-hashes-check``, 3 of 3 files). Both grades' chip files are recorded in runs/hashes_1.9.csv and runs/hashes_130_1.9.csv; the layouts of the development build folder, on which the gate-level runs and pictures were made, are equal to them.
The gate-level runs with delays (``make gates-sdf``) pass but for reset_link_fall in three of four runs, the scan pattern in the product's fast run and the grade's slow run, and the grade's rst_n sweep at the fast corner (runs record Gate-level runs with the layout's delays, signoff/pending). No release bars were run for release 1.9.
CI (``.ci/run``) passed on a clean clone with an empty HOME in 3180 s on commit 43e74d7 (and in 3594 s on dd3e59c), beside the release runs; the commits after it change records, documents, the late-counter bad input of the reset assertion and the edge-path report, none of which ``make ci`` runs.

Release 1.8
-----------

Release 1.8 mends five RTL faults of release 1.7's product and grade at their cause and lays both grades out anew from the mended RTL (runs record RTL faults of release 1.8).
The two ECO patches are folded into rtl/ (commit 9568c4d), so the product is again ``otb_chip``, synthesized and laid out from rtl/, and the 130 MHz grade ``otb_chip_130`` comes from the same RTL. The ECO levels ``otb_chip_eco`` and ``otb_chip_eco2`` with their make files, scripts and patches stay in the tree outside the build and CI, and run at release 1.7's commit 40323b0.

* The pairing counts the frames and windows that the receivers take (their in_frame and in_window, synchronized to core_clk and gated by their side's reset), so a frame or window rising between the link reset's releases no longer shifts the pairing of every later event.
* 16 closed triggers wait for the event store. A trigger that the queue cannot hold is counted behind it and gives its record in its place, flagged no_frame and no_window; the event numbers never skip. A window whose t0 the PMT side's queue of four cannot hold gives its event flagged no_t0 once the window has ended.
* A frame whose end mark was lost ends once the camera side's frame state has fallen and the hit FIFO holds nothing of it, so no record waits for a frame that the camera may never send.
* EVENTS and TRACKS count a record when its last word leaves the pins, and the link's output registers read ``link_request``, a copy of the core reset's request that changes only where out_clk rises. The reset assertion run takes it as the request's companion ([[companion]] rows, ``make link-request-check``).
* Two changes came from the layouts: the event store's write data loads whenever the hit FIFO shows an entry, and the link's hold after rst_n lasts through the first falling edge of out_clk, which a simulation that starts in reset needs.
* The chip's routed ECO repairs hold once more on the routed wires where routing the changed nets sped up a sibling branch, and the hold repair at the branch no longer puts a cell before a pad cell's pin. The reset lines of the released grade take the controller's state, the truncation and partial-hit pulses and the event store's write registers.
* counters_cut and reset_link_edge test items 4 and 5 in the chip's bench: both fail on the RTL before the mends and pass on release 1.8's RTL in both grades. The tests of items 1 to 3 (link_release, trigger_queue, end_mark_lost), with reset_link_fall and reset_counts on items 5 and 4, landed after the sign-off runs; they pass on release 1.8's RTL in both grades (bench runs mt-bench-1 and mt-bench-130-1, 18 of 18 lines each), and CI runs them.

Release 1.8 was not built by one make in a clean clone. Its runs, final-1.8, are the lines of ``make signoff SIGNOFF_FLAGS=--record`` run one by one in the development build folder at commit 54ea7d6, after the layouts had been made there: the partitions' sign-offs (te-signoff-18, te130-signoff-4), then the chips' (chip-signoff-15, chip130-signoff-4) and every own check with its bad inputs, all with exit status 0, with the lock compared.
A clean clone of 54ea7d6 with an empty build folder rebuilt the netlists and final DEFs of both grades' chips and partitions byte for byte as those that the runs read (10 files, scripts/release_hashes.py against the build folder's digests), so the runs stand for that commit.
The product passed with 30 checks and its partition with 29, the 130 MHz grade's chip with 30 and its partition with 29. The reset assertion run passes in both grades with no listed miss (rst-rel-6, rst-130-11), the strict antenna deck finds no item on any GDS, and the partition's netlist and final DEF are byte for byte release 1.3's (``make release-hashes-check``, 3 of 3 files). Both grades' chip files are recorded in runs/hashes_1.8.csv and runs/hashes_130_1.8.csv, and the figures of the product's and partition's reports in runs/figures_1.8.csv.
The gate-level runs with delays (``make gates-sdf``) pass but for the scan pattern at the slow corner in both grades and the 130 MHz grade's rst_n sweep at the slow corner (runs record Gate-level runs with the layout's delays, signoff/pending). No release bars were run for release 1.8.
CI (``.ci/run``) passed on a clean clone with an empty HOME in 2516 s on commit 80ef27d, with all twelve bench lines, beside the release runs; the commits after it change records only.

Release 1.7
-----------

Release 1.7 fixes the product's broken promises under an asserted reset at their cause, in the RTL (Specification, Reset assertion, Fixes at the cause).
The patch eco/reset_assert.patch, applied after eco/spi_reset.patch, clears the halves' states of the event store from ``link_reset_held`` at the next edge and makes no offer while it stands, holds the link's output registers empty while the core reset's request stands, adds a drop count to HITS_DROPPED only while ``link_reset_held`` is low, and resets the out_clk divider low.
Releases up to 1.6 (``otb_chip`` and ``otb_chip_eco``) held out_clk high during rst_n, so that a fall of rst_n while out_clk was low forced a rising edge at once, and the race of that edge with the clear of the pins had a window of half an out_clk period.

* The product is now ``otb_chip_eco2``, a metal-only ECO on the routed ``otb_chip_eco`` that claims 13 spare cells and reroutes 41 nets, with no cell added, removed or moved (runs record Reset assertion ECO). Its base layers and cell placements equal otb_chip_eco's (``make base-layers-eco2``), the strict antenna deck finds nothing on its GDS (``make antenna-strict-eco2``, 0 items), and sign-off proves it equal to the RTL with both patches.
* The reset assertion run passes on the product with no listed miss (rst-rel-5: least setup +0.211 ns under the core reset, +1.233 ns under the link reset). It now holds, at setup, the logic inputs that a register source alone drives to a known value, and fails with its masks off.
* Four testbench runs sweep the resets over the engines' take, the drop count, a word's transfer and every phase of out_clk (runs record Reset tests of release 1.7). rst_n_link fails on release 1.6's product with its delays; the three races pass there, and fail with the late clears written into the delay file. On the product every gate-level test passes with the layout's delays at both corners (sdf-slow-eco2-1, sdf-fast-eco2-1).
* The 130 MHz grade is built from the RTL with both patches, without the delayed read-side clock of release 1.6, and its core_clk skew is back within 0.8 ns (0.566 ns slow, 0.207 ns fast, own clock check of final-1.7). Its layout still reaches the event store's SRAM pins and four counters late under the link and core resets, up to 2.18 ns (rst-130-8, rst-130-10), which stays listed after three further layouts. With the layout's delays its rst_n sweep fails at both corners on the race of rst_n against the divider, and every fast-corner run fails the judge's count of five negative delays that the simulator clamps; every other test passes (sdf-slow-130-4, sdf-fast-130-4).
* One reviewer read the plan, the patch and the ECO's scripts (Design review, B1 to B8); B1, a take one edge after the cam or pmt reset had started, is fixed by the offer's qualification. A10, EVENTS and TRACKS counting records that a core reset cuts, is not changed in this release.
* The README is short, and these notes hold the history.

The make of final-1.7, ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a clean clone of commit 40323b0 placed where the sign-off command finds the locked files, took 3 h 26 min and ended with exit status 2, for one recorded reason: the 130 MHz grade's edge path table found no hold path of the partitions' peak outputs at the fast corner in sign-off's timing report (signoff/pending, edge_paths_130). Every other step of both grades passed or failed only on rows listed in signoff/pending, and every bad input failed.
Every sign-off compared the lock.
The partition passed with 29 checks (te-signoff-17) and its release bars with 30 (te-release-10), the product with 31 (chip-eco2-signoff-1) and 32 (chip-eco2-release-1), ``otb_chip_eco`` with 31 (chip-eco-signoff-10), ``track_engine_130`` with 29 (te130-signoff-3) and 30 (te130-release-3), and ``otb_chip_130`` with 30 (chip130-signoff-3) and 31 (chip130-release-3).
The chip as frozen is OPEN on the listed reset_spi rows only (chip-signoff-14).
The released chain's netlists and final DEFs are byte for byte those of release 1.3 (``make release-hashes-check``, 9 of 9 files), all 60 figures of its three sign-off reports equal final-1.6's (runs/figures_1.7.csv), and the grade's partition is byte for byte release 1.6's (``make release-hashes-check-te130``).
The product's and the grade's chip files are recorded in runs/hashes_eco2_1.7.csv and runs/hashes_130_1.7.csv.
CI (``.ci/run``) passed on a clean clone with an empty HOME in 1671 s on commit b115e00, beside the end of the release runs, and in 2028 s on commit 16d3d25 beside the release make.

Release 1.6
-----------

Release 1.6 times what each reset does while it is being asserted (Specification, Reset assertion) and closes the open checks of releases 1.4 and 1.5.
The layout's timer has no clear or preset arcs, so ``make reset-assert`` times every path through an asserted clear in the open timer, flat across the partitions, in functional mode at the slow and fast corners (runs record, Reset assertion).
Each path into a register that the reset does not hold, or into a pin, is timed against the specification's number, excepted with a written reason, or listed as a miss with its cause and the RTL change it needs.

* The first runs, on the layouts of release 1.5, found the product's out_valid 1.10 ns short at the slow corner under the core reset, the engines' registers that read the link up to 3.20 ns short under the cam and pmt resets, and the link's drop and truncation counters up to 0.83 ns (rst-rel-0, which read the working build's ECO netlist and not the product's). In the grade out_valid missed by 3.21 ns, the event and track counters by 0.69 and 0.49 ns, the SPI read data by 0.14 ns, the engines' registers by up to 2.53 ns and the link's counters by 0.63 ns (rst-130-0). Every hold number and every path of the partition resets was met.
* The grade's core reset reached the link's pointers through about twenty small buffers that repair had built for slew and recovery alone (5.0 ns across 1.9 mm), and the empty compare and out_valid's hold delays added 4.8 ns. Its chip is laid out again with reset lines from the reset trees' roots, the link's pointers and ``output_hold`` pulled toward out_valid, and three delay cells on the clock of the link's read-side registers, where hold repair had put about 30 delay buffers ahead of out_valid. A repair budget for the lines was dropped after review (Design review, A2), because every source reaches its lines through a synchronizer's clear, which the layout's timer cannot follow. The core reset reaches out_valid with +1.578 ns at the slow corner and +1.194 ns of hold at the start edge at the fast corner (rst-130-5), with no RTL change.
* The delayed clock breaks the grade's 0.8 ns core_clk skew target: 2.546 ns at the slow corner and 1.009 ns at the fast one (own clock check of final-1.6). Every path of those registers is met.
* Listed in both grades: engine_offer (2.68 ns short in the grade, rst-130-5, and 2.73 ns in the released chip, rst-rel-2) and drop_counter (0.68 and 0.52 ns). The released chip misses out_valid by 0.93 ns (released_link_valid, rst-rel-2), so one more word can leave after a core reset, and a metal-only fix would break its equality with release 1.3. With the layout's delays its clear path into out_valid fails reset_link with 1.0 ns more at the slow corner and passes with 0.75 ns (sdf-clear-1 to -4).
* The testbench's reset_link sweep places its cases with the layout's delays. reset_link passes at both corners of the released grade (sdf-slow-5, sdf-fast-5) and its listed miss is gone, and ten bad delay files fail (sdf-bad-7). On the grade's new layout reset_link and reset_core pass at both corners (sdf-slow-130-3, sdf-fast-130-3), and the grade's typical run with delays passes (sdf-typ-130-2, on release 1.5's grade layout).
* An own check holds the SRAM write-to-read separation across the port offset to one period less 0.40 ns: 7.374 ns at the least in the grade and 8.478 ns in the released grade (``make sram-separation``; sram-sep-130-1, sram-sep-1).
* Partition control mutants 92 and 101 are killed by new tests at the partition's ports (te-mutants-16b). They stand at the release bars, where only the chip's testbench counts, as 106 and 107 do.
* The hand-off views of release 1.5 were compared with release 1.4's (``make views-compare``): of 56 files, 34 are equal byte for byte and every difference is traced to its cause (Hand-off views of release 1.5 against release 1.4).

The make of final-1.6 took 2 h 8 min and ended with exit status 2, for two recorded reasons.
The grade's own clock check failed its skew target and stopped the grade's remaining own checks, which a second make on the same build ran and passed (final-1.6b), and ``make signoff`` now keeps those steps going with ``-k``.
The released grade's reset assertion run failed on the product's link synchronizer, whose two hold buffers between its stages the run did not follow. The run now follows them and passes on the same build but for the listed misses (rst-rel-2).

Every sign-off compared the lock.
The partition passed with 29 checks (te-signoff-16) and its release bars with 30 (te-release-9), the product with 31 (chip-eco-signoff-9) and 32 (chip-eco-release-7), ``track_engine_130`` with 29 (te130-signoff-2) and 30 (te130-release-2), and ``otb_chip_130`` with 30 (chip130-signoff-2) and 31 (chip130-release-2).
The chip as frozen is OPEN on the listed reset_spi rows only (chip-signoff-13).
The released grade's netlists and final DEFs are byte for byte those of release 1.3 (``make release-hashes-check``, 9 of 9 files), and all 60 figures of its three sign-off reports equal final-1.5's (runs/figures_1.6.csv).
The grade's chip gives +0.124 ns of setup, +0.094 ns of hold, 87.10 mW and 8.82 mW in its clock network (chip130-signoff-2), and its netlists and final DEFs are recorded in runs/hashes_130_1.6.csv for ``make release-hashes-check-130``.
CI (``.ci/run``) passed on a clean clone with an empty HOME in 502 s.

Release 1.5
-----------

Release 1.5 adds a 130 MHz speed grade (7.692 ns at the slow corner) of the partition and the chip, ``track_engine_130`` and ``otb_chip_130``, built from the RTL with the SPI reset fix in the released outlines (Specification, Speed grade at 130 MHz).
Its constraints are the released files, which take the core period and setup uncertainties from one table of speed grades (sdc/grade.tcl), and its layout takes the grade's settings over the released ones.
``make GRADE=130 TARGET`` runs any step of the grade into build folders with the suffix ``_130``, ``make signoff-130`` signs it off with its own checks, and ``make views-130`` writes its hand-off views (Integration notes, The 130 MHz grade).
The constraint files of the hand-off views, of both grades, now have the grade's core period and setup uncertainties written in place of the line that reads the grade table, so that they stand alone.
The partition's read-modify-write path closes with port A of each bank clocked about 0.3 ns ahead of port B (runs record, 130 MHz grade).

* Partition: +0.152 ns of setup and +0.087 ns of hold, 14.40 mW against 15.6 mW (te130-signoff-1).
* Chip: +0.174 ns and +0.083 ns, 86.81 mW against 99.6 mW, clock network 8.54 mW against 12.5 mW, 16.251 Mhits/s against 16.25 Mhits/s (chip130-signoff-1).
* Hold with fill as ground metal: +0.086 ns at the least against +0.020 ns (make fill-timing of the grade, final-1.5).
* Power with glitches: 88.82 mW (87.02 mW without delays), partitions 14.82 to 14.85 mW (glitch-power-130-1, zero-power-130-1).
* Open at this release: reset_link failed at the slow corner with the layout's delays, one link word leaving a core cycle after the core reset (sdf-slow-130-1), and the typical run with delays had no verdict (sdf-typ-130-1). Release 1.6 closed both.

The released grade in final-1.5 gave what release 1.4 gave: partition PASS (te-signoff-15), product PASS (chip-eco-signoff-8), chip as frozen OPEN on the listed reset_spi rows (chip-signoff-12), with netlists and final DEFs byte for byte those of release 1.3 and all 60 figures equal to final-1.4's (runs/figures_1.5.csv).
The make took 2 h 13 min with both grades side by side and ended with exit status 0.
The release bars passed at all four levels: te-release-8 (30 checks), chip-eco-release-6 (32), te130-release-1 (30) and chip130-release-1 (31).
CI, with ``make ci-130``, passed on a clean clone with an empty HOME in 586 s.

Release 1.4
-----------

Release 1.4 changes no design file. final-1.4 rebuilt the netlists and final DEFs of both levels and of the ECO byte for byte equal to final-1.3's (``make release-hashes-check``, 9 of 9 files against runs/hashes_1.3.csv), and 51 of the 60 figures of its three sign-off reports equal final-1.3's (runs/figures_1.4.csv).
The nine that moved are power and static drop, which follow the testbench's workload run. That run now starts with the first-transfer write after its first rst_n and runs 428.7 us against 418.4 us, so the chip reads 79.5 mW and the partition 13.33 mW against 82.5 mW and 14.08 mW (chip-eco-signoff-7, te-signoff-14). The release 1.3 figures stay the reference for the power targets.
The partition passed with 29 checks (te-signoff-14) and its release bars with 30 (te-release-7), the product with 31 (chip-eco-signoff-7) and 32 (chip-eco-release-5), and the chip as frozen stayed OPEN on reset_spi only (chip-signoff-11).

* The first transfer after every rst_n writes a new value and reads it back, and fails on an SPI slave that lands the transfer twice (``make first-transfer-bad``; Testbench of release 1.4). The release 1.3 testbench fails on that slave too. Chip branch coverage rose from 97.0% to 97.3%.
* Partition control mutants 106 and 107 are killed by tests at its ports (te-signoff-14). Chip control mutant 96 is proved unobservable with test_mode low (``make mutant96-proof``) and mutant 5 by a structural proof, and the assumptions behind survivors 3, 19 and 97 are asserted in every run (``make mutant-proofs``, ``make own-probes``; Mutant survivors of release 1.4).
* Gate-level runs of the product with the layout's delays (``make gates-sdf``) pass at the slow and fast corners on the views of final-1.4 (sdf-slow-4, sdf-fast-4), every bad input fails (sdf-bad-6), and reset_link was then a listed miss of the testbench alone.
* The workload with typical delays draws 84.63 mW against 82.75 mW without (glitch-power-1, zero-power-1, views of release 1.3, ``make glitch-power``). The partitions draw 14.51 to 14.55 mW with delays, over their 14.08 mW limit, which is open.

Release 1.3
-----------

Release 1.3 is commit d92fb73 for both levels and the metal-only ECO, built in final-1.3 and repeated with the lock compared in final-1.3r. It is a power recovery, and the ports' behaviour, clocks, modes, outlines, pad ring, SRAMs and the SPI reset fix stay as released.

* Three register banks that load on an enable (the hit FIFO's entries, the hit selection's used-hit and round-mark bits, and the output FIFO's entries) are clocked through 80 clock gates in the RTL, which take scan_en as their test enable (Specification, Power). Formal proofs show each gated module equal to its release 1.2 form (``make gate-proofs``; Clock gates of release 1.3).
* The chip's clock trees are built behind the gates first and then through them, with the register clusters driven by buf_4.
* The chip's power fell from 99.94 mW to 82.55 mW, its clock network from 14.82 mW to 7.42 mW and its flip-flops from 21.81 mW to 11.78 mW (chip-eco-signoff-2 against chip-eco-signoff-5; power record). The partition reads 14.08 mW (te-signoff-12).
* The chip's worst setup fell from +0.769 ns to +0.687 ns and its worst hold, the shift-mode hold at the camera inputs, from +0.041 ns to +0.024 ns (+0.108 ns in release 1.1). An own check holds the paths into the gates and gated flops to +0.10 ns of setup (``make own-gated-paths``).
* 21 spare groups stand where 19 did (final-1.3, floorplan checks), and the floorplan stops if the cells would size the die other than the released outline.

The first clean run (final-1.3a) failed the ECO chip's equivalence on a second synthesis of the patched RTL, and the second (final-1.3b) stopped the ECO's sign-off for a missing patched copy. The ECO's reference is now the frozen synthesis with the fix's six cells, and all three runs gave the same layouts.
The partition passed its release bars with 29 checks (te-release-5) and the product with 31 (chip-eco-release-3). Every later step of the make passed, with its figures in runs/figures_1.3.csv and runs/power_1.3.csv.

The cell counts of release 1.3 stand against the requirements' estimates as below, without the spare cells.
The design meets every function at VOTE_LANES = 4, the largest the specification accepts, and is neither padded nor cut to approach the estimates. The locked planned sizes are the measured counts doubled (14,000 and 62,000 cells).

.. list-table::
   :header-rows: 1

   * - Cells
     - Requirements' estimate
     - Synthesized
     - Logic cells
     - Run
   * - partition
     - 16,000
     - 6,882
     - 6,633
     - te-signoff-12
   * - chip's own logic
     - 14,000
     - 30,504 (with pads)
     - 28,457
     - chip-signoff-9
   * - whole chip with four partitions
     - about 78,000
     - 58,032
     - 54,989
     - chip-signoff-9

Release 1.2
-----------

Release 1.2 makes the SPI reset fix again as a metal-only ECO, and the chip with it (``otb_chip_eco``) becomes the product.

* Both levels carry spare cells in groups of 18, placed until every row lies within 440 um of a group (Specification, Spare cells). The ECO claims six cells of one group and rewires them, with no cell added, removed or moved, and ``make base-layers`` compares the two chip GDS on every layer below the metal stack.
* A soft placement blockage over the spine keeps the hit select out of it, so the chip's global route has no edge over its free tracks (release 1.1 had 30).
* The product passed with setup +0.769 ns and hold +0.041 ns, 99.9 mW with the clock network at 14.8 mW, and static drop 0.811% (chip-eco-signoff-2). The partition passed with +0.322 ns and +0.069 ns (te-signoff-9), and the chip as frozen was OPEN on reset_spi (chip-signoff-6).

The release bars passed on the same layouts (te-release-3, chip-eco-release-2).
The exception tables' step stopped in final-1.2 on keys by line number, which commit d5cac38 fixed with no constraint changed, and it was run again on the same layouts (exceptions-4).
Its figures are in runs/figures_1.2.csv.

Release 1.1
-----------

Release 1.1 is commit 8d65064 for both levels as frozen, with the functional ECO of commit e85d6ef.

* Every extraction of the flow now works as sign-off's, so the flat timing and sign-off agree within 0.06 ns across the partition edge, where they were 0.41 ns apart (runs record, Extraction as sign-off extracts). The chip's post-route ECO keeps 0.3 ns of setup for the fill, and its worst setup rose from +0.173 ns to +0.493 ns (chip-signoff-5).
* The resets are swept over every bit of an SPI transfer and every word of the output link (reset_spi, reset_link). reset_spi found that rst_n across an SPI write lets the write land after the reset, which the functional ECO mends (SPI reset ECO).
* The partition's reset release is tested, and its mutants rose from 97% (te-signoff-5) to 100% (te-signoff-8). The strict antenna deck runs on both GDS in make signoff.

The partition passed (te-signoff-8) and its release bars (te-release-2). The chip as frozen was OPEN on the SPI write miss (chip-signoff-5), and with the ECO it passed with 30 checks (chip-eco-signoff-1) and its release bars with 31 (chip-eco-release-1), at 96.4 mW.
Its figures are in runs/figures_1.1.csv.

Release 1.0
-----------

Release 1.0 is commit da153ea, with the RTL frozen at commit 592a2e3.
A clean clone built from an empty build folder gave SIGNOFF PASS at both levels, the partition with 28 checks (te-signoff-5) and the chip with 29 (chip-signoff-3), and the release bars passed on the same layouts (release-1).
The partition gave +0.357 ns of setup and +0.070 ns of hold, and the chip +0.840 ns and +0.028 ns, 96.2 mW with each partition at 14.1 mW, and static drop 0.73% and 0.048% (chip-signoff-3, te-signoff-5).
The die is 3453 um square (11,923,209 um2, chip-signoff-3).
