module bondpad_70x70 (
    input wire pad
);
endmodule
