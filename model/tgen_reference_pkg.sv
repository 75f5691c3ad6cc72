// Brunig-TGEN reference model, as seen at the ports and registers
package tgen_reference_pkg;

  // Sizes
  localparam int LINKS = 4;
  localparam int VCS = 8;
  localparam int TEMPLATES = 64;
  localparam int SCRIPT_WORDS = 2048;
  localparam int WINDOW = 256;
  localparam int SOURCES = 5;
  localparam int LOG_ENTRIES = 256;

  // The interface gives no issue pipeline depth. We take it to be below
  // PIPE_BOUND flits and cycles, and widen every window that rests on it.
  localparam int PIPE_BOUND = 32;
  localparam int RR_MARGIN = 64;

  // Constants
  localparam logic [31:0] ID_VALUE = 32'h5447_4E31;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  // A word the bench never wrote may hold a double error
  localparam logic [1:0] RESP_ANY = 2'd3;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [30:0] PRBS_DEFAULT = 31'h7FFF_FFFF;

  // Global registers
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam logic [15:0] A_ECC_INJECT = 16'h0008;
  localparam logic [15:0] A_ECC_ADDRESS = 16'h000C;
  localparam logic [15:0] A_ECC_CORRECTED = 16'h0010;
  localparam logic [15:0] A_TIMESTAMP_LO = 16'h0014;
  localparam logic [15:0] A_TIMESTAMP_HI = 16'h0018;
  localparam logic [15:0] A_EVENT_COUNT = 16'h001C;
  localparam logic [15:0] A_EVENT_DROPS = 16'h0020;

  // Windows
  localparam logic [15:0] A_SEQUENCER = 16'h0100;
  localparam logic [15:0] A_STATISTICS = 16'h0200;
  localparam logic [15:0] A_SCRIPT = 16'h2000;
  localparam logic [15:0] A_ENGINE = 16'h4000;
  localparam logic [15:0] A_LOG = 16'h8000;

  // Sequencer offsets
  localparam int SEQ_START = 'h0;
  localparam int SEQ_END = 'h4;
  localparam int SEQ_LOOPS = 'h8;
  localparam int SEQ_CTRL = 'hC;

  // Engine offsets
  localparam int E_CTRL = 'h000;
  localparam int E_STATUS = 'h004;
  localparam int E_SEQ = 'h008;
  localparam int E_RATE = 'h00C;
  localparam int E_DEPTH = 'h010;
  localparam int E_DROPS = 'h014;
  localparam int E_PRBS_SEED = 'h018;
  localparam int E_CREDIT = 'h020;
  localparam int E_BYTE_MASK = 'h040;
  localparam int E_EDITOR = 'h080;
  localparam int E_TPL_DATA = 'h100;
  localparam int E_TPL_CMD = 'h120;
  localparam int E_TPL_READ = 'h140;

  // Statistics counters
  localparam int C_NEW = 0;
  localparam int C_REPLAYED = 1;
  localparam int C_ACK = 2;
  localparam int C_NAK = 3;
  localparam int C_CREDIT_STALL = 4;
  localparam int C_SHAPER_STALL = 5;
  localparam int C_PROTOCOL = 6;

  // Event codes
  localparam int EV_ACK_OUTSIDE = 1;
  localparam int EV_NAK_OUTSIDE = 2;
  localparam int EV_CREDIT_OVERFLOW = 3;
  localparam int EV_REPLAY = 4;
  localparam int EV_ECC_DOUBLE = 1;
  localparam int EV_ECC_SINGLE = 2;

  // Script word kinds
  localparam logic [1:0] W_BURST = 2'b00;
  localparam logic [1:0] W_WAIT = 2'b01;
  localparam logic [1:0] W_JUMP = 2'b10;
  localparam logic [1:0] W_STOP = 2'b11;

  // Run state shared by the testbench
  int unsigned edge_now;
  int failures;
  int checks;
  int fail_limit = 60;
  int trace_link = -1;
  int round_robin_checks;

  function automatic void fail(string what);
    failures++;
    if (failures <= fail_limit) $display("BENCH FAIL edge %0d: %s", edge_now, what);
    if (failures == fail_limit) $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) fail(what);
  endfunction

  // Bench random numbers, independent of the simulator's seed
  int unsigned random_state = 32'h1F2E_3D4C;

  function automatic void random_seed(int unsigned seed);
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Arithmetic
  function automatic int popcount7(bit [6:0] value);
    int total = 0;
    for (int i = 0; i < 7; i++) total += value[i];
    return total;
  endfunction

  function automatic bit [11:0] seq_add(bit [11:0] value, int amount);
    return 12'((int'(value) + amount) & 12'hFFF);
  endfunction

  function automatic int seq_distance(bit [11:0] from, bit [11:0] to);
    return int'(12'(to - from));
  endfunction

  // CRC-32 over flit words 0 to 6, most significant bit of word 0 first
  function automatic bit [31:0] crc32_flit(bit [255:0] flit);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int w = 0; w < 7; w++) begin
      bit [31:0] word = flit[32*w +: 32];
      for (int b = 31; b >= 0; b--) begin
        bit feedback = crc[31] ^ word[b];
        crc = {crc[30:0], 1'b0};
        if (feedback) crc ^= CRC_POLY;
      end
    end
    return ~crc;
  endfunction

  function automatic bit [31:0] crc32_string(string text);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) begin
      bit [7:0] value = text[i];
      for (int b = 7; b >= 0; b--) begin
        bit feedback = crc[31] ^ value[b];
        crc = {crc[30:0], 1'b0};
        if (feedback) crc ^= CRC_POLY;
      end
    end
    return ~crc;
  endfunction

  function automatic bit [255:0] with_crc(bit [255:0] flit);
    bit [255:0] result = flit;
    result[255:224] = crc32_flit(flit);
    return result;
  endfunction

  // PRBS31, p(n) = p(n-31) xor p(n-28); state[i] holds p(n-31+i)
  class Prbs31;
    bit [30:0] state;

    function new();
      restart(PRBS_DEFAULT);
    endfunction

    function void restart(bit [30:0] seed);
      state = (seed == 0) ? PRBS_DEFAULT : seed;
    endfunction

    function bit [255:0] next_flit();
      bit [255:0] bits;
      for (int k = 0; k < 256; k++) begin
        bit value = state[0] ^ state[3];
        bits[k] = value;
        state = {value, state[30:1]};
      end
      return bits;
    endfunction
  endclass

  // Script words
  function automatic bit [31:0] burst_word(int vc, int template_index, bit [5:0] editors, int mask_select, int length);
    return {W_BURST, 3'(vc), 6'(template_index), editors, 2'(mask_select), 1'b0, 12'(length - 1)};
  endfunction

  function automatic bit [31:0] wait_word(int cycles);
    return {W_WAIT, 14'd0, 16'(cycles)};
  endfunction

  function automatic bit [31:0] jump_word(int target);
    return {W_JUMP, 19'd0, 11'(target)};
  endfunction

  function automatic bit [31:0] stop_word();
    return {W_STOP, 30'd0};
  endfunction

  typedef struct {
    int vc;
    int template_index;
    bit [5:0] editors;
    int mask_select;
    int length;
    int sent;
    int serial;
    int stream_index;
  } burst_t;

  typedef struct {
    int source;
    int code;
    bit [43:0] data;
    longint cause_low;
    longint cause_high;
  } event_t;

  typedef struct {
    bit valid;
    bit ready;
    bit [255:0] data;
    bit [2:0] vc;
    bit [11:0] seq;
    bit replay;
    bit credit_valid;
    bit [31:0] credit;
    bit ack_valid;
    bit [31:0] ack;
    bit nak_valid;
    bit [31:0] nak;
  } port_sample_t;

  typedef class ChipModel;

  // Script store with the check-bit flips that ECC_INJECT left in each word
  class ScriptStore;
    bit [31:0] data [SCRIPT_WORDS];
    bit [6:0] flips [SCRIPT_WORDS];
    bit known [SCRIPT_WORDS];

    function void write(int address, bit [31:0] value, bit [6:0] inject);
      data[address] = value;
      flips[address] = inject;
      known[address] = 1;
    endfunction
  endclass

  // Sequencer of one link, executed ahead of the hardware
  class StreamIter;
    int link;
    int start_address;
    int end_address;
    int loops;
    int address;
    int passes;
    bit running;
    int words_passed;
    longint start_edge;

    function void begin_run(int first, int last, int loop_count, longint now);
      start_address = first;
      end_address = last;
      loops = loop_count;
      address = first;
      passes = 0;
      running = 1;
      words_passed = 0;
      start_edge = now;
    endfunction

    function bit next(ChipModel chip, output bit [31:0] word, output int word_address);
      int guard = 0;
      word = 0;
      word_address = 0;
      while (running) begin
        int here = address;
        int flipped;
        bit [31:0] value;
        guard++;
        if (guard > SCRIPT_WORDS) begin
          fail($sformatf("link %0d: script runs %0d words without a burst or wait", link, guard));
          running = 0;
          return 0;
        end
        if (!chip.store.known[here]) begin
          fail($sformatf("link %0d: script reaches word %0d, which the bench never wrote", link, here));
          running = 0;
          return 0;
        end
        flipped = popcount7(chip.store.flips[here]);
        if (flipped == 2) begin
          chip.ecc_double(link, here, start_edge);
          running = 0;
          return 0;
        end
        if (flipped == 1) chip.ecc_single(link, here, start_edge);
        value = chip.store.data[here];
        case (value[31:30])
          W_JUMP: address = int'(value[10:0]);
          W_STOP: begin
            running = 0;
            return 0;
          end
          default: begin
            if (here == end_address) begin
              passes++;
              if (loops == 0 || passes < loops) address = start_address;
              else running = 0;
            end else begin
              address = (here + 1) % SCRIPT_WORDS;
            end
            word = value;
            word_address = here;
            words_passed++;
            return 1;
          end
        endcase
      end
      return 0;
    endfunction
  endclass

  // One engine and its link, predicted flit by flit
  class LinkModel;
    int index;
    ChipModel chip;

    // Engine registers
    bit enable;
    bit [16:0] rate;
    bit [7:0] depth;
    bit [30:0] prbs_seed;
    bit [27:0] byte_mask [4];
    bit byte_mask_known [4];
    bit [31:0] count [8];
    bit [31:0] stride [8];
    bit [31:0] mask [8];
    bit [2:0] position [8];
    bit editor_known [8];
    bit [31:0] staging [8];
    bit staging_known [8];
    bit [31:0] tpl_read [8];
    bit tpl_read_known;

    // Template store, with the old contents kept while a commit can still be in flight
    bit [255:0] tpl [TEMPLATES];
    bit tpl_known [TEMPLATES];
    bit [255:0] tpl_old [TEMPLATES];
    int tpl_state [TEMPLATES];
    int tpl_budget [TEMPLATES];
    int old_contents;

    Prbs31 prbs;
    StreamIter stream;
    burst_t bursts [$];
    int burst_serial;
    int stream_position;

    // Window and sequence numbers
    bit seq_known;
    bit [11:0] next_seq;
    bit [11:0] last_ack;
    bit [255:0] sent_data [4096];
    bit [2:0] sent_vc [4096];
    bit sent_valid [4096];

    // Replay expectation
    bit replay_active;
    bit replay_presenting;
    bit restart_pending;
    bit [11:0] replay_next;
    bit [11:0] replay_target;
    bit [11:0] replay_start;
    bit [11:0] replay_cover;
    bit [11:0] replay_last;
    bit latency_wait;
    longint cancel_edge;
    bit [11:0] cancel_next;
    bit port_starts_replay;
    bit latency_measurable;
    longint nak_edge;
    int latency_max;
    int latency_count;
    int replays_started;

    // Credits, as an upper bound that is exact once the engine is quiet
    int credit [VCS];
    bit credit_saturated [VCS];
    int credit_base [VCS];
    longint credit_base_edge [VCS];
    int returned [VCS];
    int return_ring [VCS][256];
    int issued [VCS];
    bit manual_overflow;

    // Counters
    longint stat [7];
    bit stat_uncertain [7];
    bit quiet;

    // Port tracking
    port_sample_t previous;
    bit previous_known;
    longint present_edge;
    longint last_disturb;
    longint last_take_edge;

    // Round-robin history of new flits in issue order
    int hist_vc [8192];
    int hist_previous [8192];
    bit [7:0] hist_credit_ok [8192];
    bit hist_quiet [8192];
    int hist_burst [8192];
    int hist_count;
    int last_index [VCS];
    int last_burst [VCS];
    int previous_vc;

    function new(int link, ChipModel owner);
      index = link;
      chip = owner;
      prbs = new();
      stream = new();
      stream.link = link;
      latency_max = -1;
      latency_count = 0;
      replays_started = 0;
      burst_serial = 0;
      stream_position = 0;
      hist_count = 0;
      last_take_edge = 0;
      present_edge = 0;
      nak_edge = 0;
      replay_target = 0;
      replay_start = 0;
      replay_next = 0;
      replay_cover = 0;
      replay_last = 0;
      port_starts_replay = 0;
      cancel_edge = -10;
      cancel_next = 0;
      next_seq = 0;
      last_ack = 0;
      for (int t = 0; t < TEMPLATES; t++) tpl_known[t] = 0;
      reset_core();
    endfunction

    function string name();
      return $sformatf("link %0d", index);
    endfunction

    // Core reset: what the interface lists is cleared, the stores keep their contents
    function void reset_core();
      enable = 0;
      rate = 17'h10000;
      depth = 8;
      prbs_seed = PRBS_DEFAULT;
      prbs.restart(PRBS_DEFAULT);
      for (int m = 0; m < 4; m++) byte_mask_known[m] = 0;
      for (int e = 0; e < 8; e++) editor_known[e] = 0;
      for (int i = 0; i < 8; i++) staging_known[i] = 0;
      tpl_read_known = 0;
      for (int t = 0; t < TEMPLATES; t++) begin
        tpl_state[t] = 0;
        tpl_budget[t] = 0;
      end
      stream.running = 0;
      bursts.delete();
      for (int v = 0; v < VCS; v++) begin
        credit[v] = 0;
        credit_saturated[v] = 0;
        credit_base[v] = 0;
        credit_base_edge[v] = edge_now;
        returned[v] = 0;
        issued[v] = 0;
        last_index[v] = -1;
        last_burst[v] = -1;
        for (int i = 0; i < 256; i++) return_ring[v][i] = 0;
      end
      seq_known = 0;
      for (int s = 0; s < 4096; s++) sent_valid[s] = 0;
      replay_active = 0;
      replay_presenting = 0;
      restart_pending = 0;
      latency_wait = 0;
      for (int c = 0; c < 7; c++) begin
        stat[c] = 0;
        stat_uncertain[c] = 0;
      end
      quiet = 1;
      previous_known = 0;
      last_disturb = edge_now;
      previous_vc = -1;
      manual_overflow = 0;
    endfunction

    // Template handling
    function void commit_begin(int t);
      tpl_old[t] = tpl[t];
      for (int i = 0; i < 8; i++) begin
        if (!staging_known[i]) fail($sformatf("%s: template %0d committed with staging word %0d unknown", name(), t, i));
        tpl[t][32*i +: 32] = staging[i];
      end
      tpl_state[t] = tpl_known[t] ? 1 : 0;
      tpl_known[t] = 1;
    endfunction

    function void commit_end(int t);
      if (tpl_state[t] == 1) begin
        tpl_state[t] = 2;
        tpl_budget[t] = PIPE_BOUND;
      end
    endfunction

    function void age_templates();
      for (int t = 0; t < TEMPLATES; t++) begin
        if (tpl_state[t] == 2) begin
          tpl_budget[t]--;
          if (tpl_budget[t] <= 0) tpl_state[t] = 0;
        end
      end
    endfunction

    // Sequencer start, as the model of the fetch
    function void start_stream(int first, int last, int loop_count);
      if (stream.running) fail($sformatf("%s: bench started a running sequencer", name()));
      stream.begin_run(first, last, loop_count, edge_now);
      quiet = 0;
    endfunction

    function int first_burst(int vc);
      for (int i = 0; i < bursts.size(); i++) if (bursts[i].vc == vc) return i;
      return -1;
    endfunction

    function bit pull_word();
      bit [31:0] word;
      int address;
      burst_t burst;
      if (!stream.next(chip, word, address)) return 0;
      stream_position++;
      if (word[31:30] == W_WAIT) return 1;
      burst.vc = int'(word[29:27]);
      burst.template_index = int'(word[26:21]);
      burst.editors = word[20:15];
      burst.mask_select = int'(word[14:13]);
      burst.length = int'(word[11:0]) + 1;
      burst.sent = 0;
      burst.serial = burst_serial++;
      burst.stream_index = stream_position;
      bursts.push_back(burst);
      return 1;
    endfunction

    // Finds the burst of a VC. The engine holds at most eight prefetched
    // words and two bursts per VC, so a burst further ahead is an error.
    function bit find_burst(int vc);
      int pulled = 0;
      while (first_burst(vc) < 0) begin
        if (pulled > 8 + 2 * VCS + 8) return 0;
        if (!pull_word()) return 0;
        pulled++;
      end
      return 1;
    endfunction

    // Credit bound at the edge a flit was presented, less the margin
    function int returned_before(int vc, longint when);
      if (when < credit_base_edge[vc] || when < 0) return 0;
      if (edge_now - when >= 256) return 0;
      return return_ring[vc][int'(when % 256)];
    endfunction

    // Builds the next new flit of a burst, advancing editors and PRBS
    function void build_new(burst_t burst, output bit [255:0] candidate_new, output bit [255:0] candidate_old, output bit has_old, output bit known);
      bit [255:0] base_new;
      bit [255:0] base_old;
      bit [255:0] payload;
      bit [27:0] bytes;
      int editors;
      known = tpl_known[burst.template_index] && byte_mask_known[burst.mask_select];
      base_new = tpl[burst.template_index];
      base_old = tpl_old[burst.template_index];
      has_old = tpl_state[burst.template_index] != 0;
      editors = chip.field_editors;
      for (int e = 0; e < 8; e++) begin
        if (e < editors && burst.editors[e]) begin
          int w = int'(position[e]);
          if (!editor_known[e]) known = 0;
          base_new[32*w +: 32] = (base_new[32*w +: 32] & ~mask[e]) | (count[e] & mask[e]);
          base_old[32*w +: 32] = (base_old[32*w +: 32] & ~mask[e]) | (count[e] & mask[e]);
          count[e] = count[e] + stride[e];
        end
      end
      payload = prbs.next_flit();
      bytes = byte_mask[burst.mask_select];
      for (int b = 0; b < 28; b++) begin
        if (bytes[b]) begin
          base_new[8*b +: 8] = payload[8*b +: 8];
          base_old[8*b +: 8] = payload[8*b +: 8];
        end
      end
      candidate_new = with_crc(base_new);
      candidate_old = with_crc(base_old);
    endfunction

    function string flit_difference(bit [255:0] seen, bit [255:0] expected);
      string text = "";
      for (int w = 0; w < 8; w++) begin
        if (seen[32*w +: 32] != expected[32*w +: 32])
          text = {text, $sformatf(" w%0d %08h/%08h", w, seen[32*w +: 32], expected[32*w +: 32])};
      end
      if (crc32_flit(seen) != seen[255:224]) text = {text, " (CRC of the seen flit is wrong)"};
      return text;
    endfunction

    // Predicts and checks one new flit in issue order
    function void predict_new(port_sample_t s, longint presented);
      burst_t burst;
      bit [255:0] candidate_new;
      bit [255:0] candidate_old;
      bit has_old;
      bit known;
      int v = int'(s.vc);
      int slot;
      bit [7:0] credit_ok;

      // Credit bound at presentation
      credit[v]--;
      issued[v]++;
      if (credit[v] < 0) begin
        fail($sformatf("%s: new flit %0d on VC %0d sent without a credit", name(), s.seq, v));
        credit[v] = 0;
      end

      if (!find_burst(v)) begin
        fail($sformatf("%s: new flit %0d on VC %0d, but the script has no burst for that VC", name(), s.seq, v));
        void'(prbs.next_flit());
        return;
      end
      slot = first_burst(v);
      burst = bursts[slot];

      // Round-robin record, checked once the VC picked over it is known
      for (int w = 0; w < VCS; w++) begin
        longint margin_edge = presented - RR_MARGIN;
        int bound = credit_base[w] + returned_before(w, margin_edge) - (issued[w] - (w == v ? 1 : 0));
        credit_ok[w] = (bound >= 1) && !credit_saturated[w];
      end
      slot = hist_count % 8192;
      hist_vc[slot] = v;
      hist_previous[slot] = previous_vc;
      hist_credit_ok[slot] = credit_ok;
      hist_quiet[slot] = (presented - last_disturb) > RR_MARGIN;
      hist_burst[slot] = burst.serial;
      if (last_burst[v] == burst.serial && last_index[v] >= 0 && hist_count - last_index[v] < 8000) begin
        for (int x = last_index[v] + 1; x < hist_count; x++) begin
          int xs = x % 8192;
          int p = hist_previous[xs];
          int chosen = hist_vc[xs];
          if (p >= 0 && hist_quiet[xs] && hist_credit_ok[xs][v]) begin
            int distance_w = (v - p + 8) % 8;
            int distance_chosen = (chosen - p + 8) % 8;
            round_robin_checks++;
            if (distance_chosen == 0) distance_chosen = 8;
            if (distance_w == 0) distance_w = 8;
            if (distance_w < distance_chosen)
              fail($sformatf("%s: round robin picked VC %0d after VC %0d while VC %0d held a burst and credit", name(), chosen, p, v));
          end
        end
      end
      last_index[v] = hist_count;
      last_burst[v] = burst.serial;
      hist_count++;
      previous_vc = v;

      build_new(burst, candidate_new, candidate_old, has_old, known);
      slot = first_burst(v);
      bursts[slot].sent++;
      if (bursts[slot].sent == bursts[slot].length) bursts.delete(slot);

      checks++;
      if (!known) begin
        if (crc32_flit(s.data) != s.data[255:224])
          fail($sformatf("%s: flit %0d has a wrong CRC", name(), s.seq));
      end else if (s.data == candidate_new) begin
        if (tpl_state[burst.template_index] != 0) tpl_state[burst.template_index] = 0;
      end else if (has_old && s.data == candidate_old) begin
        // the commit has not reached this flit yet
        old_contents++;
      end else begin
        fail($sformatf("%s: new flit %0d VC %0d (template %0d, burst %0d flit %0d) differs:%s",
                       name(), s.seq, v, burst.template_index, burst.serial, burst.sent, flit_difference(s.data, candidate_new)));
      end
      sent_data[s.seq] = s.data;
      sent_vc[s.seq] = s.vc;
      sent_valid[s.seq] = 1;
      age_templates();
    endfunction

    // A new flit taken at the port
    function void take_new(port_sample_t s);
      int distance;
      if (replay_active && replay_presenting) begin
        if (seq_distance(replay_start, replay_last) < seq_distance(replay_start, replay_cover))
          fail($sformatf("%s: replay from %0d ended at %0d before reaching %0d", name(), replay_start, replay_last, replay_cover));
        replay_presenting = 0;
        if (restart_pending) begin
          // a NAK at the last replayed flit starts a replay of its own
          restart_pending = 0;
          replay_next = replay_target;
        end else begin
          replay_active = 0;
        end
      end
      if (!seq_known) begin
        fail($sformatf("%s: new flit %0d before SEQ was written", name(), s.seq));
        next_seq = s.seq;
        seq_known = 1;
      end
      if (s.seq != next_seq) begin
        fail($sformatf("%s: new flit carries sequence number %0d, expected %0d", name(), s.seq, next_seq));
        next_seq = s.seq;
      end
      distance = seq_distance(last_ack, s.seq);
      if (distance < 1 || distance > WINDOW)
        fail($sformatf("%s: new flit %0d lies %0d past LAST_ACK %0d, beyond the window", name(), s.seq, distance, last_ack));
      if (!enable) fail($sformatf("%s: new flit %0d while CTRL.enable is 0", name(), s.seq));
      predict_new(s, present_edge);
      next_seq = seq_add(next_seq, 1);
      stat[C_NEW]++;
    endfunction

    // A replayed flit taken at the port
    function void take_replay(port_sample_t s);
      stat[C_REPLAYED]++;
      if (!replay_active) begin
        if (present_edge <= cancel_edge + 1 && s.seq == cancel_next && sent_valid[s.seq]) begin
          cancel_next = seq_add(cancel_next, 1);
          checks++;
          if (s.data != sent_data[s.seq] || s.vc != sent_vc[s.seq])
            fail($sformatf("%s: replayed flit %0d differs from the first send", name(), s.seq));
        end else begin
          fail($sformatf("%s: replayed flit %0d with no replay in progress", name(), s.seq));
        end
        return;
      end
      if (restart_pending && port_starts_replay) begin
        restart_pending = 0;
        replay_next = replay_target;
        replay_presenting = 0;
      end
      if (s.seq != replay_next) begin
        fail($sformatf("%s: replayed flit %0d out of order, expected %0d", name(), s.seq, replay_next));
        replay_next = s.seq;
      end
      if (!replay_presenting) begin
        replay_presenting = 1;
        replay_start = s.seq;
        replay_cover = seq_add(next_seq, -1);
      end
      if (s.seq == next_seq) begin
        // entered the store but was never presented as new
        predict_new(s, present_edge);
        next_seq = seq_add(next_seq, 1);
      end else if (!sent_valid[s.seq]) begin
        fail($sformatf("%s: replayed flit %0d was never sent", name(), s.seq));
      end else begin
        checks++;
        if (s.data != sent_data[s.seq] || s.vc != sent_vc[s.seq])
          fail($sformatf("%s: replayed flit %0d VC %0d/%0d differs from the first send:%s",
                         name(), s.seq, s.vc, sent_vc[s.seq], flit_difference(s.data, sent_data[s.seq])));
      end
      replay_last = s.seq;
      replay_next = seq_add(s.seq, 1);
    endfunction

    // Returns. A number is assigned once its flit has been presented at the
    // port, so ACKs and NAKs past the newest presented flit are outside the
    // window even while later flits wait in the pipeline.
    function void on_ack(bit [11:0] number, int on_port);
      int distance = seq_distance(last_ack, number);
      int outstanding = seq_distance(last_ack, seq_add(next_seq, -1)) + on_port;
      stat[C_ACK]++;
      if (!seq_known) begin
        chip.link_event(index, EV_ACK_OUTSIDE, {32'd0, number});
        stat[C_PROTOCOL]++;
        return;
      end
      if (distance >= 1 && distance <= outstanding) begin
        last_ack = number;
      end else if (distance == 0) begin
        // duplicate
      end else begin
        stat[C_PROTOCOL]++;
        chip.link_event(index, EV_ACK_OUTSIDE, {32'd0, number});
      end
    endfunction

    function void on_nak(bit [11:0] number, int on_port, bit ready);
      int distance = seq_distance(last_ack, number);
      int outstanding = seq_distance(last_ack, seq_add(next_seq, -1)) + on_port;
      stat[C_NAK]++;
      if (!seq_known) begin
        chip.link_event(index, EV_NAK_OUTSIDE, {32'd0, number});
        stat[C_PROTOCOL]++;
        return;
      end
      if (distance >= 1 && distance <= outstanding) begin
        last_ack = seq_add(number, -1);
        chip.link_event(index, EV_REPLAY, {32'd0, number});
        replays_started++;
        if (replay_active) begin
          restart_pending = 1;
        end else begin
          replay_active = 1;
          replay_presenting = 0;
          restart_pending = 0;
          replay_next = number;
        end
        replay_target = number;
        replay_cover = seq_add(next_seq, -1);
        latency_wait = 1;
        latency_measurable = ready;
        nak_edge = edge_now;
      end else if (distance == outstanding + 1) begin
        last_ack = seq_add(number, -1);
        if (replay_active) begin
          // nothing more is replayed, apart from a flit already on its way to the port
          cancel_edge = edge_now;
          cancel_next = replay_next;
          replay_active = 0;
          replay_presenting = 0;
          restart_pending = 0;
          latency_wait = 0;
        end
      end else begin
        stat[C_PROTOCOL]++;
        chip.link_event(index, EV_NAK_OUTSIDE, {32'd0, number});
      end
    endfunction

    function void on_credit(bit [31:0] word);
      int v = int'(word[2:0]);
      int amount = int'(word[15:8]);
      returned[v] += amount;
      if (credit[v] + amount > 255) begin
        credit[v] = 255;
        credit_saturated[v] = 1;
        if (manual_overflow) begin
          // the scenario sets the expectation itself
        end else if (quiet) begin
          stat[C_PROTOCOL]++;
          chip.link_event(index, EV_CREDIT_OVERFLOW, {28'd0, word[15:8], 5'd0, word[2:0]});
        end else begin
          stat_uncertain[C_PROTOCOL] = 1;
          chip.events_uncertain = 1;
          $display("BENCH NOTE %s: credit overflow on VC %0d while flits may be in flight, its count is not checked", name(), v);
        end
      end else begin
        credit[v] += amount;
      end
    endfunction

    // One core edge. TX is taken first, since a flit taken at this edge was presented before any return at it.
    function void sample(port_sample_t s, bit in_reset, bit reset_blur);
      bit held_before;
      bit presented;
      int on_port;
      for (int v = 0; v < VCS; v++) return_ring[v][int'(edge_now % 256)] = returned[v];
      if (in_reset || reset_blur) begin
        if (in_reset && s.valid) fail($sformatf("%s: tx_valid high during the core reset", name()));
        previous = s;
        previous_known = 0;
        last_disturb = edge_now;
        return;
      end

      // Valid and ready rule
      held_before = previous_known && previous.valid && !previous.ready;
      if (held_before) begin
        checks++;
        if (!s.valid) fail($sformatf("%s: presented flit %0d withdrawn before it was taken", name(), previous.seq));
        else if (s.data != previous.data || s.vc != previous.vc || s.seq != previous.seq || s.replay != previous.replay)
          fail($sformatf("%s: presented flit %0d changed before it was taken", name(), previous.seq));
      end
      presented = s.valid && !held_before;
      if (presented) present_edge = edge_now;
      if (!s.ready || replay_active) last_disturb = edge_now;

      // Replay latency, counted pin to pin: from the cycle in which the NAK is
      // at the pin (it is captured on nak_edge) to the first cycle in which the
      // first replayed flit is presented (loaded on edge_now - 1).
      // Only the flit loaded on the NAK's own edge can come in between, since
      // the engine sees the NAK one edge later.
      if (presented) port_starts_replay = 0;
      if (latency_wait && presented) begin
        int latency = int'(edge_now - nak_edge);
        if (latency >= 2 && s.replay && s.seq == replay_target) begin
          latency_wait = 0;
          port_starts_replay = 1;
          if (latency_measurable) begin
            latency_count++;
            if (latency > latency_max) latency_max = latency;
            if (latency > 7) fail($sformatf("%s: replay latency %0d cycles, above the bound of 7", name(), latency));
            else if (latency != 5) fail($sformatf("%s: replay latency %0d cycles, the interface gives 5", name(), latency));
          end
        end else if (latency >= 2) begin
          fail($sformatf("%s: flit %0d (replay %0d) presented %0d cycles after a NAK, before the replay from %0d",
                         name(), s.seq, s.replay, latency, replay_target));
        end
      end
      if (latency_wait) begin
        if (!s.ready) latency_measurable = 0;
        if (latency_measurable && edge_now - nak_edge > 64) begin
          fail($sformatf("%s: no replayed flit %0d within 64 cycles of the NAK", name(), replay_target));
          latency_wait = 0;
        end
      end

      if (trace_link == index && (s.valid || s.ack_valid || s.nak_valid))
        $display("TRACE %0d link %0d: valid %0d ready %0d seq %0d vc %0d replay %0d | ack %0d:%0d nak %0d:%0d | last_ack %0d next %0d replay %0d/%0d target %0d next %0d cover %0d",
                 edge_now, index, s.valid, s.ready, s.seq, s.vc, s.replay, s.ack_valid, s.ack[11:0], s.nak_valid, s.nak[11:0],
                 last_ack, next_seq, replay_active, replay_presenting, replay_target, replay_next, replay_cover);
      if (s.valid && s.ready) begin
        last_take_edge = edge_now;
        if (s.replay) take_replay(s);
        else take_new(s);
      end

      on_port = (s.valid && !s.ready && !s.replay && s.seq == next_seq) ? 1 : 0;
      if (s.ack_valid) on_ack(s.ack[11:0], on_port);
      if (s.nak_valid) on_nak(s.nak[11:0], on_port, s.ready);
      if (s.credit_valid) on_credit(s.credit);
      for (int v = 0; v < VCS; v++) return_ring[v][int'(edge_now % 256)] = returned[v];

      previous = s;
      previous_known = 1;
    endfunction

    // After a stop and an idle engine, the passed words are exactly the finished bursts
    function void resync_after_stop();
      foreach (bursts[i]) begin
        if (bursts[i].sent != 0)
          fail($sformatf("%s: burst %0d on VC %0d cut after %0d of %0d flits by a stop", name(), bursts[i].serial, bursts[i].vc, bursts[i].sent, bursts[i].length));
      end
      bursts.delete();
      stream.running = 0;
      quiet = 1;
    endfunction

    function void resync_after_abort();
      bursts.delete();
      stream.running = 0;
      quiet = 1;
      previous_vc = -1;
    endfunction

    // A replay with nothing after it is over once its newest flit has gone
    function bit replay_settled();
      if (!replay_active) return 1;
      return replay_presenting && !restart_pending && !latency_wait && replay_last == seq_add(next_seq, -1);
    endfunction

    function void close_replay();
      if (replay_active && !replay_settled())
        fail($sformatf("%s: replay from %0d still open at %0d when the engine went idle", name(), replay_target, replay_last));
      replay_active = 0;
      replay_presenting = 0;
      restart_pending = 0;
    endfunction

    // Every burst of a finished script has been sent in full
    function void finish_check();
      close_replay();
      while (pull_word()) begin
      end
      if (bursts.size() > 0)
        fail($sformatf("%s: %0d bursts never sent in full (first: VC %0d template %0d, %0d of %0d flits)", name(), bursts.size(), bursts[0].vc, bursts[0].template_index, bursts[0].sent, bursts[0].length));
      bursts.delete();
      quiet = 1;
    endfunction

    function int outstanding();
      if (!seq_known) return 0;
      return seq_distance(last_ack, seq_add(next_seq, -1));
    endfunction
  endclass

  // The chip: links, script store, sequencers, global registers and the event log
  class ChipModel;
    LinkModel link [LINKS];
    ScriptStore store;
    int field_editors;

    bit [3:0] status_double;
    bit [6:0] ecc_inject;
    bit [10:0] ecc_address;
    bit ecc_address_known;
    longint ecc_corrected;
    int axi_single_reads;
    bit [10:0] seq_start [LINKS];
    bit [10:0] seq_end [LINKS];
    bit [15:0] seq_loops [LINKS];
    bit seq_regs_known [LINKS];

    event_t expected [$];
    int generated [SOURCES];
    int matched [SOURCES];
    bit events_uncertain;

    // Timestamp zero in bench edges, known within an interval
    longint t0_low;
    longint t0_high;
    longint reset_release_edge;


    function new();
      store = new();
      field_editors = 4;
      reset_release_edge = 0;
      for (int l = 0; l < LINKS; l++) link[l] = new(l, this);
      for (int i = 0; i < SCRIPT_WORDS; i++) store.known[i] = 0;
      reset_core();
    endfunction

    function void reset_core();
      for (int l = 0; l < LINKS; l++) begin
        link[l].reset_core();
        seq_regs_known[l] = 0;
      end
      status_double = 0;
      ecc_inject = 0;
      ecc_address_known = 0;
      ecc_corrected = 0;
      axi_single_reads = 0;
      expected.delete();
      for (int s = 0; s < SOURCES; s++) begin
        generated[s] = 0;
        matched[s] = 0;
      end
      events_uncertain = 0;
      t0_low = -(64'sd1 <<< 60);
      t0_high = (64'sd1 <<< 60);
    endfunction

    function void release_core(longint pin_edge);
      reset_release_edge = pin_edge;
    endfunction

    // Events
    function void add_event(int source, int code, bit [43:0] data, longint low, longint high);
      event_t item;
      item.source = source;
      item.code = code;
      item.data = data;
      item.cause_low = low;
      item.cause_high = high;
      expected.push_back(item);
      generated[source]++;
    endfunction

    function void link_event(int source, int code, bit [43:0] data);
      add_event(source, code, data, edge_now, edge_now);
    endfunction

    function void ecc_single(int l, int address, longint since);
      ecc_corrected++;
      add_event(4, EV_ECC_SINGLE, {30'd0, 2'(l), 1'b0, 11'(address)}, since, edge_now);
    endfunction

    function void ecc_double(int l, int address, longint since);
      status_double[l] = 1;
      ecc_address = 11'(address);
      ecc_address_known = 1;
      add_event(4, EV_ECC_DOUBLE, {30'd0, 2'(l), 1'b0, 11'(address)}, since, edge_now);
    endfunction

    function int total_generated();
      int total = 0;
      for (int s = 0; s < SOURCES; s++) total += generated[s];
      return total;
    endfunction

    // A TIMESTAMP_LO read taken at edge ar and answered at edge r
    function void timestamp_read(bit [31:0] value, longint ar, longint r);
      longint low = ar - longint'(value);
      longint high = r - longint'(value);
      if (low > t0_low) t0_low = low;
      if (high < t0_high) t0_high = high;
      checks++;
      if (t0_low > t0_high)
        fail($sformatf("TIMESTAMP_LO %0d does not count core cycles (zero between edges %0d and %0d)", value, t0_low, t0_high));
      if (high < reset_release_edge || low > reset_release_edge + 6)
        fail($sformatf("TIMESTAMP_LO %0d read at edges %0d-%0d does not start when the core reset ends at edge %0d", value, ar, r, reset_release_edge));
    endfunction

    // One log entry, read oldest first
    function void check_log_entry(int entry, bit [31:0] ts_low, bit [31:0] ts_high, bit [31:0] record_low, bit [31:0] record_high);
      bit [63:0] record = {record_high, record_low};
      int source = int'(record[58:56]);
      int code = int'(record[51:48]);
      bit [43:0] data = record[43:0];
      bit found = 0;
      checks++;
      if (ts_high != 0) fail($sformatf("log entry %0d: timestamp bits 63:32 are %08h", entry, ts_high));
      if ((record & ~64'h070F_0FFF_FFFF_FFFF) != 0)
        fail($sformatf("log entry %0d: reserved record bits set (%016h)", entry, record));
      if (source >= SOURCES) begin
        fail($sformatf("log entry %0d: source %0d", entry, source));
        return;
      end
      for (int i = matched[source]; i < expected.size(); i++) begin
        if (expected[i].source == source && expected[i].code == code && expected[i].data == data) begin
          longint low = expected[i].cause_low - t0_high - 2;
          longint high = expected[i].cause_high - t0_low + 64;
          longint stamp = longint'(ts_low);
          if (stamp < low || stamp > high)
            fail($sformatf("log entry %0d (source %0d code %0d data %0h): timestamp %0d outside %0d to %0d", entry, source, code, data, stamp, low, high));
          matched[source] = i + 1;
          found = 1;
          break;
        end
      end
      if (!found) begin
        string seen = "";
        for (int i = matched[source]; i < expected.size() && i < matched[source] + 40; i++)
          if (expected[i].source == source)
            seen = {seen, $sformatf(" %0d:%0d/%0h@%0d", i, expected[i].code, expected[i].data, expected[i].cause_low)};
        fail($sformatf("log entry %0d: source %0d code %0d data %0h stamp %0d was not expected here (from %0d of%s)",
                       entry, source, code, data, ts_low, matched[source], seen));
      end
    endfunction

    // Predicted read: value, the bits that are checked, and the response
    function void predict_read(bit [15:0] address, output bit [31:0] value, output bit [31:0] care, output bit [1:0] resp);
      bit [15:0] a = {address[15:2], 2'b00};
      value = 0;
      care = 32'hFFFF_FFFF;
      resp = RESP_OKAY;
      if (a < 16'h0100) begin
        case (a)
          A_ID: value = ID_VALUE;
          A_STATUS: begin
            value = {20'd0, status_double, 8'd0};
            care = 32'h0000_0F0F;
            for (int l = 0; l < LINKS; l++) begin
              if (link[l].quiet) value[l] = 0;
              else care[l] = 0;
            end
          end
          A_ECC_INJECT: begin
            value = {25'd0, ecc_inject};
            care = 32'h0000_007F;
          end
          A_ECC_ADDRESS: begin
            value = {21'd0, ecc_address};
            care = ecc_address_known ? 32'h0000_07FF : 0;
          end
          A_ECC_CORRECTED: begin
            value = 32'(ecc_corrected);
            if (!all_quiet()) care = 0;
          end
          A_TIMESTAMP_LO: care = 0;
          A_TIMESTAMP_HI: value = 0;
          A_EVENT_COUNT: care = 0;
          16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030: care = 0;
          default: begin
            resp = RESP_SLVERR;
          end
        endcase
      end else if (a < 16'h0140) begin
        int l = int'((a - A_SEQUENCER) >> 4);
        case (int'(a[3:0]))
          SEQ_START: begin
            value = {21'd0, seq_start[l]};
            care = 32'h0000_07FF;
          end
          SEQ_END: begin
            value = {21'd0, seq_end[l]};
            care = 32'h0000_07FF;
          end
          SEQ_LOOPS: begin
            value = {16'd0, seq_loops[l]};
            care = 32'h0000_FFFF;
          end
          default: begin
            value = 0;
            care = 32'h0000_0001;
            if (!link[l].quiet) care = 0;
          end
        endcase
        if (int'(a[3:0]) != SEQ_CTRL && !seq_regs_known[l]) care = 0;
      end else if (a < 16'h0200) begin
        resp = RESP_SLVERR;
      end else if (a < 16'h0300) begin
        int l = int'((a - A_STATISTICS) >> 6);
        int c = int'(a[5:3]);
        if (c > C_PROTOCOL) begin
          resp = RESP_SLVERR;
        end else if (a[2]) begin
          value = 0;
        end else begin
          value = 32'(link[l].stat[c]);
          if (c == C_CREDIT_STALL || c == C_SHAPER_STALL || link[l].stat_uncertain[c] || !link[l].quiet) care = 0;
        end
      end else if (a < A_SCRIPT) begin
        resp = RESP_SLVERR;
      end else if (a < A_ENGINE) begin
        int i = int'((a - A_SCRIPT) >> 2);
        value = store.data[i];
        if (popcount7(store.flips[i]) == 2) resp = RESP_SLVERR;
        if (!store.known[i]) begin
          care = 0;
          resp = RESP_ANY;
        end
      end else if (a < A_LOG) begin
        int l = int'((a - A_ENGINE) >> 12);
        predict_engine(l, int'(a[11:0]), value, care, resp);
      end else if (a < 16'h9000) begin
        care = 0;
      end else begin
        resp = RESP_SLVERR;
      end
      if (resp == RESP_SLVERR) begin
        if (!(a >= A_SCRIPT && a < A_ENGINE)) value = 0;
      end
    endfunction

    function bit all_quiet();
      for (int l = 0; l < LINKS; l++) if (!link[l].quiet) return 0;
      return 1;
    endfunction

    function void predict_engine(int l, int offset, output bit [31:0] value, output bit [31:0] care, output bit [1:0] resp);
      LinkModel m = link[l];
      value = 0;
      care = 32'hFFFF_FFFF;
      resp = RESP_OKAY;
      if (offset == E_CTRL) begin
        value = {31'd0, m.enable};
        care = 32'h0000_0001;
      end else if (offset == E_STATUS) begin
        value = {7'd0, 1'b1, 7'd0, 1'b0, 7'd0, 9'(m.outstanding())};
        care = m.quiet ? 32'h0101_01FF : 0;
      end else if (offset == E_SEQ) begin
        value = {4'd0, m.last_ack, 4'd0, m.next_seq};
        care = (m.seq_known && m.quiet) ? 32'h0FFF_0FFF : 0;
      end else if (offset == E_RATE) begin
        value = {15'd0, m.rate};
        care = 32'h0001_FFFF;
      end else if (offset == E_DEPTH) begin
        value = {24'd0, m.depth};
        care = 32'h0000_00FF;
      end else if (offset == E_DROPS) care = 0;
      else if (offset == E_PRBS_SEED) begin
        value = {1'b0, m.prbs_seed};
        care = 32'h7FFF_FFFF;
      end else if (offset >= E_CREDIT && offset < E_CREDIT + 32) begin
        int v = (offset - E_CREDIT) >> 2;
        value = 32'(m.credit[v]);
        care = 32'h0000_00FF;
        if (!m.quiet || m.credit_saturated[v] && m.manual_overflow) care = 0;
      end else if (offset >= E_BYTE_MASK && offset < E_BYTE_MASK + 16) begin
        int k = (offset - E_BYTE_MASK) >> 2;
        value = {4'd0, m.byte_mask[k]};
        care = m.byte_mask_known[k] ? 32'h0FFF_FFFF : 0;
      end else if (offset >= E_EDITOR && offset < E_EDITOR + 128) begin
        int e = (offset - E_EDITOR) >> 4;
        int field = (offset >> 2) & 3;
        if (e >= field_editors) value = 0;
        else begin
          case (field)
            0: value = m.count[e];
            1: value = m.stride[e];
            2: value = m.mask[e];
            default: begin
              value = {29'd0, m.position[e]};
              care = 32'h0000_0007;
            end
          endcase
          if (!m.editor_known[e] || field == 0 && !m.quiet) care = 0;
        end
      end else if (offset >= E_TPL_DATA && offset < E_TPL_DATA + 32) begin
        int i = (offset - E_TPL_DATA) >> 2;
        value = m.staging[i];
        if (!m.staging_known[i]) care = 0;
      end else if (offset == E_TPL_CMD) begin
        care = 0;
      end else if (offset >= E_TPL_READ && offset < E_TPL_READ + 32) begin
        int i = (offset - E_TPL_READ) >> 2;
        value = m.tpl_read[i];
        if (!m.tpl_read_known) care = 0;
      end else begin
        resp = RESP_SLVERR;
      end
    endfunction

    // Which writes the address map accepts
    function bit [1:0] write_response(bit [15:0] address, bit [3:0] strobe);
      bit [15:0] a = {address[15:2], 2'b00};
      bit [31:0] value;
      bit [31:0] care;
      bit [1:0] resp;
      if (a >= A_SCRIPT && a < A_ENGINE) return (strobe == 4'hF) ? RESP_OKAY : RESP_SLVERR;
      if (a >= A_LOG && a < 16'h9000) return RESP_OKAY;
      if (a >= A_ENGINE && a < A_LOG && a[11:0] == 12'(E_TPL_CMD)) return RESP_OKAY;
      predict_read(a, value, care, resp);
      return resp;
    endfunction

    // A write as the model applies it, at its response
    function void apply_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [15:0] a = {address[15:2], 2'b00};
      if (a >= A_SCRIPT && a < A_ENGINE) begin
        if (strobe == 4'hF) begin
          store.write(int'((a - A_SCRIPT) >> 2), data, ecc_inject);
          ecc_inject = 0;
        end
        return;
      end
      if (strobe == 0) return;
      if (a == A_STATUS) status_double &= ~data[11:8];
      else if (a == A_ECC_INJECT) ecc_inject = data[6:0];
      else if (a >= A_SEQUENCER && a < 16'h0140) begin
        int l = int'((a - A_SEQUENCER) >> 4);
        case (int'(a[3:0]))
          SEQ_START: seq_start[l] = data[10:0];
          SEQ_END: seq_end[l] = data[10:0];
          SEQ_LOOPS: seq_loops[l] = data[15:0];
          default: ;
        endcase
        if (int'(a[3:0]) != SEQ_CTRL) seq_regs_known[l] = 1;
      end else if (a >= A_ENGINE && a < A_LOG) begin
        apply_engine(int'((a - A_ENGINE) >> 12), int'(a[11:0]), data);
      end
    endfunction

    function void apply_engine(int l, int offset, bit [31:0] data);
      LinkModel m = link[l];
      bit locked = m.enable;
      if (offset == E_CTRL) begin
        m.enable = data[0];
        m.last_disturb = edge_now;
      end else if (offset == E_SEQ) begin
        if (!locked) begin
          m.next_seq = data[11:0];
          m.last_ack = seq_add(data[11:0], -1);
          m.seq_known = 1;
        end
      end else if (offset == E_RATE) m.rate = data[16:0];
      else if (offset == E_DEPTH) m.depth = data[7:0];
      else if (offset == E_PRBS_SEED) begin
        if (!locked) begin
          m.prbs_seed = data[30:0];
          m.prbs.restart(data[30:0]);
        end
      end else if (offset >= E_CREDIT && offset < E_CREDIT + 32) begin
        int v = (offset - E_CREDIT) >> 2;
        if (!locked) begin
          m.credit[v] = int'(data[7:0]);
          m.credit_base[v] = int'(data[7:0]);
          m.credit_base_edge[v] = edge_now;
          m.returned[v] = 0;
          m.issued[v] = 0;
          m.credit_saturated[v] = 0;
          for (int i = 0; i < 256; i++) m.return_ring[v][i] = 0;
        end
      end else if (offset >= E_BYTE_MASK && offset < E_BYTE_MASK + 16) begin
        int k = (offset - E_BYTE_MASK) >> 2;
        if (!locked) begin
          m.byte_mask[k] = data[27:0];
          m.byte_mask_known[k] = 1;
        end
      end else if (offset >= E_EDITOR && offset < E_EDITOR + 128) begin
        int e = (offset - E_EDITOR) >> 4;
        if (!locked && e < field_editors) begin
          case ((offset >> 2) & 3)
            0: m.count[e] = data;
            1: m.stride[e] = data;
            2: m.mask[e] = data;
            default: m.position[e] = data[2:0];
          endcase
          if (((offset >> 2) & 3) == 3) m.editor_known[e] = 1;
        end
      end else if (offset >= E_TPL_DATA && offset < E_TPL_DATA + 32) begin
        int i = (offset - E_TPL_DATA) >> 2;
        m.staging[i] = data;
        m.staging_known[i] = 1;
      end else if (offset == E_TPL_CMD) begin
        if (!data[31]) begin
          for (int i = 0; i < 8; i++) m.tpl_read[i] = m.tpl[data[5:0]][32*i +: 32];
          m.tpl_read_known = m.tpl_known[data[5:0]];
        end
      end
    endfunction
  endclass

  ChipModel chip;

endpackage
