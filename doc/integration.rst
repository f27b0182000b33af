Integration notes
=================

Rockfowl-OTB is handed over at two levels.
``otb_chip`` is the packaged chip for a board, with its pad ring, fill and seal ring, and ``track_engine`` is the hardened partition that the chip places four times and that another chip can place as a block.
These notes give the views of both levels, what a board needs at the chip's pins, what a chip needs around the partition, the constraints, and the checks that are still open.
The protocols, records and registers at the pins are specified in the interface specification (Interface), and the clocking and floorplan in the specification.

Signals are active high unless the name ends in ``_n``.
Figures name the run that made them. The runs are listed in the runs record (Runs), and the hand-off runs in Hand-off views below.

Hand-off views
--------------

``make views`` writes the views of each level into ``build/views/track_engine`` and ``build/views/otb_chip``.
These are the views to hand over: ``otb_chip`` is the product, laid out from the RTL with the SPI reset and reset assertion fixes in it.
``make views-130`` writes those of the 130 MHz grade's ``otb_chip_130`` and its partition (The 130 MHz grade below).
It reads each level's final routed database and layout as they stand (the make variables ``TE_FINAL`` and ``CHIP_FINAL``), so the views follow whatever stage is last in the flow, and it never starts a layout stage.
The target fails when a final database or layout is missing, or when a layout or view of the flow is older than its final database.
It then checks the views against one another and writes ``manifest.txt`` beside them, with the commit, whether each level's build still follows its sources, and the size and SHA-256 of every file.
The sign-off report of a level lists the SHA-256 of the layout it judged, so a user can match the handed-over GDS to a sign-off run.
``make views-bad`` feeds each check a bad input and fails if any of them passes.
``make signoff`` builds the views after the sign-off runs and then runs the stop-restart run and the reset sweeps on their netlists from a random start.
The gate-level runs with the layout's delays (``make gates-sdf``) and the glitch power run read the same views of ``otb_chip``, in both grades.

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 14 20 22 22 22

   * - View
     - Files
     - Made by
     - Checked with
     - Leaves out
   * - layout
     - ``otb_chip.gds``, ``track_engine.gds``
     - copies of the flow's final GDS, with the metal and Activ fill that each level's stream-out adds (the partition's own fill since views-2). The chip's also holds the seal ring, with the partitions, SRAMs and pads merged.
     - GDS header and top cell (views check). DRC and LVS of the sign-off command on the flow's GDS in te-signoff-5 and chip-signoff-3, with density at the chip only.
     - the partition has no seal ring of its own
   * - abstract
     - ``otb_chip.lef``, ``track_engine.lef``
     - the partition's from its flow (one session), the chip's from its final database, both with every used layer blocked over the outline
     - pins and directions against each Liberty and netlist (views check). At the chip, the sign-off items ``macros lef/track_engine`` and ``liberty/track_engine`` compare the partition's abstract with its layout and its Liberty (chip-signoff-3).
     - the shapes inside the outline. Only pins, supply stripes and the blockage remain.
   * - timing
     - ``*_slow.lib``, ``*_typ.lib``, ``*_fast.lib``
     - one session a corner, from the final database and that corner's parasitics, with constraints that set no driving cell. The partition's come from its flow in its flow mode (test pins free), the chip's are written in func mode.
     - pins against the abstract, delay tables ordered slow over typ over fast (views check). For the partition, the sign-off item ``macros liberty/track_engine`` at the chip (chip-signoff-3).
     - the fill, as the parasitics do. The partition's clock-gating check margins, which its own sign-off covers. At the chip, exceptions with ``-through`` or ``-to`` (the reset and crossing bounds), so the model is tighter than the chip. out_clk is a clock output with no arc, and out_data and out_valid are given from core_clk.
   * - netlist
     - ``otb_chip.v``, ``track_engine.v``
     - the layout tool's netlist of the final database, without supply pins. Supply nets are written as constants.
     - ports against the abstract (views check). Equal byte for byte to the final stage's netlist (views-0, views-3). Simulated in the stop-restart runs sr-gates-3 and sr-random-3 (Stop-restart run).
     - supply connections
   * - netlist with supplies
     - ``otb_chip_power.v``, ``track_engine_power.v``
     - the same, with supply pins
     - the same instances as the netlist, the supply ports of the abstract (views check)
     - nothing of the netlist
   * - parasitics
     - ``*_slow.spef``, ``*_typ.spef``, ``*_fast.spef`` of each level
     - the final stage's extraction, as sign-off extracts: the technology LEF's cut resistance, the nominal rules' capacitance scaled by 1.12 (slow) and 0.88 (fast) in the capacitance unit, only nets with a routed wire. The pad nets, where a pad pin meets its bond pad without a wire, carry no parasitics.
     - top design name, net count and the capacitance scale of each corner (views check)
     - the metal and Activ fill, which is added to the GDS after the final database, so no extraction of either level sees it (bounded in the fill record, fill-7)
   * - constraints
     - ``otb_chip_func.sdc``, ``otb_chip_shift.sdc``, ``track_engine.sdc``
     - the committed files (Constraints), with the speed grade's core period and setup uncertainties written in place of the line that reads the grade table, so that they stand alone
     - each creates a clock (views check). The sign-off items ``sdc``, ``constrained`` and ``exceptions`` on the committed files.
     - the sign-off command's SDC helper, which the partition's file sources (Constraints)
   * - pad table
     - ``pads.txt`` (chip only)
     - the final DEF, bond pads matched to their pins and pad cells
     - every bond pad has one pin and one pad cell, every pin port lies on a bond pad
     - 

The layout tool's warnings in these sessions, and what each leaves out, are quoted in Tools, View sessions.
Both netlists hold the physical cells (fill, decap, tap, corner and filler pads), which a simulation needs no model for beyond the kit's.
The chip's timing views take the partitions' views of the same folder, so the chip's Liberty times the partitions by their models.

Up to release 1.7 the chip views to hand over were those of the chips with the metal-only ECOs (``otb_chip_eco``, then ``otb_chip_eco2``), which the runs below made with ``make views-eco`` and ``make views-eco2``.
Those targets and the ECO levels are no longer part of the build, and run only at release 1.7's commit 40323b0.

.. list-table:: Hand-off runs
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - views-0
     - 3119672
     - ``make views``, run just before that commit with a views check that did not yet count netlist instances
     - passed, on a partition database built from the new floorplan scripts before they were committed (a138437) and a chip database of the previous floorplan, which make reported out of date. Partition 1261.92 um x 1088.64 um, 95 signal pins, VDD and VSS, 9,228 nets, 13.3 MB of GDS. Chip 3755 um x 3755 um, 66 signal pins, four supplies, 39,265 nets, 269.9 MB of GDS. The slow, typical and fast views of each level carry the same pins as its abstract.
   * - views-1
     - ec26430
     - ``make views``
     - failed at the first view: the partition's final database had been written again after its GDS, so the GDS was older than the database
   * - views-2
     - dd5e716
     - ``make views``
     - passed, on the floorplan of commit 4747af0 with the ECO stage and the partition's fill still being added in the working tree, so make reported the chip's build out of date with its sources. Partition 1311.84 um x 1047.06 um, 95 signal pins, VDD and VSS, 53,502 instances, 9,044 nets, 27.1 MB of GDS. Chip 3453 um x 3453 um, 66 signal pins, four supplies, 116,108 instances, 38,758 nets, 165.6 MB of GDS. The three corner views of each level carry the same pins as its abstract, and their delay tables fall from slow to fast.
   * - views-3
     - d3bf2a1
     - ``make views``
     - passed, on the final databases of the flow with the post-route ECO stage (commit 3d6d209). make reported both builds out of date, because the constraint and global-route commits c715ae1 and d3bf2a1 came after them. Partition as in views-2 (1311.84 um x 1047.06 um, 53,502 instances, 9,044 nets, 27.1 MB of GDS). Chip 3453 um x 3453 um, 115,811 instances, 38,786 nets, 165.8 MB of GDS. Both netlists equal byte for byte to the final stage's.
   * - views-bad-1, views-bad-2, views-bad-3
     - f67f254, dd5e716, d3bf2a1
     - ``make views-bad``
     - each of the seven bad inputs failed its check
   * - views-5
     - 8d65064
     - ``make views``, in the make of final-1.1 (te-signoff-8 and chip-signoff-5), in a clean clone built from an empty build folder
     - passed, on the final databases of that build, which make reported up to date at both levels. Partition 1311.84 um x 1047.06 um, 95 signal pins, 53,502 instances, and a SPEF a corner of 9,044 nets with capacitance units of 1.12, 1 and 0.88 pF. Chip as frozen 3453 um x 3453 um, 66 signal pins, four supplies, 116,072 instances, a SPEF a corner of 38,733 nets, 169.2 MB of GDS.
   * - views-6
     - a474a39
     - ``make views-chip CHIP_BUILD=build/otb_chip_eco CHIP_VIEWS=build/views/otb_chip_eco``, in the same clone after the functional ECO
     - passed. The chip with the SPI reset ECO, 3453 um x 3453 um, 66 signal pins, 116,080 instances, a SPEF a corner of 38,739 nets, 169.3 MB of GDS. make reported that build out of date only because the ECO's folder holds none of the chip flow's stage databases. These are the chip views to hand over.
   * - views-7
     - a486462
     - ``make views``, in the make of final-1.2 (te-signoff-9 and chip-signoff-6), in a clean clone built from an empty build folder
     - passed, on the final databases of that build, which make reported up to date at both levels. Partition 1311.84 um x 1047.06 um, 95 signal pins, 53,580 instances with its spares, a SPEF a corner of 9,109 nets, 29.2 MB of GDS. Chip as frozen 3453 um x 3453 um, 66 signal pins, 115,311 instances, 38,726 nets, 168.7 MB of GDS.
   * - views-8
     - a486462
     - ``make views-eco``, in the same make after the metal-only ECO
     - passed. The chip with the metal-only ECO, the views to hand over: 3453 um x 3453 um, 66 signal pins, 115,311 instances as in the frozen chip, a SPEF a corner of 38,732 nets, 168.7 MB of GDS. make reported that build out of date only because the ECO's folder holds none of the chip flow's stage databases.
   * - views-9
     - d92fb73
     - ``make views``, in the make of final-1.3 (te-signoff-12 and chip-signoff-9), in a clean clone built from an empty build folder
     - passed, on the final databases of that build, which make reported up to date at both levels. The manifests give the commit with local changes, and the only one is the figures table that the sign-off runs had just written. Partition 1311.84 um x 1047.06 um, 95 signal pins, 53,580 instances, a SPEF a corner of 9,109 nets, 29.2 MB of GDS, its delay tables summing to 9,756.5, 6,084.5 and 4,000.6 ns at the slow, typical and fast corners, each view written in a session of its own with only its corner loaded. Chip as frozen 3453 um x 3453 um, 66 signal pins, four supplies, 113,597 instances, a SPEF a corner of 39,736 nets, 171.7 MB of GDS.
   * - views-10
     - d92fb73
     - ``make views-eco``, in the same make after the metal-only ECO
     - passed. The chip with the metal-only ECO, the views to hand over: 3453 um x 3453 um, 66 signal pins, 113,597 instances as in the frozen chip, a SPEF a corner of 39,742 nets, 171.7 MB of GDS. make reported that build out of date only because the ECO's folder holds none of the chip flow's stage databases.
   * - views-11, views-12
     - bfb3bdf
     - ``make views`` and ``make views-eco`` in the make of final-1.4, in a clean clone built from an empty build folder
     - passed. Every file of the three sets but the GDS has the digest of views-9 and views-10 in the manifests, and each GDS differs from its release 1.3 copy only in the time stamps of its library and structure headers (BGNLIB and BGNSTR records, compared record by record outside the make).
   * - views-13
     - 40323b0
     - ``make views-eco2``, in the make of final-1.7, in a clean clone built from an empty build folder
     - passed, 13 files. The product with both metal-only ECOs, the views to hand over since release 1.7. Its netlist and parasitics are those that the product's gate-level runs with delays read (sdf-slow-eco2-1, sdf-fast-eco2-1). The manifest notes the build out of date, because the ECO's folder holds none of the chip flow's stage databases, and local changes, which are the sign-off figures that ``--record`` wrote into runs/signoff.csv.
   * - views-4
     - da153ea
     - ``make views``, in the same make as te-signoff-5 and chip-signoff-3, in a clean clone built from an empty build folder
     - passed, on the final databases of that build, which make reported up to date at both levels. The manifests give the commit with local changes, and the only one is the figures table that the sign-off runs had just written. Partition 1311.84 um x 1047.06 um, 95 signal pins, VDD and VSS, 53,502 instances, 9,044 nets, 29.1 MB of GDS. Chip 3453 um x 3453 um, 66 signal pins, four supplies, 115,811 instances, 38,786 nets, 169.1 MB of GDS. The three corner views of each level carry the same pins as its abstract, and their delay tables fall from slow to fast.

The chip on a board
-------------------

Pins and pads
~~~~~~~~~~~~~

The die is 3453 um square with 82 bond pads of 70 um at a pitch of 90 um, all in one ring (views-4).
Every input pin has a plain input pad (sg13g2_IOPadIn) and every output pin a 16 mA output pad (sg13g2_IOPadOut16mA).
The pads are numbered counter-clockwise from the north end of the west side, as ``pads.txt`` lists them with the centre of each bond pad.

.. list-table:: Pads in package order (views-4)
   :header-rows: 1

   * - Pad
     - Side
     - Pin
     - Pad cell
   * - 1
     - west
     - IOVSS
     - sg13g2_IOPadIOVss
   * - 2
     - west
     - IOVDD
     - sg13g2_IOPadIOVdd
   * - 3
     - west
     - VSS
     - sg13g2_IOPadVss
   * - 4
     - west
     - VDD
     - sg13g2_IOPadVdd
   * - 5 to 12
     - west
     - cam_data[15] to cam_data[8]
     - sg13g2_IOPadIn
   * - 13
     - west
     - cam_frame
     - sg13g2_IOPadIn
   * - 14
     - west
     - cam_clk
     - sg13g2_IOPadIn
   * - 15 to 22
     - west
     - cam_data[7] to cam_data[0]
     - sg13g2_IOPadIn
   * - 23
     - south
     - core_clk
     - sg13g2_IOPadIn
   * - 24 to 29
     - south
     - pmt_data[0] to pmt_data[5]
     - sg13g2_IOPadIn
   * - 30
     - south
     - pmt_clk
     - sg13g2_IOPadIn
   * - 31
     - south
     - pmt_frame
     - sg13g2_IOPadIn
   * - 32 to 37
     - south
     - pmt_data[6] to pmt_data[11]
     - sg13g2_IOPadIn
   * - 38
     - south
     - VDD
     - sg13g2_IOPadVdd
   * - 39
     - south
     - VSS
     - sg13g2_IOPadVss
   * - 40
     - south
     - IOVDD
     - sg13g2_IOPadIOVdd
   * - 41
     - south
     - IOVSS
     - sg13g2_IOPadIOVss
   * - 42 to 49
     - east
     - out_data[0] to out_data[7]
     - sg13g2_IOPadOut16mA
   * - 50
     - east
     - out_clk
     - sg13g2_IOPadOut16mA
   * - 51
     - east
     - out_valid
     - sg13g2_IOPadOut16mA
   * - 52 to 59
     - east
     - out_data[8] to out_data[15]
     - sg13g2_IOPadOut16mA
   * - 60
     - east
     - VDD
     - sg13g2_IOPadVdd
   * - 61
     - east
     - VSS
     - sg13g2_IOPadVss
   * - 62
     - east
     - IOVDD
     - sg13g2_IOPadIOVdd
   * - 63
     - east
     - IOVSS
     - sg13g2_IOPadIOVss
   * - 64
     - north
     - IOVSS
     - sg13g2_IOPadIOVss
   * - 65
     - north
     - IOVDD
     - sg13g2_IOPadIOVdd
   * - 66 to 69
     - north
     - scan_out[3] to scan_out[0]
     - sg13g2_IOPadOut16mA
   * - 70
     - north
     - spi_miso
     - sg13g2_IOPadOut16mA
   * - 71
     - north
     - spi_mosi
     - sg13g2_IOPadIn
   * - 72
     - north
     - spi_cs_n
     - sg13g2_IOPadIn
   * - 73
     - north
     - spi_clk
     - sg13g2_IOPadIn
   * - 74
     - north
     - rst_n
     - sg13g2_IOPadIn
   * - 75
     - north
     - test_mode
     - sg13g2_IOPadIn
   * - 76
     - north
     - scan_en
     - sg13g2_IOPadIn
   * - 77 to 80
     - north
     - scan_in[3] to scan_in[0]
     - sg13g2_IOPadIn
   * - 81
     - north
     - VSS
     - sg13g2_IOPadVss
   * - 82
     - north
     - VDD
     - sg13g2_IOPadVdd

The outputs are specified for an 8 pF board load each, which lies beyond the output pads' Liberty capacitance limit (2.1 pF in the chip's slow timing view of views-4) but within their delay tables. Sign-off lists these pad pins with that reason (Design review, R12).
An input pin presents 1.86 pF in the same view, and the constraints drive every input from an sg13g2_buf_8 (Constraints).

