// Reference capture

module ref_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ref_valid,
  input  logic        ref_first,
  input  logic [31:0] ref_data,
  input  logic        capture_arm,
  input  logic        capture_cancel,
  input  logic [12:0] block_offset,
  output logic        first_seen,
  output logic        capture_start,
  output logic [11:0] write_count,
  input  logic        read_enable,
  input  logic [10:0] read_index,
  output logic        read_valid,
  output logic [31:0] read_data
);

  logic        port_valid;
  logic        port_first;
  logic [31:0] port_data;

  logic        capturing;
  logic [12:0] skip_count;
  logic [12:0] skip_now;
  logic [12:0] skip_next;
  logic        cell_taken;
  logic        write_now;
  logic [11:0] write_index;

  logic [3:0]  write_csb;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  logic [3:0]  read_csb;
  logic [8:0]  read_address;
  logic        access_valid;
  logic [1:0]  access_bank;
  logic        data_valid;
  logic [1:0]  data_bank;
  logic        held_valid;
  logic [1:0]  held_bank;

  logic [31:0] bank_dout [4];
  logic [31:0] bank_held [4];

  // Register the exciter port at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
    end else begin
      port_valid <= ref_valid;
      port_first <= ref_valid & ref_first;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_valid) begin
      port_data <= ref_data;
    end
  end

  assign first_seen = port_first;
  assign capture_start = port_first & capture_arm;

  // Count off the block offset from the ref_first cell, which is cell 0
  assign skip_now = capture_start ? block_offset : skip_count;
  assign cell_taken = capture_start | (capturing & port_valid);
  assign write_index = capture_start ? 12'd0 : write_count;
  assign write_now = cell_taken & (skip_now == 13'd0) & ~write_index[11];

  // Unused carries and outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */
  prefix_adder #(
    .WIDTH (13)
  ) u_skip_decrement (
    .a         (skip_now),
    .b         (13'h1fff),
    .carry_in  (1'b0),
    .sum       (skip_next),
    .carry_out ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      skip_count <= '0;
      write_count <= '0;
    end else if (capture_cancel) begin
      capturing <= 1'b0;
    end else begin
      if (capture_start) begin
        capturing <= 1'b1;
      end else if (write_count[11]) begin
        capturing <= 1'b0;
      end
      if (cell_taken && skip_now != 13'd0) begin
        skip_count <= skip_next;
      end else if (capture_start) begin
        skip_count <= '0;
      end
      if (write_now) begin
        write_count <= write_index + 12'd1;
      end else if (capture_start) begin
        write_count <= '0;
      end
    end
  end

  // Drive the write port from registers at the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_csb <= 4'hf;
    end else if (write_now && !capture_cancel) begin
      write_csb <= ~(4'b0001 << write_index[10:9]);
    end else begin
      write_csb <= 4'hf;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      write_address <= write_index[8:0];
      write_data <= port_data;
    end
  end

  // Drive the read port from registers at the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_csb <= 4'hf;
    end else if (read_enable) begin
      read_csb <= ~(4'b0001 << read_index[10:9]);
    end else begin
      read_csb <= 4'hf;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_address <= read_index[8:0];
    end
  end

  // Track each read to its data cycle; a new capture drops reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
      held_valid <= 1'b0;
      access_bank <= '0;
      data_bank <= '0;
      held_bank <= '0;
    end else begin
      access_valid <= read_enable & ~capture_start;
      data_valid <= access_valid & ~capture_start;
      held_valid <= data_valid & ~capture_start;
      access_bank <= read_index[10:9];
      data_bank <= access_bank;
      held_bank <= data_bank;
    end
  end

  // Reference memory banks
  for (genvar bank = 0; bank < 4; bank++) begin : u_ref_mem
    sram_512x32 u_bank (
      .clk0   (clk),
      .csb0   (write_csb[bank]),
      .web0   (1'b0),
      .wmask0 (4'hf),
      .addr0  (write_address),
      .din0   (write_data),
      .dout0  (),
      .clk1   (clk),
      .csb1   (read_csb[bank]),
      .addr1  (read_address),
      .dout1  (bank_dout[bank])
    );

    // Capture read data at the macro pins
    always_ff @(posedge clk) begin
      if (data_valid && data_bank == bank) begin
        bank_held[bank] <= bank_dout[bank];
      end
    end
  end

  assign read_valid = held_valid;
  assign read_data = bank_held[held_bank];

endmodule
