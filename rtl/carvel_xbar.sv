// Carvel-XBAR switch core

module carvel_xbar
  import xbar_pkg::*;
#(
  parameter int ROUTE_DEPTH = 32
) (
  // Link port 00
  input  logic        port00_in_valid,
  input  logic [1:0]  port00_in_vc,
  input  logic [31:0] port00_in_flit,
  output logic        port00_in_credit,
  output logic [1:0]  port00_in_credit_vc,
  output logic        port00_out_valid,
  output logic [1:0]  port00_out_vc,
  output logic [31:0] port00_out_flit,
  input  logic        port00_out_credit,
  input  logic [1:0]  port00_out_credit_vc,

  // Link port 01
  input  logic        port01_in_valid,
  input  logic [1:0]  port01_in_vc,
  input  logic [31:0] port01_in_flit,
  output logic        port01_in_credit,
  output logic [1:0]  port01_in_credit_vc,
  output logic        port01_out_valid,
  output logic [1:0]  port01_out_vc,
  output logic [31:0] port01_out_flit,
  input  logic        port01_out_credit,
  input  logic [1:0]  port01_out_credit_vc,

  // Link port 02
  input  logic        port02_in_valid,
  input  logic [1:0]  port02_in_vc,
  input  logic [31:0] port02_in_flit,
  output logic        port02_in_credit,
  output logic [1:0]  port02_in_credit_vc,
  output logic        port02_out_valid,
  output logic [1:0]  port02_out_vc,
  output logic [31:0] port02_out_flit,
  input  logic        port02_out_credit,
  input  logic [1:0]  port02_out_credit_vc,

  // Link port 03
  input  logic        port03_in_valid,
  input  logic [1:0]  port03_in_vc,
  input  logic [31:0] port03_in_flit,
  output logic        port03_in_credit,
  output logic [1:0]  port03_in_credit_vc,
  output logic        port03_out_valid,
  output logic [1:0]  port03_out_vc,
  output logic [31:0] port03_out_flit,
  input  logic        port03_out_credit,
  input  logic [1:0]  port03_out_credit_vc,

  // Link port 04
  input  logic        port04_in_valid,
  input  logic [1:0]  port04_in_vc,
  input  logic [31:0] port04_in_flit,
  output logic        port04_in_credit,
  output logic [1:0]  port04_in_credit_vc,
  output logic        port04_out_valid,
  output logic [1:0]  port04_out_vc,
  output logic [31:0] port04_out_flit,
  input  logic        port04_out_credit,
  input  logic [1:0]  port04_out_credit_vc,

  // Link port 05
  input  logic        port05_in_valid,
  input  logic [1:0]  port05_in_vc,
  input  logic [31:0] port05_in_flit,
  output logic        port05_in_credit,
  output logic [1:0]  port05_in_credit_vc,
  output logic        port05_out_valid,
  output logic [1:0]  port05_out_vc,
  output logic [31:0] port05_out_flit,
  input  logic        port05_out_credit,
  input  logic [1:0]  port05_out_credit_vc,

  // Link port 06
  input  logic        port06_in_valid,
  input  logic [1:0]  port06_in_vc,
  input  logic [31:0] port06_in_flit,
  output logic        port06_in_credit,
  output logic [1:0]  port06_in_credit_vc,
  output logic        port06_out_valid,
  output logic [1:0]  port06_out_vc,
  output logic [31:0] port06_out_flit,
  input  logic        port06_out_credit,
  input  logic [1:0]  port06_out_credit_vc,

  // Link port 07
  input  logic        port07_in_valid,
  input  logic [1:0]  port07_in_vc,
  input  logic [31:0] port07_in_flit,
  output logic        port07_in_credit,
  output logic [1:0]  port07_in_credit_vc,
  output logic        port07_out_valid,
  output logic [1:0]  port07_out_vc,
  output logic [31:0] port07_out_flit,
  input  logic        port07_out_credit,
  input  logic [1:0]  port07_out_credit_vc,

  // Link port 08
  input  logic        port08_in_valid,
  input  logic [1:0]  port08_in_vc,
  input  logic [31:0] port08_in_flit,
  output logic        port08_in_credit,
  output logic [1:0]  port08_in_credit_vc,
  output logic        port08_out_valid,
  output logic [1:0]  port08_out_vc,
  output logic [31:0] port08_out_flit,
  input  logic        port08_out_credit,
  input  logic [1:0]  port08_out_credit_vc,

  // Link port 09
  input  logic        port09_in_valid,
  input  logic [1:0]  port09_in_vc,
  input  logic [31:0] port09_in_flit,
  output logic        port09_in_credit,
  output logic [1:0]  port09_in_credit_vc,
  output logic        port09_out_valid,
  output logic [1:0]  port09_out_vc,
  output logic [31:0] port09_out_flit,
  input  logic        port09_out_credit,
  input  logic [1:0]  port09_out_credit_vc,

  // Link port 10
  input  logic        port10_in_valid,
  input  logic [1:0]  port10_in_vc,
  input  logic [31:0] port10_in_flit,
  output logic        port10_in_credit,
  output logic [1:0]  port10_in_credit_vc,
  output logic        port10_out_valid,
  output logic [1:0]  port10_out_vc,
  output logic [31:0] port10_out_flit,
  input  logic        port10_out_credit,
  input  logic [1:0]  port10_out_credit_vc,

  // Link port 11
  input  logic        port11_in_valid,
  input  logic [1:0]  port11_in_vc,
  input  logic [31:0] port11_in_flit,
  output logic        port11_in_credit,
  output logic [1:0]  port11_in_credit_vc,
  output logic        port11_out_valid,
  output logic [1:0]  port11_out_vc,
  output logic [31:0] port11_out_flit,
  input  logic        port11_out_credit,
  input  logic [1:0]  port11_out_credit_vc,

  // Link port 12
  input  logic        port12_in_valid,
  input  logic [1:0]  port12_in_vc,
  input  logic [31:0] port12_in_flit,
  output logic        port12_in_credit,
  output logic [1:0]  port12_in_credit_vc,
  output logic        port12_out_valid,
  output logic [1:0]  port12_out_vc,
  output logic [31:0] port12_out_flit,
  input  logic        port12_out_credit,
  input  logic [1:0]  port12_out_credit_vc,

  // Link port 13
  input  logic        port13_in_valid,
  input  logic [1:0]  port13_in_vc,
  input  logic [31:0] port13_in_flit,
  output logic        port13_in_credit,
  output logic [1:0]  port13_in_credit_vc,
  output logic        port13_out_valid,
  output logic [1:0]  port13_out_vc,
  output logic [31:0] port13_out_flit,
  input  logic        port13_out_credit,
  input  logic [1:0]  port13_out_credit_vc,

  // Link port 14
  input  logic        port14_in_valid,
  input  logic [1:0]  port14_in_vc,
  input  logic [31:0] port14_in_flit,
  output logic        port14_in_credit,
  output logic [1:0]  port14_in_credit_vc,
  output logic        port14_out_valid,
  output logic [1:0]  port14_out_vc,
  output logic [31:0] port14_out_flit,
  input  logic        port14_out_credit,
  input  logic [1:0]  port14_out_credit_vc,

  // Link port 15
  input  logic        port15_in_valid,
  input  logic [1:0]  port15_in_vc,
  input  logic [31:0] port15_in_flit,
  output logic        port15_in_credit,
  output logic [1:0]  port15_in_credit_vc,
  output logic        port15_out_valid,
  output logic [1:0]  port15_out_vc,
  output logic [31:0] port15_out_flit,
  input  logic        port15_out_credit,
  input  logic [1:0]  port15_out_credit_vc,

  // AXI4-Lite configuration port
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // Clocks and resets
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // Link signals by port
  logic [PORT_COUNT-1:0]                 link_in_valid;
  logic [PORT_COUNT-1:0][1:0]            link_in_vc;
  logic [PORT_COUNT-1:0][FLIT_WIDTH-1:0] link_in_flit;
  logic [PORT_COUNT-1:0]                 link_in_credit;
  logic [PORT_COUNT-1:0][1:0]            link_in_credit_vc;
  logic [PORT_COUNT-1:0]                 link_out_valid;
  logic [PORT_COUNT-1:0][1:0]            link_out_vc;
  logic [PORT_COUNT-1:0][FLIT_WIDTH-1:0] link_out_flit;
  logic [PORT_COUNT-1:0]                 link_out_credit;
  logic [PORT_COUNT-1:0][1:0]            link_out_credit_vc;

  // Core resets
  logic core_reset_n;
  logic core_reset_n_sync;

  // Configuration handshake and broadcast
  logic                                  cfg_req;
  logic                                  cfg_req_write;
  logic [15:0]                           cfg_req_addr;
  logic [31:0]                           cfg_req_wdata;
  logic                                  cfg_ack;
  logic [31:0]                           cfg_ack_rdata;
  logic                                  cfg_ack_error;
  logic                                  cfg_valid;
  logic                                  cfg_write;
  logic [15:0]                           cfg_addr;
  logic [31:0]                           cfg_wdata;
  logic [PORT_COUNT-1:0][31:0]           input_unit_rdata;
  logic [PORT_COUNT-1:0][31:0]           output_unit_rdata;
  logic [31:0]                           cycle_rdata;

  // Slice to island hop
  logic [PORT_COUNT-1:0]                 arrival_present;
  logic [PORT_COUNT-1:0]                 arrival_valid;
  logic [PORT_COUNT-1:0][1:0]            arrival_vc;
  logic [PORT_COUNT-1:0][FLIT_WIDTH-1:0] arrival_flit;
  logic [PORT_COUNT-1:0]                 arrival_tail;
  logic [PORT_COUNT-1:0][3:0]            arrival_port;
  logic [PORT_COUNT-1:0]                 slot_return_valid;
  logic [PORT_COUNT-1:0][1:0]            slot_return_vc;

  // Allocation
  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] request;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0]   request_vc;
  logic [PORT_COUNT-1:0]                 request_tail;
  logic [PORT_COUNT-1:0]                 request_marker;
  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] input_grant;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0]   take_vc;
  logic [PORT_COUNT-1:0]                 take_tail;
  logic [PORT_COUNT-1:0]                 grant_valid;
  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] grant_select;
  logic [PORT_COUNT-1:0]                 grant_marker;

  // Crossbar
  logic [PORT_COUNT-1:0][FLIT_WIDTH-1:0] switch_flit;
  logic [PORT_COUNT-1:0][1:0]            switch_vc;
  logic [PORT_COUNT-1:0]                 cross_valid;
  logic [PORT_COUNT-1:0][1:0]            cross_vc;
  logic [PORT_COUNT-1:0][FLIT_WIDTH-1:0] cross_flit;

  // Credits and design cycle
  logic [PORT_COUNT-1:0][VC_COUNT-1:0]   output_credit_available;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0]   credit_available;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0]   output_unit_free;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0]   output_free;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0]   output_unit_credit_next;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0]   credit_next;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0]   output_unit_free_next;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0]   free_next;
  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] written_mask;
  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] written_column;
  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] live_mask;
  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] live_column;
  logic [PORT_COUNT-1:0]                 output_done;
  logic [PORT_COUNT-1:0]                 output_count_idle;
  logic [PORT_COUNT-1:0]                 input_quiet;
  logic                                  advance;
  logic                                  mask_load;

  // Gather the link inputs
  assign link_in_valid[0] = port00_in_valid;
  assign link_in_vc[0] = port00_in_vc;
  assign link_in_flit[0] = port00_in_flit;
  assign link_out_credit[0] = port00_out_credit;
  assign link_out_credit_vc[0] = port00_out_credit_vc;
  assign link_in_valid[1] = port01_in_valid;
  assign link_in_vc[1] = port01_in_vc;
  assign link_in_flit[1] = port01_in_flit;
  assign link_out_credit[1] = port01_out_credit;
  assign link_out_credit_vc[1] = port01_out_credit_vc;
  assign link_in_valid[2] = port02_in_valid;
  assign link_in_vc[2] = port02_in_vc;
  assign link_in_flit[2] = port02_in_flit;
  assign link_out_credit[2] = port02_out_credit;
  assign link_out_credit_vc[2] = port02_out_credit_vc;
  assign link_in_valid[3] = port03_in_valid;
  assign link_in_vc[3] = port03_in_vc;
  assign link_in_flit[3] = port03_in_flit;
  assign link_out_credit[3] = port03_out_credit;
  assign link_out_credit_vc[3] = port03_out_credit_vc;
  assign link_in_valid[4] = port04_in_valid;
  assign link_in_vc[4] = port04_in_vc;
  assign link_in_flit[4] = port04_in_flit;
  assign link_out_credit[4] = port04_out_credit;
  assign link_out_credit_vc[4] = port04_out_credit_vc;
  assign link_in_valid[5] = port05_in_valid;
  assign link_in_vc[5] = port05_in_vc;
  assign link_in_flit[5] = port05_in_flit;
  assign link_out_credit[5] = port05_out_credit;
  assign link_out_credit_vc[5] = port05_out_credit_vc;
  assign link_in_valid[6] = port06_in_valid;
  assign link_in_vc[6] = port06_in_vc;
  assign link_in_flit[6] = port06_in_flit;
  assign link_out_credit[6] = port06_out_credit;
  assign link_out_credit_vc[6] = port06_out_credit_vc;
  assign link_in_valid[7] = port07_in_valid;
  assign link_in_vc[7] = port07_in_vc;
  assign link_in_flit[7] = port07_in_flit;
  assign link_out_credit[7] = port07_out_credit;
  assign link_out_credit_vc[7] = port07_out_credit_vc;
  assign link_in_valid[8] = port08_in_valid;
  assign link_in_vc[8] = port08_in_vc;
  assign link_in_flit[8] = port08_in_flit;
  assign link_out_credit[8] = port08_out_credit;
  assign link_out_credit_vc[8] = port08_out_credit_vc;
  assign link_in_valid[9] = port09_in_valid;
  assign link_in_vc[9] = port09_in_vc;
  assign link_in_flit[9] = port09_in_flit;
  assign link_out_credit[9] = port09_out_credit;
  assign link_out_credit_vc[9] = port09_out_credit_vc;
  assign link_in_valid[10] = port10_in_valid;
  assign link_in_vc[10] = port10_in_vc;
  assign link_in_flit[10] = port10_in_flit;
  assign link_out_credit[10] = port10_out_credit;
  assign link_out_credit_vc[10] = port10_out_credit_vc;
  assign link_in_valid[11] = port11_in_valid;
  assign link_in_vc[11] = port11_in_vc;
  assign link_in_flit[11] = port11_in_flit;
  assign link_out_credit[11] = port11_out_credit;
  assign link_out_credit_vc[11] = port11_out_credit_vc;
  assign link_in_valid[12] = port12_in_valid;
  assign link_in_vc[12] = port12_in_vc;
  assign link_in_flit[12] = port12_in_flit;
  assign link_out_credit[12] = port12_out_credit;
  assign link_out_credit_vc[12] = port12_out_credit_vc;
  assign link_in_valid[13] = port13_in_valid;
  assign link_in_vc[13] = port13_in_vc;
  assign link_in_flit[13] = port13_in_flit;
  assign link_out_credit[13] = port13_out_credit;
  assign link_out_credit_vc[13] = port13_out_credit_vc;
  assign link_in_valid[14] = port14_in_valid;
  assign link_in_vc[14] = port14_in_vc;
  assign link_in_flit[14] = port14_in_flit;
  assign link_out_credit[14] = port14_out_credit;
  assign link_out_credit_vc[14] = port14_out_credit_vc;
  assign link_in_valid[15] = port15_in_valid;
  assign link_in_vc[15] = port15_in_vc;
  assign link_in_flit[15] = port15_in_flit;
  assign link_out_credit[15] = port15_out_credit;
  assign link_out_credit_vc[15] = port15_out_credit_vc;

  // Drive the link outputs
  assign port00_in_credit = link_in_credit[0];
  assign port00_in_credit_vc = link_in_credit_vc[0];
  assign port00_out_valid = link_out_valid[0];
  assign port00_out_vc = link_out_vc[0];
  assign port00_out_flit = link_out_flit[0];
  assign port01_in_credit = link_in_credit[1];
  assign port01_in_credit_vc = link_in_credit_vc[1];
  assign port01_out_valid = link_out_valid[1];
  assign port01_out_vc = link_out_vc[1];
  assign port01_out_flit = link_out_flit[1];
  assign port02_in_credit = link_in_credit[2];
  assign port02_in_credit_vc = link_in_credit_vc[2];
  assign port02_out_valid = link_out_valid[2];
  assign port02_out_vc = link_out_vc[2];
  assign port02_out_flit = link_out_flit[2];
  assign port03_in_credit = link_in_credit[3];
  assign port03_in_credit_vc = link_in_credit_vc[3];
  assign port03_out_valid = link_out_valid[3];
  assign port03_out_vc = link_out_vc[3];
  assign port03_out_flit = link_out_flit[3];
  assign port04_in_credit = link_in_credit[4];
  assign port04_in_credit_vc = link_in_credit_vc[4];
  assign port04_out_valid = link_out_valid[4];
  assign port04_out_vc = link_out_vc[4];
  assign port04_out_flit = link_out_flit[4];
  assign port05_in_credit = link_in_credit[5];
  assign port05_in_credit_vc = link_in_credit_vc[5];
  assign port05_out_valid = link_out_valid[5];
  assign port05_out_vc = link_out_vc[5];
  assign port05_out_flit = link_out_flit[5];
  assign port06_in_credit = link_in_credit[6];
  assign port06_in_credit_vc = link_in_credit_vc[6];
  assign port06_out_valid = link_out_valid[6];
  assign port06_out_vc = link_out_vc[6];
  assign port06_out_flit = link_out_flit[6];
  assign port07_in_credit = link_in_credit[7];
  assign port07_in_credit_vc = link_in_credit_vc[7];
  assign port07_out_valid = link_out_valid[7];
  assign port07_out_vc = link_out_vc[7];
  assign port07_out_flit = link_out_flit[7];
  assign port08_in_credit = link_in_credit[8];
  assign port08_in_credit_vc = link_in_credit_vc[8];
  assign port08_out_valid = link_out_valid[8];
  assign port08_out_vc = link_out_vc[8];
  assign port08_out_flit = link_out_flit[8];
  assign port09_in_credit = link_in_credit[9];
  assign port09_in_credit_vc = link_in_credit_vc[9];
  assign port09_out_valid = link_out_valid[9];
  assign port09_out_vc = link_out_vc[9];
  assign port09_out_flit = link_out_flit[9];
  assign port10_in_credit = link_in_credit[10];
  assign port10_in_credit_vc = link_in_credit_vc[10];
  assign port10_out_valid = link_out_valid[10];
  assign port10_out_vc = link_out_vc[10];
  assign port10_out_flit = link_out_flit[10];
  assign port11_in_credit = link_in_credit[11];
  assign port11_in_credit_vc = link_in_credit_vc[11];
  assign port11_out_valid = link_out_valid[11];
  assign port11_out_vc = link_out_vc[11];
  assign port11_out_flit = link_out_flit[11];
  assign port12_in_credit = link_in_credit[12];
  assign port12_in_credit_vc = link_in_credit_vc[12];
  assign port12_out_valid = link_out_valid[12];
  assign port12_out_vc = link_out_vc[12];
  assign port12_out_flit = link_out_flit[12];
  assign port13_in_credit = link_in_credit[13];
  assign port13_in_credit_vc = link_in_credit_vc[13];
  assign port13_out_valid = link_out_valid[13];
  assign port13_out_vc = link_out_vc[13];
  assign port13_out_flit = link_out_flit[13];
  assign port14_in_credit = link_in_credit[14];
  assign port14_in_credit_vc = link_in_credit_vc[14];
  assign port14_out_valid = link_out_valid[14];
  assign port14_out_vc = link_out_vc[14];
  assign port14_out_flit = link_out_flit[14];
  assign port15_in_credit = link_in_credit[15];
  assign port15_in_credit_vc = link_in_credit_vc[15];
  assign port15_out_valid = link_out_valid[15];
  assign port15_out_vc = link_out_vc[15];
  assign port15_out_flit = link_out_flit[15];

  // Leave scan outputs to chain stitching
  assign scan_out = '0;

  // Synchronize the core reset
  xbar_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n_in   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_reset_n),
    .rst_n_sync (core_reset_n_sync)
  );

  // Configuration slave
  xbar_axil_slave u_axil_slave (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .cfg_req        (cfg_req),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_ack_rdata  (cfg_ack_rdata),
    .cfg_ack_error  (cfg_ack_error)
  );

  // Configuration bus
  xbar_cfg_bus #(
    .ROUTE_DEPTH (ROUTE_DEPTH)
  ) u_cfg_bus (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .rst_n_sync        (core_reset_n_sync),
    .axi_rst_n         (axi_rst_n),
    .cfg_req           (cfg_req),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_ack_rdata     (cfg_ack_rdata),
    .cfg_ack_error     (cfg_ack_error),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .input_unit_rdata  (input_unit_rdata),
    .output_unit_rdata (output_unit_rdata),
    .cycle_rdata       (cycle_rdata)
  );

  // Turn output state around to the inputs
  always_comb begin
    for (int output_index = 0; output_index < PORT_COUNT; output_index++) begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        credit_available[vc][output_index] = output_credit_available[output_index][vc];
        output_free[vc][output_index] = output_unit_free[output_index][vc];
        credit_next[vc][output_index] = output_unit_credit_next[output_index][vc];
        free_next[vc][output_index] = output_unit_free_next[output_index][vc];
      end
      for (int input_index = 0; input_index < PORT_COUNT; input_index++) begin
        live_column[input_index][output_index] = live_mask[output_index][input_index];
        written_column[input_index][output_index] = written_mask[output_index][input_index];
      end
    end
  end

  // Ports
  for (genvar port = 0; port < PORT_COUNT; port++) begin : g_port
    xbar_input_rx #(
      .PORT_INDEX  (port),
      .ROUTE_DEPTH (ROUTE_DEPTH)
    ) u_input_rx (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .test_mode         (test_mode),
      .link_valid        (link_in_valid[port]),
      .link_vc           (link_in_vc[port]),
      .link_flit         (link_in_flit[port]),
      .link_credit       (link_in_credit[port]),
      .link_credit_vc    (link_in_credit_vc[port]),
      .slot_return_valid (slot_return_valid[port]),
      .slot_return_vc    (slot_return_vc[port]),
      .arrival_present   (arrival_present[port]),
      .arrival_valid     (arrival_valid[port]),
      .arrival_vc        (arrival_vc[port]),
      .arrival_flit      (arrival_flit[port]),
      .arrival_tail      (arrival_tail[port]),
      .arrival_port      (arrival_port[port]),
      .cfg_valid         (cfg_valid),
      .cfg_write         (cfg_write),
      .cfg_addr          (cfg_addr),
      .cfg_wdata         (cfg_wdata),
      .cfg_rdata         (input_unit_rdata[port])
    );

    xbar_input_head u_input_head (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .test_mode         (test_mode),
      .arrival_present   (arrival_present[port]),
      .arrival_valid     (arrival_valid[port]),
      .arrival_vc        (arrival_vc[port]),
      .arrival_flit      (arrival_flit[port]),
      .arrival_tail      (arrival_tail[port]),
      .arrival_port      (arrival_port[port]),
      .slot_return_valid (slot_return_valid[port]),
      .slot_return_vc    (slot_return_vc[port]),
      .credit_available  (credit_available),
      .output_free       (output_free),
      .credit_next       (credit_next),
      .free_next         (free_next),
      .live_column       (live_column[port]),
      .written_column    (written_column[port]),
      .mask_load         (mask_load),
      .advance           (advance),
      .quiet             (input_quiet[port]),
      .request           (request[port]),
      .request_vc        (request_vc[port]),
      .request_tail      (request_tail[port]),
      .request_marker    (request_marker[port]),
      .grant             (input_grant[port]),
      .switch_flit       (switch_flit[port]),
      .switch_vc         (switch_vc[port])
    );

    xbar_output_unit #(
      .OUTPUT_INDEX (port)
    ) u_output_unit (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .cross_valid      (cross_valid[port]),
      .cross_vc         (cross_vc[port]),
      .cross_flit       (cross_flit[port]),
      .link_valid       (link_out_valid[port]),
      .link_vc          (link_out_vc[port]),
      .link_flit        (link_out_flit[port]),
      .link_credit      (link_out_credit[port]),
      .link_credit_vc   (link_out_credit_vc[port]),
      .take_vc          (take_vc[port]),
      .take_tail        (take_tail[port]),
      .credit_available (output_credit_available[port]),
      .output_free      (output_unit_free[port]),
      .credit_next      (output_unit_credit_next[port]),
      .free_next        (output_unit_free_next[port]),
      .grant_valid      (grant_valid[port]),
      .grant_select     (grant_select[port]),
      .grant_marker     (grant_marker[port]),
      .advance          (advance),
      .mask_load        (mask_load),
      .live_mask        (live_mask[port]),
      .written_mask     (written_mask[port]),
      .done             (output_done[port]),
      .count_idle       (output_count_idle[port]),
      .cfg_valid        (cfg_valid),
      .cfg_write        (cfg_write),
      .cfg_addr         (cfg_addr),
      .cfg_wdata        (cfg_wdata),
      .cfg_rdata        (output_unit_rdata[port])
    );
  end

  // Switch allocator
  xbar_switch_alloc u_switch_alloc (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .request        (request),
    .request_vc     (request_vc),
    .request_tail   (request_tail),
    .request_marker (request_marker),
    .input_grant    (input_grant),
    .take_vc        (take_vc),
    .take_tail      (take_tail),
    .grant_valid    (grant_valid),
    .grant_select   (grant_select),
    .grant_marker   (grant_marker)
  );

  // Crossbar
  xbar_crossbar u_crossbar (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .switch_flit  (switch_flit),
    .switch_vc    (switch_vc),
    .grant_valid  (grant_valid),
    .grant_select (grant_select),
    .cross_valid  (cross_valid),
    .cross_vc     (cross_vc),
    .cross_flit   (cross_flit)
  );

  // Design cycle controller
  xbar_cycle_ctrl u_cycle_ctrl (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .output_done       (output_done),
    .output_count_idle (output_count_idle),
    .input_quiet       (input_quiet),
    .advance           (advance),
    .mask_load         (mask_load),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_rdata         (cycle_rdata)
  );

endmodule
