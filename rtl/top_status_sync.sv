// Core status and MBIST results brought into the APB domain
module top_status_sync (
  input  logic        pclk,
  input  logic        crossing_rst_n,
  input  logic        start_launch,

  input  logic        loaded,
  input  logic        running,
  input  logic        finished,
  input  logic [49:0] results,

  output logic        loaded_sync,
  output logic        mbist_running,
  output logic        mbist_done,
  output logic        mbist_failed,
  output logic [49:0] result_copy
);

  logic running_sync;
  logic start_requested;
  logic finished_sync;
  logic running_seen;
  logic running_seen_2;
  logic ended;
  logic ended_seen;
  logic end_event;
  logic run_event;
  logic run_ending;

  bit_sync u_loaded_sync (
    .clk(pclk),
    .data_in(loaded),
    .data_out(loaded_sync)
  );

  bit_sync u_running_sync (
    .clk(pclk),
    .data_in(running),
    .data_out(running_sync)
  );

  bit_sync u_finished_sync (
    .clk(pclk),
    .data_in(finished),
    .data_out(finished_sync)
  );

  // The core lowers running and raises finished on one clk edge, and their
  // synchronisers can pass the two changes one pclk cycle apart in either order.
  // The end of a run is taken once both have arrived, and the run shows as
  // running until then, so that running and done never read 1 together and
  // STATUS never reads neither between them.
  assign ended = finished_sync & !running_sync;
  assign end_event = ended & !ended_seen;
  assign run_event = running_sync & !running_seen;
  assign run_ending = (running_seen | running_seen_2) & !mbist_done;

  // The edge detectors have no reset and follow their inputs, so that a report
  // still in progress when a reset ends is not taken as a new one
  always_ff @(posedge pclk) begin
    ended_seen <= ended;
    running_seen <= running_sync;
    running_seen_2 <= running_seen;
  end

  // Result copy
  // The core changes its results only at the end of a run, at least 2,584 cycles
  // apart, so they are stable when the synchronised finish reaches this register
  always_ff @(posedge pclk) begin
    if (!crossing_rst_n)
      result_copy <= '0;
    else if (end_event)
      result_copy <= results;
  end

  // Run status
  // A start shows as running and clears the last done from the cycle it is
  // written, before the core has seen it, so that a poll cannot read a stale
  // done. The register file takes a start only while the run status reads 0, so
  // no start reaches the core before the previous run's done shows here.
  always_ff @(posedge pclk) begin
    if (!crossing_rst_n)
      start_requested <= 1'b0;
    else if (start_launch)
      start_requested <= 1'b1;
    else if (running_sync)
      start_requested <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (!crossing_rst_n)
      mbist_done <= 1'b0;
    else if (start_launch | run_event)
      mbist_done <= 1'b0;
    else if (end_event)
      mbist_done <= 1'b1;
  end

  assign mbist_running = running_sync | start_requested | run_ending;

  assign mbist_failed = |result_copy;

endmodule
