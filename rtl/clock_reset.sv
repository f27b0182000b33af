module clock_reset (
    input  logic       core_clk,
    input  logic       cam_clk_pad,
    input  logic       pmt_clk_pad,
    input  logic       spi_clk_pad,
    input  logic       out_clk_div,
    output logic       cam_clk,
    output logic       pmt_clk,
    output logic       spi_clk,
    output logic       out_clk,

    input  logic       rst_n_pad,
    input  logic       test_mode,
    input  logic       reset_core,
    input  logic       reset_cam,
    input  logic       reset_pmt,
    input  logic [3:0] reset_part,

    input  logic       cam_frame_pad,
    input  logic       pmt_frame_pad,
    output logic       cam_frame_core,
    output logic       pmt_frame_core,

    output logic       reg_rst_n,
    output logic       core_rst_n,
    output logic       link_core_rst_n,
    output logic       link_cam_rst_n,
    output logic       link_pmt_rst_n,
    output logic       spi_rst_n,
    output logic [3:0] part_rst_n,
    output logic       link_reset_held
);

    logic       core_source_n;
    logic       core_request;
    logic       cam_request;
    logic       pmt_request;
    logic [3:0] part_request;
    logic       core_sync_rst_n;
    logic       link_source;
    logic       link_source_n;
    logic [3:0] quiet_count;
    logic       cam_chip_rst_n;
    logic       cam_link_rst_n;
    logic       pmt_chip_rst_n;
    logic       pmt_link_rst_n;

    // test clock selection
    clock_mux u_cam_mux (
        .clk0    (cam_clk_pad),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (cam_clk)
    );

    clock_mux u_pmt_mux (
        .clk0    (pmt_clk_pad),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (pmt_clk)
    );

    clock_mux u_spi_mux (
        .clk0    (spi_clk_pad),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (spi_clk)
    );

    clock_mux u_out_mux (
        .clk0    (out_clk_div),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (out_clk)
    );

    // register file and spi
    reset_sync u_reg_sync (
        .clk        (core_clk),
        .rst_n      (rst_n_pad),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_pad),
        .rst_out_n  (reg_rst_n)
    );

    reset_sync u_spi_sync (
        .clk        (spi_clk),
        .rst_n      (rst_n_pad),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_pad),
        .rst_out_n  (spi_rst_n)
    );

    // reset requests
    // the counters are scan flip-flops, so in shift mode their outputs are held off here
    assign core_request = reset_core & ~test_mode;
    assign cam_request = reset_cam & ~test_mode;
    assign pmt_request = reset_pmt & ~test_mode;
    assign part_request = reset_part & {4{~test_mode}};

    // core units
    assign core_source_n = rst_n_pad & ~core_request;

    reset_sync u_core_sync (
        .clk        (core_clk),
        .rst_n      (core_source_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_pad),
        .rst_out_n  (core_sync_rst_n)
    );

    // the register file's reset joins in, because a reset counter that starts high gives the core
    // synchronizer no clearing edge at rst_n in simulation
    assign core_rst_n = reg_rst_n & core_sync_rst_n;

    // partitions synchronize their own reset
    for (genvar part = 0; part < 4; part++) begin : g_part
        assign part_rst_n[part] = rst_n_pad & ~core_request & ~part_request[part];
    end

    // frame inputs for pairing and the link release
    sync_2ff u_cam_frame_sync (
        .clk   (core_clk),
        .rst_n (reg_rst_n),
        .d     (cam_frame_pad),
        .q     (cam_frame_core)
    );

    sync_2ff u_pmt_frame_sync (
        .clk   (core_clk),
        .rst_n (reg_rst_n),
        .d     (pmt_frame_pad),
        .q     (pmt_frame_core)
    );

    // link reset, held until both frame inputs have been low for 8 cycles
    // after rst_n the count starts at 10, because the frame synchronizers show their
    // cleared value for the first two cycles.
    assign link_source = core_request | cam_request | pmt_request;

    always_ff @(posedge core_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            quiet_count <= 4'd10;
            link_reset_held <= 1'b1;
        end else begin
            if (link_source || cam_frame_core || pmt_frame_core) begin
                quiet_count <= 4'd8;
            end else if (quiet_count != 4'd0) begin
                quiet_count <= quiet_count - 1'b1;
            end

            if (link_source) begin
                link_reset_held <= 1'b1;
            end else if (quiet_count <= 4'd1 && !cam_frame_core && !pmt_frame_core) begin
                link_reset_held <= 1'b0;
            end
        end
    end

    // link_reset_held is a scan flip-flop, so in shift mode the link synchronizers clear from the pin
    assign link_source_n = test_mode ? rst_n_pad : ~link_reset_held;

    reset_sync u_link_core_sync (
        .clk        (core_clk),
        .rst_n      (link_source_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_pad),
        .rst_out_n  (link_core_rst_n)
    );

    // rst_n also reaches each side through a synchronizer of its own, because link_reset_held may be
    // set from time zero and then gives the link synchronizers no clearing edge in simulation.
    reset_sync u_cam_sync (
        .clk        (cam_clk),
        .rst_n      (rst_n_pad),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_pad),
        .rst_out_n  (cam_chip_rst_n)
    );

    reset_sync u_link_cam_sync (
        .clk        (cam_clk),
        .rst_n      (link_source_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_pad),
        .rst_out_n  (cam_link_rst_n)
    );

    assign link_cam_rst_n = cam_chip_rst_n & cam_link_rst_n;

    reset_sync u_pmt_sync (
        .clk        (pmt_clk),
        .rst_n      (rst_n_pad),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_pad),
        .rst_out_n  (pmt_chip_rst_n)
    );

    reset_sync u_link_pmt_sync (
        .clk        (pmt_clk),
        .rst_n      (link_source_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_pad),
        .rst_out_n  (pmt_link_rst_n)
    );

    assign link_pmt_rst_n = pmt_chip_rst_n & pmt_link_rst_n;

endmodule
