// The read register's valid bit cleared by a take without a read advance
// (the branch at the end of the replay read register), bound into tgen_engine.
// It is reached only when a SEQ write moves the end of a running replay.
module replay_take_check (
  input logic clk
);

  logic branch;
  logic sequence_in_replay;

  assign branch = u_replay.rst_n && !(u_replay.replay_start || u_replay.replay_stop) && !u_replay.rewind
    && !u_replay.read_advance && u_replay.replay_take;
  assign sequence_in_replay = tgen_engine.sequence_write && tgen_engine.replaying;

  // Reset at the pin for the first cycles
  logic [1:0] cycle = 2'd0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  always_comb begin
    assume (!tgen_engine.scan_en);
    if (cycle != 2'd3) begin
      assume (!tgen_engine.core_rst_n);
    end
`ifdef NO_SEQUENCE_IN_REPLAY
    assume (!sequence_in_replay);
`endif
    if (cycle == 2'd3) begin
      assert (!branch);
    end
  end

endmodule

bind tgen_engine replay_take_check u_replay_take_check (.clk(core_clk));
