--- a/tb/gpf_ref_model.sv
+++ b/tb/gpf_ref_model.sv
@@ -154,6 +154,135 @@
     line_record lines[$];
   endclass
 
+  // DRAIN TIME-OUT
+  // Edge n ends cycle n. A drain that starts with edge s runs its cycle k from edge s + k - 1 to
+  // edge s + k. A register write takes effect at one edge of a window that the port leaves
+  // open, so the model is asked with every write at its first and at its last possible edge.
+  localparam longint DRAIN_COUNT_HELD = 64'd1 << 24;
+
+  class timeout_write;
+    longint first_edge = 0;
+    longint last_edge = 0;
+    logic [31:0] value = '0;
+  endclass
+
+  class timeout_drain;
+    int host = 0;
+    longint start_edge = 0;
+    longint cycles = 0;
+  endclass
+
+  class drain_timeout_model;
+    timeout_write limit_writes[$];
+    timeout_write overrun_writes[$];
+    timeout_drain drains[$];
+
+    function void core_reset();
+      limit_writes.delete();
+      overrun_writes.delete();
+      drains.delete();
+    endfunction
+
+    function timeout_write make_write(longint first_edge, longint last_edge, logic [31:0] value);
+      timeout_write write;
+      write = new();
+      write.first_edge = first_edge;
+      write.last_edge = last_edge;
+      write.value = value;
+      return write;
+    endfunction
+
+    function void limit_write(longint first_edge, longint last_edge, logic [31:0] value);
+      limit_writes.push_back(make_write(first_edge, last_edge, value & 32'h00ff_ffff));
+    endfunction
+
+    function void overrun_write(longint first_edge, longint last_edge, logic [31:0] value);
+      overrun_writes.push_back(make_write(first_edge, last_edge, value & 32'hf));
+    endfunction
+
+    function void drain(int host, longint start_edge, longint cycles);
+      timeout_drain record;
+      record = new();
+      record.host = host;
+      record.start_edge = start_edge;
+      record.cycles = cycles;
+      drains.push_back(record);
+    endfunction
+
+    function longint write_edge(timeout_write write, bit late);
+      return late ? write.last_edge : write.first_edge;
+    endfunction
+
+    // DRAIN_LIMIT after edge at_edge, which is the limit compared in the cycle that edge begins.
+    function longint limit_after(longint at_edge, bit late);
+      longint limit;
+      limit = 0;
+      foreach (limit_writes[i]) begin
+        if (write_edge(limit_writes[i], late) <= at_edge) limit = longint'(limit_writes[i].value);
+      end
+      return limit;
+    endfunction
+
+    // Every edge that sets the bit of host.
+    function void set_edges(int host, bit late, ref longint edges[$]);
+      longint limit;
+      edges.delete();
+      foreach (drains[i]) begin
+        if (drains[i].host != host) continue;
+        for (longint k = 1; k <= drains[i].cycles; k++) begin
+          limit = limit_after(drains[i].start_edge + k - 1, late);
+          if (limit != 0 && (k < DRAIN_COUNT_HELD ? k : DRAIN_COUNT_HELD) > limit) edges.push_back(drains[i].start_edge + k);
+        end
+      end
+    endfunction
+
+    // A bit set and cleared at one edge stays set.
+    function bit overrun_after(int host, longint at_edge, bit late, ref longint edges[$]);
+      longint last_set;
+      longint clear_edge;
+      last_set = -1;
+      foreach (edges[i]) begin
+        if (edges[i] <= at_edge && edges[i] > last_set) last_set = edges[i];
+      end
+      if (last_set < 0) return 0;
+      foreach (overrun_writes[i]) begin
+        clear_edge = write_edge(overrun_writes[i], late);
+        if (overrun_writes[i].value[host] && clear_edge > last_set && clear_edge <= at_edge) return 0;
+      end
+      return 1;
+    endfunction
+
+    // A read returns the register as it stands at one edge of its window, before or after that
+    // edge. Bits that differ over the window and over the write edges are not known.
+    function void expect_overrun(longint first_edge, longint last_edge, output logic [31:0] value, output logic [31:0] known);
+      longint edges[$];
+      bit seen[2];
+      value = '0;
+      known = '1;
+      for (int h = 0; h < HOSTS; h++) begin
+        seen = '{0, 0};
+        for (int late = 0; late < 2; late++) begin
+          set_edges(h, late[0], edges);
+          for (longint t = first_edge - 1; t <= last_edge; t++) seen[overrun_after(h, t, late[0], edges)] = 1;
+        end
+        value[h] = seen[1];
+        known[h] = !(seen[0] && seen[1]);
+      end
+    endfunction
+
+    function void expect_limit(longint first_edge, longint last_edge, output logic [31:0] value, output logic [31:0] known);
+      longint limit;
+      value = 32'(limit_after(first_edge - 1, 0));
+      known = '1;
+      for (int late = 0; late < 2; late++) begin
+        for (longint t = first_edge - 1; t <= last_edge; t++) begin
+          limit = limit_after(t, late[0]);
+          known = known & ~(value ^ 32'(limit));
+        end
+      end
+    endfunction
+  endclass
+
   // SCOREBOARD
   class gpf_ref_model;
     int domains = 8;
@@ -186,9 +315,12 @@
     int barriers_accepted = 0;
     int completions = 0;
 
+    drain_timeout_model drain_timeout;
+
     function new(int domains_per_host, int live_epochs);
       domains = domains_per_host;
       epochs = live_epochs;
+      drain_timeout = new();
       reset_state();
     endfunction
 
@@ -511,6 +643,7 @@
         if (!lines[i].dropped && !lines[i].sent) lines[i].dropped = 1;
         if (lines[i].sent && !lines[i].acked) lines[i].acked = 1;
       end
+      drain_timeout.core_reset();
       reset_state();
     endfunction
 
--- a/tb/gpf_tb.sv
+++ b/tb/gpf_tb.sv
@@ -8,6 +8,8 @@
   localparam logic [11:0] REG_DOMAIN_EN = 12'h010;
   localparam logic [11:0] REG_HOST_STATUS = 12'h020;
   localparam logic [11:0] REG_DRAIN_DONE = 12'h024;
+  localparam logic [11:0] REG_DRAIN_LIMIT = 12'h028;
+  localparam logic [11:0] REG_DRAIN_OVERRUN = 12'h02c;
   localparam logic [11:0] REG_DROP_COUNT = 12'h030;
   localparam logic [11:0] REG_PROTO_ERR_COUNT = 12'h040;
   localparam logic [11:0] REG_BAD_ACK_COUNT = 12'h044;
@@ -215,6 +217,7 @@
   bit link_request[HOSTS];
   bit host_lost[HOSTS];
   longint loss_edge[HOSTS];
+  longint loss_ready_edge[HOSTS];   // edge that raised host_ready after the last loss
   longint link_rise_edge[HOSTS];
   int loss_count[HOSTS];
   longint host_accept_edges[HOSTS][$];
@@ -234,6 +237,7 @@
       link_request[h] = 0;
       host_lost[h] = 0;
       loss_edge[h] = -1;
+      loss_ready_edge[h] = -1;
       link_rise_edge[h] = -1;
       loss_count[h] = 0;
       reset_ready_seen[h] = 0;
@@ -258,6 +262,7 @@
   int ack_delay_max = 10;
   bit acks_held = 1'b0;             // no acknowledgement leaves while set
   int held_ack_ctx = -1;            // acknowledgements of this context wait while set
+  longint held_ack_until = 64'h7fff_ffff_ffff;   // and up to this edge
   int media_beat = 0;
   addr_t media_line_addr = '0;
   int media_line_id = 0;
@@ -506,7 +511,7 @@
     end
     if (acks_held) return;
     foreach (media_outstanding[i]) begin
-      if (media_outstanding[i].due_edge <= next_edge && media_outstanding[i].line.ctx != held_ack_ctx) ready_list.push_back(i);
+      if (media_outstanding[i].due_edge <= next_edge && (media_outstanding[i].line.ctx != held_ack_ctx || next_edge > held_ack_until)) ready_list.push_back(i);
     end
     if (ready_list.size() == 0) return;
     pick = ready_list[rng.below(ready_list.size())];
@@ -633,6 +638,7 @@
       if (!model.host_drained(h, at_edge)) fail($sformatf("host_ready[%0d] up at edge %0d before its loss drain is complete", h, at_edge));
       if (link_rise_edge[h] < 0 || link_rise_edge[h] >= at_edge || !host_link_up[h]) fail($sformatf("host_ready[%0d] up at edge %0d with the link down", h, at_edge));
       host_lost[h] = 0;
+      loss_ready_edge[h] = at_edge;
       model.forget_lost_barriers(h);
     end
   endfunction
@@ -836,6 +842,8 @@
     logic [31:0] rdata = '0;
     bit error = 0;
     bit done = 0;
+    longint first_edge = 0;   // the access takes effect at a core edge between these two
+    longint last_edge = 0;
   endclass
 
   reg_request reg_requests[$];
@@ -853,6 +861,7 @@
       cfg_write = request.write;
       cfg_addr = request.addr;
       cfg_wdata = request.wdata;
+      request.first_edge = edge_count + 1;
       waited = 0;
       do begin
         @(negedge reg_clk);
@@ -865,6 +874,7 @@
         continue;
       end
       reg_ack_edge = edge_count;
+      request.last_edge = edge_count;
       if (core_rst_n === 1'b0 && edge_count > reset_fall_edge + 30) fail("cfg_ack rose while the core was in reset");
       request.rdata = cfg_rdata;
       request.error = cfg_error;
@@ -1076,6 +1086,15 @@
     $display("root gates: %0d quiet cycles checked", checked_cycles);
   endfunction
 
+  // DRAIN TIME-OUT READS
+  class timeout_read;
+    logic [11:0] addr = '0;
+    logic [31:0] value = '0;
+    longint first_edge = 0;
+    longint last_edge = 0;
+    string what = "";
+  endclass
+
   // MEDIA LINE ORDER
   // First-beat addresses in the order that the media took them, kept only while a test asks.
   bit    record_media_order = 1'b0;
@@ -1422,11 +1441,15 @@
 
     task check_quiet_registers(string what);
       logic [31:0] status;
+      logic [31:0] value;
       status = '0;
       for (int h = 0; h < HOSTS; h++) status[4*h +: 4] = {1'b1, 2'b00, host_link_up[h]};
       reg_expect(REG_STAGING_STATUS, 0, 32'hffff_ffff, {what, ", STAGING_STATUS"});
       reg_expect(REG_HOST_STATUS, status, 32'hffff_ffff, {what, ", HOST_STATUS"});
       check_counts(what);
+      read_timeout(REG_DRAIN_LIMIT, {what, ", DRAIN_LIMIT"}, value);
+      read_timeout(REG_DRAIN_OVERRUN, {what, ", DRAIN_OVERRUN"}, value);
+      score_timeout_reads();
     endtask
 
     // BARRIER LOG
@@ -2445,6 +2468,8 @@
       for (int h = 0; h < HOSTS; h++) reg_expect(REG_DOMAIN_EN + 12'(4 * h), all_domains(), 32'hffff_ffff, "DOMAIN_EN reset value");
       reg_expect(REG_HOST_STATUS, 32'h9999, 32'hffff_ffff, "HOST_STATUS with every link up");
       reg_expect(REG_DRAIN_DONE, 0, 32'hffff_ffff, "DRAIN_DONE reset value");
+      reg_expect(REG_DRAIN_LIMIT, 0, 32'hffff_ffff, "DRAIN_LIMIT reset value");
+      reg_expect(REG_DRAIN_OVERRUN, 0, 32'hffff_ffff, "DRAIN_OVERRUN reset value");
       reg_expect(REG_CTX_SELECT, 0, 32'hffff_ffff, "CTX_SELECT reset value");
       reg_expect(REG_CTX_STATUS, 32'h40, 32'hffff_ffff, "CTX_STATUS reset value");
       reg_expect(REG_LOG_INDEX, 0, 32'hffff_ffff, "LOG_INDEX reset value");
@@ -2461,7 +2486,7 @@
       end
 
       // unmapped and misaligned addresses
-      unmapped = '{12'h008, 12'h00c, 12'h028, 12'h048, 12'h078, 12'h002, 12'h101, 12'hffc};
+      unmapped = '{12'h008, 12'h00c, 12'h06c, 12'h048, 12'h078, 12'h002, 12'h101, 12'hffc};
       foreach (unmapped[i]) begin
         reg_access(1'b0, unmapped[i], '0, value, error_bit);
         if (!error_bit || value !== '0) fail($sformatf("read of unmapped 0x%03h gave error %b data %h", unmapped[i], error_bit, value));
@@ -3070,6 +3095,388 @@
       check_quiet_registers("after random traffic");
     endtask
 
+    // DRAIN TIME-OUT
+    // Each drain's length is measured at the pins: it starts with the edge after the one that
+    // samples the link down, and with the link back before it completes, host_ready rises at the
+    // edge that ends its last cycle. The model then predicts DRAIN_OVERRUN from the lengths and
+    // the limits written, and every read of either register is scored against it.
+    localparam int LONG_HOLD = 480;            // acknowledgements held, so a long drain leaves room for accesses
+    localparam int PEAK_LIMIT = 24;
+
+    timeout_read timeout_reads[$];
+    longint drain_cycles[HOSTS];
+
+    task timeout_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output longint first_edge, output longint last_edge);
+      reg_request request;
+      request = new();
+      request.write = write;
+      request.addr = addr;
+      request.wdata = wdata;
+      reg_requests.push_back(request);
+      while (!request.done) @(negedge reg_clk);
+      if (request.error) fail($sformatf("access of register 0x%03h gave cfg_error", addr));
+      rdata = request.rdata;
+      first_edge = request.first_edge;
+      last_edge = request.last_edge;
+    endtask
+
+    task write_limit(logic [31:0] value);
+      logic [31:0] unused;
+      longint first_edge;
+      longint last_edge;
+      timeout_access(1'b1, REG_DRAIN_LIMIT, value, unused, first_edge, last_edge);
+      model.drain_timeout.limit_write(first_edge, last_edge, value);
+    endtask
+
+    task clear_overrun(logic [31:0] value);
+      logic [31:0] unused;
+      longint first_edge;
+      longint last_edge;
+      timeout_access(1'b1, REG_DRAIN_OVERRUN, value, unused, first_edge, last_edge);
+      model.drain_timeout.overrun_write(first_edge, last_edge, value);
+    endtask
+
+    task read_timeout(logic [11:0] addr, string what, output logic [31:0] value);
+      timeout_read read;
+      logic [31:0] rdata;
+      longint first_edge;
+      longint last_edge;
+      timeout_access(1'b0, addr, '0, rdata, first_edge, last_edge);
+      read = new();
+      read.addr = addr;
+      read.value = rdata;
+      read.first_edge = first_edge;
+      read.last_edge = last_edge;
+      read.what = what;
+      timeout_reads.push_back(read);
+      value = rdata;
+    endtask
+
+    // Reads are scored once every drain that they can see has been given to the model.
+    function void score_timeout_reads();
+      logic [31:0] expected;
+      logic [31:0] known;
+      foreach (timeout_reads[i]) begin
+        if (timeout_reads[i].addr == REG_DRAIN_LIMIT) begin
+          model.drain_timeout.expect_limit(timeout_reads[i].first_edge, timeout_reads[i].last_edge, expected, known);
+        end else begin
+          model.drain_timeout.expect_overrun(timeout_reads[i].first_edge, timeout_reads[i].last_edge, expected, known);
+        end
+        if (known !== '1) begin
+          fail($sformatf("%s: read of 0x%03h between edges %0d and %0d cannot be judged, bits %h are not known",
+                         timeout_reads[i].what, timeout_reads[i].addr, timeout_reads[i].first_edge, timeout_reads[i].last_edge, ~known));
+        end else if (timeout_reads[i].value !== expected) begin
+          fail($sformatf("%s: 0x%03h reads %h between edges %0d and %0d, expected %h",
+                         timeout_reads[i].what, timeout_reads[i].addr, timeout_reads[i].value, timeout_reads[i].first_edge, timeout_reads[i].last_edge, expected));
+        end
+      end
+      timeout_reads.delete();
+    endfunction
+
+    // Lines of domain 0 in fixed banks and sets, so that a drain of the same lines repeats cycle for cycle.
+    task preload_drain(int host, int count);
+      for (int i = 0; i < count; i++) void'(push_write(host, 0, fresh_addr(i % BANKS, 16 + 4 * (i / BANKS) + host)));
+      wait_hosts_of(host, 1000);
+      cycles(16);
+    endtask
+
+    // The links of hosts fall at one edge. With hold, the media keeps the acknowledgements of the
+    // first host's domain 0 for that many cycles from the drain's start.
+    task start_drains(logic [HOSTS-1:0] hosts, int hold, output longint start_edge);
+      int first;
+      int waited;
+      first = 0;
+      for (int h = HOSTS - 1; h >= 0; h--) begin
+        if (!hosts[h]) continue;
+        link_request[h] = 1'b0;
+        first = h;
+      end
+      waited = 0;
+      do begin
+        cycles(1);
+        waited++;
+      end while (!host_lost[first] && waited < 20);
+      start_edge = loss_edge[first] + 1;
+      for (int h = 0; h < HOSTS; h++) begin
+        if (hosts[h] && (!host_lost[h] || loss_edge[h] + 1 != start_edge)) fail($sformatf("drain time-out: host %0d did not start its drain at edge %0d", h, start_edge));
+      end
+      if (hold > 0) begin
+        held_ack_ctx = model.ctx_of(first, 0);
+        held_ack_until = start_edge + hold;
+      end
+    endtask
+
+    task raise_links(logic [HOSTS-1:0] hosts);
+      for (int h = 0; h < HOSTS; h++) begin
+        if (hosts[h]) link_request[h] = 1'b1;
+      end
+    endtask
+
+    task finish_drains(logic [HOSTS-1:0] hosts, longint start_edge);
+      for (int h = 0; h < HOSTS; h++) begin
+        if (!hosts[h]) continue;
+        wait_recovered(h, 3000, "drain time-out");
+        drain_cycles[h] = loss_ready_edge[h] - start_edge;
+        model.drain_timeout.drain(h, start_edge, drain_cycles[h]);
+      end
+      held_ack_ctx = -1;
+      held_ack_until = 64'h7fff_ffff_ffff;
+    endtask
+
+    // One drain of host's preloaded lines, with the link back three cycles into it.
+    task drain_once(int host, int lines, int hold);
+      longint start_edge;
+      preload_drain(host, lines);
+      start_drains(1 << host, hold, start_edge);
+      cycles(3);
+      raise_links(1 << host);
+      finish_drains(1 << host, start_edge);
+    endtask
+
+    task check_repeat(int host, longint expected, string what);
+      if (drain_cycles[host] != expected) fail($sformatf("%s: the drain of host %0d ran %0d cycles, its twin %0d", what, host, drain_cycles[host], expected));
+    endtask
+
+    task test_drain_timeout();
+      longint start_edge;
+      longint short_cycles;
+      longint long_cycles;
+      longint pair_cycles[HOSTS];
+      longint overrun_limit;
+      longint mid_edge;
+      logic [31:0] value;
+      int lost;
+      int shorter;
+      int accepted;
+      lost = 3;
+      media_profile(100, 4, 4);
+
+      // register fields
+      write_limit(32'hffff_ffff);
+      read_timeout(REG_DRAIN_LIMIT, "DRAIN_LIMIT with every bit written", value);
+      clear_overrun(32'hffff_ffff);
+      read_timeout(REG_DRAIN_OVERRUN, "DRAIN_OVERRUN written with no drain", value);
+      write_limit(0);
+      score_timeout_reads();
+
+      // limit off through a long drain
+      drain_once(lost, 4, LONG_HOLD);
+      long_cycles = drain_cycles[lost];
+      read_timeout(REG_DRAIN_OVERRUN, "limit off through a long drain", value);
+      score_timeout_reads();
+      $display("drain_timeout: long drain of host %0d ran %0d cycles", lost, long_cycles);
+
+      // Drains of the same four lines with limits around their measured length. The largest
+      // limit that sets the bit is the one whose bit rose in the drain's last cycle.
+      drain_once(lost, 4, 0);
+      short_cycles = drain_cycles[lost];
+      $display("drain_timeout: short drain of host %0d ran %0d cycles", lost, short_cycles);
+      overrun_limit = -1;
+      for (int offset = 1; offset >= -2; offset--) begin
+        write_limit(32'(short_cycles + offset));
+        drain_once(lost, 4, 0);
+        check_repeat(lost, short_cycles, "limit sweep");
+        read_timeout(REG_DRAIN_OVERRUN, $sformatf("drain of %0d cycles with a limit of %0d", drain_cycles[lost], short_cycles + offset), value);
+        score_timeout_reads();
+        if (value[lost] === 1'b1 && short_cycles + offset > overrun_limit) overrun_limit = short_cycles + offset;
+        if (value[lost] === 1'b1 && offset > -2) clear_overrun(32'(1) << lost);
+      end
+      $display("drain_timeout: the largest limit that set the bit of a %0d-cycle drain is %0d", short_cycles, overrun_limit);
+      if (overrun_limit < 0 || overrun_limit == short_cycles + 1) begin
+        fail($sformatf("drain time-out: the limit sweep from %0d to %0d did not find where the bit stops rising", short_cycles - 2, short_cycles + 1));
+      end else begin
+        $display("FIGURE drain_overrun_cycle %0d", short_cycles);
+        if (short_cycles != overrun_limit + 1) fail($sformatf("drain time-out: with a limit of %0d the bit rose in drain cycle %0d, expected %0d", overrun_limit, short_cycles, overrun_limit + 1));
+      end
+
+      // write-one-to-clear: other bits and undefined bits leave it, its own bit clears it
+      clear_overrun(32'hffff_fff0 | (~(32'(1) << lost) & 32'hf));
+      read_timeout(REG_DRAIN_OVERRUN, "a 1 written to the other bits", value);
+      clear_overrun(32'(1) << lost);
+      read_timeout(REG_DRAIN_OVERRUN, "a 1 written to the bit", value);
+      score_timeout_reads();
+
+      // A limit written mid-drain below the cycles already run, a clear while the drain keeps
+      // setting the bit, then a limit of 0 and a clear.
+      write_limit(0);
+      preload_drain(lost, 4);
+      start_drains(1 << lost, LONG_HOLD, start_edge);
+      cycles(3);
+      raise_links(1 << lost);
+      cycles(20);
+      write_limit(4);
+      read_timeout(REG_DRAIN_OVERRUN, "limit written below the cycles run", value);
+      clear_overrun(32'(1) << lost);
+      read_timeout(REG_DRAIN_OVERRUN, "cleared while the drain sets the bit", value);
+      write_limit(0);
+      clear_overrun(32'(1) << lost);
+      mid_edge = edge_count;
+      finish_drains(1 << lost, start_edge);
+      check_repeat(lost, long_cycles, "limit written mid-drain");
+      if (mid_edge >= start_edge + drain_cycles[lost]) fail("limit written mid-drain: the drain ended before the last access");
+      read_timeout(REG_DRAIN_OVERRUN, "limit of 0 written mid-drain", value);
+      score_timeout_reads();
+
+      // The link stays down after the drain completes. Those cycles are not counted, so a limit
+      // between the drain's length and the time the link stays down sets no bit.
+      write_limit(32'(short_cycles + 40));
+      preload_drain(lost, 4);
+      start_drains(1 << lost, 0, start_edge);
+      cycles(int'(short_cycles) + 8);
+      reg_read(REG_DRAIN_DONE, value);
+      if (value[lost] !== 1'b1) fail($sformatf("link down after the drain: DRAIN_DONE reads %h", value));
+      reg_read(REG_HOST_STATUS, value);
+      if (value[4 * lost +: 2] !== 2'b10) fail($sformatf("link down after the drain: HOST_STATUS reads %h, expected the drain bit set and the link bit clear", value));
+      reg_write(REG_DRAIN_DONE, 32'(1) << lost);
+      if (edge_count < start_edge + short_cycles + 60) cycles(int'(start_edge + short_cycles + 60 - edge_count));
+      raise_links(1 << lost);
+      wait_recovered(lost, 3000, "link down after the drain");
+      model.drain_timeout.drain(lost, start_edge, short_cycles);
+      $display("drain_timeout: link down for %0d cycles around a drain of %0d", loss_ready_edge[lost] - start_edge, short_cycles);
+      read_timeout(REG_DRAIN_OVERRUN, "link down after the drain", value);
+      score_timeout_reads();
+
+      // Two hosts lose their links together, and each counts on its own from the same edge. The
+      // first pair of drains leaves the engine's arbiters as the next one finds them, so the
+      // second is measured.
+      write_limit(0);
+      for (int round = 0; round < 2; round++) begin
+        preload_drain(1, 3);
+        preload_drain(2, 6);
+        start_drains(4'b0110, 0, start_edge);
+        cycles(3);
+        raise_links(4'b0110);
+        finish_drains(4'b0110, start_edge);
+      end
+      pair_cycles = drain_cycles;
+      shorter = pair_cycles[1] <= pair_cycles[2] ? 1 : 2;
+      $display("drain_timeout: hosts 1 and 2 drained together in %0d and %0d cycles", pair_cycles[1], pair_cycles[2]);
+      write_limit(32'(pair_cycles[shorter] - 1));
+      preload_drain(1, 3);
+      preload_drain(2, 6);
+      start_drains(4'b0110, 0, start_edge);
+      cycles(3);
+      raise_links(4'b0110);
+      finish_drains(4'b0110, start_edge);
+      check_repeat(1, pair_cycles[1], "two hosts together");
+      check_repeat(2, pair_cycles[2], "two hosts together");
+      read_timeout(REG_DRAIN_OVERRUN, "two hosts with a limit one below the shorter drain", value);
+      score_timeout_reads();
+      clear_overrun(32'hf);
+      write_limit(32'(pair_cycles[shorter]));
+      preload_drain(1, 3);
+      preload_drain(2, 6);
+      start_drains(4'b0110, 0, start_edge);
+      cycles(3);
+      raise_links(4'b0110);
+      finish_drains(4'b0110, start_edge);
+      check_repeat(1, pair_cycles[1], "two hosts together");
+      check_repeat(2, pair_cycles[2], "two hosts together");
+      read_timeout(REG_DRAIN_OVERRUN, "two hosts with a limit equal to the shorter drain", value);
+      score_timeout_reads();
+      clear_overrun(32'hf);
+
+      // peak workload: three hosts write at line rate while the fourth drains
+      write_limit(PEAK_LIMIT);
+      for (int s = 0; s < 4; s++) begin
+        for (int b = 0; b < BANKS; b++) void'(push_write(lost, (s + b) % 4, fresh_addr(b, s)));
+      end
+      wait_hosts_of(lost, 1000);
+      cycles(16);
+      for (int h = 0; h < HOSTS; h++) host_accept_edges[h].delete();
+      record_accepts = 1;
+      for (int k = 0; k < 4 * 4; k++) begin
+        for (int h = 0; h < 3; h++) void'(push_write(h, k % domains, fresh_addr((h + k) % BANKS, k / 4)));
+      end
+      start_drains(1 << lost, 0, start_edge);
+      cycles(3);
+      raise_links(1 << lost);
+      finish_drains(1 << lost, start_edge);
+      wait_hosts(1000, "peak workload");
+      record_accepts = 0;
+      accepted = 0;
+      for (int h = 0; h < 3; h++) begin
+        foreach (host_accept_edges[h][i]) begin
+          if (host_accept_edges[h][i] > start_edge && host_accept_edges[h][i] <= start_edge + drain_cycles[lost]) accepted++;
+        end
+      end
+      $display("drain_timeout: peak workload drain ran %0d cycles with a limit of %0d, %0d lines of the other hosts taken meanwhile", drain_cycles[lost], PEAK_LIMIT, accepted);
+      if (drain_cycles[lost] <= PEAK_LIMIT || accepted == 0) fail("peak workload: the drain did not overrun beside the other hosts' writes");
+      read_timeout(REG_DRAIN_OVERRUN, "peak workload", value);
+      score_timeout_reads();
+      clear_overrun(32'hf);
+      flush_all(3000, "peak workload");
+
+      // Core reset in mid-drain: both registers read 0 from the first access after it, and no
+      // drain is counted after it.
+      write_limit(4);
+      preload_drain(lost, 4);
+      start_drains(1 << lost, LONG_HOLD, start_edge);
+      cycles(3);
+      raise_links(1 << lost);
+      cycles(20);
+      read_timeout(REG_DRAIN_OVERRUN, "mid-drain before a core reset", value);
+      model.drain_timeout.drain(lost, start_edge, edge_count - start_edge);
+      score_timeout_reads();
+      @(posedge core_clk);
+      core_reset_request = 1'b1;
+      cycles(4);
+      fork
+        begin
+          read_timeout(REG_DRAIN_LIMIT, "first access after a core reset", value);
+          read_timeout(REG_DRAIN_OVERRUN, "second access after a core reset", value);
+        end
+        begin
+          cycles(24);
+          core_reset_request = 1'b0;
+        end
+      join
+      held_ack_ctx = -1;
+      held_ack_until = 64'h7fff_ffff_ffff;
+      write_limit(1);
+      cycles(RESET_READY_CYCLES + 20);
+      read_timeout(REG_DRAIN_OVERRUN, "no drain after a core reset", value);
+      reg_expect(REG_DRAIN_DONE, 0, 32'hffff_ffff, "DRAIN_DONE after a core reset");
+      score_timeout_reads();
+
+      // Register-port reset in mid-drain: the limit stays and the drain goes on being counted.
+      write_limit(32'(long_cycles - 3));
+      preload_drain(lost, 4);
+      start_drains(1 << lost, LONG_HOLD, start_edge);
+      cycles(3);
+      raise_links(1 << lost);
+      reg_reset(1'b1);
+      repeat (4) @(negedge reg_clk);
+      reg_reset(1'b0);
+      read_timeout(REG_DRAIN_LIMIT, "first access after a register-port reset", value);
+      read_timeout(REG_DRAIN_OVERRUN, "second access after a register-port reset", value);
+      finish_drains(1 << lost, start_edge);
+      check_repeat(lost, long_cycles, "register-port reset");
+      read_timeout(REG_DRAIN_OVERRUN, "drain counted through a register-port reset", value);
+      score_timeout_reads();
+      clear_overrun(32'(1) << lost);
+
+      // TAP reset in mid-drain
+      preload_drain(lost, 4);
+      start_drains(1 << lost, LONG_HOLD, start_edge);
+      cycles(3);
+      raise_links(1 << lost);
+      tap_reset_by_trst();
+      read_timeout(REG_DRAIN_LIMIT, "first access after a TAP reset", value);
+      read_timeout(REG_DRAIN_OVERRUN, "second access after a TAP reset", value);
+      finish_drains(1 << lost, start_edge);
+      check_repeat(lost, long_cycles, "TAP reset");
+      read_timeout(REG_DRAIN_OVERRUN, "drain counted through a TAP reset", value);
+      score_timeout_reads();
+      clear_overrun(32'(1) << lost);
+      write_limit(0);
+
+      reg_write(REG_DRAIN_DONE, 32'hf);
+      flush_all(3000, "drain time-out");
+      check_quiet_registers("after the drain time-out");
+    endtask
+
+
 
   endclass
 
@@ -3104,6 +3511,7 @@
       "media_errors": runner.test_media_errors();
       "mbist": runner.test_mbist();
       "random": runner.test_random();
+      "drain_timeout": runner.test_drain_timeout();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
