Tests of release 1.9
====================

Release 1.9 mends three faults of the RTL of release 1.8: frame and window numbers that alias behind the queue of 16 triggers, triggers past the lost count of 1,023 that give no record, and PARTIAL_HITS missing frames whose end mark did not enter the hit FIFO (runs record RTL faults of release 1.9).
The chip's testbench gains four tests, which follow the inputs that show each fault. Every test fails on the RTL of e63e4df (release 1.8) in both grades and passes on the mended RTL (efd4aed).

The tests
---------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Test
     - Inputs
     - Checks
   * - frame_numbers
     - (a) A 512-hit event (eight lines of 60 hits and 32 scattered, eight tracks) with PEAK_THRESHOLD 8, then 16 frames alone of 2 hits (cam_frame high for 6 edges) rising 310 ns apart, with cam_clk stopped after four trailing edges (case queue_numbers). (b) The same at PEAK_THRESHOLD 2, where every small frame makes a track, then 16 frames of 3 hits 300 us after the 16th (case queue_tracks).
     - (a) The long event and frames 1 to 6 exactly as the model gives them, frame 7 with no hits, frames 8 to 16 with no hits flagged end_lost, within 250 us of the last trigger. (b) All 33 records in order, each with its own frame's exact words or no hits. STATUS reads 0x003C after the last record, and the counters agree.
   * - window_numbers
     - (c) Two 512-hit events, then 24 windows alone back to back (pmt_frame low 260 ns between them), then pmt_clk stops (case queue_numbers). (d) 100 us later, 8 more windows alone.
     - (c) 26 records 90 us after the last window. (d) 34 records, each window with its own t0, or no_t0 with t0 0, or the record of a trigger that was not kept. Records in trigger order, STATUS and counters as above.
   * - lost_count
     - The two 512-hit events with PEAK_THRESHOLD 1, then from the end of the second one's frame 1,400 frames alone with no hits, cam_frame high for 2 edges and low for 21, one every 230 ns (case lost_count).
     - All 1,402 records in trigger order, the long events' exact, each frame's either its own or the record in its place (no_frame and no_window, no hits, t0 0). EVENTS 1,402, UNPAIRED 1,400, HITS_DROPPED and HITS_TRUNCATED 0, STATUS 0x003C at the end.
   * - partial_count
     - A 512-hit event and a paired event of 5 hits with PEAK_THRESHOLD 8, then 24 frames alone with no hits rising 310 ns apart, with cam_clk stopped after the last one's four trailing edges, then a later paired event (case partial_count).
     - All 26 records. PARTIAL_HITS reads 24 with cam_clk stopped and still 24 after the later event, and every counter agrees.

The four tests join four of the bench's twelve runs (review_no_crossing,end_mark_lost,partial_count; overflow,trigger_queue,frame_numbers; spi_mask,reset_counts,lost_count; corners,link_release,window_numbers) in both grades.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Grade
     - Result
   * - tb19a-old-117, tb19a-old-130
     - e63e4df
     - both
     - frame_numbers and window_numbers fail, every other line passes (16 of 18 bench items)
   * - tb19b-old-117
     - e63e4df
     - 117.5 MHz
     - lost_count and partial_count fail (10 of 12 runs pass)
   * - tb19b-old-130
     - e63e4df
     - 130 MHz
     - partial_count fails; lost_count passes (below)
   * - tb19a-r19-117, tb19a-r19-130, tb19b-r19-117, tb19b-r19-130
     - efd4aed
     - both
     - all runs pass
   * - ci19b (bench and coverage of the merged testbench)
     - bb75473
     - both
     - 18 of 18 bench items in each grade; the runs took 44 s (117.5 MHz) and 50 s (130 MHz) on a loaded machine

The lines on the RTL of release 1.8, 117.5 MHz grade::

    frames behind a long event: 9 of 17 triggers gave no record 250 us after the last was sent (frame 8 ... frame 16), STATUS 003c
    frames with tracks behind a long event: record 8 of 33, of frame 8 (case trigger 8), is [event 8 flags 02 t0 0 hits 3 tracks 1]: expected its own 2 hits and 1 tracks, or no hits, the words of frame 24
    windows behind two long events: 13 of 26 triggers gave no record 90 us after the last was sent (window 12 ... window 24), STATUS 003c
    record 13 of 34, of window 12 (case trigger 29), is [event 13 flags 04 t0 1912 ...]: expected flags no_frame and its own t0 1198, ..., the words of window 28
    lost count: 41 of 1402 triggers gave no record 250 us after the last was sent (triggers 1361 1362 ... and more), STATUS 003c
    partial count PARTIAL_HITS with cam_clk stopped: register 0x14 reads 0010, expected 0018 (mask ffff)

In the 130 MHz grade window_numbers stops after window 10 (c), and window 11 carries window 27's t0 (d), as the issue reported for that grade.
lost_count passes there on the RTL of release 1.8: the grade's events are about 10% shorter, so the queue starts to drain 221.6 us after the flood starts, about 18 us before the count would pass 1,023, and no input within the interface's frame spacing and the longest events stretches that time (the flood already uses 20 ns high and 210 ns low). The fault's cause is the same in both grades, and the test fails in the 117.5 MHz grade by 7.6 us.

Weaknesses
----------

* frame_numbers and window_numbers read the link themselves, so the bench's general record matcher and its checks of out_clk and of the words inside a record do not run for them. In (b), (c) and (d) any record with no hits, and any window with no_t0 or the record in its place, is accepted, not only those that the queues could not hold. HITS_DROPPED is not checked in frame_numbers, since drops behind a lost end mark reach it only with a later end mark and cam_clk stays stopped.
* lost_count accepts either record form for every flood frame and does not pin which frames are queued; it fails on the old RTL in the 117.5 MHz grade by a margin of 7.6 us, and a flood of 22 low edges would not show the fault. It prints PARTIAL_HITS (1,400 on the mended RTL) without checking it.
* STATUS reads 0x003C on the old RTL as well, so the record count, not STATUS, shows faults 1 and 2.
* The twelve runs now take 44 to 50 s together on a loaded machine, over sign-off's 40 s note.
