track_engine_130 sign-off
=========================

The partition of the 130 MHz grade was signed off in the release run final-1.5 (run te130-signoff-1, commit 76b67fd, a clean clone with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record``), where its figures were written to runs/signoff.csv.
The chip's testbench tests it where it stands, at the core period of 7.692 ns.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  structure    6 of 6 items passed, 4 s
   PASS  placement    3 of 3 items passed, 9 s
   PASS  antenna      1 of 1 items passed, 17 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 28 s
   PASS  crossings    3 of 3 items passed, 32 s
   PASS  parasitics   3 of 3 items passed, 122 s
   PASS  corners      12 of 12 items passed, 122 s
   PASS  electrical   19 of 19 items passed, 122 s
   PASS  slack        39 of 39 items passed, 122 s
   PASS  routing      6 of 6 items passed, 128 s
   PASS  lvs          10 of 10 items passed, 226 s
   PASS  macros       7 of 7 items passed, 229 s
   PASS  clocks       10 of 10 items passed, 231 s
   PASS  constrained  19 of 19 items passed, 231 s
   PASS  exceptions   3 of 3 items passed, 231 s
   PASS  sdc          20 of 20 items passed, 231 s
   PASS  rtl          7 of 7 items passed, 296 s
   PASS  power        3 of 3 items passed, 338 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  bench        15 of 15 items passed, 366 s
   PASS  ir           2 of 2 items passed, 391 s
   PASS  gatesim      24 of 24 items passed, 498 s
   PASS  mutants      2 of 2 items passed, 578 s
   PASS  drc          3 of 3 items passed, 579 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_hit=8 bench_wake_cycles_max=4 synth_cells=7475 die_area_um2=1.3736e+06 core_area_um2=1.3537e+06 cell_area_um2=1.2895e+05 wire_length_um=4.2623e+05 power_mw=14.404 period_n
   SIGNOFF PASS track_engine_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of te130-signoff-1
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, hold slack
     - +0.152 ns, +0.087 ns
   * - clock latency, skew among registers, port skew
     - 1.173 ns, 0.098 ns, 0.037 ns
   * - lines and branches covered (chip's testbench, patched RTL)
     - 98.3%, 97.3%
   * - mutants caught, all and control
     - 100%, 100%
   * - power at 7.692 ns, workload activity
     - 14.40 mW against 15.6 mW
   * - static IR drop (its share of 1.5%)
     - 0.071% (0.85 mV)
   * - die, cell area
     - 1.374 mm2 (1311.84 um by 1047.06 um), 128,953 um2
   * - synthesized cells
     - 7,475

The sign-off's skew among registers leaves out the banks' clock pins. With them the own clock check gives 0.377 ns at the slow corner, where port A of each bank is 0.298 to 0.318 ns ahead of port B on purpose (runs record 130 MHz grade).
The sign-off runs before final-1.5 (te-130-signoff-b and -c on te-130-2 and te-130-5) failed only the record item, which had no row for the new level yet.

Release 1.6
-----------

The grade's partition is built unchanged in final-1.6 (te130-signoff-2: SIGNOFF PASS, 29 checks; setup +0.152 ns, hold +0.087 ns, 14.40 mW, as in release 1.5) and passes its release bars (te130-release-2: SIGNOFF PASS, 30 checks). Its new SRAM separation check holds every bank to 7.292 ns at the least: 7.374 ns at the slow corner and 7.552 ns at the fast one (final-1.6).
