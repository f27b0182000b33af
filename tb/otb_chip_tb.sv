`timescale 1ns/1ps

module otb_chip_tb;

  localparam int MAX_TRIGGERS = 256;
  localparam int MAX_HITS = 16384;
  localparam int MAX_SAMPLES = 131072;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_SENT = 2048;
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

  localparam int FLAG_NO_T0 = 8;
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
  localparam int MODE_QUEUED = 5;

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
  real pmt_stretch = 0.0;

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
      #(pmt_period / 2.0 + pmt_stretch);
      pmt_stretch = 0.0;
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

  // input windows of the runs with the layout's delays
  // With a window set, a data input is X from the earliest change that its budget allows to the
  // latest, so that a capture inside the window shows as X. The frame levels change at the latest.
  real cam_early_ns = 0.0;
  real cam_late_ns = 0.0;
  real pmt_early_ns = 0.0;
  real pmt_late_ns = 0.0;
  real mosi_late_ns = 0.0;

  task automatic cam_change_wait();
    if (cam_late_ns > 0.0) begin
      #(cam_early_ns);
      cam_data = 'x;
      #(cam_late_ns - cam_early_ns);
    end else
      #(cam_skew());
  endtask

  task automatic pmt_change_wait(input bit data);
    if (pmt_late_ns > 0.0) begin
      #(pmt_early_ns);
      if (data)
        pmt_data = 'x;
      #(pmt_late_ns - pmt_early_ns);
    end else
      #(pmt_skew());
  endtask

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

  // every value written to each register of a run, so that the first write after each rst_n can be a new one
  bit written_value [16][256];
  int fresh_step = 0;
  int first_writes = 0;
  int first_writes_good = 0;

  function automatic logic [15:0] fresh_value(input logic [6:0] address, input logic [15:0] reset_value);
    logic [7:0] value;
    for (int k = 0; k < 256; k++) begin
      value = 8'h5B + 8'(97 * (fresh_step + k));
      if (value != reset_value[7:0] && !written_value[address[3:0]][value]) begin
        fresh_step += k + 1;
        return {8'h00, value};
      end
    end
    return 16'hFFFF;
  endfunction

  bit spi_busy = 1'b0;
  real spi_lead = 50.0;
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
    if (write)
      written_value[address[3:0]][data[7:0]] = 1'b1;
    read_data = 16'h0000;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    #(spi_lead);
    for (int i = 0; i < bits; i++) begin
      spi_clk = 1'b1;
      if (i >= 16 && i < 32)
        read_data = {read_data[14:0], spi_miso};
      #50.0;
      spi_clk = 1'b0;
      change = $urandom_range(5, 40);
      if (mosi_late_ns > 0.0) begin
        spi_mosi = 1'bx;
        change = mosi_late_ns;
      end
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
  bit sent_late [MAX_SENT];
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
    sent_late[sent_count] = 1'b0;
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

  // record of an event that waited behind a long one: hits may be dropped at the hit FIFO, its end
  // mark lost, and the t0 of its window lost in a full t0 queue (flag no_t0, t0 0)
  function automatic bit event_queued(input int j, output string why);
    int t;
    int base;
    logic [15:0] flags;
    logic [15:0] extra;
    t = sent_trigger[j];
    base = segment_start[t] + 12 * segment_tracks[t];
    flags = expected_word[base] & 16'h3F00;
    extra = (rx_record[0] & 16'h3F00) & ~flags;
    if (rx_record[0][7:0] != 8'(sent_number[j])) begin
      why = $sformatf("event number %0d, expected %0d", rx_record[0][7:0], sent_number[j]);
      return 1'b0;
    end
    if ((rx_record[0] & 16'h3F00 & flags) != flags || (extra & ~16'h1100) != 16'h0000) begin
      why = $sformatf("event word 0 is %04h, flags expected %04h (end_lost and no_t0 free)", rx_record[0], flags);
      return 1'b0;
    end
    if (extra[FLAG_NO_T0] ? rx_record[1] != 16'h0000 : rx_record[1] != expected_word[base + 1]) begin
      why = $sformatf("t0 word is %04h, expected %04h%s", rx_record[1], expected_word[base + 1],
                      extra[FLAG_NO_T0] ? " or 0 with no_t0" : "");
      return 1'b0;
    end
    if (int'(rx_record[2][3:0]) != rx_track_count) begin
      why = $sformatf("track count %0d with %0d track records", rx_record[2][3:0], rx_track_count);
      return 1'b0;
    end
    if (int'(rx_record[2][15:6]) > sent_hits[j]) begin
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
      else if (sent_mode[j] == MODE_QUEUED)
        matched = event_queued(j, why);
      else if (sent_mode[j] == MODE_IN_PLACE)
        matched = event_in_place(j, why);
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
      if (sent_mode[j] != MODE_ABSENT_OK && sent_mode[j] != MODE_ABORT_OK && !sent_late[j]) begin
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
      if (sent_mode[k] != MODE_ABSENT_OK && sent_mode[k] != MODE_ABORT_OK && !sent_late[k])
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

  // words of a frame with no hits
  int empty_frame_words = 1;

  task automatic camera_frame(input int first, input int hits);
    int words;
    words = (hits == 0) ? empty_frame_words : 3 * hits;
    if (!cam_run) begin
      cam_run = 1'b1;
      repeat (4 + $urandom_range(0, lead_extra)) @(posedge cam_clk);
    end else
      repeat (4) @(posedge cam_clk);

    // short frames get a longer first cycle to keep cam_frame high for 40 ns
    if (words * cam_period < 45.0)
      cam_stretch = 45.0 - words * cam_period;
    cam_change_wait();
    camera_words(first, hits);
  endtask

  // the frame from its rise, which is now
  task automatic camera_words(input int first, input int hits);
    int words;
    words = (hits == 0) ? empty_frame_words : 3 * hits;
    cam_frame = 1'b1;
    cam_data = (hits == 0) ? 16'h0000 : cam_word(first, 0);
    last_rise = $realtime;
    for (int w = 1; w <= words; w++) begin
      @(posedge cam_clk);
      cam_change_wait();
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
    pmt_change_wait(1'b0);
    pmt_samples(first);
  endtask

  // the window from its rise, which is now
  task automatic pmt_samples(input int first);
    pmt_frame = 1'b1;
    last_rise = $realtime;
    for (int k = 0; k < 512; k++) begin
      @(negedge pmt_clk);
      pmt_change_wait(1'b1);
      pmt_data = sample_word[first + 2 * k];
      @(posedge pmt_clk);
      pmt_change_wait(1'b1);
      pmt_data = sample_word[first + 2 * k + 1];
      if (k == 511)
        pmt_frame = 1'b0;
    end
    @(negedge pmt_clk);
    pmt_change_wait(1'b1);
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

  // The first transfer after rst_n writes a value that the run has not written to that register
  // before, and the register is put back to its reset value after the read back. A write that lands
  // twice, late or shifted then shows as another value.
  task automatic first_write_after_rst_n(input logic [6:0] address, input logic [15:0] reset_value,
                                         input string what, input bit close);
    logic [15:0] data;
    logic [15:0] value;
    data = fresh_value(address, reset_value);
    first_writes++;
    if (data == 16'hFFFF) begin
      fail($sformatf("%s: no value left that register 0x%02h has not had", what, address));
      return;
    end
    spi_write(address, data);
    if (close)
      close_cut();
    spi_read(address, value);
    if (value !== data)
      fail($sformatf("%s: register 0x%02h reads %04h after the first write after rst_n, of %04h", what, address,
                     value, data));
    else
      first_writes_good++;
    spi_write(address, reset_value);
  endtask

  task automatic chip_reset(input real low_ns, input logic [6:0] address = REG_Z_SCALE);
    cut_open = 1'b1;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    first_access_after_rst_n(address);
  endtask

  task automatic first_access_after_rst_n(input logic [6:0] address = REG_Z_SCALE);
    next_number = 0;
    for (int j = rx_next; j < sent_count; j++)
      if (!sent_received[j])
        sent_mode[j] = MODE_ABSENT_OK;
    #2.0;
    first_write_after_rst_n(address, address == REG_Z_SCALE ? 16'h0040 : 16'h000A, "first access after rst_n",
                            1'b1);
    spi_expect(REG_ID, CHIP_ID, 16'hFFFF, "first access after rst_n");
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
  // power-up
  // The first reset of a run follows one release of rst_n, so that every reset synchronizer has
  // risen once before it. In a random start a synchronizer that begins low gives its registers no
  // clearing edge in simulation, where silicon clears them by level, and the link could then show
  // a random word after rst_n.
  bit powered_up = 1'b0;

  task automatic start_run(input real low_ns);
    if (!powered_up) begin
      powered_up = 1'b1;
      #1.0;
      rst_n = 1'b0;
      spi_cs_n = 1'b1;
      #(20.0);
      rst_n = 1'b1;
      repeat (8) @(posedge core_clk);
    end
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
      first_access_after_rst_n(REG_PEAK_THRESHOLD);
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

  // the least time from the release of rst_n to the first rising edge of spi_clk (Interface, SPI)
  localparam real SPI_START_SHORTEST = 10.0;
  localparam real SPI_START_LOW [2] = '{50.0, 2000.0};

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
      if (mosi_late_ns > 0.0) begin
        spi_mosi = 1'bx;
        change = mosi_late_ns;
      end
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

  // out_clk's delay from core_clk to its pin in the runs with the layout's delays, by which the link
  // checks shift their sampling and their launch times
  real link_lag_ns = 0.0;
  int link_count = 0;
  logic [15:0] link_word [64];
  real link_launch [64];
  real link_first = -1.0;
  real link_first_seen = -1.0;
  real link_record_first = -1.0;
  real link_rise = -1.0;
  logic [16:0] link_low_half = 17'h00000;

  // a record's first word is taken as launched at the core edge nearest to its rise at the pin less
  // out_clk's delay, because out_valid reaches its pin a little before or after out_clk does
  function automatic real link_edge(input real seen);
    return core_period * ($floor((seen - link_lag_ns) / core_period) + 0.5);
  endfunction

  always @(posedge out_valid)
    if (link_watch && link_first < 0.0) begin
      link_first = link_edge($realtime);
      link_first_seen = $realtime;
    end else if (link_watch && link_record_first < 0.0)
      link_record_first = link_edge($realtime);

  always @(posedge out_clk) begin
    if (link_watch) begin
      if (link_rise >= 0.0 && ($realtime - link_rise > 2.0 * core_period + 0.01
                               || $realtime - link_rise < 2.0 * core_period - 0.01))
        fail($sformatf("out_clk period %0.3f ns while the link is watched", $realtime - link_rise));
      link_rise = $realtime;
      if (out_valid === 1'b1 && link_count < 64) begin
        link_word[link_count] = out_data;
        link_launch[link_count] = $realtime - core_period - link_lag_ns;
        link_count++;
      end
    end else
      link_rise = -1.0;
  end

  // out_clk toggles at every core_clk edge, and a word holds from one falling edge to the next
  int link_last_clk = -1;

  always @(negedge core_clk) begin
    if (link_lag_ns > 0.0)
      #(link_lag_ns - core_period * $floor(link_lag_ns / core_period));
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
      first_write_after_rst_n(REG_PEAK_THRESHOLD, 16'h000A, "rst_n over an SPI write", 1'b0);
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
    first_write_after_rst_n(REG_Z_SCALE, 16'h0040, "write in the first cycle after rst_n", 1'b0);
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
      first_write_after_rst_n(REG_Z_SCALE, 16'h0040, "rst_n over an SPI read", 1'b0);
      spi_expect(REG_PEAK_THRESHOLD, 16'h000A, 16'hFFFF, "after rst_n across a read");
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
      first_write_after_rst_n(REG_PEAK_THRESHOLD, 16'h000A, "rst_n during a core reset", 1'b0);
      spi_expect(REG_RESET_CONTROL, 16'h0000, 16'hFFFF, "rst_n during a core reset");
      spi_expect(REG_Z_SCALE, 16'h0040, 16'hFFFF, "rst_n during a core reset");
    end
    wait_link_released("rst_n during a core reset");
  endtask

  // a core reset started in each core_clk cycle of the words of one event on the output link
  // The reset's first core edge is placed from a point that the bench sees on the pins: the end of the
  // PMT window, the first word of the event or the first word of its event record. The first word of
  // each record moves by a cycle or an out_clk period against these from one event to the next, so
  // the cycles that a record's own first word comes too late to place are chased from an earlier point.
  int link_hits [64][2];
  int link_idle = 0;

  // cycles the sweep must hit
  // A reset at the first cycle of a record's first word shows on the pins only if the word leaves, so
  // that cycle is tried for but not required.
  function automatic bit link_cycle_required(input int w, input int cycle, input int record);
    return (w < 3 || w >= record - 2) && (cycle == 1 || w != 0 && w != record && w != record + 1);
  endfunction

  task automatic link_reset_case(input int t, input int anchor, input int even_offset, input int odd_offset,
                                 input real pause, output int first_edge);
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
        // core_clk rises at odd half periods, and the offset counts its rising edges from the first at
        // the anchor or after it
        first_edge = int'($ceil((start - 0.01) / core_period - 0.5));
        edge_time = core_period * (first_edge + (first_edge % 2 ? odd_offset : even_offset) + 0.5);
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

  // the first cycles of a record, from an anchor ahead of it
  // Each try aims at the first cycle still missing, at the offset where the record's first word lay in
  // the last try that saw it, or an out_clk period later if the reset came before the word. The offsets
  // are kept apart by the parity of the anchor's first core edge, because words leave only at every
  // other core edge, and a pause moves the clocks' phases between tries.
  task automatic chase_link_cycles(input int t, input int anchor, input int first_word, input int reference,
                                   input int cycles);
    int record;
    int lead [2];
    int target;
    int first_edge;
    record = 12 * segment_tracks[t];
    lead = '{reference, reference};
    for (int try = 0; try < 24; try++) begin
      target = -1;
      for (int c = cycles - 1; c > 0; c--)
        if (link_cycle_required(first_word + c / 2, c % 2, record) && link_hits[first_word + c / 2][c % 2] == 0)
          target = c;
      if (target < 0 && try < 12 && link_hits[first_word][0] == 0)
        target = 0;
      if (target < 0)
        break;
      link_reset_case(t, anchor, lead[0] + target, lead[1] + target, 3.1 * try, first_edge);
      if (link_count > first_word)
        lead[first_edge % 2] = int'(link_launch[first_word] / core_period - 0.5) - first_edge;
      else
        lead[first_edge % 2] += 2;
    end
  endtask

  task automatic sweep_core_reset_link(input int t);
    int words;
    int record;
    int window_cycles;
    int record_cycles;
    int first_offset;
    int offsets [9];
    int first_edge;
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

    // The held write is released 2.5 core cycles before the reset's edge, and no earlier than its
    // anchor word is seen at the pin, which with the layout's delays is more than half a cycle after
    // the word's launch.
    first_offset = 3;
    while ((first_offset - 2.5) * core_period < link_first_seen - link_launch[0] + 0.01)
      first_offset++;
    $display("link reference: %0d words, the first %0d cycles after the window, the event record %0d cycles after it",
             link_count, window_cycles, record_cycles);
    $display("link reference: words seen %0.3f ns after their launch, resets placed from a word from %0d cycles after it",
             link_first_seen - link_launch[0], first_offset);

    for (int w = 0; w < 17; w++)
      link_hits[w] = '{0, 0};
    link_idle = 0;

    // words 1, 2, 10 and 11 of the track record and the idle link after it, from the first word
    offsets = '{3, 4, 5, 20, 21, 22, 23, 24, 25};
    for (int c = 0; c < 9; c++)
      if (offsets[c] >= first_offset)
        link_reset_case(t, 1, offsets[c], offsets[c], 0.0, first_edge);

    // words 1 to 3 of the event record, from its first word
    for (int offset = first_offset; offset < 8; offset++)
      link_reset_case(t, 2, offset, offset, 0.0, first_edge);

    // the cycles before those, from the end of the PMT window and from the event's first word
    chase_link_cycles(t, 0, 0, window_cycles, first_offset);
    chase_link_cycles(t, 1, record, record_cycles, first_offset);

    summary = "";
    for (int w = 0; w < words; w++)
      summary = {summary, $sformatf(" %0d:%0d/%0d", w, link_hits[w][0], link_hits[w][1])};
    $display("core reset over the output link: by word (first cycle/second cycle)%s, idle %0d", summary, link_idle);
    for (int w = 0; w < words; w++)
      if (link_cycle_required(w, 0, record) && link_hits[w][0] == 0
          || link_cycle_required(w, 1, record) && link_hits[w][1] == 0)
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

  // a transfer as the first after rst_n, with its first rising edge of spi_clk first_edge ns after the release
  // spi_cs_n falls 50 ns before that edge, or 40 ns before the release when it is low across it.
  task automatic spi_start_case(input real low_ns, input bit select_low, input real first_edge, input bit write,
                                input int index, output bit good);
    logic [15:0] earlier;
    logic [15:0] data;
    logic [15:0] expected;
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] third;
    real select_at;
    real released;
    string what;
    int errors;
    errors = error_count;
    earlier = fresh_value(REG_Z_SCALE, 16'h0040);
    written_value[REG_Z_SCALE[3:0]][earlier[7:0]] = 1'b1;
    data = fresh_value(REG_Z_SCALE, 16'h0040);
    expected = write ? data : 16'h0040;
    select_at = select_low ? -40.0 : first_edge - 50.0;
    what = write ? "write" : "read";
    what = $sformatf("%s first after rst_n of %0.0f ns, spi_cs_n %s, first edge %0.0f ns after the release", what,
                     low_ns, select_low ? "low across it" : "high in reset", first_edge);

    spi_write(REG_Z_SCALE, earlier);
    if (!write)
      spi_expect(REG_Z_SCALE, earlier, 16'hFFFF, {what, ", before the reset"});

    fork
      begin
        cut_open = 1'b1;
        rst_n = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
        released = $realtime;
        forget_after_rst_n();
        if (select_low && spi_cs_n !== 1'b0)
          fail({what, ": spi_cs_n is not low at the release"});
        @(posedge spi_clk);
        if ($realtime - released > first_edge + 0.01 || $realtime - released < first_edge - 0.01)
          fail($sformatf("%s: the first edge came %0.2f ns after the release", what, $realtime - released));
      end
      begin
        #(low_ns + select_at);
        spi_lead = first_edge - select_at;
        spi_transfer(write, REG_Z_SCALE, data, 32, first);
        spi_lead = 50.0;
      end
    join

    if (!write && first !== 16'h0040)
      fail($sformatf("%s: Z_SCALE reads %04h, expected its reset value 0040", what, first));
    spi_read(REG_Z_SCALE, second);
    spi_read(REG_Z_SCALE, third);
    if (second !== expected || third !== expected)
      fail($sformatf("%s: Z_SCALE reads %04h, then %04h, expected %04h", what, second, third, expected));
    good = (error_count == errors);
    if (write) begin
      first_writes++;
      first_writes_good += good;
    end
  endtask

  // write and read as the first transfer after a short and a long rst_n
  task automatic sweep_spi_start();
    real first_edge;
    bit good;
    int index;
    int passed;
    index = 0;
    passed = 0;
    foreach (SPI_START_LOW[length])
      for (int select_low = 0; select_low < 2; select_low++)
        for (int timing = 0; timing < 2; timing++)
          for (int write = 1; write >= 0; write--) begin
            first_edge = (timing == 0) ? 100.0 : (select_low ? SPI_START_SHORTEST : 50.0);
            spi_start_case(SPI_START_LOW[length], select_low[0], first_edge, write[0], index, good);
            passed += good;
            index++;
          end
    $display("SPI transfers first after rst_n: %0d of %0d as required", passed, index);
  endtask

  task automatic test_reset_spi();
    start_run(50.0);
    sweep_rst_n_spi_read();
    sweep_core_reset_spi();
    sweep_rst_n_spi_write();
    sweep_spi_start();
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

    // the first write after the run's rst_n went to Z_SCALE, so its reset value is read after another
    chip_reset(100.0, REG_PEAK_THRESHOLD);
    spi_expect(REG_Z_SCALE, 16'h0040, 16'hFFFF, "reset value");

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
    if (write)
      written_value[address[3:0]][data[7:0]] = 1'b1;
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

    // a short scan shift under rst_n
    // It opens every gated FIFO entry with no write to it. rst_n holds the chains' reset flops, so
    // in the netlists only unreset storage shifts, and no word reaches the link.
    @(negedge core_clk);
    #1.0;
    test_mode = 1'b1;
    @(negedge core_clk);
    #1.0;
    rst_n = 1'b0;
    @(negedge core_clk);
    #1.0;
    scan_en = 1'b1;
    repeat (8) @(negedge core_clk);
    #1.0;
    scan_en = 1'b0;
    @(negedge core_clk);
    #1.0;
    rst_n = 1'b1;

    // rst_n at its minimum length inside shift mode, with core_clk running
    repeat (8) @(posedge core_clk);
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
    spi_write(REG_Z_SCALE, second[3]);
    chip_reset(100.0, REG_PEAK_THRESHOLD);
    spi_expect(REG_Z_SCALE, 16'h0040, 16'hFFFF, "functional use after shift mode");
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

  // sweeps of the reset assertion
  // Each places a reset's start in every core cycle, or for rst_n every eighth of one, around the
  // point where its clear races a register that the reset does not hold, and checks the outcome that
  // the interface promises, at the pins.

  // the receiver at the pins
  // A word is taken at the rising edge of out_clk, so out_valid, and out_data while out_valid is
  // high, must not change within the receiver's setup time before that edge. The check runs one
  // step after the edge, so that a change in the edge's own time step counts too.
  localparam real RECEIVER_SETUP_NS = 6.0;
  bit receiver_watch = 1'b0;
  real valid_change = 0.0;
  real data_change = 0.0;

  always @(out_valid)
    valid_change = $realtime;

  always @(out_data)
    data_change = $realtime;

  always @(posedge out_clk)
    if (receiver_watch) begin
      #0.001;
      if ($realtime - valid_change < RECEIVER_SETUP_NS + 0.001
          || out_valid === 1'b1 && $realtime - data_change < RECEIVER_SETUP_NS + 0.001)
        fail($sformatf("receiver: out_valid (now %b) changed %0.3f ns and out_data (now %04h) %0.3f ns before a rising edge of out_clk, inside the %0.1f ns setup",
                       out_valid, $realtime - 0.001 - valid_change, out_data, $realtime - 0.001 - data_change,
                       RECEIVER_SETUP_NS));
    end

  // the cases of the offer and drop sweeps, each started at a core edge
  // A reset's start is given in core cycles from that edge, and the race lies a fixed number of
  // cycles from it in every case, so the outcome changes once along the cycles: '-' for the
  // earlier outcome, '+' for the later one.
  localparam int SWEEP_OFFER = 0;
  localparam int SWEEP_DROP = 1;
  localparam int SWEEP_SIDE = 4;
  int drop_expected = 0;

  function automatic string reset_name(input logic [15:0] bits);
    return (bits == RESET_CORE) ? "core" : (bits == RESET_CAM) ? "cam" : "pmt";
  endfunction

  task automatic reset_case(input int kind, input logic [15:0] bits, input int offset, output string outcome);
    bit sent;
    int added;
    if (kind == SWEEP_OFFER) begin
      offer_reset_case(bits, offset, sent);
      outcome = sent ? "+" : "-";
    end else begin
      drop_frames(bits, offset, added);
      if (added == drop_expected)
        outcome = "+";
      else if (added == 0)
        outcome = "-";
      else begin
        outcome = "!";
        fail($sformatf("%s reset %0d cycles after the first frame starts: HITS_DROPPED rose by %0d, expected 0 or %0d",
                       reset_name(bits), offset, added, drop_expected));
      end
    end
  endtask

  // the first cycle with the later outcome, from an estimate in ns
  // The estimate was read at 8.51 ns. The search steps away from it in doubling steps until the two
  // outcomes are bracketed, then halves the bracket, so it finds the cycle at any core period.
  task automatic find_change(input int kind, input logic [15:0] bits, input real estimate_ns, output int change);
    int low;
    int high;
    int step;
    int earliest;
    string outcome;
    earliest = int'($ceil(3400.0 / core_period)) + 3;
    change = int'(estimate_ns / core_period);
    reset_case(kind, bits, change, outcome);
    step = 8;
    if (outcome == "+") begin
      high = change;
      low = -1;
      while (low < 0 && step <= 1024) begin
        change = (high - step > earliest) ? high - step : earliest;
        reset_case(kind, bits, change, outcome);
        if (outcome == "+" && change == earliest)
          step = 2048;
        else if (outcome == "+")
          high = change;
        else
          low = change;
        step *= 2;
      end
    end else begin
      low = change;
      high = -1;
      while (high < 0 && step <= 1024) begin
        change = low + step;
        reset_case(kind, bits, change, outcome);
        if (outcome == "+")
          high = change;
        else
          low = change;
        step *= 2;
      end
    end
    if (low < 0 || high < 0) begin
      fail($sformatf("%s reset: the search from %0.0f ns found no change of outcome", reset_name(bits),
                     estimate_ns));
      finish_run();
    end
    while (high - low > 1) begin
      change = (low + high) / 2;
      reset_case(kind, bits, change, outcome);
      if (outcome == "+")
        high = change;
      else
        low = change;
    end
    change = high;
  endtask

  // every cycle from SWEEP_SIDE before the change to SWEEP_SIDE after it, with the outcome changing there
  task automatic sweep_resets(input int kind, input logic [15:0] bits, input int change, input string what);
    string outcomes;
    string outcome;
    string expected;
    outcomes = "";
    expected = "";
    for (int offset = change - SWEEP_SIDE; offset <= change + SWEEP_SIDE; offset++) begin
      reset_case(kind, bits, offset, outcome);
      outcomes = {outcomes, outcome};
      expected = {expected, offset < change ? "-" : "+"};
    end
    $display("%s reset over %s, cycles %0d to %0d after the start: %s", reset_name(bits), what,
             change - SWEEP_SIDE, change + SWEEP_SIDE, outcomes);
    if (outcomes != expected)
      fail($sformatf("%s reset over %s: outcomes %s, expected %s", reset_name(bits), what, outcomes, expected));
  endtask

  // reset_offer: a cam or pmt reset around the engines' take of a waiting event
  // The event of a trigger with a track is offered to idle engines once its t0 is known. It is sent
  // whole if the engines took it, or discarded. One more trigger, which fills the first half after
  // the reset, must then come out whole, and the next case's event takes the second half. The clear
  // of the offered half's pointer then changes the event's number, hits and t0 at the engines, which
  // is the slowest path. The triggers differ, so that engines that read the half of an earlier event
  // send a record that is seen to be wrong.
  localparam int OFFER_TRIGGER = 1;
  localparam real OFFER_TAKE_NS = 15050.0;

  task automatic offer_reset_case(input logic [15:0] bits, input int offset, output bit sent);
    int j;
    logic [15:0] status;
    string what;
    j = sent_count;
    @(posedge core_clk);
    cs_release_at = $realtime + (offset - 2.5) * core_period;
    fork
      send_trigger(OFFER_TRIGGER, MODE_ABSENT_OK);
      spi_write_held(REG_RESET_CONTROL, bits);
    join
    what = $sformatf("%s reset %0d cycles after the trigger", reset_name(bits), offset);
    wait_link_released(what);

    // the fill restarts at the first half, which an event left in the engines may still hold, so the
    // next frame waits for the engines rather than lose hits at the hit FIFO
    for (int poll = 0; poll < 40; poll++) begin
      spi_read(REG_STATUS, status);
      if (!status[0])
        break;
    end
    if (status[0])
      fail($sformatf("%s: an event still in the engines after 40 STATUS reads", what));
    send_trigger(OFFER_TRIGGER + 1, MODE_EXACT);
    drain(what);
    sent = sent_received[j];
  endtask

  task automatic test_reset_offer();
    int change;
    start_run(100.0);
    start_case("resets");
    receiver_watch = 1'b1;
    if (segment_tracks[OFFER_TRIGGER] == 0) begin
      fail("reset_offer needs a trigger with a track");
      return;
    end
    send_trigger(OFFER_TRIGGER + 1, MODE_EXACT);
    drain("event ahead of the offer sweep");
    find_change(SWEEP_OFFER, RESET_CAM, OFFER_TAKE_NS, change);
    sweep_resets(SWEEP_OFFER, RESET_CAM, change, "the offer (+ sent, - discarded)");
    sweep_resets(SWEEP_OFFER, RESET_PMT, change, "the offer (+ sent, - discarded)");

    // both halves after the last reset
    for (int t = OFFER_TRIGGER + 2; t < OFFER_TRIGGER + 5; t++) begin
      pace(2);
      send_trigger(t, MODE_EXACT);
    end
    drain("events after the offer sweep");
  endtask

  // reset_link_valid: a core reset in each core cycle of words on the link, in both out_clk phases
  task automatic test_reset_link_valid();
    int words;
    int first_offset;
    int first_edge;
    int j;
    bit both_phases;
    start_run(100.0);
    start_case("resets");
    receiver_watch = 1'b1;
    if (segment_tracks[0] != 1) begin
      fail("reset_link_valid needs an event with one track");
      return;
    end
    words = 12 * segment_tracks[0] + 4;

    // reference event, whole
    link_count = 0;
    link_first = -1.0;
    link_record_first = -1.0;
    link_watch = 1'b1;
    j = sent_count;
    send_trigger(0, MODE_EXACT);
    drain("link reference");
    link_watch = 1'b0;
    check_link_words(0, sent_number[j], words, "link reference");
    first_offset = 3;
    while ((first_offset - 2.5) * core_period < link_first_seen - link_launch[0] + 0.01)
      first_offset++;

    for (int w = 0; w < 17; w++)
      link_hits[w] = '{0, 0};
    link_idle = 0;
    // the first words and the end of the track record from the first word, then the event record from its own
    for (int offset = first_offset; offset < first_offset + 8; offset++) begin
      link_reset_case(0, 1, offset, offset, 0.0, first_edge);
      $display("core reset %0d cycles after the first word's launch: %0d words on the link", offset, link_count);
    end
    for (int offset = 18; offset < 26; offset++) begin
      link_reset_case(0, 1, offset, offset, 0.0, first_edge);
      $display("core reset %0d cycles after the first word's launch: %0d words on the link", offset, link_count);
    end
    for (int offset = first_offset; offset < 8; offset++) begin
      link_reset_case(0, 2, offset, offset, 0.0, first_edge);
      $display("core reset %0d cycles after the event record's first word: %0d words on the link", offset,
               link_count);
    end
    both_phases = 1'b0;
    for (int w = 0; w < words; w++)
      both_phases |= link_hits[w][0] > 0 && link_hits[w][1] > 0;
    if (!both_phases)
      fail("reset_link_valid: no word was hit in both out_clk phases");

    for (int t = 0; t < 2; t++) begin
      pace(2);
      send_trigger(t, MODE_EXACT);
    end
    drain("events after the core resets on the link");
  endtask

  // reset_drop: a link reset around the drop count of an end mark
  // A long frame keeps the engines busy and a short one waits in the other half of the event store,
  // so the hits of a third frame overflow the hit FIFO. Its end mark enters the event builder once
  // the long event is done, and its drop count is added to HITS_DROPPED a cycle later. The records
  // of the three frames are not compared, and a probe after them must come out whole.
  localparam int DROP_BUSY_HITS = 100;
  localparam int DROP_HITS = 40;
  localparam real DROP_COUNT_NS = 14880.0;

  task automatic drop_frames(input logic [15:0] bits, input int offset, output int added);
    logic [15:0] count_start;
    logic [15:0] count_end;
    int quiet;
    spi_read(REG_HITS_DROPPED, count_start);
    rx_enable = 1'b0;
    @(posedge core_clk);
    if (bits != 16'h0000)
      cs_release_at = $realtime + (offset - 2.5) * core_period;
    fork
      begin
        add_sent(PROBE, MODE_ABSENT_OK, DROP_BUSY_HITS);
        drive_trigger(1'b1, BENCH_HITS + 4, DROP_BUSY_HITS, 1'b0, 0);
        add_sent(PROBE, MODE_ABSENT_OK, 4);
        drive_trigger(1'b1, BENCH_HITS, 4, 1'b0, 0);
        add_sent(PROBE, MODE_ABSENT_OK, DROP_HITS);
        drive_trigger(1'b1, BENCH_HITS + 4 + DROP_BUSY_HITS, DROP_HITS, 1'b0, 0);
      end
      begin
        if (bits != 16'h0000)
          spi_write_held(REG_RESET_CONTROL, bits);
      end
    join

    // the engines end the third event long after its frame
    quiet = 0;
    while (quiet < 1500) begin
      @(posedge core_clk);
      quiet = (out_valid === 1'b0) ? quiet + 1 : 0;
    end
    if (bits != 16'h0000)
      wait_link_released("reset over a drop count");
    spi_read(REG_HITS_DROPPED, count_end);
    added = int'(count_end - count_start);
    rx_next = sent_count;
    close_cut();
    rx_enable = 1'b1;
    send_probe(MODE_EXACT);
    drain("probe after the drop count");
  endtask

  task automatic test_reset_drop();
    int again;
    int change;
    start_run(100.0);
    receiver_watch = 1'b1;
    make_bench_hits(4 + DROP_BUSY_HITS + DROP_HITS);
    send_probe(MODE_EXACT);
    drain("reference probe");

    // the drop count without a reset, twice
    drop_frames(16'h0000, 0, drop_expected);
    drop_frames(16'h0000, 0, again);
    $display("drop count of the third frame: %0d, then %0d", drop_expected, again);
    if (drop_expected == 0 || again != drop_expected) begin
      fail($sformatf("reset_drop: the third frame drops %0d, then %0d hits, so the sweep has no count to check",
                     drop_expected, again));
      return;
    end

    find_change(SWEEP_DROP, RESET_CAM, DROP_COUNT_NS, change);
    sweep_resets(SWEEP_DROP, RESET_CAM, change, "the drop count (+ counted, - not counted)");
    sweep_resets(SWEEP_DROP, RESET_CORE, change, "the drop count (+ counted, - not counted)");
  endtask

  // link_release: a lone frame or window rising around the release of a link reset or of rst_n
  // The receivers leave the link reset on their own clocks and take a frame only after a low
  // sample of its pin, while the pairing counts rises in the core. A rise between the two releases
  // must be taken or ignored on both sides alike, and the events after it must keep their own hits
  // and t0. The output is compared word by word with both outcomes, so a shifted pairing shows.
  localparam int RELEASE_LONE_FRAME = 0;
  localparam int RELEASE_LONE_WINDOW = 1;
  localparam int RELEASE_FIRST_EVENT = 2;
  localparam int RELEASE_EVENTS = 4;
  localparam logic [15:0] RELEASE_RST_N = 16'h0000;

  // the next edge of a running clock is moved, as a short stop between frames, so that a later
  // edge falls at edge_time
  task automatic align_cam_edge(input real edge_time);
    real start;
    real stretch;
    @(posedge cam_clk);
    start = $realtime + cam_period;
    stretch = (edge_time - start) - cam_period * $floor((edge_time - start) / cam_period);
    cam_stretch = stretch;
  endtask

  task automatic align_pmt_edge(input real edge_time);
    real start;
    real stretch;
    @(posedge pmt_clk);
    start = $realtime + pmt_period;
    stretch = (edge_time - start) - pmt_period * $floor((edge_time - start) / pmt_period);
    pmt_stretch = stretch;
  endtask

  // a lone frame or window whose pin rises at rise_time, 2 ns after an edge of its clock
  task automatic lone_trigger_at(input int t, input real rise_time);
    real edge_time;
    edge_time = rise_time - 2.0;
    if (trigger_word[t][16]) begin
      align_cam_edge(edge_time);
      #(edge_time - 0.5 - $realtime);
      @(posedge cam_clk);
      #2.0;
      camera_words(trigger_hit_base[t], int'(trigger_word[t][15:0]));
    end else begin
      align_pmt_edge(edge_time);
      #(edge_time - 0.5 - $realtime);
      @(posedge pmt_clk);
      #2.0;
      pmt_samples(trigger_sample_base[t]);
    end
    last_end = $realtime;
  endtask

  // the link's words for the release case, with the lone trigger's record or without it
  logic [15:0] release_expected [2][64];
  int release_words [2];

  task automatic release_streams(input int lone);
    int count;
    for (int taken = 0; taken < 2; taken++) begin
      count = 0;
      for (int k = taken ? -1 : 0; k < RELEASE_EVENTS; k++) begin
        int t;
        t = (k < 0) ? lone : RELEASE_FIRST_EVENT + k;
        for (int w = 0; w < 12 * segment_tracks[t] + 4; w++)
          release_expected[taken][count++] = stream_word(t, k + taken, w);
      end
      release_words[taken] = count;
    end
  endtask

  function automatic bit release_prefix(input int taken);
    if (link_count > release_words[taken])
      return 1'b0;
    for (int w = 0; w < link_count; w++)
      if (link_word[w] !== release_expected[taken][w])
        return 1'b0;
    return 1'b1;
  endfunction

  // event records of a word stream, as number, flags, t0 and hits
  function automatic string release_records(input bit received, input int taken);
    string text;
    logic [15:0] word;
    int count;
    text = "";
    count = received ? link_count : release_words[taken];
    for (int w = 0; w < count; w++) begin
      word = received ? link_word[w] : release_expected[taken][w];
      if (word[15:14] == 2'b10 && w + 3 < count) begin
        logic [15:0] t0_word;
        logic [15:0] count_word;
        t0_word = received ? link_word[w + 1] : release_expected[taken][w + 1];
        count_word = received ? link_word[w + 2] : release_expected[taken][w + 2];
        text = {text, $sformatf(" [event %0d flags %02h t0 %0d hits %0d tracks %0d]", word[7:0], word[13:8],
                                t0_word[12:0], count_word[15:6], count_word[3:0])};
        w += 3;
      end else if (word[15:14] == 2'b01)
        w += 11;
    end
    return text;
  endfunction

  // one release case, with the outcome '-' (lone trigger ignored on both sides), '+' (taken on both)
  // or '!' (anything else)
  task automatic link_release_case(input logic [15:0] bits, input int lone, input real offset,
                                   output string outcome);
    real release_time;
    real idle_since;
    logic [15:0] unpaired;
    string what;
    string why;
    int closer;
    rx_enable = 1'b0;
    link_watch = 1'b0;
    link_count = 0;
    release_streams(lone);
    if (bits != RELEASE_RST_N)
      spi_write(REG_COUNTER_CLEAR, 16'h0001);
    what = $sformatf("lone %s rising %0.1f ns after %s", lone == RELEASE_LONE_FRAME ? string'("frame") : string'("window"),
                     offset, bits == RELEASE_RST_N ? "rst_n rises"
                     : $sformatf("spi_cs_n rises on a %s reset", reset_name(bits)));

    // the release point sits a quarter core period after a core edge
    @(posedge core_clk);
    if (bits == RELEASE_RST_N) begin
      release_time = $realtime + core_period * ($ceil(50.0 / core_period) + 0.25);
      fork
        begin
          #(0.25 * core_period);
          cut_open = 1'b1;
          rst_n = 1'b0;
          #(release_time - $realtime);
          rst_n = 1'b1;
          forget_after_rst_n();
          repeat (4) @(posedge core_clk);
          link_watch = 1'b1;
        end
        lone_trigger_at(lone, release_time + offset);
      join
    end else begin
      release_time = $realtime + core_period * ($ceil(3400.0 / core_period) + 0.25);
      cs_release_at = release_time;
      link_watch = 1'b1;
      fork
        spi_write_held(REG_RESET_CONTROL, bits);
        lone_trigger_at(lone, release_time + offset);
      join
    end

    // the events that follow, each after the one before
    for (int k = 0; k < RELEASE_EVENTS; k++)
      drive_trigger(trigger_word[RELEASE_FIRST_EVENT + k][16], trigger_hit_base[RELEASE_FIRST_EVENT + k],
                    int'(trigger_word[RELEASE_FIRST_EVENT + k][15:0]), trigger_word[RELEASE_FIRST_EVENT + k][17],
                    trigger_sample_base[RELEASE_FIRST_EVENT + k]);

    // the words of one outcome, or 40 us with no word
    idle_since = $realtime;
    while (!(link_count == release_words[0] && release_prefix(0))
           && !(link_count == release_words[1] && release_prefix(1))
           && $realtime - idle_since < 40000.0) begin
      @(posedge out_clk);
      if (out_valid)
        idle_since = $realtime;
    end
    repeat (100) @(posedge core_clk);
    spi_read(REG_UNPAIRED, unpaired);
    link_watch = 1'b0;

    outcome = "!";
    if (link_count == release_words[0] && release_prefix(0) && unpaired == 16'd2)
      outcome = "-";
    else if (link_count == release_words[1] && release_prefix(1) && unpaired == 16'd3)
      outcome = "+";
    else begin
      closer = (link_count > 0 && link_word[0] === release_expected[1][0]) ? 1 : 0;
      why = $sformatf("%0d words and UNPAIRED %0d, where the lone trigger ignored gives %0d words and UNPAIRED 2, taken %0d and 3",
                      link_count, unpaired, release_words[0], release_words[1]);
      fail($sformatf("link_release, %s: the later events are shifted or a record is missing: %s; received%s; expected%s",
                     what, why, release_records(1'b1, 0), release_records(1'b0, closer)));
    end
    rx_next = sent_count;
    close_cut();
    rx_enable = 1'b1;
  endtask

  // the sweeps, each a reset, a lone trigger and its rises in core periods after the release point
  // The two sides disagreed in both grades from about 27.9 to 29.3 core periods for a frame and
  // from 27.9 to 31.6 for a window after the write, and from 12.9 to 14.2 and from 12.9 to 16.6
  // after rst_n. The last rise of a sweep lies after that, where both sides took the trigger.
  localparam int RELEASE_SWEEPS = 5;

  task automatic test_link_release();
    logic [15:0] bits [RELEASE_SWEEPS];
    int lone [RELEASE_SWEEPS];
    int count [RELEASE_SWEEPS];
    real cycles [RELEASE_SWEEPS][3];
    string outcomes;
    string outcome;
    string rises;
    bits = '{RESET_CAM, RESET_CORE, RESET_PMT, RELEASE_RST_N, RELEASE_RST_N};
    lone = '{RELEASE_LONE_FRAME, RELEASE_LONE_FRAME, RELEASE_LONE_WINDOW, RELEASE_LONE_FRAME, RELEASE_LONE_WINDOW};
    count = '{3, 1, 3, 3, 3};
    cycles = '{'{28.25, 28.75, 30.5}, '{28.5, 0.0, 0.0}, '{28.5, 31.0, 33.5}, '{13.25, 13.75, 16.0}, '{13.5, 16.0, 19.0}};
    clocks_stop = 1'b0;
    cam_run = 1'b1;
    pmt_run = 1'b1;
    start_run(100.0);
    start_case("link_release");
    for (int sweep = 0; sweep < RELEASE_SWEEPS; sweep++) begin
      outcomes = "";
      rises = "";
      for (int i = 0; i < count[sweep]; i++) begin
        link_release_case(bits[sweep], lone[sweep], cycles[sweep][i] * core_period, outcome);
        outcomes = {outcomes, outcome};
        rises = {rises, $sformatf(" %0.1f", cycles[sweep][i] * core_period)};
      end
      $display("link_release: lone %s after %s, rising at%s ns: %s (- ignored, + taken on both sides)",
               lone[sweep] == RELEASE_LONE_FRAME ? string'("frame") : string'("window"),
               bits[sweep] == RELEASE_RST_N ? "rst_n" : $sformatf("a %s reset", reset_name(bits[sweep])), rises,
               outcomes);
    end
    clocks_stop = 1'b1;
  endtask

  // trigger_queue and end_mark_lost: triggers that wait behind a long event
  // The long event of eight tracks keeps the engines busy for about 140 us, and a short paired event
  // waits in the other half of the event store, so every later trigger waits for a free half. Each
  // trigger must still give its record, in trigger order, and none may wait for a later frame.
  localparam int QUEUE_LONG = 0;
  localparam int QUEUE_SHORT = 1;
  localparam int QUEUE_FRAMES = 2;
  localparam int QUEUE_WINDOWS = 12;
  localparam int QUEUE_PAIRED = 21;
  localparam int QUEUE_FULL_FRAME = 31;
  localparam int QUEUE_LOST_FRAME = 32;
  localparam int QUEUE_LATE_WINDOWS = 33;
  localparam int QUEUE_LATER_EVENT = 35;
  localparam real QUEUE_WINDOW_SPACING = 10440.0;
  localparam real QUEUE_LIMIT_US = 250.0;

  function automatic string received_numbers(input int first, input int last);
    string text;
    text = "";
    for (int j = first; j <= last; j++)
      if (sent_received[j])
        text = {text, $sformatf(" %0d", sent_number[j])};
    return text;
  endfunction

  // the records of entries first to last within limit_us of now, else a failure that names those
  // missing, which may then still come late
  task automatic await_records(input int first, input int last, input string what);
    real start;
    logic [15:0] status;
    string missing;
    int absent;
    start = $realtime;
    while (!settled(last) && $realtime - start < QUEUE_LIMIT_US * 1000.0)
      @(posedge core_clk);
    wait_quiet(300);
    missing = "";
    absent = 0;
    for (int j = first; j <= last; j++)
      if (!sent_received[j]) begin
        missing = {missing, $sformatf(" %0d", sent_number[j])};
        absent++;
        if (j >= rx_next)
          sent_late[j] = 1'b1;
      end
    $display("%s: records of events%s", what, received_numbers(first, last));
    if (absent > 0) begin
      spi_read(REG_STATUS, status);
      fail($sformatf("%s: %0d of %0d triggers gave no record %0.0f us after the last was sent (events%s), STATUS %04h",
                     what, absent, last - first + 1, QUEUE_LIMIT_US, missing, status));
    end
  endtask

  // the cases after the long event and the short one: ten frames with no hits, each cam_frame high
  // for two edges, nine windows alone 10.44 us apart with the clocks running, ten short paired
  // events, and a frame that loses its end mark while the frame before it fills the hit FIFO,
  // with cam_clk stopped after it
  localparam int QUEUE_TEN_FRAMES = 0;
  localparam int QUEUE_NINE_WINDOWS = 1;
  localparam int QUEUE_TEN_PAIRED = 2;
  localparam int QUEUE_END_MARK = 3;

  task automatic queue_cases(input int first_case, input int last_case);
    string what [4];
    int first;
    int dropped;
    int count;
    int t;
    int mode;
    real previous;
    what = '{"ten frames behind a long event", "nine windows behind a long event",
             "ten short events behind a long event", "a frame that lost its end mark"};
    start_run(100.0);
    for (int variant = first_case; variant <= last_case; variant++) begin
      if (variant > first_case)
        chip_reset(100.0);
      empty_frame_words = (variant == QUEUE_TEN_FRAMES) ? 2 : 1;
      clocks_stop = (variant != QUEUE_NINE_WINDOWS);
      start_case("trigger_queue");
      first = sent_count;
      count = (variant == QUEUE_END_MARK) ? 6 : (variant == QUEUE_NINE_WINDOWS) ? 2 : 12;
      for (int k = 0; k < count; k++) begin
        case (variant)
          QUEUE_TEN_FRAMES: t = QUEUE_FRAMES + k - 2;
          QUEUE_TEN_PAIRED: t = QUEUE_PAIRED + k - 2;
          default: t = QUEUE_FULL_FRAME + k - 2;
        endcase
        if (k < 2)
          t = k;
        mode = (t == QUEUE_LOST_FRAME) ? MODE_REDUCED : (t >= QUEUE_PAIRED && t < QUEUE_PAIRED + 10) ? MODE_QUEUED
               : MODE_EXACT;
        send_trigger(t, mode);
      end
      if (variant == QUEUE_NINE_WINDOWS) begin
        while ($realtime < last_end + 300.0)
          #10.0;
        for (int k = 0; k < 9; k++) begin
          add_sent(QUEUE_WINDOWS + k, MODE_QUEUED, 0);
          bench_unpaired++;
          if (k > 0)
            #(previous + QUEUE_WINDOW_SPACING - 4.5 * pmt_period - $realtime);
          pmt_window(trigger_sample_base[QUEUE_WINDOWS + k]);
          previous = last_rise;
        end
        last_end = $realtime;
      end
      await_records(first, sent_count - 1, what[variant]);

      // a later paired event, whose end mark brings the running drop count
      if (variant != QUEUE_NINE_WINDOWS) begin
        send_trigger(QUEUE_LATER_EVENT, MODE_EXACT);
        drain(what[variant]);
        $display("%s: event numbers with the later event:%s", what[variant], received_numbers(first, sent_count - 1));
      end
      dropped = 0;
      for (int j = first; j < sent_count; j++) begin
        if (sent_received[j])
          dropped += sent_hits[j] - received_hits[j];
        if (sent_late[j] && sent_received[j])
          $display("%s: the record of event %0d left only after the later event", what[variant], sent_number[j]);
      end
      check_counters(what[variant], dropped);
    end
    clocks_stop = 1'b1;
    empty_frame_words = 1;
  endtask

  // launch times of a reference event's words from its first, in core periods
  real link_relative [64];

  task automatic link_timed_reference(input int t, input string what);
    int j;
    link_count = 0;
    link_first = -1.0;
    link_record_first = -1.0;
    link_watch = 1'b1;
    j = sent_count;
    send_trigger(t, MODE_EXACT);
    drain(what);
    link_watch = 1'b0;
    check_link_words(t, sent_number[j], 12 * segment_tracks[t] + 4, what);
    for (int w = 0; w < link_count; w++)
      link_relative[w] = (link_launch[w] - link_launch[0]) / core_period;
  endtask

  // reset_link_fall: a core reset at the core edges of the first words of a track record and of an
  // event record
  // A word leaves at a core edge where out_clk falls. A word due at the very edge where the reset
  // starts must leave whole, as it does from the synthesized netlist, whose output registers take
  // the reset's request from before that edge. No word due at a later edge may leave. The resets
  // are placed from the first word of each record, because the event record's distance from the
  // track record changes from one event to the next.
  task automatic test_reset_link_fall();
    int record;
    int first_edge;
    int anchor;
    int offset;
    int due;
    bit at_word;
    string summary;
    start_run(100.0);
    start_case("resets");
    receiver_watch = 1'b1;
    record = 12 * segment_tracks[0];
    link_timed_reference(0, "link reference");
    summary = "";
    for (int k = 0; k < 12; k++) begin
      anchor = (k < 7) ? 1 : 2;
      offset = (k < 7) ? 3 + k : k - 4;
      link_reset_case(0, anchor, offset, offset, 0.0, first_edge);

      // words of the record at or before the reset's edge, from the reference
      due = (anchor == 1) ? 0 : record;
      at_word = 1'b0;
      for (int w = (anchor == 1) ? 0 : record; w < ((anchor == 1) ? record : record + 4); w++)
        if (link_relative[w] - link_relative[(anchor == 1) ? 0 : record] < offset + 0.01) begin
          due = w + 1;
          at_word = link_relative[w] - link_relative[(anchor == 1) ? 0 : record] > offset - 0.01;
        end
      summary = {summary, $sformatf(" %s%0d:%0d", anchor == 1 ? "t" : "e", offset, link_count)};
      if (link_count != due)
        fail($sformatf("reset_link_fall: core reset %0d core periods after the launch of the first word of the %s record, at an edge where out_clk %s: %0d words on the link, expected %0d%s",
                       offset, anchor == 1 ? "track" : "event", at_word ? "falls with a word due" : "rises", link_count,
                       due, at_word ? $sformatf(" (word %0d was due at that edge, and the synthesized netlist sends it whole)", due - 1) : ""));
    end
    $display("reset_link_fall: words on the link after a core reset at each offset from the first word of the track (t) or event (e) record:%s",
             summary);
    for (int t = 0; t < 2; t++) begin
      pace(2);
      send_trigger(t, MODE_EXACT);
    end
    drain("events after the core resets at out_clk edges");
  endtask

  // reset_counts: EVENTS and TRACKS after a core reset cuts an event's records
  // An event of three tracks is cut while the sixth word of its first track record is on the pins,
  // then the sixth word of its second, then the second word of its event record. EVENTS and TRACKS
  // must count only the records whose last word left.
  task automatic test_reset_counts();
    int t;
    int words;
    int first_edge;
    int cut [3];
    int anchor;
    int offset;
    int whole_tracks;
    logic [15:0] events;
    logic [15:0] tracks;
    start_run(100.0);
    start_case("workload");
    t = 0;
    while (t < case_triggers - 1 && segment_tracks[t] < 3)
      t++;
    if (segment_tracks[t] < 3) begin
      fail("reset_counts needs an event with three tracks");
      return;
    end
    words = 12 * segment_tracks[t] + 4;
    cut = '{5, 17, 12 * segment_tracks[t] + 1};
    receiver_watch = 1'b1;
    link_timed_reference(t, "count reference");
    for (int k = 0; k < 4; k++) begin
      spi_write(REG_COUNTER_CLEAR, 16'h0001);

      // the second track record is placed from its own first word, at the second rise of out_valid
      anchor = (k == 1) ? 2 : 1;
      offset = $rtoi(link_relative[cut[k]] - link_relative[(k == 1) ? 12 : 0] + 0.5) + 1;
      if (k < 3)
        link_reset_case(t, anchor, offset, offset, 0.0, first_edge);
      else begin
        link_count = 0;
        link_watch = 1'b1;
        send_trigger(t, MODE_EXACT);
        drain("event after the cuts");
        link_watch = 1'b0;
      end
      whole_tracks = 0;
      for (int r = 0; r < segment_tracks[t]; r++)
        if (link_count >= 12 * (r + 1))
          whole_tracks++;
      spi_read(REG_EVENTS, events);
      spi_read(REG_TRACKS, tracks);
      $display("reset_counts: %0d words on the link, EVENTS %0d, TRACKS %0d", link_count, events, tracks);
      if (k < 2 && link_count != cut[k] + 1)
        fail($sformatf("reset_counts: the core reset aimed inside word %0d left %0d words", cut[k], link_count));
      else if (int'(tracks) != whole_tracks || int'(events) != (link_count == words))
        fail($sformatf("reset_counts: %s: %0d of %0d words left, so %0d track records and %0d event records were sent whole, but TRACKS reads %0d and EVENTS %0d",
                       k < 3 ? $sformatf("core reset aimed at word %0d on the pins", cut[k]) : "no reset", link_count,
                       words, whole_tracks, link_count == words, tracks, events));
    end
  endtask

  // rst_n_link: rst_n falling in eighths of a core period across two out_clk periods of a record
  // rst_n must force no rising edge on out_clk, which stays low to the release and then rises first
  // with out_valid low. out_valid and out_data are low one out_clk period after the fall. An edge
  // that a core edge before the fall launched may still reach the pin within out_clk's delay, so
  // the runs with the layout's delays let one through on out_clk's own schedule.
  bit pins_watch = 1'b0;
  int pins_edges = 0;
  real pins_time [64];
  bit pins_rise [64];
  logic pins_valid [64];
  logic [15:0] pins_data [64];

  always @(out_clk)
    if (pins_watch && pins_edges < 64) begin
      pins_time[pins_edges] = $realtime;
      pins_rise[pins_edges] = (out_clk === 1'b1);
      pins_valid[pins_edges] = out_valid;
      pins_data[pins_edges] = out_data;
      pins_edges++;
    end

  task automatic rst_n_link_case(input int step, output int taken);
    int j;
    int first_after;
    real first_rise;
    real fall;
    real release_time;
    real previous;
    logic clock_at_release;
    logic [15:0] expected;
    string what;
    string problems;
    j = sent_count;
    rx_enable = 1'b0;
    pins_edges = 0;
    problems = "";
    fork
      send_probe(MODE_ABSENT_OK);
      begin
        wait (out_valid === 1'b1);
        pins_watch = 1'b1;
        @(posedge out_clk);
        first_rise = $realtime;
        #(step * core_period / 8.0 + 0.1);
        fall = $realtime;
        cut_open = 1'b1;
        rst_n = 1'b0;
        #(2.0 * core_period);
        if (out_valid !== 1'b0 || out_data !== 16'h0000)
          problems = {problems, $sformatf("; out_valid %b and out_data %04h one out_clk period after the fall",
                                          out_valid, out_data)};
        #(50.0 - 2.0 * core_period);
        if (out_clk !== 1'b0)
          problems = {problems, $sformatf("; out_clk is %b at the end of rst_n", out_clk)};
        release_time = $realtime;
        clock_at_release = out_clk;
        rst_n = 1'b1;
        for (int k = 0; k < 200 && out_clk === clock_at_release; k++)
          #(core_period / 10.0);
        #(2.0 * core_period);
        pins_watch = 1'b0;
      end
    join
    what = $sformatf("rst_n falling %0.2f ns after the rising edge of out_clk of the first word", fall - first_rise);

    taken = 0;
    previous = -1.0;
    first_after = -1;
    for (int e = 0; e < pins_edges; e++) begin
      if (pins_time[e] >= release_time && first_after < 0) begin
        first_after = e;
        if (!pins_rise[e])
          problems = {problems, "; the first edge of out_clk after the release is a falling one"};
        else if (pins_valid[e] !== 1'b0)
          problems = {problems, $sformatf("; out_valid is %b at the first rising edge of out_clk after the release",
                                          pins_valid[e])};
      end
      if (!pins_rise[e])
        continue;
      if (pins_time[e] > fall && pins_time[e] < release_time
          && !(pins_time[e] < fall + link_lag_ns && previous >= 0.0
               && pins_time[e] - previous > 2.0 * core_period - 0.05
               && pins_time[e] - previous < 2.0 * core_period + 0.05))
        problems = {problems, $sformatf("; out_clk rose %0.3f ns after the fall", pins_time[e] - fall)};
      if (pins_valid[e] !== 1'b0 && pins_valid[e] !== 1'b1)
        problems = {problems, $sformatf("; out_valid is %b at a rising edge of out_clk", pins_valid[e])};
      else if (pins_valid[e] === 1'b1) begin
        expected = (taken == 0) ? {probe_record[0][15:8], 8'(sent_number[j])} : probe_record[taken < 4 ? taken : 3];
        if (taken >= 4 || pins_data[e] !== expected)
          problems = {problems, $sformatf("; word %0d taken %0.3f ns after the fall is %04h, expected %s", taken,
                                          pins_time[e] - fall, pins_data[e],
                                          taken >= 4 ? "none" : $sformatf("%04h", expected))};
        taken++;
      end
      previous = pins_time[e];
    end
    if (first_after < 0)
      problems = {problems, "; out_clk did not toggle after the release"};
    if (problems != "")
      fail({what, problems});

    forget_after_rst_n();
    rx_next = sent_count;
    rx_enable = 1'b1;
    wait_link_released("rst_n on the link");
    send_probe(MODE_EXACT);
    drain("probe after rst_n on the link");
  endtask

  task automatic test_rst_n_link();
    int taken;
    string summary;
    start_run(100.0);
    receiver_watch = 1'b1;
    make_bench_hits(4);
    send_probe(MODE_EXACT);
    drain("reference probe");
    summary = "";
    for (int step = 0; step < 32; step++) begin
      rst_n_link_case(step, taken);
      summary = {summary, $sformatf(" %0d", taken)};
    end
    $display("rst_n over the link, words taken before the fall at each eighth of a core period:%s", summary);
  endtask

  // counters_cut and reset_link_edge: a core reset started at one core edge of a record on the link
  // The edge is counted in core cycles from the launch of the event's first word. The reset starts at
  // the third rising edge of core_clk after spi_cs_n rises, and the level of out_clk at the pin just
  // before that edge gives its phase: high for an edge at which out_clk falls.
  real cut_edge = 0.0;
  logic cut_clock_before = 1'bx;

  task automatic link_cut_case(input int t, input int offset, output int number);
    int j;
    int first_edge;
    int last;
    string what;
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
        wait (link_first >= 0.0);
        first_edge = int'($ceil((link_first - 0.01) / core_period - 0.5));
        cs_release_at = core_period * (first_edge + offset - 2.0);
        @(posedge spi_cs_n);
        cut_edge = core_period * ($floor($realtime / core_period - 0.5) + 3.5);
        #(cut_edge + link_lag_ns - core_period / 4.0 - $realtime);
        cut_clock_before = out_clk;
      end
    join
    number = sent_number[j];
    what = $sformatf("core reset at %0.1f ns on the link", cut_edge);
    repeat (8) @(posedge core_clk);
    last = link_count;
    wait_link_released(what);
    link_watch = 1'b0;
    rx_enable = 1'b1;
    close_cut();
    rx_next = sent_count;
    if (link_count != last)
      fail($sformatf("%s: %0d words after the reset", what, link_count - last));
  endtask

  // whole event run with the link watched, for the launch times of its words
  task automatic link_reference(input int t, input string what);
    int j;
    link_count = 0;
    link_first = -1.0;
    link_record_first = -1.0;
    link_watch = 1'b1;
    j = sent_count;
    send_trigger(t, MODE_EXACT);
    drain(what);
    link_watch = 1'b0;
    check_link_words(t, sent_number[j], 12 * segment_tracks[t] + 4, what);
  endtask

  task automatic expect_record_counts(input string what, input int events, input int tracks);
    logic [15:0] events_read;
    logic [15:0] tracks_read;
    spi_read(REG_EVENTS, events_read);
    spi_read(REG_TRACKS, tracks_read);
    if (events_read !== 16'(events) || tracks_read !== 16'(tracks))
      fail($sformatf("%s: EVENTS reads %0d and TRACKS %0d, but %0d event and %0d track records left the pins whole",
                     what, events_read, tracks_read, events, tracks));
  endtask

  // counters_cut: EVENTS and TRACKS against the records that leave the pins whole
  // The core reset starts at the rising edge of out_clk inside the sixth word of the event's first
  // track record, so no record of the event is sent whole.
  localparam int CUT_TRIGGER = 3;
  localparam int CUT_WORD = 5;

  task automatic test_counters_cut();
    int words;
    int offset;
    int number;
    int tracks_whole;
    int events_whole;
    string what;
    start_run(100.0);
    start_case("workload");
    receiver_watch = 1'b1;
    if (segment_tracks[CUT_TRIGGER] < 3) begin
      fail("counters_cut needs an event with three tracks or more");
      return;
    end
    words = 12 * segment_tracks[CUT_TRIGGER] + 4;

    // without a reset
    link_reference(CUT_TRIGGER, "counters without a reset");
    expect_record_counts("counters without a reset", events_received, tracks_received);
    if (events_received != 1 || tracks_received != segment_tracks[CUT_TRIGGER])
      fail($sformatf("counters without a reset: %0d event and %0d track records received, expected 1 and %0d",
                     events_received, tracks_received, segment_tracks[CUT_TRIGGER]));
    offset = int'((link_launch[CUT_WORD] - link_launch[0]) / core_period) + 1;

    // core reset inside the sixth word
    spi_write(REG_COUNTER_CLEAR, 16'h0001);
    clear_tallies();
    link_cut_case(CUT_TRIGGER, offset, number);
    what = $sformatf("counters_cut, core reset at %0.1f ns", cut_edge);
    if (link_count != CUT_WORD + 1 || cut_clock_before !== 1'b0
        || link_launch[link_count - 1] < cut_edge - core_period - 0.01
        || link_launch[link_count - 1] > cut_edge - core_period + 0.01) begin
      fail($sformatf("%s: the reset did not start inside word %0d of the first track record (%0d words left, out_clk %b before the reset)",
                     what, CUT_WORD, link_count, cut_clock_before));
      return;
    end
    check_link_words(CUT_TRIGGER, number, CUT_WORD + 1, what);
    tracks_whole = ((link_count < words - 4) ? link_count : words - 4) / 12;
    events_whole = (link_count == words) ? 1 : 0;
    $display("%s: %0d words left, %0d track and %0d event records whole", what, link_count, tracks_whole,
             events_whole);
    expect_record_counts(what, events_whole, tracks_whole);

    // the counts go on after the reset
    send_trigger(CUT_TRIGGER, MODE_EXACT);
    drain("event after the cut");
    expect_record_counts("counters_cut, event after the cut", events_whole + events_received,
                         tracks_whole + tracks_received);
  endtask

  // reset_link_edge: a core reset started at each core edge over words 2 to 5 of a track record
  // A word due at a falling edge of out_clk at which the reset starts is sent whole and is the last.
  // At a rising edge, the word on the pins is the last.
  localparam int EDGE_FIRST_WORD = 2;
  localparam int EDGE_LAST_WORD = 5;

  task automatic test_reset_link_edge();
    int first_offset;
    int number;
    int due_word;
    int falling_count;
    int rising_count;
    bit falling;
    real due;
    string phase;
    string outcome;
    string what;
    string summary;
    start_run(100.0);
    start_case("resets");
    receiver_watch = 1'b1;
    if (segment_tracks[0] != 1) begin
      fail("reset_link_edge needs an event with one track");
      return;
    end

    // words queued one per out_clk period
    link_reference(0, "link reference");
    for (int w = 1; w <= EDGE_LAST_WORD + 1; w++)
      if (link_launch[w] - link_launch[0] > 2.0 * core_period * w + 0.01) begin
        fail($sformatf("reset_link_edge: word %0d of the reference left %0.1f ns after the first, so the words are not queued",
                       w, link_launch[w] - link_launch[0]));
        return;
      end
    first_offset = 3;
    while ((first_offset - 2.5) * core_period < link_first_seen - link_launch[0] + 0.01)
      first_offset++;
    if (first_offset > 2 * EDGE_FIRST_WORD)
      fail($sformatf("reset_link_edge: the first word is seen %0.3f ns after its launch, too late to place a reset at word %0d",
                     link_first_seen - link_launch[0], EDGE_FIRST_WORD));

    summary = "";
    falling_count = 0;
    rising_count = 0;
    for (int offset = 2 * EDGE_FIRST_WORD; offset < 2 * EDGE_LAST_WORD + 2; offset++) begin
      link_cut_case(0, offset, number);
      falling = (cut_clock_before === 1'b1);
      due = falling ? cut_edge : cut_edge - core_period;
      due_word = int'((due - link_launch[0]) / (2.0 * core_period));
      phase = falling ? "falling" : "rising";
      outcome = falling ? "due at that edge, sent whole" : "on the pins at that edge";
      what = $sformatf("core reset at %0.1f ns, %0d cycles after the first word, a %s edge of out_clk", cut_edge,
                       offset, phase);
      summary = {summary, $sformatf(" %0d%s:%0d", offset, phase.substr(0, 0), link_count)};
      if (cut_clock_before !== 1'b0 && cut_clock_before !== 1'b1) begin
        fail($sformatf("%s: out_clk is %b before the reset's edge", what, cut_clock_before));
        continue;
      end
      if (falling)
        falling_count++;
      else
        rising_count++;
      if (link_count == 0)
        fail($sformatf("%s: no word left, expected words 0 to %0d", what, due_word));
      else if (link_count != due_word + 1 || link_launch[link_count - 1] < due - 0.01
               || link_launch[link_count - 1] > due + 0.01)
        fail($sformatf("%s: %0d words left, the last launched %0.1f ns before the reset's edge; expected word %0d, %s, to be the last",
                       what, link_count, cut_edge - link_launch[link_count - 1], due_word, outcome));
      check_link_words(0, number, link_count, what);
    end
    $display("core reset by core edge after the first word (f falling, r rising out_clk): words left%s", summary);
    if (falling_count == 0 || rising_count == 0)
      fail($sformatf("reset_link_edge: %0d starts at falling and %0d at rising edges of out_clk", falling_count,
                     rising_count));

    for (int t = 0; t < 2; t++) begin
      pace(2);
      send_trigger(t, MODE_EXACT);
    end
    drain("events after the core resets at each edge");
  endtask

  // frame_numbers and window_numbers: frame and window numbers with 16 triggers waiting
  // A long event of eight lines keeps the engines busy for about 140 us while frames or windows
  // alone queue behind it, so the head of the queue falls 8 to 16 numbers behind the receivers.
  // Every trigger must give its record in trigger order, each frame with its own hits or none and
  // each window with its own t0 or no_t0 with t0 0. A trigger that closed while 16 waited may give
  // the record of a trigger not kept instead. The link is read here, not by rx_event.
  localparam int NUMBERS_RECORDS = 64;
  localparam int NUMBERS_EXACT = 0;
  localparam int NUMBERS_OWN_OR_NONE = 1;
  localparam int NUMBERS_NONE = 2;
  localparam int NUMBERS_NONE_LOST = 3;
  localparam int NUMBERS_WINDOW = 4;
  localparam int NUMBERS_FRAME_EDGES = 31;
  localparam int NUMBERS_WINDOW_GAP = 13;
  localparam int NUMBERS_SMALL_FRAMES = 16;
  localparam int NUMBERS_FIRST_WINDOW = 18;
  localparam int NUMBERS_WINDOWS = 24;
  localparam int NUMBERS_LATER_WINDOWS = 8;
  localparam real NUMBERS_LIMIT_US = 250.0;
  localparam real NUMBERS_BURST_PAUSE_US = 300.0;
  localparam real NUMBERS_WINDOW_PAUSE_US = 100.0;
  localparam logic [15:0] NUMBERS_IDLE = 16'h003C;
  localparam int NUMBERS_NO_FRAME = 10;

  bit numbers_watch = 1'b0;
  int numbers_sent = 0;
  int numbers_received = 0;
  int numbers_checked = 0;
  int numbers_tracks = 0;
  int numbers_trigger [NUMBERS_RECORDS];
  int numbers_check [NUMBERS_RECORDS];
  string numbers_label [NUMBERS_RECORDS];
  logic [15:0] numbers_words [NUMBERS_RECORDS][100];
  int numbers_length [NUMBERS_RECORDS];
  real numbers_time [NUMBERS_RECORDS];
  logic [15:0] numbers_pending [100];
  int numbers_pending_count = 0;
  int numbers_left = 0;
  bit numbers_event_word = 1'b0;

  // records on the link
  always @(posedge out_clk)
    if (numbers_watch && out_valid === 1'b1) begin
      if (numbers_left == 0) begin
        numbers_event_word = (out_data[15:14] != 2'b01);
        numbers_left = numbers_event_word ? 4 : 12;
        if (!numbers_event_word)
          numbers_tracks++;
      end
      if (numbers_pending_count < 100)
        numbers_pending[numbers_pending_count] = out_data;
      numbers_pending_count++;
      numbers_left--;
      if (numbers_left == 0 && numbers_event_word) begin
        if (numbers_received < NUMBERS_RECORDS) begin
          numbers_words[numbers_received] = numbers_pending;
          numbers_length[numbers_received] = numbers_pending_count;
          numbers_time[numbers_received] = $realtime;
        end
        numbers_received++;
        numbers_pending_count = 0;
      end
    end

  task automatic numbers_start(input string name);
    lead_extra = 0;
    trail_extra = 0;
    cam_period = 10.0;
    pmt_period = 20.0;
    start_case(name);
    rx_enable = 1'b0;
    numbers_sent = 0;
    numbers_received = 0;
    numbers_checked = 0;
    numbers_tracks = 0;
    numbers_pending_count = 0;
    numbers_left = 0;
    numbers_watch = 1'b1;
  endtask

  task automatic numbers_add(input int t, input int check, input string label);
    if (numbers_sent >= NUMBERS_RECORDS) begin
      fail("too many triggers for the number tests");
      finish_run();
    end
    numbers_trigger[numbers_sent] = t;
    numbers_check[numbers_sent] = check;
    numbers_label[numbers_sent] = label;
    numbers_sent++;
  endtask

  // frames alone 310 ns apart from rise to rise, the first as soon as the frame before has ended
  // cam_clk runs from the frame before, else starts, and stops after the last frame's four trailing
  // edges
  task automatic numbers_frames(input int first, input int count, input int check, input int label_first);
    int hits;
    int gap;
    gap = NUMBERS_FRAME_EDGES - 6;
    for (int k = 0; k < count; k++) begin
      hits = int'(trigger_word[first + k][15:0]);
      numbers_add(first + k, check, $sformatf("frame %0d", label_first + k));
      bench_unpaired++;
      if (!cam_run) begin
        cam_run = 1'b1;
        gap = 4;
      end
      repeat (gap) @(posedge cam_clk);
      cam_change_wait();
      clocks_stop = (k == count - 1);
      camera_words(trigger_hit_base[first + k], hits);
      gap = NUMBERS_FRAME_EDGES - 3 * hits;
    end
    clocks_stop = 1'b1;
    last_end = $realtime;
  endtask

  // windows alone with pmt_frame low for 260 ns between them, then pmt_clk stops
  task automatic numbers_windows(input int first, input int count, input int label_first);
    int gap;
    gap = NUMBERS_WINDOW_GAP;
    for (int k = 0; k < count; k++) begin
      numbers_add(first + k, NUMBERS_WINDOW, $sformatf("window %0d", label_first + k));
      bench_unpaired++;
      if (!pmt_run) begin
        pmt_run = 1'b1;
        gap = 4;
      end
      repeat (gap) @(posedge pmt_clk);
      pmt_change_wait(1'b0);
      clocks_stop = (k == count - 1);
      pmt_samples(trigger_sample_base[first + k]);
      gap = NUMBERS_WINDOW_GAP;
    end
    clocks_stop = 1'b1;
    last_end = $realtime;
  endtask

  // a long event of the case, paired
  task automatic numbers_event(input int t, input bit clocks_on);
    numbers_add(t, NUMBERS_EXACT, $sformatf("long event %0d", t));
    clocks_stop = !clocks_on;
    drive_trigger(1'b1, trigger_hit_base[t], int'(trigger_word[t][15:0]), 1'b1, trigger_sample_base[t]);
    clocks_stop = 1'b1;
  endtask

  function automatic string numbers_text(input int k);
    logic [15:0] word [4];
    for (int w = 0; w < 4; w++)
      word[w] = numbers_words[k][numbers_length[k] - 4 + w];
    return $sformatf("[event %0d flags %02h t0 %0d hits %0d tracks %0d]", word[0][7:0], word[0][13:8], word[1][12:0],
                     word[2][15:6], word[2][3:0]);
  endfunction

  function automatic bit numbers_same(input int k, input int t, input int number);
    if (numbers_length[k] != 12 * segment_tracks[t] + 4)
      return 1'b0;
    for (int w = 0; w < numbers_length[k]; w++)
      if (numbers_words[k][w] !== stream_word(t, number, w))
        return 1'b0;
    return 1'b1;
  endfunction

  // the trigger sent whose words the record holds, with its own number
  function automatic string numbers_owner(input int k);
    for (int j = 0; j < numbers_sent; j++)
      if (numbers_trigger[j] != numbers_trigger[k] && numbers_same(k, numbers_trigger[j], k % 256))
        return $sformatf(", the words of %s", numbers_label[j]);
    return "";
  endfunction

  // an empty record of trigger k, flags as given beside the event number
  function automatic bit numbers_empty(input int k, input logic [15:0] flags, input logic [15:0] t0);
    logic [15:0] head;
    head = 16'h8000 | flags | 16'(k % 256);
    return numbers_length[k] == 4 && numbers_words[k][0] === head && numbers_words[k][1] === t0
           && numbers_words[k][2] === 16'h0000 && numbers_words[k][3] === 16'h0000;
  endfunction

  function automatic string numbers_verdict(input int k);
    int t;
    int base;
    logic [15:0] no_window;
    logic [15:0] lost;
    logic [15:0] no_t0;
    logic [15:0] not_kept;
    t = numbers_trigger[k];
    base = segment_start[t] + 12 * segment_tracks[t];
    no_window = 16'h0001 << FLAG_NO_WINDOW;
    lost = 16'h0001 << FLAG_END_LOST;
    no_t0 = 16'h0001 << FLAG_NO_T0;
    not_kept = no_window | (16'h0001 << NUMBERS_NO_FRAME);
    case (numbers_check[k])
      NUMBERS_EXACT:
        if (numbers_same(k, t, k % 256))
          return "";
      NUMBERS_OWN_OR_NONE:
        if (numbers_same(k, t, k % 256) || numbers_empty(k, no_window, 16'h0000)
            || numbers_empty(k, no_window | lost, 16'h0000) || numbers_empty(k, not_kept, 16'h0000))
          return "";
      NUMBERS_NONE:
        if (numbers_empty(k, no_window, 16'h0000))
          return "";
      NUMBERS_NONE_LOST:
        if (numbers_empty(k, no_window | lost, 16'h0000))
          return "";
      default:
        if (numbers_same(k, t, k % 256) || numbers_empty(k, (expected_word[base] & 16'h3F00) | no_t0, 16'h0000)
            || numbers_empty(k, not_kept, 16'h0000))
          return "";
    endcase
    case (numbers_check[k])
      NUMBERS_EXACT: return $sformatf("expected its own %0d hits, %0d tracks and t0 %0d", expected_hits(t),
                                      segment_tracks[t], expected_word[base + 1]);
      NUMBERS_OWN_OR_NONE: return $sformatf("expected its own %0d hits and %0d tracks, or no hits", expected_hits(t),
                                            segment_tracks[t]);
      NUMBERS_NONE: return "expected no hits, flags no_window";
      NUMBERS_NONE_LOST: return "expected no hits, flags no_window and end_lost";
      default: return $sformatf("expected flags no_frame and its own t0 %0d, no_t0 with t0 0, or the record of a trigger not kept",
                                expected_word[base + 1]);
    endcase
  endfunction

  // the records of every trigger sent within limit_us, in order and each as its check allows
  task automatic numbers_await(input real limit_us, input string what);
    real start;
    logic [15:0] status;
    string why;
    string missing;
    string received;
    int wrong;
    int last;
    start = $realtime;
    while (numbers_received < numbers_sent && $realtime - start < limit_us * 1000.0)
      @(posedge core_clk);
    repeat (300) @(posedge core_clk);

    wrong = 0;
    last = (numbers_received < numbers_sent) ? numbers_received : numbers_sent;
    received = "";
    for (int k = numbers_checked; k < last; k++) begin
      received = {received, " ", numbers_text(k)};
      why = numbers_verdict(k);
      if (why != "") begin
        wrong++;
        if (wrong == 1)
          fail($sformatf("%s: record %0d of %0d, of %s (case trigger %0d), is %s: %s%s", what, k,
                         numbers_sent, numbers_label[k], numbers_trigger[k], numbers_text(k), why, numbers_owner(k)));
      end
    end
    $display("%s: records%s", what, received);
    if (last > 0)
      $display("%s: the last record left %0.1f us after the last trigger ended", what,
               (numbers_time[last - 1] - last_end) / 1000.0);
    if (wrong > 1)
      fail($sformatf("%s: %0d records in all are wrong", what, wrong));
    numbers_checked = last;

    spi_read(REG_STATUS, status);
    if (numbers_received < numbers_sent) begin
      missing = "";
      for (int k = numbers_received; k < numbers_sent; k++)
        missing = {missing, " ", numbers_label[k]};
      fail($sformatf("%s: %0d of %0d triggers gave no record %0.0f us after the last was sent (%s), STATUS %04h",
                     what, numbers_sent - numbers_received, numbers_sent, limit_us, missing.substr(1, missing.len() - 1),
                     status));
    end else if (numbers_received > numbers_sent)
      fail($sformatf("%s: %0d records for %0d triggers", what, numbers_received, numbers_sent));
    else if (status !== NUMBERS_IDLE)
      fail($sformatf("%s: STATUS reads %04h after the last record, expected %04h", what, status, NUMBERS_IDLE));
  endtask

  // counters against the records received
  // HITS_DROPPED is left out, because the drops of frames whose end marks were lost reach it only
  // with a later end mark, and cam_clk stays stopped.
  task automatic numbers_counters(input string what);
    spi_expect(REG_EVENTS, 16'(numbers_received), 16'hFFFF, {what, " EVENTS"});
    spi_expect(REG_TRACKS, 16'(numbers_tracks), 16'hFFFF, {what, " TRACKS"});
    spi_expect(REG_HITS_TRUNCATED, 16'h0000, 16'hFFFF, {what, " HITS_TRUNCATED"});
    spi_expect(REG_PARTIAL_HITS, 16'h0000, 16'hFFFF, {what, " PARTIAL_HITS"});
    spi_expect(REG_UNPAIRED, 16'(bench_unpaired), 16'hFFFF, {what, " UNPAIRED"});
  endtask

  task automatic numbers_until(input real moment);
    if ($realtime < moment)
      #(moment - $realtime);
  endtask

  task automatic numbers_stop();
    numbers_watch = 1'b0;
    close_cut();
    rx_enable = 1'b1;
  endtask

  // a long event and 16 frames alone of 2 hits behind it, cam_clk stopped after them (PEAK_THRESHOLD
  // 8): frames 1 to 6 keep their hits, frame 7 has its hits dropped but its end mark stored, and
  // frames 8 to 16 lose both. Then the same with PEAK_THRESHOLD 2, so that each frame makes a track,
  // and 300 us later 16 frames of 3 hits, whose numbers run 16 on from the first ones.
  task automatic test_frame_numbers();
    string what;
    start_run(100.0);
    for (int variant = 0; variant < 2; variant++) begin
      if (variant > 0)
        chip_reset(100.0);
      numbers_start(variant == 0 ? "queue_numbers" : "queue_tracks");
      what = (variant == 0) ? "frames behind a long event" : "frames with tracks behind a long event";

      // cam_clk runs on into the frames
      numbers_event(0, 1'b1);
      pmt_run = 1'b0;
      numbers_frames(variant == 0 ? 2 : 1, NUMBERS_SMALL_FRAMES, NUMBERS_OWN_OR_NONE, 1);
      if (variant == 0)
        for (int k = 1; k <= NUMBERS_SMALL_FRAMES; k++)
          numbers_check[k] = (k < 7) ? NUMBERS_EXACT : (k == 7) ? NUMBERS_NONE : NUMBERS_NONE_LOST;

      // frames 17 to 32
      if (variant > 0) begin
        numbers_until(last_rise + NUMBERS_BURST_PAUSE_US * 1000.0);
        numbers_frames(1 + NUMBERS_SMALL_FRAMES, NUMBERS_SMALL_FRAMES, NUMBERS_OWN_OR_NONE, 1 + NUMBERS_SMALL_FRAMES);
      end
      numbers_await(NUMBERS_LIMIT_US, what);
      numbers_counters(what);
      numbers_stop();
    end
  endtask

  // two long events, 24 windows alone back to back, then pmt_clk stops (PEAK_THRESHOLD 8), and
  // 100 us later 8 more windows alone, whose numbers run 16 on from windows 9 to 16
  task automatic test_window_numbers();
    real pause_start;
    start_run(100.0);
    numbers_start("queue_numbers");
    numbers_event(0, 1'b0);
    numbers_event(1, 1'b0);
    numbers_windows(NUMBERS_FIRST_WINDOW, NUMBERS_WINDOWS, 1);
    pause_start = $realtime;
    numbers_await(NUMBERS_WINDOW_PAUSE_US - 10.0, "windows behind two long events");

    // windows 25 to 32
    numbers_until(pause_start + NUMBERS_WINDOW_PAUSE_US * 1000.0);
    numbers_windows(NUMBERS_FIRST_WINDOW + NUMBERS_WINDOWS, NUMBERS_LATER_WINDOWS, 1 + NUMBERS_WINDOWS);
    numbers_await(NUMBERS_LIMIT_US, "later windows behind two long events");
    numbers_counters("windows behind two long events");
    numbers_stop();
  endtask

  // lost_count and partial_count: frames with no hits behind long events
  // Each frame holds cam_frame high for two edges. A trigger that closes while 16 wait gives the
  // record that stands in its place (no_frame and no_window, no hits, t0 0), else its own.
  localparam int MODE_IN_PLACE = 6;
  localparam int LOST_LONG = 0;
  localparam int LOST_FRAME = 2;
  localparam int LOST_FRAMES = 1400;
  localparam int PARTIAL_LONG = 0;
  localparam int PARTIAL_SHORT = 1;
  localparam int PARTIAL_FRAME = 2;
  localparam int PARTIAL_LATER = 3;
  localparam int PARTIAL_FRAMES = 24;
  localparam real FLOOD_LIMIT_US = 250.0;

  // the record in place of the trigger, or the frame's own
  function automatic bit event_in_place(input int j, output string why);
    int base;
    logic [15:0] own;
    if (rx_track_count == 0 && rx_record[0] == {8'h86, 8'(sent_number[j])} && rx_record[1] == 16'h0000
        && rx_record[2] == 16'h0000 && rx_record[3] == 16'h0000)
      return 1'b1;

    // its own record, whose end mark may have been lost
    base = segment_start[sent_trigger[j]] + 12 * segment_tracks[sent_trigger[j]];
    own = {expected_word[base][15:8], 8'(sent_number[j])};
    if (rx_track_count == segment_tracks[sent_trigger[j]] && (rx_record[0] & ~16'h1000) == own
        && rx_record[1] == expected_word[base + 1] && rx_record[2] == expected_word[base + 2]
        && rx_record[3] == expected_word[base + 3])
      return 1'b1;
    why = $sformatf("%0d track records, neither its own record %04h %04h %04h %04h (end_lost free) nor the one in its place %04h 0000 0000 0000",
                    rx_track_count, own, expected_word[base + 1], expected_word[base + 2], expected_word[base + 3],
                    {8'h86, 8'(sent_number[j])});
    return 1'b0;
  endfunction

  // a frame with no hits, rising after low_edges edges with cam_frame low
  // cam_frame rises and falls at the same delay after its edge, so that it is high for exactly 20 ns.
  task automatic bare_frame(input int low_edges);
    real skew;
    skew = cam_skew();
    repeat (low_edges) @(posedge cam_clk);
    if (cam_late_ns > 0.0)
      cam_change_wait();
    else
      #(skew);
    cam_frame = 1'b1;
    cam_data = 16'h0000;
    last_rise = $realtime;
    @(posedge cam_clk);
    cam_change_wait();
    cam_data = 16'h0000;
    @(posedge cam_clk);
    if (cam_late_ns > 0.0)
      cam_change_wait();
    else
      #(skew);
    cam_frame = 1'b0;
    cam_data = 16'($urandom);
    bench_partial++;
    bench_unpaired++;
  endtask

  // the records of entries first to last within FLOOD_LIMIT_US of now, else a failure that names the
  // first of those missing
  task automatic await_flood(input int first, input int last, input string what);
    real start;
    logic [15:0] status;
    string missing;
    int absent;
    int in_place;
    start = $realtime;
    while (!settled(last) && $realtime - start < FLOOD_LIMIT_US * 1000.0)
      @(posedge core_clk);
    wait_quiet(300);
    missing = "";
    absent = 0;
    in_place = 0;
    for (int j = first; j <= last; j++)
      if (!sent_received[j]) begin
        if (absent < 8)
          missing = {missing, $sformatf(" %0d", j - first)};
        absent++;
        if (j >= rx_next)
          sent_late[j] = 1'b1;
      end else if (received_flags[j][2:1] == 2'b11)
        in_place++;
    $display("%s: %0d records for %0d triggers, %0d of them in place of a trigger", what, last - first + 1 - absent,
             last - first + 1, in_place);
    if (absent > 0) begin
      spi_read(REG_STATUS, status);
      fail($sformatf("%s: %0d of %0d triggers gave no record %0.0f us after the last was sent (triggers%s%s), STATUS %04h",
                     what, absent, last - first + 1, FLOOD_LIMIT_US, missing, absent > 8 ? " and more" : "", status));
    end
  endtask

  // lost_count: 1,400 frames behind two long events at PEAK_THRESHOLD 1
  // Both halves of the event store hold an event of 512 hits on eight lines (about 130 us each in
  // the engines), and a frame follows every 230 ns from the end of the second one's frame.
  // Every trigger must give its record in trigger order, those the queue could not hold in place.
  task automatic test_lost_count();
    int first;
    real flood_start;
    logic [15:0] status;
    logic [15:0] partial;
    string what;
    what = "lost count";
    start_run(100.0);
    start_case("lost_count");
    first = sent_count;
    clocks_stop = 1'b0;
    for (int t = LOST_LONG; t < LOST_LONG + 2; t++)
      send_trigger(t, MODE_EXACT);

    flood_start = $realtime;
    for (int k = 0; k < LOST_FRAMES; k++) begin
      add_sent(LOST_FRAME, MODE_IN_PLACE, 0);
      bare_frame(21);
    end
    repeat (4) @(posedge cam_clk);
    cam_run = 1'b0;
    pmt_run = 1'b0;
    clocks_stop = 1'b1;
    last_end = $realtime;
    await_flood(first, sent_count - 1, what);
    $display("%s: frames from %0.1f to %0.1f us, the long events' records at %0.1f and %0.1f us, the first frame's at %0.1f us",
             what, flood_start / 1000.0, last_rise / 1000.0, event_last_time[first] / 1000.0,
             event_last_time[first + 1] / 1000.0, event_last_time[first + 2] / 1000.0);

    spi_expect(REG_EVENTS, 16'(sent_count - first), 16'hFFFF, {what, " EVENTS against triggers"});
    spi_expect(REG_UNPAIRED, 16'(LOST_FRAMES), 16'hFFFF, {what, " UNPAIRED"});
    spi_expect(REG_TRACKS, 16'(tracks_received), 16'hFFFF, {what, " TRACKS"});
    spi_expect(REG_HITS_DROPPED, 16'h0000, 16'hFFFF, {what, " HITS_DROPPED"});
    spi_expect(REG_HITS_TRUNCATED, 16'h0000, 16'hFFFF, {what, " HITS_TRUNCATED"});
    spi_read(REG_PARTIAL_HITS, partial);
    spi_read(REG_STATUS, status);
    $display("%s: EVENTS %0d, PARTIAL_HITS %0d, STATUS %04h", what, events_received, partial, status);
    if (status != 16'h003C)
      fail($sformatf("%s: STATUS %04h after the last record, expected 003c", what, status));
  endtask

  // partial_count: 24 frames with no hits behind a long event and a short one, PEAK_THRESHOLD 8
  // The frames rise 310 ns apart, so the end marks of those after the 16th find the hit FIFO full,
  // and cam_clk stops after the last one's four trailing edges. PARTIAL_HITS must count all 24
  // before any later end mark, and no more after a later paired event.
  task automatic test_partial_count();
    int first;
    logic [15:0] status;
    string what;
    what = "partial count";
    start_run(100.0);
    start_case("partial_count");
    first = sent_count;
    send_trigger(PARTIAL_LONG, MODE_EXACT);
    send_trigger(PARTIAL_SHORT, MODE_EXACT);

    while ($realtime < last_end + 300.0)
      #10.0;
    cam_run = 1'b1;
    repeat (4) @(posedge cam_clk);
    for (int k = 0; k < PARTIAL_FRAMES; k++) begin
      add_sent(PARTIAL_FRAME, MODE_IN_PLACE, 0);
      bare_frame(k == 0 ? 0 : 29);
    end
    repeat (4) @(posedge cam_clk);
    cam_run = 1'b0;
    last_end = $realtime;
    await_flood(first, sent_count - 1, what);
    spi_expect(REG_PARTIAL_HITS, 16'(bench_partial), 16'hFFFF, {what, " PARTIAL_HITS with cam_clk stopped"});
    spi_read(REG_STATUS, status);
    if (status != 16'h003C)
      fail($sformatf("%s: STATUS %04h after the last record, expected 003c", what, status));

    // a later paired event
    send_trigger(PARTIAL_LATER, MODE_EXACT);
    drain(what);
    check_counters({what, " after a later event"}, 0);
  endtask

  // idle_frame_marks and idle_t0_places: a paired event at an idle chip behind triggers kept in place
  // Once the last trigger kept in place has given its record, nothing of its frame or window in the
  // hit FIFO or the t0 places may cost the next event its hits or its t0.
  localparam int IDLE_MARKS_EVENT = 0;
  localparam int IDLE_MARKS_LATER = 1;
  localparam int IDLE_T0_LONG = 0;
  localparam int IDLE_T0_FRAME = 2;
  localparam int IDLE_T0_WINDOW = 3;
  localparam int IDLE_T0_EVENT = 11;
  localparam int IDLE_T0_FRAMES = 16;
  localparam int IDLE_T0_WINDOWS = 8;
  localparam int IDLE_WINDOW_GAP = 11;
  localparam real IDLE_WAIT_US = 20.0;

  // 20 us after the last record with cam_clk and pmt_clk running, then STATUS
  task automatic idle_wait(input string what);
    logic [15:0] status;
    cam_run = 1'b1;
    pmt_run = 1'b1;
    clocks_stop = 1'b0;
    while ($realtime < last_output + IDLE_WAIT_US * 1000.0)
      @(posedge core_clk);
    spi_read(REG_STATUS, status);
    if (status != 16'h003C)
      fail($sformatf("%s: STATUS %04h %0.0f us after the last record, expected 003c", what, status, IDLE_WAIT_US));
  endtask

  task automatic idle_clocks_stop();
    repeat (4) @(posedge cam_clk);
    cam_run = 1'b0;
    pmt_run = 1'b0;
    clocks_stop = 1'b1;
  endtask

  // idle_frame_marks: the flood of lost_count (PEAK_THRESHOLD 1), then a paired event of 6 hits on a
  // line and a later event, which must keep every hit
  // A run that names lost_count just before this test goes on from its flood, else the flood is
  // made here. lost_count stops both clocks after the flood, so they start again before the wait.
  task automatic test_idle_frame_marks();
    string what;
    what = "frame marks at an idle chip";
    if (case_name != "lost_count")
      test_lost_count();
    idle_wait(what);
    spi_expect(REG_EVENTS, 16'(events_received), 16'hFFFF, {what, " EVENTS"});
    spi_expect(REG_UNPAIRED, 16'(LOST_FRAMES), 16'hFFFF, {what, " UNPAIRED"});
    spi_expect(REG_PARTIAL_HITS, 16'(LOST_FRAMES), 16'hFFFF, {what, " PARTIAL_HITS"});

    // the case has lost_count's configuration, and the counters run on from the flood
    load_case("idle_frame_marks");
    send_trigger(IDLE_MARKS_EVENT, MODE_EXACT);
    send_trigger(IDLE_MARKS_LATER, MODE_EXACT);
    drain(what);
    check_counters(what, 0);
    idle_clocks_stop();
  endtask

  // idle_t0_places: two long events at PEAK_THRESHOLD 8, 16 frames alone with no hits while the first
  // is in the engines, then 8 windows alone, which close while 16 wait and give their records in
  // place. 20 us after the last record, a paired event of 400 hits, whose window ends before its
  // frame, must carry its own t0.
  task automatic test_idle_t0_places();
    int first;
    int in_place;
    string what;
    what = "t0 places at an idle chip";
    start_run(100.0);
    start_case("idle_t0_places");
    first = sent_count;
    clocks_stop = 1'b0;
    for (int t = IDLE_T0_LONG; t < IDLE_T0_LONG + 2; t++)
      send_trigger(t, MODE_EXACT);

    for (int k = 0; k < IDLE_T0_FRAMES; k++) begin
      add_sent(IDLE_T0_FRAME, MODE_EXACT, 0);
      bare_frame(21);
    end

    // windows alone with pmt_frame low for about 220 ns between them
    while ($realtime < last_rise + 1200.0)
      @(posedge pmt_clk);
    for (int k = 0; k < IDLE_T0_WINDOWS; k++) begin
      add_sent(IDLE_T0_WINDOW + k, MODE_IN_PLACE, 0);
      bench_unpaired++;
      repeat (IDLE_WINDOW_GAP) @(posedge pmt_clk);
      pmt_change_wait(1'b0);
      pmt_samples(trigger_sample_base[IDLE_T0_WINDOW + k]);
    end
    last_end = $realtime;
    await_flood(first, sent_count - 1, what);

    // the windows must have closed while 16 waited, else the t0 places are not what the test needs
    in_place = 0;
    for (int j = sent_count - IDLE_T0_WINDOWS; j < sent_count; j++)
      if (sent_received[j] && received_flags[j][2:1] == 2'b11)
        in_place++;
    if (in_place != IDLE_T0_WINDOWS)
      fail($sformatf("%s: %0d of %0d windows gave the record in their place", what, in_place, IDLE_T0_WINDOWS));

    idle_wait(what);
    send_trigger(IDLE_T0_EVENT, MODE_EXACT);
    drain(what);
    check_counters(what, 0);
    idle_clocks_stop();
  endtask

  // flood_late_frame: the flood of lost_count, then, with FLOOD_LATE_TO_COME of its records in place
  // still to come at the pins, a frame alone of 12 hits on a line, with cam_clk running throughout.
  // The frame closes after the last trigger kept in place has been taken and gives its own record,
  // which must hold every hit, with HITS_DROPPED 0: each trigger of the flood has given its record
  // before the frame's hits arrive.
  localparam int FLOOD_LATE_FRAME = 3;
  localparam int FLOOD_LATE_TO_COME = 5;
  localparam real FLOOD_LATE_AFTER_NS = 30.0;

  task automatic test_flood_late_frame();
    int first;
    real start;
    string what;
    what = "frame late in a flood";
    start_run(100.0);
    start_case("flood_late_frame");
    first = sent_count;
    clocks_stop = 1'b0;
    for (int t = LOST_LONG; t < LOST_LONG + 2; t++)
      send_trigger(t, MODE_EXACT);
    for (int k = 0; k < LOST_FRAMES; k++) begin
      add_sent(LOST_FRAME, MODE_IN_PLACE, 0);
      bare_frame(21);
    end
    last_end = $realtime;

    start = $realtime;
    while (rx_next < sent_count - FLOOD_LATE_TO_COME && $realtime - start < FLOOD_LIMIT_US * 1000.0)
      @(posedge core_clk);
    if (rx_next != sent_count - FLOOD_LATE_TO_COME) begin
      fail($sformatf("%s: %0d of %0d records of the flood at %0.1f us, not %0d still to come", what,
                     rx_next - first, sent_count - first, $realtime / 1000.0, FLOOD_LATE_TO_COME));
      return;
    end
    #(FLOOD_LATE_AFTER_NS);
    $display("%s: the frame rises at %0.1f us with %0d records of the flood still to come", what,
             $realtime / 1000.0, sent_count - rx_next);
    send_trigger(FLOOD_LATE_FRAME, MODE_EXACT);
    drain(what);
    check_counters(what, 0);
    idle_clocks_stop();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "stop_restart": test_stop_restart();
      "reset_core": test_reset_link(RESET_CORE);
      "reset_cam": test_reset_link(RESET_CAM);
      "reset_pmt": test_reset_link(RESET_PMT);
      "reset_partition": test_reset_partition();
      "reset_all": test_reset_all();
      "reset_spi": test_reset_spi();
      "reset_link": test_reset_link_sweeps();
      "reset_offer": test_reset_offer();
      "reset_link_valid": test_reset_link_valid();
      "reset_drop": test_reset_drop();
      "rst_n_link": test_rst_n_link();
      "counters_cut": test_counters_cut();
      "reset_link_edge": test_reset_link_edge();
      "spi_start": begin
        start_run(50.0);
        sweep_spi_start();
      end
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
      "link_release": test_link_release();
      "trigger_queue": queue_cases(QUEUE_TEN_FRAMES, QUEUE_TEN_PAIRED);
      "end_mark_lost": queue_cases(QUEUE_END_MARK, QUEUE_END_MARK);
      "frame_numbers": test_frame_numbers();
      "window_numbers": test_window_numbers();
      "reset_link_fall": test_reset_link_fall();
      "reset_counts": test_reset_counts();
      "lost_count": test_lost_count();
      "partial_count": test_partial_count();
      "idle_frame_marks": test_idle_frame_marks();
      "idle_t0_places": test_idle_t0_places();
      "flood_late_frame": test_flood_late_frame();
      "reset_release": begin
        start_run(100.0);
        test_reset_release();
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // main
  // A run may name several tests, separated by commas, so that the bench stays within its number of
  // runs. Each after the first starts with its own rst_n, across which the link may be cut.

  string test_names [$];

  initial begin
    int first;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("cam_early_ns=%f", cam_early_ns));
    void'($value$plusargs("cam_late_ns=%f", cam_late_ns));
    void'($value$plusargs("pmt_early_ns=%f", pmt_early_ns));
    void'($value$plusargs("pmt_late_ns=%f", pmt_late_ns));
    void'($value$plusargs("mosi_late_ns=%f", mosi_late_ns));
    void'($value$plusargs("link_lag_ns=%f", link_lag_ns));
    first = 0;
    for (int c = 0; c <= test_name.len(); c++)
      if (c == test_name.len() || test_name[c] == ",") begin
        test_names.push_back(test_name.substr(first, c - 1));
        first = c + 1;
      end
    fork
      core_clock_loop();
      cam_clock_loop();
      pmt_clock_loop();
      begin
        #(watchdog_us * 1000.0 * test_names.size());
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us * test_names.size()));
        finish_run();
      end
    join_none

    foreach (test_names[n]) begin
      if (n > 0) begin
        cut_open = 1'b1;
        receiver_watch = 1'b0;
      end
      run_test(test_names[n]);
    end
    report_touched();
    $display("first writes after rst_n: %0d of %0d read back", first_writes_good, first_writes);
    $display("run %s ends at %0.1f us, %0.0f core cycles", test_name, $realtime / 1000.0, core_cycles_now());
    finish_run();
  end

endmodule
