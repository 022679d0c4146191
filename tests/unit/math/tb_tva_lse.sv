// Vector bench of tva_lse
module tb_tva_lse;
  import tva_pkg::*;

  localparam int VEC_W = 168;
  localparam int MAX_VECTORS = 200000;
  localparam int HISTORY = 16;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] max = '0;
  logic [15:0] psum = '0;
  logic [31:0] pfx_lse = '0;
  logic pfx_empty = 1'b0;
  logic out_valid;
  logic [WEIGHT_W-1:0] wacc;
  logic [WEIGHT_W-1:0] wpfx;
  logic [31:0] lse;
  logic bad;

  tva_lse dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .max       (max),
    .psum      (psum),
    .pfx_lse   (pfx_lse),
    .pfx_empty (pfx_empty),
    .out_valid (out_valid),
    .wacc      (wacc),
    .wpfx      (wpfx),
    .lse       (lse),
    .bad       (bad)
  );

  always #5 clk_core = ~clk_core;

  logic [VEC_W-1:0] vectors [MAX_VECTORS+1];
  logic sent_valid [HISTORY];
  int sent_index [HISTORY];
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int timing_errors = 0;

  // one cycle: check the output due now, then drive vector index (0 for an idle cycle)
  task automatic step(input int index);
    int slot;
    logic [VEC_W-1:0] vector;
    @(negedge clk_core);
    if (cycle >= LSE_LAT) begin
      slot = (cycle - LSE_LAT) % HISTORY;
      if (out_valid !== sent_valid[slot]) begin
        timing_errors++;
      end else if (sent_valid[slot]) begin
        vector = vectors[sent_index[slot]];
        if ({wacc, wpfx, lse, bad} === {vector[82:60], vector[58:36], vector[35:4], vector[0]}) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("max %h psum %h pfx_lse %h empty %h gave %h %h %h %b, expected %h %h %h %b",
                     vector[167:136], vector[135:120], vector[119:88], vector[84], wacc, wpfx, lse, bad,
                     vector[82:60], vector[58:36], vector[35:4], vector[0]);
          end
        end
      end
    end
    slot = cycle % HISTORY;
    sent_valid[slot] = index != 0;
    sent_index[slot] = index;
    in_valid = index != 0;
    if (index != 0) begin
      {max, psum, pfx_lse, pfx_empty} = {vectors[index][167:136], vectors[index][135:120],
                                         vectors[index][119:88], vectors[index][84]};
    end else begin
      {max, psum, pfx_lse, pfx_empty} = 81'({$urandom, $urandom, $urandom});
    end
    cycle++;
  endtask

  initial begin
    string path;
    int count;
    if (!$value$plusargs("vectors=%s", path)) path = "build/unit_math/lse.hex";
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    for (int i = 0; i < HISTORY; i++) sent_valid[i] = 1'b0;

    repeat (3) @(negedge clk_core);
    if (out_valid !== 1'b0) timing_errors++;
    rst_n = 1'b1;

    for (int i = 1; i <= count; i++) begin
      while ($urandom_range(0, 9) == 0) step(0);
      step(i);
    end
    repeat (LSE_LAT + 2) step(0);

    $display("tva_lse: %0d vectors, %0d passed, %0d failed, %0d valid timing errors",
             count, passed, failed, timing_errors);
    if (passed == count && failed == 0 && timing_errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
