// Merge lane of the tile with its prefix and output FIFOs.
// A merge reads dims 2j and 2j+1 of one node's accumulators in the j-th cycle of the
// merge, with the same dims of the prefix FIFO head, which is popped in the first
// cycle and held for the rest. It scales them in two tva_merge_dim units and
// writes the two BF16 results into the output FIFO entry that is being filled. The
// output FIFO shifts toward entry 0, which drives the tile's out_data.
module tva_tile_merge
  import tva_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               pfx_wr,
  input  logic [127:0]                       pfx_data,

  input  logic                               mrg_valid,
  input  logic                               mrg_bank,
  input  logic [QW-1:0]                      mrg_node,
  input  logic [WEIGHT_W-1:0]                mrg_wacc,
  input  logic [WEIGHT_W-1:0]                mrg_wpfx,
  input  logic [1:0][QN-1:0][7:0][ACC_W-1:0] accumulator,

  input  logic                               out_pop,
  output logic                               out_valid,
  output logic [127:0]                       out_data
);

  localparam int PFX_DEPTH = 8;
  localparam int OUT_DEPTH = 4;

  // read steps
  logic [3:1] read_step;
  logic       reading;
  logic [1:0] read_piece;
  logic       pfx_pop;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_step <= '0;
    end else begin
      read_step <= {read_step[2:1], mrg_valid};
    end
  end

  assign reading = mrg_valid || (|read_step);
  assign read_piece = {read_step[3] || read_step[2], read_step[3] || read_step[1]};
  assign pfx_pop = mrg_valid;

  // merge command
  logic                command_clk;
  logic                command_bank;
  logic [QW-1:0]       command_node;
  logic [WEIGHT_W-1:0] command_wacc;
  logic [WEIGHT_W-1:0] command_wpfx;
  logic                read_bank;
  logic [QW-1:0]       read_node;

  tva_icg u_command_icg (
    .clk (clk_core),
    .en  (mrg_valid),
    .se  (scan_en),
    .gclk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_bank <= mrg_bank;
    command_node <= mrg_node;
    command_wacc <= mrg_wacc;
    command_wpfx <= mrg_wpfx;
  end

  assign read_bank = mrg_valid ? mrg_bank : command_bank;
  assign read_node = mrg_valid ? mrg_node : command_node;

  // prefix FIFO
  logic [2:0]                       pfx_write_ptr;
  logic [2:0]                       pfx_read_ptr;
  logic [PFX_DEPTH-1:0][7:0][15:0]  pfx_entry;

  for (genvar e = 0; e < PFX_DEPTH; e++) begin : g_pfx_entry
    logic         write;
    logic         entry_clk;
    logic [127:0] slice;

    assign write = pfx_wr && (pfx_write_ptr == 3'(e));

    tva_icg u_icg (
      .clk (clk_core),
      .en  (write),
      .se  (scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slice <= pfx_data;
    end

    assign pfx_entry[e] = slice;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pfx_write_ptr <= '0;
      pfx_read_ptr <= '0;
    end else begin
      if (pfx_wr) begin
        pfx_write_ptr <= pfx_write_ptr + 3'd1;
      end
      if (pfx_pop) begin
        pfx_read_ptr <= pfx_read_ptr + 3'd1;
      end
    end
  end

  // lane registers
  logic                   lane_clk;
  logic                   lane_valid;
  logic [1:0][ACC_W-1:0]  lane_acc;
  logic [1:0][15:0]       lane_pfx;

  tva_icg u_lane_icg (
    .clk (clk_core),
    .en  (reading),
    .se  (scan_en),
    .gclk(lane_clk)
  );

  // The head is popped in the merge's first cycle, so the center may count its
  // entry free at once; dims 2 to 7 wait here for the later pieces.
  logic             rest_clk;
  logic [5:0][15:0] pfx_rest;

  tva_icg u_rest_icg (
    .clk (clk_core),
    .en  (mrg_valid),
    .se  (scan_en),
    .gclk(rest_clk)
  );

  always_ff @(posedge rest_clk) begin
    pfx_rest <= pfx_entry[pfx_read_ptr][7:2];
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane_read
    always_ff @(posedge lane_clk) begin
      lane_acc[l] <= accumulator[read_bank][read_node][{read_piece, 1'(l)}];
      if (mrg_valid) begin
        lane_pfx[l] <= pfx_entry[pfx_read_ptr][l];
      end else if (read_piece == 2'd1) begin
        lane_pfx[l] <= pfx_rest[l];
      end else if (read_piece == 2'd2) begin
        lane_pfx[l] <= pfx_rest[2 + l];
      end else begin
        lane_pfx[l] <= pfx_rest[4 + l];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= reading;
    end
  end

  // merge units
  logic [1:0]       dim_valid;
  logic [1:0][15:0] dim_bf16;

  for (genvar l = 0; l < 2; l++) begin : g_dim
    tva_merge_dim u_dim (
      .clk_core (clk_core),
      .rst_n    (rst_n),
      .in_valid (lane_valid),
      .acc      (lane_acc[l]),
      .wacc     (command_wacc),
      .pfx      (lane_pfx[l]),
      .wpfx     (command_wpfx),
      .out_valid(dim_valid[l]),
      .out_bf16 (dim_bf16[l])
    );
  end

  // pad stages
  // The pads bring out_valid to MRG_LAT cycles after the mrg_valid pin. The other
  // six cycles are the input register, the three later reads, the lane register and
  // the FIFO write.
  localparam int PAD_STAGES = MRG_LAT - MERGE_DIM_LAT - 6;

  logic [PAD_STAGES-1:0]       pad_valid;
  logic [PAD_STAGES-1:0][31:0] pad_data;

  for (genvar s = 0; s < PAD_STAGES; s++) begin : g_pad
    logic        load;
    logic        stage_clk;
    logic [31:0] data;
    logic [31:0] data_d;

    if (s == 0) begin : g_first
      assign load = dim_valid[0];
      assign data_d = dim_bf16;
    end else begin : g_next
      assign load = pad_valid[s-1];
      assign data_d = pad_data[s-1];
    end

    tva_icg u_icg (
      .clk (clk_core),
      .en  (load),
      .se  (scan_en),
      .gclk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= data_d;
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        pad_valid[s] <= 1'b0;
      end else begin
        pad_valid[s] <= load;
      end
    end

    assign pad_data[s] = data;
  end

  // output FIFO control
  logic                 write_valid;
  logic [1:0]           write_chunk;
  logic                 commit;
  logic                 pop;
  logic [OUT_DEPTH-1:0] out_full;
  logic [OUT_DEPTH-1:0] kept;
  logic [OUT_DEPTH-1:0] target;

  assign write_valid = pad_valid[PAD_STAGES-1];
  assign commit = write_valid && (write_chunk == 2'd3);
  assign pop = out_pop && out_full[0];
  assign kept = pop ? {1'b0, out_full[OUT_DEPTH-1:1]} : out_full;
  assign target = ~kept & {kept[OUT_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_chunk <= '0;
      out_full <= '0;
    end else begin
      if (write_valid) begin
        write_chunk <= write_chunk + 2'd1;
      end
      out_full <= commit ? (kept | target) : kept;
    end
  end

  assign out_valid = out_full[0];

  // output FIFO entries
  // Each 32-bit chunk has its own gate, because a merge fills one chunk a cycle
  // while a pop shifts every entry down.
  logic [OUT_DEPTH-1:0][3:0][31:0] out_entry;

  for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_out_entry
    for (genvar c = 0; c < 4; c++) begin : g_chunk
      logic        write;
      logic        load;
      logic        chunk_clk;
      logic [31:0] chunk;
      logic [31:0] chunk_d;

      assign write = write_valid && target[e] && (write_chunk == 2'(c));

      if (e < OUT_DEPTH - 1) begin : g_shift
        assign load = write || pop;
        assign chunk_d = write ? pad_data[PAD_STAGES-1] : out_entry[e+1][c];
      end else begin : g_last
        assign load = write;
        assign chunk_d = pad_data[PAD_STAGES-1];
      end

      tva_icg u_icg (
        .clk (clk_core),
        .en  (load),
        .se  (scan_en),
        .gclk(chunk_clk)
      );

      always_ff @(posedge chunk_clk) begin
        chunk <= chunk_d;
      end

      assign out_entry[e][c] = chunk;
    end
  end

  assign out_data = out_entry[0];

  // Checks. Until its first reset the unit holds its power-up state. In the top
  // the reset comes through flops without reset, whose power-up values can look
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

  // center rules
  for (genvar k = 1; k < 4; k++) begin : g_check_spacing
    merge_spacing: assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
      mrg_valid |-> !$past(mrg_valid, k));
  end

  output_room: assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
    write_valid |-> !kept[OUT_DEPTH-1]);

  pop_when_valid: assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
    out_pop |-> out_full[0]);

  dims_together: assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
    dim_valid[0] == dim_valid[1]);

endmodule
