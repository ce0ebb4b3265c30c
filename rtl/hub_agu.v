// ----------------------------------------------------------------------------
// hub_agu.v : stream address generation and bank hash
// ----------------------------------------------------------------------------

module hub_agu (
  input             clk_core,
  input             rst_core_n,
  input      [1:0]  mode,
  input      [3:0]  width,
  input      [11:0] base,
  input             decoder,
  input             head_valid,
  input      [11:0] head_addr,
  output            head_pop,
  output            lookup_valid,
  output     [7:0]  lookup_entry,
  output     [3:0]  lookup_offset,
  input             entry_ready,
  input      [4:0]  entry_rotation,
  output            generate_load,
  output     [4:0]  rotation_sum,
  input      [11:0] circulant_address,
  output     [7:0]  issue_row_inverted,
  output     [1:0]  issue_bank_inverted,
  output reg [3:0]  issue_quad,
  output            issue_valid_next,
  output     [3:0]  issue_quad_next,
  input             issue_accept,
  output            issue_load,
  output            busy
);

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // The stream configuration is registered here, beside its consumers, to cut
  // the path from the hub's south edge. It is static between register writes,
  // so the extra cycle is not seen at the ports.
  reg [1:0]  mode_held;
  reg [3:0]  rotation;
  reg [11:0] base_held;

  always @(posedge clk_core) begin
    mode_held <= mode;
    rotation  <= ((mode == 2'd1) && (width < 4'd12)) ? width : 4'd0;
    base_held <= base;
  end

  // ==========================================================================
  // Port stage
  // ==========================================================================

  wire circulant = decoder & (mode_held == 2'd2);

  assign lookup_valid  = head_valid & circulant;
  assign lookup_entry  = head_addr[11:4];
  assign lookup_offset = head_addr[3:0];

  wire head_ready = head_valid & (!circulant | entry_ready);

  reg  generate_valid;
  reg  issue_valid;

  wire advance_issue    = !issue_valid | issue_accept;
  wire advance_generate = !generate_valid | advance_issue;

  assign head_pop = head_ready & advance_generate;

  // Field swap, the low W bits move to the top. This is a right rotation by W,
  // which is zero unless the stream interleaves.
  wire [11:0] rotated1 = rotation[0] ? {head_addr[0],   head_addr[11:1]} : head_addr;
  wire [11:0] rotated2 = rotation[1] ? {rotated1[1:0],  rotated1[11:2]}  : rotated1;
  wire [11:0] rotated4 = rotation[2] ? {rotated2[3:0],  rotated2[11:4]}  : rotated2;
  wire [11:0] swapped  = rotation[3] ? {rotated4[7:0],  rotated4[11:8]}  : rotated4;

  // Sequential and interleaved addresses are complete after this stage
  wire [11:0] port_linear  = base_held + swapped;
  wire [11:0] port_address = circulant ? {7'd0, entry_rotation} : port_linear;

  // ==========================================================================
  // Generate stage
  // ==========================================================================

  reg        generate_circulant;
  reg [11:0] generate_address;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      generate_valid <= 1'b0;
    else if (advance_generate)
      generate_valid <= head_ready;
  end

  always @(posedge clk_core) begin
    if (advance_generate) begin
      generate_circulant <= circulant;
      generate_address   <= port_address;
    end
  end

  // The decoder's circulant step and the write data follow the stage loads. A
  // circulant request carries its rotation sum in the low address bits.
  assign generate_load = advance_generate;
  assign issue_load    = advance_issue;
  assign rotation_sum  = generate_address[4:0];

  wire [11:0] address = generate_circulant ? circulant_address : generate_address;

  // Bank hash
  wire [1:0] hash_quad = address[1:0] ^ address[3:2] ^ address[5:4] ^ address[7:6] ^ address[9:8] ^ address[11:10];
  wire [1:0] hash_bank = address[3:2] ^ address[7:6] ^ address[11:10];

  // ==========================================================================
  // Issue stage register
  // ==========================================================================

  wire [3:0] hash_quad_select;

  assign hash_quad_select[0] = (hash_quad == 2'd0);
  assign hash_quad_select[1] = (hash_quad == 2'd1);
  assign hash_quad_select[2] = (hash_quad == 2'd2);
  assign hash_quad_select[3] = (hash_quad == 2'd3);

  assign issue_valid_next = advance_issue ? generate_valid : issue_valid;
  assign issue_quad_next  = advance_issue ? hash_quad_select : issue_quad;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue_valid_next;
  end

  reg [7:0] issue_row;
  reg [1:0] issue_bank;

  always @(posedge clk_core) begin
    issue_quad <= issue_quad_next;
    if (advance_issue) begin
      issue_row  <= address[11:4];
      issue_bank <= hash_bank;
    end
  end

  // Row and bank leave inverted, because the library flop has only an
  // inverted output and the four links then share the inversion.
  assign issue_row_inverted  = ~issue_row;
  assign issue_bank_inverted = ~issue_bank;

  assign busy = generate_valid | issue_valid;

endmodule
