// ----------------------------------------------------------------------------
// hub_link.v : request link register towards one quad
// ----------------------------------------------------------------------------

`include "xbar_defs.vh"

module hub_link #(
  parameter TAG_WIDTH = `XBAR_TAG_WIDTH
) (
  input                        clk_core,
  input                        rst_core_n,
  input      [12:0]            issue,
  input      [13*2-1:0]        bank,
  input      [13*8-1:0]        row,
  input      [8*TAG_WIDTH-1:0] tag,
  input      [5*64-1:0]        wdata,
  output reg [12:0]            req_valid,
  output reg [13*2-1:0]        req_bank,
  output reg [13*8-1:0]        req_row,
  output reg [8*TAG_WIDTH-1:0] req_tag,
  output reg [5*64-1:0]        req_wdata
);

  // Link register drives the quad queue write directly
  always @(posedge clk_core) begin
    if (!rst_core_n)
      req_valid <= 13'd0;
    else
      req_valid <= issue;
  end

  // Fields are copied every cycle and change only when a stream issues
  always @(posedge clk_core) begin
    req_bank  <= bank;
    req_row   <= row;
    req_tag   <= tag;
    req_wdata <= wdata;
  end

endmodule
