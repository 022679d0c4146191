// Smoke testbench of the tile against the transactions of tile_vectors.py
module tile_smoke_tb;
  import tva_pkg::*;

  localparam int MAX_LINES = 8192;
  localparam int QK_LAT = 4;

  localparam int KIND_Q = 1;
  localparam int KIND_QK = 2;
  localparam int KIND_PV = 3;
  localparam int KIND_PFX = 4;
  localparam int KIND_MERGE = 5;

  logic                 clk_core = 1'b0;
  logic                 rst_n = 1'b0;
  logic [3:0]           scan_out;
  logic                 q_wr = 1'b0;
  logic                 q_bank = 1'b0;
  logic [QW-1:0]        q_node = '0;
  logic [63:0]          q_data = '0;
  logic                 op_valid = 1'b0;
  logic                 op_pv = 1'b0;
  logic                 op_bank = 1'b0;
  logic                 op_first = 1'b0;
  logic [63:0]          op_data = '0;
  logic [QN*8-1:0]      op_prob = '0;
  logic                 part_valid;
  logic [QN*PART_W-1:0] part_data;
  logic                 pfx_wr = 1'b0;
  logic [127:0]         pfx_data = '0;
  logic                 mrg_valid = 1'b0;
  logic                 mrg_bank = 1'b0;
  logic [QW-1:0]        mrg_node = '0;
  logic [WEIGHT_W-1:0]  mrg_wacc = '0;
  logic [WEIGHT_W-1:0]  mrg_wpfx = '0;
  logic                 out_valid;
  logic [127:0]         out_data;
  logic                 out_pop = 1'b0;

  tva_tile dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .q_wr      (q_wr),
    .q_bank    (q_bank),
    .q_node    (q_node),
    .q_data    (q_data),
    .op_valid  (op_valid),
    .op_pv     (op_pv),
    .op_bank   (op_bank),
    .op_first  (op_first),
    .op_data   (op_data),
    .op_prob   (op_prob),
    .part_valid(part_valid),
    .part_data (part_data),
    .pfx_wr    (pfx_wr),
    .pfx_data  (pfx_data),
    .mrg_valid (mrg_valid),
    .mrg_bank  (mrg_bank),
    .mrg_node  (mrg_node),
    .mrg_wacc  (mrg_wacc),
    .mrg_wpfx  (mrg_wpfx),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_pop   (out_pop)
  );

  always #0.4715 clk_core = ~clk_core;

  logic [255:0]         lines [MAX_LINES];
  logic [QN*PART_W-1:0] partials [MAX_LINES];
  logic [127:0]         slices [MAX_LINES];
  logic [31:0]          counts [3];

  int line_count;
  int partial_count;
  int slice_count;
  int errors = 0;
  int cycle = 0;

  // issue bookkeeping
  int next_line = 0;
  int last_merge = -100;
  int last_merge_bank [2] = '{-100, -100};
  int last_pv_bank [2] = '{-100, -100};
  int merges_issued = 0;
  int pops_issued = 0;
  int pushes_issued = 0;
  int merge_cycles [$];
  int qk_cycles [$];

  // check bookkeeping
  int partials_seen = 0;
  int slices_seen = 0;
  int committed = 0;
  int last_pop = -100;
  int pop_cycles [$];
  int issue_chance;
  int pop_chance;

  function automatic bit may_issue(logic [255:0] line);
    int kind;
    int bank;
    int freed;
    kind = int'(line[255:248]);
    bank = int'(line[240]);
    case (kind)
      KIND_PV: return cycle - last_merge_bank[bank] >= MRG_READ_LAT;
      KIND_PFX: begin
        freed = 0;
        foreach (merge_cycles[i]) begin
          if (cycle - merge_cycles[i] >= 3) begin
            freed++;
          end
        end
        return pushes_issued - (merges_issued - merge_cycles.size()) - freed < 8;
      end
      KIND_MERGE: return cycle - last_merge >= 4 && cycle - last_pv_bank[bank] >= 2
                         && merges_issued - pops_issued < 4;
      default: return 1'b1;
    endcase
  endfunction

  task automatic issue(logic [255:0] line);
    int kind;
    int bank;
    kind = int'(line[255:248]);
    bank = int'(line[240]);
    case (kind)
      KIND_Q: begin
        q_wr = 1'b1;
        q_bank = line[240];
        q_node = line[232 +: QW];
        q_data = line[63:0];
      end
      KIND_QK, KIND_PV: begin
        op_valid = 1'b1;
        op_pv = kind == KIND_PV;
        op_bank = line[240];
        op_first = line[224];
        op_data = line[63:0];
        op_prob = line[192 +: QN*8];
        if (kind == KIND_PV) begin
          last_pv_bank[bank] = cycle;
        end else begin
          qk_cycles.push_back(cycle);
        end
      end
      KIND_PFX: begin
        pfx_wr = 1'b1;
        pfx_data = line[127:0];
        pushes_issued++;
      end
      KIND_MERGE: begin
        mrg_valid = 1'b1;
        mrg_bank = line[240];
        mrg_node = line[232 +: QW];
        mrg_wacc = line[160 +: WEIGHT_W];
        mrg_wpfx = line[128 +: WEIGHT_W];
        last_merge = cycle;
        last_merge_bank[bank] = cycle;
        merges_issued++;
        merge_cycles.push_back(cycle);
      end
      default: begin
        $error("unknown transaction kind %0d", kind);
      end
    endcase
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = "build/unit/tile";
    end
    if (!$value$plusargs("issue=%d", issue_chance)) begin
      issue_chance = 70;
    end
    if (!$value$plusargs("pop=%d", pop_chance)) begin
      pop_chance = 40;
    end
    $readmemh({folder, "/counts.hex"}, counts);
    line_count = int'(counts[0]);
    partial_count = int'(counts[1]);
    slice_count = int'(counts[2]);
    $readmemh({folder, "/transactions.hex"}, lines, 0, line_count - 1);
    $readmemh({folder, "/partials.hex"}, partials, 0, partial_count - 1);
    $readmemh({folder, "/slices.hex"}, slices, 0, slice_count - 1);
  end

  // stimulus and checks, at the falling edge
  always @(negedge clk_core) begin
    cycle++;

    if (cycle == 6) begin
      rst_n = 1'b1;
    end

    // outputs of this cycle
    if (rst_n && part_valid) begin
      if (qk_cycles.size() == 0 || cycle - qk_cycles[0] != QK_LAT) begin
        $error("part_valid in cycle %0d is not %0d cycles after a QK slot", cycle, QK_LAT);
        errors++;
      end else begin
        void'(qk_cycles.pop_front());
      end
      if (part_data !== partials[partials_seen]) begin
        $error("partial %0d: got %h, expected %h", partials_seen, part_data, partials[partials_seen]);
        errors++;
      end
      partials_seen++;
    end

    while (merge_cycles.size() > 0 && cycle - merge_cycles[0] == MRG_LAT) begin
      void'(merge_cycles.pop_front());
      committed++;
    end
    while (pop_cycles.size() > 0 && cycle - pop_cycles[0] == 2) begin
      void'(pop_cycles.pop_front());
      committed--;
    end
    if (rst_n && out_valid !== (committed > 0)) begin
      $error("cycle %0d: out_valid %b with %0d slices due", cycle, out_valid, committed);
      errors++;
    end

    // inputs for the next edge
    q_wr = 1'b0;
    op_valid = 1'b0;
    pfx_wr = 1'b0;
    mrg_valid = 1'b0;
    out_pop = 1'b0;

    if (rst_n && out_valid && cycle - last_pop >= 4 && pop_cycles.size() == 0
        && ($urandom_range(99) < pop_chance)) begin
      if (out_data !== slices[slices_seen]) begin
        $error("slice %0d: got %h, expected %h", slices_seen, out_data, slices[slices_seen]);
        errors++;
      end
      slices_seen++;
      out_pop = 1'b1;
      last_pop = cycle;
      pops_issued++;
      pop_cycles.push_back(cycle);
    end

    if (rst_n && cycle > 8 && next_line < line_count && may_issue(lines[next_line])
        && ($urandom_range(99) < issue_chance)) begin
      issue(lines[next_line]);
      next_line++;
    end

    if (next_line == line_count && partials_seen == partial_count && slices_seen == slice_count) begin
      if (errors == 0) begin
        $display("%0d transactions, %0d partials, %0d slices in %0d cycles", line_count,
                 partials_seen, slices_seen, cycle);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
      end
      $finish;
    end

    if (cycle > 40 * line_count + 1000 || errors > 20) begin
      $display("BENCH FAIL: stopped in cycle %0d with %0d of %0d transactions, %0d errors",
               cycle, next_line, line_count, errors);
      $finish;
    end
  end

endmodule
