RTL faults of release 1.8: pairing, trigger loss, held events, counters and the link's request
==============================================================================================

Release 1.7's product (otb_chip_eco2) and its 130 MHz grade carried five RTL faults, each shown by a test that the testbench now runs (Tests, below).
Release 1.8 mends them in rtl/ itself, into which the two ECO patches of releases 1.2 and 1.7 were first folded (commit 9568c4d), and lays out both grades anew from that RTL.
The product is again the level otb_chip. The ECO levels otb_chip_eco and otb_chip_eco2, their scripts and patches stay in the tree outside the build and CI, and run at release 1.7's commit 40323b0.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Item
     - Cause
     - Mend
   * - 1
     - The pairing counted rises of the frame pins' core synchronizers, which leave the link reset about one core cycle after link_reset_held falls, while the receivers number frames and windows in their own clock domains from two of their own edges later and only after a low sample. A rise between the two releases was counted on one side only, and every later event took its neighbour's t0.
     - Each receiver's own frame state (in_frame, in_window), which rises only for a frame or window that the receiver takes, is synchronized to core_clk and gated by a synchronized copy of its side's reset. The pairing counts the rises of those states, so both sides count the same frames and windows whatever the release order.
   * - 2
     - The pairing pushed a closed trigger only while fewer than four waited, after it had taken its number, and dropped it silently otherwise; the PMT side's t0 queue reserved a slot only while fewer than four waited, and a window that ended while it was full lost its t0 without a flag, so its event waited for a later window.
     - 16 closed triggers wait. A trigger that closes while 16 wait joins a count of lost triggers behind the queue (10 bits, held at 1,023), and while that count is not zero every closing trigger joins it, so that none overtakes them. Each lost trigger gives its record in its place, with neither frame nor window (no_frame and no_window together), and head numbers count the records taken, so event numbers never skip. The t0 queue stays four deep; the event builder flags no_t0 and goes on once its window has ended (windows_ended) and no t0 of it waits (t0_pending).
   * - 3
     - The event builder ended a frame only at its own end mark or at an entry of a later frame, and the camera may stop cam_clk for good after a frame whose end mark was lost.
     - The pairing also counts the falls of the camera side's frame state (frames_ended, two edges late so that the hit FIFO already shows the frame's last entry); a frame ends flagged end_lost once it has ended and the FIFO holds nothing of it.
   * - 4
     - The controller pulsed the EVENTS and TRACKS counts when a record was queued into the output FIFO, which the core reset can clear.
     - The controller marks each record's last word (out_last), the link stores it with the word, and the link pulses the counts at the core edge after the falling out_clk edge that puts that word on the pins.
   * - 5
     - The link's output registers read the core reset's request itself, which changes at any core edge, also at the one that makes out_clk fall.
     - They read link_request, which takes the counter's next value only at edges where out_clk rises, so it equals the request at every edge that clocks them and never changes there (link-request-check).

Three more RTL changes came from the layouts and runs of the mended RTL.

* The 130 MHz grade's first routed layout missed setup by 0.056 ns at the event store's write data, whose load enable, entry_hit, hung on the hit FIFO's read mux, the pairing's head mux and the frame compare. Loading it at every edge then sampled the FIFO slot that the camera side writes next while the FIFO was empty: the product's gate-level runs with delays found 198 setup violations on write_data (sdf-slow-workload on the views of layout r18-4). It now loads whenever the FIFO shows an entry (entry_valid, from the synchronized pointers), which keeps the frame compare off the path and samples only written entries.
* The partition's sign-off, whose gate-level runs use the chip's testbench from a random start, sent a word 140 ns after time 0 with seed 3: out_clk is low during rst_n, so the link's falling-edge registers see no edge before the release, and a simulation that starts in reset gives their asynchronous clear no edge either. The link's hold after rst_n now lasts through the first falling edge.
* The mutants step's run without a mutant (random start, seed 7) took a random in_frame of a camera side whose clock had not yet run for a frame, so the receivers' frame and window states reach the pairing only once their side has left reset, as the hit FIFO's read side already waits for its write side.

Layouts
-------

