// Event counter built from 16-bit segments.
// Each segment keeps a registered flag that it holds all ones, so a segment
// above the lowest steps when every segment between it and the lowest is full
// and the lowest carries out, and no carry runs through more than 16 bits in a
// cycle. The lowest segment adds a step of up to STEP_WIDTH bits. The value is
// exact in every cycle.
module tgen_counter #(
  parameter int WIDTH = 64,
  parameter int STEP_WIDTH = 1,
  parameter bit SATURATE = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [STEP_WIDTH-1:0] increment,
  output logic [WIDTH-1:0]      value
);

  localparam int SEGMENT = 16;
  localparam int SEGMENTS = WIDTH / SEGMENT;

  // Saturation is tested on all ones, which a step of more than one can pass
  if (SATURATE && STEP_WIDTH > 1) begin : g_no_saturated_step
    $error("tgen_counter: SATURATE needs STEP_WIDTH 1");
  end

  logic [SEGMENTS-1:0] full;
  logic [SEGMENTS-1:0] step;
  logic                carry;
  logic [SEGMENT:0]    low_sum;

  assign low_sum = {1'b0, value[SEGMENT-1:0]} + (SEGMENT + 1)'(increment);

  always_comb begin
    step[0] = increment != '0 && !(SATURATE && full == '1);
    carry = STEP_WIDTH == 1 ? step[0] && full[0] : low_sum[SEGMENT];
    for (int segment = 1; segment < SEGMENTS; segment++) begin
      step[segment] = carry;
      carry = carry && full[segment];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      value <= '0;
      full <= '0;
    end else begin
      if (step[0]) begin
        value[SEGMENT-1:0] <= low_sum[SEGMENT-1:0];
        full[0] <= STEP_WIDTH == 1 ? value[SEGMENT-1:0] == {{(SEGMENT - 1){1'b1}}, 1'b0} : low_sum[SEGMENT-1:0] == '1;
      end
      for (int segment = 1; segment < SEGMENTS; segment++) begin
        if (step[segment]) begin
          value[SEGMENT * segment +: SEGMENT] <= value[SEGMENT * segment +: SEGMENT] + 1'b1;
          full[segment] <= value[SEGMENT * segment +: SEGMENT] == {{(SEGMENT - 1){1'b1}}, 1'b0};
        end
      end
    end
  end

endmodule
