// Vector bench of tva_merge_dim
module tb_tva_merge_dim;
  import tva_pkg::*;

  localparam int VEC_W = 116;
  localparam int MAX_VECTORS = 200000;
  localparam int HISTORY = 16;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic signed [ACC_W-1:0] acc = '0;
  logic [WEIGHT_W-1:0] wacc = '0;
  logic [15:0] pfx = '0;
  logic [WEIGHT_W-1:0] wpfx = '0;
  logic out_valid;
  logic [15:0] out_bf16;

  tva_merge_dim dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .acc       (acc),
    .wacc      (wacc),
    .pfx       (pfx),
    .wpfx      (wpfx),
    .out_valid (out_valid),
    .out_bf16  (out_bf16)
  );

  always #5 clk_core = ~clk_core;

  logic [VEC_W-1:0] vectors [MAX_VECTORS+1];
  logic sent_valid [HISTORY];
  int sent_index [HISTORY];
  int count;
  int passed = 0;
  int failed = 0;
  int timing_errors = 0;

  task automatic check(input int cycle);
    int slot;
    logic [VEC_W-1:0] vector;
    slot = (cycle - MERGE_DIM_LAT) % HISTORY;
    if (out_valid !== sent_valid[slot]) begin
      timing_errors++;
      if (timing_errors <= 5) $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, sent_valid[slot]);
    end else if (sent_valid[slot]) begin
      vector = vectors[sent_index[slot]];
      if (out_bf16 === vector[15:0]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("vector %0d: acc %h wacc %h pfx %h wpfx %h gave %h, expected %h", sent_index[slot],
                   vector[113:80], vector[78:56], vector[55:40], vector[38:16], out_bf16, vector[15:0]);
        end
      end
    end
  endtask

  initial begin
    string path;
    int next;
    int cycle;
    int drain;
    if (!$value$plusargs("vectors=%s", path)) path = "build/unit_math/merge_dim.hex";
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    for (int i = 0; i < HISTORY; i++) sent_valid[i] = 1'b0;

    repeat (3) @(negedge clk_core);
    if (out_valid !== 1'b0) timing_errors++;
    rst_n = 1'b1;

    next = 1;
    cycle = 0;
    drain = 0;
    while (drain < MERGE_DIM_LAT + 2) begin
      @(negedge clk_core);
      if (cycle >= MERGE_DIM_LAT) check(cycle);
      if (next <= count && $urandom_range(0, 9) != 0) begin
        in_valid = 1'b1;
        {acc, wacc, pfx, wpfx} = {vectors[next][113:80], vectors[next][78:56], vectors[next][55:40],
                                  vectors[next][38:16]};
        sent_index[cycle % HISTORY] = next;
        next++;
      end else begin
        in_valid = 1'b0;
        {acc, wacc, pfx, wpfx} = {$urandom, $urandom, $urandom};
        if (next > count) drain++;
      end
      sent_valid[cycle % HISTORY] = in_valid;
      cycle++;
    end

    $display("tva_merge_dim: %0d vectors, %0d passed, %0d failed, %0d valid timing errors",
             count, passed, failed, timing_errors);
    if (passed == count && failed == 0 && timing_errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
