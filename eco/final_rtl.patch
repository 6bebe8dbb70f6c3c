# ----------------------------------------------------------------------
# final_rtl.patch
# Adaptive group routing of the final revision, on a copy of rtl/
# ----------------------------------------------------------------------

diff -ru a/rtl/in_port.sv b/rtl/in_port.sv
--- a/rtl/in_port.sv	2026-12-24 07:03:41.625376980 +0000
+++ b/rtl/in_port.sv	2026-12-24 07:03:41.721057981 +0000
@@ -150,10 +150,12 @@
   logic [NUM_VC-1:0]    usable_in [NUM_PORTS];
   logic [NUM_PORTS-1:0] grant_hit;
   logic [VC_BITS-1:0]   grant_vc_in;
+  logic [PORT_BITS-1:0] grant_from_in;
   logic [NUM_VC-1:0]    grant_pop_in;
 
   always_comb begin
-    grant_vc_in = '0;
+    grant_vc_in   = '0;
+    grant_from_in = '0;
     for (int o = 0; o < NUM_PORTS; o++) begin
       for (int v = 0; v < NUM_VC; v++) begin
         open_in[o][v]   = st_sched[o*NUM_VC + v] && st_credit[o*NUM_VC + v] && st_enable[o];
@@ -163,7 +165,8 @@
       end
       grant_hit[o] = gnt_valid[o] && gnt_port[o*PORT_BITS +: PORT_BITS] == PORT_ID;
       if (grant_hit[o]) begin
-        grant_vc_in = grant_vc_in | gnt_vc[o*VC_BITS +: VC_BITS];
+        grant_vc_in   = grant_vc_in | gnt_vc[o*VC_BITS +: VC_BITS];
+        grant_from_in = grant_from_in | PORT_BITS'(o);
       end
     end
     for (int v = 0; v < NUM_VC; v++) begin
@@ -181,6 +184,7 @@
   logic [NUM_PORTS-1:0] st_enable_q;
   logic                 grant;
   logic [VC_BITS-1:0]   grant_vc;
+  logic [PORT_BITS-1:0] grant_from;
   logic [NUM_VC-1:0]    grant_pop;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -192,6 +196,7 @@
       st_enable_q <= '0;
       grant       <= 1'b0;
       grant_vc    <= '0;
+      grant_from  <= '0;
       grant_pop   <= '0;
     end else begin
       for (int o = 0; o < NUM_PORTS; o++) begin
@@ -201,6 +206,7 @@
       st_enable_q <= st_enable;
       grant       <= |grant_hit;
       grant_vc    <= grant_vc_in;
+      grant_from  <= grant_from_in;
       grant_pop   <= grant_pop_in;
     end
   end
@@ -578,7 +584,13 @@
   logic [VC_BITS-1:0]   result_vc;
   logic [NUM_PORTS-1:0] result_mask;
   logic                 result_delete;
+  logic                 result_group;
   logic [NUM_PORTS-1:0] result_hot;
+  logic [PORT_BITS-1:0] result_lowest;
+  logic [NUM_PORTS-1:0] result_fit;
+  logic                 result_fit_any;
+  logic [PORT_BITS-1:0] result_fit_port;
+  logic [PORT_BITS-1:0] result_open_port;
   logic [PORT_BITS-1:0] result_port;
   logic                 result_routable;
   logic [NUM_VC-1:0]    result_vc_hot;
@@ -587,25 +599,47 @@
 
   // The table field arrives late in the cycle. Only the lowest-bit search
   // and a few gates lie between it and the route and request registers.
