Interface
=========

Rockfowl-OTB is seen from outside through five clocked interfaces (camera, PMT digitizer, output link, SPI, test) and one reset pin.
This document gives everything that a user or a testbench needs at the pins.
Times are at the pads, and cycles are core_clk cycles (8.51 ns) unless another clock is named.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Edge
     - Clock
     - Description
   * - core_clk
     - in
     - south, first slot east of the southwest corner
     - core_clk
     - 117.5 MHz core clock. In shift mode, the 25 MHz shift clock.
   * - cam_clk
     - in
     - west
     - cam_clk
     - 100 MHz clock forwarded with the hits. Stops between frames.
   * - cam_data[15:0]
     - in
     - west
     - cam_clk rising
     - Hit words.
   * - cam_frame
     - in
     - west
     - cam_clk rising
     - High while a frame is sent.
   * - pmt_clk
     - in
     - south
     - pmt_clk
     - 50 MHz clock from the digitizer, one sample on each edge. Stops during recalibration.
   * - pmt_data[11:0]
     - in
     - south
     - pmt_clk both edges
     - Samples.
   * - pmt_frame
     - in
     - south
     - pmt_clk rising
     - High while a window is sent.
   * - out_clk
     - out
     - east
     - out_clk
     - core_clk divided by 2 (58.75 MHz). Low while rst_n is low, toggling from the release with a rising edge.
   * - out_data[15:0]
     - out
     - east
     - out_clk falling
     - Output words.
   * - out_valid
     - out
     - east
     - out_clk falling
     - High in each out_clk cycle that carries a word.
   * - spi_clk
     - in
     - north
     - spi_clk
     - SPI clock, 10 MHz at most, low when idle (mode 0).
   * - spi_cs_n
     - in
     - north
     - asynchronous
     - SPI select, active low.
   * - spi_mosi
     - in
     - north
     - spi_clk rising
     - SPI data in.
   * - spi_miso
     - out
     - north
     - spi_clk falling
     - SPI data out. Driven low when spi_cs_n is high.
   * - rst_n
     - in
     - north
     - asynchronous
     - Chip reset, active low.
   * - test_mode
     - in
     - north
     - static
     - 1 in scan shift and capture, 0 in functional use.
   * - scan_en
     - in
     - north
     - core_clk
     - Scan shift enable.
   * - scan_in[3:0]
     - in
     - north
     - core_clk
     - Scan chain inputs.
   * - scan_out[3:0]
     - out
     - north
     - core_clk
     - Scan chain outputs, low while test_mode is low.

Every input pad is a plain input pad and every output pad a 16 mA output pad.
Supply pads stand in pairs on every side.

Camera link
-----------

The camera sends each hit as three 16-bit words on consecutive rising edges of cam_clk while cam_frame is high, most significant word first.
One word is sampled at every rising edge at which cam_frame is high, so a frame of N hits holds cam_frame high for exactly 3N edges.
Words left over at the end of a frame (1 or 2) form no hit and are dropped, and the frame is counted in PARTIAL_HITS.
A frame with no hits therefore holds cam_frame high for 2 edges and is counted there too.

.. list-table:: Hit fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:40
     - x
     - column, 0 to 255
   * - 39:32
     - y
     - row, 0 to 255
   * - 31:14
     - coarse
     - coarse time count, 40 ns a step
   * - 13:10
     - fine
     - delay-line code, 0 to 15
   * - 9:0
     - charge
     - time over threshold

The hit time is ``time = coarse * 16 + fine`` (22 bits, 2.5 ns a step), counted from the trigger.

Timing at the pads: cam_data and cam_frame change 1.0 ns to 5.0 ns after the rising edge of cam_clk.

Requirements on the camera (edges are rising edges of cam_clk):

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - leading edges: edges with cam_frame low between a clock start (or the end of a chip reset) and the first edge with cam_frame high
     - 4 at least
   * - trailing edges: edges with cam_frame low after the last edge with cam_frame high, before the clock stops
     - 4 at least
   * - cam_frame low time between frames
     - 200 ns at least
   * - cam_frame high time
     - 20 ns at least
   * - start of a frame against the start of its PMT window (both at the trigger)
     - within 200 ns

The leading edges let a reset that arrived while cam_clk was stopped release on cam_clk (two synchronizer stages and one edge to see cam_frame low).
The trailing edges let the last hit and the end mark pass the capture register, the word assembly, the FIFO write and the write pointer.

PMT link
--------