Supplies
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Voltage (slow, typical, fast corner)
     - Feeds
   * - VDD, VSS
     - 4, 38, 60, 82 and 3, 39, 61, 81
     - 1.08 V, 1.20 V, 1.32 V
     - the core, the SRAMs and the partitions, over the chip's TopMetal2 grid
   * - IOVDD, IOVSS
     - 2, 40, 62, 65 and 1, 41, 63, 64
     - 3.0 V, 3.3 V, 3.6 V
     - the pad ring

Each of the four nets has one pad on every side, and the layout keeps them apart.
In release 1.3 the static drop from the supply pads was 0.56% against 1.5% for the chip, with the workload's activity at 82.5 mW, the four partitions' current included at their supply pins (chip-eco-signoff-5, the chip with the SPI reset ECO). Each partition adds its own drop of 0.062% inside its outline (te-signoff-12), so no cell sees more than 0.62%.

Reset
~~~~~

rst_n asserts every reset at once, asynchronously, and needs no running clock to do so.
Hold it low for 50 ns at least, with the supplies up.
After its release each domain leaves reset on two edges of its own clock, the partitions clear their banks in 512 core cycles, and the link stays in reset until cam_frame and pmt_frame have both been low for 8 core cycles.
SPI works at once after the release, from the first spi_clk edge that the interface allows (Interface, SPI), because the SPI bit counter is cleared by spi_cs_n high and needs no spi_clk edge.
out_clk rests low while rst_n is low and toggles from the release, starting with a rising edge, and out_valid stays low.
A board should release rst_n with core_clk running, then wait until STATUS shows the link released (bit 1 low) and all four partitions idle (bits 5:2 set) before it configures the registers and starts the camera and the digitizer.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Started by
     - Minimum length
     - Released on
   * - chip
     - rst_n low
     - 50 ns
     - each clock through its own two-stage synchronizer
   * - core, cam, pmt, each partition
     - a 1 written to its bit of RESET_CONTROL
     - 16 core cycles, set by the reset counter
     - core_clk and the link's own clocks
   * - link
     - any of rst_n, core, cam and pmt
     - until cam_frame and pmt_frame have both been low for 8 core cycles after its source ends
     - core_clk, cam_clk and pmt_clk

