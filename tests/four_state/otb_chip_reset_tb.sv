`timescale 1ns/1ps
module otb_chip_reset_tb;
  localparam real CORE_PERIOD = 8.51;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 1200;

  logic core_clk = 1'b0;
  logic cam_clk = 1'b0;
  logic pmt_clk = 1'b0;
  logic spi_clk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic rst_n = 1'b1;
  wire out_clk;
  wire [15:0] out_data;
  wire out_valid;
  wire spi_miso;
  wire [3:0] scan_out;

  otb_chip dut (
    .core_clk(core_clk),
    .cam_clk(cam_clk),
    .cam_data(16'h0000),
    .cam_frame(1'b0),
    .pmt_clk(pmt_clk),
    .pmt_data(12'h000),
    .pmt_frame(1'b0),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #5.0 cam_clk = ~cam_clk;
  always #10.0 pmt_clk = ~pmt_clk;

  // control outputs at the pins, then those of the partitions
  localparam int SIGNALS = 19;
  string names [SIGNALS];
  logic values [SIGNALS];

  always_comb begin
    values[0] = out_valid;
    values[1] = out_clk;
    values[2] = spi_miso;
    for (int k = 0; k < 4; k++)
      values[3 + k] = scan_out[k];
    values[7] = dut.u_track0.peak_valid;
    values[8] = dut.u_track0.mark_valid;
    values[9] = dut.u_track0.idle;
    values[10] = dut.u_track1.peak_valid;
    values[11] = dut.u_track1.mark_valid;
    values[12] = dut.u_track1.idle;
    values[13] = dut.u_track2.peak_valid;
    values[14] = dut.u_track2.mark_valid;
    values[15] = dut.u_track2.idle;
    values[16] = dut.u_track3.peak_valid;
    values[17] = dut.u_track3.mark_valid;
    values[18] = dut.u_track3.idle;
  end

  initial begin
    names[0] = "out_valid";
    names[1] = "out_clk";
    names[2] = "spi_miso";
    for (int k = 0; k < 4; k++)
      names[3 + k] = $sformatf("scan_out[%0d]", k);
    for (int p = 0; p < 4; p++) begin
      names[7 + 3 * p] = $sformatf("u_track%0d.peak_valid", p);
      names[8 + 3 * p] = $sformatf("u_track%0d.mark_valid", p);
      names[9 + 3 * p] = $sformatf("u_track%0d.idle", p);
    end
  end

  int unknown [SIGNALS];
  int first_unknown [SIGNALS];
  int checked = 0;

  initial begin
    for (int i = 0; i < SIGNALS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
    end

    // reset from X, with every clock running
    #1.0 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1.0 rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      checked++;
      for (int i = 0; i < SIGNALS; i++)
        if ($isunknown(values[i])) begin
          if (first_unknown[i] < 0)
            first_unknown[i] = cycle;
          unknown[i]++;
        end
    end

    for (int i = 0; i < SIGNALS; i++)
      $display("FOUR_STATE %s checked %0d unknown %0d first %0d", names[i], checked, unknown[i], first_unknown[i]);
    $display("FOUR_STATE DONE");
    $finish;
  end
endmodule
