// Smoke bench of the hub against its timing table, with the tiles and the center played by the bench
module tva_hub_tb;
  import tva_pkg::*;

  logic                        clk_core = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        ing_load = 1'b0;
  logic [255:0]                ing_data = '0;
  logic [255:0]                ing_lane;
  logic                        ic_q = 1'b0;
  logic                        ic_k = 1'b0;
  logic                        ic_v = 1'b0;
  logic [NODE_W-1:0]           ic_node = '0;
  logic                        ic_qbank = 1'b0;
  logic [QW-1:0]               ic_qnode = '0;
  logic                        sc_valid = 1'b0;
  logic                        sc_pv = 1'b0;
  logic                        sc_bank = 1'b0;
  logic                        sc_first = 1'b0;
  logic [NODE_W-1:0]           sc_key = '0;
  logic [QN*8-1:0]             sc_prob = '0;
  logic                        sum_valid;
  logic [QN*HUB_SUM_W-1:0]     sum_data;
  logic                        pfx_load = 1'b0;
  logic [127:0]                pfx_data = '0;
  logic                        pc_push = 1'b0;
  logic                        pc_zero = 1'b0;
  logic [1:0]                  pc_beat = '0;
  logic                        mc_valid = 1'b0;
  logic                        mc_bank = 1'b0;
  logic [QW-1:0]               mc_node = '0;
  logic [WEIGHT_W-1:0]         mc_wacc = '0;
  logic [WEIGHT_W-1:0]         mc_wpfx = '0;
  logic                        ec_push = 1'b0;
  logic [1:0]                  ec_beat = '0;
  logic [127:0]                egr_lane;
  logic                        t_rst_n;
  logic                        t_q_wr;
  logic                        t_q_bank;
  logic [QW-1:0]               t_q_node;
  logic [4*64-1:0]             t_q_data;
  logic                        t_op_valid;
  logic                        t_op_pv;
  logic                        t_op_bank;
  logic                        t_op_first;
  logic [4*64-1:0]             t_op_data;
  logic [QN*8-1:0]             t_op_prob;
  logic [3:0]                  t_part_valid = '0;
  logic [4*QN*PART_W-1:0]      t_part_data = '0;
  logic [3:0]                  t_pfx_wr;
  logic [127:0]                t_pfx_data;
  logic                        t_mrg_valid;
  logic                        t_mrg_bank;
  logic [QW-1:0]               t_mrg_node;
  logic [WEIGHT_W-1:0]         t_mrg_wacc;
  logic [WEIGHT_W-1:0]         t_mrg_wpfx;
  logic [3:0]                  t_out_valid = '1;
  logic [4*128-1:0]            t_out_data;
  logic [3:0]                  t_out_pop;

  tva_hub dut (.*);

  always #5 clk_core = !clk_core;

  int errors = 0;
  int checks = 0;

  task automatic fail(string what);
    errors++;
    $error("%s", what);
  endtask

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int i = 0; i < 8; i++) row[32*i +: 32] = $urandom;
    return row;
  endfunction

  function automatic logic [127:0] random_slice();
    logic [127:0] slice;
    for (int i = 0; i < 4; i++) slice[32*i +: 32] = $urandom;
    return slice;
  endfunction

  // tile output FIFOs, one slice count a tile
  int unsigned tile_slices [4];

  always @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      if (t_out_pop[b]) tile_slices[b] <= tile_slices[b] + 1;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) t_out_data[128*b +: 128] = {32'(b), 32'hcafe, 32'(tile_slices[b]), 32'h5a5a};
  end

  // bench copies of the hub state
  logic [255:0] lane_copy;
  logic [255:0] k_rows [64];
  logic [255:0] v_rows [64];
  logic [127:0] pfx_copy;

  // expectations for the next falling edge
  bit            want_reset;
  logic          want_t_rst_n;
  logic [255:0]  want_lane;
  logic          want_q_wr;
  logic          want_q_bank;
  logic [QW-1:0] want_q_node;
  logic [255:0]  want_q_data;
  logic          want_op_valid;
  logic          want_op_pv;
  logic          want_op_bank;
  logic          want_op_first;
  logic [QN*8-1:0] want_op_prob;
  logic [255:0]  want_op_data;
  logic          want_sum_valid;
  logic [QN*HUB_SUM_W-1:0] want_sum;
  logic [3:0]    want_pfx_wr;
  logic [127:0]  want_pfx_data;
  logic          want_mrg_valid;
  logic          want_mrg_bank;
  logic [QW-1:0] want_mrg_node;
  logic [WEIGHT_W-1:0] want_mrg_wacc;
  logic [WEIGHT_W-1:0] want_mrg_wpfx;
  logic [3:0]    want_out_pop = '0;
  logic          want_egress = 1'b0;
  logic [127:0]  want_egress_lane;

  task automatic check_outputs(bit started);
    if (t_rst_n !== want_t_rst_n) fail("t_rst_n");
    if (!started) return;
    checks++;
    if (ing_lane !== want_lane) fail("ing_lane");
    if (t_q_wr !== want_q_wr) fail("t_q_wr");
    if (want_q_wr && (t_q_bank !== want_q_bank || t_q_node !== want_q_node || t_q_data !== want_q_data)) fail("Q slices");
    if (t_op_valid !== want_op_valid) fail("t_op_valid");
    if (want_op_valid) begin
      if (t_op_pv !== want_op_pv || t_op_bank !== want_op_bank || t_op_first !== want_op_first || t_op_prob !== want_op_prob) fail("slot controls");
      if (t_op_data !== want_op_data) fail($sformatf("operand data of a %s slot", want_op_pv ? "PV" : "QK"));
    end
    if (sum_valid !== want_sum_valid) fail("sum_valid");
    if (want_sum_valid && sum_data !== want_sum) fail("sum_data");
    if (t_pfx_wr !== want_pfx_wr) fail("t_pfx_wr");
    if (want_pfx_wr != 0 && t_pfx_data !== want_pfx_data) fail("t_pfx_data");
    if (t_mrg_valid !== want_mrg_valid) fail("t_mrg_valid");
    if (want_mrg_valid && (t_mrg_bank !== want_mrg_bank || t_mrg_node !== want_mrg_node
        || t_mrg_wacc !== want_mrg_wacc || t_mrg_wpfx !== want_mrg_wpfx)) fail("merge command");
    if (want_egress && egr_lane !== want_egress_lane) fail("egress lane");
    if (t_out_pop !== want_out_pop) fail("t_out_pop");
  endtask

  initial begin
    int cycle = 0;
    bit started = 0;
    bit k_busy;
    bit v_busy;
    logic signed [HUB_SUM_W-1:0] total;

    for (int n = 0; n < 64; n++) begin
      k_rows[n] = 'x;
      v_rows[n] = 'x;
    end
    want_t_rst_n = 1'b0;
    repeat (4) @(negedge clk_core);

    // The bench drives at the falling edge and checks there what the rising
    // edge before it has registered.
    for (cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk_core);
      check_outputs(started);

      // reset now and then, in mid-traffic
      rst_n = !(cycle >= 9000 && cycle < 9006);
      want_t_rst_n = rst_n;

      // ingress lane and K, V writes, all rows first
      ing_load = (cycle < 130) ? 1'b1 : ($urandom % 3 == 0);
      ing_data = random_row();
      ic_k = (cycle < 130) ? (cycle % 2 == 1) : ($urandom % 8 == 0);
      ic_v = (cycle < 130) ? (cycle % 2 == 0 && cycle > 0) : ($urandom % 8 == 0);
      ic_node = (cycle < 130) ? 6'(cycle / 2) : 6'($urandom);
      if (cycle < 130 && cycle % 2 == 0 && cycle > 0) ic_node = 6'(cycle / 2 - 1);
      ic_q = $urandom % 4 == 0;
      ic_qbank = 1'($urandom);
      ic_qnode = QW'($urandom);
      if (ic_k) k_rows[ic_node] = lane_copy;
      if (ic_v) v_rows[ic_node] = lane_copy;
      want_q_wr = ic_q && rst_n;
      want_q_bank = ic_qbank;
      want_q_node = ic_qnode;
      want_q_data = lane_copy;
      if (ing_load) lane_copy = ing_data;
      want_lane = lane_copy;

      // slot reads, never of a macro written in the same cycle
      k_busy = ic_k;
      v_busy = ic_v;
      sc_valid = (cycle >= 130) && ($urandom % 3 != 0);
      sc_pv = 1'($urandom);
      if ((sc_pv && v_busy) || (!sc_pv && k_busy)) sc_valid = 1'b0;
      sc_key = 6'($urandom);
      sc_bank = 1'($urandom);
      sc_first = 1'($urandom);
      sc_prob = (QN*8)'({$urandom, $urandom});
      want_op_valid = sc_valid && rst_n;
      want_op_pv = sc_pv;
      want_op_bank = sc_bank;
      want_op_first = sc_first;
      want_op_prob = sc_prob;
      want_op_data = sc_pv ? v_rows[sc_key] : k_rows[sc_key];

      // tile partials, with the extreme values now and then
      t_part_valid = ($urandom % 2 == 0) ? 4'hf : 4'h0;
      for (int i = 0; i < 4 * QN; i++) begin
        case ($urandom % 8)
          0: t_part_data[PART_W*i +: PART_W] = {1'b1, {(PART_W-1){1'b0}}};
          1: t_part_data[PART_W*i +: PART_W] = {1'b0, {(PART_W-1){1'b1}}};
          default: t_part_data[PART_W*i +: PART_W] = PART_W'({$urandom, $urandom});
        endcase
      end
      want_sum_valid = t_part_valid[0] && rst_n;
      for (int i = 0; i < QN; i++) begin
        total = 0;
        for (int b = 0; b < 4; b++) total += HUB_SUM_W'($signed(t_part_data[PART_W*(b*QN+i) +: PART_W]));
        want_sum[HUB_SUM_W*i +: HUB_SUM_W] = total;
      end

      // prefix lane
      pc_push = $urandom % 3 == 0;
      pc_zero = $urandom % 4 == 0;
      pc_beat = 2'($urandom);
      want_pfx_wr = (pc_push && rst_n) ? 4'(1) << pc_beat : 4'd0;
      if (pc_push) want_pfx_data = pc_zero ? '0 : pfx_copy;
      pfx_load = $urandom % 2 == 0;
      pfx_data = random_slice();
      if (pfx_load) pfx_copy = pfx_data;

      // merge commands
      mc_valid = $urandom % 4 == 0;
      mc_bank = 1'($urandom);
      mc_node = QW'($urandom);
      mc_wacc = WEIGHT_W'($urandom);
      mc_wpfx = WEIGHT_W'($urandom);
      want_mrg_valid = mc_valid && rst_n;
      want_mrg_bank = mc_bank;
      want_mrg_node = mc_node;
      want_mrg_wacc = mc_wacc;
      want_mrg_wpfx = mc_wpfx;

      // egress pushes
      ec_push = rst_n && $urandom % 2 == 0;
      ec_beat = 2'($urandom);
      // as from the center, never the tile whose pop is still on its way
      if (want_out_pop[ec_beat]) ec_beat = ec_beat + 2'd1;
      want_out_pop = (ec_push && rst_n) ? 4'(1) << ec_beat : 4'd0;
      #1;
      want_egress = ec_push;
      want_egress_lane = t_out_data[128*ec_beat +: 128];

      started = cycle >= 1 && rst_n;
    end

    if (checks < 19000) fail("too few checks");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
