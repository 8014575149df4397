// Behavioural model of fakeram_256x128 with one injectable read bit error
module fakeram_256x128 (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [7:0] addr_in,
  input logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];
  logic [127:0] error_mask = '0;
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
