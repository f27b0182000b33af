module hit_select_miter (
    input logic       core_clk,
    input logic       rst_n,
    input logic       scan_en,
    input logic       init,
    input logic [9:0] hit_count,
    input logic       round_clear,
    input logic       mark_valid,
    input logic [8:0] mark_index,
    input logic       scan_start,
    input logic       scan_marks,
    input logic       scan_step
);

    logic       old_found;
    logic [8:0] old_index;
    logic       old_round_marked;
    logic       new_found;
    logic [8:0] new_index;
    logic       new_round_marked;

    hit_select_1_2 old_side (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .init         (init),
        .hit_count    (hit_count),
        .round_clear  (round_clear),
        .mark_valid   (mark_valid),
        .mark_index   (mark_index),
        .scan_start   (scan_start),
        .scan_marks   (scan_marks),
        .scan_step    (scan_step),
        .found        (old_found),
        .index        (old_index),
        .round_marked (old_round_marked)
    );

    hit_select new_side (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .scan_en    (scan_en),
        .init         (init),
        .hit_count    (hit_count),
        .round_clear  (round_clear),
        .mark_valid   (mark_valid),
        .mark_index   (mark_index),
        .scan_start   (scan_start),
        .scan_marks   (scan_marks),
        .scan_step    (scan_step),
        .found        (new_found),
        .index        (new_index),
        .round_marked (new_round_marked)
    );

    // start in reset with the clock low
    logic first;

    first_step u_first (
        .first (first)
    );

    always_comb begin
        if (first) begin
            assume (!rst_n);
            assume (!core_clk);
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
        found_equal: assert (new_found == old_found);
        index_equal: assert (new_index == old_index);
        assert (new_round_marked == old_round_marked);
    end

    // registers outside the gated groups
    always_comb begin
        assert (new_side.pointer == old_side.pointer);
        assert (new_side.fresh == old_side.fresh);
        assert (new_side.source_marks == old_side.source_marks);
        assert (new_side.init_pending == old_side.init_pending);
    end

    // gated groups
    for (genvar group = 0; group < 16; group++) begin : g_group
        always_comb begin
            used_equal: assert (new_side.g_bank[group].used_bits == old_side.used[32 * group +: 32]);
            marks_equal: assert (new_side.g_bank[group].mark_bits == old_side.round_marks[32 * group +: 32]);
        end
    end

endmodule
