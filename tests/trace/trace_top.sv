// ----------------------------------------------------------------------------
// trace_top.sv : grant-trace harness around a testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

`include "xbar_defs.vh"

module trace_top;

`ifdef TRACE_QUAD

  // ==========================================================================
  // Quad testbench
  // ==========================================================================
  quad_tb bench ();

  grant_monitor #(.QUAD(0)) u_monitor (
    .clk_core    (bench.dut.clk_core),
    .rst_core_n  (bench.dut.rst_core_n),
    .req_valid   (bench.dut.req_valid),
    .req_bank    (bench.dut.req_bank),
    .req_row     (bench.dut.req_row),
    .grant_valid (bench.dut.trace_grant_valid),
    .grant_req   (bench.dut.trace_grant_req)
  );

`else

  // ==========================================================================
  // Top-level testbench, one monitor per quad
  // ==========================================================================
  xbar_tb bench ();

  grant_monitor #(.QUAD(0)) u_monitor0 (
    .clk_core    (bench.dut.u_quad0.clk_core),
    .rst_core_n  (bench.dut.u_quad0.rst_core_n),
    .req_valid   (bench.dut.u_quad0.req_valid),
    .req_bank    (bench.dut.u_quad0.req_bank),
    .req_row     (bench.dut.u_quad0.req_row),
    .grant_valid (bench.dut.u_quad0.trace_grant_valid),
    .grant_req   (bench.dut.u_quad0.trace_grant_req)
  );

  grant_monitor #(.QUAD(1)) u_monitor1 (
    .clk_core    (bench.dut.u_quad1.clk_core),
    .rst_core_n  (bench.dut.u_quad1.rst_core_n),
    .req_valid   (bench.dut.u_quad1.req_valid),
    .req_bank    (bench.dut.u_quad1.req_bank),
    .req_row     (bench.dut.u_quad1.req_row),
    .grant_valid (bench.dut.u_quad1.trace_grant_valid),
    .grant_req   (bench.dut.u_quad1.trace_grant_req)
  );

  grant_monitor #(.QUAD(2)) u_monitor2 (
    .clk_core    (bench.dut.u_quad2.clk_core),
    .rst_core_n  (bench.dut.u_quad2.rst_core_n),
    .req_valid   (bench.dut.u_quad2.req_valid),
    .req_bank    (bench.dut.u_quad2.req_bank),
    .req_row     (bench.dut.u_quad2.req_row),
    .grant_valid (bench.dut.u_quad2.trace_grant_valid),
    .grant_req   (bench.dut.u_quad2.trace_grant_req)
  );

  grant_monitor #(.QUAD(3)) u_monitor3 (
    .clk_core    (bench.dut.u_quad3.clk_core),
    .rst_core_n  (bench.dut.u_quad3.rst_core_n),
    .req_valid   (bench.dut.u_quad3.req_valid),
    .req_bank    (bench.dut.u_quad3.req_bank),
    .req_row     (bench.dut.u_quad3.req_row),
    .grant_valid (bench.dut.u_quad3.trace_grant_valid),
    .grant_req   (bench.dut.u_quad3.trace_grant_req)
  );

  // ==========================================================================
  // Landing occupancy bound of the hub
  // ==========================================================================
  localparam int TAG_WIDTH = `XBAR_TAG_WIDTH;
  localparam int LANDING   = 3 * `XBAR_READ_CREDITS / 4 + 1;

  wire [8*(TAG_WIDTH+1)-1:0] landing_count = bench.dut.u_hub.landing_count;
  int                        landing_peak  = 0;
  bit                        hub_reset_seen = 0;

  // The count is judged only once the hub's own reset has acted
  always @(posedge bench.dut.u_hub.clk_core)
    if (!bench.dut.u_hub.rst_core_n)
      hub_reset_seen <= 1;

  always @(posedge bench.clk_core) begin
    int count;
    for (int lane = 0; lane < 8; lane++) begin
      if (!hub_reset_seen)
        break;
      count = (landing_count >> ((TAG_WIDTH + 1) * lane)) & ((1 << (TAG_WIDTH + 1)) - 1);
      if (count > landing_peak)
        landing_peak = count;
      if (count > LANDING) begin
        $display("BENCH FAIL landing of lane %0d holds %0d entries, more than its %0d", lane, count, LANDING);
        $finish;
      end
    end
  end

  final
    $display("LANDING peak %0d of %0d", landing_peak, LANDING);

`endif

endmodule
