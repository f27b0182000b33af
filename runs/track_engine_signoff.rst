track_engine sign-off
=====================

The whole sign-off command ran on the routed partition of commit 2a67a46 (run te-signoff-1, 28 checks, about 7 minutes at 6 cores), with the chip's testbench testing the partition where it stands.
Its verdict was SIGNOFF PASS, and its figures were written to runs/signoff.csv by the same run (``--record``).

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   figures: setup_slack_ns=0.27147 hold_slack_ns=0.074199 power_mw=14.108 synth_cells=6882
   SIGNOFF PASS track_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Figures of te-signoff-1
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, hold slack
     - +0.271 ns, +0.074 ns
   * - clock latency, skew among registers, port skew
     - 1.337 ns, 0.161 ns, 0.054 ns
   * - lines and branches covered
     - 98.2%, 97.9%
   * - mutants caught, all and control
     - 96.7%, 80.0%
   * - power at 8.51 ns, workload activity
     - 14.1 mW
   * - static IR drop (its share of 1.5%)
     - 0.035% (0.42 mV), fed over the TopMetal1 pins
   * - die, cell area
     - 1.377 mm2, 119,114 um2

A first whole run (te-signoff-0) failed drc and lvs on every shape, because the GDS was older than the database: a stale abstract of the partition in the build folder had stopped the GDS merge with a duplicate macro name. The merge was repeated, drc and lvs passed alone, and then the whole run above passed.
Density rules are not part of the partition's decks. The drop is static with ideal supplies at the partition's pins, so the chip's own drop adds to it.

A second whole run on the same layout (te-signoff-2, into the default folder that the chip's levels check reads) compared its figures with runs/signoff.csv and passed that check too: SIGNOFF PASS track_engine, 29 passed.

Third run
---------

A third whole run (te-signoff-3, commit 5980191, into the default folder) rebuilt the partition from an empty build folder, with the scan stitch that ends the partition's chain on a register with reset (commit 5c78d23), and passed: SIGNOFF PASS track_engine, 29 passed, in about 8 minutes at 6 cores.

.. list-table:: Figures of te-signoff-3 against te-signoff-1
   :header-rows: 1

   * - Figure
     - te-signoff-1
     - te-signoff-3
   * - setup slack, hold slack
     - +0.271 ns, +0.074 ns
     - +0.379 ns, +0.055 ns
   * - clock latency, skew among registers, port skew
     - 1.337 ns, 0.161 ns, 0.054 ns
     - 1.066 ns, 0.050 ns, 0.034 ns
   * - lines and branches covered
     - 98.2%, 97.9%
     - 98.2%, 97.9%
   * - power at 8.51 ns, workload activity
     - 14.1 mW
     - 14.2 mW
   * - static IR drop
     - 0.035%
     - 0.044% (0.53 mV)
   * - logic cells
     - 6,633
     - 6,633

.. code-block:: text

   figures: bench_cycles_per_hit=8 bench_wake_cycles_max=4 synth_cells=6882 die_area_um2=1.3765e+06
            core_area_um2=7.1511e+05 cell_area_um2=1.1918e+05 wire_length_um=3.5712e+05 power_mw=14.18
            period_ns=8.51 setup_slack_ns=0.37866 hold_slack_ns=0.0549
   SIGNOFF PASS track_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
