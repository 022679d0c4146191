// Directed and random checks of the score sum and its FP32 rounding against the model
module tb_score_round;
  import tva_pkg::*;

  localparam int CASES = 4096;

  string vectors;
  logic [4*HUB_SUM_W+31:0] vec [CASES];
  logic [HUBS*HUB_SUM_W-1:0] parts;
  logic [CENTER_SUM_W-1:0] total;
  logic [31:0] score;
  int errors;

  tva_core_sum u_sum (.parts(parts), .total(total));
  tva_core_round u_round (.sign({4{total[CENTER_SUM_W-1]}}), .total(total), .score(score));

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/center_core/round.hex";
    end
    $readmemh(vectors, vec);
    errors = 0;
    for (int c = 0; c < CASES; c++) begin
      parts = vec[c][4*HUB_SUM_W+31:32];
      #1;
      if (score != vec[c][31:0]) begin
        $display("BENCH FAIL case %0d: parts %h score %08x, expected %08x", c, parts, score, vec[c][31:0]);
        errors++;
      end
    end
    $display("checked %0d sums", CASES);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
