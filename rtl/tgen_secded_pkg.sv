// Hsiao SEC-DED (39,32) code of the script store
package tgen_secded_pkg;

  // Check-bit column of each data bit, bit 31 first. Every column has weight 3, and each
  // check bit covers 13 or 14 data bits. Weight-3 columns {0,1,5}, {2,3,6}
  // and {4,5,6} are left out to balance the rows.
  localparam logic [32*7-1:0] COLUMNS = {
    7'b1101000, 7'b1011000, 7'b0111000, 7'b1100100,
    7'b1010100, 7'b0110100, 7'b0101100, 7'b0011100,
    7'b1100010, 7'b1010010, 7'b0110010, 7'b1001010,
    7'b0101010, 7'b0011010, 7'b1000110, 7'b0100110,
    7'b0010110, 7'b0001110, 7'b1100001, 7'b1010001,
    7'b0110001, 7'b1001001, 7'b0101001, 7'b0011001,
    7'b1000101, 7'b0100101, 7'b0010101, 7'b0001101,
    7'b1000011, 7'b0010011, 7'b0001011, 7'b0000111
  };

  function automatic logic [6:0] column(int data_bit);
    return COLUMNS[7 * data_bit +: 7];
  endfunction

endpackage
