// Four-state reset of one engine netlist: no control output unknown
`timescale 1ns/1ps
module engine_reset_tb;

  logic core_clk = 0;
  logic core_rst_n = 0;
  int   cycle = 0;
  int   unknown = 0;

  logic         tx_valid;
  logic         tx_replay;
  logic         cfg_rvalid;
  logic         evt_valid;
  logic         script_taken;
  logic [7:0]   stat;
  logic [255:0] tx_data;
  logic [11:0]  tx_seq;
  logic [2:0]   tx_vc;
  logic [31:0]  cfg_rdata;
  logic [3:0]   evt_code;
  logic [43:0]  evt_data;
  logic [7:0]   scan_out;

  always #0.5 core_clk = ~core_clk;

  tgen_engine dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .script_valid      (1'b0),
    .script_word       (32'd0),
    .script_taken      (script_taken),
    .cfg_valid         (1'b0),
    .cfg_write         (1'b0),
    .cfg_addr          (10'd0),
    .cfg_wdata         (32'd0),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .tx_valid          (tx_valid),
    .tx_ready          (1'b0),
    .tx_data           (tx_data),
    .tx_vc             (tx_vc),
    .tx_seq            (tx_seq),
    .tx_replay         (tx_replay),
    .rx_credit_valid   (1'b0),
    .rx_credit         (32'd0),
    .rx_ack_valid      (1'b0),
    .rx_ack            (32'd0),
    .rx_nak_valid      (1'b0),
    .rx_nak            (32'd0),
    .stat_new          (stat[0]),
    .stat_replayed     (stat[1]),
    .stat_ack          (stat[2]),
    .stat_nak          (stat[3]),
    .stat_credit_stall (stat[4]),
    .stat_shaper_stall (stat[5]),
    .stat_proto_error  (stat[7:6]),
    .evt_valid         (evt_valid),
    .evt_code          (evt_code),
    .evt_data          (evt_data)
  );

  // Reset for exactly 8 core cycles, then 64 cycles of checks
  always @(negedge core_clk) begin
    cycle++;
    if (cycle == 8) core_rst_n <= 1;
    if (cycle >= 8) begin
      check("tx_valid", tx_valid);
      check("tx_replay", tx_replay);
      check("cfg_rvalid", cfg_rvalid);
      check("evt_valid", evt_valid);
      check("script_taken", script_taken);
      check("stat_new", stat[0]);
      check("stat_replayed", stat[1]);
      check("stat_ack", stat[2]);
      check("stat_nak", stat[3]);
      check("stat_credit_stall", stat[4]);
      check("stat_shaper_stall", stat[5]);
      check("stat_proto_error[0]", stat[6]);
      check("stat_proto_error[1]", stat[7]);
    end
    if (cycle == 8 + 64) begin
      $display("engine_reset: tx_data %0d, tx_seq %0d, tx_vc %0d, cfg_rdata %0d, evt_data %0d unknown bits (not judged)",
               count_unknown(tx_data), count_unknown(tx_seq), count_unknown(tx_vc),
               count_unknown(cfg_rdata), count_unknown(evt_data));
      if (unknown) $fatal(1, "engine_reset: FAIL, %0d unknown control outputs", unknown);
      $display("engine_reset: 13 control output bits known for 64 cycles after an 8-cycle reset");
      $display("engine_reset: PASS");
      $finish;
    end
  end

  task automatic check(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown < 20) $display("engine_reset: %s is %b in cycle %0d", name, value, cycle);
      unknown++;
    end
  endtask

  function automatic int count_unknown(logic [255:0] value);
    int count = 0;
    for (int index = 0; index < 256; index++) count += (value[index] === 1'bx || value[index] === 1'bz);
    return count;
  endfunction

endmodule
