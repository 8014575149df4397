// Pixel scoreboard with input and output monitors around the frame-level model
module tb_scoreboard
  import tb_model_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         pix_in_valid,
  input logic         pix_in_sof,
  input logic         pix_in_eol,
  input logic [119:0] pix_in_data,
  input logic         pix_out_valid,
  input logic         pix_out_sof,
  input logic         pix_out_eol,
  input logic [119:0] pix_out_data
);

  localparam int LATENCY = 12;
  localparam int LATE_LIMIT = 24;
  localparam int WINDOW_MARGIN = 64;
  localparam int MAX_CANDIDATES = 24;
  localparam int MESSAGES_PER_FRAME = 4;

  typedef struct {
    longint cycle;
    int frame;
    int beat;
    bit sof;
    bit eol;
    bit optional;
    bit judged;
    logic [119:0] data;
  } beat_t;

  longint cycle = 0;
  int core_epoch = 0;

  // Model state
  tb_candidate candidates[$];
  tb_config_event events[$];
  settings_t registers;
  tb_frame current;
  beat_t beats[$];
  string verdicts[int];

  // Input acceptance after a core reset
  int core_edges = 0;
  int reset_edges = 0;
  bit waiting_start = 1;
  int frame_number = -1;
  int frame_beat = 0;
  bit frame_accepted = 0;

  // Output side
  int out_frame = -1;
  int out_checked = 0;
  int out_mismatches = 0;
  int out_messages = 0;
  longint first_out_cycle = -1;
  longint last_out_cycle = -1;
  longint out_beats = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int frames_checked = 0;
  int latency_errors = 0;

  // Input off the geometry gives undefined gains, so while judging is off only the flags and the
  // latency of each beat are checked
  bit judging = 1;
  longint unjudged_in = 0;
  longint unjudged_out = 0;

  // Geometry of the next frame's input, where the testbench vouches for it
  bit geometry_known = 0;
  int input_columns;
  int input_rows;

  function automatic void input_follows(int columns, int rows);
    geometry_known = 1;
    input_columns = columns;
    input_rows = rows;
  endfunction

  // Reference case
  int case_words[];
  string case_name = "";
  int case_base = -1;
  int case_agreements = 0;

  initial begin
    tb_candidate first;
    for (int a = 0; a < SETTINGS; a++)
      registers[a] = setting_default(a);
    first = new();
    candidates.push_back(first);
    current = new();
  end

  // Configuration windows
  function automatic int write_started(int address, int value);
    tb_config_event e;
    e = new(EVENT_WRITE, address, value, registers, cycle);
    e.epoch = core_epoch;
    events.push_back(e);
    return events.size() - 1;
  endfunction

  function automatic void close_through(int index);
    for (int i = 0; i <= index; i++)
      if (events[i].closed > cycle + WINDOW_MARGIN)
        events[i].closed = cycle + WINDOW_MARGIN;
  endfunction

  function automatic void write_finished(int index, bit ok);
    tb_config_event e;
    bit flushed;
    if (!ok) begin
      if (events[index].taken)
        fail($sformatf("setting write to %s was refused after a start of frame may have used it",
                       setting_name(events[index].address)));
      events[index].voided = 1;
      events[index].closed = cycle;
      return;
    end
    registers[events[index].address] = events[index].value;
    flushed = events[index].epoch != core_epoch;
    close_through(index);
    // A write that a core reset overtook reaches the partitions again behind the reload
    if (flushed) begin
      e = new(EVENT_WRITE, events[index].address, events[index].value, registers, cycle);
      events.push_back(e);
      close_through(events.size() - 1);
    end
  endfunction

  function automatic void write_aborted(int index);
    events[index].closed = cycle + WINDOW_MARGIN;
  endfunction

  // STATUS has shown the settings loaded, so the reload's LOAD_DONE and all before it have arrived
  function automatic void loaded_seen();
    for (int k = events.size() - 1; k >= 0; k--)
      if (events[k].kind == EVENT_LOAD) begin
        close_through(k);
        return;
      end
  endfunction

  // STATUS has shown the core out of reset and the settings not loaded, so the reload's LOAD_DONE
  // cannot have reached the partitions before the synchroniser delay ahead of this read. Readings
  // in which an earlier start of frame took it are dropped.
  function automatic void unloaded_seen();
    tb_candidate kept[$];
    longint limit;
    limit = cycle - WINDOW_MARGIN;
    for (int k = events.size() - 1; k >= 0; k--)
      if (events[k].kind == EVENT_LOAD) begin
        if (events[k].closed <= cycle)
          return;
        if (events[k].opened < limit)
          events[k].opened = limit;
        foreach (candidates[i])
          if (!(candidates[i].load_event == k && candidates[i].load_cycle < limit))
            kept.push_back(candidates[i]);
        if (kept.size() == 0)
          fail($sformatf("STATUS shows the settings not loaded, but every reading of the configuration timing had them loaded before cycle %0d",
                         limit));
        else
          candidates = kept;
        return;
      end
  endfunction

  // Reset pins, as the testbench changes them
  int apb_unload = -1;

  function automatic void resets_changed(bit core, bit apb_domain, bit level);
    tb_config_event e;
    if (apb_domain && !level)
      for (int a = 0; a < SETTINGS; a++)
        registers[a] = setting_default(a);
    // The register file drops to its defaults at once, so the partitions must stop using the old
    // settings before presetn rises again, and stay unloaded until the reload ends
    if (apb_domain && !level) begin
      e = new(EVENT_UNLOAD, 0, 0, registers, cycle);
      events.push_back(e);
      apb_unload = events.size() - 1;
    end
    if (apb_domain && level && apb_unload >= 0) begin
      if (events[apb_unload].closed > cycle)
        events[apb_unload].closed = cycle;
      apb_unload = -1;
    end
    if (core && !level) begin
      core_epoch++;
      foreach (candidates[i]) begin
        candidates[i].core_reset();
        candidates[i].applied = events.size();
      end
      foreach (beats[i])
        beats[i].optional = 1;
      frame_accepted = 0;
      waiting_start = 1;
    end
    if (level && (core || apb_domain)) begin
      e = new(EVENT_LOAD, 0, 0, registers, cycle);
      events.push_back(e);
    end
  endfunction

  // MBIST windows
  function automatic void mbist_begin();
    foreach (candidates[i])
      candidates[i].mbist_begin();
  endfunction

  function automatic void mbist_sure();
    foreach (candidates[i])
      candidates[i].mbist_sure();
  endfunction

  function automatic void mbist_end();
    foreach (candidates[i])
      candidates[i].mbist_blocking = 0;
  endfunction

  // Gains are judged again from the next start of frame, which must change the geometry, with the
  // settings that the register file holds by then
  function automatic void judge_again();
    tb_candidate fresh;
    fresh = new();
    fresh.pending = registers;
    fresh.pending_loaded = 1;
    fresh.applied = events.size();
    fresh.last_columns = 0;
    fresh.last_rows = 0;
    candidates.delete();
    candidates.push_back(fresh);
    judging = 1;
  endfunction

  // Reference case
  function automatic void load_case(string name, int words[]);
    if (case_base >= 0)
      $display("case %s: the scoreboard's codes agree with the case in %0d frames", case_name, case_agreements);
    case_agreements = 0;
    case_name = name;
    case_words = words;
    case_base = frame_number + 1;
  endfunction

  function automatic int compare_case(tb_candidate c, int frame, bit report);
    int columns;
    int rows;
    int f;
    int expected;
    int actual;
    int mismatches;
    columns = case_words[1];
    rows = case_words[2];
    f = frame - case_base;
    mismatches = 0;
    for (int r = 0; r < rows; r++)
      for (int g = 0; g < STRIPES * columns; g++) begin
        expected = case_words[32 + f * rows * STRIPES * columns + r * STRIPES * columns + g];
        actual = c.gain_code(r, g);
        if (expected != actual) begin
          mismatches++;
          if (report && mismatches <= 6)
            $display("  case %s frame %0d row %0d cell %0d: case code %0d, scoreboard code %0d",
                     case_name, f, r, g, expected, actual);
        end
      end
    return mismatches;
  endfunction

  function automatic void check_case(int frame);
    int f;
    int mismatches;
    if (case_base < 0)
      return;
    f = frame - case_base;
    if (f < 0 || f >= case_words[3])
      return;
    mismatches = compare_case(candidates[0], frame, 1);
    if (mismatches != 0)
      fail($sformatf("case %s frame %0d: %0d gain codes differ from the scoreboard", case_name, f, mismatches));
    else
      case_agreements++;
  endfunction

  // Branch over the configuration beats that may have arrived by a start of frame. The new readings
  // are gathered in a queue of the module, because a local one would be built on every clock.
  tb_candidate next[$];

  function automatic void start_frame(int index);
    tb_candidate child;
    tb_candidate c;
    int low;
    int high;
    string verdict;
    bit duplicate;

    next.delete();
    foreach (candidates[i]) begin
      c = candidates[i];
      if (c.frame_open && c.active)
        fail($sformatf("frame %0d started before the %0d beats of active frame %0d were in", index,
                       CELL * CELL * c.frame_settings[CELL_COLUMNS] * c.frame_settings[CELL_ROWS],
                       c.frame_index));
      c.frame_open = 0;
      // Beats reach the partitions in order, so one that must have arrived takes every earlier one with it
      low = c.applied;
      for (int k = c.applied; k < events.size(); k++)
        if (events[k].closed <= cycle)
          low = k + 1;
      high = low;
      while (high < events.size() && events[high].opened <= cycle)
        high++;
      for (int p = low; p <= high; p++) begin
        child = c.copy();
        for (int k = c.applied; k < p; k++) begin
          child.apply(events[k]);
          events[k].taken = 1;
          if (events[k].kind == EVENT_LOAD) begin
            child.load_event = k;
            child.load_cycle = cycle;
          end
        end
        child.applied = p;
        child.start_frame(index);
        if (geometry_known && child.frame_loaded
            && (child.frame_settings[CELL_COLUMNS] != input_columns || child.frame_settings[CELL_ROWS] != input_rows))
          child.leave_geometry();
        duplicate = 0;
        foreach (next[j])
          if (!duplicate && next[j].same(child))
            duplicate = 1;
        if (!duplicate)
          next.push_back(child);
      end
    end
    candidates = next;
    geometry_known = 0;
    if (candidates.size() > MAX_CANDIDATES)
      fail($sformatf("frame %0d: %0d readings of the configuration timing are open", index, candidates.size()));

    verdict = candidates[0].verdict;
    for (int i = 1; i < candidates.size(); i++)
      if (candidates[i].verdict != candidates[0].verdict)
        verdict = {verdict, " or ", candidates[i].verdict};
    verdicts[index] = verdict;
  endfunction

  // Input monitor
  function automatic void input_step();
    beat_t b;
    bit accept;

    if (pix_in_valid && !judging) begin
      if (core_edges >= 4 && (!waiting_start || pix_in_sof)) begin
        waiting_start = 0;
        b.cycle = cycle;
        b.frame = frame_number;
        b.beat = int'(unjudged_in);
        b.sof = pix_in_sof;
        b.eol = pix_in_eol;
        b.optional = 0;
        b.judged = 0;
        b.data = pix_in_data;
        beats.push_back(b);
        unjudged_in++;
      end
    end else if (pix_in_valid) begin
      if (pix_in_sof)
        frame_number++;
      accept = core_edges >= 4 && (!waiting_start || pix_in_sof);
      if (accept) begin
        waiting_start = 0;
        if (pix_in_sof) begin
          start_frame(frame_number);
          current.restart(frame_number);
          frame_beat = 0;
          frame_accepted = 1;
        end
        b.cycle = cycle;
        b.frame = frame_number;
        b.beat = frame_beat;
        b.sof = pix_in_sof;
        b.eol = pix_in_eol;
        b.optional = 0;
        b.judged = 1;
        b.data = pix_in_data;
        beats.push_back(b);
        if (frame_accepted)
          current.add(pix_in_data);
        foreach (candidates[i]) begin
          candidates[i].add_beat(pix_in_data);
          if (candidates[i].frame_complete()) begin
            candidates[i].end_frame(current);
            if (i == 0)
              check_case(frame_number);
          end
        end
        frame_beat++;
      end
    end
  endfunction

  // Output monitor
  function automatic string beat_name(beat_t b);
    if (!b.judged)
      return $sformatf("unjudged beat %0d", b.beat);
    return $sformatf("frame %0d beat %0d", b.frame, b.beat);
  endfunction

  function automatic string beat_place(beat_t b, tb_candidate c);
    int line_length;
    line_length = CELL * c.frame_settings[CELL_COLUMNS];
    return $sformatf("frame %0d beat %0d (line %0d, column %0d)", b.frame, b.beat, b.beat / line_length,
                     b.beat % line_length);
  endfunction

  function automatic void frame_summary();
    if (out_frame < 0 || out_checked == 0)
      return;
    $display("frame %0d checked: %0d beats, %s, %0d mismatches", out_frame, out_checked,
             verdicts.exists(out_frame) ? verdicts[out_frame] : "unknown", out_mismatches);
    frames_checked++;
    out_checked = 0;
  endfunction

  // A message from the testbench, after the summary of a frame that has fully come out
  function automatic void note(string message);
    if (beats.size() == 0)
      frame_summary();
    $display("%s", message);
  endfunction

  function automatic void report_mismatch(beat_t b, expectation_t e, tb_candidate c);
    logic [119:0] wanted;
    wanted = e.limited;
    out_mismatches++;
    out_messages++;
    if (out_messages > MESSAGES_PER_FRAME)
      return;
    for (int s = 0; s < STRIPES; s++)
      if (pix_out_data[30 * s +: 30] != wanted[30 * s +: 30])
        fail($sformatf("%s stripe %0d: expected R %0d G %0d B %0d (%s), got R %0d G %0d B %0d, input R %0d G %0d B %0d",
                       beat_place(b, c), s, wanted[30 * s + 20 +: 10], wanted[30 * s + 10 +: 10], wanted[30 * s +: 10],
                       e.armed ? (e.either ? "limited or unity" : "limited") : "unity",
                       pix_out_data[30 * s + 20 +: 10], pix_out_data[30 * s + 10 +: 10], pix_out_data[30 * s +: 10],
                       b.data[30 * s + 20 +: 10], b.data[30 * s + 10 +: 10], b.data[30 * s +: 10]));
  endfunction

  function automatic bit beat_matches(expectation_t e, tb_candidate c, logic [119:0] input_data);
    if (e.free)
      return 1;
    if (!e.either)
      return pix_out_data == e.limited;
    if (pix_out_data == e.limited && !c.dropped)
      return 1;
    if (pix_out_data == input_data) begin
      c.dropped = 1;
      return 1;
    end
    return 0;
  endfunction

  // The readings that fit an output beat. The queue is kept here rather than in output_step, where
  // it would be allocated and freed on every clock.
  tb_candidate survivors[$];

  function automatic void output_step();
    beat_t b;
    expectation_t e;
    expectation_t first_expectation;
    int losers;
    int latency;

    if (pix_out_valid) begin
      if (beats.size() == 0)
        fail($sformatf("output beat at cycle %0d with no input beat left to match", cycle));
      else begin
        b = beats.pop_front();
        if (!b.judged)
          frame_summary();
        else if (b.frame != out_frame) begin
          frame_summary();
          out_frame = b.frame;
          out_checked = 0;
          out_mismatches = 0;
          out_messages = 0;
        end else if (out_checked == 0)
          out_mismatches = 0;
        latency = int'(cycle + 1 - b.cycle);
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != LATENCY) begin
          latency_errors++;
          if (latency_errors <= 4)
            fail($sformatf("%s: latency %0d cycles, specified %0d", beat_name(b), latency, LATENCY));
        end
        if (pix_out_sof != b.sof || pix_out_eol != b.eol)
          fail($sformatf("%s: sof %0d eol %0d at the output, %0d %0d at the input", beat_name(b), pix_out_sof,
                         pix_out_eol, b.sof, b.eol));
        if (first_out_cycle < 0)
          first_out_cycle = cycle;
        last_out_cycle = cycle;
        out_beats++;
        if (!b.judged) begin
          unjudged_out++;
          return;
        end
        out_checked++;

        // One reading is the usual case, and needs no survivor queue
        if (candidates.size() == 1) begin
          e = candidates[0].expected.pop_front();
          if (!beat_matches(e, candidates[0], b.data))
            report_mismatch(b, e, candidates[0]);
          return;
        end

        survivors.delete();
        losers = 0;
        foreach (candidates[i]) begin
          e = candidates[i].expected.pop_front();
          if (i == 0)
            first_expectation = e;
          if (beat_matches(e, candidates[i], b.data))
            survivors.push_back(candidates[i]);
          else
            losers++;
        end
        if (survivors.size() == 0)
          report_mismatch(b, first_expectation, candidates[0]);
        else if (losers != 0)
          candidates = survivors;
      end
    end else begin
      if (pix_out_sof || pix_out_eol)
        fail($sformatf("cycle %0d: pix_out_sof %0d and pix_out_eol %0d with pix_out_valid low", cycle, pix_out_sof,
                       pix_out_eol));
      if (beats.size() != 0 && beats[0].optional && beats[0].cycle + LATENCY <= cycle + 1)
        while (beats.size() != 0 && beats[0].optional) begin
          b = beats.pop_front();
          if (b.judged)
            foreach (candidates[i])
              void'(candidates[i].expected.pop_front());
        end
      if (beats.size() != 0 && beats[0].cycle + LATE_LIMIT < cycle + 1) begin
        b = beats.pop_front();
        if (b.judged)
          foreach (candidates[i])
            void'(candidates[i].expected.pop_front());
        fail($sformatf("%s: no output beat %0d cycles after the input", beat_name(b), LATE_LIMIT));
      end
    end
  endfunction

  // Inputs are sampled at the rising edge, as the design samples them, and outputs at the
  // falling edge, where they have settled. The driver changes inputs only at the falling edge.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_edges = 0;
      waiting_start = 1;
      if (reset_edges < 8)
        reset_edges++;
    end else if (core_edges < 8)
      core_edges++;
    input_step();
  end

  // Outputs are judged once the first reset has had 8 edges to act
  always @(negedge clk)
    if (reset_edges >= 8)
      output_step();

  // End of run
  function automatic void finish();
    frame_summary();
    out_frame = -1;
    if (case_base >= 0)
      $display("case %s: the scoreboard's codes agree with the case in %0d frames", case_name, case_agreements);
    if (beats.size() != 0)
      fail($sformatf("%0d input beats never came out", beats.size()));
    if (candidates.size() > 1)
      $display("note: %0d readings of the configuration timing fit every output beat", candidates.size());
  endfunction

  function automatic real pixels_per_cycle();
    if (out_beats == 0)
      return 0.0;
    return real'(STRIPES * out_beats) / real'(last_out_cycle - first_out_cycle + 1);
  endfunction

endmodule
