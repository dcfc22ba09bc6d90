--- a/rtl/egress_select.sv
+++ b/rtl/egress_select.sv
@@ -111,6 +111,7 @@
 
   logic [7:0]  credit_path0;
   logic [7:0]  credit_path1;
+  logic        credit_tie;
   logic        credit_choice;
   logic        in_flight;
   logic        path;
@@ -359,7 +360,10 @@
   // Compare the credit of both first hops
   assign credit_path0  = credit_count[8*route_port[3:0] +: 8];
   assign credit_path1  = credit_count[8*route_port[7:4] +: 8];
-  assign credit_choice = route_valid[1] & (~route_valid[0] | (credit_path1 > credit_path0));
+
+  // Split a tie by flow ID bit 0, which the header's bank register holds
+  assign credit_tie    = (credit_path1 == credit_path0) & header_bank_5;
+  assign credit_choice = route_valid[1] & (~route_valid[0] | (credit_path1 > credit_path0) | credit_tie);
 
   // Keep the last path while the flow has packets in flight
   assign header_unretired = retire_seen ? header_unretired_next : header_unretired_now;
