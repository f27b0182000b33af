130 MHz grade
=============

The 130 MHz grade (track_engine_130, otb_chip_130) was built from the RTL with the SPI reset fix at a core period of 7.692 ns, with the released floorplans inside the released outlines and the grade's own layout settings (Specification, Speed grade at 130 MHz).
Each run below was made in the working build folder at 4 threads unless the row says otherwise, and its figures come from the flow's extraction at the routed ECO (flow) or from the sign-off command (sign-off).
The release run final-1.5 repeats them from a clean checkout.

Probe of the released settings
------------------------------

probe-130-0 took the partition through the released flow with only the period changed.
Synthesized at 7.692 ns, the partition's cells took 108,784 um2 against 101,369 um2, and the utilization of 52% widened the core to 1316.16 um (outline 1325.76 um), over the die-area goal of 1,380,000 um2.
Before the routed ECO the worst slow-corner setup was -0.415 ns, from a lane register through three rebuffers of 1.10 ns and a 0.50 ns hold delay into B_DIN:

.. code-block:: text

     7    0.030    0.203    0.461    1.701 ^ g_bank[2].u_bank.down4$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     8    0.035    0.228    0.322    2.023 ^ rebuffer735/X (sg13g2_buf_1)
     4    0.054    0.347    0.416    2.438 ^ rebuffer736/X (sg13g2_buf_1)
     8    0.036    0.235    0.376    2.814 ^ rebuffer737/X (sg13g2_buf_1)
   ...
     1    0.048    0.631    0.573    9.278 ^ _08590_/Y (sg13g2_nor2b_1)
     1    0.005    0.052    0.510    9.788 ^ hold2918/X (sg13g2_dlygate4sd2_1)
     1    0.008    0.071    0.135    9.923 ^ remap4046/X (sg13g2_a21o_1)
                                     9.924 ^ g_bank[2].u_bank.u_sram.u_macro/B_DIN[22]
                                    -0.415   slack (VIOLATED)

Twenty B_DIN endpoints missed, by -0.02 to -0.19 ns on the read-modify-write paths from A_DOUT, and the read data into the lane registers missed by up to -0.06 ns.
The routed ECO's sizing brought the worst to -0.061 ns, and the stage then stopped, because legalizing the resized cells moved one unchanged cell.

The hold delay had the same cause as the released 0.38 ns cell.
The hold misses at B_DIN come from lane registers through three or four gates, against B_DIN's hold time of about 0.37 ns at the fast corner and the tree stage's 0.1 ns margin.
A_DOUT itself never reaches B_DIN early.
The timer's hold repair puts its delay on the endpoint's own net, and at the tree stage, on placement wires, the shared paths still showed more than the 0.3 ns of setup that it keeps.

Partition
---------

te-130-1 added the grade's partition settings: port A of each bank clocked from two stages up its branch, and the B_DIN hold delays put at the branch of the short path.
te-130-2 kept the released outline (core 1302.24 um wide, 52.6% at the start).
The plan's review (Design review, Speed grade at 130 MHz) found that the branch repair still chose pins on the read-modify-write path, that the offset was not bounded, and that the ECO could move any number of cells.
te-130-3 took the pin with the most setup slack on the hold path and kept the offset between 0.25 and 0.38 ns, te-130-4 also ran the branch repair ahead of each setup repair, because the setup repair mends hold too, and te-130-5 had the routed ECO size for 0.15 ns of setup.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup before ECO (ns)
     - Setup (ns)
     - Hold (ns)
     - Delay cells on the worst read-modify-write paths
   * - probe-130-0
     - released settings, wider core
     - -0.415
     - -0.061 (stopped)
     - +0.071
     - 1 on the worst path (0.50 ns)
   * - te-130-1
     - offset, branch hold repair, wider core
     - +0.143
     - +0.143
     - +0.071
     - 
   * - te-130-2
     - released outline
     - -0.052
     - +0.063 flow, +0.084 sign-off
     - +0.099 flow, +0.096 sign-off
     - 22 (review, finding T1)
   * - te-130-3
     - pin of most setup slack, offset band, at most five moved cells
     - +0.129
     - +0.129
     - +0.094
     - 6
   * - te-130-4
     - branch repair before and after each setup repair
     - -0.006
     - +0.004
     - +0.088
     - 3
   * - te-130-5
     - routed ECO sizes for 0.15 ns
     - -0.006
     - +0.123 flow, +0.152 sign-off
     - +0.088 flow, +0.087 sign-off
     - 4

