// Behavioural model of fakeregfile_32x46 with one injectable read bit error
module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  output logic [45:0] rdata_out
);

  logic [45:0] mem [0:31];
  logic [45:0] error_mask = '0;
  int checked_serial = -1;

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always_ff @(posedge rclk) begin
    // The name test is costly, so it runs once for each fault that is set
    if (macro_fault_pkg::fault_serial != checked_serial) begin
      checked_serial = macro_fault_pkg::fault_serial;
      error_mask = '0;
      if (macro_fault_pkg::is_faulty($sformatf("%m")))
        error_mask[macro_fault_pkg::fault_bit % $bits(error_mask)] = 1'b1;
    end
    if (ren_in)
      rdata_out <= mem[raddr_in] ^ error_mask;
  end

endmodule
