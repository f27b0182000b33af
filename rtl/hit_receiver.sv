module hit_receiver (
    input  logic        cam_clk,
    input  logic        cam_rst_n,
    input  logic [15:0] cam_data,
    input  logic        cam_frame,

    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    output logic        entry_valid,
    input  logic        entry_ready,
    output logic        entry_eof,
    output logic        entry_parity,
    output logic [47:0] entry_data,
    output logic        frame_open,
    output logic        frame_partial
);

    logic        frame_sample;
    logic [15:0] word_sample;
    logic        armed;
    logic        in_frame;
    logic [1:0]  word_count;
    logic [31:0] upper_words;
    logic [15:0] frame_number;
    logic [15:0] dropped;
    logic        mark_waiting;
    logic        last_partial;
    logic        take_word;
    logic        hit_done;
    logic        frame_end;
    logic        hit_fits;
    logic        mark_fits;
    logic        partial;
    logic        mark_write;
    logic        hit_write;
    logic [15:0] mark_number;
    logic        write_enable;
    logic [49:0] write_data;
    logic [4:0]  write_used;
    logic [49:0] read_data;

    // capture
    // frame_sample resets high, so a frame is taken only after a real low sample
    always_ff @(posedge cam_clk or negedge cam_rst_n) begin
        if (!cam_rst_n) begin
            frame_sample <= 1'b1;
            word_sample <= '0;
        end else begin
            frame_sample <= cam_frame;
            word_sample <= cam_data;
        end
    end

    // word assembly
    assign take_word = frame_sample & armed;
    assign hit_done = take_word & (word_count == 2'd2);
    assign frame_end = ~frame_sample & in_frame;
    assign partial = (word_count != 2'd0);

    // hits leave one entry free for the end mark
    assign hit_fits = (write_used < 5'd15);
    assign mark_fits = (write_used < 5'd16);

    // An end mark that finds the FIFO full waits for room, and a later frame's end replaces it.
    // No hit enters while one waits, so a hit is always of the frame after the last mark or of the
    // last hit's frame, and one bit of its frame number is enough for the core.
    assign mark_write = (frame_end | mark_waiting) & mark_fits;
    assign hit_write = hit_done & hit_fits & ~mark_waiting;
    assign mark_number = frame_end ? frame_number : frame_number - 16'd1;

    always_ff @(posedge cam_clk) begin
        if (take_word) begin
            upper_words <= {upper_words[15:0], word_sample};
        end
    end

    always_ff @(posedge cam_clk or negedge cam_rst_n) begin
        if (!cam_rst_n) begin
            armed <= 1'b0;
            in_frame <= 1'b0;
            word_count <= '0;
            frame_number <= '0;
            dropped <= '0;
            mark_waiting <= 1'b0;
            last_partial <= 1'b0;
        end else begin
            if (!frame_sample) begin
                armed <= 1'b1;
            end

            if (take_word) begin
                in_frame <= 1'b1;
                if (hit_done) begin
                    word_count <= '0;
                end else begin
                    word_count <= word_count + 1'b1;
                end
                if (hit_done && !hit_write) begin
                    dropped <= dropped + 1'b1;
                end
            end else if (frame_end) begin
                in_frame <= 1'b0;
                word_count <= '0;
                frame_number <= frame_number + 1'b1;
                last_partial <= partial;
            end

            if (mark_write) begin
                mark_waiting <= 1'b0;
            end else if (frame_end) begin
                mark_waiting <= 1'b1;
            end
        end
    end

    // fifo entry
    // an end mark carries the running count of dropped hits, so a lost end mark loses no count
    assign write_enable = hit_write | mark_write;

    always_comb begin
        if (mark_write) begin
            write_data = {1'b1, 1'b0, 16'd0, mark_number, dropped};
        end else begin
            write_data = {1'b0, frame_number[0], upper_words, word_sample};
        end
    end

    async_fifo #(
        .WIDTH        (50),
        .ADDRESS_BITS (4),
        .GATED        (1'b1)
    ) u_fifo (
        .write_clk    (cam_clk),
        .write_rst_n  (cam_rst_n),
        .scan_en      (scan_en),
        .write_enable (write_enable),
        .write_data   (write_data),
        .write_used   (write_used),
        .read_clk     (core_clk),
        .read_rst_n   (core_rst_n),
        .read_valid   (entry_valid),
        .read_ready   (entry_ready),
        .read_data    (read_data)
    );

    // the frame state for the pairing, which counts only frames taken here
    // it waits until the camera side has left reset, because a side whose clock has not yet run
    // may still show a random in_frame in simulation
    logic frame_seen;
    logic cam_released;

    sync_2ff u_frame_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (in_frame),
        .q     (frame_seen)
    );

    sync_2ff u_cam_released_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (cam_rst_n),
        .q     (cam_released)
    );

    assign frame_open = frame_seen & cam_released;

    // whether the last frame had words left over, steady from its end to the next frame's end
    sync_2ff u_partial_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (last_partial),
        .q     (frame_partial)
    );

    assign entry_eof = read_data[49];
    assign entry_parity = read_data[48];
    assign entry_data = read_data[47:0];

endmodule
