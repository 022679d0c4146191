// Smoke testbench of tva_center_core against vectors of the arithmetic model
module tb_center_core;
  import tva_pkg::*;

  localparam int HEAD_WORDS = 16384;
  localparam int MAX_HEADS = 8;
  localparam int RING = 64;

  localparam int TREE = 0;
  localparam int BITMAP = 16;
  localparam int Q_ROWS = 256;
  localparam int K_ROWS = 2304;
  localparam int SCORE = 4352;
  localparam int PROB = 8448;
  localparam int MAX = 12544;
  localparam int PSUM = 12608;
  localparam int PFX_LSE = 12672;
  localparam int PFX_EMPTY = 12736;
  localparam int PFX_MISSING = 12800;
  localparam int MRG_WACC = 12864;
  localparam int MRG_WPFX = 12928;
  localparam int MRG_LSE = 12992;
  localparam int MRG_ERR = 13056;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk_core = ~clk_core;

  // run options
  string vectors;
  int heads;
  int hub_lat;
  int stress;
  int seed;
  int errors;

  logic [31:0] vec [MAX_HEADS*HEAD_WORDS];

  // DUT
  logic                          hd_start;
  logic [HEAD_W-1:0]             hd_head;
  logic [DEPTH_W-1:0]            hd_nodes;
  logic                          hd_tree_ok;
  logic [DEPTH_W-1:0]            hd_complete;
  logic                          hd_end;
  logic                          rb_free;
  logic [4:0]                    qk_groups_done;
  logic [1:0]                    kv_write_next;
  logic                          pf_valid;
  logic [31:0]                   pf_lse;
  logic                          pf_empty;
  logic                          pf_missing;
  logic                          mg_allow;
  logic                          mg_valid;
  logic [NODE_W-1:0]             mg_node;
  logic [31:0]                   mg_lse;
  logic                          mg_err;
  logic                          sc_valid;
  logic                          sc_pv;
  logic                          sc_bank;
  logic                          sc_first;
  logic [NODE_W-1:0]             sc_key;
  logic [QN*8-1:0]               sc_prob;
  logic [HUBS-1:0]               sum_valid;
  logic [HUBS*QN*HUB_SUM_W-1:0]  sum_data;
  logic                          mc_valid;
  logic                          mc_bank;
  logic [QW-1:0]                 mc_node;
  logic [WEIGHT_W-1:0]           mc_wacc;
  logic [WEIGHT_W-1:0]           mc_wpfx;
  logic                          bm_rd;
  logic [NODE_W-1:0]             bm_addr;
  logic [NODES-1:0]              bm_data;

  tva_center_core dut (.*);

  // vector access
  function automatic logic [31:0] word(input int head, input int offset);
    return vec[head*HEAD_WORDS+offset];
  endfunction

  function automatic int nodes_of(input int head);
    return int'(word(head, TREE));
  endfunction

  function automatic int complete_of(input int head);
    return int'(word(head, TREE + 2));
  endfunction

  function automatic logic [63:0] bitmap_of(input int head, input int node);
    return {word(head, BITMAP + 2*node + 1), word(head, BITMAP + 2*node)};
  endfunction

  function automatic bit live(input int head, input int node);
    return (word(head, TREE + 1) != 0) && (node < complete_of(head)) && (node < nodes_of(head));
  endfunction

  function automatic logic [63:0] union_of(input int head, input int group);
    logic [63:0] keys;
    keys = '0;
    for (int i = 0; i < QN; i++) begin
      if (live(head, QN*group + i)) begin
        keys = keys | bitmap_of(head, QN*group + i);
      end
    end
    return keys;
  endfunction

  function automatic int groups_of(input int head);
    return (nodes_of(head) + QN - 1) / QN;
  endfunction

  function automatic longint mag9(input logic [7:0] code);
    longint magnitude;
    magnitude = (code[6:3] == 0) ? longint'(code[2:0]) : longint'({1'b1, code[2:0]}) <<< (code[6:3] - 1);
    return code[7] ? -magnitude : magnitude;
  endfunction

  function automatic logic [7:0] row_code(input int head, input int base, input int node, input int dim);
    logic [31:0] w;
    w = word(head, base + 32*node + dim/4);
    return w[8*(dim%4) +: 8];
  endfunction

  // Expected slot sequences walk heads, groups and keys in order.
  typedef struct {
    int head;
    int group;
    int key;
    bit first;
    bit done;
  } position_t;

  function automatic position_t next_key(input position_t at, input bit restart);
    position_t p;
    logic [63:0] keys;
    p = at;
    p.first = 1'b0;
    if (restart) begin
      p.key = -1;
    end
    while (p.head < heads) begin
      keys = union_of(p.head, p.group);
      for (int k = p.key + 1; k < 64; k++) begin
        if (keys[k]) begin
          p.key = k;
          p.first = (at.head != p.head) || (at.group != p.group) || restart;
          return p;
        end
      end
      p.group = p.group + 1;
      p.key = -1;
      p.first = 1'b1;
      if (p.group >= groups_of(p.head)) begin
        p.group = 0;
        p.head = p.head + 1;
      end
    end
    p.done = 1'b1;
    return p;
  endfunction

  function automatic position_t first_key();
    position_t p;
    p.head = 0;
    p.group = 0;
    p.key = -1;
    p.first = 1'b1;
    p.done = 1'b0;
    return next_key(p, 1'b1);
  endfunction

  // bench state, cycle-indexed records are kept in rings
  longint cycle;
  longint first_beat_cycle;
  longint last_merge_cycle;
  longint head_merge_cycle [MAX_HEADS];
  longint bank_merge_cycle [2];
  longint previous_merge;
  longint sums_cycle [$];
  longint score_latency;

  // ingress
  int in_head;
  int in_node;
  int in_kind;
  bit in_open;
  int heads_ended;
  longint k_written [64];
  longint v_written [64];
  int q_slot [2][QN];
  int q_head [2][QN];
  bit write_k [RING];
  bit write_v [RING];
  int complete_at [RING];
  bit end_at [RING];
  int complete_node;
  int qk_head;

  // hub model
  logic                         ring_valid [RING];
  logic [HUBS*QN*HUB_SUM_W-1:0] ring_data [RING];
  position_t qk_at;
  position_t pv_at;
  position_t score_queue [$];

  // prefix and merges
  int pf_head;
  int pf_node;
  int pf_sent;
  int merged;
  int mg_head;
  int mg_node_expected;
  int feed_head;
  int feed_node;
  bit allow_last;
  int count_qk;
  int count_pv;
  int count_scores;

  task automatic fail(input string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    errors++;
    if (errors > 20) begin
      $finish;
    end
  endtask

  function automatic logic [HUBS*QN*HUB_SUM_W-1:0] hub_sums(input int head, input logic bank, input int key);
    logic [HUBS*QN*HUB_SUM_W-1:0] data;
    longint total;
    int node;
    data = '0;
    for (int i = 0; i < QN; i++) begin
      node = q_slot[bank][i];
      for (int m = 0; m < HUBS; m++) begin
        total = 0;
        if (node >= 0) begin
          for (int d = 32*m; d < 32*m + 32; d++) begin
            total += mag9(row_code(q_head[bank][i], Q_ROWS, node, d)) * mag9(row_code(head, K_ROWS, key, d));
          end
        end
        data[(m*QN+i)*HUB_SUM_W +: HUB_SUM_W] = HUB_SUM_W'(total);
      end
    end
    return data;
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/center_core/smoke.hex";
    end
    if (!$value$plusargs("heads=%d", heads)) begin
      heads = 1;
    end
    if (!$value$plusargs("hub_lat=%d", hub_lat)) begin
      hub_lat = 6;
    end
    if (!$value$plusargs("stress=%d", stress)) begin
      stress = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(vectors, vec);
    errors = 0;
    repeat (4) @(posedge clk_core);
    rst_n <= 1'b1;
  end

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    cycle = 0;
    in_head = 0;
    in_node = 0;
    in_kind = 0;
    in_open = 1'b0;
    heads_ended = 0;
    for (int n = 0; n < 64; n++) begin
      k_written[n] = 1 << 40;
      v_written[n] = 1 << 40;
    end
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < QN; i++) begin
        q_slot[b][i] = -1;
        q_head[b][i] = 0;
      end
      bank_merge_cycle[b] = -100;
    end
    for (int r = 0; r < RING; r++) begin
      ring_valid[r] = 1'b0;
      write_k[r] = 1'b0;
      write_v[r] = 1'b0;
      complete_at[r] = -1;
      end_at[r] = 1'b0;
    end
    complete_node = 0;
    qk_head = 0;
    pf_head = 0;
    pf_node = 0;
    pf_sent = 0;
    merged = 0;
    mg_head = 0;
    mg_node_expected = 0;
    feed_head = 0;
    feed_node = 0;
    previous_merge = -100;
    first_beat_cycle = -1;
    score_latency = -1;
    allow_last = 1'b1;
    count_qk = 0;
    count_pv = 0;
    count_scores = 0;
    hd_start = 1'b0;
    hd_head = '0;
    hd_nodes = '0;
    hd_tree_ok = 1'b0;
    hd_complete = '0;
    hd_end = 1'b0;
    kv_write_next = '0;
    pf_valid = 1'b0;
    pf_lse = '0;
    pf_empty = 1'b0;
    pf_missing = 1'b0;
    mg_allow = 1'b1;
    sum_valid = '0;
    sum_data = '0;
    bm_data = '0;
  end

  // At each edge the DUT outputs of cycle `observed` are checked and the inputs of cycle `cycle` are driven.
  always @(posedge clk_core) begin
    automatic longint observed = cycle - 1;
    if (rst_n) begin
      automatic bit head_start = 1'b0;
      automatic logic [1:0] write_next = '0;
      automatic int ring_now = int'(cycle % RING);
      automatic int ring_seen = int'(observed % RING);

      // ---------------------------------------------------------------
      // slot commands
      if (sc_valid && !sc_pv) begin
        if (qk_at.done) begin
          fail("QK slot after the last expected one");
        end else begin
          if (write_k[ring_seen]) begin
            fail("QK slot in the cycle of a K write");
          end
          if (sc_key != NODE_W'(qk_at.key) || sc_bank != 1'(qk_at.group % 2) || sc_first) begin
            fail($sformatf("QK slot key %0d bank %0d, expected head %0d group %0d key %0d",
                           sc_key, sc_bank, qk_at.head, qk_at.group, qk_at.key));
          end
          if (k_written[sc_key] >= observed) begin
            fail($sformatf("QK slot reads K row %0d before it is written", sc_key));
          end
          for (int i = 0; i < QN; i++) begin
            automatic int node = QN*qk_at.group + i;
            if (live(qk_at.head, node) && (q_slot[sc_bank][i] != node || q_head[sc_bank][i] != qk_at.head)) begin
              fail($sformatf("QK slot of group %0d without its Q rows", qk_at.group));
            end
          end
          ring_valid[(observed + hub_lat) % RING] = 1'b1;
          ring_data[(observed + hub_lat) % RING] = hub_sums(qk_at.head, sc_bank, sc_key);
          score_queue.push_back(qk_at);
          count_qk++;
          qk_at = next_key(qk_at, 1'b0);
        end
      end

      if (sc_valid && sc_pv) begin
        if (pv_at.done) begin
          fail("PV slot after the last expected one");
        end else begin
          if (write_v[ring_seen]) begin
            fail("PV slot in the cycle of a V write");
          end
          if (sc_key != NODE_W'(pv_at.key) || sc_bank != 1'(pv_at.group % 2) || sc_first != pv_at.first) begin
            fail($sformatf("PV slot key %0d bank %0d first %0d, expected head %0d group %0d key %0d first %0d",
                           sc_key, sc_bank, sc_first, pv_at.head, pv_at.group, pv_at.key, pv_at.first));
          end
          if (v_written[sc_key] >= observed) begin
            fail($sformatf("PV slot reads V row %0d before it is written", sc_key));
          end
          if (sc_first && (observed - bank_merge_cycle[sc_bank] < MRG_READ_LAT)) begin
            fail($sformatf("PV first slot %0d cycles after a merge of its bank", observed - bank_merge_cycle[sc_bank]));
          end
          for (int i = 0; i < QN; i++) begin
            automatic int node = QN*pv_at.group + i;
            automatic logic [7:0] expected = '0;
            automatic logic [63:0] ancestors = bitmap_of(pv_at.head, node);
            automatic logic [31:0] code = word(pv_at.head, PROB + 64*node + pv_at.key);
            if (live(pv_at.head, node) && ancestors[pv_at.key]) begin
              expected = code[7:0];
            end
            if (sc_prob[8*i +: 8] != expected) begin
              fail($sformatf("head %0d node %0d key %0d probability %02x, expected %02x",
                             pv_at.head, node, pv_at.key, sc_prob[8*i +: 8], expected));
            end
          end
          pv_at = next_key(pv_at, 1'b0);
          count_pv++;
        end
      end
      write_k[ring_seen] = 1'b0;
      write_v[ring_seen] = 1'b0;

      // ---------------------------------------------------------------
      // scores
      if (sum_valid[0]) begin
        sums_cycle.push_back(observed);
      end
      if (dut.score_valid_q) begin
        automatic position_t at = score_queue.pop_front();
        automatic longint latency = observed - sums_cycle.pop_front();
        if (score_latency < 0) begin
          score_latency = latency;
        end else if (latency != score_latency) begin
          fail("score latency changes");
        end
        for (int i = 0; i < QN; i++) begin
          automatic int node = QN*at.group + i;
          automatic logic [63:0] ancestors = bitmap_of(at.head, node);
          if (live(at.head, node) && ancestors[at.key]) begin
            count_scores++;
            if (dut.score_q[32*i +: 32] != word(at.head, SCORE + 64*node + at.key)) begin
              fail($sformatf("head %0d node %0d key %0d score %08x, expected %08x", at.head, node, at.key,
                             dut.score_q[32*i +: 32], word(at.head, SCORE + 64*node + at.key)));
            end
          end
        end
      end

      // maxima and probability sums at the merge unit
      if (dut.u_merge.feed_valid && dut.u_merge.feed_ready) begin
        if (dut.u_merge.feed_node != NODE_W'(feed_node)) begin
          fail($sformatf("weights fed for node %0d, expected %0d", dut.u_merge.feed_node, feed_node));
        end
        if (live(feed_head, feed_node)) begin
          if (dut.u_merge.feed_zero) begin
            fail($sformatf("node %0d fed as an error node", feed_node));
          end
          if (dut.u_merge.feed_max != word(feed_head, MAX + feed_node)) begin
            fail($sformatf("head %0d node %0d maximum %08x, expected %08x", feed_head, feed_node,
                           dut.u_merge.feed_max, word(feed_head, MAX + feed_node)));
          end
          if (32'(dut.u_merge.feed_psum) != word(feed_head, PSUM + feed_node)) begin
            fail($sformatf("head %0d node %0d probability sum %0d, expected %0d", feed_head, feed_node,
                           dut.u_merge.feed_psum, word(feed_head, PSUM + feed_node)));
          end
        end else if (!dut.u_merge.feed_zero) begin
          fail($sformatf("error node %0d fed as a live node", feed_node));
        end
        feed_node++;
        if (feed_node == nodes_of(feed_head)) begin
          feed_node = 0;
          feed_head++;
        end
      end

      // ---------------------------------------------------------------
      // merges
      if (mc_valid != mg_valid) begin
        fail("mc_valid and mg_valid differ");
      end
      if (mg_valid) begin
        automatic int n = mg_node_expected;
        if (mg_head >= heads) begin
          fail("merge after the last node");
        end else begin
          if (!allow_last) begin
            fail("merge issued while mg_allow was low");
          end
          if (observed - previous_merge < 4) begin
            fail("merges closer than four cycles");
          end
          if (mg_node != NODE_W'(n) || mc_node != QW'(n % QN) || mc_bank != 1'((n / QN) % 2)) begin
            fail($sformatf("merge of node %0d bank %0d place %0d, expected node %0d", mg_node, mc_bank, mc_node, n));
          end
          if (mg_lse != word(mg_head, MRG_LSE + n) || 32'(mg_err) != word(mg_head, MRG_ERR + n)
              || 32'(mc_wacc) != word(mg_head, MRG_WACC + n) || 32'(mc_wpfx) != word(mg_head, MRG_WPFX + n)) begin
            fail($sformatf("head %0d node %0d merge lse %08x err %0d wacc %06x wpfx %06x, expected %08x %0d %06x %06x",
                           mg_head, n, mg_lse, mg_err, mc_wacc, mc_wpfx, word(mg_head, MRG_LSE + n),
                           word(mg_head, MRG_ERR + n), word(mg_head, MRG_WACC + n), word(mg_head, MRG_WPFX + n)));
          end
          previous_merge = observed;
          bank_merge_cycle[mc_bank] = observed;
          last_merge_cycle = observed;
          merged++;
          mg_node_expected++;
          if (mg_node_expected == nodes_of(mg_head)) begin
            head_merge_cycle[mg_head] = observed;
            mg_node_expected = 0;
            mg_head++;
          end
        end
      end
      allow_last = mg_allow;

      // ---------------------------------------------------------------
      // ingress: one beat a cycle, Q, K and V of each node
      if (!in_open && in_head < heads && heads_ended == in_head && rb_free && !hd_start
          && (stress == 0 || $urandom_range(3) != 0)) begin
        in_open = 1'b1;
        in_node = 0;
        in_kind = 0;
        head_start = 1'b1;
        qk_head = in_head;
        for (int n = 0; n < 64; n++) begin
          k_written[n] = 1 << 40;
          v_written[n] = 1 << 40;
        end
        complete_node = 0;
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
      end
      if (in_open && (head_start || stress == 0 || $urandom_range(4) != 0)) begin
        automatic int group = in_node / QN;
        automatic bit allowed = (in_kind != 0) || (group < 2) || (!head_start && int'(qk_groups_done) >= group - 1);
        if (allowed) begin
          if (in_kind == 0) begin
            q_slot[group % 2][in_node % QN] = in_node;
            q_head[group % 2][in_node % QN] = in_head;
          end else if (in_kind == 1) begin
            write_next[0] = 1'b1;
            k_written[in_node] = cycle + 1;
            write_k[(cycle + 1) % RING] = 1'b1;
          end else begin
            write_next[1] = 1'b1;
            v_written[in_node] = cycle + 1;
            write_v[(cycle + 1) % RING] = 1'b1;
            complete_at[(cycle + 2) % RING] = in_node + 1;
          end
          in_kind++;
          if (in_kind == 3) begin
            in_kind = 0;
            in_node++;
            if (in_node == complete_of(in_head)) begin
              in_open = 1'b0;
              end_at[(cycle + 2) % RING] = 1'b1;
              in_head++;
            end
          end
        end
      end

      hd_start <= head_start;
      if (head_start) begin
        hd_head <= HEAD_W'(qk_head);
        hd_nodes <= DEPTH_W'(nodes_of(qk_head));
        hd_tree_ok <= word(qk_head, TREE + 1) != 0;
      end
      kv_write_next <= write_next;
      if (complete_at[ring_now] >= 0) begin
        complete_node = complete_at[ring_now];
        complete_at[ring_now] = -1;
      end
      hd_complete <= DEPTH_W'(complete_node);
      hd_end <= end_at[ring_now];
      if (end_at[ring_now]) begin
        heads_ended++;
        end_at[ring_now] = 1'b0;
      end

      // ---------------------------------------------------------------
      // ancestor bitmaps
      bm_data <= bm_rd ? bitmap_of(qk_head, int'(bm_addr)) : {NODES{1'bx}};

      // hub sums
      sum_valid <= ring_valid[ring_now] ? '1 : '0;
      sum_data <= ring_valid[ring_now] ? ring_data[ring_now] : {HUBS*QN*HUB_SUM_W{1'bx}};
      ring_valid[ring_now] = 1'b0;

      // prefix entries, at most eight ahead of the merges
      pf_valid <= 1'b0;
      if (pf_head < heads && pf_head <= heads_ended && (pf_head < in_head || in_open) && pf_sent - merged < 8
          && (stress == 0 || $urandom_range(2) == 0)) begin
        pf_valid <= 1'b1;
        pf_lse <= word(pf_head, PFX_LSE + pf_node);
        pf_empty <= word(pf_head, PFX_EMPTY + pf_node) != 0;
        pf_missing <= word(pf_head, PFX_MISSING + pf_node) != 0;
        pf_sent++;
        pf_node++;
        if (pf_node == nodes_of(pf_head)) begin
          pf_node = 0;
          pf_head++;
        end
      end

      mg_allow <= (stress == 0) || ($urandom_range(9) < 7);

      // ---------------------------------------------------------------
      // end of run
      if (mg_head == heads) begin
        automatic longint total = last_merge_cycle + MRG_LAT + 1 + 3 - first_beat_cycle + 1;
        if (!qk_at.done || !pv_at.done || score_queue.size() != 0) begin
          fail("slots left over at the end");
        end
        $display("checked %0d QK slots, %0d scores, %0d PV slots and %0d merges",
                 count_qk, count_scores, count_pv, merged);
        $display("score latency, hub sum register to score_q: %0d cycles", score_latency);
        $display("cycles from the first beat to the last merge: %0d", last_merge_cycle - first_beat_cycle + 1);
        $display("FIGURE cycles_per_head %0d", total / heads);
        if (heads > 1) begin
          $display("steady state, cycles between the last merges of the first and last head: %0d per head",
                   (head_merge_cycle[heads-1] - head_merge_cycle[0]) / (heads - 1));
        end
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
      end
    end else begin
      qk_at = first_key();
      pv_at = first_key();
    end
    cycle++;
  end

endmodule
