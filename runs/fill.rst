Fill of the partitions
======================

Each track_engine partition carries its own metal and Activ fill in its own GDS, and the chip's fill keeps out of the partition outlines.
The partition's abstract blocks Metal1 to TopMetal1 over its whole outline, so no chip wire crosses the partition on a filled layer, and the fill can stand in the partition without knowing the chip.
The partition's own DRC then checks the fill with the partition, density included, in every copy the chip places.
Before this change the chip's fill covered the partitions' area too, and neither the partition's sign-off nor its timing views saw that fill.

The runs below used one consistent pair of layouts, the partition at an outline of 1400.64 um x 982.80 um and the chip die at 3755 um x 3755 um.
Runs fill-2 and fill-3 take the partition on the reshaped outline of 1261.92 um x 1088.64 um, which has no chip yet.
Runs fill-7 and fill-7-bad take the release-1.1 candidate layout, the partition at 1311.84 um x 1047.06 um and the die at 3453 um x 3453 um.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Level, outline
     - What ran
   * - fill-1
     - 5b658a4
     - track_engine, 1400.64 x 982.80 um
     - partition fill, drc item with density
   * - fill-2
     - 5b658a4
     - track_engine, 1261.92 x 1088.64 um
     - partition fill, drc item with density
   * - fill-3
     - 3972e5c
     - track_engine, 1261.92 x 1088.64 um
     - partition fill, drc item with density
   * - fill-4
     - 3972e5c
     - track_engine, 1400.64 x 982.80 um
     - partition fill, drc item with density
   * - fill-5
     - 3972e5c
     - otb_chip, 3755 x 3755 um
     - chip stream-out and fill, densities from the fill script
   * - fill-6
     - 3972e5c
     - both
     - extraction and timing with and without fill
   * - fill-7
     - 793ee79
     - both, 1311.84 x 1047.06 um and 3453 x 3453 um
     - extraction as sign-off extracts and timing in every mode and corner, with and without fill
   * - fill-7-bad
     - 793ee79
     - track_engine
     - fill timing check on bad inputs

Flow
----

The partition's GDS rule streams the routed DEF to an unfilled GDS in the partition's back-end scratch folder, and the fill script then writes the filled $(TE_GDS).
The script finds the area to fill from the seal ring at the chip and from the outline shape (prBoundary, datatype 4) at the partition, and stops if it finds neither.
Without a seal ring the fill keeps these margins from the outline, so that a chip cell or wire that abuts the outline keeps its spacing to the partition's fill.

.. list-table:: Fill margins at the partition outline
   :header-rows: 1

   * - Layer
     - Margin (um)
     - From
   * - Metal1
     - 0.65
     - metal fill space 0.43 plus the 0.22 um that a cell's Metal1 reaches past its outline
   * - Metal2 to Metal5
     - 0.43
     - metal fill space
   * - Activ
     - 1.39
     - AFil.d (1.0 um to NWell) plus the 0.39 um that a cell's NWell reaches past its outline

The tile edges keep the nearest metal fill 0.60 um from the outline in practice (fill-1).
At the chip, track_engine is a closed cell like the SRAMs and pads, so chip fill keeps 1.0 um (metal) and 1.1 um (Activ) from each partition.
The chip's printed densities count the fill inside the partitions.
A third Activ square of 1.2 um (space 1.0 um) fills the narrow strips beside the banks and lifts the partition's Activ above 35%.

The SRAMs draw nothing on Metal5, and their abstracts block nothing there, so the fill treats them as open on Metal5 and closed on every other layer.
With the banks closed on Metal5 too (fill-1, fill-2), the partition's Metal5 stayed at 32.8% and 33.1%, and on the reshaped outline two 800 um windows over the bank column fell under 25% (M5Fil.h).
The chip's earlier fill, which did not see the banks inside the partitions, had already put Metal5 fill over them (32.9% of bank 0 of u_track0) and some Metal4 (11.6%), and that chip passed its DRC.
Pads stay closed on every layer.

The partition's fill script checks a floor of 25%, the minimum of any 800 um window, because the global minimum of 35% applies to the die and is checked at the chip.

Densities
---------

