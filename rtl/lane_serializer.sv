// Spreads the four positions of each beat over fewer lanes in two cycles.
module lane_serializer #(
  parameter int LANES = 2,
  parameter int WIDTH = 32
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       beat_valid,   // a beat is at the input in this cycle only
  input  logic [3:0][WIDTH-1:0]      beat,
  output logic                       group_valid,
  output logic [LANES-1:0]           lane_valid,
  output logic [LANES-1:0][WIDTH-1:0] group
);

  // A beat takes the lanes that the previous beat's tail leaves free, and its
  // own tail the first lanes of the next cycle. The tail is always there,
  // because a beat has more positions than there are lanes, so every beat is
  // complete one cycle after it arrived.
  localparam int SPILL = 4 - LANES;

  logic [1:0]            tail_q;        // lanes taken by the previous beat's tail
  logic [1:0]            tail_next;
  logic                  previous_clk;
  logic [3:0][WIDTH-1:0] previous_q;

  assign tail_next = beat_valid ? tail_q + 2'(SPILL) : 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_q <= 2'd0;
    end else begin
      tail_q <= tail_next;
    end
  end

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_q <= beat;
  end

  // LANE SELECTION
  // The previous beat and this one form one sequence of eight positions, and
  // lane i takes position 4 - tail + i of it.
  logic [7:0][WIDTH-1:0] joined;

  assign joined = {beat, previous_q};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0] position;

    assign position = 3'(4 + lane) - {1'b0, tail_q};
    assign group[lane] = joined[position];
    assign lane_valid[lane] = (2'(lane) < tail_q) | beat_valid;
  end

  assign group_valid = (tail_q != 2'd0) | beat_valid;

  // CHECKS
  beat_fits_two_cycles: assert property (
    @(posedge clk) disable iff (!reset_n)
    beat_valid |-> 32'(tail_q) + SPILL <= LANES
  );

endmodule
