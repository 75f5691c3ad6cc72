// Replay store and replay control. Each new flit is written into entry seq mod 256 of four
// 256 x 64 macros as it enters O, with its VC in a flop array beside them. A replay reads one
// entry per replay advance (unless the port refused a flit in the cycle before) into a read register, which the output
// register takes whenever it is free. A word that the read register overwrites before the output
// register took it is recovered by a rewind to the oldest entry not yet in the output register.
module tgen_engine_replay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         port_open,

  // new flit entering O
  input  logic         write,
  input  logic [11:0]  write_sequence,
  input  logic [255:0] write_flit,
  input  logic [2:0]   write_vc,

  // replay request from the NAK check
  input  logic         replay_start,
  input  logic         replay_stop,
  input  logic [11:0]  replay_first,

  // the output register takes the read register's word on this edge
  input  logic         replay_take,

  output logic         replaying,
  output logic         rewind,
  output logic         read_valid,
  output logic [255:0] read_flit,
  output logic [2:0]   read_vc,
  output logic [11:0]  read_sequence
);

  logic [11:0]  read_pointer;
  logic [11:0]  output_next;
  logic         read_advance;
  logic         read_issue;
  logic         restart;
  logic         lost;
  logic         macro_valid;
  logic [11:0]  macro_sequence;
  logic [2:0]   macro_vc;
  logic [255:0] macro_flit;

  // The range runs from replay_first to the newest entry written, one below write_sequence
  assign read_advance = replaying && port_open;
  assign rewind = replaying && lost;
  assign read_issue = read_advance && !rewind && (read_pointer != write_sequence);
  assign restart = replay_start || replay_stop;

  // Store, written and read on one gated clock
  logic store_enable;
  logic store_clk;

  assign store_enable = write || read_issue;

  tgen_clock_gate u_gate_store (.clk(clk), .enable(store_enable), .test_enable(scan_en), .gated_clk(store_clk));

  for (genvar s = 0; s < 4; s++) begin : g_slice
    tgen_ram_256x64 u_store (
      .clk        (store_clk),
      .enable     (store_enable),
      .write      (write),
      .address    (write ? write_sequence[7:0] : read_pointer[7:0]),
      .write_data (write_flit[64*s +: 64]),
      .read_data  (macro_flit[64*s +: 64])
    );
  end

  // VC of each entry
  logic [255:0][2:0] entry_vc;

  always_ff @(posedge clk) begin
    if (write) begin
      entry_vc[write_sequence[7:0]] <= write_vc;
    end
  end

  // Replay state, cleared on the edge at which the last replayed word enters the output register.
  // That edge, and the loss flag below, follow the live tx_ready through replay_take, because
  // only the pin tells whether the output register took its word.
  logic last_word;

  assign last_word = (output_next + 12'd1) == write_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replaying <= 1'b0;
    end else if (replay_stop) begin
      replaying <= 1'b0;
    end else if (replay_start) begin
      replaying <= 1'b1;
    end else if (replay_take && last_word) begin
      replaying <= 1'b0;
    end
  end

  // Next entry due at the output register, the rewind target
  always_ff @(posedge clk) begin
    if (replay_start) begin
      output_next <= replay_first;
    end else if (replay_take) begin
      output_next <= output_next + 12'd1;
    end
  end

  // A word is lost when the read register reloads over a word the output register refused
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else begin
      lost <= read_advance && !rewind && !restart && read_valid && !replay_take;
    end
  end

  // Read address and the macro stage
  always_ff @(posedge clk) begin
    if (replay_start) begin
      read_pointer <= replay_first;
    end else if (rewind) begin
      read_pointer <= output_next;
    end else if (read_issue) begin
      read_pointer <= read_pointer + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      macro_sequence <= read_pointer;
      macro_vc <= entry_vc[read_pointer[7:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart || rewind) begin
      macro_valid <= 1'b0;
    end else if (read_advance) begin
      macro_valid <= read_issue;
    end
  end

  // Read register. Its data loads on every advance, and its valid bit decides.
  logic read_clk;

  tgen_clock_gate u_gate_read (.clk(clk), .enable(read_advance), .test_enable(scan_en), .gated_clk(read_clk));

  always_ff @(posedge read_clk) begin
    read_flit <= macro_flit;
    read_vc <= macro_vc;
    read_sequence <= macro_sequence;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart || rewind) begin
      read_valid <= 1'b0;
    end else if (read_advance) begin
      read_valid <= macro_valid;
    end else if (replay_take) begin
      read_valid <= 1'b0;
    end
  end

endmodule
