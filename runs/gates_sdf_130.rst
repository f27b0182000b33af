Gate-level runs with the layout's delays, 130 MHz grade
=======================================================

The chip of the 130 MHz grade (otb_chip_130, no metal-only ECO) and its four partitions (track_engine_130) were simulated as routed, with the delays of their layouts, at the slow corner (maximum delays) and the fast corner (minimum delays), and the workload's power was taken with and without the typical delays.
The method, the port windows and the pass rule are those of the released grade (Specification, Gate-level simulation with delays), with core_clk at 7.692 ns.
The judge and its listed groups are unchanged.

Inputs and runs
---------------

The inputs are the grade's hand-off views (build/views_130/otb_chip and build/views_130/track_engine, made on commit c4167cb).
The make runs used the branch sdf130, with ``GRADE=130`` and a build folder of their own that held only the copied views at the start.
As in the released grade, the timer reported 66 chip nets without parasitics when it wrote the delay files (sdf-files-130-1), the pad-to-bond-pad connections.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Content
   * - sdf-files-130-1
     - ``make GRADE=130 -j3 gates-sdf-files``
     - delay files of the slow, fast and typical corners, in under a minute
   * - sdf-slow-130-1, sdf-fast-130-1
     - ``make GRADE=130 THREADS=2 gates-sdf``
     - the seven functional runs, reset_core, reset_link and the scan run at both corners side by side (16 minutes)
   * - sdf-probe-130-1
     - the simulation of sdf-slow-130-1's reset_link again, with a bound module that prints the link's pointers, resets and clocks around three of its failures
     - cause of the reset_link failures at the slow corner
   * - sdf-bad-130-1, sdf-bad-130-2
     - ``make GRADE=130 gates-sdf-bad``
     - the bad delay files and judge inputs, the second after the second_stage delay was moved
   * - sdf-stage-130-1
     - second_stage alone with 7.03 ns, by ``scripts/gates_sdf.py bench`` with the target's options, and the 7.1 ns file again with a bound module that prints both stages and their clock
     - the window of the second stage's check
   * - sdf-typ-130-1
     - ``make GRADE=130 gates-sdf-typ``
     - workload at the typical corner with the chip's activity
   * - sdf-slow-130-2, sdf-fast-130-2
     - ``make GRADE=130 THREADS=2 gates-sdf`` on commit 5984758, with ``SDF_CHIP_VIEWS`` and ``SDF_TE_VIEWS`` set to the grade's views of final-1.5 (/var/cache/final15-build/views_130)
     - the eight functional runs with reset_link, and the scan run, with the link sweep of release 1.6 (15 minutes)
   * - sdf-bad-130-3
     - ``make GRADE=130 THREADS=2 gates-sdf-bad`` on the same commit, after sdf-slow-130-2
     - the bad inputs with link_clear
   * - sdf-typ-130-2
     - ``make GRADE=130 THREADS=1 gates-sdf-typ`` on commit f9262b0 with the three-hour limit, on the views of final-1.5
     - workload at the typical corner with the chip's activity
   * - zero-power-130-1, glitch-power-130-1
     - ``make GRADE=130 -j2 glitch-power``
     - workload without and with the typical delays, and the power of each
   * - glitch-power-bad-130-1
     - ``make GRADE=130 glitch-power-bad``
     - the four bad activity files
   * - timer-130-1, timer-130-2
     - the timer on the grade's views with the functional constraints less their case analysis, slow and fast
     - paths of the bad delay files (timer-130-1), and the core reset's path through the clear arcs of the link pointers (timer-130-2, slow, with the released chip beside it)

Results
-------

