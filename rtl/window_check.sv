// Commit and eviction checks of the head packet against every beam's window.
module window_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [83:0] win_count,        // beam p in bits 14p+13..14p
  input  logic        candidate_valid,
  input  logic        flush,
  input  logic [5:0]  mask,
  input  logic [13:0] first_word,
  input  logic [13:0] last_word,
  input  logic [9:0]  evict_limit,      // 1,024 - M
  output logic        check_valid,
  output logic        all_committed,
  output logic        any_stale
);

  logic [13:0] count_q [6];
  logic [13:0] commit_distance_q [6];
  logic [13:0] evict_distance_q [6];
  logic [5:0]  committed;
  logic [5:0]  too_close;
  logic        difference_valid_q;
  logic        flag_valid_q;
  logic        all_committed_q;
  logic        any_stale_q;

  for (genvar p = 0; p < 6; p++) begin : g_beam
    // SECOND RETURN STAGE
    always_ff @(posedge clk) begin
      count_q[p] <= win_count[14*p +: 14];
    end

    // DISTANCES
    always_ff @(posedge clk) begin
      commit_distance_q[p] <= last_word - count_q[p];
      evict_distance_q[p] <= count_q[p] - first_word;
    end

    assign committed[p] = commit_distance_q[p][13];
    assign too_close[p] = $signed(evict_distance_q[p]) > $signed({4'b0, evict_limit});
  end

  // FLAGS
  always_ff @(posedge clk) begin
    all_committed_q <= &(committed | ~mask);
    any_stale_q <= |(too_close & mask);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      difference_valid_q <= 1'b0;
      flag_valid_q <= 1'b0;
    end else begin
      difference_valid_q <= candidate_valid;
      flag_valid_q <= difference_valid_q & candidate_valid;
    end
  end

  assign check_valid = flag_valid_q & candidate_valid;
  assign all_committed = all_committed_q;
  assign any_stale = any_stale_q;

endmodule
