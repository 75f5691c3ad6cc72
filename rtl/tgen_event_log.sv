// Event log, a 256-entry ring of 128-bit entries in two 256x64 macros.
// Events from the four engines and the sequencer enter a four-entry queue
// per source, and the queues drain round robin into the log at one entry per
// cycle. A register read of word 0 of an entry takes the next log cycle, the
// drain pausing for it, and keeps all 128 bits for the reads of words 1 to 3.
module tgen_event_log (
  input  logic              clk,
  input  logic              reset_n,

  // engine events
  input  logic [3:0]        engine_event_valid,
  input  logic [3:0][2:0]   engine_event_code,
  input  logic [3:0][15:0]  engine_event_data,

  // sequencer events
  input  logic              sequencer_event_valid,
  input  logic [3:0]        sequencer_event_code,
  input  logic [13:0]       sequencer_event_data,

  input  logic [63:0]       timestamp,

  // access bus
  input  logic              access_start,
  input  logic              access_write,
  input  logic              access_log,
  input  logic [11:2]       access_offset,
  output logic              access_done,
  output logic [31:0]       access_rdata
);

  localparam int SOURCES = 5;
  localparam int ENGINE_WIDTH = 27;
  localparam int SEQUENCER_WIDTH = 26;

  // engine event feeds
  logic [3:0]                      event_valid;
  logic [3:0][2:0]                 event_code;
  logic [3:0][15:0]                event_data;

  // queues
  logic [SOURCES-1:0]              not_empty;
  logic [SOURCES-1:0]              dropped;
  logic [SOURCES-1:0]              grant;
  logic [SOURCES-1:0]              pop;
  logic [3:0][ENGINE_WIDTH-1:0]    engine_popped;
  logic [SEQUENCER_WIDTH-1:0]      sequencer_popped;

  // counters
  logic [31:0]                     event_count;
  logic [SOURCES-1:0][31:0]        drops;

  // drain stages
  logic                            pick_valid;
  logic                            pick_read;
  logic [SOURCES-1:0]              pick;
  logic [2:0]                      pick_source;
  logic [ENGINE_WIDTH-1:0]         pick_entry;
  logic                            drain_valid;
  logic                            drain_read;
  logic [2:0]                      drain_source;
  logic [3:0]                      drain_code;
  logic [15:0]                     drain_data;
  logic [7:0]                      drain_stamp;
  logic                            borrow;
  logic [63:8]                     upper_before_wrap;

  // log macros
  logic                            log_enable;
  logic                            log_write;
  logic [7:0]                      log_address;
  logic [63:0]                     log_time;
  logic [63:0]                     log_record;
  logic [63:0]                     read_time;
  logic [63:0]                     read_record;
  logic                            macro_read;
  logic [127:0]                    kept;

  // register reads
  logic                            request_valid;
  logic                            request_write;
  logic                            request_log;
  logic [5:2]                      request_word;
  logic                            read_pending;
  logic [7:0]                      read_entry;
  logic                            read_waiting;
  logic [31:0]                     register_value;

  // ------------------------------------------------------------------
  // Queues

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= engine_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_code <= engine_event_code;
    event_data <= engine_event_data;
  end

  // Each entry keeps only timestamp bits 7:0. An entry is written to the log
  // within about 30 cycles, far inside 256, so the upper bits can be restored
  // then from the running timestamp.
  for (genvar source = 0; source < 4; source++) begin : gen_engine_queue
    tgen_event_queue #(
      .WIDTH (ENGINE_WIDTH)
    ) u_queue (
      .clk       (clk),
      .reset_n   (reset_n),
      .push      (event_valid[source]),
      .push_data ({event_code[source], event_data[source], timestamp[7:0]}),
      .pop       (pop[source]),
      .not_empty (not_empty[source]),
      .popped    (engine_popped[source]),
      .dropped   (dropped[source])
    );
  end

  tgen_event_queue #(
    .WIDTH (SEQUENCER_WIDTH)
  ) u_sequencer_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (sequencer_event_valid),
    .push_data ({sequencer_event_code, sequencer_event_data, timestamp[7:0]}),
    .pop       (pop[4]),
    .not_empty (not_empty[4]),
    .popped    (sequencer_popped),
    .dropped   (dropped[4])
  );

  // ------------------------------------------------------------------
  // Drain

  tgen_round_robin #(
    .WIDTH (SOURCES)
  ) u_drain_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (not_empty & {SOURCES{!read_pending}}),
    .advance (1'b1),
    .grant   (grant)
  );

  assign pop = grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      pick_read <= 1'b0;
      pick <= '0;
    end else begin
      pick_valid <= read_pending || grant != 0;
      pick_read <= read_pending;
      pick <= grant;
    end
  end

  // popped entry of the picked source
  always_comb begin
    pick_source = 3'd4;
    pick_entry = {sequencer_popped[24:22], 2'd0, sequencer_popped[21:0]};
    for (int source = 0; source < 4; source++) begin
      if (pick[source]) begin
        pick_source = 3'(source);
        pick_entry = engine_popped[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_valid <= 1'b0;
      drain_read <= 1'b0;
    end else begin
      drain_valid <= pick_valid;
      drain_read <= pick_read;
    end
  end

  always_ff @(posedge clk) begin
    drain_source <= pick_source;
    drain_code <= {1'b0, pick_entry[26:24]};
    drain_data <= pick_entry[23:8];
    drain_stamp <= pick_entry[7:0];
  end

  // log pins
  assign borrow = drain_stamp > timestamp[7:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      log_enable <= 1'b0;
      log_write <= 1'b0;
    end else begin
      log_enable <= drain_valid;
      log_write <= drain_valid && !drain_read;
    end
  end

  tgen_counter #(
    .WIDTH (32)
  ) u_event_count (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (drain_valid && !drain_read),
    .value     (event_count)
  );

  // Timestamp bits 63:8 as they were before bits 7:0 last wrapped. Until the
  // first wrap no stamp can be above bits 7:0, so this register needs no
  // reset.
  always_ff @(posedge clk) begin
    if (timestamp[7:0] == 8'hFF) begin
      upper_before_wrap <= timestamp[63:8];
    end
  end

  always_ff @(posedge clk) begin
    log_address <= drain_read ? read_entry : event_count[7:0];
    log_time <= {borrow ? upper_before_wrap : timestamp[63:8], drain_stamp};
    log_record <= {5'd0, drain_source, 4'd0, drain_code, 32'd0, drain_data};
  end

  tgen_ram_256x64 u_log_time (
    .clk        (clk),
    .enable     (log_enable),
    .write      (log_write),
    .address    (log_address),
    .write_data (log_time),
    .read_data  (read_time)
  );

  tgen_ram_256x64 u_log_record (
    .clk        (clk),
    .enable     (log_enable),
    .write      (log_write),
    .address    (log_address),
    .write_data (log_record),
    .read_data  (read_record)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= log_enable && !log_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kept <= '0;
    end else if (macro_read) begin
      kept <= {read_record, read_time};
    end
  end

  // ------------------------------------------------------------------
  // Drop counters

  for (genvar source = 0; source < SOURCES; source++) begin : gen_drops
    tgen_counter #(
      .WIDTH    (32),
      .SATURATE (1'b1)
    ) u_drops (
      .clk       (clk),
      .reset_n   (reset_n),
      .increment (dropped[source]),
      .value     (drops[source])
    );
  end

  // ------------------------------------------------------------------
  // Register access

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      request_valid <= access_start && !(access_log && !access_write && access_offset[3:2] == 2'd0);
      read_pending <= access_start && access_log && !access_write && access_offset[3:2] == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      request_write <= access_write;
      request_log <= access_log;
      request_word <= access_offset[5:2];
      read_entry <= access_offset[11:4];
    end
  end

  // EVENT_COUNT at 0x1C, EVENT_DROPS at 0x20 to 0x30, kept words 1 to 3
  always_comb begin
    if (request_log) begin
      register_value = kept[32 * request_word[3:2] +: 32];
    end else begin
      case (request_word)
        4'h8: register_value = drops[0];
        4'h9: register_value = drops[1];
        4'hA: register_value = drops[2];
        4'hB: register_value = drops[3];
        4'hC: register_value = drops[4];
        default: register_value = event_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_waiting <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= 1'b0;
      access_rdata <= '0;
      if (read_pending) begin
        read_waiting <= 1'b1;
      end else if (read_waiting && macro_read) begin
        read_waiting <= 1'b0;
        access_done <= 1'b1;
        access_rdata <= read_time[31:0];
      end
      if (request_valid) begin
        access_done <= 1'b1;
        access_rdata <= request_write ? '0 : register_value;
      end
    end
  end

endmodule
