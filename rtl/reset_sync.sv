// Two-stage reset synchronizer with a test-mode hold.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_q;
  logic stage2_q;

  // No scan flop has an asynchronous reset, so the pin is sampled like any
  // asynchronous input and the reset takes effect on the third edge.
  always_ff @(posedge clk) begin
    stage1_q <= reset_in_n;
    stage2_q <= stage1_q;
  end

  assign reset_out_n = stage2_q | test_mode;

endmodule
