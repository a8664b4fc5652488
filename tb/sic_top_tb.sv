// Self-checking top-level testbench of the six-beam canceller.
module sic_top_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import sic_tb_pkg::*;

  // CLOCK AND RESETS
  logic clk;
  logic rst_n;
  logic axi_rst_n;
  real period_ns;

  initial begin
    clk = 0;
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT PORTS
  logic         axi_clk_out;
  logic [51:0]  scan_out;
  logic [5:0]   beam_in_valid;
  logic [5:0]   beam_in_ready;
  logic [191:0] beam_in_data;
  logic [5:0]   res_out_valid;
  logic [5:0]   res_out_ready;
  logic [191:0] res_out_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         rep_valid;
  logic         rep_ready;
  logic         rep_last;
  logic [63:0]  rep_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // EXACT-CASE DRIVERS
  logic         exact_active;
  logic [5:0]   exact_beam_in_valid;
  logic [191:0] exact_beam_in_data;
  logic [5:0]   exact_res_out_ready;
  logic         exact_desc_valid;
  logic [63:0]  exact_desc_data;
  logic         exact_rep_valid;
  logic         exact_rep_last;
  logic [63:0]  exact_rep_data;

  sic_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_clk_out   (axi_clk_out),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (52'h0),
    .scan_out      (scan_out),
    .beam_in_valid (exact_active ? exact_beam_in_valid : beam_in_valid),
    .beam_in_ready (beam_in_ready),
    .beam_in_data  (exact_active ? exact_beam_in_data : beam_in_data),
    .res_out_valid (res_out_valid),
    .res_out_ready (exact_active ? exact_res_out_ready : res_out_ready),
    .res_out_data  (res_out_data),
    .desc_valid    (exact_active ? exact_desc_valid : desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (exact_active ? exact_desc_data : desc_data),
    .rep_valid     (exact_active ? exact_rep_valid : rep_valid),
    .rep_ready     (rep_ready),
    .rep_last      (exact_active ? exact_rep_last : rep_last),
    .rep_data      (exact_active ? exact_rep_data : rep_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp)
  );

  // BENCH MODELS
  tb_beam_model u_beams (
    .clk           (clk),
    .rst_n         (rst_n),
    .beam_in_valid (beam_in_valid),
    .beam_in_ready (beam_in_ready),
    .beam_in_data  (beam_in_data),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .res_out_data  (res_out_data)
  );

  tb_packet_source u_packets (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .rep_valid  (rep_valid),
    .rep_ready  (rep_ready),
    .rep_last   (rep_last),
    .rep_data   (rep_data)
  );

  tb_exact_case u_exact (.*);

  tb_axi_master u_axi (
    .axi_clk   (axi_clk_out),
    .axi_rst_n (axi_rst_n),
    .awvalid   (axi_awvalid),
    .awready   (axi_awready),
    .awaddr    (axi_awaddr),
    .awprot    (axi_awprot),
    .wvalid    (axi_wvalid),
    .wready    (axi_wready),
    .wdata     (axi_wdata),
    .wstrb     (axi_wstrb),
    .bvalid    (axi_bvalid),
    .bready    (axi_bready),
    .bresp     (axi_bresp),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .araddr    (axi_araddr),
    .arprot    (axi_arprot),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp)
  );

  // CYCLE COUNT AND RESET WINDOWS
  // Edges are counted where the design samples the reset pins, and the quiet
  // flags change on the falling edge so that every checker reads the same value.
  // A port may still accept during the first 12 edges of a core reset (pin
  // synchronizer, the slave's notice and the 4-cycle delay before the core).
  int core_low_edges;
  int core_high_edges;
  int core_last_low;
  int axi_low_edges;
  int axi_high_edges;
  int axi_last_low;
  int core_fall_cycle;
  int core_rise_cycle;
  int axi_fall_cycle;
  int axi_rise_cycle;
  int watchdog_cycles;
  string test_name;
  string next_test;          // run after test_name in the same simulation, from +also

  initial begin
    cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_last_low = 0;
    axi_low_edges = 0;
    axi_high_edges = 0;
    axi_last_low = 0;
    core_fall_cycle = -1;
    core_rise_cycle = -1;
    axi_fall_cycle = -1;
    axi_rise_cycle = -1;
    core_quiet = 0;
    axi_quiet = 0;
    outputs_settled = 0;
    error_count = 0;
    error_limit = 25;
    watchdog_cycles = 70000;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0) begin
        core_last_low = core_low_edges;
      end
      core_high_edges++;
      core_low_edges = 0;
    end
    if (!axi_rst_n) begin
      axi_low_edges++;
      axi_high_edges = 0;
    end else begin
      if (axi_high_edges == 0) begin
        axi_last_low = axi_low_edges;
      end
      axi_high_edges++;
      axi_low_edges = 0;
    end
  end

  always @(negedge clk) begin
    cycle++;
    core_quiet = core_low_edges >= 12 || (core_high_edges >= 1 && core_high_edges <= 2 && core_last_low >= 12);
    axi_quiet = axi_low_edges >= 10 || (axi_high_edges >= 1 && axi_high_edges <= 2 && axi_last_low >= 10);
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL cycle %0d: watchdog, the run did not finish", cycle);
      $finish;
    end
    if (error_count >= error_limit) begin
      $display("BENCH FAIL cycle %0d: stopped after %0d failures", cycle, error_count);
      $finish;
    end
  end

  // AXI CLOCK
  int axi_edge_cycle;

  initial begin
    axi_edge_cycle = -1;
  end

  always @(posedge axi_clk_out) begin
    if (outputs_settled && axi_edge_cycle >= 0 && cycle - axi_edge_cycle != 2) begin
      fail($sformatf("axi_clk_out rose %0d clk cycles after its last rising edge", cycle - axi_edge_cycle));
    end
    axi_edge_cycle = cycle;
  end

  always @(posedge clk) begin
    if (outputs_settled && $isunknown(axi_clk_out)) begin
      fail("axi_clk_out is unknown");
    end
    if (outputs_settled && cycle - axi_edge_cycle > 4) begin
      fail("axi_clk_out stopped");
      axi_edge_cycle = cycle;
    end
  end

  // RESET PULSES
  // Pins change on the falling edge, so a pulse of N cycles is sampled low on N rising edges.
  task automatic pulse_resets(input bit core, input bit axi, input int length);
    int first_edge;
    @(negedge clk);
    #0.001;
    first_edge = cycle;
    if (core) begin
      rst_n = 0;
      core_fall_cycle = cycle;
    end
    if (axi) begin
      axi_rst_n = 0;
      axi_fall_cycle = cycle;
    end
    repeat (length) @(negedge clk);
    #0.001;
    if (core) begin
      rst_n = 1;
      core_rise_cycle = cycle;
    end
    if (axi) begin
      axi_rst_n = 1;
      axi_rise_cycle = cycle;
    end
    note($sformatf("%s%s reset pin low on rising edges %0d to %0d", core ? "core" : "", axi ? " AXI" : "",
                   first_edge, cycle - 1));
  endtask

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int least_sent();
    int least;
    least = NEVER;
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (beam_enable[beam] && sent_count[beam] < least) begin
        least = sent_count[beam];
      end
    end
    return least;
  endfunction

  function automatic int most_sent();
    int most;
    most = 0;
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (sent_count[beam] > most) begin
        most = sent_count[beam];
      end
    end
    return most;
  endfunction

  task automatic wait_sent(input int count);
    int waited;
    waited = 0;
    while (least_sent() < count) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("beams did not reach %0d input samples (least %0d)", count, least_sent()));
        return;
      end
    end
  endtask

  // Waits until every beam has sent count samples, at most as long as that
  // takes at one sample every 4 cycles and 2,000 cycles more.
  task automatic wait_all_sent(input int count);
    int limit;
    int waited;
    limit = 4 * (count - least_sent()) + 2000;
    waited = 0;
    while (least_sent() < count && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  task automatic wait_streams(input int id, input int limit);
    int waited;
    waited = 0;
    while (!pkt_streams_done[id]) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("replica streams of tag %0d not taken within %0d cycles", pkt_tag[id], limit));
        return;
      end
    end
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit completed;
    u_axi.write(address, data, response, completed);
    if (!completed) begin
      fail($sformatf("write of %h to %h got no response", data, address));
    end else if (response !== RESP_OKAY) begin
      fail($sformatf("write of %h to %h answered %b", data, address, response));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    u_axi.read(address, data, response, completed);
    if (!completed) begin
      fail($sformatf("read of %h got no response", address));
    end else if (response !== RESP_OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data, expected, mask));
    end
  endtask

  task automatic wait_tag(input int id, input int outcome, input int limit);
    logic [31:0] data;
    logic [9:0] expected;
    int start;
    start = cycle;
    expected = {2'(outcome), 8'(pkt_tag[id])};
    forever begin
      reg_read(REG_LAST_TAG, data);
      if (data[9:0] === expected) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("LAST_TAG reads %h, expected tag %0d with outcome %0d", data[9:0], pkt_tag[id], outcome));
        return;
      end
    end
  endtask

  // PACKET PLANNING
  function automatic int plan(input int mask, input int offset, input int length, input int inject_mask,
                              input real amplitude_low, input real amplitude_high, input real residual_turns);
    int id;
    id = new_packet(mask, offset, length, random_range(-4000, 4000),
                    random_real(-residual_turns, residual_turns));
    set_random_beams(id, inject_mask, amplitude_low, amplitude_high);
    return id;
  endfunction

  function automatic void launch(input int id);
    if (pkt_inject_mask[id] != 0) begin
      u_beams.place_packet(id);
    end
    descriptor_fifo.push_back(id);
  endfunction

  // RUN FRAME
  task automatic start_run();
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    verbose = $test$plusargs("verbose");
    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_gap[beam] = 0;
      beam_enable[beam] = 1;
      beam_stop_at[beam] = NEVER;
      residual_stall_percent[beam] = 0;
      residual_hold[beam] = 0;
      sent_count[beam] = 0;
      residual_count[beam] = 0;
    end
    background_level = 24;
    replica_pause_percent = 0;
    clean_packets = 0;
    keep_stream_through_reset = 0;
    packet_count = 0;
    rst_n = 0;
    axi_rst_n = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    core_rise_cycle = cycle;
    axi_rise_cycle = cycle;
    wait_cycles(8);
    outputs_settled = 1;
    $asserton;
  endtask

  task automatic finish_run(input bit check_counters);
    check_end(check_counters);
    verdict();
  endtask

  // Runs the input until every cancelled packet has left the window, drains the
  // residuals and compares the counters with the packets' planned outcomes.
  task automatic check_end(input bit check_counters);
    int last_end;
    int waited;
    int expected;
    int checked;
    int clean_checked;
    int cancel_faults;
    real worst;
    real clean_worst;
    logic [31:0] data;
    for (int id = 0; id < packet_count; id++) begin
      wait_streams(id, 60000);
    end

    // each beam runs until its last cancelled packet has left the window
    for (int beam = 0; beam < BEAMS; beam++) begin
      last_end = 0;
      for (int id = 0; id < packet_count; id++) begin
        if (cancel_extent(id) > 0 && packet_has_beam(id, beam) && pkt_inject_mask[id][beam]
            && pkt_offset[id] + pkt_length[id] > last_end) begin
          last_end = pkt_offset[id] + pkt_length[id];
        end
      end
      waited = 0;
      while (last_end > 0 && sent_count[beam] < last_end + WINDOW_SAMPLES + 8 && waited < 100000) begin
        wait_cycles(1);
        waited++;
      end
      if (last_end > 0 && sent_count[beam] < last_end + WINDOW_SAMPLES + 8) begin
        fail($sformatf("beam %0d stopped at %0d input samples", beam, sent_count[beam]));
      end
    end

    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_enable[beam] = 0;
      residual_hold[beam] = 0;
      residual_stall_percent[beam] = 0;
    end
    wait_cycles(300);
    for (int beam = 0; beam < BEAMS; beam++) begin
      expected = 4 * (sent_count[beam] / 4 - WINDOW_WORDS);
      if (expected < 0) begin
        expected = 0;
      end
      if (residual_count[beam] != expected) begin
        fail($sformatf("beam %0d sent %0d residuals after %0d input samples, expected %0d", beam,
                       residual_count[beam], sent_count[beam], expected));
      end
    end
    for (int id = 0; id < packet_count; id++) begin
      if (cancel_extent(id) > 0 && pkt_descriptor_cycle[id] >= 0
          && pkt_beams_checked[id] != $countones(packet_beams(id) & pkt_inject_mask[id])) begin
        fail($sformatf("tag %0d: only %0d of its beams were checked", pkt_tag[id], pkt_beams_checked[id]));
      end
      if (pkt_descriptor_cycle[id] < 0) begin
        fail($sformatf("descriptor of tag %0d was never accepted", pkt_tag[id]));
      end
    end
    if (!u_packets.idle()) begin
      fail("descriptors or replica streams were left at the source");
    end

    // summary
    worst = 1000.0;
    checked = 0;
    clean_worst = 1000.0;
    clean_checked = 0;
    for (int id = 0; id < packet_count; id++) begin
      if (pkt_beams_checked[id] > 0) begin
        checked += pkt_beams_checked[id];
        if (pkt_worst_depth[id] < worst) begin
          worst = pkt_worst_depth[id];
        end
      end
      if (pkt_beams_checked[id] > 0 && pkt_clean[id]) begin
        clean_checked += pkt_beams_checked[id];
        if (pkt_worst_depth[id] < clean_worst) begin
          clean_worst = pkt_worst_depth[id];
        end
      end
    end
    if (checked > 0) begin
      $display("worst cancellation %.1f dB over %0d packet beams", worst, checked);
    end
    if (clean_checked > 0) begin
      $display("worst clean cancellation %.1f dB over %0d packet beams", clean_worst, clean_checked);
    end
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (u_beams.residual_spacing_errors[beam] > 0) begin
        $display("beam %0d sent %0d residuals less than 4 cycles after the previous one", beam,
                 u_beams.residual_spacing_errors[beam]);
      end
    end

    // a packet whose cancel stream had the wrong length is not done
    if (check_counters) begin
      cancel_faults = 0;
      for (int id = 0; id < packet_count; id++) begin
        if ((pkt_fault[id] == FAULT_CANCEL_SHORT || pkt_fault[id] == FAULT_CANCEL_LONG || pkt_fault[id] == FAULT_CANCEL_LOST)
            && pkt_outcome[id] == OUTCOME_REPLICA && pkt_descriptor_cycle[id] >= 0) begin
          cancel_faults++;
        end
      end
      reg_read(REG_CNT_DONE, data);
      if (data != expected_count(OUTCOME_DONE)) begin
        fail($sformatf("CNT_DONE (%h) reads %0d, expected %0d with %0d cancel streams of the wrong length not counted",
                       REG_CNT_DONE, data, expected_count(OUTCOME_DONE), cancel_faults));
      end else if (cancel_faults > 0) begin
        $display("CNT_DONE %0d with %0d done packets and %0d whose cancel stream had the wrong length", data,
                 expected_count(OUTCOME_DONE), cancel_faults);
      end
      expect_reg(REG_CNT_STALE, expected_count(OUTCOME_STALE), '1, "CNT_STALE");
      expect_reg(REG_CNT_TIMEOUT, expected_count(OUTCOME_TIMEOUT), '1, "CNT_TIMEOUT");
      expect_reg(REG_CNT_DESC_ERR, expected_count(OUTCOME_DESCRIPTOR), '1, "CNT_DESC_ERR");
      expect_reg(REG_CNT_REP_ERR, expected_count(OUTCOME_REPLICA), '1, "CNT_REP_ERR");
    end
    reg_read(REG_STATUS, data);
    if (data[4:0] != 0 || data[8] != 0) begin
      fail($sformatf("STATUS %h: queue or packet still busy at the end", data));
    end
  endtask

  // With a test to follow, the verdict is left to the last test, which counts
  // the failures of both.
  task automatic verdict();
    wait_cycles(4);
    if (next_test != "") begin
      $display("run %s finished at cycle %0d with %0d failures, run %s follows", test_name, cycle, error_count,
               next_test);
      test_name = next_test;
      next_test = "";
      return;
    end
    if (error_count == 0) begin
      $display("run %s finished at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", error_count);
    end
    $finish;
  endtask

  // REGISTER OUTCOME AFTER A RESET DURING A TRANSFER
  // The reset pulse starts delay core cycles after the transfer is posted, or
  // before it when delay is negative.
  logic [31:0] wait_limit_now;

  task automatic reset_during_transfer(input bit is_write, input bit core, input bit axi,
                                       input int delay, input int length);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int accepted_cycle;
    bit accepted_after;
    logic [31:0] expected;
    string label;

    value = 32'h0008_0000 | 32'((delay + 64) * 16 + (core ? 4 : 0) + (axi ? 2 : 0) + (is_write ? 1 : 0));
    label = $sformatf("%s with %s%s reset %0d cycles in", is_write ? "write" : "read", core ? "core" : "",
                      axi ? " AXI" : "", delay);
    u_axi.write_accept_cycle = -1;
    u_axi.read_accept_cycle = -1;
    fork
      begin
        wait_cycles(delay < 0 ? -delay : 0);
        if (is_write) begin
          u_axi.write(REG_WAIT_LIMIT, value, response, completed);
        end else begin
          u_axi.read(REG_WAIT_LIMIT, data, response, completed);
        end
      end
      begin
        wait_cycles(delay > 0 ? delay : 0);
        pulse_resets(core, axi, length);
      end
    join
    accepted_cycle = is_write ? u_axi.write_accept_cycle : u_axi.read_accept_cycle;
    accepted_after = accepted_cycle >= 0 && core && accepted_cycle >= core_rise_cycle;
    note($sformatf("%s: accepted on edge %0d, reset edges %0d to %0d, %s %b", label, accepted_cycle,
                   core ? core_fall_cycle : axi_fall_cycle, (core ? core_rise_cycle : axi_rise_cycle) - 1,
                   completed ? "answered" : "no answer", is_write ? response : response));

    // the transfer itself
    if (completed && core && accepted_after && response !== RESP_OKAY) begin
      fail($sformatf("%s: accepted after the reset but answered %b", label, response));
    end
    if (completed && core && !accepted_after && response !== RESP_OKAY && response !== RESP_SLVERR) begin
      fail($sformatf("%s: answered %b", label, response));
    end
    if (completed && !core && response !== RESP_OKAY) begin
      fail($sformatf("%s: answered %b without a core reset", label, response));
    end
    if (!is_write && completed && response === RESP_OKAY) begin
      if (core && accepted_after) begin
        expected = WAIT_LIMIT_RESET;
      end else begin
        expected = wait_limit_now;
      end
      if (data !== expected) begin
        fail($sformatf("%s: read %h, expected %h", label, data, expected));
      end
    end
    if (!completed && !axi) begin
      fail($sformatf("%s: no response", label));
    end

    // an access on the first AXI edge after the reset, and where the write landed
    reg_read(REG_WAIT_LIMIT, data);
    if (core) begin
      expected = is_write && accepted_after ? value : WAIT_LIMIT_RESET;
      if (data !== expected) begin
        fail($sformatf("%s: WAIT_LIMIT reads %h afterwards, expected %h", label, data, expected));
      end
    end else if (is_write) begin
      if (completed && data !== value) begin
        fail($sformatf("%s: WAIT_LIMIT reads %h after an answered write of %h", label, data, value));
      end else if (data !== value && data !== wait_limit_now) begin
        fail($sformatf("%s: WAIT_LIMIT reads %h, neither %h nor %h", label, data, wait_limit_now, value));
      end
    end else if (data !== wait_limit_now) begin
      fail($sformatf("%s: WAIT_LIMIT changed to %h", label, data));
    end
    wait_limit_now = data;
    expect_reg(REG_CTRL, core ? 32'h0 : 32'h1, 32'h1, {label, ": CTRL"});
    if (core) begin
      reg_write(REG_CTRL, 32'h1);
    end
  endtask

  task automatic sweep(input bit is_write, input bit core, input bit axi, input int first, input int last,
                       input int length);
    reg_write(REG_WAIT_LIMIT, 32'h0004_1000);
    wait_limit_now = 32'h0004_1000;
    for (int delay = first; delay <= last; delay++) begin
      reset_during_transfer(is_write, core, axi, delay, length);
      if (core) begin
        reg_write(REG_WAIT_LIMIT, 32'h0004_1000);
        wait_limit_now = 32'h0004_1000;
      end
    end
  endtask

  // TESTS
  // Back-to-back 1,024-sample packets on all six beams. The scheduler is held
  // until eight packets are committed, and the later ones commit while the
  // first are processed, so the queue never runs dry. The last two cross the
  // end of the ring.
  // Each sample lies in about three packets. A beam keeps one amplitude within
  // 25% for all of them, because a packet much weaker than its neighbours is
  // limited by their cross-correlation and not by the design.
  int zero_writes;
  bit zero_writes_done;

  // Every packet after a cancelled one must start the same number of cycles
  // after its last cancel beat as the others of the same pair of alignments.
  // Interface gives only a least gap, and the scheduler's gap follows both the
  // cancelled packet's offset mod 4 and the next one's.
  task automatic check_zero_write_gaps(input int ids[10]);
    int least[4];
    int gap;
    int pair;
    least = '{NEVER, NEVER, NEVER, NEVER};
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 1; k < 10; k++) begin
        gap = pkt_estimate_first[ids[k]] - pkt_cancel_last[ids[k - 1]];
        pair = 2 * int'(pkt_offset[ids[k - 1]] % 4 != 0) + int'(pkt_offset[ids[k]] % 4 != 0);
        if (pass == 0 && gap < least[pair]) begin
          least[pair] = gap;
        end
        if (pass == 1 && gap != least[pair]) begin
          fail($sformatf("tag %0d: first estimate beat %0d cycles after the last cancel beat, %0d for other packets of its alignments, with %0d writes of 0 to BEAM_DISABLE",
                         pkt_tag[ids[k]], gap, least[pair], zero_writes));
        end
      end
    end
    $display("BEAM_DISABLE written 0 %0d times in the workload: %0d, %0d, %0d and %0d cycles from the last cancel beat to the next packet",
             zero_writes, least[0], least[1], least[2], least[3]);
  endtask

  task automatic test_workload();
    int ids[10];
    int first_word;
    int span;
    int start;
    int start_count[BEAMS];
    real level[BEAMS];
    start_run();
    zero_writes = 0;
    zero_writes_done = 0;
    first_word = 40;
    for (int beam = 0; beam < BEAMS; beam++) begin
      level[beam] = random_real(4.0, 20.0);
    end
    for (int k = 0; k < 10; k++) begin
      ids[k] = plan(6'h3F, 4 * (first_word + 90 * k) + random_range(0, 3), 1024, 6'h3F, 1.0, 1.0, 0.06);
      for (int beam = 0; beam < BEAMS; beam++) begin
        pkt_amplitude[ids[k]][beam] = level[beam] * random_real(0.8, 1.25);
      end
      launch(ids[k]);
    end
    wait_sent(4 * 940);
    reg_write(REG_CTRL, 32'h1);
    for (int beam = 0; beam < BEAMS; beam++) begin
      start_count[beam] = sent_count[beam];
    end
    start = cycle;

    // BEAM_DISABLE written 0 while it holds 0 must leave the packets' timing alone
    fork
      begin
        while (pkt_estimate_first[ids[2]] < 0) begin
          wait_cycles(1);
        end
        while (!pkt_streams_done[ids[7]] && cycle < watchdog_cycles) begin
          reg_write(REG_BEAM_DISABLE, 32'h0);
          zero_writes++;
          wait_cycles(random_range(0, 5));
        end
        zero_writes_done = 1;
      end
    join_none
    wait_streams(ids[9], 20000);
    while (!zero_writes_done) begin
      wait_cycles(1);
    end
    check_zero_write_gaps(ids);

    // No packet comes near eviction here, so no hold applies and every beam
    // takes a sample every 4 cycles while the passes run.
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (sent_count[beam] - start_count[beam] < (cycle - start) / 4 - 2) begin
        fail($sformatf("beam %0d took %0d samples in the %0d cycles of the passes, %0d at one every 4 cycles", beam,
                       sent_count[beam] - start_count[beam], cycle - start, (cycle - start) / 4));
      end
    end
    for (int k = 1; k < 10; k++) begin
      if (pkt_estimate_first[ids[k]] <= pkt_estimate_first[ids[k - 1]]) begin
        fail($sformatf("packet %0d started before packet %0d", k, k - 1));
      end
    end
    span = pkt_estimate_first[ids[9]] - pkt_estimate_first[ids[0]];
    $display("FIGURE packet_cycles %0d", (span + 8) / 9);
    if ((span + 8) / 9 > PACKET_CYCLES_LIMIT) begin
      fail($sformatf("packet_cycles %0d is above the limit of %0d at %0d lanes", (span + 8) / 9, PACKET_CYCLES_LIMIT, LANES));
    end
    finish_run(1);
  endtask

  // Back-to-back 1,024-sample packets on all six beams at the scheduler's
  // limit, after the windows have filled. Every beam brings a sample every
  // 8 cycles, the nominal rate, and every descriptor is queued before its
  // turn, so the scheduler never waits. The beams bring only about 71 samples
  // a packet, so the packets must overlap. They start 244 samples apart, and
  // each sample lies in about four of them. Closer packets lose depth to the
  // cross-correlation of their uncancelled neighbours (seven to a sample gave
  // 20 dB), and at this spacing all sixteen stay committed ahead of their turn
  // and clear of eviction. A beam keeps its packets within 10% of one level,
  // low enough that their sum never saturates.
  // sustained is high from the first estimate beat of the second packet to
  // that of the last, a whole number of packet periods.
  localparam int SUSTAINED_PACKETS = 16;
  localparam int SUSTAINED_SPACING = 244;
  localparam int SUSTAINED_LEAD = 3850;     // samples in the window ahead of the first packet at the start
  localparam int NOMINAL_GAP = 8;
  bit sustained;
  real sustained_start_ns;
  real sustained_end_ns;

  initial begin
    sustained = 0;
  end

  task automatic test_back_to_back();
    int ids[SUSTAINED_PACKETS];
    int first_offset;
    int last;
    int start_cycle;
    int start_count[BEAMS];
    int spacing;
    int periods;
    real level[BEAMS];
    real mean_cycles;
    real rate;
    real limit_rate;
    start_run();
    first_offset = 800;
    last = SUSTAINED_PACKETS - 1;
    for (int beam = 0; beam < BEAMS; beam++) begin
      level[beam] = random_real(3.0, 8.0);
    end
    for (int k = 0; k < SUSTAINED_PACKETS; k++) begin
      ids[k] = plan(6'h3F, first_offset + SUSTAINED_SPACING * k + random_range(0, 3), 1024, 6'h3F, 1.0, 1.0, 0.06);
      for (int beam = 0; beam < BEAMS; beam++) begin
        pkt_amplitude[ids[k]][beam] = level[beam] * random_real(0.9, 1.1);
      end
      launch(ids[k]);
    end

    // fill at the highest rate, then the nominal rate from the first packet on
    wait_sent(first_offset + SUSTAINED_LEAD);
    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_gap[beam] = NOMINAL_GAP;
    end
    reg_write(REG_CTRL, 32'h1);

    // SUSTAINED WINDOW
    while (pkt_estimate_first[ids[1]] < 0) begin
      wait_cycles(1);
    end
    sustained = 1;
    sustained_start_ns = $realtime;
    start_cycle = cycle;
    for (int beam = 0; beam < BEAMS; beam++) begin
      start_count[beam] = sent_count[beam];
    end
    while (pkt_estimate_first[ids[last]] < 0) begin
      wait_cycles(1);
    end
    sustained = 0;
    sustained_end_ns = $realtime;

    // no beam was held back by the eviction hold
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (sent_count[beam] - start_count[beam] < (cycle - start_cycle) / NOMINAL_GAP - 2) begin
        fail($sformatf("beam %0d took %0d samples in the %0d cycles of the sustained window, %0d at the nominal rate",
                       beam, sent_count[beam] - start_count[beam], cycle - start_cycle,
                       (cycle - start_cycle) / NOMINAL_GAP));
      end
    end

    // the queue never ran dry and no packet took longer than the limit
    for (int k = 1; k < SUSTAINED_PACKETS; k++) begin
      spacing = pkt_estimate_first[ids[k]] - pkt_estimate_first[ids[k - 1]];
      if (pkt_descriptor_cycle[ids[k]] < 0 || pkt_descriptor_cycle[ids[k]] > pkt_cancel_last[ids[k - 1]]) begin
        fail($sformatf("tag %0d: descriptor accepted on cycle %0d, after the last cancel beat of the packet before it (%0d)",
                       pkt_tag[ids[k]], pkt_descriptor_cycle[ids[k]], pkt_cancel_last[ids[k - 1]]));
      end
      if (spacing > PACKET_CYCLES_LIMIT) begin
        fail($sformatf("tag %0d: first estimate beat %0d cycles after that of the packet before it, limit %0d",
                       pkt_tag[ids[k]], spacing, PACKET_CYCLES_LIMIT));
      end
    end

    periods = last - 1;
    mean_cycles = real'(pkt_estimate_first[ids[last]] - pkt_estimate_first[ids[1]]) / real'(periods);
    rate = 1.0e3 / (mean_cycles * period_ns);
    limit_rate = 1.0e3 / (real'(PACKET_CYCLES_LIMIT) * period_ns);
    $display("FIGURE sustained_start_ns %.3f", sustained_start_ns);
    $display("FIGURE sustained_end_ns %.3f", sustained_end_ns);
    $display("FIGURE sustained_packet_cycles %.2f", mean_cycles);
    $display("sustained window %.3f to %.3f ns: %0d packets, %.2f cycles each, %.4f million packets a second against the limit of %.4f million (%0d cycles)",
             sustained_start_ns, sustained_end_ns, periods, mean_cycles, rate, limit_rate, PACKET_CYCLES_LIMIT);

    // the rest of the windows drain at the highest rate
    wait_streams(ids[last], 2000);
    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_gap[beam] = 0;
    end
    finish_run(1);
  endtask

  // Every offset mod 4, lengths from 64 to 2,048 and replica gaps, then chains of
  // packets processed back to back whose ranges share a word, with the shared
  // word in each of the four banks.
  task automatic test_offsets();
    int offsets[8] = '{101, 230, 443, 702, 2781, 3042, 3120, 3231};
    int lengths[8] = '{64, 136, 256, 2048, 256, 72, 104, 64};
    int masks[8] = '{6'h01, 6'h03, 6'h3F, 6'h15, 6'h2A, 6'h30, 6'h12, 6'h3F};
    int last;
    start_run();
    reg_write(REG_CTRL, 32'h1);
    replica_pause_percent = 20;
    for (int k = 0; k < 8; k++) begin
      last = plan(masks[k], offsets[k], lengths[k], 6'h3F, 2.0, 40.0, 0.05);
      launch(last);
    end
    for (int chain = 0; chain < 4; chain++) begin
      plan_chain(16 * (208 + 26 * chain) + 4 * chain, 206 - 2 * chain);
    end
    wait_streams(last, 30000);
    replica_pause_percent = 0;
    check_alignment();
    finish_run(1);
  endtask

  // Three packets released together. The second starts overlap samples before
  // the end of the first, and the third right after the second, so each pair
  // shares a word. Their common samples make the first's estimate see the second,
  // so a chain keeps one amplitude within 25% in each beam.
  task automatic plan_chain(input int start, input int overlap_start);
    int first;
    int second;
    int third;
    int next;
    real level;
    next = start + overlap_start;
    first = plan(6'h3F, start, 208, 6'h3F, 1.0, 1.0, 0.05);
    second = plan(6'h3F, next, 136, 6'h3F, 1.0, 1.0, 0.05);
    third = plan(6'h3F, next + 136, 64, 6'h3F, 1.0, 1.0, 0.05);
    for (int beam = 0; beam < BEAMS; beam++) begin
      level = random_real(3.0, 30.0);
      pkt_amplitude[first][beam] = level * random_real(0.8, 1.25);
      pkt_amplitude[second][beam] = level * random_real(0.8, 1.25);
      pkt_amplitude[third][beam] = level * random_real(0.8, 1.25);
    end
    pkt_release_samples[first] = next + 200;
    pkt_release_samples[second] = next + 200;
    launch(first);
    launch(second);
    launch(third);
  endtask

  // PASS TIMING BY ALIGNMENT
  // Packets of 1,024 and 64 samples on all six beams, processed back to back
  // with a remodulator that never pauses. Every misaligned packet is followed
  // by an aligned one, so that only its own offset can lengthen the gap after
  // it, and an aligned one by each offset mod 4. Every packet is
  // committed before the first is released, so each waits only for the one
  // ahead. The long packets overlap, so a beam keeps one amplitude within 25%
  // for them, as in the workload.
  task automatic check_alignment();
    int lengths[14] = '{1024, 1024, 1024, 1024, 1024, 1024, 64, 64, 64, 64, 64, 64, 64, 64};
    int residues[14] = '{1, 0, 2, 0, 3, 0, 0, 1, 0, 2, 0, 3, 0, 0};
    int ids[14];
    int offset;
    int next;
    int span;
    int start_gap;
    int next_gap;
    int span_limit;
    int start_limit;
    int next_minimum;
    real level[BEAMS];

    // settle whatever the run sent before
    for (int id = 0; id < packet_count; id++) begin
      wait_streams(id, 60000);
    end
    replica_pause_percent = 0;
    if (watchdog_cycles < cycle + 60000) begin
      watchdog_cycles = cycle + 60000;
    end

    // plan the chain ahead of every beam
    next = 4 * ((most_sent() + 256) / 4);
    for (int beam = 0; beam < BEAMS; beam++) begin
      level[beam] = random_real(4.0, 20.0);
    end
    for (int k = 0; k < 14; k++) begin
      ids[k] = plan(6'h3F, next + residues[k], lengths[k], 6'h3F, 3.0, 30.0, 0.06);
      if (lengths[k] == 1024) begin
        for (int beam = 0; beam < BEAMS; beam++) begin
          pkt_amplitude[ids[k]][beam] = level[beam] * random_real(0.8, 1.25);
        end
      end
      next += k == 5 ? 1040 : lengths[k] == 1024 ? 360 : 80;
      pkt_release_hold[ids[k]] = 1;
      launch(ids[k]);
    end

    // release them together once the last one is committed
    wait_sent(next + 8);
    for (int k = 0; k < 14; k++) begin
      pkt_release_hold[ids[k]] = 0;
    end
    wait_streams(ids[13], 30000);

    $display("pass timing at %0d lanes, cycles at the replica port", LANES);
    $display("  lanes  offset mod 4  L      estimate (limit)  cancel start (limit)  next offset mod 4  next start (least)");
    for (int k = 0; k < 13; k++) begin
      offset = pkt_offset[ids[k]];
      span = pkt_estimate_last[ids[k]] - pkt_estimate_first[ids[k]] + 1;
      start_gap = pkt_cancel_first[ids[k]] - pkt_estimate_last[ids[k]];
      next_gap = pkt_estimate_first[ids[k + 1]] - pkt_cancel_last[ids[k]];
      span_limit = estimate_span_limit(lengths[k], offset);
      start_limit = cancel_start_limit(offset);
      next_minimum = next_start_minimum(offset);
      $display("  %5d  %12d  %5d  %8d (%5d)  %12d (%5d)  %17d  %10d (%5d)", LANES, offset % 4, lengths[k], span,
               span_limit, start_gap, start_limit, pkt_offset[ids[k + 1]] % 4, next_gap, next_minimum);
      if (span > span_limit) begin
        fail($sformatf("tag %0d (L %0d, offset mod 4 %0d): estimate stream took %0d cycles, limit %0d",
                       pkt_tag[ids[k]], lengths[k], offset % 4, span, span_limit));
      end
      if (start_gap > start_limit) begin
        fail($sformatf("tag %0d (L %0d, offset mod 4 %0d): first cancel beat %0d cycles after the last estimate beat, limit %0d",
                       pkt_tag[ids[k]], lengths[k], offset % 4, start_gap, start_limit));
      end
      if (next_gap < next_minimum) begin
        fail($sformatf("tag %0d (L %0d, offset mod 4 %0d): next first estimate beat %0d cycles after the last cancel beat, at least %0d",
                       pkt_tag[ids[k]], lengths[k], offset % 4, next_gap, next_minimum));
      end
    end
  endtask

  task automatic test_alignment();
    start_run();
    reg_write(REG_CTRL, 32'h1);
    check_alignment();
    finish_run(1);
  endtask

  // Early, timed-out, stale and malformed descriptors, each followed by a good packet.
  task automatic test_descriptors();
    int early;
    int far_ahead;
    int held_beam;
    int evicted;
    int close;
    int after_stale;
    int empty_mask;
    int too_long;
    int odd_length;
    int too_short;
    int after_errors;
    int limit_ids[4];
    int limit_lengths[4] = '{72, 72, 200, 200};
    int limit_offsets[4] = '{3000, 3200, 3400, 3700};
    start_run();
    reg_write(REG_WAIT_LIMIT, 1500);
    reg_write(REG_CTRL, 32'h1);

    early = plan(6'h3F, 200, 512, 6'h3F, 3.0, 30.0, 0.05);
    pkt_release_samples[early] = 560;
    far_ahead = plan(6'h3F, 9000, 64, 6'h00, 0.0, 0.0, 0.0);
    pkt_outcome[far_ahead] = OUTCOME_TIMEOUT;
    pkt_release_samples[far_ahead] = 0;
    held_beam = plan(6'h21, 1300, 256, 6'h21, 3.0, 30.0, 0.05);
    pkt_outcome[held_beam] = OUTCOME_TIMEOUT;
    pkt_release_mask[held_beam] = 6'h01;
    evicted = plan(6'h0F, 40, 64, 6'h0F, 3.0, 30.0, 0.05);
    pkt_outcome[evicted] = OUTCOME_STALE;
    pkt_release_mask[evicted] = 6'h01;
    pkt_release_samples[evicted] = 4400;
    close = plan(6'h0F, 400, 256, 6'h00, 0.0, 0.0, 0.0);
    pkt_outcome[close] = OUTCOME_STALE;
    pkt_release_mask[close] = 6'h01;
    pkt_release_samples[close] = 4 * (100 + 1020);
    after_stale = plan(6'h1F, 2002, 512, 6'h1F, 3.0, 30.0, 0.05);
    empty_mask = plan(6'h00, 2000, 64, 6'h00, 0.0, 0.0, 0.0);
    too_long = plan(6'h3F, 2100, 2056, 6'h00, 0.0, 0.0, 0.0);
    odd_length = plan(6'h3F, 2200, 100, 6'h00, 0.0, 0.0, 0.0);
    too_short = plan(6'h3F, 2300, 56, 6'h00, 0.0, 0.0, 0.0);
    after_errors = plan(6'h1F, 2561, 256, 6'h1F, 3.0, 30.0, 0.05);
    for (int id = far_ahead; id <= after_errors; id++) begin
      pkt_release_hold[id] = 1;
    end
    for (int id = empty_mask; id <= too_short; id++) begin
      pkt_outcome[id] = OUTCOME_DESCRIPTOR;
      pkt_release_samples[id] = 0;
    end
    for (int id = early; id <= after_errors; id++) begin
      launch(id);
    end
    for (int k = 0; k < 4; k++) begin
      limit_ids[k] = plan(6'h3F, limit_offsets[k], limit_lengths[k], 6'h3F, 3.0, 30.0, 0.05);
      pkt_outcome[limit_ids[k]] = k % 2 == 0 ? OUTCOME_STALE : OUTCOME_DONE;
      pkt_release_hold[limit_ids[k]] = 1;
      launch(limit_ids[k]);
    end

    // beam 5 stops inside the packet that then commits in beam 0 only
    beam_stop_at[5] = 1480;

    // early descriptor, then one that can never commit
    wait_tag(early, OUTCOME_DONE, 8000);
    pkt_release_hold[far_ahead] = 0;
    wait_tag(far_ahead, OUTCOME_TIMEOUT, 4000);
    pkt_release_hold[held_beam] = 0;
    wait_tag(held_beam, OUTCOME_TIMEOUT, 8000);
    beam_stop_at[5] = NEVER;

    // evicted, then too close to eviction with a good packet right behind it
    pkt_release_hold[evicted] = 0;
    wait_tag(evicted, OUTCOME_STALE, 40000);
    pkt_release_hold[close] = 0;
    pkt_release_hold[after_stale] = 0;
    wait_tag(close, OUTCOME_STALE, 4000);
    wait_tag(after_stale, OUTCOME_DONE, 4000);

    // malformed descriptors take no replica stream
    for (int id = empty_mask; id <= after_errors; id++) begin
      pkt_release_hold[id] = 0;
    end
    wait_tag(after_errors, OUTCOME_DONE, 4000);
    check_stale_limit(limit_ids);
    finish_run(1);
  endtask

  // Every beam stops at C committed words while the packet is decided. One word
  // past the stale limit the packet must be dropped, and at the limit it must
  // be cancelled.
  task automatic check_stale_limit(input int ids[4]);
    int distance;
    int outcome;
    for (int k = 0; k < 4; k++) begin
      distance = stale_limit(pkt_length[ids[k]]) + (pkt_outcome[ids[k]] == OUTCOME_STALE ? 1 : 0);
      for (int beam = 0; beam < BEAMS; beam++) begin
        beam_stop_at[beam] = 4 * (pkt_offset[ids[k]] / 4 + distance);
      end
      wait_sent(beam_stop_at[0]);
      wait_cycles(40);
      if (most_sent() != beam_stop_at[0]) begin
        fail($sformatf("bench: beams at %0d to %0d samples, not stopped at %0d", least_sent(), most_sent(),
                       beam_stop_at[0]));
      end
      pkt_release_hold[ids[k]] = 0;
      read_outcome(ids[k], 4000, outcome);
      if (outcome != pkt_outcome[ids[k]]) begin
        fail($sformatf("stale limit: tag %0d with L = %0d, C - w0 = %0d, limit %0d at %0d lanes: LAST_TAG outcome %0d, expected %0d",
                       pkt_tag[ids[k]], pkt_length[ids[k]], distance, stale_limit(pkt_length[ids[k]]), LANES, outcome,
                       pkt_outcome[ids[k]]));
      end
      wait_streams(ids[k], 2000);
      expect_reg(REG_CNT_STALE, expected_count(OUTCOME_STALE), '1,
                 $sformatf("stale limit: CNT_STALE after tag %0d", pkt_tag[ids[k]]));
    end
    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_stop_at[beam] = NEVER;
    end
  endtask

  // First input accepted by a beam after the last cancel beat of a packet that
  // held it, counted from that beat, or -1 when the beam was not held.
  int release_delay[2];

  task automatic measure_release(input int id, input int beam, input int slot);
    release_delay[slot] = -1;
    while (pkt_cancel_last[id] < 0) begin
      @(posedge clk);
    end
    if (pkt_cancel_last[id] - u_beams.last_accept_cycle[beam] < 200) begin
      return;
    end
    while (u_beams.last_accept_cycle[beam] < pkt_cancel_last[id] && cycle - pkt_cancel_last[id] < 2000) begin
      @(posedge clk);
    end
    release_delay[slot] = u_beams.last_accept_cycle[beam] - pkt_cancel_last[id];
    note($sformatf("beam %0d took a sample %0d cycles after the last cancel beat of tag %0d", beam,
                   release_delay[slot], pkt_tag[id]));
  endtask

  // Residual backpressure, catch-up at the fast rate, and the eviction hold.
  // The held packet follows another one in its beam back to back, so its
  // estimate command arrives while the first packet's write-backs are pending.
  // A second held packet in beam 4 is followed back to back by another, whose
  // estimate command arrives while the held packet's write-backs are pending.
  // The cancel pass ends at a fixed edge after its last beat, so beam 4 must not
  // take a sample sooner after that beat than beam 3 did after its own.
  task automatic test_backpressure();
    int hold_packet;
    int before_hold;
    int held_ahead;
    int follower;
    int stalled;
    int start_count[BEAMS];
    int backlog;
    int waited;
    start_run();
    reg_write(REG_CTRL, 32'h1);
    residual_stall_percent[0] = 25;
    residual_stall_percent[1] = 10;
    hold_packet = plan(6'h08, 100, 64, 6'h08, 5.0, 30.0, 0.05);
    pkt_release_mask[hold_packet] = 6'h08;
    pkt_release_samples[hold_packet] = 4 * (25 + 1000);
    pkt_cancel_delay[hold_packet] = 1500;
    before_hold = plan(6'h0C, 201, 64, 6'h0C, 5.0, 30.0, 0.05);
    pkt_release_mask[before_hold] = 6'h08;
    pkt_release_samples[before_hold] = pkt_release_samples[hold_packet];
    launch(plan(6'h3F, 300, 512, 6'h3F, 3.0, 30.0, 0.05));
    launch(plan(6'h07, 900, 256, 6'h07, 3.0, 30.0, 0.05));
    launch(plan(6'h04, 1500, 512, 6'h3F, 3.0, 30.0, 0.05));
    held_ahead = plan(6'h10, 820, 64, 6'h10, 5.0, 30.0, 0.05);
    pkt_release_hold[held_ahead] = 1;
    pkt_cancel_delay[held_ahead] = 800;
    follower = plan(6'h10, 1100, 64, 6'h10, 5.0, 30.0, 0.05);
    pkt_release_hold[follower] = 1;
    launch(before_hold);
    launch(hold_packet);
    launch(held_ahead);
    launch(follower);

    fork
      measure_release(hold_packet, 3, 0);
    join_none
    wait_streams(hold_packet, 40000);
    if (pkt_estimate_first[hold_packet] - pkt_cancel_last[before_hold] > 16) begin
      fail($sformatf("tag %0d started %0d cycles after tag %0d, not back to back", pkt_tag[hold_packet],
                     pkt_estimate_first[hold_packet] - pkt_cancel_last[before_hold], pkt_tag[before_hold]));
    end

    // beam 4 held by a packet that another follows back to back, released
    // 36 samples before its first word would be evicted
    if (sent_count[4] >= 4 * (205 + 1024) - 136) begin
      fail($sformatf("beam 4 reached %0d samples before its held packet could start", sent_count[4]));
    end
    while (sent_count[4] < 4 * (205 + 1024) - 136) begin
      wait_cycles(1);
    end
    fork
      measure_release(held_ahead, 4, 1);
    join_none
    pkt_release_hold[held_ahead] = 0;
    pkt_release_hold[follower] = 0;
    wait_streams(follower, 6000);
    if (pkt_estimate_first[follower] - pkt_cancel_last[held_ahead] > 16) begin
      fail($sformatf("tag %0d started %0d cycles after tag %0d, not back to back", pkt_tag[follower],
                     pkt_estimate_first[follower] - pkt_cancel_last[held_ahead], pkt_tag[held_ahead]));
    end
    if (release_delay[0] < 0 || release_delay[1] < 0) begin
      fail($sformatf("beam 3 or 4 was not held at the last cancel beat (%0d, %0d)", release_delay[0],
                     release_delay[1]));
    end else if (release_delay[1] < release_delay[0]) begin
      fail($sformatf("beam 4 took a sample %0d cycles after the last cancel beat of tag %0d, which tag %0d followed back to back, while beam 3 waited %0d cycles after that of tag %0d alone",
                     release_delay[1], pkt_tag[held_ahead], pkt_tag[follower], release_delay[0], pkt_tag[hold_packet]));
    end
    $display("eviction hold ended %0d cycles after the last cancel beat alone and %0d with a packet back to back",
             release_delay[0], release_delay[1]);
    wait_sent(4200);
    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_gap[beam] = 8;
    end
    wait_cycles(400);

    // beam 2 residual held low
    residual_hold[2] = 1;
    for (int beam = 0; beam < BEAMS; beam++) begin
      start_count[beam] = sent_count[beam];
    end
    wait_cycles(800);
    stalled = sent_count[2] - start_count[2];
    if (stalled > 16) begin
      fail($sformatf("beam 2 took %0d samples while its residual output was held", stalled));
    end
    for (int beam = 3; beam < BEAMS; beam++) begin
      if (sent_count[beam] - start_count[beam] < 96) begin
        fail($sformatf("beam %0d took only %0d samples in 800 cycles while beam 2 was held", beam,
                       sent_count[beam] - start_count[beam]));
      end
    end
    residual_hold[2] = 0;
    backlog = u_beams.due_count[2] - sent_count[2];
    waited = 0;
    while (u_beams.due_count[2] - sent_count[2] > 1 && waited < 8 * backlog + 200) begin
      wait_cycles(1);
      waited++;
    end
    if (u_beams.due_count[2] - sent_count[2] > 1) begin
      fail($sformatf("beam 2 did not catch up a backlog of %0d samples in %0d cycles", backlog, waited));
    end
    note($sformatf("beam 2 caught up %0d samples in %0d cycles", backlog, waited));
    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_gap[beam] = 0;
    end
    finish_run(1);
  endtask

  // Replica streams that end early or miss rep_last, each followed by a good
  // packet. In the estimate stream the packet is dropped in every beam. In the
  // cancel stream the beats before the fault are cancelled and the rest of the
  // packet is written back unchanged. The words next to the fault, and the last
  // word of a stream that runs long, may be either.
  task automatic test_replica_errors();
    int ids[10];
    int offsets[10] = '{200, 520, 1100, 1300, 1850, 1950, 2602, 2900, 3001, 3300};
    int lengths[10] = '{256, 512, 136, 512, 64, 512, 256, 64, 256, 128};
    int masks[10] = '{6'h3F, 6'h3F, 6'h3F, 6'h2D, 6'h3F, 6'h3F, 6'h3F, 6'h15, 6'h3B, 6'h3F};
    int lost_ids[3];
    int errors;
    start_run();
    reg_write(REG_CTRL, 32'h1);
    replica_pause_percent = 25;
    for (int k = 0; k < 10; k++) begin
      ids[k] = plan(masks[k], offsets[k], lengths[k], 6'h3F, 3.0, 30.0, 0.05);
      pkt_release_hold[ids[k]] = k != 0;
    end
    pkt_fault[ids[0]] = FAULT_EARLY_LAST;
    pkt_fault_beats[ids[0]] = 20;
    pkt_fault[ids[2]] = FAULT_MISSING_LAST;
    pkt_fault[ids[4]] = FAULT_EARLY_LAST;
    pkt_fault_beats[ids[4]] = 1;
    pkt_fault[ids[6]] = FAULT_CANCEL_SHORT;
    pkt_fault_beats[ids[6]] = 30;
    pkt_cancel_samples[ids[6]] = 4 * (30 - 2);
    pkt_unjudged_samples[ids[6]] = 12;
    pkt_fault[ids[8]] = FAULT_CANCEL_LONG;
    pkt_fault_beats[ids[8]] = 6;
    pkt_cancel_samples[ids[8]] = lengths[8] - 8;
    pkt_unjudged_samples[ids[8]] = 8;
    for (int k = 0; k < 10; k++) begin
      if (pkt_fault[ids[k]] != FAULT_NONE) begin
        pkt_outcome[ids[k]] = OUTCOME_REPLICA;
      end
      launch(ids[k]);
    end
    for (int k = 0; k < 10; k++) begin
      pkt_release_hold[ids[k]] = 0;
      wait_tag(ids[k], pkt_outcome[ids[k]], 10000);
    end
    plan_lost_cancel_flag(lost_ids);
    check_short_replica_errors();
    errors = error_count;
    check_lost_cancel_flag(lost_ids);

    // A failed case leaves the streams out of step with the packets, and the
    // end checks would only wait for the watchdog. The next case then starts
    // from a core reset.
    if (error_count == errors) begin
      check_end(1);
    end
    restart_core(40000);
    errors = error_count;
    check_long_estimate();
    if (error_count == errors) begin
      check_end(1);
    end
    check_lost_flag_cases();
    verdict();
  endtask

  // A core reset given with the beams quiet, so that no residual in flight is
  // taken for one of the new epoch.
  task automatic restart_core(input int budget);
    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_enable[beam] = 0;
      residual_hold[beam] = 1;
    end
    wait_cycles(4);
    pulse_resets(1, 1, RESET_CYCLES);
    start_run();
    if (watchdog_cycles < cycle + budget) begin
      watchdog_cycles = cycle + budget;
    end
    reg_write(REG_CTRL, 32'h1);
  endtask

  // LOST FLAG IN A CANCEL STREAM
  // Tags 60, 61 and 62 share one length and are committed and queued together.
  // The cancel stream of 60 misses rep_last on its last beat, so the estimate
  // stream of 61 is counted as its lost flag. The signals are placed ahead of
  // the short faults, whose descriptors must not queue behind these.
  task automatic plan_lost_cancel_flag(output int ids[3]);
    int base;
    int masks[3] = '{6'h3F, 6'h1B, 6'h3F};
    base = 4 * ((most_sent() + 800) / 4);
    for (int k = 0; k < 3; k++) begin
      ids[k] = plan(masks[k], base + 250 * k + k, 192, 6'h3F, 3.0, 30.0, 0.05);
      pkt_tag[ids[k]] = 60 + k;
      pkt_release_hold[ids[k]] = 1;
    end
    pkt_fault[ids[0]] = FAULT_CANCEL_LOST;
    pkt_outcome[ids[0]] = OUTCOME_REPLICA;
    pkt_cancel_samples[ids[0]] = pkt_length[ids[0]];
    pkt_outcome[ids[1]] = OUTCOME_REPLICA;

    // The outcomes are set first, because the placement records which samples
    // must be cancelled and which must come out unchanged.
    for (int k = 0; k < 3; k++) begin
      u_beams.place_packet(ids[k]);
    end
  endtask

  task automatic check_lost_cancel_flag(input int ids[3]);
    int outcome;
    int evicted;
    int errors;
    logic [31:0] data;
    errors = error_count;
    replica_pause_percent = 0;
    wait_sent(pkt_offset[ids[2]] + pkt_length[ids[2]] + 8 > WINDOW_SAMPLES + 8 ?
              pkt_offset[ids[2]] + pkt_length[ids[2]] + 8 : WINDOW_SAMPLES + 8);
    for (int k = 0; k < 3; k++) begin
      descriptor_fifo.push_back(ids[k]);
      pkt_release_hold[ids[k]] = 0;
    end

    // 61 shows in LAST_TAG only while the streams of 62 are sent
    read_outcome(ids[1], 4000, outcome);
    if (outcome != OUTCOME_REPLICA) begin
      fail($sformatf("lost rep_last in the cancel stream of tag 60: tag 61 gave LAST_TAG outcome %0d, expected 3", outcome));
    end
    read_outcome(ids[2], 4000, outcome);
    if (outcome != OUTCOME_DONE) begin
      fail($sformatf("lost rep_last in the cancel stream of tag 60: tag 62 gave LAST_TAG outcome %0d, expected 0", outcome));
    end
    wait_streams(ids[2], 4000);
    expect_reg(REG_CNT_REP_ERR, expected_count(OUTCOME_REPLICA), '1, "lost rep_last in the cancel stream of tag 60: CNT_REP_ERR");
    expect_reg(REG_CNT_DONE, expected_count(OUTCOME_DONE), '1, "lost rep_last in the cancel stream of tag 60: CNT_DONE");
    reg_read(REG_STATUS, data);
    if (data[8]) begin
      fail($sformatf("lost rep_last in the cancel stream of tag 60: STATUS %h shows a packet in progress after the streams of tag 62",
                     data));
    end

    // No beam held at the eviction of the first word of 62. The residuals of
    // 61 leave first, and after a failure they would only repeat it.
    if (error_count != errors) begin
      return;
    end
    evicted = 4 * (pkt_offset[ids[2]] / 4 + WINDOW_WORDS) + 64;
    wait_all_sent(evicted);
    if (least_sent() < evicted) begin
      fail($sformatf("lost rep_last in the cancel stream of tag 60: a beam held at %0d samples, short of %0d past the first word of tag 62",
                     least_sent(), evicted));
    end
  endtask

  // EXTRA BEATS IN AN ESTIMATE STREAM
  // Five beats follow the last one before rep_last. The packet is dropped and
  // takes its own cancel stream under amplitude 0, and the next packet takes
  // its own streams.
  task automatic check_long_estimate();
    int long_id;
    int next_id;
    int outcome;
    int waited;
    long_id = plan(6'h3F, 200, 128, 6'h3F, 3.0, 30.0, 0.05);
    pkt_fault[long_id] = FAULT_ESTIMATE_LONG;
    pkt_fault_beats[long_id] = 5;
    pkt_outcome[long_id] = OUTCOME_REPLICA;
    next_id = plan(6'h3F, 402, 256, 6'h3F, 3.0, 30.0, 0.05);
    pkt_release_samples[long_id] = pkt_release_samples[next_id];
    launch(long_id);
    launch(next_id);
    read_outcome(long_id, 8000, outcome);
    if (outcome != OUTCOME_REPLICA) begin
      fail($sformatf("5 extra beats in the estimate stream of tag %0d: LAST_TAG outcome %0d, expected 3", pkt_tag[long_id],
                     outcome));
    end
    waited = 0;
    while (!pkt_streams_done[next_id] && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (!pkt_streams_done[next_id]) begin
      fail($sformatf("5 extra beats in the estimate stream of tag %0d: the streams of tag %0d not taken within 2000 cycles",
                     pkt_tag[long_id], pkt_tag[next_id]));
    end
    read_outcome(next_id, 2000, outcome);
    if (outcome != OUTCOME_DONE) begin
      fail($sformatf("5 extra beats in the estimate stream of tag %0d: tag %0d gave LAST_TAG outcome %0d, expected 0",
                     pkt_tag[long_id], pkt_tag[next_id], outcome));
    end
  endtask

  // The same faults at L = 64, whose streams end on their 16th beat: a stream
  // one beat short and one without rep_last on beat 16, in each stream, with
  // good packets of 64 around them. The short cancel stream is aligned, so its
  // missing 16th beat is one whole word that must come out unchanged.
  task automatic check_short_replica_errors();
    int faults[9] = '{FAULT_NONE, FAULT_EARLY_LAST, FAULT_NONE, FAULT_MISSING_LAST, FAULT_NONE,
                      FAULT_CANCEL_SHORT, FAULT_NONE, FAULT_CANCEL_LONG, FAULT_NONE};
    int residues[9] = '{0, 1, 2, 3, 1, 0, 3, 2, 0};
    int ids[9];
    int base;
    base = 4 * ((most_sent() + 64) / 4);
    for (int k = 0; k < 9; k++) begin
      ids[k] = plan(6'h3F, base + 80 * k + residues[k], 64, 6'h3F, 3.0, 30.0, 0.05);
      pkt_release_hold[ids[k]] = 1;
      pkt_fault[ids[k]] = faults[k];
      if (faults[k] != FAULT_NONE) begin
        pkt_outcome[ids[k]] = OUTCOME_REPLICA;
      end
    end
    pkt_fault_beats[ids[1]] = 15;
    pkt_fault_beats[ids[5]] = 15;
    pkt_cancel_samples[ids[5]] = 4 * (15 - 2);
    pkt_unjudged_samples[ids[5]] = 8;
    pkt_fault_beats[ids[7]] = 6;
    pkt_cancel_samples[ids[7]] = 64 - 8;
    pkt_unjudged_samples[ids[7]] = 8;
    for (int k = 0; k < 9; k++) begin
      launch(ids[k]);
    end
    for (int k = 0; k < 9; k++) begin
      pkt_release_hold[ids[k]] = 0;
      wait_tag(ids[k], pkt_outcome[ids[k]], 10000);
    end
  endtask

  // LOST FLAG NEXT TO A DROPPED OR MALFORMED DESCRIPTOR
  // In the first four cases the head packet is dropped as stale or timed out,
  // and one of its own streams misses rep_last. In the last two a started
  // packet misses rep_last on its cancel stream while a malformed descriptor
  // waits at the head. The last packet of a case to start is placed oldest in
  // the window, so that its first word is evicted before any residual of the
  // case is judged. A case goes out once its windows have filled, and the next
  // one once every residual of this one has been checked. A failed case is
  // followed by a core reset, and the cases left are planned again.
  localparam int LOST_FLAG_CASES = 6;
  localparam int LOST_FLAG_FIRST_RELEASE = 1100;  // words, so that the stale head fits behind the beams
  localparam int LOST_FLAG_OLDEST_AGE = 900;      // words, which keeps the last packet clear of its stale limit at two lanes

  int lost_flag_ids[LOST_FLAG_CASES][5];
  int lost_flag_count[LOST_FLAG_CASES];
  int lost_flag_release[LOST_FLAG_CASES];  // words that every beam has sent when the descriptors go out
  int lost_flag_done_at[LOST_FLAG_CASES];  // samples by which every residual of the case has been checked

  function automatic string lost_flag_label(input int number);
    int tag;
    tag = 70 + 10 * number;
    case (number)
      0: return $sformatf("stale tag %0d, lost rep_last in its cancel stream", tag);
      1: return $sformatf("stale tag %0d, lost rep_last in its estimate stream", tag);
      2: return $sformatf("timed-out tag %0d, lost rep_last in its cancel stream", tag);
      3: return $sformatf("timed-out tag %0d, lost rep_last in its estimate stream", tag);
      4: return $sformatf("lost rep_last in the cancel stream of tag %0d, tag %0d with an empty mask at the head", tag,
                          tag + 1);
      default: return $sformatf("lost rep_last in the cancel stream of tag %0d, tag %0d with a length of 60 at the head",
                                tag, tag + 1);
    endcase
  endfunction

  // Plans and queues the packets of a case that goes out at the word count
  // release_words, and returns the word count at which the next case can go out.
  function automatic int plan_lost_flag_case(input int number, input int release_words);
    bit dropped_head;
    int count;
    int lengths[5];
    int masks[5];
    int offsets[5];
    int sample;
    int id;
    dropped_head = number < 4;
    if (dropped_head) begin
      count = 4;
      lengths = '{192, 280, 208, 272, 0};
      masks = '{6'h04, 6'h3F, 6'h2D, 6'h1B, 0};
    end else begin
      count = 5;
      lengths = '{216, number == 4 ? 64 : 60, 160, 232, 256};
      masks = '{6'h3F, number == 4 ? 0 : 6'h3F, 6'h36, 6'h3F, 6'h1D};
    end

    // packets that take streams, from the last to start back to the first
    sample = 4 * (release_words - LOST_FLAG_OLDEST_AGE);
    for (int k = count - 1; k >= 0; k--) begin
      if (dropped_head ? k == 0 : k == 1) begin
        continue;
      end
      offsets[k] = sample + (k + number) % 4;
      sample = 4 * ((offsets[k] + lengths[k] + 3) / 4 + 2);
    end
    lost_flag_release[number] = release_words;
    lost_flag_done_at[number] = 4 * (sample / 4 - 2 + WINDOW_WORDS) + 8;

    // The stale head is 60 words past its limit, and the timed-out one a
    // whole window ahead of the beams. Neither carries a signal.
    if (number < 2) begin
      offsets[0] = 4 * (release_words - stale_limit(lengths[0]) - 60);
    end else if (dropped_head) begin
      offsets[0] = 4 * (release_words + WINDOW_WORDS);
    end else begin
      offsets[1] = offsets[0];
    end

    for (int k = 0; k < count; k++) begin
      id = plan(masks[k], offsets[k], lengths[k], (dropped_head ? k == 0 : k == 1) ? 6'h00 : 6'h3F, 3.0, 30.0, 0.05);
      pkt_tag[id] = 70 + 10 * number + k;
      pkt_release_samples[id] = 4 * release_words;
      pkt_release_mask[id] = 6'h3F;
      lost_flag_ids[number][k] = id;
    end
    lost_flag_count[number] = count;

    // outcomes before placement, which records what must be cancelled
    id = lost_flag_ids[number][0];
    if (dropped_head) begin
      pkt_outcome[id] = number < 2 ? OUTCOME_STALE : OUTCOME_TIMEOUT;
      pkt_fault[id] = number % 2 == 0 ? FAULT_CANCEL_LOST : FAULT_MISSING_LAST;
      if (number % 2 == 0) begin
        pkt_outcome[lost_flag_ids[number][1]] = OUTCOME_REPLICA;
      end
    end else begin
      pkt_fault[id] = FAULT_CANCEL_LOST;
      pkt_outcome[id] = OUTCOME_REPLICA;
      pkt_cancel_samples[id] = lengths[0];
      pkt_outcome[lost_flag_ids[number][1]] = OUTCOME_DESCRIPTOR;
      pkt_outcome[lost_flag_ids[number][2]] = OUTCOME_REPLICA;
    end
    for (int k = 0; k < count; k++) begin
      launch(lost_flag_ids[number][k]);
    end
    return lost_flag_done_at[number] / 4 + 8;
  endfunction

  task automatic check_lost_flag_cases();
    int first;
    int release_words;
    int errors;
    first = 0;
    errors = error_count;
    while (first < LOST_FLAG_CASES) begin
      restart_core(16 * LOST_FLAG_FIRST_RELEASE + 40000);
      reg_write(REG_WAIT_LIMIT, 400);
      for (int beam = 0; beam < BEAMS; beam++) begin
        beam_gap[beam] = 4;
      end
      release_words = LOST_FLAG_FIRST_RELEASE;
      for (int number = first; number < LOST_FLAG_CASES; number++) begin
        release_words = plan_lost_flag_case(number, release_words);
      end
      errors = error_count;
      for (int number = first; number < LOST_FLAG_CASES && error_count == errors; number++) begin
        check_lost_flag_case(number);
        first = number + 1;
      end
    end
    if (error_count == errors) begin
      check_end(1);
    end
  endtask

  task automatic check_lost_flag_case(input int number);
    string label;
    int count;
    int id;
    int last;
    int oldest;
    int outcome;
    int waited;
    int target;
    int limit;
    int errors;
    bit ready_seen;
    logic [31:0] data;
    label = lost_flag_label(number);
    count = lost_flag_count[number];
    last = lost_flag_ids[number][count - 1];
    oldest = last;
    errors = error_count;
    limit = 16 * (lost_flag_release[number] - least_sent() / 4) + 2000;
    if (watchdog_cycles < cycle + limit + 40000) begin
      watchdog_cycles = cycle + limit + 40000;
    end
    wait_accepted(lost_flag_ids[number][0], limit);
    note($sformatf("%s: descriptors out with the beams at %0d to %0d samples", label, least_sent(), most_sent()));

    // Every beam stops 16 words past the eviction of the oldest packet's first
    // word, so that a beam left running beside a held one sends no residual
    // of a younger packet before the hold is judged.
    target = 4 * (pkt_offset[oldest] / 4 + WINDOW_WORDS + 16);
    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_stop_at[beam] = target;
    end

    // LAST_TAG up to the first outcome that differs. The replica error of a
    // started head shows in the counters only, because the drop after it
    // overwrites LAST_TAG within a few cycles.
    for (int k = 0; k < count; k++) begin
      id = lost_flag_ids[number][k];
      if (pkt_outcome[id] == OUTCOME_DESCRIPTOR || (number >= 4 && k == 0)) begin
        continue;
      end
      read_outcome(id, 4000, outcome);
      if (outcome != pkt_outcome[id]) begin
        fail($sformatf("%s: tag %0d gave LAST_TAG outcome %0d, expected %0d", label, pkt_tag[id], outcome,
                       pkt_outcome[id]));
        break;
      end
    end

    // every stream taken, and none expected after them
    waited = 0;
    while (!pkt_streams_done[last] && waited < 6000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(40);
    ready_seen = 0;
    repeat (100) begin
      @(posedge clk);
      ready_seen |= rep_ready === 1'b1;
    end
    reg_read(REG_STATUS, data);
    if (!pkt_streams_done[last]) begin
      fail($sformatf("%s: the streams of tag %0d not taken within 6000 cycles, STATUS %h", label, pkt_tag[last], data));
    end else if (ready_seen) begin
      fail($sformatf("%s: rep_ready high after the streams of tag %0d, STATUS %h", label, pkt_tag[last], data));
    end else if (data[8] || data[4:0] != 0) begin
      fail($sformatf("%s: STATUS %h shows a packet queued or in progress after the streams of tag %0d", label, data,
                     pkt_tag[last]));
    end
    expect_counters(label);

    // no beam held at the eviction of the oldest packet's first word
    wait_all_sent(target);
    if (least_sent() < target) begin
      fail($sformatf("%s: a beam held at %0d samples, short of %0d past the first word of tag %0d", label, least_sent(),
                     target, pkt_tag[oldest]));
    end
    for (int beam = 0; beam < BEAMS; beam++) begin
      beam_stop_at[beam] = NEVER;
    end

    // After a failure the residuals would only repeat it, and the case is
    // left to the core reset.
    if (error_count != errors) begin
      return;
    end
    target = lost_flag_done_at[number];
    wait_all_sent(target);
    if (least_sent() < target) begin
      fail($sformatf("%s: a beam stopped at %0d samples, short of %0d", label, least_sent(), target));
    end
    for (int k = 0; k < count; k++) begin
      id = lost_flag_ids[number][k];
      if (cancel_extent(id) > 0 && pkt_beams_checked[id] != $countones(packet_beams(id) & pkt_inject_mask[id])) begin
        fail($sformatf("%s: tag %0d checked in %0d of its beams", label, pkt_tag[id], pkt_beams_checked[id]));
      end
    end
  endtask

  // Every counter against the outcomes of the accepted descriptors, in one message.
  task automatic expect_counters(input string label);
    logic [11:0] addresses[5] = '{REG_CNT_DONE, REG_CNT_STALE, REG_CNT_TIMEOUT, REG_CNT_DESC_ERR, REG_CNT_REP_ERR};
    string names[5] = '{"CNT_DONE", "CNT_STALE", "CNT_TIMEOUT", "CNT_DESC_ERR", "CNT_REP_ERR"};
    int outcomes[5] = '{OUTCOME_DONE, OUTCOME_STALE, OUTCOME_TIMEOUT, OUTCOME_DESCRIPTOR, OUTCOME_REPLICA};
    string differences;
    logic [31:0] data;
    differences = "";
    for (int k = 0; k < 5; k++) begin
      reg_read(addresses[k], data);
      if (data != expected_count(outcomes[k])) begin
        differences = {differences, differences == "" ? "" : ", ",
                       $sformatf("%s %0d (expected %0d)", names[k], data, expected_count(outcomes[k]))};
      end
    end
    if (differences != "") begin
      fail($sformatf("%s: %s", label, differences));
    end
  endtask

  // Reset values, register access rules and a full descriptor queue.
  task automatic test_registers();
    logic [11:0] unmapped[8] = '{12'h00C, 12'h034, 12'h03C, 12'h058, 12'h0F8, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] read_only[9] = '{REG_STATUS, REG_LAST_TAG, REG_FINE_STEP, 12'h040, 12'h044, 12'h048,
                                  12'h04C, 12'h050, REG_ID};
    logic [31:0] data;
    int ids[30];
    int mask;
    int accepted;
    bit busy_seen;
    start_run();

    // thirty short packets, released together once all are committed
    for (int k = 0; k < 30; k++) begin
      mask = random_range(1, 63);
      ids[k] = plan(mask, 200 + 72 * k, 64, mask, 4.0, 40.0, 0.05);
      pkt_release_samples[ids[k]] = 2500;
      launch(ids[k]);
    end

    // reset values
    check_reset_values("after reset");

    // read and write registers
    reg_write(REG_WAIT_LIMIT, 32'h000A_BCDE);
    expect_reg(REG_WAIT_LIMIT, 32'h000A_BCDE, 32'h000F_FFFF, "WAIT_LIMIT");
    reg_write(REG_WAIT_LIMIT, 32'hFFF1_2345);
    expect_reg(REG_WAIT_LIMIT, 32'h0001_2345, 32'h000F_FFFF, "WAIT_LIMIT");
    reg_write(REG_CTRL, 32'h1);
    expect_reg(REG_CTRL, 32'h1, 32'h1, "CTRL");
    reg_write(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'h0, 32'h1, "CTRL");
    reg_write(REG_WAIT_LIMIT, WAIT_LIMIT_RESET);
    reg_write(REG_BEAM_DISABLE, 32'hFFFF_FFFF);
    expect_reg(REG_BEAM_DISABLE, 32'h0000_003F, '1, "BEAM_DISABLE");
    reg_write(REG_BEAM_DISABLE, 32'h0);
    expect_reg(REG_BEAM_DISABLE, 32'h0, '1, "BEAM_DISABLE");

    // writes to read-only and unmapped addresses change nothing
    foreach (read_only[k]) begin
      reg_write(read_only[k], 32'hFFFF_FFFF);
    end
    foreach (unmapped[k]) begin
      expect_reg(unmapped[k], 32'h0, '1, $sformatf("unmapped %h", unmapped[k]));
      reg_write(unmapped[k], 32'hFFFF_FFFF);
    end
    check_reset_values("after writes to read-only and unmapped addresses");

    // a write and a read of one register offered together and apart
    check_write_read_order(REG_WAIT_LIMIT, 32'h000F_FFFF, WAIT_LIMIT_RESET);
    check_write_read_order(REG_BEAM_DISABLE, 32'h0000_003F, 32'h0);
    check_disable_decode();

    // responses held by the master
    u_axi.response_delay = 12;
    reg_write(REG_WAIT_LIMIT, 32'h0000_CAFE);
    expect_reg(REG_WAIT_LIMIT, 32'h0000_CAFE, '1, "WAIT_LIMIT with held responses");
    u_axi.response_delay = 0;
    reg_write(REG_WAIT_LIMIT, WAIT_LIMIT_RESET);

    // the queue fills against the stopped scheduler
    wait_sent(2500);
    wait_cycles(200);
    accepted = 0;
    for (int k = 0; k < 30; k++) begin
      accepted += pkt_descriptor_cycle[ids[k]] >= 0;
    end
    if (accepted != QUEUE_ENTRIES) begin
      fail($sformatf("queue took %0d descriptors, it holds %0d", accepted, QUEUE_ENTRIES));
    end
    if (desc_ready !== 1'b0 || desc_valid !== 1'b1) begin
      fail("desc_ready is not low with a descriptor waiting on a full queue");
    end
    expect_reg(REG_STATUS, 32'(QUEUE_ENTRIES), 32'h1F, "STATUS queue level");
    reg_write(REG_CTRL, 32'h1);
    busy_seen = 0;
    while (!pkt_streams_done[ids[29]] && cycle < 40000) begin
      reg_read(REG_STATUS, data);
      busy_seen |= data[8];
    end
    if (!busy_seen) begin
      fail("STATUS never showed a packet in progress");
    end
    wait_cycles(100);
    expect_reg(REG_STATUS, 32'h0, 32'h11F, "STATUS after the queue drained");
    expect_reg(REG_CNT_DONE, 30, '1, "CNT_DONE");
    expect_reg(REG_LAST_TAG, {22'h0, 2'(OUTCOME_DONE), 8'(pkt_tag[ids[29]])}, 32'h3FF, "LAST_TAG");
    reg_write(REG_CNT_DONE, 32'h1234);
    expect_reg(REG_CNT_DONE, 0, '1, "CNT_DONE after a clear");

    // window filled in every beam
    wait_sent(WINDOW_SAMPLES + 16);
    wait_cycles(50);
    expect_reg(REG_STATUS, 32'h003F_0000, 32'h003F_0000, "STATUS filled windows");

    // a clear of a counter in the cycle that it counts
    check_clear_meets_increment();
    finish_run(0);
  endtask

  // The read is offered up to three AXI cycles before or after the write, with
  // prompt and with held responses. A read accepted with the write or before it
  // returns the old value, and one accepted after the write was answered the new.
  task automatic check_write_read_order(input logic [11:0] address, input logic [31:0] field,
                                       input logic [31:0] restore);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit completed;
    bit same_cycle;
    int together;
    int trials;
    string label;
    together = 0;
    trials = 0;
    old_value = 32'h0000_BEEF & field;
    reg_write(address, old_value);
    for (int delay = 0; delay <= 12; delay += 12) begin
      u_axi.response_delay = delay;
      for (int lag = -3; lag <= 3; lag++) begin
        new_value = (32'h0002_0000 | 32'((delay + 1) * 16 + lag + 4)) & field;
        label = $sformatf("write and read of %h, read %0d AXI cycles after the write, responses held %0d", address,
                          lag, delay);
        u_axi.write_and_read(address, new_value, lag, write_response, read_data, read_response, completed,
                             same_cycle);
        trials++;
        together += same_cycle;
        note($sformatf("%s: write accepted on edge %0d, read on edge %0d, read %h", label, u_axi.write_edge,
                       u_axi.read_edge, read_data));
        if (!completed || write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
          fail($sformatf("%s: answered %b and %b", label, write_response, read_response));
        end else if (u_axi.read_edge <= u_axi.write_edge && read_data !== old_value) begin
          fail($sformatf("%s: read accepted on AXI edge %0d and write on %0d, read %h, not the old value %h", label,
                         u_axi.read_edge, u_axi.write_edge, read_data, old_value));
        end else if (u_axi.read_accept_cycle > u_axi.write_response_cycle && read_data !== new_value) begin
          fail($sformatf("%s: read accepted after the write was answered returned %h, not %h", label, read_data,
                         new_value));
        end else if (read_data !== old_value && read_data !== new_value) begin
          fail($sformatf("%s: read %h, neither %h nor %h", label, read_data, old_value, new_value));
        end
        expect_reg(address, new_value, '1, {label, ": the register afterwards"});
        old_value = new_value;
      end
    end
    u_axi.response_delay = 0;
    $display("write and read of %h accepted on one AXI edge in %0d of %0d trials", address, together, trials);
    if (together == 0) begin
      fail($sformatf("bench: no write and read of %h were accepted on one AXI edge", address));
    end
    reg_write(address, restore);
  endtask

  // BEAM_DISABLE decode: every strobe pattern, address bits 1:0, words that
  // must not alias to it, and reads of other registers right after it.
  task automatic check_disable_decode();
    logic [11:0] apart[3] = '{12'h034, 12'h070, 12'h830};
    logic [11:0] after[8] = '{REG_CTRL, REG_WAIT_LIMIT, REG_CNT_DONE, REG_LAST_TAG, REG_ID, 12'h034, 12'h070, 12'h830};
    logic [31:0] after_value[8] = '{32'h0, WAIT_LIMIT_RESET, 32'h0, 32'h0, ID_VALUE, 32'h0, 32'h0, 32'h0};
    logic [31:0] expected;
    logic [31:0] data;
    reg_write(REG_BEAM_DISABLE, 32'h0);
    expected = 32'h0;
    for (int strobe = 0; strobe < 16; strobe++) begin
      data = {4{8'hC0 | 8'((11 * strobe + 5) % 64)}};
      u_axi.write_strobe = 4'(strobe);
      reg_write(REG_BEAM_DISABLE, data);
      u_axi.write_strobe = 4'hF;
      if (strobe % 2 == 1) begin
        expected = data & 32'h3F;
      end
      expect_reg(REG_BEAM_DISABLE, expected, '1, $sformatf("BEAM_DISABLE after a write of %h with strobes %b", data,
                                                            4'(strobe)));
    end

    // byte addresses of the word
    for (int low = 1; low < 4; low++) begin
      reg_write(REG_BEAM_DISABLE + 12'(low), 32'(low * 9));
      expect_reg(REG_BEAM_DISABLE + 12'((low + 1) % 4), 32'(low * 9), '1,
                 $sformatf("BEAM_DISABLE at %h after a write to %h", REG_BEAM_DISABLE + 12'((low + 1) % 4),
                           REG_BEAM_DISABLE + 12'(low)));
    end

    // neighbouring and aliased words
    reg_write(REG_BEAM_DISABLE, 32'h2A);
    foreach (apart[k]) begin
      expect_reg(apart[k], 32'h0, '1, $sformatf("unmapped %h with BEAM_DISABLE 2A", apart[k]));
      reg_write(apart[k], 32'hFFFF_FFD5);
      expect_reg(REG_BEAM_DISABLE, 32'h2A, '1, $sformatf("BEAM_DISABLE after a write to %h", apart[k]));
      expect_reg(apart[k], 32'h0, '1, $sformatf("unmapped %h after a write to it", apart[k]));
    end

    // the read-back belongs to the read of BEAM_DISABLE alone
    reg_write(REG_BEAM_DISABLE, 32'h3F);
    foreach (after[k]) begin
      expect_reg(REG_BEAM_DISABLE, 32'h3F, '1, "BEAM_DISABLE before a read of another register");
      expect_reg(after[k], after_value[k], '1, $sformatf("%h read right after BEAM_DISABLE 3F", after[k]));
    end
    reg_write(REG_BEAM_DISABLE, 32'h0);
  endtask

  // The malformed descriptor is moved one cycle a trial across the clear, with
  // one error counted before each clear. The counter must read 0 for an error
  // accepted before CLEAR_KEEPS_FROM and 1 from there on.
  task automatic check_clear_meets_increment();
    int bad;
    int seen[41];
    int apart[41];
    logic [31:0] data;
    int zeros;
    int ones;
    bad = plan(6'h00, 0, 64, 6'h00, 0.0, 0.0, 0.0);
    pkt_outcome[bad] = OUTCOME_DESCRIPTOR;
    pkt_release_samples[bad] = 0;
    for (int shift = 0; shift <= 40; shift++) begin
      descriptor_fifo.push_back(bad);
      wait_cycles(40);
      @(posedge axi_clk_out);
      fork
        begin
          wait_cycles(20);
          reg_write(REG_CNT_DESC_ERR, 32'h0);
        end
        begin
          wait_cycles(shift);
          descriptor_fifo.push_back(bad);
        end
      join
      wait_cycles(40);
      reg_read(REG_CNT_DESC_ERR, data);
      seen[shift] = int'(data);
      apart[shift] = pkt_descriptor_cycle[bad] - u_axi.write_accept_cycle;
      note($sformatf("descriptor accepted %0d cycles after the clear, CNT_DESC_ERR %0d", apart[shift], data));
    end
    zeros = 0;
    ones = 0;
    for (int shift = 0; shift <= 40; shift++) begin
      if (seen[shift] != int'(apart[shift] >= CLEAR_KEEPS_FROM)) begin
        fail($sformatf("CNT_DESC_ERR reads %0d after a clear and one error, with the error accepted %0d cycles after the clear, expected %0d",
                       seen[shift], apart[shift], int'(apart[shift] >= CLEAR_KEEPS_FROM)));
      end
      if (shift > 0 && apart[shift] != apart[shift - 1] + 1) begin
        fail($sformatf("descriptor accepted %0d cycles after the clear in one trial and %0d in the next", apart[shift - 1],
                       apart[shift]));
      end
      zeros += seen[shift] == 0;
      ones += seen[shift] == 1;
    end
    if (zeros == 0 || ones == 0) begin
      fail($sformatf("the sweep did not cross the clear: %0d trials ended at 0 and %0d at 1", zeros, ones));
    end
    for (int shift = 1; shift <= 40; shift++) begin
      if (seen[shift - 1] == 0 && seen[shift] == 1) begin
        $display("CNT_DESC_ERR holds an error accepted %0d cycles after the clear's write, not one accepted %0d cycles after",
                 apart[shift], apart[shift - 1]);
      end
    end
  endtask

  task automatic check_reset_values(input string when);
    expect_reg(REG_CTRL, 32'h0, '1, {"CTRL ", when});
    expect_reg(REG_WAIT_LIMIT, WAIT_LIMIT_RESET, '1, {"WAIT_LIMIT ", when});
    expect_reg(REG_STATUS, 32'h0, '1, {"STATUS ", when});
    expect_reg(REG_CNT_DONE, 32'h0, '1, {"CNT_DONE ", when});
    expect_reg(REG_CNT_STALE, 32'h0, '1, {"CNT_STALE ", when});
    expect_reg(REG_CNT_TIMEOUT, 32'h0, '1, {"CNT_TIMEOUT ", when});
    expect_reg(REG_CNT_DESC_ERR, 32'h0, '1, {"CNT_DESC_ERR ", when});
    expect_reg(REG_CNT_REP_ERR, 32'h0, '1, {"CNT_REP_ERR ", when});
    expect_reg(REG_CNT_SAT, 32'h0, '1, {"CNT_SAT ", when});
    expect_reg(REG_LAST_TAG, 32'h0, '1, {"LAST_TAG ", when});
    expect_reg(REG_FINE_STEP, 32'h0, '1, {"FINE_STEP ", when});
    for (int beam = 0; beam < BEAMS; beam++) begin
      expect_reg(REG_BEAM_PARAM + 12'(4 * beam), 32'h0, '1, $sformatf("BEAM_PARAM %0d %s", beam, when));
    end
    expect_reg(REG_ID, ID_VALUE, '1, {"ID ", when});
  endtask

  // Core reset in mid-traffic and in every cycle of an AXI write and read.
  task automatic test_core_reset();
    int first;
    int queued;
    start_run();
    reg_write(REG_WAIT_LIMIT, 32'h0000_1234);
    reg_write(REG_CTRL, 32'h1);
    first = plan(6'h3F, 100, 512, 6'h3F, 3.0, 30.0, 0.05);
    queued = plan(6'h3F, 700, 256, 6'h3F, 3.0, 30.0, 0.05);
    pkt_release_samples[queued] = 0;
    launch(first);
    launch(queued);
    launch(plan(6'h3F, 1000, 64, 6'h3F, 3.0, 30.0, 0.05));
    while (pkt_estimate_first[first] < 0 && cycle < 20000) begin
      wait_cycles(1);
    end
    wait_cycles(100);

    // mid-traffic, with a packet in its estimate pass and one queued
    pulse_resets(1, 0, 20);
    check_reset_values("after a core reset");
    reg_write(REG_CTRL, 32'h1);

    check_stale_stream();

    sweep(1, 1, 0, -6, 16, RESET_CYCLES);
    sweep(0, 1, 0, -6, 16, RESET_CYCLES);

    // the window restarts and cancels again
    launch(plan(6'h3F, 100, 512, 6'h3F, 3.0, 30.0, 0.05));
    launch(plan(6'h15, 700, 256, 6'h3F, 3.0, 30.0, 0.05));
    finish_run(1);
  endtask

  // A remodulator that keeps sending the rest of its estimate stream after a
  // core reset. No stream is expected until a descriptor arrives, so the old
  // beats wait on the port. The first packet then takes them as its estimate
  // stream, finds rep_last early and is dropped in every beam, and its own
  // estimate stream serves as its cancel stream. Its cancel stream is then left
  // over, and nothing takes it until the next reset clears the remodulator.
  // The reset falls about 100 beats into the old 128-beat stream at the pacing
  // of the lane count, so that fewer beats are left than the next packet's
  // stream has. A longer remainder would end that packet at the old rep_last.
  task automatic check_stale_stream();
    int old;
    int next;
    int next_length;
    int kept;
    bit ready_seen;
    old = plan(6'h3F, 100, 512, 6'h3F, 3.0, 30.0, 0.05);
    next_length = 256;
    launch(old);
    while (pkt_estimate_first[old] < 0 && cycle < 60000) begin
      wait_cycles(1);
    end
    wait_cycles((400 + LANES - 1) / LANES);
    keep_stream_through_reset = 1;
    pulse_resets(1, 0, RESET_CYCLES);
    keep_stream_through_reset = 0;
    kept = u_packets.leftover.size();
    if (kept == 0 || kept >= next_length / 4) begin
      fail($sformatf("the remodulator kept %0d beats through the reset at %0d lanes, not 1 to %0d", kept, LANES,
                     next_length / 4 - 1));
    end
    reg_write(REG_CTRL, 32'h1);

    // no descriptor, so no stream is expected
    ready_seen = 0;
    repeat (300) begin
      @(posedge clk);
      ready_seen |= rep_ready === 1'b1;
    end
    if (ready_seen || u_packets.leftover_taken != 0) begin
      fail($sformatf("rep_ready rose with no packet after the reset, and %0d of %0d old beats were taken",
                     u_packets.leftover_taken, kept));
    end

    // the first packet takes the old beats
    next = plan(6'h3F, 300, next_length, 6'h3F, 3.0, 30.0, 0.05);
    pkt_outcome[next] = OUTCOME_REPLICA;
    launch(next);
    wait_tag(next, OUTCOME_REPLICA, 8000);

    // The error is recorded at the early rep_last. The zero beats that fill the
    // estimate pass and the stream discarded after it are paced like any beats.
    wait_cycles((800 + LANES - 1) / LANES);
    if (u_packets.leftover_taken != kept) begin
      fail($sformatf("tag %0d took %0d of the %0d old beats", pkt_tag[next], u_packets.leftover_taken, kept));
    end
    if (u_packets.stream_id != next || u_packets.stream_number != 1 || u_packets.beat != 0) begin
      fail($sformatf("tag %0d took its own streams up to beat %0d of stream %0d, not its estimate stream alone",
                     pkt_tag[next], u_packets.beat, u_packets.stream_number));
    end
    ready_seen = 0;
    repeat (300) begin
      @(posedge clk);
      ready_seen |= rep_ready === 1'b1;
    end
    if (ready_seen) begin
      fail($sformatf("rep_ready rose for the left-over cancel stream of tag %0d", pkt_tag[next]));
    end
    expect_reg(REG_CNT_REP_ERR, 32'h1, '1, "CNT_REP_ERR after a stale replica stream");
    expect_reg(REG_CNT_DONE, 32'h0, '1, "CNT_DONE after a stale replica stream");

    // its samples leave the window unchanged
    wait_sent(pkt_offset[next] + pkt_length[next] + WINDOW_SAMPLES + 8);
    wait_cycles(100);
    note($sformatf("stale stream case: %0d old beats kept and taken", kept));
  endtask

  // AXI reset in mid-traffic: the beams and packets go on untouched.
  task automatic test_axi_reset();
    int first;
    int id;
    int sent_before[BEAMS];
    int offsets[5] = '{200, 800, 1900, 2200, 2800};
    int lengths[5] = '{512, 1024, 256, 512, 104};
    int masks[5] = '{6'h3F, 6'h3F, 6'h2A, 6'h15, 6'h3F};
    start_run();
    reg_write(REG_CTRL, 32'h1);
    replica_pause_percent = 10;
    for (int k = 0; k < 5; k++) begin
      id = plan(masks[k], offsets[k], lengths[k], 6'h3F, 3.0, 30.0, 0.05);
      launch(id);
      if (k == 0) begin
        first = id;
      end
    end
    while (pkt_estimate_first[first] < 0 && cycle < 20000) begin
      wait_cycles(1);
    end

    // during the first estimate pass
    for (int beam = 0; beam < BEAMS; beam++) begin
      sent_before[beam] = sent_count[beam];
    end
    pulse_resets(0, 1, 40);
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (sent_count[beam] - sent_before[beam] < 8) begin
        fail($sformatf("beam %0d took %0d samples during a 40-cycle AXI reset", beam,
                       sent_count[beam] - sent_before[beam]));
      end
    end
    expect_reg(REG_CTRL, 32'h1, 32'h1, "CTRL after an AXI reset");
    sweep(1, 0, 1, -6, 16, RESET_CYCLES);
    sweep(0, 0, 1, -6, 16, RESET_CYCLES);
    finish_run(1);
  endtask

  // Both resets at their minimum lengths, alone, together and across transfers.
  task automatic test_resets();
    start_run();
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_WAIT_LIMIT, 32'h0000_4321);

    // core reset alone
    pulse_resets(1, 0, RESET_CYCLES);
    check_reset_values("after a minimum core reset");
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_WAIT_LIMIT, 32'h0000_4321);

    // AXI reset alone
    pulse_resets(0, 1, RESET_CYCLES);
    expect_reg(REG_CTRL, 32'h1, '1, "CTRL after a minimum AXI reset");
    expect_reg(REG_WAIT_LIMIT, 32'h0000_4321, '1, "WAIT_LIMIT after a minimum AXI reset");

    // both, with the AXI reset shifted against the core reset
    for (int shift = -3; shift <= 3; shift++) begin
      fork
        begin
          wait_cycles(shift < 0 ? -shift : 0);
          pulse_resets(1, 0, RESET_CYCLES);
        end
        begin
          wait_cycles(shift > 0 ? shift : 0);
          pulse_resets(0, 1, RESET_CYCLES);
        end
      join
      check_reset_values($sformatf("after both resets %0d cycles apart", shift));
    end
    reg_write(REG_CTRL, 32'h1);

    // in each cycle of a transfer between the domains
    sweep(0, 1, 0, -4, 14, RESET_CYCLES);
    sweep(1, 0, 1, -4, 14, RESET_CYCLES);
    sweep(1, 1, 1, -4, 14, RESET_CYCLES);

    launch(plan(6'h3F, 100, 256, 6'h3F, 3.0, 30.0, 0.05));
    finish_run(1);
  endtask

  // Descriptors across the wrap of the 16-bit offset at sample 65,536. The beams
  // run past it at one sample every 4 cycles. An early packet just past the wrap
  // sits at the head of the queue before it, then packets that end at the wrap
  // and cross it. After the wrap come a current packet and a stale one whose
  // offsets lie below the wrap, and a last packet past it.
  task automatic test_wrap();
    int early;
    int at_end;
    int crossing;
    int late;
    int stale;
    int last;
    start_run();
    watchdog_cycles = 320000;
    reg_write(REG_CTRL, 32'h1);
    launch(plan(6'h3F, 1000, 256, 6'h3F, 3.0, 30.0, 0.05));
    launch(plan(6'h15, 21001, 512, 6'h3F, 3.0, 30.0, 0.05));
    launch(plan(6'h2A, 41002, 1024, 6'h3F, 3.0, 30.0, 0.05));
    for (int count = 16000; count < OFFSET_WRAP - 8000; count += 16000) begin
      wait_sent(count);
    end
    wait_sent(OFFSET_WRAP - 8000);

    early = plan(6'h07, OFFSET_WRAP + 8, 64, 6'h07, 3.0, 30.0, 0.05);
    at_end = plan(6'h07, OFFSET_WRAP - 256, 256, 6'h07, 3.0, 30.0, 0.05);
    crossing = plan(6'h38, OFFSET_WRAP - 115, 512, 6'h38, 3.0, 30.0, 0.05);
    late = plan(6'h3F, OFFSET_WRAP - 1936, 256, 6'h3F, 3.0, 30.0, 0.05);
    stale = plan(6'h3F, OFFSET_WRAP - 4136, 256, 6'h3F, 3.0, 30.0, 0.05);
    last = plan(6'h3F, OFFSET_WRAP + 1465, 512, 6'h3F, 3.0, 30.0, 0.05);
    pkt_outcome[stale] = OUTCOME_STALE;
    pkt_release_samples[early] = OFFSET_WRAP - 600;
    pkt_release_samples[at_end] = OFFSET_WRAP - 600;
    pkt_release_samples[crossing] = OFFSET_WRAP - 600;
    pkt_release_samples[late] = OFFSET_WRAP + 464;
    pkt_release_samples[stale] = OFFSET_WRAP + 464;
    launch(early);
    launch(at_end);
    launch(crossing);
    launch(late);
    launch(stale);
    launch(last);

    wait_tag(early, OUTCOME_DONE, 40000);
    wait_tag(crossing, OUTCOME_DONE, 8000);
    wait_tag(last, OUTCOME_DONE, 12000);
    finish_run(1);
  endtask

  // Cancellation depth of clean packets with residual Doppler, phases in all
  // four quadrants and amplitudes from 1.5 to 120.
  task automatic test_depth();
    int offsets[7] = '{100, 380, 921, 1962, 2043, 2580, 3110};
    int lengths[7] = '{256, 512, 1024, 64, 512, 512, 128};
    int masks[7] = '{6'h01, 6'h03, 6'h3F, 6'h3F, 6'h12, 6'h21, 6'h0C};
    int dopplers[7] = '{0, 9000, -20000, 30000, -3000, 500, -30000};
    real residuals[7] = '{0.0, 0.06, -0.125, 0.1, 0.125, 0.03, -0.08};
    real amplitudes[6] = '{CLEAN_GAIN_LOW, 6.0, 25.0, 120.0, 60.0, CLEAN_GAIN_HIGH};
    int ids[7];
    int id;
    int spikes;
    logic [31:0] data;
    real expected;
    real seen;
    real difference;
    start_run();
    reg_write(REG_CTRL, 32'h1);
    background_level = 0;
    clean_packets = 1;
    for (int k = 0; k < 7; k++) begin
      id = new_packet(masks[k], offsets[k], lengths[k], dopplers[k], residuals[k]);
      for (int beam = 0; beam < BEAMS; beam++) begin
        if (masks[k][beam]) begin
          pkt_amplitude[id][beam] = amplitudes[(beam + k) % 6];
          pkt_phase[id][beam] = 0.25 * ((beam + k) % 4) + random_real(0.02, 0.23);
        end
      end
      pkt_inject_mask[id] = masks[k];
      pkt_release_hold[id] = k != 0;
      ids[k] = id;
    end
    pkt_amplitude[ids[5]][0] = 60.0;
    for (int k = 0; k < 7; k++) begin
      launch(ids[k]);
    end
    u_beams.place_spikes(ids[5], 0, 2);
    spikes = pkt_spike_count[ids[5]];

    for (int k = 0; k < 7; k++) begin
      id = ids[k];
      pkt_release_hold[id] = 0;
      wait_tag(id, OUTCOME_DONE, 10000);

      // fine step against the residual Doppler
      reg_read(REG_FINE_STEP, data);
      expected = residuals[k] / real'(lengths[k]) * 16777216.0;
      seen = real'($signed(data[23:0]));
      if (seen - expected > 0.05 / real'(lengths[k]) * 16777216.0
          || expected - seen > 0.05 / real'(lengths[k]) * 16777216.0) begin
        fail($sformatf("tag %0d: FINE_STEP %0d, expected about %0d", pkt_tag[id], $rtoi(seen), $rtoi(expected)));
      end

      // amplitude code and phase of each masked beam
      for (int beam = 0; beam < BEAMS; beam++) begin
        if (masks[k][beam]) begin
          reg_read(REG_BEAM_PARAM + 12'(4 * beam), data);
          expected = 256.0 * pkt_amplitude[id][beam] / CORDIC_GAIN;
          seen = real'(data[31:16]);
          if (seen > expected * 1.05 + 2.0 || seen < expected * 0.95 - 2.0) begin
            fail($sformatf("tag %0d beam %0d: amplitude code %0d, expected about %0d", pkt_tag[id], beam,
                           data[31:16], $rtoi(expected)));
          end
          expected = pkt_phase[id][beam] - $floor(pkt_phase[id][beam]);
          seen = real'(data[15:0]) / 65536.0;
          difference = seen - expected;
          difference = difference - $floor(difference + 0.5);
          if (difference > 0.016 || difference < -0.016) begin
            fail($sformatf("tag %0d beam %0d: phase %.4f turns, expected about %.4f", pkt_tag[id], beam, seen,
                           expected));
          end
        end
      end
    end
    expect_reg(REG_CNT_SAT, 32'(spikes), '1, "CNT_SAT");
    finish_run(1);
  endtask

  // BEAM DISABLE
  // Register, queue and window cases of BEAM_DISABLE (Interface, 'Beam disable').
  // The bench gives each packet the bits that it must take in pkt_disabled, so
  // a disabled beam's samples must come out unchanged and its sums count for
  // nothing in the depth check.
  int disable_free;          // first sample that no beam disable packet uses
  int start_reference;       // clk cycles from acceptance to the first estimate beat, all beams committed
  int no_beam_start;         // clk cycles from acceptance to the start of a packet of no beams
  int hold_edges_met[2][2];  // sweep trials against the commit, by write that can add a beam and by edge 4 or 5

  task automatic set_disable(input logic [31:0] value);
    reg_write(REG_BEAM_DISABLE, value);
    note($sformatf("BEAM_DISABLE written %h, accepted on edge %0d", value, u_axi.write_accept_cycle));
  endtask

  task automatic wait_accepted(input int id, input int limit);
    int waited;
    waited = 0;
    while (pkt_descriptor_cycle[id] < 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("descriptor of tag %0d not accepted within %0d cycles", pkt_tag[id], limit));
        return;
      end
    end
  endtask

  task automatic wait_beam_sent(input int beam, input int count);
    int waited;
    waited = 0;
    while (sent_count[beam] < count) begin
      @(posedge clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("beam %0d did not reach %0d input samples (%0d)", beam, count, sent_count[beam]));
        return;
      end
    end
  endtask

  // Outcome that LAST_TAG gives with the packet's tag, or -1 when the tag never shows.
  task automatic read_outcome(input int id, input int limit, output int outcome);
    logic [31:0] data;
    int start;
    start = cycle;
    outcome = -1;
    while (cycle - start <= limit) begin
      reg_read(REG_LAST_TAG, data);
      if (data[7:0] === 8'(pkt_tag[id])) begin
        outcome = int'(data[9:8]);
        return;
      end
    end
  endtask

  function automatic int start_delay(input int id);
    return pkt_estimate_first[id] - pkt_descriptor_cycle[id];
  endfunction

  // After a time with no pass, a packet starts on the edge before rep_ready
  // rises for it. The source offers its first beat from the descriptor on, so
  // the beat is taken on the edge after that rise.
  function automatic int start_edge(input int id);
    return pkt_estimate_first[id] - 2;
  endfunction

  // A packet whose windows were not all usable must start as promptly as one
  // whose beams are all committed.
  function automatic void check_start(input int id, input string label);
    if (pkt_estimate_first[id] < 0 || pkt_descriptor_cycle[id] < 0) begin
      fail($sformatf("tag %0d (%s): never started", pkt_tag[id], label));
    end else if (start_reference >= 0 && start_delay(id) > start_reference) begin
      fail($sformatf("tag %0d (%s): first estimate beat %0d cycles after its descriptor, %0d with every beam committed",
                     pkt_tag[id], label, start_delay(id), start_reference));
    end
  endfunction

  // A clean packet in the beams of inject_mask, with its gains and phases at random.
  function automatic int plan_clean(input int mask, input int offset, input int length, input int inject_mask);
    int id;
    clean_packets = 1;
    id = new_packet(mask, offset, length, random_range(-4000, 4000), random_real(-0.1, 0.1));
    clean_packets = 0;
    set_random_beams(id, inject_mask, 8.0, 120.0);
    return id;
  endfunction

  // Offsets for the next packets, ahead of every beam.
  function automatic int free_offset(input int ahead);
    int offset;
    offset = 4 * ((most_sent() + ahead + 3) / 4);
    return offset > disable_free ? offset : disable_free;
  endfunction

  // BEAM_PARAM of a clean packet's beam within the bounds of the depth run.
  task automatic expect_beam_param(input int id, input int beam, input string label);
    logic [31:0] data;
    real expected;
    real seen;
    real difference;
    reg_read(REG_BEAM_PARAM + 12'(4 * beam), data);
    expected = 256.0 * pkt_amplitude[id][beam] / CORDIC_GAIN;
    seen = real'(data[31:16]);
    difference = real'(data[15:0]) / 65536.0 - (pkt_phase[id][beam] - $floor(pkt_phase[id][beam]));
    difference = difference - $floor(difference + 0.5);
    if (seen > expected * 1.05 + 2.0 || seen < expected * 0.95 - 2.0 || difference > 0.016 || difference < -0.016) begin
      fail($sformatf("%s: BEAM_PARAM %0d reads %h, expected amplitude about %0d and phase about %.4f from tag %0d",
                     label, beam, data, $rtoi(expected), pkt_phase[id][beam] - $floor(pkt_phase[id][beam]),
                     pkt_tag[id]));
    end
  endtask

  task automatic test_beam_disable();
    int stale;
    int held;
    start_run();
    watchdog_cycles = cycle + 130000;
    background_level = 0;
    start_reference = -1;
    check_disable_register();

    // Two packets near the start of the window wait until the beams have run
    // almost a window past them, so they are placed now and queued later.
    stale = plan_clean(6'h3F, 160, 128, 6'h3F);
    pkt_disabled[stale] = 6'h20;
    pkt_release_samples[stale] = 0;
    u_beams.place_packet(stale);
    held = plan(6'h1F, 304, 64, 6'h1F, 3.0, 30.0, 0.05);
    pkt_disabled[held] = 6'h01;
    pkt_cancel_delay[held] = 1500;
    pkt_release_mask[held] = 6'h1E;
    pkt_release_samples[held] = 4 * (304 / 4 + 1005);
    u_beams.place_packet(held);
    disable_free = 384;
    for (int beam = 0; beam < 5; beam++) begin
      beam_stop_at[beam] = 4 * (160 / 4 + 980);
    end

    check_disable_queue();
    check_all_disabled();
    check_disabled_uncommitted();
    check_disabled_stale(stale);
    check_disabled_hold(held);

    // The first sweeps against the commit run ahead of the boundary sweeps,
    // so that a fault of the start hold meets the beam that joins unchecked
    // before the boundary sweeps' failures reach the run's limit. The second
    // pair runs with beam 1's input on the other parity.
    hold_edges_met = '{'{0, 0}, '{0, 0}};
    sweep_write_at_ready(1, -1, 32'h0, 32'h0);
    sweep_write_at_ready(1, 2, 32'h04, 32'h0);
    beam_stop_at[2] = NEVER;
    check_disable_boundary();
    shift_input_phase(1);
    sweep_write_at_ready(1, -1, 32'h0, 32'h0);
    sweep_write_at_ready(1, 2, 32'h04, 32'h0);
    beam_stop_at[2] = NEVER;
    check_hold_edges_met();

    check_no_beam_replica_errors();
    finish_run(1);
  endtask

  // Reset value, read-back, strobes and both resets.
  task automatic check_disable_register();
    expect_reg(REG_BEAM_DISABLE, 32'h0, '1, "BEAM_DISABLE after reset");
    reg_write(REG_BEAM_DISABLE, 32'h0000_002A);
    expect_reg(REG_BEAM_DISABLE, 32'h0000_002A, '1, "BEAM_DISABLE after a write of 2A");
    reg_write(REG_BEAM_DISABLE, 32'hFFFF_FFD5);
    expect_reg(REG_BEAM_DISABLE, 32'h0000_0015, '1, "BEAM_DISABLE after a write of FFFFFFD5");
    reg_write(REG_BEAM_DISABLE, 32'hFFFF_FFC0);
    expect_reg(REG_BEAM_DISABLE, 32'h0, '1, "BEAM_DISABLE after a write of FFFFFFC0");
    reg_write(REG_BEAM_DISABLE, 32'h0000_003F);
    expect_reg(REG_BEAM_DISABLE, 32'h0000_003F, '1, "BEAM_DISABLE after a write of 3F");

    // only strobe bit 0 writes the register
    u_axi.write_strobe = 4'b1110;
    reg_write(REG_BEAM_DISABLE, 32'h0000_0000);
    u_axi.write_strobe = 4'hF;
    expect_reg(REG_BEAM_DISABLE, 32'h0000_003F, '1, "BEAM_DISABLE after a write of 0 with strobes 1110");
    u_axi.write_strobe = 4'b0001;
    reg_write(REG_BEAM_DISABLE, 32'hFFFF_FF12);
    u_axi.write_strobe = 4'hF;
    expect_reg(REG_BEAM_DISABLE, 32'h0000_0012, '1, "BEAM_DISABLE after a write of FFFFFF12 with strobes 0001");

    // the AXI reset keeps it, the core reset clears it
    pulse_resets(0, 1, RESET_CYCLES);
    expect_reg(REG_BEAM_DISABLE, 32'h0000_0012, '1, "BEAM_DISABLE after an AXI reset");
    pulse_resets(1, 0, RESET_CYCLES);
    expect_reg(REG_BEAM_DISABLE, 32'h0, '1, "BEAM_DISABLE after a core reset");
  endtask

  // Writes that meet packets at the head of the queue and in progress. A
  // packet takes the set that the register holds when it starts, so the packet
  // at the head takes the new set, whether the scheduler is stopped or the
  // packet waits for its windows. The packet in progress keeps the old set.
  task automatic check_disable_queue();
    logic [31:0] kept;
    int loading;
    int first;
    int second;
    int third;
    int early;
    int after_early;
    int running;
    int head;
    int behind;
    int after_write;
    int next;

    // BEAM_PARAM 0 from a packet of both beams
    reg_write(REG_CTRL, 32'h1);
    next = free_offset(64);
    loading = plan_clean(6'h03, next, 128, 6'h03);
    launch(loading);
    wait_tag(loading, OUTCOME_DONE, 3000);
    reg_read(REG_BEAM_PARAM, kept);
    reg_write(REG_CTRL, 32'h0);

    // scheduler stopped: the first descriptor is at the head, the second behind it
    next = free_offset(64);
    first = plan_clean(6'h03, next, 128, 6'h03);
    second = plan_clean(6'h03, next + 144, 128, 6'h03);
    third = plan_clean(6'h03, next + 288, 128, 6'h03);
    for (int id = first; id <= third; id++) begin
      pkt_disabled[id] = 6'h01;
      pkt_release_hold[id] = 1;
      launch(id);
    end
    disable_free = next + 432;
    wait_sent(pkt_offset[third] + 128);
    pkt_release_hold[first] = 0;
    wait_accepted(first, 200);
    wait_cycles(4);
    pkt_release_hold[second] = 0;
    wait_accepted(second, 200);
    wait_cycles(4);
    set_disable(32'h01);
    pkt_release_hold[third] = 0;
    wait_accepted(third, 200);
    if (pkt_estimate_first[first] >= 0) begin
      fail($sformatf("tag %0d started while CTRL.enable was 0", pkt_tag[first]));
    end
    reg_write(REG_CTRL, 32'h1);
    wait_tag(third, OUTCOME_DONE, 3000);
    expect_reg(REG_BEAM_PARAM, kept, '1, "BEAM_PARAM 0 after packets whose beam 0 was disabled at the head");
    expect_beam_param(third, 1, "beam 1 enabled throughout");

    // a descriptor waiting for its windows at the head
    next = free_offset(100);
    early = plan(6'h06, next, 256, 6'h06, 3.0, 30.0, 0.05);
    after_early = plan(6'h06, next + 272, 128, 6'h06, 3.0, 30.0, 0.05);
    pkt_disabled[early] = 6'h05;
    pkt_disabled[after_early] = 6'h05;
    pkt_release_samples[early] = 0;
    pkt_release_hold[after_early] = 1;
    launch(early);
    launch(after_early);
    disable_free = next + 400;
    wait_accepted(early, 200);
    wait_cycles(4);
    if (sent_count[1] >= next + 256 || sent_count[2] >= next + 256) begin
      fail($sformatf("bench: tag %0d was committed before BEAM_DISABLE was written", pkt_tag[early]));
    end
    set_disable(32'h05);
    if (pkt_estimate_first[early] >= 0) begin
      fail($sformatf("tag %0d started before its windows were committed", pkt_tag[early]));
    end
    pkt_release_hold[after_early] = 0;
    wait_tag(after_early, OUTCOME_DONE, 6000);

    // a packet in progress, one at the head and one behind it
    next = free_offset(64);
    running = plan_clean(6'h3F, next, 256, 6'h3F);
    head = plan(6'h3F, next + 272, 64, 6'h3F, 3.0, 30.0, 0.05);
    behind = plan(6'h3F, next + 352, 64, 6'h3F, 3.0, 30.0, 0.05);
    after_write = plan(6'h3F, next + 432, 64, 6'h3F, 3.0, 30.0, 0.05);
    pkt_disabled[running] = 6'h05;
    pkt_disabled[head] = 6'h0A;
    pkt_disabled[behind] = 6'h0A;
    pkt_disabled[after_write] = 6'h0A;
    for (int id = running; id <= after_write; id++) begin
      pkt_release_hold[id] = 1;
      launch(id);
    end
    disable_free = next + 512;
    wait_sent(pkt_offset[after_write] + 64);
    pkt_release_hold[running] = 0;
    while (pkt_estimate_first[running] < 0 && cycle < watchdog_cycles) begin
      wait_cycles(1);
    end
    pkt_release_hold[head] = 0;
    wait_accepted(head, 200);
    wait_cycles(4);
    pkt_release_hold[behind] = 0;
    wait_accepted(behind, 200);
    wait_cycles(4);
    set_disable(32'h0A);
    if (pkt_cancel_last[running] >= 0) begin
      fail($sformatf("bench: tag %0d finished before BEAM_DISABLE was answered", pkt_tag[running]));
    end
    pkt_release_hold[after_write] = 0;
    wait_tag(after_write, OUTCOME_DONE, 3000);
  endtask

  // A packet whose masked beams are all disabled runs as a packet of no beams,
  // and the next packet takes its own streams. A descriptor whose mask is empty
  // as sent stays a descriptor error and takes no stream.
  task automatic check_all_disabled();
    logic [31:0] kept[BEAMS];
    int far;
    int in_window;
    int normal;
    int empty;
    int last;
    int short_cancel;
    int short_estimate;
    int after_errors;
    int next;
    int outcome;
    set_disable(32'h0F);
    for (int beam = 0; beam < BEAMS; beam++) begin
      reg_read(REG_BEAM_PARAM + 12'(4 * beam), kept[beam]);
    end

    // far ahead of every window, so it must not wait
    far = new_packet(6'h0F, 4 * ((most_sent() + 16000) / 4), 1024, random_range(-4000, 4000), 0.0);
    pkt_disabled[far] = 6'h0F;
    pkt_release_samples[far] = 0;
    launch(far);
    wait_accepted(far, 200);
    read_outcome(far, 3000, outcome);
    if (outcome != OUTCOME_DONE) begin
      fail($sformatf("tag %0d with every masked beam disabled: LAST_TAG outcome %0d, expected %0d", pkt_tag[far],
                     outcome, OUTCOME_DONE));
    end
    wait_streams(far, 3000);
    expect_reg(REG_FINE_STEP, 32'(NO_BEAM_FINE_STEP_1024), 32'h00FF_FFFF, "FINE_STEP after a packet of no beams, L = 1,024");
    for (int beam = 0; beam < BEAMS; beam++) begin
      expect_reg(REG_BEAM_PARAM + 12'(4 * beam), kept[beam], '1,
                 $sformatf("BEAM_PARAM %0d after a packet of no beams", beam));
    end
    expect_reg(REG_CNT_DONE, expected_count(OUTCOME_DONE), '1, "CNT_DONE after a packet of no beams");
    expect_reg(REG_CNT_DESC_ERR, 32'h0, '1, "CNT_DESC_ERR after a packet of no beams");

    // in the window with its signal, then normal packets around an empty mask
    next = free_offset(64);
    in_window = plan(6'h0F, next, 64, 6'h0F, 3.0, 30.0, 0.05);
    normal = plan(6'h30, next + 80, 128, 6'h30, 3.0, 30.0, 0.05);
    empty = new_packet(6'h00, next + 224, 64, 0, 0.0);
    last = plan(6'h11, next + 240, 64, 6'h11, 3.0, 30.0, 0.05);
    pkt_disabled[in_window] = 6'h0F;
    pkt_disabled[normal] = 6'h0F;
    pkt_disabled[empty] = 6'h0F;
    pkt_disabled[last] = 6'h0F;
    pkt_outcome[empty] = OUTCOME_DESCRIPTOR;
    pkt_release_samples[empty] = 0;
    launch(in_window);
    launch(normal);
    launch(empty);
    launch(last);
    disable_free = next + 320;
    wait_tag(in_window, OUTCOME_DONE, 6000);
    wait_tag(normal, OUTCOME_DONE, 3000);
    if (pkt_cancel_last[in_window] < pkt_descriptor_cycle[normal] - 8) begin
      start_reference = start_delay(normal);
      note($sformatf("tag %0d started %0d cycles after its descriptor", pkt_tag[normal], start_reference));
    end else begin
      fail($sformatf("bench: tag %0d was not accepted into an idle queue", pkt_tag[normal]));
    end
    check_start(far, "every masked beam disabled, far ahead of the windows");
    no_beam_start = start_edge(far) - pkt_descriptor_cycle[far];
    wait_tag(last, OUTCOME_DONE, 3000);
    expect_reg(REG_CNT_DESC_ERR, 32'h1, '1, "CNT_DESC_ERR after an empty mask with beams disabled");

    // replica errors: a short cancel stream of no beams, a short estimate
    // stream with beams disabled, and a normal packet after them
    next = free_offset(64);
    short_cancel = plan(6'h0F, next, 64, 6'h0F, 3.0, 30.0, 0.05);
    short_estimate = plan(6'h33, next + 80, 64, 6'h33, 3.0, 30.0, 0.05);
    after_errors = plan(6'h30, next + 160, 64, 6'h30, 3.0, 30.0, 0.05);
    pkt_fault[short_cancel] = FAULT_CANCEL_SHORT;
    pkt_fault_beats[short_cancel] = 15;
    pkt_fault[short_estimate] = FAULT_EARLY_LAST;
    pkt_fault_beats[short_estimate] = 10;
    for (int id = short_cancel; id <= after_errors; id++) begin
      pkt_disabled[id] = 6'h0F;
      pkt_outcome[id] = id == after_errors ? OUTCOME_DONE : OUTCOME_REPLICA;
      launch(id);
    end
    disable_free = next + 240;
    wait_tag(short_cancel, OUTCOME_REPLICA, 3000);
    wait_tag(short_estimate, OUTCOME_REPLICA, 3000);
    wait_tag(after_errors, OUTCOME_DONE, 3000);
    expect_reg(REG_CNT_REP_ERR, 32'h2, '1, "CNT_REP_ERR after replica errors with beams disabled");
    expect_reg(REG_CNT_DONE, expected_count(OUTCOME_DONE), '1, "CNT_DONE after replica errors with beams disabled");
  endtask

  // A disabled beam that never commits the packet neither delays nor drops it.
  task automatic check_disabled_uncommitted();
    int id;
    int next;
    next = free_offset(64);
    id = plan(6'h3F, next, 128, 6'h3F, 3.0, 30.0, 0.05);
    pkt_disabled[id] = 6'h10;
    pkt_release_mask[id] = 6'h2F;
    disable_free = next + 144;
    beam_stop_at[4] = next + 96;
    reg_write(REG_WAIT_LIMIT, 1000);
    set_disable(32'h10);
    launch(id);
    wait_tag(id, OUTCOME_DONE, 3000);
    if (sent_count[4] >= next + 128) begin
      fail($sformatf("bench: beam 4 committed tag %0d", pkt_tag[id]));
    end
    check_start(id, "beam 4 disabled and never committed");
    expect_reg(REG_CNT_TIMEOUT, 32'h0, '1, "CNT_TIMEOUT after a packet with beam 4 disabled and never committed");
    beam_stop_at[4] = beam_stop_at[0];
  endtask

  // The edge of the decision against a BEAM_DISABLE write. Each trial moves
  // the descriptor one cycle against the write. In the first two sweeps the
  // descriptor lies far ahead of the windows and masks one beam, so with that
  // beam in its set it waits, and without it it is a packet of no beams and
  // starts at once. The first sweep disables the beam of a waiting packet, and
  // the write must start it no earlier than the new set allows: on the sixth
  // edge after the write when some bit was set before it. The second sweep
  // enables the beam of a packet of no beams. A packet that would start by the
  // third edge after the write must start then, and any later one must wait
  // and time out. In the third sweep the write changes only beams outside the
  // mask of a committed packet, which must start when it would without the
  // write, unless some bit was set before it and that start falls on the
  // fourth or fifth edge after it.
  localparam int DISABLE_SWEEP_TRIALS = 15;

  task automatic check_disable_boundary();
    int apart[3][DISABLE_SWEEP_TRIALS];
    int first_shift[3] = '{9, 12, 15};
    int outcome;
    int beam;
    int other;
    int far_offset;
    int idle_offset;
    int committed_start;
    int others;
    int old_bits;
    int new_bits;
    int id;
    int write_edge;
    int natural;
    int started;
    int earliest;
    int latest;
    int held;
    int dones;
    int timeouts;
    string label;
    far_offset = 4 * ((most_sent() + 16000) / 4);
    idle_offset = free_offset(0);
    disable_free = idle_offset + 80;
    committed_start = start_reference - 2;
    held = 0;
    for (int direction = 0; direction < 3; direction++) begin
      dones = 0;
      timeouts = 0;
      reg_write(REG_WAIT_LIMIT, direction == 1 ? 64 : 4000);
      if (direction == 2) begin
        wait_sent(idle_offset + 64);

        // The delay of a committed packet depends on its context, so it is
        // measured here on one that no write meets.
        set_disable(32'h0);
        id = new_packet(1 << 3, idle_offset, 64, random_range(-4000, 4000), 0.0);
        pkt_release_samples[id] = 0;
        wait_cycles(20);
        @(posedge axi_clk_out);
        wait_cycles(20 + first_shift[direction]);
        descriptor_fifo.push_back(id);
        wait_accepted(id, 100);
        wait_tag(id, OUTCOME_DONE, 3000);
        wait_streams(id, 3000);
        committed_start = start_edge(id) - pkt_descriptor_cycle[id];
      end
      for (int trial = 0; trial < DISABLE_SWEEP_TRIALS; trial++) begin
        beam = (trial + 3 * direction) % BEAMS;
        other = (beam + 1 + trial % 5) % BEAMS;
        others = trial % 2 == 0 && direction != 1 ? 0 : random_range(1, 63) & ~(1 << beam);
        if (direction == 0) begin
          old_bits = others;
          new_bits = old_bits | (1 << beam);
        end else if (direction == 1) begin
          old_bits = others | (1 << beam);
          new_bits = others;
        end else begin
          old_bits = others;
          new_bits = old_bits ^ (1 << other);
        end
        id = new_packet(1 << beam, direction == 2 ? idle_offset : far_offset, 64, random_range(-4000, 4000), 0.0);
        pkt_release_samples[id] = 0;
        set_disable(old_bits);
        wait_cycles(20);
        @(posedge axi_clk_out);
        fork
          begin
            wait_cycles(20);
            set_disable(new_bits);
          end
          begin
            wait_cycles(first_shift[direction] + trial);
            descriptor_fifo.push_back(id);
          end
        join
        wait_accepted(id, 100);
        write_edge = u_axi.write_accept_cycle;
        apart[direction][trial] = pkt_descriptor_cycle[id] - write_edge;
        natural = pkt_descriptor_cycle[id] + (direction == 2 ? committed_start : no_beam_start) - write_edge;
        pkt_disabled[id] = direction == 1 && natural <= DISABLE_OLD_UNTIL ? old_bits : new_bits;
        pkt_outcome[id] = ((pkt_disabled[id] >> beam) & 1) != 0 || direction == 2 ? OUTCOME_DONE : OUTCOME_TIMEOUT;
        read_outcome(id, 6000, outcome);
        wait_streams(id, 6000);
        started = outcome == OUTCOME_DONE ? start_edge(id) - write_edge : -1000;
        label = $sformatf("tag %0d, beam %0d, a write of BEAM_DISABLE from %h to %h, descriptor accepted %0d edges after the write, start without the write %0d edges after it",
                          pkt_tag[id], beam, old_bits, new_bits, apart[direction][trial], natural);
        note($sformatf("%s: outcome %0d, started %0d edges after the write", label, outcome, started));
        dones += outcome == OUTCOME_DONE;
        timeouts += outcome == OUTCOME_TIMEOUT;

        // edges on which the packet may start
        earliest = natural;
        latest = natural;
        if (direction == 0) begin
          earliest = old_bits != 0 ? DISABLE_NEW_FROM : DISABLE_OLD_UNTIL + 1;
          earliest = natural > earliest ? natural : earliest;
          latest = natural > DISABLE_NEW_FROM ? natural : DISABLE_NEW_FROM;
        end else if (old_bits != 0 && natural > DISABLE_OLD_UNTIL && natural < DISABLE_NEW_FROM) begin
          earliest = DISABLE_NEW_FROM;
          latest = DISABLE_NEW_FROM;
        end
        held += old_bits != 0 && natural < DISABLE_NEW_FROM && (direction == 0 || natural > DISABLE_OLD_UNTIL);
        if (outcome != pkt_outcome[id]) begin
          fail($sformatf("%s: LAST_TAG outcome %0d, expected %0d", label, outcome, pkt_outcome[id]));
        end else if (outcome == OUTCOME_DONE && (started < earliest || started > latest)) begin
          fail($sformatf("%s: started %0d edges after the write, expected %0d to %0d", label, started, earliest,
                         latest));
        end
        if (trial > 0 && apart[direction][trial] != apart[direction][trial - 1] + 1) begin
          fail($sformatf("descriptor accepted %0d cycles after the BEAM_DISABLE write in one trial and %0d in the next",
                         apart[direction][trial - 1], apart[direction][trial]));
        end
      end
      if (direction == 1 && (dones == 0 || timeouts == 0)) begin
        fail($sformatf("the sweep that enables a beam did not cross the write: %0d packets done and %0d timed out",
                       dones, timeouts));
      end
    end
    if (held == 0) begin
      fail("no sweep met a start held back by a write made while some bit was set");
    end
    $display("BEAM_DISABLE write: a packet of no beams starts %0d edges after its descriptor and a committed one %0d, the sweeps met %0d held starts",
             no_beam_start, committed_start, held);
  endtask

  // A disabled beam that has evicted the packet neither delays nor drops it,
  // and its window still shows as filled.
  task automatic check_disabled_stale(input int id);
    logic [31:0] kept;
    for (int beam = 0; beam < 5; beam++) begin
      wait_beam_sent(beam, beam_stop_at[beam]);
    end
    wait_beam_sent(5, 4 * (pkt_offset[id] / 4 + 1040));
    reg_write(REG_WAIT_LIMIT, 1000);
    set_disable(32'h20);
    expect_reg(REG_STATUS, 32'h0020_0000, 32'h003F_0000, "STATUS filled windows with beam 5 alone filled and disabled");
    reg_read(REG_BEAM_PARAM + 12'(4 * 5), kept);
    descriptor_fifo.push_back(id);
    wait_tag(id, OUTCOME_DONE, 3000);
    check_start(id, "beam 5 disabled and evicted");
    expect_reg(REG_BEAM_PARAM + 12'(4 * 5), kept, '1, "BEAM_PARAM 5 after a packet with beam 5 disabled");
    expect_reg(REG_CNT_STALE, 32'h0, '1, "CNT_STALE after a packet with beam 5 disabled and evicted");
    for (int beam = 0; beam < 5; beam++) begin
      beam_stop_at[beam] = NEVER;
    end
  endtask

  // The masked beams hold their ingest while the cancel stream is late, and
  // the disabled beam goes on.
  task automatic check_disabled_hold(input int id);
    int evicting;
    set_disable(32'h01);
    descriptor_fifo.push_back(id);
    while (pkt_cancel_first[id] < 0 && cycle < watchdog_cycles) begin
      wait_cycles(1);
    end
    evicting = 4 * (pkt_offset[id] / 4 + WINDOW_WORDS);
    for (int beam = 1; beam < 5; beam++) begin
      if (sent_count[beam] > evicting + 4) begin
        fail($sformatf("beam %0d took %0d samples before the late cancel stream of tag %0d, past its eviction hold at %0d",
                       beam, sent_count[beam], pkt_tag[id], evicting));
      end
    end
    if (sent_count[0] < evicting + 200) begin
      fail($sformatf("beam 0, disabled for tag %0d, took only %0d samples while its cancel stream was late, %0d to evict its first word",
                     pkt_tag[id], sent_count[0], evicting));
    end
    wait_tag(id, OUTCOME_DONE, 3000);
  endtask

  // A write of BEAM_DISABLE against a packet that becomes ready at the head on
  // a cycle that the bench sets: the last sample of beam ready, held back at
  // the source, commits the packet. Beam early is masked, stopped inside the
  // packet and never commits it. Each trial moves the write one cycle against
  // that sample, and the start that the packet has without a write is
  // measured first. A start on the third edge after the write or earlier
  // takes the old set, and from the sixth the new one, which waits for the
  // early beam and times out. After a write made while some bit was set no
  // packet starts on the fourth or fifth edge. The outcome is known only after
  // the trial, so a sweep whose write can add a beam carries a signal in the
  // early beam alone, which must come out unchanged either way.
  localparam int READY_SWEEP_TRIALS = 12;

  task automatic sweep_write_at_ready(input int ready, input int early, input logic [31:0] old_bits,
                                      input logic [31:0] new_bits);
    logic [31:0] kept;
    logic [31:0] data;
    int mask;
    int id;
    int offset;
    int reference;
    int last_cycle;
    int write_edge;
    int natural;
    int started;
    int outcome;
    int expected;
    int write_delay;
    int next_free;
    int seen[3];
    bit joins;
    string label;
    mask = 1 << ready;
    if (early >= 0) begin
      mask |= 1 << early;
    end
    joins = ((old_bits & ~new_bits) & mask) != 0;
    reg_write(REG_WAIT_LIMIT, 100);
    if (early >= 0) begin
      reg_read(REG_BEAM_PARAM + 12'(4 * early), kept);
    end
    reference = -1;
    next_free = 0;
    seen = '{0, 0, 0};
    for (int trial = -1; trial < READY_SWEEP_TRIALS; trial++) begin
      set_disable(old_bits);

      // placed just ahead of the swept beams, which may lag the others
      offset = sent_count[ready];
      if (early >= 0 && sent_count[early] > offset) begin
        offset = sent_count[early];
      end
      offset = 4 * ((offset + 48 + 3) / 4);
      if (offset < next_free) begin
        offset = next_free;
      end
      next_free = offset + 80;
      if (disable_free < next_free) begin
        disable_free = next_free;
      end
      id = plan(mask, offset, 64, joins ? 1 << early : mask, 3.0, 30.0, 0.05);
      pkt_release_samples[id] = 0;
      pkt_disabled[id] = old_bits;
      u_beams.place_packet(id);
      beam_stop_at[ready] = offset + 63;
      if (early >= 0 && beam_stop_at[early] == NEVER) begin
        beam_stop_at[early] = offset + 32;
      end
      wait_beam_sent(ready, offset + 63);
      descriptor_fifo.push_back(id);
      wait_accepted(id, 200);
      wait_cycles(12);

      // release of the last sample against the write
      write_delay = reference < 0 ? 0 : 16 + reference - trial;
      last_cycle = -1;
      write_edge = -1;
      @(posedge axi_clk_out);
      fork
        begin
          wait_cycles(16);
          beam_stop_at[ready] = NEVER;
          while (sent_count[ready] < offset + 64) begin
            @(posedge clk);
          end
          last_cycle = cycle;
        end
        begin
          if (trial >= 0) begin
            wait_cycles(write_delay > 0 ? write_delay : 0);
            set_disable(new_bits);
            write_edge = u_axi.write_accept_cycle;
          end
        end
      join
      read_outcome(id, 1500, outcome);
      wait_streams(id, 1500);
      started = outcome == OUTCOME_DONE ? start_edge(id) - last_cycle : -1000;
      if (trial < 0) begin
        reference = started;
        note($sformatf("tag %0d starts %0d edges after its last sample with no write", pkt_tag[id], reference));
        if (outcome != OUTCOME_DONE) begin
          fail($sformatf("tag %0d with BEAM_DISABLE %h held: LAST_TAG outcome %0d, expected %0d", pkt_tag[id],
                         old_bits, outcome, OUTCOME_DONE));
        end
        continue;
      end

      // outcome by the edge of the start without the write
      natural = last_cycle + reference - write_edge;
      expected = OUTCOME_DONE;
      if (joins && natural > DISABLE_OLD_UNTIL) begin
        expected = OUTCOME_TIMEOUT;
      end
      seen[natural <= DISABLE_OLD_UNTIL ? 0 : natural < DISABLE_NEW_FROM ? 1 : 2]++;
      if (natural > DISABLE_OLD_UNTIL && natural < DISABLE_NEW_FROM) begin
        hold_edges_met[joins][natural - DISABLE_OLD_UNTIL - 1]++;
      end
      pkt_outcome[id] = expected;
      label = $sformatf("tag %0d, BEAM_DISABLE written from %h to %h, start without the write %0d edges after it",
                        pkt_tag[id], old_bits, new_bits, natural);
      note($sformatf("%s: outcome %0d, started %0d edges after the write", label, outcome,
                     outcome == OUTCOME_DONE ? start_edge(id) - write_edge : -1));
      if (early >= 0) begin
        reg_read(REG_BEAM_PARAM + 12'(4 * early), data);
        if (data !== kept) begin
          fail($sformatf("%s: BEAM_PARAM %0d changed from %h to %h, so the packet ran in beam %0d before its window was committed",
                         label, early, kept, data, early));
        end
      end
      if (outcome != expected) begin
        fail($sformatf("%s: LAST_TAG outcome %0d, expected %0d", label, outcome, expected));
      end else if (outcome == OUTCOME_DONE && started != reference) begin
        fail($sformatf("%s: started %0d edges after its last sample, %0d with no write", label, started, reference));
      end
    end
    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0) begin
      fail($sformatf("bench: the write of BEAM_DISABLE from %h to %h met %0d, %0d and %0d starts up to the third edge, on the fourth or fifth and later",
                     old_bits, new_bits, seen[0], seen[1], seen[2]));
    end
    $display("BEAM_DISABLE written from %h to %h: start %0d edges after the last sample, %0d, %0d and %0d trials up to the third edge, on the fourth or fifth and later",
             old_bits, new_bits, reference, seen[0], seen[1], seen[2]);
  endtask

  // Parity of a beam's input handshakes against the rising edges of axi_clk.
  function automatic int input_parity(input int beam);
    return (u_beams.last_accept_cycle[beam] - axi_edge_cycle) & 1;
  endfunction

  // A write is accepted on an axi_clk edge and the commit that releases the
  // packet follows the beam's input, whose ready is offered every 4 cycles, so
  // a sweep against the commit meets only one parity of start edges. The
  // bench moves the beam's input by one clk cycle: it holds the beam's
  // residual output until the input stops at the end of a word, and lets it go
  // one cycle later on each attempt until the input has changed parity.
  task automatic shift_input_phase(input int beam);
    int first_parity;
    int last;
    first_parity = input_parity(beam);
    for (int attempt = 0; attempt < 4 && input_parity(beam) == first_parity; attempt++) begin
      residual_hold[beam] = 1;
      last = -1;
      for (int waited = 0; sent_count[beam] != last && waited < 200; waited++) begin
        last = sent_count[beam];
        wait_cycles(12);
      end
      @(posedge axi_clk_out);
      wait_cycles(attempt);
      residual_hold[beam] = 0;
      wait_beam_sent(beam, last + 8);
    end
    if (input_parity(beam) == first_parity) begin
      fail($sformatf("bench: beam %0d takes its input on the same parity against axi_clk after its residual was held",
                     beam));
    end
    note($sformatf("beam %0d input moved to parity %0d against axi_clk", beam, input_parity(beam)));
  endtask

  // starts on the fourth and fifth edges, both parities
  task automatic check_hold_edges_met();
    for (int joins = 0; joins < 2; joins++) begin
      for (int edge_index = 0; edge_index < 2; edge_index++) begin
        if (hold_edges_met[joins][edge_index] == 0) begin
          fail($sformatf("bench: no sweep against the commit %s met a start on edge %0d after the write",
                         joins ? "that enables a beam" : "with 0 written", DISABLE_OLD_UNTIL + 1 + edge_index));
        end
      end
    end
    $display("BEAM_DISABLE writes against the commit: %0d and %0d trials on the fourth and fifth edges with 0 written, %0d and %0d with a beam enabled",
             hold_edges_met[0][0], hold_edges_met[0][1], hold_edges_met[1][0], hold_edges_met[1][1]);
  endtask

  // Replica errors in packets whose masked beams are all disabled, each
  // followed by a clean packet that must take its own streams.
  task automatic check_no_beam_replica_errors();
    int faults[3] = '{FAULT_EARLY_LAST, FAULT_MISSING_LAST, FAULT_CANCEL_SHORT};
    int masks[3] = '{6'h03, 6'h05, 6'h0F};
    logic [31:0] kept[BEAMS];
    logic [31:0] done_before;
    logic [31:0] errors_before;
    int error_id;
    int normal_id;
    int next;
    set_disable(32'h0F);
    reg_read(REG_CNT_DONE, done_before);
    reg_read(REG_CNT_REP_ERR, errors_before);
    for (int beam = 0; beam < BEAMS; beam++) begin
      reg_read(REG_BEAM_PARAM + 12'(4 * beam), kept[beam]);
    end
    for (int k = 0; k < 3; k++) begin
      next = free_offset(64);
      error_id = plan(masks[k], next, 64, masks[k], 3.0, 30.0, 0.05);
      normal_id = plan_clean(6'h30, next + 80, 128, 6'h30);
      disable_free = next + 224;
      pkt_disabled[error_id] = 6'h0F;
      pkt_disabled[normal_id] = 6'h0F;
      pkt_fault[error_id] = faults[k];
      pkt_fault_beats[error_id] = 10;
      pkt_outcome[error_id] = OUTCOME_REPLICA;
      pkt_release_samples[error_id] = 0;
      pkt_release_hold[normal_id] = 1;
      launch(error_id);
      launch(normal_id);
      wait_tag(error_id, OUTCOME_REPLICA, 3000);
      for (int beam = 0; beam < 4; beam++) begin
        expect_reg(REG_BEAM_PARAM + 12'(4 * beam), kept[beam], '1,
                   $sformatf("BEAM_PARAM %0d after a replica error of no beams, fault %0d", beam, faults[k]));
      end
      pkt_release_hold[normal_id] = 0;
      wait_tag(normal_id, OUTCOME_DONE, 10000);
      expect_reg(REG_CNT_REP_ERR, errors_before + 32'(k + 1), '1,
                 $sformatf("CNT_REP_ERR after a replica error of no beams, fault %0d", faults[k]));
      expect_reg(REG_CNT_DONE, done_before + 32'(k + 1), '1,
                 $sformatf("CNT_DONE after a replica error of no beams and a good packet, fault %0d", faults[k]));
    end
    expect_reg(REG_CNT_DESC_ERR, expected_count(OUTCOME_DESCRIPTOR), '1, "CNT_DESC_ERR after replica errors of no beams");
    set_disable(32'h0);
  endtask

  // The design's own assertions are held off until the first reset has gone
  // through the synchronizers, because its state is random or X before that.
  initial begin
    $assertoff;
  end

  // DISPATCH
  task automatic run_test(input string name);
    case (name)
      "workload":       test_workload();
      "back_to_back":   test_back_to_back();
      "offsets":        test_offsets();
      "alignment":      test_alignment();
      "descriptors":    test_descriptors();
      "backpressure":   test_backpressure();
      "replica_errors": test_replica_errors();
      "registers":      test_registers();
      "core_reset":     test_core_reset();
      "axi_reset":      test_axi_reset();
      "resets":         test_resets();
      "depth":          test_depth();
      "wrap":           test_wrap();
      "exact":          u_exact.run();
      "beam_disable":   test_beam_disable();
      default: begin
        $display("BENCH FAIL: unknown test '%s'", name);
        $finish;
      end
    endcase
  endtask

  // A test returns only when +also names one to follow it.
  initial begin
    next_test = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("also=%s", next_test));
    run_test(test_name);
    run_test(test_name);
  end

endmodule
