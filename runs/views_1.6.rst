Hand-off views of release 1.5 against release 1.4
==================================================

The released grade hands over the views of three levels, ``track_engine``, ``otb_chip`` and ``otb_chip_eco``, each written by ``make views`` or ``make views-eco`` into its own folder under ``build/views`` (Integration notes, Hand-off views).
The same folder also holds the working files of the view sessions (``work``) and the gate-level runs of ``make gates-eco`` (``otb_chip_eco_runs``).
Release 1.5 changed the constraint files of the hand-off so that they carry the grade's values in place of the grade table, and its other views had not been compared with release 1.4's.
This record compares every file of the views of final-1.5 (commit 76b67fd) with those of final-1.4 (views-11 and views-12, commit bfb3bdf), and adds the comparison to the make so that the next release can repeat it.

Comparison
----------

``make views-compare VIEWS_BEFORE=folder`` runs scripts/compare_views.py on the views of an earlier run and ``build/views`` (``build/views_130`` with ``GRADE=130``).
Every file is first compared byte for byte.
A file that differs is compared again after normalizing, and the result names the fewest normalizations that make the pair equal:

.. list-table::
   :header-rows: 1

   * - Normalization
     - Files
     - What is stripped or replaced
   * - stamps
     - every file
     - the dates of the library and structure headers of a GDS (BGNLIB, BGNSTR), date and version lines of SPEF and Liberty, version stamps, run times and peak memory in logs
   * - clone path
     - every text file
     - the absolute path of the clone that wrote the file, found from the paths to ``build/views`` that the folder's files name
   * - commit and digests
     - ``manifest.txt``
     - the commit line, and the size and digest of every listed file that matches the file beside the manifest
   * - comments, values
     - ``*.sdc``
     - comment and blank lines; numeric variables set in the file are replaced by their values, sums of numbers are evaluated, and every number is written in one form
   * - content
     - 
     - the pair differs after every normalization
   * - only before, only after
     - 
     - the file is in one folder only

Each difference must match a row of runs/views_expected.csv, which gives a file pattern, the normalizations allowed and the cause.
A difference that no row lists fails the target, and so does a missing or empty folder, an unreadable row or a GDS whose records cannot be read.
No row lists the netlists, abstracts, Liberty and SPEF views or pad tables, so any change in them fails, even one in a date or version line.

Files
-----

Both folders hold the same 56 files. 34 are equal byte for byte and 22 differ, each as listed (views-compare-1).

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Result
     - Cause
   * - track_engine
     - ``track_engine.v``, ``track_engine_power.v``, ``track_engine.lef``, ``track_engine_slow.lib``, ``track_engine_typ.lib``, ``track_engine_fast.lib``, ``track_engine_slow.spef``, ``track_engine_typ.spef``, ``track_engine_fast.spef``
     - equal
     - 
   * - track_engine
     - ``track_engine.gds``
     - stamps (29,158,028 bytes, dates only)
     - date of the stream-out run
   * - track_engine
     - ``track_engine.sdc``
     - comments and values (2,640 and 2,866 bytes)
     - eef8c8a, c4167cb, 5634d9f
   * - track_engine
     - ``manifest.txt``
     - commit and digests
     - the GDS and constraints above
   * - otb_chip, otb_chip_eco
     - ``otb_chip.v``, ``otb_chip_power.v``, ``otb_chip.lef``, ``otb_chip_slow.lib``, ``otb_chip_typ.lib``, ``otb_chip_fast.lib``, ``otb_chip_slow.spef``, ``otb_chip_typ.spef``, ``otb_chip_fast.spef``, ``otb_chip_shift.sdc``, ``pads.txt``
     - equal
     - 
   * - otb_chip, otb_chip_eco
     - ``otb_chip.gds``
     - stamps (171,693,352 and 171,708,036 bytes, dates only)
     - date of the stream-out run
   * - otb_chip, otb_chip_eco
     - ``otb_chip_func.sdc``
     - comments and values (7,466 and 7,861 bytes)
     - eef8c8a, 5634d9f
   * - otb_chip, otb_chip_eco
     - ``manifest.txt``
     - commit and digests
     - the GDS and constraints above
   * - work
     - ``otb_chip_layout.log``, ``track_engine_layout.log``
     - equal
     - 
   * - work
     - ``otb_chip_slow.log``, ``otb_chip_typ.log``, ``otb_chip_fast.log``
     - stamps (run times)
     - 
   * - work
     - ``otb_chip_timing.sdc``
     - content
     - eef8c8a
   * - otb_chip_eco_runs
     - ``stop_restart/random/stop_restart_tally.sv``
     - equal
     - 
   * - otb_chip_eco_runs
     - ``stop_restart.f``, ``stop_restart.log``, ``reset_link.f``, ``reset_link.log``, ``reset_spi.f``, ``reset_spi.log``
     - clone path
     - the clones of final-1.4 and final-1.5
   * - otb_chip_eco_runs
     - ``stop_restart.time``, ``reset_link.time``, ``reset_spi.time``
     - stamps (exit status 0 in both, 153 s, 790 s and 484 s against 198 s, 853 s and 659 s)
     - 

