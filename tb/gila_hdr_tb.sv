// Gila-HDR top-level testbench

`timescale 1ns/1ps

module gila_hdr_tb;
  import hdr_model_pkg::*;

  // Framing errors a stream can carry
  localparam int ERR_NONE = 0;
  localparam int ERR_EARLY_LAST = 1;
  localparam int ERR_LATE_LAST = 2;
  localparam int ERR_MID_USER = 3;
  localparam int ERR_MISSING_USER = 4;
  localparam int ERR_TRUNCATE = 5;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_WIDTH = 12'h010;
  localparam logic [11:0] REG_HEIGHT = 12'h014;
  localparam logic [11:0] REG_BLACK_LONG = 12'h018;
  localparam logic [11:0] REG_BLACK_SHORT = 12'h01C;
  localparam logic [11:0] REG_RATIO = 12'h020;
  localparam logic [11:0] REG_SAT_KNEE = 12'h024;
  localparam logic [11:0] REG_SAT_GAIN = 12'h028;
  localparam logic [11:0] REG_MOTION_GAIN = 12'h02C;
  localparam logic [11:0] REG_NOISE_BASE = 12'h100;

  localparam logic [3:0] STATUS_LONG_ERROR = 4'b0001;
  localparam logic [3:0] STATUS_SHORT_ERROR = 4'b0010;
  localparam logic [3:0] STATUS_LONG_DROPPED = 4'b0100;
  localparam logic [3:0] STATUS_SHORT_DROPPED = 4'b1000;

  typedef struct packed {
    logic [23:0] data;
    logic user;
    logic last;
    logic row_end;
  } beat_t;

  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
  } bus_request_t;

  // Pseudo-random source of the bench, independent of $urandom
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int per_mille);
      return (next() % 1000) < 32'(per_mille);
    endfunction
  endclass

  // One long and short frame pair as the bench sends it
  class frame_plan;
    int index;
    int width;
    int height;
    hdr_params_t params;
    bit commit = 1;
    raw_frame_t long_raw;
    raw_frame_t short_raw;
    int long_error = ERR_NONE;
    int long_error_row = 0;
    int long_error_beat = 0;
    int short_error = ERR_NONE;
    int short_error_row = 0;
    int short_error_beat = 0;

    // Early tlast rows that go on to their own tlast
    bit early_goes_on = 0;

    int blank_cycles = 0;
    int bubble_beat = -1;
    int tail_gap = 0;
    bit processed = 1;
    bit expect_short_dropped = 0;
    bit measure = 0;
    int expect_rows;
    int expect_last_width;
    beat_t long_beats[$];
    beat_t short_beats[$];
    int long_row_count;
    int long_row_base;
    int long_error_index = -1;
    int short_error_index = -1;
    int hold_row = 0;
    bit ready = 0;
    int ready_generation = -1;
    bit long_launched = 0;
    int long_launch_generation = -1;
    longint long_launch_cycle = 0;
    longint short_error_cycle = 0;
    bit long_error_done = 0;
    longint long_error_cycle = 0;
    int short_beats_sent = 0;
    bit short_done = 0;
    bit switch_check = 0;
    hdr_params_t previous_params;

    // Pairing runs
    int short_lead = -1;
    int long_tail_hold = 0;
    int short_after_long = -1;
    int short_hold_beat = -1;
    int short_hold_long = -1;
    longint short_present_cycle = -1;
    longint short_start_cycle = -1;
    longint short_end_cycle = -1;
    int long_beats_after_short = 0;
    bit long_done = 0;
    bit hold_at_error = 1;
    bit output_cut = 0;
    int short_lag = -1;
    int short_lag_frame = -1;
    longint long_present_cycle = -1;
    bit long_waits_at_error = 1;
    int error_wait_rows = -1;
    int late_extra_beats = 2;
    int short_stray_row = -1;
    int short_stray_beat = 0;
    bit output_optional = 0;
  endclass

  class segment;
    string name;
    int stagger = 2;
    int long_lead = -1;
    int stall_per_mille = 0;
    int gap_per_mille = 0;
    bit long_always_valid = 0;
    int max_sexp_low = 0;
    bit short_coupled = 1;
    frame_plan frames[$];
  endclass

  class frame_expect;
    string name;
    int index;
    int width;
    int rows;
    int last_width;
    bit measure;
    hdr_frame_t pixels;
    bit switch_check;
    logic [19:0] previous_first;
    bit optional = 0;

    // Output that a long framing error may end after min_rows rows
    bit cut = 0;
    int min_rows;
    hdr_params_t params;
    raw_frame_t long_raw;
    raw_frame_t short_raw;
    logic [40:0] cut_beats[$];
  endclass

  // Ports
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic [23:0] lexp_tdata = '0;
  logic lexp_tuser = 0;
  logic lexp_tlast = 0;
  logic lexp_tvalid = 0;
  logic lexp_tready;
  logic [23:0] sexp_tdata = '0;
  logic sexp_tuser = 0;
  logic sexp_tlast = 0;
  logic sexp_tvalid = 0;
  logic sexp_tready;
  logic [39:0] hdr_tdata;
  logic hdr_tuser;
  logic hdr_tlast;
  logic hdr_tvalid;
  logic hdr_tready = 0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  gila_hdr dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .lexp_tdata(lexp_tdata),
    .lexp_tuser(lexp_tuser),
    .lexp_tlast(lexp_tlast),
    .lexp_tvalid(lexp_tvalid),
    .lexp_tready(lexp_tready),
    .sexp_tdata(sexp_tdata),
    .sexp_tuser(sexp_tuser),
    .sexp_tlast(sexp_tlast),
    .sexp_tvalid(sexp_tvalid),
    .sexp_tready(sexp_tready),
    .hdr_tdata(hdr_tdata),
    .hdr_tuser(hdr_tuser),
    .hdr_tlast(hdr_tlast),
    .hdr_tvalid(hdr_tvalid),
    .hdr_tready(hdr_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  int seed = 1;
  real clk_period = 11.764;
  real pclk_period = 20.0;
  real rst_min_ns = 80.0;
  real preset_min_ns = 71.0;
  real sample_margin_ns = 0.1;
  real pclk_start = 0.7;
  int segments = 16;

  // Shared state
  event clk_strobe;
  event pclk_strobe;
  event apb_done;
  event bus_completed;
  bit bus_setup = 0;
  bit bus_waiting = 0;
  bit setup_cut_allowed = 0;
  logic [11:0] bus_address;
  logic bus_write;
  logic [31:0] bus_wdata;
  int bus_waits = 0;
  logic [31:0] bus_rdata;
  bit bus_error;
  bit bus_aborted;
  longint cycle = 0;
  real last_clk_fall = 0.0;
  bit failed = 0;
  longint last_activity = 0;
  longint watchdog_cycles = 400000;
  int reset_generation = 0;
  int preset_generation = 0;
  bit reset_seen = 0;
  hdr_params_t committed_mirror;
  hdr_params_t shadow_mirror;
  random_source stall_random;
  random_source gap_random;
  random_source data_random;
  random_source event_random;
  int stall_per_mille = 0;
  bit apb_lock = 0;
  bit apb_paused = 0;
  int apb_pauses = 0;
  bit monitor_enabled = 0;
  bit clk_stopped = 0;
  bit output_held = 0;
  bit reset_checks_enabled = 0;
  segment current_segment;
  bit pair_watch = 0;
  int long_held_run = 0;
  bit long_waits_short = 0;
  event long_start_presented;

  // Stream driver progress, rows counted on the long stream
  int long_row_position = 0;
  int long_beat_position = 0;
  bit long_finished = 1;
  int long_frame_index = 0;
  bit long_next_is_first = 1;
  int long_rows_in_frame = 0;
  int short_position = 0;
  bit short_finished = 1;
  int short_frame_index = 0;
  bit short_next_is_first = 1;
  int short_rows_in_frame = 0;
  int short_beat_in_row = 0;
  int long_beat_in_row = 0;
  int short_wait_cycles = 0;

  // Output checking
  frame_expect expected[$];
  frame_expect current_frame;
  int out_index = 0;
  int out_row = 0;
  int out_column = 0;
  int frames_checked = 0;
  int beats_checked = 0;
  bit previous_stalled = 0;
  logic [41:0] previous_output = '0;
  longint measure_first_cycle = -1;
  longint measure_last_cycle = -1;
  longint measure_beats = 0;
  bit latency_enabled = 0;
  longint row_end_cycles[$];
  longint latency_min = 1000000;
  longint latency_max = 0;
  int sexp_low_run = 0;
  int sexp_low_max = 0;
  longint long_mid_row_stalls = 0;
  longint long_row_start_stalls = 0;
  int reset_low_strobes = 0;
  int preset_low_strobes = 0;

  // Sustained-run record
  bit record_enabled = 0;
  bit record_printed = 0;
  int record_stagger = -1;
  longint tready_low_cycles = 0;
  longint held_cycles = 0;
  longint pixels_checked = 0;
  longint pixels_launched = 0;
  longint pixels_lost = 0;
  longint pixels_repeated = 0;
  longint pixels_wrong = 0;
  longint first_pixel_cycles[$];
  string frame_params[$];
  logic [41:0] last_taken;
  bit last_taken_valid = 0;

  // Finish
  // Stop the calling process too, because $finish only ends the run after this time step
  task automatic fail(string message);
    if (!failed)
      print_record();
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    failed = 1;
    $finish;
    forever
      #1000;
  endtask

  task automatic pass();
    if (failed)
      return;
    if (current_frame != null)
      fail($sformatf("output frame %s:%0d incomplete at the end", current_frame.name,
                     current_frame.index));
    if (expected.size() != 0)
      fail($sformatf("frame %s:%0d never came out", expected[0].name, expected[0].index));
    $display("checked %0d frames, %0d beats", frames_checked, beats_checked);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Clocks with a strobe a quarter period before each rising edge
  initial begin
    #1.3;
    forever begin
      while (clk_stopped)
        #(clk_period / 4);
      clk = 1;
      #(clk_period / 2);
      clk = 0;
      #(clk_period / 4);
      ->clk_strobe;
      #(clk_period / 4);
    end
  end

  initial begin
    #(pclk_start);
    forever begin
      pclk = 1;
      #(pclk_period / 2);
      pclk = 0;
      #(pclk_period / 4);
      ->pclk_strobe;
      #(pclk_period / 4);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    last_clk_fall = $realtime;

  // Expect STATUS.CORE_RESET_SEEN after every reset until the bench clears it
  always @(negedge rst_n or negedge presetn)
    reset_seen = 1;

  // Output stalls
  always @(negedge clk)
    hdr_tready <= !output_held && ((stall_per_mille == 0) || !stall_random.chance(stall_per_mille));

  // Watchdog
  initial begin
    forever begin
      @(clk_strobe);
      if (cycle > watchdog_cycles)
        fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      if (cycle - last_activity > 40000)
        fail("watchdog: no stream or APB transfer for 40000 cycles");
    end
  end

  // Expected beat at a position of a frame, hdr_tlast on top
  function automatic logic [40:0] expected_beat(frame_expect frame, int index, int row, int column);
    int row_width;
    row_width = (row == frame.rows - 1) ? frame.last_width : frame.width;
    return {column + 2 == row_width, frame.pixels[index + 1], frame.pixels[index]};
  endfunction

  // Move to the next beat of a frame and tell whether the frame has ended
  function automatic bit step_position(frame_expect frame, inout int index, inout int row,
                                       inout int column);
    int row_width;
    row_width = (row == frame.rows - 1) ? frame.last_width : frame.width;
    index += 2;
    column += 2;
    if (column == row_width) begin
      row++;
      column = 0;
    end
    return row == frame.rows;
  endfunction

  // Pixels that were expected but have not come out
  function automatic longint pixels_owed();
    longint owed;
    owed = 0;
    if (current_frame != null)
      owed += longint'(current_frame.pixels.size() - out_index);
    foreach (expected[i])
      owed += longint'(expected[i].pixels.size());
    return owed;
  endfunction

  // Sustained-run record on one line
  function automatic void print_record();
    string first;
    string params;
    if (!record_enabled || record_printed)
      return;
    record_printed = 1;
    first = "";
    params = "";
    foreach (first_pixel_cycles[f]) begin
      first = {first, (f > 0) ? "," : "", $sformatf("%0d", first_pixel_cycles[f])};
      params = {params, (f > 0) ? "," : "", frame_params[f]};
    end
    $display("SUSTAINED seed=%0d stagger=%0d cycles=%0d tready_low=%0d held=%0d pixels=%0d expected=%0d lost=%0d repeated=%0d wrong=%0d frames=%0d first=%s params=%s",
             seed, record_stagger, cycle, tready_low_cycles, held_cycles, pixels_checked,
             pixels_launched, pixels_lost + pixels_owed(), pixels_repeated, pixels_wrong,
             first_pixel_cycles.size(), first, params);
  endfunction

  // Check a cut frame against the model cut where its output ended
  task automatic close_cut_frame();
    frame_expect frame;
    int per_row;
    int count;
    frame = current_frame;
    per_row = frame.width / 2;
    count = frame.cut_beats.size();
    if (count / per_row < frame.min_rows)
      fail($sformatf("frame %s:%0d came out with %0d beats, fewer than its first %0d rows",
                     frame.name, frame.index, count, frame.min_rows));
    frame.rows = (count + per_row - 1) / per_row;
    frame.last_width = 2 * (count - (frame.rows - 1) * per_row);
    frame.pixels = merge_frame(frame.params, segments, frame.width, frame.rows, frame.last_width,
                               frame.long_raw, frame.short_raw);
    foreach (frame.cut_beats[b]) begin
      logic [40:0] wanted;
      wanted = expected_beat(frame, 2 * b, b / per_row, 2 * (b % per_row));
      if (frame.cut_beats[b] != wanted)
        fail($sformatf("frame %s:%0d cut after %0d beats: row %0d column %0d expected %h got %h",
                       frame.name, frame.index, count, b / per_row, 2 * (b % per_row), wanted,
                       frame.cut_beats[b]));
    end
    frames_checked++;
    $display("frame %s:%0d out cut to %0d rows, the last one %0d pixels wide, cycle %0d",
             frame.name, frame.index, frame.rows, frame.last_width, cycle);
    current_frame = null;
  endtask

  // Compare one output beat with the model
  // In the sustained run a repeated beat or a gap in a frame is counted and the check goes on.
  task automatic check_beat();
    logic [40:0] beat;
    logic [40:0] wanted;

    beat = {hdr_tlast, hdr_tdata};
    if (record_enabled && last_taken_valid && {hdr_tuser, beat} == last_taken &&
        !(current_frame != null && !hdr_tuser &&
          beat == expected_beat(current_frame, out_index, out_row, out_column))) begin
      pixels_repeated += 2;
      return;
    end

    if (current_frame != null)
      if (current_frame.cut && hdr_tuser)
        close_cut_frame();

    if (current_frame != null && hdr_tuser) begin
      if (!record_enabled)
        fail($sformatf("frame %s:%0d row %0d column %0d hdr_tuser inside the frame",
                       current_frame.name, current_frame.index, out_row, out_column));
      pixels_lost += longint'(current_frame.pixels.size() - out_index);
      current_frame = null;
    end

    if (current_frame == null) begin
      if (!hdr_tuser)
        fail($sformatf("output beat without hdr_tuser outside a frame, data %h", hdr_tdata));
      if (expected.size() == 0)
        fail($sformatf("unexpected output frame, first beat %h", hdr_tdata));
      current_frame = expected.pop_front();

      // Pass over a frame that may be lost when the output starts with another one
      if (current_frame.optional) begin
        wanted = expected_beat(current_frame, 0, 0, 0);
        if (beat[39:0] != wanted[39:0]) begin
          if (expected.size() == 0)
            fail($sformatf("frame %s:%0d neither came out nor was followed by an expected frame, first beat %h",
                           current_frame.name, current_frame.index, hdr_tdata));
          $display("frame %s:%0d not out, taken as lost", current_frame.name, current_frame.index);
          current_frame = expected.pop_front();
        end
      end
      out_index = 0;
      out_row = 0;
      out_column = 0;
      if (record_enabled) begin
        first_pixel_cycles.push_back(cycle);
        if (hdr_tdata[19:0] == current_frame.pixels[0])
          frame_params.push_back("own");
        else if (current_frame.switch_check && hdr_tdata[19:0] == current_frame.previous_first)
          frame_params.push_back("previous");
        else
          frame_params.push_back("neither");
      end
    end

    // Keep a cut frame's beats until the next frame shows where it ended
    if (current_frame.cut) begin
      current_frame.cut_beats.push_back(beat);
      beats_checked++;
      if (current_frame.cut_beats.size() == current_frame.width * current_frame.rows / 2)
        fail($sformatf("frame %s:%0d came out whole, expected it cut", current_frame.name,
                       current_frame.index));
      return;
    end

    wanted = expected_beat(current_frame, out_index, out_row, out_column);
    if (record_enabled && beat != wanted) begin
      int index;
      int row;
      int column;
      index = out_index;
      row = out_row;
      column = out_column;
      for (int skip = 1; skip <= 64; skip++) begin
        if (step_position(current_frame, index, row, column))
          break;
        if (beat == expected_beat(current_frame, index, row, column)) begin
          pixels_lost += 2 * skip;
          out_index = index;
          out_row = row;
          out_column = column;
          wanted = beat;
          break;
        end
      end
      if (beat != wanted)
        pixels_wrong += (beat[19:0] != wanted[19:0]) + (beat[39:20] != wanted[39:20]);
    end
    if (beat[19:0] != wanted[19:0])
      fail($sformatf("frame %s:%0d row %0d column %0d expected %0d got %0d", current_frame.name,
                     current_frame.index, out_row, out_column, wanted[19:0], beat[19:0]));
    if (beat[39:20] != wanted[39:20])
      fail($sformatf("frame %s:%0d row %0d column %0d expected %0d got %0d", current_frame.name,
                     current_frame.index, out_row, out_column + 1, wanted[39:20], beat[39:20]));
    if (beat[40] != wanted[40])
      fail($sformatf("frame %s:%0d row %0d column %0d hdr_tlast %0d, expected %0d",
                     current_frame.name, current_frame.index, out_row, out_column, beat[40],
                     wanted[40]));

    if (current_frame.measure) begin
      if (measure_first_cycle < 0)
        measure_first_cycle = cycle;
      measure_last_cycle = cycle;
      measure_beats++;
    end

    if (latency_enabled && hdr_tlast) begin
      longint latency;
      if (row_end_cycles.size() == 0)
        fail("output row end with no input row end");
      latency = cycle - row_end_cycles.pop_front();
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    end

    beats_checked++;
    pixels_checked += 2;
    last_taken = {hdr_tuser, beat};
    last_taken_valid = 1;
    if (step_position(current_frame, out_index, out_row, out_column)) begin
      frames_checked++;
      $display("frame %s:%0d out, %0d rows, cycle %0d", current_frame.name, current_frame.index,
               current_frame.rows, cycle);
      current_frame = null;
    end
  endtask

  // Clock-domain monitor
  initial begin
    forever begin
      @(clk_strobe);
      if (!rst_n) begin
        if (reset_checks_enabled && reset_low_strobes > 0 &&
            (lexp_tready || sexp_tready || hdr_tvalid))
          fail("lexp_tready, sexp_tready or hdr_tvalid high while rst_n is low");
        reset_low_strobes++;
        previous_stalled = 0;
        continue;
      end
      reset_low_strobes = 0;

      if ((lexp_tvalid && lexp_tready) || (sexp_tvalid && sexp_tready) || (hdr_tvalid && hdr_tready))
        last_activity = cycle;

      if (record_enabled) begin
        tready_low_cycles += longint'(!hdr_tready);
        held_cycles += longint'(hdr_tvalid && !hdr_tready);
      end

      if (monitor_enabled) begin
        if (previous_stalled && (!hdr_tvalid || {hdr_tdata, hdr_tuser, hdr_tlast} != previous_output))
          fail("hdr_tvalid fell or the output beat changed before it was taken");
        previous_stalled = hdr_tvalid && !hdr_tready;
        previous_output = {hdr_tdata, hdr_tuser, hdr_tlast};
        if (hdr_tvalid && hdr_tready)
          check_beat();
      end

      if (sexp_tvalid && !sexp_tready) begin
        sexp_low_run++;
        if (sexp_low_run > sexp_low_max)
          sexp_low_max = sexp_low_run;
      end else begin
        sexp_low_run = 0;
      end

      if (lexp_tvalid && !lexp_tready) begin
        if (long_beat_in_row > 0)
          long_mid_row_stalls++;
        else
          long_row_start_stalls++;
      end
    end
  end

  // Pairing monitor: frame starts with the cycles each tuser beat was held, and the cycles the
  // waiting long beat has been held, which the pairing drivers read
  initial begin
    int long_held;
    int short_held;
    long_held = 0;
    short_held = 0;
    forever begin
      wait (pair_watch);
      @(clk_strobe);
      long_held_run = (lexp_tvalid && !lexp_tready && rst_n) ? long_held_run + 1 : 0;
      if (!rst_n) begin
        long_held = 0;
        short_held = 0;
        continue;
      end
      if (lexp_tvalid && lexp_tuser && !lexp_tready)
        long_held++;
      if (lexp_tvalid && lexp_tuser && lexp_tready) begin
        $display("long tuser of frame %0d taken at cycle %0d, held %0d cycles", long_frame_index,
                 cycle, long_held);
        long_held = 0;
      end
      if (sexp_tvalid && sexp_tuser && !sexp_tready)
        short_held++;
      if (sexp_tvalid && sexp_tuser && sexp_tready) begin
        $display("short tuser of frame %0d taken at cycle %0d, held %0d cycles", short_frame_index,
                 cycle, short_held);
        short_held = 0;
      end
    end
  end

  // APB-domain monitor
  initial begin
    forever begin
      @(pclk_strobe);
      if (!presetn) begin
        if (reset_checks_enabled && preset_low_strobes > 0 && apb_pready)
          fail("apb_pready high while presetn is low");
        preset_low_strobes++;
      end else begin
        preset_low_strobes = 0;
      end
    end
  end

  // APB protocol checker
  // The master takes each transfer's outcome from here, so apb_pready, apb_prdata and
  // apb_pslverr are sampled in access cycles alone.
  initial begin
    forever begin
      @(pclk_strobe);
      if (apb_penable && !apb_psel)
        fail("APB: apb_penable high without apb_psel");
      if (apb_psel && !apb_penable) begin
        if (bus_waiting)
          fail("APB: access phase left before apb_pready");
        if (bus_setup && !setup_cut_allowed)
          fail("APB: setup phase longer than one cycle");
        bus_setup = 1;
        bus_address = apb_paddr;
        bus_write = apb_pwrite;
        bus_wdata = apb_pwdata;
        bus_waits = 0;
      end else if (apb_psel && apb_penable) begin
        if (!bus_setup && !bus_waiting)
          fail("APB: access phase with no setup phase");
        if (apb_paddr != bus_address || apb_pwrite != bus_write ||
            (bus_write && apb_pwdata != bus_wdata))
          fail("APB: address, direction or write data changed after the setup phase");
        bus_setup = 0;
        if (!presetn) begin
          bus_waiting = 0;
          bus_aborted = 1;
          bus_rdata = '0;
          bus_error = 0;
          ->bus_completed;
        end else if ($isunknown(apb_pready)) begin
          fail("APB: apb_pready unknown in an access cycle");
        end else if (apb_pready) begin
          if ($isunknown(apb_pslverr) || (!bus_write && $isunknown(apb_prdata)))
            fail("APB: apb_pslverr or apb_prdata unknown when the transfer ends");
          bus_waiting = 0;
          bus_aborted = 0;
          bus_rdata = bus_write ? '0 : apb_prdata;
          bus_error = apb_pslverr;
          ->bus_completed;
        end else begin
          bus_waiting = 1;
          bus_waits++;
          if (bus_waits > 400)
            fail($sformatf("apb_pready low for 400 cycles at address %h", bus_address));
        end
      end else begin
        if (bus_setup && !setup_cut_allowed)
          fail("APB: setup phase with no access phase");
        if (bus_waiting)
          fail("APB: access phase left before apb_pready");
        bus_setup = 0;
      end
    end
  end

  // APB master
  // Background accesses also wait while a scenario has paused them
  task automatic apb_acquire(bit background = 0);
    while (apb_lock || (background && apb_paused))
      @(negedge pclk);
    apb_lock = 1;
  endtask

  task automatic apb_release();
    apb_lock = 0;
  endtask

  // One transfer from its setup phase to the rising edge that ends it. apb_psel stays high, so
  // that the next call makes a back-to-back transfer.
  task automatic apb_phases(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits,
                            output bit aborted);
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    @(bus_completed);
    rdata = bus_rdata;
    error = bus_error;
    waits = bus_waits;
    aborted = bus_aborted;
    if (!aborted) begin
      @(posedge pclk);
      last_activity = cycle;
      ->apb_done;
    end
  endtask

  task automatic apb_idle();
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits,
                              output bit aborted);
    apb_phases(write, address, wdata, rdata, error, waits, aborted);
    apb_idle();
  endtask

  // Transfers back to back with apb_psel high between them
  task automatic apb_burst(input bus_request_t requests[$], output logic [31:0] rdata[$],
                           output bit errors[$], output int waits[$]);
    apb_acquire();
    rdata.delete();
    errors.delete();
    waits.delete();
    foreach (requests[i]) begin
      logic [31:0] data;
      bit error;
      int wait_count;
      bit aborted;
      apb_phases(requests[i].write, requests[i].address, requests[i].data, data, error, wait_count,
                 aborted);
      if (aborted)
        fail($sformatf("back-to-back transfer %0d cut by presetn", i));
      rdata.push_back(data);
      errors.push_back(error);
      waits.push_back(wait_count);
    end
    apb_idle();
    apb_release();
  endtask

  // Setup phase held for a number of cycles and then dropped with no access phase
  task automatic apb_setup_alone(bit write, logic [11:0] address, logic [31:0] wdata, int cycles);
    apb_acquire();
    setup_cut_allowed = 1;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    repeat (cycles)
      @(negedge pclk);
    apb_psel = 0;
    repeat (2)
      @(negedge pclk);
    setup_cut_allowed = 0;
    apb_release();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output bit error,
                           output int waits, output bit aborted, input bit background = 0);
    logic [31:0] unused;
    apb_acquire(background);
    apb_transfer(1, address, data, unused, error, waits, aborted);
    apb_release();
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output bit error,
                          output int waits, input bit background = 0);
    bit aborted;
    apb_acquire(background);
    apb_transfer(0, address, '0, data, error, waits, aborted);
    apb_release();
    if (aborted && !background)
      fail($sformatf("read of %h cut by presetn", address));
    if (aborted)
      error = 1;
  endtask

  // Write that must complete at once and without an error
  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    reg_write(address, data, error, waits, aborted);
    if (error || aborted || waits != 0)
      fail($sformatf("write %h to %h: pslverr %0d, %0d waits", data, address, error, waits));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    bit error;
    int waits;
    reg_read(address, data, error, waits);
    if (error || waits != 0 || data != value)
      fail($sformatf("read %s at %h: got %h pslverr %0d waits %0d, expected %h", what, address,
                     data, error, waits, value));
  endtask

  // Shadow register image of a parameter set
  function automatic logic [31:0] register_value(hdr_params_t p, logic [11:0] address);
    int i;
    if (address >= REG_NOISE_BASE) begin
      i = int'(address - REG_NOISE_BASE) / 16;
      case ((address - REG_NOISE_BASE) % 16)
        0: return (i == 0) ? 32'd0 : {16'd0, p.noise_x[i]};
        4: return {16'd0, p.noise_y[i]};
        default: return {16'd0, p.noise_s[i]};
      endcase
    end
    case (address)
      REG_WIDTH: return {21'd0, p.width};
      REG_HEIGHT: return {21'd0, p.height};
      REG_BLACK_LONG: return {20'd0, p.black_long};
      REG_BLACK_SHORT: return {20'd0, p.black_short};
      REG_RATIO: return {16'd0, p.ratio};
      REG_SAT_KNEE: return {20'd0, p.sat_knee};
      REG_SAT_GAIN: return {16'd0, p.sat_gain};
      default: return {16'd0, p.motion_gain};
    endcase
  endfunction

  function automatic void set_register(ref hdr_params_t p, input logic [11:0] address,
                                       input logic [31:0] data);
    int i;
    if (address >= REG_NOISE_BASE) begin
      i = int'(address - REG_NOISE_BASE) / 16;
      case ((address - REG_NOISE_BASE) % 16)
        0: if (i != 0) p.noise_x[i] = data[15:0];
        4: p.noise_y[i] = data[15:0];
        default: p.noise_s[i] = data[15:0];
      endcase
      return;
    end
    case (address)
      REG_WIDTH: p.width = data[10:0];
      REG_HEIGHT: p.height = data[10:0];
      REG_BLACK_LONG: p.black_long = data[11:0];
      REG_BLACK_SHORT: p.black_short = data[11:0];
      REG_RATIO: p.ratio = data[15:0];
      REG_SAT_KNEE: p.sat_knee = data[11:0];
      REG_SAT_GAIN: p.sat_gain = data[15:0];
      default: p.motion_gain = data[15:0];
    endcase
  endfunction

  function automatic int shadow_count();
    return 8 + 3 * segments;
  endfunction

  function automatic logic [11:0] shadow_address(int n);
    if (n < 8)
      return REG_WIDTH + 12'(4 * n);
    return REG_NOISE_BASE + 12'(16 * ((n - 8) / 3) + 4 * ((n - 8) % 3));
  endfunction

  // Write the registers that differ from the shadow set, then commit
  task automatic commit_set(input hdr_params_t p, output bit ok);
    int start_reset;
    int start_preset;
    int start_pauses;
    bit error;
    bit aborted;
    int waits;
    logic [31:0] data;

    // A scenario that pauses background accesses may change the shadow set, so start again
    while (apb_paused)
      @(negedge pclk);
    start_pauses = apb_pauses;
    start_reset = reset_generation;
    start_preset = preset_generation;
    ok = 1;
    for (int n = 0; n < shadow_count() && ok; n++) begin
      logic [11:0] address;
      address = shadow_address(n);
      if (address == REG_NOISE_BASE)
        continue;
      if (register_value(p, address) != register_value(shadow_mirror, address)) begin
        reg_write(address, register_value(p, address), error, waits, aborted, 1);
        if (error || aborted || preset_generation != start_preset)
          ok = 0;
        else
          set_register(shadow_mirror, address, register_value(p, address));
      end
    end
    if (!ok)
      return;

    reg_write(REG_COMMIT, 32'd1, error, waits, aborted, 1);
    if (error || aborted) begin
      ok = 0;
      return;
    end
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REG_COMMIT, data, error, waits, 1);
      if (!data[0] || error)
        break;
      if (poll == 99)
        fail("COMMIT.BUSY set for 100 reads");
    end
    if (reset_generation != start_reset || preset_generation != start_preset || !rst_n ||
        apb_pauses != start_pauses) begin
      ok = 0;
      return;
    end
    repeat (4) @(negedge pclk);
    reg_read(REG_COMMIT, data, error, waits, 1);
    if (reset_generation == start_reset && preset_generation == start_preset && !data[1])
      fail($sformatf("COMMIT reads %h after a commit, WAITING expected", data));
    if (reset_generation != start_reset || preset_generation != start_preset ||
        apb_pauses != start_pauses)
      ok = 0;
  endtask

  // Wait until the core has been out of reset for a few pclk edges
  task automatic wait_core_ready();
    int count;
    count = 0;
    while (count < 4) begin
      @(negedge pclk);
      count = (rst_n && presetn) ? count + 1 : 0;
    end
  endtask

  // Commit a set and keep the mirror, retrying across resets
  task automatic commit_until_done(hdr_params_t p);
    bit ok;
    do begin
      wait_core_ready();
      commit_set(p, ok);
    end while (!ok);
    committed_mirror = p;
  endtask

  // Parameter sets
  function automatic hdr_params_t random_params(int width, int height);
    hdr_params_t p;
    int level;
    p = default_params(segments);
    p.width = 11'(width);
    p.height = 11'(height);
    p.black_long = 12'(data_random.range(0, 256));
    p.black_short = 12'(data_random.range(0, 256));
    p.ratio = 16'(data_random.range(16'h0400, 16'h8000));
    p.sat_knee = 12'(data_random.range(2048, 4000));
    p.sat_gain = 16'(data_random.range(16, 1024));
    p.motion_gain = 16'(data_random.range(16, 2048));
    level = 0;
    for (int i = 1; i < segments; i++) begin
      level += data_random.range(1, 120000 / segments);
      p.noise_x[i] = 16'(data_random.chance(150) ? data_random.range(0, 65535) : level);
    end
    for (int i = 0; i < segments; i++) begin
      p.noise_y[i] = 16'(data_random.range(0, 16'h3000));
      p.noise_s[i] = 16'(data_random.range(0, 16'h0800));
    end
    return p;
  endfunction

  // Scene whose short exposure mostly follows the long one, with moving patches
  function automatic void random_scene(frame_plan plan);
    int total;
    total = plan.width * plan.height;
    plan.long_raw = new[total];
    plan.short_raw = new[total];
    for (int i = 0; i < total; i++) begin
      int long_value;
      int short_value;
      long_value = data_random.range(0, 4095);
      if (data_random.chance(100)) begin
        short_value = data_random.range(0, 4095);
      end else begin
        short_value = (long_value - int'(plan.params.black_long)) * 2048 /
                      (int'(plan.params.ratio) + 1) + int'(plan.params.black_short) +
                      data_random.range(-24, 24);
        short_value = (short_value < 0) ? 0 : (short_value > 4095) ? 4095 : short_value;
      end
      plan.long_raw[i] = 12'(long_value);
      plan.short_raw[i] = 12'(short_value);
    end
  endfunction

  function automatic frame_plan new_frame(int width, int height);
    frame_plan plan;
    plan = new();
    plan.width = width;
    plan.height = height;
    plan.params = random_params(width, height);
    random_scene(plan);
    return plan;
  endfunction

  function automatic segment new_segment(string name, int stagger, int stalls, int gaps);
    segment seg;
    seg = new();
    seg.name = name;
    seg.stagger = stagger;
    seg.stall_per_mille = stalls;
    seg.gap_per_mille = gaps;
    return seg;
  endfunction

  // Beats of one stream of a frame, with its framing error
  function automatic void build_beats(frame_plan plan, bit long_stream);
    beat_t beats[$];
    int beats_per_row;
    int error;
    int error_row;
    int error_beat;
    int error_index;
    bit done;

    beats_per_row = plan.width / 2;
    error = long_stream ? plan.long_error : plan.short_error;
    error_row = long_stream ? plan.long_error_row : plan.short_error_row;
    error_beat = long_stream ? plan.long_error_beat : plan.short_error_beat;
    error_index = -1;
    done = 0;
    for (int row = 0; row < plan.height && !done; row++) begin
      for (int column = 0; column < beats_per_row; column++) begin
        beat_t beat;
        int position;
        position = row * plan.width + 2 * column;
        beat.data = long_stream ? {plan.long_raw[position + 1], plan.long_raw[position]} :
                                  {plan.short_raw[position + 1], plan.short_raw[position]};
        beat.user = (row == 0 && column == 0);
        beat.last = (column == beats_per_row - 1);
        beat.row_end = beat.last;
        if (!long_stream && row == plan.short_stray_row && column == plan.short_stray_beat)
          beat.user = 1;
        if (row == error_row && column == error_beat) begin
          if (error == ERR_EARLY_LAST || error == ERR_MID_USER)
            error_index = beats.size();
          if (error == ERR_EARLY_LAST) begin
            beat.last = 1;
            beat.row_end = !plan.early_goes_on;
            beats.push_back(beat);
            if (plan.early_goes_on)
              continue;
            break;
          end
          if (error == ERR_MID_USER)
            beat.user = 1;
          if (error == ERR_TRUNCATE) begin
            if (beats.size() > 0)
              beats[beats.size() - 1].row_end = 1;
            done = 1;
            break;
          end
        end
        if (error == ERR_MISSING_USER && row == 0 && column == 0) begin
          beat.user = 0;
          error_index = 0;
        end
        if (error == ERR_LATE_LAST && row == error_row && beat.last) begin
          beat_t extra;
          error_index = beats.size();
          beat.last = 0;
          beat.row_end = (plan.late_extra_beats == 0);
          beats.push_back(beat);
          extra = beat;
          for (int n = 1; n <= plan.late_extra_beats; n++) begin
            extra.data = 24'(data_random.next());
            extra.last = (n == plan.late_extra_beats);
            extra.row_end = extra.last;
            beats.push_back(extra);
          end
          break;
        end
        beats.push_back(beat);
      end
    end
    if (long_stream) begin
      plan.long_beats = beats;
      plan.long_error_index = error_index;
    end else begin
      plan.short_beats = beats;
      plan.short_error_index = (error == ERR_TRUNCATE) ? beats.size() - 1 : error_index;
    end
  endfunction

  // Beats, row bases and expected output of every frame of a segment
  task automatic finalize(segment seg);
    int base;
    base = 0;
    if (seg.long_lead < 0)
      seg.long_lead = seg.stagger;
    foreach (seg.frames[f]) begin
      frame_plan plan;
      plan = seg.frames[f];
      plan.index = f;
      build_beats(plan, 1);
      build_beats(plan, 0);
      plan.long_row_count = 0;
      foreach (plan.long_beats[k])
        if (plan.long_beats[k].row_end)
          plan.long_row_count++;
      plan.long_row_base = base;
      base += plan.long_row_count;
      plan.expect_rows = plan.height;
      plan.expect_last_width = plan.width;
      plan.hold_row = plan.long_error_row - seg.stagger;
      if (plan.long_error != ERR_NONE && plan.hold_row <= 0)
        plan.processed = 0;
      if (plan.long_error != ERR_NONE && plan.hold_row > 0)
        plan.expect_rows = plan.hold_row;
      if (plan.hold_row < 0)
        plan.hold_row = 0;
      case (plan.short_error)
        ERR_EARLY_LAST: begin
          plan.expect_rows = plan.short_error_row + 1;
          plan.expect_last_width = 2 * (plan.short_error_beat + 1);
        end
        ERR_LATE_LAST:
          plan.expect_rows = plan.short_error_row + 1;
        ERR_MID_USER, ERR_TRUNCATE: begin
          if (plan.short_error_beat == 0) begin
            plan.expect_rows = plan.short_error_row;
          end else begin
            plan.expect_rows = plan.short_error_row + 1;
            plan.expect_last_width = 2 * plan.short_error_beat;
          end
        end
        ERR_MISSING_USER:
          plan.processed = 0;
        default: ;
      endcase
      if (plan.expect_rows == 0)
        plan.processed = 0;
    end
  endtask

  // Present one beat at a falling edge and wait for it to be taken
  task automatic present_long(beat_t beat, int watch_generation, output bit accepted);
    int waits;
    lexp_tdata = beat.data;
    lexp_tuser = beat.user;
    lexp_tlast = beat.last;
    lexp_tvalid = 1;
    waits = 0;
    accepted = 0;
    forever begin
      @(clk_strobe);
      if (lexp_tready && rst_n) begin
        accepted = 1;
        break;
      end
      waits++;
      if (watch_generation >= 0 && watch_generation != reset_generation)
        break;
      if (waits > 30000)
        fail("lexp_tready low for 30000 cycles");
    end
  endtask

  task automatic present_short(beat_t beat, int watch_generation, output bit accepted);
    sexp_tdata = beat.data;
    sexp_tuser = beat.user;
    sexp_tlast = beat.last;
    sexp_tvalid = 1;
    short_wait_cycles = 0;
    accepted = 0;
    forever begin
      @(clk_strobe);
      if (sexp_tready && rst_n) begin
        accepted = 1;
        break;
      end
      short_wait_cycles++;
      if (watch_generation >= 0 && watch_generation != reset_generation)
        break;
      if (short_wait_cycles > 30000)
        fail("sexp_tready low for 30000 cycles");
    end
    short_wait_cycles = 0;
  endtask

  function automatic bit gate_open(frame_plan plan);
    return plan.ready && plan.ready_generation == reset_generation && rst_n;
  endfunction

  // Long stream driver
  task automatic drive_long(segment seg);
    long_finished = 0;
    foreach (seg.frames[f]) begin
      frame_plan plan;
      int row;
      plan = seg.frames[f];
      long_frame_index = f;
      long_next_is_first = 1;
      long_rows_in_frame = 0;
      long_beat_in_row = 0;
      row = 0;
      repeat (plan.blank_cycles)
        @(negedge clk);
      for (int k = 0; k < plan.long_beats.size(); k++) begin
        beat_t beat;
        bit accepted;
        beat = plan.long_beats[k];

        // Keep at most the lead ahead of the short stream
        if (long_beat_in_row == 0)
          while (!(short_finished || short_position >= plan.long_row_base + row - seg.long_lead ||
                   short_wait_cycles > 64))
            @(negedge clk);

        // Send the error only once the short stream has issued the rows before it
        if (k == plan.long_error_index) begin
          longint since;
          while (!(short_frame_index > f || short_finished ||
                   (short_frame_index == f && short_rows_in_frame >= plan.hold_row)))
            @(negedge clk);
          since = cycle;
          while (cycle < since + 20)
            @(negedge clk);
        end

        if (!seg.long_always_valid)
          while (seg.gap_per_mille > 0 && gap_random.chance(seg.gap_per_mille))
            @(negedge clk);

        do begin
          int generation;
          if (k == 0)
            while (!gate_open(plan))
              @(negedge clk);
          generation = (k == 0) ? reset_generation : -1;
          present_long(beat, generation, accepted);
          if (!accepted) begin
            @(negedge clk);
            lexp_tvalid = 0;
          end
        end while (!accepted);

        if (k == 0) begin
          plan.long_launched = 1;
          plan.long_launch_cycle = cycle;
          plan.long_launch_generation = reset_generation;
          long_next_is_first = 0;
        end
        if (k == plan.long_error_index) begin
          plan.long_error_done = 1;
          plan.long_error_cycle = cycle;
        end
        if (beat.row_end) begin
          row++;
          long_rows_in_frame = row;
          long_row_position = plan.long_row_base + row;
          long_beat_position = 0;
          long_beat_in_row = 0;
        end else begin
          long_beat_position++;
          long_beat_in_row++;
        end
        @(negedge clk);
        lexp_tvalid = 0;
      end
    end
    long_frame_index = seg.frames.size();
    long_next_is_first = 1;
    long_finished = 1;
  endtask

  // Short stream driver
  task automatic drive_short(segment seg);
    short_finished = 0;
    foreach (seg.frames[f]) begin
      frame_plan plan;
      int row;
      plan = seg.frames[f];
      short_frame_index = f;
      short_next_is_first = 1;
      short_rows_in_frame = 0;
      short_beat_in_row = 0;
      row = 0;
      repeat (plan.blank_cycles)
        @(negedge clk);
      for (int k = 0; k < plan.short_beats.size(); k++) begin
        beat_t beat;
        bit accepted;
        int target;
        bit cut_start;
        beat = plan.short_beats[k];
        cut_start = (k == 0 && f > 0 && seg.frames[f - 1].short_error == ERR_TRUNCATE);

        // Hold the row that follows a long framing error until the error has passed
        if (plan.long_error != ERR_NONE && short_beat_in_row == 0 && row == plan.hold_row)
          while (!(plan.long_error_done && cycle >= plan.long_error_cycle + 20))
            @(negedge clk);

        // Stay the stagger behind the long stream inside the frame
        target = plan.long_row_base + ((row + seg.stagger < plan.long_row_count) ?
                                       row + seg.stagger : plan.long_row_count - 1);
        if (!cut_start)
          while (!(long_finished || long_row_position > target ||
                   (long_row_position == target && long_beat_position > short_beat_in_row)))
            @(negedge clk);

        while (seg.gap_per_mille > 0 && gap_random.chance(seg.gap_per_mille))
          @(negedge clk);
        if (short_beat_in_row == plan.bubble_beat && (row == 1 || row == 2))
          @(negedge clk);
        if (k == plan.short_beats.size() - 1)
          repeat (plan.tail_gap)
            @(negedge clk);

        do begin
          int generation;
          if (k == 0)
            while (!gate_open(plan))
              @(negedge clk);
          generation = (k == 0) ? reset_generation : -1;
          present_short(beat, generation, accepted);
          if (!accepted) begin
            @(negedge clk);
            sexp_tvalid = 0;
          end
        end while (!accepted);

        if (k == plan.short_error_index)
          plan.short_error_cycle = cycle;
        if (k == 0) begin
          short_next_is_first = 0;
          if (plan.processed)
            launch(plan, seg);
        end
        plan.short_beats_sent++;
        if (beat.row_end) begin
          if (latency_enabled && plan.processed && row < plan.expect_rows)
            row_end_cycles.push_back(cycle);
          row++;
          short_rows_in_frame = row;
          short_position = plan.long_row_base + row;
          short_beat_in_row = 0;
        end else begin
          short_beat_in_row++;
        end
        @(negedge clk);
        sexp_tvalid = 0;
      end
      plan.short_done = 1;
      short_position = plan.long_row_base + plan.long_row_count;
    end
    short_frame_index = seg.frames.size();
    short_next_is_first = 1;
    short_finished = 1;
  endtask

  // First output pixel of a frame under a parameter set
  function automatic logic [19:0] first_pixel(hdr_params_t p, frame_plan plan);
    hdr_frame_t row;
    row = merge_frame(p, segments, plan.width, 1, plan.width, plan.long_raw, plan.short_raw);
    return row[0];
  endfunction

  // Queue the model output of a frame whose token was just taken
  task automatic launch(frame_plan plan, segment seg);
    frame_expect item;
    if (committed_mirror.width != 11'(plan.width) || committed_mirror.height != 11'(plan.height))
      fail($sformatf("bench: frame %s:%0d launched with committed geometry %0dx%0d", seg.name,
                     plan.index, committed_mirror.width, committed_mirror.height));
    item = new();
    item.name = seg.name;
    item.index = plan.index;
    item.width = plan.width;
    item.rows = plan.expect_rows;
    item.last_width = plan.expect_last_width;
    item.measure = plan.measure;
    item.pixels = merge_frame(committed_mirror, segments, plan.width, plan.expect_rows,
                              plan.expect_last_width, plan.long_raw, plan.short_raw);
    item.switch_check = plan.switch_check;
    if (plan.switch_check)
      item.previous_first = first_pixel(plan.previous_params, plan);
    item.optional = plan.output_optional;
    if (plan.output_cut) begin
      item.cut = 1;
      item.min_rows = plan.processed ? plan.expect_rows : 0;
      item.params = committed_mirror;
      item.long_raw = plan.long_raw;
      item.short_raw = plan.short_raw;
      item.rows = plan.height;
    end
    if (record_enabled)
      pixels_launched += longint'(item.pixels.size());
    expected.push_back(item);
  endtask

  // Parameter process: commit each frame's set after the previous frame's token
  task automatic run_params(segment seg);
    foreach (seg.frames[f]) begin
      frame_plan plan;
      plan = seg.frames[f];
      if (f > 0)
        while (!(seg.frames[f - 1].short_beats_sent >= 2 || seg.frames[f - 1].short_done))
          @(negedge clk);
      forever begin
        int generation;
        if (plan.commit)
          commit_until_done(plan.params);
        generation = reset_generation;
        if (!rst_n)
          continue;
        plan.ready_generation = generation;
        plan.ready = 1;
        while (!(plan.long_launched || reset_generation != generation))
          @(negedge clk);
        if (plan.long_launched)
          break;
        plan.ready = 0;
      end
    end
  endtask

  // Run the frames of a segment and wait for their output
  task automatic run_segment(segment seg);
    longint since;
    finalize(seg);
    current_segment = seg;
    stall_per_mille = seg.stall_per_mille;
    $display("segment %s: %0d frames of %0dx%0d, stagger %0d, stalls %0d/1000, gaps %0d/1000",
             seg.name, seg.frames.size(), seg.frames[0].width, seg.frames[0].height, seg.stagger,
             seg.stall_per_mille, seg.gap_per_mille);
    short_position = 0;
    long_row_position = 0;
    long_beat_position = 0;
    long_finished = 0;
    short_finished = 0;
    fork
      drive_long(seg);
      drive_short(seg);
      run_params(seg);
    join
    since = cycle;
    while (expected.size() != 0 || current_frame != null) begin
      @(negedge clk);
      if (cycle > since + 20000)
        fail($sformatf("segment %s: frame %0d incomplete 20000 cycles after the input ended",
                       seg.name, (current_frame != null) ? current_frame.index : expected[0].index));
    end
    repeat (40)
      @(negedge clk);
    if (current_frame != null || expected.size() != 0)
      fail($sformatf("segment %s: output not drained", seg.name));
    stall_per_mille = 0;
    $display("segment %s done at cycle %0d", seg.name, cycle);
  endtask

  // STATUS as a settled read returns it, out of core reset
  function automatic logic [31:0] status_word(logic [3:0] flags);
    return (reset_seen ? STATUS_CORE_RESET_SEEN : 32'd0) | 32'(flags);
  endfunction

  // STATUS flags after a scenario, then clear them
  task automatic check_status(logic [3:0] must_set, logic [3:0] must_clear, string where);
    logic [31:0] data;
    bit error;
    int waits;
    repeat (6)
      @(negedge pclk);
    reg_read(REG_STATUS, data, error, waits);
    if (error || (data[3:0] & must_set) != must_set || (data[3:0] & must_clear) != 0 ||
        (data & ~32'h0000_000F) != status_word(4'b0000))
      fail($sformatf("%s: STATUS %h, expected set %b and clear %b, CORE_RESET_SEEN %0d", where,
                     data, must_set, must_clear, reset_seen));
    $display("%s: STATUS %h", where, data);
    write_ok(REG_STATUS, STATUS_CORE_RESET_SEEN | 32'h0000_000F);
    reset_seen = 0;
    reg_read(REG_STATUS, data, error, waits);
    if (data != 32'd0)
      fail($sformatf("%s: STATUS %h after clearing", where, data));
  endtask

  // Clear CORE_RESET_SEEN and read it back
  task automatic clear_reset_seen(string where);
    write_ok(REG_STATUS, STATUS_CORE_RESET_SEEN);
    reset_seen = 0;
    expect_read(REG_STATUS, status_word(4'b0000),
                {where, ": STATUS after clearing CORE_RESET_SEEN"});
  endtask

  // Every register at its reset value
  task automatic check_reset_values();
    hdr_params_t defaults;
    defaults = default_params(segments);
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CONFIG, 32'(segments), "CONFIG");
    expect_read(REG_COMMIT, 32'd0, "COMMIT");
    expect_read(REG_STATUS, status_word(4'b0000), "STATUS");
    for (int n = 0; n < shadow_count(); n++)
      expect_read(shadow_address(n), register_value(defaults, shadow_address(n)), "reset value");
  endtask

  // Assert rst_n, and presetn with it, and drop the frames and output that the reset cuts
  function automatic void cut_by_reset(bit with_preset);
    int long_next;
    int short_next;
    segment seg;
    seg = current_segment;
    long_next = long_next_is_first ? long_frame_index : long_frame_index + 1;
    short_next = short_next_is_first ? short_frame_index : short_frame_index + 1;
    rst_n = 0;
    if (with_preset)
      presetn = 0;
    reset_generation++;
    committed_mirror = default_params(segments);
    if (with_preset) begin
      preset_generation++;
      shadow_mirror = default_params(segments);
    end
    current_frame = null;
    expected.delete();
    row_end_cycles.delete();
    // A short frame whose long frame started before the reset is dropped whatever the set
    for (int f = short_next; f < long_next && f < seg.frames.size(); f++) begin
      seg.frames[f].processed = 0;
      seg.frames[f].expect_short_dropped = 1;
      seg.frames[f].ready_generation = reset_generation;
    end
    if (with_preset)
      $display("rst_n and presetn asserted: long stream next frame %0d, short %0d", long_next,
               short_next);
    else
      $display("rst_n asserted: long stream next frame %0d, short %0d", long_next, short_next);
    if (short_next < long_next)
      $display("short frame %0d will be dropped", short_next);
  endfunction

  // Core reset at a falling clock edge, with the outcome of the frames it cuts
  task automatic core_reset(real length, bit with_preset, real preset_length, bit stop_clock = 0);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    logic [31:0] original;
    logic [31:0] value;

    apb_acquire();
    apb_paused = 1;
    apb_pauses++;
    @(negedge clk);
    if (stop_clock) begin
      clk_stopped = 1;
      test_mode = 1;
    end
    cut_by_reset(with_preset);

    fork
      begin
        if (stop_clock) begin
          #(length / 2);
          if (hdr_tvalid || lexp_tready || sexp_tready)
            fail("lexp_tready, sexp_tready or hdr_tvalid high in rst_n with clk stopped");
          #(length / 2);
        end else begin
          #(length);
        end
        rst_n = 1;

        // Restart clk in test mode, so that no edge falls inside the reset
        if (stop_clock) begin
          #(clk_period);
          output_held = 0;
          clk_stopped = 0;
        end
      end
      begin
        if (with_preset) begin
          #(preset_length);
          presetn = 1;
        end
      end
    join

    // Streams must take beats again within a few cycles
    fork
      begin
        int count;
        bit long_seen;
        bit short_seen;
        long_seen = !lexp_tvalid;
        short_seen = !sexp_tvalid;
        for (count = 0; count < 8 && !(long_seen && short_seen); count++) begin
          @(clk_strobe);
          long_seen |= lexp_tready;
          short_seen |= sexp_tready;
        end
        if (!(long_seen && short_seen))
          fail("tready still low 8 cycles after rst_n rose");
      end
    join_none

    // Access in the first pclk cycle after the release
    if (with_preset) begin
      apb_transfer(0, REG_ID, '0, data, error, waits, aborted);
      if (error || aborted || data != ID_VALUE || waits > 4)
        fail($sformatf("first read after both resets: %h pslverr %0d waits %0d", data, error,
                       waits));
      $display("first read after both resets: %0d wait cycles", waits);
      apb_release();
      check_reset_values();
      apb_paused = 0;
    end else begin
      apb_transfer(0, REG_RATIO, '0, data, error, waits, aborted);
      if (error || aborted || waits != 0 || data != register_value(shadow_mirror, REG_RATIO))
        fail($sformatf("first read after rst_n: %h pslverr %0d waits %0d", data, error, waits));
      original = register_value(shadow_mirror, REG_BLACK_SHORT);
      value = original ^ 32'h0000_0155;
      apb_transfer(1, REG_BLACK_SHORT, value, data, error, waits, aborted);
      if (!error)
        set_register(shadow_mirror, REG_BLACK_SHORT, value);
      apb_transfer(0, REG_BLACK_SHORT, '0, data, error, waits, aborted);
      if (data != register_value(shadow_mirror, REG_BLACK_SHORT))
        fail($sformatf("shadow write right after rst_n: pslverr and contents disagree (%h)", data));
      if (data == original)
        $display("shadow write right after rst_n refused");
      else
        $display("shadow write right after rst_n taken");
      apb_release();
      apb_paused = 0;
    end
    if (stop_clock) begin
      repeat (2)
        @(negedge pclk);
      test_mode = 0;
    end
  endtask

  // APB reset alone
  task automatic apb_reset(real length);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    hdr_params_t defaults;
    apb_acquire();
    apb_paused = 1;
    apb_pauses++;
    defaults = default_params(segments);
    presetn = 0;
    preset_generation++;
    shadow_mirror = defaults;
    #(length);
    presetn = 1;
    apb_transfer(0, REG_ID, '0, data, error, waits, aborted);
    if (error || aborted || data != ID_VALUE || waits > 4)
      fail($sformatf("first read after presetn: %h pslverr %0d waits %0d", data, error, waits));
    $display("presetn pulse of %0.1f ns: first read after it took %0d wait cycles", length, waits);
    apb_release();
    expect_read(REG_STATUS, status_word(4'b0000), "STATUS after presetn");
    expect_read(REG_RATIO, register_value(defaults, REG_RATIO), "RATIO after presetn");
    expect_read(REG_NOISE_BASE + 12'h018, register_value(defaults, REG_NOISE_BASE + 12'h018),
                "NOISE_S[1] after presetn");
    apb_paused = 0;
  endtask

  // Wait until both streams are inside a row, away from its ends
  task automatic wait_mid_rows(int last_beats);
    while (!(lexp_tvalid && sexp_tvalid && long_beat_in_row >= 1 && short_beat_in_row >= 1 &&
             long_beat_in_row < current_segment.frames[0].width / 2 - last_beats &&
             short_beat_in_row < current_segment.frames[0].width / 2 - last_beats &&
             short_rows_in_frame < current_segment.frames[0].height - 1))
      @(negedge clk);
  endtask

  task automatic wait_short_frame(int f, int row);
    while (!(short_frame_index > f || (short_frame_index == f && short_rows_in_frame >= row)))
      @(negedge clk);
  endtask

  // Long stream driver of the pairing runs
  // A frame with a short lead starts that many cycles after its short frame was presented, and
  // the tail of a frame can be held for the next short frame, so that the short start finds the
  // long stream still dropping beats. A frame that follows a cut one is sent right after it with
  // no lead, because its tuser is the error.
  task automatic drive_long_pair(segment seg);
    long_finished = 0;
    foreach (seg.frames[f]) begin
      frame_plan plan;
      frame_plan next;
      frame_plan previous;
      bit follows_cut;
      int row;
      plan = seg.frames[f];
      next = (f + 1 < seg.frames.size()) ? seg.frames[f + 1] : null;
      previous = (f > 0) ? seg.frames[f - 1] : null;
      follows_cut = 0;
      if (previous != null)
        follows_cut = previous.long_error == ERR_TRUNCATE;
      long_frame_index = f;
      long_next_is_first = 1;
      long_rows_in_frame = 0;
      long_beat_in_row = 0;
      row = 0;
      if (plan.short_lead < 0)
        repeat (plan.blank_cycles)
          @(negedge clk);
      for (int k = 0; k < plan.long_beats.size(); k++) begin
        beat_t beat;
        bit accepted;
        beat = plan.long_beats[k];

        // Hold the tail until the next short frame is presented
        if (next != null && k >= plan.long_beats.size() - plan.long_tail_hold)
          while (next.short_present_cycle < 0)
            @(negedge clk);

        // Keep at most the lead ahead of the short stream
        if (long_beat_in_row == 0 && !follows_cut)
          while (!(short_finished || short_position >= plan.long_row_base + row - seg.long_lead ||
                   short_wait_cycles > 64))
            @(negedge clk);

        // Send the tuser that cuts the previous frame as its error
        if (k == 0 && follows_cut)
          if (seg.short_coupled || previous.processed) begin
            longint since;
            long_waits_short = 1;
            while (!(short_frame_index > f - 1 || short_finished ||
                     (short_frame_index == f - 1 && short_rows_in_frame >= previous.hold_row)))
              @(negedge clk);
            long_waits_short = 0;
            since = cycle;
            while (cycle < since + 20)
              @(negedge clk);
          end

        // Send the error only once the short stream has issued the rows before it
        if (k == plan.long_error_index && plan.long_waits_at_error &&
            (seg.short_coupled || plan.processed)) begin
          longint since;
          int rows;
          rows = (plan.error_wait_rows >= 0) ? plan.error_wait_rows : plan.hold_row;
          long_waits_short = 1;
          while (!(short_frame_index > f || short_finished ||
                   (short_frame_index == f && short_rows_in_frame >= rows)))
            @(negedge clk);
          long_waits_short = 0;
          since = cycle;
          while (cycle < since + 20)
            @(negedge clk);
        end

        do begin
          int generation;
          if (k == 0) begin
            while (!(gate_open(plan) &&
                     (plan.short_lead < 0 || follows_cut || (plan.short_present_cycle >= 0 &&
                                              cycle >= plan.short_present_cycle + plan.short_lead))))
              @(negedge clk);
            if (plan.long_present_cycle < 0) begin
              plan.long_present_cycle = cycle;
              ->long_start_presented;
            end
          end
          generation = (k == 0) ? reset_generation : -1;
          present_long(beat, generation, accepted);
          if (!accepted) begin
            @(negedge clk);
            lexp_tvalid = 0;
          end
        end while (!accepted);

        if (k == 0) begin
          plan.long_launched = 1;
          plan.long_launch_cycle = cycle;
          plan.long_launch_generation = reset_generation;
          long_next_is_first = 0;
        end
        if (k == 0 && follows_cut) begin
          previous.long_error_done = 1;
          previous.long_error_cycle = cycle;
          $display("%s: long tuser of frame %0d taken at cycle %0d, %0d beats into long frame %0d",
                   seg.name, f, cycle, previous.long_beats.size(), f - 1);
        end

        // Test the handle first on its own, because Verilator can turn this && into a bitwise
        // AND that reads through a null next
        if (next != null)
          if (next.short_present_cycle >= 0)
            next.long_beats_after_short++;
        if (k == plan.long_error_index) begin
          plan.long_error_done = 1;
          plan.long_error_cycle = cycle;
        end
        if (beat.row_end) begin
          row++;
          long_rows_in_frame = row;
          long_row_position = plan.long_row_base + row;
          long_beat_position = 0;
          long_beat_in_row = 0;
        end else begin
          long_beat_position++;
          long_beat_in_row++;
        end
        @(negedge clk);
        lexp_tvalid = 0;
      end
      plan.long_done = 1;
    end
    long_frame_index = seg.frames.size();
    long_next_is_first = 1;
    long_finished = 1;
  endtask

  // Short stream driver of the pairing runs
  // A coupled short row follows the long row the stagger ahead of it, across frame ends too, so
  // that frames shorter than the stagger keep it. The short stream goes on when the long one is
  // held by the block or waits for it, because the block holds a second long frame start until
  // the first is paired. With short_coupled clear the short stream runs as fast as sexp_tready
  // allows, which at stagger 0 leaves the block to hold each beat until its long quad is written.
  task automatic drive_short_pair(segment seg);
    short_finished = 0;
    foreach (seg.frames[f]) begin
      frame_plan plan;
      int row;
      plan = seg.frames[f];
      short_frame_index = f;
      short_next_is_first = 1;
      short_rows_in_frame = 0;
      short_beat_in_row = 0;
      row = 0;

      // Hold back until the long stream has sent a given frame
      if (plan.short_after_long >= 0)
        while (!seg.frames[plan.short_after_long].long_done)
          @(negedge clk);
      repeat (plan.blank_cycles)
        @(negedge clk);

      for (int k = 0; k < plan.short_beats.size(); k++) begin
        beat_t beat;
        bit accepted;
        int target;
        beat = plan.short_beats[k];

        // Hold the row that follows a long framing error until the error has passed
        if (plan.long_error != ERR_NONE && plan.hold_at_error && short_beat_in_row == 0 &&
            row == plan.hold_row)
          while (!(plan.long_error_done && cycle >= plan.long_error_cycle + 20))
            @(negedge clk);

        // Follow its own or a given long frame start by a set number of cycles
        if (k == 0 && plan.short_lag >= 0) begin
          frame_plan leader;
          leader = (plan.short_lag_frame >= 0) ? seg.frames[plan.short_lag_frame] : plan;
          while (leader.long_present_cycle < 0)
            @(long_start_presented);
          while (cycle < leader.long_present_cycle + plan.short_lag)
            @(negedge clk);
        end

        // Stay the stagger behind the long stream
        if (seg.short_coupled && !(k == 0 && plan.short_lag >= 0)) begin
          target = plan.long_row_base + row + seg.stagger;
          while (!(long_finished || long_waits_short || long_held_run >= 2 ||
                   long_row_position > target ||
                   (long_row_position == target && long_beat_position > short_beat_in_row)))
            @(negedge clk);
        end

        // Hold a beat until a given long frame has started
        if (k == plan.short_hold_beat)
          while (!seg.frames[plan.short_hold_long].long_launched)
            @(negedge clk);

        do begin
          int generation;
          if (k == 0) begin
            while (!gate_open(plan))
              @(negedge clk);
            plan.short_present_cycle = cycle;
          end
          generation = (k == 0) ? reset_generation : -1;
          present_short(beat, generation, accepted);
          if (!accepted) begin
            @(negedge clk);
            sexp_tvalid = 0;
          end
        end while (!accepted);

        if (k == plan.short_error_index)
          plan.short_error_cycle = cycle;
        if (k == 0) begin
          short_next_is_first = 0;
          plan.short_start_cycle = cycle;
          if (plan.processed || plan.output_optional)
            launch(plan, seg);
        end
        plan.short_beats_sent++;
        plan.short_end_cycle = cycle;
        if (beat.row_end) begin
          row++;
          short_rows_in_frame = row;
          short_position = plan.long_row_base + row;
          short_beat_in_row = 0;
        end else begin
          short_beat_in_row++;
        end
        @(negedge clk);
        sexp_tvalid = 0;
      end
      plan.short_done = 1;
      short_position = plan.long_row_base + plan.long_row_count;
    end
    short_frame_index = seg.frames.size();
    short_next_is_first = 1;
    short_finished = 1;
  endtask

  // One parameter set for a whole segment, committed again after each core reset
  task automatic run_params_once(segment seg);
    forever begin
      int generation;
      bit launched;
      commit_until_done(seg.frames[0].params);
      generation = reset_generation;
      if (!rst_n)
        continue;
      foreach (seg.frames[f])
        if (!seg.frames[f].long_launched) begin
          seg.frames[f].ready_generation = generation;
          seg.frames[f].ready = 1;
        end
      do begin
        @(negedge clk);
        launched = 1;
        foreach (seg.frames[f])
          launched &= seg.frames[f].long_launched;
      end while (!launched && reset_generation == generation);
      if (launched)
        break;
    end
  endtask

  // Run a pairing segment and wait for its output
  task automatic run_pair_segment(segment seg);
    longint since;
    finalize(seg);
    current_segment = seg;
    stall_per_mille = seg.stall_per_mille;
    if (seg.short_coupled)
      $display("segment %s: %0d frames of %0dx%0d, stagger %0d", seg.name, seg.frames.size(),
               seg.frames[0].width, seg.frames[0].height, seg.stagger);
    else
      $display("segment %s: %0d frames of %0dx%0d, stagger %0d, short stream as fast as sexp_tready allows",
               seg.name, seg.frames.size(), seg.frames[0].width, seg.frames[0].height, seg.stagger);
    $display("segment %s: frames %s planned to come out merged", seg.name, merged_list(seg));
    short_position = 0;
    long_row_position = 0;
    long_beat_position = 0;
    long_finished = 0;
    short_finished = 0;
    fork
      drive_long_pair(seg);
      drive_short_pair(seg);
      run_params_once(seg);
    join
    since = cycle;
    while (expected.size() != 0 || current_frame != null) begin
      @(negedge clk);
      if (cycle > since + 20000)
        fail($sformatf("segment %s: frame %0d incomplete 20000 cycles after the input ended",
                       seg.name, (current_frame != null) ? current_frame.index : expected[0].index));
    end
    repeat (40)
      @(negedge clk);
    if (current_frame != null || expected.size() != 0)
      fail($sformatf("segment %s: output not drained", seg.name));
    stall_per_mille = 0;
    $display("segment %s done at cycle %0d", seg.name, cycle);
  endtask

  // Frames of one size under the first frame's parameter set
  function automatic void add_frames(segment seg, int count, int width, int height);
    for (int f = 0; f < count; f++) begin
      frame_plan plan;
      plan = new_frame(width, height);
      if (seg.frames.size() > 0) begin
        plan.commit = 0;
        plan.params = seg.frames[0].params;
        random_scene(plan);
      end
      seg.frames.push_back(plan);
    end
  endfunction

  // Frames planned to come out, as a list for the log
  function automatic string merged_list(segment seg);
    string list;
    list = "";
    foreach (seg.frames[f])
      if (seg.frames[f].processed)
        list = {list, (list == "") ? "" : " ", $sformatf("%0d", f)};
    return list;
  endfunction

  //--------------------------------------------------------------------------------------------
  // Runs

  // Four 320x48 frames under output stalls and input gaps, new parameters every frame
  task automatic test_stalls();
    segment seg;
    int stagger;
    hdr_params_t previous;
    stagger = (seed % 2 == 1) ? 5 : 13;
    if ($value$plusargs("stagger=%d", stagger))
      $display("stagger %0d from the command line", stagger);
    seg = new_segment("stalls", stagger, 300, 126);
    for (int f = 0; f < 4; f++)
      seg.frames.push_back(new_frame(320, 48));
    seg.frames[1].blank_cycles = 300;
    seg.frames[2].blank_cycles = 150;
    seg.frames[3].blank_cycles = 0;

    // Give each frame a set that changes its first pixel against the set before it
    previous = default_params(segments);
    foreach (seg.frames[f]) begin
      int draws;
      draws = 0;
      while (first_pixel(seg.frames[f].params, seg.frames[f]) ==
             first_pixel(previous, seg.frames[f])) begin
        seg.frames[f].params = random_params(320, 48);
        draws++;
        if (draws > 20)
          fail($sformatf("bench: no set found that changes the first pixel of frame %0d", f));
      end
      seg.frames[f].switch_check = 1;
      seg.frames[f].previous_params = previous;
      previous = seg.frames[f].params;
    end

    record_enabled = 1;
    record_stagger = stagger;
    run_segment(seg);
    $display("longest sexp_tready low run %0d cycles, lexp_tready low in rows %0d cycles",
             sexp_low_max, long_mid_row_stalls);
    print_record();
    if (pixels_lost + pixels_owed() != 0 || pixels_repeated != 0 || pixels_wrong != 0 ||
        pixels_checked != pixels_launched)
      fail($sformatf("%0d pixels lost, %0d repeated, %0d wrong, %0d of %0d checked",
                     pixels_lost + pixels_owed(), pixels_repeated, pixels_wrong, pixels_checked,
                     pixels_launched));
    foreach (frame_params[f])
      if (frame_params[f] != "own")
        fail($sformatf("frame %0d did not use its own parameters from its first pixel", f));
    if (frame_params.size() != seg.frames.size())
      fail($sformatf("%0d of %0d frames came out", frame_params.size(), seg.frames.size()));
  endtask

  // Full-width rows at full rate for the throughput figure
  task automatic test_workload();
    segment seg;
    real throughput;
    seg = new_segment("workload", 2, 0, 0);
    seg.long_always_valid = 1;
    seg.frames.push_back(new_frame(1920, 6));
    seg.frames[0].measure = 1;
    run_segment(seg);

    // Window: first output beat of row 0 to the last beat of row 5, both included
    throughput = 100.0 * real'(measure_beats) / real'(measure_last_cycle - measure_first_cycle + 1);
    $display("workload: %0d beats in %0d cycles", measure_beats,
             measure_last_cycle - measure_first_cycle + 1);
    $display("FIGURE throughput_pct %0.2f", throughput);
    if (throughput < 87.4)
      fail($sformatf("throughput %0.2f%% below 87.4%%", throughput));
  endtask

  // Staggers from 0 to beyond the delay line
  task automatic test_staggers();
    int staggers[6] = '{0, 1, 6, 10, 20, 23};
    foreach (staggers[s]) begin
      segment seg;
      longint mid_before;
      longint start_before;
      seg = new_segment($sformatf("stagger%0d", staggers[s]), (staggers[s] > 20) ? 20 : staggers[s],
                        300, 126);
      seg.long_lead = staggers[s];
      seg.long_always_valid = (staggers[s] >= 10);
      for (int f = 0; f < 3; f++)
        seg.frames.push_back(new_frame(64, 28));
      seg.frames[1].blank_cycles = 40;
      mid_before = long_mid_row_stalls;
      start_before = long_row_start_stalls;
      run_segment(seg);
      $display("stagger %0d: lexp_tready low %0d cycles inside rows, %0d at row starts",
               staggers[s], long_mid_row_stalls - mid_before, long_row_start_stalls - start_before);
      if (staggers[s] > 21 &&
          long_mid_row_stalls + long_row_start_stalls == mid_before + start_before)
        fail("stagger beyond 21 rows never throttled the long stream");
    end
  endtask

  // Resets in traffic
  task automatic test_resets();
    segment seg;
    segment late;
    seg = new_segment("resets", 3, 300, 126);
    for (int f = 0; f < 10; f++) begin
      seg.frames.push_back(new_frame(64, 12));
      seg.frames[f].blank_cycles = 24;
    end
    fork
      run_segment(seg);
      begin
        // rst_n alone at a random point of frame 2
        wait_short_frame(2, event_random.range(1, 8));
        repeat (event_random.range(0, 40))
          @(negedge clk);
        wait_mid_rows(4);
        core_reset(rst_min_ns, 0, 0.0);

        // presetn alone during frame 5
        wait_short_frame(5, 3);
        apb_reset(preset_min_ns);

        // Both together in frame 7
        wait_short_frame(7, event_random.range(1, 8));
        wait_mid_rows(4);
        core_reset(rst_min_ns, 1, preset_min_ns);
      end
    join
    begin
      bit dropped;
      dropped = 0;
      foreach (seg.frames[f])
        dropped |= seg.frames[f].expect_short_dropped;
      check_status(dropped ? STATUS_SHORT_DROPPED : 4'b0000, 4'b0000, "resets");
    end

    // Reset while the long stream carries the first rows of the next frame at stagger 20
    late = new_segment("late_reset", 20, 0, 0);
    for (int f = 0; f < 4; f++)
      late.frames.push_back(new_frame(128, 28));
    fork
      run_segment(late);
      begin
        while (!(long_frame_index == 2 && long_rows_in_frame == 10 && long_beat_in_row >= 8))
          @(negedge clk);
        core_reset(rst_min_ns, 0, 0.0);
        sexp_low_max = 0;
      end
    join
    $display("late_reset: longest sexp_tready low run after the reset %0d cycles", sexp_low_max);
    if (sexp_low_max > 64)
      fail($sformatf("sexp_tready low for %0d cycles, more than one row", sexp_low_max));
    if (late.frames[2].processed || !late.frames[3].processed)
      fail("bench: the late reset did not fall on frame 2 of the long stream");
    check_status(STATUS_SHORT_DROPPED, 4'b0000, "late_reset");
  endtask

  // presetn in each clk cycle of a commit, then commit with no video and in core reset
  task automatic test_commit();
    hdr_params_t current_set;
    int stood;
    int cancelled;
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    int bound;

    current_set = random_params(16, 2);
    commit_until_done(current_set);
    begin
      segment seg;
      seg = new_segment("commit_start", 1, 0, 0);
      seg.frames.push_back(new_frame(16, 2));
      seg.frames[0].commit = 0;
      run_segment(seg);
    end

    stood = 0;
    cancelled = 0;
    for (int k = 0; k < 16; k++) begin
      hdr_params_t next_set;
      segment seg;
      next_set = random_params(16, 2);
      wait_core_ready();
      begin
        for (int n = 0; n < shadow_count(); n++) begin
          logic [11:0] address;
          address = shadow_address(n);
          if (address != REG_NOISE_BASE &&
              register_value(next_set, address) != register_value(shadow_mirror, address)) begin
            write_ok(address, register_value(next_set, address));
            set_register(shadow_mirror, address, register_value(next_set, address));
          end
        end
      end

      // presetn k clk cycles after the request is written
      fork
        begin
          @(apb_done);
          #((real'(k) + 0.5) * clk_period);
          presetn = 0;
          preset_generation++;
          shadow_mirror = default_params(segments);
          #(preset_min_ns);
          presetn = 1;
        end
        begin
          reg_write(REG_COMMIT, 32'd1, error, waits, aborted);
          if (error || aborted)
            fail("commit write refused");
        end
      join
      repeat (8)
        @(negedge pclk);
      for (int poll = 0; poll < 20; poll++) begin
        reg_read(REG_COMMIT, data, error, waits);
        if (!data[0])
          break;
        if (poll == 19)
          fail("COMMIT.BUSY stuck after presetn");
      end
      if (data[1]) begin
        committed_mirror = next_set;
        stood++;
      end else begin
        committed_mirror = current_set;
        cancelled++;
      end
      if (data[1])
        $display("presetn %0d clk cycles into the commit: the commit stands", k);
      else
        $display("presetn %0d clk cycles into the commit: the commit is cancelled", k);

      seg = new_segment($sformatf("commit%0d", k), 1, 0, 0);
      seg.frames.push_back(new_frame(16, 2));
      seg.frames[0].commit = 0;
      seg.frames[0].params = committed_mirror;
      run_segment(seg);
      current_set = committed_mirror;
    end
    if (stood == 0 || cancelled == 0)
      fail($sformatf("the presetn sweep saw %0d standing and %0d cancelled commits", stood,
                     cancelled));

    // Commit then a shadow write with no video
    bound = 7 + int'($ceil(11.0 * clk_period / pclk_period));
    write_ok(REG_RATIO, 32'h0000_1234);
    write_ok(REG_COMMIT, 32'd1);
    reg_read(REG_COMMIT, data, error, waits);
    if (error || waits != 0 || !data[0])
      fail($sformatf("COMMIT reads %h during the handshake, BUSY expected", data));
    reg_write(REG_BLACK_LONG, 32'h0000_0123, error, waits, aborted);
    $display("shadow write after a commit waited %0d cycles (bound %0d)", waits, bound);
    if (error || waits < 1 || waits > bound)
      fail($sformatf("shadow write after a commit: pslverr %0d, %0d waits, bound %0d", error,
                     waits, bound));
    repeat (4)
      @(negedge pclk);
    expect_read(REG_COMMIT, 32'd2, "COMMIT after the handshake");
    expect_read(REG_BLACK_LONG, 32'h0000_0123, "BLACK_LONG after waiting");

    // Commit and shadow writes while the core is held in reset
    rst_n = 0;
    reset_generation++;
    repeat (6)
      @(negedge pclk);
    expect_read(REG_STATUS, STATUS_CORE_RESET | status_word(4'b0000), "STATUS in core reset");
    expect_read(REG_COMMIT, 32'd0, "COMMIT in core reset");
    reg_write(REG_RATIO, 32'h0000_0555, error, waits, aborted);
    if (!error || waits != 0)
      fail($sformatf("shadow write in core reset: pslverr %0d, %0d waits", error, waits));
    reg_write(REG_COMMIT, 32'd1, error, waits, aborted);
    if (!error || waits != 0)
      fail($sformatf("commit in core reset: pslverr %0d, %0d waits", error, waits));
    expect_read(REG_RATIO, 32'h0000_1234, "RATIO after a refused write");
    expect_read(REG_COMMIT, 32'd0, "COMMIT after a refused commit");
    rst_n = 1;
    repeat (4)
      @(negedge pclk);
    expect_read(REG_STATUS, status_word(4'b0000), "STATUS after core reset");
    write_ok(REG_COMMIT, 32'd1);
    repeat (30)
      @(negedge pclk);
    expect_read(REG_COMMIT, 32'd2, "COMMIT after a commit out of reset");

    // rst_n during a handshake aborts it
    write_ok(REG_RATIO, 32'h0000_0777);
    write_ok(REG_COMMIT, 32'd1);
    @(negedge clk);
    rst_n = 0;
    reset_generation++;
    #(rst_min_ns);
    rst_n = 1;
    repeat (10)
      @(negedge pclk);
    expect_read(REG_COMMIT, 32'd0, "COMMIT after rst_n cut a handshake");
    committed_mirror = default_params(segments);
    set_register(shadow_mirror, REG_RATIO, 32'h0000_0777);
    set_register(shadow_mirror, REG_BLACK_LONG, 32'h0000_0123);
  endtask

  // Framing errors on both streams and the recovery after each
  task automatic framing_case(string name, int stagger, int width, int height, int frames,
                              bit long_stream, int error, int frame, int row, int beat,
                              int discard_next, logic [3:0] must_set);
    segment seg;
    logic [3:0] error_bit;
    // Keep one parameter set so that no commit delays a frame start
    seg = new_segment(name, stagger, 0, 0);
    for (int f = 0; f < frames; f++) begin
      seg.frames.push_back(new_frame(width, height));
      seg.frames[f].blank_cycles = 30;
      if (f > 0) begin
        seg.frames[f].commit = 0;
        seg.frames[f].params = seg.frames[0].params;
        random_scene(seg.frames[f]);
      end
    end
    if (long_stream) begin
      seg.frames[frame].long_error = error;
      seg.frames[frame].long_error_row = row;
      seg.frames[frame].long_error_beat = beat;
    end else begin
      seg.frames[frame].short_error = error;
      seg.frames[frame].short_error_row = row;
      seg.frames[frame].short_error_beat = beat;
    end
    if (discard_next > 0)
      seg.frames[discard_next].processed = 0;
    run_segment(seg);

    // A discard of the next frame rests on its long frame having started before the error
    if (discard_next > 0 && !long_stream &&
        seg.frames[discard_next].long_launch_cycle >= seg.frames[frame].short_error_cycle)
      fail($sformatf("bench: %s long frame %0d started after the short error", name, discard_next));
    error_bit = long_stream ? STATUS_LONG_ERROR : STATUS_SHORT_ERROR;
    check_status(must_set | error_bit, (STATUS_LONG_ERROR | STATUS_SHORT_ERROR) & ~error_bit, name);
  endtask

  task automatic test_framing();
    write_ok(REG_STATUS, 32'h0000_000F);

    // Short stream errors, stagger 2, next frame processed
    framing_case("short_early_tlast", 2, 32, 8, 3, 0, ERR_EARLY_LAST, 1, 3, 5, 0,
                 STATUS_LONG_DROPPED);
    framing_case("short_late_tlast", 2, 32, 8, 3, 0, ERR_LATE_LAST, 1, 2, 0, 0,
                 STATUS_LONG_DROPPED);
    framing_case("short_mid_tuser", 2, 32, 8, 3, 0, ERR_MID_USER, 1, 4, 3, 0,
                 STATUS_LONG_DROPPED);
    framing_case("short_missing_tuser", 2, 32, 8, 3, 0, ERR_MISSING_USER, 1, 0, 0, 0, 4'b0000);

    // Long stream errors, stagger 2
    framing_case("long_early_tlast", 2, 32, 8, 3, 1, ERR_EARLY_LAST, 1, 5, 4, 0, 4'b0000);
    framing_case("long_late_tlast", 2, 32, 8, 3, 1, ERR_LATE_LAST, 1, 1, 0, 0,
                 STATUS_SHORT_DROPPED);
    framing_case("long_mid_tuser", 2, 32, 8, 3, 1, ERR_MID_USER, 1, 6, 7, 0, 4'b0000);
    framing_case("long_missing_tuser", 2, 32, 8, 3, 1, ERR_MISSING_USER, 1, 0, 0, 0,
                 STATUS_SHORT_DROPPED);

    // Stagger 20: short error with the long stream still in the same frame
    framing_case("stagger20_short_error", 20, 32, 28, 3, 0, ERR_EARLY_LAST, 1, 3, 9, 0,
                 STATUS_LONG_DROPPED);

    // Stagger 20: short error with the long stream already in the next frame
    framing_case("stagger20_next_frame", 20, 32, 28, 4, 0, ERR_LATE_LAST, 1, 12, 0, 2,
                 STATUS_SHORT_DROPPED);

    // Stagger 20: short row cut by the next frame's tuser with no tlast
    framing_case("stagger20_tuser_cut", 20, 32, 28, 4, 0, ERR_TRUNCATE, 1, 12, 5, 2, 4'b0000);
  endtask

  // Fail unless a frame reaches the edge values it was built for
  task automatic require_edges(frame_plan plan, string what, bit clamp, bit saturate,
                               bit saturation_ends, bit motion_ends);
    int clamped;
    int saturated;
    int counts[4];
    counts = '{0, 0, 0, 0};
    clamped = 0;
    saturated = 0;
    foreach (plan.long_raw[i]) begin
      if (normalize_long(longint'(plan.long_raw[i]), plan.params) == 0 &&
          normalize_short(longint'(plan.short_raw[i]), plan.params) == 0)
        clamped++;
      if (normalize_short(longint'(plan.short_raw[i]), plan.params) == PIXEL_MAX)
        saturated++;
    end
    for (int row = 0; row < plan.height; row++)
      for (int column = 0; column < plan.width; column++) begin
        longint saturation;
        longint motion;
        pixel_weights(plan.params, segments, plan.width, plan.long_raw, plan.short_raw, row,
                      column, saturation, motion);
        counts[0] += (saturation == 0);
        counts[1] += (saturation == 256);
        counts[2] += (motion == 0);
        counts[3] += (motion == 256);
      end
    $display("%s: %0d clamped, %0d saturated, saturation weight 0/256 on %0d/%0d, motion weight 0/256 on %0d/%0d",
             what, clamped, saturated, counts[0], counts[1], counts[2], counts[3]);
    if ((clamp && clamped == 0) || (saturate && saturated == 0) ||
        (saturation_ends && (counts[0] == 0 || counts[1] == 0)) ||
        (motion_ends && (counts[2] == 0 || counts[3] == 0)))
      fail($sformatf("bench: %s does not reach its edge values", what));
  endtask

  // Arithmetic and border edges
  task automatic test_edges();
    segment seg;
    frame_plan plan;
    int rows;
    int targets[$];

    // Black levels above the pixels, ratio 0 and full scale
    seg = new_segment("edges_normalize", 1, 300, 126);
    plan = new_frame(32, 6);
    plan.params.black_long = 12'd4000;
    plan.params.black_short = 12'd3900;
    random_scene(plan);
    require_edges(plan, "black levels", 1, 0, 0, 0);
    seg.frames.push_back(plan);
    plan = new_frame(32, 4);
    plan.params.ratio = 16'h0000;
    seg.frames.push_back(plan);
    plan = new_frame(32, 4);
    plan.params.ratio = 16'hFFFF;
    plan.params.black_short = 12'd0;
    foreach (plan.short_raw[i])
      plan.short_raw[i] = 12'(data_random.range(1024, 4095));
    require_edges(plan, "ratio 0xFFFF", 0, 1, 0, 0);
    seg.frames.push_back(plan);
    run_segment(seg);

    // Weight ramps at 0 and 256
    seg = new_segment("edges_weight", 1, 300, 126);
    plan = new_frame(32, 4);
    plan.params.sat_knee = 12'd0;
    plan.params.sat_gain = 16'hFFFF;
    plan.params.motion_gain = 16'd0;
    foreach (plan.long_raw[i])
      if (i % 5 == 0)
        plan.long_raw[i] = 12'd0;
    require_edges(plan, "saturation ramp", 0, 0, 1, 0);
    seg.frames.push_back(plan);
    plan = new_frame(32, 4);
    plan.params.sat_knee = 12'd4095;
    plan.params.sat_gain = 16'd0;
    plan.params.motion_gain = 16'hFFFF;
    plan.params.black_long = 12'd0;
    plan.params.black_short = 12'd0;
    plan.params.ratio = 16'h0800;
    for (int i = 0; i < segments; i++) begin
      plan.params.noise_y[i] = 16'd0;
      plan.params.noise_s[i] = 16'd0;
    end
    foreach (plan.short_raw[i])
      if (i < 64)
        plan.short_raw[i] = plan.long_raw[i];
    require_edges(plan, "motion ramp", 0, 0, 0, 1);
    seg.frames.push_back(plan);
    plan = new_frame(32, 4);
    plan.params.sat_gain = 16'd0;
    plan.params.motion_gain = 16'd0;
    seg.frames.push_back(plan);
    run_segment(seg);

    // Noise-model segment edges: a level equal to each breakpoint and one below it.
    // With RATIO 0x8000 and no black level every normalized short pixel is 256 times its raw
    // value, so a window's level is the sum of its 15 raw short pixels.
    seg = new_segment("edges_noise", 1, 300, 0);
    rows = 6 * (segments - 1);
    plan = new_frame(16, rows);
    plan.params.black_short = 12'd0;
    plan.params.ratio = 16'h8000;
    plan.params.sat_gain = 16'd0;
    plan.params.motion_gain = 16'h0040;
    begin
      int level;
      level = 0;
      for (int i = 1; i < segments; i++) begin
        level += data_random.range(16, 61000 / segments);
        plan.params.noise_x[i] = 16'(level);
      end
      for (int i = 0; i < segments; i++) begin
        plan.params.noise_y[i] = 16'((i == 0 || plan.params.noise_x[i] < 20) ? 0 :
                                     int'(plan.params.noise_x[i]) - 20);
        plan.params.noise_s[i] = 16'(data_random.range(0, 16'h0400));
      end
    end
    foreach (plan.long_raw[i])
      plan.long_raw[i] = 12'd0;
    for (int i = 1; i < segments; i++) begin
      targets.push_back(int'(plan.params.noise_x[i]));
      targets.push_back(int'(plan.params.noise_x[i]) - 1);
    end
    foreach (targets[t]) begin
      int base;
      int extra;
      base = targets[t] / 15;
      extra = targets[t] % 15;
      for (int row = 3 * t; row < 3 * t + 3; row++)
        for (int column = 0; column < 16; column++)
          plan.short_raw[row * 16 + column] = 12'(base);
      for (int e = 0; e < extra; e++)
        plan.short_raw[(3 * t + e / 5) * 16 + 2 + e % 5] = 12'(base + 1);
    end
    foreach (targets[t])
      if (window_level(plan.params, 16, plan.short_raw, 3 * t + 2, 4) != longint'(targets[t]))
        fail($sformatf("bench: noise edge row %0d level %0d, target %0d", 3 * t + 2,
                       window_level(plan.params, 16, plan.short_raw, 3 * t + 2, 4), targets[t]));
    seg.frames.push_back(plan);
    run_segment(seg);
    $display("noise edges: %0d breakpoints, levels at and below each", segments - 1);

    // Border rule on one-row, two-row and narrow frames
    seg = new_segment("edges_border", 0, 300, 126);
    seg.frames.push_back(new_frame(16, 1));
    seg.frames.push_back(new_frame(16, 2));
    seg.frames.push_back(new_frame(16, 5));
    seg.frames.push_back(new_frame(24, 3));
    seg.frames[3].blank_cycles = 0;
    run_segment(seg);
  endtask

  // Single bubbles inside rows and the latency of each row end
  task automatic test_bubble();
    segment seg;
    longint reference;
    int token_wait;

    latency_enabled = 1;
    seg = new_segment("latency", 2, 0, 0);
    seg.long_always_valid = 1;
    seg.frames.push_back(new_frame(128, 4));
    run_segment(seg);
    reference = latency_max;
    $display("row end to hdr_tlast: %0d to %0d cycles with no stalls", latency_min, latency_max);
    if (latency_min != latency_max)
      fail("row-end latency varies with no stalls");
    if (reference > 48)
      fail($sformatf("row-end latency %0d cycles, more than 48", reference));

    // A bubble after beat 40 of rows 1 and 2, then back-to-back frames
    seg = new_segment("bubble", 2, 0, 0);
    seg.long_always_valid = 1;
    for (int f = 0; f < 3; f++)
      seg.frames.push_back(new_frame(128, 4));
    seg.frames[1].blank_cycles = 0;
    seg.frames[2].blank_cycles = 200;
    foreach (seg.frames[f])
      seg.frames[f].bubble_beat = 41;
    sexp_low_max = 0;
    run_segment(seg);
    $display("row end to hdr_tlast: %0d to %0d cycles, longest sexp_tready low run %0d",
             latency_min, latency_max, sexp_low_max);
    if (latency_max > reference)
      fail($sformatf("row-end latency %0d cycles, more than the %0d measured without bubbles",
                     latency_max, reference));
    token_wait = sexp_low_max;
    if (token_wait > reference + 2)
      fail($sformatf("sexp_tready low %0d cycles at a frame start", token_wait));
    latency_enabled = 0;
  endtask

  // Frame ends behind an input gap, then a core reset with every stage full
  task automatic test_drain();
    segment seg;
    int gaps[6] = '{6, 10, 14, 18, 24, 32};

    // Alternate two far-apart parameter sets on back-to-back frames
    seg = new_segment("drain", 2, 0, 0);
    seg.long_always_valid = 1;
    foreach (gaps[f]) begin
      frame_plan plan;
      plan = new_frame(128, 8);
      plan.tail_gap = gaps[f];
      if (f % 2 == 0) begin
        plan.params.black_long = 12'd0;
        plan.params.black_short = 12'd0;
        plan.params.ratio = 16'h8000;
        plan.params.sat_knee = 12'd0;
        plan.params.sat_gain = 16'hFFFF;
      end else begin
        plan.params.black_long = 12'd400;
        plan.params.black_short = 12'd300;
        plan.params.ratio = 16'h0400;
        plan.params.sat_gain = 16'd0;
        plan.params.motion_gain = 16'd0;
      end
      random_scene(plan);
      seg.frames.push_back(plan);
    end
    run_segment(seg);

    // Hold the output until every stage is full, then reset with clk stopped in test mode
    seg = new_segment("scan_reset", 3, 0, 0);
    for (int f = 0; f < 4; f++) begin
      seg.frames.push_back(new_frame(64, 12));
      seg.frames[f].blank_cycles = 24;
    end
    fork
      run_segment(seg);
      begin
        wait_short_frame(1, 4);
        wait_mid_rows(4);
        output_held = 1;
        repeat (24)
          @(negedge clk);
        if (!hdr_tvalid)
          fail("bench: no output beat waiting before the reset");
        core_reset(rst_min_ns, 0, 0.0, 1);
      end
    join
    begin
      bit dropped;
      dropped = 0;
      foreach (seg.frames[f])
        dropped |= seg.frames[f].expect_short_dropped;
      check_status(dropped ? STATUS_SHORT_DROPPED : 4'b0000, 4'b0000, "scan_reset");
    end
  endtask

  // Register file
  task automatic test_apb();
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    int bound;
    hdr_params_t image;
    logic [11:0] unmapped[$];
    int release_cycles[2];
    int widths[10] = '{0, 8, 15, 16, 17, 1919, 1920, 1921, 2047, 2048 + 24};
    int clamped[10] = '{16, 16, 16, 16, 16, 1912, 1920, 1920, 1920, 24};

    check_reset_values();

    // Read-back of every shadow register
    image = shadow_mirror;
    for (int n = 0; n < shadow_count(); n++) begin
      logic [11:0] address;
      logic [31:0] value;
      hdr_params_t written;
      address = shadow_address(n);
      value = data_random.next();
      if (address == REG_WIDTH)
        value = 32'(data_random.range(16, 1920)) | 32'hFFFF_F800;
      if (address == REG_HEIGHT)
        value = 32'(data_random.range(1, 2047)) | 32'hFFFF_F800;
      write_ok(address, value);
      written = image;
      set_register(written, address, value);
      if (address == REG_WIDTH)
        written.width[2:0] = 3'b000;
      image = written;
      expect_read(address, register_value(image, address), "read-back");
    end
    for (int n = 0; n < shadow_count(); n++)
      expect_read(shadow_address(n), register_value(image, shadow_address(n)), "read-back");

    // Read every register with BLACK_LONG all ones
    // Keep the value for the rest of the test, so that any read answered from BLACK_LONG shows.
    write_ok(REG_BLACK_LONG, 32'h0000_0FFF);
    image.black_long = 12'hFFF;
    expect_read(REG_ID, ID_VALUE, "ID with BLACK_LONG set");
    expect_read(REG_CONFIG, 32'(segments), "CONFIG with BLACK_LONG set");
    expect_read(REG_COMMIT, 32'd0, "COMMIT with BLACK_LONG set");
    expect_read(REG_STATUS, status_word(4'b0000), "STATUS with BLACK_LONG set");
    for (int n = 0; n < shadow_count(); n++)
      expect_read(shadow_address(n), register_value(image, shadow_address(n)),
                  "read-back with BLACK_LONG set");

    // WIDTH and HEIGHT clamping
    foreach (widths[i]) begin
      write_ok(REG_WIDTH, 32'(widths[i]));
      expect_read(REG_WIDTH, 32'(clamped[i]), $sformatf("WIDTH written as %0d", widths[i]));
    end
    write_ok(REG_HEIGHT, 32'd0);
    expect_read(REG_HEIGHT, 32'd1, "HEIGHT written as 0");
    write_ok(REG_HEIGHT, 32'h0000_0800);
    expect_read(REG_HEIGHT, 32'd1, "HEIGHT written as 0x800");
    write_ok(REG_HEIGHT, 32'd2047);
    expect_read(REG_HEIGHT, 32'd2047, "HEIGHT written as 2047");
    write_ok(REG_WIDTH + 12'd3, 32'd64);
    expect_read(REG_WIDTH + 12'd1, 32'd64, "WIDTH at an unaligned address");
    image.width = 11'd64;
    image.height = 11'd2047;

    // Unmapped addresses and read-only registers
    for (logic [11:0] address = 12'h030; address < 12'h100; address += 12'h4)
      unmapped.push_back(address);
    for (int i = 0; i < segments; i++)
      unmapped.push_back(REG_NOISE_BASE + 12'(16 * i + 12));
    unmapped.push_back(REG_NOISE_BASE + 12'(16 * segments));
    unmapped.push_back(REG_NOISE_BASE + 12'(16 * segments + 4));
    unmapped.push_back(REG_NOISE_BASE + 12'(16 * segments + 8));
    unmapped.push_back(12'hFFC);
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, error, waits);
      if (!error || data != 0 || waits != 0)
        fail($sformatf("read of unmapped %h: %h pslverr %0d waits %0d", unmapped[i], data, error,
                       waits));
      reg_write(unmapped[i], 32'hFFFF_FFFF, error, waits, aborted);
      if (!error || waits != 0)
        fail($sformatf("write of unmapped %h: pslverr %0d waits %0d", unmapped[i], error, waits));
    end
    reg_write(REG_ID, 32'h0, error, waits, aborted);
    if (!error)
      fail("write to ID without pslverr");
    reg_write(REG_CONFIG, 32'h0, error, waits, aborted);
    if (!error)
      fail("write to CONFIG without pslverr");
    write_ok(REG_NOISE_BASE, 32'h0000_FFFF);
    write_ok(REG_STATUS, 32'h0000_01F0);
    write_ok(REG_COMMIT, 32'd0);
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_read(REG_CONFIG, 32'(segments), "CONFIG after a write");
    expect_read(REG_STATUS, status_word(4'b0000), "STATUS");
    clear_reset_seen("apb");
    expect_read(REG_COMMIT, 32'd0, "COMMIT after writing 0");
    for (int n = 0; n < shadow_count(); n++)
      expect_read(shadow_address(n), register_value(image, shadow_address(n)),
                  "after unmapped writes");
    shadow_mirror = image;

    // Setup phases with no access phase change nothing
    for (int cycles = 1; cycles <= 3; cycles++) begin
      string what;
      what = $sformatf("after a lone setup phase of %0d cycles", cycles);
      apb_setup_alone(1, REG_RATIO, ~register_value(image, REG_RATIO), cycles);
      expect_read(REG_RATIO, register_value(image, REG_RATIO), {"RATIO ", what});
      apb_setup_alone(1, REG_NOISE_BASE + 12'h014,
                      ~register_value(image, REG_NOISE_BASE + 12'h014), cycles);
      expect_read(REG_NOISE_BASE + 12'h014, register_value(image, REG_NOISE_BASE + 12'h014),
                  {"NOISE_Y[1] ", what});
      apb_setup_alone(1, REG_COMMIT, 32'd1, cycles);
      expect_read(REG_COMMIT, 32'd0, {"COMMIT ", what});
      apb_setup_alone(0, REG_ID, '0, cycles);
      expect_read(REG_ID, ID_VALUE, {"ID ", what});
    end
    repeat (20)
      @(negedge pclk);
    expect_read(REG_COMMIT, 32'd0, "COMMIT after lone setup phases");
    for (int n = 0; n < shadow_count(); n++)
      expect_read(shadow_address(n), register_value(image, shadow_address(n)),
                  "after lone setup phases");

    // Mixed reads and writes back to back
    begin
      bus_request_t requests[$];
      logic [31:0] wanted[$];
      bit wanted_error[$];
      logic [31:0] rdata[$];
      bit errors[$];
      int waits_seen[$];
      int reads;
      int writes;
      while (requests.size() < 48) begin
        bus_request_t request;
        int pick;
        logic [11:0] address;
        pick = data_random.range(0, 9);
        request.write = 0;
        request.data = '0;
        if (pick < 4) begin
          address = shadow_address(data_random.range(0, shadow_count() - 1));
          request.address = address;
          wanted.push_back(register_value(image, address));
          wanted_error.push_back(0);
        end else if (pick < 7) begin
          do
            address = shadow_address(data_random.range(2, shadow_count() - 1));
          while (address == REG_BLACK_LONG || address == REG_NOISE_BASE);
          request.write = 1;
          request.address = address;
          request.data = data_random.next();
          set_register(image, address, request.data);
          wanted.push_back('0);
          wanted_error.push_back(0);
          if (pick == 6) begin
            requests.push_back(request);
            request.write = 0;
            request.data = '0;
            wanted.push_back(register_value(image, address));
            wanted_error.push_back(0);
          end
        end else if (pick == 7) begin
          request.address = REG_ID;
          wanted.push_back(ID_VALUE);
          wanted_error.push_back(0);
        end else if (pick == 8) begin
          request.address = REG_CONFIG;
          wanted.push_back(32'(segments));
          wanted_error.push_back(0);
        end else begin
          request.write = data_random.chance(500);
          request.address = 12'h030 + 12'(4 * data_random.range(0, 50));
          request.data = data_random.next();
          wanted.push_back('0);
          wanted_error.push_back(1);
        end
        requests.push_back(request);
      end
      apb_burst(requests, rdata, errors, waits_seen);
      reads = 0;
      writes = 0;
      foreach (requests[i]) begin
        if (waits_seen[i] != 0 || errors[i] != wanted_error[i] ||
            (!requests[i].write && rdata[i] != wanted[i]))
          fail($sformatf("back-to-back %s %0d at %h: %h pslverr %0d waits %0d, expected %h pslverr %0d",
                         requests[i].write ? string'("write") : string'("read"), i,
                         requests[i].address, rdata[i], errors[i], waits_seen[i], wanted[i],
                         wanted_error[i]));
        if (requests[i].write)
          writes++;
        else
          reads++;
      end
      $display("back to back: %0d reads and %0d writes with apb_psel held high", reads, writes);
      for (int n = 0; n < shadow_count(); n++)
        expect_read(shadow_address(n), register_value(image, shadow_address(n)),
                    "after back-to-back transfers");
      shadow_mirror = image;
    end

    // Accesses during a handshake
    bound = 7 + int'($ceil(11.0 * clk_period / pclk_period));
    write_ok(REG_COMMIT, 32'd1);
    expect_read(REG_RATIO, register_value(image, REG_RATIO), "read during a handshake");
    reg_write(REG_COMMIT, 32'd1, error, waits, aborted);
    $display("commit during a handshake waited %0d cycles", waits);
    if (error || waits < 1 || waits > bound)
      fail($sformatf("commit during a handshake: pslverr %0d, %0d waits", error, waits));
    reg_write(REG_SAT_KNEE, 32'd1000, error, waits, aborted);
    $display("shadow write during a handshake waited %0d cycles", waits);
    if (error || waits < 1 || waits > bound)
      fail($sformatf("shadow write during a handshake: pslverr %0d, %0d waits", error, waits));
    set_register(shadow_mirror, REG_SAT_KNEE, 32'd1000);
    expect_read(REG_SAT_KNEE, 32'd1000, "SAT_KNEE after waiting");

    // Back to back through the commit wait
    begin
      bus_request_t requests[$];
      logic [31:0] rdata[$];
      bit errors[$];
      int waits_seen[$];
      int wait_low[$];
      int wait_high[$];
      requests = '{{1'b1, REG_RATIO, 32'h0000_2345}, {1'b1, REG_COMMIT, 32'd1},
                   {1'b0, REG_RATIO, 32'd0}, {1'b1, REG_SAT_GAIN, 32'h0000_0321},
                   {1'b0, REG_SAT_GAIN, 32'd0}, {1'b0, REG_COMMIT, 32'd0},
                   {1'b1, REG_COMMIT, 32'd1}, {1'b1, REG_COMMIT, 32'd1},
                   {1'b0, REG_ID, 32'd0}};
      wait_low = '{0, 0, 0, 1, 0, 0, 0, 1, 0};
      wait_high = '{0, 0, 0, bound, 0, 0, 0, bound, 0};
      apb_burst(requests, rdata, errors, waits_seen);
      foreach (requests[i])
        if (errors[i] || waits_seen[i] < wait_low[i] || waits_seen[i] > wait_high[i])
          fail($sformatf("transfer %0d through the commit wait (%h): pslverr %0d, %0d waits",
                         i, requests[i].address, errors[i], waits_seen[i]));
      if (rdata[2] != 32'h0000_2345 || rdata[4] != 32'h0000_0321 || rdata[5][0] ||
          rdata[8] != ID_VALUE)
        fail($sformatf("reads through the commit wait: RATIO %h, SAT_GAIN %h, COMMIT %h, ID %h",
                       rdata[2], rdata[4], rdata[5], rdata[8]));
      $display("back to back through the commit wait: %0d and %0d wait cycles", waits_seen[3],
               waits_seen[7]);
      set_register(shadow_mirror, REG_RATIO, 32'h0000_2345);
      set_register(shadow_mirror, REG_SAT_GAIN, 32'h0000_0321);
      wait_commit_idle();
    end

    // Two commits before a frame start: the later one is used
    begin
      segment seg;
      hdr_params_t first;
      hdr_params_t second;
      first = random_params(16, 2);
      second = random_params(16, 2);
      commit_until_done(first);
      commit_until_done(second);
      seg = new_segment("two_commits", 1, 0, 0);
      seg.frames.push_back(new_frame(16, 2));
      seg.frames[0].commit = 0;
      seg.frames[0].params = second;
      run_segment(seg);
      expect_read(REG_COMMIT, 32'd0, "COMMIT after the frame took the set");
    end

    // Core reset release through the two-flop synchronizer, then bypassed in test mode
    for (int mode = 0; mode < 2; mode++) begin
      int strobes;
      @(negedge clk);
      test_mode = mode[0];
      rst_n = 0;
      reset_generation++;
      repeat (4)
        @(negedge clk);
      rst_n = 1;
      strobes = 0;
      do begin
        @(clk_strobe);
        strobes++;
        if (strobes > 8)
          fail("stream tready low 8 cycles after rst_n rose");
      end while (!(lexp_tready && sexp_tready));
      $display("test_mode %0d: tready high %0d cycles after rst_n rose", mode, strobes);
      release_cycles[mode] = strobes;
    end
    if (release_cycles[0] != release_cycles[1] + 2)
      fail("test_mode does not bypass the two-flop core reset synchronizer");
    committed_mirror = default_params(segments);

    // APB reset in test mode releases at once
    @(negedge pclk);
    presetn = 0;
    preset_generation++;
    shadow_mirror = default_params(segments);
    #(preset_min_ns);
    presetn = 1;
    apb_transfer(0, REG_RATIO, '0, data, error, waits, aborted);
    if (error || aborted || waits != 0 || data != 32'h0000_0800)
      fail($sformatf("read after presetn in test mode: %h pslverr %0d waits %0d", data, error,
                     waits));
    test_mode = 0;
  endtask

  // Core reset with the bench's own bookkeeping
  task automatic assert_core_reset();
    rst_n = 0;
    reset_generation++;
    committed_mirror = default_params(segments);
  endtask

  task automatic wait_commit_idle();
    logic [31:0] data;
    bit error;
    int waits;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REG_COMMIT, data, error, waits);
      if (!data[0])
        return;
    end
    fail("COMMIT.BUSY set for 100 reads");
  endtask

  function automatic logic [31:0] field_mask(logic [11:0] address);
    if (address >= REG_NOISE_BASE || address == REG_RATIO || address == REG_SAT_GAIN ||
        address == REG_MOTION_GAIN)
      return 32'h0000_FFFF;
    return 32'h0000_0FFF;
  endfunction

  // One small frame on the committed set
  task automatic check_committed_set(string name);
    segment seg;
    seg = new_segment(name, 1, 0, 0);
    seg.frames.push_back(new_frame(16, 2));
    seg.frames[0].commit = 0;
    seg.frames[0].params = committed_mirror;
    random_scene(seg.frames[0]);
    run_segment(seg);
  endtask

  // Rising pclk edges after an event, up to and including an edge
  function automatic int edges_after(real event_time, real edge_time);
    return int'($ceil((edge_time - event_time) / pclk_period));
  endfunction

  // Whether the first pclk edge after an event, or one at the same time, lies within the
  // sampling margin
  function automatic bit edge_near(real event_time, real edge_time);
    real gap;
    gap = edge_time - event_time;
    gap = gap - pclk_period * $floor(gap / pclk_period + 0.5);
    return gap < sample_margin_ns && gap > -0.001;
  endfunction

  // Outcome of a shadow or COMMIT write from the edge that closes its setup phase: 0 taken,
  // 1 refused, 2 either. A pclk edge close to the event may or may not sample it, so the
  // boundary moves by one edge and both outcomes are allowed there.
  function automatic int write_outcome(real setup_edge, real fall_time, real release_time);
    int count;
    if (setup_edge > release_time) begin
      count = edges_after(release_time, setup_edge);
      if (edge_near(release_time, setup_edge) && (count == 2 || count == 3))
        return 2;
      return (count <= 2) ? 1 : 0;
    end
    if (setup_edge > fall_time) begin
      count = edges_after(fall_time, setup_edge);
      if (edge_near(fall_time, setup_edge) && (count == 2 || count == 3))
        return 2;
      return (count <= 2) ? 0 : 1;
    end
    return 0;
  endfunction

  function automatic string edge_name(real setup_edge, real fall_time, real release_time);
    if (setup_edge > release_time)
      return $sformatf("edge %0d after the core's release", edges_after(release_time, setup_edge));
    if (setup_edge > fall_time)
      return $sformatf("edge %0d after the fall", edges_after(fall_time, setup_edge));
    return "an edge before the fall";
  endfunction

  // Core reset of the minimum length with its fall at a given time; gives the time at which
  // the core's reset synchronizer releases
  task automatic timed_core_reset(real fall_time, output real release_time);
    #(fall_time - $realtime);
    assert_core_reset();
    #(rst_min_ns);
    rst_n = 1;
    repeat (2)
      @(posedge clk);
    release_time = $realtime;
  endtask

  // Read back a write judged against a reset, and check it against the mirror
  task automatic check_reset_write(string what, bit commit, logic [11:0] address,
                                   logic [31:0] old_value, logic [31:0] new_value, bit error,
                                   bit after_release);
    logic [31:0] data;
    bit read_error;
    int waits;
    wait_core_ready();
    if (commit) begin
      wait_commit_idle();
      repeat (4)
        @(negedge pclk);
      reg_read(REG_COMMIT, data, read_error, waits);
      if (error && data != 32'd0)
        fail($sformatf("%s: refused with pslverr, but COMMIT reads %h", what, data));
      if (!error && !after_release && data != 32'd0)
        fail($sformatf("%s: COMMIT reads %h, but rst_n must abort this commit", what, data));
      if (!error && after_release && data != 32'd2)
        fail($sformatf("%s: taken, but COMMIT reads %h", what, data));
      $display("%s: pslverr %0d, COMMIT %h", what, error, data);
      if (data[1]) begin
        committed_mirror = shadow_mirror;
        check_committed_set($sformatf("reset_edge%0d", reset_generation));
      end
    end else begin
      reg_read(address, data, read_error, waits);
      if (data != old_value && data != new_value)
        fail($sformatf("%s: register holds %h, neither %h before nor %h written", what, data,
                       old_value, new_value));
      if (error && data != old_value)
        fail($sformatf("%s: refused with pslverr, but the register changed to %h", what, data));
      if (!error && data != new_value)
        fail($sformatf("%s: taken, but the register holds %h", what, data));
      $display("%s: pslverr %0d, register %s", what, error,
               error ? string'("unchanged") : string'("written"));
      if (!error)
        set_register(shadow_mirror, address, new_value);
    end
  endtask

  // A shadow or COMMIT write against an edge of rst_n. The edge is placed on a falling edge of
  // clk inside a window of one pclk cycle, so the window also sets the phase of pclk against
  // clk. That cycle is the write's access cycle (place 1), its setup cycle (place 0), or a cycle
  // before the setup cycle (place -1 and lower).
  task automatic reset_edge_case(bit rising, int place, int window, bit commit,
                                 logic [11:0] address);
    real window_ns;
    real cycle_start;
    real setup_edge;
    real target;
    real edge_time;
    real fall_time;
    real release_time;
    int outcome;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    string cycle_name;
    string what;

    wait_core_ready();
    wait_commit_idle();
    if (commit)
      address = REG_COMMIT;
    old_value = commit ? 32'd0 : register_value(shadow_mirror, address);
    new_value = commit ? 32'd1 : old_value ^ field_mask(address);
    window_ns = pclk_period / 5.0;

    // Find a clk falling edge in the window, far enough ahead for the whole reset
    apb_acquire();
    forever begin
      @(posedge pclk);
      cycle_start = $realtime + real'(5 - ((place < 0) ? place : 0)) * pclk_period;
      target = cycle_start + real'(place) * pclk_period + window_ns * real'(window);
      edge_time = last_clk_fall;
      while (edge_time < target)
        edge_time += clk_period;
      if (edge_time < target + window_ns)
        break;
    end
    fall_time = rising ? edge_time - rst_min_ns : edge_time;
    setup_edge = cycle_start + pclk_period;

    fork
      timed_core_reset(fall_time, release_time);
      begin
        #(cycle_start - $realtime);
        apb_transfer(1, address, new_value, data, error, waits, aborted);
      end
    join
    apb_release();

    if (place == 1)
      cycle_name = "access cycle";
    else if (place == 0)
      cycle_name = "setup cycle";
    else
      cycle_name = $sformatf("cycle %0d before the setup cycle", -place);
    what = $sformatf("rst_n %s %0.3f ns into the %s, %s write, setup closes on %s",
                     rising ? "rises" : "falls",
                     edge_time - cycle_start - real'(place) * pclk_period, cycle_name,
                     commit ? "COMMIT" : $sformatf("%h", address),
                     edge_name(setup_edge, fall_time, release_time));
    if (aborted || waits != 0)
      fail($sformatf("%s: %0d waits, cut %0d", what, waits, aborted));
    outcome = write_outcome(setup_edge, fall_time, release_time);
    if (outcome != 2 && error != outcome[0])
      fail($sformatf("%s: pslverr %0d, expected %0d", what, error, outcome[0]));
    check_reset_write(what, commit, address, old_value, new_value, error,
                      setup_edge > release_time);
  endtask

  // A shadow write that waits for a handshake when rst_n falls
  task automatic reset_wait_case(int delay, logic [11:0] address);
    real commit_end;
    real fall_time;
    real release_time;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    string what;

    wait_core_ready();
    wait_commit_idle();
    old_value = register_value(shadow_mirror, address);
    new_value = old_value ^ field_mask(address);
    apb_acquire();
    apb_transfer(1, REG_COMMIT, 32'd1, data, error, waits, aborted);
    if (error || waits != 0)
      fail("commit before a waiting write refused");
    commit_end = $realtime;
    fall_time = last_clk_fall + clk_period * real'(2 + 2 * delay);
    fork
      timed_core_reset(fall_time, release_time);
      apb_transfer(1, address, new_value, data, error, waits, aborted);
    join
    apb_release();
    what = $sformatf("rst_n falls %0.3f ns after the commit, %h write waiting %0d cycles",
                     fall_time - commit_end, address, waits);
    if (aborted)
      fail($sformatf("%s: cut", what));
    check_reset_write(what, 0, address, old_value, new_value, error, 0);
    reg_read(REG_COMMIT, data, error, waits);
    if (data != 32'd0)
      fail($sformatf("%s: COMMIT reads %h after the reset, the commit must be lost", what, data));
  endtask

  // APB writes against both edges of rst_n, then accesses right after it
  task automatic test_reset_edges();
    hdr_params_t small_set;
    logic [11:0] targets[8];
    int count;

    // Shadow set of a small frame, so that a commit can be checked on video
    small_set = random_params(16, 2);
    for (int n = 0; n < shadow_count(); n++) begin
      logic [11:0] address;
      address = shadow_address(n);
      if (address != REG_NOISE_BASE &&
          register_value(small_set, address) != register_value(shadow_mirror, address)) begin
        write_ok(address, register_value(small_set, address));
        set_register(shadow_mirror, address, register_value(small_set, address));
      end
    end
    targets = '{REG_RATIO, REG_SAT_GAIN, REG_MOTION_GAIN, REG_BLACK_SHORT, REG_SAT_KNEE,
                REG_NOISE_BASE + 12'h024, REG_NOISE_BASE + 12'h058, REG_NOISE_BASE + 12'h030};
    count = 0;

    // Each edge in every window of the setup and the access cycle
    for (int rising = 0; rising < 2; rising++)
      for (int place = 1; place >= 0; place--)
        for (int window = 0; window < 5; window++)
          for (int commit = 0; commit < 2; commit++) begin
            reset_edge_case(rising[0], place, window, commit[0], targets[count % 8]);
            count++;
          end

    // Writes later in the reset, then after it across the end of the refusal window
    for (int place = -1; place >= -3; place--)
      for (int commit = 0; commit < 2; commit++) begin
        reset_edge_case(0, place, count % 5, commit[0], targets[count % 8]);
        count++;
      end
    for (int place = -1; place >= -5; place--)
      for (int commit = 0; commit < 2; commit++) begin
        reset_edge_case(1, place, count % 5, commit[0], targets[count % 8]);
        count++;
      end

    // Writes that wait for a handshake
    for (int delay = 0; delay < 8; delay++) begin
      reset_wait_case(delay, targets[count % 8]);
      count++;
    end
    $display("%0d writes against rst_n edges", count);

    // Accesses that raise apb_psel on the first falling edge of pclk after rst_n rises
    for (int k = 0; k < 4; k++) begin
      real fall_time;
      real release_time;
      real cycle_start;
      int outcome;
      logic [31:0] old_value;
      logic [31:0] data;
      bit error;
      bit aborted;
      int waits;
      string what;
      wait_core_ready();
      wait_commit_idle();
      old_value = k[0] ? register_value(shadow_mirror, REG_MOTION_GAIN) : 32'd0;
      apb_acquire();
      @(posedge pclk);
      cycle_start = $realtime + 6.0 * pclk_period;
      fall_time = (k[1] ? cycle_start - pclk_period + 15.0 : cycle_start + 5.0) - rst_min_ns;
      fork
        timed_core_reset(fall_time, release_time);
        begin
          #(cycle_start - $realtime);
          apb_transfer(k[0], k[0] ? REG_MOTION_GAIN : REG_STATUS, old_value ^ 32'h0000_FFFF, data,
                       error, waits, aborted);
        end
      join
      apb_release();
      outcome = write_outcome(cycle_start + pclk_period, fall_time, release_time);
      what = $sformatf("%s with apb_psel rising %0.1f ns after rst_n, setup closes on %s",
                       k[0] ? string'("MOTION_GAIN write") : string'("STATUS read"),
                       cycle_start + 0.5 * pclk_period - fall_time - rst_min_ns,
                       edge_name(cycle_start + pclk_period, fall_time, release_time));
      if (aborted || waits != 0)
        fail($sformatf("%s: %0d waits, cut %0d", what, waits, aborted));
      if (k[0]) begin
        if (outcome != 2 && error != outcome[0])
          fail($sformatf("%s: pslverr %0d, expected %0d", what, error, outcome[0]));
        check_reset_write(what, 0, REG_MOTION_GAIN, old_value, old_value ^ 32'h0000_FFFF,
                          error, 1);
      end else begin
        if (error || data[3:0] != 0 || (outcome != 2 && data[8] != outcome[0]) ||
            data[9] != reset_seen)
          fail($sformatf("%s: %h pslverr %0d, CORE_RESET expected %0d, CORE_RESET_SEEN %0d", what,
                         data, error, outcome[0], reset_seen));
        $display("%s: STATUS %h", what, data);
      end
    end
  endtask

  // Rising pclk edge n after a time, where edge 0 is the last one at or before it
  function automatic real pclk_edge(real event_time, int n);
    return pclk_start + pclk_period * ($floor((event_time - pclk_start) / pclk_period) + real'(n));
  endfunction

  function automatic real pclk_phase(real event_time);
    return event_time - pclk_edge(event_time, 0);
  endfunction

  // First rising clk edge after a time, while clk runs
  function automatic real clk_rise_after(real event_time);
    real rise;
    rise = last_clk_fall + clk_period / 2.0;
    while (rise <= event_time)
      rise += clk_period;
    return rise;
  endfunction

  // Edge counts of the interface tables
  localparam int FROM_FALL = 0;
  localparam int FROM_RELEASE = 1;
  localparam int FROM_SAMPLING = 2;

  // STATUS transfer on a counted edge, with the {CORE_RESET_SEEN, CORE_RESET} that a read returns
  typedef struct {
    int count_from;
    int edge_number;
    bit write;
    logic [1:0] wanted;
  } probe_t;

  function automatic string probe_name(probe_t probe);
    string place;
    if (probe.count_from == FROM_FALL && probe.edge_number <= 0)
      place = $sformatf("edge %0d before rst_n falls", 1 - probe.edge_number);
    else if (probe.count_from == FROM_FALL)
      place = $sformatf("edge %0d after rst_n falls", probe.edge_number);
    else if (probe.count_from == FROM_RELEASE)
      place = $sformatf("edge %0d after the core's release", probe.edge_number);
    else
      place = $sformatf("sampling edge %0d after presetn", probe.edge_number);
    return {probe.write ? "clearing write" : "read", " at ", place};
  endfunction

  // Sampling edges follow the two edges of the APB reset synchronizer
  function automatic real probe_time(probe_t probe, real fall_time, real release_time,
                                     real preset_rise);
    case (probe.count_from)
      FROM_FALL: return pclk_edge(fall_time, probe.edge_number);
      FROM_RELEASE: return pclk_edge(release_time, probe.edge_number);
      default: return pclk_edge(preset_rise, probe.edge_number + 2);
    endcase
  endfunction

  // STATUS transfer whose setup phase closes at a given rising pclk edge. A write clears
  // CORE_RESET_SEEN alone, so that event flags set in traffic stay for the final check.
  task automatic status_probe(real setup_edge, probe_t probe, string name);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    if (setup_edge - pclk_period / 2.0 < $realtime + 0.001)
      fail($sformatf("bench: %s: %s placed too close to the transfer before it", name,
                     probe_name(probe)));

    // Idle the bus up to the falling edge that opens the setup phase
    while ($realtime < setup_edge - 1.5 * pclk_period) begin
      @(negedge pclk);
      apb_psel = 0;
      apb_penable = 0;
    end
    apb_phases(probe.write, REG_STATUS, probe.write ? STATUS_CORE_RESET_SEEN : 32'd0, data, error,
               waits, aborted);
    if ($realtime < setup_edge + pclk_period - 0.01 || $realtime > setup_edge + pclk_period + 0.01)
      fail($sformatf("bench: %s: %s closed its setup phase at %0.3f ns, not %0.3f ns", name,
                     probe_name(probe), $realtime - pclk_period, setup_edge));
    if (aborted || error || waits != 0)
      fail($sformatf("%s: %s: pslverr %0d, %0d waits, cut %0d", name, probe_name(probe), error,
                     waits, aborted));
    if (probe.write) begin
      $display("%s: %s", name, probe_name(probe));
      return;
    end
    if (data[9:8] != probe.wanted || (data & 32'hFFFF_FCF0) != 0)
      fail($sformatf("%s: %s: STATUS %h, expected CORE_RESET_SEEN %0d and CORE_RESET %0d", name,
                     probe_name(probe), data, probe.wanted[1], probe.wanted[0]));
    $display("%s: %s: STATUS %h", name, probe_name(probe), data);
  endtask

  task automatic run_probes(probe_t probes[$], real fall_time, real release_time, real preset_rise,
                            string name);
    foreach (probes[i]) begin
      status_probe(probe_time(probes[i], fall_time, release_time, preset_rise), probes[i], name);
      if (!probes[i].write)
        reset_seen = probes[i].wanted[1];
    end
    apb_idle();
  endtask

  // rst_n of the minimum length with STATUS transfers around it. The fall is placed on a falling
  // clk edge 2 to 8 ns after a rising pclk edge, so that no pclk edge comes too close to the fall
  // or to the core's release to sample it.
  task automatic seen_core_reset(string name, bit traffic, probe_t probes[$]);
    real fall_time;
    real rise_time;
    real release_time;
    apb_acquire();
    apb_paused = 1;
    apb_pauses++;
    fall_time = last_clk_fall + clk_period;
    while (fall_time < $realtime + 3.0 * pclk_period || pclk_phase(fall_time) < 2.0 ||
           pclk_phase(fall_time) > 8.0)
      fall_time += clk_period;
    rise_time = fall_time + rst_min_ns;
    release_time = clk_rise_after(clk_rise_after(rise_time));
    if (clk_rise_after(rise_time) - rise_time < 0.2 ||
        rise_time - clk_rise_after(rise_time) + clk_period < 0.2)
      fail($sformatf("bench: %s: rst_n rises on a clk edge", name));
    if (pclk_phase(release_time) < 1.0 || pclk_phase(release_time) > pclk_period - 1.0)
      fail($sformatf("bench: %s: the core's release falls %0.3f ns after a pclk edge", name,
                     pclk_phase(release_time)));
    $display("%s: rst_n falls %0.3f ns after a pclk edge, the core releases %0.3f ns after one",
             name, pclk_phase(fall_time), pclk_phase(release_time));

    fork
      begin
        #(fall_time - $realtime - 1.0);
        @(negedge clk);
        if (traffic)
          cut_by_reset(0);
        else
          assert_core_reset();
        #(rst_min_ns);
        rst_n = 1;
        repeat (2)
          @(posedge clk);
        if ($realtime - release_time > 0.01 || release_time - $realtime > 0.01)
          fail($sformatf("bench: %s: the core's release expected at %0.3f ns", name,
                         release_time));
      end
      run_probes(probes, fall_time, release_time, 0.0, name);
    join
    apb_release();
    apb_paused = 0;
  endtask

  // presetn of the minimum length, alone or with rst_n, with STATUS transfers on the sampling
  // edges after it. Both edges of presetn are placed 5 ns after a rising pclk edge.
  task automatic seen_apb_reset(string name, bit with_core, probe_t probes[$]);
    real fall_time;
    real rise_time;
    real core_rise;
    real release_time;
    apb_acquire();
    apb_paused = 1;
    apb_pauses++;
    fall_time = pclk_edge($realtime, 2) + 5.0;
    rise_time = pclk_edge(fall_time + (with_core ? rst_min_ns : preset_min_ns), 1) + 5.0;

    // Move the rise of rst_n off a clk edge
    core_rise = rise_time;
    if (clk_rise_after(core_rise) - core_rise < 0.2 ||
        core_rise - clk_rise_after(core_rise) + clk_period < 0.2)
      core_rise += 0.5;
    release_time = clk_rise_after(clk_rise_after(core_rise));
    if (with_core && release_time > pclk_edge(rise_time, 3) - 1.0)
      fail($sformatf("bench: %s: the core releases after the first sampling edge", name));
    $display("%s: presetn%s low for %0.1f ns", name, with_core ? " and rst_n" : "",
             rise_time - fall_time);

    fork
      begin
        #(fall_time - $realtime);
        presetn = 0;
        preset_generation++;
        shadow_mirror = default_params(segments);
        if (with_core)
          assert_core_reset();
        #(rise_time - $realtime);
        presetn = 1;
        if (with_core) begin
          #(core_rise - $realtime);
          rst_n = 1;
        end
      end
      run_probes(probes, 0.0, 0.0, rise_time, name);
    join
    apb_release();
    apb_paused = 0;
  endtask

  // STATUS.CORE_RESET_SEEN around each reset, and the layout revision in ID
  task automatic test_reset_seen();
    logic [31:0] data;
    bit error;
    int waits;
    bit traffic_done;
    segment seg;

    // Check ID and the flag that power-up left
    reg_read(REG_ID, data, error, waits);
    if (error || data != ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    $display("ID %h: block %h, major version %0d, layout revision %0d", data, data[31:16],
             data[15:8], data[7:0]);
    expect_read(REG_STATUS, STATUS_CORE_RESET_SEEN, "STATUS after power-up");

    // Reset each side alone in traffic, with ID reads in the background
    seg = new_segment("reset_seen", 3, 300, 126);
    for (int f = 0; f < 8; f++) begin
      seg.frames.push_back(new_frame(64, 12));
      seg.frames[f].blank_cycles = 24;
    end
    traffic_done = 0;
    fork
      begin
        run_segment(seg);
        traffic_done = 1;
      end
      begin
        wait_short_frame(1, 2);
        wait_mid_rows(4);
        seen_core_reset("rst_n in traffic", 1,
                        '{'{FROM_FALL, 1, 1, 2'b00}, '{FROM_FALL, 3, 0, 2'b01},
                          '{FROM_RELEASE, 1, 0, 2'b11}, '{FROM_RELEASE, 3, 1, 2'b00},
                          '{FROM_RELEASE, 5, 0, 2'b00}});
        wait_short_frame(3, 2);
        wait_mid_rows(4);
        seen_apb_reset("presetn in traffic", 0,
                       '{'{FROM_SAMPLING, 1, 0, 2'b01}, '{FROM_SAMPLING, 3, 0, 2'b10},
                         '{FROM_SAMPLING, 5, 1, 2'b00}, '{FROM_SAMPLING, 7, 0, 2'b00}});
        wait_short_frame(4, 2);
        wait_mid_rows(4);
        seen_core_reset("rst_n in traffic again", 1,
                        '{'{FROM_FALL, 2, 0, 2'b00}, '{FROM_FALL, 4, 0, 2'b11},
                          '{FROM_RELEASE, 1, 1, 2'b00}, '{FROM_RELEASE, 3, 0, 2'b10},
                          '{FROM_RELEASE, 5, 1, 2'b00}, '{FROM_RELEASE, 7, 0, 2'b00}});
        wait_short_frame(6, 2);
        wait_mid_rows(4);
        seen_apb_reset("presetn in traffic again", 0,
                       '{'{FROM_SAMPLING, 1, 1, 2'b00}, '{FROM_SAMPLING, 3, 0, 2'b10}});
      end
      while (!traffic_done) begin
        reg_read(REG_ID, data, error, waits, 1);
        if (!error && data != ID_VALUE)
          fail($sformatf("ID reads %h in traffic", data));
        repeat (3)
          @(negedge pclk);
      end
    join
    begin
      bit dropped;
      dropped = 0;
      foreach (seg.frames[f])
        dropped |= seg.frames[f].expect_short_dropped;
      check_status(dropped ? STATUS_SHORT_DROPPED : 4'b0000, 4'b0000, "reset_seen traffic");
    end

    // Place a minimum rst_n pulse between two reads of STATUS
    seen_core_reset("short rst_n", 0,
                    '{'{FROM_FALL, -1, 0, 2'b00}, '{FROM_RELEASE, 3, 0, 2'b10}});

    // Write every other bit, then bit 9 twice
    write_ok(REG_STATUS, 32'hFFFF_FDFF);
    expect_read(REG_STATUS, STATUS_CORE_RESET_SEEN, "STATUS after writing all bits but 9");
    clear_reset_seen("no reset");
    clear_reset_seen("no reset, flag clear");

    // Clear in the cycle of the first set, then after the release
    seen_core_reset("set and clear in one cycle", 0,
                    '{'{FROM_FALL, 2, 1, 2'b00}, '{FROM_FALL, 4, 0, 2'b11},
                      '{FROM_RELEASE, 2, 1, 2'b00}, '{FROM_RELEASE, 4, 0, 2'b00}});

    // Assert both resets together, then presetn alone with a clear on the second sampling edge
    seen_apb_reset("both resets", 1,
                   '{'{FROM_SAMPLING, 1, 0, 2'b01}, '{FROM_SAMPLING, 3, 0, 2'b10}});
    clear_reset_seen("both resets");
    seen_apb_reset("both resets again", 1,
                   '{'{FROM_SAMPLING, 1, 1, 2'b00}, '{FROM_SAMPLING, 3, 0, 2'b10}});
    clear_reset_seen("both resets again");
    seen_apb_reset("presetn", 0,
                   '{'{FROM_SAMPLING, 2, 1, 2'b00}, '{FROM_SAMPLING, 4, 0, 2'b00}});
    expect_read(REG_STATUS, 32'd0, "STATUS at the end");
  endtask

  //--------------------------------------------------------------------------------------------
  // Pairing runs

  // Segment at stagger 0 whose short frame starts lead the long ones by a number of cycles
  function automatic segment lead_segment(string name, int count, int width, int height, int lead);
    segment seg;
    seg = new_segment(name, 0, 0, 0);
    seg.short_coupled = 0;
    add_frames(seg, count, width, height);
    foreach (seg.frames[f])
      seg.frames[f].short_lead = lead;
    return seg;
  endfunction

  // Show how a long frame start followed its short frame start
  function automatic void report_lead(segment seg, int f);
    frame_plan plan;
    plan = seg.frames[f];
    $display("%s frame %0d: short start presented at cycle %0d, long start taken at %0d (%0d later), %0d long beats taken between",
             seg.name, f, plan.short_present_cycle, plan.long_launch_cycle,
             plan.long_launch_cycle - plan.short_present_cycle, plan.long_beats_after_short);
  endfunction

  // Short frame lost by a missing tuser at stagger 0
  task automatic test_pair_short_missing();
    segment seg;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    seg = lead_segment("short_missing", 7, 32, 3, 2);
    seg.frames[2].short_error = ERR_MISSING_USER;
    $display("short_missing: short frame 2 without sexp_tuser, so long frame 2 must be dropped with it");
    run_pair_segment(seg);
    foreach (seg.frames[f])
      report_lead(seg, f);

    // Check that nothing is left waiting
    if (!sexp_tready || !lexp_tready)
      fail("short_missing: sexp_tready or lexp_tready low after the last frame");
    check_status(STATUS_SHORT_ERROR | STATUS_LONG_DROPPED, STATUS_LONG_ERROR | STATUS_SHORT_DROPPED,
                 "short_missing");
  endtask

  // Early long tlast at stagger 0, next short start while the long stream drops the rest
  task automatic test_pair_long_dropping();
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    for (int lead = 1; lead <= 6; lead++) begin
      segment seg;
      string name;
      name = $sformatf("long_dropping_lead%0d", lead);
      seg = lead_segment(name, 5, 32, 3, lead);
      foreach (seg.frames[f])
        seg.frames[f].short_lead = 1 + (lead + 2 * f) % 6;
      seg.frames[1].long_error = ERR_EARLY_LAST;
      seg.frames[1].long_error_row = 1;
      seg.frames[1].long_error_beat = 5;
      seg.frames[1].long_tail_hold = lead - 1;
      seg.frames[2].short_lead = lead;
      $display("%s: lexp_tlast on beat 5 of row 1 in long frame 1, short frame 2 presented %0d cycles before long frame 2",
               name, lead);
      run_pair_segment(seg);
      foreach (seg.frames[f])
        report_lead(seg, f);
      check_status(STATUS_LONG_ERROR, STATUS_SHORT_ERROR, name);
    end
  endtask

  // Core reset at stagger 0 with the short start ahead, then at staggers of 1 to 21 rows
  task automatic test_pair_reset_stagger0();
    int staggers[4] = '{1, 6, 11, 21};
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;

    // Reset inside frame 1 of both streams at stagger 0, with 0, 3 and 6 long beats dropped
    // between the next short and long starts
    for (int t = 0; t < 3; t++) begin
      segment seg;
      string name;
      int width;
      int height;
      int lead;
      width = 8 * event_random.range(15, 40);
      height = event_random.range(6, 12);
      lead = 1 + 3 * t;
      name = $sformatf("reset_stagger0_%0d", t);
      seg = lead_segment(name, 4, width, height, lead);
      seg.frames[1].long_tail_hold = lead - 1;
      $display("%s: rst_n inside frame 1 of both streams, then short frame 2 presented %0d cycles before long frame 2",
               name, lead);
      fork
        run_pair_segment(seg);
        begin
          while (!(long_frame_index == 1 && short_frame_index == 1 && !short_next_is_first &&
                   short_rows_in_frame >= 1 && short_rows_in_frame <= height - 3 &&
                   long_beat_in_row >= 1 && long_beat_in_row < width / 2 - 4 &&
                   short_beat_in_row >= 1 && short_beat_in_row < width / 2 - 4))
            @(negedge clk);
          $display("%s: reset with the long stream in row %0d and the short stream in row %0d of frame 1",
                   name, long_rows_in_frame, short_rows_in_frame);
          core_reset(rst_min_ns, 0, 0.0);
        end
      join
      report_lead(seg, 2);
      check_status(4'b0000, 4'b1111, name);
    end

    // Reset with the long stream already in frame 2 and the short stream in frame 1
    foreach (staggers[s]) begin
      segment seg;
      string name;
      int width;
      int height;
      width = (staggers[s] < 12) ? 8 * event_random.range(15, 40) : 120;
      height = (staggers[s] < 12) ? 12 : staggers[s] + 3;
      name = $sformatf("reset_stagger%0d", staggers[s]);
      seg = new_segment(name, staggers[s], 0, 0);
      add_frames(seg, 4, width, height);
      $display("%s: rst_n with the long stream in frame 2 and the short stream in frame 1, so short frame 2 must be discarded",
               name);
      fork
        run_pair_segment(seg);
        begin
          while (!(long_frame_index == 2 && !long_next_is_first && long_beat_in_row >= 1 &&
                   short_frame_index == 1 && !short_next_is_first && short_beat_in_row >= 1))
            @(negedge clk);
          $display("%s: reset with the long stream in row %0d of frame 2 and the short stream in row %0d of frame 1",
                   name, long_rows_in_frame, short_rows_in_frame);
          core_reset(rst_min_ns, 0, 0.0);
        end
      join
      if (seg.frames[2].processed || !seg.frames[3].processed)
        fail($sformatf("bench: %s reset did not fall between the long and short starts of frame 2",
                       name));
      check_status(STATUS_SHORT_DROPPED, STATUS_LONG_ERROR | STATUS_SHORT_ERROR, name);
    end
  endtask

  // Long frame lost by a missing tuser at stagger 3
  task automatic test_pair_long_missing();
    segment seg;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    seg = new_segment("long_missing", 3, 0, 0);
    add_frames(seg, 6, 16, 2);
    seg.frames[2].long_error = ERR_MISSING_USER;
    seg.frames[2].short_hold_beat = 0;
    seg.frames[2].short_hold_long = 3;
    $display("long_missing: long frame 2 without lexp_tuser, short frame 2 sent while long frame 3 waits");
    run_pair_segment(seg);
    $display("long_missing: long frame 3 taken at cycle %0d, short frame 2 at %0d",
             seg.frames[3].long_launch_cycle, seg.frames[2].short_start_cycle);
    check_status(STATUS_LONG_ERROR | STATUS_SHORT_DROPPED, STATUS_SHORT_ERROR, "long_missing");
  endtask

  // Stray short tuser in mid-frame while long frame 3 waits
  task automatic test_pair_mid_tuser_stray();
    segment seg;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    seg = new_segment("mid_tuser_stray", 3, 0, 0);
    add_frames(seg, 7, 16, 2);
    seg.frames[2].short_error = ERR_MID_USER;
    seg.frames[2].short_error_row = 0;
    seg.frames[2].short_error_beat = 3;
    seg.frames[2].short_hold_beat = 3;
    seg.frames[2].short_hold_long = 3;
    seg.frames[3].processed = 0;
    $display("mid_tuser_stray: sexp_tuser on beat 3 of row 0 of short frame 2 while long frame 3 waits");
    run_pair_segment(seg);
    $display("mid_tuser_stray: long frame 3 taken at cycle %0d, stray tuser at %0d",
             seg.frames[3].long_launch_cycle, seg.frames[2].short_error_cycle);
    check_status(STATUS_SHORT_ERROR | STATUS_SHORT_DROPPED, STATUS_LONG_ERROR, "mid_tuser_stray");
  endtask

  // Short frame cut by the next frame's tuser while long frame 3 waits
  task automatic test_pair_mid_tuser_start();
    segment seg;
    bit done;
    longint low_start[$];
    longint low_end[$];
    longint longest;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    seg = new_segment("mid_tuser_start", 3, 0, 0);
    add_frames(seg, 6, 16, 2);
    seg.frames[2].short_error = ERR_TRUNCATE;
    seg.frames[2].short_error_row = 0;
    seg.frames[2].short_error_beat = 3;
    seg.frames[3].short_hold_beat = 0;
    seg.frames[3].short_hold_long = 3;
    seg.frames[3].processed = 0;
    $display("mid_tuser_start: short frame 2 cut after beat 2 of row 0 by short frame 3 while long frame 3 waits");
    done = 0;
    fork
      begin
        run_pair_segment(seg);
        done = 1;
      end

      // Record every run of lexp_tready low under a waiting beat
      begin
        longint since;
        since = -1;
        while (!done) begin
          @(clk_strobe);
          if (lexp_tvalid && !lexp_tready && rst_n) begin
            if (since < 0)
              since = cycle;
          end else if (since >= 0) begin
            low_start.push_back(since);
            low_end.push_back(cycle - 1);
            since = -1;
          end
        end
      end
    join

    // Fail on a long stream held through a whole short frame
    longest = 0;
    foreach (low_start[r]) begin
      if (low_end[r] - low_start[r] + 1 > longest)
        longest = low_end[r] - low_start[r] + 1;
      foreach (seg.frames[f])
        if (seg.frames[f].short_start_cycle >= 0 && low_start[r] <= seg.frames[f].short_start_cycle &&
            low_end[r] >= seg.frames[f].short_end_cycle)
          fail($sformatf("mid_tuser_start: lexp_tready low from cycle %0d to %0d, through short frame %0d",
                         low_start[r], low_end[r], f));
    end
    $display("mid_tuser_start: longest lexp_tready low run %0d cycles, short frame 3 took cycles %0d to %0d",
             longest, seg.frames[3].short_start_cycle, seg.frames[3].short_end_cycle);
    check_status(STATUS_SHORT_ERROR, STATUS_LONG_ERROR, "mid_tuser_start");
  endtask

  // Long frame cut by the next frame's tuser, at stagger 3 with its start waiting and at
  // stagger 0 with its short frame in progress
  task automatic test_pair_long_tuser_start();
    segment seg;
    bit done;
    longint long_taken[$];
    int before_short;
    int before_next;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;

    // Fail a hang within about two seconds of simulation, not at the run's usual limit
    watchdog_cycles = cycle + 20000;

    // Run both tries from one loop, because Verilator builds a copy of the pairing tasks for
    // every call
    for (int t = 0; t < 2; t++) begin
      if (t == 0) begin
        seg = new_segment("long_tuser_start3", 3, 0, 0);
        add_frames(seg, 7, 16, 2);
        seg.frames[2].long_error = ERR_TRUNCATE;
        seg.frames[2].long_error_row = 0;
        seg.frames[2].long_error_beat = 3;
        seg.frames[3].processed = 0;
        $display("long_tuser_start3: long frame 2 cut after beat 2 of row 0 by long frame 3 while its start waits");
      end else begin
        seg = lead_segment("long_tuser_start0", 7, 32, 3, 2);
        seg.frames[1].long_error = ERR_TRUNCATE;
        seg.frames[1].long_error_row = 1;
        seg.frames[1].long_error_beat = 3;
        seg.frames[1].hold_at_error = 0;
        seg.frames[1].output_cut = 1;
        seg.frames[2].processed = 0;
        $display("long_tuser_start0: long frame 1 cut after beat 2 of row 1 by long frame 2, short frames at their usual times");
      end

      done = 0;
      long_taken.delete();
      fork
        begin
          run_pair_segment(seg);
          done = 1;
        end

        // Record the cycle of every long beat taken
        while (!done) begin
          @(clk_strobe);
          if (lexp_tvalid && lexp_tready && rst_n)
            long_taken.push_back(cycle);
        end
      join

      // Check that the error came while long frame 2 waited for short frame 2
      if (t == 0) begin
        if (seg.frames[2].long_launch_cycle >= seg.frames[3].long_launch_cycle ||
            seg.frames[2].short_present_cycle <= seg.frames[3].long_launch_cycle)
          fail("bench: long_tuser_start3: short frame 2 was presented before long frame 3's tuser");
        $display("long_tuser_start3: long frame 2 taken at cycle %0d, long frame 3 at %0d, short frame 2 presented at %0d",
                 seg.frames[2].long_launch_cycle, seg.frames[3].long_launch_cycle,
                 seg.frames[2].short_present_cycle);
      end

      // Check that short frame 2 came while long frame 2 was dropped, after its 8th beat
      if (t == 1) begin
        before_short = 0;
        before_next = 0;
        foreach (long_taken[b]) begin
          before_short += int'(long_taken[b] >= seg.frames[2].long_launch_cycle &&
                               long_taken[b] < seg.frames[2].short_present_cycle);
          before_next += int'(long_taken[b] >= seg.frames[2].short_present_cycle &&
                              long_taken[b] < seg.frames[3].long_launch_cycle);
        end
        $display("long_tuser_start0: short frame 2 presented at cycle %0d after %0d beats of long frame 2, taken at %0d, %0d long beats before long frame 3",
                 seg.frames[2].short_present_cycle, before_short, seg.frames[2].short_start_cycle,
                 before_next);
        if (before_short < 8 || before_next == 0)
          fail("bench: long_tuser_start0: short frame 2 not presented after the 8th beat of long frame 2 and before its end");
      end

      if (!sexp_tready || !lexp_tready)
        fail($sformatf("%s: sexp_tready or lexp_tready low after the last frame", seg.name));
      check_status(STATUS_LONG_ERROR | STATUS_SHORT_DROPPED, STATUS_SHORT_ERROR, seg.name);
    end
  endtask

  // Long frames cut in row 1 while the short stream holds back, each one an orphan
  task automatic test_pair_orphans();
    int counts[7] = '{1, 2, 3, 4, 6, 21, 31};
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    foreach (counts[c]) begin
      segment seg;
      string name;
      int n;
      n = counts[c];
      name = $sformatf("orphans%0d", n);
      seg = new_segment(name, 0, 0, 0);
      seg.short_coupled = 0;
      seg.long_lead = 1 << 20;
      add_frames(seg, n + 2, 16, 3);
      for (int f = 0; f < n; f++) begin
        seg.frames[f].long_error = ERR_EARLY_LAST;
        seg.frames[f].long_error_row = 1;
        seg.frames[f].long_error_beat = f % 7;
        seg.frames[f].processed = 0;
      end
      seg.frames[0].short_after_long = n;
      $display("%s: %0d long frames with lexp_tlast early in row 1, one clean frame, then %0d short frames",
               name, n, n + 2);
      run_pair_segment(seg);
      check_status(STATUS_LONG_ERROR | STATUS_SHORT_DROPPED, STATUS_SHORT_ERROR, name);
    end
  endtask

  // Segment at stagger 0 whose short frame starts follow the long ones by 0 to 8 cycles
  function automatic segment lag_segment(string name, int count, int width, int height,
                                         int offset);
    segment seg;
    seg = new_segment(name, 0, 0, 0);
    add_frames(seg, count, width, height);
    foreach (seg.frames[f])
      seg.frames[f].short_lag = (offset + 5 * f) % 9;
    return seg;
  endfunction

  // Show how a short frame start followed its long frame start
  function automatic void report_lag(segment seg, int f);
    frame_plan plan;
    plan = seg.frames[f];
    $display("%s frame %0d: long start presented at cycle %0d, short start at %0d (%0d later) and taken at %0d",
             seg.name, f, plan.long_present_cycle, plan.short_present_cycle,
             plan.short_present_cycle - plan.long_present_cycle, plan.short_start_cycle);
  endfunction

  // Let both streams reach an error at the stagger, neither waiting for the other
  function automatic void free_error(frame_plan plan);
    plan.long_waits_at_error = 0;
    plan.hold_at_error = 0;
  endfunction

  // Fail unless both streams are ready with no beat left presented
  task automatic check_idle(string name);
    if (lexp_tvalid || sexp_tvalid || !lexp_tready || !sexp_tready)
      fail($sformatf("%s: after the last frame lexp_tvalid %0d lexp_tready %0d, sexp_tvalid %0d sexp_tready %0d",
                     name, lexp_tvalid, lexp_tready, sexp_tvalid, sexp_tready));
    $display("%s: both streams idle with lexp_tready and sexp_tready high", name);
  endtask

  // Short frames 2 and 3 without their tuser at stagger 0
  task automatic test_pair_short_missing_twice();
    segment seg;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;

    // Fail a hang within about a second of simulation
    watchdog_cycles = cycle + 8000;

    seg = lag_segment("short_missing_twice", 7, 16, 12, 0);
    seg.frames[2].short_error = ERR_MISSING_USER;
    seg.frames[3].short_error = ERR_MISSING_USER;
    $display("short_missing_twice: short frames 2 and 3 without sexp_tuser, each short start 0 to 8 cycles after its long start, so long frames 2 and 3 must be lost with them");
    run_pair_segment(seg);
    foreach (seg.frames[f])
      report_lag(seg, f);
    check_idle(seg.name);
    check_status(STATUS_SHORT_ERROR, 4'b0000, seg.name);
  endtask

  // Early short tlast in the last row of frame 2, then short frame 3 without its tuser
  task automatic test_pair_short_cut_missing();
    int widths[2] = '{40, 56};
    int heights[2] = '{2, 10};
    int cut_beats[2] = '{13, 4};
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    watchdog_cycles = cycle + 12000;

    // Keep both tries in one loop, so that Verilator builds the pairing tasks once
    for (int t = 0; t < 2; t++) begin
      segment seg;
      string name;
      name = $sformatf("short_cut_missing_%0dx%0d", widths[t], heights[t]);
      seg = lag_segment(name, 7, widths[t], heights[t], 4 * t + 2);
      seg.frames[2].short_error = ERR_EARLY_LAST;
      seg.frames[2].short_error_row = heights[t] - 1;
      seg.frames[2].short_error_beat = cut_beats[t];
      seg.frames[3].short_error = ERR_MISSING_USER;
      $display("%s: sexp_tlast on beat %0d of the last row of short frame 2, short frame 3 without sexp_tuser",
               name, cut_beats[t]);
      run_pair_segment(seg);
      foreach (seg.frames[f])
        report_lag(seg, f);
      check_idle(name);
      check_status(STATUS_SHORT_ERROR, 4'b0000, name);
    end
  endtask

  // Long frames 2 and 3 lost one after the other at stagger 3, with no wait for the short stream
  // Frame 2 has no tuser or an early tlast in row 0, and frame 3 has no tuser.
  task automatic long_lost_twice(string name, int first_error);
    segment seg;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    watchdog_cycles = cycle + 6000;
    seg = new_segment(name, 3, 0, 0);
    add_frames(seg, 7, 16, 2);
    seg.frames[2].long_error = first_error;
    seg.frames[2].long_error_row = 0;
    seg.frames[2].long_error_beat = 3;
    seg.frames[3].long_error = ERR_MISSING_USER;
    free_error(seg.frames[2]);
    free_error(seg.frames[3]);
    if (first_error == ERR_EARLY_LAST)
      $display("%s: lexp_tlast on beat 3 of row 0 of long frame 2, long frame 3 without lexp_tuser, so short frames 2 and 3 must be discarded",
               name);
    else
      $display("%s: long frames 2 and 3 without lexp_tuser, so short frames 2 and 3 must be discarded",
               name);
    run_pair_segment(seg);

    // Check that the long stream ran a frame ahead
    $display("%s: long frame 4 taken at cycle %0d, short frames 2 and 3 presented at %0d and %0d",
             name, seg.frames[4].long_launch_cycle, seg.frames[2].short_present_cycle,
             seg.frames[3].short_present_cycle);
    if (seg.frames[4].long_launch_cycle >= seg.frames[3].short_present_cycle)
      fail($sformatf("bench: %s: short frame 3 presented before long frame 4 started", name));
    check_idle(name);
    check_status(STATUS_LONG_ERROR, 4'b0000, name);
  endtask

  task automatic test_pair_long_missing_twice();
    long_lost_twice("long_missing_twice", ERR_MISSING_USER);
  endtask

  task automatic test_pair_long_cut_missing();
    long_lost_twice("long_cut_missing", ERR_EARLY_LAST);
  endtask

  // Late short tlast while the next long start waits, then a stray tuser in the orphaned short
  // frame, which is discarded at its start
  task automatic test_pair_discarded_stray();
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    watchdog_cycles = cycle + 10000;
    for (int t = 0; t < 2; t++) begin
      segment seg;
      string name;
      int late_frame;
      late_frame = (t == 0) ? 2 : 13;
      name = (t == 0) ? "discarded_stray" : "discarded_stray_neighbours";
      seg = new_segment(name, 4, 0, 0);
      add_frames(seg, (t == 0) ? 7 : 18, 16, 3);
      seg.frames[late_frame].short_error = ERR_LATE_LAST;
      seg.frames[late_frame].short_error_row = 1;
      seg.frames[late_frame].late_extra_beats = 0;
      seg.frames[late_frame + 1].processed = 0;
      seg.frames[late_frame + 1].short_stray_row = (t == 0) ? 1 : 2;
      seg.frames[late_frame + 1].short_stray_beat = (t == 0) ? 2 : 5;
      $display("%s: short frame %0d ends row 1 without sexp_tlast while long frame %0d waits, sexp_tuser on beat %0d of row %0d of short frame %0d",
               name, late_frame, late_frame + 1, seg.frames[late_frame + 1].short_stray_beat,
               seg.frames[late_frame + 1].short_stray_row, late_frame + 1);

      // Put a tuser into long frame 15 in mid-frame while its start waits
      if (t == 1) begin
        seg.frames[15].long_error = ERR_MID_USER;
        seg.frames[15].long_error_row = 1;
        seg.frames[15].long_error_beat = 3;
        free_error(seg.frames[15]);
        $display("%s: lexp_tuser on beat 3 of row 1 of long frame 15 while its start waits",
                 name);
      end
      run_pair_segment(seg);

      // Check the order of the errors against the frame starts
      $display("%s: long frame %0d taken at cycle %0d, late beat of short frame %0d at %0d",
               name, late_frame + 1, seg.frames[late_frame + 1].long_launch_cycle, late_frame,
               seg.frames[late_frame].short_error_cycle);
      if (seg.frames[late_frame + 1].long_launch_cycle >= seg.frames[late_frame].short_error_cycle)
        fail($sformatf("bench: %s: long frame %0d had not started at the late beat of short frame %0d",
                       name, late_frame + 1, late_frame));
      if (t == 1) begin
        $display("%s: mid-frame tuser of long frame 15 at cycle %0d, short frame 15 presented at %0d",
                 name, seg.frames[15].long_error_cycle, seg.frames[15].short_present_cycle);
        if (seg.frames[15].long_error_cycle >= seg.frames[15].short_present_cycle)
          fail($sformatf("bench: %s: short frame 15 presented before the tuser in long frame 15",
                         name));
      end
      check_idle(name);
      check_status(STATUS_SHORT_ERROR, 4'b0000, name);
    end
  endtask

  // Short frame 2 cut by an early long tlast in row 1 at stagger 1, with a stray tuser in the
  // short frame's dropped row 3
  task automatic test_pair_cut_stray();
    segment seg;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    watchdog_cycles = cycle + 6000;
    seg = new_segment("cut_stray", 1, 0, 0);
    add_frames(seg, 6, 16, 4);
    seg.frames[2].long_error = ERR_EARLY_LAST;
    seg.frames[2].long_error_row = 1;
    seg.frames[2].long_error_beat = 5;
    seg.frames[2].short_stray_row = 3;
    seg.frames[2].short_stray_beat = 3;

    // Hold the long error until short row 0 is in, so that the error cuts a frame in progress.
    // Its output may then end anywhere before its end, or be missing.
    seg.frames[2].error_wait_rows = 1;
    seg.frames[2].hold_at_error = 0;
    seg.frames[2].output_cut = 1;
    seg.frames[2].output_optional = 1;
    $display("cut_stray: lexp_tlast on beat 5 of row 1 of long frame 2 after short row 0, sexp_tuser on beat 3 of row 3 of short frame 2");
    $display("cut_stray: frame 2 may come out cut or not at all");
    run_pair_segment(seg);
    $display("cut_stray: short frame 2 taken at cycle %0d, early tlast of long frame 2 at %0d",
             seg.frames[2].short_start_cycle, seg.frames[2].long_error_cycle);
    if (seg.frames[2].short_start_cycle >= seg.frames[2].long_error_cycle)
      fail("bench: cut_stray: short frame 2 started after the error in long frame 2");
    check_idle(seg.name);
    check_status(STATUS_LONG_ERROR | STATUS_SHORT_DROPPED, 4'b0000, seg.name);
  endtask

  // Late short tlast in row 0 of frame 2 and a stray tuser in its row 2, at stagger 4
  task automatic test_pair_error_stray();
    segment seg;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    watchdog_cycles = cycle + 6000;
    seg = new_segment("error_stray", 4, 0, 0);
    add_frames(seg, 7, 16, 3);
    seg.frames[2].short_error = ERR_LATE_LAST;
    seg.frames[2].short_error_row = 0;
    seg.frames[2].late_extra_beats = 0;
    seg.frames[2].short_stray_row = 2;
    seg.frames[2].short_stray_beat = 4;
    seg.frames[3].output_optional = 1;
    $display("error_stray: short frame 2 ends row 0 without sexp_tlast and has sexp_tuser on beat 4 of row 2");
    $display("error_stray: frame 3 may come out merged or be lost");
    run_pair_segment(seg);
    check_idle(seg.name);
    check_status(STATUS_SHORT_ERROR, 4'b0000, seg.name);
  endtask

  // Four 16x3 frames at stagger 0, the short start 2 cycles after the long one or, with
  // short_first, presented 2 cycles before it
  function automatic segment stray_segment(string name, bit short_first);
    segment seg;
    if (short_first)
      return lead_segment(name, 4, 16, 3, 2);
    seg = lag_segment(name, 4, 16, 3, 0);
    foreach (seg.frames[f])
      seg.frames[f].short_lag = 2;
    return seg;
  endfunction

  // Stray short tuser in row 1 of frame 2, then short frame 3 without its tuser and with a stray
  // on beat 5 of row 0, which falls inside the count that the first stray started
  task automatic test_pair_stray_after_missing();
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    watchdog_cycles = cycle + 20000;

    // Keep both tries in one loop, so that Verilator builds the pairing tasks once
    for (int t = 0; t < 2; t++) begin
      segment seg;
      segment fresh;
      string name;
      int frames_before;
      int stray_distance;
      name = (t == 0) ? "stray_after_missing" : "stray_after_missing_short_first";
      seg = stray_segment(name, t == 1);
      seg.frames[2].short_error = ERR_MID_USER;
      seg.frames[2].short_error_row = 1;
      seg.frames[2].short_error_beat = 3;
      seg.frames[3].short_error = ERR_MISSING_USER;
      seg.frames[3].short_stray_row = 0;
      seg.frames[3].short_stray_beat = 5;
      stray_distance = 24 - (8 * seg.frames[2].short_error_row + seg.frames[2].short_error_beat) +
                       8 * seg.frames[3].short_stray_row + seg.frames[3].short_stray_beat;
      if (t == 0)
        $display("%s: long start first, short start 2 cycles after it", name);
      else
        $display("%s: short start presented 2 cycles before the long start", name);
      $display("%s: sexp_tuser on beat 3 of row 1 of short frame 2, short frame 3 without sexp_tuser and with sexp_tuser on beat 5 of row 0, %0d short beats after the first stray",
               name, stray_distance);

      // Send the fault, expecting frames 0 and 1 whole and frame 2 cut at its stray
      frames_before = frames_checked;
      run_pair_segment(seg);
      foreach (seg.frames[f])
        if (t == 0)
          report_lag(seg, f);
        else
          report_lead(seg, f);
      $display("%s: stray in short frame 2 taken at cycle %0d, short frame 3 started at %0d",
               name, seg.frames[2].short_error_cycle, seg.frames[3].short_start_cycle);

      // Watch the idle output for a frame that the second stray may have started
      $display("%s: input stopped, watching the output for 3000 cycles", name);
      repeat (3000) begin
        @(clk_strobe);
        if (hdr_tvalid)
          fail($sformatf("%s: output beat %h after the last expected frame", name, hdr_tdata));
      end
      if (frames_checked - frames_before != 3)
        fail($sformatf("%s: %0d output frames, expected frames 0 to 2 alone", name,
                       frames_checked - frames_before));
      $display("%s: frames 0 to 2 out, nothing from short frame 3", name);
      check_status(STATUS_SHORT_ERROR, STATUS_LONG_ERROR, name);

      // Hold a long frame 4 start behind the waiting frame 3 start
      // Long frame 3 is never paired, because short frame 3 has no tuser and the count that its
      // stray restarts runs past its end, so no short frame is lost to clear the start.
      if (!seg.frames[3].long_launched)
        fail($sformatf("bench: %s: long frame 3 start not taken", name));
      begin
        beat_t start;
        longint presented;
        start = seg.frames[3].long_beats[0];
        @(negedge clk);
        lexp_tdata = start.data;
        lexp_tuser = 1;
        lexp_tlast = 0;
        lexp_tvalid = 1;
        presented = cycle;
        $display("%s: long frame 4 start presented at cycle %0d, long frame 3 start taken at %0d and waiting",
                 name, presented, seg.frames[3].long_launch_cycle);
        repeat (200) begin
          @(clk_strobe);
          if (lexp_tready)
            fail($sformatf("%s: lexp_tready high %0d cycles after long frame 4 start, with long frame 3 start waiting",
                           name, cycle - presented));
        end
        @(negedge clk);
        lexp_tvalid = 0;
        lexp_tuser = 0;
        $display("%s: long frame 4 start held for 200 cycles, lexp_tready low", name);
      end

      // Clear the waiting long start, then pair a clean segment
      core_reset(rst_min_ns, 0, 0.0);
      fresh = stray_segment({name, "_fresh"}, t == 1);
      $display("%s: four clean frames after the core reset", fresh.name);
      run_pair_segment(fresh);
      check_idle(fresh.name);
      check_status(4'b0000, 4'b1111, fresh.name);
    end
  endtask

  // Short frame that stops inside its own dropped rest, followed at once by the next short frame
  task automatic test_pair_dropped_tuser_start();
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;

    // Set the watchdog beyond the segment's 20000-cycle output check, so that a frame that never
    // comes out is named in the failure.
    watchdog_cycles = cycle + 24000;

    // Keep both tries in one loop, so that Verilator builds the pairing tasks once
    for (int t = 0; t < 2; t++) begin
      segment seg;
      frame_plan stopped;
      frame_plan next;
      int cut;

      if (t == 0) begin
        // Set up the cut by an early long tlast
        cut = 2;
        seg = new_segment("dropped_tuser_cut", 1, 0, 0);
        add_frames(seg, 8, 16, 4);
        seg.frames[2].long_error = ERR_EARLY_LAST;
        seg.frames[2].long_error_row = 1;
        seg.frames[2].long_error_beat = 5;
        seg.frames[2].output_cut = 1;
        seg.frames[2].output_optional = 1;

        // Send the long error as the streams reach it. A wait for the short stream lets it run
        // 20 beats ahead, which would put short frame 3 in before the error.
        free_error(seg.frames[2]);
        stopped = seg.frames[2];
        stopped.short_error_row = 2;
        stopped.short_error_beat = 3;
        $display("%s: lexp_tlast on beat 5 of row 1 of long frame 2 cuts short frame 2, which stops after beat 2 of row 2",
                 seg.name);
        $display("%s: frame 2 may come out cut or not at all, short frame 3 must be lost",
                 seg.name);
      end else begin
        // Reset the core between the tries
        core_reset(rst_min_ns, 0, 0.0);

        // Set up the discard by a late short tlast
        cut = 3;
        seg = new_segment("dropped_tuser_discarded", 4, 0, 0);
        add_frames(seg, 9, 16, 3);
        seg.frames[2].short_error = ERR_LATE_LAST;
        seg.frames[2].short_error_row = 1;
        seg.frames[2].late_extra_beats = 0;
        seg.frames[3].processed = 0;
        stopped = seg.frames[3];
        stopped.short_error_row = 1;
        stopped.short_error_beat = 2;
        $display("%s: short frame 2 ends row 1 without sexp_tlast while long frame 3 waits, and orphaned short frame 3 stops after beat 1 of row 1",
                 seg.name);
        $display("%s: short frames 3 and 4 must not come out", seg.name);
      end

      // Stop the short frame and send the next one whole
      stopped.short_error = ERR_TRUNCATE;
      next = seg.frames[cut + 1];
      next.processed = 0;
      $display("%s: sexp_tuser of short frame %0d on beat %0d of row %0d of short frame %0d",
               seg.name, cut + 1, stopped.short_error_beat, stopped.short_error_row, cut);
      run_pair_segment(seg);

      // Check the order of the error and the stop
      if (t == 0) begin
        $display("%s: short frame 2 taken at cycle %0d, early tlast of long frame 2 at %0d, short frame 3 at %0d",
                 seg.name, stopped.short_start_cycle, stopped.long_error_cycle,
                 next.short_start_cycle);
        if (stopped.short_start_cycle >= stopped.long_error_cycle ||
            next.short_start_cycle <= stopped.long_error_cycle)
          fail("bench: dropped_tuser_cut: the early tlast of long frame 2 did not fall inside short frame 2");
      end else begin
        $display("%s: long frame 3 taken at cycle %0d, late beat of short frame 2 at %0d, short frame 3 at %0d, short frame 4 at %0d",
                 seg.name, seg.frames[3].long_launch_cycle, seg.frames[2].short_error_cycle,
                 stopped.short_start_cycle, next.short_start_cycle);
        if (seg.frames[3].long_launch_cycle >= seg.frames[2].short_error_cycle)
          fail("bench: dropped_tuser_discarded: long frame 3 had not started at the late beat of short frame 2");
      end
      $display("%s: long frame %0d taken at cycle %0d, long frame %0d at %0d", seg.name, cut + 1,
               next.long_launch_cycle, cut + 2, seg.frames[cut + 2].long_launch_cycle);

      check_idle(seg.name);
      check_status((t == 0) ? STATUS_LONG_ERROR : STATUS_SHORT_ERROR, 4'b0000, seg.name);
    end
  endtask

  // Short frame 2 cut into short frame 1 as its misplaced tuser and dropped whole, then short
  // frame 3 without its tuser, at stagger 0
  task automatic test_pair_ghost_then_missing();
    segment seg;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    watchdog_cycles = cycle + 24000;
    seg = lead_segment("ghost_then_missing", 8, 32, 3, 2);

    // Cut short frame 1 with the tuser of short frame 2
    seg.frames[1].short_error = ERR_TRUNCATE;
    seg.frames[1].short_error_row = 1;
    seg.frames[1].short_error_beat = 3;
    seg.frames[2].processed = 0;

    // Drop the tuser of short frame 3
    seg.frames[3].short_error = ERR_MISSING_USER;

    // Hold short frame 4 until long frame 3 is in. Long frame 3 starts about 25 beats after
    // short frame 3, and a stagger-0 short start is discarded at the 8th long beat dropped
    // before its long start.
    seg.frames[4].short_after_long = 3;

    $display("%s: short frame 1 cut after beat 2 of row 1 by short frame 2, sent whole, then short frame 3 without sexp_tuser",
             seg.name);
    $display("%s: short frames 2 and 3 must be lost with long frames 2 and 3", seg.name);
    run_pair_segment(seg);
    foreach (seg.frames[f])
      report_lead(seg, f);
    $display("%s: short frame 2 took cycles %0d to %0d, long frame 2 taken at %0d, short frame 3 taken at %0d",
             seg.name, seg.frames[2].short_start_cycle, seg.frames[2].short_end_cycle,
             seg.frames[2].long_launch_cycle, seg.frames[3].short_start_cycle);
    check_idle(seg.name);
    check_status(STATUS_SHORT_ERROR | STATUS_LONG_DROPPED, STATUS_LONG_ERROR | STATUS_SHORT_DROPPED,
                 seg.name);
  endtask

  // One-row frames at stagger 0: short frame 2 is one beat with sexp_tuser and sexp_tlast, and
  // short frame 3 follows it without its tuser
  task automatic test_pair_one_row_tlast();
    segment seg;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    watchdog_cycles = cycle + 24000;
    seg = lead_segment("one_row_tlast", 8, 32, 1, 2);

    // End short frame 2 at its first beat
    seg.frames[2].short_error = ERR_EARLY_LAST;
    seg.frames[2].short_error_row = 0;
    seg.frames[2].short_error_beat = 0;
    seg.frames[2].processed = 0;
    seg.frames[2].output_cut = 1;
    seg.frames[2].output_optional = 1;

    // Drop the tuser of short frame 3
    seg.frames[3].short_error = ERR_MISSING_USER;

    // Hold short frame 4 until long frame 3 is in. Short frame 3 may be dropped at line rate
    // while long frame 2 still comes in, which would put long frame 3 more than 7 beats late.
    seg.frames[4].short_after_long = 3;

    $display("%s: short frame 2 is one beat with sexp_tuser and sexp_tlast, short frame 3 follows without sexp_tuser",
             seg.name);
    $display("%s: frame 2 may come out cut or not at all, short frame 3 must be lost with long frame 3",
             seg.name);
    run_pair_segment(seg);
    foreach (seg.frames[f])
      report_lead(seg, f);
    $display("%s: short frame 2 taken at cycle %0d, short frame 3 at %0d", seg.name,
             seg.frames[2].short_start_cycle, seg.frames[3].short_start_cycle);
    if (seg.frames[2].short_beats_sent != 1 || seg.frames[3].short_beats_sent != 16)
      fail($sformatf("bench: %s: short frames 2 and 3 sent %0d and %0d beats", seg.name,
                     seg.frames[2].short_beats_sent, seg.frames[3].short_beats_sent));
    check_idle(seg.name);
    check_status(STATUS_SHORT_ERROR | STATUS_LONG_DROPPED, STATUS_LONG_ERROR | STATUS_SHORT_DROPPED,
                 seg.name);
  endtask

  // Two strays on beats 3 and 4 of row 1 of short frame 2, 16x4 frames at stagger 2
  function automatic segment double_stray_segment();
    segment seg;
    seg = new_segment("double_stray", 2, 0, 0);
    add_frames(seg, 7, 16, 4);
    seg.frames[2].short_error = ERR_MID_USER;
    seg.frames[2].short_error_row = 1;
    seg.frames[2].short_error_beat = 3;
    seg.frames[2].short_stray_row = 1;
    seg.frames[2].short_stray_beat = 4;
    return seg;
  endfunction

  // Late tlast with a longer row in the last row of short frame 2, 16x3 frames
  // At stagger 2 long frame 3 starts before the late beat, whose error clears the waiting start,
  // so short frame 3 is discarded. With short_first the short starts lead at stagger 0, long
  // frame 3 starts after the error, and short frame 3 must merge.
  function automatic segment late_last_row_segment(bit short_first);
    segment seg;
    if (short_first) begin
      seg = lead_segment("late_last_row_short_first", 7, 16, 3, 2);
    end else begin
      seg = new_segment("late_last_row", 2, 0, 0);
      add_frames(seg, 7, 16, 3);
      seg.frames[3].processed = 0;
    end
    seg.frames[2].short_error = ERR_LATE_LAST;
    seg.frames[2].short_error_row = 2;
    return seg;
  endfunction

  // Late tlast with a longer row in row 1 of short frame 2, 32x6 frames at stagger 2
  function automatic segment late_then_early_segment();
    segment seg;
    seg = new_segment("late_then_early", 2, 0, 0);
    add_frames(seg, 7, 32, 6);
    seg.frames[2].short_error = ERR_LATE_LAST;
    seg.frames[2].short_error_row = 1;
    return seg;
  endfunction

  // End a short row early inside a frame whose beats finalize has just built
  // build_beats takes one error per stream, so the second one is written into the beats here.
  task automatic short_early_last(frame_plan plan, int row, int beat);
    int start;
    int rows;
    while (plan.short_beats.size() == 0)
      @(negedge clk);

    // Find the row's first beat
    start = 0;
    rows = 0;
    while (rows < row) begin
      rows += int'(plan.short_beats[start].row_end);
      start++;
    end

    // End the row at the beat
    plan.short_beats[start + beat].last = 1;
    while (!plan.short_beats[start + beat].row_end) begin
      plan.short_beats[start + beat].row_end = plan.short_beats[start + beat + 1].row_end;
      plan.short_beats.delete(start + beat + 1);
    end
    $display("%s: sexp_tlast on beat %0d of row %0d of short frame %0d, %0d short beats in the frame",
             current_segment.name, beat, row, plan.index, plan.short_beats.size());
  endtask

  // Short framing errors inside one frame, judged by whether the next short frame starts
  // The three runs share this task, because Verilator builds a copy of the pairing tasks for
  // every call.
  task automatic test_pair_short_rows();
    int tries;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    tries = (test_name == "pair_late_last_row") ? 2 : 1;
    for (int t = 0; t < tries; t++) begin
      segment seg;
      frame_plan faulty;
      bit orphaned;
      int merged;
      int frames_before;
      watchdog_cycles = cycle + 24000;

      // Build the run's segment
      case (test_name)
        "pair_double_stray": begin
          seg = double_stray_segment();
          $display("%s: sexp_tuser on beats 3 and 4 of row 1 of short frame 2, which keeps its 32 beats",
                   seg.name);
          $display("%s: frame 2 must come out cut after beat 2 of row 1", seg.name);
        end
        "pair_late_last_row": begin
          seg = late_last_row_segment(t == 0);
          $display("%s: short frame 2 sends the last beat of row 2 without sexp_tlast, then two more beats with sexp_tlast on the second",
                   seg.name);
          $display("%s: frame 2 must come out whole", seg.name);
        end
        default: begin
          seg = late_then_early_segment();
          $display("%s: short frame 2 sends the last beat of row 1 without sexp_tlast, then two more beats with sexp_tlast on the second",
                   seg.name);
          $display("%s: frame 2 must come out cut after row 1", seg.name);
        end
      endcase
      faulty = seg.frames[2];
      orphaned = !seg.frames[3].processed;
      if (orphaned)
        $display("%s: long frame 3 starts before the error, so short frame 3 must be discarded and short frames 4 to 6 merged",
                 seg.name);
      else
        $display("%s: long frame 3 starts after the error, so short frames 3 to 6 must merge",
                 seg.name);

      // Send the segment
      frames_before = frames_checked;
      fork
        run_pair_segment(seg);
        if (seg.name == "late_then_early")
          short_early_last(faulty, 3, 5);
      join
      $display("%s: error beat of short frame 2 taken at cycle %0d, long frame 3 at %0d, short frame 3 at %0d",
               seg.name, faulty.short_error_cycle, seg.frames[3].long_launch_cycle,
               seg.frames[3].short_start_cycle);
      if ((seg.frames[3].long_launch_cycle < faulty.short_error_cycle) != orphaned)
        fail($sformatf("bench: %s: long frame 3 did not start %s the error in short frame 2",
                       seg.name, orphaned ? "before" : "after"));

      // Watch the idle output
      $display("%s: input stopped, watching the output for 1000 cycles", seg.name);
      repeat (1000) begin
        @(clk_strobe);
        if (hdr_tvalid)
          fail($sformatf("%s: output beat %h after the last expected frame", seg.name, hdr_tdata));
      end
      merged = 0;
      foreach (seg.frames[f])
        merged += int'(seg.frames[f].processed);
      if (frames_checked - frames_before != merged)
        fail($sformatf("%s: %0d output frames, expected frames %s alone", seg.name,
                       frames_checked - frames_before, merged_list(seg)));
      $display("%s: frames %s out, each with its own long frame", seg.name, merged_list(seg));

      check_idle(seg.name);
      if (orphaned)
        check_status(STATUS_SHORT_ERROR | STATUS_SHORT_DROPPED, STATUS_LONG_ERROR, seg.name);
      else
        check_status(STATUS_SHORT_ERROR, STATUS_LONG_ERROR | STATUS_SHORT_DROPPED, seg.name);
    end
  endtask

  // Stray tuser near the end of a frame, then a frame without its tuser, at stagger 1
  function automatic segment stray_then_missing_segment(int t);
    segment seg;
    int cut;
    cut = (t == 1) ? 1 : 2;
    case (t)
      0: seg = new_segment("stray_then_missing", 1, 0, 0);
      1: seg = new_segment("stray_then_missing_24x4", 1, 0, 0);
      default: seg = new_segment("stray_then_missing_long", 1, 0, 0);
    endcase
    add_frames(seg, 9, (t == 1) ? 24 : 40, 4);
    if (t == 2) begin
      seg.frames[2].long_error = ERR_MID_USER;
      seg.frames[2].long_error_row = 3;
      seg.frames[2].long_error_beat = 0;
      seg.frames[3].long_error = ERR_MISSING_USER;
      free_error(seg.frames[3]);
    end else begin
      seg.frames[cut].short_error = ERR_MID_USER;
      seg.frames[cut].short_error_row = (t == 0) ? 3 : 2;
      seg.frames[cut].short_error_beat = (t == 0) ? 0 : 8;
      seg.frames[cut + 1].short_error = ERR_MISSING_USER;
    end
    return seg;
  endfunction

  // Late tlast in a frame's last row with the row's length kept, then a frame without its tuser
  // The first two tries put both errors on the long and then on the short stream at 16x8 and
  // stagger 1, and the third on the short stream at 56x7 and stagger 0 from frame 10 on.
  function automatic segment late_last_missing_segment(int t);
    segment seg;
    int late;
    late = (t == 2) ? 10 : 2;
    case (t)
      0: begin
        seg = new_segment("late_last_missing_long", 1, 0, 0);
        add_frames(seg, 9, 16, 8);
      end
      1: begin
        seg = new_segment("late_last_missing", 1, 0, 0);
        add_frames(seg, 9, 16, 8);
      end
      default: seg = lag_segment("late_last_missing_stagger0", 15, 56, 7, 3);
    endcase
    seg.frames[late].late_extra_beats = 0;
    if (t == 0) begin
      seg.frames[late].long_error = ERR_LATE_LAST;
      seg.frames[late].long_error_row = seg.frames[late].height - 1;
      seg.frames[late + 1].long_error = ERR_MISSING_USER;
      free_error(seg.frames[late + 1]);
    end else begin
      seg.frames[late].short_error = ERR_LATE_LAST;
      seg.frames[late].short_error_row = seg.frames[late].height - 1;
      seg.frames[late + 1].short_error = ERR_MISSING_USER;
    end
    return seg;
  endfunction

  // 32x3 frames with the long stream a frame ahead, a late short tlast in row 1 of frame 2, and
  // frames 4 to 9 at a new height under their own set
  // Only HEIGHT differs between the two sets.
  function automatic segment discard_new_height_segment(int height);
    segment seg;
    seg = new_segment($sformatf("discard_new_height%0d", height), 4, 0, 0);
    add_frames(seg, 4, 32, 3);
    for (int f = 4; f < 10; f++) begin
      frame_plan plan;
      plan = new_frame(32, height);
      plan.params = seg.frames[0].params;
      plan.params.height = 11'(height);
      plan.commit = (f == 4);
      random_scene(plan);
      seg.frames.push_back(plan);
    end
    seg.frames[2].short_error = ERR_LATE_LAST;
    seg.frames[2].short_error_row = 1;
    seg.frames[2].late_extra_beats = 0;
    seg.frames[3].processed = 0;
    return seg;
  endfunction

  // The HEIGHT 2 case of discard_new_height at another stagger, with an early long tlast on beat
  // 3 of row 0 of frame 4 whose row goes on to its own tlast
  // Short frames 3 and 4 are then both orphans, of a 3-row and a 2-row long frame.
  function automatic segment two_orphan_heights_segment(int stagger);
    segment seg;
    seg = discard_new_height_segment(2);
    seg.name = $sformatf("two_orphan_heights_stagger%0d", stagger);
    seg.stagger = stagger;
    early_row_on(seg.frames[4], 1, 0, 3);
    free_error(seg.frames[4]);
    return seg;
  endfunction

  // Commit the first set, then each later set that a frame carries
  // A later set is written only once the long frame before it has started and the last processed
  // short frame before it has taken its token, so that neither loads the new set. The frame's
  // long start waits for the commit.
  task automatic run_params_between(segment seg, output longint started, output longint done);
    started = -1;
    done = -1;
    commit_until_done(seg.frames[0].params);
    foreach (seg.frames[f]) begin
      if (f > 0 && seg.frames[f].commit) begin
        int last;
        last = f - 1;
        while (last > 0 && !seg.frames[last].processed)
          last--;
        while (!(seg.frames[f - 1].long_launched && seg.frames[last].short_beats_sent >= 2))
          @(negedge clk);
        started = cycle;
        commit_until_done(seg.frames[f].params);
        done = cycle;
        $display("%s: set of frame %0d (%0dx%0d) committed from cycle %0d to %0d", seg.name, f,
                 seg.frames[f].width, seg.frames[f].height, started, done);
      end
      seg.frames[f].ready_generation = reset_generation;
      seg.frames[f].ready = 1;
    end
  endtask

  // Name the frame pairs whose merge starts with the given output beats, among frames up to 3
  // apart
  function automatic string output_pairing(segment seg, logic [39:0] beats[$]);
    string found;
    found = "";
    foreach (seg.frames[k])
      for (int j = k - 3; j <= k + 3; j++) begin
        hdr_frame_t row;
        bit same;
        if (j < 0 || j >= seg.frames.size() || seg.frames[j].width != seg.frames[k].width ||
            2 * beats.size() > seg.frames[k].width)
          continue;
        row = merge_frame(seg.frames[k].params, segments, seg.frames[k].width, 1,
                          2 * beats.size(), seg.frames[j].long_raw, seg.frames[k].short_raw);
        same = 1;
        foreach (beats[b])
          same &= ({row[2 * b + 1], row[2 * b]} == beats[b]);
        if (same)
          found = {found, (found == "") ? "" : " or ",
                   $sformatf("short frame %0d with long frame %0d", k, j)};
      end
    return (found == "") ? "no pair of the sent frames" : found;
  endfunction

  // Present one long frame start, which the block holds only while an older one waits
  task automatic probe_long_start(string name);
    int held;
    @(negedge clk);
    lexp_tdata = 24'(data_random.next());
    lexp_tuser = 1;
    lexp_tlast = 0;
    lexp_tvalid = 1;
    held = 0;
    forever begin
      @(clk_strobe);
      if (lexp_tready)
        break;
      held++;
      if (held > 4)
        fail($sformatf("%s: extra long start held for %0d cycles, so a long start was left waiting",
                       name, held));
    end
    @(negedge clk);
    lexp_tvalid = 0;
    lexp_tuser = 0;
    $display("%s: extra long start taken after %0d cycles held, no long start waiting", name,
             held);
  endtask

  // Framing error followed by a lost or discarded frame, judged by the pair behind every later
  // output frame
  // The four runs share this task, because Verilator builds the pairing tasks again for every
  // call. +try=N runs try N alone.
  task automatic test_pair_lost_after_error();
    int tries;
    int only;
    bit reset_first;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    case (test_name)
      "pair_discard_new_height", "pair_two_orphan_heights": tries = 2;
      default: tries = 3;
    endcase
    if (!$value$plusargs("try=%d", only))
      only = 0;
    if (only > tries)
      fail($sformatf("bench: %s has %0d tries, no try %0d", test_name, tries, only));
    reset_first = 0;
    for (int t = 0; t < tries; t++) begin
      segment seg;
      int error_frame;
      logic [3:0] must_set;
      logic [3:0] must_clear;
      longint commit_started;
      longint commit_done;
      string lost;
      int frames_before;
      int merged;
      bit done;

      if (only > 0 && t + 1 != only)
        continue;

      // Start every try but the first from a core reset
      if (reset_first)
        core_reset(rst_min_ns, 0, 0.0);
      reset_first = 1;
      watchdog_cycles = cycle + 16000;

      // Build the try's segment
      case (test_name)
        "pair_stray_then_missing": begin
          seg = stray_then_missing_segment(t);
          error_frame = (t == 1) ? 1 : 2;
          if (t == 2) begin
            $display("%s: lexp_tuser on beat 0 of row 3 of long frame 2, long frame 3 without lexp_tuser",
                     seg.name);
            must_set = STATUS_LONG_ERROR | STATUS_SHORT_DROPPED;
            must_clear = STATUS_SHORT_ERROR;
          end else begin
            $display("%s: sexp_tuser on beat %0d of row %0d of short frame %0d, which keeps its length, short frame %0d without sexp_tuser",
                     seg.name, seg.frames[error_frame].short_error_beat,
                     seg.frames[error_frame].short_error_row, error_frame, error_frame + 1);
            must_set = STATUS_SHORT_ERROR;
            must_clear = STATUS_LONG_ERROR;
          end
        end
        "pair_late_last_missing": begin
          seg = late_last_missing_segment(t);
          error_frame = (t == 2) ? 10 : 2;
          if (t == 0)
            $display("%s: long frame 2 sends the last beat of its last row (row 7) without lexp_tlast, and long frame 3 follows without lexp_tuser",
                     seg.name);
          else
            $display("%s: short frame %0d sends the last beat of its last row (row %0d) without sexp_tlast, and short frame %0d follows without sexp_tuser",
                     seg.name, error_frame, seg.frames[error_frame].height - 1, error_frame + 1);
          must_set = (t == 0) ? (STATUS_LONG_ERROR | STATUS_SHORT_DROPPED) : STATUS_SHORT_ERROR;
          must_clear = (t == 0) ? STATUS_SHORT_ERROR : STATUS_LONG_ERROR;
        end
        "pair_two_orphan_heights": begin
          seg = two_orphan_heights_segment((t == 0) ? 5 : 4);
          error_frame = 2;
          $display("%s: short frame 2 ends row 1 without sexp_tlast while long frame 3 waits, HEIGHT 3 to 2 committed between long frames 3 and 4",
                   seg.name);
          $display("%s: lexp_tlast on beat 3 of row 0 of long frame 4 while it waits, and the row goes on to lexp_tlast on beat 15",
                   seg.name);
          $display("%s: short frames 3 and 4 must be discarded and followed as 3 and 2 rows, and short frames 5 to 9 merged with their own long frames",
                   seg.name);

          // Leave LONG_DROPPED open, because it depends on how much of long frame 3 is left when
          // the late beat clears its start
          must_set = STATUS_LONG_ERROR | STATUS_SHORT_ERROR | STATUS_SHORT_DROPPED;
          must_clear = 4'b0000;
        end
        default: begin
          seg = discard_new_height_segment((t == 0) ? 5 : 2);
          error_frame = 2;
          $display("%s: short frame 2 ends row 1 without sexp_tlast while long frame 3 waits, HEIGHT 3 to %0d committed between long frames 3 and 4",
                   seg.name, seg.frames[4].height);
          must_set = STATUS_SHORT_ERROR | STATUS_SHORT_DROPPED;
          must_clear = STATUS_LONG_ERROR;
        end
      endcase

      // Plan the output
      finalize(seg);
      current_segment = seg;
      lost = "";
      foreach (seg.frames[f])
        if (!seg.frames[f].processed)
          lost = {lost, (lost == "") ? "" : " ", $sformatf("%0d", f)};
      $display("segment %s: %0d frames of %0dx%0d, stagger %0d", seg.name, seg.frames.size(),
               seg.frames[0].width, seg.frames[0].height, seg.stagger);
      $display("segment %s: frames %s planned to come out merged, frames %s not at all", seg.name,
               merged_list(seg), lost);
      foreach (seg.frames[f])
        if (seg.frames[f].processed &&
            (seg.frames[f].expect_rows < seg.frames[f].height ||
             seg.frames[f].expect_last_width < seg.frames[f].width))
          $display("segment %s: frame %0d must come out cut to %0d rows, the last one %0d pixels wide",
                   seg.name, f, seg.frames[f].expect_rows, seg.frames[f].expect_last_width);

      // Send the segment and watch the output and both treadys
      frames_before = frames_checked;
      short_position = 0;
      long_row_position = 0;
      long_beat_position = 0;
      long_finished = 0;
      short_finished = 0;
      done = 0;
      fork
        begin
          longint since;
          fork
            drive_long_pair(seg);
            drive_short_pair(seg);
            run_params_between(seg, commit_started, commit_done);
          join
          $display("%s: input sent at cycle %0d", seg.name, cycle);

          // Wait for the output, then watch for anything beyond it
          since = cycle;
          while (expected.size() != 0 || current_frame != null) begin
            @(negedge clk);
            if (cycle > since + 3000)
              fail($sformatf("%s: frame %0d incomplete 3000 cycles after the input ended",
                             seg.name, (current_frame != null) ? current_frame.index :
                                                                 expected[0].index));
          end
          $display("%s: output complete at cycle %0d, watching it for 1000 cycles", seg.name,
                   cycle);
          repeat (1000) begin
            @(clk_strobe);
            if (hdr_tvalid)
              fail($sformatf("%s: output beat %h after the last expected frame", seg.name,
                             hdr_tdata));
          end
          done = 1;
        end
        begin
          int long_held;
          int short_held;
          logic [39:0] first_row[$];
          longint first_cycle;
          int out_count;
          bit named;
          long_held = 0;
          short_held = 0;
          first_cycle = -1;
          out_count = 0;
          named = 0;
          while (!done) begin
            // Check the pair of each output frame before the output check takes its first beat
            @(negedge clk);
            if (hdr_tvalid && hdr_tuser && rst_n && !named) begin
              int wanted;
              int n;
              bit own;
              string pairs;
              wanted = -1;
              n = 0;
              foreach (seg.frames[f])
                if (seg.frames[f].processed) begin
                  if (n == out_count)
                    wanted = f;
                  n++;
                end
              out_count++;
              named = 1;
              pairs = match_pairs(seg, hdr_tdata, wanted, own);
              if (!own)
                fail($sformatf("%s: output frame from cycle %0d is %s, expected %s", seg.name,
                               cycle, pairs,
                               (wanted < 0) ? "no more frames" : $sformatf("frame %0d", wanted)));
            end
            @(clk_strobe);
            if (hdr_tvalid && hdr_tready)
              named = 0;

            // Name each output frame by its first row
            if (hdr_tvalid && hdr_tready) begin
              if (hdr_tuser) begin
                first_row.delete();
                first_cycle = cycle;
              end
              if (first_cycle >= 0) begin
                first_row.push_back(hdr_tdata);
                if (hdr_tlast) begin
                  $display("%s: output frame from cycle %0d has the first row of %s", seg.name,
                           first_cycle, output_pairing(seg, first_row));
                  first_cycle = -1;
                end
              end
            end

            long_held = (lexp_tvalid && !lexp_tready) ? long_held + 1 : 0;
            short_held = (sexp_tvalid && !sexp_tready) ? short_held + 1 : 0;
            if (long_held == 2000)
              fail($sformatf("%s: lexp_tready low for 2000 cycles under a beat of long frame %0d",
                             seg.name, long_frame_index));
            if (short_held == 2000)
              fail($sformatf("%s: sexp_tready low for 2000 cycles under a beat of short frame %0d",
                             seg.name, short_frame_index));
          end
        end
      join
      merged = 0;
      foreach (seg.frames[f])
        merged += int'(seg.frames[f].processed);
      if (frames_checked - frames_before != merged)
        fail($sformatf("%s: %0d output frames, expected frames %s alone", seg.name,
                       frames_checked - frames_before, merged_list(seg)));
      $display("%s: frames %s out, each with its own long frame", seg.name, merged_list(seg));

      // Report the error beat and the next frame starts
      if (seg.frames[error_frame].long_error != ERR_NONE)
        $display("%s: error beat of long frame %0d taken at cycle %0d, first beats of long and short frame %0d at %0d and %0d",
                 seg.name, error_frame, seg.frames[error_frame].long_error_cycle, error_frame + 1,
                 seg.frames[error_frame + 1].long_launch_cycle,
                 seg.frames[error_frame + 1].short_start_cycle);
      else
        $display("%s: error beat of short frame %0d taken at cycle %0d, first beats of long and short frame %0d at %0d and %0d",
                 seg.name, error_frame, seg.frames[error_frame].short_error_cycle,
                 error_frame + 1, seg.frames[error_frame + 1].long_launch_cycle,
                 seg.frames[error_frame + 1].short_start_cycle);

      // Check the order of the late beat, the commit and the starts around the discard
      if (test_name == "pair_discard_new_height") begin
        $display("%s: long frame 3 taken at cycle %0d, late beat of short frame 2 at %0d, commit from %0d to %0d, long frame 4 taken at %0d, short frame 3 at %0d",
                 seg.name, seg.frames[3].long_launch_cycle, seg.frames[2].short_error_cycle,
                 commit_started, commit_done, seg.frames[4].long_launch_cycle,
                 seg.frames[3].short_start_cycle);
        if (seg.frames[3].long_launch_cycle >= seg.frames[2].short_error_cycle)
          fail($sformatf("bench: %s: long frame 3 had not started at the late beat of short frame 2",
                         seg.name));
        if (commit_started <= seg.frames[3].long_launch_cycle ||
            commit_done >= seg.frames[4].long_launch_cycle)
          fail($sformatf("bench: %s: commit not between the starts of long frames 3 and 4",
                         seg.name));
        if (seg.frames[4].long_launch_cycle >= seg.frames[3].short_start_cycle)
          fail($sformatf("bench: %s: short frame 3 started before long frame 4", seg.name));
      end

      // Check that both errors found a waiting long start and came before short frame 3
      if (test_name == "pair_two_orphan_heights") begin
        $display("%s: long frame 3 taken at cycle %0d, late beat of short frame 2 at %0d, commit from %0d to %0d",
                 seg.name, seg.frames[3].long_launch_cycle, seg.frames[2].short_error_cycle,
                 commit_started, commit_done);
        $display("%s: long frame 4 taken at cycle %0d, its early tlast at %0d, short frame 3 at %0d, long frame 5 at %0d",
                 seg.name, seg.frames[4].long_launch_cycle, seg.frames[4].long_error_cycle,
                 seg.frames[3].short_start_cycle, seg.frames[5].long_launch_cycle);
        if (seg.frames[3].long_launch_cycle >= seg.frames[2].short_error_cycle)
          fail($sformatf("bench: %s: long frame 3 had not started at the late beat of short frame 2",
                         seg.name));
        if (commit_started <= seg.frames[3].long_launch_cycle ||
            commit_done >= seg.frames[4].long_launch_cycle)
          fail($sformatf("bench: %s: commit not between the starts of long frames 3 and 4",
                         seg.name));
        if (seg.frames[4].long_launch_cycle <= seg.frames[2].short_error_cycle)
          fail($sformatf("bench: %s: long frame 4 started before the late beat of short frame 2",
                         seg.name));
        if (seg.frames[4].long_error_cycle >= seg.frames[3].short_start_cycle)
          fail($sformatf("bench: %s: short frame 3 started before the early tlast of long frame 4",
                         seg.name));
      end

      check_idle(seg.name);
      check_status(must_set, must_clear, seg.name);
      probe_long_start(seg.name);
    end
  endtask

  // Long frame lost while the previous long start still waits for its short frame
  // With frames shorter than the stagger, long frame 3 is presented before short frame 2 starts,
  // and its orphan must not take short frame 2, because long frame 2 is older. With taller
  // frames short frame 2 has started by then. +try=N runs try N alone.
  task automatic test_pair_lost_behind_waiting();
    int heights[2] = '{2, 8};
    int only;
    bit reset_first;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    if (!$value$plusargs("try=%d", only))
      only = 0;
    if (only > 2)
      fail($sformatf("bench: %s has 2 tries, no try %0d", test_name, only));
    reset_first = 0;
    for (int t = 0; t < 2; t++) begin
      segment seg;
      int frames_before;
      int merged;
      bit done;

      if (only > 0 && t + 1 != only)
        continue;

      // Start from a core reset with both streams stopped
      if (reset_first)
        core_reset(rst_min_ns, 0, 0.0);
      reset_first = 1;
      watchdog_cycles = cycle + 16000;

      // Build the segment
      seg = new_segment($sformatf("lost_behind_waiting_h%0d", heights[t]), 5, 0, 0);
      add_frames(seg, 8, 32, heights[t]);
      seg.frames[3].long_error = ERR_MISSING_USER;
      free_error(seg.frames[3]);
      $display("%s: long frame 3 without lexp_tuser, sent as soon as long frame 2 ends",
               seg.name);
      $display("%s: short frame 2 must merge with long frame 2, short frame 3 must be discarded",
               seg.name);

      // Send it and name the pair of every output frame
      frames_before = frames_checked;
      done = 0;
      fork
        begin
          run_pair_segment(seg);
          done = 1;
        end
        begin
          int out_count;
          bit named;
          out_count = 0;
          named = 0;
          while (!done) begin
            @(negedge clk);
            if (hdr_tvalid && hdr_tuser && rst_n && !named) begin
              int wanted;
              int n;
              bit own;
              string pairs;
              wanted = -1;
              n = 0;
              foreach (seg.frames[f])
                if (seg.frames[f].processed) begin
                  if (n == out_count)
                    wanted = f;
                  n++;
                end
              out_count++;
              named = 1;
              pairs = match_pairs(seg, hdr_tdata, wanted, own);
              $display("%s: output frame at cycle %0d is %s", seg.name, cycle, pairs);
              if (!own)
                fail($sformatf("%s: output frame from cycle %0d is %s, expected %s", seg.name,
                               cycle, pairs,
                               (wanted < 0) ? "no more frames" : $sformatf("frame %0d", wanted)));
            end
            @(clk_strobe);
            if (hdr_tvalid && hdr_tready)
              named = 0;
          end
        end
      join

      // Report the order of the starts around the lost frame
      $display("%s: long frame 2 taken at cycle %0d, first beat of long frame 3 presented at %0d and taken at %0d, short frame 2 at %0d",
               seg.name, seg.frames[2].long_launch_cycle, seg.frames[3].long_present_cycle,
               seg.frames[3].long_error_cycle, seg.frames[2].short_start_cycle);
      if (heights[t] < seg.stagger) begin
        if (seg.frames[3].long_present_cycle >= seg.frames[2].short_start_cycle)
          fail($sformatf("bench: %s: long frame 3 not presented while long frame 2 waited",
                         seg.name));
        if (seg.frames[3].long_error_cycle < seg.frames[2].short_start_cycle)
          $display("%s: long frame 3 taken while long frame 2 waited", seg.name);
        else
          $display("%s: first beat of long frame 3 held %0d cycles, until after short frame 2 started",
                   seg.name, seg.frames[3].long_error_cycle - seg.frames[3].long_present_cycle);
      end else if (seg.frames[3].long_present_cycle <= seg.frames[2].short_start_cycle) begin
        fail($sformatf("bench: %s: long frame 3 presented before short frame 2 started",
                       seg.name));
      end

      // Check the count, the streams and STATUS
      merged = 0;
      foreach (seg.frames[f])
        merged += int'(seg.frames[f].processed);
      if (frames_checked - frames_before != merged)
        fail($sformatf("%s: %0d output frames, expected frames %s alone", seg.name,
                       frames_checked - frames_before, merged_list(seg)));
      $display("%s: frames %s out, each with its own long frame", seg.name, merged_list(seg));
      check_idle(seg.name);
      check_status(STATUS_LONG_ERROR | STATUS_SHORT_DROPPED, STATUS_SHORT_ERROR, seg.name);
      probe_long_start(seg.name);
    end
  endtask

  // Cut rows, ghost frames and orphan geometry at the edges of the follow rules
  // The runs share this task, because Verilator builds the pairing tasks again for every call.
  // +try=N runs try N alone.
  task automatic test_pair_follow_edges();
    int tries;
    int only;
    bit reset_first;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    case (test_name)
      "pair_start_tlast_goes_on": tries = 2;
      "pair_cut_missing_rows": tries = 3;
      "pair_lost_at_discard": tries = 6;
      default: tries = 1;
    endcase
    if (!$value$plusargs("try=%d", only))
      only = 0;
    if (only > tries)
      fail($sformatf("bench: %s has %0d tries, no try %0d", test_name, tries, only));
    reset_first = 0;
    for (int t = 0; t < tries; t++) begin
      segment seg;
      logic [3:0] must_set;
      logic [3:0] must_clear;
      bit between;
      int lag;
      int edit_frame;
      int edit_row;
      int edit_beat;
      longint commit_started;
      longint commit_done;
      int frames_before;
      int expected_out;
      int next_frame;
      bit done;

      if (only > 0 && t + 1 != only)
        continue;

      // Start every try but the first from a core reset
      if (reset_first)
        core_reset(rst_min_ns, 0, 0.0);
      reset_first = 1;
      watchdog_cycles = cycle + 24000;
      between = 0;
      lag = -1;
      edit_frame = -1;
      edit_row = 0;
      edit_beat = 0;

      // Build the try's segment
      case (test_name)
        "pair_start_tlast_goes_on": begin
          if (t == 0) begin
            seg = new_segment("long_start_tlast_goes_on", 1, 0, 0);
            add_frames(seg, 8, 16, 4);
            early_row_on(seg.frames[2], 1, 0, 0);
            must_set = STATUS_LONG_ERROR | STATUS_SHORT_DROPPED;
            must_clear = STATUS_SHORT_ERROR;
            $display("%s: lexp_tuser and lexp_tlast on beat 0 of long frame 2, and row 0 goes on to lexp_tlast on beat 7",
                     seg.name);
            $display("%s: frame 2 must be lost, and short frames 3 to 7 merged with their own long frames",
                     seg.name);
          end else begin
            seg = new_segment("short_start_tlast_goes_on", 1, 0, 0);
            add_frames(seg, 8, 32, 4);
            early_row_on(seg.frames[2], 0, 0, 0);
            must_set = STATUS_SHORT_ERROR;
            must_clear = STATUS_LONG_ERROR;
            $display("%s: sexp_tuser and sexp_tlast on beat 0 of short frame 2, and row 0 goes on to sexp_tlast on beat 15",
                     seg.name);
            $display("%s: frame 2 must come out as its first beat, and short frames 3 to 7 merged with their own long frames",
                     seg.name);
          end
        end
        "pair_realign_then_early": begin
          seg = new_segment("realign_then_early", 1, 0, 0);
          add_frames(seg, 8, 32, 4);
          early_row_on(seg.frames[2], 0, 1, 2);
          edit_frame = 2;
          edit_row = 2;
          edit_beat = 3;
          must_set = STATUS_SHORT_ERROR;
          must_clear = STATUS_LONG_ERROR;
          $display("%s: sexp_tlast on beat 2 of row 1 of short frame 2, the row going on to sexp_tlast on beat 15, then row 2 ends with sexp_tlast on beat 3",
                   seg.name);
          $display("%s: frame 2 must come out cut after beat 2 of row 1, and short frames 3 to 7 merged with their own long frames",
                   seg.name);
        end
        "pair_cut_missing_rows": begin
          seg = (t == 0) ? new_segment("cut_last_goes_on_missing", 1, 0, 0) :
                           lag_segment((t == 1) ? "one_row_cut_missing" : "cut_missing_early_row", 7,
                                       32, (t == 1) ? 1 : 3, 2);
          if (t == 0) begin
            add_frames(seg, 8, 32, 3);
            early_row_on(seg.frames[2], 0, 2, 4);
          end else begin
            seg.frames[2].short_error = ERR_EARLY_LAST;
            seg.frames[2].short_error_row = seg.frames[2].height - 1;
            seg.frames[2].short_error_beat = 4;
          end
          seg.frames[3].short_error = ERR_MISSING_USER;
          if (t == 1)
            seg.frames[4].short_error = ERR_MISSING_USER;
          edit_frame = (t == 1) ? -1 : 3;
          edit_row = (t == 0) ? 0 : 1;
          edit_beat = 5;
          must_set = STATUS_SHORT_ERROR;
          must_clear = STATUS_LONG_ERROR;
          case (t)
            0: $display("%s: sexp_tlast on beat 4 of the last row of short frame 2, the row going on to sexp_tlast on beat 15, then short frame 3 without sexp_tuser and with sexp_tlast on beat 5 of row 0",
                        seg.name);
            1: $display("%s: one-row frames, sexp_tlast on beat 4 of short frame 2, then short frames 3 and 4 without sexp_tuser",
                        seg.name);
            default: $display("%s: sexp_tlast on beat 4 of the last row of short frame 2, then short frame 3 without sexp_tuser and with sexp_tlast on beat 5 of row 1",
                              seg.name);
          endcase
          $display("%s: frame 2 must come out cut after beat 4 of its last row, short frame 3%s lost, and the short frames after it merged with their own long frames",
                   seg.name, (t == 1) ? " and 4 must be" : " must be");
        end
        "pair_ghost_due_start_tlast": begin
          seg = lead_segment("ghost_due_start_tlast", 8, 32, 3, 2);
          seg.frames[1].short_error = ERR_TRUNCATE;
          seg.frames[1].short_error_row = 1;
          seg.frames[1].short_error_beat = 3;
          seg.frames[2].processed = 0;

          // Send short frame 3 as its first beat alone, with sexp_tlast
          seg.frames[3].short_error = ERR_TRUNCATE;
          seg.frames[3].short_error_row = 0;
          seg.frames[3].short_error_beat = 1;
          seg.frames[3].output_cut = 1;
          seg.frames[3].output_optional = 1;
          edit_frame = 3;
          edit_row = 0;
          edit_beat = 0;

          // Present short frames 3 and 4 only once the long frame before each has been sent, so
          // that neither waits through 8 dropped long beats
          seg.frames[3].short_after_long = 2;
          seg.frames[4].short_after_long = 3;
          must_set = STATUS_SHORT_ERROR;
          must_clear = STATUS_LONG_ERROR;
          $display("%s: short frame 1 cut after beat 2 of row 1 by short frame 2, sent whole, then short frame 3 as one beat with sexp_tuser and sexp_tlast",
                   seg.name);
          $display("%s: short frame 2 must be lost, frame 3 may come out cut or not at all, and short frames 4 to 7 merged with their own long frames",
                   seg.name);
        end
        "pair_ghost_partner_twice": begin
          seg = lead_segment("ghost_partner_twice", 8, 32, 3, 2);
          seg.frames[1].long_error = ERR_TRUNCATE;
          seg.frames[1].long_error_row = 1;
          seg.frames[1].long_error_beat = 3;
          seg.frames[1].hold_at_error = 0;
          seg.frames[1].output_cut = 1;
          seg.frames[2].processed = 0;

          // Send long frame 3 without its tuser and whole before short frame 3 starts. The long
          // stream may then run a frame ahead of the short one.
          seg.frames[3].long_error = ERR_MISSING_USER;
          seg.frames[3].short_lead = -1;
          seg.frames[3].short_after_long = 3;
          seg.long_lead = 8;
          must_set = STATUS_LONG_ERROR | STATUS_SHORT_DROPPED;
          must_clear = STATUS_SHORT_ERROR;
          $display("%s: long frame 1 cut after beat 2 of row 1 by long frame 2, long frame 3 without lexp_tuser and sent whole before short frame 3",
                   seg.name);
          $display("%s: short frames 2 and 3 must be discarded, and short frames 4 to 7 merged with their own long frames",
                   seg.name);
        end
        "pair_lost_after_negative": begin
          // Three geometries in turn, each committed before the first long start of its frames
          seg = lead_segment("lost_after_negative", 4, 32, 3, 2);
          for (int f = 4; f < 12; f++) begin
            frame_plan plan;
            plan = new_frame(32, (f < 8) ? 2 : 3);
            plan.params = seg.frames[0].params;
            plan.params.height = 11'(plan.height);
            plan.commit = (f == 4 || f == 8);
            plan.short_lead = 2;
            random_scene(plan);
            seg.frames.push_back(plan);
          end
          between = 1;
          seg.frames[2].short_error = ERR_MISSING_USER;
          seg.frames[5].long_error = ERR_MISSING_USER;
          seg.frames[9].long_error = ERR_MISSING_USER;
          free_error(seg.frames[5]);
          free_error(seg.frames[9]);
          must_set = STATUS_LONG_ERROR | STATUS_SHORT_ERROR | STATUS_SHORT_DROPPED;
          must_clear = 4'b0000;
          $display("%s: stagger 0 with each short start 2 cycles ahead, HEIGHT 3, 2 and 3 from frames 0, 4 and 8",
                   seg.name);
          $display("%s: short frame 2 without sexp_tuser, long frames 5 and 9 without lexp_tuser",
                   seg.name);
          $display("%s: short frames 5 and 9 must be discarded and followed as 2 and 3 rows, and the frames other than 2, 5 and 9 merged",
                   seg.name);
        end
        default: begin
          seg = discard_new_height_segment(2);
          seg.stagger = 2;
          seg.long_lead = 3;
          between = 1;
          seg.frames[4].long_error = ERR_MISSING_USER;
          free_error(seg.frames[4]);
          if (t < 4) begin
            lag = (t == 0) ? 1 : ((t == 1) ? 0 : t);
            seg.name = $sformatf("lost_at_discard_lag%0d", lag);
            seg.frames[3].short_lag = lag;
            seg.frames[3].short_lag_frame = 4;
            must_set = STATUS_LONG_ERROR | STATUS_SHORT_ERROR | STATUS_SHORT_DROPPED;
            must_clear = 4'b0000;
            $display("%s: short frame 2 ends row 1 without sexp_tlast while long frame 3 waits, HEIGHT 3 to 2 committed, long frame 4 without lexp_tuser",
                     seg.name);
            $display("%s: short frame 3 presented %0d cycles after the first beat of long frame 4", seg.name,
                     lag);
          end else if (t == 5) begin
            // Clear long frame 4 at its start instead, by lexp_tlast on its first beat
            lag = 1;
            seg.name = "lost_at_discard_start_tlast";
            seg.frames[4].long_error = ERR_NONE;
            early_row_on(seg.frames[4], 1, 0, 0);
            seg.frames[3].short_lag = lag;
            seg.frames[3].short_lag_frame = 4;
            must_set = STATUS_LONG_ERROR | STATUS_SHORT_ERROR | STATUS_SHORT_DROPPED;
            must_clear = 4'b0000;
            $display("%s: short frame 2 ends row 1 without sexp_tlast while long frame 3 waits, HEIGHT 3 to 2 committed, lexp_tuser and lexp_tlast on beat 0 of long frame 4",
                     seg.name);
            $display("%s: short frame 3 presented 1 cycle after the first beat of long frame 4", seg.name);
          end else begin
            seg.name = "lost_at_discard_missing";
            seg.frames[3].short_error = ERR_MISSING_USER;
            must_set = STATUS_LONG_ERROR | STATUS_SHORT_ERROR;
            must_clear = 4'b0000;
            $display("%s: short frame 2 ends row 1 without sexp_tlast while long frame 3 waits, HEIGHT 3 to 2 committed, long frame 4 and short frame 3 without their tuser",
                     seg.name);
          end
          $display("%s: short frames 3 and 4 must be followed as 3 and 2 rows, and short frames 5 to 9 merged with their own long frames",
                   seg.name);
        end
      endcase

      // Plan the output
      finalize(seg);
      current_segment = seg;
      if (test_name == "pair_ghost_due_start_tlast")
        seg.frames[3].processed = 0;
      $display("segment %s: %0d frames, stagger %0d, frames %s planned to come out merged", seg.name,
               seg.frames.size(), seg.stagger, merged_list(seg));

      // End a short row early, as a second error that build_beats cannot place
      if (edit_frame >= 0) begin
        if (edit_row == 0 && edit_beat == 0) begin
          seg.frames[edit_frame].short_beats[0].last = 1;
          $display("%s: sexp_tlast on the first beat of short frame %0d", seg.name, edit_frame);
        end else begin
          short_early_last(seg.frames[edit_frame], edit_row, edit_beat);
        end
      end

      // Send the segment and name the pair of every output frame
      frames_before = frames_checked;
      short_position = 0;
      long_row_position = 0;
      long_beat_position = 0;
      long_finished = 0;
      short_finished = 0;
      expected_out = 0;
      next_frame = 0;
      done = 0;
      fork
        begin
          longint since;
          fork
            drive_long_pair(seg);
            drive_short_pair(seg);
            if (between)
              run_params_between(seg, commit_started, commit_done);
            else
              run_params_once(seg);
          join
          $display("%s: input sent at cycle %0d", seg.name, cycle);

          // Wait for the output, then watch for anything beyond it
          since = cycle;
          while (expected.size() != 0 || current_frame != null) begin
            @(negedge clk);
            if (cycle > since + 3000)
              fail($sformatf("%s: frame %0d incomplete 3000 cycles after the input ended",
                             seg.name, (current_frame != null) ? current_frame.index :
                                                                 expected[0].index));
          end
          $display("%s: output complete at cycle %0d, watching it for 1000 cycles", seg.name,
                   cycle);
          repeat (1000) begin
            @(clk_strobe);
            if (hdr_tvalid)
              fail($sformatf("%s: output beat %h after the last expected frame", seg.name,
                             hdr_tdata));
          end
          done = 1;
        end
        begin
          int long_held;
          int short_held;
          bit named;
          long_held = 0;
          short_held = 0;
          named = 0;
          while (!done) begin
            // Match each output frame to the next frame planned to come out, passing over a
            // frame that may be lost
            @(negedge clk);
            if (hdr_tvalid && hdr_tuser && rst_n && !named) begin
              int wanted;
              bit own;
              string pairs;
              wanted = -1;
              for (int f = next_frame; f < seg.frames.size() && wanted < 0; f++) begin
                if (seg.frames[f].processed) begin
                  wanted = f;
                end else if (seg.frames[f].output_optional) begin
                  pairs = match_pairs(seg, hdr_tdata, f, own);
                  if (own)
                    wanted = f;
                end
              end
              named = 1;
              pairs = match_pairs(seg, hdr_tdata, wanted, own);
              $display("%s: output frame from cycle %0d is %s", seg.name, cycle, pairs);
              if (!own)
                fail($sformatf("%s: output frame from cycle %0d is %s, expected %s", seg.name,
                               cycle, pairs,
                               (wanted < 0) ? "no more frames" : $sformatf("frame %0d", wanted)));
              next_frame = wanted + 1;
              expected_out++;
            end
            @(clk_strobe);
            if (hdr_tvalid && hdr_tready)
              named = 0;

            long_held = (lexp_tvalid && !lexp_tready) ? long_held + 1 : 0;
            short_held = (sexp_tvalid && !sexp_tready) ? short_held + 1 : 0;
            if (long_held == 2000)
              fail($sformatf("%s: lexp_tready low for 2000 cycles under a beat of long frame %0d",
                             seg.name, long_frame_index));
            if (short_held == 2000)
              fail($sformatf("%s: sexp_tready low for 2000 cycles under a beat of short frame %0d",
                             seg.name, short_frame_index));
          end
        end
      join

      // Check that every planned frame came out
      foreach (seg.frames[f])
        if (seg.frames[f].processed && f >= next_frame)
          fail($sformatf("%s: frame %0d not out, output ended at frame %0d", seg.name, f,
                         next_frame - 1));
      if (frames_checked - frames_before != expected_out)
        fail($sformatf("%s: %0d output frames checked, %0d named", seg.name,
                       frames_checked - frames_before, expected_out));
      $display("%s: frames %s out, each with its own long frame", seg.name, merged_list(seg));

      // Check the order of the starts that each try rests on
      case (test_name)
        "pair_ghost_partner_twice": begin
          $display("%s: long frame 2 taken at cycle %0d, short frame 2 presented at %0d, long frame 3 first taken at %0d and sent by %0d, short frame 3 presented at %0d",
                   seg.name, seg.frames[2].long_launch_cycle, seg.frames[2].short_present_cycle,
                   seg.frames[3].long_launch_cycle, seg.frames[3].long_error_cycle,
                   seg.frames[3].short_present_cycle);
          if (seg.frames[2].short_present_cycle <= seg.frames[2].long_launch_cycle ||
              seg.frames[2].short_present_cycle >= seg.frames[3].long_launch_cycle)
            fail($sformatf("bench: %s: short frame 2 not presented while long frame 2 was dropped",
                           seg.name));
        end
        "pair_lost_at_discard": begin
          $display("%s: long frame 3 taken at cycle %0d, late beat of short frame 2 at %0d, commit from %0d to %0d",
                   seg.name, seg.frames[3].long_launch_cycle, seg.frames[2].short_error_cycle,
                   commit_started, commit_done);
          $display("%s: first beat of long frame 4 presented at cycle %0d, short frame 3 presented at %0d and taken at %0d",
                   seg.name, seg.frames[4].long_present_cycle, seg.frames[3].short_present_cycle,
                   seg.frames[3].short_start_cycle);
          if (seg.frames[3].long_launch_cycle >= seg.frames[2].short_error_cycle)
            fail($sformatf("bench: %s: long frame 3 had not started at the late beat of short frame 2",
                           seg.name));
          if (lag >= 0 &&
              seg.frames[3].short_present_cycle != seg.frames[4].long_present_cycle + lag)
            fail($sformatf("bench: %s: short frame 3 not presented %0d cycles after long frame 4",
                           seg.name, lag));
        end
        default: ;
      endcase

      check_idle(seg.name);
      check_status(must_set, must_clear, seg.name);
      probe_long_start(seg.name);
    end
  endtask

  // Long beats with tuser on consecutive cycles, each taken at once
  task automatic long_burst(int count, bit with_last);
    for (int i = 0; i < count; i++) begin
      lexp_tdata = 24'(data_random.next());
      lexp_tuser = 1;
      lexp_tlast = with_last;
      lexp_tvalid = 1;
      @(clk_strobe);
      if (!lexp_tready)
        fail($sformatf("status_burst: long beat %0d of the burst not taken at once", i));
      @(negedge clk);
    end
    lexp_tvalid = 0;
    lexp_tuser = 0;
    lexp_tlast = 0;
  endtask

  task automatic short_burst(int count);
    for (int i = 0; i < count; i++) begin
      sexp_tdata = 24'(data_random.next());
      sexp_tuser = 1;
      sexp_tlast = 0;
      sexp_tvalid = 1;
      @(clk_strobe);
      if (!sexp_tready)
        fail($sformatf("status_burst: short frame start %0d of the burst not taken at once", i));
      @(negedge clk);
    end
    sexp_tvalid = 0;
    sexp_tuser = 0;
  endtask

  // Orphans for the short burst: each long start cut by lexp_tlast on its second beat
  task automatic make_orphans(int count);
    for (int i = 0; i < count; i++) begin
      beat_t beat;
      bit accepted;
      beat.data = 24'(data_random.next());
      beat.user = 1;
      beat.last = 0;
      beat.row_end = 0;
      @(negedge clk);
      present_long(beat, -1, accepted);
      beat.user = 0;
      beat.last = 1;
      @(negedge clk);
      present_long(beat, -1, accepted);
      @(negedge clk);
      lexp_tvalid = 0;
      lexp_tlast = 0;
    end
  endtask

  // Clear STATUS and see it clear
  // Wait first for the flags of the events before it, which take up to 5 pclk cycles.
  task automatic clear_status(string where);
    logic [31:0] data;
    bit error;
    int waits;
    repeat (10)
      @(posedge pclk);
    write_ok(REG_STATUS, STATUS_CORE_RESET_SEEN | 32'h0000_000F);
    reset_seen = 0;
    reg_read(REG_STATUS, data, error, waits);
    if (error || data[3:0] != 4'b0000)
      fail($sformatf("%s: STATUS %h after clearing", where, data));
  endtask

  // Read STATUS 10 pclk cycles after a burst
  task automatic burst_status(logic [3:0] must_set, logic [3:0] must_clear, string where);
    logic [31:0] data;
    bit error;
    int waits;
    repeat (10)
      @(posedge pclk);
    reg_read(REG_STATUS, data, error, waits);
    $display("%s: STATUS %h", where, data);
    if (error || (data[3:0] & must_set) != must_set || (data[3:0] & must_clear) != 0)
      fail($sformatf("%s: STATUS %h, expected set %b and clear %b", where, data, must_set,
                     must_clear));
  endtask

  // Start a burst at a set clk edge after a pclk edge
  task automatic align_burst(int shift, int place);
    @(posedge pclk);
    repeat (place)
      @(posedge pclk);
    @(negedge clk);
    repeat (shift)
      @(negedge clk);
  endtask

  // STATUS events on consecutive clk cycles at both clk edges of a pclk period
  task automatic test_status_burst();
    int counts[2] = '{2, 4};
    current_segment = new_segment("status_burst", 0, 0, 0);
    foreach (counts[c])
      for (int shift = 0; shift < 2; shift++)
        for (int place = 0; place < 3; place++) begin
          string where;
          where = $sformatf("%0d events, shift %0d, place %0d", counts[c], shift, place);

          // Start from a clean pairing state
          core_reset(rst_min_ns, 0, 0.0);

          // Long frame starts with lexp_tlast, one LONG_ERROR each
          clear_status(where);
          align_burst(shift, 2 * place);
          $display("%s: %0d long beats with lexp_tuser and lexp_tlast from cycle %0d", where,
                   counts[c], cycle);
          long_burst(counts[c], 1);
          burst_status(STATUS_LONG_ERROR, STATUS_SHORT_ERROR | STATUS_SHORT_DROPPED,
                       {where, ", long burst"});

          // Short frame starts against orphans, one SHORT_DROPPED each
          make_orphans(counts[c]);
          clear_status(where);
          align_burst(shift, 2 * place + 1);
          $display("%s: %0d short beats with sexp_tuser from cycle %0d", where, counts[c], cycle);
          short_burst(counts[c]);
          burst_status(STATUS_SHORT_DROPPED, STATUS_LONG_ERROR | STATUS_SHORT_ERROR,
                       {where, ", short burst"});
        end
  endtask

  // Short frames without their tuser at stagger 0, right after a commit of a taller geometry
  task automatic test_pair_missing_new_geometry();
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;

    // Keep both tries in one loop, so that Verilator builds the pairing tasks once
    for (int t = 0; t < 2; t++) begin
      segment seg;
      string name;
      int frames_before;
      int merged;
      longint since;
      int held;

      // Fail a hang well inside a second of simulation
      watchdog_cycles = cycle + 12000;
      if (t == 1)
        core_reset(rst_min_ns, 0, 0.0);
      name = (t == 0) ? "missing_new_geometry" : "missing_new_geometry_twice";

      // Plan frames 0 and 1 at 16x3, then frames 2 to 6 at 16x6 under a set committed before long
      // frame 2. Each short start lags its long start by 3 cycles or more in the lost frames, so
      // the long stream's latest start is always the taller one.
      seg = lag_segment(name, 2, 16, 3, 2 + 4 * t);
      for (int f = 2; f < 7; f++) begin
        frame_plan plan;
        plan = new_frame(16, 6);
        if (f > 2) begin
          plan.commit = 0;
          plan.params = seg.frames[2].params;
          random_scene(plan);
        end
        plan.short_lag = (2 + 4 * t + 5 * f) % 9;
        seg.frames.push_back(plan);
      end
      seg.frames[2].short_error = ERR_MISSING_USER;
      if (t == 1)
        seg.frames[3].short_error = ERR_MISSING_USER;
      if (t == 0)
        $display("%s: HEIGHT 3 to 6 committed before long frame 2, short frame 2 without sexp_tuser",
                 name);
      else
        $display("%s: HEIGHT 3 to 6 committed before long frame 2, short frames 2 and 3 without sexp_tuser",
                 name);

      // Run the streams with the commit between frames 1 and 2
      finalize(seg);
      current_segment = seg;
      $display("segment %s: %0d frames, 2 of 16x3 then %0d of 16x6, stagger 0", name,
               seg.frames.size(), seg.frames.size() - 2);
      $display("segment %s: frames %s planned to come out merged", name, merged_list(seg));
      frames_before = frames_checked;
      short_position = 0;
      long_row_position = 0;
      long_beat_position = 0;
      long_finished = 0;
      short_finished = 0;
      fork
        drive_long_pair(seg);
        drive_short_pair(seg);
        run_params(seg);
      join
      $display("%s: input sent at cycle %0d", name, cycle);

      // Wait for the output, then watch for anything beyond it
      since = cycle;
      while (expected.size() != 0 || current_frame != null) begin
        @(negedge clk);
        if (cycle > since + 3000)
          fail($sformatf("%s: frame %0d incomplete 3000 cycles after the input ended", name,
                         (current_frame != null) ? current_frame.index : expected[0].index));
      end
      repeat (500) begin
        @(clk_strobe);
        if (hdr_tvalid)
          fail($sformatf("%s: output beat %h after the last expected frame", name, hdr_tdata));
      end
      merged = 0;
      foreach (seg.frames[f])
        merged += seg.frames[f].processed;
      if (frames_checked - frames_before != merged)
        fail($sformatf("%s: %0d output frames, expected %0d", name, frames_checked - frames_before,
                       merged));
      foreach (seg.frames[f])
        report_lag(seg, f);

      // Check that each lost short frame came after its long start
      for (int f = 2; f <= 2 + t; f++)
        if (seg.frames[f].long_launch_cycle >= seg.frames[f].short_start_cycle)
          fail($sformatf("bench: %s: short frame %0d taken before long frame %0d started", name,
                         f, f));
      check_idle(name);
      check_status(STATUS_SHORT_ERROR | STATUS_LONG_DROPPED,
                   STATUS_LONG_ERROR | STATUS_SHORT_DROPPED, name);

      // Present one more long start, which is held if an old one still waits
      @(negedge clk);
      lexp_tdata = 24'(data_random.next());
      lexp_tuser = 1;
      lexp_tlast = 0;
      lexp_tvalid = 1;
      held = 0;
      forever begin
        @(clk_strobe);
        if (lexp_tready)
          break;
        held++;
        if (held > 4)
          fail($sformatf("%s: extra long start held for %0d cycles, so a long start was left waiting",
                         name, held));
      end
      @(negedge clk);
      lexp_tvalid = 0;
      lexp_tuser = 0;
      $display("%s: extra long start taken after %0d cycles held, no long start waiting", name,
               held);
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Early tlast rows that go on

  // Plan an early tlast whose row goes on to its own last beat and tlast
  function automatic void early_row_on(frame_plan plan, bit long_stream, int row, int beat);
    if (long_stream) begin
      plan.long_error = ERR_EARLY_LAST;
      plan.long_error_row = row;
      plan.long_error_beat = beat;
    end else begin
      plan.short_error = ERR_EARLY_LAST;
      plan.short_error_row = row;
      plan.short_error_beat = beat;
    end
    plan.early_goes_on = 1;
  endfunction

  // Pairs of short and long frames of a segment whose merge starts with an output beat
  // The first beat can depend on the long pixels alone, so a wrong pair is listed with every
  // short frame that fits it.
  function automatic string match_pairs(segment seg, logic [39:0] data, int wanted,
                                        output bit own);
    string pairs;
    own = 0;
    pairs = "";
    foreach (seg.frames[l]) begin
      string shorts;
      shorts = "";
      foreach (seg.frames[s]) begin
        hdr_frame_t row;
        row = merge_frame(seg.frames[0].params, segments, seg.frames[l].width, 1,
                          seg.frames[l].width, seg.frames[l].long_raw, seg.frames[s].short_raw);
        if ({row[1], row[0]} == data) begin
          shorts = {shorts, (shorts == "") ? "" : " or ", $sformatf("%0d", s)};
          if (s == wanted && l == wanted)
            own = 1;
        end
      end
      if (shorts != "")
        pairs = {pairs, (pairs == "") ? "" : ", or ",
                 $sformatf("short frame %s merged with long frame %0d", shorts, l)};
    end
    if (own)
      return $sformatf("short frame %0d merged with long frame %0d", wanted, wanted);
    return (pairs == "") ? "no pair of short and long frames" : pairs;
  endfunction

  // STATUS event flags by name
  function automatic string flag_names(logic [3:0] flags);
    string names;
    names = "";
    if (flags[0])
      names = {names, " LONG_ERROR"};
    if (flags[1])
      names = {names, " SHORT_ERROR"};
    if (flags[2])
      names = {names, " LONG_DROPPED"};
    if (flags[3])
      names = {names, " SHORT_DROPPED"};
    return (names == "") ? "no flag" : names.substr(1, names.len() - 1);
  endfunction

  // Early tlast rows that go on to their own tlast, on either stream
  // The five runs share this task, because Verilator builds a copy of the pairing tasks for
  // every call.
  task automatic test_pair_early_on();
    int tries;
    int first;
    write_ok(REG_STATUS, 32'h0000_000F);
    pair_watch = 1;
    case (test_name)
      "pair_early_one_pair": tries = 6;
      "pair_early_last_row": tries = 2;
      default: tries = 1;
    endcase

    // Run one try alone with +early_try=N
    first = 0;
    if ($value$plusargs("early_try=%d", first))
      tries = first + 1;

    for (int t = first; t < tries; t++) begin
      segment seg;
      logic [3:0] must_set;
      logic [3:0] must_clear;
      int frames_before;
      int merged;
      bit done;
      longint long_end[];
      watchdog_cycles = cycle + 24000;

      // Build the run's segment
      case (test_name)
        "pair_long_early_goes_on": begin
          seg = new_segment("long_early_goes_on", 1, 0, 0);
          add_frames(seg, 8, 16, 4);
          early_row_on(seg.frames[2], 1, 1, 1);

          // Leave LONG_DROPPED open, because long frame 2 is already dropped for its own error
          // when its orphaned short frame is discarded
          must_set = STATUS_LONG_ERROR | STATUS_SHORT_DROPPED;
          must_clear = STATUS_SHORT_ERROR;
          $display("%s: lexp_tlast on beat 1 of row 1 of long frame 2, and the row goes on to lexp_tlast on beat 7",
                   seg.name);
          $display("%s: frame 2 must be lost, and short frames 3 to 7 merged with their own long frames",
                   seg.name);
        end
        "pair_short_early_goes_on": begin
          seg = new_segment("short_early_goes_on", 1, 0, 0);
          add_frames(seg, 8, 32, 4);
          early_row_on(seg.frames[2], 0, 0, 6);
          must_set = STATUS_SHORT_ERROR;
          must_clear = STATUS_LONG_ERROR | STATUS_SHORT_DROPPED;
          $display("%s: sexp_tlast on beat 6 of row 0 of short frame 2, and the row goes on to sexp_tlast on beat 15",
                   seg.name);
          $display("%s: frame 2 must come out cut after beat 6 of row 0, and short frames 3 to 7 merged with their own long frames",
                   seg.name);
        end
        "pair_early_one_pair": begin
          // Send the long frame whole, then its short frame, then wait for the output
          seg = new_segment($sformatf("early_one_pair_%0d", t), 0, 0, 0);
          seg.short_coupled = 0;
          seg.long_lead = 1 << 20;
          add_frames(seg, 1, 16, 2);
          seg.frames[0].short_after_long = 0;
          early_row_on(seg.frames[0], 0, 0, 2);
          must_set = STATUS_SHORT_ERROR;
          must_clear = STATUS_LONG_ERROR | STATUS_LONG_DROPPED | STATUS_SHORT_DROPPED;
          clear_status(seg.name);
          $display("%s: pair %0d of %0d, the long frame whole and then the short frame, with sexp_tlast on beat 2 of row 0 and the row going on to beat 7",
                   seg.name, t + 1, tries);
          $display("%s: the frame must come out cut after beat 2 of row 0", seg.name);
        end
        "pair_early_then_stop": begin
          seg = new_segment("early_then_stop", 1, 0, 0);
          add_frames(seg, 5, 16, 2);
          for (int f = 2; f < 5; f++)
            early_row_on(seg.frames[f], 0, 0, 3);
          must_set = STATUS_SHORT_ERROR;
          must_clear = STATUS_LONG_ERROR | STATUS_SHORT_DROPPED;
          $display("%s: sexp_tlast on beat 3 of row 0 of short frames 2, 3 and 4, each row going on to beat 7, then the input stops",
                   seg.name);
          $display("%s: frames 2 to 4 must come out cut after beat 3 of row 0, each with its own long frame",
                   seg.name);
        end
        default: begin
          seg = new_segment((t == 0) ? "early_last_row_short" : "early_last_row_long", 1, 0, 0);
          add_frames(seg, 7, 16, 3);
          early_row_on(seg.frames[2], t == 1, 2, 2);
          if (t == 0) begin
            // At stagger 1 long frame 3 starts before the error, which clears its waiting start.
            // LONG_DROPPED is left open, as short frame 3 is discarded against that cleared start.
            seg.frames[3].processed = 0;
            must_set = STATUS_SHORT_ERROR | STATUS_SHORT_DROPPED;
            must_clear = STATUS_LONG_ERROR;
            $display("%s: sexp_tlast on beat 2 of the last row of short frame 2, and the row goes on to sexp_tlast on beat 7",
                     seg.name);
            $display("%s: frame 2 must come out cut after beat 2 of row 2, short frame 3 must be discarded with long frame 3, and short frames 4 to 6 merged",
                     seg.name);
          end else begin
            // Leave LONG_DROPPED open, because the rest of long frame 2 is dropped for its own
            // error
            must_set = STATUS_LONG_ERROR | STATUS_SHORT_DROPPED;
            must_clear = STATUS_SHORT_ERROR;
            $display("%s: lexp_tlast on beat 2 of the last row of long frame 2, and the row goes on to lexp_tlast on beat 7",
                     seg.name);
            $display("%s: frame 2 must come out cut after row 0, and short frames 3 to 6 merged with their own long frames",
                     seg.name);
          end
        end
      endcase

      // Send the segment beside a watch on both streams and on the pair of each output frame
      frames_before = frames_checked;
      long_end = new[seg.frames.size()];
      done = 0;
      fork
        begin
          run_pair_segment(seg);
          done = 1;
        end
        begin
          int short_held;
          int long_held;
          int quiet;
          int out_count;
          bit named;
          short_held = 0;
          long_held = 0;
          quiet = 0;
          out_count = 0;
          named = 0;
          while (!done) begin
            // Name the pair of each output frame before the output check takes its first beat
            @(negedge clk);
            if (hdr_tvalid && hdr_tuser && rst_n && !named) begin
              int wanted;
              int n;
              bit own;
              string pairs;
              wanted = -1;
              n = 0;
              foreach (seg.frames[f])
                if (seg.frames[f].processed) begin
                  if (n == out_count)
                    wanted = f;
                  n++;
                end
              out_count++;
              named = 1;
              pairs = match_pairs(seg, hdr_tdata, wanted, own);
              $display("%s: output frame from cycle %0d is %s", seg.name, cycle, pairs);
              if (!own)
                fail($sformatf("%s: output frame from cycle %0d is %s, expected %s", seg.name,
                               cycle, pairs,
                               (wanted < 0) ? "no more frames" : $sformatf("frame %0d", wanted)));
            end
            @(clk_strobe);
            if (hdr_tvalid && hdr_tready)
              named = 0;
            if (lexp_tvalid && lexp_tready && rst_n && long_frame_index < seg.frames.size())
              long_end[long_frame_index] = cycle;

            // Fail a stream held for good
            short_held = (sexp_tvalid && !sexp_tready && rst_n) ? short_held + 1 : 0;
            long_held = (lexp_tvalid && !lexp_tready && rst_n) ? long_held + 1 : 0;
            if (short_held == 1000)
              fail($sformatf("%s: beat %0d of row %0d of short frame %0d held with sexp_tready low for 1000 cycles",
                             seg.name, short_beat_in_row, short_rows_in_frame, short_frame_index));
            if (long_held == 1000)
              fail($sformatf("%s: beat %0d of row %0d of long frame %0d held with lexp_tready low for 1000 cycles",
                             seg.name, long_beat_in_row, long_rows_in_frame, long_frame_index));

            // Fail output that does not come once the input has ended
            quiet = (long_finished && short_finished && !hdr_tvalid &&
                     (expected.size() != 0 || current_frame != null)) ? quiet + 1 : 0;
            if (quiet == 2000) begin
              logic [31:0] data;
              bit error;
              int waits;
              reg_read(REG_STATUS, data, error, waits);
              fail($sformatf("%s: frame %0d not out 2000 cycles after the input ended, STATUS %h (%s)",
                             seg.name, (current_frame != null) ? current_frame.index : expected[0].index,
                             data, flag_names(data[3:0])));
            end
          end
        end
      join

      // Check the order of the errors and the frame starts
      case (test_name)
        "pair_long_early_goes_on": begin
          $display("%s: early tlast of long frame 2 at cycle %0d, short frame 2 presented at %0d, long frame 3 taken at %0d",
                   seg.name, seg.frames[2].long_error_cycle, seg.frames[2].short_present_cycle,
                   seg.frames[3].long_launch_cycle);
          if (seg.frames[2].short_present_cycle <= seg.frames[2].long_error_cycle)
            fail("bench: long_early_goes_on: short frame 2 presented before the early tlast of long frame 2");
        end
        "pair_early_one_pair": begin
          $display("%s: long frame taken at cycle %0d, short frame from %0d to %0d", seg.name,
                   seg.frames[0].long_launch_cycle, seg.frames[0].short_start_cycle,
                   seg.frames[0].short_end_cycle);
        end
        "pair_short_early_goes_on", "pair_early_then_stop": begin
          foreach (seg.frames[f])
            if (seg.frames[f].short_error != ERR_NONE && f + 1 < seg.frames.size()) begin
              $display("%s: early tlast of short frame %0d at cycle %0d, long frame %0d taken at %0d",
                       seg.name, f, seg.frames[f].short_error_cycle, f + 1,
                       seg.frames[f + 1].long_launch_cycle);
              if (seg.frames[f + 1].long_launch_cycle <= seg.frames[f].short_error_cycle)
                fail($sformatf("bench: %s: long frame %0d started before the early tlast of short frame %0d",
                               seg.name, f + 1, f));
            end
        end
        default: begin
          longint error_cycle;
          error_cycle = (t == 0) ? seg.frames[2].short_error_cycle : seg.frames[2].long_error_cycle;
          $display("%s: early tlast of frame 2 at cycle %0d, long frame 3 taken at %0d, short frame 3 at %0d",
                   seg.name, error_cycle, seg.frames[3].long_launch_cycle,
                   seg.frames[3].short_start_cycle);
          if ((seg.frames[3].long_launch_cycle < error_cycle) != (t == 0))
            fail($sformatf("bench: %s: long frame 3 did not start %s the early tlast", seg.name,
                           (t == 0) ? "before" : "after"));
        end
      endcase

      // Watch the idle output
      $display("%s: input stopped, watching the output for 500 cycles", seg.name);
      repeat (500) begin
        @(clk_strobe);
        if (hdr_tvalid)
          fail($sformatf("%s: output beat %h after the last expected frame", seg.name, hdr_tdata));
      end
      merged = 0;
      foreach (seg.frames[f])
        merged += int'(seg.frames[f].processed);
      if (frames_checked - frames_before != merged)
        fail($sformatf("%s: %0d output frames, expected frames %s alone", seg.name,
                       frames_checked - frames_before, merged_list(seg)));
      $display("%s: frames %s out, each with its own long frame", seg.name, merged_list(seg));
      check_idle(seg.name);

      // Expect LONG_DROPPED when long beats of a cut short frame's pair came after its early tlast
      if (test_name == "pair_short_early_goes_on" || test_name == "pair_early_then_stop") begin
        int left;
        left = 0;
        foreach (seg.frames[f])
          if (seg.frames[f].short_error != ERR_NONE) begin
            $display("%s: last beat of long frame %0d taken at cycle %0d, early tlast of short frame %0d at %0d",
                     seg.name, f, long_end[f], f, seg.frames[f].short_error_cycle);
            left += int'(long_end[f] > seg.frames[f].short_error_cycle);
          end
        if (left > 0) begin
          must_set |= STATUS_LONG_DROPPED;
          $display("%s: long beats left after %0d early tlasts, so LONG_DROPPED must be set",
                   seg.name, left);
        end else begin
          must_clear |= STATUS_LONG_DROPPED;
          $display("%s: every long frame whole by its short frame's early tlast, so LONG_DROPPED must be clear",
                   seg.name);
        end
      end
      check_status(must_set, must_clear, seg.name);

      // Present one more long start, which is held if an old one still waits
      if (test_name == "pair_early_then_stop") begin
        int held;
        @(negedge clk);
        lexp_tdata = 24'(data_random.next());
        lexp_tuser = 1;
        lexp_tlast = 0;
        lexp_tvalid = 1;
        held = 0;
        forever begin
          @(clk_strobe);
          if (lexp_tready)
            break;
          held++;
          if (held > 4)
            fail($sformatf("%s: extra long start held for %0d cycles, so a long start was left waiting",
                           seg.name, held));
        end
        @(negedge clk);
        lexp_tvalid = 0;
        lexp_tuser = 0;
        $display("%s: extra long start taken after %0d cycles held, no long start waiting",
                 seg.name, held);
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Main

  initial begin
    int model_errors;
    logic [31:0] data;
    bit error;
    int waits;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "stalls";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", clk_period))
      ;
    rst_min_ns = ((3.0 * clk_period > 4.0 * pclk_period) ? 3.0 * clk_period : 4.0 * pclk_period) + 0.1;
    preset_min_ns = ((6.0 * clk_period > 3.0 * pclk_period) ? 6.0 * clk_period : 3.0 * pclk_period) + 0.1;
    stall_random = new(longint'(seed) * 3 + 1);
    gap_random = new(longint'(seed) * 5 + 2);
    data_random = new(longint'(seed) * 7 + 3);
    event_random = new(longint'(seed) * 11 + 4);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    model_errors = self_check();
    if (model_errors != 0)
      fail($sformatf("reference model self-check: %0d errors", model_errors));

    // Power-up with both resets at their minimum length. They start high for a few cycles of
    // each clock, so the reset synchronizers' outputs rise first and their falling edge then
    // reaches the asynchronous resets behind gated clocks.
    repeat (4)
      @(negedge pclk);
    rst_n = 0;
    presetn = 0;
    #(preset_min_ns + 1.0);
    rst_n = 1;
    presetn = 1;
    reset_checks_enabled = 1;
    repeat (4)
      @(negedge pclk);
    reg_read(REG_CONFIG, data, error, waits);
    segments = int'(data[5:0]);
    if (error || segments < 8 || segments > 32)
      fail($sformatf("CONFIG reads %h", data));
    expect_read(REG_ID, ID_VALUE, "ID");
    $display("NOISE_SEGMENTS %0d", segments);
    committed_mirror = default_params(segments);
    shadow_mirror = default_params(segments);
    monitor_enabled = 1;
    last_activity = cycle;

    case (test_name)
      "stalls": test_stalls();
      "workload": test_workload();
      "staggers": test_staggers();
      "resets": test_resets();
      "commit": test_commit();
      "framing": test_framing();
      "edges": test_edges();
      "bubble": test_bubble();
      "apb": test_apb();
      "drain": test_drain();
      "reset_edges": test_reset_edges();
      "reset_seen": test_reset_seen();
      "pair_short_missing": test_pair_short_missing();
      "pair_long_dropping": test_pair_long_dropping();
      "pair_reset_stagger0": test_pair_reset_stagger0();
      "pair_long_missing": test_pair_long_missing();
      "pair_mid_tuser_stray": test_pair_mid_tuser_stray();
      "pair_mid_tuser_start": test_pair_mid_tuser_start();
      "pair_long_tuser_start": test_pair_long_tuser_start();
      "pair_orphans": test_pair_orphans();
      "pair_short_missing_twice": test_pair_short_missing_twice();
      "pair_short_cut_missing": test_pair_short_cut_missing();
      "pair_long_missing_twice": test_pair_long_missing_twice();
      "pair_long_cut_missing": test_pair_long_cut_missing();
      "pair_discarded_stray": test_pair_discarded_stray();
      "pair_cut_stray": test_pair_cut_stray();
      "pair_error_stray": test_pair_error_stray();
      "pair_stray_after_missing": test_pair_stray_after_missing();
      "pair_dropped_tuser_start": test_pair_dropped_tuser_start();
      "pair_ghost_then_missing": test_pair_ghost_then_missing();
      "pair_one_row_tlast": test_pair_one_row_tlast();
      "pair_missing_new_geometry": test_pair_missing_new_geometry();
      "pair_double_stray", "pair_late_last_row", "pair_late_then_early": test_pair_short_rows();
      "pair_long_early_goes_on", "pair_short_early_goes_on", "pair_early_one_pair",
          "pair_early_then_stop", "pair_early_last_row": test_pair_early_on();
      "status_burst": test_status_burst();
      "pair_stray_then_missing", "pair_late_last_missing", "pair_discard_new_height",
          "pair_two_orphan_heights": test_pair_lost_after_error();
      "pair_lost_behind_waiting": test_pair_lost_behind_waiting();
      "pair_start_tlast_goes_on", "pair_realign_then_early", "pair_ghost_due_start_tlast",
          "pair_ghost_partner_twice", "pair_lost_at_discard", "pair_cut_missing_rows",
          "pair_lost_after_negative":
          test_pair_follow_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

endmodule
