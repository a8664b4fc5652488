// Beam sample ingest: word packing, window commit, eviction and the residual stream.
module beam_ingest (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  // BEAM STREAM PORTS
  input  logic              beam_in_valid,
  output logic              beam_in_ready,
  input  logic [31:0]       beam_in_data,
  output logic              res_out_valid,
  input  logic              res_out_ready,
  output logic [31:0]       res_out_data,

  // WINDOW POINTER PORTS
  output logic [13:0]       win_count,
  output logic              win_full,

  // BANKS
  input  logic              hold_block,        // the next eviction would reach a protected packet
  output logic [3:0]        bank_read,         // evicted word wanted
  output logic [3:0]        bank_write,        // new word wanted
  output logic [7:0]        bank_address,
  output logic [127:0]      bank_word,
  input  logic [3:0]        bank_grant,
  input  logic [3:0]        bank_data_valid,
  input  logic [3:0][127:0] bank_read_data
);

  // INPUT HANDSHAKE
  // Both directions are registered at the pins, so ready is a one-cycle pulse
  // at most every 4 cycles and a sample is taken where valid met that pulse.
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        ready_q;
  logic        ready_seen_q;
  logic [1:0]  ready_wait_q;
  logic        ready_allowed;
  logic        sample_taken;
  logic        residual_waiting_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      ready_q <= 1'b0;
      ready_seen_q <= 1'b0;
      ready_wait_q <= 2'd0;
    end else begin
      in_valid_q <= beam_in_valid;
      ready_q <= ready_allowed;
      ready_seen_q <= ready_q;
      ready_wait_q <= ready_allowed ? 2'd3 : ready_wait_q - {1'b0, ready_wait_q != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= beam_in_data;
  end

  assign sample_taken = in_valid_q & ready_seen_q;
  assign beam_in_ready = ready_q;

  // WORD PACKING
  logic [1:0]       position_q;
  logic [2:0][31:0] packed_q;
  logic             word_done;

  assign word_done = sample_taken & (position_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position_q <= 2'd0;
    end else if (sample_taken) begin
      position_q <= position_q + 2'd1;
    end
  end

  for (genvar position = 0; position < 3; position++) begin : g_pack
    logic pack_clk;

    clock_gate u_pack_gate (
      .clk         (clk),
      .enable      (sample_taken & (position_q == 2'(position))),
      .test_enable (scan_en),
      .gated_clk   (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      packed_q[position] <= in_data_q;
    end
  end

  // COMMIT
  // A finished word waits in the write buffer. Once the window has filled, its
  // ring slot is read first, which evicts the word 1,024 words older, and is
  // then written. The eviction waits while the hold blocks it.
  typedef enum logic [1:0] {
    WORD_IDLE,
    WORD_EVICT,
    WORD_STORE
  } word_state_t;

  word_state_t  word_state_q;
  logic         write_clk;
  logic [127:0] write_word_q;
  logic         grant;
  logic         evict_wanted;
  logic         store_wanted;
  logic         landed_q;
  logic [3:0]   bank_select;

  assign grant = |bank_grant;
  assign evict_wanted = (word_state_q == WORD_EVICT) & ~hold_block;
  assign store_wanted = (word_state_q == WORD_STORE);
  assign bank_select = 4'd1 << win_count[1:0];
  assign bank_read = {4{evict_wanted}} & bank_select;
  assign bank_write = {4{store_wanted}} & bank_select;
  assign bank_address = win_count[9:2];
  assign bank_word = write_word_q;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (word_done),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word_q <= {in_data_q, packed_q[2], packed_q[1], packed_q[0]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_state_q <= WORD_IDLE;
      landed_q <= 1'b0;
      win_count <= 14'd0;
      win_full <= 1'b0;
    end else begin
      case (word_state_q)
        WORD_IDLE: begin
          if (word_done) begin
            word_state_q <= win_full ? WORD_EVICT : WORD_STORE;
          end
        end
        WORD_EVICT: begin
          if (grant) begin
            word_state_q <= WORD_STORE;
          end
        end
        default: begin
          if (grant) begin
            word_state_q <= WORD_IDLE;
          end
        end
      endcase
      landed_q <= store_wanted & grant;
      if (landed_q) begin
        win_count <= win_count + 14'd1;
        if (win_count == 14'd1023) begin
          win_full <= 1'b1;
        end
      end
    end
  end

  // INPUT PACING
  // Ready is offered every 4 cycles. Only the sample that completes a word
  // waits, until the word before it has left the write buffer and the waiting
  // residual buffer is free, so a pass's use of the banks never slows input.
  logic word_free;

  assign word_free = (word_state_q == WORD_IDLE) & ~residual_waiting_q;
  assign ready_allowed = (ready_wait_q == 2'd0) & ~hold_block & ((position_q != 2'd3) | word_free);

  // RESIDUAL BUFFERS
  // The evicted word is caught in the waiting buffer and moves to the sending
  // buffer once that is empty. Input stops while a whole word waits.
  logic         evicted;
  logic [127:0] evicted_word;
  logic         waiting_clk;
  logic [127:0] waiting_word_q;
  logic         sending_clk;
  logic [127:0] sending_word_q;
  logic [2:0]   sending_count_q;
  logic [1:0]   sending_index_q;
  logic         move;
  logic         offer;
  logic [1:0]   offer_wait_q;
  logic         sample_sent;

  assign evicted = |bank_data_valid;

  always_comb begin
    evicted_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      evicted_word = evicted_word | (bank_read_data[bank] & {128{bank_data_valid[bank]}});
    end
  end

  assign move = (sending_count_q == 3'd0) & residual_waiting_q;

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (evicted),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  clock_gate u_sending_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (sending_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_word_q <= evicted_word;
  end

  always_ff @(posedge sending_clk) begin
    sending_word_q <= waiting_word_q;
  end

  // OUTPUT HANDSHAKE
  // Valid holds until the detector takes the sample. res_out_ready feeds only
  // the enables of these output registers, so a sample is never sent twice and
  // no path crosses the partition. The next sample is offered so that it can
  // be taken 4 cycles after the last one at the earliest.
  assign sample_sent = res_out_valid & res_out_ready;
  assign offer = (offer_wait_q == 2'd0) & (sending_count_q != 3'd0) & ~res_out_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      residual_waiting_q <= 1'b0;
      sending_count_q <= 3'd0;
      sending_index_q <= 2'd0;
      res_out_valid <= 1'b0;
      offer_wait_q <= 2'd0;
    end else begin
      residual_waiting_q <= evicted | (residual_waiting_q & ~move);
      if (move) begin
        sending_count_q <= 3'd4;
        sending_index_q <= 2'd0;
      end else if (sample_sent) begin
        sending_count_q <= sending_count_q - 3'd1;
        sending_index_q <= sending_index_q + 2'd1;
      end
      res_out_valid <= offer | (res_out_valid & ~res_out_ready);
      offer_wait_q <= sample_sent ? 2'd2 : offer_wait_q - {1'b0, offer_wait_q != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (offer) begin
      res_out_data <= sending_word_q[32*sending_index_q +: 32];
    end
  end

  // CHECKS
  word_done_with_free_buffer: assert property (
    @(posedge clk) disable iff (!reset_n)
    word_done |-> word_state_q == WORD_IDLE
  );

  eviction_into_free_buffer: assert property (
    @(posedge clk) disable iff (!reset_n)
    evicted |-> !residual_waiting_q || move
  );

endmodule
