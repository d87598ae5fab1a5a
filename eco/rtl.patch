--- a/rtl/gpf_regs.sv
+++ b/rtl/gpf_regs.sv
@@ -44,6 +44,8 @@
   localparam logic [9:0] ADDR_DOMAIN_EN = 10'h004;      // four words, one per host
   localparam logic [9:0] ADDR_HOST_STATUS = 10'h008;
   localparam logic [9:0] ADDR_DRAIN_DONE = 10'h009;
+  localparam logic [9:0] ADDR_DRAIN_LIMIT = 10'h00A;
+  localparam logic [9:0] ADDR_DRAIN_OVERRUN = 10'h00B;
   localparam logic [9:0] ADDR_DROP_COUNT = 10'h00C;     // four words, one per host
   localparam logic [9:0] ADDR_PROTO_ERR = 10'h010;
   localparam logic [9:0] ADDR_BAD_ACK = 10'h011;
@@ -73,7 +75,7 @@
 
   logic [HOSTS-1:0]        drain_done;
   logic [HOSTS-1:0][15:0]  drop_count;
-  logic                    unused_write_bits;     // no register is wider than eight bits
+  logic                    unused_write_bits;     // no register is wider than 24 bits
   logic [HOSTS-1:0]        drop_event;
   logic [HOSTS-1:0]        proto_event;
   logic [HOSTS-1:0]        drain_event;
@@ -86,9 +88,14 @@
   logic                    domain_clk;
   logic                    select_clk;
   logic                    log_high_clk;
+  logic [23:0]             drain_limit;
+  logic [HOSTS-1:0]        drain_overrun;
+  logic [HOSTS-1:0]        overrun_set;
+  logic                    limit_write;
+  logic                    limit_clk;
 
   // DECODE
-  assign unused_write_bits = ^core_wdata[31:8];
+  assign unused_write_bits = ^core_wdata[31:24];
   assign word = core_addr[11:2];
   assign aligned = (core_addr[1:0] == 2'b00);
   assign write = core_req & core_write & aligned;
@@ -134,6 +141,12 @@
       ADDR_DRAIN_DONE: begin
         read_word = 32'(drain_done);
       end
+      ADDR_DRAIN_LIMIT: begin
+        read_word = 32'(drain_limit);
+      end
+      ADDR_DRAIN_OVERRUN: begin
+        read_word = 32'(drain_overrun);
+      end
       ADDR_DROP_COUNT, ADDR_DROP_COUNT + 10'd1, ADDR_DROP_COUNT + 10'd2, ADDR_DROP_COUNT + 10'd3: begin
         read_word = 32'(drop_count[word_q[1:0]]);
       end
@@ -354,6 +367,72 @@
     end
   end
 
+  // DRAIN TIME-OUT
+  assign limit_write = write & (word == ADDR_DRAIN_LIMIT);
+
+  gpf_clock_gate u_limit_gate (
+    .clk         (clk),
+    .enable      (limit_write | rst),
+    .test_enable (scan_en),
+    .gated_clk   (limit_clk)
+  );
+
+  always_ff @(posedge limit_clk) begin
+    if (rst) begin
+      drain_limit <= '0;
+    end else begin
+      drain_limit <= core_wdata[23:0];
+    end
+  end
+
+  // The lost state stays set after the drain completes while the link is down, so the end
+  // flag stops the count at the completion pulse. The pulse's own cycle still counts.
+  for (genvar h = 0; h < HOSTS; h++) begin : g_drain
+    logic        drain_ended;
+    logic        drain_running;
+    logic        count_clk;
+    logic [23:0] count;
+
+    assign drain_running = host_status[h][1] & ~drain_ended;
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        drain_ended <= 1'b0;
+      end else begin
+        drain_ended <= host_status[h][1] & (drain_ended | drain_done_pulse[h]);
+      end
+    end
+
+    gpf_clock_gate u_count_gate (
+      .clk         (clk),
+      .enable      (drain_running | (count != '0) | rst),
+      .test_enable (scan_en),
+      .gated_clk   (count_clk)
+    );
+
+    // In drain cycle k the count holds k - 1, and it holds at its top value.
+    always_ff @(posedge count_clk) begin
+      if (rst || !drain_running) begin
+        count <= '0;
+      end else if (count != 24'hFFFFFF) begin
+        count <= count + 24'd1;
+      end
+    end
+
+    assign overrun_set[h] = drain_running & (drain_limit != '0) & (count >= drain_limit);
+  end
+
+  // A bit set and cleared in the same cycle stays set.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drain_overrun <= '0;
+    end else if (write && word == ADDR_DRAIN_OVERRUN) begin
+      drain_overrun <= (drain_overrun & ~core_wdata[HOSTS-1:0]) | overrun_set;
+    end else begin
+      drain_overrun <= drain_overrun | overrun_set;
+    end
+  end
+
   // ASSERTIONS
   a_one_access_at_a_time: assert property (@(posedge clk) disable iff (rst !== 1'b0) core_req |-> !(log_wait || access_q));
   a_log_answer_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0) log_rd_valid |-> log_wait);
