// Signed product sum in carry-save form

module product_sum_tree #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int TERMS = 1,
  parameter int WIDTH = 32,
  parameter longint ADDEND = 0,
  parameter int SPLIT_LEVEL = 2
) (
  input  logic                            clk,
  input  logic [TERMS-1:0][A_WIDTH-1:0]   a,
  input  logic [TERMS-1:0][B_WIDTH-1:0]   b,
  output logic [WIDTH-1:0]                sum_row,
  output logic [WIDTH-1:0]                carry_row
);

  localparam int ROWS = TERMS * B_WIDTH + 1;

  // Sum the sign corrections of every term and the addend
  function automatic logic [WIDTH-1:0] correction();
    longint value;
    value = ADDEND;
    for (int term = 0; term < TERMS; term++) begin
      value = value + (longint'(1) << (A_WIDTH - 1)) + (longint'(1) << (B_WIDTH - 1))
          - (longint'(1) << (A_WIDTH + B_WIDTH - 1));
    end
    return value[WIDTH-1:0];
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  // Form the partial products with inverted sign terms
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    for (genvar row = 0; row < B_WIDTH; row++) begin : g_row
      logic [A_WIDTH-1:0] bits;
      logic [A_WIDTH-1:0] partial;
      assign bits = a[term] & {A_WIDTH{b[term][row]}};
      if (row == B_WIDTH - 1) begin : g_sign_row
        assign partial = {bits[A_WIDTH-1], ~bits[A_WIDTH-2:0]};
      end else begin : g_plain_row
        assign partial = {~bits[A_WIDTH-1], bits[A_WIDTH-2:0]};
      end
      assign rows[term*B_WIDTH+row] = WIDTH'(partial) << row;
    end
  end

  assign rows[ROWS-1] = correction();

  // Reduce to two rows
  carry_save_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH),
    .SPLIT_LEVEL(SPLIT_LEVEL)
  ) u_tree (
    .clk(clk),
    .rows(rows),
    .sum_row(tree_sum),
    .carry_row(tree_carry)
  );

  // Register the two rows
  always_ff @(posedge clk) begin
    sum_row <= tree_sum;
    carry_row <= tree_carry;
  end

endmodule
