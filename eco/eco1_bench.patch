--- a/model/pcl_model.sv
+++ b/model/pcl_model.sv
@@ -43,6 +43,28 @@
   } result_t;
 
   // ----------------------------------------------------------------------
+  // Register block revision
+  // ----------------------------------------------------------------------
+  // In revision 0 (release 1.0) a transfer to an offset without a register
+  // reads 0, ignores a write and is answered OKAY. In revision 1 (release
+  // 1.1) it is answered ERROR and writes and commits nothing. INFO holds
+  // the revision in bits [7:4].
+  localparam int REVISION   = 1;
+  localparam int INFO_INDEX = 11;
+
+  function automatic bit offset_mapped(bit [11:0] addr);
+    return addr[11:2] <= INFO_INDEX;
+  endfunction
+
+  function automatic bit unmapped_refused(int revision);
+    return revision >= 1;
+  endfunction
+
+  function automatic bit [31:0] info_word(int revision);
+    return {24'd0, 4'(revision), 4'(HIT_STAGES)};
+  endfunction
+
+  // ----------------------------------------------------------------------
   // Commit decoding
   // ----------------------------------------------------------------------
   function automatic bit target_refused(bit [31:0] target);
--- a/tb/pcl_tb.sv
+++ b/tb/pcl_tb.sv
@@ -1037,6 +1037,8 @@
       return;
     if (x.size != WORD)
       expect_resp = ERROR;
+    else if (!offset_mapped(x.addr))
+      expect_resp = unmapped_refused(REVISION) ? ERROR : OKAY;
     else if (x.write && x.addr == COMMIT_ADDR)
       expect_resp = commit_expect(x);
     else
@@ -1048,6 +1050,10 @@
                      x.resp ? "ERROR" : "OKAY"));
       return;
     end
+    if (!offset_mapped(x.addr) && x.waits != 0) begin
+      fail($sformatf("%s %h answered after %0d wait states", x.write ? "write" : "read", x.addr, x.waits));
+      return;
+    end
     if (x.resp)
       return;
 
@@ -1078,8 +1084,8 @@
     end else if (x.addr == STATUS_ADDR)
       status_check(x);
     else if (x.addr == INFO_ADDR) begin
-      if (x.rdata !== HIT_STAGES)
-        fail($sformatf("INFO reads %h", x.rdata));
+      if (x.rdata !== info_word(REVISION))
+        fail($sformatf("INFO reads %h, expected %h", x.rdata, info_word(REVISION)));
     end else if (x.rdata !== 32'd0)
       fail($sformatf("offset %h reads %h", x.addr, x.rdata));
   endfunction
@@ -1105,6 +1111,33 @@
     return x;
   endfunction
 
+  function bit [11:0] unmapped_offset();
+    return {10'(INFO_INDEX + 1 + test_random.below(1023 - INFO_INDEX)), 2'b00};
+  endfunction
+
+  // Unmapped offset whose index bits [3:0] are those of a register
+  function bit [11:0] unmapped_alias(bit [11:0] addr);
+    return {addr[11:2] + 10'(16 * (1 + test_random.below(63))), 2'b00};
+  endfunction
+
+  function ahb_xfer unmapped_xfer(bit write, bit [11:0] addr);
+    return write ? new_write(addr, test_random.word32()) : new_read(addr);
+  endfunction
+
+  // Read or write of a register other than COMMIT, or a read of COMMIT
+  function ahb_xfer mapped_xfer(bit write);
+    bit [11:0] addr;
+    case (test_random.below(5))
+      0, 1:    addr = STAGE_ADDR + 4 * test_random.below(8);
+      2:       addr = TARGET_ADDR;
+      3:       addr = STATUS_ADDR;
+      default: addr = INFO_ADDR;
+    endcase
+    if (!write)
+      return new_read(test_random.chance(20) ? COMMIT_ADDR : addr);
+    return new_write(addr, test_random.word32());
+  endfunction
+
   task automatic bus_wait(ahb_xfer x);
     while (!x.done)
       @(posedge hclk);
@@ -1443,13 +1476,21 @@
   // Register and protocol checks
   // ======================================================================
   task automatic check_registers();
-    ahb_xfer   x;
-    ahb_xfer   y;
-    bit [31:0] data;
-    bit [31:0] saved;
-    bit [11:0] offsets [7] = '{12'h030, 12'h034, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
-    bit [2:0]  sizes [6]   = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b101, 3'b111};
-    bit [2:0]  size;
+    ahb_xfer     x;
+    ahb_xfer     y;
+    ahb_xfer     ahead;
+    ahb_xfer     middle;
+    ahb_xfer     behind;
+    ahb_xfer     first;
+    ahb_xfer     waiting;
+    bit [31:0]   data;
+    bit [31:0]   saved;
+    bit [11:0]   addr;
+    table_word_t word;
+    bit [11:0]   offsets [12] = '{12'h030, 12'h034, 12'h040, 12'h064, 12'h100, 12'h420, 12'h7FC, 12'h800,
+                                  12'h828, 12'hC2C, 12'hFE4, 12'hFFC};
+    bit [2:0]    sizes [6]   = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b101, 3'b111};
+    bit [2:0]    size;
 
     // Staging and TARGET read back, also right behind the write
     for (int w = 0; w < 8; w++) begin
