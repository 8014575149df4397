// MBIST collar for a single-port macro: input muxes, compare on read data, sticky fail bit
module mbist_collar_1rw #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 128,
  parameter int DEPTH = 256
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mbist_active,
  input  logic [15:0]          mbist_cmd,
  output logic                 mbist_fail,

  input  logic                 func_ce,
  input  logic                 func_we,
  input  logic [ADDR_BITS-1:0] func_addr,
  input  logic [DATA_BITS-1:0] func_wdata,

  output logic                 ram_ce,
  output logic                 ram_we,
  output logic [ADDR_BITS-1:0] ram_addr,
  output logic [DATA_BITS-1:0] ram_wdata,
  input  logic [DATA_BITS-1:0] ram_rdata
);

  logic        select;
  logic [10:0] command;
  logic        read_pending;
  logic        expected;

  // Select and command registers, kept apart in every collar so that each macro has its own
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 1'b0;
      command <= '0;
    end else begin
      select <= mbist_active;
      command <= mbist_cmd[10:0];
    end
  end

  logic in_range;
  logic bist_ce;
  logic bist_we;

  assign in_range = 32'(command[7:0]) < DEPTH;
  assign bist_ce = (command[8] | command[9]) & in_range;
  assign bist_we = command[9] & in_range;

  // One mux level on each functional input
  assign ram_ce = select ? bist_ce : func_ce;
  assign ram_we = select ? bist_we : func_we;
  assign ram_addr = select ? command[ADDR_BITS-1:0] : func_addr;
  assign ram_wdata = select ? {DATA_BITS{command[10]}} : func_wdata;

  // Compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      expected <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      read_pending <= select & command[8] & in_range;
      expected <= command[10];
      if (mbist_active & !select)
        mbist_fail <= 1'b0;
      else if (read_pending && ram_rdata != {DATA_BITS{expected}})
        mbist_fail <= 1'b1;
    end
  end

  // Idle windows: no macro operation in the 8 cycles after the select changes or before it falls.
  // Icarus, used for the four-state reset run, does not parse these assertions.
  logic ram_operation;

  assign ram_operation = ram_ce;

`ifdef VERILATOR
  // Checked only after nine cycles out of reset, so that a random start state never fires them.
  // Shift registers of the last cycles stand in for $past, which took a third of the testbench's time.
  // They start at zero, as $past does, since gate simulation fills the others with ones.
  logic [8:0] reset_history = '0;
  logic [7:0] select_history = '0;
  logic [7:0] operation_history = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[7:0], rst_n};
    select_history <= {select_history[6:0], select};
    operation_history <= {operation_history[6:0], ram_operation};
    if (rst_n && &reset_history) begin
      assert (!(select_history != {8{select}} && ram_operation));
      assert (!(select_history[0] && !select && |operation_history));
    end
  end
`endif

endmodule
