Glitch power
============

The power of the chip in the run record Power comes from zero-delay activity, so a gate that switches twice in one cycle because its inputs arrive at different times is counted once or not at all.
This record gives the same figure from the activity of a gate-level run with the layout's delays at the typical corner (1.20 V, 25 C), beside the figure of a zero-delay run of the same netlists and window.

Method
------

The product is simulated as it was signed off in final-1.3r: the ECO chip's routed netlist with the four partitions' routed netlists in place of the partition instances, and the kit's cell, SRAM and pad models.
The testbench is that of release 1.3 (tb/otb_chip_tb.sv at commit 23cac63), run ``+test=workload +period_ns=8.51``, so that the stimulus is the one that sign-off took power from.
The window is the whole run, 0 to 418,376.555 ns, as in sign-off, which reads no ``[power]`` section and counts the run from its start.

The run without delays uses the simulator's netlist kind (tools/simulate.sh), with path delays and timing checks off.
The run with delays uses its ``sdf`` kind at the typical values: the chip's delay file at ``otb_chip_tb.dut`` and one file for each partition instance at ``otb_chip_tb.dut.u_trackN``, written by scripts/write_sdf.tcl from the typical SPEF of the hand-off views.
Both write the toggle count and the time at one of every net of the chip and the partitions (SAIF, scope ``otb_chip_tb.dut``).

``scripts/glitch_power.tcl`` reads the views and the routed netlists in OpenROAD, links the chip with the partitions as hierarchy, and reads the chip's typical SPEF and the partition's typical SPEF once for each instance.
The board drivers and loads are those of the constraints (a buf_8 on every input, 8 pF on every output).
The script reads the activity file itself and gives every pin on a net that net's toggle rate and duty. The timer's own SAIF reader was tried first and annotated 66 pins, because it looks up pins by name and the simulator lists nets.
The SRAMs' clock-to-output arcs are read as combinational from a copy of their Liberty, because the timer spreads activity only from registers and through combinational arcs, and 3,486 pins behind the memory outputs kept no activity otherwise.
The script writes each leaf instance's internal, switching and leakage power, and then reads the func constraints to list the register and clock cells, with the SRAMs cut out of the graph so that the clock does not run on through their outputs.

The script stops with a message when the activity file is missing, is cut off inside a block, has no instance at the scope, or annotates fewer than 95% of the pins:

.. code-block:: text

   glitch power: tests/cases/glitch_power/truncated.saif ends inside a block, so it is truncated
   glitch power: no instance of tests/cases/glitch_power/foreign_scope.saif matches the scope otb_chip_tb.dut
   glitch power: only 0.00 % of the pins have activity from tests/cases/glitch_power/sparse.saif
   glitch power: activity tests/cases/glitch_power/missing.saif is missing

``scripts/glitch_power.py`` groups the two instance tables by component, by unit and by cell kind, with the groups and names of ``scripts/power_breakdown.py``, and lists the nets whose transitions rose most.

``make glitch-power`` runs both simulations, both power runs and the comparison into ``build/glitch_power/glitch_power.csv``. It is not part of CI.
``ZERO_ACTIVITY`` and ``GLITCH_ACTIVITY`` take activity files of earlier runs, and ``GLITCH_SDF_CHIP`` and ``GLITCH_SDF_TE`` the delay files (``{instance}`` stands for the partition instance).
``make glitch-power-bad`` gives the script the four bad inputs above, and passes only when each stops it with its own message (glitch-power-bad-1).

Power is computed in OpenROAD, as sign-off computes it. The router's timer was tried on the same inputs (zero-power-2) and gave 73.400 mW against 82.746 mW, with every flip-flop's internal power 2.5 to 2.9 uW lower at the same pin activity.

Without delays
--------------