The digitizer sends four channels of 12-bit samples at 25 MS/s, interleaved, one sample on each edge of pmt_clk.
Samples are unsigned.
A window is the run of rising edges at which pmt_frame is high, and holds 512 rising edges (1,024 samples, 256 per channel).
At the k-th rising edge of a window (k from 0) the sample of channel 0 (k even) or channel 2 (k odd) is on pmt_data, and at the falling edge that follows it, the sample of channel 1 or channel 3.
Sample index ``k / 2`` of the four channels was taken at one instant.
A window shorter than 512 rising edges is flagged short and gives no t0.
Edges beyond the 512th are ignored.

Timing at the pads: pmt_data and pmt_frame change 1.0 ns to 4.5 ns after each edge of pmt_clk (pmt_frame is only sampled at rising edges).

Requirements on the digitizer (edges are rising edges of pmt_clk, each with its falling edge):

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - leading edges with pmt_frame low before the first edge of a window after a clock start or a chip reset
     - 4 at least
   * - trailing edges with pmt_frame low after the last edge of a window, before the clock stops
     - 4 at least
   * - pmt_frame low time between windows
     - 200 ns at least

Constant-fraction t0
~~~~~~~~~~~~~~~~~~~~

For each channel c, with samples ``s[0..255]``:

* ``baseline = (s[0] + ... + s[15]) >> 4``
* ``peak = max(s[0..255])``
* if ``peak <= baseline`` the channel has no crossing
* ``threshold = baseline + (((peak - baseline) * cfd_fraction) >> 4)``
* the crossing is at the first index ``i`` from 1 to 255 with ``s[i-1] < threshold`` and ``s[i] >= threshold``; none if there is no such index
* ``t0_c = 16 * (i - 1) + q`` with ``q = floor(16 * (threshold - s[i-1]) / (s[i] - s[i-1]))``, so q is 0 to 16

The event's t0 is the least t0_c over the channels with a crossing (13 bits, 2.5 ns a step).
A window with no crossing in any channel, or a short window, gives ``t0 = 0`` and the flag no_t0.

Frames, windows and events
--------------------------

Every frame that the camera side takes and every window that the digitizer side takes is a trigger. A receiver takes every frame or window but one already under way when it leaves reset (Resets).
A frame and a window pair into one event when their starts reach the core within 64 core cycles of each other.
A start pairs with the other side's unpaired start of the last 64 cycles, if there is one. A frame followed by another frame before any window stands alone, and so does a window followed by another window.
A frame without a window in that time is an event flagged no_window (not no_t0), and a window without a frame an event with no hits and the window's t0, flagged no_frame.
So every trigger gives exactly one event record, in trigger order, and a missing frame or window never shifts the pairing of later ones.

A trigger is closed once it has paired or can no longer pair, and up to 16 closed triggers, the one whose frame is being stored among them, wait for the event store.
A trigger that closes while 16 wait is not dropped. It gives its event record in its place, with no hits, t0 0 and the flags no_frame and no_window together, a pair that no other record carries, meaning that its data was not kept. Such triggers are held as a count of up to 16,383, and every trigger that closes before they have all given their records is kept the same way, so trigger order is never broken.
The count is more than the triggers that can close while the 16 waiting triggers and both store halves hold the longest events (Specification, Events and pairing).
Once such a trigger has given its record, nothing of its frame or window stays in the hit FIFO or among the t0 places, so it never costs a later event its hits or its t0.

Frames and windows are numbered in the order the receivers take them, and the core orders every frame and window that can be outstanding, queued or counted in place.
A frame's end mark that finds the hit FIFO full waits, and enters as soon as the FIFO has room while cam_clk runs. The end of a later frame takes its place, and hits that complete while an end mark waits are dropped and counted.
A frame whose own end mark did not enter is flagged end_lost and ends with the hits that arrived, as soon as cam_frame has fallen and the hit FIFO holds no more entries of it, or at the first entry of a later frame if that comes first.
A frame of which nothing arrived is an event with no hits, flagged end_lost.
The digitizer side keeps the t0 of up to four windows until their events take them. The t0 of a window whose trigger is kept in place leaves as soon as its search has finished. A window whose t0 finds those four places taken gives its event flagged no_t0, with t0 0, once the window has ended and no t0 of it waits.

An event of over 512 hits keeps its first 512 and is flagged truncated.
Hits that find the hit FIFO with 15 or 16 of its 16 entries used are dropped and counted.
The count reaches HITS_DROPPED with the next end mark that enters the FIFO, which carries the camera side's running count, so the hits of a frame whose end mark did not enter are counted too.
PARTIAL_HITS counts a frame when the core sees its end, about four core cycles after the receiver's last frame sample, whether or not its end mark entered the FIFO.
Hits wait in the FIFO while both halves of the event store are in use.

