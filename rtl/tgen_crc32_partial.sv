// CRC-32 (0x04C11DB7, not reflected) contribution of one 32-bit word of flit words 0 to 6
module tgen_crc32_partial #(
  parameter int WORD = 0
) (
  input  logic [31:0] data,
  output logic [31:0] remainder
);

  // Bit j of word WORD stands for x^(32 * (7 - WORD) + j) after the shift by x^32
  function automatic logic [31:0] column(input int word, input logic [4:0] bit_index);
    logic [31:0] power;
    logic [31:0] result;
    result = '0;
    power = 32'd1;
    for (int e = 0; e < 32 * (7 - word) + 32; e++) begin
      if (e >= 32 * (7 - word)) begin
        result[e - 32 * (7 - word)] = power[bit_index];
      end
      power = {power[30:0], 1'b0} ^ (power[31] ? 32'h04C1_1DB7 : 32'h0);
    end
    return result;
  endfunction

  for (genvar b = 0; b < 32; b++) begin : g_bit
    localparam logic [31:0] TAPS = column(WORD, 5'(b));
    assign remainder[b] = ^(data & TAPS);
  end

endmodule
