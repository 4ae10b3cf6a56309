module fcip_reorder_table #(
  parameter int ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear,
  input  logic                    remove_head,
  input  logic [ENTRIES-1:0]      insert_before,
  input  logic [ENTRIES-1:0]      insert_here,
  input  logic [ENTRIES-1:0]      grow_here,
  input  logic [31:0]             new_entry,
  input  logic [1:0][14:0]        word_start,
  input  logic [1:0]              word_lost,
  input  logic [1:0][14:0]        end_sum,
  input  logic [1:0][14:0]        end_carry,
  output logic [31:0]             head,
  output logic                    full,
  output logic [1:0]              overlap,
  output logic [1:0][ENTRIES-1:0] end_match,
  output logic [1:0][ENTRIES-1:0] below
);

  logic [31:0] grown [ENTRIES];
  logic [31:0] inserted [ENTRIES];
  logic [31:0] view [ENTRIES];
  logic [31:0] lower_grown [ENTRIES];
  logic [31:0] upper_inserted [ENTRIES];
  logic [5:0]  grown_facts [ENTRIES];
  logic [5:0]  inserted_facts [ENTRIES];
  logic [5:0]  view_facts [ENTRIES];
  logic [5:0]  lower_grown_facts [ENTRIES];
  logic [5:0]  upper_inserted_facts [ENTRIES];

  // new entry against both slot words
  logic [14:0]        new_sum [2];
  logic [14:0]        new_carry [2];
  logic signed [14:0] new_start_distance [2];
  logic signed [14:0] new_end_distance [2];
  logic [1:0]         new_below;
  logic [1:0]         new_end_equal;
  logic [1:0]         new_start_before;
  logic [5:0]         new_facts;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      new_start_distance[s] = word_start[s] - new_entry[14:0];
      new_sum[s] = new_entry[29:15] ^ end_sum[s] ^ end_carry[s];
      new_carry[s] = (new_entry[29:15] & end_sum[s]) | (new_entry[29:15] & end_carry[s]) | (end_sum[s] & end_carry[s]);
      new_end_distance[s] = new_sum[s] + {new_carry[s][13:0], 1'b1};
      new_below[s] = new_start_distance[s] >= 0;
      new_end_equal[s] = new_entry[14:0] == word_start[s];
      new_start_before[s] = new_end_distance[s] < 0;
    end
  end

  assign new_facts = {~new_below & new_start_before,
                      ~(word_lost ^ {2{new_entry[30]}}) & new_end_equal,
                      new_below};

  // entries are kept sorted by start, valid ones first
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    if (i == 0) begin : g_first
      assign lower_grown[i] = 32'd0;
      assign lower_grown_facts[i] = 6'd0;
    end else begin : g_next
      assign lower_grown[i] = grown[i-1];
      assign lower_grown_facts[i] = grown_facts[i-1];
    end

    if (i == ENTRIES - 1) begin : g_last
      assign upper_inserted[i] = 32'd0;
      assign upper_inserted_facts[i] = 6'd0;
    end else begin : g_previous
      assign upper_inserted[i] = inserted[i+1];
      assign upper_inserted_facts[i] = inserted_facts[i+1];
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
      .word_lost(word_lost),
      .end_sum(end_sum),
      .end_carry(end_carry),
      .new_below(new_below),
      .new_end_equal(new_end_equal),
      .new_facts(new_facts),
      .lower_grown_facts(lower_grown_facts[i]),
      .upper_inserted_facts(upper_inserted_facts[i]),
      .grown_facts(grown_facts[i]),
      .inserted_facts(inserted_facts[i]),
      .view_facts(view_facts[i])
    );

    assign below[0][i] = view_facts[i][0];
    assign below[1][i] = view_facts[i][1];
    assign end_match[0][i] = view_facts[i][2];
    assign end_match[1][i] = view_facts[i][3];
  end

  assign head = view[0];
  assign full = view[ENTRIES-1][31];

  // entries are disjoint, so the overlap of each one is tested in parallel
  always_comb begin
    overlap = 2'b00;
    for (int i = 0; i < ENTRIES; i++) begin
      overlap = overlap | view_facts[i][5:4];
    end
  end

endmodule
