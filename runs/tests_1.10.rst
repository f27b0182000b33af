Tests of release 1.10
=====================

Release 1.10 mends one fault of the RTL of release 1.9: the end marks and t0 of triggers kept in place stayed in the hit FIFO and the t0 places after their records had left, so the next event at an idle chip lost its first hits or its t0 (runs record RTL faults of release 1.10).
The chip's testbench gains two tests, which follow the issue's two inputs. Both fail on the RTL of 119bfee (release 1.9) in both grades and pass on the mended RTL (2fccb03).

The tests
---------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Test
     - Inputs
     - Checks
   * - idle_frame_marks
     - lost_count's flood (two 512-hit events at PEAK_THRESHOLD 1, then 1,400 frames alone with no hits, one every 230 ns), then both clocks run on and, 20 us after the last record, a paired event of 6 hits on one line, then a paired event of 14 hits (case idle_frame_marks).
     - STATUS 0x003C, EVENTS, UNPAIRED 1,400 and PARTIAL_HITS 1,400 after the flood. The 6-hit event's record exactly as the model gives it (6 hits, one track, 48 vote cycles), the later event's exactly, and every counter at the end, HITS_DROPPED 0 among them.
   * - idle_t0_places
     - Two 512-hit events at PEAK_THRESHOLD 8, then 16 frames alone with no hits (cam_frame high for 2 edges, low for 21) and 8 windows alone (512 rising edges each, pmt_frame low about 220 ns between them), which close while 16 wait, with both clocks running. 20 us after the 26th record, a paired event of 400 hits (four lines of 90 and 40 scattered), whose window ends before its frame (case idle_t0_places).
     - All 26 records, the 16 frames' exactly (no_window, no hits) and exactly 8 windows' in their place. STATUS 0x003C after 20 us, then the 400-hit event's record exactly as the model gives it (its own t0 of 1,167, not flagged no_t0, all 400 hits, four tracks), and every counter.

idle_frame_marks joins the run spi_mask,reset_counts,lost_count, which it follows on from the flood, and idle_t0_places the run stop_restart,counters_cut,reset_link_edge, in both grades. Both also join the gate-level runs with delays (26 bench tests).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Grade
     - Result
   * - tb20a-old-117, tb20a-old-130 (bench of the chip's sign-off)
     - 119bfee
     - both
     - idle_frame_marks and idle_t0_places fail, every other line passes (16 of 18 bench items)
   * - tb20a-r20-117, tb20a-r20-130 (bench of the chip's sign-off)
     - 119bfee with the event builder of 2fccb03
     - both
     - 18 of 18 bench items; the runs took 48 s (117.5 MHz) and 57 s (130 MHz), side by side on a loaded machine

The lines on the RTL of release 1.9, 117.5 MHz grade::

    BENCH FAIL at 1708054.9 ns: event record 807a 0b03 0103 0020 mismatch for trigger 1417 (case idle_frame_marks index 0, event 122): 3 track records, expected 1
    HITS_DROPPED: register 0x12 reads 0002, expected 0000
    BENCH FAIL at 1277363.8 ns: event record 811a 0000 6404 0c80 mismatch for trigger 48 (case idle_t0_places index 11, event 26): word 5 is 0003, expected 0001

The 6-hit event leaves with 4 hits (three tracks, 32 vote cycles) and two hits counted in HITS_DROPPED, and the 400-hit event leaves flagged no_t0 with t0 0 and all its hits, as the issue reported. The 130 MHz grade gives the same lines at 1,616,470.0 ns, 1,653,342.0 ns and 1,199,125.1 ns. lost_count passes in every one of these runs (1,402 records, 1,384 of them in place).

Power-up of the bench
---------------------

Sign-off's mutant run of the mended RTL failed before any mutant was judged, in both grades: its run without a mutant, reset_all from random start 11, saw out_valid high with a random word at the first out_clk edge after rst_n (``BENCH FAIL at 89.4 ns: out_valid fell inside a record``, early sign-off of r20-1 and r20-130-3). The register file's reset synchronizer had started low, so rst_n gave it no falling edge, and the registers behind it, out_valid among them, kept their random start in simulation, where silicon clears them by level. The same build failed 3 of 40 random starts that way (starts 1, 11 and 32); release 1.9's RTL had drawn starts that passed.
The first start_run of every bench run now pulses rst_n for 20 ns and lets core_clk run eight cycles before the reset that the test starts from, so that every synchronizer on core_clk has risen once and falls with rst_n (commit e804013). Synchronizers on cam_clk and pmt_clk rise only where those clocks run in that time.
A build of the bench with the same instrumented RTL as that mutant run and the changed testbench passed all 40 random starts of reset_all, and the runs from random starts 7 and 13 (mut-tb-1).

Weaknesses
----------

* idle_frame_marks goes on from lost_count's flood, after which lost_count has stopped cam_clk and pmt_clk; the test starts them again before its 20 us wait, where the issue's input keeps them running. It does not write the configuration again and relies on lost_count's. Run alone, it runs lost_count first.
* idle_t0_places's failure line names the first wrong track word (its z taken from t0 0); the flag and the t0 show only in the record words of the same line.
* The cases' figures differ from the issue's runs (the 6-hit event's t0 is 2,819, not 735, and the 400-hit event's 1,167, not 1,055), since the cases' samples are the generator's own.
* The issue's other instance of the cause, an end mark that enters after its frame has ended flagged end_lost, has no test of its own.
* The twelve runs take 42 to 57 s together, over sign-off's 40 s note.
