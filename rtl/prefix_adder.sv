// Parallel-prefix adder

module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH) + 1;

  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH:0]   carry;

  // Form bit generate and propagate
  assign generate_bit = a & b;
  assign propagate_bit = a ^ b;

  // Fold the carry-in into bit 0
  assign group_generate[0][0] = generate_bit[0] | (propagate_bit[0] & carry_in);
  assign group_propagate[0][0] = 1'b0;
  assign group_generate[0][WIDTH-1:1] = generate_bit[WIDTH-1:1];
  assign group_propagate[0][WIDTH-1:1] = propagate_bit[WIDTH-1:1];

  // Combine spans of 2^level bits (Kogge-Stone tree)
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_combine
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index]
            | (group_propagate[level][bit_index] & group_generate[level][bit_index-SPAN]);
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index]
            & group_propagate[level][bit_index-SPAN];
      end else begin : g_pass
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  // Form carries and sum
  assign carry[0] = carry_in;
  assign carry[WIDTH:1] = group_generate[LEVELS];
  assign sum = propagate_bit ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
