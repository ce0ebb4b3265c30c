// ----------------------------------------------------------------------------
// top_config.v : configuration registers and table access on clk_core
// ----------------------------------------------------------------------------

module top_config (
    input  wire           clk_core,
    input  wire           rst_core_n,

    // Access from the register front end
    input  wire           access_request,
    input  wire           access_we,
    input  wire [7:0]     access_address,
    input  wire [31:0]    access_wdata,
    input  wire           access_table_select,
    input  wire [7:0]     access_table_index,
    output reg            access_acknowledge,
    output reg  [31:0]    access_rdata,

    // Idle control
    output reg            idle_enable,
    output reg  [15:0]    idle_time,
    output wire           register_pending,
    input  wire           clocks_gated,
    input  wire           hub_clock_on,
    input  wire           hub_busy,

    // Hub configuration
    output wire [13*2-1:0]  cfg_mode,
    output wire [13*4-1:0]  cfg_width,
    output wire [13*12-1:0] cfg_base,

    // Hub schedule tables
    output reg            tbl_req,
    output reg            tbl_we,
    output reg            tbl_sel,
    output reg  [7:0]     tbl_index,
    output reg  [31:0]    tbl_wdata,
    input  wire           tbl_ack,
    input  wire [31:0]    tbl_rdata
);

    localparam [31:0] ID_VALUE          = 32'h58424152;
    localparam [15:0] IDLE_TIME_RESET   = 16'd64;
    localparam [7:0]  ADDRESS_ID        = 8'h00;
    localparam [7:0]  ADDRESS_CTRL      = 8'h01;
    localparam [7:0]  ADDRESS_IDLE_TIME = 8'h02;
    localparam [7:0]  ADDRESS_STATUS    = 8'h03;
    localparam [7:0]  ADDRESS_TBL_DATA  = 8'h05;
    localparam [3:0]  STREAM_PAGE       = 4'h1;
    localparam [3:0]  STREAM_COUNT      = 4'd13;

    reg         table_wait;
    reg  [31:0] read_value;

    wire        request_seen;
    wire        serve;
    wire        table_access;
    wire        table_start;
    wire        register_write;
    wire        stream_access;
    wire [3:0]  stream_number;
    wire [31:0] stream_word [0:12];

    // Request synchronizer
    sync_2ff u_request_sync (
        .clk      (clk_core),
        .data_in  (access_request),
        .data_out (request_seen)
    );

    // The access fields come from clk_reg flops. They are held from before
    // the request rises until the acknowledge is seen, so they are sampled
    // only while request_seen is high.
    assign serve = request_seen & ~access_acknowledge & ~table_wait;
    assign table_access = (access_address == ADDRESS_TBL_DATA);
    assign table_start = serve & table_access & hub_clock_on;
    assign register_write = serve & ~table_access & access_we;
    assign stream_number = access_address[3:0];
    assign stream_access = (access_address[7:4] == STREAM_PAGE) & (stream_number < STREAM_COUNT);
    assign register_pending = request_seen | table_wait;

    // Stream registers
    genvar stream;
    generate
        for (stream = 0; stream < 13; stream = stream + 1) begin : g_stream
            reg [1:0]  mode;
            reg [3:0]  width;
            reg [11:0] base;

            always @(posedge clk_core) begin
                if (!rst_core_n) begin
                    mode <= 2'd0;
                    width <= 4'd0;
                    base <= 12'd0;
                end else if (register_write & stream_access & (stream_number == stream)) begin
                    mode <= access_wdata[1:0];
                    width <= access_wdata[7:4];
                    base <= access_wdata[27:16];
                end
            end

            assign cfg_mode[2*stream+1:2*stream] = mode;
            assign cfg_width[4*stream+3:4*stream] = width;
            assign cfg_base[12*stream+11:12*stream] = base;
            assign stream_word[stream] = {4'd0, base, 8'd0, width, 2'd0, mode};
        end
    endgenerate

    // Control registers
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            idle_enable <= 1'b0;
            idle_time <= IDLE_TIME_RESET;
        end else if (register_write) begin
            if (access_address == ADDRESS_CTRL) begin
                idle_enable <= access_wdata[0];
            end
            if (access_address == ADDRESS_IDLE_TIME) begin
                idle_time <= access_wdata[15:0];
            end
        end
    end

    // Read multiplexer
    always @(*) begin
        read_value = 32'd0;
        if (stream_access) begin
            read_value = stream_word[stream_number];
        end else begin
            case (access_address)
                ADDRESS_ID:        read_value = ID_VALUE;
                ADDRESS_CTRL:      read_value = {31'd0, idle_enable};
                ADDRESS_IDLE_TIME: read_value = {16'd0, idle_time};
                ADDRESS_STATUS:    read_value = {30'd0, hub_busy, clocks_gated};
                default:           read_value = 32'd0;
            endcase
        end
    end

    // Table request to the hub
    // The hub clock must be running, so a table access waits in GATED and
    // WAKE. The pending request keeps the idle controller from gating.
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            tbl_req <= 1'b0;
            table_wait <= 1'b0;
        end else begin
            tbl_req <= table_start;
            if (table_start) begin
                table_wait <= 1'b1;
            end else if (tbl_ack) begin
                table_wait <= 1'b0;
            end
        end
    end

    always @(posedge clk_core) begin
        if (table_start) begin
            tbl_we <= access_we;
            tbl_sel <= access_table_select;
            tbl_index <= access_table_index;
            tbl_wdata <= access_wdata;
        end
    end

    // Acknowledge
    // A table access whose request has already gone (register reset) ends
    // without an acknowledge, so no stale level reaches the front end.
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            access_acknowledge <= 1'b0;
        end else if (access_acknowledge) begin
            access_acknowledge <= request_seen;
        end else if (table_wait) begin
            access_acknowledge <= tbl_ack & request_seen;
        end else begin
            access_acknowledge <= serve & ~table_access;
        end
    end

    // Read data
    always @(posedge clk_core) begin
        if (serve & ~table_access) begin
            access_rdata <= read_value;
        end else if (table_wait & tbl_ack) begin
            access_rdata <= tbl_rdata;
        end
    end

endmodule
