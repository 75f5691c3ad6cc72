// Script flow control between the sequencer and the engines' prefetch FIFOs,
// bound into tgen_top. The sequencer may push a word only while the FIFO has
// room, which the wait-counter proof assumes.

// The environment: the pins that the sign-off holds, and the reset width of
// the interface specification (8 cycles at the pin), of which the proof needs
// only that the synchronized reset is never a single-cycle pulse
module feed_environment (
  input logic core_clk,
  input logic core_reset_n,
  input logic test_mode
);

  logic [1:0] cycle = 2'd0;
  logic       reset_before;
  logic       reset_before_that;

  always_ff @(posedge core_clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
    reset_before <= core_reset_n;
    reset_before_that <= reset_before;
  end

  always_comb begin
    assume (!test_mode);
    if (cycle != 2'd3) begin
      assume (!core_reset_n);
    end
`ifndef SHORT_RESET
    if (cycle == 2'd3 && reset_before_that && !reset_before) begin
      assume (!core_reset_n);
    end
`endif
  end

endmodule

// One register access at a time, across the units and the engines' cfg ports
module feed_access (
  input logic core_clk,
  input logic live
);

  logic sequencer_busy;
  logic statistics_busy;
  logic event_log_busy;
  logic engine_busy;
  logic [3:0] busy;
  logic [4:0] cfg_tokens;

  assign sequencer_busy = tgen_top.sequencer_start || u_sequencer.request_valid
    || u_sequencer.access_state != 2'd0 || tgen_top.sequencer_done;
  assign statistics_busy = tgen_top.statistics_start || u_statistics.select_valid
    || u_statistics.link_valid || tgen_top.statistics_done;
  assign event_log_busy = tgen_top.event_log_start || u_event_log.request_valid || u_event_log.read_pending
    || u_event_log.read_waiting || tgen_top.event_log_done;
  assign engine_busy = tgen_top.engine_start || u_cfg_access.request_valid || u_cfg_access.waiting_access
    || tgen_top.engine_done;
  assign busy = 4'(sequencer_busy) + 4'(statistics_busy) + 4'(event_log_busy) + 4'(engine_busy)
    + 4'(u_regfile.local_done);

  // A transfer on the cfg ports, an access or an abort, from its request to its answer
  assign cfg_tokens = 5'($countones(tgen_top.cfg_valid)) + 5'($countones(tgen_top.cfg_rvalid))
    + 5'($countones(u_cfg_access.returned)) + 5'(u_cfg_access.answer_valid)
    + 5'(u_engine_0.cfg_valid_q) + 5'(u_engine_1.cfg_valid_q) + 5'(u_engine_2.cfg_valid_q) + 5'(u_engine_3.cfg_valid_q)
    + 5'(u_engine_0.template_go) + 5'(u_engine_1.template_go) + 5'(u_engine_2.template_go) + 5'(u_engine_3.template_go)
    + 5'(u_engine_0.u_regs.template_capture) + 5'(u_engine_1.u_regs.template_capture)
    + 5'(u_engine_2.u_regs.template_capture) + 5'(u_engine_3.u_regs.template_capture);

  // Helpers of the induction, which a search for the property alone leaves out
  always_comb begin
`ifndef SHORT_RESET
    if (live) begin
      assert (u_engine_0.reset_n == u_engine_1.reset_n && u_engine_2.reset_n == u_engine_1.reset_n
        && u_engine_3.reset_n == u_engine_1.reset_n);
      assert (busy <= 4'd1);
      if (busy != 4'd0) begin
        assert (u_regfile.state == 2'd2);
      end
      assert (cfg_tokens <= 5'd1);
      if (cfg_tokens != 5'd0) begin
        assert (u_cfg_access.waiting_access || u_cfg_access.waiting_abort || tgen_top.abort_request
          || tgen_top.engine_done || tgen_top.abort_done);
      end
      if (tgen_top.abort_request || u_cfg_access.waiting_abort || tgen_top.abort_done) begin
        assert (u_sequencer.access_state == 2'd3);
      end
      if (u_cfg_access.waiting_access) begin
        assert (!u_cfg_access.waiting_abort && !tgen_top.abort_request);
      end
      for (int k = 0; k < 4; k++) begin
        if (tgen_top.cfg_valid[k]) begin
          assert ((tgen_top.cfg_write[k] && tgen_top.cfg_addr[k] == 10'h3FF)
            == (u_cfg_access.waiting_abort && tgen_top.abort_link == 2'(k)));
        end
      end
    end
`endif
  end

endmodule

// Credit of link LINK: the sequencer's count plus the words between it and
// the FIFO, in the FIFO, and on their way back as script_taken, is 8
module feed_check #(
  parameter int LINK = 0
) (
  input logic       core_clk,
  input logic       started,
  input logic       live,
  input logic       script_valid_q,
  input logic       script_taken,
  input logic       cfg_valid_q,
  input logic       cfg_write_q,
  input logic [9:0] cfg_addr_q,
  input logic       issue_reset_n,
  input logic       link_abort,
  input logic       script_push,
  input logic [3:0] fifo_count
);

  function automatic logic [5:0] ours(input logic valid, input logic host, input logic [1:0] link);
    return 6'(valid && !host && link == 2'(LINK));
  endfunction

  logic [5:0] tags;
  logic [5:0] words;
  logic       aborting;
  logic       abort_ahead;
  logic       abort_behind;

  assign tags = ours(u_sequencer.issue_tag.valid, u_sequencer.issue_tag.host, u_sequencer.issue_tag.link)
    + ours(u_sequencer.macro_tag.valid, u_sequencer.macro_tag.host, u_sequencer.macro_tag.link)
    + ours(u_sequencer.raw_tag.valid, u_sequencer.raw_tag.host, u_sequencer.raw_tag.link)
    + ours(u_sequencer.syndrome_tag.valid, u_sequencer.syndrome_tag.host, u_sequencer.syndrome_tag.link)
    + ours(u_sequencer.decoded_tag.valid, u_sequencer.decoded_tag.host, u_sequencer.decoded_tag.link);
  assign words = 6'(u_sequencer.credit[LINK]) + tags + 6'(tgen_top.script_valid[LINK]) + 6'(script_valid_q)
    + 6'(fifo_count) + 6'(script_taken) + 6'(u_sequencer.taken[LINK]);

  // The abort of this link, before and after it reaches the engine
  assign aborting = u_sequencer.access_state == 2'd3 && tgen_top.abort_link == 2'(LINK);
  assign abort_ahead = tgen_top.abort_request || tgen_top.cfg_valid[LINK] || cfg_valid_q;
  assign abort_behind = tgen_top.cfg_rvalid[LINK] || u_cfg_access.returned[LINK] || u_cfg_access.answer_valid
    || tgen_top.abort_done;

  always_comb begin
    if (live) begin
