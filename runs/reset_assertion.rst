Reset assertion
===============

Release 1.6 times what a reset does while it is being asserted (Specification, Reset assertion).
No timing run of release 1.5 had done so: the timer leaves clear and preset arcs out unless told, and the layout's timer cannot be told (tools/README.rst), so this work has its own run in the open timer, ``make reset-assert`` (scripts/reset_assert.tcl, judged by scripts/check_reset_assert.py against sdc/reset_assertion.toml).

Runs
----

Each run times the product's routed chip flat across the four partitions, functional mode, slow and fast corners, one session a corner, with the layout's extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Run
     - Layout
     - What it showed
   * - rst-rel-0, rst-130-0
     - release 1.5's layouts (final-1.5): otb_chip_eco, otb_chip_130
     - first runs of the script, before the clock gate kinds and the table's misses; the paths below
   * - rst-rel-1
     - the working build's otb_chip_eco, which was not the product's netlist (its digest differs from final-1.5's)
     - PASS, failed only as listed; superseded by rst-rel-2
   * - rst-rel-2
     - otb_chip_eco of final-1.6, byte-equal to release 1.3's (make reset-assert in the final-1.6 build, again after the fix below)
     - PASS, failed only as listed: out_valid and out_data (released_link_valid), the engines' take of an offer (engine_offer), HITS_DROPPED (drop_counter). In the make of final-1.6 the run failed: the product's link synchronizer has two hold buffers between its stages, which the run did not follow, so its last stage stood as a source of its own (92 paths). The run now follows buffers and delay cells there
   * - rst-130-1
     - attempt 1: reset lines built before legalization, pointers pulled toward out_valid
     - out_valid -2.148 ns; counters and read data met
   * - rst-130-2
     - attempt 2: lines legalized with every other cell held, the read side's clock delayed
     - out_valid +1.515 ns; HITS_DROPPED -1.104 ns
   * - (attempt 3)
     - attempt 2 and a line to the drop count as well
     - no layout: the routed ECO's legalization shifted 8 unchanged cells (limit 5), and with the limit at 10 its routing left 12 violations and cam_data[4] open (RCX-0577)
   * - rst-130-4
     - attempt 2's settings, with the ECO's limit at 10 and the branch repair skipping input ports
     - the same layout as rst-130-2 (the ECO's table is equal), the same figures
   * - (attempt 5)
     - attempt 4 and a line of its own to the drop count
     - no layout: the routed ECO's routing left cam_data[4] open again
   * - rst-130-5
     - attempt 4 with the pointer line's end split into two leaf buffers of at most 8 pins, since the kit's fanout limit of 8 failed the partial sign-off of rst-130-4 (so130-4: 12 pins on reset_line_link_pointers_5)
     - kept: out_valid +1.578 ns; the partial sign-off (so130-5: slack, clocks, electrical, equivalence, structure, routing, antenna and the constraint checks) passes

Before
------

rst-130-0, slow corner: the core reset reaches out_valid one out_clk fall too late::

    Startpoint: u_spi.u_reset_core.reset_out$_DFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_out.out_valid$_DFF_NN0_ (rising edge-triggered flip-flop clocked by out_clk')
       3.597    3.597   clock network delay (propagated)
       0.590    4.188 ^ u_spi.u_reset_core.reset_out$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       0.247    4.838 v u_clkrst.u_core_sync.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       0.110    5.824 v _28327_/X (sg13g2_and2_1)
       ... 19 tree buffers (rebuffer, load_slew) across 1.9 mm
       0.346    9.884 v fanout7047/X (sg13g2_buf_1)
       0.398   10.282 v u_out.published_pointer[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       ... empty compare, 8 hold buffers, or2, inv, 15 hold buffers
       0.102   14.711 v hold9727/X (sg13g2_buf_1)
              14.711 v u_out.out_valid$_DFF_NN0_/D (sg13g2_sdfrbpq_1)
       7.692    7.692   clock out_clk' (rise edge)
       5.416   13.108   clock network delay (propagated)
              12.541   data required time
              -2.170   slack (VIOLATED)

Through the read pointers the same path is -3.208 ns. The other paths that the run listed and timed short in rst-130-0 at the slow corner:

.. list-table::
   :header-rows: 1

   * - Source
     - Endpoint (via the clear of)
     - Slack, ns
   * - core reset
     - u_out.out_valid (u_out.read_pointer)
     - -3.208
   * - core reset
     - u_spi.events, u_spi.tracks (u_iter.cnt_event, cnt_track)
     - -0.686, -0.488
   * - core reset
     - u_spi.read_data (u_iter.state)
     - -0.142
   * - link reset
     - u_iter, u_event's read side (u_event.offer_half)
     - -2.530
   * - link reset
     - u_spi.hits_truncated, u_spi.hits_dropped (u_event.cnt_truncated, cnt_dropped)
     - -0.632, -0.283

The released chip (rst-rel-2, the product's netlist in final-1.6, slow): out_valid -0.926 ns through the read pointers, out_data -2.914 ns, the engines -2.732 ns, HITS_DROPPED -0.521 ns. The first runs (rst-rel-0, rst-rel-1: -1.097, -3.979, -3.198 and -0.829 ns) read the working build's ECO netlist, which was not the product's. Every hold number was met at both corners in both grades, and every path of the partition resets.

Diagnosis
---------

* The core reset's tree. Repair built it for slew and recovery, which have a whole period to spare, so the pointers hang at the end of a chain of small buffers 5.0 ns from the AND that forms the core reset. The engines' count pulses and state sit on the same chain.
* out_valid's hold delays. ``published_pointer`` and ``output_hold`` are core_clk registers and out_valid an out_clk register, whose clock arrives about 1.8 ns later at the slow corner. The same-edge hold check between them, which never happens in use (they change only at edges where out_clk rises), was met by hold repair with 23 to 30 delay buffers ahead of out_valid, 2.5 to 3.5 ns that the clear crosses too. Attempt 1 showed it: the lines saved 1.06 ns and out_valid still missed by 2.15 ns behind 30 hold buffers.
* The engines' take of an offer. Under a cam or pmt reset the clear of ``u_event.offer_half`` comes 4.4 ns after link_reset_held's edge and then crosses about 5 ns of logic into the engines' state and event registers, which that reset does not hold. No line can save 3 ns there.
* HITS_DROPPED. The running drop count feeds a 16-bit ripple add of 4.9 ns into the counter, after 3.3 ns of reset.

Fix
---

The grade's layout (flow/otb_chip/grade_130.tcl, flow/otb_chip/reset_lines.tcl), with no RTL change:

#. Reset lines: after detailed placement, a line of sg13g2_buf_8 cells every 350 um from each tree's root to the clears of the link's pointers (1527 um, 5 cells), the engines' state (788 um, 3) and count pulses (298 um, 1), and the link's drop and truncation pulses (145 and 1144 um). They are legalized with every other cell held where it stands and kept from later repair.
#. The pointers are pulled halfway toward out_valid (46 and 122 um) before that legalization.
#. Three sg13g2_dlygate4sd3_1 cells on the clock of ``published_pointer`` and ``output_hold``, on each of their three leaves, so that the launch meets out_valid's same-edge hold and hold repair puts no delay ahead of out_valid.

The ECO's limit of shifted cells became a setting, and the branch hold repair no longer takes an input port as a load (attempt 3 stopped on cam_data[4] with RSZ-3017).

After
-----

rst-130-4, slow corner (rst-130-5 differs only in the line's two leaf buffers, +1.578 ns)::

       5.552 v _28327_/X (sg13g2_and2_1)
       ... 3 tree buffers and 13 hold buffers that the removal check at the pointers asks for
       0.151    7.773 v reset_line_link_pointers_1/X (sg13g2_buf_8)
       ...
       0.171    8.390 v reset_line_link_pointers_5/X (sg13g2_buf_8)
       0.242    8.632 v u_out.read_pointer[4]$_DFFE_NN0P_/Q (sg13g2_sdfrbpq_1)
       ... 4 buffers, xor2, nand4, nor3, or2, inv: no hold buffer
              11.126 v u_out.out_valid$_DFF_NN0_/D (sg13g2_sdfrbpq_1)
       5.598   13.290   clock network delay (propagated)
               1.515   slack (MET)

.. list-table::
   :header-rows: 1

   * - Path (slow corner unless stated)
     - rst-130-0
     - rst-130-1
     - rst-130-5
     - rst-rel-2 (released)
   * - out_valid, core reset, setup
     - -3.208
     - -2.148
     - +1.578
     - -0.926 (listed)
   * - out_valid, core reset, hold at the start edge (fast / slow)
     - met
     - met
     - +1.194 / +3.015
     - met
   * - out_data, core reset, hold (fast)
     - met
     - met
     - +1.239
     - met
   * - EVENTS, TRACKS, SPI read data, core reset
     - -0.686
     - +0.226
     - +1.460
     - met
   * - HITS_TRUNCATED, link reset
     - -0.632
     - met
     - +1.092
     - met
   * - HITS_DROPPED, link reset
     - -0.283
     - +0.120
     - -0.682 (listed)
     - -0.521 (listed)
   * - the engines, link reset
     - -2.530
     - -3.106
     - -2.683 (listed)
     - -2.732 (listed)
   * - layout's own setup, func_slow, after the routed ECO (layout timer)
     - +0.179
     - +0.038
     - +0.129
     - 

The run's verdict on rst-130-5 and rst-rel-2: PASS, failed only as listed. ``make reset-assert-bad`` (grade): the layout with 2 ns on the last cell of the worst clear path into out_valid fails, and so do a report cut short, an unknown line, a missing report, a path with no number and a listed miss that passes.

What failed or went unchecked
-----------------------------

* The layout's repair does not time these paths: its timer has no clear or preset arcs. The lines are sized by hand, and the open timer's run judges each routed layout.
* The engines' take of an offer (engine_offer) and HITS_DROPPED (drop_counter) stay listed in both grades, with the RTL changes named in the table; two further layouts with a line to the drop count did not route.
* The released grade keeps its misses (released_link_valid, drop_counter, engine_offer): it is not rebuilt, and a metal-only fix would break its equality with release 1.3.
* rst_n presets the out_clk divider, so a word on the pins may be cut at the edge that rst_n forces (Design review, A1). The run times the pins against their number but cannot show that race, which needs RTL.
* The removal check at the pointers put 13 hold buffers ahead of the link's line; removal itself is judged by sign-off.
* The read side's delayed clock breaks the own clock check's core_clk skew target of 0.8 ns in the grade: 2.546 ns at the slow corner and 1.009 ns at the fast one between ``u_out.published_pointer`` and the earliest SRAM port (own clock check of final-1.6). The sign-off's clock checks pass, and every path of the delayed registers is timed and met (chip130 sign-off of final-1.6); the target is not met and stays open, since the alternative, out_valid's hold met by delays on its data, is what made the core reset miss.
* The grade's gate-level runs with the layout's delays on the kept layout ran reset_link and reset_core only, with the workload for the link's delay (sdf-slow-130-3, sdf-fast-130-3: all pass); the other tests ran on release 1.5's grade layout (sdf-slow-130-2, sdf-fast-130-2).

Release 1.7
-----------

Release 1.7 fixes the listed misses of the product at their cause (Specification, Reset assertion, Fixes at the cause) and gives the run masks at setup: a logic input that a register source alone drives to a known value, away from its clears, is held at that value, since the source's own path through it is timed by the functional constraints.
The product is otb_chip_eco2, the metal-only ECO on otb_chip_eco (runs record Reset assertion ECO).

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Run
     - Layout
     - What it showed
   * - rst-rel-3
     - otb_chip_eco2 of eco2-dev-4
     - PASS with no listed miss at both corners; the masks hold 133 logic inputs under ``link_reset_held`` and 62 under the core reset's request
   * - rst-rel-4
     - otb_chip_eco2 of eco2-dev-5, the ECO kept
     - PASS with no listed miss; least setup +1.207 ns under the link reset (HITS_TRUNCATED), +5.095 ns under the core reset (STATUS read data); out_valid held low by the masks under the core reset
   * - rst-rel-bad-1, rst-rel-bad-2
     - the same layout with 2 ns on the last cell of HITS_TRUNCATED's worst clear path, and the run with its masks off
     - both fail as they must: HITS_TRUNCATED -0.689 ns; without masks out_data -2.937 ns under the core reset and 16 failures under the link reset
   * - rst-130-6
     - the grade built from the RTL with both patches before review (the offer not qualified), lines to the engines' state and count pulses, the truncation and partial-hit pulses and the core reset's far loads
     - 11 failures under the link reset (PARTIAL_HITS -0.115 ns) and STATUS -0.159 ns under the core reset, whose request had taken a 1.5 mm load to the link
   * - rst-130-7
     - the grade from the RTL after review, the same lines
     - 103 failures: ``link_reset_held``, drawn 250 um from its synchronizers by its new loads, reached them through 3.0 ns of buffers; the event store's SRAM pins -2.13 ns, UNPAIRED -1.29 ns; core_clk skew 0.782 ns (slow)
   * - (attempt 8)
     - rst-130-7 with ``link_reset_held`` pulled beside its synchronizers and a line for its far loads
     - stopped: the routed ECO's violations did not clear in 8 minutes
   * - rst-130-8
     - rst-130-7 with a line for ``link_reset_held``'s far loads
     - kept: 69 failures, the event store's SRAM pins -2.18 ns, UNPAIRED -0.97 ns, PARTIAL_HITS -0.46 ns, HITS_TRUNCATED -0.25 ns, WAKE_MAX -0.065 ns; core_clk skew 0.566 ns (slow), 0.207 ns (fast)
   * - rst-130-9
     - rst-130-7 with ``link_reset_held`` pulled beside its synchronizers
     - 81 failures, the SRAM pins -2.30 ns; core_clk skew 0.814 ns (slow), over its target
   * - (attempts 10 and 11)
     - rst-130-9 and rst-130-8 with lines to the event store's write registers and the pairing's count
     - stopped: the routed ECO kept four to five violations on two nets at the west pads for 17 minutes

The link reset's path in rst-130-8, slow corner (open timer, the event store's enable)::

    3.838 v u_clkrst.link_reset_held$_DFFE_PN1P_/Q
    4.594 v reset_line_link_request_3/X      (the line for the far loads)
    6.782 v u_clkrst.u_link_core_sync.stage2$_DFF_PP0_/Q
    7.083 v u_clkrst.u_link_core_sync.u_test_mux/X
   10.859 v rebuffer5340/X                   (twelve buffers of the synchronizer's tree)
   11.265 v u_event.write_half$_DFFE_PN0P_/Q
   12.484 ^ u_event.u_store0.u_macro/A_MEN    required 10.309, slack -2.176

In release 1.6's grade layout the same path arrived at 9.674 ns.
The grade's misses stand in the table (grade_event_store, grade_link_counters, grade_wake_max) and in signoff/pending.

