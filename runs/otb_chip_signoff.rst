otb_chip sign-off
=================

The whole sign-off command ran on the chip of run chip-route-2 (commit d05799d), with the partition of te-signoff-3 as a black box (run chip-signoff-1, `signoff run signoff/otb_chip.toml --record -j 6`, about 25 minutes at 6 cores).
Its verdict is SIGNOFF OPEN: 29 checks passed and the one open check, mutants, stands in the pending list.
The same run wrote the chip's rows of runs/signoff.csv, so its record check compared nothing (N/A). The next whole run compares against them.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 53 s
   PASS  crossings    9 of 9 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        48 of 48 items passed, 115 s
   PASS  clocks       19 of 19 items passed, 285 s
   PASS  sdc          23 of 23 items passed, 291 s
   PASS  gatesim      22 of 22 items passed, 392 s
   PASS  ir           2 of 2 items passed, 444 s
   PASS  coverage     3 of 3 items passed, 511 s
   PASS  rtl          7 of 7 items passed, 538 s
   OPEN  mutants      1 of 2 items passed, 996 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 1478 s
   PASS  lvs          26 of 26 items passed, 1505 s
   SIGNOFF OPEN otb_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

.. list-table:: Figures of chip-signoff-1
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, hold slack, both modes, every corner
     - +0.884 ns, +0.067 ns
   * - lines and branches covered
     - 98.0%, 96.4%
   * - mutants caught
     - 24 of 30 (80%, bar 85%)
   * - power at 8.51 ns, workload activity, typical corner
     - 96.7 mW
   * - static IR drop, VDD and VSS (limit 1.5%)
     - 0.73% (8.8 mV), 0.65% (7.8 mV), fed from the supply pads
   * - DRC with density rules, LVS
     - 0 violations, 26 of 26 items
   * - die, cell area
     - 14.1 mm2, 639,609 um2

What was not run or not checked:

- The kit's extra DRC rules, which the configuration leaves out for a design of over 10,000 cells. Inside the pads, bond pads, SRAMs and partitions the DRC reads nothing: 925 markers where a bond pad meets its I/O cell fall inside those black boxes and are not counted. The partition's own DRC and LVS passed in te-signoff-3.
- The stricter antenna deck of the kit's notes was not run on the chip's GDS. The antenna check of the sign-off command passed, and the router placed diodes at the partitions' edges. The deck was run later on the GDS of release 1.0 and reported no item (antenna-2, Antenna ratios on the chip's GDS).
- The chip's fill lies over the partitions too. Their timing views come from the partition's own extraction, which has no fill.
- The six surviving mutants change logic that no input reaches (pending list). No better tests were written for them in this pass.

Signed off on the floorplan at 52%
----------------------------------

The chip was rebuilt on the floorplan sized by area (runs record, Floorplan at 52% utilization), with the post-route ECO stage, the partitions' own fill, the narrowed exceptions and the new testbench runs.
A first whole run on it (chip-signoff-2, at commit 867b967 with the ECO stage and the partition fill before their commits) passed every check but four: mutants, because the pending row had nothing left to hold (27 of 30 caught), levels and lvs, because the partition's GDS had changed since its own run, and record, whose figures had moved with the floorplan.
The pending row was removed.

The run chip-signoff-3 then rebuilt both levels from an empty build folder in a clean clone of commit da153ea (``make signoff SIGNOFF_FLAGS=--record``, 47 minutes for both levels, the own checks and the views), after te-signoff-5 had judged the partition's GDS.
It wrote the chip's figures to runs/signoff.csv and passed: SIGNOFF PASS otb_chip, 29 passed, with the lock item not applicable in the clone.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 1137 s
   PASS  drc          3 of 3 items passed, 1667 s
   figures: bench_cycles_per_hit=8 bench_wake_cycles_max=4 synth_cells=30605 die_area_um2=1.1923e+07
            core_area_um2=7.446e+06 cell_area_um2=6.3581e+05 wire_length_um=2.6329e+06 power_mw=96.154
            period_ns=8.51 setup_slack_ns=0.83977 hold_slack_ns=0.028279 timed_endpoints=26046
            exceptions=23 excepted_endpoints=5175 max_delays_ns=103.54
   SIGNOFF PASS otb_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table:: Figures of chip-signoff-3 against chip-signoff-1
   :header-rows: 1

   * - Figure
     - chip-signoff-1
     - chip-signoff-3
   * - die
     - 3755 um square, 14,100,025 um2
     - 3453 um square, 11,923,209 um2
   * - setup slack, hold slack
     - +0.884 ns, +0.067 ns
     - +0.840 ns, +0.028 ns
   * - wire length
     - 2,340,600 um
     - 2,632,890 um
   * - power at 8.51 ns, workload activity
     - 96.7 mW
     - 96.2 mW
   * - static IR drop
     - 0.73% (VDD)
     - 0.73% (8.8 mV)
   * - mutants caught
     - 24 of 30 (80%)
     - 27 of 30 (90%)
   * - lines and branches covered
     - 98.0%, 96.4%
     - 98.2%, 97.1%
   * - exceptions, excepted endpoints
     - 27, 5,135
     - 23, 5,175
   * - cells of all levels
     - 
     - 54,889 logic cells

chip-signoff-2 read 39.8 mW of power on a layout of the same floorplan, against 96.2 mW in chip-signoff-3.
The difference is 4 x 14.09 mW, the power of the four partitions, and the cause is the partitions' own run.
The chip's power counts each track_engine instance with the power of the partition's own whole run, which must have judged the same GDS. In chip-signoff-2 the partition's GDS had changed since its run (the levels check failed for that reason), so the partitions counted with only what their timing views state, which is no power.
Run power-0 repeated this on the layout of release 1.0: the power and levels items alone on the chip (``--only power,levels``) with the partition's report moved out of the sign-off folder read 39.809 mW, with the note that the power of track_engine is only what Liberty states and a failed levels item, while the same items with the report in place read 96.154 mW.
The power item passes in both cases, so only the levels item tells them apart.
``make signoff-chip`` now runs the partition's sign-off first whenever the partition's report is missing, partial, or was made on another GDS, DEF or netlist than the build holds (scripts/partition_run.py), and ``make signoff`` runs the partition first as before.

