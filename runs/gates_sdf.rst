Gate-level runs with the layout's delays
========================================

The chip with the metal-only ECO and its four partitions were simulated as routed, with the delays of the final-1.3 layouts, at the slow corner (maximum delays) and the fast corner (minimum delays).
The method, the port windows and the pass rule are those of the specification (Specification, Gate-level simulation with delays).
Every run is judged by ``scripts/gates_sdf.py`` on four grounds: the testbench's own verdict, the outputs at their pins (no X after the first release of rst_n, link words and spi_miso inside their windows), the annotation of every delay file, and the report of every timing-check violation.

Inputs and runs
---------------

The inputs are the hand-off views of final-1.3 (``/var/cache/final13r-build/views/otb_chip_eco`` and ``.../track_engine``), which the clean release run rebuilds byte for byte under ``build/views``.
The runs used the working tree on commit 23cac63 with the uncommitted files of release 1.4 (the testbench's plusargs for the input windows and the link delay included).

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Folder
     - Content
   * - sdf-slow-1, sdf-fast-1
     - ``make gates-sdf-slow``, ``gates-sdf-fast`` with ``GATES_SDF_DIR``, ``SDF_CHIP_VIEWS`` and ``SDF_TE_VIEWS`` set to the folders above
     - /var/cache/h3-sdf/final13r (results kept in /var/cache/h3-sdf/run1-txt)
     - first runs, before the fixes below
   * - sdf-slow-2, sdf-fast-2
     - as sdf-slow-1
     - /var/cache/h3-sdf/final13r/slow, .../fast
     - the seven functional runs, reset_link and the scan run
   * - sdf-slow-3, sdf-fast-3
     - ``scripts/gates_sdf.py bench`` with the options of the make file, ``--test reset_core``
     - /var/cache/h3-sdf/final13r/slow/reset_core, .../fast/reset_core
     - reset_core, which the target runs beside reset_link
   * - sdf-bad-1 to sdf-bad-4
     - ``make gates-sdf-bad``
     - /var/cache/h3-sdf/final13r/bad
     - the bad delay files and judge inputs (tests/cases/gates_sdf), the last with the cases as committed
   * - sdf-slow-5, sdf-fast-5
     - ``make THREADS=2 gates-sdf`` on commit 5984758, ``SDF_CHIP_VIEWS`` and ``SDF_TE_VIEWS`` set to the views of final-1.5
     - /var/cache/h-tb-build/gates_sdf/slow, .../fast
     - the eight functional runs with reset_link, and the scan run, with the link sweep of release 1.6
   * - sdf-bad-7
     - ``make gates-sdf-bad`` on the same commit, after sdf-slow-5
     - /var/cache/h-tb-build/gates_sdf/bad
     - the bad inputs with link_clear
   * - sdf-clear-1 to sdf-clear-4
     - ``scripts/gates_sdf.py bench`` with the options of the make file, ``--test reset_link``, on link_clear's file with 2.0, 1.0, 0.5 and 0.75 ns in place of 4.0 ns
     - /var/cache/h-tb-build/exp/r-slow-clear2, -clear1, -clear05, -clear075
     - the time to spare on the clear path of the link pointers
   * - bench-6, eco-function-3, bench-130-1
     - the sign-off commands of ``make bench``, ``make bench-eco`` and ``make GRADE=130 bench-grade`` on the same commit, with ``-j 2`` or ``-j 1``
     - /var/cache/h-tb-build/ci
     - the testbench on the RTL
   * - mutants-5, eco-mutants-1, mutants-130-1
     - the sign-off command of ``make mutants``, and the same for otb_chip_eco and otb_chip_130, with ``-j 2`` or ``-j 1``
     - /var/cache/h-tb-build/ci
     - the mutants
   * - rs-random-2, rs-random-130-1
     - ``make VIEWS_THREADS=1 reset-sweeps-random`` with ``CHIP_VIEWS`` and ``TE_VIEWS`` set to the views of final-1.5, the ECO chip's and (with ``GRADE=130``) the grade's
     - /var/cache/h-tb-build/rs-random-2, .../rs-random-130-1
     - reset_spi and reset_link on the routed netlists from a random start

Release run
-----------

The runs of release 1.4 (final-1.4s) were made by make from a clean clone of commit d49d2e1 with an empty build folder of its own, on the hand-off views that the clean run final-1.4 made (``SDF_CHIP_VIEWS`` and ``SDF_TE_VIEWS`` set to its build/views folders), whose netlists are those of release 1.3 byte for byte.
``make gates-sdf-files`` wrote the delay files, ``make gates-sdf`` ran both corners side by side (sdf-slow-4 and sdf-fast-4, 16 minutes) and ``make gates-sdf-bad`` followed (sdf-bad-6).
Every run passed at both corners, and reset_link failed only as listed.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles (slow, fast)
     - Link words at the pin
     - Allowed first-stage violations (slow, fast)
     - Violations inside a reset (slow, fast)
     - Result
   * - workload
     - 50,380, 50,379
     - 336
     - 152, 56
     - 0, 0
     - pass
   * - stop_restart
     - 37,166, 37,159
     - 140
     - 68, 49
     - 0, 0
     - pass
   * - reset_cam
     - 28,000, 27,996
     - 96
     - 107, 33
     - 0, 0
     - pass
   * - reset_pmt
     - 28,000, 27,996
     - 96
     - 107, 33
     - 0, 0
     - pass
   * - reset_partition
     - 46,430, 46,422
     - 228
     - 108, 31
     - 0, 0
     - pass
   * - reset_all
     - 231,190, 231,136
     - 352
     - 768, 308
     - 90, 23
     - pass
   * - reset_spi
     - 211,163, 211,163
     - 0
     - 41, 2
     - 241, 79
     - pass
   * - reset_core
     - 40,172, 40,168
     - 128
     - 157, 40
     - 0, 4
     - pass
   * - reset_link
     - 187,014, 186,982
     - 530, 528
     - 504, 165
     - 47, 4
     - listed miss, failed only as listed at both corners
   * - scan
     - 
     - 
     - 0, 0
     - 
     - pass, four chains flushed and one pattern captured equal to the zero-delay run (0 of 1,986 bits differing in each chain)

No run had an X on an output after the first release of rst_n, a link word or spi_miso outside its window, or a violation outside the listed groups.
In sdf-bad-6 every bad input failed for its expected reason::

   slow_setup failed as it must: FAULT 75499.637 ns u_iter.u_sums.moment[14] (sg13g2_sdfrbpq_1) $setup limit 360 ps short by 68 ps
   fast_hold failed as it must: BENCH FAIL at 1757549.0 ns: no event record for trigger 0 (pacing) in 200000 cycles, 0 records received
   partition_setup failed as it must: BENCH FAIL at 1757549.0 ns: no event record for trigger 0 (pacing) in 200000 cycles, 0 records received
   partition_pin failed as it must: BENCH FAIL at 69993.8 ns: event record 8000 01ea 0942 0128 mismatch for trigger 0 ... word 14 is 000b, expected 000f
   output_pad failed as it must: link words late (6.0 ns) 92 0 FAIL
   second_stage failed as it must: FAULT 34694.264 ns u_clkrst.u_cam_frame_sync.q (sg13g2_sdfrbpq_1) $setup limit 328 ps short by 65 ps
   missing_file failed as it must: sdf-bad-missing: FAIL, missing build/gates_sdf/bad/missing.sdf
   judge_unresolved failed as it must: chip: wires unresolved 166 66 into bond pads FAIL
   judge_unlisted failed as it must: FAULT 200000.000 ns u_iter.rd_index[1] (sg13g2_slgcp_1) $setup limit 326 ps short by 31 ps

fast_hold and partition_setup fail on the testbench alone, because their paths end at SRAM pins, whose checks never report.
The judge's tables are in build/gates_sdf/slow and build/gates_sdf/fast of that clone, one file a run.

Runs of release 1.6
-------------------

Release 1.6 reran both corners on the hand-off views of final-1.5 (``/var/cache/final15-build/views/otb_chip_eco`` and ``.../track_engine``), whose netlists are those of release 1.3 byte for byte, with the link sweep described in Core resets over the output link.
``make gates-sdf`` ran both corners side by side at two threads each (sdf-slow-5 and sdf-fast-5, 15 minutes), and ``make gates-sdf-bad`` followed (sdf-bad-7).
Every run passed at both corners, reset_link included.
Every other run gave the figures of sdf-slow-4 and sdf-fast-4 in every column of the table above.

Annotation
----------

The router writes each file in under a minute.
Every cell entry found its instance and every path and check entry was applied, at both corners.

.. list-table::
   :header-rows: 1

   * - File (slow)
     - Cells
     - Paths
     - Checks
     - Wires applied
     - Wires not applied
   * - chip, after the partition cells and the 236 wires into partition pins are taken out
     - 39,051
     - 139,134
     - 94,771
     - 97,789
     - 66 into bond pads, 23 ending at chip ports
   * - each partition instance, with the chip's wires into its 59 pins added
     - 8,137
     - 34,432
     - 16,242
     - 21,171
     - none

The three chip SRAMs and the four of each partition are annotated in part, because their BIST clock paths have no arc in the files.
At the slow corner the simulator could not shift the delayed inputs of those same SRAMs for all their negative limits (3 and 4, reported as infeasible). No negative value was set to zero.
The timer reported 66 chip nets without parasitics, the pad-to-bond-pad connections, which have no wire in the layout.
A file written without the derate lines of the constraints is byte for byte the same, so the derates of sign-off are not in the runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Core cycles
     - Link words at the pin
     - Before release
     - First stages
     - Inside a reset
     - Other
     - Result
   * - workload
     - slow / fast
     - 50,380 / 50,379
     - 336 / 336
     - 227 / 14
     - 152 / 56
     - 0 / 0
     - 0 / 0
     - pass / pass
   * - stop_restart
     - slow / fast
     - 37,166 / 37,159
     - 140 / 140
     - 183 / 14
     - 68 / 49
     - 0 / 0
     - 0 / 0
     - pass / pass
   * - reset_cam
     - slow / fast
     - 28,000 / 27,996
     - 96 / 96
     - 183 / 14
     - 107 / 33
     - 0 / 0
     - 0 / 0
     - pass / pass
   * - reset_pmt
     - slow / fast
     - 28,000 / 27,996
     - 96 / 96
     - 183 / 14
     - 107 / 33
     - 0 / 0
     - 0 / 0
     - pass / pass
   * - reset_partition
     - slow / fast
     - 46,430 / 46,422
     - 228 / 228
     - 183 / 14
     - 108 / 31
     - 0 / 0
     - 0 / 0
     - pass / pass
   * - reset_all
     - slow / fast
     - 231,190 / 231,136
     - 352 / 352
     - 183 / 14
     - 768 / 308
     - 90 / 23
     - 0 / 0
     - pass / pass
   * - reset_spi
     - slow / fast
     - 211,163 / 211,163
     - 0 / 0
     - 183 / 14
     - 41 / 2
     - 241 / 79
     - 0 / 0
     - pass / pass
   * - reset_core (sdf-slow-3, sdf-fast-3)
     - slow / fast
     - 40,172 / 40,168
     - 128 / 128
     - 183 / 14
     - 157 / 40
     - 0 / 4
     - 0 / 0
     - pass / pass
   * - reset_link (sdf-slow-5, sdf-fast-5)
     - slow / fast
     - 155,276 / 155,242
     - 432 / 432
     - 183 / 14
     - 409 / 124
     - 50 / 4
     - 0 / 0
     - pass / pass

The violation columns count the timing-check reports of each run.
"Before release" are those before the first release of rst_n, while the netlist settles from X. "Inside a reset" are those from the assertion of a reset until 40 ns after its release.
Neither fails a run, and both are listed by instance in each run's ``.txt`` file.
Each workload run took under two minutes at four threads (102 s slow, 80 s fast), so the whole workload runs at both corners.

The scan run flushed each of the four chains (1,970, 1,981, 1,971 and 1,960 flops) with ones, zeros and alternating bits, with no mismatch and the same latencies as the zero-delay run of the same bench.
One pattern was then shifted in, captured and shifted out. All 1,986 bits of each chain equal the zero-delay run's, 332 of them X in both runs (captures from SRAM outputs and from state that no reset or chain sets).
scan_out never changed within 4.0 ns of a rising edge, and no timing check failed after the first shift of the longest chain.

First stages
~~~~~~~~~~~~

Violations on the listed stages over the seven functional runs that pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - Check
     - Slow
     - Fast
   * - u_pmt.u_fifo.g_write_sync[*].u_sync.stage1
     - setup
     - 679
     - 248
   * - u_pmt.u_fifo.g_read_sync[*].u_sync.stage1
     - setup
     - 566
     - 220
   * - u_hit.u_fifo.g_read_sync[*].u_sync.stage1
     - setup
     - 28
     - 17
   * - u_hit.u_fifo.g_write_sync[*].u_sync.stage1
     - setup
     - 24
     - 19
   * - u_spi.u_select_sync.stage1
     - setup
     - 17
     - 1
   * - u_spi.u_complete_sync.stage1
     - setup
     - 17
     - 4
   * - u_spi.u_request_sync.stage1
     - setup
     - 7
     - 1
   * - u_clkrst.u_cam_frame_sync.stage1, u_clkrst.u_pmt_frame_sync.stage1
     - setup
     - 1, 1
     - 1, 1
   * - u_hit.u_fifo.u_write_reset_sync.stage1
     - setup
     - 1
     - 0
   * - u_clkrst.u_core_sync.stage1 and stage2, u_clkrst.u_reg_sync.stage1 and stage2
     - recovery
     - 1 each
     - 0
   * - u_track2.u_reset.stage1 and stage2, u_track3.u_reset.stage1 and stage2
     - recovery
     - 2 each, 1 each
     - 0

Inside resets, the violations fall on the partitions' bank registers (250 slow, 82 fast), u_clkrst (22, 2), u_iter (21, 2), u_pmt (16, 8), u_event (9, 5), u_spi (6, 2), u_hit (6, 0) and u_out (1, 1).

Fixes between the first runs and the second
-------------------------------------------

sdf-slow-1 failed on 1,038 violations in the workload alone, such as::

    u_pmt.u_fifo.storage[7][24]  $setup  limit 315 ps  short by 47 ps
    u_pmt.rise_sample[1]         $setup  limit 316 ps  short by 46 ps

The timer gives these endpoints 13.9 ns and 1.5 ns of setup slack.
The violating input was the scan data pin: the kit's flip-flop models check SCD whether or not SCE selects it, and ``rise_sample[1]`` takes SCD from ``u_pmt.entry_high[1]``, a core_clk register, so SCD changes at core_clk edges against pmt_clk.
The functional runs now set the SCD checks to zero (21,296 in the chip's file, 2,672 in each partition's). The scan run keeps them.

The reset runs then failed on setup violations of ordinary registers at the moments of asynchronous reset assertions, such as 13 registers of u_track3 and u_iter within 0.3 ns at 17,342 ns in reset_spi.
An asynchronous assertion lands at any phase of the clocks, so the judge now lists those from the fall of a reset synchronizer's output until 40 ns after its rise.
reset_link failed on the testbench's link checks, which sample at core_clk's falling edge. The testbench now shifts those checks by the measured delay of out_clk behind core_clk (3.265 ns plus one period at the slow corner, 4.806 ns at the fast), and the scan run compares its flush with the zero-delay run instead of with a fixed latency.

.. list-table::
   :header-rows: 1

   * - Run
     - sdf-slow-1
     - sdf-slow-2
     - sdf-fast-1
     - sdf-fast-2
   * - workload, stop_restart, reset_cam, reset_pmt, reset_partition
     - pass
     - pass
     - pass
     - pass
   * - reset_all
     - FAIL (90 violations)
     - pass
     - FAIL (23)
     - pass
   * - reset_spi
     - FAIL (241)
     - pass
     - FAIL (79)
     - pass
   * - reset_link
     - FAIL
     - FAIL
     - FAIL
     - FAIL
   * - scan
     - FAIL
     - pass
     - FAIL
     - pass

Bad inputs
----------

Each bad delay file and each bad report must fail for its own reason, which ``make gates-sdf-bad`` checks in the run's output.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Result
   * - slow_setup
     - sdf-bad-4
     - fails on ``u_iter.u_sums.moment[14]  $setup  limit 360 ps  short by 68 ps``
   * - fast_hold
     - sdf-bad-4
     - fails in the testbench, ``no event record for trigger 0 (pacing) in 200000 cycles, 0 records received``, with no timing check reported
   * - partition_setup
     - sdf-bad-4 (first seen in sdf-badpar-2)
     - fails in the testbench as fast_hold. The delay of 9 ns moves the data by a whole cycle, so no window check sees it
   * - partition_pin
     - sdf-bad-4
     - fails in the testbench, ``event record ... mismatch for trigger 0 ...: word 14 is 000b, expected 000f``
   * - output_pad
     - sdf-bad-4
     - fails on 92 link words late at the pin
   * - second_stage
     - sdf-bad-4
     - fails on ``u_clkrst.u_cam_frame_sync.q  $setup  limit 328 ps  short by 65 ps``
   * - missing_file
     - sdf-bad-4
     - fails, ``FAIL, missing .../bad/missing.sdf``
   * - judge_unresolved, judge_unlisted
     - sdf-bad-5
     - fail on ``chip: wires unresolved  166  66 into bond pads`` and on ``FAULT 200000.000 ns u_iter.rd_index[1] ... $setup``
   * - link_clear
     - sdf-bad-7
     - fails reset_link on words left 8.5 ns after the reset started (Core resets over the output link)

In sdf-bad-7 all ten cases failed for their expected reasons, with the messages of sdf-bad-6 for the nine earlier ones.
sdf-bad-4 stopped at judge_unresolved, which failed on a missing ``--work`` option and not on its input, and the target reported it so.
After the fix, sdf-bad-5 ran the target's two judge commands alone.

sdf-bad-1 reported every case as failing, but each had failed on a malformed command line.
The target now requires each case's expected reason in its output.
In sdf-bad-2 and sdf-bad-3 two first choices passed and were replaced: zeroing the hold buffers into ``B_DIN[21]`` of ``u_pmt.u_window.u_macro`` (the data does not change at a write edge in the workload), and 3.0 ns on the read-modify-write path into ``B_DIN`` of a vote SRAM of ``u_track2``.
No SRAM timing check reported in any run, good or bad, even in fast_hold, where a byte mask changed 0.2 ns inside the SRAM's 0.35 ns hold window and broke the votes.
The setup and hold at the SRAM pins therefore rest on sign-off alone.
The sdf-badpar runs are the same cases run side by side by hand with ``scripts/gates_sdf.py bench`` (folder /var/cache/h3-sdf/final13r/badpar), to have their results before the sequential target reached them.

Core resets over the output link
--------------------------------

reset_link starts a core reset in each cycle of the words of one event on the link.
Each reset's first core edge is placed from a point that the testbench sees on the pins (the end of the PMT window, the first word of the event or the first word of its event record), and the SPI write that starts the reset is held and released 2.5 core cycles before that edge.
Up to release 1.5 the sweep placed its nearest resets 3 cycles after a record's first word.
With the layout's delays that word reaches its pin 11.267 ns after its launch edge at the slow corner and 4.569 ns after it at the fast corner (sdf-slow-5, sdf-fast-5), while the release for 3 cycles falls 4.255 ns after the edge.
sdf-slow-4 and sdf-fast-4 therefore released those two writes 7.0 and 0.3 ns late::

    BENCH FAIL at 428136.6 ns: held write released 7.0 ns late
    BENCH FAIL at 431847.7 ns: core reset at 428150.9 ns on the link: word 2 left 8.5 ns after the reset started
    BENCH FAIL at 1263666.1 ns: the link sweep missed a cycle of word 1

At the slow corner the late release put the reset a cycle after the one aimed at, so word 2 left after it and the second cycle of word 1 was never hit.
These failures were the testbench's, and reset_link was a listed miss.

The testbench now takes that delay from its reference event and places resets from a word only from the first offset whose release comes after the word is seen: 3 cycles on the RTL, 4 at both corners of both grades.
The cycles before that offset are chased from an earlier anchor, as the first cycles of each record already were, those of the first record from the end of the PMT window (1,399 cycles ahead) and those of the event record from the event's first word (536 cycles ahead).
A record's first word moves by a cycle or an out_clk period against these anchors from one event to the next.
Each try therefore aims at the first required cycle still missing, at the offset where the record's first word lay in the last try that saw it, with the offset kept apart by the parity of the anchor's first core edge, because words leave only at every other core edge.
A try that sees no word before its reset moves that offset on by an out_clk period.
The chase stops after 24 tries, and the first cycle of a record's first word is tried for in the first 12 only.
A word's launch edge is now the core edge nearest to its pin time less out_clk's delay.
Before, it was the pin time less that delay, which lies 0.5 ns ahead of the edge at the slow corner and would have moved every case by a cycle had out_valid reached its pin after out_clk.

The checks are those of release 1.5.
No word may leave after the reset's first core edge, and out_valid may not fall before it.
Both cycles of words 0 to 2, of the last two track words and of the words of the event record must be hit, except the first cycle of each record's first word and of the word after the event record's first.
A hit is counted from the words seen at the pins against the reset's edge, not from the cycle aimed at, so a missed try never counts, and a release that comes late still fails the run.

.. list-table::
   :header-rows: 1

   * - reset_link
     - sdf-slow-4
     - sdf-slow-5
     - sdf-fast-4
     - sdf-fast-5
   * - result
     - FAIL, listed miss
     - pass
     - FAIL, listed miss
     - pass
   * - held writes released late
     - 2 (7.0 ns)
     - 0
     - 2 (0.3 ns)
     - 0
   * - words left after the reset
     - 2
     - 0
     - 0
     - 0
   * - cycles missed
     - second of word 1
     - none
     - none
     - none
   * - resets in the sweep (chased)
     - 30 (16)
     - 21 (9)
     - 30 (16)
     - 21 (9)
   * - core cycles
     - 187,014
     - 155,276
     - 186,982
     - 155,242

The hits by word (first cycle/second cycle) were ``0:1/1 1:1/1 2:1/1 10:1/1 11:1/1 12:1/2 13:0/1 14:1/2 15:1/1`` at both corners, with 2 resets on an idle link.
The chase took 9 tries at each corner for the two records together.
On the RTL the sweep places the same 14 resets from words as before and chases the same cycles, in 6 tries where release 1.5 took 19 (bench-6, eco-function-3), and in 11 where it took 18 at the 130 MHz grade's period (bench-130-1).
These runs are the sign-off command's, and they pass as in release 1.5, with the same coverage: the ECO chip and the 130 MHz grade pass, and the frozen chip is open on reset_spi alone.
Its mutants of the ECO chip and of the grade were caught as in release 1.5, 27 of 30 and 18 of 20 control mutants (eco-mutants-1, mutants-130-1).
The reset sweeps on the routed netlists of final-1.5 from a random start passed at both grades, with 38 resets in each link sweep (rs-random-2, rs-random-130-1).

Clear path of the link pointers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears ``u_out.read_pointer`` and ``u_out.published_pointer``, and out_valid takes the new empty FIFO at the next falling edge of out_clk.
When the reset's edge is the core edge before that falling edge, the clear has one core cycle to reach out_valid's D pin through the pointers' clear arcs, which no timing run of the project checks (the 130 MHz grade fails there, runs record Gate-level runs with the layout's delays, 130 MHz grade).
link_clear adds 4.0 ns to those twelve clear arcs in the slow chip file, and sdf-bad-7 failed reset_link on it with words left one core cycle after the reset::

    BENCH FAIL at 457854.2 ns: core reset at 454157.4 ns on the link: word 3 left 8.5 ns after the reset started
    BENCH FAIL at 510105.6 ns: core reset at 506408.8 ns on the link: word 11 left 8.5 ns after the reset started
    BENCH FAIL at 675829.4 ns: core reset at 672132.6 ns on the link: word 15 left 8.5 ns after the reset started

