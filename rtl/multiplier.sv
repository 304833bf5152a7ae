// Pipelined signed multiplier

module multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = A_WIDTH + B_WIDTH,
  parameter longint ADDEND = 0,
  parameter int SPLIT_LEVEL = 2
) (
  input  logic                 clk,
  input  logic [A_WIDTH-1:0]   a,
  input  logic [B_WIDTH-1:0]   b,
  output logic [WIDTH-1:0]     product
);

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic [WIDTH-1:0] total;
  logic             unused_carry;

  // Reduce the partial products
  product_sum_tree #(
    .A_WIDTH(A_WIDTH),
    .B_WIDTH(B_WIDTH),
    .TERMS(1),
    .WIDTH(WIDTH),
    .ADDEND(ADDEND),
    .SPLIT_LEVEL(SPLIT_LEVEL)
  ) u_tree (
    .clk(clk),
    .a(a),
    .b(b),
    .sum_row(sum_row),
    .carry_row(carry_row)
  );

  // Add the two rows
  prefix_adder #(.WIDTH(WIDTH)) u_adder (
    .a(sum_row),
    .b(carry_row),
    .carry_in(1'b0),
    .sum(total),
    .carry_out(unused_carry)
  );

  always_ff @(posedge clk) begin
    product <= total;
  end

endmodule
