// MBIST controller: March C- on every macro of the partitions at once
//
// A start raises mbist_active, waits 8 idle cycles for the collar selects to
// settle, and then steps through the six March elements over addresses 0 to 255,
// a read and a write taking one cycle each. After 8 more idle cycles it lowers
// mbist_active, waits 8 cycles while the partitions return to their functional
// side, takes the fail bits and reports the end of the run for 64 cycles.
module top_mbist_controller (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        start,
  input  logic [49:0] mbist_fail,
  output logic        mbist_active,
  output logic [15:0] mbist_cmd,
  output logic        running,
  output logic        finished,
  output logic [49:0] results
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    MARCH,
    TAIL,
    SETTLE,
    REPORT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [7:0]  counter;
  logic [2:0]  element;
  logic        second;
  logic        start_pending;
  logic [49:0] fail_sample;

  // March element decode
  // Elements 1 to 4 read then write each address, element 0 only writes and
  // element 5 only reads. Elements 3 and 4 run downwards.
  logic       two_operations;
  logic       downward;
  logic       slot_read;
  logic       slot_write;
  logic       slot_background;
  logic [7:0] slot_address;
  logic       last_address;
  logic       last_count_idle;
  logic       last_count_report;

  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign downward = (element == 3'd3) | (element == 3'd4);
  assign slot_read = (element == 3'd5) | (two_operations & !second);
  assign slot_write = (element == 3'd0) | (two_operations & second);
  assign slot_background = slot_read ? !element[0] : element[0];
  assign slot_address = downward ? ~counter : counter;
  assign last_address = counter == 8'd255;
  assign last_count_idle = counter == 8'd7;
  assign last_count_report = counter == 8'd63;

  // Sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (start | start_pending)
          state_next = LEAD;
      LEAD:
        if (last_count_idle)
          state_next = MARCH;
      MARCH:
        if (last_address & (element == 3'd5) & !(two_operations & !second))
          state_next = TAIL;
      TAIL:
        if (last_count_idle)
          state_next = SETTLE;
      SETTLE:
        if (last_count_idle)
          state_next = REPORT;
      REPORT:
        if (last_count_report)
          state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      counter <= '0;
      element <= '0;
      second <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        counter <= '0;
        element <= '0;
        second <= 1'b0;
      end else if (state == MARCH) begin
        if (two_operations & !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          counter <= counter + 8'd1;
          if (last_address)
            element <= element + 3'd1;
        end
      end else begin
        counter <= counter + 8'd1;
      end
    end
  end

  // A start that arrives while the end of a run is being reported is kept for
  // the next run: the APB side launches a start only once STATUS shows the
  // previous run as done, and from then on shows the new one as running
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      start_pending <= 1'b0;
    else if (state == IDLE)
      start_pending <= 1'b0;
    else if (start & (state == REPORT))
      start_pending <= 1'b1;
  end

  // Command bus
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mbist_active <= 1'b0;
      mbist_cmd <= '0;
    end else begin
      mbist_active <= (state == LEAD) | (state == MARCH) | (state == TAIL);
      if (state == MARCH)
        mbist_cmd <= {5'd0, slot_background, slot_write, slot_read, slot_address};
      else
        mbist_cmd <= '0;
    end
  end

  // Results
  always_ff @(posedge clk) begin
    fail_sample <= mbist_fail;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      results <= '0;
    else if ((state == SETTLE) & last_count_idle)
      results <= fail_sample;
  end

  // Status, registered for the synchronisers in the APB domain
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      finished <= 1'b0;
    end else begin
      running <= (state_next == LEAD) | (state_next == MARCH) | (state_next == TAIL) | (state_next == SETTLE);
      finished <= state_next == REPORT;
    end
  end

endmodule
