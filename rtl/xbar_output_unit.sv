// Crossbar output unit

module xbar_output_unit
  import xbar_pkg::*;
#(
  parameter int OUTPUT_INDEX = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Crossbar output register
  input  logic                          cross_valid,
  input  logic [1:0]                    cross_vc,
  input  logic [FLIT_WIDTH-1:0]         cross_flit,

  // Link output pins
  output logic                          link_valid,
  output logic [1:0]                    link_vc,
  output logic [FLIT_WIDTH-1:0]         link_flit,
  input  logic                          link_credit,
  input  logic [1:0]                    link_credit_vc,

  // Credit use, ownership and availability
  input  logic [VC_COUNT-1:0]           take_vc,
  input  logic                          take_tail,
  output logic [VC_COUNT-1:0]           credit_available,
  output logic [VC_COUNT-1:0]           output_free,
  output logic [VC_COUNT-1:0]           credit_next,
  output logic [VC_COUNT-1:0]           free_next,

  // Grant register of this output
  input  logic                          grant_valid,
  input  logic [PORT_COUNT-1:0]         grant_select,
  input  logic                          grant_marker,

  // Design cycle
  input  logic                          advance,
  input  logic                          mask_load,
  output logic [PORT_COUNT-1:0]         live_mask,
  output logic [PORT_COUNT-1:0]         written_mask,
  output logic                          done,
  output logic                          count_idle,

  // Configuration broadcast
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [15:0]                   cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic [31:0]                   cfg_rdata
);

  localparam logic [15:0] WRITTEN_MASK_ADDR = WRITTEN_MASK_BASE + 16'(4 * OUTPUT_INDEX);
  localparam logic [15:0] LIVE_MASK_ADDR = LIVE_MASK_BASE + 16'(4 * OUTPUT_INDEX);
  localparam logic [15:0] FLITS_OUT_ADDR = PORT_COUNTER_BASE + 16'(32 * OUTPUT_INDEX) + 16'd4;
  localparam logic [2:0] COUNT_FULL = 3'(MARKER_TARGET);
  localparam logic [2:0] COUNT_LAST = 3'(MARKER_TARGET - 1);

  // Credit return registers
  logic       return_pin_valid;
  logic [1:0] return_pin_vc;
  logic       return_valid;
  logic [1:0] return_vc;

  // Credit counters and ownership
  logic [VC_COUNT-1:0][CREDIT_WIDTH-1:0] credit_count;
  logic [VC_COUNT-1:0][CREDIT_WIDTH-1:0] credit_returned;
  logic [VC_COUNT-1:0]                   credit_left_taken;
  logic [VC_COUNT-1:0]                   credit_left_kept;

  // Marker counts and masks
  logic [PORT_COUNT-1:0][2:0] marker_count;
  logic [PORT_COUNT-1:0]      marker_increment;
  logic [PORT_COUNT-1:0]      count_full;
  logic                       count_zero;
  logic                       done_advance;
  logic                       done_load;
  logic                       done_keep;

  // Flits out
  logic [31:0] flits_out;

  // Configuration stage
  logic        config_valid;
  logic        config_write;
  logic [15:0] config_addr;
  logic [PORT_COUNT-1:0] config_wdata;
  logic [31:0] read_value;

  // Register the link output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_vc <= '0;
      link_flit <= '0;
    end else begin
      link_valid <= cross_valid;
      link_vc <= cross_vc;
      link_flit <= cross_flit;
    end
  end

  // Count flits out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flits_out <= '0;
    end else if (link_valid) begin
      flits_out <= flits_out + 32'd1;
    end
  end

  // Register credit returns at the pins and again in the island
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_pin_valid <= 1'b0;
      return_pin_vc <= '0;
      return_valid <= 1'b0;
      return_vc <= '0;
    end else begin
      return_pin_valid <= link_credit;
      return_pin_vc <= link_credit_vc;
      return_valid <= return_pin_valid;
      return_vc <= return_pin_vc;
    end
  end

  // Add returns ahead of the late credit use
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      credit_returned[vc] = credit_count[vc] + CREDIT_WIDTH'(return_valid && (return_vc == 2'(vc)));
      credit_left_taken[vc] = credit_returned[vc] > CREDIT_WIDTH'(1);
      credit_left_kept[vc] = credit_returned[vc] != '0;
    end
  end

  // Find the next credit and ownership state
  // The winner's one-hot VC only steers the last multiplexer, and the input heads read the result too.
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      if (take_vc[vc]) begin
        credit_next[vc] = credit_left_taken[vc];
        free_next[vc] = take_tail;
      end else begin
        credit_next[vc] = credit_left_kept[vc];
        free_next[vc] = output_free[vc];
      end
    end
  end

  // Count credits and hold output VCs from header to tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= '0;
      credit_available <= '0;
      output_free <= '1;
    end else begin
      credit_available <= credit_next;
      output_free <= free_next;
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        credit_count[vc] <= credit_returned[vc] - CREDIT_WIDTH'(take_vc[vc]);
      end
    end
  end

  // Decode counted markers
  always_comb begin
    for (int source = 0; source < PORT_COUNT; source++) begin
      marker_increment[source] = grant_valid && grant_marker && grant_select[source];
    end
  end

  // Count markers per source
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_count <= '0;
    end else begin
      for (int source = 0; source < PORT_COUNT; source++) begin
        if (advance) begin
          marker_count[source] <= '0;
        end else begin
          marker_count[source] <= marker_count[source] + 3'(marker_increment[source]);
        end
      end
    end
  end

  // Find full and empty counts after this edge without an advance
  always_comb begin
    for (int source = 0; source < PORT_COUNT; source++) begin
      count_full[source] = (marker_count[source] == COUNT_FULL)
                           || ((marker_count[source] == COUNT_LAST) && marker_increment[source]);
    end
    count_zero = (marker_count == '0) && (marker_increment == '0);
  end

  // Register the idle flag from the next counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_idle <= 1'b1;
    end else begin
      count_idle <= advance || count_zero;
    end
  end

  // Load live masks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_mask <= '0;
    end else if (mask_load) begin
      live_mask <= written_mask;
    end
  end

  // Find done for each outcome of the broadcast
  // An advance clears every count and a mask load replaces the live mask, so each case is ready before they arrive.
  assign done_advance = written_mask == '0;
  assign done_load = (~written_mask | count_full) == '1;
  assign done_keep = (~live_mask | count_full) == '1;

  // Register done from the next counts and masks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (advance) begin
      done <= done_advance;
    end else if (mask_load) begin
      done <= done_load;
    end else begin
      done <= done_keep;
    end
  end

  // Register the configuration broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      config_write <= 1'b0;
      config_addr <= '0;
      config_wdata <= '0;
    end else begin
      config_valid <= cfg_valid;
      if (cfg_valid) begin
        config_write <= cfg_write;
        config_addr <= cfg_addr;
        config_wdata <= cfg_wdata[PORT_COUNT-1:0];
      end
    end
  end

  // Write the source mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_mask <= '0;
    end else if (config_valid && config_write && (config_addr == WRITTEN_MASK_ADDR)) begin
      written_mask <= config_wdata;
    end
  end

  // Answer register reads
  always_comb begin
    read_value = '0;
    if (config_valid && !config_write) begin
      if (config_addr == WRITTEN_MASK_ADDR) begin
        read_value = {16'd0, written_mask};
      end else if (config_addr == LIVE_MASK_ADDR) begin
        read_value = {16'd0, live_mask};
      end else if (config_addr == FLITS_OUT_ADDR) begin
        read_value = flits_out;
      end
    end
  end

  // This register has no reset. It feeds the answer to the AXI slave, which must not take a value that the
  // core reset clears at once, and it holds a known value from the first edge in reset.
  always_ff @(posedge clk) begin
    cfg_rdata <= read_value;
  end

  // Check counters against overflow
  for (genvar vc = 0; vc < VC_COUNT; vc++) begin : g_credit_check
    credit_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(return_valid && (return_vc == 2'(vc)) && (credit_count[vc] == '1)));
    credit_no_underflow : assert property (@(posedge clk) disable iff (!rst_n) !(take_vc[vc] && (credit_count[vc] == '0)));
  end

  for (genvar source = 0; source < PORT_COUNT; source++) begin : g_marker_check
    marker_count_bounded : assert property (@(posedge clk) disable iff (!rst_n) !(marker_increment[source] && (marker_count[source] == COUNT_FULL)));
    marker_not_at_advance : assert property (@(posedge clk) disable iff (!rst_n) !(marker_increment[source] && advance));
  end

endmodule
