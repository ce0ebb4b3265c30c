// ----------------------------------------------------------------------------
// xbar_hub.v : port hub, address generation, links and reorder
// ----------------------------------------------------------------------------

`include "xbar_defs.vh"

module xbar_hub #(
  parameter TAG_WIDTH = `XBAR_TAG_WIDTH
) (
  input                        clk_core,
  input                        rst_core_n,
  input                        scan_en,
  input      [5:0]             scan_in,
  output     [5:0]             scan_out,

  // Read streams
  input                        eng_det0_rd0_req_valid,
  output                       eng_det0_rd0_req_ready,
  input      [11:0]            eng_det0_rd0_req_addr,
  output                       eng_det0_rd0_rsp_valid,
  input                        eng_det0_rd0_rsp_ready,
  output     [63:0]            eng_det0_rd0_rsp_data,
  input                        eng_det0_rd1_req_valid,
  output                       eng_det0_rd1_req_ready,
  input      [11:0]            eng_det0_rd1_req_addr,
  output                       eng_det0_rd1_rsp_valid,
  input                        eng_det0_rd1_rsp_ready,
  output     [63:0]            eng_det0_rd1_rsp_data,
  input                        eng_det1_rd0_req_valid,
  output                       eng_det1_rd0_req_ready,
  input      [11:0]            eng_det1_rd0_req_addr,
  output                       eng_det1_rd0_rsp_valid,
  input                        eng_det1_rd0_rsp_ready,
  output     [63:0]            eng_det1_rd0_rsp_data,
  input                        eng_det1_rd1_req_valid,
  output                       eng_det1_rd1_req_ready,
  input      [11:0]            eng_det1_rd1_req_addr,
  output                       eng_det1_rd1_rsp_valid,
  input                        eng_det1_rd1_rsp_ready,
  output     [63:0]            eng_det1_rd1_rsp_data,
  input                        eng_dec0_rd0_req_valid,
  output                       eng_dec0_rd0_req_ready,
  input      [11:0]            eng_dec0_rd0_req_addr,
  output                       eng_dec0_rd0_rsp_valid,
  input                        eng_dec0_rd0_rsp_ready,
  output     [63:0]            eng_dec0_rd0_rsp_data,
  input                        eng_dec0_rd1_req_valid,
  output                       eng_dec0_rd1_req_ready,
  input      [11:0]            eng_dec0_rd1_req_addr,
  output                       eng_dec0_rd1_rsp_valid,
  input                        eng_dec0_rd1_rsp_ready,
  output     [63:0]            eng_dec0_rd1_rsp_data,
  input                        eng_dec1_rd0_req_valid,
  output                       eng_dec1_rd0_req_ready,
  input      [11:0]            eng_dec1_rd0_req_addr,
  output                       eng_dec1_rd0_rsp_valid,
  input                        eng_dec1_rd0_rsp_ready,
  output     [63:0]            eng_dec1_rd0_rsp_data,
  input                        eng_dec1_rd1_req_valid,
  output                       eng_dec1_rd1_req_ready,
  input      [11:0]            eng_dec1_rd1_req_addr,
  output                       eng_dec1_rd1_rsp_valid,
  input                        eng_dec1_rd1_rsp_ready,
  output     [63:0]            eng_dec1_rd1_rsp_data,

  // Write streams
  input                        eng_det0_wr_valid,
  output                       eng_det0_wr_ready,
  input      [11:0]            eng_det0_wr_addr,
  input      [63:0]            eng_det0_wr_data,
  output                       eng_det0_wr_idle,
  input                        eng_det1_wr_valid,
  output                       eng_det1_wr_ready,
  input      [11:0]            eng_det1_wr_addr,
  input      [63:0]            eng_det1_wr_data,
  output                       eng_det1_wr_idle,
  input                        eng_dec0_wr_valid,
  output                       eng_dec0_wr_ready,
  input      [11:0]            eng_dec0_wr_addr,
  input      [63:0]            eng_dec0_wr_data,
  output                       eng_dec0_wr_idle,
  input                        eng_dec1_wr_valid,
  output                       eng_dec1_wr_ready,
  input      [11:0]            eng_dec1_wr_addr,
  input      [63:0]            eng_dec1_wr_data,
  output                       eng_dec1_wr_idle,
  input                        ing_wr_valid,
  output                       ing_wr_ready,
  input      [11:0]            ing_wr_addr,
  input      [63:0]            ing_wr_data,
  output                       ing_wr_idle,

  // Control and configuration
  input                        port_hold,
  output reg                   busy,
  input      [13*2-1:0]        cfg_mode,
  input      [13*4-1:0]        cfg_width,
  input      [13*12-1:0]       cfg_base,

  // Schedule table access
  input                        tbl_req,
  input                        tbl_we,
  input                        tbl_sel,
  input      [7:0]             tbl_index,
  input      [31:0]            tbl_wdata,
  output                       tbl_ack,
  output     [31:0]            tbl_rdata,

  // Quad 0 link
  output     [12:0]            q0_req_valid,
  output     [13*2-1:0]        q0_req_bank,
  output     [13*8-1:0]        q0_req_row,
  output     [8*TAG_WIDTH-1:0] q0_req_tag,
  output     [5*64-1:0]        q0_req_wdata,
  input      [12:0]            q0_credit,
  input      [7:0]             q0_rtn_valid,
  input      [8*TAG_WIDTH-1:0] q0_rtn_tag,
  input      [8*64-1:0]        q0_rtn_data,

  // Quad 1 link
  output     [12:0]            q1_req_valid,
  output     [13*2-1:0]        q1_req_bank,
  output     [13*8-1:0]        q1_req_row,
  output     [8*TAG_WIDTH-1:0] q1_req_tag,
  output     [5*64-1:0]        q1_req_wdata,
  input      [12:0]            q1_credit,
  input      [7:0]             q1_rtn_valid,
  input      [8*TAG_WIDTH-1:0] q1_rtn_tag,
  input      [8*64-1:0]        q1_rtn_data,

  // Quad 2 link
  output     [12:0]            q2_req_valid,
  output     [13*2-1:0]        q2_req_bank,
  output     [13*8-1:0]        q2_req_row,
  output     [8*TAG_WIDTH-1:0] q2_req_tag,
  output     [5*64-1:0]        q2_req_wdata,
  input      [12:0]            q2_credit,
  input      [7:0]             q2_rtn_valid,
  input      [8*TAG_WIDTH-1:0] q2_rtn_tag,
  input      [8*64-1:0]        q2_rtn_data,

  // Quad 3 link
  output     [12:0]            q3_req_valid,
  output     [13*2-1:0]        q3_req_bank,
  output     [13*8-1:0]        q3_req_row,
  output     [8*TAG_WIDTH-1:0] q3_req_tag,
  output     [5*64-1:0]        q3_req_wdata,
  input      [12:0]            q3_credit,
  input      [7:0]             q3_rtn_valid,
  input      [8*TAG_WIDTH-1:0] q3_rtn_tag,
  input      [8*64-1:0]        q3_rtn_data
);

  // ==========================================================================
  // Stream ports by lane and writer
  // ==========================================================================

  wire [7:0]      read_req_valid;
  wire [7:0]      read_req_ready;
  wire [8*12-1:0] read_req_addr;
  wire [7:0]      read_rsp_valid;
  wire [7:0]      read_rsp_ready;
  wire [8*64-1:0] read_rsp_data;

  wire [4:0]      write_valid;
  wire [4:0]      write_ready;
  wire [5*12-1:0] write_addr;
  wire [5*64-1:0] write_data;
  wire [4:0]      write_idle;

  assign read_req_valid[0]      = eng_det0_rd0_req_valid;
  assign eng_det0_rd0_req_ready = read_req_ready[0];
  assign read_req_addr[11:0]    = eng_det0_rd0_req_addr;
  assign eng_det0_rd0_rsp_valid = read_rsp_valid[0];
  assign read_rsp_ready[0]      = eng_det0_rd0_rsp_ready;
  assign eng_det0_rd0_rsp_data  = read_rsp_data[63:0];

  assign read_req_valid[1]      = eng_det0_rd1_req_valid;
  assign eng_det0_rd1_req_ready = read_req_ready[1];
  assign read_req_addr[23:12]   = eng_det0_rd1_req_addr;
  assign eng_det0_rd1_rsp_valid = read_rsp_valid[1];
  assign read_rsp_ready[1]      = eng_det0_rd1_rsp_ready;
  assign eng_det0_rd1_rsp_data  = read_rsp_data[127:64];

  assign read_req_valid[2]      = eng_det1_rd0_req_valid;
  assign eng_det1_rd0_req_ready = read_req_ready[2];
  assign read_req_addr[35:24]   = eng_det1_rd0_req_addr;
  assign eng_det1_rd0_rsp_valid = read_rsp_valid[2];
  assign read_rsp_ready[2]      = eng_det1_rd0_rsp_ready;
  assign eng_det1_rd0_rsp_data  = read_rsp_data[191:128];

  assign read_req_valid[3]      = eng_det1_rd1_req_valid;
  assign eng_det1_rd1_req_ready = read_req_ready[3];
  assign read_req_addr[47:36]   = eng_det1_rd1_req_addr;
  assign eng_det1_rd1_rsp_valid = read_rsp_valid[3];
  assign read_rsp_ready[3]      = eng_det1_rd1_rsp_ready;
  assign eng_det1_rd1_rsp_data  = read_rsp_data[255:192];

  assign read_req_valid[4]      = eng_dec0_rd0_req_valid;
  assign eng_dec0_rd0_req_ready = read_req_ready[4];
  assign read_req_addr[59:48]   = eng_dec0_rd0_req_addr;
  assign eng_dec0_rd0_rsp_valid = read_rsp_valid[4];
  assign read_rsp_ready[4]      = eng_dec0_rd0_rsp_ready;
  assign eng_dec0_rd0_rsp_data  = read_rsp_data[319:256];

  assign read_req_valid[5]      = eng_dec0_rd1_req_valid;
  assign eng_dec0_rd1_req_ready = read_req_ready[5];
  assign read_req_addr[71:60]   = eng_dec0_rd1_req_addr;
  assign eng_dec0_rd1_rsp_valid = read_rsp_valid[5];
  assign read_rsp_ready[5]      = eng_dec0_rd1_rsp_ready;
  assign eng_dec0_rd1_rsp_data  = read_rsp_data[383:320];

  assign read_req_valid[6]      = eng_dec1_rd0_req_valid;
  assign eng_dec1_rd0_req_ready = read_req_ready[6];
  assign read_req_addr[83:72]   = eng_dec1_rd0_req_addr;
  assign eng_dec1_rd0_rsp_valid = read_rsp_valid[6];
  assign read_rsp_ready[6]      = eng_dec1_rd0_rsp_ready;
  assign eng_dec1_rd0_rsp_data  = read_rsp_data[447:384];

  assign read_req_valid[7]      = eng_dec1_rd1_req_valid;
  assign eng_dec1_rd1_req_ready = read_req_ready[7];
  assign read_req_addr[95:84]   = eng_dec1_rd1_req_addr;
  assign eng_dec1_rd1_rsp_valid = read_rsp_valid[7];
  assign read_rsp_ready[7]      = eng_dec1_rd1_rsp_ready;
  assign eng_dec1_rd1_rsp_data  = read_rsp_data[511:448];

  assign write_valid[0]    = eng_det0_wr_valid;
  assign eng_det0_wr_ready = write_ready[0];
  assign write_addr[11:0]  = eng_det0_wr_addr;
  assign write_data[63:0]  = eng_det0_wr_data;
  assign eng_det0_wr_idle  = write_idle[0];

  assign write_valid[1]     = eng_det1_wr_valid;
  assign eng_det1_wr_ready  = write_ready[1];
  assign write_addr[23:12]  = eng_det1_wr_addr;
  assign write_data[127:64] = eng_det1_wr_data;
  assign eng_det1_wr_idle   = write_idle[1];

  assign write_valid[2]      = eng_dec0_wr_valid;
  assign eng_dec0_wr_ready   = write_ready[2];
  assign write_addr[35:24]   = eng_dec0_wr_addr;
  assign write_data[191:128] = eng_dec0_wr_data;
  assign eng_dec0_wr_idle    = write_idle[2];

  assign write_valid[3]      = eng_dec1_wr_valid;
  assign eng_dec1_wr_ready   = write_ready[3];
  assign write_addr[47:36]   = eng_dec1_wr_addr;
  assign write_data[255:192] = eng_dec1_wr_data;
  assign eng_dec1_wr_idle    = write_idle[3];

  assign write_valid[4]      = ing_wr_valid;
  assign ing_wr_ready        = write_ready[4];
  assign write_addr[59:48]   = ing_wr_addr;
  assign write_data[319:256] = ing_wr_data;
  assign ing_wr_idle         = write_idle[4];

  // ==========================================================================
  // Quad link ports
  // ==========================================================================

  wire [4*13-1:0]          quad_credit    = {q3_credit, q2_credit, q1_credit, q0_credit};
  wire [4*8-1:0]           quad_rtn_valid = {q3_rtn_valid, q2_rtn_valid, q1_rtn_valid, q0_rtn_valid};
  wire [4*8*TAG_WIDTH-1:0] quad_rtn_tag   = {q3_rtn_tag, q2_rtn_tag, q1_rtn_tag, q0_rtn_tag};
  wire [4*8*64-1:0]        quad_rtn_data  = {q3_rtn_data, q2_rtn_data, q1_rtn_data, q0_rtn_data};

  wire [4*13-1:0]          link_issue;
  wire [4*13-1:0]          link_valid;
  wire [4*13*2-1:0]        link_bank;
  wire [4*13*8-1:0]        link_row;
  wire [4*8*TAG_WIDTH-1:0] link_tag;
  wire [4*5*64-1:0]        link_wdata;

  // ==========================================================================
  // Schedule tables
  // ==========================================================================

  wire [1:0]  access_valid;
  wire        access_write;
  wire [7:0]  access_index;
  wire [31:0] access_word;
  wire [31:0] table_read_word0;
  wire [31:0] table_read_word1;
  wire [1:0]  table_write = access_valid & {2{access_write}};

  wire [5:0]     fetch_want;
  wire [6*8-1:0] fetch_index;
  wire [5:0]     fetch_grant;
  wire [5:0]     fill_valid;

  hub_table_port u_table_port (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .tbl_req      (tbl_req),
    .tbl_we       (tbl_we),
    .tbl_sel      (tbl_sel),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_index (access_index),
    .access_word  (access_word),
    .read_word0   (table_read_word0),
    .read_word1   (table_read_word1)
  );

  hub_schedule u_schedule0 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .access_valid (access_valid[0]),
    .access_write (access_write),
    .access_index (access_index),
    .access_word  (access_word),
    .read_word    (table_read_word0),
    .fetch_want   (fetch_want[2:0]),
    .fetch_index  (fetch_index[23:0]),
    .fetch_grant  (fetch_grant[2:0]),
    .fill_valid   (fill_valid[2:0])
  );

  hub_schedule u_schedule1 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .access_valid (access_valid[1]),
    .access_write (access_write),
    .access_index (access_index),
    .access_word  (access_word),
    .read_word    (table_read_word1),
    .fetch_want   (fetch_want[5:3]),
    .fetch_index  (fetch_index[47:24]),
    .fetch_grant  (fetch_grant[5:3]),
    .fill_valid   (fill_valid[5:3])
  );

  // ==========================================================================
  // Streams
  // ==========================================================================

  wire [13*4-1:0]            stream_issue;
  wire [13*2-1:0]            stream_bank_inverted;
  wire [13*8-1:0]            stream_row_inverted;
  wire [12:0]                stream_busy;
  wire [12:0]                lookup_valid;
  wire [13*8-1:0]            lookup_entry;
  wire [13*4-1:0]            lookup_offset;
  wire [12:0]                entry_ready;
  wire [13*5-1:0]            entry_rotation;
  wire [12:0]                generate_load;
  wire [13*5-1:0]            rotation_sum;
  wire [13*12-1:0]           circulant_address;
  wire [8*TAG_WIDTH-1:0]     lane_tag;
  wire [7:0]                 lane_busy;
  wire [5*64-1:0]            writer_data_inverted;
  wire [8*(TAG_WIDTH+1)-1:0] landing_count;

  // Read streams, requester = lane + lane / 2
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : gen_read
      localparam integer REQUESTER = lane + lane / 2;

      wire                 tag_available_next;
      wire                 tag_take;
      wire                 drain_valid;
      wire [TAG_WIDTH-1:0] drain_tag;
      wire [63:0]          drain_data;

      hub_read_stream u_stream (
        .clk_core            (clk_core),
        .rst_core_n          (rst_core_n),
        .port_hold           (port_hold),
        .req_valid           (read_req_valid[lane]),
        .req_ready           (read_req_ready[lane]),
        .req_addr            (read_req_addr[12*lane +: 12]),
        .mode                (cfg_mode[2*REQUESTER +: 2]),
        .width               (cfg_width[4*REQUESTER +: 4]),
        .base                (cfg_base[12*REQUESTER +: 12]),
        .decoder             (REQUESTER >= 6),
        .lookup_valid        (lookup_valid[REQUESTER]),
        .lookup_entry        (lookup_entry[8*REQUESTER +: 8]),
        .lookup_offset       (lookup_offset[4*REQUESTER +: 4]),
        .entry_ready         (entry_ready[REQUESTER]),
        .entry_rotation      (entry_rotation[5*REQUESTER +: 5]),
        .generate_load       (generate_load[REQUESTER]),
        .rotation_sum        (rotation_sum[5*REQUESTER +: 5]),
        .circulant_address   (circulant_address[12*REQUESTER +: 12]),
        .tag_available_next  (tag_available_next),
        .tag_take            (tag_take),
        .credit              ({quad_credit[39+REQUESTER], quad_credit[26+REQUESTER], quad_credit[13+REQUESTER], quad_credit[REQUESTER]}),
        .issue               (stream_issue[4*REQUESTER +: 4]),
        .issue_row_inverted  (stream_row_inverted[8*REQUESTER +: 8]),
        .issue_bank_inverted (stream_bank_inverted[2*REQUESTER +: 2]),
        .busy                (stream_busy[REQUESTER])
      );

      hub_landing u_landing (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .rtn_valid   ({quad_rtn_valid[24+lane], quad_rtn_valid[16+lane], quad_rtn_valid[8+lane], quad_rtn_valid[lane]}),
        .rtn_tag     ({quad_rtn_tag[TAG_WIDTH*(24+lane) +: TAG_WIDTH], quad_rtn_tag[TAG_WIDTH*(16+lane) +: TAG_WIDTH],
                       quad_rtn_tag[TAG_WIDTH*(8+lane) +: TAG_WIDTH], quad_rtn_tag[TAG_WIDTH*lane +: TAG_WIDTH]}),
        .rtn_data    ({quad_rtn_data[64*(24+lane) +: 64], quad_rtn_data[64*(16+lane) +: 64],
                       quad_rtn_data[64*(8+lane) +: 64], quad_rtn_data[64*lane +: 64]}),
        .drain_valid (drain_valid),
        .drain_tag   (drain_tag),
        .drain_data  (drain_data),
        .occupancy   (landing_count[(TAG_WIDTH+1)*lane +: TAG_WIDTH+1])
      );

      hub_reorder u_reorder (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .drain_valid        (drain_valid),
        .drain_tag          (drain_tag),
        .drain_data         (drain_data),
        .tag_take           (tag_take),
        .tag_next           (lane_tag[TAG_WIDTH*lane +: TAG_WIDTH]),
        .tag_available_next (tag_available_next),
        .rsp_valid          (read_rsp_valid[lane]),
        .rsp_ready          (read_rsp_ready[lane]),
        .rsp_data           (read_rsp_data[64*lane +: 64]),
        .busy               (lane_busy[lane])
      );
    end
  endgenerate

  // Write streams, writers 0 to 3 are requesters 2, 5, 8, 11 and ingest is 12
  genvar writer;
  generate
    for (writer = 0; writer < 5; writer = writer + 1) begin : gen_write
      localparam integer REQUESTER = (writer == 4) ? 12 : 3 * writer + 2;

      hub_write_stream u_stream (
        .clk_core            (clk_core),
        .rst_core_n          (rst_core_n),
        .port_hold           (port_hold),
        .valid               (write_valid[writer]),
        .ready               (write_ready[writer]),
        .addr                (write_addr[12*writer +: 12]),
        .data                (write_data[64*writer +: 64]),
        .idle                (write_idle[writer]),
        .mode                (cfg_mode[2*REQUESTER +: 2]),
        .width               (cfg_width[4*REQUESTER +: 4]),
        .base                (cfg_base[12*REQUESTER +: 12]),
        .decoder             ((REQUESTER >= 6) && (REQUESTER <= 11)),
        .lookup_valid        (lookup_valid[REQUESTER]),
        .lookup_entry        (lookup_entry[8*REQUESTER +: 8]),
        .lookup_offset       (lookup_offset[4*REQUESTER +: 4]),
        .entry_ready         (entry_ready[REQUESTER]),
        .entry_rotation      (entry_rotation[5*REQUESTER +: 5]),
        .generate_load       (generate_load[REQUESTER]),
        .rotation_sum        (rotation_sum[5*REQUESTER +: 5]),
        .circulant_address   (circulant_address[12*REQUESTER +: 12]),
        .credit              ({quad_credit[39+REQUESTER], quad_credit[26+REQUESTER], quad_credit[13+REQUESTER], quad_credit[REQUESTER]}),
        .issue               (stream_issue[4*REQUESTER +: 4]),
        .issue_row_inverted  (stream_row_inverted[8*REQUESTER +: 8]),
        .issue_bank_inverted (stream_bank_inverted[2*REQUESTER +: 2]),
        .issue_data_inverted (writer_data_inverted[64*writer +: 64]),
        .busy                (stream_busy[REQUESTER])
      );
    end
  endgenerate

  // ==========================================================================
  // Entry caches of the decoder streams
  // ==========================================================================

  // Requesters 6 to 8 use table 0 and 9 to 11 use table 1
  genvar requester;
  generate
    for (requester = 0; requester < 13; requester = requester + 1) begin : gen_entry
      if ((requester >= 6) && (requester <= 11)) begin : gen_cache
        localparam integer CLIENT = requester - 6;
        localparam integer TABLE  = CLIENT / 3;

        wire [11:0] entry_base;
        wire [4:0]  entry_length;

        hub_entry_cache u_cache (
          .clk_core       (clk_core),
          .rst_core_n     (rst_core_n),
          .lookup_valid   (lookup_valid[requester]),
          .lookup_entry   (lookup_entry[8*requester +: 8]),
          .lookup_offset  (lookup_offset[4*requester +: 4]),
          .entry_ready    (entry_ready[requester]),
          .entry_base     (entry_base),
          .entry_length   (entry_length),
          .entry_rotation (entry_rotation[5*requester +: 5]),
          .fetch_want     (fetch_want[CLIENT]),
          .fetch_index    (fetch_index[8*CLIENT +: 8]),
          .fetch_grant    (fetch_grant[CLIENT]),
          .fill_valid     (fill_valid[CLIENT]),
          .fill_word      ((TABLE == 1) ? table_read_word1[20:0] : table_read_word0[20:0]),
          .write_valid    (table_write[TABLE]),
          .write_index    (access_index),
          .write_word     (access_word[20:0])
        );

        hub_circulant u_circulant (
          .clk_core     (clk_core),
          .load         (generate_load[requester]),
          .entry_base   (entry_base),
          .entry_length (entry_length),
          .rotation_sum (rotation_sum[5*requester +: 5]),
          .address      (circulant_address[12*requester +: 12])
        );
      end else begin : gen_none
        wire unused_lookup = lookup_valid[requester] | (|lookup_entry[8*requester +: 8]) | (|lookup_offset[4*requester +: 4]);
        wire unused_step   = generate_load[requester] | (|rotation_sum[5*requester +: 5]);

        assign entry_ready[requester]                = 1'b0;
        assign entry_rotation[5*requester +: 5]      = 5'd0;
        assign circulant_address[12*requester +: 12] = 12'd0;
      end
    end
  endgenerate

  // ==========================================================================
  // Links
  // ==========================================================================

  // Link fields travel inverted, see the link registers
  wire [8*TAG_WIDTH-1:0] lane_tag_inverted = ~lane_tag;

  genvar quad;
  generate
    for (quad = 0; quad < 4; quad = quad + 1) begin : gen_link
      for (requester = 0; requester < 13; requester = requester + 1) begin : gen_issue
        assign link_issue[13*quad + requester] = stream_issue[4*requester + quad];
      end

      hub_link u_link (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .issue          (link_issue[13*quad +: 13]),
        .bank_inverted  (stream_bank_inverted),
        .row_inverted   (stream_row_inverted),
        .tag_inverted   (lane_tag_inverted),
        .wdata_inverted (writer_data_inverted),
        .req_valid      (link_valid[13*quad +: 13]),
        .req_bank       (link_bank[26*quad +: 26]),
        .req_row        (link_row[104*quad +: 104]),
        .req_tag        (link_tag[8*TAG_WIDTH*quad +: 8*TAG_WIDTH]),
        .req_wdata      (link_wdata[320*quad +: 320])
      );
    end
  endgenerate

  assign q0_req_valid = link_valid[12:0];
  assign q1_req_valid = link_valid[25:13];
  assign q2_req_valid = link_valid[38:26];
  assign q3_req_valid = link_valid[51:39];

  assign q0_req_bank = link_bank[25:0];
  assign q1_req_bank = link_bank[51:26];
  assign q2_req_bank = link_bank[77:52];
  assign q3_req_bank = link_bank[103:78];

  assign q0_req_row = link_row[103:0];
  assign q1_req_row = link_row[207:104];
  assign q2_req_row = link_row[311:208];
  assign q3_req_row = link_row[415:312];

  assign q0_req_tag = link_tag[8*TAG_WIDTH-1:0];
  assign q1_req_tag = link_tag[16*TAG_WIDTH-1:8*TAG_WIDTH];
  assign q2_req_tag = link_tag[24*TAG_WIDTH-1:16*TAG_WIDTH];
  assign q3_req_tag = link_tag[32*TAG_WIDTH-1:24*TAG_WIDTH];

  assign q0_req_wdata = link_wdata[319:0];
  assign q1_req_wdata = link_wdata[639:320];
  assign q2_req_wdata = link_wdata[959:640];
  assign q3_req_wdata = link_wdata[1279:960];

  // ==========================================================================
  // Status
  // ==========================================================================

  always @(posedge clk_core) begin
    if (!rst_core_n)
      busy <= 1'b0;
    else
      busy <= (|stream_busy) | (|lane_busy) | (|link_valid) | (|landing_count);
  end

  // Scan chains are stitched after synthesis
  wire unused_scan = scan_en | (|scan_in);

  assign scan_out = 6'd0;

endmodule
