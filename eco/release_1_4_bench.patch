Bench changes of release 1.4 on release 1.3, written by make tree-bench-patch

--- a/tb/menkib_rpf_tb.sv
+++ b/tb/menkib_rpf_tb.sv
@@ -1249,7 +1249,10 @@
     message = model.resolve_returns(left);
     if (message != "")
       fail(message);
+    // The read waits until the fates settled above lie behind the counting
+    // lag of REC_OFF, so that its lower bound holds them
     if (left > 0) begin
+      cycles(16);
       axi_read(counter_address(CNT_REC_OFF), result);
       message = model.settle_by_count(longint'(result.data), result.load_edge - 1);
       if (message != "")
@@ -3050,6 +3053,10 @@
         // the reset, so that the clear is taken as the reset starts.
         8: begin
           timing = rng.below(3);
+
+          // Open returns are settled first, because the reset would discard
+          // them unjudged
+          settle_returns();
           wait_axi_idle();
           if (timing == 1) begin
             core_reset_lag = rng.below(2);
@@ -4451,7 +4458,7 @@
     int          unknown;
 
     met     = model.returns_met;
-    unknown = model.returns_judged[2];
+    unknown = model.returns_unknown;
     quiesce(20);
     stop_lookups();
     write_ctrl(current_ctrl() | CTRL_CLEAR);
@@ -4478,7 +4485,7 @@
     check(discarded >= 20 && kept >= 20,
           $sformatf("traffic gave %0d discarded and %0d kept returns", discarded, kept));
     note($sformatf("traffic: %0d returns judged again at a RETURN_OFF change, %0d unknown",
-                   model.returns_met - met, model.returns_judged[2] - unknown));
+                   model.returns_met - met, model.returns_unknown - unknown));
     check_counters("RETURN_OFF under traffic");
     for (int i = 0; i < 12 && i < recent_regions.size(); i++)
       bases.push_back(recent_regions[recent_regions.size() - 1 - i]);
@@ -5029,7 +5036,10 @@
     expect_read(ADDR_CTRL, current_ctrl(), 2'b00);
     run_over = 1'b1;
     note($sformatf("returns kept %0d, discarded %0d, judged again at a RETURN_OFF change %0d, unknown %0d",
-                   model.returns_judged[1], model.returns_judged[0], model.returns_met, model.returns_judged[2]));
+                   model.returns_judged[1], model.returns_judged[0], model.returns_met, model.returns_unknown));
+    $display("RETURNS judged_again=%0d unknown=%0d open=%0d lost_open=%0d changes=%0d",
+             model.returns_met, model.returns_unknown, model.return_doubts, model.returns_lost,
+             model.return_changes);
     $display("RUN test=%s seed=%0d cycles=%0d misses=%0d regions=%0d lines=%0d records=%0d lookups=%0d hits=%0d checks=%0d errors=%0d",
              test_name, seed, now, misses_total, regions_total, lines_total, model.records.size(),
              lookups_total, hits_total, checks, errors);
--- a/tb/rpf_ref_model.sv
+++ b/tb/rpf_ref_model.sv
@@ -251,6 +251,7 @@
     int          deadline;
     int          release_sure;
     int          serial;
+    int          last_record = -1;
   endclass
 
   class rpf_record;
@@ -277,11 +278,21 @@
     int          fate;
     int          charged;
     bit          deferred;
-    int          doubt_change;
-    int          doubt_old;
     bit          observed;
     bit          observed_hit;
     int          judge_edge;
