// Replica input register, strip stage and replica energy.
module replica_broadcast (
  input  logic         clk,
  input  logic         rst_n,

  // REPLICA PORT
  input  logic         rep_valid,
  input  logic         rep_ready,
  input  logic         rep_last,
  input  logic [63:0]  rep_data,

  // TOP INPUT REGISTER, EDGE 0
  output logic         beat_valid,
  output logic         beat_last,

  // PASS CONTROL FROM THE SCHEDULER
  input  logic         forward,          // the beat in the input register goes on
  input  logic         filler,           // a zero beat in place of a missing one
  input  logic [5:0]   cmd_valid,
  input  logic         cmd_pass,
  input  logic [15:0]  cmd_offset,
  input  logic [11:0]  cmd_length,
  input  logic [23:0]  cmd_step,
  input  logic [95:0]  cmd_phase,
  input  logic [95:0]  cmd_amplitude,

  // STRIP STAGE, EDGE 1
  output logic         strip_rep_valid,
  output logic [63:0]  strip_rep_data,
  output logic [5:0]   strip_cmd_valid,
  output logic         strip_cmd_pass,
  output logic [15:0]  strip_cmd_offset,
  output logic [11:0]  strip_cmd_length,
  output logic [23:0]  strip_cmd_step,
  output logic [95:0]  strip_cmd_phase,
  output logic [95:0]  strip_cmd_amplitude,

  output logic [31:0]  replica_energy
);

  logic               beat_valid_q;
  logic               beat_last_q;
  logic [63:0]        beat_data_q;
  logic               energy_clear;
  logic [4:0]         energy_valid_q;
  logic signed [3:0]  high_nibble [8];
  logic [3:0]         low_nibble [8];
  logic [6:0]         high_square_q [8];
  logic signed [8:0]  cross_q [8];
  logic [7:0]         low_square_q [8];
  logic signed [15:0] square [8];
  logic [14:0]        square_q [8];
  logic [15:0]        pair_q [4];
  logic [16:0]        quad_q [2];
  logic [17:0]        beat_energy_q;
  logic [26:0]        energy_q;

  // TOP INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= rep_valid & rep_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_last_q <= rep_last;
    beat_data_q <= rep_data;
  end

  assign beat_valid = beat_valid_q;
  assign beat_last = beat_last_q;

  // STRIP STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_rep_valid <= 1'b0;
      strip_cmd_valid <= '0;
      strip_cmd_pass <= 1'b0;
    end else begin
      strip_rep_valid <= forward | filler;
      strip_cmd_valid <= cmd_valid;
      strip_cmd_pass <= cmd_pass;
    end
  end

  always_ff @(posedge clk) begin
    strip_rep_data <= beat_data_q & {64{~filler}};
    strip_cmd_offset <= cmd_offset;
    strip_cmd_length <= cmd_length;
    strip_cmd_step <= cmd_step;
    strip_cmd_phase <= cmd_phase;
    strip_cmd_amplitude <= cmd_amplitude;
  end

  // REPLICA ENERGY
  // Only estimate-pass beats count, and the sum restarts with every
  // estimate command.
  assign energy_clear = (strip_cmd_valid != '0) && !strip_cmd_pass;

  // Each byte is squared as 256 a^2 + 32 a b + b^2 from its signed high
  // nibble a and unsigned low nibble b, over two stages, because a full
  // 8-bit square does not fit one cycle.
  for (genvar k = 0; k < 8; k++) begin : g_square
    assign high_nibble[k] = $signed(strip_rep_data[8*k+4 +: 4]);
    assign low_nibble[k] = strip_rep_data[8*k +: 4];

    always_ff @(posedge clk) begin
      high_square_q[k] <= 7'(high_nibble[k] * high_nibble[k]);
      cross_q[k] <= high_nibble[k] * $signed({1'b0, low_nibble[k]});
      low_square_q[k] <= low_nibble[k] * low_nibble[k];
    end

    assign square[k] = $signed({1'b0, high_square_q[k], 8'b0}) + (16'(cross_q[k]) <<< 5) + $signed({8'b0, low_square_q[k]});

    always_ff @(posedge clk) begin
      square_q[k] <= square[k][14:0];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_q[j] <= {1'b0, square_q[2*j]} + {1'b0, square_q[2*j+1]};
    end
  end

  always_ff @(posedge clk) begin
    quad_q[0] <= {1'b0, pair_q[0]} + {1'b0, pair_q[1]};
    quad_q[1] <= {1'b0, pair_q[2]} + {1'b0, pair_q[3]};
    beat_energy_q <= {1'b0, quad_q[0]} + {1'b0, quad_q[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid_q <= '0;
    end else begin
      energy_valid_q <= {energy_valid_q[3:0], strip_rep_valid & ~strip_cmd_pass};
    end
  end

  always_ff @(posedge clk) begin
    if (energy_clear) begin
      energy_q <= '0;
    end else if (energy_valid_q[4]) begin
      energy_q <= energy_q + {9'b0, beat_energy_q};
    end
  end

  assign replica_energy = {5'b0, energy_q};

endmodule
