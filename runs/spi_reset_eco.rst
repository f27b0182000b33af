SPI reset ECO
=============

An SPI access during rst_n is ignored (Interface, Where requests meet).
The testbench run reset_spi applies rst_n for 50 ns across each rising edge of an SPI write of Z_SCALE (0x0080 plus the edge number) and reads the register back after the reset, where it must hold its reset value 0x0040.
On the frozen RTL the write lands for edges 0 to 28 (run frozen-bench):

.. code-block:: text

   rst_n over an SPI write: 3 of 32 edges ignored
   BENCH FAIL at 724556.2 ns: rst_n over an SPI write: the write landed after rst_n at edges 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28

The SPI slave's bit counter is cleared only while spi_cs_n is high, so it keeps counting through the reset.
The completion flag is cleared by spi_rst_n, which is rst_n synchronized into spi_clk. That reset is asserted at once and released at the second spi_clk edge after rst_n, so by edge 31 it has released, and the flag is set as for any transfer of 32 edges.
For edges 29 to 31 the synchronized reset still holds the flag at edge 31, and the write was already ignored.
The RTL is frozen, so the fix is a functional ECO on the routed chip, and the RTL change is kept as a patch (eco/spi_reset.patch) that the build applies to a copy of the RTL.

The fix
-------

A new register of the SPI slave, intact, is cleared by the rst_n pin itself and set at every spi_clk edge where the bit counter is zero, which is the first edge of a transfer.
The completion flag is set at edge 31 only while intact is set:

