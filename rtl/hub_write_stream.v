// ----------------------------------------------------------------------------
// hub_write_stream.v : write stream request path up to the links
// ----------------------------------------------------------------------------

module hub_write_stream (
  input             clk_core,
  input             rst_core_n,
  input             port_hold,
  input             valid,
  output            ready,
  input      [11:0] addr,
  input      [63:0] data,
  output reg        idle,
  input      [1:0]  mode,
  input      [3:0]  width,
  input      [11:0] base,
  input             decoder,
  output            lookup_valid,
  output     [7:0]  lookup_entry,
  output     [3:0]  lookup_offset,
  input             entry_ready,
  input      [4:0]  entry_rotation,
  output            generate_load,
  output     [4:0]  rotation_sum,
  input      [11:0] circulant_address,
  input      [3:0]  credit,
  output     [3:0]  issue,
  output     [7:0]  issue_row_inverted,
  output     [1:0]  issue_bank_inverted,
  output     [63:0] issue_data_inverted,
  output            busy
);

  wire        head_valid;
  wire [11:0] head_addr;
  wire        head_pop;
  wire [3:0]  issue_quad;
  wire        issue_valid_next;
  wire [3:0]  issue_quad_next;
  wire [3:0]  available_next;
  reg         issue_ok;
  wire        home;
  wire        agu_busy;
  wire        issue_load;

  hub_write_port u_port (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .port_hold           (port_hold),
    .valid               (valid),
    .ready               (ready),
    .addr                (addr),
    .data                (data),
    .head_valid          (head_valid),
    .head_addr           (head_addr),
    .head_pop            (head_pop),
    .generate_load       (generate_load),
    .issue_load          (issue_load),
    .issue_data_inverted (issue_data_inverted)
  );

  hub_agu u_agu (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .mode                (mode),
    .width               (width),
    .base                (base),
    .decoder             (decoder),
    .head_valid          (head_valid),
    .head_addr           (head_addr),
    .head_pop            (head_pop),
    .lookup_valid        (lookup_valid),
    .lookup_entry        (lookup_entry),
    .lookup_offset       (lookup_offset),
    .entry_ready         (entry_ready),
    .entry_rotation      (entry_rotation),
    .generate_load       (generate_load),
    .rotation_sum        (rotation_sum),
    .circulant_address   (circulant_address),
    .issue_row_inverted  (issue_row_inverted),
    .issue_bank_inverted (issue_bank_inverted),
    .issue_quad          (issue_quad),
    .issue_valid_next    (issue_valid_next),
    .issue_quad_next     (issue_quad_next),
    .issue_accept        (issue_ok),
    .issue_load          (issue_load),
    .busy                (agu_busy)
  );

  // Issue needs a credit in the target quad. The check is made a cycle ahead on the
  // next stage contents to start the stall chain at a flop.
  always @(posedge clk_core) begin
    if (!rst_core_n)
      issue_ok <= 1'b0;
    else
      issue_ok <= issue_valid_next & (|(issue_quad_next & available_next));
  end

  assign issue = issue_quad & {4{issue_ok}};

  hub_credit u_credit (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .take           (issue),
    .credit         (credit),
    .available_next (available_next),
    .home           (home)
  );

  // Idle once every accepted write is granted and no write is taken now
  always @(posedge clk_core) begin
    if (!rst_core_n)
      idle <= 1'b1;
    else
      idle <= !(valid & ready) & !head_valid & !agu_busy & home;
  end

  assign busy = head_valid | agu_busy | !home;

endmodule
