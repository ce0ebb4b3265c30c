// ----------------------------------------------------------------------------
// hub_entry_cache.v : current and next schedule entry of a stream
// ----------------------------------------------------------------------------

module hub_entry_cache (
  input             clk_core,
  input             rst_core_n,
  input             lookup_valid,
  input      [7:0]  lookup_entry,
  input      [3:0]  lookup_offset,
  output            entry_ready,
  output     [11:0] entry_base,
  output     [4:0]  entry_length,
  output     [4:0]  entry_rotation,
  output            fetch_want,
  output reg [7:0]  fetch_index,
  input             fetch_grant,
  input             fill_valid,
  input      [20:0] fill_word,
  input             write_valid,
  input      [7:0]  write_index,
  input      [20:0] write_word
);

  // ==========================================================================
  // Held entries
  // ==========================================================================

  reg        current_assigned;
  reg        current_valid;
  reg        current_flight;
  reg [7:0]  current_index;
  reg [20:0] current_word;

  reg        next_assigned;
  reg        next_valid;
  reg        next_flight;
  reg [7:0]  next_index;
  reg [20:0] next_word;

  reg        fill_for_next;

  // Table data arriving now is usable in the same cycle
  wire        fill_current  = fill_valid & !fill_for_next & current_flight;
  wire        fill_next     = fill_valid & fill_for_next & next_flight;
  wire        current_ready = current_valid | fill_current;
  wire        next_ready    = next_valid | fill_next;
  wire [20:0] current_live  = fill_current ? fill_word : current_word;
  wire [20:0] next_live     = fill_next ? fill_word : next_word;

  // Lookup
  wire current_match = current_assigned & (current_index == lookup_entry);
  wire next_match    = next_assigned & (next_index == lookup_entry);
  wire current_hit   = current_match & current_ready;
  wire next_hit      = next_match & next_ready;
  wire advance       = lookup_valid & !current_hit & next_hit;
  wire miss          = lookup_valid & !current_match & !next_match;

  // Offset plus shift is formed for both entries beside the compare
  wire [4:0] current_rotation = {1'b0, lookup_offset} + {1'b0, current_live[15:12]};
  wire [4:0] next_rotation    = {1'b0, lookup_offset} + {1'b0, next_live[15:12]};

  assign entry_ready    = current_hit | next_hit;
  assign entry_base     = current_match ? current_live[11:0] : next_live[11:0];
  assign entry_length   = current_match ? current_live[20:16] : next_live[20:16];
  assign entry_rotation = current_match ? current_rotation : next_rotation;

  // ==========================================================================
  // Fetch request
  // ==========================================================================

  // Requests come from registered state only, current entry first
  wire current_want = current_assigned & !current_valid & !current_flight;
  wire next_want    = next_assigned & !next_valid & !next_flight;

  assign fetch_want = current_want | next_want;

  always @* begin
    if (current_want)
      fetch_index = current_index;
    else
      fetch_index = next_index;
  end

  wire grant_current = fetch_grant & current_want;
  wire grant_next    = fetch_grant & !current_want;

  // ==========================================================================
  // Current entry
  // ==========================================================================

  reg [7:0] current_index_next;

  always @* begin
    if (miss)
      current_index_next = lookup_entry;
    else if (advance)
      current_index_next = next_index;
    else
      current_index_next = current_index;
  end

  wire [20:0] current_word_next = advance ? next_live : current_live;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      current_assigned <= 1'b0;
      current_valid    <= 1'b0;
      current_flight   <= 1'b0;
    end else if (miss) begin
      current_assigned <= 1'b1;
      current_valid    <= 1'b0;
      current_flight   <= 1'b0;
    end else if (advance | fill_current) begin
      current_valid    <= 1'b1;
      current_flight   <= 1'b0;
    end else if (grant_current) begin
      current_flight   <= 1'b1;
    end
  end

  // A table write in this cycle replaces held or arriving data, which may be stale.
  // A slot reassigned by a miss is fetched again, and only kept or advanced entries compare.
  wire current_written = write_valid & (advance ? (write_index == next_index) : (write_index == current_index));

  always @(posedge clk_core) begin
    current_index <= current_index_next;
    if (current_written)
      current_word <= write_word;
    else
      current_word <= current_word_next;
  end

  // ==========================================================================
  // Next entry
  // ==========================================================================

  reg [7:0] next_index_next;

  always @* begin
    if (miss)
      next_index_next = lookup_entry + 8'd1;
    else if (advance)
      next_index_next = next_index + 8'd1;
    else
      next_index_next = next_index;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      next_assigned <= 1'b0;
      next_valid    <= 1'b0;
      next_flight   <= 1'b0;
    end else if (miss | advance) begin
      next_assigned <= 1'b1;
      next_valid    <= 1'b0;
      next_flight   <= 1'b0;
    end else if (fill_next) begin
      next_valid    <= 1'b1;
      next_flight   <= 1'b0;
    end else if (grant_next) begin
      next_flight   <= 1'b1;
    end
  end

  wire next_written = write_valid & (write_index == next_index);

  always @(posedge clk_core) begin
    next_index <= next_index_next;
    if (next_written)
      next_word <= write_word;
    else
      next_word <= next_live;
  end

  // Slot of the fetch answered in the next cycle
  always @(posedge clk_core) begin
    fill_for_next <= grant_next;
  end

endmodule
