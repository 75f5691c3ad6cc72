// Scan flush of the top netlist with the engines' netlists
`timescale 1ns/1ps
module top_scan_tb;

  logic       shift_clk = 0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // In shift mode the outside divider is bypassed, so both clock ports
  // carry the same 100 MHz shift clock
  always #5 shift_clk = ~shift_clk;

  tgen_top dut (
    .core_clk             (shift_clk),
    .axi_clk              (shift_clk),
    .core_rst_n           (1'b1),
    .axi_rst_n            (1'b1),
    .s_axi_awvalid        (1'b0),
    .s_axi_awaddr         (16'd0),
    .s_axi_wvalid         (1'b0),
    .s_axi_wdata          (32'd0),
    .s_axi_wstrb          (4'd0),
    .s_axi_bready         (1'b1),
    .s_axi_arvalid        (1'b0),
    .s_axi_araddr         (16'd0),
    .s_axi_rready         (1'b1),
    .tx0_ready            (1'b0),
    .rx0_credit_valid     (1'b0),
    .rx0_credit           (32'd0),
    .rx0_ack_valid        (1'b0),
    .rx0_ack              (32'd0),
    .rx0_nak_valid        (1'b0),
    .rx0_nak              (32'd0),
    .tx1_ready            (1'b0),
    .rx1_credit_valid     (1'b0),
    .rx1_credit           (32'd0),
    .rx1_ack_valid        (1'b0),
    .rx1_ack              (32'd0),
    .rx1_nak_valid        (1'b0),
    .rx1_nak              (32'd0),
    .tx2_ready            (1'b0),
    .rx2_credit_valid     (1'b0),
    .rx2_credit           (32'd0),
    .rx2_ack_valid        (1'b0),
    .rx2_ack              (32'd0),
    .rx2_nak_valid        (1'b0),
    .rx2_nak              (32'd0),
    .tx3_ready            (1'b0),
    .rx3_credit_valid     (1'b0),
    .rx3_credit           (32'd0),
    .rx3_ack_valid        (1'b0),
    .rx3_ack              (32'd0),
    .rx3_nak_valid        (1'b0),
    .rx3_nak              (32'd0),
    .scan_en              (1'b1),
    .test_mode            (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  scan_flush flush (
    .clk                  (shift_clk),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

endmodule
