// Lacombe-TVA configuration: AXI4-Lite slave and registers on clk_cfg
//
// The slave takes one write and one read at a time. A write commits at the edge
// that completes the later of its AW and W beats, and its response follows in
// the next cycle. Command bits toggle a register that the core compares with its
// own copy. Status and counters are clk_core registers, sampled into the read
// data register at the edge that takes the read address.
module tva_cfg
  import tva_pkg::*;
(
  input  logic          clk_cfg,
  input  logic          rst_n,

  // AXI4-Lite, of which only the bits that a register uses are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          cfg_awvalid,
  output logic          cfg_awready,
  input  logic [11:0]   cfg_awaddr,
  input  logic [2:0]    cfg_awprot,
  input  logic          cfg_wvalid,
  output logic          cfg_wready,
  input  logic [31:0]   cfg_wdata,
  input  logic [3:0]    cfg_wstrb,
  output logic          cfg_bvalid,
  input  logic          cfg_bready,
  output logic [1:0]    cfg_bresp,
  input  logic          cfg_arvalid,
  output logic          cfg_arready,
  input  logic [11:0]   cfg_araddr,
  input  logic [2:0]    cfg_arprot,
  output logic          cfg_rvalid,
  input  logic          cfg_rready,
  output logic [31:0]   cfg_rdata,
  output logic [1:0]    cfg_rresp,
  /* verilator lint_on UNUSEDSIGNAL */

  // to the core
  output logic [31:0]   cfg_config,
  output logic          cmd_close_tgl,
  output logic          cmd_clear_tgl,
  output logic          cfg_in_reset,

  // from the core
  input  logic          core_in_reset,
  input  logic [31:0]   status,
  input  logic [31:0]   count_heads,
  input  logic [31:0]   count_nodes,
  input  logic [31:0]   count_pfx_drop,
  input  logic [31:0]   count_trees
);

  localparam logic [31:0] ID_VALUE = 32'h5456_4131;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // register words, address bits 4:2
  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_CONFIG = 3'd1;
  localparam logic [2:0] WORD_COMMAND = 3'd2;
  localparam logic [2:0] WORD_STATUS = 3'd3;
  localparam logic [2:0] WORD_HEADS = 3'd4;
  localparam logic [2:0] WORD_NODES = 3'd5;
  localparam logic [2:0] WORD_PFX_DROPPED = 3'd6;
  localparam logic [2:0] WORD_TREES = 3'd7;

  logic          awready_q;
  logic          wready_q;
  logic          bvalid_q;
  logic [1:0]    bresp_q;
  logic          arready_q;
  logic          rvalid_q;
  logic [31:0]   rdata_q;
  logic [1:0]    rresp_q;

  logic          aw_held_q;
  logic          aw_mapped_q;
  logic [2:0]    aw_word_q;
  logic          w_held_q;
  logic [1:0]    w_bits_q;
  logic          w_strobe_q;

  logic          aw_take;
  logic          w_take;
  logic          aw_present;
  logic          w_present;
  logic          commit;
  logic          write_mapped;
  logic [2:0]    write_word;
  logic [1:0]    write_bits;
  logic          write_strobe;
  logic          aw_held_next;
  logic          w_held_next;
  logic          bvalid_next;
  logic          ar_take;
  logic          read_mapped;
  logic [31:0]   read_value;

  logic          use_prefix_q;
  logic          close_tgl_q;
  logic          clear_tgl_q;
  logic          in_reset_q;

  // write channels
  assign aw_take = cfg_awvalid && awready_q;
  assign w_take = cfg_wvalid && wready_q;
  assign aw_present = aw_held_q || aw_take;
  assign w_present = w_held_q || w_take;

  // A write waits while the core is in reset. Ready is registered, so a beat
  // can still be taken in the cycle in which the core enters reset. That write
  // commits at once and is answered at the normal latency, because ready could
  // only have been low if it had sampled the reset pin before it was synchronized.
  assign commit = aw_present && w_present && (!core_in_reset || aw_take || w_take);

  assign write_mapped = aw_held_q ? aw_mapped_q : (cfg_awaddr[11:5] == '0);
  assign write_word = aw_held_q ? aw_word_q : cfg_awaddr[4:2];
  assign write_bits = w_held_q ? w_bits_q : cfg_wdata[1:0];
  assign write_strobe = w_held_q ? w_strobe_q : cfg_wstrb[0];

  assign aw_held_next = aw_present && !commit;
  assign w_held_next = w_present && !commit;
  assign bvalid_next = commit || (bvalid_q && !cfg_bready);

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      awready_q <= !aw_held_next && !bvalid_next && !core_in_reset;
      wready_q <= !w_held_next && !bvalid_next && !core_in_reset;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      bvalid_q <= bvalid_next;
      if (commit) begin
        bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (aw_take) begin
      aw_mapped_q <= cfg_awaddr[11:5] == '0;
      aw_word_q <= cfg_awaddr[4:2];
    end
    if (w_take) begin
      w_bits_q <= cfg_wdata[1:0];
      w_strobe_q <= cfg_wstrb[0];
    end
  end

  // configuration and command registers
  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      use_prefix_q <= 1'b1;
      close_tgl_q <= 1'b0;
      clear_tgl_q <= 1'b0;
    end else if (commit && write_mapped && write_strobe) begin
      if (write_word == WORD_CONFIG) begin
        use_prefix_q <= write_bits[0];
      end
      if (write_word == WORD_COMMAND) begin
        close_tgl_q <= close_tgl_q ^ write_bits[0];
        clear_tgl_q <= clear_tgl_q ^ write_bits[1];
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    in_reset_q <= !rst_n;
  end

  // read channel
  assign ar_take = cfg_arvalid && arready_q;
  assign read_mapped = cfg_araddr[11:5] == '0;

  always_comb begin
    case (cfg_araddr[4:2])
      WORD_ID: read_value = ID_VALUE;
      WORD_CONFIG: read_value = {31'd0, use_prefix_q};
      WORD_COMMAND: read_value = '0;
      WORD_STATUS: read_value = status;
      WORD_HEADS: read_value = count_heads;
      WORD_NODES: read_value = count_nodes;
      WORD_PFX_DROPPED: read_value = count_pfx_drop;
      WORD_TREES: read_value = count_trees;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else begin
      if (ar_take) begin
        rvalid_q <= 1'b1;
        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (cfg_rready) begin
        rvalid_q <= 1'b0;
      end
      arready_q <= !ar_take && !(rvalid_q && !cfg_rready);
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (ar_take) begin
      rdata_q <= read_mapped ? read_value : '0;
    end
  end

  // outputs
  assign cfg_awready = awready_q;
  assign cfg_wready = wready_q;
  assign cfg_bvalid = bvalid_q;
  assign cfg_bresp = bresp_q;
  assign cfg_arready = arready_q;
  assign cfg_rvalid = rvalid_q;
  assign cfg_rdata = rdata_q;
  assign cfg_rresp = rresp_q;

  assign cfg_config = {31'd0, use_prefix_q};
  assign cmd_close_tgl = close_tgl_q;
  assign cmd_clear_tgl = clear_tgl_q;
  assign cfg_in_reset = in_reset_q;

endmodule
