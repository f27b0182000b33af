// $initstate for the miters, which the SystemVerilog reader does not know
module first_step (
    output first
);

    assign first = $initstate;

endmodule
