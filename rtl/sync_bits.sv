// Bit synchronizer

module sync_bits #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_q;
  logic [STAGES-2:0][WIDTH-1:0] later_q;

  // Sample, then let each stage settle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= '0;
      later_q <= '0;
    end else begin
      first_q <= d;
      later_q[0] <= first_q;
      for (int stage = 1; stage < STAGES - 1; stage++) begin
        later_q[stage] <= later_q[stage-1];
      end
    end
  end

  assign q = later_q[STAGES-2];

endmodule
