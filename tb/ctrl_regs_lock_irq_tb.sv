// Register file lock interrupt testbench
`timescale 1ns/1ps

module ctrl_regs_lock_irq_tb;

  localparam logic [9:0]  WORD_CTRL = 10'h001;
  localparam logic [9:0]  WORD_STATUS = 10'h002;
  localparam logic [9:0]  WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0]  WORD_IRQ_STATUS = 10'h005;
  localparam logic [31:0] IRQ_RECORD = 32'h1;
  localparam logic [31:0] IRQ_ERROR = 32'h2;
  localparam logic [31:0] IRQ_LOCK = 32'h4;
  localparam real         APB_PERIOD = 40.0;
  localparam int          IRQ_CYCLES = 3;
  localparam int          DONE_LIMIT = 32;

  // Clocks
  real  core_period = 12.056;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  bit   clocks_started = 0;

  initial begin
    wait (clocks_started);
    forever begin
      #(core_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (clocks_started);
    #(7.3);
    forever begin
      #(APB_PERIOD / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // Ports
  logic        rst_n = 1'b1;
  logic        apb_reset_n = 1'b1;
  logic        access_request = 1'b0;
  logic        access_write = 1'b0;
  logic [9:0]  access_address = '0;
  logic [31:0] access_wdata = '0;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        arm;
  logic [12:0] block_offset;
  logic [4:0]  error_events = '0;
  logic        record_sent = 1'b0;
  logic        block_open = 1'b0;
  logic        delay_lock = 1'b0;
  logic        level_lock = 1'b0;
  logic        lock_set = 1'b0;
  logic        subtract_on = 1'b0;
  logic        record_pending = 1'b0;
  logic [15:0] records_sent = '0;
  logic [15:0] d_hat = '0;
  logic [15:0] a_hat = '0;
  logic [23:0] phi_hat = '0;
  logic [47:0] last_error_total = '0;
  logic [47:0] last_reference_total = '0;
  logic        code_pending;
  logic        code_request;
  logic        code_write;
  logic [10:0] code_address;
  logic [31:0] code_wdata;
  logic [31:0] code_rdata = '0;
  logic        code_done = 1'b0;
  logic        irq;

  ctrl_regs dut (
    .clk                  (clk),
    .rst_n                (rst_n),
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
    .subtract_on          (subtract_on),
    .record_pending       (record_pending),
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

  // Reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL ctrl_regs at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%9.3f us] %s", $realtime / 1000.0, message);
  endfunction

  // Stop a run that hangs
  initial begin
    #(2.0e6);
    fail("watchdog: run not finished after 2 ms");
    $display("BENCH FAIL ctrl_regs: watchdog");
    $finish;
  end

  // irq edges
  realtime irq_change_time = 0.0;
  int      irq_changes = 0;
  real     irq_latency_high = 0.0;

  always @(irq) begin
    irq_change_time = $realtime;
    irq_changes++;
  end

  // Inputs change 1 ns after a clk edge, as outputs of other core registers would
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // Access as the bridge makes it: the request for one cycle with the fields held after it, and the
  // answer taken in the first later cycle with access_done high
  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output realtime landing);
    bit done;
    access_request = 1'b1;
    access_write = write;
    access_address = address;
    access_wdata = wdata;
    next_cycle();
    landing = $realtime - 1.0;
    access_request = 1'b0;
    done = 0;
    rdata = 32'h0;
    for (int n = 0; n < DONE_LIMIT && !done; n++) begin
      @(negedge clk);
      if (access_done === 1'b1) begin
        done = 1;
        rdata = access_rdata;
        if (access_error !== 1'b0)
          fail($sformatf("%s 0x%03h: access_error", write ? "write" : "read", address << 2));
      end
      next_cycle();
    end
    if (!done)
      fail($sformatf("%s 0x%03h: no access_done within %0d cycles", write ? "write" : "read", address << 2,
                     DONE_LIMIT));
    repeat (2) next_cycle();
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    realtime     landing;
    access(1'b1, address, value, rdata, landing);
  endtask

  // Write and return the clk edge at which the write took effect
  task automatic write_at(input logic [9:0] address, input logic [31:0] value, output realtime landing);
    logic [31:0] rdata;
    access(1'b1, address, value, rdata, landing);
  endtask

  task automatic read_check(input logic [9:0] address, input logic [31:0] want, input string label);
    logic [31:0] value;
    realtime     landing;
    access(1'b0, address, 32'h0, value, landing);
    if (value !== want)
      fail($sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h", label, address << 2, value, want));
  endtask

  // irq must reach a level within IRQ_CYCLES apb_clk cycles of a register change. With moves set, it
  // must also have been at the other level until the change.
  task automatic expect_irq_from(input logic level, input realtime change, input bit moves, input string label);
    realtime deadline;
    real     latency;
    deadline = change + real'(IRQ_CYCLES) * APB_PERIOD + 0.5;
    if ($realtime < deadline)
      #(deadline - $realtime);
    if (irq !== level) begin
      fail($sformatf("%s: irq not %0d within %0d apb_clk cycles of the change at %0.1f ns", label, level,
                     IRQ_CYCLES, change));
      return;
    end
    if (!moves)
      return;
    if (irq_change_time < change) begin
      fail($sformatf("%s: irq changed at %0.1f ns, before the register at %0.1f ns", label, irq_change_time,
                     change));
      return;
    end
    latency = irq_change_time - change;
    if (latency > real'(IRQ_CYCLES) * APB_PERIOD)
      fail($sformatf("%s: irq changed %0.1f ns after the register, more than %0d apb_clk cycles", label, latency,
                     IRQ_CYCLES));
    if (latency > irq_latency_high)
      irq_latency_high = latency;
  endtask

  // irq must hold a level for a number of apb_clk cycles
  task automatic expect_irq_steady(input logic level, input int cycles, input string label);
    int changes;
    changes = irq_changes;
    repeat (cycles) @(posedge apb_clk);
    if (irq !== level || irq_changes != changes)
      fail($sformatf("%s: irq not held at %0d for %0d apb_clk cycles", label, level, cycles));
  endtask

  // Lock event in the current cycle: lock_set high for this cycle, and both flags set at the next edge,
  // which is the edge that sets IRQ_STATUS[2]
  task automatic lock_event(output realtime edge_time);
    lock_set = 1'b1;
    next_cycle();
    edge_time = $realtime - 1.0;
    lock_set = 1'b0;
    delay_lock = 1'b1;
    level_lock = 1'b1;
  endtask

  // Flags cleared as by an arming, IRQ_STATUS[2] cleared by the host
  task automatic lock_clear(input string label);
    delay_lock = 1'b0;
    level_lock = 1'b0;
    write_register(WORD_IRQ_STATUS, 32'h7);
    read_check(WORD_IRQ_STATUS, 32'h0, {label, ": IRQ_STATUS cleared"});
    repeat (IRQ_CYCLES + 1) @(posedge apb_clk);
    next_cycle();
    if (irq !== 1'b0)
      fail({label, ": irq high with IRQ_STATUS clear"});
  endtask

  // Record and error events, one cycle each
  task automatic other_events();
    record_sent = 1'b1;
    error_events = 5'b00001;
    next_cycle();
    record_sent = 1'b0;
    error_events = 5'b00000;
    next_cycle();
  endtask

  // W1C write with its request a number of cycles after the cycle of the lock event (negative for
  // before), then IRQ_STATUS read back: a request up to the event's own cycle leaves bit 2 set
  task automatic w1c_against_event(input int distance, input logic [31:0] value, input string label);
    realtime     event_edge;
    realtime     landing;
    realtime     read_landing;
    logic [31:0] rdata;
    logic [31:0] want;
    bit          kept;
    lock_clear(label);
    write_register(WORD_IRQ_ENABLE, IRQ_LOCK);
    fork
      begin
        repeat (distance > 0 ? distance : 0) next_cycle();
        write_at(WORD_IRQ_STATUS, value, landing);
      end
      begin
        repeat (distance < 0 ? -distance : 0) next_cycle();
        lock_event(event_edge);
      end
    join
    kept = distance <= 0;
    want = kept ? IRQ_LOCK : 32'h0;
    access(1'b0, WORD_IRQ_STATUS, 32'h0, rdata, read_landing);
    note($sformatf("%s: W1C request %0d cycles from the lock event, IRQ_STATUS 0x%08h", label, distance, rdata));
    if (rdata !== want)
      fail($sformatf("%s: IRQ_STATUS 0x%08h after a W1C write of 0x%0h %0d cycles from the event, expected 0x%08h",
                     label, rdata, value, distance, want));
    expect_irq_from(kept, kept ? event_edge : landing, kept, {label, ": irq"});
  endtask

  initial begin
    realtime     edge_time;
    realtime     landing;
    logic [31:0] value;
    string       text;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    note($sformatf("ctrl_regs lock interrupt, core_clk period %0.3f ns", core_period));

    // Both resets together, released 1 ns after edges of their clocks
    rst_n = 1'b0;
    apb_reset_n = 1'b0;
    clocks_started = 1;
    #(200.0);
    @(posedge apb_clk);
    #1;
    apb_reset_n = 1'b1;
    next_cycle();
    rst_n = 1'b1;
    repeat (4) next_cycle();

    // Reset values and writable bits
    note("reset values and writable bits");
    read_check(WORD_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    read_check(WORD_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    write_register(WORD_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_check(WORD_IRQ_ENABLE, 32'h7, "IRQ_ENABLE written all ones");
    write_register(WORD_IRQ_ENABLE, 32'hFFFF_FFF8);
    read_check(WORD_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written with bits 2:0 clear");
    write_register(WORD_IRQ_STATUS, 32'hFFFF_FFFF);
    read_check(WORD_IRQ_STATUS, 32'h0, "IRQ_STATUS after a W1C write of all ones");
    if (irq !== 1'b0)
      fail("irq high after reset");

    // Arming alone never sets the bit
    note("arming without a lock event");
    write_register(WORD_IRQ_ENABLE, IRQ_LOCK);
    write_register(WORD_CTRL, 32'h1);
    if (arm !== 1'b1)
      fail("arm low after CTRL.ARM written 1");
    repeat (20) next_cycle();
    read_check(WORD_IRQ_STATUS, 32'h0, "IRQ_STATUS after arming");
    expect_irq_steady(1'b0, 4, "irq after arming");

    // Event with the enable clear: the bit is set and stays, irq stays low
    note("lock event with IRQ_ENABLE clear");
    write_register(WORD_IRQ_ENABLE, 32'h0);
    lock_event(edge_time);
    read_check(WORD_IRQ_STATUS, IRQ_LOCK, "IRQ_STATUS after the lock event");
    read_check(WORD_STATUS, 32'hD, "STATUS after the lock event");
    expect_irq_steady(1'b0, 10, "irq with IRQ_ENABLE clear");
    repeat (100) next_cycle();
    read_check(WORD_IRQ_STATUS, IRQ_LOCK, "IRQ_STATUS 100 cycles after the lock event");

    // Enables 0 and 1 leave irq low, enable 2 raises it, clearing it drops irq again
    note("IRQ_ENABLE[2] gates irq");
    write_register(WORD_IRQ_ENABLE, 32'h3);
    expect_irq_steady(1'b0, 10, "irq with IRQ_ENABLE 0x3 and only bit 2 set");
    for (int round = 0; round < 6; round++) begin
      write_at(WORD_IRQ_ENABLE, IRQ_LOCK, landing);
      expect_irq_from(1'b1, landing, 1'b1, $sformatf("IRQ_ENABLE[2] set, round %0d", round));
      repeat (round) next_cycle();
      write_at(WORD_IRQ_ENABLE, 32'h0, landing);
      expect_irq_from(1'b0, landing, 1'b1, $sformatf("IRQ_ENABLE[2] cleared, round %0d", round));
      repeat (round + 3) next_cycle();
    end
    write_at(WORD_IRQ_ENABLE, IRQ_LOCK, landing);
    expect_irq_from(1'b1, landing, 1'b1, "IRQ_ENABLE[2] set");

    // W1C writes of 0 and of other bits leave bit 2, and reads show bits 2:0 only
    note("W1C writes that leave bit 2");
    other_events();
    read_check(WORD_IRQ_STATUS, IRQ_LOCK | IRQ_ERROR | IRQ_RECORD, "IRQ_STATUS with all three events");
    write_register(WORD_IRQ_STATUS, 32'h0);
    read_check(WORD_IRQ_STATUS, IRQ_LOCK | IRQ_ERROR | IRQ_RECORD, "IRQ_STATUS after a W1C write of 0");
    write_register(WORD_IRQ_STATUS, 32'h3);
    read_check(WORD_IRQ_STATUS, IRQ_LOCK, "IRQ_STATUS after a W1C write of bits 0 and 1");
    other_events();
    write_register(WORD_IRQ_STATUS, 32'hFFFF_FFFB);
    read_check(WORD_IRQ_STATUS, IRQ_LOCK, "IRQ_STATUS after a W1C write of every bit except 2");
    expect_irq_steady(1'b1, 4, "irq while bit 2 stays");

    // W1C of bit 2 clears it, and irq falls
    note("W1C write of bit 2");
    write_at(WORD_IRQ_STATUS, IRQ_LOCK, landing);
    expect_irq_from(1'b0, landing, 1'b1, "irq after the W1C write of bit 2");
    read_check(WORD_IRQ_STATUS, 32'h0, "IRQ_STATUS after the W1C write of bit 2");

    // W1C requests around the cycle of the event
    note("W1C writes of bit 2 around the lock event");
    for (int distance = -3; distance <= 3; distance++)
      w1c_against_event(distance, IRQ_LOCK, "bit 2");
    w1c_against_event(0, 32'h7, "bits 2:0");
    w1c_against_event(0, 32'hFFFF_FFFF, "all bits");
    w1c_against_event(1, 32'hFFFF_FFFF, "all bits");

    // Event, then clear, at shifting phases against apb_clk
    note("irq latency over apb_clk phases");
    for (int round = 0; round < 10; round++) begin
      lock_clear($sformatf("latency round %0d", round));
      repeat (round) next_cycle();
      lock_event(edge_time);
      expect_irq_from(1'b1, edge_time, 1'b1, $sformatf("latency round %0d: irq after the event", round));
      write_at(WORD_IRQ_STATUS, IRQ_LOCK, landing);
      expect_irq_from(1'b0, landing, 1'b1, $sformatf("latency round %0d: irq after the W1C write", round));
    end
    note($sformatf("irq followed IRQ_STATUS & IRQ_ENABLE within %0.1f ns, %0d apb_clk cycles allowed",
                   irq_latency_high, IRQ_CYCLES));

    // Core reset clears the bit and the enable, and irq falls
    note("core reset with IRQ_STATUS[2] and IRQ_ENABLE[2] set");
    lock_clear("core reset");
    lock_event(edge_time);
    expect_irq_from(1'b1, edge_time, 1'b1, "irq before the core reset");
    rst_n = 1'b0;
    delay_lock = 1'b0;
    level_lock = 1'b0;
    expect_irq_from(1'b0, $realtime, 1'b1, "irq after the core reset");
    next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();
    read_check(WORD_IRQ_STATUS, 32'h0, "IRQ_STATUS after the core reset");
    read_check(WORD_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
    read_check(WORD_CTRL, 32'h0, "CTRL after the core reset");
    expect_irq_steady(1'b0, 4, "irq after the core reset");

    note($sformatf("ctrl_regs lock interrupt done: %0d errors", errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL ctrl_regs: %0d errors", errors);
    $finish;
  end

endmodule
