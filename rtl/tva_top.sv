// Lacombe-TVA: token-tree verification attention unit of one attention core
module tva_top
  import tva_pkg::*;
(
  // clocks and resets
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      clk_cfg,
  input  logic                      rst_cfg_n,

  // ingress stream
  input  logic                      ing_tvalid,
  output logic                      ing_tready,
  input  logic [1023:0]             ing_tdata,
  input  logic [ING_USER_W-1:0]     ing_tuser,
  input  logic                      ing_tlast,

  // egress stream
  output logic                      egr_tvalid,
  input  logic                      egr_tready,
  output logic [511:0]              egr_tdata,
  output logic [EGR_USER_W-1:0]     egr_tuser,
  output logic                      egr_tlast,

  // prefix partials
  input  logic                      pfx_valid,
  output logic                      pfx_ready,
  input  logic [511:0]              pfx_data,
  input  logic [PFX_USER_W-1:0]     pfx_user,
  input  logic                      pfx_last,

  // sampler targets and accepted path
  input  logic                      smp_tgt_valid,
  output logic                      smp_tgt_ready,
  input  logic [31:0]               smp_tgt_data,
  output logic                      smp_acc_valid,
  input  logic                      smp_acc_ready,
  output logic [31:0]               smp_acc_data,

  // AXI4-Lite
  input  logic                      cfg_awvalid,
  output logic                      cfg_awready,
  input  logic [11:0]               cfg_awaddr,
  input  logic [2:0]                cfg_awprot,
  input  logic                      cfg_wvalid,
  output logic                      cfg_wready,
  input  logic [31:0]               cfg_wdata,
  input  logic [3:0]                cfg_wstrb,
  output logic                      cfg_bvalid,
  input  logic                      cfg_bready,
  output logic [1:0]                cfg_bresp,
  input  logic                      cfg_arvalid,
  output logic                      cfg_arready,
  input  logic [11:0]               cfg_araddr,
  input  logic [2:0]                cfg_arprot,
  output logic                      cfg_rvalid,
  input  logic                      cfg_rready,
  output logic [31:0]               cfg_rdata,
  output logic [1:0]                cfg_rresp,

  // scan
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);
endmodule