.. list-table:: Worst paths of chip-signoff-3
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Worst setup path, where its delay lies
     - Hold (ns)
     - Worst hold path
   * - func, slow
     - +0.840
     - PMT window ``A_DOUT[11]`` to ``u_pmt.u_search.data_word[11]``, 6.94 ns in the SRAM's access
     - +0.208
     - ``u_pmt.buffer_data[11]`` to the window's write data
   * - func, typical
     - +1.908
     - ``u_out.out_data[15]`` to the ``out_data[15]`` pad, 2.83 ns in the 16 mA pad
     - +0.126
     - ``u_pmt.buffer_data[11]`` to the window's write data
   * - func, fast
     - +1.972
     - as at typical, 1.96 ns in the pad
     - +0.070
     - ``u_pmt.u_search.read_address[6]`` to the window's address
   * - shift, slow
     - +5.104
     - ``u_spi.u_slave.out_shift[15]`` to ``spi_miso``, 4.37 ns in the pad
     - +0.028
     - ``cam_data[2]`` to ``u_hit.word_sample[2]``, behind the ECO's hold buffer
   * - shift, typical
     - +6.893
     - ``scan_in[3]`` to ``u_out.out_data[13]``
     - +0.126
     - as in func
   * - shift, fast
     - +7.660
     - as at typical
     - +0.070
     - as in func

The func setup path is the window SRAM's read into the CFD search; the next step on it would be to place the search's data register on the SRAM's pin edge, since the access takes 6.94 ns of 8.51.
The output pad paths are bounded by the 16 mA pad's delay into the 8 pF board load; the next step is the forwarded clock's balance, which the clock stage sets by hand.
The thinnest hold is the camera input in shift mode, where the tester drives the data with the clock's own latency removed. The ECO stage now repairs it with a 0.02 ns margin at the sign-off corners; the next step is a larger hold target on the camera ports alone.

The own checks of the same run passed: scan shift (chains of 1,974, 1,971, 1,971 and 1,966 flip-flops with the partitions), clocks (core_clk 4.04 to 4.44 ns, skew 0.401 ns; within each partition 0.099 ns; cam_clk 3.21 ns, 0.091 ns; pmt_clk 3.38 ns, 0.416 ns), flat timing in both modes at both corners (func +0.367 / +0.194 ns slow, +1.956 / +0.088 ns fast), four-state and random-start reset runs, the bench figures, and the floorplan checks of both levels. Every bad input of the own checks failed as it must.

Release runs
------------

The release bars of the sign-off command were applied to the same layout, in the same clone, right after chip-signoff-3 (``signoff run signoff/track_engine.toml -j 6 --release``, then the same for otb_chip, 41 minutes for both).
Both passed, and their record items compared every figure with those that te-signoff-5 and chip-signoff-3 had written.

.. code-block:: text

   SIGNOFF PASS track_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS otb_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults

Release 1.1
-----------

Run final-1.1 rebuilt both levels from an empty build folder in a clean clone of commit 8d65064 (``make signoff SIGNOFF_FLAGS=--record``, 50 minutes with the own checks, the exception tables, the fill bound, the strict antenna deck and the views).
The partition passed (te-signoff-8, SIGNOFF PASS with every check passed or not applicable, mutants 30 of 30).
The chip as frozen ended open on one listed miss (chip-signoff-5): the run reset_spi finds that a write which rst_n cuts into lands after the reset, so bench, coverage, mutants and gatesim are open, and every other check passed.

