module line_sums (
    input  logic               core_clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic signed [8:0]  sine,
    input  logic signed [8:0]  cosine,
    input  logic               in_valid,
    input  logic [7:0]         x,
    input  logic [7:0]         y,
    input  logic [15:0]        z,
    output logic [15:0]        count,
    output logic signed [31:0] sum_s,
    output logic [31:0]        sum_z,
    output logic [31:0]        sum_ss,
    output logic signed [47:0] sum_sz
);

    // centred position
    logic               valid1;
    logic signed [8:0]  x_centred;
    logic signed [8:0]  y_centred;
    logic [15:0]        z1;

    // products
    logic               valid2;
    logic signed [17:0] y_cosine;
    logic signed [17:0] x_sine;
    logic [15:0]        z2;

    // position along the road
    logic               valid3;
    logic signed [18:0] difference;
    logic signed [10:0] position;
    logic [15:0]        z3;

    // squares and moments
    logic               valid4;
    logic signed [10:0] position4;
    logic [15:0]        z4;
    logic [21:0]        square;
    logic signed [27:0] moment;

    assign difference = 19'(y_cosine) - 19'(x_sine);

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
        end else begin
            valid1 <= in_valid;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
        end
    end

    always_ff @(posedge core_clk) begin
        x_centred <= signed'({1'b0, x}) - 9'sd128;
        y_centred <= signed'({1'b0, y}) - 9'sd128;
        z1 <= z;

        y_cosine <= y_centred * cosine;
        x_sine <= x_centred * sine;
        z2 <= z1;

        position <= 11'(difference >>> 8);
        z3 <= z2;

        square <= position * position;
        moment <= position * signed'({1'b0, z3});
        position4 <= position;
        z4 <= z3;
    end

    // addends are zero between hits, so the accumulators add every cycle with no enable
    logic               add_count;
    logic signed [10:0] add_s;
    logic [15:0]        add_z;
    logic [21:0]        add_ss;
    logic signed [27:0] add_sz;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            add_count <= 1'b0;
            add_s <= 11'sd0;
            add_z <= 16'd0;
            add_ss <= 22'd0;
            add_sz <= 28'sd0;
        end else begin
            add_count <= valid4;
            add_s <= valid4 ? position4 : 11'sd0;
            add_z <= valid4 ? z4 : 16'd0;
            add_ss <= valid4 ? square : 22'd0;
            add_sz <= valid4 ? moment : 28'sd0;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 16'd0;
            sum_s <= 32'sd0;
            sum_z <= 32'd0;
            sum_ss <= 32'd0;
            sum_sz <= 48'sd0;
        end else if (clear) begin
            count <= 16'd0;
            sum_s <= 32'sd0;
            sum_z <= 32'd0;
            sum_ss <= 32'd0;
            sum_sz <= 48'sd0;
        end else begin
            count <= count + 16'(add_count);
            sum_s <= sum_s + 32'(add_s);
            sum_z <= sum_z + 32'(add_z);
            sum_ss <= sum_ss + 32'(add_ss);
            sum_sz <= sum_sz + 48'(add_sz);
        end
    end

endmodule
