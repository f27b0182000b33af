module reset_request_check (
    input logic        spi_clk,
    input logic        spi_rst_n,
    input logic        spi_cs_n,
    input logic        spi_mosi,
    input logic        core_clk,
    input logic        rst_n,
    input logic        test_mode,
    input logic        engine_busy,
    input logic        link_reset_held,
    input logic [3:0]  part_idle,
    input logic        wake_valid,
    input logic [3:0]  wake_cycles,
    input logic        cnt_event,
    input logic        cnt_track,
    input logic        cnt_truncated,
    input logic        cnt_unpaired,
    input logic        cnt_dropped,
    input logic [15:0] cnt_dropped_count,
    input logic        cnt_partial
);

    logic        spi_miso;
    logic [3:0]  cfg_part_mask;
    logic [7:0]  cfg_peak_threshold;
    logic [3:0]  cfg_road_width;
    logic [7:0]  cfg_z_scale;
    logic [3:0]  cfg_cfd_fraction;
    logic        reset_core;
    logic        reset_cam;
    logic        reset_pmt;
    logic [3:0]  reset_part;
    logic [1:0]  released_edges;

    spi_registers registers (
        .spi_clk            (spi_clk),
        .spi_rst_n          (spi_rst_n),
        .spi_cs_n           (spi_cs_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .core_clk           (core_clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .cfg_part_mask      (cfg_part_mask),
        .cfg_peak_threshold (cfg_peak_threshold),
        .cfg_road_width     (cfg_road_width),
        .cfg_z_scale        (cfg_z_scale),
        .cfg_cfd_fraction   (cfg_cfd_fraction),
        .reset_core         (reset_core),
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

    release_edges u_edges (
        .core_clk  (core_clk),
        .reg_rst_n (rst_n),
        .count     (released_edges)
    );

    // start in reset with the clocks low
    logic first;

    first_step u_first (
        .first (first)
    );

    always_comb begin
        if (first) begin
            assume (!rst_n);
            assume (!spi_rst_n);
            assume (!core_clk);
            assume (!spi_clk);
        end
    end

    always_comb begin
        assume (!test_mode);
    end

    // the link requests stay low for the first two edges after the release
    always_comb begin
`ifdef ANY_EDGE
        if (1'b1) begin
`else
        if (released_edges < 2'd2) begin
`endif
            requests_low: assert (!reset_core && !reset_cam && !reset_pmt);
        end
    end

endmodule
