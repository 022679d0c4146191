// Lacombe-TVA center: stream control, scheduler, score path, softmax and merge weights
module tva_center
  import tva_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,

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

  // egress control, hub m's lane stage at egr_lanes[m*128 +: 128]
  output logic                          egr_tvalid,
  input  logic                          egr_tready,
  output logic [511:0]                  egr_tdata,
  output logic [EGR_USER_W-1:0]         egr_tuser,
  output logic                          egr_tlast,
  output logic                          ec_push,
  output logic [1:0]                    ec_beat,
  input  logic [HUBS*128-1:0]           egr_lanes,

  // tree unit
  output logic                          tree_start,
  output logic                          tb_valid,
  output logic                          tb_last,
  output logic                          tb_bad,
  output logic                          tb_void,
  input  logic                          tb_ready,
  input  logic                          tree_loaded,
  input  logic                          tree_valid,
  input  logic [DEPTH_W-1:0]            tree_nodes,
  output logic                          bm_rd,
  output logic [NODE_W-1:0]             bm_addr,
  input  logic [NODES-1:0]              bm_data,
  input  logic                          path_done,
  input  logic                          step_closed,
  output logic                          close_step,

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

  // stream control to core
  logic                   hd_start;
  logic [HEAD_W-1:0]      hd_head;
  logic [DEPTH_W-1:0]     hd_nodes;
  logic                   hd_tree_ok;
  logic [DEPTH_W-1:0]     hd_complete;
  logic                   hd_end;
  logic [1:0]             kv_write_next;
  logic                   pf_valid;
  logic [31:0]            pf_lse;
  logic                   pf_empty;
  logic                   pf_missing;
  logic                   mg_allow;

  // core to stream control
  logic                   rb_free;
  logic [4:0]             qk_groups_done;
  logic                   mg_valid;
  logic [NODE_W-1:0]      mg_node;
  logic [31:0]            mg_lse;
  logic                   mg_err;

  tva_center_io u_io (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ing_tvalid     (ing_tvalid),
    .ing_tready     (ing_tready),
    .ing_tuser      (ing_tuser),
    .ing_tlast      (ing_tlast),
    .ing_load       (ing_load),
    .ic_q           (ic_q),
    .ic_k           (ic_k),
    .ic_v           (ic_v),
    .ic_node        (ic_node),
    .ic_qbank       (ic_qbank),
    .ic_qnode       (ic_qnode),
    .pfx_valid      (pfx_valid),
    .pfx_ready      (pfx_ready),
    .pfx_user       (pfx_user),
    .pfx_last       (pfx_last),
    .pfx_load       (pfx_load),
    .pc_push        (pc_push),
    .pc_zero        (pc_zero),
    .pc_beat        (pc_beat),
    .egr_tvalid     (egr_tvalid),
    .egr_tready     (egr_tready),
    .egr_tdata      (egr_tdata),
    .egr_tuser      (egr_tuser),
    .egr_tlast      (egr_tlast),
    .ec_push        (ec_push),
    .ec_beat        (ec_beat),
    .egr_lanes      (egr_lanes),
    .tree_start     (tree_start),
    .tb_valid       (tb_valid),
    .tb_last        (tb_last),
    .tb_bad         (tb_bad),
    .tb_void        (tb_void),
    .tb_ready       (tb_ready),
    .tree_loaded    (tree_loaded),
    .tree_valid     (tree_valid),
    .tree_nodes     (tree_nodes),
    .path_done      (path_done),
    .step_closed    (step_closed),
    .close_step     (close_step),
    .cfg_config     (cfg_config),
    .cmd_close_tgl  (cmd_close_tgl),
    .cmd_clear_tgl  (cmd_clear_tgl),
    .cfg_in_reset   (cfg_in_reset),
    .tree_status    (tree_status),
    .status         (status),
    .count_heads    (count_heads),
    .count_nodes    (count_nodes),
    .count_pfx_drop (count_pfx_drop),
    .count_trees    (count_trees),
    .hd_start       (hd_start),
    .hd_head        (hd_head),
    .hd_nodes       (hd_nodes),
    .hd_tree_ok     (hd_tree_ok),
    .hd_complete    (hd_complete),
    .hd_end         (hd_end),
    .rb_free        (rb_free),
    .qk_groups_done (qk_groups_done),
    .kv_write_next  (kv_write_next),
    .pf_valid       (pf_valid),
    .pf_lse         (pf_lse),
    .pf_empty       (pf_empty),
    .pf_missing     (pf_missing),
    .mg_allow       (mg_allow),
    .mg_valid       (mg_valid),
    .mg_node        (mg_node),
    .mg_lse         (mg_lse),
    .mg_err         (mg_err)
  );

  tva_center_core u_core (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hd_start       (hd_start),
    .hd_head        (hd_head),
    .hd_nodes       (hd_nodes),
    .hd_tree_ok     (hd_tree_ok),
    .hd_complete    (hd_complete),
    .hd_end         (hd_end),
    .rb_free        (rb_free),
    .qk_groups_done (qk_groups_done),
    .kv_write_next  (kv_write_next),
    .pf_valid       (pf_valid),
    .pf_lse         (pf_lse),
    .pf_empty       (pf_empty),
    .pf_missing     (pf_missing),
    .mg_allow       (mg_allow),
    .mg_valid       (mg_valid),
    .mg_node        (mg_node),
    .mg_lse         (mg_lse),
    .mg_err         (mg_err),
    .sc_valid       (sc_valid),
    .sc_pv          (sc_pv),
    .sc_bank        (sc_bank),
    .sc_first       (sc_first),
    .sc_key         (sc_key),
    .sc_prob        (sc_prob),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .mc_valid       (mc_valid),
    .mc_bank        (mc_bank),
    .mc_node        (mc_node),
    .mc_wacc        (mc_wacc),
    .mc_wpfx        (mc_wpfx),
    .bm_rd          (bm_rd),
    .bm_addr        (bm_addr),
    .bm_data        (bm_data)
  );

endmodule
