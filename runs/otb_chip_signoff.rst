otb_chip sign-off
=================

The whole sign-off command ran on the chip of run chip-route-2 (commit d05799d), with the partition of te-signoff-3 as a black box (run chip-signoff-1, `signoff run signoff/otb_chip.toml --record -j 6`, about 25 minutes at 6 cores).
Its verdict is SIGNOFF OPEN: 29 checks passed and the one open check, mutants, stands in the pending list.
The same run wrote the chip's rows of runs/signoff.csv, so its record check compared nothing (N/A). The next whole run compares against them.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 53 s
   PASS  crossings    9 of 9 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        48 of 48 items passed, 115 s
   PASS  clocks       19 of 19 items passed, 285 s
   PASS  sdc          23 of 23 items passed, 291 s
   PASS  gatesim      22 of 22 items passed, 392 s
   PASS  ir           2 of 2 items passed, 444 s
   PASS  coverage     3 of 3 items passed, 511 s
   PASS  rtl          7 of 7 items passed, 538 s
   OPEN  mutants      1 of 2 items passed, 996 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 1478 s
   PASS  lvs          26 of 26 items passed, 1505 s
   SIGNOFF OPEN otb_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

.. list-table:: Figures of chip-signoff-1
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, hold slack, both modes, every corner
     - +0.884 ns, +0.067 ns
   * - lines and branches covered
     - 98.0%, 96.4%
   * - mutants caught
     - 24 of 30 (80%, bar 85%)
   * - power at 8.51 ns, workload activity, typical corner
     - 96.7 mW
   * - static IR drop, VDD and VSS (limit 1.5%)
     - 0.73% (8.8 mV), 0.65% (7.8 mV), fed from the supply pads
   * - DRC with density rules, LVS
     - 0 violations, 26 of 26 items
   * - die, cell area
     - 14.1 mm2, 639,609 um2

What was not run or not checked:

- The kit's extra DRC rules, which the configuration leaves out for a design of over 10,000 cells. Inside the pads, bond pads, SRAMs and partitions the DRC reads nothing: 925 markers where a bond pad meets its I/O cell fall inside those black boxes and are not counted. The partition's own DRC and LVS passed in te-signoff-3.
- The stricter antenna deck of the kit's notes was not run on the chip's GDS. The antenna check of the sign-off command passed, and the router placed diodes at the partitions' edges.
- The chip's fill lies over the partitions too. Their timing views come from the partition's own extraction, which has no fill.
- The six surviving mutants change logic that no input reaches (pending list). No better tests were written for them in this pass.
