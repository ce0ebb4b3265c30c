// ----------------------------------------------------------------------------
// hub_circulant.v : circulant address step of a decoder stream
// ----------------------------------------------------------------------------

module hub_circulant (
  input             clk_core,
  input             load,
  input      [11:0] entry_base,
  input      [4:0]  entry_length,
  input      [4:0]  rotation_sum,
  output     [11:0] address
);

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  wire entry_length_full = (entry_length == 5'd0) | (entry_length > 5'd16);

  reg [11:0] held_base;
  reg [4:0]  held_length;

  always @(posedge clk_core) begin
    if (load) begin
      held_base   <= entry_base;
      held_length <= entry_length_full ? 5'd16 : entry_length;
    end
  end

  // ==========================================================================
  // Rotation modulo length
  // ==========================================================================

  // One constant table per length
  wire [16*5-1:0] wrapped_by_length;

  genvar length;
  generate
    for (length = 1; length <= 16; length = length + 1) begin : gen_length
      localparam [4:0]      DIVISOR    = length;
      localparam [32*5-1:0] REMAINDERS = remainder_table(DIVISOR);

      assign wrapped_by_length[5*(length-1) +: 5] = REMAINDERS[5*rotation_sum +: 5] & {5{held_length == DIVISOR}};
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
  wire [4:0] low_sum       = {1'b0, held_base[3:0]} + rotation_wrapped;
  wire [7:0] row_increment = held_base[11:4] + 8'd1;
  wire [7:0] row           = low_sum[4] ? row_increment : held_base[11:4];

  assign address = {row, low_sum[3:0]};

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