.. list-table:: Partition densities from the DRC density rules
   :header-rows: 1

   * - Layer
     - fill-1
     - fill-2
     - fill-3
     - Global rule
   * - Activ
     - 35.14%
     - 35.37%
     - 35.37%
     - 35 to 55%
   * - GatPoly
     - 25.22%
     - 24.92%
     - 24.92%
     - 15% at least
   * - Metal1
     - 41.23%
     - 41.26%
     - 41.26%
     - 35 to 60%
   * - Metal2
     - 47.06%
     - 47.18%
     - 47.18%
     - 35 to 60%
   * - Metal3
     - 43.87%
     - 44.63%
     - 44.63%
     - 35 to 60%
   * - Metal4
     - 43.28%
     - 44.00%
     - 44.00%
     - 35 to 60%
   * - Metal5
     - 32.75%
     - 33.10%
     - 46.58%
     - 35 to 60%
   * - TopMetal1
     - 5.77%
     - 5.72%
     - 5.72%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 0%
     - 25 to 70%

The density rules read 46.80% Metal5 for fill-4, against 32.75% in fill-1, and the other layers as in fill-1.
The drc item of the sign-off command ran on each partition run with density enabled in a copy of the partition's configuration (the committed configuration does not enable density).
Every spacing and width rule of the main and extra decks passed in each run, and the database-to-GDS checks (gds/wires, gds/cells) passed.

.. list-table:: drc item with density
   :header-rows: 1

   * - Run
     - Failed rules
   * - fill-1
     - M5.j, TM1.c, TM2.c
   * - fill-2
     - M5.j, M5Fil.h (2 windows, at (400, 400) and (400, 688.64)), TM1.c, TM2.c
   * - fill-3
     - TM1.c, TM2.c
   * - fill-4
     - TM1.c, TM2.c

The report of fill-3:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 952 s
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (630.96, 544.32) in track_engine
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (630.96, 544.32) in track_engine

TM1.c and TM2.c are global minima, which the kit states for a die, and they stay unmet at the partition.
TopMetal2 over the partition belongs to the chip's grid, and TopMetal1 holds only the partition's supply straps, so neither can reach 25% inside the partition.
The fill script fills neither layer.

.. list-table:: Chip densities from the fill script, before (chip fill over the partitions) and after (fill-5)
   :header-rows: 1

   * - Layer
     - Before
     - fill-5
   * - Metal1
     - 46.32%
     - 45.56%
   * - Metal2
     - 42.74%
     - 42.39%
   * - Metal3
     - 50.56%
     - 50.33%
   * - Metal4
     - 51.05%
     - 48.89%
   * - Metal5
     - 50.87%
     - 51.35%
   * - Activ
     - 40.25%
     - 40.91%

A recount of the filled chip GDS through all levels gave the same densities, and found no chip fill square within 0.99 um of a partition.
The chip's DRC was not run on the new fill. Its density and spacing rules stay to be rerun at the chip's next sign-off.

Timing
------

The fill is added to the GDS after the final database, which every extraction reads, so neither the flow's timing nor the sign-off command sees it.
Its effect is bounded with scripts/fill_timing.tcl.
The metal fill squares of a level's own GDS are listed by scripts/fill_shapes.py and drawn as special wires of VSS on a copy of the final database, which is then extracted and timed.
Because real fill floats, grounded squares overstate its capacitance, so the figures with fill are an upper bound on its effect.
The Activ fill is not drawn, because the extraction rules cover only the seven metal layers.
The same script without fill gives the figures before.
scripts/fill_compare.py reads the parasitics files of both runs and lists the added capacitance per net.

Putting the fill into the final database before extraction would take the fill script's squares read back into the layout tool ahead of the final stage, a stream-out that takes them from the database, and a way of drawing them that the final stage's supply check and the sign-off command accept, since as grounded squares of VSS they touch no strap, so the bound was chosen instead, which gives the same grounded figure on a copy of the database and changes neither the layout nor what sign-off reads.

Run fill-7
~~~~~~~~~~

Run fill-7 bounds the fill of the release-1.1 candidate layout, built by the flow of commit ab9f4b7, with the partition at 1311.84 um x 1047.06 um and the die at 3453 um x 3453 um.
The timing script extracts through the final stage's own procedure, so each corner has its own file, with the technology LEF's cut resistance, capacitance scaled by 1.12 (slow), 1.0 (typ) or 0.88 (fast), and only the nets that have a routed wire.
Each file is read into its corner's scenes, and the worst setup and hold path of every scene is reported, three scenes at the partition and six at the chip (func and shift at each corner).
The chip's runs also report the worst paths through the partitions' pins.
The partition's three timing views are written, one session a corner, by the flow's view script from the filled copy of the partition database and its parasitics, and the chip with fill reads them.
A third chip run reads those views without the chip's own fill.

