// ----------------------------------------------------------------------------
// xbar_tb.sv : self-checking testbench of the crossbar top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

`include "xbar_defs.vh"

// ============================================================================
// Expected read response
// ============================================================================
class read_expect;
  bit [63:0] allowed[$];
  int        addresses[$];
  bit        check;
  bit        settled;
  int        address;
  int        write_count;
  int        port_address;
  int        accept_edge;
  int        seen_edge;
endclass

module xbar_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  STREAMS        = 13;
  localparam int  LANES          = 8;
  localparam int  WRITERS        = 5;
  localparam int  WORDS          = 4096;
  localparam int  DEPTH          = `XBAR_QUEUE_DEPTH;
  localparam int  OUTSTANDING    = 22;
  localparam int  READ_LATENCY   = 13;
  localparam int  WAKE_BOUND     = 12;
  localparam int  WRITE_IDLE     = 12;
  localparam int  READY_BOUND    = 16;
  localparam int  REG_BOUND      = 16;
  localparam real RESET_MIN_NS   = 40.0;
  localparam real REG_PERIOD     = 10.0;
  localparam int  RATE_TARGET    = (DEPTH >= 4) ? 90 : 85;
  localparam int  HELD_MINIMUM   = 24;

  // Arrays of queues have a power-of-two size, because Verilator 5.046 drops
  // pushes to an element of a queue array whose bound check is not a mask.
  // Loops carry unroll_disable, or Verilator unrolls the tests into one
  // coroutine too large for the C++ compiler.
  localparam int  QUEUE_SLOTS    = 16;

  localparam [7:0]  REG_ID        = 8'h00;
  localparam [7:0]  REG_CTRL      = 8'h01;
  localparam [7:0]  REG_IDLE_TIME = 8'h02;
  localparam [7:0]  REG_STATUS    = 8'h03;
  localparam [7:0]  REG_TBL_INDEX = 8'h04;
  localparam [7:0]  REG_TBL_DATA  = 8'h05;
  localparam [7:0]  REG_STREAM    = 8'h10;
  localparam [31:0] ID_VALUE      = 32'h5842_4152;
  localparam [31:0] STREAM_MASK   = 32'h0FFF_00F3;

  // ==========================================================================
  // Stream numbering
  // ==========================================================================
  int lane_stream   [LANES]   = '{0, 1, 3, 4, 6, 7, 9, 10};
  int writer_stream [WRITERS] = '{2, 5, 8, 11, 12};

  function automatic bit is_reader(int r);
    return r != 12 && (r % 3) != 2;
  endfunction

  function automatic int lane_of(int r);
    return (r / 3) * 2 + (r % 3);
  endfunction

  function automatic int writer_of(int r);
    return (r == 12) ? 4 : r / 3;
  endfunction

  // Hash, used only to aim stimulus at one quad and bank
  function automatic int quad_of(int a);
    return (a ^ (a >> 2) ^ (a >> 4) ^ (a >> 6) ^ (a >> 8) ^ (a >> 10)) & 3;
  endfunction

  function automatic int bank_of(int a);
    return ((a >> 2) ^ (a >> 6) ^ (a >> 10)) & 3;
  endfunction

  function automatic int address_for(int quad, int bank, int row);
    int a;
    a = (row & 255) << 4;
    a = a | (((bank ^ (a >> 6) ^ (a >> 10)) & 3) << 2);
    a = a | ((quad ^ (a >> 2) ^ (a >> 4) ^ (a >> 6) ^ (a >> 8) ^ (a >> 10)) & 3);
    return a;
  endfunction

  function automatic bit [63:0] pattern(int generation, int a);
    bit [11:0] g;
    bit [11:0] w;
    g = generation[11:0];
    w = a[11:0];
    return {g, w, 8'h5A, g[7:0] ^ 8'hC3, ~w, w ^ 12'hA5C};
  endfunction

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  real core_period = 1.176;
  real reg_phase   = 3.3;

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;

  logic [12:0] req_valid = '0;
  logic [11:0] req_addr [STREAMS];
  logic [63:0] req_data [STREAMS];
  wire  [12:0] req_ready;
  logic [7:0]  rsp_ready = '0;
  wire  [7:0]  rsp_valid;
  wire  [63:0] rsp_data [LANES];
  wire  [4:0]  wr_idle;

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [15:0] scan_out;

  xbar_top dut (
    .clk_core               (clk_core),
    .clk_reg                (clk_reg),
    .rst_core_n             (rst_core_n),
    .rst_reg_n              (rst_reg_n),
    .eng_det0_rd0_req_valid (req_valid[0]),
    .eng_det0_rd0_req_ready (req_ready[0]),
    .eng_det0_rd0_req_addr  (req_addr[0]),
    .eng_det0_rd0_rsp_valid (rsp_valid[0]),
    .eng_det0_rd0_rsp_ready (rsp_ready[0]),
    .eng_det0_rd0_rsp_data  (rsp_data[0]),
    .eng_det0_rd1_req_valid (req_valid[1]),
    .eng_det0_rd1_req_ready (req_ready[1]),
    .eng_det0_rd1_req_addr  (req_addr[1]),
    .eng_det0_rd1_rsp_valid (rsp_valid[1]),
    .eng_det0_rd1_rsp_ready (rsp_ready[1]),
    .eng_det0_rd1_rsp_data  (rsp_data[1]),
    .eng_det0_wr_valid      (req_valid[2]),
    .eng_det0_wr_ready      (req_ready[2]),
    .eng_det0_wr_addr       (req_addr[2]),
    .eng_det0_wr_data       (req_data[2]),
    .eng_det0_wr_idle       (wr_idle[0]),
    .eng_det1_rd0_req_valid (req_valid[3]),
    .eng_det1_rd0_req_ready (req_ready[3]),
    .eng_det1_rd0_req_addr  (req_addr[3]),
    .eng_det1_rd0_rsp_valid (rsp_valid[2]),
    .eng_det1_rd0_rsp_ready (rsp_ready[2]),
    .eng_det1_rd0_rsp_data  (rsp_data[2]),
    .eng_det1_rd1_req_valid (req_valid[4]),
    .eng_det1_rd1_req_ready (req_ready[4]),
    .eng_det1_rd1_req_addr  (req_addr[4]),
    .eng_det1_rd1_rsp_valid (rsp_valid[3]),
    .eng_det1_rd1_rsp_ready (rsp_ready[3]),
    .eng_det1_rd1_rsp_data  (rsp_data[3]),
    .eng_det1_wr_valid      (req_valid[5]),
    .eng_det1_wr_ready      (req_ready[5]),
    .eng_det1_wr_addr       (req_addr[5]),
    .eng_det1_wr_data       (req_data[5]),
    .eng_det1_wr_idle       (wr_idle[1]),
    .eng_dec0_rd0_req_valid (req_valid[6]),
    .eng_dec0_rd0_req_ready (req_ready[6]),
    .eng_dec0_rd0_req_addr  (req_addr[6]),
    .eng_dec0_rd0_rsp_valid (rsp_valid[4]),
    .eng_dec0_rd0_rsp_ready (rsp_ready[4]),
    .eng_dec0_rd0_rsp_data  (rsp_data[4]),
    .eng_dec0_rd1_req_valid (req_valid[7]),
    .eng_dec0_rd1_req_ready (req_ready[7]),
    .eng_dec0_rd1_req_addr  (req_addr[7]),
    .eng_dec0_rd1_rsp_valid (rsp_valid[5]),
    .eng_dec0_rd1_rsp_ready (rsp_ready[5]),
    .eng_dec0_rd1_rsp_data  (rsp_data[5]),
    .eng_dec0_wr_valid      (req_valid[8]),
    .eng_dec0_wr_ready      (req_ready[8]),
    .eng_dec0_wr_addr       (req_addr[8]),
    .eng_dec0_wr_data       (req_data[8]),
    .eng_dec0_wr_idle       (wr_idle[2]),
    .eng_dec1_rd0_req_valid (req_valid[9]),
    .eng_dec1_rd0_req_ready (req_ready[9]),
    .eng_dec1_rd0_req_addr  (req_addr[9]),
    .eng_dec1_rd0_rsp_valid (rsp_valid[6]),
    .eng_dec1_rd0_rsp_ready (rsp_ready[6]),
    .eng_dec1_rd0_rsp_data  (rsp_data[6]),
    .eng_dec1_rd1_req_valid (req_valid[10]),
    .eng_dec1_rd1_req_ready (req_ready[10]),
    .eng_dec1_rd1_req_addr  (req_addr[10]),
    .eng_dec1_rd1_rsp_valid (rsp_valid[7]),
    .eng_dec1_rd1_rsp_ready (rsp_ready[7]),
    .eng_dec1_rd1_rsp_data  (rsp_data[7]),
    .eng_dec1_wr_valid      (req_valid[11]),
    .eng_dec1_wr_ready      (req_ready[11]),
    .eng_dec1_wr_addr       (req_addr[11]),
    .eng_dec1_wr_data       (req_data[11]),
    .eng_dec1_wr_idle       (wr_idle[3]),
    .ing_wr_valid           (req_valid[12]),
    .ing_wr_ready           (req_ready[12]),
    .ing_wr_addr            (req_addr[12]),
    .ing_wr_data            (req_data[12]),
    .ing_wr_idle            (wr_idle[4]),
    .reg_req                (reg_req),
    .reg_we                 (reg_we),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .scan_en                (1'b0),
    .scan_in                (16'h0000),
    .scan_out               (scan_out)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  bit [31:0] rng_state = 32'h2545_F491;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_below(int n);
    return (n <= 1) ? 0 : int'(rnd() % n);
  endfunction

  function automatic real rnd_unit();
    return real'(rnd() % 100000) / 100000.0;
  endfunction

  // ==========================================================================
  // Failure
  // ==========================================================================
  int    cycle = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (at %0.3f ns, clk_core edge %0d)", test_name, message, $realtime, cycle);
    $finish;
  endfunction

  // ==========================================================================
  // Configuration and schedule table model
  // ==========================================================================
  bit [1:0]  cfg_mode  [STREAMS];
  bit [3:0]  cfg_width [STREAMS];
  bit [11:0] cfg_base  [STREAMS];
  bit        cfg_pending [STREAMS];
  bit [31:0] cfg_new     [STREAMS];

  bit [31:0] table_word  [2][256];
  bit        table_known [2][256];
  bit        table_pending;
  bit        table_pending_sel;
  int        table_pending_index;
  bit [31:0] table_pending_word;

  bit [8:0]  index_model = '0;

  function automatic int entry_address(bit [31:0] word, int offset);
    int length;
    length = word[20:16];
    if (length == 0 || length > 16)
      length = 16;
    return (int'(word[11:0]) + ((offset + int'(word[15:12])) % length)) % WORDS;
  endfunction

  function automatic int generate_address(int r, int p, bit [1:0] mode, bit [3:0] width, bit [11:0] base,
                                          bit [31:0] word);
    int s;
    if (mode == 2 && r >= 6 && r <= 11)
      return entry_address(word, p & 15);
    if (mode == 1 && width != 0 && width < 12) begin
      s = ((p & ((1 << width) - 1)) << (12 - width)) | (p >> width);
      return (int'(base) + s) % WORDS;
    end
    return (int'(base) + p) % WORDS;
  endfunction

  // Every physical address that a request may use, -1 where a table entry is undefined
  function automatic void physical(int r, int p, ref int list[$]);
    bit [1:0]  modes  [2];
    bit [3:0]  widths [2];
    bit [11:0] bases  [2];
    bit [31:0] words  [2];
    bit        known  [2];
    int        settings;
    int        sel;
    int        entry;
    list.delete();
    modes[0]  = cfg_mode[r];
    widths[0] = cfg_width[r];
    bases[0]  = cfg_base[r];
    settings  = 1;
    if (cfg_pending[r]) begin
      modes[1]  = cfg_new[r][1:0];
      widths[1] = cfg_new[r][7:4];
      bases[1]  = cfg_new[r][27:16];
      settings  = 2;
    end
    sel   = (r >= 9) ? 1 : 0;
    entry = (p >> 4) & 255;
    /* verilator unroll_disable */
    for (int k = 0; k < settings; k++) begin
      if (modes[k] == 2 && r >= 6 && r <= 11) begin
        words[0] = table_word[sel][entry];
        known[0] = table_known[sel][entry];
        words[1] = table_pending_word;
        known[1] = table_pending && table_pending_sel == sel[0] && table_pending_index == entry;
        if (!known[0])
          list.push_back(-1);
        else
          list.push_back(generate_address(r, p, modes[k], widths[k], bases[k], words[0]));
        if (known[1])
          list.push_back(generate_address(r, p, modes[k], widths[k], bases[k], words[1]));
      end else begin
        list.push_back(generate_address(r, p, modes[k], widths[k], bases[k], 32'h0));
      end
    end
    /* verilator unroll_disable */
    for (int i = list.size() - 1; i > 0; i--)
      for (int j = 0; j < i; j++)
        if (list[j] == list[i]) begin
          list.delete(i);
          break;
        end
  endfunction

  function automatic void reset_configuration();
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++) begin
      cfg_mode[r]  = 0;
      cfg_width[r] = 0;
      cfg_base[r]  = 0;
    end
  endfunction

  // ==========================================================================
  // Memory model in physical addresses
  // ==========================================================================
  // cand holds every value that the word may hold once all fenced writes are in;
  // pend holds writes that are accepted and not yet fenced by their stream's idle,
  // and pend_maybe marks a write that may have gone to another address instead.
  bit [63:0] cand        [WORDS][$];
  int        write_count [WORDS];
  int        pend_stream [WORDS][$];
  bit [63:0] pend_value  [WORDS][$];
  bit        pend_racing [WORDS][$];
  bit        pend_maybe  [WORDS][$];
  int        touched     [QUEUE_SLOTS][$];

  // circulant writes not yet fenced, one record per address they may use
  int        open_port    [QUEUE_SLOTS][$];
  bit [63:0] open_value   [QUEUE_SLOTS][$];
  int        open_address [QUEUE_SLOTS][$];

  read_expect expect_q [LANES][$];

  function automatic bit contains(input bit [63:0] values[$], input bit [63:0] value);
    foreach (values[i])
      if (values[i] == value)
        return 1;
    return 0;
  endfunction

  function automatic void memory_set(int a, bit [63:0] value);
    cand[a].delete();
    cand[a].push_back(value);
    pend_stream[a].delete();
    pend_value[a].delete();
    pend_racing[a].delete();
    pend_maybe[a].delete();
  endfunction

  function automatic void fence(int r);
    int        a;
    bit        found;
    bit        racing;
    bit        certain;
    bit [63:0] values[$];
    foreach (touched[r][t]) begin
      a       = touched[r][t];
      found   = 0;
      racing  = 0;
      certain = 0;
      values.delete();
      /* verilator unroll_disable */
      for (int i = 0; i < pend_stream[a].size(); i++)
        if (pend_stream[a][i] == r) begin
          found  = 1;
          racing = racing | pend_racing[a][i];
          if (pend_maybe[a][i]) begin
            if (!contains(values, pend_value[a][i]))
              values.push_back(pend_value[a][i]);
          end else begin
            certain = 1;
            values.delete();
            values.push_back(pend_value[a][i]);
          end
        end
      if (!found)
        continue;
      /* verilator unroll_disable */
      for (int i = pend_stream[a].size() - 1; i >= 0; i--)
        if (pend_stream[a][i] == r) begin
          pend_stream[a].delete(i);
          pend_value[a].delete(i);
          pend_racing[a].delete(i);
          pend_maybe[a].delete(i);
        end
      if (racing || !certain) begin
        foreach (values[i])
          if (!contains(cand[a], values[i]))
            cand[a].push_back(values[i]);
      end else begin
        cand[a].delete();
        foreach (values[i])
          cand[a].push_back(values[i]);
      end
      foreach (pend_racing[a][i])
        pend_racing[a][i] = 1;
    end
    touched[r].delete();
    open_port[r].delete();
    open_value[r].delete();
    open_address[r].delete();
  endfunction

  // A write that is accepted and not yet fenced may still look up its schedule
  // entry, so a table write started now can move it to the new address.
  function automatic void retarget(bit sel, int index, bit [31:0] word);
    int        r;
    int        count;
    int        a;
    bit        moved;
    bit [63:0] d;
    r     = sel ? 11 : 8;
    count = open_port[r].size();
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      if (((open_port[r][i] >> 4) & 255) != index)
        continue;
      a     = entry_address(word, open_port[r][i] & 15);
      d     = open_value[r][i];
      moved = 1;
      foreach (open_port[r][j])
        if (open_port[r][j] == open_port[r][i] && open_value[r][j] == d && open_address[r][j] == a)
          moved = 0;
      if (!moved)
        continue;

      // every address that the write held so far may now keep its earlier word
      foreach (open_port[r][j])
        if (open_port[r][j] == open_port[r][i] && open_value[r][j] == d)
          foreach (pend_stream[open_address[r][j]][m])
            if (pend_stream[open_address[r][j]][m] == r && pend_value[open_address[r][j]][m] == d)
              pend_maybe[open_address[r][j]][m] = 1;
      open_port[r].push_back(open_port[r][i]);
      open_value[r].push_back(d);
      open_address[r].push_back(a);
      write_count[a]++;
      overtake(a, d);
      pend_stream[a].push_back(r);
      pend_value[a].push_back(d);
      pend_racing[a].push_back(0);
      pend_maybe[a].push_back(1);
      touched[r].push_back(a);
    end
  endfunction

  // A write lost in a reset may or may not have reached its bank
  function automatic void write_uncertain(int a, bit [63:0] value);
    if (cand[a].size() != 0 && !contains(cand[a], value))
      cand[a].push_back(value);
  endfunction

  // ==========================================================================
  // Stream drivers and accounting
  // ==========================================================================
  int        stream_port [QUEUE_SLOTS][$];
  bit [63:0] stream_data [QUEUE_SLOTS][$];
  int        gap_pct     [STREAMS];
  int        pace        [STREAMS];
  int        ready_pct   [LANES];
  int        last_present     [STREAMS];
  int        first_valid_edge [STREAMS];
  int        accepts          [STREAMS];
  int        last_accept_edge [STREAMS];
  int        last_wait        [STREAMS];
  int        max_wait         [STREAMS];
  int        held_edges       [STREAMS];
  int        responses        [LANES];
  int        last_latency     [LANES];
  int        max_latency      [LANES];
  bit [63:0] last_response    [LANES];
  int        last_write_edge  [WRITERS];
  int        last_fence_edge  [WRITERS];
  int        outstanding_peak [LANES];
  int        last_response_edge [LANES];
  int        accept_log       [QUEUE_SLOTS][$];
  bit [12:0] accepted_now;
  bit        check_latency_exact;
  event      edge_done;

  // samples taken late in each cycle, valid for the next edge
  bit [12:0] sample_ready;
  bit [12:0] sample_valid;
  bit [7:0]  sample_rsp_valid;
  bit [7:0]  sample_rsp_ready;
  bit [63:0] sample_rsp_data [LANES];
  bit [4:0]  sample_idle;
  bit        sample_core_up;
  int        sample_resets;
  bit [12:0] ready_seen;
  bit [4:0]  idle_must_be_low;

  int        core_resets = 0;
  realtime   core_low_since = 0.0;
  realtime   core_release_time = 0.0;
  realtime   reg_release_time = 0.0;
  bit        monitor_enable = 0;
  bit        drop_on_core_reset = 0;

  function automatic void push_read(int r, int p);
    stream_port[r].push_back(p & 12'hFFF);
    stream_data[r].push_back(64'h0);
  endfunction

  function automatic void push_write(int r, int p, bit [63:0] d);
    stream_port[r].push_back(p & 12'hFFF);
    stream_data[r].push_back(d);
  endfunction

  // Keeps only a request that is already presented
  function automatic void truncate(int r);
    int keep;
    keep = req_valid[r] ? 1 : 0;
    while (stream_port[r].size() > keep) begin
      void'(stream_port[r].pop_back());
      void'(stream_data[r].pop_back());
    end
  endfunction

  // A read not yet presented may still be overtaken by a write to its word
  function automatic void overtake(int a, bit [63:0] value);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      foreach (expect_q[l][i]) begin
        if (expect_q[l][i].seen_edge >= 0)
          continue;
        foreach (expect_q[l][i].addresses[k])
          if (expect_q[l][i].addresses[k] == a && !contains(expect_q[l][i].allowed, value))
            expect_q[l][i].allowed.push_back(value);
      end
  endfunction

  function automatic void accept(int r);
    int         p;
    bit [63:0]  d;
    int         list[$];
    int         a;
    read_expect e;
    p = stream_port[r].pop_front();
    d = stream_data[r].pop_front();
    accepts[r]++;
    last_accept_edge[r] = cycle;
    accept_log[r].push_back(cycle);
    last_wait[r] = cycle - first_valid_edge[r];
    if (last_wait[r] > max_wait[r])
      max_wait[r] = last_wait[r];
    physical(r, p, list);
    if (is_reader(r)) begin
      e = new;
      e.port_address = p;
      e.accept_edge  = cycle;
      e.seen_edge    = -1;
      e.check        = 1;
      e.address      = (list.size() == 1) ? list[0] : -1;
      foreach (list[i]) begin
        a = list[i];
        e.addresses.push_back(a);
        if (a < 0 || cand[a].size() == 0) begin
          e.check = 0;
          continue;
        end
        foreach (cand[a][j])
          if (!contains(e.allowed, cand[a][j]))
            e.allowed.push_back(cand[a][j]);
        foreach (pend_value[a][j])
          if (!contains(e.allowed, pend_value[a][j]))
            e.allowed.push_back(pend_value[a][j]);
      end
      if (e.address >= 0) begin
        e.write_count = write_count[e.address];
        e.settled     = pend_value[e.address].size() == 0;
      end
      expect_q[lane_of(r)].push_back(e);
      if (expect_q[lane_of(r)].size() > outstanding_peak[lane_of(r)])
        outstanding_peak[lane_of(r)] = expect_q[lane_of(r)].size();
      if (expect_q[lane_of(r)].size() > OUTSTANDING)
        fail($sformatf("stream %0d accepted a read with %0d reads outstanding", r, OUTSTANDING));
    end else begin
      last_write_edge[writer_of(r)] = cycle;
      idle_must_be_low[writer_of(r)] = 1;
      if (list.size() == 0 || list[0] < 0 || list[list.size() - 1] < 0)
        fail($sformatf("testbench: write of stream %0d to port address %0h has an undefined address", r, p));

      // A write accepted while its schedule entry is rewritten lands at the old
      // or the new address, so each of them may keep its earlier word.
      foreach (list[i]) begin
        a = list[i];
        write_count[a]++;
        overtake(a, d);
        if (cfg_mode[r] == 2 && r >= 6 && r <= 11) begin
          open_port[r].push_back(p);
          open_value[r].push_back(d);
          open_address[r].push_back(a);
        end
        // a write of the value that the word already holds changes nothing
        if (list.size() == 1 && cand[a].size() == 1 && cand[a][0] == d && pend_value[a].size() == 0)
          continue;
        pend_stream[a].push_back(r);
        pend_value[a].push_back(d);
        pend_racing[a].push_back(0);
        pend_maybe[a].push_back(list.size() > 1);
        touched[r].push_back(a);
      end
    end
  endfunction

  function automatic void respond(int l);
    read_expect e;
    bit [63:0]  data;
    string      text;
    if (expect_q[l].size() == 0)
      fail($sformatf("stream %0d presented a response with no read outstanding", lane_stream[l]));
    e = expect_q[l].pop_front();
    data = sample_rsp_data[l];
    responses[l]++;
    last_response[l] = data;
    last_response_edge[l] = cycle;
    last_latency[l] = e.seen_edge - e.accept_edge;
    if (last_latency[l] > max_latency[l])
      max_latency[l] = last_latency[l];
    if (e.seen_edge - e.accept_edge < READ_LATENCY)
      fail($sformatf("stream %0d read of port %03h presented at edge %0d, %0d edges after its request (minimum %0d)",
                     lane_stream[l], e.port_address, e.seen_edge, e.seen_edge - e.accept_edge, READ_LATENCY));
    if (check_latency_exact && e.seen_edge - e.accept_edge != READ_LATENCY)
      fail($sformatf("stream %0d uncontended read of port %03h took %0d edges (exactly %0d expected)",
                     lane_stream[l], e.port_address, e.seen_edge - e.accept_edge, READ_LATENCY));
    if (e.check && !contains(e.allowed, data)) begin
      text = "";
      foreach (e.allowed[i])
        text = {text, $sformatf(" %016h", e.allowed[i])};
      fail($sformatf("stream %0d read of port %03h (physical %0d) returned %016h, expected one of%s",
                     lane_stream[l], e.port_address, e.address, data, text));
    end
    // a word that holds one of several values is settled by the first read that sees it
    if (e.check && e.settled && e.address >= 0) begin
      if (cand[e.address].size() > 1 && pend_value[e.address].size() == 0 &&
          write_count[e.address] == e.write_count)
        memory_set(e.address, data);
    end
  endfunction

  function automatic void core_reset_flush();
    /* verilator unroll_disable */
    for (int a = 0; a < WORDS; a++) begin
      foreach (pend_value[a][i])
        write_uncertain(a, pend_value[a][i]);
      pend_stream[a].delete();
      pend_value[a].delete();
      pend_racing[a].delete();
      pend_maybe[a].delete();
    end
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++) begin
      touched[r].delete();
      open_port[r].delete();
      open_value[r].delete();
      open_address[r].delete();
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      expect_q[l].delete();
    reset_configuration();
  endfunction

  always @(negedge rst_core_n) begin
    core_resets++;
    core_low_since = $realtime;
    core_reset_flush();
    if (drop_on_core_reset) begin
      req_valid = '0;
      /* verilator unroll_disable */
      for (int r = 0; r < STREAMS; r++) begin
        stream_port[r].delete();
        stream_data[r].delete();
      end
    end
  end

  always @(posedge rst_core_n)
    core_release_time = $realtime;

  always @(posedge rst_reg_n)
    reg_release_time = $realtime;

  // ==========================================================================
  // Per-cycle engine: edge processing, drive and sample
  // ==========================================================================
  function automatic void process_edge();
    bit dead;
    int list[$];
    dead = !sample_core_up || !rst_core_n || core_resets != sample_resets;

    // fences first: idle high at this edge covers writes accepted before it
    if (!dead)
      for (int w = 0; w < WRITERS; w++)
        if (sample_idle[w]) begin
          fence(writer_stream[w]);
          last_fence_edge[w] = cycle;
        end

    /* verilator unroll_disable */
    // responses before requests, since a stream may take a new read as its oldest one leaves
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      if (sample_rsp_valid[l] && sample_rsp_ready[l] && !dead)
        respond(l);

    for (int r = 0; r < STREAMS; r++)
      if (sample_valid[r] && sample_ready[r]) begin
        if (dead) begin
          if (!is_reader(r) && stream_port[r].size() != 0) begin
            physical(r, stream_port[r][0], list);
            foreach (list[i])
              if (list[i] >= 0)
                write_uncertain(list[i], stream_data[r][0]);
          end
          continue;
        end
        accept(r);
        accepted_now[r] = 1'b1;
      end else if (sample_valid[r] && !dead)
        held_edges[r]++;
  endfunction

  // Inputs change only here, away from the clock edge
  function automatic void drive();
    int p;
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++) begin
      if (accepted_now[r])
        req_valid[r] = 1'b0;
      if (req_valid[r])
        continue;
      if (stream_port[r].size() == 0)
        continue;
      if (cycle - last_present[r] < pace[r])
        continue;
      if (gap_pct[r] > 0 && rnd_below(100) < gap_pct[r])
        continue;
      p                   = stream_port[r][0];
      req_valid[r]        = 1'b1;
      req_addr[r]         = p[11:0];
      req_data[r]         = stream_data[r][0];
      last_present[r]     = cycle;
      first_valid_edge[r] = cycle + 1;
    end
    accepted_now = '0;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      rsp_ready[l] = (ready_pct[l] >= 100) ? 1'b1 : (rnd_below(100) < ready_pct[l]);
  endfunction

  function automatic void take_sample();
    bit core_up;
    core_up = rst_core_n;

    if (monitor_enable && !core_up) begin
      if (req_ready != 0)
        fail($sformatf("ready outputs %013b high during core reset", req_ready));
      if (rsp_valid != 0)
        fail($sformatf("rsp_valid outputs %08b high during core reset", rsp_valid));
      if (wr_idle != 0)
        fail($sformatf("idle outputs %05b high during core reset", wr_idle));
    end

    if (core_up && sample_core_up && core_resets == sample_resets) begin
      /* verilator unroll_disable */
      for (int l = 0; l < LANES; l++)
        if (sample_rsp_valid[l] && !sample_rsp_ready[l])
          if (!rsp_valid[l] || rsp_data[l] !== sample_rsp_data[l])
            fail($sformatf("stream %0d response changed before its transfer", lane_stream[l]));
      for (int w = 0; w < WRITERS; w++)
        if (idle_must_be_low[w] && wr_idle[w])
          fail($sformatf("stream %0d idle high at the edge after an accepted write", writer_stream[w]));
    end
    idle_must_be_low = '0;

    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      if (rsp_valid[l] && expect_q[l].size() != 0) begin
        // nested, since Verilator may evaluate both sides of && on a handle
        if (expect_q[l][0].seen_edge < 0)
          expect_q[l][0].seen_edge = cycle + 1;
      end

    ready_seen       = ready_seen | req_ready;
    sample_ready     = req_ready;
    sample_valid     = req_valid;
    sample_rsp_valid = rsp_valid;
    sample_rsp_ready = rsp_ready;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      sample_rsp_data[l] = rsp_data[l];
    sample_idle      = wr_idle;
    sample_core_up   = core_up;
    sample_resets    = core_resets;
  endfunction

  always begin
    @(posedge clk_core);
    cycle = cycle + 1;
    process_edge();
    drain_service();
    ->edge_done;
    #(core_period * 0.1);
    drive();
    #(core_period * 0.7);
    take_sample();
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  bit      reg_abort = 0;
  realtime reg_ack_time = 0.0;
  realtime reg_ack_fall_time = 0.0;
  int      reg_cycles_last = 0;
  bit      reg_prev_ack = 0;
  bit      reg_hold_through_reset = 0;

  always @(negedge rst_reg_n) begin
    reg_abort = 1;
    index_model = '0;
    if (!reg_hold_through_reset)
      reg_req = 1'b0;
  end

  always @(posedge clk_reg) begin
    #(0.05);
    if (monitor_enable && !rst_reg_n && reg_ack)
      fail("reg_ack high during register reset");
    if (reg_ack && !reg_prev_ack) begin
      if (!reg_req)
        fail("reg_ack raised without a request");
      if (!rst_core_n && core_low_since < $realtime - 0.05)
        fail("reg_ack raised during core reset");
    end
    reg_prev_ack = reg_ack;
  end

  function automatic void register_acknowledged(bit we, bit [7:0] address, bit [31:0] wdata);
    int s;
    if (!we)
      return;
    if (address == REG_TBL_INDEX)
      index_model = wdata[8:0];
    if (address == REG_TBL_DATA) begin
      table_word[index_model[8]][index_model[7:0]]  = wdata;
      table_known[index_model[8]][index_model[7:0]] = 1;
      table_pending = 0;
    end
    if (address >= REG_STREAM && address < REG_STREAM + STREAMS) begin
      s = address - REG_STREAM;
      cfg_mode[s]    = wdata[1:0];
      cfg_width[s]   = wdata[7:4];
      cfg_base[s]    = wdata[27:16];
      cfg_pending[s] = 0;
    end
  endfunction

  // Four-phase access; completed is 0 when a register reset abandoned it
  // The host runs as one process, so that each access in a test stays small
  bit        host_pending = 0;
  int        host_hold = 0;
  bit        host_quick = 0;
  bit        host_we;
  bit [7:0]  host_address;
  bit [31:0] host_wdata;
  bit [31:0] host_rdata;
  bit        host_completed;
  event      host_done;

  always begin
    realtime start;
    realtime origin;
    wait (host_pending);
    host_completed = 0;
    host_rdata     = 0;

    // a quick host raises the next request just after it sees reg_ack low
    if (host_quick && $realtime - reg_ack_fall_time < 0.5)
      #(0.95);
    else begin
      @(posedge clk_reg);
      #(1.0);
    end
    reg_abort = 0;
    reg_we    = host_we;
    reg_addr  = host_address;
    reg_wdata = host_wdata;
    reg_req   = 1'b1;
    start     = $realtime;
    if (host_we && host_address == REG_TBL_DATA) begin
      table_pending       = 1;
      table_pending_sel   = index_model[8];
      table_pending_index = index_model[7:0];
      table_pending_word  = host_wdata;
      retarget(index_model[8], index_model[7:0], host_wdata);
    end
    if (host_we && host_address >= REG_STREAM && host_address < REG_STREAM + STREAMS) begin
      cfg_pending[host_address - REG_STREAM] = 1;
      cfg_new[host_address - REG_STREAM]     = host_wdata;
    end

    forever begin
      @(posedge clk_reg);
      #(0.05);
      if (reg_abort && !reg_hold_through_reset)
        break;
      if (reg_ack && rst_reg_n)
        break;
      origin = start;
      if (reg_release_time > origin)
        origin = reg_release_time;
      if (core_release_time > origin)
        origin = core_release_time;
      if (rst_reg_n && rst_core_n && $realtime - 0.05 - origin > REG_BOUND * REG_PERIOD)
        fail($sformatf("reg_ack not raised within %0d clk_reg cycles (address %02h)", REG_BOUND, host_address));
    end

    if (reg_abort && !reg_hold_through_reset) begin
      if (host_we && host_address == REG_TBL_DATA) begin
        table_known[table_pending_sel][table_pending_index] = 0;
        table_pending = 0;
      end
    end else begin
      reg_cycles_last = int'(($realtime - start) / REG_PERIOD);
      reg_ack_time    = $realtime - 0.05;
      host_rdata      = reg_rdata;
      register_acknowledged(host_we, host_address, host_wdata);
      #(0.95);
      repeat (host_hold) begin
        @(posedge clk_reg);
        #(0.05);
        if (rst_reg_n && !reg_ack)
          fail($sformatf("reg_ack fell while reg_req was still high (address %02h)", host_address));
        if (rst_reg_n && !host_we && reg_rdata !== host_rdata)
          fail($sformatf("reg_rdata changed while reg_ack was high (address %02h)", host_address));
      end
      if (host_hold > 0)
        #(0.95);
      reg_req = 1'b0;
      start   = $realtime;
      forever begin
        @(posedge clk_reg);
        #(0.05);
        if (!reg_ack || !rst_reg_n) begin
          reg_ack_fall_time = $realtime - 0.05;
          break;
        end
        if ($realtime - 0.05 - start > REG_BOUND * REG_PERIOD)
          fail($sformatf("reg_ack not dropped within %0d clk_reg cycles (address %02h)", REG_BOUND, host_address));
      end
      host_completed = 1;
    end
    host_pending = 0;
    ->host_done;
  end

  // Four-phase access; completed is 0 when a register reset abandoned it
  task automatic reg_access(input bit we, input bit [7:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit completed);
    if (host_pending)
      fail("testbench: overlapping register accesses");
    host_we      = we;
    host_address = address;
    host_wdata   = wdata;
    host_pending = 1;
    while (host_pending)
      @(host_done);
    rdata     = host_rdata;
    completed = host_completed;
  endtask

  function automatic void register_check(bit completed, bit [7:0] address, bit [31:0] data, bit compare,
                                         bit [31:0] value, string what);
    if (!completed)
      fail($sformatf("register access to %02h abandoned", address));
    if (compare && data !== value)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, value));
  endfunction

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit        completed;
    reg_access(1, address, data, ignored, completed);
    register_check(completed, address, 0, 0, 0, "");
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    bit completed;
    reg_access(0, address, 32'h0, data, completed);
    register_check(completed, address, data, 0, 0, "");
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] value, string what);
    bit [31:0] data;
    bit        completed;
    reg_access(0, address, 32'h0, data, completed);
    register_check(completed, address, data, 1, value, what);
  endtask

  task automatic set_stream(int r, int mode, int width, int base);
    reg_write(REG_STREAM + r, (base & 12'hFFF) << 16 | (width & 15) << 4 | (mode & 3));
  endtask

  task automatic table_write(int sel, int index, bit [31:0] word);
    reg_write(REG_TBL_INDEX, (sel & 1) << 8 | (index & 255));
    reg_write(REG_TBL_DATA, word);
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  // Test threads wake after the edge has been processed
  task automatic wait_cycles(int n);
    repeat (n) @(edge_done);
  endtask

  function automatic bit streams_quiet();
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++)
      if (stream_port[r].size() != 0 || req_valid[r])
        return 0;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      if (expect_q[l].size() != 0)
        return 0;
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++)
      if (touched[r].size() != 0)
        return 0;
    return 1;
  endfunction

  // Drain is watched by the per-cycle process, so that each call stays small
  bit drain_request = 0;
  int drain_limit;
  int drain_waited;

  function automatic void drain_service();
    string text;
    if (!drain_request)
      return;
    if (streams_quiet()) begin
      drain_request = 0;
      return;
    end
    drain_waited++;
    if (drain_waited > drain_limit) begin
      text = "";
      /* verilator unroll_disable */
      for (int r = 0; r < STREAMS; r++)
        text = {text, $sformatf(" s%0d:%0d/%0d", r, stream_port[r].size(),
                                is_reader(r) ? expect_q[lane_of(r)].size() : touched[r].size())};
      fail($sformatf("traffic did not drain within %0d cycles (queued/outstanding%s)", drain_limit, text));
    end
  endfunction

  task automatic drain(int limit);
    drain_limit   = limit;
    drain_waited  = 0;
    drain_request = 1;
    while (drain_request)
      @(edge_done);
  endtask

  task automatic wait_accepted(int r, int count, int limit);
    int waited;
    waited = 0;
    while (accepts[r] < count) begin
      @(edge_done);
      waited++;
      if (waited > limit)
        fail($sformatf("stream %0d: %0d requests not accepted within %0d cycles", r, count, limit));
    end
  endtask

  function automatic void traffic_defaults();
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++) begin
      gap_pct[r] = 0;
      pace[r]    = 0;
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      ready_pct[l] = 100;
  endfunction

  function automatic int port_for(int r, int a);
    if (cfg_mode[r] == 1 && cfg_width[r] != 0 && cfg_width[r] < 12)
      fail("testbench: port_for needs a sequential stream");
    if (cfg_mode[r] == 2 && r >= 6 && r <= 11)
      fail("testbench: port_for needs a sequential stream");
    return (a - int'(cfg_base[r]) + WORDS) % WORDS;
  endfunction

  // Five writers in parallel, each word once
  task automatic fill(int low, int high, int generation);
    int k;
    k = 0;
    /* verilator unroll_disable */
    for (int a = low; a <= high; a++) begin
      push_write(writer_stream[k % WRITERS], port_for(writer_stream[k % WRITERS], a), pattern(generation, a));
      k++;
    end
    drain(4 * (high - low + 1) + 400);
  endtask

  task automatic read_region(int low, int high, int step);
    int k;
    k = 0;
    /* verilator unroll_disable */
    for (int a = low; a <= high; a += step) begin
      push_read(lane_stream[k % LANES], port_for(lane_stream[k % LANES], a));
      k++;
    end
    drain(4 * (high - low + 1) / step + 400);
  endtask

  // Random traffic: reads in [read_low, read_high], each writer in its own 64-word block
  function automatic void random_traffic(int beats, int read_low, int read_high, int write_base, int generation);
    int p;
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < beats; i++)
        if (is_reader(r))
          push_read(r, port_for(r, read_low + rnd_below(read_high - read_low + 1)));
        else begin
          p = write_base + writer_of(r) * 64 + rnd_below(64);
          push_write(r, port_for(r, p), pattern(generation + i, p));
        end
      gap_pct[r] = rnd_below(40);
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      ready_pct[l] = 60 + rnd_below(41);
  endfunction

  function automatic void stop_traffic();
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++)
      truncate(r);
  endfunction

  task automatic reset_pulse(bit core, bit register, real length_core, real length_reg, real skew);
    if (core && register) begin
      if (skew >= 0.0) begin
        rst_core_n = 1'b0;
        #(skew);
        rst_reg_n = 1'b0;
        #(length_core - skew);
        rst_core_n = 1'b1;
        if (length_reg + skew > length_core)
          #(length_reg + skew - length_core);
        rst_reg_n = 1'b1;
      end else begin
        rst_reg_n = 1'b0;
        #(-skew);
        rst_core_n = 1'b0;
        #(length_core);
        rst_core_n = 1'b1;
        if (length_reg > length_core - skew)
          #(length_reg - length_core + skew);
        rst_reg_n = 1'b1;
      end
    end else if (core) begin
      rst_core_n = 1'b0;
      #(length_core);
      rst_core_n = 1'b1;
    end else if (register) begin
      rst_reg_n = 1'b0;
      #(length_reg);
      rst_reg_n = 1'b1;
    end
  endtask

  // Every ready high within the bound after the core reset ends
  task automatic check_ready_after_reset();
    int start;
    ready_seen = '0;
    @(edge_done);
    start = cycle;
    while (ready_seen != 13'h1FFF) begin
      if (cycle - start >= READY_BOUND)
        fail($sformatf("ready outputs %013b not all high %0d cycles after core reset", ready_seen, READY_BOUND));
      @(edge_done);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------
  localparam int WARM_UP = 1000;
  localparam int WINDOW  = 10000;

  int workload_widths [6] = '{2, 4, 6, 8, 10, 3};

  task automatic test_workload();
    int        start_count [STREAMS];
    int        base;
    int        start;
    int        beats;
    int        entries;
    int        entry;
    int        length;
    real       rate;
    real       lowest;
    int        slowest;
    realtime   window_start;
    bit [31:0] word;

    // decoder tables: 64 entries each, the streams wrap within them
    entries = 64;
    fork
      fill(0, WORDS - 1, 1);
      /* verilator unroll_disable */
      for (int sel = 0; sel < 2; sel++)
        for (int i = 0; i < entries; i++) begin
          word = (rnd_below(256) * 16) | (rnd_below(16) << 12) | (((i % 8 == 0) ? 12 : 16) << 16);
          table_write(sel, i, word);
        end
    join

    // mixed orders from random bases
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++) begin
      base = rnd_below(WORDS);
      if (r >= 6 && r <= 11)
        set_stream(r, 2, 0, base);
      else if (r == 12)
        set_stream(r, 0, 0, base);
      else
        set_stream(r, 1, workload_widths[r % 6], base);
    end

    beats = WARM_UP + WINDOW + 200;
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++) begin
      if (r >= 6 && r <= 11) begin
        entry = rnd_below(entries);
        while (stream_port[r].size() < beats) begin
          length = table_word[r >= 9][entry][20:16];
          /* verilator unroll_disable */
          for (int offset = 0; offset < length; offset++)
            stream_port[r].push_back(entry << 4 | offset);
          entry = (entry + 1) % entries;
        end
      end else begin
        start = rnd_below(WORDS);
        /* verilator unroll_disable */
        for (int i = 0; i < beats; i++)
          stream_port[r].push_back((start + i) % WORDS);
      end
      // writers store the value that the word already holds, so every read stays exact
      /* verilator unroll_disable */
      for (int i = 0; i < stream_port[r].size(); i++) begin
        stream_data[r].push_back(64'h0);
        if (!is_reader(r)) begin
          int list[$];
          physical(r, stream_port[r][i], list);
          stream_data[r][i] = pattern(1, list[0]);
        end
      end
    end

    wait_cycles(WARM_UP);
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++)
      start_count[r] = accepts[r];
    window_start = $realtime;
    wait_cycles(WINDOW);
    lowest  = 100.0;
    slowest = 0;
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++) begin
      rate = 100.0 * real'(accepts[r] - start_count[r]) / real'(WINDOW);
      $display("workload stream %2d rate %5.1f %%", r, rate);
      if (rate < lowest) begin
        lowest  = rate;
        slowest = r;
      end
    end
    $display("FIGURE workload_start_ns %0.1f", window_start);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE min_stream_rate_pct %0.1f", lowest);
    if (lowest < RATE_TARGET)
      fail($sformatf("slowest stream %0d sustains %0.1f %% (at least %0d %% required)", slowest, lowest, RATE_TARGET));
    stop_traffic();
    drain(2000);
  endtask

  // --------------------------------------------------------------------------
  // Idle with the clock running
  // --------------------------------------------------------------------------
  task automatic test_idle();
    int        last_activity;
    int        edges;
    bit [31:0] status;

    fill(100, 139, 3);
    reg_expect(REG_IDLE_TIME, 64, "IDLE_TIME reset value");
    reg_write(REG_CTRL, 1);

    // a read whose response ends the activity, well after the register access
    wait_cycles(80);
    push_read(0, 100);
    drain(200);
    last_activity = last_response_edge[0];
    while (sample_ready != 0) begin
      @(edge_done);
      if (cycle - last_activity > 64 + 9)
        fail($sformatf("ready outputs still high %0d cycles after the last activity (IDLE_TIME 64)", cycle - last_activity));
    end
    edges = cycle - last_activity;
    $display("idle: ready outputs low %0d cycles after the last response", edges);
    if (edges < 64)
      fail($sformatf("HOLD entered %0d cycles after the last activity, before IDLE_TIME 64", edges));

    wait_cycles(20);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    /* verilator unroll_disable */
    for (int i = 0; i < 2500; i++) begin
      @(edge_done);
      if (sample_ready != 0)
        fail($sformatf("ready outputs %013b high while idle", sample_ready));
      if (sample_idle != 5'h1F)
        fail($sformatf("idle outputs %05b not all high while idle", sample_idle));
      if (sample_rsp_valid != 0)
        fail("response presented while idle");
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    // a STATUS read issued while gated returns gated = 1 and opens the gates
    reg_read(REG_STATUS, status);
    if (status !== 32'h1)
      fail($sformatf("STATUS read while gated returned %08h, expected 00000001", status));

    // wake by a stream
    wait_cycles(200);
    max_wait[3] = 0;
    push_read(3, 120);
    drain(200);
    if (max_wait[3] > WAKE_BOUND)
      fail($sformatf("ready came %0d cycles after valid when waking (at most %0d)", max_wait[3], WAKE_BOUND));
    reg_write(REG_CTRL, 0);
    reg_expect(REG_STATUS, 0, "STATUS after wake-up with idle disabled");
  endtask

  // --------------------------------------------------------------------------
  // Wake-up: a valid in every cycle around the gates closing and in each wake-up cycle
  // --------------------------------------------------------------------------
  task automatic wake_trial(int r, int low, int high, int generation);
    int p;
    p = low + rnd_below(high - low + 1);
    if (is_reader(r))
      push_read(r, p);
    else
      push_write(r, p, pattern(generation, p));
  endtask

  // First edge with every ready low after the block has been in RUN
  task automatic watch_hold(int limit, output realtime hold_time);
    bit running;
    running   = 0;
    hold_time = 0.0;
    /* verilator unroll_disable */
    for (int i = 0; i < limit; i++) begin
      @(edge_done);
      if (sample_ready == 13'h1FFF)
        running = 1;
      else if (running && sample_ready == 0) begin
        hold_time = $realtime;
        break;
      end
    end
  endtask

  // Ready is low from the edge after the one at which HOLD is entered
  function automatic void check_register_hold(realtime hold_time, int hold_timeout);
    $display("wake: IDLE_TIME %0d, ready low %0.1f ns after reg_ack rose and %0.1f ns after it fell",
             hold_timeout, hold_time - reg_ack_time, hold_time - reg_ack_fall_time);
    if (hold_time < reg_ack_time + (hold_timeout + 1) * core_period - 0.001)
      fail($sformatf("HOLD entered %0.3f ns after reg_ack rose, before IDLE_TIME %0d cycles",
                     hold_time - core_period - reg_ack_time, hold_timeout));
    if (hold_time > reg_ack_fall_time + (hold_timeout + 9) * core_period + 0.001)
      fail($sformatf("HOLD entered %0.3f ns after reg_ack fell, later than IDLE_TIME + 8 cycles (IDLE_TIME %0d)",
                     hold_time - core_period - reg_ack_fall_time, hold_timeout));
  endfunction

  int hold_timeouts [4] = '{8, 40, 40, 64};

  task automatic test_wake();
    realtime hold_time;
    int hold_timeout;
    int r;
    int other;
    int timeout;

    fill(0, 255, 4);
    traffic_defaults();
    timeout = 8;
    reg_write(REG_IDLE_TIME, timeout);
    reg_write(REG_CTRL, 1);

    // valid d cycles after the traffic ends, across RUN, HOLD, the gate closing and GATED
    /* verilator unroll_disable */
    for (int d = 0; d < timeout + 28; d++) begin
      r = d % STREAMS;
      push_read(lane_stream[d % LANES], d);
      drain(300);
      wait_cycles(d);
      max_wait[r] = 0;
      wake_trial(r, 0, 255, 40 + d);
      drain(300);
      if (max_wait[r] > WAKE_BOUND)
        fail($sformatf("stream %0d valid %0d cycles after traffic saw ready %0d cycles later (at most %0d)",
                       r, d, max_wait[r], WAKE_BOUND));
    end

    // a second valid in each cycle of the wake-up
    /* verilator unroll_disable */
    for (int j = 0; j < 10; j++) begin
      r     = lane_stream[j % LANES];
      other = (r + 1 + j) % STREAMS;
      drain(300);
      wait_cycles(timeout + 30);
      if (sample_ready != 0)
        fail("ready outputs high after the idle timeout");
      max_wait[r]     = 0;
      max_wait[other] = 0;
      wake_trial(r, 0, 255, 80 + j);
      wait_cycles(j);
      wake_trial(other, 0, 255, 90 + j);
      drain(300);
      if (max_wait[r] > WAKE_BOUND || max_wait[other] > WAKE_BOUND)
        fail($sformatf("wake-up: streams %0d and %0d waited %0d and %0d cycles (second valid %0d cycles later)",
                       r, other, max_wait[r], max_wait[other], j));
    end

    // a register access wakes the block as well
    wait_cycles(timeout + 30);
    reg_expect(REG_ID, ID_VALUE, "ID read while gated");
    max_wait[12] = 0;
    wake_trial(12, 0, 255, 99);
    drain(300);
    if (max_wait[12] > WAKE_BOUND)
      fail($sformatf("ingest waited %0d cycles after a register wake-up", max_wait[12]));

    // IDLE_TIME 0 acts as 1
    reg_write(REG_IDLE_TIME, 0);
    wait_cycles(60);
    if (sample_ready != 0)
      fail("ready outputs high with IDLE_TIME 0 after 60 idle cycles");
    max_wait[0] = 0;
    wake_trial(0, 0, 255, 0);
    drain(300);
    if (max_wait[0] > WAKE_BOUND)
      fail($sformatf("wake-up with IDLE_TIME 0 took %0d cycles", max_wait[0]));
    reg_write(REG_CTRL, 0);

    // with idle disabled the block stays in RUN, so no ready is held low
    wait_cycles(100);
    ready_seen = '0;
    wait_cycles(200);
    if (ready_seen != 13'h1FFF)
      fail($sformatf("ready outputs %013b held low with idle disabled", ~ready_seen));
    read_region(0, 255, 7);

    // a register access holds HOLD off from the rise of reg_ack, from GATED and from RUN
    /* verilator unroll_disable */
    for (int trial = 0; trial < 4; trial++) begin
      hold_timeout = hold_timeouts[trial];
      reg_write(REG_IDLE_TIME, hold_timeout);
      reg_write(REG_CTRL, 1);
      read_region(0, 63, 9);
      // From RUN the access must reach the core before the stream timeout ends
      if (trial < 2)
        wait_cycles(hold_timeout + 60);
      else
        wait_cycles(hold_timeout - 36);
      fork
        reg_expect(REG_ID, ID_VALUE, "ID read during the idle timeout");
        watch_hold(400, hold_time);
      join
      if (hold_time == 0.0)
        fail("HOLD not entered after a register access");
      check_register_hold(hold_time, hold_timeout);
    end
    reg_write(REG_CTRL, 0);
  endtask

  // --------------------------------------------------------------------------
  // Each reset alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] rdata;
    bit        completed;

    fill(0, 1023, 5);
    reg_write(REG_IDLE_TIME, 32'h55);
    reg_write(REG_TBL_INDEX, 32'h155);
    set_stream(12, 0, 0, 12'h123);

    // core reset with valids held through it
    random_traffic(400, 0, 1023, 1024, 100);
    wait_cycles(150 + rnd_below(50));
    #((0.05 + 0.9 * rnd_unit()) * core_period);
    reset_pulse(1, 0, 50.0 + rnd_unit() * 10.0, 0.0, 0.0);
    check_ready_after_reset();
    wait_cycles(150);
    stop_traffic();
    drain(3000);
    reg_expect(REG_IDLE_TIME, 64, "IDLE_TIME after core reset");
    reg_expect(REG_STREAM + 12, 0, "STREAM 12 after core reset");
    reg_expect(REG_TBL_INDEX, 32'h155, "TBL_INDEX after core reset");
    reg_expect(REG_CTRL, 0, "CTRL after core reset");

    // core reset with the engines reset too, and fresh requests in the first cycle after it
    random_traffic(400, 0, 1023, 1024, 200);
    wait_cycles(150 + rnd_below(50));
    drop_on_core_reset = 1;
    #((0.05 + 0.9 * rnd_unit()) * core_period);
    rst_core_n = 1'b0;
    #(45.0);
    drop_on_core_reset = 0;
    rst_core_n = 1'b1;
    random_traffic(60, 0, 1023, 1024, 300);
    check_ready_after_reset();
    drain(3000);

    // register reset in mid-traffic and mid-access: the core carries on
    reg_write(REG_IDLE_TIME, 32'h66);
    random_traffic(400, 0, 1023, 1024, 400);
    wait_cycles(100);
    fork
      begin
        reg_access(1, REG_IDLE_TIME, 32'h77, rdata, completed);
      end
      begin
        repeat (2) @(posedge clk_reg);
        #(rnd_unit() * REG_PERIOD);
        value = accepts[0] + accepts[2] + accepts[12];
        reset_pulse(0, 1, 0.0, 50.0, 0.0);
      end
    join
    if (accepts[0] + accepts[2] + accepts[12] <= value)
      fail("stream traffic stopped during the register reset");
    // access in the first clk_reg cycle after the reset
    reg_expect(REG_ID, ID_VALUE, "ID after register reset");
    reg_read(REG_IDLE_TIME, value);
    if (value !== 32'h66 && value !== 32'h77)
      fail($sformatf("IDLE_TIME after an abandoned write reads %08h (66 or 77 expected)", value));
    reg_expect(REG_TBL_INDEX, 0, "TBL_INDEX after register reset");
    stop_traffic();
    drain(3000);
    read_region(0, 1023 + 5 * 64, 1);

    // core reset between the rise of reg_ack and the host's edge
    test_reg_core_reset();
  endtask

  // --------------------------------------------------------------------------
  // Resets at their minimum length, and in each cycle of a register access
  // --------------------------------------------------------------------------
  task automatic reset_during_access(bit core, bit register, int k, bit we, bit [7:0] address,
                                     bit [31:0] wdata, output bit [31:0] rdata, output bit completed,
                                     output realtime reset_time);
    fork
      reg_access(we, address, wdata, rdata, completed);
      begin
        @(posedge clk_reg);
        #(1.0);
        #(k * REG_PERIOD + rnd_unit() * REG_PERIOD);
        reset_time = $realtime;
        reset_pulse(core, register, RESET_MIN_NS, RESET_MIN_NS, (rnd_unit() - 0.5) * 8.0);
      end
    join
  endtask

  task automatic test_reset_min();
    int        length;
    bit [31:0] rdata;
    bit [31:0] value;
    bit [31:0] word;
    bit        completed;
    realtime   reset_time;
    int        index;

    // minimum-length resets from random points of random traffic
    fill(0, 511, 6);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 3; trial++) begin
      random_traffic(300, 0, 511, 512, 100 * trial);
      wait_cycles(50 + rnd_below(200));
      #((0.05 + 0.9 * rnd_unit()) * core_period);
      case (trial)
        0: reset_pulse(1, 1, RESET_MIN_NS, RESET_MIN_NS, (rnd_unit() - 0.5) * 30.0);
        1: reset_pulse(1, 0, RESET_MIN_NS, 0.0, 0.0);
        default: reset_pulse(0, 1, 0.0, RESET_MIN_NS, 0.0);
      endcase
      if (trial < 2)
        check_ready_after_reset();
      reg_expect(REG_ID, ID_VALUE, "ID after minimum-length reset");
      stop_traffic();
      drain(3000);
    end
    read_region(0, 511 + 5 * 64, 1);

    // length of an undisturbed access
    reg_read(REG_ID, rdata);
    length = reg_cycles_last + 3;
    $display("reset_min: register access takes %0d clk_reg cycles, sweeping %0d", reg_cycles_last, length);

    // schedule entries around the one that the interrupted write aims at
    /* verilator unroll_disable */
    for (int k = 0; k < length; k++) begin
      index = 16 + 3 * k;
      table_write(0, index - 1, 32'h0101_0000 + k);
      table_write(0, index + 1, 32'h0303_0000 + k);
      table_write(1, index, 32'h0202_0000 + k);
    end

    /* verilator unroll_disable */
    for (int k = 0; k < length; k++) begin
      // core reset during a core register write
      value = 32'h1000 + k;
      reset_during_access(1, 0, k, 1, REG_IDLE_TIME, value, rdata, completed, reset_time);
      if (!completed)
        fail("register write abandoned by a core reset");
      // Finished, and undone by the reset, only if reg_ack was high at a
      // clk_reg edge before the reset fell. This host takes reg_ack just
      // after the edge that raised it, one period before that edge.
      if (reset_time >= reg_ack_time + REG_PERIOD)
        value = 64;
      reg_expect(REG_IDLE_TIME, value, $sformatf("IDLE_TIME after core reset in clk_reg cycle %0d of its write", k));

      // core reset during a TBL_DATA write whose index was set before
      index = 16 + 3 * k;
      word  = 32'hA500_0000 | (k << 12) | index;
      reg_write(REG_TBL_INDEX, index);
      reset_during_access(1, 0, k, 1, REG_TBL_DATA, word, rdata, completed, reset_time);
      if (!completed)
        fail("TBL_DATA write abandoned by a core reset");
      reg_expect(REG_TBL_INDEX, index, "TBL_INDEX after core reset");
      reg_expect(REG_TBL_DATA, word, $sformatf("table 0 entry %0d after core reset in cycle %0d of its write", index, k));
      reg_write(REG_TBL_INDEX, index - 1);
      reg_expect(REG_TBL_DATA, 32'h0101_0000 + k, $sformatf("table 0 entry %0d beside the written one", index - 1));
      reg_write(REG_TBL_INDEX, index + 1);
      reg_expect(REG_TBL_DATA, 32'h0303_0000 + k, $sformatf("table 0 entry %0d beside the written one", index + 1));
      reg_write(REG_TBL_INDEX, 256 | index);
      reg_expect(REG_TBL_DATA, 32'h0202_0000 + k, $sformatf("table 1 entry %0d beside the written one", index));

      // core reset during a read
      reset_during_access(1, 0, k, 0, REG_ID, 0, rdata, completed, reset_time);
      if (!completed || rdata !== ID_VALUE)
        fail($sformatf("ID read with core reset in clk_reg cycle %0d returned %08h", k, rdata));

      // register reset alone, host dropping the request
      reg_write(REG_IDLE_TIME, 32'h2000 + k);
      reset_during_access(0, 1, k, 1, REG_IDLE_TIME, 32'h3000 + k, rdata, completed, reset_time);
      reg_read(REG_IDLE_TIME, value);
      if (value !== 32'h2000 + k && value !== 32'h3000 + k)
        fail($sformatf("IDLE_TIME after register reset in cycle %0d reads %08h", k, value));
      reg_expect(REG_TBL_INDEX, 0, "TBL_INDEX after register reset");

      // register reset alone, host holding the request: it is served as a new access
      reg_hold_through_reset = 1;
      reset_during_access(0, 1, k, 1, REG_IDLE_TIME, 32'h4000 + k, rdata, completed, reset_time);
      reg_hold_through_reset = 0;
      reg_expect(REG_IDLE_TIME, 32'h4000 + k, $sformatf("IDLE_TIME after a write held through a register reset (cycle %0d)", k));

      // both resets together
      reset_during_access(1, 1, k, 1, REG_IDLE_TIME, 32'h5000 + k, rdata, completed, reset_time);
      reg_read(REG_IDLE_TIME, value);
      if (value !== 64 && value !== 32'h5000 + k)
        fail($sformatf("IDLE_TIME after both resets in cycle %0d reads %08h", k, value));
      reg_expect(REG_ID, ID_VALUE, "ID after both resets");
    end

    // streams still work
    fill(0, 63, 7);
    read_region(0, 63, 1);
  endtask

  // --------------------------------------------------------------------------
  // Register access across a core reset
  // --------------------------------------------------------------------------
  real     host_leads [3] = '{1.5, 3.0, 4.5};
  bit      ack_watch      = 0;
  bit      ack_held       = 0;
  bit      held_at_fall   = 0;
  realtime reg_edge_time  = 0.0;
  realtime ack_rise_time  = 0.0;
  realtime ack_drop_time  = 0.0;

  // These processes read reg_ack before the edge updates it, as a flop would
  always @(posedge clk_reg) begin
    reg_edge_time = $realtime;
    if (reg_ack)
      ack_held = 1;
    if (ack_watch && !rst_core_n && reg_ack && !held_at_fall)
      fail("reg_ack high at a clk_reg edge during core reset, for an access not acknowledged before it");
  end

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (ack_watch && ack_rise_time != reg_edge_time)
      fail("reg_ack rose away from a clk_reg edge");
    if (ack_watch && !reg_req)
      fail("reg_ack rose while reg_req was low");
    if (ack_watch && !rst_core_n)
      fail("reg_ack rose during core reset");
  end

  always @(negedge reg_ack) begin
    ack_held      = 0;
    ack_drop_time = $realtime;
  end

  always @(negedge rst_core_n) begin
    held_at_fall = ack_held;
    #(0.01);
    if (ack_watch && reg_ack && !held_at_fall)
      fail("reg_ack did not fall with rst_core_n, although it had not been high at a clk_reg edge");
  end

  // One host clock. The host takes reg_ack and reg_rdata lead ns before its
  // clk_reg edge, or at the edge itself for a lead of 0, and drives its
  // outputs 1 ns after the edge.
  task automatic host_cycle(real lead, output bit ack, output bit [31:0] rdata, output realtime taken);
    if (lead > 0.0) begin
      #(REG_PERIOD - 1.0 - lead);
      ack   = reg_ack;
      rdata = reg_rdata;
      taken = $realtime;
      @(posedge clk_reg);
    end else begin
      @(posedge clk_reg);
      ack   = reg_ack;
      rdata = reg_rdata;
      taken = $realtime;
      if (ack && ack_rise_time == taken)
        fail("testbench: reg_ack read after the clk_reg edge had updated it");
    end
    #(1.0);
  endtask

  task automatic host_align();
    @(posedge clk_reg);
    #(1.0);
  endtask

  // Four-phase access, started 1 ns after a clk_reg edge and ended there
  task automatic host_access(bit we, bit [7:0] address, bit [31:0] wdata, real lead,
                             output bit [31:0] rdata, output realtime taken);
    bit        ack;
    bit [31:0] data;
    realtime   raised;
    realtime   origin;
    realtime   dropped;
    realtime   low_taken;

    reg_we    = we;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    raised    = $realtime;

    // acknowledge, bounded from the request or the end of the last reset
    ack = 0;
    while (!ack) begin
      host_cycle(lead, ack, data, taken);
      origin = raised;
      if (core_release_time > origin)
        origin = core_release_time;
      if (reg_release_time > origin)
        origin = reg_release_time;
      if (!ack && rst_core_n && taken - origin > (REG_BOUND + 1) * REG_PERIOD)
        fail($sformatf("reg_ack not raised within %0d clk_reg cycles (address %02h)", REG_BOUND, address));
    end
    if (ack_rise_time - origin > REG_BOUND * REG_PERIOD)
      fail($sformatf("reg_ack raised %0.1f ns after its request or the last reset (address %02h)",
                     ack_rise_time - origin, address));
    rdata   = data;
    reg_req = 1'b0;
    dropped = $realtime;

    // release
    while (ack) begin
      host_cycle(lead, ack, data, low_taken);
      if (ack && low_taken - dropped > (REG_BOUND + 1) * REG_PERIOD)
        fail($sformatf("reg_ack not dropped within %0d clk_reg cycles (address %02h)", REG_BOUND, address));
    end
    if (ack_drop_time - dropped > REG_BOUND * REG_PERIOD)
      fail($sformatf("reg_ack dropped %0.1f ns after reg_req fell (address %02h)", ack_drop_time - dropped, address));
  endtask

  // Core reset at a minimum length, falling offset ns after the clk_reg edge that raises reg_ack
  task automatic core_reset_after_ack(real offset, output realtime fall_time, output realtime release_time);
    realtime raised_edge;
    real     phase;
    @(posedge reg_ack);
    raised_edge = reg_edge_time;
    fall_time   = raised_edge + offset;

    // The fall is moved off the clk_core edge and the drive and sample points
    // of this testbench, since the order of events in one time step is not defined.
    phase = (fall_time - core_period / 2.0) / core_period;
    phase = phase - $floor(phase);
    if (phase < 0.01 || phase > 0.99 || (phase > 0.09 && phase < 0.11) || (phase > 0.79 && phase < 0.81))
      fall_time = fall_time + 0.03 * core_period;

    #(fall_time - $realtime);
    rst_core_n = 1'b0;
    #(RESET_MIN_NS + 3.0 * rnd_unit());
    rst_core_n   = 1'b1;
    release_time = $realtime;
  endtask

  // Kinds of register: 0 STREAM, 1 CTRL, 2 IDLE_TIME, 3 TBL_DATA
  function automatic bit [7:0] probe_address(int kind, int trial);
    case (kind)
      0:       return REG_STREAM + trial % STREAMS;
      1:       return REG_CTRL;
      2:       return REG_IDLE_TIME;
      default: return REG_TBL_DATA;
    endcase
  endfunction

  function automatic bit [31:0] probe_value(int kind, int trial);
    case (kind)
      0:       return 32'h0ABC_0001 | (trial % 16) << 4;
      1:       return 32'h1;
      2:       return 32'h1200 + trial;
      default: return 32'hD00D_0000 | trial;
    endcase
  endfunction

  // A reset that falls before the next clk_reg edge (offset under one period)
  // must make the access repeat; a later one finds it finished.
  task automatic ack_then_reset(int kind, bit we, int trial, real offset);
    bit [7:0]  address;
    bit [31:0] value;
    bit [31:0] after;
    bit [31:0] neighbor;
    bit [31:0] rdata;
    bit        repeated;
    int        sel;
    int        index;
    realtime   taken;
    realtime   fall_time;
    realtime   release_time;
    string     what;

    address  = probe_address(kind, trial);
    value    = probe_value(kind, trial);
    repeated = offset < REG_PERIOD;
    sel      = trial % 2;
    index    = 8 + 3 * trial;
    neighbor = 32'h7E7E_0000 | trial;
    what     = $sformatf("of %02h, core reset %0.2f ns after the edge raising reg_ack", address, offset);
    what     = we ? {"write ", what} : {"read ", what};

    // state before the access
    if (kind == 3) begin
      table_write(sel, index + 1, neighbor);
      table_write(sel, index, we ? 32'h5A5A_0000 | trial : value);
      after = value;
    end else begin
      if (!we)
        reg_write(address, value);
      after = (kind == 2) ? 32'd64 : 32'd0;
    end

    host_align();
    fork
      host_access(we, address, we ? value : 32'h0, 0.0, rdata, taken);
      core_reset_after_ack(offset, fall_time, release_time);
    join

    if (repeated && taken < release_time)
      fail($sformatf("%s: host took reg_ack at %0.3f ns, before the access was repeated", what, taken));
    if (!repeated && taken > fall_time)
      fail($sformatf("testbench: %s: reg_ack not taken before the reset", what));
    if (!we && repeated && rdata !== after)
      fail($sformatf("%s: returned %08h, expected the value after the reset %08h", what, rdata, after));
    if (!we && !repeated && rdata !== value)
      fail($sformatf("%s: returned %08h, expected the value before the reset %08h", what, rdata, value));

    // read-back
    if (we && repeated)
      reg_expect(address, value, {what, ", read-back"});
    else
      reg_expect(address, after, {what, ", read-back"});
    if (kind == 3) begin
      reg_expect(REG_TBL_INDEX, sel << 8 | index, {what, ", TBL_INDEX"});
      reg_write(REG_TBL_INDEX, sel << 8 | (index + 1));
      reg_expect(REG_TBL_DATA, neighbor, {what, ", next table entry"});
    end
  endtask

  // The host takes reg_ack lead ns before its edge and the reset falls between
  // then and the edge, so the host ends the access that the block repeats. Its
  // next access follows at once.
  task automatic late_ack_reset(int trial, real lead);
    bit        we_first;
    bit        we_next;
    bit [7:0]  address_first;
    bit [7:0]  address_next;
    bit [31:0] data_first;
    bit [31:0] data_next;
    bit [31:0] expect_first;
    bit [31:0] expect_next;
    bit [31:0] rdata_first;
    bit [31:0] rdata_next;
    realtime   taken_first;
    realtime   taken_next;
    realtime   fall_time;
    realtime   release_time;
    real       margin;
    int        s;
    int        sel;
    int        index;
    bit [31:0] value;
    bit [31:0] word;
    string     what;

    s      = trial % STREAMS;
    sel    = trial % 2;
    index  = 140 + 3 * trial;
    value  = 32'h0ABC_0001 | (trial % 16) << 4;
    word   = 32'hB0B0_0000 | trial;
    margin = 0.2 + (lead - 0.4) * rnd_unit();
    what   = $sformatf("case %0d, host taking reg_ack %0.1f ns early, reset %0.2f ns before the edge",
                       trial % 6, lead, margin);
    expect_first = 0;
    expect_next  = 0;
    data_first   = 0;
    data_next    = 0;

    case (trial % 6)
      0: begin
        we_first      = 1;
        address_first = REG_STREAM + s;
        data_first    = value;
        we_next       = 1;
        address_next  = REG_STREAM + (s + 1) % STREAMS;
        data_next     = value ^ 32'h0F00_0000;
      end
      1: begin
        we_first      = 1;
        address_first = REG_IDLE_TIME;
        data_first    = 32'h2400 + trial;
        we_next       = 0;
        address_next  = REG_IDLE_TIME;
        expect_next   = 32'h2400 + trial;
      end
      2: begin
        reg_write(REG_STREAM + s, value);
        we_first      = 0;
        address_first = REG_STREAM + s;
        expect_first  = value;
        we_next       = 0;
        address_next  = REG_IDLE_TIME;
        expect_next   = 64;
      end
      3: begin
        table_write(sel, index + 1, 32'h7E7E_0000 | trial);
        table_write(sel, index, 32'h5A5A_0000 | trial);
        we_first      = 1;
        address_first = REG_TBL_DATA;
        data_first    = word;
        we_next       = 1;
        address_next  = REG_TBL_INDEX;
        data_next     = sel << 8 | (index + 1);
      end
      4: begin
        we_first      = 1;
        address_first = REG_CTRL;
        data_first    = 1;
        we_next       = 1;
        address_next  = REG_STREAM + s;
        data_next     = value;
      end
      default: begin
        table_write(sel, index, 32'h5A5A_0000 | trial);
        we_first      = 0;
        address_first = REG_TBL_DATA;
        expect_first  = 32'h5A5A_0000 | trial;
        we_next       = 1;
        address_next  = REG_TBL_DATA;
        data_next     = word;
      end
    endcase

    host_align();
    fork
      begin
        host_access(we_first, address_first, data_first, lead, rdata_first, taken_first);
        host_access(we_next, address_next, data_next, lead, rdata_next, taken_next);
      end
      core_reset_after_ack(REG_PERIOD - margin, fall_time, release_time);
    join

    if (taken_first > fall_time)
      fail($sformatf("testbench: %s: reg_ack not taken before the reset", what));
    if (!we_first && rdata_first !== expect_first)
      fail($sformatf("%s: read of %02h returned %08h, expected the value before the reset %08h",
                     what, address_first, rdata_first, expect_first));
    if (!we_next && rdata_next !== expect_next)
      fail($sformatf("%s: next read of %02h returned %08h, expected %08h",
                     what, address_next, rdata_next, expect_next));

    // read-back
    case (trial % 6)
      0: begin
        reg_expect(address_first, data_first, {what, ", first write"});
        reg_expect(address_next, data_next, {what, ", next write"});
      end
      1: reg_expect(REG_IDLE_TIME, data_first, {what, ", first write"});
      2: reg_expect(address_first, 0, {what, ", value after the reset"});
      3: begin
        reg_expect(REG_TBL_INDEX, data_next, {what, ", next write"});
        reg_expect(REG_TBL_DATA, 32'h7E7E_0000 | trial, {what, ", entry after the written one"});
        reg_write(REG_TBL_INDEX, sel << 8 | index);
        reg_expect(REG_TBL_DATA, word, {what, ", first write"});
      end
      4: begin
        reg_expect(REG_CTRL, 1, {what, ", first write"});
        reg_expect(address_next, data_next, {what, ", next write"});
      end
      default: reg_expect(REG_TBL_DATA, word, {what, ", next write"});
    endcase
  endtask

  task automatic test_reg_core_reset();
    ack_watch = 1;

    // reset before the next edge: the access is repeated
    /* verilator unroll_disable */
    for (int trial = 0; trial < 16; trial++)
      ack_then_reset(trial % 4, (trial / 4) % 2, trial, 0.8 + 7.7 * ((trial * 5) % 16) / 15.0);

    // reset after reg_ack was high at an edge: the access is finished
    /* verilator unroll_disable */
    for (int trial = 0; trial < 8; trial++)
      ack_then_reset(trial % 4, trial / 4, 16 + trial, REG_PERIOD + 0.3 + 9.2 * rnd_unit());

    // host with its output delay
    /* verilator unroll_disable */
    for (int trial = 0; trial < 12; trial++)
      late_ack_reset(trial, host_leads[trial % 3]);

    ack_watch = 0;
  endtask

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  int unmapped [12] = '{8'h06, 8'h07, 8'h0A, 8'h0F, 8'h1D, 8'h1E, 8'h1F, 8'h20, 8'h55, 8'h80, 8'hC3, 8'hFF};

  task automatic test_regs();
    bit [31:0] value;
    bit [31:0] expected;

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 0, "CTRL reset value");
    reg_expect(REG_IDLE_TIME, 64, "IDLE_TIME reset value");
    reg_expect(REG_STATUS, 0, "STATUS reset value");
    reg_expect(REG_TBL_INDEX, 0, "TBL_INDEX reset value");
    /* verilator unroll_disable */
    for (int s = 0; s < STREAMS; s++)
      reg_expect(REG_STREAM + s, 0, "STREAM reset value");
    foreach (unmapped[i])
      reg_expect(unmapped[i], 0, "unmapped address");

    // writable bits
    reg_write(REG_IDLE_TIME, 32'hFFFF_FFFF);
    reg_expect(REG_IDLE_TIME, 32'h0000_FFFF, "IDLE_TIME writable bits");
    reg_write(REG_TBL_INDEX, 32'hFFFF_FFFF);
    reg_expect(REG_TBL_INDEX, 32'h0000_01FF, "TBL_INDEX writable bits");
    /* verilator unroll_disable */
    for (int s = 0; s < STREAMS; s++) begin
      reg_write(REG_STREAM + s, 32'hFFFF_FFFF);
      reg_expect(REG_STREAM + s, STREAM_MASK, "STREAM writable bits");
    end
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 0, "CTRL writable bits");
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 0, "STATUS after a write");

    // writes to unmapped addresses change nothing
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, "unmapped address after a write");
    end
    reg_expect(REG_IDLE_TIME, 32'h0000_FFFF, "IDLE_TIME after unmapped writes");

    // distinct values in every register
    /* verilator unroll_disable */
    for (int s = 0; s < STREAMS; s++)
      reg_write(REG_STREAM + s, (32'h0A5 + 37 * s) << 16 | (s % 16) << 4 | (s % 4));
    /* verilator unroll_disable */
    for (int s = 0; s < STREAMS; s++) begin
      expected = (32'h0A5 + 37 * s) << 16 | (s % 16) << 4 | (s % 4);
      reg_expect(REG_STREAM + s, expected & STREAM_MASK, "STREAM read-back");
    end
    reg_write(REG_IDLE_TIME, 32'h0000_1234);
    reg_expect(REG_IDLE_TIME, 32'h0000_1234, "IDLE_TIME read-back");
    /* verilator unroll_disable */
    for (int s = 0; s < STREAMS; s++)
      reg_write(REG_STREAM + s, 0);
    reset_configuration();

    // schedule tables through TBL_INDEX, which a TBL_DATA access leaves unchanged
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      table_write(i % 2, 37 * i + 3, 32'hC0DE_0000 ^ (i * 32'h0101_0101));
      reg_expect(REG_TBL_INDEX, (i % 2) << 8 | (37 * i + 3), "TBL_INDEX after a TBL_DATA write");
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_TBL_INDEX, (i % 2) << 8 | (37 * i + 3));
      reg_expect(REG_TBL_DATA, 32'hC0DE_0000 ^ (i * 32'h0101_0101), "TBL_DATA read-back");
      reg_expect(REG_TBL_DATA, 32'hC0DE_0000 ^ (i * 32'h0101_0101), "TBL_DATA second read");
    end
    table_write(0, 200, 32'h1111_1111);
    table_write(1, 200, 32'h2222_2222);
    reg_write(REG_TBL_INDEX, 200);
    reg_expect(REG_TBL_DATA, 32'h1111_1111, "table 0 beside table 1");

    // busy while traffic is in flight
    fill(0, 255, 8);
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++)
      for (int i = 0; i < 400; i++)
        if (is_reader(r))
          push_read(r, (i * 7 + r) % 256);
        else
          push_write(r, 256 + writer_of(r) * 64 + i % 64, pattern(9, 256 + writer_of(r) * 64 + i % 64));
    wait_cycles(100);
    reg_read(REG_STATUS, value);
    if (value !== 32'h2)
      fail($sformatf("STATUS during traffic reads %08h, expected busy only (00000002)", value));
    drain(3000);
    reg_expect(REG_STATUS, 0, "STATUS after traffic");
    read_region(256, 256 + 5 * 64 - 1, 1);

    // slow request release, next request right after reg_ack falls
    /* verilator unroll_disable */
    for (int hold = 1; hold <= 4; hold++) begin
      host_hold  = hold;
      host_quick = 1;
      reg_write(REG_TBL_INDEX, 1 << 8 | (40 + hold));
      reg_expect(REG_TBL_INDEX, 1 << 8 | (40 + hold), "TBL_INDEX with a held request");
      reg_write(REG_TBL_DATA, 32'h3C3C_0000 | hold);
      reg_expect(REG_TBL_DATA, 32'h3C3C_0000 | hold, "TBL_DATA with a held request");
      reg_write(REG_STREAM + hold, (32'h123 * hold) << 16 | hold << 4);
      reg_expect(REG_STREAM + hold, ((32'h123 * hold) << 16 | hold << 4) & STREAM_MASK,
                 "STREAM with a held request");
      reg_write(REG_TBL_INDEX, 0);
      reg_expect(REG_TBL_INDEX, 0, "TBL_INDEX cleared with a held request");
      reg_expect(REG_ID, ID_VALUE, "ID with a held request");
      reg_write(REG_STREAM + hold, 0);
      reg_expect(REG_STREAM + hold, 0, "STREAM cleared with a held request");
    end
    host_hold  = 0;
    host_quick = 0;
  endtask

  // --------------------------------------------------------------------------
  // Write then read of one address, with and without the idle fence
  // --------------------------------------------------------------------------
  int blocker_readers [6] = '{0, 1, 3, 4, 9, 10};
  int blocker_writers [3] = '{2, 5, 12};

  task automatic test_fence();
    int        reader;
    int        writer;
    int        read_edge;
    int        reached;
    bit        fenced;
    int        quad;
    int        busy_bank;
    int        x;
    int        y;
    int        z;
    int        count;
    int        old_seen;
    int        new_seen;
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit [63:0] first;

    fill(0, WORDS - 1, 10);
    old_seen = 0;
    new_seen = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      quad      = i % 4;
      busy_bank = (i / 4) % 4;
      x         = address_for(quad, (busy_bank + 1) % 4, 200 + i);
      y         = address_for(quad, busy_bank, 220 + i);
      old_value = pattern(10, x);
      new_value = pattern(11 + i, x);

      // contention at the bank of y only
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++)
        for (int j = 0; j < 6; j++)
          push_read(blocker_readers[j], address_for(quad, busy_bank, 10 * j + k));
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++)
        for (int j = 0; j < 3; j++) begin
          z = address_for(quad, busy_bank, 100 + 10 * j + k);
          push_write(blocker_writers[j], z, pattern(10, z));
        end
      wait_cycles(3 + i % 3);

      // decoder 0 writes y then x, and reads x at once
      count = accepts[8];
      push_write(8, y, pattern(10, y));
      push_write(8, x, new_value);
      wait_accepted(8, count + 2, 400);
      push_read(6, x);
      wait_accepted(6, accepts[6] + 1, 400);
      while (expect_q[lane_of(6)].size() != 0)
        @(edge_done);
      if (last_response[lane_of(6)] == old_value)
        old_seen++;
      else
        new_seen++;

      // after idle is seen high every stream reads the new word
      while (!(last_fence_edge[writer_of(8)] > last_write_edge[writer_of(8)]))
        @(edge_done);
      push_read(6, x);
      push_read(lane_stream[i % LANES], x);
      drain(600);
      if (last_response[lane_of(6)] != new_value)
        fail("fenced read returned the old word");
    end
    $display("fence: unfenced reads returned the old word %0d times and the new word %0d times", old_seen, new_seen);

    // reads presented k cycles after the write, across the edge at which idle rises
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      x = address_for(k % 4, k / 4, 240 + k);
      push_write(11, x, pattern(30 + k, x));
      wait_accepted(11, accepts[11] + 1, 400);
      wait_cycles(k);
      push_read(9, x);
      push_read(1, x);
      drain(400);
    end

    // A read accepted behind the writer's fence waits for a credit at its quad,
    // and the writer's next write to the word is accepted one edge later.
    // Either word may come back, because the write may be granted first.
    old_seen = 0;
    new_seen = 0;
    reached  = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      reader    = (i % 2) ? 7 : 6;
      writer    = (i % 2) ? 11 : 8;
      quad      = (i + 1) % 4;
      busy_bank = (i / 2) % 4;
      x         = address_for(quad, (i % 4 < 2) ? busy_bank : (busy_bank + 2) % 4, 150 + i);
      old_value = pattern(40 + i, x);
      new_value = pattern(60 + i, x);

      push_write(writer, x, old_value);
      wait_accepted(writer, accepts[writer] + 1, 400);
      while (!(last_fence_edge[writer_of(writer)] > last_write_edge[writer_of(writer)]))
        @(edge_done);

      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++)
        for (int j = 0; j < 6; j++)
          push_read(blocker_readers[j], address_for(quad, busy_bank, 10 * j + k));
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++)
        for (int j = 0; j < 3; j++) begin
          z = address_for(quad, busy_bank, 100 + 10 * j + k);
          push_write(blocker_writers[j], z, pattern(10, z));
        end
      wait_cycles(4);

      // reads ahead hold every credit of the reader at this quad
      count = accepts[reader] + DEPTH + 3;
      /* verilator unroll_disable */
      for (int k = 0; k < DEPTH + 2; k++)
        push_read(reader, address_for(quad, busy_bank, 30 + k));
      push_read(reader, x);
      wait_accepted(reader, count, 400);
      read_edge = cycle;
      fenced    = last_fence_edge[writer_of(writer)] == read_edge;
      push_write(writer, x, new_value);
      wait_accepted(writer, accepts[writer] + 1, 400);
      if (fenced && last_accept_edge[writer] == read_edge + 1 && expect_q[lane_of(reader)].size() != 0)
        reached++;
      drain(800);
      if (last_response[lane_of(reader)] == old_value)
        old_seen++;
      else if (last_response[lane_of(reader)] == new_value)
        new_seen++;
      else
        fail($sformatf("fenced read overtaken by a write returned %016h (old %016h or new %016h)",
                       last_response[lane_of(reader)], old_value, new_value));
      push_read(lane_stream[(i + 3) % LANES], x);
      drain(400);
    end
    $display("fence: overtaken reads returned the old word %0d times and the new word %0d times, %0d of 8 as aimed",
             old_seen, new_seen, reached);
    if (reached == 0)
      fail("no fenced read was overtaken by a write accepted one edge later");

    // write and read of one word accepted back to back, in either order, no contention
    old_seen = 0;
    new_seen = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      x         = address_for(i % 4, (i / 4 + i) % 4, 170 + i);
      writer    = writer_stream[i % WRITERS];
      reader    = lane_stream[(3 * i) % LANES];
      old_value = pattern(10, x);
      new_value = pattern(80 + i, x);
      case (i % 3)
        0: begin
          push_write(writer, x, new_value);
          wait_accepted(writer, accepts[writer] + 1, 100);
          push_read(reader, x);
        end
        1: begin
          push_read(reader, x);
          wait_accepted(reader, accepts[reader] + 1, 100);
          push_write(writer, x, new_value);
        end
        default: begin
          push_write(writer, x, new_value);
          push_read(reader, x);
        end
      endcase
      drain(400);
      if (last_response[lane_of(reader)] == old_value)
        old_seen++;
      else if (last_response[lane_of(reader)] == new_value)
        new_seen++;
      else
        fail($sformatf("read beside a write returned %016h (old %016h or new %016h)",
                       last_response[lane_of(reader)], old_value, new_value));
      push_read(lane_stream[(3 * i + 1) % LANES], x);
      drain(400);
    end
    $display("fence: back-to-back reads returned the old word %0d times and the new word %0d times", old_seen, new_seen);

    // two writers to one address: either wins, and every later read agrees
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      z = address_for(i % 4, (i + 2) % 4, 250 + i % 6);
      push_write(2, z, pattern(50, z));
      push_write(5, z, pattern(51, z));
      drain(400);
      push_read(0, z);
      drain(400);
      first = last_response[0];
      push_read(3, z);
      push_read(7, z);
      drain(400);
      if (last_response[lane_of(3)] != first || last_response[lane_of(7)] != first)
        fail("reads of a word after two colliding writes disagree");
    end
  endtask

  // --------------------------------------------------------------------------
  // Address orders and rates
  // --------------------------------------------------------------------------
  // With entry_beats above 0 the port address moves to the next entry after that many beats
  task automatic single_stream(int r, int count, int skip, int entry_beats, string what);
    int start_count;
    int first_edge;
    int p;
    traffic_defaults();
    start_count = accepts[r];
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      int list[$];
      p = (entry_beats > 0) ? ((i / entry_beats) << 4 | (i % entry_beats)) : i;
      if (is_reader(r))
        push_read(r, p);
      else begin
        physical(r, p, list);
        push_write(r, p, pattern(60 + r, list[0]));
      end
    end
    wait_accepted(r, start_count + count, 4000);
    first_edge = accept_log[r][start_count + skip - 1];
    if (accept_log[r][start_count + count - 1] - first_edge != count - skip)
      fail($sformatf("%s on stream %0d: %0d beats took %0d cycles (one beat per cycle expected)",
                     what, r, count - skip, accept_log[r][start_count + count - 1] - first_edge));
    drain(1000);
  endtask

  // Runs of consecutive entries, each entered by a jump with no gap in the requests
  task automatic entry_walk(int r, int beats, int run_entries, input int starts[$], string what);
    int start_count;
    int total;
    int index;
    traffic_defaults();
    start_count = accepts[r];
    total       = starts.size() * run_entries * beats;
    /* verilator unroll_disable */
    foreach (starts[s])
      for (int e = 0; e < run_entries; e++)
        for (int k = 0; k < beats; k++)
          push_read(r, ((starts[s] + e) & 255) << 4 | k);
    wait_accepted(r, start_count + total, 4000);

    // only the first entry of a run may wait for its fetch
    /* verilator unroll_disable */
    foreach (starts[s])
      for (int i = beats; i < run_entries * beats; i++) begin
        index = start_count + s * run_entries * beats + i;
        if (accept_log[r][index] - accept_log[r][index - 1] != 1) begin
          fail($sformatf("%s on stream %0d: entry %0d beat %0d accepted %0d cycles after the beat before",
                         what, r, (starts[s] + i / beats) & 255, i % beats,
                         accept_log[r][index] - accept_log[r][index - 1]));
          return;
        end
      end
    drain(1000);
  endtask

  task automatic all_streams_rate(string order, int mode, int width, int cycles);
    int  start_count [STREAMS];
    int  base;
    real rate;
    real lowest;
    int  slowest;
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++) begin
      base = rnd_below(WORDS);
      set_stream(r, mode, width, base);
    end
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++) begin
      int start;
      start = (mode == 2 && r >= 6 && r <= 11) ? rnd_below(32) * 16 : rnd_below(WORDS);
      /* verilator unroll_disable */
      for (int i = 0; i < cycles + 300; i++) begin
        int list[$];
        int p;
        p = (start + i) % ((mode == 2 && r >= 6 && r <= 11) ? 512 : WORDS);
        physical(r, p, list);
        if (is_reader(r))
          push_read(r, p);
        else
          push_write(r, p, pattern(1, list[0]));
      end
    end
    wait_cycles(100);
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++)
      start_count[r] = accepts[r];
    wait_cycles(cycles);
    lowest  = 100.0;
    slowest = 0;
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++) begin
      rate = 100.0 * real'(accepts[r] - start_count[r]) / real'(cycles);
      if (rate < lowest) begin
        lowest  = rate;
        slowest = r;
      end
    end
    $display("FIGURE rate_%s_pct %0.1f", order, lowest);
    if (lowest < RATE_TARGET)
      fail($sformatf("%s order: slowest stream %0d sustains %0.1f %% (at least %0d %%)", order, slowest, lowest, RATE_TARGET));
    stop_traffic();
    drain(3000);
  endtask


  task automatic test_orders();
    int r;
    int list[$];

    fill(0, WORDS - 1, 1);

    // circulant tables: entries 0..31 of both, lengths 0 (16), 5, 16 and 20 (16)
    /* verilator unroll_disable */
    for (int sel = 0; sel < 2; sel++)
      for (int i = 0; i < 32; i++)
        table_write(sel, i, (rnd_below(WORDS)) | (rnd_below(16) << 12) | ((i % 4 == 1 ? 5 : (i % 4 == 2 ? 0 : (i % 4 == 3 ? 20 : 16))) << 16)
                            | (rnd_below(2048) << 21));

    // table 0 entries 248..255, for the wrap to entry 0
    /* verilator unroll_disable */
    for (int i = 248; i < 256; i++)
      table_write(0, i, rnd_below(WORDS) | (rnd_below(16) << 12) | ((i % 2) ? 7 : 16) << 16);

    // one stream at a time: address order and one beat per cycle, every width
    /* verilator unroll_disable */
    for (int width = 0; width < 16; width++) begin
      r = lane_stream[width % LANES];
      set_stream(r, 1, width, rnd_below(WORDS));
      single_stream(r, 48, 8, 0, $sformatf("interleaved W=%0d", width));
    end
    set_stream(0, 0, 0, 12'h5A3);
    single_stream(0, 64, 8, 0, "sequential");
    set_stream(1, 3, 0, 12'h777);
    single_stream(1, 48, 8, 0, "reserved mode");
    set_stream(3, 2, 0, 12'h321);
    single_stream(3, 48, 8, 0, "circulant on a detector");
    set_stream(6, 2, 0, 12'hFFF);
    single_stream(6, 32 * 16, 20, 0, "circulant decoder 0");
    set_stream(10, 2, 0, 12'h0);
    single_stream(10, 32 * 16, 20, 0, "circulant decoder 1");
    set_stream(7, 2, 0, 12'h0);
    single_stream(7, 31 * 4, 8, 4, "circulant decoder 0, four beats per entry");
    /* verilator unroll_disable */
    for (int beats = 5; beats <= 8; beats++)
      single_stream(7, 24 * beats, 8, beats, $sformatf("circulant decoder 0, %0d beats per entry", beats));
    entry_walk(7, 5, 6, '{252, 12, 3, 20}, "circulant decoder 0, jumps and the wrap to entry 0");
    entry_walk(7, 7, 5, '{26, 251, 9}, "circulant decoder 0, jumps and the wrap to entry 0");
    set_stream(9, 2, 0, 12'h0);
    single_stream(9, 31 * 5, 8, 5, "circulant decoder 1, five beats per entry");

    // writers in every order, read back in sequential order
    set_stream(2, 1, 5, 12'h040);
    set_stream(5, 2, 0, 12'h800);
    set_stream(8, 2, 0, 12'h000);
    set_stream(11, 2, 0, 12'h000);
    set_stream(12, 1, 9, 12'hABC);
    /* verilator unroll_disable */
    for (int w = 0; w < WRITERS; w++)
      single_stream(writer_stream[w], 128, 8, 0, "write order");
    single_stream(8, 24 * 5, 8, 5, "circulant decoder 0 write, five beats per entry");
    single_stream(11, 24 * 7, 8, 7, "circulant decoder 1 write, seven beats per entry");
    /* verilator unroll_disable */
    for (int r2 = 0; r2 < STREAMS; r2++)
      set_stream(r2, 0, 0, 0);
    read_region(0, WORDS - 1, 1);

    // all streams together
    all_streams_rate("sequential", 0, 0, 600);
    all_streams_rate("interleaved_2", 1, 2, 600);
    all_streams_rate("interleaved_6", 1, 6, 600);
    all_streams_rate("interleaved_10", 1, 10, 600);
    all_streams_rate("circulant", 2, 0, 600);
    /* verilator unroll_disable */
    for (int r2 = 0; r2 < STREAMS; r2++)
      set_stream(r2, 0, 0, 0);
    read_region(0, WORDS - 1, 3);
  endtask

  // --------------------------------------------------------------------------
  // Uncontended latency
  // --------------------------------------------------------------------------
  task automatic test_latency();
    int a;
    int w;

    fill(0, WORDS - 1, 12);
    check_latency_exact = 1;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      for (int quad = 0; quad < 4; quad++) begin
        a = address_for(quad, (l + quad) % 4, 17 * l + quad);
        push_read(lane_stream[l], a);
        drain(100);
        if (last_latency[l] != READ_LATENCY)
          fail($sformatf("stream %0d read at quad %0d presented after %0d edges", lane_stream[l], quad, last_latency[l]));
      end

    // back-to-back sequential reads on one stream, each still uncontended
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 24; i++)
        push_read(lane_stream[l], 1000 + 37 * l + i);
      drain(200);
    end
    check_latency_exact = 0;

    // a held response stays put, with more reads queued than may be outstanding
    ready_pct[2] = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < OUTSTANDING + 8; i++)
      push_read(3, 2000 + i);
    wait_cycles(60);
    $display("latency: %0d reads outstanding with the responses held", expect_q[2].size());
    ready_pct[2] = 30;
    drain(400);
    ready_pct[2] = 100;

    // an uncontended write is granted within the idle bound
    /* verilator unroll_disable */
    for (int i = 0; i < WRITERS; i++) begin
      w = writer_stream[i];
      a = address_for(i % 4, i % 4, 33 + i);
      push_write(w, a, pattern(13, a));
      wait_accepted(w, accepts[w] + 1, 100);
      while (last_fence_edge[i] <= last_accept_edge[w]) begin
        @(edge_done);
        if (cycle - last_accept_edge[w] > WRITE_IDLE + 1)
          fail($sformatf("stream %0d idle not high %0d edges after an uncontended write", w, WRITE_IDLE));
      end
      if (last_fence_edge[i] - last_accept_edge[w] > WRITE_IDLE)
        fail($sformatf("stream %0d idle high %0d edges after an uncontended write (at most %0d)",
                       w, last_fence_edge[i] - last_accept_edge[w], WRITE_IDLE));
      push_read(0, a);
      drain(100);
    end
  endtask

  // --------------------------------------------------------------------------
  // All outstanding reads of one stream return together
  // --------------------------------------------------------------------------
  task automatic test_landing_burst();
    int target;
    int lane;
    int bank;
    int z;
    int prior;

    fill(0, WORDS - 1, 14);
    for (int trial = 0; trial < 4; trial++) begin
      target = lane_stream[(7 + 3 * trial) % LANES];
      lane   = lane_of(target);
      bank   = trial % 4;
      ready_pct[lane] = (trial % 2 == 0) ? 100 : 0;

      // every other stream saturates the same bank of each quad
      /* verilator unroll_disable */
      for (int k = 0; k < 24; k++)
        for (int quad = 0; quad < 4; quad++)
          for (int r = 0; r < STREAMS; r++) begin
            if (r == target)
              continue;
            z = address_for(quad, bank, (r * 24 + k + 7 * trial) % 256);
            if (is_reader(r))
              push_read(r, z);
            else
              push_write(r, z, pattern(14, z));
          end
      wait_cycles(24);

      // In each quad the target's oldest read waits at the busy bank and its
      // next three at free banks, so all four quads then return four reads
      // in four cycles.
      prior = accepts[target];
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++)
        for (int quad = 0; quad < 4; quad++)
          push_read(target, address_for(quad, (bank + k) % 4, (200 + 4 * k + quad + trial) % 256));
      wait_accepted(target, prior + 16, 400);
      wait_cycles(120);
      ready_pct[lane] = 100;
      drain(3000);
    end
  endtask

  // --------------------------------------------------------------------------
  // Schedule entry rewrites while a decoder stream runs
  // --------------------------------------------------------------------------
  task automatic test_schedule();
    int        r;
    int        sel;
    int        first;
    int        offset;
    int        jump;
    bit [31:0] word;

    fill(0, WORDS - 1, 15);
    traffic_defaults();
    /* verilator unroll_disable */
    for (int s = 6; s <= 11; s++)
      set_stream(s, 2, 0, 0);

    // rewrite the next entry of a running stream, at swept moments
    /* verilator unroll_disable */
    for (int trial = 0; trial < 10; trial++) begin
      r     = (trial % 2) ? 9 : 6;
      sel   = (r >= 9);
      first = 8 * trial;
      /* verilator unroll_disable */
      for (int e = 0; e < 3; e++)
        table_write(sel, first + e, (1000 + 300 * e + 16 * trial) % WORDS | (trial % 16) << 12 | 16 << 16);
      pace[r] = 5;
      /* verilator unroll_disable */
      for (int i = 0; i < 48; i++)
        push_read(r, (first << 4) + i);
      offset = 10 * trial + rnd_below(10);
      wait_cycles(offset);
      word = (3000 + 16 * trial) % WORDS | ((trial + 5) % 16) << 12 | 12 << 16;
      table_write(sel, first + 1, word);
      drain(1000);
      pace[r] = 0;
    end

    // rewrite an entry just as a jump to it makes the stream fetch it
    /* verilator unroll_disable */
    for (int trial = 0; trial < 10; trial++) begin
      r     = (trial % 2) ? 10 : 7;
      sel   = (r >= 9);
      first = 100 + 4 * trial;
      jump  = 200 + 4 * trial;
      table_write(sel, first, (500 + 64 * trial) % WORDS | 16 << 16);
      table_write(sel, jump, (1500 + 64 * trial) % WORDS | 3 << 12 | 16 << 16);
      reg_write(REG_TBL_INDEX, sel << 8 | jump);
      pace[r] = 3;
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++)
        push_read(r, (first << 4) + i);
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++)
        push_read(r, (jump << 4) + i);
      wait_cycles(5 * trial);
      reg_write(REG_TBL_DATA, (2500 + 64 * trial) % WORDS | 7 << 12 | 9 << 16);
      drain(1000);
      pace[r] = 0;
    end

    // rewrite the entry in use, at full rate
    /* verilator unroll_disable */
    for (int trial = 0; trial < 4; trial++) begin
      r     = 6 + (trial % 2) * 3 + (trial / 2);
      sel   = (r >= 9);
      first = 150 + 4 * trial;
      /* verilator unroll_disable */
      for (int e = 0; e < 4; e++)
        table_write(sel, first + e, (16 * (e + 4 * trial) + 2048) % WORDS | e << 12 | 16 << 16);
      /* verilator unroll_disable */
      for (int rep = 0; rep < 6; rep++)
        for (int i = 0; i < 64; i++)
          push_read(r, (first << 4) + i);
      wait_cycles(10 + 7 * trial);
      table_write(sel, first + (trial % 4), 3500 + trial | 9 << 12 | 16 << 16);
      drain(2000);
    end
    schedule_lengths();
    schedule_advance();
    /* verilator unroll_disable */
    for (int s = 6; s <= 11; s++)
      set_stream(s, 0, 0, 0);
    read_region(3072, 3072 + 17 * 16 - 1, 1);

    schedule_writes();
    schedule_neighbours();
  endtask

  // Every block length in both tables, with table 0 written last at the index in use
  task automatic schedule_lengths();
    int        index;
    int        length;
    bit [31:0] words [2];

    /* verilator unroll_disable */
    for (int k = 0; k < 18; k++) begin
      index  = 170 + k;
      length = (k < 16) ? k + 1 : ((k == 16) ? 0 : 24);
      /* verilator unroll_disable */
      for (int sel = 1; sel >= 0; sel--) begin
        words[sel] = rnd_below(WORDS) | rnd_below(16) << 12 | length << 16 | rnd_below(2048) << 21;
        if (sel == 0 && words[0][11:0] == words[1][11:0])
          words[0][11:0] = words[1][11:0] + 12'd16;
        table_write(sel, index, words[sel]);
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++) begin
        push_read(6, index << 4 | i);
        push_read(9, index << 4 | (15 - i));
      end
      drain(1000);
    end

    // a new entry on every beat, with responses held back so that requests wait between stages
    ready_pct[lane_of(10)] = 10;
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++)
      push_read(10, (170 + (7 * i) % 18) << 4 | rnd_below(16));
    drain(3000);
    traffic_defaults();
  endtask

  // Table writes to an unused entry while decoder 0 writes step through entries
  task automatic schedule_advance();
    int        list[$];
    int        p;
    int        start_count;
    int        total;
    int        writes;

    /* verilator unroll_disable */
    for (int e = 0; e < 16; e++)
      table_write(0, 190 + e, (3072 + 16 * e) | rnd_below(16) << 12 | 16 << 16);
    traffic_defaults();
    start_count = accepts[8];
    total       = 0;
    /* verilator unroll_disable */
    for (int walk = 0; walk < 64; walk++)
      for (int e = 0; e < 16; e++)
        for (int k = 0; k < 2; k++) begin
          p = (190 + e) << 4 | ((2 * walk + k) & 15);
          physical(8, p, list);
          push_write(8, p, pattern(100 + walk, list[0]));
          total++;
        end

    // rewrite entry 210, which no stream uses, while the walk steps between entries
    reg_write(REG_TBL_INDEX, 210);
    writes = 0;
    while (accepts[8] < start_count + total - 100 && writes < 60) begin
      reg_write(REG_TBL_DATA, (3072 + 16 * 16) | rnd_below(16) << 12 | 16 << 16);
      writes++;
    end
    drain(2000);
    $display("schedule: %0d table writes while decoder 0 wrote %0d circulant beats", writes, total);
  endtask

  // Entry of table 1 at index 224 + slot, with its block inside the slot's 32 words
  function automatic bit [31:0] slot_entry(int slot);
    return (2048 + 32 * slot + rnd_below(16)) | (rnd_below(16) << 12) | (rnd_below(21) << 16) | (rnd_below(2048) << 21);
  endfunction

  // Circulant writes of decoder 1 held up by a busy bank in every quad, so that
  // the stream stalls while its next request already names another entry
  task automatic schedule_writes();
    int slots [$];
    int beat;
    int bank;
    int run_length;
    int first;
    int beats;
    int offset;
    int p;
    int z;
    int start_edge;
    int start_count;
    int slot;

    /* verilator unroll_disable */
    for (int e = 0; e < 24; e++)
      table_write(1, 224 + e, slot_entry(e));
    set_stream(11, 2, 0, 0);
    traffic_defaults();
    beat        = 0;
    start_edge  = cycle;
    start_count = accepts[11];

    /* verilator unroll_disable */
    for (int chunk = 0; chunk < 8; chunk++) begin
      bank = chunk % 4;

      // every other stream keeps one bank of each quad busy
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        for (int quad = 0; quad < 4; quad++)
          for (int s = 0; s < STREAMS; s++) begin
            if (s == 11)
              continue;
            z = address_for(quad, bank, (8 * s + k + 16 * chunk) % 128);
            if (is_reader(s))
              push_read(s, z);
            else
              push_write(s, z, pattern(80 + chunk, z));
          end

      // runs of one to four entries, one to four beats each, entered by jumps
      slots.delete();
      /* verilator unroll_disable */
      while (slots.size() < 48) begin
        run_length = 1 + rnd_below(4);
        first      = rnd_below(25 - run_length);
        /* verilator unroll_disable */
        for (int e = 0; e < run_length; e++) begin
          beats  = 1 + rnd_below(4);
          offset = rnd_below(16);
          /* verilator unroll_disable */
          for (int k = 0; k < beats; k++) begin
            p = (224 + first + e) << 4 | ((offset + k) & 15);
            push_write(11, p, pattern(beat, p));
            slots.push_back(first + e);
            beat++;
          end
        end
      end

      // rewrite an entry of this walk while it runs
      if (chunk % 2 == 1) begin
        wait_cycles(rnd_below(40));
        slot = slots[rnd_below(slots.size())];
        table_write(1, 224 + slot, slot_entry(slot));
      end
      drain(3000);
    end
    $display("schedule: decoder 1 wrote %0d circulant beats in %0d cycles under contention",
             accepts[11] - start_count, cycle - start_edge);

    // read back every word of the slots
    set_stream(11, 0, 0, 0);
    read_region(2048, 2048 + 24 * 32 - 1, 1);
  endtask

  // Table writes to entries that no stream holds or reaches, while all six
  // decoder streams step through entries two or three beats at a time
  task automatic schedule_neighbours();
    int list[$];
    int first  [6];
    int step   [6];
    int offset [6];
    int left   [6];
    int r;
    int p;
    int sel;
    int spare;
    int start_edge;
    int start_count;

    // readers on entries 80 to 87, writers on 88 to 95, each block 16 words
    /* verilator unroll_disable */
    for (int table_sel = 0; table_sel < 2; table_sel++)
      for (int k = 0; k < 8; k++) begin
        table_write(table_sel, 80 + k, (3456 + 128 * table_sel + 16 * k) | rnd_below(16) << 12 | 16 << 16
                                       | rnd_below(2048) << 21);
        table_write(table_sel, 88 + k, (3712 + 128 * table_sel + 16 * k) | rnd_below(16) << 12 | 16 << 16
                                       | rnd_below(2048) << 21);
      end
    traffic_defaults();

    // Beats per entry are drawn at random, because a regular walk can lock to
    // the register clock and then never step in the cycle of a table write.
    /* verilator unroll_disable */
    for (int s = 0; s < 6; s++) begin
      set_stream(6 + s, 2, 0, 0);
      first[s]  = (s % 3 == 2) ? 88 : 80;
      step[s]   = (s % 3 == 1) ? 4 : 0;
      offset[s] = rnd_below(16);
      left[s]   = 2 + rnd_below(2);
    end
    start_edge  = cycle;
    start_count = accepts[6] + accepts[7] + accepts[8] + accepts[9] + accepts[10] + accepts[11];

    // 64 writes per table to entries 140 to 147, whose blocks no stream uses
    /* verilator unroll_disable */
    for (int n = 0; n < 128; n++) begin
      // queue more beats than one register access takes cycles
      /* verilator unroll_disable */
      for (int s = 0; s < 6; s++) begin
        r = 6 + s;
        /* verilator unroll_disable */
        while (stream_port[r].size() < 128) begin
          p = (first[s] + step[s]) << 4 | offset[s];
          if (is_reader(r))
            push_read(r, p);
          else begin
            physical(r, p, list);
            push_write(r, p, pattern(300 + n, list[0]));
          end
          offset[s] = (offset[s] + 1) & 15;
          left[s]--;
          if (left[s] == 0) begin
            step[s] = (step[s] + 1) % 8;
            left[s] = 2 + rnd_below(2);
          end
        end
      end

      sel   = (n / 4) % 2;
      spare = (n / 8) % 8;
      if (n % 4 == 0)
        reg_write(REG_TBL_INDEX, sel << 8 | (140 + spare));
      reg_write(REG_TBL_DATA, (3968 + 16 * spare) | rnd_below(16) << 12 | (1 + rnd_below(16)) << 16
                              | rnd_below(2048) << 21);
    end
    stop_traffic();
    drain(3000);
    $display("schedule: 128 table writes to unused entries while the decoder streams made %0d circulant requests in %0d cycles",
             accepts[6] + accepts[7] + accepts[8] + accepts[9] + accepts[10] + accepts[11] - start_count,
             cycle - start_edge);

    // stepped blocks and the unused blocks read back
    /* verilator unroll_disable */
    for (int s = 6; s <= 11; s++)
      set_stream(s, 0, 0, 0);
    read_region(3456, 4095, 1);
  endtask

  // --------------------------------------------------------------------------
  // Rewrites of one word, every reorder slot used twice, backpressure
  // --------------------------------------------------------------------------
  task automatic test_rewrite();
    int        a;
    bit [63:0] values [4];

    fill(0, WORDS - 1, 16);
    values[0] = 64'hFFFF_0000_FFFF_0000;
    values[1] = 64'h0000_FFFF_0000_FFFF;
    values[2] = 64'h5555_5555_AAAA_AAAA;
    values[3] = 64'h0000_0000_0000_0001;
    /* verilator unroll_disable */
    for (int quad = 0; quad < 4; quad++)
      for (int bank = 0; bank < 4; bank++) begin
        a = address_for(quad, bank, 17 * quad + 5 * bank);
        /* verilator unroll_disable */
        for (int v = 0; v < 4; v++) begin
          push_write(writer_stream[(quad + v) % WRITERS], a, values[v] ^ a);
          drain(200);
          push_read(lane_stream[(bank + v) % LANES], a);
          drain(200);
        end
      end

    // 48 reads per stream, random gaps and backpressure, writers busy elsewhere
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++) begin
      gap_pct[r] = rnd_below(30);
      /* verilator unroll_disable */
      for (int i = 0; i < 48; i++)
        if (is_reader(r))
          push_read(r, rnd_below(1024));
        else begin
          a = 1024 + writer_of(r) * 128 + rnd_below(128);
          push_write(r, a, pattern(17 + i, a));
        end
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      ready_pct[l] = 40 + 8 * l;
    drain(4000);
    traffic_defaults();
    read_region(1024, 1024 + 5 * 128 - 1, 1);

    // a configuration change under traffic: old or new, never a mix
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++)
      if (is_reader(r))
        for (int i = 0; i < 200; i++)
          push_read(r, i);
    wait_cycles(40);
    set_stream(4, 0, 0, 12'h100);
    set_stream(7, 1, 4, 12'h010);
    drain(2000);
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++)
      set_stream(r, 0, 0, 0);

    // Every stream on one bank, so each writer runs out of credits and is
    // held at its port with its next beat presented. The ingest sends three
    // times as many beats, because the B1 override serves it ahead of the
    // others and only a longer burst holds it at its port there.
    /* verilator unroll_disable */
    for (int quad = 0; quad < 4; quad++) begin
      /* verilator unroll_disable */
      for (int r = 0; r < STREAMS; r++)
        held_edges[r] = 0;
      /* verilator unroll_disable */
      for (int k = 0; k < 48; k++)
        for (int r = 0; r < STREAMS; r++)
          if (is_reader(r) && k < 16)
            push_read(r, address_for(quad, quad, (5 * r + k) % 64));
          else if (!is_reader(r) && (r == 12 || k < 16)) begin
            a = address_for(quad, quad, 64 + 16 * writer_of(r) + k);
            push_write(r, a, pattern(200 + 16 * quad + k, a));
          end
      drain(2000);
      $display("rewrite: quad %0d, writers held at their ports for %0d, %0d, %0d, %0d and %0d edges", quad,
               held_edges[2], held_edges[5], held_edges[8], held_edges[11], held_edges[12]);
      /* verilator unroll_disable */
      for (int w = 0; w < WRITERS; w++)
        if (held_edges[writer_stream[w]] < HELD_MINIMUM)
          fail($sformatf("stream %0d held with a beat waiting for %0d edges only (at least %0d wanted)",
                         writer_stream[w], held_edges[writer_stream[w]], HELD_MINIMUM));

      // each beat read back from its own word
      /* verilator unroll_disable */
      for (int k = 0; k < 16 * (WRITERS - 1) + 48; k++)
        push_read(lane_stream[k % LANES], address_for(quad, quad, 64 + k));
      drain(600);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    real period;
    int  seed;
    real watchdog_ns;

    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period) != 0)
      core_period = period;
    seed = 1;
    /* verilator unroll_disable */
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + test_name[i];
    void'($value$plusargs("seed=%d", seed));
    rng_state = seed ^ 32'h9E37_79B9;
    if (rng_state == 0)
      rng_state = 1;
    reg_phase = 0.5 + rnd_unit() * 9.0;

    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++) begin
      req_addr[r]         = '0;
      req_data[r]         = '0;
      last_present[r]     = -100;
      first_valid_edge[r] = 0;
      accepts[r]          = 0;
      last_accept_edge[r] = 0;
      max_wait[r]         = 0;
      held_edges[r]       = 0;
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      responses[l]        = 0;
      max_latency[l]      = 0;
      outstanding_peak[l] = 0;
    end
    /* verilator unroll_disable */
    for (int w = 0; w < WRITERS; w++) begin
      last_write_edge[w] = 0;
      last_fence_edge[w] = 0;
    end
    /* verilator unroll_disable */
    for (int a = 0; a < WORDS; a++)
      write_count[a] = 0;
    /* verilator unroll_disable */
    for (int sel = 0; sel < 2; sel++)
      for (int i = 0; i < 256; i++)
        table_known[sel][i] = 0;
    /* verilator unroll_disable */
    for (int r = 0; r < STREAMS; r++)
      cfg_pending[r] = 0;
    table_pending       = 0;
    check_latency_exact = 0;
    sample_core_up      = 0;
    sample_resets       = 0;
    idle_must_be_low    = '0;
    reset_configuration();
    traffic_defaults();

    case (test_name)
      "workload":      watchdog_ns = 60000.0;
      "reset_min":     watchdog_ns = 200000.0;
      default:         watchdog_ns = 100000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail("watchdog expired");
      end
    join_none

    // clocks: the register clock starts at a random phase
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(reg_phase);
        forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
      end
    join_none

    // power-on reset, at the minimum length in the reset run
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(10.0);
    monitor_enable = 1;
    if (test_name == "reset_min") begin
      #(RESET_MIN_NS - 10.0);
      rst_core_n = 1'b1;
      #(rnd_unit() * 7.0);
      rst_reg_n = 1'b1;
    end else begin
      #(40.0 + rnd_unit() * 5.0);
      rst_reg_n = 1'b1;
      #(rnd_unit() * 5.0);
      rst_core_n = 1'b1;
    end
    check_ready_after_reset();

    case (test_name)
      "workload":      test_workload();
      "idle":          test_idle();
      "wake":          test_wake();
      "resets":        test_resets();
      "reset_min":     test_reset_min();
      "regs":          test_regs();
      "fence":         test_fence();
      "orders":        test_orders();
      "latency":       test_latency();
      "landing_burst": test_landing_burst();
      "schedule":      test_schedule();
      "rewrite":       test_rewrite();
      default:         fail("unknown test");
    endcase

    drain(4000);
    $display("%s: %0d clk_core cycles, %0d requests, %0d responses, read latency up to %0d, up to %0d reads outstanding",
             test_name, cycle, accepts.sum(), responses.sum(), max_latency.max()[0], outstanding_peak.max()[0]);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
