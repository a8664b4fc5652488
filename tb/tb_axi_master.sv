// AXI4-Lite master on the forwarded AXI clock, with a protocol monitor.
module tb_axi_master
  import sic_tb_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT = 400;

  int response_delay;        // AXI cycles that BREADY and RREADY stay low
  logic [3:0] write_strobe;  // WSTRB of the next writes
  int write_accept_cycle;    // core cycle of the last write acceptance
  int read_accept_cycle;
  int write_response_cycle;  // core cycle of the last write response
  bit write_outstanding;
  bit read_outstanding;
  int busy;

  initial begin
    response_delay = 0;
    write_strobe = 4'hF;
    write_accept_cycle = -1;
    read_accept_cycle = -1;
    write_response_cycle = -1;
    write_outstanding = 0;
    read_outstanding = 0;
    busy = 0;
    awvalid = 0;
    awaddr = '0;
    awprot = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = 4'hF;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    arprot = '0;
    rready = 0;
  end

  // MONITOR
  always @(posedge axi_clk) begin
    if (outputs_settled) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid})) begin
        fail("an AXI ready or valid output is unknown");
      end
    end
    if ((core_quiet || axi_quiet) && (awready || wready || arready)) begin
      fail($sformatf("AXI slave ready (aw %b w %b ar %b) while %s is in reset", awready, wready, arready,
                     axi_quiet ? "the AXI domain" : "the core"));
    end
    if (axi_quiet && (bvalid || rvalid)) begin
      fail("AXI response valid while the AXI domain is in reset");
    end
    if (!axi_rst_n) begin
      write_outstanding = 0;
      read_outstanding = 0;
    end else begin
      if (awvalid && wvalid && awready !== wready) begin
        fail("AXI slave accepted AW and W apart");
      end
      if (awvalid && awready === 1'b1 && wvalid && wready === 1'b1) begin
        if (write_outstanding) begin
          fail("AXI write accepted while another is outstanding");
        end
        write_outstanding = 1;
      end
      if (arvalid && arready === 1'b1) begin
        if (read_outstanding) begin
          fail("AXI read accepted while another is outstanding");
        end
        read_outstanding = 1;
      end
      if (bvalid === 1'b1 && bready) begin
        if (!write_outstanding) begin
          fail("AXI write response without an accepted write");
        end
        write_outstanding = 0;
      end
      if (rvalid === 1'b1 && rready) begin
        if (!read_outstanding) begin
          fail("AXI read response without an accepted read");
        end
        read_outstanding = 0;
      end
    end
  end

  // TRANSFER ENGINE
  // Every port is sampled and driven in this clocked block. The tasks below only
  // post a request and wait, because a task that waits on the forwarded clock can
  // resume after the design has updated its outputs.
  bit request_pending;
  bit active;
  bit finished;
  bit request_write;
  bit request_read;
  logic [11:0] request_address;
  logic [31:0] request_data;
  bit write_wait;
  bit read_wait;
  bit write_accepted;
  bit read_accepted;
  int write_delay;
  int read_delay;
  int waited;
  int write_edge;
  int read_edge;
  int request_read_lag;      // AXI cycles by which the read is offered after the write
  int write_start;
  int read_start;
  bit result_write_completed;
  bit result_read_completed;
  logic [1:0] result_write_response;
  logic [1:0] result_read_response;
  logic [31:0] result_read_data;

  initial begin
    request_pending = 0;
    active = 0;
    finished = 0;
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      if (active) begin
        active = 0;
        finished = 1;
      end
      awvalid <= 0;
      wvalid <= 0;
      arvalid <= 0;
      bready <= 0;
      rready <= 0;
    end else if (!active && request_pending) begin
      request_pending = 0;
      active = 1;
      write_wait = request_write;
      read_wait = request_read;
      write_accepted = 0;
      read_accepted = 0;
      write_edge = -1;
      read_edge = -1;
      write_delay = response_delay;
      read_delay = response_delay;
      waited = 0;
      write_start = request_read && request_read_lag < 0 ? -request_read_lag : 0;
      read_start = request_write && request_read_lag > 0 ? request_read_lag : 0;
      if (request_write && write_start == 0) begin
        awaddr <= request_address;
        wdata <= request_data;
        wstrb <= write_strobe;
        awvalid <= 1;
        wvalid <= 1;
      end
      if (request_read && read_start == 0) begin
        araddr <= request_address;
        arvalid <= 1;
      end
    end else if (active) begin
      waited++;

      // a lagging request is offered now
      if (request_write && write_start > 0 && waited == write_start) begin
        awaddr <= request_address;
        wdata <= request_data;
        wstrb <= write_strobe;
        awvalid <= 1;
        wvalid <= 1;
      end
      if (request_read && read_start > 0 && waited == read_start) begin
        araddr <= request_address;
        arvalid <= 1;
      end

      // acceptance
      if (write_wait && !write_accepted && awvalid && awready === 1'b1 && wready === 1'b1) begin
        write_accepted = 1;
        write_edge = waited;
        write_accept_cycle = cycle;
        awvalid <= 0;
        wvalid <= 0;
      end
      if (read_wait && !read_accepted && arvalid && arready === 1'b1) begin
        read_accepted = 1;
        read_edge = waited;
        read_accept_cycle = cycle;
        arvalid <= 0;
      end

      // responses
      if (write_wait && bready && bvalid === 1'b1) begin
        write_response_cycle = cycle;
        result_write_response = bresp;
        result_write_completed = 1;
        write_wait = 0;
        bready <= 0;
      end else if (write_wait && write_accepted) begin
        if (write_delay > 0) begin
          write_delay--;
        end else begin
          bready <= 1;
        end
      end
      if (read_wait && rready && rvalid === 1'b1) begin
        result_read_response = rresp;
        result_read_data = rdata;
        result_read_completed = 1;
        read_wait = 0;
        rready <= 0;
      end else if (read_wait && read_accepted) begin
        if (read_delay > 0) begin
          read_delay--;
        end else begin
          rready <= 1;
        end
      end

      if (waited > TIMEOUT) begin
        fail($sformatf("AXI %s of %h hung (accepted: write %b read %b)", request_write ? "write" : "read",
                       request_address, write_accepted, read_accepted));
        write_wait = 0;
        read_wait = 0;
        awvalid <= 0;
        wvalid <= 0;
        arvalid <= 0;
        bready <= 0;
        rready <= 0;
      end
      if (!write_wait && !read_wait) begin
        active = 0;
        finished = 1;
      end
    end
  end

  // TRANSFERS
  // completed is 0 when an AXI reset ended the transfer, which then gets no response.
  task automatic transfer(input bit do_write, input bit do_read, input int read_lag, input logic [11:0] address,
                          input logic [31:0] data, output logic [1:0] write_response,
                          output logic [31:0] read_data, output logic [1:0] read_response,
                          output bit write_completed, output bit read_completed, output bit same_cycle);
    if (busy != 0) begin
      fail("bench started two AXI transfers at once");
    end
    busy++;
    result_write_completed = 0;
    result_read_completed = 0;
    result_write_response = 2'bxx;
    result_read_response = 2'bxx;
    result_read_data = 'x;
    request_write = do_write;
    request_read = do_read;
    request_read_lag = read_lag;
    request_address = address;
    request_data = data;
    finished = 0;
    request_pending = 1;
    while (!finished) begin
      @(posedge axi_clk);
    end
    write_response = result_write_response;
    read_response = result_read_response;
    read_data = result_read_data;
    write_completed = result_write_completed;
    read_completed = result_read_completed;
    same_cycle = do_write && do_read && write_edge == read_edge && write_edge >= 0;
    busy--;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       output logic [1:0] response, output bit completed);
    logic [31:0] unused_data;
    logic [1:0] unused_response;
    bit read_completed;
    bit same_cycle;
    transfer(1, 0, 0, address, data, response, unused_data, unused_response, completed, read_completed, same_cycle);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      output logic [1:0] response, output bit completed);
    logic [1:0] unused_response;
    bit write_completed;
    bit same_cycle;
    transfer(0, 1, 0, address, 32'h0, unused_response, data, response, write_completed, completed, same_cycle);
  endtask

  // A write and a read of one address, the read offered read_lag AXI cycles
  // after the write (before it when negative).
  task automatic write_and_read(input logic [11:0] address, input logic [31:0] data, input int read_lag,
                                output logic [1:0] write_response, output logic [31:0] read_data,
                                output logic [1:0] read_response, output bit completed, output bit same_cycle);
    bit write_completed;
    bit read_completed;
    transfer(1, 1, read_lag, address, data, write_response, read_data, read_response, write_completed,
             read_completed, same_cycle);
    completed = write_completed && read_completed;
  endtask

endmodule
