// ----------------------------------------------------------------------------
// four_state_tb.v : unknown control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real CORE_PERIOD   = 1.176;
    localparam real REG_PERIOD    = 10.0;
    localparam real RESET_LENGTH  = 40.0;
    localparam integer LANES      = 8;
    localparam integer WRITERS    = 5;
    localparam integer TIMEOUT    = 200;
    localparam integer SLOTS      = 16;
    localparam integer MAX_REPORTS = 20;

    localparam [7:0]  REG_ID        = 8'h00;
    localparam [7:0]  REG_CTRL      = 8'h01;
    localparam [7:0]  REG_STATUS    = 8'h03;
    localparam [7:0]  REG_TBL_INDEX = 8'h04;
    localparam [7:0]  REG_TBL_DATA  = 8'h05;
    localparam [7:0]  REG_STREAM0   = 8'h10;
    localparam [7:0]  REG_UNMAPPED  = 8'h20;
    localparam [31:0] ID_VALUE      = 32'h5842_4152;

    // ========================================================================
    // Ports
    // ========================================================================

    reg clk_core;
    reg clk_reg;
    reg rst_core_n;
    reg rst_reg_n;

    reg  [LANES-1:0]      req_valid;
    wire [LANES-1:0]      req_ready;
    reg  [12*LANES-1:0]   req_addr;
    wire [LANES-1:0]      rsp_valid;
    reg  [LANES-1:0]      rsp_ready;
    wire [64*LANES-1:0]   rsp_data;

    reg  [WRITERS-1:0]    wr_valid;
    wire [WRITERS-1:0]    wr_ready;
    reg  [12*WRITERS-1:0] wr_addr;
    reg  [64*WRITERS-1:0] wr_data;
    wire [WRITERS-1:0]    wr_idle;

    reg         reg_req;
    reg         reg_we;
    reg  [7:0]  reg_addr;
    reg  [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    reg         scan_en;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;

    xbar_top dut (
        .clk_core                 (clk_core),
        .clk_reg                  (clk_reg),
        .rst_core_n               (rst_core_n),
        .rst_reg_n                (rst_reg_n),
        .eng_det0_rd0_req_valid   (req_valid[0]),
        .eng_det0_rd0_req_ready   (req_ready[0]),
        .eng_det0_rd0_req_addr    (req_addr[11:0]),
        .eng_det0_rd0_rsp_valid   (rsp_valid[0]),
        .eng_det0_rd0_rsp_ready   (rsp_ready[0]),
        .eng_det0_rd0_rsp_data    (rsp_data[63:0]),
        .eng_det0_rd1_req_valid   (req_valid[1]),
        .eng_det0_rd1_req_ready   (req_ready[1]),
        .eng_det0_rd1_req_addr    (req_addr[23:12]),
        .eng_det0_rd1_rsp_valid   (rsp_valid[1]),
        .eng_det0_rd1_rsp_ready   (rsp_ready[1]),
        .eng_det0_rd1_rsp_data    (rsp_data[127:64]),
        .eng_det1_rd0_req_valid   (req_valid[2]),
        .eng_det1_rd0_req_ready   (req_ready[2]),
        .eng_det1_rd0_req_addr    (req_addr[35:24]),
        .eng_det1_rd0_rsp_valid   (rsp_valid[2]),
        .eng_det1_rd0_rsp_ready   (rsp_ready[2]),
        .eng_det1_rd0_rsp_data    (rsp_data[191:128]),
        .eng_det1_rd1_req_valid   (req_valid[3]),
        .eng_det1_rd1_req_ready   (req_ready[3]),
        .eng_det1_rd1_req_addr    (req_addr[47:36]),
        .eng_det1_rd1_rsp_valid   (rsp_valid[3]),
        .eng_det1_rd1_rsp_ready   (rsp_ready[3]),
        .eng_det1_rd1_rsp_data    (rsp_data[255:192]),
        .eng_dec0_rd0_req_valid   (req_valid[4]),
        .eng_dec0_rd0_req_ready   (req_ready[4]),
        .eng_dec0_rd0_req_addr    (req_addr[59:48]),
        .eng_dec0_rd0_rsp_valid   (rsp_valid[4]),
        .eng_dec0_rd0_rsp_ready   (rsp_ready[4]),
        .eng_dec0_rd0_rsp_data    (rsp_data[319:256]),
        .eng_dec0_rd1_req_valid   (req_valid[5]),
        .eng_dec0_rd1_req_ready   (req_ready[5]),
        .eng_dec0_rd1_req_addr    (req_addr[71:60]),
        .eng_dec0_rd1_rsp_valid   (rsp_valid[5]),
        .eng_dec0_rd1_rsp_ready   (rsp_ready[5]),
        .eng_dec0_rd1_rsp_data    (rsp_data[383:320]),
        .eng_dec1_rd0_req_valid   (req_valid[6]),
        .eng_dec1_rd0_req_ready   (req_ready[6]),
        .eng_dec1_rd0_req_addr    (req_addr[83:72]),
        .eng_dec1_rd0_rsp_valid   (rsp_valid[6]),
        .eng_dec1_rd0_rsp_ready   (rsp_ready[6]),
        .eng_dec1_rd0_rsp_data    (rsp_data[447:384]),
        .eng_dec1_rd1_req_valid   (req_valid[7]),
        .eng_dec1_rd1_req_ready   (req_ready[7]),
        .eng_dec1_rd1_req_addr    (req_addr[95:84]),
        .eng_dec1_rd1_rsp_valid   (rsp_valid[7]),
        .eng_dec1_rd1_rsp_ready   (rsp_ready[7]),
        .eng_dec1_rd1_rsp_data    (rsp_data[511:448]),
        .eng_det0_wr_valid        (wr_valid[0]),
        .eng_det0_wr_ready        (wr_ready[0]),
        .eng_det0_wr_addr         (wr_addr[11:0]),
        .eng_det0_wr_data         (wr_data[63:0]),
        .eng_det0_wr_idle         (wr_idle[0]),
        .eng_det1_wr_valid        (wr_valid[1]),
        .eng_det1_wr_ready        (wr_ready[1]),
        .eng_det1_wr_addr         (wr_addr[23:12]),
        .eng_det1_wr_data         (wr_data[127:64]),
        .eng_det1_wr_idle         (wr_idle[1]),
        .eng_dec0_wr_valid        (wr_valid[2]),
        .eng_dec0_wr_ready        (wr_ready[2]),
        .eng_dec0_wr_addr         (wr_addr[35:24]),
        .eng_dec0_wr_data         (wr_data[191:128]),
        .eng_dec0_wr_idle         (wr_idle[2]),
        .eng_dec1_wr_valid        (wr_valid[3]),
        .eng_dec1_wr_ready        (wr_ready[3]),
        .eng_dec1_wr_addr         (wr_addr[47:36]),
        .eng_dec1_wr_data         (wr_data[255:192]),
        .eng_dec1_wr_idle         (wr_idle[3]),
        .ing_wr_valid             (wr_valid[4]),
        .ing_wr_ready             (wr_ready[4]),
        .ing_wr_addr              (wr_addr[59:48]),
        .ing_wr_data              (wr_data[319:256]),
        .ing_wr_idle              (wr_idle[4]),
        .reg_req                  (reg_req),
        .reg_we                   (reg_we),
        .reg_addr                 (reg_addr),
        .reg_wdata                (reg_wdata),
        .reg_ack                  (reg_ack),
        .reg_rdata                (reg_rdata),
        .scan_en                  (scan_en),
        .scan_in                  (scan_in),
        .scan_out                 (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        clk_core = 1'b0;
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    end

    // Started off the core clock's phase on purpose
    initial begin
        clk_reg = 1'b0;
        #0.37;
        forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
    end

    // ========================================================================
    // Control outputs
    // ========================================================================

    // Checked from the first reset assertion on, each clock's outputs at the
    // falling edge of that clock. rsp_data and reg_rdata have a meaning only
    // under rsp_valid and reg_ack, so they are checked only then. scan_out is
    // not checked, because in function it is the output of a data flop that
    // has no reset.
    reg     checking;
    integer unknown_count;
    integer core_checks;
    integer reg_checks;
    integer lane;
    integer writer;

    task report_unknown(input [8*32-1:0] name, input integer index, input [63:0] value);
        begin
            unknown_count = unknown_count + 1;
            if (unknown_count <= MAX_REPORTS) begin
                $display("four_state: %0.3f ns: %0s[%0d] is %h", $realtime, name, index, value);
            end
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            core_checks = core_checks + 1;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (^req_ready[lane] === 1'bx) report_unknown("req_ready", lane, req_ready[lane]);
                if (^rsp_valid[lane] === 1'bx) report_unknown("rsp_valid", lane, rsp_valid[lane]);
                if (rsp_valid[lane] === 1'b1 && ^rsp_data[64*lane +: 64] === 1'bx) begin
                    report_unknown("rsp_data", lane, rsp_data[64*lane +: 64]);
                end
            end
            for (writer = 0; writer < WRITERS; writer = writer + 1) begin
                if (^wr_ready[writer] === 1'bx) report_unknown("ready", writer, wr_ready[writer]);
                if (^wr_idle[writer] === 1'bx) report_unknown("idle", writer, wr_idle[writer]);
            end
        end
    end

    always @(negedge clk_reg) begin
        if (checking) begin
            reg_checks = reg_checks + 1;
            if (^reg_ack === 1'bx) report_unknown("reg_ack", 0, reg_ack);
        end
    end

    // ========================================================================
    // Responses
    // ========================================================================

    reg [63:0]  expected [0:LANES*SLOTS-1];
    integer     expected_head [0:LANES-1];
    integer     expected_tail [0:LANES-1];
    integer     response_count;
    integer     error_count;
    integer     slot;

    task error(input [8*64-1:0] text);
        begin
            error_count = error_count + 1;
            $display("four_state: %0.3f ns: %0s", $realtime, text);
        end
    endtask

    always @(posedge clk_core) begin
        for (slot = 0; slot < LANES; slot = slot + 1) begin
            if (rsp_valid[slot] === 1'b1 && rsp_ready[slot] === 1'b1) begin
                response_count = response_count + 1;
                if (expected_head[slot] == expected_tail[slot]) begin
                    error("response without a request");
                end else begin
                    if (rsp_data[64*slot +: 64] !== expected[slot*SLOTS + expected_head[slot] % SLOTS]) begin
                        $display("four_state: lane %0d returned %h, expected %h", slot,
                                 rsp_data[64*slot +: 64], expected[slot*SLOTS + expected_head[slot] % SLOTS]);
                        error("read data differs from the written word");
                    end
                    expected_head[slot] = expected_head[slot] + 1;
                end
            end
        end
    end

    // Reads in flight are discarded by a core reset
    always @(negedge rst_core_n) begin
        for (slot = 0; slot < LANES; slot = slot + 1) begin
            expected_head[slot] = expected_tail[slot];
        end
    end

    // ========================================================================
    // Stream and register tasks
    // ========================================================================

    integer write_count;
    integer read_count;
    integer access_count;

    // A transfer waiting for ready is dropped when the core reset asserts
    task automatic write_beat(input integer index, input [11:0] address, input [63:0] data);
        integer wait_cycles;
        begin
            @(negedge clk_core);
            wr_valid[index] = 1'b1;
            wr_addr[12*index +: 12] = address;
            wr_data[64*index +: 64] = data;
            wait_cycles = 0;
            @(posedge clk_core);
            while (wr_ready[index] !== 1'b1 && rst_core_n && wait_cycles < TIMEOUT) begin
                wait_cycles = wait_cycles + 1;
                @(posedge clk_core);
            end
            if (wait_cycles >= TIMEOUT) error("write ready timed out");
            else if (rst_core_n) write_count = write_count + 1;
            @(negedge clk_core);
            wr_valid[index] = 1'b0;
        end
    endtask

    task automatic read_beat(input integer index, input [11:0] address, input [63:0] data);
        integer wait_cycles;
        begin
            @(negedge clk_core);
            req_valid[index] = 1'b1;
            req_addr[12*index +: 12] = address;
            wait_cycles = 0;
            @(posedge clk_core);
            while (req_ready[index] !== 1'b1 && rst_core_n && wait_cycles < TIMEOUT) begin
                wait_cycles = wait_cycles + 1;
                @(posedge clk_core);
            end
            if (wait_cycles >= TIMEOUT) begin
                error("read ready timed out");
            end else if (rst_core_n) begin
                expected[index*SLOTS + expected_tail[index] % SLOTS] = data;
                expected_tail[index] = expected_tail[index] + 1;
                read_count = read_count + 1;
            end
            @(negedge clk_core);
            req_valid[index] = 1'b0;
        end
    endtask

    task automatic register_access(input we, input [7:0] address, input [31:0] wdata, input check_read,
                         input [31:0] read_value);
        integer wait_cycles;
        begin
            @(negedge clk_reg);
            reg_req = 1'b1;
            reg_we = we;
            reg_addr = address;
            reg_wdata = wdata;
            wait_cycles = 0;
            @(posedge clk_reg);
            while (reg_ack !== 1'b1 && wait_cycles < TIMEOUT) begin
                wait_cycles = wait_cycles + 1;
                @(posedge clk_reg);
            end
            if (wait_cycles >= TIMEOUT) begin
                error("reg_ack timed out");
            end else begin
                access_count = access_count + 1;
                if (!we && ^reg_rdata === 1'bx) report_unknown("reg_rdata", 0, reg_rdata);
                if (!we && check_read && reg_rdata !== read_value) begin
                    $display("four_state: register %h read %h, expected %h", address, reg_rdata, read_value);
                    error("register read differs");
                end
            end
            @(negedge clk_reg);
            reg_req = 1'b0;
            wait_cycles = 0;
            @(posedge clk_reg);
            while (reg_ack !== 1'b0 && wait_cycles < TIMEOUT) begin
                wait_cycles = wait_cycles + 1;
                @(posedge clk_reg);
            end
            if (wait_cycles >= TIMEOUT) error("reg_ack did not fall");
        end
    endtask

    task automatic wait_ready;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            @(posedge clk_core);
            while ((req_ready !== {LANES{1'b1}} || wr_ready !== {WRITERS{1'b1}}) && wait_cycles < TIMEOUT) begin
                wait_cycles = wait_cycles + 1;
                @(posedge clk_core);
            end
            if (wait_cycles >= TIMEOUT) error("stream ready outputs did not all rise after reset");
        end
    endtask

    task automatic wait_idle;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            @(posedge clk_core);
            while (wr_idle !== {WRITERS{1'b1}} && wait_cycles < TIMEOUT) begin
                wait_cycles = wait_cycles + 1;
                @(posedge clk_core);
            end
            if (wait_cycles >= TIMEOUT) error("write idle outputs did not all rise");
        end
    endtask

    task automatic wait_responses;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            @(posedge clk_core);
            while (wait_cycles < TIMEOUT && (expected_head[0] != expected_tail[0] ||
                   expected_head[1] != expected_tail[1] || expected_head[2] != expected_tail[2] ||
                   expected_head[3] != expected_tail[3] || expected_head[4] != expected_tail[4] ||
                   expected_head[5] != expected_tail[5] || expected_head[6] != expected_tail[6] ||
                   expected_head[7] != expected_tail[7])) begin
                wait_cycles = wait_cycles + 1;
                @(posedge clk_core);
            end
            if (wait_cycles >= TIMEOUT) error("read responses missing");
        end
    endtask

    function [63:0] word(input [11:0] address);
        begin
            word = {20'hA5C3E, address, 20'h1B7D4, address};
        end
    endfunction

    // ========================================================================
    // Stimulus
    // ========================================================================

    integer index;

    initial begin
        checking = 1'b0;
        unknown_count = 0;
        error_count = 0;
        core_checks = 0;
        reg_checks = 0;
        response_count = 0;
        write_count = 0;
        read_count = 0;
        access_count = 0;
        for (index = 0; index < LANES; index = index + 1) begin
            expected_head[index] = 0;
            expected_tail[index] = 0;
        end

        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        req_valid = {LANES{1'b0}};
        req_addr = {12*LANES{1'b0}};
        rsp_ready = {LANES{1'b1}};
        wr_valid = {WRITERS{1'b0}};
        wr_addr = {12*WRITERS{1'b0}};
        wr_data = {64*WRITERS{1'b0}};
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = 8'd0;
        reg_wdata = 32'd0;
        scan_en = 1'b0;
        scan_in = 16'd0;

        // Both resets with the clocks running, off any edge
        #13.3;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        checking = 1'b1;
        #(RESET_LENGTH);
        rst_reg_n = 1'b1;
        #0.9;
        rst_core_n = 1'b1;
        wait_ready;
        repeat (30) @(posedge clk_core);

        // Register port
        register_access(1'b0, REG_ID, 32'd0, 1'b1, ID_VALUE);
        register_access(1'b0, REG_CTRL, 32'd0, 1'b1, 32'd0);
        register_access(1'b0, REG_STATUS, 32'd0, 1'b1, 32'd0);
        register_access(1'b1, REG_STREAM0, 32'h0010_0000, 1'b0, 32'd0);
        register_access(1'b0, REG_STREAM0, 32'd0, 1'b1, 32'h0010_0000);
        register_access(1'b1, REG_TBL_INDEX, 32'h0000_0105, 1'b0, 32'd0);
        register_access(1'b0, REG_TBL_INDEX, 32'd0, 1'b1, 32'h0000_0105);
        register_access(1'b1, REG_TBL_DATA, 32'h1234_5678, 1'b0, 32'd0);
        register_access(1'b0, REG_TBL_DATA, 32'd0, 1'b1, 32'h1234_5678);
        register_access(1'b0, REG_UNMAPPED, 32'd0, 1'b1, 32'd0);

        // Two beats from every writer, then every lane reads them back.
        // Stream 0 has a base of 0x010 from its register.
        for (index = 0; index < WRITERS; index = index + 1) begin
            write_beat(index, 12'h100 + 2 * index, word(12'h100 + 2 * index));
            write_beat(index, 12'h101 + 2 * index, word(12'h101 + 2 * index));
        end
        wait_idle;
        read_beat(0, 12'h0F0, word(12'h100));
        read_beat(0, 12'h0F1, word(12'h101));
        for (index = 1; index < LANES; index = index + 1) begin
            read_beat(index, 12'h100 + index, word(12'h100 + index));
        end
        wait_responses;

        // Core reset alone, with reads and a register access in flight
        fork
            begin
                read_beat(1, 12'h102, word(12'h102));
                read_beat(1, 12'h103, word(12'h103));
                read_beat(1, 12'h104, word(12'h104));
            end
            register_access(1'b0, REG_ID, 32'd0, 1'b1, ID_VALUE);
            begin
                repeat (3) @(posedge clk_core);
                #0.21;
                rst_core_n = 1'b0;
                #(RESET_LENGTH);
                rst_core_n = 1'b1;
            end
        join
        wait_ready;
        write_beat(4, 12'h200, word(12'h200));
        wait_idle;
        read_beat(2, 12'h200, word(12'h200));
        wait_responses;

        // Register reset alone, during an access
        fork
            register_access(1'b0, REG_TBL_INDEX, 32'd0, 1'b0, 32'd0);
            begin
                @(posedge clk_reg);
                #2.3;
                rst_reg_n = 1'b0;
                #(RESET_LENGTH);
                rst_reg_n = 1'b1;
            end
        join
        repeat (4) @(posedge clk_reg);
        register_access(1'b0, REG_TBL_INDEX, 32'd0, 1'b1, 32'd0);
        read_beat(3, 12'h101, word(12'h101));
        wait_responses;
        repeat (20) @(posedge clk_core);

        // Verdict
        $display("four_state: %0d clk_core and %0d clk_reg samples checked, %0d register accesses, %0d writes, %0d reads, %0d responses",
                 core_checks, reg_checks, access_count, write_count, read_count, response_count);
        if (core_checks == 0 || reg_checks == 0 || access_count == 0 || response_count == 0) begin
            error("the stimulus did not run");
        end
        if (unknown_count == 0 && error_count == 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL: %0d unknown control or data samples, %0d stimulus errors",
                     unknown_count, error_count);
        end
        $finish;
    end

    // Time limit
    initial begin
        #200000;
        $display("FOUR-STATE FAIL: time limit reached");
        $finish;
    end

endmodule
