// Normalizes a center sum and rounds it once to FP32, nearest even
module tva_core_round
  import tva_pkg::*;
(
  input  logic                     sign,
  input  logic [CENTER_SUM_W-1:0]  magnitude,
  input  logic [5:0]               lead,
  output logic [31:0]              score
);

  localparam int TOP = CENTER_SUM_W - 1;
  localparam int GUARD = TOP - 24;

  logic [CENTER_SUM_W:0]   normal;
  logic [GUARD-2:0]        below;
  logic                    sticky;
  logic                    round_up;
  logic [22:0]             mantissa;
  logic [23:0]             mantissa_next;
  logic [7:0]              exponent;
  logic [7:0]              exponent_next;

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
      score = {sign, exponent_next, 23'd0};
    end else if (!normal[TOP]) begin
      score = '0;
    end else if (round_up) begin
      score = {sign, exponent, mantissa_next[22:0]};
    end else begin
      score = {sign, exponent, mantissa};
    end
  end

endmodule
