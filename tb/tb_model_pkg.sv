// Reference model of the statistics and the limiter, at frame level
package tb_model_pkg;

  localparam int STRIPES = 4;
  localparam int CELL = 32;
  localparam int MAX_COLUMNS = 60;
  localparam int MAX_ROWS = 135;
  localparam int MAX_CELLS = STRIPES * MAX_COLUMNS;
  localparam int SETTINGS = 14;
  localparam int UNITY = 1 << 18;

  // Setting indices
  localparam int CELL_COLUMNS = 0;
  localparam int CELL_ROWS = 1;
  localparam int EDGE_THRESHOLD = 2;
  localparam int NEAR_TOLERANCE = 3;
  localparam int NEAR_ENTER = 4;
  localparam int NEAR_LEAVE = 5;
  localparam int EDGE_MIN = 6;
  localparam int DENSITY_TOLERANCE = 7;
  localparam int FILTER_SHIFT = 8;
  localparam int ENTER_FRAMES = 9;
  localparam int LEAVE_FRAMES = 10;
  localparam int FRAME_DIVIDER = 11;
  localparam int GAIN_FLOOR = 12;
  localparam int GAIN_STEP = 13;

  // Logo states
  localparam int NORMAL = 0;
  localparam int CANDIDATE = 1;
  localparam int LOGO = 2;
  localparam int RELEASE = 3;

  localparam logic [31:0] STATE_RESET = 32'hFF00_0000;

  typedef int settings_t[SETTINGS];

  typedef struct {
    int x0;
    int x1;
    int y0;
    int y1;
    int on;
    int off;
    int kind;
  } logo_t;

  // Errors
  int error_count = 0;
  int error_print_limit = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR %s", message);
    else if (error_count == error_print_limit + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // Settings
  function automatic int setting_default(int a);
    case (a)
      CELL_COLUMNS: return 60;
      CELL_ROWS: return 135;
      EDGE_THRESHOLD: return 64;
      NEAR_TOLERANCE: return 16;
      NEAR_ENTER: return 896;
      NEAR_LEAVE: return 768;
      EDGE_MIN: return 2;
      DENSITY_TOLERANCE: return 4;
      FILTER_SHIFT: return 2;
      ENTER_FRAMES: return 30;
      LEAVE_FRAMES: return 4;
      FRAME_DIVIDER: return 1;
      GAIN_FLOOR: return 160;
      default: return 1;
    endcase
  endfunction

  function automatic int setting_width(int a);
    case (a)
      CELL_COLUMNS: return 6;
      CELL_ROWS: return 8;
      EDGE_THRESHOLD: return 11;
      NEAR_TOLERANCE: return 10;
      NEAR_ENTER: return 11;
      NEAR_LEAVE: return 11;
      EDGE_MIN: return 6;
      DENSITY_TOLERANCE: return 6;
      FILTER_SHIFT: return 3;
      ENTER_FRAMES: return 6;
      LEAVE_FRAMES: return 6;
      default: return 8;
    endcase
  endfunction

  function automatic string setting_name(int a);
    case (a)
      CELL_COLUMNS: return "CELL_COLUMNS";
      CELL_ROWS: return "CELL_ROWS";
      EDGE_THRESHOLD: return "EDGE_THRESHOLD";
      NEAR_TOLERANCE: return "NEAR_TOLERANCE";
      NEAR_ENTER: return "NEAR_ENTER";
      NEAR_LEAVE: return "NEAR_LEAVE";
      EDGE_MIN: return "EDGE_MIN";
      DENSITY_TOLERANCE: return "DENSITY_TOLERANCE";
      FILTER_SHIFT: return "FILTER_SHIFT";
      ENTER_FRAMES: return "ENTER_FRAMES";
      LEAVE_FRAMES: return "LEAVE_FRAMES";
      FRAME_DIVIDER: return "FRAME_DIVIDER";
      GAIN_FLOOR: return "GAIN_FLOOR";
      default: return "GAIN_STEP";
    endcase
  endfunction

  // Value held after a write, with the bits above the width dropped before the geometry is clamped
  function automatic int setting_stored(int a, logic [31:0] value);
    int field;
    field = int'(value & ((32'd1 << setting_width(a)) - 1));
    if (a == CELL_COLUMNS)
      field = (field < 2) ? 2 : (field > MAX_COLUMNS) ? MAX_COLUMNS : field;
    if (a == CELL_ROWS)
      field = (field < 2) ? 2 : (field > MAX_ROWS) ? MAX_ROWS : field;
    return field;
  endfunction

  // Shared stimulus. Kinds 2 and 3 are the testbench's own: black, and black only on the cells
  // whose global column matches the cell row modulo 8.
  function automatic logic [29:0] stimulus_pixel(int column, int line, int frame, logo_t logo);
    int level;
    if (column >= logo.x0 && column < logo.x1 && line >= logo.y0 && line < logo.y1
        && frame >= logo.on && frame < logo.off
        && (logo.kind != 3 || ((column / CELL) & 7) == ((line / CELL) & 7))) begin
      case (logo.kind)
        0: level = ((((column >> 3) + (line >> 3)) & 1) != 0) ? 900 : 100;
        1: level = 512;
        default: level = 0;
      endcase
      return {10'(level), 10'(level), 10'(level)};
    end
    // The casts keep the low 10 bits, which is the sum modulo 1024
    return {10'(7 * column + 3 * line + 37 * frame),
            10'(5 * column + 11 * line + 53 * frame),
            10'(3 * column + 13 * line + 71 * frame)};
  endfunction

  function automatic logic [29:0] grey(int level);
    return {10'(level), 10'(level), 10'(level)};
  endfunction

  // Pictures that the driver sends: the shared stimulus with up to two logos, or the mosaic. The
  // code is kept in a class so that it stays out of the driver's process, which is compiled
  // without optimisation once it grows long.
  class tb_picture;
    logo_t logo;
    logo_t second_logo;
    bit mosaic;
    int moving_frame;

    function new();
      logo = '{0, 0, 0, 0, 0, 0, 0};
      second_logo = '{0, 0, 0, 0, 0, 0, 0};
      mosaic = 0;
      moving_frame = 1 << 30;
    endfunction

    // A still picture of 4 x 2 cells a stripe, with one cell in each place that a small error in
    // the luma, the window, the Sobel flag, the near test or the sums moves across a threshold of
    // the statistics settings. The background grey (luma 100) is static everywhere else.
    function logic [29:0] mosaic_pixel(int line_length, int s, int x, int y, int frame);
      int column;
      int row;
      int cell_x;
      int cell_y;
      bit moving;
      column = x / CELL;
      row = y / CELL;
      cell_x = x % CELL;
      cell_y = y % CELL;
      moving = frame >= moving_frame && frame < moving_frame + 2;
      case ({s[1:0], column[1:0], row[0]})
        // Black, so that any luma bit set in the window makes edges. Its border with the grey on three
        // sides gives an edge density of 5 in the first frame, against a tolerance of 8.
        5'b00_10_0: return grey(0);

        // Bars two columns wide, so that the centre luma depends on the column within the word
        5'b00_01_0: return grey((x % 4 < 2) ? 100 : 900);

        // Dots at the near tolerance on either side of a mean just below the background, so that the
        // brighter ones are 17 from the reference and miss it by one
        5'b00_00_1: begin
          if (cell_x % 8 == 4 && cell_y % 4 == 2)
            return grey(418);
          return grey((cell_x % 4 == 0 && cell_y % 4 == 0) ? 385 : 402);
        end

        // Checkerboard, with no pixel near the cell mean
        5'b01_00_0: return grey((((cell_x >> 3) + (cell_y >> 3)) % 2 != 0) ? 900 : 100);

        // Dots just inside the near tolerance of the cell mean, brighter in one cell and darker in the other
        5'b10_01_0: return grey((cell_x % 8 == 4 && cell_y % 4 == 2) ? 418 : 402);
        5'b10_01_1: return grey((cell_x % 8 == 4 && cell_y % 4 == 2) ? 385 : 402);

        // Sixteen black dots, which leave a near count of 1008
        5'b11_00_0: return grey((cell_x % 8 == 0 && cell_y % 8 == 0) ? 0 : 402);

        default: begin
          // Cells that move for two frames, and so leave their logo state and come back
          if (moving && (column == 3 && row == 0 || column == 2 && row == 1))
            return stimulus_pixel(line_length * s + x, y, frame, '{0, 0, 0, 0, 0, 0, 0});
          return grey(402);
        end
      endcase
    endfunction

    function logic [119:0] beat(int line_length, int x, int y, int frame);
      logic [119:0] data;
      for (int s = 0; s < STRIPES; s++) begin
        data[30 * s +: 30] = stimulus_pixel(line_length * s + x, y, frame, logo);
        if (line_length * s + x >= second_logo.x0 && line_length * s + x < second_logo.x1
            && y >= second_logo.y0 && y < second_logo.y1)
          data[30 * s +: 30] = stimulus_pixel(line_length * s + x, y, frame, second_logo);
        if (mosaic)
          data[30 * s +: 30] = mosaic_pixel(line_length, s, x, y, frame);
      end
      return data;
    endfunction
  endclass

  function automatic int luma(logic [29:0] pixel);
    return (54 * int'(pixel[29:20]) + 183 * int'(pixel[19:10]) + 19 * int'(pixel[9:0])) >> 10;
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  // One cell update, in the order of the specification
  function automatic logic [31:0] update_cell(logic [31:0] old, int sum, int edges, int near,
                                              settings_t s, bit tick);
    int reference;
    int density;
    int count;
    int state;
    int gain;
    int mean;
    int d;
    bit stable;
    bit enter;
    bit keep;
    bit is_static;
    bit counted;
    int next_state;
    logic [31:0] result;

    reference = int'(old[9:0]);
    density = int'(old[15:10]);
    count = int'(old[21:16]);
    state = int'(old[23:22]);
    gain = int'(old[31:24]);

    mean = sum >> 8;
    d = edges >> 4;
    if (d > 63)
      d = 63;

    stable = absolute(mean - reference) <= s[NEAR_TOLERANCE];
    enter = stable && near >= s[NEAR_ENTER] && absolute(d - density) <= s[DENSITY_TOLERANCE]
            && d >= s[EDGE_MIN];
    keep = stable && near >= s[NEAR_LEAVE];
    is_static = (state == NORMAL || state == CANDIDATE) ? enter : keep;

    counted = (state == RELEASE) ? !is_static : is_static;
    if (!counted)
      count = 0;
    else if (tick && count < 63)
      count = count + 1;

    case (state)
      NORMAL: next_state = is_static ? CANDIDATE : NORMAL;
      CANDIDATE: next_state = !is_static ? NORMAL : (count >= s[ENTER_FRAMES]) ? LOGO : CANDIDATE;
      LOGO: next_state = !is_static ? RELEASE : LOGO;
      default: next_state = is_static ? LOGO : (count >= s[LEAVE_FRAMES]) ? NORMAL : RELEASE;
    endcase
    if (state == RELEASE && next_state != RELEASE)
      count = 0;

    reference = reference + ((mean - reference) >>> s[FILTER_SHIFT]);
    density = density + ((d - density) >>> s[FILTER_SHIFT]);

    if (tick) begin
      if (next_state == LOGO)
        gain = (gain - s[GAIN_STEP] > s[GAIN_FLOOR]) ? gain - s[GAIN_STEP] : s[GAIN_FLOOR];
      else
        gain = (gain + s[GAIN_STEP] < 255) ? gain + s[GAIN_STEP] : 255;
    end

    result[9:0] = 10'(reference);
    result[15:10] = 6'(density);
    result[21:16] = 6'(count);
    result[23:22] = 2'(next_state);
    result[31:24] = 8'(gain);
    return result;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic int floor_div32(int value);
    return (value >= 0) ? value / 32 : -((31 - value) / 32);
  endfunction

  function automatic logic [119:0] scale_beat(logic [119:0] data, int factor[STRIPES]);
    logic [119:0] result;
    longint scaled;
    for (int s = 0; s < STRIPES; s++)
      for (int k = 0; k < 3; k++) begin
        scaled = (longint'(data[30 * s + 10 * k +: 10]) * factor[s] + (1 << 17)) >>> 18;
        result[30 * s + 10 * k +: 10] = (scaled > 1023) ? 10'd1023 : 10'(scaled);
      end
    return result;
  endfunction

  // Lumas of one input frame as seen at the pixel input port. One object is reused for every
  // frame, because its fixed arrays are large and a dynamic array is slow to index.
  localparam int FRAME_CAPACITY = 1 << 19;

  class tb_frame;
    int index;
    int beats;
    byte unsigned lumas[STRIPES * FRAME_CAPACITY];
    shortint magnitudes[STRIPES * FRAME_CAPACITY];
    int magnitude_line;
    int magnitude_lines;
    int sums[MAX_ROWS * MAX_CELLS];
    int edges[MAX_ROWS * MAX_CELLS];
    int nears[MAX_ROWS * MAX_CELLS];

    function void restart(int index);
      this.index = index;
      beats = 0;
      magnitude_line = -1;
      magnitude_lines = -1;
    endfunction

    function void add(logic [119:0] data);
      if (beats >= FRAME_CAPACITY) begin
        if (beats == FRAME_CAPACITY)
          fail($sformatf("frame %0d holds more than %0d beats, which the scoreboard cannot keep", index,
                         FRAME_CAPACITY));
        beats++;
        return;
      end
      for (int s = 0; s < STRIPES; s++)
        lumas[beats * STRIPES + s] = byte'(luma(data[30 * s +: 30]));
      beats++;
    endfunction

    // A whole frame of the shared stimulus with one logo, as the driver sends it
    function void fill(int index, int columns, int rows, logo_t logo);
      logic [119:0] data;
      int line_length;
      line_length = CELL * columns;
      restart(index);
      for (int y = 0; y < CELL * rows; y++)
        for (int x = 0; x < line_length; x++) begin
          for (int s = 0; s < STRIPES; s++)
            data[30 * s +: 30] = stimulus_pixel(line_length * s + x, y, index, logo);
          add(data);
        end
    endfunction

    // Sobel magnitudes for one geometry, shared by every candidate that needs them
    function void sobel(int line_length, int lines);
      int left;
      int right;
      int gx;
      int gy;
      int t;
      int m;
      int b;
      if (magnitude_line == line_length && magnitude_lines == lines)
        return;
      magnitude_line = line_length;
      magnitude_lines = lines;
      for (int y = 0; y < lines; y++) begin
        t = ((y == 0) ? 0 : y - 1) * line_length;
        m = y * line_length;
        b = ((y == lines - 1) ? y : y + 1) * line_length;
        for (int x = 0; x < line_length; x++) begin
          left = (x == 0) ? 0 : x - 1;
          right = (x == line_length - 1) ? x : x + 1;
          for (int s = 0; s < STRIPES; s++) begin
            gx = (int'(lumas[(t + right) * STRIPES + s]) + 2 * int'(lumas[(m + right) * STRIPES + s])
                  + int'(lumas[(b + right) * STRIPES + s]))
               - (int'(lumas[(t + left) * STRIPES + s]) + 2 * int'(lumas[(m + left) * STRIPES + s])
                  + int'(lumas[(b + left) * STRIPES + s]));
            gy = (int'(lumas[(b + left) * STRIPES + s]) + 2 * int'(lumas[(b + x) * STRIPES + s])
                  + int'(lumas[(b + right) * STRIPES + s]))
               - (int'(lumas[(t + left) * STRIPES + s]) + 2 * int'(lumas[(t + x) * STRIPES + s])
                  + int'(lumas[(t + right) * STRIPES + s]));
            magnitudes[(m + x) * STRIPES + s] = shortint'(absolute(gx) + absolute(gy));
          end
        end
      end
    endfunction

    // Sums, edge counts and near counts of every cell, the near test taken against the given states.
    // The loop runs here, on the frame's own arrays, because each access through a class handle
    // costs the simulator two atomic updates of a reference count.
    function void accumulate(int columns, int rows, int edge_threshold, int near_tolerance,
                             logic [31:0] states[MAX_ROWS * MAX_CELLS]);
      int line_length;
      int index;
      int pixel;
      int y4;
      line_length = CELL * columns;
      for (int i = 0; i < rows * MAX_CELLS; i++) begin
        sums[i] = 0;
        edges[i] = 0;
        nears[i] = 0;
      end
      for (int y = 0; y < CELL * rows; y++)
        for (int s = 0; s < STRIPES; s++)
          for (int x = 0; x < line_length; x++) begin
            index = (y / CELL) * MAX_CELLS + s * columns + x / CELL;
            pixel = (y * line_length + x) * STRIPES + s;
            y4 = 4 * int'(lumas[pixel]);
            sums[index] += y4 / 4;
            if (int'(magnitudes[pixel]) > edge_threshold)
              edges[index]++;
            if (absolute(y4 - int'(states[index][9:0])) <= near_tolerance)
              nears[index]++;
          end
    endfunction

  endclass

  // Configuration beats as the partitions may see them, each inside a window of clk cycles
  localparam int EVENT_WRITE = 0;
  localparam int EVENT_UNLOAD = 1;
  localparam int EVENT_LOAD = 2;

  class tb_config_event;
    int kind;
    int address;
    int value;
    settings_t values;
    longint opened;
    longint closed;
    bit voided;
    bit taken;
    int epoch;

    function new(int kind, int address, int value, settings_t values, longint opened);
      this.kind = kind;
      this.address = address;
      this.value = value;
      this.values = values;
      this.opened = opened;
      closed = 64'h7FFF_FFFF_FFFF_FFFF;
      voided = 0;
      taken = 0;
      epoch = 0;
    endfunction
  endclass

  // Expected output of one beat for one candidate
  typedef struct {
    logic [119:0] limited;
    bit armed;
    bit either;
    bit free;
  } expectation_t;

  // One reading of the timing freedom that the specification leaves, namely which configuration
  // beats each start of frame saw. Every candidate carries its own cell states.
  class tb_candidate;
    int applied;
    int load_event;
    longint load_cycle;
    settings_t pending;
    bit pending_loaded;
    settings_t frame_settings;
    bit frame_loaded;
    int last_columns;
    int last_rows;
    int phase;
    bit mbist_blocking;
    bit gains_sent;
    bit active;
    bit armed;
    bit either;
    bit dropped;
    bit undefined;
    int restart_frame;
    int frame_beats;
    int frame_index;
    bit frame_open;
    string verdict;
    logic [31:0] cells[MAX_ROWS * MAX_CELLS];
    expectation_t expected[$];

    // Horizontal interpolation of the two gain rows that the present band of 32 lines reads
    int band_row;
    int band_upper[STRIPES * CELL * MAX_COLUMNS];
    int band_lower[STRIPES * CELL * MAX_COLUMNS];

    function new();
      for (int a = 0; a < SETTINGS; a++)
        pending[a] = setting_default(a);
      frame_settings = pending;
      applied = 0;
      load_event = -1;
      load_cycle = 0;
      pending_loaded = 0;
      frame_loaded = 0;
      frame_open = 0;
      frame_index = -1;
      active = 0;
      armed = 0;
      either = 0;
      dropped = 0;
      restart_frame = -1;
      mbist_blocking = 0;
      verdict = "none";
      core_reset();
    endfunction

    function tb_candidate copy();
      tb_candidate other;
      other = new();
      other.applied = applied;
      other.load_event = load_event;
      other.load_cycle = load_cycle;
      other.pending = pending;
      other.pending_loaded = pending_loaded;
      other.frame_settings = frame_settings;
      other.frame_loaded = frame_loaded;
      other.last_columns = last_columns;
      other.last_rows = last_rows;
      other.phase = phase;
      other.mbist_blocking = mbist_blocking;
      other.gains_sent = gains_sent;
      other.active = active;
      other.armed = armed;
      other.either = either;
      other.dropped = dropped;
      other.undefined = undefined;
      other.restart_frame = restart_frame;
      other.frame_beats = frame_beats;
      other.frame_index = frame_index;
      other.frame_open = frame_open;
      other.verdict = verdict;
      for (int i = 0; i < MAX_ROWS * MAX_CELLS; i++)
        other.cells[i] = cells[i];
      other.expected = expected;
      return other;
    endfunction

    function bit same(tb_candidate other);
      if (applied != other.applied || load_event != other.load_event || load_cycle != other.load_cycle
          || pending != other.pending || pending_loaded != other.pending_loaded
          || frame_settings != other.frame_settings || frame_loaded != other.frame_loaded
          || last_columns != other.last_columns || last_rows != other.last_rows || phase != other.phase
          || mbist_blocking != other.mbist_blocking || gains_sent != other.gains_sent
          || active != other.active || armed != other.armed || either != other.either
          || dropped != other.dropped || undefined != other.undefined || frame_beats != other.frame_beats
          || frame_open != other.frame_open
          || expected.size() != other.expected.size())
        return 0;
      foreach (expected[i])
        if (expected[i] != other.expected[i])
          return 0;
      for (int i = 0; i < MAX_ROWS * MAX_CELLS; i++)
        if (cells[i] != other.cells[i])
          return 0;
      return 1;
    endfunction

    function void clear_cells();
      for (int i = 0; i < MAX_ROWS * MAX_CELLS; i++)
        cells[i] = STATE_RESET;
      phase = 0;
      gains_sent = 0;
      undefined = 0;
      band_row = -2;
    endfunction

    function logic [31:0] cell_state(int row, int column);
      return cells[row * MAX_CELLS + column];
    endfunction

    function int lowest_code();
      int lowest;
      lowest = 255;
      for (int r = 0; r < frame_settings[CELL_ROWS]; r++)
        for (int c = 0; c < STRIPES * frame_settings[CELL_COLUMNS]; c++)
          if (gain_code(r, c) < lowest)
            lowest = gain_code(r, c);
      return lowest;
    endfunction

    function int highest_code();
      int highest;
      highest = 0;
      for (int r = 0; r < frame_settings[CELL_ROWS]; r++)
        for (int c = 0; c < STRIPES * frame_settings[CELL_COLUMNS]; c++)
          if (gain_code(r, c) > highest)
            highest = gain_code(r, c);
      return highest;
    endfunction

    function int gain_code(int row, int column);
      return int'(cells[row * MAX_CELLS + column][31:24]);
    endfunction

    // Core reset to defaults, not loaded, with the banks cleared and the frame abandoned
    function void core_reset();
      for (int a = 0; a < SETTINGS; a++)
        pending[a] = setting_default(a);
      pending_loaded = 0;
      last_columns = MAX_COLUMNS;
      last_rows = MAX_ROWS;
      mbist_blocking = 0;
      active = 0;
      armed = 0;
      either = 0;
      frame_open = 0;
      clear_cells();
    endfunction

    // The frame in progress keeps its gain map until MBIST has surely started
    function void mbist_begin();
      if (armed)
        either = 1;
      dropped = 0;
      active = 0;
      mbist_blocking = 1;
      gains_sent = 0;
    endfunction

    function void mbist_sure();
      armed = 0;
      either = 0;
      clear_cells();
    endfunction

    // The partitions copy their pending settings at the start of frame and judge the frame
    function void start_frame(int index);
      int columns;
      int rows;
      bit gains_ready;
      frame_settings = pending;
      frame_loaded = pending_loaded;
      band_row = -2;
      columns = frame_settings[CELL_COLUMNS];
      rows = frame_settings[CELL_ROWS];
      gains_ready = gains_sent;
      gains_sent = 0;
      active = 0;
      armed = 0;
      either = 0;
      frame_beats = 0;
      frame_index = index;
      frame_open = 1;
      if (!frame_loaded)
        verdict = "not loaded";
      else if (columns != last_columns || rows != last_rows) begin
        verdict = "clearing";
        last_columns = columns;
        last_rows = rows;
        clear_cells();
        restart_frame = index;
      end else if (mbist_blocking)
        verdict = "MBIST";
      else begin
        active = 1;
        armed = gains_ready;
        verdict = armed ? $sformatf("statistics, limited with codes %0d to %0d", lowest_code(), highest_code())
                        : "statistics, unity";
      end
    endfunction

    // Input off the frame's geometry leaves every output and the cell states undefined until
    // the statistics restart
    function void leave_geometry();
      undefined = 1;
      active = 0;
      armed = 0;
      either = 0;
      verdict = "input off the geometry, unjudged";
    endfunction

    // Gain rows (y - 16) / 32 and the next, clamped, interpolated across every column of the line
    function void load_band(int base_row);
      int columns;
      int rows;
      int line_length;
      int top;
      int bottom;
      int base_column;
      int left;
      int right;
      int xf;
      columns = frame_settings[CELL_COLUMNS];
      rows = frame_settings[CELL_ROWS];
      line_length = CELL * columns;
      top = clamp(base_row, 0, rows - 1);
      bottom = clamp(base_row + 1, 0, rows - 1);
      for (int s = 0; s < STRIPES; s++)
        for (int x = 0; x < line_length; x++) begin
          xf = (x + 16) % 32;
          base_column = s * columns + floor_div32(x - 16);
          left = clamp(base_column, 0, STRIPES * columns - 1);
          right = clamp(base_column + 1, 0, STRIPES * columns - 1);
          band_upper[s * line_length + x] = (gain_code(top, left) + 1) * (32 - xf)
                                          + (gain_code(top, right) + 1) * xf;
          band_lower[s * line_length + x] = (gain_code(bottom, left) + 1) * (32 - xf)
                                          + (gain_code(bottom, right) + 1) * xf;
        end
      band_row = base_row;
    endfunction

    // Expected output of one accepted beat
    function void add_beat(logic [119:0] data);
      expectation_t e;
      int factor[STRIPES];
      int line_length;
      int x;
      int y;
      int yf;
      e.armed = armed;
      e.either = either;
      e.free = undefined;
      e.limited = data;
      if (armed && frame_open) begin
        line_length = CELL * frame_settings[CELL_COLUMNS];
        x = frame_beats % line_length;
        y = frame_beats / line_length;
        yf = (y + 16) % 32;
        if (floor_div32(y - 16) != band_row)
          load_band(floor_div32(y - 16));
        for (int s = 0; s < STRIPES; s++)
          factor[s] = band_upper[s * line_length + x] * (32 - yf) + band_lower[s * line_length + x] * yf;
        e.limited = scale_beat(data, factor);
      end
      expected.push_back(e);
      frame_beats++;
    endfunction

    function bit frame_complete();
      return frame_open
          && frame_beats == CELL * frame_settings[CELL_COLUMNS] * CELL * frame_settings[CELL_ROWS];
    endfunction

    // Statistics and state update at the end of an active frame
    function void end_frame(tb_frame frame);
      int columns;
      int rows;
      int line_length;
      int lines;
      int divider;
      frame_open = 0;
      if (!active)
        return;
      columns = frame_settings[CELL_COLUMNS];
      rows = frame_settings[CELL_ROWS];
      line_length = CELL * columns;
      lines = CELL * rows;
      frame.sobel(line_length, lines);
      frame.accumulate(columns, rows, frame_settings[EDGE_THRESHOLD], frame_settings[NEAR_TOLERANCE], cells);
      // A divider lowered to the phase or below sends the phase back to 0
      divider = (frame_settings[FRAME_DIVIDER] == 0) ? 1 : frame_settings[FRAME_DIVIDER];
      if (phase >= divider)
        phase = 0;
      for (int r = 0; r < rows; r++)
        for (int c = 0; c < STRIPES * columns; c++)
          cells[r * MAX_CELLS + c] = update_cell(cells[r * MAX_CELLS + c], frame.sums[r * MAX_CELLS + c],
                                                 frame.edges[r * MAX_CELLS + c], frame.nears[r * MAX_CELLS + c],
                                                 frame_settings, phase == 0);
      phase = (phase + 1 >= divider) ? 0 : phase + 1;
      gains_sent = 1;
      band_row = -2;
    endfunction

    function void apply(tb_config_event e);
      if (e.voided)
        return;
      case (e.kind)
        EVENT_WRITE: pending[e.address] = e.value;
        EVENT_UNLOAD: pending_loaded = 0;
        default: begin
          pending = e.values;
          pending_loaded = 1;
        end
      endcase
    endfunction
  endclass

endpackage
