// Carvel-XBAR bench pins

interface xbar_bench_if;

  // Clocks and resets
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;

  // Link pins by port
  logic in_valid [16];
  logic [1:0] in_vc [16];
  logic [31:0] in_flit [16];
  logic in_credit [16];
  logic [1:0] in_credit_vc [16];
  logic out_valid [16];
  logic [1:0] out_vc [16];
  logic [31:0] out_flit [16];
  logic out_credit [16];
  logic [1:0] out_credit_vc [16];

  // AXI4-Lite pins
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [15:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [15:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  // Test pins
  logic scan_en;
  logic test_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

endinterface
