// Lacombe-TVA tile: one 8-dim slice of the head for a group of QN query nodes
module tva_tile
  import tva_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  // query slices
  input  logic                    q_wr,
  input  logic                    q_bank,
  input  logic [QW-1:0]           q_node,
  input  logic [63:0]             q_data,

  // operand slots (QK: K slice, PV: V slice and probabilities)
  input  logic                    op_valid,
  input  logic                    op_pv,
  input  logic                    op_bank,
  input  logic                    op_first,
  input  logic [63:0]             op_data,
  input  logic [QN*8-1:0]         op_prob,

  // score partials
  output logic                    part_valid,
  output logic [QN*PART_W-1:0]    part_data,

  // prefix slices
  input  logic                    pfx_wr,
  input  logic [127:0]            pfx_data,

  // merge
  input  logic                    mrg_valid,
  input  logic                    mrg_bank,
  input  logic [QW-1:0]           mrg_node,
  input  logic [WEIGHT_W-1:0]     mrg_wacc,
  input  logic [WEIGHT_W-1:0]     mrg_wpfx,

  // output slices
  output logic                    out_valid,
  output logic [127:0]            out_data,
  input  logic                    out_pop
);
endmodule
