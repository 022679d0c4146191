// Merge weights of one node: the tree LSE, its base-2 log-sum-exp with the prefix LSE, both weights
// and the output LSE as FP32. The inputs are decoded to 2^-18 fixed point, and the tree LSE is the
// maximum plus log2 of the probability sum. The distance to the prefix LSE goes through 2^x and log2
// (the softplus term), and both weight exponents are then the softplus term plus quantities that are
// known before it, so the last two stages only subtract it, interpolate 2^x and round the LSE.
// Signed operands and the distance are formed together with their negations, so that no late
// result has to be negated.
module tva_lse
  import tva_pkg::*;
  import tva_math_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          max,
  input  logic [15:0]          psum,
  input  logic [31:0]          pfx_lse,
  input  logic                 pfx_empty,
  output logic                 out_valid,
  output logic [WEIGHT_W-1:0]  wacc,
  output logic [WEIGHT_W-1:0]  wpfx,
  output logic [31:0]          lse,
  output logic                 bad
);

  localparam int WIDE_W = 49;
  localparam int PFX_W = 47;
  localparam int EXPONENT_W = 30;
  localparam int MAG_W = WIDE_W - 1;
  localparam int COUNT_W = 6;

  // Stage 1: decode the maximum, the prefix LSE and the probability sum
  logic [7:0]        pfx_exponent;
  logic [7:0]        pfx_binade;
  logic [23:0]       pfx_significand;
  logic              pfx_special;
  logic              pfx_saturated;
  logic              pfx_vanishes;
  logic [5:0]        pfx_shift;
  logic [71:0]       pfx_aligned;
  logic [3:0]        psum_top;
  logic [14:0]       psum_fraction;

  assign pfx_exponent = pfx_lse[30:23];
  assign pfx_binade = (pfx_exponent == 8'd0) ? 8'd1 : pfx_exponent;
  assign pfx_significand = {pfx_exponent != 8'd0, pfx_lse[22:0]};
  assign pfx_special = pfx_exponent == 8'hFF;

  // fix18 value is significand x 2^(binade - 132), saturated from 2^47 and zero below 2^-2
  assign pfx_saturated = pfx_binade >= 8'd156;
  assign pfx_vanishes = pfx_binade < 8'd107;
  assign pfx_shift = 6'(pfx_binade - 8'd107);
  assign pfx_aligned = {48'd0, pfx_significand} << pfx_shift;

  always_comb begin
    psum_top = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (psum[i]) psum_top = 4'(i);
    end
  end

  assign psum_fraction = 15'(psum << (4'd15 - psum_top));

  logic                 valid_1;
  logic [GRID_W-1:0]    max_magnitude_1;
  logic                 max_negative_1;
  logic [PFX_W-1:0]     pfx_whole_1;
  logic                 pfx_guard_1;
  logic                 pfx_sticky_1;
  logic                 pfx_negative_1;
  logic                 pfx_saturated_1;
  logic                 pfx_number_1;
  logic                 pfx_bad_1;
  logic                 pfx_empty_1;
  logic [2:0]           log_whole_1;
  logic [17:0]          log_base_1;
  logic [LOG2_SLOPE_W-1:0] log_slope_1;
  logic [8:0]           log_step_1;

  always_ff @(posedge clk_core) begin
    max_magnitude_1 <= grid_magnitude(max[30:0]);
    max_negative_1 <= max[31];
    pfx_whole_1 <= pfx_vanishes ? '0 : pfx_aligned[71:25];
    pfx_guard_1 <= !pfx_vanishes && pfx_aligned[24];
    pfx_sticky_1 <= |pfx_aligned[23:0];
    pfx_negative_1 <= pfx_lse[31];
    pfx_saturated_1 <= pfx_saturated;
    pfx_number_1 <= !pfx_special;
    pfx_bad_1 <= pfx_special && pfx_lse != 32'hFF80_0000;
    pfx_empty_1 <= pfx_empty;
    log_whole_1 <= 3'(psum_top - 4'd9);
    log_base_1 <= log2_base(psum_fraction[14:9]);
    log_slope_1 <= log2_slope(psum_fraction[14:9]);
    log_step_1 <= psum_fraction[8:0];
  end

  // Stage 2: signed operands and the log2 of the probability sum
  logic [PFX_W:0]     pfx_limited;
  logic               pfx_round;
  logic [WIDE_W-1:0]  pfx_plain;
  logic [WIDE_W-1:0]  pfx_inverted;
  logic [WIDE_W-1:0]  max_plain;
  logic [WIDE_W-1:0]  max_inverted;
  logic [17:0]        log_sum;

  // A saturated prefix LSE reads as 2^47 - 1, or as -2^47 when negative.
  assign pfx_limited = pfx_saturated_1 ? {pfx_negative_1, {PFX_W{!pfx_negative_1}}} : {1'b0, pfx_whole_1};
  assign pfx_round = !pfx_saturated_1 && pfx_guard_1 && (pfx_sticky_1 || pfx_whole_1[0]);
  assign pfx_plain = {1'b0, pfx_limited};
  assign pfx_inverted = ~pfx_plain;
  assign max_plain = {5'd0, max_magnitude_1};
  assign max_inverted = ~max_plain;
  assign log_sum = 18'(({log_base_1, 9'd0} + log_slope_1 * log_step_1) >> 9);

  logic                       valid_2;
  logic signed [WIDE_W-1:0]   max_fix_2;
  logic signed [WIDE_W-1:0]   max_negated_2;
  logic signed [WIDE_W-1:0]   pfx_fix_2;
  logic signed [WIDE_W-1:0]   pfx_negated_2;
  logic [20:0]                log_2;
  logic                       tree_only_2;
  logic                       bad_2;

  always_ff @(posedge clk_core) begin
    if (pfx_negative_1) begin
      pfx_fix_2 <= pfx_inverted + WIDE_W'(!pfx_round);
      pfx_negated_2 <= pfx_plain + WIDE_W'(pfx_round);
    end else begin
      pfx_fix_2 <= pfx_plain + WIDE_W'(pfx_round);
      pfx_negated_2 <= pfx_inverted + WIDE_W'(!pfx_round);
    end
    if (max_negative_1) begin
      max_fix_2 <= max_inverted + WIDE_W'(1);
      max_negated_2 <= max_plain;
    end else begin
      max_fix_2 <= max_plain;
      max_negated_2 <= max_inverted + WIDE_W'(1);
    end
    log_2 <= {log_whole_1, log_sum};
    tree_only_2 <= pfx_empty_1 || !pfx_number_1;
    bad_2 <= pfx_bad_1;
  end

  // Stage 3: tree LSE and its distance to the prefix LSE, both signs
  logic [WIDE_W-1:0]          log_plain;
  logic [WIDE_W-1:0]          log_inverted;
  logic [WIDE_W-1:0]          distance_sum;
  logic [WIDE_W-1:0]          distance_carry;
  logic [WIDE_W-1:0]          negated_sum;
  logic [WIDE_W-1:0]          negated_carry;
  logic signed [WIDE_W-1:0]   tree;
  logic signed [WIDE_W-1:0]   distance;
  logic signed [WIDE_W-1:0]   distance_negated;

  assign log_plain = WIDE_W'(log_2);
  assign log_inverted = ~log_plain;

  // max + log - pfx, carry-save
  assign distance_sum = max_fix_2 ^ log_plain ^ pfx_negated_2;
  assign distance_carry = {(max_fix_2[WIDE_W-2:0] & log_plain[WIDE_W-2:0])
                           | (max_fix_2[WIDE_W-2:0] & pfx_negated_2[WIDE_W-2:0])
                           | (log_plain[WIDE_W-2:0] & pfx_negated_2[WIDE_W-2:0]), 1'b0};

  // pfx - max - log, carry-save, the last +1 as carry in
  assign negated_sum = max_negated_2 ^ log_inverted ^ pfx_fix_2;
  assign negated_carry = {(max_negated_2[WIDE_W-2:0] & log_inverted[WIDE_W-2:0])
                          | (max_negated_2[WIDE_W-2:0] & pfx_fix_2[WIDE_W-2:0])
                          | (log_inverted[WIDE_W-2:0] & pfx_fix_2[WIDE_W-2:0]), 1'b0};

  tva_prefix_add #(
    .WIDTH  (WIDE_W)
  ) u_tree_add (
    .a         (max_fix_2),
    .b         (log_plain),
    .carry_in  (1'b0),
    .sum       (tree)
  );

  tva_prefix_add #(
    .WIDTH  (WIDE_W)
  ) u_distance_add (
    .a         (distance_sum),
    .b         (distance_carry),
    .carry_in  (1'b0),
    .sum       (distance)
  );

  tva_prefix_add #(
    .WIDTH  (WIDE_W)
  ) u_negated_add (
    .a         (negated_sum),
    .b         (negated_carry),
    .carry_in  (1'b1),
    .sum       (distance_negated)
  );

  logic                       valid_3;
  logic signed [WIDE_W-1:0]   tree_3;
  logic signed [WIDE_W-1:0]   pfx_fix_3;
  logic signed [WIDE_W-1:0]   distance_3;
  logic signed [WIDE_W-1:0]   distance_negated_3;
  logic [15:0]                distance_base_3;
  logic [EXP2_SLOPE_W-1:0]    distance_slope_3;
  logic [15:0]                negated_base_3;
  logic [EXP2_SLOPE_W-1:0]    negated_slope_3;
  logic [20:0]                log_3;
  logic                       tree_only_3;
  logic                       bad_3;

  // 2^x segments for both signs of the distance, before the sign is known
  always_ff @(posedge clk_core) begin
    tree_3 <= tree;
    pfx_fix_3 <= pfx_fix_2;
    distance_3 <= distance;
    distance_negated_3 <= distance_negated;
    distance_base_3 <= exp2_base(distance[17:12]);
    distance_slope_3 <= exp2_slope(distance[17:12]);
    negated_base_3 <= exp2_base(distance_negated[17:12]);
    negated_slope_3 <= exp2_slope(distance_negated[17:12]);
    log_3 <= log_2;
    tree_only_3 <= tree_only_2;
    bad_3 <= bad_2;
  end

  // Stage 4: choose the larger LSE, 2^(-|distance|)
  logic                       tree_larger;
  logic signed [WIDE_W-1:0]   gap;
  logic [15:0]                gap_base;
  logic [EXP2_SLOPE_W-1:0]    gap_slope;
  logic [15:0]                gap_man;
  logic signed [WIDE_W-19:0]  gap_whole;

  // gap is -|tree LSE - prefix LSE|
  assign tree_larger = tree_only_3 || !distance_3[WIDE_W-1];
  assign gap = distance_3[WIDE_W-1] ? distance_3 : distance_negated_3;
  assign gap_base = distance_3[WIDE_W-1] ? distance_base_3 : negated_base_3;
  assign gap_slope = distance_3[WIDE_W-1] ? distance_slope_3 : negated_slope_3;
  assign gap_man = 16'(({gap_base, 12'd0} + gap_slope * gap[11:0]) >> 12);
  assign gap_whole = gap[WIDE_W-1:18];

  logic                           valid_4;
  logic [15:0]                    gap_man_4;
  logic [3:0]                     gap_shift_4;
  logic                           gap_far_4;
  logic signed [EXPONENT_W-1:0]   gap_limited_4;
  logic signed [WIDE_W-1:0]       top_4;
  logic                           tree_larger_4;
  logic [20:0]                    log_4;
  logic                           tree_only_4;
  logic                           bad_4;

  // A gap beyond 2^27 gives zero weights just as well, so it is held there.
  always_ff @(posedge clk_core) begin
    gap_man_4 <= gap_man;
    gap_shift_4 <= 4'(-gap_whole);
    gap_far_4 <= gap_whole < -(WIDE_W - 18)'(15);
    gap_limited_4 <= (gap < -WIDE_W'(1 << 27)) ? -EXPONENT_W'(1 << 27) : EXPONENT_W'(gap);
    top_4 <= tree_larger ? tree_3 : pfx_fix_3;
    tree_larger_4 <= tree_larger;
    log_4 <= log_3;
    tree_only_4 <= tree_only_3;
    bad_4 <= bad_3;
  end

  // Stage 5: log2 segment of 1 + 2^(-|distance|), exponents before the softplus term
  logic [15:0]                    gap_small;
  logic signed [EXPONENT_W-1:0]   log_term;

  assign gap_small = gap_far_4 ? 16'd0 : gap_man_4 >> gap_shift_4;
  assign log_term = EXPONENT_W'(log_4);

  logic                           valid_5;
  logic                           soft_top_5;
  logic [17:0]                    soft_base_5;
  logic [LOG2_SLOPE_W-1:0]        soft_slope_5;
  logic [8:0]                     soft_step_5;
  logic signed [EXPONENT_W-1:0]   acc_offset_5;
  logic signed [EXPONENT_W-1:0]   pfx_offset_5;
  logic signed [WIDE_W-1:0]       top_5;
  logic                           tree_only_5;
  logic                           bad_5;

  // gap_small reaches 2^15 only for a zero distance, where the softplus term is exactly 1.0.
  always_ff @(posedge clk_core) begin
    soft_top_5 <= gap_small[15];
    soft_base_5 <= log2_base(gap_small[14:9]);
    soft_slope_5 <= log2_slope(gap_small[14:9]);
    soft_step_5 <= gap_small[8:0];
    acc_offset_5 <= tree_larger_4 ? -log_term : gap_limited_4 - log_term;
    pfx_offset_5 <= tree_larger_4 ? gap_limited_4 : '0;
    top_5 <= top_4;
    tree_only_5 <= tree_only_4;
    bad_5 <= bad_4;
  end

  // Stage 6: softplus term
  logic [17:0] soft_sum;

  assign soft_sum = 18'(({soft_base_5, 9'd0} + soft_slope_5 * soft_step_5) >> 9);

  logic                           valid_6;
  logic [18:0]                    soft_6;
  logic signed [EXPONENT_W-1:0]   acc_offset_6;
  logic signed [EXPONENT_W-1:0]   pfx_offset_6;
  logic signed [WIDE_W-1:0]       top_6;
  logic                           tree_only_6;
  logic                           bad_6;

  always_ff @(posedge clk_core) begin
    soft_6 <= tree_only_5 ? 19'd0 : {soft_top_5, soft_sum};
    acc_offset_6 <= acc_offset_5;
    pfx_offset_6 <= pfx_offset_5;
    top_6 <= top_5;
    tree_only_6 <= tree_only_5;
    bad_6 <= bad_5;
  end

  // Stage 7: output LSE, weight exponents and their 2^x segments
  logic signed [WIDE_W-1:0]       lse_fix;
  logic [MAG_W-1:0]               lse_minus_one;
  logic [MAG_W-1:0]               lse_magnitude;
  logic [COUNT_W-1:0]             lse_leading;
  logic signed [EXPONENT_W-1:0]   acc_power;
  logic signed [EXPONENT_W-1:0]   pfx_power;

  assign lse_fix = top_6 + WIDE_W'(soft_6);
  assign lse_minus_one = MAG_W'(top_6 + WIDE_W'(soft_6) - WIDE_W'(1));

  // -lse is the complement of lse - 1
  assign lse_magnitude = lse_fix[WIDE_W-1] ? ~lse_minus_one : lse_fix[MAG_W-1:0];

  always_comb begin
    lse_leading = COUNT_W'(MAG_W - 1);
    for (int i = 0; i < MAG_W; i++) begin
      if (lse_magnitude[i]) lse_leading = COUNT_W'(MAG_W - 1 - i);
    end
  end

  assign acc_power = acc_offset_6 - EXPONENT_W'(soft_6);
  assign pfx_power = pfx_offset_6 - EXPONENT_W'(soft_6);

  logic                           valid_7;
  logic [MAG_W-1:0]               lse_magnitude_7;
  logic                           lse_negative_7;
  logic                           lse_zero_7;
  logic [COUNT_W-1:0]             lse_leading_7;
  logic signed [EXPONENT_W-19:0]  acc_whole_7;
  logic [15:0]                    acc_base_7;
  logic [EXP2_SLOPE_W-1:0]        acc_slope_7;
  logic [11:0]                    acc_step_7;
  logic signed [EXPONENT_W-19:0]  pfx_whole_7;
  logic [15:0]                    pfx_base_7;
  logic [EXP2_SLOPE_W-1:0]        pfx_slope_7;
  logic [11:0]                    pfx_step_7;
  logic                           tree_only_7;
  logic                           bad_7;

  always_ff @(posedge clk_core) begin
    lse_magnitude_7 <= lse_magnitude;
    lse_negative_7 <= lse_fix[WIDE_W-1];
    lse_zero_7 <= lse_fix == '0;
    lse_leading_7 <= lse_leading;
    acc_whole_7 <= acc_power[EXPONENT_W-1:18];
    acc_base_7 <= exp2_base(acc_power[17:12]);
    acc_slope_7 <= exp2_slope(acc_power[17:12]);
    acc_step_7 <= acc_power[11:0];
    pfx_whole_7 <= pfx_power[EXPONENT_W-1:18];
    pfx_base_7 <= exp2_base(pfx_power[17:12]);
    pfx_slope_7 <= exp2_slope(pfx_power[17:12]);
    pfx_step_7 <= pfx_power[11:0];
    tree_only_7 <= tree_only_6;
    bad_7 <= bad_6;
  end

  // Stage 8: round the LSE to FP32, interpolate both weights
  logic [MAG_W-1:0]  lse_normalized;
  logic              lse_sticky;
  logic              lse_round;
  logic [30:0]       lse_rounded;
  logic [15:0]       acc_man;
  logic [15:0]       pfx_man;
  logic              acc_zero_weight;
  logic              pfx_zero_weight;

  assign lse_normalized = lse_magnitude_7 << lse_leading_7;
  assign lse_sticky = |lse_normalized[MAG_W-26:0];
  assign lse_round = lse_normalized[MAG_W-25] && (lse_sticky || lse_normalized[MAG_W-24]);
  assign lse_rounded = {8'd156 - {2'b00, lse_leading_7}, lse_normalized[MAG_W-2 -: 23]} + 31'(lse_round);

  assign acc_man = 16'(({acc_base_7, 12'd0} + acc_slope_7 * acc_step_7) >> 12);
  assign pfx_man = 16'(({pfx_base_7, 12'd0} + pfx_slope_7 * pfx_step_7) >> 12);
  assign acc_zero_weight = acc_whole_7 < -(EXPONENT_W - 18)'(127);
  assign pfx_zero_weight = tree_only_7 || pfx_whole_7 < -(EXPONENT_W - 18)'(127);

  always_ff @(posedge clk_core) begin
    lse <= lse_zero_7 ? 32'd0 : {lse_negative_7, lse_rounded};
    wacc <= acc_zero_weight ? '0 : {7'(-acc_whole_7), acc_man};
    wpfx <= pfx_zero_weight ? '0 : {7'(-pfx_whole_7), pfx_man};
    bad <= bad_7;
  end

  // valid pipeline
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      out_valid <= valid_7;
    end
  end

endmodule
