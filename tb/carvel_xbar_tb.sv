// Carvel-XBAR top-level testbench

`timescale 1ns/1ps

module carvel_xbar_tb;

  import xbar_bench_pkg::*;

  real period_ns;
  string test_name;
  int seed;
  xbar_bench bench;
  xbar_bench_if bus ();

  // Design inputs, copied from the bench pins after every bench step
  logic pin_in_valid [16];
  logic [1:0] pin_in_vc [16];
  logic [31:0] pin_in_flit [16];
  logic pin_out_credit [16];
  logic [1:0] pin_out_credit_vc [16];
  logic pin_s_axil_awvalid;
  logic [15:0] pin_s_axil_awaddr;
  logic pin_s_axil_wvalid;
  logic [31:0] pin_s_axil_wdata;
  logic [3:0] pin_s_axil_wstrb;
  logic pin_s_axil_bready;
  logic pin_s_axil_arvalid;
  logic [15:0] pin_s_axil_araddr;
  logic pin_s_axil_rready;
  logic pin_core_rst_n;
  logic pin_axi_rst_n;
  logic pin_scan_en;
  logic pin_test_mode;
  logic [31:0] pin_scan_in;

  // Design under test
  carvel_xbar dut (
    .port00_in_valid(pin_in_valid[0]),
    .port00_in_vc(pin_in_vc[0]),
    .port00_in_flit(pin_in_flit[0]),
    .port00_in_credit(bus.in_credit[0]),
    .port00_in_credit_vc(bus.in_credit_vc[0]),
    .port00_out_valid(bus.out_valid[0]),
    .port00_out_vc(bus.out_vc[0]),
    .port00_out_flit(bus.out_flit[0]),
    .port00_out_credit(pin_out_credit[0]),
    .port00_out_credit_vc(pin_out_credit_vc[0]),
    .port01_in_valid(pin_in_valid[1]),
    .port01_in_vc(pin_in_vc[1]),
    .port01_in_flit(pin_in_flit[1]),
    .port01_in_credit(bus.in_credit[1]),
    .port01_in_credit_vc(bus.in_credit_vc[1]),
    .port01_out_valid(bus.out_valid[1]),
    .port01_out_vc(bus.out_vc[1]),
    .port01_out_flit(bus.out_flit[1]),
    .port01_out_credit(pin_out_credit[1]),
    .port01_out_credit_vc(pin_out_credit_vc[1]),
    .port02_in_valid(pin_in_valid[2]),
    .port02_in_vc(pin_in_vc[2]),
    .port02_in_flit(pin_in_flit[2]),
    .port02_in_credit(bus.in_credit[2]),
    .port02_in_credit_vc(bus.in_credit_vc[2]),
    .port02_out_valid(bus.out_valid[2]),
    .port02_out_vc(bus.out_vc[2]),
    .port02_out_flit(bus.out_flit[2]),
    .port02_out_credit(pin_out_credit[2]),
    .port02_out_credit_vc(pin_out_credit_vc[2]),
    .port03_in_valid(pin_in_valid[3]),
    .port03_in_vc(pin_in_vc[3]),
    .port03_in_flit(pin_in_flit[3]),
    .port03_in_credit(bus.in_credit[3]),
    .port03_in_credit_vc(bus.in_credit_vc[3]),
    .port03_out_valid(bus.out_valid[3]),
    .port03_out_vc(bus.out_vc[3]),
    .port03_out_flit(bus.out_flit[3]),
    .port03_out_credit(pin_out_credit[3]),
    .port03_out_credit_vc(pin_out_credit_vc[3]),
    .port04_in_valid(pin_in_valid[4]),
    .port04_in_vc(pin_in_vc[4]),
    .port04_in_flit(pin_in_flit[4]),
    .port04_in_credit(bus.in_credit[4]),
    .port04_in_credit_vc(bus.in_credit_vc[4]),
    .port04_out_valid(bus.out_valid[4]),
    .port04_out_vc(bus.out_vc[4]),
    .port04_out_flit(bus.out_flit[4]),
    .port04_out_credit(pin_out_credit[4]),
    .port04_out_credit_vc(pin_out_credit_vc[4]),
    .port05_in_valid(pin_in_valid[5]),
    .port05_in_vc(pin_in_vc[5]),
    .port05_in_flit(pin_in_flit[5]),
    .port05_in_credit(bus.in_credit[5]),
    .port05_in_credit_vc(bus.in_credit_vc[5]),
    .port05_out_valid(bus.out_valid[5]),
    .port05_out_vc(bus.out_vc[5]),
    .port05_out_flit(bus.out_flit[5]),
    .port05_out_credit(pin_out_credit[5]),
    .port05_out_credit_vc(pin_out_credit_vc[5]),
    .port06_in_valid(pin_in_valid[6]),
    .port06_in_vc(pin_in_vc[6]),
    .port06_in_flit(pin_in_flit[6]),
    .port06_in_credit(bus.in_credit[6]),
    .port06_in_credit_vc(bus.in_credit_vc[6]),
    .port06_out_valid(bus.out_valid[6]),
    .port06_out_vc(bus.out_vc[6]),
    .port06_out_flit(bus.out_flit[6]),
    .port06_out_credit(pin_out_credit[6]),
    .port06_out_credit_vc(pin_out_credit_vc[6]),
    .port07_in_valid(pin_in_valid[7]),
    .port07_in_vc(pin_in_vc[7]),
    .port07_in_flit(pin_in_flit[7]),
    .port07_in_credit(bus.in_credit[7]),
    .port07_in_credit_vc(bus.in_credit_vc[7]),
    .port07_out_valid(bus.out_valid[7]),
    .port07_out_vc(bus.out_vc[7]),
    .port07_out_flit(bus.out_flit[7]),
    .port07_out_credit(pin_out_credit[7]),
    .port07_out_credit_vc(pin_out_credit_vc[7]),
    .port08_in_valid(pin_in_valid[8]),
    .port08_in_vc(pin_in_vc[8]),
    .port08_in_flit(pin_in_flit[8]),
    .port08_in_credit(bus.in_credit[8]),
    .port08_in_credit_vc(bus.in_credit_vc[8]),
    .port08_out_valid(bus.out_valid[8]),
    .port08_out_vc(bus.out_vc[8]),
    .port08_out_flit(bus.out_flit[8]),
    .port08_out_credit(pin_out_credit[8]),
    .port08_out_credit_vc(pin_out_credit_vc[8]),
    .port09_in_valid(pin_in_valid[9]),
    .port09_in_vc(pin_in_vc[9]),
    .port09_in_flit(pin_in_flit[9]),
    .port09_in_credit(bus.in_credit[9]),
    .port09_in_credit_vc(bus.in_credit_vc[9]),
    .port09_out_valid(bus.out_valid[9]),
    .port09_out_vc(bus.out_vc[9]),
    .port09_out_flit(bus.out_flit[9]),
    .port09_out_credit(pin_out_credit[9]),
    .port09_out_credit_vc(pin_out_credit_vc[9]),
    .port10_in_valid(pin_in_valid[10]),
    .port10_in_vc(pin_in_vc[10]),
    .port10_in_flit(pin_in_flit[10]),
    .port10_in_credit(bus.in_credit[10]),
    .port10_in_credit_vc(bus.in_credit_vc[10]),
    .port10_out_valid(bus.out_valid[10]),
    .port10_out_vc(bus.out_vc[10]),
    .port10_out_flit(bus.out_flit[10]),
    .port10_out_credit(pin_out_credit[10]),
    .port10_out_credit_vc(pin_out_credit_vc[10]),
    .port11_in_valid(pin_in_valid[11]),
    .port11_in_vc(pin_in_vc[11]),
    .port11_in_flit(pin_in_flit[11]),
    .port11_in_credit(bus.in_credit[11]),
    .port11_in_credit_vc(bus.in_credit_vc[11]),
    .port11_out_valid(bus.out_valid[11]),
    .port11_out_vc(bus.out_vc[11]),
    .port11_out_flit(bus.out_flit[11]),
    .port11_out_credit(pin_out_credit[11]),
    .port11_out_credit_vc(pin_out_credit_vc[11]),
    .port12_in_valid(pin_in_valid[12]),
    .port12_in_vc(pin_in_vc[12]),
    .port12_in_flit(pin_in_flit[12]),
    .port12_in_credit(bus.in_credit[12]),
    .port12_in_credit_vc(bus.in_credit_vc[12]),
    .port12_out_valid(bus.out_valid[12]),
    .port12_out_vc(bus.out_vc[12]),
    .port12_out_flit(bus.out_flit[12]),
    .port12_out_credit(pin_out_credit[12]),
    .port12_out_credit_vc(pin_out_credit_vc[12]),
    .port13_in_valid(pin_in_valid[13]),
    .port13_in_vc(pin_in_vc[13]),
    .port13_in_flit(pin_in_flit[13]),
    .port13_in_credit(bus.in_credit[13]),
    .port13_in_credit_vc(bus.in_credit_vc[13]),
    .port13_out_valid(bus.out_valid[13]),
    .port13_out_vc(bus.out_vc[13]),
    .port13_out_flit(bus.out_flit[13]),
    .port13_out_credit(pin_out_credit[13]),
    .port13_out_credit_vc(pin_out_credit_vc[13]),
    .port14_in_valid(pin_in_valid[14]),
    .port14_in_vc(pin_in_vc[14]),
    .port14_in_flit(pin_in_flit[14]),
    .port14_in_credit(bus.in_credit[14]),
    .port14_in_credit_vc(bus.in_credit_vc[14]),
    .port14_out_valid(bus.out_valid[14]),
    .port14_out_vc(bus.out_vc[14]),
    .port14_out_flit(bus.out_flit[14]),
    .port14_out_credit(pin_out_credit[14]),
    .port14_out_credit_vc(pin_out_credit_vc[14]),
    .port15_in_valid(pin_in_valid[15]),
    .port15_in_vc(pin_in_vc[15]),
    .port15_in_flit(pin_in_flit[15]),
    .port15_in_credit(bus.in_credit[15]),
    .port15_in_credit_vc(bus.in_credit_vc[15]),
    .port15_out_valid(bus.out_valid[15]),
    .port15_out_vc(bus.out_vc[15]),
    .port15_out_flit(bus.out_flit[15]),
    .port15_out_credit(pin_out_credit[15]),
    .port15_out_credit_vc(pin_out_credit_vc[15]),
    .s_axil_awvalid(pin_s_axil_awvalid),
    .s_axil_awready(bus.s_axil_awready),
    .s_axil_awaddr(pin_s_axil_awaddr),
    .s_axil_wvalid(pin_s_axil_wvalid),
    .s_axil_wready(bus.s_axil_wready),
    .s_axil_wdata(pin_s_axil_wdata),
    .s_axil_wstrb(pin_s_axil_wstrb),
    .s_axil_bvalid(bus.s_axil_bvalid),
    .s_axil_bready(pin_s_axil_bready),
    .s_axil_bresp(bus.s_axil_bresp),
    .s_axil_arvalid(pin_s_axil_arvalid),
    .s_axil_arready(bus.s_axil_arready),
    .s_axil_araddr(pin_s_axil_araddr),
    .s_axil_rvalid(bus.s_axil_rvalid),
    .s_axil_rready(pin_s_axil_rready),
    .s_axil_rdata(bus.s_axil_rdata),
    .s_axil_rresp(bus.s_axil_rresp),
    .core_clk(bus.core_clk),
    .axi_clk(bus.axi_clk),
    .core_rst_n(pin_core_rst_n),
    .axi_rst_n(pin_axi_rst_n),
    .scan_en(pin_scan_en),
    .test_mode(pin_test_mode),
    .scan_in(pin_scan_in),
    .scan_out(bus.scan_out)
  );

  // Generate the clocks, with the AXI clock rising on every second core rising edge
  initial begin
    period_ns = 6.51;
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.core_clk = 1'b0;
    bus.axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      bus.core_clk = 1'b1;
      bus.axi_clk = ~bus.axi_clk;
      #(period_ns / 2.0);
      bus.core_clk = 1'b0;
    end
  end

  // Copy the pins in a module process, since writes through a virtual interface
  // do not wake the design's combinational logic in every simulator
  function automatic void drive_pins();
    for (int port = 0; port < 16; port++) begin
      pin_in_valid[port] = bus.in_valid[port];
      pin_in_vc[port] = bus.in_vc[port];
      pin_in_flit[port] = bus.in_flit[port];
      pin_out_credit[port] = bus.out_credit[port];
      pin_out_credit_vc[port] = bus.out_credit_vc[port];
    end
    pin_s_axil_awvalid = bus.s_axil_awvalid;
    pin_s_axil_awaddr = bus.s_axil_awaddr;
    pin_s_axil_wvalid = bus.s_axil_wvalid;
    pin_s_axil_wdata = bus.s_axil_wdata;
    pin_s_axil_wstrb = bus.s_axil_wstrb;
    pin_s_axil_bready = bus.s_axil_bready;
    pin_s_axil_arvalid = bus.s_axil_arvalid;
    pin_s_axil_araddr = bus.s_axil_araddr;
    pin_s_axil_rready = bus.s_axil_rready;
    pin_core_rst_n = bus.core_rst_n;
    pin_axi_rst_n = bus.axi_rst_n;
    pin_scan_en = bus.scan_en;
    pin_test_mode = bus.test_mode;
    pin_scan_in = bus.scan_in;
  endfunction

  // Step the bench at every falling core edge
  always @(negedge bus.core_clk) begin
    if (bench != null)
      bench.cycle_step();
    drive_pins();
  end

  // Apply reset requests a quarter cycle after every rising core edge
  always @(posedge bus.core_clk) begin
    #(period_ns / 4.0);
    if (bench != null)
      bench.apply_resets();
    drive_pins();
  end

  // Run the test that the plusargs name
  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    #0;
    bench = new(bus, period_ns, test_name, seed);
    drive_pins();
    bench.run();
  end

endmodule
