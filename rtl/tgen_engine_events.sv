// Engine event queue and protocol-error counts. Up to three events a cycle (an ACK outside the
// window, a NAK outside the window or a replay start, and a credit overflow) are registered and
// then appended in that order to a four-entry queue that sends one event a cycle to the top.
// Events that find the queue full are counted in a saturating drop count. The protocol errors of
// a cycle leave as a count of zero to three, so the statistics see every one however long a
// flood lasts.
module tgen_engine_events (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ack_error,
  input  logic [11:0] ack,
  input  logic        nak_error,
  input  logic        replay_start,
  input  logic [11:0] nak,
  input  logic        overflow,
  input  logic [2:0]  credit_vc,
  input  logic [7:0]  credit_count,

  output logic [15:0] drops,
  output logic [1:0]  stat_proto_error,
  output logic        evt_valid,
  output logic [3:0]  evt_code,
  output logic [43:0] evt_data
);

  // Candidates of one cycle, in queue order, each a code and 16 bits of data
  logic [2:0]       raised;
  logic [2:0][18:0] raised_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raised <= 3'd0;
    end else begin
      raised <= {overflow, nak_error || replay_start, ack_error};
    end
    raised_entry[0] <= {3'd1, 4'd0, ack};
    raised_entry[1] <= {nak_error ? 3'd2 : 3'd4, 4'd0, nak};
    raised_entry[2] <= {3'd3, credit_count, 5'd0, credit_vc};
  end

  // Queue, entry 0 at the head. Each candidate's place is counted from the entries kept.
  logic [3:0][18:0] queue;
  logic [3:0][18:0] queue_next;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [2:0]       kept;
  logic [2:0][2:0]  place;
  logic [1:0]       dropped;
  logic [2:0]       target;

  assign kept = count - 3'(count != 3'd0);
  assign place[0] = kept;
  assign place[1] = kept + 3'(raised[0]);
  assign place[2] = kept + 3'(raised[0]) + 3'(raised[1]);

  always_comb begin
    queue_next = queue;
    if (count != 3'd0) begin
      queue_next[2:0] = queue[3:1];
    end
    dropped = 2'd0;
    count_next = kept;
    for (int k = 0; k < 3; k++) begin
      target = place[k];
      if (raised[k]) begin
        if (target[2]) begin
          dropped = dropped + 2'd1;
        end else begin
          queue_next[target[1:0]] = raised_entry[k];
          count_next = target + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      count <= 3'd0;
    end else begin
      queue <= queue_next;
      count <= count_next;
    end
  end

  logic [16:0] drops_sum;

  assign drops_sum = {1'b0, drops} + 17'(dropped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops <= 16'd0;
    end else begin
      drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_code <= 4'd0;
      evt_data <= 44'd0;
    end else begin
      evt_valid <= count != 3'd0;
      evt_code <= {1'b0, queue[0][18:16]};
      evt_data <= {28'd0, queue[0][15:0]};
    end
  end

  // Protocol errors: ACKs and NAKs outside the window, and credit overflows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_proto_error <= 2'd0;
    end else begin
      stat_proto_error <= 2'(raised[0]) + 2'(raised[1] && raised_entry[1][18:16] == 3'd2) + 2'(raised[2]);
    end
  end

endmodule
