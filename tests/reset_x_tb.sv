// Applies both resets at their minimum lengths to the RTL from an unknown start and checks that no control output is unknown afterwards.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int ResetCycles = 16;
  localparam int CheckCycles = 400;
  localparam int Beams = 6;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  always #0.37 clk = ~clk;  // 1.35 GHz core clock, rounded to 740 ps

  // DESIGN
  logic          axi_clk_out;
  logic [51:0]   scan_out;
  logic [5:0]    beam_in_ready;
  logic [5:0]    res_out_valid;
  logic [191:0]  res_out_data;
  logic          desc_ready;
  logic          rep_ready;
  logic          axi_awready;
  logic          axi_wready;
  logic          axi_bvalid;
  logic [1:0]    axi_bresp;
  logic          axi_arready;
  logic          axi_rvalid;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  // Every input but the resets is idle and known.
  sic_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_clk_out   (axi_clk_out),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .beam_in_valid ('0),
    .beam_in_ready (beam_in_ready),
    .beam_in_data  ('0),
    .res_out_valid (res_out_valid),
    .res_out_ready ('1),
    .res_out_data  (res_out_data),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_data     ('0),
    .rep_valid     (1'b0),
    .rep_ready     (rep_ready),
    .rep_last      (1'b0),
    .rep_data      ('0),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    ('0),
    .axi_awprot    ('0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     ('0),
    .axi_wstrb     ('0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    ('0),
    .axi_arprot    ('0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp)
  );

  // KNOWN OUTPUTS
  // Data buses count only while their valid is high.
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(axi_clk_out)) names = {names, " axi_clk_out"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    if ($isunknown(beam_in_ready)) names = {names, " beam_in_ready"};
    if ($isunknown(res_out_valid)) names = {names, " res_out_valid"};
    for (int beam = 0; beam < Beams; beam++) begin
      if (res_out_valid[beam] === 1'b1 && $isunknown(res_out_data[32*beam +: 32])) begin
        names = {names, $sformatf(" res_out_data[beam %0d]", beam)};
      end
    end
    if ($isunknown(desc_ready)) names = {names, " desc_ready"};
    if ($isunknown(rep_ready)) names = {names, " rep_ready"};
    if ($isunknown(axi_awready)) names = {names, " axi_awready"};
    if ($isunknown(axi_wready)) names = {names, " axi_wready"};
    if ($isunknown(axi_bvalid)) names = {names, " axi_bvalid"};
    if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) names = {names, " axi_bresp"};
    if ($isunknown(axi_arready)) names = {names, " axi_arready"};
    if ($isunknown(axi_rvalid)) names = {names, " axi_rvalid"};
    if (axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp})) names = {names, " axi_rdata/axi_rresp"};
    return names;
  endfunction

  // RUN
  // Outputs are sampled a quarter period after each clk edge, so that
  // axi_clk_out is seen both high and low. The design's assertions are off
  // while the resets are low, because the synchronized resets are still
  // unknown on the first edges and an unknown reset does not disable them.
  initial begin
    int failures;
    int first_known;
    int clock_high;
    string names;
    failures = 0;
    first_known = -1;
    clock_high = 0;
    $assertoff(0, dut);

    for (int cycle = 0; cycle < ResetCycles; cycle++) begin
      @(posedge clk);
      #0.185;
      if (first_known < 0 && unknown_outputs() == "") first_known = cycle;
    end
    // Interface, Clocks and resets: these are low while the core is in reset.
    if ({beam_in_ready, res_out_valid, desc_ready, rep_ready} !== '0) begin
      $display("FAIL  end of reset: beam_in_ready %b res_out_valid %b desc_ready %b rep_ready %b",
               beam_in_ready, res_out_valid, desc_ready, rep_ready);
      failures++;
    end

    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $asserton(0, dut);

    for (int cycle = 0; cycle < CheckCycles; cycle++) begin
      @(posedge clk);
      #0.185;
      names = unknown_outputs();
      if (axi_clk_out === 1'b1) clock_high++;
      @(negedge clk);
      #0.185;
      if (names == "") names = unknown_outputs();
      if (names != "") begin
        if (failures < 10) $display("FAIL  cycle %0d after reset, unknown:%s", cycle, names);
        failures++;
      end
    end

    // axi_clk runs at half the rate of clk.
    if (clock_high != CheckCycles / 2) begin
      $display("FAIL  axi_clk_out high after %0d of %0d clk edges", clock_high, CheckCycles);
      failures++;
    end

    if (failures > 0) $fatal(1, "reset x: %0d failures", failures);
    if (first_known < 0) $display("note: some outputs stayed unknown to the end of reset");
    else $display("note: every output known from reset cycle %0d of %0d", first_known, ResetCycles);
    $display("PASS  reset x: every control output known for %0d cycles after reset", CheckCycles);
    $finish;
  end

endmodule
