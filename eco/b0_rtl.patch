B0 RTL changes
Made with: diff -ruN a/rtl b/rtl, where a/rtl is the A0 rtl/ and b/rtl the B0 copy

diff -ruN a/rtl/hru.sv b/rtl/hru.sv
--- a/rtl/hru.sv
+++ b/rtl/hru.sv
@@ -129,6 +129,8 @@
   logic               restore_busy;
   logic               select_valid;
   logic               restore_start;
+  logic               restore_first;
+  logic               loop_suppress;
 
   assign restore_busy = intake_mispredict | select_any | select_valid | restore_start | restore_valid;
 
@@ -246,12 +248,13 @@
   );
 
   hru_repair u_repair (
-    .repair   (repair_read),
-    .slot     (context_slot),
-    .taken    (context_taken),
-    .hash     (context_hash),
-    .branches (context_branches),
-    .packet   (repair_packet)
+    .repair        (repair_read),
+    .slot          (context_slot),
+    .taken         (context_taken),
+    .hash          (context_hash),
+    .branches      (context_branches),
+    .loop_suppress (loop_suppress),
+    .packet        (repair_packet)
   );
 
   // Restore and repair output registers
@@ -271,6 +274,7 @@
     .context_hash          (context_hash),
     .context_branches      (context_branches),
     .restore_start         (restore_start),
+    .restore_first         (restore_first),
     .folds                 (rebuilt_folds),
     .path                  (rebuilt_path),
     .head                  (rebuilt_head),
@@ -311,11 +315,12 @@
     .alloc_stall      (alloc_stall),
     .resolve_count    (intake_resolve_count),
     .mispredict_count (intake_mispredict_count),
-    .restore_valid    (restore_valid),
+    .restore_first    (restore_first),
     .squash_mask      (squash_mask),
     .alloc_ready      (alloc_ready),
     .restore_busy     (restore_busy),
-    .entry_valid      (entry_valid)
+    .entry_valid      (entry_valid),
+    .loop_suppress    (loop_suppress)
   );
 
   // Fill bus, south stage then north stage
diff -ruN a/rtl/hru_regs.sv b/rtl/hru_regs.sv
--- a/rtl/hru_regs.sv
+++ b/rtl/hru_regs.sv
@@ -20,11 +20,13 @@
   input  logic               alloc_stall,
   input  logic [2:0]         resolve_count,
   input  logic [2:0]         mispredict_count,
-  input  logic               restore_valid,
+  input  logic               restore_first,
   input  logic [ENTRIES-1:0] squash_mask,
   input  logic               alloc_ready,
   input  logic               restore_busy,
-  input  logic [ENTRIES-1:0] entry_valid
+  input  logic [ENTRIES-1:0] entry_valid,
+
+  output logic               loop_suppress
 );
 
   localparam logic [5:0] ADDRESS_ID         = 6'h00;
@@ -190,6 +192,16 @@
       count_enable <= hold_wdata[0];
   end
 
+  // Take the suppress bit straight from the port.
+  // The held write data keeps only bits 1 and 0. The requester holds reg_wdata
+  // until reg_ack rises, which is after the access.
+  always_ff @(posedge clk) begin
+    if (!core_reset_n)
+      loop_suppress <= 1'b0;
+    else if (control_write)
+      loop_suppress <= reg_wdata[2];
+  end
+
   // Register the events, then their sums
   logic               alloc_event;
   logic               stall_event;
@@ -202,7 +214,7 @@
   always_ff @(posedge clk) begin
     alloc_event <= alloc_accept;
     stall_event <= alloc_stall;
-    restore_event <= restore_valid;
+    restore_event <= restore_first;
     resolve_event <= resolve_count;
     mispredict_event <= mispredict_count;
     squash_event <= squash_mask;
@@ -252,7 +264,7 @@
   always_comb begin
     case (hold_addr)
       ADDRESS_ID:         read_value = ID_VALUE;
