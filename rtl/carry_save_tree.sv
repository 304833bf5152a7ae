// Carry-save reduction tree

module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16,
  parameter int SPLIT_LEVEL = 0
) (
  input  logic                        clk,
  input  logic [ROWS-1:0][WIDTH-1:0]  rows,
  output logic [WIDTH-1:0]            sum_row,
  output logic [WIDTH-1:0]            carry_row
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce three rows to two per group, level by level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = COUNT - GROUPS;

    logic [COUNT-1:0][WIDTH-1:0] level_in;
    logic [NEXT-1:0][WIDTH-1:0]  next_rows;
    logic [NEXT-1:0][WIDTH-1:0]  level_out;

    if (level == 0) begin : g_first
      assign level_in = rows;
    end else begin : g_later
      assign level_in = g_level[level-1].level_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;
      assign first = level_in[3*group];
      assign second = level_in[3*group+1];
      assign third = level_in[3*group+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
          | (first[WIDTH-2:0] & third[WIDTH-2:0])
          | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign next_rows[group] = first ^ second ^ third;
      assign next_rows[GROUPS+group] = {majority, 1'b0};
    end

    for (genvar spare = 0; spare < COUNT - 3*GROUPS; spare++) begin : g_spare
      assign next_rows[2*GROUPS+spare] = level_in[3*GROUPS+spare];
    end

    // Register the rows at the split level
    if (level + 1 == SPLIT_LEVEL) begin : g_register
      always_ff @(posedge clk) begin
        level_out <= next_rows;
      end
    end else begin : g_direct
      assign level_out = next_rows;
    end
  end

  // Pick the last two rows
  if (LEVELS == 0) begin : g_short
    assign sum_row = rows[0];
    assign carry_row = (ROWS > 1) ? rows[ROWS-1] : '0;
  end else begin : g_tree
    assign sum_row = g_level[LEVELS-1].level_out[0];
    assign carry_row = g_level[LEVELS-1].level_out[1];
  end

endmodule
