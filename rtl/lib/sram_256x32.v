// ----------------------------------------------------------------------------
// sram_256x32.v : wrapper for the 256x32 single-port SRAM
// ----------------------------------------------------------------------------

module sram_256x32 (
  input         clk,
  input         enable,
  input         write_enable,
  input  [7:0]  address,
  input  [31:0] write_data,
  output [31:0] read_data
);

  fakeram7_256x32 u_mem (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
