Mutant survivors of release 1.4
===============================

Release 1.3 left seven survivors of the sign-off mutant check: chip mutants 3, 5 and 19 (numbered 18 in the draw of release 1.3), the chip's control mutants 96 and 97, and the partition's control mutants 106 and 107.
Each is answered below by a test that kills it, by a proof of the central claim of its written argument, or by the argument alone, in that order of preference.
Control mutant 96 has a record of its own (runs record Control mutant 96), and the chip's testbench changes are in the runs record Testbench of release 1.4.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Answer
     - State
   * - partition 106
     - track_engine.sv:195, a peak command does not clear ``scan_count``
     - test in the partition's testbench
     - killed (te-mutants-14a)
   * - partition 107
     - track_engine.sv:107, the hit input registers load without ``hit_valid``
     - test in the partition's testbench
     - killed (te-mutants-14a)
   * - chip 3
     - vote_bank.sv:120, bit 0 of ``word`` stuck at 0 in the byte 0 arm of ``stored`` (u_track3, bank 2)
     - proofs of the write and pass claims
     - undecided, the argument stands (mutant-proofs-1)
   * - chip 97
     - vote_bank.sv:120, ``mask4[0]`` inverted as the select of byte 0 of ``stored`` (u_track3, bank 1)
     - same claims as mutant 3
     - undecided, the argument stands (mutant-proofs-1)
   * - chip 5
     - pmt_receiver.sv:180, ``buffer_data[30]`` inverted
     - structural proof
     - proved (mutant-proofs-1)
   * - chip 19
     - async_fifo.sv:94, ``u_pmt.u_fifo.read_pointer_seen[2]`` stuck at 1
     - argument, and the probe asserts its claim in every run
     - argument stands
   * - chip control 96
     - sync_2ff.sv:10, ``u_clkrst.u_pmt_frame_sync.stage1`` never reset
     - proof with test_mode low (runs record Control mutant 96)
     - proved (mutant96-proof-1, mutant96-proof-2)

Partition mutants 106 and 107
-----------------------------

Both show at the partition's ports, so both now have a test.
The partition's testbench (``track_engine_tb``, run reset_ports) was extended within its one run, because the chip's testbench holds the partition's twelve runs.

Mutant 107 loads ``hit_y_q`` in every cycle, so steps 1 to 7 of a vote take the y that lies on the port while ``hit_valid`` is low.
The test votes one hit at (128, 128) with ``hit_y`` then held at 0, un-votes the same hit with ``hit_y`` then held at 255, and runs a peak pass, which must find an empty bank.
The chip never shows this, because its controller holds the hit bus between hits.

Mutant 106 shows only when a peak command arrives while a pass runs, since ``scan_count`` is 0 at the end of every pass and clear.
The test takes the latency of a full pass after one vote, then sends a peak command, a second one 300 edges later, and requires exactly one ``peak_valid`` at the same latency after the second command, with the same peak.
Note that the specification does not say what a peak command during a pass does, so this test holds the restart of the RTL as the reference.

.. code-block:: text

   vote and un-vote: peak of 0 votes at angle 0, radius 0, 518 edges after the command
   peak restart: 1 votes at angle 0, radius 128 after 518 edges; restarted 1 at 0, 128 after 518
   mutant 106: BENCH FAIL at 42681.9 ns: peak restart: peak_valid 216 edges after the second command, expected 518
   mutant 107: BENCH FAIL at 33669.8 ns: vote and un-vote: peak of 1 votes at angle 1, radius 126, expected an empty bank

Run te-mutants-14a (``signoff run signoff/track_engine.toml --only mutants -j 3``, folder /var/cache/h2-work/te_mutants, commit 501272c with the changed testbench in the working tree) took 180 s.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (release 1.3, final-1.3r)
     - After (te-mutants-14a)
   * - all
     - 30 of 30
     - 30 of 30
   * - control
     - 18 of 20, 106 and 107 survive
     - 20 of 20, 106 and 107 caught by ``track_engine_tb.test=reset_ports``
   * - control, the design's own bench alone (binds at a release)
     - 16 of 20 (92, 101, 106, 107 survive, te-release-6)
     - 80 %, unchanged

At a release only the design's own bench counts, which for the partition is the chip's testbench, so the release bar still shows 106 and 107 as survivors.
The ``--release`` run of the partition was not repeated for this record.

