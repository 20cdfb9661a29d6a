// Carvel-XBAR reference model

package xbar_ref_model_pkg;

  // Sizes
  localparam int PORT_COUNT = 16;
  localparam int VC_COUNT = 4;
  localparam int VC_DEPTH = 64;
  localparam int MARKERS_PER_CYCLE = 4;
  localparam int ROUTE_WINDOW = 256;

  // Header kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;

  // AXI responses
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CYCLE = 16'h0008;
  localparam logic [15:0] ADDRESS_MASK = 16'h0100;
  localparam logic [15:0] ADDRESS_LIVE_MASK = 16'h0180;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h0400;
  localparam logic [15:0] ADDRESS_ROUTE = 16'h1000;
  localparam logic [15:0] ADDRESS_BROADCAST = 16'h5000;

  typedef enum int {
    REGISTER_NONE,
    REGISTER_ID,
    REGISTER_CYCLE,
    REGISTER_MASK,
    REGISTER_LIVE_MASK,
    REGISTER_FLITS_IN,
    REGISTER_FLITS_OUT,
    REGISTER_DROPPED,
    REGISTER_ROUTE,
    REGISTER_BROADCAST
  } register_kind_e;

  typedef struct {
    register_kind_e kind;
    int index;
    int entry;
    bit readable;
    bit writable;
  } register_decode_t;

  // Address helpers
  function automatic logic [15:0] mask_address(int output_port);
    return ADDRESS_MASK + 16'(4 * output_port);
  endfunction

  function automatic logic [15:0] live_mask_address(int output_port);
    return ADDRESS_LIVE_MASK + 16'(4 * output_port);
  endfunction

  function automatic logic [15:0] counter_address(int port, int counter);
    return ADDRESS_COUNTERS + 16'(32 * port) + 16'(4 * counter);
  endfunction

  function automatic logic [15:0] route_address(int port, int entry);
    return ADDRESS_ROUTE + 16'(1024 * port) + 16'(4 * entry);
  endfunction

  function automatic logic [15:0] broadcast_address(int entry);
    return ADDRESS_BROADCAST + 16'(4 * entry);
  endfunction

  // Header fields
  function automatic logic [31:0] make_header(logic [1:0] kind, int length, logic [2:0] reserved,
                                              int destination, logic [15:0] user);
    logic [31:0] header;
    header[31:30] = kind;
    header[29:27] = 3'(length);
    header[26:24] = reserved;
    header[23:16] = 8'(destination);
    header[15:0] = user;
    return header;
  endfunction

  // One packet as the model follows it
  class xbar_packet;
    int source;
    int vc;
    logic [31:0] flits[$];
    int flit_total;
    logic [1:0] kind;
    int destination;
    longint header_cycle;
    int target_port;
    int other_port;
    int targets_left;
    bit dropped;
    bit deferred;
    int early_takers[$];

    function new(int source, int vc, logic [31:0] header, longint cycle);
      this.source = source;
      this.vc = vc;
      flits.push_back(header);
      kind = header[31:30];
      destination = int'(header[23:16]);
      header_cycle = cycle;
      target_port = -1;
      other_port = -1;
      targets_left = 0;
      dropped = 0;
      deferred = 0;

      // Count the marker as one flit, whatever its length field says
      if (kind == KIND_MARKER)
        flit_total = 1;
      else
        flit_total = int'(header[29:27]) + 1;
    endfunction
  endclass

  // Switch model: configuration, queues, counters and the design cycle
  class xbar_ref_model;
    int route_depth;
    logic [4:0] route_table [PORT_COUNT][ROUTE_WINDOW];
    logic [4:0] route_other [PORT_COUNT][ROUTE_WINDOW];
    bit route_other_set [PORT_COUNT][ROUTE_WINDOW];
    xbar_packet either_packets [$];
    logic [15:0] written_mask [PORT_COUNT];
    logic [15:0] live_mask [PORT_COUNT];
    logic [31:0] flits_in [PORT_COUNT];
    logic [31:0] flits_out [PORT_COUNT];
    logic [31:0] dropped_packets [PORT_COUNT];
    logic [31:0] design_cycle;
    bit design_cycle_exact;

    // Input side
    xbar_packet arriving [PORT_COUNT][VC_COUNT];
    int arriving_left [PORT_COUNT][VC_COUNT];
    xbar_packet waiting [PORT_COUNT][VC_COUNT][$];
    bit held [PORT_COUNT][VC_COUNT];
    bit defer_markers;
    int deferred_count;

    // Output side, expected streams by output, source and VC
    xbar_packet expected [PORT_COUNT][PORT_COUNT][VC_COUNT][$];
    xbar_packet sending [PORT_COUNT][VC_COUNT];
    int sending_index [PORT_COUNT][VC_COUNT];
    int marker_count [PORT_COUNT][PORT_COUNT];
    int markers_open;

    // Figures
    int worst_head_latency;
    int best_head_latency;
    int head_latency_samples;
    int last_head_latency;

    function new();
      route_depth = 160;
      reset_core();
      clear_figures();
    endfunction

    // Reset of the core domain
    function void reset_core();
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (int entry = 0; entry < ROUTE_WINDOW; entry++) begin
          route_table[port][entry] = '0;
          route_other[port][entry] = '0;
          route_other_set[port][entry] = 0;
        end
        written_mask[port] = '0;
        live_mask[port] = '0;
        flits_in[port] = '0;
        flits_out[port] = '0;
        dropped_packets[port] = '0;
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          arriving[port][vc] = null;
          arriving_left[port][vc] = 0;
          waiting[port][vc].delete();
          held[port][vc] = 0;
          sending[port][vc] = null;
          sending_index[port][vc] = 0;
        end
        for (int source = 0; source < PORT_COUNT; source++) begin
          marker_count[port][source] = 0;
          for (int vc = 0; vc < VC_COUNT; vc++)
            expected[port][source][vc].delete();
        end
      end
      either_packets.delete();
      design_cycle = '0;
      design_cycle_exact = 1;
      defer_markers = 0;
      deferred_count = 0;
      markers_open = 0;
    endfunction

    function void clear_figures();
      worst_head_latency = 0;
      best_head_latency = 1000000;
      head_latency_samples = 0;
      last_head_latency = 0;
    endfunction

    // Register decode
    function register_decode_t decode(logic [15:0] address);
      register_decode_t result;
      int offset;
      result.kind = REGISTER_NONE;
      result.index = 0;
      result.entry = 0;
      result.readable = 0;
      result.writable = 0;
      if (address[1:0] != 2'b00)
        return result;

      // Identification and design cycle
      if (address == ADDRESS_ID) begin
        result.kind = REGISTER_ID;
        result.readable = 1;
      end
      else if (address == ADDRESS_CYCLE) begin
        result.kind = REGISTER_CYCLE;
        result.readable = 1;
      end

      // Source masks
      else if (address >= ADDRESS_MASK && address < ADDRESS_MASK + 16'h0040) begin
        result.kind = REGISTER_MASK;
        result.index = int'(address - ADDRESS_MASK) / 4;
        result.readable = 1;
        result.writable = 1;
      end
      else if (address >= ADDRESS_LIVE_MASK && address < ADDRESS_LIVE_MASK + 16'h0040) begin
        result.kind = REGISTER_LIVE_MASK;
        result.index = int'(address - ADDRESS_LIVE_MASK) / 4;
        result.readable = 1;
      end

      // Port counters
      else if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 16'h0200) begin
        offset = int'(address - ADDRESS_COUNTERS);
        result.index = offset / 32;
        case (offset % 32)
          0: result.kind = REGISTER_FLITS_IN;
          4: result.kind = REGISTER_FLITS_OUT;
          8: result.kind = REGISTER_DROPPED;
          default: result.kind = REGISTER_NONE;
        endcase
        result.readable = (result.kind != REGISTER_NONE);
      end

      // Route tables
      else if (address >= ADDRESS_ROUTE && address < ADDRESS_BROADCAST) begin
        offset = int'(address - ADDRESS_ROUTE);
        result.index = offset / 1024;
        result.entry = (offset % 1024) / 4;
        if (result.entry < route_depth) begin
          result.kind = REGISTER_ROUTE;
          result.readable = 1;
          result.writable = 1;
        end
      end
      else if (address >= ADDRESS_BROADCAST && address < ADDRESS_BROADCAST + 16'h0400) begin
        result.entry = int'(address - ADDRESS_BROADCAST) / 4;
        if (result.entry < route_depth) begin
          result.kind = REGISTER_BROADCAST;
          result.writable = 1;
        end
      end
      return result;
    endfunction

    function logic [1:0] write_response(logic [15:0] address, logic [3:0] strobe);
      register_decode_t target = decode(address);
      if (target.writable && strobe == 4'hF)
        return RESPONSE_OKAY;
      return RESPONSE_SLVERR;
    endfunction

    function logic [1:0] read_response(logic [15:0] address);
      register_decode_t target = decode(address);
      if (target.readable)
        return RESPONSE_OKAY;
      return RESPONSE_SLVERR;
    endfunction

    function logic [31:0] id_value();
      return {8'h58, 8'd16, 8'd0, 8'(route_depth)};
    endfunction

    // Read value; exact is cleared for values that move with traffic or time
    function logic [31:0] read_value(logic [15:0] address, output bit exact);
      register_decode_t target = decode(address);
      exact = 1;
      case (target.kind)
        REGISTER_ID: return id_value();
        REGISTER_CYCLE: begin
          exact = design_cycle_exact;
          return design_cycle;
        end
        REGISTER_MASK: return {16'h0000, written_mask[target.index]};
        REGISTER_LIVE_MASK: return {16'h0000, live_mask[target.index]};
        REGISTER_FLITS_IN: return flits_in[target.index];
        REGISTER_FLITS_OUT: return flits_out[target.index];
        REGISTER_DROPPED: return dropped_packets[target.index];
        REGISTER_ROUTE: return {27'd0, route_table[target.index][target.entry]};
        default: return 32'h0000_0000;
      endcase
    endfunction

    // Apply a write that was answered OKAY
    function void apply_write(logic [15:0] address, logic [31:0] data);
      register_decode_t target = decode(address);
      case (target.kind)
        REGISTER_MASK: write_mask(target.index, data[15:0]);
        REGISTER_ROUTE: route_table[target.index][target.entry] = data[4:0];
        REGISTER_BROADCAST: begin
          for (int port = 0; port < PORT_COUNT; port++)
            route_table[port][target.entry] = data[4:0];
        end
        default: ;
      endcase
    endfunction

    // Decide whether the design cycle holds any marker state
    function bit cycle_active();
      if (markers_open != 0 || deferred_count != 0)
        return 1;
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          if (held[port][vc])
            return 1;
        end
        for (int source = 0; source < PORT_COUNT; source++) begin
          if (marker_count[port][source] != 0)
            return 1;
        end
      end
      return 0;
    endfunction

    // Write a source mask; it goes live at once only outside a design cycle
    function void write_mask(int output_port, logic [15:0] value);
      written_mask[output_port] = value;
      if (!cycle_active())
        load_live_masks();
    endfunction

    function void load_live_masks();
      for (int port = 0; port < PORT_COUNT; port++)
        live_mask[port] = written_mask[port];
    endfunction

    // Take the live masks that the switch reports, for a cycle whose load time is free
    function void set_live_masks(logic [15:0] value [PORT_COUNT]);
      for (int port = 0; port < PORT_COUNT; port++)
        live_mask[port] = value[port];
    endfunction

    // Accept one flit offered at an input
    function void offer_flit(int source, int vc, logic [31:0] flit, longint cycle);
      xbar_packet packet;
      flits_in[source] = flits_in[source] + 1;

      // Continue a packet
      if (arriving[source][vc] != null) begin
        packet = arriving[source][vc];
        packet.flits.push_back(flit);
        arriving_left[source][vc] = arriving_left[source][vc] - 1;
        if (arriving_left[source][vc] == 0)
          arriving[source][vc] = null;
        return;
      end

      // Start a packet
      packet = new(source, vc, flit, cycle);
      if (packet.flit_total > 1) begin
        arriving[source][vc] = packet;
        arriving_left[source][vc] = packet.flit_total - 1;
      end
      if (held[source][vc] || waiting[source][vc].size() != 0)
        waiting[source][vc].push_back(packet);
      else
        dispatch(packet);
    endfunction

    // Route or drop a packet that reached the head of its VC
    function void dispatch(xbar_packet packet);
      logic [4:0] entry;
      int source = packet.source;
      int vc = packet.vc;
      if (packet.kind == KIND_DATA) begin
        entry = 5'b00000;
        if (packet.destination < route_depth)
          entry = route_table[source][packet.destination];
        if (entry[4]) begin
          packet.target_port = int'(entry[3:0]);
          expected[packet.target_port][source][vc].push_back(packet);
        end
        else
          drop(packet);

        // Allow a second valid entry where the lookup time is free
        if (entry[4] && packet.destination < route_depth && route_other_set[source][packet.destination]) begin
          entry = route_other[source][packet.destination];
          if (entry[4] && int'(entry[3:0]) != packet.target_port) begin
            packet.other_port = int'(entry[3:0]);
            expected[packet.other_port][source][vc].push_back(packet);
          end
          either_packets.push_back(packet);
        end
      end
      else if (packet.kind == KIND_MARKER) begin
        held[source][vc] = 1;
        if (defer_markers) begin
          packet.deferred = 1;
          deferred_count = deferred_count + 1;
          waiting[source][vc].push_front(packet);
        end
        else
          send_marker(packet);
      end
      else
        drop(packet);
    endfunction

    function void drop(xbar_packet packet);
      packet.dropped = 1;
      dropped_packets[packet.source] = dropped_packets[packet.source] + 1;
    endfunction

    // Multicast a marker to every output whose live mask takes its source
    function void send_marker(xbar_packet packet);
      for (int output_port = 0; output_port < PORT_COUNT; output_port++) begin
        if (live_mask[output_port][packet.source]) begin
          expected[output_port][packet.source][packet.vc].push_back(packet);
          packet.targets_left = packet.targets_left + 1;
        end
      end
      if (packet.targets_left != 0)
        markers_open = markers_open + 1;
    endfunction

    // Return the marker that waits for its live masks at the head of a VC, or null
    function xbar_packet deferred_marker(int source, int vc);
      xbar_packet packet;
      if (waiting[source][vc].size() == 0)
        return null;
      packet = waiting[source][vc][0];
      if (!packet.deferred)
        return null;
      return packet;
    endfunction

    // Dispatch deferred markers once the live masks of their cycle are known
    function string release_deferred();
      xbar_packet packet;
      string problem = "";
      defer_markers = 0;
      for (int source = 0; source < PORT_COUNT; source++) begin
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          if (waiting[source][vc].size() == 0)
            continue;
          if (!waiting[source][vc][0].deferred)
            continue;
          packet = waiting[source][vc].pop_front();
          packet.deferred = 0;
          deferred_count = deferred_count - 1;
          send_marker(packet);

          // Settle the takes seen before the masks were known
          foreach (packet.early_takers[index]) begin
            int taker = packet.early_takers[index];
            if (expected[taker][source][vc].size() == 0 || expected[taker][source][vc][0] != packet) begin
              problem = $sformatf("marker from input %0d VC %0d went to output %0d, which its live mask does not enable",
                                  source, vc, taker);
              continue;
            end
            void'(expected[taker][source][vc].pop_front());
            packet.targets_left = packet.targets_left - 1;
          end
          if (packet.early_takers.size() != 0 && packet.targets_left == 0)
            markers_open = markers_open - 1;
        end
      end
      return problem;
    endfunction

    // Match one flit sent by an output; returns an error text or ""
    function string observe_flit(int output_port, int vc, logic [31:0] flit, longint cycle);
      xbar_packet packet;
      int found;
      int index;
      flits_out[output_port] = flits_out[output_port] + 1;

      // Continue the packet that owns this output VC
      if (sending[output_port][vc] != null) begin
        packet = sending[output_port][vc];
        index = sending_index[output_port][vc];
        if (index >= packet.flits.size())
          return $sformatf("output %0d VC %0d sent flit %0d of a packet from input %0d before it arrived",
                           output_port, vc, index, packet.source);
        if (packet.flits[index] !== flit)
          return $sformatf("output %0d VC %0d flit %0d is %h, expected %h from input %0d",
                           output_port, vc, index, flit, packet.flits[index], packet.source);
        index = index + 1;
        sending_index[output_port][vc] = index;
        if (index == packet.flit_total)
          sending[output_port][vc] = null;
        return "";
      end

      // Find the stream whose next packet has this header
      found = -1;
      for (int source = 0; source < PORT_COUNT; source++) begin
        if (expected[output_port][source][vc].size() == 0)
          continue;
        if (expected[output_port][source][vc][0].flits[0] === flit) begin
          found = source;
          break;
        end
      end
      if (found < 0)
        return take_deferred(output_port, vc, flit);

      // Start the packet, and take it off the other output where either was allowed
      packet = expected[output_port][found][vc].pop_front();
      if (packet.other_port >= 0) begin
        int other = (output_port == packet.other_port) ? packet.target_port : packet.other_port;
        foreach (expected[other][found][vc][index]) begin
          if (expected[other][found][vc][index] == packet) begin
            expected[other][found][vc].delete(index);
            break;
          end
        end
        packet.target_port = output_port;
        packet.other_port = -1;
      end
      last_head_latency = int'(cycle - packet.header_cycle);
      head_latency_samples = head_latency_samples + 1;
      if (last_head_latency > worst_head_latency)
        worst_head_latency = last_head_latency;
      if (last_head_latency < best_head_latency)
        best_head_latency = last_head_latency;
      if (packet.kind == KIND_MARKER) begin
        take_marker(output_port, packet);
        return "";
      end
      if (packet.flit_total > 1) begin
        sending[output_port][vc] = packet;
        sending_index[output_port][vc] = 1;
      end
      return "";
    endfunction

    function void take_marker(int output_port, xbar_packet packet);
      marker_count[output_port][packet.source] = marker_count[output_port][packet.source] + 1;
      packet.targets_left = packet.targets_left - 1;
      if (packet.targets_left == 0)
        markers_open = markers_open - 1;
    endfunction

    // Record a marker that an output took while its targets were not yet known
    function string take_deferred(int output_port, int vc, logic [31:0] flit);
      xbar_packet packet;
      for (int source = 0; source < PORT_COUNT; source++) begin
        if (waiting[source][vc].size() == 0)
          continue;
        packet = waiting[source][vc][0];
        if (!packet.deferred || packet.flits[0] !== flit)
          continue;
        foreach (packet.early_takers[index]) begin
          if (packet.early_takers[index] == output_port)
            return $sformatf("output %0d VC %0d sent the marker %h twice", output_port, vc, flit);
        end
        packet.early_takers.push_back(output_port);
        marker_count[output_port][source] = marker_count[output_port][source] + 1;
          return "";
      end
      return $sformatf("output %0d VC %0d sent header %h, which no input stream expects here",
                       output_port, vc, flit);
    endfunction

    // Decide whether every output is done for every source
    function bit advance_due();
      if (deferred_count != 0)
        return 0;
      for (int output_port = 0; output_port < PORT_COUNT; output_port++) begin
        for (int source = 0; source < PORT_COUNT; source++) begin
          if (live_mask[output_port][source] && marker_count[output_port][source] < MARKERS_PER_CYCLE)
            return 0;
        end
      end
      return 1;
    endfunction

    // Close the cycle's observations; returns 1 for an advance that markers completed
    function bit end_of_cycle();
      bit any_live = 0;
      if (!advance_due())
        return 0;
      for (int output_port = 0; output_port < PORT_COUNT; output_port++) begin
        if (live_mask[output_port] != 16'h0000)
          any_live = 1;
      end

      // Advances with no live source run every cycle, so their count is not followed
      if (!any_live)
        design_cycle_exact = 0;
      advance();
      return any_live;
    endfunction

    function void advance();
      design_cycle = design_cycle + 1;
      for (int output_port = 0; output_port < PORT_COUNT; output_port++) begin
        for (int source = 0; source < PORT_COUNT; source++)
          marker_count[output_port][source] = 0;
      end
      for (int source = 0; source < PORT_COUNT; source++) begin
        for (int vc = 0; vc < VC_COUNT; vc++)
          held[source][vc] = 0;
      end
      load_live_masks();

      // Release what waited behind the markers
      for (int source = 0; source < PORT_COUNT; source++) begin
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          while (!held[source][vc] && waiting[source][vc].size() != 0)
            dispatch(waiting[source][vc].pop_front());
        end
      end
    endfunction

    // Count what is still expected at the outputs
    function int pending_flits();
      int total = 0;
      for (int output_port = 0; output_port < PORT_COUNT; output_port++) begin
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          if (sending[output_port][vc] != null)
            total = total + sending[output_port][vc].flit_total - sending_index[output_port][vc];
          for (int source = 0; source < PORT_COUNT; source++) begin
            foreach (expected[output_port][source][vc][index])
              total = total + expected[output_port][source][vc][index].flit_total;
          end
        end
      end
      return total;
    endfunction

    function int waiting_packets();
      int total = 0;
      for (int source = 0; source < PORT_COUNT; source++) begin
        for (int vc = 0; vc < VC_COUNT; vc++)
          total = total + waiting[source][vc].size();
      end
      return total;
    endfunction

    // Decide whether every offered packet has arrived and left or been dropped
    function bit drained();
      for (int source = 0; source < PORT_COUNT; source++) begin
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          if (arriving[source][vc] != null)
            return 0;
        end
      end
      return pending_flits() == 0 && waiting_packets() == 0 && markers_open == 0 && deferred_count == 0;
    endfunction

    // Describe what is still expected, for a failure report
    function string describe_pending();
      string text = "";
      int shown = 0;
      for (int output_port = 0; output_port < PORT_COUNT; output_port++) begin
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          if (sending[output_port][vc] != null && shown < 8) begin
            text = {text, $sformatf(" output %0d VC %0d in packet from input %0d at flit %0d;",
                                    output_port, vc, sending[output_port][vc].source, sending_index[output_port][vc])};
            shown++;
          end
          for (int source = 0; source < PORT_COUNT; source++) begin
            if (expected[output_port][source][vc].size() != 0 && shown < 8) begin
              text = {text, $sformatf(" output %0d expects %0d packets from input %0d VC %0d, next %h;",
                                      output_port, expected[output_port][source][vc].size(), source, vc,
                                      expected[output_port][source][vc][0].flits[0])};
              shown++;
            end
          end
        end
      end
      for (int source = 0; source < PORT_COUNT; source++) begin
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          if (waiting[source][vc].size() != 0 && shown < 12) begin
            text = {text, $sformatf(" input %0d VC %0d holds %0d packets behind a marker;", source, vc,
                                    waiting[source][vc].size())};
            shown++;
          end
        end
      end
      return text;
    endfunction
  endclass

endpackage
