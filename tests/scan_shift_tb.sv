// Shifts a random pattern through every scan chain of a placed netlist and checks each chain's delay and polarity.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int Margin = 64;

  // CLOCK AND DESIGN
  logic clk = 1'b0;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;

  always #2.5 clk = ~clk;  // 200 MHz shift clock

  `SCAN_DESIGN dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // EXPECTED CHAINS
  int length [Chains];
  bit inverted [Chains];
  int longest;

  task automatic read_chains();
    string path;
    int file;
    int port;
    int flops;
    int parity;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan shift: cannot read %s", path);
    for (int chain = 0; chain < Chains; chain++) begin
      if ($fscanf(file, "%d %d %d", port, flops, parity) != 3 || port != chain) begin
        $fatal(1, "scan shift: %s has no line for chain %0d", path, chain);
      end
      length[chain] = flops;
      inverted[chain] = parity[0];
      if (flops > longest) longest = flops;
    end
    $fclose(file);
  endtask

  // SHIFT
  // sent[t] is the word driven before rising edge t+1, seen[t] the word at
  // the outputs after rising edge t.
  logic [Chains-1:0] sent [];
  logic [Chains-1:0] seen [];

  initial begin
    int cycles;
    int failures;
    read_chains();
    cycles = longest + Margin;
    sent = new[cycles + 1];
    seen = new[cycles + 1];
    void'($urandom(1));

    scan_in = '0;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < Chains; chain++) begin
        sent[cycle][chain] = $urandom_range(1);
      end
      scan_in = sent[cycle];
    end

    // CHECK
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int errors;
      int measured;
      errors = 0;
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length[chain]][chain] ^ inverted[chain])) errors++;
      end
      if (errors == 0) continue;

      // Find the delay and polarity that the chain shows instead.
      measured = -1;
      for (int delay = 1; delay <= cycles - Margin / 2 && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = delay; cycle <= cycles; cycle++) begin
            if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ polarity[0])) match = 1'b0;
          end
          if (match) begin
            measured = delay;
            $display("FAIL  chain %0d: length %0d inverted %0d, expected length %0d inverted %0d",
                     chain, delay, polarity, length[chain], inverted[chain]);
          end
        end
      end
      if (measured < 0) begin
        $display("FAIL  chain %0d: %0d of %0d outputs wrong, no delay fits (last output %b)",
                 chain, errors, cycles - length[chain] + 1, seen[cycles][chain]);
      end
      failures++;
    end

    if (failures > 0) $fatal(1, "scan shift: %0d of %0d chains failed", failures, Chains);
    $display("PASS  scan shift: %0d chains, longest %0d flops, %0d cycles", Chains, longest, cycles);
    $finish;
  end

endmodule