``make fill-timing`` runs both levels without and with fill, in about 40 s on 4 threads, and writes the table to build/own_checks/fill_timing/fill_timing.txt.
It fails when a slack with fill is below zero, or when a run, its summary or a scene's figure is missing.

.. list-table:: Run fill-7
   :header-rows: 1

   * - Item
     - Value
   * - Scripts
     - commit 793ee79, ``make fill-timing``
   * - Output
     - build/own_checks/fill_timing
   * - track_engine/11_final.odb
     - sha256 ff1576137c58614f4b3cd4f7aaa1a9c355c429143b07b593ab94b9874d494390
   * - otb_chip/10_final.odb
     - sha256 67e306ac9a01f79847a0e1d6f455ee7aad1127004ce99f519153845bcc9f54db
   * - track_engine/11_final.gds
     - sha256 8a0a9892c6c7f8f9f2753e9b31316875fbd1c61711e9094d6fe336933f5b9606
   * - otb_chip/10_final.gds
     - sha256 dfb44e2a631a5e4c0f07745817c97fbcaa907c32ed58de40ec305852409633a3
   * - Squares drawn, track_engine
     - 239,902 (Metal1 66,300, Metal2 43,245, Metal3 32,895, Metal4 33,780, Metal5 63,682)
   * - Squares drawn, otb_chip
     - 652,877 (Metal1 164,978, Metal2 141,072, Metal3 109,570, Metal4 105,733, Metal5 131,524)

The figures without fill equal those of the final stages' own reports of this build in every scene, and the partition's views written without fill equal the build's views byte for byte.
The partition's fill listing is the same set of squares as that of a GDS streamed and filled again from the build's final DEF, so the fill belongs to the database it is drawn on.
The chip's fill listing, streamed and filled again the same way from the chip's final DEF with the partition's GDS, is likewise the same set.

.. list-table:: Worst slack (ns) without and with fill, run fill-7
   :header-rows: 1

   * - Level, scene
     - Setup before
     - Setup after
     - Change
     - Hold before
     - Hold after
     - Change
   * - track_engine, slow
     - +0.329
     - +0.324
     - -0.005
     - +0.232
     - +0.264
     - +0.032
   * - track_engine, typ
     - +1.809
     - +1.723
     - -0.086
     - +0.147
     - +0.164
     - +0.017
   * - track_engine, fast
     - +2.315
     - +2.266
     - -0.049
     - +0.072
     - +0.090
     - +0.018
   * - otb_chip, func slow
     - +0.164
     - +0.069
     - -0.095
     - +0.243
     - +0.267
     - +0.024
   * - otb_chip, func typ
     - +1.932
     - +1.920
     - -0.012
     - +0.146
     - +0.159
     - +0.013
   * - otb_chip, func fast
     - +1.977
     - +1.966
     - -0.011
     - +0.088
     - +0.100
     - +0.012
   * - otb_chip, shift slow
     - +4.723
     - +4.491
     - -0.232
     - +0.095
     - +0.051
     - -0.044
   * - otb_chip, shift typ
     - +6.869
     - +6.658
     - -0.211
     - +0.146
     - +0.159
     - +0.013
   * - otb_chip, shift fast
     - +7.647
     - +7.520
     - -0.127
     - +0.088
     - +0.100
     - +0.012
   * - otb_chip across the partition edge, func slow
     - +1.982
     - +1.684
     - -0.298
     - +0.561
     - +0.611
     - +0.050
   * - otb_chip across the partition edge, func typ
     - +4.591
     - +4.422
     - -0.169
     - +0.359
     - +0.387
     - +0.028
   * - otb_chip across the partition edge, func fast
     - +6.048
     - +5.950
     - -0.098
     - +0.230
     - +0.246
     - +0.016
   * - otb_chip across the partition edge, shift slow
     - +14.700
     - +14.444
     - -0.256
     - +0.561
     - +0.611
     - +0.050
   * - otb_chip across the partition edge, shift typ
     - +16.853
     - +16.715
     - -0.138
     - +0.359
     - +0.387
     - +0.028
   * - otb_chip across the partition edge, shift fast
     - +18.048
     - +17.970
     - -0.078
     - +0.230
     - +0.246
     - +0.016

