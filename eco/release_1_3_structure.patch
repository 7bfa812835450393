# ===========================================================================
# release_1_3_structure.patch : kill at the lane roots, carry-select REC_OFF
# ===========================================================================

--- a/rtl/menkib_rpf.sv
+++ b/rtl/menkib_rpf.sv
@@ -146,6 +146,8 @@
   logic [4:0] ev_rec_cap;
   logic [4:0] ev_rec_range;
   logic [2:0] ev_rec_off;
+  logic [2:0] ev_ret_off;
+  logic       ev_group_enter;
   logic [2:0] ev_installs;
   logic       ev_inst_stall;
   logic       ev_lookup;
@@ -169,6 +171,8 @@
     .ev_rec_cap      (ev_rec_cap),
     .ev_rec_range    (ev_rec_range),
     .ev_rec_off      (ev_rec_off),
+    .ev_ret_off      (ev_ret_off),
+    .ev_group_enter  (ev_group_enter),
     .ev_installs     (ev_installs),
     .ev_inst_stall   (ev_inst_stall),
     .ev_lookup       (ev_lookup),
@@ -376,7 +380,9 @@
     .tier_data      (tier_data),
     .ev_installs    (ev_installs),
     .ev_inst_stall  (ev_inst_stall),
-    .ev_rec_off     (ev_rec_off)
+    .ev_rec_off     (ev_rec_off),
+    .ev_ret_off     (ev_ret_off),
+    .ev_group_enter (ev_group_enter)
   );
 
   rpf_lookup u_lookup (
--- a/rtl/rpf_event_counters.sv
+++ b/rtl/rpf_event_counters.sv
@@ -23,6 +23,8 @@
   input  logic [4:0]  ev_rec_cap,
   input  logic [4:0]  ev_rec_range,
   input  logic [2:0]  ev_rec_off,
+  input  logic [2:0]  ev_ret_off,
+  input  logic        ev_group_enter,
   input  logic [2:0]  ev_installs,
   input  logic        ev_inst_stall,
   input  logic        ev_lookup,
@@ -71,12 +73,33 @@
   // ctl_clk edge, which ends a cycle with ctl_phase high
   assign clear = count_clear & ctl_phase;
 
+  // REC_OFF counts the records that INSTALL_EN 0 discards, through the
+  // increment above, and the returns that RETURN_OFF discards from a group
+  // as it enters its queues. Whether the group enters is known late in the
+  // cycle, so it only selects between two next values. The one with the
+  // discarded returns is a carry-select sum: bits 2:0 add the return count,
+  // and their carry picks bits 31:3 or their increment, both ready from the
+  // register. The two events are never non-zero together, since a group
+  // enters only with INSTALL_EN 1.
+  logic [3:0]  rec_off_low;
+  logic [31:3] rec_off_high_next;
+  logic [31:0] rec_off_returns;
+
+  assign rec_off_low       = {1'b0, count[CNT_REC_OFF][2:0]} + {1'b0, ev_ret_off};
+  assign rec_off_high_next = count[CNT_REC_OFF][31:3] + 29'd1;
+  assign rec_off_returns   = {rec_off_low[3] ? rec_off_high_next : count[CNT_REC_OFF][31:3],
+                              rec_off_low[2:0]};
+
   always_ff @(posedge clk) begin
     for (int index = 0; index < COUNTER_COUNT; index++) begin
       if (core_reset || clear) begin
         count[index] <= '0;
       end else if (count_en) begin
-        count[index] <= count[index] + 32'(increment[index]);
+        if (index == CNT_REC_OFF && ev_group_enter) begin
+          count[index] <= rec_off_returns;
+        end else begin
+          count[index] <= count[index] + 32'(increment[index]);
+        end
       end
     end
   end
--- a/rtl/rpf_installer.sv
+++ b/rtl/rpf_installer.sv
@@ -41,7 +41,9 @@
   // Events
   output logic [2:0]                                 ev_installs,
   output logic                                       ev_inst_stall,
-  output logic [2:0]                                 ev_rec_off
+  output logic [2:0]                                 ev_rec_off,
+  output logic [2:0]                                 ev_ret_off,
+  output logic                                       ev_group_enter
 );
 
   // -------------------------------------------------------------------------
@@ -133,6 +135,7 @@
   // Lane j is region buffer j, so no record is rotated into place. Its
   // place in the group follows from ring_rd_ptr.
   logic [3:0]                  lane_valid;
+  logic [3:0]                  lane_kill;
   logic [3:0]                  lane_kept;
   logic [3:0][1:0]             lane_order;
   logic [3:0][1:0]             lane_bank;
@@ -173,8 +176,13 @@
                                word[TARGET_WIDTH-1:0]};
 
     // A return under RETURN_OFF is discarded here. It needs no queue room and
-    // no rank, and still completes with its group.
-    assign lane_kept[lane] = lane_valid[lane] & ~(return_off & (word[RB_TYPE_LSB +: 3] == TYPE_RETURN));
+    // no rank, and still completes with its group. The kill comes from the
+    // record's type, read with the bank bits, and is taken at the root of the
+    // lane's install-side valid term, beside its register terms, so that it
+    // adds no gate level ahead of the rank, room and queue load.
+    assign lane_kill[lane] = return_off & (word[RB_TYPE_LSB +: 3] == TYPE_RETURN);
+    assign lane_kept[lane] = group_valid & ~core_reset & ({1'b0, lane_order[lane]} < group_count)
+                           & ~lane_kill[lane];
   end
 
   // -------------------------------------------------------------------------
@@ -219,10 +227,13 @@
   assign group_accept  = group_valid & (&bank_fits | ~install_en);
   assign group_enqueue = group_valid & &bank_fits & install_en;
 
+  // The returns of the waiting group that RETURN_OFF discards. They count
+  // into REC_OFF only in the cycle in which the group enters its queues,
+  // which the counter selects last (rpf_event_counters).
   always_comb begin
     returns_discarded = '0;
     for (int lane = 0; lane < 4; lane++) begin
-      if (lane_valid[lane] && !lane_kept[lane]) begin
+      if (lane_valid[lane] && lane_kill[lane]) begin
         returns_discarded = returns_discarded + 1'b1;
       end
     end
@@ -230,8 +241,9 @@
 
   assign rec_done_valid = lane_valid & {4{group_accept}};
   assign ev_inst_stall  = group_valid & ~group_accept;
-  assign ev_rec_off     = (group_valid & ~install_en) ? group_count
-                        : group_enqueue ? returns_discarded : 3'd0;
+  assign ev_rec_off     = (group_valid & ~install_en) ? group_count : 3'd0;
+  assign ev_ret_off     = returns_discarded;
+  assign ev_group_enter = group_enqueue;
 
   // -------------------------------------------------------------------------
   // Queue storage