These are the cases whose reset edge falls in the second cycle of a word with another word behind it, as in the 130 MHz grade, and all 12 messages up to the run's stop were of this kind.
No timing check outside the listed groups reported.

sdf-clear-1 to sdf-clear-4 put 2.0, 1.0, 0.5 and 0.75 ns on the same arcs.
With 2.0 ns reset_link failed as with 4.0 ns.
With 1.0 ns it failed on late words and also on words from the wrong FIFO entry::

    BENCH FAIL at 510105.6 ns: core reset at 506408.8 ns on the link: word 11 is 6220, expected 6226
    BENCH FAIL at 562391.1 ns: core reset at 558694.3 ns on the link: word 12 is 4026, expected 8000

With 0.5 and 0.75 ns reset_link passed.
At the slow corner the released chip therefore has between 0.75 and 1.0 ns to spare on the clear path of the link pointers.
No timing run of the project checks this path, so that margin rests on these runs.

Not checked
-----------

A violating first stage resolves the same way every time, so the crossings are shown working for that resolution only.
The chip's wires into the partition pins were moved by script and shown to matter by partition_pin, but were not compared with the timer's paths.
The model arcs of each cell type were not compared one by one with the annotated arcs. The annotation counts above are the check.
The spi_cs_n phase against core_clk was not swept.
The resets placed from a word assume that out_valid rises at its pin as long after every launch as in the reference event. A later rise fails the run on a late release.
The chase rests on how the events fall against their anchors. A layout whose events scatter more could need more than its 24 tries, and the run would then fail on a missed cycle.

