// Lacombe-TVA center: stream control, scheduler, score path, softmax and merge weights
module tva_center
  import tva_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,

  // ingress control
  input  logic                          ing_tvalid,
  output logic                          ing_tready,
  input  logic [ING_USER_W-1:0]         ing_tuser,
  input  logic                          ing_tlast,
  output logic                          ing_load,
  output logic                          ic_q,
  output logic                          ic_k,
  output logic                          ic_v,
  output logic [NODE_W-1:0]             ic_node,
  output logic                          ic_qbank,
  output logic [QW-1:0]                 ic_qnode,

  // slot commands
  output logic                          sc_valid,
  output logic                          sc_pv,
  output logic                          sc_bank,
  output logic                          sc_first,
  output logic [NODE_W-1:0]             sc_key,
  output logic [QN*8-1:0]               sc_prob,

  // hub partial sums, hub m at [m*QN*HUB_SUM_W +: QN*HUB_SUM_W]
  input  logic [HUBS-1:0]               sum_valid,
  input  logic [HUBS*QN*HUB_SUM_W-1:0]  sum_data,

  // prefix control
  input  logic                          pfx_valid,
  output logic                          pfx_ready,
  input  logic [PFX_USER_W-1:0]         pfx_user,
  input  logic                          pfx_last,
  output logic                          pfx_load,
  output logic                          pc_push,
  output logic                          pc_zero,
  output logic [1:0]                    pc_beat,

  // merge commands
  output logic                          mc_valid,
  output logic                          mc_bank,
  output logic [QW-1:0]                 mc_node,
  output logic [WEIGHT_W-1:0]           mc_wacc,
  output logic [WEIGHT_W-1:0]           mc_wpfx,

  // egress control
  output logic                          egr_tvalid,
  input  logic                          egr_tready,
  output logic [EGR_USER_W-1:0]         egr_tuser,
  output logic                          egr_tlast,
  output logic                          ec_push,
  output logic [1:0]                    ec_beat,

  // tree unit
  output logic                          tree_start,
  output logic                          tb_valid,
  output logic                          tb_last,
  output logic                          tb_bad,
  input  logic                          tb_ready,
  input  logic                          tree_loaded,
  input  logic                          tree_valid,
  input  logic [DEPTH_W-1:0]            tree_nodes,
  output logic                          bm_rd,
  output logic [NODE_W-1:0]             bm_addr,
  input  logic [NODES-1:0]              bm_data,
  input  logic                          path_done,

  // configuration, clk_cfg registers read over the timed path
  input  logic [31:0]                   cfg_config,
  input  logic                          cmd_close_tgl,
  input  logic                          cmd_clear_tgl,
  input  logic                          cfg_in_reset,

  // status and counters, read by the configuration block
  input  logic [7:0]                    tree_status,
  output logic [31:0]                   status,
  output logic [31:0]                   count_heads,
  output logic [31:0]                   count_nodes,
  output logic [31:0]                   count_pfx_drop,
  output logic [31:0]                   count_trees
);
endmodule
