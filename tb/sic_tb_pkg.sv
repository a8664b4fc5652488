// Shared state of the top-level testbench: limits, packet table, random numbers.
package sic_tb_pkg;

  // LIMITS
  // Cancellation depth in dB below the packet energy. The clean figure holds for a
  // constant-envelope replica, a gain within the clean range, a residual Doppler
  // within half a bin and no background.
  localparam real DEPTH_DB = 20.0;
  localparam real CLEAN_DEPTH_DB = 50.0;
  localparam real CLEAN_GAIN_LOW = 4.0;
  localparam real CLEAN_GAIN_HIGH = 160.0;
  localparam real CLEAN_RESIDUAL_TURNS = 0.5;   // times 1/L turns a sample
  localparam int CLEAN_LEVEL = 90;              // I and Q of a clean replica sample
  // LANES
  // The lane count of the design under test, 4 unless the build defines
  // SIC_LANES. The packet time at L = 1,024 follows Plan, 'Lane count'.
`ifdef SIC_LANES
  localparam int LANES = `SIC_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam int PACKET_CYCLES_LIMIT = (LANES == 4) ? 576 : (LANES == 3) ? 746 : 1088;

  // PASS TIMING
  // Cycles at the replica port without pauses (Interface, 'Scheduling'). The
  // first limit holds every packet. The plan's tighter start of the cancel
  // stream after an aligned packet with fewer lanes (Plan, 'Lane count') is
  // held only where the alignment case times it.
  localparam int CANCEL_START_LIMIT = (LANES == 4) ? 54 : 58;
  localparam int CANCEL_START_ALIGNED = (LANES == 4) ? 54 : 56;

  function automatic int estimate_span_limit(input int length, input int offset);
    return (length + LANES - 1) / LANES + (offset % 4 != 0);
  endfunction

  function automatic int cancel_start_limit(input int offset);
    return offset % 4 != 0 ? CANCEL_START_LIMIT : CANCEL_START_ALIGNED;
  endfunction

  // after the last cancel beat of a packet at this offset
  function automatic int next_start_minimum(input int offset);
    if (offset % 4 == 0) begin
      return 4;
    end
    return LANES == 4 ? 5 : 6;
  endfunction

  // STALE LIMIT
  // Largest C - w0 at which a committed packet still starts (Interface,
  // 'Scheduling'). M is rounded up at every lane count.
  function automatic int stale_limit(input int length);
    return 1024 - ((2 * length + 64 * LANES + 16 * LANES - 1) / (16 * LANES) + 2);
  endfunction

  // SIZES
  localparam int BEAMS = 6;
  localparam int WINDOW_SAMPLES = 4096;
  localparam int WINDOW_WORDS = 1024;
  localparam int HISTORY = 65536;            // bench records, kept as a ring of sample counts
  localparam int OFFSET_WRAP = 65536;        // the descriptor offset is modulo this
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int MAX_PACKETS = 128;
  localparam int MAX_LENGTH = 2048;
  localparam int QUEUE_ENTRIES = 24;
  localparam int RESET_CYCLES = 16;
  localparam real CORDIC_GAIN = 1.6468;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_WAIT_LIMIT = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CNT_DONE = 12'h010;
  localparam logic [11:0] REG_CNT_STALE = 12'h014;
  localparam logic [11:0] REG_CNT_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_CNT_DESC_ERR = 12'h01C;
  localparam logic [11:0] REG_CNT_REP_ERR = 12'h020;
  localparam logic [11:0] REG_CNT_SAT = 12'h024;
  localparam logic [11:0] REG_LAST_TAG = 12'h028;
  localparam logic [11:0] REG_FINE_STEP = 12'h02C;
  localparam logic [11:0] REG_BEAM_DISABLE = 12'h030;
  localparam logic [11:0] REG_BEAM_PARAM = 12'h040;
  localparam logic [11:0] REG_ID = 12'h0FC;
  localparam logic [31:0] ID_VALUE = 32'h51C0_0001;
  localparam logic [31:0] WAIT_LIMIT_RESET = 32'h0001_0000;

  // A clear keeps a malformed descriptor accepted this many clk cycles after
  // the clear's write or later, and drops one accepted earlier (Interface,
  // 'Registers'). Negative values are before the write.
  localparam int CLEAR_KEEPS_FROM = -3;

  // Edges of a scheduler decision on the head, counted from the edge that
  // accepts a BEAM_DISABLE write on the AXI port. Decisions up to the third use
  // the old set of beams and from the sixth on the new one. After a write made
  // while some bit was set, no packet starts on the fourth or fifth
  // (Interface, 'Beam disable').
  localparam int DISABLE_OLD_UNTIL = 3;
  localparam int DISABLE_NEW_FROM = 6;

  // FINE_STEP of a packet whose masked beams are all disabled, at L = 1,024
  // (Interface, 'Beam disable').
  localparam logic [23:0] NO_BEAM_FINE_STEP_1024 = 24'h002381;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // PACKET OUTCOMES
  // The first four are the LAST_TAG outcome codes.
  localparam int OUTCOME_DONE = 0;
  localparam int OUTCOME_STALE = 1;
  localparam int OUTCOME_TIMEOUT = 2;
  localparam int OUTCOME_REPLICA = 3;
  localparam int OUTCOME_DESCRIPTOR = 4;

  // REPLICA FAULTS
  localparam int FAULT_NONE = 0;
  localparam int FAULT_EARLY_LAST = 1;
  localparam int FAULT_MISSING_LAST = 2;
  localparam int FAULT_CANCEL_SHORT = 3;     // rep_last on cancel beat fault_beats - 1
  localparam int FAULT_CANCEL_LONG = 4;      // no rep_last on cancel beat L/4 - 1, fault_beats more follow
  localparam int FAULT_CANCEL_LOST = 5;      // no rep_last on cancel beat L/4 - 1, and no beat more
  localparam int FAULT_ESTIMATE_LONG = 6;    // estimate stream of L/4 + fault_beats, rep_last on its end

  // RUN STATE
  int cycle;
  int error_count;
  int error_limit;
  bit verbose;
  bit core_quiet;
  bit axi_quiet;
  bit outputs_settled;

  // BEAM CONTROL
  // A gap of 0 offers a new sample every cycle, so the design sets the rate.
  int beam_gap[BEAMS];
  bit beam_enable[BEAMS];
  int beam_stop_at[BEAMS];      // the source offers no sample of this index or later
  int residual_stall_percent[BEAMS];
  bit residual_hold[BEAMS];
  int background_level;
  int sent_count[BEAMS];
  int residual_count[BEAMS];

  // REPLICA CONTROL
  int replica_pause_percent;
  bit clean_packets;
  bit keep_stream_through_reset;        // the remodulator misses the reset rule once

  // PACKET TABLE
  int packet_count;
  int pkt_tag[MAX_PACKETS];
  int pkt_mask[MAX_PACKETS];
  int pkt_disabled[MAX_PACKETS];        // BEAM_DISABLE bits that the packet takes
  int pkt_offset[MAX_PACKETS];
  int pkt_length[MAX_PACKETS];
  int pkt_doppler[MAX_PACKETS];
  real pkt_frequency[MAX_PACKETS];
  real pkt_amplitude[MAX_PACKETS][BEAMS];
  real pkt_phase[MAX_PACKETS][BEAMS];
  byte pkt_replica_i[MAX_PACKETS][MAX_LENGTH];
  byte pkt_replica_q[MAX_PACKETS][MAX_LENGTH];
  int pkt_inject_mask[MAX_PACKETS];
  int pkt_outcome[MAX_PACKETS];
  int pkt_fault[MAX_PACKETS];
  int pkt_fault_beats[MAX_PACKETS];
  int pkt_cancel_delay[MAX_PACKETS];
  int pkt_release_samples[MAX_PACKETS];
  int pkt_release_mask[MAX_PACKETS];
  bit pkt_release_hold[MAX_PACKETS];
  int pkt_spike_count[MAX_PACKETS];
  bit pkt_clean[MAX_PACKETS];           // held to CLEAN_DEPTH_DB
  int pkt_cancel_samples[MAX_PACKETS];  // leading samples that must be cancelled, or -1 by outcome
  int pkt_unjudged_samples[MAX_PACKETS];  // samples after those that may be either

  // PACKET OBSERVATIONS
  int pkt_descriptor_cycle[MAX_PACKETS];
  int pkt_estimate_first[MAX_PACKETS];
  int pkt_estimate_last[MAX_PACKETS];
  int pkt_cancel_first[MAX_PACKETS];
  int pkt_cancel_last[MAX_PACKETS];
  bit pkt_streams_done[MAX_PACKETS];
  int pkt_beams_checked[MAX_PACKETS];
  real pkt_worst_depth[MAX_PACKETS];

  int descriptor_fifo[$];

  // RANDOM NUMBERS
  // A local generator keeps both simulators on the same sequence.
  int unsigned random_state;

  function automatic void seed_random(input int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) begin
      random_state = 32'h1234_5678;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(next_random() % span);
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(next_random() >> 8) / 16777216.0;
  endfunction

  // FAILURES
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    if (verbose) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  // SAMPLE ARITHMETIC
  function automatic int round_saturate(input real value);
    real rounded;
    rounded = $floor(value + 0.5);
    if (rounded > 32767.0) begin
      return 32767;
    end
    if (rounded < -32768.0) begin
      return -32768;
    end
    return int'(rounded);
  endfunction

  function automatic real saturate(input real value);
    if (value > 32767.0) begin
      return 32767.0;
    end
    if (value < -32768.0) begin
      return -32768.0;
    end
    return value;
  endfunction

  function automatic real packet_signal_i(input int id, input int beam, input int index);
    real angle;
    angle = 2.0 * 3.14159265358979 * (pkt_phase[id][beam] + pkt_frequency[id] * real'(index));
    return pkt_amplitude[id][beam] * (real'(pkt_replica_i[id][index]) * $cos(angle)
                                      - real'(pkt_replica_q[id][index]) * $sin(angle));
  endfunction

  function automatic real packet_signal_q(input int id, input int beam, input int index);
    real angle;
    angle = 2.0 * 3.14159265358979 * (pkt_phase[id][beam] + pkt_frequency[id] * real'(index));
    return pkt_amplitude[id][beam] * (real'(pkt_replica_i[id][index]) * $sin(angle)
                                      + real'(pkt_replica_q[id][index]) * $cos(angle));
  endfunction

  function automatic real packet_power(input int id, input int beam, input int index);
    real magnitude;
    magnitude = real'(pkt_replica_i[id][index]) ** 2 + real'(pkt_replica_q[id][index]) ** 2;
    return pkt_amplitude[id][beam] ** 2 * magnitude;
  endfunction

  // PACKET SETUP
  function automatic void clear_packets();
    packet_count = 0;
    descriptor_fifo.delete();
  endfunction

  // A new packet has a random replica, no signal and default handling. While
  // clean_packets is set, the replica has a constant envelope and the packet is
  // held to the clean depth. The caller sets amplitudes and phases and then
  // places the packet in the beams.
  function automatic int new_packet(input int mask, input int offset, input int length,
                                    input int doppler, input real residual_turns);
    int id;
    bit qpsk;
    id = packet_count;
    if (id >= MAX_PACKETS) begin
      fail("bench packet table full");
      return MAX_PACKETS - 1;
    end
    packet_count++;
    pkt_tag[id] = (8'h21 + 8'(id * 7)) & 8'hFF;
    pkt_mask[id] = mask;
    pkt_disabled[id] = 0;
    pkt_offset[id] = offset;
    pkt_length[id] = length;
    pkt_doppler[id] = doppler;
    pkt_frequency[id] = real'(doppler) / 16777216.0;
    if (length > 0) begin
      pkt_frequency[id] += residual_turns / real'(length);
    end
    qpsk = next_random() % 2 == 0;
    for (int index = 0; index < MAX_LENGTH; index++) begin
      if (clean_packets) begin
        pkt_replica_i[id][index] = byte'(next_random() % 2 == 0 ? CLEAN_LEVEL : -CLEAN_LEVEL);
        pkt_replica_q[id][index] = byte'(next_random() % 2 == 0 ? CLEAN_LEVEL : -CLEAN_LEVEL);
      end else if (qpsk) begin
        pkt_replica_i[id][index] = byte'(random_range(96, 127) * (next_random() % 2 == 0 ? 1 : -1));
        pkt_replica_q[id][index] = byte'(random_range(96, 127) * (next_random() % 2 == 0 ? 1 : -1));
      end else begin
        pkt_replica_i[id][index] = byte'(random_range(-127, 127));
        pkt_replica_q[id][index] = byte'(random_range(-127, 127));
      end
    end
    for (int beam = 0; beam < BEAMS; beam++) begin
      pkt_amplitude[id][beam] = 0.0;
      pkt_phase[id][beam] = 0.0;
    end
    pkt_clean[id] = clean_packets;
    pkt_inject_mask[id] = 0;
    pkt_outcome[id] = OUTCOME_DONE;
    pkt_fault[id] = FAULT_NONE;
    pkt_fault_beats[id] = 0;
    pkt_cancel_delay[id] = 0;
    pkt_release_samples[id] = offset + length;
    pkt_release_mask[id] = mask;
    pkt_release_hold[id] = 0;
    pkt_spike_count[id] = 0;
    pkt_cancel_samples[id] = -1;
    pkt_unjudged_samples[id] = 0;
    pkt_descriptor_cycle[id] = -1;
    pkt_estimate_first[id] = -1;
    pkt_estimate_last[id] = -1;
    pkt_cancel_first[id] = -1;
    pkt_cancel_last[id] = -1;
    pkt_streams_done[id] = 0;
    pkt_beams_checked[id] = 0;
    pkt_worst_depth[id] = 1000.0;
    return id;
  endfunction

  // Random amplitude and phase in every beam that carries the signal.
  function automatic void set_random_beams(input int id, input int inject_mask,
                                           input real amplitude_low, input real amplitude_high);
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (inject_mask[beam]) begin
        pkt_amplitude[id][beam] = random_real(amplitude_low, amplitude_high);
        pkt_phase[id][beam] = random_real(0.0, 1.0);
      end
    end
    pkt_inject_mask[id] = inject_mask;
  endfunction

  function automatic logic [63:0] descriptor_word(input int id);
    logic [63:0] word;
    word = '0;
    word[5:0] = 6'(pkt_mask[id]);
    word[21:6] = 16'(pkt_offset[id]);
    word[33:22] = 12'(pkt_length[id]);
    word[49:34] = 16'(pkt_doppler[id]);
    word[57:50] = 8'(pkt_tag[id]);
    return word;
  endfunction

  // Beams that the packet is processed in: its mask less the disabled beams.
  function automatic int packet_beams(input int id);
    return pkt_mask[id] & ~pkt_disabled[id] & 6'h3F;
  endfunction

  function automatic bit packet_has_beam(input int id, input int beam);
    return ((packet_beams(id) >> beam) & 1) != 0;
  endfunction

  function automatic bit descriptor_valid(input int mask, input int length);
    return mask != 0 && length >= 64 && length <= 2048 && length % 8 == 0;
  endfunction

  // Samples at the start of the packet that the design must cancel.
  function automatic int cancel_extent(input int id);
    if (pkt_cancel_samples[id] >= 0) begin
      return pkt_cancel_samples[id];
    end
    return pkt_outcome[id] == OUTCOME_DONE ? pkt_length[id] : 0;
  endfunction

  function automatic int expected_count(input int outcome);
    int count;
    count = 0;
    for (int id = 0; id < packet_count; id++) begin
      if (pkt_outcome[id] == outcome && pkt_descriptor_cycle[id] >= 0) begin
        count++;
      end
    end
    return count;
  endfunction

endpackage
