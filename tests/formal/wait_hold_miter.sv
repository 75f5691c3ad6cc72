// Original and mutated prefetch stage side by side, on shared inputs.
// The script flow control of the sequencer is assumed here and proved in
// the top-level feed proof: a word is pushed only while the FIFO has room.
module wait_hold_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        script_push,
  input  logic [30:0] script_word,
  input  logic        link_abort,
  input  logic        credit_valid,
  input  logic [2:0]  credit_vc,
  input  logic [7:0]  credit_count,
  input  logic        enable,
  input  logic [16:0] rate,
  input  logic [7:0]  depth,
  input  logic [7:0]  credit_write,
  input  logic [7:0]  credit_wdata,
  input  logic [8:0]  freed,
  input  logic        window_load,
  input  logic [8:0]  window_load_value,
  input  logic        issue_slot,
  input  logic        replaying
);

  // The engine's setting
  localparam int EDITORS = 2;

  typedef struct packed {
    logic               script_taken;
    logic [7:0][7:0]    credit;
    logic [8:0]         window;
    logic               issue;
    logic [2:0]         issue_vc;
    logic [5:0]         issue_template;
    logic [EDITORS-1:0] issue_editors;
    logic [1:0]         issue_mask;
    logic               slots_idle;
    logic               stat_credit_stall;
    logic               stat_shaper_stall;
    logic               overflow;
  } outputs_t;

  outputs_t gold;
  outputs_t gate;

  tgen_engine_issue #(.FIELD_EDITORS(EDITORS)) u_gold (
    .*,
    .script_taken      (gold.script_taken),
    .credit            (gold.credit),
    .window            (gold.window),
    .issue             (gold.issue),
    .issue_vc          (gold.issue_vc),
    .issue_template    (gold.issue_template),
    .issue_editors     (gold.issue_editors),
    .issue_mask        (gold.issue_mask),
    .slots_idle        (gold.slots_idle),
    .stat_credit_stall (gold.stat_credit_stall),
    .stat_shaper_stall (gold.stat_shaper_stall),
    .overflow          (gold.overflow)
  );

  tgen_engine_issue #(.FIELD_EDITORS(EDITORS)) u_gate (
    .*,
    .script_taken      (gate.script_taken),
    .credit            (gate.credit),
    .window            (gate.window),
    .issue             (gate.issue),
    .issue_vc          (gate.issue_vc),
    .issue_template    (gate.issue_template),
    .issue_editors     (gate.issue_editors),
    .issue_mask        (gate.issue_mask),
    .slots_idle        (gate.slots_idle),
    .stat_credit_stall (gate.stat_credit_stall),
    .stat_shaper_stall (gate.stat_shaper_stall),
    .overflow          (gate.overflow)
  );

  // FIFO occupancy from the ports: words pushed, less the pops that
  // script_taken reports one cycle late
  logic [3:0] pushed;
  logic [3:0] occupancy;

  assign occupancy = pushed - 4'(gold.script_taken);

  always_ff @(posedge clk) begin
    if (!rst_n || link_abort) begin
      pushed <= 4'd0;
    end else begin
      pushed <= occupancy + 4'(script_push);
    end
  end

  // Every register of the two copies
  `define SAME(name) (u_gold.name == u_gate.name)
  logic same_state;

  assign same_state = `SAME(fifo) && `SAME(read_pointer) && `SAME(write_pointer) && `SAME(fifo_count)
    && `SAME(wait_elapsed) && `SAME(script_taken) && `SAME(above_last) && `SAME(credit)
    && `SAME(active_valid) && `SAME(next_valid) && `SAME(eligible) && `SAME(active_template)
    && `SAME(active_editors) && `SAME(active_mask) && `SAME(active_remaining) && `SAME(active_last)
    && `SAME(next_template) && `SAME(next_editors) && `SAME(next_mask) && `SAME(next_length)
    && `SAME(next_last) && `SAME(level) && `SAME(token_ok) && `SAME(window)
    && `SAME(stat_credit_stall) && `SAME(stat_shaper_stall);

  // Both copies start in one arbitrary state, and the first cycle resets them
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (same_state);
    end
    if (rst_n && !link_abort && script_push) begin
      assume (occupancy < 4'd8);
    end

    assert (gold == gate);

    // The rest makes the proof inductive, and a search for a port
    // difference leaves it out. The last assertion is why the mutant is
    // equivalent: the hold path of the wait counter is taken only while no
    // wait word is at the head, and the counter then holds 1.
`ifndef PORTS_ONLY
    assert (same_state);
    if (!first) begin
      assert (occupancy == u_gold.fifo_count);
      assert (u_gold.fifo_count <= 4'd8);
      assert (u_gold.write_pointer - u_gold.read_pointer == u_gold.fifo_count[2:0]);
      if (u_gold.fifo_count == 4'd0 || !u_gold.head[30]) begin
        assert (u_gold.wait_elapsed <= 16'd1);
      end
    end
`endif
  end

endmodule
