// ----------------------------------------------------------------------------
// icg_model.v : behavioural model of the kit clock-gate cell
// ----------------------------------------------------------------------------

// The Liberty reader drops integrated clock gates, so the cell model script
// copies this module once for every ICG cell of the libraries, renamed.
module ICG_MODEL (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // Latch open while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
