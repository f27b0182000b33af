Testbench on the RTL
====================

The self-checking testbench of otb_chip runs twelve runs in the simulator that the sign-off command uses, 9.7 s of run time together in bench-3. The table below holds the first eleven, and the run corners is described under Mutant survivors and the missing reset runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Result at 6ca4ddd
     - Result at 42e9e1c
   * - workload
     - 49,160
     - pass, cycles_per_hit 8.000
     - pass
   * - stop_restart
     - 35,910
     - pass: 48 stops (cam_clk 8, pmt_clk 8, each partition 8), WAKE_MAX 4
     - pass
   * - reset_core, reset_cam, reset_pmt, reset_partition
     - 26,762 to 45,166
     - pass
     - pass
   * - reset_all (random start, seed 11)
     - 61,547
     - fail: first SPI read after rst_n returns 0000
     - pass
   * - review (R1 and R3 cases)
     - 68,144
     - pass
     - pass
   * - overflow
     - 77,634
     - fail: HITS_DROPPED 180 of 430
     - pass
   * - no_crossing
     - 36,550
     - pass
     - pass
   * - spi_mask
     - 90,215
     - pass
     - pass

The overflow miss was in the design: an end mark carried only its own frame's dropped hits, so the count of a frame whose end mark was lost never reached the counter. End marks now carry the running count.

The reset_all miss came from a start state with spi_cs_n high from time zero. An asynchronous clear that is active from time zero gives the simulator no edge, so the SPI bit counter kept its random start value through the first transfer. In silicon the clear acts on its level. The testbench now raises spi_cs_n after time zero, as it already lowered rst_n, and the SPI clear is spi_cs_n alone.

