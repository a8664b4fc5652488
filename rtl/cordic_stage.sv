// Two rotation-mode CORDIC micro-rotations of x and y with given directions.
module cordic_stage #(
  parameter int          SHIFT    = 0,     // index of the first micro-rotation
  parameter logic [17:0] ROUNDING = 18'd0  // added to x and y after the second micro-rotation
) (
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  input  logic               first_positive,   // the angle was not negative before the first
  input  logic               second_positive,  // the angle was not negative before the second
  output logic signed [17:0] x_out,
  output logic signed [17:0] y_out
);

  logic signed [17:0] x_middle;
  logic signed [17:0] y_middle;

  assign x_middle = first_positive ? x_in - (y_in >>> SHIFT) : x_in + (y_in >>> SHIFT);
  assign y_middle = first_positive ? y_in + (x_in >>> SHIFT) : y_in - (x_in >>> SHIFT);
  assign x_out = second_positive ? x_middle - (y_middle >>> (SHIFT + 1)) + signed'(ROUNDING) : x_middle + (y_middle >>> (SHIFT + 1)) + signed'(ROUNDING);
  assign y_out = second_positive ? y_middle + (x_middle >>> (SHIFT + 1)) + signed'(ROUNDING) : y_middle - (x_middle >>> (SHIFT + 1)) + signed'(ROUNDING);

endmodule
