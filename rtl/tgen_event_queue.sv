// Four-entry event queue, an event that finds it full is dropped
module tgen_event_queue #(
  parameter int WIDTH = 56
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] popped,
  output logic             dropped
);

  logic [3:0][WIDTH-1:0] entry;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [1:0]            popped_pointer;
  logic [2:0]            count;
  logic                  full;

  assign full = count == 3'd4;
  assign not_empty = count != 3'd0;

  // The entry popped at an edge is read in the cycle after it. Its slot can
  // be written again only at the end of that cycle, since a full queue takes
  // no push.
  assign popped = entry[popped_pointer];
  assign dropped = push && full;

  always_ff @(posedge clk) begin
    if (push && !full) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      popped_pointer <= '0;
      count <= '0;
    end else begin
      if (push && !full) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
        popped_pointer <= read_pointer;
      end
      count <= count + 3'(push && !full) - 3'(pop);
    end
  end

endmodule
