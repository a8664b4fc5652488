// Pass sequencing, window read requests, eviction hold and partition status.
module pass_control #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // PASS COMMAND PORTS
  input  logic         cmd_valid,
  input  logic         cmd_pass,
  input  logic [15:0]  cmd_offset,
  input  logic [11:0]  cmd_length,
  input  logic [23:0]  cmd_step,
  input  logic [15:0]  cmd_phase,
  input  logic [15:0]  cmd_amplitude,

  // STATUS PORTS
  output logic         stat_busy,
  output logic         stat_hold,
  output logic         stat_saturated,

  // REPLICA AND ANGLES
  input  logic         beat_valid,         // a beat is in the partition input register
  output logic         beat_accept,
  output logic         lane_beat,          // the beat accepted last is in the lane input register
  output logic         command,
  output logic [15:0]  phase,
  output logic [23:0]  step,

  // ROTATOR AND SCALING
  input  logic         group_valid,        // fewer lanes: a group leaves the lane serializer
  output logic [7:0]   rotator_enable,
  output logic         product_enable,
  output logic         term_enable,
  output logic [8:0]   scale_one,
  output logic [7:0]   scale_two,         // digit 8 of an unsigned code is never 2 or negative
  output logic [7:0]   scale_negative,
  output logic         term_head,          // fewer lanes: the group that term_enable loads starts a beat

  // WINDOW READS
  output logic [3:0]   read_request,       // one-hot bank, read on the edge after next
  output logic         read_cancel,
  output logic [7:0]   read_address,
  output logic         term_event,
  output logic         term_first,
  output logic         term_extra,
  output logic [1:0]   term_offset,
  output logic         window_event,
  output logic [3:0]   window_bank,
  output logic [1:0]   window_offset,
  input  logic [3:0]   bank_saturated,

  // CORRELATOR
  input  logic         correlator_group,   // fewer lanes: a group enters the correlator input registers
  output logic         lane_load,
  output logic         lane_product_enable,
  output logic         accumulate_enable,
  output logic         accumulate_start,
  output logic [13:0]  start_value,
  output logic         reduce_enable,
  output logic         output_enable,
  output logic         announce,
  output logic         second_output,

  // INGEST
  input  logic [13:0]  win_count,
  input  logic         win_full,
  output logic         hold_block
);

  // COMMAND REGISTER
  logic        cmd_valid_q;
  logic        cmd_pass_q;
  logic [15:0] cmd_offset_q;
  logic [11:0] cmd_length_q;
  logic [23:0] cmd_step_q;
  logic [15:0] cmd_phase_q;
  logic [15:0] cmd_amplitude_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_pass_q <= cmd_pass;
    cmd_offset_q <= cmd_offset;
    cmd_length_q <= cmd_length;
    cmd_step_q <= cmd_step;
    cmd_phase_q <= cmd_phase;
    cmd_amplitude_q <= cmd_amplitude;
  end

  assign command = cmd_valid_q;
  assign phase = cmd_phase_q;
  assign step = cmd_step_q;

  logic estimate_command;
  logic cancel_command;

  assign estimate_command = cmd_valid_q & ~cmd_pass_q;
  assign cancel_command = cmd_valid_q & cmd_pass_q;

  // The command fields stay at the pins until the pass's last beat, so the
  // beat counter and the first read below take them from the register.
  logic        pass_active_q;
  logic        pass_cancel_q;
  logic [8:0]  beat_count_q;
  logic [9:0]  beats_per_pass;
  logic [8:0]  beats_per_half;
  logic        beat_first;
  logic        beat_last;
  logic        beat_start;
  logic        beat_end;
  logic        beat_second;

  assign beats_per_pass = cmd_length_q[11:2];
  assign beats_per_half = cmd_length_q[11:3];
  assign beat_accept = beat_valid & pass_active_q;
  assign beat_first = (beat_count_q == 9'd0);
  assign beat_last = ({1'b0, beat_count_q} == beats_per_pass - 10'd1);
  assign beat_start = beat_first | (beat_count_q == beats_per_half);
  assign beat_end = beat_last | (beat_count_q == beats_per_half - 9'd1);
  assign beat_second = (beat_count_q >= beats_per_half);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_active_q <= 1'b0;
    end else if (cmd_valid_q) begin
      pass_active_q <= 1'b1;
    end else if (beat_accept & beat_last) begin
      pass_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid_q) begin
      pass_cancel_q <= cmd_pass_q;
      beat_count_q <= 9'd0;
    end else if (beat_accept) begin
      beat_count_q <= beat_count_q + 9'd1;
    end
  end

  // BEAT TAGS
  // Stage k holds the tags of the beat whose data is in the lane pipeline
  // register at edge 4 + k, counted from the top input register. With fewer
  // than four lanes a beat's last positions follow one cycle after its
  // first, so its word is read one stage later.
  localparam int READ_STAGE = (LANES == 4) ? 8 : 9;
  localparam int TAG_STAGES = READ_STAGE + 1;

  logic [TAG_STAGES-1:0] tag_valid_q;
  logic [TAG_STAGES-1:0] tag_cancel_q;
  logic [TAG_STAGES-1:0] tag_first_q;
  logic [TAG_STAGES-1:0] tag_last_q;
  logic [TAG_STAGES-1:0] tag_start_q;
  logic [TAG_STAGES-1:0] tag_end_q;
  logic [TAG_STAGES-1:0] tag_second_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[TAG_STAGES-2:0], beat_accept};
    end
  end

  always_ff @(posedge clk) begin
    tag_cancel_q <= {tag_cancel_q[TAG_STAGES-2:0], pass_cancel_q};
    tag_first_q <= {tag_first_q[TAG_STAGES-2:0], beat_first};
    tag_last_q <= {tag_last_q[TAG_STAGES-2:0], beat_last};
    tag_start_q <= {tag_start_q[TAG_STAGES-2:0], beat_start};
    tag_end_q <= {tag_end_q[TAG_STAGES-2:0], beat_end};
    tag_second_q <= {tag_second_q[TAG_STAGES-2:0], beat_second};
  end

  assign lane_beat = tag_valid_q[0];

  // LANE STAGES
  logic       scale_cancel;
  logic [8:0] group_valid_q;     // fewer lanes: group at stage k + 1
  logic [7:0] group_cancel_q;

  if (LANES == 4) begin : g_beat_lanes
    assign rotator_enable = tag_valid_q[7:0];
    assign product_enable = tag_valid_q[8];
    assign scale_cancel = tag_cancel_q[7];
    assign term_head = 1'b0;
    assign group_valid_q = '0;
    assign group_cancel_q = '0;
  end else begin : g_group_lanes
    // Groups move through the lanes one a cycle. The first group of a beat
    // is at stage 0 with the beat, and its word is read after the second.
    logic group_cancel;

    assign group_cancel = tag_valid_q[0] ? tag_cancel_q[0] : tag_cancel_q[1];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        group_valid_q <= '0;
      end else begin
        group_valid_q <= {group_valid_q[7:0], group_valid};
      end
    end

    always_ff @(posedge clk) begin
      group_cancel_q <= {group_cancel_q[6:0], group_cancel};
    end

    assign rotator_enable = {group_valid_q[6:0], group_valid};
    assign product_enable = group_valid_q[7];
    assign scale_cancel = group_cancel_q[6];
    assign term_head = tag_valid_q[READ_STAGE];
  end

  // AMPLITUDE CODE
  // The estimate pass goes through the same multipliers with the code 2^14,
  // which passes the rotated replica unchanged.
  logic [8:0] amplitude_one;
  logic [8:0] amplitude_two;
  logic [8:0] amplitude_negative;
  logic       amplitude_clk;
  logic [8:0] cancel_one_q;
  logic [7:0] cancel_two_q;
  logic [7:0] cancel_negative_q;

  booth_encoder #(
    .DIGITS (9),
    .SIGNED (1'b0)
  ) u_amplitude_digits (
    .value    (cmd_amplitude_q),
    .one      (amplitude_one),
    .two      (amplitude_two),
    .negative (amplitude_negative)
  );

  clock_gate u_amplitude_gate (
    .clk         (clk),
    .enable      (cancel_command),
    .test_enable (scan_en),
    .gated_clk   (amplitude_clk)
  );

  always_ff @(posedge amplitude_clk) begin
    cancel_one_q <= amplitude_one;
    cancel_two_q <= amplitude_two[7:0];
    cancel_negative_q <= amplitude_negative[7:0];
  end

  // The digits reach every multiplier row, so they come from a register,
  // loaded for the beat that enters the product stage next.
  always_ff @(posedge clk) begin
    scale_one <= scale_cancel ? cancel_one_q : 9'h080;
    scale_two <= scale_cancel ? cancel_two_q : 8'h00;
    scale_negative <= scale_cancel ? cancel_negative_q : 8'h00;
  end

  // READ REQUESTS
  // Beat t reads word w0 + t. With offset mod 4 not 0 the word after the last
  // beat's word is read on the next edge. For the estimate, the lanes of a beat
  // are complete one word later in that case, so their tags come from the
  // previous beat.
  logic       beat_read;
  logic       extra_pending_q;
  logic [9:0] read_pointer_q;
  logic [1:0] read_offset_q;
  logic       read_cancel_q;
  logic       held_start_q;
  logic       held_end_q;
  logic       held_second_q;
  logic [9:0] beat_word;
  logic [1:0] beat_offset;
  logic       beat_aligned;
  logic [9:0] request_word;

  assign beat_read = tag_valid_q[READ_STAGE];
  assign beat_word = tag_first_q[READ_STAGE] ? cmd_offset_q[11:2] : read_pointer_q;
  assign beat_offset = tag_first_q[READ_STAGE] ? cmd_offset_q[1:0] : read_offset_q;
  assign beat_aligned = (beat_offset == 2'd0);
  assign request_word = extra_pending_q ? read_pointer_q : beat_word;

  // With fewer lanes the extra word waits one more edge, so that its
  // correlator group does not follow the last beat's groups without a gap.
  logic extra_due;
  logic extra_wait_q;

  if (LANES == 4) begin : g_extra_next
    assign extra_due = beat_read & tag_last_q[READ_STAGE] & ~beat_aligned;
    assign extra_wait_q = 1'b0;
  end else begin : g_extra_later
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        extra_wait_q <= 1'b0;
      end else begin
        extra_wait_q <= beat_read & tag_last_q[READ_STAGE] & ~beat_aligned;
      end
    end

    assign extra_due = extra_wait_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      extra_pending_q <= 1'b0;
    end else begin
      extra_pending_q <= extra_due;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_read) begin
      read_pointer_q <= beat_word + 10'd1;
      read_offset_q <= beat_offset;
      read_cancel_q <= tag_cancel_q[READ_STAGE];
      held_start_q <= tag_start_q[READ_STAGE];
      held_end_q <= tag_end_q[READ_STAGE];
      held_second_q <= tag_second_q[READ_STAGE];
    end
  end

  logic       request_valid_q;
  logic [3:0] request_bank_q;
  logic [7:0] request_address_q;
  logic       request_cancel_q;
  logic       request_first_q;
  logic       request_extra_q;
  logic [1:0] request_offset_q;
  logic       request_final_q;
  logic       request_lane_valid_q;
  logic       request_lane_start_q;
  logic       request_lane_end_q;
  logic       request_lane_second_q;
  logic       request_new;

  assign request_new = beat_read | extra_pending_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= 1'b0;
      request_bank_q <= 4'd0;
    end else begin
      request_valid_q <= request_new;
      request_bank_q <= {4{request_new}} & (4'd1 << request_word[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    request_address_q <= request_word[9:2];
    request_cancel_q <= extra_pending_q ? read_cancel_q : tag_cancel_q[READ_STAGE];
    request_first_q <= beat_read & tag_first_q[READ_STAGE];
    request_extra_q <= extra_pending_q;
    request_offset_q <= extra_pending_q ? read_offset_q : beat_offset;
    request_final_q <= extra_pending_q | (tag_last_q[READ_STAGE] & beat_aligned);
    request_lane_valid_q <= extra_pending_q | (beat_read & (beat_aligned | ~tag_first_q[READ_STAGE]));
    request_lane_start_q <= (beat_read & beat_aligned) ? tag_start_q[READ_STAGE] : held_start_q;
    request_lane_end_q <= (beat_read & beat_aligned) ? tag_end_q[READ_STAGE] : held_end_q;
    request_lane_second_q <= (beat_read & beat_aligned) ? tag_second_q[READ_STAGE] : held_second_q;
  end

  assign read_request = request_bank_q;
  assign read_cancel = request_cancel_q;
  assign read_address = request_address_q;
  if (LANES == 4) begin : g_beat_terms
    assign term_enable = request_valid_q & ~request_extra_q;
  end else begin : g_group_terms
    assign term_enable = group_valid_q[8];
  end

  // READ EVENTS
  // Issue stage: the read goes to the SRAM on the next edge and its terms are
  // aligned. Data stage: the read data is at the SRAM outputs.
  logic       issue_valid_q;
  logic       issue_cancel_q;
  logic       issue_first_q;
  logic       issue_extra_q;
  logic [1:0] issue_offset_q;
  logic [3:0] issue_bank_q;
  logic       issue_final_q;
  logic       issue_lane_valid_q;
  logic       issue_lane_start_q;
  logic       issue_lane_end_q;
  logic       issue_lane_second_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= request_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_cancel_q <= request_cancel_q;
    issue_first_q <= request_first_q;
    issue_extra_q <= request_extra_q;
    issue_offset_q <= request_offset_q;
    issue_bank_q <= request_bank_q;
    issue_final_q <= request_final_q;
    issue_lane_valid_q <= request_lane_valid_q;
    issue_lane_start_q <= request_lane_start_q;
    issue_lane_end_q <= request_lane_end_q;
    issue_lane_second_q <= request_lane_second_q;
  end

  assign term_event = issue_valid_q;
  assign term_first = issue_first_q;
  assign term_extra = issue_extra_q;
  assign term_offset = issue_offset_q;

  logic       data_estimate_q;
  logic       data_release_q;
  logic [3:0] data_bank_q;
  logic [1:0] data_offset_q;
  logic       data_lane_valid_q;
  logic       data_lane_start_q;
  logic       data_lane_end_q;
  logic       data_lane_second_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_estimate_q <= 1'b0;
      data_release_q <= 1'b0;
    end else begin
      data_estimate_q <= issue_valid_q & ~issue_cancel_q;
      data_release_q <= issue_valid_q & issue_cancel_q & issue_final_q;
    end
  end

  always_ff @(posedge clk) begin
    data_bank_q <= issue_bank_q;
    data_offset_q <= issue_offset_q;
    data_lane_valid_q <= issue_lane_valid_q;
    data_lane_start_q <= issue_lane_start_q;
    data_lane_end_q <= issue_lane_end_q;
    data_lane_second_q <= issue_lane_second_q;
  end

  assign window_event = data_estimate_q;
  assign window_bank = data_bank_q;
  assign window_offset = data_offset_q;

  // CORRELATOR STAGES
  logic lane_valid_q;
  logic lane_start_q;
  logic lane_end_q;
  logic lane_second_q;
  logic product_valid_q;
  logic product_start_q;
  logic product_end_q;
  logic product_second_q;
  logic sum_end_q;
  logic sum_second_q;
  logic reduced_q;
  logic reduced_second_q;
  logic start_clk;

  assign lane_load = data_estimate_q & data_lane_valid_q;

  // With fewer lanes a beat's first group loads with it and its last group
  // one cycle later, so a half starts with the first and ends with the last.
  logic group_load;
  logic group_start;
  logic group_end;
  logic group_second;
  logic tail_end_q;
  logic tail_second_q;

  if (LANES == 4) begin : g_beat_correlator
    assign group_load = lane_load;
    assign group_start = data_lane_start_q;
    assign group_end = data_lane_end_q;
    assign group_second = data_lane_second_q;
    assign tail_end_q = 1'b0;
    assign tail_second_q = 1'b0;
  end else begin : g_group_correlator
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tail_end_q <= 1'b0;
      end else begin
        tail_end_q <= lane_load & data_lane_end_q;
      end
    end

    always_ff @(posedge clk) begin
      tail_second_q <= data_lane_second_q;
    end

    assign group_load = correlator_group;
    assign group_start = lane_load & data_lane_start_q;
    assign group_end = tail_end_q;
    assign group_second = tail_second_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      sum_end_q <= 1'b0;
      reduced_q <= 1'b0;
    end else begin
      lane_valid_q <= group_load;
      product_valid_q <= lane_valid_q;
      sum_end_q <= product_valid_q & product_end_q;
      reduced_q <= sum_end_q;
    end
  end

  always_ff @(posedge clk) begin
    lane_start_q <= group_start;
    lane_end_q <= group_end;
    lane_second_q <= group_second;
    product_start_q <= lane_start_q;
    product_end_q <= lane_end_q;
    product_second_q <= lane_second_q;
    sum_second_q <= product_second_q;
    reduced_second_q <= sum_second_q;
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (estimate_command),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  // Each half sum starts from -(L / 8) * 2^33 in every lane. With fewer
  // lanes the lanes take unequal shares of a half, so lane 0 alone starts
  // from -(L / 2) * 2^33 and the others from zero.
  if (LANES == 4) begin : g_equal_start
    always_ff @(posedge start_clk) begin
      start_value <= 14'd0 - {2'd0, cmd_length_q};
    end
  end else begin : g_first_lane_start
    always_ff @(posedge start_clk) begin
      start_value <= 14'd0 - {cmd_length_q, 2'd0};
    end
  end

  assign lane_product_enable = lane_valid_q;
  assign accumulate_enable = product_valid_q;
  assign accumulate_start = product_start_q;
  assign reduce_enable = sum_end_q;
  assign announce = sum_end_q & sum_second_q;
  assign output_enable = reduced_q;
  assign second_output = reduced_q & reduced_second_q;

  // EVICTION HOLD
  // A packet is protected from its estimate command until its cancel pass's
  // last write-back has landed, three edges after the last read. The next
  // packet's estimate command can come before that, so the older packet then
  // moves to a second slot. A packet that never got its cancel command is
  // dropped by the next estimate command.
  logic        release_issue_q;
  logic        release_due_q;
  logic        release_now;
  logic        current_active_q;
  logic        current_cancel_q;
  logic [13:0] current_word_q;
  logic        previous_active_q;
  logic [13:0] previous_word_q;
  logic        release_previous;
  logic        release_current;
  logic        move_current;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_issue_q <= 1'b0;
      release_due_q <= 1'b0;
    end else begin
      release_issue_q <= data_release_q;
      release_due_q <= release_issue_q;
    end
  end

  assign release_now = release_due_q;
  assign release_previous = release_now & previous_active_q;
  assign release_current = release_now & ~previous_active_q;
  assign move_current = estimate_command & current_active_q & current_cancel_q & ~release_current;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_active_q <= 1'b0;
      current_cancel_q <= 1'b0;
      previous_active_q <= 1'b0;
    end else begin
      if (estimate_command) begin
        current_active_q <= 1'b1;
        current_cancel_q <= 1'b0;
      end else begin
        if (release_current) begin
          current_active_q <= 1'b0;
        end
        if (cancel_command) begin
          current_cancel_q <= 1'b1;
        end
      end
      previous_active_q <= move_current | (previous_active_q & ~release_previous);
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_command) begin
      current_word_q <= cmd_offset_q[15:2];
    end
    if (move_current) begin
      previous_word_q <= current_word_q;
    end
  end

  // The next word written evicts word win_count - 1,024. Ingest stops before
  // it reaches the first word of a protected packet.
  logic [13:0] evicted_word;
  logic [13:0] current_distance;
  logic [13:0] previous_distance;
  logic        current_blocks;
  logic        previous_blocks;
  logic        hold_q;

  assign evicted_word = win_count - 14'd1024;
  assign current_distance = current_word_q - evicted_word;
  assign previous_distance = previous_word_q - evicted_word;
  assign current_blocks = current_active_q & (current_distance[13] | current_distance == 14'd0);
  assign previous_blocks = previous_active_q & (previous_distance[13] | previous_distance == 14'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= win_full & (current_blocks | previous_blocks);
    end
  end

  assign hold_block = hold_q;
  assign stat_hold = hold_q;

  // STATUS
  logic busy_q;
  logic saturated_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
      saturated_q <= 1'b0;
    end else begin
      busy_q <= pass_active_q | (|tag_valid_q) | request_valid_q | extra_pending_q | issue_valid_q | data_estimate_q | data_release_q | release_issue_q | release_due_q | lane_valid_q | product_valid_q | sum_end_q | reduced_q | (|group_valid_q) | extra_wait_q | tail_end_q;
      saturated_q <= |bank_saturated;
    end
  end

  assign stat_busy = busy_q;
  assign stat_saturated = saturated_q;

  // CHECKS
  command_between_passes: assert property (
    @(posedge clk) disable iff (!reset_n)
    cmd_valid_q |-> !pass_active_q
  );

  extra_word_alone_on_its_edge: assert property (
    @(posedge clk) disable iff (!reset_n)
    !(extra_pending_q && beat_read)
  );

endmodule
