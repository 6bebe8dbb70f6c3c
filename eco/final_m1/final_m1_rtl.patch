# ----------------------------------------------------------------------
# final_m1_rtl.patch
# IN_CTRL.adaptive of each input port, after final_rtl.patch
# ----------------------------------------------------------------------
--- a/rtl/in_port.sv
+++ b/rtl/in_port.sv
@@ -81,6 +81,7 @@
   localparam logic [3:0] REG_BCAST_DROP = 4'd4;
   localparam logic [3:0] REG_INJECT_LO  = 4'd5;
   localparam logic [3:0] REG_INJECT_HI  = 4'd6;
+  localparam logic [3:0] REG_IN_CTRL    = 4'd7;
 
   typedef enum logic [1:0] {
     ROUTE_IDLE    = 2'd0,
@@ -707,6 +708,7 @@
   logic                 result_takeable;
   logic                 reply_fill;
   logic [VC_BITS-1:0]   reply_vc;
+  logic                 adaptive;
 
   // The table field arrives late in the cycle. Only the lowest-bit search
   // and a few gates lie between it and the route and request registers.
@@ -717,7 +719,7 @@
   assign result_vc     = path_valid[2] ? path_vc[2] : lk_vc;
   assign result_mask   = path_valid[2] ? (NUM_PORTS'(path_hit[2]) << path_port[2]) : lk_rsp_field[7:0];
   assign result_delete = path_valid[2] || lk_rsp_field[8];
-  assign result_group  = !path_valid[2] && lk_rsp_field[9];
+  assign result_group  = !path_valid[2] && lk_rsp_field[9] && adaptive;
   assign result_fit    = result_mask & result_usable_at;
   assign result_open   = result_mask & result_open_at;
 
@@ -1579,6 +1581,16 @@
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
@@ -1589,6 +1601,7 @@
       REG_BCAST_DROP: reg_rdata = {16'h0000, counter[4]};
       REG_INJECT_LO:  reg_rdata = inject_low;
       REG_INJECT_HI:  reg_rdata = {15'h0000, inject_arm, inject_high};
+      REG_IN_CTRL:    reg_rdata = {31'h0000_0000, adaptive};
       default:        reg_rdata = '0;
     endcase
   end