What each reset clears, and what the pins do meanwhile, is specified in Interface, Resets.
In test mode every reset follows rst_n alone and RESET_CONTROL has no effect.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - May stop
     - Inputs at the pad
   * - core_clk
     - 23
     - 117.5 MHz (8.51 ns). In shift mode 25 MHz.
     - not specified
     - 
   * - cam_clk
     - 14
     - 100 MHz
     - between frames
     - cam_data and cam_frame change 1.0 ns to 5.0 ns after the rising edge
   * - pmt_clk
     - 30
     - 50 MHz, one sample on each edge
     - during recalibration
     - pmt_data and pmt_frame change 1.0 ns to 4.5 ns after each edge
   * - spi_clk
     - 73
     - 10 MHz at most, low when idle
     - between transfers
     - spi_mosi and spi_cs_n change up to 40 ns after the falling edge
   * - out_clk (output)
     - 50
     - core_clk divided by 2 (58.75 MHz)
     - while rst_n is low (rests low)
     - out_data and out_valid change at the falling edge. The receiver needs 6.0 ns of setup and 1.0 ns of hold at the rising edge.

The camera and the digitizer may stop their clocks, but each stop and start must keep these edges, counted in rising edges of their own clock (Interface, Camera link and PMT link):

.. list-table::
   :header-rows: 1

   * - Rule
     - Camera (cam_clk)
     - Digitizer (pmt_clk)
   * - edges with the frame input low after a clock start or the end of a chip reset, before the first edge with it high
     - 4 at least
     - 4 at least
   * - edges with the frame input low after the last edge with it high, before the clock stops
     - 4 at least
     - 4 at least
   * - frame input low between frames or windows
     - 200 ns at least
     - 200 ns at least

The leading edges let a reset that arrived while the clock was stopped release on that clock, and the trailing edges carry the last hit or sample pair and its end mark through the FIFO write.
A camera frame and its PMT window must start within 200 ns of each other to pair into one event.
The stop-restart run holds every stop at exactly these minimum edges and loses nothing (Stop-restart run).

Registers
~~~~~~~~~

The SPI protocol (mode 0, 32-bit transfers) and the register map (ID to UNPAIRED, addresses 0x00 to 0x15) are specified in Interface, SPI and Registers.
The chip answers ID 0x0B71.

Test mode
~~~~~~~~~

The chip has four scan chains. Chain k runs from scan_in[k] through a quarter of the chip's own flip-flops and then through partition k's chain of 650 flip-flops to scan_out[k].
Of the chip's own flip-flops the chains take 1,320, 1,331, 1,321 and 1,310, so with the partitions they hold 1,970, 1,981, 1,971 and 1,960 flip-flops. The scan shift simulation flushed all four with no mismatch (final-1.3, own scan check).

.. list-table::
   :header-rows: 1

   * - Step
     - Pins
   * - enter
     - hold rst_n high, set test_mode high (static for the whole test). Every clock multiplexer then selects the core_clk pad, and the partition clock gates pass the clock. The chip's 80 bank gates pass it while scan_en is high, and follow their enables in capture.
   * - shift
     - scan_en high, core_clk at 25 MHz (40 ns) at most. Inputs change 1.0 ns to 10.0 ns after the rising edge, and the outputs are timed for 4.0 ns of setup to the next rising edge.
   * - capture
     - scan_en low for the capture edges
   * - leave
     - test_mode low, then rst_n low for 50 ns at least, because the flip-flops hold the last pattern
   * - functional use
     - test_mode and scan_en low. The scan outputs are gated low by test_mode beside their pads, so their pads do not switch.

Capture is not a timed mode of its own (see Open checks).

