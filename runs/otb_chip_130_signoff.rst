otb_chip_130 sign-off
=====================

The chip of the 130 MHz grade, with four partitions of track_engine_130, was signed off in the release run final-1.5 (run chip130-signoff-1, commit 76b67fd, after te130-signoff-1 in the same make), where its figures were written to runs/signoff.csv.
Its RTL is the frozen RTL with the SPI reset fix, synthesized anew, so the testbench's reset_spi run passes and nothing is listed as pending.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  placement    3 of 3 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  grid         11 of 11 items passed, 159 s
   PASS  crossings    10 of 10 items passed, 193 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   19 of 19 items passed, 200 s
   PASS  slack        48 of 48 items passed, 203 s
   PASS  corners      12 of 12 items passed, 204 s
   PASS  bench        18 of 18 items passed, 243 s
   PASS  routing      6 of 6 items passed, 384 s
   PASS  clocks       22 of 22 items passed, 442 s
   PASS  constrained  19 of 19 items passed, 443 s
   PASS  sdc          23 of 23 items passed, 444 s
   PASS  exceptions   3 of 3 items passed, 553 s
   PASS  power        6 of 6 items passed, 656 s
   PASS  coverage     3 of 3 items passed, 675 s
   PASS  ir           2 of 2 items passed, 751 s
   PASS  rtl          7 of 7 items passed, 800 s
   PASS  macros       19 of 19 items passed, 1178 s
   PASS  gatesim      24 of 24 items passed, 1324 s
   PASS  mutants      2 of 2 items passed, 1557 s
   PASS  lvs          26 of 26 items passed, 1990 s
   PASS  drc          3 of 3 items passed, 2105 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_hit=8 bench_wake_cycles_max=4 synth_cells=30878 die_area_um2=1.1923e+07 core_area_um2=7.45e+06 cell_area_um2=6.7398e+05 wire_length_um=2.75e+06 power_mw=86.807 period_ns=7
   SIGNOFF PASS otb_chip_130: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Figures of chip130-signoff-1
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, hold slack (both modes, every corner)
     - +0.174 ns, +0.083 ns
   * - worst setup path
     - PMT window read data into the search registers
   * - hit FIFO read pointer into the dropped-word counter
     - +0.395 ns
   * - link outputs at out_clk's half period, setup and hold
     - +1.386 ns, +4.262 ns (slow corner)
   * - lines and branches covered
     - 98.3%, 97.3%
   * - mutants caught, all and control
     - 90% (survivors 3, 5 and 19, as in the chip with the ECO), 90%
   * - hits per second
     - 16.251 Mhits/s against 16.25
   * - power at 7.692 ns, workload activity, four partitions at 14.40 mW each
     - 86.81 mW against 99.6 mW, clock network 8.54 mW against 12.5 mW
   * - static IR drop (its share of 1.5%)
     - 0.60% (7.16 mV)
   * - die, cell area
     - 11.92 mm2 (3453 um square), 673,984 um2
   * - synthesized cells
     - 30,878

The sign-off's clock skew counts the whole tree from the pin, including the test paths. The own clock check measures the core_clk domain flat, partition registers and bank clock pins included, at 0.701 ns against 0.8 ns (slow corner, final-1.5).
An earlier whole run on the same layout (chip-130-signoff-a) passed every check but levels and record, because the partition's run then still failed its record item.

Release 1.6
-----------

final-1.6 re-laid the grade's chip for the reset assertion (runs record Reset assertion): reset lines from the core and link reset trees' roots, the link's pointers pulled toward out_valid, and three delay cells on the clock of the link's read-side core_clk registers. The run chip130-signoff-2 (``make signoff`` of a clean clone of 9ead0ef, build/signoff/otb_chip_130) gave::

    SIGNOFF PASS otb_chip_130: 30 passed; not applicable: frozen, rebuilt, faults, record

and its release bars chip130-release-2 (``signoff run signoff/otb_chip_130.toml --release``, same layout)::

    SIGNOFF PASS otb_chip_130: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (chip130-signoff-2)
     - Release 1.6
     - Release 1.5 (chip130-signoff-1)
   * - setup, hold (worst mode and corner)
     - +0.124 ns, +0.094 ns
     - +0.174 ns, +0.083 ns
   * - power at 7.692 ns, clock network
     - 87.10 mW, 8.82 mW
     - 86.81 mW, 8.54 mW
   * - static IR drop
     - 0.60% (7.22 mV)
     - 0.60% (7.16 mV)
   * - hits per second
     - 16.251 Mhits/s
     - 16.251 Mhits/s
   * - lines and branches covered, mutants all and control
     - 98.3%, 97.3%, 90%, 90%
     - the same

