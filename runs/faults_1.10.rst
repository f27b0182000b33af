RTL fault of release 1.10: data of triggers kept in place left in the link
==========================================================================

Release 1.9's RTL, from which both grades were laid out, left the data of a trigger kept in place in the link after its record had been given.
Release 1.10 mends it in rtl/ (commit 2fccb03) and lays out both grades anew from that RTL.
The partition's RTL is unchanged.

Cause and mend
--------------

A trigger that closes while 16 wait gives its record in its place (Interface specification, Frames, windows and events), and its frame and window still reach the link.
The event builder took an entry from the hit FIFO only while it filled a frame, and a t0 from the t0 places only in a half's t0 stage.
When the last trigger kept in place had given its record, the end marks of their frames stayed in the hit FIFO (16 entries, with one more waiting on the camera side) and the t0 of their first four windows stayed in the four t0 places, until a later frame was filled or a later half reached its t0 stage.
At an idle chip that fill starts only once the next frame's rise has reached the core, after its first hit has completed, so those hits found the FIFO full and were dropped; and the next window found the t0 places taken when it ended, so its event was flagged no_t0 with t0 0.
The same cause covered an end mark that enters after its frame has ended flagged end_lost, which stayed until a later frame was filled.

The builder now takes at once an entry whose frame is before the head trigger's frame, whatever the store's state, and a t0 whose window is before the first window that a record still waits for (the window of the half in its t0 stage, or else the head trigger's), as soon as its search has finished.
The head's frame and window numbers count the frames and windows of every trigger whose record has been given, those kept in place included once the last of them is taken (Specification, Events and pairing), so such an entry or t0 can belong to no later record.
An entry or a t0 of the head's own frame or window, or a later one, waits as before.

Layouts
-------

The table gives the flow's own figures after the routed ECO (setup at the slow corner, hold at the worst scene) and the reset assertion run on each layout.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - Change
     - Result
   * - r20-1
     - released grade, first layout of the mended RTL (2fccb03)
     - own region 52.7% at the start; setup +0.693 ns, hold +0.083 ns, no DRC (40 cells in the routed ECO); rst-r20-1: PASS, no listed miss (least setup under the link reset +1.680 ns)
   * - r20-130-1
     - 130 MHz grade, first layout
     - own region 52.7%; setup +0.236 ns, hold +0.084 ns, no DRC; rst-130-r20-1: 53 failures under the link reset, up to -1.749 ns at PARTIAL_HITS, -0.823 ns at HITS_TRUNCATED and -0.817 ns at UNPAIRED
   * - r20-130-2
     - the lines' roots held and the partial-hit pulse's register pulled toward its count (a setting between r20-130-1 and 3b62c21, not committed)
     - setup +0.283 ns, hold +0.087 ns, no DRC; rst-130-r20-2: 18 failures, the event store's write registers into the SRAMs' pins up to -0.858 ns, PARTIAL_HITS -0.106 ns
   * - r20-130-3
     - lines that start at the held root, the root's tree buffer held, and the released grade's link_store line (3b62c21)
     - setup +0.305 ns, hold +0.095 ns, no DRC (221 cells in the routed ECO); rst-130-r20-3: PASS, no listed miss (least setup under the link reset +0.216 ns at HITS_TRUNCATED). Its early sign-off failed the port skew of shift mode (1.27 ns against 1.2 ns, below)
   * - r20-130-4, r20-130-5
     - delay cells in front of the SPI multiplexer's test input until a lead measured in the flow fell to 0.6 ns (b967dda)
     - the flow's timer read a lead of -11.15 ns and then, with test_mode held at 1, 0.03 ns, so no cell went in and the layouts equal r20-130-3; both were stopped
   * - r20-130-6
     - six delay cells in front of the SPI multiplexer's test input (419d09c)
     - setup +0.302 ns, hold +0.097 ns, no DRC (177 cells in the routed ECO); shift port skew 0.567 ns (clk130-r20-6, sign-off's clocks check alone: 22 of 22); rst-130-r20-6: PASS, no listed miss (least setup under the link reset +0.201 ns at HITS_TRUNCATED)

On r20-130-1 the repair after the clock tree had hung every reset line of the link reset behind nine or ten of the tree's own buffers, about 2 ns, where release 1.9's layout had one. The partial-hit pulse's register sat 850 um from PARTIAL_HITS, beside the pairing that sets it, and the link reset's far line from ``link_reset_held`` took the inverter that also feeds the link synchronizer, which added about 1.1 ns before the synchronizer. The grade now holds each line's root net from repair (a buffer at the root takes the tree's loads) and starts each line at its root, pulls the pulse register toward its count, and gives the event store's write registers the line that the released grade already has. The inverter's detour stays in the grade's layout.

The grade's own clock tree came out 18 to 21 levels deep on r20-130-3 (14 to 16 on release 1.9's layout), so its leaves stand about 0.6 ns later than before, while the local trees that take core_clk in shift mode through their multiplexers' test lines did not move. The SPI registers then led the mean of the port registers by 1.27 ns in shift mode, over the limit of 1.2 ns (early sign-off of r20-130-3). Six buffers in front of the SPI multiplexer's test input, which only shift mode uses, bring the SPI registers about 0.7 ns later, and the PMT side's capture registers become the earliest port registers (0.567 ns on r20-130-6).

r20-1 and r20-130-6 are the layouts that release 1.10 signs off. The released grade's layout was made again after the grade's settings were added (their defaults leave it alone), and its netlist and final DEF came out byte for byte those of r20-1.
