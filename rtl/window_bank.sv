// One 128-bit window bank: two SRAMs, the slot arbiter and the read-modify-write stage.
module window_bank (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,

  // PASS
  input  logic           pass_read,          // read this bank on the edge after next
  input  logic           pass_cancel,        // that read is a cancel read
  input  logic [7:0]     pass_address,
  input  logic [135:0]   bank_term,          // 17-bit terms of the read issued on the next edge

  // INGEST
  input  logic           ingest_read,        // evicted word wanted
  input  logic           ingest_write,       // new word wanted
  input  logic [7:0]     ingest_address,
  input  logic [127:0]   ingest_word,
  output logic           ingest_grant,       // the request takes the next edge
  output logic           ingest_data_valid,  // read_data holds the evicted word

  output logic [127:0]   read_data,
  output logic           saturated_q         // a cancelled sample saturated
);

  // SLOT ARBITER
  // The port registers drive the SRAMs directly. A cancel read at edge X is
  // written back at X + 3 from the result register, which is loaded at X + 1.
  // The pass has priority. Ingest takes a free edge, and for a write also
  // needs the result register, which it borrows as its write data register.
  logic       port_enable_q;
  logic       port_write_q;
  logic [7:0] port_address_q;
  logic       port_cancel_q;        // the port access is a cancel read
  logic       port_ingest_read_q;   // the port access is an ingest read
  logic       cancel_done_q;        // cancel read one edge ago
  logic       write_back_due_q;     // cancel read two edges ago
  logic [7:0] cancel_address_q;
  logic       grant_read;
  logic       grant_write;

  assign grant_read = ingest_read & ~pass_read & ~write_back_due_q;
  assign grant_write = ingest_write & ~pass_read & ~write_back_due_q & ~cancel_done_q;
  assign ingest_grant = grant_read | grant_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_enable_q <= 1'b0;
      port_write_q <= 1'b0;
      port_cancel_q <= 1'b0;
      port_ingest_read_q <= 1'b0;
      cancel_done_q <= 1'b0;
      write_back_due_q <= 1'b0;
      ingest_data_valid <= 1'b0;
    end else begin
      port_enable_q <= pass_read | write_back_due_q | grant_read | grant_write;
      port_write_q <= write_back_due_q | grant_write;
      port_cancel_q <= pass_read & pass_cancel;
      port_ingest_read_q <= grant_read;
      cancel_done_q <= port_cancel_q;
      write_back_due_q <= cancel_done_q;
      ingest_data_valid <= port_ingest_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_read) begin
      port_address_q <= pass_address;
    end else if (write_back_due_q) begin
      port_address_q <= cancel_address_q;
    end else begin
      port_address_q <= ingest_address;
    end
  end

  always_ff @(posedge clk) begin
    if (port_cancel_q) begin
      cancel_address_q <= port_address_q;
    end
  end

  // SRAM CLOCKS
  // Each SRAM is clocked only on the edges that access it. The gate latches
  // port_enable_q, the chip enable that the SRAM samples on the same edge.
  // In shift mode scan_en opens both gates, as the SRAMs ran before gating.
  logic sram_a_clk;
  logic sram_b_clk;

  clock_gate u_sram_a_gate (
    .clk         (clk),
    .enable      (port_enable_q),
    .test_enable (scan_en),
    .gated_clk   (sram_a_clk)
  );

  clock_gate u_sram_b_gate (
    .clk         (clk),
    .enable      (port_enable_q),
    .test_enable (scan_en),
    .gated_clk   (sram_b_clk)
  );

  // SRAMS
  logic [127:0] result_q;

  sram_256x64 u_sram_a (
    .clk        (sram_a_clk),
    .enable     (port_enable_q),
    .write      (port_write_q),
    .address    (port_address_q),
    .write_data (result_q[63:0]),
    .read_data  (read_data[63:0])
  );

  sram_256x64 u_sram_b (
    .clk        (sram_b_clk),
    .enable     (port_enable_q),
    .write      (port_write_q),
    .address    (port_address_q),
    .write_data (result_q[127:64]),
    .read_data  (read_data[127:64])
  );

  // SUBTRACT AND SATURATE
  // The SRAM output goes straight into the subtractors. Positions outside the
  // packet have a zero term and come back unchanged.
  // A term that the lane clipped to 65,535 against a sample of 32,767 gives
  // -32,768 unflagged, although the whole term would have saturated it.
  logic         term_clk;
  logic         result_clk;
  logic [135:0] term_q;
  logic [127:0] difference;
  logic [7:0]   clipped;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (port_cancel_q),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (cancel_done_q | grant_write),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge term_clk) begin
    term_q <= bank_term;
  end

  for (genvar part = 0; part < 8; part++) begin : g_part
    logic signed [17:0] wide;

    assign wide = 18'(signed'(read_data[16*part +: 16])) - 18'(signed'(term_q[17*part +: 17]));

    saturate #(
      .WIDTH (18)
    ) u_saturate (
      .value     (wide),
      .saturated (difference[16*part +: 16]),
      .clipped   (clipped[part])
    );
  end

  always_ff @(posedge result_clk) begin
    result_q <= cancel_done_q ? difference : ingest_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      saturated_q <= 1'b0;
    end else begin
      saturated_q <= cancel_done_q & (|clipped);
    end
  end

  // CHECKS
  write_back_after_three_edges: assert property (
    @(posedge clk) disable iff (!reset_n)
    $past(port_cancel_q, 3) |-> port_enable_q && port_write_q && port_address_q == $past(port_address_q, 3)
  );

  // The gates change power only, so the bench cannot see a gate left open.
  // The SRAM clocks must pulse only on an access, and the chip enable must be
  // exactly the access that the slot arbiter granted an edge earlier.
  port_enable_is_the_granted_access: assert property (
    @(posedge clk) disable iff (!reset_n)
    $past(reset_n) |-> port_enable_q == $past(pass_read | write_back_due_q | grant_read | grant_write)
  );

  always @(posedge sram_a_clk) begin
    if (reset_n && !scan_en) begin
      sram_a_clock_only_on_access: assert (port_enable_q);
    end
  end

  always @(posedge sram_b_clk) begin
    if (reset_n && !scan_en) begin
      sram_b_clock_only_on_access: assert (port_enable_q);
    end
  end

  pass_read_not_on_write_back: assert property (
    @(posedge clk) disable iff (!reset_n)
    !(pass_read && write_back_due_q)
  );

  one_access_per_edge: assert property (
    @(posedge clk) disable iff (!reset_n)
    !(pass_read && write_back_due_q) && !((pass_read || write_back_due_q) && (grant_read || grant_write)) && !(grant_read && grant_write)
  );

  // A read or an ingest write must not meet a write-back still in flight to
  // the same word: cancel reads one and two edges before the access.
  logic [7:0] next_address;
  logic       next_access_hazard;

  assign next_address = pass_read ? pass_address : ingest_address;
  assign next_access_hazard = (pass_read | grant_read | grant_write) & ((port_cancel_q & next_address == port_address_q) | (cancel_done_q & next_address == cancel_address_q));

  no_access_to_pending_write_back: assert property (
    @(posedge clk) disable iff (!reset_n)
    !next_access_hazard
  );

endmodule
