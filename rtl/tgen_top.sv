// Top level: register port, script sequencer, statistics, event log and the four link engines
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

  logic              core_reset_n;
  logic              axi_reset_n;
  logic              core_reset_ahead_n;

  // register port crossing
  logic              request_valid;
  logic              request_write;
  logic [15:2]       request_address;
  logic [31:0]       request_wdata;
  logic [3:0]        request_strobe;
  logic              response_valid;
  logic              response_error;
  logic [31:0]       response_rdata;
  logic              core_busy;

  // access bus
  logic              sequencer_start;
  logic              statistics_start;
  logic              event_log_start;
  logic              engine_start;
  logic              access_write;
  logic [15:2]       access_address;
  logic [31:0]       access_wdata;
  logic              access_strobe_any;
  logic              access_strobe_all;
  logic              sequencer_done;
  logic              sequencer_error;
  logic [31:0]       sequencer_rdata;
  logic              statistics_done;
  logic              statistics_error;
  logic [31:0]       statistics_rdata;
  logic              event_log_done;
  logic [31:0]       event_log_rdata;
  logic              engine_done;
  logic              engine_error;
  logic [31:0]       engine_rdata;

  // sequencer to engines and event log
  logic              abort_request;
  logic [1:0]        abort_link;
  logic              abort_done;
  logic              sequencer_event_valid;
  logic [3:0]        sequencer_event_code;
  logic [13:0]       sequencer_event_data;
  logic [63:0]       timestamp;

  // engine feeds
  logic [3:0]        script_valid;
  logic [3:0][31:0]  script_word;
  logic [3:0]        script_taken;
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_write;
  logic [3:0][9:0]   cfg_addr;
  logic [3:0][31:0]  cfg_wdata;
  logic [3:0]        cfg_rvalid;
  logic [3:0][31:0]  cfg_rdata;
  logic [3:0][5:0]   stat_pulse;
  logic [3:0][1:0]   stat_errors;
  logic [3:0]        evt_valid;
  // Engine events use codes 1 to 4 and 16 data bits; the rest of the port is reserved
  logic [3:0][3:0]   evt_code;
  logic [3:0][43:0]  evt_data;
  logic [7:0]        scan_chain_0;
  logic [7:0]        scan_chain_1;
  logic [7:0]        scan_chain_2;

  // ------------------------------------------------------------------
  // Resets

  // Both edges of each reset are taken on its own clock. Test mode holds
  // both released, since the synchronizers are not on a scan chain. The core
  // domain takes its reset from the fourth stage, and the AXI slave reads
  // the second, which shows at each AXI edge whether the core domain will
  // be in reset at the next one.
  tgen_sync #(
    .STAGES (4),
    .AHEAD  (2)
  ) u_core_reset_sync (
    .clk        (core_clk),
    .bypass     (test_mode),
    .data_in    (core_rst_n),
    .data_out   (core_reset_n),
    .data_ahead (core_reset_ahead_n)
  );

  tgen_sync #(
    .STAGES (2),
    .AHEAD  (0)
  ) u_axi_reset_sync (
    .clk        (axi_clk),
    .bypass     (test_mode),
    .data_in    (axi_rst_n),
    .data_out   (axi_reset_n),
    .data_ahead ()
  );

  // ------------------------------------------------------------------
  // Register port

  tgen_axi_slave u_axi_slave (
    .clk             (axi_clk),
    .reset_n         (axi_reset_n),
    .core_reset_n    (core_reset_n),
    .core_reset_ahead_n (core_reset_ahead_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .core_busy       (core_busy)
  );

  tgen_regfile u_regfile (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .axi_reset_n       (axi_reset_n),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_strobe    (request_strobe),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .core_busy         (core_busy),
    .sequencer_start   (sequencer_start),
    .statistics_start  (statistics_start),
    .event_log_start   (event_log_start),
    .engine_start      (engine_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_strobe_any (access_strobe_any),
    .access_strobe_all (access_strobe_all),
    .sequencer_done    (sequencer_done),
    .sequencer_error   (sequencer_error),
    .sequencer_rdata   (sequencer_rdata),
    .statistics_done   (statistics_done),
    .statistics_error  (statistics_error),
    .statistics_rdata  (statistics_rdata),
    .event_log_done    (event_log_done),
    .event_log_rdata   (event_log_rdata),
    .engine_done       (engine_done),
    .engine_error      (engine_error),
    .engine_rdata      (engine_rdata)
  );

  // ------------------------------------------------------------------
  // Units

  tgen_sequencer u_sequencer (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .access_start      (sequencer_start),
    .access_write      (access_write),
    .access_address    (access_address[13:2]),
    .access_wdata      (access_wdata),
    .access_strobe_any (access_strobe_any),
    .access_strobe_all (access_strobe_all),
    .access_done       (sequencer_done),
    .access_error      (sequencer_error),
    .access_rdata      (sequencer_rdata),
    .script_valid      (script_valid),
    .script_word       (script_word),
    .script_taken      (script_taken),
    .abort_request     (abort_request),
    .abort_link        (abort_link),
    .abort_done        (abort_done),
    .event_valid       (sequencer_event_valid),
    .event_code        (sequencer_event_code),
    .event_data        (sequencer_event_data)
  );

  tgen_cfg_access u_cfg_access (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .access_start      (engine_start),
    .access_write      (access_write),
    .access_address    (access_address[13:2]),
    .access_wdata      (access_wdata),
    .access_strobe_any (access_strobe_any),
    .access_done       (engine_done),
    .access_error      (engine_error),
    .access_rdata      (engine_rdata),
    .abort_request     (abort_request),
    .abort_link        (abort_link),
    .abort_done        (abort_done),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata)
  );

  tgen_statistics u_statistics (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .stat_pulse      (stat_pulse),
    .stat_errors     (stat_errors),
    .access_start    (statistics_start),
    .access_write    (access_write),
    .access_counters (access_address[9]),
    .access_offset   (access_address[7:2]),
    .access_done     (statistics_done),
    .access_error    (statistics_error),
    .access_rdata    (statistics_rdata),
    .timestamp       (timestamp)
  );

  tgen_event_log u_event_log (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .engine_event_valid    (evt_valid),
    .engine_event_code     ({evt_code[3][2:0], evt_code[2][2:0], evt_code[1][2:0], evt_code[0][2:0]}),
    .engine_event_data     ({evt_data[3][15:0], evt_data[2][15:0], evt_data[1][15:0], evt_data[0][15:0]}),
    .sequencer_event_valid (sequencer_event_valid),
    .sequencer_event_code  (sequencer_event_code),
    .sequencer_event_data  (sequencer_event_data),
    .timestamp             (timestamp),
    .access_start          (event_log_start),
    .access_write          (access_write),
    .access_log            (access_address[15]),
    .access_offset         (access_address[11:2]),
    .access_done           (event_log_done),
    .access_rdata          (event_log_rdata)
  );

  // ------------------------------------------------------------------
  // Engines

  // The scan chains run through the engines in link order. The top's own
  // segments are stitched in after placement.
  tgen_engine u_engine_0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_chain_0),
    .tx_valid          (tx0_valid),
    .tx_ready          (tx0_ready),
    .tx_data           (tx0_data),
    .tx_vc             (tx0_vc),
    .tx_seq            (tx0_seq),
    .tx_replay         (tx0_replay),
    .rx_credit_valid   (rx0_credit_valid),
    .rx_credit         (rx0_credit),
    .rx_ack_valid      (rx0_ack_valid),
    .rx_ack            (rx0_ack),
    .rx_nak_valid      (rx0_nak_valid),
    .rx_nak            (rx0_nak),
    .script_valid      (script_valid[0]),
    .script_word       (script_word[0]),
    .script_taken      (script_taken[0]),
    .cfg_valid         (cfg_valid[0]),
    .cfg_write         (cfg_write[0]),
    .cfg_addr          (cfg_addr[0]),
    .cfg_wdata         (cfg_wdata[0]),
    .cfg_rvalid        (cfg_rvalid[0]),
    .cfg_rdata         (cfg_rdata[0]),
    .stat_new          (stat_pulse[0][0]),
    .stat_replayed     (stat_pulse[0][1]),
    .stat_ack          (stat_pulse[0][2]),
    .stat_nak          (stat_pulse[0][3]),
    .stat_credit_stall (stat_pulse[0][4]),
    .stat_shaper_stall (stat_pulse[0][5]),
    .stat_proto_error  (stat_errors[0]),
    .evt_valid         (evt_valid[0]),
    .evt_code          (evt_code[0]),
    .evt_data          (evt_data[0])
  );

  tgen_engine u_engine_1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_chain_0),
    .scan_out          (scan_chain_1),
    .tx_valid          (tx1_valid),
    .tx_ready          (tx1_ready),
    .tx_data           (tx1_data),
    .tx_vc             (tx1_vc),
    .tx_seq            (tx1_seq),
    .tx_replay         (tx1_replay),
    .rx_credit_valid   (rx1_credit_valid),
    .rx_credit         (rx1_credit),
    .rx_ack_valid      (rx1_ack_valid),
    .rx_ack            (rx1_ack),
    .rx_nak_valid      (rx1_nak_valid),
    .rx_nak            (rx1_nak),
    .script_valid      (script_valid[1]),
    .script_word       (script_word[1]),
    .script_taken      (script_taken[1]),
    .cfg_valid         (cfg_valid[1]),
    .cfg_write         (cfg_write[1]),
    .cfg_addr          (cfg_addr[1]),
    .cfg_wdata         (cfg_wdata[1]),
    .cfg_rvalid        (cfg_rvalid[1]),
    .cfg_rdata         (cfg_rdata[1]),
    .stat_new          (stat_pulse[1][0]),
    .stat_replayed     (stat_pulse[1][1]),
    .stat_ack          (stat_pulse[1][2]),
    .stat_nak          (stat_pulse[1][3]),
    .stat_credit_stall (stat_pulse[1][4]),
    .stat_shaper_stall (stat_pulse[1][5]),
    .stat_proto_error  (stat_errors[1]),
    .evt_valid         (evt_valid[1]),
    .evt_code          (evt_code[1]),
    .evt_data          (evt_data[1])
  );

  tgen_engine u_engine_2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_chain_1),
    .scan_out          (scan_chain_2),
    .tx_valid          (tx2_valid),
    .tx_ready          (tx2_ready),
    .tx_data           (tx2_data),
    .tx_vc             (tx2_vc),
    .tx_seq            (tx2_seq),
    .tx_replay         (tx2_replay),
    .rx_credit_valid   (rx2_credit_valid),
    .rx_credit         (rx2_credit),
    .rx_ack_valid      (rx2_ack_valid),
    .rx_ack            (rx2_ack),
    .rx_nak_valid      (rx2_nak_valid),
    .rx_nak            (rx2_nak),
    .script_valid      (script_valid[2]),
    .script_word       (script_word[2]),
    .script_taken      (script_taken[2]),
    .cfg_valid         (cfg_valid[2]),
    .cfg_write         (cfg_write[2]),
    .cfg_addr          (cfg_addr[2]),
    .cfg_wdata         (cfg_wdata[2]),
    .cfg_rvalid        (cfg_rvalid[2]),
    .cfg_rdata         (cfg_rdata[2]),
    .stat_new          (stat_pulse[2][0]),
    .stat_replayed     (stat_pulse[2][1]),
    .stat_ack          (stat_pulse[2][2]),
    .stat_nak          (stat_pulse[2][3]),
    .stat_credit_stall (stat_pulse[2][4]),
    .stat_shaper_stall (stat_pulse[2][5]),
    .stat_proto_error  (stat_errors[2]),
    .evt_valid         (evt_valid[2]),
    .evt_code          (evt_code[2]),
    .evt_data          (evt_data[2])
  );

  tgen_engine u_engine_3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_chain_2),
    .scan_out          (scan_out),
    .tx_valid          (tx3_valid),
    .tx_ready          (tx3_ready),
    .tx_data           (tx3_data),
    .tx_vc             (tx3_vc),
    .tx_seq            (tx3_seq),
    .tx_replay         (tx3_replay),
    .rx_credit_valid   (rx3_credit_valid),
    .rx_credit         (rx3_credit),
    .rx_ack_valid      (rx3_ack_valid),
    .rx_ack            (rx3_ack),
    .rx_nak_valid      (rx3_nak_valid),
    .rx_nak            (rx3_nak),
    .script_valid      (script_valid[3]),
    .script_word       (script_word[3]),
    .script_taken      (script_taken[3]),
    .cfg_valid         (cfg_valid[3]),
    .cfg_write         (cfg_write[3]),
    .cfg_addr          (cfg_addr[3]),
    .cfg_wdata         (cfg_wdata[3]),
    .cfg_rvalid        (cfg_rvalid[3]),
    .cfg_rdata         (cfg_rdata[3]),
    .stat_new          (stat_pulse[3][0]),
    .stat_replayed     (stat_pulse[3][1]),
    .stat_ack          (stat_pulse[3][2]),
    .stat_nak          (stat_pulse[3][3]),
    .stat_credit_stall (stat_pulse[3][4]),
    .stat_shaper_stall (stat_pulse[3][5]),
    .stat_proto_error  (stat_errors[3]),
    .evt_valid         (evt_valid[3]),
    .evt_code          (evt_code[3]),
    .evt_data          (evt_data[3])
  );

endmodule
