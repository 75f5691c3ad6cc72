// Round-robin arbiter, the first request above the last grant wins
module tgen_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  assign masked = request & above_last;
  assign candidates = masked != 0 ? masked : request;

  // lowest set bit
  assign grant = candidates & (~candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above_last <= '1;
    end else if (advance && grant != 0) begin
      above_last <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
