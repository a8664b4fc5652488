// Second return stage that holds each beam's two correlation sums for the estimator.
module correlation_collect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [5:0]   mask,
  input  logic [5:0]   corr_valid,       // first return stage
  input  logic [383:0] corr_data,
  output logic         complete,         // every masked beam holds S2 after this edge
  output logic [767:0] sums
);

  logic [5:0]  first_held_q;             // S1 taken, S2 still to come
  logic [5:0]  second_held_q;
  logic [5:0]  second_arriving;
  logic [63:0] first_sum_q [6];
  logic [63:0] second_sum_q [6];

  for (genvar p = 0; p < 6; p++) begin : g_beam
    assign second_arriving[p] = corr_valid[p] & first_held_q[p];

    always_ff @(posedge clk) begin
      if (corr_valid[p] && !first_held_q[p]) begin
        first_sum_q[p] <= corr_data[64*p +: 64];
      end
      if (second_arriving[p]) begin
        second_sum_q[p] <= corr_data[64*p +: 64];
      end
    end

    assign sums[128*p +: 128] = {first_sum_q[p], second_sum_q[p]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      first_held_q <= '0;
      second_held_q <= '0;
    end else begin
      first_held_q <= first_held_q ^ corr_valid;
      second_held_q <= second_held_q | second_arriving;
    end
  end

  assign complete = &(~mask | second_held_q | second_arriving);

endmodule