+  // A group adds one AND with registered bits ahead of the search and one
+  // select after it.
   assign result_valid  = path_valid[2] || (lk_valid && lk_rsp_valid);
   assign result_vc     = path_valid[2] ? path_vc[2] : lk_vc;
   assign result_mask   = path_valid[2] ? (NUM_PORTS'(path_hit[2]) << path_port[2]) : lk_rsp_field[7:0];
   assign result_delete = path_valid[2] || lk_rsp_field[8];
+  assign result_group  = !path_valid[2] && lk_rsp_field[9];
+  assign result_fit    = result_mask & result_usable_at;
 
+  // Lowest member, lowest qualifying member, lowest enabled member
   always_comb begin
     logic found;
-    found       = 1'b0;
-    result_hot  = '0;
-    result_port = '0;
+    logic fit_found;
+    logic open_found;
+    found            = 1'b0;
+    fit_found        = 1'b0;
+    open_found       = 1'b0;
+    result_hot       = '0;
+    result_lowest    = '0;
+    result_fit_port  = '0;
+    result_open_port = '0;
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
+      if (result_mask[o] && st_enable_q[o] && !open_found) begin
+        result_open_port = PORT_BITS'(o);
+        open_found       = 1'b1;
+      end
     end
   end
 
+  assign result_fit_any = result_fit != '0;
+  assign result_port    = !result_group ? result_lowest : (result_fit_any ? result_fit_port : result_open_port);
+
   always_comb begin
     for (int o = 0; o < NUM_PORTS; o++) begin
       result_usable_at[o] = 1'b0;
@@ -620,8 +654,8 @@
     end
   end
 
-  assign result_routable = |(result_hot & st_enable_q);
-  assign result_takeable = |(result_hot & st_enable_q & result_usable_at);
+  assign result_routable = result_group ? |(result_mask & st_enable_q) : |(result_hot & st_enable_q);
+  assign result_takeable = result_group ? result_fit_any : |(result_hot & st_enable_q & result_usable_at);
 
   // ----------------------------------------------------------------------
   // Removal from the head buffers
@@ -646,6 +680,66 @@
     end
   end
 
+  // Group moves
+  logic [NUM_PORTS-1:0] group_mask  [NUM_VC];
+  logic [1:0]           hold_count  [NUM_VC];
+  logic [NUM_PORTS-1:0] member_fit  [NUM_VC];
+  logic [PORT_BITS-1:0] member_port [NUM_VC];
+  logic [NUM_VC-1:0]    group_open;
+  logic [NUM_VC-1:0]    move;
+  logic [NUM_VC-1:0]    withheld;
+  logic [NUM_VC-1:0]    held;
+  logic [NUM_VC-1:0]    cut;
+
+  // A group header whose member does not qualify stays out of the request.
+  // Its first word would otherwise claim an output VC that it may leave.
+  always_comb begin
+    for (int v = 0; v < NUM_VC; v++) begin
+      logic found;
+      found          = 1'b0;
+      member_port[v] = '0;
+      for (int o = 0; o < NUM_PORTS; o++) begin
+        member_fit[v][o] = group_mask[v][o] && usable[o][v];
+        if (member_fit[v][o] && !found) begin
+          member_port[v] = PORT_BITS'(o);
+          found          = 1'b1;
+        end
+      end
+      group_open[v] = group_mask[v] != '0 && !sent_any[v];
+      move[v]       = route_state[v] == ROUTE_SEND && group_open[v] && hold_count[v] == 2'd0 && !grant_pop[v]
+                      && !usable[route_target[v]][v] && member_fit[v] != '0;
+      withheld[v]   = move[v] || hold_count[v] != 2'd0;
+      held[v]       = withheld[v] || (group_open[v] && !usable[route_target[v]][v]);
+      cut[v]        = group_open[v] ? hold_count[v] == 2'd0 && (group_mask[v] & st_enable_q) == '0
+                                    : !st_enable_q[route_target[v]];
+    end
+  end
+
+  // A VC that moves stays out of the request for this cycle and the next
+  // two, until any grant of the old member has arrived. Such a grant wins,
+  // and the packet takes the output that gave it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int v = 0; v < NUM_VC; v++) begin
+        group_mask[v] <= '0;
+        hold_count[v] <= '0;
+      end
+    end else begin
+      for (int v = 0; v < NUM_VC; v++) begin
+        if (result_vc_hot[v]) begin
+          group_mask[v] <= result_group ? result_mask : '0;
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
   // The route of a table lookup is kept with its address when it names a
   // port, does not delete the header and is not a group. A next packet
@@ -681,10 +775,14 @@
         end else if (result_vc_hot[v]) begin
           route_state[v]  <= result_routable ? ROUTE_SEND : ROUTE_DISCARD;
           route_target[v] <= result_port;
-        end else if (route_state[v] == ROUTE_SEND && !st_enable_q[route_target[v]]) begin
+        end else if (route_state[v] == ROUTE_SEND && cut[v]) begin
           route_state[v] <= ROUTE_DISCARD;
         end else if (lookup_start && lookup_vc == VC_BITS'(v)) begin
           route_state[v] <= ROUTE_WAIT;
+        end else if (move[v]) begin
+          route_target[v] <= member_port[v];
+        end else if (grant_pop[v] && !sent_any[v]) begin
+          route_target[v] <= grant_from;
         end
         if (table_written) begin
           route_known[v] <= 1'b0;
@@ -744,7 +842,7 @@
       own_send   = cur_end[v] ? continue_now[v] : route_state[v] == ROUTE_SEND;
 
       // Words 0 and 1
-      word_ok[v]     = own_send && (shift ? valid_at[v][1] : valid_at[v][0]);
+      word_ok[v]     = own_send && (shift ? valid_at[v][1] : valid_at[v][0]) && !held[v];
       word_end[v]    = shift ? end_at[v][1] : end_at[v][0];
       second_here[v] = shift ? valid_at[v][2] : valid_at[v][1];
       second_end[v]  = shift ? end_at[v][2] : end_at[v][1];
@@ -1197,6 +1295,14 @@
 
   grant_sends : assert property (@(posedge clk) disable iff (!rst_n) (grant_pop & ~sending) == '0);
 
+  // A grant that outlives its packet's route would send the next packet's
+  // words to the wrong output, so every later grant of a packet must come
+  // from the output of its first.
+  for (genvar v = 0; v < NUM_VC; v++) begin : g_one_output
+    one_output : assert property (@(posedge clk) disable iff (!rst_n)
+                                  !grant_pop[v] || !sent_any[v] || grant_from == route_target[v]);
+  end
+
   hold_alone : assert property (@(posedge clk) disable iff (!rst_n) !hold_valid || (!read_go && !rx_to_sram));
 
 endmodule
diff -ru a/rtl/out_arbiter.sv b/rtl/out_arbiter.sv
--- a/rtl/out_arbiter.sv	2026-12-24 07:03:41.625424619 +0000
+++ b/rtl/out_arbiter.sv	2026-12-24 07:03:41.809885062 +0000
@@ -536,6 +536,9 @@
   // are taken from registers, off the grant path. The end is seen one
   // cycle late, while the claimer holds the lock, so the extra cycle of
   // masking has no effect.
+  // A group header can claim a member and then move to another, so a
+  // claim also ends when the claimer's request no longer holds a first
+  // word for the VC. Kept, it would block the VC for every other port.
   logic [NUM_VC-1:0][NUM_PORTS-1:0] claim_pool;
   logic [NUM_VC-1:0][NUM_PORTS-1:0] claim_pick;
 
@@ -558,7 +561,8 @@
       claim_port  <= '0;
     end else begin
       for (int v = 0; v < NUM_VC; v++) begin
-        if (!enable || (gnt_valid && gnt_first && gnt_vc == VC_BITS'(v))) begin
+        if (!enable || (gnt_valid && gnt_first && gnt_vc == VC_BITS'(v))
+            || (claim_valid[v] && !req_first_q[(claim_port[v]*NUM_VC+v)*2])) begin
           claim_valid[v] <= 1'b0;
         end else if (locked[v] && !claim_valid[v] && claim_pool[v] != '0) begin
           claim_valid[v] <= 1'b1;
