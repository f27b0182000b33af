module vote_forward_proof (
    input logic       core_clk,
    input logic       rst_n,
    input logic       run,
    input logic [1:0] part_id,
    input logic       cmd_valid,
    input logic [1:0] cmd_code,
    input logic       hit_valid,
    input logic [1:0] hit_op,
    input logic [7:0] hit_x,
    input logic [7:0] hit_y,
    input logic [8:0] hit_index,
    input logic       road_valid,
    input logic [6:0] road_angle,
    input logic [7:0] road_radius,
    input logic [3:0] cfg_road_width,
    input logic       test_mode,
    input logic       scan_en,
    input logic       scan_in
);

    logic       rules_kept;
    logic [3:0] forward_clean;
    logic       pass_clean;
    logic       first;

    vote_forward_check u_check (.*);

    first_step u_first (
        .first (first)
    );

    // start in reset with the clock low
    always_comb begin
        if (first) begin
`ifndef NO_RESET
            assume (!rst_n);
`endif
            assume (!core_clk);
        end
    end

`ifndef NO_PORT_RULES
    always_comb begin
        port_rules: assume (rules_kept);
    end
`endif

`ifdef PASS

    always_comb begin
        pass_end: assert (pass_clean);
    end
`else
    always_comb begin
        forward_byte0: assert (&forward_clean);
    end
`endif

endmodule
