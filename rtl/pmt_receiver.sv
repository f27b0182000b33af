module pmt_receiver (
    input  logic        pmt_clk,
    input  logic        pmt_rst_n,
    input  logic [11:0] pmt_data,
    input  logic        pmt_frame,

    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [3:0]  cfg_cfd_fraction,

    output logic        t0_valid,
    input  logic        t0_ready,
    output logic [15:0] t0_window,
    output logic [12:0] t0_value,
    output logic        t0_none,
    output logic        t0_pending,
    output logic [15:0] windows_ended,
    output logic        window_open
);

    logic                   frame_sample;
    logic [11:0]            rise_sample;
    logic [11:0]            fall_sample;
    logic                   armed;
    logic                   in_window;
    logic [9:0]             pair_count;
    logic                   take_pair;
    logic                   window_end;
    logic                   write_enable;
    logic [25:0]            write_data;
    logic [3:0]             write_used;
    logic                   pair_valid;
    logic [25:0]            pair_data;
    logic                   entry_valid;
    logic                   entry_last;
    logic                   entry_short;
    logic [11:0]            entry_high;
    logic [11:0]            entry_low;
    logic [8:0]             write_index;
    logic [7:0]             sample_index;
    logic                   buffer_write;
    logic [8:0]             buffer_address;
    logic [31:0]            buffer_data;
    logic [3:0][11:0]       entry_value;
    logic [3:0][15:0]       sum;
    logic [3:0][11:0]       peak;
    logic [3:0][11:0]       baseline;
    logic                   full_end;
    logic                   short_end;
    logic                   search_read;
    logic [8:0]             search_address;
    logic [31:0]            search_data;
    logic                   search_busy;
    logic                   search_start;
    logic                   search_done;
    logic [12:0]            search_t0;
    logic                   search_none;
    logic [3:0][15:0]       slot_window;
    logic [3:0][12:0]       slot_t0;
    logic [3:0]             slot_none;
    logic [3:0]             slot_ready;
    logic [1:0]             head;
    logic [1:0]             tail;
    logic [2:0]             count;
    logic [1:0]             search_slot;
    logic                   reserve;
    logic                   pop;

    // capture, channel 0 or 2 on the rising edge and 1 or 3 on the falling edge
    // frame_sample resets high, so a window is taken only after a real low sample
    always_ff @(posedge pmt_clk or negedge pmt_rst_n) begin
        if (!pmt_rst_n) begin
            frame_sample <= 1'b1;
            rise_sample <= '0;
        end else begin
            frame_sample <= pmt_frame;
            rise_sample <= pmt_data;
        end
    end

    always_ff @(negedge pmt_clk or negedge pmt_rst_n) begin
        if (!pmt_rst_n) begin
            fall_sample <= '0;
        end else begin
            fall_sample <= pmt_data;
        end
    end

    // window numbering, pairs beyond 512 are ignored
    assign take_pair = frame_sample & armed & ~pair_count[9];
    assign window_end = ~frame_sample & in_window;

    always_ff @(posedge pmt_clk or negedge pmt_rst_n) begin
        if (!pmt_rst_n) begin
            armed <= 1'b0;
            in_window <= 1'b0;
            pair_count <= '0;
        end else begin
            if (!frame_sample) begin
                armed <= 1'b1;
            end

            if (frame_sample && armed) begin
                in_window <= 1'b1;
                if (!pair_count[9]) begin
                    pair_count <= pair_count + 1'b1;
                end
            end else if (window_end) begin
                in_window <= 1'b0;
                pair_count <= '0;
            end
        end
    end

    // the window state for the pairing, which counts only windows taken here
    // it waits until the PMT side has left reset, as the frame state does on the camera side
    logic window_seen;
    logic pmt_released;

    sync_2ff u_window_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (in_window),
        .q     (window_seen)
    );

    sync_2ff u_pmt_released_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (pmt_rst_n),
        .q     (pmt_released)
    );

    assign window_open = window_seen & pmt_released;

    // pair entries carry last on pair 511, a short window ends with a marker entry
    assign write_enable = (take_pair | (window_end & ~pair_count[9])) & (write_used != 4'd8);

    always_comb begin
        if (window_end) begin
            write_data = {1'b1, 1'b1, 24'd0};
        end else begin
            write_data = {pair_count[8:0] == 9'd511, 1'b0, fall_sample, rise_sample};
        end
    end

    async_fifo #(
        .WIDTH        (26),
        .ADDRESS_BITS (3)
    ) u_fifo (
        .write_clk    (pmt_clk),
        .write_rst_n  (pmt_rst_n),
        .scan_en      (1'b0),
        .write_enable (write_enable),
        .write_data   (write_data),
        .write_used   (write_used),
        .read_clk     (core_clk),
        .read_rst_n   (core_rst_n),
        .read_valid   (pair_valid),
        .read_ready   (1'b1),
        .read_data    (pair_data)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= pair_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        if (pair_valid) begin
            {entry_last, entry_short, entry_high, entry_low} <= pair_data;
        end
    end

    // window buffer write, pair k at address k
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_index <= '0;
            buffer_write <= 1'b0;
            full_end <= 1'b0;
            short_end <= 1'b0;
        end else begin
            buffer_write <= entry_valid & ~entry_short;
            full_end <= entry_valid & ~entry_short & entry_last;
            short_end <= entry_valid & entry_short;
            if (entry_valid) begin
                if (entry_short) begin
                    write_index <= '0;
                end else begin
                    write_index <= write_index + 1'b1;
                end
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (entry_valid) begin
            buffer_address <= write_index;
            buffer_data <= {8'd0, entry_high, entry_low};
        end
    end

    // baseline sums and peaks while the window is written
    assign sample_index = write_index[8:1];

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            entry_value[index] = (index % 2 == 1) ? entry_high : entry_low;
        end
    end

    always_ff @(posedge core_clk) begin
        if (entry_valid && !entry_short) begin
            for (int index = 0; index < 4; index++) begin
                if (write_index[0] == (index >= 2)) begin
                    if (sample_index == 8'd0) begin
                        sum[index] <= {4'd0, entry_value[index]};
                        peak[index] <= entry_value[index];
                    end else begin
                        if (sample_index < 8'd16) begin
                            sum[index] <= sum[index] + {4'd0, entry_value[index]};
                        end
                        if (entry_value[index] > peak[index]) begin
                            peak[index] <= entry_value[index];
                        end
                    end
                end
            end
        end
    end

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            baseline[index] = sum[index][15:4];
        end
    end

    sram_2p_512x32 u_window (
        .clk    (core_clk),
        .a_ren  (search_read),
        .a_addr (search_address),
        .a_dout (search_data),
        .b_wen  (buffer_write),
        .b_addr (buffer_address),
        .b_din  (buffer_data),
        .b_bm   ({32{1'b1}})
    );

    // crossing search
    // a window lasts about 1,200 cycles and a search about 560, so a search never meets
    // the next window's end, and it reads each address before the next window writes it
    cfd_search u_search (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .start          (search_start),
        .start_baseline (baseline),
        .start_peak     (peak),
        .fraction       (cfg_cfd_fraction),
        .busy           (search_busy),
        .read_enable    (search_read),
        .read_address   (search_address),
        .read_data      (search_data),
        .done           (search_done),
        .result_t0      (search_t0),
        .result_none    (search_none)
    );

    // t0 queue, a slot is taken in window order when a window ends and filled when its search is done
    // a window that ends while four wait gets no slot, and windows_ended tells the event builder so
    // every window ends here exactly once and none is dropped on the way, so the count of windows
    // ended is the window's number
    assign reserve = (full_end | short_end) & (count != 3'd4);
    assign search_start = full_end & (count != 3'd4) & ~search_busy;
    assign pop = t0_valid & t0_ready;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            head <= '0;
            tail <= '0;
            count <= '0;
            slot_ready <= '0;
            search_slot <= '0;
            windows_ended <= '0;
        end else begin
            if (full_end | short_end) begin
                windows_ended <= windows_ended + 1'b1;
            end
            if (pop) begin
                slot_ready[head] <= 1'b0;
                head <= head + 1'b1;
            end
            if (search_done) begin
                slot_ready[search_slot] <= 1'b1;
            end
            if (reserve) begin
                slot_ready[tail] <= ~search_start;
                tail <= tail + 1'b1;
            end
            if (search_start) begin
                search_slot <= tail;
            end
            count <= count + {2'd0, reserve} - {2'd0, pop};
        end
    end

    always_ff @(posedge core_clk) begin
        if (reserve) begin
            slot_window[tail] <= windows_ended;
            slot_t0[tail] <= '0;
            slot_none[tail] <= 1'b1;
        end
        if (search_done) begin
            slot_t0[search_slot] <= search_t0;
            slot_none[search_slot] <= search_none;
        end
    end

    assign t0_valid = (count != 3'd0) & slot_ready[head];
    assign t0_window = slot_window[head];
    assign t0_value = slot_t0[head];
    assign t0_none = slot_none[head];
    assign t0_pending = (count != 3'd0);

endmodule
