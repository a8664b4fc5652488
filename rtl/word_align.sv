// Offset alignment between the lanes and the window words, with a one-word hold each way.
module word_align (
  input  logic                   clk,
  input  logic                   scan_en,

  // TERMS TOWARD THE BANKS
  input  logic                   term_event,        // a word read is issued on the next edge
  input  logic                   term_first,        // first word of the packet
  input  logic                   term_extra,        // word after the last beat
  input  logic [1:0]             term_offset,       // offset mod 4
  input  logic [3:0][33:0]       term,              // lane order, beat of this read
  output logic [135:0]           bank_term,         // word order

  // WINDOW TOWARD THE LANES
  input  logic                   window_event,      // an estimate read returns data
  input  logic [3:0]             window_bank,       // one-hot bank of that read
  input  logic [1:0]             window_offset,
  input  logic [3:0][127:0]      read_data,
  output logic [3:0][31:0]       window_lanes,
  output logic [3:0][31:0]       replica_lanes
);

  logic hold_clk;
  logic window_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (term_event),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_event),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // BEAT HOLD
  // The previous beat's lanes complete a word that straddles two beats. The
  // second hold keeps one beat more for the estimate, whose window lanes of a
  // beat are only complete when the next word has been read.
  logic [3:0][33:0] previous_term_q;
  logic [3:0][31:0] previous_replica;
  logic [3:0][31:0] earlier_replica_q;

  // The estimate pass scales by exactly 1, so its terms are the rotated
  // replica, whose 16-bit I and Q are the low bits of each 17-bit half. Only
  // those go on to the second hold and the correlator.
  for (genvar lane = 0; lane < 4; lane++) begin : g_replica
    assign previous_replica[lane] = {previous_term_q[lane][32:17], previous_term_q[lane][15:0]};
  end

  always_ff @(posedge hold_clk) begin
    previous_term_q <= term;
    earlier_replica_q <= previous_replica;
  end

  // TERMS TO WORD POSITIONS
  // Position p takes lane p - offset of this beat, or lane p - offset + 4 of
  // the previous one. Positions outside the packet get a zero term.
  logic [7:0][33:0] term_sequence;
  logic [2:0]       term_start;

  assign term_sequence = {term, previous_term_q};
  assign term_start = 3'd4 - {1'b0, term_offset};

  for (genvar position = 0; position < 4; position++) begin : g_position
    logic in_packet;

    assign in_packet = (position >= term_offset) ? ~term_extra : ~term_first;
    assign bank_term[34*position +: 34] = in_packet ? term_sequence[term_start + 3'(position)] : 34'd0;
  end

  // WINDOW TO LANES
  logic [127:0] window_word;
  logic [127:32] previous_word_q;  // position 0 of the previous word is never a lane
  logic [7:0][31:0] window_sequence;
  logic [2:0]       window_start;

  always_comb begin
    window_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      window_word = window_word | (read_data[bank] & {128{window_bank[bank]}});
    end
  end

  always_ff @(posedge window_clk) begin
    previous_word_q <= window_word[127:32];
  end

  // With offset 0 every word holds a whole beat. Otherwise the lanes of the
  // previous beat start at position offset of the previous word.
  assign window_sequence = {window_word, previous_word_q, 32'd0};
  assign window_start = (window_offset == 2'd0) ? 3'd4 : {1'b0, window_offset};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign window_lanes[lane] = window_sequence[window_start + 3'(lane)];
    assign replica_lanes[lane] = (window_offset == 2'd0) ? previous_replica[lane] : earlier_replica_q[lane];
  end

endmodule
