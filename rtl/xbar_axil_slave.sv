// AXI4-Lite configuration slave

module xbar_axil_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        cfg_req,
  output logic        cfg_req_write,
  output logic [15:0] cfg_req_addr,
  output logic [31:0] cfg_req_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_ack_rdata,
  input  logic        cfg_ack_error
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    HANDSHAKE,
    REQUEST,
    RESPONSE
  } state_t;

  logic        rst_n;
  logic        rst_n_sync;
  logic        core_running;
  state_t      state;
  state_t      state_next;
  logic        access_write;
  logic        read_turn;
  logic        write_ready;
  logic        read_ready;
  logic        write_pending;
  logic        read_pending;
  logic        accept_allowed;
  logic        accept_write;
  logic        accept_read;
  logic        handshake_held;
  logic        strobe_fault;
  logic        handshake_fault;
  logic        request_aborted;
  logic        response_start;
  logic        response_error;
  logic [31:0] response_data;
  logic        response_done;
  logic [1:0]  response_code;

  // Synchronize the AXI reset
  xbar_reset_sync u_reset_sync (
    .clk(axi_clk),
    .rst_n_in(axi_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n),
    .rst_n_sync(rst_n_sync)
  );

  // Follow the core reset
  xbar_sync #(
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(axi_clk),
    .rst_n_sync(rst_n_sync),
    .d(core_rst_n),
    .q(core_running)
  );

  // Choose the next transfer
  // A write is taken only with its data, and reads and writes alternate when both wait.
  assign write_pending = s_axil_awvalid & s_axil_wvalid;
  assign read_pending = s_axil_arvalid;
  assign accept_allowed = (state == IDLE) & core_running & !cfg_ack;
  assign accept_write = accept_allowed & write_pending & (!read_pending | !read_turn);
  assign accept_read = accept_allowed & read_pending & (!write_pending | read_turn);

  // Check the transfer at its handshake
  // The handshake takes place only if the valids are still high at the edge after the ready outputs rose. A
  // master in reset drives its valids low, so a transfer cut by an AXI reset goes back to IDLE and never reaches
  // the core. A partial write is answered with SLVERR here and never reaches the core.
  assign handshake_held = access_write ? write_pending : read_pending;
  assign strobe_fault = access_write & (s_axil_wstrb != 4'hF);
  assign handshake_fault = strobe_fault | !core_running;

  // End a request on its answer or on a core reset
  assign request_aborted = (state == REQUEST) & !core_running;
  assign response_done = (state == RESPONSE) & (access_write ? s_axil_bready : s_axil_rready);

  // Step the transfer
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept_write | accept_read) begin
          state_next = HANDSHAKE;
        end
      end
      HANDSHAKE: begin
        if (!handshake_held) begin
          state_next = IDLE;
        end else if (handshake_fault) begin
          state_next = RESPONSE;
        end else begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (request_aborted | cfg_ack) begin
          state_next = RESPONSE;
        end
      end
      RESPONSE: begin
        if (response_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Form the response
  // A core reset seen during a request wins over an answer in the same cycle.
  assign response_start = (state != RESPONSE) & (state_next == RESPONSE);
  assign response_error = (state == HANDSHAKE) | request_aborted | cfg_ack_error;
  assign response_data = response_error ? 32'd0 : cfg_ack_rdata;

  // Hold the transfer state
  // The state feeds the request to the core, so it resets from the synchronized copy and never changes at the
  // assertion of the AXI reset. The ready and response outputs still go low at once.
  always_ff @(posedge axi_clk) begin
    if (!rst_n_sync) begin
      state <= IDLE;
      access_write <= 1'b0;
      read_turn <= 1'b0;
    end else begin
      state <= state_next;
      if (accept_write | accept_read) begin
        access_write <= accept_write;
        read_turn <= accept_write;
      end
    end
  end

  // Take the handshake
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= accept_write;
      read_ready <= accept_read;
    end
  end

  // Drive the AXI ready outputs from flops
  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_arready = read_ready;

  // Hold the response until it is taken
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      response_code <= RESPONSE_OKAY;
      s_axil_rdata <= 32'd0;
    end else if (response_start) begin
      s_axil_bvalid <= access_write;
      s_axil_rvalid <= !access_write;
      response_code <= response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      s_axil_rdata <= response_data;
    end else if (response_done) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end
  end

  assign s_axil_bresp = response_code;
  assign s_axil_rresp = response_code;

  // Drive the request to the core domain
  // These flops reset through D from the synchronized copy, and so does all that feeds them, so their paths
  // into the core stay timed and a request leaves whole.
  always_ff @(posedge axi_clk) begin
    if (!rst_n_sync) begin
      cfg_req <= 1'b0;
      cfg_req_write <= 1'b0;
      cfg_req_addr <= 16'd0;
      cfg_req_wdata <= 32'd0;
    end else begin
      cfg_req <= (state_next == REQUEST);
      if (state == HANDSHAKE) begin
        cfg_req_write <= access_write;
        cfg_req_addr <= access_write ? s_axil_awaddr : s_axil_araddr;
        cfg_req_wdata <= s_axil_wdata;
      end
    end
  end

endmodule
