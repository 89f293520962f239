B0 bench changes
Made with: diff -ruN a/tb b/tb, where a/tb is the A0 tb/ and b/tb the B0 copy

diff -ruN a/tb/hru_tb.sv b/tb/hru_tb.sv
--- a/tb/hru_tb.sv
+++ b/tb/hru_tb.sv
@@ -368,6 +368,8 @@
   logic [1:0]         exp_squash_slot;
   logic [ENTRIES-1:0] exp_squash_mask;
   logic               exp_restore_valid;
+  logic               exp_restore_new;
+  logic               exp_loop_either;
   logic [6:0]         exp_restore_block;
   logic [1:0]         exp_restore_slot;
   restore_t           exp_restore;
@@ -380,6 +382,7 @@
   logic         seen_alloc_transfer;
   logic [6:0]   seen_alloc_block;
   logic         seen_restore_valid;
+  logic         seen_restore_new;
   restore_t     seen_restore;
   repair_t      seen_repair;
   longint       stat_alloc = 0;
@@ -388,6 +391,8 @@
   longint       stat_squash = 0;
   longint       stat_reg_reads = 0;
   longint       stat_reg_writes = 0;
+  longint       stat_loop_suppressed = 0;
+  longint       stat_loop_repaired = 0;
 
   // Reset tracking of the clk domain
   int     rst_high_edges = 0;
@@ -414,6 +419,12 @@
   longint en_unknown_until = -1;
   bit     en_unknown_open = 1'b0;
 
+  // CONTROL bit 2 as the bench knows it: 0, 1, or 2 while unknown
+  logic [1:0] control_loop = 2'd0;
+  bit         loop_unknown_open = 1'b0;
+  longint     loop_window_start = 0;
+  logic [1:0] loop_ring [RING];
+
   // Base of the counts: the last clear or reset, and the one before
   longint base_def_target = 0;
   longint base_pos_target = 0;
@@ -532,6 +543,7 @@
       sel_valid[p] = 1'b0;
     end
     control_enable = 1'b1;
+    control_loop = 2'd0;
   endfunction
 
   // Whether the mispredicts transferred in cycle m meet a qualified branch in cycle m + 2, which is cyc
@@ -559,6 +571,8 @@
     exp_squash_slot = '0;
     exp_squash_mask = '0;
     exp_restore_valid = 1'b0;
+    exp_restore_new = 1'b0;
+    exp_loop_either = 1'b0;
     exp_restore_block = '0;
     exp_restore_slot = '0;
     exp_restore = '0;
@@ -579,13 +593,13 @@
         exp_alloc_block = 7'(e);
       end
     end
-    // Hold it low in cycles 2 to 6 of a mispredict that selects. A dropped one is only known in its
+    // Hold it low in cycles 2 to 7 of a mispredict that selects. A dropped one is only known in its
     // cycle 2, which is therefore low as well, and it holds nothing after that.
-    for (longint m = cyc - 6; m <= cyc - 2; m++)
+    for (longint m = cyc - 7; m <= cyc - 2; m++)
       if (m >= 0 && pipe_mispredict[pipe(m)] && (m == cyc - 2 || pipe_selects[pipe(m)]))
         exp_alloc_ready = 1'b0;
 
-    for (longint m = cyc - 5; m <= cyc - 1; m++) begin
+    for (longint m = cyc - 6; m <= cyc - 1; m++) begin
       if (m >= 0 && pipe_mispredict[pipe(m)]) begin
         if (m <= cyc - 3 && pipe_selects[pipe(m)] || m == cyc - 2 && will_select(m))
           exp_busy = 1'b1;
@@ -607,16 +621,27 @@
       exp_squash_mask = sel_mask[p];
     end
 
-    p = pipe(cyc - 3);
-    if (cyc >= 3 && sel_valid[p]) begin
-      exp_restore_valid = 1'b1;
-      exp_restore_block = sel_block[p];
-      exp_restore_slot = sel_slot[p];
-      exp_restore = sel_restore[p];
-      exp_repair = sel_repair[p];
+    // Show a new restore, or hold the one before for its second cycle
+    if (cyc >= 3 && sel_valid[pipe(cyc - 3)]) begin
+      exp_restore_new = 1'b1;
+      show_restore(pipe(cyc - 3), loop_ring[ring(cyc - 1)]);
+    end else if (cyc >= 4 && sel_valid[pipe(cyc - 4)]) begin
+      show_restore(pipe(cyc - 4), loop_ring[ring(cyc - 2)]);
     end
   endfunction
 
