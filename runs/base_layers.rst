Base layers of a metal-only ECO
===============================

A late logic fix is made as a metal-only ECO, in which spare cells already placed in the frozen chip are rewired and no cell is added, removed, moved, resized or swapped, fill and tie cells included.
Only wires and vias from Metal1 up may then differ between the frozen chip's GDS and the ECO's.
scripts/compare_base_layers.py proves that from the two GDS files, and fails otherwise.

Layers
------

The layers come from the kit's layer table that the stream-out copies, sg13g2.lyp of the platform views, and each entry is classified by its name (LAYER.PURPOSE).

.. list-table::
   :header-rows: 1

   * - Group
     - Layers of the table
     - Rule
   * - metal stack
     - Metal1 to Metal5, TopMetal1, TopMetal2, Via1 to Via4, TopVia1, TopVia2, every purpose
     - may change; a change on a drawing or filler purpose counts as the ECO's
   * - base layers
     - every other entry (wells, Activ, GatPoly, implants, ThickGateOx, Cont, their filler purposes, markers, prBoundary, and the seal, pad and passivation layers)
     - must be exactly equal
   * - unclassified
     - an entry whose name is not LAYER.PURPOSE or whose source is not a layer/datatype pair, or a layer of either GDS that the table does not list
     - the check fails

The seal, pad and passivation layers are held equal with the rest, because a metal-only ECO never moves the ring or the pad openings, and they cost nothing to compare.
The table holds 376 entries, 255 of them base layers and 121 of the metal stack. 54 layers carry shapes in the chip.

For every layer with shapes in either file the flat shapes of the two top cells are compared by XOR in KLayout's deep mode, and so are the text origins.
The layers are shared out, heaviest first, to forked workers with a deep store each, because one store runs the top cell's own shapes (wires, fill) on a single thread.
The XOR compares merged shapes, so a cell placed exactly over its twin changes no layer.
Every placement of a cell that holds base-layer shapes is therefore also compared, by parent cell, cell name and transformation. Via cells hold stack layers only and are left out.
The check fails if a base layer differs, if a placement differs, or if no drawing or filler shape of the metal stack changed, since an ECO run that changed nothing has failed.
A missing GDS, a missing top cell, an unreadable table or a stopped worker fails as well.

Running it
----------

``make base-layers`` compares build/otb_chip/10_final.gds (the frozen chip) with build/otb_chip_eco/10_final.gds (the ECO) as they stand and writes build/base_layers/report.txt.
Neither layout is a prerequisite, so the target never starts the layout flow, and it stops with a message when either is missing.
BASE_LAYERS_BASE_GDS and BASE_LAYERS_ECO_GDS name layouts built elsewhere.

``make base-layers-bad`` writes bad layouts from the ECO's GDS with tests/cases/base_layers_cases.py and compares each with the ECO's GDS, so that each fails for its own cell whatever the ECO holds.
It also compares the frozen chip with itself, a missing GDS and a copy of the table with one unclassifiable entry, and requires each of these to fail with its own message.
A copy with a metal-only change near the die centre must pass.

Runs
----

The runs read the release 1.1 build: the frozen chip of final-1.1 and the functional ECO's GDS that chip-eco-signoff-1 signed off. Each used 4 workers (THREADS).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Compared
     - Result
     - Time
   * - base-layers-0
     - 84fc98a
     - frozen chip with the release 1.1 ECO
     - FAIL, 5 base layers and 26 placements differ
     - 127 s
   * - base-layers-1
     - 84fc98a
     - make base-layers-bad (five comparisons of the chip and two that stop early)
     - every bad case failed, the metal-only copy passed
     - 412 s, 68 to 87 s a comparison
   * - base-layers-2
     - 445d9a9
     - frozen chip with a copy of it that changes three Metal2 wires and two Via1 cuts
     - PASS
     - 94 s

The largest process took about 0.9 GB (base-layers-0).

Release 1.1 ECO (base-layers-0)
-------------------------------

