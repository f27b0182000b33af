Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it.
Each finding below was checked against the plan and the kit, and the plan was changed as stated.
A second reading of the plan against the requirements added the findings S1 to S5, which were settled in the specification before the RTL was written.
The first full pass showed that the floorplan missed its utilization (R13), and the revised floorplan was reviewed (R14, R15).
The floorplan section of the specification was then read once more, with only the requirements beside it, and its findings are F1 to F10.
Before release 1.1 the hand-off of release 1.0 was read against the requirements, and its findings are H1 to H5.
After the RTL was frozen, a testbench run found E1, which is mended by a functional ECO on the routed chip.
For release 1.2 the spare cell plan (Specification, Spare cells) was read by one reviewer with only the requirements, the specification and the plan, hunting concrete failing cases, and its findings are P1 to P11.
For release 1.3 the power plan (Specification, Power) was read in the same way, and its findings are Q1 to Q12.
For release 1.4 the plan of the gate-level simulation with the layout's delays (Specification, Gate-level simulation with delays) was read by one reviewer with the requirements, the specification, the interface, the constraints and the crossing tables before the runs, and its findings are G1 to G15.
For release 1.5 the plan of the 130 MHz grade (Specification, Speed grade at 130 MHz) was read by one reviewer who had no part in it, with the requirements, the constraints, the grade's layout settings and the limits, hunting faults between the budgets, the clocks and the layout, and its findings are T1 to T11.
For release 1.6 the plan of the reset assertion work (Specification, Reset assertion) was read in the same way before the grade's first layout run, and its findings are A1 to A11.
For release 1.7 the fixes at the cause (Specification, Reset assertion, Fixes at the cause) were read by one reviewer who had no part in them, with the requirements, the plan, the patched RTL, the ECO's scripts and the run's masks, and its findings are B1 to B8.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Forwarding took the write data with all four bytes incremented. A hit at the image centre keeps one radius bin over steps 0 to 3, so the word (10, 10, 10, 10) became (11, 12, 13, 14) and the hit added 20 votes instead of 8.
     - The forwarded word is the word as stored (the new byte under the previous mask, the previous source word elsewhere), held in registers.
     - bench run test=review, case r1_centre (centre and steep-line hits; every output word, with the peak votes of every round, compared with the model)
   * - R2
     - serious
     - cam_clk stops right after the last word of a frame. The last hit never reaches the FIFO and cam_frame low is never sampled, so two frames merge and every later event pairs with the wrong t0. pmt_clk stopping after a window holds back its last pair in the same way.
     - End mark in the FIFO entry. Minimum leading and trailing clock edges are stated as requirements on the camera and digitizer (Interface, Camera link and PMT link), and the write sides finish within them.
     - bench run test=stop_restart (every stop at exactly the minimum edges, every output word compared)
   * - R3
     - serious
     - A track that saturates a bin at 255 stays the global peak after its un-vote when 255 is sticky, so every later round reports the same empty road and a weaker second track is never found.
     - An un-vote decrements 255 like any other value, and an event also ends when a round marks no new hit.
     - bench run test=review, case r3_saturate (a dense track over 255 votes, then weaker ones), and test=corners, case saturation_tie (a line whose bin saturates at the higher angle of a bank word, then hits that step that bin through forwarding, in four partitions)
   * - R4
     - serious
     - A cam reset alone moves the hit FIFO's write pointer from Gray 00111 to 00000 while the core reads it, so the core can see 27 entries in a 16-entry FIFO and read stale hits. The PMT FIFO and the SPI handshake fail alike.
     - Each crossing is reset from both sides and released on each side by its own synchronizer. A cam or pmt reset discards the open events on both sides.
     - bench runs test=reset_cam, test=reset_pmt and test=reset_all (a reset swept over the last hit write of a frame and over an SPI write handshake, and a pmt reset and a 50 ns rst_n each swept in 15 steps of 7 ns over the PMT FIFO write of a window's last pair)
   * - R5
     - serious
     - In shift mode a 0 shifted into a reset synchronizer clears the chip's flops mid-shift, and a 1 shifted through an SPI reset bit resets a domain, so the chains cannot be flushed.
     - In shift mode every reset comes from the rst_n pin through a multiplexer at the synchronizer output, and the reset counters are held off by test_mode.
     - own scan shift simulation (make own-scan): passes on the partition's 650-flop chain. On the chip it first failed because the reset counters and the SPI clear acted during shift, which the RTL now holds off by test_mode; once the falling-edge registers stood at each chain head, all four chains of the routed chip (1,970 and 1,971 flops) flushed all-ones, all-zeros and alternating patterns with no mismatch (chip-route-2); bench run test=corners (the register file read and written at the core clock in shift mode, kept on entry into shift mode and cleared by rst_n there)
   * - R6
     - serious
     - Resets released on stopped clocks. spi_clk is low between transfers, so the SPI logic left reset on the first two edges of the first transfer and lost two bits. A cam reset during a clock stop released on the first two edges of the next frame and misaligned its words.
     - The SPI bit counter is cleared while spi_cs_n is high and needs no spi_clk edge to leave reset. The leading edges of the camera and digitizer cover the release.
     - every bench run (an SPI read is the first access after rst_n), and test=reset_cam, test=reset_pmt (reset during a clock stop, then a frame with the minimum leading edges)
   * - R7
     - serious
     - Output registers on core_clk with a phase enable are timed against the out_clk edge of the same core edge and miss hold by about 1.3 ns at the fast corner.
     - Output registers on the divided clock, on its falling edge, with no exception.
     - sign-off slack of the routed chip at both corners (run chip-route-1: out\_ ports 1.97 ns setup, 5.73 ns hold at slow); the record check in every bench run
   * - R8
     - serious
     - West and east bands of about 120 um beside two 1,371 um partitions came to about 74% utilization with real flop sizes, and about 200 nets crossed a spine of about 270 tracks.
     - No west or east band. Camera capture and hit FIFO at the southwest corner of the south band, output link at its southeast corner, used-hit register and register file in the south band, and only exchange, broadcast, round logic and SPI shift logic in the spine.
     - placement and routing of the chip (runs chip-place-2 and chip-route-1: spine 150 um, no global-route overflow, layout picture)
   * - R9
     - moderate
     - Partition wake with a separate enable register took until edge 5 or later for the first bank read, against 4.
     - The run input register drives the gate directly, and the run, hit and command input registers are on the ungated clock.
     - assertion in track_engine on every wake, and WAKE_MAX read over SPI and printed in test=stop_restart (4)
   * - R10
     - moderate
     - A mask change in the middle of a vote phase makes a partition miss votes or keep votes of an un-voted track.
     - The mask is sampled when an event starts and held to its end.
     - bench run test=spi_mask (mask written during events; which phase each write meets is set by delays and not confirmed)
   * - R11
     - moderate
     - Counting the throughput from the first to the last vote issued read 7.97 at N = 16 for a design at 8.5 cycles a hit.
     - Each vote phase counts the last issue minus the first plus 32 / VOTE_LANES.
     - the workload run's FIGURE line, and the model's hand-checked short event
   * - R12
     - moderate
     - The 8 pF board load exceeds the output pads' Liberty capacitance limit, so the electrical check fails every east pad.
     - The outside pins are listed under the macro pins of the sign-off configuration with the board load as the reason.
     - macro pins listed in the chip's sign-off configuration; sign-off electrical check of the routed chip passes (run chip-route-1)
   * - S1
     - serious
     - A full hit FIFO holds one end mark, not one per waiting frame. A later frame whose hits and end mark are all dropped disappears, while its window still yields a t0, so every later frame takes the previous window's t0.
     - Frames and windows are numbered where they are received, and the number travels with every FIFO entry and t0. Pairing is by trigger, and a missing frame becomes an event with no hits flagged end_lost.
     - bench run test=overflow (back-to-back frames that fill the FIFO and lose an end mark; later events compared word for word, HITS_DROPPED counts every dropped hit)
   * - S2
     - serious
     - After a cam or pmt reset each side restarts at its own next frame, so a frame and a window one trigger apart can pair for good. A trigger during digitizer recalibration has the same effect.
     - Both frame inputs are synchronized into core_clk and a frame and a window pair only when their starts lie within 64 cycles. The link reset releases only while both frame inputs are low, and an unmatched frame or window gives a flagged event.
     - bench runs test=reset_cam, test=reset_pmt and test=review_no_crossing (a frame without a window and a window without a frame, then paired events)
   * - S3
     - serious
     - An SPI register bit that resets the core either cannot be cleared (the port is held in reset) or clears itself after about two cycles.
     - Each reset bit starts a core_clk counter, cleared only by rst_n, that holds the reset for 16 cycles. The register file and the SPI port are not in the core reset.
     - bench run test=reset_link, which starts with the steps of reset_core (a core reset by SPI in mid-traffic, then SPI and camera access right after it)
   * - S4
     - serious
     - A partition reset during a peak pass leaves the controller waiting for a peak forever, and during a vote phase it silently lowers the partition's peaks. A core reset alone restarts the controller while the partitions finish an old pass.
     - The core reset is part of every partition reset. A partition reset during an event ends the event with the flag aborted, and the next event starts only when every partition is idle with clear banks.
     - bench run test=reset_partition (a reset of each partition in mid-event; aborted records checked against the expected tracks before the reset)
   * - S5
     - serious
     - A partition that stopped between events needs the 512-cycle clear before its first vote, so every real wake misses the 4-cycle limit.
     - The banks are cleared at the end of each event and after each partition reset, before the partition reports idle, so the next request starts with votes.
     - assertion in track_engine and WAKE_MAX in test=stop_restart (every wake between events, 4 cycles)
   * - R13
     - serious
     - Seen in the first full pass. A partition's content is 85% banks, and two banks abreast made it 1,400.64 um wide. Two partitions and the spine then fixed a square core of 3,032 um, the chip's own region was at 28.5% against 52%, and the die was 14.10 mm2 against the 11.91 mm2 that 52% gives.
     - Banks in one column in each partition at the same 52%, the chip's core sized by area, and die-area goals at both levels.
     - floorplan check of both levels (utilization at the start within 51 to 53%, 52.0% and 51.9%); sign-off goals on die_area_um2 (te-signoff-4, chip-signoff-2)
   * - R14
     - serious
     - Cell-free margins and channels count in the own region. With 40 um margins on three sides and 22.68 um channels, the part that can hold cells starts near 63%, and the south band near 66%.
     - The partitions stand on the core edges, and the pad nets use the ring's 40 um gap. The channels are three rows (11.34 um). The partitions are 1311.84 um by 1047.06 um, the spine 104.64 um and the south band 623.70 um.
     - floorplan check reporting the spine and the south band apart (spine 29%, south band 55% with the placer free, Floorplan sizes); chip placement and global route (chip-place-3)
   * - R15
     - moderate
     - At the smaller die only about 7 west pad slots lie beside the south band, and most PMT pads face the back of an SRAM, so capture registers cannot all sit at their pads.
     - Camera capture and hit FIFO in a region at the south band's southwest corner, PMT capture placed by the placer north of the SRAM row, cam_clk and pmt_clk pads in the middle of their groups, hold met by delay on the data side.
     - sign-off timing of the cam\_ and pmt\_ budgets at every corner (slack item, chip-signoff-2); own cam_clk and pmt_clk insertion and skew
   * - F1
     - moderate
     - The spine is sized for the iteration controller less its used-hit register (119,000 um2 in 104.64 um is 54%), but with the placer free it starts near 28%.
     - Kept, because a fence over the spine overflows global routing (F2). The ports, the hit broadcast and the peak exchange stay in the spine, and their named paths are reported at placement and global route.
     - chip-place-3 named paths (peak exchange +2.12 ns, partition peaks +4.46 ns, hit broadcast +3.70 ns at placement)
   * - F2
     - moderate
     - The track count across the spine's south edge was stated loosely and not compared with a net count.
     - Counted on the fenced trial: 2,657 nets against 436 vertical tracks before adjustment. The specification gives both figures.
     - global route of the fenced and free placements (Floorplan sizes); chip-place-3 overflow map
   * - F3
     - note
     - The cell counts lie far below the requirements' estimates, and a partition grown to the estimate would not fit beside the spine.
     - The design is neither padded nor cut. The planned sizes are the measured counts doubled (14,000 and 62,000 cells), and the Release notes (Release 1.3) give the estimates beside the counts.
     - size item of sign-off at both levels
   * - F4
     - note
     - With the banks counted, the partition's logic band is nearly empty, and a hit travels about 1.5 mm from the port to the farthest bank pin.
     - Utilization is defined with the SRAMs in it (Floorplan sizes). The placer keeps the lane logic in the lane channels, and the hit and bank paths are reported by name at each stage.
     - te-route-4 named paths (hit inputs +1.885 ns, bank write data +0.403 ns at global route)
   * - F5
     - moderate
     - No route or budget was given for core_clk from its southwest pad to the far bank clock pins.
     - The scripted trunk and H of the clock tree stage carry it, and the insertion and skew limits are checked.
     - clocks item of sign-off (chip-signoff-2) and the own clock check
   * - F6
     - moderate
     - The section has no pad table, and the output window after the receiver's setup is about 2 ns.
     - The pad order per side is in the integration notes. The output link registers sit in the region at the east edge beside their pads, and the forwarded clock is balanced against them.
     - slack item on the out\_ budgets (chip-signoff-2)
   * - F7
     - note
     - The x positions of the SRAMs and the PMT capture were not given.
     - Given in Floorplan sizes (camera corner 280 um, 24 um between macros, 145 um for the output link).
     - floorplan report of chip-place-3
   * - F8
     - moderate
     - Resets, SPI and scan had no placement, and the SPI crossing no bound.
     - The SPI crossing and the resets are bounded in the constraints (one core cycle), and the scan chains run by quarter with each functional clock's falling-edge flops in one chain.
     - sdc and slack items (chip-signoff-2); own scan check
   * - F9
     - note
     - The basis of the 1.5% drop share and the grid were not stated.
     - The drop limit is checked per rail by the ir item of sign-off.
     - ir item of sign-off (chip-signoff-2)
   * - F10
     - note
     - The partition outline area was given as 1,373,571 um2 (1311.84 um by 1047.06 um is 1,373,575 um2), and the die's rounding rule was missing.
     - Corrected, and the rounding stated.
     - Floorplan sizes
   * - H1
     - serious
     - The partition's timing views and both final stages were extracted with the session's cut resistance (a tenth of the technology LEF's), with the pad pins' metal on pad nets and one nominal set for every corner. The chip timed every path across the partition edge through arcs from those parasitics: the flat timing read the path from u_iter.hit_valid into a partition 0.41 ns better than sign-off did, and the flow read shift-mode hold on the camera inputs 0.066 ns better than sign-off.
     - Every extraction of the flow now works as sign-off's (the LEF's cut resistance, capacitance scaled by 1.12 and 0.88, routed nets only), one SPEF a corner, and each partition view is written from its own corner's parasitics.
     - runs edge-0 and edge-1 (runs record, Extraction as sign-off extracts); views check of the capacitance scale; the release 1.1 sign-off runs
   * - H2
     - moderate
     - A chip sign-off run whose partition run was made on another GDS counts the partitions with no power (39.8 mW against 96.2 mW), and its power item still passes, so only the levels item shows it.
     - make signoff-chip signs the partition off first whenever its report is missing, partial or made on other files.
     - run power-0 (otb_chip sign-off record); own bad input "partition run on another GDS"
   * - H3
     - moderate
     - The chip placed again on the new partition views had its worst setup in its own logic at +0.173 ns (the hit select pointer), and the fill, which no extraction sees, can take up to 0.1 ns of it (fill-7).
     - The chip's post-route ECO keeps 0.3 ns of setup in hand.
     - runs fill-7 and eco-4; the fill bound in make signoff (make fill-timing)
   * - H4
     - moderate
     - The resets were swept over one write of each FIFO and one SPI handshake only. rst_n across the bits of an SPI write, a core reset across the words of the output link and the FIFOs' read sides were not tried.
     - The runs reset_spi and reset_link sweep them from a random start, and the interface states out_clk's behaviour under a core reset. reset_spi found that a write across rst_n lands after it (a functional ECO).
     - runs reset_spi and reset_link (Testbench on the RTL, Reset sweeps), rs-random-1 on the routed netlists
   * - H5
     - moderate
     - With the partition's reset synchronizer bypassed in functional use (partition mutant 6), a partition leaves reset two core_clk edges early, and no run saw it.
     - The run reset_release checks the release edge from the pins, and the partition's own bench reset_ports offers transfers in each cycle around it.
     - te-mutants-2 to te-mutants-4 (30 of 30)
   * - E1
     - serious
     - rst_n for 50 ns across rising edge 0 to 28 of an SPI write (Z_SCALE 0x0080 plus the edge number) lets the write land after the reset, where an SPI access during rst_n is ignored (Interface, Where requests meet). The bit counter is cleared only by spi_cs_n and keeps counting through the reset, and the synchronized SPI reset has released the completion flag again by edge 31. Edges 29 to 31 were already ignored.
     - A register in the SPI slave (intact) is cleared by the rst_n pin itself and set at the first edge of a transfer, and a transfer completes only while it is set. Neither the bit counter nor the reads change. Clearing the bit counter with the synchronized reset instead would drop the first transfer after every reset, because that reset is released only by spi_clk edges (R6).
     - bench run test=reset_spi on the ECO's RTL (eco-function-2: 32 of 32 cut writes ignored, reads as before); sign-off of the ECO's layout (SPI reset ECO)
   * - P1
     - moderate
     - The requirements say that every cell serves the function, and the plan called the spares cells that are not of the function. It also justified the mix by a fix that no document described.
     - The plan states that the spares are added in layout and are not part of the RTL, which the requirement's sentence binds, and it describes the SPI reset fix that sets the mix.
     - Specification, Spare cells
   * - P2
     - moderate
     - The leg out to a group loads the tapped net's driver. A nor3_1 that drives 10 fF and then 440 um of added wire (76 fF) reaches a 1.67 ns rise transition, over the plan's 1.0 ns.
     - A fix taps a stacked gate's net through the group's buffer. The SPI fix taps flip-flop outputs and buffer-tree branches only.
     - Specification, Spare cells; slack and electrical items of chip-eco-signoff-2
   * - P3
     - moderate
     - A group built only one load enable or select, and a lane fix is needed in all four lanes. An and2_1 driving 340 um on the read-modify-write path costs about 0.5 ns of its 1.9 ns budget.
     - A second mux2 in every group. The plan states that a group builds a fix of a few bits, and that a wider datapath fix or one on the read-modify-write path needs a placement ECO.
     - Specification, Spare cells
   * - P4
     - moderate
     - The greedy placement gives the partition nine groups (2.3% of 6,650 cells), where a lattice covers the same rows with six.
     - Each reach group now covers the open sample farthest from every group, two reach groups that one place can stand for are merged, and a redundant one is dropped. The partition keeps eight groups, because the unit groups stand at the units' registers, which a lattice does not: 144 spares, 2.17% of the synthesized logic cells and 1.88% of the placed ones. This stays just above the 2% that the plan names.
     - floorplan checks of final-1.2 (9 groups in the partition, 19 in the chip)
   * - P5
     - moderate
     - The centre of a unit's cells can fall on a macro, a partition or the gap between the bank pairs, and legalizing a group there moves it far.
     - A group goes to the row sample nearest the unit's centre, outside the macros with their halos and the placement blockages.
     - floorplan checks of final-1.2 (farthest row point 426 um and 435 um)
   * - P6
     - moderate
     - No constant 1 was in a group, which a register without reset (RESET_B high) or any set term needs.
     - One tie-high cell in every group, its output open.
     - Specification, Spare cells
   * - P7
     - moderate
     - Flops with a constant clock and reset can show up as unclocked endpoints, unchecked reset pins, or flops outside the scan chains.
     - The flow's constraint check allows a missing clock at spare clock pins only, and the own scan check counts the spare flops apart. Sign-off's timing, crossings and equivalence items pass on both levels with the spares in.
     - te-signoff-9, chip-eco-signoff-2; own scan check of final-1.2
   * - P8
     - moderate
     - The patched RTL names a new register, while the claimed flop keeps its spare name.
     - Sign-off's equivalence matches the register without its name, and the crossing entry names the claimed flop. Claimed flops stay outside the scan chains.
     - equiv, rtl and crossings items of eco-metal-1 and chip-eco-signoff-2
   * - P9
     - moderate
     - The ECO's wiring changes the metal density, and no diode can be added for an antenna.
     - The frozen table keeps the base layers and the placement, the metal fill is drawn again over the changed wiring, and the ECO script checks the antennas. The own base-layer comparison checks the GDS.
     - frozen and antenna items of chip-eco-signoff-2; make base-layers and base-layers-bad in final-1.2
   * - P10
     - note
     - nand2_1 reaches 1.0 ns of fall transition at about 610 um, so it is in neither drive class of the plan.
     - Listed with the stacked gates, which drive only inside their group.
     - Specification, Spare cells
   * - P11
     - note
     - The flops were to be marked dont_touch only after the clock tree, which left them open to repair before it.
     - Every spare is marked where it is made. The clock tree builder passes the tied flops.
     - clock tree stage logs of spares-2 and final-1.2
   * - Q1
     - serious
     - Nothing showed that a gate's enable covers every load condition of its flops. Asked cases: a round-mark bit cleared during the un-vote walk while its group sees no init, clear or mark; an end mark patched into the last hit entry of the FIFO; an aborted event clearing the used-hit bits or patching a queued record.
     - The only writers of these banks are the mark, the init and the round clear (hit selection), a write at the write pointer (hit FIFO, with the end mark as an entry of its own) and a write at the write pointer (output FIFO), and each gate's enable is their OR. Each gated module is proved equal to its release 1.2 form for every input sequence, with scan_en low and high, and a proof on a gate that lost a term fails.
     - gate-proofs-2 on the frozen RTL of 1.3 (make gate-proofs, gate-proofs-bad; gate-proofs-1 on the first form of the change); bench, coverage and mutants items of chip-eco-signoff-5
   * - Q2
     - moderate
     - The plan's estimate did not add up by line: the gated banks drew 9.97 mW and the other flops 11.84 mW in 1.2, against 11.78 mW for all flops in the trial, and the remainder was not split.
     - The run record gives each trial by line (gated flops, their gates, other flops, clock cells, pads, the rest) from the same sign-off power item and workload as power-1. The gated banks fell to 0.02 mW with 0.14 mW in their gates. The other flops moved by 0.08 mW with the new placement.
     - run record Power, trials power-trial-1 to power-trial-6; power item of chip-eco-signoff-5
   * - Q3
     - moderate
     - The power figure's activity comes from a run without cell delays: glitches, races behind a gated clock, or a default activity on nets behind a gate could misstate the saving.
     - The method is the same in 1.2 and 1.3 (the sign-off power item, every pin annotated from the workload run), so the comparison holds, and glitch power is left out of both. The gates are the library's latch gates, modelled as such in the proofs, and the routed netlists pass the testbench from random starts.
     - power and gatesim items of chip-eco-signoff-5; gate-proofs-2
   * - Q4
     - serious
     - Rebuilding every clock root with buf_4 leaves could undo the hand balance of pmt_clk's rising and falling branches.
     - The pmt_clk edge balance runs after the tree, as before, and adds delay cells until the gap is 0.3 ns. The PMT FIFO stays ungated. pmt_clk insertion and skew are in the own clock check against 3.5 ns and 0.5 ns.
     - clock tree stage log and own clock check of final-1.3; clocks and slack items of chip-eco-signoff-5
   * - Q5
     - serious
     - The gated hit FIFO deepens cam_clk's tree, which delays the capture flops as well; cam_clk insertion and the west inputs' slack were not reported.
     - Reported against 1.2: cam_clk insertion and skew from the own clock check, and the camera inputs' setup and hold from the sign-off timing in both modes.
     - own clock check of final-1.3; slack item of chip-eco-signoff-5 (run record Power, Release 1.3)
   * - Q6
     - moderate
     - The output registers' branch of out_clk moves with the new tree, and the forwarded pad clock does not.
     - The forwarded clock step after the tree sets delay cells until the link's setup at the slow corner keeps its margin, as before, and the link's setup and hold are reported against 1.2.
     - slack item of chip-eco-signoff-5 (out_data and out_valid budgets)
   * - Q7
     - moderate
     - The partition's edge timing was given at one corner only.
     - The own flat timing and edge path check run at the slow and fast corners in both modes on the routed chip.
     - own-flat-timing and own-edge-paths of final-1.3
   * - Q8
     - moderate
     - buf_4 leaves could break a transition limit or move fast-corner hold on their flops.
     - The sign-off electrical item judges every transition, capacitance and fanout limit, and the slack item fast-corner hold, on the routed layout.
     - electrical and slack items of chip-signoff-9 and chip-eco-signoff-5
   * - Q9
     - moderate
     - With test_mode on the gates' test enable every gate is open in capture, so no scan pattern can find a stuck-at fault on an enable.
     - The chip's new gates take scan_en: open while shifting, following their enables in capture. A stuck-at-0 fault on an enable is found by capture. A stuck-at-1 fault is redundant, since each flop keeps its own load condition.
     - Specification, Power; own scan check and equivalence (scan_en low) of final-1.3
   * - Q10
     - moderate
     - The load condition behind a FIFO entry's gate equals the gate's enable, so a mutant on one of them survives and its false branch cannot be covered on a gated edge.
     - Kept on purpose: it lets a faulty gate be opened by a metal-only fix without a change of function, and it holds the area of the unchanged outline at its starting utilization (without it the cells sized the die at 3,449 um, power-trial-5). A surviving mutant there is argued with the proof, which shows the two terms equal.
     - coverage and mutants items of chip-eco-signoff-5; gate-proofs-2
   * - Q11
     - moderate
     - A fix to a gate's enable may land where no unit group stands (the output link), and the SPI reset ECO must be made again on the new base.
     - The output link joins the units that get a spare group. The metal-only ECO is made again on the 1.3 base and signed off with its release bars.
     - floorplan check of final-1.3; chip-eco-signoff-5, chip-eco-release-3, base-layers of final-1.3
   * - Q12
     - note
     - The out_clk pad (6.02 mW) is the largest line left, and the partition's limit of 14.08 mW leaves no margin.
     - out_clk must run without a break (Interface, Output link), so only the interface could change it. The partition is not changed in 1.3, and its figure comes from the same locked workload run.
     - Specification, Power; te-signoff-12

Gate-level simulation with delays
---------------------------------

The reviewer read the plan before any run with delays. Where a fix was not made, the row says so, and the item is listed in the Integration notes, Open checks.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - Every rst_n release falls inside some clock's recovery window, because the clocks are unrelated and rst_n reaches its clear pins over up to 8.51 ns. The crossing tables name the first stages of cam_frame, pmt_frame and spi_cs_n only, so the reset synchronizers would fail runs at random on a non-fault.
     - The allowed violations are a list by routed instance and check: setup and hold on the first stage of each synchronizer named in the crossing tables and of the FIFOs' write-side reset synchronizers, recovery and removal on both stages of the chip's eight reset synchronizers and of each partition's. rst_n is released at the phases the testbench gives. The SPI transfer mark of the ECO is not on the list.
     - gates-sdf runs of final-1.4 (runs record Gate-level runs with the layout's delays)
   * - G2
     - serious
     - With notifiers at rest a violating first stage takes the same value every time, so a pointer that is not Gray coded or a skew above one cycle would still pass.
     - Not applied. The simulator controls notifiers only as a whole and has no random resolution per instance. The plan no longer claims that the runs show the crossing schemes, and states that the Gray coding and the skew bound rest on sign-off. Every violation outside the list fails the run from the report.
     - open (Specification, Gate-level simulation with delays, Not modelled)
   * - G3
     - serious
     - Arcs and checks of a model that get no SDF entry keep the model's defaults and are never reported. Without the SRAM's clock-to-output arc the read-modify-write path could not fail.
     - Each file's annotation is judged: every cell matched, every delay and check applied, partial instances only where an SRAM's tied BIST paths have no arc. The SRAM output arcs are annotated (3.9 to 7 ns). A comparison of every model's arcs with the annotated ones by cell type was not written, and the SRAM models' timing checks never report in this simulator.
     - annotation summaries of the gates-sdf runs; open for the SRAM checks
   * - G4
     - serious
     - The chip's wire into a partition pin may be lost or counted twice when the chip's and the partition's files both describe the pin net.
     - The simulator rejects a chip wire that ends at a partition pin, so each partition instance gets its own file in which the chip's wire is added to the partition's wires from that pin, and the chip file loses those entries. A bad file with one pin wire 10 ns longer fails. The comparison of three pins with the timer was not made.
     - bad delay file partition_pin
   * - G5
     - serious
     - No run releases a reset on a stopped clock.
     - reset_cam, reset_pmt (a reset with the clock stopped, then a frame after the minimum leading edges), reset_partition and reset_all run at both corners, and stop_restart releases rst_n with cam_clk and pmt_clk stopped.
     - gates-sdf runs of final-1.4
   * - G6
     - serious
     - Inputs change at the late edge of their budget at the slow corner and at the early edge at the fast one, so hold at slow and setup at fast are never exercised.
     - At both corners cam_data, pmt_data, spi_mosi and scan_in are X from the early to the late edge of their budget, and cam_frame and pmt_frame change at the late edge.
     - gates-sdf runs of final-1.4
   * - G7
     - moderate
     - An asynchronous reset assertion with running clocks gives violations on unreset storage and clock gates that are not faults, and rst_n forces out_clk high at any phase.
     - Violations from a reset synchronizer's assertion until 40 ns after its release are listed with counts and do not fail the run. The output compare and the X check go on through them. Output windows are judged from the second out_clk rise after each release.
     - gates-sdf runs of final-1.4
   * - G8
     - moderate
     - Negative limits clamped to zero would take 0.6 ns from the read-modify-write budget and fail paths that static timing passes.
     - Negative timing checks are switched on, and a clamped value fails the run.
     - gates-sdf runs of final-1.4
   * - G9
     - moderate
     - Shift-mode entry with running clocks makes runt clocks, scan_en has no timing in either mode, and capture is untimed.
     - test_mode, scan_en and rst_n are held from time 0 in the scan run. scan_en changes 10 ns from the capture edge. The capture is compared with the zero-delay run of the same pattern. The arrival of scan_en is judged only by the flops' own checks.
     - scan run of gates-sdf; open for capture timing (Integration notes, Open checks)
   * - G10
     - moderate
     - Two bad files show only that checks on ordinary flops work.
     - Four more bad files must fail: a path inside a partition slowed, an output pad 3 ns late, a synchronizer's second stage given a late input, and a partition pin wire 10 ns longer, with a missing file and two bad reports for the judge.
     - make gates-sdf-bad
   * - G11
     - moderate
     - reset_spi shows the ECO's recovery case only with the first spi_clk rise exactly 10.0 ns after rst_n, and spi_cs_n had a budget from a falling edge that does not exist at a transfer's start.
     - spi_cs_n is driven by the interface's rules. reset_spi runs the testbench's shortest start case (first rise 10.0 ns after rst_n) at both corners. A sweep of spi_cs_n's phase against core_clk was not added.
     - gates-sdf runs of final-1.4
   * - G12
     - minor
     - The SDF inputs left out the constraints, so loads and driving cells were not stated.
     - The files are written with the functional constraints without case analysis (buf_8 driver, 8 pF loads) and without derates. The 66 nets without parasitics are the pad to bond pad nets.
     - scripts/write_sdf.tcl
   * - G13
     - minor
     - Pulse filtering was not stated, and a two-event window cannot stand beside the zero-delay power figure.
     - The glitch power takes the whole workload window of the zero-delay figure. The simulator's inertial delays are stated under Not modelled.
     - runs record Glitch power
   * - G14
     - minor
     - out_clk had no rule of its own in the runs.
     - Not applied as a new rule. The testbench's own out_clk checks run, shifted by the measured out_clk delay.
     - open
   * - G15
     - minor
     - An excuse by cell would also hide clock width and recovery faults on a listed first stage.
     - Only setup and hold on the listed first stages and recovery and removal on reset synchronizer stages are allowed. Every other check on those cells fails.
     - gates-sdf runs of final-1.4

Speed grade at 130 MHz
----------------------

The reviewer read the plan after the first runs of the grade's partition and chip (runs record 130 MHz grade), whose trial databases it also read, and ran no tool.
Each serious finding got a run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Finding
     - Fix
     - Covered by
   * - T1
     - serious
     - The branch hold repair took the first pin near B_DIN that passed the setup test at the tree stage, which is the released cell's own cause, and 22 delay cells stood on read-modify-write paths of the trial partition, one of 0.261 ns on bank 3's worst path.
     - The repair takes the pin of most setup slack on the hold path, charges at least the cell's own delay, runs ahead of and after each setup repair (which mends hold too), and its cells are kept from later repairs. The routed ECO reports the delay cells on the worst read-modify-write paths.
     - te-130-3 to te-130-5: 6, 3 and 4 cells, none on the worst path
   * - T2
     - serious
     - The port A offset accepted any gain from 0 to 0.6 ns, took no account of the new wire, and was not measured again after routing.
     - Each candidate net is tried with its wire and taken only if port A is 0.25 to 0.38 ns ahead of port B at the slow corner, else the stage stops. The routed ECO reports each bank's offset.
     - te-130-5: 0.290 to 0.319 ns at the tree, 0.298 to 0.318 ns routed; own clocks: partition skew 0.377 ns
   * - T3
     - serious
     - The thin shift-mode hold at cam_data was said to be fixed at its cause, but nothing in the grade changed it, and the fill took 0.044 ns from that path in the released chip.
     - The routed ECO keeps 0.07 ns of hold at the ends of the tester's inputs, with the delay at the branch. The fill bound of the grade must keep +0.020 ns of hold.
     - chip-130-2: +0.131 ns, fill-130-1: +0.135 ns with fill
   * - T4
     - minor
     - The branch repair charged 2.6 times the missing hold, while a delay cell adds a fixed 0.18 to 0.35 ns at the slow corner.
     - The charge is at least 0.35 ns.
     - te-130-3
   * - T5
     - minor
     - The chip's SRAM read paths are its new limit and were not in the plan.
     - Listed in the runs record with their slack with fill.
     - chip-130-2: PMT window +0.174 ns, +0.085 ns with fill at the chip's worst
   * - T6
     - minor
     - The offset had no budget against the core domain's 0.8 ns, and the chip's stage report cannot see the bank clocks.
     - The own clock check measures the domain flat, with the bank clock pins as sinks.
     - own clocks on chip-130-2: 0.701 ns
   * - T7
     - minor
     - The partition ECO could move any number of unchanged cells.
     - At most five, each named in the log.
     - te-130-5: none moved
   * - T8
     - minor
     - Comments on the partition's port budget gave 3.25 ns inside and 3.5 ns outside, against 5.0 ns outside and 2.461 ns inside at 130 MHz.
     - The comments give both grades.
     - reading
   * - T9
     - minor
     - The grade ran no gate-level simulation with the layout's delays, although the new SRAM clock offset has no other delayed functional run.
     - The grade's runs with delays at the slow and fast corners, with their bad inputs.
     - runs record Gate-level runs of the 130 MHz grade
   * - T10
     - minor
     - The offset shortens the time from a port B write to the next port A read of the same word by the offset, and the SRAM's views carry no arc for it.
     - The offset is not changed. A read at the same edge as a write to that word is forwarded from the lane's own register, and the next read comes a period less the offset after the write. The macro's Liberty, LEF, datasheet and simulation model state no rule between the ports, so an own check holds every bank's separation, from the routed clock arrivals at both ports, to at least one period less 0.40 ns (the band's 0.38 ns and 0.02 ns for the routed wires).
     - sram-sep-130-1: 7.374 ns at the least (bank 3, slow) against 7.292 ns, sram-sep-1: 8.478 ns against 8.110 ns, make sram-separation-bad
   * - T11
     - minor
     - The grade's testbench target in CI had no step that makes the patched RTL, so a clean checkout could fail.
     - The target makes the patched copy first.
     - make ci-130 on a clean clone

Reset assertion
---------------

For release 1.6 the plan of the specification's section Reset assertion was read by one reviewer who had no part in it, with the requirements and the plan, and with the interface specification and the RTL to check its cases, hunting faults between the resets, the clocks and the layout. It read the plan before the first layout run of the 130 MHz grade and ran no tool.
Each serious finding got a run or stands listed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Finding
     - Fix
     - Covered by
   * - A1
     - serious
     - rst_n falling while out_clk is low: the register file's reset presets the out_clk divider, so out_clk rises at once at its pin, racing the clear of out_valid and out_data through a reset tree of about the same delay. The receiver may take a half-cleared word with out_valid high and less than its 6.0 ns of setup. The pins' number (one out_clk period) protects nothing at that edge.
     - Not fixed: it needs an RTL change (the divider reset low, or out_clk held by a register of its own). The interface specification (Resets) now says that rst_n may cut the word on the pins at that edge, and the run still times the pins against their number.
     - open, listed in the Integration notes; rst-130-5 and rst-rel-2 time the pins
   * - A2
     - serious
     - The repair budget from each source's clock pin to the lines' clear pins covers no path, since every source reaches its lines through a synchronizer's clear, which the layout's timer cannot follow; and it stops at the clear pin, leaving the 4.8 ns from the pointers to out_valid free to grow.
     - Dropped. The lines are kept from later repair as built, and the pointer-to-out_valid segment was shortened by its cause: out_valid's 30 hold delays went when the clock of the read side's core_clk registers was delayed instead (runs record Reset assertion). Every routed layout is judged by the run with the arcs on.
     - rst-130-1 to rst-130-3
   * - A3
     - serious
     - The lines and the moved pointers shorten the clear's path into out_data and out_valid, whose hold at the start edge against the late out_clk is judged at the fast corner alone, and only as a maximum budget.
     - The run reports hold at the start edge at both corners, and sign-off judges removal at both; the layout keeps its hold repair.
     - rst-130-5: out_valid hold +1.194 ns (fast), +3.015 ns (slow); out_data +1.239 ns (fast)
   * - A4
     - serious
     - A cam or pmt reset while the engines take an offered event: u_iter.state and u_event.half_taken can take the offer differently, leaving a half taken for ever (no more events until a core reset) or sending a corrupt event unflagged.
     - Listed (engine_offer) in both grades with its best figure and cause: the logic from the offer into the engines (about 5 ns) after 4.4 ns of reset leaves no room for a physical fix. The RTL change it needs: qualify the offer that the engines take with link_reset_held.
     - open; rst-rel-2, rst-130-5
   * - A5
     - serious
     - The released grade's misses are broken promises: out_valid's 0.93 ns (1.10 ns read on a stale working netlist at the time) can send one more word, whole or corrupt, after a core reset.
     - Listed for the released grade (released_link_valid, released_drop_counter) and named in the Integration notes and the README; a metal-only fix would break the released grade's equality with release 1.3.
     - open; rst-rel-2
   * - A6
     - minor
     - out_data's setup exception assumes out_valid in time, which both grades missed at the time.
     - The exception holds only where every path of the same source into out_valid meets its number (requires), so the released grade's out_data paths fall into its listed miss.
     - rst-rel-2, tests/cases/reset_assert
   * - A7
     - minor
     - spi_cs_n is a source with no number: its clear reaches the SPI slave's complete, read_request and read_address.
     - Timed by the functional constraints against spi_clk; the numbers' table names them.
     - rst-130-5: least +0.971 ns (slow)
   * - A8
     - minor
     - No row for SRAM pins under the cam and pmt resets (event store, PMT window), nor for clock gates of registers with no reset.
     - SRAM pins under the link reset are timed, not excepted; a clock gate whose registers are held or have no reset is its own kind (held_gate), shown by following the gated clock.
     - rst-130-5, rst-rel-2
   * - A9
     - minor
     - The run inherits the functional constraints' exceptions and states no parasitics, derates or uncertainty, so its margins mean little.
     - The specification states them: the functional constraints with propagated clocks and their uncertainties, each corner's extracted parasitics; rst_n's bound of one core period applies to registers that rst_n does not hold.
     - specification, Reset assertion
   * - A10
     - minor
     - EVENTS and TRACKS count records that a core reset can still cut from the output FIFO.
     - Not changed; the register map's meaning is kept and the point is in the Integration notes.
     - open
   * - A11
     - minor
     - A write that straddles a short rst_n is still carried out, though SPI accesses during rst_n are ignored.
     - This is the listed reset_spi miss of the released chip, mended in otb_chip_eco by the SPI reset ECO; the 130 MHz grade is built from the RTL with that fix.
     - as in release 1.2

Fixes at the cause
------------------

For release 1.7 one reviewer who had no part in the plan read the requirements, the plan of the specification's section Reset assertion (Fixes at the cause), the RTL with both patches, the ECO's script, its reference netlist script and the run's masks, hunting faults between the resets, the clocks, the spare cells and the layout.
It read the ECO's development runs eco2-dev-1 to eco2-dev-4 and the reset assertion reports of eco2-dev-4, and ran no tool.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Finding
     - Fix
     - Covered by
   * - B1
     - serious
     - With the halves' states cleared one edge after ``link_reset_held`` rises, a half that is ready through that cycle can be taken by idle engines at the next edge, after the cam or pmt reset has started, and its event is sent where the interface says it is discarded.
     - The offer is also qualified with ``link_reset_held``, now a plain core_clk path since ``offer_half`` has no clear of the link reset. In the ECO a MUX2 with a tie-high input forces the offered half's state bit into the take's NOR to not ready.
     - eco2-dev-5 (the new arcs), the reset assertion run, and the testbench's offer sweep (reset_offer)
   * - B2
     - minor
     - The promise on a drop count at the reset's edge was stated two ways: a count whose end mark was taken the edge before ``link_reset_held`` rises is still added at that edge.
     - The specification and the interface (Where requests meet) state one rule: a count taken before the edge at which the link reset is held is added there, a later one is discarded.
     - the testbench's drop sweep (reset_drop)
   * - B3
     - minor
     - The residual rst_n race at a rising out_clk edge was described as the spread of two reset paths, without the receiver's hold and the divider's clock-to-pin delay, and gave the receiver no rule that it can keep.
     - The specification states the window's terms, and the interface gives the receiver's rule: discard every word sampled at or after its own fall of rst_n.
     - the testbench's rst_n sweep (rst_n_link); no figure of the window is computed (open)
   * - B4
     - minor
     - ``output_hold`` now ends at the first edge after the release, a rising one, so it never holds a falling edge and its branches cannot be reached; its comment said otherwise.
     - The comment is corrected. The register stays, since removing it would change the product's netlist beyond the ECO. Its branches now act only at the falling edge of out_clk that rst_n itself forces, where rst_n's clear holds the same registers, and the product's coverage counts them as taken (no line of output_link uncovered in chip-eco2-signoff-1).
     - listed
   * - B5
     - minor
     - The reference netlist script moved scan data pins behind the new gates, which the routed ECO leaves on the chain, so the reference was not the product on two scan paths.
     - The script leaves scan data pins where they are, as the ECO does. The scan shift simulation runs on the product's netlist.
     - own-checks-eco2 (scan shift)
   * - B6
     - minor
     - The run does not check, mask by mask, that the source's own path through a masked pin is constrained and met, and out_data's exception accepted a masked out_valid at either value.
     - out_data's exception now requires out_valid's data input held low (requires_value). The per-mask check of the source's own path is not written; the premise holds for the product, whose masked cones end at core_clk and out_clk data pins only, which the functional constraints time.
     - reset-assert-bad (no_masks, and the cases masked_low and masked_high); per-mask check open
   * - B7
     - minor
     - The drop count's gate took ``link_reset_held`` from its register's output, not from a buffer beside it as the plan says, and loaded the root of the link reset's clear.
     - Every side input of the link reset's gates now comes from the BUF2 copy.
     - eco2-dev-5
   * - B8
     - minor
     - The patch came with no test for any of the four fixes.
     - Four testbench runs sweep the resets over the offer's take, the drop count, a word's transfer and every phase of out_clk, and join the chip's bench and the gate-level runs with delays.
     - reset_offer, reset_drop, reset_link_valid, rst_n_link (runs record Reset tests of release 1.7)
