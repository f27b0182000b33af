// probes for the written arguments of mutant survivors, bound into a development build of the
// testbench, which may not reach inside the design itself

package probe_tally;
  int forwards = 0;
  int forwards_byte0 = 0;
  int forwards_byte0_untouched = 0;
endpackage

// largest count of the PMT FIFO as its write side sees it
module pmt_fifo_level;

  int largest = 0;
  int writes = 0;
  int full_edges = 0;

  always @(posedge otb_chip_tb.dut.u_pmt.u_fifo.write_clk) begin
    if (otb_chip_tb.dut.u_pmt.u_fifo.write_rst_n) begin
      if (int'(otb_chip_tb.dut.u_pmt.u_fifo.write_used) > largest)
        largest = int'(otb_chip_tb.dut.u_pmt.u_fifo.write_used);
      if (otb_chip_tb.dut.u_pmt.u_fifo.write_used == 4'd8)
        full_edges++;
      if (otb_chip_tb.dut.u_pmt.u_fifo.write_enable)
        writes++;
    end
  end

  final begin
    $display("PROBE pmt FIFO: write_used at most %0d over %0d writes, %0d write edges at 8", largest, writes,
             full_edges);
    $display("PROBE vote forwarding: %0d forwarded votes, %0d into byte 0, %0d of them after a write that left byte 0",
             probe_tally::forwards, probe_tally::forwards_byte0, probe_tally::forwards_byte0_untouched);
  end

endmodule

// forwarded votes, and those that would write byte 0 of a word whose last write left byte 0 alone
module vote_forward_probe (
  input logic clk,
  input logic forward3,
  input logic zero3,
  input logic [3:0] mask3,
  input logic [3:0] mask4,
  input logic zero4
);

  always @(posedge clk)
    if (forward3 && !zero3) begin
      probe_tally::forwards++;
      if (mask3[0]) begin
        probe_tally::forwards_byte0++;
        if (!mask4[0] && !zero4)
          probe_tally::forwards_byte0_untouched++;
      end
    end

endmodule

bind otb_chip_tb pmt_fifo_level u_pmt_fifo_level ();
bind vote_bank vote_forward_probe u_vote_forward_probe (.clk(clk), .forward3(forward3), .zero3(zero3), .mask3(mask3),
                                                        .mask4(mask4), .zero4(zero4));
