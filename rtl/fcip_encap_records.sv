module fcip_encap_records (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [9:0]  push_length,
  input  logic [63:0] push_stamp,
  input  logic        start,
  input  logic        pop,
  output logic        full,
  output logic        pending,
  output logic [9:0]  start_length,
  output logic [9:0]  head_length,
  output logic [63:0] head_stamp
);

  localparam int RECORDS = 16;

  logic [4:0] write_pointer;
  logic [4:0] start_pointer;
  logic [4:0] read_pointer;
  logic [9:0] record_length [RECORDS];
  logic [63:0] record_stamp [RECORDS];

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      start_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + {4'd0, push};
      start_pointer <= start_pointer + {4'd0, start};
      read_pointer <= read_pointer + {4'd0, pop};
    end
  end

  assign full = (write_pointer[4] != read_pointer[4]) & (write_pointer[3:0] == read_pointer[3:0]);
  assign pending = write_pointer != start_pointer;

  // record entries, each clocked only when it is written
  for (genvar i = 0; i < RECORDS; i++) begin : gen_record
    logic load;
    logic record_clk;
    logic [9:0] length;
    logic [63:0] stamp;

    assign load = push & (write_pointer[3:0] == 4'(i));

    fcip_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      length <= push_length;
      stamp <= push_stamp;
    end

    assign record_length[i] = length;
    assign record_stamp[i] = stamp;
  end

  assign start_length = record_length[start_pointer[3:0]];
  assign head_length = record_length[read_pointer[3:0]];
  assign head_stamp = record_stamp[read_pointer[3:0]];

endmodule