The partial sign-off of an earlier layout of this work (so130-4, on rst-130-4) failed the electrical item on the fanout of the pointer line's last buffer (12 pins against Liberty's 8), which the leaf buffers of the layout kept mend.
The own clock check fails its core_clk skew target in this release: 2.546 ns at the slow corner against 0.8 ns, between ``u_out.published_pointer`` behind its clock delay and the earliest bank port (final-1.6 and its second make final-1.6b). The sign-off's own clock items pass. With fill as grounded metal every slack stays positive, func hold at the fast corner +0.099 ns and shift hold at the slow corner +0.147 ns (make fill-timing of the grade, final-1.6).

Release 1.7
-----------

final-1.7 built the grade's chip from the RTL with both patches (Specification, Reset assertion, Fixes at the cause), without the delayed read-side clock of release 1.6, with the reset lines of rst-130-8. chip130-signoff-3, in the make of final-1.7 with the lock compared::

    SIGNOFF PASS otb_chip_130: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (chip130-signoff-3)
     - Release 1.6 (chip130-signoff-2)
   * - setup, hold (worst mode and corner)
     - +0.255 ns, +0.040 ns
     - +0.124 ns, +0.094 ns
   * - power at 7.692 ns, clock network
     - 86.31 mW, 8.06 mW
     - 87.10 mW, 8.82 mW
   * - static IR drop
     - 0.59% (7.06 mV)
     - 0.60% (7.22 mV)
   * - hit rate
     - 16.2507 Mhits/s
     - 16.251 Mhits/s
   * - core_clk skew, own clock check (slow)
     - 0.566 ns
     - 2.546 ns

The partition is track_engine_130 as release 1.6 built it (make release-hashes-check-te130), and te130-signoff-3 passes with 29 checks (+0.152 ns, +0.087 ns, 14.40 mW).
Its release bars chip130-release-3 on the same layout pass with 31 checks, and te130-release-3 with 30::

    SIGNOFF PASS otb_chip_130: 31 passed; not applicable: frozen, rebuilt, faults


Release 1.8
-----------

The 130 MHz grade of release 1.8 is laid out from the same rtl/ as the product (layout r18-130-9, runs record RTL faults of release 1.8). chip130-signoff-4 and te130-signoff-4, in the build folder of final-1.8 at commit 54ea7d6 with the lock compared::

    SIGNOFF PASS otb_chip_130: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS track_engine_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - otb_chip_130 (chip130-signoff-4)
   * - setup, hold (worst mode and corner)
     - +0.206 ns, +0.090 ns
   * - func setup at the typical and fast corners
     - +1.508 ns, +1.476 ns
   * - power at 7.692 ns, clock network; partition
     - 88.50 mW, 9.54 mW; 14.41 mW
   * - hit rate
     - 16.251 Mhits/s
   * - static IR drop
     - 0.63%
   * - core_clk insertion and skew (own clock check)
     - 3.78 ns, 0.706 ns (slow); 1.60 ns, 0.264 ns (fast)

Release 1.12
------------

The 130 MHz grade of release 1.12 has the same supply ring as the product (layout r22-130-1, runs record TopMetal2 space of release 1.12); every cell and signal wire is as in release 1.11's r21-130-1. te130-signoff-8 and chip130-signoff-9, the grade's steps of the same ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit e29762f as the product's (final-1.12), with the lock compared::

    SIGNOFF PASS track_engine_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS otb_chip_130: 30 passed; not applicable: frozen, rebuilt, faults, record

The drc check passed with the project's TopMetal2 deck beside the kit's (4 of 4 items, own/topmetal2_wide_space with 1 rule and no marker).

.. list-table::
   :header-rows: 1

   * - Figure
     - otb_chip_130 (chip130-signoff-9)
   * - setup, hold (worst mode and corner)
     - +0.137 ns (func, slow), +0.079 ns (func, fast)
   * - func setup at the typical and fast corners
     - +1.481 ns, +1.436 ns
   * - power at 7.692 ns, clock network; partition
     - 87.86 mW, 8.59 mW; 14.40 mW
   * - hit rate
     - 16.251 Mhits/s
   * - static IR drop
     - 0.62%
   * - coverage, mutants caught, control
     - 98.3%, 97.5%; 90.0% (27 of 30), 95%; survivors 4, 6 and 19 and control 97
   * - port skew of shift mode (core_clk, slow corner)
     - 0.459 ns (at most 1.2 ns)
   * - core_clk insertion and skew (own clock check)
     - 3.76 ns, 0.671 ns (slow); 1.61 ns, 0.272 ns (fast)
   * - reset assertion (rst-130-r22-1)
     - no listed miss; least setup +0.798 ns (core reset, read_data), +0.951 ns (a partition's reset), +1.176 ns (link reset, UNPAIRED), hold +0.790 ns (link reset, the event store's write enable)

Every sign-off figure here equals release 1.11's at the digits given. Sign-off's note gives 72 s for the bench's twelve runs, which ran beside the product's runs and CI (54 s at release 1.11).

Release 1.11
------------

