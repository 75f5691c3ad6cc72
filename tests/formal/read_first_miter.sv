// Original and mutated AXI slave side by side, on shared AXI inputs and one
// register file
module read_first_miter (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        s_axi_awvalid,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_rready,
  input  logic        unit_done,
  input  logic        unit_error,
  input  logic [31:0] unit_rdata
);

  // axi_clk at half the core rate, its rising edges on core edges, as the
  // divider outside makes it. axi_edge is high in each core cycle that ends
  // on an AXI edge. The proof turns the gate into an enable on clk, so that
  // a step is one core cycle.
  logic axi_edge;
  logic axi_enable;
  logic axi_clk;

  always_ff @(posedge clk) begin
    axi_edge <= !axi_edge;
  end

  always_latch begin
    if (!clk) begin
      axi_enable = axi_edge;
    end
  end

  assign axi_clk = clk & axi_enable;

  // Both resets low at the start, and each held low for at least 8 core
  // cycles
  logic       first = 1'b1;
  logic [3:0] core_low = 4'd0;
  logic [3:0] axi_low = 4'd0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    core_low <= core_rst_n ? 4'd0 : core_low + 4'(core_low != 4'd8);
    axi_low <= axi_rst_n ? 4'd0 : axi_low + 4'(axi_low != 4'd8);
  end

  always_comb begin
    if (first) begin
      assume (!core_rst_n && !axi_rst_n);
    end else begin
      assume (core_low == 4'd0 || core_low == 4'd8 || !core_rst_n);
      assume (axi_low == 4'd0 || axi_low == 4'd8 || !axi_rst_n);
    end
  end

  // Synchronizers as in tgen_top
  logic core_reset_n;
  logic core_reset_ahead_n;
  logic axi_reset_n;

  tgen_sync #(
    .STAGES (4),
    .AHEAD  (2)
  ) u_core_reset_sync (
    .clk        (clk),
    .bypass     (1'b0),
    .data_in    (core_rst_n),
    .data_out   (core_reset_n),
    .data_ahead (core_reset_ahead_n)
  );

  tgen_sync #(
    .STAGES (2),
    .AHEAD  (0)
  ) u_axi_reset_sync (
    .clk        (axi_clk),
    .bypass     (1'b0),
    .data_in    (axi_rst_n),
    .data_out   (axi_reset_n),
    .data_ahead ()
  );

  typedef struct packed {
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic        s_axi_bvalid;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arready;
    logic        s_axi_rvalid;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        request_valid;
    logic        request_write;
  } outputs_t;

  outputs_t gold;
  outputs_t gate;

  // Request fields that count only while the request is valid
  logic [15:2] gold_address;
  logic [31:0] gold_wdata;
  logic [3:0]  gold_strobe;
  logic [15:2] gate_address;
  logic [31:0] gate_wdata;
  logic [3:0]  gate_strobe;

  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        core_busy;

  tgen_axi_slave u_gold (
    .clk             (axi_clk),
    .reset_n         (axi_reset_n),
    .core_reset_n    (core_reset_n),
    .core_reset_ahead_n (core_reset_ahead_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (gold.s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (gold.s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (gold.s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (gold.s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (gold.s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (gold.s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (gold.s_axi_rdata),
    .s_axi_rresp     (gold.s_axi_rresp),
    .request_valid   (gold.request_valid),
    .request_write   (gold.request_write),
    .request_address (gold_address),
    .request_wdata   (gold_wdata),
    .request_strobe  (gold_strobe),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .core_busy       (core_busy)
  );

  tgen_axi_slave u_gate (
    .clk             (axi_clk),
    .reset_n         (axi_reset_n),
    .core_reset_n    (core_reset_n),
    .core_reset_ahead_n (core_reset_ahead_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (gate.s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (gate.s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (gate.s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (gate.s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (gate.s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (gate.s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (gate.s_axi_rdata),
    .s_axi_rresp     (gate.s_axi_rresp),
    .request_valid   (gate.request_valid),
    .request_write   (gate.request_write),
    .request_address (gate_address),
    .request_wdata   (gate_wdata),
    .request_strobe  (gate_strobe),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .core_busy       (core_busy)
  );

  // The original drives the register file. The units' answers are free, and
  // since the register file ORs them, one unit stands for all.
  tgen_regfile u_regfile (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .axi_reset_n       (axi_reset_n),
    .request_valid     (gold.request_valid),
    .request_write     (gold.request_write),
    .request_address   (gold_address),
    .request_wdata     (gold_wdata),
    .request_strobe    (gold_strobe),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .core_busy         (core_busy),
    .sequencer_start   (),
    .statistics_start  (),
    .event_log_start   (),
    .engine_start      (),
    .access_write      (),
    .access_address    (),
    .access_wdata      (),
    .access_strobe_any (),
    .access_strobe_all (),
    .sequencer_done    (unit_done),
    .sequencer_error   (unit_error),
    .sequencer_rdata   (unit_rdata),
    .statistics_done   (1'b0),
    .statistics_error  (1'b0),
    .statistics_rdata  ('0),
    .event_log_done    (1'b0),
    .event_log_rdata   ('0),
    .engine_done       (1'b0),
    .engine_error      (1'b0),
    .engine_rdata      ('0)
  );

  // The check starts after the first AXI edge at which both slaves and the
  // register file are in reset
  logic live = 1'b0;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n && !core_reset_n) begin
      live <= 1'b1;
    end
  end

  // Both slaves' registers but read_first. The address and data registers
  // are not reset, so they count only while their access is pending.
  `define SAME(name) (u_gold.name == u_gate.name)
  logic same_state;

  assign same_state = `SAME(write_ready) && `SAME(write_pending) && `SAME(data_ready_n)
    && `SAME(read_ready) && `SAME(read_pending) && `SAME(request_valid) && `SAME(request_write)
    && `SAME(s_axi_bvalid) && `SAME(s_axi_bresp) && `SAME(s_axi_rvalid) && `SAME(s_axi_rresp)
    && `SAME(s_axi_rdata) && `SAME(wait_core_idle)
    && (!u_gold.write_pending || `SAME(write_address) && `SAME(write_data) && `SAME(write_strobe))
    && (!u_gold.read_pending || `SAME(read_address));

  // Register file states
  localparam logic [1:0] STATE_DECODE = 2'd1;
  localparam logic [1:0] STATE_WAIT = 2'd2;

  always_comb begin
    if (live) begin
      assert (gold == gate);
      if (gold.request_valid) begin
        assert (gold_address == gate_address);
      end
      if (gold.request_valid && gold.request_write) begin
        assert (gold_wdata == gate_wdata && gold_strobe == gate_strobe);
      end

      // Not vacuous: a read marked first waits behind a write in the
      // channel, and a read and a write wait together on a free channel
      cover (u_gold.read_first && u_gold.read_unsent && u_gold.write_pending);
      cover (axi_edge && u_gold.channel_free && u_gold.write_unsent && u_gold.read_unsent);

      // Helpers of the induction, which the search for a port difference
      // leaves out. A read that the original marks first never waits beside
      // a write that waits too, so read_first never decides. The induction
      // finds why within two AXI cycles from the channel rules below. Each
      // request belongs to a pending access, and by the next AXI edge the
      // register file has dropped the response to a request that fell.
`ifndef PORTS_ONLY
      assert (same_state);
      assert (!u_gate.read_first);
      if (u_gold.read_first && u_gold.read_unsent) begin
        assert (!u_gold.write_unsent);
      end
      if (u_gold.request_valid) begin
        assert (u_gold.request_write ? u_gold.write_pending : u_gold.read_pending);
      end
      if (axi_edge && response_valid) begin
        assert (u_gold.request_valid);
      end
      if ((u_regfile.state == STATE_DECODE || u_regfile.state == STATE_WAIT) && !u_regfile.discard) begin
        assert (u_gold.request_valid);
      end
`endif
    end
  end

endmodule