The spare flip-flops of both levels are outside the chains: 18 in each partition and 42 in the chip. In release 1.3 the chains held 7,882 flip-flops (5,282 of the chip's own and 650 in each partition) and left 114 spare flops outside (own scan check of the frozen chip, final-1.3).

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells for late fixes that change only the metal and via masks (Specification, Spare cells).
A group holds 18 spares (two ``sg13g2_sdfrbpq_1``, two each of ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_nor3_1`` and ``sg13g2_mux2_1``, one each of ``sg13g2_a21o_1``, ``sg13g2_o21ai_1``, ``sg13g2_or2_1``, ``sg13g2_and2_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_4``), six ``sg13g2_tielo`` that tie every spare input low, eight inputs each at most, and one ``sg13g2_tiehi`` with an open output.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spares
     - Tie cells
     - Area
     - Farthest row point from a group
   * - partition (each copy)
     - 9
     - 162
     - 63
     - 3,021 um2
     - 426 um
   * - chip
     - 21
     - 378
     - 147
     - 7,049 um2
     - 416 um

The figures are those of the floorplan checks in final-1.3. No spare of the product is claimed, because its fixes are in the RTL. The placement stage's log lists each group's centre and the unit it stands by, and the detailed placement stage's log the groups added where the placed groups left a row out of reach.
In the partition the groups stand by the read-modify-write logic of each lane channel, by the peak scan, at both ends of the lane channels and across the logic band. In the chip they stand by the SPI and register block, the iteration controller, the event builder, both receivers and the output link, and along the south band and the spine.
Every point of each level's standard cell rows lies within 440 um of a group, so a fix adds no more than about 890 um of wire at the slow corner.

A spare is named ``te_spare_gNN_TYPE_K`` in the partition and ``chip_spare_gNN_TYPE_K`` in the chip, its tie cells ``..._tie_K`` and ``..._high_0``, and its tie nets ``..._low_K``. A spare is free while every input is on a ``_low_`` net and its output is open.
To claim one, a fix disconnects the inputs that it needs from their tie net, connects them and the output to its own nets, and routes the changed nets. A claimed flop keeps SCD and SCE tied, so it stays outside the scan chains. A tie net left without loads is removed, and its tie cell stays. Spares and tie nets carry dont_touch, which the fix lifts for the rewiring alone.
The worked example is the SPI reset ECO of release 1.2 (``flow/otb_chip/eco_spi_reset.tcl``), which ran at release 1.7's commit 40323b0: it took a flop, two nor3, an a21o, an or2 and an and2 from the group nearest the SPI slave's completion flag.

A metal-only ECO must keep every cell: none added, removed, moved, resized or swapped, fill, tie and antenna cells included. Only wires and vias from Metal1 up may change. The metal fill is drawn again over the new wiring, and the Activ and GatPoly fill stays as in the base, because it depends on the base layers alone.
Two checks must hold this for every such ECO. Sign-off's frozen check keeps the base layers and the placement against the base's DEF, and a comparison of the two GDS on every layer of the kit's layer table outside the metal stack, with the cell placements, fails on any difference or on an ECO that changed no metal. Both ran on the ECOs of releases 1.2 to 1.7 (``make base-layers`` at commit 40323b0; runs record, Base layers of a metal-only ECO).
No diode can be added, so an antenna on a rerouted net must be mended by the route itself. The ECO script checks the antennas, and sign-off's antenna check runs on the result.
A partition's spares are inside its hardened layout, so using them means an ECO of the partition and a new abstract and timing views.

The partition in another chip
-----------------------------

Abstract
~~~~~~~~

The partition is a block of 1311.84 um x 1047.06 um (views-4).
Its 95 signal pins all lie on the east edge on Metal3, between 389.24 um and 705.28 um from the south edge. The chip places partitions 0 and 2 as drawn (R0) west of its spine and partitions 1 and 3 mirrored (MY) east of it, so that the pin edge of every copy faces the spine.
The supply pins are vertical TopMetal1 stripes of 2.2 um at a pitch of 75.6 um, 17 for VDD and 17 for VSS, running almost the full height.
Metal1 to TopMetal1 are blocked over the whole outline, so nothing of the chip may route over the partition below TopMetal2.
The chip joins the stripes from a TopMetal2 grid with vias only.

.. list-table::
   :header-rows: 1

   * - Pins
     - Connection at the chip
   * - core_clk
     - the ungated core clock. The partition gates it itself.
   * - rst_n
     - the raw partition reset (rst_n, the core reset or the partition's own), asynchronous. A synchronizer inside releases it.
   * - part_id[1:0]
     - tied to the instance's number, 0 to 3
   * - test_mode, scan_en, scan_in, scan_out
     - the chip's test pins and the partition's own part of chain k
   * - every other pin
     - a register on core_clk beside the pin edge, on both sides of the boundary

The ports and their meaning are listed in Unit and wrapper ports.

Timing and power
~~~~~~~~~~~~~~~~

The partition's timing views carry its clock insertion in their arcs. Each corner's view is written in a session of its own with only that corner's libraries and parasitics loaded, since a session with several corners would give the fast view the slow corner's clock-to-output and hide hold misses at the chip; the fast view's clock-to-output of idle at its smallest load is 0.696 ns against 1.714 ns in the slow view (views-9). Its registers see core_clk 1.235 ns to 1.327 ns after its clock pin at the slow corner, 0.092 ns of skew, and the whole sign-off passed with +0.322 ns of setup and +0.069 ns of hold (te-signoff-12, own clock check of final-1.3).
The clock tree of the chip must then bring core_clk to each partition's clock pin earlier than to the spine registers by about that insertion, so that registers on both sides of the boundary see the same edge. At the chip, core_clk reached the partitions' registers 3.359 ns to 3.466 ns after the pad, and the whole domain spread over 0.560 ns, the gated banks included (final-1.3, own clock check, slow corner; 0.352 ns in final-1.2).
Its own static drop is 0.062% of the supply, fed over the TopMetal1 pins, and its power with the workload's activity is 14.08 mW (te-signoff-12). The chip is left 1.5% of the 3% limit.

.. list-table:: Clock insertion and skew at the slow corner, own clock check of final-1.2 and final-1.3 (ns)
   :header-rows: 1

   * - Clock
     - Limit (insertion, skew)
     - 1.2 insertion
     - 1.2 skew
     - 1.3 insertion
     - 1.3 skew
   * - core_clk, the whole domain
     - 5.9, 0.8
     - 3.668
     - 0.352
     - 3.919
     - 0.560
   * - core_clk in each partition
     - 0.6 skew
     - 3.461
     - 0.092
     - 3.466
     - 0.092
   * - cam_clk
     - 3.5, 0.5
     - 1.840
     - 0.093
     - 2.761
     - 0.215
   * - pmt_clk
     - 3.5, 0.5
     - 2.207
     - 0.212
     - 2.224
     - 0.255
   * - spi_clk
     - none
     - 2.922
     - 0.782
     - 2.916
     - 0.731
   * - out_clk
     - none
     - 5.657
     - 0.010
     - 6.661
     - 0.028

In release 1.3 the chip drew 82.5 mW with the workload's activity at the typical corner, of which the four partitions took 56.3 mW, the chip's flip-flops 11.8 mW, its clock network 7.4 mW and the pads 6.4 mW (chip-eco-signoff-5; power record, Release 1.3 breakdown).
The chip's bank gates (hit FIFO, hit selection, output FIFO) open only while a bank is written, so a board's supply sees the chip's clock load rise with the hit and track rate.

Constraints
-----------

Three files hold the constraints, each arranged by clock and interface, and the views carry copies of them.

.. list-table::
   :header-rows: 1

   * - File
     - Level and mode
     - Clocks
   * - ``sdc/otb_chip_func.sdc``
     - chip, func
     - core_clk 8.51 ns from its pad. out_clk divided by 2 at the output of its test multiplexer, and out_clk_pin, its copy at the out_clk port. cam_clk 10.0 ns, pmt_clk 20.0 ns and spi_clk 100.0 ns from their pads.
   * - ``sdc/otb_chip_shift.sdc``
     - chip, shift
     - core_clk 40.0 ns from its pad, no other clock
   * - ``sdc/track_engine.sdc``
     - partition, every mode
     - core_clk 8.51 ns (func and the flow), 40.0 ns (shift), from its port

Setup uncertainty is 3% of each period (0.256 ns for core_clk, 0.511 ns for out_clk, 1.2 ns in shift) and hold uncertainty 0.05 ns. Every file derates cells and nets by 5% early and late.
The partition's file chooses its mode from the environment variable ``SIGNOFF_MODE``. Without it (the layout flow and the timing views) it gives the func clock with test_mode and scan_en left free, so that shift paths are repaired too.

.. list-table:: Case values of each mode
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Effect
   * - func
     - 0
     - 0
     - each clock multiplexer selects its own pad, the scan inputs of the flip-flops are not timed
   * - shift
     - 1
     - 1
     - every domain runs on the core_clk pad, every flip-flop takes its scan input, the partition gates pass the clock

.. list-table:: Port budgets and loads at the chip (func)
   :header-rows: 1

   * - Ports
     - Clock
     - Delay at the pin
   * - every input
     - 
     - driven by sg13g2_buf_8
   * - every output
     - 
     - 8 pF load
   * - cam_data, cam_frame
     - cam_clk rising
     - 1.0 ns to 5.0 ns
   * - pmt_data, pmt_frame
     - pmt_clk, both edges
     - 1.0 ns to 4.5 ns
   * - out_data, out_valid
     - out_clk_pin
     - 6.0 ns of setup, 1.0 ns of hold for the receiver
   * - spi_cs_n, spi_mosi
     - spi_clk falling
     - 0 ns to 40.0 ns
   * - spi_miso
     - spi_clk
     - 0 ns to 5.0 ns
   * - scan_in
     - core_clk
     - 1.0 ns to 4.0 ns
   * - scan_out
     - core_clk
     - 0 ns (held low by test_mode in func)

The pad budgets count from the clock's edge at its pin, as the interface specification gives them.
In shift mode the tester drives scan_in and the cam, pmt and SPI inputs 1.0 ns to 10.0 ns after core_clk, and every output is timed for 4.0 ns of setup to the tester's next edge with no hold.

Every exception has its reason beside it in the file. The chip bounds rst_n, which reaches the reset synchronizers and the partitions' raw resets, to 8.51 ns in func and 20.0 ns in shift, with its hold check dropped, because a synchronizer retimes each release and the tester holds rst_n while shifting.
Paths between core_clk and cam_clk, pmt_clk or spi_clk in either direction are bounded to 8.51 ns with no hold check, because each passes a synchronizer, a Gray-coded pointer or a held handshake word. The frame inputs and spi_cs_n, which enter core_clk synchronizers straight from their pads, get one core cycle after their latest change at the pin (13.51 ns, 13.01 ns and 48.51 ns).

The partition's budgets
~~~~~~~~~~~~~~~~~~~~~~~

In ``sdc/track_engine.sdc`` every data input has 0.2 ns to 5.0 ns and every output 0 ns to 5.0 ns of outside delay, counted from the mean clock arrival at the partition's registers, with 20 fF on each output and an sg13g2_buf_4 driving each input. rst_n is bounded to 4.0 ns inside, with no hold check.
The 5.0 ns pay for the chip's spine register (its clock-to-output), the wire across the spine and the skew between the levels. That leaves the partition 8.51 - 0.256 - 5.0 = 3.25 ns from a pin to its register, or from its register to a pin.
A chip that places the partition derives its own side from the same split. A path from a chip register to a partition input, or from a partition output to a chip register, must fit in 5.0 ns measured from the partition's internal clock arrival (its clock pin's arrival plus its insertion), and must be no shorter than 0.2 ns into an input.
In practice the chip times these paths directly against the partition's timing views, which hold the partition's side as arcs, and a flat run of both netlists with their parasitics (``make own-flat-timing``) confirms it. In final-1.1 that flat timing passed in both modes at both corners with +0.329 ns of setup and +0.072 ns of hold, and ``make own-edge-paths`` lists the worst paths across the edge beside sign-off's (runs record, Extraction as sign-off extracts).
The file's port delays use the sign-off command's SDC helper (``at_mean_arrival``), which puts the reference pin at the mean register clock arrival once the tree is built. A user without the helper replaces the two lines that source and call it by setting ``outside`` to ``-clock core_clk -reference_pin`` with the clock pin of a partition register whose arrival is near the mean.

The 130 MHz grade
-----------------

The 130 MHz grade runs core_clk at 7.692 ns and out_clk at 15.384 ns at the slow corner (Specification, Speed grade at 130 MHz).
``make views-130`` writes its views into ``build/views_130/track_engine`` and ``build/views_130/otb_chip``, with the same files, checks and manifest as the released grade's.
Both grades come from the same RTL, which holds the SPI reset and reset assertion fixes: the released grade's ``otb_chip`` and this grade's ``otb_chip_130`` are each laid out anew from it, and neither carries a metal-only ECO.

For a board the grade changes only the clock.
The die, the pads, their order and the supplies are the released chip's, and so are the budgets at the pins: out_data and out_valid leave on out_clk's falling edge and must be sampled at its rising edge with 6.0 ns of setup and 1.0 ns of hold.
At 15.384 ns the falling edge comes 7.692 ns before the sampling edge, against 8.51 ns in the released grade.

For a chip that places the partition:

* The block keeps the name ``track_engine``, the released outline (1311.84 um by 1047.06 um), the same ports and pin positions, and the supply pins. The two grades' views must not be mixed in one library, because they share the cell name.
* The port budgets are the released ones, 5.0 ns outside the partition, which leaves 2.461 ns inside at 7.692 ns.
* Port A of each bank inside is clocked about 0.3 ns ahead of its port B on purpose. The partition's timing views include it, and its sinks spread 0.377 ns at the slow corner, where the released partition's spread 0.09 ns. A chip's core_clk domain must allow for that spread.
* The timing views are written as the released ones, one session a corner.

The grade's own figures are in the README, the Release notes (Release 1.5, Release 1.6) and its runs records (130 MHz grade, Reset assertion, RTL fault of release 1.10, RTL fault of release 1.11).

Reset assertion
---------------

A reset is asserted asynchronously and its clear then runs on through the logic like any launched value (Specification, Reset assertion). The numbers for an integrator:

* rst_n: out_valid is low and out_data zero at the pins within one out_clk period of rst_n's fall at its pin (17.02 ns; 15.384 ns in the 130 MHz grade). rst_n holds out_clk low and forces no rising edge on it. rst_n is asynchronous, so a fall just before a core_clk edge at which out_clk rises can still let that edge reach the pin as a short pulse while the pins clear: a receiver must discard every word that it samples at or after its own fall of rst_n (Interface specification, Resets).
* Core reset by RESET_CONTROL: out_valid is low from the next falling edge of out_clk (Interface specification, Output link). The link's output registers see the FIFO empty while the link's copy of the reset's request stands, so no word starts while the clear is on its way.
* cam and pmt resets: the halves' states take the link reset at the edge after ``link_reset_held`` rises, and no offer is made while it stands, so an event is taken whole up to that edge and discarded after it. No clear of the link reset reaches the engines (rst-rel-5).
* HITS_DROPPED adds a frame's drop count only while ``link_reset_held`` is low, so a count whose end mark was taken before the edge at which the link reset is held is added, and a later one discarded (Interface specification, Where requests meet).
* The partition resets, spi_cs_n and every hold number meet theirs in both grades.

Open checks
-----------

These checks were skipped, waived or not met along the way. The table gives the state of each, with the run that shows it, and the reason.

.. list-table::
   :header-rows: 1

   * - Check
     - State
     - Reason
   * - reset assertion through the clear arcs
     - met by both grades with no listed miss (rst-r22-1 on the product, rst-130-r22-1 on the 130 MHz grade, final-1.12)
     - the own run times every path through a clear or preset arc into a register that its reset does not hold or a pin, with masks at setup where the source itself or its companion holds a gate (Reset assertion above). The run does not yet check, mask by mask, that the source's own path through a masked pin is constrained (Design review, B6).
   * - 130 MHz grade: core_clk skew
     - met: 0.671 ns at the slow corner, 0.272 ns at the fast one (own clock check of final-1.12, layout r22-130-1, as on r21-130-1 of release 1.11); release 1.10's layout had 1.149 ns and 0.455 ns
     - the flow balances the own tree against the partitions only when the own tree is early, so the skew rests on how deep the own tree comes out on each placement; on release 1.10's layout it came out 18 to 21 levels deep. The grade's chip has no delayed clock on the link's read side, which the RTL fix does not need
   * - rst_n against out_clk
     - met but for a race that no fix at the divider removes
     - rst_n holds out_clk low and forces no rising edge (Design review, A1); a fall of rst_n just before a core_clk edge at which out_clk rises can still let that edge reach the pin as a short pulse while the pins clear (Design review, B3). The window's figure is not computed.
   * - the link's output_hold after rst_n
     - redundant
     - with out_clk held low during rst_n, the hold ends at the first edge after the release, and its branches act only at the falling edge that rst_n forces, where rst_n's clear holds the same registers (Design review, B4)
   * - 130 MHz grade: SRAM port offset
     - met: one period less 0.40 ns at the least, 7.374 ns (sram-sep-130-1); released grade 8.478 ns (sram-sep-1)
     - the macro's views state no rule between its ports, so the check holds the separation measured from the routed clock arrivals to a floor of its own (runs record 130 MHz grade, SRAM write-to-read separation)
   * - SPI write across rst_n
     - met by the RTL, which holds the fix (reset_spi); release 1.12's sign-off figure: see runs record, otb_chip sign-off, Release 1.12. In release 1.3 the frozen chip did not meet it (chip-signoff-9) and the SPI reset ECO did (chip-eco-signoff-5).
     - the RTL before the fix let a write land when rst_n cut into it at edges 0 to 28. The fix is a register that the rst_n pin clears and that a transfer must find set to complete (runs record, SPI reset ECO). A slave without it fails reset_spi (make first-transfer-bad).
   * - chip mutants
     - met with 27 of 30 (90% against 85%) in release 1.4, on the RTL with the SPI reset fix (chip-eco-signoff-7); release 1.12's figure: see runs record, otb_chip sign-off, Release 1.12. Three survivors stood (3, 5 and 19, the same mutants numbered 4, 6 and 19 on release 1.11's RTL), and none can be killed by a test within the interface.
     - survivor 5 is proved unobservable (structural proof, mutant-proofs). For 3 (and control mutant 97, the same forwarding into byte 0) the proof of the forwarding claim was undecided within 1,020 s and only a bounded check of about 20 core cycles passed, so the argument stands. For 19 no proof was made and the argument stands. The probe bound into every run of the testbench asserts each claim's assumptions: the partitions' port rules, no forward into byte 0 from a stored word, and the PMT FIFO's count below 8 (runs record Mutant survivors of release 1.4).
   * - partition mutants
     - met with 30 of 30, and 20 of 20 in control (te-signoff-14). At the release bars the control survivors 92, 101, 106 and 107 stand (te-release-7)
     - 106 and 107 are caught by tests at the partition's ports in reset_ports, an extra bench, which does not count at a release. The chip's controller never makes those port sequences (a peak command during a pass, hit inputs changed between hits), and the chip probe asserts the port rules in every run. 92 and 101 are caught by tests of reset_ports (a road held without road_valid, a road test with run held high, idle never high with mark_valid; te-mutants-16b), and stand at the release bars for the same reason (runs record Mutant proofs).
   * - chip utilization
     - start met, as placed not met. The own region starts at 52.9% in both grades, inside the band of 51% to 53%, but the floorplan check finds the south band 60.1% full as placed in the product and 60.2% in the grade, over its own 60% (final-1.12 on the placements of release 1.11; runs record, RTL fault of release 1.11, Layouts; signoff/pending, floorplan_south_band). In final-1.3 it started at 51.9%, and the spare cells added 0.7% of the start area beside it.
     - the die is frozen at 3453 um, so the floorplan of both grades takes that outline, the core is the largest that it holds with the ring, and the floorplan stage stops if the own region's start falls outside the band (specification, Floorplan sizes). The partition holds its banks in one column.
   * - kit's extra DRC rules at the chip
     - skipped (chip-eco-signoff-5 in release 1.3, and in every sign-off of otb_chip)
     - the sign-off configuration leaves them out for a design of over 10,000 cells
   * - TopMetal2 space beside wide lines (recommended rule TM2.bR) at the chip
     - met with no item in both grades (final-1.12), by the project's deck in the sign-off command's drc check and in ``make drc-topmetal2``; release 1.11's chip broke it at two places, the ring's TopMetal2 sides 4.0 um apart
     - the kit's deck as installed gives no marker for two wide TopMetal2 lines side by side, so the project's deck holds the rule (runs record, TopMetal2 space of release 1.12)
   * - DRC and LVS inside pads, bond pads, SRAMs and partitions at the chip
     - not checked there (chip-eco-signoff-5 in release 1.3, and in every sign-off of otb_chip)
     - they are black boxes at the chip. The markers where a bond pad meets its pad cell fall inside them and are not counted. The partition's own DRC and LVS passed (te-signoff-12).
   * - stricter antenna deck
     - run by ``make signoff`` on the partition's and otb_chip's GDS in both grades (make antenna-strict-te, antenna-strict); release 1.12's result: no item on any of the four GDS (final-1.12, Release notes, Release 1.12). Met with no item on the partition's, the frozen chip's and the SPI reset ECO's GDS of final-1.3.
     - the sign-off command does not run it, since its antenna check reads the LEF views, which give the bond pads, the output pads and the partitions no gate area. On release 1.0's GDS the highest ratio was 199.1 against 200 (antenna-low-1), so a reroute can push a net over (runs record, Antenna ratios on the chip's GDS).
   * - density rules of the partition
     - not checked by the partition's sign-off (te-signoff-12)
     - density is judged at the chip, where the partitions' own fill counts toward the die's. The drc item with density, run on the partition alone, fails only the global TopMetal1 and TopMetal2 minima, which only the die can meet (Fill of the partitions).
   * - fill in the parasitics and timing views
     - not seen, bounded
     - the fill of both levels is added to the GDS after the final database, which the extraction reads. Its effect is bounded by timing the fill as grounded metal in every mode and corner (make fill-timing in final-1.3): no slack falls below zero, the chip's func setup at the slow corner goes from +0.584 to +0.494 ns in the flow's timing, and shift-mode hold at the slow corner from +0.024 to +0.003 ns. The chip's routed ECO stage keeps 0.3 ns of setup in hand for it.
   * - chip timing views
     - func mode only, tighter than the chip
     - exceptions with ``-through`` or ``-to`` and the forwarded clock's arc are not in the model
   * - capture in test mode
     - not timed
     - only func and shift are modes. In capture every domain runs on core_clk, and paths between domains that are bounded as crossings in func are then synchronous and untimed.
   * - equivalence of the routed chip
     - scan_in and scan_out not compared, scan_en and the partitions' scan_in held at 0, as the sign-off configuration of otb_chip sets them
     - the reference of the routed chip is otb_chip's own synthesis of the RTL, and the RTL check proves that netlist against the RTL. The scan chains exist only in the layout. The scan shift simulation covers them.
   * - equivalence of the netlist with the RTL
     - not a full proof (te-signoff-12, chip-eco-signoff-5 in release 1.3); release 1.12's figure: see runs record, otb_chip sign-off, Release 1.12
     - a few compare points of each level rest on 20,000 random cycles instead of a proof
   * - resets in each cycle of a transfer between clocks
     - met in release 1.3 by the chip with the SPI reset ECO (reset_spi, reset_link, reset_all; chip-eco-signoff-5), whose fix the RTL now holds; release 1.12's figure: see runs record, otb_chip sign-off, Release 1.12
     - rst_n at every edge of an SPI write and read, a core reset in both core_clk cycles of the link's words, and resets in each cycle of the FIFOs' writes and reads (Testbench on the RTL, Reset sweeps). Transfers whose first edge follows rst_n's release by 10 ns to 100 ns are tried too (Testbench on the RTL, Transfers right after rst_n). A core reset across an SPI transfer cannot occur within the interface's timing.
   * - flat gate-level simulation
     - the stop-restart run and the reset sweeps on the hand-off netlists of otb_chip and the partition from random start 5, in both grades (make stop-restart-random and reset-sweeps-random, run by make signoff). In final-1.3 they ran on the chip with the SPI reset ECO (make gates-eco).
     - the sign-off command simulates each level's netlist with the other level's RTL, every bench run included (gatesim item)
   * - flow timing against sign-off
     - func setup at the slow corner 0.103 ns pessimistic (+0.584 against +0.687 ns); hold within 0.006 ns, the flow optimistic at the fast corner (final-1.3: flow's final report against chip-signoff-9)
     - the flow's extractor reads about 15% more capacitance on routed nets than sign-off's (runs record, Extraction as sign-off extracts).
   * - spare cells of the partition
     - 162 in 9 groups, 2.4% of its 6,637 logic cells (final-1.3, floorplan check)
     - above the 2% usually given, because every row of the lane channels, which run 690 um west of the logic band, must lie within 440 um of a group (design review P4)
   * - shift-mode hold of the chip at the slow corner
     - met with +0.024 ns in release 1.3 (chip-eco-signoff-5); release 1.12's figure: see runs record, otb_chip sign-off, Release 1.12
     - the thinnest hold of either level, from a camera input into u_hit.word_sample through the cam_clk test multiplexer, whose tree is deeper since the hit FIFO is gated. With the fill as grounded metal it falls to +0.003 ns (make fill-timing in final-1.3).
   * - power
     - met in release 1.4: 79.5 mW against 90.0 mW, partition 13.33 mW against 14.08 mW (chip-eco-signoff-7, te-signoff-14); 82.5 mW and 14.08 mW with the workload of release 1.3 (chip-eco-signoff-5, te-signoff-12). Release 1.11's figures: see runs record, otb_chip sign-off, Release 1.11.
     - sign-off's activity comes from the testbench's workload run without cell delays, which starts with the first-transfer write after its first rst_n (a window of 428.7 us). Glitch power is given apart (glitch power below).
   * - coverage of the gated FIFO entries
     - covered in release 1.4 (chip-eco-signoff-7)
     - a short scan shift under rst_n in the run corners gives every gated entry edges without a write (runs record Testbench of release 1.4)
   * - first-transfer writes after rst_n
     - met in release 1.4 (chip-eco-signoff-7, gates-eco of final-1.4); release 1.12's figure: see runs record, otb_chip sign-off, Release 1.12
     - the first transfer after every rst_n writes a value that no earlier write of the run had and reads it back. A slave that lands the transfer before rst_n a second time fails it (make first-transfer-bad). Three kinds of reset keep a read as their first transfer, because the read is their test.
   * - control mutants of the chip's release bars
     - two survivors, 96 and 97, on the chip with the SPI reset ECO (chip-eco-release-5 as in chip-eco-release-3); release 1.12's figure: see runs record, otb_chip sign-off, Release 1.12
     - 96 was proved unobservable with test_mode low (mutant96-proof), and the probe asserts that no PMT window is sent in shift mode. The proof was written for release 1.4's pairing, does not apply to the pairing of releases 1.9 to 1.11 and was not run. 97 stands with mutant 3's argument (chip mutants above), mutant 3 being survivor 4 of release 1.11.
   * - gate-level runs with the layout's delays
     - make gates-sdf reads the hand-off views of otb_chip and the partition in both grades; release 1.12's figures: see runs record, Gate-level runs with the layout's delays, Release 1.12. On the views of final-1.5, those of the chip with the SPI reset ECO, the runs met at the slow and fast corners (sdf-slow-5, sdf-fast-5), reset_link included, and ten bad delay files failed, among them the link pointers' clears 4 ns late (sdf-bad-7).
     - the simulator's SRAM models report no timing-check violation in any run, so setup and hold at the SRAM pins rest on sign-off alone. A violating synchronizer first stage resolves the same way every time, so the Gray coding and the skew bound of the crossings rest on sign-off (design review G2).
   * - glitch power
     - chip 84.63 mW against 90.0 mW; partitions 14.51 to 14.55 mW, over the partition's 14.08 mW (glitch-power-1 against zero-power-1 on release 1.3's views, +2.3% for the chip). The partition of release 1.10 is byte for byte release 1.3's; the chip's glitch power was not measured on the views of releases 1.9 and 1.10
     - the partition's limit of 14.08 mW is its release 1.2 figure without delays, so any glitch power exceeds it.

