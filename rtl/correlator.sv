// One lane of the correlator: window sample times conjugate replica, summed per half in carry-save form.
module correlator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,               // aligned window sample and replica present
  input  logic        product_enable,     // the lane input register holds a beat
  input  logic        accumulate_enable,  // the product register holds a beat
  input  logic        accumulate_start,   // that beat is the first of its half
  input  logic [13:0] start_value,        // bits 43:30 of the starting sum of a half
  input  logic [31:0] window,             // I in 31:16, Q in 15:0
  input  logic [31:0] replica,            // I in 31:16, Q in 15:0
  output logic [43:0] in_phase_sum_q,
  output logic [43:0] in_phase_carry_q,
  output logic [43:0] quadrature_sum_q,
  output logic [43:0] quadrature_carry_q
);

  logic input_clk;
  logic product_clk;
  logic accumulate_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // LANE INPUT
  // The replica is kept as Booth digits, so the product stage starts with
  // the digit selection.
  logic [7:0] replica_i_one;
  logic [7:0] replica_i_two;
  logic [7:0] replica_i_negative;
  logic [7:0] replica_q_one;
  logic [7:0] replica_q_two;
  logic [7:0] replica_q_negative;

  booth_encoder #(
    .DIGITS (8),
    .SIGNED (1'b1)
  ) u_replica_i_digits (
    .value    (replica[31:16]),
    .one      (replica_i_one),
    .two      (replica_i_two),
    .negative (replica_i_negative)
  );

  booth_encoder #(
    .DIGITS (8),
    .SIGNED (1'b1)
  ) u_replica_q_digits (
    .value    (replica[15:0]),
    .one      (replica_q_one),
    .two      (replica_q_two),
    .negative (replica_q_negative)
  );

  logic [15:0] window_i_q;
  logic [15:0] window_q_q;
  logic [7:0]  replica_i_one_q;
  logic [7:0]  replica_i_two_q;
  logic [7:0]  replica_i_negative_q;
  logic [7:0]  replica_q_one_q;
  logic [7:0]  replica_q_two_q;
  logic [7:0]  replica_q_negative_q;

  always_ff @(posedge input_clk) begin
    window_i_q <= window[31:16];
    window_q_q <= window[15:0];
    replica_i_one_q <= replica_i_one;
    replica_i_two_q <= replica_i_two;
    replica_i_negative_q <= replica_i_negative;
    replica_q_one_q <= replica_q_one;
    replica_q_two_q <= replica_q_two;
    replica_q_negative_q <= replica_q_negative;
  end

  // PRODUCTS
  // I = xi ri + xq rq and Q = xq ri - xi rq. The negative product uses the
  // digits of rq with their signs flipped. Each product's rows add up to the
  // product plus 2^32, which the starting sum of each half takes back.
  logic [3:0][32:0] product_sum;
  logic [3:0][32:0] product_carry;

  booth_rows #(
    .DIGITS (8),
    .WIDTH  (33)
  ) u_ii_rows (
    .multiplicand (window_i_q),
    .one          (replica_i_one_q),
    .two          (replica_i_two_q),
    .negative     (replica_i_negative_q),
    .sum          (product_sum[0]),
    .carry        (product_carry[0])
  );

  booth_rows #(
    .DIGITS (8),
    .WIDTH  (33)
  ) u_qq_rows (
    .multiplicand (window_q_q),
    .one          (replica_q_one_q),
    .two          (replica_q_two_q),
    .negative     (replica_q_negative_q),
    .sum          (product_sum[1]),
    .carry        (product_carry[1])
  );

  booth_rows #(
    .DIGITS (8),
    .WIDTH  (33)
  ) u_qi_rows (
    .multiplicand (window_q_q),
    .one          (replica_i_one_q),
    .two          (replica_i_two_q),
    .negative     (replica_i_negative_q),
    .sum          (product_sum[2]),
    .carry        (product_carry[2])
  );

  booth_rows #(
    .DIGITS (8),
    .WIDTH  (33)
  ) u_iq_rows (
    .multiplicand (window_i_q),
    .one          (replica_q_one_q),
    .two          (replica_q_two_q),
    .negative     (~replica_q_negative_q),
    .sum          (product_sum[3]),
    .carry        (product_carry[3])
  );

  logic [3:0][32:0] product_sum_q;
  logic [3:0][32:0] product_carry_q;

  always_ff @(posedge product_clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
  end

  // HALF SUMS
  // Each half starts from -(L / 8) * 2^33, which removes the offsets of its
  // L / 8 beats, so that the carry-save pair holds the exact sum modulo 2^44.
  logic [43:0] start_sum;
  logic [43:0] in_phase_base_sum;
  logic [43:0] in_phase_base_carry;
  logic [43:0] quadrature_base_sum;
  logic [43:0] quadrature_base_carry;
  logic [43:0] in_phase_next_sum;
  logic [43:0] in_phase_next_carry;
  logic [43:0] quadrature_next_sum;
  logic [43:0] quadrature_next_carry;

  assign start_sum = {start_value, 30'd0};
  assign in_phase_base_sum = accumulate_start ? start_sum : in_phase_sum_q;
  assign in_phase_base_carry = accumulate_start ? 44'd0 : in_phase_carry_q;
  assign quadrature_base_sum = accumulate_start ? start_sum : quadrature_sum_q;
  assign quadrature_base_carry = accumulate_start ? 44'd0 : quadrature_carry_q;

  carry_save_tree #(
    .ROWS  (6),
    .WIDTH (44)
  ) u_in_phase_tree (
    .rows  ({44'(product_sum_q[0]), 44'(product_carry_q[0]), 44'(product_sum_q[1]), 44'(product_carry_q[1]), in_phase_base_sum, in_phase_base_carry}),
    .sum   (in_phase_next_sum),
    .carry (in_phase_next_carry)
  );

  carry_save_tree #(
    .ROWS  (6),
    .WIDTH (44)
  ) u_quadrature_tree (
    .rows  ({44'(product_sum_q[2]), 44'(product_carry_q[2]), 44'(product_sum_q[3]), 44'(product_carry_q[3]), quadrature_base_sum, quadrature_base_carry}),
    .sum   (quadrature_next_sum),
    .carry (quadrature_next_carry)
  );

  always_ff @(posedge accumulate_clk) begin
    in_phase_sum_q <= in_phase_next_sum;
    in_phase_carry_q <= in_phase_next_carry;
    quadrature_sum_q <= quadrature_next_sum;
    quadrature_carry_q <= quadrature_next_carry;
  end

endmodule
