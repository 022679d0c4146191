// Lacombe-TVA tile: one 8-dim slice of the head for a group of QN query nodes.
// Its QN x 8 E4M3 multipliers serve both kinds of slot. A QK slot multiplies the K
// slice by the Q slices of one bank and sends QN exact partials, and a PV slot
// multiplies the V slice by the QN probabilities and adds the products into one of
// two accumulator banks. The merge lane then scales a node's accumulators and its
// prefix slice into one BF16 output slice.
module tva_tile
  import tva_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // Scan chains are stitched in the layout, which leaves scan_in unread in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam int MAG_W = 36;

  assign scan_out = '0;

  // input port registers
  logic                    reset_n_q;
  logic                    q_wr_q;
  logic                    q_bank_q;
  logic [QW-1:0]           q_node_q;
  logic [63:0]             q_data_q;
  logic                    op_valid_q;
  logic                    op_pv_q;
  logic                    op_bank_q;
  logic                    op_first_q;
  logic [63:0]             op_data_q;
  logic [QN*8-1:0]         op_prob_q;
  logic                    pfx_wr_q;
  logic [127:0]            pfx_data_q;
  logic                    mrg_valid_q;
  logic                    mrg_bank_q;
  logic [QW-1:0]           mrg_node_q;
  logic [WEIGHT_W-1:0]     mrg_wacc_q;
  logic [WEIGHT_W-1:0]     mrg_wpfx_q;
  logic                    out_pop_q;

  always_ff @(posedge clk_core) begin
    reset_n_q <= rst_n;
    q_bank_q <= q_bank;
    q_node_q <= q_node;
    q_data_q <= q_data;
    op_pv_q <= op_pv;
    op_bank_q <= op_bank;
    op_first_q <= op_first;
    op_data_q <= op_data;
    op_prob_q <= op_prob;
    pfx_data_q <= pfx_data;
    mrg_bank_q <= mrg_bank;
    mrg_node_q <= mrg_node;
    mrg_wacc_q <= mrg_wacc;
    mrg_wpfx_q <= mrg_wpfx;
  end

  // The valid registers take the reset from the pin and all later control state
  // takes it one cycle later from reset_n_q, so a transfer in the first cycle after
  // the reset ends is kept.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      q_wr_q <= 1'b0;
      op_valid_q <= 1'b0;
      pfx_wr_q <= 1'b0;
      mrg_valid_q <= 1'b0;
      out_pop_q <= 1'b0;
    end else begin
      q_wr_q <= q_wr;
      op_valid_q <= op_valid;
      pfx_wr_q <= pfx_wr;
      mrg_valid_q <= mrg_valid;
      out_pop_q <= out_pop;
    end
  end

  // Q slices
  logic [1:0][QN-1:0][7:0][7:0] q_slot;

  for (genvar b = 0; b < 2; b++) begin : g_q_bank
    for (genvar n = 0; n < QN; n++) begin : g_q_node
      logic        write;
      logic        slot_clk;
      logic [63:0] slice;

      assign write = q_wr_q && (q_bank_q == 1'(b)) && (q_node_q == QW'(n));

      tva_icg u_icg (
        .clk (clk_core),
        .en  (write),
        .se  (scan_en),
        .gclk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slice <= q_data_q;
      end

      assign q_slot[b][n] = slice;
    end
  end

  // products
  logic [QN-1:0][7:0][7:0] product_mantissa;
  logic [QN-1:0][7:0][4:0] product_shift;
  logic [QN-1:0][7:0]      product_negative;

  for (genvar n = 0; n < QN; n++) begin : g_product_node
    for (genvar j = 0; j < 8; j++) begin : g_product_dim
      logic [7:0] query;
      logic [7:0] operand;

      assign query = op_bank_q ? q_slot[1][n][j] : q_slot[0][n][j];
      assign operand = op_pv_q ? op_prob_q[8*n +: 8] : query;

      tva_tile_product u_product (
        .a       (operand),
        .b       (op_data_q[8*j +: 8]),
        .mantissa(product_mantissa[n][j]),
        .shift   (product_shift[n][j]),
        .negative(product_negative[n][j])
      );
    end
  end

  // product registers
  logic                    mul_clk;
  logic                    mul_valid;
  logic                    mul_pv;
  logic                    mul_bank;
  logic                    mul_first;
  logic [QN-1:0][7:0][7:0] mul_mantissa;
  logic [QN-1:0][7:0][4:0] mul_shift;
  logic [QN-1:0][7:0]      mul_negative;

  tva_icg u_mul_icg (
    .clk (clk_core),
    .en  (op_valid_q),
    .se  (scan_en),
    .gclk(mul_clk)
  );

  always_ff @(posedge mul_clk) begin
    mul_pv <= op_pv_q;
    mul_bank <= op_bank_q;
    mul_first <= op_first_q;
    mul_mantissa <= product_mantissa;
    mul_shift <= product_shift;
    mul_negative <= product_negative;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n_q) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= op_valid_q;
    end
  end

  // aligned products
  logic [QN-1:0][7:0][MAG_W-1:0] aligned;

  for (genvar n = 0; n < QN; n++) begin : g_align_node
    for (genvar j = 0; j < 8; j++) begin : g_align_dim
      tva_tile_align #(
        .WIDTH(MAG_W)
      ) u_align (
        .mantissa(mul_mantissa[n][j]),
        .shift   (mul_shift[n][j]),
        .negative(mul_negative[n][j]),
        .value   (aligned[n][j])
      );
    end
  end

  // QK carry-save sums
  // The +1 terms of negative products go into bit 0 of the carry rows, which the
  // shift leaves free, and into one extra row.
  function automatic logic [1:0][PART_W-1:0] compress(input logic [PART_W-1:0] a,
                                                       input logic [PART_W-1:0] b,
                                                       input logic [PART_W-1:0] c,
                                                       input logic carry_in);
    logic [PART_W-2:0] low_a;
    logic [PART_W-2:0] low_b;
    logic [PART_W-2:0] low_c;
    low_a = a[PART_W-2:0];
    low_b = b[PART_W-2:0];
    low_c = c[PART_W-2:0];
    compress[0] = a ^ b ^ c;
    compress[1] = {(low_a & low_b) | (low_a & low_c) | (low_b & low_c), carry_in};
  endfunction

  logic                           qk_step;
  logic [QN-1:0][1:0][PART_W-1:0] carry_save_d;

  assign qk_step = mul_valid && !mul_pv;

  for (genvar n = 0; n < QN; n++) begin : g_tree
    logic [7:0][PART_W-1:0] term;
    logic [7:0]             negative;
    logic [1:0][PART_W-1:0] level1_a;
    logic [1:0][PART_W-1:0] level1_b;
    logic [1:0][PART_W-1:0] level1_c;
    logic [1:0][PART_W-1:0] level2_a;
    logic [1:0][PART_W-1:0] level2_b;
    logic [1:0][PART_W-1:0] level3;

    for (genvar j = 0; j < 8; j++) begin : g_term
      assign negative[j] = mul_negative[n][j];
      assign term[j] = {{(PART_W-MAG_W){negative[j]}}, aligned[n][j]};
    end

    assign level1_a = compress(term[0], term[1], term[2], negative[0]);
    assign level1_b = compress(term[3], term[4], term[5], negative[1]);
    assign level1_c = compress(term[6], term[7], PART_W'(negative[6]), negative[7]);
    assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0], negative[2]);
    assign level2_b = compress(level1_b[1], level1_c[0], level1_c[1], negative[3]);
    assign level3 = compress(level2_a[0], level2_a[1], level2_b[0], negative[4]);
    assign carry_save_d[n] = compress(level3[0], level3[1], level2_b[1], negative[5]);
  end

  logic                           sum_clk;
  logic                           sum_valid;
  logic [QN-1:0][1:0][PART_W-1:0] carry_save;

  tva_icg u_sum_icg (
    .clk (clk_core),
    .en  (qk_step),
    .se  (scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    carry_save <= carry_save_d;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n_q) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= qk_step;
    end
  end

  // partial port register
  logic                 part_valid_d;
  logic [QN*PART_W-1:0] part_data_d;

  for (genvar n = 0; n < QN; n++) begin : g_part
    assign part_data_d[PART_W*n +: PART_W] = carry_save[n][0] + carry_save[n][1];
  end

  assign part_valid_d = sum_valid;

  always_ff @(posedge clk_core) begin
    part_data <= part_data_d;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n_q) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= part_valid_d;
    end
  end

  // PV accumulators
  logic [1:0][QN-1:0][7:0][ACC_W-1:0] accumulator;
  logic [QN-1:0][7:0][ACC_W-1:0]      acc_sum;

  for (genvar n = 0; n < QN; n++) begin : g_acc_node
    for (genvar j = 0; j < 8; j++) begin : g_acc_dim
      logic [ACC_W-1:0] acc_old;

      assign acc_old = mul_first ? '0 : accumulator[mul_bank][n][j];
      assign acc_sum[n][j] = acc_old + aligned[n][j][ACC_W-1:0] + ACC_W'(mul_negative[n][j]);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_acc_bank
    logic                          write;
    logic                          bank_clk;
    logic [QN-1:0][7:0][ACC_W-1:0] value;

    assign write = mul_valid && mul_pv && (mul_bank == 1'(b));

    tva_icg u_icg (
      .clk (clk_core),
      .en  (write),
      .se  (scan_en),
      .gclk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      value <= acc_sum;
    end

    assign accumulator[b] = value;
  end

  // merge lane and FIFOs
  tva_tile_merge u_merge (
    .clk_core   (clk_core),
    .rst_n      (reset_n_q),
    .scan_en    (scan_en),
    .pfx_wr     (pfx_wr_q),
    .pfx_data   (pfx_data_q),
    .mrg_valid  (mrg_valid_q),
    .mrg_bank   (mrg_bank_q),
    .mrg_node   (mrg_node_q),
    .mrg_wacc   (mrg_wacc_q),
    .mrg_wpfx   (mrg_wpfx_q),
    .accumulator(accumulator),
    .out_pop    (out_pop_q),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

  // Checks. Until its first reset the tile holds its power-up state. In the top
  // the reset comes through flops without reset, whose power-up values can look
  // like a short reset, so the checks start after eight reset cycles in a row.
  logic [3:0] reset_cycles;
  logic       checks_armed;
  initial begin
    reset_cycles = '0;
    checks_armed = 1'b0;
  end
  always @(posedge clk_core) begin
    if (reset_n_q) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // center rules
  // An op_first of cycle t - 1 is checked against the merges of cycles t - k.
  for (genvar b = 0; b < 2; b++) begin : g_check_bank
    for (genvar k = 1; k <= MRG_READ_LAT; k++) begin : g_check_cycle
      first_after_merge: assert property (@(posedge clk_core) disable iff (!reset_n_q || !checks_armed)
        $past(op_valid_q && op_pv_q && op_first_q && (op_bank_q == 1'(b)))
        |-> !$past(mrg_valid_q && (mrg_bank_q == 1'(b)), k));
    end
  end

endmodule
