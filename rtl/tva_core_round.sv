// Normalizes a center sum and rounds it once to FP32, nearest even
module tva_core_round
  import tva_pkg::*;
#(
  parameter int SIGN_COPIES = 4
) (
  input  logic [SIGN_COPIES-1:0]   sign,
  input  logic [CENTER_SUM_W-1:0]  total,
  output logic [31:0]              score
);

  localparam int TOP = CENTER_SUM_W - 1;
  localparam int GUARD = TOP - 24;
  localparam int SIGN_SPAN = (CENTER_SUM_W + SIGN_COPIES - 1) / SIGN_COPIES;

  logic [CENTER_SUM_W-1:0] negated;
  logic [CENTER_SUM_W-1:0] magnitude;
  logic [CENTER_SUM_W-2:0] change;
  logic [5:0]              lead;
  logic [CENTER_SUM_W:0]   normal;
  logic [GUARD-2:0]        below;
  logic                    sticky;
  logic                    round_up;
  logic [22:0]             mantissa;
  logic [23:0]             mantissa_next;
  logic [7:0]              exponent;
  logic [7:0]              exponent_next;

  // sign and magnitude
  // Each copy of the sign register selects its own span of the magnitude, to keep the fanout
  // of one flop off the start of the shift.
  assign negated = -total;

  always_comb begin
    for (int i = 0; i < CENTER_SUM_W; i++) begin
      magnitude[i] = sign[i / SIGN_SPAN] ? negated[i] : total[i];
    end
  end

  // The count is of the bits below the top that equal the sign, found from neighbouring bits of
  // the sum so that it runs beside the negation. It is one too high only for a negative power of
  // two, which the rounding below handles.
  always_comb begin
    for (int i = 0; i < CENTER_SUM_W - 1; i++) begin
      change[i] = total[i+1] ^ total[i];
    end
  end

  tva_core_lzc u_lzc (
    .bits   ({change, {65-CENTER_SUM_W{1'b1}}}),
    .count  (lead)
  );

  // The leading one lands on bit 43, or on bit 44 when the count was one too high.
  assign normal = {magnitude, 1'b0} << lead;

  // The sticky bit is taken from the magnitude beside the shift, to keep it off the shifter's path.
  always_comb begin
    for (int i = 0; i < GUARD - 1; i++) begin
      below[i] = magnitude[i] && (6'(i) + lead < 6'(GUARD - 1));
    end
  end

  assign sticky = |below;
  assign round_up = normal[GUARD] && (sticky || normal[GUARD+1]);

  // With the leading one on bit 43 the value is 2^(24 - lead), so the biased exponent is 151 - lead.
  assign exponent = 8'd151 - {2'b00, lead};
  assign exponent_next = 8'd152 - {2'b00, lead};
  assign mantissa = normal[TOP-1:TOP-23];
  assign mantissa_next = {1'b0, mantissa} + 24'd1;

  always_comb begin
    if (normal[TOP+1] || (normal[TOP] && round_up && mantissa_next[23])) begin
      score = {sign[SIGN_COPIES-1], exponent_next, 23'd0};
    end else if (!normal[TOP]) begin
      score = '0;
    end else if (round_up) begin
      score = {sign[SIGN_COPIES-1], exponent, mantissa_next[22:0]};
    end else begin
      score = {sign[SIGN_COPIES-1], exponent, mantissa};
    end
  end

endmodule
