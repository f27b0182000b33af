`timescale 1ns/1ps

module link_request_tb;
  localparam real CORE_PERIOD = 8.51;
  localparam int MIN_STARTS = 100;
  localparam int LONGEST_GAP = 40;
  localparam int RESET_SPACING = 5000;
  localparam int SHOWN = 5;

  logic core_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic start = 1'b0;
  logic rst_n;
  logic reset_out;
  logic reset_next;
  logic out_clk_div;
  logic out_clk;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  reset_counter u_reset_core (
    .clk        (core_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (1'b0),
    .start      (start),
    .reset_out  (reset_out),
    .reset_next (reset_next)
  );

  // core reset without its synchronizer
  assign rst_n = reg_rst_n & ~reset_out;

  clock_mux u_out_mux (
    .clk0    (out_clk_div),
    .clk1    (core_clk),
    .select  (1'b0),
    .clk_out (out_clk)
  );

  output_link u_out (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (1'b0),
    .reset_core_next (reset_next),
    .out_clk_div     (out_clk_div),
    .out_clk         (out_clk),
    .in_valid        (1'b0),
    .in_ready        (),
    .in_word         (16'h0000),
    .in_last         (2'b00),
    .out_data        (),
    .out_valid       (),
    .sent_track      (),
    .sent_event      ()
  );

  // checks at every rising core_clk edge
  // the registers change by nonblocking assignments, so this block reads their values from before
  // the edge. whether link_request held at a falling out_clk edge is seen at the next edge.
  int checked = 0;
  int unequal = 0;
  int held = 0;
  int changed = 0;
  int starts [2] = '{0, 0};
  int restarts [2] = '{0, 0};
  bit compare_next = 1'b0;
  logic request_before;
  realtime edge_before;

  always @(negedge reg_rst_n)
    compare_next = 1'b0;

  always @(posedge core_clk) begin
    if (reg_rst_n !== 1'b1) begin
      compare_next = 1'b0;
    end else begin
      if (compare_next) begin
        held++;
        if (u_out.link_request !== request_before) begin
          changed++;
          if (changed <= SHOWN)
            $display("link_request changed from %b to %b at the falling out_clk edge of %0.3f ns",
                     request_before, u_out.link_request, edge_before);
        end
      end

      compare_next = (u_out.out_clk_div === 1'b1);
      if (compare_next) begin
        checked++;
        request_before = u_out.link_request;
        edge_before = $realtime;
        if (u_out.link_request !== u_reset_core.reset_out) begin
          unequal++;
          if (unequal <= SHOWN)
            $display("link_request %b differs from reset_out %b at the falling out_clk edge of %0.3f ns",
                     u_out.link_request, u_reset_core.reset_out, $realtime);
        end
      end

      if (start) begin
        starts[u_out.out_clk_div]++;
        if (u_reset_core.reset_out)
          restarts[u_out.out_clk_div]++;
      end
    end
  end

  initial begin
    int seed;
    int cycles;
    int gap;
    bit enough;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 40000;
    void'($urandom(seed));

    repeat (4) @(negedge core_clk);
    reg_rst_n = 1'b1;

    // starts 1 to LONGEST_GAP cycles apart, so that about two in five land in a running reset
    gap = $urandom_range(1, LONGEST_GAP);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge core_clk);
      gap--;
      start = (gap == 0);
      if (gap == 0)
        gap = $urandom_range(1, LONGEST_GAP);

      // register file's reset now and then, asserted anywhere in the cycle
      if (cycle % RESET_SPACING == 0) begin
        #($urandom_range(1, 80) / 10.0);
        start = 1'b0;
        reg_rst_n = 1'b0;
        repeat ($urandom_range(2, 4)) @(negedge core_clk);
        reg_rst_n = 1'b1;
      end
    end
    start = 1'b0;
    repeat (2) @(negedge core_clk);

    enough = starts[0] >= MIN_STARTS && starts[1] >= MIN_STARTS && restarts[0] >= MIN_STARTS
             && restarts[1] >= MIN_STARTS;
    $display("LINK REQUEST %s: %0d edges where out_clk falls, %0d unequal, %0d of %0d changed; starts %0d where out_clk rises (%0d in a running reset), %0d where it falls (%0d in a running reset); seed %0d",
             (unequal == 0 && changed == 0 && enough) ? "PASS" : "FAIL", checked, unequal, changed, held,
             starts[0], restarts[0], starts[1], restarts[1], seed);
    if (!enough)
      $display("LINK REQUEST FAIL: fewer than %0d starts, or starts in a running reset, in a phase", MIN_STARTS);
    if (unequal != 0 || changed != 0 || !enough)
      $fatal(1, "link_request check failed");
    $finish;
  end
endmodule
