// Saturation of a signed value to a narrower width.
module saturate #(
  parameter int WIDTH = 17,
  parameter int OUTPUT_WIDTH = 16
) (
  input  logic [WIDTH-1:0]        value,
  output logic [OUTPUT_WIDTH-1:0] saturated,
  output logic                    clipped
);

  logic sign;

  assign sign = value[WIDTH-1];
  assign clipped = (value[WIDTH-1:OUTPUT_WIDTH-1] != {(WIDTH - OUTPUT_WIDTH + 1){sign}});
  assign saturated = clipped ? {sign, {(OUTPUT_WIDTH - 1){~sign}}} : value[OUTPUT_WIDTH-1:0];

endmodule
