// ----------------------------------------------------------------------------
// hub_write_port.v : write port register with skid entry
// ----------------------------------------------------------------------------

module hub_write_port (
  input             clk_core,
  input             rst_core_n,
  input             port_hold,
  input             valid,
  output reg        ready,
  input      [11:0] addr,
  input      [63:0] data,
  output            head_valid,
  output     [11:0] head_addr,
  input             head_pop,
  input             generate_load,
  input             issue_load,
  output     [63:0] issue_data_inverted
);

  reg [1:0]  count;
  reg [1:0]  count_next;
  reg [11:0] head_addr_inverted;
  reg [11:0] skid_addr_inverted;
  reg [63:0] head_data_inverted;
  reg [63:0] skid_data_inverted;
  reg [63:0] generate_data_inverted;
  reg [63:0] issue_data;

  wire accept = valid & ready;

  // Occupancy
  always @* begin
    case ({accept, head_pop})
      2'b10:   count_next = count + 2'd1;
      2'b01:   count_next = count - 2'd1;
      default: count_next = count;
    endcase
  end

  // Registered ready, one push ahead
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      count <= 2'd0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      ready <= !port_hold & (count_next != 2'd2);
    end
  end

  // Every stage but the last holds its value inverted. The library flop has
  // only an inverted output, so no stage then needs an inverter.

  // Head register
  wire head_load = (count == 2'd0) | head_pop;

  always @(posedge clk_core) begin
    if (head_load) begin
      head_addr_inverted <= (count == 2'd2) ? skid_addr_inverted : ~addr;
      head_data_inverted <= (count == 2'd2) ? skid_data_inverted : ~data;
    end
  end

  // The skid captures the port in every ready cycle. The late valid input then
  // reaches the count alone.
  always @(posedge clk_core) begin
    if (ready) begin
      skid_addr_inverted <= ~addr;
      skid_data_inverted <= ~data;
    end
  end

  // Data follows its address through the generate and issue stages
  always @(posedge clk_core) begin
    if (generate_load)
      generate_data_inverted <= head_data_inverted;
    if (issue_load)
      issue_data <= ~generate_data_inverted;
  end

  assign head_valid = (count != 2'd0);
  assign head_addr  = ~head_addr_inverted;

  // Data leaves inverted for the link registers
  assign issue_data_inverted = ~issue_data;

endmodule
