Post-route ECO
==============

Both levels end their layout with an ECO stage between detailed routing and fill (``flow/otb_chip/8_1_eco.tcl`` and ``flow/track_engine/9_1_eco.tcl``).
It reads the routed database and extracts it at the sign-off corners: the technology LEF's cut resistance, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and only nets that have a routed wire.
It then repairs hold with 0.02 ns in hand, then setup, slew and capacitance, in every scene (func and shift at three corners on the chip, the one constraint file at three corners in the partition).
Unchanged cells are locked while the new and resized cells are legalized, the wires of every net whose pins changed or moved are removed, and the router takes those nets incrementally.
The stage extracts again and logs the cells added and resized, the nets routed again and the worst setup and hold of each scene before and after.
Fill, the final database, the GDS and the partition's views follow from its database.
Its commands take about 11 s on the chip and 1 s in the partition (run eco-3). In eco-3, make took 5 min 43 s at 4 threads from the partition's routed database and, since the partition's views changed, from the chip's floorplan to both GDS files.
Rerun at 4 threads, each level's ECO wrote a byte-identical database.

The runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - What it shows
   * - eco-0
     - both levels of commit b741c46 (floorplan of chip-route-2), hold margin 0.1 ns at global route, no ECO
     - the layout before the ECO
   * - eco-1
     - eco-0 with the ECO stage of commit 3d6d209 at both levels
     - the ECO where sign-off already passes
   * - eco-2
     - the chip of eco-0 routed after a hold margin of -0.05 ns at global route, with the ECO on the chip only
     - the ECO on a layout that fails sign-off hold
   * - eco-3
     - both levels of commit d3bf2a1 (the current floorplan), from the main build's databases to GDS
     - the stage on the current design

Sign-off figures are from ``signoff run --only slack`` (and ``routing``, ``antenna`` and ``electrical`` on eco-3) on configurations that point at each run's own build folder.

Why the flow and sign-off differed
----------------------------------

The hold margin at the chip's global route had been raised from 0.1 to 0.15 ns because shift-mode hold on the camera inputs read -0.021 ns at sign-off with 0.1, while the flow's own final report showed it met.
With 0.1 ns the flow now gives eco-0, whose sign-off hold is +0.063 ns (shift mode, slow corner, camera inputs +0.075 ns), so the layout that read -0.021 ns no longer exists and that miss was not reproduced.
The cause was traced on eco-0 instead, on its tightest shift-mode path, cam_data[15] to u_hit.word_sample[15] at the slow corner, by timing the final database with different parasitics in the flow's timer:

.. list-table:: Hold slack of cam_data[15] to u_hit.word_sample[15], shift mode, slow corner, eco-0
   :header-rows: 1

   * - Parasitics
     - Slack (ns)
   * - the final stage's extraction, every net, one set for all corners
     - +0.111
   * - the same without the nets that have no wire
     - +0.202
   * - and capacitance scaled by 1.12 (slow) and 0.88 (fast)
     - +0.173
   * - and the technology LEF's cut resistance (the ECO's extraction)
     - +0.066
   * - sign-off's own parasitics, read into the flow's timer
     - +0.080
   * - sign-off's slack item
     - +0.075

Three differences add up to the gap:

- Pad nets. A pad's signal pin and its bond pad meet without a wire. The flow's extraction gives such a net the pad pin's own metal as capacitance (1.519 pF on the pad node of each input pad net), and proc pad_pin_loads models the same 1.52 pF on the estimates before routing. Sign-off's extraction writes none of these 66 nets, so they carry only the pad's Liberty pin capacitance (``cam_data[15] (in)`` at 194.7 fF, 0.167 ns slew, in sign-off's report). core_clk enters through such a pad too, and the extra load delays the capture clock of every shift path more than the camera data, so on this path the flow was pessimistic by 0.091 ns.
- Cut resistance. Every back-end session sources the platform's wire values, whose via values set Via1 to Via4 to 2 ohm and TopVia1 and TopVia2 to 0.4 and 0.22 ohm in the database, a tenth of the technology LEF's 20, 4 and 2.2 ohm. The flow's extraction then uses them, while sign-off extracts with the LEF's values. The clock paths cross many cuts, so the flow was optimistic by 0.106 ns here.
- Corners. The final stage extracts once and times all three corners with that one set, while sign-off scales capacitance by 1.12 and 0.88. The flow was optimistic by 0.030 ns.

Together the flow read +0.036 ns more than sign-off on this path, which is the size of the miss that the 0.15 ns margin had covered.
Mode handling is not a cause: both modes are timed in one session with a scene for each mode and corner, and with sign-off's parasitics loaded that session read the path within 0.005 ns of sign-off.
What remains is the extractor itself. On routed nets the flow's extraction reads about 15% more capacitance than sign-off's (median of 17,050 nets over 5 fF, eco-0), which is why the ECO keeps 0.02 ns of hold in hand.

Results
-------

.. list-table:: Chip, eco-1: worst slack of each scene (ns), ECO before and after, and sign-off on the final layout
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Setup, sign-off
     - Hold before
     - Hold after
     - Hold, sign-off
   * - func slow
     - 0.785
     - 0.785
     - 0.796
     - 0.264
     - 0.264
     - 0.245
   * - func typical
     - 1.558
     - 1.558
     - 1.563
     - 0.147
     - 0.155
     - 0.142
   * - func fast
     - 1.700
     - 1.700
     - 1.702
     - 0.056
     - 0.080
     - 0.079
   * - shift slow
     - 5.402
     - 5.402
     - 5.427
     - 0.090
     - 0.083
     - 0.088
   * - shift typical
     - 7.085
     - 7.085
     - 7.091
     - 0.147
     - 0.155
     - 0.142
   * - shift fast
     - 7.796
     - 7.796
     - 7.802
     - 0.056
     - 0.080
     - 0.079

