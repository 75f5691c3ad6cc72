// Engine register windows and the engine configuration feeds.
// An access to a listed engine register is sent on that engine's cfg port and
// answered when its cfg_rvalid returns. Writes to read-only registers, reads
// of TPL_CMD and writes without a strobe end here with OKAY, and unlisted
// offsets with SLVERR. The sequencer's abort is a write to word 0x3FF.
module tgen_cfg_access (
  input  logic              clk,
  input  logic              reset_n,

  // access bus
  input  logic              access_start,
  input  logic              access_write,
  input  logic [13:2]       access_address,
  input  logic [31:0]       access_wdata,
  input  logic              access_strobe_any,
  output logic              access_done,
  output logic              access_error,
  output logic [31:0]       access_rdata,

  // abort from the sequencer
  input  logic              abort_request,
  input  logic [1:0]        abort_link,
  output logic              abort_done,

  // engine configuration ports
  output logic [3:0]        cfg_valid,
  output logic [3:0]        cfg_write,
  output logic [3:0][9:0]   cfg_addr,
  output logic [3:0][31:0]  cfg_wdata,
  input  logic [3:0]        cfg_rvalid,
  input  logic [3:0][31:0]  cfg_rdata
);

  localparam logic [9:0] ABORT_WORD = 10'h3FF;

  logic             request_valid;
  logic             request_write;
  logic [13:2]      request_address;
  logic [31:0]      request_wdata;
  logic             request_strobe_any;
  logic [1:0]       engine;
  logic [9:0]       word;
  logic             readable;
  logic             writable;
  logic             forward;
  logic             send;
  logic             next_write;
  logic [9:0]       next_addr;
  logic [31:0]      next_wdata;

  logic             waiting_access;
  logic             waiting_abort;
  logic             answer_write;
  logic [3:0]       returned;
  logic [3:0][31:0] returned_data;
  logic [31:0]      returned_word;
  logic             answer_valid;
  logic [31:0]      answer_data;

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
    end
  end

  assign engine = request_address[13:12];
  assign word = request_address[11:2];

  // engine register map, by word offset
  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    if (word <= 10'h006) begin
      // CTRL, ENG_STATUS, SEQ, RATE, DEPTH, EVENT_DROPS, PRBS_SEED
      readable = 1'b1;
      writable = word != 10'h001 && word != 10'h005;
    end else if (word >= 10'h008 && word <= 10'h013) begin
      // CREDIT, BYTE_MASK
      readable = 1'b1;
      writable = 1'b1;
    end else if (word >= 10'h020 && word <= 10'h047) begin
      // editors, TPL_DATA
      readable = 1'b1;
      writable = 1'b1;
    end else if (word == 10'h048) begin
      // TPL_CMD
      writable = 1'b1;
    end else if (word >= 10'h050 && word <= 10'h057) begin
      // TPL_READ
      readable = 1'b1;
    end
  end

  assign forward = request_write ? writable && request_strobe_any : readable;
  assign send = request_valid && forward;

  assign next_write = abort_request || request_write;
  assign next_addr = abort_request ? ABORT_WORD : word;
  assign next_wdata = abort_request ? '0 : request_wdata;

  // feeds toward the engines, one register stage each
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        cfg_valid[index] <= (send && engine == 2'(index)) || (abort_request && abort_link == 2'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      cfg_write[index] <= next_write;
      cfg_addr[index] <= next_addr;
      cfg_wdata[index] <= next_wdata;
    end
  end

  // answers from the engines, one register stage each
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returned <= '0;
    end else begin
      returned <= cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    returned_data <= cfg_rdata;
  end

  // The answer is ORed over the engines and registered once more before it
  // is given, since the engines' return registers sit at their own pins.
  always_comb begin
    returned_word = '0;
    for (int index = 0; index < 4; index++) begin
      returned_word = returned_word | ({32{returned[index]}} & returned_data[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= returned != 0;
    end
  end

  always_ff @(posedge clk) begin
    answer_data <= returned_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_access <= 1'b0;
      waiting_abort <= 1'b0;
      answer_write <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
      abort_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
      abort_done <= 1'b0;
      if (send) begin
        waiting_access <= 1'b1;
        answer_write <= request_write;
      end else if (request_valid) begin
        access_done <= 1'b1;
        access_error <= !(readable || writable);
      end else if (waiting_access && answer_valid) begin
        waiting_access <= 1'b0;
        access_done <= 1'b1;
        access_rdata <= answer_write ? '0 : answer_data;
      end
      if (abort_request) begin
        waiting_abort <= 1'b1;
      end else if (waiting_abort && answer_valid) begin
        waiting_abort <= 1'b0;
        abort_done <= 1'b1;
      end
    end
  end

endmodule
