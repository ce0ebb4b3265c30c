// ----------------------------------------------------------------------------
// quad_arbiter.v : age-ordered grant for the four banks
// ----------------------------------------------------------------------------

module quad_arbiter (
    input  wire [13*4-1:0]  head_bank,
    input  wire [13*13-1:0] older,

    output wire [4*13-1:0]  grant,
    output wire [12:0]      pop
);

    genvar b;
    genvar i;
    genvar j;
    generate
        // Heads waiting for each bank
        for (b = 0; b < 4; b = b + 1) begin : gen_bank
            wire [12:0] request;

            for (j = 0; j < 13; j = j + 1) begin : gen_request
                assign request[j] = head_bank[4*j+b];
            end

            // A head wins when no other head for its bank is older
            for (i = 0; i < 13; i = i + 1) begin : gen_head
                wire [12:0] ahead_of_head;

                for (j = 0; j < 13; j = j + 1) begin : gen_ahead
                    assign ahead_of_head[j] = older[13*j+i];
                end

                assign grant[13*b+i] = request[i] & ~|(request & ahead_of_head);
            end
        end

        // Pop of each queue
        for (i = 0; i < 13; i = i + 1) begin : gen_pop
            assign pop[i] = grant[i] | grant[13+i] | grant[26+i] | grant[39+i];
        end
    endgenerate

endmodule
