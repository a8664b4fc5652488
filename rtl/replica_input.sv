// Partition input register for the replica beats and the lane input register.
module replica_input (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   rep_valid,
  input  logic [63:0]            rep_data,
  input  logic                   beat_accept,   // the beat in the input register belongs to a pass here
  output logic                   beat_valid_q,  // a beat is in the input register
  output logic [3:0][15:0]       lane_sample_q  // I in 15:8, Q in 7:0
);

  // PARTITION INPUT REGISTER
  logic [63:0] rep_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= rep_valid;
    end
  end

  always_ff @(posedge clk) begin
    rep_data_q <= rep_data;
  end

  // LANE INPUT REGISTER
  // Position j always takes sample 4t + j of beat t, whatever the offset.
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge lane_clk) begin
      lane_sample_q[lane] <= rep_data_q[16*lane +: 16];
    end
  end

  // CHECKS
  lane_input_one_cycle_after_beat: assert property (
    @(posedge clk) disable iff (!reset_n)
    $past(beat_accept) |-> lane_sample_q == $past(rep_data_q)
  );

  lane_input_only_after_beat: assert property (
    @(posedge clk) disable iff (!reset_n)
    !$past(beat_accept) |-> lane_sample_q === $past(lane_sample_q)
  );

  beat_accepted_only_when_present: assert property (
    @(posedge clk) disable iff (!reset_n)
    beat_accept |-> beat_valid_q
  );

endmodule