.. code-block:: text

   OPEN  bench        17 of 18 items passed, 109 s
           fail run/test=reset_spi,verilator+rand+reset+2,verilator+seed+13: BENCH FAIL at 724556.2 ns: rst_n over an SPI write:
                the write landed after rst_n at edges 0 1 2 ... 28
   OPEN  mutants      0 of 1 items passed, 436 s
   OPEN  gatesim      22 of 24 items passed, 690 s
   SIGNOFF OPEN otb_chip (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, faults, record
   figures: ... power_mw=96.364 period_ns=8.51 setup_slack_ns=0.49272 hold_slack_ns=0.08356 timed_endpoints=26046 exceptions=23 excepted_endpoints=5195

The miss is mended by the functional ECO of the SPI reset (runs record, SPI reset ECO), whose configuration signoff/otb_chip_eco.toml has the chip's limits, its own design file on the patched RTL copy and a [frozen] table against the final DEF of chip-signoff-5.
In the same clone, ``make signoff-chip-eco SIGNOFF_FLAGS=--record`` built the ECO on the final database of chip-signoff-5 and signed it off (chip-eco-signoff-1, commit e85d6ef): SIGNOFF PASS, 30 checks passed, with lock, rebuilt, faults and record not applicable. The same figures of slack, power and drop as chip-signoff-5, reset_spi passing on the patched RTL and in all four gate-level runs, mutants 27 of 30 on the patched copy, and [frozen] placement, ports, pins and outline unchanged.
The release bars on the same layout (chip-eco-release-1, ``signoff run signoff/otb_chip_eco.toml -j 6 --release``, 37 minutes) passed with 31 checks, its record item comparing every figure with those of chip-eco-signoff-1. Coverage of the patched RTL is 98.30% of lines and 97.23% of branches.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 163 s
   PASS  gatesim      24 of 24 items passed, 521 s
   PASS  mutants      2 of 2 items passed, 970 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS otb_chip_eco: 30 passed; not applicable: lock, rebuilt, faults, record

The partition's release run on the same layout (te-release-2, ``signoff run signoff/track_engine.toml -j 6 --release``) passed with 29 checks, its record item comparing every figure with te-signoff-8's.
The chip as frozen cannot take the release bars, since its open item must stay, and the release of the chip is the ECO's.

.. list-table:: Worst slack (ns) of chip-signoff-5 by mode and corner
   :header-rows: 1

   * - Mode
     - Slow setup / hold
     - Typical setup / hold
     - Fast setup / hold
   * - func
     - +0.493 / +0.229
     - +1.923 / +0.139
     - +1.974 / +0.084
   * - shift
     - +4.746 / +0.108
     - +6.899 / +0.139
     - +7.667 / +0.084

The chip was placed and routed again for release 1.1, because its placement reads the partition's timing views, which are now extracted as sign-off extracts (runs record, Extraction as sign-off extracts).
Its worst setup path runs from the hit select pointer (u_iter.u_select.pointer[8]) into the controller's state at the slow corner, after the post-route ECO repaired it with 0.3 ns of setup in hand, and its worst hold is the PMT window SRAM's read address from u_pmt.u_search at the fast corner (+0.084 ns, against the SRAM's address hold).
The own checks of final-1.1 passed: scan shift (chains of 1,974, 1,971, 1,971 and 1,966 flip-flops), clocks (core_clk 3.35 to 3.74 ns, skew 0.392 ns, 0.117 ns inside a partition; cam_clk 1.67 ns, 0.061 ns; pmt_clk 2.19 ns, 0.284 ns), flat timing in both modes at both corners (func +0.329 / +0.232 ns slow, +1.977 / +0.072 ns fast), four-state and random-start reset runs, the bench figures, the floorplan checks, the fill bound, the strict antenna deck on both GDS (no item) and every bad input.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The chip's power (96.364 mW in chip-signoff-5) is its own cells, macros and pads on the workload run, plus each of the four track_engine instances with the 14.086 mW of the partition's own run (te-signoff-8), which the power item's note names.
Its static drop is solved over the chip's grid with every instance drawing its power, the partitions included at their supply pins, so 0.736% (8.8 mV) on VDD is the drop from the pads to the partitions' pins as well as to the chip's own cells.
Inside a partition the drop from its pins to its cells is the partition's own figure, 0.048% (0.58 mV, te-signoff-8), and adds to the chip's at those pins.
The sum, 0.78%, bounds the drop of any cell of either level against the requirement of 3% a rail, and each level stays within its own share of 1.5%.
The pads' own current is left out at both levels, as the ir item's note says.


Release 1.2
-----------

Run final-1.2 rebuilt both levels from an empty build folder in a clean clone of commit a486462 (``make signoff SIGNOFF_FLAGS=--record``), with spare cells in both levels and the soft placement blockage over the north spine (runs record, Spare cells and the metal-only ECO).
The chip as frozen ended open on the listed miss alone (chip-signoff-6): bench, coverage, mutants and gatesim are open on reset_spi, and every other check passed.
The metal-only ECO was built on its final database and signed off in the same run (chip-eco-signoff-2): SIGNOFF PASS, with equivalence and the RTL check proving the ECO's netlist against the patched RTL, and the frozen item keeping the base layers, the placement, the ports, the pins and the outline of chip-signoff-6's DEF.
The release bars on the same layout (chip-eco-release-2, ``signoff run signoff/otb_chip_eco.toml -j 6 --release`` into its own folder, 27 minutes) passed with 31 checks, their record item comparing every figure with those of chip-eco-signoff-2.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 115 s
   PASS  bench        18 of 18 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  frozen       5 of 5 items passed, 188 s
   PASS  gatesim      24 of 24 items passed, 558 s
   PASS  rtl          7 of 7 items passed, 638 s
   PASS  mutants      2 of 2 items passed, 1082 s
   PASS  lvs          26 of 26 items passed, 1616 s
   PASS  drc          3 of 3 items passed, 1638 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS otb_chip_eco: 30 passed; not applicable: lock, rebuilt, faults, record

Mutants on the patched RTL are 27 of 30 caught with the same three survivors as in release 1.1, and coverage of the patched RTL is 98.30% of lines and 97.23% of branches, with the new transfers right after rst_n in reset_spi.

.. list-table:: Worst slack (ns) of the chip in release 1.1 (chip-signoff-5) and release 1.2 (chip-signoff-6; the ECO's chip-eco-signoff-2 the same)
   :header-rows: 1

   * - Mode and corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func slow
     - +0.493
     - +0.769
     - +0.229
     - +0.228
   * - func typical
     - +1.923
     - +1.908
     - +0.139
     - +0.147
   * - func fast
     - +1.974
     - +1.952
     - +0.084
     - +0.076
   * - shift slow
     - +4.746
     - +3.989
     - +0.108
     - +0.041
   * - shift typical
     - +6.899
     - +6.799
     - +0.139
     - +0.147
   * - shift fast
     - +7.667
     - +7.605
     - +0.084
     - +0.076

.. list-table:: Other figures of the chip, release 1.1 and release 1.2
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - global route (gcell edges over the adjusted capacity, tracks, edges short of free tracks)
     - 4,854, 9,310, 30 (final-1.1)
     - 2,320, 4,200, 0 (final-1.2)
   * - power (chip with four partitions)
     - 96.4 mW (chip-signoff-5)
     - 99.9 mW (chip-signoff-6, chip-eco-signoff-2)
   * - clock network power
     - 11.3 mW
     - 14.8 mW
   * - static drop on VDD, chip and partition
     - 0.736% and 0.048%, 0.78% together
     - 0.811% and 0.062%, 0.87% together
   * - strict antenna deck
     - no item on either GDS
     - no item on the partition's, the frozen chip's or the ECO chip's GDS
   * - cell area
     - 633,784 um2
     - 646,962 um2, of which 6,378 um2 are the chip's spares and their tie cells

On the new placement the worst setup rose to +0.769 ns and the worst hold, shift mode at the slow corner, fell to +0.041 ns. The paths behind either were not read for this record. The power rose by 3.6 mW, 3.5 mW of it in the clock network, whose own tree is deeper on the new placement (insertion 1.72 to 1.98 ns against 1.33 to 1.57 ns in the flow's estimate after the tree).
The figures are from runs/figures_1.1.csv and runs/figures_1.2.csv (``make release-figures``).


Release 1.3
-----------

Release 1.3 gates the clocks of three register banks of the chip and builds the chip's trees through the gates (Specification, Power; power record).
Four clean runs were made, each ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, and all four gave the same layouts of both levels (final DEFs compared with cmp).

.. list-table:: Clean runs of release 1.3
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - final-1.3a
     - b39b4ac
     - te-signoff-10 PASS, chip-signoff-7 OPEN on the listed rows, chip-eco-signoff-3 FAIL on equiv alone: five bits of the line sums' product (``u_iter.u_sums.y_cosine[8]`` to ``[12]``) undecided
   * - final-1.3b
     - 3e7266e
     - te-signoff-11 PASS and te-release-4 PASS, chip-signoff-8 OPEN on the listed rows; the ECO's sign-off stopped on its design item, since no target made the patched RTL copy any more
   * - final-1.3
     - d92fb73
     - te-signoff-12 PASS, chip-signoff-9 OPEN on the listed rows, chip-eco-signoff-5 PASS (30 checks); the make's own checks, floorplan checks, exception tables, edge paths, fill bound, views, base layers, gates-eco and strict antenna decks all passed (make exit status 0); release bars te-release-5 PASS and chip-eco-release-3 PASS (31 checks, record unchanged)
   * - final-1.3r
     - 84dce2c
     - the same make in a clean clone placed where the sign-off command finds the locked files, so that the lock item compares them (in final-1.3 it found none and was not applicable): synthesized netlists and final DEFs equal byte for byte to final-1.3's, the same 60 figures; lock PASS in every sign-off; te-signoff-13 PASS (29 checks), chip-signoff-10 OPEN on the listed rows, chip-eco-signoff-6 PASS (31 checks); every later step of the make passed; release bars te-release-6 PASS (30 checks) and chip-eco-release-4 PASS (32 checks)

The make of final-1.3 ended with exit status 0, every step after the sign-offs passed on those layouts: the own checks and their bad inputs, the floorplan checks, the exception tables (Exceptions below), the edge paths, the fill bound, views-9 and views-10, the base-layer comparison, gates-eco-2 and the strict antenna decks on the three GDS.
The release bars on the same layout (chip-eco-release-3, ``signoff run signoff/otb_chip_eco.toml -j 6 --release`` into its own folder in the same clone, 27 minutes) passed with 31 checks, their record item comparing every figure with those of chip-eco-signoff-5. Their mutants item left survivors 3, 5 and 19 of the 30 drawn, and 96 and 97 in its control set, as chip-eco-release-2 did (runs record, Testbench on the RTL).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 123 s
   PASS  frozen       5 of 5 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 565 s
   PASS  power        6 of 6 items passed, 581 s
   PASS  mutants      2 of 2 items passed, 1179 s
   PASS  lvs          26 of 26 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 1597 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=82.549 period_ns=8.51 setup_slack_ns=0.68682 hold_slack_ns=0.024304 timed_endpoints=26210 exceptions=23 excepted_endpoints=5163 max_delays_ns=103.54
   SIGNOFF PASS otb_chip_eco: 31 passed; not applicable: lock, rebuilt, faults

In final-1.3r the same release bars ran with the lock item comparing the locked files (chip-eco-release-4, 27 minutes, and te-release-6 on the partition):

.. code-block:: text

   chip-eco-release-4:  PASS  lock         2 of 2 items passed, 1 s
   chip-eco-release-4:  SIGNOFF PASS otb_chip_eco: 32 passed; not applicable: rebuilt, faults
   te-release-6:        PASS  lock         3 of 3 items passed, 1 s
   te-release-6:        SIGNOFF PASS track_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO's equivalence item compares the routed netlist with the reference of ``files.synth``, which up to release 1.2 was a second synthesis of the patched RTL.
In final-1.3a that synthesis built the 9 x 9 product of the line sums (``y_centred * cosine``) with other gates than the frozen synthesis (the fan-in of the five bits holds 279 cells against 284, in another mix), and the checker left the five bits undecided at its conflict limit, which fails the item. Run again alone on the same files it gave the same result, so the cause is the structure, not the load.
Asking synthesis to build the operators as in the frozen run (65 of 66 as the frozen run's record) gave the same netlist byte for byte, so that did not help (tools/logs/power.txt).
The reference is now the frozen synthesis with the fix's six cells and wiring, as the metal-only ECO makes them (``scripts/eco_netlist.py``): the routed ECO chip then differs from it by the same cells, and equiv passed 6 of 6 in 28 s on final-1.3a's layouts. The rtl item still proves the routed netlist against the patched RTL itself, and gatesim runs the testbench on the new reference.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 236 s
           error registers: 5 of 5283 registers' next states are undecided: u_iter.u_sums.y_cosine[10], u_iter.u_sums.y_cosine[11], u_iter.u_sums.y_cosine[12], u_iter.u_sums.y_cosine[8], u_iter.u_sums.y_cosine[9]

.. list-table:: Worst slack (ns) of the chip in release 1.2 (chip-signoff-6) and release 1.3 (chip-signoff-9; the ECO's chip-eco-signoff-5 the same)
   :header-rows: 1

   * - Mode and corner
     - Setup 1.2
     - Setup 1.3
     - Hold 1.2
     - Hold 1.3
   * - func slow
     - +0.769
     - +0.687
     - +0.228
     - +0.232
   * - func typical
     - +1.908
     - +2.441
     - +0.147
     - +0.138
   * - func fast
     - +1.952
     - +3.170
     - +0.076
     - +0.078
   * - shift slow
     - +3.989
     - +4.402
     - +0.041
     - +0.024
   * - shift typical
     - +6.799
     - +6.228
     - +0.147
     - +0.138
   * - shift fast
     - +7.605
     - +7.200
     - +0.076
     - +0.078

The 1.2 columns at the typical and fast corners are the output link's budget, and the 1.3 columns leave it out; with it, 1.3 reads +1.698 and +1.826 ns there.
The worst setup at the slow corner is the same path as in release 1.2, from the hit FIFO's read pointer into the dropped-word counter, 0.08 ns worse on the new placement.
At the typical and fast corners the output link's budget binds, as before: out_data[9] against the forwarded clock at its pin, +1.698 and +1.826 ns (+1.908 and +1.952 ns in release 1.2), and +1.453 ns at the slow corner (+1.811 ns). out_clk's tree reaches the output registers later (6.66 ns against 5.66 ns at the slow corner), and the tree step's forwarded clock now needed two delay cells in front of the out_clk pad where it had needed three.
The worst hold is in shift mode at the slow corner, from cam_data[1] into ``u_hit.word_sample[1]``, whose clock comes from core_clk through the cam_clk test multiplexer and the cam_clk tree, which the gated hit FIFO made deeper (insertion 2.76 ns against 1.84 ns). It holds +0.024 ns, and +0.003 ns with the fill as grounded metal (make fill-timing).
The paths into the 80 clock gates and the flops behind them keep at least +0.998 ns of setup at the slow corner and +0.239 ns of hold at the fast corner (make own-gated-paths), so the gating leaves every path it touches above 0.10 ns of setup.

.. list-table:: Other figures of the chip, release 1.2 and release 1.3
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - global route (gcell edges over the adjusted capacity, tracks, edges short of free tracks)
     - 2,320, 4,200, 0 (final-1.2)
     - 3,387, 9,607, 0 (final-1.3)
   * - power (chip with four partitions)
     - 99.9 mW (chip-signoff-6, chip-eco-signoff-2)
     - 82.5 mW (chip-signoff-9, chip-eco-signoff-5)
   * - clock network power
     - 14.8 mW
     - 7.4 mW
   * - static drop on VDD, chip and partition
     - 0.811% and 0.062%, 0.87% together
     - 0.56% and 0.062%, 0.62% together
   * - strict antenna deck
     - no item on any GDS
     - no item on the partition's, the frozen chip's or the ECO chip's GDS
   * - standard cell area, spares apart
     - 638,114 um2 (38,325 cells)
     - 662,183 um2 (39,323 cells), of which 2,468 um2 clock gates and 44,297 um2 clock tree cells
   * - spares and their ties
     - 475 cells, 6,378 um2
     - 525 cells, 7,049 um2
   * - synthesized cells, logic cells (sign-off's count)
     - 30,621, 28,493
     - 30,504, 28,457

The figures are from runs/figures_1.2.csv and runs/figures_1.3.csv (``make release-figures``), the global-route logs and ``make cell-counts``.

Release 1.4
-----------

Release 1.4 changes no design file. Run final-1.4, ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a clean clone of commit bfb3bdf placed where the sign-off command finds the locked files, rebuilt the synthesized netlists and the final DEFs and netlists of the frozen chip and of the ECO byte for byte as final-1.3's (make release-hashes-check, 9 of 9 files, against runs/hashes_1.3.csv).

.. list-table:: Sign-off runs of release 1.4
   :header-rows: 1

   * - Run
     - Result
   * - chip-signoff-11
     - OPEN on the listed reset_spi rows only, 26 checks passed, lock passed
   * - chip-eco-signoff-7
     - PASS, 31 checks, lock passed
   * - chip-eco-release-5
     - PASS, 32 checks, record unchanged

Every timing, area, layout and exception figure equals final-1.3's (runs/figures_1.4.csv), among them setup +0.687 ns and hold +0.024 ns, 23 exceptions and 5,163 excepted endpoints of the ECO chip.
The power reads 79.515 mW against 82.549 mW and the drop 0.545% against 0.560%, because the testbench's workload run, whose activity sign-off takes, now starts with the first-transfer write after its first rst_n and runs 428.7 us against 418.4 us. The chip's own cells give 26.21 mW against 26.24 mW, and the four partitions 53.31 mW against 56.31 mW (runs/power_1.4.csv).
Coverage on the ECO's RTL rose to 97.27% of branches (98.32% of lines), and mutants stay 27 of 30 and 18 of 20 in control, with the survivors of release 1.3.


Exceptions
----------

The chip's constraints held 27 exceptions as the sign-off command counts them, 23 path exceptions and the case analysis on test_mode and scan_en in each mode, with 5,135 of 26,046 timed endpoints excepted (chip-signoff-1, and again in run chip-exceptions-0, the exceptions item alone on the chip as rebuilt at commit b741c46).
One pair of them covered paths inside core_clk. The partition reset bound of the func constraints (``-through`` the four partition rst_n pins) took the paths from the register file's five reset counters (u_spi.u_reset_core and u_spi.g_reset_part[0] to [3], core_clk registers) into the partitions' reset synchronizers, which need no exception, together with the rst_n part that the rst_n bound already covers.
It was removed, and so was the same pair in the shift constraints, where test_mode holds the reset counters off and the pair covered only rst_n paths with the bound of the rst_n line (commit c715ae1).
The reasons of the remaining exceptions now name every kind of endpoint they cover.

The endpoints of each exception are counted by ``make exceptions``, in a session of the router's timer for each mode at the slow corner, on the final database with the partitions as their timing views and the sign-off command's parasitics.
For each exception line the session lists every path that the line's own -from, -through and -to select, one entry for each endpoint, with the clocks at both ends. A hold false path is lifted for its own query and set again afterwards, because the timer does not list false paths.
The kind of each endpoint is told from its cell and pin. What the endpoints of each kind are, and the reason of each line, come from the table of reasons beside the constraints (sdc/exception_reasons.toml), keyed by file and line, because a timer cannot write them.
Lines that share a reason and cover the same endpoints form one row, and a count in such a row holds for each of its lines.
The representative path is the one of least slack among the paths that start at a register and end at a functional input (a data input, clear or partition pin), or among all of them where there is none.
The run stops on a line it cannot parse, a line that matches no path, a missing input, and totals that differ from the sign-off command's exceptions item when that report is present.
Run exceptions-bad-1 (``make exceptions-bad``, same commit and layout as exceptions-2 below) fed it one bad input of each kind, and each stopped it:

.. code-block:: text

   exceptions: line 142, set_max_delay matches no path in mode func
   exceptions: build/exceptions/bad/unparsable.sdc:66 cannot be parsed, the command does not stand at the start of the line: if {$mode eq "func"} { set_false_path -hold -to [all_outputs] }
   exceptions: build/exceptions/bad/missing.spef is missing
   exceptions: the counts differ from build/exceptions/bad/signoff/report.json: excepted_endpoints 146 here, 147 there

The table is from the exception step of the make of final-1.3 (commit d92fb73), which counted the endpoints on the release 1.3 layout after its sign-off runs, in the clean clone that made them, with the same totals as chip-signoff-9. The make writes its tables into build/exceptions under the commit's name; this one was put into the record from that step's counts with ``scripts/format_exceptions.py --into`` and the run's name as its title, with no new count. Runs exceptions-4, exceptions-3 and exceptions-2 had made it on the layouts of releases 1.2, 1.1 and 1.0.
The chains are stitched by location, so each placement has other scan neighbours across clock domains, and only those counts moved (5,175 excepted endpoints in exceptions-2, 5,195 in exceptions-3, 5,163 in exceptions-4, 5,159 in final-1.3, of 26,206 timed endpoints since the gated banks' 80 clock gates and their enables were added).
That sign-off's report judged the same final DEF, and its exceptions item gives the same totals.
To regenerate the table on another layout, the same command is run with the new run's name, which rewrites the table and its caption in this record and in the partition's sign-off record, and the name in the sentence above is changed.

.. begin of the exceptions table, written by make exceptions

.. list-table:: Exceptions of the chip, final-1.3
   :header-rows: 1

   * - Mode, line
     - Exception
     - Endpoints
     - Clocks
     - Representative path
     - Reason
   * - func, 45 and 46
     - ``set_case_analysis 0 [get_ports test_mode]`` and ``set_case_analysis 0 [get_ports scan_en]``
     - not counted
     - none
     - none
     - functional use holds test_mode and scan_en low, which selects the mode
   * - func, 92 and 93
     - ``set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]`` and ``set_false_path -hold -from [get_ports rst_n]``
     - 34 on each line: 16 clears (the eight reset synchronizers), 4 partition pins (rst_n) and 14 pins without a check (bond pad, antenna diodes, synchronizer test inputs that test_mode deselects)
     - none to cam_clk, core_clk, pmt_clk and spi_clk (none at 14 endpoints)
     - ``rst_n`` to ``u_track3/rst_n``
     - rst_n is asynchronous, and every synchronizer retimes its release
   * - func, 109 and 110
     - ``set_max_delay 8.51 -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks core_clk]`` and ``set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks core_clk]``
     - 132 on each line: 124 data inputs (write pointer, write reset and frame synchronizers, hit words read from the FIFO into the event builder) and 8 scan inputs (chain neighbours in the other domain)
     - cam_clk to core_clk
     - ``u_hit.u_fifo.g_gated.g_entry[7].entry_word[1]$_DFFE_PP_/Q`` to ``u_event.cnt_dropped_count[15]$_DFFE_PN0P_/D``
     - asynchronous clocks, every crossing synchronized or read only after its pointer has crossed
   * - func, 113 and 114
     - ``set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_clk]`` and ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_clk]``
     - 15 on each line: 2 clears (the link reset synchronizer), 5 data inputs (read pointer synchronizers) and 8 scan inputs (chain neighbours in the other domain)
     - core_clk to cam_clk
     - ``u_hit.u_fifo.read_gray[0]$_DFFE_PN0P_/Q`` to ``u_hit.u_fifo.g_read_sync[0].u_sync.stage1$_DFF_PN0_/D``
     - asynchronous clocks, every crossing synchronized or read only after its pointer has crossed
   * - func, 117 and 118
     - ``set_max_delay 8.51 -ignore_clock_latency -from [get_clocks pmt_clk] -to [get_clocks core_clk]`` and ``set_false_path -hold -from [get_clocks pmt_clk] -to [get_clocks core_clk]``
     - 62 on each line: 36 data inputs (write pointer, write reset and frame synchronizers, sample-pair words) and 26 scan inputs (chain neighbours in the other domain)
     - pmt_clk to core_clk
     - ``u_pmt.u_fifo.storage[7][9]$_DFFE_PP_/Q`` to ``u_pmt.entry_low[9]$_DFFE_PP_/D``
     - asynchronous clocks, every crossing synchronized or read only after its pointer has crossed
   * - func, 121 and 122
     - ``set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pmt_clk]`` and ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pmt_clk]``
     - 32 on each line: 2 clears (the link reset synchronizer), 4 data inputs (read pointer synchronizers) and 26 scan inputs (chain neighbours in the other domain)
     - core_clk to pmt_clk
     - ``u_clkrst.link_reset_held$_DFFE_PN1P_/Q`` to ``u_clkrst.u_link_pmt_sync.stage1$_DFF_PP0_/RESET_B``
     - asynchronous clocks, every crossing synchronized or read only after its pointer has crossed
   * - func, 126 and 127
     - ``set_max_delay 8.51 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]`` and ``set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]``
     - 202 on each line: 189 data inputs (request, completion and select synchronizers, and the register file, counters, reset counters and read data that the held address and data reach) and 13 scan inputs (chain neighbours in the other domain)
     - spi_clk to core_clk
     - ``u_spi.u_slave.transfer_bits[28]$_DFFE_PP_/Q`` to ``u_spi.hits_dropped[4]$_DFF_PN0_/D``
     - asynchronous clocks, every crossing synchronized, with the address and data held until the acknowledge returns
   * - func, 132
     - ``set_max_delay 13.51 -ignore_clock_latency -from [get_ports cam_frame] -to [get_clocks core_clk]``
     - 1 data input (the frame synchronizer's first stage)
     - cam_clk to core_clk
     - ``cam_frame`` to ``u_clkrst.u_cam_frame_sync.stage1$_DFF_PN0_/D``
     - one core cycle after the latest change at the pin
   * - func, 133
     - ``set_max_delay 13.01 -ignore_clock_latency -from [get_ports pmt_frame] -to [get_clocks core_clk]``
     - 1 data input (the frame synchronizer's first stage)
     - pmt_clk to core_clk
     - ``pmt_frame`` to ``u_clkrst.u_pmt_frame_sync.stage1$_DFF_PN0_/D``
     - one core cycle after the latest change at the pin
   * - func, 137
     - ``set_max_delay 48.51 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]``
     - 1 data input (the select synchronizer's first stage)
     - spi_clk to core_clk
     - ``spi_cs_n`` to ``u_spi.u_select_sync.stage1$_DFF_PN0_/D``
     - one core cycle after the latest change at the pin
   * - func, 140 and 141
     - ``set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]`` and ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]``
     - 30 on each line: 17 data inputs (the acknowledge synchronizer and the 16 bits of read data loaded into the shift register) and 13 scan inputs (chain neighbours in the other domain)
     - core_clk to spi_clk
     - ``u_spi.read_data[4]$_DFFE_PN0P_/Q`` to ``u_spi.u_slave.out_shift[4]$_DFF_NP0_/D``
     - asynchronous clocks, the acknowledge synchronized and the read data held until it returns
   * - shift, 15 and 16
     - ``set_case_analysis 1 [get_ports test_mode]`` and ``set_case_analysis 1 [get_ports scan_en]``
     - not counted
     - none
     - none
     - shift holds test_mode and scan_en high, which selects the mode
   * - shift, 37 and 38
     - ``set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]`` and ``set_false_path -hold -from [get_ports rst_n]``
     - 2,071 on each line: 2,060 clears (through the synchronizer bypasses), 2 data inputs (the two FIFO reset synchronizers, deselected while shifting), 4 partition pins (rst_n) and 5 pins without a check (bond pad, antenna diodes)
     - none to core_clk (none at 5 endpoints)
     - ``rst_n`` to ``u_iter.mark_valid_entry[3]$_DFF_PN0_/RESET_B``
     - rst_n is held high while shifting

