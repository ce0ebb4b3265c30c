// ----------------------------------------------------------------------------
// quad_age.v : age order between the thirteen queue heads
// ----------------------------------------------------------------------------

`include "xbar_defs.vh"

module quad_age #(
    parameter QUEUE_DEPTH = `XBAR_QUEUE_DEPTH
) (
    input  wire                      clk_core,

    input  wire [12:0]               push,
    input  wire [13*QUEUE_DEPTH-1:0] write_slot,
    input  wire [13*QUEUE_DEPTH-1:0] read_slot,
    input  wire [12:0]               head_valid,
    input  wire [12:0]               second_valid,
    input  wire [12:0]               pop,

    output wire [13*13-1:0]          older
);

    // ------------------------------------------------------------------------
    // Pair order, lower requester i against higher requester j
    // ------------------------------------------------------------------------

    // No arrival stamps are kept. A written entry is younger than every
    // entry already queued, and ties within one cycle go to the lower
    // requester, so the slot order is set by the writes alone and holds
    // for any waiting time. None of these flops needs a reset, because an
    // order bit is read only while both of its entries are valid.
    genvar i;
    genvar j;
    genvar a;
    generate
        for (i = 0; i < 13; i = i + 1) begin : gen_lower
            assign older[13*i+i] = 1'b0;

            for (j = i + 1; j < 13; j = j + 1) begin : gen_higher
                wire [QUEUE_DEPTH-1:0] head_slot_i;
                wire [QUEUE_DEPTH-1:0] second_slot_i;
                wire [QUEUE_DEPTH-1:0] head_slot_j;
                wire [QUEUE_DEPTH-1:0] second_slot_j;
                wire [QUEUE_DEPTH-1:0] write_i;
                wire [QUEUE_DEPTH-1:0] write_j;

                assign head_slot_i   = read_slot[QUEUE_DEPTH*i +: QUEUE_DEPTH];
                assign head_slot_j   = read_slot[QUEUE_DEPTH*j +: QUEUE_DEPTH];
                assign second_slot_i = {head_slot_i[QUEUE_DEPTH-2:0], head_slot_i[QUEUE_DEPTH-1]};
                assign second_slot_j = {head_slot_j[QUEUE_DEPTH-2:0], head_slot_j[QUEUE_DEPTH-1]};
                assign write_i       = {QUEUE_DEPTH{push[i]}} & write_slot[QUEUE_DEPTH*i +: QUEUE_DEPTH];
                assign write_j       = {QUEUE_DEPTH{push[j]}} & write_slot[QUEUE_DEPTH*j +: QUEUE_DEPTH];

                // Slot order, row a of queue i against every slot of queue j
                reg  [QUEUE_DEPTH*QUEUE_DEPTH-1:0] slot_ahead;
                wire [QUEUE_DEPTH-1:0]             ahead_of_head_j;
                wire [QUEUE_DEPTH-1:0]             ahead_of_second_j;

                for (a = 0; a < QUEUE_DEPTH; a = a + 1) begin : gen_row
                    wire [QUEUE_DEPTH-1:0] row;

                    assign row = slot_ahead[QUEUE_DEPTH*a +: QUEUE_DEPTH];

                    always @(posedge clk_core)
                        slot_ahead[QUEUE_DEPTH*a +: QUEUE_DEPTH] <= write_j | (row & ~{QUEUE_DEPTH{write_i[a]}});

                    assign ahead_of_head_j[a]   = |(row & head_slot_j);
                    assign ahead_of_second_j[a] = |(row & second_slot_j);
                end

                // Head order for each pop outcome, a new entry being youngest
                reg  ahead;
                wire hold_hold;
                wire pop_hold;
                wire hold_pop;
                wire pop_pop;

                assign hold_hold = ~head_valid[j] | (head_valid[i] & ahead);
                assign pop_hold  = ~head_valid[j] | (second_valid[i] & |(second_slot_i & ahead_of_head_j));
                assign hold_pop  = ~second_valid[j] | (head_valid[i] & |(head_slot_i & ahead_of_second_j));
                assign pop_pop   = ~second_valid[j] | (second_valid[i] & |(second_slot_i & ahead_of_second_j));

                always @(posedge clk_core) begin
                    case ({pop[i], pop[j]})
                        2'b00:   ahead <= hold_hold;
                        2'b10:   ahead <= pop_hold;
                        2'b01:   ahead <= hold_pop;
                        default: ahead <= pop_pop;
                    endcase
                end

                assign older[13*i+j] = ahead;
                assign older[13*j+i] = ~ahead;
            end
        end
    endgenerate

endmodule
