// Block aligner

module aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic        capture_start,
  input  logic        block_abort,
  input  logic        flush,
  input  logic [12:0] block_offset,
  input  logic [11:0] write_count,
  output logic        read_enable,
  output logic [10:0] read_index,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic        cell_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0] cell_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pop,
  input  logic        regen_valid,
  input  logic [15:0] regen_s_i,
  input  logic [15:0] regen_s_q,
  input  logic [9:0]  regen_u_i,
  input  logic [9:0]  regen_u_q,
  output logic        regen_pop,
  output logic        block_open_event,
  output logic        block_end_event,
  output logic        timeout_event,
  output logic        paired_valid,
  output logic [10:0] paired_index,
  output logic [15:0] paired_y_i,
  output logic [15:0] paired_y_q,
  output logic [15:0] paired_x_i,
  output logic [15:0] paired_x_q,
  output logic [15:0] paired_s_i,
  output logic [15:0] paired_s_q,
  output logic [9:0]  paired_u_i,
  output logic [9:0]  paired_u_q
);

  localparam logic [7:0] TIMEOUT_LAST = 8'd191;

  typedef enum logic [1:0] {
    DISCARD,
    HUNT,
    OPEN
  } state_t;

  state_t      state;
  logic [12:0] skip_remaining;
  logic [12:0] skip_next;
  logic        skip_done;
  logic [10:0] pair_index;
  logic [7:0]  idle_count;
  logic        head_marker;
  logic        pair_ready;
  logic        pop_request;
  logic        pop_candidate;
  logic        pair_pop;
  logic        skip_pop;

  logic        reading;
  logic [11:0] read_next;
  logic [3:0]  read_credit;
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read;
  logic [3:0]  buffer_count;
  logic [31:0] buffer_entry [8];
  logic [31:0] buffer_head;

  // The symbol marker, bit 32, is not needed here
  assign head_marker = cell_word[33];
  assign skip_done = skip_remaining == 13'd0;
  assign pair_ready = buffer_count != 4'd0 && regen_valid;

  // Pop everything outside a block, stop at the marker, then pair
  always_comb begin
    case (state)
      HUNT:    pop_request = cell_valid & ~head_marker;
      OPEN:    pop_request = cell_valid & (~skip_done | pair_ready);
      default: pop_request = cell_valid;
    endcase
  end

  // Hold the head while the FIFO is flushed
  assign pop_candidate = pop_request & active;
  assign pop = pop_candidate & ~flush;
  assign pair_pop = pop & (state == OPEN) & skip_done;
  assign skip_pop = pop & (state == OPEN) & ~skip_done;
  assign regen_pop = pair_pop;

  assign block_open_event = (state == HUNT) & cell_valid & head_marker & ~block_abort;
  assign block_end_event = pair_pop & (pair_index == 11'd2047);
  assign timeout_event = (state == OPEN) & ~pop_candidate & (idle_count == TIMEOUT_LAST);

  // Unused carries and outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */
  prefix_adder #(
    .WIDTH (13)
  ) u_skip_decrement (
    .a         (skip_remaining),
    .b         (13'h1fff),
    .carry_in  (1'b0),
    .sum       (skip_next),
    .carry_out ()
  );

  // Block state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISCARD;
      skip_remaining <= '0;
      pair_index <= '0;
      idle_count <= '0;
    end else if (block_abort) begin
      state <= DISCARD;
    end else begin
      case (state)
        HUNT: begin
          if (block_open_event) begin
            state <= OPEN;
            skip_remaining <= block_offset;
            pair_index <= '0;
            idle_count <= '0;
          end
        end
        OPEN: begin
          if (skip_pop) begin
            skip_remaining <= skip_next;
          end
          if (pair_pop) begin
            pair_index <= pair_index + 11'd1;
          end
          if (block_end_event) begin
            state <= DISCARD;
          end
          if (pop) begin
            idle_count <= '0;
          end else if (idle_count != 8'hff) begin
            idle_count <= idle_count + 8'd1;
          end
        end
        default: begin
        end
      endcase
      if (capture_start) begin
        state <= HUNT;
      end
    end
  end

  // Prefetch reference cells once the capture has written them
  assign read_enable = reading & ~read_next[11] & (read_next < write_count) & ~read_credit[3]
                     & ~capture_start & ~block_abort;
  assign read_index = read_next[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_next <= '0;
      read_credit <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else if (capture_start) begin
      reading <= 1'b1;
      read_next <= '0;
      read_credit <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      if (block_abort) begin
        reading <= 1'b0;
      end
      if (read_enable) begin
        read_next <= read_next + 12'd1;
      end
      read_credit <= read_credit + {3'd0, read_enable} - {3'd0, pair_pop};
      if (read_valid) begin
        buffer_write <= buffer_write + 3'd1;
      end
      if (pair_pop) begin
        buffer_read <= buffer_read + 3'd1;
      end
      buffer_count <= buffer_count + {3'd0, read_valid} - {3'd0, pair_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      buffer_entry[buffer_write] <= read_data;
    end
  end

  assign buffer_head = buffer_entry[buffer_read];

  // Stage 1: FIFO read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired_valid <= 1'b0;
    end else begin
      paired_valid <= pair_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_pop) begin
      paired_index <= pair_index;
      paired_y_i <= cell_word[31:16];
      paired_y_q <= cell_word[15:0];
      paired_x_i <= buffer_head[31:16];
      paired_x_q <= buffer_head[15:0];
      paired_s_i <= regen_s_i;
      paired_s_q <= regen_s_q;
      paired_u_i <= regen_u_i;
      paired_u_q <= regen_u_q;
    end
  end

endmodule