Every functional run, reset_core and the scan run passed at both corners.
Every cell entry found its instance and every path and check entry was applied, at both corners.
The chip's file has 39,665 cells, 141,024 paths and 94,788 checks, with 98,738 of its 98,827 wires applied and the 66 into bond pads and 23 at chip ports left. Each partition's file has 8,817 cells, 35,536 paths and 16,242 checks at the slow corner (16,246 at the fast), with all 22,350 wires applied.
In sdf-slow-130-1 and sdf-fast-130-1 reset_link failed only as listed at the fast corner, and otherwise at the slow corner.
With the link sweep of release 1.6 it passes at the fast corner and fails at the slow corner on the chip alone (sdf-slow-130-2, sdf-fast-130-2, see Core reset on the output link).

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles (slow, fast)
     - Link words at the pin
     - Before release
     - First stages
     - Inside a reset
     - Other
     - Result
   * - workload
     - 51,201 / 51,200
     - 336 / 336
     - 119 / 8
     - 174 / 56
     - 0 / 0
     - 0 / 0
     - pass / pass
   * - stop_restart
     - 38,620 / 38,613
     - 140 / 140
     - 118 / 8
     - 93 / 27
     - 0 / 0
     - 0 / 0
     - pass / pass
   * - reset_cam
     - 29,650 / 29,644
     - 96 / 96
     - 118 / 8
     - 123 / 30
     - 0 / 0
     - 0 / 0
     - pass / pass
   * - reset_pmt
     - 29,650 / 29,644
     - 96 / 96
     - 118 / 8
     - 123 / 30
     - 0 / 0
     - 0 / 0
     - pass / pass
   * - reset_partition
     - 48,370 / 48,362
     - 228 / 228
     - 118 / 8
     - 177 / 56
     - 0 / 0
     - 0 / 0
     - pass / pass
   * - reset_all
     - 248,104 / 248,064
     - 352 / 352
     - 118 / 8
     - 813 / 290
     - 100 / 53
     - 0 / 0
     - pass / pass
   * - reset_spi
     - 233,619 / 233,619
     - 0 / 0
     - 118 / 8
     - 41 / 9
     - 246 / 133
     - 0 / 0
     - pass / pass
   * - reset_core
     - 42,508 / 42,500
     - 128 / 128
     - 118 / 8
     - 176 / 50
     - 7 / 0
     - 0 / 0
     - pass / pass
   * - reset_link (sdf-slow-130-2, sdf-fast-130-2)
     - stopped at 12 errors / 174,604
     - 305 / 457
     - 118 / 8
     - 462 / 174
     - 44 / 1
     - 0 / 0
     - FAIL, one word more after a core reset / pass
   * - scan
     -
     -
     - 0 / 0
     - 0 / 0
     -
     - 0 / 0
     - pass / pass

