RTL fault of release 1.11: frames and windows of triggers kept in place held until the last was taken
======================================================================================================

Release 1.10's RTL, from which both grades were laid out, kept the frames and windows of triggers kept in place in the hit FIFO and the t0 places until the last of those triggers was taken.
Release 1.11 mends it in rtl/ (commit b1dbe0f) and lays out both grades anew from that RTL.
The partition's RTL is unchanged.

Cause and mend
--------------

A trigger that closes while 16 wait gives its record in its place (Interface specification, Frames, windows and events), and its frame and window still reach the link.
The pairing held such triggers as a count, with the frames and windows among them counted beside it, and moved the head's frame and window numbers past them only when the last of them was taken.
The event builder took an entry from the hit FIFO at once only when its frame was before the head's, and a t0 only when its window was before the first window that a record still waits for.
While records in place were still to come, the head's frame number stayed at the first frame kept in place, so the end marks of the flood's frames, whose triggers had given their records long before, stayed in the FIFO and kept it full, with one more end mark waiting on the camera side.
A frame that rose then lost every hit that completed before the last trigger in place was taken, since no hit enters while an end mark waits, and the hits were counted in HITS_DROPPED.
The t0 of windows kept in place stayed in the t0 places the same way. No input was found where that costs a later event its t0, because a later window ends at least 10.24 us after its rise.

The pairing now counts the frames and windows of every closed trigger and holds the first number after the queued triggers'; from that number up to the count lie exactly the frames and windows of the triggers kept in place, and the pairing gives both ends to the event builder.
The builder takes an entry of a frame in that range as soon as it reaches the FIFO's head, and a t0 of a window in it as soon as its search has finished, whatever the store's state and from the cycle the trigger joins the count. Such an entry is never stored as a hit and never ends the head's frame.
When the last trigger kept in place is taken, the head's numbers move to those counts, the same numbers as before.
By the same logic, hits of a frame whose trigger is kept in place while the frame still runs (a window's trigger that pairs with the frame's rise) now leave the FIFO as they come instead of filling it, so fewer hits find it full; no run was made of that case.

Tests and runs
--------------

flood_late_frame tests the mend (runs record Tests of release 1.11); it fails on release 1.10's RTL in both grades and passes on release 1.11's.
The layouts of release 1.11 are in the table, with the flow's own figures after the routed ECO (setup at the slow corner, hold at the worst scene).

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - Change
     - Result
   * - r21-1
     - released grade, first layout of the mended RTL (b1dbe0f)
     - own region 52.9% at the start; setup +0.633 ns, hold +0.080 ns, no DRC (160 cells in the routed ECO). Its chip sign-off (chip-signoff-18) failed clocks: in shift mode the SPI registers led the mean of the port registers by 1.272 ns at the slow corner, over 1.2 ns (41 of 106 port registers over)
   * - r21-130-1
     - 130 MHz grade, layout of the mended RTL (b1dbe0f)
     - own region 52.9%; setup +0.117 ns (the event store's read words, before the ECO -0.124 ns at the output link's entries), hold +0.083 ns, no DRC (64 cells added and 22 resized in the routed ECO). Made again at 91e6b76 and d4ebdfb byte for byte
   * - r21-2
     - released grade with the six cells in front of the SPI multiplexer's test input that the grade has taken since release 1.10 (91e6b76)
     - setup +0.455 ns, hold +0.081 ns, no DRC (158 cells in the routed ECO); shift port skew 0.546 ns (clk-r21-2, sign-off's clocks check alone: 22 of 22)

On r21-1 the SPI registers, which take core_clk in shift mode through their multiplexer's test input ahead of the own tree, led the port registers by as much as the grade's had at release 1.10; how deep the product's own tree came out was not counted. The six cells are now the setting of both grades, and the grade's layout did not change.
r21-2 and r21-130-1 are the layouts that release 1.11 signs off. The chip's own region starts at 52.9% in both grades (52.7% at release 1.10), where the pairing's four 16-bit counts (64 flops) replace two 14-bit counts and the builder gains four 16-bit comparisons.
The floorplan check (``make chip-check-floorplan``) finds the south band 60.1% full as placed in the product (r21-1 and r21-2 share their placement, since the cells go in at the clock tree stage) and 60.2% in the grade, over its limit of 60%; the netlist's own cells fill 57.1% and 57.4% of it. The check was last run at release 1.9, where it passed; release 1.10 did not run it. A layout with the placer's target density at 0.58 instead of 0.60 (a trial in a scratch build folder, stopped after placement) left both bands where they were (60.1% and 60.2%), so the band's fill follows from the logic that its pads and SRAMs hold there, not from the placer's spreading. The item stands open (signoff/pending, floorplan_south_band).
