// Issue datapath, stages I1 to I5, from the template read to the finished flit with its CRC.
// The stage registers move together on advance, each stage behind its own clock gate, and the
// template store is clocked with I1 so that its read data holds while the flit waits there.
// A register access takes the store at once, also during a stall. When it finds a flit held in
// I1, the template word of that flit is kept in a register first, since the access overwrites
// the store's read data.
module tgen_engine_datapath #(
  parameter int FIELD_EDITORS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            advance,

  // register access to the template store
  input  logic                            template_go,
  input  logic                            template_write,
  input  logic [5:0]                      template_index,
  input  logic [255:0]                    template_wdata,
  output logic [255:0]                    template_rdata,

  // from I0
  input  logic                            issue,
  input  logic [2:0]                      issue_vc,
  input  logic [5:0]                      issue_template,
  input  logic [FIELD_EDITORS-1:0]        issue_editors,
  input  logic [1:0]                      issue_mask,

  // editors, byte masks and PRBS set-up
  input  logic [FIELD_EDITORS-1:0][31:0]  editor_stride,
  input  logic [FIELD_EDITORS-1:0][31:0]  editor_mask,
  input  logic [FIELD_EDITORS-1:0][2:0]   editor_position,
  input  logic [FIELD_EDITORS-1:0]        count_write,
  input  logic [31:0]                     count_wdata,
  output logic [FIELD_EDITORS-1:0][31:0]  editor_count,
  input  logic [3:0][27:0]                byte_mask,
  input  logic                            seed_write,
  input  logic [30:0]                     seed,

  // I5, the finished flit
  output logic [5:1]                      stage_valid,
  output logic [2:0]                      vc5,
  output logic [255:0]                    flit5
);

  logic stage_enable;
  logic store_enable;
  logic store_clk;
  logic i1_clk;
  logic i2_clk;
  logic i3_clk;
  logic i4_clk;
  logic i5_clk;

  // A synchronous reset needs edges, so it opens every gate
  assign stage_enable = advance || !rst_n;
  assign store_enable = stage_enable || template_go;

  tgen_clock_gate u_gate_store (.clk(clk), .enable(store_enable), .test_enable(scan_en), .gated_clk(store_clk));
  tgen_clock_gate u_gate_i1 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(i1_clk));
  tgen_clock_gate u_gate_i2 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(i2_clk));
  tgen_clock_gate u_gate_i3 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(i3_clk));
  tgen_clock_gate u_gate_i4 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(i4_clk));
  tgen_clock_gate u_gate_i5 (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(i5_clk));

  // I1: template read
  logic                     valid1;
  logic [2:0]               vc1;
  logic [FIELD_EDITORS-1:0] editors1;
  logic [1:0]               mask1;
  logic [255:0]             template_word;

  tgen_ram_64x256 u_template (
    .clk        (store_clk),
    .enable     (issue || template_go),
    .write      (template_go && template_write),
    .address    (template_go ? template_index : issue_template),
    .write_data (template_wdata),
    .read_data  (template_word)
  );

  assign template_rdata = template_word;

  // Template word of a flit held in I1 across a register access
  logic         held;
  logic         hold_capture;
  logic         hold_clk;
  logic [223:0] held_word;

  assign hold_capture = template_go && !advance && valid1 && !held;

  tgen_clock_gate u_gate_hold (.clk(clk), .enable(hold_capture), .test_enable(scan_en), .gated_clk(hold_clk));

  always_ff @(posedge hold_clk) begin
    held_word <= template_word[223:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || advance) begin
      held <= 1'b0;
    end else if (hold_capture) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge i1_clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= issue;
    end
    vc1 <= issue_vc;
    editors1 <= issue_editors;
    mask1 <= issue_mask;
  end

  // PRBS state, the 31 stream bits before the next flit's payload
  logic [30:0] prbs_state;
  logic [30:0] prbs_next;

  tgen_prbs31 #(.OFFSET(256), .WIDTH(31)) u_prbs_advance (
    .window (prbs_state),
    .bits   (prbs_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prbs_state <= 31'h7FFF_FFFF;
    end else if (seed_write) begin
      prbs_state <= (seed == 31'd0) ? 31'h7FFF_FFFF : seed;
    end else if (advance && valid1) begin
      prbs_state <= prbs_next;
    end
  end

  // I2: field editors and PRBS payload
  logic                     valid2;
  logic [2:0]               vc2;
  logic [FIELD_EDITORS-1:0] editors2;
  logic [1:0]               mask2;
  logic [6:0][31:0]         words2;
  logic [30:0]              prbs_window2;

  always_ff @(posedge i2_clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
    vc2 <= vc1;
    editors2 <= editors1;
    mask2 <= mask1;
    words2 <= held ? held_word : template_word[223:0];
    prbs_window2 <= prbs_state;
  end

  logic [6:0][31:0] edited2;
  logic [223:0]     payload2;

  // Editors in increasing order, so the highest one on a word wins
  always_comb begin
    for (int w = 0; w < 7; w++) begin
      edited2[w] = words2[w];
      for (int e = 0; e < FIELD_EDITORS; e++) begin
        if (editors2[e] && editor_position[e] == 3'(w)) begin
          edited2[w] = (edited2[w] & ~editor_mask[e]) | (editor_count[e] & editor_mask[e]);
        end
      end
    end
  end

  tgen_prbs31 #(.OFFSET(31), .WIDTH(224)) u_prbs_payload (
    .window (prbs_window2),
    .bits   (payload2)
  );

  // Editor counters advance as their flit leaves I2, so I2 reads the live count and no copy
  // of it travels with the flit
  for (genvar e = 0; e < FIELD_EDITORS; e++) begin : g_editor
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        editor_count[e] <= 32'd0;
      end else if (count_write[e]) begin
        editor_count[e] <= count_wdata;
      end else if (advance && valid2 && editors2[e]) begin
        editor_count[e] <= editor_count[e] + editor_stride[e];
      end
    end
  end

  // I3: PRBS byte merge
  logic         valid3;
  logic [2:0]   vc3;
  logic [223:0] words3;
  logic [223:0] payload3;
  logic [27:0]  bytes3;

  always_ff @(posedge i3_clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
    vc3 <= vc2;
    words3 <= edited2;
    payload3 <= payload2;
    bytes3 <= byte_mask[mask2];
  end

  logic [223:0] merged3;

  for (genvar b = 0; b < 28; b++) begin : g_byte
    assign merged3[8*b +: 8] = bytes3[b] ? payload3[8*b +: 8] : words3[8*b +: 8];
  end

  // I4: one CRC remainder per word
  logic             valid4;
  logic [2:0]       vc4;
  logic [6:0][31:0] words4;
  logic [6:0][31:0] partial4;

  always_ff @(posedge i4_clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
    vc4 <= vc3;
    words4 <= merged3;
  end

  for (genvar w = 0; w < 7; w++) begin : g_crc
    tgen_crc32_partial #(.WORD(w)) u_partial (
      .data      (words4[w]),
      .remainder (partial4[w])
    );
  end

  // I5: combine into word 7
  logic             valid5;
  logic [6:0][31:0] words5;
  logic [6:0][31:0] partial5;
  logic [31:0]      crc5;

  always_ff @(posedge i5_clk) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
    vc5 <= vc4;
    words5 <= words4;
    partial5 <= partial4;
  end

  // 0x97EE0E01 is the CRC of an all-zero message, which carries the initial value and the final inversion
  always_comb begin
    crc5 = 32'h97EE_0E01;
    for (int w = 0; w < 7; w++) begin
      crc5 = crc5 ^ partial5[w];
    end
  end

  assign flit5 = {crc5, words5};
  assign stage_valid = {valid5, valid4, valid3, valid2, valid1};

endmodule