.. code-block:: systemverilog

   always_ff @(posedge spi_clk or negedge rst_n_pad) begin
       if (!rst_n_pad) begin
           intact <= 1'b0;
       end else if (bit_count == 6'd0) begin
           intact <= 1'b1;
       end
   end

   complete <= (bit_count == 6'd31) && intact;

A transfer that rst_n cuts into at any of its 32 edges, or between them, therefore never completes, and the next transfer starts with intact set again.
The bit counter, the read handshake and the miso shift register are unchanged, so a read during rst_n behaves as before (0 or the whole register).
rst_n_pad reaches the slave through a new port of spi_registers and spi_slave, from the pad net that already feeds the reset synchronizers.
A reset that ends before the first edge of a transfer leaves that transfer whole, as on the frozen RTL. reset_spi tries that case with the first edge 10 ns to 100 ns after the release (Testbench on the RTL, Transfers right after rst_n).

Two simpler patches were tried first on the RTL copy and failed the testbench:

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - Result
   * - eco-function-0
     - the bit counter and miso shift register also cleared while spi_rst_n is low (commit 94a9d5c)
     - all 12 runs fail at the first access after rst_n (register 0x00 reads 02dc, expected 0b71). spi_rst_n is released only by spi_clk edges, and spi_clk stands still between transfers, so the counter is held through the first two edges of the first transfer after every reset (Design review, R6).
   * - eco-function-1
     - the same clear from the rst_n pin instead, ``deselect = (spi_cs_n | ~rst_n_pad) & ~test_mode`` (on commit 94a9d5c, not committed)
     - writes pass (32 of 32 ignored), reads fail in reset_spi for 11 edges (for example PEAK_THRESHOLD reads 0020 at edge 0, 0016 at edge 6, 0040 at edge 26). The restarted counter loads the read data at a later edge and the clear cuts the shift register short, so the master sees part of a word.

The netlist change
------------------

The ECO script (flow/otb_chip/eco_spi_reset.tcl, target eco-layout) reads the chip's final database (build/otb_chip/10_final.odb) and adds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Inputs
     - Output
   * - u_spi.u_slave.intact$_DFFE_PN0P_
     - sg13g2_dfrbpq_1
     - D from eco_spi_reset_hold, CLK on the completion flag's clock leaf, RESET_B on the rst_n branch nearest the flag
     - u_spi.u_slave.intact
   * - eco_spi_reset_low, eco_spi_reset_high
     - sg13g2_nor3_1
     - bit_count[0] to [2], bit_count[3] to [5]
     - counter bits low
   * - eco_spi_reset_hold
     - sg13g2_a21o_1
     - both nor3 outputs, intact
     - next intact
   * - eco_spi_reset_clean
     - sg13g2_or2_1
     - intact, spi_cs_n branch nearest the flag
     - intact or deselected
   * - eco_spi_reset_complete
     - sg13g2_and2_1
     - the flag's old D net, eco_spi_reset_clean
     - the flag's D

The flag's old next state is spi_cs_n ? complete : (bit_count == 31), so ANDing it with (intact | spi_cs_n) gives the patched RTL's next state exactly, whatever the structure that synthesis gave the old one.
The new register is a plain flip-flop outside the scan chains, as synthesis of the patched RTL gives it.

Each new cell takes the place of the fewest abutting fill cells near its loads: nine fill cells are removed and eleven are placed in what is left of their gaps (ECO_FILL_*).
All other cells are locked while the new ones are legalized, and none moved.
The wires of the ten nets whose pins changed (the six counter bits, the clock leaf, the rst_n and spi_cs_n branches and the flag's old D net) are removed, and the router takes them and the new nets incrementally.
The make rules are in flow/otb_chip_eco.mk: eco-rtl (copy and patch, which fails on a hunk that does not apply exactly), eco-synth (the chip's synthesis script on the copy, build/otb_chip_eco/1_synth.v), eco-layout, eco-gds (seal ring, stream-out and fill with the chip's scripts) and signoff-chip-eco, which make signoff runs after signoff-chip.

Results
-------

The layout figures are from the flow's final report of each database, on the extraction at the sign-off corners (commit ac4df3e).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen chip
     - After the ECO
   * - reset_spi, cut writes ignored
     - 3 of 32
     - 32 of 32
   * - reset_spi, cut reads answered (the others read 0)
     - 21 of 32
     - 21 of 32
   * - setup, func slow, shift slow (ns)
     - +0.423, +4.722
     - +0.423, +4.722
   * - hold, func fast, shift fast (ns)
     - +0.088, +0.088
     - +0.088, +0.088
   * - cells added, fill cells replaced, nets rerouted
     -
     - 6, 9 by 11, 10
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

The new paths, from the ECO's own report:

.. code-block:: text

   rst_n to u_spi.u_slave.intact RESET_B, recovery, bound 8.51 ns from the pin, func slow    slack 6.348
   u_spi.u_slave.intact to itself, hold, func fast                                         slack 0.173
   u_spi.u_slave.intact to u_spi.u_slave.complete, hold, func fast                         slack 0.294

Sign-off runs
-------------

The sign-off configuration signoff/otb_chip_eco.toml is the chip's with the ECO's design file, its files under build/otb_chip_eco and a [frozen] table against the chip's final DEF (placement, ports, pins and outline).
The open item of reset_spi is keyed to otb_chip and covers only that name and its variants (otb_chip-VARIANT), so the ECO's runs carry no open item.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit, folder
     - What ran
     - Result
   * - frozen-bench
     - c7d4551 (RTL of aa793cb), build/ci/frozen_function
     - signoff/otb_chip.toml, lock, design, bench, coverage
     - bench OPEN, 17 of 18 (reset_spi on the pending list), coverage fails on the same run, which the pending row does not name
   * - eco-function-0, eco-function-1
     - 94a9d5c, build/ci/eco_function_spi_rst_n and eco_function_rst_n_clear
     - the ECO's configuration, bench and coverage, on the two patches above
     - bench 0 of 12 and 17 of 18
   * - eco-function-2
     - c7d4551, build/ci/eco_function
     - lock, design, bench, coverage
     - PASS, bench 18 of 18, coverage 3 of 3, bench_cycles_per_hit 8, bench_wake_cycles_max 4
   * - eco-layout-1
     - ac4df3e, build/ci/eco_layout
     - equiv, rtl, frozen, slack, electrical, antenna, routing, drc, lvs, gatesim, crossings
     - nine pass, frozen and lvs do not (below)
   * - eco-rest-1
     - a16130b, build/ci/eco_rest
     - frozen and the remaining checks but bench, mutants, power, ir and levels
     - twelve pass, goals and record do not (below)
   * - te-signoff-eco
     - 5cb3567, build/signoff/track_engine
     - the partition's whole run (make signoff-track-engine), which the chip's lvs and levels need
     - SIGNOFF PASS, 29 passed
   * - eco-levels-1
     - 5cb3567, build/ci/eco_levels
     - lvs, levels, power, ir after te-signoff-eco
     - PASS, lvs 26 of 26, levels 1 of 1, power 96.364 mW, ir 2 of 2
   * - eco-mutants-1
     - aeeadc0, build/ci/eco_mutants
     - mutants on the patched RTL
     - PASS, 27 of 30 caught (90%, bar 85%), control 18 of 20 (90%, bar 70%)

eco-layout-1 ran on the final database of ac4df3e. The script of a16130b differs only in comments and order and gives the same DEF and netlist.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 45 s
   PASS  crossings    10 of 10 items passed, 85 s
   PASS  electrical   19 of 19 items passed, 115 s
   PASS  slack        48 of 48 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 141 s
   FAIL  frozen       4 of 5 items passed, 169 s
           fail listed: 12 frozen.except names that match no change: u_spi.u_slave.intact*, eco_spi_reset_*, ECO_FILL_*, FILLER_384_2928, FILLER_387_2925 and 7 more
   PASS  routing      6 of 6 items passed, 500 s
   PASS  rtl          7 of 7 items passed, 529 s
   ERROR lvs          26 of 27 items passed, 1577 s
           error inside/track_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   PASS  gatesim      24 of 24 items passed, 2233 s
   PASS  drc          3 of 3 items passed, 2850 s

.. list-table:: Figures of eco-layout-1
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, hold slack, both modes, every corner
     - +0.493 ns (func slow), +0.084 ns (shift fast)
   * - cells added, removed, resized, moved
     - 6, 0, 0, 0
   * - nets rerouted, as sign-off counts them
     - 27
   * - router violations, DRC violations
     - 0, 0
   * - reset_spi on the routed netlist
     - 32 of 32 cut writes ignored in each of its four gate-level runs

The placement, ports, pins and outline of the frozen chip are unchanged.
Sign-off counts neither an added cell nor replaced fill as a change of placement, so the except list of eco-layout-1 matched nothing and failed, and it was removed. With the table as committed, frozen passes 4 of 4 in eco-rest-1.
The lvs error of eco-layout-1 is the partition's: sign-off takes its GDS as clean only once the partition's own run has passed on the same files, and no such run was in this build when eco-layout-1 ran. Every item of the chip's own LVS passed, and after te-signoff-eco lvs passes 26 of 26 (eco-levels-1).
In eco-rest-1, goals found no bench figures because that run had no bench (eco-function-2 gives 8 of at most 8 and 4 of at most 4), and record has no row for otb_chip_eco in runs/signoff.csv until a whole run with --record writes one.
The new crossing from the rst_n pin to the mark is listed with its reason as scheme other, which sign-off prints as not verified.

Whole runs of release 1.1
-------------------------

In the clean clone of run final-1.1, after te-signoff-8 and chip-signoff-5, ``make signoff-chip-eco SIGNOFF_FLAGS=--record`` (commit e85d6ef) patched the RTL copy, synthesized it, ran the ECO script on the chip's final database of chip-signoff-5, streamed the GDS and ran the whole sign-off command on it (run chip-eco-signoff-1, 37 minutes).
It passed and wrote the ECO's figures into runs/signoff.csv:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 163 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  gatesim      24 of 24 items passed, 521 s
   PASS  mutants      2 of 2 items passed, 970 s
   PASS  drc          3 of 3 items passed, 1485 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_hit=8 bench_wake_cycles_max=4 synth_cells=30490 die_area_um2=1.1923e+07 ... power_mw=96.364
            period_ns=8.51 setup_slack_ns=0.49272 hold_slack_ns=0.08356 timed_endpoints=26050 exceptions=23 excepted_endpoints=5199
   SIGNOFF PASS otb_chip_eco: 30 passed; not applicable: lock, rebuilt, faults, record

The mutants item left the survivors of the frozen chip (3, 5 and 18; control 96 and 97), now drawn from the patched copy.
The ECO adds four timed endpoints (26,050 against 26,046) and four excepted ones (5,199 against 5,195), the new register's data and clear.
The release bars on the same layout (chip-eco-release-1, ``signoff run signoff/otb_chip_eco.toml -j 6 --release``) passed too: SIGNOFF PASS otb_chip_eco, 31 passed, with the record item comparing every figure, and coverage of 98.30% of lines and 97.23% of branches.
The hand-off views of the chip with the ECO are run views-6 (integration notes, Views).

What is open
------------

- The new register is not in a scan chain, so shift-mode tests do not reach it or the completion logic behind it.
- The chip's constraint file still says that rst_n reaches only the reset synchronizers and the raw partition resets. Its bound of 8.51 ns from the pin also times the new clear (+6.348 ns).
- The open item for reset_spi stays for otb_chip, whose frozen RTL still fails it.
