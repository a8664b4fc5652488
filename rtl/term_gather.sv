// Gathers the cancellation terms of each beat from fewer lanes back into its four positions.
module term_gather #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   group_load,   // the lanes' term registers take a group at this edge
  input  logic                   beat_head,    // that group holds the first positions of a beat
  input  logic [LANES-1:0][33:0] term,         // the lanes' term registers
  output logic [3:0][33:0]       beat_term     // the beat whose last positions are in term
);

  // The groups reach the term registers in the order in which the lane
  // serializer sent them, so the same count of tail lanes follows them here.
  localparam int SPILL = 4 - LANES;

  logic [1:0]             tail_q;
  logic [1:0]             term_tail_q;   // tail lanes of the group in term
  logic [1:0]             held_tail_q;   // tail lanes of the group in held_q
  logic                   held_clk;
  logic [LANES-1:0][33:0] held_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_q <= 2'd0;
    end else begin
      tail_q <= beat_head ? tail_q + 2'(SPILL) : 2'd0;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q <= term;
    term_tail_q <= tail_q;
    held_tail_q <= term_tail_q;
  end

  // POSITIONS
  // The held group and the group in term form one sequence of lanes, and the
  // beat starts in it after the held group's tail lanes.
  logic [7:0][33:0] joined;

  assign joined = {{(8 - 2 * LANES){34'd0}}, term, held_q};

  for (genvar position = 0; position < 4; position++) begin : g_position
    assign beat_term[position] = joined[3'(position) + {1'b0, held_tail_q}];
  end

endmodule
