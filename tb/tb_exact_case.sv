// Exact-case run: every residual and the estimator registers against the reference model.
module tb_exact_case
  import sic_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         exact_active,          // the ports below drive the design
  output logic [5:0]   exact_beam_in_valid,
  input  logic [5:0]   beam_in_ready,
  output logic [191:0] exact_beam_in_data,
  input  logic [5:0]   res_out_valid,
  output logic [5:0]   exact_res_out_ready,
  input  logic [191:0] res_out_data,
  output logic         exact_desc_valid,
  input  logic         desc_ready,
  output logic [63:0]  exact_desc_data,
  output logic         exact_rep_valid,
  input  logic         rep_ready,
  output logic         exact_rep_last,
  output logic [63:0]  exact_rep_data
);

  // CASE LAYOUT
  // As written by model/write_exact_case.py.
  localparam int CASE_WORDS = 'h20000;
  localparam int RECORD_BASE = 'h10;
  localparam int RECORD_WORDS = 16;
  localparam int INPUT_BASE = 'h1000;
  localparam int EXPECTED_BASE = 'h10000;
  localparam int BEAM_STRIDE = 'h2000;
  localparam int MAX_CASE_PACKETS = 15;
  localparam int RECORD_DISABLE = 11;        // BEAM_DISABLE bits of the packet, 0 in the older cases
  localparam int RECORD_WRITTEN = 12;        // bits written while it is in progress, with bit 31 set

  logic [31:0] case_words [CASE_WORDS];
  string case_path;
  int sample_total;
  int case_packets;
  logic [31:0] disable_bits;

  // RUN STATE
  bit driving;
  int sent [BEAMS];
  int received [BEAMS];
  int mismatches [BEAMS];
  int request;               // packet to send next, or -1
  int packet;                // packet on the ports
  int stream;                // 0 estimate, 1 cancel
  int beat;
  bit streaming;
  bit streams_done;
  int estimate_last_cycle;   // last estimate beat of the packet on the ports, or -1

  initial begin
    exact_active = 0;
    exact_beam_in_valid = '0;
    exact_beam_in_data = '0;
    exact_res_out_ready = '0;
    exact_desc_valid = 0;
    exact_desc_data = '0;
    exact_rep_valid = 0;
    exact_rep_last = 0;
    exact_rep_data = '0;
    driving = 0;
    request = -1;
    packet = 0;
    stream = 0;
    beat = 0;
    streaming = 0;
    streams_done = 0;
    estimate_last_cycle = -1;
    for (int beam = 0; beam < BEAMS; beam++) begin
      sent[beam] = 0;
      received[beam] = 0;
      mismatches[beam] = 0;
    end
  end

  // CASE ACCESS
  function automatic logic [31:0] record(input int number, input int field);
    return case_words[RECORD_BASE + RECORD_WORDS * number + field];
  endfunction

  function automatic logic [63:0] descriptor(input int number);
    return {record(number, 1), record(number, 0)};
  endfunction

  function automatic int packet_offset(input int number);
    logic [63:0] word;
    word = descriptor(number);
    return int'(word[21:6]);
  endfunction

  function automatic int packet_length(input int number);
    logic [63:0] word;
    word = descriptor(number);
    return int'(word[33:22]);
  endfunction

  function automatic logic [7:0] packet_tag(input int number);
    logic [63:0] word;
    word = descriptor(number);
    return word[57:50];
  endfunction

  function automatic logic [63:0] replica_beat(input int number, input int index);
    int address;
    address = int'(record(number, 2)) + 2 * index;
    return {case_words[address + 1], case_words[address]};
  endfunction

  function automatic string place(input int sample);
    for (int number = 0; number < case_packets; number++) begin
      if (sample >= packet_offset(number) && sample < packet_offset(number) + packet_length(number)) begin
        return $sformatf("packet %0d (tag %h) sample %0d", number, packet_tag(number),
                         sample - packet_offset(number));
      end
    end
    return "outside every packet";
  endfunction

  function automatic int residual_total();
    return sample_total / 4 * 4 - WINDOW_SAMPLES;
  endfunction

  // BEAM INPUTS AND RESIDUALS
  // Every input is offered as soon as the previous one is taken, and every
  // residual is taken as soon as it is offered.
  always @(posedge clk) begin
    logic [31:0] expected;
    logic [31:0] seen;
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (exact_beam_in_valid[beam] && beam_in_ready[beam] === 1'b1) begin
        sent[beam]++;
      end
      if (driving && sent[beam] < sample_total) begin
        exact_beam_in_valid[beam] <= 1'b1;
        exact_beam_in_data[32 * beam +: 32] <= case_words[INPUT_BASE + BEAM_STRIDE * beam + sent[beam]];
      end else begin
        exact_beam_in_valid[beam] <= 1'b0;
      end

      if (driving && exact_res_out_ready[beam] && res_out_valid[beam] === 1'b1) begin
        seen = res_out_data[32 * beam +: 32];
        if (received[beam] >= residual_total()) begin
          fail($sformatf("beam %0d sent residual %0d, beyond the %0d that %0d inputs evict", beam, received[beam],
                         residual_total(), sample_total));
        end else begin
          expected = case_words[EXPECTED_BASE + BEAM_STRIDE * beam + received[beam]];
          if (sent[beam] < 4 * (received[beam] / 4 + WINDOW_WORDS + 1)) begin
            fail($sformatf("beam %0d sent residual %0d after only %0d inputs", beam, received[beam], sent[beam]));
          end
          if (seen !== expected) begin
            if (mismatches[beam] == 0) begin
              fail($sformatf("%s: beam %0d residual %0d, %s: expected %h (I %0d Q %0d), seen %h (I %0d Q %0d)",
                             case_path, beam, received[beam], place(received[beam]), expected, $signed(expected[31:16]),
                             $signed(expected[15:0]), seen, $signed(seen[31:16]), $signed(seen[15:0])));
            end
            mismatches[beam]++;
          end
        end
        received[beam]++;
      end
      exact_res_out_ready[beam] <= driving;
    end
  end

  // DESCRIPTOR AND REPLICA STREAMS
  // The run posts a packet in request. Its descriptor goes out first, and both
  // streams follow once the descriptor has been taken.
  always @(posedge clk) begin
    if (exact_desc_valid && desc_ready === 1'b1) begin
      note($sformatf("exact packet %0d: descriptor taken", packet));
      exact_desc_valid <= 1'b0;
      streaming = 1;
    end
    if (exact_rep_valid && rep_ready === 1'b1) begin
      beat++;
      if (beat == packet_length(packet) / 4) begin
        if (stream == 0) begin
          estimate_last_cycle = cycle;
        end
        beat = 0;
        stream++;
        streaming = stream < 2;
        streams_done = stream == 2;
      end
    end
    if (request >= 0) begin
      packet = request;
      request = -1;
      stream = 0;
      beat = 0;
      estimate_last_cycle = -1;
      exact_desc_data <= descriptor(packet);
      exact_desc_valid <= 1'b1;
    end
    exact_rep_valid <= streaming;
    exact_rep_data <= streaming ? replica_beat(packet, beat) : 64'h0;
    exact_rep_last <= streaming && beat == packet_length(packet) / 4 - 1;
  end

  // WAITING
  task automatic wait_sent(input int count, input int limit);
    int least;
    for (int waited = 0; waited <= limit; waited++) begin
      least = sample_total;
      for (int beam = 0; beam < BEAMS; beam++) begin
        if (sent[beam] < least) begin
          least = sent[beam];
        end
      end
      if (least >= count) begin
        return;
      end
      @(posedge clk);
    end
    fail($sformatf("beams did not take %0d input samples within %0d cycles", count, limit));
  endtask

  task automatic wait_done(input int number, input int limit);
    logic [31:0] data;
    int start;
    for (int waited = 0; !streams_done; waited++) begin
      if (waited > limit) begin
        fail($sformatf("exact packet %0d: descriptor or replica streams not taken within %0d cycles", number, limit));
        return;
      end
      @(posedge clk);
    end
    start = cycle;
    forever begin
      sic_top_tb.reg_read(REG_LAST_TAG, data);
      if (data[9:0] === {2'(OUTCOME_DONE), packet_tag(number)}) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("exact packet %0d: LAST_TAG reads %h, expected tag %h done", number, data[9:0],
                       packet_tag(number)));
        return;
      end
    end
  endtask

  // A write halfway through the estimate stream, which the packet in progress
  // must not see. The next packet's own bits are written before its descriptor.
  task automatic write_in_progress(input int number);
    int waited;
    waited = 0;
    while (!(streaming && stream == 0 && beat >= packet_length(number) / 8)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("exact packet %0d: estimate stream not taken within 20000 cycles", number));
        return;
      end
    end
    disable_bits = record(number, RECORD_WRITTEN) & 32'h3F;
    sic_top_tb.reg_write(REG_BEAM_DISABLE, disable_bits);
    if (estimate_last_cycle >= 0 && sic_top_tb.u_axi.write_accept_cycle > estimate_last_cycle) begin
      fail($sformatf("bench: exact packet %0d: BEAM_DISABLE write accepted after its last estimate beat", number));
    end
  endtask

  // RUN
  // Without +exact_case the run replays the four cases of tests/cases in turn,
  // with a core reset between them so that each starts from sample 0.
  task automatic run();
    string path;

    // The beam and packet models stay parked while this run drives the ports.
    exact_active = 1;
    sic_top_tb.start_run();
    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_enable[beam] = 0;
      residual_hold[beam] = 1;
    end
    if ($value$plusargs("exact_case=%s", path)) begin
      play(path);
    end else begin
      play("tests/cases/exact_case.hex");
      restart();
      play("tests/cases/exact_datapath.hex");
      restart();
      if (sic_top_tb.watchdog_cycles < cycle + 40000) begin
        sic_top_tb.watchdog_cycles = cycle + 40000;
      end
      play("tests/cases/exact_disable.hex");
      restart();
      if (sic_top_tb.watchdog_cycles < cycle + 25000) begin
        sic_top_tb.watchdog_cycles = cycle + 25000;
      end
      play("tests/cases/exact_term.hex");
    end
    sic_top_tb.verdict();
  endtask

  task automatic restart();
    driving = 0;
    repeat (4) @(posedge clk);
    sic_top_tb.pulse_resets(1, 0, RESET_CYCLES);
    for (int beam = 0; beam < BEAMS; beam++) begin
      sent[beam] = 0;
      received[beam] = 0;
      mismatches[beam] = 0;
    end
    request = -1;
    packet = 0;
    stream = 0;
    beat = 0;
    streaming = 0;
    streams_done = 0;
    repeat (8) @(posedge clk);
  endtask

  task automatic play(input string path);
    int count;
    logic [31:0] written;
    case_path = path;
    foreach (case_words[address]) begin
      case_words[address] = '0;
    end
    $readmemh(path, case_words);
    sample_total = int'(case_words[0]);
    case_packets = int'(case_words[1]);
    if (sample_total <= WINDOW_SAMPLES || sample_total > BEAM_STRIDE || case_packets < 1
        || case_packets > MAX_CASE_PACKETS) begin
      $display("BENCH FAIL: %s holds no usable case (%0d samples, %0d packets)", path, sample_total, case_packets);
      $finish;
    end
    sic_top_tb.reg_write(REG_CTRL, 32'h1);
    disable_bits = 0;
    driving = 1;

    // packets, each sent once its last word is in every beam
    for (int number = 0; number < case_packets; number++) begin
      wait_sent(int'(record(number, 3)), 20000);

      // The write is answered before the descriptor goes out, so the packet takes the new bits.
      if (record(number, RECORD_DISABLE) !== disable_bits) begin
        disable_bits = record(number, RECORD_DISABLE);
        sic_top_tb.reg_write(REG_BEAM_DISABLE, disable_bits);
      end
      streams_done = 0;
      request = number;
      written = record(number, RECORD_WRITTEN);
      if (written[31]) begin
        write_in_progress(number);
      end
      wait_done(number, 20000);
      sic_top_tb.expect_reg(REG_FINE_STEP, record(number, 4), 32'h00FF_FFFF,
                            $sformatf("%s packet %0d: FINE_STEP", path, number));
      for (int beam = 0; beam < BEAMS; beam++) begin
        sic_top_tb.expect_reg(REG_BEAM_PARAM + 12'(4 * beam), record(number, 5 + beam), '1,
                              $sformatf("%s packet %0d: BEAM_PARAM %0d", path, number, beam));
      end
    end

    // every residual out
    wait_sent(sample_total, 40000);
    for (int waited = 0; waited < 2000; waited++) begin
      count = 0;
      for (int beam = 0; beam < BEAMS; beam++) begin
        count += received[beam] >= residual_total();
      end
      if (count == BEAMS) begin
        break;
      end
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (received[beam] != residual_total()) begin
        fail($sformatf("%s: beam %0d sent %0d residuals after %0d inputs, expected %0d", path, beam, received[beam],
                       sent[beam], residual_total()));
      end
      if (mismatches[beam] > 0) begin
        fail($sformatf("%s: beam %0d: %0d of %0d residuals differ from the model", path, beam, mismatches[beam],
                       received[beam]));
      end
    end
    $display("exact case %s: %0d packets, %0d residuals a beam compared", path, case_packets, residual_total());

    sic_top_tb.expect_reg(REG_CNT_DONE, case_packets, '1, "CNT_DONE");
    sic_top_tb.expect_reg(REG_CNT_SAT, case_words[2], '1, "CNT_SAT");
    sic_top_tb.expect_reg(REG_CNT_STALE, 32'h0, '1, "CNT_STALE");
    sic_top_tb.expect_reg(REG_CNT_TIMEOUT, 32'h0, '1, "CNT_TIMEOUT");
    sic_top_tb.expect_reg(REG_CNT_DESC_ERR, 32'h0, '1, "CNT_DESC_ERR");
    sic_top_tb.expect_reg(REG_CNT_REP_ERR, 32'h0, '1, "CNT_REP_ERR");
  endtask

endmodule