The netlists, abstracts, Liberty and SPEF views and pad tables of all three levels are those of release 1.4, as the digests of release 1.3 (``make release-hashes-check``) lead one to expect.
The views of the 130 MHz grade (``build/views_130``) are new in release 1.5 and have no counterpart to compare with.

Causes
------

The constraint files changed in three commits.
eef8c8a moved core_clk's period and the setup uncertainties of core_clk and out_clk into the grade table (sdc/grade.tcl), which each constraint file sources, and wrote the chip's bounds on cam_frame, pmt_frame and spi_cs_n as the period plus a margin.
c4167cb rewrote the comment on the partition's port budget for both grades.
5634d9f made the hand-off write the grade's three values as ``set`` lines in place of the line that sources the table (scripts/handoff_sdc.py).
``otb_chip_shift.sdc`` never read the table and is equal.
After normalizing, every constraint equals release 1.4's. The files were also evaluated by hand in a Tcl interpreter with every constraint command replaced by a print (sdc-values-1). The partition file gives the same commands in the flow, func and shift modes, and the chip's func file the same commands but for three bounds written with three decimals:

.. list-table::
   :header-rows: 1

   * - Constraint
     - final-1.4
     - final-1.5
   * - core_clk period, setup uncertainty
     - 8.51 ns, 0.256 ns
     - ``$core_period`` 8.51 ns, ``$core_setup_uncertainty`` 0.256 ns
   * - out_clk and out_clk_pin setup uncertainty
     - 0.511 ns
     - ``$out_setup_uncertainty`` 0.511 ns
   * - rst_n bound and the six clock-crossing bounds of the chip
     - 8.51 ns
     - ``$core_period``
   * - cam_frame, pmt_frame, spi_cs_n to core_clk
     - 13.51, 13.01, 48.51 ns
     - 13.510, 13.010, 48.510 ns (``format %.3f`` of the period plus 5.0, 4.5 and 40.0 ns)

The three GDS files differ only in the dates of their library and structure headers, which the stream-out sets to its own run: 2026-12-24 20:28, 20:37 and 21:16 in final-1.4 against 2026-12-25 00:27, 00:36 and 01:18 in final-1.5 (partition, chip, chip with the ECO).
No commit causes this, and the GDS files of views-11 and views-12 differed from release 1.3's in the same way.
The manifests differ in their commit line and in the digests of these GDS and constraint files.
Both name their commit "with local changes", although each was written in a clean clone. This was not traced here.

``work/otb_chip_timing.sdc`` is the chip's func constraints without their board drivers, which the chip's Liberty sessions read.
Since eef8c8a it still sources the grade table, so the comparison can only list it as content. It is not handed over, and the three Liberty views written from it are equal byte for byte.
The remaining working files and gate-level runs differ in run times and in the path of the clone that ran them, and every run ended as in release 1.4.

For the integrator nothing changes in value.
The constraint files now set the period and uncertainties as variables and compute three bounds with ``expr`` and ``format``, where release 1.4's wrote the numbers. A reader must evaluate them as Tcl, which the port groups of the chip's file and the modes of the partition's file already required.
The partition's file still sources the sign-off command's SDC helper and reads ``SIGNOFF_MODE`` and ``TIMING_VIEW`` from the environment, so it does not stand alone in the sense that the chip's files now do (Integration notes, Hand-off views, the Leaves out column).
The digest of every handed-over GDS changes with each build, so a GDS must be matched to its sign-off run by the digest in that run's report, never to an earlier release's.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - views-compare-1
     - 9425b9b
     - ``make views-compare``, with VIEWS_BEFORE naming the views of final-1.4 and ``build/views`` holding those of final-1.5
     - PASS, 56 files, 34 equal, 22 differ as listed, in 19 s
   * - views-compare-bad-1
     - 9425b9b
     - ``make views-compare-bad``
     - the listed pair passes (5 files, 1 equal, 4 differ as listed). bad_value fails on ``track_engine.sdc``, bad_layout on ``track_engine.gds`` and bad_lost on ``track_engine.v`` and its manifest
   * - views-compare-2
     - 9425b9b
     - scripts/compare_views.py on the 130 MHz grade's views of commit c4167cb with local changes, as their manifests give, and those of final-1.5
     - PASS, 42 files, 26 equal, 16 differ as listed. The first trial listed the runs' folders ``stop_restart`` and ``reset_sweeps`` of that grade and the peak memory of a Liberty session as differences, so both were added to the list and the normalization
   * - sdc-values-1
     - bfb3bdf, 76b67fd (the files of final-1.4 and final-1.5)
     - the constraint files of final-1.4 and final-1.5 evaluated by hand in a Tcl interpreter
     - equal in every command, but for the three bounds written with three decimals

Not checked
-----------

The comparison reads the files alone. It does not load a view into a timing or layout tool, and it judges a GDS only by its records outside the header dates.
``work/otb_chip_timing.sdc`` is accepted with any content, and its checks rest on the Liberty views that it makes.
``make views-compare`` is not part of ``make signoff`` or CI, because it needs the views of an earlier run.
