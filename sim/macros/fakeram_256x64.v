// ----------------------------------------------------------------------------
// fakeram_256x64.v : behavioural model, 256x64 single-port SRAM
// ----------------------------------------------------------------------------

module fakeram_256x64 (
    input  wire        clk,
    output reg  [63:0] rd_out,
    input  wire        we_in,
    input  wire        ce_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in
);

    reg [63:0] mem [0:255];

    // Read returns the old word on a write
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end
    end

endmodule
