package fcip_pkg;

  // lane delimiter codes
  localparam logic [1:0] DLM_IDLE = 2'b00;
  localparam logic [1:0] DLM_SOF = 2'b01;
  localparam logic [1:0] DLM_MID = 2'b10;
  localparam logic [1:0] DLM_EOF = 2'b11;

  // encapsulation header, bytes in stream order
  localparam int HEADER_BYTES = 28;
  localparam logic [7:0] HEADER_PROTOCOL = 8'h01;
  localparam logic [7:0] HEADER_VERSION = 8'h01;
  localparam int HEADER_MIN_WORDS = 16;
  localparam int HEADER_MAX_WORDS = 544;

  // frame limits in 32-bit words, delimiters included
  localparam int FRAME_MIN_WORDS = 9;
  localparam int FRAME_MAX_WORDS = 537;

  // end of frame, normal invalid
  localparam logic [7:0] EOF_INVALID = 8'h49;

  // crc-32 as in ieee 802.3, reflected, over bytes in stream order
  localparam logic [31:0] CRC_INIT = 32'hffff_ffff;
  localparam logic [31:0] CRC_RESIDUE = 32'hdebb_20e3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ 32'hedb8_8320) : (next >> 1);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32_word32(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] next;
    next = crc;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      next = crc32_byte(next, data[8*byte_index +: 8]);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32_word64(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] next;
    next = crc;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      next = crc32_byte(next, data[8*byte_index +: 8]);
    end
    return next;
  endfunction

endpackage