The z of a hit is computed from its drift time:

* ``drift = time - t0`` (signed)
* ``z = 0`` if drift is negative, else ``z = min(65535, (drift * z_scale) >> 6)``

Output link
-----------

out_clk is core_clk divided by two. out_data and out_valid change at the falling edge of out_clk, so the receiver samples them at the rising edge.
The receiver needs 6.0 ns of setup and 1.0 ns of hold to the rising edge of out_clk at the pads, with 8 pF on each pin.
A word is sent in every out_clk cycle with out_valid high.
Records follow one another without gaps inside a record, and out_valid is low between records only when the output FIFO is empty.

out_clk is low during rst_n and runs without a break from its end, starting with a rising edge. The core reset and the other resets of RESET_CONTROL neither stop nor shift it, so its rising edges stay one out_clk period apart through them.
A core reset stops the link at a word boundary, and the word on the pins when the reset starts is held for its whole out_clk cycle.
The link's read side takes the reset's request only at core_clk edges at which out_clk rises, so nothing that it reads changes at the edge that clocks it.
When the reset starts at a core_clk edge at which out_clk falls, a word due at that edge is sent whole, and out_valid is low from the next falling edge of out_clk. When it starts at an edge at which out_clk rises, out_valid is low from the next falling edge.
out_valid then stays low for the rest of the core reset and until new words are queued.
The record may be cut there, and no word of it is sent again.

.. list-table:: Track record (12 words, one for each track found)
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 15:14, 13:11, 10:8, 7:0
     - 01, track number in the event (0 to 7), 000, votes of the peak
   * - 1
     - 15, 14:8, 7:0
     - 0, angle bin, radius bin
   * - 2
     - 15:0
     - n, the number of hits on the road
   * - 3, 4
     - 31:0 (word 3 high)
     - sum of s, signed
   * - 5, 6
     - 31:0 (word 5 high)
     - sum of z
   * - 7, 8
     - 31:0 (word 7 high)
     - sum of s squared
   * - 9, 10, 11
     - 47:0 (word 9 high)
     - sum of s times z, signed

