// Control, status and counter registers in the core clock domain.
module register_file (
  input  logic         clk,
  input  logic         rst_n,

  // ACCESS FROM THE AXI SLAVE
  input  logic         request,
  input  logic         request_write,
  input  logic [9:0]   request_address,  // word address
  input  logic [31:0]  request_data,
  input  logic [3:0]   request_strobe,
  output logic         acknowledge,
  output logic [31:0]  read_data,

  // CONTROL
  output logic         enable,
  output logic [19:0]  wait_limit,
  output logic [5:0]   beam_disable,
  output logic         beam_disable_settling,

  // STATUS
  input  logic [4:0]   queue_level,
  input  logic         scheduler_busy,
  input  logic [5:0]   win_full,         // first return stage
  input  logic [5:0]   stat_busy,
  input  logic [5:0]   stat_saturated,

  // EVENTS
  input  logic         event_done,
  input  logic         event_stale,
  input  logic         event_timeout,
  input  logic         event_desc_error,
  input  logic         event_rep_error,
  input  logic         tag_valid,
  input  logic [9:0]   tag_record,
  input  logic         param_valid,
  input  logic [5:0]   param_mask,
  input  logic [23:0]  fine_step,
  input  logic [95:0]  phase,
  input  logic [95:0]  amplitude
);

  localparam logic [9:0]  ADDRESS_CTRL = 10'h000;
  localparam logic [9:0]  ADDRESS_WAIT_LIMIT = 10'h001;
  localparam logic [9:0]  ADDRESS_STATUS = 10'h002;
  localparam logic [9:0]  ADDRESS_COUNTER = 10'h004;    // six counters from here
  localparam logic [9:0]  ADDRESS_LAST_TAG = 10'h00A;
  localparam logic [9:0]  ADDRESS_FINE_STEP = 10'h00B;
  localparam logic [9:0]  ADDRESS_BEAM_DISABLE = 10'h00C;
  localparam logic [9:0]  ADDRESS_BEAM_PARAM = 10'h010; // six beams from here
  localparam logic [9:0]  ADDRESS_ID = 10'h03F;
  localparam logic [31:0] BLOCK_ID = 32'h51C0_0001;

  logic        acknowledge_q;
  logic        access;
  logic        write_access;
  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic        enable_q;
  logic [19:0] wait_limit_q;
  logic [5:0]  beam_disable_q;
  logic        disable_read_q;           // the last access was to BEAM_DISABLE
  logic        disable_write;
  logic        disable_hold;             // a write while some beam is disabled
  logic        no_hold_q;                // no such write in the last cycle
  logic [5:0]  win_full_q;
  logic        partition_busy_q;
  logic        saturated_q;
  logic [5:0]  counter_event;
  logic [5:0]  counter_clear;
  logic [31:0] counter_q [6];
  logic [9:0]  last_tag_q;
  logic [23:0] fine_step_q;
  logic [31:0] beam_param_q [6];

  // HANDSHAKE
  // The request is a level held by the slave until it sees the acknowledge,
  // so each access is done once, on the first edge that finds it.
  assign access = request & ~acknowledge_q;
  assign write_access = access & request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      wait_limit_q <= 20'h10000;
      beam_disable_q <= '0;
    end else begin
      if (write_access && request_address == ADDRESS_CTRL && request_strobe[0]) begin
        enable_q <= request_data[0];
      end
      if (write_access && request_address == ADDRESS_WAIT_LIMIT) begin
        if (request_strobe[0]) begin
          wait_limit_q[7:0] <= request_data[7:0];
        end
        if (request_strobe[1]) begin
          wait_limit_q[15:8] <= request_data[15:8];
        end
        if (request_strobe[2]) begin
          wait_limit_q[19:16] <= request_data[19:16];
        end
      end
      if (disable_write) begin
        beam_disable_q <= request_data[5:0];
      end
    end
  end

  // BEAM_DISABLE WRITE
  // A write can enable a beam only while some bit is set. Such a write holds
  // back the scheduler's start in its own cycle and the next, while the
  // window flags may still leave that beam out. With every bit 0 nothing is
  // held, so the timing stays that of release 1.1.
  assign disable_write = write_access && request_address == ADDRESS_BEAM_DISABLE && request_strobe[0];
  assign disable_hold = disable_write && beam_disable_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      no_hold_q <= 1'b1;
    end else begin
      no_hold_q <= !disable_hold;
    end
  end

  assign beam_disable_settling = disable_hold | !no_hold_q;

  // SECOND RETURN STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_full_q <= '0;
      partition_busy_q <= 1'b0;
      saturated_q <= 1'b0;
    end else begin
      win_full_q <= win_full;
      partition_busy_q <= |stat_busy;
      saturated_q <= |stat_saturated;
    end
  end

  // COUNTERS
  // A clear that meets an increment leaves 1, so no event is lost.
  assign counter_event = {saturated_q, event_rep_error, event_desc_error, event_timeout, event_stale, event_done};

  for (genvar k = 0; k < 6; k++) begin : g_counter
    assign counter_clear[k] = write_access && request_address == ADDRESS_COUNTER + 10'(k);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter_q[k] <= '0;
      end else if (counter_clear[k]) begin
        counter_q[k] <= {31'b0, counter_event[k]};
      end else if (counter_event[k]) begin
        counter_q[k] <= counter_q[k] + 32'd1;
      end
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_tag_q <= '0;
      fine_step_q <= '0;
    end else begin
      if (tag_valid) begin
        last_tag_q <= tag_record;
      end
      if (param_valid) begin
        fine_step_q <= fine_step;
      end
    end
  end

  for (genvar p = 0; p < 6; p++) begin : g_beam_param
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beam_param_q[p] <= '0;
      end else if (param_valid && param_mask[p]) begin
        beam_param_q[p] <= {amplitude[16*p +: 16], phase[16*p +: 16]};
      end
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    case (request_address)
      ADDRESS_CTRL: read_value = {31'b0, enable_q};
      ADDRESS_WAIT_LIMIT: read_value = {12'b0, wait_limit_q};
      ADDRESS_STATUS: read_value = {10'b0, win_full_q, 7'b0, scheduler_busy | partition_busy_q, 3'b0, queue_level};
      ADDRESS_COUNTER + 10'd0: read_value = counter_q[0];
      ADDRESS_COUNTER + 10'd1: read_value = counter_q[1];
      ADDRESS_COUNTER + 10'd2: read_value = counter_q[2];
      ADDRESS_COUNTER + 10'd3: read_value = counter_q[3];
      ADDRESS_COUNTER + 10'd4: read_value = counter_q[4];
      ADDRESS_COUNTER + 10'd5: read_value = counter_q[5];
      ADDRESS_LAST_TAG: read_value = {22'b0, last_tag_q};
      ADDRESS_FINE_STEP: read_value = {8'b0, fine_step_q};
      ADDRESS_BEAM_PARAM + 10'd0: read_value = beam_param_q[0];
      ADDRESS_BEAM_PARAM + 10'd1: read_value = beam_param_q[1];
      ADDRESS_BEAM_PARAM + 10'd2: read_value = beam_param_q[2];
      ADDRESS_BEAM_PARAM + 10'd3: read_value = beam_param_q[3];
      ADDRESS_BEAM_PARAM + 10'd4: read_value = beam_param_q[4];
      ADDRESS_BEAM_PARAM + 10'd5: read_value = beam_param_q[5];
      ADDRESS_ID: read_value = BLOCK_ID;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else if (access) begin
      read_data_q <= read_value;
    end
  end

  // BEAM_DISABLE joins the read data after its register, which reads 0 at
  // that word, because the path into the register has no time for another
  // gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disable_read_q <= 1'b0;
    end else if (access) begin
      disable_read_q <= request_address == ADDRESS_BEAM_DISABLE;
    end
  end

  assign acknowledge = acknowledge_q;
  assign read_data = read_data_q | {26'b0, beam_disable_q & {6{disable_read_q}}};
  assign enable = enable_q;
  assign wait_limit = wait_limit_q;
  assign beam_disable = beam_disable_q;

endmodule
