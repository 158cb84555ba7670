--- a/rtl/lfib_lane.sv
+++ b/rtl/lfib_lane.sv
@@ -30,6 +30,8 @@
   output logic [1:0]          scan_out
 );
 
+  localparam logic [19:0] LABEL_IMPLICIT_NULL = 20'd3;
+
   assign scan_out = 2'b00;
 
   // reset copy for everything but req_ready
@@ -396,14 +398,21 @@
     .read_data(range_bank_data)
   );
 
+  // the implicit null label is never pushed, so such a member is looked up as one without the push flag
+  logic                implicit_null_r7;
+  logic                push_effective_r7;
+
+  assign implicit_null_r7 = tunnel_label_r7 == LABEL_IMPLICIT_NULL;
+  assign push_effective_r7 = push_r7 & ~implicit_null_r7;
+
   always_ff @(posedge clk) begin
     valid_r8 <= valid_r7;
     range_hit_r8 <= range_hit;
     range_forward_r8 <= range_forward;
-    label_r8 <= push_r7 ? tunnel_label_r7 : swap_label_r7;
+    label_r8 <= push_effective_r7 ? tunnel_label_r7 : swap_label_r7;
     swap_label_r8 <= swap_label_r7;
     tunnel_label_r8 <= tunnel_label_r7;
-    push_r8 <= push_r7;
+    push_r8 <= push_effective_r7;
     next_hop_r8 <= next_hop_r7;
     exception_r8 <= exception_r7;
     corrected_r8 <= corrected_r7;
