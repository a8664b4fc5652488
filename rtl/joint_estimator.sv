// Joint estimator: one fine Doppler step, and each beam's phase and amplitude.
module joint_estimator (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          start,
  input  logic [5:0]    mask,
  input  logic [11:0]   length,
  input  logic [23:0]   coarse_step,
  input  logic [31:0]   replica_energy,
  input  logic [767:0]  sums,
  output logic          done,
  output logic [23:0]   fine_step,
  output logic [23:0]   cancel_step,
  output logic [95:0]   phase,
  output logic [95:0]   amplitude
);

  // SCHEDULE
  // Steps count cycles from the start cycle, which is step 0. Beam sums
  // enter the CORDIC on steps 2 to 6 and 8, the Doppler product on step 7,
  // and each leaves 12 steps later. Control for a step is decoded one step
  // ahead and registered. The step count rests at 0, so start reaches only
  // the control registers, and a start while busy is ignored.
  localparam int STEP_ACCUMULATE = 4;
  localparam int STEP_DOPPLER_IN = 7;
  localparam int STEP_DIVIDE     = 2;
  localparam int STEP_HALF_ANGLE = 19;
  localparam int STEP_FINE       = 22;
  localparam int STEP_MOVE_BACK  = 23;
  localparam int STEP_BATCH_A    = 23;
  localparam int STEP_BATCH_B    = 24;
  localparam int STEP_LAST       = 26;

  logic       busy;
  logic       last;
  logic [4:0] step;
  logic [4:0] next_step;
  logic       pipe_clk;

  assign last = busy & (step == 5'(STEP_LAST));
  assign next_step = last ? 5'd0 : step + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 5'd0;
      done <= 1'b0;
    end else begin
      busy <= (start | busy) & !last;
      done <= last;
      if (start | busy) begin
        step <= next_step;
      end
    end
  end

  // The whole datapath runs only while a packet is estimated.
  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // STEP DECODE
  logic [5:0] select_onehot;    // beam whose sums are added, beam 0 at rest
  logic       sum_valid;
  logic [5:0] sum_onehot;
  logic [2:0] pair_onehot;
  logic       accumulate_first;
  logic       doppler_select;
  logic [5:0] result_load;
  logic       fine_select;
  logic       factor_select;
  logic       fine_load;
  logic       move_back_load;
  logic       batch_a_ahead;
  logic       batch_a_out;
  logic       batch_b_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_onehot <= 6'b000001;
    end else if ((start || busy) && (step <= 5'd4 || step == 5'd6)) begin
      select_onehot <= {select_onehot[4:0], select_onehot[5]};
    end
  end

  always_ff @(posedge pipe_clk) begin
    sum_valid <= step <= 5'd4 || step == 5'd6;
    sum_onehot <= select_onehot;
    pair_onehot <= {next_step == 5'd3, next_step == 5'd2, next_step == 5'd1};
    accumulate_first <= next_step == 5'(STEP_ACCUMULATE);
    doppler_select <= next_step == 5'(STEP_DOPPLER_IN);
    fine_select <= next_step == 5'(STEP_HALF_ANGLE);
    factor_select <= next_step == 5'(STEP_HALF_ANGLE + 1);
    fine_load <= next_step == 5'(STEP_FINE);
    move_back_load <= next_step == 5'(STEP_MOVE_BACK);
    batch_a_ahead <= next_step == 5'(STEP_BATCH_A - 1);
    batch_a_out <= next_step == 5'(STEP_BATCH_A + 2);
    batch_b_out <= next_step == 5'(STEP_BATCH_B + 2);
    result_load <= {next_step == 5'd20, next_step == 5'd18, next_step == 5'd17,
                    next_step == 5'd16, next_step == 5'd15, next_step == 5'd14};
  end

  // INPUT WORDS
  logic signed [31:0] sum_word [6][4];   // S1_I, S1_Q, S2_I, S2_Q

  for (genvar beam = 0; beam < 6; beam++) begin : g_word
    for (genvar word = 0; word < 4; word++) begin : g_part
      assign sum_word[beam][word] = sums[128 * beam + 127 - 32 * word -: 32];
    end
  end

  // DOPPLER BLOCK EXPONENT
  logic [30:0] beam_spread [6];
  logic [30:0] spread;
  logic [4:0]  product_shift_next;
  logic [4:0]  product_shift;

  always_comb begin
    spread = '0;
    for (int beam = 0; beam < 6; beam++) begin
      beam_spread[beam] = '0;
      for (int word = 0; word < 4; word++) begin
        beam_spread[beam] = beam_spread[beam] | (sum_word[beam][word][30:0] ^ {31{sum_word[beam][word][31]}});
      end
      spread = spread | (beam_spread[beam] & {31{mask[beam]}});
    end
  end

  leading_zero_count #(.WIDTH(31)) u_product_zeros (
    .value (spread),
    .count (product_shift_next)
  );

  always_ff @(posedge pipe_clk) begin
    product_shift <= product_shift_next;
  end

  // DOPPLER MANTISSAS, TWO BEAMS A STEP
  // Register arrays have one dimension and are written element by element,
  // so the mantissas and products are indexed by side * 4 + word. The
  // sign-off register check cannot pair a register array of two dimensions,
  // or one assigned whole, with the synthesized netlist.
  logic signed [31:0] pair_word    [2][4];
  logic               pair_mask    [2];
  logic [31:0]        pair_shifted [2][4];
  logic signed [11:0] mantissa     [8];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      pair_mask[side] = |(pair_onehot & {mask[4 + side], mask[2 + side], mask[side]});
      for (int word = 0; word < 4; word++) begin
        pair_word[side][word] = ({32{pair_onehot[0]}} & sum_word[side][word])
                              | ({32{pair_onehot[1]}} & sum_word[2 + side][word])
                              | ({32{pair_onehot[2]}} & sum_word[4 + side][word]);
        pair_shifted[side][word] = pair_word[side][word] << product_shift;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int word = 0; word < 4; word++) begin
        mantissa[4 * side + word] <= pair_mask[side] ? pair_shifted[side][word][31:20] : 12'sd0;
      end
    end
  end

  // DOPPLER PRODUCTS AND SUM
  // Per beam S2 * conj(S1) = (a2 a1 + b2 b1) + j (b2 a1 - a2 b1).
  logic signed [23:0] doppler_product [8];
  logic signed [25:0] pair_i;
  logic signed [25:0] pair_q;
  logic signed [26:0] doppler_i;
  logic signed [26:0] doppler_q;

  always_ff @(posedge pipe_clk) begin
    for (int side = 0; side < 2; side++) begin
      doppler_product[4 * side]     <= mantissa[4 * side + 2] * mantissa[4 * side];
      doppler_product[4 * side + 1] <= mantissa[4 * side + 3] * mantissa[4 * side + 1];
      doppler_product[4 * side + 2] <= mantissa[4 * side + 3] * mantissa[4 * side];
      doppler_product[4 * side + 3] <= mantissa[4 * side + 2] * mantissa[4 * side + 1];
    end
  end

  always_ff @(posedge pipe_clk) begin
    pair_i <= 26'(doppler_product[0]) + 26'(doppler_product[1]) + 26'(doppler_product[4]) + 26'(doppler_product[5]);
    pair_q <= 26'(doppler_product[2]) - 26'(doppler_product[3]) + 26'(doppler_product[6]) - 26'(doppler_product[7]);
    if (accumulate_first) begin
      doppler_i <= 27'(pair_i);
      doppler_q <= 27'(pair_q);
    end else begin
      doppler_i <= doppler_i + 27'(pair_i);
      doppler_q <= doppler_q + 27'(pair_q);
    end
  end

  // BEAM SUMS: ADD, THEN NORMALIZE
  logic signed [31:0] select_word [4];
  logic signed [32:0] total_i;
  logic signed [32:0] total_q;
  logic [5:0]         total_shift;
  logic [32:0]        normal_i;
  logic [32:0]        normal_q;
  logic signed [15:0] beam_x;
  logic signed [15:0] beam_y;
  logic [5:0]         beam_total_shift [6];

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      select_word[word] = '0;
      for (int beam = 0; beam < 6; beam++) begin
        select_word[word] = select_word[word] | ({32{select_onehot[beam]}} & sum_word[beam][word]);
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    total_i <= 33'(select_word[0]) + 33'(select_word[2]);
    total_q <= 33'(select_word[1]) + 33'(select_word[3]);
  end

  leading_zero_count #(.WIDTH(32)) u_total_zeros (
    .value ((total_i[31:0] ^ {32{total_i[32]}}) | (total_q[31:0] ^ {32{total_q[32]}})),
    .count (total_shift)
  );

  assign normal_i = total_i << total_shift;
  assign normal_q = total_q << total_shift;

  always_ff @(posedge pipe_clk) begin
    beam_x <= normal_i[32:17];
    beam_y <= normal_q[32:17];
    for (int beam = 0; beam < 6; beam++) begin
      if (sum_valid && sum_onehot[beam]) begin
        beam_total_shift[beam] <= total_shift;
      end
    end
  end

  // SHARED VECTORING CORDIC
  logic signed [15:0] cordic_x;
  logic signed [15:0] cordic_y;
  logic [19:0]        cordic_angle;
  logic [18:0]        cordic_magnitude;

  assign cordic_x = doppler_select ? doppler_i[26:11] : beam_x;
  assign cordic_y = doppler_select ? doppler_q[26:11] : beam_y;

  cordic_vectoring u_cordic (
    .clk       (pipe_clk),
    .x_in      (cordic_x),
    .y_in      (cordic_y),
    .angle     (cordic_angle),
    .magnitude (cordic_magnitude)
  );

  // BEAM RESULTS
  logic [4:0]  magnitude_shift;
  logic [18:0] magnitude_normal;
  logic [19:0] beam_angle           [6];
  logic [13:0] beam_magnitude       [6];
  logic [4:0]  beam_magnitude_shift [6];

  leading_zero_count #(.WIDTH(19)) u_magnitude_zeros (
    .value (cordic_magnitude),
    .count (magnitude_shift)
  );

  assign magnitude_normal = cordic_magnitude << magnitude_shift;

  for (genvar beam = 0; beam < 6; beam++) begin : g_result
    logic        result_clk;
    logic [19:0] angle_q;
    logic [13:0] magnitude_q;
    logic [4:0]  shift_q;

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (busy & result_load[beam]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      angle_q <= cordic_angle;
      magnitude_q <= magnitude_normal[18:5];
      shift_q <= magnitude_shift;
    end

    assign beam_angle[beam] = angle_q;
    assign beam_magnitude[beam] = magnitude_q;
    assign beam_magnitude_shift[beam] = shift_q;
  end

  // RECIPROCALS OF THE ENERGY AND THE LENGTH
  logic [5:0]  energy_shift_next;
  logic [5:0]  energy_shift;
  logic [31:0] energy_normal;
  logic [13:0] energy_mantissa;
  logic [14:0] energy_reciprocal;
  logic [3:0]  length_shift_next;
  logic [3:0]  length_shift;
  logic [11:0] length_mantissa;
  logic [14:0] length_reciprocal;
  logic        divide_load;

  leading_zero_count #(.WIDTH(32)) u_energy_zeros (
    .value (replica_energy),
    .count (energy_shift_next)
  );

  leading_zero_count #(.WIDTH(12)) u_length_zeros (
    .value (length),
    .count (length_shift_next)
  );

  assign energy_normal = replica_energy << energy_shift;

  // The energy mantissa's top bit is forced, so E = 0 reads as a tiny
  // energy and saturates the amplitudes instead of dividing by zero.
  always_ff @(posedge pipe_clk) begin
    energy_shift <= energy_shift_next;
    length_shift <= length_shift_next;
    energy_mantissa <= {1'b1, energy_normal[30:18]};
    length_mantissa <= length << length_shift;
  end

  assign divide_load = busy & (step == 5'(STEP_DIVIDE));

  serial_divider #(
    .DIVISOR_WIDTH  (14),
    .QUOTIENT_WIDTH (15),
    .NUMERATOR_BITS (27)
  ) u_energy_divider (
    .clk      (pipe_clk),
    .load     (divide_load),
    .run      (busy & (step >= 5'(STEP_DIVIDE)) & (step < 5'(STEP_DIVIDE + 15))),
    .divisor  (energy_mantissa),
    .quotient (energy_reciprocal)
  );

  serial_divider #(
    .DIVISOR_WIDTH  (12),
    .QUOTIENT_WIDTH (15),
    .NUMERATOR_BITS (25)
  ) u_length_divider (
    .clk      (pipe_clk),
    .load     (divide_load),
    .run      (busy & (step >= 5'(STEP_DIVIDE)) & (step < 5'(STEP_DIVIDE + 15))),
    .divisor  (length_mantissa),
    .quotient (length_reciprocal)
  );

  // DOPPLER LOSS CORRECTION
  logic [18:0] folded_angle;
  logic [13:0] loss_start_next;
  logic [7:0]  loss_slope_next;
  logic [13:0] loss_start;
  logic [7:0]  loss_slope;
  logic [3:0]  loss_fraction;
  logic [11:0] loss_rise;

  assign folded_angle = cordic_angle[18:0] ^ {19{cordic_angle[19]}};

  loss_table u_loss_table (
    .index (folded_angle[18:12]),
    .start (loss_start_next),
    .slope (loss_slope_next)
  );

  assign loss_rise = loss_slope * loss_fraction;

  always_ff @(posedge pipe_clk) begin
    loss_start <= loss_start_next;
    loss_slope <= loss_slope_next;
    loss_fraction <= folded_angle[11:8];
  end

  // FINE STEP AND AMPLITUDE FACTOR
  // One multiplier forms the fine step from the operands loaded on step 19
  // and then the amplitude factor from those loaded on step 20. Its
  // operands then hold, so the factor stays on its output from step 23.
  logic signed [19:0] half_angle;
  logic signed [15:0] shared_a;
  logic signed [15:0] shared_b;
  logic [4:0]         shared_round;
  logic signed [31:0] shared_out;
  logic [14:0]        factor;

  always_ff @(posedge pipe_clk) begin
    if (fine_select) begin
      half_angle <= cordic_angle;
      shared_a <= cordic_angle[19:4];
      shared_b <= 16'(length_reciprocal);
      shared_round <= 5'd15 - 5'(length_shift);
    end
    if (factor_select) begin
      shared_a <= 16'(loss_start + 14'(loss_rise[11:4]));
      shared_b <= 16'(energy_reciprocal);
      shared_round <= 5'd12;
    end
  end

  pipelined_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .SPLIT   (8)
  ) u_shared_multiplier (
    .clk     (pipe_clk),
    .a       (shared_a),
    .b       (shared_b),
    .addend  (32'sd1 <<< shared_round),
    .product (shared_out)
  );

  assign factor = shared_out[27:13];

  // MOVE-BACK
  // The fine step is the half-packet angle times 32 / L. The move-back to
  // the first sample, fine * (L - 1) / 2, is taken as angle - fine / 2, and
  // carries the rounding of the phase outputs.
  logic signed [31:0] fine_shifted;
  logic signed [23:0] fine;
  logic [24:0]        move_back;

  assign fine_shifted = shared_out >>> (5'd16 - 5'(length_shift));

  always_ff @(posedge pipe_clk) begin
    if (fine_load) begin
      fine <= fine_shifted[23:0];
    end
    if (move_back_load) begin
      move_back <= {half_angle, 5'd0} - 25'(fine) - 25'd256;
    end
  end

  // AMPLITUDES, THREE BEAMS A STEP
  // The operands of beams 0 to 2 are loaded on step 22 and those of beams
  // 3 to 5 from step 23 on. scale = magnitude shift + sum shift - energy
  // shift + 13, held to 0..30, and the rounding term sits one bit below it.
  logic signed [7:0]  scale_raw     [3];
  logic [4:0]         batch_scale   [3];
  logic [13:0]        amplitude_a   [3];
  logic [4:0]         scale_q       [3];
  logic [4:0]         scale_qq      [3];
  logic [4:0]         scale_qqq     [3];
  logic signed [30:0] amplitude_out [3];

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      if (batch_a_ahead) begin
        scale_raw[index] = 8'(beam_magnitude_shift[index]) + 8'(beam_total_shift[index]) - 8'(energy_shift) + 8'sd13;
      end else begin
        scale_raw[index] = 8'(beam_magnitude_shift[index + 3]) + 8'(beam_total_shift[index + 3]) - 8'(energy_shift) + 8'sd13;
      end
      if (scale_raw[index] < 0) begin
        batch_scale[index] = 5'd0;
      end else if (scale_raw[index] > 8'sd30) begin
        batch_scale[index] = 5'd30;
      end else begin
        batch_scale[index] = scale_raw[index][4:0];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int index = 0; index < 3; index++) begin
      amplitude_a[index] <= batch_a_ahead ? beam_magnitude[index] : beam_magnitude[index + 3];
      scale_q[index] <= batch_scale[index];
      scale_qq[index] <= scale_q[index];
      scale_qqq[index] <= scale_qq[index];
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_amplitude
    pipelined_multiplier #(
      .A_WIDTH (15),
      .B_WIDTH (16),
      .SPLIT   (8)
    ) u_multiplier (
      .clk     (pipe_clk),
      .a       ({1'b0, amplitude_a[index]}),
      .b       ({1'b0, factor}),
      .addend  ((scale_q[index] == 5'd0) ? 31'sd0 : 31'sd1 <<< (scale_q[index] - 5'd1)),
      .product (amplitude_out[index])
    );
  end

  // OUTPUTS
  logic        batch_a_clk;
  logic        batch_b_clk;
  logic [30:0] amplitude_shifted [3];
  logic [15:0] amplitude_code    [3];
  logic [47:0] amplitude_low;
  logic [47:0] amplitude_high;

  clock_gate u_batch_a_gate (
    .clk         (clk),
    .enable      (busy & batch_a_out),
    .test_enable (scan_en),
    .gated_clk   (batch_a_clk)
  );

  clock_gate u_batch_b_gate (
    .clk         (clk),
    .enable      (busy & batch_b_out),
    .test_enable (scan_en),
    .gated_clk   (batch_b_clk)
  );

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      amplitude_shifted[index] = amplitude_out[index] >> scale_qqq[index];
      amplitude_code[index] = (|amplitude_shifted[index][30:16]) ? 16'hFFFF : amplitude_shifted[index][15:0];
    end
  end

  always_ff @(posedge batch_a_clk) begin
    amplitude_low <= {amplitude_code[2], amplitude_code[1], amplitude_code[0]};
  end

  always_ff @(posedge batch_b_clk) begin
    amplitude_high <= {amplitude_code[2], amplitude_code[1], amplitude_code[0]};
    fine_step <= fine;
    cancel_step <= coarse_step + fine;
    for (int beam = 0; beam < 6; beam++) begin
      phase[16 * beam +: 16] <= 16'(({beam_angle[beam], 5'd0} - move_back) >> 9);
    end
  end

  assign amplitude = {amplitude_high, amplitude_low};

endmodule
