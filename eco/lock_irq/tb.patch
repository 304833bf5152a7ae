diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -10,7 +10,7 @@
 build=${BENCH_BUILD:-build/bench}
 cells_lib="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
 sram_lib="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
-tests="workload lock_20 lock_45 reset_core reset_fwd reset_apb reset_min pairing code_load abort apb_errors backpressure"
+tests="workload lock_20 lock_45 reset_core reset_fwd reset_apb reset_min pairing code_load abort apb_errors backpressure lock_irq"
 mkdir -p "$build/models"
 
 # Take the RTL from design.json, or the stub while it is incomplete
diff -ruN a/tb/spinette_mer_tb.sv b/tb/spinette_mer_tb.sv
--- a/tb/spinette_mer_tb.sv
+++ b/tb/spinette_mer_tb.sv
@@ -59,6 +59,7 @@
   bit      clocks_started = 0;
   bit      core_run = 1;
   bit      fwd_run = 1;
+  real     apb_stretch = 0.0;
   logic    core_clk = 1'b0;
   logic    fwd_clk = 1'b0;
   logic    apb_clk = 1'b0;
@@ -220,6 +221,12 @@
     forever begin
       #(APB_PERIOD / 2.0);
       apb_clk = ~apb_clk;
+
+      // Stretch one low phase on request, to move the apb_clk edges against core_clk
+      if (!apb_clk && apb_stretch > 0.0) begin
+        #(apb_stretch);
+        apb_stretch = 0.0;
+      end
     end
   end
 
