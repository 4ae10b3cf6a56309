module fcip_encap_transmit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        records_pending,
  input  logic [9:0]  start_length,
  input  logic [9:0]  head_length,
  input  logic [63:0] head_stamp,
  output logic        record_start,
  output logic        record_pop,
  output logic        rd_en,
  output logic [8:0]  rd_row,
  input  logic [31:0] rd_data_lo,
  input  logic [31:0] rd_data_hi,
  output logic [9:0]  read_row,
  output logic        tcp_tx_valid,
  output logic [63:0] tcp_tx_data,
  output logic [7:0]  tcp_tx_keep,
  input  logic        tcp_tx_ready
);

  import fcip_pkg::*;

  // credits for slots between issue and output, counted without the tcp_tx_ready of the
  // issue cycle, so four are needed to keep one word a cycle over the two-cycle buffer read
  localparam int SKID_DEPTH = 4;

  localparam logic [31:0] VERSION_WORD = {~HEADER_VERSION, ~HEADER_PROTOCOL, HEADER_VERSION, HEADER_PROTOCOL};
  localparam logic [31:0] PFLAGS_WORD = 32'hffff_0000;

  typedef enum logic [1:0] {
    SLOT_VERSION,
    SLOT_LENGTH,
    SLOT_STAMP,
    SLOT_DATA
  } slot_kind_t;

  logic busy;
  slot_kind_t phase;
  logic [8:0] slots_left;
  logic odd_length;
  logic [2:0] reserved;

  logic issue;
  logic last_slot;
  logic tail_slot;
  slot_kind_t issue_kind;

  logic pipe1_valid;
  slot_kind_t pipe1_kind;
  logic pipe1_read;
  logic pipe1_half;
  logic pipe2_valid;
  slot_kind_t pipe2_kind;
  logic pipe2_read;
  logic pipe2_half;

  logic [15:0] flags;
  logic [63:0] formed;
  logic [31:0] carry_word;

  logic [63:0] skid_data [SKID_DEPTH];
  logic skid_half [SKID_DEPTH];
  logic [1:0] skid_write;
  logic [1:0] skid_read;
  logic [2:0] skid_count;
  logic skid_filled;
  logic skid_pop;
  logic output_load;

  // slot issue
  assign issue = (reserved < 3'(SKID_DEPTH)) & (busy | records_pending);
  assign record_start = issue & ~busy;
  assign last_slot = slots_left == 9'd0;
  assign tail_slot = last_slot & odd_length;
  assign issue_kind = busy ? phase : SLOT_VERSION;
  assign rd_en = issue & busy & (phase == SLOT_DATA) & ~tail_slot;
  assign rd_row = read_row[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= SLOT_VERSION;
      read_row <= '0;
    end else begin
      if (record_start) begin
        busy <= 1'b1;
        phase <= SLOT_LENGTH;
      end else if (issue) begin
        busy <= ~last_slot;
        phase <= (phase == SLOT_DATA) ? SLOT_DATA : slot_kind_t'(phase + 2'd1);
      end
      read_row <= read_row + {9'd0, rd_en};
    end
  end

  // slot count
  always_ff @(posedge clk) begin
    if (record_start) begin
      slots_left <= 9'((start_length - 10'd3) >> 1);
      odd_length <= start_length[0];
    end else if (issue) begin
      slots_left <= slots_left - 9'd1;
    end
  end

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
    end else begin
      pipe1_valid <= issue;
      pipe2_valid <= pipe1_valid;
    end
  end

  always_ff @(posedge clk) begin
    pipe1_kind <= issue_kind;
    pipe1_read <= rd_en;
    pipe1_half <= busy & tail_slot;
    pipe2_kind <= pipe1_kind;
    pipe2_read <= pipe1_read;
    pipe2_half <= pipe1_half;
  end

  // stream word
  assign flags = {6'd0, head_length};

  always_comb begin
    case (pipe2_kind)
      SLOT_VERSION: formed = {VERSION_WORD, VERSION_WORD};
      SLOT_LENGTH: formed = {~flags[7:0], ~flags[15:8], flags[7:0], flags[15:8], PFLAGS_WORD};
      SLOT_STAMP: formed = {head_stamp[7:0], head_stamp[15:8], head_stamp[23:16], head_stamp[31:24],
                            head_stamp[39:32], head_stamp[47:40], head_stamp[55:48], head_stamp[63:56]};
      default: formed = {pipe2_read ? rd_data_lo : 32'd0, carry_word};
    endcase
  end

  assign record_pop = pipe2_valid & (pipe2_kind == SLOT_STAMP);

  // the unused header word ahead of the SOF word is zero
  always_ff @(posedge clk) begin
    if (record_pop) begin
      carry_word <= '0;
    end else if (pipe2_valid && pipe2_read) begin
      carry_word <= rd_data_hi;
    end
  end

  // skid queue
  always_ff @(posedge clk) begin
    if (pipe2_valid) begin
      skid_data[skid_write] <= formed;
      skid_half[skid_write] <= pipe2_half;
    end
  end

  assign output_load = ~tcp_tx_valid | tcp_tx_ready;
  assign skid_filled = skid_count != 3'd0;
  assign skid_pop = output_load & skid_filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
      reserved <= '0;
    end else begin
      skid_write <= skid_write + {1'b0, pipe2_valid};
      skid_read <= skid_read + {1'b0, skid_pop};
      skid_count <= skid_count + {2'd0, pipe2_valid} - {2'd0, skid_pop};
      reserved <= reserved + {2'd0, issue} - {2'd0, skid_pop};
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tcp_tx_valid <= 1'b0;
      tcp_tx_data <= '0;
      tcp_tx_keep <= '0;
    end else if (output_load) begin
      tcp_tx_valid <= skid_filled;
      tcp_tx_data <= skid_filled ? skid_data[skid_read] : 64'd0;
      tcp_tx_keep <= skid_filled ? {{4{~skid_half[skid_read]}}, 4'hf} : 8'h00;
    end
  end

endmodule
