// Lacombe-TVA center core merge unit: prefix entries, merge weights and merge commands
//
// Nodes arrive from the scheduler in order with their maximum and probability sum. Each
// takes the next prefix entry and passes through tva_lse, and its weights wait in a small
// result buffer until the tiles can take the merge. Error nodes pass the same way so the
// order holds, but they bypass tva_lse and merge with zero weights.
module tva_core_merge
  import tva_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // prefix entries, one a node in order
  input  logic                   pf_valid,
  input  logic [31:0]            pf_lse,
  input  logic                   pf_empty,
  input  logic                   pf_missing,

  // nodes from the scheduler
  input  logic                   feed_valid,
  output logic                   feed_ready,
  input  logic                   feed_zero,
  input  logic [NODE_W-1:0]      feed_node,
  input  logic [31:0]            feed_max,
  input  logic [15:0]            feed_psum,

  // merges
  input  logic                   mg_allow,
  output logic                   mc_valid,
  output logic                   mc_bank,
  output logic [QW-1:0]          mc_node,
  output logic [WEIGHT_W-1:0]    mc_wacc,
  output logic [WEIGHT_W-1:0]    mc_wpfx,
  output logic                   mg_valid,
  output logic [NODE_W-1:0]      mg_node,
  output logic [31:0]            mg_lse,
  output logic                   mg_err,

  // no merge of the bank is pending or was issued in the last MRG_READ_LAT cycles
  output logic [1:0]             bank_clear
);

  localparam int PREFIX_DEPTH = 8;
  localparam int RESULT_INDEX_W = 2;
  localparam int RESULT_DEPTH = 1 << RESULT_INDEX_W;
  localparam int PREFIX_W = 34;
  localparam int DATA_W = 2 * WEIGHT_W + 33;
  localparam logic [31:0] LSE_NEG_INF = 32'hFF800000;

  // prefix entries
  logic                 prefix_valid;
  logic [PREFIX_W-1:0]  prefix_head;
  logic                 feed_take;

  tva_core_fifo #(
    .WIDTH    (PREFIX_W),
    .DEPTH    (PREFIX_DEPTH),
    .INDEX_W  (3)
  ) u_prefix (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (pf_valid),
    .push_data  ({pf_missing, pf_empty, pf_lse}),
    .pop        (feed_take),
    .valid      (prefix_valid),
    .head       (prefix_head)
  );

  // result buffer occupancy
  logic [RESULT_INDEX_W:0] allocated;
  logic [RESULT_INDEX_W:0] arrived;
  logic        merge_issue;

  assign feed_ready = prefix_valid && (allocated != (RESULT_INDEX_W+1)'(RESULT_DEPTH));
  assign feed_take = feed_valid && feed_ready;

  // tva_lse inputs
  logic                 lse_in_valid;
  logic                 lse_in_zero;
  logic [31:0]          lse_in_max;
  logic [15:0]          lse_in_psum;
  logic [31:0]          lse_in_pfx;
  logic                 lse_in_pfx_empty;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lse_in_valid <= 1'b0;
    end else begin
      lse_in_valid <= feed_take;
    end
  end

  logic                 lse_in_clk;

  tva_icg u_lse_in_icg (
    .clk (clk_core),
    .en  (feed_take),
    .se  (scan_en),
    .gclk(lse_in_clk)
  );

  always_ff @(posedge lse_in_clk) begin
    lse_in_zero <= feed_zero;
    lse_in_max <= feed_max;
    lse_in_psum <= feed_psum;
    lse_in_pfx <= prefix_head[31:0];
    lse_in_pfx_empty <= prefix_head[32] || prefix_head[33];
  end

  logic                 lse_out_valid;
  logic [WEIGHT_W-1:0]  lse_wacc;
  logic [WEIGHT_W-1:0]  lse_wpfx;
  logic [31:0]          lse_value;
  logic                 lse_bad;

  tva_lse u_lse (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .in_valid   (lse_in_valid && !lse_in_zero),
    .max        (lse_in_max),
    .psum       (lse_in_psum),
    .pfx_lse    (lse_in_pfx),
    .pfx_empty  (lse_in_pfx_empty),
    .out_valid  (lse_out_valid),
    .wacc       (lse_wacc),
    .wpfx       (lse_wpfx),
    .lse        (lse_value),
    .bad        (lse_bad)
  );

  // arrival of every node, error nodes included
  logic [LSE_LAT-1:0]  arrive_delay;
  logic                arrive;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      arrive_delay <= '0;
    end else begin
      arrive_delay <= {arrive_delay[LSE_LAT-2:0], lse_in_valid};
    end
  end

  assign arrive = arrive_delay[LSE_LAT-1];

  // result buffer
  logic [NODE_W-1:0]  result_node [RESULT_DEPTH];
  logic               result_zero [RESULT_DEPTH];
  logic               result_flag [RESULT_DEPTH];
  logic [DATA_W-1:0]  result_data [RESULT_DEPTH];
  logic [RESULT_INDEX_W-1:0] alloc_index;
  logic [RESULT_INDEX_W-1:0] data_index;
  logic [RESULT_INDEX_W-1:0] read_index;

  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : g_result
    logic               alloc;
    logic               fill;
    logic               alloc_clk;
    logic               fill_clk;
    logic [NODE_W-1:0]  node;
    logic               zero;
    logic               flag;
    logic [DATA_W-1:0]  data;

    assign alloc = feed_take && (alloc_index == RESULT_INDEX_W'(e));
    assign fill = arrive && (data_index == RESULT_INDEX_W'(e));

    tva_icg u_alloc_icg (
      .clk (clk_core),
      .en  (alloc),
      .se  (scan_en),
      .gclk(alloc_clk)
    );

    tva_icg u_fill_icg (
      .clk (clk_core),
      .en  (fill),
      .se  (scan_en),
      .gclk(fill_clk)
    );

    always_ff @(posedge alloc_clk) begin
      node <= feed_node;
      zero <= feed_zero;
      flag <= feed_zero || prefix_head[33];
    end

    always_ff @(posedge fill_clk) begin
      data <= {lse_bad, lse_value, lse_wpfx, lse_wacc};
    end

    assign result_node[e] = node;
    assign result_zero[e] = zero;
    assign result_flag[e] = flag;
    assign result_data[e] = data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      alloc_index <= '0;
      data_index <= '0;
      read_index <= '0;
      allocated <= '0;
      arrived <= '0;
    end else begin
      if (feed_take) begin
        alloc_index <= alloc_index + 1'b1;
      end
      if (arrive) begin
        data_index <= data_index + 1'b1;
      end
      if (merge_issue) begin
        read_index <= read_index + 1'b1;
      end
      allocated <= allocated + (RESULT_INDEX_W+1)'(feed_take) - (RESULT_INDEX_W+1)'(merge_issue);
      arrived <= arrived + (RESULT_INDEX_W+1)'(arrive) - (RESULT_INDEX_W+1)'(merge_issue);
    end
  end

  // merge issue, at most one every four cycles
  logic [1:0]         spacing;
  logic [DATA_W-1:0]  issue_data;
  logic               issue_zero;
  logic [NODE_W-1:0]  issue_node;

  assign merge_issue = (arrived != '0) && mg_allow && (spacing == '0);
  assign issue_data = result_data[read_index];
  assign issue_zero = result_zero[read_index];
  assign issue_node = result_node[read_index];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spacing <= '0;
      mc_valid <= 1'b0;
      mc_bank <= 1'b0;
      mg_valid <= 1'b0;
      mg_err <= 1'b0;
    end else begin
      spacing <= merge_issue ? 2'd3 : spacing - 2'(spacing != '0);
      mc_valid <= merge_issue;
      mg_valid <= merge_issue;
      if (merge_issue) begin
        mc_bank <= issue_node[QW];
        mg_err <= result_flag[read_index] || (!issue_zero && issue_data[DATA_W-1]);
      end
    end
  end

  logic               issue_clk;

  tva_icg u_issue_icg (
    .clk (clk_core),
    .en  (merge_issue),
    .se  (scan_en),
    .gclk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    mc_node <= issue_node[QW-1:0];
    mc_wacc <= issue_zero ? '0 : issue_data[WEIGHT_W-1:0];
    mc_wpfx <= issue_zero ? '0 : issue_data[2*WEIGHT_W-1:WEIGHT_W];
    mg_node <= issue_node;
    mg_lse <= issue_zero ? LSE_NEG_INF : issue_data[2*WEIGHT_W +: 32];
  end

  // accumulator bank reuse
  logic [2:0]  outstanding [2];
  logic [3:0]  quiet [2];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        outstanding[b] <= '0;
        quiet[b] <= 4'(MRG_READ_LAT);
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        outstanding[b] <= outstanding[b] + 3'(feed_take && (feed_node[QW] == 1'(b)))
                                        - 3'(merge_issue && (issue_node[QW] == 1'(b)));
        if (merge_issue && (issue_node[QW] == 1'(b))) begin
          quiet[b] <= 4'd1;
        end else if (quiet[b] != 4'(MRG_READ_LAT)) begin
          quiet[b] <= quiet[b] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_clear[b] = (outstanding[b] == '0) && (quiet[b] == 4'(MRG_READ_LAT));
    end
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

  always_ff @(posedge clk_core) begin
    if (rst_n && checks_armed) begin
      assert (!arrive || result_zero[data_index] || lse_out_valid);
      assert (!lse_out_valid || arrive);
    end
  end

endmodule