Release 1.8
-----------

``make gates-sdf`` on the hand-off views of release 1.8's product (layout r18-8) and ``make GRADE=130 gates-sdf`` on the grade's (layout r18-130-9), 13 bench runs and one scan pattern at each corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - sdf-slow-r18-1, sdf-fast-r18-1
     - product: 12 of 13 bench runs pass at the slow corner and 11 at the fast corner; workload (fast), reset_offer (fast) and reset_all (slow) fail only on 1 to 11 setup reports at the first stages of the receivers' new frame and window state synchronizers; the fast scan passes, the slow scan reads 30 bits of chain 1 wrong after 19 setup reports at its capture edge (u_track1's bank words, u_out's entries 6 and 7, up to 83 ps short)
   * - sdf-slow-r18-2, sdf-fast-r18-2
     - the three bench runs again with those first stages listed in the judge (scripts/gates_sdf.py, FIRST_STAGES): all pass; the slow scan fails as before, the fast scan passes
   * - sdf-slow-130-r18-1, sdf-fast-130-r18-1
     - grade: every run passes at the fast corner, the scan included, with the new first stages listed; at the slow corner rst_n_link fails on the rst_n race of Design review A1 (out_data changes 0.357 ns before the receiver's edge) and the scan reads 147 bits of chains 1 and 3 wrong; the other 12 bench runs pass

The earlier views of layout r18-4, whose event store loaded its write data at every edge, gave 198 setup reports on write_data in sdf-slow-workload (runs record RTL faults of release 1.8).
The gate-level runs with delays do not include the tests of release 1.8's faults. The typical corner and glitch power were not run on release 1.8's views.

Release 1.9
-----------

``make gates-sdf`` on the hand-off views of release 1.9's product (layout r19-1) and ``make GRADE=130 gates-sdf`` on the grade's (layout r19-130-2), in the development build folder at commit fc9cd1d, whose layouts a clean clone rebuilt byte for byte. The runs now take 24 bench tests, the seven fault tests of release 1.8 and the four of release 1.9 among them, and one scan pattern at each corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - sdf-fast-r19-0, sdf-fast-130-r19-0
     - every fast run failed on the judge's count of delays that the simulator clamps (2 in the product, on the min arcs of an xnor2 of the line sums, -0.0013 ns; an a221oi in the grade, -0.0047 ns), with the testbench passing; stopped after five tests
   * - sdf-slow-r19-1, sdf-fast-r19-1
     - product, after the negative delays move past their cells (scripts/sdf_edit.py negative, commit 3fd42cd): slow, 23 of 24 bench runs pass and the scan passes; fast, all 24 pass and the scan fails on chain 3's output leaving X one shift earlier than in the zero-delay reference (cycle 2,003 against 2,004), with every flushed and captured bit matching
   * - sdf-slow-130-r19-1, sdf-fast-130-r19-1
     - grade: slow, 23 of 24 pass, rst_n_link among them, and the scan reads 420 bits of chain 3 wrong after setup reports at the capture edge up to 86 ps short (u_iter's exchange and index registers); fast, 22 of 24 pass, the scan passes, and rst_n_link fails on the rst_n race of Design review A1 (out_data changes 0.084 ns before the receiver's edge)

reset_link_fall fails in the product's slow run and in both of the grade's runs: the testbench's held write of RESET_CONTROL is released 5.9 ns (product, slow), 6.1 ns (grade, slow) or 0.2 ns (grade, fast) after the time that the test set from the link's words, the core reset starts an edge late, and one word more leaves::

    BENCH FAIL at 86246.2 ns: held write released 5.9 ns late
    BENCH FAIL at 89958.4 ns: reset_link_fall: core reset 3 core periods after the launch of the first word of the track record, at an edge where out_clk rises: 3 words on the link, expected 2

The test passes on the RTL in both grades. Whether the test's placement of the reset from the words at the pins or the layout's delay is at fault was not found (signoff/pending, gates_sdf_reset_link_fall).
frame_numbers, window_numbers, lost_count and partial_count pass at both corners in both grades.
The typical corner and glitch power were not run on release 1.9's views.

Release 1.10
------------

``make gates-sdf`` on the hand-off views of release 1.10's product (layout r20-1) in the development build folder at commit d2b887a, where the bench did not yet hold the two tests of release 1.10, and those two tests alone (``SDF_TESTS="idle_frame_marks idle_t0_places"``) at commit b8901bc, whose bench also holds the power-up of release 1.10 (runs record Tests of release 1.10). The layout was made again at b8901bc byte for byte.
The 130 MHz grade's runs were not made on its layout of release 1.10 (r20-130-6).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - sdf-slow-r20-1
     - 23 of 24 bench runs pass, reset_link_fall fails (held write released 5.8 ns late, as at release 1.9); idle_frame_marks and idle_t0_places pass; the scan fails on chain 0's output leaving X one shift earlier than in the zero-delay reference (first known bit at shift 2,007 against 2,008), with every flushed and captured bit of the four chains matching
   * - sdf-fast-r20-1
     - all 24 bench runs pass; idle_frame_marks and idle_t0_places pass; the scan fails as at the slow corner, on chain 0

The scan's early X moved from chain 3 (release 1.9's fast run) to chain 0 and now shows at both corners. Its cause was not found (signoff/pending, gates_sdf_scan).
The typical corner and glitch power were not run on release 1.10's views.

