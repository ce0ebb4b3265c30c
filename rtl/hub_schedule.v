// ----------------------------------------------------------------------------
// hub_schedule.v : schedule table and its fetch arbiter
// ----------------------------------------------------------------------------

module hub_schedule (
  input             clk_core,
  input             rst_core_n,
  input             access_valid,
  input             access_write,
  input      [7:0]  access_index,
  input      [31:0] access_word,
  output     [31:0] read_word,
  input      [2:0]  fetch_want,
  input      [23:0] fetch_index,
  output reg [2:0]  fetch_grant,
  output reg [2:0]  fill_valid
);

  // ==========================================================================
  // Fetch arbiter
  // ==========================================================================

  // Register accesses always win to keep their acknowledge latency fixed
  wire [2:0] want = fetch_want & {3{!access_valid}};

  reg [1:0] turn;

  always @* begin
    fetch_grant = 3'b000;
    case (turn)
      2'd1: begin
        if (want[1])
          fetch_grant = 3'b010;
        else if (want[2])
          fetch_grant = 3'b100;
        else if (want[0])
          fetch_grant = 3'b001;
      end
      2'd2: begin
        if (want[2])
          fetch_grant = 3'b100;
        else if (want[0])
          fetch_grant = 3'b001;
        else if (want[1])
          fetch_grant = 3'b010;
      end
      default: begin
        if (want[0])
          fetch_grant = 3'b001;
        else if (want[1])
          fetch_grant = 3'b010;
        else if (want[2])
          fetch_grant = 3'b100;
      end
    endcase
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      turn       <= 2'd0;
      fill_valid <= 3'b000;
    end else begin
      fill_valid <= fetch_grant;
      if (fetch_grant[0])
        turn <= 2'd1;
      else if (fetch_grant[1])
        turn <= 2'd2;
      else if (fetch_grant[2])
        turn <= 2'd0;
    end
  end

  // ==========================================================================
  // Table
  // ==========================================================================

  reg [7:0] fetch_address;

  always @* begin
    case (fetch_grant)
      3'b010:  fetch_address = fetch_index[15:8];
      3'b100:  fetch_address = fetch_index[23:16];
      default: fetch_address = fetch_index[7:0];
    endcase
  end

  wire       table_enable  = access_valid | (|want);
  wire [7:0] table_address = access_valid ? access_index : fetch_address;

  sram_256x32 u_table (
    .clk          (clk_core),
    .enable       (table_enable),
    .write_enable (access_valid & access_write),
    .address      (table_address),
    .write_data   (access_word),
    .read_data    (read_word)
  );

endmodule
