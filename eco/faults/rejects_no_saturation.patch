deliberate test bug: the rejected-frame count wraps at 64 instead of saturating at 63

--- a/build/eco/rejects/rtl/top/acs_msg_writer.sv
+++ b/build/eco/rejects/rtl/top/acs_msg_writer.sv
@@ -132,8 +132,6 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       rejected <= 6'd0;
-    end else if (rejected_sum[6]) begin
-      rejected <= 6'h3f;
     end else begin
       rejected <= rejected_sum[5:0];
     end
