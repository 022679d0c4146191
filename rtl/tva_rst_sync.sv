// Reset synchronizer with a synchronous assertion stage and a scan bypass
module tva_rst_sync (
  input  logic   clk,
  input  logic   rst_in_n,
  input  logic   scan_mode,
  output logic   rst_out_n
);

  logic [1:0]   sync_q;
  logic [1:0]   delay_q;

  // synchronizer, excluded from scan
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // The synchronizer clears at once when the pin falls. These two flops without
  // clear hand the reset on at a clock edge, so assertion is synchronous too.
  always_ff @(posedge clk) begin
    delay_q <= {delay_q[0], sync_q[1]};
  end

  // Scan bypass in the kit's AND-OR cell. A mapped mux would carry the pin into
  // its consensus term, where a low scan_mode does not block it.
  logic scan_mode_n;

  assign scan_mode_n = ~scan_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(scan_mode),
    .A2(rst_in_n),
    .B1(scan_mode_n),
    .B2(delay_q[1]),
    .Y (rst_out_n)
  );

endmodule