Unit and wrapper ports
----------------------

The ports of every unit and wrapper are listed here, so that units can be built and tested apart and joined in ``otb_chip``.
Every reset input is asynchronous in assertion and already released on the unit's clock, unless stated.
A pulse is high for one cycle of the named clock.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - Contents
   * - sram_2p_512x32
     - clk; a_ren, a_addr[8:0], a_dout[31:0]; b_wen, b_addr[8:0], b_din[31:0], b_bm[31:0]
     - RM_IHPSG13_2P_512x32_c2_bm_bist, both ports on clk. Port A only reads, port B only writes. A_DLY and B_DLY tied high, BIST inputs tied low.
   * - sram_1p_512x64
     - clk; men, wen, addr[8:0], din[63:0], dout[63:0]
     - RM_IHPSG13_1P_512x64_c2_bm_bist, bit mask all ones, REN = men and not wen, A_DLY tied high, BIST inputs tied low.
   * - clock_gate
     - clk, enable, test_enable, gated_clk
     - sg13g2_slgcp_1 (GATE = enable, SCE = test_enable)
   * - clock_mux
     - clk0, clk1, select, clk_out
     - sg13g2_mux2_2, clk_out = select ? clk1 : clk0
   * - sync_2ff
     - clk, rst_n, d, q
     - two flip-flops, reset to 0
   * - reset_sync
     - clk, rst_n, test_mode, test_rst_n, rst_out_n
     - two flip-flops with asynchronous clear from rst_n, shifting in 1; rst_out_n = test_mode ? test_rst_n : second stage
   * - pad_in
     - pad, core
     - sg13g2_IOPadIn
   * - pad_out
     - core, pad
     - sg13g2_IOPadOut16mA
   * - pad_supply
     - parameter KIND (0 core VDD, 1 core VSS, 2 I/O VDD, 3 I/O VSS)
     - sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd or sg13g2_IOPadIOVss, kept

