// ----------------------------------------------------------------------------
// hub_reorder.v : reorder buffer and response register of one read stream
// ----------------------------------------------------------------------------

`include "xbar_defs.vh"

module hub_reorder #(
  parameter READ_CREDITS = `XBAR_READ_CREDITS,
  parameter TAG_WIDTH    = `XBAR_TAG_WIDTH
) (
  input                      clk_core,
  input                      rst_core_n,
  input                      drain_valid,
  input      [TAG_WIDTH-1:0] drain_tag,
  input      [63:0]          drain_data,
  input                      tag_take,
  output reg [TAG_WIDTH-1:0] tag_next,
  output                     tag_available_next,
  output reg                 rsp_valid,
  input                      rsp_ready,
  output     [63:0]          rsp_data,
  output                     busy
);

  localparam [TAG_WIDTH:0] TAG_LIMIT = READ_CREDITS;

  reg  [READ_CREDITS-1:0] filled;
  reg  [TAG_WIDTH-1:0]    read_tag;
  reg  [TAG_WIDTH:0]      outstanding;
  reg                     buffered;
  reg  [63:0]             rsp_data_inverted;
  wire [63:0]             read_data;

  // ==========================================================================
  // Release in request order
  // ==========================================================================

  wire load_response = buffered & (!rsp_valid | rsp_ready);
  wire read_enable   = filled[read_tag] & (!buffered | load_response);

  regfile_64x64 u_buffer (
    .clk           (clk_core),
    .write_enable  (drain_valid),
    .write_address ({{(6-TAG_WIDTH){1'b0}}, drain_tag}),
    .write_data    (drain_data),
    .read_enable   (read_enable),
    .read_address  ({{(6-TAG_WIDTH){1'b0}}, read_tag}),
    .read_data     (read_data)
  );

  // The register file output holds between reads and serves as a pipeline stage
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      buffered  <= 1'b0;
      rsp_valid <= 1'b0;
      read_tag  <= {TAG_WIDTH{1'b0}};
    end else begin
      buffered  <= read_enable | (buffered & !load_response);
      rsp_valid <= load_response | (rsp_valid & !rsp_ready);
      if (read_enable)
        read_tag <= read_tag + {{(TAG_WIDTH-1){1'b0}}, 1'b1};
    end
  end

  // The response register holds its data inverted, because the library flop
  // has only an inverted output and the port then needs no inverter.
  always @(posedge clk_core) begin
    if (load_response)
      rsp_data_inverted <= ~read_data;
  end

  assign rsp_data = ~rsp_data_inverted;

  // Slot state
  genvar slot;
  generate
    for (slot = 0; slot < READ_CREDITS; slot = slot + 1) begin : gen_slot
      wire fill         = drain_valid & (drain_tag == slot);
      wire release_slot = read_enable & (read_tag == slot);

      always @(posedge clk_core) begin
        if (!rst_core_n)
          filled[slot] <= 1'b0;
        else if (fill)
          filled[slot] <= 1'b1;
        else if (release_slot)
          filled[slot] <= 1'b0;
      end
    end
  endgenerate

  // ==========================================================================
  // Tags
  // ==========================================================================

  reg [TAG_WIDTH:0] outstanding_next;

  always @* begin
    case ({tag_take, read_enable})
      2'b10:   outstanding_next = outstanding + {{TAG_WIDTH{1'b0}}, 1'b1};
      2'b01:   outstanding_next = outstanding - {{TAG_WIDTH{1'b0}}, 1'b1};
      default: outstanding_next = outstanding;
    endcase
  end

  // Slot is reusable once it has been read out
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      tag_next    <= {TAG_WIDTH{1'b0}};
      outstanding <= {(TAG_WIDTH+1){1'b0}};
    end else begin
      outstanding <= outstanding_next;
      if (tag_take)
        tag_next <= tag_next + {{(TAG_WIDTH-1){1'b0}}, 1'b1};
    end
  end

  assign tag_available_next = (outstanding_next != TAG_LIMIT);

  assign busy = (outstanding != {(TAG_WIDTH+1){1'b0}}) | buffered | rsp_valid;

endmodule
