Fill of the partitions
======================

Each track_engine partition carries its own metal and Activ fill in its own GDS, and the chip's fill keeps out of the partition outlines.
The partition's abstract blocks Metal1 to TopMetal1 over its whole outline, so no chip wire crosses the partition on a filled layer, and the fill can stand in the partition without knowing the chip.
The partition's own DRC then checks the fill with the partition, density included, in every copy the chip places.
Before this change the chip's fill covered the partitions' area too, and neither the partition's sign-off nor its timing views saw that fill.

The runs below used one consistent pair of layouts, the partition at an outline of 1400.64 um x 982.80 um and the chip die at 3755 um x 3755 um.
Runs fill-2 and fill-3 take the partition on the reshaped outline of 1261.92 um x 1088.64 um, which has no chip yet.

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

The fill's effect was measured once at both levels (run fill-6) with scripts/fill_timing.tcl.
The fill squares of the level's own GDS are listed by scripts/fill_shapes.py and drawn as special wires of VSS on a copy of the final database, which is then extracted with the same rules file as the flow and timed at the slow and fast corners.
As in the flow, one extraction serves both corners, which differ only in their Liberty views.
Because real fill floats, grounded squares overstate its capacitance, so the figures with fill are an upper bound on its effect.
The same script without fill gives the figures before, which agree with the flow's final report to the picosecond.
For the chip with fill, the partition's slow and fast timing views were rewritten by the flow's view script from the filled partition database.
scripts/fill_compare.py reads both parasitics files and lists the added capacitance per net.
The layout tool runs the timing script ($(PNR_RUN) scripts/fill_timing.tcl) in the environment that make exports, with FILL_LEVEL (track_engine or otb_chip), FILL_OUT, FILL_SHAPES for the run with fill, and FILL_WRITE_DB to keep the filled partition database for its views.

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
- Timing with fill was measured on the 1400.64 um x 982.80 um partition and its chip only. The typical corner was not measured.
- Metal5 fill over the SRAMs adds coupling to their Metal4 wiring that their timing views do not include. Extraction does not see inside the SRAMs, so that coupling is not in the figures above.
- The chip's DRC with density was not rerun after its fill changed.
- The fill script's failure on a design without a seal ring or outline was seen once, on a copy of the unfilled partition with its outline removed. The fill listing and the comparison fail on a GDS without fill and on a parasitics file without nets.