Release 1.11
------------

``make gates-sdf`` on the hand-off views of release 1.11's product (layout r21-2) in the clean clone of final-1.11 at commit d4ebdfb, and ``make GRADE=130 gates-sdf`` on those of the 130 MHz grade (layout r21-130-1, views made in the development build folder at b1dbe0f) with the testbench and the 27 tests of d3f8871, whose testbench equals d4ebdfb's; the grade's layout was made again at d4ebdfb byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - sdf-slow-r21-2
     - 26 of 27 bench runs pass. reset_link_fall fails (held write released 6.2 ns late, one word more on the link than the test expects). The scan fails on the captured pattern: 380, 388 and 1 bits of chains 0, 2 and 3 differ from the zero-delay reference, while every flushed bit matches
   * - sdf-fast-r21-2
     - 26 of 27 bench runs pass, reset_link_fall fails (its check of the held write reports it released 0.0 ns late, and the core reset then lets one word more leave); the scan passes
   * - sdf-slow-130-r21-1
     - 25 of 27 bench runs pass. reset_link_fall fails (held write released 6.6 ns late, one word more on the link than the test expects), and link_release fails five times on out_clk rising 92.304 ns (six core periods) after its last rise while the link is watched. The scan fails on chain 1's output leaving X one shift earlier than in the zero-delay reference (first known bit at shift 2,008 against 2,009), with every flushed and captured bit of the four chains matching
   * - sdf-fast-130-r21-1
     - 26 of 27 bench runs pass, reset_link_fall fails as at the slow corner; the scan fails as at the slow corner, on chain 1

