// Residual angle of two CORDIC micro-rotations and their directions.
module cordic_angle_stage #(
  parameter logic [17:0] ANGLE_FIRST  = 18'd32768,
  parameter logic [17:0] ANGLE_SECOND = 18'd19344
) (
  input  logic signed [17:0] z_in,
  output logic               first_positive,
  output logic               second_positive,
  output logic signed [17:0] z_out
);

  logic signed [17:0] z_middle;

  assign first_positive = ~z_in[17];
  assign z_middle = first_positive ? z_in - signed'(ANGLE_FIRST) : z_in + signed'(ANGLE_FIRST);
  assign second_positive = ~z_middle[17];
  assign z_out = second_positive ? z_middle - signed'(ANGLE_SECOND) : z_middle + signed'(ANGLE_SECOND);

endmodule
