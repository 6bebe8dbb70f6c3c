# ----------------------------------------------------------------------
# final_rtl.patch
# Adaptive group routing and IN_CTRL of the final revision
# ----------------------------------------------------------------------

diff -ru a/rtl/in_port.sv b/rtl/in_port.sv
--- a/rtl/in_port.sv
+++ b/rtl/in_port.sv
@@ -93,6 +93,7 @@
   localparam logic [3:0] REG_BCAST_DROP = 4'd4;
   localparam logic [3:0] REG_INJECT_LO  = 4'd5;
   localparam logic [3:0] REG_INJECT_HI  = 4'd6;
+  localparam logic [3:0] REG_IN_CTRL    = 4'd7;
 
   typedef enum logic [1:0] {
     ROUTE_IDLE    = 2'd0,
@@ -117,6 +118,21 @@
     region_next = (pointer == last) ? first : pointer + 8'd1;
   endfunction
 
+  // Lowest member that qualifies, else the lowest open one, else the
+  // lowest enabled one
+  function automatic logic [PORT_BITS-1:0] lowest_member(input logic [NUM_PORTS-1:0] fit,
+                                                         input logic [NUM_PORTS-1:0] open,
+                                                         input logic [NUM_PORTS-1:0] enabled);
+    logic [NUM_PORTS-1:0] pool;
+    pool          = fit != '0 ? fit : (open != '0 ? open : enabled);
+    lowest_member = '0;
+    for (int o = NUM_PORTS - 1; o >= 0; o--) begin
+      if (pool[o]) begin
+        lowest_member = PORT_BITS'(o);
+      end
+    end
+  endfunction
+
   // ----------------------------------------------------------------------
   // Receive register
   // ----------------------------------------------------------------------
@@ -587,6 +603,8 @@
   logic [QUEUE_DEPTH-1:0]                entry_routable [NUM_VC];
   logic [QUEUE_DEPTH-1:0]                entry_delete   [NUM_VC];
   logic [QUEUE_DEPTH-1:0][PORT_BITS-1:0] entry_target   [NUM_VC];
+  logic [QUEUE_DEPTH-1:0]                entry_group    [NUM_VC];
+  logic [QUEUE_DEPTH-1:0][NUM_PORTS-1:0] entry_mask     [NUM_VC];
   logic [UNQUEUED_BITS-1:0]              unqueued       [NUM_VC];
 
   // Lookups deferred for the slot
@@ -959,46 +977,94 @@
   logic [VC_BITS-1:0]   result_vc;
   logic [NUM_PORTS-1:0] result_mask;
   logic                 result_delete;
+  logic                 result_group;
   logic [NUM_PORTS-1:0] result_hot;
+  logic [PORT_BITS-1:0] result_lowest;
+  logic [NUM_PORTS-1:0] result_fit;
+  logic                 result_fit_any;
+  logic [PORT_BITS-1:0] result_fit_port;
+  logic [NUM_PORTS-1:0] result_open;
+  logic                 result_open_any;
+  logic [PORT_BITS-1:0] result_open_port;
+  logic [PORT_BITS-1:0] result_enabled_port;
   logic [PORT_BITS-1:0] result_port;
   logic                 result_routable;
   logic [NUM_VC-1:0]    result_vc_hot;
   logic [NUM_PORTS-1:0] result_usable_at;
+  logic [NUM_PORTS-1:0] result_open_at;
   logic                 result_takeable;
   logic                 reply_fill;
   logic [VC_BITS-1:0]   reply_vc;
+  logic                 adaptive;
 
   // The table field arrives late in the cycle. Only the lowest-bit search
   // and a few gates lie between it and the route and request registers.
