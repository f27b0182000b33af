`timescale 1ns/1ps
module track_engine_reset_tb;
  localparam real CORE_PERIOD = 8.51;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 1200;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  wire peak_valid;
  wire [7:0] peak_votes;
  wire [6:0] peak_angle;
  wire [7:0] peak_radius;
  wire mark_valid;
  wire [8:0] mark_index;
  wire idle;
  wire scan_out;

  track_engine dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .run(1'b0),
    .part_id(2'b01),
    .cmd_valid(1'b0),
    .cmd_code(2'b00),
    .hit_valid(1'b0),
    .hit_op(2'b00),
    .hit_x(8'h00),
    .hit_y(8'h00),
    .hit_index(9'h000),
    .road_valid(1'b0),
    .road_angle(7'h00),
    .road_radius(8'h00),
    .cfg_road_width(4'h2),
    .peak_valid(peak_valid),
    .peak_votes(peak_votes),
    .peak_angle(peak_angle),
    .peak_radius(peak_radius),
    .mark_valid(mark_valid),
    .mark_index(mark_index),
    .idle(idle),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  localparam int SIGNALS = 4;
  string names [SIGNALS] = '{"peak_valid", "mark_valid", "idle", "scan_out"};
  logic values [SIGNALS];

  always_comb begin
    values[0] = peak_valid;
    values[1] = mark_valid;
    values[2] = idle;
    values[3] = scan_out;
  end

  int unknown [SIGNALS];
  int first_unknown [SIGNALS];
  int checked = 0;

  initial begin
    for (int i = 0; i < SIGNALS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
    end

    // reset from X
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
