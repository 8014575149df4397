// Core side of the APB crossing and the configuration bus
//
// A toggle of the request, once synchronised, says that the payload held in the
// APB domain is stable. It is then copied into a holding register and
// acknowledged. A setting or load command leaves the holding register on the
// configuration bus as soon as no start of frame is in the top's pixel
// registers, or after it has waited four cycles for that, and an MBIST start
// goes to the controller at once. A start of frame spends three cycles in those
// registers, and input that follows the geometry has its starts of frame at
// least 4,096 cycles apart, so the wait decides only which frame a setting
// applies to, and only for input off the geometry; no pixel input can hold the
// crossing.
module top_config_sink (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        crossing_rst_n,

  input  logic        request,
  input  logic [5:0]  payload_address,
  input  logic [15:0] payload_data,
  output logic        acknowledge,

  input  logic        start_in_pipeline,

  output logic        cfg_valid,
  output logic [5:0]  cfg_addr,
  output logic [15:0] cfg_data,
  output logic        loaded,
  output logic        mbist_start
);

  import taimen_pkg::*;

  localparam logic [5:0] MBIST_START_CODE = 6'd61;

  logic        request_sync;
  logic        request_seen;
  logic        held;
  logic [5:0]  held_address;
  logic [15:0] held_data;
  logic        take;
  logic        held_is_start;
  logic        send_setting;
  logic        send_unload;
  logic        send_wanted;
  logic [2:0]  wait_cycles;
  logic        clear_to_send;

  bit_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  assign take = (request_sync != request_seen) & !held;
  assign held_is_start = held_address == MBIST_START_CODE;
  assign clear_to_send = !start_in_pipeline | (wait_cycles == 3'd4);
  assign send_setting = held & !held_is_start & clear_to_send;

  // An APB reset alone unloads the partitions at once, so that they never run
  // on settings that the register file no longer holds
  assign send_unload = !crossing_rst_n & loaded & clear_to_send;

  // Cycles that a setting or the unload has waited for a start of frame to leave
  assign send_wanted = (held & !held_is_start) | (!crossing_rst_n & loaded);

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      wait_cycles <= '0;
    else if (!send_wanted | send_setting | send_unload)
      wait_cycles <= '0;
    else
      wait_cycles <= wait_cycles + 3'd1;
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else if (take) begin
      request_seen <= request_sync;
      acknowledge <= request_sync;
    end
  end

  // Holding register
  always_ff @(posedge clk) begin
    if (!crossing_rst_n)
      held <= 1'b0;
    else if (take)
      held <= 1'b1;
    else if (send_setting | held_is_start)
      held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_address <= payload_address;
      held_data <= payload_data;
    end
  end

  // Configuration bus
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
      loaded <= 1'b0;
    end else begin
      cfg_valid <= send_setting | send_unload;
      if (send_unload | (send_setting & (held_address == CFG_LOAD_START)))
        loaded <= 1'b0;
      else if (send_setting & (held_address == CFG_LOAD_DONE))
        loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (send_unload) begin
      cfg_addr <= CFG_LOAD_START;
      cfg_data <= '0;
    end else if (send_setting) begin
      cfg_addr <= held_address;
      cfg_data <= held_data;
    end
  end

  // MBIST start
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      mbist_start <= 1'b0;
    else
      mbist_start <= held & held_is_start;
  end

endmodule
