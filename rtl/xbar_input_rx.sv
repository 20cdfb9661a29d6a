// Crossbar input slice

module xbar_input_rx
  import xbar_pkg::*;
#(
  parameter int PORT_INDEX = 0,
  parameter int ROUTE_DEPTH = 160
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Link input pins
  input  logic                  link_valid,
  input  logic [1:0]            link_vc,
  input  logic [FLIT_WIDTH-1:0] link_flit,
  output logic                  link_credit,
  output logic [1:0]            link_credit_vc,

  // Slot returns from the head buffer
  input  logic                  slot_return_valid,
  input  logic [1:0]            slot_return_vc,

  // Arrivals into the head buffer
  output logic                  arrival_present,
  output logic                  arrival_valid,
  output logic [1:0]            arrival_vc,
  output logic [FLIT_WIDTH-1:0] arrival_flit,
  output logic                  arrival_tail,
  output logic [3:0]            arrival_port,

  // Configuration broadcast
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [15:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata
);

  localparam logic [15:0] COUNTER_BASE = PORT_COUNTER_BASE + 16'(32 * PORT_INDEX);
  localparam logic [5:0] TABLE_BLOCK = ROUTE_TABLE_BLOCK + 6'(PORT_INDEX);
  localparam logic [2:0] HEAD_SLOTS = 3'(HEAD_DEPTH);
  localparam logic [6:0] REGION_CREDITS = 7'(REGION_DEPTH);
  localparam logic [4:0] HANDOUT_START = 5'(HANDOUT_DELAY - 1);

  // Receive registers
  logic                  receive_valid;
  logic [1:0]            receive_vc;
  logic [FLIT_WIDTH-1:0] receive_flit;

  // Region pointers and head slot counts
  logic [VC_COUNT-1:0][6:0] write_pointer;
  logic [VC_COUNT-1:0][6:0] read_pointer;
  logic [VC_COUNT-1:0][2:0] free_slots;
  logic [VC_COUNT-1:0]      stored;
  logic [VC_COUNT-1:0]      returned;
  logic [VC_COUNT-1:0]      slot_available;

  // Write and bypass decision
  logic                  bypass;
  logic                  region_write;

  // Read scheduling
  logic [VC_COUNT-1:0] read_candidates;
  logic [VC_COUNT-1:0] read_select;
  logic [1:0]          read_vc;
  logic                read_issue;
  logic [1:0]          read_last_vc;
  logic                read_pending_valid;
  logic [1:0]          read_pending_vc;
  logic [FLIT_WIDTH-1:0] read_data;

  // Stage one registers
  logic                  bypass_valid;
  logic [1:0]            bypass_vc;
  logic [FLIT_WIDTH-1:0] bypass_flit;
  logic                  read_register_valid;
  logic [1:0]            read_register_vc;
  logic [FLIT_WIDTH-1:0] read_register;

  // Selected flit and its packet state
  logic                  select_valid;
  logic [1:0]            select_vc;
  logic [FLIT_WIDTH-1:0] select_flit;
  logic [VC_COUNT-1:0][2:0] remaining;
  logic [VC_COUNT-1:0][3:0] packet_port;
  logic [VC_COUNT-1:0]      packet_drop;
  logic                  select_header;
  logic [1:0]            header_kind;
  logic [2:0]            header_length;
  logic [7:0]            header_destination;
  logic [4:0]            route_entry;
  logic                  header_drop;
  logic                  select_drop;
  logic                  select_tail;
  logic [3:0]            select_port;

  // Drop returns
  logic                  header_dropped;
  logic                  drop_return_valid;
  logic [1:0]            drop_return_vc;

  // Credit handout
  logic [4:0]               handout_timer;
  logic                     handout_enabled;
  logic                     credit_return_valid;
  logic [1:0]               credit_return_vc;
  logic [VC_COUNT-1:0][6:0] pending_credits;
  logic [VC_COUNT-1:0]      credit_waiting;
  logic                     credit_send;
  logic [1:0]               credit_send_vc;

  // Counters
  logic [31:0] flits_in;
  logic [31:0] dropped_packets;

  // Configuration stage
  logic        config_valid;
  logic        config_write;
  logic [15:0] config_addr;
  logic [4:0]  config_wdata;
  logic        table_hit;
  logic        table_write;
  logic        table_read;
  logic [4:0]  table_read_entry;
  logic [31:0] read_value;

  // Route table
  logic [ROUTE_DEPTH-1:0]      entry_write;
  logic [ROUTE_DEPTH-1:0]      entry_clock;
  logic [ROUTE_DEPTH-1:0][4:0] route_table;
  logic [255:0][4:0]           route_view;

  // Register the link input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_valid <= 1'b0;
      receive_vc <= '0;
      receive_flit <= '0;
    end else begin
      receive_valid <= link_valid;
      receive_vc <= link_vc;
      receive_flit <= link_flit;
    end
  end

  // Find stored flits and usable head slots
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      stored[vc] = write_pointer[vc] != read_pointer[vc];
      returned[vc] = slot_return_valid && (slot_return_vc == 2'(vc));
      slot_available[vc] = (free_slots[vc] != 3'd0) || returned[vc];
    end
  end

  // Bypass only when the VC has nothing in the region and no read lands at this edge
  assign bypass = receive_valid && !stored[receive_vc] && slot_available[receive_vc] && !read_pending_valid;
  assign region_write = receive_valid && !bypass;

  // Pick a VC to read by round robin
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      read_candidates[vc] = stored[vc] && slot_available[vc];
    end
    read_select = '0;
    read_vc = '0;
    for (int step = VC_COUNT; step >= 1; step--) begin
      if (read_candidates[2'(read_last_vc + 2'(step))]) begin
        read_vc = 2'(read_last_vc + 2'(step));
      end
    end
    read_issue = |read_candidates;
    read_select[read_vc] = read_issue;
  end

  // Advance region pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_last_vc <= '0;
    end else begin
      if (region_write) begin
        write_pointer[receive_vc] <= write_pointer[receive_vc] + 7'd1;
      end
      if (read_issue) begin
        read_pointer[read_vc] <= read_pointer[read_vc] + 7'd1;
        read_last_vc <= read_vc;
      end
    end
  end

  // Count free head slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slots <= {VC_COUNT{HEAD_SLOTS}};
    end else begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        free_slots[vc] <= free_slots[vc]
                          + 3'(returned[vc])
                          + 3'(drop_return_valid && (drop_return_vc == 2'(vc)))
                          - 3'(read_select[vc])
                          - 3'(bypass && (receive_vc == 2'(vc)));
      end
    end
  end

  // Flit memory
  xbar_sram_2p u_sram (
    .clk          (clk),
    .write_enable (region_write),
    .write_addr   ({receive_vc, write_pointer[receive_vc][5:0]}),
    .write_data   (receive_flit),
    .read_enable  (read_issue),
    .read_addr    ({read_vc, read_pointer[read_vc][5:0]}),
    .read_data    (read_data)
  );

  // Track reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_valid <= 1'b0;
      read_pending_vc <= '0;
      read_register_valid <= 1'b0;
      read_register_vc <= '0;
    end else begin
      read_pending_valid <= read_issue;
      read_pending_vc <= read_vc;
      read_register_valid <= read_pending_valid;
      read_register_vc <= read_pending_vc;
    end
  end

  // Capture read data with no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_register <= '0;
    end else begin
      read_register <= read_data;
    end
  end

  // Load the bypass register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
      bypass_vc <= '0;
      bypass_flit <= '0;
    end else begin
      bypass_valid <= bypass;
      bypass_vc <= receive_vc;
      bypass_flit <= receive_flit;
    end
  end

  // Select between read and bypass registers
  assign select_valid = read_register_valid || bypass_valid;
  assign select_vc = read_register_valid ? read_register_vc : bypass_vc;
  assign select_flit = read_register_valid ? read_register : bypass_flit;

  // Decode the header fields
  assign select_header = remaining[select_vc] == 3'd0;
  assign header_kind = select_flit[31:30];
  assign header_length = select_flit[29:27];
  assign header_destination = select_flit[23:16];

  // Widen the table so that every destination reads an entry
  always_comb begin
    for (int entry = 0; entry < 256; entry++) begin
      if (entry < ROUTE_DEPTH) begin
        route_view[entry] = route_table[entry];
      end else begin
        route_view[entry] = '0;
      end
    end
  end

  // Look up the route
  assign route_entry = route_view[header_destination];

  // Drop reserved kinds and data packets without a valid route
  always_comb begin
    header_drop = 1'b0;
    if (header_kind[1]) begin
      header_drop = 1'b1;
    end else if (header_kind == KIND_DATA) begin
      header_drop = !route_entry[4];
    end
  end

  // Find tail, port and drop of the selected flit
  always_comb begin
    if (select_header) begin
      select_drop = header_drop;
      select_tail = (header_kind == KIND_MARKER) || (header_length == 3'd0);
      select_port = route_entry[3:0];
    end else begin
      select_drop = packet_drop[select_vc];
      select_tail = remaining[select_vc] == 3'd1;
      select_port = packet_port[select_vc];
    end
  end

  // Keep the packet state per VC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      packet_port <= '0;
      packet_drop <= '0;
    end else if (select_valid) begin
      if (select_header) begin
        packet_port[select_vc] <= route_entry[3:0];
        packet_drop[select_vc] <= header_drop;
        if (header_kind == KIND_MARKER) begin
          remaining[select_vc] <= 3'd0;
        end else begin
          remaining[select_vc] <= header_length;
        end
      end else begin
        remaining[select_vc] <= remaining[select_vc] - 3'd1;
      end
    end
  end

  // Send the flit to the head buffer
  assign arrival_present = select_valid;
  assign arrival_valid = select_valid && !select_drop;
  assign arrival_vc = select_vc;
  assign arrival_flit = select_flit;
  assign arrival_tail = select_tail;
  assign arrival_port = select_port;

  // Return the slot of a dropped flit and note a dropped packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_dropped <= 1'b0;
      drop_return_valid <= 1'b0;
      drop_return_vc <= '0;
    end else begin
      header_dropped <= select_valid && select_header && header_drop;
      drop_return_valid <= select_valid && select_drop;
      drop_return_vc <= select_vc;
    end
  end

  // Register slot returns for the credit path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return_valid <= 1'b0;
      credit_return_vc <= '0;
    end else begin
      credit_return_valid <= slot_return_valid;
      credit_return_vc <= slot_return_vc;
    end
  end

  // Delay the handout after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handout_timer <= '0;
    end else if (!handout_enabled) begin
      handout_timer <= handout_timer + 5'd1;
    end
  end

  assign handout_enabled = handout_timer == HANDOUT_START;

  // Pick the lowest VC with a pending credit
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      credit_waiting[vc] = pending_credits[vc] != 7'd0;
    end
    credit_send_vc = '0;
    for (int vc = VC_COUNT - 1; vc >= 0; vc--) begin
      if (credit_waiting[vc]) begin
        credit_send_vc = 2'(vc);
      end
    end
    credit_send = handout_enabled && (|credit_waiting);
  end

  // Count pending credits, starting with the region depth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_credits <= {VC_COUNT{REGION_CREDITS}};
    end else begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        pending_credits[vc] <= pending_credits[vc]
                               + 7'(credit_return_valid && (credit_return_vc == 2'(vc)))
                               + 7'(drop_return_valid && (drop_return_vc == 2'(vc)))
                               - 7'(credit_send && (credit_send_vc == 2'(vc)));
      end
    end
  end

  // Drive the credit pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_credit <= 1'b0;
      link_credit_vc <= '0;
    end else begin
      link_credit <= credit_send;
      link_credit_vc <= credit_send_vc;
    end
  end

  // Count flits in and dropped packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flits_in <= '0;
      dropped_packets <= '0;
    end else begin
      if (receive_valid) begin
        flits_in <= flits_in + 32'd1;
      end
      if (header_dropped) begin
        dropped_packets <= dropped_packets + 32'd1;
      end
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
        config_wdata <= cfg_wdata[4:0];
      end
    end
  end

  // Decode route table accesses
  assign table_hit = config_valid && (config_addr[1:0] == 2'd0);
  assign table_write = table_hit && config_write && ((config_addr[15:10] == TABLE_BLOCK) || (config_addr[15:10] == ROUTE_BROADCAST_BLOCK));
  assign table_read = table_hit && !config_write && (config_addr[15:10] == TABLE_BLOCK);
  assign table_read_entry = route_view[config_addr[9:2]];

  // Write each table entry through its own clock gate
  for (genvar entry = 0; entry < ROUTE_DEPTH; entry++) begin : g_route_entry
    assign entry_write[entry] = table_write && (config_addr[9:2] == 8'(entry));

    xbar_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clock[entry])
    );

    logic [4:0] entry_value;

    always_ff @(posedge entry_clock[entry] or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= config_wdata;
      end
    end

    assign route_table[entry] = entry_value;
  end

  // Answer register reads
  always_comb begin
    read_value = '0;
    if (config_valid && !config_write) begin
      if (table_read) begin
        read_value = {27'd0, table_read_entry};
      end else if (config_addr == COUNTER_BASE) begin
        read_value = flits_in;
      end else if (config_addr == COUNTER_BASE + 16'd8) begin
        read_value = dropped_packets;
      end
    end
  end

  // This register has no reset. It feeds the answer to the AXI slave, which must not take a value that the
  // core reset clears at once, and it holds a known value from the first edge in reset.
  always_ff @(posedge clk) begin
    cfg_rdata <= read_value;
  end

  // Check stage one and the head slot counts
  stage_one_exclusive : assert property (@(posedge clk) disable iff (!rst_n) !(bypass_valid && read_register_valid));

  for (genvar vc = 0; vc < VC_COUNT; vc++) begin : g_check
    head_slots_bounded : assert property (@(posedge clk) disable iff (!rst_n) free_slots[vc] <= HEAD_SLOTS);
    credits_bounded : assert property (@(posedge clk) disable iff (!rst_n) pending_credits[vc] <= REGION_CREDITS);
  end

endmodule
