// Lacombe-TVA prefix pairing: partials matched to heads by head number and node index
//
// We keep an expected pair, the next node of the oldest head whose partials are not all
// taken, and compare the partial in front of us with it by head distance. Each node then
// gets exactly four slices pushed to the tiles, real or zero, and one entry to the core.
// A partial that cannot be decided yet stays in the hubs' prefix lanes with pfx_ready low.
module tva_io_prefix
  import tva_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,

  // prefix port, reserved user bit left out
  input  logic                    pfx_valid,
  output logic                    pfx_ready,
  input  logic [PFX_USER_W-2:0]   pfx_user,

  // slice pushes to the tiles
  output logic                    pc_push,
  output logic                    pc_zero,
  output logic [1:0]              pc_beat,

  // prefix entries to the core
  output logic                    pf_valid,
  output logic [31:0]             pf_lse,
  output logic                    pf_empty,
  output logic                    pf_missing,
  input  logic                    mg_valid,

  // expected head
  input  logic                    pair_known,
  input  logic [HEAD_W-1:0]       pair_head,
  input  logic [DEPTH_W-1:0]      pair_nodes,
  input  logic                    pair_use_prefix,
  input  logic                    pair_tree_ok,
  input  logic                    pair_open,
  input  logic [DEPTH_W-1:0]      pair_complete,
  output logic                    pair_advance,

  // events
  output logic                    drop_event,
  output logic                    missing_event
);

  localparam logic [31:0] LSE_NEG_INF = 32'hFF80_0000;

  // user register, held with the hubs' prefix lanes
  logic [PFX_USER_W-2:0]  user_q;
  logic                   held;

  always_ff @(posedge clk_core) begin
    if (pfx_ready) begin
      user_q <= pfx_user;
    end
  end

  // candidate beat
  logic                   cand_valid;
  logic [PFX_USER_W-2:0]  cand_user;
  logic [31:0]            cand_lse;
  logic [HEAD_W-1:0]      cand_head;
  logic [NODE_W-1:0]      cand_node;
  logic                   cand_empty;

  assign cand_valid = pfx_ready ? pfx_valid : held;
  assign cand_user = pfx_ready ? pfx_user : user_q;
  assign cand_lse = cand_user[31:0];
  assign cand_head = cand_user[39:32];
  assign cand_node = cand_user[45:40];
  assign cand_empty = cand_user[46];

  // pairing state
  logic [1:0]             port_beat;
  logic                   take_active;
  logic                   take_zero;
  logic                   drop_active;
  logic                   zero_active;
  logic [1:0]             zero_beat;
  logic [NODE_W-1:0]      pair_node;
  logic [3:0]             ahead;

  // comparison with the expected pair
  logic [HEAD_W-1:0]      distance;
  logic                   same_head;
  logic                   earlier;
  logic                   matched;
  logic                   node_error;
  logic                   node_known;
  logic                   node_last;
  logic                   slot_free;

  assign distance = cand_head - pair_head;
  assign same_head = distance == '0;
  assign earlier = distance[HEAD_W-1] || (same_head && cand_node < pair_node);
  assign matched = same_head && cand_node == pair_node;
  assign node_error = !pair_tree_ok || DEPTH_W'(pair_node) >= pair_complete;
  assign node_known = !pair_open || !pair_tree_ok || DEPTH_W'(pair_node) < pair_complete;
  assign node_last = pair_node == NODE_W'(pair_nodes - DEPTH_W'(1));
  // each tile prefix FIFO has eight entries
  assign slot_free = !ahead[3];

  // decision
  logic                   consume;
  logic                   push;
  logic [1:0]             push_beat;
  logic                   push_zero;
  logic                   take_start;
  logic                   zero_start;
  logic                   drop;
  logic                   node_done;
  logic                   missing_flag;

  always_comb begin
    consume = 1'b0;
    push = 1'b0;
    push_beat = port_beat;
    push_zero = 1'b1;
    take_start = 1'b0;
    zero_start = 1'b0;
    drop = 1'b0;
    if (take_active) begin
      if (cand_valid) begin
        push = 1'b1;
        push_zero = take_zero;
        consume = 1'b1;
      end
    end else begin
      if (drop_active && cand_valid) begin
        consume = 1'b1;
      end
      if (zero_active) begin
        push = 1'b1;
        push_beat = zero_beat;
      end else if (!drop_active && pair_known) begin
        if (!pair_use_prefix) begin
          zero_start = slot_free;
        end else if (cand_valid) begin
          if (earlier) begin
            drop = 1'b1;
            consume = 1'b1;
          end else if (node_known && slot_free) begin
            take_start = matched;
            zero_start = !matched;
            consume = matched;
          end
        end
      end
      if (take_start) begin
        push = 1'b1;
        push_zero = node_error;
      end
      if (zero_start) begin
        push = 1'b1;
        push_beat = 2'd0;
      end
    end
  end

  assign node_done = push && push_beat == 2'd3;
  assign pair_advance = node_done && node_last;
  assign missing_flag = pair_use_prefix && !node_error;

  // pushes and entries
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pc_push <= 1'b0;
      pf_valid <= 1'b0;
    end else begin
      pc_push <= push;
      pf_valid <= node_done;
    end
  end

  always_ff @(posedge clk_core) begin
    pc_beat <= push_beat;
    pc_zero <= push_zero;
    if (take_start) begin
      pf_lse <= node_error ? LSE_NEG_INF : cand_lse;
      pf_empty <= node_error || cand_empty;
      pf_missing <= 1'b0;
      take_zero <= node_error;
    end else if (zero_start) begin
      pf_lse <= LSE_NEG_INF;
      pf_empty <= !missing_flag;
      pf_missing <= missing_flag;
    end
  end

  // pairing progress
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pfx_ready <= 1'b0;
      held <= 1'b0;
      port_beat <= '0;
      take_active <= 1'b0;
      drop_active <= 1'b0;
      zero_active <= 1'b0;
      zero_beat <= '0;
      pair_node <= '0;
      ahead <= '0;
    end else begin
      held <= cand_valid && !consume;
      pfx_ready <= !(cand_valid && !consume) && pair_known && pair_use_prefix && !pair_advance;
      port_beat <= port_beat + 2'(consume);
      if (take_start) begin
        take_active <= 1'b1;
      end else if (consume && port_beat == 2'd3) begin
        take_active <= 1'b0;
      end
      if (drop) begin
        drop_active <= 1'b1;
      end else if (consume && port_beat == 2'd3) begin
        drop_active <= 1'b0;
      end
      if (zero_start) begin
        zero_active <= 1'b1;
        zero_beat <= 2'd1;
      end else if (zero_active) begin
        zero_active <= zero_beat != 2'd3;
        zero_beat <= zero_beat + 2'd1;
      end
      if (node_done) begin
        pair_node <= node_last ? '0 : pair_node + NODE_W'(1);
      end
      ahead <= ahead + 4'(take_start || zero_start) - 4'(mg_valid);
    end
  end

  assign drop_event = drop;
  assign missing_event = zero_start && pair_use_prefix;

endmodule