In te-130-5 the worst path is the read-modify-write path of bank 3, A_DOUT[23] to B_DIN[21], with eight gates and no delay cell, and port A is 0.298 to 0.318 ns ahead of port B after routing.
The four delay cells left on such paths are buffers that the timer's setup repair added to mend hold on registers that share their nets.
The partition's sign-off te-130-signoff-c passed every check but the record, which had no row for the new level yet: setup +0.152 ns, hold +0.087 ns, power 14.404 mW against 15.6 mW.

Chip
----

The chip was placed and repaired anew at 7.692 ns with its released settings, inside the released die of 3453 um, where its own region starts at 51.9%.
chip-130-1 (8 threads, on te-130-2) met setup by +0.156 ns at sign-off, and its worst hold was +0.041 ns in shift mode at the slow corner, from cam_data into the camera registers:

.. code-block:: text

                              1.0000    1.0000 ^ input external delay
     1   74.4161    0.2202    0.1764    1.2883 ^ u_pad_cam_data_9.u_pad/p2c (sg13g2_IOPadIn)
     1    4.6951    0.0401    0.1699    1.4582 ^ hold9568/X (sg13g2_buf_2)
   ... 24 hold buffers ...
                    0.0430    0.0008    3.9279 ^ u_hit.word_sample[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   ...
     1   21.7441    0.1014    0.2080    2.3436 ^ u_clkrst.u_cam_mux.u_cell/X (sg13g2_mux2_2)
   ...
                    0.1199    0.0113    4.0683 ^ u_hit.word_sample[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                         0.041   slack (MET)

In shift mode core_clk reaches the camera registers through seven buffers down the south line, seven of the test line and the cam_clk multiplexer and tree, 4.07 ns after the pin, while cam_data counts from the pin.
Their hold then rests on a chain of hold buffers that the routed repair leaves at its 0.02 ns, and the fill, which loads the long clock path, took the released chip's slack from +0.024 to +0.003 ns.
chip-130-2 (on te-130-5) has the routed ECO keep 0.07 ns of hold at the ends of the tester's inputs, with the delay at the branch of the short path.
Its ECO took func setup from -0.150 to +0.179 ns and shift hold at the slow corner from +0.057 to +0.131 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Shift hold at the slow corner (ns)
     - Hold with fill (ns)
   * - chip-130-1 (sign-off timing)
     - +0.156
     - +0.041
     - +0.041
     - not run
   * - chip-130-2 (sign-off timing)
     - +0.174
     - +0.083
     - +0.131
     - +0.086 at the least, +0.135 in shift at slow (fill-130-1)

The path that release 1.4 projected at -0.11 ns, the hit FIFO's read pointer into the dropped-word counter, has +0.395 ns in chip-130-2, since the placement and repair at the new period shortened it.
The chip's worst setup path is now the PMT window's read data into the search registers (+0.174 ns), and the link outputs keep +1.386 ns at out_clk's half period.
The domain's core_clk skew with the bank offsets is 0.701 ns at the slow corner, against 0.8 ns, and each partition's 0.377 ns against 0.6 ns (own clocks on chip-130-2).

SRAM write-to-read separation
-----------------------------

Port A of each bank reads at edge n and port B writes the word at edge n + 1 (Specification, Vote lanes).
A read at the same edge as the write of that word takes the forwarded word, so the array is first read after a write at the next edge, one period less port A's lead after it.

The kit's views of RM_IHPSG13_2P_512x32_c2_bm_bist state no rule for that time:

* Liberty, slow, typical and fast: every setup and hold arc is taken against the pin's own port clock, and the only check on a clock pin is its minimum pulse width (0.40, 0.21 and 0.12 ns). No arc or check relates A_CLK to B_CLK, and no minimum period is given.
* LEF abstract: pin shapes and antenna figures only. Both clock pins are signal pins, and the macro has no property.
* Datasheet: the Introduction says that the ports work independently with no conflict handling, the Timing Characteristics give only the clock-to-output delay and the output transition, and the Operating Conditions the minimum pulse width.
* Simulation model: the specify block of the wrapper, compiled only without ``FUNCTIONAL``, has a width check and setup and hold checks for each port against its own clock, and none between the ports. Its notifier is not connected to the array. The array model records the time of each port's edge and never compares them, so a read on the other port sees a write at any separation. The netlist and RTL runs define ``FUNCTIONAL`` and have no timing checks at all, and the gate-level runs with the layout's delays compile them but never saw one report (Design review, G3).

The separation is therefore held to the grade's plan: at least one period less 0.40 ns, which is 7.292 ns in the grade and 8.110 ns in the released grade.
The 0.40 ns is the band's 0.38 ns, which the tree stage sets on estimated wires, and 0.02 ns for the routed wires.
The floor is stated against the period, so the clock's uncertainty is not taken off.

The check (``make sram-separation``) times the routed partition with propagated clocks, one session a corner.
For each bank it takes the late arrival at B_CLK less the early arrival at A_CLK, and credits back the late less early arrival at the last pin that both clock paths share, as the timer's reconvergence credit does on a path between the ports.
The offset is the late arrival at B_CLK less that at A_CLK, which is how the tree stage measures the band.
sram-sep-130-1 and sram-sep-1 ran it at commit 69c1e00, with 2 threads, on the routed partitions of final-1.5.

.. code-block:: text

   sram separation track_engine, corner slow, core_clk period 7.692 ns, floor 7.292 ns
     bank                                 A early  A late  B late  credit  offset   worst separation
   ...
     g_bank[3].u_bank.u_sram.u_macro        0.848   0.937   1.255   0.089   0.318   0.318      7.374
   sram separation: least at slow 7.374 ns, g_bank[3].u_bank.u_sram.u_macro
   sram separation: least at fast 7.552 ns, g_bank[3].u_bank.u_sram.u_macro

.. list-table::
   :header-rows: 1

   * - Run
     - Bank
     - Offset, slow (ns)
     - Separation, slow (ns)
     - Offset, fast (ns)
     - Separation, fast (ns)
   * - sram-sep-130-1
     - 0
     - 0.299
     - 7.392
     - 0.119
     - 7.572
   * - sram-sep-130-1
     - 1
     - 0.300
     - 7.392
     - 0.120
     - 7.572
   * - sram-sep-130-1
     - 2
     - 0.297
     - 7.394
     - 0.122
     - 7.569
   * - sram-sep-130-1
     - 3
     - 0.318
     - 7.374
     - 0.140
     - 7.552
   * - sram-sep-1
     - 0
     - 0.000
     - 8.510
     - 0.000
     - 8.510
   * - sram-sep-1
     - 1
     - 0.000
     - 8.510
     - 0.000
     - 8.510
   * - sram-sep-1
     - 2
     - -0.008
     - 8.511
     - -0.002
     - 8.509
   * - sram-sep-1
     - 3
     - 0.008
     - 8.478
     - 0.002
     - 8.498

The grade's least separation is 7.374 ns, in bank 3 at the slow corner, where the review had estimated about 7.4 ns, and it stands 0.082 ns above the floor.
In the released grade both ports of banks 0 and 1 hang on one leaf net, while those of banks 2 and 3 are on different leaves.
Bank 3's port B trails by 0.008 ns late to late and by 0.032 ns with the derates on the branches that the ports do not share, so its separation is 8.478 ns.

``make sram-separation-bad`` shows the check failing.
With the B_CLK wire of bank 1 set to 0.5 ns, bank 1's separation falls to 6.868 ns in the grade and 7.986 ns in the released grade.
A copy of the slow report of sram-sep-130-1 with bank 2's port B 0.132 ns later fails at 7.262 ns, and a report without bank 3, a report with a cut line and a missing report fail as well.
A delay on port A alone would lengthen the separation, so the faulty run delays port B.

The kit gives no figure for how soon after a write the other port may read the word, so the floor holds the plan and not a limit of the macro.
The read at the write's own edge, which the lane replaces by the forwarded word, starts 0.12 to 0.32 ns before the write in the grade, and the kit says nothing of that case either.
The chip's PMT window is the only other two-port macro. The grade sets no offset on it, and the check, which reads the partition, leaves it out.

Not run or open
---------------

Both levels met their sign-off targets, so no path needed three attempts or a pending row.
The gate-level run reset_link with the layout's delays fails at the slow corner beyond its listed miss: the core reset reaches out_valid through the clear arcs of the link's pointers 12.15 ns after its launch edge against 10.46 ns in the released chip, too late for the next out_clk fall, so one word leaves a core cycle after the reset (Gate-level runs of the 130 MHz grade). No timing run of the project checks those arcs. The fix is physical, timing the clear arcs in the layout's repair and at sign-off and shortening the path from the pointers to out_valid, and was not made in this release.
No view of the SRAM states a rule for the write-to-read separation between its ports, so the project's own check holds the plan's floor instead (SRAM write-to-read separation, above).
