// ----------------------------------------------------------------------------
// sync_reset.v : reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------------

module sync_reset (
    input  wire clk,
    input  wire reset_in_n,
    output reg  reset_out_n
);

    reg first_stage;

    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            first_stage <= 1'b0;
            reset_out_n <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            reset_out_n <= first_stage;
        end
    end

endmodule