.. list-table:: Event record (4 words, after the event's tracks)
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 15:14, 13:8, 7:0
     - 10, flags, event number
   * - 1
     - 15:13, 12:0
     - 000, t0
   * - 2
     - 15:6, 5:4, 3:0
     - hit count (0 to 512), 00, track count (0 to 8)
   * - 3
     - 15:0
     - vote cycles of the event, saturating at 65535

.. list-table:: Event flags
   :header-rows: 1

   * - Bit
     - Flag
     - Meaning
   * - 8
     - no_t0
     - no channel crossed the threshold, the window was short, or its t0 was not kept (t0 taken as 0)
   * - 9
     - no_window
     - the frame had no window (t0 taken as 0). Set with no_frame, the trigger's data was not kept (Frames, windows and events).
   * - 10
     - no_frame
     - the window had no frame
   * - 11
     - truncated
     - the frame had over 512 hits
   * - 12
     - end_lost
     - the frame's end mark, or the whole frame, was lost in the hit FIFO
   * - 13
     - aborted
     - a reset of a partition that takes part ended the event early; the tracks sent before stand

The event number counts triggers from 0, modulo 256, without a gap, and restarts at 0 after a link reset.
The hit count is the number of hits stored (at most 512).
An event ends without a track when the global peak has fewer votes than PEAK_THRESHOLD (a peak equal to it makes a track).
With PART_MASK 0 an event's vote phase still runs and counts its vote cycles, and the event ends with no track.
The vote cycles are, for the event's vote phase, the cycles from the first hit issued to the last, plus 32 / VOTE_LANES (0 for an event with no hits).
In an aborted event they run to the last vote hit broadcast before the partition reset ended it, and are 0 if none was.
The bench figure cycles_per_hit is the sum of vote cycles over the events of a run divided by the sum of their hit counts.

SPI
---

SPI mode 0: spi_clk is low when idle, spi_mosi is sampled at rising edges, and spi_miso changes at falling edges.
Every transfer is 32 bits, most significant bit first, while spi_cs_n is low:

.. list-table::
   :header-rows: 1

   * - Bits (in order)
     - Content
   * - 1
     - 1 for a write, 0 for a read
   * - 7
     - register address
   * - 8
     - ignored; during a read the register is fetched
   * - 16
     - write data, or read data on spi_miso

A write takes effect when spi_cs_n rises after exactly 32 bits; a transfer of any other length does nothing.
A read returns the register as it was when the address was complete.
spi_cs_n falls at least 50 ns before the first rising edge of spi_clk and rises at least 50 ns after the last falling edge, and stays high at least 200 ns between transfers.
Inputs change up to 40 ns after the falling edge of spi_clk. spi_miso is valid 45 ns after the falling edge.

A transfer may start as soon as rst_n has risen.
Its first rising edge of spi_clk must come at least 10 ns after the rising edge of rst_n.
spi_cs_n may already be low at the release if it fell while rst_n was low and spi_clk stayed low. With spi_cs_n high at the release, the 50 ns from spi_cs_n falling to the first rising edge bind instead.
The 10 ns cover the delay of rst_n from its pad to the register of the SPI slave that marks a transfer as uncut. rst_n clears that register directly, and it must have left reset when the first rising edge sets it. The chip's constraints bound that delay, recovery included, to 8.51 ns (runs record, SPI reset ECO).
The reset synchronizer of the SPI side needs no edge ahead of the transfer, because the first two rising edges release it and the logic that it clears is first used at the eighth.
Only spi_cs_n high clears the bit counter, so spi_cs_n must also be high for 200 ns at least between power-up and the first transfer.

Registers
---------

All registers are 16 bits. Unlisted addresses read 0 and ignore writes, and so do the bits outside a register's fields.
Configuration registers take effect as stated. The register file and the reset control are cleared by rst_n alone, so they can be written while any other reset is active.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - R
     - 0x0B71
     - chip identity
   * - 0x01
     - PART_MASK
     - RW
     - 0x000F
     - bit p: partition p takes part. Sampled when an event starts and held to its end.
   * - 0x02
     - PEAK_THRESHOLD
     - RW
     - 0x000A
     - bits 7:0: least votes of a track. Takes effect at the next round's threshold test.
   * - 0x03
     - ROAD_WIDTH
     - RW
     - 0x0002
     - bits 3:0: half-width of a road in radius bins. Change it only while no event is in the engines.
   * - 0x04
     - Z_SCALE
     - RW
     - 0x0040
     - bits 7:0: z per drift step, in 1/64. A write applies from the next hit read, so change it only while no event is in the engines.
   * - 0x05
     - CFD_FRACTION
     - RW
     - 0x0008
     - bits 3:0: constant fraction in 1/16. The t0 search takes it when the window's last sample pair reaches the core. Change it only between windows, 100 ns or more after a window ends.
   * - 0x06
     - RESET_CONTROL
     - RW
     - 0x0000
     - write 1 to start a reset: bit 0 core, bit 1 cam, bit 2 pmt, bits 6:3 partition 0 to 3. Reads 1 while its counter holds that reset (16 cycles). STATUS bit 1 shows the link reset. Writing 0 does nothing.
   * - 0x07
     - STATUS
     - R
     - 0x0000
     - bit 0 an event is in the engines, bit 1 link reset held, bits 5:2 partitions idle
   * - 0x08
     - WAKE_MAX
     - R
     - 0x0000
     - the longest partition wake seen, in cycles (see Track engine wake)
   * - 0x0F
     - COUNTER_CLEAR
     - W
     - 
     - writing 1 in bit 0 clears the counters and WAKE_MAX. Reads 0.
   * - 0x10
     - EVENTS
     - R
     - 0x0000
     - event records sent
   * - 0x11
     - TRACKS
     - R
     - 0x0000
     - track records sent
   * - 0x12
     - HITS_DROPPED
     - R
     - 0x0000
     - hits dropped at the hit FIFO
   * - 0x13
     - HITS_TRUNCATED
     - R
     - 0x0000
     - hits beyond 512 in a frame
   * - 0x14
     - PARTIAL_HITS
     - R
     - 0x0000
     - frames that ended with 1 or 2 words of a hit
   * - 0x15
     - UNPAIRED
     - R
     - 0x0000
     - triggers with a frame or a window alone

Counters saturate at 0xFFFF and are cleared by rst_n and by COUNTER_CLEAR.
EVENTS and TRACKS count a record when its last word is put on the pins, at the core_clk edge after the falling edge of out_clk that loads that word, so a record that a core reset cuts is not counted.

Resets
------

rst_n asserts every reset at once, asynchronously. Each domain and each partition leaves reset on its own clock through a two-stage reset synchronizer.
RESET_CONTROL starts a reset of one part alone. A core_clk counter, cleared only by rst_n, holds it for exactly 16 cycles and then releases it, so a reset bit needs no second write.
The reset starts at the third rising edge of core_clk after spi_cs_n rises at the end of the write.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - At the ports meanwhile
   * - rst_n
     - 50 ns low
     - everything but SRAM contents. The partitions then clear their banks (512 cycles).
     - no transfer is accepted. Camera words and PMT samples are ignored, spi accesses are ignored, out_valid is low.
   * - core (bit 0)
     - 16 cycles, by the counter
     - the core-domain units, the link (below) and all four partitions. Not the register file or counters. The event in the engines ends without its event record.
     - camera words and PMT samples are ignored, out_valid is low after the word in progress. SPI works.
   * - cam (bit 1), pmt (bit 2)
     - 16 cycles, by the counter
     - the link: both receivers, both FIFOs and the pairing of frames and windows. Events not yet in the engines are discarded.
     - camera words and PMT samples are ignored. The event in the engines is finished and sent.
   * - partition p (bits 3 to 6)
     - 16 cycles, by the counter
     - partition p. It then clears its banks. An event in which partition p takes part is ended and sent flagged aborted, unless its track search has already ended. An event in which the partition takes no part goes on and is exact.
     - none at the pins
   * - link reset (any of rst_n, core, cam, pmt)
     - held for 8 cycles after its source ends (after rst_n, 10 from its release on core_clk), and longer until cam_frame and pmt_frame have both been low for 8 cycles
     - as cam and pmt
     - as cam and pmt

rst_n holds out_clk low. A high out_clk falls at once, and rst_n forces no rising edge, so the receiver sees no edge while out_valid and out_data are cleared. out_valid is low and out_data zero at the pins within one out_clk period of the fall of rst_n at its pin, and out_valid is low at the first rising edge of out_clk after the release (Specification, Reset assertion).
rst_n is asynchronous to core_clk. When it falls just before a core_clk edge at which out_clk rises, that edge can still reach the pin as a short pulse while the pins clear (Specification, Reset assertion), so a receiver must discard every word that it samples at or after its own fall of rst_n.

After rst_n or a link reset each receiver waits for its frame input to be low before it takes a frame or window, and the pairing counts only the frames and windows that the receivers take.
A frame or window in progress at the release, or rising before its receiver leaves reset, is so ignored on both sides alike, with no record and no UNPAIRED count, and pairing restarts at the next trigger.
In shift mode (test_mode high) every reset follows the rst_n pin alone and RESET_CONTROL has no effect.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two votes in a row on one bank word (same radius bin, steps 4k to 4k+3)
     - the second sees the first's result (forwarding); the bins count both
   * - a vote on 255, an un-vote on 0
     - 255 stays 255, 0 stays 0; an un-vote on 255 gives 254
   * - two bins with the same votes in a peak pass
     - the lower angle bin wins, then the lower radius bin
   * - two partitions with the same peak votes
     - the lower angle bin wins
   * - the event store: the receiver filling one half, the engines reading the other
     - each half has one owner at a time; a half is handed to the engines when its frame has ended and its t0 is known, and back when its event record has been queued
   * - a PART_MASK write during an event
     - takes effect at the next event
   * - an SPI access during a core, cam, pmt or partition reset
     - carried out normally
   * - an SPI access during rst_n
     - ignored
   * - a cam or pmt reset at the edge where idle engines take an offered event
     - a take up to the edge at which the link reset is held completes, and the event is finished and sent; an event not yet taken then is discarded
   * - a link reset while a frame's drop count is on its way to HITS_DROPPED
     - a count whose end mark was taken before the edge at which the link reset is held is added at that edge; a later one is discarded with the link's contents
   * - a RESET_CONTROL write while that reset is held
     - the count starts again
   * - COUNTER_CLEAR in the same cycle as a counted event
     - the counter reads 0 after it
   * - a track record and an event record waiting at once
     - records leave in the order they were made: the event's tracks, then its event record

Track engine wake
-----------------

A partition stops its clock when it is idle and not requested.
When an event starts, the iteration controller raises its run register for each partition that takes part, at the same edge as the first vote hit (edge 0).
The partition's first bank read of that hit is at edge 4 at the latest, and its idle output falls at that edge.
WAKE_MAX keeps the longest time from edge 0 to that edge, over all wakes.

Scan
----

With test_mode and scan_en high, core_clk shifts the four chains from scan_in[k] to scan_out[k] at 25 MHz.
Chain k runs through a quarter of the chip's own flip-flops and then through partition k's chain.
Each scan output passes an AND gate with test_mode beside its pad, so in functional use the scan outputs stay low and their pads never switch the board load.
