// the bond pad is metal only, and the kit has no simulation model for it
module bondpad_70x70 (pad);
  inout pad;
endmodule
