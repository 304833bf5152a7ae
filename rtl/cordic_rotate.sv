// Regenerator rotation CORDIC

module cordic_rotate (
  input  logic        clk,
  input  logic [17:0] angle,
  output logic [16:0] rotate_i,
  output logic [16:0] rotate_q
);

  localparam int STAGES = 14;
  localparam logic signed [17:0] START = 18'sd39797;

  function automatic int angle_width(int rotation);
    case (rotation)
      0: return 16;
      1: return 16;
      2: return 15;
      3: return 14;
      4: return 13;
      5: return 12;
      6: return 11;
      7: return 10;
      8: return 9;
      9: return 8;
      10: return 7;
      11: return 6;
      12: return 5;
      default: return 4;
    endcase
  endfunction

  function automatic int arctangent(int rotation);
    case (rotation)
      0: return 32768;
      1: return 19344;
      2: return 10221;
      3: return 5188;
      4: return 2604;
      5: return 1303;
      6: return 652;
      7: return 326;
      8: return 163;
      9: return 81;
      10: return 41;
      11: return 20;
      12: return 10;
      default: return 5;
    endcase
  endfunction

  logic signed [17:0] x_stage [1:STAGES];
  logic signed [17:0] y_stage [1:STAGES];

  // Fold the quadrant and apply the first rotation
  logic [1:0]  quadrant;
  logic        x_negative;
  logic        y_negative;
  logic [15:0] first_angle;
  assign quadrant = angle[17:16];

  // Register only the signs and form plus or minus START after the flops.
  // Synthesis keeps two flops and a tie of an 18-bit register that holds
  // only these values, so the RTL would start in states the netlist lacks.
  always_ff @(posedge clk) begin
    x_negative <= quadrant == 2'd1 || quadrant == 2'd2;
    y_negative <= quadrant == 2'd2 || quadrant == 2'd3;
    first_angle <= {~angle[15], angle[14:0]};
  end

  always_comb begin
    x_stage[1] = x_negative ? -START : START;
    y_stage[1] = y_negative ? -START : START;
  end

  // Apply micro-rotations 1 to 13
  for (genvar rotation = 1; rotation < STAGES; rotation++) begin : g_rotation
    localparam int IN_WIDTH = angle_width(rotation - 1);
    localparam int OUT_WIDTH = angle_width(rotation);

    logic [IN_WIDTH-1:0]  angle_in;
    logic                 counterclockwise;
    logic signed [17:0]   x_shift;
    logic signed [17:0]   y_shift;
    logic [17:0]          x_next;
    logic [17:0]          y_next;
    logic                 unused_x_carry;
    logic                 unused_y_carry;

    if (rotation == 1) begin : g_first
      assign angle_in = first_angle;
    end else begin : g_later
      assign angle_in = g_rotation[rotation-1].g_angle.angle_out;
    end

    assign counterclockwise = ~angle_in[IN_WIDTH-1];
    assign x_shift = x_stage[rotation] >>> rotation;
    assign y_shift = y_stage[rotation] >>> rotation;

    // Step x and y
    prefix_adder #(.WIDTH(18)) u_x_adder (
      .a(x_stage[rotation]),
      .b(counterclockwise ? ~y_shift : y_shift),
      .carry_in(counterclockwise),
      .sum(x_next),
      .carry_out(unused_x_carry)
    );

    prefix_adder #(.WIDTH(18)) u_y_adder (
      .a(y_stage[rotation]),
      .b(counterclockwise ? x_shift : ~x_shift),
      .carry_in(~counterclockwise),
      .sum(y_next),
      .carry_out(unused_y_carry)
    );

    always_ff @(posedge clk) begin
      x_stage[rotation+1] <= x_next;
      y_stage[rotation+1] <= y_next;
    end

    // Step the residual angle
    if (rotation < STAGES - 1) begin : g_angle
      localparam logic [OUT_WIDTH-1:0] STEP = OUT_WIDTH'(arctangent(rotation));
      logic [OUT_WIDTH-1:0] angle_sum;
      logic [OUT_WIDTH-1:0] angle_out;
      logic                 unused_angle_carry;

      prefix_adder #(.WIDTH(OUT_WIDTH)) u_angle_adder (
        .a(angle_in[OUT_WIDTH-1:0]),
        .b(counterclockwise ? ~STEP : STEP),
        .carry_in(counterclockwise),
        .sum(angle_sum),
        .carry_out(unused_angle_carry)
      );

      always_ff @(posedge clk) begin
        angle_out <= angle_sum;
      end
    end
  end

  assign rotate_i = x_stage[STAGES][17:1];
  assign rotate_q = y_stage[STAGES][17:1];

endmodule
