--- a/rtl/mte_sc_port.sv
+++ b/rtl/mte_sc_port.sv
@@ -181,10 +181,11 @@
     assign finish_valid  = response_push & response_last;
 
     // The header is built on every beat, and the egress merge uses it only
-    // on the first beat of a response.
+    // on the first beat of a response. An acknowledgement error outranks a
+    // length error, so that the controller fault is counted.
     always_comb begin
         if (lookup_write)
-            response_status = lookup_length_error ? STATUS_LENGTH_ERROR : (response_error ? STATUS_CTRL_ERROR : STATUS_OK);
+            response_status = response_error ? STATUS_CTRL_ERROR : (lookup_length_error ? STATUS_LENGTH_ERROR : STATUS_OK);
         else
             response_status = response_error ? STATUS_POISONED : STATUS_OK;
     end
