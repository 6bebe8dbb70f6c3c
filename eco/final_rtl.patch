diff -ru a/rtl/in_port.sv b/rtl/in_port.sv
--- a/rtl/in_port.sv
+++ b/rtl/in_port.sv
@@ -147,10 +147,12 @@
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
         usable_in[o][v] = st_sched[o*NUM_VC + v] && st_credit[o*NUM_VC + v] && st_enable[o]
@@ -159,7 +161,8 @@
       end
       grant_hit[o] = gnt_valid[o] && gnt_port[o*PORT_BITS +: PORT_BITS] == PORT_ID;
       if (grant_hit[o]) begin
-        grant_vc_in = grant_vc_in | gnt_vc[o*VC_BITS +: VC_BITS];
+        grant_vc_in   = grant_vc_in | gnt_vc[o*VC_BITS +: VC_BITS];
+        grant_from_in = grant_from_in | PORT_BITS'(o);
       end
     end
     for (int v = 0; v < NUM_VC; v++) begin
@@ -176,6 +179,7 @@
   logic [NUM_PORTS-1:0] st_enable_q;
   logic                 grant;
   logic [VC_BITS-1:0]   grant_vc;
+  logic [PORT_BITS-1:0] grant_from;
   logic [NUM_VC-1:0]    grant_pop;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -186,6 +190,7 @@
       st_enable_q <= '0;
       grant       <= 1'b0;
       grant_vc    <= '0;
+      grant_from  <= '0;
       grant_pop   <= '0;
     end else begin
       for (int o = 0; o < NUM_PORTS; o++) begin
@@ -194,6 +199,7 @@
       st_enable_q <= st_enable;
       grant       <= |grant_hit;
       grant_vc    <= grant_vc_in;
+      grant_from  <= grant_from_in;
       grant_pop   <= grant_pop_in;
     end
   end
@@ -602,7 +608,13 @@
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
@@ -611,25 +623,47 @@
 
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
@@ -644,8 +678,8 @@
     end
   end
 
-  assign result_routable = |(result_hot & st_enable_q);
-  assign result_takeable = |(result_hot & st_enable_q & result_usable_at);
+  assign result_routable = result_group ? |(result_mask & st_enable_q) : |(result_hot & st_enable_q);
+  assign result_takeable = result_group ? result_fit_any : |(result_hot & st_enable_q & result_usable_at);
 
   // ----------------------------------------------------------------------
   // Removal from the head buffers
@@ -670,6 +704,62 @@
     end
   end
 
+  // Group moves
+  logic [NUM_PORTS-1:0] group_mask   [NUM_VC];
+  logic [1:0]           hold_count   [NUM_VC];
+  logic [NUM_PORTS-1:0] member_fit   [NUM_VC];
+  logic [PORT_BITS-1:0] member_port  [NUM_VC];
+  logic [NUM_VC-1:0]    group_open;
+  logic [NUM_VC-1:0]    move;
+  logic [NUM_VC-1:0]    withheld;
+  logic [NUM_VC-1:0]    cut;
+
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
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -685,10 +775,14 @@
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
         if (pop_end[v]) begin
           sent_any[v] <= 1'b0;
@@ -730,7 +824,7 @@
       routed_words[v]  = result_vc_hot[v] && count_routed[v] != 2'd0;
       first_left[v]    = !sent_any[v] && !grant_pop[v];
       channel_ready[v] = route_state[v] == ROUTE_SEND && head_busy[v] && usable[route_target[v]][v]
-                         && !(grant_pop[v] && head_end[v]);
+                         && !(grant_pop[v] && head_end[v]) && !withheld[v];
       if (channel_ready[v]) begin
         output_ready[route_target[v]] = 1'b1;
       end
@@ -798,7 +892,7 @@
 
   always_comb begin
     for (int v = 0; v < NUM_VC; v++) begin
-      bound[v] = early_valid && route_state[v] == ROUTE_SEND && route_target[v] == early_target;
+      bound[v] = early_valid && route_state[v] == ROUTE_SEND && route_target[v] == early_target && !withheld[v];
     end
   end
 
@@ -1113,6 +1207,14 @@
 
   route_without_grant : assert property (@(posedge clk) disable iff (!rst_n) (result_vc_hot & grant_pop) == '0);
 
+  // A grant that outlives its packet's route would send the next packet's
+  // words to the wrong output, so every grant must meet a routed packet.
+  for (genvar v = 0; v < NUM_VC; v++) begin : g_one_output
+    one_output : assert property (@(posedge clk) disable iff (!rst_n)
+                                  !grant_pop[v] || (route_state[v] == ROUTE_SEND || route_state[v] == ROUTE_DISCARD)
+                                  && (!sent_any[v] || grant_from == route_target[v]));
+  end
+
   hold_alone : assert property (@(posedge clk) disable iff (!rst_n) !hold_valid || (!read_go && !rx_to_sram));
 
 endmodule