Run te-bench-14a (``signoff run signoff/track_engine.toml --only lock,design,bench,coverage -j 2``, folder /var/cache/h2-work/te_bench, same tree) passed the bench item (15 of 15) and kept coverage at 98.182 % of lines (270 of 275) and 97.857 % of branches (137 of 140), as in release 1.3.
The changed run also passed in the project's simulator (``tools/simulate.sh rtl``, log /var/cache/h2-work/sim/te_rtl.log) and ends at 50.4 us.

The partition's testbench also checks the controller's port rules of the next section in every run.
A copy of the testbench with the peak command moved to 6 edges after the vote (folder /var/cache/h2-work/tebench) failed with ``port rules: a peak command 7 edges after a vote``, besides the two test failures that the overlap causes.

Chip mutants 3 and 97
---------------------

Both mutants change only byte 0 of ``stored`` in one vote bank, and only where ``zero4`` is low.
``stored`` reaches an output in two ways: through ``write_data`` under ``forward3`` with ``mask3[0]`` (the write), and through ``word`` one cycle after ``forward3``, which the peak scan reads while its stage 2 is valid (the pass).

Write claim
  A forward with ``zero3`` low writes byte 0 only when ``zero4`` is set, so byte 0 is then written as 0 in the design and in both mutants.

Pass claim
  No word formed by a forward with ``zero4`` low enters a peak pass that ends with ``peak_valid``.

Both are proved on ``track_engine`` in tests/cases/mutant_proofs (``vote_forward_check.sv``, ``vote_forward_proof.sv``) with SymbiYosys, ``multiclock on`` and the kit's clock gate model of the gate proofs.
The radius units and the bank SRAMs are replaced by free outputs (``partition_stubs.v``), so the proof covers every radius and every read word.
The gate is modelled as a flop on the enable, which clk2fflogic makes of the latch and AND, because the latch form leaves a combinational loop through ``busy`` in this model.

Port rules
~~~~~~~~~~

The write claim is false for arbitrary port sequences: the solver found a vote that follows a clear write to the same address after a peak command had stopped the clear after reset (step 16).
The chip's controller never does that, so the proofs assume these rules, and the partition's testbench and the chip probe assert them:

.. list-table::
   :header-rows: 1

   * - Rule
     - Where asserted
   * - no vote and no peak command from a reset or a clear command until ``idle`` is high again
     - partition testbench (every run), chip probe (every run, each partition)
   * - a peak command comes at least 12 edges after the last vote or un-vote
     - same
   * - no vote during a peak pass (from its command until ``peak_valid`` or a clear command)
     - same
   * - no clear command 500 or more edges into a peak pass
     - same
   * - every transfer before the partition leaves reset is dropped
     - by the design, and the rules start at the release

The fourth rule is needed only for the pass claim.
A clear command that meets the last address of a pass gives ``peak_valid`` with a word formed from the clear, in the design as well as in the mutants.
In the chip this can happen only in an aborted event, whose peak is not used.

Results
~~~~~~~

In run mutant-proofs-1 neither claim was decided within the 1,020 s limit (``abc pdr``, exit 124 for both), so both stand unproved and ``make mutant-proofs`` failed. The argument of the testbench record stays for mutants 3 and 97.
The write claim has also passed a bounded check to 40 solver steps, about 20 core cycles (``smtbmc yices``, mode bmc, development run in /var/cache/h2-work/dev). That result is bounded, and it is not counted as a proof.

Chip mutant 5
-------------

``buffer_data`` reaches only the write port of the window SRAM.
The claim is that no output of ``pmt_receiver`` depends on the SRAM's read bits 31 to 24.
The check reads pmt_receiver and everything below it with a model of the SRAM in which read bits 31 to 24 come from a cell of their own (``window_stub.v``), flattens it and lets Yosys remove every cell that reaches no output (``window_bits.ys``).
It passes only if that cell is gone.
The assumption is that a read bit of the SRAM depends only on the writes of the same bit, which holds for the kit's macro with its bit mask.

The bad variant gives bits 31 to 23 from the separate cell. Bit 23 is used by cfd_search, so the cell stays and the check fails.

Chip mutant 19
--------------

