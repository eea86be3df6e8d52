--- a/model/cru_model_pkg.sv
+++ b/model/cru_model_pkg.sv
@@ -119,6 +119,12 @@
     int threshold;
     int stall_limit;
     int interval;
+    int stall_release;
+
+    // throttle state
+    int limit_history [4];
+    int release_history [4];
+    bit throttle_held;
 
     // estimator
     bit [3:0] counter [COUNTERS];
@@ -209,6 +215,12 @@
       threshold = 8;
       stall_limit = 16;
       interval = 256;
+      stall_release = 255;
+      for (int i = 0; i < 4; i++) begin
+        limit_history[i] = stall_limit;
+        release_history[i] = stall_release;
+      end
+      throttle_held = 0;
       foreach (counter[i])
         counter[i] = 0;
       flush_first = x - 1;
@@ -642,6 +654,7 @@
             flush_last = x;
             flush_pin = x;
           end
+          5'd4: stall_release = int'(value[7:0]);
           default: ;
         endcase
       end
@@ -760,6 +773,8 @@
     function void cycle(longint x, bit reset_before, bit reset_now, bit transfer, bundle_t data,
                         scheduler_t in, verdict_t seen_vd, restore_t seen_rc, bit seen_stall);
       int total;
+      int limit_now;
+      int release_now;
       bit throttle;
       answer_e cap;
       bit cap_condition;
@@ -819,12 +834,19 @@
       end
 
       // throttle and allocation cap
+      // Compare against the registers as they stood two cycles ago, because a CSR write on the
+      // pins in cycle u reaches the throttle only in the updates of cycle u+2.
+      limit_history[x & 3] = stall_limit;
+      release_history[x & 3] = stall_release;
+      limit_now = limit_history[(x - 2) & 3];
+      release_now = release_history[(x - 2) & 3];
       total = unprotected_total();
-      if (total - stall_limit > worst_overshoot)
-        worst_overshoot = total - stall_limit;
-      if (total > stall_limit + 8)
-        fail(x, $sformatf("unprotected total %0d exceeds the stall limit %0d by more than 8", total, stall_limit));
-      throttle = total > stall_limit;
+      if (total - limit_now > worst_overshoot)
+        worst_overshoot = total - limit_now;
+      if (total > limit_now + 8)
+        fail(x, $sformatf("unprotected total %0d exceeds the stall limit %0d by more than 8", total, limit_now));
+      throttle_held = total > limit_now || (throttle_held && total > release_now);
+      throttle = throttle_held;
       cap_condition = any_live && allocations[open_id] >= phys_regs - 64;
       if (live_count() < IDS)
         cap_latched = 0;
@@ -840,8 +862,8 @@
         cap = YES;
       if (!reset_now || throttle || cap == YES) begin
         if (!seen_stall)
-          fail(x + 1, $sformatf("ren_stall low, expected high (reset pin %0d, unprotected %0d, limit %0d, allocations %0d, live %0d)",
-                                reset_now, total, stall_limit, allocations[open_id], live_count()));
+          fail(x + 1, $sformatf("ren_stall low, expected high (reset pin %0d, unprotected %0d, limit %0d, release %0d, held %0d, allocations %0d, live %0d)",
+                                reset_now, total, limit_now, release_now, throttle_held, allocations[open_id], live_count()));
         if (cap == YES)
           cap_latched = 1;
       end else if (cap == MAYBE) begin
@@ -855,8 +877,8 @@
         end else
           cap_latched = 0;
       end else if (seen_stall)
-        fail(x + 1, $sformatf("ren_stall high, expected low (unprotected %0d, limit %0d, allocations %0d, live %0d)",
-                              total, stall_limit, any_live ? allocations[open_id] : 0, live_count()));
+        fail(x + 1, $sformatf("ren_stall high, expected low (unprotected %0d, limit %0d, release %0d, held %0d, allocations %0d, live %0d)",
+                              total, limit_now, release_now, throttle_held, any_live ? allocations[open_id] : 0, live_count()));
     endfunction
 
   endclass
