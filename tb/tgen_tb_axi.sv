// AXI4-Lite master of the testbench
module tgen_tb_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        drive_strobe,
  input  logic        sample_strobe,
  input  int unsigned edge_count,

  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import tgen_reference_pkg::*;

  localparam int TIMEOUT = 4000;

  // Handshakes seen at the last AXI edge
  bit aw_taken;
  bit w_taken;
  bit b_taken;
  bit ar_taken;
  bit r_taken;
  bit [1:0] b_resp_seen;
  bit [1:0] r_resp_seen;
  bit [31:0] r_data_seen;
  int unsigned handshake_edge;
  int unsigned b_first_edge;
  int unsigned r_first_edge;
  bit b_seen_valid;
  bit r_seen_valid;

  // Knobs
  int response_delay_max;
  bit write_busy;
  bit read_busy;
  int unsigned aw_edge;
  int unsigned ar_edge;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    rready = 0;
    aw_taken = 0;
    w_taken = 0;
    b_taken = 0;
    ar_taken = 0;
    r_taken = 0;
    b_seen_valid = 0;
    r_seen_valid = 0;
    b_resp_seen = 0;
    r_resp_seen = 0;
    r_data_seen = 0;
    handshake_edge = 0;
    b_first_edge = 0;
    r_first_edge = 0;
    aw_edge = 0;
    ar_edge = 0;
    response_delay_max = 0;
    write_busy = 0;
    read_busy = 0;
  end

  // Sampled just before every AXI edge, which comes when axi_clk is low here
  always @(posedge sample_strobe) begin
    if (!axi_clk) begin
      handshake_edge = edge_count + 1;
      aw_taken = awvalid && awready;
      w_taken = wvalid && wready;
      ar_taken = arvalid && arready;
      b_taken = bvalid && bready;
      r_taken = rvalid && rready;
      if (b_taken) b_resp_seen = bresp;
      if (r_taken) begin
        r_resp_seen = rresp;
        r_data_seen = rdata;
      end
      // A response seen here rose on the last AXI edge, one core edge before this one
      if (bvalid && !b_seen_valid) b_first_edge = edge_count - 1;
      if (rvalid && !r_seen_valid) r_first_edge = edge_count - 1;
      b_seen_valid = bvalid && !bready;
      r_seen_valid = rvalid && !rready;
      if (axi_rst_n) begin
        if (bvalid && !write_busy) begin
          fail("AXI write response with no write outstanding");
        end
        if (rvalid && !read_busy) begin
          fail("AXI read response with no read outstanding");
        end
        if (awready != wready && (awvalid && wvalid))
          fail("s_axi_awready and s_axi_wready differ while both valids are high");
      end
    end
  end

  task automatic axi_cycle();
    do @(posedge drive_strobe); while (!axi_clk);
  endtask

  task automatic cycles(int count);
    repeat (count) axi_cycle();
  endtask

  // Write. Latency runs from the edge that takes AW and W to the edge after which BVALID is high.
  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] resp, output int latency, output bit aborted);
    int waited = 0;
    bit address_done = 0;
    bit data_done = 0;
    int delay;
    aborted = 0;
    resp = 2'b11;
    latency = -1;
    axi_cycle();
    if (!axi_rst_n) begin
      aborted = 1;
      return;
    end
    write_busy = 1;
    awvalid = 1;
    awaddr = address;
    wvalid = 1;
    wdata = data;
    wstrb = strobe;
    while (!(address_done && data_done)) begin
      axi_cycle();
      if (!axi_rst_n) begin
        awvalid = 0;
        wvalid = 0;
        write_busy = 0;
        aborted = 1;
        return;
      end
      if (aw_taken && !address_done) begin
        address_done = 1;
        awvalid = 0;
        aw_edge = handshake_edge;
      end
      if (w_taken && !data_done) begin
        data_done = 1;
        wvalid = 0;
      end
      if (address_done != data_done) fail($sformatf("AXI write to %04h: AW and W taken in different cycles", address));
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI write to %04h never taken", address));
        awvalid = 0;
        wvalid = 0;
        write_busy = 0;
        return;
      end
    end
    delay = random_range(0, response_delay_max);
    waited = 0;
    while (1) begin
      if (delay > 0) delay--;
      else bready = 1;
      axi_cycle();
      if (!axi_rst_n) begin
        bready = 0;
        write_busy = 0;
        aborted = 1;
        return;
      end
      if (b_taken) break;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI write to %04h got no response", address));
        bready = 0;
        write_busy = 0;
        return;
      end
    end
    bready = 0;
    resp = b_resp_seen;
    latency = int'(b_first_edge) - int'(aw_edge);
    write_busy = 0;
  endtask

  // Read. Latency runs from the edge that takes AR to the edge after which RVALID is high.
  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp,
                      output int latency, output bit aborted);
    int waited = 0;
    int delay;
    aborted = 0;
    resp = 2'b11;
    data = 0;
    latency = -1;
    axi_cycle();
    if (!axi_rst_n) begin
      aborted = 1;
      return;
    end
    read_busy = 1;
    arvalid = 1;
    araddr = address;
    while (1) begin
      axi_cycle();
      if (!axi_rst_n) begin
        arvalid = 0;
        read_busy = 0;
        aborted = 1;
        return;
      end
      if (ar_taken) break;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI read of %04h never taken", address));
        arvalid = 0;
        read_busy = 0;
        return;
      end
    end
    arvalid = 0;
    ar_edge = handshake_edge;
    delay = random_range(0, response_delay_max);
    waited = 0;
    while (1) begin
      if (delay > 0) delay--;
      else rready = 1;
      axi_cycle();
      if (!axi_rst_n) begin
        rready = 0;
        read_busy = 0;
        aborted = 1;
        return;
      end
      if (r_taken) break;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI read of %04h got no response", address));
        rready = 0;
        read_busy = 0;
        return;
      end
    end
    rready = 0;
    resp = r_resp_seen;
    data = r_data_seen;
    latency = int'(r_first_edge) - int'(ar_edge);
    read_busy = 0;
  endtask

  // The master obeys the reset rule: valids low while axi_rst_n is low
  always @(posedge drive_strobe) begin
    if (!axi_rst_n) begin
      awvalid = 0;
      wvalid = 0;
      arvalid = 0;
      bready = 0;
      rready = 0;
    end
  end

endmodule
