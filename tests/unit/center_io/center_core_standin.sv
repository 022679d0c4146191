// Behavioural stand-in for the center core: head tracking, slot ban check and in-order merges
module center_core_standin
  import tva_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  int                    qk_lag,
  input  int                    merge_gap,
  input  int                    slot_tail,

  input  logic                  hd_start,
  input  logic [HEAD_W-1:0]     hd_head,
  input  logic [DEPTH_W-1:0]    hd_nodes,
  input  logic                  hd_tree_ok,
  input  logic [DEPTH_W-1:0]    hd_complete,
  input  logic                  hd_end,
  output logic                  rb_free,
  output logic [4:0]            qk_groups_done,
  input  logic [1:0]            kv_write_next,
  output logic [1:0]            slot_read,

  input  logic                  pf_valid,
  input  logic [31:0]           pf_lse,
  input  logic                  pf_empty,
  input  logic                  pf_missing,

  input  logic                  mg_allow,
  output logic                  mg_valid,
  output logic [NODE_W-1:0]     mg_node,
  output logic [31:0]           mg_lse,
  output logic                  mg_err,
  output logic [HEAD_W-1:0]     mg_head
);

  localparam int MAX_HEADS = 256;

  // heads as the core learns them
  logic [HEAD_W-1:0]    head_number [MAX_HEADS];
  int                   head_nodes [MAX_HEADS];
  logic                 head_tree_ok [MAX_HEADS];
  int                   head_complete [MAX_HEADS];
  logic                 head_ended [MAX_HEADS];
  int                   started;
  int                   tail_count;
  logic                 busy;

  // prefix entries waiting for their merge
  logic                 pf_missing_queue [$];

  // merge pointer
  int                   merge_head;
  int                   merge_node;
  int                   since_merge;

  // group counts delayed by qk_lag
  logic [4:0]           groups_delay [64];

  function automatic logic [4:0] groups_now();
    int groups;
    if (started == 0) begin
      return 5'd0;
    end
    groups = (head_nodes[started - 1] + QN - 1) / QN;
    if (!head_tree_ok[started - 1] || head_ended[started - 1]) begin
      return 5'(groups);
    end
    return 5'(int'(hd_complete) / QN);
  endfunction

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      started <= 0;
      busy <= 1'b0;
      tail_count <= 0;
      rb_free <= 1'b1;
      merge_head <= 0;
      merge_node <= 0;
      since_merge <= 100;
      mg_valid <= 1'b0;
      slot_read <= '0;
      pf_missing_queue.delete();
      for (int i = 0; i < 64; i++) begin
        groups_delay[i] <= '0;
      end
    end else begin
      // head events
      if (hd_start) begin
        assert (!busy) else $error("hd_start while the stand-in core is busy");
        assert (rb_free) else $error("hd_start while rb_free is low");
        head_number[started] <= hd_head;
        head_nodes[started] <= int'(hd_nodes);
        head_tree_ok[started] <= hd_tree_ok;
        head_ended[started] <= 1'b0;
        started <= started + 1;
        busy <= 1'b1;
        rb_free <= 1'b0;
      end
      if (hd_end) begin
        assert (busy) else $error("hd_end without an open head");
        head_ended[started - 1] <= 1'b1;
        head_complete[started - 1] <= int'(hd_complete);
        tail_count <= slot_tail;
      end
      if (busy && head_ended[started - 1] && !hd_end && !hd_start) begin
        if (tail_count == 0) begin
          busy <= 1'b0;
          rb_free <= 1'b1;
        end else begin
          tail_count <= tail_count - 1;
        end
      end

      // group progress seen by the stream control
      groups_delay[0] <= hd_start ? 5'd0 : groups_now();
      for (int i = 1; i < 64; i++) begin
        groups_delay[i] <= hd_start ? 5'd0 : groups_delay[i - 1];
      end

      // reads of the K and V macros whenever no write is announced
      slot_read[0] <= !kv_write_next[0] && ($urandom_range(1, 0) == 1);
      slot_read[1] <= !kv_write_next[1] && ($urandom_range(1, 0) == 1);

      // prefix entries
      if (pf_valid) begin
        pf_missing_queue.push_back(pf_missing);
      end

      // merges in order
      mg_valid <= 1'b0;
      since_merge <= since_merge + 1;
      if (merge_head < started && pf_missing_queue.size() > 0 && mg_allow
          && since_merge >= merge_gap && since_merge >= 3
          && (head_ended[merge_head] || merge_node < int'(hd_complete))
          && $urandom_range(3, 0) != 0) begin
        mg_valid <= 1'b1;
        mg_node <= NODE_W'(merge_node);
        mg_head <= head_number[merge_head];
        mg_lse <= {8'h3F, head_number[merge_head], 10'd0, NODE_W'(merge_node)};
        mg_err <= !head_tree_ok[merge_head] || pf_missing_queue[0]
                  || (head_ended[merge_head] && merge_node >= head_complete[merge_head]);
        void'(pf_missing_queue.pop_front());
        since_merge <= 0;
        if (merge_node + 1 == head_nodes[merge_head]) begin
          merge_head <= merge_head + 1;
          merge_node <= 0;
        end else begin
          merge_node <= merge_node + 1;
        end
      end
    end
  end

  assign qk_groups_done = groups_delay[qk_lag];

endmodule
