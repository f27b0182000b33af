module otb_chip (
    input  logic        core_clk,
    input  logic        cam_clk,
    input  logic [15:0] cam_data,
    input  logic        cam_frame,
    input  logic        pmt_clk,
    input  logic [11:0] pmt_data,
    input  logic        pmt_frame,
    output logic        out_clk,
    output logic [15:0] out_data,
    output logic        out_valid,
    input  logic        spi_clk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // pad side of the core
    logic        core_clk_pad;
    logic        cam_clk_pad;
    logic [15:0] cam_data_pad;
    logic        cam_frame_pad;
    logic        pmt_clk_pad;
    logic [11:0] pmt_data_pad;
    logic        pmt_frame_pad;
    logic        out_clk_core;
    logic [15:0] out_data_core;
    logic        out_valid_core;
    logic        spi_clk_pad;
    logic        spi_cs_n_pad;
    logic        spi_mosi_pad;
    logic        spi_miso_core;
    logic        rst_n_pad;
    logic        test_mode_pad;
    logic        scan_en_pad;
    logic [3:0]  scan_in_pad;
    logic [3:0]  scan_out_core;

    // camera pads, west
    pad_in u_pad_cam_clk (.pad (cam_clk), .core (cam_clk_pad));
    pad_in u_pad_cam_data_0 (.pad (cam_data[0]), .core (cam_data_pad[0]));
    pad_in u_pad_cam_data_1 (.pad (cam_data[1]), .core (cam_data_pad[1]));
    pad_in u_pad_cam_data_2 (.pad (cam_data[2]), .core (cam_data_pad[2]));
    pad_in u_pad_cam_data_3 (.pad (cam_data[3]), .core (cam_data_pad[3]));
    pad_in u_pad_cam_data_4 (.pad (cam_data[4]), .core (cam_data_pad[4]));
    pad_in u_pad_cam_data_5 (.pad (cam_data[5]), .core (cam_data_pad[5]));
    pad_in u_pad_cam_data_6 (.pad (cam_data[6]), .core (cam_data_pad[6]));
    pad_in u_pad_cam_data_7 (.pad (cam_data[7]), .core (cam_data_pad[7]));
    pad_in u_pad_cam_data_8 (.pad (cam_data[8]), .core (cam_data_pad[8]));
    pad_in u_pad_cam_data_9 (.pad (cam_data[9]), .core (cam_data_pad[9]));
    pad_in u_pad_cam_data_10 (.pad (cam_data[10]), .core (cam_data_pad[10]));
    pad_in u_pad_cam_data_11 (.pad (cam_data[11]), .core (cam_data_pad[11]));
    pad_in u_pad_cam_data_12 (.pad (cam_data[12]), .core (cam_data_pad[12]));
    pad_in u_pad_cam_data_13 (.pad (cam_data[13]), .core (cam_data_pad[13]));
    pad_in u_pad_cam_data_14 (.pad (cam_data[14]), .core (cam_data_pad[14]));
    pad_in u_pad_cam_data_15 (.pad (cam_data[15]), .core (cam_data_pad[15]));
    pad_in u_pad_cam_frame (.pad (cam_frame), .core (cam_frame_pad));

    // core clock and PMT pads, south
    pad_in u_pad_core_clk (.pad (core_clk), .core (core_clk_pad));
    pad_in u_pad_pmt_clk (.pad (pmt_clk), .core (pmt_clk_pad));
    pad_in u_pad_pmt_data_0 (.pad (pmt_data[0]), .core (pmt_data_pad[0]));
    pad_in u_pad_pmt_data_1 (.pad (pmt_data[1]), .core (pmt_data_pad[1]));
    pad_in u_pad_pmt_data_2 (.pad (pmt_data[2]), .core (pmt_data_pad[2]));
    pad_in u_pad_pmt_data_3 (.pad (pmt_data[3]), .core (pmt_data_pad[3]));
    pad_in u_pad_pmt_data_4 (.pad (pmt_data[4]), .core (pmt_data_pad[4]));
    pad_in u_pad_pmt_data_5 (.pad (pmt_data[5]), .core (pmt_data_pad[5]));
    pad_in u_pad_pmt_data_6 (.pad (pmt_data[6]), .core (pmt_data_pad[6]));
    pad_in u_pad_pmt_data_7 (.pad (pmt_data[7]), .core (pmt_data_pad[7]));
    pad_in u_pad_pmt_data_8 (.pad (pmt_data[8]), .core (pmt_data_pad[8]));
    pad_in u_pad_pmt_data_9 (.pad (pmt_data[9]), .core (pmt_data_pad[9]));
    pad_in u_pad_pmt_data_10 (.pad (pmt_data[10]), .core (pmt_data_pad[10]));
    pad_in u_pad_pmt_data_11 (.pad (pmt_data[11]), .core (pmt_data_pad[11]));
    pad_in u_pad_pmt_frame (.pad (pmt_frame), .core (pmt_frame_pad));

    // output pads, east
    pad_out u_pad_out_clk (.core (out_clk_core), .pad (out_clk));
    pad_out u_pad_out_data_0 (.core (out_data_core[0]), .pad (out_data[0]));
    pad_out u_pad_out_data_1 (.core (out_data_core[1]), .pad (out_data[1]));
    pad_out u_pad_out_data_2 (.core (out_data_core[2]), .pad (out_data[2]));
    pad_out u_pad_out_data_3 (.core (out_data_core[3]), .pad (out_data[3]));
    pad_out u_pad_out_data_4 (.core (out_data_core[4]), .pad (out_data[4]));
    pad_out u_pad_out_data_5 (.core (out_data_core[5]), .pad (out_data[5]));
    pad_out u_pad_out_data_6 (.core (out_data_core[6]), .pad (out_data[6]));
    pad_out u_pad_out_data_7 (.core (out_data_core[7]), .pad (out_data[7]));
    pad_out u_pad_out_data_8 (.core (out_data_core[8]), .pad (out_data[8]));
    pad_out u_pad_out_data_9 (.core (out_data_core[9]), .pad (out_data[9]));
    pad_out u_pad_out_data_10 (.core (out_data_core[10]), .pad (out_data[10]));
    pad_out u_pad_out_data_11 (.core (out_data_core[11]), .pad (out_data[11]));
    pad_out u_pad_out_data_12 (.core (out_data_core[12]), .pad (out_data[12]));
    pad_out u_pad_out_data_13 (.core (out_data_core[13]), .pad (out_data[13]));
    pad_out u_pad_out_data_14 (.core (out_data_core[14]), .pad (out_data[14]));
    pad_out u_pad_out_data_15 (.core (out_data_core[15]), .pad (out_data[15]));
    pad_out u_pad_out_valid (.core (out_valid_core), .pad (out_valid));

    // SPI, reset and test pads, north
    pad_in u_pad_spi_clk (.pad (spi_clk), .core (spi_clk_pad));
    pad_in u_pad_spi_cs_n (.pad (spi_cs_n), .core (spi_cs_n_pad));
    pad_in u_pad_spi_mosi (.pad (spi_mosi), .core (spi_mosi_pad));
    pad_out u_pad_spi_miso (.core (spi_miso_core), .pad (spi_miso));
    pad_in u_pad_rst_n (.pad (rst_n), .core (rst_n_pad));
    pad_in u_pad_test_mode (.pad (test_mode), .core (test_mode_pad));
    pad_in u_pad_scan_en (.pad (scan_en), .core (scan_en_pad));
    pad_in u_pad_scan_in_0 (.pad (scan_in[0]), .core (scan_in_pad[0]));
    pad_in u_pad_scan_in_1 (.pad (scan_in[1]), .core (scan_in_pad[1]));
    pad_in u_pad_scan_in_2 (.pad (scan_in[2]), .core (scan_in_pad[2]));
    pad_in u_pad_scan_in_3 (.pad (scan_in[3]), .core (scan_in_pad[3]));
    pad_out u_pad_scan_out_0 (.core (scan_out_core[0]), .pad (scan_out[0]));
    pad_out u_pad_scan_out_1 (.core (scan_out_core[1]), .pad (scan_out[1]));
    pad_out u_pad_scan_out_2 (.core (scan_out_core[2]), .pad (scan_out[2]));
    pad_out u_pad_scan_out_3 (.core (scan_out_core[3]), .pad (scan_out[3]));

    // supplies, one core pair and one pad pair on each side
    pad_supply #(.KIND(0)) u_pad_vdd_north0 ();
    pad_supply #(.KIND(1)) u_pad_vss_north0 ();
    pad_supply #(.KIND(2)) u_pad_iovdd_north0 ();
    pad_supply #(.KIND(3)) u_pad_iovss_north0 ();
    pad_supply #(.KIND(0)) u_pad_vdd_east0 ();
    pad_supply #(.KIND(1)) u_pad_vss_east0 ();
    pad_supply #(.KIND(2)) u_pad_iovdd_east0 ();
    pad_supply #(.KIND(3)) u_pad_iovss_east0 ();
    pad_supply #(.KIND(0)) u_pad_vdd_south0 ();
    pad_supply #(.KIND(1)) u_pad_vss_south0 ();
    pad_supply #(.KIND(2)) u_pad_iovdd_south0 ();
    pad_supply #(.KIND(3)) u_pad_iovss_south0 ();
    pad_supply #(.KIND(0)) u_pad_vdd_west0 ();
    pad_supply #(.KIND(1)) u_pad_vss_west0 ();
    pad_supply #(.KIND(2)) u_pad_iovdd_west0 ();
    pad_supply #(.KIND(3)) u_pad_iovss_west0 ();

    // scan chains are stitched in the layout
    assign scan_out_core = 4'b0000;

    // clocks and resets
    logic       cam_clk_core;
    logic       pmt_clk_core;
    logic       spi_clk_core;
    logic       out_clk_div;
    logic       cam_frame_core;
    logic       pmt_frame_core;
    logic       reg_rst_n;
    logic       core_rst_n;
    logic       link_core_rst_n;
    logic       link_cam_rst_n;
    logic       link_pmt_rst_n;
    logic       spi_rst_n;
    logic [3:0] part_rst_n;
    logic       link_reset_held;
    logic       reset_core;
    logic       reset_core_next;
    logic       reset_cam;
    logic       reset_pmt;
    logic [3:0] reset_part;

    clock_reset u_clkrst (
        .core_clk        (core_clk_pad),
        .cam_clk_pad     (cam_clk_pad),
        .pmt_clk_pad     (pmt_clk_pad),
        .spi_clk_pad     (spi_clk_pad),
        .out_clk_div     (out_clk_div),
        .cam_clk         (cam_clk_core),
        .pmt_clk         (pmt_clk_core),
        .spi_clk         (spi_clk_core),
        .out_clk         (out_clk_core),
        .rst_n_pad       (rst_n_pad),
        .test_mode       (test_mode_pad),
        .reset_core      (reset_core),
        .reset_cam       (reset_cam),
        .reset_pmt       (reset_pmt),
        .reset_part      (reset_part),
        .cam_frame_pad   (cam_frame_pad),
        .pmt_frame_pad   (pmt_frame_pad),
        .cam_frame_core  (cam_frame_core),
        .pmt_frame_core  (pmt_frame_core),
        .reg_rst_n       (reg_rst_n),
        .core_rst_n      (core_rst_n),
        .link_core_rst_n (link_core_rst_n),
        .link_cam_rst_n  (link_cam_rst_n),
        .link_pmt_rst_n  (link_pmt_rst_n),
        .spi_rst_n       (spi_rst_n),
        .part_rst_n      (part_rst_n),
        .link_reset_held (link_reset_held)
    );

    // registers
    logic [3:0]  cfg_part_mask;
    logic [7:0]  cfg_peak_threshold;
    logic [3:0]  cfg_road_width;
    logic [7:0]  cfg_z_scale;
    logic [3:0]  cfg_cfd_fraction;
    logic        engine_busy;
    logic [3:0]  part_idle;
    logic        wake_valid;
    logic [3:0]  wake_cycles;
    logic        cnt_event;
    logic        cnt_track;
    logic        cnt_truncated;
    logic        cnt_unpaired;
    logic        cnt_dropped;
    logic [15:0] cnt_dropped_count;
    logic        cnt_partial;

    spi_registers u_spi (
        .spi_clk            (spi_clk_core),
        .spi_rst_n          (spi_rst_n),
        .rst_n_pad          (rst_n_pad),
        .spi_cs_n           (spi_cs_n_pad),
        .spi_mosi           (spi_mosi_pad),
        .spi_miso           (spi_miso_core),
        .core_clk           (core_clk_pad),
        .rst_n              (reg_rst_n),
        .test_mode          (test_mode_pad),
        .cfg_part_mask      (cfg_part_mask),
        .cfg_peak_threshold (cfg_peak_threshold),
        .cfg_road_width     (cfg_road_width),
        .cfg_z_scale        (cfg_z_scale),
        .cfg_cfd_fraction   (cfg_cfd_fraction),
        .reset_core         (reset_core),
        .reset_core_next    (reset_core_next),
        .reset_cam          (reset_cam),
        .reset_pmt          (reset_pmt),
        .reset_part         (reset_part),
        .engine_busy        (engine_busy),
        .link_reset_held    (link_reset_held),
        .part_idle          (part_idle),
        .wake_valid         (wake_valid),
        .wake_cycles        (wake_cycles),
        .cnt_event          (cnt_event),
        .cnt_track          (cnt_track),
        .cnt_truncated      (cnt_truncated),
        .cnt_unpaired       (cnt_unpaired),
        .cnt_dropped        (cnt_dropped),
        .cnt_dropped_count  (cnt_dropped_count),
        .cnt_partial        (cnt_partial)
    );

    // camera and PMT receivers
    logic        entry_valid;
    logic        entry_ready;
    logic        entry_eof;
    logic        entry_parity;
    logic [47:0] entry_data;
    logic        t0_valid;
    logic        t0_ready;
    logic [15:0] t0_window;
    logic [12:0] t0_value;
    logic        t0_none;
    logic        t0_pending;
    logic [15:0] windows_ended;
    logic        frame_open;
    logic        frame_partial;
    logic        window_open;

    hit_receiver u_hit (
        .cam_clk       (cam_clk_core),
        .cam_rst_n     (link_cam_rst_n),
        .cam_data      (cam_data_pad),
        .cam_frame     (cam_frame_pad),
        .core_clk      (core_clk_pad),
        .core_rst_n    (link_core_rst_n),
        .scan_en       (scan_en_pad),
        .entry_valid   (entry_valid),
        .entry_ready   (entry_ready),
        .entry_eof     (entry_eof),
        .entry_parity  (entry_parity),
        .entry_data    (entry_data),
        .frame_open    (frame_open),
        .frame_partial (frame_partial)
    );

    pmt_receiver u_pmt (
        .pmt_clk          (pmt_clk_core),
        .pmt_rst_n        (link_pmt_rst_n),
        .pmt_data         (pmt_data_pad),
        .pmt_frame        (pmt_frame_pad),
        .core_clk         (core_clk_pad),
        .core_rst_n       (link_core_rst_n),
        .cfg_cfd_fraction (cfg_cfd_fraction),
        .t0_valid         (t0_valid),
        .t0_ready         (t0_ready),
        .t0_window        (t0_window),
        .t0_value         (t0_value),
        .t0_none          (t0_none),
        .t0_pending       (t0_pending),
        .windows_ended    (windows_ended),
        .window_open      (window_open)
    );

    // events
    logic        evt_valid;
    logic        evt_take;
    logic [9:0]  evt_hits;
    logic [7:0]  evt_number;
    logic [12:0] evt_t0;
    logic [4:0]  evt_flags;
    logic        evt_done;
    logic        rd_valid;
    logic [8:0]  rd_index;
    logic        rd_data_valid;
    logic [7:0]  rd_x;
    logic [7:0]  rd_y;
    logic [15:0] rd_z;
    logic        event_builder_busy;

    event_builder u_event (
        .core_clk          (core_clk_pad),
        .rst_n             (link_core_rst_n),
        .core_rst_n        (core_rst_n),
        .link_reset_held   (link_reset_held),
        .entry_valid       (entry_valid),
        .entry_ready       (entry_ready),
        .entry_eof         (entry_eof),
        .entry_parity      (entry_parity),
        .entry_data        (entry_data),
        .t0_valid          (t0_valid),
        .t0_ready          (t0_ready),
        .t0_window         (t0_window),
        .t0_value          (t0_value),
        .t0_none           (t0_none),
        .t0_pending        (t0_pending),
        .windows_ended     (windows_ended),
        .frame_open        (frame_open),
        .frame_partial     (frame_partial),
        .window_open       (window_open),
        .cfg_z_scale       (cfg_z_scale),
        .evt_valid         (evt_valid),
        .evt_take          (evt_take),
        .evt_hits          (evt_hits),
        .evt_number        (evt_number),
        .evt_t0            (evt_t0),
        .evt_flags         (evt_flags),
        .evt_done          (evt_done),
        .rd_valid          (rd_valid),
        .rd_index          (rd_index),
        .rd_data_valid     (rd_data_valid),
        .rd_x              (rd_x),
        .rd_y              (rd_y),
        .rd_z              (rd_z),
        .cnt_truncated     (cnt_truncated),
        .cnt_unpaired      (cnt_unpaired),
        .cnt_dropped       (cnt_dropped),
        .cnt_dropped_count (cnt_dropped_count),
        .cnt_partial       (cnt_partial),
        .busy              (event_builder_busy)
    );

    // iteration
    logic [3:0]      run;
    logic            cmd_valid;
    logic [1:0]      cmd_code;
    logic            hit_valid;
    logic [1:0]      hit_op;
    logic [7:0]      hit_x;
    logic [7:0]      hit_y;
    logic [8:0]      hit_index;
    logic            road_valid;
    logic [6:0]      road_angle;
    logic [7:0]      road_radius;
    logic [3:0]      peak_valid;
    logic [3:0][7:0] peak_votes;
    logic [3:0][6:0] peak_angle;
    logic [3:0][7:0] peak_radius;
    logic [3:0]      mark_valid;
    logic [3:0][8:0] mark_index;
    logic            record_valid;
    logic            record_ready;
    logic [15:0]     record_word;
    logic [1:0]      record_last;

    iteration_controller u_iter (
        .core_clk           (core_clk_pad),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en_pad),
        .evt_valid          (evt_valid),
        .evt_take           (evt_take),
        .evt_hits           (evt_hits),
        .evt_number         (evt_number),
        .evt_t0             (evt_t0),
        .evt_flags          (evt_flags),
        .evt_done           (evt_done),
        .rd_valid           (rd_valid),
        .rd_index           (rd_index),
        .rd_data_valid      (rd_data_valid),
        .rd_x               (rd_x),
        .rd_y               (rd_y),
        .rd_z               (rd_z),
        .cfg_part_mask      (cfg_part_mask),
        .cfg_peak_threshold (cfg_peak_threshold),
        .part_reset         (reset_part),
        .run                (run),
        .cmd_valid          (cmd_valid),
        .cmd_code           (cmd_code),
        .hit_valid          (hit_valid),
        .hit_op             (hit_op),
        .hit_x              (hit_x),
        .hit_y              (hit_y),
        .hit_index          (hit_index),
        .road_valid         (road_valid),
        .road_angle         (road_angle),
        .road_radius        (road_radius),
        .peak_valid         (peak_valid),
        .peak_votes         (peak_votes),
        .peak_angle         (peak_angle),
        .peak_radius        (peak_radius),
        .mark_valid         (mark_valid),
        .mark_index         (mark_index),
        .idle               (part_idle),
        .out_valid          (record_valid),
        .out_ready          (record_ready),
        .out_word           (record_word),
        .out_last           (record_last),
        .wake_valid         (wake_valid),
        .wake_cycles        (wake_cycles),
        .busy               (engine_busy)
    );

    // partitions
    track_engine u_track0 (
        .core_clk       (core_clk_pad),
        .rst_n          (part_rst_n[0]),
        .run            (run[0]),
        .part_id        (2'd0),
        .cmd_valid      (cmd_valid),
        .cmd_code       (cmd_code),
        .hit_valid      (hit_valid),
        .hit_op         (hit_op),
        .hit_x          (hit_x),
        .hit_y          (hit_y),
        .hit_index      (hit_index),
        .road_valid     (road_valid),
        .road_angle     (road_angle),
        .road_radius    (road_radius),
        .cfg_road_width (cfg_road_width),
        .peak_valid     (peak_valid[0]),
        .peak_votes     (peak_votes[0]),
        .peak_angle     (peak_angle[0]),
        .peak_radius    (peak_radius[0]),
        .mark_valid     (mark_valid[0]),
        .mark_index     (mark_index[0]),
        .idle           (part_idle[0]),
        .test_mode      (test_mode_pad),
        .scan_en        (scan_en_pad),
        .scan_in        (1'b0),
        .scan_out       ()
    );

    track_engine u_track1 (
        .core_clk       (core_clk_pad),
        .rst_n          (part_rst_n[1]),
        .run            (run[1]),
        .part_id        (2'd1),
        .cmd_valid      (cmd_valid),
        .cmd_code       (cmd_code),
        .hit_valid      (hit_valid),
        .hit_op         (hit_op),
        .hit_x          (hit_x),
        .hit_y          (hit_y),
        .hit_index      (hit_index),
        .road_valid     (road_valid),
        .road_angle     (road_angle),
        .road_radius    (road_radius),
        .cfg_road_width (cfg_road_width),
        .peak_valid     (peak_valid[1]),
        .peak_votes     (peak_votes[1]),
        .peak_angle     (peak_angle[1]),
        .peak_radius    (peak_radius[1]),
        .mark_valid     (mark_valid[1]),
        .mark_index     (mark_index[1]),
        .idle           (part_idle[1]),
        .test_mode      (test_mode_pad),
        .scan_en        (scan_en_pad),
        .scan_in        (1'b0),
        .scan_out       ()
    );

    track_engine u_track2 (
        .core_clk       (core_clk_pad),
        .rst_n          (part_rst_n[2]),
        .run            (run[2]),
        .part_id        (2'd2),
        .cmd_valid      (cmd_valid),
        .cmd_code       (cmd_code),
        .hit_valid      (hit_valid),
        .hit_op         (hit_op),
        .hit_x          (hit_x),
        .hit_y          (hit_y),
        .hit_index      (hit_index),
        .road_valid     (road_valid),
        .road_angle     (road_angle),
        .road_radius    (road_radius),
        .cfg_road_width (cfg_road_width),
        .peak_valid     (peak_valid[2]),
        .peak_votes     (peak_votes[2]),
        .peak_angle     (peak_angle[2]),
        .peak_radius    (peak_radius[2]),
        .mark_valid     (mark_valid[2]),
        .mark_index     (mark_index[2]),
        .idle           (part_idle[2]),
        .test_mode      (test_mode_pad),
        .scan_en        (scan_en_pad),
        .scan_in        (1'b0),
        .scan_out       ()
    );

    track_engine u_track3 (
        .core_clk       (core_clk_pad),
        .rst_n          (part_rst_n[3]),
        .run            (run[3]),
        .part_id        (2'd3),
        .cmd_valid      (cmd_valid),
        .cmd_code       (cmd_code),
        .hit_valid      (hit_valid),
        .hit_op         (hit_op),
        .hit_x          (hit_x),
        .hit_y          (hit_y),
        .hit_index      (hit_index),
        .road_valid     (road_valid),
        .road_angle     (road_angle),
        .road_radius    (road_radius),
        .cfg_road_width (cfg_road_width),
        .peak_valid     (peak_valid[3]),
        .peak_votes     (peak_votes[3]),
        .peak_angle     (peak_angle[3]),
        .peak_radius    (peak_radius[3]),
        .mark_valid     (mark_valid[3]),
        .mark_index     (mark_index[3]),
        .idle           (part_idle[3]),
        .test_mode      (test_mode_pad),
        .scan_en        (scan_en_pad),
        .scan_in        (1'b0),
        .scan_out       ()
    );

    // output link
    output_link u_out (
        .core_clk        (core_clk_pad),
        .rst_n           (core_rst_n),
        .reg_rst_n       (reg_rst_n),
        .scan_en         (scan_en_pad),
        .reset_core_next (reset_core_next),
        .out_clk_div     (out_clk_div),
        .out_clk         (out_clk_core),
        .in_valid        (record_valid),
        .in_ready        (record_ready),
        .in_word         (record_word),
        .in_last         (record_last),
        .out_data        (out_data_core),
        .out_valid       (out_valid_core),
        .sent_track      (cnt_track),
        .sent_event      (cnt_event)
    );

endmodule
