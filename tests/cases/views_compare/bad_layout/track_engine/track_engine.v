module track_engine (core_clk, run);
  input core_clk;
  input run;
endmodule
