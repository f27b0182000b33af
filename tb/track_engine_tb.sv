`timescale 1ns/1ps

module track_engine_tb;

  localparam logic [1:0] OP_TEST = 2'd2;
  localparam logic [1:0] CMD_CLEAR = 2'd1;
  localparam logic [1:0] CMD_PEAK = 2'd2;
  localparam int WAIT_EDGES = 800;

  real core_period = 8.51;
  string test_name = "reset_ports";
  real watchdog_us = 200.0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic run = 1'b0;
  logic cmd_valid = 1'b0;
  logic [1:0] cmd_code = 2'd0;
  logic hit_valid = 1'b0;
  logic [1:0] hit_op = 2'd0;
  logic [7:0] hit_x = 8'd0;
  logic [7:0] hit_y = 8'd0;
  logic [8:0] hit_index = 9'd0;
  logic road_valid = 1'b0;
  logic [6:0] road_angle = 7'd0;
  logic [7:0] road_radius = 8'd0;
  logic [3:0] cfg_road_width = 4'd0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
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
    .run(run),
    .part_id(2'd0),
    .cmd_valid(cmd_valid),
    .cmd_code(cmd_code),
    .hit_valid(hit_valid),
    .hit_op(hit_op),
    .hit_x(hit_x),
    .hit_y(hit_y),
    .hit_index(hit_index),
    .road_valid(road_valid),
    .road_angle(road_angle),
    .road_radius(road_radius),
    .cfg_road_width(cfg_road_width),
    .peak_valid(peak_valid),
    .peak_votes(peak_votes),
    .peak_angle(peak_angle),
    .peak_radius(peak_radius),
    .mark_valid(mark_valid),
    .mark_index(mark_index),
    .idle(idle),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int error_count = 0;

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (error_count >= 12)
      finish_run();
  endtask

  task automatic core_clock_loop();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  // outputs since the last release, sampled at the falling edge
  int edges = 0;
  int marks = 0;
  int mark_last = -1;
  int peaks = 0;
  int idle_edge = -1;

  always @(posedge core_clk)
    edges++;

  // A mark is the last stage of a road test, so idle never rises before the mark has left.
  always @(negedge core_clk) begin
    if (mark_valid) begin
      marks++;
      mark_last = int'(mark_index);
      if (idle)
        fail($sformatf("idle high with mark_valid (index %0d)", mark_index));
    end
    if (peak_valid)
      peaks++;
    if (idle && idle_edge < 0)
      idle_edge = edges;
  end

  // Port rules of the chip's controller, under which the vote forwarding proofs hold. Transfers before
  // the partition leaves reset (two edges after rst_n, or at rst_n with test_mode high) are dropped.
  int since_vote = 15;
  int release_edges = 0;
  bit pass_open = 1'b0;
  int pass_age = 0;
  int clearing = 1;
  logic vote_hit;
  logic peak_command;
  logic clear_command;

  assign vote_hit = run & hit_valid & ~hit_op[1];
  assign peak_command = run & cmd_valid & (cmd_code == CMD_PEAK);
  assign clear_command = run & cmd_valid & (cmd_code == CMD_CLEAR);

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_edges <= 0;
      since_vote <= 15;
      pass_open <= 1'b0;
      pass_age <= 0;
      clearing <= 1;
    end else begin
      if (release_edges >= 2 || test_mode) begin
        if ((vote_hit || peak_command) && clearing != 0)
          fail("port rules: a vote or peak command before idle after a clear");
        if (peak_command && since_vote < 11)
          fail($sformatf("port rules: a peak command %0d edges after a vote", since_vote + 1));
        if (vote_hit && (pass_open || peak_command))
          fail("port rules: a vote during a peak pass");
        if (clear_command && pass_open && pass_age >= 500)
          fail($sformatf("port rules: a clear command %0d edges into a peak pass", pass_age));
      end
      release_edges <= release_edges < 3 ? release_edges + 1 : 3;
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

  // inputs between transfers hold values that no valid qualifies
  task automatic idle_inputs();
    run = 1'b0;
    cmd_valid = 1'b0;
    cmd_code = 2'($urandom);
    hit_valid = 1'b0;
    hit_op = 2'($urandom);
    hit_x = 8'($urandom);
    hit_y = 8'($urandom);
    hit_index = 9'($urandom);
    road_valid = 1'b0;
    road_angle = 7'h60 | 7'($urandom_range(0, 31));
    road_radius = 8'($urandom_range(0, 100));
  endtask

  // road at angle 5 of partition 0 and radius 128, which every hit at (128, 128) lies on
  task automatic set_road();
    @(posedge core_clk);
    #1.0;
    road_valid = 1'b1;
    road_angle = 7'd5;
    road_radius = 8'd128;
    cfg_road_width = 4'd0;
    @(posedge core_clk);
    #1.0;
    idle_inputs();
  endtask

  // rst_n at its minimum length, released mid-cycle, then one transfer captured at the given edge
  // after the release (none for edge 0): a road test hit and a command, with run for that cycle only
  task automatic reset_and_transfer(input bit tester, input int edge_number, input logic [1:0] command,
                                    input int index);
    @(negedge core_clk);
    test_mode = tester;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
    edges = 0;
    marks = 0;
    mark_last = -1;
    peaks = 0;
    idle_edge = -1;
    if (edge_number > 0) begin
      if (edge_number > 1)
        repeat (edge_number - 1) @(posedge core_clk);
      #1.0;
      run = 1'b1;
      cmd_valid = 1'b1;
      cmd_code = command;
      hit_valid = 1'b1;
      hit_op = OP_TEST;
      hit_x = 8'd128;
      hit_y = 8'd128;
      hit_index = 9'(index);
      @(posedge core_clk);
      #1.0;
      idle_inputs();
    end
    while (edges < WAIT_EDGES && (idle_edge < 0 || edges < idle_edge + 40))
      @(posedge core_clk);
    if (idle_edge < 0)
      fail($sformatf("not idle %0d edges after rst_n (test_mode %0d)", WAIT_EDGES, tester));
  endtask

  // A transfer in the two cycles between rst_n and the synchronized release must be ignored, and one in
  // the first cycle after it taken. With test_mode high the partition follows rst_n, so the first cycle
  // after rst_n already takes a transfer.
  task automatic test_reset_ports();
    int reference [2];
    string what;
    #1.0;
    idle_inputs();
    set_road();

    for (int tester = 0; tester < 2; tester++) begin
      reset_and_transfer(tester[0], 0, CMD_CLEAR, 0);
      reference[tester] = idle_edge;
      if (marks != 0 || peaks != 0)
        fail($sformatf("%0d marks and %0d peaks after a reset alone", marks, peaks));
    end
    $display("reset_ports: idle %0d edges after rst_n, %0d with test_mode high", reference[0], reference[1]);
    if (reference[0] - reference[1] != 2)
      fail($sformatf("release with test_mode high is %0d edges ahead, expected 2", reference[0] - reference[1]));

    // between rst_n and the synchronized release
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      what = $sformatf("transfer at edge %0d after rst_n", edge_number);
      reset_and_transfer(1'b0, edge_number, CMD_PEAK, 16 + edge_number);
      if (marks != 0)
        fail($sformatf("%s: %0d marks (index %0d), expected none", what, marks, mark_last));
      if (peaks != 0)
        fail($sformatf("%s: the peak command was taken", what));
      if (idle_edge != reference[0])
        fail($sformatf("%s: idle at edge %0d, expected %0d", what, idle_edge, reference[0]));
    end

    // first cycle after the release, in functional use and with test_mode high
    for (int tester = 0; tester < 2; tester++) begin
      what = $sformatf("transfer at edge %0d after rst_n with test_mode %0d", 3 - 2 * tester, tester);
      reset_and_transfer(tester[0], 3 - 2 * tester, CMD_CLEAR, 32 + tester);
      if (marks != 1 || mark_last != 32 + tester)
        fail($sformatf("%s: %0d marks (last index %0d), expected one with index %0d", what, marks, mark_last,
                       32 + tester));
      if (peaks != 0)
        fail($sformatf("%s: %0d peaks after a clear command", what, peaks));
      if (idle_edge <= reference[tester])
        fail($sformatf("%s: the clear command was not taken, idle at edge %0d", what, idle_edge));
    end
    test_mode = 1'b0;

    // A lone road test hit at an idle partition, with run for that cycle only. The partition must stay
    // busy, and keep its clock, until the mark has left.
    marks = 0;
    mark_last = -1;
    @(posedge core_clk);
    #1.0;
    run = 1'b1;
    hit_valid = 1'b1;
    hit_op = OP_TEST;
    hit_x = 8'd128;
    hit_y = 8'd128;
    hit_index = 9'd48;
    @(posedge core_clk);
    #1.0;
    idle_inputs();
    repeat (20) @(posedge core_clk);
    if (marks != 1 || mark_last != 48)
      fail($sformatf("lone test hit: %0d marks (last index %0d), expected one with index 48", marks, mark_last));

    test_road_hold();
    test_road_busy();
    test_vote_and_unvote();
    test_peak_restart();
  endtask

  // one road pulse, then the given radius held on the port with road_valid low
  task automatic load_road(input logic [7:0] radius, input logic [7:0] idle_radius);
    @(posedge core_clk);
    #1.0;
    road_valid = 1'b1;
    road_angle = 7'd5;
    road_radius = radius;
    @(posedge core_clk);
    #1.0;
    road_valid = 1'b0;
    road_radius = idle_radius;
  endtask

  // one road test hit at (128, 128), with run held high for the given number of cycles
  task automatic send_test_hit(input int index, input int run_cycles);
    @(posedge core_clk);
    #1.0;
    run = 1'b1;
    hit_valid = 1'b1;
    hit_op = OP_TEST;
    hit_x = 8'd128;
    hit_y = 8'd128;
    hit_index = 9'(index);
    @(posedge core_clk);
    #1.0;
    hit_valid = 1'b0;
    hit_op = 2'($urandom);
    hit_x = 8'($urandom);
    hit_y = 8'($urandom);
    hit_index = 9'($urandom);
    if (run_cycles > 1)
      repeat (run_cycles - 1) @(posedge core_clk);
    #1.0;
    run = 1'b0;
    repeat (20) @(posedge core_clk);
  endtask

  // The road registers load only with road_valid. Each hit is tested against the road of the last pulse
  // while the port holds a radius on which the hit lies (128) or does not lie (0).
  task automatic test_road_hold();
    marks = 0;
    mark_last = -1;
    load_road(8'd128, 8'd0);
    send_test_hit(64, 1);
    if (marks != 1 || mark_last != 64)
      fail($sformatf("road held: %0d marks (last index %0d) on the road at radius 128 with 0 on the port, %s",
                     marks, mark_last, "expected one with index 64"));
    marks = 0;
    load_road(8'd0, 8'd128);
    send_test_hit(65, 1);
    if (marks != 0)
      fail($sformatf("road held: %0d marks (last index %0d) on the road at radius 0 with 128 on the port, %s",
                     marks, mark_last, "expected none"));
    idle_inputs();
    set_road();
  endtask

  // A test hit with run held high, as the chip's controller sends it. idle must stay low until the mark
  // has left, which the output sampling checks, and rise again after it.
  task automatic test_road_busy();
    marks = 0;
    mark_last = -1;
    send_test_hit(66, 12);
    if (marks != 1 || mark_last != 66)
      fail($sformatf("road test with run held: %0d marks (last index %0d), expected one with index 66", marks,
                     mark_last));
    if (!idle)
      fail("road test with run held: not idle 20 edges after run fell");
    idle_inputs();
  endtask

  // one hit pulse of the given operation at (128, 128), then hit_y held at the given value while
  // hit_valid is low, so that a hit register loading without hit_valid moves the later steps' votes
  task automatic send_hit(input logic [1:0] operation, input logic [7:0] idle_y);
    @(posedge core_clk);
    #1.0;
    run = 1'b1;
    hit_valid = 1'b1;
    hit_op = operation;
    hit_x = 8'd128;
    hit_y = 8'd128;
    @(posedge core_clk);
    #1.0;
    run = 1'b0;
    hit_valid = 1'b0;
    hit_op = 2'($urandom);
    hit_x = 8'($urandom);
    hit_y = idle_y;
    repeat (15) @(posedge core_clk);
  endtask

  task automatic send_command(input logic [1:0] command);
    @(posedge core_clk);
    #1.0;
    run = 1'b1;
    cmd_valid = 1'b1;
    cmd_code = command;
    @(posedge core_clk);
    #1.0;
    idle_inputs();
  endtask

  // edges from the command to peak_valid, or -1 if none within the limit
  task automatic peak_after_command(output int latency, output logic [7:0] votes, output logic [6:0] angle,
                                    output logic [7:0] radius);
    int start;
    int start_peaks;
    send_command(CMD_PEAK);
    start = edges;
    start_peaks = peaks;
    while (peaks == start_peaks && edges < start + WAIT_EDGES)
      @(posedge core_clk);
    latency = peaks == start_peaks ? -1 : edges - start;
    votes = peak_votes;
    angle = peak_angle;
    radius = peak_radius;
  endtask

  // A vote and an un-vote of one hit leave the banks empty. hit_y changes between the pulses, and the
  // un-vote sees other values there than the vote, so the pass must find no votes.
  task automatic test_vote_and_unvote();
    int latency;
    logic [7:0] votes;
    logic [6:0] angle;
    logic [7:0] radius;
    send_hit(2'd0, 8'h00);
    send_hit(2'd1, 8'hff);
    peak_after_command(latency, votes, angle, radius);
    $display("vote and un-vote: peak of %0d votes at angle %0d, radius %0d, %0d edges after the command", votes,
             angle, radius, latency);
    if (latency < 0)
      fail("vote and un-vote: no peak_valid after the peak command");
    else if (votes != 8'd0)
      fail($sformatf("vote and un-vote: peak of %0d votes at angle %0d, radius %0d, expected an empty bank", votes,
                     angle, radius));
  endtask

  // A peak command during a pass starts the pass again from address 0, so peak_valid comes a whole pass
  // after the second command, with the peak of the full bank.
  task automatic test_peak_restart();
    int latency [2];
    logic [7:0] votes [2];
    logic [6:0] angle [2];
    logic [7:0] radius [2];
    int start_peaks;
    send_hit(2'd0, 8'h40);
    peak_after_command(latency[0], votes[0], angle[0], radius[0]);
    send_command(CMD_PEAK);
    start_peaks = peaks;
    repeat (300) @(posedge core_clk);
    peak_after_command(latency[1], votes[1], angle[1], radius[1]);
    $display("peak restart: %0d votes at angle %0d, radius %0d after %0d edges; restarted %0d at %0d, %0d after %0d",
             votes[0], angle[0], radius[0], latency[0], votes[1], angle[1], radius[1], latency[1]);
    if (peaks != start_peaks + 1)
      fail($sformatf("peak restart: %0d peak_valid pulses after two commands 300 edges apart, expected one",
                     peaks - start_peaks));
    if (latency[0] < 0 || latency[1] != latency[0])
      fail($sformatf("peak restart: peak_valid %0d edges after the second command, expected %0d", latency[1],
                     latency[0]));
    if (votes[0] != 8'd1 || radius[0] != 8'd128)
      fail($sformatf("peak restart: peak of %0d votes at radius %0d, expected 1 at 128", votes[0], radius[0]));
    if (votes[1] != votes[0] || angle[1] != angle[0] || radius[1] != radius[0])
      fail("peak restart: the restarted pass found another peak");
    send_command(CMD_CLEAR);
    repeat (600) @(posedge core_clk);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    fork
      core_clock_loop();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "reset_ports": test_reset_ports();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("run %s ends at %0.1f us", test_name, $realtime / 1000.0);
    finish_run();
  end

endmodule
