deliberate test bug: rejections of the odd phase's receiver are not counted

--- a/build/eco/rejects/rtl/top/acs_msg_writer.sv
+++ b/build/eco/rejects/rtl/top/acs_msg_writer.sv
@@ -126,7 +126,7 @@
   always_comb begin
     status_write  = state == DECIDE && current_status && status_fits;
     rejected_base = status_write ? 6'd0 : rejected;
-    rejected_sum  = {1'b0, rejected_base} + {6'd0, phase0_reject} + {6'd0, phase1_reject};
+    rejected_sum  = {1'b0, rejected_base} + {6'd0, phase0_reject};
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
