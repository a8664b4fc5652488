// Joint estimator whose sums stay still while it runs, for mutant proofs.
module estimator_proof_harness (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic          start,
  input  logic [5:0]    mask,
  input  logic [11:0]   length,
  input  logic [23:0]   coarse_step,
  input  logic [31:0]   replica_energy,
  input  logic [767:0]  sums,
  output logic          done,
  output logic [23:0]   fine_step,
  output logic [23:0]   cancel_step,
  output logic [95:0]   phase,
  output logic [95:0]   amplitude
);

  // STEADY INPUTS
  // The collector holds the sums from the last correlation result until the
  // next estimate pass, which comes only after the cancel pass that needs this
  // estimate.
  logic         running_q;
  logic         taken;
  logic [767:0] held_sums_q;
  logic         steady;

  assign taken = start & (~running_q | done);
  assign steady = running_q & ~done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else if (taken) begin
      running_q <= 1'b1;
    end else if (done) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      held_sums_q <= sums;
    end
  end

  joint_estimator u_joint_estimator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start & ~steady),
    .mask           (mask),
    .length         (length),
    .coarse_step    (coarse_step),
    .replica_energy (replica_energy),
    .sums           (steady ? held_sums_q : sums),
    .done           (done),
    .fine_step      (fine_step),
    .cancel_step    (cancel_step),
    .phase          (phase),
    .amplitude      (amplitude)
  );

endmodule
