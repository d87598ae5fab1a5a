diff -ruN a/tb/gpf_tb.sv b/tb/gpf_tb.sv
--- a/tb/gpf_tb.sv	2026-12-25 09:27:12.914550889 +0000
+++ b/tb/gpf_tb.sv	2026-12-25 09:27:13.099018163 +0000
@@ -44,11 +44,13 @@
   int seed = 1;
   real core_period_ns = 1.176;
   int watchdog_us = 200;
+  int expected_domains = SPEC_DOMAINS;      // D of the build under test, from +domains
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "burst";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.176;
+    if (!$value$plusargs("domains=%d", expected_domains)) expected_domains = SPEC_DOMAINS;
   end
 
   // CLOCKS
@@ -1410,7 +1412,7 @@
     task read_config();
       logic [31:0] value;
       reg_read(REG_CONFIG, value);
-      if (value !== config_value(SPEC_DOMAINS)) fail($sformatf("CONFIG reads %h, expected %h", value, config_value(SPEC_DOMAINS)));
+      if (value !== config_value(expected_domains)) fail($sformatf("CONFIG reads %h, expected %h", value, config_value(expected_domains)));
       if (value[4:0] >= 4 && value[4:0] <= 16) domains = int'(value[4:0]);
       if (value[9:5] >= 2 && value[9:5] <= 8) live_limit = int'(value[9:5]);
       model.domains = domains;
