// Lowest set bit of a 64-bit key set, as a one-hot vector and as an index
module tva_core_ffs (
  input  logic [63:0] bits,
  output logic [63:0] lowest,
  output logic [5:0]  index,
  output logic        single
);

  assign lowest = bits & (~bits + 64'd1);

  always_comb begin
    index = '0;
    for (int i = 0; i < 64; i++) begin
      if (lowest[i]) begin
        index = index | 6'(i);
      end
    end
  end

  assign single = (bits & ~lowest) == '0;

endmodule
