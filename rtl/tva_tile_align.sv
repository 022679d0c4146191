// Left shift of a product mantissa that fills with the sign, so a negative product
// stays in ones' complement
module tva_tile_align #(
  parameter int WIDTH = 36
) (
  input  logic [7:0]       mantissa,
  input  logic [4:0]       shift,
  input  logic             negative,
  output logic [WIDTH-1:0] value
);

  logic [5:0][WIDTH-1:0] stage;

  assign stage[0] = {{(WIDTH-8){negative}}, mantissa};

  for (genvar k = 0; k < 5; k++) begin : g_stage
    assign stage[k+1] = shift[k] ? {stage[k][WIDTH-1-(1<<k):0], {(1<<k){negative}}} : stage[k];
  end

  assign value = stage[5];

endmodule
