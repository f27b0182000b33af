Tests of release 1.11
=====================

Release 1.11 mends one fault of the RTL of release 1.10: the end marks of frames whose triggers were kept in place stayed in the hit FIFO until the last of those triggers was taken, so a frame that rose while the last records in place were still to come lost its hits (runs record RTL fault of release 1.11).
The chip's testbench gains one test, which follows the issue's input. It fails on the RTL of 95fabf6 (release 1.10) in both grades and passes on the mended RTL (b1dbe0f).

The test
--------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Test
     - Inputs
     - Checks
   * - flood_late_frame
     - lost_count's flood at PEAK_THRESHOLD 1 (two 512-hit events, one for each store half, then 1,400 frames alone with no hits, cam_frame high for 2 cam_clk edges and low for 21), with cam_clk running throughout. 30 ns after the record that leaves 5 of the flood's 1,402 records still to come at the pins, a frame alone of 12 hits on one line, 36 words (case flood_late_frame).
     - Every record of the flood in order, each the trigger's own or the one in its place. The new frame's record exactly as the model gives it (no_window, all 12 hits, one track, 96 vote cycles), and every counter at the end, HITS_DROPPED 0 among them.

flood_late_frame runs behind reset_cam and reset_offer in the fourth bench run of both grades (``+test=reset_cam,reset_offer,flood_late_frame``), and joins the gate-level runs with delays (27 bench tests).

Runs
----

Every run in the table used the simulator through tools/simulate.sh on the RTL, with the chip's testbench of 85b2d6d (which d4ebdfb keeps) at each grade's core period (8.51 ns and 7.692 ns); the twelve-run sets used the bench runs of both grades' design files at 85b2d6d, where the test ran behind workload.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Grade
     - Result
   * - tb21-old-117, tb21-old-130
     - 95fabf6
     - both
     - the run workload,flood_late_frame fails on flood_late_frame alone (workload passes), and the other eleven runs pass
   * - tb21-r21-117, tb21-r21-130
     - b1dbe0f
     - both
     - all twelve runs pass; each took 3 to 18 s on a loaded machine
   * - tb21-run4-old, tb21-run4 (the bench run reset_cam,reset_offer,flood_late_frame of d4ebdfb)
     - 95fabf6, b1dbe0f
     - both
     - fails on 95fabf6 (the product's record keeps 0 of 12 hits with HITS_DROPPED 12, the grade's 1 with 11) and passes on b1dbe0f in both grades
   * - tb21-probe (the test with 2, 3, 4 and 6 records still to come, run alone, not committed)
     - 95fabf6, b1dbe0f
     - both
     - on 95fabf6 the test fails with 3, 4 and 6 still to come and passes with 2; on b1dbe0f it passes at every count

The lines on the RTL of release 1.10, run alone, 117.5 MHz grade::

    frame late in a flood: the frame rises at 490.2 us with 5 records of the flood still to come
    BENCH FAIL at 490903.6 ns: event record 827a 0000 0000 0000 mismatch for trigger 1402 (case flood_late_frame index 3, event 122): 0 track records, expected 1
    BENCH FAIL at 503815.1 ns: frame late in a flood HITS_DROPPED: register 0x12 reads 000c, expected 0000 (mask ffff)

The new frame's record holds no hit and all 12 are counted in HITS_DROPPED, as the issue reported. Run alone, the 130 MHz grade keeps 1 hit and drops 11 (the frame rises at 447.9 us); behind workload both grades keep none. With 4 records still to come both grades keep 4 hits and drop 8, with 3 the product keeps 8 and the grade 9.

Weaknesses
----------

* The test sends its frame at one moment, 30 ns after the record that leaves 5 still to come. The probe runs show the fault from 3 to 6 still to come and not at 2, but the bench keeps only the one moment.
* The mend also discards at once the t0 of a window kept in place. No test covers that part: no input was found where such a t0 costs a later event its t0, because a later window ends at least 10.24 us after its rise, and the t0 places cannot be seen at the pins.
* The test makes its own flood of about 320 us, which adds several seconds to the first bench run.

Sign-off's benches and the runs with delays
-------------------------------------------

The chips' sign-offs of final-1.11 ran the twelve bench runs with flood_late_frame in the fourth: 18 of 18 bench items in both grades (chip-signoff-19, chip130-signoff-8), sign-off noting 46 s and 54 s for the runs together.
In the gate-level runs with the layout's delays flood_late_frame passes in the 130 MHz grade at both corners (sdf-slow-130-r21-1, sdf-fast-130-r21-1); and in the product's at both corners (sdf-slow-r21-2, sdf-fast-r21-2) (runs record Gate-level runs with the layout's delays).

