Testbench of release 1.4
========================

First transfer after rst_n
--------------------------

Up to release 1.3 the first access after most chip resets was a read of ID, and the writes that followed a reset could repeat a value written earlier in the run (Z_SCALE 0x00C5 and 0x00C6 in the write sweep and again in the first-transfer cases, 0x0099 in both the core reset sweep and the write sweep).
A write that lands a second time, late or with its bits shifted leaves no trace when the value it carries is the one the register should hold.

The first transfer after each rst_n is now a write, and the bench writes a value that the register has not held in that run.
The bench notes every value written to each register over SPI, in functional use and in shift mode, and draws the next value from an odd stride through the 256 values of the register, skipping its reset value and every value written before.
The value is read back at once, and the register is then written back to its reset value, so the checks and traffic that follow see the state that rst_n left.
The first write goes to Z_SCALE (reset value 0x0040) or to PEAK_THRESHOLD (0x000A), whichever the check after the reset does not read:

.. list-table::
   :header-rows: 1

   * - Reset
     - Register of the first write
     - Check after it
   * - start of every run, chip resets between cases, rst_n in traffic, the PMT FIFO and hit FIFO sweeps
     - Z_SCALE
     - ID, then the run's own checks
   * - rst_n across each edge of an SPI write (reset_spi), rst_n over an SPI write (reset_all), rst_n during a core reset
     - PEAK_THRESHOLD
     - Z_SCALE reads 0x0040, RESET_CONTROL reads 0
   * - rst_n across each edge of an SPI read
     - Z_SCALE
     - PEAK_THRESHOLD reads 0x000A
   * - the write cases of the transfers right after rst_n (8 cases)
     - Z_SCALE, the case's own transfer
     - two reads of the new value

Where a run reads all five reset values after a reset (check_register_file in spi_mask, and the return to functional use after shift mode in corners), a second chip reset with its first write on PEAK_THRESHOLD now follows, after which Z_SCALE must read 0x0040 again.
Three kinds of reset keep a read as their first transfer, because that read is what they test: the eight read cases of the transfers right after rst_n (Z_SCALE must read 0x0040), the rst_n inside shift mode in corners (every register must read its reset value in shift mode), and the 34 resets of reset_release, whose STATUS read in shift mode must start at a fixed core_clk edge.

Each run prints ``first writes after rst_n: N of M read back``.
The reset sweeps script needs this line in the logs of reset_spi and reset_link and passes only when every write was read back.

A bad SPI slave
~~~~~~~~~~~~~~~

tests/cases/first_transfer/spi_slave.sv is a copy of the ECO's slave in which the core side takes its frame from a register loaded at the last edge of a transfer.
A mark that rst_n clears and that only a last edge sets again enables that load, so the first transfer after rst_n completes with the frame of the transfer before the reset.
That earlier write lands a second time and the new write is lost.
The new write has a value that no earlier write had, so it shows as soon as it is read back. A first write of the earlier value would not show it.

``make first-transfer-bad`` copies the ECO's patched RTL twice, puts the bad slave into one copy, and runs reset_spi on both in the simulator (tools/simulate.sh, kind rtl, one after the other at 4 threads).
It passes only when the unmodified copy passes and the bad copy fails on a first-transfer check.

Runs
----

