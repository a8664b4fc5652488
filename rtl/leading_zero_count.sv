// Count of leading zeros of an unsigned word.
module leading_zero_count #(
  parameter int WIDTH       = 32,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  always_comb begin
    count = COUNT_WIDTH'(WIDTH);
    for (int index = 0; index < WIDTH; index++) begin
      if (value[index]) begin
        count = COUNT_WIDTH'(WIDTH - 1 - index);
      end
    end
  end

endmodule
