// The read register's valid bit cleared by a take without a read advance
// (the branch at the end of the replay read register), bound into tgen_engine.
// Only a SEQ write that moved the end of a running replay without ending it
// could reach it.
module replay_take_check (
  input logic clk
);

  logic branch;

  assign branch = u_replay.rst_n && !(u_replay.replay_start || u_replay.replay_stop) && !u_replay.rewind
    && !u_replay.read_advance && u_replay.replay_take;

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
    if (cycle == 2'd3) begin
      assert (!branch);
    end
  end

endmodule

bind tgen_engine replay_take_check u_replay_take_check (.clk(core_clk));
