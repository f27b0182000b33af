track_engine sign-off
=====================

The whole sign-off command ran on the routed partition of commit 2a67a46 (run te-signoff-1, 28 checks, about 7 minutes at 6 cores), with the chip's testbench testing the partition where it stands.
Its verdict was SIGNOFF PASS, and its figures were written to runs/signoff.csv by the same run (``--record``).

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   figures: setup_slack_ns=0.27147 hold_slack_ns=0.074199 power_mw=14.108 synth_cells=6882
   SIGNOFF PASS track_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Figures of te-signoff-1
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, hold slack
     - +0.271 ns, +0.074 ns
   * - clock latency, skew among registers, port skew
     - 1.337 ns, 0.161 ns, 0.054 ns
   * - lines and branches covered
     - 98.2%, 97.9%
   * - mutants caught, all and control
     - 96.7%, 80.0%
   * - power at 8.51 ns, workload activity
     - 14.1 mW
   * - static IR drop (its share of 1.5%)
     - 0.035% (0.42 mV), fed over the TopMetal1 pins
   * - die, cell area
     - 1.377 mm2, 119,114 um2

A first whole run (te-signoff-0) failed drc and lvs on every shape, because the GDS was older than the database: a stale abstract of the partition in the build folder had stopped the GDS merge with a duplicate macro name. The merge was repeated, drc and lvs passed alone, and then the whole run above passed.
Density rules are not part of the partition's decks. The drop is static with ideal supplies at the partition's pins, so the chip's own drop adds to it.

