deliberate test bug: the second stage of the request count takes the first stage alone, so a request
that rises within two cap_clk edges of the end of the previous flush counts as already held

--- a/build/eco/flush/rtl/top/acs_ingress.sv
+++ b/build/eco/flush/rtl/top/acs_ingress.sv
@@ -107,7 +107,7 @@
   // pointer is cleared while cap_rst_n is still asserted.
   always_ff @(posedge cap_clk) begin
     request_held[0] <= flush_request;
-    request_held[1] <= request_held[0] && flush_request;
+    request_held[1] <= request_held[0];
   end
 
   always_ff @(posedge cap_clk) begin
