// ----------------------------------------------------------------------------
// fakeregfile_64x64.v : behavioural model, 64x64 1R1W register file
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [5:0]  waddr_in,
  input             wen_in,
  input             wclk,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // Write port, bit mask
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read port, output holds when idle
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