All runs are on commit 501272c with the working tree changes of this record (tb/otb_chip_tb.sv, scripts/reset_sweeps.py, flow/bench_checks.mk, the Makefile, tests/cases/first_transfer), not committed.
ft-eco-1, ft-frozen-1, ft-bad-1, ft-old-bad-1 and ft-gates-1 ran before the scan shift of the next section was added to corners, and the others after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Folder
     - Result
   * - ft-eco-1
     - ``signoff run signoff/otb_chip_eco.toml --only lock,design,bench,coverage -j 4``
     - /var/cache/h1-work/bench_eco (report kept as first_runs/bench_eco_1.json)
     - PASS, bench 18 of 18, 24.1 s of simulation, 98.32% of lines and 97.00% of branches
   * - ft-frozen-1
     - ``signoff run signoff/otb_chip.toml --only lock,design,bench,coverage -j 4``
     - /var/cache/h1-work/bench_frozen (first_runs/bench_frozen_1.json)
     - OPEN on the listed rows alone: bench 17 of 18, reset_spi fails with the write landing after rst_n at edges 0 to 28, 23.2 s
   * - ft-bad-1
     - ``make first-transfer-bad FIRST_TRANSFER_DIR=/var/cache/h1-work/first_transfer``
     - /var/cache/h1-work/first_transfer
     - passes: the ECO's RTL passes reset_spi (85 of 85 first writes), the bad slave fails it with 12 errors
   * - ft-old-bad-1
     - reset_spi of the release 1.3 testbench (``git show HEAD:tb/otb_chip_tb.sv``) on the bad copy of ft-bad-1, same simulator command
     - /var/cache/h1-work/old_tb
     - fails with 9 errors (below)
   * - ft-gates-1
     - ``make gates-eco ECO_VIEWS=/var/cache/final13r-build/views/otb_chip_eco TE_VIEWS=/var/cache/final13r-build/views/track_engine ECO_GATES_DIR=/var/cache/h1-work/gates_eco``
     - /var/cache/h1-work/gates_eco
     - stop-restart PASS, reset sweeps PASS, on the hand-off netlists of final-1.3 from random start 5
   * - ft-eco-2
     - as ft-eco-1
     - /var/cache/h1-work/bench_eco
     - PASS, bench 18 of 18, 29.9 s of simulation on a loaded machine, 98.32% of lines and 97.27% of branches
   * - ft-frozen-2
     - as ft-frozen-1, with ``-j 1``
     - /var/cache/h1-work/bench_frozen
     - OPEN on the listed rows alone, 11 of 12 runs pass, 22.4 s
   * - ft-bad-2
     - as ft-bad-1, with ``THREADS=1``
     - /var/cache/h1-work/first_transfer
     - passes, with the same failures of the bad slave as ft-bad-1
   * - ft-corners-1
     - corners in the simulator on the ECO's RTL (tools/simulate.sh, kind rtl)
     - /var/cache/h1-work/sim_corners
     - BENCH PASS, 5 of 5 first writes, partitions idle from 507 and 505 edges as before
   * - ft-gates-2
     - as ft-gates-1, with ``ECO_GATES_DIR=/var/cache/h1-work/gates_eco_2``
     - /var/cache/h1-work/gates_eco_2
     - stop-restart PASS, reset sweeps PASS, both simulations of the sweeps ended with exit 0 (706 s and 973 s)
   * - ft-mutants-1
     - ``signoff run signoff/otb_chip_eco.toml --only mutants -j 4``
     - /var/cache/h1-work/mutants_eco
     - PASS, 27 of 30 and 18 of 20 in control, the same survivors as before

ft-frozen-1 and ft-eco-1 print the same first-transfer lines, and the frozen RTL's only failure is the listed one::

   rst_n over an SPI write: 3 of 32 edges ignored
   BENCH FAIL at 1500806.2 ns: rst_n over an SPI write: the write landed after rst_n at edges 0 1 2 ... 27 28
   SPI transfers first after rst_n: 16 of 16 as required
   first writes after rst_n: 85 of 85 read back

The bad slave fails at the first reset of the run and at every reset with spi_cs_n high that follows a whole transfer::

   BENCH FAIL at 6953.0 ns: first access after rst_n: register 0x04 reads 0040 after the first write after rst_n, of 005b
   BENCH FAIL at 676253.0 ns: after rst_n across a read: register 0x02 reads 005a, expected 000a (mask ffff)
   BENCH FAIL at 717653.0 ns: rst_n during a core reset: register 0x02 reads 000a after the first write after rst_n, of 003d

The second line is the double write itself: PEAK_THRESHOLD 0x005A was written before the reset, and the first transfer after it wrote it again.
A reset that cuts into a transfer is followed by the transfer's own last edge, which sets the mark again, so the read and write sweeps meet the fault only at edge 31.

The release 1.3 testbench also fails on this slave, in the eight write cases of the transfers right after rst_n and in its write in the first cycle after rst_n, because those writes already differed from the write just before the reset (0x0011 plus the case number, then 0x00C0 plus the case number)::

   BENCH FAIL at 755808.2 ns: write first after rst_n of 50 ns, spi_cs_n high in reset, first edge 100 ns after the release: Z_SCALE reads 0011, then 0011, expected 00c0

So this slave does not show a weakness of the old bench. What the new bench adds is a first write after every other rst_n (85 in reset_spi and 25 in reset_all, against 9 writes before), and values that differ from all the run's earlier writes rather than from the last one.