@@ -2501,7 +2503,7 @@
       reg_write(REG_HOST_STATUS, 32'h0);
       reg_write(REG_STAGING_STATUS, 32'h55);
       reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
-      reg_expect(REG_CONFIG, config_value(SPEC_DOMAINS), 32'hffff_ffff, "CONFIG after a write");
+      reg_expect(REG_CONFIG, config_value(expected_domains), 32'hffff_ffff, "CONFIG after a write");
       reg_expect(REG_HOST_STATUS, 32'h9999, 32'hffff_ffff, "HOST_STATUS after a write");
 
       // read-write registers keep only their defined bits
@@ -2510,19 +2512,20 @@
       reg_write(REG_LOG_INDEX, 32'hffff_ffa5);
       reg_expect(REG_LOG_INDEX, 32'ha5, 32'hffff_ffff, "LOG_INDEX");
       write_domain_en(1, 32'hffff_ff5a);
-      reg_expect(REG_DOMAIN_EN + 12'(4), 32'h5a & all_domains(), 32'hffff_ffff, "DOMAIN_EN_1");
+      reg_expect(REG_DOMAIN_EN + 12'(4), 32'hffff_ff5a & all_domains(), 32'hffff_ffff, "DOMAIN_EN_1");
       reg_expect(REG_DOMAIN_EN, all_domains(), 32'hffff_ffff, "DOMAIN_EN_0 beside DOMAIN_EN_1");
 
-      // drops
+      // Drops. The lines to domains 9 and 15 are sent only while those domains are at or above
+      // D, because below D their epochs would stay open. The barriers then close empty epochs.
       void'(push_write(1, 0, random_addr()));
       void'(push_barrier(1, 0));
-      void'(push_write(1, 9, random_addr()));
+      if (domains <= 9) void'(push_write(1, 9, random_addr()));
       void'(push_barrier(1, 15));
       void'(push_write(1, 1, random_addr()));
       void'(push_barrier(1, 1));
-      void'(push_write(0, 15, random_addr()));
+      if (domains <= 15) void'(push_write(0, 15, random_addr()));
       void'(push_barrier(0, 8));
-      void'(push_write(2, domains, random_addr()));
+      if (domains < MAX_DOMAINS) void'(push_write(2, domains, random_addr()));
       void'(push_barrier(3, 12));
 
       // protocol errors
@@ -2574,7 +2577,9 @@
       reg_expect(REG_STAGING_STATUS, 10, 32'hffff_ffff, "STAGING_STATUS with ten lines held");
       reg_write(REG_CTX_SELECT, ctx);
       reg_read(REG_CTX_STATUS, value);
-      if (value[16:10] !== 7'd10 || value[17] !== 1'b1 || value[9:6] !== 4'd2 || value[18] !== 1'b0 ||
+
+      // With E = 2 (D = 16) the closed and the open epoch are E live epochs, so bit 18 is set.
+      if (value[16:10] !== 7'd10 || value[17] !== 1'b1 || value[9:6] !== 4'd2 || value[18] !== 1'(live_limit == 2) ||
           value[2:0] !== 3'(model.open_epoch[ctx] % live_limit) || value[5:3] !== 3'((model.open_epoch[ctx] - 1) % live_limit) || value[31:19] !== '0) begin
         fail($sformatf("CTX_STATUS of context %0d reads %h with ten lines of a closed epoch held", ctx, value));
       end
@@ -3068,7 +3073,7 @@
             else if (choice < 70) item = push_write(h, domain, random_addr(), rng.chance(25));
             else if (choice < 85) void'(push_barrier(h, domain));
             else if (choice < 95) push_gap(h, rng.between(1, 12));
-            else if (choice < 98) void'(push_write(h, domains + rng.below(16 - domains), random_addr()));
+            else if (choice < 98 && domains < MAX_DOMAINS) void'(push_write(h, domains + rng.below(MAX_DOMAINS - domains), random_addr()));
             else begin
               void'(push_special(h, ITEM_HALF, domain, random_addr()));
               void'(push_barrier(h, domain));
@@ -3476,6 +3481,305 @@
       check_quiet_registers("after the drain time-out");
     endtask
 
+    // SIXTEEN DOMAINS
+    // A build with D = 16 (+domains=16), where every value of the four-bit domain field is a
+    // domain. Host 0 writes and closes one line in domains 0, 1, 8 and 15, and host 3 does the
+    // same in domain 15, which is the last context.
+    task test_sixteen_domains();
+      int picked[4];
+      host_item barriers[4];
+      host_item last_barrier;
+      int media_before;
+      int completions_before;
+      picked = '{0, 1, 8, 15};
+      if (domains != 16) begin
+        fail($sformatf("sixteen domains: the build has D = %0d, run it on a D = 16 build with +domains=16", domains));
+        return;
+      end
+      reg_expect(REG_CONFIG, 32'h0001_0050, 32'hffff_ffff, "CONFIG at D = 16");
+      for (int h = 0; h < HOSTS; h++) reg_expect(REG_DOMAIN_EN + 12'(4 * h), 32'h0000_ffff, 32'hffff_ffff, $sformatf("DOMAIN_EN_%0d at D = 16", h));
+
+      // acknowledgements come after the closes, so each epoch is released by its last one
+      media_profile(100, 20, 30);
+      media_before = media_lines;
+      completions_before = completion_edges[0].size();
+      foreach (picked[i]) begin
+        void'(push_write(0, picked[i], fresh_addr(i, 7)));
+        barriers[i] = push_barrier(0, picked[i]);
+      end
+      foreach (picked[i]) wait_completion(barriers[i], model.ctx_of(0, picked[i]), 1000, "sixteen domains");
+      wait_quiet(1000, "sixteen domains");
+      reg_expect(REG_DROP_COUNT, 0, 32'hffff_ffff, "sixteen domains, DROP_COUNT_0");
+      if (media_lines - media_before != 4) fail($sformatf("sixteen domains: %0d lines of host 0 reached the media, expected 4", media_lines - media_before));
+      if (completion_edges[0].size() - completions_before != 4) fail($sformatf("sixteen domains: host 0 got %0d completions, expected 4", completion_edges[0].size() - completions_before));
+      check_recent_logs(4, "sixteen domains");
+      foreach (picked[i]) check_context(model.ctx_of(0, picked[i]), "sixteen domains");
+
+      void'(push_write(3, 15, fresh_addr(2, 11)));
+      last_barrier = push_barrier(3, 15);
+      wait_completion(last_barrier, model.ctx_of(3, 15), 1000, "sixteen domains, last context");
+      wait_quiet(1000, "sixteen domains, last context");
+      check_recent_logs(1, "sixteen domains, last context");
+      check_context(model.ctx_of(3, 15), "sixteen domains, last context");
+
+      media_profile(100, 2, 10);
+      flush_all(2000, "sixteen domains");
+      check_quiet_registers("after sixteen domains");
+    endtask
+
+    // DOMAIN ENABLE WRITTEN INSIDE A LINE
+    // The domain of a line is disabled after its first beat was accepted and before its second
+    // beat is taken, so the line must be kept, and a barrier after it completes only once the
+    // line is acknowledged. The line after the write is dropped, so DROP_COUNT_1 reads 1. First
+    // the host waits between the beats. Then the port holds the second beat behind a line with
+    // no grant: host 3 fills the staging buffer with every acknowledgement held, and a fifth
+    // line of host 0 in one set of bank 1 stalls that bank's input.
+    localparam int HOLD_CYCLES = 30;          // a second beat waiting this long is held by the port
+    localparam int HOST_GAP_CYCLES = 300;     // longer than any register write
+
+    // A write of DOMAIN_EN_h that gives back the core edges between which it took effect.
+    task enable_write(int host, logic [31:0] value, output longint first_edge, output longint last_edge);
+      reg_request request;
+      @(negedge reg_clk);
+      model.domain_en_write_start(host, value[MAX_DOMAINS-1:0]);
+      request = new();
+      request.write = 1'b1;
+      request.addr = REG_DOMAIN_EN + 12'(4 * host);
+      request.wdata = value;
+      reg_requests.push_back(request);
+      while (!request.done) @(negedge reg_clk);
+      model.domain_en_write_end(host);
+      if (request.error) fail($sformatf("write of DOMAIN_EN_%0d gave cfg_error", host));
+      first_edge = request.first_edge;
+      last_edge = request.last_edge;
+    endtask
+
+    task wait_done(host_item item, int limit, string what);
+      int waited;
+      waited = 0;
+      while (!item.done && waited < limit) begin
+        cycles(1);
+        waited++;
+      end
+      if (!item.done) fail($sformatf("%s: transfer not taken after %0d cycles", what, limit));
+    endtask
+
+    // Disables domain 1 of host 1 while the line's second beat waits, then sends one line more,
+    // enables the domain again and closes the epoch. A port that wrongly drops the held line
+    // can take its second beat inside the write, so only the start of the write is checked.
+    task disable_inside_line(host_item line, string what);
+      host_item after;
+      host_item barrier;
+      longint write_first;
+      longint write_last;
+      longint completion_edge;
+      enable_write(1, all_domains() & ~32'h2, write_first, write_last);
+      $display("enable_mid_line: %s, first beat at edge %0d, DOMAIN_EN_1 written between edges %0d and %0d", what, line.first_edge, write_first, write_last);
+      if (write_first <= line.first_edge) fail($sformatf("%s: the write of DOMAIN_EN_1 started at edge %0d, not after the first beat at edge %0d", what, write_first, line.first_edge));
+      else if (line.done && line.last_edge < write_first) fail($sformatf("%s: the second beat was taken at edge %0d, before the write started at edge %0d", what, line.last_edge, write_first));
+      acks_held = 1'b0;
+      wait_done(line, 2000, what);
+      $display("enable_mid_line: %s, second beat at edge %0d", what, line.last_edge);
+      after = push_write(1, 1, fresh_addr(2, 30));
+      wait_done(after, 400, what);
+      write_domain_en(1, all_domains());
+      barrier = push_barrier(1, 1);
+      wait_completion(barrier, model.ctx_of(1, 1), 2000, what);
+      completion_edge = completion_of(barrier, model.ctx_of(1, 1));
+      if (line.line == null || !line.line.sent) fail($sformatf("%s: the line whose domain was disabled between its beats never reached the media", what));
+      else if (!line.line.acked || line.line.ack_edge >= completion_edge) fail($sformatf("%s: the line was not acknowledged before the completion at edge %0d", what, completion_edge));
+      reg_expect(REG_DROP_COUNT + 12'(4), 1, 32'hffff_ffff, {what, ", DROP_COUNT_1"});
+      reg_write(REG_DROP_COUNT + 12'(4), 0);
+      model.drop_count[1] = 0;
+      model.uncertain_drops[1] = 0;
+    endtask
+
+    task test_enable_mid_line();
+      host_item line;
+      host_item held;
+      int bank;
+      int set;
+      int waited;
+      bank = 1;
+      set = 9;
+      media_profile(100, 2, 10);
+
+      // host gap between the beats
+      line = push_write(1, 1, fresh_addr(3, 4));
+      line.beat_gap = HOST_GAP_CYCLES;
+      waited = 0;
+      while (!(host_current[1] == line && host_beat[1] == 1) && !line.done && waited < 400) begin
+        cycles(1);
+        waited++;
+      end
+      disable_inside_line(line, "second beat held by the host");
+
+      // staging buffer full
+      acks_held = 1'b1;
+      for (int d = 0; d < domains; d++) begin
+        for (int i = 0; i < STAGING_SLOTS / domains; i++) void'(push_write(3, d, random_addr()));
+        void'(push_barrier(3, d));
+      end
+      waited = 0;
+      while (media_outstanding.size() < STAGING_SLOTS && waited < 2000) begin
+        cycles(1);
+        waited++;
+      end
+      reg_expect(REG_STAGING_STATUS, STAGING_SLOTS, 32'hffff_ffff, "enable mid-line, STAGING_STATUS with every acknowledgement held");
+
+      // a full set with no way to free
+      for (int i = 0; i < 5; i++) void'(push_write(0, 0, fresh_addr(bank, set)));
+      wait_hosts_of(0, 400);
+
+      // Host 1 writes to other sets of that bank until the port holds a second beat.
+      held = null;
+      for (int i = 1; i <= 12 && held == null; i++) begin
+        line = push_write(1, 1, fresh_addr(bank, (set + i) % SETS));
+        waited = 0;
+        while (!line.done && waited < 400 && !(host_current[1] == line && host_beat[1] == 1 && edge_count >= line.first_edge + HOLD_CYCLES)) begin
+          cycles(1);
+          waited++;
+        end
+        if (!line.done && host_current[1] == line && host_beat[1] == 1) held = line;
+        else if (!line.done) break;
+      end
+      if (held == null) begin
+        fail("enable mid-line: the port of host 1 never held a second beat behind a line without a grant");
+        acks_held = 1'b0;
+      end else begin
+        disable_inside_line(held, "second beat held by the port");
+      end
+
+      flush_all(3000, "enable mid-line");
+      check_quiet_registers("after enable mid-line");
+    endtask
+
+    // BIST START WITH A LOST HOST'S LINK DOWN
+    // Host 2 loses its link and its drain completes while the link stays down. Its port is then
+    // idle, and a BIST start must be accepted and run to the end.
+    task test_bist_link_down();
+      host_item barrier;
+      logic [31:0] value;
+      logic [31:0] status_expected;
+      logic [63:0] status;
+      logic [HOSTS-1:0] others;
+      int lost;
+      int polls;
+      int waited;
+      lost = 2;
+      others = ~(HOSTS'(1) << lost);
+
+      media_profile(100, 20, 30);
+      void'(push_write(lost, 0, random_addr()));
+      barrier = push_barrier(lost, 0);
+      wait_completion(barrier, model.ctx_of(lost, 0), 1000, "BIST with a link down");
+      wait_quiet(500, "BIST with a link down");
+
+      // link down, drain complete
+      link_request[lost] = 1'b0;
+      polls = 0;
+      do begin
+        reg_read(REG_DRAIN_DONE, value);
+        polls++;
+      end while (value[lost] !== 1'b1 && polls < 20);
+      if (value[lost] !== 1'b1) fail($sformatf("BIST with a link down: DRAIN_DONE reads %h after the loss of host %0d", value, lost));
+      reg_expect(REG_STAGING_STATUS, 0, 32'hffff_ffff, "BIST with a link down, STAGING_STATUS after the drain");
+      status_expected = 32'h9999;
+      status_expected[4*lost +: 4] = 4'b1010;
+      reg_expect(REG_HOST_STATUS, status_expected, 32'hffff_ffff, "BIST with a link down, HOST_STATUS after the drain");
+
+      // The other ports fall from the accepted start until the run ends.
+      bist_level(1'b0);
+      bist_level(1'b1);
+      waited = 0;
+      while ((host_ready & others) !== '0 && waited < 200) begin
+        @(negedge core_clk);
+        waited++;
+      end
+      if ((host_ready & others) !== '0) begin
+        bist_status(status);
+        fail($sformatf("BIST with a link down: the start was not taken, MBIST_STATUS reads %h", status));
+      end else begin
+        bist_expected = 1'b1;
+        waited = 0;
+        while ((host_ready & others) !== others && waited < MBIST_LIMIT_CYCLES + 1000) begin
+          @(negedge core_clk);
+          waited++;
+        end
+        bist_expected = 1'b0;
+        $display("bist_link_down: host ports ready again %0d cycles into the run", waited);
+        bist_status(status);
+        if (status !== 64'h0000_0000_7fff_ffff) fail($sformatf("BIST with a link down: MBIST_STATUS reads %h after the run, expected every macro done and passed", status));
+      end
+      reg_expect(REG_HOST_STATUS, status_expected, 32'hffff_ffff, "BIST with a link down, HOST_STATUS after the run");
+
+      link_request[lost] = 1'b1;
+      wait_recovered(lost, 2000, "BIST with a link down");
+      reg_write(REG_DRAIN_DONE, 32'(1) << lost);
+      media_profile(100, 2, 10);
+      for (int h = 0; h < HOSTS; h++) push_traffic(h, 8, 20);
+      flush_all(3000, "after BIST with a link down");
+      check_quiet_registers("after BIST with a link down");
+    endtask
+
+    // LONE SECOND BEAT AFTER A LOSS
+    // Host 1 sends a first beat to domain 1 and loses its link one to five cycles later. Once
+    // its port is ready again, a lone second beat must count in PROTO_ERR_COUNT, with domain 1
+    // enabled and with it disabled. The first beat cut by the loss is not a protocol error, and
+    // one to the disabled domain is dropped and counted in DROP_COUNT_1 at its acceptance.
+    task test_lone_beat_after_loss();
+      host_item barrier;
+      host_item half;
+      host_item lone;
+      logic [31:0] value;
+      string state;
+      int host;
+      int loss_before;
+      host = 1;
+
+      media_profile(100, 20, 30);
+      void'(push_write(0, 0, random_addr()));
+      barrier = push_barrier(0, 0);
+      wait_completion(barrier, model.ctx_of(0, 0), 1000, "lone second beat");
+
+      for (int enabled = 1; enabled >= 0; enabled--) begin
+        write_domain_en(host, enabled ? all_domains() : all_domains() & ~32'h2);
+        if (enabled) state = "enabled";
+        else state = "disabled";
+        for (int delay = 0; delay < 5; delay++) begin
+          half = push_special(host, ITEM_HALF, 1, random_addr());
+          wait_done(half, 200, "lone second beat, first beat");
+          cycles(delay);
+          loss_before = loss_count[host];
+          lose_host(host, 30, "lone second beat");
+          if (loss_count[host] != loss_before + 1 || loss_edge[host] <= half.first_edge) begin
+            fail($sformatf("lone second beat: no loss of host %0d seen after its first beat at edge %0d", host, half.first_edge));
+          end
+          reg_read(REG_DROP_COUNT + 12'(4 * host), value);
+          $display("lone_beat_after_loss: domain 1 %s, loss %0d cycles after the first beat, DROP_COUNT_%0d %0d",
+                   state, loss_edge[host] - half.first_edge, host, value);
+          if (value != (enabled ? 0 : 1)) fail($sformatf("lone second beat: DROP_COUNT_%0d reads %0d after one cut line to domain 1 %s", host, value, state));
+          reg_write(REG_DROP_COUNT + 12'(4 * host), 0);
+          model.drop_count[host] = 0;
+
+          reg_write(REG_PROTO_ERR_COUNT, 0);
+          model.proto_err_count = 0;
+          lone = push_special(host, ITEM_LONE_LAST, 1, random_addr());
+          wait_done(lone, 200, "lone second beat");
+          reg_expect(REG_PROTO_ERR_COUNT, 1, 32'hffff_ffff,
+                     $sformatf("lone second beat, loss %0d cycles after a first beat to domain 1 %s, PROTO_ERR_COUNT",
+                               loss_edge[host] - half.first_edge, state));
+          reg_write(REG_PROTO_ERR_COUNT, 0);
+          model.proto_err_count = 0;
+        end
+      end
+      write_domain_en(host, all_domains());
+
+      media_profile(100, 2, 10);
+      flush_all(3000, "lone second beat");
+      check_quiet_registers("after lone second beats");
+    endtask
+
 
 
   endclass
@@ -3512,6 +3816,17 @@
       "mbist": runner.test_mbist();
       "random": runner.test_random();
       "drain_timeout": runner.test_drain_timeout();
+      "sixteen_domains": runner.test_sixteen_domains();
+      "enable_mid_line": runner.test_enable_mid_line();
+      "bist_link_down": runner.test_bist_link_down();
+      "lone_beat_after_loss": runner.test_lone_beat_after_loss();
+      // the host port cases of the ECOs in one run, since the sign-off takes twelve runs at most
+      "host_port": begin
+        runner.test_drain_timeout();
+        runner.test_enable_mid_line();
+        runner.test_bist_link_down();
+        runner.test_lone_beat_after_loss();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
