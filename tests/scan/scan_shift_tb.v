// ----------------------------------------------------------------------------
// scan_shift_tb.v : shift test through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// The run script defines the level, its chain count and a file with one
// chain length a line in hexadecimal. SCAN_TOP adds the register clock and
// reset of the top level.
module scan_shift_tb;

    localparam integer CHAINS      = `SCAN_CHAINS;
    localparam real    PERIOD      = 10.0;
    localparam integer MAX_REPORTS = 5;

    reg               clk;
    reg               reset_n;
    reg               scan_en;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    `SCAN_LEVEL dut (
        .clk_core   (clk),
        .rst_core_n (reset_n),
`ifdef SCAN_TOP
        .clk_reg    (clk),
        .rst_reg_n  (reset_n),
`endif
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ========================================================================
    // Stimulus
    // ========================================================================

    integer length [0:CHAINS-1];

    // Chain c of length n gets n zeros, n ones, n pattern bits, then zeros
    function pattern_bit(input integer chain, input integer cycle);
        reg [31:0] mixed;
        begin
            mixed = cycle * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA6B;
            mixed = mixed ^ (mixed >> 15);
            mixed = mixed * 32'h2C1B_3C6D;
            pattern_bit = mixed[17];
        end
    endfunction

    function stimulus(input integer chain, input integer cycle);
        integer n;
        begin
            n = length[chain];
            if (cycle < n)              stimulus = 1'b0;
            else if (cycle < 2 * n)     stimulus = 1'b1;
            else if (cycle < 3 * n)     stimulus = pattern_bit(chain, cycle);
            else                        stimulus = 1'b0;
        end
    endfunction

    // ========================================================================
    // Shift and compare
    // ========================================================================

    // The bit driven before edge k shows at scan_out after edge k + n - 1,
    // inverted once per stage, because the scan flops have QN only.
    integer chain;
    integer cycle;
    integer longest;
    integer total;
    integer checked  [0:CHAINS-1];
    integer mismatch [0:CHAINS-1];
    integer failed_chains;
    reg     expected;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 0;
            checked[chain] = 0;
            mismatch[chain] = 0;
        end
        $readmemh(`SCAN_LENGTHS, length);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] > longest) longest = length[chain];
        end
        total = 4 * longest + 8;

        // Shift mode with both resets high
        clk = 1'b0;
        reset_n = 1'b1;
        scan_en = 1'b1;
        scan_in = {CHAINS{1'b0}};
        #(PERIOD);

        for (cycle = 0; cycle < total; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = stimulus(chain, cycle);
            end
            #(PERIOD / 2.0);
            clk = 1'b1;
            #(PERIOD / 2.0);
            clk = 1'b0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] > 0 && cycle >= length[chain] - 1) begin
                    expected = stimulus(chain, cycle - length[chain] + 1) ^ length[chain][0];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatch[chain] = mismatch[chain] + 1;
                        if (mismatch[chain] <= MAX_REPORTS) begin
                            $display("scan_shift: chain %0d: shift %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected);
                        end
                    end
                end
            end
        end

        // Verdict
        failed_chains = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan_shift: chain %0d: %0d flops, %0d bits compared, %0d mismatches",
                     chain, length[chain], checked[chain], mismatch[chain]);
            if (length[chain] == 0 || checked[chain] == 0 || mismatch[chain] != 0) begin
                failed_chains = failed_chains + 1;
            end
        end
        if (failed_chains == 0) begin
            $display("SCAN-SHIFT PASS");
        end else begin
            $display("SCAN-SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
        end
        $finish;
    end

endmodule
