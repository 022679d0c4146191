// Lacombe-TVA center stream control: ingress, tree packets, prefix pairing, egress, status
//
// The ingress parser starts and ends heads and writes their rows, and the head table follows
// each head until its last egress beat. Prefix pairing and the egress control each read the
// table at their own head. The core only sees head events, prefix entries and merge room.
module tva_center_io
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

  // prefix control
  input  logic                          pfx_valid,
  output logic                          pfx_ready,
  // The reserved user bit and pfx_last take no part in pairing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PFX_USER_W-1:0]         pfx_user,
  input  logic                          pfx_last,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          pfx_load,
  output logic                          pc_push,
  output logic                          pc_zero,
  output logic [1:0]                    pc_beat,

  // egress control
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
  input  logic                          path_done,
  input  logic                          step_closed,
  output logic                          close_step,

  // configuration
  // Only use_prefix is defined in CONFIG, and tree_status has no bits above 4.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   cfg_config,
  input  logic                          cmd_close_tgl,
  input  logic                          cmd_clear_tgl,
  input  logic                          cfg_in_reset,
  input  logic [7:0]                    tree_status,
  /* verilator lint_on UNUSEDSIGNAL */

  // status and counters
  output logic [31:0]                   status,
  output logic [31:0]                   count_heads,
  output logic [31:0]                   count_nodes,
  output logic [31:0]                   count_pfx_drop,
  output logic [31:0]                   count_trees,

  // head events to the core
  output logic                          hd_start,
  output logic [HEAD_W-1:0]             hd_head,
  output logic [DEPTH_W-1:0]            hd_nodes,
  output logic                          hd_tree_ok,
  output logic [DEPTH_W-1:0]            hd_complete,
  output logic                          hd_end,
  input  logic                          rb_free,
  input  logic [4:0]                    qk_groups_done,
  output logic [1:0]                    kv_write_next,

  // prefix entries to the core
  output logic                          pf_valid,
  output logic [31:0]                   pf_lse,
  output logic                          pf_empty,
  output logic                          pf_missing,

  // merges from the core
  output logic                          mg_allow,
  input  logic                          mg_valid,
  input  logic [NODE_W-1:0]             mg_node,
  input  logic [31:0]                   mg_lse,
  input  logic                          mg_err
);

  // head table signals
  logic                   hd_use_prefix;
  logic                   hd_malformed;
  logic                   pair_known;
  logic [HEAD_W-1:0]      pair_head;
  logic [DEPTH_W-1:0]     pair_nodes;
  logic                   pair_use_prefix;
  logic                   pair_tree_ok;
  logic                   pair_open;
  logic [DEPTH_W-1:0]     pair_complete;
  logic                   pair_advance;
  logic [HEAD_W-1:0]      egress_head;
  logic [DEPTH_W-1:0]     egress_nodes;
  logic                   egress_malformed;
  logic                   egress_tree_ok;
  logic                   egress_advance;
  logic                   egress_busy;
  logic                   heads_full;
  logic                   heads_empty;
  logic                   heads_idle;

  // events
  logic                   stray_beat;
  logic                   drop_event;
  logic                   missing_event;
  logic                   node_out;
  logic                   head_out;

  assign ing_load = ing_tready;
  assign pfx_load = pfx_ready;
  assign heads_idle = heads_empty && !egress_busy;

  // ingress parser
  tva_io_ingress u_ingress (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ing_tvalid     (ing_tvalid),
    .ing_tready     (ing_tready),
    .ing_tuser      (ing_tuser),
    .ing_tlast      (ing_tlast),
    .ic_q           (ic_q),
    .ic_k           (ic_k),
    .ic_v           (ic_v),
    .ic_node        (ic_node),
    .ic_qbank       (ic_qbank),
    .ic_qnode       (ic_qnode),
    .kv_write_next  (kv_write_next),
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
    .hd_start       (hd_start),
    .hd_head        (hd_head),
    .hd_nodes       (hd_nodes),
    .hd_tree_ok     (hd_tree_ok),
    .hd_use_prefix  (hd_use_prefix),
    .hd_complete    (hd_complete),
    .hd_end         (hd_end),
    .hd_malformed   (hd_malformed),
    .rb_free        (rb_free),
    .qk_groups_done (qk_groups_done),
    .use_prefix     (cfg_config[0]),
    .heads_full     (heads_full),
    .heads_idle     (heads_idle),
    .step_closed    (step_closed),
    .stray_beat     (stray_beat)
  );

  // head table
  tva_io_heads u_heads (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (hd_start),
    .push_head        (hd_head),
    .push_nodes       (hd_nodes),
    .push_use_prefix  (hd_use_prefix),
    .push_tree_ok     (hd_tree_ok),
    .close            (hd_end),
    .close_complete   (hd_complete),
    .close_malformed  (hd_malformed),
    .live_complete    (hd_complete),
    .pair_advance     (pair_advance),
    .pair_known       (pair_known),
    .pair_head        (pair_head),
    .pair_nodes       (pair_nodes),
    .pair_use_prefix  (pair_use_prefix),
    .pair_tree_ok     (pair_tree_ok),
    .pair_open        (pair_open),
    .pair_complete    (pair_complete),
    .egress_advance   (egress_advance),
    .egress_head      (egress_head),
    .egress_nodes     (egress_nodes),
    .egress_malformed (egress_malformed),
    .egress_tree_ok   (egress_tree_ok),
    .heads_full       (heads_full),
    .heads_empty      (heads_empty)
  );

  // prefix pairing
  tva_io_prefix u_prefix (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pfx_valid       (pfx_valid),
    .pfx_ready       (pfx_ready),
    .pfx_user        (pfx_user[PFX_USER_W-2:0]),
    .pc_push         (pc_push),
    .pc_zero         (pc_zero),
    .pc_beat         (pc_beat),
    .pf_valid        (pf_valid),
    .pf_lse          (pf_lse),
    .pf_empty        (pf_empty),
    .pf_missing      (pf_missing),
    .mg_valid        (mg_valid),
    .pair_known      (pair_known),
    .pair_head       (pair_head),
    .pair_nodes      (pair_nodes),
    .pair_use_prefix (pair_use_prefix),
    .pair_tree_ok    (pair_tree_ok),
    .pair_open       (pair_open),
    .pair_complete   (pair_complete),
    .pair_advance    (pair_advance),
    .drop_event      (drop_event),
    .missing_event   (missing_event)
  );

  // egress
  tva_io_egress u_egress (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .mg_valid         (mg_valid),
    .mg_node          (mg_node),
    .mg_lse           (mg_lse),
    .mg_err           (mg_err),
    .mg_allow         (mg_allow),
    .ec_push          (ec_push),
    .ec_beat          (ec_beat),
    .egr_lanes        (egr_lanes),
    .egr_tvalid       (egr_tvalid),
    .egr_tready       (egr_tready),
    .egr_tdata        (egr_tdata),
    .egr_tuser        (egr_tuser),
    .egr_tlast        (egr_tlast),
    .egress_busy      (egress_busy),
    .egress_head      (egress_head),
    .egress_nodes     (egress_nodes),
    .egress_malformed (egress_malformed),
    .egress_tree_ok   (egress_tree_ok),
    .egress_advance   (egress_advance),
    .node_out         (node_out),
    .head_out         (head_out)
  );

  // commands, status and counters
  tva_io_status u_status (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cmd_close_tgl  (cmd_close_tgl),
    .cmd_clear_tgl  (cmd_clear_tgl),
    .cfg_in_reset   (cfg_in_reset),
    .close_step     (close_step),
    .tree_status    (tree_status[4:0]),
    .heads_busy     (!heads_idle),
    .head_error     (hd_end && hd_malformed),
    .pfx_drop       (drop_event || missing_event),
    .stray_beat     (stray_beat),
    .tree_taken     (tree_start),
    .head_out       (head_out),
    .node_out       (node_out),
    .pfx_dropped    (drop_event),
    .status         (status),
    .count_heads    (count_heads),
    .count_nodes    (count_nodes),
    .count_pfx_drop (count_pfx_drop),
    .count_trees    (count_trees)
  );

endmodule
