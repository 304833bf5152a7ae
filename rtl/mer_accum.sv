// MER accumulator

module mer_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_abort,
  input  logic        subtract_enable,
  input  logic        table_half,
  input  logic        paired_valid,
  input  logic [10:0] paired_index,
  input  logic [15:0] paired_y_i,
  input  logic [15:0] paired_y_q,
  input  logic [15:0] paired_x_i,
  input  logic [15:0] paired_x_q,
  input  logic [15:0] paired_s_i,
  input  logic [15:0] paired_s_q,
  input  logic [9:0]  paired_u_i,
  input  logic [9:0]  paired_u_q,
  output logic        sample_valid,
  output logic [10:0] sample_index,
  output logic [16:0] sample_r_i,
  output logic [16:0] sample_r_q,
  output logic [9:0]  sample_u_i,
  output logic [9:0]  sample_u_q,
  output logic [47:0] error_total,
  output logic [47:0] reference_total,
  input  logic        table_read_request,
  input  logic [7:0]  table_read_address,
  output logic        table_read_grant,
  output logic        table_read_valid,
  output logic [31:0] table_error_word,
  output logic [31:0] table_reference_word
);

  localparam logic [16:0] ERROR_MAX = 17'h0ffff;
  localparam logic [16:0] ERROR_MIN = 17'h10000;

  // Valid and index of stages 2 to 7
  logic [7:2]  stage_valid;
  logic [10:0] stage_index [2:7];

  logic [16:0] residual_i;
  logic [16:0] residual_q;
  logic [15:0] stage2_x_i;
  logic [15:0] stage2_x_q;
  logic [15:0] stage2_s_i;
  logic [15:0] stage2_s_q;

  logic [16:0] difference_i;
  logic [16:0] difference_q;
  logic [17:0] error_wide_i;
  logic [17:0] error_wide_q;
  logic [16:0] error_i;
  logic [16:0] error_q;
  logic [15:0] stage3_x_i;
  logic [15:0] stage3_x_q;

  logic [32:0] error_square_i;
  logic [32:0] error_square_q;
  logic [30:0] reference_square_i;
  logic [30:0] reference_square_q;

  logic [33:0] error_power_sum;
  logic [31:0] reference_power_sum;
  logic [33:0] error_power;
  logic [31:0] reference_power;

  logic        group_first;
  logic        block_first;
  logic        group_last;
  logic [47:0] error_group;
  logic [47:0] reference_group;
  logic [47:0] error_group_next;
  logic [47:0] reference_group_next;
  logic [47:0] error_block_next;
  logic [47:0] reference_block_next;

  logic        write_low;
  logic        write_high;
  logic [6:0]  write_address;
  logic [15:0] error_high_hold;
  logic [15:0] reference_high_hold;

  logic        table_csb;
  logic        table_web;
  logic [7:0]  table_address;
  logic [31:0] error_din;
  logic [31:0] reference_din;
  logic [31:0] error_dout;
  logic [31:0] reference_dout;
  logic        read_access;
  logic        read_data;

  // Advance valid bits; an abort empties the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (block_abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:2], paired_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_index[2] <= paired_index;
    for (int stage = 3; stage <= 7; stage++) begin
      stage_index[stage] <= stage_index[stage-1];
    end
  end

  // Unused carries and outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // Stage 2: residual r = y - x
  prefix_adder #(
    .WIDTH (17)
  ) u_residual_i (
    .a         ({paired_y_i[15], paired_y_i}),
    .b         (~{paired_x_i[15], paired_x_i}),
    .carry_in  (1'b1),
    .sum       (difference_i),
    .carry_out ()
  );

  prefix_adder #(
    .WIDTH (17)
  ) u_residual_q (
    .a         ({paired_y_q[15], paired_y_q}),
    .b         (~{paired_x_q[15], paired_x_q}),
    .carry_in  (1'b1),
    .sum       (difference_q),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (paired_valid) begin
      residual_i <= difference_i;
      residual_q <= difference_q;
      stage2_x_i <= paired_x_i;
      stage2_x_q <= paired_x_q;
      stage2_s_i <= subtract_enable ? paired_s_i : 16'd0;
      stage2_s_q <= subtract_enable ? paired_s_q : 16'd0;
      sample_u_i <= paired_u_i;
      sample_u_q <= paired_u_q;
    end
  end

  assign sample_valid = stage_valid[2];
  assign sample_index = stage_index[2];
  assign sample_r_i = residual_i;
  assign sample_r_q = residual_q;

  // Stage 3: error e = r - s, saturated to 17 bits
  prefix_adder #(
    .WIDTH (18)
  ) u_error_i (
    .a         ({residual_i[16], residual_i}),
    .b         (~{{2{stage2_s_i[15]}}, stage2_s_i}),
    .carry_in  (1'b1),
    .sum       (error_wide_i),
    .carry_out ()
  );

  prefix_adder #(
    .WIDTH (18)
  ) u_error_q (
    .a         ({residual_q[16], residual_q}),
    .b         (~{{2{stage2_s_q[15]}}, stage2_s_q}),
    .carry_in  (1'b1),
    .sum       (error_wide_q),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      if (error_wide_i[17] != error_wide_i[16]) begin
        error_i <= error_wide_i[17] ? ERROR_MIN : ERROR_MAX;
      end else begin
        error_i <= error_wide_i[16:0];
      end
      if (error_wide_q[17] != error_wide_q[16]) begin
        error_q <= error_wide_q[17] ? ERROR_MIN : ERROR_MAX;
      end else begin
        error_q <= error_wide_q[16:0];
      end
      stage3_x_i <= stage2_x_i;
      stage3_x_q <= stage2_x_q;
    end
  end

  // Stages 4 to 6: squares
  square #(
    .WIDTH (17)
  ) u_error_square_i (
    .clk    (clk),
    .value  (error_i),
    .result (error_square_i)
  );

  square #(
    .WIDTH (17)
  ) u_error_square_q (
    .clk    (clk),
    .value  (error_q),
    .result (error_square_q)
  );

  square #(
    .WIDTH (16)
  ) u_reference_square_i (
    .clk    (clk),
    .value  (stage3_x_i),
    .result (reference_square_i)
  );

  square #(
    .WIDTH (16)
  ) u_reference_square_q (
    .clk    (clk),
    .value  (stage3_x_q),
    .result (reference_square_q)
  );

  // Stage 7: powers
  prefix_adder #(
    .WIDTH (34)
  ) u_error_power (
    .a         ({1'b0, error_square_i}),
    .b         ({1'b0, error_square_q}),
    .carry_in  (1'b0),
    .sum       (error_power_sum),
    .carry_out ()
  );

  prefix_adder #(
    .WIDTH (32)
  ) u_reference_power (
    .a         ({1'b0, reference_square_i}),
    .b         ({1'b0, reference_square_q}),
    .carry_in  (1'b0),
    .sum       (reference_power_sum),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      error_power <= error_power_sum;
      reference_power <= reference_power_sum;
    end
  end

  // Stage 8: group and block accumulate, each closed in one cycle
  assign group_first = stage_index[7][4:0] == 5'd0;
  assign group_last = stage_index[7][4:0] == 5'd31;
  assign block_first = stage_index[7] == 11'd0;

  prefix_adder #(
    .WIDTH (48)
  ) u_error_group (
    .a         (group_first ? 48'd0 : error_group),
    .b         ({14'd0, error_power}),
    .carry_in  (1'b0),
    .sum       (error_group_next),
    .carry_out ()
  );

  prefix_adder #(
    .WIDTH (48)
  ) u_reference_group (
    .a         (group_first ? 48'd0 : reference_group),
    .b         ({16'd0, reference_power}),
    .carry_in  (1'b0),
    .sum       (reference_group_next),
    .carry_out ()
  );

  prefix_adder #(
    .WIDTH (48)
  ) u_error_block (
    .a         (block_first ? 48'd0 : error_total),
    .b         ({14'd0, error_power}),
    .carry_in  (1'b0),
    .sum       (error_block_next),
    .carry_out ()
  );

  prefix_adder #(
    .WIDTH (48)
  ) u_reference_block (
    .a         (block_first ? 48'd0 : reference_total),
    .b         ({16'd0, reference_power}),
    .carry_in  (1'b0),
    .sum       (reference_block_next),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      error_group <= error_group_next;
      reference_group <= reference_group_next;
      error_total <= error_block_next;
      reference_total <= reference_block_next;
    end
  end

  // Write each closed group as a low and a high word
  assign write_low = stage_valid[7] & group_last;
  assign table_read_grant = table_read_request & ~write_low & ~write_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_high <= 1'b0;
    end else begin
      write_high <= write_low;
    end
  end

  always_ff @(posedge clk) begin
    if (write_low) begin
      write_address <= {table_half, stage_index[7][10:5]};
      error_high_hold <= error_group_next[47:32];
      reference_high_hold <= reference_group_next[47:32];
    end
  end

  // Drive the table port from registers at the macros; writes go first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_csb <= 1'b1;
      table_web <= 1'b1;
    end else begin
      table_csb <= ~(write_low | write_high | table_read_request);
      table_web <= ~(write_low | write_high);
    end
  end

  always_ff @(posedge clk) begin
    if (write_low) begin
      table_address <= {table_half, stage_index[7][10:5], 1'b0};
      error_din <= error_group_next[31:0];
      reference_din <= reference_group_next[31:0];
    end else if (write_high) begin
      table_address <= {write_address, 1'b1};
      error_din <= {16'd0, error_high_hold};
      reference_din <= {16'd0, reference_high_hold};
    end else if (table_read_request) begin
      table_address <= table_read_address;
    end
  end

  // Follow each read to its data cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      read_data <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      read_access <= table_read_grant;
      read_data <= read_access;
      table_read_valid <= read_data;
    end
  end

  // Group table: error sums in bank 0, reference sums in bank 1
  logic [31:0] bank_din  [2];
  logic [31:0] bank_dout [2];

  assign bank_din[0] = error_din;
  assign bank_din[1] = reference_din;
  assign error_dout = bank_dout[0];
  assign reference_dout = bank_dout[1];

  for (genvar bank = 0; bank < 2; bank++) begin : u_group_mem
    sram_256x32 u_bank (
      .clk0   (clk),
      .csb0   (table_csb),
      .web0   (table_web),
      .wmask0 (4'hf),
      .addr0  (table_address),
      .din0   (bank_din[bank]),
      .dout0  (bank_dout[bank]),
      .clk1   (clk),
      .csb1   (1'b1),
      .addr1  (8'd0),
      .dout1  ()
    );
  end

  // Capture read data at the macro pins
  always_ff @(posedge clk) begin
    if (read_data) begin
      table_error_word <= error_dout;
      table_reference_word <= reference_dout;
    end
  end

endmodule