The columns are those of the released record (Gate-level runs with the layout's delays, Results), from sdf-slow-130-1 and sdf-fast-130-1.
sdf-slow-130-2 and sdf-fast-130-2 gave the same figures for every other run.
No run had an X on an output after the first release of rst_n, or a link word or spi_miso outside its window.
The workload took 101 s at the slow corner and 92 s at the fast one, at two threads.
The scan run flushed the four chains (1,970, 1,960, 1,974 and 1,979 flops) with no mismatch, and all 1,984 bits of each chain's pattern equal the zero-delay run's (134, 126, 128 and 64 of them X in both).

out_clk rose at its pin 4.207 ns after the last core_clk edge in sdf-slow-130-1's workload and 4.942 ns in sdf-fast-130-1's, so the runs count one whole period at the slow corner (11.899 ns in all) and none at the fast one, as the released grade does.

Every violation fell in the listed groups, whose patterns name the RTL's synchronizer stages and so hold for both grades' netlists.
Three stages reported in the grade that did not in release 1.4, each for the reason of its group: ``u_pmt.u_fifo.u_write_reset_sync.stage1`` (setup, 4 at the fast corner) and both stages of the reset synchronizers of ``u_track0`` and ``u_track1`` (recovery, one each at the slow corner).
The core reset synchronizer's recovery violations of release 1.4 did not recur.

Core reset on the output link
-----------------------------

At the fast corner reset_link failed on the two listed kinds::

   BENCH FAIL at 410199.6 ns: held write released 0.6 ns late
   BENCH FAIL at 638682.7 ns: held write released 0.6 ns late
   BENCH FAIL at 1374475.9 ns: the link sweep missed a cycle of word 0

At the slow corner the testbench stopped at its limit of 12 errors, before the sweep ended, so the run gives no core cycle count and the target reports it as not the listed miss::

   BENCH FAIL at 410267.5 ns: held write released 7.0 ns late
   BENCH FAIL at 413975.9 ns: core reset at 410279.7 ns on the link: word 2 left 7.7 ns after the reset started
   BENCH FAIL at 463643.1 ns: core reset at 459954.7 ns on the link: word 3 left 7.7 ns after the reset started
   BENCH FAIL at 513564.2 ns: core reset at 509875.8 ns on the link: word 11 left 7.7 ns after the reset started

Two of the ten "left" messages follow a late release, as in release 1.4. The other eight do not, so they are not the listed miss.
In sdf-probe-130-1 the core reset of the case at 459,954.7 ns was on time: the core reset synchronizer's output fell 4.6 ns after the testbench's edge, as in every other case of the run.
The reset then reached the link's pointers (``u_out.published_pointer`` and ``u_out.read_pointer``) 9.1 to 9.4 ns after that edge, and out_valid was still loaded as 1 at the next falling edge of out_clk, 13.4 ns after it.
The pointers clear the FIFO to empty, and out_valid takes the new empty only at the following falling edge, so one word more left one core cycle after the reset.
In the case probed, the reset's edge was the core edge before an out_clk falling edge.

The path runs from ``u_spi.u_reset_core.reset_out`` through the clear arc of the core reset synchronizer, the core reset's buffer tree, the clear arc of a read pointer register and the empty compare to the D pin of ``u_out.out_valid``.
The timer leaves clear arcs out unless told, and without them it finds no path here (timer-130-2). No script of the project enables them, so sign-off has not timed this path.
With the clear arcs enabled (timer-130-2, slow corner) it arrives 12.15 ns after its launch clock, against 10.46 ns in the released chip.
The clear reaches the read pointer 5.0 ns after the synchronizer's output in both, and the rest (5.92 ns against 4.05 ns) is the grade's longer path from the pointers to out_valid.
In release 1.4 every such message at the slow corner followed a late release, so 8.51 ns left enough time there.
This is a finding of the grade and is not listed: at the slow corner the receiver sees one word more after a core reset.

The link sweep of release 1.6 (Gate-level runs with the layout's delays, Core resets over the output link) releases no held write late at either corner of the grade.
It places resets from a word from 4 cycles after it, because out_valid reached its pin 10.869 ns after its launch edge at the slow corner and 4.436 ns at the fast corner.
reset_link now passes at the fast corner (sdf-fast-130-2), with every required cycle hit after 12 chased tries.
At the slow corner (sdf-slow-130-2) every failure is a word that left one core cycle after the reset, and nothing fails on the testbench::

   BENCH FAIL at 438813.4 ns: core reset at 435124.9 ns on the link: word 3 left 7.7 ns after the reset started
   BENCH FAIL at 488734.4 ns: core reset at 485046.0 ns on the link: word 11 left 7.7 ns after the reset started
   BENCH FAIL at 646605.0 ns: core reset at 642916.6 ns on the link: word 15 left 7.7 ns after the reset started
   BENCH FAIL at 729386.3 ns: core reset at 725697.9 ns on the link: word 1 left 7.7 ns after the reset started

Of the twelve resets placed from a word, the three whose edge fell in the second cycle of a word with another word behind it failed so, and the rest passed.
The chase for the second cycle of word 0 then failed the same way nine times, and the run stopped at its limit of 12 errors.
This is the chip's fault, and ``make GRADE=130 gates-sdf-slow`` fails on it until the grade's layout is mended.
The failure also shows that the sweep catches a late clear, as link_clear does on the released grade's file.

Bad inputs
----------

The grade's four cases that name instances take their own (Bad inputs of the runs with delays, 130 MHz grade). The rest are the released grade's.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Result
   * - slow_setup
     - sdf-bad-130-1, sdf-bad-130-2
     - fails on ``u_iter.u_sums.moment[12]  $setup  limit 352 ps  short by 5 ps``, among 1,265 violations, and in the testbench on record mismatches
   * - fast_hold
     - sdf-bad-130-1, sdf-bad-130-2
     - fails in the testbench, ``no event record for trigger 0 (pacing) in 200000 cycles, 0 records received``, with X on the outputs from 55,752 ns and no SRAM timing check reported
   * - partition_setup
     - sdf-bad-130-1, sdf-bad-130-2
     - fails in the testbench as fast_hold
   * - partition_pin
     - sdf-bad-130-1, sdf-bad-130-2
     - fails in the testbench, ``event record ... mismatch for trigger 0 ...: word 14 is 000b, expected 000f``
   * - output_pad
     - sdf-bad-130-1, sdf-bad-130-2
     - fails on 92 link words late at the pin
   * - second_stage
     - sdf-bad-130-1 (7.1 ns), sdf-bad-130-2 (7.03 ns)
     - passed with 7.1 ns. Fails with 7.03 ns on ``u_clkrst.u_cam_frame_sync.q  $setup  limit 332 ps  short by 35 ps``
   * - missing_file
     - sdf-bad-130-2
     - fails, ``FAIL, missing .../bad/missing.sdf``
   * - judge_unresolved, judge_unlisted
     - sdf-bad-130-2
     - fail on ``chip: wires unresolved  166  66 into bond pads`` and on ``FAULT 200000.000 ns u_iter.rd_index[1] ... $setup``, the register keeping its name in the grade's netlist
   * - link_clear
     - sdf-bad-130-3
     - fails reset_link on ``word 3 left 7.7 ns after the reset started``, as the grade's own slow file does

sdf-bad-130-1 stopped at second_stage, which passed. In sdf-bad-130-2 every bad input failed for its expected reason, and the target exited with status 0.
In sdf-bad-130-3 all ten cases failed for their expected reasons, the nine earlier ones with the messages of sdf-bad-130-2.
link_clear proves nothing in this grade, because the grade's layout already fails reset_link on the same path, but it shows the case's names and its reason in the grade's netlist.
Both stages of the cam_frame synchronizer sit on one clock leaf, and the D pin of the second has a setup limit of 0.33 to 0.34 ns and a negative hold limit of -0.23 to -0.25 ns.
A change of D between the hold limit and the edge is no violation, and the old value is captured, so the check fails only in a window of about 0.1 ns.
In sdf-stage-130-1 the first stage changed 0.366 ns after its edge, and with 7.1 ns its change reached D 0.22 ns before the next edge, after the window, and the second stage caught it one cycle late.
With 7.03 ns it reaches D 0.30 ns before the edge, in the window, and sdf-bad-130-2 fails on it as it must.

Glitch power
------------

zero-power-130-1 ran the whole workload without delays (393,827 ns, 51,200 core cycles, BENCH PASS) in under a minute, and the power script annotated 267,813 of 267,829 pins, 16 fewer than all, as in the released grade.

.. list-table:: Power over the workload window (mW), zero-power-130-1
   :header-rows: 1

   * - Part
     - Without delays
     - Target of the grade
   * - chip's clock cells
     - 8.647
     - 12.5 (chip clock network)
   * - chip's flops
     - 12.908
     -
   * - chip's logic, hold and repair buffers
     - 0.475
     -
   * - chip's SRAMs
     - 0.222
     -
   * - pads
     - 7.032
     -
   * - chip's own cells
     - 29.285
     -
   * - u_track0, u_track1, u_track2, u_track3
     - 14.434, 14.428, 14.431, 14.439
     - 15.6
   * - chip with four partitions
     - 87.016
     - 99.6
   * - chip with u_track3 four times, as the power record counts it
     - 87.039
     - 99.6

glitch-power-130-1 ran the same workload with the typical delays and no input windows in 115 minutes on one core (the make's three threads given), against 104 minutes for glitch-power-1 of the released grade, and ended with BENCH PASS.
Every entry of the typical delay files was applied, and the run reported 484 setup violations, which change no value in these runs.

.. list-table:: Power over the workload window (mW), zero-power-130-1 and glitch-power-130-1
   :header-rows: 1

   * - Part
     - Without delays
     - With delays
     - Change
     - Target
   * - chip's clock cells
     - 8.647
     - 8.647
     - 0
     - 12.5 (chip clock network)
   * - chip's flops
     - 12.908
     - 13.014
     - +0.8%
     -
   * - chip's logic, hold and repair buffers
     - 0.475
     - 0.577
     - +21.5%
     -
   * - chip's own cells
     - 29.285
     - 29.491
     - +0.7%
     -
   * - u_track0
     - 14.434
     - 14.834
     - +2.8%
     - 15.6
   * - u_track1
     - 14.428
     - 14.828
     - +2.8%
     - 15.6
   * - u_track2
     - 14.431
     - 14.819
     - +2.7%
     - 15.6
   * - u_track3
     - 14.439
     - 14.846
     - +2.8%
     - 15.6
   * - chip with four partitions
     - 87.016
     - 88.818
     - +2.1%
     - 99.6
   * - chip with u_track3 four times, as the power record counts it
     - 87.039
     - 88.876
     - +2.1%
     - 99.6

The chip, each partition and the chip's clock cells stay within the grade's targets with glitches counted, the partitions by 0.75 mW and the chip by 10.7 mW.
As in the released grade, the rise is in the logic: u_track3's logic cells rise by 38.8% (0.679 to 0.942 mW) and its flops by 2.5%, while the clock cells do not change. The chip's nets toggle 5.5% more and u_track3's 28.7% more.
The nets behind the rise were not traced for the grade.

glitch-power-bad-130-1 stopped the power script on each of the four bad activity files with its own message::

   glitch power: tests/cases/glitch_power/truncated.saif ends inside a block, so it is truncated
   glitch power: no instance of tests/cases/glitch_power/foreign_scope.saif matches the scope otb_chip_tb.dut
   glitch power: only 0.00 % of the pins have activity from tests/cases/glitch_power/sparse.saif
   glitch power: activity tests/cases/glitch_power/missing.saif is missing

Typical corner
~~~~~~~~~~~~~~

sdf-typ-130-1 failed on the judge's one-hour limit (``simulation  timed out  3600 s``), with no verdict.
The judge kills only the wrapper of the simulator, so the simulator itself ran on without a parent. It had not finished after 115 minutes and was then stopped.
The target now gives the grade's typical run three hours.

sdf-typ-130-2 ran the target with that limit on one thread and passed in 6,379 s (106 minutes).
It ran on commit f9262b0, whose testbench differs from release 1.6's only in the link sweep, which the workload does not run.
The whole workload ran (51,200 core cycles, 336 link words at the pin, BENCH PASS), with no X on an output after the first release of rst_n and no word or spi_miso outside its window.
Every entry of the typical files was applied, with the 66 chip wires into bond pads left as at the other corners, and no negative check stayed unshifted.
The timing checks reported 117 violations before the first release of rst_n, 102 on listed first stages and none elsewhere.
The activity of the chip over the run is in build/gates_sdf_130/typ/workload/activity.txt of the run's clone (/work/h-tb).

Not checked
-----------

The slack figures that choose the bad inputs' instances are the timer's on the hand-off views with the functional constraints, not sign-off's.
The whole-period count of the link lag rests on the released grade's timer figure and the grade's measured fraction, not on a timer run of the grade's out_clk path.
The reset_link sweep at the slow corner stopped at 12 errors, in sdf-slow-130-1 and in sdf-slow-130-2, so its later cases were not run on the grade's layout.
The receiver's handling of the extra word after a core reset was not examined.
The typical run's activity was not put through the power script.
