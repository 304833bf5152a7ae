// Sub-band correlator

module subband_correlator #(
  parameter int SUM_WIDTH = 38
) (
  input  logic                  clk,
  input  logic                  gate_clk,
  input  logic                  gate_enable,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  sample_hit,
  input  logic                  clear_sums,
  input  logic [16:0]           r_i,
  input  logic [16:0]           r_q,
  input  logic [9:0]            u_i,
  input  logic [9:0]            u_q,
  output logic [SUM_WIDTH-1:0]  sum_re,
  output logic [SUM_WIDTH-1:0]  sum_im,
  output logic                  busy
);

  logic       correlator_clk;
  logic [3:1] stage_valid;

  assign busy = |stage_valid;

  // Clock the unit only for its own samples, the drain and a clear
  // The gate sits on the free-running clock with the datapath enable folded in, so that
  // the clock tree has one level of gates.
  clock_gate u_gate (
    .clk(gate_clk),
    .enable(gate_enable && (sample_hit || busy || clear_sums)),
    .test_enable(scan_en),
    .gated_clk(correlator_clk)
  );

  always_ff @(posedge correlator_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= clear_sums ? '0 : {stage_valid[2:1], sample_hit};
    end
  end

  // Register the sample
  logic [16:0] held_r_i;
  logic [16:0] held_r_q;
  logic [10:0] held_u_i;
  logic [10:0] held_u_q;
  logic [10:0] held_minus_u_q;

  always_ff @(posedge correlator_clk) begin
    held_r_i <= r_i;
    held_r_q <= r_q;
    held_u_i <= {u_i[9], u_i};
    held_u_q <= {u_q[9], u_q};
    held_minus_u_q <= -{u_q[9], u_q};
  end

  // Form r * conj(u) in carry-save form
  logic [SUM_WIDTH-1:0] re_sum_row;
  logic [SUM_WIDTH-1:0] re_carry_row;
  logic [SUM_WIDTH-1:0] im_sum_row;
  logic [SUM_WIDTH-1:0] im_carry_row;

  product_sum_tree #(
    .A_WIDTH(17),
    .B_WIDTH(11),
    .TERMS(2),
    .WIDTH(SUM_WIDTH),
    .SPLIT_LEVEL(5)
  ) u_re_tree (
    .clk(correlator_clk),
    .a({held_r_q, held_r_i}),
    .b({held_u_q, held_u_i}),
    .sum_row(re_sum_row),
    .carry_row(re_carry_row)
  );

  product_sum_tree #(
    .A_WIDTH(17),
    .B_WIDTH(11),
    .TERMS(2),
    .WIDTH(SUM_WIDTH),
    .SPLIT_LEVEL(5)
  ) u_im_tree (
    .clk(correlator_clk),
    .a({held_r_i, held_r_q}),
    .b({held_minus_u_q, held_u_i}),
    .sum_row(im_sum_row),
    .carry_row(im_carry_row)
  );

  // Accumulate both components
  logic [SUM_WIDTH-1:0] re_next;
  logic [SUM_WIDTH-1:0] im_next;

  sum_accumulator #(.WIDTH(SUM_WIDTH)) u_re_accumulator (
    .sum(sum_re),
    .sum_row(re_sum_row),
    .carry_row(re_carry_row),
    .next(re_next)
  );

  sum_accumulator #(.WIDTH(SUM_WIDTH)) u_im_accumulator (
    .sum(sum_im),
    .sum_row(im_sum_row),
    .carry_row(im_carry_row),
    .next(im_next)
  );

  always_ff @(posedge correlator_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (clear_sums) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (stage_valid[3]) begin
      sum_re <= re_next;
      sum_im <= im_next;
    end
  end

endmodule
