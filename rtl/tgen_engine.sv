// One link's engine: pin registers, the issue pipeline I0 to I5, the replay store and the output stage
module tgen_engine #(
  parameter int FIELD_EDITORS = 2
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

  // statistics pulses, and the protocol errors of each cycle as a count
  output logic         stat_new,
  output logic         stat_replayed,
  output logic         stat_ack,
  output logic         stat_nak,
  output logic         stat_credit_stall,
  output logic         stat_shaper_stall,
  output logic [1:0]   stat_proto_error,

  // events
  output logic         evt_valid,
  output logic [3:0]   evt_code,
  output logic [43:0]  evt_data
);

  assign scan_out = 8'd0;

  // Pin registers. tx_ready also goes straight to the output stage.
  logic        ready_q;
  logic        refused_q;
  logic        credit_valid_q;
  logic [2:0]  credit_vc_q;
  logic [7:0]  credit_count_q;
  logic        ack_valid_q;
  logic [11:0] ack_q;
  logic        nak_valid_q;
  logic [11:0] nak_q;
  logic        script_valid_q;
  logic [30:0] script_word_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  // Reset register at the pin, so the reset tree starts inside the engine
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      refused_q <= 1'b0;
      credit_valid_q <= 1'b0;
      ack_valid_q <= 1'b0;
      nak_valid_q <= 1'b0;
      script_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      ready_q <= tx_ready;
      refused_q <= tx_valid && !tx_ready;
      credit_valid_q <= rx_credit_valid;
      ack_valid_q <= rx_ack_valid;
      nak_valid_q <= rx_nak_valid;
      script_valid_q <= script_valid;
      cfg_valid_q <= cfg_valid;
    end
    credit_vc_q <= rx_credit[2:0];
    credit_count_q <= rx_credit[15:8];
    ack_q <= rx_ack[11:0];
    nak_q <= rx_nak[11:0];
    script_word_q <= script_word[30:0];
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // Register window
  logic                            enable;
  logic [16:0]                     rate;
  logic [7:0]                      depth;
  logic                            seed_write;
  logic [3:0][27:0]                byte_mask;
  logic [FIELD_EDITORS-1:0][31:0]  editor_stride;
  logic [FIELD_EDITORS-1:0][31:0]  editor_mask;
  logic [FIELD_EDITORS-1:0][2:0]   editor_position;
  logic [FIELD_EDITORS-1:0][31:0]  editor_count;
  logic [FIELD_EDITORS-1:0]        count_write;
  logic [7:0]                      credit_write;
  logic [7:0][7:0]                 credit;
  logic                            sequence_write;
  logic                            link_abort;
  logic                            template_go;
  logic                            template_write;
  logic [5:0]                      template_index;
  logic [255:0]                    template_wdata;
  logic [255:0]                    template_rdata;
  logic [8:0]                      window;
  logic                            replaying;
  logic                            idle;
  logic [11:0]                     next_sequence;
  logic [11:0]                     last_ack;
  logic [15:0]                     event_drops;

  tgen_engine_regs #(.FIELD_EDITORS(FIELD_EDITORS)) u_regs (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .cfg_valid       (cfg_valid_q),
    .cfg_write       (cfg_write_q),
    .cfg_addr        (cfg_addr_q),
    .cfg_wdata       (cfg_wdata_q),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .enable          (enable),
    .rate            (rate),
    .depth           (depth),
    .seed_write      (seed_write),
    .byte_mask       (byte_mask),
    .editor_stride   (editor_stride),
    .editor_mask     (editor_mask),
    .editor_position (editor_position),
    .count_write     (count_write),
    .credit_write    (credit_write),
    .sequence_write  (sequence_write),
    .link_abort        (link_abort),
    .template_go     (template_go),
    .template_write  (template_write),
    .template_index  (template_index),
    .template_wdata  (template_wdata),
    .template_rdata  (template_rdata),
    .window          (window),
    .replaying       (replaying),
    .idle            (idle),
    .next_sequence   (next_sequence),
    .last_ack        (last_ack),
    .event_drops     (event_drops),
    .credit          (credit),
    .editor_count    (editor_count)
  );

  // Stage control. The issue stages and O advance unless the port refused a flit in the cycle
  // before, and hold during a replay. They don't wait for tx_ready itself, because a PHY may
  // raise it only once it sees tx_valid. A template access takes the issue slot.
  logic       port_open;
  logic       advance;
  logic       issue_slot;
  logic [5:1] stage_valid;
  logic       new_valid;
  logic [2:0] in_flight;

  assign port_open = !refused_q;
  assign advance = port_open && !replaying;
  assign issue_slot = advance && !template_go;
  assign new_valid = advance && stage_valid[5];

  // A SEQ write empties the window except for the flits still in I1 to I5
  always_comb begin
    in_flight = 3'd0;
    for (int s = 1; s <= 5; s++) begin
      in_flight = in_flight + 3'(stage_valid[s]);
    end
  end

  // I0
  logic                     issue;
  logic [2:0]               issue_vc;
  logic [5:0]               issue_template;
  logic [FIELD_EDITORS-1:0] issue_editors;
  logic [1:0]               issue_mask;
  logic [8:0]               freed;
  logic                     slots_idle;
  logic                     overflow;

  tgen_engine_issue #(.FIELD_EDITORS(FIELD_EDITORS)) u_issue (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .script_push       (script_valid_q),
    .script_word       (script_word_q),
    .script_taken      (script_taken),
    .link_abort        (link_abort),
    .credit_valid      (credit_valid_q),
    .credit_vc         (credit_vc_q),
    .credit_count      (credit_count_q),
    .enable            (enable),
    .rate              (rate),
    .depth             (depth),
    .credit_write      (credit_write),
    .credit_wdata      (cfg_wdata_q[7:0]),
    .credit            (credit),
    .freed             (freed),
    .window_load       (sequence_write),
    .window_load_value ({6'd0, in_flight}),
    .window            (window),
    .issue_slot        (issue_slot),
    .replaying         (replaying),
    .issue             (issue),
    .issue_vc          (issue_vc),
    .issue_template    (issue_template),
    .issue_editors     (issue_editors),
    .issue_mask        (issue_mask),
    .slots_idle        (slots_idle),
    .stat_credit_stall (stat_credit_stall),
    .stat_shaper_stall (stat_shaper_stall),
    .overflow          (overflow)
  );

  // I1 to I5
  logic [2:0]   vc5;
  logic [255:0] flit5;

  tgen_engine_datapath #(.FIELD_EDITORS(FIELD_EDITORS)) u_datapath (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .template_go     (template_go),
    .template_write  (template_write),
    .template_index  (template_index),
    .template_wdata  (template_wdata),
    .template_rdata  (template_rdata),
    .issue           (issue),
    .issue_vc        (issue_vc),
    .issue_template  (issue_template),
    .issue_editors   (issue_editors),
    .issue_mask      (issue_mask),
    .editor_stride   (editor_stride),
    .editor_mask     (editor_mask),
    .editor_position (editor_position),
    .count_write     (count_write),
    .count_wdata     (cfg_wdata_q),
    .editor_count    (editor_count),
    .byte_mask       (byte_mask),
    .seed_write      (seed_write),
    .seed            (cfg_wdata_q[30:0]),
    .stage_valid     (stage_valid),
    .vc5             (vc5),
    .flit5           (flit5)
  );

  // ACK and NAK
  logic skid_full;
  logic replay_start;
  logic replay_cancel;
  logic ack_error;
  logic nak_error;

  tgen_engine_returns u_returns (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .ack_valid      (ack_valid_q),
    .ack            (ack_q),
    .nak_valid      (nak_valid_q),
    .nak            (nak_q),
    .written        (new_valid),
    .unpresented    (skid_full),
    .next_sequence  (next_sequence),
    .last_ack       (last_ack),
    .sequence_write (sequence_write),
    .sequence_wdata (cfg_wdata_q[11:0]),
    .freed          (freed),
    .replay_start   (replay_start),
    .replay_cancel  (replay_cancel),
    .ack_error      (ack_error),
    .nak_error      (nak_error),
    .stat_ack       (stat_ack),
    .stat_nak       (stat_nak)
  );

  // Replay store and read path
  logic         replay_stop;
  logic         replay_take;
  logic         rewind;
  logic         read_valid;
  logic [255:0] read_flit;
  logic [2:0]   read_vc;
  logic [11:0]  read_sequence;

  // A NAK of the number after the newest presented ends a replay in progress,
  // and so does a SEQ write, which leaves no entry outstanding. A NAK taken
  // with the write starts its replay and the write ends it in the same cycle.
  assign replay_stop = (replay_cancel && replaying) || (sequence_write && (replaying || replay_start));

  tgen_engine_replay u_replay (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .port_open      (port_open),
    .write          (new_valid),
    .write_sequence (next_sequence),
    .write_flit     (flit5),
    .write_vc       (vc5),
    .replay_start   (replay_start),
    .replay_stop    (replay_stop),
    .replay_first   (nak_q),
    .replay_take    (replay_take),
    .replaying      (replaying),
    .rewind         (rewind),
    .read_valid     (read_valid),
    .read_flit      (read_flit),
    .read_vc        (read_vc),
    .read_sequence  (read_sequence)
  );

  // O
  logic output_busy;

  tgen_engine_output u_output (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .tx_ready        (tx_ready),
    .ready_q         (ready_q),
    .new_valid       (new_valid),
    .new_flit        (flit5),
    .new_vc          (vc5),
    .new_sequence    (next_sequence),
    .replaying       (replaying),
    .rewind          (rewind),
    .replay_start    (replay_start),
    .replay_stop     (replay_stop),
    .read_valid      (read_valid),
    .read_flit       (read_flit),
    .read_vc         (read_vc),
    .read_sequence   (read_sequence),
    .replay_take     (replay_take),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .tx_vc           (tx_vc),
    .tx_seq          (tx_seq),
    .tx_replay       (tx_replay),
    .busy            (output_busy),
    .skid_full       (skid_full),
    .stat_new        (stat_new),
    .stat_replayed   (stat_replayed)
  );

  assign idle = slots_idle && (stage_valid == 5'd0) && !output_busy && !replaying;

  // Events
  tgen_engine_events u_events (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .ack_error        (ack_error),
    .ack              (ack_q),
    .nak_error        (nak_error),
    .replay_start     (replay_start),
    .nak              (nak_q),
    .overflow         (overflow),
    .credit_vc        (credit_vc_q),
    .credit_count     (credit_count_q),
    .drops            (event_drops),
    .stat_proto_error (stat_proto_error),
    .evt_valid        (evt_valid),
    .evt_code         (evt_code),
    .evt_data         (evt_data)
  );

endmodule
