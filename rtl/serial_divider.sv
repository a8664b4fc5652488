// Shift-and-subtract division of a power of two, one quotient bit a cycle.
module serial_divider #(
  parameter int DIVISOR_WIDTH  = 14,
  parameter int QUOTIENT_WIDTH = 15,
  parameter int NUMERATOR_BITS = 27   // the dividend is 2^NUMERATOR_BITS
) (
  input  logic                      clk,
  input  logic                      load,       // first step, divisor valid from here on
  input  logic                      run,        // every step, the first included
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int REMAINDER_WIDTH = DIVISOR_WIDTH + 1;
  localparam logic [REMAINDER_WIDTH-1:0] FIRST_REMAINDER =
    REMAINDER_WIDTH'(1) << (NUMERATOR_BITS - QUOTIENT_WIDTH + 1);

  logic [REMAINDER_WIDTH-1:0] remainder_q;
  logic [REMAINDER_WIDTH-1:0] remainder;
  logic [REMAINDER_WIDTH:0]   difference;
  logic                       take;

  // COMPARE AND SUBTRACT
  // The remainder stays below twice the divisor, so it fits one bit more
  // than the divisor after each shift.
  assign remainder = load ? FIRST_REMAINDER : remainder_q;
  assign difference = {1'b0, remainder} - {2'b00, divisor};
  assign take = ~difference[REMAINDER_WIDTH];

  always_ff @(posedge clk) begin
    if (run) begin
      quotient <= load ? QUOTIENT_WIDTH'(take) : {quotient[QUOTIENT_WIDTH-2:0], take};
      remainder_q <= take ? {difference[REMAINDER_WIDTH-2:0], 1'b0} : {remainder[REMAINDER_WIDTH-2:0], 1'b0};
    end
  end

endmodule
