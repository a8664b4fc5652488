// Six channelizer beam sources with their residual checkers.
module tb_beam_model
  import sic_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [5:0]   beam_in_valid,
  input  logic [5:0]   beam_in_ready,
  output logic [191:0] beam_in_data,
  input  logic [5:0]   res_out_valid,
  output logic [5:0]   res_out_ready,
  input  logic [191:0] res_out_data
);

  // WINDOW RECORDS
  // Every array is indexed by the sample count since the end of the last core
  // reset, modulo HISTORY. A slot is cleared once its residual has been checked,
  // so that a run can go on past the wrap of the 16-bit offset.
  logic [31:0] input_sample [BEAMS][HISTORY];
  real signal_i [BEAMS][HISTORY];    // everything placed in the beam
  real signal_q [BEAMS][HISTORY];
  real cancel_i [BEAMS][HISTORY];    // packets that must be cancelled
  real cancel_q [BEAMS][HISTORY];
  real weight [BEAMS][HISTORY];      // their summed power
  byte covered [BEAMS][HISTORY];
  bit unjudged [BEAMS][HISTORY];     // either cancelled or unchanged
  int written_end [BEAMS];

  real error_energy [MAX_PACKETS][BEAMS];
  real packet_energy [MAX_PACKETS][BEAMS];

  // PORT STATE
  int due_count [BEAMS];
  int next_due_cycle [BEAMS];
  int last_accept_cycle [BEAMS];
  int last_residual_cycle [BEAMS];
  logic reset_seen;
  logic previous_rst_n;
  int input_spacing_errors [BEAMS];
  int residual_spacing_errors [BEAMS];
  int input_slow_cycles [BEAMS];

  initial begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      for (int index = 0; index < HISTORY; index++) begin
        signal_i[beam][index] = 0.0;
        signal_q[beam][index] = 0.0;
        cancel_i[beam][index] = 0.0;
        cancel_q[beam][index] = 0.0;
        weight[beam][index] = 0.0;
        covered[beam][index] = 0;
        unjudged[beam][index] = 0;
      end
      written_end[beam] = 0;
      due_count[beam] = 0;
      next_due_cycle[beam] = 0;
      last_accept_cycle[beam] = -100;
      last_residual_cycle[beam] = -100;
      input_spacing_errors[beam] = 0;
      residual_spacing_errors[beam] = 0;
      input_slow_cycles[beam] = 0;
    end
    reset_seen = 0;
    previous_rst_n = 0;
    beam_in_valid = '0;
    beam_in_data = '0;
    res_out_ready = '0;
  end

  // EPOCH
  function automatic void clear_slot(input int beam, input int index);
    int slot;
    slot = index % HISTORY;
    signal_i[beam][slot] = 0.0;
    signal_q[beam][slot] = 0.0;
    cancel_i[beam][slot] = 0.0;
    cancel_q[beam][slot] = 0.0;
    weight[beam][slot] = 0.0;
    covered[beam][slot] = 0;
    unjudged[beam][slot] = 0;
  endfunction

  function automatic void start_epoch();
    for (int beam = 0; beam < BEAMS; beam++) begin
      for (int index = 0; index < written_end[beam] && index < HISTORY; index++) begin
        clear_slot(beam, index);
      end
      written_end[beam] = 0;
      sent_count[beam] = 0;
      residual_count[beam] = 0;
      due_count[beam] = 0;
      next_due_cycle[beam] = cycle;
      last_accept_cycle[beam] = -100;
      last_residual_cycle[beam] = -100;
    end
  endfunction

  // PACKET PLACEMENT
  // The signal goes into every beam of the inject mask, and the cancellation
  // into the masked beams over the samples that must be cancelled.
  function automatic void place_packet(input int id);
    int offset;
    int length;
    int extent;
    bit cancelled;
    int slot;
    int beams;
    offset = pkt_offset[id];
    length = pkt_length[id];
    extent = cancel_extent(id);
    beams = packet_beams(id);
    cancelled = extent > 0;
    for (int beam = 0; beam < BEAMS; beam++) begin
      packet_energy[id][beam] = 0.0;
      error_energy[id][beam] = 0.0;
      if (pkt_inject_mask[id][beam]) begin
        if (offset < sent_count[beam] + 1) begin
          fail($sformatf("bench placed tag %0d in beam %0d at sample %0d after sample %0d was sent",
                         pkt_tag[id], beam, offset, sent_count[beam]));
        end
        if (offset + length > residual_count[beam] + HISTORY) begin
          fail("bench packet beyond the recorded history");
          return;
        end
        if (cancelled && beams[beam] && pkt_clean[id]) begin
          check_clean(id, beam);
        end
        for (int index = 0; index < length; index++) begin
          slot = (offset + index) % HISTORY;
          signal_i[beam][slot] += packet_signal_i(id, beam, index);
          signal_q[beam][slot] += packet_signal_q(id, beam, index);
        end
        if (cancelled && beams[beam]) begin
          for (int index = 0; index < extent; index++) begin
            slot = (offset + index) % HISTORY;
            cancel_i[beam][slot] += packet_signal_i(id, beam, index);
            cancel_q[beam][slot] += packet_signal_q(id, beam, index);
            weight[beam][slot] += packet_power(id, beam, index);
            covered[beam][slot] += 1;
            packet_energy[id][beam] += packet_power(id, beam, index);
          end
        end
        if (beams[beam]) begin
          for (int index = extent; index < extent + pkt_unjudged_samples[id] && index < length; index++) begin
            unjudged[beam][(offset + index) % HISTORY] = 1;
          end
        end
        if (offset + length > written_end[beam]) begin
          written_end[beam] = offset + length;
        end
      end
    end
  endfunction

  // A packet held to the clean depth must be one that the figure covers.
  function automatic void check_clean(input int id, input int beam);
    real residual;
    int wrong;
    residual = (pkt_frequency[id] - real'(pkt_doppler[id]) / 16777216.0) * real'(pkt_length[id]);
    wrong = 0;
    for (int index = 0; index < pkt_length[id]; index++) begin
      if (int'(pkt_replica_i[id][index]) ** 2 + int'(pkt_replica_q[id][index]) ** 2 != 2 * CLEAN_LEVEL ** 2) begin
        wrong++;
      end
    end
    if (wrong > 0 || background_level != 0
        || pkt_amplitude[id][beam] < CLEAN_GAIN_LOW || pkt_amplitude[id][beam] > CLEAN_GAIN_HIGH
        || residual > CLEAN_RESIDUAL_TURNS || residual < -CLEAN_RESIDUAL_TURNS) begin
      fail($sformatf("bench tag %0d beam %0d is not clean: gain %.2f, residual Doppler %.3f/L, background %0d, %0d replica samples off the envelope",
                     pkt_tag[id], beam, pkt_amplitude[id][beam], residual, background_level, wrong));
    end
  endfunction

  // Background spikes on I that make the cancelled sample saturate low.
  function automatic void place_spikes(input int id, input int beam, input int count);
    int placed;
    int index;
    placed = 0;
    index = 16;
    while (placed < count && index < pkt_length[id]) begin
      if (packet_signal_i(id, beam, index) > 3000.0) begin
        signal_i[beam][(pkt_offset[id] + index) % HISTORY] -= 35268.0;
        placed++;
        index += 64;
      end else begin
        index++;
      end
    end
    pkt_spike_count[id] = placed;

    // The spikes enter the joint estimate of every beam, so the packet is no longer clean.
    pkt_clean[id] = 0;
  endfunction

  // RESIDUAL CHECK
  function automatic void finish_depth(input int id, input int beam);
    real depth;
    real needed;
    needed = pkt_clean[id] ? CLEAN_DEPTH_DB : DEPTH_DB;
    if (error_energy[id][beam] <= 0.0) begin
      depth = 200.0;
    end else begin
      depth = 10.0 * $log10(packet_energy[id][beam] / error_energy[id][beam]);
    end
    if (depth < pkt_worst_depth[id]) begin
      pkt_worst_depth[id] = depth;
    end
    pkt_beams_checked[id]++;
    note($sformatf("tag %0d beam %0d cancelled to %.1f dB", pkt_tag[id], beam, depth));
    if (depth < needed) begin
      fail($sformatf("tag %0d (offset %0d, length %0d) beam %0d: residual only %.1f dB below the packet, %.1f dB needed",
                     pkt_tag[id], pkt_offset[id], pkt_length[id], beam, depth, needed));
    end
  endfunction

  function automatic void check_residual(input int beam, input int index, input logic [31:0] seen);
    logic [31:0] expected;
    real ideal_i;
    real ideal_q;
    real error;
    int relative;
    int slot;
    slot = index % HISTORY;
    if (sent_count[beam] < 4 * (index / 4 + WINDOW_WORDS + 1)) begin
      fail($sformatf("beam %0d sent residual %0d after only %0d input samples", beam, index, sent_count[beam]));
    end
    expected = input_sample[beam][slot];
    if ($isunknown(seen)) begin
      fail($sformatf("beam %0d residual %0d is unknown (%h)", beam, index, seen));
      return;
    end
    if (unjudged[beam][slot]) begin
      return;
    end
    if (covered[beam][slot] == 0) begin
      if (seen !== expected) begin
        fail($sformatf("beam %0d residual %0d: expected %h (input unchanged), seen %h", beam, index, expected, seen));
      end
      return;
    end
    ideal_i = saturate(real'($signed(expected[31:16])) - cancel_i[beam][slot]);
    ideal_q = saturate(real'($signed(expected[15:0])) - cancel_q[beam][slot]);
    error = (real'($signed(seen[31:16])) - ideal_i) ** 2 + (real'($signed(seen[15:0])) - ideal_q) ** 2;
    for (int id = 0; id < packet_count; id++) begin
      relative = index - pkt_offset[id];
      if (packet_has_beam(id, beam) && pkt_inject_mask[id][beam] && relative >= 0 && relative < cancel_extent(id)) begin
        if (weight[beam][slot] > 0.0) begin
          error_energy[id][beam] += error * packet_power(id, beam, relative) / weight[beam][slot];
        end
        if (relative == cancel_extent(id) - 1) begin
          finish_depth(id, beam);
        end
      end
    end
  endfunction

  // SAMPLE SOURCE
  function automatic logic [31:0] make_sample(input int beam, input int index);
    real value_i;
    real value_q;
    value_i = signal_i[beam][index % HISTORY];
    value_q = signal_q[beam][index % HISTORY];
    if (background_level > 0) begin
      value_i += real'(random_range(-background_level, background_level));
      value_q += real'(random_range(-background_level, background_level));
    end
    return {16'(round_saturate(value_i)), 16'(round_saturate(value_q))};
  endfunction

  // PORTS
  // Nothing is judged before the first core reset has been released, because a
  // random start state drives the outputs until the reset has acted.
  always @(posedge clk) begin
    logic offered;
    for (int beam = 0; beam < BEAMS; beam++) begin

      // port checks
      if (outputs_settled) begin
        if ($isunknown(beam_in_ready[beam]) || $isunknown(res_out_valid[beam])) begin
          fail($sformatf("beam %0d: beam_in_ready or res_out_valid unknown", beam));
        end
      end
      if (core_quiet && beam_in_ready[beam]) begin
        fail($sformatf("beam %0d: beam_in_ready high while the core is in reset", beam));
      end
      if (core_quiet && res_out_valid[beam]) begin
        fail($sformatf("beam %0d: res_out_valid high while the core is in reset", beam));
      end

      // input handshake
      offered = beam_in_valid[beam];
      if (beam_in_valid[beam] && beam_in_ready[beam] === 1'b1) begin
        if (reset_seen && cycle - last_accept_cycle[beam] < 4) begin
          if (input_spacing_errors[beam] == 0) begin
            fail($sformatf("beam %0d accepted samples %0d cycles apart", beam, cycle - last_accept_cycle[beam]));
          end
          input_spacing_errors[beam]++;
        end
        if (reset_seen && beam_gap[beam] == 0 && cycle - last_accept_cycle[beam] > 4) begin
          input_slow_cycles[beam] += cycle - last_accept_cycle[beam] - 4;
          note($sformatf("beam %0d accepted sample %0d %0d cycles after the previous one", beam, sent_count[beam],
                         cycle - last_accept_cycle[beam]));
        end
        last_accept_cycle[beam] = cycle;
        sent_count[beam]++;
        offered = 0;
      end

      // residual handshake
      if (res_out_valid[beam] === 1'b1 && res_out_ready[beam]) begin
        if (reset_seen && cycle - last_residual_cycle[beam] < 4) begin
          if (residual_spacing_errors[beam] == 0) begin
            fail($sformatf("beam %0d sent residuals %0d and %0d only %0d cycles apart", beam,
                           residual_count[beam] - 1, residual_count[beam], cycle - last_residual_cycle[beam]));
          end
          residual_spacing_errors[beam]++;
        end
        last_residual_cycle[beam] = cycle;
        if (reset_seen) begin
          check_residual(beam, residual_count[beam], res_out_data[32 * beam +: 32]);
        end
        clear_slot(beam, residual_count[beam]);
        residual_count[beam]++;
      end

      // channelizer schedule
      if (!beam_enable[beam] || beam_gap[beam] == 0) begin
        due_count[beam] = sent_count[beam] + 1;
        next_due_cycle[beam] = cycle + beam_gap[beam];
      end else if (cycle >= next_due_cycle[beam]) begin
        due_count[beam]++;
        next_due_cycle[beam] += beam_gap[beam];
      end

      // next input sample
      if (!offered) begin
        if (beam_enable[beam] && due_count[beam] > sent_count[beam] && sent_count[beam] < beam_stop_at[beam]) begin
          input_sample[beam][sent_count[beam] % HISTORY] = make_sample(beam, sent_count[beam]);
          beam_in_data[32 * beam +: 32] <= input_sample[beam][sent_count[beam] % HISTORY];
          beam_in_valid[beam] <= 1'b1;
        end else begin
          beam_in_valid[beam] <= 1'b0;
        end
      end

      res_out_ready[beam] <= !residual_hold[beam] && random_range(0, 99) >= residual_stall_percent[beam];
    end

    // A new epoch starts on the first edge that sees the core reset released.
    if (rst_n && !previous_rst_n) begin
      start_epoch();
      reset_seen = 1;
      beam_in_valid <= '0;
    end
    previous_rst_n = rst_n;
  end

endmodule
