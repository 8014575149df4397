// Behavioural model of fakeram7_64x256 with one injectable read bit error
module fakeram7_64x256 (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [5:0] addr_in,
  input logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:63];
  logic [255:0] error_mask = '0;
  int checked_serial = -1;

  always_ff @(posedge clk) begin
    // The name test is costly, so it runs once for each fault that is set
    if (macro_fault_pkg::fault_serial != checked_serial) begin
      checked_serial = macro_fault_pkg::fault_serial;
      error_mask = '0;
      if (macro_fault_pkg::is_faulty($sformatf("%m")))
        error_mask[macro_fault_pkg::fault_bit % $bits(error_mask)] = 1'b1;
    end
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in] ^ error_mask;
    end
  end

endmodule
