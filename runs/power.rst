Power
=====

The chip's power is the sum of its own cells and of the four track_engine partitions, each counted with the power of the partition's own sign-off run.
Every figure is at the typical corner (1.20 V, 25 C) with the activity of the testbench run ``workload``, and comes from the sign-off output of run final-1.2 (partition te-signoff-9, chip with the metal-only ECO chip-eco-signoff-2, the product) or of run final-1.1 (partition te-signoff-8, chip with the functional ECO chip-eco-signoff-1, built in the clone of final-1.1).
The chip as frozen (chip-signoff-6) gives 99.944 mW against the ECO's 99.944 mW, and its clock group differs by 0.001 mW, so it is not listed apart.
In release 1.1 chip-signoff-5 and chip-eco-signoff-1 agree to 0.0001 mW.

The tables below are written by ``scripts/power_breakdown.py`` from a sign-off folder (``report.json``, ``power/instances.tsv``, ``power/clocks.log`` and ``activity/activity.tcl``) into runs/power_1.2.csv and runs/power_1.1.csv.
``make power-breakdown`` runs it on ``$(BUILD)/signoff/*`` and ``make clock-network`` walks the clock trees of the same folders with OpenROAD (``scripts/clock_network.tcl``).
The script stops with a message and a non-zero exit on a missing file, a missing column or a line it cannot read. ``make power-breakdown-bad`` gives it the truncated power table in tests/cases/power_breakdown, and it stopped as it must:

.. code-block:: text

   power breakdown: tests/cases/power_breakdown/truncated/power/instances.tsv:7: 5 fields, the header has 6

Release 1.2 breakdown
---------------------

Sign-off groups the cells as follows, and the instance table rebuilds every group of ``report.json`` to within 1e-6 mW at both levels and in both releases.
Macros are the SRAMs and the partitions, pads are the IO cells, sequential are the cells that the timer lists as registers, clock are the other cells with a clock on an output pin (``power/clocks.log``), and combinational is the rest.
The clock multiplexers in u_clkrst are therefore clock cells, and the flops' own clock pin power is sequential.

.. list-table:: Power by component (mW)
   :header-rows: 1

   * - Component
     - Partition 1.2
     - Partition 1.1
     - Chip 1.2
     - Chip 1.1
   * - Internal
     - 12.689
     - 12.678
     - 31.267
     - 27.699
   * - Switching
     - 1.385
     - 1.406
     - 12.362
     - 12.311
   * - Leakage
     - 0.003
     - 0.003
     - 0.009
     - 0.009
   * - Partitions (4 x own run)
     - 
     - 
     - 56.306
     - 56.345
   * - Clock
     - 1.134
     - 1.146
     - 14.816
     - 11.277
   * - Sequential
     - 2.947
     - 2.943
     - 21.806
     - 21.729
   * - Combinational
     - 0.613
     - 0.616
     - 0.430
     - 0.425
   * - Macro (SRAMs and partitions)
     - 9.382
     - 9.382
     - 56.523
     - 56.562
   * - Pad
     - 0
     - 0
     - 6.370
     - 6.372
   * - Total
     - 14.077
     - 14.086
     - 99.944
     - 96.364

The chip's internal, switching and leakage figures hold its own cells only, and the partitions come on top of them.
Of the chip's macro power, 0.217 mW is its three SRAMs and the rest the partitions.

.. list-table:: Chip power by unit, release 1.2 (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Power
     - Share
   * - partitions u_track0 to u_track3
     - 4
     - 
     - 56.306
     - 56.3%
   * - clock tree at top level (clkbuf, clock\_ cells)
     - 1,004
     - 
     - 14.803
     - 14.8%
   * - u_iter
     - 1,965
     - 1,965
     - 9.149
     - 9.2%
   * - pads (u_pad\_*)
     - 347
     - 
     - 6.370
     - 6.4%
   * - u_pmt (with its window SRAM, 0.169 mW)
     - 1,303
     - 1,046
     - 3.982
     - 4.0%
   * - u_hit
     - 963
     - 963
     - 3.428
     - 3.4%
   * - u_out
     - 549
     - 549
     - 2.232
     - 2.2%
   * - u_event (with its two store SRAMs, 0.048 mW)
     - 922
     - 474
     - 2.155
     - 2.2%
   * - u_spi
     - 260
     - 260
     - 0.978
     - 1.0%
   * - hold and repair buffers at top level
     - 8,216
     - 
     - 0.253
     - 0.3%
   * - other logic at top level
     - 23,109
     - 
     - 0.176
     - 0.2%
   * - u_clkrst (with the four clock multiplexers)
     - 37
     - 25
     - 0.112
     - 0.1%
   * - spare cells
     - 475
     - 
     - 0.000
     - 0.0%

The chip's netlist is flat below the units' registers, so the logic gates carry no unit name and are counted at top level.
The units' power is almost all flop power, about 4.1 uW a flop, because every chip flop is clocked on every edge of its clock.

.. list-table:: Partition power by unit, release 1.2 (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Power
     - Share
   * - banks g_bank[*] (with 4 SRAMs, 9.382 mW)
     - 1,176
     - 276
     - 10.717
     - 76.1%
   * - clock tree (clkbuf cells)
     - 153
     - 
     - 1.129
     - 8.0%
   * - lanes g_lane[*] (radius units)
     - 136
     - 136
     - 0.579
     - 4.1%
   * - peak scan u_peak
     - 124
     - 124
     - 0.552
     - 3.9%
   * - other logic at top level
     - 5,973
     - 
     - 0.433
     - 3.1%
   * - input registers (``*_q``)
     - 53
     - 53
     - 0.226
     - 1.6%
   * - hold and repair buffers
     - 1,194
     - 
     - 0.180
     - 1.3%
   * - control registers (scan_count, index1, step)
     - 31
     - 31
     - 0.136
     - 1.0%
   * - road test u_road
     - 28
     - 28
     - 0.109
     - 0.8%
   * - reset u_reset
     - 3
     - 2
     - 0.010
     - 0.1%
   * - clock gate u_gate
     - 1
     - 
     - 0.005
     - 0.0%

.. list-table:: Power by cell kind, release 1.2 (mW)
   :header-rows: 1

   * - Kind
     - Chip cells
     - Chip
     - Partition cells
     - Partition
   * - partitions
     - 4
     - 56.306
     - 
     - 
   * - flops (sg13g2_sdfrbpq)
     - 5,282
     - 21.806
     - 650
     - 2.947
   * - clock buffers, multiplexers and gates
     - 1,008
     - 14.816
     - 154
     - 1.134
   * - pads
     - 82
     - 6.370
     - 
     - 
   * - hold and repair buffers
     - 8,216
     - 0.253
     - 1,194
     - 0.180
   * - SRAMs
     - 3
     - 0.217
     - 4
     - 9.382
   * - other logic
     - 23,819
     - 0.176
     - 6,870
     - 0.433
   * - spare cells
     - 475
     - 0.000
     - 225
     - 0.000

The register groups below are the flops of one register, bit indices removed and generate indices shown as ``[*]``. The CSV files hold the top 25 of the chip and the top 15 of the partition.

.. list-table:: Top register groups of the chip, release 1.2
   :header-rows: 1

   * - Register
     - Flops
     - mW
   * - u_hit.u_fifo.storage
     - 848
     - 2.984
   * - u_iter.u_select.round_marks
     - 512
     - 2.560
   * - u_iter.u_select.used
     - 512
     - 2.322
   * - u_out.storage
     - 512
     - 2.113
   * - u_pmt.u_fifo.storage
     - 240
     - 0.441
   * - u_event.read_word
     - 76
     - 0.331
   * - u_pmt.sum
     - 64
     - 0.268
   * - u_iter.u_sums.sum_sz
     - 48
     - 0.232
   * - u_pmt.u_search.threshold
     - 48
     - 0.230
   * - u_pmt.slot_t0
     - 52
     - 0.226

.. list-table:: Top register groups of the partition, release 1.2
   :header-rows: 1

   * - Register
     - Flops
     - mW
   * - g_bank[*].u_bank.word
     - 128
     - 0.603
   * - u_peak.address
     - 45
     - 0.202
   * - g_bank[*].u_bank.address2
     - 36
     - 0.201
   * - g_bank[*].u_bank.address3
     - 36
     - 0.191
   * - g_lane[*].u_radius.sine
     - 36
     - 0.174
   * - g_lane[*].u_radius.cosine
     - 36
     - 0.170
   * - u_peak.lane_votes
     - 32
     - 0.147
   * - g_lane[*].u_radius.x_offset
     - 32
     - 0.118

Workload
--------

The activity file holds, for every net, two numbers that the power script passes to the timer as density and duty: transitions a second and the share of the window at logic one.
core_clk has 2.35016e8 transitions a second, which over the window of 418,376.555 ns gives 98,325 transitions, two for each of the 49,162 cycles that the testbench counted, at a duty of 0.500.
A clock therefore runs for the share density x period / 2 of the window.

.. list-table:: Clocks over the workload window (418,376.555 ns)
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Transitions
     - Running
   * - core_clk
     - 8.51
     - 98,325
     - 100.00%
   * - cam_clk
     - 10
     - 83,675
     - 100.00%
   * - pmt_clk
     - 20
     - 41,837
     - 100.00%
   * - spi_clk
     - 100
     - 832
     - 9.94%
   * - out_clk (core_clk divided by two)
     - 17.02
     - 49,149
     - 99.97%
   * - partition gated clock (u_gate GCLK, te-signoff-9)
     - 8.51
     - 85,482
     - 86.94%

The partition's run input is high for 73.34% of the window in the chip's run, with 24 transitions (12 events), equally at all four partitions.
The gate enable (run, busy or reset) is high for 86.94%, so the partition's clock runs for 13.6 points of the window after run falls.
The partition's own run counts u_track3 of the chip's testbench, and the chip counts that power for each of the four.
spi_clk is counted from its transitions (416 cycles), and the testbench's own count gives 403.

out_valid is high for 1.37% of the window (5,719 ns, 336 out_clk cycles for the 336 words of the workload) and has 72 transitions.
The out_data bits have 112 to 184 transitions each, fewer than the words sent, and the output link loads out_data only when its FIFO is not empty, on the same edge that sets out_valid.
So out_data does not toggle while no word is sent. The activity file cannot show the order of transitions in time, and the conclusion rests on the RTL as well.
out_clk runs for 99.97% of the window, so its pad (u_pad_out_clk, 16 mA output) takes 6.021 mW (5.117 mW switching into the pad load, 0.904 mW internal), 94.5% of all pad power, while the 16 out_data pads take 0.290 mW.

Clock network
-------------

``scripts/clock_network.tcl`` reads the layout (``layout/final.odb``) and the typical SPEF of each sign-off folder and walks each clock from its port through buffers, inverters, delay cells, the clock gate and the A0 pin of the test multiplexers.
A sink is a flop or SRAM clock pin, a partition clock pin, the out_clk pad, or the A1 pin of a test multiplexer, where core_clk enters the test path.
Depth counts the cells from the pad to the sink. Wire length is the routed length of the tree's nets, capacitance is the SPEF's wire capacitance plus the pin capacitance of each net, and power is the instance power of the tree's cells from the sign-off table.
out_clk is walked from the A0 pin of its multiplexer, behind the divider flop. The chip's walk ends at the partition pins, so the partition's tree is listed apart.
The per-clock powers add up to the sign-off clock group in both releases (14.816 and 11.277 mW).

.. list-table:: Clock networks, release 1.1 (chip-eco-signoff-1, te-signoff-8) and release 1.2 (chip-eco-signoff-2, te-signoff-9)
   :header-rows: 1

   * - Clock and branch
     - Release
     - Cells
     - Depth max / mean
     - Wire (um)
     - Sinks
     - Cap (pF)
     - Cap a sink (fF)
     - Power (mW)
   * - core_clk own tree (behind clock_own_tap)
     - 1.1
     - 835: buf_4 584, inv_4 114, buf_8 53, inv_8 31, buf_2 16, inv_16 12, buf_16 8, others 17
     - 28 / 28.0
     - 89,629
     - 3,950
     - 28.19
     - 7.1
     - 8.229
   * - 
     - 1.2
     - 693: buf_8 519, buf_16 116, buf_4 14, buf_2 12, inv_4 12, buf_1 8, others 12
     - 24 / 24.0
     - 87,199
     - 3,950
     - 29.13
     - 7.4
     - 11.559
   * - core_clk trunk (clock_south, clock_spine, clock_tip)
     - 1.1
     - 20: buf_16 16, buf_4 4
     - 13
     - 4,515
     - 4 partitions
     - 1.03
     - 257
     - 0.465
   * - 
     - 1.2
     - 16: buf_16 16
     - 13
     - 4,348
     - 4 partitions
     - 1.03
     - 257
     - 0.448
   * - core_clk test lines (clock_test\_*)
     - 1.1
     - 25: buf_16 25
     - 14 / 13.3
     - 5,219
     - 4 multiplexers
     - 1.07
     - 267
     - 0.607
   * - 
     - 1.2
     - 25: buf_16 25
     - 14 / 13.3
     - 4,862
     - 4 multiplexers
     - 0.97
     - 241
     - 0.590
   * - core_clk in all (with the 200 um pad net)
     - 1.1
     - 880
     - 28 / 28.0
     - 99,567
     - 3,958
     - 30.57
     - 7.7
     - 9.301
   * - 
     - 1.2
     - 734
     - 24 / 24.0
     - 96,611
     - 3,958
     - 31.41
     - 7.9
     - 12.597
   * - cam_clk
     - 1.1
     - 171: inv_4 112, inv_8 29, others 30
     - 10 / 10.0
     - 23,035
     - 945
     - 8.66
     - 9.2
     - 1.593
   * - 
     - 1.2
     - 176: buf_4 118, buf_8 19, inv_8 19, others 20
     - 10 / 10.0
     - 24,366
     - 945
     - 7.84
     - 8.3
     - 1.806
   * - pmt_clk
     - 1.1
     - 60: inv_4 42, buf_16 9, others 9
     - 8 / 7.9
     - 7,711
     - 301
     - 2.80
     - 9.3
     - 0.280
   * - 
     - 1.2
     - 55: inv_8 41, buf_16 8, others 6
     - 6 / 6.0
     - 8,220
     - 301
     - 3.20
     - 10.6
     - 0.316
   * - spi_clk
     - 1.1
     - 30: inv_8 11, buf_16 9, others 10
     - 13 / 12.3
     - 4,258
     - 68
     - 1.67
     - 24.6
     - 0.004
   * - 
     - 1.2
     - 28: buf_16 9, buf_8 8, inv_16 7, others 4
     - 13 / 12.8
     - 4,503
     - 68
     - 1.60
     - 23.5
     - 0.004
   * - out_clk
     - 1.1
     - 17: inv_16 7, inv_8 4, dlygate4sd3 3, others 3
     - 7 / 6.9
     - 1,886
     - 23 flops, 1 pad
     - 0.75
     - 31.3
     - 0.099
   * - 
     - 1.2
     - 15: inv_16 7, dlygate4sd3 3, others 5
     - 7 / 6.9
     - 2,195
     - 23 flops, 1 pad
     - 0.73
     - 30.5
     - 0.092
   * - partition core_clk before the gate
     - 1.1
     - 17
     - 11
     - 1,664
     - 56
     - 0.48
     - 8.6
     - 0.143
   * - 
     - 1.2
     - 18
     - 10
     - 1,844
     - 56
     - 0.49
     - 8.7
     - 0.161
   * - partition gated clock (gate and tree)
     - 1.1
     - 137: inv_4 81, inv_8 42, inv_2 12, inv_16 1, gate
     - 15
     - 15,118
     - 594 flops, 8 SRAM pins
     - 5.46
     - 9.1
     - 1.003
   * - 
     - 1.2
     - 136: inv_4 85, inv_8 38, inv_2 8, inv_1 4, gate
     - 12
     - 14,434
     - 594 flops, 8 SRAM pins
     - 5.32
     - 8.8
     - 0.973

The chip's clock power rose from 11.277 mW to 14.816 mW between the releases, and 3.33 mW of the 3.54 mW is core_clk's own tree behind clock_own_tap.
That tree drives the same 3,950 sinks in both releases, with 2.7% less wire and 3.3% more capacitance, so its switching power moved little (4.77 to 4.93 mW).
Its internal power nearly doubled (3.44 to 6.61 mW), because the tree of release 1.2 is built from 519 buf_8 and 116 buf_16 where release 1.1 had 584 buf_4, 114 inv_4 and 53 buf_8, with four levels fewer.
Over the whole clock group, internal power went from 4.71 to 8.19 mW and switching from 6.57 to 6.62 mW.
The chip's clock-tree script is the same in both releases, so the larger buffers were chosen by the tree builder on the placement of release 1.2, which differs by the spare cells and the soft blockage over the north spine. Which of the two led to the choice was not tested.
cam_clk adds 0.21 mW (buf_4 in place of inv_4), and pmt_clk 0.04 mW. The partition's tree lost three levels and 0.012 mW.

Worst paths
-----------

The worst path of each sign-off timing report of release 1.2 (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, te-signoff-9 and chip-eco-signoff-2) is listed below. Each slack equals the figure of ``report.json``.

.. list-table:: Worst setup and hold paths of the partition, te-signoff-9
   :header-rows: 1

   * - Mode, corner, check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Limit
   * - func slow setup
     - g_bank[0].u_bank.u_sram.u_macro
     - the same SRAM's B_DIN[25]
     - +0.322
     - SRAM access: 6.96 ns from A_CLK to A_DOUT, then a hold buffer into port B
   * - func typ and fast setup
     - part_q[1]
     - peak_angle[6] (output)
     - +1.989, +2.443
     - port budget: 5 ns of output delay
   * - shift setup (slow, typ, fast)
     - rst_n (input)
     - g_bank[2].u_bank.forward3 RESET_B
     - +2.161, +2.874, +3.271
     - the 4 ns max delay of the reset input through the test multiplexer and two repair buffers
   * - slow and typ hold (both modes)
     - g_bank[3].u_bank.mask3[3]
     - g_bank[3].u_bank.u_sram.u_macro
     - +0.224, +0.135
     - SRAM hold time
   * - fast hold (both modes)
     - g_bank[3].u_bank.read2
     - g_bank[3].u_bank.u_sram.u_macro A_MEN
     - +0.069
     - SRAM hold time (0.148 ns) against a flop 0.05 ns earlier on the tree

.. list-table:: Worst setup and hold paths of the chip, chip-eco-signoff-2
   :header-rows: 1

   * - Mode, corner, check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Limit
   * - func slow setup
     - u_hit.u_fifo.read_pointer[0]
     - u_event.cnt_dropped_count[15]
     - +0.769
     - logic depth: the FIFO test through five rebuffers (0.9 ns of wire), then the 16-bit counter's carry, 6.5 ns of data path after 3.6 ns of clock
   * - func typ and fast setup
     - u_out.out_data[0] (falling out_clk)
     - out_data[0] (output)
     - +1.908, +1.952
     - port budget: 6 ns of output delay against out_clk, 2.6 ns in the 16 mA pad
   * - shift slow setup
     - u_spi.u_slave.out_shift[15]
     - spi_miso (output)
     - +3.956
     - port budget: three rebuffers of the long line to the pad and 4.5 ns in the pad
   * - shift typ and fast setup
     - scan_in[3] (input)
     - u_out.out_data[14]
     - +6.799, +7.605
     - scan input port budget
   * - func slow and typ hold, shift typ hold
     - u_pmt.buffer_data[18]
     - u_pmt.u_window.u_macro
     - +0.228, +0.147
     - SRAM hold time
   * - func and shift fast hold
     - u_pmt.u_search.read_address[4]
     - u_pmt.u_window.u_macro A_ADDR[4]
     - +0.076
     - SRAM hold time (0.305 ns) with the SRAM clock 0.03 ns after the flop's
   * - shift slow hold
     - cam_data[4] (input)
     - u_hit.word_sample[4]
     - +0.041
     - clock insertion: core_clk reaches the flop through the cam_clk test multiplexer at 3.5 ns, and the input comes 1 ns after the edge

A few lines of the chip's worst setup path at the slow corner:

.. code-block:: text

     6   46.8871    0.3078    0.5407    4.1317 ^ u_hit.u_fifo.read_pointer[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     1   35.1595    0.2465    0.4718    6.6786 ^ _34167_/X (sg13g2_and4_1)
     3   80.5751    0.2784    0.5100    7.1886 ^ _34175_/X (sg13g2_and3_2)
                                       10.6039   data arrival time
                             -0.3447   11.3729   library setup time
                                        0.7690   slack (MET)

and of the partition's, where the SRAM read takes most of the period:

.. code-block:: text

     3   25.2255    0.0945    6.9581    8.2181 ^ g_bank[0].u_bank.u_sram.u_macro/A_DOUT[28] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     1    9.3281    0.0686    0.3790    9.9876 v hold2594/X (sg13g2_dlygate4sd2_1)
                              0.7965   10.3104   library setup time
                                        0.3222   slack (MET)

What was not done
-----------------

No sign-off or layout step was run again. Everything here was read from the sign-off folders of final-1.1 and final-1.2, apart from the clock trees, which OpenROAD walked on the layouts and SPEFs in those folders.
Glitch power is not in any figure, because the activity comes from a run without cell delays.
The partitions' internal units are counted once, from the partition's own run, and not per partition of the chip.
The cause of the larger buffers in the chip's own clock tree of release 1.2 was not traced further than the unchanged clock-tree script.

Release 1.3 trials
------------------

The plan in the specification (Power) was tried on layouts built by the flow to its final stage from an empty chip build folder, with the partition of release 1.2, and judged by the sign-off power item on that stage.
Each trial's figure is the chip's own cells, without the four partitions (56.31 mW).

Synthesis was tried first on the RTL of release 1.2 with its clock gating turned on (cg-synth-1): it found enables for 268 bits and gated 92 of them, none in the three banks, which are arrays written at an address. Naming the banks (cg-synth-2) gated nothing (tools/logs/power.txt). So the gates went into the RTL.

.. list-table:: Trials, chip's own cells at the workload (mW) and clock spread from the flow's clock report (ns)
   :header-rows: 1

   * - Trial
     - Change
     - Power
     - Clock cells
     - Flops
     - core_clk spread
     - cam_clk spread
     - Result
   * - release 1.2
     - chip-eco-signoff-2
     - 43.64
     - 14.82
     - 21.81
     - 0.352
     - 0.093
     -
   * - power-trial-1
     - 80 gates on the three banks (test enable on test_mode), tree in one pass with the gated nets listed beside the roots
     - 26.57
     - 7.75
     - 11.80
     - 0.924
     - 1.232
     - gated registers up to 1.2 ns late, over both spread limits
   * - power-trial-2
     - as 1, register clusters driven by buf_4
     - 26.24
     - 7.43
     - 11.79
     - 1.079
     - 1.288
     - the same spread
   * - power-trial-3
     - as 2, the gated nets' trees first, then the roots through the gates
     - 26.54
     - 7.75
     - 11.78
     - 0.472
     - 0.165
     - balanced, spread within limits
   * - power-trial-4
     - as 3, spares judged where they landed
     - not run
     -
     -
     - 0.455
     - 0.277
     - floorplan check passed (the same placement had failed the spare reach at 498 um)
   * - power-trial-5
     - test enable on scan_en, FIFO entries without their own load condition
     - not run
     -
     -
     - 0.467
     - 0.173
     - 2,776 fewer logic cells, and the die shrank to 3,449 um: the outline would change, so not taken
   * - power-trial-6
     - test enable on scan_en, load conditions kept, output link among the spare units
     - 26.24
     - 7.42
     - 11.78
     - 0.493
     - 0.215
     - sign-off items on the frozen chip but DRC and LVS passed (setup +0.687 ns, hold +0.024 ns)

By line, power-trial-6 against release 1.2 (instance power of the sign-off table):

.. list-table:: Chip's own cells by line (mW)
   :header-rows: 1

   * - Line
     - 1.2 (chip-eco-signoff-2)
     - power-trial-6
   * - hit FIFO entries, 848 flops and 16 gates
     - 2.98
     - 0.035
   * - used-hit and round-mark bits, 1,024 flops and 32 gates
     - 4.88
     - 0.066
   * - output FIFO entries, 512 flops and 32 gates
     - 2.11
     - 0.057
   * - other flops, the spare flops included
     - 11.84
     - 11.76
   * - clock cells (tree, trunk, test multiplexers)
     - 14.82
     - 7.27 (7.42 in the sign-off clock group, gates included)
   * - pads
     - 6.37
     - 6.39
   * - logic, SRAMs, hold buffers and leakage
     - 0.64
     - 0.67

The three banks' flops draw 0.02 mW together once gated, and their gates 0.14 mW.
Most of the clock network's fall is the leaves behind the gates, which now run only while a bank is written. The buf_4 leaves took a further 0.32 mW (power-trial-1 to -2), and building the tree through the gates gave 0.3 mW of it back for the balance (power-trial-2 to -3).

The outline guard of the floorplan stage was seen to stop on the netlist of power-trial-5: ``floorplan: the cells size the die at 3449 um, and the released outline is 3453 um``.

Release 1.3 breakdown
---------------------

Run final-1.3 (commit d92fb73) rebuilt both levels from an empty build folder, and ``scripts/power_breakdown.py`` read its sign-off folders into runs/power_1.3.csv (te-signoff-12, chip-signoff-9 and chip-eco-signoff-5).
The frozen chip and the chip with the ECO draw the same power, and the partition is the one of release 1.2 (its netlist and DEF are byte for byte those of final-1.2).

.. list-table:: Power by component (mW), release 1.2 (chip-eco-signoff-2) and release 1.3 (chip-eco-signoff-5)
   :header-rows: 1

   * - Component
     - 1.2
     - 1.3
   * - internal, chip's own cells
     - 31.27
     - 16.71
   * - switching, chip's own cells
     - 12.36
     - 9.52
   * - leakage, chip's own cells
     - 0.009
     - 0.010
   * - clock
     - 14.82
     - 7.42
   * - sequential
     - 21.81
     - 11.78
   * - combinational
     - 0.43
     - 0.44
   * - macro (four partitions at 14.08 mW and three SRAMs)
     - 56.52
     - 56.52
   * - pad
     - 6.37
     - 6.39
   * - total
     - 99.94
     - 82.55

.. list-table:: Power of the chip by unit (mW), release 1.2 and release 1.3
   :header-rows: 1

   * - Unit
     - 1.2
     - 1.3
   * - four partitions
     - 56.31
     - 56.31
   * - clock tree (top level)
     - 14.80
     - 7.27
   * - u_iter
     - 9.15
     - 4.30
   * - pads
     - 6.37
     - 6.39
   * - u_pmt
     - 3.98
     - 3.96
   * - u_hit
     - 3.43
     - 0.48
   * - u_out
     - 2.23
     - 0.18
   * - u_event
     - 2.16
     - 2.14
   * - u_spi
     - 0.98
     - 0.97
   * - hold and repair buffers, other logic, u_clkrst, SRAMs, spares
     - 0.84
     - 0.77

In the workload's window (418,376.555 ns) core_clk, cam_clk and pmt_clk run throughout, out_clk for 99.97% and spi_clk for 9.94%, as in release 1.2.
The gated clocks run for 0.13% of the window on average behind a hit FIFO entry's gate (887 edges in all), 0.13% and 0.18% behind the used-hit and round-mark groups' gates (998 and 1,382 edges), and 0.02% behind an output FIFO entry's gate (336 edges, one for each word sent).
The largest register groups left are the PMT FIFO (240 flops, 0.44 mW), kept ungated, and the event builder's read word (0.33 mW).

Clock networks of release 1.3, walked by ``scripts/clock_network.tcl`` on chip-signoff-9's layout (``make clock-network``), against release 1.2 (chip-eco-signoff-2):

.. list-table:: Clock networks, release 1.2 and release 1.3
   :header-rows: 1

   * - Clock and branch
     - Release
     - Cells
     - Depth max / mean
     - Wire (um)
     - Sinks
     - Cap (pF)
     - Cap a sink (fF)
     - Power (mW)
   * - core_clk own tree
     - 1.2
     - 693: buf_8 519, buf_16 116, others 58
     - 24 / 24.0
     - 87,199
     - 3,950
     - 29.13
     - 7.4
     - 11.559
   * - 
     - 1.3
     - 1,008: buf_4 402, buf_16 332, inv_16 98, gates 64, buf_8 48, others 64
     - 25 / 24.9
     - 106,211
     - 3,950
     - 37.75
     - 9.6
     - 5.426
   * - core_clk trunk and test lines
     - 1.2
     - 41: buf_16 41
     - 14 / 13
     - 9,210
     - 8
     - 2.00
     - 
     - 1.038
   * - 
     - 1.3
     - 39: buf_16 39
     - 14 / 13
     - 8,842
     - 8
     - 1.91
     - 
     - 0.990
   * - cam_clk
     - 1.2
     - 176: buf_4 118, buf_8 19, inv_8 19, others 20
     - 10 / 10.0
     - 24,366
     - 945
     - 7.84
     - 8.3
     - 1.806
   * - 
     - 1.3
     - 376: buf_16 238, inv_16 75, buf_4 18, gates 16, others 29
     - 15 / 13.2
     - 65,705
     - 945
     - 22.65
     - 24.0
     - 0.579
   * - pmt_clk
     - 1.2
     - 55: inv_8 41, buf_16 8, others 6
     - 6 / 6.0
     - 8,220
     - 301
     - 3.20
     - 10.6
     - 0.316
   * - 
     - 1.3
     - 72: buf_4 53, buf_16 7, others 12
     - 7 / 7.0
     - 7,653
     - 301
     - 2.45
     - 8.1
     - 0.316
   * - spi_clk
     - 1.2
     - 28
     - 13 / 12.8
     - 4,503
     - 68
     - 1.60
     - 23.5
     - 0.004
   * - 
     - 1.3
     - 36
     - 13 / 13.0
     - 4,351
     - 67
     - 1.41
     - 21.1
     - 0.004
   * - out_clk
     - 1.2
     - 15
     - 7 / 6.9
     - 2,195
     - 23 flops, 1 pad
     - 0.73
     - 30.5
     - 0.092
   * - 
     - 1.3
     - 26
     - 8 / 7.8
     - 2,327
     - 23 flops, 1 pad
     - 0.73
     - 30.4
     - 0.107

The trees behind the gates are larger than the trees they replace: the tree builder drives the gated clusters and the levels above them from buf_16 and inv_16, and the chip's clock cells take 44,297 um2 against 25,276 um2 in release 1.2 (``make cell-counts``).
They are charged with their capacitance only while a bank is written, so the own tree's power fell from 11.56 to 5.43 mW and cam_clk's from 1.81 to 0.58 mW while their capacitance rose by a third and threefold.
Building the gated trees with smaller cells was not tried, since the targets were met; it would save area and leakage more than power.

Cells of the chip by kind, spares apart (``make cell-counts`` on the final DEF):

.. list-table:: Standard cells of the chip, release 1.2 (final-1.2) and release 1.3 (final-1.3)
   :header-rows: 1

   * - Kind
     - Cells 1.2
     - Area 1.2 (um2)
     - Cells 1.3
     - Area 1.3 (um2)
   * - flip-flops
     - 5,282
     - 335,474
     - 5,282
     - 335,472
   * - clock gates
     - 0
     - 0
     - 80
     - 2,468
   * - clock tree cells
     - 1,001
     - 25,276
     - 1,470
     - 44,297
   * - hold and repair buffers
     - 8,223
     - 63,629
     - 8,684
     - 67,948
   * - other logic
     - 23,819
     - 213,735
     - 23,807
     - 212,000
   * - spares and their ties
     - 475
     - 6,378
     - 525
     - 7,049
   * - all
     - 38,800
     - 644,491
     - 39,848
     - 669,232

The partition's cells are those of release 1.2 (9,093 cells, 120,473 um2, spares 225 cells and 3,021 um2).
The leakage follows the area and stays at 0.01 mW.
