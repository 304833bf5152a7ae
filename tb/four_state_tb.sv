// Four-state reset check
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 12.056;
  localparam real FWD_PERIOD = 18.084;
  localparam real APB_PERIOD = 40.0;
  localparam real RESET_NS = 200.0;
  localparam int  REPORT_LIMIT = 20;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_BLOCK_OFFSET = 12'h018;
  localparam logic [11:0] ADDR_CODE_ADDR = 12'h030;
  localparam logic [11:0] ADDR_CODE_DATA = 12'h034;

  // Every input starts at a known value
  logic        core_clk = 1'b0;
  logic        fwd_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fwd_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic [7:0]  cell_data = 8'h00;
  logic        cell_frame = 1'b0;
  logic        ref_valid = 1'b0;
  logic        ref_first = 1'b0;
  logic [31:0] ref_data = 32'h0;
  logic        res_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h000;
  logic [31:0] apb_pwdata = 32'h0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [5:0]  scan_in = 6'd0;

  logic        ref_ready;
  logic        res_valid;
  logic        res_last;
  logic [31:0] res_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [5:0]  scan_out;

  spinette_mer dut (
    .fwd_clk     (fwd_clk),
    .fwd_rst_n   (fwd_rst_n),
    .cell_data   (cell_data),
    .cell_frame  (cell_frame),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_first   (ref_first),
    .ref_data    (ref_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_last    (res_last),
    .res_data    (res_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks at their periods, with unrelated phases
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #4.7;
    forever #(FWD_PERIOD / 2.0) fwd_clk = ~fwd_clk;
  end

  initial begin
    #9.1;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // Results
  int  failures = 0;
  int  checks = 0;
  int  core_edges = 0;
  bit  checking = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("four_state: FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic bit unknown(input logic value);
    return value === 1'bx || value === 1'bz;
  endfunction

  // Test each control output bit on its own, because $isunknown of a concatenation is unreliable here
  function automatic void check_known(input string label);
    checks++;
    if (unknown(ref_ready))
      fail({label, ": ref_ready unknown"});
    if (unknown(res_valid))
      fail({label, ": res_valid unknown"});
    if (unknown(res_last))
      fail({label, ": res_last unknown"});
    if (unknown(apb_pready))
      fail({label, ": apb_pready unknown"});
    if (unknown(apb_pslverr))
      fail({label, ": apb_pslverr unknown"});
    if (unknown(irq))
      fail({label, ": irq unknown"});
    for (int n = 0; n < 6; n++)
      if (unknown(scan_out[n]))
        fail($sformatf("%s: scan_out[%0d] unknown", label, n));
    if (apb_pready === 1'b1)
      for (int n = 0; n < 32; n++)
        if (unknown(apb_prdata[n]))
          fail($sformatf("%s: apb_prdata[%0d] unknown with apb_pready high", label, n));
  endfunction

  // Check at every edge of every clock once all resets have been released
  always @(posedge core_clk or negedge core_clk or posedge fwd_clk or negedge fwd_clk
           or posedge apb_clk or negedge apb_clk)
    if (checking) begin
      check_known("clock edge");
      if (core_rst_n === 1'b0 && ref_ready !== 1'b0)
        fail("ref_ready high in core reset");
      if (core_rst_n === 1'b0 && res_valid !== 1'b0)
        fail("res_valid high in core reset");
      if (core_rst_n === 1'b0 && apb_pready === 1'b1 && apb_pslverr !== 1'b1)
        fail("APB access completed without apb_pslverr in core reset");
      if (apb_rst_n === 1'b0 && apb_pready !== 1'b0)
        fail("apb_pready high in APB reset");
    end

  always @(posedge core_clk)
    core_edges++;

  // A port must not take a transfer while the logic behind it is in reset
  task automatic check_reset_end(input bit core, input bit apb, input string label);
    check_known({label, " end"});
    if (core && ref_ready !== 1'b0)
      fail($sformatf("%s end: ref_ready %b, expected 0", label, ref_ready));
    if (core && res_valid !== 1'b0)
      fail($sformatf("%s end: res_valid %b, expected 0", label, res_valid));
    if (core && apb_pready === 1'b1 && apb_pslverr !== 1'b1)
      fail($sformatf("%s end: APB access completed without apb_pslverr", label));
    if (apb && apb_pready !== 1'b0)
      fail($sformatf("%s end: apb_pready %b, expected 0", label, apb_pready));
    if (apb && irq !== 1'b0)
      fail($sformatf("%s end: irq %b, expected 0", label, irq));
  endtask

  // Hold the chosen resets for the minimum length, and check just before the release
  task automatic pulse_resets(input bit core, input bit fwd, input bit apb, input string label);
    $display("four_state: %s for %0.0f ns at %0.3f us", label, RESET_NS, $realtime / 1000.0);
    if (core)
      core_rst_n = 1'b0;
    if (fwd)
      fwd_rst_n = 1'b0;
    if (apb)
      apb_rst_n = 1'b0;
    #(RESET_NS - 0.01);
    check_reset_end(core, apb, label);
    #0.01;
    core_rst_n = 1'b1;
    fwd_rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  // APB3 access, from the next rising edge; returns 0 on a hung access
  logic [31:0] apb_rdata;
  logic        apb_error;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output bit done);
    int cycles;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    cycles = 0;
    done = 0;
    while (!done && cycles < 200) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        done = 1;
        apb_rdata = apb_prdata;
        apb_error = apb_pslverr;
      end
      cycles++;
      #1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!done)
      fail($sformatf("APB access to 0x%03h never completed", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    bit done;
    apb_access(1'b1, address, data, done);
    if (done && apb_error !== 1'b0)
      fail($sformatf("write 0x%03h refused", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    apb_access(1'b0, address, 32'h0, done);
    data = apb_rdata;
    if (done && apb_error !== 1'b0)
      fail($sformatf("read 0x%03h refused", address));
  endtask

  // Exciter cells at one per cycle, with ref_first on the first cell of each run
  bit ref_run = 0;
  bit ref_mark = 0;

  initial begin
    bit taken;
    forever begin
      @(posedge core_clk);
      taken = ref_valid && ref_ready === 1'b1;
      #1;
      if (taken || !ref_valid) begin
        ref_valid = ref_run;
        ref_first = ref_run && ref_mark;
        ref_data = ref_run ? $urandom : 32'h0;
        if (ref_run)
          ref_mark = 0;
      end
    end
  end

  // Received cells back to back, four beats each, the TxID marker on request
  bit cell_run = 0;
  bit cell_mark = 0;
  int cells_sent = 0;

  task automatic beat(input logic rising, input logic [7:0] value, input logic mark);
    if (rising)
      @(negedge fwd_clk);
    else
      @(posedge fwd_clk);
    #(FWD_PERIOD / 4.0);
    cell_data = value;
    cell_frame = mark;
  endtask

  initial begin
    logic [31:0] value;
    logic        txid;
    forever begin
      if (!cell_run) begin
        beat(1'b1, 8'h00, 1'b0);
        beat(1'b0, 8'h00, 1'b0);
      end
      else begin
        value = $urandom;
        txid = cell_mark;
        cell_mark = 0;
        beat(1'b1, value[31:24], 1'b1);
        beat(1'b0, value[23:16], 1'b0);
        beat(1'b1, value[15:8], txid);
        beat(1'b0, value[7:0], txid);
        cells_sent++;
      end
    end
  end

  // Count result words; res_last only on word 263
  localparam int RECORD_WORDS = 264;
  int record_words = 0;

  always @(posedge core_clk)
    if (checking && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (res_last !== (record_words % RECORD_WORDS == RECORD_WORDS - 1))
        fail($sformatf("res_last %b on result word %0d", res_last, record_words));
      record_words++;
    end

  // Sequence
  logic [31:0] value;
  bit          done;

  initial begin
    // Power-on: every reset together at its minimum length
    #20;
    pulse_resets(1'b1, 1'b1, 1'b1, "all resets");
    @(posedge core_clk or posedge fwd_clk or posedge apb_clk);
    checking = 1;
    $display("four_state: resets released, checking every clock edge");

    // One write and one read, then arm a block at offset 0
    repeat (6) @(posedge apb_clk);
    apb_write(ADDR_IRQ_ENABLE, 32'h3);
    apb_read(ADDR_IRQ_ENABLE, value);
    if (value !== 32'h3)
      fail($sformatf("IRQ_ENABLE read back 0x%08h", value));
    apb_read(ADDR_ID, value);
    if (value !== 32'h5350_4D01)
      fail($sformatf("ID read 0x%08h", value));
    apb_write(ADDR_BLOCK_OFFSET, 32'h0);
    apb_write(ADDR_CTRL, 32'h1);
    $display("four_state: armed at %0.3f us", $realtime / 1000.0);

    // Exciter block, then received cells from the TxID marker
    ref_mark = 1;
    ref_run = 1;
    #1000;
    cell_mark = 1;
    cell_run = 1;
    wait (cells_sent >= 300);
    apb_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("no block open after 300 cells, STATUS 0x%08h", value));
    $display("four_state: %0d cells sent, STATUS 0x%08h", cells_sent, value);

    // Stop the cells: the time-out aborts the block and raises irq
    cell_run = 0;
    fork
      begin
        wait (irq === 1'b1);
      end
      #10000;
    join_any
    disable fork;
    if (irq !== 1'b1)
      fail("irq not raised by the time-out abort");
    apb_read(ADDR_ERROR, value);
    $display("four_state: time-out abort, ERROR 0x%08h, irq %b", value, irq);
    apb_write(ADDR_ERROR, 32'h1F);
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    repeat (5) @(posedge apb_clk);
    if (irq !== 1'b0)
      fail("irq still high after clearing");

    // Each reset alone in mid-traffic, each followed by an access in the first cycle after it
    cell_mark = 1;
    cell_run = 1;
    #3000;
    pulse_resets(1'b0, 1'b1, 1'b0, "cell port reset");
    apb_read(ADDR_ERROR, value);
    #2000;
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, "core reset");
      begin
        #50;
        apb_access(1'b0, ADDR_STATUS, 32'h0, done);
      end
    join
    apb_access(1'b0, ADDR_ID, 32'h0, done);
    #2000;
    fork
      pulse_resets(1'b0, 1'b0, 1'b1, "APB reset");
      begin
        #30;
        apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h1, done);
      end
    join
    apb_access(1'b0, ADDR_ID, 32'h0, done);

    // A whole block and its record, with the block's code words loaded so that the loop update works
    // on known values
    cell_run = 0;
    ref_run = 0;
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_ERROR, 32'h1F);
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    apb_write(ADDR_CODE_ADDR, 32'h0);
    $display("four_state: loading 512 code words at %0.3f us", $realtime / 1000.0);
    for (int w = 0; w < 512; w++)
      apb_write(ADDR_CODE_DATA, $urandom);
    apb_write(ADDR_IRQ_ENABLE, 32'h3);
    apb_write(ADDR_CTRL, 32'h1);
    ref_mark = 1;
    ref_run = 1;
    #1000;
    cell_mark = 1;
    cell_run = 1;
    fork
      wait (record_words >= RECORD_WORDS);
      #200000;
    join_any
    disable fork;
    cell_run = 0;
    ref_run = 0;
    if (record_words < RECORD_WORDS)
      fail($sformatf("record not received, %0d words", record_words));
    repeat (5) @(posedge apb_clk);
    if (irq !== 1'b1)
      fail("irq not raised by the record");
    $display("four_state: record of %0d words at %0.3f us", record_words, $realtime / 1000.0);
    while (core_edges < 6000)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    apb_read(ADDR_STATUS, value);

    $display("four_state: %0d core_clk cycles, %0d cells, %0d result words, %0d edge checks, %0d failures",
             core_edges, cells_sent, record_words, checks, failures);
    if (failures == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL %0d", failures);
    $finish;
  end

endmodule
