diff -ruN a/rtl/gpf_host_port.sv b/rtl/gpf_host_port.sv
--- a/rtl/gpf_host_port.sv	2026-12-25 08:51:51.735884847 +0000
+++ b/rtl/gpf_host_port.sv	2026-12-25 09:29:31.223203580 +0000
@@ -56,6 +56,7 @@
 );
 
   localparam int BANK_W = $clog2(BANKS);
+  localparam logic [DOMAIN_FIELD_W:0] DOMAIN_LIMIT = (DOMAIN_FIELD_W + 1)'(DOMAINS_PER_HOST);   // wider than the field, to hold D = 16
 
   typedef enum logic [2:0] {
     PORT_DOWN,
@@ -73,6 +74,7 @@
   logic                       capture;
   logic                       in_clk;
   logic                       in_valid;
+  logic                       in_held;         // held over from an earlier cycle, domain already passed
   logic [BEAT_W-1:0]          in_data;
   logic [STRB_W-1:0]          in_strb;
   logic [ADDR_W-1:0]          in_addr;
@@ -154,8 +156,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       in_valid <= 1'b0;
+      in_held <= 1'b0;
     end else begin
       in_valid <= capture | in_keep;
+      in_held <= in_keep;
     end
   end
 
@@ -179,7 +183,11 @@
   assign barrier = in_valid & in_barrier;
   assign first_beat = in_valid & ~in_barrier & ~in_last;
   assign second_beat = in_valid & ~in_barrier & in_last;
-  assign domain_ok = (in_domain < DOMAIN_FIELD_W'(DOMAINS_PER_HOST)) & domain_en[in_domain[DOMAIN_W-1:0]];
+
+  // A transfer is judged by the enables in its first cycle in the input register. Only a
+  // transfer that passed can be held there, so a held one keeps that verdict and a later
+  // enable write cannot drop it.
+  assign domain_ok = in_held | (({1'b0, in_domain} < DOMAIN_LIMIT) & domain_en[in_domain[DOMAIN_W-1:0]]);
   assign flushing = (state == PORT_FLUSH);
 
   assign hold1_free = ~hold1_busy | send1;
@@ -228,12 +236,13 @@
 
   assign hold1_busy_next = hold1_write | (hold1_busy & ~send1);
 
+  // A link loss abandons the dropped line as it does a held half line, so the first lone
+  // second beat after the drain is counted. The single load condition keeps skip an enable
+  // register in synthesis, as it is in the routed top that the ECO starts from.
   always_comb begin
     skip_next = skip;
-    if (first_beat & first_leave) begin
-      skip_next = ~domain_ok & ~flushing;
-    end else if (second_beat | (barrier & barrier_leave)) begin
-      skip_next = 1'b0;
+    if ((first_beat & first_leave) | second_beat | (barrier & barrier_leave) | flushing) begin
+      skip_next = first_beat & first_leave & ~domain_ok & ~flushing;
     end
   end
 
@@ -423,8 +432,11 @@
   end
 
   // STATUS
-  assign idle = ((state == PORT_RUN) | (state == PORT_DOWN)) & ~in_valid & ~half & ~line_wait & ~pend
-              & (outstanding == 2'd0);
+
+  // A lost port whose drain has ended waits in PORT_DRAIN for its link, and is idle there
+  // so that it does not hold off a BIST start.
+  assign idle = ((state == PORT_RUN) | (state == PORT_DOWN) | drained_seen) & ~in_valid & ~half & ~line_wait
+              & ~pend & (outstanding == 2'd0);
   assign status = {idle, barrier_close & ~close_ready, host_lost, link_q};
 
   // ASSERTIONS
@@ -433,5 +445,8 @@
   a_grant_only_on_request: assert property (@(posedge clk) disable iff (rst !== 1'b0) line_grant |-> line_req);
   a_outstanding_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(outstanding == 2'd3 && line_grant && !line_landed));
   a_landed_only_when_sent: assert property (@(posedge clk) disable iff (rst !== 1'b0) line_landed |-> (outstanding != 2'd0));
+  a_held_transfer_passed: assert property (@(posedge clk) disable iff (rst !== 1'b0) (in_held && !second_beat) |-> $past(domain_ok));
+  a_loss_clears_skip: assert property (@(posedge clk) disable iff (rst !== 1'b0) (host_lost && !flushing) |-> !skip);
+  a_drained_port_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0) drained_seen |-> idle);
 
 endmodule
