// Beam partition under the pass and reset rules of its interface, for mutant proofs.
module beam_proof_harness #(
  parameter int RESET_CYCLES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        beam_in_valid,
  output logic        beam_in_ready,
  input  logic [31:0] beam_in_data,
  output logic        res_out_valid,
  input  logic        res_out_ready,
  output logic [31:0] res_out_data,

  input  logic        rep_valid,
  input  logic [63:0] rep_data,
  input  logic        cmd_valid,
  input  logic        cmd_pass,
  input  logic [15:0] cmd_offset,
  input  logic [11:0] cmd_length,
  input  logic [23:0] cmd_step,
  input  logic [15:0] cmd_phase,
  input  logic [15:0] cmd_amplitude,

  output logic        corr_valid,
  output logic [63:0] corr_data,
  output logic [13:0] win_count,
  output logic        win_full,
  output logic        stat_busy,
  output logic        stat_hold,
  output logic        stat_saturated
);

  // RESET
  // A low rst_n holds the partition in reset for at least RESET_CYCLES edges.
  logic [4:0] reset_left_q;
  logic       beam_rst_n;
  logic       beam_rst_n_q;
  logic       in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_left_q <= 5'(RESET_CYCLES - 1);
    end else if (reset_left_q != 5'd0) begin
      reset_left_q <= reset_left_q - 5'd1;
    end
  end

  assign beam_rst_n = rst_n & (reset_left_q == 5'd0);

  always_ff @(posedge clk) begin
    beam_rst_n_q <= beam_rst_n;
  end

  // The partition registers its reset, so it is in reset one edge later.
  // The top's consumers are reset with it and read nothing then.
  assign in_reset = !beam_rst_n || !beam_rst_n_q;

  // PASS RULES
  // A command starts a pass only between passes. Its fields are held from the
  // command to the last beat, the first beat comes at least 2 cycles after the
  // command, and the pass has exactly L/4 beats.
  logic        open_q;
  logic [1:0]  lead_q;
  logic [9:0]  beats_left_q;
  logic        held_pass_q;
  logic [15:0] held_offset_q;
  logic [11:0] held_length_q;
  logic [23:0] held_step_q;
  logic [15:0] held_phase_q;
  logic [15:0] held_amplitude_q;
  logic [11:0] legal_length;
  logic        command;
  logic        beat;

  assign legal_length = (cmd_length < 12'd64 || cmd_length > 12'd2048) ? 12'd64 : {cmd_length[11:3], 3'd0};
  assign command = cmd_valid & ~open_q & beam_rst_n;
  assign beat = rep_valid & open_q & (lead_q == 2'd0);

  always_ff @(posedge clk) begin
    if (!beam_rst_n) begin
      open_q <= 1'b0;
      lead_q <= 2'd0;
      beats_left_q <= 10'd0;
    end else if (command) begin
      open_q <= 1'b1;
      lead_q <= 2'd1;
      beats_left_q <= legal_length[11:2];
    end else begin
      if (lead_q != 2'd0) begin
        lead_q <= lead_q - 2'd1;
      end
      if (beat) begin
        beats_left_q <= beats_left_q - 10'd1;
        if (beats_left_q == 10'd1) begin
          open_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      held_pass_q <= cmd_pass;
      held_offset_q <= cmd_offset;
      held_length_q <= legal_length;
      held_step_q <= cmd_step;
      held_phase_q <= cmd_phase;
      held_amplitude_q <= cmd_amplitude;
    end
  end

  // PARTITION
  logic        beam_in_ready_raw;
  logic        res_out_valid_raw;
  logic [31:0] res_out_data_raw;
  logic        corr_valid_raw;
  logic [63:0] corr_data_raw;
  logic [13:0] win_count_raw;
  logic        win_full_raw;
  logic        stat_busy_raw;
  logic        stat_hold_raw;
  logic        stat_saturated_raw;
  logic [7:0]  scan_out;

  sic_beam u_beam (
    .clk            (clk),
    .rst_n          (beam_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .beam_in_valid  (beam_in_valid),
    .beam_in_ready  (beam_in_ready_raw),
    .beam_in_data   (beam_in_data),
    .res_out_valid  (res_out_valid_raw),
    .res_out_ready  (res_out_ready),
    .res_out_data   (res_out_data_raw),
    .rep_valid      (beat),
    .rep_data       (rep_data),
    .cmd_valid      (command),
    .cmd_pass       (open_q ? held_pass_q : cmd_pass),
    .cmd_offset     (open_q ? held_offset_q : cmd_offset),
    .cmd_length     (open_q ? held_length_q : legal_length),
    .cmd_step       (open_q ? held_step_q : cmd_step),
    .cmd_phase      (open_q ? held_phase_q : cmd_phase),
    .cmd_amplitude  (open_q ? held_amplitude_q : cmd_amplitude),
    .corr_valid     (corr_valid_raw),
    .corr_data      (corr_data_raw),
    .win_count      (win_count_raw),
    .win_full       (win_full_raw),
    .stat_busy      (stat_busy_raw),
    .stat_hold      (stat_hold_raw),
    .stat_saturated (stat_saturated_raw)
  );

  // OUTPUTS
  assign beam_in_ready = in_reset ? 1'b0 : beam_in_ready_raw;
  assign res_out_valid = in_reset ? 1'b0 : res_out_valid_raw;
  assign res_out_data = in_reset ? 32'd0 : res_out_data_raw;
  assign corr_valid = in_reset ? 1'b0 : corr_valid_raw;
  assign corr_data = in_reset ? 64'd0 : corr_data_raw;
  assign win_count = in_reset ? 14'd0 : win_count_raw;
  assign win_full = in_reset ? 1'b0 : win_full_raw;
  assign stat_busy = in_reset ? 1'b0 : stat_busy_raw;
  assign stat_hold = in_reset ? 1'b0 : stat_hold_raw;
  assign stat_saturated = in_reset ? 1'b0 : stat_saturated_raw;

endmodule
