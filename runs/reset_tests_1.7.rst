Reset tests of release 1.7
==========================

Release 1.7 carries the reset assertion patch on top of the SPI reset patch. It closes three races that the timing run of release 1.6 found between a reset's clear and a register that the reset does not hold (runs record Reset assertion), and it resets the out_clk divider low, so that rst_n forces no rising edge on out_clk (design review A1).
The chip's testbench gains one run for each of them. Each places the reset's start in every core cycle around its race, or for rst_n in every eighth of a core cycle, and checks at the pins what the interface promises (Interface specification, Resets and Output link).

The tests
---------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Reset and placement
     - Checks
   * - reset_offer
     - a cam reset, then a pmt reset, around the engines' take of a waiting event (case resets, trigger 1, one track), 9 cycles each
     - the event is sent exactly as the model has it, or not at all; the outcome changes once, at the cycle that the search found; the trigger after each reset, and three after the sweep, come out exact
   * - reset_link_valid
     - a core reset in each core cycle of words 1 to 5 and 9 to 12 of a track record and of words 13 to 15 of its event record, 22 cases, both out_clk phases
     - no word leaves after the reset's edge but one due at that very edge, every word equals the model's, out_valid does not fall before the reset, some word is hit in both phases; two triggers after the sweep come out exact
   * - reset_drop
     - a cam reset, then a core reset, around the drop count of an end mark, 9 cycles each
     - HITS_DROPPED rises by 0 or by the drop count of two runs without a reset (25), never by anything else; the outcome changes once; a probe after each case comes out exact
   * - rst_n_link
     - rst_n of 50 ns falling 0.1 ns plus k eighths of a core period after the rising edge of out_clk at which a record's first word is taken, k from 0 to 31 (two out_clk periods)
     - no rising edge of out_clk at the pin after the fall; out_clk low at the end of rst_n; out_valid low and out_data zero one out_clk period after the fall; the first edge after the release is rising, with out_valid low; every word taken equals the record's; a probe after each case comes out exact

Every run also samples the link as a receiver does. At each rising edge of out_clk, out_valid, and out_data while out_valid is high, must not have changed in the 6.0 ns before it (Interface specification, Output link). The check runs one simulator step after the edge, so that a change in the edge's own time step counts too.
In rst_n_link with the layout's delays, a rising edge that a core edge before the fall launched may still reach the pin within out_clk's pin delay (the plusarg link_lag_ns), and only such an edge on out_clk's own schedule is let through.

Each case of reset_offer and reset_drop starts at a core edge, so the race lies a fixed number of core cycles from that start.
The sweep first finds the cycle where the outcome changes, by steps from an estimate in ns (15,050 ns for the offer, 14,880 ns for the drop count, read at 8.51 ns) and then by halving, and then runs the four cycles on each side of it.
The runs therefore hold at any core period and in either simulator: the change lay at cycle 1768 of the offer and 1748 of the drop count in this simulator and at 1773 and 1750 in Verilator at 8.51 ns, and at 1897 and 1787 at 7.692 ns in this simulator (tbrst-rtl-3).
The case before the change is the race itself: for the offer, the event becomes ready at the very edge that sets link_reset_held; for the drop count, the end mark enters the event builder at that edge.

The swept event of reset_offer sits in the second half of the event store. The link reset clears the offered half's pointer to the first half, which changes the event's number, hits and t0 at the engines, the slowest path of the timing run. The triggers differ, so that engines that take the other half's event send a record that does not match.