+  // Expect a restore, with the loop repair as CONTROL bit 2 stood when its packet was loaded
+  function automatic void show_restore(int p, logic [1:0] loop);
+    exp_restore_valid = 1'b1;
+    exp_restore_block = sel_block[p];
+    exp_restore_slot = sel_slot[p];
+    exp_restore = sel_restore[p];
+    exp_repair = sel_repair[p];
+    if (loop == 2'd1)
+      exp_repair.loop_valid = '0;
+    exp_loop_either = loop == 2'd2 && exp_repair.loop_valid != '0;
+  endfunction
+
   // One cycle of the unit, after the transfers of cycle cyc are recorded
   function automatic void model_step();
     int arriving;
@@ -728,7 +753,8 @@
     check("repair_target_hash", repair_target_hash, exp_repair.target_hash);
     check("repair_ras_pointer", repair_ras_pointer, exp_repair.ras_pointer);
     check("repair_ras_top", repair_ras_top, exp_repair.ras_top);
-    check("repair_loop_valid", repair_loop_valid, exp_repair.loop_valid);
+    if (!(exp_loop_either && repair_loop_valid === 4'd0))
+      check("repair_loop_valid", repair_loop_valid, exp_repair.loop_valid);
     check("repair_loop_index", repair_loop_index, exp_repair.loop_index);
     check("repair_loop_count", repair_loop_count, exp_repair.loop_count);
     check("repair_provider", repair_provider, exp_repair.provider);
@@ -792,9 +818,11 @@
       en_ring[r] = 2'd2;
     else
       en_ring[r] = {1'b0, control_enable};
+    loop_ring[r] = loop_unknown_open ? 2'd2 : control_loop;
 
     seen_alloc_transfer = 1'b0;
     seen_restore_valid = restore_valid;
+    seen_restore_new = exp_restore_new;
     seen_restore = {restore_folds, restore_path, restore_head};
     seen_repair = {repair_taken, repair_target_hash, repair_ras_pointer, repair_ras_top, repair_loop_valid,
                    repair_loop_index, repair_loop_count, repair_provider, repair_alternate, repair_provider_index};
@@ -842,14 +870,20 @@
       end
       pipe_mispredict[p] = |(resolve_transfer & resolve_mispredict);
       stat_resolve += $countones(resolve_transfer);
-      if (exp_restore_valid)
+      if (exp_restore_new)
         stat_restore++;
+      if (exp_restore_new && sel_repair[pipe(cyc - 3)].loop_valid != '0) begin
+        if (loop_ring[ring(cyc - 1)] == 2'd1)
+          stat_loop_suppressed++;
+        else if (loop_ring[ring(cyc - 1)] == 2'd0)
+          stat_loop_repaired++;
+      end
 
       // Count the events of this cycle
       ev_def[C_ALLOC][r] = int'(alloc_transfer);
       ev_def[C_RESOLVE][r] = $countones(resolve_transfer);
       ev_def[C_MISPREDICT][r] = $countones(resolve_transfer & resolve_mispredict);
-      ev_def[C_RESTORE][r] = int'(exp_restore_valid);
+      ev_def[C_RESTORE][r] = int'(exp_restore_new);
       ev_def[C_SQUASH][r] = exp_squash_valid ? $countones(exp_squash_mask) : 0;
       ev_def[C_STALL][r] = int'(alloc_valid && !alloc_ready);
       for (int k = 0; k < COUNTERS; k++)
@@ -1015,7 +1049,7 @@
   endfunction
 
   function automatic void check_read(logic [5:0] address, logic [31:0] value, longint r0, longint r1,
-                                     bit control_before);
+                                     bit control_before, logic [1:0] loop_before);
     bit across_reset;
     bit found;
     logic [31:0] status;
@@ -1023,8 +1057,10 @@
     case (address)
       6'h00: check("ID", value, {16'h4852, 8'(ENTRIES), 8'h01});
       6'h01: begin
-        if (!(value == {31'd0, control_enable} || (across_reset && value == {31'd0, control_before})))
-          fail($sformatf("CONTROL reads %0h, expected %0h", value, control_enable));
+        if (!(control_is(value, control_enable, control_loop) ||
+              (across_reset && control_is(value, control_before, loop_before))))
+          fail($sformatf("CONTROL reads %0h, expected count_enable %0d and bit 2 %s", value, control_enable,
+                         loop_name(control_loop)));
       end
       6'h02: begin
         if (value[31:15] != '0 || value[7:2] != '0)
@@ -1047,6 +1083,34 @@
     endcase
   endfunction
 
+  // Whether a CONTROL word holds count_enable and bit 2, which may be unknown
+  function automatic bit control_is(logic [31:0] value, bit enable, logic [1:0] loop);
+    return value[31:3] == '0 && !value[1] && value[0] == enable && (loop == 2'd2 || value[2] == loop[0]);
+  endfunction
+
+  function automatic string loop_name(logic [1:0] loop);
+    if (loop == 2'd2)
+      return "unknown";
+    if (loop == 2'd1)
+      return "set";
+    return "clear";
+  endfunction
+
+  // Mark bit 2 unknown from a write that may change it until its reg_ack
+  function automatic void open_loop_window();
+    loop_unknown_open = 1'b1;
+    loop_window_start = cyc;
+  endfunction
+
+  // A clk reset inside the window leaves open whether the write landed before it
+  function automatic void close_loop_window(bit value);
+    loop_unknown_open = 1'b0;
+    if (reset_start >= loop_window_start)
+      control_loop = 2'd2;
+    else
+      control_loop = {1'b0, value};
+  endfunction
+
   // Mark count_enable unknown from four cycles before a request that changes it
   function automatic void open_enable_window();
     en_unknown_open = 1'b1;
@@ -1064,11 +1128,15 @@
   task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data);
     int waited;
     bit control_before;
+    logic [1:0] loop_before;
     bit changes_enable;
+    bit changes_loop;
     longint r0;
     logic [31:0] value;
     control_before = control_enable;
+    loop_before = control_loop;
     changes_enable = write && address == 6'h01 && data[0] != control_enable;
+    changes_loop = write && address == 6'h01 && (data[2] || control_loop != 2'd0);
 
     reg_req <= 1'b1;
     reg_write <= write;
@@ -1077,6 +1145,8 @@
     r0 = cyc;
     if (changes_enable)
       open_enable_window();
+    if (changes_loop)
+      open_loop_window();
     if (write && address == 6'h01 && data[1])
       start_base(cyc);
 
@@ -1104,9 +1174,11 @@
       end
       if (changes_enable)
         close_enable_window();
+      if (changes_loop)
+        close_loop_window(data[2]);
     end else begin
       stat_reg_reads++;
-      check_read(address, value, r0, cyc, control_before);
+      check_read(address, value, r0, cyc, control_before, loop_before);
     end
     if (trace)
       $display("trace register %s 0x%02h, data %0h, cycles %0d to %0d", write ? "write" : "read", address,
@@ -1238,9 +1310,13 @@
             reg_wdata <= request.data;
             if (request.address == 6'h01 && request.data[0] != control_enable)
               open_enable_window();
+            if (request.address == 6'h01 && (request.data[2] || control_loop != 2'd0))
+              open_loop_window();
             do @(reg_stepped); while (!seen_ack);
             if (request.address == 6'h01)
               control_enable = request.data[0];
+            if (loop_unknown_open)
+              close_loop_window(request.data[2]);
             #0.5;
             reg_reset_pulse(request.edges);
             if (en_unknown_open)
@@ -1595,7 +1671,7 @@
       end
       apply_resolutions();
       next_cycle();
-      if (seen_restore_valid) begin
+      if (seen_restore_new) begin
         restores++;
         if (first < 0)
           first = cyc - 1;
@@ -1770,6 +1846,8 @@
     reg_wdata <= 32'h0;
     if (control_enable)
       open_enable_window();
+    if (control_loop != 2'd0)
+      open_loop_window();
     waited = 0;
     do begin
       @(reg_stepped);
@@ -1780,6 +1858,8 @@
       end
     end while (!seen_ack);
     control_enable = 1'b0;
+    if (loop_unknown_open)
+      close_loop_window(1'b0);
 
     // Hold the request four more reg_clk cycles with other data, and pulse rst_n meanwhile
     reg_wdata <= 32'hffff_fffe;
@@ -2530,14 +2610,14 @@
       endcase
       next_cycle();
 
-      // Hold an allocation from cycle 2; it may only be taken in cycle 7
+      // Hold an allocation from cycle 2; it may only be taken in cycle 8
       if (variant % 3 != 2)
         drive_alloc(4'b0001, random_snapshot(), random_repair());
       else
         alloc_valid <= 1'b0;
-      for (int n = 2; n <= 7; n++) begin
+      for (int n = 2; n <= 8; n++) begin
         next_cycle();
-        if (seen_alloc_transfer && n != 7)
+        if (seen_alloc_transfer && n != 8)
           fail($sformatf("allocation taken in cycle %0d of a mispredict", n));
       end
       run_idle(2);
@@ -2578,9 +2658,9 @@
       add_resolution(1, other, 1, 1'b1);
       apply_resolutions();
       drive_alloc(4'b0001, random_snapshot(), random_repair());
-      for (int n = 2; n <= 9; n++) begin
+      for (int n = 2; n <= 10; n++) begin
         next_cycle();
-        if (seen_alloc_transfer && n != 9)
+        if (seen_alloc_transfer && n != 10)
           fail($sformatf("allocation taken in cycle %0d after X", n));
       end
       run_idle(4);
@@ -2688,6 +2768,211 @@
     drain();
   endtask
 
+  // Mispredict slot 1 of blocks[k] in cycle cycles[k], with blocks[0] the youngest, and compare the
+  // blocks shown in cycles 0 to 11 with expected, one character a cycle ('.' for none, k for blocks[k])
+  task automatic restore_series(input string name, input int blocks [$], input int cycles [$], input string expected);
+    int block;
+    int shown;
+    string seen;
+    phase(name);
+    drain();
+    for (int k = blocks.size() - 1; k >= 0; k--) begin
+      allocate(4'b0011, block);
+      blocks[k] = block;
+    end
+    run_idle(2);
+    seen = "";
+    for (int c = 0; c < 12; c++) begin
+      shown = -1;
+      for (int k = 0; k < blocks.size(); k++)
+        if (restore_valid && int'(restore_block) == blocks[k])
+          shown = k;
+      seen = {seen, shown < 0 ? "." : $sformatf("%0d", shown)};
+      clear_resolutions();
+      for (int k = 0; k < blocks.size(); k++)
+        if (cycles[k] == c)
+          add_resolution(k, blocks[k], 1, 1'b1);
+      apply_resolutions();
+      next_cycle();
+    end
+    if (seen != expected)
+      fail($sformatf("%s: restores shown as %s in cycles 0 to 11, expected %s", name, seen, expected));
+    run_idle(4);
+  endtask
+
+  // Allocate a block with a branch in every slot and every loop hit set
+  task automatic allocate_looped(output int block);
+    logic [255:0] repair;
+    int waited;
+    repair = random_repair();
+    for (int k = 0; k < 4; k++)
+      repair[54 + 22 * k] = 1'b1;
+    manual();
+    drive_alloc(4'hf, random_snapshot(), repair);
+    waited = 0;
+    do begin
+      next_cycle();
+      waited++;
+      if (waited > 200) begin
+        fail("allocation never accepted");
+        break;
+      end
+    end while (!seen_alloc_transfer);
+    block = int'(seen_alloc_block);
+    alloc_valid <= 1'b0;
+    run_idle(2);
+  endtask
+
+  // Mispredict slot 3 of a looped block and check repair_loop_valid in both cycles of its restore
+  task automatic loop_restore(input logic [3:0] expected);
+    int block;
+    allocate_looped(block);
+    resolve_one(block, 3, 1'b1);
+    repeat (4) next_cycle();
+    for (int c = 5; c <= 6; c++) begin
+      if (!restore_valid || int'(restore_block) != block)
+        fail($sformatf("no restore of block %0d in cycle %0d", block, c));
+      else if (repair_loop_valid !== expected)
+        fail($sformatf("repair_loop_valid is %b in cycle %0d, expected %b", repair_loop_valid, c, expected));
+      next_cycle();
+    end
+    run_idle(4);
+  endtask
+
+  // Reset the clk domain from cycle fall_cycle of a restore, then allocate in the first ready cycle
+  task automatic clk_reset_in_restore(input int fall_cycle);
+    int block;
+    int blocks [$];
+    phase($sformatf("clk reset from cycle %0d of a restore, loop repair suppressed before it", fall_cycle));
+    drain();
+    reg_write_word(6'h01, 32'h5);
+    reg_read(6'h01);
+    reg_flush();
+    allocate(4'b0011, block);
+    run_idle(2);
+    resolve_one(block, 1, 1'b1);
+    repeat (fall_cycle - 1) next_cycle();
+    if (!restore_valid || int'(restore_block) != block)
+      fail($sformatf("no restore of block %0d in cycle %0d before the reset", block, fall_cycle));
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    next_cycle();
+    if (restore_valid || repair_valid)
+      fail("restore_valid or repair_valid high in the first cycle of the clk reset");
+    drive_alloc(4'b0011, random_snapshot(), random_repair());
+    repeat (5) next_cycle();
+    #(period_ns * 0.4);
+    rst_n = 1'b1;
+    while (in_reset)
+      next_cycle();
+    next_cycle();
+    if (!seen_alloc_transfer || cyc - 1 != first_ready_cycle)
+      fail("no allocation in the first cycle out of reset");
+    alloc_valid <= 1'b0;
+
+    // CONTROL is back at its reset value, and the next restore repairs the loop entries
+    reg_read(6'h01);
+    reg_flush();
+    loop_restore(4'hf);
+    restore_series("restore after the clk reset", '{0}, '{0}, ".....00.....");
+  endtask
+
+  // Reset the reg_clk domain in the held cycle of a restore, then read CONTROL in its first cycle
+  task automatic reg_reset_in_held_cycle();
+    int block;
+    phase("reg_clk reset in the held cycle, CONTROL read in the first cycle after it");
+    drain();
+    reg_write_word(6'h01, 32'h5);
+    reg_flush();
+    allocate_looped(block);
+    resolve_one(block, 3, 1'b1);
+    repeat (5) next_cycle();
+    if (!restore_valid || int'(restore_block) != block || repair_loop_valid !== 4'd0)
+      fail($sformatf("no suppressed restore of block %0d in its held cycle", block));
+    fork
+      begin
+        #(period_ns * 0.3);
+        reg_reset_pulse(4);
+        reg_access(1'b0, 6'h01, '0);
+      end
+      run_idle(12);
+    join
+    reg_write_word(6'h01, 32'h1);
+    reg_read(6'h01);
+    reg_flush();
+  endtask
+
+  task automatic test_b0();
+    longint first;
+    longint last;
+    longint restores;
+    longint suppressed;
+    longint repaired;
+
+    restore_series("held cycle of a single restore", '{0}, '{0}, ".....00.....");
+    restore_series("new restore in the held cycle", '{0, 0}, '{0, 1}, ".....011....");
+    restore_series("second restore right after the held cycle", '{0, 0}, '{0, 2}, ".....0011...");
+    restore_series("second restore a cycle after the held cycle", '{0, 0}, '{0, 3}, ".....00.11..");
+    restore_series("restores on every cycle", '{0, 0, 0, 0}, '{0, 1, 2, 3}, ".....01233..");
+
+    phase("restores on every cycle, long chain");
+    drain();
+    fill_blocks(40, 3);
+    restore_chain(100, 0, first, last, restores);
+    if (restores != last - first + 1)
+      fail($sformatf("%0d restores in %0d cycles of a back-to-back chain", restores, last - first + 1));
+    reg_read(6'h06);
+    reg_flush();
+
+    clk_reset_in_restore(6);
+    clk_reset_in_restore(5);
+    reg_reset_in_held_cycle();
+
+    // Bit 2 of CONTROL reads back on its own and beside count_enable and clear
+    phase("CONTROL bit 2 read-back");
+    drain();
+    reg_write_word(6'h01, 32'h4);
+    reg_read(6'h01);
+    reg_write_word(6'h01, 32'hffff_fff9);
+    reg_read(6'h01);
+    reg_write_word(6'h01, 32'h7);
+    reg_read(6'h01);
+    for (int address = 3; address <= 8; address++)
+      reg_read(6'(address));
+    reg_flush();
+
+    phase("loop repair suppressed, then repaired again");
+    loop_restore(4'h0);
+    reg_write_word(6'h01, 32'h1);
+    reg_read(6'h01);
+    reg_flush();
+    loop_restore(4'hf);
+
+    // Set and clear bit 2 while restores leave
+    phase("CONTROL bit 2 set and cleared under traffic");
+    suppressed = stat_loop_suppressed;
+    repaired = stat_loop_repaired;
+    k_alloc_pct = 80;
+    k_hold_pct = 90;
+    k_branches = 1;
+    k_resolve_pct = 70;
+    k_mispredict_permille = 150;
+    k_oldest_first = 1'b0;
+    traffic_mode = T_RANDOM;
+    for (int n = 0; n < 10; n++) begin
+      reg_write_word(6'h01, n % 2 == 0 ? 32'h5 : 32'h1);
+      reg_read(6'h01);
+      reg_read(6'h06);
+      reg_push(R_WAIT, '0, '0, 25);
+    end
+    reg_flush();
+    drain();
+    phase($sformatf("%0d restores with loop repair suppressed, %0d repaired",
+                    stat_loop_suppressed - suppressed, stat_loop_repaired - repaired));
+    if (stat_loop_suppressed == suppressed || stat_loop_repaired == repaired)
+      fail("traffic did not restore both with bit 2 set and with it clear");
+  endtask
+
   // Rebuild vectors from the reference model
   logic [1423:0] vectors [VECTOR_LIMIT];
 
@@ -2853,6 +3138,7 @@
       "fill": test_fill();
       "random": test_random();
       "vectors": test_vectors();
+      "b0": test_b0();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     reg_random = 1'b0;
