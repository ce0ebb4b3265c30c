// ----------------------------------------------------------------------------
// hub_read_stream.v : read stream request path up to the links
// ----------------------------------------------------------------------------

module hub_read_stream (
  input             clk_core,
  input             rst_core_n,
  input             port_hold,
  input             req_valid,
  output            req_ready,
  input      [11:0] req_addr,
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
  input             tag_available_next,
  output            tag_take,
  input      [3:0]  credit,
  output     [3:0]  issue,
  output     [7:0]  issue_row_inverted,
  output     [1:0]  issue_bank_inverted,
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
  wire        unused_issue_load;

  hub_read_port u_port (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .port_hold  (port_hold),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_addr   (req_addr),
    .head_valid (head_valid),
    .head_addr  (head_addr),
    .head_pop   (head_pop)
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
    .issue_load          (unused_issue_load),
    .busy                (agu_busy)
  );

  // Issue needs a credit in the target quad and a free reorder slot. The check is made
  // a cycle ahead on the next stage contents to start the stall chain at a flop.
  always @(posedge clk_core) begin
    if (!rst_core_n)
      issue_ok <= 1'b0;
    else
      issue_ok <= issue_valid_next & (|(issue_quad_next & available_next)) & tag_available_next;
  end

  assign issue    = issue_quad & {4{issue_ok}};
  assign tag_take = issue_ok;

  hub_credit u_credit (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .take           (issue),
    .credit         (credit),
    .available_next (available_next),
    .home           (home)
  );

  assign busy = head_valid | agu_busy | !home;

endmodule
