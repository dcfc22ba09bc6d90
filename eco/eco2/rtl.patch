--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -15,7 +15,8 @@
   output logic       reset_request,
   output logic       reset_core,
   output logic       reset_div2,
-  output logic       reset_div4
+  output logic       reset_div4,
+  output logic       port_reset
 );
 
   logic       core_reset_sample;
@@ -128,4 +129,6 @@
     reset_div4 <= div4_reset_sample | hold_div4;
   end
 
+  assign port_reset = div4_reset_sample;
+
 endmodule
--- a/rtl/egress_select.sv
+++ b/rtl/egress_select.sv
@@ -19,6 +19,7 @@
   input  logic [3:0]   route_push_count,
   input  logic [95:0]  route_push_entries,
   input  logic [127:0] credit_count,
+  input  logic         adaptive_off,
   input  logic         retire,
   input  logic         table_clear,
   input  logic [7:0]   clear_row,
@@ -359,9 +360,12 @@
   // Compare the credit of both first hops. Path 1 wins with more credit, and on a tie when bit 0 of the flow ID
   // is set (ECO 1): the flow ID bit, held in the header's bank register, is the low bit of path 1's side of one
   // 9-bit compare, which gives (credit_path1 > credit_path0) | (credit_path1 == credit_path0 & header_bank_5).
+  // With adaptive selection off, a valid path 0 is taken without the compare. The switch is a clk_div4 register
+  // read on clk_core over a single-cycle path.
   assign credit_path0  = credit_count[8*route_port[3:0] +: 8];
   assign credit_path1  = credit_count[8*route_port[7:4] +: 8];
-  assign credit_choice = route_valid[1] & (~route_valid[0] | ({credit_path1, header_bank_5} > {credit_path0, 1'b0}));
+  assign credit_choice = route_valid[1] & (~route_valid[0]
+                       | (~adaptive_off & ({credit_path1, header_bank_5} > {credit_path0, 1'b0})));
 
   // Keep the last path while the flow has packets in flight
   assign header_unretired = retire_seen ? header_unretired_next : header_unretired_now;
--- a/rtl/ingress_edge.sv
+++ b/rtl/ingress_edge.sv
@@ -52,6 +52,8 @@
   logic       reset_core;
   logic       reset_div2;
   logic       reset_div4;
+  logic       port_reset;
+  logic       adaptive_off;
 
   // Ingress to window and parser
   logic         beat_valid;
@@ -172,7 +174,8 @@
     .reset_request  (reset_request),
     .reset_core     (reset_core),
     .reset_div2     (reset_div2),
-    .reset_div4     (reset_div4)
+    .reset_div4     (reset_div4),
+    .port_reset     (port_reset)
   );
 
   link_ingress u_link_ingress (
@@ -295,6 +298,7 @@
     .route_push_count      (route_push_count),
     .route_push_entries    (route_push_entries),
     .credit_count          (credit_count),
+    .adaptive_off          (adaptive_off),
     .retire                (retire),
     .table_clear           (table_clear),
     .clear_row             (clear_row),
@@ -326,6 +330,7 @@
     .reset_core       (reset_core),
     .reset_div4       (reset_div4),
     .reset_div2       (reset_div2),
+    .port_reset       (port_reset),
     .phase            (phase),
     .phase_taken      (phase_taken),
     .phase_mismatch   (phase_mismatch),
@@ -357,7 +362,8 @@
     .drop_no_path     (drop_no_path),
     .link_reset_drop  (link_reset_drop),
     .sequence_next    (sequence_next),
-    .retire_next      (retire_next)
+    .retire_next      (retire_next),
+    .adaptive_off     (adaptive_off)
   );
 
   header_rewriter u_header_rewriter (
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -6,6 +6,7 @@
   input  logic        reset_core,
   input  logic        reset_div4,
   input  logic        reset_div2,
+  input  logic        port_reset,
   input  logic [1:0]  phase,
   input  logic        phase_taken,
   input  logic        phase_mismatch,
@@ -37,7 +38,8 @@
   input  logic        drop_no_path,
   input  logic        link_reset_drop,
   input  logic [23:0] sequence_next,
-  input  logic [23:0] retire_next
+  input  logic [23:0] retire_next,
+  output logic        adaptive_off
 );
 
   typedef enum logic [2:0] {
@@ -69,6 +71,9 @@
   logic [31:0]   malformed_count;
   logic [31:0]   no_path_count;
   logic [31:0]   link_reset_count;
+  logic          status_access;
+  logic          status_write;
+  logic          status_read;
 
   // Capture the request at the boundary
   always_ff @(posedge clk_div4) begin
@@ -93,11 +98,26 @@
       reg_phase <= 1'b0;
     end else begin
       reg_ack   <= access_done;
-      reg_rdata <= access_done ? result : 32'd0;
+      reg_rdata <= access_done ? (result | {27'd0, status_read & adaptive_off, 4'd0}) : 32'd0;
       reg_phase <= ~reg_phase;
     end
   end
 
+  // Write and read STATUS bit 4 at the acknowledge edge. The read-back bypasses result, so that the bit is read
+  // as it stands when reg_ack rises.
+  assign status_access = access_done & ~reset_div4 & (access_address == 16'h2000);
+  assign status_write  = status_access & access_write;
+  assign status_read   = status_access & ~access_write;
+
+  // Keep the adaptive selection switch, which only the register port reset clears
+  always_ff @(posedge clk_div4) begin
+    if (port_reset) begin
+      adaptive_off <= 1'b0;
+    end else if (status_write) begin
+      adaptive_off <= access_data[4];
+    end
+  end
+
   // Clear all table rows after a core reset
   always_ff @(posedge clk_core) begin
     if (reset_core) begin
