// ----------------------------------------------------------------------------
// quad_return.v : return lane registers at the west edge
// ----------------------------------------------------------------------------

`include "xbar_defs.vh"

module quad_return #(
    parameter TAG_WIDTH = `XBAR_TAG_WIDTH
) (
    input  wire                   clk_core,
    input  wire                   rst_core_n,

    input  wire [4*8-1:0]         capture_lane,
    input  wire [4*TAG_WIDTH-1:0] capture_tag,
    input  wire [4*64-1:0]        capture_data,

    output reg  [7:0]             rtn_valid,
    output reg  [8*TAG_WIDTH-1:0] rtn_tag,
    output reg  [8*64-1:0]        rtn_data
);

    // One bank at most reaches a lane in a cycle, because a queue pops once
    reg [7:0]             lane_valid;
    reg [8*TAG_WIDTH-1:0] lane_tag;
    reg [8*64-1:0]        lane_data;
    integer               lane;
    integer               bank;

    always @* begin
        lane_valid = 8'd0;
        lane_tag   = {8*TAG_WIDTH{1'b0}};
        lane_data  = {8*64{1'b0}};
        for (lane = 0; lane < 8; lane = lane + 1) begin
            for (bank = 0; bank < 4; bank = bank + 1) begin
                lane_valid[lane]                      = lane_valid[lane] | capture_lane[8*bank+lane];
                lane_tag[TAG_WIDTH*lane +: TAG_WIDTH] = lane_tag[TAG_WIDTH*lane +: TAG_WIDTH] | ({TAG_WIDTH{capture_lane[8*bank+lane]}} & capture_tag[TAG_WIDTH*bank +: TAG_WIDTH]);
                lane_data[64*lane +: 64]              = lane_data[64*lane +: 64] | ({64{capture_lane[8*bank+lane]}} & capture_data[64*bank +: 64]);
            end
        end
    end

    // Lane registers
    always @(posedge clk_core) begin
        if (!rst_core_n)
            rtn_valid <= 8'd0;
        else
            rtn_valid <= lane_valid;
    end

    always @(posedge clk_core) begin
        rtn_tag  <= lane_tag;
        rtn_data <= lane_data;
    end

endmodule
