// Lacombe-TVA prefix pairing: partials matched to heads by head number and node index
//
// We keep an expected pair, the next node of the oldest head whose partials are not all
// taken, and compare the partial in front of us with it by head distance. Each node then
// gets exactly four slices pushed to the tiles, real or zero, and one entry to the core.
// The first beat of a partial is decided from our user register in the cycle after it was
// taken, with pfx_ready low, and it waits there and in the hubs' prefix lanes until then.
// The other three beats follow the decision as they arrive, so the port input reaches our
// registers through a gate or two and a partial takes five cycles.
module tva_io_prefix
  import tva_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,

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
  logic                   accept;

  assign accept = pfx_valid && pfx_ready;

  always_ff @(posedge clk_core) begin
    if (pfx_ready) begin
      user_q <= pfx_user;
    end
  end

  // held first beat
  logic [31:0]            cand_lse;
  logic [HEAD_W-1:0]      cand_head;
  logic [NODE_W-1:0]      cand_node;
  logic                   cand_empty;

  assign cand_lse = user_q[31:0];
  assign cand_head = user_q[39:32];
  assign cand_node = user_q[45:40];
  assign cand_empty = user_q[46];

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

  // decision on our registers
  logic                   consume_held;
  logic                   streaming;
  logic                   push_own;
  logic [1:0]             push_beat;
  logic                   push_zero;
  logic                   take_start;
  logic                   zero_start;
  logic                   drop;
  logic                   missing_flag;

  assign streaming = take_active || drop_active;

  always_comb begin
    consume_held = 1'b0;
    push_own = 1'b0;
    push_beat = port_beat;
    push_zero = 1'b1;
    take_start = 1'b0;
    zero_start = 1'b0;
    drop = 1'b0;
    if (take_active) begin
      push_zero = take_zero;
    end else if (!drop_active) begin
      if (zero_active) begin
        push_own = 1'b1;
        push_beat = zero_beat;
      end else if (pair_known) begin
        if (!pair_use_prefix) begin
          zero_start = slot_free;
        end else if (held) begin
          if (earlier) begin
            drop = 1'b1;
            consume_held = 1'b1;
          end else if (node_known && slot_free) begin
            take_start = matched;
            zero_start = !matched;
            consume_held = matched;
          end
        end
      end
      if (take_start) begin
        push_own = 1'b1;
        push_zero = node_error;
      end
      if (zero_start) begin
        push_own = 1'b1;
        push_beat = 2'd0;
      end
    end
  end

  assign missing_flag = pair_use_prefix && !node_error;

  // effect of a port beat
  // Every register that a beat of the port changes takes one of two next values formed from
  // our registers, and accept only selects between them.
  logic                   port_last;
  logic                   own_done;
  logic                   take_done;
  logic                   own_advance;
  logic                   take_advance;
  logic                   node_done;
  logic                   pairing;
  logic                   ready_taken;
  logic                   ready_idle;

  assign port_last = port_beat == 2'd3;
  assign own_done = push_own && push_beat == 2'd3;
  assign take_done = take_active && port_last;
  assign own_advance = own_done && node_last;
  assign take_advance = take_done && node_last;
  assign node_done = own_done || (accept && take_done);
  assign pair_advance = own_advance || (accept && take_advance);

  assign pairing = pair_known && pair_use_prefix;
  assign ready_taken = pairing && !own_advance && !take_advance && (streaming || (held && consume_held));
  assign ready_idle = pairing && !own_advance && (streaming || !held || consume_held);

  // pushes and entries
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pc_push <= 1'b0;
      pf_valid <= 1'b0;
    end else begin
      pc_push <= push_own || (accept && take_active);
      pf_valid <= node_done;
    end
  end

  always_ff @(posedge clk_core) begin
    pc_beat <= push_beat;
    pc_zero <= push_zero;
    if (take_start) begin
      take_zero <= node_error;
    end
  end

  logic                   entry_clk;

  tva_icg u_entry_icg (
    .clk (clk_core),
    .en  (take_start || zero_start),
    .se  (scan_en),
    .gclk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (take_start) begin
      pf_lse <= node_error ? LSE_NEG_INF : cand_lse;
      pf_empty <= node_error || cand_empty;
      pf_missing <= 1'b0;
    end else begin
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
      held <= accept ? !streaming : (held && !consume_held);
      pfx_ready <= accept ? ready_taken : ready_idle;
      if (consume_held || (accept && streaming)) begin
        port_beat <= port_beat + 2'd1;
      end
      take_active <= take_start || (take_active && !(accept && port_last));
      drop_active <= drop || (drop_active && !(accept && port_last));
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
