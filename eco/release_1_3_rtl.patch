# ===========================================================================
# release_1_3_rtl.patch : CTRL.RETURN_OFF in the control registers and installer
# ===========================================================================

--- a/rtl/menkib_rpf.sv
+++ b/rtl/menkib_rpf.sv
@@ -96,6 +96,7 @@
   logic        lookup_en;
   logic        count_en;
   logic        count_clear;
+  logic        return_off;
   logic [3:0]  counter_index;
   logic [31:0] counter_value;
   logic        sweep_busy;
@@ -128,6 +129,7 @@
     .lookup_en     (lookup_en),
     .count_en      (count_en),
     .count_clear   (count_clear),
+    .return_off    (return_off),
     .sweep_busy    (sweep_busy),
     .slots_in_use  (slots_in_use),
     .counter_index (counter_index),
@@ -352,6 +354,7 @@
     .core_reset     (core_reset),
     .scan_en        (scan_en),
     .install_en     (install_en),
+    .return_off     (return_off),
     .rb_ren         (rb_ren),
     .rb_raddr       (rb_raddr),
     .rb_rdata       (rb_rdata),
--- a/rtl/rpf_ctl_regs.sv
+++ b/rtl/rpf_ctl_regs.sv
@@ -33,6 +33,7 @@
   output logic        lookup_en,
   output logic        count_en,
   output logic        count_clear,
+  output logic        return_off,
 
   // Status and counters
   input  logic        sweep_busy,
@@ -152,6 +153,7 @@
       bvalid_reg         <= 1'b0;
       axi_bresp          <= RESP_OKAY;
       ctrl               <= CTRL_RESET;
+      return_off         <= 1'b0;
       scratch            <= '0;
     end else begin
       write_address_held <= write_address_held_next;
@@ -163,7 +165,8 @@
         axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
       end
       if (write_commit && write_to_ctrl && write_strobe[0]) begin
-        ctrl <= write_data[3:0];
+        ctrl       <= write_data[3:0];
+        return_off <= write_data[5];
       end
       for (int lane = 0; lane < 4; lane++) begin
         if (write_commit && write_to_scratch && write_strobe[lane]) begin
@@ -219,6 +222,7 @@
       read_value = IDENT_VALUE;
     end else if (read_word == WORD_CTRL) begin
       read_value[3:0] = ctrl;
+      read_value[5]   = return_off;
     end else if (read_word == WORD_STATUS) begin
       read_value[0]    = sweep_busy;
       read_value[15:8] = slots_in_use;
--- a/rtl/rpf_installer.sv
+++ b/rtl/rpf_installer.sv
@@ -9,6 +9,7 @@
   input  logic                                       core_reset,
   input  logic                                       scan_en,
   input  logic                                       install_en,
+  input  logic                                       return_off,
 
   // Region-buffer ring
   output logic [3:0]                                 rb_ren,
@@ -132,6 +133,7 @@
   // Lane j is region buffer j, so no record is rotated into place. Its
   // place in the group follows from ring_rd_ptr.
   logic [3:0]                  lane_valid;
+  logic [3:0]                  lane_kept;
   logic [3:0][1:0]             lane_order;
   logic [3:0][1:0]             lane_bank;
   logic [3:0][ENTRY_WIDTH-1:0] lane_entry;
@@ -169,6 +171,10 @@
                                word[RB_TYPE_LSB +: 3],
                                region[23:4],
                                word[TARGET_WIDTH-1:0]};
+
+    // A return under RETURN_OFF is discarded here. It needs no queue room and
+    // no rank, and still completes with its group.
+    assign lane_kept[lane] = lane_valid[lane] & ~(return_off & (word[RB_TYPE_LSB +: 3] == TYPE_RETURN));
   end
 
   // -------------------------------------------------------------------------
@@ -181,12 +187,13 @@
   logic [BANK_COUNT-1:0][2:0]             bank_need;
   logic [BANK_COUNT-1:0]                  bank_fits;
   logic                                   group_enqueue;
+  logic [2:0]                             returns_discarded;
 
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
       lane_rank[lane] = '0;
       for (int other = 0; other < 4; other++) begin
-        if (lane_valid[other]
+        if (lane_kept[other]
             && (lane_order[other] < lane_order[lane])
             && (lane_bank[other] == lane_bank[lane])) begin
           lane_rank[lane] = lane_rank[lane] + 1'b1;
@@ -199,7 +206,7 @@
     for (int bank = 0; bank < BANK_COUNT; bank++) begin
       bank_need[bank] = '0;
       for (int lane = 0; lane < 4; lane++) begin
-        if (lane_valid[lane] && (lane_bank[lane] == 2'(bank))) begin
+        if (lane_kept[lane] && (lane_bank[lane] == 2'(bank))) begin
           bank_need[bank] = bank_need[bank] + 1'b1;
         end
       end
@@ -208,13 +215,23 @@
     end
   end
 
-  // Every record of a group enters its queue in one cycle, or none does
+  // Every kept record of a group enters its queue in one cycle, or none does
   assign group_accept  = group_valid & (&bank_fits | ~install_en);
   assign group_enqueue = group_valid & &bank_fits & install_en;
 
+  always_comb begin
+    returns_discarded = '0;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (lane_valid[lane] && !lane_kept[lane]) begin
+        returns_discarded = returns_discarded + 1'b1;
+      end
+    end
+  end
+
   assign rec_done_valid = lane_valid & {4{group_accept}};
   assign ev_inst_stall  = group_valid & ~group_accept;
-  assign ev_rec_off     = (group_valid & ~install_en) ? group_count : 3'd0;
+  assign ev_rec_off     = (group_valid & ~install_en) ? group_count
+                        : group_enqueue ? returns_discarded : 3'd0;
 
   // -------------------------------------------------------------------------
   // Queue storage
@@ -235,7 +252,7 @@
     entry_load  = '0;
     for (int lane = 0; lane < 4; lane++) begin
       for (int bank = 0; bank < BANK_COUNT; bank++) begin
-        if (lane_valid[lane] && (lane_bank[lane] == 2'(bank))) begin
+        if (lane_kept[lane] && (lane_bank[lane] == 2'(bank))) begin
           for (int position = 0; position < QUEUE_DEPTH; position++) begin
             if (queue_tail[bank] + POINTER_WIDTH'(lane_rank[lane]) == POINTER_WIDTH'(position)) begin
               column_data[bank][position % WAY_COUNT] = column_data[bank][position % WAY_COUNT] | lane_entry[lane];
