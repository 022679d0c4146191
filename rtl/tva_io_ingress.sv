// Lacombe-TVA ingress parser: head packets into the row buffer and Q banks, tree packets into the tree unit
//
// A taken beat sits in the hubs' lane registers and our own user register. Inside a flowing
// head the next row is written as soon as its beat is taken, and the beat's kind, node, head
// and tlast are checked from the user register in the next cycle. Every other beat is held
// there with ing_tready low and decided in the next cycle, so the port reaches our registers
// through a gate or two. A beat that fails the check has only written a row of a node that
// can no longer complete. Beats that break the head rules end the head and are dropped up to
// the next first beat. A first beat inside a tree packet ends it with an empty last beat to the
// tree unit and then opens its own packet.
module tva_io_ingress
  import tva_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // ingress port
  input  logic                    ing_tvalid,
  output logic                    ing_tready,
  input  logic [ING_USER_W-1:0]   ing_tuser,
  input  logic                    ing_tlast,

  // row buffer and Q writes
  output logic                    ic_q,
  output logic                    ic_k,
  output logic                    ic_v,
  output logic [NODE_W-1:0]       ic_node,
  output logic                    ic_qbank,
  output logic [QW-1:0]           ic_qnode,
  output logic [1:0]              kv_write_next,

  // tree unit
  output logic                    tree_start,
  output logic                    tb_valid,
  output logic                    tb_last,
  output logic                    tb_bad,
  output logic                    tb_void,
  input  logic                    tb_ready,
  input  logic                    tree_loaded,
  input  logic                    tree_valid,
  input  logic [DEPTH_W-1:0]      tree_nodes,
  input  logic                    path_done,

  // head events
  output logic                    hd_start,
  output logic [HEAD_W-1:0]       hd_head,
  output logic [DEPTH_W-1:0]      hd_nodes,
  output logic                    hd_tree_ok,
  output logic                    hd_use_prefix,
  output logic [DEPTH_W-1:0]      hd_complete,
  output logic                    hd_end,
  output logic                    hd_malformed,
  input  logic                    rb_free,
  input  logic [4:0]              qk_groups_done,

  // head table and step
  input  logic                    use_prefix,
  input  logic                    heads_full,
  input  logic                    heads_idle,
  input  logic                    step_closed,
  output logic                    stray_beat
);

  localparam int GROUP_W = $clog2(GROUPS);

  // beat register
  // use_prefix is sampled with the beat. A first beat held here has already started
  // its head on the port, and CONFIG may change before the head opens.
  logic [ING_USER_W-1:0]  beat_user;
  logic                   beat_last;
  logic                   beat_use_prefix;
  logic                   beat_held;

  always_ff @(posedge clk_core) begin
    if (ing_tready) begin
      beat_user <= ing_tuser;
      beat_last <= ing_tlast;
      beat_use_prefix <= use_prefix;
    end
  end

  // candidate beat
  logic                   cand_valid;
  logic [ING_USER_W-1:0]  cand_user;
  logic                   cand_last;
  logic                   cand_use_prefix;
  logic [1:0]             cand_kind;
  logic                   cand_first;
  logic [HEAD_W-1:0]      cand_head;
  logic [NODE_W-1:0]      cand_node;

  assign cand_valid = beat_held;
  assign cand_user = beat_user;
  assign cand_last = beat_last;
  assign cand_use_prefix = beat_use_prefix;
  assign cand_kind = cand_user[1:0];
  assign cand_first = cand_user[2];
  assign cand_head = cand_user[10:3];
  assign cand_node = cand_user[16:11];

  // head state
  logic                   head_open;
  logic                   head_live;
  logic [1:0]             expect_kind;
  logic [NODE_W-1:0]      expect_node;
  logic [GROUP_W-1:0]     expect_group;
  logic [QW-1:0]          expect_place;
  logic                   end_pending;
  logic                   malformed_pending;

  // beat written at once and checked in the next cycle
  logic                   beat_check;
  logic [1:0]             check_kind;
  logic [NODE_W-1:0]      check_node;
  logic                   check_final;

  // tree packet state
  logic                   tree_packet;
  logic [2:0]             tree_index;
  logic                   tree_busy;

  // checks
  logic                   beat_match;
  logic                   node_final;
  logic                   q_allowed;
  logic                   start_ok;
  logic                   head_allowed;
  logic                   tree_release;
  logic                   tree_node_ok;
  logic                   tree_final;
  logic                   tree_bad;
  logic                   tree_cut;

  assign beat_match = cand_kind == expect_kind && cand_node == expect_node && cand_head == hd_head;

  // check of the beat written in the previous cycle
  logic                   check_bad;
  logic                   check_end;

  assign check_bad = beat_check && !(cand_kind == check_kind && cand_node == check_node && cand_head == hd_head);
  assign check_end = beat_check && (check_bad || cand_last || check_final);

  // a body beat of a flowing head is written as it is taken
  logic                   flow;
  logic                   fast;
  logic                   expect_final;

  assign expect_final = expect_kind == KIND_V && expect_node == NODE_W'(hd_nodes - DEPTH_W'(1));
  assign flow = head_open && !beat_held && !check_end
                && ((expect_kind == KIND_Q && q_allowed) || (expect_kind == KIND_K && kv_write_next[0])
                    || (expect_kind == KIND_V && kv_write_next[1]));
  assign fast = flow && ing_tready && ing_tvalid && !ing_tuser[2];
  assign node_final = cand_kind == KIND_V && expect_node == NODE_W'(hd_nodes - DEPTH_W'(1));
  assign q_allowed = 6'(expect_group) <= 6'(qk_groups_done) + 6'd1;
  assign start_ok = cand_kind == KIND_Q && cand_node == '0;
  assign head_allowed = tree_loaded && !tree_busy && rb_free && !head_live && !heads_full;
  assign tree_release = !tree_busy && !head_live
                        && (!tree_loaded || (heads_idle && (path_done || step_closed)));
  assign tree_node_ok = cand_kind == KIND_TREE && cand_node == {tree_index, 3'd0};
  assign tree_cut = cand_first && tree_index != 3'd0;
  assign tree_final = cand_last || tree_cut || tree_index == 3'd7;
  assign tree_bad = !tree_node_ok || tree_cut || (tree_index == 3'd7 && !cand_last);

  // beat decision
  logic                   consume;
  logic                   stray;
  logic                   write_q;
  logic                   write_k;
  logic                   write_v;
  logic                   need_k;
  logic                   need_v;
  logic                   start;
  logic                   end_head;
  logic                   malformed;
  logic                   open_tree;
  logic                   present;

  always_comb begin
    consume = 1'b0;
    stray = 1'b0;
    write_q = 1'b0;
    write_k = 1'b0;
    write_v = 1'b0;
    need_k = 1'b0;
    need_v = 1'b0;
    start = 1'b0;
    end_head = 1'b0;
    malformed = 1'b0;
    open_tree = 1'b0;
    present = 1'b0;
    if (tb_valid) begin
      consume = tb_ready && !tb_void;
    end else if (cand_valid) begin
      if (tree_packet) begin
        present = 1'b1;
      end else if (head_open) begin
        if (cand_first) begin
          // the head ends here and the held beat opens the next packet
          end_head = 1'b1;
          malformed = 1'b1;
        end else if (!beat_match) begin
          consume = 1'b1;
          stray = 1'b1;
          end_head = 1'b1;
          malformed = 1'b1;
        end else begin
          write_q = cand_kind == KIND_Q && q_allowed;
          write_k = cand_kind == KIND_K && kv_write_next[0];
          write_v = cand_kind == KIND_V && kv_write_next[1];
          need_k = cand_kind == KIND_K && !kv_write_next[0];
          need_v = cand_kind == KIND_V && !kv_write_next[1];
          consume = write_q || write_k || write_v;
          end_head = consume && (cand_last || node_final);
          malformed = consume && (cand_last != node_final);
        end
      end else if (!cand_first) begin
        consume = 1'b1;
        stray = 1'b1;
      end else if (cand_kind == KIND_TREE) begin
        open_tree = tree_release;
      end else if (!tree_loaded && !tree_busy) begin
        consume = 1'b1;
        stray = 1'b1;
      end else if (head_allowed) begin
        start = 1'b1;
        consume = 1'b1;
        write_q = start_ok;
        stray = !start_ok;
        end_head = !start_ok || cand_last;
        malformed = !start_ok || cand_last;
      end
    end
  end

  // next state from the held or checked beat alone
  logic                   head_end;
  logic                   head_malformed;
  logic                   held_own;
  logic                   open_next;
  logic [1:0]             kind_own;

  assign head_end = end_head || check_end;
  assign head_malformed = beat_check ? (check_bad || (cand_last != check_final)) : malformed;
  assign held_own = cand_valid && !consume;
  assign open_next = (head_open || start) && !head_end;

  always_comb begin
    kind_own = expect_kind;
    if (head_end) begin
      kind_own = KIND_Q;
    end else if (write_q) begin
      kind_own = KIND_K;
    end else if (write_k) begin
      kind_own = KIND_V;
    end else if (write_v) begin
      kind_own = KIND_Q;
    end
  end

  // and with a row written from the port
  // Every register that a port beat changes takes one of two next values formed from our
  // registers, and the port only selects between them. A fast write never ends the head.
  logic [1:0]             kind_fast;
  logic                   held_next;

  always_comb begin
    case (expect_kind)
      KIND_Q: kind_fast = KIND_K;
      KIND_K: kind_fast = KIND_V;
      default: kind_fast = KIND_Q;
    endcase
  end

  assign held_next = held_own || (ing_tready && ing_tvalid && (!flow || ing_tuser[2]));

  // port, hub commands and write notice
  // kv_write_next is raised for a K or V beat that may be taken next cycle while the stream
  // is flowing. A K or V beat taken without that notice waits one cycle in the register.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ing_tready <= 1'b0;
      beat_held <= 1'b0;
      beat_check <= 1'b0;
      ic_q <= 1'b0;
      ic_k <= 1'b0;
      ic_v <= 1'b0;
      kv_write_next <= '0;
    end else begin
      ing_tready <= !held_next;
      beat_held <= held_next;
      beat_check <= fast;
      ic_q <= fast ? (expect_kind == KIND_Q) : write_q;
      ic_k <= fast ? (expect_kind == KIND_K) : write_k;
      ic_v <= fast ? (expect_kind == KIND_V) : write_v;
      kv_write_next[0] <= fast ? (expect_kind == KIND_Q)
                               : (need_k || (ing_tvalid && !ing_tready && !held_own && open_next
                                             && kind_own == KIND_K));
      kv_write_next[1] <= fast ? (expect_kind == KIND_K)
                               : (need_v || (ing_tvalid && !ing_tready && !held_own && open_next
                                             && kind_own == KIND_V));
    end
  end

  // A written beat matches the expected node, so the node of every row write is the expected one.
  always_ff @(posedge clk_core) begin
    ic_node <= expect_node;
    ic_qbank <= expect_group[0];
    ic_qnode <= expect_place;
  end

  // fast is decoded from the port and reaches this gate and the expect gate 430 to
  // 480 ps into the cycle at SS. The gate's latch stays open until the rising edge,
  // so the enable still has more than 300 ps to spare.
  logic                   check_clk;

  tva_icg u_check_icg (
    .clk (clk_core),
    .en  (fast),
    .se  (scan_en),
    .gclk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_kind <= expect_kind;
    check_node <= expect_node;
    check_final <= expect_final;
  end

  // head progress
  logic [NODE_W-1:0]      node_step;
  logic [GROUP_W-1:0]     group_step;
  logic [QW-1:0]          place_step;

  assign node_step = expect_node + NODE_W'(1);
  assign group_step = expect_group + GROUP_W'(expect_place == QW'(QN - 1));
  assign place_step = (expect_place == QW'(QN - 1)) ? '0 : expect_place + QW'(1);

  // expected node, stepped by a V row written from the port or from the register
  logic                   expect_step;
  logic                   expect_clear;
  logic                   expect_clk;

  assign expect_step = fast ? (expect_kind == KIND_V) : (!head_end && write_v);
  assign expect_clear = !rst_n || (!fast && head_end);

  tva_icg u_expect_icg (
    .clk (clk_core),
    .en  (expect_step || expect_clear),
    .se  (scan_en),
    .gclk(expect_clk)
  );

  always_ff @(posedge expect_clk) begin
    if (expect_clear) begin
      expect_node <= '0;
      expect_group <= '0;
      expect_place <= '0;
    end else begin
      expect_node <= node_step;
      expect_group <= group_step;
      expect_place <= place_step;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_open <= 1'b0;
      head_live <= 1'b0;
      expect_kind <= KIND_Q;
      hd_start <= 1'b0;
      hd_complete <= '0;
      end_pending <= 1'b0;
      hd_end <= 1'b0;
    end else begin
      head_open <= open_next;
      expect_kind <= fast ? kind_fast : kind_own;
      if (start) begin
        head_live <= 1'b1;
      end else if (hd_end) begin
        head_live <= 1'b0;
      end
      hd_start <= start;
      if (start) begin
        hd_complete <= '0;
      end else if (ic_v && !check_bad) begin
        hd_complete <= hd_complete + DEPTH_W'(1);
      end
      // hd_end trails the end by two cycles, so hd_complete has counted the last V write
      end_pending <= head_end;
      hd_end <= end_pending;
    end
  end

  logic                   start_clk;

  tva_icg u_start_icg (
    .clk (clk_core),
    .en  (start),
    .se  (scan_en),
    .gclk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    hd_head <= cand_head;
    hd_nodes <= tree_nodes;
    hd_tree_ok <= tree_valid;
    hd_use_prefix <= cand_use_prefix;
  end

  always_ff @(posedge clk_core) begin
    if (head_end) begin
      malformed_pending <= head_malformed;
    end
    hd_malformed <= malformed_pending;
  end

  // tree packet
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tree_start <= 1'b0;
      tb_valid <= 1'b0;
      tb_last <= 1'b0;
      tb_bad <= 1'b0;
      tb_void <= 1'b0;
      tree_packet <= 1'b0;
      tree_busy <= 1'b0;
    end else begin
      tree_start <= open_tree;
      if (present) begin
        tb_valid <= 1'b1;
        tb_last <= tree_final;
        tb_bad <= tree_bad;
        tb_void <= tree_cut;
      end else if (tb_ready) begin
        tb_valid <= 1'b0;
      end
      if (open_tree) begin
        tree_packet <= 1'b1;
      end else if (tb_valid && tb_ready && tb_last) begin
        tree_packet <= 1'b0;
      end
      if (open_tree) begin
        tree_busy <= 1'b1;
      end else if (!tree_packet && tree_loaded) begin
        tree_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (open_tree) begin
      tree_index <= '0;
    end else if (tb_valid && tb_ready) begin
      tree_index <= tree_index + 3'd1;
    end
  end

  assign stray_beat = stray || check_bad;

endmodule
