diff -ruN a/tb/gpf_ref_model.sv b/tb/gpf_ref_model.sv
--- a/tb/gpf_ref_model.sv	2026-12-25 15:23:37.436163148 +0000
+++ b/tb/gpf_ref_model.sv	2026-12-25 15:23:37.440600862 +0000
@@ -354,8 +354,17 @@
       bad_ack_count = 0;
     endfunction
 
+    // A context's number is {host, domain}, with a domain field of ceil(log2 D) bits, so where
+    // D is not a power of two the numbers of domains D and above belong to no context.
+    function int domain_slots();
+      int slots;
+      slots = 1;
+      while (slots < domains) slots = slots * 2;
+      return slots;
+    endfunction
+
     function int ctx_of(int host, int domain);
-      return host * domains + domain;
+      return host * domain_slots() + domain;
     endfunction
 
     function epoch_record epoch_of(int ctx, longint epoch);
diff -ruN a/tb/gpf_tb.sv b/tb/gpf_tb.sv
--- a/tb/gpf_tb.sv	2026-12-25 15:23:37.435416807 +0000
+++ b/tb/gpf_tb.sv	2026-12-25 15:23:37.440231289 +0000
@@ -1598,8 +1598,8 @@
       int media_before;
       longint target;
       host_item barrier;
-      owner = 0;
-      other = 1 * domains + 3;
+      owner = model.ctx_of(0, 0);
+      other = model.ctx_of(1, 3);
       media_profile(100, 2, 8);
 
       held_ack_ctx = owner;
@@ -1863,7 +1863,7 @@
         for (int i = 0; i < (b == 0 ? 1 : 4); i++) void'(push_write(3, 3, fresh_addr(b, SETS - 1)));
         late_barrier = push_barrier(3, 3);
         wait_quiet(8000, "last set beside two flushing contexts");
-        late_ctx = 3 * domains + 3;
+        late_ctx = model.ctx_of(3, 3);
         late_done = -1;
         foreach (model.completed_barriers[i]) begin
           if (model.completed_barriers[i].ctx == late_ctx && model.completed_barriers[i].accept_edge == late_barrier.last_edge) late_done = model.completed_barriers[i].completion_edge;
@@ -1888,7 +1888,7 @@
 
       // E live epochs with slow media
       media_profile(100, 400, 450);
-      ctx = 1 * domains + 2;
+      ctx = model.ctx_of(1, 2);
       for (int i = 0; i < live_limit + 2; i++) begin
         void'(push_write(1, 2, random_addr()));
         void'(push_barrier(1, 2));
@@ -2222,7 +2222,7 @@
       media_mark = media_line_hosts.size();
       if (low < high) begin
         for (int h = 0; h < HOSTS; h++) barriers[h] = push_barrier(h, 2);
-        for (int h = 0; h < HOSTS; h++) wait_completion(barriers[h], h * domains + 2, 3000, "copy order");
+        for (int h = 0; h < HOSTS; h++) wait_completion(barriers[h], model.ctx_of(h, 2), 3000, "copy order");
         media_mark = media_line_hosts.size();
         for (int h = 0; h < HOSTS; h++) begin
           for (int s = 0; s < SETS; s++) void'(push_write(h, 0, shared_addrs[h][s]));
@@ -2237,7 +2237,7 @@
         barriers[h] = push_barrier(h, 1);
       end
       for (int h = 0; h < HOSTS; h++) begin
-        wait_completion(barriers[h], h * domains + 1, 6000, $sformatf("copy order (ways %0d and %0d), a line that met another domain's copies", low, high));
+        wait_completion(barriers[h], model.ctx_of(h, 1), 6000, $sformatf("copy order (ways %0d and %0d), a line that met another domain's copies", low, high));
       end
       for (int h = 0; h < HOSTS; h++) void'(push_barrier(h, 0));
       wait_quiet(3000, "copy order");
