// Two-flop synchronizer, with copies of its output stage that each pass
// only while their enable is high
module tgen_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              bypass,
  input  logic              data_in,
  output logic              data_out,
  input  logic [COPIES-1:0] copy_enable,
  output logic [COPIES-1:0] data_copy
);

  logic              stage_first;
  logic              stage_second;
  logic [COPIES-1:0] stage_copy_n;

  always_ff @(posedge clk) begin
    stage_first <= data_in;
    stage_second <= stage_first;
  end

  // A copy samples the first stage on the same edge as the second stage, so
  // it shows the output's value one edge early to a load that must act on
  // it at once. It is stored inverted, so that the flop drives that load
  // with no gate after it.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      stage_copy_n[copy] <= !(copy_enable[copy] && (stage_first || bypass));
    end
  end

  assign data_out = stage_second || bypass;
  assign data_copy = ~stage_copy_n;

endmodule
