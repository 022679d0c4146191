// Lacombe-TVA egress control: merged slices into the egress FIFO beside the pins
//
// Every merge the core issues is remembered with its LSE and error flag, and its four slices
// are pushed beat by beat once the tiles' merge lanes have produced them. A push registers
// the beat's slices in the hubs' lane stages and its sideband in ours, and the next cycle
// writes the whole beat into our FIFO, whose head drives the egress pins. We count every beat
// from its push to its pop and push only while fewer than three are in flight, which covers
// the round trip at one beat a cycle and keeps egr_tready inside the center.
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

  // hub lane stages
  output logic                    ec_push,
  output logic [1:0]              ec_beat,
  input  logic [HUBS*128-1:0]     egr_lanes,

  // egress port
  output logic                    egr_tvalid,
  input  logic                    egr_tready,
  output logic [511:0]            egr_tdata,
  output logic [EGR_USER_W-1:0]   egr_tuser,
  output logic                    egr_tlast,
  output logic                    egress_busy,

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
  logic [1:0]           in_flight;
  logic [1:0]           beat;
  logic                 node_pushed;
  logic                 head_error;

  assign ec_push = egress_ready && in_flight != 2'd3;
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

  // beats in flight, from push to pop
  logic [1:0]           flight_hold;
  logic [1:0]           flight_ready;

  assign flight_hold = in_flight + 2'(ec_push);
  assign flight_ready = flight_hold - 2'(egr_tvalid);
  assign egress_busy = in_flight != '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= egr_tready ? flight_ready : flight_hold;
    end
  end

  // sideband lane stage, in step with the hubs'
  logic                 lane_valid;
  logic [EGR_USER_W-1:0] lane_user;
  logic                 lane_last;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      lane_valid <= ec_push;
      lane_last <= ec_push && beat_final;
    end
  end

  always_ff @(posedge clk_core) begin
    lane_user <= push_user;
  end

  // FIFO: the port registers and two entries behind them
  localparam int ENTRY_W = 1 + EGR_USER_W + 512;

  logic [ENTRY_W-1:0]   lane_entry;
  logic [ENTRY_W-1:0]   queue [2];
  logic                 queue_write;
  logic                 queue_read;
  logic [1:0]           queue_count;
  logic                 queued;

  assign lane_entry = {lane_last, lane_user, egr_lanes};
  assign queued = queue_count != '0;

  // One gate an entry. Its enable is formed from registers only, so egr_tready never
  // reaches it.
  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic               queue_clk;
    logic [ENTRY_W-1:0] entry;

    tva_icg u_icg (
      .clk (clk_core),
      .en  (lane_valid && (queue_write == 1'(e))),
      .se  (scan_en),
      .gclk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      entry <= lane_entry;
    end

    assign queue[e] = entry;
  end

  // pops
  logic                 pop;
  logic [1:0]           pop_beat;

  assign pop = egr_tvalid && egr_tready;

  // Every next state is formed from our registers and the lane stages, and egr_tready
  // only selects between the popped and the held one. A beat goes into the queue unless
  // the port registers take it, and the queue is never filled while they are empty.
  logic                 ready_write;
  logic                 hold_write;
  logic [1:0]           ready_queued;
  logic [1:0]           hold_queued;
  logic [ENTRY_W-1:0]   ready_entry;
  logic [ENTRY_W-1:0]   hold_entry;

  assign ready_write = lane_valid && queued;
  assign hold_write = lane_valid && egr_tvalid;
  assign ready_queued = queue_count + 2'(ready_write) - 2'(queued);
  assign hold_queued = queue_count + 2'(hold_write);
  assign ready_entry = queued ? queue[queue_read] : lane_entry;
  assign hold_entry = egr_tvalid ? {egr_tlast, egr_tuser, egr_tdata} : lane_entry;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      egr_tvalid <= 1'b0;
      egr_tlast <= 1'b0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
      pop_beat <= '0;
    end else begin
      egr_tvalid <= egr_tready ? (queued || lane_valid) : (egr_tvalid || lane_valid);
      egr_tlast <= egr_tready ? ready_entry[ENTRY_W-1] : hold_entry[ENTRY_W-1];
      queue_write <= queue_write ^ (egr_tready ? ready_write : hold_write);
      queue_read <= queue_read ^ (egr_tready && queued);
      queue_count <= egr_tready ? ready_queued : hold_queued;
      pop_beat <= pop_beat + 2'(pop);
    end
  end

  always_ff @(posedge clk_core) begin
    {egr_tuser, egr_tdata} <= egr_tready ? ready_entry[ENTRY_W-2:0] : hold_entry[ENTRY_W-2:0];
  end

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

  assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
                   in_flight == 2'(lane_valid) + 2'(egr_tvalid) + queue_count);
  assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed) !queued || egr_tvalid);

  assign node_out = pop && pop_beat == 2'd3;
  assign head_out = pop && egr_tlast;

endmodule
