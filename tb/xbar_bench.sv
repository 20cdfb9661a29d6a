// Carvel-XBAR bench sequences

package xbar_bench_pkg;

  import xbar_ref_model_pkg::*;
  import xbar_link_models_pkg::*;
  import xbar_axi_master_pkg::*;

  // Reset timing of the specification
  localparam int SYNC_STAGES = 2;
  localparam int CORE_RESET_MIN_CYCLES = 16;
  localparam int AXI_RESET_MIN_CYCLES = 16;
  localparam int CORE_RESET_SEEN_AXI_CYCLES = 3;
  localparam int CORE_RESET_READY_EDGES = 3;
  localparam int AXI_RESET_QUIET_EDGES = 5;
  localparam int RESPONSE_LIMIT_AXI_CYCLES = 32;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Bench limits
  localparam int TRACE_DEPTH = 160;
  localparam real MINIMUM_RATE = 0.99;
  localparam int ZERO_LOAD_LATENCY = 6;
  localparam int MAXIMUM_HEAD_LATENCY = 7;
  localparam int FREE_RUN_CYCLES = 33000;
  localparam int FREE_RUN_READ_CYCLES = 4096;

  // Bench: link partners, AXI master, model and the test sequences
  class xbar_bench;
    virtual xbar_bench_if bus;
    real period_ns;

    // Bench state
    xbar_ref_model model;
    xbar_link_sender sender [PORT_COUNT];
    xbar_link_receiver receiver [PORT_COUNT];
    xbar_axi_master master;
    string test_name;
    int seed;
    bit bench_ready;
    longint cycle;
    longint axi_cycle;
    int errors;

    // Reset control, changed by the test only after a rising core edge
    bit core_reset_request;
    bit axi_reset_request;
    longint core_release_at;
    longint axi_release_at;
    longint switch_release_cycle;
    longint core_reset_assert_axi;
    longint core_reset_release_axi;
    int sender_release_offset [PORT_COUNT];
    int receiver_release_offset [PORT_COUNT];
    bit garbage_in_reset;
    bit reset_seen;
    int core_high_edges;
    int core_low_edges;
    longint axi_core_base;
    int axi_high_edges;
    longint axi_first_high_edge;
    bit axi_ready_seen;
    bit axi_first_presented;
    int axi_first_ready_edge;
    bit idle_bus_fixed;
    logic [15:0] idle_awaddr;
    logic [31:0] idle_wdata;
    logic [3:0] idle_wstrb;

    // Traffic state
    int sequence_number [PORT_COUNT];
    int destinations [PORT_COUNT][PORT_COUNT][$];
    bit feed_enable;
    int feed_target [PORT_COUNT];
    logic [3:0] feed_vcs [PORT_COUNT];
    int feed_max_length;
    bit feed_random_target;
    bit axi_random_waits;
    int advances_seen;
    longint flits_accepted;
    logic [31:0] last_counts [3];

    // Trace of recent link and AXI events
    longint trace_cycle [TRACE_DEPTH];
    string trace_kind [TRACE_DEPTH];
    int trace_port [TRACE_DEPTH];
    int trace_vc [TRACE_DEPTH];
    logic [31:0] trace_data [TRACE_DEPTH];
    int trace_next;

    // Report
    function void note(string text);
      $display("[%0d] %s: %s", cycle, test_name, text);
    endfunction

    function void record(string kind, int port, int vc, logic [31:0] data);
      trace_cycle[trace_next] = cycle;
      trace_kind[trace_next] = kind;
      trace_port[trace_next] = port;
      trace_vc[trace_next] = vc;
      trace_data[trace_next] = data;
      trace_next = (trace_next + 1) % TRACE_DEPTH;
    endfunction

    function void print_trace();
      int index;
      $display("Last bench events (cycle, event, port, VC, data):");
      for (int step = 0; step < TRACE_DEPTH; step++) begin
        index = (trace_next + step) % TRACE_DEPTH;
        if (trace_kind[index] != "")
          $display("  %0d %s %0d %0d %h", trace_cycle[index], trace_kind[index], trace_port[index],
                   trace_vc[index], trace_data[index]);
      end
    endfunction

    // Fail the run; Verilator stops at the first $error, so the trace comes first
    function void fail(string text);
      errors++;
      if (errors == 1)
        print_trace();
      if (errors <= 10)
        $display("BENCH FAIL %s: %s (cycle %0d)", test_name, text, cycle);
      $error("%s", text);
      if (errors >= 10)
        $finish;
    endfunction

    function void check(string problem);
      if (problem != "")
        fail(problem);
    endfunction

    // Reset events
    function void core_reset_asserted();
      model.reset_core();
      for (int port = 0; port < PORT_COUNT; port++) begin
        sender[port].reset(NEVER, NEVER);
        receiver[port].reset(NEVER);
      end
      switch_release_cycle = NEVER;
      if (core_release_at != NEVER)
        plan_core_release(core_release_at);
      core_reset_assert_axi = axi_cycle;
      core_reset_release_axi = NEVER;
      record("core reset", 0, 0, 0);
    endfunction

    // Plan the core release and the partners' own releases around it
    function void plan_core_release(longint port_release_cycle);
      longint switch_release = port_release_cycle + SYNC_STAGES;
      core_release_at = port_release_cycle;
      for (int port = 0; port < PORT_COUNT; port++) begin
        sender[port].release_cycle = switch_release + sender_release_offset[port];
        sender[port].handout_first_cycle = switch_release + HANDOUT_DELAY;
        receiver[port].release_cycle = switch_release + receiver_release_offset[port];
      end
    endfunction

    function void core_reset_released();
      switch_release_cycle = cycle + 1 + SYNC_STAGES;
      core_reset_release_axi = axi_cycle;
      core_release_at = NEVER;
      record("core release", 0, 0, 0);
    endfunction

    function void axi_reset_asserted();
      master.abort();
      axi_post();
      record("AXI reset", 0, 0, 0);
    endfunction

    function void axi_reset_released();
      axi_release_at = NEVER;
      record("AXI release", 0, 0, 0);
    endfunction

    // Apply the requested resets; called a quarter cycle after a rising core edge, in the cycle about to start
    function void apply_resets();
      longint next_cycle = cycle + 1;
      if (core_reset_request && bus.core_rst_n === 1'b1) begin
        bus.core_rst_n = 1'b0;
        core_reset_asserted();
      end
      else if (bus.core_rst_n === 1'b0 && next_cycle >= core_release_at) begin
        core_reset_request = 0;
        bus.core_rst_n = 1'b1;
        core_reset_released();
      end
      if (axi_reset_request && bus.axi_rst_n === 1'b1) begin
        bus.axi_rst_n = 1'b0;
        axi_reset_asserted();
      end
      else if (bus.axi_rst_n === 1'b0 && next_cycle >= axi_release_at) begin
        axi_reset_request = 0;
        bus.axi_rst_n = 1'b1;
        axi_reset_released();
      end
    endfunction

    // Links of one core cycle: outputs first, then the credits and flits for this cycle
    function void link_step();
      bit switch_in_reset = cycle < switch_release_cycle;
      bit credit;
      int vc;
      logic [31:0] flit;
      int sent_vc;

      // Take the flits that the outputs present
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (reset_seen && $isunknown(bus.out_valid[port]))
          fail($sformatf("output %0d valid is unknown", port));
        if (bus.out_valid[port] !== 1'b1)
          continue;
        record("out", port, int'(bus.out_vc[port]), bus.out_flit[port]);
        if (switch_in_reset) begin
          fail($sformatf("output %0d valid in reset", port));
          continue;
        end
        if ($isunknown(bus.out_vc[port]) || $isunknown(bus.out_flit[port]))
          fail($sformatf("output %0d sent an unknown VC or flit", port));
        check(receiver[port].take_flit(cycle, int'(bus.out_vc[port]), int'($urandom)));
        check(model.observe_flit(port, int'(bus.out_vc[port]), bus.out_flit[port], cycle));
      end

      // Return credits downstream, with a random VC on idle cycles and junk while both ends are in reset
      for (int port = 0; port < PORT_COUNT; port++) begin
        credit = receiver[port].choose_credit(cycle, vc);
        if (!credit && garbage_in_reset && switch_in_reset && cycle < receiver[port].release_cycle) begin
          bus.out_credit[port] = 1'($urandom);
          bus.out_credit_vc[port] = 2'($urandom);
          continue;
        end
        bus.out_credit[port] = credit;
        bus.out_credit_vc[port] = credit ? 2'(vc) : 2'($urandom);
        if (credit)
          record("credit to", port, vc, 0);
      end
      if (model.end_of_cycle()) begin
        advances_seen++;
        record("advance", 0, 0, model.design_cycle);
      end

      // Send flits and take credits
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (reset_seen && $isunknown(bus.in_credit[port]))
          fail($sformatf("input %0d credit is unknown", port));
        sent_vc = -1;
        if (sender[port].choose(cycle, int'($urandom % 100000), vc, flit)) begin
          bus.in_valid[port] = 1'b1;
          bus.in_vc[port] = 2'(vc);
          bus.in_flit[port] = flit;
          sent_vc = vc;
          flits_accepted++;
          model.offer_flit(port, vc, flit, cycle);
          record("in", port, vc, flit);
        end
        else if (garbage_in_reset && switch_in_reset && cycle < sender[port].release_cycle) begin
          bus.in_valid[port] = 1'($urandom);
          bus.in_vc[port] = 2'($urandom);
          bus.in_flit[port] = $urandom;
        end
        else begin
          bus.in_valid[port] = 1'b0;
          bus.in_vc[port] = 2'($urandom);
          bus.in_flit[port] = $urandom;
        end
        if (bus.in_credit[port] === 1'b1) begin
          record("credit from", port, int'(bus.in_credit_vc[port]), 0);
          if (switch_in_reset)
            fail($sformatf("input %0d credit in reset", port));
          if ($isunknown(bus.in_credit_vc[port]))
            fail($sformatf("input %0d credit VC is unknown", port));
        end
        check(sender[port].take_credit(cycle, bus.in_credit[port], bus.in_credit_vc[port], sent_vc));
      end
    endfunction

    // AXI side just before an AXI rising edge: check the slave and sample it
    function void axi_pre();
      bit readies;
      axi_cycle++;
      axi_core_base = cycle - 2 * axi_cycle;
      if (reset_seen && ($isunknown(bus.s_axil_awready) || $isunknown(bus.s_axil_wready) || $isunknown(bus.s_axil_arready) ||
                         $isunknown(bus.s_axil_bvalid) || $isunknown(bus.s_axil_rvalid)))
        fail("an AXI ready or valid output is unknown");
      if (bus.s_axil_bvalid === 1'b1 && $isunknown(bus.s_axil_bresp))
        fail("B response code is unknown");
      if (bus.s_axil_rvalid === 1'b1 && ($isunknown(bus.s_axil_rresp) || $isunknown(bus.s_axil_rdata)))
        fail("R response is unknown");
      readies = bus.s_axil_awready === 1'b1 || bus.s_axil_wready === 1'b1 || bus.s_axil_arready === 1'b1;
      if (readies)
        record("AXI ready aw w ar", 0, 0, {29'd0, bus.s_axil_awready, bus.s_axil_wready, bus.s_axil_arready});

      // Hold everything low in AXI reset
      if (bus.axi_rst_n === 1'b0) begin
        if (readies || bus.s_axil_bvalid === 1'b1 || bus.s_axil_rvalid === 1'b1)
          fail("AXI ready or valid high in AXI reset");
        axi_high_edges = 0;
        core_high_edges = (bus.core_rst_n === 1'b1) ? core_high_edges + 1 : 0;
        core_low_edges = (bus.core_rst_n === 1'b1) ? 0 : core_low_edges + 1;
        return;
      end

      // Count the edges since each release
      // The slave's own synchronizer and its view of the core reset each take two edges, so no ready may
      // rise before the sixth edge that samples the AXI reset high.
      axi_high_edges++;
      if (axi_high_edges == 1) begin
        axi_first_high_edge = axi_cycle;
        axi_ready_seen = 0;
        axi_first_presented = master.awvalid || master.arvalid;
      end
      if (readies && !axi_ready_seen) begin
        axi_ready_seen = 1;
        axi_first_ready_edge = axi_high_edges;
      end
      if (bus.core_rst_n === 1'b1) begin
        core_high_edges++;
        core_low_edges = 0;
      end else begin
        core_high_edges = 0;
        core_low_edges++;
      end
      if (axi_high_edges <= AXI_RESET_QUIET_EDGES &&
          (readies || bus.s_axil_bvalid === 1'b1 || bus.s_axil_rvalid === 1'b1))
        fail($sformatf("AXI ready or valid high at edge %0d after the AXI reset release", axi_high_edges));

      // Accept nothing while the slave sees the core in reset
      // Its view falls after the second edge that samples the core reset low, and ready is a flop set one
      // cycle ahead, so ready may still be high at the first three such edges.
      if (readies && bus.core_rst_n === 1'b0 && core_low_edges > CORE_RESET_READY_EDGES)
        fail("AXI ready high while the slave sees the core in reset");
      if (readies && bus.core_rst_n === 1'b1 && core_high_edges <= SYNC_STAGES + 1)
        fail("AXI ready high while the slave sees the core in reset");
      check(master.pre_edge(axi_cycle, bus.s_axil_awready, bus.s_axil_wready, bus.s_axil_bvalid, bus.s_axil_bresp,
                            bus.s_axil_arready, bus.s_axil_rvalid, bus.s_axil_rdata, bus.s_axil_rresp));
    endfunction

    // AXI side just after an AXI rising edge: drive the master, with junk on idle payloads
    function void axi_post();
      if (bus.axi_rst_n === 1'b1)
        master.post_edge();
      bus.s_axil_awvalid = master.awvalid;
      bus.s_axil_awaddr = master.awvalid ? master.awaddr : idle_bus_fixed ? idle_awaddr : 16'($urandom);
      bus.s_axil_wvalid = master.wvalid;
      bus.s_axil_wdata = master.wvalid ? master.wdata : idle_bus_fixed ? idle_wdata : $urandom;
      bus.s_axil_wstrb = master.wvalid ? master.wstrb : idle_bus_fixed ? idle_wstrb : 4'($urandom);
      bus.s_axil_bready = master.bready;
      bus.s_axil_arvalid = master.arvalid;
      bus.s_axil_araddr = master.arvalid ? master.araddr : 16'($urandom);
      bus.s_axil_rready = master.rready;
      if (master.awvalid)
        record("AW", 0, 0, {16'h0000, master.awaddr});
      if (master.wvalid)
        record("W", 0, 0, master.wdata);
      if (master.arvalid)
        record("AR", 0, 0, {16'h0000, master.araddr});
      if (bus.s_axil_bvalid === 1'b1)
        record("B", 0, int'(bus.s_axil_bresp), 0);
      if (bus.s_axil_rvalid === 1'b1)
        record("R", 0, int'(bus.s_axil_rresp), bus.s_axil_rdata);
    endfunction

    // One core cycle of the bench, at the falling core edge

    function new(virtual xbar_bench_if bus, real period_ns, string test_name, int seed);
      bench_ready = 0;
      errors = 0;
      cycle = 0;
      axi_cycle = 0;
      trace_next = 0;
      this.bus = bus;
      this.period_ns = period_ns;
      this.test_name = test_name;
      this.seed = seed;
      void'($urandom(seed));

      // Pins at rest, both resets asserted
      bus.core_rst_n = 1'b0;
      bus.axi_rst_n = 1'b0;
      bus.scan_en = 1'b0;
      bus.test_mode = 1'b0;
      bus.scan_in = '0;
      for (int port = 0; port < PORT_COUNT; port++) begin
        bus.in_valid[port] = 1'b0;
        bus.in_vc[port] = '0;
        bus.in_flit[port] = '0;
        bus.out_credit[port] = 1'b0;
        bus.out_credit_vc[port] = '0;
        sender_release_offset[port] = 0;
        receiver_release_offset[port] = 0;
        sequence_number[port] = 0;
        feed_target[port] = port;
        feed_vcs[port] = 4'b1111;
      end
      bus.s_axil_awvalid = 1'b0;
      bus.s_axil_awaddr = '0;
      bus.s_axil_wvalid = 1'b0;
      bus.s_axil_wdata = '0;
      bus.s_axil_wstrb = '0;
      bus.s_axil_bready = 1'b0;
      bus.s_axil_arvalid = 1'b0;
      bus.s_axil_araddr = '0;
      bus.s_axil_rready = 1'b0;

      // Bench objects
      model = new();
      for (int port = 0; port < PORT_COUNT; port++) begin
        sender[port] = new(port);
        receiver[port] = new(port);
      end
      master = new();
      core_reset_request = 1;
      axi_reset_request = 1;
      core_release_at = NEVER;
      axi_release_at = NEVER;
      garbage_in_reset = 0;
      reset_seen = 0;
      core_high_edges = 0;
      core_low_edges = 0;
      axi_high_edges = 0;
      axi_first_high_edge = -1;
      axi_ready_seen = 0;
      axi_first_presented = 0;
      axi_first_ready_edge = 0;
      idle_bus_fixed = 0;
      idle_awaddr = '0;
      idle_wdata = '0;
      idle_wstrb = '0;
      feed_enable = 0;
      feed_max_length = 7;
      feed_random_target = 0;
      axi_random_waits = 1;
      advances_seen = 0;
      flits_accepted = 0;
      for (int index = 0; index < TRACE_DEPTH; index++)
        trace_kind[index] = "";
      core_reset_asserted();
      core_reset_assert_axi = -1;
      bench_ready = 1;

    endfunction

    // One core cycle of the bench, at the falling core edge
    function void cycle_step();
      if (!bench_ready)
        return;
      cycle++;
      feed();
      link_step();
      if (bus.axi_clk === 1'b1) begin
        axi_post();
      end
      else begin

        // Drive a waiting transfer before the first edge after a release in mid AXI cycle
        if (bus.axi_rst_n === 1'b1 && axi_high_edges == 0)
          axi_post();
        axi_pre();
        if (bus.axi_rst_n === 1'b0)
          axi_post();
      end
      if (bus.core_rst_n === 1'b0)
        reset_seen = 1;
    endfunction

    // Waits
    task wait_cycles(int count);
      repeat (count) @(posedge bus.core_clk);
    endtask

    task wait_until_cycle(longint target);
      while (cycle < target)
        @(posedge bus.core_clk);
    endtask

    // AXI transfers
    function int axi_wait();
      if (!axi_random_waits)
        return 0;
      if ($urandom % 2 == 0)
        return 0;
      return int'($urandom % 4);
    endfunction

    function xbar_axi_transfer make_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
      xbar_axi_transfer transfer = new(1, address, data, strobe, axi_wait(), axi_wait(), axi_wait(), cycle);
      return transfer;
    endfunction

    function xbar_axi_transfer make_read(logic [15:0] address);
      xbar_axi_transfer transfer = new(0, address, '0, '0, axi_wait(), 0, axi_wait(), cycle);
      return transfer;
    endfunction

    // Start a transfer once its channel is free
    task axi_start(xbar_axi_transfer transfer);
      if (transfer.is_write) begin
        while (master.write_transfer != null)
          @(posedge bus.core_clk);
      end
      else begin
        while (master.read_transfer != null)
          @(posedge bus.core_clk);
      end
      transfer.start_cycle = cycle;
      master.start(transfer);
    endtask

    task axi_finish(xbar_axi_transfer transfer);
      while (!transfer.finished)
        @(posedge bus.core_clk);
    endtask

    // Judge a response against the last core reset: 0 normal, 1 SLVERR, 2 either
    function int reset_outcome(xbar_axi_transfer transfer);
      if (core_reset_assert_axi < 0 || transfer.response_valid_cycle <= core_reset_assert_axi)
        return 0;
      if (core_reset_release_axi != NEVER && transfer.address_cycle > core_reset_release_axi)
        return 0;
      if (transfer.response_valid_cycle <= core_reset_assert_axi + CORE_RESET_SEEN_AXI_CYCLES)
        return 2;
      return 1;
    endfunction

    // Check a finished transfer against the model; returns 1 when it took effect normally
    function bit judge_transfer(xbar_axi_transfer transfer, logic [1:0] expected_response,
                                          logic [31:0] expected_data, bit exact);
      int outcome;
      string what = transfer.is_write ? "write" : "read";
      if (transfer.aborted)
        return 0;
      outcome = reset_outcome(transfer);
      if (!transfer.is_write && transfer.response === RESPONSE_SLVERR && transfer.read_data !== 32'h0)
        fail($sformatf("read of %h answered SLVERR with data %h, not 0", transfer.address, transfer.read_data));
      if (outcome == 1) begin
        if (transfer.response !== RESPONSE_SLVERR)
          fail($sformatf("%s of %h outstanding at a core reset answered %b, not SLVERR", what, transfer.address,
                         transfer.response));
        return 0;
      end
      if (outcome == 2) begin
        if (transfer.response !== RESPONSE_SLVERR && transfer.response !== expected_response)
          fail($sformatf("%s of %h at a core reset answered %b", what, transfer.address, transfer.response));
        return 0;
      end
      if (transfer.response !== expected_response) begin
        fail($sformatf("%s of %h answered %b, expected %b", what, transfer.address, transfer.response,
                       expected_response));
        return 0;
      end
      if (master.response_delay(transfer) > RESPONSE_LIMIT_AXI_CYCLES)
        fail($sformatf("%s of %h answered %0d AXI cycles after its acceptance", what, transfer.address,
                       master.response_delay(transfer)));
      if (!transfer.is_write && exact && transfer.read_data !== expected_data)
        fail($sformatf("read of %h gave %h, expected %h", transfer.address, transfer.read_data, expected_data));
      return expected_response == RESPONSE_OKAY;
    endfunction

    // Write and check the response, then update the model
    task write_check(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      xbar_axi_transfer transfer = make_write(address, data, strobe);
      logic [1:0] expected;
      axi_start(transfer);
      axi_finish(transfer);
      expected = model.write_response(address, strobe);
      if (judge_transfer(transfer, expected, '0, 0))
        model.apply_write(address, data);
    endtask

    // Read and check response and value
    task read_check(logic [15:0] address, output logic [31:0] value);
      xbar_axi_transfer transfer = make_read(address);
      logic [31:0] expected_data;
      bit exact;
      axi_start(transfer);
      axi_finish(transfer);
      expected_data = model.read_value(address, exact);
      void'(judge_transfer(transfer, model.read_response(address), expected_data, exact));
      value = transfer.read_data;
    endtask

    task read_expect(logic [15:0] address);
      logic [31:0] value;
      read_check(address, value);
    endtask

    // Read without judging the value, for values that only bounds can check
    task read_raw(logic [15:0] address, output logic [31:0] value, output logic [1:0] response);
      xbar_axi_transfer transfer = make_read(address);
      axi_start(transfer);
      axi_finish(transfer);
      value = transfer.read_data;
      response = transfer.response;
      if (transfer.aborted)
        fail($sformatf("read of %h was aborted", address));
    endtask

    // Resets, requested after a rising edge so the next falling edge applies them
    task core_reset_pulse(int length);
      @(posedge bus.core_clk);
      core_reset_request = 1;
      plan_core_release(cycle + 1 + length);
      note($sformatf("core reset for %0d cycles", length));
      wait_until_cycle(core_release_at);
      @(posedge bus.core_clk);
    endtask

    task axi_reset_pulse(int length, xbar_axi_transfer first = null);
      @(posedge bus.core_clk);
      axi_reset_request = 1;
      axi_release_at = cycle + 1 + 2 * length;
      note($sformatf("AXI reset for %0d AXI cycles", length));

      // Queue the first transfer in reset, after the abort, so that the master presents it from the first
      // cycle after the release
      if (first != null) begin
        wait_until_cycle(axi_release_at - 1);
        first.start_cycle = cycle;
        master.start(first);
      end
      wait_until_cycle(axi_release_at);
      @(posedge bus.core_clk);
    endtask

    // Transfer presented without waits, for the first cycle after a reset
    function xbar_axi_transfer make_prompt(bit is_write, logic [15:0] address, logic [31:0] data);
      xbar_axi_transfer transfer = new(is_write, address, data, 4'hF, 0, 0, 0, cycle);
      return transfer;
    endfunction

    // Finish the transfer presented at an AXI release and check the edge that accepted it
    task finish_first_after_axi_reset(xbar_axi_transfer first);
      longint accepted;
      int edge_number;
      axi_finish(first);
      if (first.aborted) begin
        fail($sformatf("transfer of %h presented after the AXI release was aborted", first.address));
        return;
      end
      if (!axi_first_presented)
        fail("bench did not present its transfer at the first edge after the AXI release");
      accepted = (first.data_cycle > first.address_cycle) ? first.data_cycle : first.address_cycle;
      edge_number = int'(accepted - axi_first_high_edge + 1);
      note($sformatf("%s of %h presented from the AXI release, first ready at edge %0d, accepted at edge %0d",
                     first.is_write ? "write" : "read", first.address, axi_first_ready_edge, edge_number));
      if (edge_number != AXI_RESET_QUIET_EDGES + 1)
        fail($sformatf("transfer presented from the AXI release accepted at edge %0d, not %0d", edge_number,
                       AXI_RESET_QUIET_EDGES + 1));
    endtask

    // Assert both resets on one edge and release each after its own length
    task both_reset_pulse(int core_length, int axi_length);
      longint start;
      @(posedge bus.core_clk);
      start = cycle + 1;
      core_reset_request = 1;
      axi_reset_request = 1;
      plan_core_release(start + core_length);
      axi_release_at = start + 2 * axi_length;
      note($sformatf("core and AXI reset together for %0d and %0d AXI cycles", core_length, axi_length));
      wait_until_cycle(start + core_length);
      wait_until_cycle(axi_release_at);
      @(posedge bus.core_clk);
    endtask

    // Wait for every input to hold its full handout
    task wait_handout();
      bit full;
      longint limit = cycle + 400;
      do begin
        @(posedge bus.core_clk);
        full = 1;
        for (int port = 0; port < PORT_COUNT; port++)
          full = full && sender[port].credits_full() && receiver[port].handout_given;
        if (cycle > limit) begin
          fail("inputs did not hand out their credits");
          return;
        end
      end while (!full);
    endtask

    // Route configuration
    function void refresh_destinations();
      for (int source = 0; source < PORT_COUNT; source++) begin
        for (int output_port = 0; output_port < PORT_COUNT; output_port++)
          destinations[source][output_port].delete();
        for (int entry = 0; entry < model.route_depth; entry++) begin
          if (model.route_table[source][entry][4])
            destinations[source][int'(model.route_table[source][entry][3:0])].push_back(entry);
        end
      end
    endfunction

    // Map entries to ports by a random function, through the broadcast register
    task broadcast_routes(int count);
      int mapping [PORT_COUNT];
      if (count > model.route_depth)
        count = model.route_depth;
      for (int port = 0; port < PORT_COUNT; port++)
        mapping[port] = port;
      mapping.shuffle();
      note($sformatf("broadcast %0d route entries", count));
      for (int entry = 0; entry < count; entry++)
        write_check(broadcast_address(entry), {27'd0, 1'b1, 4'(mapping[entry % PORT_COUNT])} | ($urandom & 32'hFFFF_FFE0));
      refresh_destinations();
    endtask

    // Pick an entry that leads to the output, or to the next output that some entry reaches
    function int pick_destination(int source, int output_port);
      int count = destinations[source][output_port].size();
      for (int step = 1; step < PORT_COUNT && count == 0; step++) begin
        output_port = (output_port + 1) % PORT_COUNT;
        count = destinations[source][output_port].size();
      end
      if (count == 0) begin
        fail($sformatf("no route entry of input %0d leads to output %0d", source, output_port));
        return 0;
      end
      return destinations[source][output_port][$urandom % count];
    endfunction

    // Find an entry below the depth that is not valid in this input's table
    function int invalid_destination(int source);
      int entry;
      for (int attempt = 0; attempt < 64; attempt++) begin
        entry = int'($urandom % model.route_depth);
        if (!model.route_table[source][entry][4])
          return entry;
      end
      for (entry = 0; entry < model.route_depth; entry++) begin
        if (!model.route_table[source][entry][4])
          return entry;
      end
      fail($sformatf("input %0d has no invalid route entry", source));
      return 0;
    endfunction

    // Packets; the user field carries input and sequence so that headers are unique
    function logic [15:0] next_user(int source);
      logic [15:0] user = {4'(source), 12'(sequence_number[source])};
      sequence_number[source]++;
      return user;
    endfunction

    function void queue_packet(int source, int vc, logic [1:0] kind, int length, int destination);
      logic [31:0] flits[$];
      flits.push_back(make_header(kind, length, 3'($urandom), destination, next_user(source)));
      if (kind != KIND_MARKER) begin
        for (int index = 0; index < length; index++)
          flits.push_back($urandom);
      end
      sender[source].push_flits(vc, flits);
    endfunction

    function void queue_data(int source, int vc, int output_port, int length);
      queue_packet(source, vc, KIND_DATA, length, pick_destination(source, output_port));
    endfunction

    function void queue_marker(int source, int vc);
      queue_packet(source, vc, KIND_MARKER, 0, int'($urandom % 256));
    endfunction

    function void queue_markers(int source);
      for (int vc = 0; vc < VC_COUNT; vc++)
        queue_marker(source, vc);
    endfunction

    // Keep every enabled VC of every sender busy with data to its feed target
    function void feed();
      int target;
      if (!feed_enable)
        return;
      for (int source = 0; source < PORT_COUNT; source++) begin
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          if (!feed_vcs[source][vc])
            continue;
          while (sender[source].queue[vc].size() < 12) begin
            target = feed_random_target ? int'($urandom % PORT_COUNT) : feed_target[source];
            queue_data(source, vc, target, int'($urandom % (feed_max_length + 1)));
          end
        end
      end
    endfunction

    function void set_permutation();
      int order [PORT_COUNT];
      for (int port = 0; port < PORT_COUNT; port++)
        order[port] = port;
      order.shuffle();
      for (int port = 0; port < PORT_COUNT; port++)
        feed_target[port] = order[port];
    endfunction

    function void stall_all(logic [VC_COUNT-1:0] vcs);
      for (int port = 0; port < PORT_COUNT; port++)
        receiver[port].stall = vcs;
    endfunction

    // Wait until every offered flit has left or been dropped and every credit is home
    task drain(int limit = 6000);
      bit quiet;
      longint give_up = cycle + limit;
      feed_enable = 0;
      stall_all('0);
      do begin
        @(posedge bus.core_clk);
        quiet = model.drained() && master.idle();
        for (int port = 0; port < PORT_COUNT; port++)
          quiet = quiet && sender[port].queued() == 0 && sender[port].credits_full() && receiver[port].returns_idle();
        if (cycle > give_up) begin
          fail($sformatf("traffic did not drain in %0d cycles:%s", limit, model.describe_pending()));
          return;
        end
      end while (!quiet);

      // Let the counters settle
      wait_cycles(12);
    endtask

    // Compare every counter with the model, at rest
    task check_counters();
      note("read back all port counters");
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (int counter = 0; counter < 3; counter++)
          read_expect(counter_address(port, counter));
      end
    endtask

    // Compare the counters of a few random ports with the model, at rest
    task check_some_counters(int ports);
      int port;
      note($sformatf("read back the counters of %0d ports", ports));
      for (int index = 0; index < ports; index++) begin
        port = int'($urandom % PORT_COUNT);
        for (int counter = 0; counter < 3; counter++)
          read_expect(counter_address(port, counter));
      end
    endtask

    task check_masks();
      for (int port = 0; port < PORT_COUNT; port++) begin
        read_expect(mask_address(port));
        read_expect(live_mask_address(port));
      end
    endtask

    // Follow the design cycle counter again once live masks stop it running free
    task rebase_cycle_counter();
      logic [31:0] first;
      logic [31:0] second;
      logic [1:0] response;
      read_raw(ADDRESS_CYCLE, first, response);
      read_raw(ADDRESS_CYCLE, second, response);
      if (first !== second)
        fail($sformatf("design cycle counter moved from %0d to %0d with markers pending", first, second));
      model.design_cycle = second;
      model.design_cycle_exact = 1;
    endtask

    // Write all masks while no design cycle is open; they go live at once
    task write_masks(logic [15:0] masks [PORT_COUNT]);
      for (int port = 0; port < PORT_COUNT; port++)
        write_check(mask_address(port), {16'($urandom), masks[port]});
    endtask

    // Run to the end of a design cycle
    task wait_advance(int previous, int limit = 4000);
      longint give_up = cycle + limit;
      while (advances_seen <= previous) begin
        @(posedge bus.core_clk);
        if (cycle > give_up) begin
          fail($sformatf("design cycle did not advance in %0d cycles:%s", limit, model.describe_pending()));
          return;
        end
      end
    endtask

    // Start of every run: both resets, handout, identification
    task start_run(int receiver_handout = VC_DEPTH);
      logic [31:0] value;
      logic [1:0] response;
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (int vc = 0; vc < VC_COUNT; vc++)
          receiver[port].handout[vc] = receiver_handout;
      end
      axi_release_at = 2 * AXI_RESET_MIN_CYCLES + 2;
      plan_core_release(10);
      wait_until_cycle(axi_release_at);
      wait_until_cycle(10);

      // Read the identification first, since the route depth comes from it
      read_raw(ADDRESS_ID, value, response);
      if (response !== RESPONSE_OKAY || value[31:8] !== 24'h581000 || value[7:0] < 16 || value[7:0] > 192)
        fail($sformatf("identification register is %h with response %b", value, response));
      model.route_depth = int'(value[7:0]);
      note($sformatf("route depth %0d", model.route_depth));
      wait_handout();
    endtask

    // Throughput over one window, after a stall that leaves a backlog in every input
    task measure_window(string label, output real rate);
      longint start_flits;
      longint start_cycle;
      longint port_start [PORT_COUNT];
      int slowest;
      wait_cycles(150);

      // Stall every output until all of them have been blocked for a while
      stall_all('1);
      wait_outputs_blocked(30);
      stall_all('0);
      wait_cycles(200);
      start_flits = flits_accepted;
      start_cycle = cycle;
      for (int port = 0; port < PORT_COUNT; port++)
        port_start[port] = sender[port].total_sent();
      $display("FIGURE %s_start_ns %0.1f", label, $realtime);
      wait_cycles(800);
      $display("FIGURE %s_end_ns %0.1f", label, $realtime);
      rate = real'(flits_accepted - start_flits) / real'(PORT_COUNT * (cycle - start_cycle));
      note($sformatf("window %s: %0d flits in %0d cycles, %0.4f flits per port and cycle", label,
                     flits_accepted - start_flits, cycle - start_cycle, rate));

      // Name the slowest input, for a failing window
      slowest = 0;
      for (int port = 1; port < PORT_COUNT; port++) begin
        if (sender[port].total_sent() - port_start[port] < sender[slowest].total_sent() - port_start[slowest])
          slowest = port;
      end
      note($sformatf("slowest input %0d to output %0d: %0d flits", slowest, feed_target[slowest],
                     sender[slowest].total_sent() - port_start[slowest]));
    endtask

    // Wait until no output has sent a flit for the given number of cycles
    task wait_outputs_blocked(int quiet_cycles);
      longint total;
      longint last_total = -1;
      int quiet = 0;
      longint give_up = cycle + 2000;
      while (quiet < quiet_cycles && cycle < give_up) begin
        @(posedge bus.core_clk);
        total = 0;
        for (int port = 0; port < PORT_COUNT; port++)
          total = total + receiver[port].total_received();
        quiet = (total == last_total) ? quiet + 1 : 0;
        last_total = total;
      end
      if (quiet < quiet_cycles)
        fail("outputs kept sending against stalled credits");
    endtask

    // Random source masks in which every output takes at least one source
    function void random_masks(output logic [15:0] masks [PORT_COUNT]);
      for (int port = 0; port < PORT_COUNT; port++) begin
        masks[port] = 16'($urandom);
        if (masks[port] == 16'h0000)
          masks[port] = 16'h0001 << port;
      end
    endfunction

    // Queue a design cycle: data on every VC, the markers, and data behind them
    function void queue_design_cycle(int data_before, int data_after, bit random_targets,
                                     logic [15:0] marker_sources = 16'hFFFF);
      int count;
      for (int source = 0; source < PORT_COUNT; source++) begin
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          count = int'($urandom % (data_before + 1));
          for (int index = 0; index < count; index++)
            queue_data(source, vc, random_targets ? int'($urandom % PORT_COUNT) : feed_target[source],
                       int'($urandom % 8));
          if (!marker_sources[source])
            continue;
          queue_marker(source, vc);

          // Data behind a marker with no target may wait one advance more, which only a later cycle brings
          count = source_has_target(source) ? int'($urandom % (data_after + 1)) : 0;
          for (int index = 0; index < count; index++)
            queue_data(source, vc, int'($urandom % PORT_COUNT), int'($urandom % 8));
        end
      end
    endfunction

    function bit source_has_target(int source);
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (model.written_mask[port][source])
          return 1;
      end
      return 0;
    endfunction

    // Sustained permutation traffic, all VCs and then one VC per input
    task test_workload();
      real rate_all;
      real rate_single;
      logic [15:0] masks [PORT_COUNT];
      int previous;
      start_run();
      broadcast_routes(48);

      // Window with every VC in use
      feed_max_length = 7;
      feed_random_target = 0;
      set_permutation();
      for (int port = 0; port < PORT_COUNT; port++)
        feed_vcs[port] = 4'b1111;
      feed_enable = 1;
      note("permutation traffic on all VCs");
      measure_window("workload_all_vcs", rate_all);

      // Window with a single VC per input, streaming from its SRAM after the stall
      set_permutation();
      for (int port = 0; port < PORT_COUNT; port++)
        feed_vcs[port] = 4'b0001 << ($urandom % VC_COUNT);
      note("permutation traffic on one VC per input");
      measure_window("workload_one_vc", rate_single);
      drain();

      // Design cycles under traffic
      note("design cycles with every source at every output");
      for (int port = 0; port < PORT_COUNT; port++)
        masks[port] = 16'hFFFF;
      write_masks(masks);
      rebase_cycle_counter();
      for (int round = 0; round < 2; round++) begin
        previous = advances_seen;
        feed_random_target = 1;
        feed_enable = 1;
        wait_cycles(60);
        feed_enable = 0;
        queue_design_cycle(1, 1, 1);
        wait_advance(previous);
      end
      drain();
      read_expect(ADDRESS_CYCLE);
      check_counters();

      // Figures
      $display("FIGURE flits_per_port_cycle %0.4f", (rate_all < rate_single) ? rate_all : rate_single);
      $display("FIGURE cycles %0d", cycle);
      if (rate_all < MINIMUM_RATE || rate_single < MINIMUM_RATE)
        fail($sformatf("throughput %0.4f (all VCs) and %0.4f (one VC) below %0.2f", rate_all, rate_single,
                       MINIMUM_RATE));
    endtask

    // Isolated packets and markers on an idle switch
    task test_zero_load();
      logic [15:0] masks [PORT_COUNT];
      int output_port;
      int vc;
      int previous;
      int lengths [4] = '{0, 7, 2, 5};
      start_run();
      broadcast_routes(32);
      model.clear_figures();

      // Isolated heads from every input to every output
      note("isolated heads");
      for (int source = 0; source < PORT_COUNT; source++) begin
        output_port = (source * 7 + 3) % PORT_COUNT;
        vc = int'($urandom % VC_COUNT);
        queue_data(source, vc, output_port, int'($urandom % 8));
        drain(200);
        if (model.head_latency_samples != source + 1)
          fail("isolated head was not seen at its output");
        if (model.last_head_latency != ZERO_LOAD_LATENCY)
          fail($sformatf("isolated head from input %0d took %0d cycles, not %0d", source, model.last_head_latency,
                         ZERO_LOAD_LATENCY));
        note($sformatf("input %0d to output %0d VC %0d: head latency %0d", source, output_port, vc,
                       model.last_head_latency));
      end

      // Back-to-back packets and a marker on one VC, then the other markers of the cycle
      for (int round = 0; round < 3; round++) begin
        int source = int'($urandom % PORT_COUNT);
        for (int port = 0; port < PORT_COUNT; port++)
          masks[port] = 16'h0000;
        masks[(source + 1) % PORT_COUNT] = 16'h0001 << source;
        masks[(source + 6) % PORT_COUNT] = 16'h0001 << source;
        masks[(source + 11) % PORT_COUNT] = (16'h0001 << source) | (16'h0001 << ((source + 3) % PORT_COUNT));
        write_masks(masks);
        rebase_cycle_counter();
        previous = advances_seen;
        vc = int'($urandom % VC_COUNT);
        note($sformatf("back-to-back packets and a marker from input %0d on VC %0d", source, vc));
        for (int index = 0; index < 4; index++)
          queue_data(source, vc, int'($urandom % PORT_COUNT), lengths[index]);
        queue_marker(source, vc);
        drain(300);
        for (int lane = 0; lane < VC_COUNT; lane++) begin
          if (lane != vc) begin
            queue_marker(source, lane);
            drain(300);
          end
        end
        for (int lane = 0; lane < VC_COUNT; lane++) begin
          queue_marker((source + 3) % PORT_COUNT, lane);
          drain(300);
        end
        wait_advance(previous, 200);
        read_expect(ADDRESS_CYCLE);
        note($sformatf("worst head latency so far %0d over %0d heads", model.worst_head_latency,
                       model.head_latency_samples));
      end
      $display("FIGURE head_latency_cycles %0d", model.worst_head_latency);
      if (model.worst_head_latency != ZERO_LOAD_LATENCY || model.best_head_latency != ZERO_LOAD_LATENCY)
        fail($sformatf("heads without contention took %0d to %0d cycles, not %0d", model.best_head_latency,
                       model.worst_head_latency, ZERO_LOAD_LATENCY));
      if (model.worst_head_latency > MAXIMUM_HEAD_LATENCY)
        fail($sformatf("head latency %0d above %0d", model.worst_head_latency, MAXIMUM_HEAD_LATENCY));
      check_some_counters(4);
    endtask

    // A VC streaming from its SRAM while headers arrive on the other VCs
    task test_interleave();
      int stream_target [PORT_COUNT];
      longint free_run_end;
      start_run(8);
      broadcast_routes(48);
      for (int round = 0; round < 3; round++) begin
        note($sformatf("round %0d: backlog on VC %0d, then arrivals on the other VCs", round, round));
        set_permutation();
        stream_target = feed_target;
        for (int port = 0; port < PORT_COUNT; port++) begin
          sender[port].random_vc = 1;
          for (int index = 0; index < 8; index++)
            queue_data(port, round, stream_target[port], 7);
        end
        stall_all(4'b0001 << round);
        wait_cycles(90);

        // Release the stream and send short packets on the other VCs
        set_permutation();
        stall_all('0);
        for (int port = 0; port < PORT_COUNT; port++) begin
          for (int index = 0; index < 12; index++) begin
            int lane = (round + 1 + int'($urandom % 3)) % VC_COUNT;
            queue_data(port, lane, feed_target[port], int'($urandom % 3));
          end
        end
        drain();
      end

      // Random mix with contention, idle cycles, stalls and late credits
      note("random mix with contention and stalls");
      feed_random_target = 1;
      feed_max_length = 7;
      for (int port = 0; port < PORT_COUNT; port++) begin
        feed_vcs[port] = 4'b1111;
        sender[port].idle_percent = int'($urandom % 30);
        receiver[port].return_delay_max = int'($urandom % 4);
      end
      feed_enable = 1;
      for (int step = 0; step < 40; step++) begin
        for (int port = 0; port < PORT_COUNT; port++)
          receiver[port].stall = ($urandom % 4 == 0) ? 4'($urandom) : 4'b0000;
        wait_cycles(25);
      end
      drain();
      check_counters();
      check_vc_turns();

      // Let the design cycle counter pass 2^15 with every mask 0, reading it on the way
      note("design cycle counter running free past 32768");
      free_run_end = switch_release_cycle + FREE_RUN_CYCLES;
      while (cycle < free_run_end) begin
        wait_until_cycle((cycle + FREE_RUN_READ_CYCLES < free_run_end) ? cycle + FREE_RUN_READ_CYCLES : free_run_end);
        check_running_cycle_counter();
      end
    endtask

    // Two inputs keep VC 0 and VC 1 busy with one-flit packets to output 0, which has credits to spare
    // The output alternates between the inputs, and each input takes its ready VCs in turn, so every one of
    // the four input VCs gets about a quarter of the output.
    task check_vc_turns();
      longint start_sent [2][2];
      longint sent;
      note("inputs 0 and 1 on VC 0 and VC 1 into output 0");
      for (int port = 0; port < PORT_COUNT; port++) begin
        feed_vcs[port] = 4'b0000;
        sender[port].idle_percent = 0;
        sender[port].random_vc = 0;
        receiver[port].return_delay_max = 0;
        receiver[port].stall = '0;
      end

      // Give output 0 the full 64 credits on both VCs
      for (int vc = 0; vc < 2; vc++)
        receiver[0].pending[vc] = receiver[0].pending[vc] + VC_DEPTH - receiver[0].handout[vc];
      feed_random_target = 0;
      feed_max_length = 0;
      for (int source = 0; source < 2; source++) begin
        feed_target[source] = 0;
        feed_vcs[source] = 4'b0011;
      end
      feed_enable = 1;
      wait_cycles(200);
      for (int source = 0; source < 2; source++) begin
        for (int vc = 0; vc < 2; vc++)
          start_sent[source][vc] = sender[source].flits_sent[vc];
      end
      wait_cycles(2000);
      for (int source = 0; source < 2; source++) begin
        for (int vc = 0; vc < 2; vc++) begin
          sent = sender[source].flits_sent[vc] - start_sent[source][vc];
          note($sformatf("input %0d VC %0d: %0d flits in 2000 cycles", source, vc, sent));
          if (sent < 250)
            fail($sformatf("input %0d VC %0d got %0d flits through output 0 in 2000 cycles, while both inputs kept both VCs ready",
                           source, vc, sent));
        end
      end
      drain();
    endtask

    // Dropped packets behind a backlog, then markers that must still end the cycle
    task test_misroute();
      logic [15:0] masks [PORT_COUNT];
      int previous;
      int choice;
      start_run(8);
      broadcast_routes(32);

      // Take some entries out of each table
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (int index = 0; index < 2; index++)
          write_check(route_address(port, int'($urandom % 16)), 32'h0000_0000);
      end
      refresh_destinations();
      random_masks(masks);
      write_masks(masks);
      rebase_cycle_counter();

      for (int round = 0; round < 3; round++) begin
        note($sformatf("round %0d: misrouted, out-of-range and reserved packets behind a backlog", round));
        previous = advances_seen;
        stall_all('1);
        for (int source = 0; source < PORT_COUNT; source++) begin
          for (int vc = 0; vc < VC_COUNT; vc++) begin
            for (int index = 0; index < 10; index++) begin
              choice = int'($urandom % 10);
              if (choice < 4)
                queue_data(source, vc, int'($urandom % PORT_COUNT), int'($urandom % 8));
              else if (choice < 6)
                queue_packet(source, vc, KIND_DATA, int'($urandom % 8), invalid_destination(source));
              else if (choice < 7 && model.route_depth < 256)
                queue_packet(source, vc, KIND_DATA, int'($urandom % 8),
                             model.route_depth + int'($urandom % (256 - model.route_depth)));
              else
                queue_packet(source, vc, 2'(2 + $urandom % 2), int'($urandom % 8), int'($urandom % 256));
            end
            queue_marker(source, vc);
            if (source_has_target(source))
              queue_data(source, vc, int'($urandom % PORT_COUNT), int'($urandom % 8));
          end
        end
        wait_cycles(120);
        stall_all('0);
        wait_advance(previous);
        drain();
        read_expect(ADDRESS_CYCLE);
      end
      check_counters();
    endtask

    function bit senders_busy();
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (sender[port].queued() != 0)
          return 1;
      end
      return 0;
    endfunction

    // Wait until the senders are empty and the outputs have sent every flit that the model expects
    task wait_outputs_idle(int limit = 2000);
      longint give_up = cycle + limit;
      while (model.pending_flits() != 0 || model.markers_open != 0 || senders_busy()) begin
        @(posedge bus.core_clk);
        if (cycle > give_up) begin
          fail($sformatf("outputs did not finish in %0d cycles:%s", limit, model.describe_pending()));
          return;
        end
      end
      wait_cycles(4);
    endtask

    // Use up the credits of one output so that its markers wait
    task block_output(int output_port, int source);
      receiver[output_port].stall = '1;
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        for (int index = 0; index < receiver[output_port].handout[vc]; index++)
          queue_data(source, vc, output_port, 0);
      end
      wait_outputs_idle();
    endtask

    // Queue one marker on every VC of each listed source
    function void queue_markers_of(int sources [$]);
      foreach (sources[index])
        queue_markers(sources[index]);
    endfunction

    // Mask writes inside design cycles, and on the edge of the first marker
    task test_mask_write();
      logic [15:0] masks [PORT_COUNT];
      logic [15:0] live [PORT_COUNT];
      logic [15:0] old_mask;
      logic [15:0] new_mask;
      logic [31:0] value;
      logic [1:0] response;
      xbar_axi_transfer transfer;
      xbar_packet marker;
      int order [PORT_COUNT];
      int first_source;
      int second_source;
      int third_source;
      int filler;
      int previous;
      longint marker_cycle;
      longint write_start;
      longint write_done;
      string outcomes;
      start_run(4);
      broadcast_routes(32);

      // Three enabled sources, and a filler that is never enabled; disabled sources stay silent
      for (int port = 0; port < PORT_COUNT; port++)
        order[port] = port;
      order.shuffle();
      first_source = order[0];
      second_source = order[1];
      third_source = order[2];
      filler = order[3];

      // Masks written outside a design cycle go live at once
      for (int port = 0; port < PORT_COUNT; port++)
        masks[port] = 16'h0000;
      masks[1] = 16'h0001 << first_source;
      masks[5] = (16'h0001 << first_source) | (16'h0001 << second_source);
      masks[7] = 16'h0001 << second_source;
      masks[9] = 16'h0001 << third_source;
      note("masks written outside a design cycle go live at once");
      write_masks(masks);
      check_masks();
      rebase_cycle_counter();
      previous = advances_seen;
      queue_markers_of('{first_source, second_source, third_source});
      wait_advance(previous);
      drain();
      read_expect(ADDRESS_CYCLE);

      // A write after the first marker was counted waits for the advance
      note("mask write after a marker was counted");
      previous = advances_seen;
      queue_data(first_source, 0, 3, 2);
      queue_marker(first_source, 0);
      wait_outputs_idle();
      write_check(mask_address(1), {16'h0000, masks[1] | (16'h0001 << second_source)});
      read_expect(live_mask_address(1));
      read_expect(ADDRESS_CYCLE);
      for (int vc = 1; vc < VC_COUNT; vc++)
        queue_marker(first_source, vc);
      queue_markers_of('{second_source, third_source});
      wait_advance(previous);
      drain();
      check_masks();
      read_expect(ADDRESS_CYCLE);
      previous = advances_seen;
      queue_markers_of('{first_source, second_source, third_source});
      wait_advance(previous);
      drain();

      // A cleared bit must not end the cycle while its marker waits at a blocked output
      note("mask bit cleared while a marker waits at a blocked output");
      previous = advances_seen;
      block_output(5, filler);
      queue_markers_of('{first_source, second_source, third_source});
      for (int vc = 0; vc < VC_COUNT; vc++)
        queue_data(second_source, vc, 2, 3);
      wait_cycles(60);
      write_check(mask_address(5), 32'h0000_0001 << second_source);
      read_expect(live_mask_address(5));
      wait_cycles(40);
      read_expect(ADDRESS_CYCLE);
      if (advances_seen != previous)
        fail("design cycle advanced while a marker waited at a blocked output");
      receiver[5].stall = '0;
      wait_advance(previous);
      drain();
      check_masks();
      read_expect(ADDRESS_CYCLE);

      // A set bit after the source's markers passed must not hang the cycle
      note("mask bit set after the source's markers passed");
      previous = advances_seen;
      queue_markers(second_source);
      wait_outputs_idle();
      write_check(mask_address(9), {16'h0000, (16'h0001 << third_source) | (16'h0001 << second_source)});
      read_expect(live_mask_address(9));
      read_expect(ADDRESS_CYCLE);
      queue_markers_of('{first_source, third_source});
      wait_advance(previous);
      drain();
      check_masks();
      previous = advances_seen;
      queue_markers_of('{first_source, second_source, third_source});
      wait_advance(previous);
      drain();
      read_expect(ADDRESS_CYCLE);

      // Sweep a write of one mask bit of the second source across its marker, the first of the cycle
      note("mask write swept across the first marker of a cycle");
      axi_random_waits = 0;
      outcomes = "";
      for (int offset = -20; offset <= 12; offset++) begin
        if (offset > -20 && offset < -6)
          continue;
        old_mask = model.written_mask[1];
        new_mask = old_mask ^ (16'h0001 << second_source);
        previous = advances_seen;
        model.defer_markers = 1;
        transfer = make_write(mask_address(1), {16'h0000, new_mask}, 4'hF);
        if (offset < 0) begin
          queue_marker(second_source, 0);
          wait_cycles(-offset);
        end
        write_start = cycle;
        axi_start(transfer);
        if (offset >= 0) begin
          wait_cycles(offset);
          queue_marker(second_source, 0);
        end
        axi_finish(transfer);
        write_done = cycle;
        if (judge_transfer(transfer, RESPONSE_OKAY, '0, 0))
          model.apply_write(mask_address(1), {16'h0000, new_mask});
        wait_cycles(16);

        // Read which mask the cycle took, and hold it to the order of events
        read_raw(live_mask_address(1), value, response);
        marker = model.deferred_marker(second_source, 0);
        if (marker == null) begin
          fail($sformatf("swept marker from input %0d is not waiting for its mask", second_source));
          return;
        end
        marker_cycle = marker.header_cycle;
        if (value[15:0] !== old_mask && value[15:0] !== new_mask)
          fail($sformatf("live mask 1 is %h, neither %h nor %h", value[15:0], old_mask, new_mask));
        if (marker_cycle > write_done && value[15:0] !== new_mask)
          fail($sformatf("live mask 1 stayed %h for a marker sent after the write completed", value[15:0]));
        if (marker_cycle + 16 < write_start && value[15:0] !== old_mask)
          fail($sformatf("live mask 1 became %h with a marker of the cycle already at its head", value[15:0]));
        outcomes = {outcomes, (value[15:0] === new_mask) ? "N" : "O"};
        for (int port = 0; port < PORT_COUNT; port++)
          live[port] = model.live_mask[port];
        live[1] = value[15:0];
        model.set_live_masks(live);
        check(model.release_deferred());

        // Finish the cycle under the mask it took
        for (int vc = 1; vc < VC_COUNT; vc++)
          queue_marker(second_source, vc);
        queue_markers_of('{first_source, third_source});
        wait_advance(previous);
        drain();
        read_expect(live_mask_address(1));
        read_expect(ADDRESS_CYCLE);
      end
      note($sformatf("live mask taken per offset -20, -6..12 (O old, N new): %s", outcomes));
      axi_random_waits = 1;
      check_some_counters(4);
    endtask

    // Sources that some written mask enables
    function logic [15:0] enabled_sources();
      logic [15:0] sources = 16'h0000;
      for (int port = 0; port < PORT_COUNT; port++)
        sources = sources | model.written_mask[port];
      return sources;
    endfunction

    // One enabled output at a time, each taking markers from its own source alone
    // The next output's mask is written while the cycle is open, so that it goes live at the advance.
    task sweep_single_outputs();
      int previous;
      note("one enabled output at a time, with a single source each");
      write_check(mask_address(0), {16'($urandom), 16'h0001});
      read_expect(live_mask_address(0));
      rebase_cycle_counter();
      for (int port = 0; port < PORT_COUNT; port++) begin
        previous = advances_seen;

        // Send three markers; the counter must hold while the fourth is missing
        for (int vc = 0; vc < VC_COUNT - 1; vc++)
          queue_marker(port, vc);
        wait_outputs_idle();
        read_expect(ADDRESS_CYCLE);

        // Move the mask to the next output; both writes wait for the advance
        if (port < PORT_COUNT - 1) begin
          write_check(mask_address(port + 1), {16'($urandom), 16'h0001 << (port + 1)});
          write_check(mask_address(port), {16'($urandom), 16'h0000});
          read_expect(live_mask_address(port));
          read_expect(live_mask_address(port + 1));
        end
        read_expect(ADDRESS_CYCLE);
        if (advances_seen != previous)
          fail($sformatf("design cycle advanced with three of four markers at output %0d", port));

        // Send the last marker; the counter must move by exactly one
        queue_marker(port, VC_COUNT - 1);
        wait_advance(previous, 300);
        wait_cycles(8);
        read_expect(ADDRESS_CYCLE);
        if (port < PORT_COUNT - 1)
          read_expect(live_mask_address(port + 1));
        read_expect(live_mask_address(port));
        read_expect(ADDRESS_CYCLE);
        if (advances_seen != previous + 1)
          fail($sformatf("output %0d closed %0d design cycles, not one", port, advances_seen - previous));
      end
    endtask

    // Design cycles with changing masks, targetless markers and data held behind markers
    task test_design_cycle();
      logic [15:0] masks [PORT_COUNT];
      logic [15:0] marker_sources;
      int previous;
      start_run();
      broadcast_routes(32);
      sweep_single_outputs();
      for (int round = 0; round < 6; round++) begin
        case (round)
          0, 5: random_masks(masks);
          2: begin
            for (int port = 0; port < PORT_COUNT; port++)
              masks[port] = 16'hFFFF;
          end
          3: begin
            for (int port = 0; port < PORT_COUNT; port++)
              masks[port] = 16'($urandom) & 16'h00FF;
            masks[0] = masks[0] | 16'h00FF;
          end
          default: ;
        endcase
        if (round != 1 && round != 4) begin
          note($sformatf("round %0d: new masks outside the cycle", round));
          write_masks(masks);
          if (round == 0)
            rebase_cycle_counter();
          if (round == 0 || round == 3)
            check_masks();
        end

        // Disabled sources send markers with no target in round 3, and stay silent in round 4 so that
        // round 5 may enable them again
        marker_sources = enabled_sources();
        if (round == 3) begin
          note("markers with no target from inputs 8 to 15");
          marker_sources = 16'hFFFF;
        end
        previous = advances_seen;
        queue_design_cycle(3, 2, 1, marker_sources);
        wait_advance(previous);
        drain();
        read_expect(ADDRESS_CYCLE);
      end

      // Two cycles queued at once: the second set of markers waits behind the first
      note("two design cycles queued back to back");
      previous = advances_seen;
      marker_sources = enabled_sources();
      queue_design_cycle(2, 0, 1, marker_sources);
      queue_design_cycle(2, 1, 1, marker_sources);
      wait_advance(previous + 1);
      drain();
      read_expect(ADDRESS_CYCLE);
      check_masks();
      check_counters();
    endtask

    // Read a counter while traffic runs: it may only move forward and trail the model
    task read_counter_live(int port, int counter);
      logic [31:0] value;
      logic [1:0] response;
      logic [31:0] upper;
      bit exact;
      read_raw(counter_address(port, counter), value, response);
      upper = model.read_value(counter_address(port, counter), exact);
      if (counter == 1)
        upper = upper + 4;
      if (response !== RESPONSE_OKAY)
        fail($sformatf("counter %0d of port %0d answered %b", counter, port, response));
      if (value < last_counts[counter] || value > upper)
        fail($sformatf("counter %0d of port %0d read %0d, outside %0d to %0d", counter, port, value,
                       last_counts[counter], upper));
      last_counts[counter] = value;
    endtask

    // Read the design cycle counter while every mask is 0, when it counts every cycle from the release edge
    task check_running_cycle_counter();
      xbar_axi_transfer transfer = make_read(ADDRESS_CYCLE);
      longint lower;
      longint upper;
      axi_start(transfer);
      axi_finish(transfer);
      lower = 2 * transfer.address_cycle + axi_core_base - switch_release_cycle - 2;
      upper = 2 * transfer.end_cycle + axi_core_base - switch_release_cycle + 2;
      if (transfer.response !== RESPONSE_OKAY || longint'(transfer.read_data) < lower ||
          longint'(transfer.read_data) > upper)
        fail($sformatf("design cycle counter read %0d with %b, expected %0d to %0d cycles after the release",
                       transfer.read_data, transfer.response, lower, upper));
    endtask

    // Check the state that a core reset leaves, through the registers
    task check_core_reset_state(bit full);
      int port;
      note("registers after the core reset");
      check_running_cycle_counter();
      if (full) begin
        check_masks();
        check_counters();
      end
      for (int index = 0; index < (full ? PORT_COUNT : 4); index++) begin
        port = full ? index : int'($urandom % PORT_COUNT);
        read_expect(route_address(port, int'($urandom % model.route_depth)));
        if (!full) begin
          read_expect(mask_address(port));
          read_expect(counter_address(port, int'($urandom % 3)));
        end
      end
    endtask

    // Core reset alone in mid-traffic, with an AXI transfer in flight
    task test_reset_core();
      logic [15:0] masks [PORT_COUNT];
      xbar_axi_transfer transfer;
      xbar_axi_transfer first;
      int old_entries [PORT_COUNT];
      logic [1:0] expected_response;
      bit exact;
      garbage_in_reset = 1;
      start_run();
      for (int round = 0; round < 2; round++) begin
        broadcast_routes(32);
        random_masks(masks);
        write_masks(masks);
        feed_random_target = 1;
        feed_max_length = 7;
        for (int port = 0; port < PORT_COUNT; port++)
          feed_vcs[port] = 4'b1111;
        feed_enable = 1;
        wait_cycles(100 + int'($urandom % 200));

        // Put a transfer in flight and reset the core under it
        note($sformatf("round %0d: core reset in mid-traffic", round));
        transfer = (round == 1) ? make_read(route_address(round, 3)) :
                                  make_write(route_address(round, 3 + round), 32'h0000_0013, 4'hF);
        expected_response = transfer.is_write ? model.write_response(transfer.address, transfer.strobe) :
                                                model.read_response(transfer.address);
        axi_start(transfer);
        wait_cycles(int'($urandom % 14));
        feed_enable = 0;
        for (int port = 0; port < PORT_COUNT; port++)
          old_entries[port] = pick_destination(port, int'($urandom % PORT_COUNT));
        core_reset_pulse(CORE_RESET_MIN_CYCLES + int'($urandom % 16));

        // Access in the first cycle after the release, on the channel left free
        first = transfer.is_write ? make_read(route_address(round, 0)) :
                                    make_write(broadcast_address(0), 32'h0000_0010 | round, 4'hF);
        axi_start(first);
        axi_finish(transfer);
        void'(judge_transfer(transfer, expected_response, '0, 0));
        axi_finish(first);
        if (judge_transfer(first, RESPONSE_OKAY, model.read_value(first.address, exact), 1) && first.is_write)
          model.apply_write(broadcast_address(0), first.data);
        if (transfer.is_write)
          write_check(broadcast_address(0), 32'h0000_0010 | round);
        read_expect(route_address(round, 0));
        check_core_reset_state(round == 0);

        // Entries written before the reset are gone, so their packets drop
        for (int port = 0; port < PORT_COUNT; port++)
          queue_packet(port, int'($urandom % VC_COUNT), KIND_DATA, int'($urandom % 8), old_entries[port]);
        refresh_destinations();
        for (int port = 0; port < PORT_COUNT; port++)
          queue_data(port, int'($urandom % VC_COUNT), round, int'($urandom % 8));
        drain();
      end
      check_counters();
      garbage_in_reset = 0;
    endtask

    // AXI reset alone while traffic runs and configuration stays
    task test_reset_axi();
      logic [15:0] masks [PORT_COUNT];
      xbar_axi_transfer transfer;
      xbar_axi_transfer first;
      logic [31:0] value;
      logic [31:0] old_value;
      logic [1:0] response;
      bit exact;
      start_run();
      broadcast_routes(32);
      random_masks(masks);
      write_masks(masks);
      feed_max_length = 7;
      set_permutation();
      for (int port = 0; port < PORT_COUNT; port++)
        feed_vcs[port] = 4'b1111;
      feed_enable = 1;
      last_counts = '{default: 0};
      for (int round = 0; round < 4; round++) begin
        wait_cycles(50 + int'($urandom % 100));

        // Reset the AXI domain under a mask write or a counter read; no markers run, so masks go live at once
        old_value = model.read_value(mask_address(8 + round), exact);
        transfer = (round % 2 == 0) ? make_write(mask_address(8 + round), $urandom, 4'hF) :
                                      make_read(counter_address(round, 0));
        axi_start(transfer);
        wait_cycles(int'($urandom % 16));
        note($sformatf("round %0d: AXI reset in mid-transfer", round));
        first = (round % 2 == 0) ? make_prompt(0, ADDRESS_ID, '0) :
                                   make_prompt(1, mask_address(round), {16'($urandom), 16'h0001 << round});
        axi_reset_pulse(AXI_RESET_MIN_CYCLES + int'($urandom % 6), first);

        // Access in the first cycle after the release must see its own register
        finish_first_after_axi_reset(first);
        if (first.is_write) begin
          if (judge_transfer(first, RESPONSE_OKAY, '0, 0))
            model.apply_write(first.address, first.data);
        end
        else
          void'(judge_transfer(first, RESPONSE_OKAY, model.id_value(), 1));
        if (!transfer.aborted && transfer.is_write && judge_transfer(transfer, RESPONSE_OKAY, '0, 0))
          model.apply_write(transfer.address, transfer.data);
        if (transfer.is_write) begin
          read_raw(transfer.address, value, response);
          if (response !== RESPONSE_OKAY || (value !== old_value && value !== (transfer.data & 32'hFFFF)))
            fail($sformatf("mask written across an AXI reset reads %h, neither %h nor %h", value, old_value,
                           transfer.data & 32'hFFFF));
          if (value !== old_value)
            model.apply_write(transfer.address, value);
        end
        read_expect(mask_address(round));
        for (int counter = 0; counter < 3; counter++)
          read_counter_live(0, counter);
      end
      drain();
      check_counters();
      check_masks();
      check_reset_before_handshake();
    endtask

    // Assert the AXI reset after awready and wready rise and before the axi_clk edge that would take the write
    // The slave is in reset from then on and its ready outputs are low at that edge, so no handshake takes place
    // and no register may change. In reset the master drives its valids low and may drive any value on the
    // other signals, here a full strobe and the address and data of another route entry.
    task check_reset_before_handshake();
      xbar_axi_transfer transfer;
      logic [15:0] target;
      logic [15:0] other;
      logic [31:0] old_target;
      logic [31:0] old_other;
      logic [31:0] value;
      logic [1:0] response;
      for (int round = 0; round < 4; round++) begin
        target = route_address(round, 5);
        other = route_address(round, 9);
        read_raw(target, old_target, response);
        read_raw(other, old_other, response);
        note($sformatf("round %0d: AXI reset before the handshake of a write to %h", round, target));
        transfer = make_prompt(1, target, old_target ^ 32'h0000_001F);
        axi_start(transfer);

        // Find the axi_clk edge that raises the ready outputs
        do begin
          @(posedge bus.core_clk);
          #(period_ns / 8.0);
        end while (!(bus.axi_clk === 1'b1 && bus.s_axil_awready === 1'b1 && bus.s_axil_wready === 1'b1));

        // Reset a quarter cycle after the next core edge, half an AXI cycle before the handshake edge
        idle_awaddr = other;
        idle_wdata = old_other ^ 32'h0000_001F;
        idle_wstrb = 4'hF;
        idle_bus_fixed = 1;
        @(posedge bus.core_clk);
        axi_reset_request = 1;
        axi_release_at = cycle + 1 + 2 * AXI_RESET_MIN_CYCLES;
        wait_until_cycle(axi_release_at);
        @(posedge bus.core_clk);
        idle_bus_fixed = 0;
        if (!transfer.aborted)
          fail($sformatf("write of %h was accepted across an AXI reset asserted before its handshake edge", target));

        // Neither entry may have changed
        read_raw(other, value, response);
        if (response !== RESPONSE_OKAY || value !== old_other)
          fail($sformatf("route entry %h reads %h after an AXI reset asserted before the handshake of a write to %h, expected %h",
                         other, value, target, old_other));
        read_raw(target, value, response);
        if (response !== RESPONSE_OKAY || value !== old_target)
          fail($sformatf("route entry %h reads %h after an AXI reset cut its write before the handshake, expected %h",
                         target, value, old_target));
      end
    endtask

    // Resets at their minimum length, alone and together, from random activity
    task test_reset_min();
      logic [15:0] masks [PORT_COUNT];
      xbar_axi_transfer transfer;
      int kind;
      int kinds [3] = '{0, 1, 2};
      bit full_check = 1;
      garbage_in_reset = 1;
      start_run();
      kinds.shuffle();
      for (int round = 0; round < 3; round++) begin
        kind = kinds[round];

        // Random activity from a random point
        broadcast_routes(16 + int'($urandom % 16));
        for (int index = 0; index < 4; index++)
          write_check(route_address(int'($urandom % PORT_COUNT), int'($urandom % 16)), $urandom);
        refresh_destinations();
        random_masks(masks);
        write_masks(masks);
        feed_random_target = 1;
        feed_max_length = int'($urandom % 8);
        for (int port = 0; port < PORT_COUNT; port++) begin
          feed_vcs[port] = 4'($urandom) | 4'b0001;
          sender[port].idle_percent = int'($urandom % 40);
          receiver[port].stall = ($urandom % 3 == 0) ? 4'($urandom) : 4'b0000;
        end
        feed_enable = 1;
        wait_cycles(20 + int'($urandom % 200));
        transfer = make_write(mask_address(int'($urandom % PORT_COUNT)), $urandom, 4'hF);
        axi_start(transfer);
        wait_cycles(int'($urandom % 12));

        // Reset, then an access in the first cycle after
        feed_enable = 0;
        case (kind)
          0: core_reset_pulse(CORE_RESET_MIN_CYCLES);
          1: axi_reset_pulse(AXI_RESET_MIN_CYCLES);
          default: both_reset_pulse(CORE_RESET_MIN_CYCLES, AXI_RESET_MIN_CYCLES);
        endcase
        read_expect(ADDRESS_ID);
        if (kind == 1) begin
          if (!transfer.aborted && judge_transfer(transfer, RESPONSE_OKAY, '0, 0))
            model.apply_write(transfer.address, transfer.data);
          if (transfer.aborted) begin
            logic [31:0] value;
            logic [1:0] response;
            read_raw(transfer.address, value, response);
            model.apply_write(transfer.address, value);
          end
          note("AXI reset kept the configuration and the traffic");
          check_masks();
        end
        else begin
          if (!transfer.aborted)
            void'(judge_transfer(transfer, RESPONSE_OKAY, '0, 0));
          check_core_reset_state(full_check);
          full_check = 0;
          wait_handout();
        end
        for (int port = 0; port < PORT_COUNT; port++)
          sender[port].idle_percent = 0;
        drain();
      end
      garbage_in_reset = 0;

      // Traffic after the last reset
      broadcast_routes(16);
      feed_random_target = 1;
      feed_enable = 1;
      wait_cycles(100);
      drain();
      for (int counter = 0; counter < 3; counter++)
        read_expect(counter_address(int'($urandom % PORT_COUNT), counter));
    endtask

    // A reset in each cycle of a transfer between the clocks
    task test_reset_crossing();
      xbar_axi_transfer transfer;
      xbar_axi_transfer first;
      logic [31:0] value;
      logic [31:0] old_value;
      logic [1:0] response;
      bit exact;
      int length [2];
      string kind_name;
      start_run();
      axi_random_waits = 0;

      // Measure one undisturbed write and read in core cycles
      for (int op = 0; op < 2; op++) begin
        transfer = (op == 0) ? make_write(mask_address(3), 32'h0000_00A5, 4'hF) : make_read(mask_address(3));
        axi_start(transfer);
        axi_finish(transfer);
        if (op == 0 && judge_transfer(transfer, RESPONSE_OKAY, '0, 0))
          model.apply_write(mask_address(3), 32'h0000_00A5);
        length[op] = int'(cycle - transfer.start_cycle);
        note($sformatf("undisturbed %s takes %0d core cycles", (op == 0) ? "write" : "read", length[op]));
      end

      for (int kind = 0; kind < 2; kind++) begin
        for (int op = 0; op < 2; op++) begin
          kind_name = (kind == 0) ? "core" : "AXI";
          note($sformatf("%s reset in each cycle of a %s", kind_name, (op == 0) ? "write" : "read"));
          for (int offset = 0; offset <= length[op] + 1; offset++) begin
            old_value = model.read_value(mask_address(3), exact);
            transfer = (op == 0) ? make_write(mask_address(3), {16'h0000, 16'(offset * 4099 + 1)}, 4'hF) :
                                   make_read(mask_address(3));
            axi_start(transfer);
            wait_cycles(offset);
            if (kind == 0) begin
              core_reset_pulse(CORE_RESET_MIN_CYCLES);
              read_raw(mask_address(4), value, response);
            end
            else begin
              first = make_prompt(0, mask_address(4), '0);
              axi_reset_pulse(AXI_RESET_MIN_CYCLES, first);
              finish_first_after_axi_reset(first);
              value = first.read_data;
              response = first.response;
            end

            // The first access after the release must get its own answer
            if (response !== RESPONSE_OKAY || value !== {16'h0000, model.written_mask[4]})
              fail($sformatf("first read after the %s reset gave %h with %b", kind_name, value, response));
            axi_finish(transfer);
            if (kind == 0) begin
              void'(judge_transfer(transfer, RESPONSE_OKAY, {16'h0000, old_value[15:0]}, 0));
              read_expect(mask_address(3));
            end
            else begin
              if (!transfer.aborted && judge_transfer(transfer, RESPONSE_OKAY, old_value, 1) && op == 0)
                model.apply_write(transfer.address, transfer.data);
              read_raw(mask_address(3), value, response);
              if (value !== old_value && !(op == 0 && value === (transfer.data & 32'hFFFF)))
                fail($sformatf("mask 3 reads %h after the AXI reset, expected %h", value, old_value));
              model.apply_write(mask_address(3), value);
            end

            // Give the next offset a known mask
            if (kind == 0)
              write_check(mask_address(3), 32'h0000_00A5);
          end
        end
      end
      axi_random_waits = 1;
      broadcast_routes(16);
      feed_random_target = 1;
      feed_max_length = 7;
      for (int port = 0; port < PORT_COUNT; port++)
        feed_vcs[port] = 4'b1111;
      feed_enable = 1;
      wait_cycles(80);
      drain();
      check_some_counters(2);
    endtask

    // Link partners released up to 15 cycles before or after the switch
    task test_credit_release();
      start_run();
      for (int round = 0; round < 3; round++) begin
        for (int port = 0; port < PORT_COUNT; port++) begin
          case (round)
            0: begin
              sender_release_offset[port] = -15 + 2 * port;
              receiver_release_offset[port] = 15 - 2 * port;
            end
            1: begin
              sender_release_offset[port] = 15 - 2 * port;
              receiver_release_offset[port] = -15 + 2 * port;
            end
            default: begin
              sender_release_offset[port] = int'($urandom % 31) - 15;
              receiver_release_offset[port] = int'($urandom % 31) - 15;
            end
          endcase
        end
        note($sformatf("round %0d: partners released up to 15 cycles apart from the switch", round));
        stall_all('1);

        // Give the outputs the largest credit count they take in the last round
        for (int port = 0; port < PORT_COUNT; port++) begin
          for (int vc = 0; vc < VC_COUNT; vc++)
            receiver[port].handout[vc] = (round == 2) ? 127 : VC_DEPTH;
        end
        core_reset_pulse(CORE_RESET_MIN_CYCLES);
        for (int port = 0; port < PORT_COUNT; port++) begin
          sender_release_offset[port] = 0;
          receiver_release_offset[port] = 0;
        end
        broadcast_routes(16);
        wait_handout();

        // Offer more than the downstream credits; each output must use every one of them
        set_permutation();
        for (int port = 0; port < PORT_COUNT; port++) begin
          for (int vc = 0; vc < VC_COUNT; vc++) begin
            for (int index = 0; index < receiver[port].handout[vc] / 8 + 2; index++)
              queue_data(port, vc, feed_target[port], 7);
          end
        end
        wait_outputs_blocked(60);
        for (int port = 0; port < PORT_COUNT; port++) begin
          for (int vc = 0; vc < VC_COUNT; vc++) begin
            if (receiver[port].flits_received[vc] != receiver[port].handout[vc])
              fail($sformatf("output %0d sent %0d flits on VC %0d against %0d credits", port,
                             receiver[port].flits_received[vc], vc, receiver[port].handout[vc]));
          end
        end
        drain();
      end
      check_some_counters(4);
    endtask

    // Write that must be refused, with the register unchanged after it
    task refused_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
      xbar_axi_transfer transfer = make_write(address, data, strobe);
      axi_start(transfer);
      axi_finish(transfer);
      if (transfer.response !== RESPONSE_SLVERR)
        fail($sformatf("write of %h with strobe %b answered %b, not SLVERR", address, strobe, transfer.response));
      if (model.read_response(address) == RESPONSE_OKAY)
        read_expect(address);
    endtask

    // Probe one route entry while it is rewritten, sent at an offset from the write
    task route_probe(int source, int entry, int offset, logic [4:0] old_route, logic [4:0] new_route,
                               output int taken);
      xbar_axi_transfer transfer = make_write(route_address(source, entry), {27'd0, new_route}, 4'hF);
      xbar_packet probe;
      write_check(route_address(source, entry), {27'd0, old_route});
      drain(200);
      model.route_other[source][entry] = new_route;
      model.route_other_set[source][entry] = 1;
      if (offset < 0) begin
        queue_packet(source, 0, KIND_DATA, 0, entry);
        wait_cycles(-offset);
      end
      axi_start(transfer);
      if (offset >= 0) begin
        wait_cycles(offset);
        queue_packet(source, 0, KIND_DATA, 0, entry);
      end
      axi_finish(transfer);
      if (judge_transfer(transfer, RESPONSE_OKAY, '0, 0))
        model.apply_write(transfer.address, transfer.data);
      drain(300);
      model.route_other_set[source][entry] = 0;
      probe = model.either_packets.pop_back();
      taken = (probe.target_port == int'(new_route[3:0])) ? 1 : 0;
    endtask

    // Every register: reset values, access rules, strobes, broadcast and lookup order
    task test_registers();
      logic [31:0] value;
      logic [1:0] response;
      logic [15:0] holes [$];
      logic [3:0] strobes [5] = '{4'h0, 4'h1, 4'h8, 4'h7, 4'hE};
      int full_table;
      logic [15:0] targets [3];
      xbar_axi_transfer write_transfer;
      xbar_axi_transfer read_transfer;
      logic [15:0] address;
      int entry;
      int depth;
      int taken;
      int switched;
      string outcomes;
      start_run();
      depth = model.route_depth;

      // Reset values
      note("reset values");
      check_running_cycle_counter();
      check_masks();
      check_counters();
      full_table = int'($urandom % PORT_COUNT);
      note($sformatf("every entry of route table %0d, the first and last entries of the others", full_table));
      axi_random_waits = 0;
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (entry = 0; entry < depth; entry++) begin
          if (port == full_table || entry == 0 || entry == depth - 1)
            read_expect(route_address(port, entry));
        end
      end
      axi_random_waits = 1;

      // Read and write of masks and route entries, with the unused bits set
      note("read and write");
      for (int port = 0; port < PORT_COUNT; port++)
        write_check(mask_address(port), $urandom);
      check_masks();
      for (int port = 0; port < PORT_COUNT; port++) begin
        entry = (port % 3 == 0) ? 0 : (port % 3 == 1) ? depth - 1 : int'($urandom % depth);
        write_check(route_address(port, entry), $urandom);
        read_expect(route_address(port, entry));
      end
      entry = int'($urandom % depth);
      for (int port = 0; port < PORT_COUNT; port++)
        write_check(route_address(port, entry), {27'($urandom), 5'(port + 7)});
      for (int port = 0; port < PORT_COUNT; port++)
        read_expect(route_address(port, entry));

      // Broadcast write reaches every table, and reads of it are refused
      note("broadcast route writes");
      for (int index = 0; index < 3; index++) begin
        entry = (index == 0) ? depth - 1 : int'($urandom % depth);
        write_check(broadcast_address(entry), $urandom);
        for (int port = 0; port < PORT_COUNT; port++)
          read_expect(route_address(port, entry));
        read_expect(broadcast_address(entry));
      end

      // Other accesses leave every route entry alone
      // Counter reads and writes to other tables carry address bits that equal entry numbers, so each entry
      // of each table is read back after them.
      note("every route entry after counter reads and writes to other tables");
      for (entry = 0; entry < depth; entry++)
        write_check(broadcast_address(entry), {27'($urandom), 5'(entry + 3)});
      for (int port = 0; port < PORT_COUNT; port++)
        write_check(route_address(port, (port * 5) % depth), {27'($urandom), 5'(port + 17)});
      check_counters();
      axi_random_waits = 0;
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (entry = 0; entry < depth; entry++)
          read_expect(route_address(port, entry));
      end
      axi_random_waits = 1;

      // Refused accesses: holes, ends of windows, read-only targets and partial strobes
      note("refused accesses");
      holes = '{16'h0004, 16'h000C, 16'h0140, 16'h01C0, 16'h040C, 16'h05EC, 16'h0600, 16'h0FFC,
                16'h5400, 16'hFFFC, 16'h0101, 16'h1002};
      holes.push_back(route_address(3, depth));
      holes.push_back(route_address(PORT_COUNT - 1, 255));
      holes.push_back(broadcast_address(depth));
      foreach (holes[index]) begin
        read_expect(holes[index]);
        write_check(holes[index], $urandom);
      end
      refused_write(ADDRESS_ID, $urandom, 4'hF);
      refused_write(ADDRESS_CYCLE, $urandom, 4'hF);
      refused_write(live_mask_address(int'($urandom % PORT_COUNT)), $urandom, 4'hF);
      for (int counter = 0; counter < 3; counter++)
        refused_write(counter_address(int'($urandom % PORT_COUNT), counter), $urandom, 4'hF);
      targets = '{mask_address(int'($urandom % PORT_COUNT)), route_address(int'($urandom % PORT_COUNT), 1),
                  broadcast_address(2)};
      foreach (strobes[index]) begin
        foreach (targets[target])
          refused_write(targets[target], $urandom, strobes[index]);
      end
      for (int port = 0; port < PORT_COUNT; port++)
        read_expect(route_address(port, 2));
      check_masks();

      // Channel order: address before data, data before address, late ready
      note("AXI channel order");
      axi_random_waits = 0;
      for (int index = 0; index < 4; index++) begin
        address = mask_address(index);
        write_transfer = new(1, address, $urandom, 4'hF, (index % 2) * 5, ((index + 1) % 2) * 5, index * 3, cycle);
        axi_start(write_transfer);
        axi_finish(write_transfer);
        if (judge_transfer(write_transfer, RESPONSE_OKAY, '0, 0))
          model.apply_write(write_transfer.address, write_transfer.data);
        read_transfer = new(0, address, '0, '0, index, 0, 2 + index * 3, cycle);
        axi_start(read_transfer);
        axi_finish(read_transfer);
        void'(judge_transfer(read_transfer, RESPONSE_OKAY, {16'h0000, model.written_mask[index]}, 1));
      end

      // Read and write together: other registers exactly, the same register old or new
      note("read and write at once");
      for (int index = 0; index < 6; index++) begin
        logic [31:0] old_value;
        logic [15:0] write_address = route_address(index, 5);
        logic [15:0] read_address = (index < 3) ? route_address(index, 6) : write_address;
        bit exact;
        write_check(route_address(index, 6), $urandom);
        old_value = model.read_value(write_address, exact);
        write_transfer = make_write(write_address, $urandom, 4'hF);
        read_transfer = make_read(read_address);
        axi_start(write_transfer);
        axi_start(read_transfer);
        axi_finish(write_transfer);
        axi_finish(read_transfer);
        if (judge_transfer(write_transfer, RESPONSE_OKAY, '0, 0))
          model.apply_write(write_address, write_transfer.data);
        if (read_address != write_address)
          void'(judge_transfer(read_transfer, RESPONSE_OKAY, model.read_value(read_address, exact), 1));
        else if (read_transfer.response !== RESPONSE_OKAY ||
                 (read_transfer.read_data !== old_value && read_transfer.read_data !== (write_transfer.data & 32'h1F)))
          fail($sformatf("read beside a write of %h gave %h, neither old %h nor new", write_address,
                         read_transfer.read_data, old_value));
      end
      axi_random_waits = 1;

      // A lookup beside a write of its entry takes the old entry or, later, the new one
      note("route lookups swept across a write of their entry");
      axi_random_waits = 0;
      outcomes = "";
      switched = 0;
      for (int offset = -4; offset <= 14; offset++) begin
        route_probe(4, 9, offset, 5'h13, 5'h1A, taken);
        outcomes = {outcomes, taken ? "N" : "O"};
        if (!taken && switched)
          fail($sformatf("lookup at offset %0d took the old entry after an earlier one took the new", offset));
        if (taken)
          switched = 1;
      end
      axi_random_waits = 1;
      note($sformatf("entry taken per offset -4..14 (O old, N new): %s", outcomes));
      if (outcomes[0] != "O" || outcomes[outcomes.len() - 1] != "N")
        fail("route sweep did not cover both the old and the new entry");

      // Counters after known traffic
      note("counters after traffic");
      broadcast_routes(16);
      for (int port = 0; port < PORT_COUNT; port++) begin
        queue_data(port, int'($urandom % VC_COUNT), int'($urandom % PORT_COUNT), int'($urandom % 8));
        queue_packet(port, int'($urandom % VC_COUNT), 2'd3, int'($urandom % 8), 0);
        queue_packet(port, int'($urandom % VC_COUNT), KIND_DATA, 1, invalid_destination(port));
      end
      drain();
      check_counters();
      read_raw(ADDRESS_CYCLE, value, response);
      if (response !== RESPONSE_OKAY)
        fail("design cycle counter read refused");
    endtask


    // Test selection, watchdog and verdict
    task run();
      int limit_cycles;
      $display("Carvel-XBAR bench: test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
      // Watchdog
      limit_cycles = 60000;
      fork
        begin
          wait_cycles(limit_cycles);
          fail($sformatf("watchdog: run did not end in %0d core cycles", limit_cycles));
          $finish;
        end
      join_none

      case (test_name)
        "workload": test_workload();
        "zero_load": test_zero_load();
        "interleave": test_interleave();
        "misroute": test_misroute();
        "mask_write": test_mask_write();
        "design_cycle": test_design_cycle();
        "reset_core": test_reset_core();
        "reset_axi": test_reset_axi();
        "reset_min": test_reset_min();
        "reset_crossing": test_reset_crossing();
        "credit_release": test_credit_release();
        "registers": test_registers();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      // Idle switch: nothing may move once traffic has drained
      wait_cycles(20);
      note($sformatf("done after %0d core cycles, %0d flits offered, %0d design cycle advances", cycle,
                     flits_accepted, advances_seen));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    endtask
  endclass

endpackage
