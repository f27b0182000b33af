Antenna ratios on the chip's GDS
================================

The chip's nets cross the edges of the four partitions, and the router sees neither the gates inside a partition nor those behind the inputs of the pads and bond pads, whose abstracts give no gate area.
Before global routing the chip flow therefore places an antenna diode (sg13g2_antennanp) beside each partition input and beside each chip gate that a partition output drives, and repair_antennas adds a diode wherever the router's own check finds a ratio above the limit.
The release 1.0 layout has 450 such diodes at the chip: 236 at partition inputs, 200 at driven gates and 14 from repair.
The partition places a diode beside the first cell of each of its own inputs.

The sign-off command's antenna item judges the routed database from its LEF views.
The kit's antenna deck reads the GDS, but it takes a gate as protected once any diffusion joins its net, on any layer, and then applies the limit for protected gates (20,000).
The strict deck is a copy of the kit's deck, made at run time, in which the ratio of a layer counts as zero only where a diffusion of more than 0.16 um2 joins the gate's net on that layer or below, and the limit of 200 for unprotected gates always applies.
A gate whose driver is joined only through a higher metal is then judged on the metal below that join.
A ratio up to 220 may stand at a top with hardened blocks, by the kit's notes.

Check
-----

``make antenna-strict`` writes the strict copy of the kit's deck into build/antenna, runs it on the chip's GDS and holds the report to the allowance. ``make antenna-strict-te`` does the same for the partition's GDS.
ANTENNA_CHIP_GDS and ANTENNA_TE_GDS name a layout built elsewhere.
The target stops if any of the four edits is missing from the copy, because a kit with other lines would otherwise leave the deck as lenient as before. It stopped so on a copy of the kit's deck whose diode line was changed.
``make signoff`` runs both levels and the generated cases after the project's own checks.
The layout is read as it stands and never named as a prerequisite, so the check does not start the layout flow.

.. list-table:: Verdicts of scripts/check_antenna.py
   :header-rows: 1

   * - Report
     - Verdict
   * - missing, cut short, of another top cell, lacking a rule, or with an item that gives no ratio
     - fail
   * - metal ratio without a diode (Ant.b) above 220
     - fail
   * - metal ratio without a diode from 200 to 220
     - listed as standing, pass
   * - any item of another rule
     - fail
   * - no item
     - pass

