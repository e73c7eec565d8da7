--- a/rtl/mte_sc_port.sv
+++ b/rtl/mte_sc_port.sv
@@ -112,9 +112,13 @@
     logic       data_return;
     logic [8:0] data_credits;
 
+    // A link input sampled at edges 0 to r + 2 of a reset is void. The
+    // capture is cleared while the port reset is high (edges 1 to r + 2), and
+    // a capture of edge 0 is not counted, since the port reset is high at
+    // edge 1 while the unit reset rises only later.
     always_ff @(posedge clk) begin
-        command_return <= cmd_credit;
-        data_return    <= wd_credit;
+        command_return <= cmd_credit & ~port_reset;
+        data_return    <= wd_credit & ~port_reset;
     end
 
     always_ff @(posedge clk) begin
@@ -122,8 +126,8 @@
             command_credits <= 4'd8;
             data_credits    <= 9'd256;
         end else begin
-            command_credits <= command_credits + 4'(command_return) - 4'(command_spend);
-            data_credits    <= data_credits + 9'(data_return) - 9'(data_spend);
+            command_credits <= command_credits + 4'(command_return & ~port_reset) - 4'(command_spend);
+            data_credits    <= data_credits + 9'(data_return & ~port_reset) - 9'(data_spend);
         end
     end
 
@@ -168,8 +172,10 @@
     logic [2:0]   response_status;
     logic [26:0]  response_header;
 
+    // A response beat sampled at edges 0 to r + 2 of a reset is void, as a
+    // credit is above: it is neither pushed nor given a credit back.
     always_ff @(posedge clk) begin
-        response_valid <= rsp_valid;
+        response_valid <= rsp_valid & ~port_reset;
         response_data  <= rsp_data;
         response_tag   <= rsp_tag;
         response_last  <= rsp_last;
@@ -177,7 +183,7 @@
         response_error <= rsp_error;
     end
 
-    assign response_push = response_valid & ~reset;
+    assign response_push = response_valid & ~reset & ~port_reset;
     assign finish_valid  = response_push & response_last;
 
     // The header is built on every beat, and the egress merge uses it only
