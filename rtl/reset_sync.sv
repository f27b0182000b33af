module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic test_rst_n,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // in shift mode the pin drives the reset, so a shifted 0 never clears a chain
    sg13g2_mux2_2 u_test_mux (
        .A0 (stage2),
        .A1 (test_rst_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
