Rockfowl-OTB specification
==========================

Rockfowl-OTB is the track builder of an optical TPC readout, in IHP SG13G2.
It takes timestamped hits from a camera and samples of four PMTs from a digitizer, builds events, finds up to eight straight tracks in each event with a Hough transform, and sends each track with its line sums for z to the DAQ.
The core runs at 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C).
What is seen at the pins and registers is specified in the interface document (Interface), which this document does not repeat.

Levels and units
----------------

The chip has two hardened levels. ``otb_chip`` is the chip with its pad ring and its own units, and ``track_engine`` is the partition, placed four times as ``u_track0`` to ``u_track3``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clocks
     - Contents
   * - hit_receiver
     - u_hit
     - cam_clk, core_clk
     - capture, three-word assembly, frame numbering, 16-entry asynchronous FIFO of hits with an end mark
   * - pmt_receiver
     - u_pmt
     - pmt_clk, core_clk
     - DDR capture, window numbering, 8-entry sample-pair FIFO, window buffer (u_window), baseline, peak, constant-fraction t0
   * - event_builder
     - u_event
     - core_clk
     - trigger pairing, time merge, ping-pong store (u_store0, u_store1), z on the read path
   * - iteration_controller
     - u_iter
     - core_clk
     - event sequencer, hit broadcast, peak exchange, road test, used-hit register, un-vote, line sums, records
   * - output_link
     - u_out
     - core_clk, out_clk
     - 32-word output FIFO, out_clk divider, output registers on the falling edge of out_clk
   * - spi_registers
     - u_spi
     - spi_clk, core_clk
     - SPI mode 0 slave, register file, counters, reset counters
   * - clock_reset
     - u_clkrst
     - all
     - reset synchronizers, link reset release, test clock multiplexers
   * - track_engine
     - u_track0 to u_track3
     - core_clk, gated inside
     - four vote lanes, four banks, peak scan, road test, clock gate

SRAMs, clock gates, clock multiplexers, synchronizers and pads are instantiated only through the wrappers ``sram_2p_512x32``, ``sram_1p_512x64``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``, ``pad_in``, ``pad_out`` and ``pad_supply``.

Hit time and z
--------------

The hit time merges the coarse count and the fine delay-line code into one number, ``time = coarse * 16 + fine``, as the time-to-digital converter reference does (Design of a Time-to-Digital Conversion Circuit Based on PLD, the sections on the ring delay line and the merged count).
Its step is 2.5 ns, the same as that of t0, which is found to 1/16 of a 40 ns sample.
The event store keeps the merged time, because a t0 may arrive after the hits of its event, and z is computed on the read path (Interface, Frames, windows and events).

Hough transform
---------------

Angle bin ``a`` (0 to 127) covers 0 to 180 degrees in steps of 1.40625 degrees, which is phase ``a`` of a circle of 256 steps.
With ``x' = x - 128`` and ``y' = y - 128``, the radius bin of a hit at angle a is

* ``r = x' * COS(a) + y' * SIN(a)`` (signed)
* ``rb = (r >>> 8) + 128``, clamped to 0 to 255

The coefficients come from one quarter-wave table of 65 entries, ``T[k] = round(256 / sqrt(2) * sin(k * pi / 128))`` for k = 0 to 64, with the quadrant folded out of the two top bits of the phase, as in the motor control reference (Design of an FPGA-Based AC Motor Control IP Soft Core, the section on optimizing the sine table).
The factor ``1 / sqrt(2)`` makes 256 radius bins cover the image diagonal.

.. list-table::
   :header-rows: 1

   * - Phase p (0 to 255), quadrant ``q = p[7:6]``, ``i = p[5:0]``
     - SIN(p)
   * - q = 0
     - T[i]
   * - q = 1
     - T[64 - i]
   * - q = 2
     - -T[i]
   * - q = 3
     - -T[64 - i]

``COS(p) = SIN((p + 64) mod 256)``.

T = 0, 4, 9, 13, 18, 22, 27, 31, 35, 40, 44, 48, 53, 57, 61, 65, 69, 73, 77, 81, 85, 89, 93, 97, 101, 104, 108, 111, 115, 118, 122, 125, 128, 131, 134, 137, 140, 143, 145, 148, 151, 153, 155, 158, 160, 162, 164, 165, 167, 169, 170, 172, 173, 174, 176, 177, 178, 178, 179, 180, 180, 181, 181, 181, 181.

The position of a hit along a road at angle a is ``s = (y' * COS(a) - x' * SIN(a)) >>> 8`` (signed).

Track engine
------------

Partition p owns angle bins 32p to 32p + 31, with 256 radius bins each, as 8-bit votes in four two-port 512x32 banks.
The partition number is the strap input ``part_id``, so all four instances share one netlist.

Vote lanes
~~~~~~~~~~

The sizing parameter ``VOTE_LANES`` is 4.
Lane l owns bank l and the eight angle bins ``32p + 8l + s`` for the steps s = 0 to 7.
A hit is voted in eight cycles, step s in cycle s, in every lane at once, so a partition takes a new hit every 8 cycles.
A bank word holds the votes of four adjacent steps at one radius bin: address ``{s[2], rb}``, byte ``s[1:0]`` (byte b in bits 8b + 7 to 8b).

Every operation is a read-modify-write of one byte. Port A reads at edge n, and port B writes the word at edge n + 1 with ``B_BM`` selecting the byte.
Between them lie the forwarding select, the increment and the write data:

* All four bytes of the source word are incremented (vote) or decremented (un-vote) in parallel, saturating at 255 and 0. ``B_BM`` is registered and selects the byte.
* When the address read at edge n is the one written at edge n, ``DOUT`` is stale, since the two-port macro has no collision handling. The source is then the forwarded word: the word as stored after that write, which is the new byte where the previous mask was set and the previous source word elsewhere.
* The forwarded word and the forwarding select are registers, and the forwarded word is incremented from registers, so the last gate before ``B_DIN`` is one multiplexer with a registered select, and ``DOUT`` passes only one incrementer.
* Consecutive operations on a bank are of one kind, since the controller leaves at least 4 idle cycles between phases.

The budget at the slow corner is 8.51 ns less 0.256 ns of uncertainty and 6.89 ns of access time (6.56 ns plus 5% derate), plus about 0.6 ns of negative ``B_DIN`` setup, so about 1.9 ns remain for the incrementer, the multiplexer and the wires.
Hold delay for ``B_DIN`` (about 1.0 ns of hold at the slow corner) goes on the select and forwarded inputs of the multiplexer, never after it.
Each lane's read-modify-write logic is placed as a strip along its bank's pin edge.

Radius pipeline
~~~~~~~~~~~~~~~

The hit input registers capture the hit at edge 1 on the ungated clock.
Stage 1 (edge 2, the first gated edge after a wake) registers x', y', SIN and COS of step s for each lane.
Stage 2 (edge 3) registers the bank address ``{s[2], rb}`` and the byte mask.
The bank read is at edge 4.

