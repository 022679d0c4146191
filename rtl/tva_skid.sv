// Two-entry skid buffer with a registered ready
module tva_skid #(
  parameter int W = 32,
  // Entries that take a port's data or drive a port stay on the free clock.
  parameter bit IN_PORT = 1'b0,
  parameter bit OUT_PORT = 1'b0
) (
  input  logic           clk_core,
  input  logic           rst_n,
  // unread where both entries face a port
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic           in_valid,
  output logic           in_ready,
  input  logic [W-1:0]   in_data,

  output logic           out_valid,
  input  logic           out_ready,
  output logic [W-1:0]   out_data
);

  logic           head_valid;
  logic           tail_valid;
  logic [W-1:0]   head_data;
  logic [W-1:0]   tail_data;
  logic           ready_q;
  logic           push;
  logic           pop;

  assign push = in_valid && ready_q;
  assign pop = out_ready && head_valid;

  // occupancy
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= tail_valid || push;
        tail_valid <= tail_valid && push;
        ready_q <= 1'b1;
      end else begin
        head_valid <= head_valid || push;
        tail_valid <= tail_valid || (head_valid && push);
        ready_q <= !(tail_valid || (head_valid && push));
      end
    end
  end

  // entries
  logic           head_load;
  logic           tail_load;

  assign head_load = (pop && tail_valid) || (push && (!head_valid || pop));
  assign tail_load = push && head_valid && !pop;

  if (IN_PORT || OUT_PORT) begin : g_head_port
    always_ff @(posedge clk_core) begin
      if (head_load) begin
        head_data <= tail_valid ? tail_data : in_data;
      end
    end
  end else begin : g_head_gated
    logic head_clk;

    tva_icg u_icg (
      .clk (clk_core),
      .en  (head_load),
      .se  (scan_en),
      .gclk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data <= tail_valid ? tail_data : in_data;
    end
  end

  if (IN_PORT) begin : g_tail_port
    always_ff @(posedge clk_core) begin
      if (tail_load) begin
        tail_data <= in_data;
      end
    end
  end else begin : g_tail_gated
    logic tail_clk;

    tva_icg u_icg (
      .clk (clk_core),
      .en  (tail_load),
      .se  (scan_en),
      .gclk(tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_data <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = head_valid;
  assign out_data = head_data;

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

  // ready is registered as not full, so a push never meets a full buffer
  assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed) !(push && tail_valid));

endmodule