A run may now name several tests separated by commas (``+test=reset_cam,reset_offer``). Each after the first starts with its own rst_n. The bench has at most twelve runs, and all twelve are taken, so the new tests run after related ones.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Run
     - Design and commit
     - Outcome
   * - tbrst-rtl-1
     - RTL with both patches, 513a646, this simulator
     - all four pass; 1,283, 679, 1,214 and 627 us simulated in 2 to 3 s each
   * - tbrst-rtl-2
     - RTL with the SPI reset patch alone (release 1.6), 513a646
     - reset_offer, reset_link_valid and reset_drop pass, as they must at zero delay, where a clear lands in the time step of its edge. rst_n_link fails (below)
   * - tbrst-rtl-3
     - RTL with both patches at 7.692 ns, 513a646
     - all four pass
   * - tbrst-bad-1
     - ``make reset-sweeps-bad``, 513a646
     - all 11 runs as required (Bad inputs)
   * - tbrst-bench130-1
     - sign-off bench of otb_chip_130 (the grade's RTL has the SPI reset patch alone), 513a646, ``-j 2``
     - 12 of 12 runs pass, reset_offer, reset_link_valid and reset_drop among them; 31.1 s of simulation
   * - tbrst-bench-eco2-1
     - sign-off design and bench on a design file in the build folder like otb_chip_eco's, with the RTL of both patches and the plusargs proposed for otb_chip_eco2, 513a646
     - 12 of 12 runs pass; 24.9 s of simulation
   * - tbrst-sdf16-slow-3
     - release 1.6's product, views of final-1.6, slow corner, 856e1ac
     - reset_offer passes (115 s), reset_drop passes (141 s), rst_n_link fails (17 s, stopped at 12 errors)
   * - tbrst-sdf16-slow-4
     - the same, reset_link_valid, 513a646
     - passes (66 s)
   * - tbrst-sdf16-bad-1 to -5
     - the same with bad delay files, 856e1ac and 513a646
     - below

The runs with delays used ``scripts/gates_sdf.py bench`` with the options of ``make gates-sdf-slow``, ``SDF_CHIP_VIEWS`` and ``SDF_TE_VIEWS`` set to the views of final-1.6, and their own folder under build/gates_sdf16. Their out_clk delay came from the workload run of the same folder (3.265 ns after core_clk plus one period, which passed).
tbrst-sdf16-slow-1 and -2 ran earlier forms of reset_offer and rst_n_link with the same verdicts.

rst_n_link on release 1.6 fails at every phase, on the RTL and on the product with delays.
On the RTL, out_clk stays high through rst_n, and where it was low rst_n raises it in the time step that clears out_valid (tbrst-rtl-2)::

    BENCH FAIL at 29049.6 ns: rst_n falling 0.10 ns after the rising edge of out_clk of the first word; out_clk is 1 at the end of rst_n; the first edge of out_clk after the release is a falling one
    BENCH FAIL at 180101.5 ns: receiver: out_valid (now 0) changed 0.000 ns and out_data (now 0000) 0.100 ns before a rising edge of out_clk, inside the 6.0 ns setup

With the layout's delays (tbrst-sdf16-slow-3)::

    BENCH FAIL at 28992.0 ns: receiver: out_valid (now 0) changed 4.113 ns and out_data (now 0000) 8.695 ns before a rising edge of out_clk, inside the 6.0 ns setup
    BENCH FAIL at 29077.6 ns: rst_n falling 0.10 ns after the rising edge of out_clk of the first word; out_clk is 1 at the end of rst_n; out_clk rose 16.368 ns after the fall; the first edge of out_clk after the release is a falling one

Why the races pass with the layout's delays
-------------------------------------------

The timing run figures carry the sign-off's clock uncertainty and derates, which the simulation does not. Each race was therefore also run with the clear made later in the chip's delay file (tbrst-sdf16-bad-1 to -5), in the manner of the runs sdf-clear-1 to -4 (runs record Gate-level runs with the layout's delays).

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Delay file
     - Run
     - Outcome
   * - every clear arc of u_event 2.0 ns later
     - tbrst-sdf16-bad-1, reset_offer and reset_drop
     - both pass, with the outcomes of zero delay
   * - every clear arc of u_event 3.0 ns later
     - tbrst-sdf16-bad-3, reset_offer
     - fails three times, once in the cam sweep's race cycle
   * - every clear arc of u_event 3.5 and 4.0 ns later
     - tbrst-sdf16-bad-3 and -2, reset_offer
     - passes; the engines and the event builder both take the event at the race cycle, which is sent whole, so the change moves one cycle earlier
   * - every clear arc of u_event 3.0 and 3.5 ns later
     - tbrst-sdf16-bad-5, reset_drop
     - passes
   * - the link pointers' twelve clear arcs 1.0 ns later
     - tbrst-sdf16-bad-4, reset_link_valid
     - fails on words 10 to 12, with wrong and late words

The offer: in tbrst-sdf16-slow-3 the event builder's clear of the offered half landed 8.25 ns after the core_clk edge at the pin that set link_reset_held, whose own output changed 3.9 ns after that edge (read with a probe bound into a copy of the run). With a like clock latency at the engines, the clear came about 4 ns ahead of their next edge, and they did not take the event. No timing check fired in the engines or the event builder.
The timing run's -2.73 ns ends at the engines' event number, hits, t0, flags and mask registers, which load only at a take, so their late data is not stored when the engines do not take. The take itself (``u_iter.state``, ``u_event.read_half`` and ``half_taken``) misses by 0.44 to 0.91 ns there.
With 3.0 ns more the race shows as the design review describes it (A4), a record with the swept event's number, t0 and hit count whose tracks come from the other half::

    BENCH FAIL at 226509.7 ns: event record 8001 045a 0500 00a0 belongs to no trigger in flight (trigger 7 (case resets index 1, event 1): 0 track records, expected 1)

The drop count: the timing run's -0.52 ns is the longest carry of HITS_DROPPED's adder. The sweep adds 25 to totals of a few hundred, whose carries settle well within the cycle, so no case with delays stores a partial sum, even with 3.5 ns more on the clear. This race cannot be shown with delays on this layout, and only the zero-delay bad input shows the check working.

The link: reset_link_valid passes on the product as reset_link did, because the pointers' clear has 0.75 to 1.0 ns to spare in the simulation against -0.93 ns in the timing run. With 1.0 ns more it fails::

    BENCH FAIL at 324026.0 ns: core reset at 320329.2 ns on the link: word 10 is fff9, expected fffd
    BENCH FAIL at 324026.0 ns: core reset at 320329.2 ns on the link: word 10 left 8.5 ns after the reset started

Its first form, which swept words 1 to 5 alone, passed with 1.0 ns more (tbrst-sdf16-bad-1), so the sweep now covers the end of the track record and the event record, where the clear has more pointer bits to clear.

Bad inputs
----------

``make reset-sweeps-bad`` runs the four tests on the RTL with both patches, which must pass, and on bad inputs, each of which must fail on its own message:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Bad input
     - Run
     - First failure
   * - RTL with the SPI reset patch alone
     - rst_n_link
     - out_clk is 1 at the end of rst_n
   * - the same, the link reset's clear of the event builder 4.4 ns late and the offer 5.0 ns late into the engines
     - reset_offer
     - event record 8000 0285 0401 0080 belongs to no trigger in flight
   * - the same, that clear 4.4 ns late and the drop pulse and count bits 15 to 1 5.0 ns late into the adder
     - reset_drop
     - cam reset 1747 cycles after the first frame starts: HITS_DROPPED rose by 24, expected 0 or 25
   * - the same, the core reset's clear of the link's pointers 9.0 ns late
     - reset_link_valid
     - word 2 left 8.5 ns after the reset started

The delays are transport delays written by tests/cases/reset_sweeps/late_clears.py. The same delays on the RTL with both patches pass, which shows the patch taking each race off those nets.

rst_n on the link at the pins
-----------------------------

At the slow corner of release 1.6's layout, out_clk reaches its pin 11.78 ns after core_clk, and the edge that rst_n forces on it reached the pin 16.37 ns after rst_n's fall, so rst_n takes about 4.6 ns longer to the divider than core_clk does. rst_n's clear of out_valid reaches its pin 12.26 ns after the fall.
When rst_n falls less than about 4.6 ns before a core edge at which out_clk rises, that edge still raises the divider, and its rising edge reaches the pin 12.7 to 15.9 ns after the fall, while out_valid and out_data are cleared 0.4 to 3.6 ns before it, inside the receiver's setup.
In tbrst-sdf16-slow-3 the cases 1.16 to 4.36 ns after a rising edge fail in this way, and there the preset of release 1.6 plays no part, because the divider rises before rst_n reaches it. The patch keeps these paths. A copy of the RTL with both patches, with 5.1 ns from rst_n to the divider, 0.5 ns to the output registers and 11.78 ns from both to the pins written in as transport delays, fails rst_n_link at the same cases, with out_clk cut to a short high pulse by the divider's clear::

    BENCH FAIL at 47876.3 ns: receiver: out_valid (now 0) changed 3.576 ns and out_data (now 0000) 8.510 ns before a rising edge of out_clk, inside the 6.0 ns setup
    BENCH FAIL at 47961.5 ns: rst_n falling 1.16 ns after the rising edge of out_clk of the first word; out_clk rose 15.856 ns after the fall

Bench runs
----------

The 130 MHz grade's bench (designs/otb_chip_130.json) runs reset_link_valid, reset_offer and reset_drop after reset_link, reset_cam and reset_pmt. rst_n_link stays out of it, because the grade's RTL has the SPI reset patch alone and fails it by design, as do the released levels, whose benches are unchanged.
For otb_chip_eco2 these twelve runs passed in tbrst-bench-eco2-1:

.. code-block:: json

   "+test=workload",
   "+test=stop_restart",
   "+test=reset_link,reset_link_valid +verilator+rand+reset+2 +verilator+seed+7",
   "+test=reset_cam,reset_offer",
   "+test=reset_pmt,reset_drop",
   "+test=reset_partition,rst_n_link",
   "+test=reset_all +verilator+rand+reset+2 +verilator+seed+11",
   "+test=reset_spi +verilator+rand+reset+2 +verilator+seed+13",
   "+test=review_no_crossing",
   "+test=overflow",
   "+test=spi_mask",
   "+test=corners"

The bench must stay under 40 s of simulation in all. With the new tests it took 24.9 s at 8.51 ns, against 16.2 s for the twelve earlier runs in bench-4, and 31.1 s for the grade at 7.692 ns.

Seen on the way
---------------

After a cam or pmt reset that leaves an event in the engines in the first half of the event store, the fill restarts at that half and waits for the engines, though the second half is free. A frame of 15 hits or more arriving in that time loses hits at the hit FIFO, which HITS_DROPPED counts. The interface has hits wait only while both halves are in use. reset_offer therefore waits for STATUS bit 0 to fall before its next trigger.
This is not from the patch; release 1.6's RTL does the same.

Not run
-------

* No netlist of release 1.7 exists, so none of the four ran with delays on the product they are written for. rst_n_link is expected to fail there as above unless the layout's delays differ.
* The fast and typical corners, the 130 MHz grade's netlists, ``make gates-sdf`` and ``make gates-sdf-bad`` as targets (the runs above used the script with the same options), and the bad delay files above are not in gates-sdf-bad.
* The sign-off's mutants and gatesim checks with the new runs, and its lock check on the trial design file.
* ``make reset-sweeps-bad`` runs by hand, like first-transfer-bad, and is in no aggregate target.

Runs on release 1.7's layouts
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Run
     - Design and commit
     - Outcome
   * - sdf-slow-eco2-1, sdf-fast-eco2-1
     - otb_chip_eco2, views of eco2-dev-5 (netlist and parasitics equal to final-1.7's), ``make gates-sdf-slow`` and ``gates-sdf-fast`` at 880a029
     - all 14 runs pass at each corner: workload, stop_restart, the eight reset runs, reset_offer, reset_link_valid, reset_drop, rst_n_link and scan
   * - sdf-slow-130-4
     - otb_chip_130 of final-1.7, ``make GRADE=130 gates-sdf`` in the final-1.7 build
     - every run passes but rst_n_link: ``receiver: out_valid (now 0) changed 0.825 ns and out_data (now 0000) 9.530 ns before a rising edge of out_clk, inside the 6.0 ns setup`` at two of the 32 placements, the race of rst_n against the divider (Design review, B3)
   * - sdf-fast-130-4
     - the same, fast corner
     - every run fails the judge's count of clamped delays (``chip: clamped, skipped, errors 5 0 0``): the timer's fast delay file holds five negative minimum delays, down to -0.010 ns; the testbench passes in every run but rst_n_link, which fails as at the slow corner (out_valid changed 0.020 ns before the edge)
   * - sdf-typ-130-3
     - the same, typical corner with the chip's activity
     - started; it takes about three hours and had not finished when the release landed
   * - gates-eco2 (final-1.7)
     - otb_chip_eco2's netlists from random starts (``make gates-eco2``)
     - stop-restart and the reset sweeps pass

