// Lacombe-TVA tree and acceptance: descriptor store, ancestor bitmaps and the accepted path
module tva_tree
  import tva_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,

  // tree packet beats from the lane 1 register
  input  logic                  tree_start,
  input  logic                  tb_valid,
  input  logic                  tb_last,
  input  logic                  tb_bad,
  input  logic [255:0]          tb_data,
  output logic                  tb_ready,
  output logic                  tree_loaded,
  output logic                  tree_valid,
  output logic [DEPTH_W-1:0]    tree_nodes,

  // bitmap reads for the scheduler, data in the next cycle
  input  logic                  bm_rd,
  input  logic [NODE_W-1:0]     bm_addr,
  output logic [NODES-1:0]      bm_data,

  // sampler targets and accepted path
  input  logic                  tgt_valid,
  output logic                  tgt_ready,
  input  logic [31:0]           tgt_data,
  output logic                  acc_valid,
  input  logic                  acc_ready,
  output logic [31:0]           acc_data,
  output logic                  path_done,

  // status flags for the status register
  output logic [7:0]            tree_status
);
endmodule
