Clock gates of release 1.3
==========================

Release 1.3 clocks three register banks of the chip through ``clock_gate``, the wrapper of the kit cell sg13g2_slgcp_1 (Specification, Power, Measures).
Every flop behind a gate keeps its release 1.2 load condition, and the gate's enable is the OR of the load conditions of its flops.
A new input ``scan_en`` drives the test enable (SCE) of every gate (``test_mode`` in the first form of the change, on which gate-proofs-1 ran).

.. list-table::
   :header-rows: 1

   * - Module
     - Gated registers
     - Gates
     - Enable
   * - hit_select
     - used[511:0] and round_marks[511:0], in 16 groups of 32 bits (``g_bank[*].used_bits``, ``g_bank[*].mark_bits``)
     - 32 on core_clk
     - init_pending or a mark into the group (used), round_clear or a mark into the group (marks)
   * - async_fifo, hit FIFO (WIDTH 53, ADDRESS_BITS 4, GATED 1)
     - 16 entries of 53 bits (``g_gated.g_entry[*].entry_word``)
     - 16 on write_clk
     - a write to the entry
   * - output_link
     - 32 entries of 16 bits (``g_entry[*].entry_word``)
     - 32 on core_clk
     - a write to the entry

The proofs show that each of these modules behaves exactly as its release 1.2 version (commit 35ae35c) for every input sequence from a common reset, with scan_en low (functional mode and scan capture), with scan_en high (every gate open, as while shifting) and with scan_en free to change at any step.

Miters
------

Each miter in tests/cases/gate_equivalence holds the release 1.2 module, renamed with the suffix ``_1_2`` by ``make_cases.py``, and the module of ``rtl/`` side by side on the same inputs.
At every step it asserts that every output and every register of the two sides are equal.
The register assertions are the point of the proof and also make it inductive.

.. list-table::
   :header-rows: 1

   * - Miter
     - Outputs
     - Registers
   * - hit_select_miter
     - found, index, round_marked
     - every used and round-mark bit (by group), pointer, fresh, source_marks, init_pending
   * - async_fifo_miter
     - write_used, read_valid, read_data
     - every entry, both pointers and Gray codes, both synchronizer chains, the write reset synchronizer
   * - output_link_miter
     - out_clk_div, in_ready, out_data, out_valid
     - every entry, write_pointer, read_pointer, published_pointer, output_hold

Gate and time model
-------------------

The proofs are run by SymbiYosys with Yosys (read_slang front end) and ``multiclock on``.
One solver step is a point in time, every clock is a free input, and a flop takes at an edge of its clock the value that its input had in the step before.

sg13g2_slgcp_1 is modelled in ``sg13g2_slgcp_1.sv`` from the function of the kit's cell: a latch that is transparent while CLK is low and holds GATE | SCE, and GCLK = CLK & latch.
A clock is low in the step before each of its rising edges, so the latch then holds the enable of exactly the step from which the flops take their data.
The gated clock therefore rises exactly where the release 1.2 flop would have loaded, or on every edge with SCE high.
The timing checks of the kit's simulation model are left out.
The sby files run clk2fflogic with ``-nopeepopt`` themselves, so the solver sees the latch as written. Otherwise clk2fflogic first replaces a latch followed by an AND gate with a flop that takes the enable at the rising edge.
``first_step.v`` gives the miters the solver's first step (``$initstate``), which the SystemVerilog reader does not offer.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - Assumption
     - Reason
   * - every reset asserted and every clock low in the first step
     - the common reset of both sides
   * - the unreset entries (FIFO and output entries) equal on both sides in the first step
     - they have no reset, so both sides start from the same unknown contents
   * - scan_en low (task functional), high (task test), or free (task free)
     - function and capture, shifting, and any change between them

Nothing else is assumed.
A clock may rise, fall or hold in any step, independently of the other clock, so the proofs cover every clock ratio and phase, the strictly alternating clock among them.
The resets may be asserted again in any step, and every other input may change in any step, the steps of a clock edge included.
The free out_clk of output_link covers the chip's out_clk, which is derived from out_clk_div.

The following are left out:

- Timing. The enable must settle at the gate's latch before its clock rises, and the gated clock must arrive at the flops with the skew of the rest of the tree. Both are a matter of static timing and of the clock tree (Specification, Power, the risks table), not of this proof, because the model samples the enable and the data in the same step.
- Glitches on the clocks themselves and the latch's own delay.
- Different power-up contents of the unreset entries on the two sides.
- The PMT FIFO. It keeps GATED = 0, whose write path is that of release 1.2, and is not proved here.
- The netlist. These proofs are on the RTL, and the equivalence checker compares the netlist with it.

Running it
----------

