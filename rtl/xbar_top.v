// ----------------------------------------------------------------------------
// xbar_top.v : LLR crossbar top level
// ----------------------------------------------------------------------------

`include "xbar_defs.vh"

module xbar_top (
    input  wire        clk_core,
    input  wire        clk_reg,
    input  wire        rst_core_n,
    input  wire        rst_reg_n,

    // Detector 0 read 0
    input  wire        eng_det0_rd0_req_valid,
    output wire        eng_det0_rd0_req_ready,
    input  wire [11:0] eng_det0_rd0_req_addr,
    output wire        eng_det0_rd0_rsp_valid,
    input  wire        eng_det0_rd0_rsp_ready,
    output wire [63:0] eng_det0_rd0_rsp_data,

    // Detector 0 read 1
    input  wire        eng_det0_rd1_req_valid,
    output wire        eng_det0_rd1_req_ready,
    input  wire [11:0] eng_det0_rd1_req_addr,
    output wire        eng_det0_rd1_rsp_valid,
    input  wire        eng_det0_rd1_rsp_ready,
    output wire [63:0] eng_det0_rd1_rsp_data,

    // Detector 0 write
    input  wire        eng_det0_wr_valid,
    output wire        eng_det0_wr_ready,
    input  wire [11:0] eng_det0_wr_addr,
    input  wire [63:0] eng_det0_wr_data,
    output wire        eng_det0_wr_idle,

    // Detector 1 read 0
    input  wire        eng_det1_rd0_req_valid,
    output wire        eng_det1_rd0_req_ready,
    input  wire [11:0] eng_det1_rd0_req_addr,
    output wire        eng_det1_rd0_rsp_valid,
    input  wire        eng_det1_rd0_rsp_ready,
    output wire [63:0] eng_det1_rd0_rsp_data,

    // Detector 1 read 1
    input  wire        eng_det1_rd1_req_valid,
    output wire        eng_det1_rd1_req_ready,
    input  wire [11:0] eng_det1_rd1_req_addr,
    output wire        eng_det1_rd1_rsp_valid,
    input  wire        eng_det1_rd1_rsp_ready,
    output wire [63:0] eng_det1_rd1_rsp_data,

    // Detector 1 write
    input  wire        eng_det1_wr_valid,
    output wire        eng_det1_wr_ready,
    input  wire [11:0] eng_det1_wr_addr,
    input  wire [63:0] eng_det1_wr_data,
    output wire        eng_det1_wr_idle,

    // Decoder 0 read 0
    input  wire        eng_dec0_rd0_req_valid,
    output wire        eng_dec0_rd0_req_ready,
    input  wire [11:0] eng_dec0_rd0_req_addr,
    output wire        eng_dec0_rd0_rsp_valid,
    input  wire        eng_dec0_rd0_rsp_ready,
    output wire [63:0] eng_dec0_rd0_rsp_data,

    // Decoder 0 read 1
    input  wire        eng_dec0_rd1_req_valid,
    output wire        eng_dec0_rd1_req_ready,
    input  wire [11:0] eng_dec0_rd1_req_addr,
    output wire        eng_dec0_rd1_rsp_valid,
    input  wire        eng_dec0_rd1_rsp_ready,
    output wire [63:0] eng_dec0_rd1_rsp_data,

    // Decoder 0 write
    input  wire        eng_dec0_wr_valid,
    output wire        eng_dec0_wr_ready,
    input  wire [11:0] eng_dec0_wr_addr,
    input  wire [63:0] eng_dec0_wr_data,
    output wire        eng_dec0_wr_idle,

    // Decoder 1 read 0
    input  wire        eng_dec1_rd0_req_valid,
    output wire        eng_dec1_rd0_req_ready,
    input  wire [11:0] eng_dec1_rd0_req_addr,
    output wire        eng_dec1_rd0_rsp_valid,
    input  wire        eng_dec1_rd0_rsp_ready,
    output wire [63:0] eng_dec1_rd0_rsp_data,

    // Decoder 1 read 1
    input  wire        eng_dec1_rd1_req_valid,
    output wire        eng_dec1_rd1_req_ready,
    input  wire [11:0] eng_dec1_rd1_req_addr,
    output wire        eng_dec1_rd1_rsp_valid,
    input  wire        eng_dec1_rd1_rsp_ready,
    output wire [63:0] eng_dec1_rd1_rsp_data,

    // Decoder 1 write
    input  wire        eng_dec1_wr_valid,
    output wire        eng_dec1_wr_ready,
    input  wire [11:0] eng_dec1_wr_addr,
    input  wire [63:0] eng_dec1_wr_data,
    output wire        eng_dec1_wr_idle,

    // Sample ingest write
    input  wire        ing_wr_valid,
    output wire        ing_wr_ready,
    input  wire [11:0] ing_wr_addr,
    input  wire [63:0] ing_wr_data,
    output wire        ing_wr_idle,

    // Register port
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    // Scan
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    localparam TAG_WIDTH = `XBAR_TAG_WIDTH;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_reset_sync_n;
    wire core_reset_n;
    wire reg_reset_n;
    wire core_reset_reg_n;
    wire stream_enable;

    top_reset u_reset (
        .clk_core          (clk_core),
        .clk_reg           (clk_reg),
        .rst_core_n        (rst_core_n),
        .rst_reg_n         (rst_reg_n),
        .core_reset_sync_n (core_reset_sync_n),
        .core_reset_n      (core_reset_n),
        .reg_reset_n       (reg_reset_n),
        .core_reset_reg_n  (core_reset_reg_n)
    );

    // Ready masking
    // The synchronizer output clears at once and the distributed copy releases
    // with the partitions, so no ready is high while the hub is in reset.
    assign stream_enable = core_reset_sync_n & core_reset_n;

    wire hub_eng_det0_rd0_req_ready;
    wire hub_eng_det0_rd1_req_ready;
    wire hub_eng_det0_wr_ready;
    wire hub_eng_det1_rd0_req_ready;
    wire hub_eng_det1_rd1_req_ready;
    wire hub_eng_det1_wr_ready;
    wire hub_eng_dec0_rd0_req_ready;
    wire hub_eng_dec0_rd1_req_ready;
    wire hub_eng_dec0_wr_ready;
    wire hub_eng_dec1_rd0_req_ready;
    wire hub_eng_dec1_rd1_req_ready;
    wire hub_eng_dec1_wr_ready;
    wire hub_ing_wr_ready;

    assign eng_det0_rd0_req_ready = hub_eng_det0_rd0_req_ready & stream_enable;
    assign eng_det0_rd1_req_ready = hub_eng_det0_rd1_req_ready & stream_enable;
    assign eng_det0_wr_ready = hub_eng_det0_wr_ready & stream_enable;
    assign eng_det1_rd0_req_ready = hub_eng_det1_rd0_req_ready & stream_enable;
    assign eng_det1_rd1_req_ready = hub_eng_det1_rd1_req_ready & stream_enable;
    assign eng_det1_wr_ready = hub_eng_det1_wr_ready & stream_enable;
    assign eng_dec0_rd0_req_ready = hub_eng_dec0_rd0_req_ready & stream_enable;
    assign eng_dec0_rd1_req_ready = hub_eng_dec0_rd1_req_ready & stream_enable;
    assign eng_dec0_wr_ready = hub_eng_dec0_wr_ready & stream_enable;
    assign eng_dec1_rd0_req_ready = hub_eng_dec1_rd0_req_ready & stream_enable;
    assign eng_dec1_rd1_req_ready = hub_eng_dec1_rd1_req_ready & stream_enable;
    assign eng_dec1_wr_ready = hub_eng_dec1_wr_ready & stream_enable;
    assign ing_wr_ready = hub_ing_wr_ready & stream_enable;

    // Response valid and write idle masking
    wire hub_eng_det0_rd0_rsp_valid;
    wire hub_eng_det0_rd1_rsp_valid;
    wire hub_eng_det1_rd0_rsp_valid;
    wire hub_eng_det1_rd1_rsp_valid;
    wire hub_eng_dec0_rd0_rsp_valid;
    wire hub_eng_dec0_rd1_rsp_valid;
    wire hub_eng_dec1_rd0_rsp_valid;
    wire hub_eng_dec1_rd1_rsp_valid;
    wire hub_eng_det0_wr_idle;
    wire hub_eng_det1_wr_idle;
    wire hub_eng_dec0_wr_idle;
    wire hub_eng_dec1_wr_idle;
    wire hub_ing_wr_idle;

    assign eng_det0_rd0_rsp_valid = hub_eng_det0_rd0_rsp_valid & stream_enable;
    assign eng_det0_rd1_rsp_valid = hub_eng_det0_rd1_rsp_valid & stream_enable;
    assign eng_det1_rd0_rsp_valid = hub_eng_det1_rd0_rsp_valid & stream_enable;
    assign eng_det1_rd1_rsp_valid = hub_eng_det1_rd1_rsp_valid & stream_enable;
    assign eng_dec0_rd0_rsp_valid = hub_eng_dec0_rd0_rsp_valid & stream_enable;
    assign eng_dec0_rd1_rsp_valid = hub_eng_dec0_rd1_rsp_valid & stream_enable;
    assign eng_dec1_rd0_rsp_valid = hub_eng_dec1_rd0_rsp_valid & stream_enable;
    assign eng_dec1_rd1_rsp_valid = hub_eng_dec1_rd1_rsp_valid & stream_enable;
    assign eng_det0_wr_idle = hub_eng_det0_wr_idle & stream_enable;
    assign eng_det1_wr_idle = hub_eng_det1_wr_idle & stream_enable;
    assign eng_dec0_wr_idle = hub_eng_dec0_wr_idle & stream_enable;
    assign eng_dec1_wr_idle = hub_eng_dec1_wr_idle & stream_enable;
    assign ing_wr_idle = hub_ing_wr_idle & stream_enable;

    // ------------------------------------------------------------------------
    // Register port and configuration
    // ------------------------------------------------------------------------

    wire        access_request;
    wire        access_we;
    wire [7:0]  access_address;
    wire [31:0] access_wdata;
    wire        access_table_select;
    wire [7:0]  access_table_index;
    wire        access_acknowledge;
    wire [31:0] access_rdata;

    wire         idle_enable;
    wire [15:0]  idle_time;
    wire         register_pending;
    wire         clocks_gated;
    wire         hub_clock_on;
    wire         hub_busy;
    wire [13*2-1:0]  cfg_mode;
    wire [13*4-1:0]  cfg_width;
    wire [13*12-1:0] cfg_base;
    wire         tbl_req;
    wire         tbl_we;
    wire         tbl_sel;
    wire [7:0]   tbl_index;
    wire [31:0]  tbl_wdata;
    wire         tbl_ack;
    wire [31:0]  tbl_rdata;

    top_reg_front u_reg_front (
        .clk_reg             (clk_reg),
        .reg_reset_n         (reg_reset_n),
        .core_reset_reg_n    (core_reset_reg_n),
        .reg_req             (reg_req),
        .reg_we              (reg_we),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_ack             (reg_ack),
        .reg_rdata           (reg_rdata),
        .access_request      (access_request),
        .access_we           (access_we),
        .access_address      (access_address),
        .access_wdata        (access_wdata),
        .access_table_select (access_table_select),
        .access_table_index  (access_table_index),
        .access_acknowledge  (access_acknowledge),
        .access_rdata        (access_rdata)
    );

    top_config u_config (
        .clk_core            (clk_core),
        .rst_core_n          (core_reset_n),
        .access_request      (access_request),
        .access_we           (access_we),
        .access_address      (access_address),
        .access_wdata        (access_wdata),
        .access_table_select (access_table_select),
        .access_table_index  (access_table_index),
        .access_acknowledge  (access_acknowledge),
        .access_rdata        (access_rdata),
        .idle_enable         (idle_enable),
        .idle_time           (idle_time),
        .register_pending    (register_pending),
        .clocks_gated        (clocks_gated),
        .hub_clock_on        (hub_clock_on),
        .hub_busy            (hub_busy),
        .cfg_mode            (cfg_mode),
        .cfg_width           (cfg_width),
        .cfg_base            (cfg_base),
        .tbl_req             (tbl_req),
        .tbl_we              (tbl_we),
        .tbl_sel             (tbl_sel),
        .tbl_index           (tbl_index),
        .tbl_wdata           (tbl_wdata),
        .tbl_ack             (tbl_ack),
        .tbl_rdata           (tbl_rdata)
    );

    // ------------------------------------------------------------------------
    // Idle control and root clock gates
    // ------------------------------------------------------------------------

    wire wake_any;
    wire port_hold;
    wire gate_enable;
    wire clk_hub;
    wire clk_quad0;
    wire clk_quad1;
    wire clk_quad2;
    wire clk_quad3;

    top_wake_sample u_wake_sample (
        .clk_core               (clk_core),
        .eng_det0_rd0_req_valid (eng_det0_rd0_req_valid),
        .eng_det0_rd1_req_valid (eng_det0_rd1_req_valid),
        .eng_det0_wr_valid      (eng_det0_wr_valid),
        .eng_det1_rd0_req_valid (eng_det1_rd0_req_valid),
        .eng_det1_rd1_req_valid (eng_det1_rd1_req_valid),
        .eng_det1_wr_valid      (eng_det1_wr_valid),
        .eng_dec0_rd0_req_valid (eng_dec0_rd0_req_valid),
        .eng_dec0_rd1_req_valid (eng_dec0_rd1_req_valid),
        .eng_dec0_wr_valid      (eng_dec0_wr_valid),
        .eng_dec1_rd0_req_valid (eng_dec1_rd0_req_valid),
        .eng_dec1_rd1_req_valid (eng_dec1_rd1_req_valid),
        .eng_dec1_wr_valid      (eng_dec1_wr_valid),
        .ing_wr_valid           (ing_wr_valid),
        .wake_any               (wake_any)
    );

    top_idle u_idle (
        .clk_core         (clk_core),
        .rst_core_n       (core_reset_n),
        .idle_enable      (idle_enable),
        .idle_time        (idle_time),
        .wake_any         (wake_any),
        .hub_busy         (hub_busy),
        .register_pending (register_pending),
        .port_hold        (port_hold),
        .gate_enable      (gate_enable),
        .clocks_gated     (clocks_gated),
        .hub_clock_on     (hub_clock_on)
    );

    clock_gate u_hub_clock_gate (
        .clk       (clk_core),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (clk_hub)
    );

    clock_gate u_quad0_clock_gate (
        .clk       (clk_core),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (clk_quad0)
    );

    clock_gate u_quad1_clock_gate (
        .clk       (clk_core),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (clk_quad1)
    );

    clock_gate u_quad2_clock_gate (
        .clk       (clk_core),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (clk_quad2)
    );

    clock_gate u_quad3_clock_gate (
        .clk       (clk_core),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (clk_quad3)
    );

    // ------------------------------------------------------------------------
    // Links and return spine
    // ------------------------------------------------------------------------

    wire [12:0]             q0_req_valid;
    wire [13*2-1:0]         q0_req_bank;
    wire [13*8-1:0]         q0_req_row;
    wire [8*TAG_WIDTH-1:0]  q0_req_tag;
    wire [5*64-1:0]         q0_req_wdata;
    wire [12:0]             q0_credit;
    wire [7:0]              q0_rtn_valid;
    wire [8*TAG_WIDTH-1:0]  q0_rtn_tag;
    wire [8*64-1:0]         q0_rtn_data;

    wire [12:0]             q1_req_valid;
    wire [13*2-1:0]         q1_req_bank;
    wire [13*8-1:0]         q1_req_row;
    wire [8*TAG_WIDTH-1:0]  q1_req_tag;
    wire [5*64-1:0]         q1_req_wdata;
    wire [12:0]             q1_credit;
    wire [7:0]              q1_rtn_valid;
    wire [8*TAG_WIDTH-1:0]  q1_rtn_tag;
    wire [8*64-1:0]         q1_rtn_data;

    wire [12:0]             q2_req_valid;
    wire [13*2-1:0]         q2_req_bank;
    wire [13*8-1:0]         q2_req_row;
    wire [8*TAG_WIDTH-1:0]  q2_req_tag;
    wire [5*64-1:0]         q2_req_wdata;
    wire [12:0]             q2_credit;
    wire [7:0]              q2_rtn_valid;
    wire [8*TAG_WIDTH-1:0]  q2_rtn_tag;
    wire [8*64-1:0]         q2_rtn_data;

    wire [12:0]             q3_req_valid;
    wire [13*2-1:0]         q3_req_bank;
    wire [13*8-1:0]         q3_req_row;
    wire [8*TAG_WIDTH-1:0]  q3_req_tag;
    wire [5*64-1:0]         q3_req_wdata;
    wire [12:0]             q3_credit;
    wire [7:0]              q3_rtn_valid;
    wire [8*TAG_WIDTH-1:0]  q3_rtn_tag;
    wire [8*64-1:0]         q3_rtn_data;

    // ------------------------------------------------------------------------
    // Hub
    // ------------------------------------------------------------------------

    xbar_hub u_hub (
        .clk_core               (clk_hub),
        .rst_core_n             (core_reset_n),
        .scan_en                (scan_en),
        .scan_in                (scan_in[13:8]),
        .scan_out               (scan_out[13:8]),
        .eng_det0_rd0_req_valid (eng_det0_rd0_req_valid),
        .eng_det0_rd0_req_ready (hub_eng_det0_rd0_req_ready),
        .eng_det0_rd0_req_addr  (eng_det0_rd0_req_addr),
        .eng_det0_rd0_rsp_valid (hub_eng_det0_rd0_rsp_valid),
        .eng_det0_rd0_rsp_ready (eng_det0_rd0_rsp_ready),
        .eng_det0_rd0_rsp_data  (eng_det0_rd0_rsp_data),
        .eng_det0_rd1_req_valid (eng_det0_rd1_req_valid),
        .eng_det0_rd1_req_ready (hub_eng_det0_rd1_req_ready),
        .eng_det0_rd1_req_addr  (eng_det0_rd1_req_addr),
        .eng_det0_rd1_rsp_valid (hub_eng_det0_rd1_rsp_valid),
        .eng_det0_rd1_rsp_ready (eng_det0_rd1_rsp_ready),
        .eng_det0_rd1_rsp_data  (eng_det0_rd1_rsp_data),
        .eng_det0_wr_valid      (eng_det0_wr_valid),
        .eng_det0_wr_ready      (hub_eng_det0_wr_ready),
        .eng_det0_wr_addr       (eng_det0_wr_addr),
        .eng_det0_wr_data       (eng_det0_wr_data),
        .eng_det0_wr_idle       (hub_eng_det0_wr_idle),
        .eng_det1_rd0_req_valid (eng_det1_rd0_req_valid),
        .eng_det1_rd0_req_ready (hub_eng_det1_rd0_req_ready),
        .eng_det1_rd0_req_addr  (eng_det1_rd0_req_addr),
        .eng_det1_rd0_rsp_valid (hub_eng_det1_rd0_rsp_valid),
        .eng_det1_rd0_rsp_ready (eng_det1_rd0_rsp_ready),
        .eng_det1_rd0_rsp_data  (eng_det1_rd0_rsp_data),
        .eng_det1_rd1_req_valid (eng_det1_rd1_req_valid),
        .eng_det1_rd1_req_ready (hub_eng_det1_rd1_req_ready),
        .eng_det1_rd1_req_addr  (eng_det1_rd1_req_addr),
        .eng_det1_rd1_rsp_valid (hub_eng_det1_rd1_rsp_valid),
        .eng_det1_rd1_rsp_ready (eng_det1_rd1_rsp_ready),
        .eng_det1_rd1_rsp_data  (eng_det1_rd1_rsp_data),
        .eng_det1_wr_valid      (eng_det1_wr_valid),
        .eng_det1_wr_ready      (hub_eng_det1_wr_ready),
        .eng_det1_wr_addr       (eng_det1_wr_addr),
        .eng_det1_wr_data       (eng_det1_wr_data),
        .eng_det1_wr_idle       (hub_eng_det1_wr_idle),
        .eng_dec0_rd0_req_valid (eng_dec0_rd0_req_valid),
        .eng_dec0_rd0_req_ready (hub_eng_dec0_rd0_req_ready),
        .eng_dec0_rd0_req_addr  (eng_dec0_rd0_req_addr),
        .eng_dec0_rd0_rsp_valid (hub_eng_dec0_rd0_rsp_valid),
        .eng_dec0_rd0_rsp_ready (eng_dec0_rd0_rsp_ready),
        .eng_dec0_rd0_rsp_data  (eng_dec0_rd0_rsp_data),
        .eng_dec0_rd1_req_valid (eng_dec0_rd1_req_valid),
        .eng_dec0_rd1_req_ready (hub_eng_dec0_rd1_req_ready),
        .eng_dec0_rd1_req_addr  (eng_dec0_rd1_req_addr),
        .eng_dec0_rd1_rsp_valid (hub_eng_dec0_rd1_rsp_valid),
        .eng_dec0_rd1_rsp_ready (eng_dec0_rd1_rsp_ready),
        .eng_dec0_rd1_rsp_data  (eng_dec0_rd1_rsp_data),
        .eng_dec0_wr_valid      (eng_dec0_wr_valid),
        .eng_dec0_wr_ready      (hub_eng_dec0_wr_ready),
        .eng_dec0_wr_addr       (eng_dec0_wr_addr),
        .eng_dec0_wr_data       (eng_dec0_wr_data),
        .eng_dec0_wr_idle       (hub_eng_dec0_wr_idle),
        .eng_dec1_rd0_req_valid (eng_dec1_rd0_req_valid),
        .eng_dec1_rd0_req_ready (hub_eng_dec1_rd0_req_ready),
        .eng_dec1_rd0_req_addr  (eng_dec1_rd0_req_addr),
        .eng_dec1_rd0_rsp_valid (hub_eng_dec1_rd0_rsp_valid),
        .eng_dec1_rd0_rsp_ready (eng_dec1_rd0_rsp_ready),
        .eng_dec1_rd0_rsp_data  (eng_dec1_rd0_rsp_data),
        .eng_dec1_rd1_req_valid (eng_dec1_rd1_req_valid),
        .eng_dec1_rd1_req_ready (hub_eng_dec1_rd1_req_ready),
        .eng_dec1_rd1_req_addr  (eng_dec1_rd1_req_addr),
        .eng_dec1_rd1_rsp_valid (hub_eng_dec1_rd1_rsp_valid),
        .eng_dec1_rd1_rsp_ready (eng_dec1_rd1_rsp_ready),
        .eng_dec1_rd1_rsp_data  (eng_dec1_rd1_rsp_data),
        .eng_dec1_wr_valid      (eng_dec1_wr_valid),
        .eng_dec1_wr_ready      (hub_eng_dec1_wr_ready),
        .eng_dec1_wr_addr       (eng_dec1_wr_addr),
        .eng_dec1_wr_data       (eng_dec1_wr_data),
        .eng_dec1_wr_idle       (hub_eng_dec1_wr_idle),
        .ing_wr_valid           (ing_wr_valid),
        .ing_wr_ready           (hub_ing_wr_ready),
        .ing_wr_addr            (ing_wr_addr),
        .ing_wr_data            (ing_wr_data),
        .ing_wr_idle            (hub_ing_wr_idle),
        .port_hold              (port_hold),
        .busy                   (hub_busy),
        .cfg_mode               (cfg_mode),
        .cfg_width              (cfg_width),
        .cfg_base               (cfg_base),
        .tbl_req                (tbl_req),
        .tbl_we                 (tbl_we),
        .tbl_sel                (tbl_sel),
        .tbl_index              (tbl_index),
        .tbl_wdata              (tbl_wdata),
        .tbl_ack                (tbl_ack),
        .tbl_rdata              (tbl_rdata),
        .q0_req_valid           (q0_req_valid),
        .q0_req_bank            (q0_req_bank),
        .q0_req_row             (q0_req_row),
        .q0_req_tag             (q0_req_tag),
        .q0_req_wdata           (q0_req_wdata),
        .q0_credit              (q0_credit),
        .q0_rtn_valid           (q0_rtn_valid),
        .q0_rtn_tag             (q0_rtn_tag),
        .q0_rtn_data            (q0_rtn_data),
        .q1_req_valid           (q1_req_valid),
        .q1_req_bank            (q1_req_bank),
        .q1_req_row             (q1_req_row),
        .q1_req_tag             (q1_req_tag),
        .q1_req_wdata           (q1_req_wdata),
        .q1_credit              (q1_credit),
        .q1_rtn_valid           (q1_rtn_valid),
        .q1_rtn_tag             (q1_rtn_tag),
        .q1_rtn_data            (q1_rtn_data),
        .q2_req_valid           (q2_req_valid),
        .q2_req_bank            (q2_req_bank),
        .q2_req_row             (q2_req_row),
        .q2_req_tag             (q2_req_tag),
        .q2_req_wdata           (q2_req_wdata),
        .q2_credit              (q2_credit),
        .q2_rtn_valid           (q2_rtn_valid),
        .q2_rtn_tag             (q2_rtn_tag),
        .q2_rtn_data            (q2_rtn_data),
        .q3_req_valid           (q3_req_valid),
        .q3_req_bank            (q3_req_bank),
        .q3_req_row             (q3_req_row),
        .q3_req_tag             (q3_req_tag),
        .q3_req_wdata           (q3_req_wdata),
        .q3_credit              (q3_credit),
        .q3_rtn_valid           (q3_rtn_valid),
        .q3_rtn_tag             (q3_rtn_tag),
        .q3_rtn_data            (q3_rtn_data)
    );

    // ------------------------------------------------------------------------
    // Quads, u_quad0 at the north
    // ------------------------------------------------------------------------

    xbar_quad u_quad0 (
        .clk_core   (clk_quad0),
        .rst_core_n (core_reset_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[1:0]),
        .scan_out   (scan_out[1:0]),
        .req_valid  (q0_req_valid),
        .req_bank   (q0_req_bank),
        .req_row    (q0_req_row),
        .req_tag    (q0_req_tag),
        .req_wdata  (q0_req_wdata),
        .credit     (q0_credit),
        .rtn_valid  (q0_rtn_valid),
        .rtn_tag    (q0_rtn_tag),
        .rtn_data   (q0_rtn_data)
    );

    xbar_quad u_quad1 (
        .clk_core   (clk_quad1),
        .rst_core_n (core_reset_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:2]),
        .scan_out   (scan_out[3:2]),
        .req_valid  (q1_req_valid),
        .req_bank   (q1_req_bank),
        .req_row    (q1_req_row),
        .req_tag    (q1_req_tag),
        .req_wdata  (q1_req_wdata),
        .credit     (q1_credit),
        .rtn_valid  (q1_rtn_valid),
        .rtn_tag    (q1_rtn_tag),
        .rtn_data   (q1_rtn_data)
    );

    xbar_quad u_quad2 (
        .clk_core   (clk_quad2),
        .rst_core_n (core_reset_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[5:4]),
        .scan_out   (scan_out[5:4]),
        .req_valid  (q2_req_valid),
        .req_bank   (q2_req_bank),
        .req_row    (q2_req_row),
        .req_tag    (q2_req_tag),
        .req_wdata  (q2_req_wdata),
        .credit     (q2_credit),
        .rtn_valid  (q2_rtn_valid),
        .rtn_tag    (q2_rtn_tag),
        .rtn_data   (q2_rtn_data)
    );

    xbar_quad u_quad3 (
        .clk_core   (clk_quad3),
        .rst_core_n (core_reset_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:6]),
        .scan_out   (scan_out[7:6]),
        .req_valid  (q3_req_valid),
        .req_bank   (q3_req_bank),
        .req_row    (q3_req_row),
        .req_tag    (q3_req_tag),
        .req_wdata  (q3_req_wdata),
        .credit     (q3_credit),
        .rtn_valid  (q3_rtn_valid),
        .rtn_tag    (q3_rtn_tag),
        .rtn_data   (q3_rtn_data)
    );

    // ------------------------------------------------------------------------
    // Top scan chains
    // ------------------------------------------------------------------------

    // Core and register chains of the top, stitched at scan insertion
    assign scan_out[14] = 1'b0;
    assign scan_out[15] = 1'b0;

endmodule
