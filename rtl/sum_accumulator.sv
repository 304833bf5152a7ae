// Three-input accumulate adder

module sum_accumulator #(
  parameter int WIDTH = 38
) (
  input  logic [WIDTH-1:0] sum,
  input  logic [WIDTH-1:0] sum_row,
  input  logic [WIDTH-1:0] carry_row,
  output logic [WIDTH-1:0] next
);

  logic [WIDTH-1:0] partial;
  logic [WIDTH-2:0] majority;
  logic             unused_carry;

  // Compress three rows to two
  assign partial = sum ^ sum_row ^ carry_row;
  assign majority = (sum[WIDTH-2:0] & sum_row[WIDTH-2:0])
      | (sum[WIDTH-2:0] & carry_row[WIDTH-2:0])
      | (sum_row[WIDTH-2:0] & carry_row[WIDTH-2:0]);

  prefix_adder #(.WIDTH(WIDTH)) u_adder (
    .a(partial),
    .b({majority, 1'b0}),
    .carry_in(1'b0),
    .sum(next),
    .carry_out(unused_carry)
  );

endmodule
