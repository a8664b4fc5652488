// Pipelined vectoring CORDIC with quadrant pre-rotation, one step a stage.
module cordic_vectoring (
  input  logic               clk,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  output logic        [19:0] angle,      // 2^-20 turns
  output logic        [18:0] magnitude   // |(x_in, y_in)| * 4 * gain of 12 steps
);

  localparam int STAGES = 12;
  localparam logic [19:0] ATAN [STAGES] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213,
    20'd2607,   20'd1304,  20'd652,   20'd326,   20'd163,   20'd81
  };

  logic signed [19:0] x_q [STAGES];
  logic signed [19:0] y_q [STAGES];
  logic        [19:0] z_q [STAGES];
  logic signed [19:0] x_guard;
  logic signed [19:0] y_guard;
  logic        [1:0]  quadrant;
  logic signed [19:0] x_first;
  logic signed [19:0] y_first;

  // QUADRANT PRE-ROTATION AND FIRST STEP
  // The vector is turned by a multiple of 90 degrees into the first
  // quadrant, and the 45-degree step that always follows is folded in.
  assign x_guard = {{2{x_in[15]}}, x_in, 2'b00};
  assign y_guard = {{2{y_in[15]}}, y_in, 2'b00};
  assign quadrant = {y_in[15], x_in[15] ^ y_in[15]};

  always_comb begin
    case (quadrant)
      2'd0: begin
        x_first = x_guard + y_guard;
        y_first = y_guard - x_guard;
      end
      2'd1: begin
        x_first = y_guard - x_guard;
        y_first = -x_guard - y_guard;
      end
      2'd2: begin
        x_first = -x_guard - y_guard;
        y_first = x_guard - y_guard;
      end
      default: begin
        x_first = x_guard - y_guard;
        y_first = x_guard + y_guard;
      end
    endcase
  end

  // MICRO-ROTATIONS
  always_ff @(posedge clk) begin
    x_q[0] <= x_first;
    y_q[0] <= y_first;
    z_q[0] <= {quadrant, 1'b1, 17'd0};
    for (int i = 1; i < STAGES; i++) begin
      if (y_q[i-1][19]) begin
        x_q[i] <= x_q[i-1] - (y_q[i-1] >>> i);
        y_q[i] <= y_q[i-1] + (x_q[i-1] >>> i);
        z_q[i] <= z_q[i-1] - ATAN[i];
      end else begin
        x_q[i] <= x_q[i-1] + (y_q[i-1] >>> i);
        y_q[i] <= y_q[i-1] - (x_q[i-1] >>> i);
        z_q[i] <= z_q[i-1] + ATAN[i];
      end
    end
  end

  assign angle = z_q[STAGES-1];
  assign magnitude = x_q[STAGES-1][18:0];

endmodule
