Control mutant 96
=================

Mutant 96 of the release bars (``rtl/sync_2ff.sv:10: u_clkrst.u_pmt_frame_sync.stage1 is never reset``) ties off the asynchronous reset of the first flop of the pmt_frame synchronizer in ``clock_reset``.
Sign-off applies it as ``reg_rst_n | on[96]`` at that flop, so the flop takes pmt_frame on every core_clk edge, in reset as well.
The synchronizer output ``pmt_frame_core`` can then show, one edge after the first edge that follows the release of ``reg_rst_n``, the pmt_frame sample taken at the release edge, where the design shows 0.

Argument
--------

``pmt_frame_core`` goes to two places (rtl/otb_chip.sv, rtl/event_builder.sv):

- the quiet count of the link reset in ``clock_reset``, which also holds ``link_reset_held``
- ``trigger_pairing`` inside ``event_builder``, whose reset is ``link_core_rst_n``

At the first edge after the release the count goes from 10 to 9 on both sides.
At the second edge the mutant's early 1 reloads it to 8, which the design reaches by counting down, so ``link_reset_held`` and ``link_core_rst_n`` stay equal.
``link_core_rst_n`` rises no earlier than the twelfth edge after the release, long after the two outputs agree again.

The argument needs one more fact than its first form.
The first proof run, with the reset requests (``reset_core``, ``reset_cam``, ``reset_pmt``) as free inputs, failed at step 22: a request at the first edge after the release reloads the design's count to 8 an edge early, the mutant's count then lags by one, and ``link_reset_held`` falls one edge later in the mutant.
In the chip the requests come from ``reset_counter`` registers in ``spi_registers``, which ``reg_rst_n`` clears and which an SPI write can set only after the two-flop crossing of ``complete`` and ``spi_cs_n``.
The proof therefore has two parts.

.. list-table::
   :header-rows: 1

   * - Proof
     - Claim
   * - pmt_frame (``pmt_frame_miter.sv``)
     - A copy of ``clock_reset`` as written and a copy with mutant 96, each driving its own ``trigger_pairing`` from the same inputs, give equal outputs of both modules in every step, except ``pmt_frame_core``, which is equal in every step where ``link_core_rst_n`` is high. The reset requests are assumed low until the second core_clk edge after the release of ``reg_rst_n``.
   * - reset_request (``reset_request_check.sv``)
     - ``spi_registers`` keeps ``reset_core``, ``reset_cam`` and ``reset_pmt`` low until the second core_clk edge after the release of its ``rst_n`` (``reg_rst_n`` in the chip), for every SPI input sequence.

The count of edges since the release is the same small register in both (``release_edges.sv``), so the rule that the first proof assumes is the one that the second proves.
The remaining outputs of ``spi_registers`` depend on ``clock_reset`` only through ``reg_rst_n``, ``spi_rst_n``, ``spi_clk`` and ``link_reset_held``, and on the pairing through ``unpaired``, all of which are proved equal.
The rest of ``event_builder`` sees the mutant only through the outputs of ``trigger_pairing``, which are proved equal for any ``head_pop``, and no other unit takes ``pmt_frame_core``.
Every other unit on a ``clock_reset`` output sees equal signals, so no chip output differs.

Model and assumptions
---------------------

The proofs use the time model of the gate proofs (Clock gates of release 1.3, Gate and time model): SymbiYosys with Yosys (read_slang), ``multiclock on`` and clk2fflogic, one solver step a point in time, every clock a free input.
A flop whose reset is released takes its data at the first clock edge that follows the step of the release, as recovery timing requires of the chip.
The mutant is made in the sby script from rtl/ at run time: after flattening, the load input of ``mutant_side.u_pmt_frame_sync.stage1`` is tied inactive, before Yosys merges the identical cells of the two sides, and ``select -assert-count 1`` stops the run if the flop is not found.
No RTL is copied.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Reason
   * - ``rst_n_pad`` low and every clock low in the first step (pmt_frame); ``rst_n``, ``spi_rst_n``, core_clk and spi_clk alike (reset_request)
     - common reset of both sides
   * - the unreset pairing entries equal on both sides in the first step
     - both sides start from the same contents
   * - ``test_mode`` low in every step
     - functional use, the claim's condition
   * - reset requests low until the second edge after the release (pmt_frame only)
     - proved by reset_request

