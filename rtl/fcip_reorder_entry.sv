module fcip_reorder_entry (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            clear,
  input  logic            remove_head,
  input  logic            insert_before,
  input  logic            insert_here,
  input  logic            grow_here,
  input  logic [31:0]     new_entry,
  input  logic [31:0]     lower_grown,
  input  logic [31:0]     upper_inserted,
  output logic [31:0]     grown,
  output logic [31:0]     inserted,
  output logic [31:0]     view,
  input  logic [1:0][14:0] word_start,
  input  logic [1:0]      word_lost,
  input  logic [1:0][14:0] end_sum,
  input  logic [1:0][14:0] end_carry,
  input  logic [1:0]      new_below,
  input  logic [1:0]      new_end_equal,
  input  logic [5:0]      new_facts,
  input  logic [5:0]      lower_grown_facts,
  input  logic [5:0]      upper_inserted_facts,
  output logic [5:0]      grown_facts,
  output logic [5:0]      inserted_facts,
  output logic [5:0]      view_facts
);

  // entry bits: valid, lost, start, end (positions modulo 2^15)
  logic              entry_valid;
  logic [30:0]       entry_fields;
  logic [31:0]       entry;
  logic              update;
  logic              entry_clock;

  assign entry = {entry_valid, entry_fields};

  // grow, then insert, then remove the head
  assign grown = grow_here ? {entry[31:15], new_entry[14:0]} : entry;
  assign inserted = insert_before ? grown : (insert_here ? new_entry : lower_grown);
  assign view = clear ? 32'd0 : (remove_head ? upper_inserted : inserted);

  assign update = clear | remove_head | !insert_before | grow_here;

  fcip_clock_gate u_clock_gate (
    .clk(clk),
    .enable(update),
    .test_enable(scan_en),
    .gated_clk(entry_clock)
  );

  always_ff @(posedge entry_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= view[31];
    end
  end

  always_ff @(posedge entry_clock) begin
    entry_fields <= view[30:0];
  end

  // word facts of the stored entry, {overlap, end match, below} per slot
  // a word matches the end of an entry of its own kind only, so a loss grows a lost entry
  // every held position lies within 8,192 bytes of the read pointer, so 15-bit differences keep their sign
  logic signed [14:0] start_distance [2];
  logic [14:0]        end_partial [2];
  logic [14:0]        end_partial_carry [2];
  logic signed [14:0] end_distance [2];
  logic [1:0]         stored_below;
  logic [1:0]         stored_end_equal;
  logic [1:0]         start_before;
  logic [5:0]         stored_facts;
  logic [5:0]         growth_facts;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      start_distance[s] = word_start[s] - entry[14:0];
      end_partial[s] = entry[29:15] ^ end_sum[s] ^ end_carry[s];
      end_partial_carry[s] = (entry[29:15] & end_sum[s]) | (entry[29:15] & end_carry[s]) | (end_sum[s] & end_carry[s]);
      end_distance[s] = end_partial[s] + {end_partial_carry[s][13:0], 1'b1};
      stored_below[s] = start_distance[s] >= 0;
      stored_end_equal[s] = entry[14:0] == word_start[s];
      start_before[s] = end_distance[s] < 0;
    end
  end

  assign stored_facts = {{2{entry[31]}} & ~stored_below & start_before,
                         {2{entry[31]}} & ~(word_lost ^ {2{entry[30]}}) & stored_end_equal,
                         {2{entry[31]}} & stored_below};

  // a grown entry keeps its start and takes the end of the new entry
  assign growth_facts = {{2{entry[31]}} & ~new_below & start_before,
                         {2{entry[31]}} & ~(word_lost ^ {2{entry[30]}}) & new_end_equal,
                         {2{entry[31]}} & new_below};

  // the facts follow the entry through the same selects as its value
  assign grown_facts = grow_here ? growth_facts : stored_facts;
  assign inserted_facts = insert_before ? grown_facts : (insert_here ? new_facts : lower_grown_facts);
  assign view_facts = clear ? 6'd0 : (remove_head ? upper_inserted_facts : inserted_facts);

endmodule
