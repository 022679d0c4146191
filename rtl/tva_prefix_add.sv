// Two-operand adder with a Kogge-Stone carry network
//
// Synthesis sizes the carry network of a plain + by its own timing estimate, and
// folds a written-out tree back into ripple chains of full adders and majority
// gates wherever that estimate shows slack, which the placed wires then take
// away. The carries of every level are therefore kept, so that each sum bit stays
// log2(WIDTH) carry levels deep.
module tva_prefix_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]  a,
  input  logic [WIDTH-1:0]  b,
  input  logic              carry_in,
  output logic [WIDTH-1:0]  sum
);

  localparam int SPAN = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN);

  logic [WIDTH-1:0]                       half_sum;
  (* keep *) logic [LEVELS:0][SPAN-1:0]   carry_gen;
  logic [LEVELS-1:0][SPAN-1:0]            carry_prop;

  assign half_sum = a ^ b;

  // carries out of bits 0 to WIDTH-2, the carry in folded into bit 0
  assign carry_gen[0] = {a[SPAN-1:1] & b[SPAN-1:1], (a[0] & b[0]) | (half_sum[0] & carry_in)};
  assign carry_prop[0] = half_sum[SPAN-1:0];

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < SPAN; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_merge
        assign carry_gen[level+1][i] = carry_gen[level][i] | (carry_prop[level][i] & carry_gen[level][i-(1<<level)]);
        if (level + 1 < LEVELS) begin : g_prop
          assign carry_prop[level+1][i] = carry_prop[level][i] & carry_prop[level][i-(1<<level)];
        end
      end else begin : g_pass
        assign carry_gen[level+1][i] = carry_gen[level][i];
        if (level + 1 < LEVELS) begin : g_prop
          assign carry_prop[level+1][i] = carry_prop[level][i];
        end
      end
    end
  end

  assign sum = half_sum ^ {carry_gen[LEVELS], carry_in};

endmodule
