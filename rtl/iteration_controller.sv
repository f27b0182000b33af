module iteration_controller (
    input  logic            core_clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            evt_valid,
    output logic            evt_take,
    input  logic [9:0]      evt_hits,
    input  logic [7:0]      evt_number,
    input  logic [12:0]     evt_t0,
    input  logic [4:0]      evt_flags,
    output logic            evt_done,
    output logic            rd_valid,
    output logic [8:0]      rd_index,
    input  logic            rd_data_valid,
    input  logic [7:0]      rd_x,
    input  logic [7:0]      rd_y,
    input  logic [15:0]     rd_z,
    input  logic [3:0]      cfg_part_mask,
    input  logic [7:0]      cfg_peak_threshold,
    input  logic [3:0]      part_reset,
    output logic [3:0]      run,
    output logic            cmd_valid,
    output logic [1:0]      cmd_code,
    output logic            hit_valid,
    output logic [1:0]      hit_op,
    output logic [7:0]      hit_x,
    output logic [7:0]      hit_y,
    output logic [8:0]      hit_index,
    output logic            road_valid,
    output logic [6:0]      road_angle,
    output logic [7:0]      road_radius,
    input  logic [3:0]      peak_valid,
    input  logic [3:0][7:0] peak_votes,
    input  logic [3:0][6:0] peak_angle,
    input  logic [3:0][7:0] peak_radius,
    input  logic [3:0]      mark_valid,
    input  logic [3:0][8:0] mark_index,
    input  logic [3:0]      idle,
    output logic            out_valid,
    input  logic            out_ready,
    output logic [15:0]     out_word,
    output logic [1:0]      out_last,
    output logic            wake_valid,
    output logic [3:0]      wake_cycles,
    output logic            busy
);

    localparam int VOTE_INTERVAL = 8;
    localparam int DRAIN_CYCLES = 32;
    localparam int RELEASE_CYCLES = 8;
    localparam int MAX_TRACKS = 8;

    localparam logic [1:0] OP_VOTE = 2'd0;
    localparam logic [1:0] OP_UNVOTE = 2'd1;
    localparam logic [1:0] OP_TEST = 2'd2;

    localparam logic [1:0] CMD_CLEAR = 2'd1;
    localparam logic [1:0] CMD_PEAK = 2'd2;

    typedef enum logic [3:0] {
        S_IDLE,
        S_VOTE,
        S_VOTE_DRAIN,
        S_PEAK_COMMAND,
        S_PEAK_WAIT,
        S_ROAD_SETUP,
        S_ROAD_TEST,
        S_ROAD_DRAIN,
        S_UNVOTE,
        S_UNVOTE_DRAIN,
        S_ABORT_DRAIN,
        S_TRACK_RECORD,
        S_EVENT_RECORD,
        S_CLEAR,
        S_RELEASE
    } state_t;

    state_t state;

    // partition outputs, registered at entry
    logic [3:0]      idle_entry;
    logic [3:0]      mark_valid_entry;
    logic [3:0][8:0] mark_index_entry;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_entry <= 4'b0000;
            mark_valid_entry <= 4'b0000;
        end else begin
            idle_entry <= idle;
            mark_valid_entry <= mark_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        mark_index_entry <= mark_index;
    end

    // event
    logic [9:0]  event_hits;
    logic [7:0]  event_number;
    logic [12:0] event_t0;
    logic [4:0]  event_flags;
    logic [3:0]  event_mask;
    logic        aborted;
    logic [3:0]  track_count;
    logic        start_ready;
    logic        in_phase;

    assign start_ready = evt_valid
                         & ((evt_hits == 10'd0)
                            | ((&(idle_entry | ~cfg_part_mask)) & ~(|(part_reset & cfg_part_mask))));
    assign evt_take = (state == S_IDLE) & start_ready;
    assign busy = (state != S_IDLE);

    assign in_phase = (state == S_VOTE) | (state == S_VOTE_DRAIN)
                      | (state == S_PEAK_COMMAND) | (state == S_PEAK_WAIT)
                      | (state == S_ROAD_SETUP) | (state == S_ROAD_TEST) | (state == S_ROAD_DRAIN)
                      | (state == S_UNVOTE) | (state == S_UNVOTE_DRAIN);

    // peak exchange
    logic       exchange_arm;
    logic       decided;
    logic       pass;
    logic [7:0] global_votes;
    logic [6:0] global_angle;
    logic [7:0] global_radius;

    assign exchange_arm = (state == S_PEAK_COMMAND);

    peak_exchange u_exchange (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .arm           (exchange_arm),
        .part_mask     (event_mask),
        .threshold     (cfg_peak_threshold),
        .peak_valid    (peak_valid),
        .peak_votes    (peak_votes),
        .peak_angle    (peak_angle),
        .peak_radius   (peak_radius),
        .decided       (decided),
        .pass          (pass),
        .global_votes  (global_votes),
        .global_angle  (global_angle),
        .global_radius (global_radius),
        .road_valid    (road_valid),
        .road_angle    (road_angle),
        .road_radius   (road_radius)
    );

    // used hits and this round's marks
    logic       select_init;
    logic       round_clear;
    logic       road_mark_valid;
    logic [8:0] road_mark_index;
    logic       scan_start;
    logic       scan_marks;
    logic       scan_step;
    logic       scan_found;
    logic [8:0] scan_index;
    logic       round_marked;
    logic [1:0] road_owner;

    assign select_init = evt_take;
    assign round_clear = (state == S_PEAK_COMMAND);
    assign road_owner = global_angle[6:5];
    assign road_mark_valid = mark_valid_entry[road_owner]
                             & ((state == S_ROAD_TEST) | (state == S_ROAD_DRAIN));
    assign road_mark_index = mark_index_entry[road_owner];

    hit_select u_select (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .init         (select_init),
        .hit_count    (evt_hits),
        .round_clear  (round_clear),
        .mark_valid   (road_mark_valid),
        .mark_index   (road_mark_index),
        .scan_start   (scan_start),
        .scan_marks   (scan_marks),
        .scan_step    (scan_step),
        .found        (scan_found),
        .index        (scan_index),
        .round_marked (round_marked)
    );

    // sequencer
    logic [9:0] issue_count;
    logic [2:0] spacing;
    logic [5:0] drain;
    logic [3:0] emit_index;
    logic       emit_load;
    logic       record_done;
    logic [3:0] record_length;

    logic       issue;
    logic [8:0] issue_index;
    logic [1:0] issue_op;

    always_comb begin
        issue = 1'b0;
        issue_index = scan_index;
        issue_op = OP_TEST;
        scan_start = 1'b0;
        scan_marks = 1'b0;
        scan_step = 1'b0;
        case (state)
            S_VOTE: begin
                issue = (spacing == 3'd0) & (issue_count != event_hits) & ~aborted;
                issue_index = issue_count[8:0];
                issue_op = OP_VOTE;
            end
            S_ROAD_SETUP: begin
                scan_start = 1'b1;
            end
            S_ROAD_TEST: begin
                issue = scan_found & ~aborted;
                scan_step = issue;
            end
            S_ROAD_DRAIN: begin
                scan_start = 1'b1;
                scan_marks = 1'b1;
            end
            S_UNVOTE: begin
                issue = (spacing == 3'd0) & scan_found & ~aborted;
                issue_op = OP_UNVOTE;
                scan_step = issue;
            end
            default: begin
            end
        endcase
    end

    assign record_length = (state == S_TRACK_RECORD) ? 4'd12 : 4'd4;
    assign record_done = (emit_index == record_length);

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            event_hits <= 10'd0;
            event_number <= 8'd0;
            event_t0 <= 13'd0;
            event_flags <= 5'd0;
            event_mask <= 4'd0;
            aborted <= 1'b0;
            track_count <= 4'd0;
            issue_count <= 10'd0;
            spacing <= 3'd0;
            drain <= 6'd0;
            emit_index <= 4'd0;
            cmd_valid <= 1'b0;
            cmd_code <= 2'd0;
            evt_done <= 1'b0;
        end else begin
            cmd_valid <= 1'b0;
            evt_done <= 1'b0;

            if (drain != 6'd0) begin
                drain <= drain - 6'd1;
            end
            if (spacing != 3'd0) begin
                spacing <= spacing - 3'd1;
            end
            if (issue) begin
                spacing <= 3'(VOTE_INTERVAL - 1);
            end
            if (emit_load) begin
                emit_index <= emit_index + 4'd1;
            end

            // a partition reset ends the event, and the tracks already queued stand
            if (in_phase & (|(part_reset & event_mask))) begin
                aborted <= 1'b1;
            end

            case (state)
                S_IDLE: begin
                    if (evt_take) begin
                        event_hits <= evt_hits;
                        event_number <= evt_number;
                        event_t0 <= evt_t0;
                        event_flags <= evt_flags;
                        event_mask <= cfg_part_mask;
                        aborted <= 1'b0;
                        track_count <= 4'd0;
                        issue_count <= 10'd0;
                        spacing <= 3'd0;
                        emit_index <= 4'd0;
                        state <= (evt_hits == 10'd0) ? S_EVENT_RECORD : S_VOTE;
                    end
                end

                S_VOTE: begin
                    if (issue) begin
                        issue_count <= issue_count + 10'd1;
                    end
                    if (aborted) begin
                        drain <= 6'd4;
                        state <= S_ABORT_DRAIN;
                    end else if (issue_count == event_hits) begin
                        drain <= 6'(DRAIN_CYCLES);
                        state <= S_VOTE_DRAIN;
                    end
                end

                S_VOTE_DRAIN: begin
                    if (aborted) begin
                        state <= S_ABORT_DRAIN;
                    end else if (drain == 6'd0) begin
                        state <= S_PEAK_COMMAND;
                    end
                end

                S_PEAK_COMMAND: begin
                    cmd_valid <= 1'b1;
                    cmd_code <= CMD_PEAK;
                    state <= S_PEAK_WAIT;
                end

                S_PEAK_WAIT: begin
                    if (aborted) begin
                        drain <= 6'd4;
                        state <= S_ABORT_DRAIN;
                    end else if (decided) begin
                        if (pass) begin
                            drain <= 6'd4;
                            state <= S_ROAD_SETUP;
                        end else begin
                            emit_index <= 4'd0;
                            state <= S_EVENT_RECORD;
                        end
                    end
                end

                S_ROAD_SETUP: begin
                    if (drain == 6'd0) begin
                        state <= S_ROAD_TEST;
                    end
                end

                S_ROAD_TEST: begin
                    if (aborted) begin
                        drain <= 6'd4;
                        state <= S_ABORT_DRAIN;
                    end else if (~scan_found) begin
                        drain <= 6'(DRAIN_CYCLES);
                        state <= S_ROAD_DRAIN;
                    end
                end

                // the drain covers the partitions' fixed mark latency
                S_ROAD_DRAIN: begin
                    if (aborted) begin
                        state <= S_ABORT_DRAIN;
                    end else if (drain == 6'd0) begin
                        if (round_marked) begin
                            spacing <= 3'd0;
                            state <= S_UNVOTE;
                        end else begin
                            emit_index <= 4'd0;
                            state <= S_EVENT_RECORD;
                        end
                    end
                end

                S_UNVOTE: begin
                    if (aborted) begin
                        drain <= 6'd4;
                        state <= S_ABORT_DRAIN;
                    end else if ((spacing == 3'd0) & ~scan_found) begin
                        drain <= 6'(DRAIN_CYCLES);
                        state <= S_UNVOTE_DRAIN;
                    end
                end

                S_UNVOTE_DRAIN: begin
                    if (aborted) begin
                        state <= S_ABORT_DRAIN;
                    end else if (drain == 6'd0) begin
                        emit_index <= 4'd0;
                        state <= S_TRACK_RECORD;
                    end
                end

                S_ABORT_DRAIN: begin
                    if (drain == 6'd0) begin
                        emit_index <= 4'd0;
                        state <= S_EVENT_RECORD;
                    end
                end

                S_TRACK_RECORD: begin
                    if (record_done) begin
                        track_count <= track_count + 4'd1;
                        emit_index <= 4'd0;
                        if (aborted | (track_count == 4'(MAX_TRACKS - 1))) begin
                            state <= S_EVENT_RECORD;
                        end else begin
                            state <= S_PEAK_COMMAND;
                        end
                    end
                end

                S_EVENT_RECORD: begin
                    if (record_done) begin
                        emit_index <= 4'd0;
                        drain <= 6'(RELEASE_CYCLES);
                        state <= (event_hits == 10'd0) ? S_RELEASE : S_CLEAR;
                    end
                end

                // idle is not trusted again until the clear command has reached the partitions
                S_CLEAR: begin
                    cmd_valid <= 1'b1;
                    cmd_code <= CMD_CLEAR;
                    drain <= 6'(RELEASE_CYCLES);
                    state <= S_RELEASE;
                end

                S_RELEASE: begin
                    if (drain == 6'd0) begin
                        evt_done <= 1'b1;
                        state <= S_IDLE;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // store reads, three cycles ahead of the hits
    logic [2:0]      stage_valid;
    logic [2:0][1:0] stage_op;
    logic [2:0][8:0] stage_index;
    logic [2:0]      stage_first;
    logic            read_op_first;
    logic [1:0]      read_op;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            stage_valid <= 3'b000;
        end else begin
            rd_valid <= issue;
            stage_valid <= {stage_valid[1:0], rd_valid};
        end
    end

    always_ff @(posedge core_clk) begin
        rd_index <= issue_index;
        read_op <= issue_op;
        read_op_first <= (state == S_VOTE) & (issue_count == 10'd0);
        stage_op <= {stage_op[1:0], read_op};
        stage_index <= {stage_index[1:0], rd_index};
        stage_first <= {stage_first[1:0], read_op_first};
    end

    // hit broadcast
    logic data_arrives;
    logic first_vote;

    assign data_arrives = stage_valid[2] & ~aborted;
    assign first_vote = data_arrives & stage_first[2];

    // the builder's read latency is fixed, so its valid only serves as a check
    read_latency : assert property (@(posedge core_clk) disable iff (!rst_n) stage_valid[2] |-> rd_data_valid);

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_valid <= 1'b0;
            run <= 4'b0000;
        end else begin
            hit_valid <= data_arrives;
            if (first_vote) begin
                run <= event_mask;
            end else if (state == S_RELEASE) begin
                run <= 4'b0000;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        hit_op <= stage_op[2];
        hit_x <= rd_x;
        hit_y <= rd_y;
        hit_index <= stage_index[2];
    end

    // vote cycles, from the first vote issued to the last, plus one interval
    logic        vote_started;
    logic [15:0] vote_timer;
    logic [15:0] vote_span;
    logic [15:0] vote_cycles;
    logic [16:0] vote_total;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            vote_started <= 1'b0;
            vote_timer <= 16'd0;
            vote_span <= 16'd0;
        end else begin
            if (evt_take) begin
                vote_started <= 1'b0;
                vote_span <= 16'd0;
            end else if (first_vote) begin
                vote_started <= 1'b1;
                vote_timer <= 16'd0;
                vote_span <= 16'd0;
            end else begin
                if (vote_timer != 16'hFFFF) begin
                    vote_timer <= vote_timer + 16'd1;
                end
                if (data_arrives & (stage_op[2] == OP_VOTE)) begin
                    vote_span <= (vote_timer == 16'hFFFF) ? 16'hFFFF : vote_timer + 16'd1;
                end
            end
        end
    end

    assign vote_total = {1'b0, vote_span} + 17'(VOTE_INTERVAL);
    assign vote_cycles = ~vote_started ? 16'd0 : (vote_total[16] ? 16'hFFFF : vote_total[15:0]);

    // partition wake
    logic [3:0]      wake_pending;
    logic [3:0]      wake_measured;
    logic [3:0][3:0] wake_length;
    logic [4:0]      wake_timer;
    logic [3:0]      wake_grant;
    logic [3:0]      wake_timer_less;
    logic [3:0]      wake_end;

    assign wake_timer_less = (wake_timer == 5'd0) ? 4'd0
                             : ((wake_timer > 5'd15) ? 4'd15 : 4'(wake_timer - 5'd1));

    always_comb begin
        wake_grant = 4'b0000;
        for (int part = 3; part >= 0; part--) begin
            if (wake_measured[part]) begin
                wake_grant = 4'b0001 << part;
            end
        end
    end

    assign wake_end = wake_pending & (~idle_entry | {4{wake_timer == 5'd16}});

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            wake_pending <= 4'b0000;
            wake_measured <= 4'b0000;
            wake_timer <= 5'd0;
            wake_valid <= 1'b0;
            wake_cycles <= 4'd0;
        end else begin
            if (wake_timer != 5'd16) begin
                wake_timer <= wake_timer + 5'd1;
            end
            wake_pending <= wake_pending & ~wake_end;
            wake_measured <= (wake_measured & ~wake_grant) | wake_end;
            if (first_vote) begin
                wake_pending <= event_mask;
                wake_timer <= 5'd0;
            end
            wake_valid <= |wake_grant;
            for (int part = 0; part < 4; part++) begin
                if (wake_grant[part]) begin
                    wake_cycles <= wake_length[part];
                end
            end
        end
    end

    always_ff @(posedge core_clk) begin
        for (int part = 0; part < 4; part++) begin
            if (wake_end[part]) begin
                wake_length[part] <= wake_timer_less;
            end
        end
    end

    // line sums of the round
    logic signed [8:0]  road_sine;
    logic signed [8:0]  road_cosine;
    logic [15:0]        sum_count;
    logic signed [31:0] sum_s;
    logic [31:0]        sum_z;
    logic [31:0]        sum_ss;
    logic signed [47:0] sum_sz;
    logic               sums_valid;

    road_coefficients u_coefficients (
        .core_clk (core_clk),
        .angle    (global_angle),
        .sine     (road_sine),
        .cosine   (road_cosine)
    );

    assign sums_valid = data_arrives & (stage_op[2] == OP_UNVOTE);

    line_sums u_sums (
        .core_clk (core_clk),
        .rst_n    (rst_n),
        .clear    (round_clear),
        .sine     (road_sine),
        .cosine   (road_cosine),
        .in_valid (sums_valid),
        .x        (rd_x),
        .y        (rd_y),
        .z        (rd_z),
        .count    (sum_count),
        .sum_s    (sum_s),
        .sum_z    (sum_z),
        .sum_ss   (sum_ss),
        .sum_sz   (sum_sz)
    );

    // records
    logic [15:0] record_word;
    logic [5:0]  record_flags;

    assign record_flags = {aborted, event_flags};

    always_comb begin
        record_word = 16'd0;
        if (state == S_TRACK_RECORD) begin
            case (emit_index)
                4'd0: record_word = {2'b01, track_count[2:0], 3'b000, global_votes};
                4'd1: record_word = {1'b0, global_angle, global_radius};
                4'd2: record_word = sum_count;
                4'd3: record_word = sum_s[31:16];
                4'd4: record_word = sum_s[15:0];
                4'd5: record_word = sum_z[31:16];
                4'd6: record_word = sum_z[15:0];
                4'd7: record_word = sum_ss[31:16];
                4'd8: record_word = sum_ss[15:0];
                4'd9: record_word = sum_sz[47:32];
                4'd10: record_word = sum_sz[31:16];
                4'd11: record_word = sum_sz[15:0];
                default: record_word = 16'd0;
            endcase
        end else begin
            case (emit_index)
                4'd0: record_word = {2'b10, record_flags, event_number};
                4'd1: record_word = {3'b000, event_t0};
                4'd2: record_word = {event_hits, 2'b00, track_count};
                4'd3: record_word = vote_cycles;
                default: record_word = 16'd0;
            endcase
        end
    end

    assign emit_load = ((state == S_TRACK_RECORD) | (state == S_EVENT_RECORD))
                       & ~record_done & (~out_valid | out_ready);

    // the last word of each record is marked, so the link counts records as they leave the pins
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_word <= 16'd0;
            out_last <= 2'b00;
        end else begin
            if (emit_load) begin
                out_valid <= 1'b1;
                out_word <= record_word;
                out_last <= {(state == S_EVENT_RECORD), (state == S_TRACK_RECORD)}
                            & {2{emit_index == record_length - 4'd1}};
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
        end
    end

endmodule
