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
  input      [11:0] entry_base,
  input      [4:0]  entry_length,
  input      [4:0]  entry_rotation,
  output reg [7:0]  issue_row,
  output reg [1:0]  issue_bank,
  output reg [3:0]  issue_quad,
  output            issue_valid_next,
  output     [3:0]  issue_quad_next,
  input             issue_accept,
  output            busy
);

  // ==========================================================================
  // Port stage
  // ==========================================================================

  wire circulant  = decoder & (mode == 2'd2);
  wire interleave = (mode == 2'd1);

  assign lookup_valid  = head_valid & circulant;
  assign lookup_entry  = head_addr[11:4];
  assign lookup_offset = head_addr[3:0];

  wire head_ready = head_valid & (!circulant | entry_ready);

  reg  generate_valid;
  reg  issue_valid;

  wire advance_issue    = !issue_valid | issue_accept;
  wire advance_generate = !generate_valid | advance_issue;

  assign head_pop = head_ready & advance_generate;

  // Field swap, low W bits move to the top
  reg [11:0] swapped;

  always @* begin
    case (width)
      4'd1:    swapped = {head_addr[0],    head_addr[11:1]};
      4'd2:    swapped = {head_addr[1:0],  head_addr[11:2]};
      4'd3:    swapped = {head_addr[2:0],  head_addr[11:3]};
      4'd4:    swapped = {head_addr[3:0],  head_addr[11:4]};
      4'd5:    swapped = {head_addr[4:0],  head_addr[11:5]};
      4'd6:    swapped = {head_addr[5:0],  head_addr[11:6]};
      4'd7:    swapped = {head_addr[6:0],  head_addr[11:7]};
      4'd8:    swapped = {head_addr[7:0],  head_addr[11:8]};
      4'd9:    swapped = {head_addr[8:0],  head_addr[11:9]};
      4'd10:   swapped = {head_addr[9:0],  head_addr[11:10]};
      4'd11:   swapped = {head_addr[10:0], head_addr[11]};
      default: swapped = head_addr;
    endcase
  end

  // Circulant entry
  wire entry_length_full = (entry_length == 5'd0) | (entry_length > 5'd16);

  // Sequential and interleaved addresses are complete after this stage
  wire [11:0] port_linear  = base + (interleave ? swapped : head_addr);
  wire [11:0] port_address = circulant ? {7'd0, entry_rotation} : port_linear;

  // ==========================================================================
  // Generate stage
  // ==========================================================================

  reg        generate_circulant;
  reg [11:0] generate_address;
  reg [11:0] generate_entry_base;
  reg [4:0]  generate_length;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      generate_valid <= 1'b0;
    else if (advance_generate)
      generate_valid <= head_ready;
  end

  always @(posedge clk_core) begin
    if (advance_generate) begin
      generate_circulant  <= circulant;
      generate_address    <= port_address;
      generate_entry_base <= entry_base;
      generate_length     <= entry_length_full ? 5'd16 : entry_length;
    end
  end

  // Rotation modulo the circulant length, one constant table per length. A
  // circulant request carries its rotation sum in the low address bits.
  wire [4:0]      rotation_sum = generate_address[4:0];
  wire [16*5-1:0] wrapped_by_length;

  genvar length;
  generate
    for (length = 1; length <= 16; length = length + 1) begin : gen_length
      localparam [4:0]      DIVISOR    = length;
      localparam [32*5-1:0] REMAINDERS = remainder_table(DIVISOR);

      assign wrapped_by_length[5*(length-1) +: 5] = REMAINDERS[5*rotation_sum +: 5] & {5{generate_length == DIVISOR}};
    end
  endgenerate

  reg [4:0] rotation_wrapped;
  integer   index;

  always @* begin
    rotation_wrapped = 5'd0;
    for (index = 0; index < 16; index = index + 1)
      rotation_wrapped = rotation_wrapped | wrapped_by_length[5*index +: 5];
  end

  // The wrapped offset is below 16 and its carry only selects the incremented row
  wire [4:0]  low_sum       = {1'b0, generate_entry_base[3:0]} + rotation_wrapped;
  wire [7:0]  row_increment = generate_entry_base[11:4] + 8'd1;
  wire [7:0]  circulant_row = low_sum[4] ? row_increment : generate_entry_base[11:4];
  wire [11:0] address       = generate_circulant ? {circulant_row, low_sum[3:0]} : generate_address;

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

  always @(posedge clk_core) begin
    issue_quad <= issue_quad_next;
    if (advance_issue) begin
      issue_row  <= address[11:4];
      issue_bank <= hash_bank;
    end
  end

  assign busy = generate_valid | issue_valid;

  // ==========================================================================
  // Remainder table
  // ==========================================================================

  function [32*5-1:0] remainder_table;
    input [4:0] divisor;
    integer     value;
    reg   [4:0] remainder;
    begin
      remainder_table = {32*5{1'b0}};
      remainder       = 5'd0;
      for (value = 0; value < 32; value = value + 1) begin
        remainder_table[5*value +: 5] = remainder;
        remainder                     = (remainder + 5'd1 == divisor) ? 5'd0 : remainder + 5'd1;
      end
    end
  endfunction

endmodule
