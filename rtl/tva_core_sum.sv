// Sum of the four hub partials of one node as sign, magnitude and leading-zero count
module tva_core_sum
  import tva_pkg::*;
(
  input  logic [HUBS*HUB_SUM_W-1:0]  parts,
  output logic                       sign,
  output logic [CENTER_SUM_W-1:0]    magnitude,
  output logic [5:0]                 lead
);

  localparam int EXTEND = CENTER_SUM_W - HUB_SUM_W;

  logic [CENTER_SUM_W-1:0] term [HUBS];
  logic [CENTER_SUM_W-1:0] total;
  logic [CENTER_SUM_W-1:0] negated;
  logic [CENTER_SUM_W-2:0] change;

  always_comb begin
    for (int m = 0; m < HUBS; m++) begin
      term[m] = {{EXTEND{parts[m*HUB_SUM_W+HUB_SUM_W-1]}}, parts[m*HUB_SUM_W +: HUB_SUM_W]};
    end
  end

  // The negated sum is formed beside the sum rather than after it, to keep the
  // conditional negation off the adder's carry path.
  assign total = term[0] + term[1] + term[2] + term[3];
  assign negated = ~term[0] + ~term[1] + ~term[2] + ~term[3] + CENTER_SUM_W'(4);

  assign sign = total[CENTER_SUM_W-1];
  assign magnitude = sign ? negated : total;

  // The count is of the bits below the top that equal the sign, found from neighbouring bits of
  // the sum so that the negation stays off this path. It is one too high only for a negative
  // power of two, which the rounding handles.
  always_comb begin
    for (int i = 0; i < CENTER_SUM_W - 1; i++) begin
      change[i] = total[i+1] ^ total[i];
    end
  end

  tva_core_lzc u_lzc (
    .bits   ({change, {65-CENTER_SUM_W{1'b1}}}),
    .count  (lead)
  );

endmodule
