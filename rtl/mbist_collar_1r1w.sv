// MBIST collar for a two-port register file: input muxes, compare on read data, sticky fail bit
module mbist_collar_1r1w #(
  parameter int ADDR_BITS = 5,
  parameter int DATA_BITS = 46,
  parameter int DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mbist_active,
  input  logic [15:0]          mbist_cmd,
  output logic                 mbist_fail,

  input  logic                 func_ren,
  input  logic [ADDR_BITS-1:0] func_raddr,
  input  logic                 func_wen,
  input  logic [ADDR_BITS-1:0] func_waddr,
  input  logic [DATA_BITS-1:0] func_wdata,

  output logic                 ram_ren,
  output logic [ADDR_BITS-1:0] ram_raddr,
  output logic                 ram_wen,
  output logic [ADDR_BITS-1:0] ram_waddr,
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

  assign in_range = 32'(command[7:0]) < DEPTH;

  // One mux level on each functional input
  assign ram_ren = select ? (command[8] & in_range) : func_ren;
  assign ram_raddr = select ? command[ADDR_BITS-1:0] : func_raddr;
  assign ram_wen = select ? (command[9] & in_range) : func_wen;
  assign ram_waddr = select ? command[ADDR_BITS-1:0] : func_waddr;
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

  assign ram_operation = ram_ren | ram_wen;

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
