// Two-flop synchronizer, with a copy of its output stage
module tgen_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out,
  output logic data_copy
);

  logic stage_first;
  logic stage_second;
  logic stage_copy_n;

  // The copy samples the same first stage, so it holds the output's value on
  // every edge, and serves a small load that must see the value at once. It
  // stores the inverse, because synthesis merges two flops with one input.
  always_ff @(posedge clk) begin
    stage_first <= data_in;
    stage_second <= stage_first;
    stage_copy_n <= !stage_first;
  end

  assign data_out = stage_second;
  assign data_copy = !stage_copy_n;

endmodule
