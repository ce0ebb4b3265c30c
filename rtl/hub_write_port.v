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
  output     [63:0] issue_data,
  input             issue_accept
);

  reg [1:0]  count;
  reg [1:0]  count_next;
  reg [11:0] head_entry_addr;
  reg [11:0] skid_addr;
  reg [1:0]  write_pointer;
  reg [1:0]  issue_pointer;
  reg [63:0] entry0_data;
  reg [63:0] entry1_data;
  reg [63:0] entry2_data;
  reg [63:0] entry3_data;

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
      count         <= 2'd0;
      ready         <= 1'b0;
      write_pointer <= 2'd0;
      issue_pointer <= 2'd0;
    end else begin
      count         <= count_next;
      ready         <= !port_hold & (count_next != 2'd2);
      if (accept)
        write_pointer <= write_pointer + 2'd1;
      if (issue_accept)
        issue_pointer <= issue_pointer + 2'd1;
    end
  end

  // Head address register
  wire head_load = (count == 2'd0) | head_pop;

  always @(posedge clk_core) begin
    if (head_load)
      head_entry_addr <= (count == 2'd2) ? skid_addr : addr;
  end

  // Free entries capture the port in every ready cycle, and the late valid input
  // only moves the pointers. Ready high means at most three of the four data
  // entries are in use.
  always @(posedge clk_core) begin
    if (ready)
      skid_addr <= addr;
    if (ready & (write_pointer == 2'd0))
      entry0_data <= data;
    if (ready & (write_pointer == 2'd1))
      entry1_data <= data;
    if (ready & (write_pointer == 2'd2))
      entry2_data <= data;
    if (ready & (write_pointer == 2'd3))
      entry3_data <= data;
  end

  reg [63:0] issue_entry_data;

  always @* begin
    case (issue_pointer)
      2'd1:    issue_entry_data = entry1_data;
      2'd2:    issue_entry_data = entry2_data;
      2'd3:    issue_entry_data = entry3_data;
      default: issue_entry_data = entry0_data;
    endcase
  end

  assign head_valid = (count != 2'd0);
  assign head_addr  = head_entry_addr;
  assign issue_data = issue_entry_data;

endmodule
