--- a/rtl/cru_pkg.sv
+++ b/rtl/cru_pkg.sv
@@ -42,8 +42,10 @@
   localparam logic [ARCH_W-1:0] CSR_STALL_LIMIT = 5'd1;
   localparam logic [ARCH_W-1:0] CSR_FORCED_INTERVAL = 5'd2;
   localparam logic [ARCH_W-1:0] CSR_ESTIMATOR_FLUSH = 5'd3;
+  localparam logic [ARCH_W-1:0] CSR_STALL_RELEASE = 5'd4;
   localparam logic [4:0] WEAK_THRESHOLD_RESET = 5'd8;
   localparam logic [7:0] STALL_LIMIT_RESET = 8'd16;
+  localparam logic [7:0] STALL_RELEASE_RESET = 8'd255;
   localparam logic [8:0] FORCED_INTERVAL_MAX = 9'd256;
 
   // vector store
--- a/rtl/cru_ckpt_ring.sv
+++ b/rtl/cru_ckpt_ring.sv
@@ -86,6 +86,7 @@
   // configuration
   logic [4:0]               weak_threshold_q;
   logic [7:0]               stall_limit_q;
+  logic [7:0]               stall_release_q;
   logic [8:0]               forced_interval_q;
   logic [8:0]               interval_value;
 
@@ -127,6 +128,7 @@
   logic [1:0]               unprotected_count;
   logic [BRANCH_LANES-1:0]  unprotected;
   logic [UNPROTECTED_W-1:0] limit;
+  logic                     stall_hold_q;
   logic [2:0]               over_limit;
   logic                     recover_over_limit;
   logic                     resolve_any;
@@ -172,6 +174,7 @@
     if (rst) begin
       weak_threshold_q <= WEAK_THRESHOLD_RESET;
       stall_limit_q <= STALL_LIMIT_RESET;
+      stall_release_q <= STALL_RELEASE_RESET;
       forced_interval_q <= FORCED_INTERVAL_MAX;
       flush_start <= 1'b0;
     end else begin
@@ -181,6 +184,9 @@
       if (csr_write && csr_number == CSR_STALL_LIMIT) begin
         stall_limit_q <= csr_value[7:0];
       end
+      if (csr_write && csr_number == CSR_STALL_RELEASE) begin
+        stall_release_q <= csr_value[7:0];
+      end
       if (csr_write && csr_number == CSR_FORCED_INTERVAL) begin
         forced_interval_q <= interval_value;
       end
@@ -463,8 +469,16 @@
     assign older_total_q[id] = older_q;
   end
 
+  // A held stall drops only at the lower of limit and release. The level comes from registers alone, so that the
+  // late totals still meet a single compare.
+  always_comb begin
+    limit = UNPROTECTED_W'(stall_limit_q);
+    if (stall_hold_q && stall_release_q < stall_limit_q) begin
+      limit = UNPROTECTED_W'(stall_release_q);
+    end
+  end
+
   // compare the total before the decision adds arrive
-  assign limit = UNPROTECTED_W'(stall_limit_q);
   assign over_limit[0] = total_base > limit;
   assign over_limit[1] = total_base >= limit;
   assign over_limit[2] = total_base + 1'b1 >= limit;
@@ -482,6 +496,15 @@
     throttle_stall = throttle_stall & ~rst;
   end
 
+  // throttle stall state
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stall_hold_q <= 1'b0;
+    end else begin
+      stall_hold_q <= throttle_stall;
+    end
+  end
+
   // stall on a full ring at the allocation cap
   assign cap_reached = decided ? 32'(held_alloc_sum) >= ALLOC_CAP : 32'(held_alloc_q) >= ALLOC_CAP;
   assign cap_stall = ~rst & (&live_q) & ~commit_now & ~recover & cap_reached;
