// Brunig-TGEN self-checking top-level testbench
`timescale 1ns/1ps

module tgen_tb;

  import tgen_reference_pkg::*;

  // Clocks and the bench's phases within each core cycle
  real period_ns;
  logic core_clk;
  logic axi_clk;
  logic scenario_strobe;
  logic drive_strobe;
  logic sample_strobe;
  int unsigned edge_count;

  logic core_rst_n;
  logic axi_rst_n;

  // AXI4-Lite
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // Links
  logic         tx_valid [LINKS];
  logic         tx_ready [LINKS];
  logic [255:0] tx_data [LINKS];
  logic [2:0]   tx_vc [LINKS];
  logic [11:0]  tx_seq [LINKS];
  logic         tx_replay [LINKS];
  logic         rx_credit_valid [LINKS];
  logic [31:0]  rx_credit [LINKS];
  logic         rx_ack_valid [LINKS];
  logic [31:0]  rx_ack [LINKS];
  logic         rx_nak_valid [LINKS];
  logic [31:0]  rx_nak [LINKS];

  logic       scan_en;
  logic       test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  tgen_top dut (
    .core_clk         (core_clk),
    .axi_clk          (axi_clk),
    .core_rst_n       (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .tx0_valid        (tx_valid[0]),
    .tx0_ready        (tx_ready[0]),
    .tx0_data         (tx_data[0]),
    .tx0_vc           (tx_vc[0]),
    .tx0_seq          (tx_seq[0]),
    .tx0_replay       (tx_replay[0]),
    .rx0_credit_valid (rx_credit_valid[0]),
    .rx0_credit       (rx_credit[0]),
    .rx0_ack_valid    (rx_ack_valid[0]),
    .rx0_ack          (rx_ack[0]),
    .rx0_nak_valid    (rx_nak_valid[0]),
    .rx0_nak          (rx_nak[0]),
    .tx1_valid        (tx_valid[1]),
    .tx1_ready        (tx_ready[1]),
    .tx1_data         (tx_data[1]),
    .tx1_vc           (tx_vc[1]),
    .tx1_seq          (tx_seq[1]),
    .tx1_replay       (tx_replay[1]),
    .rx1_credit_valid (rx_credit_valid[1]),
    .rx1_credit       (rx_credit[1]),
    .rx1_ack_valid    (rx_ack_valid[1]),
    .rx1_ack          (rx_ack[1]),
    .rx1_nak_valid    (rx_nak_valid[1]),
    .rx1_nak          (rx_nak[1]),
    .tx2_valid        (tx_valid[2]),
    .tx2_ready        (tx_ready[2]),
    .tx2_data         (tx_data[2]),
    .tx2_vc           (tx_vc[2]),
    .tx2_seq          (tx_seq[2]),
    .tx2_replay       (tx_replay[2]),
    .rx2_credit_valid (rx_credit_valid[2]),
    .rx2_credit       (rx_credit[2]),
    .rx2_ack_valid    (rx_ack_valid[2]),
    .rx2_ack          (rx_ack[2]),
    .rx2_nak_valid    (rx_nak_valid[2]),
    .rx2_nak          (rx_nak[2]),
    .tx3_valid        (tx_valid[3]),
    .tx3_ready        (tx_ready[3]),
    .tx3_data         (tx_data[3]),
    .tx3_vc           (tx_vc[3]),
    .tx3_seq          (tx_seq[3]),
    .tx3_replay       (tx_replay[3]),
    .rx3_credit_valid (rx_credit_valid[3]),
    .rx3_credit       (rx_credit[3]),
    .rx3_ack_valid    (rx_ack_valid[3]),
    .rx3_ack          (rx_ack[3]),
    .rx3_nak_valid    (rx_nak_valid[3]),
    .rx3_nak          (rx_nak[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  tgen_tb_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .drive_strobe  (drive_strobe),
    .sample_strobe (sample_strobe),
    .edge_count    (edge_count),
    .awvalid       (s_axi_awvalid),
    .awready       (s_axi_awready),
    .awaddr        (s_axi_awaddr),
    .wvalid        (s_axi_wvalid),
    .wready        (s_axi_wready),
    .wdata         (s_axi_wdata),
    .wstrb         (s_axi_wstrb),
    .bvalid        (s_axi_bvalid),
    .bready        (s_axi_bready),
    .bresp         (s_axi_bresp),
    .arvalid       (s_axi_arvalid),
    .arready       (s_axi_arready),
    .araddr        (s_axi_araddr),
    .rvalid        (s_axi_rvalid),
    .rready        (s_axi_rready),
    .rdata         (s_axi_rdata),
    .rresp         (s_axi_rresp)
  );

  // Clock generation. The AXI clock rises on every second core edge, and the
  // bench drives at 0.1 and 0.3 of a cycle and samples at 0.75, so nothing
  // it does races an edge, in RTL or in a zero-delay netlist.
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 0;
    axi_clk = 0;
    scenario_strobe = 0;
    drive_strobe = 0;
    sample_strobe = 0;
    edge_count = 0;
    #(period_ns);
    forever begin
      core_clk = 1;
      axi_clk = !axi_clk;
      edge_count = edge_count + 1;
      edge_now = edge_count;
      #(period_ns * 0.1);
      scenario_strobe = 1;
      #(period_ns * 0.2);
      drive_strobe = 1;
      #(period_ns * 0.2);
      core_clk = 0;
      scenario_strobe = 0;
      drive_strobe = 0;
      #(period_ns * 0.25);
      sample_strobe = 1;
      #(period_ns * 0.25);
      sample_strobe = 0;
    end
  end

  // Link partner knobs
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_DIPS = 4;
  localparam int READY_DROPS = 5;
  // Raised only after the flit has been presented for follow_lag cycles
  localparam int READY_FOLLOW = 6;

  // What a queued ACK or NAK carries, resolved when it is sent
  localparam int K_LITERAL = 0;
  localparam int K_BACK = 1;
  localparam int K_OLDEST = 2;
  localparam int K_TARGET = 3;
  localparam int K_NEWEST = 4;
  localparam int K_DUPLICATE = 5;
  localparam int K_OUTSIDE = 6;
  localparam int K_NEXT = 7;

  typedef struct {
    longint due;
    int kind;
    int value;
  } request_t;

  typedef struct {
    longint due;
    int vc;
  } pending_credit_t;

  typedef struct {
    longint when;
    bit [11:0] seq;
    bit replay;
    int vc;
    bit [255:0] data;
  } take_t;

  // Where a trigger's sequence number is counted from
  localparam int FROM_ZERO = 0;
  localparam int FROM_COVER = 1;
  localparam int FROM_TARGET = 2;

  typedef struct {
    bit active;
    bit on_replay;
    int relative;
    int offset;
    int delay;
    int kind;
    int value;
  } trigger_t;

  // Queues of each link. Verilator 5.046 loses pushes to arrays of queues
  // indexed in a task, so every queue sits in an object of its own.
  class LinkQueues;
    bit ready [$];
    request_t acks [$];
    request_t naks [$];
    request_t credits [$];
    pending_credit_t pending [$];
    take_t takes [$];   // new flits only
    longint edges [$];
    take_t replayed [$];
    bit [255:0] first_sent [bit [11:0]];
    take_t flits [$];
  endclass

  LinkQueues queue [LINKS];

  int ready_mode [LINKS];
  int ready_percent [LINKS];
  int drop_left [LINKS];
  int follow_lag [LINKS];
  int presented_for [LINKS];
  bit follow_valid [LINKS];
  bit auto_credit [LINKS];
  int credit_delay [LINKS];
  bit auto_ack [LINKS];
  int ack_interval [LINKS];
  int ack_delay [LINKS];
  longint last_auto_ack [LINKS];
  int storm_ack [LINKS];
  bit storm_nak [LINKS];
  bit storm_credit [LINKS];
  bit [31:0] storm_credit_word [LINKS];
  int storm_credit_vcs [LINKS];
  int storm_credit_next [LINKS];
  int storm_count [LINKS];
  trigger_t trigger [LINKS];
  trigger_t ready_trigger [LINKS];
  longint new_takes [LINKS];
  longint replay_takes [LINKS];
  bit record_takes [LINKS];
  // Port left unchecked by the model, for a scenario that checks it itself
  bit unwatched [LINKS];
  bit record_replays [LINKS];
  // Every flit taken, new and replayed, in order
  bit record_flits [LINKS];
  bit returns_during_reset;

  // Reset bookkeeping, in core edges
  bit core_pin_low;
  longint core_fall_edge;
  longint core_rise_edge;
  bit core_model_reset_done;
  bit axi_pin_low;
  longint axi_fall_edge;
  longint axi_rise_edge;
  bit read_unanswered;
  bit write_unanswered;
  bit ready_watch;
  longint ready_breach_edge;
  string ready_breach_name;

  // AXI outputs as sampled after the last AXI edge
  bit [40:0] axi_outputs_held;
  longint axi_edge_checks;
  longint axi_edge_breaches;
  longint write_ready_edges;
  longint read_ready_edges;
  longint overlap_edges;

  // Results
  int latency_min [string];
  int latency_max [string];
  int log_checked;
  string test_list;
  int unsigned run_seed;
  longint watchdog_limit;

  function automatic void partner_defaults(int l);
    ready_mode[l] = READY_HIGH;
    ready_percent[l] = 100;
    queue[l].ready.delete();
    drop_left[l] = 0;
    follow_lag[l] = 0;
    presented_for[l] = 0;
    queue[l].acks.delete();
    queue[l].naks.delete();
    queue[l].credits.delete();
    auto_credit[l] = 0;
    credit_delay[l] = 6;
    queue[l].pending.delete();
    auto_ack[l] = 0;
    ack_interval[l] = 16;
    ack_delay[l] = 4;
    last_auto_ack[l] = 0;
    storm_ack[l] = 0;
    storm_nak[l] = 0;
    storm_credit[l] = 0;
    storm_credit_word[l] = 0;
    storm_credit_vcs[l] = 0;
    storm_credit_next[l] = 0;
    storm_count[l] = 0;
    trigger[l].active = 0;
    ready_trigger[l].active = 0;
    queue[l].takes.delete();
    record_takes[l] = 0;
    queue[l].edges.delete();
    unwatched[l] = 0;
    record_replays[l] = 0;
    queue[l].replayed.delete();
    queue[l].first_sent.delete();
    record_flits[l] = 0;
    queue[l].flits.delete();
  endfunction

  initial begin
    core_rst_n = 0;
    axi_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    core_pin_low = 1;
    core_fall_edge = 2;
    core_rise_edge = -100;
    core_model_reset_done = 1;
    axi_pin_low = 1;
    axi_fall_edge = 2;
    axi_rise_edge = -100;
    read_unanswered = 0;
    write_unanswered = 0;
    ready_watch = 0;
    ready_breach_edge = -1;
    axi_outputs_held = 0;
    axi_edge_checks = 0;
    axi_edge_breaches = 0;
    write_ready_edges = 0;
    read_ready_edges = 0;
    overlap_edges = 0;
    returns_during_reset = 0;
    log_checked = 0;
    for (int l = 0; l < LINKS; l++) begin
      queue[l] = new();
      tx_ready[l] = 1;
      rx_credit_valid[l] = 0;
      rx_credit[l] = 0;
      rx_ack_valid[l] = 0;
      rx_ack[l] = 0;
      rx_nak_valid[l] = 0;
      rx_nak[l] = 0;
      new_takes[l] = 0;
      replay_takes[l] = 0;
      partner_defaults(l);
    end
  end

  // Newest new flit taken at least some cycles ago
  function automatic int newest_taken(int l, int age);
    for (int i = queue[l].takes.size() - 1; i >= 0; i--) begin
      if (!queue[l].takes[i].replay && queue[l].takes[i].when <= longint'(edge_count) + 1 - age) return int'(queue[l].takes[i].seq);
    end
    return -1;
  endfunction

  function automatic bit inside_window(int l, bit [11:0] number);
    LinkModel m = chip.link[l];
    int distance = seq_distance(m.last_ack, number);
    return m.seq_known && distance >= 1 && distance <= m.outstanding();
  endfunction

  function automatic int resolve(int l, request_t request, bit is_nak);
    LinkModel m = chip.link[l];
    int newest = newest_taken(l, 0);
    case (request.kind)
      K_LITERAL: return request.value;
      K_BACK: begin
        int back;
        if (newest < 0) return -1;
        back = request.value;
        if (back >= m.outstanding()) back = m.outstanding() - 1;
        if (back < 0) return -1;
        return int'(seq_add(12'(newest), -back));
      end
      K_OLDEST: return m.outstanding() > 0 ? int'(seq_add(m.last_ack, 1)) : -1;
      K_TARGET: return m.replay_active ? int'(m.replay_target) : -1;
      K_NEWEST: return newest;
      K_DUPLICATE: return int'(m.last_ack);
      K_OUTSIDE: return int'(seq_add(m.last_ack, 2048 + request.value));
      K_NEXT: return int'(m.next_seq);
      default: return -1;
    endcase
  endfunction

  function automatic bit [11:0] trigger_seq(int l, trigger_t t);
    LinkModel m = chip.link[l];
    case (t.relative)
      FROM_COVER: return seq_add(m.replay_cover, t.offset);
      FROM_TARGET: return seq_add(m.replay_target, t.offset);
      default: return 12'(t.offset);
    endcase
  endfunction

  // Link partner, driving the inputs for the coming edge
  always @(posedge drive_strobe) begin
    for (int l = 0; l < LINKS; l++) drive_link(l);
  end

  task automatic drive_link(int l);
    bit ready;
    longint next_edge = longint'(edge_count) + 1;
    bit in_reset = core_pin_low || core_in_reset();

    // Ready
    if (queue[l].ready.size() > 0) ready = queue[l].ready.pop_front();
    else begin
      case (ready_mode[l])
        READY_LOW: ready = 0;
        READY_RANDOM: ready = random_range(0, 99) < ready_percent[l];
        READY_TOGGLE: ready = !tx_ready[l];
        READY_DIPS: ready = (next_edge % ready_percent[l]) != 0;
        READY_DROPS: begin
          if (drop_left[l] > 0) begin
            drop_left[l]--;
            ready = 0;
          end else if (random_range(0, 99) < ready_percent[l]) begin
            drop_left[l] = random_range(0, 2);
            ready = 0;
          end else ready = 1;
        end
        READY_FOLLOW: begin
          if (!tx_valid[l] || (follow_valid[l] && tx_ready[l])) presented_for[l] = 0;
          else presented_for[l]++;
          ready = tx_valid[l] && presented_for[l] >= follow_lag[l];
        end
        default: ready = 1;
      endcase
    end
    follow_valid[l] = tx_valid[l];
    if (ready_trigger[l].active && tx_valid[l] && tx_replay[l] && chip.link[l].replay_active
        && tx_seq[l] == trigger_seq(l, ready_trigger[l])) begin
      ready = 0;
      ready_trigger[l].active = 0;
    end
    tx_ready[l] = ready;

    rx_credit_valid[l] = 0;
    rx_ack_valid[l] = 0;
    rx_nak_valid[l] = 0;
    if (in_reset && !returns_during_reset) return;

    // Credit
    if (queue[l].credits.size() > 0 && queue[l].credits[0].due <= next_edge) begin
      rx_credit_valid[l] = 1;
      rx_credit[l] = 32'(queue[l].credits.pop_front().value);
    end else if (storm_credit[l]) begin
      rx_credit_valid[l] = 1;
      rx_credit[l] = storm_credit_word[l];
      if (storm_credit_vcs[l] > 0) begin
        rx_credit[l][2:0] = 3'(storm_credit_next[l]);
        storm_credit_next[l] = (storm_credit_next[l] + 1) % storm_credit_vcs[l];
      end
      rx_credit[l][31:16] = 16'(random32());
      rx_credit[l][7:3] = 5'(random32());
      storm_count[l]++;
    end else if (auto_credit[l] && queue[l].pending.size() > 0 && queue[l].pending[0].due <= next_edge) begin
      int vc = queue[l].pending.pop_front().vc;
      rx_credit_valid[l] = 1;
      rx_credit[l] = {16'(random32()), 8'd1, 5'(random32()), 3'(vc)};
      while (queue[l].pending.size() > 0 && queue[l].pending[0].due <= next_edge && queue[l].pending[0].vc == vc
             && rx_credit[l][15:8] < 8'd200) begin
        void'(queue[l].pending.pop_front());
        rx_credit[l][15:8] = rx_credit[l][15:8] + 8'd1;
      end
    end

    // ACK
    if (queue[l].acks.size() > 0 && queue[l].acks[0].due <= next_edge) begin
      int number = resolve(l, queue[l].acks.pop_front(), 0);
      if (number >= 0) begin
        rx_ack_valid[l] = 1;
        rx_ack[l] = {20'(random32()), 12'(number)};
      end
    end else if (storm_ack[l] != 0) begin
      request_t request;
      request.kind = (storm_ack[l] == 1) ? K_OUTSIDE : K_DUPLICATE;
      request.value = random_range(0, 1023);
      rx_ack_valid[l] = 1;
      rx_ack[l] = {20'(random32()), 12'(resolve(l, request, 0))};
      storm_count[l]++;
    end else if (auto_ack[l] && next_edge - last_auto_ack[l] >= ack_interval[l]) begin
      int number = newest_taken(l, ack_delay[l]);
      if (number >= 0 && inside_window(l, 12'(number))) begin
        rx_ack_valid[l] = 1;
        rx_ack[l] = {20'(random32()), 12'(number)};
        last_auto_ack[l] = next_edge;
      end
    end

    // NAK
    if (queue[l].naks.size() > 0 && queue[l].naks[0].due <= next_edge) begin
      int number = resolve(l, queue[l].naks.pop_front(), 1);
      if (number >= 0) begin
        rx_nak_valid[l] = 1;
        rx_nak[l] = {20'(random32()), 12'(number)};
      end
    end else if (storm_nak[l]) begin
      request_t request;
      request.kind = K_OUTSIDE;
      request.value = random_range(0, 1023);
      rx_nak_valid[l] = 1;
      rx_nak[l] = {20'(random32()), 12'(resolve(l, request, 1))};
    end
  endtask

  // Core reset in edges after the pin changes. The core logic takes it on
  // the fifth edge and the engines, behind their pin register, on the sixth.
  // The engines' outputs are judged as in reset from the sixth edge after
  // the fall until the sixth after the rise, blurred for the edges before
  // and two edges after.
  localparam int CORE_RESET_EDGES = 5;
  localparam int RESET_EDGES = CORE_RESET_EDGES + 1;

  function automatic bit core_in_reset();
    if (core_pin_low) return longint'(edge_count) - core_fall_edge >= RESET_EDGES;
    return longint'(edge_count) - core_rise_edge < RESET_EDGES;
  endfunction

  function automatic bit core_reset_blur();
    if (core_pin_low) return longint'(edge_count) - core_fall_edge < RESET_EDGES;
    return longint'(edge_count) - core_rise_edge >= RESET_EDGES && longint'(edge_count) - core_rise_edge < RESET_EDGES + 2;
  endfunction

  // Monitor: one sample before every core edge
  always @(posedge sample_strobe) begin
    bit in_reset;
    bit blur;
    bit [40:0] axi_outputs;
    edge_now = edge_count + 1;
    in_reset = core_in_reset();
    blur = core_reset_blur();
    if (in_reset && !core_model_reset_done) begin
      chip.reset_core();
      log_checked = 0;
      for (int l = 0; l < LINKS; l++) begin
        queue[l].pending.delete();
        queue[l].takes.delete();
      end
      core_model_reset_done = 1;
    end
    for (int l = 0; l < LINKS; l++) begin
      port_sample_t s;
      s.valid = tx_valid[l];
      s.ready = tx_ready[l];
      s.data = tx_data[l];
      s.vc = tx_vc[l];
      s.seq = tx_seq[l];
      s.replay = tx_replay[l];
      s.credit_valid = rx_credit_valid[l];
      s.credit = rx_credit[l];
      s.ack_valid = rx_ack_valid[l];
      s.ack = rx_ack[l];
      s.nak_valid = rx_nak_valid[l];
      s.nak = rx_nak[l];
      chip.link[l].sample(s, in_reset, blur || unwatched[l]);
      if (!in_reset && !blur && s.valid && s.ready) note_take(l, s);
    end

    // AXI outputs change only at AXI edges, so the sample after each core
    // edge between two AXI edges must equal the one after the AXI edge
    // before it. Only the first change is reported, since a fault here
    // shows in every access, and the run's total is reported at its end.
    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};
    if (axi_clk) axi_outputs_held = axi_outputs;
    else begin
      axi_edge_checks++;
      if (axi_outputs !== axi_outputs_held) begin
        axi_edge_breaches++;
        if (axi_edge_breaches == 1)
          fail($sformatf("%s changed at core edge %0d, between the AXI edges %0d and %0d",
                         axi_output_names(axi_outputs ^ axi_outputs_held), edge_count, edge_count - 1, edge_count + 1));
      end
      if (s_axi_awready || s_axi_wready) write_ready_edges++;
      if (s_axi_arready) read_ready_edges++;
      if (u_axi.write_busy && u_axi.read_busy) overlap_edges++;
    end

    // Ready outputs of the AXI slave while the logic behind it is in reset
    if (!axi_clk) begin
      bit core_solid;
      bit axi_solid;
      core_solid = core_pin_low ? (longint'(edge_count) - core_fall_edge >= 6) : (longint'(edge_count) - core_rise_edge < 1);
      axi_solid = axi_pin_low ? (longint'(edge_count) - axi_fall_edge >= 6) : (longint'(edge_count) - axi_rise_edge < 1);
      if ((core_solid || axi_solid) && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("AXI ready high while the %0s reset is in force", axi_solid ? "AXI" : "core"));

      // Exact edges: the core logic is in reset from the fifth core edge
      // after the pin falls until the fifth edge after it rises, that edge
      // excluded
      if (ready_watch && ready_breach_edge < 0) begin
        bit core_logic_reset;
        core_logic_reset = core_pin_low ? (longint'(edge_count) + 1 - core_fall_edge >= CORE_RESET_EDGES)
                                        : (longint'(edge_count) + 1 - core_rise_edge < CORE_RESET_EDGES);
        if (core_logic_reset && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
          ready_breach_edge = longint'(edge_count) + 1;
          ready_breach_name = s_axi_arready ? (s_axi_awready ? "s_axi_awready, s_axi_wready and s_axi_arready" : "s_axi_arready")
                                            : (s_axi_wready ? "s_axi_awready and s_axi_wready" : "s_axi_awready");
        end
      end

      // Response outputs from an AXI reset until the first response of each channel
      if (axi_solid) begin
        read_unanswered = 1;
        write_unanswered = 1;
      end
      if (s_axi_rvalid) read_unanswered = 0;
      if (s_axi_bvalid) write_unanswered = 0;
      if (read_unanswered && (s_axi_rdata != 0 || s_axi_rresp != 0)) begin
        fail($sformatf("s_axi_rdata %08h and s_axi_rresp %0d before the first read response after an AXI reset", s_axi_rdata, s_axi_rresp));
        read_unanswered = 0;
      end
      if (write_unanswered && s_axi_bresp != 0) begin
        fail($sformatf("s_axi_bresp %0d before the first write response after an AXI reset", s_axi_bresp));
        write_unanswered = 0;
      end
    end

    if (edge_count > watchdog_limit && watchdog_limit > 0) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_limit));
      finish_run();
    end
  end

  // Outputs that differ in a mask of axi_outputs_held
  function automatic string axi_output_names(bit [40:0] mask);
    string names = "";
    if (mask[40]) names = {names, ", s_axi_awready"};
    if (mask[39]) names = {names, ", s_axi_wready"};
    if (mask[38]) names = {names, ", s_axi_bvalid"};
    if (mask[37:36] != 0) names = {names, ", s_axi_bresp"};
    if (mask[35]) names = {names, ", s_axi_arready"};
    if (mask[34]) names = {names, ", s_axi_rvalid"};
    if (mask[33:2] != 0) names = {names, ", s_axi_rdata"};
    if (mask[1:0] != 0) names = {names, ", s_axi_rresp"};
    return names.substr(2, names.len() - 1);
  endfunction

  function automatic void note_take(int l, port_sample_t s);
    take_t item;
    LinkModel m = chip.link[l];
    item.when = edge_now;
    item.seq = s.seq;
    item.replay = s.replay;
    item.vc = int'(s.vc);
    item.data = s.data;
    if (record_replays[l]) begin
      if (s.replay) queue[l].replayed.push_back(item);
      else queue[l].first_sent[s.seq] = s.data;
    end
    if (record_flits[l]) queue[l].flits.push_back(item);
    if (!s.replay) begin
      queue[l].takes.push_back(item);
      if (queue[l].takes.size() > 64) void'(queue[l].takes.pop_front());
    end
    if (s.replay) replay_takes[l]++;
    else begin
      new_takes[l]++;
      if (record_takes[l]) queue[l].edges.push_back(edge_now);
      if (auto_credit[l]) begin
        pending_credit_t pending;
        pending.due = edge_now + credit_delay[l];
        pending.vc = int'(s.vc);
        queue[l].pending.push_back(pending);
      end
    end
    if (trigger[l].active && trigger[l].on_replay == s.replay) begin
      if (s.seq == trigger_seq(l, trigger[l])) begin
        request_t request;
        request.due = edge_now + 1 + trigger[l].delay;
        request.kind = trigger[l].kind;
        request.value = trigger[l].value;
        queue[l].naks.push_back(request);
        trigger[l].active = 0;
      end
    end
  endfunction

  // Scenario timing
  task automatic cycles(int count);
    repeat (count) @(posedge scenario_strobe);
  endtask

  function automatic bit [15:0] engine(int l, int offset);
    return A_ENGINE + 16'(l * 'h1000 + offset);
  endfunction

  function automatic bit [15:0] statistic(int l, int counter);
    return A_STATISTICS + 16'(l * 'h40 + counter * 8);
  endfunction

  function automatic bit [15:0] sequencer(int l, int offset);
    return A_SEQUENCER + 16'(l * 'h10 + offset);
  endfunction

  function automatic bit [15:0] script(int index);
    return A_SCRIPT + 16'(index * 4);
  endfunction

  // Latency bookkeeping by class of access
  function automatic void note_latency(string name, int value);
    if (value < 0) return;
    if (!latency_max.exists(name)) begin
      latency_min[name] = value;
      latency_max[name] = value;
    end
    if (value < latency_min[name]) latency_min[name] = value;
    if (value > latency_max[name]) latency_max[name] = value;
  endfunction

  function automatic string access_class(bit [15:0] address, bit write, bit [31:0] data);
    bit [15:0] a = {address[15:2], 2'b00};
    if (a < A_SEQUENCER) return write ? "register_write" : "register_read";
    if (a < A_STATISTICS) return write ? "sequencer_write" : "sequencer_read";
    if (a < A_SCRIPT) return write ? "statistics_write" : "statistics_read";
    if (a < A_ENGINE) return write ? "script_write" : "script_read";
    if (a < A_LOG) begin
      int offset = int'(a[11:0]);
      if (offset == E_TPL_CMD && write) return data[31] ? "template_write" : "template_read";
      if (offset >= E_TPL_READ && offset < E_TPL_READ + 32 && !write) return "template_data_read";
      return write ? "engine_write" : "engine_read";
    end
    if (a < 16'h9000) return write ? "event_log_write" : (a[3:0] == 0 ? "event_log_read" : "event_log_word_read");
    return "unmapped";
  endfunction

  // Register access with the model
  function automatic void write_begin(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [15:0] a = {address[15:2], 2'b00};
    if (strobe == 0) return;
    if (a >= A_ENGINE && a < A_LOG) begin
      int l = int'((a - A_ENGINE) >> 12);
      int offset = int'(a[11:0]);
      if (offset == E_TPL_CMD && data[31]) chip.link[l].commit_begin(int'(data[5:0]));
      if (offset == E_CTRL) chip.apply_write(a, data, strobe);
    end
    if (a >= A_SEQUENCER && a < 16'h0140 && a[3:0] == 4'(SEQ_CTRL) && data[0]) begin
      int l = int'((a - A_SEQUENCER) >> 4);
      chip.link[l].start_stream(int'(chip.seq_start[l]), int'(chip.seq_end[l]), int'(chip.seq_loops[l]));
    end
  endfunction

  function automatic void write_end(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [15:0] a = {address[15:2], 2'b00};
    if (a >= A_ENGINE && a < A_LOG && int'(a[11:0]) == E_CTRL) return;
    chip.apply_write(a, data, strobe);
    if (strobe != 0 && a >= A_ENGINE && a < A_LOG && int'(a[11:0]) == E_TPL_CMD && data[31])
      chip.link[int'((a - A_ENGINE) >> 12)].commit_end(int'(data[5:0]));
  endfunction

  function automatic void write_checked(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] expected, bit [1:0] resp, bit aborted);
    checks++;
    if (aborted) fail($sformatf("write %04h aborted by an AXI reset", address));
    else if (resp != expected) fail($sformatf("write %04h = %08h strobe %h: response %0d, expected %0d", address, data, strobe, resp, expected));
  endfunction

  function automatic void read_checked(bit [15:0] address, bit [31:0] data, bit [1:0] resp, int latency, bit aborted,
                                       bit [31:0] value, bit [31:0] care, bit [1:0] expected);
    bit [15:0] a = {address[15:2], 2'b00};
    checks++;
    if (aborted) begin
      fail($sformatf("read %04h aborted by an AXI reset", address));
      return;
    end
    if (resp != expected && expected != RESP_ANY) fail($sformatf("read %04h: response %0d, expected %0d", address, resp, expected));
    else if (a == A_ECC_CORRECTED && chip.all_quiet()) begin
      if (data != 32'(chip.ecc_corrected) && data != 32'(chip.ecc_corrected + chip.axi_single_reads))
        fail($sformatf("ECC_CORRECTED reads %0d, expected %0d (or %0d counting AXI reads)", data, chip.ecc_corrected, chip.ecc_corrected + chip.axi_single_reads));
    end else if ((data & care) != (value & care)) begin
      fail($sformatf("read %04h: %08h, expected %08h under mask %08h", address, data, value, care));
    end
    if (a == A_TIMESTAMP_LO && resp == RESP_OKAY) chip.timestamp_read(data, u_axi.ar_edge, longint'(u_axi.ar_edge) + latency);
    if (a >= A_SCRIPT && a < A_ENGINE && popcount7(chip.store.flips[int'((a - A_SCRIPT) >> 2)]) == 1) chip.axi_single_reads++;
  endfunction

  // One process makes every scenario access, so that Verilator builds the
  // AXI master once instead of at each of several hundred call sites.
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_RAW_WRITE = 2;
  localparam int OP_RAW_READ = 3;
  localparam int OP_EXPECT = 4;

  int op_kind;
  bit [15:0] op_address;
  bit [31:0] op_data;
  bit [3:0] op_strobe;
  string op_text;
  bit [31:0] op_result;
  bit [1:0] op_resp;
  int op_latency;
  bit op_aborted;
  event op_start;
  event op_done;
  bit op_busy;

  initial begin : access_server
    op_busy = 0;
    forever begin
      bit [31:0] value;
      bit [31:0] care;
      bit [1:0] expected;
      @(op_start);
      if (op_kind == OP_WRITE || op_kind == OP_RAW_WRITE) begin
        expected = chip.write_response(op_address, op_strobe);
        if (op_kind == OP_WRITE) write_begin(op_address, op_data, op_strobe);
        u_axi.write(op_address, op_data, op_strobe, op_resp, op_latency, op_aborted);
        if (op_kind == OP_WRITE) begin
          write_checked(op_address, op_data, op_strobe, expected, op_resp, op_aborted);
          write_end(op_address, op_data, op_strobe);
        end
        note_latency(access_class(op_address, 1, op_data), op_latency);
      end else begin
        chip.predict_read(op_address, value, care, expected);
        u_axi.read(op_address, op_result, op_resp, op_latency, op_aborted);
        if (op_kind == OP_READ) read_checked(op_address, op_result, op_resp, op_latency, op_aborted, value, care, expected);
        if (op_kind == OP_EXPECT) begin
          checks++;
          if (op_aborted || op_resp != RESP_OKAY || op_result != op_data)
            fail($sformatf("%s: read %04h gave %08h response %0d, expected %08h", op_text, op_address, op_result, op_resp, op_data));
        end
        note_latency(access_class(op_address, 0, 0), op_latency);
      end
      -> op_done;
    end
  end

  task automatic access(int kind, bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
    while (op_busy) @(posedge scenario_strobe);
    op_busy = 1;
    op_kind = kind;
    op_address = address;
    op_data = data;
    op_strobe = strobe;
    -> op_start;
    @(op_done);
    op_busy = 0;
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    access(OP_WRITE, address, data, 4'hF);
  endtask

  task automatic reg_write_strobe(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
    access(OP_WRITE, address, data, strobe);
  endtask

  task automatic reg_check(bit [15:0] address);
    access(OP_READ, address, 0, 0);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    access(OP_READ, address, 0, 0);
    data = op_result;
  endtask

  task automatic expect_read(bit [15:0] address, bit [31:0] value, string what);
    op_text = what;
    access(OP_EXPECT, address, value, 0);
  endtask

  task automatic raw_read(bit [15:0] address, output bit [31:0] data, output bit [1:0] resp);
    access(OP_RAW_READ, address, 0, 0);
    data = op_result;
    resp = op_resp;
  endtask

  task automatic raw_write(bit [15:0] address, bit [31:0] data, output bit [1:0] resp);
    access(OP_RAW_WRITE, address, data, 4'hF);
    resp = op_resp;
  endtask

  // Finishing
  task automatic print_figures();
    int worst = -1;
    foreach (latency_max[name]) $display("FIGURE %s_cycles %0d", name, latency_max[name]);
    for (int l = 0; l < LINKS; l++) if (chip.link[l].latency_max > worst) worst = chip.link[l].latency_max;
    if (worst >= 0) $display("FIGURE replay_latency_cycles %0d", worst);
  endtask

  task automatic finish_run();
    print_figures();
    if (axi_edge_breaches > 1) fail($sformatf("AXI outputs changed at %0d core edges between AXI edges in the run", axi_edge_breaches));
    if (latency_max.exists("event_log_read") && latency_min["event_log_read"] != latency_max["event_log_read"])
      fail($sformatf("event-log reads took %0d to %0d cycles, the interface makes them fixed", latency_min["event_log_read"], latency_max["event_log_read"]));
    if (latency_max.exists("script_read") && latency_min["script_read"] != latency_max["script_read"])
      fail($sformatf("script-store reads took %0d to %0d cycles, the interface makes them fixed", latency_min["script_read"], latency_max["script_read"]));
    for (int l = 0; l < LINKS; l++)
      $display("BENCH NOTE link %0d: %0d new and %0d replayed flits taken, %0d replays, replay latency measured %0d times",
               l, new_takes[l], replay_takes[l], chip.link[l].replays_started, chip.link[l].latency_count);
    $display("BENCH NOTE %0d round-robin comparisons", round_robin_checks);
    $display("BENCH NOTE %0d checks, %0d failures, %0d core cycles", checks, failures, edge_count);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // Set-up tasks
  // The number of field editors is a parameter of the design, read back here
  task automatic discover_editors();
    bit [31:0] data;
    bit [1:0] resp;
    int found = 0;
    bit gap = 0;
    for (int e = 0; e < 8; e++) begin
      raw_write(engine(0, E_EDITOR + 16 * e + 8), 32'hFFFF_FFFF, resp);
      raw_read(engine(0, E_EDITOR + 16 * e + 8), data, resp);
      checks++;
      if (resp != RESP_OKAY) fail($sformatf("MASK[%0d] read gives response %0d", e, resp));
      if (data == 32'hFFFF_FFFF && !gap) found++;
      else if (data == 0) gap = 1;
      else fail($sformatf("MASK[%0d] reads %08h after writing all ones", e, data));
    end
    if (found < 2 || found > 6) fail($sformatf("%0d field editors read back, the accepted range is 2 to 6", found));
    chip.field_editors = found;
    $display("BENCH NOTE %0d field editors", found);
  endtask

  task automatic power_up();
    core_rst_n = 0;
    axi_rst_n = 0;
    cycles(12);
    core_rst_n = 1;
    core_pin_low = 0;
    core_rise_edge = edge_count;
    if (trace_link >= 0) $display("TRACE core_rst_n rises after edge %0d", edge_count);
    chip.release_core(edge_count + 1);
    axi_rst_n = 1;
    axi_pin_low = 0;
    axi_rise_edge = edge_count;
    cycles(8);
  endtask

  // A reset pin falls at a chosen point after an AXI edge (0 to 2 core periods)
  task automatic at_phase(real fraction);
    do @(posedge scenario_strobe); while (!axi_clk);
    #(period_ns * fraction);
  endtask

  task automatic core_reset_assert(real fraction);
    at_phase(fraction);
    core_rst_n = 0;
    core_pin_low = 1;
    core_fall_edge = edge_count;
    if (trace_link >= 0) $display("TRACE core_rst_n falls after edge %0d", edge_count);
    core_model_reset_done = 0;
  endtask

  task automatic core_reset_release(real fraction);
    at_phase(fraction);
    core_rst_n = 1;
    core_pin_low = 0;
    core_rise_edge = edge_count;
    if (trace_link >= 0) $display("TRACE core_rst_n rises after edge %0d", edge_count);
    chip.release_core(edge_count + 1);
  endtask

  task automatic axi_reset_assert(real fraction);
    at_phase(fraction);
    axi_rst_n = 0;
    axi_pin_low = 1;
    axi_fall_edge = edge_count;
  endtask

  task automatic axi_reset_release(real fraction);
    at_phase(fraction);
    axi_rst_n = 1;
    axi_pin_low = 0;
    axi_rise_edge = edge_count;
  endtask

  function automatic bit [255:0] random_template();
    bit [255:0] value;
    for (int w = 0; w < 8; w++) value[32*w +: 32] = random32();
    return value;
  endfunction

  task automatic load_template(int l, int t, bit [255:0] content);
    for (int i = 0; i < 8; i++) reg_write(engine(l, E_TPL_DATA + 4 * i), content[32*i +: 32]);
    reg_write(engine(l, E_TPL_CMD), 32'h8000_0000 | 32'(t));
  endtask

  task automatic read_template(int l, int t);
    reg_write(engine(l, E_TPL_CMD), 32'(t));
    for (int i = 0; i < 8; i++) reg_check(engine(l, E_TPL_READ + 4 * i));
  endtask

  task automatic configure_link(int l, bit [11:0] first, int credits, int template_count);
    reg_write(engine(l, E_CTRL), 0);
    reg_write(engine(l, E_SEQ), 32'(first));
    reg_write(engine(l, E_PRBS_SEED), random32());
    reg_write(engine(l, E_RATE), 32'h0001_0000);
    reg_write(engine(l, E_DEPTH), 8);
    for (int v = 0; v < VCS; v++) reg_write(engine(l, E_CREDIT + 4 * v), 32'(credits));
    reg_write(engine(l, E_BYTE_MASK + 0), 0);
    reg_write(engine(l, E_BYTE_MASK + 4), 32'h0FFF_FFFF);
    reg_write(engine(l, E_BYTE_MASK + 8), random32() & 32'h0FFF_FFFF);
    reg_write(engine(l, E_BYTE_MASK + 12), random32() & random32() & 32'h0F0F_0F0F);
    for (int e = 0; e < chip.field_editors; e++) begin
      reg_write(engine(l, E_EDITOR + 16 * e), random32());
      reg_write(engine(l, E_EDITOR + 16 * e + 4), random32());
      reg_write(engine(l, E_EDITOR + 16 * e + 8), random32());
      reg_write(engine(l, E_EDITOR + 16 * e + 12), 32'(random_range(0, 7)));
    end
    for (int t = 0; t < template_count; t++) load_template(l, t, random_template());
  endtask

  task automatic write_script(int base, bit [31:0] words [$]);
    for (int i = 0; i < words.size(); i++) reg_write(script(base + i), words[i]);
  endtask

  task automatic seq_run(int l, int first, int last, int loops);
    reg_write(sequencer(l, SEQ_START), 32'(first));
    reg_write(sequencer(l, SEQ_END), 32'(last));
    reg_write(sequencer(l, SEQ_LOOPS), 32'(loops));
    reg_write(sequencer(l, SEQ_CTRL), 1);
  endtask

  task automatic enable_link(int l, bit on);
    reg_write(engine(l, E_CTRL), 32'(on));
  endtask

  // Polls until the sequencer has stopped and the engine is idle
  task automatic wait_idle(int l, int timeout);
    bit [31:0] control;
    bit [31:0] status;
    bit [1:0] resp;
    longint start = edge_count;
    while (1) begin
      raw_read(sequencer(l, SEQ_CTRL), control, resp);
      raw_read(engine(l, E_STATUS), status, resp);
      if (!control[0] && status[24] && !tx_valid[l]) break;
      if (longint'(edge_count) - start > timeout) begin
        fail($sformatf("link %0d not idle %0d cycles on (SEQ_CTRL %08h ENG_STATUS %08h)", l, timeout, control, status));
        break;
      end
      cycles(12);
    end
    while (queue[l].pending.size() > 0 || queue[l].credits.size() > 0 || queue[l].naks.size() > 0 || queue[l].acks.size() > 0) cycles(1);
    cycles(6);
  endtask

  task automatic check_link_registers(int l);
    reg_check(engine(l, E_CTRL));
    reg_check(engine(l, E_STATUS));
    reg_check(engine(l, E_SEQ));
    for (int v = 0; v < VCS; v++) reg_check(engine(l, E_CREDIT + 4 * v));
    for (int e = 0; e < chip.field_editors; e++) reg_check(engine(l, E_EDITOR + 16 * e));
    for (int c = 0; c <= C_PROTOCOL; c++) begin
      reg_check(statistic(l, c));
      reg_check(statistic(l, c) + 4);
    end
  endtask

  // Drains a finished script, acknowledges everything and checks the registers
  task automatic quiesce(int l, int timeout);
    bit saved = auto_ack[l];
    wait_idle(l, timeout);
    auto_ack[l] = 0;
    if (chip.link[l].outstanding() > 0 && !chip.link[l].replay_active) begin
      request_t request;
      request.due = 0;
      request.kind = K_NEWEST;
      request.value = 0;
      queue[l].acks.push_back(request);
      cycles(4);
    end
    chip.link[l].finish_check();
    cycles(4);
    check_link_registers(l);
    auto_ack[l] = saved;
  endtask

  task automatic quiesce_all(int timeout);
    for (int l = 0; l < LINKS; l++) quiesce(l, timeout);
  endtask

  // Event count, drop counters and the newest log entries
  task automatic check_events(int newest);
    bit [31:0] count;
    bit [31:0] data;
    bit [1:0] resp;
    int lost = 0;
    int first;
    int latency;
    cycles(80);
    raw_read(A_EVENT_COUNT, count, resp);
    for (int s = 0; s < SOURCES; s++) begin
      raw_read(A_EVENT_DROPS + 16'(4 * s), data, resp);
      lost += int'(data);
      if (int'(data) > chip.generated[s]) fail($sformatf("EVENT_DROPS[%0d] is %0d with %0d events raised", s, data, chip.generated[s]));
    end
    for (int l = 0; l < LINKS; l++) begin
      raw_read(engine(l, E_DROPS), data, resp);
      lost += int'(data[15:0]);
    end
    checks++;
    if (!chip.events_uncertain && int'(count) + lost != chip.total_generated())
      fail($sformatf("event log holds %0d and %0d were dropped, but %0d events were raised", count, lost, chip.total_generated()));
    first = int'(count) - newest;
    if (first < log_checked) first = log_checked;
    if (first < int'(count) - LOG_ENTRIES) first = int'(count) - LOG_ENTRIES;
    for (int n = first; n < int'(count); n++) begin
      bit [31:0] words [4];
      int entry = n % LOG_ENTRIES;
      for (int w = 0; w < 4; w++) begin
        raw_read(A_LOG + 16'(16 * entry + 4 * w), words[w], resp);
        if (resp != RESP_OKAY) fail($sformatf("log entry %0d word %0d: response %0d", entry, w, resp));
      end
      chip.check_log_entry(entry, words[0], words[1], words[2], words[3]);
    end
    log_checked = int'(count);
  endtask

  // Takes of new flits between two edges, and the rate they give
  function automatic real rate_gbps(int l, int skip_first, int skip_last);
    int n = queue[l].edges.size() - skip_first - skip_last;
    longint span;
    if (n < 2) return 0.0;
    span = queue[l].edges[skip_first + n - 1] - queue[l].edges[skip_first];
    return 256.0 * real'(n - 1) / real'(span);
  endfunction

  // Sustained rate: count takes from one take to the take count places later, so that whole
  // periods of a repeating pattern are measured with their idle cycles
  function automatic real sustained_gbps(int l, int skip_first, int count);
    if (queue[l].edges.size() < skip_first + count + 1) return 0.0;
    return 256.0 * real'(count) / real'(queue[l].edges[skip_first + count] - queue[l].edges[skip_first]);
  endfunction

  function automatic int take_gaps(int l);
    int gaps = 0;
    for (int i = 1; i < queue[l].edges.size(); i++) gaps += int'(queue[l].edges[i] - queue[l].edges[i - 1] - 1);
    return gaps;
  endfunction

  task automatic expect_rate(int l, string what, int skip_first, int skip_last);
    real gbps = rate_gbps(l, skip_first, skip_last);
    checks++;
    $display("BENCH NOTE link %0d %s: %0.3f Gb/s over %0d flits", l, what, gbps, queue[l].edges.size() - skip_first - skip_last);
    if (gbps < 256.0) fail($sformatf("link %0d %s: %0.3f Gb/s, below 256", l, what, gbps));
  endtask

  function automatic void push_nak(int l, int delay, int kind, int value);
    request_t request;
    request.due = longint'(edge_count) + 1 + delay;
    request.kind = kind;
    request.value = value;
    queue[l].naks.push_back(request);
  endfunction

  function automatic void push_ack(int l, int delay, int kind, int value);
    request_t request;
    request.due = longint'(edge_count) + 1 + delay;
    request.kind = kind;
    request.value = value;
    queue[l].acks.push_back(request);
  endfunction

  function automatic void push_credit(int l, int delay, int vc, int amount);
    request_t request;
    request.due = longint'(edge_count) + 1 + delay;
    request.kind = K_LITERAL;
    request.value = int'({16'd0, 8'(amount), 5'd0, 3'(vc)});
    queue[l].credits.push_back(request);
  endfunction

  task automatic wait_takes(int l, longint count, int timeout);
    longint start = edge_count;
    longint target = new_takes[l] + count;
    while (new_takes[l] < target) begin
      if (longint'(edge_count) - start > timeout) begin
        fail($sformatf("link %0d: %0d new flits not taken within %0d cycles", l, count, timeout));
        return;
      end
      cycles(1);
    end
  endtask

  task automatic wait_replay_done(int l, int timeout);
    longint start = edge_count;
    while (!chip.link[l].replay_settled() || queue[l].naks.size() > 0 || chip.link[l].latency_wait) begin
      if (longint'(edge_count) - start > timeout) begin
        fail($sformatf("link %0d: replay not finished within %0d cycles", l, timeout));
        return;
      end
      cycles(1);
    end
  endtask

  // A script of bursts over the given VCs and templates
  function automatic void burst_script(ref bit [31:0] words [$], input int count, int vc_low, int vc_high, int templates, int length_low, int length_high);
    for (int i = 0; i < count; i++)
      words.push_back(burst_word(random_range(vc_low, vc_high), random_range(0, templates - 1), 6'(random32()),
                                 random_range(0, 3), random_range(length_low, length_high)));
  endfunction

  // Standard traffic partner
  function automatic void partner_traffic(int l);
    auto_credit[l] = 1;
    credit_delay[l] = 6;
    auto_ack[l] = 1;
    ack_interval[l] = 16;
    ack_delay[l] = 4;
  endfunction

  // Registers, address map and access rules (finding 11 and 20)
  task automatic test_registers();
    bit [31:0] data;
    bit [1:0] resp;
    int latency;
    bit [15:0] holes [$] = '{16'h0034, 16'h0038, 16'h00FC, 16'h0140, 16'h01FC, 16'h0238, 16'h023C, 16'h02FC,
                             16'h0300, 16'h1000, 16'h1FFC, 16'h401C, 16'h4050, 16'h407C, 16'h4124, 16'h413C,
                             16'h4160, 16'h4FFC, 16'h501C, 16'h6200, 16'h7FFC, 16'h9000, 16'hC000, 16'hFFFC};
    bit [15:0] read_only [6] = '{A_ID, A_ECC_ADDRESS, A_ECC_CORRECTED, A_TIMESTAMP_HI, A_EVENT_COUNT, A_EVENT_DROPS};
    bit [3:0] strobes [6] = '{4'h1, 4'h3, 4'h7, 4'hE, 4'h8, 4'h0};
    $display("BENCH NOTE test registers");

    // Reset values
    expect_read(A_ID, ID_VALUE, "ID");
    expect_read(16'h0003, ID_VALUE, "ID with low address bits set");
    reg_check(A_STATUS);
    reg_check(A_ECC_INJECT);
    expect_read(A_ECC_CORRECTED, 0, "ECC_CORRECTED after reset");
    reg_check(A_TIMESTAMP_LO);
    reg_check(A_TIMESTAMP_HI);
    expect_read(A_EVENT_COUNT, 0, "EVENT_COUNT after reset");
    for (int s = 0; s < SOURCES; s++) expect_read(A_EVENT_DROPS + 16'(4 * s), 0, "EVENT_DROPS after reset");
    for (int l = 0; l < LINKS; l++) begin
      reg_check(engine(l, E_CTRL));
      reg_check(engine(l, E_STATUS));
      reg_check(engine(l, E_RATE));
      reg_check(engine(l, E_DEPTH));
      reg_check(engine(l, E_PRBS_SEED));
      expect_read(engine(l, E_DROPS), 0, "engine EVENT_DROPS after reset");
      for (int v = 0; v < VCS; v++) reg_check(engine(l, E_CREDIT + 4 * v));
      for (int c = 0; c <= C_PROTOCOL; c++) begin
        reg_check(statistic(l, c));
        reg_check(statistic(l, c) + 4);
      end
      reg_check(sequencer(l, SEQ_CTRL));
    end

    // Addresses outside the map
    foreach (holes[i]) begin
      reg_check(holes[i]);
      reg_write(holes[i], random32());
    end
    expect_read(A_ID, ID_VALUE, "ID after writes outside the map");

    // Read-write registers
    for (int l = 0; l < LINKS; l++) begin
      reg_write(sequencer(l, SEQ_START), random32());
      reg_write(sequencer(l, SEQ_END), random32());
      reg_write(sequencer(l, SEQ_LOOPS), random32());
      reg_write(engine(l, E_RATE), random32());
      reg_write(engine(l, E_DEPTH), random32());
      reg_write(engine(l, E_SEQ), random32());
      reg_write(engine(l, E_PRBS_SEED), random32());
      for (int v = 0; v < VCS; v++) reg_write(engine(l, E_CREDIT + 4 * v), random32());
      for (int m = 0; m < 4; m++) reg_write(engine(l, E_BYTE_MASK + 4 * m), random32());
      for (int e = 0; e < 8; e++)
        for (int f = 0; f < 4; f++) reg_write(engine(l, E_EDITOR + 16 * e + 4 * f), random32());
      for (int i = 0; i < 8; i++) reg_write(engine(l, E_TPL_DATA + 4 * i), random32());
    end
    for (int l = 0; l < LINKS; l++) begin
      reg_check(sequencer(l, SEQ_START));
      reg_check(sequencer(l, SEQ_END));
      reg_check(sequencer(l, SEQ_LOOPS));
      reg_check(engine(l, E_RATE));
      reg_check(engine(l, E_DEPTH));
      reg_check(engine(l, E_SEQ));
      reg_check(engine(l, E_PRBS_SEED));
      for (int v = 0; v < VCS; v++) reg_check(engine(l, E_CREDIT + 4 * v));
      for (int m = 0; m < 4; m++) reg_check(engine(l, E_BYTE_MASK + 4 * m));
      for (int e = 0; e < 8; e++)
        for (int f = 0; f < 4; f++) reg_check(engine(l, E_EDITOR + 16 * e + 4 * f));
      for (int i = 0; i < 8; i++) reg_check(engine(l, E_TPL_DATA + 4 * i));
    end

    // Writes to read-only registers are ignored
    foreach (read_only[i]) reg_write(read_only[i], random32());
    reg_write(engine(2, E_STATUS), 32'hFFFF_FFFF);
    reg_write(engine(2, E_DROPS), 32'hFFFF_FFFF);
    reg_write(engine(2, E_TPL_READ + 8), 32'hFFFF_FFFF);
    reg_write(statistic(1, C_NEW), 32'hFFFF_FFFF);
    reg_write(statistic(1, C_NEW) + 4, 32'hFFFF_FFFF);
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    expect_read(A_ID, ID_VALUE, "ID after a write to it");
    expect_read(A_ECC_CORRECTED, 0, "ECC_CORRECTED after a write to it");
    expect_read(A_EVENT_COUNT, 0, "EVENT_COUNT after a write to it");
    reg_check(A_STATUS);
    reg_check(engine(2, E_STATUS));
    reg_check(statistic(1, C_NEW));
    reg_check(statistic(1, C_NEW) + 4);

    // Write strobes: the script store takes whole words only (finding 20)
    reg_write(script(5), 32'hA5C3_0F96);
    foreach (strobes[i]) begin
      reg_write_strobe(script(5), random32(), strobes[i]);
      reg_check(script(5));
    end
    reg_write_strobe(engine(1, E_TPL_DATA), 32'h1234_5678, 4'h0);
    reg_check(engine(1, E_TPL_DATA));
    reg_write_strobe(engine(1, E_TPL_DATA), 32'h8765_4321, 4'h1);
    reg_check(engine(1, E_TPL_DATA));
    reg_write_strobe(engine(1, E_RATE), 32'h0000_1234, 4'h4);
    reg_check(engine(1, E_RATE));

    // Registers marked D are locked while the engine is enabled
    reg_write(engine(3, E_SEQ), 32'h0000_0123);
    enable_link(3, 1);
    reg_write(engine(3, E_SEQ), 32'h0000_0456);
    reg_write(engine(3, E_CREDIT + 4), 32'h0000_0077);
    reg_write(engine(3, E_PRBS_SEED), 32'h0000_1111);
    reg_write(engine(3, E_BYTE_MASK + 4), 32'h0000_2222);
    reg_write(engine(3, E_EDITOR + 4), 32'h0000_3333);
    reg_write(engine(3, E_RATE), 32'h0000_8000);
    reg_write(engine(3, E_DEPTH), 32'h0000_0003);
    reg_write(engine(3, E_TPL_DATA + 12), 32'h0000_4444);
    reg_check(engine(3, E_SEQ));
    reg_check(engine(3, E_CREDIT + 4));
    reg_check(engine(3, E_PRBS_SEED));
    reg_check(engine(3, E_BYTE_MASK + 4));
    reg_check(engine(3, E_EDITOR + 4));
    reg_check(engine(3, E_RATE));
    reg_check(engine(3, E_DEPTH));
    reg_check(engine(3, E_TPL_DATA + 12));
    enable_link(3, 0);

    // A read and a write taken in one cycle: the read returns the new value
    for (int k = 0; k < 4; k++) begin
      bit [31:0] value = random32() & 32'h7FF;
      bit [31:0] seen;
      bit [1:0] read_resp;
      bit [1:0] write_resp;
      int read_latency;
      int write_latency;
      bit read_aborted;
      bit write_aborted;
      fork
        u_axi.write(sequencer(k, SEQ_START), value, 4'hF, write_resp, write_latency, write_aborted);
        u_axi.read(sequencer(k, SEQ_START), seen, read_resp, read_latency, read_aborted);
      join
      chip.apply_write(sequencer(k, SEQ_START), value, 4'hF);
      checks++;
      if (u_axi.aw_edge != u_axi.ar_edge) fail($sformatf("write and read issued together were taken at edges %0d and %0d", u_axi.aw_edge, u_axi.ar_edge));
      else if (seen[10:0] != value[10:0]) fail($sformatf("read taken with a write returned %08h, not the written %08h", seen, value));
    end

    // Template store, including a rewrite with fewer ones (finding 16)
    load_template(0, 0, {256{1'b1}});
    read_template(0, 0);
    load_template(0, 0, {8{32'h0100_0080}});
    read_template(0, 0);
    load_template(2, 63, random_template());
    load_template(2, 62, random_template());
    read_template(2, 63);
    read_template(2, 62);

    // Script store and its check bits
    reg_write(script(100), 32'h1357_9BDF);
    reg_write(A_ECC_INJECT, 32'h0000_0004);
    reg_check(A_ECC_INJECT);
    reg_write(script(101), 32'h2468_ACE0);
    reg_check(A_ECC_INJECT);
    reg_write(A_ECC_INJECT, 32'h0000_0021);
    reg_write(script(102), 32'hFEDC_BA98);
    reg_check(script(100));
    reg_check(script(101));
    reg_check(script(102));
    reg_check(script(2047));

    // Random accesses over every window, with gaps and response back-pressure (finding 11)
    u_axi.response_delay_max = 3;
    for (int n = 0; n < 160; n++) begin
      int pick = random_range(0, 11);
      int l = random_range(0, 3);
      u_axi.cycles(random_range(0, 3));
      case (pick)
        0: reg_check(A_ID);
        1: reg_check(A_TIMESTAMP_LO);
        2: reg_check(statistic(l, random_range(0, 6)) + 16'(4 * random_range(0, 1)));
        3: reg_check(script(random_range(100, 102)));
        4: reg_write(sequencer(l, SEQ_LOOPS), random32());
        5: reg_check(sequencer(l, random_range(0, 3) * 4));
        6: reg_write(engine(l, E_TPL_DATA + 4 * random_range(0, 7)), random32());
        7: reg_check(engine(l, E_TPL_DATA + 4 * random_range(0, 7)));
        8: reg_check(engine(l, random_range(0, 7) * 4));
        9: reg_check(engine(l, E_CREDIT + 4 * random_range(0, 7)));
        10: reg_check(A_LOG + 16'(16 * random_range(0, 255) + 4 * random_range(1, 3)));
        default: reg_check(holes[random_range(0, holes.size() - 1)]);
      endcase
    end
    u_axi.response_delay_max = 0;
    reg_check(A_TIMESTAMP_LO);
    cycles(100);
    reg_check(A_TIMESTAMP_LO);
  endtask

  // Line rate on all four links, the power workload
  task automatic test_workload();
    bit [31:0] words [$];
    longint window_start;
    longint counts [LINKS];
    real lowest = 1.0e9;
    $display("BENCH NOTE test workload");
    for (int l = 0; l < LINKS; l++) begin
      configure_link(l, 12'(random32()), 64, 6);
      words.delete();
      for (int i = 0; i < 16; i++)
        words.push_back(burst_word((3 * i + l) % 8, i % 6, 6'(random32()), i % 4, random_range(200, 300)));
      write_script(512 * l, words);
      partner_traffic(l);
    end
    for (int l = 0; l < LINKS; l++) enable_link(l, 1);
    for (int l = 0; l < LINKS; l++) seq_run(l, 512 * l, 512 * l + 15, 1);
    for (int l = 0; l < LINKS; l++) wait_takes(l, 1, 2000);
    cycles(300);

    // Measured window, with no register traffic
    window_start = edge_count;
    for (int l = 0; l < LINKS; l++) counts[l] = new_takes[l];
    cycles(3000);
    for (int l = 0; l < LINKS; l++) begin
      real gbps = 256.0 * real'(new_takes[l] - counts[l]) / real'(longint'(edge_count) - window_start);
      $display("BENCH NOTE link %0d carried %0d flits in %0d cycles", l, new_takes[l] - counts[l], longint'(edge_count) - window_start);
      if (gbps < lowest) lowest = gbps;
    end
    if (lowest == 256.0) $display("FIGURE link_gbps 256");
    else $display("FIGURE link_gbps %0.3f", lowest);
    checks++;
    if (lowest < 256.0) fail($sformatf("workload: lowest link carried %0.3f Gb/s, the target is 256", lowest));

    quiesce_all(4000);
    check_events(8);
  endtask

  // Issue gaps of a full bucket that drains at one token per flit
  function automatic void bucket_gaps(input int rate, input int depth, input int flits, ref int gaps [$]);
    longint cap = longint'(depth == 0 ? 1 : depth) * 65536;
    longint tokens = cap;
    int issued = 0;
    int last = -1;
    for (int t = 0; issued < flits && t < 1000000; t++) begin
      bit issue = tokens >= 65536;
      if (issue) begin
        if (last >= 0) gaps.push_back(t - last - 1);
        last = t;
        issued++;
      end
      tokens = tokens + rate - (issue ? 65536 : 0);
      if (tokens > cap) tokens = cap;
    end
  endfunction

  task automatic read_statistic(int l, int c, output longint value);
    bit [31:0] low;
    bit [31:0] high;
    bit [1:0] resp;
    raw_read(statistic(l, c), low, resp);
    raw_read(statistic(l, c) + 4, high, resp);
    value = {high, low};
  endtask

  // The token bucket refills when CTRL.enable is set
  task automatic bucket_refill(int l);
    bit [31:0] words [$];
    int gaps [$];
    reg_write(engine(l, E_RATE), 32'h0400);
    reg_write(engine(l, E_DEPTH), 4);
    words.push_back(burst_word(6, 0, 6'h0, 1, 8));
    words.push_back(burst_word(7, 1, 6'h0, 1, 6));
    write_script(512 * l + 240, words);
    seq_run(l, 512 * l + 240, 512 * l + 240, 1);
    quiesce(l, 2000);
    enable_link(l, 0);
    enable_link(l, 1);
    queue[l].edges.delete();
    record_takes[l] = 1;
    seq_run(l, 512 * l + 241, 512 * l + 241, 1);
    quiesce(l, 2000);
    record_takes[l] = 0;
    bucket_gaps(32'h0400, 4, 6, gaps);
    checks++;
    for (int i = 1; i < queue[l].edges.size() && i <= gaps.size(); i++) begin
      if (int'(queue[l].edges[i] - queue[l].edges[i - 1] - 1) != gaps[i - 1]) begin
        fail($sformatf("link %0d: after CTRL.enable the bucket gave gap %0d after flit %0d, a full bucket gives %0d",
                       l, queue[l].edges[i] - queue[l].edges[i - 1] - 1, i - 1, gaps[i - 1]));
        break;
      end
    end
    reg_write(engine(l, E_RATE), 32'h0001_0000);
    reg_write(engine(l, E_DEPTH), 8);
  endtask

  // Bursts of 1, 4 and 4096 flits, the token bucket and template accesses at line rate (findings 14, 15, 22)
  task automatic test_line_rate();
    bit [31:0] words [$];
    int rates [4] = '{32'h8000, 32'h5555, 32'h3000, 32'hC000};
    int depths [4] = '{1, 3, 0, 2};
    $display("BENCH NOTE test line_rate");
    for (int l = 0; l < LINKS; l++) begin
      configure_link(l, 12'(random32()), 255, 2);
      partner_traffic(l);
      credit_delay[l] = 4;
    end
    for (int l = 0; l < LINKS; l++) enable_link(l, 1);

    // Bursts of one flit on one VC, one link alone
    words.delete();
    for (int i = 0; i < 64; i++) words.push_back(burst_word(3, i % 2, 6'h0, 1, 1));
    write_script(0, words);
    queue[0].edges.delete();
    record_takes[0] = 1;
    seq_run(0, 0, 63, 8);
    quiesce(0, 3000);
    record_takes[0] = 0;
    begin
      real gbps = sustained_gbps(0, 32, 440);
      $display("BENCH NOTE link 0 alone, bursts of 1 on one VC: %0.3f Gb/s", gbps);
      $display("FIGURE single_flit_bursts_gbps %0.3f", gbps);
    end

    // Bursts of four on one VC per link, all links together
    for (int l = 0; l < LINKS; l++) begin
      words.delete();
      for (int i = 0; i < 32; i++) words.push_back(burst_word(l + 1, i % 2, 6'(random32()), 2, 4));
      write_script(512 * l + 64, words);
      queue[l].edges.delete();
      record_takes[l] = 1;
    end
    for (int l = 0; l < LINKS; l++) seq_run(l, 512 * l + 64, 512 * l + 95, 8);
    begin
      bit [31:0] data;
      bit [1:0] resp;
      raw_read(A_STATUS, data, resp);
      checks++;
      if (data[3:0] != 4'hF) fail($sformatf("STATUS reads %08h while all four links fetch", data));
      for (int l = 0; l < LINKS; l++) begin
        raw_read(sequencer(l, SEQ_CTRL), data, resp);
        checks++;
        if (!data[0] || data[26:16] < 11'(512 * l + 64) || data[26:16] > 11'(512 * l + 95))
          fail($sformatf("link %0d fetching reads SEQ_CTRL %08h", l, data));
      end
    end
    quiesce_all(4000);
    for (int l = 0; l < LINKS; l++) begin
      record_takes[l] = 0;
      expect_rate(l, "bursts of 4 on one VC, four links", 96, 96);
    end

    // A 4096-flit burst followed by another on the same VC
    for (int l = 0; l < LINKS; l++) begin
      words.delete();
      words.push_back(burst_word(5, 0, 6'h0F, 1, 4096));
      words.push_back(burst_word(5, 1, 6'h03, 2, 64));
      write_script(512 * l + 100, words);
      queue[l].edges.delete();
      record_takes[l] = 1;
    end
    for (int l = 0; l < LINKS; l++) seq_run(l, 512 * l + 100, 512 * l + 101, 1);
    quiesce_all(12000);
    for (int l = 0; l < LINKS; l++) begin
      record_takes[l] = 0;
      expect_rate(l, "4096 and 64 flits on one VC", 0, 0);
    end

    // Script-store reads while all four sequencers fetch, at the same latency as when idle
    for (int l = 0; l < LINKS; l++) seq_run(l, 512 * l + 64, 512 * l + 95, 2);
    for (int l = 0; l < LINKS; l++) reg_check(script(512 * l + 64 + l));
    quiesce_all(4000);

    // Depth 1 at full rate
    reg_write(engine(1, E_DEPTH), 1);
    words.delete();
    words.push_back(burst_word(2, 0, 6'h0, 1, 256));
    write_script(512 + 200, words);
    queue[1].edges.delete();
    record_takes[1] = 1;
    seq_run(1, 512 + 200, 512 + 200, 1);
    quiesce(1, 2000);
    record_takes[1] = 0;
    expect_rate(1, "depth 1 at full rate", 0, 0);

    // Token bucket pattern and the shaper-stall count
    for (int k = 0; k < 4; k++) begin
      int gaps [$];
      longint count_before;
      longint count_after;
      int total = 0;
      reg_write(engine(1, E_RATE), 32'(rates[k]));
      reg_write(engine(1, E_DEPTH), 32'(depths[k]));
      cycles(64);
      read_statistic(1, C_SHAPER_STALL, count_before);
      words.delete();
      words.push_back(burst_word(k, 1, 6'h5, 3, 40));
      write_script(512 + 210 + k, words);
      queue[1].edges.delete();
      record_takes[1] = 1;
      seq_run(1, 512 + 210 + k, 512 + 210 + k, 1);
      quiesce(1, 2000);
      record_takes[1] = 0;
      bucket_gaps(rates[k], depths[k], 40, gaps);
      checks++;
      for (int i = 1; i < queue[1].edges.size() && i <= gaps.size(); i++) begin
        int seen = int'(queue[1].edges[i] - queue[1].edges[i - 1] - 1);
        total += gaps[i - 1];
        if (seen != gaps[i - 1]) begin
          fail($sformatf("token bucket rate %05h depth %0d: gap %0d after flit %0d, expected %0d", rates[k], depths[k], seen, i - 1, gaps[i - 1]));
          break;
        end
      end
      read_statistic(1, C_SHAPER_STALL, count_after);
      checks++;
      if (count_after - count_before != longint'(total))
        fail($sformatf("token bucket rate %05h depth %0d: %0d shaper-stall cycles counted, %0d expected", rates[k], depths[k], count_after - count_before, total));
    end

    // The bucket starts full when the engine is enabled, on every link
    fork
      bucket_refill(0);
      bucket_refill(1);
      bucket_refill(2);
      bucket_refill(3);
    join
    reg_write(engine(1, E_RATE), 32'h0001_0000);
    reg_write(engine(1, E_DEPTH), 8);

    // Template commits and reads in a line-rate burst: one idle cycle each
    begin
      longint accesses_done;
      words.delete();
      words.push_back(burst_word(4, 0, 6'h0, 1, 1500));
      write_script(1024 + 220, words);
      seq_run(2, 1024 + 220, 1024 + 220, 1);
      wait_takes(2, 100, 1000);
      queue[2].edges.delete();
      record_takes[2] = 1;
      load_template(2, 0, random_template());
      read_template(2, 0);
      load_template(2, 0, random_template());
      load_template(2, 1, random_template());
      read_template(2, 1);
      accesses_done = edge_count;
      quiesce(2, 2000);
      record_takes[2] = 0;
      checks++;
      if (queue[2].edges.size() == 0 || queue[2].edges[queue[2].edges.size() - 1] < accesses_done + 8)
        fail("template access test: the burst ended before the accesses did");
      else if (take_gaps(2) != 5)
        fail($sformatf("five template-store accesses in a line-rate burst left %0d idle cycles, expected 5", take_gaps(2)));
    end

    // Credit-stall count
    begin
      longint count_before;
      longint count_after;
      longint start;
      int lower;
      int upper;
      enable_link(3, 0);
      reg_write(engine(3, E_CREDIT + 24), 0);
      enable_link(3, 1);
      auto_credit[3] = 0;
      read_statistic(3, C_CREDIT_STALL, count_before);
      words.delete();
      words.push_back(burst_word(6, 0, 6'h0, 1, 20));
      write_script(1536 + 230, words);
      queue[3].edges.delete();
      record_takes[3] = 1;
      start = edge_count;
      seq_run(3, 1536 + 230, 1536 + 230, 1);
      cycles(100);
      for (int i = 0; i < 20; i++) push_credit(3, 5 * i, 6, 1);
      quiesce(3, 2000);
      record_takes[3] = 0;
      auto_credit[3] = 1;
      read_statistic(3, C_CREDIT_STALL, count_after);
      lower = take_gaps(3);
      upper = lower + int'(queue[3].edges[0] - start);
      checks++;
      if (count_after - count_before < longint'(lower) || count_after - count_before > longint'(upper))
        fail($sformatf("%0d credit-stall cycles counted, expected %0d to %0d", count_after - count_before, lower, upper));
    end
    check_events(8);
  endtask

  // Throttled TX ports with two templates on two VCs, in new traffic and in replays (findings 1, 3, 4)
  task automatic test_stalls();
    bit [31:0] words [$];
    $display("BENCH NOTE test stalls");
    for (int l = 0; l < LINKS; l++) begin
      configure_link(l, 12'(random32()), 32, 10);
      partner_traffic(l);
      words.delete();
      for (int i = 0; i < 2; i++) begin
        words.push_back(burst_word(2, 3, 6'(random32()), random_range(0, 3), 150));
        words.push_back(burst_word(5, 9, 6'(random32()), random_range(0, 3), 150));
      end
      write_script(512 * l, words);
    end
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 70;
    ready_mode[1] = READY_TOGGLE;
    ready_mode[2] = READY_DIPS;
    ready_percent[2] = 16;
    ready_mode[3] = READY_DROPS;
    ready_percent[3] = 12;
    for (int l = 0; l < LINKS; l++) enable_link(l, 1);
    for (int l = 0; l < LINKS; l++) seq_run(l, 512 * l, 512 * l + 3, 1);
    for (int k = 0; k < 5; k++) begin
      cycles(150);
      for (int l = 0; l < LINKS; l++) push_nak(l, random_range(0, 7), K_BACK, random_range(2, 40));
    end
    quiesce_all(8000);
    for (int l = 0; l < LINKS; l++) ready_mode[l] = READY_HIGH;

    // A long TX stall with credits returned every cycle and the script still feeding (finding 3)
    enable_link(0, 0);
    for (int v = 0; v < VCS; v++) reg_write(engine(0, E_CREDIT + 4 * v), 2);
    enable_link(0, 1);
    auto_credit[0] = 0;
    words.delete();
    for (int i = 0; i < 8; i++) words.push_back(burst_word(i % 4, 3 + 6 * (i % 2), 6'(random32()), i % 4, 25));
    write_script(100, words);
    seq_run(0, 100, 107, 1);
    wait_takes(0, 1, 1000);
    ready_mode[0] = READY_LOW;
    cycles(20);
    storm_credit_word[0] = 32'h0000_0100;
    storm_credit_vcs[0] = 4;
    storm_credit_next[0] = 0;
    storm_credit[0] = 1;
    cycles(192);
    storm_credit[0] = 0;
    cycles(100);
    ready_mode[0] = READY_HIGH;
    quiesce(0, 3000);
    auto_credit[0] = 1;
    check_events(8);
  endtask

  // NAKs at every alignment against the pipeline, the skid buffer and a replay (findings 5, 6, 19)
  task automatic replay_sweep(int l);
    wait_takes(l, 20, 2000);

    // After ready drops of 0 to 3 cycles, a NAK 0 to 5 cycles later
    for (int drop = 0; drop < 4; drop++) begin
      for (int offset = 0; offset < 6; offset++) begin
        repeat (drop) queue[l].ready.push_back(0);
        push_nak(l, drop + offset, K_BACK, 1 + (drop * 6 + offset + l) % 12);
        cycles(drop + offset + 2);
        wait_replay_done(l, 600);
        cycles(random_range(1, 9));
      end
    end

    // A NAK in each of the last cycles of a replay, and just after it
    for (int offset = -3; offset <= 1; offset++) begin
      for (int delay = 0; delay < 2; delay++) begin
        trigger[l].on_replay = 1;
        trigger[l].relative = FROM_COVER;
        trigger[l].offset = offset;
        trigger[l].delay = delay;
        trigger[l].kind = delay == 0 ? K_TARGET : K_BACK;
        trigger[l].value = 6;
        trigger[l].active = 1;
        push_nak(l, 0, K_BACK, 10);
        cycles(4);
        wait_replay_done(l, 800);
        cycles(4);
        wait_replay_done(l, 800);
        trigger[l].active = 0;
        cycles(random_range(2, 6));
      end
    end

    // Ready toggling, then random, through a replay with a restart in it
    ready_mode[l] = READY_TOGGLE;
    trigger[l].on_replay = 1;
    trigger[l].relative = FROM_COVER;
    trigger[l].offset = -20;
    trigger[l].delay = 1;
    trigger[l].kind = K_BACK;
    trigger[l].value = 30;
    trigger[l].active = 1;
    push_nak(l, 3, K_BACK, 40);
    cycles(6);
    wait_replay_done(l, 1000);
    trigger[l].active = 0;
    ready_mode[l] = READY_RANDOM;
    ready_percent[l] = 55;
    push_nak(l, 2, K_BACK, 50);
    cycles(6);
    wait_replay_done(l, 1000);
    ready_mode[l] = READY_HIGH;

    // A NAK while the port holds a flit with ready low
    for (int k = 0; k < 3; k++) begin
      cycles(10);
      repeat (6) queue[l].ready.push_back(0);
      push_nak(l, 1 + k, k == 0 ? K_NEWEST : K_BACK, 3 + k);
      cycles(8);
      wait_replay_done(l, 600);
    end
  endtask

  // A NAK with the pipeline empty, and as a burst starts to fill it
  task automatic replay_edges(int l);
    bit [31:0] words [$];
    auto_ack[l] = 0;
    for (int d = 0; d < 4; d++) begin
      words.delete();
      words.push_back(burst_word(1 + d, 0, 6'h3, 1, 12));
      write_script(512 * l + 300 + d, words);
      trigger[l].on_replay = 0;
      trigger[l].relative = FROM_ZERO;
      trigger[l].offset = int'(chip.link[l].next_seq);
      trigger[l].delay = d;
      trigger[l].kind = K_OLDEST;
      trigger[l].value = 0;
      trigger[l].active = 1;
      seq_run(l, 512 * l + 300 + d, 512 * l + 300 + d, 1);
      wait_idle(l, 800);
      trigger[l].active = 0;
      push_nak(l, 0, K_OLDEST, 0);
      cycles(3);
      wait_replay_done(l, 400);
      push_ack(l, 0, K_NEWEST, 0);
      cycles(4);
    end
    auto_ack[l] = 1;
  endtask

  task automatic test_replay();
    bit [31:0] words [$];
    $display("BENCH NOTE test replay");
    for (int l = 0; l < LINKS; l++) begin
      configure_link(l, 12'(random32()), 128, 4);
      partner_traffic(l);
      ack_interval[l] = 24;
      words.delete();
      burst_script(words, 8, 0, 7, 4, 300, 400);
      write_script(512 * l, words);
    end
    for (int l = 0; l < LINKS; l++) enable_link(l, 1);
    for (int l = 0; l < LINKS; l++) seq_run(l, 512 * l, 512 * l + 7, 1);
    fork
      replay_sweep(0);
      replay_sweep(1);
      replay_sweep(2);
      replay_sweep(3);
    join
    quiesce_all(6000);
    for (int l = 0; l < LINKS; l++) replay_edges(l);
    quiesce_all(2000);
    for (int l = 0; l < LINKS; l++) begin
      checks++;
      $display("BENCH NOTE link %0d: %0d replays, latency measured %0d times, worst %0d", l, chip.link[l].replays_started, chip.link[l].latency_count, chip.link[l].latency_max);
      if (chip.link[l].latency_count < 20) fail($sformatf("link %0d: replay latency measured only %0d times", l, chip.link[l].latency_count));
    end
    check_events(32);
  endtask

  task automatic wait_stalled(int l, int quiet_cycles, int timeout);
    longint start = edge_count;
    while (chip.link[l].last_take_edge <= start || longint'(edge_count) - chip.link[l].last_take_edge < quiet_cycles) begin
      if (longint'(edge_count) - start > timeout) begin
        fail($sformatf("link %0d still sending after %0d cycles", l, timeout));
        return;
      end
      cycles(4);
    end
  endtask

  task automatic expect_full_window(int l);
    bit [31:0] status;
    bit [1:0] resp;
    raw_read(engine(l, E_STATUS), status, resp);
    checks++;
    if (chip.link[l].outstanding() != WINDOW)
      fail($sformatf("link %0d stopped with %0d flits outstanding, the window is %0d", l, chip.link[l].outstanding(), WINDOW));
    if (status[8:0] != 9'd256 || status[24])
      fail($sformatf("link %0d with a full window reads ENG_STATUS %08h", l, status));
  endtask

  // Issue stops at 256 outstanding, and the whole window and then a second lap of
  // the store are replayed, with a credit returned in every cycle of the first
  // replay (findings 2, 3, 16)
  task automatic full_window(int l);
    bit [31:0] words [$];
    bit [31:0] status;
    bit [1:0] resp;
    auto_ack[l] = 0;
    words.push_back(burst_word(0, 0, 6'(random32()), 1, 130));
    words.push_back(burst_word(5, 1, 6'(random32()), 2, 130));
    words.push_back(burst_word(2, 2, 6'(random32()), 3, 200));
    words.push_back(burst_word(7, 3, 6'(random32()), 0, 200));
    write_script(512 * l + 400, words);
    seq_run(l, 512 * l + 400, 512 * l + 403, 1);
    wait_stalled(l, 60, 3000);
    expect_full_window(l);
    auto_credit[l] = 0;
    cycles(10);
    storm_credit_word[l] = 32'h0000_0100;
    storm_credit_vcs[l] = 8;
    storm_credit_next[l] = 0;
    storm_credit[l] = 1;
    push_nak(l, 0, K_OLDEST, 0);
    cycles(20);
    raw_read(engine(l, E_STATUS), status, resp);
    checks++;
    if (!status[16] || status[24]) fail($sformatf("link %0d in a 256-flit replay reads ENG_STATUS %08h", l, status));
    wait_replay_done(l, 2000);
    storm_credit[l] = 0;
    auto_credit[l] = 1;
    auto_ack[l] = 1;
    wait_takes(l, 300, 3000);
    push_nak(l, 0, K_BACK, 200);
    cycles(4);
    wait_replay_done(l, 2000);
    quiesce(l, 3000);
  endtask

  // Duplicate, inside and outside ACKs and NAKs, both in one cycle near and
  // far apart, and NAKs of the next number (finding 23)
  task automatic ack_nak_rules(int l);
    bit [31:0] words [$];
    auto_ack[l] = 0;
    words.delete();
    words.push_back(burst_word(3, 0, 6'h0, 1, 200));
    write_script(512 * l + 410, words);
    seq_run(l, 512 * l + 410, 512 * l + 410, 1);
    wait_idle(l, 1000);
    chip.link[l].finish_check();
    begin
      bit [11:0] base = chip.link[l].last_ack;
      push_ack(l, 0, K_DUPLICATE, 0);
      push_ack(l, 2, K_LITERAL, int'(seq_add(base, 5)));
      push_ack(l, 4, K_OUTSIDE, 5);
      push_nak(l, 6, K_OUTSIDE, 7);
      push_nak(l, 8, K_DUPLICATE, 0);
      push_ack(l, 10, K_LITERAL, int'(seq_add(base, 20)));
      push_nak(l, 10, K_LITERAL, int'(seq_add(base, 15)));
      push_ack(l, 12, K_LITERAL, int'(seq_add(base, 100)));
      push_nak(l, 12, K_LITERAL, int'(seq_add(base, 30)));
      cycles(16);
      check_link_registers(l);
      begin
        int offset = 105;
        while (seq_add(base, offset) & 12'h040) offset++;
        push_ack(l, 0, K_LITERAL, int'(seq_add(base, offset)));
        push_nak(l, 0, K_LITERAL, int'(seq_add(base, offset + 10)));
        cycles(4);
        wait_replay_done(l, 400);
      end

      // A NAK of the next number ends a running replay
      push_nak(l, 0, K_LITERAL, int'(seq_add(base, 190)));
      push_nak(l, 8, K_NEXT, 0);
      cycles(40);
      check_link_registers(l);
      push_nak(l, 0, K_OUTSIDE, 1);
      cycles(4);
    end

    // A NAK of the next number acknowledges everything and replays nothing
    begin
      longint replays = replay_takes[l];
      push_nak(l, 0, K_NEXT, 0);
      cycles(20);
      checks++;
      if (replay_takes[l] != replays) fail("a NAK of the next number started a replay");
      check_link_registers(l);
    end
    auto_ack[l] = 1;
  endtask

  // The replay window, ACK and NAK rules, credits at 255 (findings 2, 3, 16, 23)
  task automatic test_window();
    bit [31:0] words [$];
    $display("BENCH NOTE test window");
    configure_link(0, 12'(random32()), 64, 4);
    configure_link(1, 12'(random32()), 64, 2);
    configure_link(2, 12'(random32()), 64, 2);
    configure_link(3, 12'd4000, 64, 2);
    for (int l = 0; l < LINKS; l++) begin
      partner_traffic(l);
      enable_link(l, 1);
    end

    // ACKs withheld until issue stops, then the oldest entry NAKed, on every link
    fork
      full_window(0);
      full_window(1);
      full_window(2);
      full_window(3);
    join

    // ACK and NAK rules on every link
    fork
      ack_nak_rules(0);
      ack_nak_rules(1);
      ack_nak_rules(2);
      ack_nak_rules(3);
    join

    // A credit return and an issue in one cycle at 255 credits
    begin
      longint count_before;
      longint count_after;
      longint start;
      int returns;
      enable_link(2, 0);
      reg_write(engine(2, E_CREDIT + 16), 255);
      enable_link(2, 1);
      auto_credit[2] = 0;
      chip.link[2].manual_overflow = 1;
      read_statistic(2, C_PROTOCOL, count_before);
      words.delete();
      words.push_back(burst_word(4, 0, 6'h0, 1, 1));
      write_script(700, words);
      storm_credit_word[2] = 32'h0000_0104;
      storm_credit_vcs[2] = 0;
      storm_count[2] = 0;
      start = edge_count;
      storm_credit[2] = 1;
      cycles(8);
      seq_run(2, 700, 700, 1);
      wait_takes(2, 1, 400);
      cycles(8);
      storm_credit[2] = 0;
      returns = storm_count[2];
      cycles(12);
      read_statistic(2, C_PROTOCOL, count_after);
      checks++;
      if (count_after - count_before != longint'(returns - 1))
        fail($sformatf("%0d returns at 255 credits around one issue counted %0d protocol errors, expected %0d", returns, count_after - count_before, returns - 1));
      for (int i = 0; i < returns - 1; i++) chip.add_event(2, EV_CREDIT_OVERFLOW, 44'h0104, start, edge_count);
      chip.link[2].stat[C_PROTOCOL] += returns - 1;
      chip.link[2].manual_overflow = 0;
      auto_credit[2] = 1;
      quiesce(2, 1000);
    end

    // A full window across the sequence wrap, then a NAK of the newest entry
    enable_link(3, 0);
    reg_write(engine(3, E_SEQ), 4000);
    enable_link(3, 1);
    auto_ack[3] = 0;
    words.delete();
    words.push_back(burst_word(6, 1, 6'h0, 2, 300));
    write_script(800, words);
    seq_run(3, 800, 800, 1);
    wait_stalled(3, 60, 3000);
    expect_full_window(3);
    push_nak(3, 0, K_NEWEST, 0);
    cycles(4);
    wait_replay_done(3, 400);
    push_ack(3, 4, K_NEWEST, 0);
    auto_ack[3] = 1;
    quiesce(3, 2000);
    check_events(16);
  endtask

  // A NAK, an outside ACK and a credit overflow in one cycle (finding 17)
  task automatic three_events(int l);
    bit [31:0] words [$];
    auto_ack[l] = 0;
    words.push_back(burst_word(2, 1, 6'h0, 1, 30));
    write_script(512 * l + 420, words);
    seq_run(l, 512 * l + 420, 512 * l + 420, 1);
    wait_idle(l, 1000);
    chip.link[l].finish_check();
    enable_link(l, 0);
    reg_write(engine(l, E_CREDIT + 20), 255);
    enable_link(l, 1);
    push_nak(l, 2, K_OLDEST, 0);
    push_ack(l, 2, K_OUTSIDE, 9 + 4 * l);
    push_credit(l, 2, 5, 7);
    cycles(6);
    wait_replay_done(l, 400);
    push_ack(l, 2, K_NEWEST, 0);
    cycles(8);
    check_link_registers(l);
    auto_ack[l] = 1;
  endtask

  // Three events every cycle overflow the engine's own queue
  task automatic engine_flood(int l);
    bit [31:0] data;
    bit [1:0] resp;
    enable_link(l, 0);
    reg_write(engine(l, E_CREDIT + 20), 255);
    enable_link(l, 1);
    storm_credit_word[l] = 32'h0000_0105;
    storm_credit_vcs[l] = 0;
    for (int i = 0; i < 24; i++) push_nak(l, 2 + i, K_OUTSIDE, i);
    cycles(1);
    storm_ack[l] = 1;
    storm_credit[l] = 1;
    cycles(24);
    storm_ack[l] = 0;
    storm_credit[l] = 0;
    cycles(10);
    raw_read(engine(l, E_DROPS), data, resp);
    checks++;
    if (data[15:0] == 0) fail($sformatf("link %0d: three events every cycle for 24 cycles dropped none in the engine's queue", l));
    check_link_registers(l);
  endtask

  // Event log under load, several events in one cycle, queue drops (findings 9, 17)
  task automatic test_events();
    bit [31:0] words [$];
    bit [31:0] data;
    bit [1:0] resp;
    bit [31:0] drops_before [LINKS];
    $display("BENCH NOTE test events");
    for (int l = 0; l < LINKS; l++) begin
      configure_link(l, 12'(random32()), 32, 2);
      partner_traffic(l);
      words.delete();
      burst_script(words, 4, 0, 7, 2, 100, 150);
      write_script(512 * l, words);
      enable_link(l, 1);
    end
    for (int l = 0; l < LINKS; l++) seq_run(l, 512 * l, 512 * l + 3, 1);
    raw_read(A_LOG + 16'h40, data, resp);

    // Stale ACKs every cycle on every link while software reads the log
    for (int l = 0; l < LINKS; l++) raw_read(A_EVENT_DROPS + 16'(4 * l), drops_before[l], resp);
    for (int l = 0; l < LINKS; l++) storm_ack[l] = 1;
    for (int n = 0; n < 24; n++) begin
      raw_read(A_LOG + 16'(16 * random_range(0, 40)), data, resp);
      if (resp != RESP_OKAY) fail($sformatf("log read under load: response %0d", resp));
      raw_read(A_EVENT_DROPS + 16'(4 * random_range(0, 4)), data, resp);
      reg_check(statistic(random_range(0, 3), random_range(0, 6)));
      reg_check(A_EVENT_COUNT);
    end
    for (int l = 0; l < LINKS; l++) storm_ack[l] = 0;
    cycles(20);

    // The drain is round robin, so four equal floods lose equal shares
    begin
      int low = 1 << 30;
      int high = 0;
      for (int l = 0; l < LINKS; l++) begin
        int lost;
        raw_read(A_EVENT_DROPS + 16'(4 * l), data, resp);
        lost = int'(data - drops_before[l]);
        if (lost < low) low = lost;
        if (lost > high) high = lost;
      end
      checks++;
      $display("BENCH NOTE four equal floods dropped %0d to %0d events per source", low, high);
      if (high - low > 8 + high / 10) fail($sformatf("four equal floods dropped %0d to %0d events per source", low, high));
    end

    // Duplicates every cycle raise nothing
    for (int l = 0; l < LINKS; l++) storm_ack[l] = 2;
    cycles(100);
    for (int l = 0; l < LINKS; l++) storm_ack[l] = 0;
    quiesce_all(4000);
    check_events(32);

    // Several events in one cycle, on every engine
    for (int l = 0; l < LINKS; l++) three_events(l);
    for (int l = 0; l < LINKS; l++) begin
      engine_flood(l);
      check_events(80);
    end

    // Corrected errors fetched while three engines flood the log overflow the sequencer's queue
    for (int i = 0; i < 16; i++) begin
      reg_write(A_ECC_INJECT, 32'(1 << (i % 7)));
      reg_write(script(1800 + i), burst_word(i % 8, i % 2, 6'h0, 1, 1));
    end
    for (int l = 0; l < 3; l++) storm_ack[l] = 1;
    seq_run(3, 1800, 1815, 4);
    wait_idle(3, 2000);
    for (int l = 0; l < 3; l++) storm_ack[l] = 0;
    quiesce(3, 1000);
    raw_read(A_EVENT_DROPS + 16, data, resp);
    $display("BENCH NOTE the sequencer's queue dropped %0d of %0d events", data, chip.generated[4]);
    reg_check(A_ECC_CORRECTED);
    check_events(64);
    sequencer_burst(1840);
    sequencer_burst(1860);
  endtask

  // Twelve corrected errors in a row against a slow drain. The log must keep
  // the events that found room in the sequencer's queue, in order and with the
  // first four of the burst among them, and nothing that was dropped.
  task automatic sequencer_burst(int base);
    bit [31:0] data;
    bit [1:0] resp;
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    int first_expected = chip.expected.size();
    int raised [$];
    int kept [$];
    int position = 0;

    for (int i = 0; i < 12; i++) begin
      reg_write(A_ECC_INJECT, 32'(1 << ((i + base) % 7)));
      reg_write(script(base + i), burst_word(i % 8, i % 2, 6'h0, 1, 1));
    end
    raw_read(A_EVENT_COUNT, count_before, resp);
    raw_read(A_EVENT_DROPS + 16, drops_before, resp);

    // Three engines flood the log only while the burst is fetched
    for (int l = 0; l < 3; l++) storm_ack[l] = 1;
    seq_run(3, base, base + 11, 1);
    cycles(40);
    for (int l = 0; l < 3; l++) storm_ack[l] = 0;
    quiesce(3, 1000);
    raw_read(A_EVENT_COUNT, count_after, resp);
    raw_read(A_EVENT_DROPS + 16, drops_after, resp);

    for (int i = first_expected; i < chip.expected.size(); i++)
      if (chip.expected[i].source == 4) raised.push_back(int'(chip.expected[i].data[10:0]));
    checks++;
    if (raised.size() != 12 || count_after - count_before > LOG_ENTRIES - 16) begin
      fail($sformatf("sequencer burst at %0d: %0d events raised and %0d logged, the log cannot be read back", base, raised.size(), count_after - count_before));
      return;
    end

    // Every entry written since the burst began, oldest first
    for (int n = int'(count_before); n < int'(count_after); n++) begin
      bit [31:0] words [4];
      int entry = n % LOG_ENTRIES;
      for (int w = 0; w < 4; w++) raw_read(A_LOG + 16'(16 * entry + 4 * w), words[w], resp);
      chip.check_log_entry(entry, words[0], words[1], words[2], words[3]);
      if (words[3][26:24] == 3'd4) kept.push_back(int'(words[2][10:0]));
    end
    log_checked = int'(count_after);

    $display("BENCH NOTE sequencer burst at %0d: %0d of 12 corrected errors logged, %0d dropped", base, kept.size(), drops_after - drops_before);
    checks++;
    if (kept.size() + int'(drops_after - drops_before) != 12 || drops_after == drops_before)
      fail($sformatf("sequencer burst at %0d: %0d logged and %0d dropped of 12", base, kept.size(), drops_after - drops_before));
    foreach (kept[k]) begin
      while (position < 12 && raised[position] != kept[k]) position++;
      if (position == 12) begin
        fail($sformatf("sequencer burst at %0d: logged address %0d is out of order or was never raised", base, kept[k]));
        break;
      end
      position++;
    end
    for (int i = 0; i < 4; i++) begin
      checks++;
      if (!(raised[i] inside {kept}))
        fail($sformatf("sequencer burst at %0d: event %0d of the burst (address %0d) found room but is not in the log", base, i, raised[i]));
    end
  endtask

  // A wait of 100 cycles holds back the next burst for that long, and a TX
  // stall inside the wait does not stretch it
  task automatic long_wait(int l);
    bit [31:0] words [$];
    longint gaps [2];
    words.push_back(burst_word(0, 0, 6'h0, 1, 1));
    words.push_back(wait_word(100));
    words.push_back(burst_word(1, 1, 6'h0, 1, 1));
    write_script(1020 + 4 * l, words);
    for (int k = 0; k < 2; k++) begin
      queue[l].edges.delete();
      record_takes[l] = 1;
      seq_run(l, 1020 + 4 * l, 1022 + 4 * l, 1);
      if (k == 1) begin
        while (queue[l].edges.size() == 0) cycles(1);
        cycles(69);
        repeat (20) queue[l].ready.push_back(0);
      end
      quiesce(l, 2000);
      record_takes[l] = 0;
      gaps[k] = queue[l].edges.size() == 2 ? queue[l].edges[1] - queue[l].edges[0] : -1;
    end
    $display("BENCH NOTE link %0d: a wait of 100 separated two flits by %0d cycles, and by %0d with a stall in it", l, gaps[0], gaps[1]);
    checks++;
    if (gaps[0] < 100 || gaps[0] > 100 + RR_MARGIN)
      fail($sformatf("link %0d: a wait of 100 cycles between two flits left %0d cycles", l, gaps[0]));
    else if (gaps[1] != gaps[0])
      fail($sformatf("link %0d: a TX stall inside a wait of 100 moved the next flit from %0d to %0d cycles", l, gaps[0], gaps[1]));
  endtask

  // An abort while one-flit bursts stream, then the same script again in full.
  // The sequencer must count its prefetch room afresh from the abort's response.
  task automatic fast_abort(int l);
    bit [31:0] words [$];
    for (int i = 0; i < 16; i++) words.push_back(burst_word(i % 8, i % 4, 6'(i), i % 4, 1 + i % 3));
    write_script(1700 + 16 * l, words);
    seq_run(l, 1700 + 16 * l, 1715 + 16 * l, 0);
    wait_takes(l, 40 + 7 * l, 2000);
    reg_write(sequencer(l, SEQ_CTRL), 4);
    wait_idle(l, 2000);
    chip.link[l].resync_after_abort();
    check_link_registers(l);
    seq_run(l, 1700 + 16 * l, 1715 + 16 * l, 3);
    quiesce(l, 2000);
    abort_then_fill(l);
  endtask

  // An abort while the engine still takes words from a full prefetch FIFO,
  // then a script that parks a wait of 300 at the head, so the FIFO fills to
  // exactly eight words. Two-flit bursts on one VC keep the FIFO full and let
  // the engine take a word every other cycle until the abort reaches it. Any
  // prefetch room counted before the abort had finished would push a ninth
  // word over the wait.
  task automatic abort_then_fill(int l);
    bit [31:0] words [$];
    int base = 1820 + 12 * l;
    int stream = 1870 + 8 * l;
    longint gap;
    for (int i = 0; i < 8; i++) words.push_back(burst_word(l, i % 4, 6'h0, i % 4, 2));
    write_script(stream, words);
    words.delete();
    words.push_back(burst_word(0, 0, 6'h0, 0, 1));
    words.push_back(wait_word(300));
    for (int i = 1; i <= 10; i++) words.push_back(burst_word(i % 8, i % 4, 6'h0, 1, 1));
    write_script(base, words);

    seq_run(l, stream, stream + 7, 0);
    wait_takes(l, 30 + 5 * l, 2000);
    reg_write(sequencer(l, SEQ_CTRL), 4);
    wait_idle(l, 2000);
    chip.link[l].resync_after_abort();

    queue[l].edges.delete();
    record_takes[l] = 1;
    seq_run(l, base, base + 11, 1);
    quiesce(l, 3000);
    record_takes[l] = 0;
    gap = queue[l].edges.size() == 11 ? queue[l].edges[1] - queue[l].edges[0] : -1;
    $display("BENCH NOTE link %0d: after an abort, a wait of 300 separated the first two flits by %0d cycles", l, gap);
    checks++;
    if (queue[l].edges.size() != 11)
      fail($sformatf("link %0d: a script of 11 one-flit bursts after an abort sent %0d flits", l, queue[l].edges.size()));
    else if (gap < 300 || gap > 300 + RR_MARGIN)
      fail($sformatf("link %0d: a wait of 300 at the head of a full FIFO after an abort left %0d cycles", l, gap));
  endtask

  // Sequencer, stop, abort, SEC-DED and editors (findings 18, 21)
  task automatic test_script();
    bit [31:0] words [$];
    bit [31:0] data;
    bit [1:0] resp;
    $display("BENCH NOTE test script");
    for (int l = 0; l < LINKS; l++) begin
      configure_link(l, 12'(random32()), 64, 4);
      partner_traffic(l);
      enable_link(l, 1);
    end

    // Jump, wait, end address and loop count
    write_script(1000, '{burst_word(0, 0, 6'h1, 0, 5), wait_word(30), jump_word(1010), burst_word(7, 3, 6'h0, 0, 9)});
    write_script(1010, '{burst_word(1, 1, 6'h2, 1, 7), wait_word(5), burst_word(2, 2, 6'h4, 2, 6)});
    seq_run(0, 1000, 1012, 3);
    quiesce(0, 3000);

    // A long wait on every link, and an abort in a fast script with a restart
    fork
      long_wait(0);
      long_wait(1);
      long_wait(2);
      long_wait(3);
    join
    fork
      fast_abort(0);
      fast_abort(1);
      fast_abort(2);
      fast_abort(3);
    join

    // A stop word mid-script, and a restart
    write_script(1100, '{burst_word(2, 0, 6'h0, 1, 20), burst_word(3, 1, 6'h0, 1, 20), stop_word(), burst_word(4, 2, 6'h0, 1, 20)});
    seq_run(0, 1100, 1103, 0);
    quiesce(0, 2000);
    reg_check(sequencer(0, SEQ_CTRL));
    seq_run(0, 1100, 1103, 0);
    quiesce(0, 2000);

    // SEQ_CTRL stop in a running script, and a restart
    words.delete();
    burst_script(words, 16, 0, 7, 4, 30, 50);
    write_script(1200, words);
    seq_run(0, 1200, 1215, 0);
    wait_takes(0, 100, 2000);
    reg_write(sequencer(0, SEQ_CTRL), 2);
    wait_idle(0, 4000);
    chip.link[0].resync_after_stop();
    check_link_registers(0);
    reg_check(sequencer(0, SEQ_CTRL));
    reg_check(A_STATUS);
    seq_run(0, 1200, 1203, 1);
    quiesce(0, 3000);

    // Abort clears a VC stuck without credit
    enable_link(1, 0);
    reg_write(engine(1, E_CREDIT + 28), 0);
    enable_link(1, 1);
    write_script(1300, '{burst_word(7, 0, 6'h0, 0, 50), burst_word(6, 1, 6'h1, 1, 30)});
    seq_run(1, 1300, 1301, 1);
    wait_takes(1, 30, 1000);
    cycles(20);
    begin
      longint taken = new_takes[1];
      reg_write(sequencer(1, SEQ_CTRL), 4);

      // The abort's response comes once the slots and the FIFO are clear, and
      // with no credit on VC 7 nothing is left in the pipeline
      raw_read(engine(1, E_STATUS), data, resp);
      checks++;
      if (!data[24]) fail($sformatf("ENG_STATUS reads %08h right after an abort answered", data));
      cycles(PIPE_BOUND + 8);
      checks++;
      if (new_takes[1] - taken > 0) fail($sformatf("abort of a link stuck without credit let %0d flits through", new_takes[1] - taken));
    end
    wait_idle(1, 1000);
    chip.link[1].resync_after_abort();
    check_link_registers(1);
    enable_link(1, 0);
    reg_write(engine(1, E_CREDIT + 28), 12);
    enable_link(1, 1);
    write_script(1310, '{burst_word(7, 2, 6'h3, 3, 10)});
    seq_run(1, 1310, 1310, 1);
    quiesce(1, 1000);

    // A single error in a running script, read twice (finding 18)
    reg_write(script(1400), burst_word(0, 0, 6'h0, 1, 10));
    reg_write(A_ECC_INJECT, 32'h0000_0008);
    reg_write(script(1401), burst_word(1, 1, 6'h1, 2, 10));
    reg_write(script(1402), burst_word(2, 2, 6'h2, 3, 10));
    seq_run(0, 1400, 1402, 2);
    quiesce(0, 2000);
    reg_check(A_ECC_CORRECTED);
    reg_check(script(1401));

    // A double error stops that link's fetch, and the queued words finish
    reg_write(script(1500), burst_word(3, 0, 6'h0, 1, 10));
    reg_write(script(1501), burst_word(4, 1, 6'h0, 1, 10));
    reg_write(A_ECC_INJECT, 32'h0000_0003);
    reg_write(script(1502), burst_word(5, 2, 6'h0, 1, 10));
    reg_write(script(1503), burst_word(6, 3, 6'h0, 1, 10));
    seq_run(1, 1500, 1503, 1);
    quiesce(1, 2000);
    reg_check(A_STATUS);
    reg_check(A_ECC_ADDRESS);
    reg_check(script(1502));
    reg_write(A_STATUS, 32'h0000_0200);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h0000_0F00);
    reg_check(A_STATUS);
    reg_check(A_ECC_CORRECTED);

    // Two editors on one word, one on word 7, PRBS bytes over an editor, enables past FIELD_EDITORS
    enable_link(0, 0);
    reg_write(engine(0, E_PRBS_SEED), 0);
    reg_write(engine(0, E_EDITOR + 8), 32'h00FF_00FF);
    reg_write(engine(0, E_EDITOR + 12), 2);
    reg_write(engine(0, E_EDITOR + 16 + 8), 32'h0F0F_0F0F);
    reg_write(engine(0, E_EDITOR + 16 + 12), 2);
    reg_write(engine(0, E_EDITOR + 32 + 8), 32'hFFFF_FFFF);
    reg_write(engine(0, E_EDITOR + 32 + 12), 7);
    if (chip.field_editors > 3) begin
      reg_write(engine(0, E_EDITOR + 48 + 8), 32'hFFFF_FFFF);
      reg_write(engine(0, E_EDITOR + 48 + 12), 3);
    end
    reg_write(engine(0, E_BYTE_MASK + 12), 32'h0000_C000);
    enable_link(0, 1);
    write_script(1600, '{burst_word(0, 1, 6'h3F, 3, 16), burst_word(1, 2, 6'h30, 0, 8), burst_word(2, 3, 6'h0F, 3, 8)});
    seq_run(0, 1600, 1602, 1);
    quiesce(0, 2000);
    check_events(16);
  endtask

  // Re-enables a link after a core reset, in step with its partner
  task automatic restart_link(int l, bit [11:0] next, int credits [VCS], int base, int words_count);
    reg_write(engine(l, E_SEQ), 32'(next));
    reg_write(engine(l, E_PRBS_SEED), random32());
    for (int v = 0; v < VCS; v++) reg_write(engine(l, E_CREDIT + 4 * v), 32'(credits[v]));
    reg_write(engine(l, E_BYTE_MASK + 0), 32'h00F0_000F);
    reg_write(engine(l, E_BYTE_MASK + 4), 32'h0FFF_FFFF);
    reg_write(engine(l, E_BYTE_MASK + 8), random32() & 32'h0FFF_FFFF);
    reg_write(engine(l, E_BYTE_MASK + 12), 0);
    for (int e = 0; e < chip.field_editors; e++) begin
      reg_write(engine(l, E_EDITOR + 16 * e), random32());
      reg_write(engine(l, E_EDITOR + 16 * e + 4), random32());
      reg_write(engine(l, E_EDITOR + 16 * e + 8), random32());
      reg_write(engine(l, E_EDITOR + 16 * e + 12), 32'(random_range(0, 7)));
    end
    enable_link(l, 1);
    seq_run(l, base, base + words_count - 1, 0);
  endtask

  task automatic stop_all_links();
    for (int l = 0; l < LINKS; l++) reg_write(sequencer(l, SEQ_CTRL), 4);
    for (int l = 0; l < LINKS; l++) begin
      wait_idle(l, 2000);
      chip.link[l].resync_after_abort();
      push_ack(l, 0, K_NEWEST, 0);
    end
    cycles(8);
    for (int l = 0; l < LINKS; l++) check_link_registers(l);
  endtask

  // Core reset alone in mid-traffic, at several phases (findings 7, 8, 12)
  task automatic test_core_reset();
    bit [31:0] words [$];
    real phases [4] = '{0.3, 0.75, 1.2, 1.65};
    int saved_credit [LINKS][VCS];
    bit [11:0] saved_next [LINKS];
    $display("BENCH NOTE test core_reset");
    reg_write(script(0), 32'h0BAD_F00D);
    for (int k = 0; k < 4; k++) reg_write(script(1900 + k), random32());
    for (int l = 0; l < LINKS; l++) begin
      configure_link(l, 12'(random32()), 40, 3);
      partner_traffic(l);
      words.delete();
      burst_script(words, 6, 0, 7, 3, 20, 60);
      write_script(512 * l + 8, words);
      enable_link(l, 1);
    end
    for (int l = 0; l < LINKS; l++) seq_run(l, 512 * l + 8, 512 * l + 13, 0);

    for (int k = 0; k < 4; k++) begin
      bit [1:0] write_resp;
      bit [1:0] read_resp;
      int latency;
      bit aborted;
      bit [31:0] data;
      bit [31:0] old_word = chip.store.data[1900 + k];
      bit [31:0] new_word = random32();
      bit [31:0] id_seen;
      cycles(200);

      // The PHY holds ready low through the reset on link 0
      ready_mode[0] = READY_LOW;
      cycles(6);
      for (int l = 0; l < LINKS; l++) begin
        saved_next[l] = chip.link[l].next_seq;
        for (int v = 0; v < VCS; v++) saved_credit[l][v] = chip.link[l].credit[v] > 200 ? 200 : chip.link[l].credit[v];
        if (tx_valid[l] && !tx_replay[l]) saved_credit[l][tx_vc[l]]++;
      end

      // A script-store write is pending when the pin falls
      fork
        u_axi.write(script(1900 + k), new_word, 4'hF, write_resp, latency, aborted);
        core_reset_assert(phases[k]);
      join
      returns_during_reset = 1;
      for (int l = 0; l < LINKS; l++) push_credit(l, 4, l, 50);
      fork
        u_axi.read(A_ID, id_seen, read_resp, latency, aborted);
        begin
          cycles(12);
          core_reset_release(phases[(k + 1) % 4]);
        end
      join
      returns_during_reset = 0;
      checks++;
      if (!(read_resp == RESP_OKAY && id_seen == ID_VALUE || read_resp == RESP_SLVERR && id_seen == 0))
        fail($sformatf("ID read raised during the core reset gave %08h response %0d", id_seen, read_resp));

      // An access in the first cycle after the reset, then the reset values
      expect_read(A_ID, ID_VALUE, "first access after a core reset");
      reg_check(engine(1, E_CTRL));
      for (int v = 0; v < VCS; v++) reg_check(engine(k, E_CREDIT + 4 * v));
      reg_check(engine(k, E_STATUS));
      reg_check(statistic(k, C_NEW));
      reg_check(A_STATUS);
      expect_read(A_EVENT_COUNT, 0, "EVENT_COUNT after a core reset");
      reg_check(A_TIMESTAMP_LO);
      reg_check(script(0));
      raw_read(script(1900 + k), data, read_resp);
      checks++;
      if (data != old_word && data != new_word) fail($sformatf("script word %0d holds %08h after a write cut by a core reset", 1900 + k, data));
      if (write_resp == RESP_OKAY && data != new_word) fail($sformatf("write to script word %0d answered OKAY but was lost in a core reset", 1900 + k));
      chip.store.write(1900 + k, data, 0);

      // Ready stays low on link 0 after the reset, and the engine presents nothing until enabled
      cycles(20);
      for (int l = 0; l < LINKS; l++) restart_link(l, saved_next[l], saved_credit[l], 512 * l + 8, 6);
      cycles(30);
      ready_mode[0] = READY_HIGH;
    end
    cycles(300);
    stop_all_links();
    check_events(16);
  endtask

  // AXI reset alone in mid-traffic (findings 10, 12)
  task automatic test_axi_reset();
    bit [31:0] words [$];
    real phases [4] = '{0.3, 0.75, 1.2, 1.65};
    $display("BENCH NOTE test axi_reset");
    for (int l = 0; l < LINKS; l++) begin
      configure_link(l, 12'(random32()), 40, 3);
      partner_traffic(l);
      words.delete();
      burst_script(words, 6, 0, 7, 3, 20, 60);
      write_script(512 * l, words);
      enable_link(l, 1);
    end
    for (int l = 0; l < LINKS; l++) seq_run(l, 512 * l, 512 * l + 5, 0);
    cycles(100);
    reg_check(A_TIMESTAMP_LO);

    for (int k = 0; k < 4; k++) begin
      bit [31:0] data;
      bit [1:0] resp;
      int latency;
      bit aborted;
      longint taken [LINKS];
      bit [31:0] staging_before = chip.link[2].staging[2];
      bit [31:0] staging_new = random32();
      for (int l = 0; l < LINKS; l++) taken[l] = new_takes[l];

      // A log read is pending on the core side when the pin falls
      fork
        u_axi.read(A_LOG + 16'(16 * k), data, resp, latency, aborted);
        begin
          while (!(u_axi.read_busy && !s_axi_arvalid)) cycles(1);
          axi_reset_assert(phases[k]);
        end
      join
      cycles(10);
      axi_reset_release(phases[(k + 2) % 4]);

      // The first access after it: a timestamp, then the ID
      reg_check(A_TIMESTAMP_LO);
      expect_read(A_ID, ID_VALUE, "read after an AXI reset");

      // A write pending at the reset lands or not, and the next write lands
      fork
        u_axi.write(engine(2, E_TPL_DATA + 8), staging_new, 4'hF, resp, latency, aborted);
        begin
          cycles(1);
          axi_reset_assert(phases[(k + 1) % 4]);
        end
      join
      cycles(10);
      axi_reset_release(phases[(k + 3) % 4]);
      reg_write(engine(3, E_TPL_DATA + 12), random32());
      raw_read(engine(2, E_TPL_DATA + 8), data, resp);
      checks++;
      if (data != staging_before && data != staging_new)
        fail($sformatf("TPL_DATA[2] reads %08h after a write cut by an AXI reset", data));
      chip.link[2].staging[2] = data;
      reg_check(engine(3, E_TPL_DATA + 12));
      for (int l = 0; l < LINKS; l++) begin
        checks++;
        if (new_takes[l] == taken[l]) fail($sformatf("link %0d sent nothing across an AXI reset", l));
      end
      cycles(50);
    end
    stop_all_links();
    check_events(16);
  endtask

  // Random traffic, ready, returns, NAKs and template rewrites
  task automatic test_random();
    bit [31:0] words [$];
    $display("BENCH NOTE test random");
    for (int l = 0; l < LINKS; l++) begin
      configure_link(l, 12'(random32()), random_range(8, 64), 8);
      partner_traffic(l);
      credit_delay[l] = random_range(2, 30);
      ack_interval[l] = random_range(4, 60);
      ready_mode[l] = random_range(0, 5);
      if (ready_mode[l] == READY_LOW) ready_mode[l] = READY_HIGH;
      ready_percent[l] = ready_mode[l] == READY_DIPS ? random_range(3, 20) : random_range(40, 95);
      if (ready_mode[l] == READY_DROPS) ready_percent[l] = random_range(5, 30);
      words.delete();
      for (int i = 0; i < 12; i++) begin
        if (random_range(0, 5) == 0) words.push_back(wait_word(random_range(1, 40)));
        else words.push_back(burst_word(random_range(0, 7), random_range(0, 7), 6'(random32()), random_range(0, 3), random_range(1, 120)));
      end
      write_script(512 * l, words);
      enable_link(l, 1);
    end
    for (int l = 0; l < LINKS; l++) seq_run(l, 512 * l, 512 * l + 11, 2);
    for (int n = 0; n < 30; n++) begin
      int l = random_range(0, 3);
      cycles(random_range(20, 120));
      case (random_range(0, 5))
        0: load_template(l, random_range(0, 7), random_template());
        1: read_template(l, random_range(0, 7));
        2: reg_write(engine(l, E_RATE), random_range(0, 3) == 0 ? 32'(random_range(16'h4000, 17'h10000)) : 32'h0001_0000);
        default: push_nak(l, random_range(0, 5), K_BACK, random_range(0, 60));
      endcase
    end
    for (int l = 0; l < LINKS; l++) begin
      ready_mode[l] = READY_HIGH;
      reg_write(engine(l, E_RATE), 32'h0001_0000);
    end
    quiesce_all(12000);
    check_events(32);
  endtask


  // Each test runs in its own process, so that the simulator builds each
  // one as a separate function
  string test_request;
  event test_go;
  event test_finished;

  function automatic bit known_test(string name);
`ifdef TGEN_TB_PRELOAD
    if (name == "counter_preload") return 1;
