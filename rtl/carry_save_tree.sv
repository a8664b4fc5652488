// Wallace reduction of several rows to a sum row and a carry row, modulo 2^WIDTH.
module carry_save_tree #(
  parameter int ROWS  = 9,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Every adder takes the three oldest rows of the queue and appends its two
  // results, which gives the minimum depth for the row counts used here.
  localparam int ADDERS = ROWS - 2;
  localparam int TOTAL  = ROWS + 2 * ADDERS;

  logic [WIDTH-1:0] queue [TOTAL];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign queue[row] = rows[row];
  end

  for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
    carry_save_adder #(
      .WIDTH (WIDTH)
    ) u_adder (
      .a     (queue[3*adder]),
      .b     (queue[3*adder+1]),
      .c     (queue[3*adder+2]),
      .sum   (queue[ROWS+2*adder]),
      .carry (queue[ROWS+2*adder+1])
    );
  end

  assign sum = queue[TOTAL-2];
  assign carry = queue[TOTAL-1];

endmodule
