--- a/rtl/gpf_epoch_ctrl.sv	2026-12-25 13:22:37.505620002 +0000
+++ b/rtl/gpf_epoch_ctrl.sv	2026-12-25 13:22:44.187452993 +0000
@@ -364,7 +364,7 @@
 
   always_comb begin
     for (int host = 0; host < HOSTS; host++) begin
-      host_drained[host] = oldest_closed[host*DOMAINS_PER_HOST +: DOMAINS_PER_HOST] == '0;
+      host_drained[host] = oldest_closed[host*DOMAIN_SLOTS +: DOMAIN_SLOTS] == '0;
     end
   end
 
--- a/rtl/gpf_pkg.sv	2026-12-25 13:22:37.505921468 +0000
+++ b/rtl/gpf_pkg.sv	2026-12-25 13:22:44.186845013 +0000
@@ -5,9 +5,13 @@
   localparam int HOSTS = 4;
   localparam int BANKS = 4;
   localparam int DOMAINS_PER_HOST = 4;
-  localparam int CONTEXTS = HOSTS * DOMAINS_PER_HOST;
   localparam int HOST_W = 2;
   localparam int DOMAIN_W = $clog2(DOMAINS_PER_HOST);
+
+  // A context is numbered {host, domain}, so each host owns 2^DOMAIN_W numbers. Where D is
+  // not a power of two, the numbers of domains D and above stay unused.
+  localparam int DOMAIN_SLOTS = 1 << DOMAIN_W;
+  localparam int CONTEXTS = HOSTS * DOMAIN_SLOTS;
   localparam int DOMAIN_FIELD_W = 4;                    // pin field, whatever D is
   localparam int CTX_W = HOST_W + DOMAIN_W;
 
--- a/rtl/gpf_top.sv	2026-12-25 13:22:37.506664662 +0000
+++ b/rtl/gpf_top.sv	2026-12-25 13:22:44.187200369 +0000
@@ -141,7 +141,7 @@
       .close_domain     (close_domain[h]),
       .close_cause      (close_cause[h]),
       .close_ready      (close_ready[h]),
-      .current_epoch    (current_epoch[h*DOMAINS_PER_HOST +: DOMAINS_PER_HOST]),
+      .current_epoch    (current_epoch[h*DOMAIN_SLOTS +: DOMAINS_PER_HOST]),
       .cmp_valid        (cmp_valid[h]),
       .cmp_domain       (cmp_domain[h]),
       .host_lost        (host_lost[h]),
