deliberate test bug: the write pointer is cleared on the first cap_clk edge after the flush request,
without waiting for the request's two cap_clk edges, so the pointer can reach core_clk ahead of the request

--- a/build/eco/flush/rtl/top/acs_ingress.sv
+++ b/build/eco/flush/rtl/top/acs_ingress.sv
@@ -73,7 +73,7 @@
     accept           = s_axis_tvalid && s_axis_tready;
     flush_done       = core_running && ack_armed && ack_seen && (read_gray_seen == 4'd0);
     request_next     = !core_running || (flush_request && !flush_done);
-    write_clear      = flush_request && request_held[1];
+    write_clear      = flush_request;
     read_binary_seen = read_gray_seen ^ {1'b0, read_gray_seen[3:1]} ^ {2'b0, read_gray_seen[3:2]} ^ {3'b0, read_gray_seen[3]};
   end
 
