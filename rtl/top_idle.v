// ----------------------------------------------------------------------------
// top_idle.v : idle controller for the root clock gates
// ----------------------------------------------------------------------------

module top_idle (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        idle_enable,
    input  wire [15:0] idle_time,
    input  wire        wake_any,
    input  wire        hub_busy,
    input  wire        register_pending,
    output reg         port_hold,
    output reg         gate_enable,
    output wire        clocks_gated,
    output wire        hub_clock_on
);

    localparam [1:0] STATE_RUN   = 2'd0;
    localparam [1:0] STATE_HOLD  = 2'd1;
    localparam [1:0] STATE_GATED = 2'd2;
    localparam [1:0] STATE_WAKE  = 2'd3;
    localparam [1:0] PHASE_LAST  = 2'd3;

    reg [1:0]  state;
    reg [1:0]  state_next;
    reg [15:0] idle_count;
    reg [1:0]  phase_count;

    wire        activity;
    wire        wake_request;
    wire [16:0] idle_count_plus;
    wire        timeout;

    assign activity = wake_any | hub_busy | register_pending;
    assign wake_request = wake_any | register_pending;
    assign idle_count_plus = {1'b0, idle_count} + 17'd1;
    assign timeout = (idle_count_plus >= {1'b0, idle_time});
    assign clocks_gated = ~gate_enable;
    assign hub_clock_on = (state == STATE_RUN) | (state == STATE_HOLD);

    // Next state
    always @(*) begin
        state_next = state;
        case (state)
            STATE_RUN: begin
                if (idle_enable & ~activity & timeout) begin
                    state_next = STATE_HOLD;
                end
            end
            STATE_HOLD: begin
                if (activity) begin
                    state_next = STATE_RUN;
                end else if (phase_count == PHASE_LAST) begin
                    state_next = STATE_GATED;
                end
            end
            STATE_GATED: begin
                if (wake_request) begin
                    state_next = STATE_WAKE;
                end
            end
            default: begin
                if (phase_count == PHASE_LAST) begin
                    state_next = STATE_RUN;
                end
            end
        endcase
    end

    // State and counters
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            state <= STATE_RUN;
            idle_count <= 16'd0;
            phase_count <= 2'd0;
        end else begin
            state <= state_next;

            if ((state == STATE_RUN) & idle_enable & ~activity) begin
                idle_count <= idle_count_plus[15:0];
            end else begin
                idle_count <= 16'd0;
            end

            if (state_next != state) begin
                phase_count <= 2'd0;
            end else begin
                phase_count <= phase_count + 2'd1;
            end
        end
    end

    // Registered outputs
    // Gates stay open through reset, so the partitions see their
    // synchronous reset.
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            port_hold <= 1'b0;
            gate_enable <= 1'b1;
        end else begin
            port_hold <= (state_next != STATE_RUN);
            gate_enable <= (state_next != STATE_GATED);
        end
    end

endmodule
