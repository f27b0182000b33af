module road_test (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_valid,
    input  logic [8:0] test_index,
    input  logic [7:0] test_radius,
    input  logic [7:0] road_radius,
    input  logic [3:0] road_width,
    output logic       active,
    output logic       mark_valid,
    output logic [8:0] mark_index
);

    logic              valid2;
    logic [8:0]        index2;
    logic [7:0]        radius2;
    logic signed [8:0] distance;
    logic [8:0]        magnitude;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
            mark_valid <= 1'b0;
        end else begin
            valid2 <= test_valid;
            mark_valid <= valid2 & (magnitude <= {5'd0, road_width});
        end
    end

    always_ff @(posedge clk) begin
        index2 <= test_index;
        radius2 <= test_radius;
        mark_index <= index2;
    end

    assign distance = $signed({1'b0, radius2}) - $signed({1'b0, road_radius});
    assign magnitude = distance[8] ? -distance : distance;

    assign active = valid2 | mark_valid;

endmodule