The release 1.1 ECO was not metal-only. It placed its six cells where fill cells stood, taking out nine sg13g2_fill_8 and putting in six logic cells and eleven smaller fill cells beside the SPI slave, and the check fails on it as it must.

::

   Activ.drawing            1/0             47       41.196      0  DIFFERS, first at (1768.040, 1814.550, 1770.440, 1815.430) ...
   GatPoly.drawing          5/0            115       39.866      0  DIFFERS, first at (1747.860, 1860.990, 1748.860, 1862.510) ...
   NWell.drawing           31/0              5        1.810      0  DIFFERS, first at (1753.555, 1861.510, 1754.160, 1861.595) ...
   pSD.drawing             14/0              4        1.702      0  DIFFERS, first at (1750.010, 1861.520, 1751.470, 1861.985) ...
   Cont.drawing             6/0            152        3.891      0  DIFFERS, first at (1765.385, 1836.250, 1765.545, 1836.410) ...
   prBoundary.boundary    189/4              0        0.000      0  equal
   placed cells: 26 placements differ
     otb_chip: removed sg13g2_fill_8 at m0 *1 1734.72,1852.2
     otb_chip: added sg13g2_dfrbpq_1 at r0 *1 1746.24,1859.76
   base layers: FAIL, 5 base layers differ (Activ.drawing, GatPoly.drawing, NWell.drawing, pSD.drawing, Cont.drawing)
   within (1734.920, 1814.550, 1771.520, 1863.390) um; 26 cell placements differ

Its metal stack changed on every layer from Metal1 to Metal5 (Metal2 drawing 656 XOR polygons, Via1 52), and TopMetal1, TopMetal2 and their vias stayed the same.
prBoundary stays equal, since the new cells fill the outlines of the fill cells they replace exactly.

Cases (base-layers-1)
---------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Layout
     - Verdict
   * - moved
     - sg13g2_inv_1 at 2969.28, 362.88 moved east by one site (0.48 um)
     - FAIL, 4 base layers differ (Activ.drawing, GatPoly.drawing, pSD.drawing, Cont.drawing); 2 cell placements differ
   * - added
     - sg13g2_inv_1 added over the sg13g2_fill_2 at 2997.60, 362.88
     - FAIL, 3 base layers differ (Activ.drawing, GatPoly.drawing, Cont.drawing); 1 cell placement differs
   * - doubled
     - sg13g2_inv_1 placed a second time exactly over the first
     - FAIL, 1 cell placement differs; no metal or via shape changed
   * - unchanged
     - frozen chip with itself
     - FAIL, no metal or via shape changed
   * - missing
     - ECO GDS missing
     - FAIL, eco GDS build/base_layers/cases/missing.gds is missing
   * - unnamed
     - table with Activ.drawing renamed "Activ drawing"
     - FAIL, 1 entries of ... cannot be classified: 'Activ drawing' 1/0
   * - metal
     - three Metal2 wires and two Via1 cuts near the die centre taken out, one Metal2 wire and one Via1 cut put in
     - PASS, 15 XOR polygons on 3 metal and via layers

The doubled case is seen by the placements alone, as every base layer stays equal.
base-layers-1 ran before the wording fix of 445d9a9, which writes "1 entry" where that run wrote "1 entries".

Metal-only copy (base-layers-2)
-------------------------------

::

   Metal1.drawing           8/0              6        0.050      0  changed
   Via1.drawing            19/0              3        0.108      0  changed
   Metal2.drawing          10/0              6        3.054      0  changed
   placed cells: equal in 133 parent cells
   base layers: 54 layers compared with 4 workers in 90 s
   base layers: PASS, base layers and cell placements equal, 15 XOR polygons on 3 metal and via layers

Every base layer row reads equal. The two via cells taken out also change Metal1, and they are not counted as placements.

Not checked
-----------

The text strings are not compared, only the text origins.
The check says nothing of whether the new wiring is the intended logic, which the ECO's own sign-off judges.
