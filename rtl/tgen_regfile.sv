// Core side of the register port.
// A request level from the AXI slave is captured, decoded to the unit that
// owns the address and started there as a one-cycle pulse on a shared access
// bus. The unit's answer is held as the response level until the AXI side
// drops its request. An AXI reset drops the response of an access that the
// core has already started, while the access itself runs to its end.
module tgen_regfile (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         axi_reset_n,

  // request and response levels to and from the AXI slave
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [15:2]  request_address,
  input  logic [31:0]  request_wdata,
  input  logic [3:0]   request_strobe,
  output logic         response_valid,
  output logic         response_error,
  output logic [31:0]  response_rdata,
  output logic         core_busy,

  // access bus
  output logic         sequencer_start,
  output logic         statistics_start,
  output logic         event_log_start,
  output logic         engine_start,
  output logic         access_write,
  output logic [15:2]  access_address,
  output logic [31:0]  access_wdata,
  output logic         access_strobe_any,
  output logic         access_strobe_all,

  // unit answers, each a one-cycle done with its data and error (every
  // event-log address is listed, so that unit has no error)
  input  logic         sequencer_done,
  input  logic         sequencer_error,
  input  logic [31:0]  sequencer_rdata,
  input  logic         statistics_done,
  input  logic         statistics_error,
  input  logic [31:0]  statistics_rdata,
  input  logic         event_log_done,
  input  logic [31:0]  event_log_rdata,
  input  logic         engine_done,
  input  logic         engine_error,
  input  logic [31:0]  engine_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5447_4E31;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t      state;
  logic        discard;
  logic [3:0]  access_strobe;

  logic        to_sequencer;
  logic        to_statistics;
  logic        to_event_log;
  logic        to_engine;
  logic        to_id;
  logic        to_local;

  logic        local_done;
  logic        local_error;
  logic [31:0] local_rdata;

  logic        unit_done;
  logic        unit_error;
  logic [31:0] unit_rdata;

  // request capture
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
      access_strobe <= request_strobe;
    end
  end

  assign access_strobe_any = access_strobe != 4'b0000;
  assign access_strobe_all = access_strobe == 4'b1111;

  // address decode
  always_comb begin
    to_sequencer = 1'b0;
    to_statistics = 1'b0;
    to_event_log = 1'b0;
    to_engine = 1'b0;
    to_id = 1'b0;
    if (access_address[15:12] == 4'h8) begin
      to_event_log = 1'b1;
    end else if (access_address[15:14] == 2'b01) begin
      to_engine = 1'b1;
    end else if (access_address[15:13] == 3'b001) begin
      to_sequencer = 1'b1;
    end else if (access_address[15:8] == 8'h02) begin
      to_statistics = 1'b1;
    end else if (access_address[15:8] == 8'h01) begin
      to_sequencer = access_address[7:6] == 2'b00;
    end else if (access_address[15:8] == 8'h00) begin
      case (access_address[7:2])
        6'h00: to_id = 1'b1;
        6'h01, 6'h02, 6'h03, 6'h04: to_sequencer = 1'b1;
        6'h05, 6'h06: to_statistics = 1'b1;
        6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C: to_event_log = 1'b1;
        default: ;
      endcase
    end
  end

  // access state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      discard <= 1'b0;
      response_valid <= 1'b0;
      sequencer_start <= 1'b0;
      statistics_start <= 1'b0;
      event_log_start <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      sequencer_start <= 1'b0;
      statistics_start <= 1'b0;
      event_log_start <= 1'b0;
      engine_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (request_valid && axi_reset_n) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          sequencer_start <= to_sequencer;
          statistics_start <= to_statistics;
          event_log_start <= to_event_log;
          engine_start <= to_engine;
          discard <= !axi_reset_n;
          state <= STATE_WAIT;
        end
        STATE_WAIT: begin
          if (unit_done) begin
            discard <= 1'b0;
            if (discard || !axi_reset_n) begin
              state <= STATE_IDLE;
            end else begin
              response_valid <= 1'b1;
              state <= STATE_RESPOND;
            end
          end else if (!axi_reset_n) begin
            discard <= 1'b1;
          end
        end
        STATE_RESPOND: begin
          if (!request_valid || !axi_reset_n) begin
            response_valid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ID and addresses that no unit owns
  assign to_local = !(to_sequencer || to_statistics || to_event_log || to_engine);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_done <= 1'b0;
      local_error <= 1'b0;
      local_rdata <= '0;
    end else begin
      local_done <= state == STATE_DECODE && to_local;
      local_error <= state == STATE_DECODE && to_local && !to_id;
      local_rdata <= state == STATE_DECODE && to_id && !access_write ? ID_VALUE : '0;
    end
  end

  // Only the unit that was started answers, and every unit holds its error
  // and data at 0 otherwise, so the answers are simply ORed.
  assign unit_done = sequencer_done || statistics_done || event_log_done || engine_done || local_done;
  assign unit_error = sequencer_error || statistics_error || engine_error || local_error;
  assign unit_rdata = sequencer_rdata | statistics_rdata | event_log_rdata | engine_rdata | local_rdata;

  always_ff @(posedge clk) begin
    if (state == STATE_WAIT && unit_done) begin
      response_error <= unit_error;
      response_rdata <= unit_rdata;
    end
  end

  assign core_busy = state != STATE_IDLE;

endmodule
