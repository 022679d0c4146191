// Probability of one score, p = 2^(score - max) rounded once to E4M3.
// The first stage turns both FP32 operands into 2^-18 fixed point and sets up the distance
// D = max - score as one addition, chosen by the two signs so that no negation is needed.
// The second stage forms D and compares its whole part (D / 2^18) and fraction with every
// threshold of the table. The comparisons form a thermometer code whose top edge is the result.
module tva_prob
  import tva_pkg::*;
  import tva_tables_pkg::*;
  import tva_math_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] score,
  input  logic [31:0] max,
  output logic        out_valid,
  output logic [7:0]  prob
);

  localparam int MAG_W = GRID_W;
  localparam int DIST_W = MAG_W + 1;
  localparam int CODES = 56;

  // Stage 1: operands of the distance
  logic [MAG_W-1:0] score_magnitude;
  logic [MAG_W-1:0] max_magnitude;
  logic             same_sign;
  logic [MAG_W-1:0] subtrahend;

  assign score_magnitude = grid_magnitude(score[30:0]);
  assign max_magnitude = grid_magnitude(max[30:0]);
  assign same_sign = score[31] == max[31];
  assign subtrahend = max[31] ? max_magnitude : score_magnitude;

  logic              valid_1;
  logic [DIST_W-1:0] addend_1;
  logic [DIST_W-1:0] augend_1;
  logic              carry_1;

  // Equal signs subtract the smaller magnitude. Mixed signs (the score negative) add them.
  always_ff @(posedge clk_core) begin
    if (same_sign) begin
      addend_1 <= {1'b0, max[31] ? score_magnitude : max_magnitude};
      augend_1 <= ~{1'b0, subtrahend};
    end else begin
      addend_1 <= {1'b0, max_magnitude};
      augend_1 <= {1'b0, score_magnitude};
    end
    carry_1 <= same_sign;
  end

  // Stage 2: distance and thresholds
  logic [DIST_W-1:0] distance;
  logic              far;
  logic [3:0]        whole;
  logic [17:0]       fraction;
  logic [CODES+1:0]  reached;
  logic [7:0]        code;

  assign distance = addend_1 + augend_1 + DIST_W'(carry_1);
  assign far = |distance[DIST_W-1:22];
  assign whole = distance[21:18];
  assign fraction = distance[17:0];

  // Code c is reached when D <= -P_THRESHOLD[c - 1], compared by whole part and fraction.
  always_comb begin
    logic [21:0] limit;
    reached = '0;
    reached[0] = 1'b1;
    for (int c = 1; c <= CODES; c++) begin
      limit = 22'(-P_THRESHOLD[c-1]);
      reached[c] = !far && (whole < limit[21:18] || (whole == limit[21:18] && fraction <= limit[17:0]));
    end
  end

  always_comb begin
    code = '0;
    for (int c = 1; c <= CODES; c++) begin
      code = code | ((reached[c] && !reached[c+1]) ? 8'(c) : 8'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    prob <= code;
  end

  // valid pipeline
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      out_valid <= valid_1;
    end
  end

endmodule
