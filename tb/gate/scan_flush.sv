// Scan flush through eight chains, with their lengths found by simulation
//
// Each chain gets its own PRBS15 stream, in which any 15 bits in a row occur
// once, so the last 15 bits at scan_out[i] tell when they were sent and give
// the chain's length and polarity. A length is taken after 64 bits in a row
// agree with it, and every later bit must match until each chain has been
// refilled. The lengths are then held to the flop counts of the netlists.
// A chain still unlocked when the longest length its checks allow would
// have locked can no longer pass, and it ends the run early.
module scan_flush #(
  parameter int CHAINS = 8,
  parameter int PERIOD = 32767
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int engine_flops;
  int engines;
  int top_flops;
  int limit;
  int cycle;
  int late_chain;

  logic [CHAINS-1:0] sent [0:PERIOD-1];
  int                position [CHAINS][0:PERIOD];
  logic [14:0]       prbs [CHAINS];
  logic [14:0]       seen [CHAINS];
  int                candidate [CHAINS];
  bit                candidate_inverted [CHAINS];
  int                streak [CHAINS];
  bit                locked [CHAINS];
  int                length [CHAINS];
  bit                inverted [CHAINS];
  int                compared [CHAINS];
  int                errors [CHAINS];
  int                first_error [CHAINS];
  int                deadline [CHAINS];

  function automatic int engine_share(int chain);
    return (chain + 1) * engine_flops / CHAINS - chain * engine_flops / CHAINS;
  endfunction

  // Settings
  initial begin
    if (!$value$plusargs("engine_flops=%d", engine_flops) || !$value$plusargs("engines=%d", engines)
        || !$value$plusargs("top_flops=%d", top_flops)) begin
      $fatal(1, "scan_flush: FAIL, +engine_flops, +engines and +top_flops are needed");
    end
    if (engine_flops < CHAINS) begin
      $fatal(1, "scan_flush: FAIL, %0d scan flops in the engine netlist", engine_flops);
    end

    // No chain can be longer than all flops together, and the stream must
    // not repeat within the run
    limit = top_flops + engines * engine_flops + 64;
    if (2 * limit >= PERIOD) limit = PERIOD / 2 - 1;

    // Lock deadlines
    // A correct chain locks within its longest legal length, 15 bits of
    // lookup and 64 of streak, except that on an odd length the lookup can
    // hit the complement of its last 15 bits sent earlier, a cycle lost per
    // hit. For every length up to limit, with up to 32 chains, that costs at
    // most 9 cycles, so allow 32.
    for (int chain = 0; chain < CHAINS; chain++) begin
      deadline[chain] = top_flops + engines * engine_share(chain) + 15 + 64 + 32;
    end
    late_chain = -1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 15'h1 + 15'(2459 * chain);
      seen[chain] = '0;
      for (int state = 0; state <= PERIOD; state++) position[chain][state] = -1;
      streak[chain] = 0;
      candidate[chain] = -1;
      locked[chain] = 0;
      compared[chain] = 0;
      errors[chain] = 0;
    end
    cycle = 0;
    scan_in = '0;
  end

  // Sample, compare and send, once a cycle between the edges
  always @(negedge clk) begin
    logic bit_out;
    logic predicted;
    int   sent_at;
    bit   all_locked;
    int   longest;

    all_locked = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit_out = scan_out[chain];
      seen[chain] = {seen[chain][13:0], bit_out};

      if (locked[chain]) begin
        predicted = sent[cycle - length[chain]][chain] ^ inverted[chain];
        if (bit_out !== predicted) begin
          if (errors[chain] == 0) first_error[chain] = cycle;
          errors[chain]++;
        end
        compared[chain]++;
      end else begin
        // keep the candidate while it predicts, else look the last 15 bits up
        if (candidate[chain] >= 0 && cycle >= candidate[chain]
            && bit_out === (sent[cycle - candidate[chain]][chain] ^ candidate_inverted[chain])) begin
          streak[chain]++;
        end else begin
          streak[chain] = 0;
          candidate[chain] = -1;
          if (cycle >= 15) begin
            sent_at = position[chain][seen[chain]];
            candidate_inverted[chain] = 0;
            if (sent_at < 0) begin
              sent_at = position[chain][~seen[chain]];
              candidate_inverted[chain] = 1;
            end
            if (sent_at >= 0) candidate[chain] = cycle - sent_at;
          end
        end
        if (streak[chain] >= 64) begin
          locked[chain] = 1;
          length[chain] = candidate[chain];
          inverted[chain] = candidate_inverted[chain];
          compared[chain] = streak[chain];
        end
      end

      all_locked &= locked[chain];
      if (locked[chain] && length[chain] > longest) longest = length[chain];
      if (!locked[chain] && cycle >= deadline[chain] && late_chain < 0) late_chain = chain;
    end

    if ((all_locked && cycle >= 2 * longest + 160) || late_chain >= 0 || cycle >= 2 * limit) begin
      report();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = prbs[chain][14];
      prbs[chain] = {prbs[chain][13:0], prbs[chain][14] ^ prbs[chain][13]};
      if (cycle >= 14) position[chain][{sent[cycle - 14][chain], sent[cycle - 13][chain],
        sent[cycle - 12][chain], sent[cycle - 11][chain], sent[cycle - 10][chain], sent[cycle - 9][chain],
        sent[cycle - 8][chain], sent[cycle - 7][chain], sent[cycle - 6][chain], sent[cycle - 5][chain],
        sent[cycle - 4][chain], sent[cycle - 3][chain], sent[cycle - 2][chain], sent[cycle - 1][chain],
        scan_in[chain]}] = cycle;
    end
    sent[cycle] = scan_in;
    cycle++;
  end

  // Verdict
  task automatic report();
    int failures;
    int total;
    int own;

    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!locked[chain]) begin
        $display("scan_flush: chain %0d never gave 64 bits of its pattern in %0d cycles", chain, cycle);
        failures++;
        continue;
      end
      own = length[chain] - engines * engine_share(chain);
      total += length[chain];
      $display("scan_flush: chain %0d length %0d (engines %0d, top %0d) inverted %0d, %0d bits compared, %0d wrong",
               chain, length[chain], engines * engine_share(chain), own, inverted[chain],
               compared[chain], errors[chain]);
      if (errors[chain]) begin
        $display("scan_flush: chain %0d first wrong bit in cycle %0d", chain, first_error[chain]);
        failures++;
      end
      if (compared[chain] < length[chain] + 64) begin
        $display("scan_flush: chain %0d was not refilled", chain);
        failures++;
      end
      if (inverted[chain] != length[chain] % 2) begin
        $display("scan_flush: chain %0d polarity %0d, expected %0d for %0d SDFH stages",
                 chain, inverted[chain], length[chain] % 2, length[chain]);
        failures++;
      end
      if (own < 0 || (top_flops == 0 && own != 0)) begin
        $display("scan_flush: chain %0d is %0d flops, expected %0d through the engines and %s",
                 chain, length[chain], engines * engine_share(chain),
                 top_flops == 0 ? "none in the top" : "some in the top");
        failures++;
      end
    end
    if (failures == 0 && total != top_flops + engines * engine_flops) begin
      $display("scan_flush: the chains hold %0d flops, the netlists %0d scan flops", total,
               top_flops + engines * engine_flops);
      failures++;
    end

    if (failures && late_chain >= 0) begin
      $fatal(1, "scan_flush: FAIL, %0d problems, chain %0d not locked by its deadline in cycle %0d",
             failures, late_chain, deadline[late_chain]);
    end else if (failures) begin
      $fatal(1, "scan_flush: FAIL, %0d problems", failures);
    end
    $display("scan_flush: %0d flops in %0d chains, every chain in order", total, CHAINS);
    $display("scan_flush: PASS");
    $finish;
  endtask

endmodule