No proof was made for this release.
The argument of the testbench record (Survivors that stand, mutant 18) stands: the PMT FIFO's ``write_used`` never reaches 8 while core_clk runs as the interface specifies.
The probe now asserts in every run of the chip's testbench that ``write_used`` is below 8 at every pmt_clk edge out of write reset (``full_at_write``), in addition to keeping the largest value.
A multi-clock proof with pmt_clk at 20 ns, core_clk at 8.51 ns and the read side always ready was planned but not started.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Folder
     - Result
   * - te-mutants-14a
     - ``signoff run signoff/track_engine.toml --only mutants -j 3``
     - /var/cache/h2-work/te_mutants
     - PASS, 30 of 30 and 20 of 20
   * - mutant-proofs-1
     - ``make mutant-proofs MUTANT_OUT=/var/cache/h2-work/mutant_proofs GATE_JOBS=2 GATE_LIMIT="timeout -k 30 1020"``
     - /var/cache/h2-work/mutant_proofs
     - FAIL: window_bits PASS, vote_forward write and pass undecided (time-out)
   * - mutant-proofs-bad-1
     - ``make mutant-proofs-bad MUTANT_OUT=/var/cache/h2-work/mutant_proofs_bad GATE_JOBS=1``
     - /var/cache/h2-work/mutant_proofs_bad
     - PASS, both bad variants failed
   * - probes-3
     - ``make -k own-probes own-probes-bad PROBES_DIR=/var/cache/gscheck/probes3`` at commit a7bebf7's probe and make file, the bench's models from the ECO's bench run
     - /var/cache/gscheck/probes3
     - 11 of 12 runs pass with no probe assertion fired; reset_spi fails with the frozen RTL's listed miss, since the target builds the RTL of rtl/; the four forced faults (a stopped FIFO read side, a PMT window in shift mode, a forward into byte 0, a peak command during a clear) each fail a probe assertion

The runs but probes-3 were made at commit 501272c with the files of this record in the working tree. A first probe run there (probes-2) judged its assertions only after a falling reset edge, which a reset low from time 0 never gives, so the FIFO assertion never judged a run that starts in reset. The probe now judges after each release, and probes-3 replaces probes-2.

.. code-block:: text

   vote_forward write_no_rules: FAIL, 3 s
     failed assertion vote_forward_proof.forward_byte0 at vote_forward_proof.sv:56.9-56.48 step 16
   window_bits bit_23: FAIL
   mutant-proofs-bad: every bad variant failed

The pass claim has no bad variant that fails in reach of the solver, because a pass takes 512 cycles.

Partition control mutants 92 and 101
------------------------------------

Both mutants survive the partition's release bars in release 1.5 (te-release-8, as in te-release-6), where only the chip's testbench counts.
Both were already caught by the partition's testbench (run reset_ports) in te-mutants-14a, which the record above credits to 106 and 107 alone.
No test there was aimed at them. Mutant 92 failed the lone test hit and mutant 101 the marks after a reset, because the testbench happens to leave other road radii on the port between transfers.
The run now holds a test for each, so that each failure names what the mutant breaks.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Effect at the partition's ports
   * - 92
     - road_test.sv:39, ``u_road.active`` stuck at 0
     - busy and ``idle`` leave out the last two stages of a road test. With ``run`` low after a test hit, the gated clock stops with the mark inside, and the mark leaves at the next wake. With ``run`` high, ``idle`` is high in the cycle of the mark.
   * - 101
     - track_engine.sv:116, ``road_valid`` stuck at 1 as the load condition of ``road_radius_q``
     - the road radius register follows the port in every cycle, so test hits are judged against whatever radius lies on it

Both break the specification. A partition is busy, and not idle, until its pipeline is empty (Clock gate and wake), and its road registers are the last stage of the peak exchange, so a road test uses the road of the last ``road_valid`` (Iteration and peak exchange).

The chip's testbench cannot show either mutant.
The controller holds ``run`` high from the first vote hit until after the clear command, so the clock runs through every road test.
It waits for ``idle`` only before an event, and every event with hits ends with a clear command, which holds ``idle`` low for 512 cycles after the last test hit.
The peak exchange loads its road radius at the edge at which ``road_valid`` rises, and changes it without ``road_valid`` only when the global peak fails the threshold test, after which the event ends without a road test.
Both mutants therefore stay survivors at the release bar, as 106 and 107 do, and the bar of 70 % is met with 80 %.

Tests
~~~~~

Three checks were added to the run reset_ports of ``track_engine_tb``:

