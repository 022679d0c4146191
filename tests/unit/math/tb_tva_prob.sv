// Vector bench of tva_prob, followed by a sweep of every distance that gives a nonzero code
module tb_tva_prob;
  import tva_pkg::*;
  import tva_tables_pkg::*;

  localparam int VEC_W = 72;
  localparam int MAX_VECTORS = 200000;
  localparam int HISTORY = 16;
  localparam int SWEEP_END = 2621442;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] score = '0;
  logic [31:0] max = '0;
  logic out_valid;
  logic [7:0] prob;

  tva_prob dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .score     (score),
    .max       (max),
    .out_valid (out_valid),
    .prob      (prob)
  );

  always #5 clk_core = ~clk_core;

  logic [VEC_W-1:0] vectors [MAX_VECTORS+1];
  logic sent_valid [HISTORY];
  logic [7:0] sent_code [HISTORY];
  logic [63:0] sent_inputs [HISTORY];
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int timing_errors = 0;
  int swept = 0;
  int sweep_failed = 0;
  logic sweeping = 1'b0;

  // FP32 code of fix * 2^-18 for |fix| < 2^24, which is exact
  function automatic logic [31:0] fp32_of_fix(input int fix);
    int magnitude;
    int top;
    magnitude = (fix < 0) ? -fix : fix;
    if (magnitude == 0) return 32'h0;
    top = 0;
    for (int i = 0; i < 24; i++) if (magnitude[i]) top = i;
    return {fix < 0, 8'(top - 18 + 127), 23'((magnitude << (23 - top)) & 32'h7FFFFF)};
  endfunction

  // one cycle: check the output due now, then drive the next input
  task automatic step(input logic valid, input logic [31:0] next_score, input logic [31:0] next_max,
                      input logic [7:0] expected);
    int slot;
    @(negedge clk_core);
    if (cycle >= PROB_LAT) begin
      slot = (cycle - PROB_LAT) % HISTORY;
      if (out_valid !== sent_valid[slot]) begin
        timing_errors++;
      end else if (sent_valid[slot]) begin
        if (prob === sent_code[slot]) begin
          if (sweeping) swept++;
          else passed++;
        end else begin
          if (sweeping) sweep_failed++;
          else failed++;
          if (failed + sweep_failed <= 10) begin
            $display("score %h max %h gave %h, expected %h", sent_inputs[slot][63:32],
                     sent_inputs[slot][31:0], prob, sent_code[slot]);
          end
        end
      end
    end
    in_valid = valid;
    score = valid ? next_score : $urandom;
    max = valid ? next_max : $urandom;
    slot = cycle % HISTORY;
    sent_valid[slot] = valid;
    sent_code[slot] = expected;
    sent_inputs[slot] = {next_score, next_max};
    cycle++;
  endtask

  initial begin
    string path;
    int count;
    int code;
    static int max_fix [3] = '{0, 1 << 20, -(1 << 10)};
    if (!$value$plusargs("vectors=%s", path)) path = "build/unit_math/prob.hex";
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    for (int i = 0; i < HISTORY; i++) sent_valid[i] = 1'b0;

    repeat (3) @(negedge clk_core);
    if (out_valid !== 1'b0) timing_errors++;
    rst_n = 1'b1;

    for (int i = 1; i <= count; i++) begin
      while ($urandom_range(0, 9) == 0) step(1'b0, '0, '0, '0);
      step(1'b1, vectors[i][71:40], vectors[i][39:8], vectors[i][7:0]);
    end
    repeat (PROB_LAT + 2) step(1'b0, '0, '0, '0);

    // The expected code falls by one each time the distance passes -P_THRESHOLD of the current code.
    sweeping = 1'b1;
    foreach (max_fix[m]) begin
      code = 56;
      for (int d = 0; d <= SWEEP_END; d++) begin
        while (code > 0 && d > -int'(P_THRESHOLD[code-1])) code--;
        step(1'b1, fp32_of_fix(max_fix[m] - d), fp32_of_fix(max_fix[m]), 8'(code));
      end
    end
    repeat (PROB_LAT + 2) step(1'b0, '0, '0, '0);

    $display("tva_prob: %0d vectors, %0d passed, %0d failed; sweep %0d passed, %0d failed; %0d valid timing errors",
             count, passed, failed, swept, sweep_failed, timing_errors);
    if (passed == count && failed == 0 && sweep_failed == 0 && swept == 3 * (SWEEP_END + 1)
        && timing_errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
