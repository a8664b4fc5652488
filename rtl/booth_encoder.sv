// Radix-4 Booth recoding of a 16-bit multiplier.
module booth_encoder #(
  parameter int DIGITS = 8,     // 8 for a signed value, 9 for an unsigned one
  parameter bit SIGNED = 1'b1
) (
  input  logic [15:0]       value,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two,
  output logic [DIGITS-1:0] negative
);

  localparam int BITS = 2 * DIGITS + 1;

  logic [BITS-1:0] padded;  // value above a zero bit, extended to the top digit

  if (SIGNED) begin : g_signed
    assign padded = BITS'(signed'({value, 1'b0}));
  end else begin : g_unsigned
    assign padded = BITS'({value, 1'b0});
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    assign low = padded[2*digit];
    assign middle = padded[2*digit+1];
    assign high = padded[2*digit+2];
    assign one[digit] = middle ^ low;
    assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high;
  end

endmodule
