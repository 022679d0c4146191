// Lacombe-TVA center core: scheduler, score path, score store, softmax and merge weights
//
// Each node group reads its ancestor bitmaps, issues one QK slot for every key of their
// union and rounds the returned sums to FP32 scores, which wait in a write queue for the
// score store (a node's score against itself stays in a register). Once the last score of
// the group is written, its scores are read back key by key and turned into probabilities
// for the PV slots, and then every node of the group goes to the merge unit in order.
// Groups alternate between two banks, so the QK slots of one group overlap the PV slots
// of the group before it.
module tva_center_core
  import tva_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // head events from the stream control
  input  logic                          hd_start,
  // The core keeps no head number, because merges leave in head order.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HEAD_W-1:0]             hd_head,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DEPTH_W-1:0]            hd_nodes,
  input  logic                          hd_tree_ok,
  input  logic [DEPTH_W-1:0]            hd_complete,
  input  logic                          hd_end,
  output logic                          rb_free,
  output logic [4:0]                    qk_groups_done,
  input  logic [1:0]                    kv_write_next,

  // prefix information, one entry a node in order
  input  logic                          pf_valid,
  input  logic [31:0]                   pf_lse,
  input  logic                          pf_empty,
  input  logic                          pf_missing,

  // merges, one a node in order
  input  logic                          mg_allow,
  output logic                          mg_valid,
  output logic [NODE_W-1:0]             mg_node,
  output logic [31:0]                   mg_lse,
  output logic                          mg_err,

  // slot commands to the hubs
  output logic                          sc_valid,
  output logic                          sc_pv,
  output logic                          sc_bank,
  output logic                          sc_first,
  output logic [NODE_W-1:0]             sc_key,
  output logic [QN*8-1:0]               sc_prob,

  // hub partial sums
  input  logic [HUBS-1:0]               sum_valid,
  input  logic [HUBS*QN*HUB_SUM_W-1:0]  sum_data,

  // merge commands to the hubs
  output logic                          mc_valid,
  output logic                          mc_bank,
  output logic [QW-1:0]                 mc_node,
  output logic [WEIGHT_W-1:0]           mc_wacc,
  output logic [WEIGHT_W-1:0]           mc_wpfx,

  // ancestor bitmaps
  output logic                          bm_rd,
  output logic [NODE_W-1:0]             bm_addr,
  input  logic [NODES-1:0]              bm_data
);

  localparam int KEY_DEPTH = 8;
  localparam int WRITE_INDEX_W = 4;
  localparam int WRITE_DEPTH = 1 << WRITE_INDEX_W;
  localparam int SLOT_DEPTH = 4;

  // key tag: {bank, last, self[QN], mask[QN]}
  localparam int TAG_W = 2 * QN + 2;
  // store write: {address, score}
  localparam int WRITE_W = 40;
  // PV slot: {bank, first, last, key, probabilities}
  localparam int SLOT_W = QN * 8 + NODE_W + 3;
  // PV tag: {high place of each unit, bank, key, first, key end, group end}
  localparam int PV_TAG_W = NODE_W + 6;

  localparam logic [2:0] BANK_FREE = 3'd0;
  localparam logic [2:0] BANK_LOAD = 3'd1;
  localparam logic [2:0] BANK_LOADED = 3'd2;
  localparam logic [2:0] BANK_QK = 3'd3;
  localparam logic [2:0] BANK_SCORE = 3'd4;
  localparam logic [2:0] BANK_PV = 3'd5;

  // FP32 order of on-grid values, which are finite and never -0
  function automatic logic [31:0] fp32_order(input logic [31:0] value);
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  // E4M3 probability in units of 2^-9
  function automatic logic [9:0] prob_weight(input logic [6:0] code);
    if (code[6:3] == 4'd0) begin
      return {7'd0, code[2:0]};
    end
    return 10'({1'b1, code[2:0]}) << (code[6:3] - 4'd1);
  endfunction

  // head state
  logic                 head_open;
  logic                 head_ended;
  logic                 head_tree_ok;
  logic [DEPTH_W-1:0]   head_nodes;
  logic [4:0]           head_groups;
  logic                 head_done;
  logic [4:0]           start_groups;

  assign start_groups = hd_nodes[6:2] + 5'(hd_nodes[1:0] != 2'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_open <= 1'b0;
      head_ended <= 1'b0;
    end else if (hd_start) begin
      head_open <= 1'b1;
      head_ended <= hd_end;
    end else begin
      if (hd_end) begin
        head_ended <= 1'b1;
      end
      if (head_done) begin
        head_open <= 1'b0;
      end
    end
  end

  // head parameters, loaded at the start and cleared in reset
  logic                 head_clk;

  tva_icg u_head_icg (
    .clk (clk_core),
    .en  (hd_start || !rst_n),
    .se  (scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_tree_ok <= 1'b0;
      head_nodes <= '0;
      head_groups <= '0;
    end else begin
      head_tree_ok <= hd_tree_ok;
      head_nodes <= hd_nodes;
      head_groups <= start_groups;
    end
  end

  assign rb_free = !head_open;

  // per-bank group state
  logic [2:0]           bank_state [2];
  logic [3:0]           bank_group [2];
  logic [2:0]           bank_count [2];
  logic [QN-1:0]        bank_error [2];
  logic [NODES-1:0]     bitmap [2][QN];
  logic [31:0]          max_score [2][QN];
  logic [31:0]          self_score [2][QN];
  logic [15:0]          psum [2][QN];
  logic [1:0]           scored;
  logic [1:0]           slots_issued;
  logic [1:0]           lse_pending;
  logic [WRITE_INDEX_W+1:0] pending [2];

  // ---------------------------------------------------------------------------
  // bitmap loader: fills a free bank with the next ready group

  logic [4:0]           load_group;
  logic                 load_bank;
  logic                 loading;
  logic [DEPTH_W-1:0]   load_first_node;
  logic [DEPTH_W-1:0]   load_group_end;
  logic [DEPTH_W-1:0]   load_end_node;
  logic [DEPTH_W-1:0]   load_left;
  logic [2:0]           load_count;
  logic [QN-1:0]        load_live;
  logic                 load_take;
  logic                 load_done;

  assign load_bank = load_group[0];
  assign load_first_node = {1'b0, load_group[3:0], 2'b00};
  assign load_group_end = load_first_node + DEPTH_W'(QN);
  assign load_end_node = (load_group_end > head_nodes) ? head_nodes : load_group_end;
  assign load_left = head_nodes - load_first_node;
  assign load_count = (load_left > DEPTH_W'(QN)) ? 3'(QN) : load_left[2:0];

  always_comb begin
    for (int i = 0; i < QN; i++) begin
      load_live[i] = head_tree_ok && (load_first_node + DEPTH_W'(i) < head_nodes)
                     && (load_first_node + DEPTH_W'(i) < hd_complete);
    end
  end

  // group ready
  assign load_take = head_open && !loading && (load_group < head_groups)
                     && (bank_state[load_bank] == BANK_FREE)
                     && (head_ended || (hd_complete >= load_end_node));

  // bitmap requests, one place a cycle, data in the next cycle
  logic                 request_q;
  logic [1:0]           request_place;
  logic                 request_more;
  logic                 capture_q;
  logic [1:0]           capture_place;
  logic                 capture_live;
  logic [NODES-1:0]     captured;

  assign request_more = request_q && (request_place != 2'(QN - 1));
  assign load_done = capture_q && (capture_place == 2'(QN - 1));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_group <= '0;
      request_q <= 1'b0;
      bm_rd <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      if (hd_start) begin
        load_group <= '0;
      end else if (load_done) begin
        load_group <= load_group + 1'b1;
      end

      if (load_take) begin
        loading <= 1'b1;
      end else if (load_done) begin
        loading <= 1'b0;
      end

      request_q <= load_take || request_more;
      bm_rd <= load_take ? load_live[0] : (request_more && !bank_error[load_bank][request_place + 1'b1]);
      capture_q <= request_q;
    end
  end

  logic                 request_clk;

  tva_icg u_request_icg (
    .clk (clk_core),
    .en  (load_take || request_more),
    .se  (scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (load_take) begin
      request_place <= '0;
      bm_addr <= load_first_node[NODE_W-1:0];
    end else begin
      request_place <= request_place + 1'b1;
      bm_addr <= bm_addr + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    capture_place <= request_place;
    capture_live <= bm_rd;
  end

  assign captured = capture_live ? bm_data : '0;

  // bank metadata and bitmaps
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic          load;
    logic          load_clk;
    logic [3:0]    group;
    logic [2:0]    count;
    logic [QN-1:0] error;

    assign load = load_take && (load_bank == 1'(b));

    tva_icg u_load_icg (
      .clk (clk_core),
      .en  (load),
      .se  (scan_en),
      .gclk(load_clk)
    );

    always_ff @(posedge load_clk) begin
      group <= load_group[3:0];
      count <= load_count;
      error <= ~load_live;
    end

    assign bank_group[b] = group;
    assign bank_count[b] = count;
    assign bank_error[b] = error;

    for (genvar p = 0; p < QN; p++) begin : g_place
      logic             write;
      logic             map_clk;
      logic [NODES-1:0] map;

      assign write = capture_q && (load_bank == 1'(b)) && (capture_place == 2'(p));

      tva_icg u_icg (
        .clk (clk_core),
        .en  (write),
        .se  (scan_en),
        .gclk(map_clk)
      );

      always_ff @(posedge map_clk) begin
        map <= captured;
      end

      assign bitmap[b][p] = map;
    end
  end

  // ---------------------------------------------------------------------------
  // QK engine

  logic                 qk_active;
  logic [4:0]           qk_group;
  logic                 qk_bank;
  logic                 qk_start;
  logic                 qk_done;
  logic                 qk_done_empty;
  logic                 qk_issue;
  logic [NODES-1:0]     qk_union;

  assign qk_bank = qk_group[0];
  assign qk_start = head_open && !qk_active && (qk_group < head_groups) && (bank_state[qk_bank] == BANK_LOADED);
  assign qk_union = bitmap[qk_bank][0] | bitmap[qk_bank][1] | bitmap[qk_bank][2] | bitmap[qk_bank][3];

  // key candidate
  logic [NODES-1:0]     qk_rest;
  logic [NODES-1:0]     qk_lowest;
  logic [NODE_W-1:0]    qk_index;
  logic                 qk_single;
  logic                 qk_load;
  logic                 qk_cand_valid;
  logic [NODE_W-1:0]    qk_cand_key;
  logic [QN-1:0]        qk_cand_mask;
  logic [QN-1:0]        qk_cand_self;
  logic                 qk_cand_last;
  logic [1:0]           qk_cand_writes [2];
  logic [QN-1:0]        qk_mask_now;
  logic [QN-1:0]        qk_self_now;

  tva_core_ffs u_qk_ffs (
    .bits    (qk_rest),
    .lowest  (qk_lowest),
    .index   (qk_index),
    .single  (qk_single)
  );

  always_comb begin
    for (int i = 0; i < QN; i++) begin
      qk_mask_now[i] = |(bitmap[qk_bank][i] & qk_lowest);
      qk_self_now[i] = qk_index == {qk_group[3:0], 2'(i)};
    end
  end

  assign qk_load = qk_active && (qk_rest != '0) && (!qk_cand_valid || qk_issue);
  // A group without keys also waits for the weights of the bank's previous group, which keeps
  // at most one group of each bank in the order queue.
  assign qk_done_empty = qk_active && !qk_cand_valid && (qk_rest == '0) && !lse_pending[qk_bank];
  assign qk_done = (qk_issue && qk_cand_last) || qk_done_empty;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      qk_active <= 1'b0;
      qk_group <= '0;
      qk_cand_valid <= 1'b0;
    end else begin
      if (hd_start) begin
        qk_group <= '0;
      end else if (qk_done) begin
        qk_group <= qk_group + 1'b1;
      end

      if (qk_start) begin
        qk_active <= 1'b1;
      end else if (qk_done) begin
        qk_active <= 1'b0;
      end

      if (qk_load) begin
        qk_cand_valid <= 1'b1;
      end else if (qk_issue) begin
        qk_cand_valid <= 1'b0;
      end
    end
  end

  logic                 qk_rest_clk;
  logic                 qk_cand_clk;

  tva_icg u_qk_rest_icg (
    .clk (clk_core),
    .en  (qk_start || qk_load),
    .se  (scan_en),
    .gclk(qk_rest_clk)
  );

  tva_icg u_qk_cand_icg (
    .clk (clk_core),
    .en  (qk_load),
    .se  (scan_en),
    .gclk(qk_cand_clk)
  );

  always_ff @(posedge qk_rest_clk) begin
    if (qk_start) begin
      qk_rest <= qk_union;
    end else begin
      qk_rest <= qk_rest & ~qk_lowest;
    end
  end

  always_ff @(posedge qk_cand_clk) begin
    qk_cand_key <= qk_index;
    qk_cand_mask <= qk_mask_now;
    qk_cand_self <= qk_self_now;
    qk_cand_last <= qk_single;
    for (int m = 0; m < 2; m++) begin
      qk_cand_writes[m] <= {1'b0, qk_mask_now[m] && !qk_self_now[m]}
                         + {1'b0, qk_mask_now[m+2] && !qk_self_now[m+2]};
    end
  end

  // QK issue credit: key tags in flight, room in both write queues, and the weights of the
  // bank's previous group already taken from its maxima
  logic [WRITE_INDEX_W:0] write_used [2];
  logic [1:0]           write_room;
  logic [3:0]           key_used;
  logic                 qk_slot_ready;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_room[m] = {1'b0, write_used[m]} + (WRITE_INDEX_W+2)'(qk_cand_writes[m])
                      <= (WRITE_INDEX_W+2)'(WRITE_DEPTH);
    end
  end

  assign qk_slot_ready = qk_cand_valid && !kv_write_next[0] && !lse_pending[qk_bank]
                         && (key_used != 4'(KEY_DEPTH)) && (&write_room);

  assign qk_groups_done = head_tree_ok ? qk_group : head_groups;

  // ---------------------------------------------------------------------------
  // score path

  logic                 key_valid;
  logic [TAG_W-1:0]     key_head;
  logic                 sums_in;

  assign sums_in = &sum_valid;

  tva_core_fifo #(
    .WIDTH    (TAG_W),
    .DEPTH    (KEY_DEPTH),
    .INDEX_W  (3)
  ) u_keys (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (qk_issue),
    .push_data  ({qk_bank, qk_cand_last, qk_cand_self, qk_cand_mask}),
    .pop        (sums_in),
    .valid      (key_valid),
    .head       (key_head)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      key_used <= '0;
    end else begin
      key_used <= key_used + 4'(qk_issue) - 4'(sums_in);
    end
  end

  // center input register
  logic                         input_valid_q;
  logic [HUBS*QN*HUB_SUM_W-1:0] input_data_q;
  logic [TAG_W-1:0]             input_tag_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= sums_in;
    end
  end

  logic                         input_tag_clk;

  tva_icg u_input_tag_icg (
    .clk (clk_core),
    .en  (sums_in),
    .se  (scan_en),
    .gclk(input_tag_clk)
  );

  always_ff @(posedge clk_core) begin
    input_data_q <= sum_data;
  end

  always_ff @(posedge input_tag_clk) begin
    input_tag_q <= key_head;
  end

  // center sum register
  // The sign is registered four times beside the sum, one copy for each span of the magnitude.
  localparam int SIGN_COPIES = 4;

  logic [CENTER_SUM_W-1:0]  sum_total [QN];
  logic                     sum_valid_q;
  logic [QN-1:0]            sum_node_q;
  logic [SIGN_COPIES-1:0]   sum_sign_q [QN];
  logic [CENTER_SUM_W-1:0]  sum_total_q [QN];
  logic [QN+1:0]            sum_tag_q;

  for (genvar i = 0; i < QN; i++) begin : g_sum
    logic [HUBS*HUB_SUM_W-1:0] parts;

    for (genvar m = 0; m < HUBS; m++) begin : g_hub
      assign parts[m*HUB_SUM_W +: HUB_SUM_W] = input_data_q[(m*QN+i)*HUB_SUM_W +: HUB_SUM_W];
    end

    tva_core_sum u_sum (
      .parts  (parts),
      .total  (sum_total[i])
    );
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      sum_node_q <= '0;
    end else begin
      sum_valid_q <= input_valid_q;
      sum_node_q <= input_valid_q ? input_tag_q[QN-1:0] : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    sum_tag_q <= input_tag_q[TAG_W-1:QN];
    for (int i = 0; i < QN; i++) begin
      sum_sign_q[i] <= {SIGN_COPIES{sum_total[i][CENTER_SUM_W-1]}};
      sum_total_q[i] <= sum_total[i];
    end
  end

  // score register
  logic [QN*32-1:0]     score_round;
  logic                 score_valid_q;
  logic [QN*32-1:0]     score_q;
  logic [QN-1:0]        score_node_q;
  logic [QN+1:0]        score_tag_q;

  for (genvar i = 0; i < QN; i++) begin : g_round
    tva_core_round #(
      .SIGN_COPIES  (SIGN_COPIES)
    ) u_round (
      .sign   (sum_sign_q[i]),
      .total  (sum_total_q[i]),
      .score  (score_round[32*i +: 32])
    );
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      score_valid_q <= 1'b0;
      score_node_q <= '0;
    end else begin
      score_valid_q <= sum_valid_q;
      score_node_q <= sum_node_q;
    end
  end

  always_ff @(posedge clk_core) begin
    score_q <= score_round;
    score_tag_q <= sum_tag_q;
  end

  // maxima, own scores and store writes
  logic                 score_bank;
  logic                 score_last;
  logic [QN-1:0]        score_self;
  logic [QN-1:0]        score_take;
  logic [QN-1:0]        score_store;
  logic [5:0]           score_rank [QN];
  logic [2:0]           score_pushes;

  assign score_self = score_tag_q[QN-1:0];
  assign score_last = score_tag_q[QN];
  assign score_bank = score_tag_q[QN+1];
  assign score_take = score_valid_q ? score_node_q : '0;
  assign score_store = score_take & ~score_self;
  assign score_pushes = 3'(score_store[0]) + 3'(score_store[1]) + 3'(score_store[2]) + 3'(score_store[3]);

  logic                 score_rank_clk;

  tva_icg u_score_rank_icg (
    .clk (clk_core),
    .en  (score_valid_q || !rst_n),
    .se  (scan_en),
    .gclk(score_rank_clk)
  );

  always_ff @(posedge score_rank_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < QN; i++) begin
        score_rank[i] <= '0;
      end
    end else begin
      for (int i = 0; i < QN; i++) begin
        if (score_last) begin
          score_rank[i] <= '0;
        end else if (score_take[i]) begin
          score_rank[i] <= score_rank[i] + 1'b1;
        end
      end
    end
  end

  logic [QN-1:0]        score_raise;

  always_comb begin
    for (int i = 0; i < QN; i++) begin
      score_raise[i] = score_take[i] && ((score_rank[i] == '0)
                       || (fp32_order(score_q[32*i +: 32]) > fp32_order(max_score[score_bank][i])));
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_score_bank
    for (genvar i = 0; i < QN; i++) begin : g_node
      logic        max_clk;
      logic        self_clk;
      logic [31:0] max_value;
      logic [31:0] self_value;

      tva_icg u_max_icg (
        .clk (clk_core),
        .en  (score_raise[i] && (score_bank == 1'(b))),
        .se  (scan_en),
        .gclk(max_clk)
      );

      tva_icg u_self_icg (
        .clk (clk_core),
        .en  (score_take[i] && score_self[i] && (score_bank == 1'(b))),
        .se  (scan_en),
        .gclk(self_clk)
      );

      always_ff @(posedge max_clk) begin
        max_value <= score_q[32*i +: 32];
      end

      always_ff @(posedge self_clk) begin
        self_value <= score_q[32*i +: 32];
      end

      assign max_score[b][i] = max_value;
      assign self_score[b][i] = self_value;
    end
  end

  // write queues, macro m holding places m and m + 2
  logic                 queue_valid [2];
  logic [WRITE_W-1:0]   queue_head [2];
  logic                 write_pop [2];

  for (genvar m = 0; m < 2; m++) begin : g_queue
    tva_core_write_queue #(
      .WIDTH    (WRITE_W),
      .INDEX_W  (WRITE_INDEX_W)
    ) u_queue (
      .clk_core   (clk_core),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push_low   (score_store[m]),
      .data_low   ({score_bank, 1'b0, score_rank[m], score_q[32*m +: 32]}),
      .push_high  (score_store[m+2]),
      .data_high  ({score_bank, 1'b1, score_rank[m+2], score_q[32*(m+2) +: 32]}),
      .pop        (write_pop[m]),
      .valid      (queue_valid[m]),
      .head       (queue_head[m])
    );
  end

  // ---------------------------------------------------------------------------
  // PV engine

  logic                 pv_active;
  logic                 pv_bank;
  logic [4:0]           pv_group;
  logic                 pv_start;
  logic                 pv_start_bank;
  logic                 pv_done;
  logic                 pv_done_empty;
  logic                 pv_first_pending;
  logic [NODES-1:0]     pv_union;
  logic [NODES-1:0]     pv_rest;
  logic [NODES-1:0]     pv_lowest;
  logic [NODE_W-1:0]    pv_index;
  logic                 pv_single;
  logic                 pv_load;
  logic                 pv_cand_valid;
  logic [NODE_W-1:0]    pv_cand_key;
  logic [QN-1:0]        pv_cand_mask;
  logic [QN-1:0]        pv_cand_self;
  logic                 pv_cand_last;
  logic                 pv_cand_first;
  logic                 pv_phase;
  logic [5:0]           pv_rank [QN];
  logic [2:0]           pv_used;
  logic                 pv_issue;

  assign pv_start_bank = pv_group[0];
  assign pv_start = head_open && !pv_active && (pv_group < head_groups)
                    && (bank_state[pv_start_bank] == BANK_SCORE) && scored[pv_start_bank]
                    && (pending[pv_start_bank] == '0);
  assign pv_union = bitmap[pv_start_bank][0] | bitmap[pv_start_bank][1]
                  | bitmap[pv_start_bank][2] | bitmap[pv_start_bank][3];

  tva_core_ffs u_pv_ffs (
    .bits    (pv_rest),
    .lowest  (pv_lowest),
    .index   (pv_index),
    .single  (pv_single)
  );

  // unit m serves places m and m + 2, one a cycle
  logic [1:0]           unit_low;
  logic [1:0]           unit_high;
  logic [1:0]           unit_need;
  logic [1:0]           unit_upper;
  logic [1:0]           unit_self;
  logic [1:0]           unit_store;
  logic                 pv_second;
  logic                 pv_go;
  logic                 pv_key_done;
  logic [1:0]           unit_valid;
  logic [1:0]           unit_read;
  logic [7:0]           unit_address [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      unit_low[m] = pv_cand_mask[m];
      unit_high[m] = pv_cand_mask[m+2];
      unit_need[m] = pv_phase ? (unit_low[m] && unit_high[m]) : (unit_low[m] || unit_high[m]);
      unit_upper[m] = pv_phase || !unit_low[m];
      unit_self[m] = pv_cand_self[{unit_upper[m], 1'(m)}];
      unit_store[m] = unit_need[m] && !unit_self[m];
      unit_address[m] = {pv_bank, unit_upper[m], pv_rank[{unit_upper[m], 1'(m)}]};
    end
  end

  assign pv_second = |(unit_low & unit_high);
  assign pv_go = pv_cand_valid && (pv_phase || (pv_used != 3'(SLOT_DEPTH)));
  assign pv_key_done = pv_go && (pv_phase || !pv_second);
  assign unit_valid = pv_go ? unit_need : 2'b00;
  assign unit_read = pv_go ? unit_store : 2'b00;

  assign pv_load = pv_active && (pv_rest != '0) && (!pv_cand_valid || pv_key_done);
  assign pv_done_empty = pv_active && !pv_cand_valid && (pv_rest == '0);
  assign pv_done = (pv_key_done && pv_cand_last) || pv_done_empty;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pv_active <= 1'b0;
      pv_bank <= 1'b0;
      pv_group <= '0;
      pv_cand_valid <= 1'b0;
      pv_phase <= 1'b0;
      pv_first_pending <= 1'b0;
    end else begin
      if (pv_start) begin
        pv_active <= 1'b1;
        pv_bank <= pv_start_bank;
        pv_first_pending <= 1'b1;
      end else if (pv_done) begin
        pv_active <= 1'b0;
      end else if (pv_load) begin
        pv_first_pending <= 1'b0;
      end

      if (hd_start) begin
        pv_group <= '0;
      end else if (pv_done) begin
        pv_group <= pv_group + 1'b1;
      end

      if (pv_load) begin
        pv_cand_valid <= 1'b1;
      end else if (pv_key_done) begin
        pv_cand_valid <= 1'b0;
      end

      if (pv_go) begin
        pv_phase <= !pv_phase && pv_second;
      end
    end
  end

  logic                 pv_rest_clk;
  logic                 pv_cand_clk;
  logic                 pv_rank_clk;

  tva_icg u_pv_rest_icg (
    .clk (clk_core),
    .en  (pv_start || pv_load),
    .se  (scan_en),
    .gclk(pv_rest_clk)
  );

  tva_icg u_pv_cand_icg (
    .clk (clk_core),
    .en  (pv_load),
    .se  (scan_en),
    .gclk(pv_cand_clk)
  );

  tva_icg u_pv_rank_icg (
    .clk (clk_core),
    .en  (pv_start || pv_key_done || !rst_n),
    .se  (scan_en),
    .gclk(pv_rank_clk)
  );

  always_ff @(posedge pv_rest_clk) begin
    if (pv_start) begin
      pv_rest <= pv_union;
    end else begin
      pv_rest <= pv_rest & ~pv_lowest;
    end
  end

  always_ff @(posedge pv_cand_clk) begin
    pv_cand_key <= pv_index;
    pv_cand_last <= pv_single;
    pv_cand_first <= pv_first_pending;
    for (int i = 0; i < QN; i++) begin
      pv_cand_mask[i] <= |(bitmap[pv_bank][i] & pv_lowest);
      pv_cand_self[i] <= pv_index == {pv_group[3:0], 2'(i)};
    end
  end

  always_ff @(posedge pv_rank_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < QN; i++) begin
        pv_rank[i] <= '0;
      end
    end else begin
      for (int i = 0; i < QN; i++) begin
        if (pv_start) begin
          pv_rank[i] <= '0;
        end else if (pv_key_done && pv_cand_mask[i]) begin
          pv_rank[i] <= pv_rank[i] + 1'b1;
        end
      end
    end
  end

  // store access
  // Reads go first and queued writes take the free cycles. The queues hold the writes of the
  // next group while this group reads, so its QK slots are not held back.
  logic                 store_ce [2];
  logic                 store_we [2];
  logic [7:0]           store_address [2];
  logic [31:0]          store_wdata [2];
  logic [31:0]          store_rdata [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_pop[m] = queue_valid[m] && !unit_read[m];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int m = 0; m < 2; m++) begin
        store_ce[m] <= 1'b0;
        store_we[m] <= 1'b0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        store_ce[m] <= unit_read[m] || write_pop[m];
        store_we[m] <= write_pop[m];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int m = 0; m < 2; m++) begin
      store_address[m] <= unit_read[m] ? unit_address[m] : queue_head[m][WRITE_W-1:32];
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_store_data
    logic        data_clk;
    logic [31:0] data;

    tva_icg u_icg (
      .clk (clk_core),
      .en  (write_pop[m]),
      .se  (scan_en),
      .gclk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= queue_head[m][31:0];
    end

    assign store_wdata[m] = data;
  end

  tva_sram_256x32 u_store_0 (
    .clk    (clk_core),
    .ce     (store_ce[0]),
    .we     (store_we[0]),
    .addr   (store_address[0]),
    .wdata  (store_wdata[0]),
    .rdata  (store_rdata[0])
  );

  tva_sram_256x32 u_store_1 (
    .clk    (clk_core),
    .ce     (store_ce[1]),
    .we     (store_we[1]),
    .addr   (store_address[1]),
    .wdata  (store_wdata[1]),
    .rdata  (store_rdata[1])
  );

  // write credits and writes still pending for each bank
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        write_used[b] <= '0;
        pending[b] <= '0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        write_used[m] <= write_used[m] + (qk_issue ? (WRITE_INDEX_W+1)'(qk_cand_writes[m]) : '0)
                                       - (WRITE_INDEX_W+1)'(write_pop[m]);
      end
      for (int b = 0; b < 2; b++) begin
        pending[b] <= pending[b] + ((score_bank == 1'(b)) ? (WRITE_INDEX_W+2)'(score_pushes) : '0)
                                 - (WRITE_INDEX_W+2)'(write_pop[0] && (queue_head[0][WRITE_W-1] == 1'(b)))
                                 - (WRITE_INDEX_W+2)'(write_pop[1] && (queue_head[1][WRITE_W-1] == 1'(b)));
      end
    end
  end

  // probability pipeline
  logic [1:0]           stage1_valid;
  logic [1:0]           stage1_self;
  logic [PV_TAG_W-1:0]  stage1_tag;
  logic [1:0]           stage2_valid;
  logic [1:0]           stage2_upper;
  logic [1:0]           stage2_self;
  logic [PV_TAG_W-1:0]  stage2_tag;
  logic                 stage2_bank;
  logic [1:0]           prob_in_valid;
  logic [31:0]          prob_in_score [2];
  logic [31:0]          prob_in_max [2];
  logic [PV_TAG_W-1:0]  prob_tag [PROB_LAT+1];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
      prob_in_valid <= '0;
    end else begin
      stage1_valid <= unit_valid;
      stage2_valid <= stage1_valid;
      prob_in_valid <= stage2_valid;
    end
  end

  assign stage2_upper = stage2_tag[PV_TAG_W-1 -: 2];
  assign stage2_bank = stage2_tag[NODE_W+3];

  always_ff @(posedge clk_core) begin
    stage1_self <= unit_self;
    stage1_tag <= {unit_upper, pv_bank, pv_cand_key, pv_cand_first, pv_key_done, pv_key_done && pv_cand_last};
    stage2_self <= stage1_self;
    stage2_tag <= stage1_tag;
    for (int m = 0; m < 2; m++) begin
      prob_in_score[m] <= stage2_self[m] ? self_score[stage2_bank][{stage2_upper[m], 1'(m)}] : store_rdata[m];
      prob_in_max[m] <= max_score[stage2_bank][{stage2_upper[m], 1'(m)}];
    end
    prob_tag[0] <= stage2_tag;
    for (int s = 1; s <= PROB_LAT; s++) begin
      prob_tag[s] <= prob_tag[s-1];
    end
  end

  logic [1:0]           prob_out_valid;
  logic [7:0]           prob_out [2];

  tva_prob u_prob_0 (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .in_valid   (prob_in_valid[0]),
    .score      (prob_in_score[0]),
    .max        (prob_in_max[0]),
    .out_valid  (prob_out_valid[0]),
    .prob       (prob_out[0])
  );

  tva_prob u_prob_1 (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .in_valid   (prob_in_valid[1]),
    .score      (prob_in_score[1]),
    .max        (prob_in_max[1]),
    .out_valid  (prob_out_valid[1]),
    .prob       (prob_out[1])
  );

  // slot assembly and probability sums
  logic [PV_TAG_W-1:0]  out_tag;
  logic [1:0]           out_upper;
  logic                 out_bank;
  logic [NODE_W-1:0]    out_key;
  logic                 out_first;
  logic                 out_key_end;
  logic                 out_group_end;
  logic [QN*8-1:0]      assembly;
  logic [QN*8-1:0]      assembly_next;
  logic [QN-1:0]        assembly_write;

  assign out_tag = prob_tag[PROB_LAT];
  assign out_upper = out_tag[PV_TAG_W-1 -: 2];
  assign out_bank = out_tag[NODE_W+3];
  assign out_key = out_tag[NODE_W+2:3];
  assign out_first = out_tag[2];
  assign out_key_end = out_tag[1];
  assign out_group_end = out_tag[0];

  // place i from unit i % 2
  // Each byte is written at a constant offset. A write at a variable offset becomes a
  // shift by a negative amount in the synthesized netlist, which simulates as all X.
  always_comb begin
    assembly_next = assembly;
    for (int i = 0; i < QN; i++) begin
      assembly_write[i] = prob_out_valid[i % 2] && (out_upper[i % 2] == 1'(i / 2));
      if (assembly_write[i]) begin
        assembly_next[8*i +: 8] = prob_out[i % 2];
      end
    end
  end

  for (genvar i = 0; i < QN; i++) begin : g_assembly
    logic       byte_clk;
    logic [7:0] value;

    tva_icg u_icg (
      .clk (clk_core),
      .en  (assembly_write[i] || out_key_end || !rst_n),
      .se  (scan_en),
      .gclk(byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (!rst_n || out_key_end) begin
        value <= '0;
      end else begin
        value <= prob_out[i % 2];
      end
    end

    assign assembly[8*i +: 8] = value;
  end

  // one adder a unit, on the sum of its place
  logic [15:0]          psum_next [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      psum_next[m] = psum[out_bank][{out_upper[m], 1'(m)}] + {6'd0, prob_weight(prob_out[m][6:0])};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_psum_bank
    for (genvar i = 0; i < QN; i++) begin : g_node
      logic        add;
      logic        sum_clk;
      logic [15:0] sum;

      assign add = assembly_write[i] && (out_bank == 1'(b));

      tva_icg u_icg (
        .clk (clk_core),
        .en  (add || (pv_start && (pv_start_bank == 1'(b)))),
        .se  (scan_en),
        .gclk(sum_clk)
      );

      always_ff @(posedge sum_clk) begin
        sum <= add ? psum_next[i % 2] : '0;
      end

      assign psum[b][i] = sum;
    end
  end

  // PV slot queue
  logic                 slot_valid;
  logic [SLOT_W-1:0]    slot_head;
  logic                 slot_first;
  logic                 slot_last;
  logic                 slot_bank;
  logic                 pv_slot_ready;
  logic [1:0]           bank_clear;

  tva_core_fifo #(
    .WIDTH    (SLOT_W),
    .DEPTH    (SLOT_DEPTH),
    .INDEX_W  (2)
  ) u_slots (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (out_key_end),
    .push_data  ({out_bank, out_first, out_group_end, out_key, assembly_next}),
    .pop        (pv_issue),
    .valid      (slot_valid),
    .head       (slot_head)
  );

  assign slot_bank = slot_head[SLOT_W-1];
  assign slot_first = slot_head[SLOT_W-2];
  assign slot_last = slot_head[SLOT_W-3];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pv_used <= '0;
    end else begin
      pv_used <= pv_used + 3'(pv_go && !pv_phase) - 3'(pv_issue);
    end
  end

  // ---------------------------------------------------------------------------
  // slot issue: PV slots first, QK slots in the other cycles

  assign pv_slot_ready = slot_valid && !kv_write_next[1] && (!slot_first || bank_clear[slot_bank]);
  assign pv_issue = pv_slot_ready;
  assign qk_issue = qk_slot_ready && !pv_slot_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sc_valid <= 1'b0;
      sc_pv <= 1'b0;
      sc_bank <= 1'b0;
      sc_first <= 1'b0;
    end else begin
      sc_valid <= pv_issue || qk_issue;
      if (pv_issue || qk_issue) begin
        sc_pv <= pv_issue;
        sc_bank <= pv_issue ? slot_bank : qk_bank;
        sc_first <= pv_issue && slot_first;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pv_issue || qk_issue) begin
      sc_key <= pv_issue ? slot_head[QN*8 +: NODE_W] : qk_cand_key;
    end
  end

  logic                 slot_prob_clk;

  tva_icg u_slot_prob_icg (
    .clk (clk_core),
    .en  (pv_issue),
    .se  (scan_en),
    .gclk(slot_prob_clk)
  );

  always_ff @(posedge slot_prob_clk) begin
    sc_prob <= slot_head[QN*8-1:0];
  end

  // ---------------------------------------------------------------------------
  // weights and merges

  // groups whose PV reads are done, in order
  // A group is fed only once its last PV slot has left for the hubs, so its merges never pass
  // its own accumulation and bank_clear counts only the earlier groups of the bank.
  // Each entry keeps a copy of the group's metadata, because the loader may already refill the bank.
  localparam int ORDER_W = QN + 8;

  logic                 order_valid;
  logic [ORDER_W-1:0]   order_head;
  logic                 lse_bank;
  logic [3:0]           lse_group;
  logic [2:0]           lse_count;
  logic [QN-1:0]        lse_error;
  logic [1:0]           lse_place;
  logic                 lse_last;
  logic                 lse_done;
  logic                 feed_valid;
  logic                 feed_ready;
  logic                 feed_take;

  tva_core_fifo #(
    .WIDTH    (ORDER_W),
    .DEPTH    (2),
    .INDEX_W  (1)
  ) u_order (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (pv_done),
    .push_data  ({pv_bank, bank_group[pv_bank], bank_count[pv_bank], bank_error[pv_bank]}),
    .pop        (lse_done),
    .valid      (order_valid),
    .head       (order_head)
  );

  assign lse_bank = order_head[ORDER_W-1];
  assign lse_group = order_head[QN+6:QN+3];
  assign lse_count = order_head[QN+2:QN];
  assign lse_error = order_head[QN-1:0];

  assign feed_valid = order_valid && slots_issued[lse_bank];
  assign feed_take = feed_valid && feed_ready;
  assign lse_last = ({1'b0, lse_place} + 3'd1) == lse_count;
  assign lse_done = feed_take && lse_last;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lse_place <= '0;
    end else if (feed_take) begin
      lse_place <= lse_last ? 2'd0 : lse_place + 1'b1;
    end
  end

  tva_core_merge u_merge (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pf_valid    (pf_valid),
    .pf_lse      (pf_lse),
    .pf_empty    (pf_empty),
    .pf_missing  (pf_missing),
    .feed_valid  (feed_valid),
    .feed_ready  (feed_ready),
    .feed_zero   (lse_error[lse_place]),
    .feed_node   ({lse_group, lse_place}),
    .feed_max    (max_score[lse_bank][lse_place]),
    .feed_psum   (psum[lse_bank][lse_place]),
    .mg_allow    (mg_allow),
    .mc_valid    (mc_valid),
    .mc_bank     (mc_bank),
    .mc_node     (mc_node),
    .mc_wacc     (mc_wacc),
    .mc_wpfx     (mc_wpfx),
    .mg_valid    (mg_valid),
    .mg_node     (mg_node),
    .mg_lse      (mg_lse),
    .mg_err      (mg_err),
    .bank_clear  (bank_clear)
  );

  // ---------------------------------------------------------------------------
  // bank state

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_state[b] <= BANK_FREE;
      end
      scored <= '0;
      slots_issued <= '0;
      lse_pending <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (load_take && (load_bank == 1'(b))) begin
          bank_state[b] <= BANK_LOAD;
        end else if (load_done && (load_bank == 1'(b))) begin
          bank_state[b] <= BANK_LOADED;
        end else if (qk_start && (qk_bank == 1'(b))) begin
          bank_state[b] <= BANK_QK;
        end else if (qk_done && (qk_bank == 1'(b))) begin
          bank_state[b] <= BANK_SCORE;
        end else if (pv_start && (pv_start_bank == 1'(b))) begin
          bank_state[b] <= BANK_PV;
        end else if (pv_done && (pv_bank == 1'(b))) begin
          bank_state[b] <= BANK_FREE;
        end

        if (load_take && (load_bank == 1'(b))) begin
          scored[b] <= 1'b0;
        end else if ((qk_done_empty && (qk_bank == 1'(b)))
                     || (score_valid_q && score_last && (score_bank == 1'(b)))) begin
          scored[b] <= 1'b1;
        end

        if (pv_start && (pv_start_bank == 1'(b))) begin
          slots_issued[b] <= 1'b0;
        end else if ((pv_done_empty && (pv_bank == 1'(b)))
                     || (pv_issue && slot_last && (slot_bank == 1'(b)))) begin
          slots_issued[b] <= 1'b1;
        end

        if (pv_done && (pv_bank == 1'(b))) begin
          lse_pending[b] <= 1'b1;
        end else if (lse_done && (lse_bank == 1'(b))) begin
          lse_pending[b] <= 1'b0;
        end
      end
    end
  end

  // the head ends once its last slot has left
  assign head_done = head_open && head_ended && (qk_group == head_groups) && (pv_group == head_groups)
                     && (pv_used == '0);

  // ---------------------------------------------------------------------------
  // checks

  // The reset comes through flops without reset, whose power-up values can look
  // like a short reset, so the checks start after eight reset cycles in a row.
  logic [3:0] reset_cycles;
  logic       checks_armed;
  initial begin
    reset_cycles = '0;
    checks_armed = 1'b0;
  end
  always @(posedge clk_core) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_n && checks_armed) begin
      assert (!(hd_start && head_open));
      assert ((sum_valid == '0) || (sum_valid == '1));
      assert (!sums_in || key_valid);
      assert (!(qk_issue && kv_write_next[0]));
      assert (!(pv_issue && kv_write_next[1]));
      // a PV slot belongs to the bank's group in its PV state, or to one whose feed has not begun
      assert (!pv_issue || (bank_state[slot_bank] == BANK_PV)
              || (lse_pending[slot_bank]
                  && !(order_valid && (lse_bank == slot_bank) && ((lse_place != '0) || feed_take))));
      assert (!(pv_start && lse_pending[pv_start_bank]));
    end
  end

endmodule