On the routed netlists (ft-gates-2) the reset sweeps gave 32 of 32 cut writes ignored, 21 of 32 cut reads answered, 16 of 16 first transfers and 85 of 85 first writes in reset_spi (211,163 core cycles), and 10 of 10 first writes in reset_link, where 6 of the link's words were hit in both cycles (8 on the RTL).
ft-gates-1 gave the same figures, but the simulator script was changed in the working tree while it ran, and the shell that had started each simulation exited with 127 after the simulator had finished (``tools/simulate.sh: 25: x,: not found``), so it was repeated as ft-gates-2.

The gated FIFO entries' load condition
--------------------------------------

Each gated entry of the hit FIFO and of the output link loads only when its own write condition holds, and that condition is also the enable of its clock gate, so in functional use no gated edge reaches the entry without it.
The gate is also opened by scan_en, and a scan shift (test_mode and scan_en high, Interface, Scan) is within the interface.
corners now raises scan_en for eight core_clk cycles in shift mode, with rst_n held low around it, just before its rst_n of minimum length inside shift mode. Every gated entry then sees edges without a write.
Both branches left in ft-eco-1 (async_fifo.sv line 56 and output_link.sv line 56) are covered in ft-eco-2.

In ft-eco-2 the shift came before rst_n fell. The sign-off command's gatesim item on the hand-off netlists of final-1.3 (run gs-check-1, ``signoff run signoff/otb_chip_eco.toml --only gatesim -j 4`` in a copy of the working tree whose build folder is final-1.3r's, folder /var/cache/gscheck/eco_gatesim) then failed corners from random starts 2 and 3 (``output word 0c20 starts no record``), because in the netlists the shift moves the chains through the output link's flops, which then sent words.
With rst_n low during the shift the chains' reset flops hold, and only unreset storage shifts. gs-check-2 (commit 895db3a's testbench, folder /var/cache/gscheck/eco_gatesim2) passed 24 of 24 items, and the bench on the ECO's RTL (gs-bench-2, folder /var/cache/gscheck/eco_bench2) passed 18 of 18 with 98.32% of lines and 97.27% of branches, async_fifo.sv no longer in the list of uncovered lines.
The partition's gatesim item with the partition's changed testbench (gs-check-3, folder /var/cache/gscheck/te_gatesim) passed 24 of 24.

Control mutant 96
-----------------

The argument below is now proved, with its assumptions named (runs record Mutant survivors of release 1.4, mutant 96).

Mutant 96 removes the reset of ``u_clkrst.u_pmt_frame_sync.stage1``.
That stage then follows pmt_frame through rst_n, so in the first core_clk cycle after the release of the register file's reset the synchronizer's output shows the pmt_frame sample of the last edge before the release instead of 0, one cycle early, and only when pmt_frame was high at that edge.
The output goes to the link reset's quiet count in clock_reset and to trigger_pairing.
The quiet count starts at 10 after rst_n, and the mutant's early value reloads it with 8, which the design's count reaches one edge later anyway, so the count and link_reset_held are equal from the second edge on.
trigger_pairing is reset by the synchronized link reset, which holds it until both frame inputs have been low for 8 cycles, long after the two outputs are equal again.
In shift mode the link reset follows the rst_n pin, and the pairing would see a window running across the release one cycle early, but events are not run in shift mode and the RTL has no scan chain.
No pin sequence in functional use can therefore show it, and the argument stands. The central claim that a proof would need is: with test_mode low, the design and the mutant give equal link_reset_held at every edge, and equal pmt_frame_core at every edge at which link_core_rst_n is high.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Surviving
   * - chip-eco-signoff-5 (release 1.3)
     - 98.3%
     - 97.0%
     - 27 of 30
     - 18 of 20
     - 3, 5, 19, and 96, 97 in control
   * - ft-eco-2, ft-mutants-1
     - 98.32%
     - 97.27%
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 3, 5, 19, and 96, 97 in control

The new checks catch no further mutant. Mutants 23 and 99 stay equivalent and 26 set aside, as in chip-eco-signoff-5.

Not run
-------

The frozen RTL's mutants item was not run here; final-1.4 runs it. ft-* runs used the testbench before the plusarg-controlled port windows for the runs with delays were added beside these changes, and gs-* runs used it with them, off by default.
The runs of final-1.4 (Release 1.4 in the runs table) repeat every item on the committed testbench.
