// Rotation of one replica sample by its lane angle: quadrant step and 14 micro-rotations.
module cordic_rotator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [7:0]  stage_enable,  // bit 0 loads the quadrant register, bit k+1 stage k
  input  logic [15:0] sample,        // I in 15:8, Q in 7:0
  input  logic [15:0] angle,         // turns * 2^16
  output logic [31:0] rotated        // I in 31:16, Q in 15:0
);

  localparam int STAGES = 7;

  // round(atan(2^-i) / (2 pi) * 2^18)
  localparam logic [17:0] ARCTANGENT [14] = '{
    18'd32768, 18'd19344, 18'd10221, 18'd5188, 18'd2604, 18'd1303, 18'd652,
    18'd326,   18'd163,   18'd81,    18'd41,   18'd20,   18'd10,   18'd5
  };

  // The residual angle runs one stage ahead of x and y, so that every stage
  // takes its two directions from registers. After the quadrant step and
  // after stage k it is held in ANGLE_WIDTH bits, found over all 2^16 angles.
  // Its lowest ANGLE_LOW bits are the same for every angle, because both
  // signs of an arctangent have the same parity, so they are not stored.
  localparam int         ANGLE_WIDTH [STAGES-1] = '{16, 14, 12, 10, 8, 6};
  localparam int         ANGLE_LOW [STAGES-1] = '{2, 1, 1, 1, 1, 1};
  localparam logic [1:0] ANGLE_LOW_VALUE [STAGES-1] = '{2'd0, 2'd1, 2'd0, 2'd0, 2'd0, 2'd1};

  // x and y start as multiples of 2^8, which the first stages keep partly.
  localparam int XY_LOW [STAGES-1] = '{7, 2, 0, 0, 0, 0};

  logic [STAGES:0] stage_clk;

  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // QUADRANT STEP
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [8:0]  negated_i;
  logic signed [8:0]  negated_q;
  logic [1:0]         quadrant;
  logic signed [8:0]  quadrant_x;
  logic signed [8:0]  quadrant_y;
  logic signed [17:0] residual;
  logic               first_positive;
  logic               second_positive;
  logic signed [17:0] residual_next;

  assign sample_i = sample[15:8];
  assign sample_q = sample[7:0];
  assign negated_i = -9'(sample_i);
  assign negated_q = -9'(sample_q);
  assign quadrant = angle[15:14] + {1'b0, angle[13]};

  always_comb begin
    case (quadrant)
      2'd0: begin
        quadrant_x = 9'(sample_i);
        quadrant_y = 9'(sample_q);
      end
      2'd1: begin
        quadrant_x = negated_q;
        quadrant_y = 9'(sample_i);
      end
      2'd2: begin
        quadrant_x = negated_i;
        quadrant_y = negated_q;
      end
      default: begin
        quadrant_x = 9'(sample_q);
        quadrant_y = negated_i;
      end
    endcase
  end

  // The low 14 bits read as signed are the angle left after the quadrant
  // step, within 45 degrees, in units of 2^-18 turns.
  assign residual = {{2{angle[13]}}, angle[13:0], 2'd0};

  cordic_angle_stage #(
    .ANGLE_FIRST  (ARCTANGENT[0]),
    .ANGLE_SECOND (ARCTANGENT[1])
  ) u_angle (
    .z_in            (residual),
    .first_positive  (first_positive),
    .second_positive (second_positive),
    .z_out           (residual_next)
  );

  logic signed [8:0] quadrant_x_q;
  logic signed [8:0] quadrant_y_q;
  logic [1:0]        quadrant_direction_q;
  logic [ANGLE_WIDTH[0]-ANGLE_LOW[0]-1:0] quadrant_angle_q;

  always_ff @(posedge stage_clk[0]) begin
    quadrant_x_q <= quadrant_x;
    quadrant_y_q <= quadrant_y;
    quadrant_direction_q <= {second_positive, first_positive};
    quadrant_angle_q <= residual_next[ANGLE_WIDTH[0]-1:ANGLE_LOW[0]];
  end

  // MICRO-ROTATIONS
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic signed [17:0] x_in;
    logic signed [17:0] y_in;
    logic [1:0]         direction;
    logic signed [17:0] x_next;
    logic signed [17:0] y_next;

    if (stage == 0) begin : g_first
      assign x_in = {quadrant_x_q[8], quadrant_x_q, 8'd0};
      assign y_in = {quadrant_y_q[8], quadrant_y_q, 8'd0};
      assign direction = quadrant_direction_q;
    end else begin : g_next
      assign x_in = signed'(18'(g_stage[stage-1].g_register.x_q) << XY_LOW[stage-1]);
      assign y_in = signed'(18'(g_stage[stage-1].g_register.y_q) << XY_LOW[stage-1]);
      assign direction = g_stage[stage-1].g_register.direction_q;
    end

    cordic_stage #(
      .SHIFT    (2 * stage),
      .ROUNDING (stage == STAGES - 1 ? 18'd2 : 18'd0)
    ) u_stage (
      .x_in            (x_in),
      .y_in            (y_in),
      .first_positive  (direction[0]),
      .second_positive (direction[1]),
      .x_out           (x_next),
      .y_out           (y_next)
    );

    if (stage == STAGES - 1) begin : g_output
      // Drop the two guard bits, rounding half up.
      always_ff @(posedge stage_clk[stage+1]) begin
        rotated <= {x_next[17:2], y_next[17:2]};
      end
    end else begin : g_register
      logic [17-XY_LOW[stage]:0] x_q;
      logic [17-XY_LOW[stage]:0] y_q;
      logic [1:0]                direction_q;

      always_ff @(posedge stage_clk[stage+1]) begin
        x_q <= x_next[17:XY_LOW[stage]];
        y_q <= y_next[17:XY_LOW[stage]];
      end

      // Directions of the next stage, from the angle held by this one's input.
      logic signed [ANGLE_WIDTH[stage]-1:0] held_angle;
      logic signed [17:0]                   angle_in;
      logic                                 next_first_positive;
      logic                                 next_second_positive;
      logic signed [17:0]                   angle_next;

      if (stage == 0) begin : g_from_quadrant
        assign held_angle = {quadrant_angle_q, ANGLE_LOW_VALUE[0][ANGLE_LOW[0]-1:0]};
      end else begin : g_from_stage
        assign held_angle = {g_stage[stage-1].g_register.g_angle.angle_q, ANGLE_LOW_VALUE[stage][ANGLE_LOW[stage]-1:0]};
      end

      assign angle_in = 18'(held_angle);

      cordic_angle_stage #(
        .ANGLE_FIRST  (ARCTANGENT[2*stage+2]),
        .ANGLE_SECOND (ARCTANGENT[2*stage+3])
      ) u_angle (
        .z_in            (angle_in),
        .first_positive  (next_first_positive),
        .second_positive (next_second_positive),
        .z_out           (angle_next)
      );

      always_ff @(posedge stage_clk[stage+1]) begin
        direction_q <= {next_second_positive, next_first_positive};
      end

      if (stage < STAGES - 2) begin : g_angle
        logic [ANGLE_WIDTH[stage+1]-ANGLE_LOW[stage+1]-1:0] angle_q;

        always_ff @(posedge stage_clk[stage+1]) begin
          angle_q <= angle_next[ANGLE_WIDTH[stage+1]-1:ANGLE_LOW[stage+1]];
        end
      end
    end
  end

endmodule
