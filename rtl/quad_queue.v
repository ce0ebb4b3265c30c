// ----------------------------------------------------------------------------
// quad_queue.v : requester queue with registered head bank
// ----------------------------------------------------------------------------

`include "xbar_defs.vh"

module quad_queue #(
    parameter QUEUE_DEPTH   = `XBAR_QUEUE_DEPTH,
    parameter PAYLOAD_WIDTH = 8 + 64
) (
    input  wire                     clk_core,
    input  wire                     rst_core_n,

    input  wire                     push,
    input  wire [1:0]               push_bank,
    input  wire [PAYLOAD_WIDTH-1:0] push_payload,

    input  wire                     pop,
    output wire                     head_valid,
    output wire                     second_valid,
    output reg  [3:0]               head_bank,
    output reg  [QUEUE_DEPTH-1:0]   read_slot,
    output reg  [QUEUE_DEPTH-1:0]   write_slot,

    output reg                      credit,
    output reg  [PAYLOAD_WIDTH-1:0] popped_payload
);

    // ------------------------------------------------------------------------
    // Occupancy and slot pointers
    // ------------------------------------------------------------------------

    reg  [QUEUE_DEPTH-1:0] occupancy;

    wire                   third_valid;
    wire [QUEUE_DEPTH-1:0] third_slot;
    wire [QUEUE_DEPTH-1:0] popped_slot;
    wire [QUEUE_DEPTH-1:0] occupancy_on_pop;
    wire [QUEUE_DEPTH-1:0] occupancy_on_hold;

    assign head_valid   = occupancy[0];
    assign second_valid = occupancy[1];
    assign third_valid  = occupancy[2];

    assign third_slot  = {read_slot[QUEUE_DEPTH-3:0], read_slot[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
    assign popped_slot = {read_slot[0], read_slot[QUEUE_DEPTH-1:1]};

    assign occupancy_on_pop  = push ? occupancy : {1'b0, occupancy[QUEUE_DEPTH-1:1]};
    assign occupancy_on_hold = push ? {occupancy[QUEUE_DEPTH-2:0], 1'b1} : occupancy;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            occupancy  <= {QUEUE_DEPTH{1'b0}};
            read_slot  <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
            write_slot <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
            credit     <= 1'b0;
        end else begin
            occupancy <= pop ? occupancy_on_pop : occupancy_on_hold;
            read_slot <= pop ? {read_slot[QUEUE_DEPTH-2:0], read_slot[QUEUE_DEPTH-1]} : read_slot;
            if (push)
                write_slot <= {write_slot[QUEUE_DEPTH-2:0], write_slot[QUEUE_DEPTH-1]};
            credit <= pop;
        end
    end

    // ------------------------------------------------------------------------
    // Slot storage
    // ------------------------------------------------------------------------

    reg  [QUEUE_DEPTH*2-1:0]             slot_bank;
    reg  [QUEUE_DEPTH*PAYLOAD_WIDTH-1:0] slot_payload;

    genvar k;
    generate
        for (k = 0; k < QUEUE_DEPTH; k = k + 1) begin : gen_slot
            always @(posedge clk_core) begin
                if (push && write_slot[k]) begin
                    slot_bank[2*k +: 2]                            <= push_bank;
                    slot_payload[PAYLOAD_WIDTH*k +: PAYLOAD_WIDTH] <= push_payload;
                end
            end
        end
    endgenerate

    // Third entry and popped entry reads. The popped slot is read in the
    // cycle after its grant. It cannot be refilled before that read, because
    // its credit reaches the hub only in that cycle.
    reg [1:0] third_bank_code;
    integer   slot;

    always @* begin
        third_bank_code = 2'b00;
        popped_payload  = {PAYLOAD_WIDTH{1'b0}};
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin
            third_bank_code = third_bank_code | ({2{third_slot[slot]}} & slot_bank[2*slot +: 2]);
            popped_payload  = popped_payload | ({PAYLOAD_WIDTH{popped_slot[slot]}} & slot_payload[PAYLOAD_WIDTH*slot +: PAYLOAD_WIDTH]);
        end
    end

    // ------------------------------------------------------------------------
    // Head and second bank
    // ------------------------------------------------------------------------

    // Both outcomes of the pop are prepared before the grant is known, so
    // the grant only steers the final multiplexer into these registers.
    reg  [3:0] second_bank;
    wire [3:0] push_decode;
    wire [3:0] third_decode;
    wire [3:0] head_bank_on_pop;
    wire [3:0] head_bank_on_hold;
    wire [3:0] second_bank_on_pop;
    wire [3:0] second_bank_on_hold;

    assign push_decode  = {4{push}} & (4'b0001 << push_bank);
    assign third_decode = 4'b0001 << third_bank_code;

    assign head_bank_on_pop    = second_valid ? second_bank : push_decode;
    assign head_bank_on_hold   = head_valid ? head_bank : push_decode;
    assign second_bank_on_pop  = third_valid ? third_decode : push_decode;
    assign second_bank_on_hold = second_valid ? second_bank : push_decode;

    always @(posedge clk_core) begin
        if (!rst_core_n)
            head_bank <= 4'b0000;
        else
            head_bank <= pop ? head_bank_on_pop : head_bank_on_hold;
    end

    always @(posedge clk_core)
        second_bank <= pop ? second_bank_on_pop : second_bank_on_hold;

endmodule