zero-power-1 gives 82.746 mW, 0.197 mW (0.24%) above the sign-off figure of 82.549 mW (chip-eco-signoff-6 with te-signoff-13).
Sign-off simulates the chip's netlist with the partitions as RTL for the chip's cells, and the chip's RTL with the partition's netlist at u_track3 for the partition, both in two states and without delays.
The toggle counts agree: the nets sampled (u_event.read_word[0][33] with 485 transitions and a duty of 0.7994, the clocks with 98,325 core_clk transitions) have the same counts in both, and the flops of the chip differ by 0.005 mW in all.
The difference is at the partition boundary. Here the chip's cells that drive a partition pin see the partition's wires and first cells, where sign-off sees the pin capacitance of the partition's Liberty, and the partition's port cells drive the chip's wires instead of the 0.02 pF of the partition's own run.

.. list-table:: Zero-delay figures against sign-off (mW)
   :header-rows: 1

   * - Part
     - Sign-off
     - zero-power-1
     - Difference
   * - chip's clock cells
     - 7.422
     - 7.519
     - +0.097, switching into the partition clock pins
   * - chip's flops
     - 11.775
     - 11.771
     - -0.005
   * - chip's logic, hold and repair buffers
     - 0.443
     - 0.435
     - -0.008
   * - chip's SRAMs
     - 0.217
     - 0.217
     - 0
   * - pads
     - 6.385
     - 6.386
     - +0.001
   * - chip's own cells
     - 26.243
     - 26.328
     - +0.085
   * - partition (u_track3 here)
     - 14.077
     - 14.111
     - +0.034, of it +0.020 in the clock cells and +0.011 in the port buffers
   * - chip with four partitions
     - 82.549
     - 82.746
     - +0.197

The four partitions draw 14.104, 14.098, 14.106 and 14.111 mW, so counting u_track3 four times, as the power record does, gives 82.773 mW.

With delays
-----------

glitch-power-1 ran the whole workload with delays in 104 minutes at one core, where the zero-delay run takes 90 seconds, and ended with BENCH PASS.
Its chip delay file is the one before the chip's wires into the partition pins were folded into the partition files, so those 236 wires were dropped by the simulator (302 unresolved, 66 of them into the bond pads) and the partition inputs arrive up to a wire delay early. Every partition input is registered at the partition's edge, so this moves no glitch that the figures count.

.. list-table:: Power over the workload window (mW), zero-power-1 and glitch-power-1
   :header-rows: 1

   * - Part
     - Without delays
     - With delays
     - Change
   * - chip's clock cells
     - 7.519
     - 7.519
     - 0
   * - chip's flops
     - 11.771
     - 11.870
     - +0.8%
   * - chip's logic, hold and repair buffers
     - 0.435
     - 0.533
     - +22.4%
   * - chip's SRAMs
     - 0.217
     - 0.216
     - -0.2%
   * - pads
     - 6.386
     - 6.386
     - 0
   * - chip's own cells
     - 26.328
     - 26.525
     - +0.7%
   * - u_track0
     - 14.104
     - 14.512
     - +2.9%
   * - u_track1
     - 14.098
     - 14.514
     - +3.0%
   * - u_track2
     - 14.106
     - 14.523
     - +3.0%
   * - u_track3
     - 14.111
     - 14.552
     - +3.1%
   * - chip with four partitions
     - 82.746
     - 84.626
     - +2.3%
   * - chip with u_track3 four times, as the power record counts it
     - 82.773
     - 84.733
     - +2.4%

By unit, only the logic rises by more than 10%: the chip's logic gates outside the hold and repair buffers by 54% (0.176 to 0.270 mW), and each partition's logic cells by 41 to 45% (0.63 to 0.91 mW in u_track3, hold and repair buffers included).
In u_track3 the banks rise by 1.1%, the lanes by 3.7%, the road test by 8.9% and the hold and repair buffers by 7.9%. In the chip u_pmt rises by 1.5%, u_out by 3.8% and every other unit by less than 1%.
The chip's nets toggle 5.8% more and the partitions' 30 to 33% more.
Within each partition the flops rise by 2.2 to 2.6% and the SRAMs by 0.9%, while the clock tree does not change.
Of the 1.88 mW added in all, the flops take 0.38 mW, the SRAMs 0.34 mW and the logic cells the rest, most in xnor2 and xor2 (0.35 mW), o21ai, a22oi and inverters.