+
+    // A return of the open episode may be judged in any segment that its
+    // domain holds. judge_by is the last edge at which it can still be
+    // judged, from slot reuse and ring order.
+    bit          member;
+    bit [63:0]   domain;
+    int          judge_by;
+    bit          count_group;
+    bit          ever_unknown;
+    bit          possible_off;
+    bit          possible_install;
+    int          off_serial;
   endclass
 
   typedef struct {
@@ -321,8 +332,21 @@
     bit          bank_doubt [4];
     longint      deferred_off;
     bit          balance_exact;
-    int          returns_judged [3];
+    int          returns_judged [2];
     int          returns_met;
+    int          returns_unknown;
+    int          returns_lost;
+
+    // Episode of changes that met returns of unknown judging edge. Segment
+    // k runs from the edge after episode_edges[k-1] to episode_edges[k] and
+    // carries episode_values[k]. Groups are taken in ring order, so the
+    // segments of the members never decrease in ring order. count_discards
+    // is the number of discards among the count group that REC_OFF gave,
+    // -1 while there is none.
+    int          episode_edges [$];
+    int          episode_values [$];
+    int          count_discards;
+    int          clear_serial;
 
     // Ring writes outside a hold stretch (block specification, section
     // 7.2): a line's records join the record queue two edges after the line,
@@ -400,9 +424,12 @@
       lookup_en  = 1;
       count_en   = 1;
       return_off = 0;
-      return_changes = 0;
-      returns_judged = '{0, 0, 0};
-      returns_met    = 0;
+      return_changes  = 0;
+      returns_judged  = '{0, 0};
+      returns_met     = 0;
+      returns_unknown = 0;
+      returns_lost    = 0;
+      clear_serial    = 0;
       for (int i = 0; i < 16; i++) begin
         sure_total[i]     = 0;
         possible_total[i] = 0;
@@ -447,8 +474,15 @@
       lookup_en  = 1;
       count_en   = 1;
       return_off    = 0;
+
+      // Open returns that a core reset discards were never settled
+      returns_lost += return_doubts;
       return_doubts = 0;
       doubt_stale   = 0;
+      episode_edges.delete();
+      episode_values.delete();
+      count_discards = -1;
+      clear_serial++;
       probe_from    = NEVER;
       deferred_off  = 0;
       balance_exact = 1;
@@ -516,6 +550,7 @@
       end
       if (return_doubts > 0)
         doubt_stale = 1;
+      clear_serial++;
     endfunction
 
     function void count(int index, longint amount = 1);
@@ -664,8 +699,11 @@
       if (!ring_known && drained_history[now % 1024] && now >= stall_floor) begin
         ring_known = 1;
         foreach (records[i])
-          if (records[i].judge_edge == NEVER)
+          if (records[i].judge_edge == NEVER) begin
             records[i].judge_edge = now;
+            if (records[i].judge_by > now)
+              records[i].judge_by = now;
+          end
       end
       last_edge = now;
       if (epoch_sure_due == now) begin
@@ -828,6 +866,12 @@
         return $sformatf("miss took slot %0d although slot %0d was free", slot, lowest_free);
 
       resolve_miss(pending_misses.pop_front(), 2);
+      if (slots[slot] != null) begin
+        string err;
+        err = judged_by(slots[slot], now);
+        if (err != "")
+          return err;
+      end
       entry              = new();
       entry.base         = region;
       entry.slot         = slot;
@@ -979,16 +1023,28 @@
       record.judge_edge  = judge;
       record.charged     = -1;
       record.deferred    = 0;
-      record.doubt_change = -1;
-      record.doubt_old   = fate;
       record.observed    = 0;
       record.observed_hit = 0;
+      record.judge_by    = NEVER;
+      record.member      = 0;
+      record.domain      = '0;
+      record.count_group = 0;
+      record.ever_unknown = 0;
+      record.possible_off = 0;
+      record.possible_install = 0;
+      record.off_serial  = -1;
       if (fate == 1)
         bank_writes[record.bank]++;
-      if (record.kind == KIND_RETURN)
+      if (record.kind == KIND_RETURN) begin
         returns_judged[fate]++;
+        if (episode_values.size() > 0 && judge == NEVER) begin
+          record.member = 1;
+          record.domain[episode_values.size() - 1] = 1;
+        end
+      end
       charge(record, fate);
       key = record.bank * 256 + record.set;
+      region.last_record = records.size();
       by_set[key].push_back(records.size());
       records.push_back(record);
     endfunction
@@ -1023,6 +1079,10 @@
     // the engine has drained.
     function void charge(rpf_record record, int fate);
       record.charged = fate;
+      if (fate == 1)
+        record.possible_install = 1;
+      else
+        mark_possible_off(record);
       if (fate == 1) begin
         count(CNT_INSTALLS);
       end else if (record.queue_edge == NEVER && record.counted) begin
@@ -1052,53 +1112,213 @@
       end else begin
         sure_total[index]--;
       end
-      if (!keep_possible)
+      if (!keep_possible) begin
         possible_total[index]--;
+        if (index == CNT_INSTALLS)
+          record.possible_install = 0;
+        else
+          record.possible_off = 0;
+      end
       record.charged = -1;
     endfunction
 
+    function void mark_possible_off(rpf_record record);
+      record.possible_off = 1;
+      record.off_serial   = clear_serial;
+    endfunction
+
     // RETURN_OFF takes a new value for every group accepted after edge now.
     // A return whose group the schedule places after this edge is judged
-    // again under the new value. One in or after a hold stretch, which may
-    // be judged on either side of it, becomes unknown.
+    // again under the new value. A return of a hold stretch, which may be
+    // judged on either side of the edge, joins the episode with the new
+    // segment added to its domain.
     function void return_off_change(int now, int value);
       rpf_record r;
       bit        drained;
+      int        last;
       if (value == return_off)
         return;
       return_off = value;
       return_changes++;
-      drained    = drained_at(now) && now >= stall_floor;
+      drained = drained_at(now) && now >= stall_floor;
+      if (episode_values.size() == 0)
+        episode_values.push_back(1 - value);
+      last = episode_values.size() - 1;
+      episode_edges.push_back(now);
+      episode_values.push_back(value);
       foreach (records[i]) begin
         r = records[i];
-        if (r.kind != KIND_RETURN || r.fate < 0)
-          continue;
-        if (r.judge_edge != NEVER ? r.judge_edge <= now : r.queue_edge <= now)
-          continue;
-        if (r.judge_edge != NEVER || r.line_edge >= now) begin
-          uncharge(r, 0);
-          returns_judged[r.fate]--;
-          r.fate = value == 1 ? 0 : 1;
-          returns_judged[r.fate]++;
-          charge(r, r.fate);
-          returns_met += r.line_edge < now;
+        if (r.kind != KIND_RETURN)
           continue;
+        if (!r.member) begin
+          if (r.judge_edge != NEVER ? r.judge_edge <= now
+                                    : r.queue_edge <= now || r.judge_by <= now || drained)
+            continue;
+          if (r.judge_edge != NEVER || r.line_edge >= now) begin
+            rejudge(r, value == 1 ? 0 : 1);
+            returns_met += r.line_edge < now;
+            continue;
+          end
+          r.member = 1;
+          r.domain = '0;
+          r.domain[last] = 1;
         end
-        if (drained)
+        if (!r.domain[last] || r.judge_by <= now || drained
+            || (r.judge_edge != NEVER && r.judge_edge <= now))
           continue;
-        uncharge(r, 1);
-        if (r.counted)
-          possible_total[r.fate == 1 ? CNT_REC_OFF : CNT_INSTALLS]++;
-        returns_judged[r.fate]--;
-        returns_judged[2]++;
-        r.doubt_old    = r.fate;
-        r.doubt_change = return_changes;
-        r.fate         = -1;
-        r.observed     = 0;
-        return_doubts++;
-        timed_exact[1] = 0;
+        if (r.line_edge >= now)
+          r.domain[last] = 0;
+        r.domain[last + 1] = 1;
+        update_fate(r);
       end
       number_ways();
+      close_episode();
+    endfunction
+
+    // Fate under a known judging edge changed by a change of the bit
+    function void rejudge(rpf_record r, int fate);
+      uncharge(r, 0);
+      returns_judged[r.fate]--;
+      r.fate = fate;
+      returns_judged[fate]++;
+      charge(r, fate);
+    endfunction
+
+    // Last segment of a group accepted at edge t or earlier
+    function int segment_by(int t);
+      int segment;
+      segment = 0;
+      foreach (episode_edges[k])
+        if (episode_edges[k] < t)
+          segment = k + 1;
+      return segment;
+    endfunction
+
+    function bit [63:0] fate_segments(int fate);
+      bit [63:0] mask;
+      mask = '0;
+      foreach (episode_values[k])
+        if (episode_values[k] != fate)
+          mask[k] = 1;
+      return mask;
+    endfunction
+
+    function bit [63:0] segments_upto(int last);
+      bit [63:0] mask;
+      mask = '0;
+      for (int k = 0; k <= last && k < 64; k++)
+        mask[k] = 1;
+      return mask;
+    endfunction
+
+    function int domain_fate(bit [63:0] domain);
+      bit kept;
+      bit discarded;
+      kept      = 0;
+      discarded = 0;
+      foreach (episode_values[k])
+        if (domain[k]) begin
+          if (episode_values[k] == 1)
+            discarded = 1;
+          else
+            kept = 1;
+        end
+      if (kept && discarded)
+        return -1;
+      return kept ? 1 : 0;
+    endfunction
+
+    // A member's fate follows its domain. One whose highest segment has
+    // ended was judged by that segment's last edge.
+    function void update_fate(rpf_record r);
+      int fate;
+      int top;
+      fate = domain_fate(r.domain);
+      top  = -1;
+      foreach (episode_values[k])
+        if (r.domain[k])
+          top = k;
+      if (top >= 0 && top < episode_edges.size() && episode_edges[top] < r.judge_by)
+        r.judge_by = episode_edges[top];
+      if (fate == r.fate)
+        return;
+      if (r.fate < 0) begin
+        settle(r, fate);
+      end else if (fate < 0) begin
+        make_unknown(r);
+      end else begin
+        rejudge(r, fate);
+      end
+    endfunction
+
+    // Both counters may then hold the return, until a clear takes the
+    // possible count into its base
+    function void make_unknown(rpf_record r);
+      uncharge(r, 1);
+      if (r.counted && !r.possible_off)
+        possible_total[CNT_REC_OFF]++;
+      if (r.counted && !r.possible_install)
+        possible_total[CNT_INSTALLS]++;
+      if (!r.possible_off)
+        mark_possible_off(r);
+      r.possible_install = 1;
+      returns_judged[r.fate]--;
+      if (!r.ever_unknown)
+        returns_unknown++;
+      r.ever_unknown = 1;
+      r.fate         = -1;
+      r.observed     = 0;
+      return_doubts++;
+      timed_exact[1] = 0;
+    endfunction
+
+    function string narrow_domain(rpf_record r, bit [63:0] mask, string why);
+      r.domain &= mask;
+      if (r.domain == '0)
+        return $sformatf("no permitted outcome left for the return at %h (%s)", r.pc, why);
+      update_fate(r);
+      return "";
+    endfunction
+
+    // The episode ends once no member is open. Members still waiting keep
+    // the fate of the present value and join the next episode afresh.
+    function void close_episode();
+      if (return_doubts > 0 || episode_values.size() == 0)
+        return;
+      foreach (records[i]) begin
+        records[i].member      = 0;
+        records[i].count_group = 0;
+      end
+      episode_edges.delete();
+      episode_values.delete();
+      count_discards = -1;
+    endfunction
+
+    // A slot is reused only after every record of its last region was
+    // judged, and groups are taken in ring order, so every record up to the
+    // region's last one was judged by edge t
+    function string judged_by(rpf_region region, int t);
+      int    last;
+      bit    touched;
+      string err;
+      last    = region.last_record < records.size() ? region.last_record : -1;
+      touched = 0;
+      err     = "";
+      for (int i = last; i >= 0; i--) begin
+        if (records[i].judge_by <= t)
+          break;
+        records[i].judge_by = t;
+        if (records[i].member && err == "") begin
+          touched = 1;
+          err = narrow_domain(records[i], segments_upto(segment_by(t)),
+                              $sformatf("judged by edge %0d, when slot %0d was taken again", t, region.slot));
+        end
+      end
+      if (touched) begin
+        number_ways();
+        close_episode();
+      end
+      return err;
     endfunction
 
     // Ways from the kept records in install order, an unknown one counted
@@ -1140,31 +1360,156 @@
       return (records[later].way - records[earlier].way + 4) % 4 <= unknown;
     endfunction
 
+    // Narrows the members' domains to the outcomes that every observation
+    // still permits. The segments must not decrease in ring order, and with
+    // a REC_OFF count the count group must hold exactly count_discards
+    // discards. The count is checked by reaching sets of discard counts
+    // from both ends of the chain of open members.
+    function string narrow();
+      int        chain [$];
+      int        open [$];
+      int        segments;
+      int        lowest;
+      int        highest;
+      int        wanted;
+      int        width;
+      int        slots;
+      int        shift;
+      int        rest;
+      bit        weight [$];
+      bit        forward [];
+      bit        backward [];
+      bit        reach;
+      bit [63:0] allowed;
+      string     err;
+
+      err = "";
+      segments = episode_values.size();
+      if (segments == 0)
+        return "";
+      foreach (records[i])
+        if (records[i].member)
+          chain.push_back(i);
+
+      // Ring order, from both ends
+      lowest = 0;
+      foreach (chain[j]) begin
+        for (int k = 0; k < lowest; k++)
+          records[chain[j]].domain[k] = 0;
+        if (records[chain[j]].domain == '0)
+          return $sformatf("no permitted outcome left for the return at %h: ring order",
+                           records[chain[j]].pc);
+        while (!records[chain[j]].domain[lowest])
+          lowest++;
+      end
+      highest = segments - 1;
+      for (int j = chain.size() - 1; j >= 0; j--) begin
+        for (int k = highest + 1; k < 64; k++)
+          records[chain[j]].domain[k] = 0;
+        if (records[chain[j]].domain == '0)
+          return $sformatf("no permitted outcome left for the return at %h: ring order",
+                           records[chain[j]].pc);
+        while (!records[chain[j]].domain[highest])
+          highest--;
+      end
+
+      // REC_OFF count over the open members of the count group
+      if (count_discards >= 0) begin
+        wanted = count_discards;
+        foreach (chain[j]) begin
+          if (!records[chain[j]].count_group)
+            continue;
+          if (domain_fate(records[chain[j]].domain) == 0)
+            wanted--;
+        end
+        foreach (chain[j])
+          if (domain_fate(records[chain[j]].domain) < 0) begin
+            open.push_back(chain[j]);
+            weight.push_back(records[chain[j]].count_group);
+          end
+        width = open.size() + 1;
+        slots = open.size() * segments * width;
+        if (wanted < 0 || wanted >= width)
+          return $sformatf("REC_OFF needs %0d discards among %0d open returns", wanted, open.size());
+        if (open.size() > 0) begin
+          forward  = new[slots];
+          backward = new[slots];
+
+          // Discard counts reachable by the members up to j with j in a
+          // segment at or below s, and by the members from j on with j in a
+          // segment at or above s
+          foreach (open[j])
+            for (int s = 0; s < segments; s++) begin
+              shift = weight[j] && episode_values[s] == 1;
+              for (int d = 0; d < width; d++) begin
+                reach = 0;
+                if (records[open[j]].domain[s] && d >= shift)
+                  reach = j == 0 ? d == shift : forward[((j - 1) * segments + s) * width + d - shift];
+                if (s > 0)
+                  reach |= forward[(j * segments + s - 1) * width + d];
+                forward[(j * segments + s) * width + d] = reach;
+              end
+            end
+          for (int j = open.size() - 1; j >= 0; j--)
+            for (int s = segments - 1; s >= 0; s--) begin
+              shift = weight[j] && episode_values[s] == 1;
+              for (int d = 0; d < width; d++) begin
+                reach = 0;
+                if (records[open[j]].domain[s] && d >= shift)
+                  reach = j == open.size() - 1 ? d == shift
+                                               : backward[((j + 1) * segments + s) * width + d - shift];
+                if (s < segments - 1)
+                  reach |= backward[(j * segments + s + 1) * width + d];
+                backward[(j * segments + s) * width + d] = reach;
+              end
+            end
+
+          // Segment s stays for member j when the counts prior and rest
+          // it make up the REC_OFF count
+          foreach (open[j]) begin
+            allowed = '0;
+            for (int s = 0; s < segments; s++) begin
+              if (!records[open[j]].domain[s])
+                continue;
+              shift = weight[j] && episode_values[s] == 1;
+              for (int prior = 0; prior < width && !allowed[s]; prior++) begin
+                rest = wanted - prior - shift;
+                if (rest < 0)
+                  break;
+                if (j > 0 && !forward[((j - 1) * segments + s) * width + prior])
+                  continue;
+                if (j == 0 && prior != 0)
+                  continue;
+                if (j == open.size() - 1 ? rest == 0 : backward[((j + 1) * segments + s) * width + rest])
+                  allowed[s] = 1;
+              end
+            end
+            if (err == "")
+              err = narrow_domain(records[open[j]], allowed,
+                             $sformatf("REC_OFF needs %0d discards among %0d open returns", wanted, open.size()));
+          end
+        end
+      end
+      foreach (chain[j])
+        update_fate(records[chain[j]]);
+      number_ways();
+      close_episode();
+      return err;
+    endfunction
+
     // A probe of the drained tier tells a return's fate when no other record
     // holds its entry, and a miss tells it when no later record can have
-    // replaced it. The installer judges records in ring order, so of the
-    // returns that one change met, those judged under the old value all come
-    // before those judged under the new one. That order is checked, and it
-    // settles the returns that the probes leave open.
+    // replaced it
     function string resolve_returns(output int left);
       rpf_record r;
       rpf_record other;
-      int        found [$];
-      int        verdict [$];
-      int        change;
-      int        newest_old;
-      int        oldest_new;
       bit        clear_view;
       string     err;
 
       err = "";
       foreach (records[i]) begin
         r = records[i];
-        if (r.fate >= 0)
-          continue;
-        found.push_back(i);
-        verdict.push_back(-1);
-        if (!r.observed)
+        if (r.fate >= 0 || !r.observed)
           continue;
         clear_view = 1;
         for (int j = 0; j < records.size(); j++) begin
@@ -1174,44 +1519,13 @@
           if (other.tag == r.tag || (!r.observed_hit && j > i && may_replace(i, j)))
             clear_view = 0;
         end
-        if (clear_view)
-          verdict[verdict.size() - 1] = r.observed_hit;
-      end
-
-      // One change at a time: old fates first, new ones after
-      change = -1;
-      foreach (found[k]) begin
-        if (change >= 0 && records[found[k]].doubt_change != change)
-          change = -2;
-        if (change == -1)
-          change = records[found[k]].doubt_change;
-      end
-      if (change >= 0) begin
-        newest_old = -1;
-        oldest_new = found.size();
-        foreach (found[k])
-          if (verdict[k] >= 0) begin
-            if (verdict[k] == records[found[k]].doubt_old)
-              newest_old = k;
-            else if (oldest_new == found.size())
-              oldest_new = k;
-          end
-        if (newest_old > oldest_new)
-          err = $sformatf("return at %h judged under the new RETURN_OFF before the return at %h under the old one",
-                          records[found[oldest_new]].pc, records[found[newest_old]].pc);
-        foreach (found[k])
-          if (verdict[k] < 0 && k < newest_old)
-            verdict[k] = records[found[k]].doubt_old;
-          else if (verdict[k] < 0 && k > oldest_new)
-            verdict[k] = 1 - records[found[k]].doubt_old;
-      end
-
-      left = 0;
-      foreach (found[k])
-        if (verdict[k] < 0)
-          left++;
-        else
-          settle(records[found[k]], verdict[k]);
+        if (clear_view && err == "")
+          err = narrow_domain(r, fate_segments(r.observed_hit),
+                         r.observed_hit ? "probe hit" : "probe missed");
+      end
+      if (err == "")
+        err = narrow();
+      left = return_doubts;
       probe_from = NEVER;
       number_ways();
       return err;
@@ -1222,6 +1536,7 @@
     // before the return was settled.
     function void settle(rpf_record r, int fate);
       r.fate = fate;
+      returns_judged[fate]++;
       return_doubts--;
       if (r.counted) begin
         counter[fate == 1 ? CNT_INSTALLS : CNT_REC_OFF]++;
@@ -1233,31 +1548,37 @@
         doubt_stale = 0;
     endfunction
 
-    // REC_OFF read in a drained block settles the returns that the probes
-    // left open when it reads the count without them or with all of them
+    // REC_OFF read in a drained block. Its lower bound holds every sure
+    // discard, and its range is wide by the open returns and by the settled
+    // ones kept whose discard stayed possible since the last clear. When
+    // nothing else widens it, the reading less the lower bound is the number
+    // of open returns discarded.
     function string settle_by_count(longint value, int t);
       longint low;
       longint high;
       int     open;
+      int     kept_possible;
       open = 0;
-      foreach (records[i])
+      kept_possible = 0;
+      foreach (records[i]) begin
         if (records[i].fate < 0) begin
           if (!records[i].counted)
             return "";
           open++;
+        end else if (records[i].fate == 1 && records[i].counted && records[i].ever_unknown
+                     && records[i].possible_off && records[i].off_serial == clear_serial) begin
+          kept_possible++;
         end
+      end
       counter_bounds(CNT_REC_OFF, t, low, high);
-      if (open == 0 || doubt_stale || high - low != open)
-        return "";
-      if (value < low || value > high)
-        return $sformatf("REC_OFF reads %0d with %0d returns open, model %0d to %0d", value, open, low, high);
-      if (value != low && value != high)
+      if (open == 0 || doubt_stale || high - low != open + kept_possible)
         return "";
+      if (value < low || value > low + open)
+        return $sformatf("REC_OFF reads %0d with %0d returns open, model %0d to %0d", value, open, low, low + open);
       foreach (records[i])
-        if (records[i].fate < 0)
-          settle(records[i], value == low ? 1 : 0);
-      number_ways();
-      return "";
+        records[i].count_group = records[i].fate < 0;
+      count_discards = int'(value - low);
+      return narrow();
     endfunction
 
     // Writes wait for cycles in which no lookup takes their bank
@@ -1545,6 +1866,27 @@
       end
       verdict.multi_possible = candidates >= 2;
 
+      // A hit of type 6 keeps the only return that can give it
+      if (hit && kind == KIND_RETURN && enabled == 1) begin
+        rpf_record source;
+        int        sources;
+        sources = 0;
+        foreach (members[i]) begin
+          r = records[members[i]];
+          if (r.fate != 0 && r.tag == tag && r.kind == KIND_RETURN && r.line_edge <= n + 3) begin
+            source = r;
+            sources++;
+          end
+        end
+        if (sources == 1 && source.member) begin
+          verdict.err = narrow_domain(source, fate_segments(1), $sformatf("hit by the lookup at edge %0d", n));
+          number_ways();
+          close_episode();
+          if (verdict.err != "")
+            return verdict;
+        end
+      end
+
       if (enabled == 0) begin
         if (hit)
           verdict.err = "hit while LOOKUP_EN is 0";