A second whole run on the same layout (te-signoff-2, into the default folder that the chip's levels check reads) compared its figures with runs/signoff.csv and passed that check too: SIGNOFF PASS track_engine, 29 passed.

Third run
---------

A third whole run (te-signoff-3, commit 5980191, into the default folder) rebuilt the partition from an empty build folder, with the scan stitch that ends the partition's chain on a register with reset (commit 5c78d23), and passed: SIGNOFF PASS track_engine, 29 passed, in about 8 minutes at 6 cores.

.. list-table:: Figures of te-signoff-3 against te-signoff-1
   :header-rows: 1

   * - Figure
     - te-signoff-1
     - te-signoff-3
   * - setup slack, hold slack
     - +0.271 ns, +0.074 ns
     - +0.379 ns, +0.055 ns
   * - clock latency, skew among registers, port skew
     - 1.337 ns, 0.161 ns, 0.054 ns
     - 1.066 ns, 0.050 ns, 0.034 ns
   * - lines and branches covered
     - 98.2%, 97.9%
     - 98.2%, 97.9%
   * - power at 8.51 ns, workload activity
     - 14.1 mW
     - 14.2 mW
   * - static IR drop
     - 0.035%
     - 0.044% (0.53 mV)
   * - logic cells
     - 6,633
     - 6,633

.. code-block:: text

   figures: bench_cycles_per_hit=8 bench_wake_cycles_max=4 synth_cells=6882 die_area_um2=1.3765e+06
            core_area_um2=7.1511e+05 cell_area_um2=1.1918e+05 wire_length_um=3.5712e+05 power_mw=14.18
            period_ns=8.51 setup_slack_ns=0.37866 hold_slack_ns=0.0549
   SIGNOFF PASS track_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Fourth run, on the outline at 52%
---------------------------------

The partition was reshaped to hold its banks in one column (runs record, Floorplan at 52% utilization), given a post-route ECO stage and its own metal fill.
A first whole run on it (te-signoff-4) passed every check but record, whose area and wire-length figures had moved with the outline.
The run te-signoff-5 then rebuilt both levels from an empty build folder in a clean clone of commit da153ea (``make signoff SIGNOFF_FLAGS=--record``), wrote its figures to runs/signoff.csv and passed: SIGNOFF PASS track_engine, 28 passed, with the lock item not applicable in the clone.
Its figures equal those of te-signoff-4, because the flow repeats exactly at four threads.

.. list-table:: Figures of te-signoff-5 against te-signoff-3
   :header-rows: 1

   * - Figure
     - te-signoff-3
     - te-signoff-5
   * - outline
     - 1400.64 um x 982.80 um, 1,376,549 um2
     - 1311.84 um x 1047.06 um, 1,373,575 um2
   * - setup slack, hold slack
     - +0.379 ns, +0.055 ns
     - +0.357 ns, +0.070 ns
   * - clock latency, skew among registers, port skew
     - 1.066 ns, 0.050 ns, 0.034 ns
     - 1.168 ns, 0.106 ns, 0.020 ns
   * - wire length
     - 357,120 um
     - 408,038 um
   * - lines and branches covered
     - 98.2%, 97.9%
     - 98.2%, 97.9%
   * - power at 8.51 ns, workload activity
     - 14.2 mW
     - 14.1 mW
   * - static IR drop
     - 0.044%
     - 0.048% (0.58 mV)
   * - logic cells, placed cells
     - 6,633
     - 6,633, 8,916

The longer wires come from the logic band, which the hit and peak ports share with the lane channels that run the full bank width.

.. list-table:: Worst paths of te-signoff-5
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Worst setup path, where its delay lies
     - Hold (ns)
     - Worst hold path
   * - func, slow
     - +0.357
     - bank 2 ``A_DOUT[24]`` to its own ``B_DIN``, 6.91 ns in the bank's access
     - +0.226
     - ``g_bank[3].u_bank.mask3[3]`` to the bank's mask pin, through a hold delay cell
   * - func, typical
     - +1.941
     - ``part_q[1]`` to ``peak_angle[6]``
     - +0.146
     - ``g_bank[2].u_bank.mask3[2]`` to the bank's mask pin
   * - func, fast
     - +2.418
     - ``part_q[1]`` to ``peak_angle[6]``
     - +0.070
     - ``g_bank[3].u_bank.read2`` to the bank
   * - shift, slow
     - +2.224
     - rst_n to ``g_bank[2].u_bank.forward3`` (bounded clear)
     - +0.226
     - as in func
   * - shift, typical
     - +2.908
     - as at slow
     - +0.146
     - as in func
   * - shift, fast
     - +3.287
     - as at slow
     - +0.070
     - as in func

The slow setup path is the read-modify-write of a bank, whose access time is most of the period. What would be tried next on it is to register the forwarding select one cycle earlier, which the RTL freeze does not allow without a failing report.
The fast hold path into the bank is met by the ECO's margin, and the next step would be a larger hold target on the bank pins alone.

.. code-block:: text

   figures: bench_cycles_per_hit=8 bench_wake_cycles_max=4 synth_cells=6882 die_area_um2=1.3736e+06
            core_area_um2=1.3537e+06 cell_area_um2=1.1759e+05 wire_length_um=4.0804e+05 power_mw=14.086
            period_ns=8.51 setup_slack_ns=0.35716 hold_slack_ns=0.070437 timed_endpoints=3489 exceptions=6
            excepted_endpoints=146 max_delays_ns=4
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS track_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Release 1.1
-----------

Run final-1.1 rebuilt the partition from an empty build folder in a clean clone of commit 8d65064 (``make signoff SIGNOFF_FLAGS=--record``). Its layout is the one of release 1.0, and only its final extraction and timing views changed (runs record, Extraction as sign-off extracts).
The whole run te-signoff-8 passed, with every check passed or not applicable: setup +0.357 ns and hold +0.070 ns, 14.086 mW, static drop 0.048%, coverage 98.18% of lines and 97.86% of branches, and mutants 30 of 30 (100%), with the run reset_release in the bench that catches the survivor of release 1.0 (Testbench on the RTL, The release of the partitions' reset).
The release bars on the same layout (te-release-2) passed with 29 checks, and its record item compared every figure with those te-signoff-8 had written.
The flow's final report reads +0.329 ns of setup and +0.072 ns of hold, 0.028 ns and 0.002 ns from sign-off.


Release 1.2
-----------

Run final-1.2 rebuilt the partition from an empty build folder in a clean clone of commit a486462 (``make signoff SIGNOFF_FLAGS=--record``), now with 9 groups of spare cells (162 spares and 63 tie cells, 3,021 um2) placed after global placement (runs record, Spare cells and the metal-only ECO).
The whole run te-signoff-9 passed, with every check passed or not applicable: setup +0.322 ns and hold +0.069 ns, 14.077 mW, static drop 0.062% (0.74 mV), coverage 98.2% of lines and 97.9% of branches, and mutants 30 of 30 (100%). Of the control draw 18 were caught, one is equivalent and two survive (106 and 107, both named in the item's notes), against four survivors in release 1.1.
The spares passed every sign-off item as they are: the structure, equivalence, crossings, timing and clock items take their tied clocks and open outputs without an entry.
The release bars on the same layout (te-release-3, ``signoff run signoff/track_engine.toml -j 4 --release`` into its own folder) passed with 29 checks, its record item comparing every figure with those te-signoff-9 had written.
The flow's final report reads +0.277 ns of setup and +0.069 ns of hold, 0.045 ns and 0.000 ns from sign-off.
Global routing had 1 gcell edge over the adjusted capacity by 1 track, with free tracks, as in release 1.1, and detailed routing ended with no violation.

.. list-table:: Worst slack (ns) of release 1.1 (te-release-2) and release 1.2 (te-signoff-9)
   :header-rows: 1

   * - Mode and corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func slow
     - +0.357
     - +0.322
     - +0.226
     - +0.224
   * - func typical
     - +1.941
     - +1.989
     - +0.146
     - +0.135
   * - func fast
     - +2.418
     - +2.443
     - +0.070
     - +0.069
   * - shift slow
     - +2.225
     - +2.161
     - +0.226
     - +0.224
   * - shift typical
     - +2.908
     - +2.874
     - +0.146
     - +0.135
   * - shift fast
     - +3.287
     - +3.271
     - +0.070
     - +0.069

The figures are from runs/figures_1.1.csv and runs/figures_1.2.csv, which ``make release-figures`` writes from the sign-off reports.
Power is 14.077 mW against 14.086 mW, and the static drop 0.062% against 0.048%.


Release 1.3
-----------

Release 1.3 leaves the partition as it was: its RTL, constraints and flow did not change, and only procedures of the shared spare cell script that its flow does not call were added.
Run final-1.3 rebuilt it from an empty build folder in a clean clone of commit d92fb73, and its synthesized netlist and final DEF are byte for byte those of final-1.2 (compared with cmp).
The whole run te-signoff-12 passed with the figures of te-signoff-9 in every mode and corner: setup +0.322 ns and hold +0.069 ns, 14.077 mW, static drop 0.062%, coverage 98.2% of lines and 97.9% of branches, mutants 30 of 30.
The release bars on the same layout (te-release-5, into its own folder) passed, their record item comparing every figure with those te-signoff-12 had written.
The repeat final-1.3r (commit 84dce2c, records only after d92fb73), in a clone where the sign-off command finds the locked files, gave the same netlist and DEF again; te-signoff-13 passed with the lock item compared and passed, and its release bars te-release-6 passed with 30 checks.
The two clean runs before it (final-1.3a, commit b39b4ac, and final-1.3b, commit 3e7266e) had given the same partition, te-signoff-10 and te-signoff-11 passing with the same figures, and te-release-4 passing on the layout of final-1.3b.
The partition's power is the same 14.08 mW, so its limit for release 1.3 is met with no margin, and the chip counts each partition with it (Power record).

Release 1.4
-----------

Release 1.4 leaves the partition as it was and changes its testbench and the chip's.
Run final-1.4 (clean clone of commit bfb3bdf, empty build folder, placed where the sign-off command finds the locked files) rebuilt the partition byte for byte as in final-1.3 (make release-hashes-check).
te-signoff-14 passed with 29 checks and the same timing, area and layout figures: setup +0.322 ns and hold +0.069 ns, coverage 98.2% of lines and 97.9% of branches, mutants 30 of 30, and now 20 of 20 in control, as the tests at the partition's ports catch 106 and 107 (runs record Mutant survivors of release 1.4).
Its power reads 13.33 mW with static drop 0.061%, against 14.08 mW and 0.062% in te-signoff-12, because the workload run of the chip's testbench, whose activity it takes, now starts with the first-transfer write after its first rst_n and runs 428.7 us against 418.4 us. The SRAM line fell from 9.38 to 8.73 mW, and the cause was not traced beyond the longer window.
The release bars te-release-7 passed with 30 checks. At a release only the chip's testbench counts for the partition, so control mutants 92, 101, 106 and 107 survive there (16 of 20), as in te-release-5.


Exceptions
----------

The partition's constraints hold six exceptions as the sign-off command counts them: the bound on rst_n and its hold false path, which both modes read, and the case analysis on test_mode and scan_en in each mode.
The exceptions item counted 6 exceptions and 146 excepted endpoints on the partition as rebuilt at commit b741c46 (run te-exceptions-0) and again after the reasons were completed at commit f67f254 (run te-exceptions-1, on the partition as rebuilt in the main build folder, with the sdc, slack and constrained items).

The endpoints of each exception are counted by ``make exceptions`` in the same way as the chip's (chip sign-off record, Exceptions), in a session for each mode at the slow corner on the final database and the sign-off command's parasitics.
The kinds of endpoint are told from the cell and pin at each endpoint, and their descriptions and the reasons come from the table of reasons beside the constraints, because a timer cannot write them.
Lines that share a reason and cover the same endpoints form one row, and a count in such a row holds for each of its lines.

The table is from the exception step of the make of final-1.3 (commit d92fb73), which counted the endpoints on the release 1.3 layout after its sign-off runs, in the clean clone that made them, with the same totals as te-signoff-12. The make writes its tables into build/exceptions under the commit's name; this one was put into the record from that step's counts with ``scripts/format_exceptions.py --into`` and the run's name as its title, with no new count. Runs exceptions-4, exceptions-3 and exceptions-2 had made it on the layouts of releases 1.2, 1.1 and 1.0.
That sign-off's report judged the same final DEF, and its exceptions item gives the same totals.
Its counts agree with those of te-exceptions-1 for every line (4 and 4 in func, 69 and 69 in shift), and so do the kinds of endpoint. Each mode's two rst_n lines now share one row, and the register names are the netlist's full names.

.. begin of the exceptions table, written by make exceptions

.. list-table:: Exceptions of the partition, final-1.3
   :header-rows: 1

   * - Mode, line
     - Exception
     - Endpoints
     - Clocks
     - Representative path
     - Reason
   * - func, 30 and 31
     - ``set_case_analysis 0 [get_ports test_mode]`` and ``set_case_analysis 0 [get_ports scan_en]``
     - not counted
     - none
     - none
     - functional use holds the partition out of test
   * - func, 62 and 63
     - ``set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]`` and ``set_false_path -hold -from [get_ports rst_n]``
     - 4 on each line: 2 clears (u_reset.stage1 and u_reset.stage2) and 2 pins without a check (the port's antenna diode and the test input of the reset multiplexer, which test_mode deselects)
     - none to core_clk (none at 2 endpoints)
     - ``rst_n`` to ``u_reset.stage1$_DFF_PN0_/RESET_B``
     - rst_n is asynchronous and the synchronizer retimes its release
   * - shift, 34 and 35
     - ``set_case_analysis 1 [get_ports test_mode]`` and ``set_case_analysis 1 [get_ports scan_en]``
     - not counted
     - none
     - none
     - shift enables the chains and opens the clock gate
   * - shift, 62 and 63
     - ``set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]`` and ``set_false_path -hold -from [get_ports rst_n]``
     - 69 on each line: 67 clears (flip-flops, through the synchronizer bypass), 1 clock gate enable (u_gate.u_cell/GATE) and 1 pin without a check (the antenna diode)
     - none to core_clk (none at 1 endpoint)
     - ``rst_n`` to ``g_bank[2].u_bank.forward3$_DFF_PN0_/RESET_B``
     - the tester holds rst_n while shifting, and the test enable overrides the gate's enable

In all, 6 exceptions cover 146 endpoints, counted once for each line and mode, of 3,489 timed endpoints in the modes func and shift.

.. end of the exceptions table

No exception of the partition covers a path inside one clock, because rst_n has no input delay and every path that its two exceptions cover starts unclocked.
The shift row was wider than its written reason, which named only the flip-flops' clears. The clock gate's enable is now named in the constraint's comment, and the exception keeps its form, because without the bound that path would be unconstrained.

.. list-table:: Exception figures before and after
   :header-rows: 1

   * - Figure
     - te-exceptions-0
     - te-exceptions-1
   * - exceptions
     - 6
     - 6
   * - excepted endpoints
     - 146
     - 146
   * - timed endpoints
     - 3,489 (te-signoff-3)
     - 3,489
   * - setup slack, hold slack
     - +0.379 ns, +0.055 ns (te-signoff-3)
     - +0.357 ns, +0.070 ns

Note that the partition's rst_n is driven at the chip not only by the rst_n pad but in func also by the reset counters of the register file, which are core_clk registers.
The hold false path leaves the partition's timing views without a hold or removal arc on rst_n, so the chip's timing through these views checks only the setup side of that path.
The removal side is checked by the chip's flat timing, as the chip's sign-off record gives under Exceptions.
The release is safe in any case as long as rst_n reaches only the synchronizer's two clears in func, which the func rows show. stage2 samples the cleared stage1 at the edge where its own clear releases, and stage1 then has a whole cycle to settle, so a release inside the removal window can only delay the partition's reset release by one cycle.
