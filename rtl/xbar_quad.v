// ----------------------------------------------------------------------------
// xbar_quad.v : bank quad partition
// ----------------------------------------------------------------------------

`include "xbar_defs.vh"

module xbar_quad #(
    parameter QUEUE_DEPTH = `XBAR_QUEUE_DEPTH,
    parameter TAG_WIDTH   = `XBAR_TAG_WIDTH
) (
    input  wire                   clk_core,
    input  wire                   rst_core_n,

    input  wire                   scan_en,
    input  wire [1:0]             scan_in,
    output wire [1:0]             scan_out,

    input  wire [12:0]            req_valid,
    input  wire [13*2-1:0]        req_bank,
    input  wire [13*8-1:0]        req_row,
    input  wire [8*TAG_WIDTH-1:0] req_tag,
    input  wire [5*64-1:0]        req_wdata,

    output wire [12:0]            credit,
    output wire [7:0]             rtn_valid,
    output wire [8*TAG_WIDTH-1:0] rtn_tag,
    output wire [8*64-1:0]        rtn_data
);

    // Scan chains are stitched after synthesis
    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // Requester queues
    // ------------------------------------------------------------------------

    wire [12:0]               head_valid;
    wire [12:0]               second_valid;
    wire [13*4-1:0]           head_bank;
    wire [13*QUEUE_DEPTH-1:0] read_slot;
    wire [13*QUEUE_DEPTH-1:0] write_slot;
    wire [12:0]               pop;

    wire [13*8-1:0]           popped_row;
    wire [8*TAG_WIDTH-1:0]    popped_tag;
    wire [5*64-1:0]           popped_data;

    genvar r;
    generate
        for (r = 0; r < 13; r = r + 1) begin : gen_queue
            localparam WRITER        = (r % 3 == 2) || (r == 12);
            localparam PAYLOAD_WIDTH = WRITER ? 8 + 64 : 8 + TAG_WIDTH;

            wire [PAYLOAD_WIDTH-1:0] push_payload;
            wire [PAYLOAD_WIDTH-1:0] popped_payload;

            // Writer w = r / 3 carries data, read lane 2 * (r / 3) + r % 3 a tag
            if (WRITER) begin : gen_write
                assign push_payload                = {req_row[8*r +: 8], req_wdata[64*(r/3) +: 64]};
                assign popped_data[64*(r/3) +: 64] = popped_payload[63:0];
            end else begin : gen_read
                assign push_payload                                     = {req_row[8*r +: 8], req_tag[TAG_WIDTH*(2*(r/3)+r%3) +: TAG_WIDTH]};
                assign popped_tag[TAG_WIDTH*(2*(r/3)+r%3) +: TAG_WIDTH] = popped_payload[TAG_WIDTH-1:0];
            end

            assign popped_row[8*r +: 8] = popped_payload[PAYLOAD_WIDTH-1 -: 8];

            quad_queue #(
                .QUEUE_DEPTH   (QUEUE_DEPTH),
                .PAYLOAD_WIDTH (PAYLOAD_WIDTH)
            ) u_queue (
                .clk_core       (clk_core),
                .rst_core_n     (rst_core_n),
                .push           (req_valid[r]),
                .push_bank      (req_bank[2*r +: 2]),
                .push_payload   (push_payload),
                .pop            (pop[r]),
                .head_valid     (head_valid[r]),
                .second_valid   (second_valid[r]),
                .head_bank      (head_bank[4*r +: 4]),
                .read_slot      (read_slot[QUEUE_DEPTH*r +: QUEUE_DEPTH]),
                .write_slot     (write_slot[QUEUE_DEPTH*r +: QUEUE_DEPTH]),
                .credit         (credit[r]),
                .popped_payload (popped_payload)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Age order and grant
    // ------------------------------------------------------------------------

    wire [13*13-1:0] older;
    wire [4*13-1:0]  grant;

    quad_age #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_age (
        .clk_core     (clk_core),
        .push         (req_valid),
        .write_slot   (write_slot),
        .read_slot    (read_slot),
        .head_valid   (head_valid),
        .second_valid (second_valid),
        .pop          (pop),
        .older        (older)
    );

    quad_arbiter u_arbiter (
        .head_bank (head_bank),
        .older     (older),
        .grant     (grant),
        .pop       (pop)
    );

    // Grant trace hook
    wire [3:0]     trace_grant_valid;
    wire [4*4-1:0] trace_grant_req;

    function [3:0] requester_number;
        input [12:0] one_hot;
        integer      index;
        begin
            requester_number = 4'd0;
            for (index = 0; index < 13; index = index + 1)
                requester_number = requester_number | ({4{one_hot[index]}} & index[3:0]);
        end
    endfunction

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_trace
            assign trace_grant_valid[b]      = |grant[13*b +: 13];
            assign trace_grant_req[4*b +: 4] = requester_number(grant[13*b +: 13]);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire [4*8-1:0]         capture_lane;
    wire [4*TAG_WIDTH-1:0] capture_tag;
    wire [4*64-1:0]        capture_data;

    quad_bank #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_bank0 (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .grant        (grant[12:0]),
        .popped_row   (popped_row),
        .popped_tag   (popped_tag),
        .popped_data  (popped_data),
        .capture_lane (capture_lane[7:0]),
        .capture_tag  (capture_tag[TAG_WIDTH-1:0]),
        .capture_data (capture_data[63:0])
    );

    quad_bank #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_bank1 (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .grant        (grant[25:13]),
        .popped_row   (popped_row),
        .popped_tag   (popped_tag),
        .popped_data  (popped_data),
        .capture_lane (capture_lane[15:8]),
        .capture_tag  (capture_tag[2*TAG_WIDTH-1:TAG_WIDTH]),
        .capture_data (capture_data[127:64])
    );

    quad_bank #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_bank2 (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .grant        (grant[38:26]),
        .popped_row   (popped_row),
        .popped_tag   (popped_tag),
        .popped_data  (popped_data),
        .capture_lane (capture_lane[23:16]),
        .capture_tag  (capture_tag[3*TAG_WIDTH-1:2*TAG_WIDTH]),
        .capture_data (capture_data[191:128])
    );

    quad_bank #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_bank3 (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .grant        (grant[51:39]),
        .popped_row   (popped_row),
        .popped_tag   (popped_tag),
        .popped_data  (popped_data),
        .capture_lane (capture_lane[31:24]),
        .capture_tag  (capture_tag[4*TAG_WIDTH-1:3*TAG_WIDTH]),
        .capture_data (capture_data[255:192])
    );

    // ------------------------------------------------------------------------
    // Return lanes
    // ------------------------------------------------------------------------

    quad_return #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_return (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .capture_lane (capture_lane),
        .capture_tag  (capture_tag),
        .capture_data (capture_data),
        .rtn_valid    (rtn_valid),
        .rtn_tag      (rtn_tag),
        .rtn_data     (rtn_data)
    );

endmodule
