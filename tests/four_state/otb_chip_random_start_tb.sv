`timescale 1ns/1ps
module otb_chip_random_start_tb;
  localparam real CORE_PERIOD = 8.51;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 8;
  localparam int CLEAR_CYCLES = 600;

  logic core_clk = 1'b0;
  logic cam_clk = 1'b0;
  logic pmt_clk = 1'b0;
  logic spi_clk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] cam_data = 16'h0000;
  logic cam_frame = 1'b0;
  wire out_clk;
  wire [15:0] out_data;
  wire out_valid;
  wire spi_miso;
  wire [3:0] scan_out;

  otb_chip dut (
    .core_clk(core_clk),
    .cam_clk(cam_clk),
    .cam_data(cam_data),
    .cam_frame(cam_frame),
    .pmt_clk(pmt_clk),
    .pmt_data(12'h000),
    .pmt_frame(1'b0),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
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

  // one row for each check: samples taken and how many were wrong
  localparam int ROWS = 19;
  string names [ROWS];
  int checked [ROWS];
  int wrong [ROWS];
  int first_wrong [ROWS];
  int cycle = 0;

  task automatic note(input int row, input bit good);
    checked[row]++;
    if (!good) begin
      if (first_wrong[row] < 0)
        first_wrong[row] = cycle;
      wrong[row]++;
    end
  endtask

  // pins between accesses, from the end of the reset on
  bit watching = 1'b0;
  bit record_expected = 1'b0;
  logic last_out_clk;

  always @(negedge core_clk) begin
    cycle++;
    if (watching) begin
      note(0, out_valid === 1'b0 || record_expected);
      note(1, out_clk === ~last_out_clk);
      note(2, spi_miso === 1'b0 || !spi_cs_n);
      note(3, scan_out === 4'h0);
    end
    last_out_clk = out_clk;
  end

  // spi master at 100 ns
  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] frame;
    frame = {1'b0, address, 24'h000000};
    data = 16'h0000;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    #50.0;
    for (int i = 0; i < 32; i++) begin
      spi_clk = 1'b1;
      if (i >= 16)
        data = {data[14:0], spi_miso};
      #50.0;
      spi_clk = 1'b0;
      #20.0;
      spi_mosi = (i < 31) ? frame[30 - i] : 1'b0;
      #30.0;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #200.0;
  endtask

  task automatic expect_register(input int row, input logic [6:0] address, input logic [15:0] expected);
    logic [15:0] value;
    spi_read(address, value);
    note(row, value === expected);
    if (value !== expected)
      $display("register 0x%02h reads %04h, expected %04h", address, value, expected);
  endtask

  // a frame of four hits alone gives one event record and no track
  logic [15:0] record [4];
  int record_words = 0;

  always @(posedge out_clk)
    if (watching && out_valid === 1'b1) begin
      if (record_words < 4)
        record[record_words] = out_data;
      record_words++;
    end

  task automatic camera_frame();
    @(posedge cam_clk);
    #2.0;
    cam_frame = 1'b1;
    for (int w = 0; w < 12; w++) begin
      cam_data = (w % 3 == 0) ? {8'(40 + 30 * w), 8'(200 - 10 * w)} : 16'(w * 1000 + 7);
      @(posedge cam_clk);
      #2.0;
    end
    cam_frame = 1'b0;
    cam_data = 16'h0000;
  endtask

  initial begin
    int seed;
    logic [15:0] expected [4];
    logic [15:0] value;
    if (!$value$plusargs("start_seed=%d", seed))
      seed = -1;
    $display("RANDOM_START seed %0d", seed);
    names = '{"out_valid", "out_clk", "spi_miso", "scan_out", "ID", "PART_MASK", "PEAK_THRESHOLD",
              "ROAD_WIDTH", "Z_SCALE", "CFD_FRACTION", "RESET_CONTROL", "STATUS", "WAKE_MAX", "EVENTS",
              "TRACKS", "HITS_DROPPED", "PARTIAL_HITS", "UNPAIRED", "event_record"};
    for (int i = 0; i < ROWS; i++) begin
      checked[i] = 0;
      wrong[i] = 0;
      first_wrong[i] = -1;
    end

    // reset from the drawn state, with every clock running
    #1.0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1.0;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    watching = 1'b1;

    expect_register(4, 7'h00, 16'h0B71);
    expect_register(5, 7'h01, 16'h000F);
    expect_register(6, 7'h02, 16'h000A);
    expect_register(7, 7'h03, 16'h0002);
    expect_register(8, 7'h04, 16'h0040);
    expect_register(9, 7'h05, 16'h0008);
    expect_register(10, 7'h06, 16'h0000);
    repeat (CLEAR_CYCLES) @(posedge core_clk);
    expect_register(11, 7'h07, 16'h003C);

    record_expected = 1'b1;
    camera_frame();
    repeat (1500) @(posedge core_clk);
    expected = '{16'h8200, 16'h0000, 16'h0100, 16'h0020};
    note(18, record_words == 4);
    for (int w = 0; w < 4; w++)
      note(18, record_words >= 4 && record[w] === expected[w]);
    if (record_words != 4 || record[0] !== expected[0] || record[2] !== expected[2] || record[3] !== expected[3])
      $display("event record: %0d words, %04h %04h %04h %04h", record_words, record[0], record[1], record[2],
               record[3]);
    record_expected = 1'b0;

    // the wake of the first event takes 1 to 4 cycles
    spi_read(7'h08, value);
    note(12, value >= 16'd1 && value <= 16'd4);
    expect_register(13, 7'h10, 16'h0001);
    expect_register(14, 7'h11, 16'h0000);
    expect_register(15, 7'h12, 16'h0000);
    expect_register(16, 7'h14, 16'h0000);
    expect_register(17, 7'h15, 16'h0001);

    for (int i = 0; i < ROWS; i++)
      $display("FOUR_STATE %s checked %0d wrong %0d first %0d", names[i], checked[i], wrong[i], first_wrong[i]);
    $display("FOUR_STATE DONE");
    $finish;
  end
endmodule
