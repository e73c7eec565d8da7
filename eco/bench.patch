--- a/tb/boxfish_mte_tb.sv
+++ b/tb/boxfish_mte_tb.sv
@@ -1249,6 +1249,8 @@
         int page;
         int runs;
         int focus_runs;
+        int first;
+        int written;
         ideal_links();
         client_limit = 0;
 
@@ -1297,18 +1299,38 @@
         if (focus_runs < 2)
             fail($sformatf("weight after a refused configuration checked in only %0d turns", focus_runs));
 
-        // controller error on the write acknowledgement
+        // controller error on the write acknowledgement, then with a length
+        // error as well, which must leave the page as the first wrote it
         u_sc1.write_error_permille = 1000;
-        page = fresh_page(1);
+        page  = fresh_page(1);
+        first = u_model.req.size();
         write(8, page);
         wait_quiet();
         expect_status(8, ST_CTRL, "acknowledgement error");
+        written = version_of(8, page, first);
         write(8, page, 60);
         wait_quiet();
-        expect_status(8, ST_LENGTH, "length and acknowledgement error");
+        expect_status(8, ST_CTRL, "length and acknowledgement error");
         u_sc1.write_error_permille = 0;
         read(9, page);
         wait_quiet();
+        expect_version(find_request(9, page, OP_READ, first), written, "length and acknowledgement error");
+
+        // the same on subchannel 0, with a write-back that runs past its page
+        u_sc0.write_error_permille = 1000;
+        page  = fresh_page(0);
+        first = u_model.req.size();
+        write(8, page);
+        wait_quiet();
+        expect_status(8, ST_CTRL, "acknowledgement error on subchannel 0");
+        written = version_of(8, page, first);
+        write(8, page, PAGE_BEATS + 12);
+        wait_quiet();
+        expect_status(8, ST_CTRL, "length and acknowledgement error on subchannel 0");
+        u_sc0.write_error_permille = 0;
+        read(9, page);
+        wait_quiet();
+        expect_version(find_request(9, page, OP_READ, first), written, "length and acknowledgement error on subchannel 0");
 
         // poisoned reads
         u_sc0.first_error_permille = 1000;
--- a/tb/mte_ref_model.sv
+++ b/tb/mte_ref_model.sv
@@ -441,7 +441,15 @@
                 return;
             end
         end
-        fail($sformatf("%s completed LENGTH_ERROR with no poisoned write of its page acknowledged", describe(id)));
+        fail($sformatf("%s with a length error completed with no poisoned write of its page acknowledged", describe(id)));
+    endfunction
+
+    function automatic int write_status(int id);
+        if (cmd[req[id].command].ack_error)
+            return ST_CTRL;
+        if (req[id].length_error)
+            return ST_LENGTH;
+        return ST_OK;
     endfunction
 
     function automatic void completion_header(int now);
@@ -511,8 +519,10 @@
                     if (!req[id].length_error)
                         fail($sformatf("%s of the right length answered LENGTH_ERROR", describe(id)));
                 end else if (status == ST_OK || status == ST_CTRL) begin
-                    if (req[id].length_error || !req[id].closed)
-                        fail($sformatf("%s with a length error answered %s", describe(id), status_name(status)));
+                    if (status == ST_OK && req[id].length_error)
+                        fail($sformatf("%s with a length error answered OK", describe(id)));
+                    else if (!req[id].length_error && !req[id].closed)
+                        fail($sformatf("%s answered %s before its last beat", describe(id), status_name(status)));
                 end else if (status != ST_RETRY) begin
                     fail($sformatf("%s answered %s", describe(id), status_name(status)));
                 end
@@ -526,7 +536,8 @@
                 last_local = id;
         end
 
-        // write-backs: the acknowledgement comes first and sets the status
+        // write-backs: the acknowledgement comes first and sets the status.
+        // An acknowledgement error outranks a length error.
         if (req[id].op == OP_WRITE && status == ST_RETRY && req[id].command >= 0)
             fail($sformatf("%s answered RETRY after its data reached the controller", describe(id)));
         if (req[id].op == OP_WRITE && admitted(id)) begin
@@ -538,8 +549,9 @@
                 cmd[req[id].command].claimed = 1;
                 if (cmd[req[id].command].finish_edge < 0 || cmd[req[id].command].finish_edge >= now)
                     fail($sformatf("%s completed before its write acknowledgement", describe(id)));
-                else if (status != ST_LENGTH && status != (cmd[req[id].command].ack_error ? ST_CTRL : ST_OK))
-                    fail($sformatf("%s answered %s, acknowledgement error was %0b", describe(id), status_name(status),
+                else if (status != write_status(id))
+                    fail($sformatf("%s answered %s, expected %s (length error %0b, acknowledgement error %0b)", describe(id),
+                                   status_name(status), status_name(write_status(id)), req[id].length_error,
                                    cmd[req[id].command].ack_error));
             end
         end
@@ -732,8 +744,10 @@
         end
     endfunction
 
+    // A write-back with a length error leaves the page as it was, whatever
+    // status it completes with, because its beats went out poisoned.
     function automatic bit wrote(int id);
-        if (req[id].op != OP_WRITE)
+        if (req[id].op != OP_WRITE || req[id].length_error)
             return 0;
         if (req[id].status == ST_OK || req[id].status == ST_CTRL)
             return 1;
