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
  input      [13*2-1:0]        bank_inverted,
  input      [13*8-1:0]        row_inverted,
  input      [8*TAG_WIDTH-1:0] tag_inverted,
  input      [5*64-1:0]        wdata_inverted,
  output reg [12:0]            req_valid,
  output     [13*2-1:0]        req_bank,
  output     [13*8-1:0]        req_row,
  output     [8*TAG_WIDTH-1:0] req_tag,
  output     [5*64-1:0]        req_wdata
);

  reg [13*2-1:0]        bank_held;
  reg [13*8-1:0]        row_held;
  reg [8*TAG_WIDTH-1:0] tag_held;
  reg [5*64-1:0]        wdata_held;

  // Link register drives the quad queue write directly
  always @(posedge clk_core) begin
    if (!rst_core_n)
      req_valid <= 13'd0;
    else
      req_valid <= issue;
  end

  // Fields are copied every cycle and change only when a stream issues. They
  // arrive and are held inverted, because the library flop has only an
  // inverted output and the output then needs no inverter.
  always @(posedge clk_core) begin
    bank_held  <= bank_inverted;
    row_held   <= row_inverted;
    tag_held   <= tag_inverted;
    wdata_held <= wdata_inverted;
  end

  assign req_bank  = ~bank_held;
  assign req_row   = ~row_held;
  assign req_tag   = ~tag_held;
  assign req_wdata = ~wdata_held;

endmodule
