// Helpers of the arithmetic units: FP32 grid decode and the segment slopes of log2 and 2^x
package tva_math_pkg;
  import tva_tables_pkg::*;

  localparam int GRID_W = 44;
  localparam int LOG2_SLOPE_W = 13;
  localparam int EXP2_SLOPE_W = 10;

  // Magnitude in units of 2^-18 of an FP32 code on the 2^-18 grid below 2^26. Exponent 0 reads as
  // zero, because no subnormal lies on the grid.
  function automatic logic [GRID_W-1:0] grid_magnitude(input logic [30:0] bits);
    logic [7:0]         exponent;
    logic [23:0]        significand;
    logic [5:0]         amount;
    exponent = bits[30:23];
    significand = (exponent == 8'd0) ? 24'd0 : {1'b1, bits[22:0]};
    amount = 6'(exponent - 8'd109);
    return GRID_W'(({{(GRID_W - 1){1'b0}}, significand} << amount) >> 23);
  endfunction

  // segment slopes
  function automatic logic [64*LOG2_SLOPE_W-1:0] log2_slopes();
    logic [64*LOG2_SLOPE_W-1:0] slopes;
    for (int i = 0; i < 64; i++) begin
      slopes[LOG2_SLOPE_W*i +: LOG2_SLOPE_W] = LOG2_SLOPE_W'(LOG2_A[i+1] - LOG2_A[i]);
    end
    return slopes;
  endfunction

  function automatic logic [64*EXP2_SLOPE_W-1:0] exp2_slopes();
    logic [64*EXP2_SLOPE_W-1:0] slopes;
    for (int i = 0; i < 64; i++) begin
      slopes[EXP2_SLOPE_W*i +: EXP2_SLOPE_W] = EXP2_SLOPE_W'(EXP2_C[i+1] - EXP2_C[i]);
    end
    return slopes;
  endfunction

  localparam logic [64*LOG2_SLOPE_W-1:0] LOG2_SLOPE = log2_slopes();
  localparam logic [64*EXP2_SLOPE_W-1:0] EXP2_SLOPE = exp2_slopes();

  // log2(1 + i/64) for segment i, below 2^18
  function automatic logic [17:0] log2_base(input logic [5:0] index);
    return 18'(LOG2_A[{1'b0, index}]);
  endfunction

  function automatic logic [LOG2_SLOPE_W-1:0] log2_slope(input logic [5:0] index);
    return LOG2_SLOPE[LOG2_SLOPE_W*index +: LOG2_SLOPE_W];
  endfunction

  // 2^15 * 2^(i/64) for segment i, below 2^16
  function automatic logic [15:0] exp2_base(input logic [5:0] index);
    return 16'(EXP2_C[{1'b0, index}]);
  endfunction

  function automatic logic [EXP2_SLOPE_W-1:0] exp2_slope(input logic [5:0] index);
    return EXP2_SLOPE[EXP2_SLOPE_W*index +: EXP2_SLOPE_W];
  endfunction

endpackage
