// Smoke testbench of the center stream control against a behavioural core
`timescale 1ns/1ps

module tb_center_io;
  import tva_pkg::*;

  // run knobs
  int gaps = 0;
  int stall = 0;
  int qk_lag = 2;
  int merge_gap = 4;
  int slot_tail = 6;
  int check_rate = 0;
  int seed = 1;
  int reset_at = 0;
  real period_ns = 0.943;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  always #(period_ns / 2.0) clk_core = ~clk_core;

  // ports
  logic                         ing_tvalid = 1'b0;
  logic                         ing_tready;
  logic [1023:0]                ing_tdata = '0;
  logic [ING_USER_W-1:0]        ing_tuser = '0;
  logic                         ing_tlast = 1'b0;
  logic                         ing_load;
  logic                         ic_q;
  logic                         ic_k;
  logic                         ic_v;
  logic [NODE_W-1:0]            ic_node;
  logic                         ic_qbank;
  logic [QW-1:0]                ic_qnode;
  logic                         pfx_valid = 1'b0;
  logic                         pfx_ready;
  logic [511:0]                 pfx_data = '0;
  logic [PFX_USER_W-1:0]        pfx_user = '0;
  logic                         pfx_last = 1'b0;
  logic                         pfx_load;
  logic                         pc_push;
  logic                         pc_zero;
  logic [1:0]                   pc_beat;
  logic                         egr_tvalid;
  logic                         egr_tready = 1'b0;
  logic [511:0]                 egr_tdata;
  logic [EGR_USER_W-1:0]        egr_tuser;
  logic                         egr_tlast;
  logic                         ec_push;
  logic [1:0]                   ec_beat;
  logic [HUBS*128-1:0]          egr_lanes = '0;
  logic                         tree_start;
  logic                         tb_valid;
  logic                         tb_last;
  logic                         tb_bad;
  logic                         tb_ready;
  logic                         tree_loaded;
  logic                         tree_valid;
  logic [DEPTH_W-1:0]           tree_nodes;
  logic                         path_done;
  logic [31:0]                  cfg_config = 32'd1;
  logic                         cmd_close_tgl = 1'b0;
  logic                         cmd_clear_tgl = 1'b0;
  logic                         cfg_in_reset = 1'b0;
  logic [7:0]                   tree_status;
  logic [31:0]                  status;
  logic [31:0]                  count_heads;
  logic [31:0]                  count_nodes;
  logic [31:0]                  count_pfx_drop;
  logic [31:0]                  count_trees;
  logic                         hd_start;
  logic [HEAD_W-1:0]            hd_head;
  logic [DEPTH_W-1:0]           hd_nodes;
  logic                         hd_tree_ok;
  logic [DEPTH_W-1:0]           hd_complete;
  logic                         hd_end;
  logic                         rb_free;
  logic [4:0]                   qk_groups_done;
  logic [1:0]                   kv_write_next;
  logic [1:0]                   slot_read;
  logic                         pf_valid;
  logic [31:0]                  pf_lse;
  logic                         pf_empty;
  logic                         pf_missing;
  logic                         mg_allow;
  logic                         mg_valid;
  logic [NODE_W-1:0]            mg_node;
  logic [31:0]                  mg_lse;
  logic                         mg_err;
  logic [HEAD_W-1:0]            mg_head;

  tva_center_io dut (.*);

  center_core_standin u_core (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .qk_lag         (qk_lag),
    .merge_gap      (merge_gap),
    .slot_tail      (slot_tail),
    .hd_start       (hd_start),
    .hd_head        (hd_head),
    .hd_nodes       (hd_nodes),
    .hd_tree_ok     (hd_tree_ok),
    .hd_complete    (hd_complete),
    .hd_end         (hd_end),
    .rb_free        (rb_free),
    .qk_groups_done (qk_groups_done),
    .kv_write_next  (kv_write_next),
    .slot_read      (slot_read),
    .pf_valid       (pf_valid),
    .pf_lse         (pf_lse),
    .pf_empty       (pf_empty),
    .pf_missing     (pf_missing),
    .mg_allow       (mg_allow),
    .mg_valid       (mg_valid),
    .mg_node        (mg_node),
    .mg_lse         (mg_lse),
    .mg_err         (mg_err),
    .mg_head        (mg_head)
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  // ---------------------------------------------------------------------------
  // test plan

  typedef enum int {ITEM_BEAT, ITEM_IDLE, ITEM_PATH, ITEM_CLOSE, ITEM_CLEAR, ITEM_CONFIG, ITEM_STATUS} item_kind_t;

  typedef struct {
    item_kind_t             kind;
    logic [ING_USER_W-1:0]  user;
    logic                   last;
    int                     value;
  } item_t;

  typedef struct {
    logic [HEAD_W-1:0]      head;
    logic [NODE_W-1:0]      node;
    logic                   empty;
  } partial_t;

  typedef struct {
    logic [31:0]            lse;
    logic                   empty;
    logic                   missing;
    logic                   zero;
    int                     partial;
  } entry_t;

  item_t      items [$];
  partial_t   partials [$];

  // heads in start order
  logic [HEAD_W-1:0]  plan_head [$];
  int                 plan_nodes [$];
  int                 plan_complete [$];
  logic               plan_malformed [$];
  logic               plan_tree_ok [$];
  logic               plan_use_prefix [$];

  // trees in start order
  int                 tree_plan_nodes [$];
  int                 tree_plan_forward [$];
  logic               tree_plan_bad [$];

  int                 current_nodes;
  logic               current_tree_ok;
  logic               current_use_prefix = 1'b1;

  function automatic logic [ING_USER_W-1:0] user_of(input logic [1:0] kind, input logic first,
                                                   input logic [HEAD_W-1:0] head, input int node);
    return {NODE_W'(node), head, first, kind};
  endfunction

  function automatic void beat(input logic [ING_USER_W-1:0] user, input logic last);
    items.push_back('{ITEM_BEAT, user, last, 0});
  endfunction

  function automatic void marker(input item_kind_t kind, input int value);
    items.push_back('{kind, '0, 1'b0, value});
  endfunction

  // tree packet of nodes descriptors; damage selects the beat-sequence error
  localparam int TREE_OK = 0;
  localparam int TREE_NODE_FIELD = 1;
  localparam int TREE_LONG = 2;
  localparam int TREE_FOREIGN = 3;

  function automatic void add_tree(input int nodes, input int damage);
    int beats;
    beats = (nodes + 7) / 8;
    case (damage)
      TREE_OK: begin
        for (int i = 0; i < beats; i++) begin
          beat(user_of(KIND_TREE, i == 0, 8'd0, 8 * i), i == beats - 1);
        end
        tree_plan_forward.push_back(beats);
        tree_plan_bad.push_back(1'b0);
      end
      TREE_NODE_FIELD: begin
        // second beat carries node 16 instead of 8
        beat(user_of(KIND_TREE, 1'b1, 8'd0, 0), 1'b0);
        beat(user_of(KIND_TREE, 1'b0, 8'd0, 16), 1'b0);
        beat(user_of(KIND_TREE, 1'b0, 8'd0, 16), 1'b1);
        tree_plan_forward.push_back(2);
        tree_plan_bad.push_back(1'b1);
      end
      TREE_LONG: begin
        // ten beats, tlast on the tenth
        for (int i = 0; i < 10; i++) begin
          beat(user_of(KIND_TREE, i == 0, 8'd0, 8 * (i % 8)), i == 9);
        end
        tree_plan_forward.push_back(8);
        tree_plan_bad.push_back(1'b1);
      end
      default: begin
        // a Q beat inside the packet, then beats up to tlast are consumed
        beat(user_of(KIND_TREE, 1'b1, 8'd0, 0), 1'b0);
        beat(user_of(KIND_Q, 1'b0, 8'd0, 0), 1'b0);
        beat(user_of(KIND_TREE, 1'b0, 8'd0, 16), 1'b0);
        beat(user_of(KIND_TREE, 1'b0, 8'd0, 24), 1'b1);
        tree_plan_forward.push_back(2);
        tree_plan_bad.push_back(1'b1);
      end
    endcase
    tree_plan_nodes.push_back(nodes);
    current_nodes = nodes;
    current_tree_ok = damage == TREE_OK;
  endfunction

  // head packet; damage at beat index cut (-1 for none)
  localparam int HEAD_OK = 0;
  localparam int HEAD_EARLY_LAST = 1;
  localparam int HEAD_NO_LAST = 2;
  localparam int HEAD_WRONG_NODE = 3;
  localparam int HEAD_FIRST_INSIDE = 4;
  localparam int HEAD_WRONG_HEAD = 5;
  localparam int HEAD_BAD_FIRST = 6;

  function automatic void add_head(input logic [HEAD_W-1:0] head, input int damage, input int cut);
    int total;
    int complete;
    logic malformed;
    total = 3 * current_nodes;
    complete = current_nodes;
    malformed = 1'b0;
    for (int i = 0; i < total; i++) begin
      logic [1:0] kind;
      kind = 2'(i % 3 + 1);
      if (damage == HEAD_BAD_FIRST && i == 0) begin
        beat(user_of(KIND_K, 1'b1, head, 0), 1'b0);
        complete = 0;
        malformed = 1'b1;
        continue;
      end
      if (i == cut) begin
        malformed = 1'b1;
        complete = i / 3;
        if (damage == HEAD_EARLY_LAST) begin
          beat(user_of(kind, 1'b0, head, i / 3), 1'b1);
          complete = (i + 1) / 3;
          break;
        end
        if (damage == HEAD_FIRST_INSIDE) begin
          break;
        end
        if (damage == HEAD_WRONG_NODE) begin
          beat(user_of(kind, 1'b0, head, i / 3 + 1), 1'b0);
        end else begin
          beat(user_of(kind, 1'b0, head + 8'd1, i / 3), 1'b0);
        end
        continue;
      end
      beat(user_of(kind, i == 0, head, i / 3), i == total - 1 && damage != HEAD_NO_LAST);
    end
    if (damage == HEAD_NO_LAST) begin
      malformed = 1'b1;
      // the beat the sender meant as its end is a stray
      beat(user_of(KIND_V, 1'b0, head, current_nodes - 1), 1'b1);
    end
    plan_head.push_back(head);
    plan_nodes.push_back(current_nodes);
    plan_complete.push_back(complete);
    plan_malformed.push_back(malformed);
    plan_tree_ok.push_back(current_tree_ok);
    plan_use_prefix.push_back(current_use_prefix);
  endfunction

  function automatic void add_partials(input logic [HEAD_W-1:0] head, input int first, input int last,
                                       input int skip);
    for (int n = first; n <= last; n++) begin
      if (n != skip) begin
        partials.push_back('{head, NODE_W'(n), n == 3});
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // pairing reference

  entry_t     expected_entries [$];
  int         expected_drops = 0;

  function automatic void pair_reference();
    int h;
    int e;
    h = 0;
    e = 0;
    for (int p = 0; p < partials.size(); p++) begin
      logic decided;
      decided = 1'b0;
      while (!decided && h < plan_head.size()) begin
        logic signed [HEAD_W-1:0] distance;
        logic error;
        logic advance;
        advance = 1'b1;
        error = !plan_tree_ok[h] || e >= plan_complete[h];
        distance = partials[p].head - plan_head[h];
        if (!plan_use_prefix[h]) begin
          expected_entries.push_back('{32'hFF80_0000, 1'b1, 1'b0, 1'b1, -1});
        end else if (distance < 0 || (distance == 0 && int'(partials[p].node) < e)) begin
          expected_drops++;
          decided = 1'b1;
          advance = 1'b0;
        end else if (distance == 0 && int'(partials[p].node) == e) begin
          if (error) begin
            expected_entries.push_back('{32'hFF80_0000, 1'b1, 1'b0, 1'b1, p});
          end else begin
            expected_entries.push_back('{lse_of(partials[p].head, partials[p].node), partials[p].empty,
                                         1'b0, 1'b0, p});
          end
          decided = 1'b1;
        end else begin
          expected_entries.push_back('{32'hFF80_0000, error, !error, 1'b1, -1});
        end
        if (advance) begin
          e++;
          if (e == plan_nodes[h]) begin
            h++;
            e = 0;
          end
        end
      end
    end
    while (h < plan_head.size() && !plan_use_prefix[h]) begin
      expected_entries.push_back('{32'hFF80_0000, 1'b1, 1'b0, 1'b1, -1});
      e++;
      if (e == plan_nodes[h]) begin
        h++;
        e = 0;
      end
    end
  endfunction

  function automatic logic [31:0] lse_of(input logic [HEAD_W-1:0] head, input logic [NODE_W-1:0] node);
    return {8'h40, head, 10'd0, node};
  endfunction

  // ---------------------------------------------------------------------------
  // data patterns

  function automatic logic [1023:0] ingress_data(input logic [ING_USER_W-1:0] user);
    logic [1023:0] data;
    for (int m = 0; m < 4; m++) begin
      for (int w = 0; w < 8; w++) begin
        data[256 * m + 32 * w +: 32] = {2'(m), user[1:0], user[10:3], user[16:11], 14'h1234};
      end
    end
    return data;
  endfunction

  function automatic logic [511:0] prefix_data(input partial_t partial, input int b);
    logic [511:0] data;
    for (int m = 0; m < 4; m++) begin
      for (int w = 0; w < 4; w++) begin
        data[128 * m + 32 * w +: 32] = {2'(m), 2'(b), partial.head, partial.node, 14'h0abc};
      end
    end
    return data;
  endfunction

  function automatic logic [511:0] egress_data(input logic [HEAD_W-1:0] head, input logic [NODE_W-1:0] node,
                                               input int b);
    logic [511:0] data;
    for (int m = 0; m < 4; m++) begin
      for (int w = 0; w < 4; w++) begin
        data[128 * m + 32 * w +: 32] = {2'(m), 2'(b), head, node, 14'h3c3c};
      end
    end
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // tree unit model

  logic       tree_ready_q;
  int         tree_wait;
  logic       tree_loaded_q;
  logic       tree_valid_q;
  logic [DEPTH_W-1:0] tree_nodes_q;
  logic       tree_fail_q;
  logic       path_done_q;
  logic       tree_bad_seen;
  logic       tree_last_seen;
  int         tree_beats;
  int         trees_started = 0;
  logic       closed_since_load;
  logic       close_seen;
  int         path_requests = 0;
  int         paths_returned;

  assign tb_ready = tree_ready_q;
  assign tree_loaded = tree_loaded_q;
  assign tree_valid = tree_valid_q;
  assign tree_nodes = tree_nodes_q;
  assign path_done = path_done_q;
  assign tree_status = {3'd0, 1'b0, tree_fail_q, path_done_q, tree_valid_q, tree_loaded_q};

  logic [1023:0] ing_lane;
  always @(posedge clk_core) begin
    if (ing_load) begin
      ing_lane <= ing_tdata;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      tree_ready_q <= 1'b0;
      tree_wait <= 0;
      tree_loaded_q <= 1'b0;
      tree_valid_q <= 1'b0;
      tree_nodes_q <= DEPTH_W'(1);
      tree_fail_q <= 1'b0;
      path_done_q <= 1'b0;
      paths_returned <= 0;
      close_seen <= cmd_close_tgl;
      closed_since_load <= 1'b0;
      trees_started <= 0;
      tree_wait <= 0;
    end else begin
      tree_fail_q <= 1'b0;
      close_seen <= cmd_close_tgl;
      if (cmd_close_tgl != close_seen && tree_loaded_q) begin
        closed_since_load <= 1'b1;
      end
      if (path_requests > paths_returned && tree_loaded_q && !path_done_q) begin
        path_done_q <= 1'b1;
        paths_returned <= paths_returned + 1;
      end
      if (tree_start) begin
        if (tree_loaded_q && !(path_done_q || closed_since_load)) begin
          fail("tree released before the path was returned or the step closed");
        end
        if (status[3]) begin
          fail("tree released with heads in flight");
        end
        tree_loaded_q <= 1'b0;
        tree_valid_q <= 1'b0;
        path_done_q <= 1'b0;
        tree_bad_seen <= 1'b0;
        tree_beats <= 0;
        tree_ready_q <= 1'b1;
        closed_since_load <= 1'b0;
        trees_started <= trees_started + 1;
        if (trees_started >= tree_plan_nodes.size()) begin
          fail("unexpected tree_start");
        end
      end else if (tb_valid && tree_ready_q) begin
        if (ing_lane[511:256] !== ingress_data(user_of(KIND_TREE, tree_beats == 0, 8'd0, 8 * tree_beats))[511:256]
            && !tb_bad) begin
          fail("tree beat data is not from lane 1 of the taken beat");
        end
        tree_ready_q <= 1'b0;
        tree_wait <= 8;
        tree_beats <= tree_beats + 1;
        tree_bad_seen <= tree_bad_seen || tb_bad;
        tree_last_seen <= tb_last;
        if (tb_last) begin
          if (tree_beats + 1 != tree_plan_forward[trees_started - 1]) begin
            fail($sformatf("tree forwarded %0d beats, expected %0d", tree_beats + 1,
                           tree_plan_forward[trees_started - 1]));
          end
          if (tb_bad != tree_plan_bad[trees_started - 1]) begin
            fail("tb_bad on the last forwarded beat is wrong");
          end
        end else if (tb_bad) begin
          fail("tb_bad without tb_last");
        end
      end else if (tree_wait > 0) begin
        tree_wait <= tree_wait - 1;
        if (tree_wait == 1) begin
          tree_ready_q <= 1'b1;
          if (tree_last_seen) begin
            tree_loaded_q <= 1'b1;
            tree_valid_q <= !tree_bad_seen;
            tree_fail_q <= tree_bad_seen;
            tree_nodes_q <= DEPTH_W'(tree_plan_nodes[trees_started - 1]);
          end
        end
      end else begin
        tree_ready_q <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // row buffer writes

  int heads_started = 0;
  int write_index;
  int rate_first;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      heads_started <= 0;
      write_index <= 0;
    end else begin
      if (hd_start) begin
        int h;
        h = heads_started;
        heads_started <= heads_started + 1;
        if (h >= plan_head.size()) begin
          fail("unexpected hd_start");
        end else begin
          if (hd_head !== plan_head[h] || int'(hd_nodes) != plan_nodes[h] || hd_tree_ok !== plan_tree_ok[h]) begin
            fail($sformatf("hd_start fields of head %0d wrong", h));
          end
        end
        if (!rb_free) begin
          fail("hd_start while rb_free is low");
        end
      end
      if (hd_end) begin
        int h;
        h = heads_started - 1;
        if (int'(hd_complete) != plan_complete[h]) begin
          fail($sformatf("head %0d ended with %0d complete nodes, expected %0d", h, hd_complete, plan_complete[h]));
        end
      end
      if (ic_q || ic_k || ic_v) begin
        logic [1:0] kind;
        int index;
        int node;
        int h;
        kind = ic_q ? KIND_Q : ic_k ? KIND_K : KIND_V;
        index = hd_start ? 0 : write_index;
        h = hd_start ? heads_started : heads_started - 1;
        node = index / 3;
        if ((ic_q + ic_k + ic_v) != 1) begin
          fail("two row writes in one cycle");
        end
        if (kind != 2'(index % 3 + 1)) begin
          fail("row writes out of order");
        end
        // A beat is written as it is taken and checked a cycle later, so a damaged beat may
        // still write the row of a node that never completes.
        for (int m = 0; m < 4; m++) begin
          if (node < plan_complete[h]
              && ing_lane[256 * m +: 32] !== {2'(m), kind, plan_head[h], NODE_W'(node), 14'h1234}) begin
            fail($sformatf("lane %0d does not hold the written row", m));
          end
        end
        if ((ic_k || ic_v) && int'(ic_node) != node) begin
          fail("ic_node wrong");
        end
        if (ic_q && (ic_qbank != 1'((node / QN) % 2) || int'(ic_qnode) != node % QN)) begin
          fail("Q bank or slot wrong");
        end
        if (ic_q && node >= 2 * QN && int'(qk_groups_done) + 1 < node / QN) begin
          fail("Q row written before its bank was free");
        end
        if (ic_q && node == 0) begin
          rate_first <= cycle;
        end
        if (ic_v && check_rate != 0 && node == plan_nodes[h] - 1
            && cycle - rate_first != 3 * plan_nodes[h] - 1) begin
          fail($sformatf("head of %0d nodes took %0d cycles to load", plan_nodes[h], cycle - rate_first + 1));
        end
        write_index <= index + 1;
      end
      if ((ic_k && slot_read[0]) || (ic_v && slot_read[1])) begin
        fail("row write met a slot read without notice");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // prefix lanes and entries

  logic [511:0] pfx_lane;
  int           push_count = 0;
  int           entries_seen = 0;
  int           pushed_ahead = 0;

  always @(posedge clk_core) begin
    if (pfx_load) begin
      pfx_lane <= pfx_data;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      push_count <= 0;
      entries_seen <= 0;
      pushed_ahead <= 0;
    end else begin
      pushed_ahead <= pushed_ahead + ((pc_push && pc_beat == 2'd0) ? 1 : 0) - (mg_valid ? 1 : 0);
      if (pc_push && pc_beat == 2'd0 && pushed_ahead - (mg_valid ? 1 : 0) >= 8) begin
        fail("more than eight nodes pushed ahead of the merges");
      end
      if (pc_push) begin
        if (entries_seen >= expected_entries.size()) begin
          fail("prefix push beyond the expected entries");
        end else begin
          entry_t want;
          want = expected_entries[entries_seen];
          if (int'(pc_beat) != push_count) begin
            fail("prefix beats out of order");
          end
          if (pc_zero != want.zero) begin
            fail($sformatf("prefix entry %0d: pc_zero %0d, expected %0d", entries_seen, pc_zero, want.zero));
          end else if (!want.zero && pfx_lane !== prefix_data(partials[want.partial], push_count)) begin
            fail("prefix lane does not hold the paired beat");
          end
        end
        push_count <= (push_count + 1) % 4;
      end
      if (pf_valid) begin
        entry_t want;
        want = expected_entries[entries_seen];
        if (push_count != 3 || !pc_push) begin
          fail("prefix entry before its four slices");
        end
        if (pf_empty != want.empty || pf_missing != want.missing || (!want.empty && pf_lse != want.lse)) begin
          fail($sformatf("prefix entry %0d: empty %0d missing %0d, expected %0d %0d", entries_seen,
                         pf_empty, pf_missing, want.empty, want.missing));
        end
        entries_seen <= entries_seen + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // merges, hub lane stages and sink

  typedef struct {
    logic [HEAD_W-1:0]  head;
    logic [NODE_W-1:0]  node;
    int                 ready;
  } merge_t;

  typedef struct {
    logic [EGR_USER_W-1:0] user;
    logic                  last;
  } expect_beat_t;

  merge_t         merges [$];
  int             in_flight = 0;
  expect_beat_t   expected_beats [$];
  int             merges_seen = 0;
  int             merge_head_index = 0;
  logic           head_error_so_far = 1'b0;
  int             egress_beat = 0;
  int             heads_out = 0;
  int             nodes_out = 0;

  always @(posedge clk_core) begin
    int flight;
    flight = in_flight;
    egr_lanes <= {16{$urandom}};
    if (!rst_n) begin
      merges.delete();
      in_flight <= 0;
      expected_beats.delete();
      merges_seen <= 0;
      merge_head_index <= 0;
      head_error_so_far <= 1'b0;
      egress_beat <= 0;
      heads_out <= 0;
      nodes_out <= 0;
    end else begin
      if (mg_valid) begin
        int h;
        logic want_err;
        logic last_node;
        h = merge_head_index;
        want_err = !plan_tree_ok[h] || int'(mg_node) >= plan_complete[h] || expected_entries[merges_seen].missing;
        if (mg_err != want_err) begin
          fail($sformatf("merge of head %0d node %0d: error %0d, expected %0d", h, mg_node, mg_err, want_err));
        end
        if (!mg_allow) begin
          fail("merge without mg_allow");
        end
        merges.push_back('{mg_head, mg_node, cycle + MRG_LAT + 1});
        last_node = int'(mg_node) == plan_nodes[h] - 1;
        for (int b = 0; b < 4; b++) begin
          logic head_err;
          head_err = last_node && b == 3 && (plan_malformed[h] || !plan_tree_ok[h] || head_error_so_far || mg_err);
          expected_beats.push_back('{{head_err, mg_err, mg_node, mg_head, mg_lse}, last_node && b == 3});
        end
        head_error_so_far <= last_node ? 1'b0 : head_error_so_far || mg_err;
        if (last_node) begin
          merge_head_index <= merge_head_index + 1;
        end
        merges_seen <= merges_seen + 1;
      end

      // pops against their sideband and data
      if (egr_tvalid && egr_tready) begin
        expect_beat_t want;
        want = expected_beats.pop_front();
        flight--;
        if (egr_tuser !== want.user || egr_tlast !== want.last) begin
          fail($sformatf("egress beat user %h last %0d, expected %h %0d", egr_tuser, egr_tlast, want.user, want.last));
        end
        if (egr_tdata !== egress_data(egr_tuser[39:32], egr_tuser[45:40], egress_beat)) begin
          fail("egress data out of step with its sideband");
        end
        egress_beat <= (egress_beat + 1) % 4;
        if (egress_beat == 3) begin
          nodes_out <= nodes_out + 1;
        end
        if (egr_tlast) begin
          heads_out <= heads_out + 1;
        end
      end
      // pushes, at most three beats from push to pop, played into the lane stages
      if (ec_push) begin
        if (merges.size() == 0) begin
          fail("egress push without a merged node");
        end else begin
          if (cycle < merges[0].ready) begin
            fail("egress push before the merge lane output");
          end
          if (in_flight >= 3) begin
            fail("egress push with three beats in flight");
          end
          flight++;
          egr_lanes <= egress_data(merges[0].head, merges[0].node, int'(ec_beat));
          if (ec_beat == 2'd3) begin
            void'(merges.pop_front());
          end
        end
      end
      in_flight <= flight;
    end
  end

  always @(posedge clk_core) begin
    egr_tready <= $urandom_range(99, 0) >= stall;
  end

  // ---------------------------------------------------------------------------
  // drivers

  // stimulus changes on the falling edge, away from the DUT's sampling edge
  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(negedge clk_core);
      quiet = (status[3] || !ing_tready) ? 0 : quiet + 1;
    end
  endtask

  task automatic drive_ingress();
    foreach (items[i]) begin
      case (items[i].kind)
        ITEM_BEAT: begin
          while (gaps > 0 && $urandom_range(99, 0) < gaps) begin
            ing_tvalid = 1'b0;
            @(negedge clk_core);
          end
          ing_tvalid = 1'b1;
          ing_tuser = items[i].user;
          ing_tlast = items[i].last;
          ing_tdata = ingress_data(items[i].user);
          while (!ing_tready) begin
            @(negedge clk_core);
          end
          @(negedge clk_core);
          ing_tvalid = 1'b0;
        end
        ITEM_IDLE: begin
          wait_idle();
        end
        ITEM_PATH: begin
          fork
            begin
              idle_cycles(items[i].value);
              path_requests++;
            end
          join_none
        end
        ITEM_CLOSE: begin
          fork
            begin
              idle_cycles(items[i].value);
              cmd_close_tgl = !cmd_close_tgl;
            end
          join_none
        end
        ITEM_CLEAR: begin
          cmd_clear_tgl = !cmd_clear_tgl;
          idle_cycles(4);
        end
        ITEM_CONFIG: begin
          cfg_config = 32'(items[i].value);
        end
        default: begin
          idle_cycles(2);
          if (status[12:8] !== 5'(items[i].value)) begin
            fail($sformatf("sticky status %b, expected %b", status[12:8], 5'(items[i].value)));
          end
        end
      endcase
    end
    ing_tvalid = 1'b0;
  endtask

  task automatic drive_prefix();
    foreach (partials[p]) begin
      for (int b = 0; b < 4; b++) begin
        while (gaps > 0 && $urandom_range(99, 0) < gaps) begin
          pfx_valid = 1'b0;
          @(negedge clk_core);
        end
        pfx_valid = 1'b1;
        pfx_user = {1'b0, partials[p].empty, partials[p].node, partials[p].head,
                    lse_of(partials[p].head, partials[p].node)};
        pfx_data = prefix_data(partials[p], b);
        pfx_last = b == 3;
        while (!pfx_ready) begin
          @(negedge clk_core);
        end
        @(negedge clk_core);
        pfx_valid = 1'b0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // scenario

  function automatic void build_plan();
    // a step of three normal heads, one of them with the prefix missing for one node
    add_tree(8, TREE_OK);
    add_head(8'd10, HEAD_OK, -1);
    add_head(8'd11, HEAD_OK, -1);
    add_head(8'd12, HEAD_OK, -1);
    add_partials(8'd10, 0, 7, -1);
    add_partials(8'd11, 0, 7, 5);
    add_partials(8'd12, 0, 7, -1);

    // an early tree packet waits for the heads and the path
    marker(ITEM_PATH, 60);
    add_tree(16, TREE_OK);
    add_head(8'd13, HEAD_OK, -1);
    add_partials(8'd9, 0, 0, -1);
    add_partials(8'd13, 0, 15, -1);
    add_head(8'd14, HEAD_EARLY_LAST, 10);
    add_head(8'd15, HEAD_NO_LAST, -1);
    add_head(8'd16, HEAD_WRONG_NODE, 7);
    add_head(8'd17, HEAD_FIRST_INSIDE, 20);
    add_head(8'd18, HEAD_WRONG_HEAD, 31);
    add_head(8'd19, HEAD_BAD_FIRST, -1);
    add_partials(8'd14, 0, 15, -1);
    add_partials(8'd15, 0, 15, -1);
    add_partials(8'd16, 0, 15, -1);
    add_partials(8'd18, 0, 15, -1);
    add_partials(8'd19, 0, 15, -1);
    beat(user_of(KIND_V, 1'b0, 8'd19, 2), 1'b0);

    // use_prefix off from the next head on, then back on
    marker(ITEM_IDLE, 0);
    marker(ITEM_STATUS, 32'b10110);
    marker(ITEM_CLEAR, 0);
    marker(ITEM_STATUS, 0);
    marker(ITEM_CONFIG, 0);
    current_use_prefix = 1'b0;
    add_head(8'd20, HEAD_OK, -1);
    marker(ITEM_CONFIG, 1);
    current_use_prefix = 1'b1;
    add_head(8'd21, HEAD_OK, -1);
    add_partials(8'd21, 0, 15, -1);

    // a step closed without targets, then trees with sequence errors
    marker(ITEM_CLOSE, 80);
    add_tree(12, TREE_NODE_FIELD);
    add_head(8'd30, HEAD_OK, -1);
    add_partials(8'd30, 0, 11, -1);
    marker(ITEM_CLOSE, 60);
    add_tree(64, TREE_LONG);
    add_head(8'd31, HEAD_OK, -1);
    add_partials(8'd31, 0, 63, -1);
    marker(ITEM_CLOSE, 60);
    add_tree(24, TREE_FOREIGN);
    add_head(8'd32, HEAD_OK, -1);
    add_partials(8'd32, 0, 23, -1);

    // back to a valid tree, long heads back to back at full rate
    marker(ITEM_PATH, 10);
    add_tree(64, TREE_OK);
    for (int h = 40; h < 44; h++) begin
      add_head(8'(h), HEAD_OK, -1);
      add_partials(8'(h), 0, 63, -1);
    end
    marker(ITEM_IDLE, 0);
  endfunction

  function automatic void clear_plan();
    items.delete();
    partials.delete();
    plan_head.delete();
    plan_nodes.delete();
    plan_complete.delete();
    plan_malformed.delete();
    plan_tree_ok.delete();
    plan_use_prefix.delete();
    tree_plan_nodes.delete();
    tree_plan_forward.delete();
    tree_plan_bad.delete();
    expected_entries.delete();
    expected_drops = 0;
    path_requests = 0;
    current_use_prefix = 1'b1;
  endfunction

  function automatic void build_restart_plan();
    add_tree(20, TREE_OK);
    add_head(8'd7, HEAD_OK, -1);
    add_head(8'd8, HEAD_OK, -1);
    add_partials(8'd7, 0, 19, -1);
    add_partials(8'd8, 0, 19, -1);
    marker(ITEM_IDLE, 0);
  endfunction

  initial begin
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("qk_lag=%d", qk_lag));
    void'($value$plusargs("merge_gap=%d", merge_gap));
    void'($value$plusargs("rate=%d", check_rate));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));

    build_plan();
    pair_reference();

    repeat (16) @(negedge clk_core);
    if (ing_tready || pfx_ready || egr_tvalid) begin
      fail("ready or valid high in reset");
    end
    rst_n = 1'b1;

    // core reset in mid-traffic, then a fresh step
    if (reset_at > 0) begin
      fork
        begin
          fork
            drive_ingress();
            drive_prefix();
          join
        end
        begin
          while (cycle < reset_at) begin
            @(negedge clk_core);
          end
        end
      join_any
      disable fork;
      ing_tvalid = 1'b0;
      pfx_valid = 1'b0;
      rst_n = 1'b0;
      @(negedge clk_core);
      if (ing_tready || pfx_ready || egr_tvalid || tb_valid || ec_push || pc_push) begin
        fail("ready or valid high one cycle into reset");
      end
      repeat (15) @(negedge clk_core);
      if (status != 0 || count_heads != 0 || count_nodes != 0 || count_trees != 0 || count_pfx_drop != 0) begin
        fail("status or counters not cleared by reset");
      end
      clear_plan();
      build_restart_plan();
      pair_reference();
      rst_n = 1'b1;
    end

    fork
      drive_ingress();
      drive_prefix();
    join
    idle_cycles(200);

    // every node out, counters and leftovers
    if (heads_started != plan_head.size()) begin
      fail($sformatf("%0d heads started, expected %0d", heads_started, plan_head.size()));
    end
    if (entries_seen != expected_entries.size()) begin
      fail($sformatf("%0d prefix entries, expected %0d", entries_seen, expected_entries.size()));
    end
    if (expected_beats.size() != 0 || merges.size() != 0) begin
      fail("egress beats left over");
    end
    if (count_heads != 32'(heads_out) || heads_out != plan_head.size()) begin
      fail($sformatf("HEADS %0d, heads out %0d, expected %0d", count_heads, heads_out, plan_head.size()));
    end
    if (count_nodes != 32'(nodes_out)) begin
      fail("NODES counter wrong");
    end
    if (count_trees != 32'(tree_plan_nodes.size())) begin
      fail("TREES counter wrong");
    end
    if (count_pfx_drop != 32'(expected_drops)) begin
      fail($sformatf("PFX_DROPPED %0d, expected %0d", count_pfx_drop, expected_drops));
    end
    $display("heads %0d nodes %0d trees %0d drops %0d cycles %0d", heads_out, nodes_out, count_trees,
             count_pfx_drop, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