@@ -2284,11 +2284,11 @@
       preload_lost_host(lost);
       wait_hosts_of(lost, 1000);
       lose_host(lost, 20, "loss between lines");
-      check_context(lost * domains, "after a loss");
-      check_context(lost * domains + 1, "after a loss");
+      check_context(model.ctx_of(lost, 0), "after a loss");
+      check_context(model.ctx_of(lost, 1), "after a loss");
       for (int d = 0; d < 3; d++) begin
         epoch_record closed;
-        closed = model.epoch_of(lost * domains + d, model.open_epoch[lost * domains + d] - 1);
+        closed = model.epoch_of(model.ctx_of(lost, d), model.open_epoch[model.ctx_of(lost, d)] - 1);
         check_epoch_log(closed.ctx, closed.epoch, closed.close_edge, edge_count, "epoch closed by a loss");
       end
 
@@ -2508,7 +2508,7 @@
 
       // read-write registers keep only their defined bits
       reg_write(REG_CTX_SELECT, 32'hffff_ffff);
-      reg_expect(REG_CTX_SELECT, HOSTS * domains - 1, 32'hffff_ffff, "CTX_SELECT");
+      reg_expect(REG_CTX_SELECT, HOSTS * model.domain_slots() - 1, 32'hffff_ffff, "CTX_SELECT");
       reg_write(REG_LOG_INDEX, 32'hffff_ffa5);
       reg_expect(REG_LOG_INDEX, 32'ha5, 32'hffff_ffff, "LOG_INDEX");
       write_domain_en(1, 32'hffff_ff5a);
@@ -2569,7 +2569,7 @@
 
       // staging count with the media stopped
       media_stopped = 1'b1;
-      ctx = 3 * domains + 2;
+      ctx = model.ctx_of(3, 2);
       for (int i = 0; i < 10; i++) void'(push_write(3, 2, random_addr()));
       void'(push_barrier(3, 2));
       wait_hosts(1000, "staging count");
@@ -2592,8 +2592,8 @@
       wait_quiet(4000, "an epoch of 260 lines");
       check_recent_logs(1, "an epoch of 260 lines");
 
-      // every context
-      for (int c = 0; c < HOSTS * domains; c++) check_context(c, "every context");
+      // every context number, where those of domains at or above D read the reset value
+      for (int c = 0; c < HOSTS * model.domain_slots(); c++) check_context(c, "every context");
       check_recent_logs(6, "registers");
       check_quiet_registers("after the registers");
     endtask
@@ -3614,10 +3614,10 @@
       end
       disable_inside_line(line, "second beat held by the host");
 
-      // staging buffer full
+      // staging buffer full, the slots shared out over the domains whatever D is
       acks_held = 1'b1;
       for (int d = 0; d < domains; d++) begin
-        for (int i = 0; i < STAGING_SLOTS / domains; i++) void'(push_write(3, d, random_addr()));
+        for (int i = 0; i < STAGING_SLOTS / domains + int'(d < STAGING_SLOTS % domains); i++) void'(push_write(3, d, random_addr()));
         void'(push_barrier(3, d));
       end
       waited = 0;
@@ -3780,6 +3780,123 @@
       check_quiet_registers("after lone second beats");
     endtask
 
+    // SIX DOMAINS
+    // A build with D = 6 (+domains=6). Context numbers are {host, domain} with a three-bit
+    // domain field, so the numbers of domains 6 and 7 of every host belong to no context. Each
+    // context first takes one line and a barrier alone, and its line is held in the staging
+    // buffer while the context's status is read. Several contexts of every host then run at
+    // once, with acknowledgements out of order.
+    function logic [31:0] status_word(longint open, longint oldest, int lines, bit closed);
+      logic [31:0] value;
+      int live;
+      live = int'(open - oldest) + 1;
+      value = '0;
+      value[2:0] = 3'(open % live_limit);
+      value[5:3] = 3'(oldest % live_limit);
+      value[9:6] = 4'(live);
+      value[16:10] = 7'(lines);
+      value[17] = closed;
+      value[18] = live == live_limit;
+      return value;
+    endfunction
+
+    function barrier_record completed_barrier(host_item barrier, int ctx);
+      foreach (model.completed_barriers[i]) begin
+        if (model.completed_barriers[i].ctx == ctx && model.completed_barriers[i].accept_edge == barrier.last_edge) return model.completed_barriers[i];
+      end
+      return null;
+    endfunction
+
+    task six_domains_context(int host, int domain);
+      host_item line;
+      host_item barrier;
+      barrier_record record;
+      longint completion_edge;
+      int ctx;
+      string what;
+      ctx = model.ctx_of(host, domain);
+      what = $sformatf("six domains, host %0d domain %0d (context %0d)", host, domain, ctx);
+      check_context(ctx, {what, ", before its line"});
+
+      // line and barrier with the media stopped
+      media_stopped = 1'b1;
+      line = push_write(host, domain, fresh_addr((host + domain) % BANKS, ctx % SETS));
+      barrier = push_barrier(host, domain);
+      wait_hosts_of(host, 400);
+      cycles(60);
+      reg_expect(REG_STAGING_STATUS, 1, 32'hffff_ffff, {what, ", STAGING_STATUS with its line held"});
+      reg_write(REG_CTX_SELECT, ctx);
+      reg_expect(REG_CTX_STATUS, status_word(1, 0, 1, 1), 32'hffff_ffff, {what, ", CTX_STATUS with its line held"});
+      if (completion_of(barrier, ctx) >= 0) fail($sformatf("%s: completion before its line reached the media", what));
+      media_stopped = 1'b0;
+
+      // completion after the acknowledgement
+      wait_completion(barrier, ctx, 1000, what);
+      completion_edge = completion_of(barrier, ctx);
+      if (line.line == null || !line.line.sent) fail($sformatf("%s: the line never reached the media", what));
+      else if (!line.line.acked || line.line.ack_edge >= completion_edge) fail($sformatf("%s: completion at edge %0d, the line acknowledged at edge %0d", what, completion_edge, line.line.ack_edge));
+      reg_write(REG_CTX_SELECT, ctx);
+      reg_expect(REG_CTX_STATUS, status_word(1, 1, 0, 0), 32'hffff_ffff, {what, ", CTX_STATUS after the completion"});
+
+      // both records at {ctx, epoch, kind}
+      record = completed_barrier(barrier, ctx);
+      if (record == null) fail($sformatf("%s: the model holds no completed barrier for the completion", what));
+      else check_log(record, what);
+    endtask
+
+    task test_six_domains();
+      int unused[8];
+      int busy[3];
+      if (domains != 6) begin
+        fail($sformatf("six domains: the build has D = %0d, run it on a D = 6 build with +domains=6", domains));
+        return;
+      end
+      reg_expect(REG_CONFIG, 32'h0001_0086, 32'hffff_ffff, "CONFIG at D = 6");
+      for (int h = 0; h < HOSTS; h++) reg_expect(REG_DOMAIN_EN + 12'(4 * h), 32'h0000_003f, 32'hffff_ffff, $sformatf("DOMAIN_EN_%0d at D = 6", h));
+
+      // one context at a time
+      media_profile(100, 36, 44);
+      for (int h = 0; h < HOSTS; h++) begin
+        for (int d = 0; d < domains; d++) six_domains_context(h, d);
+      end
+      check_counts("six domains, one context at a time");
+
+      // numbers that belong to no context, after lines and barriers to domains 6 and 7 were dropped
+      for (int h = 0; h < HOSTS; h++) begin
+        void'(push_write(h, 6, random_addr()));
+        void'(push_barrier(h, 7));
+      end
+      wait_quiet(1000, "six domains, domains 6 and 7");
+      check_counts("six domains, domains 6 and 7");
+      reg_write(REG_CTX_SELECT, 32'hffff_ffff);
+      reg_expect(REG_CTX_SELECT, 31, 32'hffff_ffff, "six domains, CTX_SELECT after an all-ones write");
+      unused = '{6, 7, 14, 15, 22, 23, 30, 31};
+      foreach (unused[i]) begin
+        reg_write(REG_CTX_SELECT, unused[i]);
+        reg_expect(REG_CTX_STATUS, 32'h0000_0040, 32'hffff_ffff, $sformatf("six domains, CTX_STATUS of unused number %0d", unused[i]));
+      end
+
+      // Every host runs domains 4 and 5 and one of its own at once, with four barriers in each,
+      // so a barrier can meet E live epochs.
+      media_profile(80, 10, 120);
+      for (int round = 0; round < 4; round++) begin
+        for (int h = 0; h < HOSTS; h++) begin
+          busy = '{h, 4, 5};
+          foreach (busy[i]) begin
+            for (int n = 0; n <= (round + i) % 3; n++) void'(push_write(h, busy[i], random_addr(), rng.chance(25)));
+            void'(push_barrier(h, busy[i]));
+          end
+        end
+      end
+      for (int h = 0; h < HOSTS; h++) void'(push_write(h, 5, random_addr()));
+      flush_all(8000, "six domains, contexts at once");
+      check_recent_logs(12, "six domains, contexts at once");
+      for (int c = 0; c < HOSTS * model.domain_slots(); c++) check_context(c, "six domains, every number");
+
+      media_profile(100, 2, 10);
+      check_quiet_registers("after six domains");
+    endtask
+
 
 
   endclass
@@ -3820,6 +3937,7 @@
       "enable_mid_line": runner.test_enable_mid_line();
       "bist_link_down": runner.test_bist_link_down();
       "lone_beat_after_loss": runner.test_lone_beat_after_loss();
+      "six_domains": runner.test_six_domains();
       // the host port cases of the ECOs in one run, since the sign-off takes twelve runs at most
       "host_port": begin
         runner.test_drain_timeout();
diff -ruN a/tb/unit/gpf_back_unit_tb.sv b/tb/unit/gpf_back_unit_tb.sv
--- a/tb/unit/gpf_back_unit_tb.sv	2026-12-25 15:23:37.436588295 +0000
+++ b/tb/unit/gpf_back_unit_tb.sv	2026-12-25 15:23:37.441518934 +0000
@@ -381,7 +381,7 @@
             if (entry_valid[bank][entry] && entry_state[bank][entry] == 1
                 && entry_tag[bank][entry] == table_oldest[bank][entry_ctx[bank][entry]]) begin
               if (table_closed[bank][entry_ctx[bank][entry]]) begin
-                if (choice < 0 || early || (drain_lost[entry_ctx[bank][entry] / DOMAINS_PER_HOST] && $urandom_range(1) == 0)) begin
+                if (choice < 0 || early || (drain_lost[entry_ctx[bank][entry] / DOMAIN_SLOTS] && $urandom_range(1) == 0)) begin
                   choice = entry;
                   early = 1'b0;
                 end
@@ -427,7 +427,7 @@
     entry_tag[bank][entry] <= current_epoch[ctx];
     entry_state[bank][entry] <= 1;
     entry_evict[bank][entry] <= 1'b0;
-    host_last_write[ctx / DOMAINS_PER_HOST] = edge_count;
+    host_last_write[ctx / DOMAIN_SLOTS] = edge_count;
     @(posedge core_clk);
   endtask
 
@@ -435,12 +435,12 @@
   // A close is presented only once every earlier write of its host shows in the flags.
   task automatic close_epoch(input int ctx, input bit cause);
     int host;
-    host = ctx / DOMAINS_PER_HOST;
+    host = ctx / DOMAIN_SLOTS;
     while (edge_count < host_last_write[host] + MAX_FLAG_DELAY) begin
       @(posedge core_clk);
     end
     close_valid[host] <= #DRIVE_DELAY 1'b1;
-    close_domain[host] <= #DRIVE_DELAY DOMAIN_W'(ctx % DOMAINS_PER_HOST);
+    close_domain[host] <= #DRIVE_DELAY DOMAIN_W'(ctx % DOMAIN_SLOTS);
     close_cause[host] <= #DRIVE_DELAY cause;
     @(posedge core_clk);
     while (!close_ready[host]) begin
@@ -450,10 +450,17 @@
     @(posedge core_clk);
   endtask
 
+  // Numbers of domains D and above belong to no context.
+  function automatic int random_context();
+    int pick;
+    pick = int'($urandom_range(HOSTS * DOMAINS_PER_HOST - 1));
+    return pick / DOMAINS_PER_HOST * DOMAIN_SLOTS + pick % DOMAINS_PER_HOST;
+  endfunction
+
   // Close every open epoch, waiting where a context has E live epochs.
   task automatic close_all(input int skip_host);
     for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
-      if (ctx / DOMAINS_PER_HOST != skip_host) begin
+      if (ctx / DOMAIN_SLOTS != skip_host && ctx % DOMAIN_SLOTS < DOMAINS_PER_HOST) begin
         while (cur_serial[ctx] - old_serial[ctx] + 1 >= EPOCHS) begin
           @(posedge core_clk);
         end
@@ -491,7 +498,7 @@
       for (int host = 0; host < HOSTS; host++) begin
         if (close_valid[host] && close_ready[host]) begin
           int ctx;
-          ctx = host * DOMAINS_PER_HOST + int'(close_domain[host]);
+          ctx = host * DOMAIN_SLOTS + int'(close_domain[host]);
           // A completion on the bus in this cycle has already freed an epoch in the controller.
           if (cur_serial[ctx] - old_serial[ctx] + 1 >= EPOCHS
               && !(drain_valid && int'(drain_ctx) == ctx && drain_oldest == EPOCH_W'(old_serial[ctx] + 1))) begin
@@ -583,9 +590,9 @@
           if (drain_closed && !epoch_closed.exists(key(ctx, old_serial[ctx] + 1))) begin
             fail($sformatf("context %0d: completion event calls an open epoch closed", ctx));
           end
-          if (epoch_cause.exists(done) && !epoch_cause[done] && !host_lost[ctx / DOMAINS_PER_HOST]) begin
-            cmp_expected[ctx / DOMAINS_PER_HOST] = 1'b1;
-            cmp_due_domain <= DOMAIN_W'(ctx % DOMAINS_PER_HOST);
+          if (epoch_cause.exists(done) && !epoch_cause[done] && !host_lost[ctx / DOMAIN_SLOTS]) begin
+            cmp_expected[ctx / DOMAIN_SLOTS] = 1'b1;
+            cmp_due_domain <= DOMAIN_W'(ctx % DOMAIN_SLOTS);
           end
           expect_record(int'({CTX_W'(ctx), EPOCH_W'(old_serial[ctx]), 1'b1}),
                         {1'b1, 1'b1, epoch_cause[done], CTX_W'(ctx), EPOCH_W'(old_serial[ctx]), 6'd0,
@@ -954,7 +961,7 @@
     for (int step = 0; step < lines; step++) begin
       int ctx;
       int bank;
-      ctx = int'($urandom_range(CONTEXTS - 1));
+      ctx = random_context();
       bank = int'($urandom_range(BANKS - 1));
       if (($urandom_range(5) == 0 || bank_free_entry(bank) < 0) && cur_serial[ctx] - old_serial[ctx] + 1 < EPOCHS) begin
         close_epoch(ctx, 1'b0);
@@ -1055,7 +1062,7 @@
     releases_before = releases_checked;
     for (int round = 0; round < 6; round++) begin
       int target;
-      target = DOMAINS_PER_HOST + round % DOMAINS_PER_HOST;
+      target = DOMAIN_SLOTS + round % DOMAINS_PER_HOST;
       ack_hold = 1'b1;
       ack_in_order = 1'b1;
       write_line(target, round % BANKS);
@@ -1067,17 +1074,17 @@
       // Lines of other contexts stay in the banks with their epochs closed, and empty epochs
       // close in the same cycles, so closes and completions are ready around the acknowledgement.
       return_percent = 0;
-      for (int other = 2 * DOMAINS_PER_HOST; other < 3 * DOMAINS_PER_HOST; other++) begin
+      for (int other = 2 * DOMAIN_SLOTS; other < 2 * DOMAIN_SLOTS + DOMAINS_PER_HOST; other++) begin
         write_line(other, other % BANKS);
       end
       fork
         begin
-          for (int other = 2 * DOMAINS_PER_HOST; other < 3 * DOMAINS_PER_HOST; other++) begin
+          for (int other = 2 * DOMAIN_SLOTS; other < 2 * DOMAIN_SLOTS + DOMAINS_PER_HOST; other++) begin
             close_epoch(other, 1'b0);
           end
         end
         begin
-          for (int other = 3 * DOMAINS_PER_HOST; other < CONTEXTS; other++) begin
+          for (int other = 3 * DOMAIN_SLOTS; other < 3 * DOMAIN_SLOTS + DOMAINS_PER_HOST; other++) begin
             close_epoch(other, 1'b0);
           end
         end
@@ -1106,7 +1113,7 @@
     races_before = younger_close_races;
     for (int round = 0; round < 8; round++) begin
       int target;
-      target = 2 * DOMAINS_PER_HOST + round % DOMAINS_PER_HOST;
+      target = 2 * DOMAIN_SLOTS + round % DOMAINS_PER_HOST;
       ack_hold = 1'b1;
       ack_in_order = 1'b1;
       write_line(target, round % BANKS);
@@ -1140,7 +1147,7 @@
     int ctx;
     int wait_start;
     host = 2;
-    ctx = host * DOMAINS_PER_HOST + DOMAINS_PER_HOST - 1;
+    ctx = host * DOMAIN_SLOTS + DOMAINS_PER_HOST - 1;
     ack_hold = 1'b1;
     for (int epoch = 0; epoch < EPOCHS - 1; epoch++) begin
       write_line(ctx, epoch % BANKS);
@@ -1197,17 +1204,17 @@
     host = 1;
     evict_percent = 20;
     for (int line = 0; line < 24; line++) begin
-      write_line(host * DOMAINS_PER_HOST + line % DOMAINS_PER_HOST, line % BANKS);
-      write_line(int'($urandom_range(CONTEXTS - 1)), int'($urandom_range(BANKS - 1)));
+      write_line(host * DOMAIN_SLOTS + line % DOMAINS_PER_HOST, line % BANKS);
+      write_line(random_context(), int'($urandom_range(BANKS - 1)));
     end
-    close_epoch(host * DOMAINS_PER_HOST + 2, 1'b0);
+    close_epoch(host * DOMAIN_SLOTS + 2, 1'b0);
     host_lost[host] <= #DRIVE_DELAY 1'b1;
     wait_edges(3);
     if (drain_lost[host] != 1'b1) begin
       fail("drain_lost did not follow host_lost");
     end
     for (int domain = 0; domain < DOMAINS_PER_HOST; domain++) begin
-      close_epoch(host * DOMAINS_PER_HOST + domain, 1'b1);
+      close_epoch(host * DOMAIN_SLOTS + domain, 1'b1);
     end
     close_all(host);
     wait_quiet("host loss");
@@ -1265,7 +1272,7 @@
   task automatic phase_reset();
     ack_hold = 1'b1;
     for (int line = 0; line < 20; line++) begin
-      write_line(int'($urandom_range(CONTEXTS - 1)), int'($urandom_range(BANKS - 1)));
+      write_line(random_context(), int'($urandom_range(BANKS - 1)));
     end
     close_epoch(5, 1'b0);
     wait_edges(25);
diff -ruN a/tb/unit/gpf_bank_unit_tb.sv b/tb/unit/gpf_bank_unit_tb.sv
--- a/tb/unit/gpf_bank_unit_tb.sv	2026-12-25 15:23:37.437022710 +0000
+++ b/tb/unit/gpf_bank_unit_tb.sv	2026-12-25 15:23:37.441652384 +0000
@@ -198,7 +198,7 @@
   endfunction
 
   function automatic int ctx_of(input int host, input int domain);
-    return host * DOMAINS_PER_HOST + domain;
+    return host * DOMAIN_SLOTS + domain;
   endfunction
 
   task automatic write_line(input int ctx, input logic [ADDR_W-1:0] addr, output int id);
diff -ruN a/tb/unit/gpf_front_unit_tb.sv b/tb/unit/gpf_front_unit_tb.sv
--- a/tb/unit/gpf_front_unit_tb.sv	2026-12-25 15:23:37.437269563 +0000
+++ b/tb/unit/gpf_front_unit_tb.sv	2026-12-25 15:23:37.440920973 +0000
@@ -137,7 +137,7 @@
       .close_domain     (close_domain[h]),
       .close_cause      (close_cause[h]),
       .close_ready      (close_ready[h]),
-      .current_epoch    (current_epoch[h*DOMAINS_PER_HOST +: DOMAINS_PER_HOST]),
+      .current_epoch    (current_epoch[h*DOMAIN_SLOTS +: DOMAINS_PER_HOST]),
       .cmp_valid        (cmp_valid[h]),
       .cmp_domain       (cmp_domain[h]),
       .host_lost        (host_lost[h]),
@@ -283,7 +283,7 @@
     to_send[host].push_back(second);
     if (kept) begin
       line.addr = addr;
-      line.ctx = CTX_W'(host * DOMAINS_PER_HOST + domain);
+      line.ctx = {HOST_W'(host), DOMAIN_W'(domain)};
       line.epoch = EPOCH_W'(barriers_queued[host][domain]);
       line.data0 = first.data;
       line.data1 = second.data;
@@ -363,7 +363,7 @@
   // EPOCH CONTROLLER MODEL
   always_comb begin
     for (int h = 0; h < HOSTS; h++) begin
-      close_ready[h] = ~hold_close[h] && (live[h * DOMAINS_PER_HOST + int'(close_domain[h])] < EPOCHS);
+      close_ready[h] = ~hold_close[h] && (live[h * DOMAIN_SLOTS + int'(close_domain[h])] < EPOCHS);
       host_drained[h] = (pending_closes[h] == 0);
     end
   end
@@ -472,7 +472,7 @@
       if (close_valid[h] && close_ready[h]) begin
         int context_index;
         completion_t done;
-        context_index = h * DOMAINS_PER_HOST + int'(close_domain[h]);
+        context_index = h * DOMAIN_SLOTS + int'(close_domain[h]);
         close_order[h].push_back(int'(close_domain[h]));
         if (close_cause[h]) begin
           loss_closes[h]++;
@@ -512,7 +512,7 @@
         done = completions[index];
         if (done.due <= cycle && !used[done.host]) begin
           used[done.host] = 1'b1;
-          live[done.host * DOMAINS_PER_HOST + int'(done.domain)]--;
+          live[done.host * DOMAIN_SLOTS + int'(done.domain)]--;
           pending_closes[done.host]--;
           if (!done.cause && !host_lost[done.host]) begin
             pulse[done.host] = 1'b1;
