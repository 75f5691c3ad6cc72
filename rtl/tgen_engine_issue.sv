// Stage I0: script prefetch, the eight VC slots, credits, token bucket, replay window and the
// round-robin issue decision. Everything here runs on the free clock, so credits, script words
// and window updates that arrive during a stall or a replay are kept. The decision in each cycle
// uses only registered bits (per-VC eligibility, token and window flags), and every next state
// that depends on the pick is prepared for both outcomes and selected by it.
module tgen_engine_issue #(
  parameter int FIELD_EDITORS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // script feed and abort
  input  logic                     script_push,
  input  logic [30:0]              script_word,
  output logic                     script_taken,
  input  logic                     link_abort,

  // credit return
  input  logic                     credit_valid,
  input  logic [2:0]               credit_vc,
  input  logic [7:0]               credit_count,

  // set-up
  input  logic                     enable,
  input  logic [16:0]              rate,
  input  logic [7:0]               depth,
  input  logic [7:0]               credit_write,
  input  logic [7:0]               credit_wdata,
  output logic [7:0][7:0]          credit,

  // window
  input  logic [8:0]               freed,
  input  logic                     window_load,
  input  logic [8:0]               window_load_value,
  output logic [8:0]               window,

  // issue into I1
  input  logic                     issue_slot,
  input  logic                     replaying,
  output logic                     issue,
  output logic [2:0]               issue_vc,
  output logic [5:0]               issue_template,
  output logic [FIELD_EDITORS-1:0] issue_editors,
  output logic [1:0]               issue_mask,

  // status, statistics and the credit overflow event
  output logic                     slots_idle,
  output logic                     stat_credit_stall,
  output logic                     stat_shaper_stall,
  output logic                     overflow
);

  // Prefetch FIFO
  logic [7:0][30:0] fifo;
  logic [2:0]       read_pointer;
  logic [2:0]       write_pointer;
  logic [3:0]       fifo_count;
  logic [30:0]      head;
  logic             head_burst;
  logic             head_wait;
  logic [2:0]       head_vc;
  logic [15:0]      wait_elapsed;
  logic             wait_done;
  logic [7:0]       dispatch;
  logic             pop;

  assign head = fifo[read_pointer];
  assign head_burst = (fifo_count != 4'd0) && !head[30] && !link_abort;
  assign head_wait = (fifo_count != 4'd0) && head[30] && !link_abort;
  assign head_vc = head[29:27];
  assign wait_done = head_wait && ((wait_elapsed == head[15:0]) || (head[15:0] == 16'd0));

  always_ff @(posedge clk) begin
    if (script_push) begin
      fifo[write_pointer] <= script_word;
    end
  end

  // Both outcomes of the late pop are prepared
  logic [2:0] read_following;
  logic [3:0] count_kept;
  logic [3:0] count_popped;

  assign read_following = read_pointer + 3'd1;
  assign count_kept = fifo_count + 4'(script_push);
  assign count_popped = count_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || link_abort) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      read_pointer <= pop ? read_following : read_pointer;
      write_pointer <= write_pointer + 3'(script_push);
      fifo_count <= pop ? count_popped : count_kept;
    end
  end

  // A wait word holds the head for its number of cycles, and 0 counts as 1
  always_ff @(posedge clk) begin
    if (!rst_n || link_abort || wait_done) begin
      wait_elapsed <= 16'd1;
    end else if (head_wait) begin
      wait_elapsed <= wait_elapsed + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      script_taken <= 1'b0;
    end else begin
      script_taken <= pop;
    end
  end

  // VC slots: the burst in progress and the next burst
  logic [7:0]                          active_valid;
  logic [7:0]                          active_last;
  logic [7:0][5:0]                     active_template;
  logic [7:0][FIELD_EDITORS-1:0]       active_editors;
  logic [7:0][1:0]                     active_mask;
  logic [7:0][11:0]                    active_remaining;
  logic [7:0]                          next_valid;
  logic [7:0]                          next_last;
  logic [7:0][5:0]                     next_template;
  logic [7:0][FIELD_EDITORS-1:0]       next_editors;
  logic [7:0][1:0]                     next_mask;
  logic [7:0][11:0]                    next_length;
  logic [7:0]                          eligible;

  // Token bucket and window flags
  logic [23:0] level;
  logic        token_ok;
  logic        window_ok;

  assign window_ok = !window[8];

  // Round-robin pick among the eligible VCs, starting one above the last pick
  logic       issue_ok;
  logic [7:0] above_last;
  logic [7:0] candidates;
  logic [7:0] upper;
  logic [7:0] pick_upper;
  logic [7:0] pick_any;
  logic [7:0] pick;

  function automatic logic [7:0] first_one(input logic [7:0] request);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      first_one[i] = request[i] && !seen;
      seen = seen || request[i];
    end
  endfunction

  // The pick runs on the registered eligibility alone, and the issue conditions gate it last
  assign issue_ok = enable && issue_slot && token_ok && window_ok;
  assign upper = eligible & above_last;
  assign pick_upper = first_one(upper);
  assign pick_any = first_one(eligible);
  assign candidates = (upper != 8'd0) ? pick_upper : pick_any;
  assign pick = issue_ok ? candidates : 8'd0;
  assign issue = issue_ok && (eligible != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= 8'd0;
    end else if (issue) begin
      for (int i = 0; i < 8; i++) begin
        above_last[i] <= (pick & ((8'd1 << i) - 8'd1)) != 8'd0;
      end
    end
  end

  // The part of the pop that waits for the pick is kept to one AND-OR after it
  logic [7:0] head_slot;
  logic [7:0] room_now;
  logic [7:0] room_late;

  assign head_slot = head_burst ? (8'd1 << head_vc) : 8'd0;
  assign room_now = ~next_valid | ~active_valid;
  assign room_late = pick & active_last;
  assign pop = wait_done || ((head_slot & room_now) != 8'd0) || ((head_slot & room_late) != 8'd0);

  always_comb begin
    issue_vc = 3'd0;
    issue_template = 6'd0;
    issue_editors = '0;
    issue_mask = 2'd0;
    for (int v = 0; v < 8; v++) begin
      if (pick[v]) begin
        issue_vc = issue_vc | 3'(v);
        issue_template = issue_template | active_template[v];
        issue_editors = issue_editors | active_editors[v];
        issue_mask = issue_mask | active_mask[v];
      end
    end
  end

  // Slot and credit updates, prepared for both outcomes of the pick
  logic [7:0]      finishing;
  logic [7:0]      promote;
  logic [7:0]      active_next;
  logic [7:0][8:0] keep_sum;
  logic [7:0][8:0] take_sum;
  logic [7:0]      credit_nonzero;
  logic [7:0]      overflow_vc;

  for (genvar v = 0; v < 8; v++) begin : g_next
    logic [7:0] returned;

    assign finishing[v] = pick[v] && active_last[v];
    assign promote[v] = next_valid[v] && (!active_valid[v] || finishing[v]);
    assign dispatch[v] = head_slot[v] && (room_now[v] || room_late[v]);
    assign active_next[v] = promote[v] || (active_valid[v] && !finishing[v]);

    assign returned = (credit_valid && credit_vc == 3'(v)) ? credit_count : 8'd0;
    assign keep_sum[v] = {1'b0, credit[v]} + {1'b0, returned};
    assign take_sum[v] = keep_sum[v] - 9'd1;

    always_comb begin
      if (credit_write[v]) begin
        credit_nonzero[v] = credit_wdata != 8'd0;
      end else if (pick[v]) begin
        credit_nonzero[v] = take_sum[v] != 9'd0;
      end else begin
        credit_nonzero[v] = keep_sum[v] != 9'd0;
      end
    end

    assign overflow_vc[v] = pick[v] ? take_sum[v][8] : keep_sum[v][8];
  end

  // A register write wins over a return in the same cycle
  assign overflow = (overflow_vc & ~credit_write) != 8'd0;

  for (genvar v = 0; v < 8; v++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[v] <= 8'd0;
      end else if (credit_write[v]) begin
        credit[v] <= credit_wdata;
      end else if (pick[v]) begin
        credit[v] <= take_sum[v][8] ? 8'hFF : take_sum[v][7:0];
      end else begin
        credit[v] <= keep_sum[v][8] ? 8'hFF : keep_sum[v][7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || link_abort) begin
        active_valid[v] <= 1'b0;
        next_valid[v] <= 1'b0;
        eligible[v] <= 1'b0;
      end else begin
        active_valid[v] <= active_next[v];
        next_valid[v] <= dispatch[v] || (next_valid[v] && !promote[v]);
        eligible[v] <= active_next[v] && credit_nonzero[v];
      end
    end

    always_ff @(posedge clk) begin
      if (promote[v]) begin
        active_template[v] <= next_template[v];
        active_editors[v] <= next_editors[v];
        active_mask[v] <= next_mask[v];
        active_remaining[v] <= next_length[v];
        active_last[v] <= next_last[v];
      end else if (pick[v]) begin
        active_remaining[v] <= active_remaining[v] - 12'd1;
        active_last[v] <= active_remaining[v] == 12'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (dispatch[v]) begin
        next_template[v] <= head[26:21];
        next_editors[v] <= head[15 +: FIELD_EDITORS];
        next_mask[v] <= head[14:13];
        next_length[v] <= head[11:0];
        next_last[v] <= head[11:0] == 12'd0;
      end
    end
  end

  // Token bucket in 1/65536 token units, both outcomes capped at the depth
  logic [23:0] depth_level;
  logic [24:0] keep_level;
  logic [24:0] take_level;

  assign depth_level = {(depth == 8'd0) ? 8'd1 : depth, 16'd0};
  assign keep_level = {1'b0, level} + {8'd0, rate};
  // rate - 1.0 as a 25-bit two's complement number
  assign take_level = {1'b0, level} + {{9{!rate[16]}}, rate[15:0]};

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      level <= depth_level;
      token_ok <= 1'b1;
    end else if (issue) begin
      level <= (take_level > {1'b0, depth_level}) ? depth_level : take_level[23:0];
      token_ok <= take_level[24:16] != 9'd0;
    end else begin
      level <= (keep_level > {1'b0, depth_level}) ? depth_level : keep_level[23:0];
      token_ok <= keep_level[24:16] != 9'd0;
    end
  end

  // Flits outstanding or in the pipeline
  logic [8:0] window_less;

  assign window_less = window - freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 9'd0;
    end else if (window_load) begin
      window <= window_load_value;
    end else begin
      window <= window_less + 9'(issue);
    end
  end

  // Status and stall statistics
  assign slots_idle = (active_valid == 8'd0) && (next_valid == 8'd0) && (fifo_count == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_credit_stall <= 1'b0;
      stat_shaper_stall <= 1'b0;
    end else begin
      stat_credit_stall <= enable && !replaying && (active_valid != 8'd0) && (eligible == 8'd0);
      stat_shaper_stall <= enable && !replaying && (eligible != 8'd0) && !token_ok;
    end
  end

endmodule
