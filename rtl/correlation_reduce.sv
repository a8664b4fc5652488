// Sum of the lanes' half sums and the correlation output registers.
module correlation_reduce #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   reduce_enable,     // a half has just been summed in every lane
  input  logic                   output_enable,     // the reduced half is ready
  input  logic                   announce,          // the second half is being reduced
  input  logic                   second_output,     // the second half is ready
  input  logic [LANES-1:0][43:0] in_phase_sum,
  input  logic [LANES-1:0][43:0] in_phase_carry,
  input  logic [LANES-1:0][43:0] quadrature_sum,
  input  logic [LANES-1:0][43:0] quadrature_carry,
  output logic                   corr_valid,
  output logic [63:0]            corr_data
);

  logic reduce_clk;
  logic output_clk;

  clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (reduce_enable),
    .test_enable (scan_en),
    .gated_clk   (reduce_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // LANE SUM
  logic [43:0] in_phase_total_sum;
  logic [43:0] in_phase_total_carry;
  logic [43:0] quadrature_total_sum;
  logic [43:0] quadrature_total_carry;

  carry_save_tree #(
    .ROWS  (2 * LANES),
    .WIDTH (44)
  ) u_in_phase_tree (
    .rows  ({in_phase_sum, in_phase_carry}),
    .sum   (in_phase_total_sum),
    .carry (in_phase_total_carry)
  );

  carry_save_tree #(
    .ROWS  (2 * LANES),
    .WIDTH (44)
  ) u_quadrature_tree (
    .rows  ({quadrature_sum, quadrature_carry}),
    .sum   (quadrature_total_sum),
    .carry (quadrature_total_carry)
  );

  logic [43:0] in_phase_sum_q;
  logic [43:0] in_phase_carry_q;
  logic [43:0] quadrature_sum_q;
  logic [43:0] quadrature_carry_q;

  always_ff @(posedge reduce_clk) begin
    in_phase_sum_q <= in_phase_total_sum;
    in_phase_carry_q <= in_phase_total_carry;
    quadrature_sum_q <= quadrature_total_sum;
    quadrature_carry_q <= quadrature_total_carry;
  end

  // OUTPUT
  // The first half's result waits in the output register with valid low, so
  // that valid can rise one cycle before the second half's result is there.
  logic [43:0] in_phase_total;
  logic [43:0] quadrature_total;

  assign in_phase_total = in_phase_sum_q + in_phase_carry_q;
  assign quadrature_total = quadrature_sum_q + quadrature_carry_q;

  always_ff @(posedge output_clk) begin
    corr_data <= {in_phase_total[43:12], quadrature_total[43:12]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= announce | second_output;
    end
  end

endmodule
