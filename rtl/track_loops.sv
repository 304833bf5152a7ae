// Tracking loops

module track_loops #(
  parameter int NUM_SUBBANDS = 4
) (
  input  logic        clk,
  input  logic        gate_clk,
  input  logic        gate_enable,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        sample_valid,
  input  logic [10:0] sample_index,
  input  logic [16:0] r_i,
  input  logic [16:0] r_q,
  input  logic [9:0]  u_i,
  input  logic [9:0]  u_q,

  input  logic        block_abort,
  input  logic        block_done,
  input  logic [17:0] code_energy,

  output logic        update_done,
  output logic        busy,

  output logic [15:0] d_hat,
  output logic [15:0] a_hat,
  output logic [23:0] phi_hat,
  output logic        delay_lock,
  output logic        level_lock,
  output logic        lock_set
);

  localparam int LOG_SUBBANDS = $clog2(NUM_SUBBANDS);
  localparam int SUM_WIDTH = 38;

  logic [2*NUM_SUBBANDS-1:0][SUM_WIDTH-1:0] sums;
  logic [NUM_SUBBANDS-1:0] correlator_busy;
  logic clear_sums;
  logic pending;
  logic start;
  logic running;
  logic finish;
  logic [10-LOG_SUBBANDS:0] unused_sample_index;

  // Only the top bits of the index select the sub-band
  assign unused_sample_index = sample_index[10-LOG_SUBBANDS:0];

  // Zero the sums at arming, on an abort and once they are used
  assign clear_sums = clear || block_abort || finish;

  for (genvar band = 0; band < NUM_SUBBANDS; band++) begin : g_subband
    logic sample_hit;

    assign sample_hit = sample_valid
        && sample_index[10 -: LOG_SUBBANDS] == LOG_SUBBANDS'(band);

    subband_correlator #(.SUM_WIDTH(SUM_WIDTH)) u_correlator (
      .clk(clk),
      .gate_clk(gate_clk),
      .gate_enable(gate_enable),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .sample_hit(sample_hit),
      .clear_sums(clear_sums),
      .r_i(r_i),
      .r_q(r_q),
      .u_i(u_i),
      .u_q(u_q),
      .sum_re(sums[2*band]),
      .sum_im(sums[2*band+1]),
      .busy(correlator_busy[band])
    );
  end

  // Start the update once the last samples have left the correlators
  assign start = pending && !(|correlator_busy) && !running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (clear || block_abort) begin
      pending <= 1'b0;
    end else if (block_done) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  loop_engine #(
    .NUM_SUBBANDS(NUM_SUBBANDS),
    .SUM_WIDTH(SUM_WIDTH)
  ) u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .start(start),
    .sums(sums),
    .code_energy(code_energy),
    .finish(finish),
    .running(running),
    .d_hat(d_hat),
    .a_hat(a_hat),
    .phi_hat(phi_hat),
    .delay_lock(delay_lock),
    .level_lock(level_lock),
    .lock_set(lock_set)
  );

  assign update_done = finish;
  assign busy = pending || running;

endmodule
