module vote_forward_check (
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
    input logic       scan_in,
    output logic      rules_kept,
    output logic [3:0] forward_clean,
    output logic      pass_clean
);

    logic       peak_valid;
    logic [7:0] peak_votes;
    logic [6:0] peak_angle;
    logic [7:0] peak_radius;
    logic       mark_valid;
    logic [8:0] mark_index;
    logic       idle;
    logic       scan_out;

    track_engine dut (.*);

    // port rules of the controller, the same as in the testbench and the chip's probe
    logic       vote_hit;
    logic       peak_command;
    logic       clear_command;
    logic [3:0] since_vote;
    logic       pass_open;
    logic [9:0] pass_age;
    logic [1:0] clearing;

    assign vote_hit = run & hit_valid & ~hit_op[1];
    assign peak_command = run & cmd_valid & (cmd_code == 2'd2);
    assign clear_command = run & cmd_valid & (cmd_code == 2'd1);

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            since_vote <= 4'd15;
            pass_open <= 1'b0;
            pass_age <= 10'd0;
            clearing <= 2'd1;
        end else begin
            if (clear_command) begin
                clearing <= 2'd1;
            end else if (clearing == 2'd1) begin
                clearing <= 2'd2;
            end else if (idle) begin
                clearing <= 2'd0;
            end
            if (vote_hit) begin
                since_vote <= 4'd0;
            end else if (since_vote != 4'd15) begin
                since_vote <= since_vote + 4'd1;
            end
            if (peak_command) begin
                pass_open <= 1'b1;
                pass_age <= 10'd0;
            end else if (clear_command | peak_valid) begin
                pass_open <= 1'b0;
            end else if (pass_open & (pass_age != 10'd1023)) begin
                pass_age <= pass_age + 10'd1;
            end
        end
    end

    // transfers before the synchronized release are dropped by the partition and count for nothing
    assign rules_kept = !dut.reset_n
                      | ((!(vote_hit || peak_command) || clearing == 2'd0)
                      & (!peak_command || since_vote >= 4'd11)
                      & (!vote_hit || !(pass_open || peak_command))
                      & (!clear_command || !pass_open || pass_age < 10'd500));

    // words that a forward formed with zero4 low, which the mutants of the byte 0 multiplexer change
    logic [3:0] formed;
    logic       lane_taint;
    logic       tree_taint;
    logic       best_taint;

    always_ff @(posedge dut.clk) begin
        formed[0] <= dut.g_bank[0].u_bank.forward3 & ~dut.g_bank[0].u_bank.zero4;
        formed[1] <= dut.g_bank[1].u_bank.forward3 & ~dut.g_bank[1].u_bank.zero4;
        formed[2] <= dut.g_bank[2].u_bank.forward3 & ~dut.g_bank[2].u_bank.zero4;
        formed[3] <= dut.g_bank[3].u_bank.forward3 & ~dut.g_bank[3].u_bank.zero4;
        lane_taint <= dut.u_peak.valid[2] & (|formed);
        tree_taint <= lane_taint;
        if (dut.u_peak.valid[4]) begin
            best_taint <= dut.u_peak.first ? tree_taint : best_taint | tree_taint;
        end
    end

    // forwarded byte 0 only from a clear, and a pass that ends takes no formed word
    for (genvar k = 0; k < 4; k++) begin : g_bank
        assign forward_clean[k] = !(dut.g_bank[k].u_bank.forward3 & ~dut.g_bank[k].u_bank.zero3
                                    & dut.g_bank[k].u_bank.mask3[0]) || dut.g_bank[k].u_bank.zero4;
    end

    // best_taint has no reset, as the peak registers, so it counts from the first pass start
    logic reset_done;

    always_ff @(posedge dut.clk or negedge dut.reset_n) begin
        if (!dut.reset_n) begin
            reset_done <= 1'b0;
        end else if (dut.u_peak.valid[4] & dut.u_peak.first) begin
            reset_done <= 1'b1;
        end
    end

    assign pass_clean = !reset_done || !peak_valid || !best_taint;

endmodule
