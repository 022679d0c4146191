// Leading-zero count of a 64-bit word that is never zero, as a tree of halves
module tva_core_lzc (
  input  logic [63:0] bits,
  output logic [5:0]  count
);

  logic [31:0] zero_1;
  logic [31:0] count_1;
  logic [15:0] zero_2;
  logic [1:0]  count_2 [16];
  logic [7:0]  zero_4;
  logic [2:0]  count_4 [8];
  logic [3:0]  zero_8;
  logic [3:0]  count_8 [4];
  logic [4:0]  count_16 [2];

  // each level merges two halves: all zero, and the count of the upper half or 2^k plus that of the lower
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      zero_1[i] = !bits[2*i+1] && !bits[2*i];
      count_1[i] = !bits[2*i+1];
    end
    for (int i = 0; i < 16; i++) begin
      zero_2[i] = zero_1[2*i+1] && zero_1[2*i];
      count_2[i] = zero_1[2*i+1] ? {1'b1, count_1[2*i]} : {1'b0, count_1[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      zero_4[i] = zero_2[2*i+1] && zero_2[2*i];
      count_4[i] = zero_2[2*i+1] ? {1'b1, count_2[2*i]} : {1'b0, count_2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      zero_8[i] = zero_4[2*i+1] && zero_4[2*i];
      count_8[i] = zero_4[2*i+1] ? {1'b1, count_4[2*i]} : {1'b0, count_4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      count_16[i] = zero_8[2*i+1] ? {1'b1, count_8[2*i]} : {1'b0, count_8[2*i+1]};
    end
    count = (zero_8[3] && zero_8[2]) ? {1'b1, count_16[0]} : {1'b0, count_16[1]};
  end

endmodule
