// Cancellation term of one lane: rotated replica times the amplitude code, rounded and saturated to 17 bits.
module amplitude_scale (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        product_enable,   // a beat waits in the rotator output register
  input  logic        term_enable,      // a beat waits in the product register
  input  logic [31:0] rotated,          // I in 31:16, Q in 15:0
  input  logic [8:0]  digit_one,        // amplitude code as radix-4 Booth digits
  input  logic [8:0]  digit_two,
  input  logic [8:0]  digit_negative,
  output logic [33:0] term              // I in 33:17, Q in 16:0
);

  logic product_clk;
  logic term_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (term_enable),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  // PARTIAL PRODUCTS
  // The amplitude is unsigned, so nine digits are needed and the product,
  // with its rounding constant, is taken modulo 2^32.
  logic [31:0] in_phase_sum;
  logic [31:0] in_phase_carry;
  logic [31:0] quadrature_sum;
  logic [31:0] quadrature_carry;

  booth_rows #(
    .DIGITS   (9),
    .WIDTH    (32),
    .SIGNED   (1'b0),
    .ROUNDING (1'b1)
  ) u_in_phase_rows (
    .multiplicand (rotated[31:16]),
    .one          (digit_one),
    .two          (digit_two),
    .negative     (digit_negative),
    .sum          (in_phase_sum),
    .carry        (in_phase_carry)
  );

  booth_rows #(
    .DIGITS   (9),
    .WIDTH    (32),
    .SIGNED   (1'b0),
    .ROUNDING (1'b1)
  ) u_quadrature_rows (
    .multiplicand (rotated[15:0]),
    .one          (digit_one),
    .two          (digit_two),
    .negative     (digit_negative),
    .sum          (quadrature_sum),
    .carry        (quadrature_carry)
  );

  logic [31:0] in_phase_sum_q;
  logic [31:0] in_phase_carry_q;
  logic [31:0] quadrature_sum_q;
  logic [31:0] quadrature_carry_q;

  always_ff @(posedge product_clk) begin
    in_phase_sum_q <= in_phase_sum;
    in_phase_carry_q <= in_phase_carry;
    quadrature_sum_q <= quadrature_sum;
    quadrature_carry_q <= quadrature_carry;
  end

  // FINAL SUM AND SATURATION
  // The term keeps 17 bits, one more than the window sample, so that the
  // bank's residual is the same as with the whole term.
  logic [31:0] in_phase_product;
  logic [31:0] quadrature_product;
  logic [16:0] in_phase_term;
  logic [16:0] quadrature_term;

  assign in_phase_product = in_phase_sum_q + in_phase_carry_q;
  assign quadrature_product = quadrature_sum_q + quadrature_carry_q;

  saturate #(
    .WIDTH        (18),
    .OUTPUT_WIDTH (17)
  ) u_in_phase_saturate (
    .value     (in_phase_product[31:14]),
    .saturated (in_phase_term),
    .clipped   ()
  );

  saturate #(
    .WIDTH        (18),
    .OUTPUT_WIDTH (17)
  ) u_quadrature_saturate (
    .value     (quadrature_product[31:14]),
    .saturated (quadrature_term),
    .clipped   ()
  );

  always_ff @(posedge term_clk) begin
    term <= {in_phase_term, quadrature_term};
  end

endmodule
