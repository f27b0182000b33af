Tests of release 1.8
====================

Release 1.8 mends five faults of the RTL of release 1.7: the pairing of triggers after the release of a link reset, triggers and t0s lost when their queues are full, a frame whose end mark was lost holding every later record, EVENTS and TRACKS counting records that a core reset cuts, and the output registers reading the core reset's request at the edge that clocks them.
The chip's testbench gains one test for each. Every test fails on the RTL of 9568c4d in both grades and passes on the mended RTL.

The tests
---------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Test
     - Inputs
     - Checks
   * - link_release
     - A lone frame of 5 hits or a lone window (case link_release), with cam_clk and pmt_clk running, rising at a set time after spi_cs_n rises on a write of RESET_CONTROL (cam reset 0x0002 and core reset 0x0001 for the frame, pmt reset 0x0004 for the window) or after rst_n rises. Then four events about 10 us apart: two paired events of 13 hits, a window alone and a frame alone of 11 hits. 13 cases.
     - The words on the link equal the model's for one of two outcomes: the lone trigger ignored on both sides (no record, UNPAIRED 2) or taken on both (its own record first, UNPAIRED 3). Every later event carries its own hits, t0 and number.
   * - trigger_queue
     - A long event of 512 hits on eight lines (eight tracks, about 140 us in the engines) and a paired event of 5 hits that waits in the other half of the event store, with PEAK_THRESHOLD 8 (case trigger_queue). Behind them, in three cases after rst_n: ten frames with no hits, cam_frame high for 2 edges; nine windows alone 10.44 us apart; ten paired events of 1 or 2 hits.
     - Every trigger gives its record in trigger order within 250 us of the last trigger. The frames' records are exact. The windows' and short events' records may have dropped hits, end_lost, and no_t0 with t0 0, and are exact otherwise. The counters agree, HITS_DROPPED after one more paired event whose end mark brings the running count.
   * - end_mark_lost
     - The same long and short events, a lone frame of 15 hits that fills the hit FIFO, a lone frame of 3 hits whose hits are dropped and whose end mark is lost, with cam_clk stopped after its four trailing edges, then two windows alone.
     - All six records leave within 250 us of the last window, the 3-hit frame's flagged end_lost with no hits. A later paired event follows, and HITS_DROPPED reads 3.
   * - reset_link_fall
     - A core reset started at each core edge from 3 to 9 core periods after the launch of a track record's first word, and from 3 to 7 after the event record's first word (case resets, trigger 0, one track), 12 cases.
     - A word due at the very edge where the reset starts, where out_clk falls, leaves whole, as it does from the synthesized netlist. No word due at a later edge leaves. At an edge where out_clk rises, the word on the pins is the last.
   * - reset_counts
     - An event of three tracks (case workload, trigger 3) cut by a core reset at the rising edge of out_clk inside word 5 of its first track record, word 5 of its second (placed from that record's first word), and word 1 of its event record, then the event whole. COUNTER_CLEAR before each.
     - EVENTS and TRACKS equal the event and track records that left the pins whole: 0 and 0, 0 and 1, 0 and 3, then 1 and 3.

The release point of link_release lies a quarter core period after a core edge, and the lone trigger's pin rises 2.0 ns after an edge of its own clock, which the bench moves by a short stop of that clock between frames.
The rises are given in core periods, because the window in which the two sides disagreed lies at the same core periods in both grades (sweeps at 1 ns steps on 9568c4d, at the phases above):

.. list-table::
   :header-rows: 1

   * - Lone trigger
     - 8.51 ns
     - 7.692 ns
     - Core periods
     - Tested at
   * - frame after a cam or core reset
     - 237 to 249 ns
     - 214 to 227 ns
     - 27.9 to 29.3
     - 28.25, 28.75, 30.5 (cam); 28.5 (core)
   * - window after a pmt or core reset
     - 237 to 269 ns
     - 214 to 247 ns
     - 27.9 to 31.6
     - 28.5, 31.0, 33.5
   * - frame after rst_n
     - 109 to 121 ns
     - 99 to 112 ns
     - 12.9 to 14.2
     - 13.25, 13.75, 16.0
   * - window after rst_n
     - 109 to 141 ns
     - 99 to 132 ns
     - 12.9 to 16.6
     - 13.5, 16.0, 19.0

The last rise of each row lies after the window, where both sides took the trigger on 9568c4d.

The runs
--------

Each test is joined to a line of the bench in design.json and designs/otb_chip_130.json:

.. code-block:: text

   +test=reset_partition,rst_n_link,reset_link_fall
   +test=review_no_crossing,end_mark_lost
   +test=overflow,trigger_queue
   +test=spi_mask,reset_counts
   +test=corners,link_release

The new tests add about 2.7 ms of simulated time to the bench (link_release 0.91 ms, trigger_queue 0.75 ms, reset_link_fall 0.44 ms, reset_counts 0.32 ms, end_mark_lost 0.25 ms on the mended RTL).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Run
     - RTL and grade
     - Outcome
   * - tb18-rtl17-2
     - 9568c4d, 8.51 ns
     - the five lines with new tests fail, the other seven pass
   * - tb18-rtl17-130-2
     - 9568c4d, 7.692 ns
     - the same
   * - tb18-r18-1
     - rtl/ of branch r18 (e13e5aa), 8.51 ns
     - every run passes; coverage passes
   * - tb18-r18-130-1
     - rtl/ of branch r18 (e13e5aa), 7.692 ns
     - every run passes; coverage passes

On 9568c4d each test fails on the fault that it tests (lines from tb18-rtl17-2; the grade's lines are alike at its own times):

.. code-block:: text

   link_release, lone frame rising 240.4 ns after spi_cs_n rises on a cam reset: the later events are shifted or a
     record is missing: 40 words and UNPAIRED 3, where the lone trigger ignored gives 40 words and UNPAIRED 2, taken 44 and 3;
     received [event 0 flags 02 t0 0 hits 13 tracks 0] [event 1 flags 00 t0 1199 hits 13 tracks 1] ...
   link_release: lone frame after a cam reset, rising at 240.4 244.7 259.6 ns: !!+
   link_release: lone window after a pmt reset, rising at 242.5 263.8 285.1 ns: !!+
   link_release: lone frame after rst_n, rising at 112.8 117.0 136.2 ns: !!+
   link_release: lone window after rst_n, rising at 114.9 136.2 161.7 ns: !!+
   ten frames behind a long event: 6 of 12 triggers gave no record 250 us after the last was sent (events 6 7 8 9 10 11), STATUS 003c
   ten frames behind a long event: event numbers with the later event: 0 1 2 3 4 5 12
   nine windows behind a long event: 5 of 11 triggers gave no record 250 us after the last was sent (events 6 7 8 9 10), STATUS 003c
   ten short events behind a long event: 6 of 12 triggers gave no record 250 us after the last was sent (events 6 7 8 9 10 11), STATUS 003c
   a frame that lost its end mark: 3 of 6 triggers gave no record 250 us after the last was sent (events 3 4 5), STATUS 003c
   a frame that lost its end mark: the record of event 3 left only after the later event
   reset_link_fall: core reset 4 core periods after the launch of the first word of the track record, at an edge where
     out_clk falls with a word due: 2 words on the link, expected 3 (word 2 was due at that edge, and the synthesized
     netlist sends it whole)
   reset_counts: core reset aimed at word 5 on the pins: 6 of 40 words left, so 0 track records and 0 event records
     were sent whole, but TRACKS reads 1 and EVENTS 0

The frame case of trigger_queue also reads PARTIAL_HITS 4 for 10 frames, and the short events' case HITS_DROPPED 9 with no record that lost a hit, since the lost triggers' end marks are never taken.
Four of the nine windows gave records on 9568c4d. The windows are 10.44 us apart from rise to rise, to within a pmt_clk period.
On the mended RTL every lone trigger that rises inside the window is ignored on both sides (``--+`` in each row), and reset_link_fall leaves words ``t3:2 t4:3 t5:3 t6:4 t7:4 t8:5 t9:5 e3:14 e4:15 e5:15 e6:16 e7:16``.

What is not checked
-------------------

* No case closes a 17th trigger while 16 wait, so the record that stands for a trigger the queue could not hold (no_frame and no_window together) is not reached.
* The windows and short events behind the long event accept no_t0 with t0 0 on any of them, not only on those whose t0 the queue of four could not hold.
* reset_link_fall and reset_counts run on the RTL here. That the synthesized netlist sends the word due at a falling edge is checked only where the gate-level runs repeat the bench.
* The bench's runs now take more than 40 s of processor time in all, which the sign-off notes as slow for the gate-level and mutant runs. The runs of release 1.8 also hold counters_cut and reset_link_edge, which test the same two faults as reset_counts and reset_link_fall.
