Integration notes
=================

This document lists the ports of every unit and wrapper, so that units can be built and tested apart and joined in ``otb_chip``.
Signals are active high unless the name ends in ``_n``. Every reset input is asynchronous in assertion and already released on the unit's clock, unless stated.
A pulse is high for one cycle of the named clock.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - Contents
   * - sram_2p_512x32
     - clk; a_ren, a_addr[8:0], a_dout[31:0]; b_wen, b_addr[8:0], b_din[31:0], b_bm[31:0]
     - RM_IHPSG13_2P_512x32_c2_bm_bist, both ports on clk. Port A only reads, port B only writes. A_DLY and B_DLY tied high, BIST inputs tied low.
   * - sram_1p_512x64
     - clk; men, wen, addr[8:0], din[63:0], dout[63:0]
     - RM_IHPSG13_1P_512x64_c2_bm_bist, bit mask all ones, REN = men and not wen, A_DLY tied high, BIST inputs tied low.
   * - clock_gate
     - clk, enable, test_enable, gated_clk
     - sg13g2_slgcp_1 (GATE = enable, SCE = test_enable)
   * - clock_mux
     - clk0, clk1, select, clk_out
     - sg13g2_mux2_2, clk_out = select ? clk1 : clk0
   * - sync_2ff
     - clk, rst_n, d, q
     - two flip-flops, reset to 0
   * - reset_sync
     - clk, rst_n, test_mode, test_rst_n, rst_out_n
     - two flip-flops with asynchronous clear from rst_n, shifting in 1; rst_out_n = test_mode ? test_rst_n : second stage
   * - pad_in
     - pad, core
     - sg13g2_IOPadIn
   * - pad_out
     - core, pad
     - sg13g2_IOPadOut16mA
   * - pad_supply
     - parameter KIND (0 core VDD, 1 core VSS, 2 I/O VDD, 3 I/O VSS)
     - sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd or sg13g2_IOPadIOVss, kept

track_engine
------------

``track_engine #(VOTE_LANES = 4)``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk
     - in
     - 1
     - ungated core clock
   * - rst_n
     - in
     - 1
     - partition reset, asynchronous and unsynchronized; synchronized inside by a reset_sync
   * - run
     - in
     - 1
     - the controller's run register
   * - part_id
     - in
     - 2
     - strap
   * - cmd_valid, cmd_code
     - in
     - 1, 2
     - command pulse: 1 clear, 2 peak pass
   * - hit_valid, hit_op
     - in
     - 1, 2
     - hit pulse: 0 vote, 1 un-vote, 2 test
   * - hit_x, hit_y, hit_index
     - in
     - 8, 8, 9
     - hit
   * - road_valid, road_angle, road_radius
     - in
     - 1, 7, 8
     - road pulse (peak exchange cycle 4); road registers load at cycle 5
   * - cfg_road_width
     - in
     - 4
     - static during an event
   * - peak_valid, peak_votes, peak_angle, peak_radius
     - out
     - 1, 8, 7, 8
     - peak pulse at the end of a peak pass; angle is the global angle bin
   * - mark_valid, mark_index
     - out
     - 1, 9
     - road mark pulse, in the order of the test hits, at a fixed latency
   * - idle
     - out
     - 1
     - see the specification, Clock gate and wake
   * - test_mode, scan_en, scan_in
     - in
     - 1
     - test
   * - scan_out
     - out
     - 1
     - tied low in the RTL; the chain is stitched in the layout

Every input but clocks, reset and test is registered at entry on the ungated clock, and every output leaves a register.
A partition takes hits and commands only in cycles in which its run input is high, so a masked partition never wakes.
The partition must accept a vote or un-vote hit every 8 cycles and a test hit every cycle.

Chip units
----------

hit_receiver
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - cam_clk, cam_rst_n
     - in
     - 1
     - cam_clk after its test mux; link reset released on cam_clk
   * - cam_data, cam_frame
     - in
     - 16, 1
     - from the pads
   * - core_clk, core_rst_n
     - in
     - 1
     - link reset released on core_clk
   * - entry_valid, entry_ready
     - out, in
     - 1
     - FIFO read handshake (a word moves when both are high)
   * - entry_eof, entry_frame, entry_data
     - out
     - 1, 4, 48
     - entry: a hit, or with entry_eof an end mark whose data[15:0] holds the running count (modulo 65536) of hits dropped since the link reset and data[16] a partial hit at the end of its frame

pmt_receiver
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - pmt_clk, pmt_rst_n
     - in
     - 1
     - pmt_clk after its test mux; link reset released on pmt_clk
   * - pmt_data, pmt_frame
     - in
     - 12, 1
     - from the pads
   * - core_clk, core_rst_n
     - in
     - 1
     - link reset released on core_clk
   * - cfg_cfd_fraction
     - in
     - 4
     - register
   * - t0_valid, t0_ready
     - out, in
     - 1
     - t0 queue read handshake, one entry per window in window order
   * - t0_window, t0_value, t0_none
     - out
     - 4, 13, 1
     - window number, t0, no_t0

