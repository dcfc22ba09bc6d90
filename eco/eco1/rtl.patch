--- a/rtl/egress_select.sv
+++ b/rtl/egress_select.sv
@@ -111,6 +111,8 @@
 
   logic [7:0]  credit_path0;
   logic [7:0]  credit_path1;
+  (* keep *)
+  logic        credit_tie;
   logic        credit_choice;
   logic        in_flight;
   logic        path;
@@ -359,7 +361,12 @@
   // Compare the credit of both first hops
   assign credit_path0  = credit_count[8*route_port[3:0] +: 8];
   assign credit_path1  = credit_count[8*route_port[7:4] +: 8];
-  assign credit_choice = route_valid[1] & (~route_valid[0] | (credit_path1 > credit_path0));
+
+  // Split a tie by flow ID bit 0, which the header's bank register holds. The tie term is kept as a net of its
+  // own and joined to the release 1.3 choice by one gate, so that a late change of the routed block adds one
+  // gate to the late path from the route read instead of a new compare.
+  assign credit_tie    = route_valid[1] & (credit_path1 == credit_path0) & header_bank_5;
+  assign credit_choice = (route_valid[1] & (~route_valid[0] | (credit_path1 > credit_path0))) | credit_tie;
 
   // Keep the last path while the flow has packets in flight
   assign header_unretired = retire_seen ? header_unretired_next : header_unretired_now;
