// ----------------------------------------------------------------------------
// hub_read_port.v : read request port register with skid entry
// ----------------------------------------------------------------------------

module hub_read_port (
  input             clk_core,
  input             rst_core_n,
  input             port_hold,
  input             req_valid,
  output reg        req_ready,
  input      [11:0] req_addr,
  output            head_valid,
  output     [11:0] head_addr,
  input             head_pop
);

  reg [1:0]  count;
  reg [1:0]  count_next;
  reg [11:0] head_addr_inverted;
  reg [11:0] skid_addr_inverted;

  wire accept = req_valid & req_ready;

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
      count     <= 2'd0;
      req_ready <= 1'b0;
    end else begin
      count     <= count_next;
      req_ready <= !port_hold & (count_next != 2'd2);
    end
  end

  // Both address registers hold their value inverted. The library flop has
  // only an inverted output, so neither then needs an inverter.

  // Head register
  wire head_load = (count == 2'd0) | head_pop;

  always @(posedge clk_core) begin
    if (head_load)
      head_addr_inverted <= (count == 2'd2) ? skid_addr_inverted : ~req_addr;
  end

  // The skid captures the port in every ready cycle. The late valid input then
  // reaches the count alone.
  always @(posedge clk_core) begin
    if (req_ready)
      skid_addr_inverted <= ~req_addr;
  end

  assign head_valid = (count != 2'd0);
  assign head_addr  = ~head_addr_inverted;

endmodule