Where the power rises by more than 10%, the added transitions are on the gates in front of a few register groups, found by walking each net forward to the registers that it reaches:

.. list-table:: Nets with the largest rise in transitions, glitch-power-1
   :header-rows: 1

   * - Net (driver)
     - Transitions without and with delays
     - Registers it reaches
   * - u_track1/_06053_ (o21ai_1), u_track1/_06063_ (inv_1), u_track3/_06207_ (a21oi_1)
     - 3,366 and 30,300, 3,366 and 26,920
     - g_lane[*].u_radius.sine and cosine
   * - u_track3/_06369_ (inv_1), u_track3/_05683_ (a21oi_1), u_track3/_05684_ (o21ai_1)
     - 1,823 and 23,505, 2,399 and 24,043
     - u_road.radius2 and g_bank[*].u_bank.address2
   * - u_trackN/_06403_, _06416_, _06429_ (xnor2_1)
     - about 13,500 and 35,800
     - g_bank[*].u_bank.forward3
   * - u_trackN/_02765_ (nor3_1)
     - 12,544 and 37,632
     - scan_count
   * - _21524_, _21526_ (inv_1)
     - 42 and 27,226, 21 and 22,571
     - u_out.published_pointer

The radius of each lane is the clamped sum of two products, x_offset times cosine plus y_offset times sine, in logic between the sine and cosine registers and the banks' address2 and the road test's radius2. Its multipliers and adder settle through many partial results each cycle.
The sine and cosine registers of each radius unit load a quarter-wave table. Its index comes from a quadrant fold (a subtraction from 64) and, for the cosine, from the angle plus 64, and the table's decode sees every intermediate value of that arithmetic.
The bank's forward3 register loads the comparison of address2 with address3 (xnor2 on the address bits), whose two addresses come from registers at different distances.
The PMT receiver's write index and FIFO read pointer are incremented counters, and the nets in front of buffer_address and write_index see the carry settle in steps.
The output link's published_pointer takes write_pointer at every core edge where out_clk_div is low. Its nets toggle almost never without delays and about 5,000 times with them, which points to the load multiplexer glitching each time its select changes while both data inputs are at one.
The same gates raise the flops' power, because every glitch that reaches a D pin is counted in the flop's internal power, and the SRAMs' input pins add 0.013 mW a macro.

Limits
------

The specification (Power) limits the chip with four partitions to 90.0 mW, its clock network to 11.3 mW and the partition to 14.08 mW.
With delays the chip draws 84.63 mW (84.73 mW with u_track3 counted four times), within its limit, and the clock network 7.52 mW, unchanged.
The partitions draw 14.51 to 14.55 mW with delays, 2.9 to 3.1% above their zero-delay figures. The partition's own sign-off figure of 14.077 mW, raised by the same share, gives about 14.50 mW. Either way the partition is over its limit of 14.08 mW once glitches are counted.
This is an open finding. The limit was set at the zero-delay figure, and the design does not change in this release.

The first 100 us (glitch-power-2 against zero-power-3), run with the folded delay files, gave the same picture: the chip +2.4% (58.405 to 59.808 mW), the chip's own cells +0.7% and the partitions +3.7 to 4.1%, with their logic up 38 to 43%.

What is and is not modelled
---------------------------

