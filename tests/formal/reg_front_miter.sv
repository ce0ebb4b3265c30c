// ----------------------------------------------------------------------------
// reg_front_miter.sv : register front end against its surviving mutant
// ----------------------------------------------------------------------------

module reg_front_miter (
    input  wire        clk_reg,
    input  wire        reg_reset_n,
    input  wire        core_reset_reg_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    input  wire        access_acknowledge,
    input  wire [31:0] access_rdata
);

    wire        ack_design,           ack_mutant;
    wire [31:0] rdata_design,         rdata_mutant;
    wire        request_design,       request_mutant;
    wire        we_design,            we_mutant;
    wire [7:0]  address_design,       address_mutant;
    wire [31:0] wdata_design,         wdata_mutant;
    wire        table_select_design,  table_select_mutant;
    wire [7:0]  table_index_design,   table_index_mutant;

    top_reg_front u_design (
        .clk_reg             (clk_reg),
        .reg_reset_n         (reg_reset_n),
        .core_reset_reg_n    (core_reset_reg_n),
        .reg_req             (reg_req),
        .reg_we              (reg_we),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_ack             (ack_design),
        .reg_rdata           (rdata_design),
        .access_request      (request_design),
        .access_we           (we_design),
        .access_address      (address_design),
        .access_wdata        (wdata_design),
        .access_table_select (table_select_design),
        .access_table_index  (table_index_design),
        .access_acknowledge  (access_acknowledge),
        .access_rdata        (access_rdata)
    );

    top_reg_front_mutant u_mutant (
        .clk_reg             (clk_reg),
        .reg_reset_n         (reg_reset_n),
        .core_reset_reg_n    (core_reset_reg_n),
        .reg_req             (reg_req),
        .reg_we              (reg_we),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_ack             (ack_mutant),
        .reg_rdata           (rdata_mutant),
        .access_request      (request_mutant),
        .access_we           (we_mutant),
        .access_address      (address_mutant),
        .access_wdata        (wdata_mutant),
        .access_table_select (table_select_mutant),
        .access_table_index  (table_index_mutant),
        .access_acknowledge  (access_acknowledge),
        .access_rdata        (access_rdata)
    );

    // Reset held for the first three cycles
    // The synchronizers have no reset, so three cycles flush both copies.
    reg [1:0] cycle = 2'd0;
    reg       past_valid = 1'b0;

    always @(posedge clk_reg) begin
        past_valid <= 1'b1;
        if (cycle != 2'd3)
            cycle <= cycle + 2'd1;
    end

    always @(*)
        if (cycle != 2'd3)
            assume (!reg_reset_n);

    // The core reset lasts at least 40 ns, and its copy on clk_reg is
    // released two edges after the pin, so the copy stays low for at least
    // five clk_reg cycles once it has fallen
    reg [2:0] core_reset_low = 3'd0;

    always @(posedge clk_reg)
        if (!core_reset_reg_n && core_reset_low != 3'd5)
            core_reset_low <= core_reset_low + 3'd1;
        else if (core_reset_reg_n)
            core_reset_low <= 3'd0;

    always @(*)
        if (core_reset_low != 3'd0 && core_reset_low != 3'd5)
            assume (!core_reset_reg_n);

`ifndef NO_HOST_RULES
    // Host rules of the register port protocol
    always @(posedge clk_reg)
        if (past_valid) begin
            if ($past(reg_req) && reg_req)
                assume (reg_we == $past(reg_we) && reg_addr == $past(reg_addr) &&
                        reg_wdata == $past(reg_wdata));
            if ($past(reg_req) && !$past(ack_design))
                assume (reg_req);
            if (!$past(reg_req) && reg_req)
                assume (!$past(ack_design));
        end
`endif

    // Port outputs, and the access fields while a request is up
    always @(*)
        if (cycle == 2'd3) begin
            assert (ack_design == ack_mutant);
            assert (rdata_design == rdata_mutant);
            assert (request_design == request_mutant);
            if (request_design)
                assert (we_design == we_mutant && address_design == address_mutant &&
                        wdata_design == wdata_mutant &&
                        table_select_design == table_select_mutant &&
                        table_index_design == table_index_mutant);
        end

    // Reachable under the host rules: a core access acknowledged, a host
    // holding its request for three cycles after the acknowledge, and an
    // acknowledge hidden by the core reset and then acknowledged again
    reg hidden = 1'b0;

    always @(posedge clk_reg)
        if (u_design.acknowledge && !u_design.acknowledge_held && !core_reset_reg_n)
            hidden <= 1'b1;

    always @(posedge clk_reg)
        if (past_valid && cycle == 2'd3) begin
            cover (ack_design && !$past(ack_design) && $past(request_design));
            cover (reg_req && ack_design && $past(reg_req && ack_design) &&
                   $past(reg_req && ack_design, 2));
            cover (hidden && ack_design && !$past(ack_design) && reg_req);
        end

endmodule
