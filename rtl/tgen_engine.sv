module tgen_engine #(
  parameter int FIELD_EDITORS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // TX to the PHY
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [255:0] tx_data,
  output logic [2:0]   tx_vc,
  output logic [11:0]  tx_seq,
  output logic         tx_replay,

  // returns from the link partner
  input  logic         rx_credit_valid,
  input  logic [31:0]  rx_credit,
  input  logic         rx_ack_valid,
  input  logic [31:0]  rx_ack,
  input  logic         rx_nak_valid,
  input  logic [31:0]  rx_nak,

  // script feed from the sequencer
  input  logic         script_valid,
  input  logic [31:0]  script_word,
  output logic         script_taken,

  // register access
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // statistics pulses
  output logic         stat_new,
  output logic         stat_replayed,
  output logic         stat_ack,
  output logic         stat_nak,
  output logic         stat_credit_stall,
  output logic         stat_shaper_stall,
  output logic         stat_proto_error,

  // events
  output logic         evt_valid,
  output logic [3:0]   evt_code,
  output logic [43:0]  evt_data
);

endmodule
