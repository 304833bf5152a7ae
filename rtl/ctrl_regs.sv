// Register file

module ctrl_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic        arm,
  output logic [12:0] block_offset,
  input  logic [4:0]  error_events,
  input  logic        record_sent,
  input  logic        block_open,
  input  logic        delay_lock,
  input  logic        level_lock,
  input  logic        lock_set,
  input  logic        subtract_on,
  input  logic        record_pending,
  input  logic [15:0] records_sent,
  input  logic [15:0] d_hat,
  input  logic [15:0] a_hat,
  input  logic [23:0] phi_hat,
  input  logic [47:0] last_error_total,
  input  logic [47:0] last_reference_total,
  output logic        code_pending,
  output logic        code_request,
  output logic        code_write,
  output logic [10:0] code_address,
  output logic [31:0] code_wdata,
  input  logic [31:0] code_rdata,
  input  logic        code_done,
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h5350_4d01;
  localparam logic [12:0] OFFSET_MAX = 13'd6144;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ERROR = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h005;
  localparam logic [9:0] ADDR_BLOCK_OFFSET = 10'h006;
  localparam logic [9:0] ADDR_RECORDS = 10'h007;
  localparam logic [9:0] ADDR_DELAY = 10'h008;
  localparam logic [9:0] ADDR_LEVEL = 10'h009;
  localparam logic [9:0] ADDR_PHASE = 10'h00a;
  localparam logic [9:0] ADDR_CODE_ADDR = 10'h00c;
  localparam logic [9:0] ADDR_CODE_DATA = 10'h00d;
  localparam logic [9:0] ADDR_ERR_LO = 10'h010;
  localparam logic [9:0] ADDR_ERR_HI = 10'h011;
  localparam logic [9:0] ADDR_REF_LO = 10'h012;
  localparam logic [9:0] ADDR_REF_HI = 10'h013;

  logic [4:0]  error_bits;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic [4:0]  error_next;
  logic [2:0]  irq_enable_next;
  logic [2:0]  irq_status_next;
  logic        irq_level;
  logic        irq_sync;

  logic        write_access;
  logic        code_access;
  logic        code_start;
  logic        code_issue;
  logic        offset_write;
  logic [31:0] read_value;
  logic        mapped;

  assign write_access = access_request & access_write;
  assign code_access = access_request & (access_address == ADDR_CODE_DATA);
  assign code_start = code_access & ~arm;
  assign offset_write = write_access & (access_address == ADDR_BLOCK_OFFSET);

  // Decode reads
  always_comb begin
    mapped = 1'b1;
    case (access_address)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = {31'd0, arm};
      ADDR_STATUS:       read_value = {26'd0, record_pending, subtract_on, level_lock, delay_lock,
                                       block_open, arm};
      ADDR_ERROR:        read_value = {27'd0, error_bits};
      ADDR_IRQ_ENABLE:   read_value = {29'd0, irq_enable};
      ADDR_IRQ_STATUS:   read_value = {29'd0, irq_status};
      ADDR_BLOCK_OFFSET: read_value = {19'd0, block_offset};
      ADDR_RECORDS:      read_value = {16'd0, records_sent};
      ADDR_DELAY:        read_value = {{16{d_hat[15]}}, d_hat};
      ADDR_LEVEL:        read_value = {16'd0, a_hat};
      ADDR_PHASE:        read_value = {8'd0, phi_hat};
      ADDR_CODE_ADDR:    read_value = {21'd0, code_address};
      ADDR_ERR_LO:       read_value = last_error_total[31:0];
      ADDR_ERR_HI:       read_value = {16'd0, last_error_total[47:32]};
      ADDR_REF_LO:       read_value = last_reference_total[31:0];
      ADDR_REF_HI:       read_value = {16'd0, last_reference_total[47:32]};
      default: begin
        read_value = 32'd0;
        mapped = access_address == ADDR_CODE_DATA;
      end
    endcase
  end

  // Set sticky bits from events; a set wins over a clear in the same cycle
  always_comb begin
    error_next = error_bits;
    irq_enable_next = irq_enable;
    irq_status_next = irq_status;
    if (write_access && access_address == ADDR_ERROR) begin
      error_next = error_bits & ~access_wdata[4:0];
    end
    if (write_access && access_address == ADDR_IRQ_ENABLE) begin
      irq_enable_next = access_wdata[2:0];
    end
    if (write_access && access_address == ADDR_IRQ_STATUS) begin
      irq_status_next = irq_status & ~access_wdata[2:0];
    end
    error_next = error_next | error_events;
    irq_status_next = irq_status_next | {lock_set, |error_events, record_sent};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= 1'b0;
      block_offset <= '0;
      error_bits <= '0;
      irq_enable <= '0;
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      error_bits <= error_next;
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      irq_level <= |(irq_status_next & irq_enable_next);
      if (write_access && access_address == ADDR_CTRL) begin
        arm <= access_wdata[0];
      end
      if (offset_write && !arm && access_wdata[12:0] <= OFFSET_MAX) begin
        block_offset <= access_wdata[12:0];
      end
    end
  end

  // Code word access through the regenerator's port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_pending <= 1'b0;
      code_issue <= 1'b0;
      code_request <= 1'b0;
      code_write <= 1'b0;
      code_address <= '0;
    end else begin
      code_request <= code_issue;
      code_issue <= code_start;
      if (code_start) begin
        code_pending <= 1'b1;
        code_write <= access_write;
      end else if (code_pending && code_done) begin
        code_pending <= 1'b0;
        code_address <= code_address + 11'd1;
      end
      if (write_access && access_address == ADDR_CODE_ADDR) begin
        code_address <= access_wdata[10:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (code_start) begin
      code_wdata <= access_wdata;
    end
  end

  // Answer every access one cycle later, code words when the port is done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
    end else if (access_request && !code_start) begin
      access_done <= 1'b1;
      access_error <= ~mapped | code_access | (offset_write & (arm | access_wdata[12:0] > OFFSET_MAX));
      access_rdata <= (access_write || code_access) ? 32'd0 : read_value;
    end else if (code_pending && code_done) begin
      access_done <= 1'b1;
      access_error <= 1'b0;
      access_rdata <= code_write ? 32'd0 : code_rdata;
    end else begin
      access_done <= 1'b0;
    end
  end

  // Carry the interrupt level into the APB domain
  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_irq_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (irq_level),
    .q     (irq_sync)
  );

  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
