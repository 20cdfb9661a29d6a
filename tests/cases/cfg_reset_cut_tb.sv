// Configuration bus request cut by an AXI reset

`timescale 1ns/1ps

module cfg_reset_cut_tb;

  import xbar_pkg::*;

  // Clocks of the func mode at 153.6 MHz
  localparam real CORE_PERIOD_NS = 6.51;

  // Reset lengths from the Carvel-XBAR interface document, section Resets
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 16;

  // The AXI reset port falls this long after the handshake edge, so that edge still samples it high.
  localparam real RESET_SKEW_NS = 0.001;

  // Bench limits, in AXI cycles
  localparam int ACK_LIMIT = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int WATCH_CYCLES = 16;
  localparam int RUN_LIMIT_CORE_CYCLES = 2000;

  logic core_clk;
  logic axi_clk;
  logic rst_n;
  logic rst_n_sync;
  logic axi_rst_n;
  logic cfg_req;
  logic cfg_req_write;
  logic [15:0] cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic cfg_ack;
  logic [31:0] cfg_ack_rdata;
  logic cfg_ack_error;
  logic cfg_valid;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [PORT_COUNT-1:0][31:0] input_unit_rdata;
  logic [PORT_COUNT-1:0][31:0] output_unit_rdata;
  logic [31:0] cycle_rdata;

  int errors;
  string case_name;
  int valid_rises;
  int valid_high_cycles;
  int ack_rises;
  int ack_high_cycles;
  logic seen_write;
  logic [15:0] seen_addr;
  logic [31:0] seen_wdata;
  logic last_valid;
  logic last_ack;

  xbar_cfg_bus u_cfg_bus (
    .clk(core_clk),
    .rst_n(rst_n),
    .rst_n_sync(rst_n_sync),
    .axi_rst_n(axi_rst_n),
    .cfg_req(cfg_req),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_wdata(cfg_req_wdata),
    .cfg_ack(cfg_ack),
    .cfg_ack_rdata(cfg_ack_rdata),
    .cfg_ack_error(cfg_ack_error),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .input_unit_rdata(input_unit_rdata),
    .output_unit_rdata(output_unit_rdata),
    .cycle_rdata(cycle_rdata)
  );

  assign input_unit_rdata = '0;
  assign output_unit_rdata = '0;
  assign cycle_rdata = '0;

  // Make both clocks from one source
  // The AXI clock toggles at every rising core edge, so its rising edges are core edges.
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // Record the bus outputs in the middle of each core cycle
  always @(negedge core_clk) begin
    if (cfg_valid === 1'b1) begin
      valid_high_cycles++;
      seen_write = cfg_write;
      seen_addr = cfg_addr;
      seen_wdata = cfg_wdata;
      if (last_valid !== 1'b1) begin
        valid_rises++;
      end
    end
    if (cfg_ack === 1'b1) begin
      ack_high_cycles++;
      if (last_ack !== 1'b1) begin
        ack_rises++;
      end
    end
    last_valid = cfg_valid;
    last_ack = cfg_ack;
  end

  // Stop a run that hangs
  initial begin
    #(CORE_PERIOD_NS * RUN_LIMIT_CORE_CYCLES);
    $display("CFG RESET CUT FAIL: time limit of %0d core cycles reached in %s", RUN_LIMIT_CORE_CYCLES, case_name);
    $error("time limit reached");
    $finish;
  end

  // Count and report a failed check
  task automatic fail(input string text);
    errors++;
    $display("CFG RESET CUT FAIL: %s: %s (%0t)", case_name, text, $realtime);
    $error("%s: %s", case_name, text);
  endtask

  // Start a case with clean counts
  task automatic start_case(input string name);
    case_name = name;
    valid_rises = 0;
    valid_high_cycles = 0;
    ack_rises = 0;
    ack_high_cycles = 0;
    seen_write = 1'bx;
    seen_addr = 'x;
    seen_wdata = 'x;
    $display("cfg_reset_cut: %s started (%0t)", name, $realtime);
  endtask

  // Raise a write request at an AXI edge, as the slave's registers would
  task automatic raise_write(input logic [15:0] address, input logic [31:0] data);
    cfg_req <= 1'b1;
    cfg_req_write <= 1'b1;
    cfg_req_addr <= address;
    cfg_req_wdata <= data;
  endtask

  // Drop the request at an AXI edge
  task automatic drop_request();
    cfg_req <= 1'b0;
    cfg_req_write <= 1'b0;
    cfg_req_addr <= 16'd0;
    cfg_req_wdata <= 32'd0;
  endtask

  // Run one full handshake and check that the bus took the write once
  task automatic expect_taken(input logic [15:0] address, input logic [31:0] data);
    int waited;
    int errors_before;

    errors_before = errors;

    // Raise the request and wait for the answer
    @(posedge axi_clk);
    raise_write(address, data);
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack within %0d AXI cycles", ACK_LIMIT));
    end else if (cfg_ack_error !== 1'b0) begin
      fail("the write was answered with an access error");
    end

    // Drop the request and wait for the bus to close the handshake
    drop_request();
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack still high %0d AXI cycles after cfg_req fell", ACK_LIMIT));
    end

    // Let a late second broadcast or answer show itself
    repeat (SETTLE_CYCLES) @(posedge axi_clk);

    // Check the broadcast and the answer
    if (valid_rises != 1 || valid_high_cycles != 1) begin
      fail($sformatf("cfg_valid rose %0d times and was high %0d cycles, not once for one cycle",
                     valid_rises, valid_high_cycles));
    end else if (seen_write !== 1'b1 || seen_addr !== address || seen_wdata !== data) begin
      fail($sformatf("broadcast write %b address %h data %h, not a write of %h to %h",
                     seen_write, seen_addr, seen_wdata, data, address));
    end
    if (ack_rises != 1) begin
      fail($sformatf("cfg_ack rose %0d times, not once", ack_rises));
    end
    if (errors == errors_before) begin
      $display("cfg_reset_cut: %s: write of %h to %h taken, %0d broadcast, %0d answer", case_name, data, address,
               valid_rises, ack_rises);
    end
  endtask

  // Form a request at an AXI edge whose setup window the AXI reset falls into
  // The reset port changes just after the edge, so the slave's registers have sampled it high and hold the
  // request until their synchronized reset clears them. The bus must never take it.
  task automatic expect_cut(input logic [15:0] address, input logic [31:0] data, input int hold_cycles);

    // Raise the request and assert the reset just after the same edge
    @(posedge axi_clk);
    raise_write(address, data);
    #(RESET_SKEW_NS);
    axi_rst_n = 1'b0;

    // Hold the request until the slave's synchronized reset would clear it
    repeat (hold_cycles) @(posedge axi_clk);
    drop_request();

    // Release the reset at its minimum length and watch the bus a while longer
    repeat (AXI_RESET_CYCLES - hold_cycles) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    repeat (WATCH_CYCLES) @(posedge axi_clk);

    // Check that nothing was taken or answered
    if (valid_rises != 0) begin
      fail($sformatf("cfg_valid rose %0d times for a request cut by the AXI reset", valid_rises));
    end
    if (ack_rises != 0) begin
      fail($sformatf("cfg_ack rose %0d times for a request cut by the AXI reset", ack_rises));
    end
    $display("cfg_reset_cut: %s: request held %0d AXI cycles, %0d broadcasts, %0d answers", case_name,
             hold_cycles, valid_rises, ack_rises);
  endtask

  // Run the cases
  initial begin
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    case_name = "reset";
    last_valid = 1'b0;
    last_ack = 1'b0;
    valid_rises = 0;
    valid_high_cycles = 0;
    ack_rises = 0;
    ack_high_cycles = 0;
    rst_n = 1'b0;
    rst_n_sync = 1'b0;
    axi_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_addr = 16'd0;
    cfg_req_wdata = 32'd0;

    // Release both resets, the synchronized copy two core edges after the other
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (2) @(posedge core_clk);
    rst_n_sync <= 1'b1;
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    if (valid_rises != 0 || ack_rises != 0) begin
      fail("cfg_valid or cfg_ack rose with no request");
    end

    // Take a write with no AXI reset
    start_case("control case");
    expect_taken(16'h1C14, 32'h0000_0017);

    // Cut a route table write at its handshake edge, once for each hold of the request
    for (int hold_cycles = 2; hold_cycles <= 3; hold_cycles++) begin
      repeat (SETTLE_CYCLES) @(posedge axi_clk);
      start_case($sformatf("cut case with a %0d cycle hold", hold_cycles));
      expect_cut(16'h1814 + 16'(4 * hold_cycles), 32'h0000_001A, hold_cycles);
    end

    // Take a write after the AXI reset once the slave could accept one
    repeat (SETTLE_CYCLES) @(posedge axi_clk);
    start_case("request after the AXI reset");
    expect_taken(16'h2008, 32'h0000_0013);

    // Report the result
    if (errors == 0) begin
      $display("CFG RESET CUT PASS");
    end else begin
      $display("CFG RESET CUT FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
