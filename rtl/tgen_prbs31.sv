// PRBS31 bits p(OFFSET) to p(OFFSET + WIDTH - 1) of the stream that starts with window = p(0) to p(30)
module tgen_prbs31 #(
  parameter int OFFSET = 31,
  parameter int WIDTH  = 224
) (
  input  logic [30:0]      window,
  output logic [WIDTH-1:0] bits
);

  // Window bits that p(n) depends on, from p(n) = p(n-31) ^ p(n-28)
  function automatic logic [30:0] tap_mask(input int n);
    logic [30:0][30:0] history;
    for (int i = 0; i < 31; i++) begin
      history[i] = 31'(1) << i;
    end
    // Slot i mod 31 holds p(i-31) until p(i) replaces it
    for (int i = 31; i <= n; i++) begin
      history[i % 31] = history[i % 31] ^ history[(i + 3) % 31];
    end
    return history[n % 31];
  endfunction

  for (genvar k = 0; k < WIDTH; k++) begin : g_bit
    localparam logic [30:0] TAPS = tap_mask(OFFSET + k);
    assign bits[k] = ^(window & TAPS);
  end

endmodule
