module spi_registers (
    input  logic        spi_clk,
    input  logic        spi_rst_n,
    input  logic        rst_n_pad,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        test_mode,

    output logic [3:0]  cfg_part_mask,
    output logic [7:0]  cfg_peak_threshold,
    output logic [3:0]  cfg_road_width,
    output logic [7:0]  cfg_z_scale,
    output logic [3:0]  cfg_cfd_fraction,

    output logic        reset_core,
    output logic        reset_core_next,
    output logic        reset_cam,
    output logic        reset_pmt,
    output logic [3:0]  reset_part,

    input  logic        engine_busy,
    input  logic        link_reset_held,
    input  logic [3:0]  part_idle,
    input  logic        wake_valid,
    input  logic [3:0]  wake_cycles,
    input  logic        cnt_event,
    input  logic        cnt_track,
    input  logic        cnt_truncated,
    input  logic        cnt_unpaired,
    input  logic        cnt_dropped,
    input  logic [15:0] cnt_dropped_count,
    input  logic        cnt_partial
);

    localparam logic [6:0] ADDRESS_ID             = 7'h00;
    localparam logic [6:0] ADDRESS_PART_MASK      = 7'h01;
    localparam logic [6:0] ADDRESS_PEAK_THRESHOLD = 7'h02;
    localparam logic [6:0] ADDRESS_ROAD_WIDTH     = 7'h03;
    localparam logic [6:0] ADDRESS_Z_SCALE        = 7'h04;
    localparam logic [6:0] ADDRESS_CFD_FRACTION   = 7'h05;
    localparam logic [6:0] ADDRESS_RESET_CONTROL  = 7'h06;
    localparam logic [6:0] ADDRESS_STATUS         = 7'h07;
    localparam logic [6:0] ADDRESS_WAKE_MAX       = 7'h08;
    localparam logic [6:0] ADDRESS_COUNTER_CLEAR  = 7'h0f;
    localparam logic [6:0] ADDRESS_EVENTS         = 7'h10;
    localparam logic [6:0] ADDRESS_TRACKS         = 7'h11;
    localparam logic [6:0] ADDRESS_HITS_DROPPED   = 7'h12;
    localparam logic [6:0] ADDRESS_HITS_TRUNCATED = 7'h13;
    localparam logic [6:0] ADDRESS_PARTIAL_HITS   = 7'h14;
    localparam logic [6:0] ADDRESS_UNPAIRED       = 7'h15;

    logic [31:0] transfer_bits;
    logic        complete;
    logic        read_request;
    logic [6:0]  read_address;
    logic        read_acknowledge;
    logic [15:0] read_data;

    logic        deselect_seen;
    logic        deselect_previous;
    logic        complete_seen;
    logic        request_seen;
    logic        write_armed;
    logic        transfer_end;
    logic        write_strobe;
    logic [6:0]  write_address;
    logic [15:0] write_data;
    logic        counter_clear;
    logic [6:0]  reset_start;
    logic [15:0] read_value;

    logic [3:0]  wake_max;
    logic [15:0] events;
    logic [15:0] tracks;
    logic [15:0] hits_dropped;
    logic [15:0] hits_truncated;
    logic [15:0] partial_hits;
    logic [15:0] unpaired;

    spi_slave u_slave (
        .spi_clk          (spi_clk),
        .spi_rst_n        (spi_rst_n),
        .rst_n_pad        (rst_n_pad),
        .spi_cs_n         (spi_cs_n),
        .test_mode        (test_mode),
        .spi_mosi         (spi_mosi),
        .spi_miso         (spi_miso),
        .transfer_bits    (transfer_bits),
        .complete         (complete),
        .read_request     (read_request),
        .read_address     (read_address),
        .read_acknowledge (read_acknowledge),
        .read_data        (read_data)
    );

    // crossing into core_clk
    // transfer_bits and read_address are held while the synchronized flags are read
    sync_2ff u_select_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (spi_cs_n),
        .q     (deselect_seen)
    );

    sync_2ff u_complete_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (complete),
        .q     (complete_seen)
    );

    sync_2ff u_request_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (read_request),
        .q     (request_seen)
    );

    // write on the rise of spi_cs_n
    // write_armed is cleared by each executed transfer, so a select pulse with no clock cannot repeat it
    assign transfer_end = deselect_seen & ~deselect_previous & complete_seen & write_armed;
    assign write_strobe = transfer_end & transfer_bits[31];
    assign write_address = transfer_bits[30:24];
    assign write_data = transfer_bits[15:0];

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            deselect_previous <= 1'b0;
            write_armed <= 1'b0;
        end else begin
            deselect_previous <= deselect_seen;
            if (!complete_seen) begin
                write_armed <= 1'b1;
            end else if (transfer_end) begin
                write_armed <= 1'b0;
            end
        end
    end

    // configuration
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_part_mask <= 4'hf;
            cfg_peak_threshold <= 8'h0a;
            cfg_road_width <= 4'h2;
            cfg_z_scale <= 8'h40;
            cfg_cfd_fraction <= 4'h8;
        end else if (write_strobe) begin
            case (write_address)
                ADDRESS_PART_MASK: cfg_part_mask <= write_data[3:0];
                ADDRESS_PEAK_THRESHOLD: cfg_peak_threshold <= write_data[7:0];
                ADDRESS_ROAD_WIDTH: cfg_road_width <= write_data[3:0];
                ADDRESS_Z_SCALE: cfg_z_scale <= write_data[7:0];
                ADDRESS_CFD_FRACTION: cfg_cfd_fraction <= write_data[3:0];
                default: ;
            endcase
        end
    end

    // reset counters
    assign reset_start = (write_strobe && write_address == ADDRESS_RESET_CONTROL) ? write_data[6:0] : 7'd0;

    reset_counter u_reset_core (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .start      (reset_start[0]),
        .reset_out  (reset_core),
        .reset_next (reset_core_next)
    );

    reset_counter u_reset_cam (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .start      (reset_start[1]),
        .reset_out  (reset_cam),
        .reset_next ()
    );

    reset_counter u_reset_pmt (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .start      (reset_start[2]),
        .reset_out  (reset_pmt),
        .reset_next ()
    );

    for (genvar part = 0; part < 4; part++) begin : g_reset_part
        reset_counter u_reset_part (
            .clk        (core_clk),
            .rst_n      (rst_n),
            .test_mode  (test_mode),
            .start      (reset_start[3 + part]),
            .reset_out  (reset_part[part]),
            .reset_next ()
        );
    end

    // counters
    assign counter_clear = write_strobe & (write_address == ADDRESS_COUNTER_CLEAR) & write_data[0];

    function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [15:0] amount);
        logic [16:0] total;
        total = {1'b0, value} + {1'b0, amount};
        return total[16] ? 16'hffff : total[15:0];
    endfunction

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            wake_max <= '0;
            events <= '0;
            tracks <= '0;
            hits_dropped <= '0;
            hits_truncated <= '0;
            partial_hits <= '0;
            unpaired <= '0;
        end else if (counter_clear) begin
            wake_max <= '0;
            events <= '0;
            tracks <= '0;
            hits_dropped <= '0;
            hits_truncated <= '0;
            partial_hits <= '0;
            unpaired <= '0;
        end else begin
            if (wake_valid && wake_cycles > wake_max) begin
                wake_max <= wake_cycles;
            end
            events <= saturating_add(events, {15'd0, cnt_event});
            tracks <= saturating_add(tracks, {15'd0, cnt_track});
            // a drop count is added only while link_reset_held is low: the link reset that it starts
            // clears the count one edge later, through its synchronizer's clear
            hits_dropped <= saturating_add(hits_dropped, (cnt_dropped && !link_reset_held) ? cnt_dropped_count : 16'd0);
            hits_truncated <= saturating_add(hits_truncated, {15'd0, cnt_truncated});
            partial_hits <= saturating_add(partial_hits, {15'd0, cnt_partial});
            unpaired <= saturating_add(unpaired, {15'd0, cnt_unpaired});
        end
    end

    // read fetch
    always_comb begin
        case (read_address)
            ADDRESS_ID: read_value = 16'h0b71;
            ADDRESS_PART_MASK: read_value = {12'd0, cfg_part_mask};
            ADDRESS_PEAK_THRESHOLD: read_value = {8'd0, cfg_peak_threshold};
            ADDRESS_ROAD_WIDTH: read_value = {12'd0, cfg_road_width};
            ADDRESS_Z_SCALE: read_value = {8'd0, cfg_z_scale};
            ADDRESS_CFD_FRACTION: read_value = {12'd0, cfg_cfd_fraction};
            ADDRESS_RESET_CONTROL: read_value = {9'd0, reset_part, reset_pmt, reset_cam, reset_core};
            ADDRESS_STATUS: read_value = {10'd0, part_idle, link_reset_held, engine_busy};
            ADDRESS_WAKE_MAX: read_value = {12'd0, wake_max};
            ADDRESS_EVENTS: read_value = events;
            ADDRESS_TRACKS: read_value = tracks;
            ADDRESS_HITS_DROPPED: read_value = hits_dropped;
            ADDRESS_HITS_TRUNCATED: read_value = hits_truncated;
            ADDRESS_PARTIAL_HITS: read_value = partial_hits;
            ADDRESS_UNPAIRED: read_value = unpaired;
            default: read_value = 16'd0;
        endcase
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_acknowledge <= 1'b0;
            read_data <= '0;
        end else if (request_seen && !read_acknowledge) begin
            read_acknowledge <= 1'b1;
            read_data <= read_value;
        end else if (!request_seen) begin
            read_acknowledge <= 1'b0;
        end
    end

endmodule
