// Lacombe-TVA egress control: merged slices into the hubs' egress FIFOs and the stream sideband
//
// Every merge the core issues is remembered with its LSE and error flag, and its four slices
// are pushed beat by beat once the tiles' merge lanes have produced them. Our two-entry
// sideband FIFO is pushed and popped in the same cycles as the hubs' data FIFOs. We push only
// while it holds fewer than two beats, so egr_tready reaches nothing but the pop, and the pop
// only selects between next states formed from our registers.
module tva_io_egress
  import tva_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // merges from the core
  input  logic                    mg_valid,
  input  logic [NODE_W-1:0]       mg_node,
  input  logic [31:0]             mg_lse,
  input  logic                    mg_err,
  output logic                    mg_allow,

  // hub egress FIFOs
  output logic                    ec_push,
  output logic [1:0]              ec_beat,

  // egress port
  output logic                    egr_tvalid,
  input  logic                    egr_tready,
  output logic [EGR_USER_W-1:0]   egr_tuser,
  output logic                    egr_tlast,

  // head at the egress
  input  logic [HEAD_W-1:0]       egress_head,
  input  logic [DEPTH_W-1:0]      egress_nodes,
  input  logic                    egress_malformed,
  input  logic                    egress_tree_ok,
  output logic                    egress_advance,

  // events
  output logic                    node_out,
  output logic                    head_out
);

  // slices are ready MRG_LAT + 1 cycles after mg_valid
  logic [MRG_LAT-1:0]   merge_delay;
  logic                 merge_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      merge_delay <= '0;
    end else begin
      merge_delay <= {merge_delay[MRG_LAT-2:0], mg_valid};
    end
  end

  assign merge_ready = merge_delay[MRG_LAT-1];

  // merged nodes, at most four in the tiles' output FIFOs
  logic [NODE_W-1:0]    merged_node [4];
  logic [31:0]          merged_lse [4];
  logic                 merged_err [4];
  logic [1:0]           merge_wr;
  logic [1:0]           merge_rd;

  for (genvar e = 0; e < 4; e++) begin : g_merged
    logic               merged_clk;
    logic [NODE_W-1:0]  node;
    logic [31:0]        lse;
    logic               err;

    tva_icg u_icg (
      .clk (clk_core),
      .en  (mg_valid && (merge_wr == 2'(e))),
      .se  (scan_en),
      .gclk(merged_clk)
    );

    always_ff @(posedge merged_clk) begin
      node <= mg_node;
      lse <= mg_lse;
      err <= mg_err;
    end

    assign merged_node[e] = node;
    assign merged_lse[e] = lse;
    assign merged_err[e] = err;
  end

  // push control
  logic [2:0]           outstanding;
  logic [2:0]           outstanding_next;
  logic [2:0]           ready_count;
  logic [2:0]           ready_next;
  logic                 egress_ready;
  logic                 side_full;
  logic [1:0]           beat;
  logic                 node_pushed;
  logic                 head_error;

  assign ec_push = egress_ready && !side_full;
  assign ec_beat = beat;
  assign node_pushed = ec_push && beat == 2'd3;
  assign outstanding_next = outstanding + 3'(mg_valid) - 3'(node_pushed);
  assign ready_next = ready_count + 3'(merge_ready) - 3'(node_pushed);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      merge_wr <= '0;
      merge_rd <= '0;
      outstanding <= '0;
      ready_count <= '0;
      egress_ready <= 1'b0;
      mg_allow <= 1'b0;
      beat <= '0;
      head_error <= 1'b0;
    end else begin
      merge_wr <= merge_wr + 2'(mg_valid);
      merge_rd <= merge_rd + 2'(node_pushed);
      outstanding <= outstanding_next;
      ready_count <= ready_next;
      egress_ready <= ready_next != '0;
      mg_allow <= outstanding_next < 3'd4;
      beat <= beat + 2'(ec_push);
      if (ec_push) begin
        head_error <= !egress_advance && (head_error || merged_err[merge_rd]);
      end
    end
  end

  // sideband of the beat being pushed
  logic                 node_final;
  logic                 beat_final;
  logic [EGR_USER_W-1:0] push_user;

  assign node_final = merged_node[merge_rd] == NODE_W'(egress_nodes - DEPTH_W'(1));
  assign beat_final = beat == 2'd3 && node_final;
  assign egress_advance = ec_push && beat_final;
  assign push_user = {beat_final && (egress_malformed || !egress_tree_ok || head_error || merged_err[merge_rd]),
                      merged_err[merge_rd], merged_node[merge_rd], egress_head, merged_lse[merge_rd]};

  // sideband FIFO, head entry drives the port
  logic [EGR_USER_W-1:0] second_user;
  logic                 second_last;
  logic                 pop;
  logic [1:0]           count;
  logic [1:0]           count_hold;
  logic [1:0]           count_ready;
  logic [1:0]           pop_beat;

  assign pop = egr_tvalid && egr_tready;
  assign count = {side_full, egr_tvalid && !side_full};
  assign count_hold = count + 2'(ec_push);
  assign count_ready = count_hold - 2'(egr_tvalid);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      egr_tvalid <= 1'b0;
      side_full <= 1'b0;
      pop_beat <= '0;
    end else begin
      egr_tvalid <= egr_tready ? (count_ready != '0) : (count_hold != '0);
      side_full <= egr_tready ? (count_ready == 2'd2) : (count_hold == 2'd2);
      pop_beat <= pop_beat + 2'(pop);
    end
  end

  // head entry if popped (taken only when valid) and if held
  logic [EGR_USER_W-1:0] ready_user;
  logic                 ready_last;
  logic [EGR_USER_W-1:0] hold_user;
  logic                 hold_last;
  logic                 load_empty;

  assign load_empty = ec_push && !egr_tvalid;

  always_comb begin
    hold_user = load_empty ? push_user : egr_tuser;
    hold_last = load_empty ? beat_final : egr_tlast;
    if (!egr_tvalid) begin
      ready_user = hold_user;
      ready_last = hold_last;
    end else if (side_full) begin
      ready_user = second_user;
      ready_last = second_last;
    end else if (ec_push) begin
      ready_user = push_user;
      ready_last = beat_final;
    end else begin
      ready_user = egr_tuser;
      ready_last = egr_tlast;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      egr_tlast <= 1'b0;
    end else begin
      egr_tlast <= egr_tready ? ready_last : hold_last;
    end
  end

  always_ff @(posedge clk_core) begin
    egr_tuser <= egr_tready ? ready_user : hold_user;
    if (ec_push) begin
      second_user <= push_user;
      second_last <= beat_final;
    end
  end

  assign node_out = pop && pop_beat == 2'd3;
  assign head_out = pop && egr_tlast;

endmodule