-      ADDRESS_CONTROL:    read_value = {31'd0, count_enable};
+      ADDRESS_CONTROL:    read_value = {29'd0, loop_suppress, 1'b0, count_enable};
       ADDRESS_STATUS:     read_value = {17'd0, status_count, 6'd0, status_busy, status_ready};
       ADDRESS_ALLOC:      read_value = alloc_counter;
       ADDRESS_RESOLVE:    read_value = resolve_counter;
diff -ruN a/rtl/hru_repair.sv b/rtl/hru_repair.sv
--- a/rtl/hru_repair.sv
+++ b/rtl/hru_repair.sv
@@ -6,6 +6,7 @@
   input  logic         taken,
   input  logic [9:0]   hash,
   input  logic [3:0]   branches,
+  input  logic         loop_suppress,
   output logic [170:0] packet
 );
 
@@ -18,7 +19,7 @@
   logic [55:0] loop_count;
   logic [17:0] provider_entry;
 
-  // Repair the loop entries up to the mispredicted slot
+  // Repair the loop entries up to the mispredicted slot, unless suppressed
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       logic        hit;
@@ -27,7 +28,7 @@
       hit = repair[LOOP_BASE + LOOP_STRIDE*k];
       count = repair[LOOP_BASE + LOOP_STRIDE*k + 8 +: 14];
 
-      loop_valid[k] = hit && branches[k] && 2'(k) <= slot;
+      loop_valid[k] = hit && branches[k] && 2'(k) <= slot && !loop_suppress;
       loop_index[7*k +: 7] = repair[LOOP_BASE + LOOP_STRIDE*k + 1 +: 7];
 
       if (2'(k) < slot || (2'(k) == slot && taken))
diff -ruN a/rtl/hru_restore_out.sv b/rtl/hru_restore_out.sv
--- a/rtl/hru_restore_out.sv
+++ b/rtl/hru_restore_out.sv
@@ -18,6 +18,7 @@
   output logic [9:0]   context_hash,
   output logic [3:0]   context_branches,
   output logic         restore_start,
+  output logic         restore_first,
 
   input  logic [407:0] folds,
   input  logic [31:0]  path,
@@ -60,7 +61,7 @@
     context_branches <= select_branches;
   end
 
-  // Start the restore and present it one cycle later.
+  // Start the restore and present it for two cycles from the next one.
   // These flags are kept apart from the gate copies below.
   (* keep *)
   always_ff @(posedge clk) begin
@@ -70,11 +71,18 @@
       repair_valid <= 1'b0;
     end else begin
       restore_start <= select_valid;
-      restore_valid <= restore_start;
-      repair_valid <= restore_start;
+      restore_valid <= restore_start | restore_first;
+      repair_valid <= restore_start | restore_first;
     end
   end
 
+  // Mark the first cycle of each restore.
+  // The flag has no reset of its own, because restore_start clears it one
+  // edge into a reset.
+  (* keep *)
+  always_ff @(posedge clk)
+    restore_first <= restore_start;
+
   logic [RESTORE_WIDTH-1:0] restore_next;
   logic [RESTORE_WIDTH-1:0] restore_data;
   logic [REPAIR_WIDTH-1:0]  repair_data;
@@ -96,14 +104,15 @@
         held_copy <= 1'b0;
       end else begin
         start_copy <= select_valid;
-        held_copy <= start_copy;
+        held_copy <= restore_first & ~start_copy;
       end
     end
 
     assign start[g] = start_copy;
 
-    // Clock the group to load, then once more to clear.
-    // The gate also opens in reset so that the group clears.
+    // Clock the group to load, and to clear after its second cycle unless a
+    // new start has loaded it since. The gate also opens in reset so that the
+    // group clears.
     hru_clock_gate u_clock_gate (
       .clk         (clk),
       .enable      (start_copy | held_copy | ~reset_n),
