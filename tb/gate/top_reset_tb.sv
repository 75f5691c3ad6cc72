// Four-state reset of the top netlist with the engines' netlists
`timescale 1ns/1ps
module top_reset_tb;

  logic core_clk = 0;
  logic axi_clk = 0;
  logic reset_n = 0;
  int   cycle = 0;
  int   unknown = 0;

  logic               s_axi_awready;
  logic               s_axi_wready;
  logic               s_axi_bvalid;
  logic [1:0]         s_axi_bresp;
  logic               s_axi_arready;
  logic               s_axi_rvalid;
  logic [31:0]        s_axi_rdata;
  logic [1:0]         s_axi_rresp;
  logic [3:0]         tx_valid;
  logic [3:0]         tx_replay;
  logic [3:0][255:0]  tx_data;
  logic [7:0]         scan_out;

  // axi_clk is core_clk divided by two, rising edges together
  always #0.5 core_clk = ~core_clk;
  initial begin
    #0.5;
    forever begin
      axi_clk = ~axi_clk;
      #1;
    end
  end

  tgen_top dut (
    .core_clk             (core_clk),
    .axi_clk              (axi_clk),
    .core_rst_n           (reset_n),
    .axi_rst_n            (reset_n),
    .s_axi_awvalid        (1'b0),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (16'd0),
    .s_axi_wvalid         (1'b0),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (32'd0),
    .s_axi_wstrb          (4'd0),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (1'b1),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (1'b0),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (16'd0),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (1'b1),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .tx0_valid            (tx_valid[0]),
    .tx0_ready            (1'b0),
    .tx0_data             (tx_data[0]),
    .tx0_vc               (),
    .tx0_seq              (),
    .tx0_replay           (tx_replay[0]),
    .rx0_credit_valid     (1'b0),
    .rx0_credit           (32'd0),
    .rx0_ack_valid        (1'b0),
    .rx0_ack              (32'd0),
    .rx0_nak_valid        (1'b0),
    .rx0_nak              (32'd0),
    .tx1_valid            (tx_valid[1]),
    .tx1_ready            (1'b0),
    .tx1_data             (tx_data[1]),
    .tx1_vc               (),
    .tx1_seq              (),
    .tx1_replay           (tx_replay[1]),
    .rx1_credit_valid     (1'b0),
    .rx1_credit           (32'd0),
    .rx1_ack_valid        (1'b0),
    .rx1_ack              (32'd0),
    .rx1_nak_valid        (1'b0),
    .rx1_nak              (32'd0),
    .tx2_valid            (tx_valid[2]),
    .tx2_ready            (1'b0),
    .tx2_data             (tx_data[2]),
    .tx2_vc               (),
    .tx2_seq              (),
    .tx2_replay           (tx_replay[2]),
    .rx2_credit_valid     (1'b0),
    .rx2_credit           (32'd0),
    .rx2_ack_valid        (1'b0),
    .rx2_ack              (32'd0),
    .rx2_nak_valid        (1'b0),
    .rx2_nak              (32'd0),
    .tx3_valid            (tx_valid[3]),
    .tx3_ready            (1'b0),
    .tx3_data             (tx_data[3]),
    .tx3_vc               (),
    .tx3_seq              (),
    .tx3_replay           (tx_replay[3]),
    .rx3_credit_valid     (1'b0),
    .rx3_credit           (32'd0),
    .rx3_ack_valid        (1'b0),
    .rx3_ack              (32'd0),
    .rx3_nak_valid        (1'b0),
    .rx3_nak              (32'd0),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (8'd0),
    .scan_out             (scan_out)
  );

  // Both resets for exactly 8 core cycles, then 64 core cycles of checks
  always @(negedge core_clk) begin
    cycle++;
    if (cycle == 8) reset_n <= 1;
    if (cycle >= 8) begin
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
      for (int index = 0; index < 2; index++) begin
        check($sformatf("s_axi_bresp[%0d]", index), s_axi_bresp[index]);
        check($sformatf("s_axi_rresp[%0d]", index), s_axi_rresp[index]);
      end
      for (int index = 0; index < 32; index++) check($sformatf("s_axi_rdata[%0d]", index), s_axi_rdata[index]);
      for (int link = 0; link < 4; link++) begin
        check($sformatf("tx%0d_valid", link), tx_valid[link]);
        check($sformatf("tx%0d_replay", link), tx_replay[link]);
      end
    end
    if (cycle == 8 + 64) begin
      for (int link = 0; link < 4; link++) begin
        $display("top_reset: tx%0d_data has %0d unknown bits (not judged)", link, count_unknown(tx_data[link]));
      end
      if (unknown) $fatal(1, "top_reset: FAIL, %0d unknown control output samples", unknown);
      $display("top_reset: 49 control output bits known for 64 core cycles after an 8-cycle reset");
      $display("top_reset: PASS");
      $finish;
    end
  end

  task automatic check(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown < 20) $display("top_reset: %s is %b in core cycle %0d", name, value, cycle);
      unknown++;
    end
  endtask

  function automatic int count_unknown(logic [255:0] value);
    int count = 0;
    for (int index = 0; index < 256; index++) count += (value[index] === 1'bx || value[index] === 1'bz);
    return count;
  endfunction

endmodule
