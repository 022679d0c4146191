// Clock gate around the kit's integrated clock-gating cell
module tva_icg (
  input  logic clk,
  input  logic en,
  input  logic se,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_cell (
    .CLK (clk),
    .ENA (en),
    .SE  (se),
    .GCLK(gclk)
  );

endmodule