track_engine ports
~~~~~~~~~~~~~~~~~~

``track_engine #(VOTE_LANES = 4)``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk
     - in
     - 1
     - ungated core clock
   * - rst_n
     - in
     - 1
     - partition reset, asynchronous and unsynchronized; synchronized inside by a reset_sync
   * - run
     - in
     - 1
     - the controller's run register
   * - part_id
     - in
     - 2
     - strap
   * - cmd_valid, cmd_code
     - in
     - 1, 2
     - command pulse: 1 clear, 2 peak pass
   * - hit_valid, hit_op
     - in
     - 1, 2
     - hit pulse: 0 vote, 1 un-vote, 2 test
   * - hit_x, hit_y, hit_index
     - in
     - 8, 8, 9
     - hit
   * - road_valid, road_angle, road_radius
     - in
     - 1, 7, 8
     - road pulse (peak exchange cycle 4); road registers load at cycle 5
   * - cfg_road_width
     - in
     - 4
     - static during an event
   * - peak_valid, peak_votes, peak_angle, peak_radius
     - out
     - 1, 8, 7, 8
     - peak pulse at the end of a peak pass; angle is the global angle bin
   * - mark_valid, mark_index
     - out
     - 1, 9
     - road mark pulse, in the order of the test hits, at a fixed latency
   * - idle
     - out
     - 1
     - see the specification, Clock gate and wake
   * - test_mode, scan_en, scan_in
     - in
     - 1
     - test
   * - scan_out
     - out
     - 1
     - tied low in the RTL; the chain is stitched in the layout

