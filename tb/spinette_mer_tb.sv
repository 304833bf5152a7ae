// Spinette-MER testbench
`timescale 1ns/1ps

module spinette_mer_tb;

  // Register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_ERROR        = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h014;
  localparam logic [11:0] ADDR_BLOCK_OFFSET = 12'h018;
  localparam logic [11:0] ADDR_RECORDS      = 12'h01C;
  localparam logic [11:0] ADDR_DELAY        = 12'h020;
  localparam logic [11:0] ADDR_LEVEL        = 12'h024;
  localparam logic [11:0] ADDR_PHASE        = 12'h028;
  localparam logic [11:0] ADDR_CODE_ADDR    = 12'h030;
  localparam logic [11:0] ADDR_CODE_DATA    = 12'h034;
  localparam logic [11:0] ADDR_ERR_LO       = 12'h040;
  localparam logic [11:0] ADDR_ERR_HI       = 12'h044;
  localparam logic [11:0] ADDR_REF_LO       = 12'h048;
  localparam logic [11:0] ADDR_REF_HI       = 12'h04C;
  localparam logic [31:0] ID_VALUE          = 32'h5350_4D01;

  // Error and status bits
  localparam logic [31:0] ERROR_DISARM   = 32'h01;
  localparam logic [31:0] ERROR_TIMEOUT  = 32'h02;
  localparam logic [31:0] ERROR_OVERFLOW = 32'h04;
  localparam logic [31:0] ERROR_RESET    = 32'h08;
  localparam logic [31:0] ERROR_OVERRUN  = 32'h10;
  localparam logic [31:0] STATUS_ARMED   = 32'h01;
  localparam logic [31:0] STATUS_OPEN    = 32'h02;
  localparam logic [31:0] STATUS_PENDING = 32'h20;

  // Sizes
  localparam int  RECORD_WORDS = 264;
  localparam int  BLOCK_CELLS = 2048;
  localparam int  GROUPS = 64;
  localparam int  MAX_FRAMES = 64;
  localparam int  EXPECTED_DEPTH = 1 << 15;
  localparam real FWD_PERIOD = 18.084;
  localparam real APB_PERIOD = 40.0;
  localparam real RESET_NS = 200.0;

  // Loop arithmetic
  localparam int  SUBBANDS = 2;
  localparam int  LOG_SUBBANDS = 1;
  localparam real PI = 3.14159265358979;
  localparam real LEVEL_TOLERANCE = 0.001;
  localparam real PHASE_TOLERANCE = 512.0;
  localparam longint CLIP_RESIDUAL = 2000;

  // Clocks
  real     core_period = 12.056;
  real     core_phase = 0.0;
  real     fwd_phase = 3.1;
  real     apb_phase = 7.3;
  bit      clocks_started = 0;
  bit      core_run = 1;
  bit      fwd_run = 1;
  real     apb_stretch = 0.0;
  logic    core_clk = 1'b0;
  logic    fwd_clk = 1'b0;
  logic    apb_clk = 1'b0;

  // Ports
  logic        core_rst_n = 1'b1;
  logic        fwd_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic [7:0]  cell_data;
  logic        cell_frame;
  logic        ref_valid;
  logic        ref_ready;
  logic        ref_first;
  logic [31:0] ref_data;
  logic        res_valid;
  logic        res_ready;
  logic        res_last;
  logic [31:0] res_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [5:0]  scan_in = 6'd0;
  logic [5:0]  scan_out;

  // Run state
  string   test_name = "workload";
  int      errors = 0;
  real     watchdog_ns = 2.0e6;
  longint  core_cycles = 0;
  int      stream_epoch = 0;

  // Case data
  string       case_name;
  logic [31:0] params [16];
  logic [31:0] code [2048];
  logic [35:0] expected [EXPECTED_DEPTH];
  logic [35:0] variant [EXPECTED_DEPTH];
  int          expected_records = 0;
  int          variant_records = 0;
  int          block_offset = 0;

  // Frames of the loaded streams
  int          frames = 0;
  int          marker_index [MAX_FRAMES];
  int          first_index [MAX_FRAMES];
  bit          frame_complete [MAX_FRAMES];
  logic [47:0] frame_error [MAX_FRAMES][GROUPS];
  logic [47:0] frame_reference [MAX_FRAMES][GROUPS];
  logic [47:0] frame_error_total [MAX_FRAMES];
  logic [47:0] frame_reference_total [MAX_FRAMES];

  // Cells of a group; a variable so that the loop stays a loop in the build
  int          group_cells = 32;

  // Checked records
  int          checked_records = 0;
  int          lock_sequence = 0;
  int          arm_record_base = 0;

  spinette_mer dut (
    .fwd_clk      (fwd_clk),
    .fwd_rst_n    (fwd_rst_n),
    .cell_data    (cell_data),
    .cell_frame   (cell_frame),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ref_valid    (ref_valid),
    .ref_ready    (ref_ready),
    .ref_first    (ref_first),
    .ref_data     (ref_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_last     (res_last),
    .res_data     (res_data),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  apb_master u_apb (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  cell_driver u_cells (
    .clk   (fwd_clk),
    .data  (cell_data),
    .frame (cell_frame)
  );

  ref_driver u_ref (
    .clk   (core_clk),
    .valid (ref_valid),
    .ready (ref_ready),
    .first (ref_first),
    .data  (ref_data)
  );

  result_monitor u_res (
    .clk   (core_clk),
    .valid (res_valid),
    .ready (res_ready),
    .last  (res_last),
    .data  (res_data)
  );

  // Generate the clocks; a stopped clock is parked low
  initial begin
    wait (clocks_started);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      if (core_run || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_started);
    #(fwd_phase);
    forever begin
      #(FWD_PERIOD / 2.0);
      if (fwd_run || fwd_clk)
        fwd_clk = ~fwd_clk;
    end
  end

  initial begin
    wait (clocks_started);
    #(apb_phase);
    forever begin
      #(APB_PERIOD / 2.0);
      apb_clk = ~apb_clk;

      // Stretch one low phase on request, to move the apb_clk edges against core_clk
      if (!apb_clk && apb_stretch > 0.0) begin
        #(apb_stretch);
        apb_stretch = 0.0;
      end
    end
  end

  always @(posedge core_clk)
    core_cycles++;

  // Stop a run that hangs
  initial begin
    wait (clocks_started);
    forever begin
      #(5000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    end
  end

  // Reporting
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%9.3f us] %s", $realtime / 1000.0, message);
  endfunction

  task automatic finish_run();
    if (u_res.framing_errors != 0)
      fail($sformatf("%0d result words with res_last misplaced", u_res.framing_errors));
    $display("FIGURE cycles %0d", core_cycles);
    note($sformatf("%s done: %0d records checked, %0d errors", test_name, checked_records, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // APB access helpers
  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    u_apb.access(1'b1, address, value);
    if (u_apb.last_hung)
      fail($sformatf("write 0x%03h: apb_pready never rose", address));
    else if (u_apb.last_error)
      fail($sformatf("write 0x%03h = 0x%08h: unexpected apb_pslverr", address, value));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    u_apb.access(1'b0, address, 32'h0);
    value = u_apb.last_rdata;
    if (u_apb.last_hung)
      fail($sformatf("read 0x%03h: apb_pready never rose", address));
    else if (u_apb.last_error)
      fail($sformatf("read 0x%03h: unexpected apb_pslverr", address));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] want, input string label);
    logic [31:0] value;
    apb_read(address, value);
    if (!u_apb.last_error && !u_apb.last_hung && value !== want)
      fail($sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h", label, address, value, want));
  endtask

  task automatic read_check_mask(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask,
                                 input string label);
    logic [31:0] value;
    apb_read(address, value);
    if (!u_apb.last_error && !u_apb.last_hung && (value & mask) !== (want & mask))
      fail($sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h under mask 0x%08h",
                     label, address, value, want, mask));
  endtask

  task automatic write_expect_error(input logic [11:0] address, input logic [31:0] value, input string label);
    u_apb.access(1'b1, address, value);
    if (u_apb.last_hung)
      fail($sformatf("%s: write 0x%03h hung", label, address));
    else if (!u_apb.last_error)
      fail($sformatf("%s: write 0x%03h = 0x%08h returned no apb_pslverr", label, address, value));
  endtask

  task automatic read_expect_error(input logic [11:0] address, input string label);
    u_apb.access(1'b0, address, 32'h0);
    if (u_apb.last_hung)
      fail($sformatf("%s: read 0x%03h hung", label, address));
    else if (!u_apb.last_error)
      fail($sformatf("%s: read 0x%03h returned no apb_pslverr (data 0x%08h)", label, address, u_apb.last_rdata));
    else if (u_apb.last_rdata !== 32'h0)
      fail($sformatf("%s: read 0x%03h with apb_pslverr returned 0x%08h, expected 0", label, address,
                     u_apb.last_rdata));
  endtask

  // Read a register, retrying while the bridge refuses the access
  task automatic read_retrying(input logic [11:0] address, input logic [31:0] want, input int most_refusals,
                               input string label);
    int refusals;
    refusals = 0;
    forever begin
      u_apb.access(1'b0, address, 32'h0);
      if (u_apb.last_hung) begin
        fail($sformatf("%s hung", label));
        break;
      end
      if (!u_apb.last_error) begin
        if (u_apb.last_rdata !== want)
          fail($sformatf("%s returned 0x%08h, expected 0x%08h", label, u_apb.last_rdata, want));
        break;
      end
      if (u_apb.last_rdata !== 32'h0)
        fail($sformatf("%s with apb_pslverr returned 0x%08h", label, u_apb.last_rdata));
      refusals++;
      if (refusals > most_refusals) begin
        fail($sformatf("%s refused %0d times", label, refusals));
        break;
      end
    end
  endtask

  task automatic read_id_after_reset(input string label);
    read_retrying(ADDR_ID, ID_VALUE, 8, {label, ": ID read"});
  endtask

  task automatic apb_cycles(input int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Wait for irq to reach a level within a number of apb_clk cycles
  task automatic expect_irq(input logic level, input int cycles, input string label);
    bit seen;
    seen = 0;
    for (int n = 0; n < cycles && !seen; n++) begin
      @(negedge apb_clk);
      seen = (irq === level);
    end
    if (!seen)
      fail($sformatf("%s: irq not %0d within %0d apb_clk cycles", label, level, cycles));
  endtask

  // Start all clocks with every reset asserted, then release
  task automatic power_on();
    string value;
    if ($value$plusargs("period_ns=%s", value))
      core_period = value.atoreal();
    note($sformatf("test %s, core_clk period %0.3f ns", test_name, core_period));

    // Assert the resets with a falling edge, so that every asynchronous reset acts
    #1;
    core_rst_n = 1'b0;
    fwd_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    clocks_started = 1;
    #(RESET_NS + 100.0);
    apb_rst_n = 1'b1;
    fwd_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // Pulse again once the synchronizers have released, so that the internal resets fall too
    #(4.0 * APB_PERIOD);
    core_rst_n = 1'b0;
    fwd_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_NS);
    apb_rst_n = 1'b1;
    fwd_rst_n = 1'b1;
    core_rst_n = 1'b1;
    apb_cycles(4);
    u_res.active = 1;
    read_id_after_reset("after power-on reset");
  endtask

  // Power up, load the code and configure the case's offset
  task automatic start_case(input logic [31:0] irq_enable);
    power_on();
    load_code(512);
    configure(block_offset, irq_enable);
  endtask

  // Check the register file after a core reset
  task automatic check_cleared(input string label);
    read_check(ADDR_CTRL, 32'h0, {label, " CTRL"});
    read_check(ADDR_STATUS, 32'h0, {label, " STATUS"});
    read_check(ADDR_ERROR, 32'h0, {label, " ERROR"});
    read_check(ADDR_IRQ_ENABLE, 32'h0, {label, " IRQ_ENABLE"});
    read_check(ADDR_IRQ_STATUS, 32'h0, {label, " IRQ_STATUS"});
    read_check(ADDR_BLOCK_OFFSET, 32'h0, {label, " BLOCK_OFFSET"});
    read_check(ADDR_RECORDS, 32'h0, {label, " RECORDS"});
    read_check(ADDR_DELAY, 32'h0, {label, " DELAY"});
    read_check(ADDR_LEVEL, 32'h0, {label, " LEVEL"});
    read_check(ADDR_PHASE, 32'h0, {label, " PHASE"});
    read_check(ADDR_CODE_ADDR, 32'h0, {label, " CODE_ADDR"});
    read_check(ADDR_ERR_LO, 32'h0, {label, " ERR_LO"});
    read_check(ADDR_REF_HI, 32'h0, {label, " REF_HI"});
    if (irq !== 1'b0)
      fail({label, ": irq high with IRQ_STATUS clear"});
  endtask

  // Case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle != 0)
      $fclose(handle);
    return handle != 0;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (params[n])
      params[n] = 32'hFFFF_FFFF;
    if (!file_exists({folder, "params.hex"}) || !file_exists({folder, "code.hex"})
        || !file_exists({folder, "cells.hex"}) || !file_exists({folder, "ref.hex"})
        || !file_exists({folder, "records.hex"})) begin
      fail({"case files missing in ", folder});
      finish_run();
    end
    $readmemh({folder, "params.hex"}, params, 0, 10);
    $readmemh({folder, "code.hex"}, code);
    block_offset = int'(params[0]);
    if (params[1] > (1 << 19) || params[2] > (1 << 19) || params[3] > EXPECTED_DEPTH
        || params[3] % RECORD_WORDS != 0) begin
      fail($sformatf("case %s: sizes out of range (%0d cells, %0d exciter cells, %0d record words)",
                     name, params[1], params[2], params[3]));
      finish_run();
    end
    u_cells.load({folder, "cells.hex"}, int'(params[1]));
    u_ref.load({folder, "ref.hex"}, int'(params[2]));
    for (int n = 0; n < EXPECTED_DEPTH; n++)
      expected[n] = '1;
    if (params[3] != 0)
      $readmemh({folder, "records.hex"}, expected, 0, int'(params[3]) - 1);
    expected_records = int'(params[3]) / RECORD_WORDS;
    if (u_cells.cells[params[1] - 1][39:34] != 0 || u_ref.cells[params[2] - 1][35:33] != 0
        || (expected_records != 0 && expected[params[3] - 1][35:33] != 0))
      fail($sformatf("case %s: a file is shorter than params.hex says", name));
    index_frames();
    compute_frames(block_offset);
    note($sformatf("case %s: offset %0d, %0d cells, %0d exciter cells, %0d frames, %0d records, lock frame %0d",
                   name, block_offset, params[1], params[2], frames, expected_records, params[4]));
    if (frames != int'(params[7]))
      note($sformatf("case %s: %0d frames found in the streams, params.hex says %0d", name, frames, params[7]));
  endtask

  // Load another expected record file of the case, if the model wrote it
  task automatic load_variant(input string file, output bit found);
    string path;
    int    words;
    path = {"tests/cases/", case_name, "/", file};
    found = file_exists(path);
    variant_records = 0;
    if (!found)
      return;
    for (int n = 0; n < EXPECTED_DEPTH; n++)
      variant[n] = '1;
    $readmemh(path, variant);
    words = 0;
    while (words < EXPECTED_DEPTH && variant[words][35:33] == 0)
      words++;
    variant_records = words / RECORD_WORDS;
    note($sformatf("expected records for this run from %s: %0d records", file, variant_records));
  endtask

  // Load the plain case and its records for a run that loses the first block
  task automatic load_plain_case();
    bit found;
    load_case("plain");
    load_variant("records_skip1.hex", found);
    if (frames != 2 || expected_records != 2 || !found || variant_records != 1) begin
      fail({test_name, " needs the plain case with two frames and records_skip1.hex"});
      finish_run();
    end
  endtask

  // Arm on the plain case and wait for cell 1000 of frame 1's open block
  task automatic open_plain_block(input real passes, input real extra_ns);
    load_plain_case();
    watchdog_ns = passes * case_ns() + extra_ns;
    start_case(32'h3);
    arm();
    start_pass();
    wait_cell(1, marker_index[0] + block_offset + 1000);
    read_check_mask(ADDR_STATUS, STATUS_ARMED | STATUS_OPEN, STATUS_ARMED | STATUS_OPEN, "STATUS in frame 1");
  endtask

  // Find each frame's TxID marker cell and ref_first cell
  function automatic void index_frames();
    int markers;
    int firsts;
    markers = 0;
    firsts = 0;
    for (int n = 0; n < u_cells.count && markers < MAX_FRAMES; n++)
      if (u_cells.cells[n][33]) begin
        marker_index[markers] = n;
        markers++;
      end
    for (int n = 0; n < u_ref.count && firsts < MAX_FRAMES; n++)
      if (u_ref.cells[n][32]) begin
        first_index[firsts] = n;
        firsts++;
      end
    frames = markers < firsts ? markers : firsts;
  endfunction

  // Error and reference sums of each frame with subtraction off
  function automatic void compute_frames_body(input int offset);
    for (int f = 0; f < frames; f++) begin
      frame_complete[f] = (marker_index[f] + offset + BLOCK_CELLS <= u_cells.count)
                          && (first_index[f] + offset + BLOCK_CELLS <= u_ref.count);
      frame_error_total[f] = 0;
      frame_reference_total[f] = 0;
      if (frame_complete[f])
        for (int g = 0; g < GROUPS; g++) begin
          longint error_sum;
          longint reference_sum;
          error_sum = 0;
          reference_sum = 0;
          for (int c = 0; c < group_cells; c++) begin
            logic [55:0] y;
            logic [51:0] x;
            longint      ri;
            longint      rq;
            longint      xi;
            longint      xq;
            y = u_cells.cells[marker_index[f] + offset + 32 * g + c];
            x = u_ref.cells[first_index[f] + offset + 32 * g + c];
            xi = longint'($signed(x[31:16]));
            xq = longint'($signed(x[15:0]));
            ri = longint'($signed(y[31:16])) - xi;
            rq = longint'($signed(y[15:0])) - xq;
            error_sum += ri * ri + rq * rq;
            reference_sum += xi * xi + xq * xq;
          end
          frame_error[f][g] = 48'(error_sum);
          frame_reference[f][g] = 48'(reference_sum);
          frame_error_total[f] += 48'(error_sum);
          frame_reference_total[f] += 48'(reference_sum);
        end
    end
  endfunction

  // Run the long checks in one process, so that one copy of them is built
  int    service_request = 0;
  int    service_args [3];
  string service_label;
  int    service_result;

  initial begin
    forever begin
      wait (service_request != 0);
      case (service_request)
        1: compute_frames_body(service_args[0]);
        2: service_result = check_record_spec_body(service_args[0], service_args[1], service_args[2], service_label);
        default: compare_record_body(service_args[0], service_args[1] != 0, service_args[2], service_label);
      endcase
      service_request = 0;
    end
  end

  task automatic compute_frames(input int offset);
    service_args[0] = offset;
    service_request = 1;
    wait (service_request == 0);
  endtask

  // Check a received record from the specification alone and find its frame
  task automatic check_record(input int record, input int sequence_number, input int want_frame, input string label,
                              output int frame);
    service_args[0] = record;
    service_args[1] = sequence_number;
    service_args[2] = want_frame;
    service_label = label;
    service_request = 2;
    wait (service_request == 0);
    frame = service_result;
  endtask

  // Compare a received record with an expected record, word by word
  task automatic compare_record(input int record, input bit use_variant, input int entry, input string label);
    service_args[0] = record;
    service_args[1] = use_variant;
    service_args[2] = entry;
    service_label = label;
    service_request = 3;
    wait (service_request == 0);
  endtask

  // Record access
  function automatic logic [31:0] record_word(input int record, input int word);
    return u_res.words[record * RECORD_WORDS + word][31:0];
  endfunction

  function automatic logic [47:0] record_pair(input int record, input int low_word);
    logic [31:0] low;
    logic [31:0] high;
    low = record_word(record, low_word);
    high = record_word(record, low_word + 1);
    return {high[15:0], low};
  endfunction

  function automatic logic [15:0] record_upper(input int record, input int word);
    logic [31:0] value;
    value = record_word(record, word);
    return value[31:16];
  endfunction

  function automatic real mer_db(input logic [47:0] reference_total, input logic [47:0] error_total);
    if (error_total == 0)
      return 999.0;
    if (reference_total == 0)
      return -999.0;
    return 10.0 * $log10(real'(reference_total) / real'(error_total));
  endfunction

  // Compare a received record with an expected record, word by word
  function automatic void compare_record_body(input int record, input bit use_variant, input int entry,
                                             input string label);
    int mismatches;
    mismatches = 0;
    for (int w = 0; w < RECORD_WORDS; w++) begin
      logic [32:0] got;
      logic [35:0] want;
      got = u_res.words[record * RECORD_WORDS + w];
      want = use_variant ? variant[entry * RECORD_WORDS + w] : expected[entry * RECORD_WORDS + w];
      if (got !== want[32:0]) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("%s: record %0d word %0d expected last=%0d 0x%08h, got last=%0d 0x%08h",
                         label, record + 1, w, want[32], want[31:0], got[32], got[31:0]));
      end
    end
    if (mismatches > 6)
      fail($sformatf("%s: record %0d has %0d mismatching words", label, record + 1, mismatches));
  endfunction

  // Check a received record from the specification alone and find its frame
  function automatic int check_record_spec_body(input int record, input int sequence_number, input int want_frame,
                                                input string label);
    logic [31:0] head;
    logic [47:0] error_total;
    logic [47:0] reference_total;
    logic [47:0] error_groups;
    logic [47:0] reference_groups;
    logic [31:0] delay_word;
    int          frame;
    head = record_word(record, 0);
    error_total = record_pair(record, 1);
    reference_total = record_pair(record, 3);
    if (head[15:4] != 0)
      fail($sformatf("%s: record %0d word 0 = 0x%08h has reserved bits set", label, record + 1, head));
    if (sequence_number >= 0 && int'(head[31:16]) != sequence_number)
      fail($sformatf("%s: record %0d sequence number %0d, expected %0d", label, record + 1, head[31:16], sequence_number));
    if (record_upper(record, 2) != 0 || record_upper(record, 4) != 0)
      fail($sformatf("%s: record %0d total high words not zero-extended", label, record + 1));
    delay_word = record_word(record, 5);
    if (delay_word[31:16] != {16{delay_word[15]}})
      fail($sformatf("%s: record %0d d_hat word 0x%08h not sign-extended", label, record + 1,
                     record_word(record, 5)));
    if (record_upper(record, 6) != 0 || record_upper(record, 7) > 16'h00FF)
      fail($sformatf("%s: record %0d a_hat or phi_hat word not zero-extended", label, record + 1));

    // Totals are the sums of the groups
    error_groups = 0;
    reference_groups = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (record_upper(record, 9 + 4 * g) != 0 || record_upper(record, 11 + 4 * g) != 0)
        fail($sformatf("%s: record %0d group %0d high word not zero-extended", label, record + 1, g));
      error_groups += record_pair(record, 8 + 4 * g);
      reference_groups += record_pair(record, 10 + 4 * g);
    end
    if (error_groups != error_total || reference_groups != reference_total)
      fail($sformatf("%s: record %0d totals 0x%012h/0x%012h differ from group sums 0x%012h/0x%012h",
                     label, record + 1, error_total, reference_total, error_groups, reference_groups));

    // Find the exciter frame from the reference sums
    frame = -1;
    for (int f = 0; f < frames && frame < 0; f++)
      if (frame_complete[f] && frame_reference_total[f] == reference_total) begin
        bit same;
        same = 1;
        for (int g = 0; g < GROUPS; g++)
          if (record_pair(record, 10 + 4 * g) != frame_reference[f][g])
            same = 0;
        if (same)
          frame = f;
      end
    if (frame < 0) begin
      fail($sformatf("%s: record %0d reference sums (total 0x%012h) match no exciter block of the case",
                     label, record + 1, reference_total));
      return -1;
    end
    if (want_frame >= 0 && frame != want_frame)
      fail($sformatf("%s: record %0d measured frame %0d, expected frame %0d", label, record + 1, frame, want_frame));

    // With subtraction off the error is y - x of the same frame
    if (!head[0]) begin
      if (error_total != frame_error_total[frame])
        fail($sformatf("%s: record %0d error total 0x%012h, expected 0x%012h for frame %0d (wrong pairing?)",
                       label, record + 1, error_total, frame_error_total[frame], frame));
      else
        for (int g = 0; g < GROUPS; g++)
          if (record_pair(record, 8 + 4 * g) != frame_error[frame][g])
            fail($sformatf("%s: record %0d group %0d error sum differs from frame %0d", label, record + 1, g,
                           frame));
    end
    else if (mer_db(reference_total, error_total) < 20.0)
      fail($sformatf("%s: record %0d MER %0.2f dB with subtraction on, frames paired wrong?", label, record + 1,
                     mer_db(reference_total, error_total)));
    return frame;
  endfunction

  // Print one line per received record
  function automatic void report_record(input int record);
    logic [31:0] head;
    logic [47:0] error_total;
    logic [47:0] reference_total;
    logic [31:0] delay_word;
    head = record_word(record, 0);
    delay_word = record_word(record, 5);
    error_total = record_pair(record, 1);
    reference_total = record_pair(record, 3);
    note($sformatf("record %0d received: sequence %0d, MER %0.2f dB, overrun %0d, level lock %0d, delay lock %0d, subtraction %0d, d_hat %0d, a_hat %0d",
                   record + 1, head[31:16], mer_db(reference_total, error_total), head[3], head[2], head[1],
                   head[0], $signed(delay_word[15:0]), record_word(record, 6)));
    if (head[2] && head[1] && lock_sequence == 0)
      lock_sequence = int'(head[31:16]);
  endfunction

  // Wait until the monitor holds a number of records
  task automatic wait_records(input int target, input real timeout_ns, input string label);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (u_res.records < target && $realtime < limit)
      #(100.0);
    if (u_res.records < target) begin
      fail($sformatf("%s: %0d records after %0.0f us, expected %0d", label, u_res.records, timeout_ns / 1000.0,
                     target));
      finish_run();
    end
  endtask

  // Check that no record arrives for a while
  task automatic expect_no_record(input real window_ns, input string label);
    int words_before;
    words_before = u_res.count;
    #(window_ns);
    if (u_res.count != words_before)
      fail($sformatf("%s: %0d result words arrived", label, u_res.count - words_before));
  endtask

  // After a record: irq, IRQ_STATUS, RECORDS, totals and loop registers
  task automatic host_check_record(input int record, input string label);
    logic [31:0] value;
    logic [31:0] head;
    head = record_word(record, 0);
    expect_irq(1'b1, 8, {label, " record irq"});
    read_check_mask(ADDR_IRQ_STATUS, 32'h1, 32'h1, {label, " IRQ_STATUS after record"});
    if (u_res.records == record + 1 && u_res.count == u_res.records * RECORD_WORDS) begin
      read_check(ADDR_RECORDS, record + 1 - arm_record_base, {label, " RECORDS"});
      read_check(ADDR_ERR_LO, record_word(record, 1), {label, " ERR_LO"});
      read_check(ADDR_ERR_HI, record_word(record, 2), {label, " ERR_HI"});
      read_check(ADDR_REF_LO, record_word(record, 3), {label, " REF_LO"});
      read_check(ADDR_REF_HI, record_word(record, 4), {label, " REF_HI"});
      read_check(ADDR_DELAY, record_word(record, 5), {label, " DELAY"});
      read_check(ADDR_LEVEL, record_word(record, 6), {label, " LEVEL"});
      read_check(ADDR_PHASE, record_word(record, 7), {label, " PHASE"});
      apb_read(ADDR_STATUS, value);
      if (value[0] !== 1'b1 || value[3:2] !== head[2:1])
        fail($sformatf("%s: STATUS 0x%08h after record %0d with lock flags %0d%0d", label, value, record + 1,
                       head[2], head[1]));
      if (head[0] && !value[4])
        fail($sformatf("%s: STATUS 0x%08h shows subtraction off after a record with subtraction on", label, value));
    end
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, 8, {label, " irq clear after IRQ_STATUS write"});
  endtask

  // Load the code memory and read back a sample
  task automatic load_code(input int sample_step);
    logic [31:0] value;
    note("loading the code memory");
    apb_write(ADDR_CODE_ADDR, 32'h0);
    for (int w = 0; w < 2048; w++)
      apb_write(ADDR_CODE_DATA, code[w]);
    read_check(ADDR_CODE_ADDR, 32'h0, "CODE_ADDR after 2048 writes");
    for (int w = 0; w < 2048; w += sample_step) begin
      apb_write(ADDR_CODE_ADDR, w);
      read_check(ADDR_CODE_DATA, code[w], $sformatf("code word %0d read back", w));
    end
    apb_write(ADDR_CODE_ADDR, 32'd2045);
    for (int w = 2045; w < 2048; w++)
      read_check(ADDR_CODE_DATA, code[w], $sformatf("code word %0d read in sequence", w));
    read_check(ADDR_CODE_ADDR, 32'h0, "CODE_ADDR wraps after word 2047");
  endtask

  task automatic configure(input int offset, input logic [31:0] irq_enable);
    apb_write(ADDR_BLOCK_OFFSET, offset);
    read_check(ADDR_BLOCK_OFFSET, offset, "BLOCK_OFFSET");
    apb_write(ADDR_IRQ_ENABLE, irq_enable);
    read_check(ADDR_IRQ_ENABLE, irq_enable, "IRQ_ENABLE");
  endtask

  task automatic arm();
    apb_write(ADDR_CTRL, 32'h1);
    arm_record_base = u_res.records;
    note("armed");
  endtask

  task automatic disarm();
    apb_write(ADDR_CTRL, 32'h0);
    note("disarmed");
  endtask

  // Nominal stream times from the case gaps
  function automatic real cell_time(input int entry);
    real t;
    t = real'(params[5]) * FWD_PERIOD;
    for (int n = 0; n < entry; n++)
      t += (real'(u_cells.cells[n][55:40]) + 2.0) * FWD_PERIOD;
    return t;
  endfunction

  function automatic real ref_time(input int entry);
    real t;
    t = real'(params[6]) * core_period;
    for (int n = 0; n < entry; n++)
      t += (real'(u_ref.cells[n][51:36]) + 1.0) * core_period;
    return t;
  endfunction

  // Start both streams at the given entries, keeping their nominal offset
  task automatic start_streams(input int cell_entry, input int ref_entry, input bit after_arming);
    real cell_start;
    real ref_start;
    real base;
    int  epoch;
    cell_start = cell_time(cell_entry);
    ref_start = ref_time(ref_entry);
    base = after_arming ? 0.0 : (cell_start < ref_start ? cell_start : ref_start);
    stream_epoch++;
    epoch = stream_epoch;
    u_cells.stop = 0;
    u_ref.stop = 0;
    fork
      begin
        #(cell_start - base);
        if (epoch == stream_epoch)
          u_cells.play(cell_entry, u_cells.count);
      end
      begin
        #(ref_start - base);
        if (epoch == stream_epoch)
          u_ref.play(ref_entry, u_ref.count);
      end
    join_none
  endtask

  // Wait for a cell entry of the given pass of the cell stream
  task automatic wait_cell(input int pass, input int entry);
    while (u_cells.plays < pass || (u_cells.plays == pass && u_cells.index < entry))
      #(50.0);
  endtask

  task automatic wait_streams_idle();
    #(100.0);
    while (u_cells.busy || u_ref.busy)
      #(100.0);
  endtask

  // Play the whole case once, with the start delays counted from now
  task automatic start_pass();
    note($sformatf("pass %0d of case %s", u_cells.plays + 1, case_name));
    start_streams(0, 0, 1);
  endtask

  // Nominal case length, for time-outs
  function automatic real case_ns();
    real cells;
    real refs;
    cells = cell_time(u_cells.count);
    refs = ref_time(u_ref.count);
    return cells > refs ? cells : refs;
  endfunction

  function automatic real frame_ns();
    return frames > 0 ? case_ns() / real'(frames) : 1.0e5;
  endfunction

  // Receive and check every record of the case against records.hex
  task automatic check_case_records(input int first_record, input int count, input bit host, input string label);
    for (int r = 0; r < count; r++) begin
      wait_records(first_record + r + 1, 2.0 * case_ns() + 2.0e5, label);
      report_record(first_record + r);
      compare_record(first_record + r, 0, r, label);
      checked_records++;
      if (host)
        host_check_record(first_record + r, label);
    end
  endtask

  // Check the lock frame against the case
  task automatic check_lock(input string label);
    if (lock_sequence != 0)
      $display("FIGURE lock_frames %0d", lock_sequence);
    else
      note($sformatf("%s: no record with both lock flags", label));
    if (lock_sequence != int'(params[4]))
      fail($sformatf("%s: lock at record %0d, the case expects %0d", label, lock_sequence, params[4]));
  endtask

  // Synthetic frame: ref_first and a block on the exciter port, the TxID marker cell
  // and the block on the cell port lead_cycles fwd_clk cycles later
  task automatic make_synthetic(input int frame_count, input int ref_gap, input int lead_cycles,
                                input int noise);
    make_frames(frame_count, ref_gap, lead_cycles, noise, 0.0, 0.0, 0.0);
  endtask

  // Play synthetic frames: exciter first, cells after lead_cycles
  task automatic play_synthetic_frame(input int frame);
    stream_epoch++;
    fork
      u_ref.play(first_index[frame], first_index[frame] + BLOCK_CELLS + 1);
      u_cells.play(marker_index[frame], marker_index[frame] + BLOCK_CELLS + 1);
    join
  endtask

  // Play a synthetic frame and check the record that it gives
  task automatic measure_synthetic(input int frame, input int sequence_number, input string label);
    int record;
    int found;
    record = u_res.records;
    play_synthetic_frame(frame);
    wait_records(record + 1, 40000.0, label);
    report_record(record);
    check_record(record, sequence_number, frame, label, found);
    checked_records++;
  endtask

  // Code cell n of the bench's copy of the code, I in the upper nibble
  function automatic int code_i(input int number);
    logic [31:0] word;
    word = code[number / 4];
    return int'($signed(word[8 * (number % 4) + 4 +: 4]));
  endfunction

  function automatic int code_q(input int number);
    logic [31:0] word;
    word = code[number / 4];
    return int'($signed(word[8 * (number % 4) +: 4]));
  endfunction

  // Injected TxID cell k: code cell times level, turned by the phase at cell 0 and the delay ramp
  function automatic void txid_cell(input int k, input real delay, input real level, input real phase,
                                    output real value_i, output real value_q);
    real angle;
    angle = 2.0 * PI * (phase - real'(k) * delay / 8192.0);
    value_i = level * (real'(code_i(k)) * $cos(angle) - real'(code_q(k)) * $sin(angle));
    value_q = level * (real'(code_i(k)) * $sin(angle) + real'(code_q(k)) * $cos(angle));
  endfunction

  // Synthetic frames that carry the TxID: y = x + s + noise, block at offset 0 from the marker
  task automatic make_txid(input int frame_count, input real delay, input real level, input real phase,
                           input int noise);
    make_frames(frame_count, 0, 200, noise, delay, level, phase);
  endtask

  // Fill both streams with frames of random exciter cells, y = x + s + noise
  // A level of 0 leaves the TxID out, so the code memory need not be loaded.
  task automatic make_frames(input int frame_count, input int ref_gap, input int lead_cycles, input int noise,
                             input real delay, input real level, input real phase);
    int cell_entry;
    int ref_entry;
    cell_entry = 0;
    ref_entry = 0;
    for (int f = 0; f < frame_count; f++) begin
      for (int k = 0; k < BLOCK_CELLS; k++) begin
        real         s_i;
        real         s_q;
        logic [15:0] xi;
        logic [15:0] xq;
        logic [15:0] yi;
        logic [15:0] yq;
        s_i = 0.0;
        s_q = 0.0;
        if (level != 0.0)
          txid_cell(k, delay, level, phase, s_i, s_q);
        xi = 16'($signed(14'($urandom)));
        xq = 16'($signed(14'($urandom)));
        yi = xi + 16'(int'(s_i) + int'($urandom % (2 * noise + 1)) - noise);
        yq = xq + 16'(int'(s_q) + int'($urandom % (2 * noise + 1)) - noise);
        u_ref.cells[ref_entry] = {16'(k == 0 ? 4 : ref_gap), 3'b000, k == 0, xi, xq};
        u_cells.cells[cell_entry] = {16'(k == 0 ? lead_cycles : 0), 6'd0, k == 0, k == 0, yi, yq};
        ref_entry++;
        cell_entry++;
      end

      // Idle tail long enough for the record before the next frame
      u_ref.cells[ref_entry] = {16'd20, 3'b000, 1'b0, 32'h0};
      u_cells.cells[cell_entry] = {16'd4, 6'd0, 2'b00, 32'h0};
      ref_entry++;
      cell_entry++;
    end
    u_ref.count = ref_entry;
    u_cells.count = cell_entry;
    params[5] = 0;
    params[6] = 0;
    index_frames();
    compute_frames(0);
  endtask

  // Loop update of an acquisition block (loop state zero, so u = 32 c), in floating point
  function automatic void model_acquisition(input int frame, output int delta, output int level,
                                            output real phase);
    real    sum_re [SUBBANDS];
    real    sum_im [SUBBANDS];
    real    pair_re;
    real    pair_im;
    real    alpha;
    real    total_re;
    real    total_im;
    real    turn;
    real    loss;
    real    value;
    longint energy;
    int     gain_index;
    for (int b = 0; b < SUBBANDS; b++) begin
      sum_re[b] = 0.0;
      sum_im[b] = 0.0;
    end
    energy = 0;

    // Sub-band sums of r conj(u)
    for (int k = 0; k < BLOCK_CELLS; k++) begin
      logic [55:0] y;
      logic [51:0] x;
      real         ri;
      real         rq;
      real         ui;
      real         uq;
      int          b;
      y = u_cells.cells[marker_index[frame] + k];
      x = u_ref.cells[first_index[frame] + k];
      ri = real'($signed(y[31:16])) - real'($signed(x[31:16]));
      rq = real'($signed(y[15:0])) - real'($signed(x[15:0]));
      ui = 32.0 * real'(code_i(k));
      uq = 32.0 * real'(code_q(k));
      b = k / (BLOCK_CELLS / SUBBANDS);
      sum_re[b] += ri * ui + rq * uq;
      sum_im[b] += rq * ui - ri * uq;
      energy += longint'(code_i(k) * code_i(k) + code_q(k) * code_q(k));
    end

    // Delay from the phase step between neighbouring sub-bands
    pair_re = 0.0;
    pair_im = 0.0;
    for (int b = 0; b < SUBBANDS - 1; b++) begin
      pair_re += sum_re[b + 1] * sum_re[b] + sum_im[b + 1] * sum_im[b];
      pair_im += sum_im[b + 1] * sum_re[b] - sum_re[b + 1] * sum_im[b];
    end
    alpha = $atan2(pair_im, pair_re) / (2.0 * PI) * 16777216.0;
    delta = -int'($floor((alpha + real'(1 << (13 - LOG_SUBBANDS))) / real'(1 << (14 - LOG_SUBBANDS))));

    // Refer each sub-band to the block centre and add
    total_re = 0.0;
    total_im = 0.0;
    for (int b = 0; b < SUBBANDS; b++) begin
      turn = 2.0 * PI * real'((2 * b + 1 - SUBBANDS) * delta * (1 << (13 - LOG_SUBBANDS))) / 16777216.0;
      total_re += sum_re[b] * $cos(turn) - sum_im[b] * $sin(turn);
      total_im += sum_re[b] * $sin(turn) + sum_im[b] * $cos(turn);
    end

    // Level with the in-band loss of the rounded residual delay taken out
    gain_index = int'($floor(((alpha < 0.0 ? -alpha : alpha) + 65536.0) / 131072.0));
    loss = gain_index == 0 ? 1.0 : $sin(PI * real'(gain_index) / 128.0) / (PI * real'(gain_index) / 128.0);
    if (energy > 262143)
      energy = 262143;
    value = energy == 0 ? 0.0 : 2.0 * $sqrt(total_re * total_re + total_im * total_im) / (loss * real'(energy));
    level = value > 65535.0 ? 65535 : int'($floor(value));

    // Phase at block cell 0
    phase = $atan2(total_im, total_re) / (2.0 * PI) + real'(delta) / 2048.0;
    phase -= $floor(phase);
  endfunction

  // Loop state of an acquisition block's record against the model
  function automatic void check_acquisition(input int record, input int frame, input string label);
    logic [31:0] head;
    int          delta;
    int          level;
    real         phase;
    int          d_hat;
    int          a_hat;
    real         phase_error;
    model_acquisition(frame, delta, level, phase);
    head = record_word(record, 0);
    d_hat = int'($signed(record_word(record, 5)));
    a_hat = int'(record_word(record, 6));
    phase_error = real'(record_word(record, 7)) / 16777216.0 - phase;
    phase_error -= $floor(phase_error + 0.5);
    note($sformatf("%s: d_hat %0d, a_hat %0d, phi_hat 0x%06h; model %0d, %0d, phase error %0.1f units", label,
                   d_hat, a_hat, record_word(record, 7), delta, level, phase_error * 16777216.0));
    if (head[2:1] != 2'b00)
      fail($sformatf("%s: lock flags %0d%0d after an acquisition block", label, head[2], head[1]));
    if (level < 128) begin
      if (d_hat != 0 || a_hat != 0 || record_word(record, 7) != 0)
        fail($sformatf("%s: a weak block changed the loop state", label));
      return;
    end
    if (d_hat != delta)
      fail($sformatf("%s: d_hat %0d, expected %0d", label, d_hat, delta));
    if (real'(a_hat - level) > LEVEL_TOLERANCE * real'(level) + 2.0
        || real'(level - a_hat) > LEVEL_TOLERANCE * real'(level) + 2.0)
      fail($sformatf("%s: a_hat %0d, expected %0d", label, a_hat, level));
    if (phase_error * 16777216.0 > PHASE_TOLERANCE || -phase_error * 16777216.0 > PHASE_TOLERANCE)
      fail($sformatf("%s: phi_hat 0x%06h is %0.0f units from the model", label, record_word(record, 7),
                     phase_error * 16777216.0));
  endfunction

  // Write the 512 code words of a block at offset 0 and keep the bench's copy
  task automatic write_block_code(input bit unit, input logic [31:0] fill);
    logic [31:0] word;
    if (unit)
      note("loading unit-magnitude code cells for the block");
    else
      note($sformatf("filling the block's code with 0x%08h", fill));
    apb_write(ADDR_CODE_ADDR, 32'h0);
    for (int w = 0; w < BLOCK_CELLS / 4; w++) begin
      word = fill;
      if (unit)
        for (int j = 0; j < 4; j++)
          word[8 * j +: 8] = {($urandom % 2) != 0 ? 4'h7 : 4'h9, ($urandom % 2) != 0 ? 4'h7 : 4'h9};
      code[w] = word;
      apb_write(ADDR_CODE_DATA, word);
    end
    apb_write(ADDR_CODE_ADDR, 32'h0);
    read_check(ADDR_CODE_DATA, code[0], "block code word 0 read back");
    block_offset = 0;
    apb_write(ADDR_BLOCK_OFFSET, 32'h0);
  endtask

  // One block from a fresh arming, with the loop update checked against the model
  task automatic acquisition_block(input real delay, input real level, input real phase, input int noise,
                                   input string label);
    int record;
    int frame;
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_CTRL, 32'h1);
    arm_record_base = u_res.records;
    make_txid(1, delay, level, phase, noise);
    record = u_res.records;
    play_synthetic_frame(0);
    wait_records(record + 1, 40000.0, label);
    check_record(record, 1, 0, label, frame);
    check_acquisition(record, 0, label);
    checked_records++;
  endtask

  // Delay steps of 1/16 sample, alternating in sign, so that every gain entry is used; step 64 sits
  // just inside the half-turn edge of the range
  task automatic delay_sweep(input int first_step, input int last_step);
    real delay;
    real level;
    write_block_code(1, 32'h0);
    for (int step = first_step; step <= last_step; step++) begin
      delay = step == 64 ? 4.0 - 1.0 / 1024.0 : real'(step) / 16.0;
      if (step % 2 != 0)
        delay = -delay;
      level = 4.0 + real'((step * 23) % 61);
      acquisition_block(delay, level, real'($urandom % 1000) / 1000.0, 0,
                        $sformatf("delay %0.4f level %0.0f", delay, level));
    end
    apb_write(ADDR_CTRL, 32'h0);
  endtask

  // Lock on a synthetic TxID, then clip the error of four cells in the block with subtraction on
  task automatic clipping_blocks();
    real         delay;
    real         level;
    real         phase;
    real         s_i;
    real         s_q;
    int          clip_cell [4];
    int          record;
    int          frame;
    int          group;
    longint      clip;
    longint      worst;
    logic [31:0] head;
    logic [47:0] error;
    logic [47:0] error_groups;
    logic [47:0] reference_groups;
    delay = 1.25;
    level = 40.0;
    phase = 0.3;
    note("clipping: lock on a synthetic TxID, then four cells at full scale with subtraction on");
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_CTRL, 32'h1);
    arm_record_base = u_res.records;
    make_txid(3, delay, level, phase, 0);

    // Cells whose residual y - x is at full scale against s of the opposite sign: I high, I low, Q high, Q low
    for (int n = 0; n < 4; n++) begin
      group = 8 + 16 * n;
      clip_cell[n] = -1;
      for (int c = 1; c < 31 && clip_cell[n] < 0; c++) begin
        real s;
        txid_cell(32 * group + c, delay, level, phase, s_i, s_q);
        s = n < 2 ? s_i : s_q;
        if ((n % 2 == 0 && s < -60.0) || (n % 2 == 1 && s > 60.0))
          clip_cell[n] = 32 * group + c;
      end
      if (clip_cell[n] < 0) begin
        fail($sformatf("clipping: no cell in group %0d with a large enough TxID component", group));
        return;
      end
      if (n < 2) begin
        u_ref.cells[first_index[2] + clip_cell[n]][31:16] = n == 0 ? 16'h8000 : 16'h7FFF;
        u_cells.cells[marker_index[2] + clip_cell[n]][31:16] = n == 0 ? 16'h7FFF : 16'h8000;
      end
      else begin
        u_ref.cells[first_index[2] + clip_cell[n]][15:0] = n == 2 ? 16'h8000 : 16'h7FFF;
        u_cells.cells[marker_index[2] + clip_cell[n]][15:0] = n == 2 ? 16'h7FFF : 16'h8000;
      end
    end
    compute_frames(0);

    // Block 1 acquires, block 2 locks
    for (int f = 0; f < 2; f++)
      measure_synthetic(f, f + 1, "clipping");
    record = u_res.records - 1;
    check_acquisition(record - 1, 0, "clipping block 1");
    head = record_word(record, 0);
    if (head[2:1] != 2'b11) begin
      fail("clipping: both loops should lock at the second block of a noise-free TxID");
      return;
    end

    // Block 3: subtraction on; the four cells clip to 65535 or -65536, every other cell nearly cancels
    record = u_res.records;
    play_synthetic_frame(2);
    wait_records(record + 1, 40000.0, "clipping");
    report_record(record);
    checked_records++;
    head = record_word(record, 0);
    if (head[0] !== 1'b1 || head[31:16] != 16'd3)
      fail($sformatf("clipping: record word 0 = 0x%08h, expected sequence 3 with subtraction on", head));
    error_groups = 0;
    reference_groups = 0;
    worst = 0;
    for (int g = 0; g < GROUPS; g++) begin
      error = record_pair(record, 8 + 4 * g);
      error_groups += error;
      reference_groups += record_pair(record, 10 + 4 * g);
      if (record_pair(record, 10 + 4 * g) != frame_reference[2][g])
        fail($sformatf("clipping: group %0d reference sum 0x%012h, expected 0x%012h", g,
                       record_pair(record, 10 + 4 * g), frame_reference[2][g]));
      clip = 0;
      for (int n = 0; n < 4; n++)
        if (clip_cell[n] / 32 == g)
          clip = n % 2 == 0 ? 64'd4294836225 : 64'd4294967296;
      if (longint'(error) < clip || longint'(error) - clip > CLIP_RESIDUAL)
        fail($sformatf("clipping: group %0d error sum %0d, expected %0d plus at most %0d", g, error, clip,
                       CLIP_RESIDUAL));
      else if (longint'(error) - clip > worst)
        worst = longint'(error) - clip;
    end
    if (error_groups != record_pair(record, 1) || reference_groups != record_pair(record, 3))
      fail("clipping: totals differ from the group sums");
    note($sformatf("clipping: cells %0d %0d %0d %0d clipped, largest group residual %0d", clip_cell[0],
                   clip_cell[1], clip_cell[2], clip_cell[3], worst));
    apb_write(ADDR_CTRL, 32'h0);
  endtask

  //--------------------------------------------------------------------------
  // workload: code load, full-rate streaming, every record, idle window
  task automatic run_workload();
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;
    int  idle_words;
    load_case("workload");
    watchdog_ns = 3.0 * case_ns() + 2.0e6;
    power_on();
    check_cleared("after reset");
    load_code(97);
    configure(block_offset, 32'h3);
    arm();
    read_check(ADDR_CTRL, 32'h1, "CTRL after arming");
    read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED, "STATUS after arming");
    full_start = $realtime;
    u_ref.counting = 1;
    start_streams(0, 0, 1);
    check_case_records(0, expected_records, 1, "workload");
    full_end = $realtime;
    check_lock("workload");
    read_check(ADDR_ERROR, 32'h0, "ERROR after the workload");

    // Idle: disarmed while the cell bus keeps streaming
    while (u_cells.busy || u_ref.busy)
      #(100.0);
    u_ref.counting = 0;
    disarm();
    read_check_mask(ADDR_STATUS, 32'h0, STATUS_ARMED | STATUS_OPEN | STATUS_PENDING, "STATUS after disarming");
    read_check(ADDR_RECORDS, expected_records, "RECORDS after disarming");
    idle_words = u_res.count;
    fork
      u_cells.play_random(64, 4, 0);
    join_none
    #(2000.0);
    idle_start = $realtime;
    #(50000.0);
    idle_end = $realtime;
    u_cells.stop = 1;
    while (u_cells.busy)
      #(20.0);
    u_cells.stop = 0;
    if (u_res.count != idle_words)
      fail("result words while idle");
    read_check(ADDR_ERROR, 32'h0, "ERROR after the idle window");
    read_check_mask(ADDR_STATUS, 32'h0, STATUS_ARMED | STATUS_OPEN | STATUS_PENDING, "STATUS after the idle window");

    $display("FIGURE cells_per_cycle %0.4f", u_ref.valid_cycles == 0 ? 0.0
             : real'(u_ref.accepted) / real'(u_ref.valid_cycles));
    note($sformatf("exciter cells accepted %0d in %0d cycles with ref_valid high", u_ref.accepted,
                   u_ref.valid_cycles));
    $display("FIGURE full_start_ns %0.0f", full_start);
    $display("FIGURE full_end_ns %0.0f", full_end);
    $display("FIGURE idle_start_ns %0.0f", idle_start);
    $display("FIGURE idle_end_ns %0.0f", idle_end);
    if (u_ref.accepted != u_ref.valid_cycles)
      fail($sformatf("exciter port took %0d cells in %0d valid cycles, below one per cycle", u_ref.accepted,
                     u_ref.valid_cycles));
  endtask

  //--------------------------------------------------------------------------
  // lock_20, lock_45: records and the lock frame
  task automatic run_lock(input string name);
    load_case(name);
    watchdog_ns = 3.0 * case_ns() + 6.5e6;
    start_case(32'h1);
    arm();
    start_streams(0, 0, 1);
    check_case_records(0, expected_records, 0, name);
    check_lock(name);
    read_check(ADDR_ERROR, 32'h0, {name, " ERROR"});

    // Acquisition over the delay range, lower half in lock_20 and upper half in lock_45
    wait_streams_idle();
    disarm();
    if (name == "lock_20") begin
      delay_sweep(0, 31);
      clipping_blocks();
    end
    else
      delay_sweep(32, 64);
    read_check(ADDR_ERROR, 32'h0, {name, " ERROR after the delay sweep"});
  endtask

  //--------------------------------------------------------------------------
  // reset_core: core reset alone during an open block, an APB access and a record
  task automatic run_reset_core();
    int          words;
    int          frame;

    // Reset during the open block of frame 1 with an APB read in flight
    open_plain_block(4.0, 2.0e6);
    note("core reset during the open block of frame 1 and an APB read");
    fork
      u_apb.access(1'b0, ADDR_STATUS, 32'h0);
      begin
        @(posedge apb_clk);
        #3;
        pulse_core_reset("core reset");
      end
    join
    if (!u_apb.last_error || u_apb.last_rdata !== 32'h0)
      fail($sformatf("APB read in flight at the core reset ended with pslverr=%0d data 0x%08h", u_apb.last_error,
                     u_apb.last_rdata));

    // Access issued right after the reset, then the cleared registers
    read_id_after_reset("first access after core reset");
    check_cleared("after core reset");
    expect_no_record(1000.0, "after the core reset");

    // Re-arm before frame 2, which is then the first block
    configure(block_offset, 32'h3);
    if (u_ref.firsts > 1)
      fail("core reset test: frame 2 started before re-arming");
    arm();
    wait_records(1, 3.0 * frame_ns() + 1.0e5, "reset_core frame 2");
    report_record(0);
    check_record(0, 1, 1, "reset_core after core reset", frame);
    compare_record(0, 1, 0, "reset_core after core reset");
    checked_records++;
    wait_streams_idle();

    // Second pass from a fresh arming; reset while the second record is sent
    disarm();
    arm();
    start_pass();
    wait_records(2, 3.0 * frame_ns() + 1.0e5, "reset_core second pass");
    report_record(1);
    compare_record(1, 0, 0, "reset_core second pass");
    checked_records++;
    u_res.mode = 2;
    words = u_res.count;
    while (u_res.count < words + 100)
      #(20.0);
    note("core reset while a record is being sent");
    pulse_core_reset("core reset during a record");
    u_res.drop_partial();
    u_res.mode = 0;
    read_id_after_reset("after the second core reset");
    read_check(ADDR_STATUS, 32'h0, "STATUS after the second core reset");
    read_check(ADDR_RECORDS, 32'h0, "RECORDS after the second core reset");
    read_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the second core reset");
    expect_no_record(2000.0, "after the second core reset");

    // A third pass measures both frames as the case says
    wait_streams_idle();
    configure(block_offset, 32'h3);
    arm();
    start_pass();
    check_case_records(u_res.records, 2, 1, "reset_core third pass");
    read_check(ADDR_ERROR, 32'h0, "ERROR at the end");
  endtask

  // ref_ready must come back a few cycles after the core reset
  task automatic check_ref_ready_returns(input string label);
    int cycles;
    cycles = 0;
    while (ref_ready !== 1'b1 && cycles < 8) begin
      @(negedge core_clk);
      cycles++;
    end
    if (ref_ready !== 1'b1)
      fail($sformatf("%s: ref_ready still low 8 cycles after release", label));
    else if (cycles < 2)
      fail($sformatf("%s: ref_ready high %0d cycles after core_rst_n rose, before the synchronizer released",
                     label, cycles));
  endtask

  // Core reset from the next core_clk edge: both handshakes low while asserted and in the first cycle after
  task automatic pulse_core_reset(input string label);
    realtime assert_time;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    assert_time = $realtime;
    @(negedge core_clk);
    if (ref_ready !== 1'b0 || res_valid !== 1'b0)
      fail($sformatf("%s: ref_ready=%0d res_valid=%0d while asserted", label, ref_ready, res_valid));
    #(RESET_NS - ($realtime - assert_time));
    core_rst_n = 1'b1;
    @(negedge core_clk);
    if (ref_ready !== 1'b0)
      fail($sformatf("%s: ref_ready high in the first core_clk cycle after core_rst_n rose", label));
    check_ref_ready_returns(label);
  endtask

  //--------------------------------------------------------------------------
  // reset_fwd: cell-port reset alone during an open block
  task automatic run_reset_fwd();
    realtime release_time;
    realtime assert_time;
    int      frame;
    int      record;

    // Reset of the cell port in the open block of frame 1, released just before a cell starts
    open_plain_block(3.0, 3.0e6);
    while (u_cells.beat != 3)
      #(1.0);
    release_time = $realtime + 0.25 * FWD_PERIOD + 1.0;
    while (release_time < $realtime + RESET_NS + 5.0)
      release_time += 2.0 * FWD_PERIOD;
    assert_time = release_time - RESET_NS;
    #(assert_time - $realtime);
    note("cell port reset during the open block of frame 1");
    pulse_resets(1'b0, 1'b1, 1'b0);
    note("cell port reset released; a cell starts on the next rising edge");
    apb_cycles(8);

    // The block is aborted with ERROR bit 3, the measurement stays armed
    read_check(ADDR_ERROR, ERROR_RESET, "ERROR after the cell port reset");
    read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_OPEN, "STATUS after the cell port reset");
    read_check_mask(ADDR_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS after the cell port reset");
    expect_irq(1'b1, 4, "error irq");
    apb_write(ADDR_ERROR, ERROR_RESET);
    read_check(ADDR_ERROR, 32'h0, "ERROR after clearing");
    apb_write(ADDR_IRQ_STATUS, 32'h2);
    expect_irq(1'b0, 8, "irq after clearing");
    read_check(ADDR_RECORDS, 32'h0, "RECORDS after the aborted block");

    // Frame 2 opens a new block as the first one
    wait_records(1, 3.0 * frame_ns() + 1.0e5, "reset_fwd frame 2");
    report_record(0);
    check_record(0, 1, 1, "reset_fwd after the cell port reset", frame);
    compare_record(0, 1, 0, "reset_fwd after the cell port reset");
    checked_records++;

    // Still armed: the next pass goes on counting
    wait_streams_idle();
    start_pass();
    for (int r = 1; r < 3; r++) begin
      wait_records(r + 1, 3.0 * frame_ns() + 1.0e5, "reset_fwd second pass");
      report_record(r);
      check_record(r, r + 1, r - 1, "reset_fwd second pass", frame);
      checked_records++;
    end
    read_check(ADDR_ERROR, 32'h0, "ERROR at the end");

    // Cell port reset while only the exciter block is captured: cancelled without an error bit
    wait_streams_idle();
    make_synthetic(2, 0, 200, 32);
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    record = u_res.records;
    start_exciter_only(0);
    note("cell port reset while only the exciter block is captured");
    pulse_resets(1'b0, 1'b1, 1'b0);
    apb_cycles(8);
    read_check(ADDR_ERROR, 32'h0, "ERROR after a cell port reset in the exciter-only capture");
    read_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a cell port reset in the exciter-only capture");
    read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_OPEN,
                    "STATUS after a cell port reset in the exciter-only capture");
    u_cells.hold = 0;
    wait_streams_idle();
    #(20000.0);
    if (u_res.records != record)
      fail("reset_fwd: a record was sent for the cancelled capture");

    // The next frame is measured with the next sequence number
    measure_synthetic(1, record + 1, "reset_fwd after the cancelled capture");
    read_check(ADDR_ERROR, 32'h0, "ERROR after the cancelled capture");

    // Offer ref_first in the first core_clk cycle after a cell port reset
    // The port is not receiving yet, and the frame must be passed over without an error bit.
    wait_streams_idle();
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    record = u_res.records;
    u_ref.cells[first_index[1]][51:36] = 16'd0;
    note("cell port reset while armed, ref_first right after its release");
    pulse_resets(1'b0, 1'b1, 1'b0);
    release_time = $realtime;
    play_synthetic_frame(1);
    note($sformatf("ref_first taken %0.1f ns after fwd_rst_n rose", u_ref.first_time - 1.0 - release_time));
    expect_no_record(20000.0, "reset_fwd after ref_first right after the release");
    check_passed_over(record, "ref_first right after the release");

    // The next frame is measured with the next sequence number
    measure_synthetic(0, record + 1, "reset_fwd after the passed-over ref_first");
    read_check(ADDR_ERROR, 32'h0, "ERROR after the passed-over ref_first");

    // Sweep ref_first over the first 400 ns after the release
    sweep_first_after_release(record + 2);
    read_check(ADDR_ERROR, 32'h0, "ERROR after the sweep");
  endtask

  // Check a frame that was passed over
  task automatic check_passed_over(input int record, input string label);
    read_check(ADDR_ERROR, 32'h0, {"ERROR after ", label});
    read_check(ADDR_IRQ_STATUS, 32'h0, {"IRQ_STATUS after ", label});
    read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_OPEN, {"STATUS after ", label});
    read_check(ADDR_RECORDS, record - arm_record_base, {"RECORDS after ", label});
    if (u_res.records != record)
      fail($sformatf("reset_fwd: a record was sent for the frame of %s", label));
  endtask

  // Sweep ref_first over the first 400 ns after a cell port reset
  // A frame that opens no block at its marker is stopped there to keep the run short.
  task automatic sweep_first_after_release(input int sequence_number);
    realtime     release_time;
    real         taken_ns;
    real         first_measured_ns;
    real         last_passed_ns;
    int          record;
    int          markers;
    int          found;
    string       label;
    logic [31:0] status;

    first_measured_ns = -1.0;
    last_passed_ns = -1.0;
    for (int delay_ns = 0; delay_ns <= 400; delay_ns += 25) begin
      label = $sformatf("reset_fwd ref_first %0d ns after the release", delay_ns);
      wait_streams_idle();
      apb_write(ADDR_IRQ_STATUS, 32'h3);
      record = u_res.records;
      markers = u_cells.markers;

      // Reset the cell port and start the frame after the delay
      pulse_resets(1'b0, 1'b1, 1'b0);
      release_time = $realtime;
      #(real'(delay_ns));
      fork
        play_synthetic_frame(1);
      join_none

      // Look for an open block once the marker has reached the core
      while (u_cells.markers == markers)
        #(50.0);
      #(1000.0);
      taken_ns = u_ref.first_time - 1.0 - release_time;
      if (taken_ns < 0.0)
        fail({label, ": ref_first was not taken before the marker"});
      apb_read(ADDR_STATUS, status);

      // Check the record of a measured frame
      if ((status & (STATUS_ARMED | STATUS_OPEN)) == (STATUS_ARMED | STATUS_OPEN)) begin
        wait_streams_idle();
        wait_records(record + 1, 40000.0, label);
        report_record(record);
        check_record(record, sequence_number, 1, label, found);
        checked_records++;
        sequence_number++;
        read_check(ADDR_ERROR, 32'h0, {"ERROR after ", label});
        note($sformatf("ref_first taken %0.1f ns after the release: measured", taken_ns));
        if (first_measured_ns < 0.0 || taken_ns < first_measured_ns)
          first_measured_ns = taken_ns;
      end

      // Stop a passed-over frame and check the registers
      else begin
        u_cells.stop = 1;
        u_ref.stop = 1;
        wait_streams_idle();
        u_cells.stop = 0;
        u_ref.stop = 0;
        expect_no_record(5000.0, label);
        check_passed_over(record, label);
        note($sformatf("ref_first taken %0.1f ns after the release: passed over", taken_ns));
        if (taken_ns > last_passed_ns)
          last_passed_ns = taken_ns;
        if (delay_ns >= 250)
          fail($sformatf("%s: frame passed over, the port must receive by then", label));
      end
    end
    note($sformatf("sweep: first measured with ref_first %0.1f ns after the release, last passed over at %0.1f ns",
                   first_measured_ns, last_passed_ns));
  endtask

  // Hold the cells before a synthetic frame's TxID marker and play its exciter block
  task automatic start_exciter_only(input int frame);
    int firsts;
    firsts = u_ref.firsts;
    u_cells.hold = 1;
    fork
      play_synthetic_frame(frame);
    join_none
    while (u_ref.firsts == firsts)
      #(50.0);
    #(500.0);
    read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_OPEN,
                    "STATUS while only the exciter block is captured");
  endtask

  //--------------------------------------------------------------------------
  // reset_apb: APB reset alone during an access, an open block and a record
  task automatic run_reset_apb();
    int words;
    load_case("plain");
    watchdog_ns = 3.0 * case_ns() + 2.0e6;
    start_case(32'h1);
    arm();
    start_pass();
    wait_records(1, 3.0 * frame_ns() + 1.0e5, "reset_apb first record");
    expect_irq(1'b1, 8, "record irq");

    // APB reset in the open block of frame 1, a write in flight
    wait_cell(1, marker_index[1] + block_offset + 800);
    apb_reset_during_access(1'b1, ADDR_IRQ_ENABLE, 32'h1, "open block");
    read_check(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE kept over the APB reset");
    read_check(ADDR_CTRL, 32'h1, "CTRL kept over the APB reset");
    read_check(ADDR_BLOCK_OFFSET, block_offset, "BLOCK_OFFSET kept over the APB reset");
    read_check_mask(ADDR_STATUS, STATUS_ARMED | STATUS_OPEN, STATUS_ARMED | STATUS_OPEN,
                    "STATUS kept over the APB reset");

    // APB reset while record 2 is sent, a read in flight
    u_res.mode = 2;
    words = RECORD_WORDS + 60;
    while (u_res.count < words)
      #(20.0);
    apb_reset_during_access(1'b0, ADDR_RECORDS, 32'h0, "record");
    u_res.mode = 0;

    // The measurement goes on untouched
    for (int r = 0; r < expected_records; r++) begin
      wait_records(r + 1, 3.0 * frame_ns() + 1.0e5, "reset_apb records");
      report_record(r);
      compare_record(r, 0, r, "reset_apb");
      checked_records++;
    end
    read_check(ADDR_RECORDS, expected_records, "RECORDS at the end");
    read_check(ADDR_ERROR, 32'h0, "ERROR at the end");
  endtask

  task automatic apb_reset_during_access(input logic write, input logic [11:0] address, input logic [31:0] value,
                                         input string label);
    logic [31:0] status;
    realtime     assert_time;
    realtime     release_time;
    note($sformatf("APB reset during the %s with an access in flight", label));
    fork
      u_apb.access(write, address, value);
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #5;
        apb_rst_n = 1'b0;
        assert_time = $realtime;
        @(negedge apb_clk);
        if (irq !== 1'b0)
          fail($sformatf("APB reset (%s): irq high while apb_rst_n is asserted", label));
        #(RESET_NS - ($realtime - assert_time));
        apb_rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (!u_apb.last_abandoned)
      note($sformatf("APB reset (%s): the access had completed before the reset", label));

    // Access in the first cycle after the reset ends
    u_apb.access(1'b0, ADDR_ID, 32'h0);
    if (u_apb.last_hung || u_apb.last_error || u_apb.last_rdata !== ID_VALUE)
      fail($sformatf("APB reset (%s): ID read issued at %0.1f ns, apb_rst_n rose at %0.1f ns, ended after %0d access cycles with hung=%0d pslverr=%0d data 0x%08h", label,
                     u_apb.last_start, release_time, u_apb.last_cycles, u_apb.last_hung, u_apb.last_error,
                     u_apb.last_rdata));
    if ($realtime - u_apb.last_start > 40.0 * APB_PERIOD)
      fail($sformatf("APB reset (%s): first access took %0.0f ns", label, $realtime - u_apb.last_start));

    // irq follows IRQ_STATUS and IRQ_ENABLE again
    expect_irq(1'b1, 6, $sformatf("APB reset (%s): irq back with the record bit still set", label));
    apb_read(ADDR_IRQ_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("APB reset (%s): IRQ_STATUS 0x%08h lost the record bit", label, status));
  endtask

  //--------------------------------------------------------------------------
  // reset_min: minimum-length resets from a random state, and swept over crossings
  task automatic run_reset_min();
    int cycles;
    watchdog_ns = 3.0e6;
    core_phase = real'($urandom % 1000) / 100.0;
    fwd_phase = real'($urandom % 1000) / 100.0;
    apb_phase = real'($urandom % 1000) / 100.0;
    power_on();
    note($sformatf("clock phases %0.2f %0.2f %0.2f ns", core_phase, fwd_phase, apb_phase));

    // Random traffic first
    make_synthetic(1, 0, 180, 64);
    random_traffic(20000.0);

    // Each reset alone and all together at the minimum length, then measure a block
    for (int kind = 0; kind < 4; kind++) begin
      string label;
      label = kind == 0 ? "core reset" : kind == 1 ? "cell port reset" : kind == 2 ? "APB reset" : "all resets";
      apb_write(ADDR_BLOCK_OFFSET, 32'h0);
      apb_write(ADDR_IRQ_ENABLE, 32'h3);
      arm();
      fork
        u_cells.play_random(300, 2, 1);
        begin
          #(3000.0 + real'($urandom % 4000));
          pulse_resets(kind == 0 || kind == 3, kind == 1 || kind == 3, kind == 2 || kind == 3);

          // An exciter cell offered in the first core_clk cycle after the core reset waits for ref_ready
          if (kind == 0 || kind == 3) begin
            u_ref.send(1'b0, 32'h1234_5678);
            note($sformatf("exciter cell offered right after the core reset waited %0d cycles", u_ref.last_waits));
            if (u_ref.last_waits < 2 || u_ref.last_waits > 8)
              fail($sformatf("exciter cell offered right after the core reset waited %0d cycles, expected 2 to 8",
                             u_ref.last_waits));
          end
          u_cells.stop = 1;
        end
      join
      u_cells.stop = 0;
      u_res.drop_partial();
      note($sformatf("%s of %0.0f ns released", label, RESET_NS));
      read_id_after_reset({"after the ", label});
      if (kind == 0 || kind == 3)
        check_cleared({"after the ", label});
      apb_write(ADDR_ERROR, 32'h1F);
      apb_write(ADDR_IRQ_STATUS, 32'h3);
      apb_write(ADDR_CTRL, 32'h0);
      apb_write(ADDR_BLOCK_OFFSET, 32'h0);
      apb_write(ADDR_IRQ_ENABLE, 32'h1);
      arm();
      measure_synthetic(0, 1, {"block after the ", label});
      disarm();
    end

    // Core reset swept over the cycles of one APB write crossing
    for (int step = 0; step < 24; step++) begin
      apb_write(ADDR_IRQ_ENABLE, 32'h0);
      write_across_core_reset(ADDR_IRQ_ENABLE, 32'h3, step, $sformatf("core reset at APB step %0d", step));
      read_check(ADDR_IRQ_ENABLE, 32'h0, $sformatf("IRQ_ENABLE after core reset at APB step %0d", step));
    end

    // APB reset swept over the cycles of one APB read crossing
    for (int step = 0; step < 8; step++) begin
      fork
        u_apb.access(1'b0, ADDR_STATUS, 32'h0);
        begin
          @(posedge apb_clk);
          #(1.0 + real'(step) * APB_PERIOD / 2.0);
          apb_rst_n = 1'b0;
          #(RESET_NS);
          apb_rst_n = 1'b1;
        end
      join
      read_id_after_reset($sformatf("APB reset at step %0d", step));
      apb_write(ADDR_IRQ_ENABLE, 32'h2);
      read_check(ADDR_IRQ_ENABLE, 32'h2, $sformatf("IRQ_ENABLE after APB reset at step %0d", step));
    end

    // Cell port and core resets swept over a FIFO pointer transfer
    for (int step = 0; step < 24; step++) begin
      bit core_side;
      core_side = step >= 12;
      apb_write(ADDR_CTRL, 32'h0);
      apb_write(ADDR_ERROR, 32'h1F);
      apb_write(ADDR_BLOCK_OFFSET, 32'h0);
      arm();
      fork
        u_cells.play_random(100000, 1, 0);
        begin
          while (u_cells.sent < 40 || u_cells.beat != 3)
            #(1.0);
          #(real'(step % 12) * 3.0);
          if (core_side)
            core_rst_n = 1'b0;
          else
            fwd_rst_n = 1'b0;
          #(RESET_NS);
          core_rst_n = 1'b1;
          fwd_rst_n = 1'b1;
          #(300.0);
          u_cells.stop = 1;
        end
      join
      u_cells.stop = 0;
      u_res.drop_partial();
      read_id_after_reset($sformatf("%s reset at FIFO step %0d", core_side ? "core" : "cell port", step % 12));
      apb_write(ADDR_CTRL, 32'h0);
      apb_write(ADDR_ERROR, 32'h1F);
      apb_write(ADDR_BLOCK_OFFSET, 32'h0);
      arm();
      check_block_opens($sformatf("%s reset at FIFO step %0d", core_side ? "core" : "cell port", step % 12));
    end

    // With scan_mode high the core reset bypasses its synchronizer, so ref_ready rises on the first edge
    scan_mode = 1'b1;
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    cycles = 0;
    while (ref_ready !== 1'b1 && cycles < 8) begin
      @(posedge core_clk);
      #1;
      cycles++;
    end
    if (cycles != 1)
      fail($sformatf("ref_ready rose %0d core_clk edges after a core reset with scan_mode high, expected 1", cycles));
    core_wait(4);
    scan_mode = 1'b0;
    read_id_after_reset("after the core reset with scan_mode high");
    check_cleared("after the core reset with scan_mode high");

    // One full block at the end
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_ERROR, 32'h1F);
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    arm();
    measure_synthetic(0, 1, "block after the sweeps");
    read_check(ADDR_ERROR, 32'h0, "ERROR after the sweeps");
  endtask

  // Assert the chosen resets together for the minimum length
  task automatic pulse_resets(input bit core, input bit fwd, input bit apb);
    if (core)
      core_rst_n = 1'b0;
    if (fwd)
      fwd_rst_n = 1'b0;
    if (apb)
      apb_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    fwd_rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  // Write over APB with a core reset a number of core_clk periods into the access
  task automatic write_across_core_reset(input logic [11:0] address, input logic [31:0] value, input int step,
                                         input string label);
    fork
      u_apb.access(1'b1, address, value);
      begin
        @(posedge apb_clk);
        #(1.0 + real'(step) * core_period);
        core_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
    join
    if (u_apb.last_hung)
      fail({label, ": APB write hung"});
    read_id_after_reset(label);
  endtask

  // A ref_first and a TxID marker open a block; disarm closes it again
  task automatic check_block_opens(input string label);
    logic [31:0] status;
    u_ref.send(1'b1, 32'h0100_0100);
    u_ref.send(1'b0, 32'h0200_0200);
    u_cells.idle(4);
    u_cells.send_cell(16'h0100, 16'h0100, 1'b1, 1'b1, 1'b0);
    u_cells.idle(8);
    apb_read(ADDR_STATUS, status);
    if ((status & (STATUS_ARMED | STATUS_OPEN)) != (STATUS_ARMED | STATUS_OPEN))
      fail($sformatf("%s: STATUS 0x%08h, no block opened at the TxID marker", label, status));
    disarm();
    read_check_mask(ADDR_ERROR, ERROR_DISARM, ERROR_DISARM, {label, ": ERROR after disarming an open block"});
  endtask

  // Random traffic on every port
  task automatic random_traffic(input real length_ns);
    realtime stop_time;
    logic [31:0] value;
    stop_time = $realtime + length_ns;
    apb_write(ADDR_IRQ_ENABLE, 32'h3);
    apb_write(ADDR_BLOCK_OFFSET, $urandom % 64);
    arm();
    fork
      u_cells.play_random(50 + $urandom % 200, 1 + $urandom % 3, $urandom % 2);
      begin
        while ($realtime < stop_time) begin
          u_ref.send(($urandom % 50) == 0, $urandom);
          if ($urandom % 2)
            core_wait(1 + $urandom % 4);
        end
      end
      begin
        while ($realtime < stop_time) begin
          case ($urandom % 4)
            0: apb_read(ADDR_STATUS, value);
            1: apb_read(ADDR_ID, value);
            2: apb_write(ADDR_IRQ_STATUS, 32'h3);
            default: apb_read(ADDR_RECORDS, value);
          endcase
        end
        u_cells.stop = 1;
      end
    join
    u_cells.stop = 0;
    disarm();
    apb_write(ADDR_ERROR, 32'h1F);
  endtask

  //--------------------------------------------------------------------------
  // pairing: arming at random phases, also between ref_first and the TxID marker
  task automatic run_pairing();
    int record;
    int frame;
    int expected_frame;
    int pass_firsts;
    int pass_markers;
    int firsts_before;
    int firsts_after;
    int trial;
    logic [31:0] error_bits;
    load_case("multi_preamble");
    watchdog_ns = 6.0 * case_ns() + 2.0e6;
    start_case(32'h3);

    // Nominal arming: the case's records, with a malformed cell that reads as a TxID marker
    // sent between each later frame's ref_first and its TxID marker
    arm();
    start_pass();
    fork
      begin
        for (int f = 1; f < frames; f++) begin
          while (u_ref.firsts < f + 1)
            #(50.0);
          u_cells.inject = 1;
          while (u_cells.inject)
            #(50.0);
          if (u_cells.markers != f)
            fail($sformatf("pairing: malformed cell sent after the TxID marker of frame %0d", f));
          note($sformatf("malformed cell sent before the TxID marker of frame %0d", f));
        end
      end
    join_none
    check_case_records(0, expected_records, 0, "pairing nominal");
    wait_streams_idle();

    // Later passes: one arming each, in the latency window or at a random phase
    trial = 0;
    for (int pass = 2; pass <= 5; pass++) begin
      disarm();
      apb_read(ADDR_ERROR, error_bits);
      if (error_bits & ~ERROR_DISARM)
        fail($sformatf("pairing: ERROR 0x%08h after disarming", error_bits));
      apb_write(ADDR_ERROR, 32'h1F);
      apb_write(ADDR_IRQ_STATUS, 32'h3);
      wait_streams_idle();
      pass_firsts = u_ref.firsts;
      pass_markers = u_cells.markers;
      start_pass();
      if (pass % 2 == 0) begin
        // Inside the window: after ref_first of a frame, before its TxID marker
        while (u_ref.firsts < pass_firsts + 1 + pass / 4)
          #(50.0);
        #(real'($urandom % 1500));
        note($sformatf("trial %0d: arming between ref_first and the TxID marker of frame %0d", trial,
                       u_ref.firsts - pass_firsts - 1));
      end
      else begin
        // Random phase over the first frame and a half
        #(real'($urandom % int'(1.5 * frame_ns())));
        note($sformatf("trial %0d: arming at a random phase", trial));
      end
      firsts_before = u_ref.firsts;
      arm();
      firsts_after = u_ref.firsts;
      if (pass % 2 == 0 && u_cells.markers - pass_markers > firsts_before - pass_firsts - 1)
        fail("pairing: the TxID marker came before arming finished, the case leaves no window");
      expected_frame = firsts_before == firsts_after ? firsts_after - pass_firsts : -1;
      if (firsts_after - pass_firsts >= frames) begin
        note("armed after the last frame of the pass");
        continue;
      end
      record = u_res.records;
      wait_records(record + 1, 3.0 * frame_ns() + 1.0e5, "pairing");
      report_record(record);
      check_record(record, 1, expected_frame, $sformatf("pairing trial %0d", trial), frame);
      if (expected_frame < 0 && frame != firsts_before - pass_firsts && frame != firsts_after - pass_firsts)
        fail($sformatf("pairing trial %0d measured frame %0d, armed during ref_first of frame %0d", trial, frame,
                       firsts_before - pass_firsts));
      checked_records++;
      trial++;

      // The following frame pairs too
      if (frame >= 0 && frame + 1 < frames) begin
        wait_records(record + 2, 3.0 * frame_ns() + 1.0e5, "pairing");
        report_record(record + 1);
        check_record(record + 1, 2, frame + 1, $sformatf("pairing trial %0d second record", trial), frame);
        checked_records++;
      end
    end
    if (trial < 4)
      fail($sformatf("pairing: only %0d re-arming trials ran", trial));
    read_check_mask(ADDR_ERROR, 32'h0, ~ERROR_DISARM, "ERROR at the end");
  endtask

  //--------------------------------------------------------------------------
  // code_load: load and read back with nothing armed, refuse code access while armed
  task automatic run_code_load();
    load_case("lock_20");
    watchdog_ns = 3.0 * case_ns() + 4.5e6;
    power_on();
    load_code(1);
    apb_write(ADDR_CODE_ADDR, 32'h7FF);
    read_check(ADDR_CODE_ADDR, 32'h7FF, "CODE_ADDR holds 11 bits");
    apb_write(ADDR_CODE_ADDR, 32'h10);
    configure(block_offset, 32'h1);
    arm();
    start_streams(0, 0, 1);

    // Code and offset accesses while armed are refused
    write_expect_error(ADDR_CODE_DATA, ~code[16], "CODE_DATA write while armed");
    read_expect_error(ADDR_CODE_DATA, "CODE_DATA read while armed");
    read_check(ADDR_CODE_ADDR, 32'h10, "CODE_ADDR after refused accesses");
    write_expect_error(ADDR_BLOCK_OFFSET, block_offset + 16, "BLOCK_OFFSET write while armed");
    read_check(ADDR_BLOCK_OFFSET, block_offset, "BLOCK_OFFSET after the refused write");

    check_case_records(0, expected_records, 0, "code_load");
    check_lock("code_load");

    // Nothing changed
    disarm();
    read_check(ADDR_CODE_ADDR, 32'h10, "CODE_ADDR after disarming");
    read_check(ADDR_CODE_DATA, code[16], "code word 16 after the refused write");
    read_check(ADDR_CODE_ADDR, 32'h11, "CODE_ADDR after a read");
    read_check(ADDR_ERROR, 32'h0, "ERROR at the end");

    // Code energy at the ends: zero cells leave the loops alone, (-8, -8) cells reach the energy limit,
    // and (1, 0) cells under a strong TxID take the level to its limit of 65535
    write_block_code(0, 32'h0000_0000);
    acquisition_block(1.5, 20.0, 0.2, 16, "zero code");
    apb_write(ADDR_CTRL, 32'h0);
    write_block_code(0, 32'h8888_8888);
    acquisition_block(-2.5, 30.0, 0.6, 0, "full-scale code");
    apb_write(ADDR_CTRL, 32'h0);
    write_block_code(0, 32'h1010_1010);
    acquisition_block(0.75, 1500.0, 0.45, 0, "level above the limit");
    apb_write(ADDR_CTRL, 32'h0);
    read_check(ADDR_ERROR, 32'h0, "ERROR after the code energy blocks");
  endtask

  //--------------------------------------------------------------------------
  // abort: disarm mid-block, fwd_clk stopped, exciter-only block, FIFO overflow
  task automatic run_abort();
    logic [31:0] value;
    int          record;
    int          frame;
    int          pass;

    // Disarm at cell 1000 of frame 1, re-arm at once
    open_plain_block(5.0, 2.5e6);
    disarm();
    read_check(ADDR_ERROR, ERROR_DISARM, "ERROR after disarming an open block");
    read_check_mask(ADDR_STATUS, 32'h0, STATUS_ARMED | STATUS_OPEN, "STATUS after disarming");
    read_check_mask(ADDR_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS after the disarm abort");
    expect_irq(1'b1, 4, "error irq after the disarm abort");
    apb_write(ADDR_ERROR, ERROR_DISARM);
    read_check(ADDR_ERROR, 32'h0, "ERROR cleared");
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    expect_irq(1'b0, 8, "irq after clearing");
    if (u_ref.firsts > 1)
      fail("abort test: frame 2 started before re-arming");
    arm();

    // Frame 2 is the first block of the new arming
    wait_records(1, 3.0 * frame_ns() + 1.0e5, "abort re-armed");
    report_record(0);
    check_record(0, 1, 1, "abort after re-arming", frame);
    compare_record(0, 1, 0, "abort after re-arming");
    checked_records++;
    host_check_record(0, "abort after re-arming");
    wait_streams_idle();

    // Fresh arming; stop fwd_clk at cell 1000 of frame 2
    disarm();
    arm();
    start_pass();
    check_case_records(1, 1, 0, "abort second pass");
    wait_cell(2, marker_index[1] + block_offset + 1000);
    note("fwd_clk stopped in the open block of frame 2");
    u_ref.hold = 1;
    fwd_run = 0;
    #(1700.0);
    read_check_mask(ADDR_STATUS, STATUS_OPEN, STATUS_OPEN,
                    "STATUS 1.7 us after fwd_clk stopped (before the time-out)");
    read_check(ADDR_ERROR, 32'h0, "ERROR before the time-out");
    #(3000.0);
    read_check(ADDR_ERROR, ERROR_TIMEOUT, "ERROR after the time-out");
    read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_OPEN, "STATUS after the time-out");
    expect_irq(1'b1, 4, "error irq after the time-out");
    fwd_run = 1;
    u_ref.hold = 0;
    note("fwd_clk restarted");
    apb_write(ADDR_ERROR, ERROR_TIMEOUT);
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    expect_no_record(1000.0, "after the time-out abort");
    read_check(ADDR_RECORDS, 32'h1, "RECORDS after the time-out abort");
    wait_streams_idle();

    // Still armed: hold the cell stream before frame 1's marker while the exciter block is captured
    u_cells.hold = 1;
    value = u_ref.firsts;
    record = u_cells.markers;
    start_pass();
    while (u_ref.firsts == value)
      #(50.0);
    note("exciter block of frame 1 started, cell stream held before its TxID marker");
    #(6000.0);
    read_check(ADDR_ERROR, 32'h0, "ERROR while only the exciter block is captured");
    if (u_cells.markers != record)
      fail("abort test: the TxID marker went out during the hold");
    u_cells.hold = 0;
    note("cell stream released");
    wait_records(3, 3.0 * frame_ns() + 1.0e5, "abort third pass");
    report_record(2);
    check_record(2, 2, 0, "abort third pass frame 1", frame);
    checked_records++;
    wait_records(4, 3.0 * frame_ns() + 1.0e5, "abort third pass");
    report_record(3);
    check_record(3, 3, 1, "abort third pass frame 2", frame);
    checked_records++;
    read_check(ADDR_ERROR, 32'h0, "ERROR after the third pass");

    // FIFO overflow: the exciter feeds x[k] slower than the cells arrive
    wait_streams_idle();
    disarm();
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    make_synthetic(2, 30, 200, 32);
    apb_write(ADDR_BLOCK_OFFSET, 32'h0);
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    arm();
    note("exciter at one cell per 31 cycles, cells at full rate: FIFO overflow");
    record = u_res.records;
    stream_epoch++;
    fork
      u_ref.play(first_index[0], first_index[0] + 150);
      u_cells.play(marker_index[0], marker_index[0] + 600);
    join
    read_check(ADDR_ERROR, ERROR_OVERFLOW, "ERROR after the overflow");
    read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_OPEN, "STATUS after the overflow");
    read_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after the overflow");
    if (irq !== 1'b0)
      fail("irq high for an error with IRQ_ENABLE bit 1 clear");
    apb_write(ADDR_IRQ_ENABLE, 32'h3);
    expect_irq(1'b1, 6, "error irq after enabling it");
    if (u_res.records != record)
      fail("a record was sent for the overflowed block");
    apb_write(ADDR_ERROR, ERROR_OVERFLOW);
    apb_write(ADDR_IRQ_STATUS, 32'h3);

    // The next frame is measured
    for (int n = first_index[1]; n < first_index[1] + BLOCK_CELLS; n++)
      u_ref.cells[n][51:36] = 0;
    measure_synthetic(1, 1, "abort after the overflow");
    read_check(ADDR_ERROR, 32'h0, "ERROR after the overflow");

    // Disarm while only the exciter block is captured: cancelled without an error bit
    make_synthetic(2, 0, 200, 32);
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    record = u_res.records;
    start_exciter_only(0);
    disarm();
    read_check(ADDR_ERROR, 32'h0, "ERROR after disarming in the exciter-only capture");
    read_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after disarming in the exciter-only capture");
    read_check_mask(ADDR_STATUS, 32'h0, STATUS_ARMED | STATUS_OPEN,
                    "STATUS after disarming in the exciter-only capture");
    u_cells.hold = 0;
    wait_streams_idle();
    if (u_res.records != record)
      fail("a record was sent for the cancelled capture");

    // Disarm once the block's last cell is in: the loop update and the record still complete
    arm();
    pass = u_cells.plays + 1;
    fork
      play_synthetic_frame(1);
      begin
        wait_cell(pass, marker_index[1] + BLOCK_CELLS);
        #(300.0);
        disarm();
        read_check_mask(ADDR_STATUS, 32'h0, STATUS_ARMED | STATUS_OPEN, "STATUS after disarming in the update");
      end
    join
    wait_records(record + 1, 40000.0, "disarm in the loop update");
    report_record(record);
    check_record(record, 1, 1, "disarm in the loop update", frame);
    checked_records++;
    read_check(ADDR_RECORDS, 32'h1, "RECORDS after disarming in the update");
    read_check_mask(ADDR_STATUS, 32'h0, STATUS_ARMED | STATUS_OPEN | STATUS_PENDING,
                    "STATUS after the record of the disarmed block");
    read_check(ADDR_ERROR, 32'h0, "ERROR at the end");
  endtask

  //--------------------------------------------------------------------------
  // apb_errors: bridge error paths
  task automatic run_apb_errors();
    watchdog_ns = 1.0e6;
    power_on();
    apb_write(ADDR_BLOCK_OFFSET, 32'h123);
    apb_write(ADDR_IRQ_ENABLE, 32'h2);

    // Unmapped addresses
    read_expect_error(12'h02C, "unmapped read 0x02C");
    read_expect_error(12'h038, "unmapped read 0x038");
    read_expect_error(12'h050, "unmapped read 0x050");
    read_expect_error(12'hFFC, "unmapped read 0xFFC");
    write_expect_error(12'h02C, 32'hFFFF_FFFF, "unmapped write 0x02C");
    write_expect_error(12'h3F8, 32'hFFFF_FFFF, "unmapped write 0x3F8");
    read_check(ADDR_BLOCK_OFFSET, 32'h123, "BLOCK_OFFSET after unmapped writes");
    read_check(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE after unmapped writes");
    read_check(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");

    // Address bits 1:0 are ignored
    read_check(12'h003, ID_VALUE, "ID at byte address 0x003");
    apb_write(12'h01A, 32'h45);
    read_check(ADDR_BLOCK_OFFSET, 32'h45, "BLOCK_OFFSET written at 0x01A");
    apb_write(ADDR_BLOCK_OFFSET, 32'h123);

    // Accesses during a core reset
    note("core reset held; accesses end with apb_pslverr");
    core_rst_n = 1'b0;
    apb_cycles(4);
    read_expect_error(ADDR_ID, "ID read during core reset");
    if (u_apb.last_cycles > 16)
      fail($sformatf("read during core reset took %0d cycles", u_apb.last_cycles));
    write_expect_error(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE write during core reset");
    write_expect_error(ADDR_CTRL, 32'h1, "CTRL write during core reset");
    #(RESET_NS);
    core_rst_n = 1'b1;
    read_id_after_reset("after the held core reset");
    read_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE write during reset had no effect");
    read_check(ADDR_CTRL, 32'h0, "CTRL write during reset had no effect");
    apb_write(ADDR_BLOCK_OFFSET, 32'h123);

    // core_clk stopped: time-out after 64 apb_clk cycles
    note("core_clk stopped");
    @(negedge core_clk);
    core_run = 0;
    u_apb.access(1'b0, ADDR_ID, 32'h0);
    if (u_apb.last_hung)
      fail("read with core_clk stopped hung");
    else begin
      if (!u_apb.last_error || u_apb.last_rdata !== 32'h0)
        fail($sformatf("read with core_clk stopped: pslverr=%0d data 0x%08h", u_apb.last_error, u_apb.last_rdata));
      if (u_apb.last_cycles < 63 || u_apb.last_cycles > 70)
        fail($sformatf("time-out after %0d apb_clk cycles, expected 64", u_apb.last_cycles));
      note($sformatf("time-out after %0d access cycles", u_apb.last_cycles));
    end
    read_expect_error(ADDR_BLOCK_OFFSET, "read while the timed-out handshake is pending");
    if (u_apb.last_cycles > 8)
      fail($sformatf("refused read took %0d cycles, expected at once", u_apb.last_cycles));

    // Restart core_clk during a read: pslverr or the right data, never the stale ID
    fork
      u_apb.access(1'b0, ADDR_BLOCK_OFFSET, 32'h0);
      begin
        @(posedge apb_clk);
        #5;
        core_run = 1;
        note("core_clk restarted during a read");
      end
    join
    if (u_apb.last_hung)
      fail("read across the core_clk restart hung");
    else if (u_apb.last_error && u_apb.last_rdata !== 32'h0)
      fail($sformatf("refused read returned 0x%08h", u_apb.last_rdata));
    else if (!u_apb.last_error && u_apb.last_rdata !== 32'h123)
      fail($sformatf("read across the core_clk restart returned 0x%08h (stale data?), expected 0x123",
                     u_apb.last_rdata));
    read_retrying(ADDR_BLOCK_OFFSET, 32'h123, 6, "read after the restart");
    read_check(ADDR_ID, ID_VALUE, "ID after the restart");

    // Stop core_clk in the cycle that ends a read, while the core still holds its acknowledge
    fork
      u_apb.access(1'b0, ADDR_ID, 32'h0);
      begin
        do
          @(negedge apb_clk);
        while (apb_pready !== 1'b1);
        core_run = 0;
      end
    join
    note("core_clk stopped with the acknowledge still raised");
    u_apb.access(1'b0, ADDR_BLOCK_OFFSET, 32'h0);
    if (u_apb.last_hung)
      fail("read behind a held acknowledge hung");
    else begin
      if (!u_apb.last_error || u_apb.last_rdata !== 32'h0)
        fail($sformatf("read behind a held acknowledge: pslverr=%0d data 0x%08h", u_apb.last_error,
                       u_apb.last_rdata));
      if (u_apb.last_cycles > 66)
        fail($sformatf("read behind a held acknowledge ended after %0d apb_clk cycles, expected 64 at most",
                       u_apb.last_cycles));
      note($sformatf("read behind a held acknowledge refused after %0d access cycles", u_apb.last_cycles));
    end
    read_expect_error(ADDR_BLOCK_OFFSET, "second read behind a held acknowledge");
    if (u_apb.last_cycles > 8)
      fail($sformatf("second read behind a held acknowledge took %0d cycles, expected at once", u_apb.last_cycles));
    core_run = 1;
    read_retrying(ADDR_BLOCK_OFFSET, 32'h123, 6, "read after the second restart");

    // Core reset swept over an ARM write: never repeated after the reset
    for (int step = 0; step < 30; step++) begin
      write_across_core_reset(ADDR_CTRL, 32'h1, step, $sformatf("core reset at ARM write step %0d", step));
      apb_cycles(20);
      read_check(ADDR_CTRL, 32'h0, $sformatf("CTRL after core reset at ARM write step %0d", step));
      read_check_mask(ADDR_STATUS, 32'h0, STATUS_ARMED, $sformatf("STATUS after core reset at step %0d", step));
    end
    read_check(ADDR_ERROR, 32'h0, "ERROR at the end");
  endtask

  //--------------------------------------------------------------------------
  // backpressure: res_ready low over two block periods, then random stalls
  task automatic run_backpressure();
    logic [31:0] value;
    int          frame;
    bit          found;
    realtime     limit;
    load_case("workload");
    if (frames != 4 || expected_records != 4) begin
      fail("backpressure needs the workload case with four frames");
      finish_run();
    end
    watchdog_ns = 3.0 * case_ns() + 2.0e6;
    start_case(32'h3);
    u_res.mode = 1;
    arm();
    start_pass();

    // Records of frames 1 and 2 wait; frame 3 is skipped
    limit = $realtime + 4.0 * frame_ns() + 1.0e5;
    value = 0;
    while (!(value & ERROR_OVERRUN) && $realtime < limit) begin
      #(2000.0);
      apb_read(ADDR_ERROR, value);
    end
    if (!(value & ERROR_OVERRUN))
      fail("ERROR.OVERRUN never set with res_ready held low");
    if (value != ERROR_OVERRUN)
      fail($sformatf("ERROR 0x%08h with res_ready held low, expected only the overrun bit", value));
    note($sformatf("overrun seen with %0d exciter frames started", u_ref.firsts));
    if (u_ref.firsts != 3)
      fail($sformatf("overrun seen after %0d frames, expected at frame 3", u_ref.firsts));
    read_check_mask(ADDR_STATUS, STATUS_PENDING | STATUS_ARMED, STATUS_PENDING | STATUS_ARMED,
                    "STATUS with records pending");
    read_check_mask(ADDR_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS after the overrun");
    read_check(ADDR_RECORDS, 32'h0, "RECORDS while res_ready is low");
    if (u_res.count != 0)
      fail("result words taken while res_ready was low");

    // Release: record 1 then record 2, each with its own totals
    u_res.mode = 0;
    wait_records(1, 1.0e5, "backpressure first record");
    report_record(0);
    compare_record(0, 0, 0, "backpressure record 1");
    checked_records++;
    wait_records(2, 1.0e5, "backpressure second record");
    report_record(1);
    compare_record(1, 0, 1, "backpressure record 2");
    checked_records++;
    #(200.0);
    read_check(ADDR_RECORDS, 32'h2, "RECORDS after release");
    read_check(ADDR_ERR_LO, record_word(1, 1), "ERR_LO of record 2");
    read_check(ADDR_ERR_HI, record_word(1, 2), "ERR_HI of record 2");
    read_check(ADDR_REF_LO, record_word(1, 3), "REF_LO of record 2");
    read_check(ADDR_REF_HI, record_word(1, 4), "REF_HI of record 2");
    apb_write(ADDR_ERROR, ERROR_OVERRUN);
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    read_check(ADDR_ERROR, 32'h0, "ERROR after clearing the overrun");

    // Random stalls on the record of frame 4, which carries the overrun flag
    u_res.mode = 2;
    load_variant("records_overrun3.hex", found);
    wait_records(3, 3.0 * frame_ns() + 1.0e5, "backpressure frame 4");
    report_record(2);
    check_record(2, 3, 3, "backpressure frame 4", frame);
    value = record_word(2, 0);
    if (value[3] !== 1'b1)
      fail("record 3 after the skipped frame has no overrun flag");
    if (found && variant_records > 2)
      compare_record(2, 1, 2, "backpressure frame 4");
    else
      note("records_overrun3.hex not in the case: record 3 checked from the specification only");
    checked_records++;
    u_res.mode = 0;
    read_check(ADDR_RECORDS, 32'h3, "RECORDS at the end");
    read_check(ADDR_ERROR, 32'h0, "ERROR at the end");
  endtask

  //--------------------------------------------------------------------------
  // lock_irq: the lock interrupt, IRQ_STATUS[2] and IRQ_ENABLE[2]

  localparam logic [31:0] IRQ_RECORD = 32'h1;
  localparam logic [31:0] IRQ_LOCK = 32'h4;
  localparam logic [31:0] STATUS_LOCKS = 32'hC;
  localparam int          IRQ_CYCLES = 3;

  // irq edges
  int      irq_rises = 0;
  int      irq_falls = 0;
  realtime irq_rise_time = 0.0;
  realtime irq_fall_time = 0.0;

  always @(irq) begin
    if (irq === 1'b1) begin
      irq_rises++;
      irq_rise_time = $realtime;
    end
    else if (irq === 1'b0) begin
      irq_falls++;
      irq_fall_time = $realtime;
    end
  end

  // Core_clk edges counted and timed together, so that a read between edges sees a matching pair
  longint  core_edge_count = 0;
  realtime core_edge_time = 0.0;

  always @(posedge core_clk) begin
    core_edge_count++;
    core_edge_time = $realtime;
  end

  // Core_clk edge at which res_valid rose for the latest record
  longint  record_start_edge = -1;
  realtime record_start_time = 0.0;
  bit      record_open = 0;

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1)
      record_open = 0;
    else if (res_valid === 1'b1 && !record_open) begin
      record_open = 1;
      record_start_edge = core_edge_count;
      record_start_time = core_edge_time;
    end
    if (res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1)
      record_open = 0;
  end

  // End of the locking block's cells at the cell port, and the distance from there to its record
  longint  lock_cells_end = -1;
  longint  record_distance = -1;

  task automatic wait_cells_end(input int pass);
    wait (u_cells.plays >= pass && !u_cells.busy);
    lock_cells_end = core_edge_count;
  endtask

  // Play block 2 of the synthetic TxID and time its record from the end of its cells
  task automatic measure_lock_block(input string label);
    int pass;
    pass = u_cells.plays + 1;
    fork
      measure_synthetic(1, 2, label);
      wait_cells_end(pass);
    join
    record_distance = record_start_edge - lock_cells_end;
    note($sformatf("%s: record 2 rose %0d core_clk cycles after the block's last cell left the bench", label,
                   record_distance));
  endtask

  // The apb_clk edge that raised apb_pready of the access that just returned
  function automatic realtime ready_time();
    return $realtime - APB_PERIOD - 1.0;
  endfunction

  // irq must be at a level three apb_clk cycles after a reference time
  task automatic expect_irq_by(input logic level, input realtime reference, input string label);
    realtime deadline;
    deadline = reference + real'(IRQ_CYCLES) * APB_PERIOD + 0.5;
    if ($realtime < deadline)
      #(deadline - $realtime);
    if (irq !== level)
      fail($sformatf("%s: irq not %0d within %0d apb_clk cycles of %0.1f ns", label, level, IRQ_CYCLES, reference));
  endtask

  // Write a register and hold irq to a level from the apb_pready of that write
  task automatic write_expect_irq(input logic [11:0] address, input logic [31:0] value, input logic level,
                                  input string label);
    realtime start;
    apb_write(address, value);
    start = u_apb.last_start;
    expect_irq_by(level, ready_time(), label);
    if (level && irq === 1'b1 && irq_rise_time < start)
      fail($sformatf("%s: irq rose at %0.1f ns, before the write started at %0.1f ns", label, irq_rise_time, start));
  endtask

  // What the host has seen of the lock in this arming
  int      lock_base = 0;
  bit      lock_seen = 0;
  bit      lock_clear_after_first = 0;
  realtime lock_clear_start = 0.0;
  realtime lock_seen_ready = 0.0;
  int      poll_problems = 0;

  task automatic lock_watch_start();
    lock_base = u_res.records;
    lock_seen = 0;
    lock_clear_after_first = 0;
    lock_clear_start = $realtime;
    lock_seen_ready = 0.0;
    irq_rises = 0;
    irq_falls = 0;
  endtask

  function automatic void poll_problem(input string message);
    poll_problems++;
    if (poll_problems <= 4)
      fail(message);
  endfunction

  // A read that shows the lock, or one that shows none yet, from the read just returned
  function automatic void lock_evidence(input bit locked, input int records_before, input string label);
    if (locked && !lock_seen) begin
      lock_seen = 1;
      lock_seen_ready = ready_time();
      note($sformatf("%s: lock first seen by the host with %0d records of the arming received", label,
                     u_res.records - lock_base));
    end
    else if (!locked && !lock_seen) begin
      lock_clear_start = u_apb.last_start;
      if (records_before > lock_base)
        lock_clear_after_first = 1;
    end
  endfunction

  // Read IRQ_STATUS and STATUS in turn until a record count. IRQ_STATUS[2] must agree with the lock
  // flags read next to it, or stay clear once the host has cleared it. Only a weak block clears the flags
  // before the next arming, and every block of these cases carries the TxID, so the flags stay set and
  // the bit is not set again.
  task automatic poll_lock(input int records, input bit host_cleared, input real timeout_ns, input string label);
    logic [31:0] irq_status;
    logic [31:0] status;
    bit          have_status;
    bit          last_pass;
    int          received;
    realtime     limit;
    have_status = 0;
    status = 32'h0;
    poll_problems = 0;
    limit = $realtime + timeout_ns;
    do begin
      last_pass = u_res.records >= records;
      if (!last_pass && $realtime > limit) begin
        fail($sformatf("%s: %0d records after %0.0f us, expected %0d", label, u_res.records, timeout_ns / 1000.0,
                       records));
        finish_run();
      end

      // IRQ_STATUS
      received = u_res.records;
      apb_read(ADDR_IRQ_STATUS, irq_status);
      if ((irq_status & ~(IRQ_RECORD | IRQ_LOCK)) != 0)
        poll_problem($sformatf("%s: IRQ_STATUS 0x%08h, only bits 0 and 2 can be set here", label, irq_status));
      if (host_cleared) begin
        if (irq_status[2])
          poll_problem($sformatf("%s: IRQ_STATUS 0x%08h, bit 2 set again with the TxID still present", label,
                                 irq_status));
      end
      else begin
        if (have_status && status[3:2] == 2'b11 && !irq_status[2])
          poll_problem($sformatf("%s: STATUS 0x%08h showed both lock flags, the next IRQ_STATUS read 0x%08h",
                                 label, status, irq_status));
        else if (lock_seen && !irq_status[2])
          poll_problem($sformatf("%s: IRQ_STATUS 0x%08h lost bit 2 after the lock", label, irq_status));
        lock_evidence(irq_status[2], received, label);
      end

      // STATUS
      received = u_res.records;
      apb_read(ADDR_STATUS, status);
      have_status = 1;
      if (host_cleared) begin
        if (status[3:2] != 2'b11)
          poll_problem($sformatf("%s: STATUS 0x%08h lost a lock flag", label, status));
      end
      else begin
        if (irq_status[2] && status[3:2] != 2'b11)
          poll_problem($sformatf("%s: IRQ_STATUS 0x%08h showed bit 2, the next STATUS read 0x%08h", label,
                                 irq_status, status));
        else if (lock_seen && status[3:2] != 2'b11)
          poll_problem($sformatf("%s: STATUS 0x%08h lost a lock flag after the lock", label, status));
        lock_evidence(status[3:2] == 2'b11, received, label);
      end
    end while (!last_pass);
    if (poll_problems > 4)
      fail($sformatf("%s: %0d more mismatches while polling", label, poll_problems - 4));
  endtask

  // After the arming's polls: the lock came with the second block, and irq followed it or stayed low
  task automatic lock_watch_check(input bit expect_lock, input bit enabled, input string label);
    realtime deadline;
    if (!expect_lock) begin
      if (lock_seen)
        fail($sformatf("%s: IRQ_STATUS[2] or both lock flags set without a TxID", label));
      if (irq_rises != 0)
        fail($sformatf("%s: irq rose %0d times with only IRQ_ENABLE[2] set and no lock", label, irq_rises));
      return;
    end
    if (!lock_seen) begin
      fail($sformatf("%s: no read showed IRQ_STATUS[2] or both lock flags after the second record", label));
      return;
    end
    if (!lock_clear_after_first)
      fail($sformatf("%s: no read after the first record showed IRQ_STATUS[2] and the lock flags clear", label));
    deadline = lock_seen_ready + real'(IRQ_CYCLES) * APB_PERIOD + 0.5;
    if ($realtime < deadline)
      #(deadline - $realtime);
    if (!enabled) begin
      if (irq_rises != 0)
        fail($sformatf("%s: irq rose %0d times with IRQ_ENABLE clear", label, irq_rises));
      return;
    end
    if (irq_rises != 1)
      fail($sformatf("%s: irq rose %0d times in the arming, expected once", label, irq_rises));
    else if (irq_rise_time < lock_clear_start)
      fail($sformatf("%s: irq rose at %0.1f ns, before a read that still saw no lock started at %0.1f ns", label,
                     irq_rise_time, lock_clear_start));
    else if (irq_rise_time > deadline)
      fail($sformatf("%s: irq rose at %0.1f ns, more than %0d apb_clk cycles after the lock was read at %0.1f ns",
                     label, irq_rise_time, IRQ_CYCLES, lock_seen_ready));
    else
      note($sformatf("%s: irq rose at %0.3f us, between the last read without the lock (%0.3f us) and %0d apb_clk cycles after the first with it (%0.3f us)",
                     label, irq_rise_time / 1000.0, lock_clear_start / 1000.0, IRQ_CYCLES,
                     lock_seen_ready / 1000.0));
  endtask

  // Compare records of the arming with the case, from the arming's first record
  task automatic compare_case_records(input int first, input int count, input string label);
    for (int r = first; r < first + count; r++) begin
      wait_records(lock_base + r + 1, 2.0 * case_ns() + 2.0e5, label);
      report_record(lock_base + r);
      compare_record(lock_base + r, 0, r, label);
      checked_records++;
    end
  endtask

  // Load a case's code and arm on it with IRQ_STATUS clear
  task automatic arm_case(input string name, input logic [31:0] irq_enable);
    load_case(name);
    load_code(512);
    configure(block_offset, irq_enable);
    apb_write(ADDR_IRQ_STATUS, 32'h7);
    read_check(ADDR_IRQ_STATUS, 32'h0, {name, ": IRQ_STATUS before arming"});
    arm();
    read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_OPEN | STATUS_LOCKS,
                    {name, ": STATUS after arming"});
    read_check(ADDR_IRQ_STATUS, 32'h0, {name, ": IRQ_STATUS after arming"});
    lock_sequence = 0;
    lock_watch_start();
    start_pass();
  endtask

  // Register bits of release 1.2
  task automatic lock_registers();
    note("IRQ_ENABLE and IRQ_STATUS bits");
    check_cleared("after power-on");
    irq_rises = 0;
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_check(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE written all ones");
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8);
    read_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written with bits 2:0 clear");
    apb_write(ADDR_IRQ_ENABLE, IRQ_LOCK);
    read_check(ADDR_IRQ_ENABLE, IRQ_LOCK, "IRQ_ENABLE written 0x4");
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    read_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a W1C write of all ones");
    apb_cycles(IRQ_CYCLES + 1);
    if (irq_rises != 0 || irq !== 1'b0)
      fail("irq rose with IRQ_STATUS clear");
  endtask

  // Noise alone: the multi_preamble case and synthetic blocks without TxID never set the bit
  task automatic lock_noise();
    logic [31:0] value;
    note("noise only: multi_preamble case with IRQ_ENABLE[2] set");
    arm_case("multi_preamble", IRQ_LOCK);
    poll_lock(lock_base + expected_records, 0, 2.0 * case_ns() + 2.0e5, "multi_preamble");
    compare_case_records(0, expected_records, "multi_preamble");
    lock_watch_check(0, 1, "multi_preamble");
    read_check(ADDR_IRQ_STATUS, IRQ_RECORD, "multi_preamble: IRQ_STATUS after the records");
    wait_streams_idle();
    disarm();

    note("noise only: three synthetic blocks without TxID at a MER of about 35 dB");
    apb_write(ADDR_BLOCK_OFFSET, 32'h0);
    block_offset = 0;
    make_frames(3, 0, 200, 128, 0.0, 0.0, 0.0);
    apb_write(ADDR_IRQ_STATUS, 32'h7);
    arm();
    lock_watch_start();
    for (int f = 0; f < 3; f++) begin
      measure_synthetic(f, f + 1, "noise block");
      apb_read(ADDR_STATUS, value);
      if (value[3:2] != 2'b00)
        fail($sformatf("noise block %0d: STATUS 0x%08h shows a lock flag", f + 1, value));
      read_check(ADDR_IRQ_STATUS, IRQ_RECORD, $sformatf("noise block %0d: IRQ_STATUS", f + 1));
    end
    lock_watch_check(0, 1, "noise blocks");
    disarm();
  endtask

  // lock_20 with IRQ_ENABLE[2] set: the event, then the W1C rules, then no second event while the TxID stays
  task automatic lock_enabled_before();
    note("lock_20: IRQ_ENABLE[2] set before the lock");
    arm_case("lock_20", IRQ_LOCK);
    poll_lock(lock_base + 2, 0, 2.0 * case_ns() + 2.0e5, "lock_20");
    compare_case_records(0, 2, "lock_20");
    lock_watch_check(1, 1, "lock_20");

    // W1C of 0, and of every other bit, leaves bit 2
    read_check(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, "lock_20: IRQ_STATUS after the second record");
    apb_write(ADDR_IRQ_STATUS, 32'h0);
    read_check(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, "lock_20: IRQ_STATUS after a W1C write of 0");
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFB);
    read_check(ADDR_IRQ_STATUS, IRQ_LOCK, "lock_20: IRQ_STATUS after a W1C write of every bit except 2");
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    read_check(ADDR_IRQ_STATUS, IRQ_LOCK, "lock_20: IRQ_STATUS after a W1C write of bits 0 and 1");
    if (irq_falls != 0 || irq !== 1'b1)
      fail("lock_20: irq fell while IRQ_STATUS[2] and IRQ_ENABLE[2] stayed set");

    // W1C of bit 2 clears it and drops irq
    write_expect_irq(ADDR_IRQ_STATUS, IRQ_LOCK, 1'b0, "lock_20: W1C write of bit 2");
    read_check(ADDR_IRQ_STATUS, 32'h0, "lock_20: IRQ_STATUS after a W1C write of bit 2");

    // Block 3 tracks with both flags set and sets nothing
    poll_lock(lock_base + 3, 1, 2.0 * case_ns() + 2.0e5, "lock_20 after clearing");
    compare_case_records(2, 1, "lock_20");
    check_lock("lock_20");
    read_check(ADDR_IRQ_STATUS, IRQ_RECORD, "lock_20: IRQ_STATUS after the third record");
    if (irq_rises != 1)
      fail($sformatf("lock_20: irq rose %0d times in the arming, expected once", irq_rises));
    wait_streams_idle();

    // Disarm after the lock: the flags stay, the bit is not set again
    disarm();
    read_check_mask(ADDR_STATUS, STATUS_LOCKS, STATUS_ARMED | STATUS_LOCKS, "lock_20: STATUS after disarming");
    read_check(ADDR_IRQ_STATUS, IRQ_RECORD, "lock_20: IRQ_STATUS after disarming");
    read_check(ADDR_ERROR, 32'h0, "lock_20: ERROR");
  endtask

  // lock_45 with IRQ_ENABLE clear, enabled after the lock, then re-armed with the bit set
  task automatic lock_enabled_after();
    realtime start;
    note("lock_45: IRQ_ENABLE clear over the lock");
    arm_case("lock_45", 32'h0);
    poll_lock(lock_base + 2, 0, 2.0 * case_ns() + 2.0e5, "lock_45");
    compare_case_records(0, 2, "lock_45");
    lock_watch_check(1, 0, "lock_45");
    read_check(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, "lock_45: IRQ_STATUS after the second record");
    if (irq !== 1'b0)
      fail("lock_45: irq high with IRQ_ENABLE clear");

    // Bits 0 and 1 enabled: irq from the record bit only, and low once that is cleared
    write_expect_irq(ADDR_IRQ_ENABLE, 32'h3, 1'b1, "lock_45: IRQ_ENABLE 0x3 with the record bit set");
    write_expect_irq(ADDR_IRQ_STATUS, 32'h3, 1'b0, "lock_45: record bit cleared, bit 2 disabled");
    read_check(ADDR_IRQ_STATUS, IRQ_LOCK, "lock_45: IRQ_STATUS with bit 2 disabled");
    start = $realtime;
    apb_cycles(20);
    if (irq !== 1'b0 || irq_rise_time > start)
      fail("lock_45: irq rose with IRQ_STATUS[2] set and IRQ_ENABLE[2] clear");

    // Enabled after the event
    write_expect_irq(ADDR_IRQ_ENABLE, IRQ_LOCK, 1'b1, "lock_45: IRQ_ENABLE[2] set after the lock");
    read_check(ADDR_IRQ_ENABLE, IRQ_LOCK, "lock_45: IRQ_ENABLE");
    poll_lock(lock_base + 3, 0, 2.0 * case_ns() + 2.0e5, "lock_45");
    compare_case_records(2, 1, "lock_45");
    check_lock("lock_45");
    wait_streams_idle();

    // Re-arm with the bit set: the flags clear, the bit stays
    disarm();
    read_check_mask(ADDR_STATUS, STATUS_LOCKS, STATUS_ARMED | STATUS_LOCKS, "lock_45: STATUS after disarming");
    apb_write(ADDR_IRQ_STATUS, IRQ_RECORD);
    start = $realtime;
    arm();
    read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_OPEN | STATUS_LOCKS,
                    "lock_45: STATUS after re-arming");
    read_check(ADDR_IRQ_STATUS, IRQ_LOCK, "lock_45: IRQ_STATUS after re-arming");
    if (irq !== 1'b1 || irq_fall_time > start)
      fail("lock_45: irq fell at the re-arming with IRQ_STATUS[2] set");
    write_expect_irq(ADDR_IRQ_STATUS, IRQ_LOCK, 1'b0, "lock_45: W1C write of bit 2 after re-arming");
    read_check(ADDR_IRQ_STATUS, 32'h0, "lock_45: IRQ_STATUS cleared after re-arming");

    // The new arming's lock sets it again, once
    note("lock_45: second arming");
    lock_sequence = 0;
    lock_watch_start();
    start_pass();
    poll_lock(lock_base + 2, 0, 2.0 * case_ns() + 2.0e5, "lock_45 second arming");
    compare_case_records(0, 2, "lock_45 second arming");
    lock_watch_check(1, 1, "lock_45 second arming");
    write_expect_irq(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, 1'b0, "lock_45: W1C write in the second arming");
    poll_lock(lock_base + 3, 1, 2.0 * case_ns() + 2.0e5, "lock_45 second arming after clearing");
    compare_case_records(2, 1, "lock_45 second arming");
    check_lock("lock_45 second arming");
    wait_streams_idle();
    disarm();
    read_check(ADDR_ERROR, 32'h0, "lock_45: ERROR");
  endtask

  // Disarm and re-arm while the loop update that completes the pair runs. The writes start REARM_DELAY
  // core_clk cycles after the block's last cell leaves the bench, past the FIFO and the 12 cycles before
  // the update, and the ARM write must complete REARM_MARGIN cycles ahead of the record, because the
  // lock edge comes only a few cycles before the record's first res_valid.
  localparam int REARM_DELAY = 40;
  localparam int REARM_MARGIN = 20;

  task automatic lock_rearm_in_update();
    logic [31:0] head;
    int          pass;
    realtime     disarm_start;
    realtime     arm_ready;
    real         lead;
    note("synthetic TxID at -25 dB: disarm and re-arm during the loop update that completes the pair");
    apb_write(ADDR_BLOCK_OFFSET, 32'h0);
    block_offset = 0;
    apb_write(ADDR_IRQ_ENABLE, IRQ_LOCK);
    make_txid(3, 1.25, 40.0, 0.3, 32);
    apb_write(ADDR_IRQ_STATUS, 32'h7);
    arm();
    measure_synthetic(0, 1, "re-arm in the update");
    pass = u_cells.plays + 1;
    fork
      measure_synthetic(1, 2, "re-arm in the update");
      begin
        wait_cells_end(pass);
        core_wait(REARM_DELAY);
        disarm_start = $realtime;
        disarm();
        arm();
        arm_ready = ready_time();
      end
    join
    head = record_word(u_res.records - 1, 0);
    if (head[31:16] != 16'd2 || head[2:1] != 2'b11)
      fail($sformatf("re-arm in the update: record word 0 = 0x%08h, expected sequence 2 with both lock flags", head));

    // Both writes between the block's end and the record
    lead = (record_start_time - arm_ready) / core_period;
    if (record_start_edge <= lock_cells_end || lead < real'(REARM_MARGIN))
      fail($sformatf("re-arm in the update: ARM write completed %0.1f core_clk cycles before the record, expected at least %0d",
                     lead, REARM_MARGIN));
    else
      note($sformatf("CTRL written 0 from %0.1f core_clk cycles after the last cell, and 1 with apb_pready %0.1f cycles before the record",
                     (disarm_start - core_edge_time) / core_period + real'(core_edge_count - lock_cells_end), lead));
    read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_LOCKS, "re-arm in the update: STATUS");
    read_check(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, "re-arm in the update: IRQ_STATUS");
    read_check(ADDR_ERROR, 32'h0, "re-arm in the update: ERROR");
    if (irq !== 1'b1)
      fail("re-arm in the update: irq low with IRQ_STATUS[2] and IRQ_ENABLE[2] set");

    // The new arming's own lock sets the bit again
    write_expect_irq(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, 1'b0, "re-arm in the update: W1C write");
    arm_record_base = u_res.records;
    measure_synthetic(0, 1, "new arming");
    read_check(ADDR_IRQ_STATUS, IRQ_RECORD, "new arming: IRQ_STATUS after block 1");
    measure_synthetic(1, 2, "new arming");
    read_check(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, "new arming: IRQ_STATUS after block 2");
    read_check_mask(ADDR_STATUS, STATUS_ARMED | STATUS_LOCKS, STATUS_ARMED | STATUS_LOCKS,
                    "new arming: STATUS after block 2");
    if (irq !== 1'b1)
      fail("new arming: irq low after the lock");
  endtask

  // Reads with IRQ_STATUS[2] and IRQ_ENABLE[2] both set. Only IRQ_ENABLE, IRQ_STATUS and registers
  // whose own field has bit 2 set may return it, and every unmapped address ends with apb_pslverr and
  // data 0, also in the first access after a write of IRQ_ENABLE or IRQ_STATUS.
  logic [31:0] map_irq_enable = 32'h0;
  logic [31:0] map_code_address = 32'h0;
  int          map_reads = 0;
  int          map_bit2_reads = 0;
  int          map_errors = 0;
  int          map_problems = 0;

  // Report the first mismatches of the map in full and count the rest
  function automatic void map_problem(input string message);
    map_problems++;
    if (map_problems <= 8)
      fail(message);
  endfunction

  // Expected read value in the locked state, and 0 where the core refuses the read
  function automatic bit map_value(input logic [11:0] address, input int record, output logic [31:0] value);
    value = 32'h0;
    case ({address[11:2], 2'b00})
      ADDR_ID:           value = ID_VALUE;
      ADDR_CTRL:         value = 32'h1;
      ADDR_STATUS:       value = STATUS_ARMED | STATUS_LOCKS;
      ADDR_ERROR:        value = 32'h0;
      ADDR_IRQ_ENABLE:   value = map_irq_enable;
      ADDR_IRQ_STATUS:   value = IRQ_LOCK | IRQ_RECORD;
      ADDR_BLOCK_OFFSET: value = 32'h0;
      ADDR_RECORDS:      value = u_res.records - arm_record_base;
      ADDR_DELAY:        value = record_word(record, 5);
      ADDR_LEVEL:        value = record_word(record, 6);
      ADDR_PHASE:        value = record_word(record, 7);
      ADDR_CODE_ADDR:    value = map_code_address;
      ADDR_ERR_LO:       value = record_word(record, 1);
      ADDR_ERR_HI:       value = record_word(record, 2);
      ADDR_REF_LO:       value = record_word(record, 3);
      ADDR_REF_HI:       value = record_word(record, 4);
      default:           return 0;
    endcase
    return 1;
  endfunction

  // Read one address and hold it to the register table
  task automatic map_read(input logic [11:0] address, input string label);
    logic [31:0] want;
    bit          mapped;
    mapped = map_value(address, u_res.records - 1, want);
    u_apb.access(1'b0, address, 32'h0);
    map_reads++;
    if (u_apb.last_rdata[2] === 1'b1)
      map_bit2_reads++;
    if (u_apb.last_hung) begin
      map_problem($sformatf("%s: read 0x%03h hung", label, address));
      return;
    end
    if (!mapped) begin
      map_errors++;
      if (!u_apb.last_error)
        map_problem($sformatf("%s: read 0x%03h returned 0x%08h without apb_pslverr", label, address,
                              u_apb.last_rdata));
      else if (u_apb.last_rdata !== 32'h0)
        map_problem($sformatf("%s: read 0x%03h with apb_pslverr returned 0x%08h, expected 0", label, address,
                              u_apb.last_rdata));
    end
    else if (u_apb.last_error)
      map_problem($sformatf("%s: read 0x%03h returned apb_pslverr", label, address));
    else if (u_apb.last_rdata !== want)
      map_problem($sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h", label, address, u_apb.last_rdata, want));
  endtask

  task automatic lock_read_map(input string label);
    logic [11:0] targets [$];
    logic [11:0] address;
    logic [31:0] value;
    int          falls;
    note($sformatf("%s: every address read with IRQ_STATUS[2] and IRQ_ENABLE[2] set", label));
    map_irq_enable = IRQ_LOCK;
    map_code_address = 32'h0;
    map_reads = 0;
    map_bit2_reads = 0;
    map_errors = 0;
    map_problems = 0;
    falls = irq_falls;

    // Set CODE_ADDR with bit 2 clear, since it can be written while armed
    apb_write(ADDR_CODE_ADDR, 32'h7FB);
    map_code_address = 32'h7FB;

    // Read every word of the address space, with bits 1:0 stepping through their four values
    for (int word = 0; word < 1024; word++) begin
      address = {word[9:0], word[1:0]};
      map_read(address, {label, ": address sweep"});
    end
    note($sformatf("%s: %0d reads, %0d with apb_pslverr, %0d with bit 2 set", label, map_reads, map_errors,
                   map_bit2_reads));

    // A CODE_DATA read refused while armed leaves CODE_ADDR
    read_check(ADDR_CODE_ADDR, 32'h7FB, {label, ": CODE_ADDR after the refused CODE_DATA read"});

    // Aliases of IRQ_ENABLE and IRQ_STATUS with one upper address bit set, holes in the register page,
    // and every register
    for (int bit_index = 5; bit_index < 12; bit_index++) begin
      targets.push_back(ADDR_IRQ_ENABLE | (12'h1 << bit_index));
      targets.push_back(ADDR_IRQ_STATUS | (12'h1 << bit_index));
    end
    targets.push_back(12'h02C);
    targets.push_back(12'h038);
    targets.push_back(12'h03C);
    targets.push_back(12'h050);
    targets.push_back(12'hFFC);
    for (int word = 0; word < 20; word++)
      if (map_value({word[9:0], 2'b00}, u_res.records - 1, value))
        targets.push_back({word[9:0], 2'b00});

    // Read each target in the first access after a write of IRQ_ENABLE, with 0x4 and 0x7 in turn
    map_reads = 0;
    map_bit2_reads = 0;
    map_errors = 0;
    for (int n = 0; n < targets.size(); n++) begin
      map_irq_enable = n % 2 == 0 ? IRQ_LOCK : 32'h7;
      apb_write(ADDR_IRQ_ENABLE, map_irq_enable);
      map_read(targets[n], $sformatf("%s: read after IRQ_ENABLE written 0x%0h", label, map_irq_enable));
    end
    note($sformatf("%s: %0d reads after IRQ_ENABLE writes, %0d with apb_pslverr, %0d with bit 2 set", label,
                   map_reads, map_errors, map_bit2_reads));

    // Read each target in the first access after an IRQ_STATUS access, a W1C write of 0 and a read in turn
    map_irq_enable = IRQ_LOCK;
    apb_write(ADDR_IRQ_ENABLE, IRQ_LOCK);
    foreach (targets[n]) begin
      if (n % 2 == 0) begin
        apb_write(ADDR_IRQ_STATUS, 32'h0);
        map_read(targets[n], {label, ": read after a W1C write of 0 to IRQ_STATUS"});
      end
      else begin
        map_read(ADDR_IRQ_STATUS, {label, ": IRQ_STATUS"});
        map_read(targets[n], {label, ": read after a read of IRQ_STATUS"});
      end
    end
    note($sformatf("%s: %0d targets read after IRQ_STATUS accesses", label, targets.size()));

    // Restore CODE_ADDR, and irq stayed high all along
    apb_write(ADDR_CODE_ADDR, 32'h0);
    if (map_problems > 8)
      fail($sformatf("%s: %0d more mismatches in the reads", label, map_problems - 8));
    if (irq_falls != falls || irq !== 1'b1)
      fail($sformatf("%s: irq fell while IRQ_STATUS[2] and IRQ_ENABLE[2] stayed set", label));
  endtask

  // Core reset in the open block 3, with the bit and its enable set
  task automatic lock_core_reset();
    int pass;
    note("core reset in an open block with IRQ_STATUS[2] and IRQ_ENABLE[2] set");
    pass = u_cells.plays + 1;
    fork
      play_synthetic_frame(2);
    join_none
    wait_cell(pass, marker_index[2] + 1000);
    read_check_mask(ADDR_STATUS, STATUS_ARMED | STATUS_OPEN | STATUS_LOCKS, 32'hF,
                    "STATUS in block 3 before the core reset");
    read_check_mask(ADDR_IRQ_STATUS, IRQ_LOCK, IRQ_LOCK, "IRQ_STATUS in block 3 before the core reset");
    read_check(ADDR_IRQ_ENABLE, IRQ_LOCK, "IRQ_ENABLE in block 3 before the core reset");
    note("core reset at cell 1000 of block 3");
    fork
      pulse_core_reset("core reset in block 3");
      begin
        wait (core_rst_n === 1'b0);
        expect_irq_by(1'b0, $realtime, "irq after the core reset");
      end
    join
    u_res.drop_partial();
    read_id_after_reset("first access after the core reset");
    check_cleared("after the core reset");
    wait_streams_idle();
    expect_no_record(1000.0, "after the core reset");

    // The block works after it, with the code kept, and times the lock block for the sweep
    configure(0, IRQ_LOCK);
    read_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS before arming after the core reset");
    arm();
    measure_synthetic(0, 1, "after the core reset");
    read_check(ADDR_IRQ_STATUS, IRQ_RECORD, "after the core reset: IRQ_STATUS after block 1");
    measure_lock_block("after the core reset");
    read_check(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, "after the core reset: IRQ_STATUS after block 2");
    if (irq !== 1'b1)
      fail("after the core reset: irq low after the lock");
    lock_read_map("after the core reset");
    write_expect_irq(ADDR_IRQ_STATUS, 32'h7, 1'b0, "after the core reset: W1C write");
    disarm();
  endtask

  // Start a W1C write of IRQ_STATUS[2] on an apb_clk edge half a core_clk period after a given core_clk
  // edge. One low phase of apb_clk is stretched to bring an edge there, so that every aimed write meets
  // core_clk at the same phase and takes the same number of cycles to take effect.
  task automatic write_lock_at(input longint target_edge, input string label, output bit placed);
    realtime start;
    realtime rise;
    int      periods;
    placed = 0;
    @(posedge apb_clk);
    #1;
    rise = $realtime - 1.0;
    start = core_edge_time + real'(target_edge - core_edge_count) * core_period + core_period / 2.0;
    periods = int'($floor((start - rise) / APB_PERIOD));
    if (periods < 1) begin
      fail($sformatf("%s: core_clk edge %0d is too close to place the write", label, target_edge));
      return;
    end
    apb_stretch = start - rise - real'(periods) * APB_PERIOD;
    #(start - APB_PERIOD + 1.0 - $realtime);
    apb_write(ADDR_IRQ_STATUS, IRQ_LOCK);
    placed = u_apb.last_start - 1.0 > start - 0.01 && u_apb.last_start - 1.0 < start + 0.01;
    if (!placed)
      fail($sformatf("%s: write started at %0.3f ns, aimed at %0.3f ns", label, u_apb.last_start - 1.0, start));
  endtask

  // W1C writes of bit 2 by their start edge, counted from the locking record's first res_valid
  localparam int SWEEP_ATTEMPTS = 14;
  localparam int SWEEP_SIDE = 3;
  localparam int SWEEP_STEP = 4;

  int sweep_offset [SWEEP_ATTEMPTS];
  bit sweep_kept [SWEEP_ATTEMPTS];
  int sweep_count = 0;

  // Outcome at an offset already tried: 1 kept, 0 cleared, -1 not tried
  function automatic int sweep_outcome(input int offset);
    for (int n = 0; n < sweep_count; n++)
      if (sweep_offset[n] == offset)
        return sweep_kept[n] ? 1 : 0;
    return -1;
  endfunction

  // Offsets either side of the change: the last write that kept the bit and the first that cleared it
  function automatic void sweep_change(output int last_kept, output int first_cleared);
    last_kept = -(1 << 30);
    first_cleared = 1 << 30;
    for (int n = 0; n < sweep_count; n++) begin
      if (sweep_kept[n] && sweep_offset[n] > last_kept)
        last_kept = sweep_offset[n];
      if (!sweep_kept[n] && sweep_offset[n] < first_cleared)
        first_cleared = sweep_offset[n];
    end
  endfunction

  // Next offset: step towards the change until both outcomes are seen, then fill every cycle between
  // them and SWEEP_SIDE cycles on each side of the change
  function automatic bit sweep_next(input int first, output int offset);
    int lowest;
    int highest;
    int last_kept;
    int first_cleared;
    offset = first;
    if (sweep_count == 0)
      return 1;
    lowest = sweep_offset[0];
    highest = sweep_offset[0];
    for (int n = 1; n < sweep_count; n++) begin
      if (sweep_offset[n] < lowest)
        lowest = sweep_offset[n];
      if (sweep_offset[n] > highest)
        highest = sweep_offset[n];
    end
    sweep_change(last_kept, first_cleared);
    if (first_cleared == 1 << 30) begin
      offset = highest + SWEEP_STEP;
      return 1;
    end
    if (last_kept == -(1 << 30)) begin
      offset = lowest - SWEEP_STEP;
      return 1;
    end
    if (last_kept > first_cleared)
      return 0;
    for (int o = last_kept + 1; o < first_cleared; o++)
      if (sweep_outcome(o) < 0) begin
        offset = o;
        return 1;
      end
    for (int o = last_kept - SWEEP_SIDE + 1; o < first_cleared + SWEEP_SIDE; o++)
      if (sweep_outcome(o) < 0) begin
        offset = o;
        return 1;
      end
    return 0;
  endfunction

  // One arming: block 1 acquires, block 2 locks with a W1C write of bit 2 aimed at an offset from the
  // record that the previous arming's timing predicts
  task automatic lock_write_attempt(input int attempt, input int target);
    logic [31:0] value;
    logic [31:0] head;
    string       label;
    longint      predicted;
    int          pass;
    int          offset;
    int          earlier;
    bit          placed;
    bit          kept;
    label = $sformatf("lock write %0d", attempt + 1);

    // Re-arm with IRQ_STATUS clear
    apb_read(ADDR_IRQ_STATUS, value);
    apb_write(ADDR_CTRL, 32'h0);
    arm();
    read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_OPEN | STATUS_LOCKS,
                    {label, ": STATUS after re-arming"});
    read_check_mask(ADDR_IRQ_STATUS, value, IRQ_LOCK, {label, ": IRQ_STATUS[2] kept over the re-arming"});
    write_expect_irq(ADDR_IRQ_STATUS, 32'h7, 1'b0, {label, ": IRQ_STATUS cleared"});
    read_check(ADDR_IRQ_STATUS, 32'h0, {label, ": IRQ_STATUS before block 1"});
    measure_synthetic(0, 1, label);
    read_check(ADDR_IRQ_STATUS, IRQ_RECORD, {label, ": IRQ_STATUS after block 1"});

    // Block 2 with the write aimed from the end of its cells
    pass = u_cells.plays + 1;
    placed = 0;
    predicted = -1;
    fork
      measure_synthetic(1, 2, label);
      begin
        wait_cells_end(pass);
        predicted = lock_cells_end + record_distance;
        write_lock_at(predicted + target, label, placed);
      end
    join
    head = record_word(u_res.records - 1, 0);
    if (head[2:1] != 2'b11)
      fail($sformatf("%s: record 2 lock flags %0d%0d, the synthetic TxID must lock at block 2", label, head[2],
                     head[1]));
    if (!placed || record_start_edge <= lock_cells_end) begin
      fail($sformatf("%s: no aimed write, or no record after the block", label));
      return;
    end
    offset = int'(predicted + target - record_start_edge);
    note($sformatf("%s: aimed %0d, started %0d core_clk cycles from the record's first res_valid (record %0d cycles after the cells, %0d predicted)",
                   label, target, offset, record_start_edge - lock_cells_end, record_distance));
    record_distance = record_start_edge - lock_cells_end;

    // Outcome, with bit 0 from the records and nothing else
    apb_read(ADDR_IRQ_STATUS, value);
    kept = value[2];
    if ((value & ~IRQ_LOCK) != IRQ_RECORD)
      fail($sformatf("%s: IRQ_STATUS 0x%08h after block 2, expected bit 0 and at most bit 2", label, value));
    read_check_mask(ADDR_STATUS, STATUS_ARMED | STATUS_LOCKS, STATUS_ARMED | STATUS_LOCKS,
                    {label, ": STATUS after block 2"});
    if (irq !== kept)
      fail($sformatf("%s: irq %0d with IRQ_STATUS 0x%08h and IRQ_ENABLE[2] set", label, irq, value));
    earlier = sweep_outcome(offset);
    if (earlier >= 0 && earlier != int'(kept))
      fail($sformatf("%s: IRQ_STATUS[2] %0s at offset %0d, %0s by an earlier write at the same offset", label,
                     kept ? "kept" : "cleared", offset, earlier == 1 ? "kept" : "cleared"));
    note($sformatf("%s: IRQ_STATUS[2] %0s", label, kept ? "kept" : "cleared"));
    sweep_offset[sweep_count] = offset;
    sweep_kept[sweep_count] = kept;
    sweep_count++;
  endtask

  // W1C writes of bit 2 over consecutive core_clk cycles around the lock edge. The edge itself is not
  // seen at the ports, so the window is placed from the locking record, which follows it by a fixed
  // number of cycles: early writes must leave the bit set, late ones clear it, with one change between
  // neighbouring cycles.
  task automatic lock_write_sweep();
    int first;
    int target;
    int last_kept;
    int first_cleared;
    int changes;
    int lowest;
    int highest;
    int outcome;
    int previous;
    note("W1C writes of IRQ_STATUS[2] around the lock edge");
    if (record_distance < 0) begin
      fail("lock write sweep: no locking record was timed before the sweep");
      return;
    end

    // First guess: a write that takes effect four core_clk cycles before its apb_pready, in the sixth
    // access-phase cycle, against a lock edge two cycles before the record
    first = -(int'($floor(6.0 * APB_PERIOD / core_period)) - 4 + 2);
    sweep_count = 0;
    while (sweep_count < SWEEP_ATTEMPTS && sweep_next(first, target))
      lock_write_attempt(sweep_count, target);
    disarm();
    read_check(ADDR_ERROR, 32'h0, "ERROR at the end");

    // Kept below the change and cleared above it, over a window of consecutive cycles
    sweep_change(last_kept, first_cleared);
    lowest = 1 << 30;
    highest = -(1 << 30);
    for (int n = 0; n < sweep_count; n++) begin
      if (sweep_offset[n] < lowest)
        lowest = sweep_offset[n];
      if (sweep_offset[n] > highest)
        highest = sweep_offset[n];
    end
    changes = 0;
    previous = -1;
    for (int o = lowest; o <= highest; o++) begin
      outcome = sweep_outcome(o);
      if (outcome < 0)
        continue;
      if (previous >= 0 && outcome != previous)
        changes++;
      if (previous < 0 && outcome == 0)
        fail($sformatf("lock write sweep: the earliest write, %0d cycles from the record, cleared the bit", o));
      previous = outcome;
    end
    if (previous == 1)
      fail($sformatf("lock write sweep: the latest write, %0d cycles from the record, left the bit set", highest));
    if (changes != 1)
      fail($sformatf("lock write sweep: the outcome changes %0d times from %0d to %0d cycles", changes, lowest,
                     highest));
    else if (first_cleared != last_kept + 1)
      fail($sformatf("lock write sweep: no write between offsets %0d and %0d", last_kept, first_cleared));
    else if (first_cleared > 0)
      fail($sformatf("lock write sweep: a write started %0d cycles after the record's first res_valid kept the bit",
                     last_kept));
    else begin
      for (int o = last_kept - SWEEP_SIDE + 1; o < first_cleared + SWEEP_SIDE; o++)
        if (sweep_outcome(o) < 0)
          fail($sformatf("lock write sweep: offset %0d of the window not tried", o));
      note($sformatf("W1C writes started %0d to %0d core_clk cycles from the locking record over %0d armings: kept up to %0d, cleared from %0d",
                     lowest, highest, sweep_count, last_kept, first_cleared));
    end
  endtask

  task automatic run_lock_irq();
    watchdog_ns = 2.0e7;
    power_on();
    lock_registers();
    lock_noise();
    lock_enabled_before();
    lock_enabled_after();
    lock_rearm_in_update();
    lock_core_reset();
    lock_write_sweep();
  endtask

  //--------------------------------------------------------------------------
  // Continuous streams for the pairing races. The cell bus streams filler cells at all times, and the
  // loaded pair of frames is played into it from a TxID marker placed on a chosen fwd_clk edge.

  // Cells from frame f's ref_first to frame f+1's. The frames overlap so that a frame passed over costs
  // only these cells, because a TxID marker inside an open block is an ordinary cell.
  localparam int PAIR_SPACING = 64;
  localparam int PAIR_NOISE = 64;

  realtime fwd_fall_time = 0.0;
  bit      filler_run = 0;
  bit      marker_request = 0;
  realtime marker_time = 0.0;
  int      filler_cells = 0;

  always @(negedge fwd_clk)
    fwd_fall_time = $realtime;

  // First cell start (beat 0 driven) at or after a time
  function automatic realtime slot_after(input realtime moment);
    realtime base;
    base = fwd_fall_time + FWD_PERIOD / 4.0;
    return base + $ceil((moment - base) / FWD_PERIOD - 1.0e-6) * FWD_PERIOD;
  endfunction

  // First core_clk rising edge at or after a time
  function automatic realtime core_edge_after(input realtime moment);
    return core_edge_time + $ceil((moment - core_edge_time) / core_period - 1.0e-6) * core_period;
  endfunction

  // Send filler cells back to back, with an idle cycle where needed to start the loaded stream's
  // TxID marker exactly at marker_time
  task automatic stream_cells();
    realtime next_slot;
    @(posedge fwd_clk);
    #(FWD_PERIOD / 4.0);
    next_slot = $realtime + FWD_PERIOD / 2.0;
    while (filler_run) begin
      if (marker_request && marker_time - next_slot < 0.5) begin
        if (marker_time - next_slot < -0.5)
          fail($sformatf("TxID marker asked for %0.3f ns, next cell slot %0.3f ns", marker_time, next_slot));
        u_cells.play(0, u_cells.count);
        marker_request = 0;
        next_slot = $realtime + FWD_PERIOD / 2.0;
      end
      else if (marker_request && marker_time - next_slot < 2.0 * FWD_PERIOD - 0.5) begin
        u_cells.idle_cycle();
        next_slot += FWD_PERIOD;
      end
      else begin
        u_cells.send_cell(16'($urandom), 16'($urandom), filler_cells % 64 == 0, 1'b0, 1'b0);
        filler_cells++;
        next_slot += 2.0 * FWD_PERIOD;
      end
    end
  endtask

  // One exciter sequence at the cell port's full rate (one cell per three core_clk cycles) with ref_first
  // on cells 0 and PAIR_SPACING, and the same cells plus noise on the cell port with a TxID marker on each
  task automatic make_pair();
    int total;
    total = PAIR_SPACING + BLOCK_CELLS + 16;
    for (int n = 0; n < total; n++) begin
      logic [15:0] xi;
      logic [15:0] xq;
      logic [15:0] yi;
      logic [15:0] yq;
      logic        mark;
      mark = n == 0 || n == PAIR_SPACING;
      xi = 16'($signed(14'($urandom)));
      xq = 16'($signed(14'($urandom)));
      yi = xi + 16'(int'($urandom % (2 * PAIR_NOISE + 1)) - PAIR_NOISE);
      yq = xq + 16'(int'($urandom % (2 * PAIR_NOISE + 1)) - PAIR_NOISE);
      u_ref.cells[n] = {16'(n == 0 ? 0 : 2), 3'b000, mark, xi, xq};
      u_cells.cells[n] = {16'd0, 6'd0, mark, mark, yi, yq};
    end
    u_ref.count = total;
    u_cells.count = total;
    params[5] = 0;
    params[6] = 0;
    block_offset = 0;
    index_frames();
    compute_frames(0);
    if (frames != 2 || !frame_complete[0] || !frame_complete[1])
      fail("pair of frames not built");
  endtask

  // Play the exciter stream with its first ref_first sampled at the core_clk edge first_time,
  // and check that ref_ready takes it there
  task automatic play_exciter_at(input realtime first_time);
    #(first_time - 1.5 * core_period - $realtime);
    fork
      u_ref.play(0, u_ref.count);
      begin
        #(first_time - 0.5 - $realtime);
        if (ref_valid !== 1'b1 || ref_first !== 1'b1 || ref_ready !== 1'b1)
          fail($sformatf("ref_first at %0.3f ns not offered or not taken (ref_valid %0d ref_first %0d ref_ready %0d)",
                         first_time, ref_valid, ref_first, ref_ready));
      end
    join
  endtask

  task automatic wait_pair_played();
    #(100.0);
    while (u_ref.busy || u_cells.busy || marker_request)
      #(100.0);
  endtask

  // Start the cell bus and build the frames
  task automatic start_pair_streams();
    make_pair();
    apb_write(ADDR_BLOCK_OFFSET, 32'h0);
    apb_write(ADDR_IRQ_ENABLE, 32'h3);
    filler_run = 1;
    fork
      stream_cells();
    join_none
    #(2000.0);
  endtask

  // Disarm and clear the sticky bits between trials
  task automatic fresh_disarm();
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_ERROR, 32'h1F);
    apb_write(ADDR_IRQ_STATUS, 32'h7);
  endtask

  //--------------------------------------------------------------------------
  // reset_wait: cell port reset while armed and waiting, over frame 0's ref_first and TxID marker

  // Assert fwd_rst_n lead_ns before frame 0's ref_first (after it when negative), and release it
  // 300 ns after frame 0's TxID marker, which starts four cells after ref_first. Frame 0 is lost on
  // the cell port, so record 1 must be frame 1 against its own exciter cells.
  task automatic reset_wait_trial(input real lead_ns, input string label);
    realtime first_time;
    realtime assert_time;
    realtime release_time;
    int      record;
    int      frame;
    logic [31:0] value;
    fresh_disarm();
    arm();
    record = u_res.records;
    first_time = core_edge_after($realtime + 1500.0 + (lead_ns > 0.0 ? lead_ns : 0.0));
    marker_time = slot_after(first_time + 8.0 * FWD_PERIOD);
    assert_time = first_time - lead_ns;
    release_time = marker_time + 300.0;
    note($sformatf("%s: fwd_rst_n low from %0.1f to %0.1f ns, TxID marker at %0.1f ns, counted from ref_first", label,
                   assert_time - first_time, release_time - first_time, marker_time - first_time));
    marker_request = 1;
    fork
      play_exciter_at(first_time);
      begin
        #(assert_time - $realtime);
        fwd_rst_n = 1'b0;
        #(release_time - $realtime);
        fwd_rst_n = 1'b1;
      end
    join_none

    // Record 1 is frame 1 with sequence number 1, and nothing else arrives
    wait_records(record + 1, 2.0e5, label);
    report_record(record);
    check_record(record, 1, 1, label, frame);
    checked_records++;
    read_check(ADDR_ERROR, 32'h0, {label, ": ERROR"});
    read_check(ADDR_RECORDS, 32'h1, {label, ": RECORDS"});
    wait_pair_played();
    #(20000.0);
    if (u_res.records != record + 1)
      fail($sformatf("%s: %0d records, expected one for frame 1", label, u_res.records - record));
  endtask

  task automatic run_reset_wait();
    watchdog_ns = 1.5e6;
    power_on();
    start_pair_streams();
    reset_wait_trial(1000.0, "reset 1 us before ref_first");
    reset_wait_trial(100.0, "reset 100 ns before ref_first");
    reset_wait_trial(25.0, "reset 25 ns before ref_first");
    reset_wait_trial(-40.0, "reset 40 ns after ref_first");
    fresh_disarm();
    filler_run = 0;
  endtask

  //--------------------------------------------------------------------------
  // arm_race: CTRL.ARM written 1 with frame f's ref_first swept over the write's crossing

  // The outcome depends on the number of core_clk cycles from the arming to ref_first, so steps of half
  // a cycle are enough. Two more points lie before the arming can take effect.
  localparam real RACE_FIRST = -130.0;
  localparam real RACE_LAST = 20.0;
  localparam real RACE_STEP = 6.0;
  localparam real RACE_MARKER_MIN = 8.0;
  localparam real RACE_MARKER_MAX = 12.0;

  int race_cycles = 6;
  int race_taken = 0;
  int race_missed = 0;
  int race_off_target = 0;
  real race_last_missed = -1.0e9;
  real race_first_taken = 1.0e9;

  // Start an access with its setup edge at a given time, by stretching one apb_clk low phase
  task automatic place_access(input realtime start, input logic write, input logic [11:0] address,
                              input logic [31:0] value, output bit placed);
    realtime rise;
    int      periods;
    @(posedge apb_clk);
    #1;
    rise = $realtime - 1.0;
    periods = int'($floor((start - rise) / APB_PERIOD));
    placed = 0;
    if (periods < 1) begin
      fail($sformatf("access at %0.3f ns is too close to place", start));
      return;
    end
    apb_stretch = start - rise - real'(periods) * APB_PERIOD;
    #(start - APB_PERIOD + 1.0 - $realtime);
    u_apb.access(write, address, value);
    placed = u_apb.last_start - 1.0 > start - 0.01 && u_apb.last_start - 1.0 < start + 0.01;
    if (!placed)
      fail($sformatf("access started at %0.3f ns, aimed at %0.3f ns", u_apb.last_start - 1.0, start));
  endtask

  // apb_clk cycles from a CTRL write's setup edge to its apb_pready, measured with a write of 0 while
  // disarmed whose setup edge has the same phase against core_clk as start
  task automatic race_calibrate(input realtime start, output int cycles);
    realtime trial;
    bit      placed;
    trial = start - core_period * $floor((start - $realtime - 2.0 * APB_PERIOD) / core_period);
    place_access(trial, 1'b1, ADDR_CTRL, 32'h0, placed);
    cycles = int'($floor((ready_time() - trial) / APB_PERIOD + 0.5));
    if (u_apb.last_error || u_apb.last_hung)
      fail("arm_race: calibration write of CTRL failed");
  endtask

  // One point: ref_first of frame 0 at target ns from the ARM write's apb_pready
  task automatic race_point(input real target);
    realtime first_time;
    realtime start;
    real     achieved;
    int      cycles;
    int      record;
    int      frame;
    bit      placed;
    string   label;
    fresh_disarm();

    // Find a cycle count that holds at the phase that it gives the setup edge. That phase against
    // core_clk depends only on the target and the count, so any core_clk edge serves here.
    cycles = race_cycles;
    for (int attempt = 0; attempt < 3; attempt++) begin
      int measured;
      apb_cycles(12);
      race_calibrate(core_edge_after($realtime) - target - real'(cycles) * APB_PERIOD, measured);
      if (measured == cycles)
        break;
      cycles = measured;
    end
    race_cycles = cycles;
    apb_cycles(12);

    // A core_clk edge whose next cell slot gives the marker its delay
    first_time = core_edge_after($realtime + 700.0);
    while (slot_after(first_time) - first_time < RACE_MARKER_MIN
           || slot_after(first_time) - first_time > RACE_MARKER_MAX)
      first_time += core_period;
    marker_time = slot_after(first_time);
    start = first_time - target - real'(cycles) * APB_PERIOD;
    if (start - $realtime < 3.0 * APB_PERIOD) begin
      fail($sformatf("arm_race: no time left to place the ARM write for %0.1f ns", target));
      return;
    end

    // Streams and the ARM write
    record = u_res.records;
    marker_request = 1;
    fork
      play_exciter_at(first_time);
    join_none
    place_access(start, 1'b1, ADDR_CTRL, 32'h1, placed);
    arm_record_base = u_res.records;
    if (u_apb.last_error || u_apb.last_hung)
      fail("arm_race: ARM write failed");
    achieved = first_time - ready_time();
    if (achieved - target > 0.5 || target - achieved > 0.5)
      race_off_target++;
    label = $sformatf("ref_first %0.1f ns from apb_pready", achieved);

    // Frame 0 measured, or frame 0 missed and frame 1 measured, each against its own cells
    wait_records(record + 1, 2.0e5, label);
    report_record(record);
    check_record(record, 1, -1, label, frame);
    checked_records++;
    read_check(ADDR_ERROR, 32'h0, {label, ": ERROR"});
    if (frame == 0) begin
      race_taken++;
      if (achieved < race_first_taken)
        race_first_taken = achieved;
    end
    else if (frame == 1) begin
      race_missed++;
      if (achieved > race_last_missed)
        race_last_missed = achieved;
      if (achieved > 0.0)
        fail($sformatf("%s: frame 0 missed with ref_first after the ARM write completed", label));
    end
    note($sformatf("%s (aimed %0.1f, %0d apb_clk cycles, marker %0.3f ns after): frame %0s", label, target, cycles,
                   marker_time - first_time, frame == 0 ? "f taken" : frame == 1 ? "f missed, f+1 taken" : "unknown"));
    wait_pair_played();
  endtask

  task automatic run_arm_race();
    real targets [$];
    int  points;
    targets.push_back(-160.0);
    targets.push_back(-145.0);
    for (real target = RACE_FIRST; target < RACE_LAST + 0.1; target += RACE_STEP)
      targets.push_back(target);
    points = targets.size();
    watchdog_ns = real'(points) * 1.2e5 + 1.0e5;

    // Place fwd_clk so that a TxID marker can start 9.5 ns after a core_clk edge
    fwd_phase = 5.0;
    power_on();
    start_pair_streams();
    foreach (targets[n])
      race_point(targets[n]);
    fresh_disarm();
    filler_run = 0;
    note($sformatf("arm_race: %0d points, frame f taken %0d times (from %0.1f ns), missed %0d times (up to %0.1f ns)",
                   points, race_taken, race_first_taken, race_missed, race_last_missed));
    if (race_off_target > points / 10)
      fail($sformatf("arm_race: %0d of %0d points more than 0.5 ns from their aim", race_off_target, points));
  endtask

  //--------------------------------------------------------------------------
  // txid_stop: the TxID stops after block 3 and returns at block 6

  task automatic txid_stop_status(input logic [31:0] want, input string label);
    read_check_mask(ADDR_STATUS, want, STATUS_ARMED | STATUS_LOCKS | 32'h10, label);
  endtask

  task automatic run_txid_stop();
    logic [31:0] head;
    real         mer;
    load_case("txid_stop");
    if (frames != 7 || expected_records != 7) begin
      fail("txid_stop needs its case with seven frames and records");
      finish_run();
    end
    watchdog_ns = 1.5 * case_ns() + 1.0e6;
    power_on();

    // Load only the code words that the blocks read, and the regenerator's read-ahead, to keep the run short
    note("loading the code words of the block");
    apb_write(ADDR_CODE_ADDR, 32'h0);
    for (int w = 0; w < (block_offset + BLOCK_CELLS) / 4 + 8; w++)
      apb_write(ADDR_CODE_DATA, code[w]);
    configure(block_offset, IRQ_LOCK);
    apb_write(ADDR_IRQ_STATUS, 32'h7);
    arm();
    start_pass();
    for (int r = 0; r < 7; r++) begin
      string label;
      label = $sformatf("txid_stop block %0d", r + 1);

      // Subtraction for blocks 4 and 5 is chosen when their capture starts
      if (r == 3 || r == 4) begin
        wait_cell(1, marker_index[r] + block_offset + 1000);
        txid_stop_status(r == 3 ? STATUS_ARMED | STATUS_LOCKS | 32'h10 : STATUS_ARMED, {label, ": STATUS in the block"});
      end

      wait_records(r + 1, 2.0 * frame_ns() + 1.0e5, label);
      report_record(r);
      compare_record(r, 0, r, label);
      checked_records++;
      head = record_word(r, 0);
      mer = mer_db(record_pair(r, 3), record_pair(r, 1));
      case (r)
        1: begin
          read_check_mask(ADDR_IRQ_STATUS, IRQ_LOCK, IRQ_LOCK, {label, ": IRQ_STATUS after the lock"});
          expect_irq(1'b1, 4, {label, ": lock irq"});
          apb_write(ADDR_IRQ_STATUS, 32'h7);
          expect_irq(1'b0, 4, {label, ": irq after clearing"});
        end
        2: begin
          if (head[2:0] != 3'b111 || mer < 34.0 || mer > 36.0)
            fail($sformatf("%s: word 0 = 0x%08h, MER %0.2f dB, expected subtraction on and about 35 dB", label, head,
                           mer));
        end
        3: begin
          if (head[2:0] != 3'b001)
            fail($sformatf("%s: word 0 = 0x%08h, expected subtraction on and both lock flags clear", label, head));
          read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_LOCKS,
                          {label, ": STATUS after the block without TxID"});
        end
        4: begin
          if (head[2:0] != 3'b000 || mer < 34.0 || mer > 36.0)
            fail($sformatf("%s: word 0 = 0x%08h, MER %0.2f dB, expected subtraction off and about 35 dB", label, head,
                           mer));
          read_check_mask(ADDR_IRQ_STATUS, 32'h0, IRQ_LOCK, {label, ": IRQ_STATUS"});
        end
        5: begin
          if (head[2:1] != 2'b00)
            fail($sformatf("%s: word 0 = 0x%08h, the block that acquires again locked", label, head));
          read_check_mask(ADDR_IRQ_STATUS, 32'h0, IRQ_LOCK, {label, ": IRQ_STATUS"});
        end
        6: begin
          if (head[2:1] != 2'b11)
            fail($sformatf("%s: word 0 = 0x%08h, expected the loops locked again", label, head));
          read_check_mask(ADDR_IRQ_STATUS, IRQ_LOCK, IRQ_LOCK, {label, ": IRQ_STATUS after locking again"});
          read_check_mask(ADDR_STATUS, STATUS_ARMED | STATUS_LOCKS, STATUS_ARMED | STATUS_LOCKS,
                          {label, ": STATUS after locking again"});
          expect_irq(1'b1, 4, {label, ": lock irq again"});
        end
        default: ;
      endcase
    end
    read_check(ADDR_ERROR, 32'h0, "txid_stop: ERROR");
    wait_streams_idle();
    disarm();
  endtask

  //--------------------------------------------------------------------------
  // level_step: the TxID level rises 4.6 dB after block 1, and block 2 measures 1.73 times the acquired level

  task automatic run_level_step();
    logic [31:0] head;
    load_case("level_step");
    if (frames != 4 || expected_records != 4 || params[4] != 3) begin
      fail("level_step needs its case with four frames and records and lock at block 3");
      finish_run();
    end
    watchdog_ns = 1.5 * case_ns() + 1.0e6;
    power_on();

    // Load only the code words that the blocks read, and the regenerator's read-ahead, to keep the run short
    note("loading the code words of the block");
    apb_write(ADDR_CODE_ADDR, 32'h0);
    for (int w = 0; w < (block_offset + BLOCK_CELLS) / 4 + 8; w++)
      apb_write(ADDR_CODE_DATA, code[w]);
    configure(block_offset, IRQ_LOCK);
    apb_write(ADDR_IRQ_STATUS, 32'h7);
    arm();
    start_pass();
    for (int r = 0; r < 4; r++) begin
      string label;
      label = $sformatf("level_step block %0d", r + 1);

      // Subtraction for blocks 3 and 4 is chosen when their capture starts
      if (r == 2 || r == 3) begin
        wait_cell(1, marker_index[r] + block_offset + 1000);
        read_check_mask(ADDR_STATUS, r == 2 ? STATUS_ARMED | 32'h4 : STATUS_ARMED | STATUS_LOCKS | 32'h10,
                        STATUS_ARMED | STATUS_LOCKS | 32'h10, {label, ": STATUS in the block"});
      end

      wait_records(r + 1, 2.0 * frame_ns() + 1.0e5, label);
      report_record(r);
      compare_record(r, 0, r, label);
      checked_records++;
      head = record_word(r, 0);
      case (r)
        1: begin
          // The step is 0.73 of the old level, outside the level lock window of half of it
          if (head[2:0] != 3'b010)
            fail($sformatf("%s: word 0 = 0x%08h, expected delay lock alone and subtraction off", label, head));
          read_check_mask(ADDR_STATUS, STATUS_ARMED | 32'h4, STATUS_ARMED | STATUS_LOCKS,
                          {label, ": STATUS without level lock"});
          read_check_mask(ADDR_IRQ_STATUS, 32'h0, IRQ_LOCK, {label, ": IRQ_STATUS"});
          expect_irq(1'b0, 4, {label, ": irq"});
        end
        2: begin
          if (head[2:0] != 3'b110)
            fail($sformatf("%s: word 0 = 0x%08h, expected both lock flags and subtraction off", label, head));
          read_check_mask(ADDR_STATUS, STATUS_ARMED | STATUS_LOCKS, STATUS_ARMED | STATUS_LOCKS,
                          {label, ": STATUS after the lock"});
          read_check_mask(ADDR_IRQ_STATUS, IRQ_LOCK, IRQ_LOCK, {label, ": IRQ_STATUS after the lock"});
          expect_irq(1'b1, 4, {label, ": lock irq"});
          apb_write(ADDR_IRQ_STATUS, 32'h7);
          expect_irq(1'b0, 4, {label, ": irq after clearing"});
        end
        3: begin
          if (head[2:0] != 3'b111)
            fail($sformatf("%s: word 0 = 0x%08h, expected both lock flags and subtraction on", label, head));
          read_check_mask(ADDR_IRQ_STATUS, 32'h0, IRQ_LOCK, {label, ": IRQ_STATUS"});
        end
        default: ;
      endcase
    end
    read_check(ADDR_ERROR, 32'h0, "level_step: ERROR");
    wait_streams_idle();
    disarm();
  endtask

  //--------------------------------------------------------------------------
  // reset_answer: core reset swept over refused accesses, from before the request to after apb_pready

  localparam real ANSWER_FIRST = -60.0;
  localparam real ANSWER_LAST = 340.0;
  localparam real ANSWER_STEP = 4.0;

  int answer_before = 0;
  int answer_after = 0;

  // Start an access two apb_clk cycles ahead and assert core_rst_n offset_ns from its setup edge. A refused
  // access must end with apb_pslverr, and an ID read with the ID, or with apb_pslverr if the reset came first.
  task automatic access_across_reset(input logic write, input logic [11:0] address, input logic [31:0] value,
                                     input real offset_ns, input string label);
    bit      refused;
    realtime start;
    realtime assert_time;
    realtime ready;
    refused = address != ADDR_ID;
    @(posedge apb_clk);
    #1;
    start = $realtime - 1.0 + 2.0 * APB_PERIOD;
    assert_time = start + offset_ns;
    fork
      begin
        #(start - APB_PERIOD + 1.0 - $realtime);
        u_apb.access(write, address, value);
        ready = ready_time();
      end
      begin
        #(assert_time - $realtime);
        core_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
    join
    if (ready < assert_time)
      answer_before++;
    else
      answer_after++;
    if (u_apb.last_hung)
      fail($sformatf("%s: access hung", label));
    else if (!refused) begin
      if (u_apb.last_error ? u_apb.last_rdata !== 32'h0 || ready < assert_time : u_apb.last_rdata !== ID_VALUE)
        fail($sformatf("%s: apb_pready at %0.1f ns, core_rst_n asserted at %0.1f ns, pslverr %0d data 0x%08h", label,
                       ready, assert_time, u_apb.last_error, u_apb.last_rdata));
    end
    else if (!u_apb.last_error)
      fail($sformatf("%s: access started at %0.1f ns, core_rst_n asserted at %0.1f ns, apb_pready at %0.1f ns without apb_pslverr (data 0x%08h)",
                     label, start, assert_time, ready, u_apb.last_rdata));
    else if (u_apb.last_rdata !== 32'h0)
      fail($sformatf("%s: access ended with apb_pslverr and data 0x%08h", label, u_apb.last_rdata));

    // A normal access after the reset
    read_id_after_reset(label);
    apb_write(ADDR_IRQ_ENABLE, 32'h5);
    read_check(ADDR_IRQ_ENABLE, 32'h5, {label, ": IRQ_ENABLE after the reset"});
  endtask

  task automatic run_reset_answer();
    int steps;
    steps = int'($floor((ANSWER_LAST - ANSWER_FIRST) / ANSWER_STEP)) + 1;
    watchdog_ns = 4.0 * real'(steps) * 3000.0 + 1.0e5;
    power_on();
    for (int kind = 0; kind < 4; kind++) begin
      string what;
      what = kind == 0 ? "unmapped read 0x02C" : kind == 1 ? "unmapped write 0x3F8"
           : kind == 2 ? "BLOCK_OFFSET write of 6145" : "ID read";
      note($sformatf("core reset swept over an %s", what));
      answer_before = 0;
      answer_after = 0;
      for (int step = 0; step < steps; step++) begin
        real offset;
        offset = ANSWER_FIRST + real'(step) * ANSWER_STEP;
        case (kind)
          0: access_across_reset(1'b0, 12'h02C, 32'h0, offset, $sformatf("%s, reset at %0.0f ns", what, offset));
          1: access_across_reset(1'b1, 12'h3F8, 32'hFFFF_FFFF, offset, $sformatf("%s, reset at %0.0f ns", what, offset));
          2: access_across_reset(1'b1, ADDR_BLOCK_OFFSET, 32'd6145, offset, $sformatf("%s, reset at %0.0f ns", what,
                                                                                     offset));
          default: access_across_reset(1'b0, ADDR_ID, 32'h0, offset, $sformatf("%s, reset at %0.0f ns", what, offset));
        endcase
      end
      note($sformatf("%s: %0d accesses answered before the reset, %0d ended by it", what, answer_before,
                     answer_after));
      if (answer_before == 0 || answer_after == 0)
        fail($sformatf("%s: the sweep did not cross the end of the access", what));
    end
    read_check(ADDR_BLOCK_OFFSET, 32'h0, "BLOCK_OFFSET after the sweeps");
    read_check(ADDR_ERROR, 32'h0, "ERROR after the sweeps");
  endtask

  //--------------------------------------------------------------------------
  // Each test in its own process
  bit run_done = 0;
  bit test_ready = 0;

  initial begin
    string name;
    if ($value$plusargs("test=%s", name))
      test_name = name;
    case (test_name)
      "workload", "lock_20", "lock_45", "reset_core", "reset_fwd", "reset_apb", "reset_min", "pairing",
      "code_load", "abort", "apb_errors", "backpressure", "lock_irq", "reset_wait", "arm_race", "txid_stop",
      "level_step", "reset_answer":
        ;
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
    test_ready = 1;
    wait (run_done);
    finish_run();
  end

  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "lock_20") begin
      run_lock("lock_20");
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "lock_45") begin
      run_lock("lock_45");
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_fwd") begin
      run_reset_fwd();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_apb") begin
      run_reset_apb();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_min") begin
      run_reset_min();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "pairing") begin
      run_pairing();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "code_load") begin
      run_code_load();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "abort") begin
      run_abort();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "apb_errors") begin
      run_apb_errors();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "lock_irq") begin
      run_lock_irq();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_wait") begin
      run_reset_wait();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "arm_race") begin
      run_arm_race();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "txid_stop") begin
      run_txid_stop();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "level_step") begin
      run_level_step();
      run_done = 1;
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset_answer") begin
      run_reset_answer();
      run_done = 1;
    end
  end

endmodule
