// ----------------------------------------------------------------------------
// hub_credit.v : queue credits of one requester in four quads
// ----------------------------------------------------------------------------

`include "xbar_defs.vh"

module hub_credit #(
  parameter QUEUE_DEPTH = `XBAR_QUEUE_DEPTH
) (
  input            clk_core,
  input            rst_core_n,
  input      [3:0] take,
  input      [3:0] credit,
  output     [3:0] available_next,
  output           home
);

  localparam [2:0] FULL = QUEUE_DEPTH;

  wire [3:0] quad_home;

  genvar quad;
  generate
    for (quad = 0; quad < 4; quad = quad + 1) begin : gen_quad
      reg [2:0] count;
      reg [2:0] count_next;

      always @* begin
        case ({take[quad], credit[quad]})
          2'b10:   count_next = count - 3'd1;
          2'b01:   count_next = count + 3'd1;
          default: count_next = count;
        endcase
      end

      // The quad pop flop feeds the counter directly to keep the credit loop at four cycles
      always @(posedge clk_core) begin
        if (!rst_core_n)
          count <= FULL;
        else
          count <= count_next;
      end

      assign available_next[quad] = (count_next != 3'd0);
      assign quad_home[quad]      = (count == FULL);
    end
  endgenerate

  assign home = &quad_home;

endmodule
