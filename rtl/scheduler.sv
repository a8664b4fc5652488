// Packet scheduler: head checks, pass commands, replica flow and drops.
module scheduler #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // CONTROL
  input  logic         enable,
  input  logic [19:0]  wait_limit,
  input  logic [5:0]   beam_disable,
  input  logic         beam_disable_settling,

  // DESCRIPTOR QUEUE
  input  logic         head_valid,
  input  logic [57:0]  head_data,
  output logic         pop,

  // WINDOW POINTERS, FIRST RETURN STAGE
  input  logic [83:0]  win_count,

  // REPLICA
  input  logic         rep_valid,
  input  logic         rep_last,
  output logic         rep_ready,
  input  logic         beat_valid,
  input  logic         beat_last,
  output logic         forward,
  output logic         filler,

  // PASS COMMAND, EDGE 0
  output logic [5:0]   cmd_valid,
  output logic         cmd_pass,
  output logic [15:0]  cmd_offset,
  output logic [11:0]  cmd_length,
  output logic [23:0]  cmd_step,
  output logic [95:0]  cmd_phase,
  output logic [95:0]  cmd_amplitude,

  // CORRELATION SUMS AND ESTIMATOR
  output logic [5:0]   packet_mask,
  output logic         sums_clear,
  input  logic         sums_complete,
  output logic         estimator_start,
  input  logic         estimator_done,
  input  logic [23:0]  estimator_step,
  input  logic [95:0]  estimator_phase,
  input  logic [95:0]  estimator_amplitude,

  // EVENTS AND STATUS
  output logic         event_done,
  output logic         event_stale,
  output logic         event_timeout,
  output logic         event_desc_error,
  output logic         event_rep_error,
  output logic         tag_valid,
  output logic [9:0]   tag_record,
  output logic         param_valid,
  output logic         busy
);

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    STREAM,
    FILL,
    COLLECT,
    ESTIMATE,
    DRAIN
  } state_t;

  localparam logic [1:0] OUTCOME_DONE = 2'd0;
  localparam logic [1:0] OUTCOME_STALE = 2'd1;
  localparam logic [1:0] OUTCOME_TIMEOUT = 2'd2;
  localparam logic [1:0] OUTCOME_REPLICA = 2'd3;

  state_t      state_q;
  state_t      state_next;

  logic        candidate_valid_q;
  logic [5:0]  candidate_mask_q;
  logic [5:0]  packet_beams;             // the mask less the disabled beams
  logic [15:0] candidate_offset_q;
  logic [11:0] candidate_length_q;
  logic [15:0] candidate_doppler_q;
  logic [7:0]  candidate_tag_q;
  logic        candidate_misaligned;

  logic        derived_valid_q;
  logic [13:0] last_word_q;
  logic [9:0]  evict_limit_q;
  logic        descriptor_bad_q;

  logic        check_valid;
  logic        all_committed;
  logic        any_stale;

  logic [19:0] wait_count_q;
  logic        timed_out_q;

  logic        checked;
  logic        bad_q;
  logic        stale_q;
  logic        timeout_q;
  logic        start_ready_q;
  logic        idle;
  logic        act_bad;
  logic        act_stale;
  logic        act_timeout;
  logic        act_start;
  logic        act_marked;
  logic        head_marked_q;            // the head's estimate stream was taken by the stream before it
  logic        head_well_formed;
  logic        count_pending_q;          // a count after a missing rep_last waits for the next head
  logic [9:0]  pending_count_q;
  logic        set_pending;
  logic [9:0]  set_pending_count;

  logic [5:0]  current_mask_q;
  logic [7:0]  current_tag_q;
  logic        current_misaligned_q;
  logic        gap_extra_q;              // one more idle cycle before the next pass
  logic        packet_error_q;
  logic        merged_q;                 // the estimate stream ran on into the cancel stream
  logic [9:0]  extra_count_q;            // beats after a missing rep_last, the one in the register included

  logic [9:0]  remaining_q;              // beats still owed to the partitions
  logic        remaining_one_q;
  logic        remaining_zero_q;
  logic [5:0]  quiet_q;                  // cycles since the last pass beat, saturating
  logic        quiet_ok;

  logic        pass_beat;
  logic        pass_end;
  logic        stream_end;
  logic        fill_needed;
  logic        pass_complete;
  logic        length_error;
  logic        flag_missing;
  logic        extra_end;
  logic        issue_estimate;
  logic        issue_cancel;

  logic        rep_ready_q;
  logic        rep_opening;
  logic        rep_closing;
  logic        drain_two_q;              // both streams of a dropped packet still to come
  logic [9:0]  drain_length_q;           // beats in each stream of the dropped packet
  logic [10:0] drain_count_q;            // beats taken in the current stream of the drop
  logic [11:0] drain_position;
  logic        drain_beat;
  logic        drain_lost_estimate;
  logic        drain_extra_end;

  logic [5:0]  cmd_valid_q;
  logic        cmd_pass_q;
  logic [15:0] cmd_offset_q;
  logic [11:0] cmd_length_q;
  logic [23:0] cmd_step_q;
  logic [95:0] cmd_phase_q;
  logic [95:0] cmd_amplitude_q;

  logic        start_q;
  logic        event_done_q;
  logic        event_stale_q;
  logic        event_timeout_q;
  logic        event_desc_error_q;
  logic        event_rep_error_q;
  logic        tag_valid_q;
  logic [9:0]  tag_record_q;
  logic        param_valid_q;

  // HEAD CANDIDATE
  // The head is copied out and checked in place. It leaves the queue only
  // when it is started or dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else if (pop) begin
      candidate_valid_q <= 1'b0;
    end else if (head_valid) begin
      candidate_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!candidate_valid_q) begin
      candidate_mask_q <= head_data[5:0];
      candidate_offset_q <= head_data[21:6];
      candidate_length_q <= head_data[33:22];
      candidate_doppler_q <= head_data[49:34];
      candidate_tag_q <= head_data[57:50];
    end
  end

  assign candidate_misaligned = candidate_offset_q[1:0] != 2'd0;

  // Disabled beams leave the packet where its beams are used: the window
  // checks, the pass commands and the estimate. The empty-mask check still
  // reads the mask as sent, so a packet whose beams are all disabled takes
  // its two replica streams. The window flags are two cycles behind the
  // register, so a write that may enable a beam holds back the start for
  // those two cycles.
  assign packet_beams = candidate_mask_q & ~beam_disable;

  // DERIVED WORDS AND LIMITS
  // With L a multiple of 8, the last word is w0 + L/4, less one for an
  // aligned packet. The eviction limit 1,024 - M is 1,018 - ceil(L/32) at
  // four lanes, 1,018 - ceil(L/16) at two and 1,018 - ceil(L/24) at three.
  logic [9:0] evict_margin;

  if (LANES == 4) begin : g_margin_four
    assign evict_margin = {3'b0, candidate_length_q[11:5]} + {9'b0, candidate_length_q[4:0] != 5'd0};
  end else if (LANES == 2) begin : g_margin_two
    assign evict_margin = {2'b0, candidate_length_q[11:4]} + {9'b0, candidate_length_q[3:0] != 4'd0};
  end else begin : g_margin_three
    assign evict_margin = 10'(({1'b0, candidate_length_q[11:3]} + 10'd2) / 10'd3);
  end

  always_ff @(posedge clk) begin
    last_word_q <= candidate_offset_q[15:2] + {4'b0, candidate_length_q[11:2]} - {13'b0, ~candidate_misaligned};
    evict_limit_q <= 10'd1018 - evict_margin;
    descriptor_bad_q <= candidate_mask_q == '0 || candidate_length_q[2:0] != 3'd0 || candidate_length_q < 12'd64 || candidate_length_q > 12'd2048;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derived_valid_q <= 1'b0;
    end else begin
      derived_valid_q <= candidate_valid_q & ~pop;
    end
  end

  window_check u_window_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .win_count       (win_count),
    .candidate_valid (derived_valid_q),
    .flush           (pop),
    .mask            (packet_beams),
    .first_word      (candidate_offset_q[15:2]),
    .last_word       (last_word_q),
    .evict_limit     (evict_limit_q),
    .check_valid     (check_valid),
    .all_committed   (all_committed),
    .any_stale       (any_stale)
  );

  // WAIT LIMIT
  // The wait counts only while the scheduler is enabled.
  always_ff @(posedge clk) begin
    if (!candidate_valid_q) begin
      wait_count_q <= '0;
    end else if (enable && !timed_out_q) begin
      wait_count_q <= wait_count_q + 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timed_out_q <= 1'b0;
    end else begin
      timed_out_q <= candidate_valid_q && wait_count_q >= wait_limit;
    end
  end

  // HEAD DECISION
  // The outcome for the head is settled a cycle ahead, while a packet may
  // still be in progress, and acted on as soon as the scheduler is idle.
  assign checked = enable && derived_valid_q && !descriptor_bad_q && check_valid && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_q <= 1'b0;
      stale_q <= 1'b0;
      timeout_q <= 1'b0;
      start_ready_q <= 1'b0;
    end else begin
      bad_q <= enable && derived_valid_q && descriptor_bad_q && !pop;
      stale_q <= checked && any_stale;
      timeout_q <= checked && !any_stale && !all_committed && timed_out_q;
      start_ready_q <= checked && !any_stale && all_committed && !beam_disable_settling;
    end
  end

  // A marked head is dropped before any other decision. A well-formed head
  // waits while a count is pending, and the decisions registered in the
  // cycle that set the mark are masked, because they were settled without it.
  // A malformed head takes no stream, so it is dropped past a pending count.
  assign idle = state_q == IDLE;
  assign act_marked = idle & enable & head_marked_q;
  assign act_bad = idle & ~head_marked_q & bad_q;
  assign act_stale = idle & ~head_marked_q & ~count_pending_q & stale_q;
  assign act_timeout = idle & ~head_marked_q & ~count_pending_q & timeout_q;
  assign act_start = idle & ~head_marked_q & ~count_pending_q & start_ready_q;

  assign pop = act_bad | act_stale | act_timeout | act_start | act_marked;

  // PASS BEATS
  logic fill_hold;

  assign forward = state_q == STREAM && beat_valid && !remaining_zero_q;
  assign filler = state_q == FILL && !fill_hold;
  assign pass_beat = forward | filler;
  assign pass_end = pass_beat & remaining_one_q;

  assign stream_end = state_q == STREAM && beat_valid && beat_last;
  assign fill_needed = !remaining_zero_q && !remaining_one_q;
  assign pass_complete = (stream_end && !fill_needed) || (filler && remaining_one_q);

  // BEAT PACING
  // With fewer lanes the partitions take a beat in two cycles, so two lanes
  // need a free cycle after every beat and three lanes one after three beats
  // in a row. Every beat in the input register counts, discarded ones too.
  // The estimate stream also gets a free cycle at the start of its second
  // half, because a correlator cycle must not hold samples of both halves.
  // Zero beats that fill a short stream keep the rate alone, because the sums
  // of a short estimate stream are not used.

  logic rep_ready_out;

  if (LANES == 4) begin : g_pace_free
    assign fill_hold = 1'b0;
    assign rep_ready_out = rep_ready_q;
  end else begin : g_pace_lanes
    logic       taken;
    logic [2:0] taken_q;         // beats in the input register one to three cycles ago
    logic       run_was_full;
    logic       accepted;
    logic       hold_next;
    logic       ready_q;

    assign taken = beat_valid | filler;
    assign accepted = rep_valid & rep_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken_q <= '0;
      end else begin
        taken_q <= {taken_q[1:0], taken};
      end
    end

    // Aligned, the correlator takes beat t with word t, so the free cycle
    // goes before the half's first beat. Misaligned, it takes beat t with
    // word t + 1, so the free cycle goes before the half's second beat. The
    // mark is only met inside an estimate stream, which no other state
    // interrupts before the count has passed it.
    logic [9:0] half_mark_q;     // beats still owed when the free cycle is due
    logic       at_mark_next;
    logic       at_mark_q;

    always_ff @(posedge clk) begin
      if (issue_estimate) begin
        half_mark_q <= {1'b0, candidate_length_q[11:3]} + {9'd0, ~candidate_misaligned};
      end
    end

    always_comb begin
      at_mark_next = at_mark_q;
      if (issue_estimate || issue_cancel) begin
        at_mark_next = 1'b0;
      end else if (pass_beat) begin
        at_mark_next = !cmd_pass_q && remaining_q - 10'd1 == half_mark_q;
      end
    end

    always_ff @(posedge clk) begin
      at_mark_q <= at_mark_next;
    end

    // The ready for the next cycle is registered, because rep_ready leaves
    // the chip. A beat accepted now is in the input register then. Zero
    // beats need no term here, because rep_ready_q is low while they fill
    // a stream and for two cycles after.
    if (LANES == 2) begin : g_two
      assign run_was_full = taken_q[0];
      assign hold_next = accepted;
    end else begin : g_three
      assign run_was_full = &taken_q;
      assign hold_next = accepted & ((taken & taken_q[0]) | at_mark_next);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= (rep_opening | (rep_ready_q & ~rep_closing)) & ~hold_next;
      end
    end

    assign rep_ready_out = ready_q;
    assign fill_hold = run_was_full;

    beats_paced_for_the_lanes: assert property (
      @(posedge clk) disable iff (!rst_n)
      pass_beat |-> !run_was_full
    );
  end

  assign length_error = state_q == STREAM && beat_valid && beat_last != remaining_one_q && !packet_error_q;

  // MISSING REP_LAST
  // Beats are taken on to the next rep_last and counted. A count equal to
  // the length of the stream that was due next means a lost flag, any other
  // count extra beats. Every stream is counted, those of a dropped or marked
  // packet and the cancel stream of a packet already in error too, so that
  // one lost flag never puts later packets out of step. After an estimate
  // stream the packet's own cancel stream was due. After a cancel stream the
  // count waits for the next well-formed head, because a malformed one takes
  // no stream, and marks that head if its estimate stream was taken.
  assign flag_missing = state_q == STREAM && beat_valid && remaining_one_q && !beat_last;
  assign extra_end = state_q == STREAM && beat_valid && beat_last && remaining_zero_q;
  assign head_well_formed = candidate_valid_q && derived_valid_q && !descriptor_bad_q;

  always_ff @(posedge clk) begin
    if (flag_missing) begin
      extra_count_q <= 10'd1;
    end else if (state_q == STREAM && beat_valid && remaining_zero_q && extra_count_q != '1) begin
      extra_count_q <= extra_count_q + 10'd1;
    end
  end

  // Dropped packets are counted at the port, where their streams are closed.
  assign drain_beat = state_q == DRAIN && rep_valid && rep_ready;
  assign drain_position = {1'b0, drain_count_q} + 12'd1;
  assign drain_lost_estimate = drain_two_q && drain_position == {1'b0, drain_length_q, 1'b0};
  assign drain_extra_end = drain_beat && rep_last && !drain_two_q && drain_position > {2'b0, drain_length_q};

  always_ff @(posedge clk) begin
    if (act_stale || act_timeout || act_marked) begin
      drain_length_q <= candidate_length_q[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (act_stale || act_timeout || act_marked) begin
      drain_count_q <= '0;
    end else if (drain_beat && rep_last && drain_two_q) begin
      drain_count_q <= '0;
    end else if (drain_beat && drain_count_q != '1) begin
      drain_count_q <= drain_count_q + 11'd1;
    end
  end

  assign set_pending = (extra_end && cmd_pass_q) || drain_extra_end;

  always_comb begin
    if (extra_end) begin
      set_pending_count = extra_count_q;
    end else if (drain_position - {2'b0, drain_length_q} > 12'd1023) begin
      set_pending_count = '1;
    end else begin
      set_pending_count = 10'(drain_position - {2'b0, drain_length_q});
    end
  end

  always_ff @(posedge clk) begin
    if (set_pending) begin
      pending_count_q <= set_pending_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pending_q <= 1'b0;
    end else if (set_pending) begin
      count_pending_q <= 1'b1;
    end else if (head_well_formed) begin
      count_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_marked_q <= 1'b0;
    end else if (act_marked) begin
      head_marked_q <= 1'b0;
    end else if (count_pending_q && head_well_formed && pending_count_q == candidate_length_q[11:2]) begin
      head_marked_q <= 1'b1;
    end
  end

  assign issue_estimate = act_start;
  assign issue_cancel = (state_q == ESTIMATE && estimator_done) || (state_q == COLLECT && sums_complete && packet_error_q);

  always_ff @(posedge clk) begin
    if (issue_estimate) begin
      remaining_q <= candidate_length_q[11:2];
      remaining_one_q <= 1'b0;
      remaining_zero_q <= 1'b0;
    end else if (issue_cancel) begin
      remaining_q <= cmd_length_q[11:2];
      remaining_one_q <= 1'b0;
      remaining_zero_q <= 1'b0;
    end else if (pass_beat) begin
      remaining_q <= remaining_q - 10'd1;
      remaining_one_q <= remaining_q == 10'd2;
      remaining_zero_q <= remaining_one_q;
    end
  end

  // GAP BETWEEN PASSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= '1;
    end else if (pass_end) begin
      quiet_q <= 6'd1;
    end else if (quiet_q != '1) begin
      quiet_q <= quiet_q + 6'd1;
    end
  end

  // The extra word of a misaligned packet is read one edge later with fewer
  // lanes, so its write-back needs one more idle cycle.
  if (LANES == 4) begin : g_gap_four
    assign quiet_ok = quiet_q >= 6'd2 + {5'b0, gap_extra_q};
  end else begin : g_gap_lanes
    assign quiet_ok = quiet_q >= 6'd2 + {4'b0, gap_extra_q, 1'b0};
  end

  // STATE
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (act_start) begin
          state_next = OPEN;
        end else if (act_stale || act_timeout || act_marked) begin
          state_next = DRAIN;
        end
      end
      OPEN: begin
        if (quiet_ok && !merged_q) begin
          state_next = STREAM;
        end else if (quiet_ok && cmd_valid_q == '0) begin
          state_next = FILL;
        end
      end
      STREAM: begin
        if (stream_end && fill_needed) begin
          state_next = FILL;
        end else if (pass_complete) begin
          state_next = cmd_pass_q ? IDLE : COLLECT;
        end
      end
      FILL: begin
        if (pass_complete) begin
          state_next = cmd_pass_q ? IDLE : COLLECT;
        end
      end
      COLLECT: begin
        if (sums_complete) begin
          state_next = packet_error_q ? OPEN : ESTIMATE;
        end
      end
      ESTIMATE: begin
        if (estimator_done) begin
          state_next = OPEN;
        end
      end
      DRAIN: begin
        if (!rep_ready_q && !beat_valid) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // CURRENT PACKET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_misaligned_q <= 1'b0;
      gap_extra_q <= 1'b0;
      packet_error_q <= 1'b0;
      merged_q <= 1'b0;
    end else begin
      if (issue_estimate) begin
        current_misaligned_q <= candidate_misaligned;
        gap_extra_q <= current_misaligned_q | candidate_misaligned;
      end else if (issue_cancel) begin
        gap_extra_q <= current_misaligned_q;
      end
      if (issue_estimate) begin
        packet_error_q <= 1'b0;
      end else if (length_error) begin
        packet_error_q <= 1'b1;
      end
      if (issue_estimate) begin
        merged_q <= 1'b0;
      end else if (extra_end && !cmd_pass_q && extra_count_q == cmd_length_q[11:2]) begin
        merged_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_estimate) begin
      current_mask_q <= packet_beams;
      current_tag_q <= candidate_tag_q;
    end
  end

  // REPLICA READY
  // A stream is taken up to and including its rep_last beat. A dropped
  // packet keeps the ready up across the boundary of its two streams, unless
  // its estimate stream lost its flag and took the cancel stream, and a
  // marked head takes its cancel stream alone. After a lost flag in the
  // estimate stream of a packet that started, its cancel stream is already
  // taken, so its cancel pass is made of zero beats alone.
  assign rep_opening = (state_q == OPEN && quiet_ok && !merged_q) || act_stale || act_timeout || act_marked;
  assign rep_closing = rep_valid && rep_ready && rep_last && !(state_q == DRAIN && drain_two_q && !drain_lost_estimate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_ready_q <= 1'b0;
      drain_two_q <= 1'b0;
    end else begin
      rep_ready_q <= rep_opening | (rep_ready_q & ~rep_closing);
      if (act_stale || act_timeout) begin
        drain_two_q <= 1'b1;
      end else if (rep_valid && rep_ready && rep_last) begin
        drain_two_q <= 1'b0;
      end
    end
  end

  // PASS COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= '0;
      cmd_pass_q <= 1'b0;
    end else if (issue_estimate) begin
      cmd_valid_q <= packet_beams;
      cmd_pass_q <= 1'b0;
    end else if (issue_cancel) begin
      cmd_valid_q <= current_mask_q;
      cmd_pass_q <= 1'b1;
    end else begin
      cmd_valid_q <= '0;
    end
  end

  // A packet dropped after its estimate pass still gets a cancel pass, with
  // zero amplitude, because the partitions hold ingest until one ends.
  always_ff @(posedge clk) begin
    if (issue_estimate) begin
      cmd_offset_q <= candidate_offset_q;
      cmd_length_q <= candidate_length_q;
      cmd_step_q <= {{8{candidate_doppler_q[15]}}, candidate_doppler_q};
      cmd_phase_q <= '0;
      cmd_amplitude_q <= '0;
    end else if (issue_cancel && !packet_error_q) begin
      cmd_step_q <= estimator_step;
      cmd_phase_q <= estimator_phase;
      cmd_amplitude_q <= estimator_amplitude;
    end
  end

  // ESTIMATOR START AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      event_done_q <= 1'b0;
      event_stale_q <= 1'b0;
      event_timeout_q <= 1'b0;
      event_desc_error_q <= 1'b0;
      event_rep_error_q <= 1'b0;
      tag_valid_q <= 1'b0;
      param_valid_q <= 1'b0;
    end else begin
      start_q <= state_q == COLLECT && sums_complete && !packet_error_q;
      event_done_q <= pass_complete && cmd_pass_q && !packet_error_q;
      event_stale_q <= act_stale;
      event_timeout_q <= act_timeout;
      event_desc_error_q <= act_bad;
      event_rep_error_q <= length_error || act_marked;
      tag_valid_q <= act_stale || act_timeout || act_marked || length_error || (pass_complete && cmd_pass_q && !packet_error_q);
      param_valid_q <= state_q == ESTIMATE && estimator_done;
    end
  end

  always_ff @(posedge clk) begin
    if (act_stale) begin
      tag_record_q <= {OUTCOME_STALE, candidate_tag_q};
    end else if (act_timeout) begin
      tag_record_q <= {OUTCOME_TIMEOUT, candidate_tag_q};
    end else if (act_marked) begin
      tag_record_q <= {OUTCOME_REPLICA, candidate_tag_q};
    end else if (length_error) begin
      tag_record_q <= {OUTCOME_REPLICA, current_tag_q};
    end else if (pass_complete && cmd_pass_q) begin
      tag_record_q <= {OUTCOME_DONE, current_tag_q};
    end
  end

  // OUTPUTS
  assign rep_ready = rep_ready_out;
  assign cmd_valid = cmd_valid_q;
  assign cmd_pass = cmd_pass_q;
  assign cmd_offset = cmd_offset_q;
  assign cmd_length = cmd_length_q;
  assign cmd_step = cmd_step_q;
  assign cmd_phase = cmd_phase_q;
  assign cmd_amplitude = cmd_amplitude_q;
  assign packet_mask = current_mask_q;
  assign sums_clear = cmd_valid_q != '0 && !cmd_pass_q;
  assign estimator_start = start_q;
  assign event_done = event_done_q;
  assign event_stale = event_stale_q;
  assign event_timeout = event_timeout_q;
  assign event_desc_error = event_desc_error_q;
  assign event_rep_error = event_rep_error_q;
  assign tag_valid = tag_valid_q;
  assign tag_record = tag_record_q;
  assign param_valid = param_valid_q;
  assign busy = state_q != IDLE;

  // ASSERTIONS
  // A command never meets a beat of the pass before it, and leads its own
  // first beat by two cycles at least.
  assert property (@(posedge clk) disable iff (!rst_n) cmd_valid_q != '0 |-> !pass_beat);
  assert property (@(posedge clk) disable iff (!rst_n) pass_beat |-> $past(cmd_valid_q) == '0);

  // Four idle cycles, or five with a misaligned packet (six with fewer
  // lanes), between the last cancel beat and the next estimate beat.
  assert property (@(posedge clk) disable iff (!rst_n)
    pass_beat && !cmd_pass_q |->
      !$past(pass_beat && cmd_pass_q, 1) && !$past(pass_beat && cmd_pass_q, 2) && !$past(pass_beat && cmd_pass_q, 3) &&
      !(gap_extra_q && $past(pass_beat && cmd_pass_q, 4)) && !(gap_extra_q && LANES < 4 && $past(pass_beat && cmd_pass_q, 5)));

  // The cancel stream is open by the 53rd cycle after the last estimate beat,
  // so its first beat reaches the input register within 54. With fewer lanes
  // the sums come up to three cycles later, and the bound is three cycles
  // longer.
  localparam logic [5:0] QUIET_LIMIT = (LANES == 4) ? 6'd52 : 6'd55;

  assert property (@(posedge clk) disable iff (!rst_n)
    !packet_error_q && (state_q == COLLECT || state_q == ESTIMATE || (state_q == OPEN && cmd_pass_q)) |-> quiet_q <= QUIET_LIMIT);

  // A marked head stays at the head and never starts.
  assert property (@(posedge clk) disable iff (!rst_n) head_marked_q |-> candidate_valid_q && !issue_estimate);

  // No packet leaves the queue with streams while a count waits for it.
  assert property (@(posedge clk) disable iff (!rst_n) count_pending_q |-> !act_start && !act_stale && !act_timeout);

endmodule
