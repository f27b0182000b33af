module reset_counter (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic start,
    output logic reset_out,
    output logic reset_next
);

    logic [4:0] remaining;
    logic [4:0] remaining_next;

    always_comb begin
        if (test_mode) begin
            remaining_next = '0;
        end else if (start) begin
            remaining_next = 5'd16;
        end else if (remaining != 5'd0) begin
            remaining_next = remaining - 1'b1;
        end else begin
            remaining_next = '0;
        end
    end

    assign reset_next = (remaining_next != 5'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= '0;
            reset_out <= 1'b0;
        end else begin
            remaining <= remaining_next;
            reset_out <= reset_next;
        end
    end

endmodule
