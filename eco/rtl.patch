--- a/rtl/teq_coef_sets.sv
+++ b/rtl/teq_coef_sets.sv
@@ -2,7 +2,9 @@
 // A commit seen on the synchronized request is held pending and then copies the shadow bus into the
 // slot that is not current, which becomes current. That happens at a block opening once no block of
 // the older set is in flight, or at once when the datapath is idle. A snapshot request copies the
-// live status into registers that the register side reads.
+// live status into registers that the register side reads. The acknowledges are kept through rst_n
+// alone, so the register side, which may already have seen one, never finds both levels low while a
+// request that it has withdrawn can still be taken.
 
 module teq_coef_sets (
     input  logic                   clk,
@@ -71,8 +73,21 @@
     );
 
     // register-side levels
+    // The synchronizers restart with rst_n and read 0 until primed is set, so a level that falls in that
+    // time is not a real one.
     logic commit_req_sync;
     logic snap_req_sync;
+    logic primed;
+
+    teq_sync #(
+        .WIDTH       (1),
+        .RESET_VALUE (1'b0)
+    ) u_primed (
+        .clk   (clk),
+        .rst_n (rst_n),
+        .d     (1'b1),
+        .q     (primed)
+    );
 
     teq_sync #(
         .WIDTH       (1),
@@ -134,23 +149,35 @@
     end
 
     // commit handshake
+    // An acknowledge still up after rst_n means that the commit was applied before the reset, so it is
+    // not taken again, and the acknowledge falls once the request is seen low.
     logic busy_q;
     logic ack_q;
+    logic take;
+
+    assign take = commit_req_sync && !ack_q;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             busy_q    <= 1'b0;
-            ack_q     <= 1'b0;
             pending_q <= 1'b0;
         end else if (!busy_q) begin
-            busy_q    <= commit_req_sync;
-            pending_q <= commit_req_sync;
+            busy_q    <= take;
+            pending_q <= take;
         end else if (apply) begin
             pending_q <= 1'b0;
-            ack_q     <= 1'b1;
         end else if (ack_q && !commit_req_sync) begin
             busy_q <= 1'b0;
-            ack_q  <= 1'b0;
+        end
+    end
+
+    always_ff @(posedge clk or negedge held_rst_n) begin
+        if (!held_rst_n) begin
+            ack_q <= 1'b0;
+        end else if (apply) begin
+            ack_q <= 1'b1;
+        end else if (ack_q && primed && !commit_req_sync) begin
+            ack_q <= 1'b0;
         end
     end
 
@@ -242,12 +269,12 @@
 
     assign snap_take = snap_req_sync && !snap_ack_q;
 
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always_ff @(posedge clk or negedge held_rst_n) begin
+        if (!held_rst_n) begin
             snap_ack_q <= 1'b0;
         end else if (snap_take) begin
             snap_ack_q <= 1'b1;
-        end else if (!snap_req_sync) begin
+        end else if (primed && !snap_req_sync) begin
             snap_ack_q <= 1'b0;
         end
     end
--- a/rtl/teq_regfile.sv
+++ b/rtl/teq_regfile.sv
@@ -1,7 +1,9 @@
 // Register file on reg_clk: shadow registers, commit and snapshot requests, and the read mux.
 // A request from the chain is registered here, decoded and checked in the next cycle, and answered
 // from a response register one cycle later. Shadow writes and commits are refused while the commit
-// handshake is busy, so the shadow bus holds still whenever the clk side may copy it.
+// handshake is busy, so the shadow bus holds still whenever the clk side may copy it. The handshake
+// levels on this side are cleared only by both resets, so reg_rst_n alone never withdraws a request
+// that the clk side may still take.
 
 module teq_regfile (
     input  logic              reg_clk,
@@ -66,37 +68,37 @@
     );
 
     // clk-side levels
-    // These reset to 1 so that after reg_rst_n the port refuses until the true levels have been sampled.
+    // On the held reset, so that after reg_rst_n alone they still show the true levels.
     logic busy_sync;
     logic commit_ack_sync;
     logic snap_ack_sync;
 
     teq_sync #(
         .WIDTH       (1),
-        .RESET_VALUE (1'b1)
+        .RESET_VALUE (1'b0)
     ) u_busy_sync (
         .clk   (reg_clk),
-        .rst_n (reg_rst_n),
+        .rst_n (held_rst_n),
         .d     (commit_busy),
         .q     (busy_sync)
     );
 
     teq_sync #(
         .WIDTH       (1),
-        .RESET_VALUE (1'b1)
+        .RESET_VALUE (1'b0)
     ) u_commit_ack_sync (
         .clk   (reg_clk),
-        .rst_n (reg_rst_n),
+        .rst_n (held_rst_n),
         .d     (commit_ack),
         .q     (commit_ack_sync)
     );
 
     teq_sync #(
         .WIDTH       (1),
-        .RESET_VALUE (1'b1)
+        .RESET_VALUE (1'b0)
     ) u_snap_ack_sync (
         .clk   (reg_clk),
-        .rst_n (reg_rst_n),
+        .rst_n (held_rst_n),
         .d     (snap_ack),
         .q     (snap_ack_sync)
     );
@@ -139,13 +141,15 @@
     // refusals
     logic commit_req_q;
     logic snap_req_q;
+    logic commit_level_q;
+    logic snap_level_q;
     logic commit_active;
     logic snapshot_active;
     logic refused;
     logic accepted;
 
-    assign commit_active   = commit_req_q || busy_sync || commit_ack_sync;
-    assign snapshot_active = snap_req_q || snap_ack_sync;
+    assign commit_active   = commit_level_q || busy_sync || commit_ack_sync;
+    assign snapshot_active = snap_level_q || snap_ack_sync;
 
     assign refused = !is_mapped
                   || (write_q && (is_status || is_id))
@@ -157,9 +161,10 @@
 
     // held snapshot bus
     // The clk side copies the status only while a snapshot is in progress, so the bus must not move
-    // while none is. The acknowledge synchronizer reads 1 in reset, which covers the clear by both resets.
+    // while none is. The clear by both resets comes with the level and its synchronizer cleared too, so
+    // the check starts once the held reset is released.
     snapshot_held : assert property (
-        @(posedge reg_clk)
+        @(posedge reg_clk) disable iff (!held_rst_n)
         !snapshot_active && $past(!snapshot_active) |-> $stable({snap_recip, snap_blocks, snap_drops, snap_errors})
     );
 
@@ -270,7 +275,30 @@
     assign shadow_cub_i   = cub_i;
     assign shadow_cub_q   = cub_q;
 
-    // handshake requests
+    // handshake levels
+    // These cross to the clk side. Only both resets clear them, so a commit or snapshot that has
+    // started always finishes its four phases.
+    always_ff @(posedge reg_clk or negedge held_rst_n) begin
+        if (!held_rst_n) begin
+            commit_level_q <= 1'b0;
+        end else if (commit_start) begin
+            commit_level_q <= 1'b1;
+        end else if (commit_ack_sync) begin
+            commit_level_q <= 1'b0;
+        end
+    end
+
+    always_ff @(posedge reg_clk or negedge held_rst_n) begin
+        if (!held_rst_n) begin
+            snap_level_q <= 1'b0;
+        end else if (snapshot_start) begin
+            snap_level_q <= 1'b1;
+        end else if (snap_ack_sync) begin
+            snap_level_q <= 1'b0;
+        end
+    end
+
+    // requests as the controller sees them, cleared by reg_rst_n
     always_ff @(posedge reg_clk or negedge reg_rst_n) begin
         if (!reg_rst_n) begin
             commit_req_q <= 1'b0;
@@ -291,8 +319,8 @@
         end
     end
 
-    assign commit_req = commit_req_q;
-    assign snap_req   = snap_req_q;
+    assign commit_req = commit_level_q;
+    assign snap_req   = snap_level_q;
 
     // read mux
     logic [15:0] read_data;
@@ -316,8 +344,8 @@
             8'h0D: read_data = {{4{cub_q[1][11]}}, cub_q[1]};
             8'h0E: read_data = {{4{cub_i[2][11]}}, cub_i[2]};
             8'h0F: read_data = {{4{cub_q[2][11]}}, cub_q[2]};
-            ADDR_COMMIT: read_data = {14'd0, busy_sync, commit_req_q};
-            ADDR_SNAPSHOT: read_data = {14'd0, snap_ack_sync, snap_req_q};
+            ADDR_COMMIT: read_data = {14'd0, commit_active, commit_req_q};
+            ADDR_SNAPSHOT: read_data = {14'd0, snapshot_active, snap_req_q};
             ADDR_STAT_RECIP: read_data = {2'd0, snap_recip};
             ADDR_STAT_BLOCKS: read_data = snap_blocks;
             ADDR_STAT_DROPS: read_data = snap_drops;
