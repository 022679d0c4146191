// Lacombe-TVA configuration: AXI4-Lite slave and registers on clk_cfg
module tva_cfg
  import tva_pkg::*;
(
  input  logic          clk_cfg,
  input  logic          rst_n,

  // AXI4-Lite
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
endmodule
