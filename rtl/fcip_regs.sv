module fcip_regs (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        core_clk,
  input  logic        ctl_phase,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        status_synced,
  input  logic        status_locked,
  input  logic        event_enc_crc_error,
  input  logic        event_enc_drop,
  input  logic        event_lane_error,
  input  logic        event_dec_crc_error,
  input  logic        event_dec_header_error,
  input  logic        event_dec_cut,
  input  logic        event_reo_skip,
  input  logic        event_reo_drop,
  output logic        cfg_encap_enable,
  output logic        cfg_decap_enable,
  output logic        cfg_timestamp_enable,
  output logic [23:0] cfg_hole_timeout,
  output logic [63:0] timestamp
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_HOLE_TIMEOUT = 10'h002;
  localparam logic [9:0] REG_STATUS = 10'h003;
  localparam logic [9:0] REG_TS_HI = 10'h004;
  localparam logic [9:0] REG_TS_LO = 10'h005;
  localparam logic [9:0] REG_COUNTER_FIRST = 10'h008;
  localparam logic [9:0] REG_COUNTER_LAST = 10'h00f;

  localparam logic [31:0] BLOCK_ID = 32'h4643_4950;
  localparam logic [23:0] HOLE_TIMEOUT_RESET = 24'h01_24f8;
  localparam int COUNTERS = 8;

  logic [3:0]  ready_delay;
  logic        ready_enable;
  logic        write_address_held;
  logic        write_data_held;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_fire;
  logic        write_listed;
  logic        write_ctrl;
  logic        write_hole_timeout;
  logic        write_ts_high;
  logic        write_ts_low;
  logic        config_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] hole_timeout_merged;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        config_clk;
  logic        timestamp_enable;
  logic        timestamp_clk;
  logic [31:0] ts_high_pending;
  logic [31:0] read_value;
  logic        read_listed;

  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_write;
  logic [15:0]         counter [COUNTERS];

  function automatic logic address_listed(input logic [9:0] address);
    return address <= REG_TS_LO || (address >= REG_COUNTER_FIRST && address <= REG_COUNTER_LAST);
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      merged[8*byte_index +: 8] = strobe[byte_index] ? data[8*byte_index +: 8] : old_value[8*byte_index +: 8];
    end
    return merged;
  endfunction

  // ready after reset
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= {ready_delay[2:0], 1'b1};
    end
  end

  assign ready_enable = ready_delay[3];

  // write address and data, held until the write is done
  assign axi_awready = ready_enable & ~write_address_held;
  assign axi_wready = ready_enable & ~write_data_held;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        write_address_held <= 1'b1;
      end else if (write_fire) begin
        write_address_held <= 1'b0;
      end

      if (axi_wvalid && axi_wready) begin
        write_data_held <= 1'b1;
      end else if (write_fire) begin
        write_data_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (axi_awvalid && axi_awready) begin
      write_address <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // write and its response
  // the write waits for an empty response channel, so that nothing from the pins reaches the core_clk counters
  assign write_fire = write_address_held & write_data_held & ~axi_bvalid;
  assign write_listed = address_listed(write_address);
  assign write_ctrl = write_fire & (write_address == REG_CTRL);
  assign write_hole_timeout = write_fire & (write_address == REG_HOLE_TIMEOUT);
  assign write_ts_high = write_fire & (write_address == REG_TS_HI);
  assign write_ts_low = write_fire & (write_address == REG_TS_LO);

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= write_listed ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // configuration bank
  // the bank and the timestamp are gated from core_clk and open only on ctl_clk edges, which ctl_phase
  // marks, or on every edge in test mode, where ctl_clk follows core_clk; their registers then sit one
  // gate below the core_clk trunk instead of two
  assign hole_timeout_merged = merge_bytes({8'd0, cfg_hole_timeout}, write_data, write_strobe);
  assign config_enable = (write_ctrl | write_hole_timeout | write_ts_high) & (ctl_phase | test_mode);

  fcip_clock_gate u_config_gate (
    .clk(core_clk),
    .enable(config_enable),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      cfg_encap_enable <= 1'b0;
      cfg_decap_enable <= 1'b0;
      cfg_timestamp_enable <= 1'b0;
      cfg_hole_timeout <= HOLE_TIMEOUT_RESET;
      ts_high_pending <= '0;
    end else begin
      if (write_ctrl && write_strobe[0]) begin
        cfg_encap_enable <= write_data[0];
        cfg_decap_enable <= write_data[1];
        cfg_timestamp_enable <= write_data[2];
      end
      if (write_hole_timeout) begin
        cfg_hole_timeout <= hole_timeout_merged[23:0];
      end
      if (write_ts_high) begin
        ts_high_pending <= merge_bytes(ts_high_pending, write_data, write_strobe);
      end
    end
  end

  // timestamp
  assign timestamp_enable = (cfg_timestamp_enable | write_ts_low) & (ctl_phase | test_mode);

  fcip_clock_gate u_timestamp_gate (
    .clk(core_clk),
    .enable(timestamp_enable),
    .test_enable(scan_en),
    .gated_clk(timestamp_clk)
  );

  always_ff @(posedge timestamp_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      timestamp <= '0;
    end else if (write_ts_low) begin
      timestamp <= {ts_high_pending, merge_bytes(timestamp[31:0], write_data, write_strobe)};
    end else begin
      timestamp <= timestamp + 64'd1;
    end
  end

  // event counters on core_clk
  // a clear is applied on the core_clk edge that is also the ctl_clk edge of the write, which ctl_phase
  // marks, or on every edge in test mode, where ctl_clk follows core_clk
  assign counter_event = {
    event_reo_drop,
    event_reo_skip,
    event_dec_cut,
    event_dec_header_error,
    event_dec_crc_error,
    event_lane_error,
    event_enc_drop,
    event_enc_crc_error
  };

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clear;
    logic counter_enable;
    logic counter_clk;
    logic [15:0] count;

    assign counter_write[i] = write_fire & (write_address == REG_COUNTER_FIRST + 10'(i));
    assign counter_clear = counter_write[i] & (ctl_phase | test_mode);
    assign counter_enable = counter_event[i] | counter_clear;

    fcip_clock_gate u_gate (
      .clk(core_clk),
      .enable(counter_enable),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk or negedge ctl_rst_n) begin
      if (!ctl_rst_n) begin
        count <= '0;
      end else if (counter_clear) begin
        count <= {15'd0, counter_event[i]};
      end else if (count != 16'hffff) begin
        count <= count + 16'd1;
      end
    end

    assign counter[i] = count;
  end

  // read
  always_comb begin
    read_value = '0;
    read_listed = address_listed(axi_araddr[11:2]);
    case (axi_araddr[11:2])
      REG_ID: read_value = BLOCK_ID;
      REG_CTRL: read_value = {29'd0, cfg_timestamp_enable, cfg_decap_enable, cfg_encap_enable};
      REG_HOLE_TIMEOUT: read_value = {8'd0, cfg_hole_timeout};
      REG_STATUS: read_value = {30'd0, status_locked, status_synced};
      REG_TS_HI: read_value = timestamp[63:32];
      REG_TS_LO: read_value = timestamp[31:0];
      default: begin
        if (read_listed) begin
          read_value = {16'd0, counter[axi_araddr[4:2]]};
        end
      end
    endcase
  end

  assign axi_arready = ready_enable & ~axi_rvalid;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else if (axi_arvalid && axi_arready) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= read_value;
      axi_rresp <= read_listed ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