@@ -1465,11 +1506,72 @@
     reg_read(COMMIT_ADDR, data);
     reg_read(STATUS_ADDR, data);
 
-    // Unmapped offsets read zero and take no write
+    // Unmapped offsets, some with the low index bits of a register
     foreach (offsets[k]) begin
       bus_queue.push_back(new_write(offsets[k], test_random.word32()));
       bus_run(new_read(offsets[k]));
     end
+
+    // Unmapped transfers back to back with registers, each direction on
+    // each side
+    for (int k = 0; k < 16; k++) begin
+      ahead  = mapped_xfer(k[0]);
+      middle = unmapped_xfer(k[1], k[3] ? unmapped_alias(ahead.addr) : unmapped_offset());
+      addr   = k[3] ? ahead.addr : mapped_xfer(0).addr;
+      behind = k[2] && addr != COMMIT_ADDR ? new_write(addr, test_random.word32()) : new_read(addr);
+      bus_queue.push_back(ahead);
+      bus_queue.push_back(middle);
+      bus_run(behind);
+      if (middle.addr_time != ahead.done_time || behind.addr_time != middle.done_time)
+        fail($sformatf("transfers around offset %h were not back to back", middle.addr));
+    end
+
+    // Unmapped transfers before and behind a COMMIT that waits for BUSY,
+    // and behind a staging write that waits for the copy
+    for (int k = 0; k < 4; k++) begin
+      word = action_word(test_random.below(PARTS), test_random.below(RULES), test_random.word64());
+      stage_word(word);
+      first   = new_write(COMMIT_ADDR, test_random.word32());
+      ahead   = unmapped_xfer(k[0], unmapped_alias(COMMIT_ADDR));
+      waiting = new_write(COMMIT_ADDR, test_random.word32());
+      behind  = unmapped_xfer(k[1], unmapped_alias(COMMIT_ADDR));
+      bus_queue.push_back(first);
+      bus_queue.push_back(ahead);
+      bus_queue.push_back(waiting);
+      bus_run(behind);
+      if (waiting.waits == 0)
+        fail("COMMIT right behind an accepted COMMIT got no wait state");
+      if (ahead.addr_time != first.done_time || waiting.addr_time != ahead.done_time ||
+          behind.addr_time != waiting.done_time)
+        fail("transfers around a waiting COMMIT were not back to back");
+      waiting = new_write(STAGE_ADDR + 4 * k, test_random.word32());
+      behind  = unmapped_xfer(k[0], unmapped_alias(waiting.addr));
+      bus_queue.push_back(new_write(COMMIT_ADDR, test_random.word32()));
+      bus_queue.push_back(waiting);
+      bus_queue.push_back(behind);
+      bus_run(new_read(waiting.addr));
+      if (behind.addr_time != waiting.done_time)
+        fail("transfer behind a waiting staging write was not back to back");
+      wait_not_busy();
+    end
+
+    // Each register's offset with one index bit from 3 to 9 inverted,
+    // written and read, then the register itself. A commit from such a
+    // write would show in BUSY.
+    stage_word(action_word(test_random.below(PARTS), test_random.below(RULES), test_random.word64()));
+    wait_not_busy();
+    for (int b = 3; b < 10; b++)
+      for (int r = 0; r <= INFO_INDEX; r++) begin
+        addr = {10'(r) ^ 10'(1 << b), 2'b00};
+        if (offset_mapped(addr))
+          continue;
+        bus_queue.push_back(new_write(addr, test_random.word32()));
+        bus_queue.push_back(new_read(addr));
+        x = new_read(4 * r == COMMIT_ADDR ? STATUS_ADDR : 12'(4 * r));
+        bus_run(x);
+        if (4 * r == COMMIT_ADDR && x.rdata[0])
+          fail($sformatf("BUSY set by a write to offset %h", addr));
+      end
     for (int w = 0; w < 8; w++)
       bus_run(new_read(STAGE_ADDR + 4 * w, test_random.below(2)));
     bus_run(new_read(TARGET_ADDR));
@@ -1563,6 +1665,7 @@
         cover_actions(8);
       else begin
         reg_write(STAGE_ADDR + 4 * test_random.below(8), test_random.word32());
+        bus_queue.push_back(unmapped_xfer(test_random.chance(50), unmapped_offset()));
         bus_run(new_read(INFO_ADDR));
       end
       bus_cycles(test_random.below(40));
@@ -1616,6 +1719,9 @@
     int          side;
     bit [31:0]   status;
     table_word_t word;
+    ahb_xfer     first;
+    ahb_xfer     stage;
+    ahb_xfer     check;
 
     build_rules(8, 20, 4, 0);
     load_tables();
@@ -1657,6 +1763,31 @@
       core_cycles(40);
     end
 
+    // Unmapped writes from S+1 to S+4 of rst_n rising: nothing written
+    // and no commit started
+    for (int k = 0; k < 4; k++) begin
+      fork
+        core_reset(10 + 3 * k);
+        begin
+          while (rst_n)
+            @(posedge hclk);
+          while (!rst_n)
+            @(posedge hclk);
+          bus_cycles(k);
+          first = new_write(unmapped_alias(COMMIT_ADDR), test_random.word32());
+          stage = new_write(unmapped_alias(STAGE_ADDR + 4 * k), ~stage_shadow[k]);
+          check = new_read(STATUS_ADDR);
+          bus_queue.push_back(first);
+          bus_queue.push_back(stage);
+          bus_queue.push_back(check);
+          bus_run(new_read(STAGE_ADDR + 4 * k));
+          if (check.rdata[0])
+            fail("BUSY set after a write to an unmapped offset as rst_n ended");
+        end
+      join
+      core_cycles(40);
+    end
+
     // Short resets and commits between sparse keys
     traffic(12, 1, 80);
     for (int k = 0; k < 12; k++) begin
@@ -1725,27 +1856,38 @@
     traffic(100, 1, 95);
     core_cycles(60);
 
-    // Reset alone; staging kept, transfers offered in reset ignored
-    for (int k = 0; k < 3; k++) begin
+    // Reset alone; staging kept, transfers offered in reset ignored. The
+    // first access after it is a STAGE0 read or an unmapped transfer.
+    for (int k = 0; k < 5; k++) begin
       reg_write(STAGE_ADDR, test_random.word32());
       saved = stage_shadow[0];
       x = new_write(STAGE_ADDR, ~saved);
       x.in_reset = 1;
+      case (k)
+        0:       first = new_read(STAGE_ADDR);
+        1:       first = new_write(unmapped_alias(STAGE_ADDR), ~saved);
+        2:       first = new_read(unmapped_offset());
+        3:       first = new_write(unmapped_alias(COMMIT_ADDR), ~saved);
+        default: first = new_read(unmapped_alias(INFO_ADDR));
+      endcase
       fork
-        bus_reset(6 + 5 * k);
+        bus_reset(6 + 5 * (k % 3));
         begin
           bus_cycles(1);
           bus_queue.push_back(x);
           x = new_write(COMMIT_ADDR, 0);
           x.in_reset = 1;
           bus_queue.push_back(x);
+          bus_queue.push_back(first);
           x = new_read(STAGE_ADDR);
           bus_queue.push_back(x);
         end
       join
       bus_wait(x);
-      if (x.addr_time - bus_rise_time > (BUS_RELEASE + 1) * hclk_period)
+      if (first.addr_time - bus_rise_time > (BUS_RELEASE + 1) * hclk_period)
         fail("the first access after hresetn was not in the first cycle allowed");
+      if (x.addr_time != first.done_time)
+        fail("the second access after hresetn did not follow the first at once");
       if (x.rdata !== saved)
         fail("staging register changed by hresetn or by a write in reset");
       core_cycles(80);
