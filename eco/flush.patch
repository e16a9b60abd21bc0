--- a/rtl/top/acs_ingress.sv
+++ b/rtl/top/acs_ingress.sv
@@ -23,6 +23,7 @@
   logic [3:0]  write_binary;
   logic [3:0]  write_gray;
   logic        flush_request;
+  logic [1:0]  request_held;
   logic        ack_armed;
   logic        core_running;
   logic        ack_seen;
@@ -36,6 +37,7 @@
   logic        accept;
   logic        flush_done;
   logic        request_next;
+  logic        write_clear;
   logic [3:0]  write_next;
   logic [3:0]  read_binary_seen;
   logic [3:0]  level_next;
@@ -71,27 +73,48 @@
     accept           = s_axis_tvalid && s_axis_tready;
     flush_done       = core_running && ack_armed && ack_seen && (read_gray_seen == 4'd0);
     request_next     = !core_running || (flush_request && !flush_done);
-    write_next       = request_next ? 4'd0 : write_binary + {3'd0, accept};
+    write_clear      = flush_request && request_held[1];
     read_binary_seen = read_gray_seen ^ {1'b0, read_gray_seen[3:1]} ^ {2'b0, read_gray_seen[3:2]} ^ {3'b0, read_gray_seen[3]};
-    level_next       = write_next - read_binary_seen;
+  end
+
+  always_comb begin
+    if (write_clear)
+      write_next = 4'd0;
+    else if (request_next)
+      write_next = write_binary;
+    else
+      write_next = write_binary + {3'd0, accept};
+    level_next = write_next - read_binary_seen;
   end
 
   always_ff @(posedge cap_clk or negedge cap_rst_n) begin
     if (!cap_rst_n) begin
       flush_request <= 1'b1;
       ack_armed     <= 1'b0;
-      write_binary  <= 4'd0;
-      write_gray    <= 4'd0;
       s_axis_tready <= 1'b0;
     end else begin
       flush_request <= request_next;
       ack_armed     <= request_next && (ack_armed || !ack_seen);
-      write_binary  <= write_next;
-      write_gray    <= write_next ^ {1'b0, write_next[3:1]};
       s_axis_tready <= !request_next && (level_next != 4'd8);
     end
   end
 
+  // The write pointer has no reset. It holds while a flush is requested and is
+  // cleared only once the same request has been seen on two cap_clk edges, so
+  // the core sees the request before the pointer's jump to 0, which is not a
+  // Gray step. The count restarts with every request, also one that rises
+  // just after the previous flush. It has no reset, so that at power-up the
+  // pointer is cleared while cap_rst_n is still asserted.
+  always_ff @(posedge cap_clk) begin
+    request_held[0] <= flush_request;
+    request_held[1] <= request_held[0] && flush_request;
+  end
+
+  always_ff @(posedge cap_clk) begin
+    write_binary <= write_next;
+    write_gray   <= write_next ^ {1'b0, write_next[3:1]};
+  end
+
   always_ff @(posedge cap_clk) begin
     if (accept)
       storage[write_binary[2:0]] <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