No slack falls below zero, so no change to the layout flow is proposed.
The smallest slack with fill is the chip's func setup at the slow corner, +0.069 ns, on the path from u_iter.u_select.pointer[3] to u_iter.u_select.pointer[1].
That path has 18 gates after the launching register, and each of its nets gains up to 2 fF.
The data arrives 0.157 ns later, of which 0.063 ns is the launch clock, and the required time moves 0.062 ns later with the capture clock, so the slack falls by 0.095 ns.
The largest single step is _37416_ (sg13g2_a221oi_1), which drives 0.101 pF at a slew of 2.0 ns and is 28 ps slower.

The largest loss is at the shift-mode spi_miso output, 0.232 ns at the slow corner, from u_spi.u_slave.out_shift[15] through one sg13g2_buf_2 to the pad.
The register's output net grows from 174 fF to 194 fF and the buffer's from 112 fF to 127 fF.
The register is 83 ps slower, the buffer 69 ps, the pad 35 ps, and the launch clock arrives 44 ps later.
Across the partition edge, the worst setup path is u_iter.hit_valid into u_track2, which loses 0.298 ns at the slow corner and keeps 1.684 ns.
It runs through two sg13g2_inv_1 and an sg13g2_buf_1 on long nets, and the last of them, whose net grows from 124 fF to 149 fF, is 116 ps slower.
The partition's setup time at hit_valid grows by 33 ps.

Hold loses only in shift mode at the slow corner, 0.044 ns, on the cam_data inputs into u_hit.word_sample (now cam_data[1], +0.051 ns).
The port's arrival is fixed by its input delay, so the data, through the pad and its chain of hold buffers, arrives only 23 ps later, while the capture clock at u_hit.word_sample[1] arrives 67 ps later (3.206 ns, then 3.273 ns).
Every other hold slack grows, by 12 to 50 ps.
The hit_valid path and the cam_data[1] path without fill were reported by hand (report_checks) from the parasitics files of fill-7, and the other paths are in its paths.rpt files.

At the partition the worst setup path at the slow corner stays the bank 2 read-to-write path (A_DOUT[24] to B_DIN[30]), only 5 ps slower, because most of its delay lies inside the SRAM.
At the typical and fast corners the worst setup path is the test_mode input to the clock gate's enable (u_gate.u_cell/GATE), 86 ps and 49 ps slower.
With the partition's views written from its filled database and no chip fill, no worst slack of the chip changes, so the chip's worst figures come from its own fill.
The worst paths through the partitions' pins then lose 9 to 113 ps of setup (113 ps on rst_n in shift mode at the slow corner) and gain 18 to 58 ps of hold.

.. list-table:: Added capacitance from the typical files, run fill-7
   :header-rows: 1

   * - Level
     - Total without fill
     - Total with fill
     - Median per net
     - Largest per net
   * - track_engine (9,044 nets)
     - 61.78 pF
     - 67.10 pF (+8.6%)
     - +5.0%
     - +72.4%
   * - otb_chip (38,656 nets)
     - 445.55 pF
     - 469.09 pF (+5.3%)
     - +3.8%
     - +82.9%

.. list-table:: Nets with the largest added capacitance (fF), run fill-7
   :header-rows: 1

   * - Level
     - Net
     - Without fill
     - With fill
   * - track_engine
     - g_bank[1].u_bank.word[7]
     - 94.68
     - 120.28
   * - track_engine
     - step1[0]
     - 68.80
     - 94.12
   * - track_engine
     - net2
     - 60.48
     - 85.68
   * - otb_chip
     - u_out.out_data[15]
     - 99.08
     - 166.76
   * - otb_chip
     - net7500
     - 115.25
     - 163.95
   * - otb_chip
     - u_hit.u_fifo.write_gray[4]
     - 170.59
     - 213.71

The totals are not comparable with fill-6, whose extraction wrote nets without a routed wire too and took the cut resistance from the platform's wire values.

The check was seen to fail on bad inputs (run fill-7-bad, ``make fill-timing-bad`` at 793ee79, output in build/own_checks/fill_timing/bad).

