// Configuration bus

module xbar_cfg_bus
  import xbar_pkg::*;
#(
  parameter int ROUTE_DEPTH = 160
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             rst_n_sync,
  input  logic                             axi_rst_n,
  input  logic                             cfg_req,
  input  logic                             cfg_req_write,
  input  logic [15:0]                      cfg_req_addr,
  input  logic [31:0]                      cfg_req_wdata,
  output logic                             cfg_ack,
  output logic [31:0]                      cfg_ack_rdata,
  output logic                             cfg_ack_error,
  output logic                             cfg_valid,
  output logic                             cfg_write,
  output logic [15:0]                      cfg_addr,
  output logic [31:0]                      cfg_wdata,
  input  logic [PORT_COUNT-1:0][31:0]      input_unit_rdata,
  input  logic [PORT_COUNT-1:0][31:0]      output_unit_rdata,
  input  logic [31:0]                      cycle_rdata
);

  // Request to answer, in core cycles
  // Capture, broadcast register, unit input register, unit read register, return register.
  localparam int RETURN_LATENCY = 5;

  localparam logic [31:0] IDENTIFICATION = {8'h58, 8'd16, 8'd0, 8'(ROUTE_DEPTH)};
  localparam logic [8:0] TABLE_LIMIT = 9'(ROUTE_DEPTH);
  localparam logic [5:0] ROUTE_TABLE_END = ROUTE_TABLE_BLOCK + 6'(PORT_COUNT);

  logic                      axi_running;
  logic [1:0]                request_age;
  logic [RETURN_LATENCY-1:0] in_flight;
  logic                      busy;
  logic                      take;
  logic                      return_valid;
  logic [7:0]                entry;
  logic                      aligned;
  logic                      entry_in_table;
  logic                      identification_hit;
  logic                      cycle_hit;
  logic                      written_mask_hit;
  logic                      live_mask_hit;
  logic                      counter_hit;
  logic                      route_hit;
  logic                      route_all_hit;
  logic                      read_mapped;
  logic                      write_mapped;
  logic                      request_fault;
  logic                      access_fault;
  logic                      identification_read;
  logic                      stage_write;
  logic [15:0]               stage_addr;
  logic [31:0]               stage_wdata;
  logic [31:0]               unit_rdata;
  logic [31:0]               return_rdata;
  logic [31:0]               answer_rdata;

  // Follow the AXI reset
  xbar_sync #(
    .RESET_VALUE(1'b0)
  ) u_axi_reset_sync (
    .clk(clk),
    .rst_n_sync(rst_n_sync),
    .d(axi_rst_n),
    .q(axi_running)
  );

  // Decode the request address
  assign entry = cfg_req_addr[9:2];
  assign aligned = (cfg_req_addr[1:0] == 2'd0);
  assign entry_in_table = ({1'b0, entry} < TABLE_LIMIT);
  assign identification_hit = (cfg_req_addr[15:2] == 14'd0);
  assign cycle_hit = (cfg_req_addr[15:2] == CYCLE_COUNTER_OFFSET[15:2]);
  assign written_mask_hit = (cfg_req_addr[15:6] == WRITTEN_MASK_BASE[15:6]);
  assign live_mask_hit = (cfg_req_addr[15:6] == LIVE_MASK_BASE[15:6]);
  assign counter_hit = (cfg_req_addr[15:9] == PORT_COUNTER_BASE[15:9]) & (cfg_req_addr[4:2] < 3'd3);
  assign route_hit = (cfg_req_addr[15:10] >= ROUTE_TABLE_BLOCK) & (cfg_req_addr[15:10] < ROUTE_TABLE_END) & entry_in_table;
  assign route_all_hit = (cfg_req_addr[15:10] == ROUTE_BROADCAST_BLOCK) & entry_in_table;

  // Check the access against the register map
  assign read_mapped = identification_hit | cycle_hit | written_mask_hit | live_mask_hit | counter_hit | route_hit;
  assign write_mapped = written_mask_hit | route_hit | route_all_hit;
  assign request_fault = !aligned | (cfg_req_write ? !write_mapped : !read_mapped);

  // Count the core edges that have seen the request
  // Bit 0 is high after one edge that saw cfg_req high, bit 1 after two in a row.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      request_age <= '0;
    end else begin
      request_age <= {request_age[0] & cfg_req, cfg_req};
    end
  end

  // Take a request once
  // A request is taken at the third core edge that sees it, so axi_running then holds a sample of the AXI reset
  // port taken at a core edge after the one at which the slave formed the request. A request that an AXI reset
  // cut at its handshake edge, even inside that edge's setup window, is then seen with the slave in reset and is
  // never taken. After a core reset the first take also waits for axi_running, which starts low, so it comes five
  // core edges after the port reset is released at the earliest. A slave that saw the core reset has dropped its
  // request by then.
  assign busy = |in_flight;
  assign take = cfg_req & request_age[1] & axi_running & !busy & !cfg_ack;
  assign return_valid = in_flight[RETURN_LATENCY-1];

  // Track the access in flight
  // An AXI reset drops it, so no answer from before that reset can reach the slave. A write that was
  // taken before the reset is seen still goes out to the units.
  // The registers from here to the answer reset from the synchronized copy, since they feed the answer.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      in_flight <= '0;
    end else if (!axi_running) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[RETURN_LATENCY-2:0], take};
    end
  end

  // Keep the decode of the access
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      access_fault <= 1'b0;
      identification_read <= 1'b0;
    end else if (take) begin
      access_fault <= request_fault;
      identification_read <= !cfg_req_write & identification_hit & aligned;
    end
  end

  // Capture the request fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      stage_addr <= 16'd0;
      stage_wdata <= 32'd0;
    end else begin
      stage_write <= cfg_req_write;
      stage_addr <= cfg_req_addr;
      stage_wdata <= cfg_req_wdata;
    end
  end

  // Broadcast to the units
  // A faulty access is not broadcast, so it has no effect and reads zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr <= 16'd0;
      cfg_wdata <= 32'd0;
    end else begin
      cfg_valid <= in_flight[0] & !access_fault;
      cfg_write <= stage_write;
      cfg_addr <= stage_addr;
      cfg_wdata <= stage_wdata;
    end
  end

  // Gather the read data of the units
  always_comb begin
    unit_rdata = cycle_rdata;
    for (int index = 0; index < PORT_COUNT; index++) begin
      unit_rdata = unit_rdata | input_unit_rdata[index] | output_unit_rdata[index];
    end
  end

  // Register the gathered data
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      return_rdata <= 32'd0;
    end else begin
      return_rdata <= unit_rdata;
    end
  end

  // Add the identification register
  assign answer_rdata = identification_read ? (return_rdata | IDENTIFICATION) : return_rdata;

  // Answer the slave
  // These flops reset through D from the synchronized copy, and so does all that feeds them, so their paths
  // into the AXI domain stay timed and an answer leaves whole.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      cfg_ack <= 1'b0;
      cfg_ack_rdata <= 32'd0;
      cfg_ack_error <= 1'b0;
    end else begin
      cfg_ack <= axi_running & (return_valid | (cfg_ack & cfg_req));
      if (return_valid) begin
        cfg_ack_rdata <= answer_rdata;
        cfg_ack_error <= access_fault;
      end
    end
  end

endmodule
