Spare cells and the metal-only ECO
==================================

Release 1.2 puts spare cells into both levels' base layouts (Specification, Spare cells) and makes the SPI reset fix of release 1.1 again with spares and wiring alone.
The runs below were made in the working build while the flow was changed. The released figures are those of final-1.2 (otb_chip sign-off record, Release 1.2).

Placement of the groups
-----------------------

The groups are placed by ``place_spares`` (flow/common/spares.tcl) after global placement: one at the registers of each named unit, then groups until every row sample is within reach, then a 1% floor.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition
     - Chip
   * - spares-1
     - first mix (17 spares), row samples 40 um apart, only the first row piece at each height
     - 8 groups, 136 spares
     - 19 groups (20 with the floor), 340 spares
   * - spares-2
     - second mux2 and a tie-high in each group (review P3, P6), every row piece from end to end at 20 um, reach aimed at 420 um, merge and prune of reach groups
     - 9 groups, 162 spares, farthest row point 426 um
     - 19 groups, 342 spares, farthest 435 um

The floorplan check measured spares-1 on its own 10 um lattice at 489 um in the partition and 469 um in the chip, beyond the 440 um reach: the placement's samples had left out row ends and the second row piece at a height beside a macro. spares-2 samples every piece and aims 20 um short, and the check then passes with 426 um and 435 um on a 5 um lattice.
The partition needs nine groups because its lane channels run 690 um west of the logic band: both channel ends need a group of their own, and the logic band needs four besides the unit groups. That is 2.4% of its 6,637 logic cells, above the 2% that a spare plan usually takes (design review P4).

Global route
------------

The release 1.1 chip had 30 gcell edges with more wires than free tracks at the foot of the spine (9,310 tracks over the adjusted capacity).
The first base with spares (route-spares-1) had 47 such edges there, and the same layout placed without spares 65, so the spares were not their cause.
With every layer adjustment at zero, those 47 edges were each one or two tracks over, all where the spine meets the south band.

The second base (route-spares-2, the partition views of spares-2) failed global routing: the timing-driven placer had put 103 of the hit select's registers into the spine north of the lower partitions, and 774 nets had to cross the spine at the lower partitions' top edge, where the router counts 448 tracks.

The router's warning is in the tools' log excerpts (tools/logs/spares.txt).

Trials on the placement of route-spares-1 and route-spares-2, each from global placement to global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global route
   * - density 0.55 (route-spares-1)
     - placement density 0.60 to 0.55
     - failed, 175% at the spine foot
   * - derates (route-spares-1)
     - Metal2 0.65 to 0.5, Metal3 0.5 to 0.4
     - 47 edges short of tracks
   * - spine foot, hard (route-spares-1)
     - placement blockage 90 um tall across the spine foot
     - 30 edges short, the tightest point moved to the partition pins at y 1555 um
   * - spine foot, soft (route-spares-1)
     - the same blockage, soft
     - 32 edges short
   * - density 0.65 (route-spares-2)
     - placement density 0.60 to 0.65
     - failed, 204% in the spine
   * - no timing drive (route-spares-2)
     - global placement without timing drive
     - every edge with free tracks, 4,098 tracks over the adjusted capacity
   * - north spine, soft (route-spares-2)
     - soft placement blockage over the spine north of the lower partitions
     - every edge with free tracks, 4,308 tracks over the adjusted capacity, setup +0.835 ns at global route

The soft blockage over the north spine was kept (route-spares-3), because it removes the cause, logic in the spine north of the crossing, while placement stays timing-driven.
Legalization and repair may still use the north spine. In route-spares-3 the chip's global route has 2,320 gcell edges over the adjusted capacity by 4,200 tracks, all with free tracks, and its tightest point (121%) is beside the PMT window SRAM in the south band, not at the spine. The spine holds 18.4% of its area in logic cells and the south band 56.0% (floorplan check).

The metal-only ECO
------------------

