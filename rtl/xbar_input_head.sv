// Crossbar input head buffer

module xbar_input_head
  import xbar_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  // Arrivals from the input slice
  input  logic                                   arrival_present,
  input  logic                                   arrival_valid,
  input  logic [1:0]                             arrival_vc,
  input  logic [FLIT_WIDTH-1:0]                  arrival_flit,
  input  logic                                   arrival_tail,
  input  logic [3:0]                             arrival_port,

  // Slot returns to the input slice
  output logic                                   slot_return_valid,
  output logic [1:0]                             slot_return_vc,

  // Output VC state
  input  logic [VC_COUNT-1:0][PORT_COUNT-1:0]    credit_available,
  input  logic [VC_COUNT-1:0][PORT_COUNT-1:0]    output_free,
  input  logic [VC_COUNT-1:0][PORT_COUNT-1:0]    credit_next,
  input  logic [VC_COUNT-1:0][PORT_COUNT-1:0]    free_next,

  // Marker targets and design cycle
  input  logic [PORT_COUNT-1:0]                  live_column,
  input  logic [PORT_COUNT-1:0]                  written_column,
  input  logic                                   mask_load,
  input  logic                                   advance,
  output logic                                   quiet,

  // Allocation
  output logic [PORT_COUNT-1:0]                  request,
  output logic [VC_COUNT-1:0]                    request_vc,
  output logic                                   request_tail,
  output logic                                   request_marker,
  input  logic [PORT_COUNT-1:0]                  grant,

  // Switch register
  output logic [FLIT_WIDTH-1:0]                  switch_flit,
  output logic [1:0]                             switch_vc
);

  localparam int ENTRY_WIDTH = FLIT_WIDTH + 5;
  localparam logic [2:0] HEAD_SLOTS = 3'(HEAD_DEPTH);

  // Head buffer storage
  logic [VC_COUNT-1:0][HEAD_DEPTH-1:0]                  entry_write;
  logic [VC_COUNT-1:0][HEAD_DEPTH-1:0]                  entry_clock;
  logic [VC_COUNT-1:0][HEAD_DEPTH-1:0][ENTRY_WIDTH-1:0] entries;

  // Queue state per VC
  logic [VC_COUNT-1:0][1:0]            write_pointer;
  logic [VC_COUNT-1:0][1:0]            read_pointer;
  logic [VC_COUNT-1:0][2:0]            occupancy;
  logic [VC_COUNT-1:0][2:0]            occupancy_next;
  logic [VC_COUNT-1:0]                 packet_open;
  logic [VC_COUNT-1:0]                 held;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0] taken;

  // Head entry view per VC
  logic [VC_COUNT-1:0][ENTRY_WIDTH-1:0] head_entry;
  logic [VC_COUNT-1:0][FLIT_WIDTH-1:0]  head_flit;
  logic [VC_COUNT-1:0][ENTRY_WIDTH-1:0] next_entry;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0]  next_port_select;
  logic [PORT_COUNT-1:0]                arrival_port_select;
  logic                                 arrival_marker_kind;

  // Head summary registers per VC
  logic [VC_COUNT-1:0]                  head_valid;
  logic [VC_COUNT-1:0]                  head_tail;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0]  head_port_select;
  logic [VC_COUNT-1:0]                  head_marker_kind;

  // Next state per VC
  logic [VC_COUNT-1:0]                  head_valid_next;
  logic [VC_COUNT-1:0]                  head_tail_next;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0]  head_port_select_next;
  logic [VC_COUNT-1:0]                  head_marker_kind_next;
  logic [VC_COUNT-1:0]                  packet_open_next;
  logic [VC_COUNT-1:0]                  held_next;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0]  taken_next;
  logic [PORT_COUNT-1:0]                live_next;
  logic [VC_COUNT-1:0]                  head_marker_next;
  logic [VC_COUNT-1:0]                  data_head_next;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0]  targets_next;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0]  vc_request_next;
  logic [VC_COUNT-1:0]                  targetless_next;

  // Readiness per VC
  logic [VC_COUNT-1:0]                  head_marker;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0]  targets;
  logic [VC_COUNT-1:0]                  targetless;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0]  vc_request;
  logic [VC_COUNT-1:0]                  ready;

  // Round robin over VCs
  logic [VC_COUNT-1:0]                  vc_priority;
  logic [VC_COUNT-1:0][VC_COUNT-1:0]    ahead;
  logic [VC_COUNT-1:0]                  pick;
  logic [1:0]                           pick_vc;
  logic                                 pick_valid;
  logic [FLIT_WIDTH-1:0]                pick_flit;

  // Grant outcome per VC
  logic                                 granted;
  logic [VC_COUNT-1:0]                  marker_complete;
  logic [VC_COUNT-1:0]                  release_marker;
  logic [VC_COUNT-1:0]                  pop_select;
  logic                                 pop;
  logic                                 pointer_move;
  logic [VC_COUNT-1:0]                  arrival_select;

  // Decode arrivals
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      arrival_select[vc] = arrival_valid && (arrival_vc == 2'(vc));
    end
  end

  // Write each entry through its own clock gate
  for (genvar vc = 0; vc < VC_COUNT; vc++) begin : g_vc
    for (genvar slot = 0; slot < HEAD_DEPTH; slot++) begin : g_slot
      assign entry_write[vc][slot] = arrival_present && (arrival_vc == 2'(vc)) && (write_pointer[vc] == 2'(slot));

      xbar_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[vc][slot]),
        .test_enable (test_mode),
        .gated_clk   (entry_clock[vc][slot])
      );

      logic [ENTRY_WIDTH-1:0] entry_value;

      always_ff @(posedge entry_clock[vc][slot] or negedge rst_n) begin
        if (!rst_n) begin
          entry_value <= '0;
        end else begin
          entry_value <= {arrival_flit, arrival_tail, arrival_port};
        end
      end

      assign entries[vc][slot] = entry_value;
    end
  end

  // Read the head entry and the one behind it
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      head_entry[vc] = entries[vc][read_pointer[vc]];
      head_flit[vc] = head_entry[vc][ENTRY_WIDTH-1:5];
      next_entry[vc] = entries[vc][2'(read_pointer[vc] + 2'd1)];
      next_port_select[vc] = PORT_COUNT'(1) << next_entry[vc][3:0];
    end
  end

  assign arrival_port_select = PORT_COUNT'(1) << arrival_port;
  assign arrival_marker_kind = arrival_flit[31:30] == KIND_MARKER;

  // Find the next head summary
  // The arrival and the pop both come late in the cycle, so they only steer the last multiplexer.
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      if (pop_select[vc] && (occupancy[vc] > 3'd1)) begin
        head_valid_next[vc] = 1'b1;
        head_tail_next[vc] = next_entry[vc][4];
        head_port_select_next[vc] = next_port_select[vc];
        head_marker_kind_next[vc] = next_entry[vc][ENTRY_WIDTH-1:ENTRY_WIDTH-2] == KIND_MARKER;
      end else if (pop_select[vc] || (occupancy[vc] == 3'd0)) begin
        head_valid_next[vc] = arrival_select[vc];
        head_tail_next[vc] = arrival_tail;
        head_port_select_next[vc] = arrival_port_select;
        head_marker_kind_next[vc] = arrival_marker_kind;
      end else begin
        head_valid_next[vc] = head_valid[vc];
        head_tail_next[vc] = head_tail[vc];
        head_port_select_next[vc] = head_port_select[vc];
        head_marker_kind_next[vc] = head_marker_kind[vc];
      end
    end
  end

  // Keep the head summary in registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
      head_tail <= '0;
      head_port_select <= '0;
      head_marker_kind <= '0;
    end else begin
      head_valid <= head_valid_next;
      head_tail <= head_tail_next;
      head_port_select <= head_port_select_next;
      head_marker_kind <= head_marker_kind_next;
    end
  end

  // Find the requests of the next cycle
  // A data head asks only for its own output, so its request bit already carries the credit and ownership checks.
  assign live_next = mask_load ? written_column : live_column;

  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      head_marker_next[vc] = head_valid_next[vc] && !packet_open_next[vc] && head_marker_kind_next[vc] && !held_next[vc];
      data_head_next[vc] = head_valid_next[vc] && !(!packet_open_next[vc] && head_marker_kind_next[vc]) && !held_next[vc];
      targets_next[vc] = live_next & ~taken_next[vc];
      targetless_next[vc] = targets_next[vc] == '0;
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (head_marker_next[vc]) begin
          vc_request_next[vc][port] = targets_next[vc][port] && credit_next[vc][port] && free_next[vc][port];
        end else if (packet_open_next[vc]) begin
          vc_request_next[vc][port] = data_head_next[vc] && head_port_select_next[vc][port] && credit_next[vc][port];
        end else begin
          vc_request_next[vc][port] = data_head_next[vc] && head_port_select_next[vc][port] && credit_next[vc][port] && free_next[vc][port];
        end
      end
    end
  end

  // Register the requests, so that allocation starts from flops
  // Every VC starts with no target taken and an empty live mask, so it starts targetless.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vc_request <= '0;
      head_marker <= '0;
      targetless <= '1;
    end else begin
      vc_request <= vc_request_next;
      head_marker <= head_marker_next;
      targetless <= targetless_next;
    end
  end

  // Find ready VCs
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      targets[vc] = live_column & ~taken[vc];
      ready[vc] = (vc_request[vc] != '0) || (head_marker[vc] && targetless[vc]);
    end
  end

  // Order the VCs for round robin, above the last winner first
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      for (int other = 0; other < VC_COUNT; other++) begin
        if (other == vc) begin
          ahead[vc][other] = 1'b0;
        end else if (vc_priority[vc]) begin
          ahead[vc][other] = vc_priority[other] && (other < vc);
        end else begin
          ahead[vc][other] = vc_priority[other] || (other < vc);
        end
      end
    end
  end

  // Pick the ready VC that no other ready VC is ahead of
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      pick[vc] = ready[vc] && ((ready & ahead[vc]) == '0);
    end
    pick_valid = |ready;
    pick_vc = '0;
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      if (pick[vc]) begin
        pick_vc = pick_vc | 2'(vc);
      end
    end
  end

  // Request the outputs of the picked VC
  always_comb begin
    request = '0;
    request_tail = 1'b0;
    request_marker = 1'b0;
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      if (pick[vc]) begin
        request = request | vc_request[vc];
        request_tail = request_tail | head_tail[vc];
        request_marker = request_marker | head_marker[vc];
      end
    end
  end

  assign request_vc = pick;

  // Resolve the grant per VC, so that only the grant itself arrives late
  assign granted = |grant;

  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      marker_complete[vc] = !targetless[vc] && ((targets[vc] & ~grant) == '0);
      release_marker[vc] = pick[vc] && head_marker[vc] && targetless[vc];
      if (head_marker[vc]) begin
        pop_select[vc] = pick[vc] && (marker_complete[vc] || targetless[vc]);
      end else begin
        pop_select[vc] = pick[vc] && granted;
      end
    end
  end

  assign pop = |pop_select;
  assign pointer_move = granted || (|release_marker);

  // Count entries, with the late pop and arrival steering only the last multiplexer
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      if (pop_select[vc] && !arrival_select[vc]) begin
        occupancy_next[vc] = occupancy[vc] - 3'd1;
      end else if (arrival_select[vc] && !pop_select[vc]) begin
        occupancy_next[vc] = occupancy[vc] + 3'd1;
      end else begin
        occupancy_next[vc] = occupancy[vc];
      end
    end
  end

  // Update the queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        write_pointer[vc] <= write_pointer[vc] + 2'(arrival_select[vc]);
        if (pop_select[vc]) begin
          read_pointer[vc] <= read_pointer[vc] + 2'd1;
        end
        occupancy[vc] <= occupancy_next[vc];
      end
    end
  end

  // Find the next packet, marker and hold state
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      packet_open_next[vc] = packet_open[vc];
      if (pick[vc] && granted && !head_marker[vc]) begin
        packet_open_next[vc] = !head_tail[vc];
      end
      taken_next[vc] = taken[vc];
      if (pick[vc] && head_marker[vc] && marker_complete[vc]) begin
        taken_next[vc] = '0;
      end else if (pick[vc] && head_marker[vc]) begin
        taken_next[vc] = taken[vc] | grant;
      end
      // Let an advance win over a marker released at the same edge, since that marker closed the ending cycle
      held_next[vc] = held[vc];
      if (advance) begin
        held_next[vc] = 1'b0;
      end else if (pop_select[vc] && head_marker[vc]) begin
        held_next[vc] = 1'b1;
      end
    end
  end

  // Track packets, markers and held VCs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= '0;
      taken <= '0;
      held <= '0;
      vc_priority <= '0;
    end else begin
      packet_open <= packet_open_next;
      taken <= taken_next;
      held <= held_next;
      if (pointer_move) begin
        vc_priority <= ~((pick - VC_COUNT'(1)) | pick);
      end
    end
  end

  // Return the slot of a popped entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_return_valid <= 1'b0;
      slot_return_vc <= '0;
    end else begin
      slot_return_valid <= pop;
      slot_return_vc <= pick_vc;
    end
  end

  // Select the picked flit with the one-hot pick
  always_comb begin
    pick_flit = '0;
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      if (pick[vc]) begin
        pick_flit = pick_flit | head_flit[vc];
      end
    end
  end

  // Load the switch register with the picked flit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_flit <= '0;
      switch_vc <= '0;
    end else if (pick_valid) begin
      switch_flit <= pick_flit;
      switch_vc <= pick_vc;
    end
  end

  // Report whether masks may load at once
  assign quiet = (held == '0) && (head_marker == '0);

  // Check head buffer bounds
  for (genvar vc = 0; vc < VC_COUNT; vc++) begin : g_check
    no_overfill : assert property (@(posedge clk) disable iff (!rst_n) !(arrival_present && (arrival_vc == 2'(vc)) && (occupancy[vc] == HEAD_SLOTS)));
    no_underflow : assert property (@(posedge clk) disable iff (!rst_n) !(pop_select[vc] && (occupancy[vc] == 3'd0)));
    head_summary : assert property (@(posedge clk) disable iff (!rst_n) head_valid[vc] == (occupancy[vc] != 3'd0));
    marker_current : assert property (@(posedge clk) disable iff (!rst_n) head_marker[vc] == (head_valid[vc] && !packet_open[vc] && head_marker_kind[vc] && !held[vc]));
    targetless_current : assert property (@(posedge clk) disable iff (!rst_n) targetless[vc] == (targets[vc] == '0));
    request_current : assert property (@(posedge clk) disable iff (!rst_n) vc_request[vc] == (head_marker[vc] ? (targets[vc] & credit_available[vc] & output_free[vc]) : ((head_valid[vc] && !held[vc] && (packet_open[vc] || !head_marker_kind[vc])) ? (head_port_select[vc] & credit_available[vc] & (output_free[vc] | {PORT_COUNT{packet_open[vc]}})) : '0)));
    head_port_onehot : assert property (@(posedge clk) disable iff (!rst_n) !head_valid[vc] || $onehot(head_port_select[vc]));
  end

  // Check the VC round robin
  vc_round_robin : assert property (@(posedge clk) disable iff (!rst_n) pick == (((ready & vc_priority) != '0) ? ((ready & vc_priority) & ~((ready & vc_priority) - VC_COUNT'(1))) : (ready & ~(ready - VC_COUNT'(1)))));

endmodule