On eco-1 no end missed the ECO's margin. The layout tool's hold repair still pads ends that meet it narrowly, so the chip got 73 hold buffers (41 nets routed again, 73 new) and the partition 4 buffers and one resized cell (6 nets routed again).
The ECO's final figures are within 0.025 ns of sign-off's in every scene on the chip.
The partition's are within 0.033 ns at the slow corner, which binds: setup +0.346 ns against +0.379 ns, hold at the fast corner +0.078 ns against +0.075 ns.
At its typical and fast corners the partition's setup reads 0.17 to 0.22 ns below sign-off's.

The flow's own final report on the chip of eco-1 still reads the old way (func slow setup +0.586 ns, shift slow hold +0.141 ns, against sign-off's +0.796 and +0.088 ns), because the final stage extracts with the session's cut resistance and counts the pad pin metal.

.. list-table:: Chip, eco-2: hold (ns) at sign-off before the ECO, in the ECO before and after, and at sign-off after
   :header-rows: 1

   * - Scene
     - Sign-off before
     - ECO before
     - ECO after
     - Sign-off after
   * - func slow
     - -0.005
     - +0.003
     - +0.233
     - +0.214
   * - func typical
     - -0.031
     - -0.027
     - +0.138
     - +0.126
   * - func fast
     - -0.038
     - -0.036
     - +0.081
     - +0.075
   * - shift slow
     - -0.005
     - -0.009
     - +0.072
     - +0.082
   * - shift typical
     - -0.031
     - -0.027
     - +0.137
     - +0.126
   * - shift fast
     - -0.038
     - -0.036
     - +0.081
     - +0.075

Before the ECO, sign-off failed 6 of 48 slack items, all on u_event.write_data[16] into the A_DIN[16] pin of u_event.u_store0 (worst -0.038 ns at the fast corner), with the pmt_data inputs in shift mode next at +0.002 ns.
The ECO's view of the same ends was within 0.008 ns of sign-off's. It added 425 hold buffers and one buffer in design repair, resized 3 cells and routed 116 nets again.
Sign-off then passed 48 of 48 items with hold +0.075 ns and setup +0.868 ns (the ECO read +0.832 ns).

.. list-table:: eco-3, both levels: worst slack (ns) after the ECO and at sign-off
   :header-rows: 1

   * - Level, scene
     - Setup, ECO
     - Setup, sign-off
     - Hold, ECO before
     - Hold, ECO after
     - Hold, sign-off
   * - chip, func slow
     - 0.839
     - 0.840
     - 0.222
     - 0.222
     - 0.208
   * - chip, func fast
     - 1.984
     - 1.972
     - 0.065
     - 0.073
     - 0.070
   * - chip, shift slow
     - 5.075
     - 5.104
     - 0.024
     - 0.026
     - 0.028
   * - chip, shift fast
     - 7.645
     - 7.660
     - 0.065
     - 0.073
     - 0.070
   * - partition, slow
     - 0.329
     - 0.357
     - 0.150
     - 0.232
     - 0.226
   * - partition, fast
     - 2.315
     - 2.418
     - 0.054
     - 0.072
     - 0.070

On the current floorplan the camera inputs in shift mode are again the tightest hold at sign-off (cam_data[2] to u_hit.word_sample[2], +0.028 ns at the slow corner), and the ECO's view of them (+0.026 ns) agrees within 0.002 ns.
The ECO added 15 cells on the chip and 14 in the partition, where it also resized 4.
Sign-off's slack (48 of 48 on the chip, 39 of 39 in the partition), routing (6 of 6), antenna (1 of 1) and electrical (19 of 19) items pass at both levels.

Open and unchecked
------------------

- The -0.021 ns miss itself was not reproduced, because its layout is gone. The repair at the failing corner and mode was shown on eco-2, whose bad input was made by a lower margin at global route.
- The sign-off items of eco-0 to eco-2 read the chip constraints of the working tree, which by then held those of commit c715ae1 (the partition reset exceptions removed), while their flow had read those of b741c46. The slack items passed either way, but flow and sign-off did not read identical files in these three runs. eco-3 read the same files in both.
- The final stage and the partition's views still extract with the session's cut resistance and with the pad pin metal, so the final report disagrees with sign-off as shown above (on eco-2 it reads cam_frame setup at +0.197 ns, against +0.868 ns worst setup at sign-off). The partition's timing views, which the chip's sign-off reads, come from that extraction.
- pad_pin_loads still gives the placement, tree and global-route estimates 1.52 pF on every input pad net, which matches the flow's extraction and not sign-off's. The pmt_clk edge balance of the clock tree counts it, so it was left as it is.
- The layout tool's hold repair pads ends that already meet the margin (73 buffers on eco-1), which the stage does not turn off.
- The partition's ECO times its one constraint file. Sign-off also times the partition in shift mode, which the ECO does not see. On eco-1 and eco-3 that mode had at least the func mode's slack at sign-off.
- Two of the stage's own checks were seen to fail on a bad input: the cut resistance read from a LEF without cut layers (the cell LEF), and the check that no unchanged cell moved (one cell shifted by a site after legalization). The checks on the number of nets in the written parasitics and on its capacitance unit line were not seen to fail.
- Equivalence of the netlist after the ECO, DRC, LVS, clocks and the whole sign-off command were not run on any of these layouts.
