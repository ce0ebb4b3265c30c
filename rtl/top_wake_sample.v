// ----------------------------------------------------------------------------
// top_wake_sample.v : stream valid sampling for idle wake-up
// ----------------------------------------------------------------------------

module top_wake_sample (
    input  wire clk_core,
    input  wire eng_det0_rd0_req_valid,
    input  wire eng_det0_rd1_req_valid,
    input  wire eng_det0_wr_valid,
    input  wire eng_det1_rd0_req_valid,
    input  wire eng_det1_rd1_req_valid,
    input  wire eng_det1_wr_valid,
    input  wire eng_dec0_rd0_req_valid,
    input  wire eng_dec0_rd1_req_valid,
    input  wire eng_dec0_wr_valid,
    input  wire eng_dec1_rd0_req_valid,
    input  wire eng_dec1_rd1_req_valid,
    input  wire eng_dec1_wr_valid,
    input  wire ing_wr_valid,
    output reg  wake_any
);

    // Pin samples, placed beside their pins on the ungated clock. They carry
    // no reset, because the idle controller ignores them while in reset.
    reg eng_det0_rd0_sample;
    reg eng_det0_rd1_sample;
    reg eng_det0_wr_sample;
    reg eng_det1_rd0_sample;
    reg eng_det1_rd1_sample;
    reg eng_det1_wr_sample;
    reg eng_dec0_rd0_sample;
    reg eng_dec0_rd1_sample;
    reg eng_dec0_wr_sample;
    reg eng_dec1_rd0_sample;
    reg eng_dec1_rd1_sample;
    reg eng_dec1_wr_sample;
    reg ing_wr_sample;

    always @(posedge clk_core) begin
        eng_det0_rd0_sample <= eng_det0_rd0_req_valid;
        eng_det0_rd1_sample <= eng_det0_rd1_req_valid;
        eng_det0_wr_sample <= eng_det0_wr_valid;
        eng_det1_rd0_sample <= eng_det1_rd0_req_valid;
        eng_det1_rd1_sample <= eng_det1_rd1_req_valid;
        eng_det1_wr_sample <= eng_det1_wr_valid;
        eng_dec0_rd0_sample <= eng_dec0_rd0_req_valid;
        eng_dec0_rd1_sample <= eng_dec0_rd1_req_valid;
        eng_dec0_wr_sample <= eng_dec0_wr_valid;
        eng_dec1_rd0_sample <= eng_dec1_rd0_req_valid;
        eng_dec1_rd1_sample <= eng_dec1_rd1_req_valid;
        eng_dec1_wr_sample <= eng_dec1_wr_valid;
        ing_wr_sample <= ing_wr_valid;
    end

    // Combined sample, one stage toward the controller
    always @(posedge clk_core) begin
        wake_any <= eng_det0_rd0_sample
                  | eng_det0_rd1_sample
                  | eng_det0_wr_sample
                  | eng_det1_rd0_sample
                  | eng_det1_rd1_sample
                  | eng_det1_wr_sample
                  | eng_dec0_rd0_sample
                  | eng_dec0_rd1_sample
                  | eng_dec0_wr_sample
                  | eng_dec1_rd0_sample
                  | eng_dec1_rd1_sample
                  | eng_dec1_wr_sample
                  | ing_wr_sample;
    end

endmodule
