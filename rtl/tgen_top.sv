module tgen_top (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  // AXI4-Lite register port
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // link 0
  output logic         tx0_valid,
  input  logic         tx0_ready,
  output logic [255:0] tx0_data,
  output logic [2:0]   tx0_vc,
  output logic [11:0]  tx0_seq,
  output logic         tx0_replay,
  input  logic         rx0_credit_valid,
  input  logic [31:0]  rx0_credit,
  input  logic         rx0_ack_valid,
  input  logic [31:0]  rx0_ack,
  input  logic         rx0_nak_valid,
  input  logic [31:0]  rx0_nak,

  // link 1
  output logic         tx1_valid,
  input  logic         tx1_ready,
  output logic [255:0] tx1_data,
  output logic [2:0]   tx1_vc,
  output logic [11:0]  tx1_seq,
  output logic         tx1_replay,
  input  logic         rx1_credit_valid,
  input  logic [31:0]  rx1_credit,
  input  logic         rx1_ack_valid,
  input  logic [31:0]  rx1_ack,
  input  logic         rx1_nak_valid,
  input  logic [31:0]  rx1_nak,

  // link 2
  output logic         tx2_valid,
  input  logic         tx2_ready,
  output logic [255:0] tx2_data,
  output logic [2:0]   tx2_vc,
  output logic [11:0]  tx2_seq,
  output logic         tx2_replay,
  input  logic         rx2_credit_valid,
  input  logic [31:0]  rx2_credit,
  input  logic         rx2_ack_valid,
  input  logic [31:0]  rx2_ack,
  input  logic         rx2_nak_valid,
  input  logic [31:0]  rx2_nak,

  // link 3
  output logic         tx3_valid,
  input  logic         tx3_ready,
  output logic [255:0] tx3_data,
  output logic [2:0]   tx3_vc,
  output logic [11:0]  tx3_seq,
  output logic         tx3_replay,
  input  logic         rx3_credit_valid,
  input  logic [31:0]  rx3_credit,
  input  logic         rx3_ack_valid,
  input  logic [31:0]  rx3_ack,
  input  logic         rx3_nak_valid,
  input  logic [31:0]  rx3_nak,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
