module event_builder (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        core_rst_n,
    input  logic        link_reset_held,
    input  logic        entry_valid,
    output logic        entry_ready,
    input  logic        entry_eof,
    input  logic        entry_parity,
    input  logic [47:0] entry_data,
    input  logic        t0_valid,
    output logic        t0_ready,
    input  logic [15:0] t0_window,
    input  logic [12:0] t0_value,
    input  logic        t0_none,
    input  logic        t0_pending,
    input  logic [15:0] windows_ended,
    input  logic        frame_open,
    input  logic        frame_partial,
    input  logic        window_open,
    input  logic [7:0]  cfg_z_scale,
    output logic        evt_valid,
    input  logic        evt_take,
    output logic [9:0]  evt_hits,
    output logic [7:0]  evt_number,
    output logic [12:0] evt_t0,
    output logic [4:0]  evt_flags,
    input  logic        evt_done,
    input  logic        rd_valid,
    input  logic [8:0]  rd_index,
    output logic        rd_data_valid,
    output logic [7:0]  rd_x,
    output logic [7:0]  rd_y,
    output logic [15:0] rd_z,
    output logic        cnt_truncated,
    output logic        cnt_unpaired,
    output logic        cnt_dropped,
    output logic [15:0] cnt_dropped_count,
    output logic        cnt_partial,
    output logic        busy
);

    localparam int STORE_DEPTH = 512;

    typedef enum logic [1:0] {
        HALF_FREE,
        HALF_FILL,
        HALF_T0,
        HALF_READY
    } half_state_t;

    logic [15:0] dropped_seen;

    // trigger pairing
    logic        head_valid;
    logic        head_closed;
    logic        head_has_frame;
    logic [15:0] head_frame;
    logic        head_has_window;
    logic [15:0] head_window;
    logic [7:0]  head_number;
    logic [15:0] lost_frame_first;
    logic [15:0] lost_frame_end;
    logic [15:0] lost_window_first;
    logic [15:0] lost_window_end;
    logic        head_pop;
    logic [15:0] frames_ended;
    logic        partial_ended;

    logic        pairing_busy;

    trigger_pairing u_pairing (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .frame_open      (frame_open),
        .frame_partial   (frame_partial),
        .window_open     (window_open),
        .head_valid      (head_valid),
        .head_closed     (head_closed),
        .head_has_frame  (head_has_frame),
        .head_frame      (head_frame),
        .head_has_window (head_has_window),
        .head_window     (head_window),
        .head_number     (head_number),
        .lost_frame_first  (lost_frame_first),
        .lost_frame_end    (lost_frame_end),
        .lost_window_first (lost_window_first),
        .lost_window_end   (lost_window_end),
        .head_pop        (head_pop),
        .frames_ended    (frames_ended),
        .partial_ended   (partial_ended),
        .unpaired        (cnt_unpaired),
        .busy            (pairing_busy)
    );

    // fill, t0 and offer states take the link reset, and the controller's ownership the core reset
    half_state_t half_state [2];
    logic [1:0]  half_taken;
    logic [9:0]  half_hits [2];
    logic [7:0]  half_number [2];
    logic        half_has_window [2];
    logic [15:0] half_window [2];
    logic [12:0] half_t0 [2];
    logic [4:0]  half_flags [2];

    logic fill_half;
    logic t0_half;
    logic offer_half;
    logic read_half;

    // filling
    logic       fill_active;
    logic       frame_done;
    logic [9:0] fill_count;
    logic       fill_truncated;
    logic       fill_end_lost;
    logic       fill_no_frame;
    logic       fill_start;
    logic       fill_finish;

    logic [15:0] fifo_frame;
    logic [15:0] entry_frame;
    logic [15:0] frame_distance;
    logic        entry_same;
    logic        entry_later;
    logic        entry_earlier;
    logic [15:0] lost_first_distance;
    logic [15:0] lost_end_distance;
    logic        entry_lost;
    logic [15:0] ended_distance;
    logic        frame_over;
    logic        entry_move;
    logic        entry_hit;

    // an end mark carries its frame's number, and a hit is of the last entry's frame or the next
    assign entry_frame = entry_eof ? entry_data[31:16] : fifo_frame + 16'(entry_parity ^ fifo_frame[0]);
    assign frame_distance = entry_frame - head_frame;
    assign entry_same = (frame_distance == 16'd0);
    assign entry_later = ~entry_same & ~frame_distance[15];
    assign entry_earlier = frame_distance[15];

    // the camera side has closed the head's frame, so an empty FIFO means its end mark was lost
    assign ended_distance = frames_ended - head_frame;
    assign frame_over = (ended_distance != 16'd0) & ~ended_distance[15];

    // an entry of a frame whose trigger is kept in place belongs to no record of its own
    assign lost_first_distance = entry_frame - lost_frame_first;
    assign lost_end_distance = entry_frame - lost_frame_end;
    assign entry_lost = ~lost_first_distance[15] & lost_end_distance[15];

    // an entry of a frame before the head's belongs to a trigger whose record has been given, and
    // one of a lost trigger's frame to none, so both leave at once, whatever the store's state; one
    // of the head's frame waits for its fill
    assign entry_ready = entry_earlier | entry_lost
                         | (fill_active & head_has_frame & ~frame_done & entry_same);
    assign entry_move = entry_valid & entry_ready;
    assign entry_hit = entry_move & entry_same & ~entry_lost & ~entry_eof;

    assign fill_start = ~fill_active & head_valid
                        & (half_state[fill_half] == HALF_FREE) & ~half_taken[fill_half];
    assign fill_finish = fill_active & frame_done & head_closed;
    assign head_pop = fill_finish;

    logic        write_valid;
    logic        write_half;
    logic [8:0]  write_address;
    logic [47:0] write_data;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_active <= 1'b0;
            frame_done <= 1'b0;
            fill_count <= 10'd0;
            fill_truncated <= 1'b0;
            fill_end_lost <= 1'b0;
            fill_no_frame <= 1'b0;
            fill_half <= 1'b0;
            write_valid <= 1'b0;
            write_half <= 1'b0;
            write_address <= 9'd0;
            cnt_truncated <= 1'b0;
            cnt_dropped <= 1'b0;
            cnt_dropped_count <= 16'd0;
            cnt_partial <= 1'b0;
            dropped_seen <= 16'd0;
            fifo_frame <= 16'd0;
        end else begin
            write_valid <= 1'b0;
            cnt_truncated <= 1'b0;
            cnt_dropped <= 1'b0;
            cnt_partial <= partial_ended;

            if (entry_move) begin
                fifo_frame <= entry_frame;
            end

            if (fill_start) begin
                fill_active <= 1'b1;
                frame_done <= 1'b0;
                fill_count <= 10'd0;
                fill_truncated <= 1'b0;
                fill_end_lost <= 1'b0;
                fill_no_frame <= 1'b0;
            end

            // hits of the frame
            if (entry_hit) begin
                if (fill_count == 10'(STORE_DEPTH)) begin
                    fill_truncated <= 1'b1;
                    cnt_truncated <= 1'b1;
                end else begin
                    write_valid <= 1'b1;
                    write_half <= fill_half;
                    write_address <= fill_count[8:0];
                    fill_count <= fill_count + 10'd1;
                end
            end

            // end marks of this and of earlier frames carry the running count of dropped hits
            if (entry_move & entry_eof) begin
                cnt_dropped <= (entry_data[15:0] != dropped_seen);
                cnt_dropped_count <= entry_data[15:0] - dropped_seen;
                dropped_seen <= entry_data[15:0];
                if (entry_same & ~entry_lost) begin
                    frame_done <= 1'b1;
                end
            end

            // a later frame ends this one, and its entry stays for the next trigger
            if (fill_active & head_has_frame & ~frame_done & entry_valid & entry_later) begin
                frame_done <= 1'b1;
                fill_end_lost <= 1'b1;
            end

            // so does the frame's own end on the camera side, once nothing of it is left
            if (fill_active & head_has_frame & ~frame_done & ~entry_valid & frame_over) begin
                frame_done <= 1'b1;
                fill_end_lost <= 1'b1;
            end

            if (fill_active & ~head_has_frame & head_closed & ~frame_done) begin
                frame_done <= 1'b1;
                fill_no_frame <= 1'b1;
            end

            if (fill_finish) begin
                fill_active <= 1'b0;
                fill_half <= ~fill_half;
            end
        end
    end

    // taken whenever the FIFO shows an entry, because the store reads it only in the cycle after a
    // hit. entry_hit as the enable would hang the whole word on the FIFO's frame compare, and no
    // enable would sample an entry that the camera side is still writing.
    always_ff @(posedge core_clk) begin
        if (entry_valid) begin
            write_data <= entry_data;
        end
    end

    // t0 of the window
    logic        t0_active;
    logic [15:0] window_distance;
    logic        t0_same;
    logic        t0_later;
    logic        t0_taken;
    logic [15:0] window_first;
    logic [15:0] window_stale_distance;
    logic        t0_stale;
    logic [15:0] window_lost_first_distance;
    logic [15:0] window_lost_end_distance;
    logic        t0_lost;
    logic [15:0] window_ended_distance;
    logic        window_over;
    logic        t0_missing;
    logic        t0_advance;

    assign t0_active = (half_state[t0_half] == HALF_T0);
    assign window_distance = t0_window - half_window[t0_half];
    assign t0_same = (window_distance == 16'd0);
    assign t0_later = ~t0_same & ~window_distance[15];
    // the first window that a record still waits for is the t0 half's, or, with no half in its t0
    // stage, the head's; a half without a window holds the number of the next one. A t0 of an
    // earlier window belongs to a trigger whose record has been given, so it leaves at once.
    assign window_first = t0_active ? half_window[t0_half] : head_window;
    assign window_stale_distance = t0_window - window_first;
    assign t0_stale = window_stale_distance[15];
    // so does the t0 of a lost trigger's window, which no record takes
    assign window_lost_first_distance = t0_window - lost_window_first;
    assign window_lost_end_distance = t0_window - lost_window_end;
    assign t0_lost = ~window_lost_first_distance[15] & window_lost_end_distance[15];
    assign t0_ready = t0_stale | t0_lost | (t0_active & half_has_window[t0_half] & t0_same);
    assign t0_taken = t0_valid & t0_same;

    // a window that has ended with no t0 of it queued lost its t0, so the event goes on without it
    assign window_ended_distance = windows_ended - half_window[t0_half];
    assign window_over = (window_ended_distance != 16'd0) & ~window_ended_distance[15];
    assign t0_missing = window_over & (~t0_pending | t0_later);

    // the halves' states take the link reset from link_reset_held at the next edge, not through its
    // synchronizer's clear, because the engines, which that reset does not hold, read the offer
    // within the same cycle
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            half_state[0] <= HALF_FREE;
            half_state[1] <= HALF_FREE;
            t0_half <= 1'b0;
            offer_half <= 1'b0;
        end else if (link_reset_held) begin
            half_state[0] <= HALF_FREE;
            half_state[1] <= HALF_FREE;
            t0_half <= 1'b0;
            offer_half <= 1'b0;
        end else begin
            if (fill_start) begin
                half_state[fill_half] <= HALF_FILL;
            end
            if (fill_finish) begin
                half_state[fill_half] <= HALF_T0;
            end
            if (t0_advance) begin
                half_state[t0_half] <= HALF_READY;
                t0_half <= ~t0_half;
            end
            if (evt_take & evt_valid) begin
                half_state[offer_half] <= HALF_FREE;
                offer_half <= ~offer_half;
            end
        end
    end

    // a later window means this one's t0 was lost, so the event goes on without it
    assign t0_advance = t0_active & (~half_has_window[t0_half] | (t0_valid & (t0_same | t0_later))
                                     | t0_missing);

    always_ff @(posedge core_clk) begin
        if (fill_finish) begin
            half_hits[fill_half] <= fill_count;
            half_number[fill_half] <= head_number;
            half_has_window[fill_half] <= head_has_window;
            half_window[fill_half] <= head_window;
            half_flags[fill_half] <= {fill_end_lost, fill_truncated, fill_no_frame, 2'b00};
            half_t0[fill_half] <= 13'd0;
        end
        if (t0_advance) begin
            if (~half_has_window[t0_half]) begin
                half_flags[t0_half][1] <= 1'b1;
            end else if (t0_taken) begin
                half_t0[t0_half] <= t0_value;
                half_flags[t0_half][0] <= t0_none;
            end else begin
                half_flags[t0_half][0] <= 1'b1;
            end
        end
    end

    // offer
    // none while link_reset_held stands, whose clear of the halves' states comes one edge later
    assign evt_valid = (half_state[offer_half] == HALF_READY) & ~link_reset_held;
    assign evt_hits = half_hits[offer_half];
    assign evt_number = half_number[offer_half];
    assign evt_t0 = half_t0[offer_half];
    assign evt_flags = half_flags[offer_half];

    // the half in the controller's hands survives a link reset until evt_done
    logic [12:0] read_t0;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            half_taken <= 2'b00;
            read_half <= 1'b0;
            read_t0 <= 13'd0;
        end else begin
            if (evt_done) begin
                half_taken[read_half] <= 1'b0;
            end
            if (evt_take & evt_valid) begin
                half_taken[offer_half] <= 1'b1;
                read_half <= offer_half;
                read_t0 <= evt_t0;
            end
        end
    end

    // store halves
    logic [1:0]  store_enable;
    logic [1:0]  store_write;
    logic [8:0]  store_address [2];
    logic [63:0] store_data_in;
    logic [63:0] store_data_out [2];

    assign store_data_in = {16'd0, write_data};

    for (genvar half = 0; half < 2; half++) begin : g_half
        assign store_write[half] = ~half_taken[half] & write_valid & (write_half == 1'(half));
        assign store_enable[half] = half_taken[half] ? rd_valid : store_write[half];
        assign store_address[half] = half_taken[half] ? rd_index : write_address;
    end

    sram_1p_512x64 u_store0 (
        .clk  (core_clk),
        .men  (store_enable[0]),
        .wen  (store_write[0]),
        .addr (store_address[0]),
        .din  (store_data_in),
        .dout (store_data_out[0])
    );

    sram_1p_512x64 u_store1 (
        .clk  (core_clk),
        .men  (store_enable[1]),
        .wen  (store_write[1]),
        .addr (store_address[1]),
        .din  (store_data_in),
        .dout (store_data_out[1])
    );

    // read path
    logic        read_stage1;
    logic        read_stage2;
    logic [37:0] read_word [2];
    logic [37:0] read_selected;
    logic [20:0] t0_scaled;
    logic [21:0] read_time;
    logic [29:0] time_scaled;
    logic signed [31:0] z_product;
    logic [23:0] z_shifted;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            rd_data_valid <= 1'b0;
        end else begin
            read_stage1 <= rd_valid;
            read_stage2 <= read_stage1;
            rd_data_valid <= read_stage2;
        end
    end

    // both products take the scale of the same cycle, so a register write never mixes them
    logic [7:0] z_scale;

    always_ff @(posedge core_clk) begin
        read_word[0] <= store_data_out[0][47:10];
        read_word[1] <= store_data_out[1][47:10];
        z_scale <= cfg_z_scale;
        t0_scaled <= read_t0 * cfg_z_scale;
    end

    // drift * scale is formed as time * scale less t0 * scale, so one adder tree follows the mux
    assign read_selected = read_half ? read_word[1] : read_word[0];
    assign read_time = read_selected[21:0];
    assign time_scaled = read_time * z_scale;
    assign z_product = signed'({2'b00, time_scaled}) - signed'({11'd0, t0_scaled});
    assign z_shifted = z_product[29:6];

    always_ff @(posedge core_clk) begin
        rd_x <= read_selected[37:30];
        rd_y <= read_selected[29:22];
        if (z_product[31]) begin
            rd_z <= 16'd0;
        end else if (z_shifted[23:16] != 8'd0) begin
            rd_z <= 16'hFFFF;
        end else begin
            rd_z <= z_shifted[15:0];
        end
    end

    assign busy = pairing_busy | fill_active
                  | (half_state[0] != HALF_FREE) | (half_state[1] != HALF_FREE);

endmodule
