// Sum of the four hub partials of one node, in two's complement
module tva_core_sum
  import tva_pkg::*;
(
  input  logic [HUBS*HUB_SUM_W-1:0]  parts,
  output logic [CENTER_SUM_W-1:0]    total
);

  localparam int EXTEND = CENTER_SUM_W - HUB_SUM_W;

  logic [CENTER_SUM_W-1:0] term [HUBS];

  always_comb begin
    for (int m = 0; m < HUBS; m++) begin
      term[m] = {{EXTEND{parts[m*HUB_SUM_W+HUB_SUM_W-1]}}, parts[m*HUB_SUM_W +: HUB_SUM_W]};
    end
  end

  tva_add4 #(
    .WIDTH  (CENTER_SUM_W)
  ) u_add (
    .a    (term[0]),
    .b    (term[1]),
    .c    (term[2]),
    .d    (term[3]),
    .sum  (total)
  );

endmodule
