// Lacombe-TVA tree and acceptance: descriptor store, ancestor bitmaps and the accepted path
//
// A tree packet is taken a beat at a time, and its eight descriptors are checked
// and stored one a cycle: {token, parent} in the descriptor macro and
// bitmap(n) = bitmap(parent) | (1 << n) in the bitmap macro. The depth check
// counts the bits of the parent's bitmap, which is the parent's depth as long as
// the tree is valid. The acceptance takes one target every three cycles in node
// order and overwrites each node's descriptor with its target, accepted bit and
// depth, which its children read in place of a stack.
module tva_tree
  import tva_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // tree packet beats from the lane 1 register
  input  logic                  tree_start,
  input  logic                  tb_valid,
  input  logic                  tb_last,
  input  logic                  tb_bad,
  input  logic                  tb_void,
  input  logic [255:0]          tb_data,
  output logic                  tb_ready,
  output logic                  tree_loaded,
  output logic                  tree_valid,
  output logic [DEPTH_W-1:0]    tree_nodes,

  // bitmap reads for the scheduler, data in the next cycle
  input  logic                  bm_rd,
  input  logic [NODE_W-1:0]     bm_addr,
  output logic [NODES-1:0]      bm_data,

  // sampler targets and accepted path
  input  logic                  tgt_valid,
  output logic                  tgt_ready,
  // bits 30 and 23:18 of a target word are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           tgt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  acc_valid,
  input  logic                  acc_ready,
  output logic [31:0]           acc_data,
  output logic                  path_done,

  // status flags for the status register
  output logic [7:0]            tree_status
);

  typedef enum logic [2:0] {
    ACC_IDLE,
    ACC_DESC,
    ACC_PARENT,
    ACC_WAIT,
    ACC_MAP,
    ACC_READ,
    ACC_SEND,
    ACC_DONE
  } acc_state_t;

  // beat register
  logic                  capture;
  logic                  busy_q;
  logic                  ready_q;
  logic [2:0]            slot_q;
  logic [3:0]            packet_beats_q;
  logic [3:0]            start_beats;
  logic [255:0]          beat_q;
  logic [2:0]            beat_index_q;
  logic                  beat_last_q;
  logic                  beat_bad_q;
  logic                  beat_over_q;
  logic                  beat_void_q;

  // selected descriptor
  logic [31:0]           desc;
  logic [NODE_W-1:0]     desc_parent;
  logic [DEPTH_W-1:0]    desc_depth;
  logic [TOKEN_W-1:0]    desc_token;
  logic                  desc_valid;
  logic [NODE_W-1:0]     desc_node;

  // check and store stage
  logic                  store_busy_q;
  logic [NODE_W-1:0]     store_node_q;
  logic [NODE_W-1:0]     store_parent_q;
  logic [DEPTH_W-1:0]    store_depth_q;
  logic [TOKEN_W-1:0]    store_token_q;
  logic                  store_valid_q;
  logic                  store_parent_below_q;
  logic                  store_bad_q;
  logic                  store_end_q;
  logic [NODES-1:0]      parent_map;
  logic [NODES-1:0]      node_map;
  logic                  store_write;
  logic                  bypass_q;
  logic [NODES-1:0]      last_map_q;

  // check stage
  logic                  check_busy_q;
  logic                  check_valid_q;
  logic                  check_bad_q;
  logic                  check_end_q;
  logic                  check_root_q;
  logic                  check_parent_below_q;
  logic [DEPTH_W-1:0]    check_depth_q;
  logic [NODES-1:0]      check_map_q;
  logic [DEPTH_W-1:0]    parent_depth;
  logic                  depth_ok;
  logic                  check_fail;

  // packet state
  logic [DEPTH_W-1:0]    count_q;
  logic [DEPTH_W-1:0]    count_next;
  logic                  gap_q;
  logic                  bad_q;
  logic                  packet_ok;
  logic                  tree_loaded_q;
  logic                  tree_valid_q;
  logic [DEPTH_W-1:0]    tree_nodes_q;
  logic                  tree_fail_q;

  // descriptor macro ports
  logic                  desc_ce;
  logic                  desc_we;
  logic [NODE_W-1:0]     desc_addr;
  logic [27:0]           desc_wdata;
  // the top two bits of a descriptor word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]           desc_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // acceptance
  acc_state_t            acc_state_q;
  logic                  take;
  logic [DEPTH_W-1:0]    target_count_q;
  logic [TOKEN_W-1:0]    node_token_q;
  logic [TOKEN_W-1:0]    target_token;
  logic [NODE_W-1:0]     target_node;
  logic                  target_last;
  logic [TOKEN_W-1:0]    parent_target;
  logic [DEPTH_W-1:0]    parent_result_depth;
  logic                  parent_accepted;
  logic                  node_accepted;
  logic [DEPTH_W-1:0]    node_depth;
  logic                  target_bad;
  logic                  target_error;
  logic                  error_q;
  logic                  target_error_q;
  logic [NODE_W-1:0]     best_q;
  logic [DEPTH_W-1:0]    best_depth_q;
  logic                  map_read;
  logic [NODES-1:0]      path_map_q;
  logic [1:0]            word_q;
  logic [31:0]           word;

  // bitmap macro ports
  logic                  bitmap_ren;
  logic [NODE_W-1:0]     bitmap_raddr;
  logic [NODES-1:0]      bitmap_rdata;

  // beat capture
  assign capture = tb_valid && ready_q;
  assign start_beats = tree_start ? 4'd0 : packet_beats_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      ready_q <= 1'b0;
      slot_q <= '0;
      packet_beats_q <= '0;
    end else if (capture) begin
      busy_q <= 1'b1;
      ready_q <= 1'b0;
      slot_q <= '0;
      if (tb_last) begin
        packet_beats_q <= '0;
      end else if (!start_beats[3]) begin
        packet_beats_q <= start_beats + 4'd1;
      end else begin
        packet_beats_q <= start_beats;
      end
    end else if (tree_start) begin
      busy_q <= 1'b0;
      ready_q <= 1'b1;
      packet_beats_q <= '0;
    end else if (busy_q) begin
      busy_q <= slot_q != 3'd7;
      ready_q <= slot_q[2] && slot_q[1];
      slot_q <= slot_q + 3'd1;
    end else begin
      ready_q <= 1'b1;
    end
  end

  logic                  beat_clk;

  tva_icg u_beat_icg (
    .clk (clk_core),
    .en  (capture),
    .se  (scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= tb_data;
    beat_index_q <= start_beats[2:0];
    beat_over_q <= start_beats[3];
    beat_last_q <= tb_last;
    beat_bad_q <= tb_bad;
    beat_void_q <= tb_void;
  end

  assign tb_ready = ready_q;

  // descriptor of this slot
  assign desc = beat_q[slot_q*32 +: 32];
  assign desc_parent = desc[5:0];
  assign desc_depth = desc[12:6];
  assign desc_token = desc[30:13];
  // An empty beat ends a packet that a first beat has cut, and holds no descriptor
  assign desc_valid = desc[31] && !beat_over_q && !beat_void_q;
  assign desc_node = {beat_index_q, slot_q};

  always_ff @(posedge clk_core) begin
    if (!rst_n || tree_start) begin
      store_busy_q <= 1'b0;
    end else begin
      store_busy_q <= busy_q;
    end
  end

  always_ff @(posedge clk_core) begin
    store_node_q <= desc_node;
    store_parent_q <= desc_parent;
    store_depth_q <= desc_depth;
    store_token_q <= desc_token;
    store_valid_q <= desc_valid;
    store_parent_below_q <= desc_parent < desc_node;
    store_bad_q <= beat_bad_q || beat_over_q;
    store_end_q <= beat_last_q && slot_q == 3'd7;
    bypass_q <= store_write && desc_parent == store_node_q;
  end

  // The bitmap written at the edge that reads the next parent comes back old
  // from the macro, so the last written word is bypassed.
  assign parent_map = bypass_q ? last_map_q : bitmap_rdata;

  always_comb begin
    node_map = NODES'(1) << store_node_q;
    if (store_node_q != '0) begin
      node_map = node_map | parent_map;
    end
  end

  assign store_write = store_busy_q && store_valid_q;

  logic                  last_map_clk;

  tva_icg u_last_map_icg (
    .clk (clk_core),
    .en  (store_write),
    .se  (scan_en),
    .gclk(last_map_clk)
  );

  always_ff @(posedge last_map_clk) begin
    last_map_q <= node_map;
  end

  // The parent's bitmap comes late in the cycle from the macro, so it is
  // registered and counted a cycle later, and the packet state follows one
  // cycle behind the store.
  always_ff @(posedge clk_core) begin
    if (!rst_n || tree_start) begin
      check_busy_q <= 1'b0;
    end else begin
      check_busy_q <= store_busy_q;
    end
  end

  always_ff @(posedge clk_core) begin
    check_valid_q <= store_valid_q;
    check_bad_q <= store_bad_q;
    check_end_q <= store_end_q;
    check_root_q <= store_node_q == '0;
    check_parent_below_q <= store_parent_below_q;
    check_depth_q <= store_depth_q;
    check_map_q <= parent_map;
  end

  always_comb begin
    parent_depth = '0;
    for (int i = 0; i < NODES; i++) begin
      parent_depth = parent_depth + DEPTH_W'(check_map_q[i]);
    end
  end

  always_comb begin
    if (check_root_q) begin
      depth_ok = check_depth_q == DEPTH_W'(1);
    end else begin
      depth_ok = check_parent_below_q && (parent_depth == check_depth_q - DEPTH_W'(1));
    end
  end

  // packet checks
  assign check_fail = check_bad_q || (check_valid_q && (gap_q || !depth_ok));
  assign count_next = count_q + DEPTH_W'(check_valid_q);
  assign packet_ok = !bad_q && !check_fail && count_next != '0;

  logic                  count_clk;

  tva_icg u_count_icg (
    .clk (clk_core),
    .en  (check_busy_q || tree_start || !rst_n),
    .se  (scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || tree_start) begin
      count_q <= '0;
      gap_q <= 1'b0;
      bad_q <= 1'b0;
    end else begin
      if (check_end_q) begin
        count_q <= '0;
        gap_q <= 1'b0;
        bad_q <= 1'b0;
      end else begin
        count_q <= count_next;
        gap_q <= gap_q || (!check_valid_q && !check_bad_q);
        bad_q <= bad_q || check_fail;
      end
    end
  end

  logic                  packet_end;
  logic                  result_clk;

  assign packet_end = check_busy_q && check_end_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n || tree_start) begin
      tree_fail_q <= 1'b0;
    end else begin
      tree_fail_q <= packet_end && !packet_ok;
    end
  end

  tva_icg u_result_icg (
    .clk (clk_core),
    .en  (packet_end || tree_start || !rst_n),
    .se  (scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n || tree_start) begin
      tree_loaded_q <= 1'b0;
      tree_valid_q <= 1'b0;
      tree_nodes_q <= DEPTH_W'(1);
    end else begin
      tree_loaded_q <= 1'b1;
      tree_valid_q <= packet_ok;
      tree_nodes_q <= (count_next == '0) ? DEPTH_W'(1) : count_next;
    end
  end

  assign tree_loaded = tree_loaded_q;
  assign tree_valid = tree_valid_q;
  assign tree_nodes = tree_nodes_q;

  // Descriptor words: {token, parent} from the packet, then {accepted, depth,
  // target} once the node's target is in. The packet and the acceptance never
  // use the macro at the same time.
  assign desc_ce = store_write || acc_state_q == ACC_DESC || acc_state_q == ACC_PARENT || take;
  assign desc_we = store_write || take;

  always_comb begin
    if (store_write) begin
      desc_addr = store_node_q;
    end else if (acc_state_q == ACC_PARENT) begin
      desc_addr = desc_rdata[23:18];
    end else begin
      desc_addr = target_count_q[NODE_W-1:0];
    end
  end

  assign desc_wdata = store_write ? {4'd0, store_parent_q, store_token_q}
                                  : {2'd0, node_accepted, node_depth, target_token};

  tva_sram_64x28 u_desc (
    .clk    (clk_core),
    .ce     (desc_ce),
    .we     (desc_we),
    .addr   (desc_addr),
    .wdata  (desc_wdata),
    .rdata  (desc_rdata)
  );

  // bitmap store, the center's reads first
  assign map_read = (acc_state_q == ACC_MAP) && !bm_rd;
  assign bitmap_ren = bm_rd || busy_q || map_read;
  assign bitmap_raddr = bm_rd ? bm_addr : (busy_q ? desc_parent : best_q);

  tva_rf_64x64 u_bitmap (
    .clk    (clk_core),
    .wen    (store_write),
    .waddr  (store_node_q),
    .wdata  (node_map),
    .wmask  ('1),
    .ren    (bitmap_ren),
    .raddr  (bitmap_raddr),
    .rdata  (bitmap_rdata)
  );

  assign bm_data = bitmap_rdata;

  // target of node k against its parent's word
  assign take = tgt_valid && tgt_ready;
  assign target_token = tgt_data[17:0];
  assign target_node = tgt_data[29:24];
  assign target_last = tgt_data[31];

  assign parent_target = desc_rdata[17:0];
  assign parent_result_depth = desc_rdata[24:18];
  assign parent_accepted = desc_rdata[25];

  assign node_accepted = (target_count_q == '0)
                      || (parent_accepted && node_token_q == parent_target);
  assign node_depth = (target_count_q == '0) ? DEPTH_W'(1) : parent_result_depth + DEPTH_W'(1);

  assign target_bad = target_node != target_count_q[NODE_W-1:0]
                   || target_count_q >= tree_nodes_q
                   || target_last != (target_count_q == tree_nodes_q - DEPTH_W'(1));
  assign target_error = error_q || !tree_valid_q || target_bad;

  logic                  token_clk;

  tva_icg u_token_icg (
    .clk (clk_core),
    .en  (acc_state_q == ACC_PARENT),
    .se  (scan_en),
    .gclk(token_clk)
  );

  always_ff @(posedge token_clk) begin
    node_token_q <= desc_rdata[17:0];
  end

  // target count and error, one step a target
  logic                  target_clk;

  tva_icg u_target_icg (
    .clk (clk_core),
    .en  (take || tree_start || !rst_n),
    .se  (scan_en),
    .gclk(target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (!rst_n || tree_start) begin
      target_count_q <= '0;
      error_q <= 1'b0;
    end else begin
      target_count_q <= target_count_q + DEPTH_W'(1);
      error_q <= target_error;
    end
  end

  // deepest accepted node so far
  // The enable follows the descriptor macro's read of the parent, which arrives
  // about 220 ps into the cycle at SS.
  logic                  best_raise;
  logic                  best_clk;

  assign best_raise = take && node_accepted && node_depth > best_depth_q;

  tva_icg u_best_icg (
    .clk (clk_core),
    .en  (best_raise || tree_start || !rst_n),
    .se  (scan_en),
    .gclk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (!rst_n || tree_start) begin
      best_q <= '0;
      best_depth_q <= '0;
    end else begin
      best_q <= target_count_q[NODE_W-1:0];
      best_depth_q <= node_depth;
    end
  end

  // acceptance pass
  always_ff @(posedge clk_core) begin
    if (!rst_n || tree_start) begin
      acc_state_q <= ACC_IDLE;
      word_q <= '0;
      target_error_q <= 1'b0;
    end else begin
      target_error_q <= 1'b0;
      case (acc_state_q)
        ACC_IDLE: begin
          if (tree_loaded_q) begin
            acc_state_q <= ACC_DESC;
          end
        end
        ACC_DESC: begin
          acc_state_q <= ACC_PARENT;
        end
        ACC_PARENT: begin
          acc_state_q <= ACC_WAIT;
        end
        ACC_WAIT: begin
          if (take) begin
            if (target_last) begin
              acc_state_q <= target_error ? ACC_SEND : ACC_MAP;
              target_error_q <= target_error;
            end else begin
              acc_state_q <= ACC_DESC;
            end
          end
        end
        ACC_MAP: begin
          if (map_read) begin
            acc_state_q <= ACC_READ;
          end
        end
        ACC_READ: begin
          acc_state_q <= ACC_SEND;
        end
        ACC_SEND: begin
          if (acc_ready) begin
            word_q <= word_q + 2'd1;
            if (word_q == 2'd2) begin
              acc_state_q <= ACC_DONE;
            end
          end
        end
        ACC_DONE: begin
        end
      endcase
    end
  end

  logic                  path_clk;

  tva_icg u_path_icg (
    .clk (clk_core),
    .en  (acc_state_q == ACC_READ),
    .se  (scan_en),
    .gclk(path_clk)
  );

  always_ff @(posedge path_clk) begin
    path_map_q <= bitmap_rdata;
  end

  // path words, an empty path with the error bit after an error
  always_comb begin
    case (word_q)
      2'd0: word = error_q ? 32'h8000_0000 : {17'd0, best_depth_q, 2'd0, best_q};
      2'd1: word = error_q ? 32'd0 : path_map_q[31:0];
      default: word = error_q ? 32'd0 : path_map_q[63:32];
    endcase
  end

  assign acc_valid = acc_state_q == ACC_SEND;
  assign acc_data = word;
  assign tgt_ready = acc_state_q == ACC_WAIT;
  assign path_done = acc_state_q == ACC_DONE;

  assign tree_status = {3'd0, target_error_q, tree_fail_q, path_done, tree_valid_q, tree_loaded_q};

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

  // the center reads bitmaps only while a tree is loaded, and the packet and
  // the acceptance take turns on the descriptor macro
  assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed) !(bm_rd && busy_q));
  assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed) !(store_write && acc_state_q != ACC_IDLE));

  // a stored tree is replaced only after its path, or before its step has taken a target
  assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
                   tree_start && tree_loaded_q |-> acc_state_q == ACC_DONE
                                                   || (target_count_q == '0 && acc_state_q != ACC_MAP
                                                       && acc_state_q != ACC_READ && acc_state_q != ACC_SEND));

endmodule
