// Lacombe-TVA head table: heads from their start on the ingress until their last egress beat
module tva_io_heads
  import tva_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // head start and end from the ingress parser
  input  logic                  push,
  input  logic [HEAD_W-1:0]     push_head,
  input  logic [DEPTH_W-1:0]    push_nodes,
  input  logic                  push_use_prefix,
  input  logic                  push_tree_ok,
  input  logic                  close,
  input  logic [DEPTH_W-1:0]    close_complete,
  input  logic                  close_malformed,
  input  logic [DEPTH_W-1:0]    live_complete,

  // head expected by prefix pairing
  input  logic                  pair_advance,
  output logic                  pair_known,
  output logic [HEAD_W-1:0]     pair_head,
  output logic [DEPTH_W-1:0]    pair_nodes,
  output logic                  pair_use_prefix,
  output logic                  pair_tree_ok,
  output logic                  pair_open,
  output logic [DEPTH_W-1:0]    pair_complete,

  // head at the egress
  input  logic                  egress_advance,
  output logic [HEAD_W-1:0]     egress_head,
  output logic [DEPTH_W-1:0]    egress_nodes,
  output logic                  egress_malformed,
  output logic                  egress_tree_ok,

  output logic                  heads_full,
  output logic                  heads_empty
);

  localparam int ENTRIES = 4;

  logic [HEAD_W-1:0]   entry_head [ENTRIES];
  logic [DEPTH_W-1:0]  entry_nodes [ENTRIES];
  logic                entry_use_prefix [ENTRIES];
  logic                entry_tree_ok [ENTRIES];
  logic [DEPTH_W-1:0]  entry_complete [ENTRIES];
  logic                entry_malformed [ENTRIES];

  // pointers carry one wrap bit
  logic [2:0]          start_ptr;
  logic [2:0]          pair_ptr;
  logic [2:0]          egress_ptr;
  logic [2:0]          newest_ptr;
  logic                newest_open;

  assign newest_ptr = start_ptr - 3'd1;

  // entries, written at the head's start and at its end
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                opening;
    logic                closing;
    logic                open_clk;
    logic                close_clk;
    logic [HEAD_W-1:0]   head;
    logic [DEPTH_W-1:0]  nodes;
    logic                use_prefix;
    logic                tree_ok;
    logic [DEPTH_W-1:0]  complete;
    logic                malformed;

    assign opening = push && (start_ptr[1:0] == 2'(e));
    assign closing = close && (newest_ptr[1:0] == 2'(e));

    tva_icg u_open_icg (
      .clk (clk_core),
      .en  (opening),
      .se  (scan_en),
      .gclk(open_clk)
    );

    tva_icg u_close_icg (
      .clk (clk_core),
      .en  (closing),
      .se  (scan_en),
      .gclk(close_clk)
    );

    always_ff @(posedge open_clk) begin
      head <= push_head;
      nodes <= push_nodes;
      use_prefix <= push_use_prefix;
      tree_ok <= push_tree_ok;
    end

    always_ff @(posedge close_clk) begin
      complete <= close_complete;
      malformed <= close_malformed;
    end

    assign entry_head[e] = head;
    assign entry_nodes[e] = nodes;
    assign entry_use_prefix[e] = use_prefix;
    assign entry_tree_ok[e] = tree_ok;
    assign entry_complete[e] = complete;
    assign entry_malformed[e] = malformed;
  end

  // pointers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      start_ptr <= '0;
      pair_ptr <= '0;
      egress_ptr <= '0;
      newest_open <= 1'b0;
    end else begin
      start_ptr <= start_ptr + 3'(push);
      if (pair_advance) begin
        pair_ptr <= pair_ptr + 3'd1;
      end
      egress_ptr <= egress_ptr + 3'(egress_advance);
      if (push) begin
        newest_open <= 1'b1;
      end else if (close) begin
        newest_open <= 1'b0;
      end
    end
  end

  // pairing view
  assign pair_known = pair_ptr != start_ptr;
  assign pair_head = entry_head[pair_ptr[1:0]];
  assign pair_nodes = entry_nodes[pair_ptr[1:0]];
  assign pair_use_prefix = entry_use_prefix[pair_ptr[1:0]];
  assign pair_tree_ok = entry_tree_ok[pair_ptr[1:0]];
  assign pair_open = newest_open && pair_ptr == newest_ptr;
  assign pair_complete = pair_open ? live_complete : entry_complete[pair_ptr[1:0]];

  // egress view
  assign egress_head = entry_head[egress_ptr[1:0]];
  assign egress_nodes = entry_nodes[egress_ptr[1:0]];
  assign egress_malformed = entry_malformed[egress_ptr[1:0]];
  assign egress_tree_ok = entry_tree_ok[egress_ptr[1:0]];

  assign heads_full = start_ptr == {~egress_ptr[2], egress_ptr[1:0]};
  assign heads_empty = start_ptr == egress_ptr;

endmodule