@@ -2382,6 +2389,648 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // lock_irq: the lock interrupt, IRQ_STATUS[2] and IRQ_ENABLE[2]
+
+  localparam logic [31:0] IRQ_RECORD = 32'h1;
+  localparam logic [31:0] IRQ_LOCK = 32'h4;
+  localparam logic [31:0] STATUS_LOCKS = 32'hC;
+  localparam int          IRQ_CYCLES = 3;
+  localparam int          LOCK_ATTEMPTS = 10;
+
+  // irq edges
+  int      irq_rises = 0;
+  int      irq_falls = 0;
+  realtime irq_rise_time = 0.0;
+  realtime irq_fall_time = 0.0;
+
+  always @(irq) begin
+    if (irq === 1'b1) begin
+      irq_rises++;
+      irq_rise_time = $realtime;
+    end
+    else if (irq === 1'b0) begin
+      irq_falls++;
+      irq_fall_time = $realtime;
+    end
+  end
+
+  // Core-side probes time the stimulus and tell in which core_clk cycle a write landed. Every expected
+  // outcome comes from register reads and irq alone.
+  bit      probe_busy = 0;
+  bit      probe_pair = 0;
+  int      busy_rises = 0;
+  longint  busy_rise_cycle = -1;
+  realtime busy_rise_time = 0.0;
+  int      pair_rises = 0;
+  longint  pair_cycle = -1;
+  int      update_cycles = -1;
+  int      update_cycles_low = 1 << 30;
+  int      update_cycles_high = -1;
+  longint  lock_write_cycle = -1;
+  longint  ctrl_write_cycle [2];
+  int      ctrl_writes = 0;
+  real     landing_low = -1.0e9;
+  real     landing_high = 1.0e9;
+
+  always @(negedge core_clk) begin
+    bit  busy;
+    bit  pair;
+    real latency;
+    busy = dut.u_track_loops.busy;
+    pair = dut.delay_lock && dut.level_lock;
+    if (busy && !probe_busy) begin
+      busy_rises++;
+      busy_rise_cycle = core_cycles;
+      busy_rise_time = $realtime - core_period / 2.0;
+    end
+    if (pair && !probe_pair) begin
+      pair_rises++;
+      pair_cycle = core_cycles;
+      if (busy_rise_cycle >= 0) begin
+        update_cycles = int'(core_cycles - busy_rise_cycle);
+        if (update_cycles < update_cycles_low)
+          update_cycles_low = update_cycles;
+        if (update_cycles > update_cycles_high)
+          update_cycles_high = update_cycles;
+      end
+    end
+    probe_busy = busy;
+    probe_pair = pair;
+
+    // Register access taken at the next edge: bound the delay from the APB setup edge
+    if (dut.u_ctrl_regs.access_request) begin
+      latency = $realtime + core_period / 2.0 - (u_apb.last_start - 1.0);
+      if (u_apb.busy && latency > 0.0 && latency < 400.0) begin
+        if (latency - core_period > landing_low)
+          landing_low = latency - core_period;
+        if (latency < landing_high)
+          landing_high = latency;
+      end
+      if (dut.u_ctrl_regs.access_write && dut.u_ctrl_regs.access_address == 10'h005
+          && dut.u_ctrl_regs.access_wdata[2])
+        lock_write_cycle = core_cycles + 1;
+      if (dut.u_ctrl_regs.access_write && dut.u_ctrl_regs.access_address == 10'h001 && ctrl_writes < 2) begin
+        ctrl_write_cycle[ctrl_writes] = core_cycles + 1;
+        ctrl_writes++;
+      end
+    end
+  end
+
+  // The apb_clk edge that raised apb_pready of the access that just returned
+  function automatic realtime ready_time();
+    return $realtime - APB_PERIOD - 1.0;
+  endfunction
+
+  // irq must be at a level three apb_clk cycles after a reference time
+  task automatic expect_irq_by(input logic level, input realtime reference, input string label);
+    realtime deadline;
+    deadline = reference + real'(IRQ_CYCLES) * APB_PERIOD + 0.5;
+    if ($realtime < deadline)
+      #(deadline - $realtime);
+    if (irq !== level)
+      fail($sformatf("%s: irq not %0d within %0d apb_clk cycles of %0.1f ns", label, level, IRQ_CYCLES, reference));
+  endtask
+
+  // Write a register and hold irq to a level from the apb_pready of that write
+  task automatic write_expect_irq(input logic [11:0] address, input logic [31:0] value, input logic level,
+                                  input string label);
+    realtime start;
+    apb_write(address, value);
+    start = u_apb.last_start;
+    expect_irq_by(level, ready_time(), label);
+    if (level && irq === 1'b1 && irq_rise_time < start)
+      fail($sformatf("%s: irq rose at %0.1f ns, before the write started at %0.1f ns", label, irq_rise_time, start));
+  endtask
+
+  // What the host has seen of the lock in this arming
+  int      lock_base = 0;
+  bit      lock_seen = 0;
+  bit      lock_clear_after_first = 0;
+  realtime lock_clear_start = 0.0;
+  realtime lock_seen_ready = 0.0;
+  int      poll_problems = 0;
+
+  task automatic lock_watch_start();
+    lock_base = u_res.records;
+    lock_seen = 0;
+    lock_clear_after_first = 0;
+    lock_clear_start = $realtime;
+    lock_seen_ready = 0.0;
+    irq_rises = 0;
+    irq_falls = 0;
+  endtask
+
+  function automatic void poll_problem(input string message);
+    poll_problems++;
+    if (poll_problems <= 4)
+      fail(message);
+  endfunction
+
+  // A read that shows the lock, or one that shows none yet, from the read just returned
+  function automatic void lock_evidence(input bit locked, input int records_before, input string label);
+    if (locked && !lock_seen) begin
+      lock_seen = 1;
+      lock_seen_ready = ready_time();
+      note($sformatf("%s: lock first seen by the host with %0d records of the arming received", label,
+                     u_res.records - lock_base));
+    end
+    else if (!locked && !lock_seen) begin
+      lock_clear_start = u_apb.last_start;
+      if (records_before > lock_base)
+        lock_clear_after_first = 1;
+    end
+  endfunction
+
+  // Read IRQ_STATUS and STATUS in turn until a record count. IRQ_STATUS[2] must agree with the lock
+  // flags read next to it, or stay clear once the host has cleared it in this arming.
+  task automatic poll_lock(input int records, input bit host_cleared, input real timeout_ns, input string label);
+    logic [31:0] irq_status;
+    logic [31:0] status;
+    bit          have_status;
+    bit          last_pass;
+    int          received;
+    realtime     limit;
+    have_status = 0;
+    status = 32'h0;
+    poll_problems = 0;
+    limit = $realtime + timeout_ns;
+    do begin
+      last_pass = u_res.records >= records;
+      if (!last_pass && $realtime > limit) begin
+        fail($sformatf("%s: %0d records after %0.0f us, expected %0d", label, u_res.records, timeout_ns / 1000.0,
+                       records));
+        finish_run();
+      end
+
+      // IRQ_STATUS
+      received = u_res.records;
+      apb_read(ADDR_IRQ_STATUS, irq_status);
+      if ((irq_status & ~(IRQ_RECORD | IRQ_LOCK)) != 0)
+        poll_problem($sformatf("%s: IRQ_STATUS 0x%08h, only bits 0 and 2 can be set here", label, irq_status));
+      if (host_cleared) begin
+        if (irq_status[2])
+          poll_problem($sformatf("%s: IRQ_STATUS 0x%08h, bit 2 set again in the same arming", label, irq_status));
+      end
+      else begin
+        if (have_status && status[3:2] == 2'b11 && !irq_status[2])
+          poll_problem($sformatf("%s: STATUS 0x%08h showed both lock flags, the next IRQ_STATUS read 0x%08h",
+                                 label, status, irq_status));
+        else if (lock_seen && !irq_status[2])
+          poll_problem($sformatf("%s: IRQ_STATUS 0x%08h lost bit 2 after the lock", label, irq_status));
+        lock_evidence(irq_status[2], received, label);
+      end
+
+      // STATUS
+      received = u_res.records;
+      apb_read(ADDR_STATUS, status);
+      have_status = 1;
+      if (host_cleared) begin
+        if (status[3:2] != 2'b11)
+          poll_problem($sformatf("%s: STATUS 0x%08h lost a lock flag", label, status));
+      end
+      else begin
+        if (irq_status[2] && status[3:2] != 2'b11)
+          poll_problem($sformatf("%s: IRQ_STATUS 0x%08h showed bit 2, the next STATUS read 0x%08h", label,
+                                 irq_status, status));
+        else if (lock_seen && status[3:2] != 2'b11)
+          poll_problem($sformatf("%s: STATUS 0x%08h lost a lock flag after the lock", label, status));
+        lock_evidence(status[3:2] == 2'b11, received, label);
+      end
+    end while (!last_pass);
+    if (poll_problems > 4)
+      fail($sformatf("%s: %0d more mismatches while polling", label, poll_problems - 4));
+  endtask
+
+  // After the arming's polls: the lock came with the second block, and irq followed it or stayed low
+  task automatic lock_watch_check(input bit expect_lock, input bit enabled, input string label);
+    realtime deadline;
+    if (!expect_lock) begin
+      if (lock_seen)
+        fail($sformatf("%s: IRQ_STATUS[2] or both lock flags set without a TxID", label));
+      if (irq_rises != 0)
+        fail($sformatf("%s: irq rose %0d times with only IRQ_ENABLE[2] set and no lock", label, irq_rises));
+      return;
+    end
+    if (!lock_seen) begin
+      fail($sformatf("%s: no read showed IRQ_STATUS[2] or both lock flags after the second record", label));
+      return;
+    end
+    if (!lock_clear_after_first)
+      fail($sformatf("%s: no read after the first record showed IRQ_STATUS[2] and the lock flags clear", label));
+    deadline = lock_seen_ready + real'(IRQ_CYCLES) * APB_PERIOD + 0.5;
+    if ($realtime < deadline)
+      #(deadline - $realtime);
+    if (!enabled) begin
+      if (irq_rises != 0)
+        fail($sformatf("%s: irq rose %0d times with IRQ_ENABLE clear", label, irq_rises));
+      return;
+    end
+    if (irq_rises != 1)
+      fail($sformatf("%s: irq rose %0d times in the arming, expected once", label, irq_rises));
+    else if (irq_rise_time < lock_clear_start)
+      fail($sformatf("%s: irq rose at %0.1f ns, before a read that still saw no lock started at %0.1f ns", label,
+                     irq_rise_time, lock_clear_start));
+    else if (irq_rise_time > deadline)
+      fail($sformatf("%s: irq rose at %0.1f ns, more than %0d apb_clk cycles after the lock was read at %0.1f ns",
+                     label, irq_rise_time, IRQ_CYCLES, lock_seen_ready));
+    else
+      note($sformatf("%s: irq rose at %0.3f us, between the last read without the lock (%0.3f us) and %0d apb_clk cycles after the first with it (%0.3f us)",
+                     label, irq_rise_time / 1000.0, lock_clear_start / 1000.0, IRQ_CYCLES,
+                     lock_seen_ready / 1000.0));
+  endtask
+
+  // Compare records of the arming with the case, from the arming's first record
+  task automatic compare_case_records(input int first, input int count, input string label);
+    for (int r = first; r < first + count; r++) begin
+      wait_records(lock_base + r + 1, 2.0 * case_ns() + 2.0e5, label);
+      report_record(lock_base + r);
+      compare_record(lock_base + r, 0, r, label);
+      checked_records++;
+    end
+  endtask
+
+  // Load a case's code and arm on it with IRQ_STATUS clear
+  task automatic arm_case(input string name, input logic [31:0] irq_enable);
+    load_case(name);
+    load_code(512);
+    configure(block_offset, irq_enable);
+    apb_write(ADDR_IRQ_STATUS, 32'h7);
+    read_check(ADDR_IRQ_STATUS, 32'h0, {name, ": IRQ_STATUS before arming"});
+    arm();
+    read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_OPEN | STATUS_LOCKS,
+                    {name, ": STATUS after arming"});
+    read_check(ADDR_IRQ_STATUS, 32'h0, {name, ": IRQ_STATUS after arming"});
+    lock_sequence = 0;
+    lock_watch_start();
+    start_pass();
+  endtask
+
+  // Register bits of release 1.2
+  task automatic lock_registers();
+    note("IRQ_ENABLE and IRQ_STATUS bits");
+    check_cleared("after power-on");
+    irq_rises = 0;
+    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    read_check(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE written all ones");
+    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8);
+    read_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written with bits 2:0 clear");
+    apb_write(ADDR_IRQ_ENABLE, IRQ_LOCK);
+    read_check(ADDR_IRQ_ENABLE, IRQ_LOCK, "IRQ_ENABLE written 0x4");
+    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
+    read_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a W1C write of all ones");
+    apb_cycles(IRQ_CYCLES + 1);
+    if (irq_rises != 0 || irq !== 1'b0)
+      fail("irq rose with IRQ_STATUS clear");
+  endtask
+
+  // Noise alone: the multi_preamble case and synthetic blocks without TxID never set the bit
+  task automatic lock_noise();
+    logic [31:0] value;
+    note("noise only: multi_preamble case with IRQ_ENABLE[2] set");
+    arm_case("multi_preamble", IRQ_LOCK);
+    poll_lock(lock_base + expected_records, 0, 2.0 * case_ns() + 2.0e5, "multi_preamble");
+    compare_case_records(0, expected_records, "multi_preamble");
+    lock_watch_check(0, 1, "multi_preamble");
+    read_check(ADDR_IRQ_STATUS, IRQ_RECORD, "multi_preamble: IRQ_STATUS after the records");
+    wait_streams_idle();
+    disarm();
+
+    note("noise only: three synthetic blocks without TxID at a MER of about 35 dB");
+    apb_write(ADDR_BLOCK_OFFSET, 32'h0);
+    block_offset = 0;
+    make_frames(3, 0, 200, 128, 0.0, 0.0, 0.0);
+    apb_write(ADDR_IRQ_STATUS, 32'h7);
+    arm();
+    lock_watch_start();
+    for (int f = 0; f < 3; f++) begin
+      measure_synthetic(f, f + 1, "noise block");
+      apb_read(ADDR_STATUS, value);
+      if (value[3:2] != 2'b00)
+        fail($sformatf("noise block %0d: STATUS 0x%08h shows a lock flag", f + 1, value));
+      read_check(ADDR_IRQ_STATUS, IRQ_RECORD, $sformatf("noise block %0d: IRQ_STATUS", f + 1));
+    end
+    lock_watch_check(0, 1, "noise blocks");
+    disarm();
+  endtask
+
+  // lock_20 with IRQ_ENABLE[2] set: the event, then the W1C rules, then no second event
+  task automatic lock_enabled_before();
+    note("lock_20: IRQ_ENABLE[2] set before the lock");
+    arm_case("lock_20", IRQ_LOCK);
+    poll_lock(lock_base + 2, 0, 2.0 * case_ns() + 2.0e5, "lock_20");
+    compare_case_records(0, 2, "lock_20");
+    lock_watch_check(1, 1, "lock_20");
+
+    // W1C of 0, and of every other bit, leaves bit 2
+    read_check(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, "lock_20: IRQ_STATUS after the second record");
+    apb_write(ADDR_IRQ_STATUS, 32'h0);
+    read_check(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, "lock_20: IRQ_STATUS after a W1C write of 0");
+    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFB);
+    read_check(ADDR_IRQ_STATUS, IRQ_LOCK, "lock_20: IRQ_STATUS after a W1C write of every bit except 2");
+    apb_write(ADDR_IRQ_STATUS, 32'h3);
+    read_check(ADDR_IRQ_STATUS, IRQ_LOCK, "lock_20: IRQ_STATUS after a W1C write of bits 0 and 1");
+    if (irq_falls != 0 || irq !== 1'b1)
+      fail("lock_20: irq fell while IRQ_STATUS[2] and IRQ_ENABLE[2] stayed set");
+
+    // W1C of bit 2 clears it and drops irq
+    write_expect_irq(ADDR_IRQ_STATUS, IRQ_LOCK, 1'b0, "lock_20: W1C write of bit 2");
+    read_check(ADDR_IRQ_STATUS, 32'h0, "lock_20: IRQ_STATUS after a W1C write of bit 2");
+
+    // Block 3 tracks with both flags set and sets nothing
+    poll_lock(lock_base + 3, 1, 2.0 * case_ns() + 2.0e5, "lock_20 after clearing");
+    compare_case_records(2, 1, "lock_20");
+    check_lock("lock_20");
+    read_check(ADDR_IRQ_STATUS, IRQ_RECORD, "lock_20: IRQ_STATUS after the third record");
+    if (irq_rises != 1)
+      fail($sformatf("lock_20: irq rose %0d times in the arming, expected once", irq_rises));
+    wait_streams_idle();
+
+    // Disarm after the lock: the flags stay, the bit is not set again
+    disarm();
+    read_check_mask(ADDR_STATUS, STATUS_LOCKS, STATUS_ARMED | STATUS_LOCKS, "lock_20: STATUS after disarming");
+    read_check(ADDR_IRQ_STATUS, IRQ_RECORD, "lock_20: IRQ_STATUS after disarming");
+    read_check(ADDR_ERROR, 32'h0, "lock_20: ERROR");
+  endtask
+
+  // lock_45 with IRQ_ENABLE clear, enabled after the lock, then re-armed with the bit set
+  task automatic lock_enabled_after();
+    realtime start;
+    note("lock_45: IRQ_ENABLE clear over the lock");
+    arm_case("lock_45", 32'h0);
+    poll_lock(lock_base + 2, 0, 2.0 * case_ns() + 2.0e5, "lock_45");
+    compare_case_records(0, 2, "lock_45");
+    lock_watch_check(1, 0, "lock_45");
+    read_check(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, "lock_45: IRQ_STATUS after the second record");
+    if (irq !== 1'b0)
+      fail("lock_45: irq high with IRQ_ENABLE clear");
+
+    // Bits 0 and 1 enabled: irq from the record bit only, and low once that is cleared
+    write_expect_irq(ADDR_IRQ_ENABLE, 32'h3, 1'b1, "lock_45: IRQ_ENABLE 0x3 with the record bit set");
+    write_expect_irq(ADDR_IRQ_STATUS, 32'h3, 1'b0, "lock_45: record bit cleared, bit 2 disabled");
+    read_check(ADDR_IRQ_STATUS, IRQ_LOCK, "lock_45: IRQ_STATUS with bit 2 disabled");
+    start = $realtime;
+    apb_cycles(20);
+    if (irq !== 1'b0 || irq_rise_time > start)
+      fail("lock_45: irq rose with IRQ_STATUS[2] set and IRQ_ENABLE[2] clear");
+
+    // Enabled after the event
+    write_expect_irq(ADDR_IRQ_ENABLE, IRQ_LOCK, 1'b1, "lock_45: IRQ_ENABLE[2] set after the lock");
+    read_check(ADDR_IRQ_ENABLE, IRQ_LOCK, "lock_45: IRQ_ENABLE");
+    poll_lock(lock_base + 3, 0, 2.0 * case_ns() + 2.0e5, "lock_45");
+    compare_case_records(2, 1, "lock_45");
+    check_lock("lock_45");
+    wait_streams_idle();
+
+    // Re-arm with the bit set: the flags clear, the bit stays
+    disarm();
+    read_check_mask(ADDR_STATUS, STATUS_LOCKS, STATUS_ARMED | STATUS_LOCKS, "lock_45: STATUS after disarming");
+    apb_write(ADDR_IRQ_STATUS, IRQ_RECORD);
+    start = $realtime;
+    arm();
+    read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_OPEN | STATUS_LOCKS,
+                    "lock_45: STATUS after re-arming");
+    read_check(ADDR_IRQ_STATUS, IRQ_LOCK, "lock_45: IRQ_STATUS after re-arming");
+    if (irq !== 1'b1 || irq_fall_time > start)
+      fail("lock_45: irq fell at the re-arming with IRQ_STATUS[2] set");
+    write_expect_irq(ADDR_IRQ_STATUS, IRQ_LOCK, 1'b0, "lock_45: W1C write of bit 2 after re-arming");
+    read_check(ADDR_IRQ_STATUS, 32'h0, "lock_45: IRQ_STATUS cleared after re-arming");
+
+    // The new arming's lock sets it again, once
+    note("lock_45: second arming");
+    lock_sequence = 0;
+    lock_watch_start();
+    start_pass();
+    poll_lock(lock_base + 2, 0, 2.0 * case_ns() + 2.0e5, "lock_45 second arming");
+    compare_case_records(0, 2, "lock_45 second arming");
+    lock_watch_check(1, 1, "lock_45 second arming");
+    write_expect_irq(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, 1'b0, "lock_45: W1C write in the second arming");
+    poll_lock(lock_base + 3, 1, 2.0 * case_ns() + 2.0e5, "lock_45 second arming after clearing");
+    compare_case_records(2, 1, "lock_45 second arming");
+    check_lock("lock_45 second arming");
+    wait_streams_idle();
+    disarm();
+    read_check(ADDR_ERROR, 32'h0, "lock_45: ERROR");
+  endtask
+
+  // Land a W1C write of IRQ_STATUS[2] a number of core_clk cycles after the predicted lock edge. The
+  // write starts on an apb_clk edge, so one low phase of apb_clk is stretched to bring an edge to the
+  // right place against core_clk.
+  task automatic aimed_lock_write(input int offset, input int rises_before, input string label);
+    realtime target;
+    realtime start;
+    realtime negedge_time;
+    real     stretch;
+    int      periods;
+    wait (busy_rises > rises_before);
+    target = busy_rise_time + real'(update_cycles + offset) * core_period;
+    start = target - core_period / 2.0 - (landing_low + landing_high) / 2.0;
+    @(posedge apb_clk);
+    #1;
+    negedge_time = $realtime - 1.0 + APB_PERIOD / 2.0;
+    periods = int'($floor((start - negedge_time - APB_PERIOD / 2.0) / APB_PERIOD));
+    if (periods < 1) begin
+      fail($sformatf("%s: no time left to place the write", label));
+      return;
+    end
+    stretch = start - negedge_time - APB_PERIOD / 2.0 - real'(periods) * APB_PERIOD;
+    apb_stretch = stretch;
+    #(start - APB_PERIOD + 2.0 - $realtime);
+    apb_write(ADDR_IRQ_STATUS, IRQ_LOCK);
+  endtask
+
+  // W1C writes of bit 2 around the cycle of the lock event
+  task automatic lock_write_sweep();
+    int          offsets [LOCK_ATTEMPTS];
+    int          hits;
+    int          early;
+    int          late;
+    int          others;
+    int          rises;
+    int          pairs;
+    longint      landing;
+    logic [31:0] value;
+    logic [31:0] head;
+    bit          want;
+    string       label;
+    offsets = '{0, 0, -1, 0, 1, 0, -1, 0, 1, 0};
+    hits = 0;
+    early = 0;
+    late = 0;
+    others = 0;
+    note("W1C writes of IRQ_STATUS[2] around the lock edge");
+    if (update_cycles < 0) begin
+      fail("lock write sweep: no loop update that completed the lock pair was seen before the sweep");
+      return;
+    end
+    note($sformatf("lock edge %0d to %0d core_clk cycles after the update starts, %0d on this block; an access lands on the first core_clk edge %0.3f to %0.3f ns after its APB setup edge",
+                   update_cycles_low, update_cycles_high, update_cycles, landing_low, landing_high));
+    for (int attempt = 0; attempt < LOCK_ATTEMPTS; attempt++) begin
+      label = $sformatf("lock write %0d", attempt + 1);
+
+      // Re-arm with IRQ_STATUS clear
+      apb_read(ADDR_IRQ_STATUS, value);
+      apb_write(ADDR_CTRL, 32'h0);
+      arm();
+      read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_OPEN | STATUS_LOCKS,
+                      {label, ": STATUS after re-arming"});
+      read_check_mask(ADDR_IRQ_STATUS, value, IRQ_LOCK, {label, ": IRQ_STATUS[2] kept over the re-arming"});
+      write_expect_irq(ADDR_IRQ_STATUS, 32'h7, 1'b0, {label, ": IRQ_STATUS cleared"});
+      read_check(ADDR_IRQ_STATUS, 32'h0, {label, ": IRQ_STATUS before block 1"});
+
+      // Block 1 acquires, block 2 locks with the write aimed at its edge
+      measure_synthetic(0, 1, label);
+      read_check(ADDR_IRQ_STATUS, IRQ_RECORD, {label, ": IRQ_STATUS after block 1"});
+      lock_write_cycle = -1;
+      rises = busy_rises;
+      pairs = pair_rises;
+      fork
+        measure_synthetic(1, 2, label);
+        aimed_lock_write(offsets[attempt], rises, label);
+      join
+      head = record_word(u_res.records - 1, 0);
+      if (head[2:1] != 2'b11)
+        fail($sformatf("%s: record 2 lock flags %0d%0d, the synthetic TxID must lock at block 2", label, head[2],
+                       head[1]));
+      if (pair_rises != pairs + 1 || lock_write_cycle < 0) begin
+        fail($sformatf("%s: the probes saw %0d lock edges and %0s W1C write", label, pair_rises - pairs,
+                       lock_write_cycle < 0 ? "no" : "a"));
+        continue;
+      end
+
+      // Outcome from the cycle in which the write landed
+      landing = lock_write_cycle - pair_cycle;
+      want = landing <= 0;
+      if (landing == 0)
+        hits++;
+      else if (landing == -1)
+        early++;
+      else if (landing == 1)
+        late++;
+      else
+        others++;
+      note($sformatf("%s: aimed %0d, landed %0d core_clk cycles from the lock edge, IRQ_STATUS[2] expected %0d",
+                     label, offsets[attempt], landing, want));
+      read_check(ADDR_IRQ_STATUS, want ? IRQ_LOCK | IRQ_RECORD : IRQ_RECORD,
+                 $sformatf("%s: IRQ_STATUS after a W1C write %0d cycles from the lock edge", label, landing));
+      read_check_mask(ADDR_STATUS, STATUS_ARMED | STATUS_LOCKS, STATUS_ARMED | STATUS_LOCKS,
+                      {label, ": STATUS after block 2"});
+      if (irq !== want)
+        fail($sformatf("%s: irq %0d after the lock with a W1C write %0d cycles from it", label, irq, landing));
+    end
+    disarm();
+    read_check(ADDR_ERROR, 32'h0, "ERROR at the end");
+    note($sformatf("W1C writes in the lock cycle: %0d of %0d attempts, %0d one cycle before, %0d one cycle after, %0d elsewhere",
+                   hits, LOCK_ATTEMPTS, early, late, others));
+    if (hits == 0)
+      fail("no W1C write landed in the core_clk cycle of the lock event");
+  endtask
+
+  // Disarm and re-arm while the loop update that completes the pair runs
+  task automatic lock_rearm_in_update();
+    logic [31:0] head;
+    int          rises;
+    int          pairs;
+    note("synthetic TxID at -25 dB: disarm and re-arm during the loop update that completes the pair");
+    apb_write(ADDR_BLOCK_OFFSET, 32'h0);
+    block_offset = 0;
+    apb_write(ADDR_IRQ_ENABLE, IRQ_LOCK);
+    make_txid(3, 1.25, 40.0, 0.3, 32);
+    apb_write(ADDR_IRQ_STATUS, 32'h7);
+    arm();
+    measure_synthetic(0, 1, "re-arm in the update");
+    rises = busy_rises;
+    pairs = pair_rises;
+    ctrl_writes = 0;
+    fork
+      measure_synthetic(1, 2, "re-arm in the update");
+      begin
+        wait (busy_rises > rises);
+        disarm();
+        arm();
+      end
+    join
+    head = record_word(u_res.records - 1, 0);
+    if (head[31:16] != 16'd2 || head[2:1] != 2'b11)
+      fail($sformatf("re-arm in the update: record word 0 = 0x%08h, expected sequence 2 with both lock flags", head));
+    if (ctrl_writes != 2 || pair_rises != pairs + 1 || ctrl_write_cycle[1] >= pair_cycle)
+      fail("re-arm in the update: the CTRL writes did not both land before the lock edge");
+    else
+      note($sformatf("CTRL written 0 and 1 at %0d and %0d cycles after the update started, lock edge at %0d",
+                     ctrl_write_cycle[0] - busy_rise_cycle, ctrl_write_cycle[1] - busy_rise_cycle,
+                     pair_cycle - busy_rise_cycle));
+    read_check_mask(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_LOCKS, "re-arm in the update: STATUS");
+    read_check(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, "re-arm in the update: IRQ_STATUS");
+    read_check(ADDR_ERROR, 32'h0, "re-arm in the update: ERROR");
+    if (irq !== 1'b1)
+      fail("re-arm in the update: irq low with IRQ_STATUS[2] and IRQ_ENABLE[2] set");
+
+    // The new arming's own lock sets the bit again
+    write_expect_irq(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, 1'b0, "re-arm in the update: W1C write");
+    arm_record_base = u_res.records;
+    measure_synthetic(0, 1, "new arming");
+    read_check(ADDR_IRQ_STATUS, IRQ_RECORD, "new arming: IRQ_STATUS after block 1");
+    measure_synthetic(1, 2, "new arming");
+    read_check(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, "new arming: IRQ_STATUS after block 2");
+    read_check_mask(ADDR_STATUS, STATUS_ARMED | STATUS_LOCKS, STATUS_ARMED | STATUS_LOCKS,
+                    "new arming: STATUS after block 2");
+    if (irq !== 1'b1)
+      fail("new arming: irq low after the lock");
+  endtask
+
+  // Core reset in the open block 3, with the bit and its enable set
+  task automatic lock_core_reset();
+    int pass;
+    note("core reset in an open block with IRQ_STATUS[2] and IRQ_ENABLE[2] set");
+    pass = u_cells.plays + 1;
+    fork
+      play_synthetic_frame(2);
+    join_none
+    wait_cell(pass, marker_index[2] + 1000);
+    read_check_mask(ADDR_STATUS, STATUS_ARMED | STATUS_OPEN | STATUS_LOCKS, 32'hF,
+                    "STATUS in block 3 before the core reset");
+    read_check_mask(ADDR_IRQ_STATUS, IRQ_LOCK, IRQ_LOCK, "IRQ_STATUS in block 3 before the core reset");
+    read_check(ADDR_IRQ_ENABLE, IRQ_LOCK, "IRQ_ENABLE in block 3 before the core reset");
+    note("core reset at cell 1000 of block 3");
+    fork
+      pulse_core_reset("core reset in block 3");
+      begin
+        wait (core_rst_n === 1'b0);
+        expect_irq_by(1'b0, $realtime, "irq after the core reset");
+      end
+    join
+    u_res.drop_partial();
+    read_id_after_reset("first access after the core reset");
+    check_cleared("after the core reset");
+    wait_streams_idle();
+    expect_no_record(1000.0, "after the core reset");
+
+    // The block works after it, with the code kept
+    configure(0, IRQ_LOCK);
+    read_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS before arming after the core reset");
+    arm();
+    measure_synthetic(0, 1, "after the core reset");
+    read_check(ADDR_IRQ_STATUS, IRQ_RECORD, "after the core reset: IRQ_STATUS after block 1");
+    measure_synthetic(1, 2, "after the core reset");
+    read_check(ADDR_IRQ_STATUS, IRQ_LOCK | IRQ_RECORD, "after the core reset: IRQ_STATUS after block 2");
+    if (irq !== 1'b1)
+      fail("after the core reset: irq low after the lock");
+    write_expect_irq(ADDR_IRQ_STATUS, 32'h7, 1'b0, "after the core reset: W1C write");
+    disarm();
+  endtask
+
+  task automatic run_lock_irq();
+    watchdog_ns = 2.0e7;
+    power_on();
+    lock_registers();
+    lock_noise();
+    lock_enabled_before();
+    lock_enabled_after();
+    lock_rearm_in_update();
+    lock_core_reset();
+    lock_write_sweep();
+  endtask
+
+  //--------------------------------------------------------------------------
   // Each test in its own process
   bit run_done = 0;
   bit test_ready = 0;
@@ -2392,7 +3041,7 @@
       test_name = name;
     case (test_name)
       "workload", "lock_20", "lock_45", "reset_core", "reset_fwd", "reset_apb", "reset_min", "pairing",
-      "code_load", "abort", "apb_errors", "backpressure":
+      "code_load", "abort", "apb_errors", "backpressure", "lock_irq":
         ;
       default: begin
         fail({"unknown test ", test_name});
@@ -2499,5 +3148,13 @@
       run_done = 1;
     end
   end
+
+  initial begin
+    wait (test_ready);
+    if (test_name == "lock_irq") begin
+      run_lock_irq();
+      run_done = 1;
+    end
+  end
 
 endmodule
