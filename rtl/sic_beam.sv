// Beam partition: window, lanes and read-modify-write for one beam.
`ifndef SIC_LANES
`define SIC_LANES 4
`endif

module sic_beam #(
  parameter int LANES = `SIC_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // BEAM STREAMS, NORTH EDGE
  input  logic        beam_in_valid,
  output logic        beam_in_ready,
  input  logic [31:0] beam_in_data,
  output logic        res_out_valid,
  input  logic        res_out_ready,
  output logic [31:0] res_out_data,

  // REPLICA AND PASS COMMAND
  input  logic        rep_valid,
  input  logic [63:0] rep_data,
  input  logic        cmd_valid,
  input  logic        cmd_pass,
  input  logic [15:0] cmd_offset,
  input  logic [11:0] cmd_length,
  input  logic [23:0] cmd_step,
  input  logic [15:0] cmd_phase,
  input  logic [15:0] cmd_amplitude,

  // RESULTS AND STATUS
  output logic        corr_valid,
  output logic [63:0] corr_data,
  output logic [13:0] win_count,
  output logic        win_full,
  output logic        stat_busy,
  output logic        stat_hold,
  output logic        stat_saturated
);

  // RESET
  // rst_n is registered like every other port. Scan shift must not reset the
  // design, so test_mode holds the internal reset inactive.
  logic rst_n_q;
  logic reset_n;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset_n = rst_n_q | test_mode;

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

  // PASS CONTROL
  logic                   beat_valid;
  logic                   beat_accept;
  logic                   lane_beat;
  logic                   group_valid;
  logic                   term_head;
  logic                   correlator_group;
  logic                   command;
  logic [15:0]            phase;
  logic [23:0]            step;
  logic [7:0]             rotator_enable;
  logic                   product_enable;
  logic                   term_enable;
  logic [8:0]             scale_one;
  logic [7:0]             scale_two;
  logic [7:0]             scale_negative;
  logic [3:0]             read_request;
  logic                   read_cancel;
  logic [7:0]             read_address;
  logic                   term_event;
  logic                   term_first;
  logic                   term_extra;
  logic [1:0]             term_offset;
  logic                   window_event;
  logic [3:0]             window_bank;
  logic [1:0]             window_offset;
  logic [3:0]             bank_saturated;
  logic                   lane_load;
  logic                   lane_product_enable;
  logic                   accumulate_enable;
  logic                   accumulate_start;
  logic [13:0]            start_value;
  logic                   reduce_enable;
  logic                   output_enable;
  logic                   announce;
  logic                   second_output;
  logic                   hold_block;

  pass_control #(
    .LANES (LANES)
  ) u_pass_control (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_pass            (cmd_pass),
    .cmd_offset          (cmd_offset),
    .cmd_length          (cmd_length),
    .cmd_step            (cmd_step),
    .cmd_phase           (cmd_phase),
    .cmd_amplitude       (cmd_amplitude),
    .stat_busy           (stat_busy),
    .stat_hold           (stat_hold),
    .stat_saturated      (stat_saturated),
    .beat_valid          (beat_valid),
    .beat_accept         (beat_accept),
    .lane_beat           (lane_beat),
    .command             (command),
    .phase               (phase),
    .step                (step),
    .group_valid         (group_valid),
    .rotator_enable      (rotator_enable),
    .product_enable      (product_enable),
    .term_enable         (term_enable),
    .scale_one           (scale_one),
    .scale_two           (scale_two),
    .scale_negative      (scale_negative),
    .term_head           (term_head),
    .read_request        (read_request),
    .read_cancel         (read_cancel),
    .read_address        (read_address),
    .term_event          (term_event),
    .term_first          (term_first),
    .term_extra          (term_extra),
    .term_offset         (term_offset),
    .window_event        (window_event),
    .window_bank         (window_bank),
    .window_offset       (window_offset),
    .bank_saturated      (bank_saturated),
    .correlator_group    (correlator_group),
    .lane_load           (lane_load),
    .lane_product_enable (lane_product_enable),
    .accumulate_enable   (accumulate_enable),
    .accumulate_start    (accumulate_start),
    .start_value         (start_value),
    .reduce_enable       (reduce_enable),
    .output_enable       (output_enable),
    .announce            (announce),
    .second_output       (second_output),
    .win_count           (win_count),
    .win_full            (win_full),
    .hold_block          (hold_block)
  );

  // REPLICA LANES
  logic [3:0][15:0]       beat_sample;
  logic [3:0][15:0]       beat_angle;
  logic [LANES-1:0][15:0] lane_sample;
  logic [LANES-1:0][15:0] lane_angle;
  logic [LANES-1:0][33:0] term;
  logic [3:0][33:0]       beat_term;

  replica_input u_replica_input (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .rep_valid     (rep_valid),
    .rep_data      (rep_data),
    .beat_accept   (beat_accept),
    .beat_valid_q  (beat_valid),
    .lane_sample_q (beat_sample)
  );

  phase_ramp u_phase_ramp (
    .clk          (clk),
    .scan_en      (scan_en),
    .command      (command),
    .phase        (phase),
    .step         (step),
    .beat_accept  (beat_accept),
    .lane_angle_q (beat_angle)
  );

  // With fewer lanes than positions a beat goes through the lanes in two
  // groups, and its terms are gathered again before the word alignment.
  if (LANES == 4) begin : g_whole_beats
    assign lane_sample = beat_sample;
    assign lane_angle = beat_angle;
    assign group_valid = 1'b0;
    assign beat_term = term;
  end else begin : g_split_beats
    logic [3:0][31:0]       beat_pair;
    logic [LANES-1:0][31:0] lane_pair;

    for (genvar position = 0; position < 4; position++) begin : g_position
      assign beat_pair[position] = {beat_angle[position], beat_sample[position]};
    end

    lane_serializer #(
      .LANES (LANES),
      .WIDTH (32)
    ) u_replica_serializer (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .beat_valid  (lane_beat),
      .beat        (beat_pair),
      .group_valid (group_valid),
      .lane_valid  (),
      .group       (lane_pair)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_angle[lane] = lane_pair[lane][31:16];
      assign lane_sample[lane] = lane_pair[lane][15:0];
    end

    term_gather #(
      .LANES (LANES)
    ) u_term_gather (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .group_load (term_enable),
      .beat_head  (term_head),
      .term       (term),
      .beat_term  (beat_term)
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] rotated;

    cordic_rotator u_rotator (
      .clk          (clk),
      .scan_en      (scan_en),
      .stage_enable (rotator_enable),
      .sample       (lane_sample[lane]),
      .angle        (lane_angle[lane]),
      .rotated      (rotated)
    );

    amplitude_scale u_scale (
      .clk            (clk),
      .scan_en        (scan_en),
      .product_enable (product_enable),
      .term_enable    (term_enable),
      .rotated        (rotated),
      .digit_one      (scale_one),
      .digit_two      ({1'b0, scale_two}),
      .digit_negative ({1'b0, scale_negative}),
      .term           (term[lane])
    );
  end

  // ALIGNMENT
  logic [135:0]           bank_term;
  logic [3:0][127:0]      read_data;
  logic [3:0][31:0]       window_positions;
  logic [3:0][31:0]       replica_positions;

  word_align u_word_align (
    .clk           (clk),
    .scan_en       (scan_en),
    .term_event    (term_event),
    .term_first    (term_first),
    .term_extra    (term_extra),
    .term_offset   (term_offset),
    .term          (beat_term),
    .bank_term     (bank_term),
    .window_event  (window_event),
    .window_bank   (window_bank),
    .window_offset (window_offset),
    .read_data     (read_data),
    .window_lanes  (window_positions),
    .replica_lanes (replica_positions)
  );

  // WINDOW BANKS
  logic [3:0]   ingest_read;
  logic [3:0]   ingest_write;
  logic [7:0]   ingest_address;
  logic [127:0] ingest_word;
  logic [3:0]   ingest_grant;
  logic [3:0]   ingest_data_valid;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    window_bank u_bank (
      .clk               (clk),
      .reset_n           (reset_n),
      .scan_en           (scan_en),
      .pass_read         (read_request[bank]),
      .pass_cancel       (read_cancel),
      .pass_address      (read_address),
      .bank_term         (bank_term),
      .ingest_read       (ingest_read[bank]),
      .ingest_write      (ingest_write[bank]),
      .ingest_address    (ingest_address),
      .ingest_word       (ingest_word),
      .ingest_grant      (ingest_grant[bank]),
      .ingest_data_valid (ingest_data_valid[bank]),
      .read_data         (read_data[bank]),
      .saturated_q       (bank_saturated[bank])
    );
  end

  // CORRELATOR
  logic [LANES-1:0][31:0] window_lanes;
  logic [LANES-1:0][31:0] replica_lanes;
  logic                   correlator_load;
  logic [LANES-1:0]       lane_accumulate;
  logic [LANES-1:0][13:0] lane_start_value;
  logic [LANES-1:0][43:0] in_phase_sum;
  logic [LANES-1:0][43:0] in_phase_carry;
  logic [LANES-1:0][43:0] quadrature_sum;
  logic [LANES-1:0][43:0] quadrature_carry;

  if (LANES == 4) begin : g_whole_correlator
    assign window_lanes = window_positions;
    assign replica_lanes = replica_positions;
    assign correlator_load = lane_load;
    assign correlator_group = 1'b0;
    assign lane_accumulate = {LANES{accumulate_enable}};
    assign lane_start_value = {LANES{start_value}};
  end else begin : g_split_correlator
    // A lane adds only the groups in which it holds a sample, and a half
    // always starts with a whole group.
    logic [3:0][63:0]       beat_pair;
    logic [LANES-1:0][63:0] lane_pair;
    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0]       input_valid_q;
    logic [LANES-1:0]       product_valid_q;

    for (genvar position = 0; position < 4; position++) begin : g_position
      assign beat_pair[position] = {window_positions[position], replica_positions[position]};
    end

    lane_serializer #(
      .LANES (LANES),
      .WIDTH (64)
    ) u_correlator_serializer (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .beat_valid  (lane_load),
      .beat        (beat_pair),
      .group_valid (correlator_group),
      .lane_valid  (lane_valid),
      .group       (lane_pair)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        input_valid_q <= '0;
        product_valid_q <= '0;
      end else begin
        input_valid_q <= lane_valid & {LANES{correlator_group}};
        product_valid_q <= input_valid_q;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign window_lanes[lane] = lane_pair[lane][63:32];
      assign replica_lanes[lane] = lane_pair[lane][31:0];
      assign lane_start_value[lane] = (lane == 0) ? start_value : 14'd0;
    end

    assign correlator_load = correlator_group;
    assign lane_accumulate = {LANES{accumulate_enable}} & product_valid_q;

    half_starts_with_whole_group: assert property (
      @(posedge clk) disable iff (!reset_n)
      accumulate_enable && accumulate_start |-> &product_valid_q
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_correlator
    correlator u_correlator (
      .clk                (clk),
      .scan_en            (scan_en),
      .load               (correlator_load),
      .product_enable     (lane_product_enable),
      .accumulate_enable  (lane_accumulate[lane]),
      .accumulate_start   (accumulate_start),
      .start_value        (lane_start_value[lane]),
      .window             (window_lanes[lane]),
      .replica            (replica_lanes[lane]),
      .in_phase_sum_q     (in_phase_sum[lane]),
      .in_phase_carry_q   (in_phase_carry[lane]),
      .quadrature_sum_q   (quadrature_sum[lane]),
      .quadrature_carry_q (quadrature_carry[lane])
    );
  end

  correlation_reduce #(
    .LANES (LANES)
  ) u_correlation_reduce (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .reduce_enable    (reduce_enable),
    .output_enable    (output_enable),
    .announce         (announce),
    .second_output    (second_output),
    .in_phase_sum     (in_phase_sum),
    .in_phase_carry   (in_phase_carry),
    .quadrature_sum   (quadrature_sum),
    .quadrature_carry (quadrature_carry),
    .corr_valid       (corr_valid),
    .corr_data        (corr_data)
  );

  // INGEST
  beam_ingest u_beam_ingest (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .beam_in_valid   (beam_in_valid),
    .beam_in_ready   (beam_in_ready),
    .beam_in_data    (beam_in_data),
    .res_out_valid   (res_out_valid),
    .res_out_ready   (res_out_ready),
    .res_out_data    (res_out_data),
    .win_count       (win_count),
    .win_full        (win_full),
    .hold_block      (hold_block),
    .bank_read       (ingest_read),
    .bank_write      (ingest_write),
    .bank_address    (ingest_address),
    .bank_word       (ingest_word),
    .bank_grant      (ingest_grant),
    .bank_data_valid (ingest_data_valid),
    .bank_read_data  (read_data)
  );

endmodule
