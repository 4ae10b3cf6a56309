module fcip_reorder_entry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        remove_head,
  input  logic        insert_before,
  input  logic        insert_here,
  input  logic        grow_here,
  input  logic [31:0] new_entry,
  input  logic [31:0] lower_grown,
  input  logic [31:0] upper_inserted,
  output logic [31:0] grown,
  output logic [31:0] inserted,
  output logic [31:0] view,
  input  logic [14:0] word_start,
  output logic        end_match,
  output logic        below
);

  // entry bits: valid, lost, start, end (positions modulo 2^15)
  logic              entry_valid;
  logic [30:0]       entry_fields;
  logic [31:0]       entry;
  logic              update;
  logic              entry_clock;
  logic signed [14:0] start_distance;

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

  // every held position lies within 8,192 bytes of the read pointer, so 15-bit differences keep their sign
  assign start_distance = word_start - view[14:0];

  assign end_match = view[31] & !view[30] & (view[14:0] == word_start);
  assign below = view[31] & (start_distance >= 0);

endmodule