.. list-table:: Bad inputs, run fill-7-bad
   :header-rows: 1

   * - Input
     - Result
   * - Partition fill with each square grown by 0.4 um on every side, timed
     - slow setup -1.186 ns (g_bank[3].u_bank.down4 to the bank's B_DIN[6]), table fails
   * - A copy of the partition's summary with fill, its first setup slack set to -0.010 ns
     - table fails on that slack
   * - The same summary without the typical corner
     - table fails, no figure for typ setup and typ hold
   * - No summary for the run with fill
     - table fails, no such file
   * - ``make fill-timing`` with the chip's GDS missing
     - the chip's fill listing fails, the chip's run with fill is not made, and the table fails on its missing summary (exit status 2)

Run fill-6
~~~~~~~~~~

Run fill-6 measured the fill on the earlier outline, the partition at 1400.64 um x 982.80 um and the die at 3755 um x 3755 um, with the extraction of that time.
One extraction with the rules file of the flow served the slow and fast corners, which differed only in their Liberty views, and the typical corner was not measured.
The figures without fill agreed with the flow's final report of that layout to the picosecond.
For the chip with fill, the partition's slow and fast timing views were rewritten by the flow's view script from the filled partition database.

.. list-table:: Worst slack (ns) without and with fill, run fill-6
   :header-rows: 1

   * - Level, scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - track_engine, slow
     - +0.372
     - +0.359
     - +0.178
     - +0.202
   * - track_engine, fast
     - +2.270
     - +2.201
     - +0.077
     - +0.094
   * - otb_chip func, slow
     - +0.867
     - +0.807
     - +0.215
     - +0.236
   * - otb_chip func, fast
     - +1.917
     - +1.870
     - +0.061
     - +0.069
   * - otb_chip shift, slow
     - +2.708
     - +1.985
     - +0.110
     - +0.076
   * - otb_chip shift, fast
     - +7.326
     - +7.120
     - +0.061
     - +0.069

No slack falls below zero.
The partition's worst setup path stays the bank 1 read to write path (A_DOUT[12] to B_DIN[10]), 13 ps slower.
At the chip the func setup path moves from the cam_frame input to the scan_in[0] path into u_pmt.fall_sample[10].
The largest loss is the shift-mode spi_miso output, 0.723 ns, where four sg13g2_buf_1 drive long wires of 68 to 79 fF that grow to 82 to 107 fF.
Shift-mode hold at the slow corner falls by 34 ps on the cam_data[15] input path.
With the partition's views rewritten from the filled database and no chip fill, the chip's worst slacks did not change, so the chip's figures above come from its own fill.

.. list-table:: Added capacitance, run fill-6
   :header-rows: 1

   * - Level
     - Total without fill
     - Total with fill
     - Median per net
     - Largest per net
   * - track_engine (9,130 nets)
     - 48.58 pF
     - 55.23 pF (+13.7%)
     - +6.7%
     - +81.7%
   * - otb_chip (39,131 nets)
     - 455.13 pF
     - 485.94 pF (+6.8%)
     - +4.9%
     - +89.5%

.. list-table:: Nets with the largest added capacitance (fF), run fill-6
   :header-rows: 1

   * - Level
     - Net
     - Without fill
     - With fill
   * - track_engine
     - net426
     - 136.74
     - 197.28
   * - track_engine
     - net679
     - 70.75
     - 118.43
   * - track_engine
     - g_bank[0].u_bank.update2
     - 102.23
     - 147.56
   * - track_engine
     - _04006_
     - 163.16
     - 206.49
   * - otb_chip
     - net7684
     - 107.41
     - 168.33
   * - otb_chip
     - _10272_
     - 96.65
     - 155.21
   * - otb_chip
     - net7108
     - 61.51
     - 110.78
   * - otb_chip
     - clock_spine_5_net
     - 148.39
     - 195.24

Open
----

- The partition misses TM1.c and TM2.c, global minima that only the chip can meet (above). The committed partition configuration still leaves density unchecked.
- The flow's timing views and the sign-off command's extraction read the database, which holds no fill, so neither sees it. The bound above is the only figure with fill.
- The flat timing of the own checks reads the partition's parasitics without fill. Paths across the partition edge with fill are known only through the partition's timing views (fill-7).
- The Activ fill is not extracted.
- The smallest slack with fill, +0.069 ns on the chip's func setup at the slow corner (fill-7), is a bound and leaves little margin for a later change of that path.
- Metal5 fill over the SRAMs adds coupling to their Metal4 wiring that their timing views do not include. Extraction does not see inside the SRAMs, so that coupling is not in the figures above.
- The chip's DRC with density was not rerun after its fill changed.
- The fill script's failure on a design without a seal ring or outline was seen once, on a copy of the unfilled partition with its outline removed. The fill listing and the comparison fail on a GDS without fill and on a parasitics file without nets.
