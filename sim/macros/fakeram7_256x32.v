// ----------------------------------------------------------------------------
// fakeram7_256x32.v : behavioural model, 256x32 single-port SRAM
// ----------------------------------------------------------------------------

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];

  // Read returns the old word on a write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
