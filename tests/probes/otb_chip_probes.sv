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

  bit reset_seen = 1'b0;

  // a release counts, since a reset low from time 0 has no falling edge
  always @(posedge otb_chip_tb.dut.u_pmt.u_fifo.write_rst_n)
    reset_seen = 1'b1;

  always @(posedge otb_chip_tb.dut.u_pmt.u_fifo.write_clk) begin
    if (otb_chip_tb.dut.u_pmt.u_fifo.write_rst_n) begin
      if (int'(otb_chip_tb.dut.u_pmt.u_fifo.write_used) > largest)
        largest = int'(otb_chip_tb.dut.u_pmt.u_fifo.write_used);
      if (otb_chip_tb.dut.u_pmt.u_fifo.write_used == 4'd8)
        full_edges++;
      if (otb_chip_tb.dut.u_pmt.u_fifo.write_enable)
        writes++;
      full_at_write: assert (!reset_seen || otb_chip_tb.dut.u_pmt.u_fifo.write_used < 5'd8)
        else $error("PROBE pmt FIFO: write_used %0d at a write edge", otb_chip_tb.dut.u_pmt.u_fifo.write_used);
    end
  end

  // the proof of mutant 96 holds with test_mode low, so no PMT window may be sent in shift mode
  always @(posedge otb_chip_tb.core_clk)
    pmt_frame_in_shift: assert (otb_chip_tb.test_mode !== 1'b1 || otb_chip_tb.pmt_frame !== 1'b1)
      else $error("PROBE shift mode: pmt_frame high with test_mode high");

  // bad inputs of the probe: the FIFO's read side stopped, a PMT window in shift mode, a forward into byte 0
  // forced into a bank of partition 0, or a peak command forced into partition 0 during its clear after reset
  string bad = "";

  initial begin
    void'($value$plusargs("probe_bad=%s", bad));
    if (bad == "fifo")
      force otb_chip_tb.dut.u_pmt.u_fifo.read_ready = 1'b0;
    if (bad == "shift") begin
      #2000.0;
      force otb_chip_tb.test_mode = 1'b1;
      force otb_chip_tb.pmt_frame = 1'b1;
      #50.0;
      release otb_chip_tb.test_mode;
      release otb_chip_tb.pmt_frame;
    end
    if (bad == "forward") begin
      wait (otb_chip_tb.dut.u_track0.reset_n && otb_chip_tb.dut.u_track0.idle);
      @(posedge otb_chip_tb.dut.u_track0.core_clk);
      #1.0;
      force otb_chip_tb.dut.u_track0.g_bank[0].u_bank.forward3 = 1'b1;
      force otb_chip_tb.dut.u_track0.g_bank[0].u_bank.zero3 = 1'b0;
      force otb_chip_tb.dut.u_track0.g_bank[0].u_bank.mask3 = 4'b0001;
      force otb_chip_tb.dut.u_track0.g_bank[0].u_bank.zero4 = 1'b0;
      @(posedge otb_chip_tb.dut.u_track0.core_clk);
      #1.0;
      release otb_chip_tb.dut.u_track0.g_bank[0].u_bank.forward3;
      release otb_chip_tb.dut.u_track0.g_bank[0].u_bank.zero3;
      release otb_chip_tb.dut.u_track0.g_bank[0].u_bank.mask3;
      release otb_chip_tb.dut.u_track0.g_bank[0].u_bank.zero4;
    end
    if (bad == "peak") begin
      wait (otb_chip_tb.dut.u_track0.reset_n && !otb_chip_tb.dut.u_track0.idle);
      @(negedge otb_chip_tb.dut.u_track0.core_clk);
      force otb_chip_tb.dut.u_track0.run = 1'b1;
      force otb_chip_tb.dut.u_track0.cmd_valid = 1'b1;
      force otb_chip_tb.dut.u_track0.cmd_code = 2'd2;
      @(negedge otb_chip_tb.dut.u_track0.core_clk);
      release otb_chip_tb.dut.u_track0.run;
      release otb_chip_tb.dut.u_track0.cmd_valid;
      release otb_chip_tb.dut.u_track0.cmd_code;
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
  input logic rst_n,
  input logic forward3,
  input logic zero3,
  input logic [3:0] mask3,
  input logic [3:0] mask4,
  input logic zero4
);

  // the proved claim: a forward writes byte 0 only from a clear, whose word is zero
  // Judged only after the bank's first reset release, because runs start from random register contents.
  bit reset_seen = 1'b0;

  always @(posedge rst_n)
    reset_seen = 1'b1;

  always @(posedge clk)
    forward_byte0: assert (!reset_seen || !rst_n || !(forward3 && !zero3 && mask3[0]) || zero4)
      else $error("PROBE vote forwarding: a forwarded vote writes byte 0 from the word");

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

// port rules of the controller at each partition, under which the forwarding claims are proved
module partition_port_rules (
  input logic       core_clk,
  input logic       rst_n,
  input logic       reset_n,
  input logic       run,
  input logic       cmd_valid,
  input logic [1:0] cmd_code,
  input logic       hit_valid,
  input logic [1:0] hit_op,
  input logic       peak_valid,
  input logic       idle
);

  logic vote_hit;
  logic peak_command;
  logic clear_command;
  int since_vote = 15;
  bit pass_open = 1'b0;
  int pass_age = 0;
  int clearing = 1;

  assign vote_hit = run & hit_valid & ~hit_op[1];
  assign peak_command = run & cmd_valid & (cmd_code == 2'd2);
  assign clear_command = run & cmd_valid & (cmd_code == 2'd1);

  bit reset_seen = 1'b0;

  always @(posedge rst_n)
    reset_seen = 1'b1;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      since_vote <= 15;
      pass_open <= 1'b0;
      pass_age <= 0;
      clearing <= 1;
    end else begin
      if (reset_seen && reset_n) begin
        if ((vote_hit || peak_command) && clearing != 0)
          $error("PROBE port rules: a vote or peak command before the partition is idle after a clear");
        if (peak_command && since_vote < 11)
          $error("PROBE port rules: a peak command %0d edges after a vote", since_vote + 1);
        if (vote_hit && (pass_open || peak_command))
          $error("PROBE port rules: a vote during a peak pass");
        if (clear_command && pass_open && pass_age >= 500)
          $error("PROBE port rules: a clear command %0d edges into a peak pass", pass_age);
      end
      if (clear_command)
        clearing <= 1;
      else if (clearing == 1)
        clearing <= 2;
      else if (idle)
        clearing <= 0;
      since_vote <= vote_hit ? 0 : (since_vote < 15 ? since_vote + 1 : 15);
      if (peak_command) begin
        pass_open <= 1'b1;
        pass_age <= 0;
      end else if (clear_command || peak_valid) begin
        pass_open <= 1'b0;
      end else if (pass_open && pass_age < 1023) begin
        pass_age <= pass_age + 1;
      end
    end
  end

endmodule

bind otb_chip_tb pmt_fifo_level u_pmt_fifo_level ();
bind vote_bank vote_forward_probe u_vote_forward_probe (.clk(clk), .rst_n(rst_n), .forward3(forward3), .zero3(zero3), .mask3(mask3),
                                                        .mask4(mask4), .zero4(zero4));
bind track_engine partition_port_rules u_port_rules (.core_clk(core_clk), .rst_n(rst_n), .reset_n(reset_n), .run(run),
                                                  .cmd_valid(cmd_valid), .cmd_code(cmd_code), .hit_valid(hit_valid),
                                                  .hit_op(hit_op), .peak_valid(peak_valid), .idle(idle));
