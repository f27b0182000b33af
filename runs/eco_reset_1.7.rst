Reset assertion ECO (release 1.7)
=================================

Release 1.6 measured four broken promises of the product, otb_chip_eco, while a reset is asserted (Reset assertion, rst-rel-2, and Design review A1): the engines' take of an offer under the cam and pmt resets, out_valid under the core reset, HITS_DROPPED under the link reset, and the out_clk edge that rst_n forced.
Release 1.7 fixes them in the RTL (eco/reset_assert.patch, after eco/spi_reset.patch) and puts the fix on the routed otb_chip_eco as a metal-only ECO, the new level otb_chip_eco2 and the product (Specification, Reset assertion, Fixes at the cause).

Development runs
----------------

The ECO script (flow/otb_chip/eco_reset_assert.tcl) ran five times on the routed database of otb_chip_eco from final-1.6, each judged by the sign-off's logic checks and the reset assertion run.
The specification's plan was written after eco2-dev-4, from what these runs showed, and read by its reviewer before eco2-dev-5.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - Change
     - Result
   * - eco2-dev-1
     - The offer qualified with ``link_reset_held`` by an AND2 on the take's NOR output, the drop count's flag gated by an AND2, the link's not-empty by a MUX2 on all its loads, the divider reset low through an inverter.
     - rtl FAIL: ``u_out.read_pointer[0..5]`` differ from the RTL, since the read pointer's logic also took the gated not-empty. The reset assertion run still listed engine_offer (-0.908 ns into ``u_iter.state[2]``) and failed the core reset's paths into STATUS (-0.992 ns) and WAKE_MAX (-0.246 ns).
   * - eco2-dev-2
     - The read pointer keeps the FIFO's own compare (RTL and ECO); the offer's gate moved onto the take's NOR input.
     - rtl PASS. engine_offer still -0.938 ns: the clear of ``offer_half`` reaches ``u_iter.state`` through the offered event's hit count compare, which the take gates only several gates later, so the timer's case analysis cannot block it. STATUS still -0.995 ns.
   * - eco2-dev-3
     - Spare buffers beside ``link_reset_held`` and the core reset's request drive the far gates.
     - The core reset's paths into STATUS met again (+0.268 ns): the 1.5 mm wire from the request to the link had loaded the request's own flip-flop and slowed its clear by 1.27 ns.
   * - eco2-dev-4
     - The halves' states leave the link reset's clear for the core reset's and take ``link_reset_held`` at the next edge; the offer's qualification dropped.
     - Reset assertion PASS at both corners with none of the three timing misses listed. Sign-off FAIL on electrical only: the core reset's branch that took the six moved clears drove eleven pins against eight.
   * - eco2-dev-5
     - After review (B1, B5, B7): the offer qualified again on the take's NOR input, every side input from the BUF2 copy, the clears spread over the nearest branches of the core reset's tree with room, scan data pins left on the chain in the reference netlist.
     - See the results below.