In all, 23 exceptions cover 5,159 endpoints, counted once for each line and mode, of 26,206 timed endpoints in the modes func and shift.

.. end of the exceptions table

Every count of exceptions-2, on the layout of release 1.0, agreed with the table that chip-exceptions-1 gave on an earlier build of the same floorplan, line by line and kind by kind.
That table named its representative paths by hand and shortened the register names. The generated one takes them by the rule above and writes the netlist's full names, so seven rows of exceptions-2 showed other paths: rst_n to a partition pin (func, 90 and 91), a FIFO word or a held SPI word read across the crossing (107, 115, 124 and 138, where a synchronizer's first stage was shown), and the link reset release at the second synchronizer stage instead of the first (111 and 119).

After the change no exception of the chip covers a path inside one clock, so none needs a proof or a testbench assertion, and no assertion was added.
The bench holds no concurrent assertion that bears on an exception.
Every clock-pair exception also covers the scan inputs of flip-flops whose chain neighbour is in the other domain (102 endpoints in all). Functional use holds scan_en low, but the cells' setup arcs at the scan input have no condition on it, so these endpoints are timed. They keep the one-cycle bound because timing them against two unrelated clocks would give an arbitrary requirement. The old comment of the func case analysis said that scan inputs are not timed, and it now says that they are.

