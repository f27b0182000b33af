module async_fifo_miter #(
    parameter int WIDTH = 53,
    parameter int ADDRESS_BITS = 4
) (
    input logic             write_clk,
    input logic             write_rst_n,
    input logic             scan_en,
    input logic             write_enable,
    input logic [WIDTH-1:0] write_data,
    input logic             read_clk,
    input logic             read_rst_n,
    input logic             read_ready
);

    localparam int DEPTH = 1 << ADDRESS_BITS;

    logic [ADDRESS_BITS:0] old_write_used;
    logic                  old_read_valid;
    logic [WIDTH-1:0]      old_read_data;
    logic [ADDRESS_BITS:0] new_write_used;
    logic                  new_read_valid;
    logic [WIDTH-1:0]      new_read_data;

    async_fifo_1_2 #(
        .WIDTH        (WIDTH),
        .ADDRESS_BITS (ADDRESS_BITS)
    ) old_side (
        .write_clk    (write_clk),
        .write_rst_n  (write_rst_n),
        .write_enable (write_enable),
        .write_data   (write_data),
        .write_used   (old_write_used),
        .read_clk     (read_clk),
        .read_rst_n   (read_rst_n),
        .read_valid   (old_read_valid),
        .read_ready   (read_ready),
        .read_data    (old_read_data)
    );

    async_fifo #(
        .WIDTH        (WIDTH),
        .ADDRESS_BITS (ADDRESS_BITS),
        .GATED        (1'b1)
    ) new_side (
        .write_clk    (write_clk),
        .write_rst_n  (write_rst_n),
        .scan_en    (scan_en),
        .write_enable (write_enable),
        .write_data   (write_data),
        .write_used   (new_write_used),
        .read_clk     (read_clk),
        .read_rst_n   (read_rst_n),
        .read_valid   (new_read_valid),
        .read_ready   (read_ready),
        .read_data    (new_read_data)
    );

    // start in reset with the clocks low
    // the entries have no reset, so both sides start from the same contents
    logic first;

    first_step u_first (
        .first (first)
    );

    always_comb begin
        if (first) begin
            assume (!write_rst_n);
            assume (!read_rst_n);
            assume (!write_clk);
            assume (!read_clk);
        end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_start
        always_comb begin
            if (first) begin
                assume (new_side.g_gated.g_entry[entry].entry_word == old_side.storage[entry]);
            end
        end
    end

    // test mode of the task
    always_comb begin
`ifdef FUNCTIONAL
        assume (!scan_en);
`elsif TEST
        assume (scan_en);
`endif
    end

    // outputs
    always_comb begin
        assert (new_write_used == old_write_used);
        assert (new_read_valid == old_read_valid);
        read_data_equal: assert (new_read_data == old_read_data);
    end

    // pointers and synchronizers
    always_comb begin
        assert (new_side.write_pointer == old_side.write_pointer);
        assert (new_side.write_gray == old_side.write_gray);
        assert (new_side.read_pointer == old_side.read_pointer);
        assert (new_side.read_gray == old_side.read_gray);
        assert (new_side.u_write_reset_sync.stage1 == old_side.u_write_reset_sync.stage1);
        assert (new_side.write_released == old_side.write_released);
    end

    for (genvar bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++) begin : g_sync
        always_comb begin
            assert (new_side.g_read_sync[bit_index].u_sync.stage1 == old_side.g_read_sync[bit_index].u_sync.stage1);
            assert (new_side.read_gray_seen[bit_index] == old_side.read_gray_seen[bit_index]);
            assert (new_side.g_write_sync[bit_index].u_sync.stage1 == old_side.g_write_sync[bit_index].u_sync.stage1);
            assert (new_side.write_gray_seen[bit_index] == old_side.write_gray_seen[bit_index]);
        end
    end

    // gated entries
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        always_comb begin
            entry_equal: assert (new_side.g_gated.g_entry[entry].entry_word == old_side.storage[entry]);
        end
    end

endmodule
