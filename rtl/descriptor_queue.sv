// Descriptor queue of 24 entries held in clock-gated flops.
module descriptor_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // DESCRIPTOR PORT
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [57:0] desc_data,

  // HEAD
  output logic        head_valid,
  output logic [57:0] head_data,
  input  logic        pop,
  output logic [4:0]  level
);

  localparam int DEPTH = 24;

  logic             accept;
  logic             in_valid_q;
  logic [57:0]      in_data_q;
  logic             ready_q;
  logic [4:0]       write_index_q;
  logic [4:0]       read_index_q;
  logic [4:0]       stored_q;      // entries written and not yet popped
  logic [4:0]       level_q;       // accepted and not yet popped
  logic [4:0]       level_next;
  logic [4:0]       stored_next;
  logic             full_next;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;
  logic [57:0]      entry_data [DEPTH];

  // INPUT REGISTER
  assign accept = desc_valid & ready_q;

  always_ff @(posedge clk) begin
    in_data_q <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [57:0] entry_q;

    assign entry_load[i] = in_valid_q && write_index_q == 5'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= in_data_q;
    end

    assign entry_data[i] = entry_q;
  end

  // INDICES AND LEVEL
  // The port handshake only selects among values made from registers, so
  // desc_valid has a short path to desc_ready.
  always_comb begin
    case ({accept, pop})
      2'b10: level_next = level_q + 5'd1;
      2'b01: level_next = level_q - 5'd1;
      default: level_next = level_q;
    endcase
  end

  always_comb begin
    case ({in_valid_q, pop})
      2'b10: stored_next = stored_q + 5'd1;
      2'b01: stored_next = stored_q - 5'd1;
      default: stored_next = stored_q;
    endcase
  end

  assign full_next = !pop && (level_q == 5'(DEPTH) || (level_q == 5'(DEPTH - 1) && accept));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      stored_q <= '0;
      level_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (in_valid_q) begin
        write_index_q <= (write_index_q == 5'(DEPTH - 1)) ? '0 : write_index_q + 5'd1;
      end
      if (pop) begin
        read_index_q <= (read_index_q == 5'(DEPTH - 1)) ? '0 : read_index_q + 5'd1;
      end
      stored_q <= stored_next;
      level_q <= level_next;
      ready_q <= !full_next;
    end
  end

  assign desc_ready = ready_q;
  assign head_valid = stored_q != '0;
  assign head_data = entry_data[read_index_q];
  assign level = level_q;

endmodule
