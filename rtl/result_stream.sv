// Result record stream

module result_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm_start,
  input  logic        commit,
  input  logic        overrun_event,
  input  logic        subtract_on,
  input  logic [47:0] error_total,
  input  logic [47:0] reference_total,
  input  logic [15:0] d_hat,
  input  logic [15:0] a_hat,
  input  logic [23:0] phi_hat,
  input  logic        delay_lock,
  input  logic        level_lock,
  output logic        table_half,
  output logic        next_half_free,
  output logic        record_busy,
  output logic        table_read_request,
  output logic [7:0]  table_read_address,
  input  logic        table_read_grant,
  input  logic        table_read_valid,
  input  logic [31:0] table_error_word,
  input  logic [31:0] table_reference_word,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [31:0] res_data,
  output logic        record_sent,
  output logic [15:0] records_sent,
  output logic [47:0] last_error_total,
  output logic [47:0] last_reference_total
);

  localparam logic [8:0] LAST_WORD = 9'd263;

  // Record fields of each group-table half
  logic [1:0]  pending;
  logic [15:0] copy_sequence [2];
  logic [3:0]  copy_flags [2];
  logic [47:0] copy_error [2];
  logic [47:0] copy_reference [2];
  logic [15:0] copy_d_hat [2];
  logic [15:0] copy_a_hat [2];
  logic [23:0] copy_phi_hat [2];

  logic        last_commit_half;
  logic [15:0] sequence_count;
  logic [15:0] sequence_next;
  logic        overrun_flag;
  logic [15:0] records_next;

  logic        sending;
  logic        send_half;
  logic        choose_half;
  logic [8:0]  word_index;
  logic        all_loaded;
  logic [31:0] header_word;
  logic [31:0] group_word;
  logic [31:0] next_word;
  logic        word_ready;
  logic        load;
  logic        transfer;
  logic        last_transfer;

  logic [6:0]  fetch_group;
  logic [1:0]  fetch_state;
  logic        return_high;
  logic        buffer_full;
  logic [31:0] buffer_error_low;
  logic [15:0] buffer_error_high;
  logic [31:0] buffer_reference_low;
  logic [15:0] buffer_reference_high;

  assign next_half_free = ~pending[table_half];
  assign record_busy = |pending;

  // Unused carries are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // Number the records
  prefix_adder #(
    .WIDTH (16)
  ) u_sequence (
    .a         (sequence_count),
    .b         (16'd0),
    .carry_in  (1'b1),
    .sum       (sequence_next),
    .carry_out ()
  );

  prefix_adder #(
    .WIDTH (16)
  ) u_records (
    .a         (records_sent),
    .b         (16'd0),
    .carry_in  (1'b1),
    .sum       (records_next),
    .carry_out ()
  );

  // Commit a block into the half that it wrote
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_half <= 1'b0;
      last_commit_half <= 1'b0;
      sequence_count <= '0;
      overrun_flag <= 1'b0;
    end else if (arm_start) begin
      table_half <= 1'b0;
      sequence_count <= '0;
      overrun_flag <= 1'b0;
    end else if (commit) begin
      table_half <= ~table_half;
      last_commit_half <= table_half;
      sequence_count <= sequence_next;
      overrun_flag <= 1'b0;
    end else if (overrun_event) begin
      overrun_flag <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      copy_sequence[table_half] <= sequence_next;
      copy_flags[table_half] <= {overrun_flag, level_lock, delay_lock, subtract_on};
      copy_error[table_half] <= error_total;
      copy_reference[table_half] <= reference_total;
      copy_d_hat[table_half] <= d_hat;
      copy_a_hat[table_half] <= a_hat;
      copy_phi_hat[table_half] <= phi_hat;
    end
  end

  // Send the older record first when both halves are pending
  assign choose_half = (&pending) ? ~last_commit_half : pending[1];

  always_comb begin
    case (word_index[2:0])
      3'd0:    header_word = {copy_sequence[send_half], 12'd0, copy_flags[send_half]};
      3'd1:    header_word = copy_error[send_half][31:0];
      3'd2:    header_word = {16'd0, copy_error[send_half][47:32]};
      3'd3:    header_word = copy_reference[send_half][31:0];
      3'd4:    header_word = {16'd0, copy_reference[send_half][47:32]};
      3'd5:    header_word = {{16{copy_d_hat[send_half][15]}}, copy_d_hat[send_half]};
      3'd6:    header_word = {16'd0, copy_a_hat[send_half]};
      default: header_word = {8'd0, copy_phi_hat[send_half]};
    endcase
  end

  always_comb begin
    case (word_index[1:0])
      2'd0:    group_word = buffer_error_low;
      2'd1:    group_word = {16'd0, buffer_error_high};
      2'd2:    group_word = buffer_reference_low;
      default: group_word = {16'd0, buffer_reference_high};
    endcase
  end

  assign next_word = (word_index < 9'd8) ? header_word : group_word;
  assign word_ready = sending & ~all_loaded & ((word_index < 9'd8) | buffer_full);
  assign transfer = res_valid & res_ready;
  assign load = word_ready & (~res_valid | res_ready);
  assign last_transfer = transfer & res_last;
  assign record_sent = last_transfer;

  // Output register at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else if (load) begin
      res_valid <= 1'b1;
      res_last <= word_index == LAST_WORD;
    end else if (transfer) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_data <= next_word;
    end
  end

  // Walk the words of one record; release the half with its last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      sending <= 1'b0;
      send_half <= 1'b0;
      word_index <= '0;
      all_loaded <= 1'b0;
      records_sent <= '0;
    end else begin
      if (commit) begin
        pending[table_half] <= 1'b1;
      end
      if (last_transfer) begin
        pending[send_half] <= 1'b0;
        sending <= 1'b0;
      end else if (!sending && pending != 2'b00) begin
        sending <= 1'b1;
        send_half <= choose_half;
        word_index <= '0;
        all_loaded <= 1'b0;
      end
      if (load) begin
        word_index <= word_index + 9'd1;
        if (word_index == LAST_WORD) begin
          all_loaded <= 1'b1;
        end
      end
      if (arm_start) begin
        records_sent <= '0;
      end else if (last_transfer) begin
        records_sent <= records_next;
      end
    end
  end

  // Keep the totals of the last record sent for the register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_error_total <= '0;
      last_reference_total <= '0;
    end else if (last_transfer) begin
      last_error_total <= copy_error[send_half];
      last_reference_total <= copy_reference[send_half];
    end
  end

  // Fetch one group at a time: low words, then high words
  assign table_read_request = sending & ~buffer_full & ~fetch_group[6] & (fetch_state != 2'd2);
  assign table_read_address = {send_half, fetch_group[5:0], fetch_state[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_group <= '0;
      fetch_state <= '0;
      return_high <= 1'b0;
      buffer_full <= 1'b0;
    end else if (!sending) begin
      fetch_group <= '0;
      fetch_state <= '0;
      return_high <= 1'b0;
      buffer_full <= 1'b0;
    end else begin
      if (table_read_request && table_read_grant) begin
        fetch_state <= fetch_state + 2'd1;
      end
      if (table_read_valid) begin
        return_high <= ~return_high;
        if (return_high) begin
          buffer_full <= 1'b1;
          fetch_state <= '0;
          fetch_group <= fetch_group + 7'd1;
        end
      end
      if (load && word_index >= 9'd8 && word_index[1:0] == 2'd3) begin
        buffer_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_read_valid) begin
      if (return_high) begin
        buffer_error_high <= table_error_word[15:0];
        buffer_reference_high <= table_reference_word[15:0];
      end else begin
        buffer_error_low <= table_error_word;
        buffer_reference_low <= table_reference_word;
      end
    end
  end

endmodule
