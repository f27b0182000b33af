module async_fifo_1_2 #(
    parameter int WIDTH = 8,
    parameter int ADDRESS_BITS = 4
) (
    input  logic                    write_clk,
    input  logic                    write_rst_n,
    input  logic                    write_enable,
    input  logic [WIDTH-1:0]        write_data,
    output logic [ADDRESS_BITS:0]   write_used,

    input  logic                    read_clk,
    input  logic                    read_rst_n,
    output logic                    read_valid,
    input  logic                    read_ready,
    output logic [WIDTH-1:0]        read_data
);

    localparam int DEPTH = 1 << ADDRESS_BITS;

    logic [WIDTH-1:0]       storage [DEPTH];
    logic [ADDRESS_BITS:0]  write_pointer;
    logic [ADDRESS_BITS:0]  write_pointer_next;
    logic [ADDRESS_BITS:0]  write_gray;
    logic [ADDRESS_BITS:0]  write_gray_seen;
    logic [ADDRESS_BITS:0]  read_pointer;
    logic [ADDRESS_BITS:0]  read_pointer_next;
    logic [ADDRESS_BITS:0]  read_gray;
    logic [ADDRESS_BITS:0]  read_gray_seen;
    logic [ADDRESS_BITS:0]  read_pointer_seen;
    logic                   read_take;
    logic                   write_released;

    // write side
    assign write_pointer_next = write_pointer + 1'b1;

    always_ff @(posedge write_clk) begin
        if (write_enable) begin
            storage[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
        end
    end

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write_enable) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // read pointer into the write domain
    for (genvar bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++) begin : g_read_sync
        sync_2ff u_sync (
            .clk   (write_clk),
            .rst_n (write_rst_n),
            .d     (read_gray[bit_index]),
            .q     (read_gray_seen[bit_index])
        );
    end

    always_comb begin
        read_pointer_seen[ADDRESS_BITS] = read_gray_seen[ADDRESS_BITS];
        for (int index = ADDRESS_BITS - 1; index >= 0; index--) begin
            read_pointer_seen[index] = read_pointer_seen[index + 1] ^ read_gray_seen[index];
        end
    end

    assign write_used = write_pointer - read_pointer_seen;

    // write pointer into the read domain
    for (genvar bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++) begin : g_write_sync
        sync_2ff u_sync (
            .clk   (read_clk),
            .rst_n (read_rst_n),
            .d     (write_gray[bit_index]),
            .q     (write_gray_seen[bit_index])
        );
    end

    // read side
    // the read side waits until the write side has left reset, because a write side whose clock
    // has not yet run may still show a random pointer in simulation
    sync_2ff u_write_reset_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_rst_n),
        .q     (write_released)
    );

    assign read_valid = write_released & (read_gray != write_gray_seen);
    assign read_take = read_valid & read_ready;
    assign read_pointer_next = read_pointer + 1'b1;
    assign read_data = storage[read_pointer[ADDRESS_BITS-1:0]];

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (read_take) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

endmodule
