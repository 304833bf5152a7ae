// Spinette-MER top level

module spinette_mer #(
  parameter int NUM_SUBBANDS = 2
) (
  input  logic        fwd_clk,
  input  logic        fwd_rst_n,
  input  logic [7:0]  cell_data,
  input  logic        cell_frame,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic        ref_first,
  input  logic [31:0] ref_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [31:0] res_data,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic apb_reset_n;

  // Clocks
  logic core_gated_clk;
  logic code_clk;
  logic datapath_enable;
  logic code_enable;

  // Register access
  logic        access_request;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  // Register fields
  logic        arm;
  logic [12:0] block_offset;

  // Code port
  logic        code_pending;
  logic        code_request;
  logic        code_write;
  logic [10:0] code_address;
  logic [31:0] code_wdata;
  logic [31:0] code_rdata;
  logic        code_done;

  // Cell port
  logic        capture_enable;
  logic        pop;
  logic        flush;
  logic        cell_valid;
  logic [33:0] cell_word;
  logic        overflow_event;
  logic        fwd_reset_event;
  logic        port_receiving;

  // Reference capture
  logic        capture_arm;
  logic        first_seen;
  logic        capture_start;
  logic [11:0] write_count;
  logic        ref_read_enable;
  logic [10:0] ref_read_index;
  logic        ref_read_valid;
  logic [31:0] ref_read_data;

  // Regenerator
  logic        regen_valid;
  logic        regen_pop;
  logic [15:0] regen_s_i;
  logic [15:0] regen_s_q;
  logic [9:0]  regen_u_i;
  logic [9:0]  regen_u_q;
  logic [17:0] code_energy;

  // Aligner to accumulator
  logic        block_open_event;
  logic        block_end_event;
  logic        timeout_event;
  logic        paired_valid;
  logic [10:0] paired_index;
  logic [15:0] paired_y_i;
  logic [15:0] paired_y_q;
  logic [15:0] paired_x_i;
  logic [15:0] paired_x_q;
  logic [15:0] paired_s_i;
  logic [15:0] paired_s_q;
  logic [9:0]  paired_u_i;
  logic [9:0]  paired_u_q;

  // Accumulator to loops
  logic        sample_valid;
  logic [10:0] sample_index;
  logic [16:0] sample_r_i;
  logic [16:0] sample_r_q;
  logic [9:0]  sample_u_i;
  logic [9:0]  sample_u_q;
  logic [47:0] error_total;
  logic [47:0] reference_total;

  // Loops
  logic        loop_clear;
  logic        block_abort;
  logic        block_done;
  logic        update_done;
  logic        loop_busy;
  logic [15:0] d_hat;
  logic [15:0] a_hat;
  logic [23:0] phi_hat;
  logic        delay_lock;
  logic        level_lock;
  logic        lock_set;

  // Records
  logic        commit;
  logic        overrun_event;
  logic        subtract_enable;
  logic        table_half;
  logic        next_half_free;
  logic        record_busy;
  logic        table_read_request;
  logic [7:0]  table_read_address;
  logic        table_read_grant;
  logic        table_read_valid;
  logic [31:0] table_error_word;
  logic [31:0] table_reference_word;
  logic        record_sent;
  logic [15:0] records_sent;
  logic [47:0] last_error_total;
  logic [47:0] last_reference_total;

  // Status and errors
  logic        block_open;
  logic [4:0]  error_events;

  // Synchronize reset releases
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_reset_n)
  );

  // Gate the datapath and code memory clocks
  clock_gate u_datapath_gate (
    .clk         (core_clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (core_gated_clk)
  );

  clock_gate u_code_gate (
    .clk         (core_clk),
    .enable      (code_enable),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  // Accept exciter cells from the first cycle after reset
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ref_ready <= 1'b0;
    end else begin
      ref_ready <= 1'b1;
    end
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

  apb_bridge u_apb_bridge (
    .apb_clk        (apb_clk),
    .apb_reset_n    (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  ctrl_regs u_ctrl_regs (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_error         (access_error),
    .access_rdata         (access_rdata),
    .arm                  (arm),
    .block_offset         (block_offset),
    .error_events         (error_events),
    .record_sent          (record_sent),
    .block_open           (block_open),
    .delay_lock           (delay_lock),
    .level_lock           (level_lock),
    .lock_set             (lock_set),
    .subtract_on          (subtract_enable),
    .record_pending       (record_busy),
    .records_sent         (records_sent),
    .d_hat                (d_hat),
    .a_hat                (a_hat),
    .phi_hat              (phi_hat),
    .last_error_total     (last_error_total),
    .last_reference_total (last_reference_total),
    .code_pending         (code_pending),
    .code_request         (code_request),
    .code_write           (code_write),
    .code_address         (code_address),
    .code_wdata           (code_wdata),
    .code_rdata           (code_rdata),
    .code_done            (code_done),
    .apb_clk              (apb_clk),
    .apb_reset_n          (apb_reset_n),
    .irq                  (irq)
  );

  measure_ctrl u_measure_ctrl (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .arm              (arm),
    .code_pending     (code_pending),
    .capture_arm      (capture_arm),
    .first_seen       (first_seen),
    .capture_start    (capture_start),
    .block_open_event (block_open_event),
    .block_end_event  (block_end_event),
    .timeout_event    (timeout_event),
    .overflow_event   (overflow_event),
    .fwd_reset_event  (fwd_reset_event),
    .receiving        (port_receiving),
    .capture_enable   (capture_enable),
    .flush            (flush),
    .loop_clear       (loop_clear),
    .block_abort      (block_abort),
    .block_done       (block_done),
    .update_done      (update_done),
    .loop_busy        (loop_busy),
    .delay_lock       (delay_lock),
    .level_lock       (level_lock),
    .next_half_free   (next_half_free),
    .record_busy      (record_busy),
    .commit           (commit),
    .overrun_event    (overrun_event),
    .subtract_enable  (subtract_enable),
    .datapath_enable  (datapath_enable),
    .code_enable      (code_enable),
    .block_open       (block_open),
    .error_events     (error_events)
  );

  cell_port u_cell_port (
    .fwd_clk         (fwd_clk),
    .fwd_rst_n       (fwd_rst_n),
    .cell_data       (cell_data),
    .cell_frame      (cell_frame),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .capture_enable  (capture_enable),
    .pop             (pop),
    .flush           (flush),
    .cell_valid      (cell_valid),
    .cell_word       (cell_word),
    .overflow_event  (overflow_event),
    .fwd_reset_event (fwd_reset_event),
    .receiving       (port_receiving)
  );

  ref_capture u_ref_capture (
    .clk            (core_gated_clk),
    .rst_n          (core_reset_n),
    .ref_valid      (ref_valid),
    .ref_first      (ref_first),
    .ref_data       (ref_data),
    .capture_arm    (capture_arm),
    .capture_cancel (block_abort),
    .block_offset   (block_offset),
    .first_seen     (first_seen),
    .capture_start  (capture_start),
    .write_count    (write_count),
    .read_enable    (ref_read_enable),
    .read_index     (ref_read_index),
    .read_valid     (ref_read_valid),
    .read_data      (ref_read_data)
  );

  txid_regen u_txid_regen (
    .clk          (core_gated_clk),
    .gate_clk     (core_clk),
    .gate_enable  (datapath_enable),
    .code_clk     (code_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .block_start  (capture_start),
    .block_offset (block_offset),
    .d_hat        (d_hat),
    .a_hat        (a_hat),
    .phi_hat      (phi_hat),
    .regen_valid  (regen_valid),
    .regen_pop    (regen_pop),
    .s_i          (regen_s_i),
    .s_q          (regen_s_q),
    .u_i          (regen_u_i),
    .u_q          (regen_u_q),
    .code_energy  (code_energy),
    .code_request (code_request),
    .code_write   (code_write),
    .code_address (code_address),
    .code_wdata   (code_wdata),
    .code_rdata   (code_rdata),
    .code_done    (code_done)
  );

  aligner u_aligner (
    .clk              (core_gated_clk),
    .rst_n            (core_reset_n),
    .active           (datapath_enable),
    .capture_start    (capture_start),
    .block_abort      (block_abort),
    .flush            (flush),
    .block_offset     (block_offset),
    .write_count      (write_count),
    .read_enable      (ref_read_enable),
    .read_index       (ref_read_index),
    .read_valid       (ref_read_valid),
    .read_data        (ref_read_data),
    .cell_valid       (cell_valid),
    .cell_word        (cell_word),
    .pop              (pop),
    .regen_valid      (regen_valid),
    .regen_s_i        (regen_s_i),
    .regen_s_q        (regen_s_q),
    .regen_u_i        (regen_u_i),
    .regen_u_q        (regen_u_q),
    .regen_pop        (regen_pop),
    .block_open_event (block_open_event),
    .block_end_event  (block_end_event),
    .timeout_event    (timeout_event),
    .paired_valid     (paired_valid),
    .paired_index     (paired_index),
    .paired_y_i       (paired_y_i),
    .paired_y_q       (paired_y_q),
    .paired_x_i       (paired_x_i),
    .paired_x_q       (paired_x_q),
    .paired_s_i       (paired_s_i),
    .paired_s_q       (paired_s_q),
    .paired_u_i       (paired_u_i),
    .paired_u_q       (paired_u_q)
  );

  mer_accum u_mer_accum (
    .clk                  (core_gated_clk),
    .rst_n                (core_reset_n),
    .block_abort          (block_abort),
    .subtract_enable      (subtract_enable),
    .table_half           (table_half),
    .paired_valid         (paired_valid),
    .paired_index         (paired_index),
    .paired_y_i           (paired_y_i),
    .paired_y_q           (paired_y_q),
    .paired_x_i           (paired_x_i),
    .paired_x_q           (paired_x_q),
    .paired_s_i           (paired_s_i),
    .paired_s_q           (paired_s_q),
    .paired_u_i           (paired_u_i),
    .paired_u_q           (paired_u_q),
    .sample_valid         (sample_valid),
    .sample_index         (sample_index),
    .sample_r_i           (sample_r_i),
    .sample_r_q           (sample_r_q),
    .sample_u_i           (sample_u_i),
    .sample_u_q           (sample_u_q),
    .error_total          (error_total),
    .reference_total      (reference_total),
    .table_read_request   (table_read_request),
    .table_read_address   (table_read_address),
    .table_read_grant     (table_read_grant),
    .table_read_valid     (table_read_valid),
    .table_error_word     (table_error_word),
    .table_reference_word (table_reference_word)
  );

  track_loops #(
    .NUM_SUBBANDS (NUM_SUBBANDS)
  ) u_track_loops (
    .clk          (core_gated_clk),
    .gate_clk     (core_clk),
    .gate_enable  (datapath_enable),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .clear        (loop_clear),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .r_i          (sample_r_i),
    .r_q          (sample_r_q),
    .u_i          (sample_u_i),
    .u_q          (sample_u_q),
    .block_abort  (block_abort),
    .block_done   (block_done),
    .code_energy  (code_energy),
    .update_done  (update_done),
    .busy         (loop_busy),
    .d_hat        (d_hat),
    .a_hat        (a_hat),
    .phi_hat      (phi_hat),
    .delay_lock   (delay_lock),
    .level_lock   (level_lock),
    .lock_set     (lock_set)
  );

  result_stream u_result_stream (
    .clk                  (core_gated_clk),
    .rst_n                (core_reset_n),
    .arm_start            (loop_clear),
    .commit               (commit),
    .overrun_event        (overrun_event),
    .subtract_on          (subtract_enable),
    .error_total          (error_total),
    .reference_total      (reference_total),
    .d_hat                (d_hat),
    .a_hat                (a_hat),
    .phi_hat              (phi_hat),
    .delay_lock           (delay_lock),
    .level_lock           (level_lock),
    .table_half           (table_half),
    .next_half_free       (next_half_free),
    .record_busy          (record_busy),
    .table_read_request   (table_read_request),
    .table_read_address   (table_read_address),
    .table_read_grant     (table_read_grant),
    .table_read_valid     (table_read_valid),
    .table_error_word     (table_error_word),
    .table_reference_word (table_reference_word),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_last             (res_last),
    .res_data             (res_data),
    .record_sent          (record_sent),
    .records_sent         (records_sent),
    .last_error_total     (last_error_total),
    .last_reference_total (last_reference_total)
  );

endmodule
