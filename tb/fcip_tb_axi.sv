`timescale 1ns/1ps

module fcip_tb_axi (
  input  logic        armed,
  input  logic        core_clk,
  input  logic        ctl_phase,
  input  logic        axi_rst_n,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  event edge_ahead;
  longint edges = 0;
  int errors = 0;
  bit write_busy = 0;
  bit read_busy = 0;
  longint aw_edge;
  longint w_edge;
  longint ar_edge;

  initial begin
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
  end

  // the core_clk falling edge in a cycle with ctl_phase high comes just before a ctl_clk edge
  // in test mode ctl_clk follows core_clk, and every_core_edge makes every falling edge one
  bit every_core_edge = 0;

  always @(negedge core_clk) begin
    if (ctl_phase || every_core_edge) begin
      edges++;
      ->edge_ahead;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR %0t axi: %s", $time, message);
  endtask

  task automatic step(output bit alive);
    if (!axi_rst_n) begin
      alive = 0;
      return;
    end
    @(edge_ahead or negedge axi_rst_n);
    alive = axi_rst_n;
  endtask

  task automatic send_address(input logic [11:0] address, input int delay, output bit ok);
    bit alive;
    ok = 0;
    repeat (delay + 1) begin
      step(alive);
      if (!alive) return;
    end
    axi_awvalid = 1;
    axi_awaddr = address;
    forever begin
      #0.001;
      if (axi_awready) break;
      step(alive);
      if (!alive) begin
        axi_awvalid = 0;
        return;
      end
    end
    aw_edge = edges;
    step(alive);
    axi_awvalid = 0;
    axi_awaddr = 12'($urandom);
    ok = alive;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobes, input int delay, output bit ok);
    bit alive;
    ok = 0;
    repeat (delay + 1) begin
      step(alive);
      if (!alive) return;
    end
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = strobes;
    forever begin
      #0.001;
      if (axi_wready) break;
      step(alive);
      if (!alive) begin
        axi_wvalid = 0;
        return;
      end
    end
    w_edge = edges;
    step(alive);
    axi_wvalid = 0;
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
    ok = alive;
  endtask

  task automatic take_response(input int delay, output logic [1:0] response, output bit ok);
    bit alive;
    int waited = 0;
    ok = 0;
    forever begin
      step(alive);
      if (!alive) begin
        axi_bready = 0;
        return;
      end
      if (axi_bready) begin
        axi_bready = 0;
        ok = 1;
        return;
      end
      if (axi_bvalid) begin
        if (waited >= delay) begin
          axi_bready = 1;
          response = axi_bresp;
        end
        waited++;
      end
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                       input logic [3:0] strobes = 4'hf, input int aw_delay = 0, input int w_delay = 0,
                       input int b_delay = 0);
    bit aw_ok;
    bit w_ok;
    bit b_ok;
    while (write_busy) @(negedge core_clk);
    write_busy = 1;
    response = 2'bxx;
    fork
      send_address(address, aw_delay, aw_ok);
      send_data(data, strobes, w_delay, w_ok);
      take_response(b_delay, response, b_ok);
    join
    if (!(aw_ok && w_ok && b_ok)) response = 2'bxx;
    write_busy = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      input int ar_delay = 0, input int r_delay = 0);
    bit alive;
    int waited = 0;
    while (read_busy) @(negedge core_clk);
    read_busy = 1;
    response = 2'bxx;
    data = 'x;
    repeat (ar_delay + 1) begin
      step(alive);
      if (!alive) begin
        read_busy = 0;
        return;
      end
    end
    axi_arvalid = 1;
    axi_araddr = address;
    forever begin
      #0.001;
      if (axi_arready) break;
      step(alive);
      if (!alive) begin
        axi_arvalid = 0;
        read_busy = 0;
        return;
      end
    end
    ar_edge = edges;
    forever begin
      step(alive);
      axi_arvalid = 0;
      if (!alive) begin
        axi_rready = 0;
        read_busy = 0;
        response = 2'bxx;
        return;
      end
      if (axi_rready) begin
        axi_rready = 0;
        break;
      end
      if (axi_rvalid) begin
        if (waited >= r_delay) begin
          axi_rready = 1;
          data = axi_rdata;
          response = axi_rresp;
        end
        waited++;
      end
    end
    read_busy = 0;
  endtask

  // protocol checks at every ctl_clk edge
  logic       last_bvalid;
  logic       last_bready;
  logic [1:0] last_bresp;
  logic       last_rvalid;
  logic       last_rready;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;
  int addresses_taken;
  int data_taken;
  int responses_taken;
  int reads_open;
  int edges_since_reset;
  int cycles_in_reset;

  initial begin
    last_bvalid = 0;
    last_rvalid = 0;
    addresses_taken = 0;
    data_taken = 0;
    responses_taken = 0;
    reads_open = 0;
    edges_since_reset = 0;
    cycles_in_reset = 0;
  end

  always @(negedge core_clk) begin
    if (!axi_rst_n) begin
      cycles_in_reset++;
      edges_since_reset = 0;
      addresses_taken = 0;
      data_taken = 0;
      responses_taken = 0;
      reads_open = 0;
      last_bvalid = 0;
      last_rvalid = 0;
      if (armed && cycles_in_reset > 3 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail("a handshake signal is high during axi_rst_n");
    end else begin
      cycles_in_reset = 0;
    end
  end

  always @(edge_ahead) begin
    #0.002;
    if (axi_rst_n) edges_since_reset++;
    if (armed && axi_rst_n) begin
      if (edges_since_reset <= 4 && (axi_awready || axi_wready || axi_arready))
        fail($sformatf("ready high %0d ctl_clk cycles after axi_rst_n", edges_since_reset - 1));
      if (last_bvalid && !last_bready && (!axi_bvalid || axi_bresp !== last_bresp))
        fail("write response changed before it was accepted");
      if (last_rvalid && !last_rready && (!axi_rvalid || axi_rdata !== last_rdata || axi_rresp !== last_rresp))
        fail("read data changed before it was accepted");
      if (axi_bvalid && axi_bready) begin
        if (responses_taken >= addresses_taken || responses_taken >= data_taken)
          fail("write response without a write");
        responses_taken++;
      end
      if (axi_awvalid && axi_awready)
        addresses_taken++;
      if (axi_wvalid && axi_wready)
        data_taken++;
      if (axi_rvalid && axi_rready) begin
        if (reads_open <= 0)
          fail("read data without a read");
        reads_open--;
      end
      if (axi_arvalid && axi_arready)
        reads_open++;
      last_bvalid = axi_bvalid;
      last_bready = axi_bready;
      last_bresp = axi_bresp;
      last_rvalid = axi_rvalid;
      last_rready = axi_rready;
      last_rdata = axi_rdata;
      last_rresp = axi_rresp;
    end
  end

endmodule