Peak pass, clear and road test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The peak pass reads all four banks at once, 512 addresses in 512 cycles, 16 bins a cycle, through a pipelined maximum tree keyed on (votes, lowest angle, lowest radius), and then raises ``peak_valid`` for one cycle with the partition's peak.
The clear pass writes zeros through port B in 512 cycles. It runs after every event (on the controller's command) and by itself after every partition reset, so the banks are clear whenever the partition is idle.
For the road test, the partition that owns the road's angle (``road_angle[6:5] == part_id``) computes rb at the road angle for each test hit and raises ``mark_valid`` with ``mark_index`` when ``|rb - road_radius| <= cfg_road_width``.
Un-votes are ordinary operations with the decrement.

Clock gate and wake
~~~~~~~~~~~~~~~~~~~

Each partition gates its own clock with one ``clock_gate`` at its clock port. Its enable is the run input register OR the partition's busy state.
The run, hit, command, road and configuration input registers and the reset synchronizer are on the ungated clock, so the first hit is already captured when the gated clock starts.
The gate's latch is the second stage after the run input register, so edge 2 is the first gated edge and the first bank read is at edge 4 (Interface, Track engine wake).
A partition is busy from a command or hit until its pipeline is empty, and during the clear after reset.
``idle`` is high when the partition is out of reset, not busy, and has no hit or command pending. It falls at the edge of the first bank read of a vote.

Iteration and peak exchange
---------------------------

For each event the iteration controller runs the vote phase and then up to eight rounds of peak pass, peak exchange, road test, un-vote and track record.

1. It waits for a ready event from the event builder and for every partition that takes part to be idle, samples PART_MASK, and raises ``run`` for the partitions that take part with the first vote hit.
2. Vote phase: every hit of the event, in store order, is broadcast with ``hit_op`` vote, one every ``32 / VOTE_LANES`` cycles.
3. Peak pass: after the last vote has left the lanes, the controller sends the peak pass command and waits for ``peak_valid`` of every partition that takes part.
4. Peak exchange, exactly five cycles as registered stages with no multicycle path:

   .. list-table::
      :header-rows: 1

      * - Cycle
        - Register
        - Place
      * - 1
        - peak capture, one per partition
        - spine, beside each partition's ports
      * - 2
        - pair compare (0 with 1, 2 with 3)
        - spine centre
      * - 3
        - global peak and threshold test
        - spine centre
      * - 4
        - road broadcast
        - spine, beside each partition's ports
      * - 5
        - road registers
        - inside each partition

   If the global peak has fewer votes than PEAK_THRESHOLD the event ends.
5. Road test: every hit that no earlier track used is broadcast with ``hit_op`` test, one a cycle. Marked hits are set in the 512-bit used-hit register and in a 512-bit register of this round's marks. If the round marks no new hit the event ends without a track.
6. Un-vote: every hit marked in this round is read again and broadcast with ``hit_op`` un-vote, one every ``32 / VOTE_LANES`` cycles, and its s (at the road's angle) and z are added to the line sums n, sum s, sum z, sum s squared and sum s times z.
7. The track record is queued. After eight tracks the event ends.

At the end of an event the controller queues the event record, sends the clear command, lowers ``run``, and hands the store half back once the clear has started.
A reset of partition p during an event in which p takes part makes the controller stop issuing, finish the record with the flag aborted, and wait until every partition is idle again, so the event is ended and sent flagged aborted.
An event in which p takes no part goes on and is exact, and so does one whose last round has already ended.
A core reset clears the controller, so the tracks already sent stand and no event record follows.
An event with no hits gives its event record at once, without waking the partitions.

Events and pairing
------------------

Frames and windows are numbered from 0 after a link reset, in 16 bits wherever they are compared.
Each receiver's frame-open state (``in_frame`` of the camera side, ``in_window`` of the PMT side) rises only for a frame or window that the receiver takes.
Both are synchronized to core_clk, and the event builder pairs their rises within 64 cycles into triggers, each with its frame number, window number or both.
The core synchronizers of the cam_frame and pmt_frame pins serve only the release of the link reset.
Up to 16 closed triggers wait for the event store, the one whose frame is being filled among them.
Every rise of a frame or window state belongs to exactly one trigger, in order, so the queue keeps only whether each trigger has a frame and a window, and the head's frame and window numbers are the counts of the frames and windows of the triggers taken before it.
The builder fills the free store half with the hits of the oldest trigger's frame, takes the t0 of its window from the t0 queue, and offers the half to the controller.
An end mark carries its frame's 16-bit number. An end mark that finds the FIFO full waits on the camera side and enters at the first cycle with room, a later frame's end replaces it, and no hit enters while one waits, so a hit is always of the last entry's frame or the next one and carries only the low bit of its number. The builder decodes each entry's number from the last entry's.
An entry with a later frame number ends the frame early (end_lost). An entry whose frame is before the head's belongs to a trigger whose record has been given, and it is discarded as soon as it reaches the FIFO's head, whether or not a frame is being filled.
A frame also ends, flagged end_lost, once the camera side's frame-open state has fallen in the core (about four core cycles after the receiver's last frame sample) and the hit FIFO holds no more entries of it.
Whether the frame had words left over is a level that the camera side holds from the frame's end to the next frame's end. It is synchronized beside the frame-open state and read two cycles after that state falls, which counts the frame in PARTIAL_HITS.
Every window ends exactly once in the core, where none is dropped, so a t0 slot takes the count of windows ended as its window's number. The first window that a record still waits for is that of the half in its t0 stage, or else the head's, and a t0 of an earlier window leaves its slot as soon as its search has finished, whatever the store's state.
A trigger that closes while 16 wait keeps its place in trigger order without its data (Interface, Frames, windows and events). The pairing counts such triggers behind the queue, with the frames and windows among them, and while the count is not zero every trigger that closes joins it, because a trigger queued then would overtake them. Their frames and windows are the numbers from the first after the queued triggers' up to the count of the frames and windows of every closed trigger, and the pairing gives the builder both ends of that range. An entry of a frame in the range is discarded as soon as it reaches the FIFO's head, and a t0 of a window in it as soon as its search has finished, whatever the store's state and from the cycle its trigger joins the count; neither is ever stored. The head's numbers pass over those frames and windows once the last such trigger is taken. So none of them costs a later event its hits or its t0, whether the last records in place are still to come or the chip is idle.
The count holds 16,383 triggers. An event takes at most about 18,000 cycles with the clear that follows it (512 votes at 8 cycles, eight rounds of a 512-cycle peak scan, a road test of up to 512 cycles and two drains, and up to 512 un-votes at 8 cycles in all), and the 16 queued triggers and both halves hold at most 18 such events, 2.8 ms at 8.51 ns. A trigger starts with a rise that finds no open trigger of the other link to pair with, and such starts are at least about 210 ns apart (20 ns high and 200 ns low on each link, less a cycle of synchronizer spread), so at most about 13,100 triggers close in that time. The 16-bit numbers order frames and windows up to 32,767 apart, more than the count and the queue hold.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
     - Insertion, skew
   * - core_clk
     - pad at the southwest corner
     - 8.51 ns
     - core logic, 19 SRAMs, partitions
     - 5.9 ns or less to every partition flop and macro. 0.6 ns within a partition, 0.8 ns across the domain
   * - cam_clk
     - west pad
     - 10 ns, stops between frames
     - camera capture and FIFO write side
     - 3.5 ns, 0.5 ns
   * - pmt_clk
     - south pad
     - 20 ns DDR, stops during recalibration
     - PMT capture and FIFO write side
     - 3.5 ns, 0.5 ns
   * - spi_clk
     - north pad
     - 100 ns
     - SPI shift logic
     - none
   * - out_clk
     - core_clk divided by 2, forwarded on an east pad
     - 17.02 ns
     - output FIFO read side and output registers
     - none

Setup uncertainty is 3% of each period and hold uncertainty 50 ps.
The modes are ``func`` and ``shift``. In ``shift`` the core_clk pad carries a 25 MHz shift clock, ``test_mode`` and ``scan_en`` are high, every other domain takes the core_clk pad through its ``clock_mux``, the partition gates pass the clock through their test enable, and the shift constraints define no clock but core_clk.

The output registers are clocked by the divided clock itself, on its falling edge, so the data change half an out_clk period before the receiver's rising edge.
Timing then sees 8.51 ns for setup and 7.5 ns of hold margin with no exception.
The east outputs use 16 mA pads for data and clock alike, so that their delays track.

Resets
------

A crossing is reset from both of its sides. The hit FIFO and the sample-pair FIFO take the link reset, and the SPI handshake takes rst_n, each released on each side through that side's own ``reset_sync``, so a reset of one side alone cannot leave a stale pointer or toggle on the other.
The SPI bit counter is cleared while ``spi_cs_n`` is high, so the SPI logic needs no spi_clk edge to leave reset. Mode 0 gives half a period between ``spi_cs_n`` falling and the first rising edge, which is timed as recovery.
In ``shift`` mode every domain and partition reset is taken from the rst_n pin through a multiplexer at the ``reset_sync`` output, and the reset counters are held off by ``test_mode``, so shifting a pattern through a synchronizer or a register bit never resets a chain.

Reset assertion
---------------

A reset is released through synchronizers and timed as recovery and removal, but it is asserted asynchronously: a clear or preset changes a register at once, and the change runs on through the logic behind it like any launched value.
Where it ends at a register that the same reset holds, it does nothing.
Where it ends at a register that the reset does not hold, or at a pin, it must arrive in time for the promise that register keeps.

Numbers
~~~~~~~

The start of a reset is the edge that asserts it: the rising core_clk edge of its RESET_CONTROL counter, the edge that sets ``link_reset_held``, and for rst_n the fall of the pin.
Each number below is the latest time after that start by which the clear must reach the register that keeps the promise, less that register's setup, and where it says so the earliest, after its hold.

.. list-table::
   :header-rows: 1

   * - Reset and promise (Interface specification)
     - Register or pin
     - Number, 117.5 MHz grade
     - Number, 130 MHz grade
   * - core reset: out_valid is low from the next falling edge of out_clk (Output link)
     - ``u_out.out_valid``
     - next falling edge of out_clk: one core_clk period, 8.51 ns, after a start at which out_clk rises (two periods after one at which it falls)
     - 7.692 ns (15.384 ns)
   * - core reset: a word due at a start at which out_clk falls is sent whole (Output link)
     - ``u_out.out_valid``, ``u_out.out_data``
     - not before the registers' hold after the falling edge of out_clk at the start
     - the same
   * - cam and pmt resets: the event in the engines is finished and sent (Resets)
     - the engines' registers that read the link: ``u_iter``, the read side of ``u_event``
     - the next core_clk edge: 8.51 ns
     - 7.692 ns
   * - any reset: counters and the register file keep their counts and read data (Register map, Resets)
     - ``u_spi`` counters and read data
     - the next core_clk edge: 8.51 ns
     - 7.692 ns
   * - partition reset: the chip keeps the exchange, idle and marks of the other partitions
     - ``u_iter`` registers that read a partition
     - the next core_clk edge: 8.51 ns
     - 7.692 ns
   * - rst_n: out_valid is low (Resets)
     - pins out_valid and out_data
     - one out_clk period after the fall of rst_n at its pin: 17.02 ns
     - 15.384 ns
   * - spi_cs_n rising: the transfer ends whole (SPI)
     - the SPI slave's ``intact``, ``complete``, ``read_request``, ``read_address``
     - their next capturing edge, by the functional constraints
     - the same

Every register of the first five rows is timed by its clocks in the functional constraints: the next capturing edge after the start is the setup number and the edge at the start the hold number, so the run needs no constraint of its own for them.
The pins of the rst_n row carry their number in the run's table.
The run reads the functional constraints with propagated clocks, their uncertainties and derates, and each corner's parasitics extracted from the final layout, as sign-off does; the constraints' own exceptions apply, among them rst_n's bound of one core period into the registers that rst_n does not hold.

The run
~~~~~~~

An own timing run (scripts/reset_assert.tcl, judged by scripts/check_reset_assert.py against the table sdc/reset_assertion.toml) times each grade's routed chip flat across the partitions, in functional mode, at the slow and fast corners, with the timer's clear and preset arcs on.
The layout's timer has no such arcs, so the run is made in the open timer (tools/).

* Sources are the startpoints of every path into a live clear or preset pin: the rst_n and spi_cs_n pins, the RESET_CONTROL counters and ``link_reset_held``.
  The last stage of a reset synchronizer is no source: its data input is its first stage, which the same source clears, so it falls only through its clear. The run checks that shape on the netlist for each one it sets aside.
* For each source the run asserts its value and follows it through the netlist: logic by its functions, a register by its clear or preset, until nothing changes. The registers whose clear or preset it reaches are the ones it holds.
  It also notes the register sources that take their asserting value at the next edge, so that the core reset is seen to assert the link reset one edge later.
* Every path from a source through an asserted clear or preset arc is reported at its endpoint, at setup and hold, with the endpoint's kind: held, held from the next edge, a register held by another reset, a register with no reset, a clock gate (with its registers held or not), an SRAM pin, or a pin.
* A held endpoint is no path of the run. Every other one is timed against its number, excepted by a row of the table with its reason, or listed as a miss with its best figure and cause. A path with none of these, a report that is missing or cut short, or a line that the check does not understand fails the run, and so does a listed miss that passes.

The exceptions, each with its reason in the table:

* held from the next edge by a reset that the source asserts at that edge;
* a clock gate whose registers the source holds, which the run shows by following the gated clock;
* a register with no reset: nothing the specification keeps through a reset, and the random-start runs start such registers from random values;
* the clock gate of a FIFO entry, whose pointers the same reset clears;
* an SRAM pin under rst_n, the core reset or a partition reset, none of which keeps SRAM contents;
* the setup of out_data and out_last under the core reset: they are read only with out_valid high, and out_valid is low at that edge when its own path is in time; its hold is timed;
* the scan data and enable pins, which the functional mode's case analysis holds;
* spi_miso after spi_cs_n rises, when the master no longer reads it.

Fixes at the cause
~~~~~~~~~~~~~~~~~~

Four promises rest on changes to the RTL: the engines' take of an offer under the cam and pmt resets (engine_offer), out_valid under the core reset (released_link_valid), HITS_DROPPED under the link reset (drop_counter), and no out_clk edge forced by rst_n (Design review, A1).
They are part of the RTL, beside the SPI reset fix, and the product otb_chip and the 130 MHz grade's otb_chip_130 are both synthesized and laid out from it.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30

   * - Point
     - RTL change
     - Promise restored
   * - engine_offer
     - The halves' states (``half_state``, ``t0_half``, ``offer_half``) leave the link reset's asynchronous clear. The core reset clears them at once, and ``link_reset_held`` clears them at the next core_clk edge. No offer is made while ``link_reset_held`` stands.
     - Interface specification, Resets (cam and pmt): an event that the engines take up to the edge that sets ``link_reset_held`` is taken whole and stays theirs until it is sent, and every other event is discarded. No half stays taken and no event is taken in part.
   * - released_link_valid
     - The output registers see the FIFO empty while the link's copy of the core reset's request (``link_request``) stands. The copy takes the RESET_CONTROL counter's next value at the core_clk edges where out_clk rises and holds at the others, so at every edge that clocks the output registers it equals the request and does not change. The read pointer, which the reset's clear holds, keeps the FIFO's own compare.
     - Interface specification, Output link: out_valid is low from the next falling edge of out_clk after the reset starts, the word on the pins finishes its cycle, and no other word starts.
   * - drop_counter
     - HITS_DROPPED adds a frame's drop count only while ``link_reset_held`` is low.
     - Interface specification, Where requests meet: a drop count whose end mark was taken before the edge that sets ``link_reset_held`` is added at that edge, and one taken later is discarded, so HITS_DROPPED never holds a sum that the clear cut.
   * - A1
     - The out_clk divider is reset low.
     - Interface specification, Resets: rst_n forces no rising edge on out_clk. A high out_clk falls at once, out_clk stays low during rst_n, and its first edge after the release is a rising one, at which out_valid is low.

The candidate for engine_offer, to qualify the offer that the engines take with ``link_reset_held``, was tried alone in the development runs of release 1.7's reset assertion ECO (eco2-dev-1 and eco2-dev-2): the link reset's clear of ``offer_half`` still reached the engines' state registers through the offered event's hit count, whose compare the take gates only several gates later, and the timer cannot show that path false (-0.94 ns).
With the states cleared synchronously, no clear of the link reset reaches the offer at all.
The qualification stays as well (Design review, B1): the states clear one edge after ``link_reset_held`` rises, and without it idle engines could take a ready half at that edge, after the reset had started.

Release 1.7 made these changes as a metal-only ECO on the chip's spare cells, and its runs record gives the spares it claimed (runs record, Reset assertion ECO (release 1.7)).

The fix for A1 leaves one race that no fix at the divider removes (Design review, B3).
rst_n is asynchronous, so when it falls within the divider's clear delay before a core_clk edge at which out_clk rises, that edge can still reach the out_clk pin, as a high pulse cut short by the clear, while out_valid and out_data clear.
The window is the receiver's 1.0 ns of hold plus the divider's delay from its clock to the out_clk pin, less the difference between rst_n's paths to the divider's clear and to the output pins.
A receiver keeps clear of it by discarding every word that it samples at or after its own fall of rst_n.

The run with masks
^^^^^^^^^^^^^^^^^^

The drop count and the link's output registers are held by a gate whose other input is the source itself or its companion: ``link_reset_held`` for the drop count, and ``link_request`` for the output registers.
Their clear paths are false at setup, since the gate's output settles when the source's own path through it does, and that path is timed by the functional constraints.
The run shows this with masks: for a register source, every input of a standard logic cell that the source alone drives to a known value while it asserts, and that does not lead to one of its clears, is held at that value at setup.
A path through a gate so held is no path, and a register whose data input the masks hold is reported as held by them, which the exception of out_data and out_last under the core reset accepts in place of out_valid's own path.
Hold at the start edge is timed without masks, and so is every port source, whose own paths the functional constraints do not time.
A register that takes the source's next value at every edge that captures a path from the source holds the source's value at those edges, so the run takes it as the source's companion and masks its loads as the source's.
The table names each companion with its reason, and a companion that no row names fails the check. ``link_request`` is the core reset counter's companion, and the own check link-request-check asserts in a testbench that it equals the counter's output, and does not change, at every edge where out_clk falls.
A run with the masks off (RESET_BAD_NO_MASKS) must fail on the product.

The 130 MHz grade
^^^^^^^^^^^^^^^^^

The grade's chip is built from the same RTL as the released grade's.
out_valid's clear path is false at setup, so the link's read side has no delayed clock, and out_valid's same-edge hold is repaired on its data as in the released grade.
In both grades the paths that are still timed through the core and link resets' trees take reset lines. After detailed placement a line of strong buffers is built from the driver of a reset tree's root, and the clear pins of the registers that end such paths move from the tree to the line's end, so the tree's depth no longer counts for them. The lines are kept from later repair and are legalized with every other cell held where it stands.
Lines serve the engines' state, the link's truncation and partial-hit count pulses and the event store's write registers in both grades, and in the 130 MHz grade the pairing's unpaired pulse and the loads of ``link_reset_held`` that lie more than 200 um from it.
In the 130 MHz grade each line starts at its root, and a buffer at the root takes the tree's other loads so that the root's net can be held from repair, because the repair after the clock tree otherwise hangs the lines behind the tree's own buffers. The grade's partial-hit pulse register is pulled toward PARTIAL_HITS before its line is built.
In shift mode the SPI registers take core_clk through their multiplexer's test input from the foot of the spine, ahead of the own tree, so in both grades six buffers in front of that input keep the port skew of shift mode within 1.2 ns (0.546 ns on the product's layout of release 1.12 and 0.459 ns on the grade's, chip-signoff-20 and chip130-signoff-9).
The grade must pass the run with no listed miss and its own clock check with core_clk skew of 0.8 ns or less at both corners.

On the released layouts both grades pass the run with no listed miss (rst-r22-1 on the product, rst-130-r22-1 on the grade, final-1.12). The grade's core_clk skew is 0.671 ns at the slow corner and 0.272 ns at the fast one (own clock check of final-1.12), within its 0.8 ns; release 1.10's layout had 1.149 ns.

Floorplan
---------

The die is square, with a ring of 80 um by 180 um pads, 70 um bond pads and corner cells, and core and I/O supply pad pairs on every side.
Inside the ring the chip's own region is a south band and a central spine.
The four partitions sit north of the south band, two on each side of the spine, with a plain channel of 40 um or less between the two of each column.
Partitions 0 and 2 are placed R0 west of the spine, and partitions 1 and 3 mirrored (MY) east of it, so that every partition's ports face the spine.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - south band
     - SRAM row along the core edge (PMT window, two store halves, pins facing north), camera capture and hit FIFO at the southwest corner, PMT capture at the south pads, event builder, used-hit register, register file, output link at the southeast corner
   * - spine
     - peak exchange, hit broadcast and road registers, round control and line sums beside the lower partitions and at the foot, clock H. North of the lower partitions the spine is a routing channel for the northern partitions' nets
   * - partition
     - the four banks in one column along the outer edge, in two pairs whose pin edges face a lane channel (bank 0 R0 above bank 1 MX, bank 2 R0 above bank 3 MX), each lane's read-modify-write logic in its pair's channel, a logic band along the spine edge with the ports

Partitions route signals on Metal1 to Metal5 and build their grid on TopMetal1 with pins there.
The chip routes signals on Metal1 to Metal5 as well, and adds TopMetal2 for its grid, which joins the partitions' TopMetal1 pins.
Metal5 straps cross the SRAMs' Metal4 supply pins.
The core's supply ring has a VDD and a VSS line of 12 um on each side, TopMetal2 on the north and south sides and TopMetal1 on the east and west, 5.0 um apart, since the SG13G2 layout rules (TopMetal2, TM2.bR) ask that space beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um; the ring ends 33 um beyond the core, inside the 40 um gap to the pads.
The static drop limit of 3% per rail is shared as 1.5% in the chip (pads to partition pins and chip cells) and 1.5% in each partition (pins to cells).
The sizes are derived in Floorplan sizes, from the first synthesis.

Floorplan sizes
~~~~~~~~~~~~~~~

Utilization is the area of the synthesized cells, every flip-flop counted at its scan twin's area, and of the SRAMs, over the area given to them: a partition's core, and for the chip the core less the four partition outlines.
Both start at 52%, from the synthesis of the frozen RTL and the macros' LEF outlines.
The project's floorplan check measures both from the synthesized netlist and the placed layout, and holds each within one point of 52%.

A partition's content is 86% banks, and every signal pin of a bank lies on its south edge.
The banks therefore stand in one column along the outer edge, in two pairs that face each other across a lane channel, and the logic band along the spine edge takes the ports and the shared logic.
The column fixes the core height, and the utilization gives the width.
The lane channel is chosen so that two partitions and the spine fit the chip's core, which is sized by area, with the spine close to the width the iteration controller's logic between the partitions needs.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - partition banks
     - 4 x 685.49 um x 219.77 um
     - 602,601 um2
   * - partition cells
     - 6,650 logic cells, flip-flops at scan size
     - 101,369 um2
   * - partition core height
     - 4 banks, two 74 um lane channels and a 10 um gap between the pairs, on the row grid
     - 1039.50 um (275 rows)
   * - partition core width
     - (602,601 + 101,369) um2 / 0.52 / 1039.50 um, on the site grid
     - 1302.24 um
   * - partition outline
     - core and its margins (4.80 um, 3.78 um)
     - 1311.84 um x 1047.06 um
   * - partition outline area
     - width x height
     - 1,373,575 um2
   * - chip's own content
     - 562,259 um2 of cells (flip-flops at scan size) and 450,855 um2 of SRAM
     - 1,013,114 um2
   * - chip core
     - square holding the own content at 52% and the four partition outlines, on the site and row grids
     - 2728.32 um x 2729.16 um
   * - spine
     - core width less two partitions
     - 104.64 um
   * - channel between the partitions of a column
     - three rows
     - 11.34 um
   * - south band height
     - core height less two partitions and the channel
     - 623.70 um
   * - chip die
     - core on the row and site grids, 40 um ring gap, 180 um pads, 70 um bond pads and 70 um seal ring on each side, rounded up to the micrometre (3452.04 um)
     - 3453 um x 3453 um
   * - chip die area
     - width x height
     - 11,923,209 um2
   * - chip's own region
     - core less the four partition outlines
     - 1,951,721 um2 (51.9%)

The partitions stand on the west, east and north core edges, so the own region holds no cell-free margin, and the pad nets reach the south band through the 40 um gap between the ring and the core.
Only the three-row channels between the partitions of a column hold no cells.
The die is frozen at this size. The floorplan of both grades takes the 3453 um outline as it stands and makes the core the largest that it holds with the ring, so the own region's start follows from the netlist: 52.7% in both grades (runs record, RTL fault of release 1.10, Layouts).

The iteration controller but its used-hit register is about 119,000 um2 of the own content, so a spine of about 105 um would start near 52% if that logic were held there.
A fence that holds it there overflows global routing where the spine meets the south band: 2,657 nets cross that edge, against 436 vertical tracks (Metal2 and Metal4 at 0.48 um) before the global router's adjustments, because the controller exchanges its used-hit register's select and update nets and the event builder's hit and track words with the band.
The placer is therefore left free, and it keeps much of the controller's logic next to the south band: the spine starts near 28% and the south band near 55%, as the floorplan check reports them (runs record, otb_chip placement).
The partitions' ports and the hit broadcast still sit in the spine, and the named paths of the placement and global-route reports keep more than 2 ns of setup slack on them.
The timing-driven placer can also pull the hit select's registers into the spine beside the northern partitions' ports. Some 770 nets then cross the spine at the lower partitions' top edge, where it offers about 450 tracks, and global routing fails there.
A soft placement blockage therefore covers the spine north of the lower partitions: global placement leaves it empty, and legalization and repair may still use it. The northern partitions' port registers stand south of it, which the setup slack of the port paths allows.
The SRAM row starts 280 um from the west core edge (camera corner), with 24 um between the macros, which leaves 145 um for the output link at the east edge.
The upper partition of each column is u_track2 (west) and u_track3 (east).

Spare cells
~~~~~~~~~~~

Each level carries spare cells in its base layout, so that a late logic fix needs new wiring only, and so only the metal and via masks.
The spares are added in layout and are not part of the RTL: they hold no state of the design and drive nothing until a fix claims them.
They stay out of the cell counts that are set against the planned sizes and out of the 52% starting utilization, and the floorplan check reports their share beside it.

.. list-table:: One spare group
   :header-rows: 1

   * - Cells
     - Type
     - For
   * - 2
     - ``sg13g2_sdfrbpq_1``
     - a register with asynchronous reset (the scan flop with reset, scan pins held inactive)
   * - 2, 2, 2
     - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - inversions and any two-input function
   * - 2
     - ``sg13g2_nor3_1``
     - a zero test of a counter (a six-bit test in one group)
   * - 1, 1
     - ``sg13g2_a21o_1``, ``sg13g2_o21ai_1``
     - the and-or and the or-and (inverting) gate, a hold or set term
   * - 1, 1, 2
     - ``sg13g2_or2_1``, ``sg13g2_and2_1``, ``sg13g2_mux2_1``
     - qualifying an enable or a next state, a select or a load enable
   * - 1, 1
     - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - a timing repair on a long or heavily loaded net, or a tap on a weak driver
   * - 6
     - ``sg13g2_tielo``
     - the ties of the group's 44 inputs, eight inputs a tie cell at most
   * - 1
     - ``sg13g2_tiehi``
     - a constant 1 for a fix, such as the reset pin of a claimed flop that needs none

A group is 18 spare cells of 284.9 um2 and seven tie cells of 50.8 um2.
The SPI reset fix of release 1.2 (a mark of an uncut transfer that the rst_n pin clears, which gates the completion flag; see the interface's reset section), now part of the RTL, needed a flop with asynchronous reset, two nor3, an a21o, an or2 and an and2, so it fit one group.
The kit has no non-inverting or-and gate, so ``sg13g2_o21ai_1`` with a spare inverter stands in for it.
A group builds a fix of a few bits: two load enables or selects, one six-bit zero test, or one added register stage.
A wider datapath fix, or one on the read-modify-write path of a vote lane (about 1.9 ns of budget at the slow corner), needs a placement ECO.

Electrical state.
Every spare input, the flops' D, SCD, SCE, CLK and RESET_B included, is on the net of one of the group's tie-low cells, at most eight inputs a tie cell, which is the library's default fanout limit (the tie cells give no capacitance limit of their own, so the default 0.3 pF applies, against about 25 fF of pins and short wires).
Outputs are left open, the tie-high cell's included. With CLK and RESET_B tied low, a spare flop holds 0, is no sink of any clock tree and no load of any reset tree, and with SCE low it is outside the scan chains, as is a claimed flop.
Every spare and its tie cells and nets are marked dont_touch where they are made, so that no later stage removes, resizes or buffers them.

Names.
The partition's spares are ``te_spare_gNN_TYPE_K`` and the chip's ``chip_spare_gNN_TYPE_K``, with the tie cells ``te_spare_gNN_tie_K`` and ``te_spare_gNN_high_0`` (``chip_spare_`` at the chip), so that an ECO and the checks find them by that prefix.
A claimed spare keeps its name.

Spacing.
At the slow corner an x1 spare with a single output stage (inverter, and, or, and-or, mux, flop) reaches 1.0 ns of output transition, 40% of the library's 2.5 ns limit and an eighth of the core clock period, on about 890 um of wire at the average signal capacitance of 0.173 fF/um.
That is the longest wire a fix may add without a new repair.
A fix runs out to a group and back, so every point of a level's standard cell rows lies within 440 um (Manhattan) of a group.
The stacked gates (nor3 about 270 um, o21ai 355 um, nor2 430 um, nand2 610 um to the same transition) drive only inside their group, into a gate with a single output stage, as the nor3 pair of the SPI fix feeds its a21o.
The leg out to a group also loads the tapped net's driver with up to 440 um of wire (76 fF). Where that driver is a stacked gate, the fix taps it through the group's buffer.

Placement.
A script places the groups after global placement, from the level's rows, macros and placement blockages found by query, on row samples 40 um apart.
First one group goes to the row sample nearest the centre of the registers of each unit that a fix is likely to touch.
Groups are then added where they reach the open sample farthest from every group, at the place that reaches most open samples, until no sample is open. Two such groups that one place can stand for are merged, and a group that others make redundant is dropped.
Where that gives fewer spares than 1% of the level's cells, further groups go to the sample farthest from every group.
The units are, at the chip, the SPI and register block (``u_spi``), the iteration controller (``u_iter``), the event builder (``u_event``), both receivers (``u_hit``, ``u_pmt``) and the output link (``u_out``), whose banks' clock gates a late fix to an enable would touch, and in the partition the read-modify-write logic of the lanes in each lane channel (``g_bank[0]`` and ``g_bank[1]``, ``g_bank[2]`` and ``g_bank[3]``) and the peak scan (``u_peak``).
A group's cells are put at its centre and legalized with the rest. Where the rows around a centre are full, as beside the camera pads, legalization can push them a hundred microns and more away, so at the chip the reach is judged again from where the groups landed, and a group goes to the farthest sample still out of reach until none is left.
The south band starts near 55% density; a group adds about 336 um2, and the band's global route stays free of overflow.

Count.
The count follows from the spacing and the 1% floor, and the floorplan check reports it against each level's logic cells.
The partition takes 9 groups, 162 spares or 2.4% of its 6,637 logic cells, because both ends of its lane channels, 690 um long, need a group of their own. That is above the 2% that a spare plan is usually given.
The chip takes 21 groups, 378 spares or 1.3% of its 28,542 logic cells: 18 groups for the units and the reach, one for the 1% floor, and two more where the groups had landed (floorplan checks of final-1.3).

Claiming a spare.
A metal-only ECO disconnects the inputs it needs from their tie net and connects them to its signals, and connects the output; no cell is added, removed, moved, resized or swapped, fill and tie cells included, and only wires and vias from Metal1 up change.
A tie net left without loads is removed, and its tie cell stays with an open output.
Each fix claims the nearest free spare that does its function: an AND2, an A21O with B1 tied low or a MUX2 with A0 tied low where a gate must AND a net with a side input.
A far side input is taken from a spare buffer beside its driver, so that the source's own loads keep their delay.
An inverting type may stand in for a missing one with a spare inverter from the same group.
The metal fill is drawn again over the changed wiring, and the fill below Metal1 stays as in the base.

Power
-----

Power is judged at the typical corner (1.20 V, 25 C) on the testbench run ``workload``, a window of 418,376.555 ns in which core_clk, cam_clk and pmt_clk run throughout, out_clk for 99.97% and spi_clk for 9.94% of the time.
The chip's figure is its own cells plus each partition at the power of the partition's own run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - chip with four partitions
     - 90.0 mW
   * - chip clock network (clock cells outside the partitions, gates included)
     - 11.3 mW
   * - partition
     - 14.08 mW

Where the power goes
~~~~~~~~~~~~~~~~~~~~

In release 1.2 the chip drew 99.94 mW (run record Power, run power-1 on final-1.2).
The four partitions took 56.31 mW, 9.38 mW each of it in their SRAM accesses.
The chip's own flip-flops took 21.81 mW, about 4.1 uW a flop, because every chip flop was clocked on every edge of its clock.
Its clock network took 14.82 mW, of which 11.56 mW was core_clk's own tree, and the out_clk pad 6.02 mW.
Logic, SRAMs, hold buffers and leakage took under 1 mW together.

Measures
~~~~~~~~

Register banks that load on an enable are clocked through clock gates, and the chip's own clock trees are built through the gates and with smaller leaf drivers.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Gates
     - Gate enable
     - Clock
     - Power in 1.2
   * - hit FIFO entries (``u_hit.u_fifo``)
     - 848
     - 16, one an entry
     - a write to the entry
     - cam_clk
     - 2.98 mW
   * - used-hit and round-mark bits (``u_iter.u_select``)
     - 1,024
     - 32, one for each group of 32 bits of each register
     - the init, or the round clear, or a mark into the group
     - core_clk
     - 4.88 mW
   * - output FIFO entries (``u_out``)
     - 512
     - 32, one an entry
     - a write to the entry
     - core_clk
     - 2.11 mW

The gates are ``clock_gate`` instances in the RTL, with ``scan_en`` on their test enable, so that they are open while a pattern is shifted and follow their enables in capture, where scan tests the enable logic.
A gate's enable is the OR of every load condition of its flops, and every flop keeps its own load condition behind the gate, as in release 1.2.
So the bank's function does not rest on the gate: a gate found faulty can be opened by a metal-only fix (its enable tied high to a spare tie cell) without a change of function, and the area, and with it the starting utilization of the unchanged outline, stays as it was.
A stuck-at-0 fault on an enable is then found by scan capture, and a stuck-at-1 fault is redundant by design.
A proof that each gated module equals its release 1.2 form with ``scan_en`` low is in the run record Gate proofs.
Synthesis' own clock gating, tried on the chip's RTL of release 1.2, found enables for 268 bits and gated 92 of them, none in these banks, which are written at an address, so the gates are in the RTL.
The PMT FIFO (240 flops, 0.44 mW) stays ungated, because its pmt_clk tree is balanced by hand between its rising and falling branches.

The tree builder balances a gated branch against the rest of its clock only when the branch already has a tree.
The chip's clock tree step therefore builds the trees behind the gates first and then the trees of every clock root, through the gates, and drives the register clusters with ``buf_4``.
In release 1.2 it had chosen ``buf_8`` for 519 leaves of core_clk's own tree, which doubled that tree's internal power against release 1.1 (run record Power).

Estimates come from trial layouts of the change, by the flow and the sign-off power item on the flow's final stage (run record Power, trials power-trial-1 to power-trial-6).
In the last trial the chip's own cells went from 43.64 mW to 26.24 mW: the gated banks from 9.97 mW to 0.02 mW with 0.14 mW in their gates, the clock network from 14.82 to 7.42 mW, and the other flops, pads and logic stayed within 0.1 mW. The chip with four partitions is so expected at about 82.6 mW.

.. list-table::
   :header-rows: 1

   * - Risk
     - Bound
   * - setup at a gate
     - The enable is a decode of registered pointers and indexes, timed to the gate's clock pin, one tree level ahead of its flops. The sign-off slack of the last trial is +0.69 ns of setup, the worst path not through a gate.
   * - hold and skew
     - Gated flops are balanced with the rest by the tree builder. In the last trial the core_clk domain spread over 0.493 ns (0.8 allowed) and cam_clk over 0.215 ns (0.5 allowed), against 0.352 and 0.093 ns in release 1.2, and the hold repair covers the rest at the fast corner and in shift.
   * - partition edge
     - The chip's own sinks are still delayed to the partitions' inside arrival (3.67 against 3.56 ns in the last trial, 3.62 against 3.49 ns in 1.2), so the edge budgets of the partition keep their meaning.
   * - function
     - The port behaviour is unchanged cycle for cycle. The testbench, the reset sweeps and the stop-restart runs pass on the RTL and on the routed netlists.
   * - scan
     - ``scan_en`` holds every gate open while shifting, so the chains keep their flops and order. In capture the gates follow their enables, as in function. The partitions' gates keep ``test_mode`` on their test enable.
   * - stop and restart
     - A gate passes no edge while its clock is stopped, and the hit FIFO's pointers, which stay on the free cam_clk, decide the write.
   * - equivalence
     - The gates are in the RTL, so the equivalence and register checks pair them as instantiated cells.

Weighed and left out:

.. list-table::
   :header-rows: 1

   * - Measure
     - Line of the breakdown
     - Estimated saving
     - Reason
   * - partition SRAM enables
     - partition macro 9.38 mW
     - none
     - Every bank access is a vote, a clear or a peak scan read, and the enables already follow them.
   * - finer gating inside the partition
     - partition sequential 2.95 mW, clock 1.13 mW
     - under 0.6 mW a partition
     - The partition's gate already stops its clock for 13% of the window. A new partition build would reopen its sign-off for a small gain.
   * - output pads
     - pad 6.37 mW, out_clk 6.02 mW of it
     - none
     - out_clk runs without a break from the end of rst_n (Interface, Output link), and out_data does not toggle while no word is sent.
   * - sizing after routing
     - combinational 0.43 mW, hold and repair buffers 0.25 mW
     - under 0.3 mW
     - The logic's share is too small for a resizing stage to pay.
   * - leakage
     - 0.009 mW
     - none
     - One threshold voltage, and leakage is 0.01% of the power.

Gate-level simulation with delays
---------------------------------

The product is simulated as routed, with the delays of its layout, at the slow and the fast corner.
The other gate-level runs have zero delay, so only these runs show the resets, the crossings, the exceptions of the constraints and the port budgets working with real delays.
The timing views of sign-off stay the judge of timing.

Netlists and delays
~~~~~~~~~~~~~~~~~~~

The chip is otb_chip's hand-off netlist, and each of its four partitions is the partition's hand-off netlist (Integration notes, hand-off views). The 130 MHz grade's runs read that grade's views in the same way.
Cells, SRAMs and pads run with the kit's simulation models, with their specify blocks and timing checks.

.. list-table::
   :header-rows: 1

   * - Corner
     - Delays taken
     - Libraries
     - Parasitics
   * - slow (1.08 V, 125 C)
     - maximum
     - slow cells, SRAMs and pads
     - the slow SPEF of each level
   * - fast (1.32 V, -40 C)
     - minimum
     - fast cells, SRAMs (-55 C) and pads
     - the fast SPEF of each level
   * - typical (1.20 V, 25 C), for glitch power only
     - typical
     - typical cells, SRAMs and pads
     - the typical SPEF of each level

The timer of the layout tool writes one SDF file a level and a corner.
It reads the functional constraints without their case analysis, so that the input ports have their board driver (sg13g2_buf_8) and the outputs their 8 pF load, and the arcs of shift mode keep their delays.
The derates of sign-off are not in the files.
The chip's file treats each partition as a cell of its timing view. Those cells are taken out.
The simulator places a wire delay at the leaf input that it reaches and takes none at a partition pin, so the chip's wire into each partition pin is added to the partition's wires from that pin, in one copy of the partition's file for each instance.

The kit's flip-flop models check the scan data input (SCD) whatever the scan enable selects.
In functional use the chains cross clock domains, so the functional runs set those checks to zero. The shift runs keep them.

Every cell entry must find its instance, and every path and check entry must be applied.
Only two kinds of entry may stay unapplied: the wires into the bond pads, which have no timing model, and the wires that end at a chip port.
An instance may lack some paths only where it is an SRAM, whose BIST clock paths have no arc in the file.

Port timing
~~~~~~~~~~~

Each data input is X from the earliest change that its budget allows to the latest, and takes its new value at the latest, at both corners, so that a capture inside the window shows as X.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - X from
     - New value at
   * - cam_data
     - cam_clk rising
     - 1.0 ns
     - 5.0 ns
   * - pmt_data
     - pmt_clk, both edges
     - 1.0 ns
     - 4.5 ns
   * - spi_mosi
     - spi_clk falling
     - 0 ns
     - 40.0 ns
   * - scan_in (shift mode)
     - core_clk rising
     - 1.0 ns
     - 10.0 ns

cam_frame and pmt_frame change at the latest point of their window, because they also feed synchronizers and must never be X.
spi_cs_n, rst_n, test_mode and scan_en are driven as the testbench drives them.
The outputs are judged at their pins against the budgets below, and the testbench's own link checks are shifted by the measured delay of out_clk behind core_clk.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Stable window
   * - out_data, out_valid
     - out_clk rising at the pin
     - from 6.0 ns before to 1.0 ns after
   * - spi_miso
     - spi_clk rising, during a transfer
     - from 5.0 ns before to the edge
   * - scan_out (shift mode)
     - core_clk rising, 40 ns period
     - from 4.0 ns before to the edge

Runs at each corner
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - workload
     - the whole workload in func mode, every output word compared with the reference model
   * - stop_restart
     - stops of cam_clk, pmt_clk and every partition, every output word compared
   * - reset_cam, reset_pmt, reset_partition, reset_all
     - the testbench's resets of one part or of all, including a reset while the clock is stopped and a restart with the minimum leading edges
   * - reset_spi
     - rst_n at each edge of an SPI write and read, core resets around it, and the first transfers after rst_n
   * - reset_core
     - core resets during traffic, with the output link checked
   * - reset_link
     - core resets at each cycle of the link words, with no word leaving after the reset's first core edge
   * - scan
     - shift mode at 25 MHz: every chain flushed with ones, zeros and alternating bits, then one pattern shifted in, captured and shifted out, compared bit for bit with the zero-delay run of the same pattern

stop_restart releases rst_n while cam_clk and pmt_clk are still stopped.
test_mode is held from the start of each run, so no clock multiplexer switches while its clocks run.

A run passes when the testbench passes, no output is X after the first release of rst_n, the outputs keep their windows, and the timing checks report no violation except those in the table below.
Each allowed violation is listed by instance with its count.

.. list-table::
   :header-rows: 1

   * - Instances
     - Checks
     - Reason
   * - first stage of each synchronizer in the crossing tables of the chip's sign-off configuration (cam_frame, pmt_frame, spi_cs_n, the Gray pointer bits, the SPI handshake levels) and of the FIFOs' write-side reset synchronizers
     - setup and hold
     - the input is asynchronous to the stage's clock
   * - first and second stage of each reset synchronizer, the partitions' included
     - recovery and removal
     - rst_n is released at any phase, and the second stage's input is still low at that release

Two further groups are listed with their counts and do not fail the run: violations before the first release of rst_n, while the netlist settles from X, and violations from the assertion of a reset until 40 ns after its release, because an asynchronous assertion lands at any phase of the clocks.
The notifiers stay at rest, so a violation never turns into X. A real first stage settles to 0 or 1, and every other violation fails the run by itself.

Each of these bad delay files must fail the workload: a core data path slowed past the period at the slow corner, a hold path into an SRAM made too short at the fast corner, a path inside one partition slowed, one partition pin's wire made 10 ns longer, the out_data[0] pad delayed by 3 ns, and a synchronizer's second stage given a late input.
reset_link must fail at the slow corner when the clear of the link's pointers is made 4.0 ns slower.
A missing file and a report with an unlisted violation or an unapplied entry must fail too.

Not modelled
~~~~~~~~~~~~

The run does not model crosstalk, the supply drop, on-chip variation and the derates of sign-off, the board's wires, or the settling time of a metastable first stage.
A first stage that violates takes a value that the simulator chooses the same way every time, so the crossing schemes are shown working for that choice only, and the Gray coding and the one-cycle skew bound of the pointers rest on sign-off's timing.
The SRAMs run with the arcs of their models and their access time, and have no check for a read and a write of the same address.
Their timing checks are annotated but were never seen to report, even where a shortened hold path into a byte mask broke the votes (run record Gate-level runs with the layout's delays, Bad inputs), so the setup and hold at the SRAM pins rest on sign-off alone.
Pulses shorter than a cell's delay are filtered as the simulator's inertial delays filter them.

Speed grade at 130 MHz
----------------------

A second speed grade runs core_clk at 7.692 ns (130 MHz) at the slow corner, 1.08 V and 125 C, and out_clk at 15.384 ns, beside the released 117.5 MHz grade.
Its levels are track_engine_130 and otb_chip_130.
Both grades are synthesized and laid out from the same RTL, which holds the SPI reset and reset assertion fixes, and neither carries a metal-only ECO.

.. list-table::
   :header-rows: 1

   * -
     - 117.5 MHz grade
     - 130 MHz grade
   * - levels
     - track_engine, otb_chip
     - track_engine_130, otb_chip_130
   * - core_clk, func
     - 8.51 ns, setup uncertainty 0.256 ns
     - 7.692 ns, setup uncertainty 0.231 ns
   * - out_clk
     - 17.02 ns, setup uncertainty 0.511 ns
     - 15.384 ns, setup uncertainty 0.462 ns
   * - throughput
     - 8 cycles per hit, 14.7 Mhits/s
     - 8 cycles per hit, 16.25 Mhits/s
   * - power at the workload (zero delay, typical)
     - chip 90.0 mW, partition 14.08 mW, chip clock network 11.3 mW
     - chip 99.6 mW, partition 15.6 mW, chip clock network 12.5 mW

Everything else is the released grade's: the other clocks, the port budgets, the corners, the outlines, the clock insertion and skew targets, the starting utilization, the channels, the spares, the IR drop shares, the resets, scan and both modes.

Constraints
~~~~~~~~~~~

Both grades read the same constraint files.
The core period and the setup uncertainties of core_clk and out_clk come from one table of speed grades, selected by the grade's name, and every bound of one core cycle follows the period.
At 7.692 ns a core cycle leaves 7.461 ns after uncertainty (8.254 ns released).
The partition's ports keep their 5.0 ns outside, so a port path inside the partition has 2.461 ns.
The link outputs leave their registers on out_clk's falling edge, half a period (7.692 ns) ahead of the receiver's edge, which takes 6.0 ns of setup and 0.462 ns of uncertainty.
The output path from out_clk at its pad therefore has 1.230 ns, where release 1.4 had 1.453 ns of slack on 2.0 ns (chip-eco-signoff-7), so about +0.68 ns is expected.

Outlines and utilization
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesized at 7.692 ns, the partition's cells take 108,784 um2 against 101,369 um2 at 8.51 ns, and the chip's own cells 0.5% more.
At 52% the partition would grow to 1325.76 um wide, over its die-area goal, so the grade keeps the released outlines.
The partition's core stays 1302.24 um wide and starts at 52.6%, and the chip's core is the largest that the 3453 um die holds with its ring, where the own region starts at 52.9% (runs record, RTL fault of release 1.11, Layouts).
Both stay in the floorplan checks' band of 51% to 53%.

Partition read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The binding path of the released partition runs from a bank's A_DOUT through the vote increment to the same bank's B_DIN.
It had +0.322 ns at 8.51 ns (te-signoff-14), about -0.47 ns at 7.692 ns, with 6.96 ns of it in the SRAM's access.
Its last cell was a 0.38 ns hold delay.
A_DOUT changes no earlier than 2.35 ns after A_CLK at the fast corner, so the read data never needed it.
The hold misses at B_DIN come from the lane registers, whose short paths reach B_DIN through three or four gates against its hold time of about 0.37 ns at the fast corner, with 0.1 ns of margin at the tree stage.
The timer's hold repair mends an endpoint on the endpoint's own net, and at the tree stage, on placement wires, the read-modify-write path still had more than the 0.3 ns of setup that the repair keeps.
So the delay went onto the B_DIN net, which the read-modify-write path and the lane's long paths share.

The grade changes three things:

* Hold repair at the branch. Before and after each setup repair, which mends hold too, each B_DIN and lane register input whose hold slack is under the stage's margin gets its delay cell at the input pin of the worst hold path that has the most setup slack, if that slack keeps the stage's setup margin after at least the cell's own delay. The cells are kept from later repairs, and the timer's hold repair, whose margin is 0.01 ns lower, finds these endpoints met.
* A clock offset between the ports. After the tree is built, each bank's A_CLK is moved up its branch, by stages of equal polarity, to the first net that puts it 0.25 to 0.38 ns ahead of B_CLK with the new wire, and the stage stops if none does. Port A reads earlier, so the read-modify-write path and the read data into the lane registers gain the offset. Port A's address and enables lose it, and had over 4 ns to spare. B_DIN's hold is unchanged, because B_CLK stays on its leaf. Moving the whole bank would gain nothing on the read-modify-write path, and a later B_CLK would push the bank pins past the domain's skew limit.
* The routed partition's ECO may push a neighbour of a resized cell aside and reroutes its nets, where the released flow stopped.

The offset counts in the measured skew.
The partition's sinks spread 0.10 ns in release 1.4, so with an offset of 0.25 to 0.38 ns they stay under the partition's 0.6 ns.
In the chip, the bank clocks are the earliest core_clk sinks. With the chip's registers spread about 0.4 ns and the offset up to 0.38 ns below the partitions' registers, the domain's spread stays under 0.8 ns, which the clock check of the grade measures flat with the bank clock pins as sinks.

Chip paths
~~~~~~~~~~

The chip's worst path in release 1.4 ran from the hit FIFO's read pointer through five rebuffers into the dropped-word counter, +0.687 ns at 8.51 ns and about -0.11 ns at 7.692 ns.
The chip is placed and repaired anew at the new period, with the released grade's floorplan and settings, and the grade's run record gives its paths.
The SRAM read paths of the chip (event store and PMT window) have 0.72 ns and 0.57 ns after the access time and uncertainty at 7.692 ns, for wire, setup and skew.
The thin shift-mode hold of the released chip at cam_data comes from the camera registers' shift clock, which reaches them through the south line, the test line, the cam_clk test multiplexer and tree, about 4 ns after the pin, while cam_data counts from the pin. Their hold rests on a chain of hold delays, which the routed repair leaves at its 0.02 ns, and the fill loads the long clock path by about that much.
In the grade the routed repair keeps 0.07 ns of hold at the ends of the tester's inputs, with the delay at the branch, and the fill bound of every mode and corner must keep +0.020 ns of hold.
