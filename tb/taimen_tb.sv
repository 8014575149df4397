// Self-checking top-level testbench of taimen
module taimen_tb;
  import tb_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = 104;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] MBIST_CONTROL_ADDRESS = 12'h008;
  localparam logic [11:0] RESULT_LOW_ADDRESS = 12'h010;
  localparam logic [11:0] RESULT_HIGH_ADDRESS = 12'h014;
  localparam logic [11:0] SETTINGS_ADDRESS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5452_4C01;
  localparam int STATUS_CORE = 0;
  localparam int STATUS_RUNNING = 2;
  localparam int STATUS_DONE = 3;
  localparam int STATUS_FAIL = 4;
  localparam int RESET_PS = 40000;
  localparam int MBIST_LENGTH = 2584;

  // Clocks
  real period_ns = 0.8889;
  longint period_ps;
  longint low_ps;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  // Every delay in the bench is a constant. A single delay computed at run time makes Verilator
  // 5.046 evaluate all of the design's flip-flops in its active region, about 25% slower, so
  // variable waits go through advance_ps and the specified period has its own constant loop.
  localparam longint SPECIFIED_PERIOD_PS = 889;

  task automatic advance_ps(longint length);
    while (length >= 100000) begin
      #100ns;
      length -= 100000;
    end
    while (length >= 10000) begin
      #10ns;
      length -= 10000;
    end
    while (length >= 1000) begin
      #1ns;
      length -= 1000;
    end
    while (length >= 100) begin
      #100ps;
      length -= 100;
    end
    while (length >= 10) begin
      #10ps;
      length -= 10;
    end
    while (length >= 1) begin
      #1ps;
      length -= 1;
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    low_ps = period_ps - period_ps / 2;
    if (period_ps == SPECIFIED_PERIOD_PS)
      forever begin
        #445ps clk = 1'b1;
        #444ps clk = 1'b0;
      end
    else
      forever begin
        advance_ps(low_ps);
        clk = 1'b1;
        advance_ps(period_ps / 2);
        clk = 1'b0;
      end
  end

  // A random start state can hold a pipeline's valid bits until the first
  // clock edge takes the reset in, so the design's assertions wait two edges
  initial begin
    $assertoff;
    repeat (2) @(posedge clk);
    $asserton;
  end

  // pclk is asynchronous, with an odd phase against clk
  localparam longint PCLK_FIRST_EDGE_PS = 3317;
  localparam longint PCLK_PS = 10000;

  initial begin
    #(PCLK_FIRST_EDGE_PS * 1ps);
    forever begin
      pclk = 1'b1;
      #(PCLK_PS / 2 * 1ps) pclk = 1'b0;
      #(PCLK_PS / 2 * 1ps);
    end
  end

  longint pclk_edges = 0;

  always @(posedge pclk)
    pclk_edges++;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic longint edge_time(longint index);
    return low_ps + index * period_ps;
  endfunction

  function automatic longint edge_before(longint time_ps);
    return (time_ps - low_ps) / period_ps;
  endfunction

  // Design
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic pix_in_valid = 1'b0;
  logic pix_in_sof = 1'b0;
  logic pix_in_eol = 1'b0;
  logic [119:0] pix_in_data = '0;
  logic pix_out_valid;
  logic pix_out_sof;
  logic pix_out_eol;
  logic [119:0] pix_out_data;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  taimen dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .pix_in_valid(pix_in_valid),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_in_data(pix_in_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol),
    .pix_out_data(pix_out_data),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  tb_apb_master apb (
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr)
  );

  tb_scoreboard sb (
    .clk(clk),
    .rst_n(rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_in_data(pix_in_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol),
    .pix_out_data(pix_out_data)
  );

  // Pixel driver: frames on request, back to back unless gaps are asked for
  int stimulus_columns = 2;
  int stimulus_rows = 2;
  tb_picture picture = new();
  int frames_requested = 0;
  int frames_sent = 0;
  int gap_percent = 0;
  bit eol_noise = 0;
  int truncate_beats = 0;
  bit in_frame = 0;
  int driver_frame = -1;
  int driver_beat = -1;
  int driver_size = 0;
  longint driver_edge = -1;
  longint start_edge = -1;
  event beat_reached;
  bit waking = 0;
  int wake_frame;
  int wake_beat;

  // A source whose start of frame comes every storm_period beats, with input valid in every cycle
  int storm_period = 1;
  int storm_left = 0;
  int storm_phase = 0;

  int line_length;
  int frame_index;
  int beat_x;
  int beat_y;
  longint edge_index;

  // Inputs change at the falling edge, half a period from the edge that samples them
  always @(negedge clk) begin
    edge_index = edge_before(now_ps()) + 1;
    if (storm_left > 0 && !in_frame) begin
      pix_in_valid <= 1'b1;
      pix_in_sof <= (storm_phase == 0);
      pix_in_eol <= (storm_phase == storm_period - 1);
      pix_in_data <= 120'({$urandom(), $urandom(), $urandom(), $urandom()});
      storm_phase = (storm_phase + 1) % storm_period;
      storm_left--;
    end else begin
      if (!in_frame && frames_requested > frames_sent && edge_index >= start_edge) begin
        in_frame = 1;
        frame_index = frames_sent;
        line_length = CELL * stimulus_columns;
        driver_size = (truncate_beats > 0) ? truncate_beats : line_length * CELL * stimulus_rows;
        truncate_beats = 0;
        driver_frame = frame_index;
        driver_beat = -1;
      end
      if (in_frame && !(driver_beat >= 0 && gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
        driver_edge = edge_index;
        driver_beat++;
        if (driver_beat == 0) begin
          beat_x = 0;
          beat_y = 0;
        end else if (beat_x == line_length - 1) begin
          beat_x = 0;
          beat_y++;
        end else
          beat_x++;
        pix_in_valid <= 1'b1;
        pix_in_sof <= (driver_beat == 0);
        pix_in_eol <= eol_noise ? ($urandom_range(31) == 0) : (beat_x == line_length - 1);
        pix_in_data <= picture.beat(line_length, beat_x, beat_y, frame_index);
        if (driver_beat == driver_size - 1) begin
          in_frame = 0;
          frames_sent++;
        end
      end else begin
        pix_in_valid <= 1'b0;
        pix_in_sof <= 1'b0;
        pix_in_eol <= 1'b0;
      end
    end
    if (waking && beat_sent(wake_frame, wake_beat)) begin
      waking = 0;
      -> beat_reached;
    end
  end

  task automatic request_frames(int count);
    frames_requested += count;
  endtask

  task automatic wait_frames();
    wait (frames_sent >= frames_requested);
  endtask

  function automatic bit beat_sent(int frame, int beat);
    return driver_frame > frame || (driver_frame == frame && driver_beat >= beat);
  endfunction

  // One event for every caller, raised by the driver. A wait on the driver's counters would make the
  // simulator watch a separate expression for each place that calls this task.
  task automatic wait_beat(int frame, int beat);
    if (!beat_sent(frame, beat)) begin
      wake_frame = frame;
      wake_beat = beat;
      waking = 1;
      @(beat_reached);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Edge at which the driver will present its next start of frame, with no gaps
  function automatic longint next_start_edge();
    return driver_edge + (driver_size - 1 - driver_beat) + 1;
  endfunction

  // APB helpers
  task automatic read_register(logic [11:0] address, output logic [31:0] data, output bit error);
    apb.access(0, address, 32'h0);
    data = apb.read_data;
    error = apb.error;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, output bit error);
    apb.access(1, address, data);
    error = apb.error;
  endtask

  task automatic write_setting(int a, logic [31:0] value, output bit error);
    int handle;
    handle = sb.write_started(a, setting_stored(a, value));
    apb.access(1, SETTINGS_ADDRESS + 12'(4 * a), value);
    error = apb.error;
    if (apb.aborted)
      sb.write_aborted(handle);
    else
      sb.write_finished(handle, !apb.error);
  endtask

  task automatic expect_setting_write(int a, logic [31:0] value);
    bit error;
    write_setting(a, value, error);
    if (error)
      fail($sformatf("write of %s = %0d: apb_slverr", setting_name(a), value));
  endtask

  task automatic program_settings(settings_t values);
    for (int a = 0; a < SETTINGS; a++)
      expect_setting_write(a, values[a]);
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    read_register(STATUS_ADDRESS, status, error);
    if (error)
      fail("STATUS read: apb_slverr");
    else if (status[1:0] == 2'b01)
      sb.unloaded_seen();
  endtask

  // Polls STATUS until the masked bits match
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int polls, string what);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      read_status(status);
      if ((status & mask) == value) begin
        if (mask[1:0] == 2'b11 && status[1:0] == 2'b11)
          sb.loaded_seen();
        return;
      end
    end
    fail($sformatf("STATUS never showed %s (last 0x%02h)", what, status));
  endtask

  // Every reset pin change goes through here, so that the scoreboard sees it in order with the
  // APB writes that follow
  task automatic set_resets(bit core, bit apb_domain, bit level);
    if (core)
      rst_n = level;
    if (apb_domain)
      presetn = level;
    sb.resets_changed(core, apb_domain, level);
  endtask

  // Resets asserted at a random phase and released after exactly the given length
  task automatic pulse_resets(bit core, bit apb_domain, longint length_ps);
    advance_ps($urandom_range(999) * period_ps / 1000);
    set_resets(core, apb_domain, 0);
    advance_ps(length_ps);
    set_resets(core, apb_domain, 1);
  endtask

  // Recovery after a reset, with one write that closes the reload window
  task automatic recover(settings_t values, bit rewrite_all);
    wait_status(32'h3, 32'h3, 400, "the core out of reset and loaded");
    if (rewrite_all)
      program_settings(values);
    else
      expect_setting_write(FRAME_DIVIDER, values[FRAME_DIVIDER]);
  endtask

  // Settings that move gains within a few frames
  function automatic settings_t lively_settings(int columns, int rows);
    settings_t s;
    s[CELL_COLUMNS] = columns;
    s[CELL_ROWS] = rows;
    s[EDGE_THRESHOLD] = 64;
    s[NEAR_TOLERANCE] = 16;
    s[NEAR_ENTER] = 0;
    s[NEAR_LEAVE] = 0;
    s[EDGE_MIN] = 0;
    s[DENSITY_TOLERANCE] = 63;
    s[FILTER_SHIFT] = 0;
    s[ENTER_FRAMES] = 1;
    s[LEAVE_FRAMES] = 1;
    s[FRAME_DIVIDER] = 1;
    s[GAIN_FLOOR] = 100;
    s[GAIN_STEP] = 40;
    return s;
  endfunction

  function automatic logo_t flat_logo(int columns, int rows, int on, int off);
    logo_t l;
    l.x0 = 24;
    l.x1 = CELL * columns + 40;
    l.y0 = 8;
    l.y1 = CELL * rows - 8;
    l.on = on;
    l.off = off;
    l.kind = 1;
    return l;
  endfunction

  // A black logo is static from the first active frame, so the third frame after the clearing
  // frame is the first that shows gains below unity.
  function automatic logo_t black_logo(int x0, int x1, int y0, int y1);
    logo_t l;
    l.x0 = x0;
    l.x1 = x1;
    l.y0 = y0;
    l.y1 = y1;
    l.on = 0;
    l.off = 1 << 30;
    l.kind = 2;
    return l;
  endfunction

  task automatic set_stimulus(int columns, int rows, logo_t l);
    stimulus_columns = columns;
    stimulus_rows = rows;
    picture.logo = l;
  endtask

  // Reference cases
  logic [31:0] case_memory [0:16383];
  int case_size;

  function automatic void read_case(string name, output int words[]);
    string path;
    path = {"tests/cases/", name, ".hex"};
    foreach (case_memory[i])
      case_memory[i] = 32'h0;
    $readmemh(path, case_memory);
    if (case_memory[0] != 32'h5443_4153)
      fail($sformatf("case %s: no magic word in %s", name, path));
    case_size = 32 + int'(case_memory[3] * case_memory[2] * 4 * case_memory[1]);
    if (case_size > 16384)
      fail($sformatf("case %s: %0d words do not fit", name, case_size));
    words = new[case_size];
    foreach (words[i])
      words[i] = int'(case_memory[i]);
  endfunction

  function automatic settings_t case_settings(int words[]);
    settings_t s;
    for (int a = 0; a < SETTINGS; a++)
      s[a] = words[4 + a];
    return s;
  endfunction

  function automatic logo_t case_logo(int words[]);
    logo_t l;
    l.x0 = words[18];
    l.x1 = words[19];
    l.y0 = words[20];
    l.y1 = words[21];
    l.on = words[22];
    l.off = words[23];
    l.kind = words[24];
    return l;
  endfunction

  // The scoreboard's model alone on one case, against the Python model's codes
  tb_frame frame;

  function automatic int model_case(string name);
    int words[];
    tb_candidate model;
    logo_t l;
    int columns;
    int rows;
    int line_length;
    int mismatches;
    int disagreeing;
    int code;
    read_case(name, words);
    columns = words[1];
    rows = words[2];
    line_length = CELL * columns;
    l = case_logo(words);
    model = new();
    if (frame == null)
      frame = new();
    model.pending = case_settings(words);
    model.pending_loaded = 1;
    disagreeing = 0;
    for (int f = 0; f < words[3]; f++) begin
      model.start_frame(f);
      frame.fill(f, columns, rows, l);
      model.frame_beats = line_length * CELL * rows;
      model.end_frame(frame);
      mismatches = 0;
      for (int r = 0; r < rows; r++)
        for (int g = 0; g < STRIPES * columns; g++) begin
          code = words[32 + f * rows * STRIPES * columns + r * STRIPES * columns + g];
          if (code != model.gain_code(r, g)) begin
            mismatches++;
            if (mismatches <= 4)
              $display("  case %s frame %0d row %0d cell %0d: case code %0d, scoreboard code %0d (state 0x%08h)",
                       name, f, r, g, code, model.gain_code(r, g), model.cell_state(r, g));
          end
        end
      if (mismatches != 0)
        disagreeing++;
    end
    $display("case %s: %0d x %0d, %0d frames, %0d frames disagree with the scoreboard's model", name, columns, rows,
             words[3], disagreeing);
    if (disagreeing != 0)
      fail($sformatf("case %s: the scoreboard's model and the Python model disagree in %0d frames", name,
                     disagreeing));
    return disagreeing;
  endfunction

  // A case through the design, with its settings loaded before frame 0 and its frames back to back
  task automatic run_case(string name, int frames);
    int words[];
    read_case(name, words);
    if (frames > words[3])
      frames = words[3];
    program_settings(case_settings(words));
    wait_cycles(128);
    set_stimulus(words[1], words[2], case_logo(words));
    frames_sent = 0;
    frames_requested = 0;
    sb.load_case(name, words);
    sb.note($sformatf("case %s: %0d x %0d, %0d of %0d frames", name, words[1], words[2], frames, words[3]));
    request_frames(frames + 1);
    wait_frames();
  endtask

  // MBIST start, completion and results
  longint mbist_started_edge;
  longint mbist_done_edge;

  task automatic start_mbist();
    bit error;
    sb.mbist_begin();
    write_register(MBIST_CONTROL_ADDRESS, 32'h1, error);
    if (error)
      fail("MBIST start: apb_slverr");
    mbist_started_edge = edge_before(now_ps());
    fork
      begin
        wait_cycles(64);
        sb.mbist_sure();
      end
    join_none
  endtask

  task automatic finish_mbist(output logic [49:0] results, input bit traffic = 1);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    bit seen;
    seen = 0;
    for (int i = 0; i < 20 && !seen; i++) begin
      read_status(status);
      if (status[STATUS_RUNNING])
        seen = 1;
    end
    if (!seen)
      fail("STATUS never showed MBIST running after the start");
    wait_status(32'h0C, 32'h08, 2000, "MBIST done");
    mbist_done_edge = edge_before(now_ps());
    read_register(RESULT_LOW_ADDRESS, low, error);
    if (error)
      fail("MBIST_RESULT_LOW read: apb_slverr");
    read_register(RESULT_HIGH_ADDRESS, high, error);
    if (error)
      fail("MBIST_RESULT_HIGH read: apb_slverr");
    if (high[31:18] != 0)
      fail($sformatf("MBIST_RESULT_HIGH bits 31:18 read 0x%04h", high[31:18]));
    results = {high[17:0], low};
    read_status(status);
    if (status[STATUS_FAIL] != (results != 0))
      fail($sformatf("STATUS fail bit %0d with results 0x%013h", status[STATUS_FAIL], results));
    if (traffic)
      wait_cycles(1024);
    sb.mbist_end();
  endtask

  function automatic string macro_name(int index);
    int s;
    int b;
    if (index >= 48)
      return $sformatf("u_limiter.u_row%0d.u_macro", index - 48);
    s = index / 12;
    b = index % 12;
    if (b < 8)
      return $sformatf("u_slice%0d.u_bank%0d.u_macro", s, b);
    if (b < 10)
      return $sformatf("u_slice%0d.u_line%0d.u_macro", s, b - 8);
    return $sformatf("u_slice%0d.u_acc%0d.u_macro", s, b - 10);
  endfunction

  function automatic int macro_width(int index);
    if (index >= 48)
      return 256;
    case (index % 12)
      8, 9: return 64;
      10, 11: return 46;
      default: return 128;
    endcase
  endfunction

  // Tests
  int patterns_geometry[6] = '{0, 1, 2, 59, 61, 63};
  int edges_after[4] = '{1, 3, 4, 340};
  settings_t settings;
  string test_name = "workload";
  int seed = 1;
  real watchdog_us = 2000.0;

  task automatic test_workload();
    settings = lively_settings(4, 3);
    program_settings(settings);
    wait_cycles(128);
    set_stimulus(4, 3, flat_logo(4, 3, 0, 1000));
    request_frames(7);
    wait_frames();
  endtask

  task automatic test_logo();
    string names[13] = '{"logo_onset_release", "adjacent_words", "flat_logo", "frame_divider", "width2", "h2", "h9",
                         "h10", "h17", "h129", "h130", "h135", "width60"};
    foreach (names[i])
      void'(model_case(names[i]));
    run_case("logo_onset_release", 26);
    wait_cycles(64);
    set_resets(1, 0, 0);
    #(RESET_PS * 1ps);
    set_resets(1, 0, 1);
    wait_status(32'h3, 32'h3, 400, "the core out of reset and loaded");
    run_case("adjacent_words", 13);
    wait_cycles(64);
    set_resets(1, 0, 0);
    #(RESET_PS * 1ps);
    set_resets(1, 0, 1);
    wait_status(32'h3, 32'h3, 400, "the core out of reset and loaded");
    run_case("frame_divider", 14);
  endtask

  // A new geometry with a short clearing frame and then full frames
  task automatic run_geometry(int columns, int rows, int frames, logo_t l, int step = 64);
    settings = lively_settings(columns, rows);
    settings[GAIN_STEP] = step;
    program_settings(settings);
    wait_cycles(128);
    set_stimulus(columns, rows, l);
    truncate_beats = 512;
    sb.note($sformatf("geometry %0d x %0d: a clearing frame of 512 beats, then %0d frames", columns, rows, frames));
    request_frames(frames + 1);
    wait_frames();
  endtask

  task automatic test_full_width();
    run_geometry(60, 2, 3, black_logo(3712, 3904, 0, 32));
  endtask

  // Row 0 and the last rows carry gains below unity, so that a row slot taken too early shows
  task automatic test_full_height();
    picture.second_logo = black_logo(128, 224, 0, CELL);
    run_geometry(2, 135, 3, black_logo(64, 128, CELL * 120, CELL * 135));
  endtask

  // A tall geometry at the narrowest width. Its bottom rows carry a staircase, one black cell a row,
  // so that a gain row read from the wrong slot or buffer shows in the limited frame. That frame
  // must scale rows 128 and up below unity, or their row arithmetic would go unchecked.
  task automatic run_tall(int rows);
    int limited_frame;
    int lowest;
    limited_frame = frames_sent + 3;
    picture.second_logo = black_logo(0, STRIPES * CELL * MAX_COLUMNS, CELL * 126, CELL * MAX_ROWS);
    picture.second_logo.kind = 3;
    fork
      run_geometry(2, rows, 3, black_logo(64, 192, 0, CELL));
      begin
        wait_beat(limited_frame, 0);
        for (int r = 128; r < rows; r++) begin
          lowest = 255;
          for (int c = 0; c < 2 * STRIPES; c++)
            if (sb.candidates[0].gain_code(r, c) < lowest)
              lowest = sb.candidates[0].gain_code(r, c);
          sb.note($sformatf("frame %0d, row %0d of %0d: lowest gain code %0d", limited_frame, r, rows, lowest));
          if (lowest == 255)
            fail($sformatf("frame %0d scales row %0d of %0d at unity", limited_frame, r, rows));
        end
      end
    join
    picture.second_logo = '{0, 0, 0, 0, 0, 0, 0};
  endtask

  // Heights that meet the limiter's 16 row slots in different ways, and a width whose last state
  // word holds one cell
  task automatic test_heights();
    int heights[4] = '{2, 9, 10, 17};
    int frames[4] = '{12, 3, 3, 3};
    int steps[4] = '{12, 64, 64, 64};
    foreach (heights[i])
      run_geometry(2, heights[i], frames[i], black_logo(64, 192, 0, CELL), steps[i]);
    run_geometry(5, 2, 3, black_logo(128, 352, 0, 32));
    run_tall(129);
    run_tall(130);
  endtask

  // Tight statistics settings on the mosaic, so that every stripe's luma, window, near test and
  // sums decide a logo state. A divider written just after a start of frame must wait for the next.
  task automatic test_statistics();
    settings = lively_settings(4, 2);
    settings[EDGE_THRESHOLD] = 16;
    settings[NEAR_ENTER] = 64;
    settings[NEAR_LEAVE] = 1000;
    settings[DENSITY_TOLERANCE] = 8;
    settings[LEAVE_FRAMES] = 3;
    settings[GAIN_FLOOR] = 200;
    settings[GAIN_STEP] = 24;
    program_settings(settings);
    wait_cycles(128);
    set_stimulus(4, 2, '{0, 0, 0, 0, 0, 0, 0});
    picture.mosaic = 1;
    picture.moving_frame = 6;
    truncate_beats = 512;
    sb.note("mosaic 4 x 2: a clearing frame of 512 beats, then 10 frames");
    request_frames(11);
    wait_beat(6, 2);
    expect_setting_write(FRAME_DIVIDER, 2);
    wait_frames();
  endtask

  // Settings in mid-frame, near a start of frame, twice in one frame, and geometry changes, the
  // last of them swept across a start of frame
  task automatic test_settings();
    int size;
    settings = lively_settings(3, 2);
    program_settings(settings);
    wait_cycles(128);
    set_stimulus(3, 2, flat_logo(3, 2, 0, 9));
    // The design counts the geometry and only passes pix_in_eol through, so it is driven at random
    gap_percent = 5;
    eol_noise = 1;
    size = CELL * CELL * 3 * 2;
    request_frames(12);

    wait_beat(3, size / 2);
    expect_setting_write(GAIN_STEP, 24);
    expect_setting_write(GAIN_FLOOR, 140);
    expect_setting_write(GAIN_FLOOR, 120);

    wait_beat(5, size - 40);
    expect_setting_write(GAIN_STEP, 64);
    wait_beat(6, size - 12);
    expect_setting_write(EDGE_THRESHOLD, 2000);

    wait_beat(7, size / 3);
    expect_setting_write(ENTER_FRAMES, 3);
    expect_setting_write(FILTER_SHIFT, 1);
    wait_beat(8, size / 2);
    expect_setting_write(FRAME_DIVIDER, 3);
    wait_beat(10, size / 2);
    expect_setting_write(FRAME_DIVIDER, 2);

    // Geometry changes in mid-frame, and the driver takes the new geometry from the next frame
    wait_beat(11, size / 2);
    expect_setting_write(CELL_COLUMNS, 2);
    set_stimulus(2, 2, black_logo(32, 96, 0, 32));
    request_frames(6);
    wait_beat(12, 1000);
    gap_percent = 0;
    expect_setting_write(EDGE_THRESHOLD, 64);
    expect_setting_write(ENTER_FRAMES, 1);
    expect_setting_write(FILTER_SHIFT, 0);
    expect_setting_write(FRAME_DIVIDER, 1);
    wait_beat(17, 100);
    expect_setting_write(CELL_ROWS, 3);
    set_stimulus(2, 3, black_logo(96, 160, 32, 96));
    request_frames(5);
    wait_frames();

    // Geometry writes that meet a start of frame
    for (int lead = MEET_LEAD_FIRST; lead >= MEET_LEAD_LAST; lead--)
      geometry_meets_start(lead, (lead % 2 == 0) ? 2 : 3);
  endtask

  // The start of frame is placed lead clk edges after the first clk edge that follows the pclk
  // edge on which the write completes. The leads cover every cycle in which the crossing can
  // reach the partitions around their capture of the frame settings, and the pclk edge of each
  // write takes a new phase against clk. The input has the new geometry from that frame on, so a
  // reading in which the write applies a frame later sees one frame off its geometry, which the
  // scoreboard leaves unjudged. Four frames tell the readings apart: only the reading that
  // restarts first scales the fourth frame below unity.
  //
  // The logo covers cell row 0, whose gains reach the limiter during the frame before. A limiter
  // that kept the old geometry while the slices clear would therefore scale the changing frame
  // with fresh gains, whereas rows sent during that frame never come from clearing slices.
  localparam int MEET_LEAD_FIRST = 12;
  localparam int MEET_LEAD_LAST = -4;
  localparam int MEET_FRAMES = 4;

  task automatic geometry_meets_start(int lead, int rows);
    longint completion;
    int first;
    bit from_first;
    bit from_next;
    string outcome;
    string place;

    completion = (now_ps() + 40000 - PCLK_FIRST_EDGE_PS + PCLK_PS - 1) / PCLK_PS * PCLK_PS + PCLK_FIRST_EDGE_PS;
    if ((completion - low_ps) % period_ps == 0)
      completion += PCLK_PS;
    first = sb.frame_number + 1;
    start_edge = edge_before(completion) + 1 + lead;
    set_stimulus(2, rows, black_logo(96, 160, 0, 64));
    sb.input_follows(2, rows);
    request_frames(MEET_FRAMES);

    // The setup phase begins on the first falling pclk edge after the call, 15 ns before completion
    advance_ps(completion - 17000 - now_ps());
    expect_setting_write(CELL_ROWS, rows);
    if (apb.wait_cycles != 0)
      fail($sformatf("CELL_ROWS = %0d for lead %0d: %0d wait cycles move the completion", rows, lead,
                     apb.wait_cycles));
    wait_frames();
    wait_cycles(16);

    from_first = 0;
    from_next = 0;
    foreach (sb.candidates[i]) begin
      if (sb.candidates[i].restart_frame == first)
        from_first = 1;
      if (sb.candidates[i].restart_frame == first + 1)
        from_next = 1;
    end
    if (from_first && from_next)
      fail($sformatf("CELL_ROWS = %0d for lead %0d: frames %0d to %0d fit a change in either frame", rows, lead,
                     first, first + MEET_FRAMES - 1));
    if (from_first)
      outcome = "applied from that frame";
    else if (from_next)
      outcome = "applied from the next frame";
    else
      outcome = "applied from neither";
    if (lead < 0)
      place = $sformatf("%0d clk edges after", -lead);
    else
      place = $sformatf("%0d clk edges before", lead);
    sb.note($sformatf("CELL_ROWS = %0d completed %s the start of frame %0d: %s", rows, place, first, outcome));
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int value;
    real reset_ns;
    int unmapped[10] = '{12'h00C, 12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h138, 12'h13C, 12'h200, 12'h800, 12'hFFC};

    // Reset values
    read_register(ID_ADDRESS, data, error);
    if (error || data != ID_VALUE || apb.wait_cycles != 0)
      fail($sformatf("ID read 0x%08h, slverr %0d, %0d wait cycles", data, error, apb.wait_cycles));
    read_register(ID_ADDRESS | 12'h3, data, error);
    if (error || data != ID_VALUE)
      fail($sformatf("ID read at 0x003: 0x%08h, slverr %0d", data, error));
    read_status(status);
    if (status[31:5] != 0 || status[4:2] != 0 || !status[STATUS_CORE] || apb.wait_cycles != 0)
      fail($sformatf("STATUS after reset 0x%08h, %0d wait cycles", status, apb.wait_cycles));
    for (int a = 0; a < SETTINGS; a++) begin
      read_register(SETTINGS_ADDRESS + 12'(4 * a), data, error);
      if (error || data != setting_default(a) || apb.wait_cycles != 0)
        fail($sformatf("%s after reset: 0x%08h, slverr %0d, %0d wait cycles", setting_name(a), data, error,
                       apb.wait_cycles));
    end
    read_register(MBIST_CONTROL_ADDRESS, data, error);
    if (error || data != 0)
      fail($sformatf("MBIST_CONTROL read 0x%08h, slverr %0d", data, error));
    read_register(RESULT_LOW_ADDRESS, data, error);
    if (error || data != 0)
      fail($sformatf("MBIST_RESULT_LOW after reset 0x%08h, slverr %0d", data, error));
    read_register(RESULT_HIGH_ADDRESS, data, error);
    if (error || data != 0)
      fail($sformatf("MBIST_RESULT_HIGH after reset 0x%08h, slverr %0d", data, error));

    // All ones, zero, random and clamped values in every setting
    for (int a = 0; a < SETTINGS; a++) begin
      logic [31:0] patterns[5];
      patterns = '{32'hFFFF_FFFF, 32'h0, $urandom(), 32'h1 << setting_width(a), 32'h1};
      foreach (patterns[k]) begin
        expect_setting_write(a, patterns[k]);
        read_register(SETTINGS_ADDRESS + 12'(4 * a), data, error);
        value = setting_stored(a, patterns[k]);
        if (error || data != value)
          fail($sformatf("%s: wrote 0x%08h, read 0x%08h, expected 0x%08h", setting_name(a), patterns[k], data, value));
      end
    end
    // A setting write right behind another waits, because the first one's acknowledge is still
    // on its way back through the synchroniser
    expect_setting_write(GAIN_STEP, 5);
    expect_setting_write(GAIN_STEP, 6);
    if (apb.wait_cycles == 0)
      fail("setting write right behind another completed without a wait cycle");

    foreach (patterns_geometry[k]) begin
      expect_setting_write(CELL_COLUMNS, patterns_geometry[k]);
      read_register(SETTINGS_ADDRESS, data, error);
      if (data != setting_stored(CELL_COLUMNS, patterns_geometry[k]))
        fail($sformatf("CELL_COLUMNS: wrote %0d, read %0d", patterns_geometry[k], data));
      expect_setting_write(CELL_ROWS, 4 * patterns_geometry[k]);
      read_register(SETTINGS_ADDRESS + 12'h4, data, error);
      if (data != setting_stored(CELL_ROWS, 4 * patterns_geometry[k]))
        fail($sformatf("CELL_ROWS: wrote %0d, read %0d", 4 * patterns_geometry[k], data));
    end
    expect_setting_write(CELL_ROWS, 32'h0000_0105);
    read_register(SETTINGS_ADDRESS + 12'h7, data, error);
    if (data != setting_stored(CELL_ROWS, 32'h105))
      fail($sformatf("CELL_ROWS at 0x107: read %0d after writing 0x105", data));

    // Known values everywhere, then unmapped and read-only accesses change nothing
    for (int a = 0; a < SETTINGS; a++)
      expect_setting_write(a, a + 3);
    foreach (unmapped[k]) begin
      read_register(12'(unmapped[k]), data, error);
      if (!error)
        fail($sformatf("read of unmapped 0x%03h: no apb_slverr", unmapped[k]));
      write_register(12'(unmapped[k]), 32'hFFFF_FFFF, error);
      if (!error)
        fail($sformatf("write of unmapped 0x%03h: no apb_slverr", unmapped[k]));
    end
    write_register(ID_ADDRESS, 32'h0, error);
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF, error);
    write_register(RESULT_LOW_ADDRESS, 32'hFFFF_FFFF, error);
    write_register(RESULT_HIGH_ADDRESS, 32'hFFFF_FFFF, error);
    write_register(MBIST_CONTROL_ADDRESS, 32'hFFFF_FFFE, error);
    read_register(ID_ADDRESS, data, error);
    if (data != ID_VALUE)
      fail($sformatf("ID reads 0x%08h after writes", data));
    for (int a = 0; a < SETTINGS; a++) begin
      read_register(SETTINGS_ADDRESS + 12'(4 * a), data, error);
      if (data != setting_stored(a, a + 3))
        fail($sformatf("%s reads %0d after unmapped writes, expected %0d", setting_name(a), data,
                       setting_stored(a, a + 3)));
    end
    read_status(status);
    if (status[STATUS_RUNNING] || status[STATUS_DONE])
      fail($sformatf("STATUS 0x%02h: MBIST started by a write without bit 0", status));

    // Core-backed accesses fail while the core is in reset, and the pclk copies stay readable
    set_resets(1, 0, 0);
    wait_status(32'h3, 32'h0, 40, "the core in reset");
    write_setting(GAIN_FLOOR, 77, error);
    if (!error)
      fail("setting write while the core is in reset: no apb_slverr");
    read_register(SETTINGS_ADDRESS + 12'(4 * GAIN_FLOOR), data, error);
    if (error || data != setting_stored(GAIN_FLOOR, GAIN_FLOOR + 3))
      fail($sformatf("GAIN_FLOOR during core reset: 0x%08h, slverr %0d", data, error));
    write_register(MBIST_CONTROL_ADDRESS, 32'h1, error);
    if (!error)
      fail("MBIST_CONTROL write while the core is in reset: no apb_slverr");
    read_register(MBIST_CONTROL_ADDRESS, data, error);
    if (!error)
      fail("MBIST_CONTROL read while the core is in reset: no apb_slverr");
    read_register(RESULT_LOW_ADDRESS, data, error);
    if (!error)
      fail("MBIST_RESULT_LOW read while the core is in reset: no apb_slverr");
    read_register(RESULT_HIGH_ADDRESS, data, error);
    if (!error)
      fail("MBIST_RESULT_HIGH read while the core is in reset: no apb_slverr");
    read_register(ID_ADDRESS, data, error);
    if (error || data != ID_VALUE)
      fail($sformatf("ID during core reset: 0x%08h, slverr %0d", data, error));
    #(1us);
    set_resets(1, 0, 1);
    wait_status(32'h3, 32'h3, 400, "the core out of reset and loaded");
    read_status(status);
    if (status[STATUS_RUNNING] || status[STATUS_DONE])
      fail($sformatf("STATUS 0x%02h: MBIST started by a write during core reset", status));
    for (int a = 0; a < SETTINGS; a++) begin
      read_register(SETTINGS_ADDRESS + 12'(4 * a), data, error);
      if (data != setting_stored(a, a + 3))
        fail($sformatf("%s reads %0d after the core reset, expected %0d", setting_name(a), data,
                       setting_stored(a, a + 3)));
    end

    // APB reset returns the defaults, and an access started during it waits for its end
    reset_ns = $realtime;
    fork
      begin
        set_resets(0, 1, 0);
        #200ns;
        set_resets(0, 1, 1);
      end
      begin
        #50ns;
        apb.access(0, ID_ADDRESS, 32'h0, 0);
        if (apb.error || apb.read_data != ID_VALUE || $realtime < reset_ns + 200.0)
          fail($sformatf("ID read started during presetn: 0x%08h, slverr %0d, completed %0.1f ns after the assertion",
                         apb.read_data, apb.error, $realtime - reset_ns));
      end
    join
    for (int a = 0; a < SETTINGS; a++) begin
      read_register(SETTINGS_ADDRESS + 12'(4 * a), data, error);
      if (error || data != setting_default(a))
        fail($sformatf("%s after presetn: 0x%08h, slverr %0d", setting_name(a), data, error));
    end
    wait_status(32'h3, 32'h3, 400, "the core out of reset and loaded");

    // Frames with the defaults restored and then lively settings prove the core took the reload
    settings = lively_settings(2, 2);
    program_settings(settings);
    wait_cycles(128);
    set_stimulus(2, 2, flat_logo(2, 2, 0, 1000));
    request_frames(6);
    wait_frames();

    // Starts of frame in every cycle, every second and every third cycle
    sof_storm(1, 0);
    sof_storm(2, 0);
    sof_storm(3, 0);
    sof_storm(1, 1);

    // A new geometry, judged again from its clearing frame
    settings = lively_settings(3, 2);
    program_settings(settings);
    wait_cycles(128);
    sb.judge_again();
    set_stimulus(3, 2, flat_logo(3, 2, 0, 1000));
    request_frames(6);
    wait_frames();
  endtask

  // Gains are undefined while the input is off the geometry, so the scoreboard only checks that
  // every beat comes out with its flags. A setting write may wait a few pclk cycles for the
  // crossing, and the reload after presetn takes about 16 handshakes.
  localparam int STORM_CYCLES = 6000;
  localparam int STORM_WRITE_WAIT = 8;
  localparam int STORM_RELOAD_PCLK = 150;

  task automatic sof_storm(int period, bit apb_reset);
    int addresses[4] = '{GAIN_STEP, GAIN_FLOOR, EDGE_MIN, LEAVE_FRAMES};
    int values[4];
    string storm;
    string waits;
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    longint beats_in;
    longint beats_out;
    longint released;

    values = '{6 + period, 8 + period, period, 2 + period};
    storm = (period == 1) ? "start of frame in every cycle" : $sformatf("start of frame every %0d cycles", period);
    wait_cycles(2);
    sb.judging = 0;
    beats_in = sb.unjudged_in;
    beats_out = sb.unjudged_out;
    storm_period = period;
    storm_phase = 0;
    storm_left = STORM_CYCLES;
    wait_cycles(100);

    // Four writes back to back, then read back
    if (!apb_reset) begin
      waits = "";
      foreach (addresses[k]) begin
        expect_setting_write(addresses[k], values[k]);
        waits = {waits, $sformatf(" %0d", apb.wait_cycles)};
        if (apb.wait_cycles > STORM_WRITE_WAIT)
          fail($sformatf("%s: write %0d of 4 (%s = %0d) held %0d pclk cycles", storm, k + 1,
                         setting_name(addresses[k]), values[k], apb.wait_cycles));
      end
      foreach (addresses[k]) begin
        read_register(SETTINGS_ADDRESS + 12'(4 * addresses[k]), data, error);
        if (error || data != values[k])
          fail($sformatf("%s: %s reads %0d, slverr %0d, after writing %0d", storm, setting_name(addresses[k]),
                         data, error, values[k]));
      end
      sb.note($sformatf("%s: four setting writes waited%s pclk cycles", storm, waits));
    end

    // APB reset, and the reload that must follow it while the storm goes on
    if (apb_reset) begin
      set_resets(0, 1, 0);
      #(RESET_PS * 1ps);
      set_resets(0, 1, 1);
      released = pclk_edges;
      read_status(status);
      if (status[1])
        fail($sformatf("%s: STATUS 0x%02h in the first read after presetn, so the partitions were not unloaded",
                       storm, status));
      while (!status[1] && pclk_edges - released < STORM_RELOAD_PCLK)
        read_status(status);
      if (!status[1])
        fail($sformatf("%s: the settings not loaded %0d pclk cycles after presetn rose", storm,
                       pclk_edges - released));
      sb.note($sformatf("%s: settings loaded %0d pclk cycles after presetn rose", storm, pclk_edges - released));
    end

    if (storm_left == 0)
      fail($sformatf("%s: the APB accesses outlasted the %0d cycles of input", storm, STORM_CYCLES));
    wait (storm_left == 0);
    wait_cycles(32);
    beats_in = sb.unjudged_in - beats_in;
    beats_out = sb.unjudged_out - beats_out;
    if (beats_in != STORM_CYCLES || beats_out != beats_in)
      fail($sformatf("%s: %0d beats driven, %0d accepted, %0d out", storm, STORM_CYCLES, beats_in,
                     beats_out));
  endtask

  task automatic test_mbist();
    logic [49:0] results;
    longint first_cycles;
    longint second_cycles;
    int size;
    int outcome;
    int outcomes[3];

    // Clean run
    start_mbist();
    finish_mbist(results);
    first_cycles = mbist_done_edge - mbist_started_edge;
    $display("MBIST clean run: %0d clk cycles from the start write to done in STATUS", first_cycles);
    $display("FIGURE mbist_cycles %0d", first_cycles);
    if (results != 0)
      fail($sformatf("MBIST clean run: results 0x%013h", results));

    // A second start while running is ignored
    start_mbist();
    wait_cycles(MBIST_LENGTH / 2);
    begin
      bit error;
      write_register(MBIST_CONTROL_ADDRESS, 32'h1, error);
    end
    finish_mbist(results);
    second_cycles = mbist_done_edge - mbist_started_edge;
    if (second_cycles > first_cycles + 200 || results != 0)
      fail($sformatf("MBIST with a second start: %0d cycles against %0d, results 0x%013h", second_cycles,
                     first_cycles, results));

    // A second start written as the run ends
    outcomes = '{0, 0, 0};
    for (int offset = LATE_START_FIRST; offset <= LATE_START_LAST; offset++) begin
      mbist_start_as_run_ends(offset, first_cycles, outcome);
      outcomes[outcome]++;
    end
    sb.note($sformatf("MBIST start as a run ends: %0d ignored, %0d started a run, %0d broken", outcomes[0],
                      outcomes[1], outcomes[2]));

    // MBIST in mid-traffic, then frames checked against the scoreboard
    settings = lively_settings(2, 2);
    program_settings(settings);
    wait_cycles(128);
    set_stimulus(2, 2, flat_logo(2, 2, 0, 1000));
    size = CELL * CELL * 2 * 2;
    request_frames(8);
    wait_beat(6, size - 1300);
    start_mbist();
    finish_mbist(results);
    if (results != 0)
      fail($sformatf("MBIST in traffic: results 0x%013h", results));
    wait_frames();
    request_frames(6);
    wait_frames();

    // MBIST early in a frame of three cell rows, which goes on long after the banks are cleared
    // again. Row 1 is black, so that any update of it left over from that frame shows.
    settings = lively_settings(2, 3);
    program_settings(settings);
    wait_cycles(128);
    set_stimulus(2, 3, black_logo(0, STRIPES * CELL * 2, CELL, 2 * CELL));
    truncate_beats = 512;
    request_frames(8);
    wait_beat(frames_sent + 3, 100);
    start_mbist();
    finish_mbist(results);
    if (results != 0)
      fail($sformatf("MBIST early in a frame: results 0x%013h", results));
    wait_frames();

    // MBIST raised in the last cycles of the clear that a new geometry starts, and a start of frame
    // inside the clear that follows MBIST
    settings = lively_settings(2, 2);
    program_settings(settings);
    wait_cycles(128);
    set_stimulus(2, 2, black_logo(0, STRIPES * CELL * 2, 0, CELL));
    mbist_in_clear();
    wait_frames();
  endtask

  // Offsets count pclk edges from the one that completes the first write to the second write's
  // setup phase. They span the controller's report state and the pclk cycles in which the end of
  // the run crosses to STATUS. The clk phase moves by a quarter cycle from one pclk edge to the
  // next, so neighbouring offsets meet the synchronisers at different phases.
  localparam int LATE_START_FIRST = 224;
  localparam int LATE_START_LAST = 237;
  localparam int LATE_START_QUIET = 3000;

  // Either the second start is ignored and STATUS keeps the first run's done, or it starts a run
  // that shows as running from its write until its own done. STATUS never reads running and done
  // together, never neither once a run was started, and never running again after done.
  task automatic mbist_start_as_run_ends(int offset, longint run_cycles, output int outcome);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    longint first_write;
    longint second_write;
    longint done_edge;
    longint steady_edge;
    bit [1:0] code;
    bit [1:0] previous;
    int repeats;
    string readings;
    bit broken;
    bit written;
    bit must_start;
    bit ignored;
    string verdict;

    sb.mbist_begin();
    write_register(MBIST_CONTROL_ADDRESS, 32'h1, error);
    first_write = pclk_edges;
    sb.mbist_sure();
    readings = "";
    previous = 2'b10;
    repeats = 0;
    broken = error;
    written = 0;
    must_start = 0;
    done_edge = -1;
    steady_edge = -1;

    // Back to back reads, with the second start placed at its offset among them
    forever begin
      if (!written && pclk_edges + 3 > first_write + offset - 2) begin
        repeat (first_write + offset - 2 - pclk_edges) @(negedge pclk);
        write_register(MBIST_CONTROL_ADDRESS, 32'h1, error);
        second_write = edge_before(now_ps());
        written = 1;
        if (error)
          broken = 1;
        readings = {readings, $sformatf("%02b x%0d | ", previous, repeats)};
        repeats = 0;
        // A start written while STATUS read done must show as running
        must_start = previous == 2'b01;
        if (must_start)
          previous = 2'b10;
        continue;
      end
      read_status(status);
      code = {status[STATUS_RUNNING], status[STATUS_DONE]};
      if (code == 2'b11 || code == 2'b00 || (previous == 2'b01 && code != 2'b01))
        broken = 1;
      if (code != previous && repeats != 0) begin
        readings = {readings, $sformatf("%02b x%0d, ", previous, repeats)};
        repeats = 0;
      end
      if (code != previous || steady_edge < 0)
        steady_edge = edge_before(now_ps());
      repeats++;
      if (written && code == 2'b01 && done_edge < 0)
        done_edge = edge_before(now_ps());
      previous = code;
      if (written && code == 2'b01 && edge_before(now_ps()) - steady_edge >= LATE_START_QUIET)
        break;
      if (written && edge_before(now_ps()) - second_write > 2 * run_cycles + LATE_START_QUIET) begin
        broken = 1;
        break;
      end
    end
    readings = {readings, $sformatf("%02b x%0d", previous, repeats)};

    // The first run's done follows the second write within a few hundred cycles, a new run's
    // about a run's length later
    ignored = done_edge >= 0 && done_edge - second_write < run_cycles / 2;
    if (ignored && must_start)
      broken = 1;
    if (!ignored && (done_edge < second_write + MBIST_LENGTH || done_edge > second_write + run_cycles + 100))
      broken = 1;
    read_register(RESULT_LOW_ADDRESS, low, error);
    if (error || low != 0)
      broken = 1;
    read_register(RESULT_HIGH_ADDRESS, high, error);
    if (error || high != 0)
      broken = 1;
    outcome = broken ? 2 : ignored ? 0 : 1;
    if (ignored)
      verdict = "ignored";
    else
      verdict = "a new run";
    if (broken)
      fail($sformatf("MBIST start %0d pclk cycles after the first: STATUS running and done read %s, done %0d clk cycles after the write, results 0x%05h%08h",
                     offset, readings, done_edge - second_write, high, low));
    else
      sb.note($sformatf("MBIST start %0d pclk cycles after the first: STATUS running and done read %s, %s, done %0d clk cycles after the write",
                        offset, readings, verdict, done_edge - second_write));
    sb.mbist_end();
  endtask

  // The start of frame that changes the geometry is placed MBIST_CLEAR_OFFSET clk cycles before the
  // pclk edge that launches the MBIST start, so that the slices see mbist_active rise about 4 cycles
  // before their 256-cycle clear ends. The clearing frame is cut so that the next frame starts about
  // 140 cycles into the clear that follows MBIST. Both numbers rest on the present crossing latency.
  localparam int MBIST_CLEAR_OFFSET = 250;
  localparam int MBIST_CLEAR_FRAME = 2976;

  task automatic mbist_in_clear();
    logic [49:0] results;
    longint launch;
    launch = (now_ps() + 1000000 - PCLK_FIRST_EDGE_PS) / PCLK_PS * PCLK_PS + PCLK_FIRST_EDGE_PS;
    start_edge = edge_before(launch) - MBIST_CLEAR_OFFSET;
    truncate_beats = MBIST_CLEAR_FRAME;
    sb.note("MBIST raised at the end of a bank clear");
    request_frames(6);
    advance_ps(launch - 20000 - now_ps());
    start_mbist();
    finish_mbist(results);
    if (results != 0)
      fail($sformatf("MBIST at the end of a clear: results 0x%013h", results));
  endtask

  task automatic test_mbist_faults();
    logic [49:0] results;
    logic [31:0] data;
    bit error;
    int flagged;
    int faulty_bit;
    flagged = 0;
    for (int m = 0; m < 50; m++) begin
      faulty_bit = $urandom_range(macro_width(m) - 1);
      macro_fault_pkg::set_fault(macro_name(m), faulty_bit);
      start_mbist();
      finish_mbist(results, 0);
      macro_fault_pkg::set_fault("", faulty_bit);
      if (results != (50'd1 << m))
        fail($sformatf("fault in %s bit %0d: results 0x%013h, expected bit %0d alone", macro_name(m),
                       faulty_bit, results, m));
      else
        flagged++;
    end
    $display("MBIST faults: %0d of 50 macros flagged alone", flagged);

    // Results read 0 after either reset
    set_resets(0, 1, 0);
    #(RESET_PS * 1ps);
    set_resets(0, 1, 1);
    wait_status(32'h3, 32'h3, 400, "the core out of reset and loaded");
    read_register(RESULT_HIGH_ADDRESS, data, error);
    if (data != 0)
      fail($sformatf("MBIST_RESULT_HIGH after presetn: 0x%08h", data));
    macro_fault_pkg::set_fault(macro_name(3), faulty_bit);
    start_mbist();
    finish_mbist(results);
    macro_fault_pkg::set_fault("", 0);
    set_resets(1, 0, 0);
    #(RESET_PS * 1ps);
    set_resets(1, 0, 1);
    wait_status(32'h3, 32'h3, 400, "the core out of reset and loaded");
    read_register(RESULT_LOW_ADDRESS, data, error);
    if (data != 0)
      fail($sformatf("MBIST_RESULT_LOW after rst_n: 0x%08h", data));
  endtask

  // Core reset timed so that a start of frame meets the given clk edge after the release
  task automatic core_reset_before_start(int edge_after, bit apb_domain);
    longint start;
    longint release_time;
    longint assert_time;
    start = next_start_edge();
    release_time = edge_time(start - edge_after) + period_ps * (300 + $urandom_range(400)) / 1000;
    assert_time = release_time - RESET_PS;
    if (assert_time <= now_ps())
      fail("reset scheduled in the past");
    advance_ps(assert_time - now_ps());
    set_resets(1, apb_domain, 0);
    #(RESET_PS * 1ps);
    set_resets(1, apb_domain, 1);
  endtask

  // APB reset whose end is followed by a start of frame 36.5 ns after the first pclk edge that sees
  // presetn high. By then the APB crossing has left reset, but the reload's LOAD_START cannot yet
  // have reached the partitions, so the frame tests that they stayed unloaded in between.
  task automatic apb_reset_meeting_reload();
    longint target;
    longint pclk_edge;
    longint start;
    start = next_start_edge();
    pclk_edge = (edge_time(start) - 36500 - PCLK_FIRST_EDGE_PS + PCLK_PS - 1) / PCLK_PS * PCLK_PS + PCLK_FIRST_EDGE_PS;
    target = pclk_edge + 36500;
    start_edge = (target - low_ps + period_ps / 2) / period_ps;
    if (pclk_edge - 2000 - RESET_PS <= now_ps())
      fail("reset scheduled in the past");
    advance_ps(pclk_edge - 2000 - RESET_PS - now_ps());
    set_resets(0, 1, 0);
    #(RESET_PS * 1ps);
    set_resets(0, 1, 1);
  endtask

  task automatic apb_reset_before_start(int edge_after);
    longint start;
    longint release_time;
    start = next_start_edge();
    release_time = edge_time(start - edge_after) + period_ps * (300 + $urandom_range(400)) / 1000;
    advance_ps(release_time - RESET_PS - now_ps());
    set_resets(0, 1, 0);
    #(RESET_PS * 1ps);
    set_resets(0, 1, 1);
  endtask

  task automatic test_resets();
    int size;
    int columns;
    int rows;
    int transfer;
    logic [31:0] data;
    bit error;
    int old_value;

    columns = 2;
    rows = 2 + $urandom_range(1);
    settings = lively_settings(columns, rows);
    settings[GAIN_STEP] = 24 + $urandom_range(40);
    program_settings(settings);
    wait_cycles(128);
    set_stimulus(columns, rows, flat_logo(columns, rows, 0, 1000));
    size = CELL * CELL * columns * rows;
    request_frames(1000);

    // Core reset alone, with a start of frame on the first, third and fourth edge after it, and one
    // in the middle of the reload
    foreach (edges_after[k]) begin
      wait_beat(frames_sent + 4 + $urandom_range(1), $urandom_range(size / 4, size - 200));
      sb.note($sformatf("rst_n for 40 ns, start of frame on edge %0d after the release", edges_after[k]));
      core_reset_before_start(edges_after[k], 0);
      recover(settings, 0);
    end

    // APB reset alone in mid-frame, with a write in the first cycle after it
    wait_beat(frames_sent + 3, $urandom_range(size / 4, size / 2));
    sb.note($sformatf("presetn for 40 ns in mid-frame"));
    pulse_resets(0, 1, RESET_PS);
    program_settings(settings);

    // APB reset ending just before a start of frame, which then meets the reload
    wait_beat(frames_sent + 3, $urandom_range(size / 4, size / 2));
    sb.note($sformatf("presetn for 40 ns, start of frame on edge 2 after the release"));
    apb_reset_before_start(2);
    program_settings(settings);

    // APB reset after a core reset with no write between them, so that the reload's LOAD_DONE is
    // the last word that crossed
    wait_beat(frames_sent + 1, $urandom_range(size / 4, size / 2));
    sb.note("rst_n for 40 ns, later presetn for 40 ns with a start of frame just before the reload");
    pulse_resets(1, 0, RESET_PS);
    wait_status(32'h3, 32'h3, 400, "the core out of reset and loaded");
    wait_beat(frames_sent + 4, $urandom_range(size / 4, size / 2));
    apb_reset_meeting_reload();
    program_settings(settings);

    // Both together
    wait_beat(frames_sent + 4, $urandom_range(size / 4, size / 2));
    sb.note($sformatf("rst_n and presetn together for 40 ns"));
    core_reset_before_start(1, 1);
    read_register(ID_ADDRESS, data, error);
    if (error || data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after presetn: 0x%08h, slverr %0d", data, error));
    recover(settings, 1);
    wait_beat(frames_sent + 5, 0);
    frames_requested = frames_sent + 1;
    wait_frames();

    // Resets in each cycle of a setting write
    measure_write_cycles(transfer);
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k < transfer + 4; k++) begin
        old_value = sb.registers[GAIN_STEP];
        reset_in_write(kind, k, old_value == 30 ? 31 : 30);
      end
    settings[GAIN_STEP] = sb.registers[GAIN_STEP];
    program_settings(settings);
    wait_cycles(128);
    request_frames(5);
    wait_frames();
  endtask

  // Cycles from the setup phase of one setting write until the crossing to the core is free
  // again, seen as the wait of a second write that follows at once
  task automatic measure_write_cycles(output int cycles);
    expect_setting_write(GAIN_STEP, sb.registers[GAIN_STEP]);
    cycles = apb.wait_cycles + 2;
    expect_setting_write(GAIN_STEP, sb.registers[GAIN_STEP]);
    cycles += apb.wait_cycles;
    sb.note($sformatf("a setting write keeps the crossing busy for %0d pclk cycles", cycles));
  endtask

  // One setting write with a reset starting in its pclk cycle k (0 is the setup phase)
  task automatic reset_in_write(int kind, int k, int value);
    int old_value;
    int handle;
    bit core;
    bit apb_domain;
    bit aborted;
    bit refused;
    logic [31:0] data;
    bit error;
    core = (kind != 0);
    apb_domain = (kind != 1);
    old_value = sb.registers[GAIN_STEP];
    handle = sb.write_started(GAIN_STEP, value);
    fork
      begin
        apb.access(1, SETTINGS_ADDRESS + 12'(4 * GAIN_STEP), value);
        aborted = apb.aborted;
        refused = apb.error;
        if (aborted)
          sb.write_aborted(handle);
        else
          sb.write_finished(handle, !refused);
      end
      begin
        @(negedge pclk);
        repeat (k) @(negedge pclk);
        advance_ps($urandom_range(8000) + 1000);
        set_resets(core, apb_domain, 0);
        #(RESET_PS * 1ps);
        set_resets(core, apb_domain, 1);
      end
    join
    wait_status(32'h3, 32'h3, 400, "the core out of reset and loaded");
    read_register(SETTINGS_ADDRESS + 12'(4 * GAIN_STEP), data, error);
    if (apb_domain) begin
      if (data != setting_default(GAIN_STEP))
        fail($sformatf("reset kind %0d in write cycle %0d: GAIN_STEP reads %0d, default %0d", kind, k, data,
                       setting_default(GAIN_STEP)));
    end else if (aborted || (refused ? data != old_value : data != value))
      fail($sformatf("rst_n in write cycle %0d: GAIN_STEP reads %0d after %s (old %0d, new %0d)", k, data,
                     aborted ? "an abort" : refused ? "apb_slverr" : "success", old_value, value));
    sb.note($sformatf("%s in cycle %0d of a setting write: the write %s, GAIN_STEP reads %0d",
                      kind == 0 ? "presetn" : kind == 1 ? "rst_n" : "both resets", k,
                      aborted ? "was dropped" : refused ? "got apb_slverr" : "completed", data));
  endtask

  // Watchdog
  initial begin
    #1ns;
    forever begin
      #(1us);
      if ($realtime > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Main sequence
  initial begin
    longint started;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": watchdog_us = 200.0;
      "logo": watchdog_us = 800.0;
      "full_width": watchdog_us = 800.0;
      "full_height": watchdog_us = 1000.0;
      "heights": watchdog_us = 2400.0;
      "mbist_faults": watchdog_us = 400.0;
      "resets": watchdog_us = 500.0;
      "mbist": watchdog_us = 400.0;
      "settings": watchdog_us = 600.0;
      default: watchdog_us = 300.0;
    endcase
    $display("test %s, seed %0d, clk period %0d ps", test_name, seed, period_ps);

    // Power-up reset
    #(RESET_PS * 1ps + 3.1ns);
    set_resets(0, 1, 1);
    #(1.7ns);
    set_resets(1, 0, 1);
    wait_status(32'h3, 32'h3, 400, "the core out of reset and loaded");

    started = edge_before(now_ps());
    case (test_name)
      "workload": test_workload();
      "logo": test_logo();
      "full_width": test_full_width();
      "full_height": test_full_height();
      "heights": test_heights();
      "settings": test_settings();
      "statistics": test_statistics();
      "apb": test_apb();
      "mbist": test_mbist();
      "mbist_faults": test_mbist_faults();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Drain and report
    wait_cycles(64);
    sb.finish();
    if (test_name == "workload") begin
      $display("FIGURE pixels_per_cycle %0.4f", sb.pixels_per_cycle());
      $display("FIGURE latency_cycles %0d", sb.latency_max);
    end
    if (sb.frames_checked != 0)
      $display("test %s: %0d clk cycles, %0d frames checked, latency %0d to %0d cycles, %0d errors", test_name,
               edge_before(now_ps()) - started, sb.frames_checked, sb.latency_min, sb.latency_max, error_count);
    else
      $display("test %s: %0d clk cycles, no frames, %0d errors", test_name, edge_before(now_ps()) - started,
               error_count);
    if (error_count == 0 && sb.frames_checked == 0 && test_name != "mbist_faults")
      fail("no frame was checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
