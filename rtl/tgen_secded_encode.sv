// Check bits of a 32-bit script word
module tgen_secded_encode
  import tgen_secded_pkg::*;
(
  input  logic [31:0] data,
  output logic [6:0]  check
);

  always_comb begin
    check = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (data[bit_index]) begin
        check = check ^ column(bit_index);
      end
    end
  end

endmodule
