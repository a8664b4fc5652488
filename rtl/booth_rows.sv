// Booth partial products of a signed 16-bit multiplicand, reduced to two rows.
module booth_rows #(
  parameter int DIGITS   = 8,
  parameter int WIDTH    = 33,
  parameter bit SIGNED   = 1'b1,  // signed multiplier: its last digit may be negative
  parameter bit ROUNDING = 1'b0   // add 2^13 to the product
) (
  input  logic [15:0]       multiplicand,
  input  logic [DIGITS-1:0] one,
  input  logic [DIGITS-1:0] two,
  input  logic [DIGITS-1:0] negative,
  output logic [WIDTH-1:0]  sum,
  output logic [WIDTH-1:0]  carry
);

  // Sign extension is replaced by the usual constant ones, so every row is
  // non-negative. The rows then add up to the product plus 2^(16 + 2 DIGITS),
  // which the caller removes. The negation bit of a digit sits in the free
  // low bits of the next row, and the rounding bit in the gap below row 7.
  localparam int ROWS = SIGNED ? DIGITS + 1 : DIGITS;

  logic [ROWS-1:0][WIDTH-1:0] row;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [16:0] magnitude;
    logic [16:0] partial;

    assign magnitude = ({17{one[digit]}} & {multiplicand[15], multiplicand}) | ({17{two[digit]}} & {multiplicand, 1'b0});
    assign partial = magnitude ^ {17{negative[digit]}};

    if (digit == 0) begin : g_first
      assign row[digit] = WIDTH'({~partial[16], partial[16], partial});
    end else if (ROUNDING && digit == 7) begin : g_rounding
      assign row[digit] = (WIDTH'({1'b1, ~partial[16], partial[15:0], 1'b1, negative[digit-1]}) << (2 * digit - 2));
    end else begin : g_other
      assign row[digit] = (WIDTH'({1'b1, ~partial[16], partial[15:0], 1'b0, negative[digit-1]}) << (2 * digit - 2));
    end
  end

  if (SIGNED) begin : g_last_negation
    assign row[DIGITS] = WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (row),
    .sum   (sum),
    .carry (carry)
  );

endmodule