``make gate-proofs`` runs the nine proofs and writes each run into build/gate_proofs.
Each solver process of sby takes a slot of make's jobserver, so GATE_JOBS (4) bounds the solvers that run at once.
It fails unless every proof ends in PASS, so FAIL, UNKNOWN, ERROR, a timeout (1,800 s a proof) or a missing sby fails it.
It first checks that the committed release 1.2 modules and bad modules are what ``make_cases.py`` writes, because the bad modules follow the RTL.

``make gate-proofs-bad`` runs the same proof in functional mode on two bad modules, and passes only if both end in FAIL:

.. list-table::
   :header-rows: 1

   * - Bad module
     - Fault
   * - hit_select_no_init.sv
     - the used groups' gate lost its init term (enable mark_here only)
   * - output_link_shifted_decode.sv
     - each entry's gate and load decoded from write_pointer[5:1] in place of write_pointer[4:0]

With scan_en high every gate is open, so a lost enable term can show only with scan_en low, and the bad proofs are run in functional mode for that reason.

Runs
----

Run gate-proofs-2 was made on the RTL of release 1.3, where the gates' test enable is ``scan_en``, with the miters' test input renamed and the bad modules written again from that RTL by ``make_cases.py``, the same tools and settings as below.
All nine proofs passed (hit_select 225 s, 194 s and 415 s, async_fifo 8 s, 19 s and 15 s, output_link 3 s, 6 s and 4 s, functional, test and free), and both bad modules failed at step 4 as before:

.. code-block:: text

   hit_select free: PASS, 415 s
   gate-proofs: PASS, 9 proofs
   hit_select no_init: FAIL, 11 s
     failed assertion hit_select_miter.\g_group[10].used_equal at hit_select_miter.sv:96.13-96.102 step 4
     failed assertion output_link_miter.\g_entry[0].entry_equal at output_link_miter.sv:100.13-100.97 step 4
   gate-proofs-bad: every bad module failed

Run gate-proofs-1 was made at commit 28713ea with Yosys 0.69, SBY v0.68 and Yices 2.7.0, engine ``smtbmc yices``, mode prove at depth 6, so the base case covers steps 0 to 5.
Every induction step closed with one step before the failing one (step 5 of 6), because the miters assert all registers.
Times are the wall-clock times of sby with four solver slots, in which the three hit_select proofs waited in turn for slots.

.. list-table::
   :header-rows: 1

   * - Proof
     - test_mode (the test enable then)
     - Result
     - Base case
     - Induction
     - Time
   * - hit_select functional
     - 0
     - PASS
     - 312 s
     - 104 s
     - 333 s
   * - hit_select test
     - 1
     - PASS
     - 285 s
     - 155 s
     - 290 s
   * - hit_select free
     - free
     - PASS
     - 442 s
     - 251 s
     - 541 s
   * - async_fifo functional
     - 0
     - PASS
     - 6 s
     - 2 s
     - 9 s
   * - async_fifo test
     - 1
     - PASS
     - 20 s
     - 5 s
     - 26 s
   * - async_fifo free
     - free
     - PASS
     - 13 s
     - 4 s
     - 18 s
   * - output_link functional
     - 0
     - PASS
     - 1 s
     - 1 s
     - 4 s
   * - output_link test
     - 1
     - PASS
     - 3 s
     - 2 s
     - 6 s
   * - output_link free
     - free
     - PASS
     - 4 s
     - 2 s
     - 7 s

``make gate-proofs`` took 542 s and passed:

.. code-block:: text

   hit_select free: PASS, 541 s
   gate-proofs: PASS, 9 proofs

``make gate-proofs-bad`` took 13 s, and both bad modules failed in the base case at step 4, the first step at which a wrong load can show:

.. code-block:: text

   output_link shifted_decode: FAIL, 2 s
   hit_select no_init: FAIL, 12 s
     failed assertion hit_select_miter.\g_group[10].used_equal at hit_select_miter.sv:96.13-96.102 step 4
     failed assertion output_link_miter.\g_entry[0].entry_equal at output_link_miter.sv:100.13-100.97 step 4
   gate-proofs-bad: every bad module failed

GNU time gave 91 MB as the largest process of make gate-proofs.

A first run at commit 9ab0ad3 also passed all nine proofs and failed both bad modules, but its logs showed that clk2fflogic had replaced every latch gate with a flop (its clock-gate rule) before the solver saw it.
That form samples the enable at the edge, which gives the same gated clock in this time model, but it is not the model of the cell as written, so the sby files now keep the latch (commit 2ac24d0) and that run does not count.
The bad proofs were not run in test mode, and the PMT FIFO, timing and the netlist are not covered, as listed above.