Other random starts of reset_all (seeds 2, 3, 5 and 7 of the simulator's random start) still failed at 42e9e1c: the first events came out flagged no_t0, and once the output link sent a word before any record. Both are registers whose clock does not run during reset, or which are read before they are written.

Mutant survivors and the missing reset runs
-------------------------------------------

The chip's sign-off run chip-signoff-1 left six survivors in the mutants item (24 of 30, bar 85%).
Three of them were reachable from the pins, and the bench now has a twelfth run, corners, that catches them:

- shift mode: the register file is read and written at the core clock with test_mode high (spi_clk is then core_clk), it keeps its values on entry into shift mode, and a 50 ns rst_n inside shift mode returns it to its reset values. The bit counter is cleared only outside shift mode, so test_mode rises with the select of every transfer and falls after it, both while core_clk is low.
- case no_hits: two events with no hits queue behind 400 hits that end below the threshold. The controller waits eight cycles after each event record, so the two records must be at least three out_clk periods apart on the link. The runs show 68.1 ns on the design and 17.0 ns (back to back) on a copy of the RTL without that wait.
- case saturation_tie: lines whose normal is the higher angle of a bank word, with the last hits near the line's foot so that the lower angle of the word has the same bin and the step is forwarded. Four lines saturate their bin at 255, and three lines of 160 hits in partition 2, bank 2 stay below it.

The first version of saturation_tie had only the saturated lines, and mutant 31 survived it in mutants-1.
The mutated netlist of that run holds byte 2 of the forwarded word unchanged (the reduction under the saturation test is forced high), so it only differs from the design below saturation, and the three lines below saturation were added for it.

reset_all now also sweeps a pmt reset and then a 50 ns rst_n, 15 steps each of 7 ns, over the PMT FIFO write of a window's last pair, each followed by a whole trigger that is compared word for word.
A development build of the bench with probes on the FIFO's write enable and on the link reset (not committed) placed the link reset from 0.3 ns to 59.8 ns after the write in 9 of the 15 pmt-reset steps and rst_n from 3.1 ns to 61.6 ns after it in 9 of the 15 rst_n steps. The other steps landed before the write, whose window then never completed.
This covers the pmt_clk edge before the write, the write edge, both core_clk synchronizer stages, the read and both pmt_clk stages that return the read pointer.
All 42 triggers touched by these resets were absent, as the interface requires for events not yet in the engines.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Folder
     - Mutants, all
     - Mutants, control
     - Still surviving
   * - chip-signoff-1
     - d05799d
     - build/signoff/otb_chip
     - 24 of 30 (80%)
     - 18 of 20 (90%)
     - 3, 5, 18, 20, 30, 31
   * - mutants-1
     - eafe654
     - build/tb_work/mutants_1
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - 3, 5, 18, 31
   * - mutants-2
     - 0709d98
     - build/tb_work/mutants_2
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 3, 5, 18

In mutants-2 the run corners catches mutants 20, 30 and 31::

   20,all,caught,test=corners,rtl/reset_sync.sv:23: u_clkrst.u_cam_sync.rst_n inverted at pin A1 of u_clkrst.u_reg_sync.u_test_mux
   30,all,caught,test=corners,"rtl/iteration_controller.sv:410: u_iter.record_done stuck at 0 as the condition of 'if (record_done) begin', ..."
   31,all,caught,test=corners,"rtl/vote_bank.sv:52: '~&toward' stuck at 1 in '~&toward', in the logic of u_track2.g_bank[2].u_bank.stored_step"

The item itself now passes, and its pending row fails because nothing fails under it. The row is left for removal after the whole run.
The control survivors 96 and 97 were not looked at, since the control item passes.

Run bench-3 (commit 0709d98, ``signoff run --only lock,design,bench,coverage``, folder build/tb_work/bench_1) passed all twelve runs in 9.7 s of simulation against the budget of 40 s, with coverage of 98.16% of lines and 97.08% of branches (98.02% and 96.39% in chip-signoff-1).
reset_all grew from 61,554 to 200,724 core cycles, and corners takes 78,368.

Survivors that stand
~~~~~~~~~~~~~~~~~~~~

Each argument below was checked line by line against the frozen RTL. None of them was proved by a tool.
The chip's mutants item run again with reset_release in corners (chip-mutants-3, commit d308ae3, ``--only mutants -j 4``, folder build/ci/chip_mutants_3) left the same survivors: 27 of 30 (3, 5 and 18) and 18 of 20 in control (96 and 97).

Mutant 3 (vote_bank.sv:120, bit 0 of byte 0 of the previous word where the last write did not touch byte 0, in partition 3, bank 2).
``stored`` goes only to ``stored_step`` (line 101) and, when ``forward3`` is set, into ``word`` (line 110).
``stored_step`` reaches the SRAM only through ``write_data`` under ``write_mask`` (lines 102 and 104), so byte 0 of it is written only when ``mask3[0]`` and ``forward3`` are both set and ``zero3`` is not.
``mask3`` is one-hot on ``vote_step[1:0]`` (line 87), so byte 0 is the vote of step 0 or step 4.
Steps of one hit follow each other on consecutive cycles (track_engine.sv lines 136 to 145), and the controller issues a hit only when ``spacing`` is 0 and reloads it with 7 at every issue (iteration_controller.sv lines 209, 225 and 269), so the write before a step-0 vote is step 7 of the previous hit or none, and the write before a step-4 vote is step 3.
Bit 8 of the address is ``vote_step[2]`` (line 68), so neither pair has equal addresses and ``forward3`` stays low for them (line 82).
A clear write sets ``zero3``, which forces ``stored_step`` to 0, and no vote follows a clear, because the controller takes an event with hits only when every partition in the mask is idle, and idle is low while the clear runs. The clear that a partition reset starts either aborts the event in the engines, which stops the votes for that partition, or keeps the next event waiting until the partition is idle.
``word`` feeds the peak scan only while ``peak_active`` is set, when no vote and no clear is in the bank and ``word`` is the SRAM's read data.
So no pin sequence changes an output.

A probe bound into every vote bank of a development build of the testbench counts the forwarded votes (``make own-probes``, tests/probes/otb_chip_probes.sv, run probes-1 at commit d308ae3, folder build/own_checks/probes).
The twelve runs forwarded between 6,199 and 151,066 votes each, and none of them into byte 0, so no run reached the condition under which the mutated bit is written.
This is a trace of the runs and not a proof, so the argument stays an argument.

Mutant 5 (pmt_receiver.sv:179, bit 30 of the window buffer word inverted).
``buffer_data`` goes only to the write port of the window SRAM (line 229). The SRAM's read data goes only to cfd_search (lines 226 and 246), which keeps ``read_data[23:0]`` (cfd_search.sv line 166).
Nothing reads the window buffer out to a pin or a register, and the RTL has no scan chain (scan_out is tied low), so bit 30 reaches no output.

The synthesis script of the chip run on pmt_receiver alone (run pmt-synth-1, commit 1b3288d, folder build/dev/pmt_synth, with only core_clk at 8.51 ns and pmt_clk at 20 ns as asynchronous clocks) shows the structure.
Bits 31 to 24 of the window SRAM's ``A_DOUT`` are nets that occur only in their declaration and at the macro's pin, while bits 23 and 0 each drive a cell input.
``search_data`` is not a port of pmt_receiver, so the chip adds no load to it. The chip's netlist was not synthesized for this, because that needs the partition's timing views from its layout.

.. code-block:: text

   RM_IHPSG13_2P_512x32_c2_bm_bist \u_window.u_macro  (
     .A_DOUT({ _00033_, _00032_, _00031_, ... , _00002_ }),
   A_DOUT[30] _00032_: 2 mentions (wire, pin), no load
   A_DOUT[23] _00025_: 3 mentions, load .A1(_00025_)

Mutant 18 (async_fifo.sv:65, bit 2 of the PMT FIFO's read pointer in the write domain stuck at 1).
``write_used`` is used only in ``write_enable`` (pmt_receiver.sv line 118), which compares it with 8.
The mutant changes ``read_pointer_seen`` only where its bit 2 is 0, and makes ``write_used`` smaller by 4 (bit 2 alone) or by 1, 3, 5 or 7 (bits 2 to 0), modulo 16. For any reachable count of 0 to 8, the mutant's count equals 8 only where the design's count would be 9 or more, so the two differ only where the design's count is 8.
The read side takes every entry (``read_ready`` is tied high, line 140): an entry written at a pmt_clk edge is read at the third core_clk edge after it (25.5 ns at most), and its read pointer is seen by the write side two pmt_clk edges after that.
With pmt_clk at 20 ns the write side sees at most 4 unread entries, and in shift mode, where pmt_clk is core_clk, at most 5.
Both sides leave reset from the same sources, and the read side leaves first (two core_clk edges against two pmt_clk edges), while the first write follows at least two pmt_clk edges after the write side's release (a low and then a high pmt_frame sample).
After a pmt_clk stop the write-domain pointer is current again within two edges, before the four leading edges that the interface requires end.
The count therefore never reaches 8 while core_clk runs as the interface specifies, and no pin sequence within the interface changes an output. A stopped core_clk is outside the interface and would let the FIFO fill.

The probe of probes-1 on the PMT FIFO keeps the largest ``write_used`` seen at a pmt_clk edge out of write reset.
It was 3 in workload (6,144 writes) and in stop_restart (4,096 writes), and 3 in each of the other ten runs, reset_all with its FIFO sweeps among them (33,773 writes). No run had a write edge at 8.
No run sends a window in shift mode, so the bound of 5 there is not traced.

The release of the partitions' reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's mutant 6 inverts the select of the reset synchronizer's output multiplexer (``u_reset.u_test_mux``) in every partition.
In functional use a partition then takes rst_n straight and leaves reset at its release instead of two core_clk edges later, and with test_mode high it follows the synchronizer instead of the pin.
It survived the partition's eleven runs (te-mutants-0), and adding corners to them did not catch it either (te-mutants-1), because no run looked at a partition within two cycles of its release.
Two runs now catch it.

reset_release, in the chip's testbench, is the partition's twelfth run. The chip's list is full, so corners runs it at its end.
It applies rst_n for 50 ns, once in functional use and once with test_mode high from three core_clk edges before the reset to four after its release, as the corners run does in shift mode.
Then it reads STATUS with a transfer in shift mode, whose sample falls on a fixed core_clk edge, starting 500 to 516 edges after the release, one reset for each start.
A partition leaves reset two edges after rst_n in functional use and at rst_n itself in shift mode (Interface, Resets), and its clear after reset is the same in both, so the partitions must show idle exactly two edges later in functional use.
The design shows them idle from a start of 507 edges in functional use and 505 with test_mode high, and mutant 6 from 505 and 507.

reset_ports, in a testbench of the partition alone (tb/track_engine_tb.sv), drives the partition's ports.
After each 50 ns rst_n it gives one transfer, a road test hit on the stored road together with a command, with run high for that cycle only.
A transfer at edge 1 or 2 after the release lies before the synchronized release and must be ignored: no mark, no peak from its peak command, and idle at the same edge as after a reset alone.
A transfer at edge 3, and with test_mode high one at edge 1, must be taken: its mark, and a later idle from its clear command.
A lone road test hit at an idle partition must also give its mark with run high for the hit's cycle only, and the road inputs carry other values whenever road_valid is low.
The chip's controller never sends a transfer this soon after a reset, so the chip's pins can't reach these cases.
The sign-off command does not let a testbench reach inside the design (design item, ``bench/inside``), and a trial with a force on ``dut.u_track0`` failed that item (folder build/ci/scratch_design), so this test is an extra bench of the partition's sign-off. An extra bench counts for the mutants and coverage items but not at a release, where mutant 6 is caught by reset_release alone.
Run on the mutated partition of te-mutants-0 outside the sign-off command, reset_ports failed mutant 6 at each of its reset checks, and mutants 92 and 101 at the marks.

.. list-table:: Partition mutants, all and control
   :header-rows: 1

   * - Run
     - Commit
     - Partition runs
     - All
     - Control
     - Surviving
   * - te-mutants-0
     - 1bcf196
     - eleven
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
     - 6, and 92, 101, 106, 107 in control
   * - te-mutants-1
     - 1bcf196 with corners added to the list, not committed
     - twelve
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
     - as te-mutants-0
   * - te-mutants-2
     - 3763b76
     - twelve, with reset_release
     - 30 of 30 (100%)
     - 16 of 20 (80%)
     - 92, 101, 106, 107
   * - te-mutants-3
     - 1b3288d
     - twelve, and reset_ports as an extra bench
     - 30 of 30 (100%)
     - 18 of 20 (90%)
     - 106, 107
   * - te-mutants-4
     - 128ad06
     - as te-mutants-3, test_mode in reset_release raised while core_clk is low
     - 30 of 30 (100%)
     - 18 of 20 (90%)
     - 106, 107

Each run is ``signoff run signoff/track_engine.toml --only mutants -j 4`` into build/ci/te_mutants_N.
In te-mutants-3 and te-mutants-4 the item notes 100% and 80% by the partition's own bench alone, which is what binds at a release.
The control survivors 106 (the scan count cleared by a peak command) and 107 (the hit input registers loaded without hit_valid) were not looked at.

Runs bench-4 (otb_chip) and te-bench-1 (track_engine), at commit 128ad06 with ``--only lock,design,bench,coverage`` into build/ci/otb_chip_function and build/ci/track_engine_function, passed every run, with the lock item not applicable in the clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Runs
     - Simulation time (budget 40 s)
     - Lines, branches covered
   * - bench-4
     - twelve, corners 97,791 core cycles (78,368 in bench-3)
     - 9.3 s
     - 98.16%, 97.08%
   * - te-bench-1
     - twelve, reset_release 19,841 core cycles, and the extra bench in coverage
     - 11.4 s
     - 98.18%, 97.86%, the same by the partition's own bench alone

The simulation time is the sign-off command's figure ``rtl_simulation_s``, which moves with the machine's load: the same runs at 1b3288d took 11.7 s and 11.9 s.
The gatesim item was not run on the new runs, because this clone had no netlists. reset_release changes test_mode and reads STATUS as corners already did, but whether it passes on the final netlists is not known.

Random start of the chip netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The simulator can start every register of a module and the modules below it from a value drawn from a seed (two states, Tools, Simulation), and the testbench prints the seed.
tests/four_state/otb_chip_random_start_tb.sv applies rst_n for 12 cycles from that state, then checks out_valid, out_clk, spi_miso and scan_out at every core cycle, reads 14 registers over SPI (all but HITS_TRUNCATED and COUNTER_CLEAR), sends a frame of four hits alone and checks its event record and the counters.
Run random-start-1 (commit bdc2f32, folder build/tb_work/random_start) ran it from seeds 3, 5 and 11 on the chip netlist of the own checks (build/own_checks/otb_chip/10_final.v, of the previous floorplan) linked with the partition netlist build/track_engine/11_final.v, which had meanwhile been rewritten by the layout of the new floorplan, so the two netlists came from different layouts. It passed, 7,788 pin samples a seed.
Run random-start-2 (same commit, folder build/tb_work/random_start_2) repeated it on the final netlists of the new floorplan's layout, build/otb_chip/10_final.v with build/track_engine/11_final.v, and passed at all three seeds in 106 s.
On a copy of the RTL without the reset of Z_SCALE it failed at seeds 3 and 5 (Z_SCALE read 0074 and 00C9), which also shows that the start state follows the seed.
It was run by scripts/four_state.py with the arguments of the make target own-random-start-chip, not by make, because that target first writes the chip netlist under build/own_checks.

Reset sweeps
------------

Two runs sweep each reset at its minimum length over the cycles of the transfers between clocks, both from a random start of the simulator (seeds 13 and 7).
reset_link runs reset_core first, so it takes that run's place, and review_no_crossing runs review and then no_crossing after a chip reset, so the bench stays within its twelve runs.
A reset written to RESET_CONTROL starts at the third core_clk edge after spi_cs_n rises (Interface, Resets). To start one in a chosen cycle, the bench shifts all 32 bits of the write and holds spi_cs_n low until 2.5 periods before that edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Sweeps
     - Core cycles
     - Result in bench-5
   * - reset_spi
     - rst_n of 50 ns across each of the 32 rising edges of spi_clk of a write and of a read, falling 20 ns before the edge. Two writes at the minimum gap of 200 ns after a core reset's write. rst_n in every second cycle from the end of a core reset's write to the end of that reset, 10 steps. Each case is followed by a read of the register it touched.
     - 87,181
     - fail, listed in signoff/pending
   * - reset_link
     - reset_core, then a core reset in the core_clk cycles of the 16 words of one event (trigger 0 of the case resets: one track record and the event record), then a core reset and rst_n in each core_clk cycle from the last hit write of a four-hit frame to four cycles after its read, 7 steps each
     - 175,578
     - pass

The outcomes are those of the interface (Where requests meet, Resets, Output link).
A write during rst_n is ignored, so Z_SCALE must read 0x0040 after it.
A read during rst_n may return 0 or the register's value when its address was complete, and nothing else.
A write right after a core reset is carried out, and RESET_CONTROL reads 0 when the next transfer reads it.
The first access after rst_n is a write 2 ns after rst_n rises, read back at once. The first access after each core reset on the link is the next event, whose words are compared up to its own reset.

On the link the bench checks out_clk at every falling edge of core_clk through each reset: it toggles in every cycle, and its rising edges stay 17.02 ns apart.
out_data and out_valid must hold through each out_clk cycle, the words sent must be the event's own words in order, and none may follow the reset until the link reset is released.
The last word sent must have left at or before the reset's first edge, and the word after it must not have been due before that edge, unless it starts a new record.

reset_link hit these words and cycles in bench-5 (first cycle, second cycle of each word, counted from the falling edge of out_clk that sends it):

.. list-table::
   :header-rows: 1

   * - Words
     - Cases
   * - track record, word 0
     - 1, 2
   * - track record, words 1, 2, 10, 11
     - 1 in each cycle
   * - event record, words 0, 1, 2, 3
     - 2, 1; 0, 2; 1, 1; 1, 1
   * - no word on the link (before the first word, between the records)
     - 10

The first cycle of a record's first word shows on the pins only if that word leaves, so the sweep tries for it but does not require it (word 1 of the event record is reached only from the event's first word, whose record moves by an out_clk period from one event to the next).

Write during rst_n
~~~~~~~~~~~~~~~~~~

reset_spi fails: with rst_n across edges 0 to 28 of a write of 0x0080 plus the edge number to Z_SCALE, the write lands after the reset, and Z_SCALE reads the written value instead of 0x0040. Across edges 29 to 31 the write is ignored::

   rst_n over an SPI write: 3 of 32 edges ignored
   BENCH FAIL at 724556.2 ns: rst_n over an SPI write: the write landed after rst_n at edges 0 1 2 3 ... 27 28

In spi_slave the bit counter is cleared only while spi_cs_n is high and the shift register has no reset, so both run on through rst_n.
rst_n clears the completion flag, but the SPI reset is released two spi_clk edges after rst_n rises, and a pulse that ends before edge 30 leaves edge 31 to set the flag again. The core side then takes the write when spi_cs_n rises.
The miss is in the RTL and needs a functional ECO, so the run stays in the bench as a listed miss with its failing case.
Because a run fails on the design, the coverage check cannot judge the bench (it needs every run to pass), and it has its own row in signoff/pending.

The read sweep passes: 21 of the 32 reads returned the register's value, and the others read 0.

Transfers right after rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~

reset_spi ends with 16 SPI transfers, each the first after a reset by rst_n, all on Z_SCALE (reset value 0x0040).
Before each reset the bench writes Z_SCALE away from its reset value (0x0011 plus the case number).
The first transfer after the release is either a write of 0x00C0 plus the case number, which two reads must then return, or a read, which must return 0x0040, as must the read after it.
The cases cross two lengths of rst_n with two states of spi_cs_n at the release and two times from the release to the first rising edge of spi_clk, which the bench measures on the pins:

.. list-table::
   :header-rows: 1

   * - rst_n low
     - spi_cs_n at the release
     - First rising edge of spi_clk after the release
   * - 50 ns and 2,000 ns
     - high through the reset, falling 50 ns before the first edge
     - 100 ns (one spi_clk period), and 50 ns with spi_cs_n falling at the release
   * - 50 ns and 2,000 ns
     - low, fallen 40 ns before the release
     - 100 ns, and 10 ns, the least time that the interface allows (Interface, SPI)

With spi_cs_n high through the reset, the 50 ns from spi_cs_n falling to the first edge make 50 ns the least time.
The test alone runs as ``+test=spi_start``, which is not in the bench's list.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - reset_spi
     - Bench, coverage
   * - spi-start-1
     - frozen
     - fail on the listed miss alone (3 of 32 cut writes ignored), first transfers 16 of 16
     - bench open, 17 of 18 items, coverage open (not judged while reset_spi fails)
   * - spi-start-2
     - patched copy of the functional ECO
     - pass, 32 of 32 cut writes ignored, first transfers 16 of 16
     - bench 18 of 18, coverage 3 of 3 with 98.30% of lines and 97.23% of branches

Both runs are at commit 314007d, spi-start-1 by ``make bench`` (folder build/ci/otb_chip_function) and spi-start-2 by ``make bench-eco`` (folder build/ci/otb_chip_eco_function).
reset_spi now takes 118,325 core cycles (87,181 in bench-5), and the twelve runs took 17.1 s and 15.4 s of simulation against the budget of 40 s (14.3 s in spi-start-0, ``make bench`` at commit 3e63806 before the change, on the same machine).
Both logs end the same way, apart from the frozen RTL's listed failure::

   SPI transfers first after rst_n: 16 of 16 as required
   run reset_spi ends at 1006.9 us, 118325 core cycles

No case fails on either RTL, so signoff/pending has no new row, and the ECO's fix is not needed for them.
On the frozen RTL the bit counter is at 0 because spi_cs_n was high before the transfer, and the SPI side's synchronized reset is released by the first two edges, long before the completion flag and the read request are used.
The patched copy's mark of an uncut transfer is released by the rst_n pin and set at the first edge.

The checks were seen to fail on three inputs, each run as ``+test=spi_start`` in the simulator built as the bench check builds it (folders under build/dev, not committed):

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - spi-start-bad-1
     - patched copy with the mark cleared by the synchronized SPI reset instead of the pin
     - 8 of 16, every write dropped (Z_SCALE reads 0040, then 0040, expected 00c0)
   * - spi-start-bad-2
     - frozen RTL without the reset of Z_SCALE
     - every read case fails (Z_SCALE reads 0012, expected its reset value 0040)
   * - spi-start-bad-3
     - the bench with its first edge 5 ns late and spi_cs_n falling after the release in the cases where it must be low
     - fails the measured time (the first edge came 105.00 ns after the release) and the state of spi_cs_n at the release

The reset sweeps script now also needs the line of first transfers in the reset_spi log and passes only when all of them are as required.
It fails on the log of the frozen RTL from before the change ("the log has no start") and on the log of spi-start-bad-1 in a whole reset_spi run (8 of 16).

A second landing of the same write would leave Z_SCALE as it is, so it is seen only as far as neither read differs.
The gatesim and mutants checks and the reset sweeps on the netlists were not run with the new cases.

FIFO read sides
~~~~~~~~~~~~~~~

A development build of the bench with probes (not committed) on the write enable, read and resets of both sides of the hit FIFO placed the cam reset steps of reset_all (seed 11) against the last entry written before the link reset reached the read side, 17.0 ns after the write's strobe.
Both sides of the FIFO enter reset at the same time.

.. list-table::
   :header-rows: 1

   * - Last entry written before the reset
     - Steps of 12
   * - 4.2 ns to 6.3 ns, write pointer in the first core_clk synchronizer stage
     - 3
   * - 12.2 ns and 12.5 ns, in the second stage
     - 2
   * - 20.2 ns and 20.5 ns, read at the reset's edge
     - 2
   * - read one, two and three cycles before the reset
     - 5

The reads of the last steps lie 8.5 ns to 25.5 ns before the write side's reset, while the read pointer passes the two cam_clk synchronizer stages back to the write side.
So reset_all already sweeps the cam reset over every cycle of a hit FIFO read, as it does the pmt reset and rst_n over the PMT FIFO (above).
reset_link adds the core reset and rst_n over the hit FIFO read, placed from the frame's cam_clk edges, and the same probes on its seed 7 placed them as follows.
The core reset reached the read side one cycle after its first edge, with the last hit's write pointer in the first stage and in the second stage, at the read of the last hit, at the read of the end mark, and one, two and three cycles after that read.
rst_n fell 3 ns after a core_clk edge, from 1.1 ns after the last hit's write, through both stages and 3.0 ns after its read, to 20.0 ns after the end mark's read.
Every step was followed by a four-hit frame compared word for word.

Runs
~~~~

Run bench-5 (commit c61ca8e, ``signoff run --only lock,design,bench,coverage``, folder build/ci/otb_chip_function) ran the twelve runs in 16.2 s of simulation against the budget of 40 s.
Its bench check is open, with 17 of 18 items passing and reset_spi failing as listed, and its coverage check is open, since it judges nothing while a run fails.
Run bench-5n (the same commit with reset_spi taken out of a working copy of design.json, not committed, folder build/ci/otb_chip_function_without_spi) measured the coverage of the other eleven runs at 98.16% of lines and 97.08% of branches, as in bench-3, so the new runs reach no line or branch that the others miss. Its bench took 14.2 s.
Run te-bench-2 (commit c61ca8e, folder build/ci/track_engine_function) passed the partition's eleven runs, with reset_link in place of reset_core, in 14.2 s, with coverage of 98.18% of lines and 97.86% of branches.

Run mutants-3 (commit c61ca8e, ``signoff run --only mutants -j 4``, folder build/ci/otb_chip_mutants) judged nothing: the check needs every run to pass with no mutant on, so it has its own row in signoff/pending, and so has gatesim, where reset_spi fails on the netlists as well (rs-random-1 below; gatesim itself was not run).
Run mutants-3n (the working copy of bench-5n, folder build/ci/otb_chip_mutants_without_spi) caught 27 of 30 mutants (90%) and 18 of 20 in control logic (90%) in 4 min 10 s, as mutants-2. The survivors are 3, 5 and 18, argued under Survivors that stand, and 96 and 97 in control logic. No mutant is first caught by reset_link.

Run rs-random-1 (commit 236b500, ``make reset-sweeps-random``, folder build/views/reset_sweeps) repeated both runs on the routed netlists of release 1.0 (the chip's hand-off netlist and the partition's), copied into build/views where the target reads them, from random start 5 of the simulator, in 21 min 9 s.
reset_spi failed there at the same 29 edges as on the RTL, and reset_link passed in 200,014 core cycles::

   gates from random start 5, reset_link: build/views/reset_sweeps/reset_link.log
     core cycles                     200014         pass
     link words hit in both cycles        6         pass
     link resets on an idle link         13         pass
     link resets                         38         pass
     run                               pass   pass  pass
   reset-sweeps: FAIL

On the netlists a word due to leave at the reset's own edge was never sent, where the RTL sends it, so the first cycles of the two records' first words were not seen (0:0/4 and 12:0/1 in the run's word table).
A first attempt of the sweep required that word and failed on it (three cases, "out_valid fell after word 1, before the reset started"). Which of the two happens at that edge depends on the delays of the reset and of out_clk, so the interface now allows either (Interface, Output link).
The target fails while reset_spi fails.
Its figures fail on rs-random-1's reset_link log with the link sweep's line taken out ("FAIL, the log has no link"), the bad input that views-bad now holds. views-bad itself was not run, since it needs the stop-restart logs and views of a whole hand-off.
