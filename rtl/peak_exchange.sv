module peak_exchange (
    input  logic            core_clk,
    input  logic            rst_n,
    input  logic            arm,
    input  logic [3:0]      part_mask,
    input  logic [7:0]      threshold,
    input  logic [3:0]      peak_valid,
    input  logic [3:0][7:0] peak_votes,
    input  logic [3:0][6:0] peak_angle,
    input  logic [3:0][7:0] peak_radius,
    output logic            decided,
    output logic            pass,
    output logic [7:0]      global_votes,
    output logic [6:0]      global_angle,
    output logic [7:0]      global_radius,
    output logic            road_valid,
    output logic [6:0]      road_angle,
    output logic [7:0]      road_radius
);

    typedef struct packed {
        logic       valid;
        logic [7:0] votes;
        logic [6:0] angle;
        logic [7:0] radius;
    } peak_t;

    // more votes wins, then the lower angle bin
    function automatic peak_t better(input peak_t first, input peak_t second);
        logic first_wins;
        first_wins = first.valid
                     & (~second.valid
                        | (first.votes > second.votes)
                        | ((first.votes == second.votes) & (first.angle <= second.angle)));
        return first_wins ? first : second;
    endfunction

    // capture beside each partition (cycle 1)
    logic  armed;
    logic  [3:0] got;
    peak_t captured [4];
    logic  all_got;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            got <= 4'b0000;
        end else begin
            if (arm) begin
                armed <= 1'b1;
                got <= 4'b0000;
            end else if (all_got) begin
                armed <= 1'b0;
                got <= 4'b0000;
            end else begin
                got <= got | (peak_valid & {4{armed}});
            end
        end
    end

    logic [7:0] captured_votes [4];
    logic [6:0] captured_angle [4];
    logic [7:0] captured_radius [4];

    for (genvar part = 0; part < 4; part++) begin : g_capture
        always_ff @(posedge core_clk) begin
            if (peak_valid[part]) begin
                captured_votes[part] <= peak_votes[part];
                captured_angle[part] <= peak_angle[part];
                captured_radius[part] <= peak_radius[part];
            end
        end
        assign captured[part] = '{part_mask[part], captured_votes[part], captured_angle[part], captured_radius[part]};
    end

    assign all_got = armed & ~arm & (&(got | ~part_mask));

    // pair compare (cycle 2)
    logic  pair_valid;
    peak_t pair_low;
    peak_t pair_high;

    // global peak and threshold (cycle 3)
    peak_t winner;

    assign winner = better(pair_low, pair_high);

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            decided <= 1'b0;
            pass <= 1'b0;
            road_valid <= 1'b0;
        end else begin
            pair_valid <= all_got;
            decided <= pair_valid;
            if (pair_valid) begin
                pass <= winner.valid & (winner.votes >= threshold);
            end
            road_valid <= decided & pass;
        end
    end

    always_ff @(posedge core_clk) begin
        if (all_got) begin
            pair_low <= better(captured[0], captured[1]);
            pair_high <= better(captured[2], captured[3]);
        end
        if (pair_valid) begin
            global_votes <= winner.votes;
            global_angle <= winner.angle;
            global_radius <= winner.radius;
        end
    end

    // road broadcast (cycle 4)
    always_ff @(posedge core_clk) begin
        if (decided) begin
            road_angle <= global_angle;
            road_radius <= global_radius;
        end
    end

endmodule
