// Beam partition: window, lanes and read-modify-write for one beam.
module sic_beam #(
  parameter int LANES = 4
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

  pass_control u_pass_control (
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
    .command             (command),
    .phase               (phase),
    .step                (step),
    .rotator_enable      (rotator_enable),
    .product_enable      (product_enable),
    .term_enable         (term_enable),
    .scale_one           (scale_one),
    .scale_two           (scale_two),
    .scale_negative      (scale_negative),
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
  logic [LANES-1:0][15:0] lane_sample;
  logic [LANES-1:0][15:0] lane_angle;
  logic [LANES-1:0][31:0] term;

  replica_input #(
    .LANES (LANES)
  ) u_replica_input (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .rep_valid     (rep_valid),
    .rep_data      (rep_data),
    .beat_accept   (beat_accept),
    .beat_valid_q  (beat_valid),
    .lane_sample_q (lane_sample)
  );

  phase_ramp #(
    .LANES (LANES)
  ) u_phase_ramp (
    .clk          (clk),
    .scan_en      (scan_en),
    .command      (command),
    .phase        (phase),
    .step         (step),
    .beat_accept  (beat_accept),
    .lane_angle_q (lane_angle)
  );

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
  logic [127:0]           bank_term;
  logic [3:0][127:0]      read_data;
  logic [LANES-1:0][31:0] window_lanes;
  logic [LANES-1:0][31:0] replica_lanes;

  word_align #(
    .LANES (LANES)
  ) u_word_align (
    .clk           (clk),
    .scan_en       (scan_en),
    .term_event    (term_event),
    .term_first    (term_first),
    .term_extra    (term_extra),
    .term_offset   (term_offset),
    .term          (term),
    .bank_term     (bank_term),
    .window_event  (window_event),
    .window_bank   (window_bank),
    .window_offset (window_offset),
    .read_data     (read_data),
    .window_lanes  (window_lanes),
    .replica_lanes (replica_lanes)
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
  logic [LANES-1:0][43:0] in_phase_sum;
  logic [LANES-1:0][43:0] in_phase_carry;
  logic [LANES-1:0][43:0] quadrature_sum;
  logic [LANES-1:0][43:0] quadrature_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_correlator
    correlator u_correlator (
      .clk                (clk),
      .scan_en            (scan_en),
      .load               (lane_load),
      .product_enable     (lane_product_enable),
      .accumulate_enable  (accumulate_enable),
      .accumulate_start   (accumulate_start),
      .start_value        (start_value),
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
