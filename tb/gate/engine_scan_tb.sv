// Scan flush of one engine netlist
`timescale 1ns/1ps
module engine_scan_tb;

  logic       core_clk = 0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // shift clock, 100 MHz
  always #5 core_clk = ~core_clk;

  tgen_engine dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .script_valid    (1'b0),
    .script_word     (32'd0),
    .cfg_valid       (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        (10'd0),
    .cfg_wdata       (32'd0),
    .tx_ready        (1'b0),
    .rx_credit_valid (1'b0),
    .rx_credit       (32'd0),
    .rx_ack_valid    (1'b0),
    .rx_ack          (32'd0),
    .rx_nak_valid    (1'b0),
    .rx_nak          (32'd0)
  );

  scan_flush flush (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
