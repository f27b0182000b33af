module radius_unit (
    input  logic       clk,
    input  logic [7:0] hit_x,
    input  logic [7:0] hit_y,
    input  logic [6:0] angle,
    output logic [7:0] radius
);

    logic signed [8:0]  sine_next;
    logic signed [8:0]  cosine_next;
    logic signed [7:0]  x_offset;
    logic signed [7:0]  y_offset;
    logic signed [8:0]  sine;
    logic signed [8:0]  cosine;
    logic signed [17:0] product_sum;

    sine_table u_sine (
        .phase ({1'b0, angle}),
        .value (sine_next)
    );

    sine_table u_cosine (
        .phase ({1'b0, angle} + 8'd64),
        .value (cosine_next)
    );

    // stage 1
    always_ff @(posedge clk) begin
        x_offset <= {~hit_x[7], hit_x[6:0]};
        y_offset <= {~hit_y[7], hit_y[6:0]};
        sine <= sine_next;
        cosine <= cosine_next;
    end

    assign product_sum = x_offset * cosine + y_offset * sine;

    // clamp to the 256 radius bins, the offset of 128 flips the top bit
    always_comb begin
        if (product_sum[17:15] == 3'b000 || product_sum[17:15] == 3'b111) begin
            radius = {~product_sum[15], product_sum[14:8]};
        end else if (product_sum[17]) begin
            radius = 8'd0;
        end else begin
            radius = 8'd255;
        end
    end

endmodule
