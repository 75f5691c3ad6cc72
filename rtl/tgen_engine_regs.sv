// Engine register window: set-up registers, the template staging and command, and the read mux.
// An access from the top's feed is answered one cycle after it is decoded, except a template
// command, which takes the template store in the next cycle and answers after the store access
// (a commit) or after TPL_READ has captured the row (a read).
module tgen_engine_regs #(
  parameter int FIELD_EDITORS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // access from the top, already registered at the pins
  input  logic                            cfg_valid,
  input  logic                            cfg_write,
  input  logic [9:0]                      cfg_addr,
  input  logic [31:0]                     cfg_wdata,
  output logic                            cfg_rvalid,
  output logic [31:0]                     cfg_rdata,

  // set-up
  output logic                            enable,
  output logic [16:0]                     rate,
  output logic [7:0]                      depth,
  output logic                            seed_write,
  output logic [3:0][27:0]                byte_mask,
  output logic [FIELD_EDITORS-1:0][31:0]  editor_stride,
  output logic [FIELD_EDITORS-1:0][31:0]  editor_mask,
  output logic [FIELD_EDITORS-1:0][2:0]   editor_position,
  output logic [FIELD_EDITORS-1:0]        count_write,
  output logic [7:0]                      credit_write,
  output logic                            sequence_write,
  output logic                            link_abort,

  // template store
  output logic                            template_go,
  output logic                            template_write,
  output logic [5:0]                      template_index,
  output logic [255:0]                    template_wdata,
  input  logic [255:0]                    template_rdata,

  // read-only sources
  input  logic [8:0]                      window,
  input  logic                            replaying,
  input  logic                            idle,
  input  logic [11:0]                     next_sequence,
  input  logic [11:0]                     last_ack,
  input  logic [15:0]                     event_drops,
  input  logic [7:0][7:0]                 credit,
  input  logic [FIELD_EDITORS-1:0][31:0]  editor_count
);

  localparam logic [9:0] CTRL        = 10'h000;
  localparam logic [9:0] ENG_STATUS  = 10'h001;
  localparam logic [9:0] SEQ         = 10'h002;
  localparam logic [9:0] RATE        = 10'h003;
  localparam logic [9:0] DEPTH       = 10'h004;
  localparam logic [9:0] EVENT_DROPS = 10'h005;
  localparam logic [9:0] PRBS_SEED   = 10'h006;
  localparam logic [9:0] TPL_CMD     = 10'h048;
  localparam logic [9:0] ABORT       = 10'h3FF;

  logic [30:0] seed;
  logic write;
  logic setup_write;
  logic template_command;

  assign write = cfg_valid && cfg_write;
  // Registers marked D take writes only while the engine is disabled
  assign setup_write = write && !enable;
  assign template_command = write && (cfg_addr == TPL_CMD);

  assign seed_write = setup_write && (cfg_addr == PRBS_SEED);
  assign sequence_write = setup_write && (cfg_addr == SEQ);
  assign link_abort = write && (cfg_addr == ABORT);

  for (genvar v = 0; v < 8; v++) begin : g_credit
    assign credit_write[v] = setup_write && (cfg_addr == 10'h008 + 10'(v));
  end

  for (genvar e = 0; e < FIELD_EDITORS; e++) begin : g_count
    assign count_write[e] = setup_write && (cfg_addr == 10'h020 + 10'(4 * e));
  end

  // Set-up registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      rate <= 17'h1_0000;
      depth <= 8'd8;
      seed <= 31'h7FFF_FFFF;
    end else if (write) begin
      if (cfg_addr == CTRL) begin
        enable <= cfg_wdata[0];
      end
      if (cfg_addr == RATE) begin
        rate <= cfg_wdata[16:0];
      end
      if (cfg_addr == DEPTH) begin
        depth <= cfg_wdata[7:0];
      end
      if (seed_write) begin
        seed <= cfg_wdata[30:0];
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_byte_mask
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        byte_mask[m] <= 28'd0;
      end else if (setup_write && (cfg_addr == 10'h010 + 10'(m))) begin
        byte_mask[m] <= cfg_wdata[27:0];
      end
    end
  end

  for (genvar e = 0; e < FIELD_EDITORS; e++) begin : g_editor
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        editor_stride[e] <= 32'd0;
        editor_mask[e] <= 32'd0;
        editor_position[e] <= 3'd0;
      end else if (setup_write) begin
        if (cfg_addr == 10'h021 + 10'(4 * e)) begin
          editor_stride[e] <= cfg_wdata;
        end
        if (cfg_addr == 10'h022 + 10'(4 * e)) begin
          editor_mask[e] <= cfg_wdata;
        end
        if (cfg_addr == 10'h023 + 10'(4 * e)) begin
          editor_position[e] <= cfg_wdata[2:0];
        end
      end
    end
  end

  // Template staging and command
  logic template_capture;

  for (genvar i = 0; i < 8; i++) begin : g_staging
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        template_wdata[32*i +: 32] <= 32'd0;
      end else if (write && (cfg_addr == 10'h040 + 10'(i))) begin
        template_wdata[32*i +: 32] <= cfg_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_go <= 1'b0;
      template_capture <= 1'b0;
    end else begin
      template_go <= template_command;
      template_capture <= template_go && !template_write;
    end
  end

  always_ff @(posedge clk) begin
    if (template_command) begin
      template_write <= cfg_wdata[31];
      template_index <= cfg_wdata[5:0];
    end
  end

  // Read data is valid for one cycle after the store access
  logic [255:0] template_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_read <= 256'd0;
    end else if (template_capture) begin
      template_read <= template_rdata;
    end
  end

  // Read mux
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (cfg_addr)
      CTRL:        read_data = {31'd0, enable};
      ENG_STATUS:  read_data = {7'd0, idle, 7'd0, replaying, 7'd0, window};
      SEQ:         read_data = {4'd0, last_ack, 4'd0, next_sequence};
      RATE:        read_data = {15'd0, rate};
      DEPTH:       read_data = {24'd0, depth};
      EVENT_DROPS: read_data = {16'd0, event_drops};
      PRBS_SEED:   read_data = {1'b0, seed};
      default: begin
        if (cfg_addr[9:3] == 7'h01) begin
          read_data = {24'd0, credit[cfg_addr[2:0]]};
        end
        if (cfg_addr[9:2] == 8'h04) begin
          read_data = {4'd0, byte_mask[cfg_addr[1:0]]};
        end
        if (cfg_addr[9:3] == 7'h08) begin
          read_data = template_wdata[32*cfg_addr[2:0] +: 32];
        end
        if (cfg_addr[9:3] == 7'h0A) begin
          read_data = template_read[32*cfg_addr[2:0] +: 32];
        end
        for (int e = 0; e < FIELD_EDITORS; e++) begin
          if (cfg_addr[9:2] == 8'h08 + 8'(e)) begin
            case (cfg_addr[1:0])
              2'd0:    read_data = editor_count[e];
              2'd1:    read_data = editor_stride[e];
              2'd2:    read_data = editor_mask[e];
              default: read_data = {29'd0, editor_position[e]};
            endcase
          end
        end
      end
    endcase
  end

  // Response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rvalid <= (cfg_valid && !template_command) || (template_go && template_write) || template_capture;
      cfg_rdata <= (cfg_valid && !cfg_write) ? read_data : 32'd0;
    end
  end

endmodule
