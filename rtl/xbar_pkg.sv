// Crossbar shared constants

package xbar_pkg;

  // Switch size
  localparam int PORT_COUNT = 16;
  localparam int VC_COUNT = 4;
  localparam int FLIT_WIDTH = 32;

  // Buffer depths
  localparam int HEAD_DEPTH = 4;
  localparam int REGION_DEPTH = 64;

  // Credit handling
  localparam int CREDIT_WIDTH = 7;
  localparam int HANDOUT_DELAY = 16;

  // Marker tokens per source in one design cycle
  localparam int MARKER_TARGET = 4;

  // Header kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;

  // Register offsets
  localparam logic [15:0] CYCLE_COUNTER_OFFSET = 16'h0008;
  localparam logic [15:0] WRITTEN_MASK_BASE = 16'h0100;
  localparam logic [15:0] LIVE_MASK_BASE = 16'h0180;
  localparam logic [15:0] PORT_COUNTER_BASE = 16'h0400;
  localparam logic [5:0] ROUTE_TABLE_BLOCK = 6'h04;
  localparam logic [5:0] ROUTE_BROADCAST_BLOCK = 6'h14;

endpackage