The paths that the removed func pair had covered are now timed as ordinary core_clk paths.

.. list-table:: Reset counters to the partitions without the exception, chip of chip-exceptions-1
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
   * - setup at the partition rst_n pin, through the partition views (own STA)
     - +2.846 ns
     - not run
   * - recovery at the partitions' synchronizer clears, flat
     - +4.653 ns
     - +6.815 ns
   * - removal at the partitions' synchronizer clears, flat
     - +1.597 ns
     - +0.579 ns

The flat figures come from the project's flat timing, run with the changed constraints on both levels linked.
Before the change was committed, the flat timing was run with the old and the new constraints on the chip of chip-exceptions-0, and its worst slacks were equal in every mode and corner (func setup +0.293 ns and hold +0.191 ns at the slow corner, +1.909 ns and +0.090 ns at the fast one; shift +2.763 ns and +0.113 ns, +7.310 ns and +0.090 ns).
On the chip of chip-exceptions-1 it passes as well (func +0.367 ns and +0.194 ns slow, +1.956 ns and +0.088 ns fast; shift +3.574 ns and +0.094 ns slow, +7.464 ns and +0.088 ns fast).

.. code-block:: text

   PASS  slack        48 of 48 items passed, 97 s
   PASS  exceptions   3 of 3 items passed, 176 s
   PASS  constrained  19 of 19 items passed, 176 s
   PASS  sdc          23 of 23 items passed, 176 s
   figures: period_ns=8.51 setup_slack_ns=0.83977 hold_slack_ns=0.028279 timed_endpoints=26046 exceptions=23 excepted_endpoints=5175 max_delays_ns=103.54

