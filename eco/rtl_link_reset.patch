--- a/rtl/mte_sc_port.sv
+++ b/rtl/mte_sc_port.sv
@@ -111,19 +111,31 @@
     logic       command_return;
     logic       data_return;
     logic [8:0] data_credits;
+    logic       port_reset_late;
+    logic       link_void;
 
     always_ff @(posedge clk) begin
         command_return <= cmd_credit;
         data_return    <= wd_credit;
     end
 
+    // A link input sampled at edges 0 to r + 2 of a reset is void. Its
+    // capture reaches the counters and the FIFO one edge later, at edges 1 to
+    // r + 3, where the port reset or its one-cycle copy is high. The inputs
+    // keep a plain register at the pin, so the gate follows the capture.
+    always_ff @(posedge clk) begin
+        port_reset_late <= port_reset;
+    end
+
+    assign link_void = port_reset | port_reset_late;
+
     always_ff @(posedge clk) begin
         if (reset) begin
             command_credits <= 4'd8;
             data_credits    <= 9'd256;
         end else begin
-            command_credits <= command_credits + 4'(command_return) - 4'(command_spend);
-            data_credits    <= data_credits + 9'(data_return) - 9'(data_spend);
+            command_credits <= command_credits + 4'(command_return & ~link_void) - 4'(command_spend);
+            data_credits    <= data_credits + 9'(data_return & ~link_void) - 9'(data_spend);
         end
     end
 
@@ -177,7 +189,7 @@
         response_error <= rsp_error;
     end
 
-    assign response_push = response_valid & ~reset;
+    assign response_push = response_valid & ~reset & ~link_void;
     assign finish_valid  = response_push & response_last;
 
     // The header is built on every beat, and the egress merge uses it only
