// Pipelined square

module square #(
  parameter int WIDTH = 17
) (
  input  logic                 clk,
  input  logic [WIDTH-1:0]     value,
  output logic [2*WIDTH-2:0]   result
);

  localparam int OUT = 2 * WIDTH - 1;
  localparam int MAGNITUDE = WIDTH - 1;
  localparam int HALF = (MAGNITUDE + 1) / 2;
  localparam int ROWS = HALF + 2;

  function automatic int tree_levels(input int rows_in);
    int count;
    int levels;
    count = rows_in;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);

  logic [MAGNITUDE-1:0] magnitude;
  logic                 negative;
  logic [OUT-1:0]       folded [MAGNITUDE];
  logic [ROWS-1:0][OUT-1:0] rows;
  logic [OUT-1:0]       sum_row;
  logic [OUT-1:0]       carry_row;
  logic [OUT-1:0]       total;

  // Stage 4: ones' complement magnitude, so |v| = magnitude + negative
  always_ff @(posedge clk) begin
    magnitude <= value[MAGNITUDE-1:0] ^ {MAGNITUDE{value[WIDTH-1]}};
    negative <= value[WIDTH-1];
  end

  // Stage 5: folded partial products of magnitude^2
  for (genvar row = 0; row < MAGNITUDE; row++) begin : g_folded
    if (row < MAGNITUDE - 1) begin : g_cross
      assign folded[row] = magnitude[row]
          ? ((OUT'(1) << (2 * row)) | (OUT'(magnitude[MAGNITUDE-1:row+1]) << (2 * row + 2)))
          : '0;
    end else begin : g_top
      assign folded[row] = magnitude[row] ? (OUT'(1) << (2 * row)) : '0;
    end
  end

  // Pack rows row and row + HALF, which never overlap, into one
  assign rows[0] = folded[0];
  assign rows[1] = folded[HALF];
  for (genvar row = 1; row < HALF; row++) begin : g_pack
    if (row + HALF < MAGNITUDE) begin : g_pair
      assign rows[row+1] = folded[row] | folded[row+HALF];
    end else begin : g_single
      assign rows[row+1] = folded[row];
    end
  end

  // Add (2 * magnitude + 1) for a negative value
  assign rows[ROWS-1] = negative ? ((OUT'(magnitude) << 1) | OUT'(1)) : '0;

  // Reduce to two rows, registered after the last level
  carry_save_tree #(
    .ROWS        (ROWS),
    .WIDTH       (OUT),
    .SPLIT_LEVEL (LEVELS)
  ) u_tree (
    .clk       (clk),
    .rows      (rows),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  // Stage 6: carry-propagate add
  /* verilator lint_off PINCONNECTEMPTY */
  prefix_adder #(
    .WIDTH (OUT)
  ) u_final (
    .a         (sum_row),
    .b         (carry_row),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    result <= total;
  end

endmodule
