// Six-beam joint interference canceller.
`ifndef SIC_LANES
`define SIC_LANES 4
`endif

module sic_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  output logic         axi_clk_out,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out,

  // BEAM SAMPLES AND RESIDUALS
  input  logic [5:0]   beam_in_valid,
  output logic [5:0]   beam_in_ready,
  input  logic [191:0] beam_in_data,
  output logic [5:0]   res_out_valid,
  input  logic [5:0]   res_out_ready,
  output logic [191:0] res_out_data,

  // DESCRIPTORS AND REPLICA
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  input  logic         rep_valid,
  output logic         rep_ready,
  input  logic         rep_last,
  input  logic [63:0]  rep_data,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // Lanes per beam. The partitions take the same count from the macro, so
  // that their instances carry no parameter.
  localparam int LANES = `SIC_LANES;

  // CLOCKS AND RESETS
  logic          axi_clk;
  logic          core_sync_n;
  logic [3:0]    core_delay_q;
  logic          core_reset_n;
  logic          slave_core_ready;
  logic          axi_reset_n;

  // DESCRIPTORS AND SCHEDULING
  logic          head_valid;
  logic [57:0]   head_data;
  logic          pop;
  logic [4:0]    queue_level;
  logic          enable;
  logic [19:0]   wait_limit;
  logic [5:0]    beam_disable;
  logic          beam_disable_settling;
  logic          scheduler_busy;

  // REPLICA AND PASS COMMAND
  logic          beat_valid;
  logic          beat_last;
  logic          forward;
  logic          filler;
  logic [5:0]    cmd_valid;
  logic          cmd_pass;
  logic [15:0]   cmd_offset;
  logic [11:0]   cmd_length;
  logic [23:0]   cmd_step;
  logic [95:0]   cmd_phase;
  logic [95:0]   cmd_amplitude;
  logic          strip_rep_valid;
  logic [63:0]   strip_rep_data;
  logic [5:0]    strip_cmd_valid;
  logic          strip_cmd_pass;
  logic [15:0]   strip_cmd_offset;
  logic [11:0]   strip_cmd_length;
  logic [23:0]   strip_cmd_step;
  logic [95:0]   strip_cmd_phase;
  logic [95:0]   strip_cmd_amplitude;
  logic [31:0]   replica_energy;

  // PARTITION PINS
  logic [5:0]    beam_rep_valid;
  logic [383:0]  beam_rep_data;
  logic [5:0]    beam_cmd_valid;
  logic [5:0]    beam_cmd_pass;
  logic [95:0]   beam_cmd_offset;
  logic [71:0]   beam_cmd_length;
  logic [143:0]  beam_cmd_step;
  logic [95:0]   beam_cmd_phase;
  logic [95:0]   beam_cmd_amplitude;
  logic [5:0]    beam_corr_valid;
  logic [383:0]  beam_corr_data;
  logic [83:0]   beam_win_count;
  logic [5:0]    beam_win_full;
  logic [5:0]    beam_stat_busy;
  logic [5:0]    beam_stat_saturated;

  // FIRST RETURN STAGE
  logic [5:0]    return_corr_valid;
  logic [383:0]  return_corr_data;
  logic [83:0]   return_win_count;
  logic [5:0]    return_win_full;
  logic [5:0]    return_stat_busy;
  logic [5:0]    return_stat_saturated;

  // ESTIMATOR
  logic [5:0]    packet_mask;
  logic          sums_clear;
  logic          sums_complete;
  logic [767:0]  sums;
  logic          estimator_start;
  logic          estimator_done;
  logic [23:0]   fine_step;
  logic [23:0]   cancel_step;
  logic [95:0]   estimator_phase;
  logic [95:0]   estimator_amplitude;

  // REGISTER ACCESS AND EVENTS
  logic          request;
  logic          request_write;
  logic [9:0]    request_address;
  logic [31:0]   request_data;
  logic [3:0]    request_strobe;
  logic          acknowledge;
  logic [31:0]   read_data;
  logic          event_done;
  logic          event_stale;
  logic          event_timeout;
  logic          event_desc_error;
  logic          event_rep_error;
  logic          tag_valid;
  logic [9:0]    tag_record;
  logic          param_valid;

  // CLOCKS
  clock_divider u_clock_divider (
    .clk         (clk),
    .test_mode   (test_mode),
    .divided_clk (axi_clk)
  );

  assign axi_clk_out = axi_clk;

  // RESETS
  // The core stays out of reset for four cycles after the slave is told, so
  // the slave can close its transfer first. The slave keeps the core in
  // reset until the delayed copy has also been released.
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_delay_q <= {core_delay_q[2:0], core_sync_n};
  end

  assign core_reset_n = core_delay_q[3] | test_mode;
  assign slave_core_ready = core_sync_n & core_reset_n;

  reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  // DESCRIPTOR QUEUE
  descriptor_queue u_descriptor_queue (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data[57:0]),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop),
    .level      (queue_level)
  );

  // SCHEDULER
  scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .enable              (enable),
    .wait_limit          (wait_limit),
    .beam_disable        (beam_disable),
    .beam_disable_settling (beam_disable_settling),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .pop                 (pop),
    .win_count           (return_win_count),
    .rep_valid           (rep_valid),
    .rep_last            (rep_last),
    .rep_ready           (rep_ready),
    .beat_valid          (beat_valid),
    .beat_last           (beat_last),
    .forward             (forward),
    .filler              (filler),
    .cmd_valid           (cmd_valid),
    .cmd_pass            (cmd_pass),
    .cmd_offset          (cmd_offset),
    .cmd_length          (cmd_length),
    .cmd_step            (cmd_step),
    .cmd_phase           (cmd_phase),
    .cmd_amplitude       (cmd_amplitude),
    .packet_mask         (packet_mask),
    .sums_clear          (sums_clear),
    .sums_complete       (sums_complete),
    .estimator_start     (estimator_start),
    .estimator_done      (estimator_done),
    .estimator_step      (cancel_step),
    .estimator_phase     (estimator_phase),
    .estimator_amplitude (estimator_amplitude),
    .event_done          (event_done),
    .event_stale         (event_stale),
    .event_timeout       (event_timeout),
    .event_desc_error    (event_desc_error),
    .event_rep_error     (event_rep_error),
    .tag_valid           (tag_valid),
    .tag_record          (tag_record),
    .param_valid         (param_valid),
    .busy                (scheduler_busy)
  );

  // REPLICA BROADCAST
  replica_broadcast u_replica_broadcast (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .rep_valid           (rep_valid),
    .rep_ready           (rep_ready),
    .rep_last            (rep_last),
    .rep_data            (rep_data),
    .beat_valid          (beat_valid),
    .beat_last           (beat_last),
    .forward             (forward),
    .filler              (filler),
    .cmd_valid           (cmd_valid),
    .cmd_pass            (cmd_pass),
    .cmd_offset          (cmd_offset),
    .cmd_length          (cmd_length),
    .cmd_step            (cmd_step),
    .cmd_phase           (cmd_phase),
    .cmd_amplitude       (cmd_amplitude),
    .strip_rep_valid     (strip_rep_valid),
    .strip_rep_data      (strip_rep_data),
    .strip_cmd_valid     (strip_cmd_valid),
    .strip_cmd_pass      (strip_cmd_pass),
    .strip_cmd_offset    (strip_cmd_offset),
    .strip_cmd_length    (strip_cmd_length),
    .strip_cmd_step      (strip_cmd_step),
    .strip_cmd_phase     (strip_cmd_phase),
    .strip_cmd_amplitude (strip_cmd_amplitude),
    .replica_energy      (replica_energy)
  );

  // PARTITION STAGES
  for (genvar p = 0; p < 6; p++) begin : g_partition
    partition_stage u_stage (
      .clk               (clk),
      .rst_n             (core_reset_n),
      .rep_valid_in      (strip_rep_valid),
      .rep_data_in       (strip_rep_data),
      .cmd_valid_in      (strip_cmd_valid[p]),
      .cmd_pass_in       (strip_cmd_pass),
      .cmd_offset_in     (strip_cmd_offset),
      .cmd_length_in     (strip_cmd_length),
      .cmd_step_in       (strip_cmd_step),
      .cmd_phase_in      (strip_cmd_phase[16*p +: 16]),
      .cmd_amplitude_in  (strip_cmd_amplitude[16*p +: 16]),
      .rep_valid         (beam_rep_valid[p]),
      .rep_data          (beam_rep_data[64*p +: 64]),
      .cmd_valid         (beam_cmd_valid[p]),
      .cmd_pass          (beam_cmd_pass[p]),
      .cmd_offset        (beam_cmd_offset[16*p +: 16]),
      .cmd_length        (beam_cmd_length[12*p +: 12]),
      .cmd_step          (beam_cmd_step[24*p +: 24]),
      .cmd_phase         (beam_cmd_phase[16*p +: 16]),
      .cmd_amplitude     (beam_cmd_amplitude[16*p +: 16]),
      .corr_valid_in     (beam_corr_valid[p]),
      .corr_data_in      (beam_corr_data[64*p +: 64]),
      .win_count_in      (beam_win_count[14*p +: 14]),
      .win_full_in       (beam_win_full[p]),
      .stat_busy_in      (beam_stat_busy[p]),
      .stat_saturated_in (beam_stat_saturated[p]),
      .corr_valid        (return_corr_valid[p]),
      .corr_data         (return_corr_data[64*p +: 64]),
      .win_count         (return_win_count[14*p +: 14]),
      .win_full          (return_win_full[p]),
      .stat_busy         (return_stat_busy[p]),
      .stat_saturated    (return_stat_saturated[p])
    );
  end

  // BEAM PARTITIONS
  sic_beam u_beam_0 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:4]),
    .scan_out       (scan_out[11:4]),
    .beam_in_valid  (beam_in_valid[0]),
    .beam_in_ready  (beam_in_ready[0]),
    .beam_in_data   (beam_in_data[31:0]),
    .res_out_valid  (res_out_valid[0]),
    .res_out_ready  (res_out_ready[0]),
    .res_out_data   (res_out_data[31:0]),
    .rep_valid      (beam_rep_valid[0]),
    .rep_data       (beam_rep_data[63:0]),
    .cmd_valid      (beam_cmd_valid[0]),
    .cmd_pass       (beam_cmd_pass[0]),
    .cmd_offset     (beam_cmd_offset[15:0]),
    .cmd_length     (beam_cmd_length[11:0]),
    .cmd_step       (beam_cmd_step[23:0]),
    .cmd_phase      (beam_cmd_phase[15:0]),
    .cmd_amplitude  (beam_cmd_amplitude[15:0]),
    .corr_valid     (beam_corr_valid[0]),
    .corr_data      (beam_corr_data[63:0]),
    .win_count      (beam_win_count[13:0]),
    .win_full       (beam_win_full[0]),
    .stat_busy      (beam_stat_busy[0]),
    .stat_hold      (),
    .stat_saturated (beam_stat_saturated[0])
  );

  sic_beam u_beam_1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:12]),
    .scan_out       (scan_out[19:12]),
    .beam_in_valid  (beam_in_valid[1]),
    .beam_in_ready  (beam_in_ready[1]),
    .beam_in_data   (beam_in_data[63:32]),
    .res_out_valid  (res_out_valid[1]),
    .res_out_ready  (res_out_ready[1]),
    .res_out_data   (res_out_data[63:32]),
    .rep_valid      (beam_rep_valid[1]),
    .rep_data       (beam_rep_data[127:64]),
    .cmd_valid      (beam_cmd_valid[1]),
    .cmd_pass       (beam_cmd_pass[1]),
    .cmd_offset     (beam_cmd_offset[31:16]),
    .cmd_length     (beam_cmd_length[23:12]),
    .cmd_step       (beam_cmd_step[47:24]),
    .cmd_phase      (beam_cmd_phase[31:16]),
    .cmd_amplitude  (beam_cmd_amplitude[31:16]),
    .corr_valid     (beam_corr_valid[1]),
    .corr_data      (beam_corr_data[127:64]),
    .win_count      (beam_win_count[27:14]),
    .win_full       (beam_win_full[1]),
    .stat_busy      (beam_stat_busy[1]),
    .stat_hold      (),
    .stat_saturated (beam_stat_saturated[1])
  );

  sic_beam u_beam_2 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:20]),
    .scan_out       (scan_out[27:20]),
    .beam_in_valid  (beam_in_valid[2]),
    .beam_in_ready  (beam_in_ready[2]),
    .beam_in_data   (beam_in_data[95:64]),
    .res_out_valid  (res_out_valid[2]),
    .res_out_ready  (res_out_ready[2]),
    .res_out_data   (res_out_data[95:64]),
    .rep_valid      (beam_rep_valid[2]),
    .rep_data       (beam_rep_data[191:128]),
    .cmd_valid      (beam_cmd_valid[2]),
    .cmd_pass       (beam_cmd_pass[2]),
    .cmd_offset     (beam_cmd_offset[47:32]),
    .cmd_length     (beam_cmd_length[35:24]),
    .cmd_step       (beam_cmd_step[71:48]),
    .cmd_phase      (beam_cmd_phase[47:32]),
    .cmd_amplitude  (beam_cmd_amplitude[47:32]),
    .corr_valid     (beam_corr_valid[2]),
    .corr_data      (beam_corr_data[191:128]),
    .win_count      (beam_win_count[41:28]),
    .win_full       (beam_win_full[2]),
    .stat_busy      (beam_stat_busy[2]),
    .stat_hold      (),
    .stat_saturated (beam_stat_saturated[2])
  );

  sic_beam u_beam_3 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:28]),
    .scan_out       (scan_out[35:28]),
    .beam_in_valid  (beam_in_valid[3]),
    .beam_in_ready  (beam_in_ready[3]),
    .beam_in_data   (beam_in_data[127:96]),
    .res_out_valid  (res_out_valid[3]),
    .res_out_ready  (res_out_ready[3]),
    .res_out_data   (res_out_data[127:96]),
    .rep_valid      (beam_rep_valid[3]),
    .rep_data       (beam_rep_data[255:192]),
    .cmd_valid      (beam_cmd_valid[3]),
    .cmd_pass       (beam_cmd_pass[3]),
    .cmd_offset     (beam_cmd_offset[63:48]),
    .cmd_length     (beam_cmd_length[47:36]),
    .cmd_step       (beam_cmd_step[95:72]),
    .cmd_phase      (beam_cmd_phase[63:48]),
    .cmd_amplitude  (beam_cmd_amplitude[63:48]),
    .corr_valid     (beam_corr_valid[3]),
    .corr_data      (beam_corr_data[255:192]),
    .win_count      (beam_win_count[55:42]),
    .win_full       (beam_win_full[3]),
    .stat_busy      (beam_stat_busy[3]),
    .stat_hold      (),
    .stat_saturated (beam_stat_saturated[3])
  );

  sic_beam u_beam_4 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[43:36]),
    .scan_out       (scan_out[43:36]),
    .beam_in_valid  (beam_in_valid[4]),
    .beam_in_ready  (beam_in_ready[4]),
    .beam_in_data   (beam_in_data[159:128]),
    .res_out_valid  (res_out_valid[4]),
    .res_out_ready  (res_out_ready[4]),
    .res_out_data   (res_out_data[159:128]),
    .rep_valid      (beam_rep_valid[4]),
    .rep_data       (beam_rep_data[319:256]),
    .cmd_valid      (beam_cmd_valid[4]),
    .cmd_pass       (beam_cmd_pass[4]),
    .cmd_offset     (beam_cmd_offset[79:64]),
    .cmd_length     (beam_cmd_length[59:48]),
    .cmd_step       (beam_cmd_step[119:96]),
    .cmd_phase      (beam_cmd_phase[79:64]),
    .cmd_amplitude  (beam_cmd_amplitude[79:64]),
    .corr_valid     (beam_corr_valid[4]),
    .corr_data      (beam_corr_data[319:256]),
    .win_count      (beam_win_count[69:56]),
    .win_full       (beam_win_full[4]),
    .stat_busy      (beam_stat_busy[4]),
    .stat_hold      (),
    .stat_saturated (beam_stat_saturated[4])
  );

  sic_beam u_beam_5 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[51:44]),
    .scan_out       (scan_out[51:44]),
    .beam_in_valid  (beam_in_valid[5]),
    .beam_in_ready  (beam_in_ready[5]),
    .beam_in_data   (beam_in_data[191:160]),
    .res_out_valid  (res_out_valid[5]),
    .res_out_ready  (res_out_ready[5]),
    .res_out_data   (res_out_data[191:160]),
    .rep_valid      (beam_rep_valid[5]),
    .rep_data       (beam_rep_data[383:320]),
    .cmd_valid      (beam_cmd_valid[5]),
    .cmd_pass       (beam_cmd_pass[5]),
    .cmd_offset     (beam_cmd_offset[95:80]),
    .cmd_length     (beam_cmd_length[71:60]),
    .cmd_step       (beam_cmd_step[143:120]),
    .cmd_phase      (beam_cmd_phase[95:80]),
    .cmd_amplitude  (beam_cmd_amplitude[95:80]),
    .corr_valid     (beam_corr_valid[5]),
    .corr_data      (beam_corr_data[383:320]),
    .win_count      (beam_win_count[83:70]),
    .win_full       (beam_win_full[5]),
    .stat_busy      (beam_stat_busy[5]),
    .stat_hold      (),
    .stat_saturated (beam_stat_saturated[5])
  );

  assign scan_out[3:0] = '0;

  // JOINT ESTIMATOR
  correlation_collect u_correlation_collect (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .clear      (sums_clear),
    .mask       (packet_mask),
    .corr_valid (return_corr_valid),
    .corr_data  (return_corr_data),
    .complete   (sums_complete),
    .sums       (sums)
  );

  joint_estimator u_joint_estimator (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .start          (estimator_start),
    .mask           (packet_mask),
    .length         (cmd_length),
    .coarse_step    (cmd_step),
    .replica_energy (replica_energy),
    .sums           (sums),
    .done           (estimator_done),
    .fine_step      (fine_step),
    .cancel_step    (cancel_step),
    .phase          (estimator_phase),
    .amplitude      (estimator_amplitude)
  );

  // REGISTERS
  register_file u_register_file (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .enable           (enable),
    .wait_limit       (wait_limit),
    .beam_disable     (beam_disable),
    .beam_disable_settling (beam_disable_settling),
    .queue_level      (queue_level),
    .scheduler_busy   (scheduler_busy),
    .win_full         (return_win_full),
    .stat_busy        (return_stat_busy),
    .stat_saturated   (return_stat_saturated),
    .event_done       (event_done),
    .event_stale      (event_stale),
    .event_timeout    (event_timeout),
    .event_desc_error (event_desc_error),
    .event_rep_error  (event_rep_error),
    .tag_valid        (tag_valid),
    .tag_record       (tag_record),
    .param_valid      (param_valid),
    .param_mask       (cmd_valid),
    .fine_step        (fine_step),
    .phase            (cmd_phase),
    .amplitude        (cmd_amplitude)
  );

  axi_lite_slave u_axi_lite_slave (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_reset_n),
    .core_ready      (slave_core_ready),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  // ASSERTIONS
  // A beat that leaves the input register is at all six partition pins on
  // the same edge, two cycles later.
  assert property (@(posedge clk) disable iff (!core_reset_n) $past(forward, 2) |-> beam_rep_valid == 6'h3f);
  assert property (@(posedge clk) disable iff (!core_reset_n) beam_rep_valid != '0 |-> beam_rep_valid == 6'h3f);

  for (genvar p = 0; p < 6; p++) begin : g_broadcast_check
    assert property (@(posedge clk) disable iff (!core_reset_n) beam_rep_valid[p] |-> beam_rep_data[64*p +: 64] == $past(strip_rep_data));
  end

endmodule
