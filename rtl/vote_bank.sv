module vote_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        vote_valid,
    input  logic        vote_down,
    input  logic [2:0]  vote_step,
    input  logic [7:0]  vote_radius,
    input  logic        scan_read,
    input  logic        clear_write,
    input  logic [8:0]  scan_address,
    output logic        vote_read,
    output logic        active,
    output logic [31:0] word
);

    logic        read2;
    logic        update2;
    logic        down2;
    logic [8:0]  address2;
    logic [1:0]  byte2;
    logic        write3;
    logic        down3;
    logic        forward3;
    logic        zero3;
    logic [8:0]  address3;
    logic [3:0]  mask3;
    logic [3:0]  mask4;
    logic        down4;
    logic        zero4;
    logic [31:0] read_data;
    logic [31:0] read_step;
    logic [31:0] written_step;
    logic [31:0] stored;
    logic [31:0] stored_step;
    logic [31:0] write_data;
    logic [31:0] write_mask;

    // saturating step of four bytes: a decrement is the increment of the complement
    function automatic logic [31:0] step_word(input logic [31:0] value, input logic down);
        logic [7:0] toward;
        logic [7:0] carry;
        for (int b = 0; b < 4; b++) begin
            toward = value[8 * b +: 8] ^ {8{down}};
            carry[0] = 1'b1;
            carry[1] = toward[0];
            carry[2] = &toward[1:0];
            carry[3] = &toward[2:0];
            carry[4] = &toward[3:0];
            carry[5] = &toward[4:0];
            carry[6] = &toward[5:0];
            carry[7] = &toward[6:0];
            step_word[8 * b +: 8] = value[8 * b +: 8] ^ (carry & {8{~&toward}});
        end
    endfunction

    // stage 2, read address
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read2 <= 1'b0;
            update2 <= 1'b0;
        end else begin
            read2 <= scan_read | vote_valid;
            update2 <= vote_valid;
        end
    end

    always_ff @(posedge clk) begin
        address2 <= scan_read ? scan_address : {vote_step[2], vote_radius};
        byte2 <= vote_step[1:0];
        down2 <= vote_down;
    end

    // stage 3, write address and forwarding select
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write3 <= 1'b0;
            forward3 <= 1'b0;
            zero3 <= 1'b0;
            mask3 <= 4'b0000;
        end else begin
            write3 <= clear_write | update2;
            forward3 <= clear_write | (update2 & write3 & (address2 == address3));
            zero3 <= clear_write;
            if (clear_write) begin
                mask3 <= 4'b1111;
            end else if (update2) begin
                mask3 <= 4'b0001 << byte2;
            end else begin
                mask3 <= 4'b0000;
            end
        end
    end

    always_ff @(posedge clk) begin
        address3 <= clear_write ? scan_address : address2;
        down3 <= down2;
    end

    // read-modify-write
    assign read_step = step_word(read_data, down3);
    assign stored_step = zero3 ? 32'd0 : step_word(stored, down3);
    assign write_data = forward3 ? stored_step : read_step;

    assign write_mask = {{8{mask3[3]}}, {8{mask3[2]}}, {8{mask3[1]}}, {8{mask3[0]}}};

    // The word as stored after the last write is kept as that write's source word and byte
    // mask, and formed again from them, so that a read word passes a single multiplexer on
    // its way into a register.
    always_ff @(posedge clk) begin
        word <= forward3 ? stored : read_data;
        mask4 <= mask3;
        down4 <= down3;
        zero4 <= zero3;
    end

    assign written_step = step_word(word, down4);

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            stored[8 * b +: 8] = zero4 ? 8'd0 : (mask4[b] ? written_step[8 * b +: 8] : word[8 * b +: 8]);
        end
    end

    sram_2p_512x32 u_sram (
        .clk    (clk),
        .a_ren  (read2),
        .a_addr (address2),
        .a_dout (read_data),
        .b_wen  (write3),
        .b_addr (address3),
        .b_din  (write_data),
        .b_bm   (write_mask)
    );

    assign vote_read = update2;
    assign active = update2 | write3;

endmodule
