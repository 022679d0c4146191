// Lacombe-TVA group hub: one K and one V bank of the row buffer and the lanes of four tiles
//
// The hub holds its group's bank of K and V rows and the lane registers between
// the pins, the center and its four tiles. A command from the center takes
// effect at the end of the cycle in which it arrives, and what goes on to the
// tiles is registered here, except the operand data, which comes straight from
// the macro read of the previous cycle. sum_data is register 2 of the score path.
// A tile's output FIFO is popped a cycle after its slice is taken, which is safe
// because the center pushes each tile at most once in four cycles.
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
  input  logic                        ec_push,
  input  logic [1:0]                  ec_beat,
  output logic [127:0]                egr_lane,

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

  logic                     op_pv_q;
  logic [255:0]             k_rdata;
  logic [255:0]             v_rdata;
  logic                     k_write;
  logic                     v_write;
  logic                     k_read;
  logic                     v_read;
  logic [127:0]             pfx_lane;
  logic [QN*HUB_SUM_W-1:0]  sum_next;

  // tile reset
  always_ff @(posedge clk_core) begin
    t_rst_n <= rst_n;
  end

  // ingress lane
  always_ff @(posedge clk_core) begin
    if (ing_load) begin
      ing_lane <= ing_data;
    end
  end

  // Q slices toward the tiles
  always_ff @(posedge clk_core) begin
    t_q_data <= ing_lane;
    t_q_bank <= ic_qbank;
    t_q_node <= ic_qnode;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      t_q_wr <= 1'b0;
    end else begin
      t_q_wr <= ic_q;
    end
  end

  // K and V banks
  assign k_write = ic_k;
  assign v_write = ic_v;
  assign k_read = sc_valid && !sc_pv;
  assign v_read = sc_valid && sc_pv;

  tva_sram_64x256 u_kmem (
    .clk    (clk_core),
    .ce     (k_write || k_read),
    .we     (k_write),
    .addr   (k_write ? ic_node : sc_key),
    .wdata  (ing_lane),
    .rdata  (k_rdata)
  );

  tva_sram_64x256 u_vmem (
    .clk    (clk_core),
    .ce     (v_write || v_read),
    .we     (v_write),
    .addr   (v_write ? ic_node : sc_key),
    .wdata  (ing_lane),
    .rdata  (v_rdata)
  );

  // operand slots
  always_ff @(posedge clk_core) begin
    op_pv_q <= sc_pv;
    t_op_bank <= sc_bank;
    t_op_first <= sc_first;
    t_op_prob <= sc_prob;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      t_op_valid <= 1'b0;
    end else begin
      t_op_valid <= sc_valid;
    end
  end

  assign t_op_pv = op_pv_q;
  assign t_op_data = op_pv_q ? v_rdata : k_rdata;

  // partial sums of the four tiles
  for (genvar i = 0; i < QN; i++) begin : g_sum
    logic [HUB_SUM_W-1:0] term [4];

    for (genvar t = 0; t < 4; t++) begin : g_tile
      assign term[t] = HUB_SUM_W'($signed(t_part_data[(t*QN+i)*PART_W +: PART_W]));
    end

    tva_add4 #(
      .WIDTH  (HUB_SUM_W)
    ) u_add (
      .a    (term[0]),
      .b    (term[1]),
      .c    (term[2]),
      .d    (term[3]),
      .sum  (sum_next[i*HUB_SUM_W +: HUB_SUM_W])
    );
  end

  always_ff @(posedge clk_core) begin
    sum_data <= sum_next;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= t_part_valid[0];
    end
  end

  // prefix lane
  always_ff @(posedge clk_core) begin
    if (pfx_load) begin
      pfx_lane <= pfx_data;
    end
  end

  always_ff @(posedge clk_core) begin
    t_pfx_data <= pc_zero ? '0 : pfx_lane;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      t_pfx_wr <= '0;
    end else begin
      t_pfx_wr <= pc_push ? 4'(1) << pc_beat : '0;
    end
  end

  // merge commands
  always_ff @(posedge clk_core) begin
    t_mrg_bank <= mc_bank;
    t_mrg_node <= mc_node;
    t_mrg_wacc <= mc_wacc;
    t_mrg_wpfx <= mc_wpfx;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      t_mrg_valid <= 1'b0;
    end else begin
      t_mrg_valid <= mc_valid;
    end
  end

  // egress lane stage toward the center
  // It loads in every cycle, because the center reads it only in the cycle after a push.
  always_ff @(posedge clk_core) begin
    egr_lane <= t_out_data[ec_beat*128 +: 128];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      t_out_pop <= '0;
    end else begin
      t_out_pop <= ec_push ? 4'(1) << ec_beat : '0;
    end
  end

  // The reset comes through flops without reset, whose power-up values can look
  // like a short reset, so the checks start after eight reset cycles in a row.
  logic [3:0] reset_cycles;
  logic       checks_armed;
  initial begin
    reset_cycles = '0;
    checks_armed = 1'b0;
  end
  always @(posedge clk_core) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // center rules
  assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed) !(ic_k && k_read));
  assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed) !(ic_v && v_read));
  assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed) !ec_push || t_out_valid[ec_beat]);
  assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed) !(ec_push && t_out_pop[ec_beat]));
  assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed) (t_part_valid == '0) || (t_part_valid == '1));

endmodule
