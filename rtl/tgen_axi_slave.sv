// AXI4-Lite slave on axi_clk, with one read and one write outstanding.
// Each access taken is passed to the core domain as a request level that is
// held until the core raises its response level, and the core's response is
// dropped again only after the request has fallen. Nothing therefore depends
// on which core edge carries an AXI edge.
module tgen_axi_slave (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         core_reset_n,
  // the core reset as the core domain will see it two core edges later,
  // that is at the next AXI edge
  input  logic         core_reset_ahead_n,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // request and response levels to and from the core domain
  output logic         request_valid,
  output logic         request_write,
  output logic [15:2]  request_address,
  output logic [31:0]  request_wdata,
  output logic [3:0]   request_strobe,
  input  logic         response_valid,
  input  logic         response_error,
  input  logic [31:0]  response_rdata,
  input  logic         core_busy
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // write slot
  logic        write_ready;
  logic        write_pending;
  logic [15:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  // read slot
  logic        read_ready;
  logic        read_pending;
  logic [15:2] read_address;
  logic        read_first;

  logic        wait_core_idle;
  logic        accepting;
  logic        data_ready_n;
  logic        write_unsent;
  logic        read_unsent;
  logic        channel_free;
  logic        send_write;
  logic        send_read;

  // A ready raised at one AXI edge is taken at the next, so it is raised
  // only if the core domain is out of reset at that next edge, and not
  // after an AXI reset until the core has finished the access it held. The
  // readies are flops on clk that drive the pins, and every access whose
  // ready was raised is taken.
  assign accepting = core_reset_ahead_n && !wait_core_idle;

  assign write_unsent = write_pending && !(request_valid && request_write);
  assign read_unsent = read_pending && !(request_valid && !request_write);
  assign channel_free = !request_valid && !response_valid;

  // A read taken in the same cycle as a write, or after it, goes second
  assign send_write = channel_free && write_unsent && !(read_unsent && read_first);
  assign send_read = channel_free && read_unsent && !send_write;

  // write address and data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
    end else if (write_ready) begin
      write_ready <= 1'b0;
      write_pending <= 1'b1;
    end else if (write_pending) begin
      if (!core_reset_n || (request_valid && request_write && response_valid)) begin
        write_pending <= 1'b0;
      end
    end else if (accepting && s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid) begin
      write_ready <= 1'b1;
    end
  end

  // A second write ready for s_axi_wready, so that each ready pin has a flop
  // of its own. It is stored inverted, because synthesis merges two flops
  // with one input.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_ready_n <= 1'b1;
    end else begin
      data_ready_n <= write_ready || write_pending || !(accepting && s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid);
    end
  end

  always_ff @(posedge clk) begin
    if (write_ready) begin
      write_address <= s_axi_awaddr[15:2];
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // read address
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_ready <= 1'b0;
      read_pending <= 1'b0;
      read_first <= 1'b0;
    end else if (read_ready) begin
      read_ready <= 1'b0;
      read_pending <= 1'b1;
      read_first <= !(write_unsent || write_ready);
    end else if (read_pending) begin
      if (!core_reset_n || (request_valid && !request_write && response_valid)) begin
        read_pending <= 1'b0;
      end
    end else if (accepting && s_axi_arvalid && !s_axi_rvalid) begin
      read_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_ready) begin
      read_address <= s_axi_araddr[15:2];
    end
  end

  // request level to the core
  always_ff @(posedge clk) begin
    if (!reset_n || !core_reset_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else if (request_valid) begin
      if (response_valid) begin
        request_valid <= 1'b0;
      end
    end else if (send_write || send_read) begin
      request_valid <= 1'b1;
      request_write <= send_write;
    end
  end

  assign request_address = request_write ? write_address : read_address;
  assign request_wdata = write_data;
  assign request_strobe = write_strobe;

  // Accesses outstanding while the core is in reset end with SLVERR.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (s_axi_bvalid) begin
      if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end else if (!core_reset_n) begin
      if (write_pending) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= RESP_SLVERR;
      end
    end else if (request_valid && request_write && response_valid) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else if (s_axi_rvalid) begin
      if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end else if (!core_reset_n) begin
      if (read_pending) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= RESP_SLVERR;
        s_axi_rdata <= '0;
      end
    end else if (request_valid && !request_write && response_valid) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= response_rdata;
    end
  end

  // After an AXI reset the core may still be finishing an access whose
  // response will be dropped, so nothing new is sent until it is idle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_core_idle <= 1'b1;
    end else if (!core_busy) begin
      wait_core_idle <= 1'b0;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = !data_ready_n;
  assign s_axi_arready = read_ready;

endmodule