.. list-table:: Exception figures before and after
   :header-rows: 1

   * - Figure
     - chip-exceptions-0
     - chip-exceptions-1
   * - exceptions
     - 27
     - 23
   * - excepted endpoints
     - 5,135
     - 5,175
   * - timed endpoints
     - 26,046 (chip-signoff-1)
     - 26,046
   * - setup slack, hold slack, both modes
     - +0.884 ns, +0.067 ns (chip-signoff-1)
     - +0.840 ns, +0.028 ns

The two runs lie on different layouts. The new floorplan moved scan chain neighbours, so the clock-pair exceptions cover more scan inputs there. With the old constraints the STA count on the new layout gives 27 exceptions and 5,191 endpoints, 16 more than chip-exceptions-1 (the four removed lines).
The worst hold slack of chip-exceptions-1 is in shift mode at the slow corner (cam_data[2] to u_hit.word_sample[2]/D), on a path that no exception covers.

What was not run or not checked:

- Only the sdc, slack, constrained and exceptions items ran on the changed constraints. No whole sign-off run with them is recorded here.
- The endpoint counts are taken at the slow corner only.
- The rst_n hold false paths change nothing in the timing, because rst_n has no input delay. They stay because the sign-off command asks for a hold false path beside every bound.
- The partition's timing views carry no hold or removal arc on rst_n (partition sign-off record, Exceptions), so the removal of the reset counters' release at the partitions is checked only by the flat timing above.

