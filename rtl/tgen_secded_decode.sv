// Syndrome decode and single-bit correction of a script word
module tgen_secded_decode
  import tgen_secded_pkg::*;
(
  input  logic [31:0] data,
  input  logic [6:0]  syndrome,
  output logic [31:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  logic [31:0] flip;
  logic        check_bit_error;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      flip[bit_index] = syndrome == column(bit_index);
    end
  end

  // A syndrome of weight one is a flipped check bit, and the data is good
  assign check_bit_error = syndrome != 0 && (syndrome & (syndrome - 7'd1)) == 0;

  assign corrected = data ^ flip;
  assign single_error = check_bit_error || flip != 0;

  // Even weights, and odd weights that match no column, cannot be corrected
  assign double_error = syndrome != 0 && !single_error;

endmodule