Both grades keep the frozen 3,453 um outline, whose own region now starts at 52.6% (released grade) and 52.7% (130 MHz grade), inside the floorplan check's band of 51% to 53%.
A first trial kept a lost count for each queue entry and put the 130 MHz grade's own region at 53.4%, and sized the released grade's die at 3,464 um, so the count went behind the queue.
The table gives the flow's own figures after the routed ECO (setup at the slow corner, hold at the worst scene) and the reset assertion run on each layout that reached it.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - Change
     - Result
   * - r18-1
     - released grade, first layout of the mended RTL
     - setup +0.408 ns, hold +0.024 ns; rst-r18-1: 15 failures, out_last under the core reset (-0.936 ns) and HITS_TRUNCATED under the link reset (-0.297 ns)
   * - r18-130-2
     - 130 MHz grade, first layout
     - setup -0.056 ns after detailed routing at u_event.write_data; the routed ECO left cam_data[4] open and stopped
   * - r18-130-4
     - write data loaded at every edge
     - setup +0.141 ns, hold +0.099 ns; rst-130-r18-1: out_valid -3.64 ns under the core reset through the read pointer's clear (21 hold buffers on out_valid's data input and a 3.8 ns reset tree), which link_request holds low but which the run's masks did not see; STATUS -0.468 ns
   * - r18-3
     - released grade, out_last behind out_valid in the table, reset lines for the truncation and partial-hit pulses, output hold
     - setup +0.506 ns, hold +0.070 ns; rst-r18-2: one failure, the STATUS read under the core reset -0.796 ns, the tree reaching u_iter.state 3.5 ns after its root
   * - r18-130-5
     - output hold
     - the routed ECO's setup repair added 686 buffers and shifted 24 unchanged cells, over the 10 allowed; stopped by the flow
   * - r18-4
     - receivers' reset gating, engine_state line in the released grade
     - setup +0.401 ns, hold +0.091 ns; rst-r18-3: PASS, no listed miss; gate-level runs with delays: 198 setup violations on write_data (above)
   * - r18-130-7
     - receivers' reset gating, 40 shifted cells allowed
     - setup -0.278 ns before the routed ECO, +0.118 ns after (1,188 cells added, 6 shifted), hold +0.071 ns; rst-130-r18-2: three misses, the event store's SRAM pins 0.86 ns, UNPAIRED 0.018 ns, rst_n into the SPI shift register 0.34 ns; sign-off's port skew in shift mode 1.234 ns against 1.2 ns
   * - r18-5, r18-130-8
     - write data loaded on entry_valid
     - released: -0.040 ns hold in shift mode at the fast corner after the routed ECO, on a scan path into a hit FIFO entry that had +0.082 ns before the repair; grade: the tester hold repair at the branch put a delay cell before u_pad_cam_data_10.u_pad/pad, on the port's net, which the router took into the bond pad (12 violations)
   * - r18-6
     - port nets dont_touch, a second hold round after routing
     - the supply ports' nets became dont_touch too and the fill found 145,676 supply pins unconnected; in the grade the branch repair stopped on the dont_touch net
   * - r18-7, r18-130-9
     - the branch repair skips pad cells' pins, no dont_touch
     - released: setup +0.569 ns, hold +0.034 ns after a second hold round from -0.040 ns; rst-r18-4: the event store's SRAM enables 0.98 ns late under the link reset. Grade: setup +0.206 ns, hold +0.095 ns, no DRC; rst-130-r18-3: PASS, no listed miss
   * - r18-8
     - released grade, link_store line to the event store's write registers
     - setup +0.587 ns, hold +0.079 ns, no DRC; rst-r18-5: PASS, no listed miss

r18-8 and r18-130-9 are release 1.8's layouts.
A clean clone at 11d2cb8 rebuilt layouts r18-4 and r18-130-7 into an empty build folder with netlists and final DEFs byte for byte equal to those of the development folder (8 files, scripts/release_hashes.py), so a layout there is what its commit builds; the same check of the final layouts is in the sign-off record.

The reset assertion run takes companions since this release: a register that takes the source's next value at every edge that captures a path from it holds the source's value there, named in the table's [[companion]] rows (link_request of the core reset's counter), with link-request-check as its testbench assertion and companion_unlisted.txt as the bad input.

Tests
-----

Each fault has a test in the chip's bench, run in both grades:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Item
     - Test
     - What it drives and checks
   * - 1
     - link_release
     - a lone frame or window rising at each of a range of core periods around the release of a cam, pmt or core reset and of rst_n, then paired and lone events; every later event must carry its own hits and t0, the lone trigger being ignored or taken on both sides
   * - 2
     - trigger_queue
     - ten frames, nine windows and ten short events behind a long event of eight tracks; every trigger must give its record in order, with lost hits, end marks and t0s flagged
   * - 3
     - end_mark_lost
     - a frame that loses its end mark with cam_clk stopped after it; every record must leave within 250 us
   * - 4
     - counters_cut, reset_counts
     - a core reset cutting the first track record; EVENTS and TRACKS must equal the records received whole
   * - 5
     - reset_link_edge, reset_link_fall
     - a core reset starting at each core edge of a record's first words; the word due at a falling edge of out_clk must leave whole, and nothing after it

counters_cut and reset_link_edge failed on the RTL before the mends (9568c4d) in both grades, with TRACKS reading 1 after a cut record and the word due at a falling-edge start missing, and passed on release 1.8's RTL (runs tb18b_9568c4d, tb18b_9568c4d_130, tb18b_r18, tb18b_r18_130).
All ten lines of the merged bench pass on release 1.8's RTL in both grades (mt-bench-1, mt-bench-130-1). The five tests of the second bench change fail on the RTL before the mends (old-bench-1, released grade, 0 of 5 lines)::

    end_mark_lost: 3 of 6 triggers gave no record 250 us after the last was sent (events 3 4 5), STATUS 003c
    trigger_queue: ten frames behind a long event: 6 of 12 triggers gave no record 250 us after the last was sent
    link_release, lone frame rising 240.4 ns after spi_cs_n rises on a cam reset: the later events are shifted or a record is missing
    reset_counts: 6 of 40 words left, so 0 track records and 0 event records were sent whole, but TRACKS reads 1
    reset_link_fall: core reset at an edge where out_clk falls with a word due: 2 words on the link, expected 3

old-bench-1 was not repeated in the 130 MHz grade.

Not done
--------

* The mutant proofs of tests/cases/mutant_96 were written for release 1.4's pairing and do not apply to this RTL; they were not run.
* The sign-off runs and the gate-level runs with delays of final-1.8 ran before link_release, trigger_queue, end_mark_lost, reset_link_fall and reset_counts were merged, so those five run only in the RTL bench.
