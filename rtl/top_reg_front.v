// ----------------------------------------------------------------------------
// top_reg_front.v : register port front end on clk_reg
// ----------------------------------------------------------------------------

module top_reg_front (
    input  wire        clk_reg,
    input  wire        reg_reset_n,
    input  wire        core_reset_reg_n,

    // Register port
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output reg  [31:0] reg_rdata,

    // Access to the configuration block
    output reg         access_request,
    output reg         access_we,
    output reg  [7:0]  access_address,
    output reg  [31:0] access_wdata,
    output reg         access_table_select,
    output reg  [7:0]  access_table_index,
    input  wire        access_acknowledge,
    input  wire [31:0] access_rdata
);

    localparam [7:0] ADDRESS_TBL_INDEX = 8'h04;

    reg        active;
    reg        acknowledge;
    reg        acknowledge_held;
    reg        acknowledge_shown;
    reg        withdrawn;
    reg        table_select;
    reg [7:0]  table_index;

    wire       acknowledge_seen;
    wire       start;
    wire       local_access;
    wire       core_done;
    wire       done;
    wire       finish;
    wire       quiet_finish;
    wire       rdata_load;
    wire [31:0] index_word;

    // Acknowledge synchronizer
    sync_2ff u_acknowledge_sync (
        .clk      (clk_reg),
        .data_in  (access_acknowledge),
        .data_out (acknowledge_seen)
    );

    assign start = reg_req & ~active & ~acknowledge;
    assign local_access = (access_address == ADDRESS_TBL_INDEX);
    assign core_done = access_request & acknowledge_seen;
    assign done = active & ~acknowledge & core_reset_reg_n & (local_access | core_done);
    assign finish = acknowledge & acknowledge_shown;
    assign quiet_finish = done & (withdrawn | ~reg_req);
    assign rdata_load = active & ~acknowledge & (local_access | acknowledge_seen);
    assign index_word = {23'd0, table_select, table_index};

    // The acknowledge output falls as soon as the register reset asserts.
    // Until it has been high at a clk_reg edge it also falls with the core
    // reset, because the reset may have undone the access. acknowledge_shown
    // is then the only flop that decides whether the host has seen it.
    assign reg_ack = acknowledge & reg_reset_n & (acknowledge_shown | core_reset_reg_n);

    // Access command, captured once per access
    always @(posedge clk_reg) begin
        if (start) begin
            access_we <= reg_we;
            access_address <= reg_addr;
            access_wdata <= reg_wdata;
            access_table_select <= table_select;
            access_table_index <= table_index;
        end
    end

    // Access control
    // An acknowledge that the core reset hid at its first clk_reg edge is
    // taken back one edge later, and the access is repeated after the
    // reset. A host that saw it through its output delay drops reg_req
    // meanwhile. That access is marked withdrawn, and its repeat ends
    // without an acknowledge, so a write still takes effect after the reset.
    always @(posedge clk_reg) begin
        if (!reg_reset_n) begin
            active <= 1'b0;
            acknowledge <= 1'b0;
            acknowledge_held <= 1'b0;
            acknowledge_shown <= 1'b0;
            withdrawn <= 1'b0;
            access_request <= 1'b0;
        end else begin
            if (start) begin
                active <= 1'b1;
            end else if (finish | quiet_finish) begin
                active <= 1'b0;
            end

            if (finish) begin
                acknowledge <= reg_req;
            end else if (acknowledge) begin
                acknowledge <= ~acknowledge_held;
            end else begin
                acknowledge <= done & ~quiet_finish;
            end

            acknowledge_held <= acknowledge;
            acknowledge_shown <= acknowledge & (acknowledge_shown | core_reset_reg_n);
            withdrawn <= active & ~finish & (withdrawn | ~reg_req);

            access_request <= active & ~local_access & ~acknowledge & (access_request | ~acknowledge_seen);
        end
    end

    // Table index register
    always @(posedge clk_reg) begin
        if (!reg_reset_n) begin
            table_select <= 1'b0;
            table_index <= 8'd0;
        end else if (active & (finish | quiet_finish) & local_access & access_we) begin
            table_select <= access_wdata[8];
            table_index <= access_wdata[7:0];
        end
    end

    // Read data
    always @(posedge clk_reg) begin
        if (!reg_reset_n) begin
            reg_rdata <= 32'd0;
        end else if (rdata_load) begin
            reg_rdata <= local_access ? index_word : access_rdata;
        end
    end

endmodule
