// Exact product of two E4M3 codes as a mantissa product, a left shift and a sign,
// with the mantissa in ones' complement when the product is negative
module tva_tile_product (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] mantissa,
  output logic [4:0] shift,
  output logic       negative
);

  logic       a_normal;
  logic       b_normal;
  logic [3:0] a_shift;
  logic [3:0] b_shift;
  logic [7:0] magnitude;

  // decode
  assign a_normal = |a[6:3];
  assign b_normal = |b[6:3];
  assign a_shift = a[6:3] - {3'b000, a_normal};
  assign b_shift = b[6:3] - {3'b000, b_normal};

  // There are no special codes, so S.1111.111 is 15 << 14 in units of 2^-9.
  assign magnitude = {4'b0000, a_normal, a[2:0]} * {4'b0000, b_normal, b[2:0]};
  assign shift = {1'b0, a_shift} + {1'b0, b_shift};
  assign negative = a[7] ^ b[7];
  assign mantissa = magnitude ^ {8{negative}};

endmodule
