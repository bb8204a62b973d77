diff --git a/tb/hie_tb.sv b/tb/hie_tb.sv
index b512cea..ef9f93e 100644
--- a/tb/hie_tb.sv
+++ b/tb/hie_tb.sv
@@ -1429,16 +1429,46 @@ module hie_tb;
     logic raw_sel;
     logic [1:0] raw_trans;
     bit raw_stall;
+    bit follows;
   endclass
 
   ahb_request_c ahb_requests [$];
   ahb_request_c ahb_current;
+  ahb_request_c ahb_next;
   int ahb_state = 0;
   int ahb_step = 0;
   bit ahb_error_first = 0;
 
-  // one request at a time; a request made between two rising edges goes on
-  // the bus after the first of them and is sampled at the second
+  // Called at the edge that takes the current address phase. A request
+  // marked to follow drives its own address phase during this data phase.
+  task automatic ahb_data_phase();
+    if (ahb_requests.size() != 0 && ahb_requests[0].follows) begin
+      ahb_next = ahb_requests.pop_front();
+      ahb_next.rdata = 'x;
+      ahb_next.resp = AHB_DROPPED;
+      ahb_sel <= 1'b1;
+      ahb_trans <= 2'b10;
+      ahb_addr <= ahb_next.address;
+      ahb_write <= ahb_next.write;
+      ahb_size <= ahb_next.size;
+      ahb_burst <= 3'(rnd(S_AHB));
+      ahb_prot <= 4'(rnd(S_AHB));
+    end else begin
+      ahb_sel <= chance(S_AHB, 30);
+      ahb_trans <= 2'b00;
+      ahb_addr <= 12'(rnd(S_AHB));
+      ahb_write <= chance(S_AHB, 50);
+    end
+    ahb_wdata <= ahb_current.wdata;
+    ahb_dphase <= 1'b1;
+    ahb_step = 0;
+    ahb_error_first = 0;
+    ahb_state = 2;
+  endtask
+
+  // one request at a time, or two back to back; a request made between two
+  // rising edges goes on the bus after the first of them and is sampled at
+  // the second
   always @(posedge hclk) begin : ahb_master
     if (hresetn !== 1'b1) begin
       if (ahb_current != null) begin
@@ -1446,6 +1476,11 @@ module hie_tb;
         ahb_current.done = 1;
         ahb_current = null;
       end
+      if (ahb_next != null) begin
+        ahb_next.resp = AHB_DROPPED;
+        ahb_next.done = 1;
+        ahb_next = null;
+      end
       ahb_state = 0;
       ahb_sel <= 1'b0;
       ahb_trans <= 2'b00;
@@ -1456,6 +1491,8 @@ module hie_tb;
         0: begin
           if (ahb_requests.size() != 0) begin
             ahb_current = ahb_requests.pop_front();
+            if (ahb_current.follows)
+              fail($sformatf("bench: the access to %h meant to follow another went alone", ahb_current.address));
             ahb_current.rdata = 'x;
             ahb_current.resp = AHB_DROPPED;
             ahb_addr <= ahb_current.address;
@@ -1478,17 +1515,8 @@ module hie_tb;
           end
         end
         1: begin
-          if (ahb_ready === 1'b1) begin
-            ahb_sel <= chance(S_AHB, 30);
-            ahb_trans <= 2'b00;
-            ahb_addr <= 12'(rnd(S_AHB));
-            ahb_write <= chance(S_AHB, 50);
-            ahb_wdata <= ahb_current.wdata;
-            ahb_dphase <= 1'b1;
-            ahb_step = 0;
-            ahb_error_first = 0;
-            ahb_state = 2;
-          end
+          if (ahb_ready === 1'b1)
+            ahb_data_phase();
         end
         2: begin
           if (ahb_readyout === 1'b1) begin
@@ -1501,12 +1529,18 @@ module hie_tb;
             if (ahb_current.resp == AHB_OKAY && !ahb_current.write && $isunknown(ahb_current.rdata))
               fail($sformatf("read data unknown at %h", ahb_current.address));
             ahb_waits_last = ahb_step;
-            ahb_sel <= 1'b0;
-            ahb_trans <= 2'b00;
-            ahb_dphase <= 1'b0;
             ahb_current.done = 1;
-            ahb_current = null;
-            ahb_state = 0;
+            if (ahb_next != null) begin
+              ahb_current = ahb_next;
+              ahb_next = null;
+              ahb_data_phase();
+            end else begin
+              ahb_sel <= 1'b0;
+              ahb_trans <= 2'b00;
+              ahb_dphase <= 1'b0;
+              ahb_current = null;
+              ahb_state = 0;
+            end
           end else begin
             if (ahb_error_first)
               fail($sformatf("ERROR response at %h longer than two cycles", ahb_current.address));
@@ -1589,6 +1623,9 @@ module hie_tb;
 
   class test_c;
 
+    int after_reset_writes = 0;
+    int after_reset_refused = 0;
+
     // command issue
     task automatic issue(cmd_c c);
       while (free_tags.size() == 0 || send_q.size() >= send_depth)
@@ -1696,6 +1733,36 @@ module hie_tb;
         fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
     endtask
 
+    task automatic write_expect(logic [11:0] address, logic [31:0] data, int expected, string what);
+      logic [31:0] unused;
+      int resp;
+      ahb_access(1, address, data, 3'd2, unused, resp);
+      if (resp != expected)
+        fail($sformatf("%s: write of %h to %h answered %0d, expected %0d", what, data, address, resp, expected));
+    endtask
+
+    // two writes, the address phase of the second in the data phase of the
+    // first; returns when the first has completed
+    task automatic write_pair(logic [11:0] first_address, logic [31:0] first_data,
+                              logic [11:0] second_address, logic [31:0] second_data,
+                              output ahb_request_c first, output ahb_request_c second);
+      first = new;
+      first.write = 1;
+      first.address = first_address;
+      first.wdata = first_data;
+      first.size = 3'd2;
+      second = new;
+      second.write = 1;
+      second.address = second_address;
+      second.wdata = second_data;
+      second.size = 3'd2;
+      second.follows = 1;
+      ahb_requests.push_back(first);
+      ahb_requests.push_back(second);
+      while (!first.done)
+        @(posedge hclk);
+    endtask
+
     // The sensor model counts its rising edges from 0 in code[11:6], as the
     // testbench does in sns_edges, so the age of every valid code is known.
     task automatic read_code(output logic [31:0] data);
@@ -1743,9 +1810,13 @@ module hie_tb;
     endtask
 
     task automatic enable();
-      longint start;
       enable_requested = 1;
       reg_write(R_CTRL, 32'h1);
+      wait_enabled();
+    endtask
+
+    task automatic wait_enabled();
+      longint start;
       start = cyc;
       while (cmd_ready !== 1'b1) begin
         @(posedge clk);
@@ -1799,6 +1870,89 @@ module hie_tb;
         enable();
     endtask
 
+    // hash settings written in the transfer right after the one that sets or
+    // clears CTRL.ENABLE
+    task automatic enable_then_write(logic [11:0] address, logic [31:0] data);
+      ahb_request_c first;
+      ahb_request_c second;
+      logic [31:0] previous;
+      reg_read(address, previous);
+      enable_requested = 1;
+      write_pair(R_CTRL, 32'h1, address, data, first, second);
+      while (!second.done)
+        @(posedge hclk);
+      if (first.resp != AHB_OKAY)
+        fail($sformatf("CTRL.ENABLE set with a write that answered %0d", first.resp));
+      if (second.resp != AHB_ERROR)
+        fail($sformatf("write of %h to %h right after CTRL.ENABLE was set answered %0d, expected ERROR",
+                       data, address, second.resp));
+      reg_expect(address, '1, previous, "hash setting written right after CTRL.ENABLE was set");
+      wait_enabled();
+    endtask
+
+    task automatic disable_then_write(logic [11:0] address, logic [31:0] data, logic [31:0] mask);
+      ahb_request_c first;
+      ahb_request_c second;
+      write_pair(R_CTRL, 32'h0, address, data, first, second);
+      enable_requested = 0;
+      enable_drop_cycle = cyc + 8;
+      while (!second.done)
+        @(posedge hclk);
+      if (first.resp != AHB_OKAY)
+        fail($sformatf("CTRL.ENABLE cleared with a write that answered %0d", first.resp));
+      if (second.resp != AHB_OKAY)
+        fail($sformatf("write of %h to %h right after CTRL.ENABLE was cleared answered %0d, expected OKAY",
+                       data, address, second.resp));
+      reg_expect(address, '1, data & mask, "hash setting written right after CTRL.ENABLE was cleared");
+    endtask
+
+    // The first access after a core reset may reach the bridge before its core
+    // side has seen the request line low, and then answers ERROR. The write is
+    // repeated until it answers OKAY, which it can do only if CTRL.ENABLE came
+    // out of the reset at 0. The three hash settings take turns.
+    task automatic write_after_core_reset();
+      logic [11:0] address;
+      logic [31:0] data;
+      logic [31:0] unused;
+      int resp;
+      int tries;
+      case (after_reset_writes % 3)
+        0: address = R_SEED_LO;
+        1: address = R_SEED_HI;
+        default: address = R_HASH_FIELDS;
+      endcase
+      data = rnd(S_TEST);
+      if (address == R_HASH_FIELDS)
+        data &= 32'h003F_3F3F;
+      after_reset_writes++;
+      tries = 0;
+      resp = AHB_ERROR;
+      while (resp == AHB_ERROR && tries < 8) begin
+        ahb_access(1, address, data, 3'd2, unused, resp);
+        tries++;
+      end
+      if (resp != AHB_OKAY)
+        fail($sformatf("write of %h to %h after the core reset answered %0d after %0d tries", data, address, resp, tries));
+      if (tries > 1)
+        after_reset_refused++;
+      reg_expect(address, '1, data, "hash setting written in the first cycle after the core reset");
+    endtask
+
+    // core_reset_pulse releases rst_n (low_cycles + 0.12) clk periods after it
+    // falls. The write is queued just under one hclk period (4 ns) before that,
+    // so that its address phase is sampled at the first hclk edge after the
+    // release.
+    task automatic core_reset_then_write(int low_cycles);
+      fork
+        core_reset_pulse(low_cycles);
+        begin
+          @(negedge rst_n);
+          #((low_cycles + 0.12) * clk_period - 3.95);
+          write_after_core_reset();
+        end
+      join
+    endtask
+
     task automatic check_counts(string what);
       logic [31:0] data;
       reg_read(R_OCCUPANCY, data);
@@ -2323,7 +2477,7 @@ module hie_tb;
     endtask
 
     task automatic restart_core(logic [63:0] seed, int low_cycles);
-      core_reset_pulse(low_cycles);
+      core_reset_then_write(low_cycles);
       wait_clear();
       configure(seed, FIELDS_RESET);
       enable();
@@ -2477,14 +2631,19 @@ module hie_tb;
       wait_idle();
       restored = rnd64(S_TEST);
       fields = 24'h05_2B3D;
-      core_reset_pulse(6);
-      model.cfg_seed = restored;
-      model.cfg_fields = fields;
-      key = model.random_key(20);
-      while (model.home_of(key, 20) == home_with(key, 20, '0, FIELDS_RESET))
-        key = model.random_key(20);
-      held = model.make_cmd(OP_PUT, key, 20);
-      issue(held);
+      fork
+        core_reset_then_write(6);
+        begin
+          @(posedge rst_n);
+          model.cfg_seed = restored;
+          model.cfg_fields = fields;
+          key = model.random_key(20);
+          while (model.home_of(key, 20) == home_with(key, 20, '0, FIELDS_RESET))
+            key = model.random_key(20);
+          held = model.make_cmd(OP_PUT, key, 20);
+          issue(held);
+        end
+      join
       wait_clear();
       configure(restored, fields);
       wait_cycles(40);
@@ -2492,9 +2651,9 @@ module hie_tb;
         fail("command taken after the core reset before CTRL.ENABLE was set");
       enable();
       wait_done(held, 2000, "command held through the core reset");
-      reg_write(R_SEED_LO, ~restored[31:0]);
-      reg_write(R_SEED_HI, ~restored[63:32]);
-      reg_write(R_HASH_FIELDS, {8'd0, FIELDS_RESET});
+      write_expect(R_SEED_LO, ~restored[31:0], AHB_ERROR, "seed low while enabled after the core reset");
+      write_expect(R_SEED_HI, ~restored[63:32], AHB_ERROR, "seed high while enabled after the core reset");
+      write_expect(R_HASH_FIELDS, {8'd0, FIELDS_RESET}, AHB_ERROR, "HASH_FIELDS while enabled after the core reset");
       reg_expect(R_SEED_LO, '1, restored[31:0], "seed low written while enabled after the core reset");
       reg_expect(R_SEED_HI, '1, restored[63:32], "seed high written while enabled after the core reset");
       reg_expect(R_HASH_FIELDS, '1, {8'd0, fields}, "HASH_FIELDS written while enabled after the core reset");
@@ -2680,7 +2839,7 @@ module hie_tb;
       for (int index = 0; index < 8; index++)
         get(catalogue[index].key, catalogue[index].length);
       wait_idle();
-      core_reset_pulse(5);
+      core_reset_then_write(5);
       configure(seed, FIELDS_RESET);
       first_after = model.make_cmd(OP_PUT, model.random_key(40), 40);
       issue(first_after);
@@ -2754,6 +2913,8 @@ module hie_tb;
       reset_before_enable(seed);
       reset_before_fill_beat(seed);
       reset_under_access(seed);
+      $display("hash settings written in the first cycle after a core reset: %0d, %0d of them answered ERROR first",
+               after_reset_writes, after_reset_refused);
     endtask
 
     task automatic background_traffic();
@@ -2840,6 +3001,20 @@ module hie_tb;
       reg_write(R_IRQ_ENABLE, 32'h7F);
       reg_expect(R_IRQ_ENABLE, '1, 32'h7F, "write in the first cycle after the AHB reset");
       clear_irq(32'h7F);
+
+      // hash settings across the AHB reset, which keeps CTRL.ENABLE
+      fork
+        ahb_access(1, R_SEED_HI, ~model.cfg_seed[63:32], 3'd2, data, resp);
+        begin
+          repeat (2) @(posedge hclk);
+          ahb_reset_pulse();
+        end
+      join
+      reg_expect(R_SEED_HI, '1, model.cfg_seed[63:32], "seed high after a write cut by the AHB reset");
+      repeat (2) @(posedge hclk);
+      ahb_reset_pulse();
+      write_expect(R_HASH_FIELDS, {8'd0, ~model.cfg_fields}, AHB_ERROR, "HASH_FIELDS in the first cycle after the AHB reset");
+      reg_expect(R_HASH_FIELDS, '1, {8'd0, model.cfg_fields & 24'h3F3F3F}, "HASH_FIELDS after a write refused after the AHB reset");
       reg_write(R_IRQ_ENABLE, 32'h0);
       reg_write(R_THRESHOLD, 32'h7FFF);
 
@@ -4328,16 +4503,28 @@ module hie_tb;
       if (!(data[31] && data[5:0] == 6'h0B))
         fail($sformatf("SENSOR_CODE %h does not show the trim written 20 sensor periods earlier", data));
 
+      // each hash setting right after CTRL.ENABLE is set, then right after it
+      // is cleared
+      for (int index = 1; index < 4; index++) begin
+        enable_then_write(rw_address[index], rnd(S_TEST));
+        disable_then_write(rw_address[index], rnd(S_TEST), rw_mask[index]);
+      end
+
       // hash settings locked while enabled
       seed = rnd64(S_TEST);
       configure(seed, 24'h05_2B3D);
       enable();
-      reg_write(R_SEED_LO, ~seed[31:0]);
-      reg_write(R_SEED_HI, ~seed[63:32]);
-      reg_write(R_HASH_FIELDS, 32'h0000_0B00);
+      write_expect(R_SEED_LO, ~seed[31:0], AHB_ERROR, "seed low while enabled");
+      write_expect(R_SEED_HI, ~seed[63:32], AHB_ERROR, "seed high while enabled");
+      write_expect(R_HASH_FIELDS, 32'h0000_0B00, AHB_ERROR, "HASH_FIELDS while enabled");
       reg_expect(R_SEED_LO, '1, seed[31:0], "seed low written while enabled");
       reg_expect(R_SEED_HI, '1, seed[63:32], "seed high written while enabled");
       reg_expect(R_HASH_FIELDS, '1, 32'h05_2B3D, "HASH_FIELDS written while enabled");
+      reg_write(R_IRQ_ENABLE, 32'hA5);
+      reg_expect(R_IRQ_ENABLE, '1, 32'hA5, "IRQ_ENABLE written while enabled");
+      reg_write(R_IRQ_ENABLE, 32'h0);
+      reg_write(R_SPILL_RANGE, 32'h0123_0456);
+      reg_expect(R_SPILL_RANGE, '1, 32'h0123_0456, "SPILL_RANGE written while enabled");
       for (int index = 0; index < 40; index++) begin
         data = 32'(random_length(S_TEST));
         put(key_in(int'(data), urange(S_TEST, 0, 7) * 256 + 17, -1), int'(data));
diff --git a/tb/unit/ahb_tb.sv b/tb/unit/ahb_tb.sv
index 1ce2b5e..7b8c572 100644
--- a/tb/unit/ahb_tb.sv
+++ b/tb/unit/ahb_tb.sv
@@ -441,6 +441,26 @@ module ahb_tb;
     check($sformatf("write %h response", addr), 32'(resp), 32'(OKAY));
   endtask
 
+  task automatic write_error(logic [11:0] addr, logic [31:0] wdata);
+    logic [31:0] rdata;
+    logic        resp;
+    single(addr, 1'b1, wdata, rdata, resp);
+    check($sformatf("write %h response", addr), 32'(resp), 32'(ERROR));
+  endtask
+
+  // a write of CTRL and a second write in the next address phase
+  task automatic write_after_ctrl(logic [31:0] ctrl, logic [11:0] addr, logic [31:0] wdata);
+    transfers.delete();
+    transfers.push_back(make_transfer(A_CTRL, 1'b1, ctrl));
+    transfers.push_back(make_transfer(addr, 1'b1, wdata));
+    run_transfers();
+    check("CTRL write response", 32'(transfers[0].resp), 32'(OKAY));
+    check($sformatf("write %h after CTRL %h response", addr, ctrl), 32'(transfers[1].resp), 32'(ctrl[0] ? ERROR : OKAY));
+    model_write(1, ctrl);
+    model_write(int'(addr[5:2]), wdata);
+    read_expect(addr, model[addr[5:2]]);
+  endtask
+
   task automatic read_expect(logic [11:0] addr, logic [31:0] want);
     logic [31:0] rdata;
     logic        resp;
@@ -648,9 +668,9 @@ module ahb_tb;
     model_write(1, 32'hFFFF_FFFF);
     read_expect(A_CTRL, 32'd1);
     check("enable output", 32'(enable), 32'd1);
-    write_ok(A_HASH_SEED_LO, ~model[5]);
-    write_ok(A_HASH_SEED_HI, ~model[6]);
-    write_ok(A_HASH_FIELDS, ~model[7]);
+    write_error(A_HASH_SEED_LO, ~model[5]);
+    write_error(A_HASH_SEED_HI, ~model[6]);
+    write_error(A_HASH_FIELDS, ~model[7]);
     read_expect(A_HASH_SEED_LO, model[5]);
     read_expect(A_HASH_SEED_HI, model[6]);
     read_expect(A_HASH_FIELDS, model[7]);
@@ -662,6 +682,14 @@ module ahb_tb;
     write_ok(A_HASH_SEED_LO, 32'hA5A5_0001);
     model_write(5, 32'hA5A5_0001);
     read_expect(A_HASH_SEED_LO, 32'hA5A5_0001);
+
+    // each hash setting right after CTRL.ENABLE is set and right after it is cleared
+    for (int word = 5; word <= 7; word++) begin
+      write_after_ctrl(32'd1, 12'(4 * word), random32());
+      write_after_ctrl(32'd0, 12'(4 * word), random32());
+    end
+    check_true("seed output after the writes behind CTRL", hash_seed === {model[6], model[5]});
+    check("fields output after the writes behind CTRL", {10'd0, sig_offset, 2'd0, bucket_offset, 2'd0, bank_offset}, model[7]);
   endtask
 
   task automatic test_pipelined();
