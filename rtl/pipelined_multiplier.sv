// Two-stage signed multiplier with an added term, split on operand b.
module pipelined_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SPLIT   = 8
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  input  logic signed [A_WIDTH+B_WIDTH-1:0] addend,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [PRODUCT_WIDTH-1:0]       low_q;
  logic signed [PRODUCT_WIDTH-SPLIT-1:0] high_q;

  // PARTIAL PRODUCTS
  // The added term joins the low partial product, which is unsigned in b.
  always_ff @(posedge clk) begin
    low_q <= a * $signed({1'b0, b[SPLIT-1:0]}) + addend;
    high_q <= a * $signed(b[B_WIDTH-1:SPLIT]);
  end

  // SUM
  always_ff @(posedge clk) begin
    product <= (PRODUCT_WIDTH'(high_q) <<< SPLIT) + low_q;
  end

endmodule
