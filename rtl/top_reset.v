// ----------------------------------------------------------------------------
// top_reset.v : reset synchronizers and core reset distribution
// ----------------------------------------------------------------------------

module top_reset (
    input  wire clk_core,
    input  wire clk_reg,
    input  wire rst_core_n,
    input  wire rst_reg_n,
    output wire core_reset_sync_n,
    output reg  core_reset_n,
    output wire reg_reset_n,
    output wire core_reset_reg_n
);

    // Core domain
    sync_reset u_core_reset_sync (
        .clk         (clk_core),
        .reset_in_n  (rst_core_n),
        .reset_out_n (core_reset_sync_n)
    );

    // One register stage drives the reset tree of the top and partitions, so
    // the tree gets a full cycle. Its assertion is one edge late, which is why
    // the stream ready outputs are masked with the synchronizer output as well.
    always @(posedge clk_core) begin
        core_reset_n <= core_reset_sync_n;
    end

    // Register domain
    sync_reset u_reg_reset_sync (
        .clk         (clk_reg),
        .reset_in_n  (rst_reg_n),
        .reset_out_n (reg_reset_n)
    );

    // Core reset seen by the register front end
    sync_reset u_core_reset_reg_sync (
        .clk         (clk_reg),
        .reset_in_n  (rst_core_n),
        .reset_out_n (core_reset_reg_n)
    );

endmodule
