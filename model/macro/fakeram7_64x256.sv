// Behavioural model of fakeram7_64x256 with the release's read rules
//
// A read returns the addressed word on the edge after the read and holds it
// only until the next edge. Any edge without a read (idle or write) inverts
// the output, so logic that uses stale read data fails in simulation. A write
// replaces the word; the kit's view ORs it into the old one.
module fakeram7_64x256 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [5:0]  addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] storage [0:63];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      storage[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= storage[addr_in];
    end else begin
      rd_out <= ~rd_out;
    end
  end

endmodule
