// ----------------------------------------------------------------------------
// sync_2ff.v : two-flop synchronizer for one level signal
// ----------------------------------------------------------------------------

module sync_2ff (
    input  wire clk,
    input  wire data_in,
    output reg  data_out
);

    reg first_stage;

    // No reset, so no logic sits ahead of the first stage. Every use is a
    // level handshake that is flushed within the minimum reset length.
    always @(posedge clk) begin
        first_stage <= data_in;
        data_out <= first_stage;
    end

endmodule
