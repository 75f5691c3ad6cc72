// Output stage O: the TX output register and one skid entry behind it. New flits enter O from
// I5 on the registered tx_ready, so at most one can arrive while the output register holds,
// and the skid entry takes it. During a replay the output register takes nothing but the
// replay read register's words. At a replay start or stop a presented flit stays, nothing new
// is loaded, and a new flit waiting in the skid entry is dropped, since it is in the replayed range.
module tgen_engine_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tx_ready,
  input  logic         ready_q,

  // new flit from I5
  input  logic         new_valid,
  input  logic [255:0] new_flit,
  input  logic [2:0]   new_vc,
  input  logic [11:0]  new_sequence,

  // replay read register
  input  logic         replaying,
  input  logic         rewind,
  input  logic         replay_start,
  input  logic         replay_stop,
  input  logic         read_valid,
  input  logic [255:0] read_flit,
  input  logic [2:0]   read_vc,
  input  logic [11:0]  read_sequence,
  output logic         replay_take,

  output logic         tx_valid,
  output logic [255:0] tx_data,
  output logic [2:0]   tx_vc,
  output logic [11:0]  tx_seq,
  output logic         tx_replay,

  output logic         busy,
  output logic         skid_full,
  output logic         stat_new,
  output logic         stat_replayed
);

  logic drop;
  logic output_free;

  assign drop = replay_start || replay_stop;
  assign output_free = !tx_valid || tx_ready;

  // Skid entry for new flits, loaded whenever it is empty and valid only while the output
  // register holds
  logic [270:0] skid;
  logic         skid_valid;
  logic         skid_clk;
  logic         skid_enable;

  assign skid_enable = new_valid && !skid_valid;

  tgen_clock_gate u_gate_skid (.clk(clk), .enable(skid_enable), .test_enable(scan_en), .gated_clk(skid_clk));

  always_ff @(posedge skid_clk) begin
    skid <= {new_flit, new_vc, new_sequence};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !output_free && (skid_valid || new_valid);
    end
  end

  // Output register, with the hold on tx_ready from the pin
  logic         candidate_valid;
  logic [270:0] candidate;

  always_comb begin
    if (replaying) begin
      candidate_valid = read_valid && !rewind;
      candidate = {read_flit, read_vc, read_sequence};
    end else if (skid_valid) begin
      candidate_valid = 1'b1;
      candidate = skid;
    end else begin
      candidate_valid = new_valid;
      candidate = {new_flit, new_vc, new_sequence};
    end
  end

  assign replay_take = output_free && replaying && read_valid && !rewind && !drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else if (output_free) begin
      tx_valid <= candidate_valid && !drop;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      {tx_data, tx_vc, tx_seq} <= candidate;
      tx_replay <= replaying;
    end
  end

  // Flits taken, counted a cycle late from the registered ready
  logic presented_new;
  logic presented_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presented_new <= 1'b0;
      presented_replay <= 1'b0;
      stat_new <= 1'b0;
      stat_replayed <= 1'b0;
    end else begin
      presented_new <= tx_valid && !tx_replay;
      presented_replay <= tx_valid && tx_replay;
      stat_new <= presented_new && ready_q;
      stat_replayed <= presented_replay && ready_q;
    end
  end

  assign busy = tx_valid || skid_valid;
  assign skid_full = skid_valid;

endmodule
