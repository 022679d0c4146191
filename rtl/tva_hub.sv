// Lacombe-TVA group hub: one K and one V bank of the row buffer and the lanes of four tiles
module tva_hub
  import tva_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,

  // ingress lane
  input  logic                        ing_load,
  input  logic [255:0]                ing_data,
  output logic [255:0]                ing_lane,
  input  logic                        ic_q,
  input  logic                        ic_k,
  input  logic                        ic_v,
  input  logic [NODE_W-1:0]           ic_node,
  input  logic                        ic_qbank,
  input  logic [QW-1:0]               ic_qnode,

  // slot commands
  input  logic                        sc_valid,
  input  logic                        sc_pv,
  input  logic                        sc_bank,
  input  logic                        sc_first,
  input  logic [NODE_W-1:0]           sc_key,
  input  logic [QN*8-1:0]             sc_prob,

  // partial sums
  output logic                        sum_valid,
  output logic [QN*HUB_SUM_W-1:0]     sum_data,

  // prefix lane
  input  logic                        pfx_load,
  input  logic [127:0]                pfx_data,
  input  logic                        pc_push,
  input  logic                        pc_zero,
  input  logic [1:0]                  pc_beat,

  // merge commands
  input  logic                        mc_valid,
  input  logic                        mc_bank,
  input  logic [QW-1:0]               mc_node,
  input  logic [WEIGHT_W-1:0]         mc_wacc,
  input  logic [WEIGHT_W-1:0]         mc_wpfx,

  // egress lane
  input  logic                        egr_tready,
  input  logic                        ec_push,
  input  logic [1:0]                  ec_beat,
  output logic [127:0]                egr_data,

  // tiles 4*hub+b, b = 0..3
  output logic                        t_rst_n,
  output logic                        t_q_wr,
  output logic                        t_q_bank,
  output logic [QW-1:0]               t_q_node,
  output logic [4*64-1:0]             t_q_data,
  output logic                        t_op_valid,
  output logic                        t_op_pv,
  output logic                        t_op_bank,
  output logic                        t_op_first,
  output logic [4*64-1:0]             t_op_data,
  output logic [QN*8-1:0]             t_op_prob,
  input  logic [3:0]                  t_part_valid,
  input  logic [4*QN*PART_W-1:0]      t_part_data,
  output logic [3:0]                  t_pfx_wr,
  output logic [127:0]                t_pfx_data,
  output logic                        t_mrg_valid,
  output logic                        t_mrg_bank,
  output logic [QW-1:0]               t_mrg_node,
  output logic [WEIGHT_W-1:0]         t_mrg_wacc,
  output logic [WEIGHT_W-1:0]         t_mrg_wpfx,
  input  logic [3:0]                  t_out_valid,
  input  logic [4*128-1:0]            t_out_data,
  output logic [3:0]                  t_out_pop
);
endmodule
