// Synchronizer: a chain of STAGES flops on clk. data_out is the last stage;
// data_ahead is the stage AHEAD edges before it, which shows a load on a
// clock of half the rate the value that data_out will have at its next edge.
module tgen_sync #(
  parameter int STAGES = 2,
  parameter int AHEAD = 0
) (
  input  logic clk,
  input  logic bypass,
  input  logic data_in,
  output logic data_out,
  output logic data_ahead
);

  // The tap ahead must itself be at least the second stage
  if (STAGES - AHEAD < 2 || AHEAD < 0) begin : gen_bad_tap
    $error("tgen_sync: the tap %0d stages ahead of %0d leaves less than two stages", AHEAD, STAGES);
  end

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], data_in};
  end

  assign data_out = stage[STAGES-1] || bypass;
  assign data_ahead = stage[STAGES-1-AHEAD] || bypass;

endmodule
