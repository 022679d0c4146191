// Lacombe-TVA center core: scheduler, score path, score store, softmax and merge weights
module tva_center_core
  import tva_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,

  // head events from the stream control
  input  logic                          hd_start,
  input  logic [HEAD_W-1:0]             hd_head,
  input  logic [DEPTH_W-1:0]            hd_nodes,
  input  logic                          hd_tree_ok,
  input  logic [DEPTH_W-1:0]            hd_complete,
  input  logic                          hd_end,
  output logic                          rb_free,
  output logic [4:0]                    qk_groups_done,
  input  logic [1:0]                    kv_write_next,

  // prefix information, one entry a node in order
  input  logic                          pf_valid,
  input  logic [31:0]                   pf_lse,
  input  logic                          pf_empty,
  input  logic                          pf_missing,

  // merges, one a node in order
  input  logic                          mg_allow,
  output logic                          mg_valid,
  output logic [NODE_W-1:0]             mg_node,
  output logic [31:0]                   mg_lse,
  output logic                          mg_err,

  // slot commands to the hubs
  output logic                          sc_valid,
  output logic                          sc_pv,
  output logic                          sc_bank,
  output logic                          sc_first,
  output logic [NODE_W-1:0]             sc_key,
  output logic [QN*8-1:0]               sc_prob,

  // hub partial sums
  input  logic [HUBS-1:0]               sum_valid,
  input  logic [HUBS*QN*HUB_SUM_W-1:0]  sum_data,

  // merge commands to the hubs
  output logic                          mc_valid,
  output logic                          mc_bank,
  output logic [QW-1:0]                 mc_node,
  output logic [WEIGHT_W-1:0]           mc_wacc,
  output logic [WEIGHT_W-1:0]           mc_wpfx,

  // ancestor bitmaps
  output logic                          bm_rd,
  output logic [NODE_W-1:0]             bm_addr,
  input  logic [NODES-1:0]              bm_data
);
endmodule
