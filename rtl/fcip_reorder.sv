module fcip_reorder #(
  parameter int REORDER_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tcp_rx_valid,
  output logic         tcp_rx_ready,
  input  logic [63:0]  tcp_rx_data,
  input  logic [7:0]   tcp_rx_keep,
  input  logic [31:0]  tcp_rx_seq,
  input  logic         tcp_rx_lost,
  input  logic         cfg_enable,
  input  logic [23:0]  cfg_hole_timeout,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic [15:0]  rd_mask,
  output logic         rd_skip,
  input  logic         rd_stop,
  output logic         status_synced,
  output logic         event_skip,
  output logic         event_drop
);

  localparam int ENTRIES = REORDER_ENTRIES;
  localparam logic [15:0] MAX_LOSS = 16'd8192;
  localparam logic [14:0] WINDOW_BYTES = 15'd8192;

  // sign of a - b, with the 31-bit borrow built from byte compares to keep the carry chains short
  function automatic logic precedes(input logic [31:0] a, input logic [31:0] b);
    logic [3:0] less;
    logic [3:1] equal;
    logic       borrow;
    less[0] = a[7:0] < b[7:0];
    less[1] = a[15:8] < b[15:8];
    less[2] = a[23:16] < b[23:16];
    less[3] = a[30:24] < b[30:24];
    equal[1] = a[15:8] == b[15:8];
    equal[2] = a[23:16] == b[23:16];
    equal[3] = a[30:24] == b[30:24];
    borrow = less[3] | (equal[3] & (less[2] | (equal[2] & (less[1] | (equal[1] & less[0])))));
    return a[31] ^ b[31] ^ borrow;
  endfunction

  // word [seq, seq + length) reaches past read + 8,192
  // the end is taken modulo 2^15, which is exact while the word starts less than 16 KB beyond read
  function automatic logic outside_window(input logic [31:0] seq, input logic [13:0] length,
                                          input logic [31:0] read);
    logic [17:0] distance_upper;
    logic [14:0] reach;
    distance_upper = 18'((seq - read) >> 14);
    reach = seq[14:0] + {1'b0, length} - read[14:0];
    return (distance_upper != 18'd0) | (reach > WINDOW_BYTES);
  endfunction

  // word starts less than 16 KB beyond read
  function automatic logic near_window(input logic [31:0] seq, input logic [31:0] read);
    return 18'((seq - read) >> 14) == 18'd0;
  endfunction

  // input register and skid register, used as a two-word queue so that only the slot pointers wait on the decision
  logic        slot_valid [2];
  logic [63:0] slot_data [2];
  logic [7:0]  slot_keep [2];
  logic [31:0] slot_seq [2];
  logic        slot_lost [2];
  logic [14:0] slot_start [2];
  logic [1:0][13:0] slot_length;
  logic [1:0][14:0] slot_end_sum;
  logic [1:0][14:0] slot_end_carry;
  logic        write_slot;
  logic        read_slot;
  logic [2:0]  start_count;
  logic        started;
  logic        accept;
  logic        word_wait;
  logic        advance;
  logic        slots_full_next;
  logic        input_valid;
  logic [63:0] input_data;
  logic [7:0]  input_keep;
  logic [31:0] input_seq;
  logic        input_lost;

  assign accept = tcp_rx_valid & tcp_rx_ready;
  assign advance = input_valid & !word_wait;
  assign started = &start_count;

  assign input_valid = slot_valid[read_slot];
  assign input_data = slot_data[read_slot];
  assign input_keep = slot_keep[read_slot];
  assign input_seq = slot_seq[read_slot];
  assign input_lost = slot_lost[read_slot];

  // both slots stay full when the waiting word keeps its slot and the other one is written
  assign slots_full_next = (slot_valid[0] & slot_valid[1] & !advance)
                         | ((slot_valid[0] | slot_valid[1]) & accept & !advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid[0] <= 1'b0;
      slot_valid[1] <= 1'b0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      tcp_rx_ready <= 1'b0;
      start_count <= 3'd0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (accept & (write_slot == 1'(i))) begin
          slot_valid[i] <= 1'b1;
        end else if (advance & (read_slot == 1'(i))) begin
          slot_valid[i] <= 1'b0;
        end
      end
      if (accept) begin
        write_slot <= !write_slot;
      end
      if (advance) begin
        read_slot <= !read_slot;
      end
      tcp_rx_ready <= cfg_enable & started & !slots_full_next;
      if (!started) begin
        start_count <= start_count + 3'd1;
      end
    end
  end

  // word length, from the highest kept lane or from the declared loss
  logic [3:0]  rx_count;
  logic [13:0] rx_length;

  always_comb begin
    rx_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (tcp_rx_keep[lane]) begin
        rx_count = 4'(lane + 1);
      end
    end
    rx_length = tcp_rx_lost ? tcp_rx_data[13:0] : {10'd0, rx_count};
  end

  // the input register also holds the length and minus the word end in carry-save form,
  // ~start + ~length + 2 with the constant in the free low carry bits, so that the table and
  // window compares start from registers and add only three operands
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (accept & (write_slot == 1'(i))) begin
        slot_data[i] <= tcp_rx_data;
        slot_keep[i] <= tcp_rx_keep;
        slot_seq[i] <= tcp_rx_seq;
        slot_lost[i] <= tcp_rx_lost;
        slot_start[i] <= tcp_rx_seq[14:0];
        slot_length[i] <= rx_length;
        slot_end_sum[i] <= tcp_rx_seq[14:0] ^ {1'b0, rx_length};
        slot_end_carry[i] <= {~tcp_rx_seq[13:0] & ~rx_length, 1'b1};
      end
    end
  end

  // write-stage register (stage 2)
  logic               op_d_load;
  logic               op_r_load;
  logic               op_head_move;
  logic               op_read_split;
  logic [31:0]        op_head_target;
  logic [31:0]        op_word_target;
  logic [31:0]        op_word_read_target;
  logic               op_forward;
  logic               op_first;
  logic               op_clear;
  logic               op_remove_head;
  logic               op_insert;
  logic               op_grow;
  logic [ENTRIES-1:0] op_below;
  logic [ENTRIES-1:0] op_end_match;
  logic [31:0]        op_new_entry;
  logic               op_bank;
  logic [8:0]         op_address0;
  logic [8:0]         op_address1;
  logic [63:0]        op_data0;
  logic [63:0]        op_data1;
  logic               op_write;
  logic [7:0]         op_lanes0;
  logic [7:0]         op_lanes1;
  logic [7:0]         op_mask0;
  logic [7:0]         op_mask1;
  logic [3:0]         write_enable;

  // pointers
  logic        synced;
  logic [31:0] delivery_pointer;
  logic [31:0] read_pointer;
  logic [31:0] issue_pointer;
  logic        hole_waiting;
  logic [23:0] hole_waited;
  logic        hole_due;

  // word decode
  logic [15:0] loss_length;
  logic        word_sync;
  logic        word_loss;
  logic        word_data;
  logic [13:0] word_length;
  logic [31:0] slot_end [2];
  logic [31:0] word_end;

  assign loss_length = input_data[15:0];
  assign word_sync = input_valid & input_lost & (loss_length == 16'd0);
  assign word_loss = input_valid & input_lost & (loss_length != 16'd0) & (loss_length <= MAX_LOSS);
  assign word_data = input_valid & !input_lost & (input_keep != 8'd0);

  // the table and window compares take the length as a third operand, so this adder stays off their paths
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_end[i] = slot_seq[i] + {18'd0, slot_length[i]};
    end
  end

  assign word_length = slot_length[read_slot];
  assign word_end = slot_end[read_slot];

  // pointers as the stage-2 operation leaves them
  logic [31:0] delivery_target;
  logic [31:0] read_target;
  logic [31:0] delivery_view;
  logic        behind;
  logic        beyond;
  logic        at_delivery;
  logic        read_at_delivery;
  logic [2:0]  delivery_behind;
  logic [2:0]  read_beyond;
  logic [2:0]  read_near;
  logic        near;
  logic [2:0]  delivery_equal;
  logic [2:0]  read_equal;
  logic [2:0]  delivery_choice;
  logic [2:0]  read_choice;

  assign delivery_target = op_head_move ? op_head_target : op_word_target;
  assign read_target = op_head_move ? op_head_target : op_word_read_target;
  assign delivery_view = op_d_load ? delivery_target : delivery_pointer;

  // each candidate of a view is compared from its own register, and the stage-2 bits pick the result
  assign delivery_choice = {op_d_load & op_head_move, op_d_load & !op_head_move, !op_d_load};
  assign read_choice = {op_r_load & op_head_move, op_r_load & !op_head_move, !op_r_load};

  assign delivery_behind[0] = precedes(input_seq, delivery_pointer);
  assign delivery_behind[1] = precedes(input_seq, op_word_target);
  assign delivery_behind[2] = precedes(input_seq, op_head_target);
  assign read_beyond[0] = outside_window(input_seq, word_length, read_pointer);
  assign read_beyond[1] = outside_window(input_seq, word_length, op_word_read_target);
  assign read_beyond[2] = outside_window(input_seq, word_length, op_head_target);
  assign read_near[0] = near_window(input_seq, read_pointer);
  assign read_near[1] = near_window(input_seq, op_word_read_target);
  assign read_near[2] = near_window(input_seq, op_head_target);
  assign delivery_equal[0] = input_seq == delivery_pointer;
  assign delivery_equal[1] = input_seq == op_word_target;
  assign delivery_equal[2] = input_seq == op_head_target;

  assign behind = |(delivery_choice & delivery_behind);
  assign beyond = |(read_choice & read_beyond);
  assign near = |(read_choice & read_near);
  assign at_delivery = |(delivery_choice & delivery_equal);

  // a stage-2 load of R loads D too, with the same target except behind a first data word
  assign read_equal[0] = read_pointer == delivery_pointer;
  assign read_equal[1] = read_pointer == op_word_target;
  assign read_equal[2] = read_pointer == op_head_target;
  assign read_at_delivery = op_r_load ? !op_read_split : |(delivery_choice & read_equal);

  // table update, decoded in stage 2 from the stage-1 compare results
  logic [ENTRIES-1:0] insert_before;
  logic [ENTRIES-1:0] insert_here;
  logic [ENTRIES-1:0] grow_here;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      insert_before[i] = !op_insert | op_below[i];
      insert_here[i] = op_insert & !op_below[i] & ((i == 0) | op_below[(i == 0) ? 0 : i - 1]);
      grow_here[i] = op_grow & op_end_match[i];
    end
  end

  // table compare against the forwarded table
  logic [31:0]        head;
  logic               table_full;
  logic               table_overlap;
  logic [ENTRIES-1:0] end_match;
  logic [ENTRIES-1:0] below;
  logic [1:0]              slot_overlap;
  logic [1:0][ENTRIES-1:0] slot_end_match;
  logic [1:0][ENTRIES-1:0] slot_below;
  logic [1:0][14:0]        slot_start_low;
  logic               head_valid;
  logic               head_lost;
  logic [14:0]        head_start;
  logic [14:0]        head_end;
  logic [14:0]        clearance_sum;
  logic [13:0]        clearance_carry;
  logic signed [14:0] head_clearance;
  logic signed [14:0] head_lead;
  logic               head_at_delivery;
  logic               at_hole;

  fcip_reorder_table #(
    .ENTRIES(ENTRIES)
  ) u_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(op_clear),
    .remove_head(op_remove_head),
    .insert_before(insert_before),
    .insert_here(insert_here),
    .grow_here(grow_here),
    .new_entry(op_new_entry),
    .word_start(slot_start_low),
    .word_lost({slot_lost[1], slot_lost[0]}),
    .end_sum(slot_end_sum),
    .end_carry(slot_end_carry),
    .head(head),
    .full(table_full),
    .overlap(slot_overlap),
    .end_match(slot_end_match),
    .below(slot_below)
  );

  assign slot_start_low[0] = slot_start[0];
  assign slot_start_low[1] = slot_start[1];
  assign table_overlap = slot_overlap[read_slot];
  assign end_match = slot_end_match[read_slot];
  assign below = slot_below[read_slot];

  assign head_valid = head[31];
  assign head_lost = head[30];
  assign head_start = head[29:15];
  assign head_end = head[14:0];
  assign head_at_delivery = head_valid & |(delivery_choice & {head_start == op_head_target[14:0],
                                                                 head_start == op_word_target[14:0],
                                                                 head_start == delivery_pointer[14:0]});
  assign at_hole = read_at_delivery & head_valid & !head_at_delivery;

  // every held position lies within 8,192 bytes of R, so these 15-bit differences keep their sign for
  // a word that starts less than 16 KB beyond R
  assign clearance_sum = head_start ^ slot_end_sum[read_slot] ^ slot_end_carry[read_slot];
  assign clearance_carry = (head_start[13:0] & slot_end_sum[read_slot][13:0])
                         | (head_start[13:0] & slot_end_carry[read_slot][13:0])
                         | (slot_end_sum[read_slot][13:0] & slot_end_carry[read_slot][13:0]);
  assign head_clearance = clearance_sum + {clearance_carry, 1'b1};
  assign head_lead = input_seq[14:0] - head_start;

  // word decision
  logic word_first;
  logic word_placed;
  logic word_drop;
  logic word_beyond;
  logic word_fits;
  logic word_in_order;
  logic word_loss_at_delivery;
  logic word_loss_jump;
  logic word_ahead;
  logic word_grow;
  logic word_needs_entry;
  logic word_insert;
  logic word_table_wait;
  logic sync_apply;

  assign word_first = (word_data | word_loss) & !synced;
  assign word_placed = (word_data | word_loss) & synced;
  assign word_drop = word_placed & (behind | (!beyond & table_overlap));
  assign word_beyond = word_placed & !behind & beyond;
  assign word_fits = word_placed & !behind & !beyond & !table_overlap;
  assign word_in_order = word_fits & word_data & at_delivery;
  assign word_loss_at_delivery = word_fits & word_loss & at_delivery;
  assign word_loss_jump = word_loss_at_delivery & read_at_delivery;
  assign word_ahead = word_fits & !at_delivery;
  assign word_grow = word_ahead & (|end_match);
  assign word_needs_entry = word_ahead & !word_grow;
  assign word_insert = word_needs_entry & !table_full;
  assign word_table_wait = word_needs_entry & table_full;
  assign word_wait = word_beyond | (word_loss_at_delivery & !read_at_delivery) | word_table_wait | (word_sync & !sync_apply);

  // a synchronise transfer waits until every in-order byte accepted before it has been read and no entry
  // starts at D, so that a lost range or a held entry at D is passed first
  assign sync_apply = word_sync & read_at_delivery & !head_at_delivery;

  // head of the table and hole skip
  logic timeout_expired;
  logic head_allowed;
  logic absorb;
  logic lost_jump;
  logic grow_head;
  logic hole_filled;
  logic hole_skip;
  logic empty_skip;

  assign timeout_expired = at_hole & hole_waiting & hole_due;
  assign head_allowed = !sync_apply & !word_first;

  // a synchronise transfer never applies while an entry starts at D, so these leave it out
  assign absorb = !word_first & head_at_delivery & !head_lost;
  assign lost_jump = !word_first & head_at_delivery & head_lost & read_at_delivery;
  assign grow_head = word_grow & end_match[0];
  assign hole_filled = word_in_order | word_loss_jump | (word_insert & !below[0]);
  assign hole_skip = head_allowed & at_hole & (timeout_expired | word_beyond | word_table_wait) & !hole_filled;

  // a word beyond the window with nothing held would wait for ever, so the gap up to it is skipped
  assign empty_skip = word_beyond & read_at_delivery & !head_valid;

  // next stage-2 operation
  logic        d_load;
  logic        r_load;
  logic [31:0] word_target;
  logic [31:0] word_read_target;
  logic [31:0] head_target;
  logic        head_move;
  logic        skip_to_word;
  logic [31:0] head_start_position;
  logic [31:0] head_end_position;
  logic [16:0] delivery_upper;
  logic        write_word;
  logic        grow_entry;

  assign delivery_upper = delivery_view[31:15] + 17'd1;
  assign head_start_position = {(head_start < delivery_view[14:0]) ? delivery_upper : delivery_view[31:15], head_start};
  assign head_end_position = {(head_end < delivery_view[14:0]) ? delivery_upper : delivery_view[31:15], head_end};

  assign d_load = sync_apply | word_first | word_in_order | word_loss_jump | absorb | lost_jump | hole_skip | empty_skip;
  assign r_load = sync_apply | word_first | word_loss_jump | lost_jump | hole_skip | empty_skip;

  // a word that grows the head as it is absorbed takes delivery to its own end
  assign word_target = word_sync ? input_seq : word_end;
  // a forced skip stops at the waiting word where it starts ahead of the first entry
  // the table results are left out, because a word that fits before the head fills the hole instead
  assign skip_to_word = word_placed & !behind & (beyond | (head_clearance >= 0)) & near & (head_lead < 0);
  assign head_target = (!head_valid | skip_to_word) ? input_seq : (head_at_delivery ? head_end_position : head_start_position);
  assign head_move = ((absorb | lost_jump) & !grow_head) | hole_skip | empty_skip;
  assign word_read_target = (!synced & !input_lost) ? input_seq : word_target;
  assign write_word = word_data & (word_first | word_in_order | word_grow | word_insert);
  assign grow_entry = word_grow & !(grow_head & (absorb | lost_jump));

  // byte rotation into two rows
  logic [127:0] rotated_data;
  logic [15:0]  rotated_valid;
  logic [8:0]   row_pair;

  assign rotated_data = {64'd0, input_data} << {input_seq[2:0], 3'b000};
  assign rotated_valid = {8'd0, input_keep} << input_seq[2:0];
  assign row_pair = input_seq[12:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      op_d_load <= 1'b0;
      op_r_load <= 1'b0;
      op_head_move <= 1'b0;
      op_read_split <= 1'b0;
      op_forward <= 1'b0;
      op_first <= 1'b0;
      op_clear <= 1'b0;
      op_remove_head <= 1'b0;
      op_insert <= 1'b0;
      op_grow <= 1'b0;
      op_write <= 1'b0;
      event_skip <= 1'b0;
      event_drop <= 1'b0;
    end else begin
      synced <= synced | sync_apply | word_first;
      op_d_load <= d_load;
      op_r_load <= r_load;
      op_head_move <= head_move;
      op_read_split <= word_first & word_data;
      op_forward <= word_in_order | (word_first & word_data);
      op_first <= word_first;
      op_clear <= sync_apply;
      op_remove_head <= absorb | lost_jump;
      op_insert <= word_insert;
      op_grow <= grow_entry;
      op_write <= write_word;
      event_skip <= word_loss_jump | lost_jump | hole_skip | empty_skip | (word_first & word_loss);
      event_drop <= word_drop;
    end
  end

  // loaded every cycle, qualified by the operation bits above
  always_ff @(posedge clk) begin
    op_head_target <= head_target;
    op_word_target <= word_target;
    op_word_read_target <= word_read_target;
    op_new_entry <= {1'b1, input_lost, input_seq[14:0], word_end[14:0]};
    op_below <= below;
    op_end_match <= end_match;
    op_lanes0 <= input_seq[3] ? rotated_valid[15:8] : rotated_valid[7:0];
    op_lanes1 <= input_seq[3] ? rotated_valid[7:0] : rotated_valid[15:8];
    op_bank <= input_seq[3];
    op_address0 <= input_seq[3] ? row_pair + 9'd1 : row_pair;
    op_address1 <= row_pair;
    op_data0 <= input_seq[3] ? rotated_data[127:64] : rotated_data[63:0];
    op_data1 <= input_seq[3] ? rotated_data[63:0] : rotated_data[127:64];
  end

  assign op_mask0 = op_write ? op_lanes0 : 8'd0;
  assign op_mask1 = op_write ? op_lanes1 : 8'd0;

  assign write_enable[0] = |op_mask0[3:0];
  assign write_enable[1] = |op_mask0[7:4];
  assign write_enable[2] = |op_mask1[3:0];
  assign write_enable[3] = |op_mask1[7:4];

  // hole timeout, restarted whenever the delivery pointer moves; the count follows a cycle behind
  // the cycles waited are compared with HOLE_TIMEOUT as it stands, so a write during a wait applies to it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hole_waiting <= 1'b0;
      hole_waited <= 24'd0;
      hole_due <= 1'b0;
    end else begin
      hole_waiting <= at_hole & !d_load;
      hole_due <= hole_waiting & (cfg_hole_timeout != 24'd0) & ({1'b0, hole_waited} + 25'd1 >= {1'b0, cfg_hole_timeout});
      if (!hole_waiting) begin
        hole_waited <= 24'd0;
      end else if (hole_waited != 24'hffffff) begin
        hole_waited <= hole_waited + 24'd1;
      end
    end
  end

  // read issue
  logic [13:0] available;
  logic [3:0]  issue_count;
  logic [7:0]  issue_lanes;
  logic [15:0] issue_mask;
  logic [3:0]  read_need;
  logic [8:0]  read_address0;
  logic [8:0]  read_address1;
  logic        read_conflict;
  logic        read_issue;
  logic [3:0]  read_enable;

  assign available = delivery_pointer[13:0] - issue_pointer[13:0];
  assign issue_count = (available[13:3] != 11'd0) ? 4'd8 : {1'b0, available[2:0]};
  assign issue_lanes = 8'((9'd1 << issue_count) - 9'd1);
  assign issue_mask = {8'd0, issue_lanes} << issue_pointer[2:0];

  assign read_need[0] = issue_pointer[3] ? |issue_mask[11:8] : |issue_mask[3:0];
  assign read_need[1] = issue_pointer[3] ? |issue_mask[15:12] : |issue_mask[7:4];
  assign read_need[2] = issue_pointer[3] ? |issue_mask[3:0] : |issue_mask[11:8];
  assign read_need[3] = issue_pointer[3] ? |issue_mask[7:4] : |issue_mask[15:12];
  assign read_address0 = issue_pointer[3] ? issue_pointer[12:4] + 9'd1 : issue_pointer[12:4];
  assign read_address1 = issue_pointer[12:4];

  // a read and a write of one macro address never share a cycle, so such a read waits
  assign read_conflict = (|(read_need[1:0] & write_enable[1:0]) & (read_address0 == op_address0))
                       | (|(read_need[3:2] & write_enable[3:2]) & (read_address1 == op_address1));
  assign read_issue = (issue_count != 4'd0) & !rd_stop & !op_r_load & !read_conflict;
  assign read_enable = read_issue ? read_need : 4'd0;

  // reorder buffer
  logic [63:0] bank0_read;
  logic [63:0] bank1_read;

  sram_512x32 u_bank0_lo (
    .clk(clk),
    .wr_en(write_enable[0]),
    .wr_addr(op_address0),
    .wr_data(op_data0[31:0]),
    .wr_mask(op_mask0[3:0]),
    .rd_en(read_enable[0]),
    .rd_addr(read_address0),
    .rd_data(bank0_read[31:0])
  );

  sram_512x32 u_bank0_hi (
    .clk(clk),
    .wr_en(write_enable[1]),
    .wr_addr(op_address0),
    .wr_data(op_data0[63:32]),
    .wr_mask(op_mask0[7:4]),
    .rd_en(read_enable[1]),
    .rd_addr(read_address0),
    .rd_data(bank0_read[63:32])
  );

  sram_512x32 u_bank1_lo (
    .clk(clk),
    .wr_en(write_enable[2]),
    .wr_addr(op_address1),
    .wr_data(op_data1[31:0]),
    .wr_mask(op_mask1[3:0]),
    .rd_en(read_enable[2]),
    .rd_addr(read_address1),
    .rd_data(bank1_read[31:0])
  );

  sram_512x32 u_bank1_hi (
    .clk(clk),
    .wr_en(write_enable[3]),
    .wr_addr(op_address1),
    .wr_data(op_data1[63:32]),
    .wr_mask(op_mask1[7:4]),
    .rd_en(read_enable[3]),
    .rd_addr(read_address1),
    .rd_data(bank1_read[63:32])
  );

  // reads in flight
  logic        read1_valid;
  logic        read1_bank;
  logic [15:0] read1_mask;
  logic [3:0]  read1_count;
  logic        read2_valid;
  logic        read2_bank;
  logic [15:0] read2_mask;
  logic [3:0]  read2_count;
  logic        forward;
  logic        commit;
  logic        cancel;

  assign forward = op_forward & (op_first | (read_pointer == delivery_pointer)) & !rd_stop;
  assign cancel = rd_stop | op_r_load;
  assign commit = read2_valid & !cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= read_issue;
      read2_valid <= read1_valid & !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read1_bank <= issue_pointer[3];
      read1_mask <= issue_mask;
      read1_count <= issue_count;
    end
    if (read1_valid) begin
      read2_bank <= read1_bank;
      read2_mask <= read1_mask;
      read2_count <= read1_count;
    end
  end

  // pointer update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivery_pointer <= 32'd0;
      read_pointer <= 32'd0;
      issue_pointer <= 32'd0;
    end else begin
      if (op_d_load) begin
        delivery_pointer <= delivery_target;
      end
      if (forward) begin
        read_pointer <= op_word_target;
        issue_pointer <= op_word_target;
      end else if (op_r_load) begin
        read_pointer <= read_target;
        issue_pointer <= read_target;
      end else begin
        if (commit) begin
          read_pointer <= read_pointer + {28'd0, read2_count};
        end
        if (rd_stop) begin
          issue_pointer <= read_pointer;
        end else if (read_issue) begin
          issue_pointer <= issue_pointer + {28'd0, issue_count};
        end
      end
    end
  end

  // read-stage register
  logic [63:0] forward_row0;
  logic [63:0] forward_row1;
  logic [63:0] read_row0;
  logic [63:0] read_row1;

  assign forward_row0 = op_bank ? op_data1 : op_data0;
  assign forward_row1 = op_bank ? op_data0 : op_data1;
  assign read_row0 = read2_bank ? bank1_read : bank0_read;
  assign read_row1 = read2_bank ? bank0_read : bank1_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_mask <= 16'd0;
      rd_skip <= 1'b0;
    end else begin
      rd_valid <= forward | commit | op_r_load;
      rd_skip <= op_r_load;
      if (forward) begin
        rd_mask <= op_bank ? {op_mask0, op_mask1} : {op_mask1, op_mask0};
      end else if (commit) begin
        rd_mask <= read2_mask;
      end else begin
        rd_mask <= 16'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      rd_data <= {forward_row1, forward_row0};
    end else if (commit) begin
      rd_data <= {read_row1, read_row0};
    end
  end

  assign status_synced = synced;

endmodule
