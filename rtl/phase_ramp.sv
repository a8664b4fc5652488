// Phase accumulator and the lane angles of each replica beat.
module phase_ramp (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   command,        // a pass command is in the command register
  input  logic [15:0]            phase,          // turns * 2^16 at the first sample
  input  logic [23:0]            step,           // turns * 2^24 a sample, signed
  input  logic                   beat_accept,
  output logic [3:0][15:0]       lane_angle_q    // top 16 bits of the 24-bit angle
);

  // The base angle belongs to sample 4t of the beat at the partition input,
  // and lane j adds j steps to it. The base is a multiple of four steps, so
  // its two low bits are zero and the low bits of the triple step never
  // carry into the angle.
  logic        base_clk;
  logic        triple_clk;
  logic        lane_clk;
  logic [23:2] base_angle_q;
  logic [23:2] triple_step_q;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (command | beat_accept),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  clock_gate u_triple_gate (
    .clk         (clk),
    .enable      (command),
    .test_enable (scan_en),
    .gated_clk   (triple_clk)
  );

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge base_clk) begin
    base_angle_q <= command ? {phase, 6'd0} : base_angle_q + step[21:0];
  end

  logic [23:0] triple_step;

  assign triple_step = step + {step[22:0], 1'b0};

  always_ff @(posedge triple_clk) begin
    triple_step_q <= triple_step[23:2];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [23:2] offset;
    logic [23:2] angle;

    if (lane == 0) begin : g_zero
      assign offset = 22'd0;
    end else if (lane == 1) begin : g_one
      assign offset = step[23:2];
    end else if (lane == 2) begin : g_two
      assign offset = step[22:1];
    end else begin : g_three
      assign offset = triple_step_q;
    end

    assign angle = base_angle_q + offset;

    always_ff @(posedge lane_clk) begin
      lane_angle_q[lane] <= angle[23:8];
    end
  end

endmodule
