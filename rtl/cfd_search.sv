module cfd_search (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              start,
    input  logic [3:0][11:0]  start_baseline,
    input  logic [3:0][11:0]  start_peak,
    input  logic [3:0]        fraction,
    output logic              busy,

    output logic              read_enable,
    output logic [8:0]        read_address,
    input  logic [31:0]       read_data,

    output logic              done,
    output logic [12:0]       result_t0,
    output logic              result_none
);

    typedef enum logic [2:0] {
        IDLE,
        SCALE,
        THRESHOLD,
        READ,
        DIVIDE,
        FINISH
    } state_t;

    state_t           state;
    logic [3:0][11:0] baseline;
    logic [3:0][11:0] span;
    logic [3:0]       fraction_held;
    logic [3:0][11:0] threshold;
    logic [3:0]       has_peak;

    logic             request_valid;
    logic [8:0]       request_address;
    logic             data_valid;
    logic [8:0]       data_address;
    logic [23:0]      data_word;

    logic [3:0][11:0] sample;
    logic [3:0]       sample_here;
    logic [3:0]       crossing;
    logic [3:0][11:0] previous;
    logic [3:0]       found;
    logic [3:0][7:0]  cross_index;
    logic [3:0][11:0] below;
    logic [3:0][11:0] above;

    logic [1:0]       channel;
    logic [2:0]       step;
    logic [15:0]      remainder;
    logic [15:0]      divisor;
    logic [4:0]       quotient;
    logic [16:0]      trial;
    logic [12:0]      channel_t0;
    logic             any_found;
    logic [12:0]      best_t0;

    assign busy = (state != IDLE);

    // control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            read_enable <= 1'b0;
            read_address <= '0;
            channel <= '0;
            step <= '0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= SCALE;
                    end
                end
                SCALE: begin
                    step <= step + 1'b1;
                    if (step == 3'd3) begin
                        step <= '0;
                        state <= THRESHOLD;
                    end
                end
                THRESHOLD: begin
                    read_enable <= 1'b1;
                    read_address <= '0;
                    state <= READ;
                end
                READ: begin
                    if (read_address == 9'd511) begin
                        read_enable <= 1'b0;
                    end else begin
                        read_address <= read_address + 1'b1;
                    end
                    if (data_valid && data_address == 9'd511) begin
                        channel <= '0;
                        step <= '0;
                        state <= DIVIDE;
                    end
                end
                DIVIDE: begin
                    if (step == 3'd6) begin
                        step <= '0;
                        channel <= channel + 1'b1;
                        if (channel == 2'd3) begin
                            state <= FINISH;
                        end
                    end else begin
                        step <= step + 1'b1;
                    end
                end
                FINISH: begin
                    done <= 1'b1;
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // window figures and thresholds
    always_ff @(posedge clk) begin
        if (state == IDLE && start) begin
            baseline <= start_baseline;
            fraction_held <= fraction;
            for (int index = 0; index < 4; index++) begin
                has_peak[index] <= (start_peak[index] > start_baseline[index]);
                span[index] <= start_peak[index] - start_baseline[index];
            end
        end
        // (span * fraction) >> 4 by shift and add, one fraction bit a cycle from the lowest
        if (state == IDLE) begin
            threshold <= '0;
        end
        if (state == SCALE) begin
            for (int index = 0; index < 4; index++) begin
                threshold[index] <= 12'(({1'b0, threshold[index]} + (fraction_held[step[1:0]] ? {1'b0, span[index]} : 13'd0)) >> 1);
            end
        end
        if (state == THRESHOLD) begin
            for (int index = 0; index < 4; index++) begin
                threshold[index] <= threshold[index] + baseline[index];
            end
        end
    end

    // read pipeline, the macro output is registered before use
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            request_valid <= read_enable;
            data_valid <= request_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_address <= read_address;
        data_address <= request_address;
        if (request_valid) begin
            data_word <= read_data[23:0];
        end
    end

    // crossing search
    // address 2i holds sample i of channels 0 and 1, address 2i + 1 that of channels 2 and 3
    always_comb begin
        for (int index = 0; index < 4; index++) begin
            sample[index] = (index % 2 == 1) ? data_word[23:12] : data_word[11:0];
            sample_here[index] = data_valid & (data_address[0] == (index >= 2));
            crossing[index] = (data_address[8:1] != 8'd0) & ~found[index] & has_peak[index]
                            & (previous[index] < threshold[index]) & (sample[index] >= threshold[index]);
        end
    end

    always_ff @(posedge clk) begin
        if (state == THRESHOLD) begin
            found <= '0;
        end
        for (int index = 0; index < 4; index++) begin
            if (sample_here[index]) begin
                previous[index] <= sample[index];
                if (crossing[index]) begin
                    found[index] <= 1'b1;
                    cross_index[index] <= data_address[8:1];
                    below[index] <= previous[index];
                    above[index] <= sample[index];
                end
            end
        end
    end

    // interpolation, q = floor(16 * (threshold - below) / (above - below)) by restoring division
    assign trial = {1'b0, remainder} - {1'b0, divisor};
    assign channel_t0 = {1'b0, cross_index[channel] - 8'd1, 4'd0} + {8'd0, quotient};

    always_ff @(posedge clk) begin
        if (state == THRESHOLD) begin
            any_found <= 1'b0;
            best_t0 <= '0;
        end else if (state == DIVIDE) begin
            if (step == 3'd0) begin
                remainder <= {threshold[channel] - below[channel], 4'd0};
                divisor <= {above[channel] - below[channel], 4'd0};
                quotient <= '0;
            end else if (step != 3'd6) begin
                divisor <= divisor >> 1;
                if (!trial[16]) begin
                    remainder <= trial[15:0];
                    quotient <= {quotient[3:0], 1'b1};
                end else begin
                    quotient <= {quotient[3:0], 1'b0};
                end
            end else if (found[channel] && (!any_found || channel_t0 < best_t0)) begin
                any_found <= 1'b1;
                best_t0 <= channel_t0;
            end
        end
    end

    assign result_t0 = best_t0;
    assign result_none = ~any_found;

endmodule
