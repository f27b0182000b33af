RTL faults of release 1.9: frame and window numbers, the lost count and PARTIAL_HITS
====================================================================================

Release 1.8's RTL, from which both grades were laid out, carried three faults behind its queue of 16 closed triggers.
Release 1.9 mends them in rtl/ (commit efd4aed) and lays out both grades anew from that RTL.
The partition's RTL is unchanged.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Item
     - Cause
     - Mend
   * - 1
     - Frame and window numbers were 4 bits, in the receivers, the pairing and the t0 slots, and the event builder ordered them by 4-bit differences (an entry's frame against the head's, frames_ended against the head's frame, a t0's window against the half's, windows_ended against the half's). Such a difference orders only numbers fewer than 8 apart, while the queue holds 16 closed triggers and counts more behind them. A head 9 to 15 frames behind read as earlier, so a frame whose end mark was lost never ended and a window whose t0 was lost never gave no_t0, and a head 16 behind read as the same frame or window, so a record took a later frame's hits or a later window's t0.
     - Every rise of a frame or window state belongs to exactly one trigger, in order, so the pairing's queue keeps only whether each trigger has a frame and a window, and the head's numbers are 16-bit counts of the frames and windows of the triggers taken before it. The lost triggers' frames and windows are counted beside them and passed over when the last of them is taken. frames_ended, windows_ended, the t0 slots' windows and the halves' windows are 16 bits, and every compare is a 16-bit difference. On the camera side an end mark that finds the hit FIFO full now waits for room, and a later frame's end replaces it, while no hit enters; a hit is then always of the last entry's frame or the next, so it carries one bit of its frame number and the builder decodes the number from the last entry's (fifo_frame), while an end mark carries all 16 bits. Every window ends exactly once in the core, so a t0 slot takes the count of windows ended as its number, and the PMT FIFO carries no window field.
   * - 2
     - The lost count was 10 bits and held at 1,023. A trigger that closed then was neither queued nor counted, while the head's number counted records taken, so the event numbers ran on without a gap for triggers that gave no record.
     - The count is 14 bits (16,383). An event takes at most about 18,000 core cycles with its clear, the queue's 16 triggers and both halves hold at most 18 events (2.8 ms at 8.51 ns), and trigger starts are at least about 210 ns apart, so at most about 13,100 triggers can close before the count drains (Specification, Events and pairing).
   * - 3
     - The camera side put the partial bit on the frame's end mark, and the builder counted it when it read an end mark, so a frame whose end mark found the FIFO full was never counted in PARTIAL_HITS.
     - The camera side holds whether its last frame had words left over as a level from the frame's end to the next frame's end, synchronized to core_clk beside the frame state. The pairing reads it two cycles after the frame state falls and pulses the count, so every frame is counted once, whether or not its end mark entered the FIFO and whether or not cam_clk runs on.

The chip's own region starts at 52.6% in the frozen 3,453 um die (52.7% at release 1.8): the queue's frame and window numbers (128 flip-flops) and the FIFOs' frame and window fields go, and the 16-bit counts come in.

Layouts
-------

The table gives the flow's own figures after the routed ECO (setup at the slow corner, hold at the worst scene) and the reset assertion run on each layout.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - Change
     - Result
   * - r19-1
     - released grade, first layout of the mended RTL (efd4aed)
     - own region 52.6% at the start; setup +0.723 ns, hold +0.087 ns, no DRC; rst-r19-1: PASS, no listed miss (least setup under the link reset +0.904 ns at PARTIAL_HITS)
   * - r19-130-1
     - 130 MHz grade, first layout
     - own region 52.7%; setup +0.153 ns, hold +0.080 ns, no DRC; rst-130-r19-1: six failures, the link reset's tree reaching the pairing's unpaired register so late that UNPAIRED missed by up to 0.102 ns
   * - r19-130-2
     - a reset line to the pairing's unpaired register (grade_130.tcl, 392c5cb)
     - setup -0.272 ns after detailed routing, +0.140 ns after the routed ECO (651 cells added, 31 unchanged cells shifted of 40 allowed), hold +0.093 ns, no DRC; rst-130-r19-2: PASS, no listed miss

r19-1 and r19-130-2 are the layouts that release 1.9 signs off.
A clean clone of d6fb87d rebuilt both grades' chips and partitions into an empty build folder with netlists and final DEFs byte for byte equal to those of r19-1 and r19-130-2 (the GDS differs only in its header's date).
