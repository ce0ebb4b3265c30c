// ----------------------------------------------------------------------------
// grant_monitor.sv : prints one quad's input requests and bank grants
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module grant_monitor #(
  parameter int QUAD = 0
) (
  input logic         clk_core,
  input logic         rst_core_n,
  input logic [12:0]  req_valid,
  input logic [25:0]  req_bank,
  input logic [103:0] req_row,
  input logic [3:0]   grant_valid,
  input logic [15:0]  grant_req
);

  int cycle  = 0;
  bit active = 0;
  bit ended  = 0;

  // Values seen at an edge belong to the cycle that this edge ends. Counting
  // starts with the cycle after the first edge at which the reset is high.
  always @(posedge clk_core) begin
    if (active && !ended) begin
      if (!rst_core_n) begin
        // the reference model has no reset, so a later reset ends the trace
        $display("QEND %0d %0d", QUAD, cycle - 1);
        ended = 1;
      end else begin
        for (int r = 0; r < 13; r++)
          if (req_valid[r])
            $display("QIN %0d %0d %0d %0d %0d", QUAD, cycle, r, (req_bank >> (2 * r)) & 3, (req_row >> (8 * r)) & 255);
        for (int b = 0; b < 4; b++)
          if (grant_valid[b])
            $display("QGNT %0d %0d %0d %0d", QUAD, cycle, b, (grant_req >> (4 * b)) & 15);
        cycle++;
      end
    end else if (!active && rst_core_n === 1'b1) begin
      active = 1;
      cycle  = 0;
    end
  end

  final
    if (active && !ended)
      $display("QEND %0d %0d", QUAD, cycle - 1);

endmodule
