// Measurement sequencer

module measure_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       arm,
  input  logic       code_pending,
  output logic       capture_arm,
  input  logic       first_seen,
  input  logic       capture_start,
  input  logic       block_open_event,
  input  logic       block_end_event,
  input  logic       timeout_event,
  input  logic       overflow_event,
  input  logic       fwd_reset_event,
  input  logic       receiving,
  output logic       capture_enable,
  output logic       flush,
  output logic       loop_clear,
  output logic       block_abort,
  output logic       block_done,
  input  logic       update_done,
  input  logic       loop_busy,
  input  logic       delay_lock,
  input  logic       level_lock,
  input  logic       next_half_free,
  input  logic       record_busy,
  output logic       commit,
  output logic       overrun_event,
  output logic       subtract_enable,
  output logic       datapath_enable,
  output logic       code_enable,
  output logic       block_open,
  output logic [4:0] error_events
);

  localparam logic [3:0] DRAIN_LAST = 4'd11;

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT_FIRST,
    CAPTURE,
    OPEN,
    DRAIN,
    UPDATE,
    COMMIT
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [3:0] drain_count;
  logic       rearm;
  logic       open_abort;
  logic       capture_restart;

  // Abort an open block on disarm, timeout, overflow or cell-port reset
  assign open_abort = (state == OPEN)
                    & (~arm | timeout_event | overflow_event | fwd_reset_event);

  // Restart a capture that lost its received cells before the block opened
  assign capture_restart = (state == CAPTURE) & (~arm | overflow_event | fwd_reset_event | ~receiving);

  assign block_abort = open_abort | capture_restart;
  assign flush = block_abort | (state == START);
  assign loop_clear = state == START;
  assign commit = state == COMMIT;
  assign block_open = state == OPEN;
  assign block_done = (state == DRAIN) & (drain_count == DRAIN_LAST);
  // Start a capture only while the cell port can receive its block's marker
  assign capture_arm = (state == WAIT_FIRST) & arm & next_half_free & receiving;
  assign overrun_event = (state == WAIT_FIRST) & arm & first_seen & ~next_half_free;

  assign error_events[0] = open_abort & ~arm;
  assign error_events[1] = open_abort & timeout_event;
  assign error_events[2] = open_abort & overflow_event;
  assign error_events[3] = open_abort & fwd_reset_event;
  assign error_events[4] = overrun_event;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (arm) begin
          state_next = START;
        end
      end
      START: begin
        if (arm) begin
          state_next = WAIT_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      WAIT_FIRST: begin
        if (!arm) begin
          state_next = IDLE;
        end else if (capture_start) begin
          state_next = CAPTURE;
        end
      end
      CAPTURE: begin
        if (!arm) begin
          state_next = IDLE;
        end else if (capture_restart) begin
          state_next = WAIT_FIRST;
        end else if (block_open_event) begin
          state_next = OPEN;
        end
      end
      OPEN: begin
        if (!arm) begin
          state_next = IDLE;
        end else if (open_abort) begin
          state_next = WAIT_FIRST;
        end else if (block_end_event) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (block_done) begin
          state_next = UPDATE;
        end
      end
      UPDATE: begin
        if (update_done) begin
          state_next = COMMIT;
        end
      end
      default: begin
        if (arm && !rearm) begin
          state_next = WAIT_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      drain_count <= '0;
      rearm <= 1'b0;
      subtract_enable <= 1'b0;
    end else begin
      state <= state_next;

      // Time the pipeline drain behind the last cell
      if (state == DRAIN) begin
        drain_count <= drain_count + 4'd1;
      end else begin
        drain_count <= '0;
      end

      // Note a disarm during the update, so that a new arm clears the loops
      if (state == IDLE) begin
        rearm <= 1'b0;
      end else if (!arm) begin
        rearm <= 1'b1;
      end

      // Hold the subtraction choice over the block
      if (state == START) begin
        subtract_enable <= 1'b0;
      end else if (capture_start && state == WAIT_FIRST) begin
        subtract_enable <= delay_lock & level_lock;
      end
    end
  end

  // Clock gate enables, registered so that they meet the gates at the root
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_enable <= 1'b0;
      code_enable <= 1'b0;
      capture_enable <= 1'b0;
    end else begin
      datapath_enable <= (state_next != IDLE) | commit | record_busy | loop_busy;
      code_enable <= (state_next != IDLE) | code_pending;
      capture_enable <= arm & (state_next != IDLE);
    end
  end

endmodule
