// Saturation of a signed value to 16 bits.
module saturate #(
  parameter int WIDTH = 17
) (
  input  logic [WIDTH-1:0] value,
  output logic [15:0]      saturated,
  output logic             clipped
);

  logic sign;

  assign sign = value[WIDTH-1];
  assign clipped = (value[WIDTH-1:15] != {(WIDTH - 15){sign}});
  assign saturated = clipped ? {sign, {15{~sign}}} : value[15:0];

endmodule
