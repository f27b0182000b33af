`timescale 1ns/1ps

module otb_chip_tb;

  localparam int MAX_TRIGGERS = 256;
  localparam int MAX_HITS = 16384;
  localparam int MAX_SAMPLES = 131072;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_SENT = 1024;
  localparam int BENCH_HITS = MAX_HITS - 1024;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_PART_MASK = 7'h01;
  localparam logic [6:0] REG_PEAK_THRESHOLD = 7'h02;
  localparam logic [6:0] REG_ROAD_WIDTH = 7'h03;
  localparam logic [6:0] REG_Z_SCALE = 7'h04;
  localparam logic [6:0] REG_CFD_FRACTION = 7'h05;
  localparam logic [6:0] REG_RESET_CONTROL = 7'h06;
  localparam logic [6:0] REG_STATUS = 7'h07;
  localparam logic [6:0] REG_WAKE_MAX = 7'h08;
  localparam logic [6:0] REG_COUNTER_CLEAR = 7'h0F;
  localparam logic [6:0] REG_EVENTS = 7'h10;
  localparam logic [6:0] REG_TRACKS = 7'h11;
  localparam logic [6:0] REG_HITS_DROPPED = 7'h12;
  localparam logic [6:0] REG_HITS_TRUNCATED = 7'h13;
  localparam logic [6:0] REG_PARTIAL_HITS = 7'h14;
  localparam logic [6:0] REG_UNPAIRED = 7'h15;

  localparam logic [15:0] CHIP_ID = 16'h0B71;

  localparam int FLAG_NO_WINDOW = 9;
  localparam int FLAG_TRUNCATED = 11;
  localparam int FLAG_END_LOST = 12;

  localparam logic [15:0] RESET_CORE = 16'h0001;
  localparam logic [15:0] RESET_CAM = 16'h0002;
  localparam logic [15:0] RESET_PMT = 16'h0004;

  // what an event record may be compared against
  localparam int MODE_EXACT = 0;
  localparam int MODE_ABSENT_OK = 1;
  localparam int MODE_ABORT_OK = 2;
  localparam int MODE_REDUCED = 3;
  localparam int MODE_TRUNCATED = 4;

  localparam int PROBE = -1;

  real core_period = 8.51;
  real cam_period = 10.0;
  real pmt_period = 20.0;
  string test_name = "workload";
  real watchdog_us = 3000.0;

  logic core_clk = 1'b0;
  logic cam_clk = 1'b0;
  logic [15:0] cam_data = 16'h0000;
  logic cam_frame = 1'b0;
  logic pmt_clk = 1'b0;
  logic [11:0] pmt_data = 12'h000;
  logic pmt_frame = 1'b0;
  wire out_clk;
  wire [15:0] out_data;
  wire out_valid;
  logic spi_clk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire [3:0] scan_out;

  otb_chip dut (
    .core_clk(core_clk),
    .cam_clk(cam_clk),
    .cam_data(cam_data),
    .cam_frame(cam_frame),
    .pmt_clk(pmt_clk),
    .pmt_data(pmt_data),
    .pmt_frame(pmt_frame),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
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

  function automatic real core_cycles_now();
    return $realtime / core_period;
  endfunction

  // clock generators

  bit cam_run = 1'b0;
  bit pmt_run = 1'b0;
  real cam_stretch = 0.0;

  task automatic core_clock_loop();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic cam_clock_loop();
    forever begin
      wait (cam_run);
      #(cam_period / 2.0 + cam_stretch);
      cam_stretch = 0.0;
      cam_clk = 1'b1;
      #(cam_period / 2.0);
      cam_clk = 1'b0;
    end
  endtask

  task automatic pmt_clock_loop();
    forever begin
      wait (pmt_run);
      #(pmt_period / 2.0);
      pmt_clk = 1'b1;
      #(pmt_period / 2.0);
      pmt_clk = 1'b0;
    end
  endtask

  function automatic real cam_skew();
    return 1.0 + $urandom_range(0, 40) / 10.0;
  endfunction

  function automatic real pmt_skew();
    return 1.0 + $urandom_range(0, 35) / 10.0;
  endfunction

  // case data

  logic [31:0] case_counts [0:3];
  logic [15:0] case_config [0:4];
  logic [15:0] case_masks [0:MAX_TRIGGERS-1];
  logic [31:0] trigger_word [0:MAX_TRIGGERS-1];
  logic [47:0] hit_word [0:MAX_HITS-1];
  logic [11:0] sample_word [0:MAX_SAMPLES-1];
  logic [15:0] expected_word [0:MAX_WORDS-1];
  int trigger_hit_base [MAX_TRIGGERS];
  int trigger_sample_base [MAX_TRIGGERS];
  int segment_start [MAX_TRIGGERS];
  int segment_tracks [MAX_TRIGGERS];
  string case_name = "";
  int case_triggers = 0;
  int case_hits = 0;
  int case_samples = 0;
  int case_words = 0;
  bit case_has_masks = 1'b0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int hit_cursor;
    int sample_cursor;
    int cursor;
    int tracks;
    folder = {"tests/cases/", name};
    if (!file_exists({folder, "/counts.hex"})) begin
      fail($sformatf("case %s is missing", name));
      finish_run();
    end
    $readmemh({folder, "/counts.hex"}, case_counts);
    $readmemh({folder, "/config.hex"}, case_config);
    case_name = name;
    case_triggers = case_counts[0];
    case_hits = case_counts[1];
    case_samples = case_counts[2];
    case_words = case_counts[3];
    if (case_triggers < 1 || case_triggers > MAX_TRIGGERS || case_hits > BENCH_HITS
        || case_samples > MAX_SAMPLES || case_words < 4 || case_words > MAX_WORDS) begin
      fail($sformatf("case %s is outside the bench's sizes", name));
      finish_run();
    end
    $readmemh({folder, "/triggers.hex"}, trigger_word, 0, case_triggers - 1);
    if (case_hits > 0)
      $readmemh({folder, "/hits.hex"}, hit_word, 0, case_hits - 1);
    if (case_samples > 0)
      $readmemh({folder, "/samples.hex"}, sample_word, 0, case_samples - 1);
    $readmemh({folder, "/expected.hex"}, expected_word, 0, case_words - 1);
    case_has_masks = file_exists({folder, "/masks.hex"});
    if (case_has_masks)
      $readmemh({folder, "/masks.hex"}, case_masks, 0, case_triggers - 1);

    hit_cursor = 0;
    sample_cursor = 0;
    cursor = 0;
    for (int t = 0; t < case_triggers; t++) begin
      trigger_hit_base[t] = hit_cursor;
      trigger_sample_base[t] = sample_cursor;
      if (trigger_word[t][16])
        hit_cursor += int'(trigger_word[t][15:0]);
      if (trigger_word[t][17])
        sample_cursor += 1024;
      if (!trigger_word[t][16] && !trigger_word[t][17])
        fail($sformatf("case %s trigger %0d has neither frame nor window", name, t));
      segment_start[t] = cursor;
      tracks = 0;
      while (cursor < case_words && expected_word[cursor][15:14] == 2'b01) begin
        cursor += 12;
        tracks++;
      end
      if (cursor >= case_words || expected_word[cursor][15:14] != 2'b10)
        fail($sformatf("case %s expected.hex has no event record for trigger %0d", name, t));
      cursor += 4;
      segment_tracks[t] = tracks;
    end
    if (hit_cursor != case_hits || sample_cursor != case_samples || cursor != case_words) begin
      fail($sformatf("case %s counts disagree with its files", name));
      finish_run();
    end
    $display("case %s: %0d triggers, %0d hits, %0d words", name, case_triggers, case_hits, case_words);
  endtask

  function automatic int expected_hits(input int t);
    return int'(expected_word[segment_start[t] + 12 * segment_tracks[t] + 2][15:6]);
  endfunction

  // spi master

  bit spi_busy = 1'b0;
  int touch_first = -1;
  int touch_last = -1;
  int touch_mode = MODE_EXACT;
  bit cut_on_rise = 1'b0;

  task automatic spi_transfer(input bit write, input logic [6:0] address, input logic [15:0] data,
                              input int bits, output logic [15:0] read_data);
    logic [31:0] frame;
    real change;
    wait (!spi_busy);
    spi_busy = 1'b1;
    frame = {write, address, 8'h00, data};
    read_data = 16'h0000;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    #50.0;
    for (int i = 0; i < bits; i++) begin
      spi_clk = 1'b1;
      if (i >= 16 && i < 32)
        read_data = {read_data[14:0], spi_miso};
      #50.0;
      spi_clk = 1'b0;
      change = $urandom_range(5, 40);
      #(change);
      spi_mosi = (i < 31) ? frame[30 - i] : 1'b0;
      #(50.0 - change);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    if (touch_first >= 0)
      touch_pending();
    if (cut_on_rise)
      cut_open = 1'b1;
    #100.0;
    if (spi_miso !== 1'b0)
      fail("spi_miso is not low while spi_cs_n is high");
    #100.0;
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_transfer(1'b1, address, data, 32, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_transfer(1'b0, address, 16'h0000, 32, data);
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask,
                            input string what);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads %04h, expected %04h (mask %04h)", what, address, value,
                     expected, mask));
  endtask

  task automatic configure(input logic [15:0] part_mask);
    spi_write(REG_PART_MASK, part_mask);
    spi_write(REG_PEAK_THRESHOLD, case_config[1]);
    spi_write(REG_ROAD_WIDTH, case_config[2]);
    spi_write(REG_Z_SCALE, case_config[3]);
    spi_write(REG_CFD_FRACTION, case_config[4]);
  endtask

  // sent triggers and received records

  int sent_count = 0;
  int sent_trigger [MAX_SENT];
  int sent_number [MAX_SENT];
  int sent_mode [MAX_SENT];
  int sent_hits [MAX_SENT];
  int received_hits [MAX_SENT];
  int received_flags [MAX_SENT];
  bit sent_received [MAX_SENT];
  real event_first_time [MAX_SENT];
  real event_last_time [MAX_SENT];
  int rx_next = 0;
  int next_number = 0;

  logic [15:0] rx_record [0:11];
  logic [15:0] rx_tracks [0:95];
  int rx_length = 0;
  int rx_need = 0;
  int rx_track_count = 0;
  bit rx_enable = 1'b0;
  real rx_first_time = 0.0;
  bit cut_open = 1'b0;
  real out_last_rise = 0.0;

  logic [15:0] probe_record [0:3];
  bit probe_valid = 1'b0;

  longint vote_cycle_sum = 0;
  longint hit_count_sum = 0;
  int events_received = 0;
  int tracks_received = 0;
  int bench_truncated = 0;
  int bench_partial = 0;
  int bench_unpaired = 0;
  int end_lost_seen = 0;
  real last_output = 0.0;

  task automatic clear_tallies();
    events_received = 0;
    tracks_received = 0;
    bench_truncated = 0;
    bench_partial = 0;
    bench_unpaired = 0;
  endtask

  task automatic add_sent(input int trigger, input int mode, input int hits);
    if (sent_count >= MAX_SENT) begin
      fail("too many triggers for the bench");
      finish_run();
    end
    sent_trigger[sent_count] = trigger;
    sent_number[sent_count] = next_number;
    sent_mode[sent_count] = mode;
    sent_hits[sent_count] = hits;
    sent_received[sent_count] = 1'b0;
    sent_count++;
    next_number = (next_number + 1) % 256;
  endtask

  task automatic touch_pending();
    int first;
    int last;
    first = (touch_first > rx_next) ? touch_first : rx_next;
    last = (touch_last < sent_count - 1) ? touch_last : sent_count - 1;
    for (int j = first; j <= last; j++)
      if (!sent_received[j] && sent_mode[j] == MODE_EXACT)
        sent_mode[j] = touch_mode;
    touch_first = -1;
  endtask

  function automatic string word_mismatch(input int index, input logic [15:0] got, input logic [15:0] expected);
    return $sformatf("word %0d is %04h, expected %04h", index, got, expected);
  endfunction

  // exact comparison of the received event with sent entry j
  function automatic bit event_exact(input int j, output string why);
    int t;
    int base;
    logic [15:0] expected;
    t = sent_trigger[j];
    if (t == PROBE) begin
      if (rx_track_count != 0) begin
        why = "probe event has track records";
        return 1'b0;
      end
      for (int w = 0; w < 4; w++) begin
        expected = (w == 0) ? {probe_record[0][15:8], 8'(sent_number[j])} : probe_record[w];
        if (rx_record[w] !== expected) begin
          why = word_mismatch(w, rx_record[w], expected);
          return 1'b0;
        end
      end
      return 1'b1;
    end
    base = segment_start[t];
    if (rx_track_count != segment_tracks[t]) begin
      why = $sformatf("%0d track records, expected %0d", rx_track_count, segment_tracks[t]);
      for (int w = 0; w < 12 * ((rx_track_count < segment_tracks[t]) ? rx_track_count : segment_tracks[t]); w++)
        if (rx_tracks[w] !== expected_word[base + w]) begin
          why = {why, ", first ", word_mismatch(w, rx_tracks[w], expected_word[base + w])};
          break;
        end
      return 1'b0;
    end
    for (int w = 0; w < 12 * rx_track_count; w++)
      if (rx_tracks[w] !== expected_word[base + w]) begin
        why = word_mismatch(w, rx_tracks[w], expected_word[base + w]);
        return 1'b0;
      end
    base += 12 * rx_track_count;
    for (int w = 0; w < 4; w++) begin
      expected = (w == 0) ? {expected_word[base][15:8], 8'(sent_number[j])} : expected_word[base + w];
      if (rx_record[w] !== expected) begin
        why = word_mismatch(12 * rx_track_count + w, rx_record[w], expected);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // record of an event cut short by a partition or core reset
  function automatic bit event_aborted(input int j);
    int t;
    int base;
    t = sent_trigger[j];
    if (t == PROBE || rx_track_count > segment_tracks[t])
      return 1'b0;
    base = segment_start[t];
    for (int w = 0; w < 12 * rx_track_count; w++)
      if (rx_tracks[w] !== expected_word[base + w])
        return 1'b0;
    base += 12 * segment_tracks[t];
    return rx_record[0] == ({expected_word[base][15:8], 8'(sent_number[j])} | 16'h2000)
        && rx_record[1] == expected_word[base + 1]
        && rx_record[2][15:6] == expected_word[base + 2][15:6]
        && int'(rx_record[2][3:0]) == rx_track_count;
  endfunction

  // record of an event that lost hits in the hit FIFO, or of a frame of over 512 hits
  function automatic bit event_reduced(input int j, input bit truncated, output string why);
    int t;
    int base;
    logic [15:0] flags;
    t = sent_trigger[j];
    base = segment_start[t] + 12 * segment_tracks[t];
    flags = expected_word[base] & 16'h3F00;
    if (truncated)
      flags[FLAG_TRUNCATED] = 1'b1;
    if (rx_record[0][7:0] != 8'(sent_number[j])) begin
      why = $sformatf("event number %0d, expected %0d", rx_record[0][7:0], sent_number[j]);
      return 1'b0;
    end
    if ((rx_record[0] & 16'hEF00) != (16'h8000 | (flags & 16'hEF00))) begin
      why = $sformatf("event word 0 is %04h, flags expected %04h (end_lost free)", rx_record[0], flags);
      return 1'b0;
    end
    if (rx_record[1] != expected_word[base + 1]) begin
      why = $sformatf("t0 word is %04h, expected %04h", rx_record[1], expected_word[base + 1]);
      return 1'b0;
    end
    if (int'(rx_record[2][3:0]) != rx_track_count) begin
      why = $sformatf("track count %0d with %0d track records", rx_record[2][3:0], rx_track_count);
      return 1'b0;
    end
    if (truncated ? rx_record[2][15:6] != 10'd512 : int'(rx_record[2][15:6]) > sent_hits[j]) begin
      why = $sformatf("hit count %0d of %0d hits sent", rx_record[2][15:6], sent_hits[j]);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic rx_event();
    string why;
    string first_why;
    bit matched;
    events_received++;
    vote_cycle_sum += longint'(rx_record[3]);
    hit_count_sum += longint'(rx_record[2][15:6]);
    if (rx_record[0][FLAG_END_LOST])
      end_lost_seen++;
    first_why = "";
    for (int j = rx_next; j < sent_count; j++) begin
      matched = 1'b0;
      why = "";
      if (sent_trigger[j] == PROBE && !probe_valid) begin
        if (rx_track_count == 0 && rx_record[0][FLAG_NO_WINDOW] && int'(rx_record[2][15:6]) == sent_hits[j]
            && rx_record[1] == 16'h0000 && rx_record[0][7:0] == 8'(sent_number[j])) begin
          for (int w = 0; w < 4; w++)
            probe_record[w] = rx_record[w];
          probe_valid = 1'b1;
          matched = 1'b1;
        end else
          why = "the first probe event is not a frame alone with its hits";
      end else if (event_exact(j, why))
        matched = 1'b1;
      else if (sent_mode[j] == MODE_ABORT_OK && event_aborted(j))
        matched = 1'b1;
      else if (sent_mode[j] == MODE_REDUCED || sent_mode[j] == MODE_TRUNCATED)
        matched = event_reduced(j, sent_mode[j] == MODE_TRUNCATED, why);
      if (matched) begin
        sent_received[j] = 1'b1;
        received_hits[j] = int'(rx_record[2][15:6]);
        received_flags[j] = int'(rx_record[0][13:8]);
        event_first_time[j] = rx_first_time;
        event_last_time[j] = $realtime;
        rx_next = j + 1;
        return;
      end
      if (first_why == "")
        first_why = $sformatf("trigger %0d (case %s index %0d, event %0d): %s", j, case_name, sent_trigger[j],
                              sent_number[j], why);
      if (sent_mode[j] != MODE_ABSENT_OK && sent_mode[j] != MODE_ABORT_OK) begin
        fail($sformatf("event record %04h %04h %04h %04h mismatch for trigger %0d (case %s index %0d, event %0d): %s%s",
                       rx_record[0], rx_record[1], rx_record[2], rx_record[3], j, case_name, sent_trigger[j],
                       sent_number[j], why, j == rx_next ? "" : {", after skipping ", first_why}));
        rx_next = j + 1;
        return;
      end
    end
    fail($sformatf("event record %04h %04h %04h %04h belongs to no trigger in flight (%s)", rx_record[0],
                   rx_record[1], rx_record[2], rx_record[3], first_why == "" ? "none pending" : first_why));
  endtask

  task automatic rx_word(input logic [15:0] word);
    if (rx_length == 0) begin
      case (word[15:14])
        2'b01: rx_need = 12;
        2'b10: rx_need = 4;
        default: begin
          fail($sformatf("output word %04h starts no record", word));
          return;
        end
      endcase
    end
    if (rx_length == 0 && rx_track_count == 0)
      rx_first_time = $realtime;
    rx_record[rx_length] = word;
    rx_length++;
    if (rx_length < rx_need)
      return;
    rx_length = 0;
    if (rx_need == 12) begin
      tracks_received++;
      if (rx_track_count == 8) begin
        fail("more than eight track records before an event record");
        return;
      end
      for (int w = 0; w < 12; w++)
        rx_tracks[12 * rx_track_count + w] = rx_record[w];
      rx_track_count++;
    end else begin
      rx_event();
      rx_track_count = 0;
    end
  endtask

  always @(posedge out_clk) begin
    if (rx_enable) begin
      if (!cut_open && out_last_rise > 0.0 && ($realtime - out_last_rise > 2.0 * core_period + 0.01
                                               || $realtime - out_last_rise < 2.0 * core_period - 0.01))
        fail($sformatf("out_clk period %0.3f ns", $realtime - out_last_rise));
      out_last_rise = $realtime;
      if (out_valid) begin
        last_output = $realtime;
        rx_word(out_data);
      end else if (rx_length != 0) begin
        if (cut_open)
          rx_length = 0;
        else begin
          fail("out_valid fell inside a record");
          rx_length = 0;
        end
      end
    end
  end

  // a core reset or rst_n may cut the output link in the middle of a record
  task automatic close_cut();
    rx_length = 0;
    rx_track_count = 0;
    cut_open = 1'b0;
    cut_on_rise = 1'b0;
    out_last_rise = 0.0;
  endtask

  function automatic bit settled(input int j);
    for (int k = rx_next; k <= j; k++)
      if (sent_mode[k] != MODE_ABSENT_OK && sent_mode[k] != MODE_ABORT_OK)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_settled(input int j, input string what);
    int cycles;
    cycles = 0;
    while (!settled(j)) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 200000) begin
        fail($sformatf("no event record for trigger %0d (%s) in 200000 cycles, %0d records received", rx_next,
                       what, events_received));
        finish_run();
      end
    end
  endtask

  task automatic pace(input int depth);
    wait_settled(sent_count - depth, "pacing");
  endtask

  task automatic wait_quiet(input int cycles);
    real start;
    start = $realtime;
    while ($realtime - start < cycles * core_period || $realtime - last_output < cycles * core_period)
      @(posedge core_clk);
  endtask

  task automatic drain(input string what);
    wait_settled(sent_count - 1, what);
    wait_quiet(300);
    if (rx_length != 0 || rx_track_count != 0)
      fail($sformatf("%s: %0d words and %0d track records without an event record", what, rx_length,
                     rx_track_count));
  endtask

  // camera and digitizer

  bit clocks_stop = 1'b1;
  int lead_extra = 0;
  int trail_extra = 0;
  int cam_stops = 0;
  int pmt_stops = 0;
  real last_rise = -10000.0;
  real last_end = -10000.0;

  function automatic logic [15:0] cam_word(input int first, input int index);
    logic [47:0] hit;
    hit = hit_word[first + index / 3];
    case (index % 3)
      0: return hit[47:32];
      1: return hit[31:16];
      default: return hit[15:0];
    endcase
  endfunction

  task automatic camera_frame(input int first, input int hits);
    int words;
    words = (hits == 0) ? 1 : 3 * hits;
    if (!cam_run) begin
      cam_run = 1'b1;
      repeat (4 + $urandom_range(0, lead_extra)) @(posedge cam_clk);
    end else
      repeat (4) @(posedge cam_clk);

    // short frames get a longer first cycle to keep cam_frame high for 40 ns
    if (words * cam_period < 45.0)
      cam_stretch = 45.0 - words * cam_period;
    #(cam_skew());
    cam_frame = 1'b1;
    cam_data = (hits == 0) ? 16'h0000 : cam_word(first, 0);
    last_rise = $realtime;
    for (int w = 1; w <= words; w++) begin
      @(posedge cam_clk);
      #(cam_skew());
      if (w < words)
        cam_data = cam_word(first, w);
      else begin
        cam_frame = 1'b0;
        cam_data = 16'($urandom);
      end
    end

    if (clocks_stop) begin
      repeat (4 + $urandom_range(0, trail_extra)) @(posedge cam_clk);
      cam_run = 1'b0;
      cam_stops++;
    end
  endtask

  task automatic pmt_window(input int first);
    if (!pmt_run) begin
      pmt_run = 1'b1;
      repeat (4 + $urandom_range(0, lead_extra)) @(posedge pmt_clk);
    end else
      repeat (4) @(posedge pmt_clk);
    #(pmt_skew());
    pmt_frame = 1'b1;
    last_rise = $realtime;
    for (int k = 0; k < 512; k++) begin
      @(negedge pmt_clk);
      #(pmt_skew());
      pmt_data = sample_word[first + 2 * k];
      @(posedge pmt_clk);
      #(pmt_skew());
      pmt_data = sample_word[first + 2 * k + 1];
      if (k == 511)
        pmt_frame = 1'b0;
    end
    @(negedge pmt_clk);
    #(pmt_skew());
    pmt_data = 12'($urandom);

    if (clocks_stop) begin
      repeat (4 + $urandom_range(0, trail_extra)) @(posedge pmt_clk);
      pmt_run = 1'b0;
      pmt_stops++;
    end
  endtask

  task automatic drive_trigger(input bit has_frame, input int hit_first, input int hits, input bit has_window,
                               input int sample_first);
    while ($realtime < last_rise + 1200.0 || $realtime < last_end + 300.0)
      #10.0;
    if (has_frame && hits == 0)
      bench_partial++;
    if (has_frame != has_window)
      bench_unpaired++;
    if (hits > 512)
      bench_truncated += hits - 512;
    fork
      begin
        if (has_window)
          pmt_window(sample_first);
      end
      begin
        if (has_frame) begin
          if (has_window)
            #40.0;
          camera_frame(hit_first, hits);
        end
      end
    join
    last_end = $realtime;
  endtask

  task automatic send_trigger(input int t, input int mode);
    add_sent(t, mode, trigger_word[t][16] ? int'(trigger_word[t][15:0]) : 0);
    drive_trigger(trigger_word[t][16], trigger_hit_base[t], int'(trigger_word[t][15:0]), trigger_word[t][17],
                  trigger_sample_base[t]);
  endtask

  // frames made by the bench itself, with no window

  task automatic make_bench_hits(input int count);
    for (int h = 0; h < count; h++)
      hit_word[BENCH_HITS + h] = {8'($urandom), 8'($urandom), 18'($urandom_range(0, 2000)), 4'($urandom),
                                  10'($urandom)};
  endtask

  task automatic send_probe(input int mode);
    add_sent(PROBE, mode, 4);
    drive_trigger(1'b1, BENCH_HITS, 4, 1'b0, 0);
  endtask

  // resets

  task automatic chip_reset(input real low_ns);
    cut_open = 1'b1;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    first_access_after_rst_n();
  endtask

  task automatic first_access_after_rst_n();
    next_number = 0;
    for (int j = rx_next; j < sent_count; j++)
      if (!sent_received[j])
        sent_mode[j] = MODE_ABSENT_OK;
    #2.0;
    spi_expect(REG_ID, CHIP_ID, 16'hFFFF, "first access after rst_n");
    close_cut();
  endtask

  task automatic wait_link_released(input string what);
    logic [15:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      spi_read(REG_STATUS, status);
      if (!status[1]) begin
        next_number = 0;
        return;
      end
    end
    fail($sformatf("%s: link reset still held", what));
    finish_run();
  endtask

  task automatic wait_partitions_idle(input string what, output logic [15:0] status);
    for (int poll = 0; poll < 40; poll++) begin
      spi_read(REG_STATUS, status);
      if (status[5:2] == 4'hF)
        return;
    end
    fail($sformatf("%s: partitions not idle (STATUS %04h)", what, status));
  endtask

  // rst_n falls and spi_cs_n rises after time 0, so that the asynchronous clears see an edge
  task automatic start_run(input real low_ns);
    #1.0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #(low_ns);
    rst_n = 1'b1;
    rx_enable = 1'b1;
    first_access_after_rst_n();
  endtask

  task automatic start_case(input string name);
    load_case(name);
    configure(case_config[0]);
    spi_write(REG_COUNTER_CLEAR, 16'h0001);
    clear_tallies();
  endtask

  task automatic check_counters(input string what, input int dropped);
    spi_expect(REG_EVENTS, 16'(events_received), 16'hFFFF, {what, " EVENTS"});
    spi_expect(REG_TRACKS, 16'(tracks_received), 16'hFFFF, {what, " TRACKS"});
    spi_expect(REG_HITS_DROPPED, 16'(dropped), 16'hFFFF, {what, " HITS_DROPPED"});
    spi_expect(REG_HITS_TRUNCATED, 16'(bench_truncated), 16'hFFFF, {what, " HITS_TRUNCATED"});
    spi_expect(REG_PARTIAL_HITS, 16'(bench_partial), 16'hFFFF, {what, " PARTIAL_HITS"});
    spi_expect(REG_UNPAIRED, 16'(bench_unpaired), 16'hFFFF, {what, " UNPAIRED"});
  endtask

  task automatic run_case_whole(input string name, input int depth);
    start_case(name);
    for (int t = 0; t < case_triggers; t++) begin
      pace(depth);
      send_trigger(t, MODE_EXACT);
    end
    drain(name);
    check_counters(name, 0);
  endtask

  // runs

  task automatic test_workload();
    real ratio;
    clocks_stop = 1'b0;
    cam_run = 1'b1;
    pmt_run = 1'b1;
    start_run(100.0);
    run_case_whole("workload", 2);
    if (hit_count_sum == 0)
      fail("workload: no hits in the event records");
    else begin
      ratio = real'(vote_cycle_sum) / real'(hit_count_sum);
      $display("FIGURE cycles_per_hit %0.3f", ratio);
      if (ratio > 8.0)
        fail($sformatf("cycles_per_hit %0.3f is over 8.0", ratio));
    end
  endtask

  task automatic test_stop_restart();
    int part_stops [4];
    int total;
    logic [15:0] status;
    logic [15:0] wake;
    bit enough;
    cam_period = 10.06;
    pmt_period = 20.11;
    start_run(100.0);
    start_case("stop_restart");
    part_stops = '{0, 0, 0, 0};
    enough = 1'b0;
    for (int t = 0; t < case_triggers && !enough; t++) begin
      fork
        send_trigger(t, MODE_EXACT);
        begin
          if (t > 0) begin
            wait_partitions_idle("between events", status);
            if (status[5:2] == 4'hF && expected_hits(t - 1) > 0)
              for (int p = 0; p < 4; p++)
                part_stops[p] += case_config[0][p];
          end
        end
      join
      wait_settled(sent_count - 1, "stop_restart");
      total = cam_stops + pmt_stops + part_stops[0] + part_stops[1] + part_stops[2] + part_stops[3];
      enough = total >= 44 && cam_stops >= 6 && pmt_stops >= 6 && part_stops[0] >= 6 && part_stops[1] >= 6
               && part_stops[2] >= 6 && part_stops[3] >= 6;
    end
    wait_partitions_idle("after the last event", status);
    if (expected_hits(sent_trigger[sent_count - 1]) > 0)
      for (int p = 0; p < 4; p++)
        part_stops[p] += case_config[0][p];
    drain("stop_restart");
    total = cam_stops + pmt_stops + part_stops[0] + part_stops[1] + part_stops[2] + part_stops[3];
    $display("clock stops: cam_clk %0d, pmt_clk %0d, partitions %0d %0d %0d %0d, total %0d in %0.0f cycles",
             cam_stops, pmt_stops, part_stops[0], part_stops[1], part_stops[2], part_stops[3], total,
             core_cycles_now());
    if (total < 40 || cam_stops < 5 || pmt_stops < 5)
      fail("too few clock stops");
    for (int p = 0; p < 4; p++)
      if (part_stops[p] < 5)
        fail($sformatf("partition %0d stopped %0d times", p, part_stops[p]));
    if (core_cycles_now() > 50000.0)
      fail($sformatf("stop_restart took %0.0f core cycles", core_cycles_now()));
    check_counters("stop_restart", 0);
    spi_read(REG_WAKE_MAX, wake);
    $display("FIGURE wake_cycles_max %0d", wake);
    if (wake > 4 || wake == 0)
      fail($sformatf("WAKE_MAX is %0d", wake));
  endtask

  // a reset of one part during traffic; the reset write starts in the middle of a trigger
  task automatic reset_in_traffic(input logic [15:0] bits, input int mode, input bit link, input bit cut,
                                  input int first, input int count);
    logic [15:0] status;
    for (int t = first; t < first + 3; t++) begin
      pace(2);
      send_trigger(t, MODE_EXACT);
    end
    pace(2);
    touch_first = 0;
    touch_last = MAX_SENT;
    touch_mode = mode;
    cut_on_rise = cut;
    fork
      send_trigger(first + 3, MODE_EXACT);
      begin
        #2000.0;
        spi_write(REG_RESET_CONTROL, bits);
        spi_read(REG_STATUS, status);
        if (link && !status[1])
          fail($sformatf("STATUS %04h: link reset not held during a window", status));
      end
    join
    if (link)
      wait_link_released("after the reset");
    if (cut)
      close_cut();
    for (int t = first + 4; t < first + count; t++) begin
      pace(2);
      send_trigger(t, MODE_EXACT);
    end
    drain("after the reset");
  endtask

  // a cam or pmt reset while the clocks are stopped, then a frame with the minimum leading edges
  task automatic reset_during_stop(input logic [15:0] bits, input int t);
    logic [15:0] value;
    drain("before a reset during a clock stop");
    spi_write(REG_RESET_CONTROL, bits);
    spi_read(REG_RESET_CONTROL, value);
    if (value != 16'h0000)
      fail($sformatf("RESET_CONTROL reads %04h after its 16 cycles", value));
    wait_link_released("reset during a clock stop");
    send_trigger(t, MODE_EXACT);
    drain("first trigger after a reset during a clock stop");
  endtask

  task automatic test_reset_link(input logic [15:0] bits);
    cam_period = 10.03;
    pmt_period = 20.07;
    start_run(100.0);
    start_case("resets");
    reset_in_traffic(bits, bits == RESET_CORE ? MODE_ABORT_OK : MODE_ABSENT_OK, 1'b1, bits == RESET_CORE, 0, 8);
    reset_during_stop(bits, 8);
    reset_during_stop(bits, 9);

    // rst_n in the middle of traffic
    if (bits == RESET_CORE) begin
      pace(2);
      send_trigger(10, MODE_EXACT);
      pace(2);
      fork
        send_trigger(11, MODE_EXACT);
        begin
          #3000.0;
          chip_reset(100.0);
        end
      join
      drain("rst_n in traffic");
      configure(case_config[0]);
      for (int t = 0; t < 3; t++) begin
        pace(2);
        send_trigger(t, MODE_EXACT);
      end
      drain("after rst_n");
    end
  endtask

  task automatic test_reset_partition();
    logic [15:0] status;
    int t;
    start_run(100.0);
    start_case("workload");
    t = 0;
    send_trigger(t, MODE_EXACT);
    t++;
    for (int p = 0; p < 4; p++) begin
      while (t < case_triggers && segment_tracks[t] < 2)
        t++;
      if (t >= case_triggers) begin
        fail("workload case has too few events with two tracks for the partition resets");
        break;
      end
      pace(1);
      send_trigger(t, MODE_EXACT);
      wait (rx_next == sent_count - 1 && rx_track_count > 0 || rx_next == sent_count);
      if (rx_next == sent_count)
        $display("note: partition %0d reset after the event of trigger %0d had ended", p, t);
      touch_first = sent_count - 1;
      touch_last = sent_count - 1;
      touch_mode = MODE_ABORT_OK;
      spi_write(REG_RESET_CONTROL, 16'(1 << (3 + p)));
      spi_read(REG_STATUS, status);
      if (status[2 + p])
        fail($sformatf("STATUS %04h: partition %0d idle right after its reset", status, p));
      t++;
      if (t < case_triggers) begin
        send_trigger(t, MODE_EXACT);
        t++;
      end
    end
    drain("partition resets");
  endtask

  // all resets at once from a random state, then sweeps over a hit FIFO write and an SPI handshake
  task automatic test_reset_all();
    real offset;
    cam_period = 10.08;
    pmt_period = 20.15;
    start_run(50.0);
    spi_write(REG_RESET_CONTROL, 16'h007F);
    spi_expect(REG_RESET_CONTROL, 16'h0000, 16'hFFFF, "after all resets");
    wait_link_released("all resets");
    start_case("resets");
    for (int t = 0; t < 2; t++) begin
      pace(2);
      send_trigger(t, MODE_EXACT);
    end
    drain("after all resets");

    make_bench_hits(4);
    send_probe(MODE_EXACT);
    drain("reference probe");

    // cam reset swept over the last hit write of a four-hit frame
    for (int i = 0; i < 12; i++) begin
      offset = -50.0 + 8.0 * i;
      touch_first = 0;
      touch_last = MAX_SENT;
      touch_mode = MODE_ABSENT_OK;
      fork
        spi_write(REG_RESET_CONTROL, RESET_CAM);
        begin
          // the last word of the frame is sampled 15.5 cam_clk periods after the clock starts
          #(50.0 + 3200.0 - 15.5 * cam_period - offset);
          send_probe(MODE_EXACT);
        end
      join
      wait_link_released("cam reset sweep");
      send_probe(MODE_EXACT);
      drain("probe after the cam reset sweep");
    end

    // pmt reset, then rst_n at 50 ns, swept over the PMT FIFO write of a window's last pair
    for (int i = 0; i < 30; i++) begin
      offset = -40.0 + 7.0 * (i % 15);
      if (i < 15) begin
        touch_first = 0;
        touch_last = MAX_SENT;
        touch_mode = MODE_ABSENT_OK;
      end
      fork
        send_trigger(6 + i % 6, MODE_EXACT);
        begin
          // pmt_frame rises after the pmt_clk edge 513 periods ahead of the last pair's write
          wait (pmt_frame);
          if (i < 15) begin
            #(513.0 * pmt_period - 3250.0 - 4.0 * core_period + offset);
            spi_write(REG_RESET_CONTROL, RESET_PMT);
          end else begin
            #(513.0 * pmt_period + offset);
            cut_open = 1'b1;
            rst_n = 1'b0;
            #50.0;
            rst_n = 1'b1;
          end
        end
      join
      if (i < 15)
        wait_link_released("pmt reset sweep");
      else
        first_access_after_rst_n();
      pace(1);
      send_trigger(6 + (i + 3) % 6, MODE_EXACT);
      drain("trigger after the pmt FIFO sweep");
    end

    // rst_n swept over the handshake of an SPI write
    for (int i = 0; i < 8; i++) begin
      offset = -20.0 + 8.0 * i;
      fork
        spi_write(REG_Z_SCALE, 16'h00C3 ^ 16'(i));
        begin
          #(50.0 + 3200.0 + offset);
          cut_open = 1'b1;
          rst_n = 1'b0;
          #50.0;
          rst_n = 1'b1;
        end
      join
      first_access_after_rst_n();
      spi_expect(REG_Z_SCALE, 16'h0040, 16'hFFFF, "rst_n over an SPI write");
      spi_write(REG_PEAK_THRESHOLD, 16'h0033 + 16'(i));
      spi_expect(REG_PEAK_THRESHOLD, 16'h0033 + 16'(i), 16'h00FF, "write after rst_n");
      spi_expect(REG_Z_SCALE, 16'h0040, 16'hFFFF, "no stray write after rst_n");
    end

    chip_reset(50.0);
    start_case("resets");
    for (int t = 2; t < 6; t++) begin
      pace(2);
      send_trigger(t, MODE_EXACT);
    end
    drain("traffic after the sweeps");
  endtask

  // sweeps of each reset over the cycles of a transfer

  real cs_release_at = -1.0;

  // a write that shifts its 32 bits and raises spi_cs_n at cs_release_at, once that is set
  task automatic spi_write_held(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] frame;
    real change;
    wait (!spi_busy);
    spi_busy = 1'b1;
    frame = {1'b1, address, 8'h00, data};
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    #50.0;
    for (int i = 0; i < 32; i++) begin
      spi_clk = 1'b1;
      #50.0;
      spi_clk = 1'b0;
      change = $urandom_range(5, 40);
      #(change);
      spi_mosi = (i < 31) ? frame[30 - i] : 1'b0;
      #(50.0 - change);
    end
    wait (cs_release_at >= 0.0);
    if (cs_release_at < $realtime)
      fail($sformatf("held write released %0.1f ns late", $realtime - cs_release_at));
    else
      #(cs_release_at - $realtime);
    spi_cs_n = 1'b1;
    cs_release_at = -1.0;
    #200.0;
    spi_busy = 1'b0;
  endtask

  // rst_n at its minimum length across rising edge `position` of the next SPI transfer
  task automatic rst_n_at_edge(input int position);
    wait (spi_cs_n === 1'b0);
    #(30.0 + 100.0 * position);
    cut_open = 1'b1;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
  endtask

  task automatic forget_after_rst_n();
    next_number = 0;
    for (int j = rx_next; j < sent_count; j++)
      if (!sent_received[j])
        sent_mode[j] = MODE_ABSENT_OK;
    close_cut();
  endtask

  // the output link watched word by word
  bit link_watch = 1'b0;
  int link_count = 0;
  logic [15:0] link_word [64];
  real link_launch [64];
  real link_first = -1.0;
  real link_record_first = -1.0;
  real link_rise = -1.0;
  logic [16:0] link_low_half = 17'h00000;

  always @(posedge out_valid)
    if (link_watch && link_first < 0.0)
      link_first = $realtime;
    else if (link_watch && link_record_first < 0.0)
      link_record_first = $realtime;

  always @(posedge out_clk) begin
    if (link_watch) begin
      if (link_rise >= 0.0 && ($realtime - link_rise > 2.0 * core_period + 0.01
                               || $realtime - link_rise < 2.0 * core_period - 0.01))
        fail($sformatf("out_clk period %0.3f ns while the link is watched", $realtime - link_rise));
      link_rise = $realtime;
      if (out_valid === 1'b1 && link_count < 64) begin
        link_word[link_count] = out_data;
        link_launch[link_count] = $realtime - core_period;
        link_count++;
      end
    end else
      link_rise = -1.0;
  end

  // out_clk toggles at every core_clk edge, and a word holds from one falling edge to the next
  int link_last_clk = -1;

  always @(negedge core_clk) begin
    if (link_watch) begin
      if (out_clk !== 1'b0 && out_clk !== 1'b1)
        fail("out_clk is unknown while the link is watched");
      else if (link_last_clk == int'(out_clk))
        fail($sformatf("out_clk stayed %b for a core_clk cycle", out_clk));
      else if (out_clk === 1'b0)
        link_low_half = {out_valid, out_data};
      else if (link_last_clk == 0 && {out_valid, out_data} !== link_low_half)
        fail($sformatf("output word changed inside its out_clk cycle (%05h, then %05h)", link_low_half,
                       {out_valid, out_data}));
      link_last_clk = (out_clk === 1'b1) ? 1 : (out_clk === 1'b0) ? 0 : -1;
    end else
      link_last_clk = -1;
  end

  function automatic logic [15:0] stream_word(input int t, input int number, input int w);
    logic [15:0] word;
    word = expected_word[segment_start[t] + w];
    if (w == 12 * segment_tracks[t])
      word[7:0] = 8'(number);
    return word;
  endfunction

  task automatic check_link_words(input int t, input int number, input int count, input string what);
    if (link_count != count)
      fail($sformatf("%s: %0d words on the link, expected %0d", what, link_count, count));
    for (int w = 0; w < link_count && w < count; w++)
      if (link_word[w] !== stream_word(t, number, w)) begin
        fail($sformatf("%s: %s", what, word_mismatch(w, link_word[w], stream_word(t, number, w))));
        break;
      end
  endtask

  // rst_n at each bit of an SPI write, which must be ignored
  task automatic sweep_rst_n_spi_write();
    logic [15:0] value;
    int ignored;
    string landed;
    ignored = 0;
    landed = "";
    for (int position = 0; position < 32; position++) begin
      fork
        spi_write(REG_Z_SCALE, 16'h0080 | 16'(position));
        rst_n_at_edge(position);
      join
      forget_after_rst_n();
      spi_read(REG_Z_SCALE, value);
      if (value == 16'h0040)
        ignored++;
      else if (value == (16'h0080 | 16'(position)))
        landed = {landed, $sformatf(" %0d", position)};
      else
        fail($sformatf("rst_n across edge %0d of an SPI write: Z_SCALE reads %04h", position, value));
    end
    $display("rst_n over an SPI write: %0d of 32 edges ignored", ignored);
    if (landed != "")
      fail($sformatf("rst_n over an SPI write: the write landed after rst_n at edges%s", landed));

    // a write as the first access after rst_n
    chip_reset(50.0);
    spi_write(REG_Z_SCALE, 16'h00C5);
    spi_expect(REG_Z_SCALE, 16'h00C5, 16'hFFFF, "write at the end of rst_n");
    cut_open = 1'b1;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
    forget_after_rst_n();
    spi_write(REG_Z_SCALE, 16'h00C6);
    spi_expect(REG_Z_SCALE, 16'h00C6, 16'hFFFF, "write in the first cycle after rst_n");
  endtask

  // rst_n at each bit of an SPI read, which returns 0 or the register as it was when the address was complete
  task automatic sweep_rst_n_spi_read();
    logic [15:0] value;
    int answered;
    answered = 0;
    for (int position = 0; position < 32; position++) begin
      spi_write(REG_PEAK_THRESHOLD, 16'h005A);
      fork
        spi_read(REG_PEAK_THRESHOLD, value);
        rst_n_at_edge(position);
      join
      forget_after_rst_n();
      if (value != 16'h0000 && value != (position < 8 ? 16'h000A : 16'h005A))
        fail($sformatf("rst_n across edge %0d of an SPI read: PEAK_THRESHOLD reads %04h", position, value));
      if (value != 16'h0000)
        answered++;
      spi_expect(REG_PEAK_THRESHOLD, 16'h000A, 16'hFFFF, "first access after rst_n across a read");
    end
    $display("rst_n over an SPI read: %0d of 32 edges answered, the others read 0", answered);
  endtask

  // transfers around a core reset, and rst_n in each second cycle of it
  task automatic sweep_core_reset_spi();
    for (int i = 0; i < 2; i++) begin
      spi_write(REG_RESET_CONTROL, RESET_CORE);
      spi_write(REG_PEAK_THRESHOLD, 16'h0061 + 16'(i));
      spi_expect(REG_RESET_CONTROL, 16'h0000, 16'hFFFF, "write at the minimum gap after a core reset");
      spi_expect(REG_PEAK_THRESHOLD, 16'h0061 + 16'(i), 16'hFFFF, "write at the minimum gap after a core reset");
    end
    for (int step = 0; step < 10; step++) begin
      spi_write(REG_Z_SCALE, 16'h0099);
      fork
        spi_write(REG_RESET_CONTROL, RESET_CORE);
        begin
          @(posedge spi_cs_n);
          #(2.0 * core_period * step);
          cut_open = 1'b1;
          rst_n = 1'b0;
          #50.0;
          rst_n = 1'b1;
        end
      join
      forget_after_rst_n();
      spi_expect(REG_RESET_CONTROL, 16'h0000, 16'hFFFF, "rst_n during a core reset");
      spi_expect(REG_Z_SCALE, 16'h0040, 16'hFFFF, "rst_n during a core reset");
    end
    wait_link_released("rst_n during a core reset");
  endtask

  // a core reset started in each core_clk cycle of the words of one event on the output link
  // The reset's first core edge is placed from a point that the bench sees on the pins: the end of the
  // PMT window, the first word of the event or the first word of its event record. The first word of
  // each record moves by a cycle or an out_clk period against these from one event to the next, so
  // the cases on it are repeated until both of its cycles have been hit.
  int link_hits [17][2];
  int link_idle = 0;

  task automatic link_reset_case(input int t, input int anchor, input int offset, input real pause);
    int words;
    int record;
    int last;
    int j;
    real start;
    real edge_time;
    string what;
    words = 12 * segment_tracks[t] + 4;
    record = 12 * segment_tracks[t];
    #(pause);
    j = sent_count;
    link_count = 0;
    link_first = -1.0;
    link_record_first = -1.0;
    link_watch = 1'b1;
    rx_enable = 1'b0;
    cut_open = 1'b1;
    fork
      send_trigger(t, MODE_ABSENT_OK);
      spi_write_held(REG_RESET_CONTROL, RESET_CORE);
      begin
        case (anchor)
          0: begin
            wait (pmt_frame);
            @(negedge pmt_frame);
            start = $realtime;
          end
          1: begin
            wait (link_first >= 0.0);
            start = link_first;
          end
          default: begin
            wait (link_record_first >= 0.0);
            start = link_record_first;
          end
        endcase
        // core_clk rises at odd half periods
        edge_time = core_period * ($floor((start + offset * core_period) / core_period) + 0.5);
        if (edge_time < start + offset * core_period - 0.01)
          edge_time += core_period;
        cs_release_at = edge_time - 2.5 * core_period;
      end
    join
    what = $sformatf("core reset at %0.1f ns on the link", edge_time);
    repeat (8) @(posedge core_clk);
    last = link_count;
    wait_link_released(what);
    link_watch = 1'b0;
    rx_enable = 1'b1;
    close_cut();
    rx_next = sent_count;

    if (link_count != last)
      fail($sformatf("%s: %0d words after the reset", what, link_count - last));
    else if (link_count > words)
      fail($sformatf("%s: %0d words, the event has %0d", what, link_count, words));
    else begin
      // a word due to leave at the reset's own edge may leave whole or not at all
      check_link_words(t, sent_number[j], link_count, what);
      if (link_count > 0 && link_launch[link_count - 1] > edge_time + 0.01)
        fail($sformatf("%s: word %0d left %0.1f ns after the reset started", what, link_count - 1,
                       link_launch[link_count - 1] - edge_time));
      else if (link_count > 0 && link_count < words && link_count != record
               && link_launch[link_count - 1] + 2.0 * core_period < edge_time - 0.01)
        fail($sformatf("%s: out_valid fell after word %0d, before the reset started", what, link_count - 1));
      if (link_count > 0 && edge_time < link_launch[link_count - 1] + 2.0 * core_period - 0.01)
        link_hits[link_count - 1][int'((edge_time - link_launch[link_count - 1]) / core_period + 0.01) % 2]++;
      else if (link_count > 0 && link_count < words && link_count != record
               && edge_time < link_launch[link_count - 1] + 2.0 * core_period + 0.01)
        link_hits[link_count][0]++;
      else
        link_idle++;
    end
  endtask

  task automatic sweep_core_reset_link(input int t);
    int words;
    int record;
    int window_cycles;
    int record_cycles;
    int offsets [9];
    int j;
    real start;
    string summary;
    words = 12 * segment_tracks[t] + 4;
    record = 12 * segment_tracks[t];
    if (segment_tracks[t] != 1) begin
      fail("the link sweep needs an event with one track");
      return;
    end

    // reference event, whole
    link_count = 0;
    link_first = -1.0;
    link_record_first = -1.0;
    link_watch = 1'b1;
    j = sent_count;
    fork
      send_trigger(t, MODE_EXACT);
      begin
        wait (pmt_frame);
        @(negedge pmt_frame);
        start = $realtime;
      end
    join
    drain("link reference");
    link_watch = 1'b0;
    check_link_words(t, sent_number[j], words, "link reference");
    window_cycles = int'($floor((link_launch[0] - start) / core_period));
    record_cycles = int'($floor((link_launch[record] - link_launch[0]) / core_period + 0.01));
    $display("link reference: %0d words, the first %0d cycles after the window, the event record %0d cycles after it",
             link_count, window_cycles, record_cycles);

    for (int w = 0; w < 17; w++)
      link_hits[w] = '{0, 0};
    link_idle = 0;

    // words 1, 2, 10 and 11 of the track record and the idle link after it, from the first word
    offsets = '{3, 4, 5, 20, 21, 22, 23, 24, 25};
    for (int c = 0; c < 9; c++)
      link_reset_case(t, 1, offsets[c], 0.0);

    // words 1 to 3 of the event record, from its first word
    for (int offset = 3; offset < 8; offset++)
      link_reset_case(t, 2, offset, 0.0);

    // the first word of each record, with a pause that moves the clocks' phases between tries
    // A reset at the first cycle of a record's first word shows on the pins only if the word leaves,
    // so that cycle is tried for but not required.
    for (int try = 0; try < 12 && (link_hits[0][0] == 0 || link_hits[0][1] == 0 || link_hits[1][0] == 0); try++)
      link_reset_case(t, 0, window_cycles - 1 + try % 4, 3.1 * try);
    for (int try = 0; try < 12 && (link_hits[record][0] == 0 || link_hits[record][1] == 0); try++)
      link_reset_case(t, 1, record_cycles - 3 + try % 7, 3.1 * try);

    summary = "";
    for (int w = 0; w < words; w++)
      summary = {summary, $sformatf(" %0d:%0d/%0d", w, link_hits[w][0], link_hits[w][1])};
    $display("core reset over the output link: by word (first cycle/second cycle)%s, idle %0d", summary, link_idle);
    for (int w = 0; w < words; w++)
      if ((w < 3 || w >= record - 2) && (link_hits[w][1] == 0
                                         || link_hits[w][0] == 0 && w != 0 && w != record && w != record + 1))
        fail($sformatf("the link sweep missed a cycle of word %0d", w));
    send_trigger(t, MODE_EXACT);
    drain("event after the link sweep");
  endtask

  // a core reset, then rst_n, placed in each core_clk cycle from the last hit write of a four-hit frame
  // to two cycles after its read
  task automatic sweep_hit_read();
    real write_time;
    real edge_time;
    for (int i = 0; i < 14; i++) begin
      fork
        begin
          #3300.0;
          send_probe(MODE_ABSENT_OK);
        end
        begin
          if (i < 7)
            spi_write_held(REG_RESET_CONTROL, RESET_CORE);
        end
        begin
          // the last hit is written at the 13th cam_clk edge of the frame
          wait (cam_frame);
          @(posedge cam_clk);
          write_time = $realtime + 12.0 * cam_period;
          edge_time = core_period * ($floor(write_time / core_period - 0.5) + 0.5) + core_period * (i % 7);
          if (i < 7)
            cs_release_at = edge_time - 2.5 * core_period;
          else begin
            #(edge_time + 3.0 - $realtime);
            cut_open = 1'b1;
            rst_n = 1'b0;
            #50.0;
            rst_n = 1'b1;
          end
        end
      join
      if (i < 7) begin
        for (int j = rx_next; j < sent_count; j++)
          if (!sent_received[j])
            sent_mode[j] = MODE_ABSENT_OK;
        wait_link_released("core reset over a hit FIFO read");
      end else
        first_access_after_rst_n();
      send_probe(MODE_EXACT);
      drain("probe after a reset over a hit FIFO read");
    end
  endtask

  task automatic test_reset_spi();
    start_run(50.0);
    sweep_rst_n_spi_read();
    sweep_core_reset_spi();
    sweep_rst_n_spi_write();
  endtask

  task automatic test_reset_link_sweeps();
    test_reset_link(RESET_CORE);
    cut_open = 1'b1;
    chip_reset(50.0);
    start_case("resets");
    sweep_core_reset_link(0);
    make_bench_hits(4);
    send_probe(MODE_EXACT);
    drain("reference probe");
    sweep_hit_read();
  endtask

  task automatic test_review();
    lead_extra = 3;
    trail_extra = 3;
    start_run(100.0);
    run_case_whole("r1_centre", 2);
    chip_reset(100.0);
    run_case_whole("r3_saturate", 2);
  endtask

  task automatic test_overflow();
    int dropped;
    int burst_first;
    lead_extra = 3;
    trail_extra = 3;
    cam_period = 10.05;
    start_run(100.0);
    run_case_whole("overflow", 2);

    // back-to-back frames with up to four events in flight
    spi_write(REG_COUNTER_CLEAR, 16'h0001);
    clear_tallies();
    end_lost_seen = 0;
    burst_first = sent_count;
    for (int t = 1; t < case_triggers; t++) begin
      pace(4);
      send_trigger(t, MODE_REDUCED);
    end
    for (int t = case_triggers - 2; t < case_triggers; t++) begin
      pace(2);
      send_trigger(t, MODE_EXACT);
    end
    drain("overflow burst");
    dropped = 0;
    for (int j = burst_first; j < sent_count; j++)
      if (sent_received[j])
        dropped += sent_hits[j] - received_hits[j];
    for (int j = burst_first; j < sent_count; j++)
      $display("overflow: trigger %0d sent %0d hits, %0d stored, flags %02h", sent_trigger[j], sent_hits[j],
               received_hits[j], received_flags[j]);
    $display("overflow: %0d hits dropped, %0d events flagged end_lost", dropped, end_lost_seen);
    if (dropped == 0)
      fail("overflow burst dropped no hit");
    check_counters("overflow burst", dropped);
  endtask

  task automatic test_no_crossing();
    lead_extra = 3;
    trail_extra = 3;
    pmt_period = 20.1;
    start_run(100.0);
    run_case_whole("no_crossing", 2);
  endtask

  task automatic check_register_file();
    logic [15:0] patterns [2];
    logic [6:0] rw_address [5];
    logic [15:0] rw_mask [5];
    logic [15:0] rw_reset [5];
    logic [6:0] ro_address [10];
    logic [6:0] unlisted [7];
    rw_address = '{REG_PART_MASK, REG_PEAK_THRESHOLD, REG_ROAD_WIDTH, REG_Z_SCALE, REG_CFD_FRACTION};
    rw_mask = '{16'h000F, 16'h00FF, 16'h000F, 16'h00FF, 16'h000F};
    rw_reset = '{16'h000F, 16'h000A, 16'h0002, 16'h0040, 16'h0008};
    ro_address = '{REG_ID, REG_RESET_CONTROL, REG_STATUS, REG_WAKE_MAX, REG_EVENTS, REG_TRACKS,
                   REG_HITS_DROPPED, REG_HITS_TRUNCATED, REG_PARTIAL_HITS, REG_UNPAIRED};
    unlisted = '{7'h09, 7'h0E, 7'h16, 7'h20, 7'h41, 7'h40, 7'h7F};
    patterns = '{16'hA5A5, 16'h5A5A};

    for (int r = 0; r < 5; r++)
      spi_expect(rw_address[r], rw_reset[r], 16'hFFFF, "reset value");
    spi_expect(REG_RESET_CONTROL, 16'h0000, 16'hFFFF, "reset value");
    spi_expect(REG_STATUS, 16'h003C, 16'hFFFF, "STATUS when idle");
    for (int r = 3; r < 10; r++)
      spi_expect(ro_address[r], 16'h0000, 16'hFFFF, "reset value");
    for (int r = 0; r < 7; r++)
      spi_expect(unlisted[r], 16'h0000, 16'hFFFF, "unlisted address");

    for (int r = 0; r < 5; r++)
      for (int k = 0; k < 2; k++) begin
        spi_write(rw_address[r], patterns[k]);
        spi_expect(rw_address[r], patterns[k], rw_mask[r], "read back");
      end

    // writes to read-only and unlisted addresses, and transfers of the wrong length
    for (int r = 0; r < 10; r++)
      if (ro_address[r] != REG_RESET_CONTROL)
        spi_write(ro_address[r], 16'hFFFF);
    for (int r = 0; r < 7; r++)
      spi_write(unlisted[r], 16'hFFFF);
    spi_write(REG_RESET_CONTROL, 16'h0000);
    spi_expect(REG_ID, CHIP_ID, 16'hFFFF, "ID after a write");
    spi_expect(REG_RESET_CONTROL, 16'h0000, 16'hFFFF, "RESET_CONTROL after writing 0");
    for (int r = 3; r < 10; r++)
      spi_expect(ro_address[r], 16'h0000, 16'hFFFF, "read-only register after a write");
    for (int r = 0; r < 7; r++)
      spi_expect(unlisted[r], 16'h0000, 16'hFFFF, "unlisted address after a write");
    spi_write(REG_PEAK_THRESHOLD, 16'h0011);
    begin
      logic [15:0] unused;
      spi_transfer(1'b1, REG_PEAK_THRESHOLD, 16'h0022, 31, unused);
      spi_transfer(1'b1, REG_PEAK_THRESHOLD, 16'h0033, 33, unused);
    end
    spi_expect(REG_PEAK_THRESHOLD, 16'h0011, 16'h00FF, "after transfers of 31 and 33 bits");
    for (int r = 0; r < 5; r++)
      spi_write(rw_address[r], rw_reset[r]);
  endtask

  task automatic test_spi_mask();
    logic [15:0] status;
    logic [15:0] mask;
    logic [15:0] flipped;
    logic [15:0] value;
    real delays [5];
    delays = '{0.0, 2000.0, 5000.0, 10000.0, 20000.0};
    lead_extra = 3;
    trail_extra = 3;
    start_run(100.0);
    check_register_file();

    start_case("spi_mask");
    if (!case_has_masks)
      fail("spi_mask case has no masks.hex");
    for (int t = 0; t < case_triggers; t++) begin
      mask = case_has_masks ? case_masks[t] : case_config[0];
      spi_write(REG_PART_MASK, mask);
      send_trigger(t, MODE_EXACT);

      // change the mask during the event and put it back before the next one
      for (int poll = 0; poll < 20; poll++) begin
        spi_read(REG_STATUS, status);
        if (status[0] || rx_next == sent_count)
          break;
      end
      #(delays[t % 5]);
      case (t % 3)
        0: flipped = mask ^ 16'h0002;
        1: flipped = ~mask & 16'h000F;
        default: flipped = 16'h0000;
      endcase
      spi_write(REG_PART_MASK, flipped);
      spi_write(REG_PART_MASK, mask);
      wait_settled(sent_count - 1, "spi_mask");
    end
    drain("spi_mask");
    check_counters("spi_mask", 0);

    // counter clear
    spi_write(REG_COUNTER_CLEAR, 16'h0000);
    spi_expect(REG_EVENTS, 16'(events_received), 16'hFFFF, "EVENTS after writing 0 to COUNTER_CLEAR");
    spi_read(REG_WAKE_MAX, value);
    if (value == 16'h0000)
      fail("WAKE_MAX is 0 after events with hits");
    spi_write(REG_COUNTER_CLEAR, 16'h0001);
    spi_expect(REG_EVENTS, 16'h0000, 16'hFFFF, "EVENTS after COUNTER_CLEAR");
    spi_expect(REG_TRACKS, 16'h0000, 16'hFFFF, "TRACKS after COUNTER_CLEAR");
    spi_expect(REG_UNPAIRED, 16'h0000, 16'hFFFF, "UNPAIRED after COUNTER_CLEAR");
    spi_expect(REG_WAKE_MAX, 16'h0000, 16'hFFFF, "WAKE_MAX after COUNTER_CLEAR");
  endtask

  // register access in shift mode, where spi_clk is core_clk
  // The bit counter is cleared only outside shift mode, so test_mode rises with the select of every
  // transfer and falls after it. Both change while core_clk is low, so no domain sees a clock edge.
  task automatic shift_transfer(input bit write, input logic [6:0] address, input logic [15:0] data,
                                output logic [15:0] read_data);
    logic [31:0] frame;
    wait (!spi_busy);
    spi_busy = 1'b1;
    frame = {write, address, 8'h00, data};
    read_data = 16'h0000;
    @(negedge core_clk);
    #1.0;
    test_mode = 1'b1;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    for (int i = 0; i < 32; i++) begin
      @(posedge core_clk);
      if (i >= 16)
        read_data = {read_data[14:0], spi_miso};
      #1.0;
      spi_mosi = (i < 31) ? frame[30 - i] : 1'b0;
    end
    spi_cs_n = 1'b1;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    #1.0;
    test_mode = 1'b0;
    #20.0;
    if (spi_miso !== 1'b0)
      fail("spi_miso is not low after a transfer in shift mode");
    spi_busy = 1'b0;
  endtask

  task automatic shift_expect(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask,
                              input string what);
    logic [15:0] value;
    shift_transfer(1'b0, address, 16'h0000, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads %04h in shift mode, expected %04h (mask %04h)", what, address,
                     value, expected, mask));
  endtask

  // in shift mode the register file follows the rst_n pin alone
  task automatic test_shift_registers();
    logic [6:0] rw_address [5];
    logic [15:0] rw_mask [5];
    logic [15:0] rw_reset [5];
    logic [15:0] first [5];
    logic [15:0] second [5];
    logic [15:0] unused;
    rw_address = '{REG_PART_MASK, REG_PEAK_THRESHOLD, REG_ROAD_WIDTH, REG_Z_SCALE, REG_CFD_FRACTION};
    rw_mask = '{16'h000F, 16'h00FF, 16'h000F, 16'h00FF, 16'h000F};
    rw_reset = '{16'h000F, 16'h000A, 16'h0002, 16'h0040, 16'h0008};
    first = '{16'h0005, 16'h003C, 16'h0007, 16'h0099, 16'h000B};
    second = '{16'h000A, 16'h00C3, 16'h0009, 16'h0066, 16'h0004};

    // out_clk follows core_clk in shift mode
    cut_open = 1'b1;

    for (int r = 0; r < 5; r++)
      spi_write(rw_address[r], first[r]);
    shift_expect(REG_ID, CHIP_ID, 16'hFFFF, "entry into shift mode");
    for (int r = 0; r < 5; r++)
      shift_expect(rw_address[r], first[r], rw_mask[r], "entry into shift mode");

    for (int r = 0; r < 5; r++) begin
      shift_transfer(1'b1, rw_address[r], second[r], unused);
      shift_expect(rw_address[r], second[r], rw_mask[r], "write in shift mode");
    end

    // rst_n at its minimum length inside shift mode, with core_clk running
    @(negedge core_clk);
    #1.0;
    test_mode = 1'b1;
    repeat (3) @(posedge core_clk);
    #2.0;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    #1.0;
    test_mode = 1'b0;
    shift_expect(REG_ID, CHIP_ID, 16'hFFFF, "rst_n in shift mode");
    for (int r = 0; r < 5; r++)
      shift_expect(rw_address[r], rw_reset[r], 16'hFFFF, "rst_n in shift mode");

    // back to functional use
    chip_reset(100.0);
    for (int r = 0; r < 5; r++)
      spi_expect(rw_address[r], rw_reset[r], 16'hFFFF, "functional use after shift mode");
  endtask

  // Two events with no hits wait behind a long event without a track. The controller holds every
  // event for eight cycles after its record before it takes the next, so the last word of the first
  // record and the first word of the second are at least three out_clk periods apart.
  task automatic test_no_hits();
    real gap;
    int first;
    lead_extra = 3;
    trail_extra = 3;
    start_case("no_hits");
    for (int group = 0; group < 2; group++) begin
      pace(1);
      first = sent_count;
      for (int t = 4 * group; t < 4 * group + 3; t++)
        send_trigger(t, MODE_EXACT);
      wait_settled(first + 1, "first event with no hits");
      send_trigger(4 * group + 3, MODE_EXACT);
      wait_settled(sent_count - 1, "no_hits");
      if (!sent_received[first + 1] || !sent_received[first + 2])
        continue;
      gap = event_first_time[first + 2] - event_last_time[first + 1];
      $display("no_hits: %0.1f ns between the records of events %0d and %0d", gap, sent_number[first + 1],
               sent_number[first + 2]);
      if (gap > 20.0 * 2.0 * core_period)
        fail("no_hits: the second event with no hits did not wait for the first");
      else if (gap < 3.0 * 2.0 * core_period - 0.1)
        fail($sformatf("no_hits: %0.1f ns between two event records, the release wait needs %0.1f ns", gap,
                       3.0 * 2.0 * core_period));
    end
    drain("no_hits");
    check_counters("no_hits", 0);
  endtask

  task automatic test_corners();
    start_run(100.0);
    test_shift_registers();
    test_no_hits();
    chip_reset(100.0);
    lead_extra = 0;
    trail_extra = 0;
    run_case_whole("saturation_tie", 2);
    test_reset_release();
  endtask

  // STATUS read in shift mode, so that its sample falls on a known core_clk edge
  task automatic idle_after_release(input bit tester, input int edges, output logic [3:0] idle);
    logic [15:0] status;
    @(negedge core_clk);
    #1.0;
    if (tester)
      test_mode = 1'b1;
    repeat (3) @(posedge core_clk);
    #2.0;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    #1.0;
    test_mode = 1'b0;
    repeat (edges - 5) @(posedge core_clk);
    shift_transfer(1'b0, REG_STATUS, 16'h0000, status);
    idle = status[5:2];
  endtask

  // Each partition leaves reset two core_clk edges after rst_n in functional use, and at rst_n itself
  // when test_mode is high, so its bank clear ends and idle rises two edges later in functional use.
  task automatic test_reset_release();
    int rise [2];
    logic [3:0] idle;
    logic [3:0] previous;
    cut_open = 1'b1;
    for (int tester = 0; tester < 2; tester++) begin
      rise[tester] = -1;
      previous = 4'h0;
      for (int edges = 500; edges <= 516; edges++) begin
        idle_after_release(tester[0], edges, idle);
        if (idle != 4'h0 && idle != 4'hF)
          fail($sformatf("reset_release: partitions differ, idle %b %0d edges after rst_n", idle, edges));
        if (edges == 500 && idle != 4'h0)
          fail($sformatf("reset_release: partitions idle %0d edges after rst_n", edges));
        if (idle < previous)
          fail($sformatf("reset_release: idle fell again %0d edges after rst_n", edges));
        if (idle == 4'hF && rise[tester] < 0)
          rise[tester] = edges;
        previous = idle;
      end
      if (rise[tester] < 0)
        fail($sformatf("reset_release: partitions not idle 516 edges after rst_n%s",
                       tester ? " with test_mode high" : ""));
    end
    $display("reset_release: the first STATUS read to show the partitions idle starts %0d edges after rst_n, %0d with test_mode high",
             rise[0], rise[1]);
    if (rise[0] - rise[1] != 2)
      fail($sformatf("reset_release: release with test_mode high is %0d edges ahead, expected 2",
                     rise[0] - rise[1]));
    chip_reset(100.0);
  endtask

  task automatic report_touched();
    int whole;
    int aborted;
    int absent;
    whole = 0;
    aborted = 0;
    absent = 0;
    for (int j = 0; j < sent_count; j++)
      if (sent_mode[j] == MODE_ABSENT_OK || sent_mode[j] == MODE_ABORT_OK) begin
        if (!sent_received[j])
          absent++;
        else if (received_flags[j][5])
          aborted++;
        else
          whole++;
      end
    if (whole + aborted + absent > 0)
      $display("events touched by resets: %0d whole, %0d aborted, %0d absent", whole, aborted, absent);
  endtask

  // main

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      core_clock_loop();
      cam_clock_loop();
      pmt_clock_loop();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "stop_restart": test_stop_restart();
      "reset_core": test_reset_link(RESET_CORE);
      "reset_cam": test_reset_link(RESET_CAM);
      "reset_pmt": test_reset_link(RESET_PMT);
      "reset_partition": test_reset_partition();
      "reset_all": test_reset_all();
      "reset_spi": test_reset_spi();
      "reset_link": test_reset_link_sweeps();
      "review_no_crossing": begin
        test_review();
        cut_open = 1'b1;
        test_no_crossing();
      end
      "review": test_review();
      "overflow": test_overflow();
      "no_crossing": test_no_crossing();
      "spi_mask": test_spi_mask();
      "corners": test_corners();
      "reset_release": begin
        start_run(100.0);
        test_reset_release();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_touched();
    $display("run %s ends at %0.1f us, %0.0f core cycles", test_name, $realtime / 1000.0, core_cycles_now());
    finish_run();
  end

endmodule
