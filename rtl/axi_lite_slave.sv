// AXI4-Lite slave that passes one access at a time to the register file.
module axi_lite_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_ready,        // core reset released and not about to start, clk domain

  // AXI4-LITE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // REGISTER FILE, CLK DOMAIN
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        core_ready_q;
  logic        read_ready_q;
  logic        write_ready_q;            // AWREADY and WREADY together
  logic        read_accept;
  logic        write_accept;
  logic        read_pending_q;
  logic        write_pending_q;
  logic        read_pending_next;
  logic        write_pending_next;
  logic [9:0]  read_address_q;
  logic [9:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        request_q;
  logic        request_write_q;
  logic        request_next;
  logic        issue;
  logic        complete;
  logic        abort;
  logic        rvalid_q;
  logic        rvalid_next;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        bvalid_q;
  logic        bvalid_next;
  logic [1:0]  bresp_q;
  logic        ready_next;

  // CORE RESET SEEN FROM THE AXI SIDE
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
    end
  end

  // ACCEPT
  // Address and data registers load on every cycle that their ready is
  // high, so the port inputs drive no wide enables.
  assign read_accept = axi_arvalid & read_ready_q;
  assign write_accept = axi_awvalid & axi_wvalid & write_ready_q;

  always_ff @(posedge axi_clk) begin
    if (read_ready_q) begin
      read_address_q <= axi_araddr[11:2];
    end
    if (write_ready_q) begin
      write_address_q <= axi_awaddr[11:2];
      write_data_q <= axi_wdata;
      write_strobe_q <= axi_wstrb;
    end
  end

  // REQUEST TO THE REGISTER FILE
  // A read taken with a write goes first. A transfer that the core reset
  // overtakes ends with SLVERR, whether or not the register file has seen it.
  assign issue = ~request_q & ~acknowledge & core_ready_q & (read_pending_q | write_pending_q);
  assign complete = request_q & acknowledge & core_ready_q;
  assign abort = ~core_ready_q & (read_pending_q | write_pending_q);

  assign request_next = (request_q & ~complete & ~abort) | issue;
  assign read_pending_next = (read_pending_q & ~(complete & ~request_write_q) & ~abort) | read_accept;
  assign write_pending_next = (write_pending_q & ~(complete & request_write_q) & ~abort) | write_accept;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request_q <= 1'b0;
      read_pending_q <= 1'b0;
      write_pending_q <= 1'b0;
    end else begin
      request_q <= request_next;
      read_pending_q <= read_pending_next;
      write_pending_q <= write_pending_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (issue) begin
      request_write_q <= ~read_pending_q;
    end
  end

  // READ RESPONSE
  assign rvalid_next = (rvalid_q & ~axi_rready) | (read_pending_q & ((complete & ~request_write_q) | abort));

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid_q <= 1'b0;
      rdata_q <= '0;
      rresp_q <= RESPONSE_OKAY;
    end else begin
      rvalid_q <= rvalid_next;
      if (complete && !request_write_q) begin
        rdata_q <= read_data;
        rresp_q <= RESPONSE_OKAY;
      end else if (abort && read_pending_q) begin
        rdata_q <= '0;
        rresp_q <= RESPONSE_SLVERR;
      end
    end
  end

  // WRITE RESPONSE
  assign bvalid_next = (bvalid_q & ~axi_bready) | (write_pending_q & ((complete & request_write_q) | abort));

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESPONSE_OKAY;
    end else begin
      bvalid_q <= bvalid_next;
      if (complete && request_write_q) begin
        bresp_q <= RESPONSE_OKAY;
      end else if (abort && write_pending_q) begin
        bresp_q <= RESPONSE_SLVERR;
      end
    end
  end

  // READY
  // The readies are registered. AWREADY and WREADY rise only after AWVALID
  // and WVALID were both seen high, and the protocol keeps both high until
  // the transfer, so the two channels are always taken on one edge. Nothing
  // is taken while the register file still acknowledges an older access.
  assign ready_next = ~read_pending_next & ~write_pending_next & ~rvalid_next & ~bvalid_next & ~request_q & core_ready & ~acknowledge;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_ready_q <= 1'b0;
      write_ready_q <= 1'b0;
    end else begin
      read_ready_q <= ready_next;
      write_ready_q <= ready_next & axi_awvalid & axi_wvalid;
    end
  end

  // OUTPUTS
  assign axi_awready = write_ready_q;
  assign axi_wready = write_ready_q;
  assign axi_arready = read_ready_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rdata = rdata_q;
  assign axi_rresp = rresp_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = bresp_q;
  assign request = request_q;
  assign request_write = request_write_q;
  assign request_address = request_write_q ? write_address_q : read_address_q;
  assign request_data = write_data_q;
  assign request_strobe = write_strobe_q;

  // ASSERTIONS
  assert property (@(posedge axi_clk) disable iff (!axi_rst_n) (axi_awvalid && axi_awready) == (axi_wvalid && axi_wready));
  assert property (@(posedge axi_clk) disable iff (!axi_rst_n) $rose(write_pending_q) |-> $past(write_accept));
  assert property (@(posedge axi_clk) disable iff (!axi_rst_n) $rose(axi_bvalid) |-> $past(write_pending_q));
  assert property (@(posedge axi_clk) disable iff (!axi_rst_n) !(abort && (read_accept || write_accept)));

endmodule
