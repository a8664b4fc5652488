// Counts each window bank's SRAM accesses and gated clock pulses over a run, bound into window_bank.
module sram_duty (
  input logic clk,
  input logic reset_n,
  input logic scan_en,
  input logic pass_read,
  input logic port_enable_q,
  input logic port_write_q,
  input logic port_cancel_q,
  input logic port_ingest_read_q,
  input logic cancel_done_q,
  input logic write_back_due_q,
  input logic sram_a_clk,
  input logic sram_b_clk,

  // PASS STATE OF THE PARTITION
  input logic estimate_command,
  input logic pass_active_q,
  input logic pass_cancel_q,
  input logic beats_in_flight
);

  longint unsigned edges;
  longint unsigned enabled;
  longint unsigned mask_edges;
  longint unsigned mask_enabled;
  longint unsigned pass_reads;
  longint unsigned write_backs;
  longint unsigned ingest_reads;
  longint unsigned ingest_writes;
  longint unsigned pulses_a;
  longint unsigned pulses_b;
  longint unsigned scan_edges;

  initial begin
    edges = 0;
    enabled = 0;
    mask_edges = 0;
    mask_enabled = 0;
    pass_reads = 0;
    write_backs = 0;
    ingest_reads = 0;
    ingest_writes = 0;
    pulses_a = 0;
    pulses_b = 0;
    scan_edges = 0;
  end

  // PACKET IN THIS BEAM
  // The beam is in a packet's mask from the estimate command at its pass
  // control to the last write-back of the cancel pass in this bank. The
  // write-back trails the pass by the read pipeline and three edges, so the
  // flag drops only once the pass control and the bank are both empty.
  logic in_mask;
  logic write_back_issued;   // the access on this edge is a write-back
  logic bank_quiet;

  assign bank_quiet = !pass_read && !port_enable_q && !port_cancel_q && !cancel_done_q && !write_back_due_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      in_mask <= 1'b0;
    end else if (estimate_command) begin
      in_mask <= 1'b1;
    end else if (pass_cancel_q && !pass_active_q && !beats_in_flight && bank_quiet) begin
      in_mask <= 1'b0;
    end
    write_back_issued <= reset_n && write_back_due_q;
  end

  // COUNTS
  // The SRAM samples port_enable_q on the edge, so the value read here, ahead
  // of this edge's updates, is the access made on it.
  always @(posedge clk) begin
    edges++;
    if (scan_en) begin
      scan_edges++;
    end
    if (in_mask === 1'b1) begin
      mask_edges++;
    end
    if (port_enable_q) begin
      enabled++;
      if (in_mask === 1'b1) begin
        mask_enabled++;
      end
      if (write_back_issued === 1'b1) begin
        write_backs++;
      end else if (port_write_q) begin
        ingest_writes++;
      end else if (port_ingest_read_q) begin
        ingest_reads++;
      end else begin
        pass_reads++;
      end
    end
  end

  always @(posedge sram_a_clk) begin
    pulses_a++;
  end

  always @(posedge sram_b_clk) begin
    pulses_b++;
  end

  // REPORT
  string path;
  int    beam;
  int    bank;

  function automatic int index_after(string text, string key);
    for (int i = 0; i + key.len() < text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        return text.substr(i + key.len(), i + key.len()).atoi();
      end
    end
    return -1;
  endfunction

  final begin
    path = $sformatf("%m");
    beam = index_after(path, "u_beam_");
    bank = index_after(path, "g_bank[");
    $display("DUTY beam %0d bank %0d edges %0d enabled %0d mask_edges %0d mask_enabled %0d pass_reads %0d write_backs %0d ingest_reads %0d ingest_writes %0d pulses_a %0d pulses_b %0d scan_edges %0d end_ns %0.3f",
             beam, bank, edges, enabled, mask_edges, mask_enabled, pass_reads, write_backs, ingest_reads, ingest_writes,
             pulses_a, pulses_b, scan_edges, $realtime);
  end

endmodule

// The pass state comes from the partition's pass control, one level up.
bind window_bank sram_duty u_sram_duty (
  .clk                (clk),
  .reset_n            (reset_n),
  .scan_en            (scan_en),
  .pass_read          (pass_read),
  .port_enable_q      (port_enable_q),
  .port_write_q       (port_write_q),
  .port_cancel_q      (port_cancel_q),
  .port_ingest_read_q (port_ingest_read_q),
  .cancel_done_q      (cancel_done_q),
  .write_back_due_q   (write_back_due_q),
  .sram_a_clk         (sram_a_clk),
  .sram_b_clk         (sram_b_clk),
  .estimate_command   (u_pass_control.estimate_command),
  .pass_active_q      (u_pass_control.pass_active_q),
  .pass_cancel_q      (u_pass_control.pass_cancel_q),
  .beats_in_flight    (|u_pass_control.tag_valid_q)
);
