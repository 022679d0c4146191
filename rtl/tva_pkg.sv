// Lacombe-TVA sizes, formats and fixed latencies
package tva_pkg;

  // query nodes per group, set at the first synthesis
  localparam int QN = 4;
  localparam int QW = (QN > 4) ? 3 : 2;

  // tree and head sizes
  localparam int NODES = 64;
  localparam int GROUPS = (NODES + QN - 1) / QN;
  localparam int TILES = 16;
  localparam int HUBS = 4;
  localparam int HEAD_W = 8;
  localparam int NODE_W = 6;
  localparam int DEPTH_W = 7;
  localparam int TOKEN_W = 18;

  // datapath widths
  localparam int PART_W = 40;
  localparam int HUB_SUM_W = 42;
  localparam int CENTER_SUM_W = 44;
  localparam int ACC_W = 34;
  localparam int WEIGHT_W = 23;
  localparam int LFIX_W = 50;

  // ingress beat kinds (tuser[1:0])
  localparam logic [1:0] KIND_TREE = 2'd0;
  localparam logic [1:0] KIND_Q = 2'd1;
  localparam logic [1:0] KIND_K = 2'd2;
  localparam logic [1:0] KIND_V = 2'd3;

  // stream sideband widths
  localparam int ING_USER_W = 17;
  localparam int EGR_USER_W = 48;
  localparam int PFX_USER_W = 48;

  // cycles from mrg_valid at a tile input to out_valid of that slice
  localparam int MRG_LAT = 12;

  // latencies of the arithmetic units, input valid to output valid
  localparam int PROB_LAT = 2;
  localparam int LSE_LAT = 8;
  localparam int MERGE_DIM_LAT = 4;

  // cycles after the last mrg_valid to a bank before the next PV slot may clear it
  localparam int MRG_READ_LAT = 8;

  // top scan chains: one for each tile, six for clk_core, two for clk_cfg
  localparam int SCAN_CHAINS = 24;
  localparam int TILE_SCAN_CHAINS = 4;

endpackage
