--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -17,6 +17,7 @@
   input  logic        block_open,
   input  logic        delay_lock,
   input  logic        level_lock,
+  input  logic        lock_set,
   input  logic        subtract_on,
   input  logic        record_pending,
   input  logic [15:0] records_sent,
@@ -60,11 +61,11 @@
   localparam logic [9:0] ADDR_REF_HI = 10'h013;
 
   logic [4:0]  error_bits;
-  logic [1:0]  irq_enable;
-  logic [1:0]  irq_status;
+  logic [2:0]  irq_enable;
+  logic [2:0]  irq_status;
   logic [4:0]  error_next;
-  logic [1:0]  irq_enable_next;
-  logic [1:0]  irq_status_next;
+  logic [2:0]  irq_enable_next;
+  logic [2:0]  irq_status_next;
   logic        irq_level;
   logic        irq_sync;
 
@@ -90,8 +91,8 @@
       ADDR_STATUS:       read_value = {26'd0, record_pending, subtract_on, level_lock, delay_lock,
                                        block_open, arm};
       ADDR_ERROR:        read_value = {27'd0, error_bits};
-      ADDR_IRQ_ENABLE:   read_value = {30'd0, irq_enable};
-      ADDR_IRQ_STATUS:   read_value = {30'd0, irq_status};
+      ADDR_IRQ_ENABLE:   read_value = {29'd0, irq_enable};
+      ADDR_IRQ_STATUS:   read_value = {29'd0, irq_status};
       ADDR_BLOCK_OFFSET: read_value = {19'd0, block_offset};
       ADDR_RECORDS:      read_value = {16'd0, records_sent};
       ADDR_DELAY:        read_value = {{16{d_hat[15]}}, d_hat};
@@ -118,13 +119,13 @@
       error_next = error_bits & ~access_wdata[4:0];
     end
     if (write_access && access_address == ADDR_IRQ_ENABLE) begin
-      irq_enable_next = access_wdata[1:0];
+      irq_enable_next = access_wdata[2:0];
     end
     if (write_access && access_address == ADDR_IRQ_STATUS) begin
-      irq_status_next = irq_status & ~access_wdata[1:0];
+      irq_status_next = irq_status & ~access_wdata[2:0];
     end
     error_next = error_next | error_events;
-    irq_status_next = irq_status_next | {|error_events, record_sent};
+    irq_status_next = irq_status_next | {lock_set, |error_events, record_sent};
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/loop_engine.sv
+++ b/rtl/loop_engine.sv
@@ -16,7 +16,8 @@
   output logic [15:0]                               a_hat,
   output logic [23:0]                               phi_hat,
   output logic                                      delay_lock,
-  output logic                                      level_lock
+  output logic                                      level_lock,
+  output logic                                      lock_set
 );
 
   localparam int LOG_SUBBANDS = $clog2(NUM_SUBBANDS);
@@ -458,6 +459,15 @@
   assign level_value_weak = level_value[15:7] == '0;
   assign divide_count = 6'd15 + 6'(sum_shift) + 6'(total_shift);
 
+  // Flag the update that completes the lock pair, so that IRQ_STATUS[2] rises with the flags
+  assign lock_set = state == UPDATE_STATE
+      && !clear
+      && !acquire
+      && !(delay_lock && level_lock)
+      && delay_close
+      && level_close
+      && phase_close;
+
   // Saturate the delay to 16 bits
   always_comb begin
     if (alu_sum[35:15] == '0 || alu_sum[35:15] == '1) begin
--- a/rtl/spinette_mer.sv
+++ b/rtl/spinette_mer.sv
@@ -132,6 +132,7 @@
   logic [23:0] phi_hat;
   logic        delay_lock;
   logic        level_lock;
+  logic        lock_set;
 
   // Records
   logic        commit;
@@ -236,6 +237,7 @@
     .block_open           (block_open),
     .delay_lock           (delay_lock),
     .level_lock           (level_lock),
+    .lock_set             (lock_set),
     .subtract_on          (subtract_enable),
     .record_pending       (record_busy),
     .records_sent         (records_sent),
@@ -445,7 +447,8 @@
     .a_hat        (a_hat),
     .phi_hat      (phi_hat),
     .delay_lock   (delay_lock),
-    .level_lock   (level_lock)
+    .level_lock   (level_lock),
+    .lock_set     (lock_set)
   );
 
   result_stream u_result_stream (
--- a/rtl/track_loops.sv
+++ b/rtl/track_loops.sv
@@ -28,7 +28,8 @@
   output logic [15:0] a_hat,
   output logic [23:0] phi_hat,
   output logic        delay_lock,
-  output logic        level_lock
+  output logic        level_lock,
+  output logic        lock_set
 );
 
   localparam int LOG_SUBBANDS = $clog2(NUM_SUBBANDS);
@@ -104,7 +105,8 @@
     .a_hat(a_hat),
     .phi_hat(phi_hat),
     .delay_lock(delay_lock),
-    .level_lock(level_lock)
+    .level_lock(level_lock),
+    .lock_set(lock_set)
   );
 
   assign update_done = finish;