event_builder
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk, rst_n
     - in
     - 1
     - link reset released on core_clk
   * - core_rst_n
     - in
     - 1
     - core reset released on core_clk. It clears only the half that the controller has taken and the read path, so an event in the engines survives a link reset.
   * - entry_*, t0_*
     - 
     - 
     - from the receivers
   * - cam_frame_core, pmt_frame_core
     - in
     - 1
     - from clock_reset
   * - cfg_z_scale
     - in
     - 8
     - register
   * - evt_valid, evt_take
     - out, in
     - 1
     - a half is ready; evt_take (pulse) hands it to the controller
   * - evt_hits, evt_number, evt_t0, evt_flags
     - out
     - 10, 8, 13, 5
     - hit count, event number, t0, flags no_t0, no_window, no_frame, truncated, end_lost (bit 0 to 4)
   * - evt_done
     - in
     - 1
     - pulse: the controller gives the half back
   * - rd_valid, rd_index
     - in
     - 1, 9
     - read of the controller's half
   * - rd_data_valid, rd_x, rd_y, rd_z
     - out
     - 1, 8, 8, 16
     - read data exactly 3 cycles after rd_valid
   * - cnt_truncated, cnt_unpaired, cnt_dropped, cnt_dropped_count, cnt_partial
     - out
     - 1, 1, 1, 16, 1
     - counter pulses (dropped hits and partial hits come from end marks)
   * - busy
     - out
     - 1
     - a trigger or a half is in progress

The event builder's core_clk logic is split by reset: the pairing and filling state take the link reset. The half in the controller's hands and the read path take the link reset too, but a half that has been taken is finished by the controller first (the builder keeps it until evt_done).

iteration_controller
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk, rst_n
     - in
     - 1
     - core reset released on core_clk
   * - evt_*, rd_*
     - 
     - 
     - to the event builder
   * - cfg_part_mask, cfg_peak_threshold
     - in
     - 4, 8
     - registers
   * - part_reset
     - in
     - 4
     - a partition reset is held (core_clk, from the reset counters)
   * - run, cmd_valid, cmd_code, hit_valid, hit_op, hit_x, hit_y, hit_index, road_valid, road_angle, road_radius
     - out
     - per partition (run[p]), the rest shared
     - to the partitions
   * - peak_valid[p], peak_votes[p], peak_angle[p], peak_radius[p], mark_valid[p], mark_index[p], idle[p]
     - in
     - 
     - from the partitions, registered at entry
   * - out_valid, out_ready, out_word
     - out, in, out
     - 1, 1, 16
     - to the output FIFO
   * - wake_valid, wake_cycles
     - out
     - 1, 4
     - one pulse for each partition wake, with its length (Interface, Track engine wake)
   * - busy
     - out
     - 1
     - an event is in the engines
   * - cnt_event, cnt_track
     - out
     - 1
     - counter pulses

output_link
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk, rst_n
     - in
     - 1
     - core reset released on core_clk
   * - reg_rst_n
     - in
     - 1
     - the register file's reset, for the divider and the output registers
   * - out_clk_div
     - out
     - 1
     - the divided clock, toggling at every core_clk edge. It rests high during reset, so the first edge after the release is a falling one, and the output registers are cleared at it.
   * - out_clk
     - in
     - 1
     - the divided clock after its test mux
   * - in_valid, in_ready, in_word
     - in, out, in
     - 1, 1, 16
     - from the controller
   * - out_data, out_valid
     - out
     - 16, 1
     - to the pads, from registers on the falling edge of out_clk

spi_registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - spi_clk, spi_rst_n
     - in
     - 1
     - spi_clk after its test mux; rst_n released on spi_clk
   * - spi_cs_n, spi_mosi, spi_miso
     - in, in, out
     - 1
     - pads
   * - core_clk, rst_n
     - in
     - 1
     - rst_n released on core_clk (the register file's reset)
   * - test_mode
     - in
     - 1
     - holds the reset counters off
   * - cfg_*
     - out
     - 
     - part_mask 4, peak_threshold 8, road_width 4, z_scale 8, cfd_fraction 4
   * - reset_core, reset_cam, reset_pmt, reset_part
     - out
     - 1, 1, 1, 4
     - the reset counters' outputs, registered
   * - status inputs
     - in
     - 
     - engine_busy, link_reset_held, part_idle[3:0], wake_valid, wake_cycles[3:0], and the counter pulses of the units

clock_reset
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk, cam_clk_pad, pmt_clk_pad, spi_clk_pad, out_clk_div
     - in
     - 1
     - clocks from the pads and the divider
   * - cam_clk, pmt_clk, spi_clk, out_clk
     - out
     - 1
     - after their clock_mux (test_mode selects core_clk)
   * - rst_n_pad, test_mode
     - in
     - 1
     - 
   * - reset_core, reset_cam, reset_pmt, reset_part
     - in
     - 
     - from the reset counters
   * - cam_frame_pad, pmt_frame_pad
     - in
     - 1
     - frame inputs from the pads
   * - cam_frame_core, pmt_frame_core
     - out
     - 1
     - the frame inputs synchronized to core_clk by sync_2ff cleared by rst_n alone, for pairing and for the link reset release
   * - reg_rst_n, core_rst_n, link_core_rst_n, link_cam_rst_n, link_pmt_rst_n, spi_rst_n
     - out
     - 1
     - released resets. The cam and pmt link resets are each the AND of two synchronizers on their clock, one for the link reset and one for rst_n alone, so rst_n clears them even when the link reset was already held.
   * - (reset requests)
     - 
     - 
     - the reset counters' outputs are held off by test_mode before they reach any reset
   * - part_rst_n
     - out
     - 4
     - raw partition resets (rst_n or core or partition), synchronized in the partitions
   * - link_reset_held
     - out
     - 1
     - status
