// Simulation model of the fakeram_256x64 macro for the testbench.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // An unknown enable, write enable or address may write anywhere, so the
  // whole array is lost. A write returns the old word, as the macro does.
  always_ff @(posedge clk)
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int row = 0; row < 256; row++)
        mem[row] <= 'x;
      rd_out <= 'x;
    end
    else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else
      rd_out <= 'x;

endmodule