`ifndef SHORT_RESET
      if (cfg_valid_q) begin
        assert ((cfg_write_q && cfg_addr_q == 10'h3FF) == (u_cfg_access.waiting_abort && tgen_top.abort_link == 2'(LINK)));
      end
      if (u_sequencer.access_state >= 2'd2 && tgen_top.abort_link == 2'(LINK)) begin
        assert (!u_sequencer.running[LINK]);
      end
      if (aborting) begin
        assert (tags == 6'd0 && !tgen_top.script_valid[LINK]);
        assert (abort_ahead || abort_behind);
      end
      if (aborting && abort_behind) begin
        assert (fifo_count == 4'd0 && !script_valid_q && !script_taken);
        assert (words <= 6'd8);
      end else begin
        assert (words == 6'd8);
      end
`endif

      // Not vacuous: the FIFO fills, and an abort empties a full one
      cover (script_push && fifo_count == 4'd7);
      cover (link_abort && fifo_count == 4'd8);
      cover (aborting && tgen_top.abort_done);
    end

    // The property itself, also in the cycle in which the top enters a
    // reset and the engine, one register later, does not yet
    if (started && issue_reset_n && !link_abort && script_push) begin
      assert (fifo_count < 4'd8);
    end
  end

endmodule

module feed_live (
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic engine_reset_n,
  output logic started,
  output logic live
);

  // Checked from the first core reset on, and the tracking registers outside resets
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!engine_reset_n && !core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign started = reset_seen;
  assign live = reset_seen && core_reset_n;

endmodule

bind tgen_top feed_environment u_feed_environment (.core_clk, .core_reset_n, .test_mode);
bind tgen_top feed_live u_feed_live (.core_clk, .core_reset_n, .engine_reset_n(u_engine_0.reset_n), .started(), .live());
bind tgen_top feed_access u_feed_access (.core_clk, .live(u_feed_live.live));

`define FEED_CHECK(L) \
  bind tgen_top feed_check #(.LINK(L)) u_feed_check_``L ( \
    .core_clk, .started(u_feed_live.started), .live(u_feed_live.live), \
    .script_valid_q(u_engine_``L.script_valid_q), \
    .script_taken(u_engine_``L.script_taken), .cfg_valid_q(u_engine_``L.cfg_valid_q), \
    .cfg_write_q(u_engine_``L.cfg_write_q), .cfg_addr_q(u_engine_``L.cfg_addr_q), \
    .issue_reset_n(u_engine_``L.u_issue.rst_n), .link_abort(u_engine_``L.u_issue.link_abort), \
    .script_push(u_engine_``L.u_issue.script_push), .fifo_count(u_engine_``L.u_issue.fifo_count));

// The search without the reset width looks at engine 1 alone
`FEED_CHECK(1)
`ifndef SHORT_RESET
`FEED_CHECK(0)
`FEED_CHECK(2)
`FEED_CHECK(3)
`endif