The ECO script (flow/otb_chip/eco_spi_reset.tcl) finds the free spares of each group, takes the group nearest the completion flag that holds a flop, two nor3, an a21o, an or2 and an and2, lifts their dont_touch, moves the inputs that it needs from the tie nets to the fix's nets, and routes the changed nets incrementally.
It compares every cell's master, place, orientation and status before and after, and stops on any difference.

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Group
     - Nets rerouted
     - Base-layer comparison
   * - eco-metal-1
     - spares-1
     - g00, 63 um from the completion flag
     - 20
     - PASS, 1,998 XOR polygons on 13 metal and via layers
   * - eco-metal-2
     - route-spares-3
     - g12
     - 20
     - PASS, 3,008 XOR polygons on 13 metal and via layers

In eco-metal-1 sign-off's frozen (base layers, placement, ports, pins, outline), equivalence, RTL, structure and crossings items passed on the first try, so the claimed flop needs no RTL name: equivalence matches it by its logic.
Every spare and tie net carries dont_touch, and the database refused to disconnect a spare's pin in the first trial of the script, so the script lifts the flag on the claimed cells and their tie nets for the rewiring and sets it again.
The crossing of rst_n to the claimed flop is named by the spare flops' pattern in the ECO's sign-off configuration, because the group that the script takes follows the placement (g00, then g12 in release 1.2 and g13 in release 1.3).

Release run
-----------

Run final-1.2 (commit a486462, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder) rebuilt both levels with the spares and the north-spine blockage, and the chip's netlist came out equal byte for byte to that of route-spares-3.
The ECO claimed group g12 again, and the ECO's GDS passed the base-layer comparison (3,008 XOR polygons on 13 metal and via layers, every base layer and cell placement equal). ``make base-layers-bad`` failed the check on a moved, an added and a doubled cell, on an unchanged chip, a missing GDS and an unclassifiable layer entry, and passed a metal-only copy.

.. code-block:: text

   base layers: 54 layers compared with 4 workers in 91 s
   base layers: PASS, base layers and cell placements equal, 3008 XOR polygons on 13 metal and via layers
   base-layers-bad: every bad layout failed and the metal-only one passed

``make gates-eco`` ran stop-restart and the reset sweeps on the hand-off netlists of the ECO chip and the partition from random start 5 (gates-eco-1): stop-restart passed with 48 stops and no word lost, and reset_spi (32 of 32 cut writes ignored, 16 of 16 first transfers after rst_n) and reset_link passed.
The strict antenna deck found no item on the ECO chip's GDS (make antenna-strict-eco), as on the partition's and the frozen chip's.

Release 1.3
~~~~~~~~~~~

Run final-1.3 (commit d92fb73, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder) rebuilt both levels with the clock gates of release 1.3. The spare groups are judged where they land, the output link is a unit that gets a group, and the detailed placement stage adds a group where a row is still out of reach (Specification, Spare cells).
The floorplan checks of that run passed: the partition holds 162 spares in 9 groups with 63 tie cells (2.4% of its 6,637 logic cells), the farthest row point 426.2 um from a group; the chip holds 378 spares in 21 groups with 147 tie cells (1.3% of its 28,542 logic cells), 42 spare flops with their clock, reset and scan enable pins tied low, the farthest row point 415.7 um from a group, against the limit of 440 um.
The ECO claimed group g13, 158 um from the completion flag, with six spares (a scan flop, two nor3, an a21o, an or2 and an and2), no cell added, removed or moved, and 20 nets rerouted.
Its GDS passed the base-layer comparison against the frozen chip's, and ``make base-layers-bad`` failed on each bad layout and passed the metal-only copy:

.. code-block:: text

   base layers: 54 layers compared with 4 workers in 112 s
   base layers: PASS, base layers and cell placements equal, 2729 XOR polygons on 14 metal and via layers
   base-layers-bad: every bad layout failed and the metal-only one passed

The 14 changed layers are Metal1 to Metal5, their fill and Via1 to Via4; TopMetal1, TopMetal2 and their vias are the same.
``make gates-eco`` (gates-eco-2, in the same make) passed stop-restart with 48 stops and no word lost, and reset_spi (32 of 32 cut writes ignored, 16 of 16 first transfers after rst_n) and reset_link on the hand-off netlists from random start 5.
The strict antenna deck found no item on the ECO chip's, the partition's and the frozen chip's GDS of that run.
