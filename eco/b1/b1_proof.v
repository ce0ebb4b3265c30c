// ----------------------------------------------------------------------------
// b1_proof.v : macro cut and scan hold for the B1 proof
// ----------------------------------------------------------------------------

// The bank macro is cut for the proof. Its read data is a free input shared
// by both netlists, and its inputs are kept in a register so that they are
// compared like any other next state.
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output [63:0] rd_out;
    input  [7:0]  addr_in;
    input         we_in;
    input  [63:0] wd_in;
    input         clk;
    input         ce_in;

    wire   [63:0] read_cut;
    (* keep *)
    reg    [73:0] in_state;

    assign rd_out = read_cut;

    always @(posedge clk)
        in_state <= {ce_in, we_in, addr_in, wd_in};
endmodule

// Functional mode only: scan enable held low, chain output left open
module b1_proof_top (clk_core, rst_core_n, req_valid, req_bank, req_row, req_tag, req_wdata, credit, rtn_valid, rtn_tag, rtn_data);
    input          clk_core;
    input          rst_core_n;
    input  [12:0]  req_valid;
    input  [25:0]  req_bank;
    input  [103:0] req_row;
    input  [31:0]  req_tag;
    input  [319:0] req_wdata;
    output [12:0]  credit;
    output [7:0]   rtn_valid;
    output [31:0]  rtn_tag;
    output [511:0] rtn_data;

    wire   [1:0]   scan_out;

    xbar_quad dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .scan_en    (1'b0),
        .scan_in    (2'b00),
        .scan_out   (scan_out),
        .req_valid  (req_valid),
        .req_bank   (req_bank),
        .req_row    (req_row),
        .req_tag    (req_tag),
        .req_wdata  (req_wdata),
        .credit     (credit),
        .rtn_valid  (rtn_valid),
        .rtn_tag    (rtn_tag),
        .rtn_data   (rtn_data)
    );
endmodule
