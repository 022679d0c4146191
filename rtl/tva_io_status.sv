// Lacombe-TVA commands, status register and counters on clk_core
module tva_io_status
  import tva_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          scan_en,

  // commands, toggles of clk_cfg registers
  input  logic          cmd_close_tgl,
  input  logic          cmd_clear_tgl,
  input  logic          cfg_in_reset,
  output logic          close_step,

  // state and events
  input  logic [4:0]    tree_status,
  input  logic          heads_busy,
  input  logic          head_error,
  input  logic          pfx_drop,
  input  logic          stray_beat,
  input  logic          tree_taken,
  input  logic          head_out,
  input  logic          node_out,
  input  logic          pfx_dropped,

  // registers read by the configuration block
  output logic [31:0]   status,
  output logic [31:0]   count_heads,
  output logic [31:0]   count_nodes,
  output logic [31:0]   count_pfx_drop,
  output logic [31:0]   count_trees
);

  // command detection
  // While either domain is in reset the copies follow the toggles, so no reset makes a command.
  logic         close_sample;
  logic         close_copy;
  logic         clear_sample;
  logic         clear_copy;
  logic         taking;
  logic         clear_status;

  always_ff @(posedge clk_core) begin
    close_sample <= cmd_close_tgl;
    clear_sample <= cmd_clear_tgl;
    if (!rst_n || cfg_in_reset) begin
      close_copy <= cmd_close_tgl;
      clear_copy <= cmd_clear_tgl;
    end else begin
      close_copy <= close_sample;
      clear_copy <= clear_sample;
    end
  end

  assign taking = rst_n && !cfg_in_reset;
  assign close_step = taking && close_sample != close_copy;
  assign clear_status = taking && clear_sample != clear_copy;

  // events
  // Events are registered before they reach the status bits and counters, because several
  // of them are decoded from the stream ports in the same cycle.
  logic         head_error_q;
  logic         pfx_drop_q;
  logic         stray_beat_q;
  logic         tree_taken_q;
  logic         head_out_q;
  logic         node_out_q;
  logic         pfx_dropped_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_error_q <= 1'b0;
      pfx_drop_q <= 1'b0;
      stray_beat_q <= 1'b0;
      tree_taken_q <= 1'b0;
      head_out_q <= 1'b0;
      node_out_q <= 1'b0;
      pfx_dropped_q <= 1'b0;
    end else begin
      head_error_q <= head_error;
      pfx_drop_q <= pfx_drop;
      stray_beat_q <= stray_beat;
      tree_taken_q <= tree_taken;
      head_out_q <= head_out;
      node_out_q <= node_out;
      pfx_dropped_q <= pfx_dropped;
    end
  end

  // status bits
  logic [3:0]   state_bits;
  logic [4:0]   sticky_bits;
  logic [4:0]   sticky_set;

  // an event in the cycle of clear_status survives it
  assign sticky_set = {stray_beat_q, tree_status[4], pfx_drop_q, head_error_q, tree_status[3]};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state_bits <= '0;
      sticky_bits <= '0;
    end else begin
      state_bits <= {heads_busy, tree_status[2:0]};
      sticky_bits <= sticky_set | (clear_status ? 5'd0 : sticky_bits);
    end
  end

  assign status = {19'd0, sticky_bits, 4'd0, state_bits};

  // counters, each on a gate that opens for its event and in reset
  logic [3:0]         count_event;
  logic [3:0][31:0]   count;

  assign count_event = {tree_taken_q, pfx_dropped_q, node_out_q, head_out_q};

  for (genvar c = 0; c < 4; c++) begin : g_counter
    logic        count_clk;
    logic [31:0] value;

    tva_icg u_icg (
      .clk (clk_core),
      .en  (count_event[c] || !rst_n),
      .se  (scan_en),
      .gclk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[c] = value;
  end

  assign count_heads = count[0];
  assign count_nodes = count[1];
  assign count_pfx_drop = count[2];
  assign count_trees = count[3];

endmodule
