Extraction as sign-off extracts
===============================

The final stage of both levels extracts the routed database as the sign-off command does: with the technology LEF's cut resistance, with the capacitance of the nominal rules scaled by 1.12 at the slow corner and 0.88 at the fast one, and with only the nets that have a routed wire.
It writes one SPEF a corner (``11_final_CORNER.spef`` and ``10_final_CORNER.spef``) and the list of the nets it leaves out (``*_unwired.txt``: the 66 pad nets, where a pad pin meets its bond pad without a wire, and unloaded SRAM outputs).
The same procedure (``extract_signoff_corners``, flow/common/stage.tcl) serves the ECO stages, so the final report, the partition's timing views, the hand-off SPEFs, the flat timing and the ECO all read one set of parasitics a corner.
Each partition timing view is written in a session of its own corner from that corner's SPEF.

Until release 1.0 only the ECO stage extracted so. The final stage and the views used the session's cut resistance (Via1 to Via4 at 2 ohm against the LEF's 20), gave each pad net its pad pin's metal (1.5 pF), and timed all three corners with one nominal SPEF (runs record, Post-route ECO).
The chip's sign-off reads the partition's Liberty views and times every path across the partition edge through their arcs, so those arcs came from optimistic parasitics, and the flat timing read the same SPEFs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - What was run
   * - repro-1.0
     - tag v1.0 (commit 1bcf196) in a clean clone, empty build folder
     - ``make signoff``: SIGNOFF PASS at both levels, every figure of release 1.0 reproduced
   * - edge-0
     - the layout of repro-1.0 with its own views
     - the worst paths across the partition edge from sign-off's timing of repro-1.0 and from the flat timing (``make own-edge-paths``)
   * - edge-1
     - the chip of repro-1.0 unchanged, the partition views and both levels' SPEFs made by the new extraction (the partition's database is byte-identical in both builds)
     - ``signoff run --only slack`` on the chip, and the flat timing with the new SPEFs
   * - te-signoff-7, chip-signoff-4
     - commit ab9f4b7: the new extraction, from an empty build folder. The chip was placed and routed again because its placement reads the partition's views.
     - whole sign-off runs (the chip failed only its record item, whose figures had moved), and ``make own-edge-paths``

Paths across the partition edge
-------------------------------

The groups are the paths into the partition's data and command inputs (``into``), out of its mark and idle outputs (``out``) and out of its peak outputs into the exchange (``peak``).
Sign-off's figure is the least slack of an endpoint whose worst path belongs to the group, from its timing tables. The flat figure is the worst path through the group's pins in the flat timing of both netlists with their SPEFs.
The shift-mode hold figures equal the func ones, because both modes clock these paths from core_clk, and shift setup has 40 ns of period, so only func is listed.

.. list-table:: Worst slack (ns) across the partition edge, func mode, same chip layout before and after
   :header-rows: 1

   * - Corner, group, check
     - Sign-off, edge-0
     - Flat, edge-0
     - Sign-off, edge-1
     - Flat, edge-1
   * - slow, into, setup
     - +2.383
     - +2.789
     - +2.386
     - +2.328
   * - slow, into, hold
     - +1.105
     - +1.052
     - +1.078
     - +1.093
   * - slow, out, setup
     - +6.071
     - +5.537
     - +6.015
     - +5.360
   * - slow, out, hold
     - +0.509
     - +0.500
     - +0.571
     - +0.555
   * - slow, peak, setup
     - +4.177
     - +4.318
     - +4.067
     - +4.061
   * - slow, peak, hold
     - +0.530
     - +0.574
     - +0.598
     - +0.589
   * - fast, into, setup
     - +6.177
     - +6.055
     - +6.193
     - +6.164
   * - fast, into, hold
     - +0.336
     - +0.378
     - +0.326
     - +0.343
   * - fast, out, setup
     - +7.401
     - +7.159
     - +7.401
     - +7.185
   * - fast, out, hold
     - +0.228
     - +0.191
     - +0.231
     - +0.218
   * - fast, peak, setup
     - +6.622
     - +6.638
     - +6.627
     - +6.635
   * - fast, peak, hold
     - +0.234
     - +0.214
     - +0.241
     - +0.227

