track_engine placement
======================

The partition was placed at full size with scan flip-flops, its clock gate, 5% derates and the specified uncertainty (0.256 ns setup), and timed at the slow corner.

Without timing-driven global placement the worst setup slack was -0.461 ns, on paths from the bank outputs (``A_DOUT``) through the read-modify-write into ``B_DIN``, which crossed the logic band.
Timing-driven global placement keeps each lane's read-modify-write logic beside its bank's pin edge, and the slack became positive.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Worst setup slack (ns)
     - TNS (ns)
     - Worst hold slack before the tree (ns)
     - Utilization
   * - plain global placement
     - c3d323c
     - 4_gpl
     - -0.461
     - 
     - 
     - 52.7%
   * - timing-driven
     - c3d323c
     - 4_gpl / 5_dpl
     - +0.526 / +0.474
     - 0 / 0
     - -0.543 / -0.544
     - 52.7%
   * - ports on the east edge
     - b8d7a09
     - 4_gpl / 5_dpl
     - +0.494 / +0.502
     - 0 / 0
     - -0.426 / -0.447
     - 52.7%

The worst paths after detailed placement run from ``g_bank[*].u_bank.u_sram.u_macro/A_DOUT`` to ``B_DIN`` through ten cells, with 0.47 to 0.55 ns to spare.
The hold misses before the tree are all at the bank mask inputs (``B_BM``), which registers drive directly. They are repaired after the tree.

The ports were first placed on the west edge of the master, which would have turned every port away from the spine in the chip, where partitions 0 and 2 stand R0 west of the spine. They moved to the east edge in b8d7a09.

The core is 1391.04 um by 975.24 um (die 1400.64 um by 982.80 um): two banks side by side with a 20 um channel give the width, and 52% of standard-cell and SRAM area (101,124 um2 of cells counted at their scan size, 602,601 um2 of banks) gives the height.
