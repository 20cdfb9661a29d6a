// Crossbar design cycle controller

module xbar_cycle_ctrl
  import xbar_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Completion state
  input  logic [PORT_COUNT-1:0] output_done,
  input  logic [PORT_COUNT-1:0] output_count_idle,
  input  logic [PORT_COUNT-1:0] input_quiet,

  // Broadcast to the island
  output logic                  advance,
  output logic                  mask_load,

  // Configuration broadcast
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [15:0]           cfg_addr,
  output logic [31:0]           cfg_rdata
);

  logic [31:0] design_cycle;
  logic        config_valid;
  logic        config_write;
  logic [15:0] config_addr;
  logic [31:0] read_value;

  // Advance when every output is done
  assign advance = &output_done;

  // Load masks at an advance, or while no marker is anywhere in the switch
  assign mask_load = advance || ((&output_count_idle) && (&input_quiet));

  // Count design cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      design_cycle <= '0;
    end else if (advance) begin
      design_cycle <= design_cycle + 32'd1;
    end
  end

  // Register the configuration broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      config_write <= 1'b0;
      config_addr <= '0;
    end else begin
      config_valid <= cfg_valid;
      if (cfg_valid) begin
        config_write <= cfg_write;
        config_addr <= cfg_addr;
      end
    end
  end

  // Answer register reads
  assign read_value = (config_valid && !config_write && (config_addr == CYCLE_COUNTER_OFFSET)) ? design_cycle : '0;

  // This register has no reset. It feeds the answer to the AXI slave, which must not take a value that the
  // core reset clears at once, and it holds a known value from the first edge in reset.
  always_ff @(posedge clk) begin
    cfg_rdata <= read_value;
  end

endmodule