+  // A group adds one AND with registered bits ahead of the searches and
+  // two selects after them.
   assign result_valid  = path_valid[2] || (lk_valid && lk_rsp_valid);
   assign result_head   = path_result ? path_head[2] : lk_head;
   assign result_vc     = path_result ? path_vc[2] : lk_vc;
   assign result_mask   = path_result ? (NUM_PORTS'(path_hit[2]) << path_port[2]) : lk_rsp_field[7:0];
   assign result_delete = path_result || lk_rsp_field[8];
+  assign result_group  = !path_result && lk_rsp_field[9] && adaptive;
+  assign result_fit    = result_mask & result_usable_at;
+  assign result_open   = result_mask & result_open_at;
 
+  // Lowest member, and lowest qualifying, open and enabled member
   always_comb begin
     logic found;
-    found       = 1'b0;
-    result_hot  = '0;
-    result_port = '0;
+    logic fit_found;
+    logic open_found;
+    logic enabled_found;
+    found               = 1'b0;
+    fit_found           = 1'b0;
+    open_found          = 1'b0;
+    enabled_found       = 1'b0;
+    result_hot          = '0;
+    result_lowest       = '0;
+    result_fit_port     = '0;
+    result_open_port    = '0;
+    result_enabled_port = '0;
     for (int o = 0; o < NUM_PORTS; o++) begin
       if (result_mask[o] && !found) begin
         result_hot[o] = 1'b1;
-        result_port   = PORT_BITS'(o);
+        result_lowest = PORT_BITS'(o);
         found         = 1'b1;
       end
+      if (result_fit[o] && !fit_found) begin
+        result_fit_port = PORT_BITS'(o);
+        fit_found       = 1'b1;
+      end
+      if (result_open[o] && !open_found) begin
+        result_open_port = PORT_BITS'(o);
+        open_found       = 1'b1;
+      end
+      if (result_mask[o] && st_enable_q[o] && !enabled_found) begin
+        result_enabled_port = PORT_BITS'(o);
+        enabled_found       = 1'b1;
+      end
     end
   end
 
+  // A group that no member qualifies for waits at its lowest open member,
+  // where it can claim the output VC, or else at its lowest enabled one.
+  assign result_fit_any  = result_fit != '0;
+  assign result_open_any = result_open != '0;
+  assign result_port     = !result_group ? result_lowest
+                         : result_fit_any ? result_fit_port
+                         : result_open_any ? result_open_port : result_enabled_port;
+
   // A result is applied at once to a head lookup, and to the oldest entry
   // of a VC that waits at its header with that entry still empty. Any
   // other result goes to the reply register and fills its entry from there.
   always_comb begin
     for (int o = 0; o < NUM_PORTS; o++) begin
       result_usable_at[o] = 1'b0;
+      result_open_at[o]   = 1'b0;
       for (int v = 0; v < NUM_VC; v++) begin
         if (path_result ? path_vc[2] == VC_BITS'(v) : lk_vc == VC_BITS'(v)) begin
           result_usable_at[o] = usable[o][v];
+          result_open_at[o]   = open_q[o][v];
         end
       end
     end
@@ -1010,8 +1076,8 @@
     end
   end
 
-  assign result_routable = |(result_hot & st_enable_q);
-  assign result_takeable = |(result_hot & st_enable_q & result_usable_at);
+  assign result_routable = result_group ? |(result_mask & st_enable_q) : |(result_hot & st_enable_q);
+  assign result_takeable = result_group ? result_fit_any : |(result_hot & st_enable_q & result_usable_at);
 
   // Reply register
   logic                 reply_valid;
@@ -1019,6 +1085,7 @@
   logic                 reply_routable;
   logic                 reply_delete;
   logic                 reply_plain;
+  logic                 reply_group;
   logic [7:0]           reply_address;
   logic [PORT_BITS-1:0] reply_port;
 
@@ -1031,6 +1098,7 @@
       reply_routable <= 1'b0;
       reply_delete   <= 1'b0;
       reply_plain    <= 1'b0;
+      reply_group    <= 1'b0;
       reply_address  <= '0;
     end else begin
       reply_valid    <= result_valid;
@@ -1040,6 +1108,7 @@
       reply_routable <= result_routable;
       reply_delete   <= result_delete;
       reply_plain    <= !result_delete && !lk_rsp_field[9];
+      reply_group    <= result_group;
       reply_address  <= lk_addr;
     end
   end
@@ -1095,9 +1164,9 @@
   always_comb begin
     for (int v = 0; v < NUM_VC; v++) begin
       entry_apply[v] = route_state[v] == ROUTE_IDLE && head_busy[v] && entry_valid[v][0] && entry_filled[v][0];
-      entry_live[v]  = entry_routable[v][0] && entry_on[v];
+      entry_live[v]  = entry_routable[v][0] && (entry_group[v][0] ? (entry_mask[v][0] & st_enable_q) != '0 : entry_on[v]);
       for (int e = 0; e < 2; e++) begin
-        entry_plain[v][e] = entry_valid[v][e] && entry_filled[v][e] && entry_routable[v][e];
+        entry_plain[v][e] = entry_valid[v][e] && entry_filled[v][e] && entry_routable[v][e] && !entry_group[v][e];
       end
     end
   end
@@ -1131,6 +1200,80 @@
     end
   end
 
+  // Group moves
+  logic [NUM_PORTS-1:0] group_mask  [NUM_VC];
+  logic [1:0]           hold_count  [NUM_VC];
+  logic [NUM_PORTS-1:0] member_fit  [NUM_VC];
+  logic [NUM_PORTS-1:0] member_open [NUM_VC];
+  logic [PORT_BITS-1:0] member_port [NUM_VC];
+  logic [PORT_BITS-1:0] start_port  [NUM_VC];
+  logic [NUM_VC-1:0]    group_open;
+  logic [NUM_VC-1:0]    move;
+  logic [NUM_VC-1:0]    withheld;
+  logic [NUM_VC-1:0]    held;
+  logic [NUM_VC-1:0]    cut;
+
+  // A group header stays out of the request while its member is not open.
+  // At an open member locked by another input it waits and claims the
+  // output VC like any first word, and it leaves as soon as another
+  // member qualifies. A member that is neither usable nor open is left
+  // for an open one too. A group entry taken from the queue chooses its
+  // member here from the registered status, as the result path does.
+  always_comb begin
+    for (int v = 0; v < NUM_VC; v++) begin
+      logic [NUM_PORTS-1:0] usable_here;
+      logic [NUM_PORTS-1:0] open_here;
+      for (int o = 0; o < NUM_PORTS; o++) begin
+        usable_here[o] = usable[o][v];
+        open_here[o]   = open_q[o][v];
+      end
+      member_fit[v]  = group_mask[v] & usable_here;
+      member_open[v] = group_mask[v] & open_here;
+      member_port[v] = lowest_member(member_fit[v], member_open[v], '0);
+      start_port[v]  = lowest_member(entry_mask[v][0] & usable_here, entry_mask[v][0] & open_here,
+                                     entry_mask[v][0] & st_enable_q);
+
+      group_open[v] = group_mask[v] != '0 && !sent_any[v];
+      move[v]       = route_state[v] == ROUTE_SEND && group_open[v] && hold_count[v] == 2'd0 && !grant_pop[v]
+                      && !usable[route_target[v]][v]
+                      && (member_fit[v] != '0 || (!open_q[route_target[v]][v] && member_open[v] != '0));
+      withheld[v]   = move[v] || hold_count[v] != 2'd0;
+      held[v]       = withheld[v] || (group_open[v] && !open_q[route_target[v]][v]);
+      cut[v]        = group_open[v] ? hold_count[v] == 2'd0 && (group_mask[v] & st_enable_q) == '0
+                                    : !st_enable_q[route_target[v]];
+    end
+  end
+
+  // A VC that moves stays out of the request for this cycle and the next
+  // two, until any grant of the old member has arrived. Such a grant wins,
+  // and the packet takes the output that gave it. The mask is cleared at
+  // each packet end, since a plain packet can continue behind a group.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int v = 0; v < NUM_VC; v++) begin
+        group_mask[v] <= '0;
+        hold_count[v] <= '0;
+      end
+    end else begin
+      for (int v = 0; v < NUM_VC; v++) begin
+        if (pop_end[v]) begin
+          group_mask[v] <= '0;
+        end else if (result_vc_hot[v]) begin
+          group_mask[v] <= result_group ? result_mask : '0;
+        end else if (entry_apply[v]) begin
+          group_mask[v] <= entry_group[v][0] ? entry_mask[v][0] : '0;
+        end
+        if (move[v]) begin
+          hold_count[v] <= 2'd2;
+        end else if (grant_pop[v]) begin
+          hold_count[v] <= 2'd0;
+        end else if (hold_count[v] != 2'd0) begin
+          hold_count[v] <= hold_count[v] - 2'd1;
+        end
+      end
+    end
+  end
+
   // Route state
   // When the end word of a packet is granted, the next packet continues
   // at once if its entry is filled with a route that is not a discard and
@@ -1185,11 +1328,15 @@
           route_target[v] <= result_port;
         end else if (entry_apply[v]) begin
           route_state[v]  <= entry_live[v] ? ROUTE_SEND : ROUTE_DISCARD;
-          route_target[v] <= entry_target[v][0];
-        end else if (route_state[v] == ROUTE_SEND && !st_enable_q[route_target[v]] && !committed[v]) begin
+          route_target[v] <= entry_group[v][0] ? start_port[v] : entry_target[v][0];
+        end else if (route_state[v] == ROUTE_SEND && cut[v] && !committed[v]) begin
           route_state[v] <= ROUTE_DISCARD;
         end else if (start_head && lookup_vc == VC_BITS'(v)) begin
           route_state[v] <= ROUTE_WAIT;
+        end else if (move[v]) begin
+          route_target[v] <= member_port[v];
+        end else if (grant_pop[v] && !sent_any[v]) begin
+          route_target[v] <= grant_from;
         end
         if (pop_end[v]) begin
           sent_any[v] <= 1'b0;
@@ -1224,6 +1371,8 @@
   logic [QUEUE_DEPTH-1:0]                entry_routable_next [NUM_VC];
   logic [QUEUE_DEPTH-1:0]                entry_delete_next   [NUM_VC];
   logic [QUEUE_DEPTH-1:0][PORT_BITS-1:0] entry_target_next   [NUM_VC];
+  logic [QUEUE_DEPTH-1:0]                entry_group_next    [NUM_VC];
+  logic [QUEUE_DEPTH-1:0][NUM_PORTS-1:0] entry_mask_next     [NUM_VC];
 
   always_comb begin
     for (int v = 0; v < NUM_VC; v++) begin
@@ -1233,6 +1382,8 @@
       logic [QUEUE_DEPTH-1:0]                routable_moved;
       logic [QUEUE_DEPTH-1:0]                delete_moved;
       logic [QUEUE_DEPTH-1:0][PORT_BITS-1:0] target_moved;
+      logic [QUEUE_DEPTH-1:0]                group_moved;
+      logic [QUEUE_DEPTH-1:0][NUM_PORTS-1:0] mask_moved;
       logic [QUEUE_DEPTH-1:0]                fill_moved;
       logic [QUEUE_DEPTH-1:0]                take_at;
       logic                                  next_take;
@@ -1252,6 +1403,8 @@
       routable_moved = entry_pop[v] ? entry_routable[v] >> 1 : entry_routable[v];
       delete_moved   = entry_pop[v] ? entry_delete[v] >> 1 : entry_delete[v];
       target_moved   = entry_pop[v] ? entry_target[v] >> PORT_BITS : entry_target[v];
+      group_moved    = entry_pop[v] ? entry_group[v] >> 1 : entry_group[v];
+      mask_moved     = entry_pop[v] ? entry_mask[v] >> NUM_PORTS : entry_mask[v];
       fill_moved     = entry_pop[v] ? fill_at[v] >> 1 : fill_at[v];
       next_take      = start_next && next_vc == VC_BITS'(v);
       take_at        = rx_queued[v] || next_take ? ~valid_moved & {valid_moved[QUEUE_DEPTH-2:0], 1'b1} : '0;
@@ -1264,6 +1417,8 @@
         entry_routable_next[v][e] = take_at[e] || (fill_moved[e] ? reply_routable : routable_moved[e]);
         entry_delete_next[v][e]   = take_at[e] ? next_fill[v] : (fill_moved[e] ? reply_delete : delete_moved[e]);
         entry_target_next[v][e]   = take_at[e] ? take_target : (fill_moved[e] ? reply_port : target_moved[e]);
+        entry_group_next[v][e]    = !take_at[e] && (fill_moved[e] ? reply_group : group_moved[e]);
+        entry_mask_next[v][e]     = fill_moved[e] ? reply_mask : mask_moved[e];
       end
     end
   end
@@ -1298,6 +1453,8 @@
         entry_delete[v]   <= '0;
         entry_target[v]   <= '0;
         entry_on[v]       <= 1'b0;
+        entry_group[v]    <= '0;
+        entry_mask[v]     <= '0;
         unqueued[v]       <= '0;
       end
     end else begin
@@ -1308,6 +1465,8 @@
         entry_delete[v]   <= entry_delete_next[v];
         entry_target[v]   <= entry_target_next[v];
         entry_on[v]       <= st_enable[entry_target_next[v][0]];
+        entry_group[v]    <= entry_group_next[v];
+        entry_mask[v]     <= entry_mask_next[v];
         unqueued[v]       <= unqueued_next[v];
       end
     end
@@ -1387,7 +1546,7 @@
       own_send       = route_state[v] == ROUTE_SEND && (!cur_end[v] || next_held[v] || next_ok[v]);
       skip_header    = cur_end[v] && entry_delete[v][0] && valid_from[0] && !end_from[0];
 
-      word_ok[v]     = own_send && (skip_header ? valid_from[1] : valid_from[0]);
+      word_ok[v]     = own_send && (skip_header ? valid_from[1] : valid_from[0]) && !(held[v] && !cur_end[v]);
       word_end[v]    = skip_header ? end_from[1] : end_from[0];
       second_here[v] = skip_header ? valid_from[2] : valid_from[1];
       second_end[v]  = skip_header ? end_from[2] : end_from[1];
@@ -1395,7 +1554,7 @@
       word_first[v]  = cur_end[v] || (!grant_pop[v] && !sent_any[v]);
       // A one-word packet keeps its header, whatever its entry's deletion bit.
       same_entry     = cur_end[v] ? {entry_same[v][1], entry_follows[v][1]} : {entry_same[v][0], entry_follows[v][0]};
-      next_same[v]   = (same_entry[0] || (same_entry[1] && second_end[v])) && enabled_here;
+      next_same[v]   = (same_entry[0] || (same_entry[1] && second_end[v])) && enabled_here && !group_open[v];
 
       channel_ready[v] = word_ok[v] && usable_here;
       channel_wait[v]  = word_ok[v] && word_first[v] && open_here && !usable_here;
@@ -1603,7 +1762,8 @@
       clear        = !(grant_pop[v] ? promised_now[v] : committed[v]);
       alone        = (bound & ~(NUM_VC'(1) << v)) == '0;
       next_here[v] = !fast_take && bound[v] && alone && clear && word_end[v] && second_here[v] && !count_left[v][1]
-                     && entry_ok && next_port[v] != channel_target[v] && st_enable_q[next_port[v]];
+                     && entry_ok && next_port[v] != channel_target[v] && st_enable_q[next_port[v]]
+                     && !(cur_end[v] ? entry_group[v][0] : group_open[v]);
     end
   end
 
@@ -1912,6 +2072,16 @@
     end
   end
 
+  // Adaptive choice of group headers. The bit is taken when a header's
+  // table result returns, so a packet looked up earlier keeps its route.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      adaptive <= 1'b1;
+    end else if (reg_req && reg_write && reg_addr[3:0] == REG_IN_CTRL) begin
+      adaptive <= reg_wdata[0];
+    end
+  end
+
   // Read data
   always_comb begin
     case (reg_addr[3:0])
@@ -1922,6 +2092,7 @@
       REG_BCAST_DROP: reg_rdata = {16'h0000, counter[4]};
       REG_INJECT_LO:  reg_rdata = inject_low;
       REG_INJECT_HI:  reg_rdata = {15'h0000, inject_arm, inject_high};
+      REG_IN_CTRL:    reg_rdata = {31'h0000_0000, adaptive};
       default:        reg_rdata = '0;
     endcase
   end
diff -ru a/rtl/out_arbiter.sv b/rtl/out_arbiter.sv
--- a/rtl/out_arbiter.sv
+++ b/rtl/out_arbiter.sv
@@ -669,6 +669,9 @@
   // are taken from registers, off the grant path. The end is seen one
   // cycle late, while the claimer holds the lock, so the extra cycle of
   // masking has no effect.
+  // A group header can claim a member and then move to another, so a
+  // claim also ends when the claimer's request no longer holds a first
+  // word for the VC. Kept, it would block the VC for every other port.
   logic [NUM_VC-1:0][NUM_PORTS-1:0] claim_pool;
   logic [NUM_VC-1:0][NUM_PORTS-1:0] claim_pick;
 
@@ -691,7 +694,8 @@
       claim_port  <= '0;
     end else begin
       for (int v = 0; v < NUM_VC; v++) begin
-        if (!enable || (gnt_valid && gnt_first && gnt_vc == VC_BITS'(v))) begin
+        if (!enable || (gnt_valid && gnt_first && gnt_vc == VC_BITS'(v))
+            || (claim_valid[v] && !req_first_q[(claim_port[v]*NUM_VC+v)*2])) begin
           claim_valid[v] <= 1'b0;
         end else if (locked[v] && !claim_valid[v] && claim_pool[v] != '0) begin
           claim_valid[v] <= 1'b1;
