// TxID regenerator

module txid_regen (
  input  logic        clk,
  input  logic        gate_clk,
  input  logic        gate_enable,
  input  logic        code_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        block_start,
  input  logic [12:0] block_offset,
  input  logic [15:0] d_hat,
  input  logic [15:0] a_hat,
  input  logic [23:0] phi_hat,

  output logic        regen_valid,
  input  logic        regen_pop,
  output logic [15:0] s_i,
  output logic [15:0] s_q,
  output logic [9:0]  u_i,
  output logic [9:0]  u_q,
  output logic [17:0] code_energy,

  input  logic        code_request,
  input  logic        code_write,
  input  logic [10:0] code_address,
  input  logic [31:0] code_wdata,
  output logic [31:0] code_rdata,
  output logic        code_done
);

  localparam int DEPTH = 4;
  localparam int CORDIC_STAGES = 14;
  localparam int PIPELINE_STAGES = 20;

  // Block setup

  logic        issuing;
  logic [10:0] issue_count;
  logic        issue;
  logic        last_issue;
  logic [9:0]  fetch_remaining;
  logic [10:0] fetch_address;
  logic        first_word;
  logic [1:0]  start_index;
  logic [23:0] step;
  logic [15:0] level;
  logic [23:0] phase;
  logic [23:0] phase_next;
  logic [23:0] step_next;
  logic        unused_phase_carry;
  logic        unused_step_carry;

  // Negate eight times the delay for the phase step
  prefix_adder #(.WIDTH(24)) u_step_adder (
    .a(~{{5{d_hat[15]}}, d_hat, 3'b000}),
    .b(24'd0),
    .carry_in(1'b1),
    .sum(step_next),
    .carry_out(unused_step_carry)
  );

  // Advance the phase by one cell
  prefix_adder #(.WIDTH(24)) u_phase_adder (
    .a(phase),
    .b(step),
    .carry_in(1'b0),
    .sum(phase_next),
    .carry_out(unused_phase_carry)
  );

  assign last_issue = issue_count == 11'd2047;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_count <= '0;
      start_index <= '0;
    end else if (block_start) begin
      issuing <= 1'b1;
      issue_count <= '0;
      start_index <= block_offset[1:0];
    end else if (issue) begin
      issuing <= !last_issue;
      issue_count <= issue_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      step <= step_next;
      level <= a_hat;
      phase <= phi_hat;
    end else if (issue) begin
      phase <= phase_next;
    end
  end

  // Code memory

  logic [3:0]  request_select;
  logic        request_write;
  logic        request_port;
  logic [1:0]  request_bank;
  logic [8:0]  request_address;
  logic [31:0] request_wdata;
  logic        access_valid;
  logic        access_read;
  logic        access_port;
  logic [1:0]  access_bank;
  logic [1:0]  done_bank;
  logic [31:0] bank_data [4];
  logic [31:0] bank_dout [4];
  logic        fetch;
  logic        landing;

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_select <= '0;
      request_write <= 1'b0;
      request_port <= 1'b0;
      request_bank <= '0;
      access_valid <= 1'b0;
      access_read <= 1'b0;
      access_port <= 1'b0;
      access_bank <= '0;
      code_done <= 1'b0;
      done_bank <= '0;
    end else begin
      // Take a code port access ahead of a fetch
      if (code_request) begin
        request_select <= 4'b0001 << code_address[10:9];
        request_write <= code_write;
        request_port <= 1'b1;
        request_bank <= code_address[10:9];
      end else if (fetch) begin
        request_select <= 4'b0001 << fetch_address[10:9];
        request_write <= 1'b0;
        request_port <= 1'b0;
        request_bank <= fetch_address[10:9];
      end else begin
        request_select <= '0;
        request_write <= 1'b0;
        request_port <= 1'b0;
      end

      // Drop a fetch of the previous block
      access_valid <= (|request_select) && (request_port || !block_start);
      access_read <= !request_write;
      access_port <= request_port;
      access_bank <= request_bank;

      code_done <= access_valid && access_port;
      done_bank <= access_bank;
    end
  end

  always_ff @(posedge code_clk) begin
    if (code_request) begin
      request_address <= code_address[8:0];
      request_wdata <= code_wdata;
    end else if (fetch) begin
      request_address <= fetch_address[8:0];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : u_code_mem
    logic [31:0] unused_dout1;

    sram_512x32 u_bank (
      .clk0(code_clk),
      .csb0(~request_select[bank]),
      .web0(~request_write),
      .wmask0(4'hF),
      .addr0(request_address),
      .din0(request_wdata),
      .dout0(bank_dout[bank]),
      .clk1(code_clk),
      .csb1(1'b1),
      .addr1(9'd0),
      .dout1(unused_dout1)
    );

    // Capture the read word at the macro pins
    always_ff @(posedge code_clk) begin
      if (access_valid && access_read && access_bank == bank) begin
        bank_data[bank] <= bank_dout[bank];
      end
    end
  end

  assign code_rdata = bank_data[done_bank];

  // Word buffer

  logic        held_valid;
  logic [1:0]  held_bank;
  logic        word_valid;
  logic [31:0] word;
  logic [1:0]  cell_index;
  logic        word_done;
  logic        word_load;
  logic [2:0]  occupancy;
  logic [7:0]  code_cell;

  assign landing = access_valid && access_read && !access_port;
  assign occupancy = 3'(word_valid) + 3'(held_valid)
      + 3'((|request_select) && !request_port) + 3'(access_valid && !access_port);
  assign fetch = (fetch_remaining != '0) && (occupancy <= 3'd1) && !block_start;
  assign word_done = issue && (cell_index == 2'd3 || last_issue);
  assign word_load = held_valid && (!word_valid || word_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_remaining <= '0;
      fetch_address <= '0;
      held_valid <= 1'b0;
      held_bank <= '0;
      word_valid <= 1'b0;
      cell_index <= '0;
      first_word <= 1'b0;
    end else if (block_start) begin
      fetch_remaining <= (block_offset[1:0] == 2'd0) ? 10'd512 : 10'd513;
      fetch_address <= block_offset[12:2];
      held_valid <= 1'b0;
      word_valid <= 1'b0;
      first_word <= 1'b1;
    end else begin
      if (fetch) begin
        fetch_remaining <= fetch_remaining - 10'd1;
        fetch_address <= fetch_address + 11'd1;
      end

      if (landing) begin
        held_valid <= 1'b1;
        held_bank <= access_bank;
      end else if (word_load) begin
        held_valid <= 1'b0;
      end

      if (word_load) begin
        word_valid <= 1'b1;
        cell_index <= first_word ? start_index : 2'd0;
        first_word <= 1'b0;
      end else if (word_done) begin
        word_valid <= 1'b0;
      end else if (issue) begin
        cell_index <= cell_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word <= bank_data[held_bank];
    end
  end

  assign code_cell = word[8*cell_index +: 8];

  // Code energy

  function automatic logic [6:0] square(logic [3:0] value);
    logic [3:0] magnitude;
    magnitude = value[3] ? 4'(-value) : value;
    case (magnitude)
      4'd0: return 7'd0;
      4'd1: return 7'd1;
      4'd2: return 7'd4;
      4'd3: return 7'd9;
      4'd4: return 7'd16;
      4'd5: return 7'd25;
      4'd6: return 7'd36;
      4'd7: return 7'd49;
      default: return 7'd64;
    endcase
  endfunction

  logic [18:0] energy_sum;
  logic [18:0] energy_next;
  logic [7:0]  cell_energy;
  logic        unused_energy_carry;

  assign cell_energy = 8'(square(code_cell[7:4])) + 8'(square(code_cell[3:0]));

  prefix_adder #(.WIDTH(19)) u_energy_adder (
    .a(energy_sum),
    .b({11'd0, cell_energy}),
    .carry_in(1'b0),
    .sum(energy_next),
    .carry_out(unused_energy_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_sum <= '0;
    end else if (block_start) begin
      energy_sum <= '0;
    end else if (issue) begin
      energy_sum <= energy_next;
    end
  end

  assign code_energy = energy_sum[18] ? 18'h3FFFF : energy_sum[17:0];

  // Cell pipeline

  logic [2:0] buffer_count;
  logic       advance;
  logic       pipeline_clk;

  // Step the whole pipeline only when the buffer has room for its last cell
  assign advance = buffer_count != 3'(DEPTH);
  assign issue = advance && word_valid && issuing;

  // Gate from the free-running clock with the datapath enable folded in, so that the
  // clock tree has one level of gates.
  clock_gate u_pipeline_gate (
    .clk(gate_clk),
    .enable(gate_enable && (advance || block_start)),
    .test_enable(scan_en),
    .gated_clk(pipeline_clk)
  );

  logic [PIPELINE_STAGES:1] stage_valid;
  logic [7:0]               stage_cell [1:CORDIC_STAGES];

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= block_start ? '0 : {stage_valid[PIPELINE_STAGES-1:1], issue};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage_cell[1] <= code_cell;
    for (int index = 2; index <= CORDIC_STAGES; index++) begin
      stage_cell[index] <= stage_cell[index-1];
    end
  end

  // Rotate the phase into the unit rotator
  logic [16:0] rotate_i;
  logic [16:0] rotate_q;

  cordic_rotate u_cordic (
    .clk(pipeline_clk),
    .angle(phase[23:6]),
    .rotate_i(rotate_i),
    .rotate_q(rotate_q)
  );

  // Multiply the rotator by the code cell
  logic [4:0]  code_i;
  logic [4:0]  code_q;
  logic [4:0]  minus_code_q;
  logic [19:0] full_i_sum;
  logic [19:0] full_i_carry;
  logic [19:0] full_q_sum;
  logic [19:0] full_q_carry;
  logic [19:0] full_i_next;
  logic [19:0] full_q_next;
  logic [19:0] full_i;
  logic [19:0] full_q;
  logic        unused_full_i_carry;
  logic        unused_full_q_carry;

  assign code_i = {stage_cell[CORDIC_STAGES][7], stage_cell[CORDIC_STAGES][7:4]};
  assign code_q = {stage_cell[CORDIC_STAGES][3], stage_cell[CORDIC_STAGES][3:0]};
  assign minus_code_q = -code_q;

  product_sum_tree #(
    .A_WIDTH(17),
    .B_WIDTH(5),
    .TERMS(2),
    .WIDTH(20),
    .SPLIT_LEVEL(3)
  ) u_full_i_tree (
    .clk(pipeline_clk),
    .a({rotate_q, rotate_i}),
    .b({minus_code_q, code_i}),
    .sum_row(full_i_sum),
    .carry_row(full_i_carry)
  );

  product_sum_tree #(
    .A_WIDTH(17),
    .B_WIDTH(5),
    .TERMS(2),
    .WIDTH(20),
    .SPLIT_LEVEL(3)
  ) u_full_q_tree (
    .clk(pipeline_clk),
    .a({rotate_q, rotate_i}),
    .b({code_i, code_q}),
    .sum_row(full_q_sum),
    .carry_row(full_q_carry)
  );

  prefix_adder #(.WIDTH(20)) u_full_i_adder (
    .a(full_i_sum),
    .b(full_i_carry),
    .carry_in(1'b0),
    .sum(full_i_next),
    .carry_out(unused_full_i_carry)
  );

  prefix_adder #(.WIDTH(20)) u_full_q_adder (
    .a(full_q_sum),
    .b(full_q_carry),
    .carry_in(1'b0),
    .sum(full_q_next),
    .carry_out(unused_full_q_carry)
  );

  always_ff @(posedge pipeline_clk) begin
    full_i <= full_i_next;
    full_q <= full_q_next;
  end

  // Round the unit reference and hold it beside the level multiply
  logic [9:0] unit_i [3];
  logic [9:0] unit_q [3];

  always_ff @(posedge pipeline_clk) begin
    unit_i[0] <= full_i[19:10] + 10'(full_i[9]);
    unit_q[0] <= full_q[19:10] + 10'(full_q[9]);
    unit_i[1] <= unit_i[0];
    unit_q[1] <= unit_q[0];
    unit_i[2] <= unit_i[1];
    unit_q[2] <= unit_q[1];
  end

  // Scale by the level with rounding
  logic [36:0] scaled_i;
  logic [36:0] scaled_q;
  logic [41:0] unused_scaled_bits;

  assign unused_scaled_bits = {scaled_i[20:0], scaled_q[20:0]};

  multiplier #(
    .A_WIDTH(20),
    .B_WIDTH(17),
    .WIDTH(37),
    .ADDEND(64'd1048576),
    .SPLIT_LEVEL(4)
  ) u_scale_i (
    .clk(pipeline_clk),
    .a(full_i),
    .b({1'b0, level}),
    .product(scaled_i)
  );

  multiplier #(
    .A_WIDTH(20),
    .B_WIDTH(17),
    .WIDTH(37),
    .ADDEND(64'd1048576),
    .SPLIT_LEVEL(4)
  ) u_scale_q (
    .clk(pipeline_clk),
    .a(full_q),
    .b({1'b0, level}),
    .product(scaled_q)
  );

  // Output buffer

  logic [51:0] buffer_entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        push;
  logic        pop;

  assign push = advance && stage_valid[PIPELINE_STAGES] && !block_start;
  assign pop = regen_pop && buffer_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else if (block_start) begin
      buffer_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_entry[write_pointer] <= {scaled_i[36:21], scaled_q[36:21], unit_i[2], unit_q[2]};
    end
  end

  assign regen_valid = buffer_count != 3'd0;
  assign {s_i, s_q, u_i, u_q} = buffer_entry[read_pointer];

endmodule
