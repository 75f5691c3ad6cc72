// Script sequencers of the four links and the script store.
// The store is read once per cycle, granted round robin over the running
// links that hold prefetch credit, and a register access takes the next
// store cycle ahead of them. Each link reads ahead at sequential addresses,
// and a start, an abort, a jump, a stop, a double error or the end of the
// last pass moves the link to a new epoch. Words still in flight from an old
// epoch are dropped at the execute stage, which returns their credit. The
// epoch is a 3-bit count because a word spends five cycles in the read
// pipeline and the epoch can move on each of them, so no word in flight may
// see its own count come round again.
module tgen_sequencer (
  input  logic              clk,
  input  logic              reset_n,

  // access bus
  input  logic              access_start,
  input  logic              access_write,
  input  logic [13:2]       access_address,
  input  logic [31:0]       access_wdata,
  input  logic              access_strobe_any,
  input  logic              access_strobe_all,
  output logic              access_done,
  output logic              access_error,
  output logic [31:0]       access_rdata,

  // engine script feeds
  output logic [3:0]        script_valid,
  output logic [3:0][31:0]  script_word,
  input  logic [3:0]        script_taken,

  // engine abort
  output logic              abort_request,
  output logic [1:0]        abort_link,
  input  logic              abort_done,

  // events of source 4
  output logic              event_valid,
  output logic [3:0]        event_code,
  output logic [13:0]       event_data
);

  localparam logic [1:0] KIND_JUMP = 2'b10;
  localparam logic [1:0] KIND_STOP = 2'b11;
  localparam logic [3:0] CODE_DOUBLE = 4'd1;
  localparam logic [3:0] CODE_SINGLE = 4'd2;
  localparam logic [3:0] PREFETCH_DEPTH = 4'd8;

  typedef struct packed {
    logic        valid;
    logic        host;
    logic        write;
    logic [1:0]  link;
    logic [2:0]  epoch;
    logic        at_end;
    logic [10:0] address;
  } tag_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_STORE,
    ACCESS_DRAIN,
    ACCESS_ABORT
  } access_state_t;

  // link settings
  logic [3:0][10:0] start_address;
  logic [3:0][10:0] end_address;
  logic [3:0][15:0] loops;

  // link state
  logic [3:0]       running;
  logic [3:0][2:0]  epoch;
  logic [3:0][10:0] fetch_address;
  logic [3:0]       endless;
  logic [3:0]       last_pass;
  logic [3:0][15:0] passes_left;
  logic [3:0][3:0]  credit;
  logic [3:0]       taken;

  // ECC state
  logic [3:0]       double_stopped;
  logic [6:0]       inject;
  logic [10:0]      error_address;
  logic [31:0]      corrected_count;

  // register access
  logic             request_valid;
  logic             request_write;
  logic [13:2]      request_address;
  logic [31:0]      request_wdata;
  logic             request_strobe_any;
  logic             request_strobe_all;
  access_state_t    access_state;
  logic             write_enable;
  logic             is_store;
  logic             is_link;
  logic [1:0]       request_link;
  logic [31:0]      register_value;
  logic [6:0]       wdata_check;
  logic [3:0]       start_command;
  logic [3:0]       stop_command;
  logic [3:0]       abort_command;
  logic [3:0]       abort_clear;

  // store port, where a register access is issued the cycle after it starts
  logic             host_pending;
  logic             host_write;
  logic [10:0]      host_address;
  logic [38:0]      host_word;
  logic             store_enable;
  logic             store_write;
  logic [10:0]      store_address;
  logic [38:0]      store_read_data;

  // fetch
  logic [3:0]       eligible;
  logic [3:0]       grant;
  logic [3:0]       at_end;
  logic [3:0][10:0] next_address;
  logic [1:0]       grant_link;
  logic [10:0]      issue_address;
  logic [2:0]       issue_epoch;
  logic             issue_at_end;

  // read pipeline
  tag_t             issue_tag;
  tag_t             macro_tag;
  tag_t             raw_tag;
  tag_t             syndrome_tag;
  tag_t             decoded_tag;
  logic [38:0]      raw_word;
  logic [31:0]      syndrome_data;
  logic [6:0]       raw_check;
  logic [6:0]       syndrome;
  logic [31:0]      corrected;
  logic             single_error;
  logic             double_error;
  logic [31:0]      decoded_word;
  logic             decoded_single;
  logic             decoded_double;
  logic [3:0]       in_flight;

  // execute
  logic [1:0]       link;
  logic [3:0]       at_link;
  logic [1:0]       kind;
  logic             executed;
  logic             stale;
  logic             forward;
  logic             jump;
  logic             halt;
  logic             pass_done;
  logic             credit_back;

  // ------------------------------------------------------------------
  // Register access

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= access_start;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      request_write <= access_write;
      request_address <= access_address;
      request_wdata <= access_wdata;
      request_strobe_any <= access_strobe_any;
      request_strobe_all <= access_strobe_all;
    end
  end

  assign write_enable = request_valid && request_write && request_strobe_any;
  assign is_store = request_address[13];
  assign is_link = request_address[8];
  assign request_link = request_address[5:4];

  always_comb begin
    start_command = '0;
    stop_command = '0;
    abort_command = '0;
    if (write_enable && !is_store && is_link && request_address[3:2] == 2'd3) begin
      // abort before stop before start, when a write sets more than one
      if (request_wdata[2]) begin
        abort_command[request_link] = 1'b1;
      end else if (request_wdata[1]) begin
        stop_command[request_link] = 1'b1;
      end else if (request_wdata[0]) begin
        start_command[request_link] = 1'b1;
      end
    end
  end

  always_comb begin
    register_value = '0;
    if (is_link) begin
      case (request_address[3:2])
        2'd0: register_value[10:0] = start_address[request_link];
        2'd1: register_value[10:0] = end_address[request_link];
        2'd2: register_value[15:0] = loops[request_link];
        2'd3: begin
          register_value[26:16] = fetch_address[request_link];
          register_value[0] = running[request_link];
        end
      endcase
    end else begin
      // STATUS, ECC_INJECT, ECC_ADDRESS and ECC_CORRECTED at 0x04 to 0x10
      case (request_address[4:2])
        3'd1: begin
          register_value[11:8] = double_stopped;
          register_value[3:0] = running;
        end
        3'd2: register_value[6:0] = inject;
        3'd3: register_value[10:0] = error_address;
        default: register_value = corrected_count;
      endcase
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_address <= '0;
      end_address <= '0;
      loops <= '0;
    end else if (write_enable && !is_store && is_link) begin
      case (request_address[3:2])
        2'd0: start_address[request_link] <= request_wdata[10:0];
        2'd1: end_address[request_link] <= request_wdata[10:0];
        2'd2: loops[request_link] <= request_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Check bits of a store write, with the injected flips
  tgen_secded_encode u_write_encode (
    .data  (request_wdata),
    .check (wdata_check)
  );

  always_ff @(posedge clk) begin
    if (request_valid && is_store) begin
      host_write <= request_write;
      host_address <= request_address[12:2];
      host_word <= {wdata_check ^ inject, request_wdata};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject <= '0;
    end else if (request_valid && is_store && request_write && request_strobe_all) begin
      inject <= '0;
    end else if (write_enable && !is_store && !is_link && request_address[4:2] == 3'd2) begin
      inject <= request_wdata[6:0];
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_state <= ACCESS_IDLE;
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
      host_pending <= 1'b0;
      abort_request <= 1'b0;
      abort_link <= '0;
    end else begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
      abort_request <= 1'b0;
      host_pending <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (request_valid) begin
            if (is_store) begin
              if (request_write && !request_strobe_all) begin
                access_done <= 1'b1;
                access_error <= 1'b1;
              end else begin
                host_pending <= 1'b1;
                access_state <= ACCESS_STORE;
              end
            end else if (abort_command != 0) begin
              abort_link <= request_link;
              access_state <= ACCESS_DRAIN;
            end else begin
              access_done <= 1'b1;
              access_rdata <= request_write ? '0 : register_value;
            end
          end
        end
        ACCESS_STORE: begin
          if (decoded_tag.valid && decoded_tag.host) begin
            access_done <= 1'b1;
            access_error <= !decoded_tag.write && decoded_double;
            access_rdata <= decoded_tag.write ? '0 : decoded_word;
            access_state <= ACCESS_IDLE;
          end
        end
        // Send the abort only when no word of the link is left in the
        // pipeline, so that it reaches the engine after the last script word.
        ACCESS_DRAIN: begin
          if (!in_flight[abort_link]) begin
            abort_request <= 1'b1;
            access_state <= ACCESS_ABORT;
          end
        end
        ACCESS_ABORT: begin
          if (abort_done) begin
            access_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    abort_clear = '0;
    if (access_state == ACCESS_ABORT && abort_done) begin
      abort_clear[abort_link] = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Fetch

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      eligible[index] = running[index] && credit[index] != 0;
      at_end[index] = fetch_address[index] == end_address[index];
      next_address[index] = at_end[index] ? start_address[index] : fetch_address[index] + 11'd1;
    end
  end

  tgen_round_robin #(
    .WIDTH (4)
  ) u_fetch_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (eligible & {4{!host_pending}}),
    .advance (1'b1),
    .grant   (grant)
  );

  always_comb begin
    grant_link = '0;
    issue_address = host_address;
    issue_epoch = '0;
    issue_at_end = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (grant[index]) begin
        grant_link = index[1:0];
        issue_address = fetch_address[index];
        issue_epoch = epoch[index];
        issue_at_end = at_end[index];
      end
    end
  end

  // store pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_enable <= 1'b0;
      store_write <= 1'b0;
      issue_tag <= '0;
    end else begin
      store_enable <= host_pending || grant != 0;
      store_write <= host_pending && host_write;
      issue_tag.valid <= host_pending || grant != 0;
      issue_tag.host <= host_pending;
      issue_tag.write <= host_pending && host_write;
      issue_tag.link <= grant_link;
      issue_tag.epoch <= issue_epoch;
      issue_tag.at_end <= issue_at_end;
      issue_tag.address <= issue_address;
    end
  end

  always_ff @(posedge clk) begin
    store_address <= issue_address;
  end

  tgen_ram_2048x39 u_script_store (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (host_word),
    .read_data  (store_read_data)
  );

  // ------------------------------------------------------------------
  // Read and correct

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      macro_tag <= '0;
      raw_tag <= '0;
      syndrome_tag <= '0;
      decoded_tag <= '0;
    end else begin
      macro_tag <= issue_tag;
      raw_tag <= macro_tag;
      syndrome_tag <= raw_tag;
      decoded_tag <= syndrome_tag;
    end
  end

  // The macro output is good for the one cycle after a read only
  always_ff @(posedge clk) begin
    raw_word <= store_read_data;
  end

  tgen_secded_encode u_read_encode (
    .data  (raw_word[31:0]),
    .check (raw_check)
  );

  always_ff @(posedge clk) begin
    syndrome <= raw_check ^ raw_word[38:32];
    syndrome_data <= raw_word[31:0];
  end

  tgen_secded_decode u_decode (
    .data         (syndrome_data),
    .syndrome     (syndrome),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  always_ff @(posedge clk) begin
    decoded_word <= corrected;
    decoded_single <= single_error;
    decoded_double <= double_error;
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      in_flight[index] = (issue_tag.valid && !issue_tag.host && issue_tag.link == 2'(index))
                      || (macro_tag.valid && !macro_tag.host && macro_tag.link == 2'(index))
                      || (raw_tag.valid && !raw_tag.host && raw_tag.link == 2'(index))
                      || (syndrome_tag.valid && !syndrome_tag.host && syndrome_tag.link == 2'(index))
                      || (decoded_tag.valid && !decoded_tag.host && decoded_tag.link == 2'(index));
    end
  end

  // ------------------------------------------------------------------
  // Execute

  assign link = decoded_tag.link;
  assign at_link = 4'b0001 << link;
  assign kind = decoded_word[31:30];
  assign executed = decoded_tag.valid && !decoded_tag.host && decoded_tag.epoch == epoch[link];
  assign stale = decoded_tag.valid && !decoded_tag.host && !executed;
  assign forward = executed && !decoded_double && kind != KIND_JUMP && kind != KIND_STOP;
  assign jump = executed && !decoded_double && kind == KIND_JUMP;
  assign pass_done = forward && decoded_tag.at_end && !endless[link];
  assign halt = (executed && (decoded_double || kind == KIND_STOP)) || (pass_done && last_pass[link]);
  assign credit_back = stale || (executed && !forward);

  // engine feed
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      script_valid <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        script_valid[index] <= forward && at_link[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      script_word[index] <= decoded_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= '0;
    end else begin
      taken <= script_taken;
    end
  end

  // link state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= '0;
      epoch <= '0;
      fetch_address <= '0;
      endless <= '0;
      last_pass <= '0;
      passes_left <= '0;
      credit <= {4{PREFETCH_DEPTH}};
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (start_command[index]) begin
          running[index] <= 1'b1;
        end else if (stop_command[index] || abort_command[index] || (halt && at_link[index])) begin
          running[index] <= 1'b0;
        end

        if (start_command[index] || abort_command[index] || ((jump || halt) && at_link[index])) begin
          epoch[index] <= epoch[index] + 3'd1;
        end

        if (start_command[index]) begin
          fetch_address[index] <= start_address[index];
        end else if (abort_clear[index]) begin
          fetch_address[index] <= '0;
        end else if (jump && at_link[index]) begin
          fetch_address[index] <= decoded_word[10:0];
        end else if (grant[index]) begin
          fetch_address[index] <= next_address[index];
        end

        if (start_command[index]) begin
          passes_left[index] <= loops[index];
          endless[index] <= loops[index] == 0;
          last_pass[index] <= loops[index] == 1;
        end else if (abort_clear[index]) begin
          passes_left[index] <= '0;
          endless[index] <= 1'b0;
          last_pass[index] <= 1'b0;
        end else if (pass_done && !last_pass[index] && at_link[index]) begin
          passes_left[index] <= passes_left[index] - 16'd1;
          last_pass[index] <= passes_left[index] == 2;
        end

        if (abort_clear[index]) begin
          credit[index] <= PREFETCH_DEPTH;
        end else begin
          credit[index] <= credit[index]
                         + 4'(credit_back && at_link[index])
                         + 4'(taken[index])
                         - 4'(grant[index]);
        end
      end
    end
  end

  // ECC status and events
  tgen_counter #(
    .WIDTH    (32),
    .SATURATE (1'b1)
  ) u_corrected_count (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (executed && decoded_single),
    .value     (corrected_count)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      double_stopped <= '0;
      error_address <= '0;
      event_valid <= 1'b0;
      event_code <= '0;
      event_data <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (executed && decoded_double && at_link[index]) begin
          double_stopped[index] <= 1'b1;
        end else if (write_enable && !is_store && !is_link && request_address[4:2] == 3'd1 && request_wdata[8 + index]) begin
          double_stopped[index] <= 1'b0;
        end
      end
      if (executed && decoded_double) begin
        error_address <= decoded_tag.address;
      end
      event_valid <= executed && (decoded_single || decoded_double);
      event_code <= decoded_double ? CODE_DOUBLE : CODE_SINGLE;
      event_data <= {link, 1'b0, decoded_tag.address};
    end
  end

endmodule
