// Event counter built from 16-bit segments.
// Each segment keeps a registered flag that it holds all ones, so a segment
// steps when every segment below it is full, and no carry runs through more
// than 16 bits in a cycle. The value is exact in every cycle.
module tgen_counter #(
  parameter int WIDTH = 64,
  parameter bit SATURATE = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             increment,
  output logic [WIDTH-1:0] value
);

  localparam int SEGMENT = 16;
  localparam int SEGMENTS = WIDTH / SEGMENT;

  logic [SEGMENTS-1:0] full;
  logic [SEGMENTS-1:0] step;
  logic                carry;

  always_comb begin
    carry = increment && !(SATURATE && full == '1);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      step[segment] = carry;
      carry = carry && full[segment];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      value <= '0;
      full <= '0;
    end else begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        if (step[segment]) begin
          value[SEGMENT * segment +: SEGMENT] <= value[SEGMENT * segment +: SEGMENT] + 1'b1;
          full[segment] <= value[SEGMENT * segment +: SEGMENT] == {{(SEGMENT - 1){1'b1}}, 1'b0};
        end
      end
    end
  end

endmodule