`endif
    return name inside {"registers", "workload", "line_rate", "stalls", "replay", "window", "events", "script", "core_reset", "axi_reset", "random", "protocol",
                        "tx_ready_wait", "replay_tail", "template_stall", "abort_credits", "window_unsent",
                        "script_restart", "replay_seq_write", "reset_ready", "error_flood", "counter_carry", "axi_order", "axi_edges"};
  endfunction

  initial forever begin
    @(test_go);
    if (test_request == "registers") begin
      test_registers();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "workload") begin
      test_workload();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "line_rate") begin
      test_line_rate();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "stalls") begin
      test_stalls();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "replay") begin
      test_replay();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "window") begin
      test_window();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "events") begin
      test_events();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "script") begin
      test_script();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "core_reset") begin
      test_core_reset();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "axi_reset") begin
      test_axi_reset();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "random") begin
      test_random();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "protocol") begin
      test_protocol();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "tx_ready_wait") begin
      test_tx_ready_wait();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "replay_tail") begin
      test_replay_tail();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "template_stall") begin
      test_template_stall();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "abort_credits") begin
      test_abort_credits();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "window_unsent") begin
      test_window_unsent();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "script_restart") begin
      test_script_restart();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "replay_seq_write") begin
      test_replay_seq_write();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "reset_ready") begin
      test_reset_ready();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "error_flood") begin
      test_error_flood();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "counter_carry") begin
      test_counter_carry();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "axi_order") begin
      test_axi_order();
      -> test_finished;
    end
  end

  initial forever begin
    @(test_go);
    if (test_request == "axi_edges") begin
      test_axi_edges();
      -> test_finished;
    end
  end

  // Run
  initial begin : main
    string name;
    int position;
    failures = 0;
    checks = 0;
    round_robin_checks = 0;
    chip = new();
    run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("trace=%d", trace_link));
    random_seed(run_seed);
    if (!$value$plusargs("test=%s", test_list)) test_list = "registers";
    watchdog_limit = 400000;

    check(crc32_string("123456789") == 32'hFC89_1918, "CRC-32 check value of the model");
    check(crc32_flit(256'd0) == 32'h97EE_0E01, "CRC-32 of an all-zero flit in the model");

    power_up();
    discover_editors();
    test_list = {test_list, ","};
    while (test_list.len() > 0) begin
      position = 0;
      while (test_list[position] != ",") position++;
      name = test_list.substr(0, position - 1);
      test_list = test_list.substr(position + 1, test_list.len() - 1);
      if (!known_test(name)) fail($sformatf("unknown test %s", name));
      else begin
        test_request = name;
        -> test_go;
        @(test_finished);
      end
    end
    finish_run();
  end

  function automatic void arm_trigger(int l, bit on_replay, int relative, int offset, int delay, int kind, int value);
    trigger[l].on_replay = on_replay;
    trigger[l].relative = relative;
    trigger[l].offset = offset;
    trigger[l].delay = delay;
    trigger[l].kind = kind;
    trigger[l].value = value;
    trigger[l].active = 1;
  endfunction

  function automatic void arm_ready_dip(int l, int relative, int offset);
    ready_trigger[l].relative = relative;
    ready_trigger[l].offset = offset;
    ready_trigger[l].active = 1;
  endfunction

  // Counterexamples CE1 to CE5 of the replay protocol models
  task automatic test_protocol();
    bit [31:0] words [$];
    $display("BENCH NOTE test protocol");
    for (int l = 0; l < LINKS; l++) begin
      configure_link(l, 12'(random32()), 128, 4);
      partner_traffic(l);
      enable_link(l, 1);
    end

    // CE1: with the window full, an ACK 3839 numbers behind LAST_ACK is dropped
    begin
      longint count_before;
      longint count_after;
      auto_ack[0] = 0;
      words.delete();
      words.push_back(burst_word(2, 1, 6'h3, 1, 300));
      write_script(0, words);
      seq_run(0, 0, 0, 1);
      wait_stalled(0, 60, 3000);
      expect_full_window(0);
      read_statistic(0, C_PROTOCOL, count_before);
      push_ack(0, 0, K_LITERAL, int'(seq_add(chip.link[0].last_ack, -3839)));
      cycles(12);
      read_statistic(0, C_PROTOCOL, count_after);
      checks++;
      if (count_after != count_before + 1) fail($sformatf("an ACK 3839 behind LAST_ACK counted %0d protocol errors", count_after - count_before));
      expect_full_window(0);
      auto_ack[0] = 1;
      quiesce(0, 2000);
    end

    // Traffic on links 1 to 3 for the other counterexamples
    for (int l = 1; l < LINKS; l++) begin
      words.delete();
      burst_script(words, 6, 0, 7, 4, 150, 250);
      write_script(512 * l, words);
      seq_run(l, 512 * l, 512 * l + 5, 1);
    end
    fork
      // CE2: the first replayed flit fails its check and is NAKed again
      begin
        wait_takes(1, 20, 1000);
        for (int k = 0; k < 6; k++) begin
          arm_trigger(1, 1, FROM_TARGET, k % 2, k / 2, K_TARGET, 0);
          push_nak(1, 0, K_BACK, 8 + k);
          cycles(4);
          wait_replay_done(1, 600);
          cycles(6);
          wait_replay_done(1, 600);
          trigger[1].active = 0;
          cycles(random_range(3, 9));
        end
      end

      // CE4: a replay of 8 with ready high, high, low repeating, then toggling
      begin
        wait_takes(2, 20, 1000);
        for (int k = 0; k < 3; k++) begin
          ready_mode[2] = READY_DIPS;
          ready_percent[2] = 3;
          cycles(k);
          push_nak(2, 0, K_BACK, 7);
          cycles(4);
          wait_replay_done(2, 400);
          ready_mode[2] = READY_TOGGLE;
          push_nak(2, k, K_BACK, 7);
          cycles(4);
          wait_replay_done(2, 400);
          ready_mode[2] = READY_HIGH;
          cycles(10);
        end
      end

      // CE3: a NAK at every alignment against a running replay, the bound measured each time
      begin
        wait_takes(3, 20, 1000);
        for (int k = 0; k < 10; k++) begin
          arm_trigger(3, 1, FROM_TARGET, k, k % 3, K_BACK, 5);
          push_nak(3, 0, K_BACK, 14);
          cycles(4);
          wait_replay_done(3, 600);
          cycles(6);
          wait_replay_done(3, 600);
          trigger[3].active = 0;
          cycles(random_range(2, 7));
        end
      end
    join
    quiesce_all(6000);

    // CE5: three entries outstanding, a NAK of the oldest, and ready low for one
    // cycle as each of the first and last three replayed flits is presented
    auto_ack[3] = 0;
    for (int k = 0; k < 6; k++) begin
      bit [11:0] first = chip.link[3].next_seq;
      words.delete();
      words.push_back(burst_word(k, k % 4, 6'h1, 1, 24));
      write_script(512 * 3 + 100 + k, words);
      arm_trigger(3, 0, FROM_ZERO, int'(seq_add(first, 2)), 0, K_LITERAL, int'(first));
      if (k < 3) arm_ready_dip(3, FROM_TARGET, k);
      else arm_ready_dip(3, FROM_COVER, k - 5);
      seq_run(3, 512 * 3 + 100 + k, 512 * 3 + 100 + k, 1);
      wait_idle(3, 1000);
      checks++;
      if (ready_trigger[3].active) fail($sformatf("CE5 case %0d: no replayed flit met the ready dip", k));
      trigger[3].active = 0;
      ready_trigger[3].active = 0;
      push_ack(3, 0, K_NEWEST, 0);
      cycles(4);
    end
    auto_ack[3] = 1;
    quiesce(3, 1000);
    check_events(32);
  endtask

  // A PHY that raises tx_ready only once it sees tx_valid. Each link starts
  // from idle, and gaps in the traffic come from a template access (link 0),
  // the token bucket (link 1), a lag of two cycles in the PHY (link 2) and
  // credits (link 3). Every link must send all its flits, at the rate the PHY
  // allows, and never wait for a tx_ready that waits for it.
  task automatic test_tx_ready_wait();
    bit [31:0] words [$];
    int lengths [LINKS] = '{48, 48, 24, 48};
    int per_flit [LINKS] = '{1, 2, 4, 0};
    $display("BENCH NOTE test tx_ready_wait");
    for (int l = 0; l < LINKS; l++) begin
      configure_link(l, 12'(random32()), l == 3 ? 3 : 64, 4);
      partner_traffic(l);
      ready_mode[l] = READY_FOLLOW;
      follow_lag[l] = l == 2 ? 2 : 0;
      words.delete();
      words.push_back(burst_word(l, 0, 6'h1, 1, lengths[l]));
      words.push_back(wait_word(40));
      words.push_back(burst_word((l + 3) % 8, 1, 6'h2, 2, lengths[l]));
      words.push_back(burst_word((l + 5) % 8, 2, 6'h0, 3, 8));
      write_script(600 + 8 * l, words);
    end
    reg_write(engine(1, E_RATE), 32'h0000_C000);
    for (int l = 0; l < LINKS; l++) begin
      enable_link(l, 1);
      queue[l].edges.delete();
      record_takes[l] = 1;
    end
    for (int l = 0; l < LINKS; l++) seq_run(l, 600 + 8 * l, 603 + 8 * l, 1);

    for (int i = 0; i < 400 && queue[0].edges.size() < 10; i++) cycles(1);
    load_template(0, 3, random_template());
    for (int l = 0; l < LINKS; l++) begin
      int total = 2 * lengths[l] + 8;
      longint start = edge_count;
      while (queue[l].edges.size() < total && longint'(edge_count) - start < 3000) cycles(4);
      checks++;
      if (queue[l].edges.size() < total) begin
        fail($sformatf("link %0d hangs with a PHY that waits for tx_valid: %0d of %0d flits sent, tx_valid %0d",
                       l, queue[l].edges.size(), total, tx_valid[l]));
      end else if (per_flit[l] > 0) begin
        longint span = queue[l].edges[lengths[l] - 1] - queue[l].edges[0];
        $display("BENCH NOTE link %0d: %0d flits in %0d cycles behind a PHY with a lag of %0d", l, lengths[l], span, follow_lag[l]);
        if (span > per_flit[l] * (lengths[l] - 1) + 16)
          fail($sformatf("link %0d: %0d flits took %0d cycles behind a PHY with a lag of %0d", l, lengths[l], span, follow_lag[l]));
      end
      record_takes[l] = 0;
    end
    for (int l = 0; l < LINKS; l++) ready_mode[l] = READY_HIGH;
    quiesce_all(3000);
    check_events(16);
  endtask

  // A one- or two-cycle drop of tx_ready at every offset from 0 to 12 cycles
  // after a NAK of the last two flits taken, so that the drop meets every
  // step of the replay's end. Links 2 and 3 run at a quarter of the line rate,
  // where the replay is two or three flits long and a new flit waits in the
  // pipeline behind it.
  task automatic replay_tail_sweep(int l);
    bit [31:0] words [$];
    for (int i = 0; i < 4; i++) words.push_back(burst_word((l + i) % 8, i, 6'(i), i, 500));
    write_script(700 + 8 * l, words);
    if (l >= 2) reg_write(engine(l, E_RATE), 32'h0000_4000);
    seq_run(l, 700 + 8 * l, 703 + 8 * l, 1);
    wait_takes(l, 20, 1000);
    for (int drop = 1; drop <= 2; drop++) begin
      for (int offset = 0; offset <= 12; offset++) begin
        cycles(random_range(3, 9));
        push_nak(l, 0, K_BACK, 1);
        for (int i = 0; i < offset; i++) queue[l].ready.push_back(1);
        for (int i = 0; i < drop; i++) queue[l].ready.push_back(0);
        cycles(offset + drop + 2);
        wait_replay_done(l, 400);
        cycles(4);
      end
    end
    reg_write(engine(l, E_RATE), 32'h0001_0000);
  endtask

  // A SEQ write while a replay runs on a disabled engine. Landing in the
  // cycle after the last read of the range, it would move the end of the
  // range while the read register holds the last word, and a one-cycle stall
  // two cycles later would make the output register take the word that
  // follows without a read advance. The write leaves no entry outstanding, so
  // the replay must end with it. The model does not follow a SEQ write during
  // a replay, so it leaves the port to this scenario from the NAK until the
  // port is quiet, and the scenario checks the replayed numbers and data
  // itself. The NAK is swept against the write, since the write's latency to
  // the engine is not specified.
  localparam int RENUMBER_OFFSETS = 24;
  localparam int RENUMBER_SCRIPT = 800;
  // SEQ is written this far past the next number, so that a replay carried
  // past its range would go on after the take without a read advance
  localparam int RENUMBER_AHEAD = 3;
  // The read stage, the read register and the output register may still
  // hold replayed flits when a SEQ write lands
  localparam int SEQ_WRITE_DRAIN = 8;

  task automatic renumber_once(int length, int offset, ref int replays, ref int extended);
    bit [11:0] newest;
    bit [11:0] first;
    bit [11:0] renumbered;
    bit [11:0] expected;
    bit [31:0] status;
    bit [1:0] resp;
    longint start;
    longint dip_edge;
    longint answered;
    bit past = 0;
    bit late = 0;

    enable_link(0, 1);
    seq_run(0, RENUMBER_SCRIPT + (length == 1 ? 0 : 1), RENUMBER_SCRIPT + (length == 1 ? 0 : 1), 1);
    wait_takes(0, length, 2000);
    cycles(12);
    enable_link(0, 0);
    newest = seq_add(chip.link[0].next_seq, -1);
    first = seq_add(newest, 1 - length);
    renumbered = seq_add(newest, 1 + RENUMBER_AHEAD);

    // NAK, stall and SEQ write, all from one AXI edge
    queue[0].replayed.delete();
    unwatched[0] = 1;
    do @(posedge scenario_strobe); while (!axi_clk);
    push_nak(0, offset, K_LITERAL, int'(first));
    dip_edge = longint'(edge_count) + 1 + offset + length + 4;
    for (longint e = longint'(edge_count) + 1; e < dip_edge; e++) queue[0].ready.push_back(1);
    queue[0].ready.push_back(0);
    reg_write(engine(0, E_SEQ), 32'(renumbered));
    answered = edge_count;

    start = edge_count;
    do begin
      raw_read(engine(0, E_STATUS), status, resp);
      if (longint'(edge_count) - start > 600) begin
        fail($sformatf("replay_tail: replay with SEQ written at NAK offset %0d still running after 600 cycles", offset));
        break;
      end
    end while (status[16] || tx_valid[0] || queue[0].naks.size() > 0 || queue[0].ready.size() > 0);
    cycles(4);
    unwatched[0] = 0;

    // The replay runs in order from the NAK, repeats nothing, stays within
    // the flits sent and carries their data, and ends with the write, which
    // may cut it short. The order is followed past a breach of the range, so
    // that a word taken twice there is still reported.
    if (queue[0].replayed.size() == 0) return;
    replays++;
    expected = first;
    foreach (queue[0].replayed[i]) begin
      take_t item = queue[0].replayed[i];
      checks++;
      if (item.seq != expected) begin
        fail($sformatf("replay_tail: replayed flit %0d after SEQ %0d was written (NAK offset %0d), expected %0d",
                       item.seq, renumbered, offset, expected));
        return;
      end
      if (seq_distance(first, item.seq) >= length) begin
        if (!past) begin
          fail($sformatf("replay_tail: replay from %0d ran on to %0d, past the range of %0d, after SEQ %0d was written (NAK offset %0d)",
                         first, queue[0].replayed[$].seq, length, renumbered, offset));
          extended++;
        end
        past = 1;
      end else if (item.data != queue[0].first_sent[item.seq]) begin
        fail($sformatf("replay_tail: replayed flit %0d differs from the first send (NAK offset %0d)", item.seq, offset));
      end
      if (item.when > answered + SEQ_WRITE_DRAIN && !late) begin
        fail($sformatf("replay_tail: replay from %0d still ran %0d cycles after the SEQ write was answered (NAK offset %0d)",
                       first, item.when - answered, offset));
        late = 1;
      end
      expected = seq_add(expected, 1);
    end
  endtask

  task automatic replay_renumber();
    bit [31:0] words [$];
    int replays = 0;
    int extended = 0;
    configure_link(0, 12'(random32()), 200, 2);
    partner_traffic(0);
    auto_ack[0] = 0;
    record_replays[0] = 1;
    words.push_back(burst_word(2, 1, 6'h1, 0, 1));
    words.push_back(burst_word(5, 0, 6'h2, 1, 3));
    write_script(RENUMBER_SCRIPT, words);
    for (int offset = 0; offset < RENUMBER_OFFSETS; offset++) begin
      renumber_once(1, offset, replays, extended);
      renumber_once(3, offset, replays, extended);
    end
    record_replays[0] = 0;
    $display("BENCH NOTE replay_tail: SEQ written during %0d replays, %0d of them ran past the range", replays, extended);
    checks++;
    if (replays == 0) fail("replay_tail: no replay ran while SEQ was written");

    // The engine's statistics and events now hold returns that the model did
    // not see, so a core reset sets both back to their reset values
    partner_defaults(0);
    core_reset_assert(0.5);
    cycles(16);
    core_reset_release(0.5);
    cycles(12);
  endtask

  task automatic test_replay_tail();
    $display("BENCH NOTE test replay_tail");
    for (int l = 0; l < LINKS; l++) begin
      configure_link(l, 12'(random32()), 64, 4);
      partner_traffic(l);
      enable_link(l, 1);
    end
    fork
      replay_tail_sweep(0);
      replay_tail_sweep(1);
      replay_tail_sweep(2);
      replay_tail_sweep(3);
    join
    quiesce_all(6000);
    check_events(32);
    replay_renumber();
  endtask

  // Template commits and reads while the PHY stalls with a flit on the port,
  // and while a long replay runs. Each access must be answered in about its
  // usual time, the read must return what was committed, and exactly the
  // flits issued before the commit may carry the old template.
  localparam int TEMPLATE_ACCESS_BOUND = 40;

  // The stall is sized for the 36 accesses of two templates, each at the
  // bound plus the AXI handshakes between two accesses (about 7 cycles). At
  // the usual latency the whole sequence takes about 800 cycles.
  localparam int TEMPLATE_STALL_ACCESSES = 36;
  localparam int TEMPLATE_ACCESS_GAP = 8;
  localparam int TEMPLATE_STALL_CYCLES = TEMPLATE_STALL_ACCESSES * (TEMPLATE_ACCESS_BOUND + TEMPLATE_ACCESS_GAP);

  task automatic stage_template(int l, bit [255:0] content);
    for (int i = 0; i < 8; i++) reg_write(engine(l, E_TPL_DATA + 4 * i), content[32*i +: 32]);
  endtask

  task automatic stalled_template_access(int l, int t, ref int worst);
    reg_write(engine(l, E_TPL_CMD), 32'h8000_0000 | 32'(t));
    if (op_latency > worst || op_latency < 0) worst = op_latency < 0 ? 99999 : op_latency;
    reg_write(engine(l, E_TPL_CMD), 32'(t));
    if (op_latency > worst || op_latency < 0) worst = op_latency < 0 ? 99999 : op_latency;
    for (int i = 0; i < 8; i++) reg_check(engine(l, E_TPL_READ + 4 * i));
  endtask

  task automatic test_template_stall();
    bit [31:0] words [$];
    bit [31:0] status;
    bit [1:0] resp;
    int in_pipeline;
    int worst = 0;
    bit answered = 0;
    bit released = 0;
    longint taken;
    longint start;
    $display("BENCH NOTE test template_stall");
    configure_link(0, 12'(random32()), 100, 4);
    partner_traffic(0);
    enable_link(0, 1);

    // A stall with a flit of template 1 on the port
    words.push_back(burst_word(0, 1, 6'h3, 0, 120));
    words.push_back(burst_word(1, 2, 6'h1, 0, 40));
    write_script(760, words);
    seq_run(0, 760, 761, 1);
    wait_takes(0, 20, 1000);
    auto_ack[0] = 0;
    ready_mode[0] = READY_LOW;
    cycles(24);
    raw_read(engine(0, E_STATUS), status, resp);
    in_pipeline = int'(status[8:0]) - chip.link[0].outstanding();
    checks++;
    if (!tx_valid[0] || tx_replay[0]) fail("template_stall: no new flit held on the port of link 0");
    $display("BENCH NOTE link 0: %0d flits issued and not taken at the commit", in_pipeline);
    chip.link[0].old_contents = 0;
    taken = new_takes[0];
    start = edge_count;
    fork
      begin
        stage_template(0, random_template());
        stalled_template_access(0, 1, worst);
        stage_template(0, random_template());
        stalled_template_access(0, 2, worst);
        answered = !released;
        $display("BENCH NOTE link 0: %0d template accesses during a stall took %0d cycles",
                 TEMPLATE_STALL_ACCESSES, longint'(edge_count) - start);
      end
      begin
        for (int i = 0; i < TEMPLATE_STALL_CYCLES && !answered; i++) cycles(1);
        released = 1;
        taken = new_takes[0] - taken;
        ready_mode[0] = READY_HIGH;
      end
    join
    checks++;
    if (!answered) fail($sformatf("template accesses on link 0 were answered only after the PHY stall ended (%0d cycles)", TEMPLATE_STALL_CYCLES));
    if (worst > TEMPLATE_ACCESS_BOUND)
      fail($sformatf("a template access on link 0 took %0d cycles during a PHY stall, the bound is %0d", worst, TEMPLATE_ACCESS_BOUND));
    if (taken != 0) fail("link 0 sent flits with tx_ready low");
    $display("BENCH NOTE link 0: template accesses during a stall took up to %0d cycles", worst);
    auto_ack[0] = 1;
    quiesce(0, 3000);
    checks++;
    if (chip.link[0].old_contents != in_pipeline)
      fail($sformatf("after a commit during a stall %0d flits carried the old template, but %0d were issued before it",
                     chip.link[0].old_contents, in_pipeline));

    // A replay of about 230 flits, with template 1 committed and read in it.
    // The PHY takes every other cycle, because at the line rate the replay
    // ends before the ten accesses after the first commit are answered.
    auto_ack[0] = 0;
    words.delete();
    words.push_back(burst_word(2, 1, 6'h2, 0, 230));
    write_script(764, words);
    seq_run(0, 764, 764, 1);
    wait_takes(0, 200, 2000);
    stage_template(0, random_template());
    ready_mode[0] = READY_TOGGLE;
    push_nak(0, 0, K_OLDEST, 0);
    cycles(10);
    worst = 0;
    start = edge_count;
    reg_write(engine(0, E_TPL_CMD), 32'h8000_0001);
    worst = op_latency;
    stalled_template_access(0, 1, worst);
    $display("BENCH NOTE link 0: 11 template accesses during a replay took %0d cycles", longint'(edge_count) - start);
    checks++;
    if (chip.link[0].replay_settled()) fail("template_stall: the replay on link 0 ended before the template accesses were answered");
    if (worst > TEMPLATE_ACCESS_BOUND)
      fail($sformatf("a template access on link 0 took %0d cycles during a replay, the bound is %0d", worst, TEMPLATE_ACCESS_BOUND));
    $display("BENCH NOTE link 0: template accesses during a replay took up to %0d cycles", worst);
    wait_replay_done(0, 1000);
    ready_mode[0] = READY_HIGH;
    auto_ack[0] = 1;
    quiesce(0, 3000);
    check_events(16);
  endtask

  // Fills a link's FIFO behind a wait of 300 at its head, reads the fetch
  // address while the wait holds, and checks the 11 flits and the gap
  task automatic fill_behind_wait(int l, output int fetched);
    bit [31:0] data;
    bit [1:0] resp;
    int base = 880 + 12 * l;
    longint gap;
    queue[l].edges.delete();
    record_takes[l] = 1;
    seq_run(l, base, base + 11, 1);
    cycles(120);
    raw_read(sequencer(l, SEQ_CTRL), data, resp);
    fetched = int'(data[26:16]) - base;
    quiesce(l, 3000);
    record_takes[l] = 0;
    gap = queue[l].edges.size() == 11 ? queue[l].edges[1] - queue[l].edges[0] : -1;
    checks++;
    if (queue[l].edges.size() != 11)
      fail($sformatf("link %0d: a script of 11 one-flit bursts after an abort sent %0d flits", l, queue[l].edges.size()));
    else if (gap < 300 || gap > 300 + RR_MARGIN)
      fail($sformatf("link %0d: a wait of 300 at the head of a full FIFO after an abort left %0d cycles", l, gap));
  endtask

  // An abort while two-flit bursts keep the FIFO full, at a given offset
  // from a take, then the script behind a wait
  task automatic abort_at_offset(int l, int offset, int reference);
    bit [31:0] words [$];
    int fetched;
    for (int i = 0; i < 8; i++) words.push_back(burst_word(l, i % 4, 6'h0, i % 4, 2));
    write_script(940 + 8 * l, words);
    seq_run(l, 940 + 8 * l, 947 + 8 * l, 0);
    wait_takes(l, 30 + offset, 2000);
    cycles(offset);
    reg_write(sequencer(l, SEQ_CTRL), 4);
    wait_idle(l, 2000);
    chip.link[l].resync_after_abort();
    fill_behind_wait(l, fetched);
    checks++;
    if (fetched != reference)
      fail($sformatf("link %0d: after an abort %0d cycles into traffic the sequencer fetched %0d words behind a wait, %0d before any abort",
                     l, offset, fetched, reference));
  endtask

  // Abort against the prefetch credits: a FIFO full behind a VC without credit,
  // and aborts at eight offsets in traffic. The sequencer must fetch exactly
  // as far behind a wait as it did on a fresh link, and no word from before
  // the abort may run.
  task automatic test_abort_credits();
    bit [31:0] words [$];
    int reference [LINKS];
    int fetched;
    longint taken;
    $display("BENCH NOTE test abort_credits");
    words.push_back(burst_word(0, 0, 6'h0, 0, 1));
    words.push_back(wait_word(300));
    for (int i = 1; i <= 10; i++) words.push_back(burst_word(i % 8 == 5 ? 6 : i % 8, i % 4, 6'h0, 1, 1));
    for (int l = 0; l < LINKS; l++) begin
      configure_link(l, 12'(random32()), 64, 4);
      partner_traffic(l);
      enable_link(l, 1);
      write_script(880 + 12 * l, words);
    end

    // Fetch depth behind a wait on fresh links
    fork
      fill_behind_wait(0, reference[0]);
      fill_behind_wait(1, reference[1]);
      fill_behind_wait(2, reference[2]);
      fill_behind_wait(3, reference[3]);
    join
    $display("BENCH NOTE fetch depth behind a wait before any abort: %0d %0d %0d %0d", reference[0], reference[1], reference[2], reference[3]);

    // VC 5 without credit and its bursts filling the slot and the FIFO
    enable_link(0, 0);
    reg_write(engine(0, E_CREDIT + 4 * 5), 0);
    enable_link(0, 1);
    words.delete();
    for (int i = 0; i < 14; i++) words.push_back(burst_word(5, i % 4, 6'h1, i % 4, 3));
    write_script(1000 - 16, words);
    taken = new_takes[0];
    seq_run(0, 1000 - 16, 1000 - 3, 1);
    cycles(100);
    checks++;
    if (new_takes[0] != taken) fail("link 0 sent flits on VC 5 without credit");
    reg_write(sequencer(0, SEQ_CTRL), 4);
    wait_idle(0, 2000);
    chip.link[0].resync_after_abort();
    enable_link(0, 0);
    reg_write(engine(0, E_CREDIT + 4 * 5), 64);
    enable_link(0, 1);
    fill_behind_wait(0, fetched);
    checks++;
    if (fetched != reference[0])
      fail($sformatf("link 0: after an abort of a full FIFO the sequencer fetched %0d words behind a wait, %0d before", fetched, reference[0]));

    // Aborts in traffic at offsets 0 to 7
    fork
      begin
        abort_at_offset(0, 0, reference[0]);
        abort_at_offset(0, 4, reference[0]);
      end
      begin
        abort_at_offset(1, 1, reference[1]);
        abort_at_offset(1, 5, reference[1]);
      end
      begin
        abort_at_offset(2, 2, reference[2]);
        abort_at_offset(2, 6, reference[2]);
      end
      begin
        abort_at_offset(3, 3, reference[3]);
        abort_at_offset(3, 7, reference[3]);
      end
    join
    check_events(16);
  endtask

  // ACKs and NAKs of numbers that wait in the pipeline behind a flit held on
  // the port. Each must be dropped, counted as a protocol error and logged,
  // LAST_ACK must stay, and a NAK inside the window must still be served.
  task automatic expect_dropped(int l, int acks, int naks, bit [11:0] last_ack, string what, longint counted [3]);
    longint now [3];
    bit [31:0] data;
    bit [1:0] resp;
    read_statistic(l, C_ACK, now[0]);
    read_statistic(l, C_NAK, now[1]);
    read_statistic(l, C_PROTOCOL, now[2]);
    raw_read(engine(l, E_SEQ), data, resp);
    checks++;
    if (now[0] - counted[0] != acks || now[1] - counted[1] != naks || now[2] - counted[2] != acks + naks)
      fail($sformatf("link %0d, %s: %0d ACKs, %0d NAKs and %0d protocol errors counted, expected %0d, %0d and %0d",
                     l, what, now[0] - counted[0], now[1] - counted[1], now[2] - counted[2], acks, naks, acks + naks));
    if (data[27:16] != last_ack)
      fail($sformatf("link %0d, %s: LAST_ACK moved from %0d to %0d", l, what, last_ack, data[27:16]));
  endtask

  task automatic test_window_unsent();
    bit [31:0] words [$];
    bit [11:0] newest;
    bit [11:0] last_ack;
    longint counted [3];
    $display("BENCH NOTE test window_unsent");
    configure_link(0, 12'(random32()), 100, 2);
    partner_traffic(0);
    auto_ack[0] = 0;
    enable_link(0, 1);
    words.push_back(burst_word(0, 0, 6'h1, 1, 60));
    words.push_back(burst_word(3, 1, 6'h0, 2, 20));
    write_script(780, words);
    seq_run(0, 780, 781, 1);
    wait_takes(0, 12, 1000);
    ready_mode[0] = READY_LOW;
    cycles(30);
    newest = tx_seq[0];
    last_ack = chip.link[0].last_ack;
    checks++;
    if (!tx_valid[0] || tx_replay[0]) fail("window_unsent: no new flit held on the port of link 0");

    // Numbers of flits still in I1 to I5
    read_statistic(0, C_ACK, counted[0]);
    read_statistic(0, C_NAK, counted[1]);
    read_statistic(0, C_PROTOCOL, counted[2]);
    push_ack(0, 0, K_LITERAL, int'(seq_add(newest, 3)));
    push_nak(0, 2, K_LITERAL, int'(seq_add(newest, 4)));
    push_ack(0, 4, K_LITERAL, int'(seq_add(newest, 2)));
    push_nak(0, 6, K_LITERAL, int'(seq_add(newest, 3)));
    push_nak(0, 8, K_LITERAL, int'(seq_add(newest, 6)));
    cycles(16);
    expect_dropped(0, 2, 3, last_ack, "returns for flits in the pipeline", counted);

    // The number after the newest presented flit is unassigned, so an ACK
    // of it is outside, and a NAK of the one after that too
    read_statistic(0, C_ACK, counted[0]);
    read_statistic(0, C_NAK, counted[1]);
    read_statistic(0, C_PROTOCOL, counted[2]);
    push_ack(0, 0, K_LITERAL, int'(seq_add(newest, 1)));
    push_nak(0, 2, K_LITERAL, int'(seq_add(newest, 2)));
    cycles(10);
    expect_dropped(0, 1, 1, last_ack, "returns just past the newest presented flit", counted);

    // A NAK inside the window is served, with the held flit first
    push_nak(0, 0, K_LITERAL, int'(seq_add(newest, -3)));
    cycles(4);
    ready_mode[0] = READY_HIGH;
    cycles(4);
    wait_replay_done(0, 600);
    auto_ack[0] = 1;
    quiesce(0, 2000);
    check_events(24);
  endtask

  // Restarts of a running link. Every template carries its script address in
  // word 0 and every burst runs on one VC, so the flits name the script words
  // in the order in which they were executed. Whatever the first script had
  // passed to the engine must be followed by the second script, once and in
  // full. The restart is swept over the first script's fetch, its jump and
  // the end of its last pass.
  localparam int RESTART_FIRST = 900;
  localparam int RESTART_SECOND = 1000;
  localparam int RESTART_WORDS = 24;
  localparam int RESTART_SPACINGS = 48;
  localparam int RESTART_JUMP_AT = 918;
  localparam int RESTART_JUMP_TO = 921;
  localparam int RESTART_VC = 1;

  int restart_length [2 * RESTART_WORDS];

  function automatic void restart_expected(int base, int first_template, bit jump, ref int words [$]);
    for (int i = 0; i < RESTART_WORDS; i++) begin
      int address = base + i;
      if (jump && address >= RESTART_JUMP_AT && address < RESTART_JUMP_TO) continue;
      repeat (restart_length[first_template + i]) words.push_back(address);
    end
  endfunction

  function automatic string word_runs(int words [$]);
    string text = "";
    int count = 0;
    foreach (words[i]) begin
      count++;
      if (i == words.size() - 1 || words[i + 1] != words[i]) begin
        text = {text, $sformatf(" %0d", words[i])};
        if (count > 1) text = {text, $sformatf("x%0d", count)};
        count = 0;
      end
    end
    return text;
  endfunction

  task automatic restart_once(string what, int spacing, bit jump, bit same, bit abort, ref int failed);
    int first [$];
    int second [$];
    int seen [$];
    int split;
    bit good = 1;
    bit [1:0] resp;

    restart_expected(RESTART_FIRST, 0, jump, first);
    if (same) restart_expected(RESTART_FIRST, 0, jump, second);
    else restart_expected(RESTART_SECOND, RESTART_WORDS, 0, second);

    queue[0].flits.delete();
    raw_write(sequencer(0, SEQ_START), RESTART_FIRST, resp);
    raw_write(sequencer(0, SEQ_CTRL), 1, resp);

    // AXI accesses move in steps of two core cycles, so an odd spacing also
    // refuses the first flit for one cycle, which moves the fetch by one
    // cycle against the restart
    if (spacing % 2 == 1) begin
      fork
        begin
          while (queue[0].flits.size() == 0) cycles(1);
          queue[0].ready.push_back(0);
        end
      join_none
    end
    cycles(spacing);
    if (abort) raw_write(sequencer(0, SEQ_CTRL), 4, resp);
    if (!same) raw_write(sequencer(0, SEQ_START), RESTART_SECOND, resp);
    raw_write(sequencer(0, SEQ_CTRL), 1, resp);
    wait_idle(0, 3000);

    // A start leaves the bursts already passed to go out whole, and an abort
    // may cut the one in progress
    foreach (queue[0].flits[i]) seen.push_back(int'(queue[0].flits[i].data[31:0]));
    split = seen.size() - second.size();
    if (split < 0 || split > first.size()) good = 0;
    for (int i = 0; good && i < split; i++) if (seen[i] != first[i]) good = 0;
    if (good && !abort && split > 0 && split < first.size() && first[split] == first[split - 1]) good = 0;
    for (int i = 0; good && i < second.size(); i++) if (seen[split + i] != second[i]) good = 0;
    checks++;
    if (!good) begin
      failed++;
      fail($sformatf("script_restart: %s %0d cycles after the first start sent the words%s, expected part of the first script, then %0d to %0d once",
                     what, spacing, word_runs(seen), second[0], second[$]));
    end

    if (queue[0].flits.size() > 0) push_ack(0, 0, K_LITERAL, int'(queue[0].flits[$].seq));
    cycles(4);
  endtask

  task automatic restart_sweep(string what, bit jump, bit same, bit abort);
    int failed = 0;
    for (int spacing = 0; spacing < RESTART_SPACINGS; spacing++) restart_once(what, spacing, jump, same, abort, failed);
    $display("BENCH NOTE script_restart: %s, %0d of %0d spacings failed", what, failed, RESTART_SPACINGS);
  endtask

  task automatic test_script_restart();
    bit [31:0] words [$];
    $display("BENCH NOTE test script_restart");
    configure_link(0, 12'(random32()), 64, 0);
    partner_traffic(0);
    auto_ack[0] = 0;
    for (int i = 0; i < 2 * RESTART_WORDS; i++) begin
      bit [255:0] content = random_template();
      content[31:0] = 32'(i < RESTART_WORDS ? RESTART_FIRST + i : RESTART_SECOND + i - RESTART_WORDS);
      load_template(0, i, content);
      restart_length[i] = random_range(1, 3);
      words.push_back(burst_word(RESTART_VC, i, 6'h0, 0, restart_length[i]));
    end
    words.push_back(stop_word());
    write_script(RESTART_FIRST, words[0:RESTART_WORDS - 1]);
    write_script(RESTART_SECOND, words[RESTART_WORDS:2 * RESTART_WORDS]);
    reg_write(sequencer(0, SEQ_END), RESTART_FIRST + RESTART_WORDS - 1);
    reg_write(sequencer(0, SEQ_LOOPS), 1);
    enable_link(0, 1);

    // The model does not follow a restart, so the port is checked here
    unwatched[0] = 1;
    record_flits[0] = 1;
    restart_sweep("a start of the second script", 0, 0, 0);
    restart_sweep("a start of the same script", 0, 1, 0);
    restart_sweep("an abort and the second script", 0, 0, 1);
    reg_write(script(RESTART_JUMP_AT), jump_word(RESTART_JUMP_TO));
    restart_sweep("a start of the second script behind a jump", 1, 0, 0);
    restart_sweep("an abort behind a jump and the second script", 1, 0, 1);
    reg_write(script(RESTART_JUMP_AT), words[RESTART_JUMP_AT - RESTART_FIRST]);

    // Statistics and events hold what the model did not see
    partner_defaults(0);
    core_reset_assert(0.5);
    cycles(16);
    core_reset_release(0.5);
    cycles(12);
  endtask

  // A SEQ write during a replay on a disabled engine leaves no entry
  // outstanding, so the replay ends with it. One burst of 100 flits is sent
  // and not acknowledged, its first flit is NAKed, the PHY takes one cycle in
  // four, and SEQ is written 116 past the first number at a swept delay after
  // the NAK, with tx_ready high from then on. Every replayed flit must be one
  // of the 100, in order from the NAK, as first sent, and none may follow the
  // write's response by more than the output path holds.
  localparam int SEQ_WRITE_BURST = 100;
  localparam int SEQ_WRITE_AHEAD = 116;
  localparam int SEQ_WRITE_FIRST_DELAY = 12;
  localparam int SEQ_WRITE_LAST_DELAY = 41;
  localparam int SEQ_WRITE_SCRIPT = 840;
  localparam int SEQ_WRITE_VC = 2;

  task automatic seq_write_once(ref bit [11:0] first, input int delay, ref int failed, ref longint latest);
    bit [255:0] data_sent [bit [11:0]];
    bit [2:0] vc_sent [bit [11:0]];
    bit [11:0] expected;
    bit [11:0] renumbered = seq_add(first, SEQ_WRITE_AHEAD);
    bit [31:0] status;
    bit [1:0] resp;
    longint answered;
    longint start;
    int replayed = 0;
    int unsent = 0;
    bit [11:0] last_unsent;
    bit new_seen = 0;
    bit disordered = 0;
    bit differs = 0;
    bit late = 0;

    reg_write(engine(0, E_SEQ), 32'(first));
    reg_write(engine(0, E_CREDIT + 4 * SEQ_WRITE_VC), SEQ_WRITE_BURST);
    enable_link(0, 1);
    queue[0].flits.delete();
    raw_write(sequencer(0, SEQ_START), SEQ_WRITE_SCRIPT, resp);
    raw_write(sequencer(0, SEQ_END), SEQ_WRITE_SCRIPT, resp);
    raw_write(sequencer(0, SEQ_LOOPS), 1, resp);
    raw_write(sequencer(0, SEQ_CTRL), 1, resp);
    start = edge_count;
    while (queue[0].flits.size() < SEQ_WRITE_BURST && longint'(edge_count) - start < 2000) cycles(1);
    cycles(12);
    enable_link(0, 0);
    foreach (queue[0].flits[i]) begin
      data_sent[queue[0].flits[i].seq] = queue[0].flits[i].data;
      vc_sent[queue[0].flits[i].seq] = 3'(queue[0].flits[i].vc);
    end
    checks++;
    if (queue[0].flits.size() != SEQ_WRITE_BURST || queue[0].flits[0].seq != first || queue[0].flits[$].seq != seq_add(first, SEQ_WRITE_BURST - 1)) begin
      fail($sformatf("replay_seq_write: a burst of %0d from %0d sent %0d flits", SEQ_WRITE_BURST, first, queue[0].flits.size()));
      return;
    end
    queue[0].flits.delete();

    // NAK of the first number, then the PHY takes one cycle in four until SEQ is written
    do @(posedge scenario_strobe); while (!axi_clk);
    push_nak(0, 0, K_LITERAL, int'(first));
    for (int i = 0; i < delay; i++) queue[0].ready.push_back(i % 4 == 0);
    cycles(delay);
    reg_write(engine(0, E_SEQ), 32'(renumbered));
    answered = edge_count;

    start = edge_count;
    do begin
      raw_read(engine(0, E_STATUS), status, resp);
      if (longint'(edge_count) - start > 600) break;
    end while (status[16] || tx_valid[0]);
    cycles(4);

    // The first breach of each rule is reported
    expected = first;
    foreach (queue[0].flits[i]) begin
      take_t item = queue[0].flits[i];
      if (!item.replay) begin
        if (!new_seen) fail($sformatf("replay_seq_write: new flit %0d on the disabled engine (delay %0d)", item.seq, delay));
        new_seen = 1;
        continue;
      end
      replayed++;
      if (item.seq != expected && !disordered) begin
        fail($sformatf("replay_seq_write: replayed flit %0d after a NAK of %0d, expected %0d (delay %0d)", item.seq, first, expected, delay));
        disordered = 1;
      end
      expected = seq_add(item.seq, 1);
      if (!data_sent.exists(item.seq)) begin
        unsent++;
        last_unsent = item.seq;
      end else if ((item.data != data_sent[item.seq] || 3'(item.vc) != vc_sent[item.seq]) && !differs) begin
        fail($sformatf("replay_seq_write: replayed flit %0d differs from its first send (delay %0d)", item.seq, delay));
        differs = 1;
      end
      if (item.when - answered > latest) latest = item.when - answered;
      if (item.when > answered + SEQ_WRITE_DRAIN && !late) begin
        fail($sformatf("replay_seq_write: replayed flit %0d taken %0d cycles after the SEQ write was answered (delay %0d)",
                       item.seq, item.when - answered, delay));
        late = 1;
      end
    end
    checks += 5;
    if (unsent > 0)
      fail($sformatf("replay_seq_write: replay from %0d ran on to %0d, %0d flits that were never sent, after SEQ was written %0d (delay %0d)",
                     first, last_unsent, unsent, renumbered, delay));
    if (replayed == 0) fail($sformatf("replay_seq_write: nothing replayed after a NAK of %0d (delay %0d)", first, delay));
    if (status[16] || tx_valid[0])
      fail($sformatf("replay_seq_write: replay from %0d still running 600 cycles after SEQ was written (delay %0d)", first, delay));
    if (new_seen || disordered || unsent > 0 || differs || late || replayed == 0 || status[16] || tx_valid[0]) failed++;

    // A replay left running is stopped by a core reset
    if (status[16] || tx_valid[0]) begin
      partner_defaults(0);
      core_reset_assert(0.5);
      cycles(16);
      core_reset_release(0.5);
      cycles(12);
      configure_link(0, 12'd0, 200, 1);
      unwatched[0] = 1;
      record_flits[0] = 1;
    end
    first = renumbered;
  endtask

  task automatic test_replay_seq_write();
    bit [11:0] first = 12'(random32());
    int failed = 0;
    longint latest = -1000;
    $display("BENCH NOTE test replay_seq_write");
    configure_link(0, first, 200, 1);
    reg_write(script(SEQ_WRITE_SCRIPT), burst_word(SEQ_WRITE_VC, 0, 6'h0, 1, SEQ_WRITE_BURST));

    // The model does not follow a SEQ write during a replay, so the port is checked here
    unwatched[0] = 1;
    record_flits[0] = 1;
    for (int delay = SEQ_WRITE_FIRST_DELAY; delay <= SEQ_WRITE_LAST_DELAY; delay++) seq_write_once(first, delay, failed, latest);
    $display("BENCH NOTE replay_seq_write: %0d of %0d delays failed, the last replayed flit taken %0d cycles after the write's response",
             failed, SEQ_WRITE_LAST_DELAY - SEQ_WRITE_FIRST_DELAY + 1, latest);

    partner_defaults(0);
    core_reset_assert(0.5);
    cycles(16);
    core_reset_release(0.5);
    cycles(12);
  endtask

  // A write and a read presented around the fall of core_rst_n, swept over
  // both core-edge phases of the fall and over AXI cycles between the
  // presentation and the fall. The readies must be low at every AXI edge at
  // which the core logic is in reset. An access taken before the core logic
  // enters reset may end with SLVERR, and one taken after the reset must be
  // served normally and land.
  localparam int READY_LEADS = 5;

  task automatic reset_ready_once(int lead, real fall_phase, real rise_phase, ref int taken_after);
    bit [16:0] rate = 17'(random_range(1, 'hFFFF));
    bit [31:0] id_seen;
    bit [31:0] rate_seen;
    bit [1:0] write_resp;
    bit [1:0] read_resp;
    bit [1:0] resp;
    int write_latency;
    int read_latency;
    bit write_aborted;
    bit read_aborted;
    longint reset_first;
    longint reset_last;
    longint write_edge;
    longint read_edge;
    bit write_after;
    bit read_after;
    string where;

    ready_breach_edge = -1;
    ready_watch = 1;
    do @(posedge scenario_strobe); while (!axi_clk);
    fork
      begin
        cycles(lead > 0 ? 2 * lead : 0);
        fork
          u_axi.write(engine(0, E_RATE), 32'(rate), 4'hF, write_resp, write_latency, write_aborted);
          u_axi.read(A_ID, id_seen, read_resp, read_latency, read_aborted);
        join
      end
      begin
        cycles(lead < 0 ? -2 * lead : 0);
        core_reset_assert(fall_phase);
        cycles(12);
        core_reset_release(rise_phase);
      end
    join
    write_edge = longint'(u_axi.aw_edge);
    read_edge = longint'(u_axi.ar_edge);
    cycles(4);
    ready_watch = 0;
    reset_first = core_fall_edge + CORE_RESET_EDGES;
    reset_last = core_rise_edge + CORE_RESET_EDGES - 1;
    where = $sformatf("presented %0d AXI cycles after the AXI edge before the fall, fall %0.2f cycles after that edge", lead, fall_phase);

    checks++;
    if (ready_breach_edge >= 0)
      fail($sformatf("reset_ready: %s high at AXI edge %0d, with the core logic in reset from edge %0d to %0d (%s)",
                     ready_breach_name, ready_breach_edge, reset_first, reset_last, where));

    // Write: performed only when taken after the reset
    write_after = write_edge > reset_last;
    checks++;
    if (write_aborted) fail($sformatf("reset_ready: write aborted (%s)", where));
    else if (!write_after && write_edge >= reset_first)
      fail($sformatf("reset_ready: write taken at AXI edge %0d, with the core logic in reset from edge %0d to %0d (%s)",
                     write_edge, reset_first, reset_last, where));
    else if (write_after && write_resp != RESP_OKAY)
      fail($sformatf("reset_ready: write taken at AXI edge %0d after the core reset ended at edge %0d answered %0d (%s)",
                     write_edge, reset_last, write_resp, where));
    raw_read(engine(0, E_RATE), rate_seen, resp);
    checks++;
    if (rate_seen[16:0] != (write_after ? rate : 17'h10000))
      fail($sformatf("reset_ready: RATE reads %05h after a write of %05h taken at AXI edge %0d, the core logic in reset from edge %0d to %0d (%s)",
                     rate_seen[16:0], rate, write_edge, reset_first, reset_last, where));

    // Read
    read_after = read_edge > reset_last;
    checks++;
    if (read_aborted) fail($sformatf("reset_ready: read aborted (%s)", where));
    else if (!read_after && read_edge >= reset_first)
      fail($sformatf("reset_ready: read taken at AXI edge %0d, with the core logic in reset from edge %0d to %0d (%s)",
                     read_edge, reset_first, reset_last, where));
    else if (read_after && !(read_resp == RESP_OKAY && id_seen == ID_VALUE))
      fail($sformatf("reset_ready: ID read taken at AXI edge %0d after the core reset ended at edge %0d gave %08h response %0d (%s)",
                     read_edge, reset_last, id_seen, read_resp, where));
    else if (!read_after && !(read_resp == RESP_OKAY && id_seen == ID_VALUE || read_resp == RESP_SLVERR && id_seen == 0))
      fail($sformatf("reset_ready: ID read taken before the core reset gave %08h response %0d (%s)", id_seen, read_resp, where));

    if (write_after) taken_after++;
    if (read_after) taken_after++;
    reg_write(engine(0, E_RATE), 32'h0001_0000);
  endtask

  task automatic test_reset_ready();
    real phases [4] = '{0.3, 0.75, 1.2, 1.65};
    int trials = 0;
    int taken_after = 0;
    $display("BENCH NOTE test reset_ready");
    for (int lead = -READY_LEADS; lead <= READY_LEADS; lead++) begin
      for (int p = 0; p < 4; p++) begin
        reset_ready_once(lead, phases[p], phases[(p + lead + 8) % 4], taken_after);
        trials++;
      end
    end
    $display("BENCH NOTE reset_ready: %0d trials, %0d of %0d accesses taken after the core reset", trials, taken_after, 2 * trials);
    checks++;
    if (taken_after == 0) fail("reset_ready: no access was presented during the core reset");
    check_events(8);
  endtask

  // Protocol errors in every cycle: a credit overflow, an ACK and a NAK
  // outside the window, for as long as the backlog of any counter could
  // hold. Every one must be counted in counter 6.
  task automatic error_flood_run(int l, int length);
    bit [11:0] first = chip.link[l].next_seq;
    for (int i = 0; i < length; i++) begin
      push_credit(l, i, 0, 255);
      push_ack(l, i, K_LITERAL, int'(seq_add(first, 100)));
      push_nak(l, i, K_LITERAL, int'(seq_add(first, 200)));
    end
  endtask

  task automatic error_flood(int length, bit all_links);
    longint count_before [LINKS];
    longint count_after [LINKS];
    longint predicted [LINKS];
    for (int l = 0; l < LINKS; l++) begin
      if (!all_links && l > 0) continue;
      enable_link(l, 0);
      reg_write(engine(l, E_CREDIT), 255);
      enable_link(l, all_links);
      read_statistic(l, C_PROTOCOL, count_before[l]);
      predicted[l] = chip.link[l].stat[C_PROTOCOL];
    end
    for (int l = 0; l < LINKS; l++) if (all_links || l == 0) error_flood_run(l, length);
    cycles(length + 16);
    for (int l = 0; l < LINKS; l++) begin
      if (!all_links && l > 0) continue;
      read_statistic(l, C_PROTOCOL, count_after[l]);
      checks++;
      if (chip.link[l].stat[C_PROTOCOL] - predicted[l] != 3 * length)
        fail($sformatf("error_flood: the model counted %0d protocol errors on link %0d for %0d cycles of three",
                       chip.link[l].stat[C_PROTOCOL] - predicted[l], l, length));
      if (count_after[l] - count_before[l] != 3 * length)
        fail($sformatf("error_flood: link %0d %0s counted %0d protocol errors for %0d cycles of an overflow, an outside ACK and an outside NAK, expected %0d",
                       l, all_links ? "enabled and idle" : "disabled", count_after[l] - count_before[l], length, 3 * length));
      check_link_registers(l);
    end
  endtask

  task automatic test_error_flood();
    $display("BENCH NOTE test error_flood");
    for (int l = 0; l < LINKS; l++) configure_link(l, 12'(random32()), 64, 1);
    error_flood(300, 0);
    error_flood(100, 0);
    check_events(16);
    error_flood(1200, 1);
    check_events(16);
  endtask

  // Statistics counters across the carry out of their lowest segment. Every
  // counter is a chain of 16-bit segments, so each of the 28 is driven past
  // a multiple of 2^16 here, through the ports alone. Counter 6 passes one
  // multiple at one error a cycle and the next at three a cycle.
  localparam bit [63:0] SEGMENT_SPAN = 64'h1_0000;
  localparam int CARRY_SCRIPT = 320;
  localparam int CARRY_MARGIN = 512;

  bit [63:0] carry_start [LINKS][7];
  longint carry_model [LINKS][7];

  function automatic bit [63:0] next_boundary(bit [63:0] value);
    return (value / SEGMENT_SPAN + 1) * SEGMENT_SPAN;
  endfunction

  // Low word, then high word, with the edge that took the low word's AR
  task automatic read_counter_pair(int l, int c, output bit [63:0] value, output longint low_edge);
    bit [31:0] low;
    bit [31:0] high;
    bit [1:0] low_resp;
    bit [1:0] high_resp;
    raw_read(statistic(l, c), low, low_resp);
    low_edge = longint'(u_axi.ar_edge);
    raw_read(statistic(l, c) + 4, high, high_resp);
    value = {high, low};
    checks++;
    if (low_resp != RESP_OKAY || high_resp != RESP_OKAY)
      fail($sformatf("link %0d counter %0d: responses %0d and %0d to its low and high words", l, c, low_resp, high_resp));
  endtask

  function automatic bit [63:0] carry_expected(int l, int c);
    return carry_start[l][c] + 64'(chip.link[l].stat[c] - carry_model[l][c]);
  endfunction

  // Counters of events, read with the link idle
  task automatic check_event_counters(int l, string after);
    int kinds [5] = '{C_NEW, C_REPLAYED, C_ACK, C_NAK, C_PROTOCOL};
    foreach (kinds[k]) begin
      int c = kinds[k];
      bit [63:0] value;
      longint low_edge;
      read_counter_pair(l, c, value, low_edge);
      checks++;
      if (chip.link[l].stat_uncertain[c])
        fail($sformatf("counter_carry: the model lost count of counter %0d of link %0d %s", c, l, after));
      else if (value != carry_expected(l, c))
        fail($sformatf("counter_carry: link %0d counter %0d reads %016h %s, expected %016h", l, c, value, after, carry_expected(l, c)));
    end
  endtask

  // A stall that holds in every cycle, read on both sides of the carry. The
  // two low-word reads have one latency, so the count between them equals
  // the edges between their ARs.
  task automatic stall_across_carry(int l, int c, string what);
    bit [63:0] first;
    bit [63:0] second;
    longint first_edge;
    longint second_edge;
    read_counter_pair(l, c, first, first_edge);
    cycles(int'(next_boundary(first) - first) + 128);
    read_counter_pair(l, c, second, second_edge);
    checks++;
    if (second - first != 64'(second_edge - first_edge))
      fail($sformatf("counter_carry: link %0d %s counter read %016h and %016h, %0d edges apart", l, what, first, second, second_edge - first_edge));
    else if (second < next_boundary(first))
      fail($sformatf("counter_carry: link %0d %s counter stayed below %016h", l, what, next_boundary(first)));
  endtask

  // New flits at line rate with an ACK in almost every cycle and an outside
  // NAK in every cycle: counters 0, 2, 3 and 6
  task automatic carry_traffic(int l);
    bit [31:0] words [$];
    bit [63:0] flits = 0;
    bit [63:0] remaining;
    int base = 512 * l + CARRY_SCRIPT;
    int kinds [3] = '{C_NEW, C_ACK, C_NAK};
    foreach (kinds[k]) begin
      bit [63:0] need = next_boundary(carry_start[l][kinds[k]]) - carry_start[l][kinds[k]];
      if (need > flits) flits = need;
    end
    flits += CARRY_MARGIN;
    remaining = flits;
    while (remaining > 0) begin
      int length = remaining > 4096 ? 4096 : int'(remaining);
      words.push_back(burst_word((l + 1) % VCS, words.size() % 2, 6'(random32()), words.size() % 4, length));
      remaining -= 64'(length);
    end
    configure_link(l, 12'(random32()), 64, 2);
    partner_traffic(l);
    ack_interval[l] = 1;
    ack_delay[l] = 2;
    write_script(base, words);
    enable_link(l, 1);
    storm_nak[l] = 1;
    seq_run(l, base, base + words.size() - 1, 1);
    wait_takes(l, longint'(flits), int'(flits) + 20000);
    storm_nak[l] = 0;
    quiesce(l, 4000);
    check_event_counters(l, "after the traffic");
  endtask

  // The full window replayed again and again, with an outside ACK, an
  // outside NAK and a credit overflow in every cycle of the first part:
  // counters 1, 2, 3 and 6
  task automatic carry_replays(int l);
    bit [31:0] words [$];
    bit [63:0] errors = carry_expected(l, C_PROTOCOL);
    bit [63:0] replayed = carry_expected(l, C_REPLAYED);
    int flood = int'((next_boundary(errors) - errors + CARRY_MARGIN) / 3);
    int replays = int'((next_boundary(replayed) - replayed + CARRY_MARGIN) / WINDOW) + 1;
    int base = 512 * l + CARRY_SCRIPT;
    configure_link(l, 12'(random32()), 64, 2);
    reg_write(engine(l, E_CREDIT), 255);
    partner_traffic(l);
    auto_ack[l] = 0;
    words.push_back(burst_word(3, 0, 6'(random32()), 1, WINDOW));
    write_script(base, words);
    enable_link(l, 1);
    seq_run(l, base, base, 1);
    wait_idle(l, 3000);
    chip.link[l].finish_check();
    checks++;
    if (chip.link[l].outstanding() != WINDOW) fail($sformatf("counter_carry: link %0d holds %0d flits, not a full window", l, chip.link[l].outstanding()));
    storm_credit_word[l] = 32'h0000_FF00;
    storm_credit_vcs[l] = 0;
    storm_ack[l] = 1;
    storm_nak[l] = 1;
    storm_credit[l] = 1;
    fork
      begin
        cycles(flood);
        storm_ack[l] = 0;
        storm_nak[l] = 0;
        storm_credit[l] = 0;
      end
      for (int i = 0; i < replays; i++) begin
        push_nak(l, 0, K_OLDEST, 0);
        cycles(2);
        wait_replay_done(l, 3000);
      end
    join
    push_ack(l, 0, K_NEWEST, 0);
    cycles(4);
    quiesce(l, 3000);
    check_event_counters(l, "after the replays");
  endtask

  // A burst on a VC without credit: counter 4
  task automatic carry_credit_stall(int l);
    int base = 512 * l + CARRY_SCRIPT;
    enable_link(l, 0);
    reg_write(engine(l, E_CREDIT + 24), 0);
    enable_link(l, 1);
    auto_credit[l] = 0;
    reg_write(script(base), burst_word(6, 1, 6'h0, 0, 2));
    seq_run(l, base, base, 1);
    cycles(64);
    stall_across_carry(l, C_CREDIT_STALL, "credit-stall");
    push_credit(l, 0, 6, 2);
    quiesce(l, 2000);
    auto_credit[l] = 1;
  endtask

  // A bucket that never refills: counter 5
  task automatic carry_shaper_stall(int l);
    int base = 512 * l + CARRY_SCRIPT;
    enable_link(l, 0);
    reg_write(engine(l, E_RATE), 0);
    reg_write(engine(l, E_DEPTH), 1);
    enable_link(l, 1);
    reg_write(script(base), burst_word(2, 0, 6'h0, 1, 4));
    seq_run(l, base, base, 1);
    cycles(64);
    stall_across_carry(l, C_SHAPER_STALL, "shaper-stall");
    reg_write(engine(l, E_RATE), 32'h0001_0000);
    reg_write(engine(l, E_DEPTH), 8);
    quiesce(l, 2000);
  endtask

  task automatic test_counter_carry();
    $display("BENCH NOTE test counter_carry");
    for (int l = 0; l < LINKS; l++) begin
      for (int c = 0; c <= C_PROTOCOL; c++) begin
        longint low_edge;
        read_counter_pair(l, c, carry_start[l][c], low_edge);
        carry_model[l][c] = chip.link[l].stat[c];
      end
    end
    fork
      carry_traffic(0);
      carry_traffic(1);
      carry_traffic(2);
      carry_traffic(3);
    join
    fork
      carry_replays(0);
      carry_replays(1);
      carry_replays(2);
      carry_replays(3);
    join
    fork
      carry_credit_stall(0);
      carry_credit_stall(1);
      carry_credit_stall(2);
      carry_credit_stall(3);
    join
    fork
      carry_shaper_stall(0);
      carry_shaper_stall(1);
      carry_shaper_stall(2);
      carry_shaper_stall(3);
    join

    // Each count must have passed a carry, or the test proved nothing
    for (int l = 0; l < LINKS; l++) begin
      for (int c = 0; c <= C_PROTOCOL; c++) begin
        bit [63:0] target = next_boundary(carry_start[l][c]);
        if (c == C_CREDIT_STALL || c == C_SHAPER_STALL) continue;
        if (c == C_PROTOCOL) target = next_boundary(target);
        checks++;
        if (carry_expected(l, c) < target)
          fail($sformatf("counter_carry: link %0d counter %0d ended at %016h, short of %016h", l, c, carry_expected(l, c), target));
      end
    end
    for (int l = 0; l < LINKS; l++)
      $display("BENCH NOTE counter_carry link %0d: counters 0 to 3 and 6 at %0d, %0d, %0d, %0d and %0d", l, carry_expected(l, C_NEW),
               carry_expected(l, C_REPLAYED), carry_expected(l, C_ACK), carry_expected(l, C_NAK), carry_expected(l, C_PROTOCOL));
    reg_check(A_TIMESTAMP_LO);
    reg_check(A_TIMESTAMP_HI);

    // Every replay event carries the same number and most were dropped, so
    // no entry can be told from another, and only the counts are compared
    check_events(0);
  endtask

  // An AXI read and a write of one address taken in different cycles are
  // served in the order taken. Each address is read slowly enough that the
  // second access is taken while the first is outstanding.
  localparam int ORDER_LEADS = 8;

  task automatic ordered_pair(bit [15:0] address, bit [31:0] mask, bit read_first, int lead, ref int overlaps);
    bit [31:0] previous = random32() & mask;
    bit [31:0] written = (previous ^ (random32() | 32'h1)) & mask;
    bit [31:0] seen;
    bit [1:0] read_resp;
    bit [1:0] write_resp;
    int read_latency;
    int write_latency;
    bit read_aborted;
    bit write_aborted;
    bit [31:0] expected;
    reg_write(address, previous);
    fork
      begin
        if (!read_first) u_axi.cycles(lead);
        u_axi.read(address, seen, read_resp, read_latency, read_aborted);
      end
      begin
        if (read_first) u_axi.cycles(lead);
        u_axi.write(address, written, 4'hF, write_resp, write_latency, write_aborted);
      end
    join
    chip.apply_write(address, written, 4'hF);
    checks++;
    expected = u_axi.ar_edge < u_axi.aw_edge ? previous : written;
    if (read_aborted || write_aborted || read_resp != RESP_OKAY || write_resp != RESP_OKAY)
      fail($sformatf("axi_order %04h: read response %0d, write response %0d", address, read_resp, write_resp));
    else if ((seen & mask) != expected)
      fail($sformatf("axi_order %04h: read taken at edge %0d returned %08h, write of %08h over %08h taken at edge %0d",
                     address, u_axi.ar_edge, seen, written, previous, u_axi.aw_edge));
    else if (lead > 0 && (u_axi.ar_edge < u_axi.aw_edge) != read_first)
      fail($sformatf("axi_order %04h: the %0s presented %0d AXI cycles later was taken first", address, read_first ? "write" : "read", lead));
    if (u_axi.ar_edge < u_axi.aw_edge && u_axi.aw_edge < u_axi.ar_edge + read_latency) overlaps++;
    if (u_axi.aw_edge < u_axi.ar_edge && u_axi.ar_edge < u_axi.aw_edge + write_latency) overlaps++;
  endtask

  task automatic test_axi_order();
    bit [15:0] addresses [4];
    bit [31:0] masks [4] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF};
    $display("BENCH NOTE test axi_order");
    addresses[0] = script(1990);
    addresses[1] = engine(1, E_TPL_DATA + 12);
    addresses[2] = engine(3, E_TPL_DATA + 4);
    addresses[3] = sequencer(3, SEQ_LOOPS);
    reg_write(A_ECC_INJECT, 0);
    foreach (addresses[i]) begin
      int overlaps = 0;
      for (int lead = 0; lead <= ORDER_LEADS; lead++) begin
        ordered_pair(addresses[i], masks[i], 1, lead, overlaps);
        ordered_pair(addresses[i], masks[i], 0, lead, overlaps);
      end
      $display("BENCH NOTE axi_order %04h: %0d pairs taken while the first access was outstanding", addresses[i], overlaps);
      checks++;
      if (overlaps == 0) fail($sformatf("axi_order %04h: no access was taken while the other was outstanding", addresses[i]));
    end
    for (int n = 0; n < 40; n++) begin
      int overlaps = 0;
      ordered_pair(addresses[n % 2], masks[n % 2], 1'(random_range(0, 1)), random_range(1, 14), overlaps);
    end
    reg_check(script(1990));
    reg_check(engine(1, E_TPL_DATA + 12));
  endtask

  // Reads and writes on the AXI port, back to back and overlapping, with the
  // response readies raised up to 5 AXI cycles late. The monitor compares
  // the AXI outputs across every core edge between two AXI edges, and the
  // test makes sure that it saw both readies and overlapping accesses.
  localparam int EDGES_SCRIPT = 1940;
  localparam int EDGES_ROUNDS = 4;
  localparam int EDGES_WORDS = 8;

  task automatic edges_write(int round, int index, int gap, ref int writes);
    bit [15:0] address = script(EDGES_SCRIPT + EDGES_WORDS * round + index);
    bit [31:0] data = random32();
    bit [1:0] resp;
    int latency;
    bit aborted;
    if (gap > 0) u_axi.cycles(random_range(0, gap));
    u_axi.write(address, data, 4'hF, resp, latency, aborted);
    chip.apply_write(address, data, 4'hF);
    writes++;
    checks++;
    if (aborted || resp != RESP_OKAY) fail($sformatf("axi_edges: write %04h = %08h answered %0d", address, data, resp));
  endtask

  // Round 0 reads the ID, every later round the words of the round before
  task automatic edges_read(int round, int index, int gap, ref int reads);
    bit [15:0] address = round == 0 ? A_ID : script(EDGES_SCRIPT + EDGES_WORDS * (round - 1) + index);
    bit [31:0] value;
    bit [31:0] care;
    bit [1:0] expected;
    bit [31:0] data;
    bit [1:0] resp;
    int latency;
    bit aborted;
    chip.predict_read(address, value, care, expected);
    if (gap > 0) u_axi.cycles(random_range(0, gap));
    u_axi.read(address, data, resp, latency, aborted);
    reads++;
    read_checked(address, data, resp, latency, aborted, value, care, expected);
  endtask

  task automatic test_axi_edges();
    int delays [EDGES_ROUNDS] = '{0, 1, 3, 5};
    int gaps [EDGES_ROUNDS] = '{0, 2, 0, 3};
    longint edge_checks = axi_edge_checks;
    longint breaches = axi_edge_breaches;
    longint write_readies = write_ready_edges;
    longint read_readies = read_ready_edges;
    longint overlaps = overlap_edges;
    int writes = 0;
    int reads = 0;
    $display("BENCH NOTE test axi_edges");
    reg_write(A_ECC_INJECT, 0);
    for (int round = 0; round < EDGES_ROUNDS; round++) begin
      u_axi.response_delay_max = delays[round];
      fork
        for (int i = 0; i < EDGES_WORDS; i++) edges_write(round, i, gaps[round], writes);
        for (int i = 0; i < EDGES_WORDS; i++) edges_read(round, i, gaps[round], reads);
      join
    end
    u_axi.response_delay_max = 0;
    u_axi.cycles(2);

    edge_checks = axi_edge_checks - edge_checks;
    breaches = axi_edge_breaches - breaches;
    write_readies = write_ready_edges - write_readies;
    read_readies = read_ready_edges - read_readies;
    overlaps = overlap_edges - overlaps;
    $display("BENCH NOTE axi_edges: %0d writes and %0d reads, both outstanding at %0d AXI edges, write readies at %0d and read readies at %0d AXI edges",
             writes, reads, overlaps, write_readies, read_readies);
    $display("BENCH NOTE axi_edges: %0d core edges between AXI edges compared, %0d with an AXI output changed", edge_checks, breaches);
    checks++;
    if (edge_checks == 0) fail("axi_edges: no core edge between two AXI edges was compared");
    checks++;
    if (write_readies == 0 || read_readies == 0 || overlaps == 0)
      fail($sformatf("axi_edges: write readies at %0d and read readies at %0d AXI edges, a read beside a write at %0d, too little to judge",
                     write_readies, read_readies, overlaps));
    checks++;
    if (breaches > 0)
      fail($sformatf("axi_edges: AXI outputs changed at %0d of %0d core edges between AXI edges", breaches, edge_checks));
  endtask

`ifdef TGEN_TB_PRELOAD
  // Counters preloaded just below 2^16, 2^32, 2^48 and 2^64. This test writes
  // state inside the design, the value and the full flags of each counter, by
  // hierarchical assignment between two edges. No run can count to the carries
  // into the upper segments (2^32 events are about a day of this bench at its
  // speed), so their logic is reached only this way. The sign-off bench may
  // not reach inside the design, and it also runs on netlists that lack this
  // hierarchy, so the test is built only with +define+TGEN_TB_PRELOAD.
  localparam longint PRELOAD_BELOW = 3;
  localparam longint PRELOAD_LEAD = 400;
  localparam int PRELOAD_SCRIPT = 360;

  bit [63:0] preload_value;
  int preload_link;
  int preload_counter;
  event preload_go;
  bit [63:0] preload_base [LINKS][7];
  longint preload_model [LINKS][7];

  function automatic bit [3:0] full_flags(bit [63:0] value);
    bit [3:0] flags;
    for (int s = 0; s < 4; s++) flags[s] = value[16 * s +: 16] == 16'hFFFF;
    return flags;
  endfunction

  for (genvar l = 0; l < LINKS; l++) begin : gen_preload
    for (genvar c = 0; c < C_PROTOCOL; c++) begin : gen_kind
      always @(preload_go) begin
        if (preload_link == l && preload_counter == c) begin
          dut.u_statistics.gen_link[l].gen_counter[c].u_counter.value = preload_value;
          dut.u_statistics.gen_link[l].gen_counter[c].u_counter.full = full_flags(preload_value);
        end
      end
    end

    always @(preload_go) begin
      if (preload_link == l && preload_counter == C_PROTOCOL) begin
        dut.u_statistics.gen_link[l].u_error_counter.value = preload_value;
        dut.u_statistics.gen_link[l].u_error_counter.full = full_flags(preload_value);
      end
    end
  end

  always @(preload_go) begin
    if (preload_link < 0) begin
      dut.u_statistics.u_timestamp.value = preload_value;
      dut.u_statistics.u_timestamp.full = full_flags(preload_value);
    end
  end

  // One preload per cycle, from one process, between two edges; a link of -1 is the timestamp
  task automatic preload(int l, int c, bit [63:0] value);
    @(posedge scenario_strobe);
    preload_link = l;
    preload_counter = c;
    preload_value = value;
    -> preload_go;
  endtask

  // 8 new and 8 replayed flits, 7 ACKs, 4 NAKs and 9 protocol errors
  task automatic preload_events(int l);
    int base = 512 * l + PRELOAD_SCRIPT;
    reg_write(script(base), burst_word(4, 0, 6'h1, 1, 8));
    seq_run(l, base, base, 1);
    wait_idle(l, 2000);
    chip.link[l].finish_check();
    push_nak(l, 0, K_OLDEST, 0);
    cycles(2);
    wait_replay_done(l, 1000);
    for (int i = 0; i < 3; i++) begin
      push_credit(l, i, 0, 255);
      push_ack(l, i, K_OUTSIDE, i);
      push_nak(l, i, K_OUTSIDE, i);
    end
    cycles(8);
    for (int i = 0; i < 4; i++) push_ack(l, i, K_NEWEST, 0);
    cycles(16);
  endtask

  task automatic preload_stall_start(int l, int c);
    int base = 512 * l + PRELOAD_SCRIPT;
    enable_link(l, 0);
    if (c == C_CREDIT_STALL) begin
      reg_write(engine(l, E_CREDIT + 24), 0);
      reg_write(script(base), burst_word(6, 1, 6'h0, 0, 1));
    end else begin
      reg_write(engine(l, E_RATE), 0);
      reg_write(engine(l, E_DEPTH), 1);
      reg_write(script(base), burst_word(2, 1, 6'h0, 0, 2));
    end
    enable_link(l, 1);
    seq_run(l, base, base, 1);
    cycles(64);
  endtask

  task automatic preload_stall_end(int l, int c);
    if (c == C_CREDIT_STALL) push_credit(l, 0, 6, 1);
    else begin
      reg_write(engine(l, E_RATE), 32'h0001_0000);
      reg_write(engine(l, E_DEPTH), 8);
    end
    wait_idle(l, 2000);
    chip.link[l].finish_check();
    push_ack(l, 0, K_NEWEST, 0);
    cycles(8);
  endtask

  // Two reads of a count that grows by one a cycle, taken on both sides of the boundary
  function automatic void expect_growth(string what, bit [63:0] boundary, bit [63:0] first, longint first_edge,
                                        bit [63:0] second, longint second_edge);
    bit [63:0] start = boundary - 64'(PRELOAD_LEAD);
    checks++;
    if (first - start >= 64'(PRELOAD_LEAD) || second - start < 64'(PRELOAD_LEAD))
      fail($sformatf("counter_preload: %s preloaded to %016h read %016h and then %016h, not on both sides of %016h",
                     what, start, first, second, boundary));
    else if (second - first != 64'(second_edge - first_edge))
      fail($sformatf("counter_preload: %s read %016h and %016h, %0d edges apart", what, first, second, second_edge - first_edge));
  endfunction

  task automatic preload_boundary(bit [63:0] boundary);
    int kinds [5] = '{C_NEW, C_REPLAYED, C_ACK, C_NAK, C_PROTOCOL};
    int stalls [2] = '{C_CREDIT_STALL, C_SHAPER_STALL};
    bit [63:0] first [LINKS];
    bit [63:0] second [LINKS];
    longint first_edge [LINKS];
    longint second_edge [LINKS];

    // Event counters
    for (int l = 0; l < LINKS; l++) begin
      foreach (kinds[k]) begin
        preload_base[l][kinds[k]] = boundary - 64'(PRELOAD_BELOW);
        preload_model[l][kinds[k]] = chip.link[l].stat[kinds[k]];
        preload(l, kinds[k], preload_base[l][kinds[k]]);
      end
    end
    fork
      preload_events(0);
      preload_events(1);
      preload_events(2);
      preload_events(3);
    join
    for (int l = 0; l < LINKS; l++) begin
      foreach (kinds[k]) begin
        int c = kinds[k];
        bit [63:0] value;
        longint low_edge;
        bit [63:0] expected = preload_base[l][c] + 64'(chip.link[l].stat[c] - preload_model[l][c]);
        read_counter_pair(l, c, value, low_edge);
        checks++;
        if (value != expected)
          fail($sformatf("counter_preload: link %0d counter %0d preloaded to %016h reads %016h after %0d events, expected %016h",
                         l, c, preload_base[l][c], value, chip.link[l].stat[c] - preload_model[l][c], expected));
      end
    end

    // Stall counters, preloaded while the stall holds
    foreach (stalls[k]) begin
      int c = stalls[k];
      fork
        preload_stall_start(0, c);
        preload_stall_start(1, c);
        preload_stall_start(2, c);
        preload_stall_start(3, c);
      join
      for (int l = 0; l < LINKS; l++) preload(l, c, boundary - 64'(PRELOAD_LEAD));
      for (int l = 0; l < LINKS; l++) read_counter_pair(l, c, first[l], first_edge[l]);
      cycles(2 * PRELOAD_LEAD);
      for (int l = 0; l < LINKS; l++) read_counter_pair(l, c, second[l], second_edge[l]);
      for (int l = 0; l < LINKS; l++)
        expect_growth($sformatf("link %0d counter %0d", l, c), boundary, first[l], first_edge[l], second[l], second_edge[l]);
      fork
        preload_stall_end(0, c);
        preload_stall_end(1, c);
        preload_stall_end(2, c);
        preload_stall_end(3, c);
      join
    end

    // Timestamp
    begin
      bit [31:0] low;
      bit [31:0] high;
      bit [1:0] resp;
      preload(-1, 0, boundary - 64'(PRELOAD_LEAD));
      raw_read(A_TIMESTAMP_LO, low, resp);
      first_edge[0] = longint'(u_axi.ar_edge);
      raw_read(A_TIMESTAMP_HI, high, resp);
      first[0] = {high, low};
      cycles(2 * PRELOAD_LEAD);
      raw_read(A_TIMESTAMP_LO, low, resp);
      second_edge[0] = longint'(u_axi.ar_edge);
      raw_read(A_TIMESTAMP_HI, high, resp);
      second[0] = {high, low};
      expect_growth("the timestamp", boundary, first[0], first_edge[0], second[0], second_edge[0]);
    end
  endtask

  task automatic test_counter_preload();
    $display("BENCH NOTE test counter_preload");
    for (int l = 0; l < LINKS; l++) begin
      configure_link(l, 12'(random32()), 64, 2);
      reg_write(engine(l, E_CREDIT), 255);
      partner_traffic(l);
      auto_ack[l] = 0;
      enable_link(l, 1);
    end
    for (int b = 1; b <= 4; b++) preload_boundary(64'h1 << (16 * b));

    // The design's counters and timestamp now differ from the model's, and a
    // core reset clears both
    for (int l = 0; l < LINKS; l++) partner_defaults(l);
    core_reset_assert(0.5);
    cycles(16);
    core_reset_release(0.5);
    cycles(12);
  endtask

  initial forever begin
    @(test_go);
    if (test_request == "counter_preload") begin
      test_counter_preload();
      -> test_finished;
    end
  end
`endif

endmodule
