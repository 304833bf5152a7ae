// Cell port

module cell_port (
  input  logic        fwd_clk,
  input  logic        fwd_rst_n,
  input  logic [7:0]  cell_data,
  input  logic        cell_frame,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        capture_enable,
  input  logic        pop,
  input  logic        flush,
  output logic        cell_valid,
  output logic [33:0] cell_word,
  output logic        overflow_event,
  output logic        fwd_reset_event,
  output logic        receiving
);

  localparam int DEPTH = 16;

  logic        fwd_reset_n;
  logic        read_running;
  logic        write_reset_n;
  logic        open_reset_n;
  logic        capture_enable_fwd;
  logic        capture_clk;
  logic        lane_clk;
  logic        capture_open;

  logic [8:0]  rise_capture;
  logic [8:0]  fall_capture;
  logic        assembling;
  logic        malformed;
  logic [15:0] in_phase_word;
  logic        cell_complete;
  logic        full;
  logic        push;
  logic        overflow;
  logic        overflow_toggle;

  logic [3:0]  write_address;
  logic [4:0]  write_count_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_fwd;
  logic [33:0] fifo_entry [DEPTH];

  logic [3:0]  read_address;
  logic [4:0]  read_count_next;
  logic [4:0]  read_gray;
  logic        fifo_filled;
  logic        head_load;
  logic        head_valid;
  logic [33:0] head_word;
  logic [4:0]  write_gray_core;
  logic [3:0]  write_address_core;
  logic        overflow_toggle_core;
  logic        overflow_toggle_seen;
  logic        fwd_running;
  logic        fwd_running_core;
  logic        fwd_running_seen;
  logic        read_active;

  // Synchronize the fwd reset in its own domain
  reset_sync u_fwd_reset_sync (
    .clk       (fwd_clk),
    .rst_in_n  (fwd_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fwd_reset_n)
  );

  // Reset the write side from the read side's running state
  // The read side learns of a fwd reset only through u_fwd_state_sync and holds
  // its head off from then on, so no reset assertion clears a register while
  // the other clock samples it. The write side is released last.
  // In scan mode the core reset takes the place of the running flag, which shifts.
  assign read_running = scan_mode ? core_reset_n : fwd_running_seen;

  reset_sync u_read_reset_fwd_sync (
    .clk       (fwd_clk),
    .rst_in_n  (read_running),
    .scan_mode (scan_mode),
    .rst_out_n (write_reset_n)
  );

  // Gate the forwarded clock
  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_enable_sync (
    .clk   (fwd_clk),
    .rst_n (fwd_reset_n),
    .d     (capture_enable),
    .q     (capture_enable_fwd)
  );

  clock_gate u_fwd_gate (
    .clk         (fwd_clk),
    .enable      (capture_enable_fwd),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // The first gated edge after the gate opens still sees capture and
  // assembly state from before it closed, so hold off assembly for that edge.
  // The flag also tells the core that the port receives cells.
  assign open_reset_n = fwd_reset_n & write_reset_n;

  always_ff @(posedge fwd_clk or negedge open_reset_n) begin
    if (!open_reset_n) begin
      capture_open <= 1'b0;
    end else begin
      capture_open <= capture_enable_fwd;
    end
  end

  // Gate the capture flops on a branch of their own
  // The 18 capture flops hang on this one gate beside the pins, so that every
  // lane sees the same clock arrival within the window.
  clock_gate u_capture_gate (
    .clk         (fwd_clk),
    .enable      (capture_enable_fwd),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Capture the lanes straight from the pins
  // The reset only makes the falling-edge flops native falling-edge cells.
  always_ff @(posedge lane_clk or negedge fwd_reset_n) begin
    if (!fwd_reset_n) begin
      rise_capture <= '0;
    end else begin
      rise_capture <= {cell_frame, cell_data};
    end
  end

  always_ff @(negedge lane_clk or negedge fwd_reset_n) begin
    if (!fwd_reset_n) begin
      fall_capture <= '0;
    end else begin
      fall_capture <= {cell_frame, cell_data};
    end
  end

  // Track the two beat pairs of a cell
  always_ff @(posedge capture_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      assembling <= 1'b0;
    end else begin
      assembling <= capture_open && !assembling && rise_capture[8];
    end
  end

  // Hold the first pair
  always_ff @(posedge capture_clk) begin
    if (!assembling) begin
      in_phase_word <= {rise_capture[7:0], fall_capture[7:0]};
      malformed <= fall_capture[8];
    end
  end

  // Push or drop the finished cell
  assign cell_complete = capture_open && assembling && !malformed;
  assign full = write_gray == {~read_gray_fwd[4:3], read_gray_fwd[2:0]};
  assign push = cell_complete && !full;
  assign overflow = cell_complete && full;

  // Advance the write pointer, whose binary and Gray top bits agree
  assign write_count_next = {write_gray[4], write_address} + 5'd1;

  always_ff @(posedge capture_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_address <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_address <= write_count_next[3:0];
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // Store the entry
  always_ff @(posedge capture_clk) begin
    if (push) begin
      fifo_entry[write_address] <= {fall_capture[8], rise_capture[8], in_phase_word,
                                        rise_capture[7:0], fall_capture[7:0]};
    end
  end

  // Toggle on every dropped cell
  always_ff @(posedge capture_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      overflow_toggle <= 1'b0;
    end else if (overflow) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // Bring the read pointer to the write side
  sync_bits #(
    .WIDTH  (5),
    .STAGES (2)
  ) u_read_pointer_sync (
    .clk   (capture_clk),
    .rst_n (write_reset_n),
    .d     (read_gray),
    .q     (read_gray_fwd)
  );

  // Bring the write pointer and overflow toggle to the read side
  sync_bits #(
    .WIDTH  (5),
    .STAGES (2)
  ) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_core)
  );

  // Decode the synchronized write pointer for a flush
  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      write_address_core[bit_index] = ^(write_gray_core >> bit_index);
    end
  end

  // Hold the read side off from the cycle that the fwd reset is seen
  assign read_active = fwd_running_core && fwd_running_seen;

  // Advance or flush the read pointer
  assign fifo_filled = read_gray != write_gray_core;
  assign head_load = read_active && fifo_filled && (!head_valid || pop);
  assign read_count_next = {read_gray[4], read_address} + 5'd1;

  // Clear the pointer on the clock, a cycle after the write side's reset, since
  // fwd_clk samples it. The running flag is cleared by a core reset as well.
  always_ff @(posedge core_clk) begin
    if (!fwd_running_seen) begin
      read_address <= '0;
      read_gray <= '0;
    end else if (flush) begin
      read_address <= write_address_core;
      read_gray <= write_gray_core;
    end else if (head_load) begin
      read_address <= read_count_next[3:0];
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // Register the head entry in core_clk
  // The qualified entry is taken into a core register first, so that the crossing
  // ends here and the aligner's pop decision starts from a flop.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
    end else if (!read_active || flush) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load && !flush) begin
      head_word <= fifo_entry[read_address];
    end
  end

  assign cell_valid = head_valid && read_active;
  assign cell_word = head_word;

  // Turn the overflow toggle into a pulse
  // The write side's reset clears the toggle while the read side is held off,
  // so that change makes no pulse.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      overflow_toggle_seen <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_core;
    end
  end

  assign overflow_event = read_active && overflow_toggle_core != overflow_toggle_seen;

  // Tell the core that the fwd side is out of reset, and pulse once when it asserts
  always_ff @(posedge fwd_clk or negedge fwd_reset_n) begin
    if (!fwd_reset_n) begin
      fwd_running <= 1'b0;
    end else begin
      fwd_running <= 1'b1;
    end
  end

  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fwd_state_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (fwd_running),
    .q     (fwd_running_core)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fwd_running_seen <= 1'b0;
    end else begin
      fwd_running_seen <= fwd_running_core;
    end
  end

  assign fwd_reset_event = fwd_running_seen && !fwd_running_core;

  // Tell the core that the port receives cells
  sync_bits #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_receiving_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (capture_open),
    .q     (receiving)
  );

endmodule
