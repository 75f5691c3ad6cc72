// Original and mutated script sequencer side by side, on shared inputs
module epoch_reset_miter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [13:2] access_address,
  input  logic [31:0] access_wdata,
  input  logic        access_strobe_any,
  input  logic        access_strobe_all,
  input  logic [3:0]  script_taken,
  input  logic        abort_done
);

  typedef struct packed {
    logic             access_done;
    logic             access_error;
    logic [31:0]      access_rdata;
    logic [3:0]       script_valid;
    logic [3:0][31:0] script_word;
    logic             abort_request;
    logic [1:0]       abort_link;
    logic             event_valid;
    logic [3:0]       event_code;
    logic [13:0]      event_data;
  } outputs_t;

  outputs_t gold;
  outputs_t gate;

  tgen_sequencer u_gold (
    .*,
    .access_done   (gold.access_done),
    .access_error  (gold.access_error),
    .access_rdata  (gold.access_rdata),
    .script_valid  (gold.script_valid),
    .script_word   (gold.script_word),
    .abort_request (gold.abort_request),
    .abort_link    (gold.abort_link),
    .event_valid   (gold.event_valid),
    .event_code    (gold.event_code),
    .event_data    (gold.event_data)
  );

  tgen_sequencer u_gate (
    .*,
    .access_done   (gate.access_done),
    .access_error  (gate.access_error),
    .access_rdata  (gate.access_rdata),
    .script_valid  (gate.script_valid),
    .script_word   (gate.script_word),
    .abort_request (gate.abort_request),
    .abort_link    (gate.abort_link),
    .event_valid   (gate.event_valid),
    .event_code    (gate.event_code),
    .event_data    (gate.event_data)
  );

  // Every register of the two copies but the epochs and the read tags
  `define SAME(name) (u_gold.name == u_gate.name)
  logic same_state;

  assign same_state = `SAME(request_valid) && `SAME(request_write) && `SAME(request_address)
    && `SAME(request_wdata) && `SAME(request_strobe_any) && `SAME(request_strobe_all)
    && `SAME(start_address) && `SAME(end_address) && `SAME(loops) && `SAME(host_write)
    && `SAME(host_address) && `SAME(host_word) && `SAME(inject) && `SAME(access_state)
    && `SAME(access_done) && `SAME(access_error) && `SAME(access_rdata) && `SAME(host_pending)
    && `SAME(abort_request) && `SAME(abort_link) && `SAME(u_fetch_arbiter.above_last)
    && `SAME(store_enable) && `SAME(store_write) && `SAME(store_address) && `SAME(raw_word)
    && `SAME(syndrome) && `SAME(syndrome_data) && `SAME(decoded_word) && `SAME(decoded_single)
    && `SAME(decoded_double) && `SAME(script_valid) && `SAME(script_word) && `SAME(taken)
    && `SAME(running) && `SAME(fetch_address) && `SAME(endless) && `SAME(last_pass)
    && `SAME(passes_left) && `SAME(credit) && `SAME(u_corrected_count.value)
    && `SAME(u_corrected_count.full) && `SAME(double_stopped) && `SAME(error_address)
    && `SAME(event_valid) && `SAME(event_code) && `SAME(event_data);

  // How far each link's epoch in the mutant runs ahead of the original's
  logic [3:0][2:0] offset;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      offset[index] = u_gate.epoch[index] - u_gold.epoch[index];
    end
  end

  // A read tag is the same in both copies but for its epoch. A script word
  // of a link carries that link's offset, and any other tag has the same
  // epoch in both.
  `define SAME_TAG(name) (`SAME(name.valid) && `SAME(name.host) && `SAME(name.write) \
    && `SAME(name.link) && `SAME(name.at_end) && `SAME(name.address) \
    && u_gate.name.epoch - u_gold.name.epoch \
      == (u_gold.name.valid && !u_gold.name.host ? offset[u_gold.name.link] : 3'd0))
  logic same_tags;

  assign same_tags = `SAME_TAG(issue_tag) && `SAME_TAG(macro_tag) && `SAME_TAG(raw_tag)
    && `SAME_TAG(syndrome_tag) && `SAME_TAG(decoded_tag);

  // Both copies start in one arbitrary state, each with its own epochs and
  // tags, and the first cycle is a core reset. Up to its first reset the
  // mutant runs as the original does from the same state, so the miter
  // begins at that reset.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!reset_n);
      assume (same_state);
    end

    // The store is a black box with a free output, read alike by both
    // copies. Their store pins are equal registers, so two stores holding
    // the same words would return the same word.
    assume (u_gold.store_read_data == u_gate.store_read_data);

    assert (gold == gate);

    // Not vacuous: the mutant runs a script word at an offset
    if (!first) begin
      cover (u_gate.forward && offset[u_gate.link] != 3'd0);
    end

    // The rest makes the proof inductive, and a search for a port
    // difference leaves it out. The tags are why the mutant is equivalent:
    // a word runs when its epoch equals its link's, and both sides of that
    // comparison carry the same offset.
`ifndef PORTS_ONLY
    if (!first) begin
      assert (same_state);
      assert (same_tags);
    end
`endif
  end

endmodule
