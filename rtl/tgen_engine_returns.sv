// ACK and NAK handling against the numbered entries, and the sequence numbers. A flit is numbered
// as it enters O, but its number counts as sent only once the flit is presented on the port, so
// the window runs from LAST_ACK + 1 to the newest number presented. A number is tested
// against such a range by its distance from each end: both distances are below 2048 exactly
// when it lies inside, so each check is one 12-bit addition and a sign bit, with no subtraction
// followed by a comparison. The ACK is applied first, so a NAK in the same cycle must lie after it.
module tgen_engine_returns (
  input  logic        clk,
  input  logic        rst_n,

  // returns, already registered at the pins
  input  logic        ack_valid,
  input  logic [11:0] ack,
  input  logic        nak_valid,
  input  logic [11:0] nak,

  // a new flit is numbered and written as it enters O, and the skid entry may hold one that
  // is numbered but not presented
  input  logic        written,
  input  logic        unpresented,
  output logic [11:0] next_sequence,
  output logic [11:0] last_ack,

  input  logic        sequence_write,
  input  logic [11:0] sequence_wdata,

  // entries freed, one cycle late for I0
  output logic [8:0]  freed,

  // replay start, or the end of a running replay, in the cycle of the check
  output logic        replay_start,
  output logic        replay_cancel,

  // events and statistics
  output logic        ack_error,
  output logic        nak_error,
  output logic        stat_ack,
  output logic        stat_nak
);

  // End of the window, one above the newest number presented
  logic [11:0] window_end;

  assign window_end = next_sequence - 12'(unpresented);

  // ACK S is inside when LAST_ACK < S < window_end
  logic [11:0] ack_from_start;
  logic [11:0] ack_to_end;
  logic [11:0] ack_freed;
  logic        ack_inside;

  assign ack_from_start = ack + ~last_ack;
  assign ack_to_end = window_end + ~ack;
  assign ack_freed = ack - last_ack;
  assign ack_inside = ack_valid && !ack_from_start[11] && !ack_to_end[11];
  // An ACK of LAST_ACK is a duplicate
  assign ack_error = ack_valid && !ack_inside && (ack != last_ack);

  // NAK N is accepted when LAST_ACK < N <= window_end, and after an accepted ACK
  logic [11:0] nak_from_start;
  logic [11:0] nak_to_end;
  logic [11:0] nak_after_ack;
  logic        nak_accepted;

  assign nak_from_start = nak + ~last_ack;
  assign nak_to_end = window_end - nak;
  assign nak_after_ack = nak + ~ack;
  assign nak_accepted = nak_valid && !nak_from_start[11] && !nak_to_end[11] && (!ack_inside || !nak_after_ack[11]);
  assign nak_error = nak_valid && !nak_accepted;
  // A NAK of the number after the newest presented replays nothing, and ends a replay in progress
  assign replay_start = nak_accepted && (nak != window_end);
  assign replay_cancel = nak_accepted && (nak == window_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_sequence <= 12'd0;
      last_ack <= 12'hFFF;
      freed <= 9'd0;
    end else if (sequence_write) begin
      next_sequence <= sequence_wdata;
      last_ack <= sequence_wdata - 12'd1;
      freed <= 9'd0;
    end else begin
      next_sequence <= next_sequence + 12'(written);
      if (nak_accepted) begin
        last_ack <= nak - 12'd1;
        freed <= nak_from_start[8:0];
      end else if (ack_inside) begin
        last_ack <= ack;
        freed <= ack_freed[8:0];
      end else begin
        freed <= 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_ack <= 1'b0;
      stat_nak <= 1'b0;
    end else begin
      stat_ack <= ack_valid;
      stat_nak <= nak_valid;
    end
  end

endmodule
