// the kit's two-input multiplexer, from its function
module sg13g2_mux2_2 (
    input  logic A0,
    input  logic A1,
    input  logic S,
    output logic X
);

    assign X = S ? A1 : A0;

endmodule