Release 1.7
-----------

The product of release 1.7 is otb_chip_eco2, the reset assertion ECO on otb_chip_eco's routed chip (runs record Reset assertion ECO). chip-eco2-signoff-1, in the make of final-1.7 with the lock compared and otb_chip_eco's final DEF frozen::

    SIGNOFF PASS otb_chip_eco2: 31 passed; not applicable: rebuilt, faults, record

In the same make otb_chip_eco passed with 31 checks (chip-eco-signoff-10), and the chip as frozen stayed OPEN on the listed reset_spi rows only (chip-signoff-14).

.. list-table::
   :header-rows: 1

   * - Figure
     - otb_chip_eco2 (chip-eco2-signoff-1)
     - otb_chip_eco (chip-eco-signoff-10)
   * - setup, hold (worst mode and corner)
     - +0.686 ns (func, slow), +0.024 ns (shift, slow)
     - +0.687 ns, +0.024 ns
   * - func setup at the typical and fast corners
     - +1.669 ns, +1.813 ns
     - +1.698 ns, +1.826 ns
   * - power at 8.51 ns, clock network
     - 79.52 mW, 7.43 mW
     - 79.52 mW, 7.42 mW
   * - static IR drop
     - 0.55% (6.55 mV)
     - 0.55% (6.55 mV)
   * - mutants caught, control
     - 90%, 90%
     - 90%, 90%
   * - cycles per hit, partition wake
     - 8, 4
     - 8, 4