Every input but clocks, reset and test is registered at entry on the ungated clock, and every output leaves a register.
A partition takes hits and commands only in cycles in which its run input is high, so a masked partition never wakes.
The partition must accept a vote or un-vote hit every 8 cycles and a test hit every cycle.

Chip units
~~~~~~~~~~

hit_receiver
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - cam_clk, cam_rst_n
     - in
     - 1
     - cam_clk after its test mux; link reset released on cam_clk
   * - cam_data, cam_frame
     - in
     - 16, 1
     - from the pads
   * - core_clk, core_rst_n
     - in
     - 1
     - link reset released on core_clk
   * - entry_valid, entry_ready
     - out, in
     - 1
     - FIFO read handshake (a word moves when both are high)
   * - entry_eof, entry_parity, entry_data
     - out
     - 1, 1, 48
     - entry: a hit with the low bit of its frame number, or with entry_eof an end mark whose data[31:16] holds its frame number and data[15:0] the running count (modulo 65536) of hits dropped since the link reset
   * - frame_open, frame_partial
     - out
     - 1, 1
     - the camera side's frame state, and whether its last frame had words left over, synchronized to core_clk

pmt_receiver
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - pmt_clk, pmt_rst_n
     - in
     - 1
     - pmt_clk after its test mux; link reset released on pmt_clk
   * - pmt_data, pmt_frame
     - in
     - 12, 1
     - from the pads
   * - core_clk, core_rst_n
     - in
     - 1
     - link reset released on core_clk
   * - cfg_cfd_fraction
     - in
     - 4
     - register
   * - t0_valid, t0_ready
     - out, in
     - 1
     - t0 queue read handshake, one entry per window in window order
   * - t0_window, t0_value, t0_none
     - out
     - 16, 13, 1
     - window number, t0, no_t0
   * - t0_pending, windows_ended
     - out
     - 1, 16
     - a t0 slot is taken, and the count of windows ended
   * - window_open
     - out
     - 1
     - the PMT side's window state, synchronized to core_clk

