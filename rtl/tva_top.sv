// Lacombe-TVA: token-tree verification attention unit of one attention core
//
// The top holds the reset synchronizers, the registered core reset, the sampler
// links and the wiring of the lanes. Ingress and prefix lane m belong to hub m,
// egress lane m leaves hub m's lane stage for the center's egress FIFO, and tile
// 4m+b hangs on port b of hub m. Every output comes from a flop of a unit or of a
// link, except scan_out, which the layout stitches.
module tva_top
  import tva_pkg::*;
(
  // clocks and resets
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      clk_cfg,
  input  logic                      rst_cfg_n,

  // ingress stream
  input  logic                      ing_tvalid,
  output logic                      ing_tready,
  input  logic [1023:0]             ing_tdata,
  input  logic [ING_USER_W-1:0]     ing_tuser,
  input  logic                      ing_tlast,

  // egress stream
  output logic                      egr_tvalid,
  input  logic                      egr_tready,
  output logic [511:0]              egr_tdata,
  output logic [EGR_USER_W-1:0]     egr_tuser,
  output logic                      egr_tlast,

  // prefix partials
  input  logic                      pfx_valid,
  output logic                      pfx_ready,
  input  logic [511:0]              pfx_data,
  input  logic [PFX_USER_W-1:0]     pfx_user,
  input  logic                      pfx_last,

  // sampler targets and accepted path
  input  logic                      smp_tgt_valid,
  output logic                      smp_tgt_ready,
  // bits 30 and 23:18 of a target word are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               smp_tgt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      smp_acc_valid,
  input  logic                      smp_acc_ready,
  output logic [31:0]               smp_acc_data,

  // AXI4-Lite
  input  logic                      cfg_awvalid,
  output logic                      cfg_awready,
  input  logic [11:0]               cfg_awaddr,
  input  logic [2:0]                cfg_awprot,
  input  logic                      cfg_wvalid,
  output logic                      cfg_wready,
  input  logic [31:0]               cfg_wdata,
  input  logic [3:0]                cfg_wstrb,
  output logic                      cfg_bvalid,
  input  logic                      cfg_bready,
  output logic [1:0]                cfg_bresp,
  input  logic                      cfg_arvalid,
  output logic                      cfg_arready,
  input  logic [11:0]               cfg_araddr,
  input  logic [2:0]                cfg_arprot,
  output logic                      cfg_rvalid,
  input  logic                      cfg_rready,
  output logic [31:0]               cfg_rdata,
  output logic [1:0]                cfg_rresp,

  // scan
  input  logic                      scan_en,
  input  logic                      scan_mode,
  // the scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int TARGET_W = 25;

  // resets
  logic                          rst_core_sync_n;
  logic                          rst_cfg_sync_n;
  logic                          core_rst_n_q;
  logic                          core_in_reset;

  // center and hubs
  logic                          ing_load;
  logic                          ic_q;
  logic                          ic_k;
  logic                          ic_v;
  logic [NODE_W-1:0]             ic_node;
  logic                          ic_qbank;
  logic [QW-1:0]                 ic_qnode;
  logic                          sc_valid;
  logic                          sc_pv;
  logic                          sc_bank;
  logic                          sc_first;
  logic [NODE_W-1:0]             sc_key;
  logic [QN*8-1:0]               sc_prob;
  logic [HUBS-1:0]               sum_valid;
  logic [HUBS*QN*HUB_SUM_W-1:0]  sum_data;
  logic                          pfx_load;
  logic                          pc_push;
  logic                          pc_zero;
  logic [1:0]                    pc_beat;
  logic                          mc_valid;
  logic                          mc_bank;
  logic [QW-1:0]                 mc_node;
  logic [WEIGHT_W-1:0]           mc_wacc;
  logic [WEIGHT_W-1:0]           mc_wpfx;
  logic                          ec_push;
  logic [1:0]                    ec_beat;
  logic [127:0]                  egr_lane [HUBS];
  logic [255:0]                  ing_lane [HUBS];

  // hubs and tiles
  logic                          t_rst_n [HUBS];
  logic                          t_q_wr [HUBS];
  logic                          t_q_bank [HUBS];
  logic [QW-1:0]                 t_q_node [HUBS];
  logic [4*64-1:0]               t_q_data [HUBS];
  logic                          t_op_valid [HUBS];
  logic                          t_op_pv [HUBS];
  logic                          t_op_bank [HUBS];
  logic                          t_op_first [HUBS];
  logic [4*64-1:0]               t_op_data [HUBS];
  logic [QN*8-1:0]               t_op_prob [HUBS];
  logic [3:0]                    t_part_valid [HUBS];
  logic [4*QN*PART_W-1:0]        t_part_data [HUBS];
  logic [3:0]                    t_pfx_wr [HUBS];
  logic [127:0]                  t_pfx_data [HUBS];
  logic                          t_mrg_valid [HUBS];
  logic                          t_mrg_bank [HUBS];
  logic [QW-1:0]                 t_mrg_node [HUBS];
  logic [WEIGHT_W-1:0]           t_mrg_wacc [HUBS];
  logic [WEIGHT_W-1:0]           t_mrg_wpfx [HUBS];
  logic [3:0]                    t_out_valid [HUBS];
  logic [4*128-1:0]              t_out_data [HUBS];
  logic [3:0]                    t_out_pop [HUBS];

  // The tiles' chains are joined to the top's scan ports in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILE_SCAN_CHAINS-1:0]   tile_scan_out [TILES];
  /* verilator lint_on UNUSEDSIGNAL */

  // tree unit
  logic                          tree_start;
  logic                          tb_valid;
  logic                          tb_last;
  logic                          tb_bad;
  logic                          tb_void;
  logic                          tb_ready;
  logic                          tree_loaded;
  logic                          tree_valid;
  logic [DEPTH_W-1:0]            tree_nodes;
  logic                          bm_rd;
  logic [NODE_W-1:0]             bm_addr;
  logic [NODES-1:0]              bm_data;
  logic                          path_done;
  logic                          step_closed;
  logic                          close_step;
  logic [7:0]                    tree_status;

  // sampler links
  logic                          tgt_link_valid;
  logic                          tgt_link_ready;
  logic [TARGET_W-1:0]           tgt_link_data;
  logic                          tgt_valid;
  logic                          tgt_ready;
  logic [TARGET_W-1:0]           tgt_word;
  logic                          acc_link_valid;
  logic                          acc_link_ready;
  logic [31:0]                   acc_link_data;
  logic                          acc_valid;
  logic                          acc_ready;
  logic [31:0]                   acc_data;

  // configuration
  logic [31:0]                   cfg_config;
  logic                          cmd_close_tgl;
  logic                          cmd_clear_tgl;
  logic                          cfg_in_reset;
  logic [31:0]                   status;
  logic [31:0]                   count_heads;
  logic [31:0]                   count_nodes;
  logic [31:0]                   count_pfx_drop;
  logic [31:0]                   count_trees;

  // reset synchronizers
  tva_rst_sync u_rst_core (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (rst_core_sync_n)
  );

  tva_rst_sync u_rst_cfg (
    .clk        (clk_cfg),
    .rst_in_n   (rst_cfg_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (rst_cfg_sync_n)
  );

  // core reset toward the center, the tree unit, the hubs and the links
  always_ff @(posedge clk_core) begin
    core_rst_n_q <= rst_core_sync_n;
  end

  // The configuration block sees the core in reset from one cycle before the
  // units enter it to one cycle before they leave it. A command reaches the
  // center one cycle after its commit, so it never falls into the reset at the
  // release. One taken as the core enters reset is answered and then met by the
  // reset, which leaves the same state as the command.
  assign core_in_reset = !rst_core_sync_n;

  // center
  tva_center u_center (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n_q),
    .scan_en         (scan_en),
    .ing_tvalid      (ing_tvalid),
    .ing_tready      (ing_tready),
    .ing_tuser       (ing_tuser),
    .ing_tlast       (ing_tlast),
    .ing_load        (ing_load),
    .ic_q            (ic_q),
    .ic_k            (ic_k),
    .ic_v            (ic_v),
    .ic_node         (ic_node),
    .ic_qbank        (ic_qbank),
    .ic_qnode        (ic_qnode),
    .sc_valid        (sc_valid),
    .sc_pv           (sc_pv),
    .sc_bank         (sc_bank),
    .sc_first        (sc_first),
    .sc_key          (sc_key),
    .sc_prob         (sc_prob),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .pfx_valid       (pfx_valid),
    .pfx_ready       (pfx_ready),
    .pfx_user        (pfx_user),
    .pfx_last        (pfx_last),
    .pfx_load        (pfx_load),
    .pc_push         (pc_push),
    .pc_zero         (pc_zero),
    .pc_beat         (pc_beat),
    .mc_valid        (mc_valid),
    .mc_bank         (mc_bank),
    .mc_node         (mc_node),
    .mc_wacc         (mc_wacc),
    .mc_wpfx         (mc_wpfx),
    .egr_tvalid      (egr_tvalid),
    .egr_tready      (egr_tready),
    .egr_tdata       (egr_tdata),
    .egr_tuser       (egr_tuser),
    .egr_tlast       (egr_tlast),
    .ec_push         (ec_push),
    .ec_beat         (ec_beat),
    .egr_lanes       ({egr_lane[3], egr_lane[2], egr_lane[1], egr_lane[0]}),
    .tree_start      (tree_start),
    .tb_valid        (tb_valid),
    .tb_last         (tb_last),
    .tb_bad          (tb_bad),
    .tb_void         (tb_void),
    .tb_ready        (tb_ready),
    .tree_loaded     (tree_loaded),
    .tree_valid      (tree_valid),
    .tree_nodes      (tree_nodes),
    .bm_rd           (bm_rd),
    .bm_addr         (bm_addr),
    .bm_data         (bm_data),
    .path_done       (path_done),
    .step_closed     (step_closed),
    .close_step      (close_step),
    .cfg_config      (cfg_config),
    .cmd_close_tgl   (cmd_close_tgl),
    .cmd_clear_tgl   (cmd_clear_tgl),
    .cfg_in_reset    (cfg_in_reset),
    .tree_status     (tree_status),
    .status          (status),
    .count_heads     (count_heads),
    .count_nodes     (count_nodes),
    .count_pfx_drop  (count_pfx_drop),
    .count_trees     (count_trees)
  );

  // group 0
  tva_hub u_hub_0 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n_q),
    .ing_load      (ing_load),
    .ing_data      (ing_tdata[255:0]),
    .ing_lane      (ing_lane[0]),
    .ic_q          (ic_q),
    .ic_k          (ic_k),
    .ic_v          (ic_v),
    .ic_node       (ic_node),
    .ic_qbank      (ic_qbank),
    .ic_qnode      (ic_qnode),
    .sc_valid      (sc_valid),
    .sc_pv         (sc_pv),
    .sc_bank       (sc_bank),
    .sc_first      (sc_first),
    .sc_key        (sc_key),
    .sc_prob       (sc_prob),
    .sum_valid     (sum_valid[0]),
    .sum_data      (sum_data[0*QN*HUB_SUM_W +: QN*HUB_SUM_W]),
    .pfx_load      (pfx_load),
    .pfx_data      (pfx_data[127:0]),
    .pc_push       (pc_push),
    .pc_zero       (pc_zero),
    .pc_beat       (pc_beat),
    .mc_valid      (mc_valid),
    .mc_bank       (mc_bank),
    .mc_node       (mc_node),
    .mc_wacc       (mc_wacc),
    .mc_wpfx       (mc_wpfx),
    .ec_push       (ec_push),
    .ec_beat       (ec_beat),
    .egr_lane      (egr_lane[0]),
    .t_rst_n       (t_rst_n[0]),
    .t_q_wr        (t_q_wr[0]),
    .t_q_bank      (t_q_bank[0]),
    .t_q_node      (t_q_node[0]),
    .t_q_data      (t_q_data[0]),
    .t_op_valid    (t_op_valid[0]),
    .t_op_pv       (t_op_pv[0]),
    .t_op_bank     (t_op_bank[0]),
    .t_op_first    (t_op_first[0]),
    .t_op_data     (t_op_data[0]),
    .t_op_prob     (t_op_prob[0]),
    .t_part_valid  (t_part_valid[0]),
    .t_part_data   (t_part_data[0]),
    .t_pfx_wr      (t_pfx_wr[0]),
    .t_pfx_data    (t_pfx_data[0]),
    .t_mrg_valid   (t_mrg_valid[0]),
    .t_mrg_bank    (t_mrg_bank[0]),
    .t_mrg_node    (t_mrg_node[0]),
    .t_mrg_wacc    (t_mrg_wacc[0]),
    .t_mrg_wpfx    (t_mrg_wpfx[0]),
    .t_out_valid   (t_out_valid[0]),
    .t_out_data    (t_out_data[0]),
    .t_out_pop     (t_out_pop[0])
  );

  tva_tile u_tile_0 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[0]),
    .q_wr        (t_q_wr[0]),
    .q_bank      (t_q_bank[0]),
    .q_node      (t_q_node[0]),
    .q_data      (t_q_data[0][63:0]),
    .op_valid    (t_op_valid[0]),
    .op_pv       (t_op_pv[0]),
    .op_bank     (t_op_bank[0]),
    .op_first    (t_op_first[0]),
    .op_data     (t_op_data[0][63:0]),
    .op_prob     (t_op_prob[0]),
    .part_valid  (t_part_valid[0][0]),
    .part_data   (t_part_data[0][0*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[0][0]),
    .pfx_data    (t_pfx_data[0]),
    .mrg_valid   (t_mrg_valid[0]),
    .mrg_bank    (t_mrg_bank[0]),
    .mrg_node    (t_mrg_node[0]),
    .mrg_wacc    (t_mrg_wacc[0]),
    .mrg_wpfx    (t_mrg_wpfx[0]),
    .out_valid   (t_out_valid[0][0]),
    .out_data    (t_out_data[0][127:0]),
    .out_pop     (t_out_pop[0][0])
  );

  tva_tile u_tile_1 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[1]),
    .q_wr        (t_q_wr[0]),
    .q_bank      (t_q_bank[0]),
    .q_node      (t_q_node[0]),
    .q_data      (t_q_data[0][127:64]),
    .op_valid    (t_op_valid[0]),
    .op_pv       (t_op_pv[0]),
    .op_bank     (t_op_bank[0]),
    .op_first    (t_op_first[0]),
    .op_data     (t_op_data[0][127:64]),
    .op_prob     (t_op_prob[0]),
    .part_valid  (t_part_valid[0][1]),
    .part_data   (t_part_data[0][1*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[0][1]),
    .pfx_data    (t_pfx_data[0]),
    .mrg_valid   (t_mrg_valid[0]),
    .mrg_bank    (t_mrg_bank[0]),
    .mrg_node    (t_mrg_node[0]),
    .mrg_wacc    (t_mrg_wacc[0]),
    .mrg_wpfx    (t_mrg_wpfx[0]),
    .out_valid   (t_out_valid[0][1]),
    .out_data    (t_out_data[0][255:128]),
    .out_pop     (t_out_pop[0][1])
  );

  tva_tile u_tile_2 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[2]),
    .q_wr        (t_q_wr[0]),
    .q_bank      (t_q_bank[0]),
    .q_node      (t_q_node[0]),
    .q_data      (t_q_data[0][191:128]),
    .op_valid    (t_op_valid[0]),
    .op_pv       (t_op_pv[0]),
    .op_bank     (t_op_bank[0]),
    .op_first    (t_op_first[0]),
    .op_data     (t_op_data[0][191:128]),
    .op_prob     (t_op_prob[0]),
    .part_valid  (t_part_valid[0][2]),
    .part_data   (t_part_data[0][2*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[0][2]),
    .pfx_data    (t_pfx_data[0]),
    .mrg_valid   (t_mrg_valid[0]),
    .mrg_bank    (t_mrg_bank[0]),
    .mrg_node    (t_mrg_node[0]),
    .mrg_wacc    (t_mrg_wacc[0]),
    .mrg_wpfx    (t_mrg_wpfx[0]),
    .out_valid   (t_out_valid[0][2]),
    .out_data    (t_out_data[0][383:256]),
    .out_pop     (t_out_pop[0][2])
  );

  tva_tile u_tile_3 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[3]),
    .q_wr        (t_q_wr[0]),
    .q_bank      (t_q_bank[0]),
    .q_node      (t_q_node[0]),
    .q_data      (t_q_data[0][255:192]),
    .op_valid    (t_op_valid[0]),
    .op_pv       (t_op_pv[0]),
    .op_bank     (t_op_bank[0]),
    .op_first    (t_op_first[0]),
    .op_data     (t_op_data[0][255:192]),
    .op_prob     (t_op_prob[0]),
    .part_valid  (t_part_valid[0][3]),
    .part_data   (t_part_data[0][3*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[0][3]),
    .pfx_data    (t_pfx_data[0]),
    .mrg_valid   (t_mrg_valid[0]),
    .mrg_bank    (t_mrg_bank[0]),
    .mrg_node    (t_mrg_node[0]),
    .mrg_wacc    (t_mrg_wacc[0]),
    .mrg_wpfx    (t_mrg_wpfx[0]),
    .out_valid   (t_out_valid[0][3]),
    .out_data    (t_out_data[0][511:384]),
    .out_pop     (t_out_pop[0][3])
  );

  // group 1
  tva_hub u_hub_1 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n_q),
    .ing_load      (ing_load),
    .ing_data      (ing_tdata[511:256]),
    .ing_lane      (ing_lane[1]),
    .ic_q          (ic_q),
    .ic_k          (ic_k),
    .ic_v          (ic_v),
    .ic_node       (ic_node),
    .ic_qbank      (ic_qbank),
    .ic_qnode      (ic_qnode),
    .sc_valid      (sc_valid),
    .sc_pv         (sc_pv),
    .sc_bank       (sc_bank),
    .sc_first      (sc_first),
    .sc_key        (sc_key),
    .sc_prob       (sc_prob),
    .sum_valid     (sum_valid[1]),
    .sum_data      (sum_data[1*QN*HUB_SUM_W +: QN*HUB_SUM_W]),
    .pfx_load      (pfx_load),
    .pfx_data      (pfx_data[255:128]),
    .pc_push       (pc_push),
    .pc_zero       (pc_zero),
    .pc_beat       (pc_beat),
    .mc_valid      (mc_valid),
    .mc_bank       (mc_bank),
    .mc_node       (mc_node),
    .mc_wacc       (mc_wacc),
    .mc_wpfx       (mc_wpfx),
    .ec_push       (ec_push),
    .ec_beat       (ec_beat),
    .egr_lane      (egr_lane[1]),
    .t_rst_n       (t_rst_n[1]),
    .t_q_wr        (t_q_wr[1]),
    .t_q_bank      (t_q_bank[1]),
    .t_q_node      (t_q_node[1]),
    .t_q_data      (t_q_data[1]),
    .t_op_valid    (t_op_valid[1]),
    .t_op_pv       (t_op_pv[1]),
    .t_op_bank     (t_op_bank[1]),
    .t_op_first    (t_op_first[1]),
    .t_op_data     (t_op_data[1]),
    .t_op_prob     (t_op_prob[1]),
    .t_part_valid  (t_part_valid[1]),
    .t_part_data   (t_part_data[1]),
    .t_pfx_wr      (t_pfx_wr[1]),
    .t_pfx_data    (t_pfx_data[1]),
    .t_mrg_valid   (t_mrg_valid[1]),
    .t_mrg_bank    (t_mrg_bank[1]),
    .t_mrg_node    (t_mrg_node[1]),
    .t_mrg_wacc    (t_mrg_wacc[1]),
    .t_mrg_wpfx    (t_mrg_wpfx[1]),
    .t_out_valid   (t_out_valid[1]),
    .t_out_data    (t_out_data[1]),
    .t_out_pop     (t_out_pop[1])
  );

  tva_tile u_tile_4 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[4]),
    .q_wr        (t_q_wr[1]),
    .q_bank      (t_q_bank[1]),
    .q_node      (t_q_node[1]),
    .q_data      (t_q_data[1][63:0]),
    .op_valid    (t_op_valid[1]),
    .op_pv       (t_op_pv[1]),
    .op_bank     (t_op_bank[1]),
    .op_first    (t_op_first[1]),
    .op_data     (t_op_data[1][63:0]),
    .op_prob     (t_op_prob[1]),
    .part_valid  (t_part_valid[1][0]),
    .part_data   (t_part_data[1][0*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[1][0]),
    .pfx_data    (t_pfx_data[1]),
    .mrg_valid   (t_mrg_valid[1]),
    .mrg_bank    (t_mrg_bank[1]),
    .mrg_node    (t_mrg_node[1]),
    .mrg_wacc    (t_mrg_wacc[1]),
    .mrg_wpfx    (t_mrg_wpfx[1]),
    .out_valid   (t_out_valid[1][0]),
    .out_data    (t_out_data[1][127:0]),
    .out_pop     (t_out_pop[1][0])
  );

  tva_tile u_tile_5 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[5]),
    .q_wr        (t_q_wr[1]),
    .q_bank      (t_q_bank[1]),
    .q_node      (t_q_node[1]),
    .q_data      (t_q_data[1][127:64]),
    .op_valid    (t_op_valid[1]),
    .op_pv       (t_op_pv[1]),
    .op_bank     (t_op_bank[1]),
    .op_first    (t_op_first[1]),
    .op_data     (t_op_data[1][127:64]),
    .op_prob     (t_op_prob[1]),
    .part_valid  (t_part_valid[1][1]),
    .part_data   (t_part_data[1][1*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[1][1]),
    .pfx_data    (t_pfx_data[1]),
    .mrg_valid   (t_mrg_valid[1]),
    .mrg_bank    (t_mrg_bank[1]),
    .mrg_node    (t_mrg_node[1]),
    .mrg_wacc    (t_mrg_wacc[1]),
    .mrg_wpfx    (t_mrg_wpfx[1]),
    .out_valid   (t_out_valid[1][1]),
    .out_data    (t_out_data[1][255:128]),
    .out_pop     (t_out_pop[1][1])
  );

  tva_tile u_tile_6 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[6]),
    .q_wr        (t_q_wr[1]),
    .q_bank      (t_q_bank[1]),
    .q_node      (t_q_node[1]),
    .q_data      (t_q_data[1][191:128]),
    .op_valid    (t_op_valid[1]),
    .op_pv       (t_op_pv[1]),
    .op_bank     (t_op_bank[1]),
    .op_first    (t_op_first[1]),
    .op_data     (t_op_data[1][191:128]),
    .op_prob     (t_op_prob[1]),
    .part_valid  (t_part_valid[1][2]),
    .part_data   (t_part_data[1][2*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[1][2]),
    .pfx_data    (t_pfx_data[1]),
    .mrg_valid   (t_mrg_valid[1]),
    .mrg_bank    (t_mrg_bank[1]),
    .mrg_node    (t_mrg_node[1]),
    .mrg_wacc    (t_mrg_wacc[1]),
    .mrg_wpfx    (t_mrg_wpfx[1]),
    .out_valid   (t_out_valid[1][2]),
    .out_data    (t_out_data[1][383:256]),
    .out_pop     (t_out_pop[1][2])
  );

  tva_tile u_tile_7 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[7]),
    .q_wr        (t_q_wr[1]),
    .q_bank      (t_q_bank[1]),
    .q_node      (t_q_node[1]),
    .q_data      (t_q_data[1][255:192]),
    .op_valid    (t_op_valid[1]),
    .op_pv       (t_op_pv[1]),
    .op_bank     (t_op_bank[1]),
    .op_first    (t_op_first[1]),
    .op_data     (t_op_data[1][255:192]),
    .op_prob     (t_op_prob[1]),
    .part_valid  (t_part_valid[1][3]),
    .part_data   (t_part_data[1][3*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[1][3]),
    .pfx_data    (t_pfx_data[1]),
    .mrg_valid   (t_mrg_valid[1]),
    .mrg_bank    (t_mrg_bank[1]),
    .mrg_node    (t_mrg_node[1]),
    .mrg_wacc    (t_mrg_wacc[1]),
    .mrg_wpfx    (t_mrg_wpfx[1]),
    .out_valid   (t_out_valid[1][3]),
    .out_data    (t_out_data[1][511:384]),
    .out_pop     (t_out_pop[1][3])
  );

  // group 2
  tva_hub u_hub_2 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n_q),
    .ing_load      (ing_load),
    .ing_data      (ing_tdata[767:512]),
    .ing_lane      (ing_lane[2]),
    .ic_q          (ic_q),
    .ic_k          (ic_k),
    .ic_v          (ic_v),
    .ic_node       (ic_node),
    .ic_qbank      (ic_qbank),
    .ic_qnode      (ic_qnode),
    .sc_valid      (sc_valid),
    .sc_pv         (sc_pv),
    .sc_bank       (sc_bank),
    .sc_first      (sc_first),
    .sc_key        (sc_key),
    .sc_prob       (sc_prob),
    .sum_valid     (sum_valid[2]),
    .sum_data      (sum_data[2*QN*HUB_SUM_W +: QN*HUB_SUM_W]),
    .pfx_load      (pfx_load),
    .pfx_data      (pfx_data[383:256]),
    .pc_push       (pc_push),
    .pc_zero       (pc_zero),
    .pc_beat       (pc_beat),
    .mc_valid      (mc_valid),
    .mc_bank       (mc_bank),
    .mc_node       (mc_node),
    .mc_wacc       (mc_wacc),
    .mc_wpfx       (mc_wpfx),
    .ec_push       (ec_push),
    .ec_beat       (ec_beat),
    .egr_lane      (egr_lane[2]),
    .t_rst_n       (t_rst_n[2]),
    .t_q_wr        (t_q_wr[2]),
    .t_q_bank      (t_q_bank[2]),
    .t_q_node      (t_q_node[2]),
    .t_q_data      (t_q_data[2]),
    .t_op_valid    (t_op_valid[2]),
    .t_op_pv       (t_op_pv[2]),
    .t_op_bank     (t_op_bank[2]),
    .t_op_first    (t_op_first[2]),
    .t_op_data     (t_op_data[2]),
    .t_op_prob     (t_op_prob[2]),
    .t_part_valid  (t_part_valid[2]),
    .t_part_data   (t_part_data[2]),
    .t_pfx_wr      (t_pfx_wr[2]),
    .t_pfx_data    (t_pfx_data[2]),
    .t_mrg_valid   (t_mrg_valid[2]),
    .t_mrg_bank    (t_mrg_bank[2]),
    .t_mrg_node    (t_mrg_node[2]),
    .t_mrg_wacc    (t_mrg_wacc[2]),
    .t_mrg_wpfx    (t_mrg_wpfx[2]),
    .t_out_valid   (t_out_valid[2]),
    .t_out_data    (t_out_data[2]),
    .t_out_pop     (t_out_pop[2])
  );

  tva_tile u_tile_8 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[8]),
    .q_wr        (t_q_wr[2]),
    .q_bank      (t_q_bank[2]),
    .q_node      (t_q_node[2]),
    .q_data      (t_q_data[2][63:0]),
    .op_valid    (t_op_valid[2]),
    .op_pv       (t_op_pv[2]),
    .op_bank     (t_op_bank[2]),
    .op_first    (t_op_first[2]),
    .op_data     (t_op_data[2][63:0]),
    .op_prob     (t_op_prob[2]),
    .part_valid  (t_part_valid[2][0]),
    .part_data   (t_part_data[2][0*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[2][0]),
    .pfx_data    (t_pfx_data[2]),
    .mrg_valid   (t_mrg_valid[2]),
    .mrg_bank    (t_mrg_bank[2]),
    .mrg_node    (t_mrg_node[2]),
    .mrg_wacc    (t_mrg_wacc[2]),
    .mrg_wpfx    (t_mrg_wpfx[2]),
    .out_valid   (t_out_valid[2][0]),
    .out_data    (t_out_data[2][127:0]),
    .out_pop     (t_out_pop[2][0])
  );

  tva_tile u_tile_9 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[9]),
    .q_wr        (t_q_wr[2]),
    .q_bank      (t_q_bank[2]),
    .q_node      (t_q_node[2]),
    .q_data      (t_q_data[2][127:64]),
    .op_valid    (t_op_valid[2]),
    .op_pv       (t_op_pv[2]),
    .op_bank     (t_op_bank[2]),
    .op_first    (t_op_first[2]),
    .op_data     (t_op_data[2][127:64]),
    .op_prob     (t_op_prob[2]),
    .part_valid  (t_part_valid[2][1]),
    .part_data   (t_part_data[2][1*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[2][1]),
    .pfx_data    (t_pfx_data[2]),
    .mrg_valid   (t_mrg_valid[2]),
    .mrg_bank    (t_mrg_bank[2]),
    .mrg_node    (t_mrg_node[2]),
    .mrg_wacc    (t_mrg_wacc[2]),
    .mrg_wpfx    (t_mrg_wpfx[2]),
    .out_valid   (t_out_valid[2][1]),
    .out_data    (t_out_data[2][255:128]),
    .out_pop     (t_out_pop[2][1])
  );

  tva_tile u_tile_10 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[10]),
    .q_wr        (t_q_wr[2]),
    .q_bank      (t_q_bank[2]),
    .q_node      (t_q_node[2]),
    .q_data      (t_q_data[2][191:128]),
    .op_valid    (t_op_valid[2]),
    .op_pv       (t_op_pv[2]),
    .op_bank     (t_op_bank[2]),
    .op_first    (t_op_first[2]),
    .op_data     (t_op_data[2][191:128]),
    .op_prob     (t_op_prob[2]),
    .part_valid  (t_part_valid[2][2]),
    .part_data   (t_part_data[2][2*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[2][2]),
    .pfx_data    (t_pfx_data[2]),
    .mrg_valid   (t_mrg_valid[2]),
    .mrg_bank    (t_mrg_bank[2]),
    .mrg_node    (t_mrg_node[2]),
    .mrg_wacc    (t_mrg_wacc[2]),
    .mrg_wpfx    (t_mrg_wpfx[2]),
    .out_valid   (t_out_valid[2][2]),
    .out_data    (t_out_data[2][383:256]),
    .out_pop     (t_out_pop[2][2])
  );

  tva_tile u_tile_11 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[11]),
    .q_wr        (t_q_wr[2]),
    .q_bank      (t_q_bank[2]),
    .q_node      (t_q_node[2]),
    .q_data      (t_q_data[2][255:192]),
    .op_valid    (t_op_valid[2]),
    .op_pv       (t_op_pv[2]),
    .op_bank     (t_op_bank[2]),
    .op_first    (t_op_first[2]),
    .op_data     (t_op_data[2][255:192]),
    .op_prob     (t_op_prob[2]),
    .part_valid  (t_part_valid[2][3]),
    .part_data   (t_part_data[2][3*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[2][3]),
    .pfx_data    (t_pfx_data[2]),
    .mrg_valid   (t_mrg_valid[2]),
    .mrg_bank    (t_mrg_bank[2]),
    .mrg_node    (t_mrg_node[2]),
    .mrg_wacc    (t_mrg_wacc[2]),
    .mrg_wpfx    (t_mrg_wpfx[2]),
    .out_valid   (t_out_valid[2][3]),
    .out_data    (t_out_data[2][511:384]),
    .out_pop     (t_out_pop[2][3])
  );

  // group 3
  tva_hub u_hub_3 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n_q),
    .ing_load      (ing_load),
    .ing_data      (ing_tdata[1023:768]),
    .ing_lane      (ing_lane[3]),
    .ic_q          (ic_q),
    .ic_k          (ic_k),
    .ic_v          (ic_v),
    .ic_node       (ic_node),
    .ic_qbank      (ic_qbank),
    .ic_qnode      (ic_qnode),
    .sc_valid      (sc_valid),
    .sc_pv         (sc_pv),
    .sc_bank       (sc_bank),
    .sc_first      (sc_first),
    .sc_key        (sc_key),
    .sc_prob       (sc_prob),
    .sum_valid     (sum_valid[3]),
    .sum_data      (sum_data[3*QN*HUB_SUM_W +: QN*HUB_SUM_W]),
    .pfx_load      (pfx_load),
    .pfx_data      (pfx_data[511:384]),
    .pc_push       (pc_push),
    .pc_zero       (pc_zero),
    .pc_beat       (pc_beat),
    .mc_valid      (mc_valid),
    .mc_bank       (mc_bank),
    .mc_node       (mc_node),
    .mc_wacc       (mc_wacc),
    .mc_wpfx       (mc_wpfx),
    .ec_push       (ec_push),
    .ec_beat       (ec_beat),
    .egr_lane      (egr_lane[3]),
    .t_rst_n       (t_rst_n[3]),
    .t_q_wr        (t_q_wr[3]),
    .t_q_bank      (t_q_bank[3]),
    .t_q_node      (t_q_node[3]),
    .t_q_data      (t_q_data[3]),
    .t_op_valid    (t_op_valid[3]),
    .t_op_pv       (t_op_pv[3]),
    .t_op_bank     (t_op_bank[3]),
    .t_op_first    (t_op_first[3]),
    .t_op_data     (t_op_data[3]),
    .t_op_prob     (t_op_prob[3]),
    .t_part_valid  (t_part_valid[3]),
    .t_part_data   (t_part_data[3]),
    .t_pfx_wr      (t_pfx_wr[3]),
    .t_pfx_data    (t_pfx_data[3]),
    .t_mrg_valid   (t_mrg_valid[3]),
    .t_mrg_bank    (t_mrg_bank[3]),
    .t_mrg_node    (t_mrg_node[3]),
    .t_mrg_wacc    (t_mrg_wacc[3]),
    .t_mrg_wpfx    (t_mrg_wpfx[3]),
    .t_out_valid   (t_out_valid[3]),
    .t_out_data    (t_out_data[3]),
    .t_out_pop     (t_out_pop[3])
  );

  tva_tile u_tile_12 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[12]),
    .q_wr        (t_q_wr[3]),
    .q_bank      (t_q_bank[3]),
    .q_node      (t_q_node[3]),
    .q_data      (t_q_data[3][63:0]),
    .op_valid    (t_op_valid[3]),
    .op_pv       (t_op_pv[3]),
    .op_bank     (t_op_bank[3]),
    .op_first    (t_op_first[3]),
    .op_data     (t_op_data[3][63:0]),
    .op_prob     (t_op_prob[3]),
    .part_valid  (t_part_valid[3][0]),
    .part_data   (t_part_data[3][0*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[3][0]),
    .pfx_data    (t_pfx_data[3]),
    .mrg_valid   (t_mrg_valid[3]),
    .mrg_bank    (t_mrg_bank[3]),
    .mrg_node    (t_mrg_node[3]),
    .mrg_wacc    (t_mrg_wacc[3]),
    .mrg_wpfx    (t_mrg_wpfx[3]),
    .out_valid   (t_out_valid[3][0]),
    .out_data    (t_out_data[3][127:0]),
    .out_pop     (t_out_pop[3][0])
  );

  tva_tile u_tile_13 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[13]),
    .q_wr        (t_q_wr[3]),
    .q_bank      (t_q_bank[3]),
    .q_node      (t_q_node[3]),
    .q_data      (t_q_data[3][127:64]),
    .op_valid    (t_op_valid[3]),
    .op_pv       (t_op_pv[3]),
    .op_bank     (t_op_bank[3]),
    .op_first    (t_op_first[3]),
    .op_data     (t_op_data[3][127:64]),
    .op_prob     (t_op_prob[3]),
    .part_valid  (t_part_valid[3][1]),
    .part_data   (t_part_data[3][1*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[3][1]),
    .pfx_data    (t_pfx_data[3]),
    .mrg_valid   (t_mrg_valid[3]),
    .mrg_bank    (t_mrg_bank[3]),
    .mrg_node    (t_mrg_node[3]),
    .mrg_wacc    (t_mrg_wacc[3]),
    .mrg_wpfx    (t_mrg_wpfx[3]),
    .out_valid   (t_out_valid[3][1]),
    .out_data    (t_out_data[3][255:128]),
    .out_pop     (t_out_pop[3][1])
  );

  tva_tile u_tile_14 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[14]),
    .q_wr        (t_q_wr[3]),
    .q_bank      (t_q_bank[3]),
    .q_node      (t_q_node[3]),
    .q_data      (t_q_data[3][191:128]),
    .op_valid    (t_op_valid[3]),
    .op_pv       (t_op_pv[3]),
    .op_bank     (t_op_bank[3]),
    .op_first    (t_op_first[3]),
    .op_data     (t_op_data[3][191:128]),
    .op_prob     (t_op_prob[3]),
    .part_valid  (t_part_valid[3][2]),
    .part_data   (t_part_data[3][2*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[3][2]),
    .pfx_data    (t_pfx_data[3]),
    .mrg_valid   (t_mrg_valid[3]),
    .mrg_bank    (t_mrg_bank[3]),
    .mrg_node    (t_mrg_node[3]),
    .mrg_wacc    (t_mrg_wacc[3]),
    .mrg_wpfx    (t_mrg_wpfx[3]),
    .out_valid   (t_out_valid[3][2]),
    .out_data    (t_out_data[3][383:256]),
    .out_pop     (t_out_pop[3][2])
  );

  tva_tile u_tile_15 (
    .clk_core    (clk_core),
    .rst_n       (t_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (tile_scan_out[15]),
    .q_wr        (t_q_wr[3]),
    .q_bank      (t_q_bank[3]),
    .q_node      (t_q_node[3]),
    .q_data      (t_q_data[3][255:192]),
    .op_valid    (t_op_valid[3]),
    .op_pv       (t_op_pv[3]),
    .op_bank     (t_op_bank[3]),
    .op_first    (t_op_first[3]),
    .op_data     (t_op_data[3][255:192]),
    .op_prob     (t_op_prob[3]),
    .part_valid  (t_part_valid[3][3]),
    .part_data   (t_part_data[3][3*QN*PART_W +: QN*PART_W]),
    .pfx_wr      (t_pfx_wr[3][3]),
    .pfx_data    (t_pfx_data[3]),
    .mrg_valid   (t_mrg_valid[3]),
    .mrg_bank    (t_mrg_bank[3]),
    .mrg_node    (t_mrg_node[3]),
    .mrg_wacc    (t_mrg_wacc[3]),
    .mrg_wpfx    (t_mrg_wpfx[3]),
    .out_valid   (t_out_valid[3][3]),
    .out_data    (t_out_data[3][511:384]),
    .out_pop     (t_out_pop[3][3])
  );

  // tree unit, fed from the lane 1 register
  tva_tree u_tree (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .tree_start   (tree_start),
    .tb_valid     (tb_valid),
    .tb_last      (tb_last),
    .tb_bad       (tb_bad),
    .tb_void      (tb_void),
    .tb_data      (ing_lane[1]),
    .tb_ready     (tb_ready),
    .tree_loaded  (tree_loaded),
    .tree_valid   (tree_valid),
    .tree_nodes   (tree_nodes),
    .bm_rd        (bm_rd),
    .bm_addr      (bm_addr),
    .bm_data      (bm_data),
    .tgt_valid    (tgt_valid),
    .tgt_ready    (tgt_ready),
    .tgt_data     ({tgt_word[24], 1'b0, tgt_word[23:18], 6'd0, tgt_word[17:0]}),
    .acc_valid    (acc_valid),
    .acc_ready    (acc_ready),
    .acc_data     (acc_data),
    .path_done    (path_done),
    .tree_status  (tree_status)
  );

  // target port gate
  // The skids would take targets before their tree, so the west pins open only
  // while a loaded tree still waits for its targets, up to the one with last.
  // close_step is decided here against the words taken at the pins, because a
  // word in the skids already belongs to the stored tree's step. A close before
  // the step's first word closes the step, and one in the cycle of a word or
  // later has no effect.
  logic targets_open;
  logic targets_last;
  logic targets_begun;
  logic target_taken;
  logic close_taken;
  logic tgt_west_ready;

  assign target_taken = smp_tgt_valid && smp_tgt_ready;
  assign close_taken = close_step && tree_loaded && !tree_start && !targets_begun && !target_taken;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_q) begin
      targets_open <= 1'b0;
      targets_last <= 1'b0;
      targets_begun <= 1'b0;
      step_closed <= 1'b0;
    end else begin
      if (tree_start) begin
        targets_last <= 1'b0;
      end else if (target_taken && smp_tgt_data[31]) begin
        targets_last <= 1'b1;
      end
      if (tree_start) begin
        targets_begun <= 1'b0;
      end else if (target_taken) begin
        targets_begun <= 1'b1;
      end
      if (tree_start) begin
        step_closed <= 1'b0;
      end else if (close_taken) begin
        step_closed <= 1'b1;
      end
      targets_open <= tree_loaded && !path_done && !tree_start && !targets_last && !step_closed
                      && !close_taken && !(target_taken && smp_tgt_data[31]);
    end
  end

  assign smp_tgt_ready = tgt_west_ready && targets_open;

  // sampler links, one skid at the west pins and one at the tree unit
  tva_skid #(.W(TARGET_W), .IN_PORT(1'b1)) u_tgt_west (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n_q),
    .scan_en    (scan_en),
    .in_valid   (smp_tgt_valid && targets_open),
    .in_ready   (tgt_west_ready),
    .in_data    ({smp_tgt_data[31], smp_tgt_data[29:24], smp_tgt_data[17:0]}),
    .out_valid  (tgt_link_valid),
    .out_ready  (tgt_link_ready),
    .out_data   (tgt_link_data)
  );

  tva_skid #(.W(TARGET_W)) u_tgt_east (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n_q),
    .scan_en    (scan_en),
    .in_valid   (tgt_link_valid),
    .in_ready   (tgt_link_ready),
    .in_data    (tgt_link_data),
    .out_valid  (tgt_valid),
    .out_ready  (tgt_ready),
    .out_data   (tgt_word)
  );

  tva_skid #(.W(32)) u_acc_east (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n_q),
    .scan_en    (scan_en),
    .in_valid   (acc_valid),
    .in_ready   (acc_ready),
    .in_data    (acc_data),
    .out_valid  (acc_link_valid),
    .out_ready  (acc_link_ready),
    .out_data   (acc_link_data)
  );

  tva_skid #(.W(32), .OUT_PORT(1'b1)) u_acc_west (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n_q),
    .scan_en    (scan_en),
    .in_valid   (acc_link_valid),
    .in_ready   (acc_link_ready),
    .in_data    (acc_link_data),
    .out_valid  (smp_acc_valid),
    .out_ready  (smp_acc_ready),
    .out_data   (smp_acc_data)
  );

  // configuration
  tva_cfg u_cfg (
    .clk_cfg         (clk_cfg),
    .rst_n           (rst_cfg_sync_n),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_awprot      (cfg_awprot),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_bresp       (cfg_bresp),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_araddr      (cfg_araddr),
    .cfg_arprot      (cfg_arprot),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_config      (cfg_config),
    .cmd_close_tgl   (cmd_close_tgl),
    .cmd_clear_tgl   (cmd_clear_tgl),
    .cfg_in_reset    (cfg_in_reset),
    .core_in_reset   (core_in_reset),
    .status          (status),
    .count_heads     (count_heads),
    .count_nodes     (count_nodes),
    .count_pfx_drop  (count_pfx_drop),
    .count_trees     (count_trees)
  );

  // scan
  assign scan_out = '0;

endmodule
