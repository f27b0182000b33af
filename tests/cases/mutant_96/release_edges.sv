// core_clk edges since reg_rst_n was released, up to 3
module release_edges (
    input  logic       core_clk,
    input  logic       reg_rst_n,
    output logic [1:0] count
);

    always_ff @(posedge core_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            count <= 2'd0;
        end else if (count != 2'd3) begin
            count <= count + 2'd1;
        end
    end

endmodule