An item in a cell other than the top (a partition's own gate) is given in that cell's coordinates and holds in each placement of the cell.
scripts/antenna_nets.py names the cell and the input nets under each reported gate from the DEFs, with the partition or pad pin that a net also reaches.

``make antenna-strict-bad`` writes three small layouts with tests/cases/antenna/make_cases.py, each a 0.2 um2 gate under a Metal2 plate, and runs the check on each.

.. list-table:: Generated cases (antenna-bad-1)
   :header-rows: 1

   * - Case
     - Layout
     - Ratio
     - Strict check
     - Kit's deck
   * - over_allowance
     - plate alone
     - 251.5
     - fails, as it must
     - Ant.b on Metal2 and above
   * - within_allowance
     - plate alone
     - 211.5
     - passes, the gate listed as standing
     - Ant.b on Metal2 and above
   * - driver_above
     - plate, with a p-type drain that only Metal3 joins
     - 301.5
     - fails, as it must
     - no item

The check also fails on a missing report and on a report cut short after 2,000 characters.
On the report of antenna-low-1 (below), an allowance lowered to 190 fails on 52 gate polygons from 190.0 to 199.1, and the allowance of 220 passes.

Runs
----

Every run read the GDS of a build of release 1.0 (tag v1.0, flow as at da153ea), the chip with the partitions, pads and fill merged (top cell otb_chip, 3453 um square in the GDS) and the partition alone (track_engine).
The deck ran on one core for most of its time.
antenna-1, antenna-te-1, antenna-low-1 and antenna-nodiode-1 ran the deck by hand, with the same edits that the target makes, before the target existed.
antenna-low-1 and antenna-nodiode-1 ran side by side.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Input
     - Wall time
     - Peak memory
   * - antenna-1
     - 1bcf196
     - chip GDS, strict deck
     - 13 min 34 s
     - 2.8 GB
   * - antenna-te-1
     - 1bcf196
     - partition GDS, strict deck
     - 1 min 48 s
     - 1.0 GB
   * - antenna-low-1
     - 1bcf196
     - chip GDS, strict deck with the limit lowered to 100
     - 14 min 50 s
     - 2.8 GB
   * - antenna-nodiode-1
     - 1bcf196
     - chip GDS with the chip's 450 diodes deleted, strict deck
     - 14 min 42 s
     - 2.9 GB
   * - antenna-bad-1
     - 58e5bfb
     - generated cases, ``make antenna-strict-bad``
     - 8 s
     - 
   * - antenna-2
     - 9bf030e
     - chip GDS, ``make antenna-strict``
     - 16 min 58 s
     - 2.9 GB
   * - antenna-te-2
     - 9bf030e
     - partition GDS, ``make antenna-strict-te``
     - 2 min 19 s
     - 1.0 GB

Results
-------

The strict deck reports no item on the chip (antenna-1, antenna-2) and none on the partition (antenna-te-1, antenna-te-2).
No ratio exceeds 220 and none lies between 200 and 220, so the flow was not changed and no layout was rebuilt.

The release layout keeps under the limit by a small margin.
With the limit lowered to 100 (antenna-low-1), the deck reports 831 gate polygons: 755 at the chip, 66 in the partition's own cell and 10 inside SRAMs.
Most cell inputs appear twice, as their n and p gate.

.. list-table:: Highest ratios on the release layout (antenna-low-1)
   :header-rows: 1

   * - Ratio
     - Layer
     - Cell
     - Net
   * - 199.1
     - Metal4
     - rebuffer6689 (buf_1), chip
     - net1848
   * - 199.0
     - Metal4
     - rebuffer8110 (inv_1), chip
     - net8109
   * - 198.4
     - Metal4
     - _42341_ (a221oi_1), chip
     - one of its five inputs
   * - 197.7
     - Metal4
     - u_clkrst.u_cam_mux.u_cell (mux2_2), chip
     - one of its three inputs, A0 from the cam_clk pad's p2c
   * - 197.0
     - Metal3
     - rebuffer556 (buf_1), partition
     - g_bank[0].u_bank.address2[3]
   * - 195.9
     - Metal4
     - hold buffers behind the cam_data 8, 9, 10, 12 and 13 pads
     - each pad's p2c

The ratios pile up just below 200 (52 polygons from 190 to 200, 14 from 180 to 190), which suggests that the router's repair works to the same limit on these nets.
No gate inside a pad or bond pad reaches 100.

Deleting the chip's 450 diodes from the same GDS (antenna-nodiode-1) shows what they protect.
The deck then reports 40 gate polygons on 20 cell inputs, all at the chip: 16 driven by the outputs of u_track0 and u_track1 (peak_votes, peak_angle, peak_radius and peak_valid) and 4 by the p2c outputs of input pads (scan_in_2, scan_en, pmt_data_8 and pmt_data_11), whose nets carry the repair diodes ANTENNA_1, 5, 12 and 13.

.. list-table:: Strict deck on the chip's GDS
   :header-rows: 1

   * - Layout
     - Items
     - Cell inputs above 220
     - From 200 to 220
     - Highest ratio
   * - release 1.0 (antenna-1)
     - 0
     - 0
     - 0
     - 199.1 (antenna-low-1)
   * - release 1.0 without the chip's diodes (antenna-nodiode-1)
     - 164
     - 17
     - 3
     - 635.1 (_30261_ B_N, u_track0/peak_votes[1], on Metal2)

Open
----

The margin to the limit is under 1% on the worst nets, so a later route change at the chip, such as an ECO, can push a net over 200 without the router's check seeing it.
The strict deck does not say which input of a multi-input cell carries the reported gate, and antenna_nets.py lists all of them.
The deck's ratios were not compared with a second tool.

Release 1.8
-----------

The strict deck found no item on the GDS of release 1.8's product and partition (``make antenna-strict-te antenna-strict`` in final-1.8: 0 items on 0 gates for track_engine and otb_chip) nor on the 130 MHz grade's (``make GRADE=130 antenna-strict-te antenna-strict``: 0 items for otb_chip_130, the deck taking 1,152 s), and its bad inputs failed as they must.

Release 1.9
-----------

The strict deck found no item on the GDS of release 1.9's product and partition (``make antenna-strict-te antenna-strict`` in final-1.9: 0 items on 0 gates for track_engine and otb_chip, the chip's deck taking 1,363 s) nor on the 130 MHz grade's (0 items for track_engine_130 and otb_chip_130, 1,514 s), and its bad inputs failed as they must.

Release 1.10
------------

The strict deck found no item on the GDS of release 1.10's product and partition (``make antenna-strict antenna-strict-te`` in the development build folder, final-1.10: 0 items on 0 gates for otb_chip and track_engine, the chip's deck taking 2,629 s at low priority beside the sign-off runs) nor on the 130 MHz grade's (``make GRADE=130 antenna-strict antenna-strict-te``: 0 items for otb_chip_130 and track_engine_130, 1,271 s). Its bad inputs (``make antenna-strict-bad``) were not run for release 1.10.

Release 1.11
------------

The strict deck found no item on the GDS of release 1.11's product and partition (``make antenna-strict-te antenna-strict antenna-strict-bad`` in the clean clone of final-1.11, layout r21-2: 0 items on 0 gates for track_engine and otb_chip, the chip's deck taking 1,198 s) nor on the 130 MHz grade's (``make GRADE=130 antenna-strict-te antenna-strict`` in the development build folder, layout r21-130-1: 0 items for track_engine_130 and otb_chip_130, 1,492 s). Its bad inputs failed as they must.