Before, the flat timing read the path from u_iter.hit_valid into u_track2 0.41 ns better than sign-off did, and the peak outputs 0.14 ns better, because both levels' SPEFs carried the low cut resistance and the nominal capacitance at every corner.
After, the two agree within 0.06 ns in every group but the setup of ``out``, whose endpoints differ: the flat timing's worst is u_spi.read_data[5], reached from u_track3's idle through the status register, while sign-off lists that endpoint under the path of least slack that reaches it, which starts elsewhere, so its ``out`` figure is the idle_entry register.
Sign-off's own figures moved by at most 0.11 ns (the peak setup at the slow corner, 4.177 to 4.067 ns), and none of these paths is near the chip's worst. The chip's worst setup and hold (+0.840 and +0.028 ns) did not change with the new views (edge-1), since both lie inside the chip's own logic.

On the release 1.1 layout (run final-1.1, chip-signoff-5) the same report (``make own-edge-paths``) gives +2.045 and +1.970 ns for the into setup at the slow corner (sign-off and flat), +4.213 and +4.211 ns for the peak setup, and +0.243 and +0.229 ns for the out hold at the fast corner.

The flow against sign-off
-------------------------

.. list-table:: Worst slack (ns) of the flow's final report and of sign-off, same layout
   :header-rows: 1

   * - Level, scene
     - Flow, 1.0
     - Sign-off, repro-1.0
     - Flow, ab9f4b7
     - Sign-off, te-signoff-7 and chip-signoff-4
   * - track_engine slow, setup / hold
     - +0.367 / +0.219
     - +0.357 / +0.226
     - +0.329 / +0.232
     - +0.357 / +0.226
   * - track_engine fast, setup / hold
     - +2.309 / +0.089
     - +2.418 / +0.070
     - +2.315 / +0.072
     - +2.418 / +0.070
   * - otb_chip func slow, setup / hold
     - +0.665 / +0.194
     - +0.840 / +0.208
     - +0.164 / +0.243
     - +0.173 / +0.229
   * - otb_chip func fast, setup / hold
     - +1.956 / +0.088
     - +1.972 / +0.070
     - +1.977 / +0.088
     - +1.974 / +0.084
   * - otb_chip shift slow, setup / hold
     - +3.574 / +0.094
     - +5.104 / +0.028
     - +4.723 / +0.095
     - +4.746 / +0.108
   * - otb_chip shift fast, setup / hold
     - +7.464 / +0.088
     - +7.660 / +0.070
     - +7.647 / +0.088
     - +7.668 / +0.083

At the chip every figure of the flow now lies within 0.032 ns of sign-off's (typical corner included: +1.932 / +0.146 against +1.923 / +0.139 in func, +6.869 / +0.146 against +6.901 / +0.139 in shift).
Before, the flow read shift-mode hold at the slow corner 0.066 ns better than sign-off, on the camera inputs, and shift setup 1.53 ns worse, on the pad nets' metal.
In the partition, slow setup is 0.028 ns pessimistic and hold within 0.006 ns. The flow's partition figures at the typical and fast corners (+1.809 and +2.315 ns of setup) are paths from the test_mode input through the clock gate, which the flow leaves free in its one constraint file and sign-off holds constant in both modes, so they have no counterpart in sign-off.

The chip of ab9f4b7 was placed again because the views changed, and its worst setup moved into the chip's own logic: the hit select pointer (u_iter.u_select.pointer[1]), fed by an sg13g2_a221oi_1 that drives 101 fF with a 2.0 ns slew, at +0.164 ns in the flow and +0.173 ns in sign-off.
The fill bound on that layout (runs record, Fill of the partitions, fill-7) takes it to +0.069 ns, so the chip's ECO now keeps 0.3 ns of setup in hand. On the same routed database that ECO added 78 buffers and resized 81 cells, moved one locked cell by a site, and gave +0.423 ns in the flow and +0.493 ns in sign-off (run eco-4, ``signoff run --only slack,electrical,antenna,routing,clocks``, all passed), with hold at +0.084 ns.
The release 1.1 run final-1.1 (commit 8d65064, from an empty build folder) rebuilt that layout exactly: sign-off reads +0.493 / +0.084 ns (chip-signoff-5).
There the flow's final report lies within 0.024 ns of sign-off in every scene but func setup at the slow corner, where it reads +0.423 ns against +0.493 ns. That path is one the ECO repaired, and the flow's extractor reads about 15% more capacitance on routed nets than sign-off's (runs record, Post-route ECO), so the residual of 0.070 ns is on the safe side and stays as it is.