event_builder
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk, rst_n
     - in
     - 1
     - link reset released on core_clk
   * - core_rst_n
     - in
     - 1
     - core reset released on core_clk. It clears only the half that the controller has taken and the read path, so an event in the engines survives a link reset.
   * - entry_*, t0_*, windows_ended, frame_open, frame_partial, window_open
     - 
     - 
     - from the receivers
   * - link_reset_held
     - in
     - 1
     - from clock_reset
   * - cfg_z_scale
     - in
     - 8
     - register
   * - evt_valid, evt_take
     - out, in
     - 1
     - a half is ready; evt_take (pulse) hands it to the controller
   * - evt_hits, evt_number, evt_t0, evt_flags
     - out
     - 10, 8, 13, 5
     - hit count, event number, t0, flags no_t0, no_window, no_frame, truncated, end_lost (bit 0 to 4)
   * - evt_done
     - in
     - 1
     - pulse: the controller gives the half back
   * - rd_valid, rd_index
     - in
     - 1, 9
     - read of the controller's half
   * - rd_data_valid, rd_x, rd_y, rd_z
     - out
     - 1, 8, 8, 16
     - read data exactly 3 cycles after rd_valid
   * - cnt_truncated, cnt_unpaired, cnt_dropped, cnt_dropped_count, cnt_partial
     - out
     - 1, 1, 1, 16, 1
     - counter pulses (dropped hits come from end marks, partial hits from the frame state)
   * - busy
     - out
     - 1
     - a trigger or a half is in progress

The event builder's core_clk logic is split by reset: the pairing and filling state take the link reset. The half in the controller's hands and the read path take the link reset too, but a half that has been taken is finished by the controller first (the builder keeps it until evt_done).

iteration_controller
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk, rst_n
     - in
     - 1
     - core reset released on core_clk
   * - evt_*, rd_*
     - 
     - 
     - to the event builder
   * - cfg_part_mask, cfg_peak_threshold
     - in
     - 4, 8
     - registers
   * - part_reset
     - in
     - 4
     - a partition reset is held (core_clk, from the reset counters)
   * - run, cmd_valid, cmd_code, hit_valid, hit_op, hit_x, hit_y, hit_index, road_valid, road_angle, road_radius
     - out
     - per partition (run[p]), the rest shared
     - to the partitions
   * - peak_valid[p], peak_votes[p], peak_angle[p], peak_radius[p], mark_valid[p], mark_index[p], idle[p]
     - in
     - 
     - from the partitions, registered at entry
   * - out_valid, out_ready, out_word
     - out, in, out
     - 1, 1, 16
     - to the output FIFO
   * - wake_valid, wake_cycles
     - out
     - 1, 4
     - one pulse for each partition wake, with its length (Interface, Track engine wake)
   * - busy
     - out
     - 1
     - an event is in the engines
   * - cnt_event, cnt_track
     - out
     - 1
     - counter pulses

output_link
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk, rst_n
     - in
     - 1
     - core reset released on core_clk
   * - reg_rst_n
     - in
     - 1
     - the register file's reset, for the divider and the output registers
   * - out_clk_div
     - out
     - 1
     - the divided clock, toggling at every core_clk edge. It rests low during reset, so the first edge after the release is a rising one, at which out_valid is low.
   * - out_clk
     - in
     - 1
     - the divided clock after its test mux
   * - in_valid, in_ready, in_word
     - in, out, in
     - 1, 1, 16
     - from the controller
   * - out_data, out_valid
     - out
     - 16, 1
     - to the pads, from registers on the falling edge of out_clk

spi_registers
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - spi_clk, spi_rst_n
     - in
     - 1
     - spi_clk after its test mux; rst_n released on spi_clk
   * - spi_cs_n, spi_mosi, spi_miso
     - in, in, out
     - 1
     - pads
   * - core_clk, rst_n
     - in
     - 1
     - rst_n released on core_clk (the register file's reset)
   * - test_mode
     - in
     - 1
     - holds the reset counters off
   * - cfg_*
     - out
     - 
     - part_mask 4, peak_threshold 8, road_width 4, z_scale 8, cfd_fraction 4
   * - reset_core, reset_cam, reset_pmt, reset_part
     - out
     - 1, 1, 1, 4
     - the reset counters' outputs, registered
   * - status inputs
     - in
     - 
     - engine_busy, link_reset_held, part_idle[3:0], wake_valid, wake_cycles[3:0], and the counter pulses of the units

clock_reset
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk, cam_clk_pad, pmt_clk_pad, spi_clk_pad, out_clk_div
     - in
     - 1
     - clocks from the pads and the divider
   * - cam_clk, pmt_clk, spi_clk, out_clk
     - out
     - 1
     - after their clock_mux (test_mode selects core_clk)
   * - rst_n_pad, test_mode
     - in
     - 1
     - 
   * - reset_core, reset_cam, reset_pmt, reset_part
     - in
     - 
     - from the reset counters
   * - cam_frame_pad, pmt_frame_pad
     - in
     - 1
     - frame inputs from the pads
   * - cam_frame_core, pmt_frame_core
     - out
     - 1
     - the frame inputs synchronized to core_clk by sync_2ff cleared by rst_n alone, for the link reset release
   * - reg_rst_n, core_rst_n, link_core_rst_n, link_cam_rst_n, link_pmt_rst_n, spi_rst_n
     - out
     - 1
     - released resets. The cam and pmt link resets are each the AND of two synchronizers on their clock, one for the link reset and one for rst_n alone, so rst_n clears them even when the link reset was already held.
   * - (reset requests)
     - 
     - 
     - the reset counters' outputs are held off by test_mode before they reach any reset
   * - part_rst_n
     - out
     - 4
     - raw partition resets (rst_n or core or partition), synchronized in the partitions
   * - link_reset_held
     - out
     - 1
     - status
