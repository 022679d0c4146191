// Sum of four words: two rows of carry-save adders and one prefix adder
module tva_add4 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]  a,
  input  logic [WIDTH-1:0]  b,
  input  logic [WIDTH-1:0]  c,
  input  logic [WIDTH-1:0]  d,
  output logic [WIDTH-1:0]  sum
);

  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;

  // 4:2 compression
  assign first_sum = a ^ b ^ c;
  assign first_carry = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
  assign second_sum = first_sum ^ first_carry ^ d;
  assign second_carry = {(first_sum[WIDTH-2:0] & first_carry[WIDTH-2:0]) | (first_sum[WIDTH-2:0] & d[WIDTH-2:0])
                         | (first_carry[WIDTH-2:0] & d[WIDTH-2:0]), 1'b0};

  tva_prefix_add #(
    .WIDTH  (WIDTH)
  ) u_add (
    .a         (second_sum),
    .b         (second_carry),
    .carry_in  (1'b0),
    .sum       (sum)
  );

endmodule