* Road held (mutant 101): a road pulse at radius 128 is followed by radius 0 on the port with ``road_valid`` low, and a test hit at (128, 128) must give one mark. A road pulse at radius 0 with 128 then left on the port must give none. The road angle stays at 5, so only the radius register decides.
* Road test with run held (mutant 92): a test hit with ``run`` high for 12 cycles, as the controller sends it, must give one mark, and the partition must be idle 20 edges after ``run`` falls.
* In every run, the output sampling fails when ``idle`` is high at a falling edge at which ``mark_valid`` is high. The design never does this, because ``mark_valid`` follows ``valid2`` by one edge and ``valid2`` holds ``idle`` low at that edge.

The lone test hit, with ``run`` high for one cycle, already covered the gated clock and is kept as it was.
Mutant 92 is the bad input of the ``idle`` check, which fires on it at the run-held hit (index 66).
The lone hit's mark that the mutant holds back leaves at the next wake, so the road held test fails on 92 as well.
The lines below are from te-mutants-16b (mutants/runs/92.log and 101.log).

.. code-block:: text

   mutant 92: BENCH FAIL at 28946.8 ns: lone test hit: 0 marks (last index -1), expected one with index 48
   mutant 92: BENCH FAIL at 29151.0 ns: road held: 1 marks (last index 48) on the road at radius 128 with 0 on the port, expected one with index 64
   mutant 92: BENCH FAIL at 29419.1 ns: idle high with mark_valid (index 66)
   mutant 92: BENCH FAIL at 29653.1 ns: road test with run held: 2 marks (last index 66), expected one with index 66
   mutant 101: BENCH FAIL at 29151.0 ns: road held: 0 marks (last index -1) on the road at radius 128 with 0 on the port, expected one with index 64
   mutant 101: BENCH FAIL at 29355.2 ns: road held: 1 marks (last index 65) on the road at radius 0 with 128 on the port, expected none
   mutant 101: BENCH FAIL at 29653.1 ns: road test with run held: 0 marks (last index -1), expected one with index 66

On mutant 101 the run also fails the marks of the two reset transfers and of the lone hit, as before.
On the design the run passes and ends at 51.1 us instead of 50.4 us.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (te-mutants-16a)
     - After (te-mutants-16b)
   * - all
     - 30 of 30
     - 30 of 30
   * - control
     - 20 of 20, one more proved equivalent (94)
     - 20 of 20, one more proved equivalent (94)
   * - mutant 92
     - caught by the lone test hit
     - caught by the lone test hit, the ``idle`` check and the run-held test
   * - mutant 101
     - caught by the marks after a reset and the lone test hit
     - caught besides by both road held tests and the run-held test
   * - control, the design's own bench alone (binds at a release)
     - 80 %, 92, 101, 106 and 107 survive
     - 80 %, unchanged

Both runs drew the same 51 mutants as te-release-8 and gave every one the same verdict.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Folder
     - Result
   * - te-mutants-16a
     - ``signoff run signoff/track_engine.toml --only mutants -j 4`` at f9262b0
     - /var/cache/h-mut-build/te_mutants_before (moved there after the run)
     - PASS, 30 of 30 and 20 of 20, 156 s
   * - te-mutants-16b
     - the same at f8687f9
     - /var/cache/h-mut-build/te_mutants
     - PASS, 30 of 30 and 20 of 20, 150 s
   * - te-sim-16b
     - ``tools/simulate.sh rtl`` on the partition's RTL, the testbench and the kit's cell and SRAM models, run reset_ports
     - /var/cache/h-mut-build/sim_te
     - BENCH PASS, ends at 51.1 us
   * - chip-bench-16b, te-bench-16b, eco-bench-16b, grade130-bench-16b
     - ``make bench``, ``make bench-track-engine``, ``make bench-eco``, ``make GRADE=130 bench-grade`` at f8687f9, held to four cores
     - /var/cache/h-mut-build/ci
     - chip OPEN on the listed reset_spi only (17 of 18), as in release 1.5; partition PASS (15 of 15, lines 98.182 %, branches 97.857 %, reset_ports passes); ECO chip PASS (18 of 18); both levels of the 130 MHz grade PASS, reset_ports ends at 46.2 us there
   * - chip-mutants-16b
     - the command of ``make mutants`` with ``-j 4`` in place of ``-j 8``, at f8687f9
     - /var/cache/h-mut-build/ci/otb_chip_mutants
     - OPEN on the listed row, since reset_spi fails with no mutant on, as in release 1.5

The ``--release`` run of the partition was not repeated, since the chip's testbench did not change, and neither were the mutants of the 130 MHz grade's partition.
The chip's probe was not changed, because both mutants are answered by a test and not by an argument.
