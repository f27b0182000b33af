module hit_select (
    input  logic       core_clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       init,
    input  logic [9:0] hit_count,
    input  logic       round_clear,
    input  logic       mark_valid,
    input  logic [8:0] mark_index,
    input  logic       scan_start,
    input  logic       scan_marks,
    input  logic       scan_step,
    output logic       found,
    output logic [8:0] index,
    output logic       round_marked
);

    localparam int HITS = 512;
    localparam int LEVELS = 9;

    logic [HITS-1:0] used;
    logic [HITS-1:0] round_marks;
    logic [9:0]      pointer;
    logic            fresh;
    logic            source_marks;
    logic            init_pending;

    // after_pointer[i] is i > pointer, as a two-level decode of the pointer
    logic [HITS-1:0] after_pointer;
    logic [15:0]     group_above;
    logic [15:0]     group_equal;
    logic [31:0]     low_above;

    for (genvar group = 0; group < 16; group++) begin : g_group
        assign group_above[group] = (pointer[9:5] < 5'(group));
        assign group_equal[group] = (pointer[9:5] == 5'(group));
    end

    for (genvar low = 0; low < 32; low++) begin : g_low
        assign low_above[low] = (pointer[4:0] < 5'(low));
    end

    for (genvar bit_index = 0; bit_index < HITS; bit_index++) begin : g_bound
        assign after_pointer[bit_index] = group_above[bit_index / 32]
                                          | (group_equal[bit_index / 32] & low_above[bit_index % 32]);
    end

    // lowest candidate after the last one issued
    logic [HITS-1:0] candidates;

    assign candidates = (source_marks ? round_marks : ~used) & (after_pointer | {HITS{fresh}});

    // pairwise tree, reduced in place, where node n of a level comes from nodes 2n and 2n + 1 below
    always_comb begin
        logic       tree_any    [HITS];
        logic [8:0] tree_offset [HITS];
        for (int leaf = 0; leaf < HITS; leaf++) begin
            tree_any[leaf] = candidates[leaf];
            tree_offset[leaf] = 9'd0;
        end
        for (int level = 1; level <= LEVELS; level++) begin
            for (int node = 0; node < (HITS >> level); node++) begin
                if (tree_any[2*node]) begin
                    tree_offset[node] = tree_offset[2*node];
                end else begin
                    tree_offset[node] = tree_offset[2*node+1] | (9'd1 << (level - 1));
                end
                tree_any[node] = tree_any[2*node] | tree_any[2*node+1];
            end
        end
        found = tree_any[0];
        index = tree_offset[0];
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer <= 10'd0;
            fresh <= 1'b0;
            source_marks <= 1'b0;
            init_pending <= 1'b0;
            round_marked <= 1'b0;
        end else begin
            // hits at and beyond the count start out used, set from the pointer a cycle later
            init_pending <= init;
            if (round_clear) begin
                round_marked <= 1'b0;
            end
            if (mark_valid) begin
                round_marked <= 1'b1;
            end

            if (init) begin
                pointer <= hit_count - 10'd1;
                fresh <= 1'b0;
            end else if (scan_start) begin
                fresh <= 1'b1;
                source_marks <= scan_marks;
            end else if (scan_step & found) begin
                pointer <= {1'b0, index};
                fresh <= 1'b0;
            end
        end
    end

    // used and round marks in groups of 32 bits, each on its own gated clock
    // a mark wins over the init and the round clear in the same cycle, as for a single register
    for (genvar group = 0; group < HITS / 32; group++) begin : g_bank
        logic        mark_here;
        logic        used_clk;
        logic        marks_clk;
        logic [31:0] used_bits;
        logic [31:0] mark_bits;

        assign mark_here = mark_valid & (mark_index[8:5] == 4'(group));

        clock_gate u_used_gate (
            .clk         (core_clk),
            .enable      (mark_here),
            .test_enable (scan_en),
            .gated_clk   (used_clk)
        );

        clock_gate u_marks_gate (
            .clk         (core_clk),
            .enable      (round_clear | mark_here),
            .test_enable (scan_en),
            .gated_clk   (marks_clk)
        );

        always_ff @(posedge used_clk or negedge rst_n) begin
            if (!rst_n) begin
                used_bits <= '0;
            end else begin
                for (int bit_index = 0; bit_index < 32; bit_index++) begin
                    if (mark_here && (mark_index[4:0] == 5'(bit_index))) begin
                        used_bits[bit_index] <= 1'b1;
                    end else if (init_pending) begin
                        used_bits[bit_index] <= after_pointer[32 * group + bit_index];
                    end
                end
            end
        end

        always_ff @(posedge marks_clk or negedge rst_n) begin
            if (!rst_n) begin
                mark_bits <= '0;
            end else begin
                for (int bit_index = 0; bit_index < 32; bit_index++) begin
                    if (mark_here && (mark_index[4:0] == 5'(bit_index))) begin
                        mark_bits[bit_index] <= 1'b1;
                    end else if (round_clear) begin
                        mark_bits[bit_index] <= 1'b0;
                    end
                end
            end
        end

        assign used[32 * group +: 32] = used_bits;
        assign round_marks[32 * group +: 32] = mark_bits;
    end

endmodule
