// Merge of one output dim: acc x w_acc + prefix x w_pfx, summed exactly and rounded once to BF16.
// Both products go into one 85-bit two's complement frame, normally with the accumulator product at
// a fixed place and the prefix product shifted beside it, its bits below the frame folded into a
// sticky bit. When the prefix product lies wholly above the accumulator product, or the accumulator
// term is zero, the prefix product is placed instead and the accumulator term becomes a signed
// sticky bit. The sum is then normalized, rounded to nearest even and packed, with subnormal
// results, rounding to zero and overflow to infinity.
module tva_merge_dim
  import tva_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic signed [ACC_W-1:0]    acc,
  input  logic [WEIGHT_W-1:0]        wacc,
  input  logic [15:0]                pfx,
  input  logic [WEIGHT_W-1:0]        wpfx,
  output logic                       out_valid,
  output logic [15:0]                out_bf16
);

  // Frame bit 0 is the sticky bit. The accumulator product starts at bit ACC_POS. The prefix
  // product is taken as the larger term when its LSB is PFX_ABOVE or more places above the
  // accumulator product's LSB, because the accumulator product is then below its LSB.
  localparam int FRAME_W = 85;
  localparam int ACC_POS = 11;
  localparam int PFX_ABOVE = 49;
  localparam int PLACE_W = 106;
  localparam int EXP_W = 10;
  localparam int COUNT_W = 7;

  // Stage 1: products and placement of the prefix term
  logic [15:0]            acc_man;
  logic [6:0]             acc_exp;
  logic [15:0]            pfx_man;
  logic [6:0]             pfx_exp;
  logic [7:0]             bf16_exp;
  logic [7:0]             bf16_sig;
  logic [EXP_W-1:0]       bf16_binade;
  logic [23:0]            pfx_product;
  logic                   acc_nonzero;
  logic                   pfx_nonzero;
  logic signed [EXP_W-1:0] offset;
  logic                   acc_frame;
  logic signed [EXP_W-1:0] place;
  logic [6:0]             place_shift;
  logic [PLACE_W-1:0]     placed;
  logic [FRAME_W-1:0]     pfx_frame;
  logic signed [EXP_W-1:0] limit;

  assign acc_man = wacc[15:0];
  assign acc_exp = wacc[22:16];
  assign pfx_man = wpfx[15:0];
  assign pfx_exp = wpfx[22:16];
  assign bf16_exp = pfx[14:7];
  assign bf16_sig = {bf16_exp != 8'd0, pfx[6:0]};
  assign bf16_binade = (bf16_exp == 8'd0) ? EXP_W'(1) : EXP_W'(bf16_exp);

  assign pfx_product = bf16_sig * pfx_man;
  assign acc_nonzero = (acc != '0) && (acc_man != 16'd0);
  assign pfx_nonzero = (bf16_sig != 8'd0) && (pfx_man != 16'd0);

  // LSB exponent of the prefix product minus that of the accumulator product
  assign offset = $signed(bf16_binade) + $signed(EXP_W'(acc_exp)) - $signed(EXP_W'(pfx_exp))
                  - EXP_W'(116);
  assign acc_frame = acc_nonzero && !(pfx_nonzero && offset >= EXP_W'(PFX_ABOVE));

  // prefix product LSB lands on frame bit place - 23, so bits placed under 24 become sticky
  assign place = acc_frame ? offset + EXP_W'(ACC_POS + 23) : EXP_W'(ACC_POS + 23);
  assign place_shift = (place < 0) ? 7'd0 : 7'(place);
  assign placed = {{(PLACE_W - 24){1'b0}}, pfx_product} << place_shift;
  assign pfx_frame = {{(FRAME_W - 1 - (PLACE_W - 24)){1'b0}}, placed[PLACE_W-1:24], |placed[23:0]};

  // largest left shift that keeps the result normal, relative to the frame
  assign limit = acc_frame ? EXP_W'(166) - $signed(EXP_W'(acc_exp))
                           : $signed(bf16_binade) + EXP_W'(50) - $signed(EXP_W'(pfx_exp));

  logic                         valid_1;
  logic signed [ACC_W+8:0]      product_low_1;
  logic signed [ACC_W+8:0]      product_high_1;
  logic [FRAME_W-1:0]           pfx_frame_1;
  logic                         pfx_sign_1;
  logic                         acc_frame_1;
  logic                         acc_nonzero_1;
  logic                         acc_sign_1;
  logic signed [EXP_W-1:0]      limit_1;

  always_ff @(posedge clk_core) begin
    product_low_1 <= acc * $signed({1'b0, acc_man[7:0]});
    product_high_1 <= acc * $signed({1'b0, acc_man[15:8]});
    pfx_frame_1 <= pfx[15] ? ~pfx_frame : pfx_frame;
    pfx_sign_1 <= pfx[15];
    acc_frame_1 <= acc_frame;
    acc_nonzero_1 <= acc_nonzero;
    acc_sign_1 <= acc[ACC_W-1];
    limit_1 <= limit;
  end

  // Stage 2: frame sum
  logic [FRAME_W-1:0] row_high;
  logic [FRAME_W-1:0] row_low;
  logic [FRAME_W-1:0] frame_sum;

  always_comb begin
    row_high = '0;
    row_low = '0;
    if (acc_frame_1) begin
      row_high = FRAME_W'(product_high_1) << (ACC_POS + 8);
      row_low = FRAME_W'(product_low_1) << ACC_POS;
    end else if (acc_nonzero_1) begin
      row_low = acc_sign_1 ? '1 : FRAME_W'(1);
    end
  end

  assign frame_sum = row_high + row_low + pfx_frame_1 + FRAME_W'(pfx_sign_1);

  logic                         valid_2;
  logic [FRAME_W-1:0]           frame_2;
  logic signed [EXP_W-1:0]      limit_2;

  always_ff @(posedge clk_core) begin
    frame_2 <= frame_sum;
    limit_2 <= limit_1;
  end

  // Stage 3: magnitude and leading and trailing zero counts
  logic                   negative;
  logic [FRAME_W-1:0]     magnitude;
  logic [COUNT_W-1:0]     leading;
  logic [COUNT_W-1:0]     trailing;
  logic signed [EXP_W-1:0] shift;

  assign negative = frame_2[FRAME_W-1];
  assign magnitude = negative ? -frame_2 : frame_2;

  always_comb begin
    leading = COUNT_W'(FRAME_W);
    for (int i = 0; i < FRAME_W; i++) begin
      if (magnitude[i]) begin
        leading = COUNT_W'(FRAME_W - 1 - i);
      end
    end
  end

  always_comb begin
    trailing = COUNT_W'(FRAME_W);
    for (int i = FRAME_W - 1; i >= 0; i--) begin
      if (frame_2[i]) begin
        trailing = COUNT_W'(i);
      end
    end
  end

  assign shift = ($signed(EXP_W'(leading)) < limit_2) ? $signed(EXP_W'(leading)) : limit_2;

  logic                         valid_3;
  logic [FRAME_W-2:0]           magnitude_3;
  logic                         negative_3;
  logic                         zero_3;
  logic [COUNT_W-1:0]           leading_3;
  logic [COUNT_W-1:0]           trailing_3;
  logic signed [EXP_W-1:0]      shift_3;
  logic signed [EXP_W-1:0]      limit_3;

  // the magnitude is below 2^84, so its top bit is always clear
  always_ff @(posedge clk_core) begin
    magnitude_3 <= magnitude[FRAME_W-2:0];
    negative_3 <= negative;
    zero_3 <= frame_2 == '0;
    leading_3 <= leading;
    trailing_3 <= trailing;
    shift_3 <= shift;
    limit_3 <= limit_2;
  end

  // Stage 4: normalize, round and pack
  localparam int NORM_W = FRAME_W + 8;

  logic                   underflow;
  logic [NORM_W-1:0]      normalized;
  logic [6:0]             mantissa;
  logic                   guard;
  logic                   sticky;
  logic signed [EXP_W-1:0] exponent;
  logic [14:0]            rounded;
  logic [15:0]            result;

  // A shift of -1 to -8 leaves a subnormal result whose guard bit is still inside the frame.
  assign underflow = shift_3 < -EXP_W'(8);
  assign normalized = {9'd0, magnitude_3} << 7'(shift_3 + EXP_W'(8));
  assign mantissa = normalized[NORM_W-2 -: 7];
  assign guard = normalized[NORM_W-9];
  assign sticky = $signed({3'd0, trailing_3}) < EXP_W'(76) - shift_3;

  assign exponent = ($signed(EXP_W'(leading_3)) <= limit_3)
                    ? limit_3 + EXP_W'(1) - $signed(EXP_W'(leading_3)) : '0;
  assign rounded = {exponent[7:0], mantissa} + 15'(guard && (sticky || mantissa[0]));

  always_comb begin
    if (zero_3) begin
      result = 16'h0000;
    end else if (underflow) begin
      result = {negative_3, 15'h0000};
    end else if (exponent >= EXP_W'(255)) begin
      result = {negative_3, 15'h7F80};
    end else begin
      result = {negative_3, rounded};
    end
  end

  always_ff @(posedge clk_core) begin
    out_bf16 <= result;
  end

  // valid pipeline
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      out_valid <= valid_3;
    end
  end

endmodule
