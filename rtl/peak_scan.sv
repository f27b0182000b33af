module peak_scan (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         issue_valid,
    input  logic [8:0]   issue_address,
    input  logic [127:0] words,
    output logic         active,
    output logic         peak_valid,
    output logic [7:0]   peak_votes,
    output logic [4:0]   peak_angle,
    output logic [7:0]   peak_radius
);

    // issue, read, capture, lane level, tree level
    logic [4:0]  valid;
    logic [8:0]  address [5];
    logic        first;
    logic [7:0]  lane_votes [4];
    logic [1:0]  lane_byte [4];
    logic [7:0]  tree_votes;
    logic [3:0]  tree_index;
    logic [7:0]  lane_next_votes [4];
    logic [1:0]  lane_next_byte [4];
    logic [7:0]  pair_votes [2];
    logic [2:0]  pair_index [2];
    logic [7:0]  tree_next_votes;
    logic [3:0]  tree_next_index;
    logic [4:0]  candidate_angle;
    logic        candidate_wins;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 5'b00000;
            peak_valid <= 1'b0;
        end else begin
            valid <= {valid[3:0], issue_valid};
            peak_valid <= valid[4] & (address[4] == 9'd511);
        end
    end

    always_ff @(posedge clk) begin
        address[0] <= issue_address;
        address[1] <= address[0];
        address[2] <= address[1];
        address[3] <= address[2];
        address[4] <= address[3];
    end

    // four bins of a lane, lower byte wins a tie
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            logic [7:0] low_votes;
            logic [7:0] high_votes;
            logic       low_pick;
            logic       high_pick;
            low_pick = words[32 * l + 8 +: 8] > words[32 * l +: 8];
            high_pick = words[32 * l + 24 +: 8] > words[32 * l + 16 +: 8];
            low_votes = low_pick ? words[32 * l + 8 +: 8] : words[32 * l +: 8];
            high_votes = high_pick ? words[32 * l + 24 +: 8] : words[32 * l + 16 +: 8];
            if (high_votes > low_votes) begin
                lane_next_votes[l] = high_votes;
                lane_next_byte[l] = {1'b1, high_pick};
            end else begin
                lane_next_votes[l] = low_votes;
                lane_next_byte[l] = {1'b0, low_pick};
            end
        end
    end

    always_ff @(posedge clk) begin
        lane_votes <= lane_next_votes;
        lane_byte <= lane_next_byte;
    end

    // four lanes, lower lane wins a tie
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            if (lane_votes[2 * p + 1] > lane_votes[2 * p]) begin
                pair_votes[p] = lane_votes[2 * p + 1];
                pair_index[p] = {1'b1, lane_byte[2 * p + 1]};
            end else begin
                pair_votes[p] = lane_votes[2 * p];
                pair_index[p] = {1'b0, lane_byte[2 * p]};
            end
        end
        if (pair_votes[1] > pair_votes[0]) begin
            tree_next_votes = pair_votes[1];
            tree_next_index = {1'b1, pair_index[1]};
        end else begin
            tree_next_votes = pair_votes[0];
            tree_next_index = {1'b0, pair_index[0]};
        end
    end

    always_ff @(posedge clk) begin
        tree_votes <= tree_next_votes;
        tree_index <= tree_next_index;
    end

    // running best, keyed on votes and then the lower angle
    assign candidate_angle = {tree_index[3:2], address[4][8], tree_index[1:0]};
    assign first = address[4] == 9'd0;
    assign candidate_wins = first | (tree_votes > peak_votes) | ((tree_votes == peak_votes) & (candidate_angle < peak_angle));

    always_ff @(posedge clk) begin
        if (valid[4] & candidate_wins) begin
            peak_votes <= tree_votes;
            peak_angle <= candidate_angle;
            peak_radius <= address[4][7:0];
        end
    end

    assign active = (|valid) | peak_valid;

endmodule
