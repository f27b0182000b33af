module track_engine #(
    parameter int VOTE_LANES = 4
) (
    input  logic       core_clk,
    input  logic       rst_n,
    input  logic       run,
    input  logic [1:0] part_id,
    input  logic       cmd_valid,
    input  logic [1:0] cmd_code,
    input  logic       hit_valid,
    input  logic [1:0] hit_op,
    input  logic [7:0] hit_x,
    input  logic [7:0] hit_y,
    input  logic [8:0] hit_index,
    input  logic       road_valid,
    input  logic [6:0] road_angle,
    input  logic [7:0] road_radius,
    input  logic [3:0] cfg_road_width,
    output logic       peak_valid,
    output logic [7:0] peak_votes,
    output logic [6:0] peak_angle,
    output logic [7:0] peak_radius,
    output logic       mark_valid,
    output logic [8:0] mark_index,
    output logic       idle,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       scan_in,
    output logic       scan_out
);

    localparam int BANKS = 4;
    localparam int STEPS = 32 / VOTE_LANES;
    localparam int STEP_BITS = $clog2(STEPS);
    localparam int BANKS_PER_LANE = BANKS / VOTE_LANES;

    localparam logic [1:0] OP_VOTE = 2'd0;
    localparam logic [1:0] OP_UNVOTE = 2'd1;
    localparam logic [1:0] OP_TEST = 2'd2;
    localparam logic [1:0] CMD_CLEAR = 2'd1;
    localparam logic [1:0] CMD_PEAK = 2'd2;

    logic                 reset_n;
    logic                 clk;
    logic                 gate_enable;
    logic                 busy;
    logic                 run_q;
    logic [1:0]           part_q;
    logic                 hit_valid_q;
    logic [1:0]           hit_op_q;
    logic [7:0]           hit_x_q;
    logic [7:0]           hit_y_q;
    logic [8:0]           hit_index_q;
    logic                 cmd_valid_q;
    logic [1:0]           cmd_code_q;
    logic [6:0]           road_angle_q;
    logic [7:0]           road_radius_q;
    logic [3:0]           road_width_q;
    logic                 hit_vote;
    logic                 hit_test;
    logic                 issue;
    logic [STEP_BITS-1:0] issue_step;
    logic                 step_active;
    logic [STEP_BITS-1:0] step;
    logic                 vote1;
    logic                 down1;
    logic                 test1;
    logic [STEP_BITS-1:0] step1;
    logic [8:0]           index1;
    logic                 clear_active;
    logic                 peak_active;
    logic [8:0]           scan_count;
    logic [7:0]           lane_radius [VOTE_LANES];
    logic [BANKS-1:0]     bank_vote_read;
    logic [BANKS-1:0]     bank_active;
    logic [127:0]         bank_words;
    logic                 scan_busy;
    logic                 road_busy;
    logic [4:0]           local_angle;
    logic                 idle_next;

    reset_sync u_reset (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_out_n  (reset_n)
    );

    // input registers on the ungated clock
    // hits and commands count only with run high, so a masked partition keeps its clock stopped
    always_ff @(posedge core_clk or negedge reset_n) begin
        if (!reset_n) begin
            run_q <= 1'b0;
            hit_valid_q <= 1'b0;
            cmd_valid_q <= 1'b0;
        end else begin
            run_q <= run;
            hit_valid_q <= hit_valid & run;
            cmd_valid_q <= cmd_valid & run;
        end
    end

    always_ff @(posedge core_clk) begin
        part_q <= part_id;
        road_width_q <= cfg_road_width;
        if (hit_valid) begin
            hit_op_q <= hit_op;
            hit_x_q <= hit_x;
            hit_y_q <= hit_y;
            hit_index_q <= hit_index;
        end
        if (cmd_valid) begin
            cmd_code_q <= cmd_code;
        end
        if (road_valid) begin
            road_angle_q <= road_angle;
            road_radius_q <= road_radius;
        end
    end

    // clock gate
    // the clock runs during reset, so the gated registers clear from any start state
    assign gate_enable = run_q | busy | ~reset_n;

    clock_gate u_gate (
        .clk         (core_clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gated_clk   (clk)
    );

    // step sequencer
    assign hit_vote = hit_valid_q & ((hit_op_q == OP_VOTE) | (hit_op_q == OP_UNVOTE));
    assign hit_test = hit_valid_q & (hit_op_q == OP_TEST) & (road_angle_q[6:5] == part_q);
    assign issue = hit_vote | step_active;
    assign issue_step = step_active ? step : '0;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            step_active <= 1'b0;
            step <= '0;
        end else if (issue) begin
            step_active <= issue_step != STEP_BITS'(STEPS - 1);
            step <= issue_step + 1'b1;
        end
    end

    // stage 1 control
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            vote1 <= 1'b0;
            test1 <= 1'b0;
        end else begin
            vote1 <= issue;
            test1 <= hit_test;
        end
    end

    always_ff @(posedge clk) begin
        step1 <= issue_step;
        down1 <= hit_op_q == OP_UNVOTE;
        index1 <= hit_index_q;
    end

    // radius units, lane 0 also serves the road test
    for (genvar l = 0; l < VOTE_LANES; l++) begin : g_lane
        logic [6:0] angle;

        if (l == 0) begin : g_road
            assign angle = hit_test ? road_angle_q : {part_q, 5'(l * STEPS) + 5'(issue_step)};
        end else begin : g_vote
            assign angle = {part_q, 5'(l * STEPS) + 5'(issue_step)};
        end

        radius_unit u_radius (
            .clk    (clk),
            .hit_x  (hit_x_q),
            .hit_y  (hit_y_q),
            .angle  (angle),
            .radius (lane_radius[l])
        );
    end

    // clear and peak pass counter
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            clear_active <= 1'b1;
            peak_active <= 1'b0;
            scan_count <= 9'd0;
        end else if (cmd_valid_q & (cmd_code_q == CMD_CLEAR)) begin
            clear_active <= 1'b1;
            peak_active <= 1'b0;
            scan_count <= 9'd0;
        end else if (cmd_valid_q & (cmd_code_q == CMD_PEAK)) begin
            clear_active <= 1'b0;
            peak_active <= 1'b1;
            scan_count <= 9'd0;
        end else if (clear_active | peak_active) begin
            if (scan_count == 9'd511) begin
                clear_active <= 1'b0;
                peak_active <= 1'b0;
            end
            scan_count <= scan_count + 9'd1;
        end
    end

    // banks
    for (genvar k = 0; k < BANKS; k++) begin : g_bank
        localparam int LANE = k / BANKS_PER_LANE;
        logic selected;

        if (BANKS_PER_LANE == 1) begin : g_direct
            assign selected = vote1;
        end else begin : g_shared
            assign selected = vote1 & (step1[STEP_BITS-1:3] == (k % BANKS_PER_LANE));
        end

        vote_bank u_bank (
            .clk          (clk),
            .rst_n        (reset_n),
            .vote_valid   (selected),
            .vote_down    (down1),
            .vote_step    (step1[2:0]),
            .vote_radius  (lane_radius[LANE]),
            .scan_read    (peak_active),
            .clear_write  (clear_active),
            .scan_address (scan_count),
            .vote_read    (bank_vote_read[k]),
            .active       (bank_active[k]),
            .word         (bank_words[32 * k +: 32])
        );
    end

    // peak pass
    peak_scan u_peak (
        .clk           (clk),
        .rst_n         (reset_n),
        .issue_valid   (peak_active),
        .issue_address (scan_count),
        .words         (bank_words),
        .active        (scan_busy),
        .peak_valid    (peak_valid),
        .peak_votes    (peak_votes),
        .peak_angle    (local_angle),
        .peak_radius   (peak_radius)
    );

    assign peak_angle = {part_q, local_angle};

    // road test
    road_test u_road (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_valid  (test1),
        .test_index  (index1),
        .test_radius (lane_radius[0]),
        .road_radius (road_radius_q),
        .road_width  (road_width_q),
        .active      (road_busy),
        .mark_valid  (mark_valid),
        .mark_index  (mark_index)
    );

    // busy and idle
    assign busy = hit_valid_q | cmd_valid_q | step_active | vote1 | test1 | (|bank_active) | clear_active | peak_active | scan_busy | road_busy;

    // a vote counts from its first bank read, so idle falls at that edge
    assign idle_next = ~(cmd_valid_q | (hit_valid_q & (hit_op_q == OP_TEST)) | test1 | (|bank_active) | clear_active | peak_active | scan_busy | road_busy);

    always_ff @(posedge core_clk or negedge reset_n) begin
        if (!reset_n) begin
            idle <= 1'b0;
        end else begin
            idle <= idle_next;
        end
    end

    assign scan_out = 1'b0;

    // wake: the first bank read of a vote is at edge 4 at the latest
    // written with $past, since the simulator has no ranged cycle delay
    wake_read : assert property (
        @(posedge core_clk) disable iff (!reset_n)
        ($past(run_q, 2) && !$past(run_q, 3) && $past(hit_valid_q, 2) && !$past(hit_op_q[1], 2))
            |-> ((|bank_vote_read) || $past(|bank_vote_read) || $past(|bank_vote_read, 2))
    );

endmodule
