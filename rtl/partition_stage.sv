// Per-partition register stage for the broadcast and the return path.
module partition_stage (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE STRIP STAGE
  input  logic        rep_valid_in,
  input  logic [63:0] rep_data_in,
  input  logic        cmd_valid_in,
  input  logic        cmd_pass_in,
  input  logic [15:0] cmd_offset_in,
  input  logic [11:0] cmd_length_in,
  input  logic [23:0] cmd_step_in,
  input  logic [15:0] cmd_phase_in,
  input  logic [15:0] cmd_amplitude_in,

  // TO THE PARTITION
  output logic        rep_valid,
  output logic [63:0] rep_data,
  output logic        cmd_valid,
  output logic        cmd_pass,
  output logic [15:0] cmd_offset,
  output logic [11:0] cmd_length,
  output logic [23:0] cmd_step,
  output logic [15:0] cmd_phase,
  output logic [15:0] cmd_amplitude,

  // FROM THE PARTITION
  input  logic        corr_valid_in,
  input  logic [63:0] corr_data_in,
  input  logic [13:0] win_count_in,
  input  logic        win_full_in,
  input  logic        stat_busy_in,
  input  logic        stat_saturated_in,

  // FIRST RETURN STAGE
  output logic        corr_valid,
  output logic [63:0] corr_data,
  output logic [13:0] win_count,
  output logic        win_full,
  output logic        stat_busy,
  output logic        stat_saturated
);

  // BROADCAST, EDGE 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      rep_valid <= rep_valid_in;
      cmd_valid <= cmd_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    rep_data <= rep_data_in;
    cmd_pass <= cmd_pass_in;
    cmd_offset <= cmd_offset_in;
    cmd_length <= cmd_length_in;
    cmd_step <= cmd_step_in;
    cmd_phase <= cmd_phase_in;
    cmd_amplitude <= cmd_amplitude_in;
  end

  // RETURN PATH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      win_full <= 1'b0;
      stat_busy <= 1'b0;
      stat_saturated <= 1'b0;
    end else begin
      corr_valid <= corr_valid_in;
      win_full <= win_full_in;
      stat_busy <= stat_busy_in;
      stat_saturated <= stat_saturated_in;
    end
  end

  always_ff @(posedge clk) begin
    corr_data <= corr_data_in;
    win_count <= win_count_in;
  end

endmodule