Nothing else is assumed.
The clocks, ``rst_n_pad``, the frame pads, ``reset_part``, ``head_pop`` and, in reset_request, every SPI and counter input change freely in any step.
The mutant's first stage starts from any value.

The pmt_frame proof asserts 55 equalities and relations of registers besides the outputs: every synchronizer stage, the quiet count and every pairing register, with the pmt_frame stages and the quiet count tied to the number of edges since the release.
These make it close by k-induction.

With ``test_mode`` high the link synchronizers take their reset from the rst_n pin, so ``link_core_rst_n`` and ``reg_rst_n`` rise together and the early value can reach the pairing.
The proof does not cover that case.
The chip's testbench (tb/otb_chip_tb.sv) starts with ``test_mode`` low and raises it only in its shift-mode tasks: ``shift_transfer`` (register access in shift mode), ``test_shift_registers`` and ``idle_after_release`` with the tester flag, which releases rst_n with ``test_mode`` high.
The chip probe (tests/probes/otb_chip_probes.sv, ``make own-probes``) asserts at every core_clk edge of every run that pmt_frame is not high while ``test_mode`` is high (``pmt_frame_in_shift``), so that no run leaves the proof's condition. A forced PMT window in shift mode fails it (``make own-probes-bad``, probes-3 below).

Bad variants
------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Result
   * - pmt_frame no_exception
     - ``pmt_frame_core`` compared in every step
     - FAIL at step 6
   * - pmt_frame reg_stage
     - the mutant applied to ``u_reg_sync.stage1``, whose output ``reg_rst_n`` is not masked
     - FAIL in the base case
   * - reset_request any_edge
     - the request rule asserted at every edge
     - FAIL at step 7

The first shows that the mutant is applied and reaches ``pmt_frame_core``, and the third that the requests can rise at all, so the rule is not empty.

Runs
----

Both runs were made at commit bfb3bdf with tests/cases/mutant_96 untracked in the working tree and rtl/ unchanged, with Yosys 0.69, SBY v0.68 and Yices, through the targets ``mutant96-proof`` and ``mutant96-proof-bad`` (flow/formal.mk) in a make file of their own with the same text. Run mutant96-proof-2 repeated both targets from the committed flow/formal.mk at commit a7bebf7 (folder /var/cache/gscheck/m96) with the same results.

.. list-table::
   :header-rows: 1

   * - Run
     - Folder
     - Result
   * - mutant96-proof-1
     - /var/cache/h5-work/mutant96-proof-1
     - pmt_frame PASS (smtbmc, k-induction, depth 10, 1 s), reset_request PASS (abc pdr, 0 s)
   * - mutant96-proof-bad-1
     - /var/cache/h5-work/mutant96-proof-bad-1
     - every bad variant FAIL

.. code-block:: text

   reset_request requests: PASS, 0 s
   pmt_frame proof: PASS, 1 s
   mutant96-proof: PASS, 2 proofs
     failed assertion pmt_frame_miter.reset_outputs_equal at pmt_frame_miter.sv:212.9-212.74 step 6
     failed assertion pmt_frame_miter._witness_.assert_1047 at pmt_frame_miter.sv:246.9-246.81
     failed assertion reset_request_check.requests_low at reset_request_check.sv:100.13-100.76 step 7
   mutant96-proof-bad: every bad variant failed

Development runs in /var/cache/h5-work/dev do not count.
A form with both copies of ``spi_registers`` in one miter ran under abc pdr for 13 minutes without an answer and was stopped, and the form without the register assertions was undecided by k-induction.
Not covered: ``test_mode`` high, as above, the netlist and timing (the equivalence checker and static timing cover them), and histories where ``test_mode`` changes.
