// APB register file
//
// The address is decoded in the setup phase and the response is registered, so
// that the ready, error and read data leave the block straight from flip-flops.
// An access to a pclk register completes in the first access cycle. A write that
// must cross to the core waits with ready low until the crossing is free, and
// is granted the crossing one cycle before it completes.
module top_apb_regs (
  input  logic             pclk,
  input  logic             apb_rst_n,

  input  logic             apb_sel,
  input  logic             apb_enable,
  input  logic             apb_write,
  input  logic [11:0]      apb_addr,
  input  logic [31:0]      apb_wdata,
  output logic [31:0]      apb_rdata,
  output logic             apb_ready,
  output logic             apb_slverr,

  input  logic             core_ready,
  input  logic             loaded,
  input  logic             mbist_running,
  input  logic             mbist_done,
  input  logic             mbist_failed,
  input  logic [49:0]      mbist_results,

  input  logic             crossing_free,
  output logic             write_launch,
  output logic             write_granted,
  output logic             start_launch,
  output logic [5:0]       write_address,
  output logic [15:0]      write_data,
  output logic [14*16-1:0] setting_values
);

  import taimen_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h5452_4C01;
  localparam logic [5:0] MBIST_START_CODE = 6'd61;

  // Setting widths and defaults
  function automatic int setting_width(input int a);
    case (a)
      0: return 6;
      1: return 8;
      2: return 11;
      3: return 10;
      4: return 11;
      5: return 11;
      6: return 6;
      7: return 6;
      8: return 3;
      9: return 6;
      10: return 6;
      default: return 8;
    endcase
  endfunction

  function automatic int setting_default(input int a);
    case (a)
      0: return 60;
      1: return 135;
      2: return 64;
      3: return 16;
      4: return 896;
      5: return 768;
      6: return 2;
      7: return 4;
      8: return 2;
      9: return 30;
      10: return 4;
      11: return 1;
      12: return 160;
      default: return 1;
    endcase
  endfunction

  // Address decode
  logic [9:0] word;
  logic [3:0] index;
  logic       is_id;
  logic       is_status;
  logic       is_control;
  logic       is_result_low;
  logic       is_result_high;
  logic       is_setting;
  logic       mapped;
  logic       core_backed;
  logic       needs_crossing;

  assign word = apb_addr[11:2];
  assign index = word[3:0];
  assign is_id = word == 10'h000;
  assign is_status = word == 10'h001;
  assign is_control = word == 10'h002;
  assign is_result_low = word == 10'h004;
  assign is_result_high = word == 10'h005;
  assign is_setting = (word[9:4] == 6'h04) & (index < 4'(CFG_SETTINGS));
  assign mapped = is_id | is_status | is_control | is_result_low | is_result_high | is_setting;
  assign core_backed = is_control | is_result_low | is_result_high | (is_setting & apb_write);
  // An MBIST start written while STATUS reads running is ignored: it completes at
  // once and never reaches the core
  assign needs_crossing = apb_write & (is_setting | (is_control & apb_wdata[0] & !mbist_running));

  // Write value, cut to the setting's width and clamped for the geometry
  logic [15:0] setting_mask;
  logic [15:0] setting_read;
  logic [15:0] masked;
  logic [15:0] setting_write;

  always_comb begin
    setting_mask = '0;
    setting_read = '0;
    for (int a = 0; a < CFG_SETTINGS; a++) begin
      if (index == 4'(a)) begin
        setting_mask = 16'((32'd1 << setting_width(a)) - 32'd1);
        setting_read = setting_values[a * 16 +: 16];
      end
    end
  end

  always_comb begin
    masked = apb_wdata[15:0] & setting_mask;
    setting_write = masked;
    if (index == 4'(CFG_CELL_COLUMNS)) begin
      if (masked < 16'd2)
        setting_write = 16'd2;
      else if (masked > 16'(MAX_CELL_COLUMNS))
        setting_write = 16'(MAX_CELL_COLUMNS);
    end else if (index == 4'(CFG_CELL_ROWS)) begin
      if (masked < 16'd2)
        setting_write = 16'd2;
      else if (masked > 16'(MAX_CELL_ROWS))
        setting_write = 16'(MAX_CELL_ROWS);
    end
  end

  // Read value
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_id)
      read_value = ID_VALUE;
    else if (is_status)
      read_value = {27'd0, mbist_failed, mbist_done, mbist_running, loaded, core_ready};
    else if (is_result_low)
      read_value = mbist_results[31:0];
    else if (is_result_high)
      read_value = {14'd0, mbist_results[49:32]};
    else if (is_setting)
      read_value = {16'd0, setting_read};
  end

  // Response
  // An access seen first in its access phase, as happens when the domain leaves
  // reset during it, is decoded there and completes one cycle later.
  logic complete;

  assign complete = apb_ready & apb_sel & apb_enable;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
      write_granted <= 1'b0;
    end else if (apb_ready) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
      write_granted <= 1'b0;
    end else if (apb_sel) begin
      if (!mapped | (core_backed & !core_ready)) begin
        apb_ready <= 1'b1;
        apb_slverr <= 1'b1;
      end else if (!needs_crossing | crossing_free) begin
        apb_ready <= 1'b1;
        write_granted <= needs_crossing;
        if (!apb_write)
          apb_rdata <= read_value;
      end
    end
  end

  // Launch to the crossing
  assign write_launch = complete & write_granted;
  assign start_launch = write_launch & !is_setting;
  assign write_address = is_setting ? {2'b00, index} : MBIST_START_CODE;
  assign write_data = is_setting ? setting_write : 16'd0;

  // Settings
  for (genvar a = 0; a < CFG_SETTINGS; a++) begin : g_setting
    localparam int WIDTH = setting_width(a);

    logic [WIDTH-1:0] value;

    always_ff @(posedge pclk) begin
      if (!apb_rst_n)
        value <= WIDTH'(setting_default(a));
      else if (write_launch & is_setting & (index == 4'(a)))
        value <= setting_write[WIDTH-1:0];
    end

    assign setting_values[a * 16 +: 16] = 16'(value);
  end

endmodule