In the grade, flood_late_frame, rst_n_link and every other test pass at both corners; rst_n_link, which failed at the fast corner on release 1.9's layout, passes on this one. link_release passed on release 1.9's grade layout, and the cause of its failure here was not found (signoff/pending, gates_sdf_link_release_130). In the product, flood_late_frame and every test but reset_link_fall pass at both corners; the scan's capture misses at the slow corner are new on this layout (release 1.10's product failed on chain 0's early X instead) and their cause was not found (signoff/pending, gates_sdf_scan). The typical corner and glitch power were not run on release 1.11's views.


Release 1.12
------------

``make views`` and ``make gates-sdf``, then the same for the 130 MHz grade (``GRADE=130``), in a scratch build folder at commit e29762f, on layouts r22-1 and r22-130-1, whose final DEFs and netlists equal those of the clean release run (final-1.12) byte for byte; the testbench and the 27 tests are release 1.11's. Every cell and signal wire is as on release 1.11's layouts, and the supply ring moved by 1 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - sdf-slow-r22-1
     - 26 of 27 bench runs pass; reset_link_fall fails (held write released 6.2 ns late); the scan fails on the captured pattern with 380, 388 and 1 bits of chains 0, 2 and 3 unlike the zero-delay reference, every flushed bit matching
   * - sdf-fast-r22-1
     - 26 of 27 bench runs pass, reset_link_fall fails (released 0.0 ns late at the printed digits); the scan passes
   * - sdf-slow-130-r22-1
     - 25 of 27 bench runs pass. reset_link_fall fails (held write released 6.6 ns late), and link_release fails five times on out_clk rising 92.304 ns after its last rise while the link is watched, and on one timing-check miss outside the listed first stages: ``u_clkrst.u_cam_sync.stage2`` setup 15 ps short at 557,870.527 ns. The scan fails on chain 1's output leaving X one shift early (first known bit at shift 2,008 against 2,009), every flushed and captured bit matching
   * - sdf-fast-130-r22-1
     - 26 of 27 bench runs pass, reset_link_fall fails (0.4 ns late); the scan fails as at the slow corner, on chain 1

Every result is release 1.11's (sdf-slow-r21-2 to sdf-fast-130-r21-1) at the figures that record gives. Its record of the grade's slow link_release run gives the five out_clk periods and not the timing-check lines, so whether that run had the same miss at the camera domain's reset synchronizer is not known. The causes were not found (signoff/pending). The typical corner and glitch power were not run on release 1.12's views.