The 130 MHz grade of release 1.11 is laid out from the same rtl/ as the product (layout r21-130-1, runs record RTL fault of release 1.11). te130-signoff-7, the partition's step of ``make signoff SIGNOFF_FLAGS=--record`` in the development build folder at commit b1dbe0f, and chip130-signoff-8, the chip's made again at d4ebdfb on the same layout (final-1.11), with the lock compared::

    SIGNOFF PASS track_engine_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS otb_chip_130: 30 passed; not applicable: frozen, rebuilt, faults, record

The chip's first sign-off, chip130-signoff-7 at b1dbe0f, also passed with 30 checks, but with flood_late_frame in the bench's first run, from which sign-off takes the power activity: 89.19 mW on the workload and the flood together. The bench's new test moved to the fourth run (d4ebdfb), and chip130-signoff-8 measures the workload alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - otb_chip_130 (chip130-signoff-8)
   * - setup, hold (worst mode and corner)
     - +0.137 ns (func, slow), +0.079 ns (func, fast)
   * - func setup at the typical and fast corners
     - +1.481 ns, +1.436 ns
   * - power at 7.692 ns, clock network; partition
     - 87.86 mW, 8.59 mW; 14.40 mW
   * - hit rate
     - 16.251 Mhits/s
   * - static IR drop
     - 0.62%
   * - coverage, mutants caught, control
     - 98.3%, 97.5%; 90.0% (27 of 30), 95%; survivors 4, 6 and 19 and control 97
   * - port skew of shift mode (core_clk, slow corner)
     - 0.459 ns (at most 1.2 ns)
   * - core_clk insertion and skew (own clock check)
     - 3.76 ns, 0.671 ns (slow); 1.61 ns, 0.272 ns (fast)
   * - reset assertion (rst-130-r21-1)
     - no listed miss; least setup +0.798 ns (core reset, read_data), +0.951 ns (a partition's reset), +1.176 ns (link reset, UNPAIRED), hold +0.790 ns (link reset, the event store's write enable)

The grade's own clock check meets its 0.8 ns core_clk skew on this layout, which release 1.10's missed with 1.149 ns; the flow's clock tree settings did not change, so the new placement decided it.

Release 1.10
------------

The 130 MHz grade of release 1.10 is laid out from the same rtl/ as the product (layout r20-130-6, runs record RTL fault of release 1.10). chip130-signoff-6 and te130-signoff-6, the grade's sign-offs in the development build folder at commit b8901bc (final-1.10), the chip's with ``--record``, with the lock compared::

    SIGNOFF PASS otb_chip_130: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS track_engine_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - otb_chip_130 (chip130-signoff-6)
   * - setup, hold (worst mode and corner)
     - +0.299 ns (func, slow), +0.094 ns (func, fast)
   * - func setup at the typical and fast corners
     - +1.435 ns, +1.394 ns
   * - power at 7.692 ns, clock network; partition
     - 87.84 mW, 8.70 mW; 14.40 mW
   * - hit rate
     - 16.251 Mhits/s
   * - static IR drop
     - 0.61%
   * - coverage, mutants caught, control
     - 98.3%, 97.5%; 90.0% (27 of 30), 95%; survivors 3, 5 and 19 and control 97
   * - port skew of shift mode (core_clk, slow corner)
     - 0.567 ns (at most 1.2 ns), the PMT side's fall_sample earliest
   * - core_clk insertion and skew (own clock check)
     - 4.22 ns, 1.149 ns (slow, over the grade's 0.8 ns); 1.78 ns, 0.455 ns (fast)
   * - reset assertion (rst-130-r20-6)
     - no listed miss; least setup +1.512 ns (core reset, WAKE_MAX), +0.201 ns (link reset, HITS_TRUNCATED), hold +1.212 ns

Release 1.9
-----------

The 130 MHz grade of release 1.9 is laid out from the same rtl/ as the product (layout r19-130-2, runs record RTL faults of release 1.9). chip130-signoff-5 and te130-signoff-5, the grade's lines of ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit bb75473 (final-1.9), with the lock compared::

    SIGNOFF PASS otb_chip_130: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS track_engine_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - otb_chip_130 (chip130-signoff-5)
   * - setup, hold (worst mode and corner)
     - +0.142 ns, +0.089 ns
   * - func setup at the typical and fast corners
     - +1.475 ns, +1.466 ns
   * - power at 7.692 ns, clock network; partition
     - 87.64 mW, 8.49 mW; 14.41 mW
   * - hit rate
     - 16.251 Mhits/s
   * - static IR drop
     - 0.61%
   * - coverage, mutants caught, control
     - 98.3%, 97.5%; 86.7%, 95% (survivors 3, 5, 12, 19 and control 97, as in the product)
   * - core_clk insertion and skew (own clock check)
     - 3.58 ns, 0.518 ns (slow); 1.51 ns, 0.195 ns (fast)
   * - reset assertion (rst-130-12)
     - no listed miss; least setup +1.102 ns (core reset, read data), +0.967 ns (link reset, the event store's enable), hold +0.871 ns
