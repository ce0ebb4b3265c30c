// ----------------------------------------------------------------------------
// hub_table_port.v : register access to the two schedule tables
// ----------------------------------------------------------------------------

module hub_table_port (
  input             clk_core,
  input             rst_core_n,
  input             tbl_req,
  input             tbl_we,
  input             tbl_sel,
  input      [7:0]  tbl_index,
  input      [31:0] tbl_wdata,
  output reg        tbl_ack,
  output reg [31:0] tbl_rdata,
  output     [1:0]  access_valid,
  output reg        access_write,
  output reg [7:0]  access_index,
  output reg [31:0] access_word,
  input      [31:0] read_word0,
  input      [31:0] read_word1
);

  reg access_pending;
  reg access_select;
  reg reply_pending;
  reg reply_select;

  // Request capture, select and index travel with the access
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      access_pending <= 1'b0;
      reply_pending  <= 1'b0;
      tbl_ack        <= 1'b0;
    end else begin
      access_pending <= tbl_req;
      reply_pending  <= access_pending;
      tbl_ack        <= reply_pending;
    end
  end

  always @(posedge clk_core) begin
    if (tbl_req) begin
      access_write  <= tbl_we;
      access_select <= tbl_sel;
      access_index  <= tbl_index;
      access_word   <= tbl_wdata;
    end
    if (access_pending)
      reply_select <= access_select;
    if (reply_pending)
      tbl_rdata <= reply_select ? read_word1 : read_word0;
  end

  assign access_valid[0] = access_pending & !access_select;
  assign access_valid[1] = access_pending & access_select;

endmodule
