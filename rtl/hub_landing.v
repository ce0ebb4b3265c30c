// ----------------------------------------------------------------------------
// hub_landing.v : landing buffer for the returns of one read stream
// ----------------------------------------------------------------------------

`include "xbar_defs.vh"

module hub_landing #(
  parameter READ_CREDITS = `XBAR_READ_CREDITS,
  parameter TAG_WIDTH    = `XBAR_TAG_WIDTH
) (
  input                        clk_core,
  input                        rst_core_n,
  input      [3:0]             rtn_valid,
  input      [4*TAG_WIDTH-1:0] rtn_tag,
  input      [4*64-1:0]        rtn_data,
  output                       drain_valid,
  output     [TAG_WIDTH-1:0]   drain_tag,
  output     [63:0]            drain_data,
  output reg [TAG_WIDTH:0]     occupancy
);

  localparam LANDING_DEPTH = 3 * READ_CREDITS / 4 + 1;
  localparam SLOT_WIDTH    = TAG_WIDTH + 64;

  // ==========================================================================
  // Arrival order
  // ==========================================================================

  // At most one slot takes each return, packed in quad order behind the tail
  wire [1:0] rank2 = {1'b0, rtn_valid[0]} + {1'b0, rtn_valid[1]};
  wire [1:0] rank3 = {1'b0, rtn_valid[0]} + {1'b0, rtn_valid[1]} + {1'b0, rtn_valid[2]};
  wire [2:0] arrivals = {1'b0, rank3} + {2'b00, rtn_valid[3]};

  reg [LANDING_DEPTH-1:0] tail;
  reg [LANDING_DEPTH-1:0] head;

  // Tail rotated by 0 to 4 slots
  wire [LANDING_DEPTH-1:0] tail_by1 = {tail[LANDING_DEPTH-2:0], tail[LANDING_DEPTH-1]};
  wire [LANDING_DEPTH-1:0] tail_by2 = {tail[LANDING_DEPTH-3:0], tail[LANDING_DEPTH-1:LANDING_DEPTH-2]};
  wire [LANDING_DEPTH-1:0] tail_by3 = {tail[LANDING_DEPTH-4:0], tail[LANDING_DEPTH-1:LANDING_DEPTH-3]};
  wire [LANDING_DEPTH-1:0] tail_by4 = {tail[LANDING_DEPTH-5:0], tail[LANDING_DEPTH-1:LANDING_DEPTH-4]};

  wire [LANDING_DEPTH-1:0] place0 = tail & {LANDING_DEPTH{rtn_valid[0]}};
  wire [LANDING_DEPTH-1:0] place1 = (rtn_valid[0] ? tail_by1 : tail) & {LANDING_DEPTH{rtn_valid[1]}};

  reg [LANDING_DEPTH-1:0] place2;
  reg [LANDING_DEPTH-1:0] place3;
  reg [LANDING_DEPTH-1:0] tail_next;

  always @* begin
    case (rank2)
      2'd1:    place2 = tail_by1;
      2'd2:    place2 = tail_by2;
      default: place2 = tail;
    endcase
    place2 = place2 & {LANDING_DEPTH{rtn_valid[2]}};
  end

  always @* begin
    case (rank3)
      2'd1:    place3 = tail_by1;
      2'd2:    place3 = tail_by2;
      2'd3:    place3 = tail_by3;
      default: place3 = tail;
    endcase
    place3 = place3 & {LANDING_DEPTH{rtn_valid[3]}};
  end

  always @* begin
    case (arrivals)
      3'd1:    tail_next = tail_by1;
      3'd2:    tail_next = tail_by2;
      3'd3:    tail_next = tail_by3;
      3'd4:    tail_next = tail_by4;
      default: tail_next = tail;
    endcase
  end

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  wire [TAG_WIDTH:0] occupancy_next = occupancy + {{(TAG_WIDTH-2){1'b0}}, arrivals} - {{TAG_WIDTH{1'b0}}, drain_valid};

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      tail      <= {{(LANDING_DEPTH-1){1'b0}}, 1'b1};
      head      <= {{(LANDING_DEPTH-1){1'b0}}, 1'b1};
      occupancy <= {(TAG_WIDTH+1){1'b0}};
    end else begin
      tail      <= tail_next;
      occupancy <= occupancy_next;
      if (drain_valid)
        head <= {head[LANDING_DEPTH-2:0], head[LANDING_DEPTH-1]};
    end
  end

  assign drain_valid = (occupancy != {(TAG_WIDTH+1){1'b0}});

  // ==========================================================================
  // Slots
  // ==========================================================================

  wire [SLOT_WIDTH-1:0] arrival0 = {rtn_tag[TAG_WIDTH-1:0],             rtn_data[63:0]};
  wire [SLOT_WIDTH-1:0] arrival1 = {rtn_tag[2*TAG_WIDTH-1:TAG_WIDTH],   rtn_data[127:64]};
  wire [SLOT_WIDTH-1:0] arrival2 = {rtn_tag[3*TAG_WIDTH-1:2*TAG_WIDTH], rtn_data[191:128]};
  wire [SLOT_WIDTH-1:0] arrival3 = {rtn_tag[4*TAG_WIDTH-1:3*TAG_WIDTH], rtn_data[255:192]};

  wire [LANDING_DEPTH*SLOT_WIDTH-1:0] drain_terms;

  // Slots hold their data inverted. The library flop has only an inverted
  // output, so each slot bit then needs no inverter in its hold loop.
  genvar slot;
  generate
    for (slot = 0; slot < LANDING_DEPTH; slot = slot + 1) begin : gen_slot
      reg  [SLOT_WIDTH-1:0] content_inverted;
      wire [SLOT_WIDTH-1:0] content = ~content_inverted;
      wire                  load = place0[slot] | place1[slot] | place2[slot] | place3[slot];
      wire [SLOT_WIDTH-1:0] arrival = (arrival0 & {SLOT_WIDTH{place0[slot]}})
                                    | (arrival1 & {SLOT_WIDTH{place1[slot]}})
                                    | (arrival2 & {SLOT_WIDTH{place2[slot]}})
                                    | (arrival3 & {SLOT_WIDTH{place3[slot]}});

      always @(posedge clk_core) begin
        if (load)
          content_inverted <= ~arrival;
      end

      assign drain_terms[slot*SLOT_WIDTH +: SLOT_WIDTH] = content & {SLOT_WIDTH{head[slot]}};
    end
  endgenerate

  // Drain in arrival order
  reg [SLOT_WIDTH-1:0] drain_slot;
  integer index;

  always @* begin
    drain_slot = {SLOT_WIDTH{1'b0}};
    for (index = 0; index < LANDING_DEPTH; index = index + 1)
      drain_slot = drain_slot | drain_terms[index*SLOT_WIDTH +: SLOT_WIDTH];
  end

  assign drain_tag  = drain_slot[SLOT_WIDTH-1:64];
  assign drain_data = drain_slot[63:0];

endmodule
