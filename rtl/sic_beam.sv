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

endmodule
