// Packet detector and remodulator model: descriptors and replica streams.
module tb_packet_source
  import sic_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,
  output logic        rep_valid,
  input  logic        rep_ready,
  output logic        rep_last,
  output logic [63:0] rep_data
);

  int replica_fifo[$];
  int descriptor_id;         // on the port, or -1
  int stream_id;             // packet whose stream is on the port, or -1
  int stream_number;         // 0 estimate, 1 cancel
  int beat;
  int pause_left;
  int last_cancel_cycle;
  int last_cancel_offset;
  bit stream_paused [MAX_PACKETS][2];
  logic [64:0] leftover[$];  // rep_last and data of an old stream kept through a reset
  int leftover_taken;

  initial begin
    descriptor_id = -1;
    stream_id = -1;
    stream_number = 0;
    beat = 0;
    pause_left = 0;
    last_cancel_cycle = -1000;
    last_cancel_offset = 0;
    leftover_taken = 0;
    desc_valid = 0;
    desc_data = '0;
    rep_valid = 0;
    rep_last = 0;
    rep_data = '0;
  end

  function automatic bit released(input int id);
    if (pkt_release_hold[id]) begin
      return 0;
    end
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (pkt_release_mask[id][beam] && sent_count[beam] < pkt_release_samples[id]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit idle();
    return descriptor_id < 0 && stream_id < 0 && replica_fifo.size() == 0 && descriptor_fifo.size() == 0
           && leftover.size() == 0;
  endfunction

  function automatic int stream_beats(input int id, input int number);
    if (number == 0 && pkt_fault[id] == FAULT_EARLY_LAST) begin
      return pkt_fault_beats[id];
    end
    if (number == 0 && pkt_fault[id] == FAULT_ESTIMATE_LONG) begin
      return pkt_length[id] / 4 + pkt_fault_beats[id];
    end
    if (number == 1 && pkt_fault[id] == FAULT_CANCEL_SHORT) begin
      return pkt_fault_beats[id];
    end
    if (number == 1 && pkt_fault[id] == FAULT_CANCEL_LONG) begin
      return pkt_length[id] / 4 + pkt_fault_beats[id];
    end
    return pkt_length[id] / 4;
  endfunction

  function automatic logic [63:0] beat_data(input int id, input int index);
    logic [63:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      data[16 * lane +: 16] = {pkt_replica_i[id][4 * index + lane], pkt_replica_q[id][4 * index + lane]};
    end
    return data;
  endfunction

  // STREAM TIMING
  // Only packets that are cancelled have pass timing, and only a stream that the
  // source never paused gives an upper bound.
  function automatic void check_timing(input int id);
    int span;
    if (pkt_outcome[id] != OUTCOME_DONE) begin
      return;
    end
    span = pkt_estimate_last[id] - pkt_estimate_first[id] + 1;
    if (!stream_paused[id][0] && span > estimate_span_limit(pkt_length[id], pkt_offset[id])) begin
      fail($sformatf("tag %0d: estimate stream took %0d cycles for %0d beats", pkt_tag[id], span, pkt_length[id] / 4));
    end
    span = pkt_cancel_first[id] - pkt_estimate_last[id];
    if (!stream_paused[id][1] && pkt_cancel_delay[id] == 0 && span > CANCEL_START_LIMIT) begin
      fail($sformatf("tag %0d: cancel stream started %0d cycles after the last estimate beat", pkt_tag[id], span));
    end
  endfunction

  always @(posedge clk) begin
    int id;
    bit last_beat;

    if (outputs_settled && ($isunknown(desc_ready) || $isunknown(rep_ready))) begin
      fail("desc_ready or rep_ready unknown");
    end
    if (core_quiet && desc_ready) begin
      fail("desc_ready high while the core is in reset");
    end
    if (core_quiet && rep_ready) begin
      fail("rep_ready high while the core is in reset");
    end

    // Both models drop everything they hold while the core is in reset. A
    // remodulator that misses this rule keeps the rest of its current stream,
    // the beat on the port included, and sends it first after the reset.
    if (!rst_n && keep_stream_through_reset && stream_id >= 0) begin
      for (int index = beat; index < stream_beats(stream_id, stream_number); index++) begin
        leftover.push_back({1'(index == stream_beats(stream_id, stream_number) - 1), beat_data(stream_id, index)});
      end
      note($sformatf("remodulator keeps %0d beats of tag %0d's %s stream through the reset", leftover.size(),
                     pkt_tag[stream_id], stream_number == 0 ? "estimate" : "cancel"));
      stream_id = -1;
      leftover_taken = 0;
    end
    if (!rst_n) begin
      clear_packets();
      replica_fifo.delete();
      if (!keep_stream_through_reset) begin
        leftover.delete();
      end
      descriptor_id = -1;
      stream_id = -1;
      pause_left = 0;
      last_cancel_cycle = -1000;
      desc_valid <= 0;
      rep_valid <= 0;
      rep_last <= 0;
    end else begin

      // descriptor port
      if (desc_valid && desc_ready === 1'b1) begin
        pkt_descriptor_cycle[descriptor_id] = cycle;
        if (descriptor_valid(pkt_mask[descriptor_id], pkt_length[descriptor_id])) begin
          replica_fifo.push_back(descriptor_id);
        end else begin
          pkt_streams_done[descriptor_id] = 1;
        end
        note($sformatf("descriptor tag %0d accepted", pkt_tag[descriptor_id]));
        descriptor_id = -1;
      end
      if (descriptor_id < 0 && descriptor_fifo.size() > 0) begin
        if (released(descriptor_fifo[0])) begin
          descriptor_id = descriptor_fifo.pop_front();
        end
      end
      desc_valid <= descriptor_id >= 0;
      desc_data <= descriptor_id >= 0 ? descriptor_word(descriptor_id) : 64'h0;

      // replica handshake
      if (rep_valid && rep_ready === 1'b1 && leftover.size() > 0) begin
        void'(leftover.pop_front());
        leftover_taken++;
      end else if (rep_valid && rep_ready === 1'b1) begin
        id = stream_id;
        last_beat = beat == stream_beats(id, stream_number) - 1;
        if (stream_number == 0) begin
          if (beat == 0) begin
            pkt_estimate_first[id] = cycle;
            note($sformatf("tag %0d: first estimate beat %0d cycles after the last cancel beat", pkt_tag[id],
                           cycle - last_cancel_cycle));
            if (pkt_outcome[id] == OUTCOME_DONE) begin
              if (cycle - last_cancel_cycle < next_start_minimum(last_cancel_offset)) begin
                fail($sformatf("tag %0d: first estimate beat %0d cycles after the last cancel beat",
                               pkt_tag[id], cycle - last_cancel_cycle));
              end
            end
          end
          if (last_beat) begin
            pkt_estimate_last[id] = cycle;
          end
        end else begin
          if (beat == 0) begin
            pkt_cancel_first[id] = cycle;
          end
          if (last_beat) begin
            pkt_cancel_last[id] = cycle;
          end
        end
        beat++;
        if (last_beat) begin
          beat = 0;
          if (stream_number == 0) begin
            stream_number = 1;
            pause_left = pkt_cancel_delay[id];
          end else begin
            pkt_streams_done[id] = 1;
            check_timing(id);
            if (pkt_outcome[id] == OUTCOME_DONE) begin
              last_cancel_cycle = cycle;
              last_cancel_offset = pkt_offset[id];
            end
            note($sformatf("replica streams of tag %0d done", pkt_tag[id]));
            stream_id = -1;
          end
        end else if (replica_pause_percent > 0 && random_range(0, 99) < replica_pause_percent) begin
          pause_left = random_range(1, 8);
        end
      end

      // next beat
      if (stream_id < 0 && replica_fifo.size() > 0 && leftover.size() == 0) begin
        stream_id = replica_fifo.pop_front();
        stream_number = 0;
        beat = 0;
        stream_paused[stream_id][0] = 0;
        stream_paused[stream_id][1] = 0;
      end
      if (leftover.size() > 0) begin
        rep_valid <= 1;
        rep_data <= leftover[0][63:0];
        rep_last <= leftover[0][64];
      end else if (stream_id >= 0 && pause_left > 0) begin
        pause_left--;
        stream_paused[stream_id][stream_number] = 1;
        rep_valid <= 0;
        rep_last <= 0;
      end else if (stream_id >= 0) begin
        rep_valid <= 1;
        rep_data <= beat_data(stream_id, beat);
        rep_last <= beat == stream_beats(stream_id, stream_number) - 1
                    && !(stream_number == 0 && pkt_fault[stream_id] == FAULT_MISSING_LAST)
                    && !(stream_number == 1 && pkt_fault[stream_id] == FAULT_CANCEL_LOST);
      end else begin
        rep_valid <= 0;
        rep_last <= 0;
      end
    end
  end

endmodule
