module trigger_pairing (
    input  logic       core_clk,
    input  logic       rst_n,
    input  logic       cam_frame_core,
    input  logic       pmt_frame_core,
    output logic       head_valid,
    output logic       head_closed,
    output logic       head_has_frame,
    output logic [3:0] head_frame,
    output logic       head_has_window,
    output logic [3:0] head_window,
    output logic [7:0] head_number,
    input  logic       head_pop,
    output logic       unpaired,
    output logic       busy
);

    localparam int PAIR_CYCLES = 64;
    localparam int DEPTH = 4;

    // rises
    logic       cam_last;
    logic       pmt_last;
    logic       cam_rise;
    logic       pmt_rise;
    logic [3:0] frame_count;
    logic [3:0] window_count;

    assign cam_rise = cam_frame_core & ~cam_last;
    assign pmt_rise = pmt_frame_core & ~pmt_last;

    // the last values start high, so a frame already running at the release is never counted
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            cam_last <= 1'b1;
            pmt_last <= 1'b1;
            frame_count <= 4'd0;
            window_count <= 4'd0;
        end else begin
            cam_last <= cam_frame_core;
            pmt_last <= pmt_frame_core;
            if (cam_rise) begin
                frame_count <= frame_count + 4'd1;
            end
            if (pmt_rise) begin
                window_count <= window_count + 4'd1;
            end
        end
    end

    // open trigger, waiting for its partner
    logic       open;
    logic       open_has_frame;
    logic [3:0] open_frame;
    logic [3:0] open_window;
    logic [7:0] open_number;
    logic [6:0] open_age;
    logic [7:0] trigger_count;

    logic pair_cam;
    logic pair_pmt;
    logic spare_cam;
    logic spare_pmt;
    logic expire;
    logic close_open;
    logic close_both;
    logic create_open;

    assign pair_cam = open & ~open_has_frame & cam_rise;
    assign pair_pmt = open & open_has_frame & pmt_rise;
    assign spare_cam = cam_rise & ~pair_cam;
    assign spare_pmt = pmt_rise & ~pair_pmt;
    assign expire = open & (open_age == 7'(PAIR_CYCLES));
    assign close_open = open & (pair_cam | pair_pmt | expire
                                | (open_has_frame & spare_cam)
                                | (~open_has_frame & spare_pmt));
    assign close_both = spare_cam & spare_pmt;
    assign create_open = spare_cam ^ spare_pmt;

    // closed triggers
    logic       entry_has_frame   [DEPTH];
    logic [3:0] entry_frame       [DEPTH];
    logic       entry_has_window  [DEPTH];
    logic [3:0] entry_window      [DEPTH];
    logic [7:0] entry_number      [DEPTH];
    logic [1:0] read_pointer;
    logic [1:0] write_pointer;
    logic [2:0] fill;

    logic       push;
    logic       pop;
    logic       push_has_frame;
    logic [3:0] push_frame;
    logic       push_has_window;
    logic [3:0] push_window;
    logic [7:0] push_number;

    assign pop = head_pop & (fill != 3'd0);
    assign push = (close_open | close_both) & ((fill != 3'(DEPTH)) | pop);

    always_comb begin
        if (close_open) begin
            push_has_frame = open_has_frame | pair_cam;
            push_has_window = ~open_has_frame | pair_pmt;
            push_frame = pair_cam ? frame_count : open_frame;
            push_window = pair_pmt ? window_count : open_window;
            push_number = open_number;
        end else begin
            push_has_frame = 1'b1;
            push_has_window = 1'b1;
            push_frame = frame_count;
            push_window = window_count;
            push_number = trigger_count;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
            open_has_frame <= 1'b0;
            open_frame <= 4'd0;
            open_window <= 4'd0;
            open_number <= 8'd0;
            open_age <= 7'd0;
            trigger_count <= 8'd0;
            unpaired <= 1'b0;
        end else begin
            unpaired <= close_open & ~pair_cam & ~pair_pmt;

            if (open) begin
                open_age <= open_age + 7'd1;
            end
            if (close_open) begin
                open <= 1'b0;
            end

            // a trigger takes its number when it opens, so a dropped one leaves a gap
            if (create_open) begin
                open <= 1'b1;
                open_has_frame <= spare_cam;
                open_frame <= frame_count;
                open_window <= window_count;
                open_number <= trigger_count;
                open_age <= 7'd1;
            end
            if (create_open | close_both) begin
                trigger_count <= trigger_count + 8'd1;
            end
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            fill <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            fill <= fill + 3'(push) - 3'(pop);
        end
    end

    always_ff @(posedge core_clk) begin
        if (push) begin
            entry_has_frame[write_pointer] <= push_has_frame;
            entry_frame[write_pointer] <= push_frame;
            entry_has_window[write_pointer] <= push_has_window;
            entry_window[write_pointer] <= push_window;
            entry_number[write_pointer] <= push_number;
        end
    end

    // head is the oldest closed trigger, else the open one
    always_comb begin
        if (fill != 3'd0) begin
            head_valid = 1'b1;
            head_closed = 1'b1;
            head_has_frame = entry_has_frame[read_pointer];
            head_frame = entry_frame[read_pointer];
            head_has_window = entry_has_window[read_pointer];
            head_window = entry_window[read_pointer];
            head_number = entry_number[read_pointer];
        end else begin
            head_valid = open;
            head_closed = 1'b0;
            head_has_frame = open_has_frame;
            head_frame = open_frame;
            head_has_window = ~open_has_frame;
            head_window = open_window;
            head_number = open_number;
        end
    end

    assign busy = open | (fill != 3'd0);

endmodule
