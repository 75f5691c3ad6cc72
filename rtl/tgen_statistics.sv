// Link statistics counters and the timestamp.
// Each engine's stat pulses, and its count of protocol errors in the cycle,
// are registered at the top and counted into 64-bit counters, seven per link. A read of a low word also keeps the high word of
// the same counter for the next read of that high word, so a low-then-high
// pair is never torn, and the timestamp follows the same rule.
module tgen_statistics (
  input  logic              clk,
  input  logic              reset_n,

  // statistics pulses, bit c of link L counts into counter 7L + c, and the
  // protocol errors of link L, zero to three a cycle, into counter 7L + 6
  input  logic [3:0][5:0]   stat_pulse,
  input  logic [3:0][1:0]   stat_errors,

  // access bus
  input  logic              access_start,
  input  logic              access_write,
  input  logic              access_counters,
  input  logic [7:2]        access_offset,
  output logic              access_done,
  output logic              access_error,
  output logic [31:0]       access_rdata,

  output logic [63:0]       timestamp
);

  localparam int COUNTERS = 28;

  logic [3:0][5:0]          pulse;
  logic [3:0][1:0]          errors;
  logic [COUNTERS-1:0][63:0] counter;

  // read request decode
  logic                     is_timestamp;
  logic                     high_word;
  logic [4:0]               index;
  logic                     listed;

  // read pipeline
  logic                     select_valid;
  logic                     select_write;
  logic                     select_timestamp;
  logic                     select_high;
  logic                     select_listed;
  logic                     select_kept;
  logic [4:0]               select_index;
  logic [6:0]               select_kind;
  logic [3:0]               select_link;
  logic                     link_valid;
  logic                     link_write;
  logic                     link_timestamp;
  logic                     link_high;
  logic                     link_listed;
  logic                     link_kept;
  logic [4:0]               link_index;
  logic [3:0]               link_select;
  logic [3:0][63:0]         kind_value;
  logic [3:0][63:0]         link_value;
  logic [63:0]              selected;

  // kept high words
  logic [31:0]              timestamp_high;
  logic [31:0]              counter_high;
  logic [4:0]               counter_high_index;
  logic                     counter_high_valid;

  // ------------------------------------------------------------------
  // Counting

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pulse <= '0;
      errors <= '0;
    end else begin
      pulse <= stat_pulse;
      errors <= stat_errors;
    end
  end

  for (genvar link = 0; link < 4; link++) begin : gen_link
    for (genvar kind = 0; kind < 6; kind++) begin : gen_counter
      tgen_counter #(
        .WIDTH (64)
      ) u_counter (
        .clk       (clk),
        .reset_n   (reset_n),
        .increment (pulse[link][kind]),
        .value     (counter[7 * link + kind])
      );
    end

    tgen_counter #(
      .WIDTH      (64),
      .STEP_WIDTH (2)
    ) u_error_counter (
      .clk       (clk),
      .reset_n   (reset_n),
      .increment (errors[link]),
      .value     (counter[7 * link + 6])
    );
  end

  // Counts core cycles since the core reset ended
  tgen_counter #(
    .WIDTH (64)
  ) u_timestamp (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (1'b1),
    .value     (timestamp)
  );

  // ------------------------------------------------------------------
  // Reads

  // A read picks the counter within each link first and the link a cycle
  // later, so the low word and the kept high word come from the same edge.

  // TIMESTAMP_LO and TIMESTAMP_HI sit at offsets 0x14 and 0x18
  assign is_timestamp = !access_counters;
  assign high_word = is_timestamp ? access_offset[3] : access_offset[2];
  assign index = 5'(7 * access_offset[7:6]) + 5'(access_offset[5:3]);
  assign listed = is_timestamp || access_offset[5:3] != 3'd7;

  // request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= access_start;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      select_write <= access_write;
      select_timestamp <= is_timestamp;
      select_high <= high_word;
      select_listed <= listed;
      select_index <= index;
      select_kept <= counter_high_valid && counter_high_index == index;
      for (int kind = 0; kind < 7; kind++) begin
        select_kind[kind] <= access_offset[5:3] == 3'(kind);
      end
      for (int link = 0; link < 4; link++) begin
        select_link[link] <= is_timestamp ? link == 0 : access_offset[7:6] == 2'(link);
      end
    end
  end

  // counter within each link, or the timestamp in place of link 0
  always_comb begin
    kind_value = '0;
    for (int link = 0; link < 4; link++) begin
      for (int kind = 0; kind < 7; kind++) begin
        kind_value[link] = kind_value[link] | ({64{select_kind[kind]}} & counter[7 * link + kind]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_write <= select_write;
    link_timestamp <= select_timestamp;
    link_high <= select_high;
    link_listed <= select_listed;
    link_index <= select_index;
    link_kept <= select_kept;
    link_select <= select_link;
    link_value <= kind_value;
    if (select_timestamp) begin
      link_value[0] <= timestamp;
    end
  end

  always_comb begin
    selected = '0;
    for (int link = 0; link < 4; link++) begin
      selected = selected | ({64{link_select[link]}} & link_value[link]);
    end
  end

  // answer, and the kept high words
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
      timestamp_high <= '0;
      counter_high <= '0;
      counter_high_index <= '0;
      counter_high_valid <= 1'b0;
    end else begin
      access_done <= link_valid;
      access_error <= link_valid && !link_listed;
      access_rdata <= '0;
      if (link_valid && link_listed && !link_write) begin
        if (link_timestamp) begin
          if (link_high) begin
            access_rdata <= timestamp_high;
          end else begin
            access_rdata <= selected[31:0];
            timestamp_high <= selected[63:32];
          end
        end else begin
          if (link_high) begin
            // a high word read with no low word kept for it reads live
            access_rdata <= link_kept ? counter_high : selected[63:32];
          end else begin
            access_rdata <= selected[31:0];
            counter_high <= selected[63:32];
            counter_high_index <= link_index;
            counter_high_valid <= 1'b1;
          end
        end
      end
    end
  end

endmodule
