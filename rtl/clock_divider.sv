// Divide-by-two clock made by gating every second clk pulse.
module clock_divider (
  input  logic clk,
  input  logic test_mode,
  output logic divided_clk
);

  logic toggle_q;

  // Free-running with no reset, so axi_clk runs through both resets. Its
  // phase after power-up does not matter. Written as an if, which takes the
  // else arm on X, so that a four-state simulation leaves X on the first edge
  // as the hardware leaves any power-up state.
  always_ff @(posedge clk) begin
    if (toggle_q) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= 1'b1;
    end
  end

  // The gate passes the pulse after the edge where toggle_q was 1, so the
  // divided clock rises on every second clk edge. In test mode it passes all.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (toggle_q),
    .test_enable (test_mode),
    .gated_clk   (divided_clk)
  );

endmodule