The delays are the layout's at the typical corner, from the typical SPEF, with every cell, path, wire and timing check of the delay files applied (66 wires into the bond pads, which have no model, left out).
The simulator treats path delays as inertial, so a pulse shorter than a cell's delay does not pass that cell. A real gate passes part of such a pulse, so the figures here can be low by the power of those partial pulses.
A pulse that passes is counted as a full transition at the net's whole capacitance.
The SRAMs' power is the Liberty's, which charges each pin transition and each access. Glitches inside the macro and on its internal bit lines are not modelled.
Crosstalk is not modelled: the delays have no coupling, and the SPEF's coupling capacitance counts as capacitance to ground.
The testbench of release 1.3 drives the inputs at its own times, not at the SDC budgets. glitch-power-1 reported 472 setup violations, 85 of them in the first microsecond after the clocks start and most of the others on the PMT receiver's input, FIFO and crossing registers (u_pmt.u_fifo 170, entry_high 52, buffer_data 46) and the hit FIFO's (29). The timing checks do not change any value in these runs, so the activity is that of a chip whose registers all caught their data.
The leakage is the Liberty's state-dependent leakage with the run's duty, 0.02 mW in all.

Runs
----

All runs are on the views of final-1.3r (/var/cache/final13r-build/views), with the working tree of commit 23cac63 and this record's uncommitted files (scripts/glitch_power.tcl, scripts/glitch_power.py, flow/glitch_power.mk, tests/cases/glitch_power).
The simulator ran at the threads given, and each power run on one core.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Folder
     - Result
   * - zero-power-1
     - workload without delays, whole window, 3 threads (90 s), then the power script
     - /var/cache/h4-work/zero-power-1
     - BENCH PASS, 258,820 of 258,836 pins annotated (the 16 left are bond pad pins on supply nets), 82.746 mW
   * - zero-power-2
     - zero-power-1's activity, the power script in the router's timer
     - /var/cache/h4-work/zero-power-2
     - 73.400 mW, not used
   * - zero-power-3
     - workload without delays, first 100 us, 1 thread (34 s)
     - /var/cache/h4-work/zero-power-3
     - stopped by the watchdog at 100 us as intended, 58.405 mW
   * - glitch-power-1
     - workload with typical delays, whole window, 3 threads given (one core used, 104 minutes), the chip's delay file before its partition wires were folded into the partition files and the partition file as written
     - /var/cache/h4-work/glitch-power-1
     - BENCH PASS, 472 setup violations, 84.626 mW
   * - glitch-power-2
     - workload with typical delays, first 100 us, 1 thread (23 minutes), delay files copied to /var/cache/h4-work/sdf-h3-1924 (hashes in inputs.sha256)
     - /var/cache/h4-work/glitch-power-2
     - stopped by the watchdog at 100 us as intended, 210 setup violations, 59.808 mW
   * - glitch-power-make-1
     - ``make glitch-power`` with ``ZERO_ACTIVITY`` and ``GLITCH_ACTIVITY`` set to the activity files of zero-power-3 and glitch-power-2
     - /var/cache/h4-work/glitch-power-make-1
     - the same figures as zero-power-3 and glitch-power-2 (58.405 and 59.808 mW)
   * - glitch-power-bad-1, glitch-power-bad-2
     - ``make glitch-power-bad`` with the four bad activity files, the second after the script's last edit
     - /var/cache/h4-work/make-bad, /var/cache/h4-work/make-bad-2
     - each stopped the script with its own message, both times

These runs used the simulation options by hand, because the netlist kind of tools/simulate.sh took no activity file then, and the make ran its power steps and the comparison on their activity files.

Release run
-----------

In the clean clone of the gate-level runs of release 1.4 (final-1.4s, commit 3c90471 for this target, empty build folder), ``make glitch-power`` ran on the hand-off views of final-1.4, whose netlists are those above byte for byte, with the testbench of release 1.4.
Its run without delays, zero-power-4, gave 79.712 mW over the window of 428,724.715 ns, 0.197 mW above the sign-off figure of 79.515 mW (chip-eco-signoff-7), the same offset as zero-power-1, with 258,820 of 258,836 pins annotated.
Its run with delays, glitch-power-3, started at 22:05 and, like glitch-power-1, ran on one core of the three given. It had not finished when release 1.4 was recorded, so it gives no figure here, and the figures of record are those of glitch-power-1 against zero-power-1 above.
The rise in logic power was traced to register groups for the nets with the largest rise in transitions only, not apportioned over every logic cell.
