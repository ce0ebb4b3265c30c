// ----------------------------------------------------------------------------
// quad_tb.sv : self-checking testbench of one bank quad
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

`include "xbar_defs.vh"

module quad_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int REQUESTERS = 13;
  localparam int BANKS      = 4;
  localparam int ROWS       = 256;
  localparam int LANES      = 8;
  localparam int DEPTH      = `XBAR_QUEUE_DEPTH;
  localparam int TAG_WIDTH  = `XBAR_TAG_WIDTH;
  localparam int RETURN_AT  = 4;
  localparam int RING       = 8;

  // Arrays of queues have a power-of-two size, because Verilator 5.046 drops
  // pushes to an element of a queue array whose bound check is not a mask.
  // Loops carry unroll_disable to keep the generated C++ small.
  localparam int QUEUE_SLOTS = 16;

  function automatic bit is_reader(int r);
    return r != 12 && (r % 3) != 2;
  endfunction

  function automatic int lane_of(int r);
    return (r / 3) * 2 + (r % 3);
  endfunction

  function automatic int writer_of(int r);
    return (r == 12) ? 4 : r / 3;
  endfunction

  function automatic bit [63:0] pattern(int generation, int bank, int row);
    bit [15:0] g;
    g = generation[15:0];
    return {g, 6'h2A, bank[1:0], row[7:0], ~g, 8'hC3 ^ row[7:0], 6'h15, bank[1:0]};
  endfunction

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================
  real core_period = 1.176;

  logic                   clk_core   = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic [12:0]            req_valid  = '0;
  logic [13*2-1:0]        req_bank   = '0;
  logic [13*8-1:0]        req_row    = '0;
  logic [8*TAG_WIDTH-1:0] req_tag    = '0;
  logic [5*64-1:0]        req_wdata  = '0;
  wire  [12:0]            credit;
  wire  [7:0]             rtn_valid;
  wire  [8*TAG_WIDTH-1:0] rtn_tag;
  wire  [8*64-1:0]        rtn_data;
  wire  [1:0]             scan_out;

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

  // ==========================================================================
  // Random numbers and failure
  // ==========================================================================
  bit [31:0] rng_state = 32'h1357_9BDF;
  int        cycle = 0;
  string     test_name = "random";

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_below(int n);
    return (n <= 1) ? 0 : int'(rnd() % n);
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    $finish;
  endfunction

  // ==========================================================================
  // Stimulus queues, credits and the reference model
  // ==========================================================================
  int        stim_bank [QUEUE_SLOTS][$];
  int        stim_row  [QUEUE_SLOTS][$];
  bit [63:0] stim_data [QUEUE_SLOTS][$];
  int        gap_pct   [REQUESTERS];
  int        credits   [REQUESTERS];
  int        tag_next  [LANES];

  // model queues: arrival cycle, bank, row, tag, data
  int        model_arrival [QUEUE_SLOTS][$];
  int        model_bank    [QUEUE_SLOTS][$];
  int        model_row     [QUEUE_SLOTS][$];
  int        model_tag     [QUEUE_SLOTS][$];
  bit [63:0] model_data    [QUEUE_SLOTS][$];

  bit [63:0] memory       [BANKS][ROWS];
  bit        memory_known [BANKS][ROWS];

  // expected outputs by cycle
  bit [12:0] expect_credit [RING];
  bit [7:0]  expect_valid  [RING];
  int        expect_tag    [RING][LANES];
  bit [63:0] expect_data   [RING][LANES];
  bit [7:0]  expect_known  [RING];

  // driven in the current cycle
  bit [12:0] drive_valid;
  int        drive_bank [REQUESTERS];
  int        drive_row  [REQUESTERS];
  int        drive_tag  [REQUESTERS];
  bit [63:0] drive_data [REQUESTERS];

  int        requests    [REQUESTERS];
  int        grants      [REQUESTERS];
  int        credits_in  [REQUESTERS];
  int        returns     [LANES];
  int        grant_cycle_log [QUEUE_SLOTS][$];
  int        arrival_log     [QUEUE_SLOTS][$];
  int        return_latency_log [LANES][$];
  bit [63:0] return_data_log    [LANES][$];
  int        read_arrival  [LANES][$];
  int        outstanding   [LANES];
  bit        reset_prev_low;
  bit        checking = 0;

  function automatic void clear_model();
    /* verilator unroll_disable */
    for (int r = 0; r < REQUESTERS; r++) begin
      // a write still queued or just granted may or may not reach its bank
      foreach (model_bank[r][i])
        if (!is_reader(r))
          memory_known[model_bank[r][i]][model_row[r][i]] = 0;
      model_arrival[r].delete();
      model_bank[r].delete();
      model_row[r].delete();
      model_tag[r].delete();
      model_data[r].delete();
      credits[r] = DEPTH;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < RING; i++) begin
      expect_credit[i] = '0;
      expect_valid[i]  = '0;
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      read_arrival[l].delete();
      outstanding[l] = 0;
    end
  endfunction

  bit        last_write_valid [2][BANKS];
  int        last_write_row   [2][BANKS];

  // One cycle of the quad: compare its outputs, grant, then queue this cycle's arrivals
  function automatic void model_step(int c, bit reset_low);
    int slot;
    int best [BANKS];
    int r;
    int l;
    int b;
    slot = c % RING;

    if (checking) begin
      if (credit !== expect_credit[slot])
        fail($sformatf("credit %013b, model expects %013b", credit, expect_credit[slot]));
      /* verilator unroll_disable */
      for (l = 0; l < LANES; l++) begin
        if (rtn_valid[l] !== expect_valid[slot][l])
          fail($sformatf("lane %0d rtn_valid %b, model expects %b", l, rtn_valid[l], expect_valid[slot][l]));
        if (expect_valid[slot][l]) begin
          if (rtn_tag[TAG_WIDTH*l +: TAG_WIDTH] !== expect_tag[slot][l][TAG_WIDTH-1:0])
            fail($sformatf("lane %0d returned tag %0d, expected %0d", l, rtn_tag[TAG_WIDTH*l +: TAG_WIDTH],
                           expect_tag[slot][l]));
          if (expect_known[slot][l] && rtn_data[64*l +: 64] !== expect_data[slot][l])
            fail($sformatf("lane %0d returned %016h, expected %016h", l, rtn_data[64*l +: 64], expect_data[slot][l]));
          returns[l]++;
          outstanding[l]--;
          return_latency_log[l].push_back(c - read_arrival[l].pop_front());
          return_data_log[l].push_back(rtn_data[64*l +: 64]);
        end
      end
    end
    expect_credit[slot] = '0;
    expect_valid[slot]  = '0;

    if (reset_low) begin
      // writes granted in the last cycle may or may not be written
      /* verilator unroll_disable */
      for (b = 0; b < BANKS; b++)
        if (last_write_valid[(c + 1) % 2][b])
          memory_known[b][last_write_row[(c + 1) % 2][b]] = 0;
      clear_model();
      /* verilator unroll_disable */
      for (b = 0; b < BANKS; b++)
        last_write_valid[c % 2][b] = 0;
      return;
    end

    // age compare per bank, equal ages to the lower requester
    /* verilator unroll_disable */
    for (b = 0; b < BANKS; b++)
      best[b] = -1;
    /* verilator unroll_disable */
    for (r = 0; r < REQUESTERS; r++)
      if (model_arrival[r].size() != 0) begin
        b = model_bank[r][0];
        if (best[b] < 0 || model_arrival[r][0] < model_arrival[best[b]][0])
          best[b] = r;
      end

    /* verilator unroll_disable */
    for (b = 0; b < BANKS; b++) begin
      last_write_valid[c % 2][b] = 0;
      r = best[b];
      if (r < 0)
        continue;
      grants[r]++;
      grant_cycle_log[r].push_back(c);
      expect_credit[(c + 1) % RING][r] = 1'b1;
      if (is_reader(r)) begin
        l = lane_of(r);
        expect_valid[(c + RETURN_AT) % RING][l] = 1'b1;
        expect_tag[(c + RETURN_AT) % RING][l]   = model_tag[r][0];
        expect_data[(c + RETURN_AT) % RING][l]  = memory[b][model_row[r][0]];
        expect_known[(c + RETURN_AT) % RING][l] = memory_known[b][model_row[r][0]];
        read_arrival[l].push_back(model_arrival[r][0]);
      end else begin
        memory[b][model_row[r][0]]       = model_data[r][0];
        memory_known[b][model_row[r][0]] = 1;
        last_write_valid[c % 2][b] = 1;
        last_write_row[c % 2][b]   = model_row[r][0];
      end
      void'(model_arrival[r].pop_front());
      void'(model_bank[r].pop_front());
      void'(model_row[r].pop_front());
      void'(model_tag[r].pop_front());
      void'(model_data[r].pop_front());
    end

    /* verilator unroll_disable */
    for (r = 0; r < REQUESTERS; r++)
      if (drive_valid[r]) begin
        if (model_arrival[r].size() >= DEPTH)
          fail($sformatf("testbench: requester %0d sent into a full queue", r));
        model_arrival[r].push_back(c);
        model_bank[r].push_back(drive_bank[r]);
        model_row[r].push_back(drive_row[r]);
        model_tag[r].push_back(drive_tag[r]);
        model_data[r].push_back(drive_data[r]);
        arrival_log[r].push_back(c);
        requests[r]++;
        if (is_reader(r))
          outstanding[lane_of(r)]++;
      end
  endfunction

  // ==========================================================================
  // Per-cycle engine
  // ==========================================================================
  event edge_done;

  function automatic void drive();
    req_valid   = '0;
    drive_valid = '0;
    if (!rst_core_n)
      return;
    /* verilator unroll_disable */
    for (int r = 0; r < REQUESTERS; r++) begin
      if (stim_bank[r].size() == 0 || credits[r] == 0)
        continue;
      if (gap_pct[r] > 0 && rnd_below(100) < gap_pct[r])
        continue;
      drive_valid[r] = 1'b1;
      drive_bank[r]  = stim_bank[r].pop_front();
      drive_row[r]   = stim_row[r].pop_front();
      drive_data[r]  = stim_data[r].pop_front();
      drive_tag[r]   = 0;
      credits[r]--;
      req_valid[r]         = 1'b1;
      req_bank[2*r +: 2]   = drive_bank[r][1:0];
      req_row[8*r +: 8]    = drive_row[r][7:0];
      if (is_reader(r)) begin
        drive_tag[r] = tag_next[lane_of(r)];
        tag_next[lane_of(r)] = (tag_next[lane_of(r)] + 1) % (1 << TAG_WIDTH);
        req_tag[TAG_WIDTH*lane_of(r) +: TAG_WIDTH] = drive_tag[r][TAG_WIDTH-1:0];
      end else begin
        req_wdata[64*writer_of(r) +: 64] = drive_data[r];
      end
    end
  endfunction

  // Credit pulses seen in this cycle are usable from the next one
  function automatic void take_sample();
    bit reset_low;
    reset_low = !rst_core_n;
    if (reset_low && reset_prev_low && (credit !== '0 || rtn_valid !== '0))
      fail($sformatf("credit %013b or rtn_valid %08b high during reset", credit, rtn_valid));
    model_step(cycle, reset_low);
    if (!reset_low)
      for (int r = 0; r < REQUESTERS; r++)
        if (credit[r] === 1'b1) begin
          credits[r]++;
          credits_in[r]++;
          if (credits[r] > DEPTH)
            fail($sformatf("requester %0d got more credits than requests", r));
        end
    reset_prev_low = reset_low;
  endfunction

  always begin
    @(posedge clk_core);
    cycle = cycle + 1;
    ->edge_done;
    #(core_period * 0.1);
    drive();
    #(core_period * 0.7);
    take_sample();
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic wait_cycles(int n);
    repeat (n) @(edge_done);
  endtask

  function automatic void push(int r, int bank, int row, bit [63:0] data);
    stim_bank[r].push_back(bank);
    stim_row[r].push_back(row);
    stim_data[r].push_back(data);
  endfunction

  function automatic bit quiet();
    /* verilator unroll_disable */
    for (int r = 0; r < REQUESTERS; r++)
      if (stim_bank[r].size() != 0 || model_arrival[r].size() != 0 || credits[r] != DEPTH)
        return 0;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      if (outstanding[l] != 0)
        return 0;
    return 1;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(edge_done);
      waited++;
      if (waited > limit)
        fail($sformatf("traffic did not drain within %0d cycles", limit));
    end
    wait_cycles(2);
  endtask

  function automatic int reader_number(int i);
    int list [8] = '{0, 1, 3, 4, 6, 7, 9, 10};
    return list[i % 8];
  endfunction

  function automatic int writer_number(int i);
    int list [5] = '{2, 5, 8, 11, 12};
    return list[i % 5];
  endfunction

  task automatic fill(int generation);
    int k;
    k = 0;
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      for (int row = 0; row < ROWS; row++) begin
        push(writer_number(k), b, row, pattern(generation, b, row));
        k++;
      end
    drain(2000);
  endtask

  function automatic void check_counts();
    /* verilator unroll_disable */
    for (int r = 0; r < REQUESTERS; r++)
      if (grants[r] != requests[r] || credits_in[r] != requests[r])
        fail($sformatf("requester %0d: %0d requests, %0d grants, %0d credits", r, requests[r], grants[r], credits_in[r]));
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Uncontended reads return in n + 5
  task automatic test_latency();
    int r;
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) begin
      r = reader_number(i);
      push(r, i % 4, (i * 37) % ROWS, 0);
      drain(50);
      if (return_latency_log[lane_of(r)][$] != RETURN_AT + 1)
        fail($sformatf("uncontended read of requester %0d returned %0d cycles after arrival (5 expected)",
                       r, return_latency_log[lane_of(r)][$]));
    end
    // all eight lanes at once, each at its own bank pair
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        push(reader_number(k), (k + i) % 4, 100 + k, 0);
      drain(50);
    end
  endtask

  // A queue is popped in consecutive cycles
  task automatic test_b2b();
    int r;
    int first;
    /* verilator unroll_disable */
    for (int i = 0; i < 26; i++) begin
      r = i % REQUESTERS;
      first = grant_cycle_log[r].size();
      /* verilator unroll_disable */
      for (int k = 0; k < DEPTH; k++)
        push(r, i % 4, (i * 7 + k) % ROWS, pattern(200 + i, i % 4, (i * 7 + k) % ROWS));
      drain(60);
      /* verilator unroll_disable */
      for (int k = 1; k < DEPTH; k++)
        if (grant_cycle_log[r][first + k] != grant_cycle_log[r][first + k - 1] + 1)
          fail($sformatf("requester %0d granted in cycles %0d and %0d, not back to back", r,
                         grant_cycle_log[r][first + k - 1], grant_cycle_log[r][first + k]));
      if (grant_cycle_log[r][first] != arrival_log[r][arrival_log[r].size() - DEPTH] + 1)
        fail($sformatf("requester %0d first grant not in the cycle after its arrival", r));
    end
    // every requester streaming to its own bank share at full credit rate
    /* verilator unroll_disable */
    for (int r2 = 0; r2 < REQUESTERS; r2++)
      for (int k = 0; k < 40; k++)
        push(r2, r2 % 4, (r2 * 11 + k) % ROWS, pattern(300 + k, r2 % 4, (r2 * 11 + k) % ROWS));
    drain(1000);
  endtask

  // All requesters on one bank with random arrivals
  task automatic test_age();
    /* verilator unroll_disable */
    for (int round = 0; round < 12; round++) begin
      /* verilator unroll_disable */
      for (int r = 0; r < REQUESTERS; r++) begin
        gap_pct[r] = rnd_below(80);
        /* verilator unroll_disable */
        for (int k = 0; k < 12; k++)
          push(r, (round % 4 == 3 && k % 3 == 0) ? rnd_below(4) : round % 4, rnd_below(ROWS),
               pattern(400 + round, round % 4, k));
      end
      drain(2000);
    end
  endtask

  // Equal arrival cycles go to the lower requester
  task automatic test_ties();
    /* verilator unroll_disable */
    for (int round = 0; round < 20; round++) begin
      /* verilator unroll_disable */
      for (int r = 0; r < REQUESTERS; r++) begin
        gap_pct[r] = 0;
        /* verilator unroll_disable */
        for (int k = 0; k < DEPTH; k++)
          push(r, (round + (k * (round % 3))) % 4, (r * 16 + k + round) % ROWS,
               pattern(500 + round, r, k));
      end
      drain(1000);
    end
    // subsets of requesters arriving together
    /* verilator unroll_disable */
    for (int round = 0; round < 20; round++) begin
      /* verilator unroll_disable */
      for (int r = 0; r < REQUESTERS; r++)
        if (rnd_below(2))
          push(r, round % 4, rnd_below(ROWS), pattern(600 + round, r, 0));
      drain(200);
    end
  endtask

  // Random traffic on every bank
  task automatic test_random();
    /* verilator unroll_disable */
    for (int r = 0; r < REQUESTERS; r++) begin
      gap_pct[r] = rnd_below(70);
      /* verilator unroll_disable */
      for (int k = 0; k < 300; k++)
        push(r, rnd_below(4), rnd_below(ROWS), pattern(700 + k, r, k));
    end
    drain(8000);
  endtask

  // Every queue full all the time
  task automatic test_saturate();
    /* verilator unroll_disable */
    for (int r = 0; r < REQUESTERS; r++) begin
      gap_pct[r] = 0;
      /* verilator unroll_disable */
      for (int k = 0; k < 400; k++)
        push(r, (k < 200) ? rnd_below(4) : (r + k / 16) % 4, rnd_below(ROWS), pattern(800 + k, r, k));
    end
    drain(8000);
  endtask

  // A write and a read of one row granted in consecutive cycles, in either
  // order. Equal arrivals go to the lower requester, so the pairs also cover
  // both orders of a tie.
  int pair_gap [4] = '{1, -1, 0, 0};

  task automatic rw_pair(int writer, int reader, int gap, int bank, int row, int generation);
    int        first;
    int        second;
    int        write_grant;
    int        read_grant;
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit [63:0] expected;
    old_value = memory[bank][row];
    new_value = pattern(generation, bank, row);
    first     = (gap >= 0) ? writer : reader;
    second    = (gap >= 0) ? reader : writer;
    push(first, bank, row, new_value);
    if (gap != 0)
      wait_cycles(1);
    push(second, bank, row, new_value);
    drain(50);
    write_grant = grant_cycle_log[writer][$];
    read_grant  = grant_cycle_log[reader][$];
    if (write_grant - read_grant != 1 && read_grant - write_grant != 1)
      fail($sformatf("requesters %0d and %0d to bank %0d row %0d granted in cycles %0d and %0d, not adjacent",
                     writer, reader, bank, row, write_grant, read_grant));
    expected = (write_grant < read_grant) ? new_value : old_value;
    if (return_data_log[lane_of(reader)][$] !== expected)
      fail($sformatf("read granted in cycle %0d beside a write granted in %0d returned %016h, expected %016h",
                     read_grant, write_grant, return_data_log[lane_of(reader)][$], expected));
  endtask

  // Reads and writes of a few rows of one bank
  task automatic test_rw();
    int writer;
    int reader;
    int gap;

    // adjacent grants of a write and a read of one row
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++) begin
      writer = writer_number(i);
      reader = reader_number(3 * i + 1);
      gap    = pair_gap[i % 4];
      // a tie with the reader first needs the lower requester number on the reader
      if (i % 4 == 3 && reader > writer)
        reader = (writer == 12) ? 10 : writer - 1;
      rw_pair(writer, reader, gap, i % 4, (7 * i) % ROWS, 1100 + i);
    end

    /* verilator unroll_disable */
    for (int round = 0; round < 8; round++) begin
      /* verilator unroll_disable */
      for (int r = 0; r < REQUESTERS; r++) begin
        gap_pct[r] = rnd_below(50);
        /* verilator unroll_disable */
        for (int k = 0; k < 30; k++)
          push(r, round % 4, rnd_below(4), pattern(900 + 30 * round + k, r, k));
      end
      drain(3000);
    end
  endtask

  // Resets in mid-traffic
  task automatic test_reset();
    /* verilator unroll_disable */
    for (int round = 0; round < 6; round++) begin
      /* verilator unroll_disable */
      for (int r = 0; r < REQUESTERS; r++) begin
        gap_pct[r] = rnd_below(40);
        /* verilator unroll_disable */
        for (int k = 0; k < 100; k++)
          push(r, rnd_below(4), rnd_below(ROWS), pattern(1000 + 100 * round + k, r, k));
      end
      wait_cycles(20 + rnd_below(80));
      #(core_period * 0.05);
      rst_core_n = 1'b0;
      /* verilator unroll_disable */
      for (int r = 0; r < REQUESTERS; r++) begin
        stim_bank[r].delete();
        stim_row[r].delete();
        stim_data[r].delete();
      end
      wait_cycles(1 + rnd_below(5));
      #(core_period * 0.05);
      rst_core_n = 1'b1;
      // a request in the first cycle after the reset
      /* verilator unroll_disable */
      for (int r = 0; r < REQUESTERS; r++)
        push(r, rnd_below(4), rnd_below(ROWS), pattern(1090 + round, r, 0));
      drain(500);
    end
    /* verilator unroll_disable */
    for (int r = 0; r < REQUESTERS; r++) begin
      requests[r]   = 0;
      grants[r]     = 0;
      credits_in[r] = 0;
    end
    fill(1500);
    /* verilator unroll_disable */
    for (int k = 0; k < 64; k++)
      push(reader_number(k), k % 4, rnd_below(ROWS), 0);
    drain(500);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    real period;
    int  seed;

    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "random";
    if ($value$plusargs("period_ns=%f", period) != 0)
      core_period = period;
    seed = 7;
    /* verilator unroll_disable */
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + test_name[i];
    void'($value$plusargs("seed=%d", seed));
    rng_state = seed ^ 32'h2545_F491;
    if (rng_state == 0)
      rng_state = 1;

    /* verilator unroll_disable */
    for (int r = 0; r < REQUESTERS; r++) begin
      gap_pct[r]    = 0;
      requests[r]   = 0;
      grants[r]     = 0;
      credits_in[r] = 0;
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      tag_next[l] = 0;
      returns[l]  = 0;
    end
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      for (int row = 0; row < ROWS; row++)
        memory_known[b][row] = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 2; i++)
      for (int b = 0; b < BANKS; b++)
        last_write_valid[i][b] = 0;
    reset_prev_low = 0;
    clear_model();

    fork
      begin
        #(60000.0);
        fail("watchdog expired");
      end
      forever #(core_period / 2.0) clk_core = ~clk_core;
    join_none

    // reset changes just after an edge, ahead of the drive point
    rst_core_n = 1'b0;
    wait_cycles(6);
    #(core_period * 0.05);
    checking = 1;
    rst_core_n = 1'b1;
    wait_cycles(2);

    fill(1);
    case (test_name)
      "latency":  test_latency();
      "b2b":      test_b2b();
      "age":      test_age();
      "ties":     test_ties();
      "random":   test_random();
      "saturate": test_saturate();
      "rw":       test_rw();
      "reset":    test_reset();
      default:    fail("unknown test");
    endcase
    drain(1000);
    check_counts();
    $display("%s: %0d cycles, %0d requests, %0d returns", test_name, cycle, requests.sum(), returns.sum());
    $display("BENCH PASS");
    $finish;
  end

endmodule
