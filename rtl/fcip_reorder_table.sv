module fcip_reorder_table #(
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               remove_head,
  input  logic [ENTRIES-1:0] insert_before,
  input  logic [ENTRIES-1:0] insert_here,
  input  logic [ENTRIES-1:0] grow_here,
  input  logic [31:0]        new_entry,
  input  logic [14:0]        word_start,
  input  logic [14:0]        word_end,
  output logic [31:0]        head,
  output logic               full,
  output logic               overlap,
  output logic [ENTRIES-1:0] end_match,
  output logic [ENTRIES-1:0] below
);

  logic [31:0]        grown [ENTRIES];
  logic [31:0]        inserted [ENTRIES];
  logic [31:0]        view [ENTRIES];
  logic [31:0]        lower_grown [ENTRIES];
  logic [31:0]        upper_inserted [ENTRIES];
  logic [ENTRIES-1:0] first_above;
  logic [14:0]        next_start;
  logic               next_valid;
  logic signed [14:0] next_distance;

  // entries are kept sorted by start, valid ones first
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    if (i == 0) begin : g_first
      assign lower_grown[i] = 32'd0;
    end else begin : g_next
      assign lower_grown[i] = grown[i-1];
    end

    if (i == ENTRIES - 1) begin : g_last
      assign upper_inserted[i] = 32'd0;
    end else begin : g_previous
      assign upper_inserted[i] = inserted[i+1];
    end

    fcip_reorder_entry u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(clear),
      .remove_head(remove_head),
      .insert_before(insert_before[i]),
      .insert_here(insert_here[i]),
      .grow_here(grow_here[i]),
      .new_entry(new_entry),
      .lower_grown(lower_grown[i]),
      .upper_inserted(upper_inserted[i]),
      .grown(grown[i]),
      .inserted(inserted[i]),
      .view(view[i]),
      .word_start(word_start),
      .end_match(end_match[i]),
      .below(below[i])
    );
  end

  assign head = view[0];
  assign full = view[ENTRIES-1][31];

  // entries are disjoint and sorted, so only the first entry that ends beyond the word start can overlap it
  always_comb begin
    next_start = 15'd0;
    next_valid = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      first_above[i] = !below[i] & ((i == 0) | below[(i == 0) ? 0 : i - 1]);
      next_start = next_start | (first_above[i] ? view[i][29:15] : 15'd0);
      next_valid = next_valid | (first_above[i] & view[i][31]);
    end
  end

  assign next_distance = next_start - word_end;
  assign overlap = next_valid & (next_distance < 0);

endmodule
