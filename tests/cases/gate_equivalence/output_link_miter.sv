module output_link_miter (
    input logic        core_clk,
    input logic        rst_n,
    input logic        reg_rst_n,
    input logic        scan_en,
    input logic        out_clk,
    input logic        in_valid,
    input logic [15:0] in_word
);

    logic        old_out_clk_div;
    logic        old_in_ready;
    logic [15:0] old_out_data;
    logic        old_out_valid;
    logic        new_out_clk_div;
    logic        new_in_ready;
    logic [15:0] new_out_data;
    logic        new_out_valid;

    output_link_1_2 old_side (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .reg_rst_n   (reg_rst_n),
        .out_clk_div (old_out_clk_div),
        .out_clk     (out_clk),
        .in_valid    (in_valid),
        .in_ready    (old_in_ready),
        .in_word     (in_word),
        .out_data    (old_out_data),
        .out_valid   (old_out_valid)
    );

    output_link new_side (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .reg_rst_n   (reg_rst_n),
        .scan_en   (scan_en),
        .out_clk_div (new_out_clk_div),
        .out_clk     (out_clk),
        .in_valid    (in_valid),
        .in_ready    (new_in_ready),
        .in_word     (in_word),
        .out_data    (new_out_data),
        .out_valid   (new_out_valid)
    );

    // start in reset with the clocks low
    // the entries have no reset, so both sides start from the same contents
    logic first;

    first_step u_first (
        .first (first)
    );

    always_comb begin
        if (first) begin
            assume (!rst_n);
            assume (!reg_rst_n);
            assume (!core_clk);
            assume (!out_clk);
        end
    end

    for (genvar entry = 0; entry < 32; entry++) begin : g_start
        always_comb begin
            if (first) begin
                assume (new_side.g_entry[entry].entry_word == old_side.storage[entry]);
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
        assert (new_out_clk_div == old_out_clk_div);
        assert (new_in_ready == old_in_ready);
        out_data_equal: assert (new_out_data == old_out_data);
        assert (new_out_valid == old_out_valid);
    end

    // pointers and hold
    always_comb begin
        assert (new_side.write_pointer == old_side.write_pointer);
        assert (new_side.read_pointer == old_side.read_pointer);
        assert (new_side.published_pointer == old_side.published_pointer);
        assert (new_side.output_hold == old_side.output_hold);
    end

    // gated entries
    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
        always_comb begin
            entry_equal: assert (new_side.g_entry[entry].entry_word == old_side.storage[entry]);
        end
    end

endmodule