The bench of otb_chip_eco2 carries the four reset sweeps of release 1.7 on the RTL with both patches, and gatesim runs them on its netlists.

Its release bars chip-eco2-release-1 (``signoff run signoff/otb_chip_eco2.toml --release``, same layout)::

    SIGNOFF PASS otb_chip_eco2: 32 passed; not applicable: rebuilt, faults


Release 1.8
-----------

The product of release 1.8 is otb_chip again, laid out from rtl/ with the release's mends (layout r18-8, runs record RTL faults of release 1.8). chip-signoff-15, ``make signoff-chip SIGNOFF_FLAGS=--record`` in the build folder of final-1.8 at commit 54ea7d6 with the lock compared::

    SIGNOFF PASS otb_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Its partition's run te-signoff-18 passed with 29 checks on the same build, and the partition's netlist and final DEF are byte for byte those of release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - otb_chip (chip-signoff-15)
   * - setup, hold (worst mode and corner)
     - +0.599 ns (func, slow), +0.076 ns (shift, fast)
   * - func setup at the typical and fast corners
     - +1.231 ns, +1.606 ns
   * - power at 8.51 ns, clock network
     - 80.77 mW, 8.09 mW
   * - static IR drop
     - 0.56% (6.77 mV)
   * - coverage of lines and branches by the chip's bench
     - 97.4%, 96.8%
   * - mutants caught, control
     - 90%, 95%; survivors 3, 5, 19 and control 98
   * - cycles per hit, partition wake
     - 8, 4
   * - router violations, DRC
     - 0, 0

The bench carries counters_cut and reset_link_edge (issue items 4 and 5), and gatesim runs the bench on the synthesized and routed netlists (24 of 24). reset_spi passes on the RTL, which holds the SPI reset fix, so the frozen chip's reset_spi rows have left signoff/pending.
Crossings lists the receivers' frame and window states into their core_clk synchronizers, which the chip's first run of this RTL found unlisted.
The equivalence proof compares with scan_en low and leaves the scan outputs out, as before.

Release 1.9
-----------

The product of release 1.9 is otb_chip, laid out from rtl/ with the release's mends (layout r19-1, runs record RTL faults of release 1.9). chip-signoff-16, the chip's line of ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit bb75473 with an empty build folder (final-1.9), with the lock compared::

    SIGNOFF PASS track_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS otb_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Its partition's run te-signoff-19 passed with 29 checks on the same build, and the partition's netlist and final DEF are byte for byte those of release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - otb_chip (chip-signoff-16)
   * - setup, hold (worst mode and corner)
     - +0.791 ns (func, slow), +0.082 ns (shift, fast)
   * - func setup at the typical and fast corners
     - +1.667 ns, +1.821 ns
   * - power at 8.51 ns, clock network
     - 81.22 mW, 8.35 mW
   * - static IR drop
     - 0.57%
   * - coverage of lines and branches by the chip's bench
     - 98.3%, 97.5%
   * - mutants caught, control
     - 86.7% (26 of 30), 95%; survivors 3, 5, 12, 19 and control 97
   * - cycles per hit, partition wake
     - 8, 4
   * - router violations, DRC
     - 0, 0

The bench carries the four tests of release 1.9's faults in four of its twelve runs (18 of 18 items), which took 43 s together, and gatesim runs them on the synthesized and routed netlists (24 of 24).
Crossings lists the camera side's partial-frame level into its core_clk synchronizer beside the frame state.
Survivor 12 holds bit 8 of the camera side's frame number at 0, which reaches the core only in end marks of frames 256 and later. lost_count sends 1,402 frames but accepts a flood frame's own record with end_lost as well as the record in its place, so an end mark read as an earlier frame, which then ends its frame by the frame state with end_lost, passes. A test that knows which flood frames keep their end marks would catch it; none was written in this release.
