module trigger_pairing (
    input  logic       core_clk,
    input  logic       rst_n,
    input  logic        frame_open,
    input  logic        frame_partial,
    input  logic        window_open,
    output logic        head_valid,
    output logic        head_closed,
    output logic        head_has_frame,
    output logic [15:0] head_frame,
    output logic        head_has_window,
    output logic [15:0] head_window,
    output logic [7:0]  head_number,
    output logic [15:0] lost_frame_first,
    output logic [15:0] lost_frame_end,
    output logic [15:0] lost_window_first,
    output logic [15:0] lost_window_end,
    input  logic        head_pop,
    output logic [15:0] frames_ended,
    output logic        partial_ended,
    output logic        unpaired,
    output logic        busy
);

    localparam int PAIR_CYCLES = 64;
    localparam int DEPTH = 16;
    localparam int LOST_BITS = 14;

    // rises and falls of the receivers' own frame and window states
    // a receiver's state rises only for a frame or window that it takes, so both sides count the
    // same ones whatever the order in which the link reset releases them
    logic       cam_last;
    logic       pmt_last;
    logic       cam_rise;
    logic       pmt_rise;
    logic       cam_fall;
    logic       cam_fall_seen;

    assign cam_rise = frame_open & ~cam_last;
    assign pmt_rise = window_open & ~pmt_last;
    assign cam_fall = ~frame_open & cam_last;

    // frames_ended trails the fall by two edges, so the hit FIFO already shows the frame's last entry
    // frame_partial, synchronized apart from the frame state, has settled by then too
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            cam_last <= 1'b0;
            pmt_last <= 1'b0;
            cam_fall_seen <= 1'b0;
            frames_ended <= 16'd0;
        end else begin
            cam_last <= frame_open;
            pmt_last <= window_open;
            cam_fall_seen <= cam_fall;
            if (cam_fall_seen) begin
                frames_ended <= frames_ended + 16'd1;
            end
        end
    end

    assign partial_ended = cam_fall_seen & frame_partial;

    // open trigger, waiting for its partner
    logic       open;
    logic       open_has_frame;
    logic [6:0] open_age;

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
    // a trigger that closes while the queue is full is counted as lost and still gives a record in
    // its place. the lost ones follow every queued trigger, so later ones are lost too until they
    // have been taken.
    // Every rise belongs to exactly one trigger, in order, so the head's frame and window numbers
    // are counts of the frames and windows of the triggers taken before it, and the queue keeps
    // only which of the two each trigger has. The lost count holds more triggers than can close,
    // one per frame or window spacing, while the queue's 16 and both store halves hold the
    // longest events. The lost triggers' frames and windows are the numbers from the first after
    // the queued triggers' up to the count of every closed trigger's; the event builder discards
    // what it holds of them at once, because none of them gives a record of its own.
    logic                 entry_has_frame  [DEPTH];
    logic                 entry_has_window [DEPTH];
    logic [3:0]           read_pointer;
    logic [3:0]           write_pointer;
    logic [4:0]           fill;
    logic [LOST_BITS-1:0] lost;
    logic [15:0]          frame_closed;
    logic [15:0]          window_closed;
    logic [15:0]          frame_next;
    logic [15:0]          window_next;
    logic [7:0]           head_count;

    logic       close;
    logic       push;
    logic       pop;
    logic       pop_lost;
    logic       pop_entry;
    logic       lose;
    logic       lost_first;
    logic       lost_done;
    logic       push_has_frame;
    logic       push_has_window;

    assign close = close_open | close_both;
    assign lost_first = (fill == 5'd0) & (lost != '0);
    assign pop = head_pop & ((fill != 5'd0) | (lost != '0));
    assign pop_lost = pop & lost_first;
    assign pop_entry = pop & ~lost_first;
    assign push = close & (lost == '0) & ((fill != 5'(DEPTH)) | pop_entry);
    assign lose = close & ~push;
    assign lost_done = pop_lost & ~lose & (lost == LOST_BITS'(1));

    always_comb begin
        if (close_open) begin
            push_has_frame = open_has_frame | pair_cam;
            push_has_window = ~open_has_frame | pair_pmt;
        end else begin
            push_has_frame = 1'b1;
            push_has_window = 1'b1;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
            open_has_frame <= 1'b0;
            open_age <= 7'd0;
            unpaired <= 1'b0;
        end else begin
            unpaired <= close_open & ~pair_cam & ~pair_pmt;

            if (open) begin
                open_age <= open_age + 7'd1;
            end
            if (close_open) begin
                open <= 1'b0;
            end

            if (create_open) begin
                open <= 1'b1;
                open_has_frame <= spare_cam;
                open_age <= 7'd1;
            end
        end
    end

    // every trigger gives a record, so the head's number is the count of records taken
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 4'd0;
            write_pointer <= 4'd0;
            fill <= 5'd0;
            lost <= '0;
            frame_closed <= 16'd0;
            window_closed <= 16'd0;
            lost_frame_first <= 16'd0;
            lost_window_first <= 16'd0;
            frame_next <= 16'd0;
            window_next <= 16'd0;
            head_count <= 8'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop_entry) begin
                read_pointer <= read_pointer + 4'd1;
            end
            if (pop) begin
                head_count <= head_count + 8'd1;
            end
            fill <= fill + 5'(push) - 5'(pop_entry);

            if (lose & ~pop_lost & (lost != '1)) begin
                lost <= lost + 1'b1;
            end else if (pop_lost & ~lose) begin
                lost <= lost - 1'b1;
            end

            // the head's numbers pass over the lost triggers' frames and windows once the last of
            // them is taken, when every closed trigger has been taken
            if (pop_entry & entry_has_frame[read_pointer]) begin
                frame_next <= frame_next + 16'd1;
            end else if (lost_done) begin
                frame_next <= frame_closed;
            end
            if (pop_entry & entry_has_window[read_pointer]) begin
                window_next <= window_next + 16'd1;
            end else if (lost_done) begin
                window_next <= window_closed;
            end

            if (close & push_has_frame) begin
                frame_closed <= frame_closed + 16'd1;
            end
            if (close & push_has_window) begin
                window_closed <= window_closed + 16'd1;
            end

            // while none is lost, the first lost numbers are those that the next closed trigger takes
            if (push & push_has_frame) begin
                lost_frame_first <= lost_frame_first + 16'd1;
            end else if (lost_done) begin
                lost_frame_first <= frame_closed;
            end
            if (push & push_has_window) begin
                lost_window_first <= lost_window_first + 16'd1;
            end else if (lost_done) begin
                lost_window_first <= window_closed;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (push) begin
            entry_has_frame[write_pointer] <= push_has_frame;
            entry_has_window[write_pointer] <= push_has_window;
        end
    end

    // head is the oldest closed trigger, then a lost one, else the open one
    // a lost trigger shows neither frame nor window
    assign head_number = head_count;
    assign head_frame = frame_next;
    assign head_window = window_next;
    assign lost_frame_end = frame_closed;
    assign lost_window_end = window_closed;

    always_comb begin
        if (lost_first) begin
            head_valid = 1'b1;
            head_closed = 1'b1;
            head_has_frame = 1'b0;
            head_has_window = 1'b0;
        end else if (fill != 5'd0) begin
            head_valid = 1'b1;
            head_closed = 1'b1;
            head_has_frame = entry_has_frame[read_pointer];
            head_has_window = entry_has_window[read_pointer];
        end else begin
            head_valid = open;
            head_closed = 1'b0;
            head_has_frame = open_has_frame;
            head_has_window = ~open_has_frame;
        end
    end

    assign busy = open | (fill != 5'd0) | (lost != '0);

endmodule
