--- a/tb/boxfish_mte_tb.sv
+++ b/tb/boxfish_mte_tb.sv
@@ -1940,6 +1940,191 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // link_reset: void link transfers at the edges of a one-edge reset
+    // ------------------------------------------------------------------------
+    localparam int LINK_CASES = 5;
+
+    // Last edge at which each signal was sampled high
+    int cmd_credit_seen[2] = '{-1, -1};
+    int wd_credit_seen[2]  = '{-1, -1};
+    int response_seen[2]   = '{-1, -1};
+    int rsp_credit_seen[2] = '{-1, -1};
+    int egress_seen        = -1;
+
+    always @(posedge clk) begin
+        if (sc0_cmd_credit === 1'b1) cmd_credit_seen[0] = cycle;
+        if (sc1_cmd_credit === 1'b1) cmd_credit_seen[1] = cycle;
+        if (sc0_wd_credit === 1'b1)  wd_credit_seen[0]  = cycle;
+        if (sc1_wd_credit === 1'b1)  wd_credit_seen[1]  = cycle;
+        if (sc0_rsp_valid === 1'b1)  response_seen[0]   = cycle;
+        if (sc1_rsp_valid === 1'b1)  response_seen[1]   = cycle;
+        if (sc0_rsp_credit === 1'b1) rsp_credit_seen[0] = cycle;
+        if (sc1_rsp_credit === 1'b1) rsp_credit_seen[1] = cycle;
+        if (egr_tvalid === 1'b1)     egress_seen        = cycle;
+    end
+
+    function automatic string link_case_name(int number, int sc);
+        string kind;
+        case (number)
+            1:       kind = "command credit at r+2";
+            2:       kind = "write-data credit at r+2";
+            3:       kind = "read beat at r+2";
+            4:       kind = "write acknowledgement at r+2";
+            default: kind = "command credit at the reset edge";
+        endcase
+        return $sformatf("link reset case %0d (%s) on subchannel %0d", number, kind, sc);
+    endfunction
+
+    // Edges from the reset edge to the placed transfer. Edge r follows the
+    // reset edge, so r + 2 is three edges after it.
+    function automatic int link_case_offset(int number);
+        return (number == LINK_CASES) ? 0 : 3;
+    endfunction
+
+    function automatic int link_case_seen(int number, int sc);
+        case (number)
+            1, 5:    return cmd_credit_seen[sc];
+            2:       return wd_credit_seen[sc];
+            default: return response_seen[sc];
+        endcase
+    endfunction
+
+    // Every credit is back with the engine and no command is outstanding.
+    function automatic bit link_idle(int sc);
+        if (sc == 0)
+            return u_sc0.engine_cmd_credits == CMD_CREDITS && u_sc0.engine_wd_credits == WD_CREDITS
+                   && u_sc0.rsp_credits == RSP_CREDITS && u_sc0.command.size() == 0 && u_sc0.cmd_credits_owed.size() == 0
+                   && u_sc0.wd_credits_owed.size() == 0;
+        return u_sc1.engine_cmd_credits == CMD_CREDITS && u_sc1.engine_wd_credits == WD_CREDITS
+               && u_sc1.rsp_credits == RSP_CREDITS && u_sc1.command.size() == 0 && u_sc1.cmd_credits_owed.size() == 0
+               && u_sc1.wd_credits_owed.size() == 0;
+    endfunction
+
+    task automatic place_void(int sc, int number, int edge_number);
+        if (sc == 0) begin
+            case (number)
+                1, 5: u_sc0.void_cmd_credit_edge = edge_number;
+                2:    u_sc0.void_wd_credit_edge  = edge_number;
+                default: begin
+                    u_sc0.void_response_edge  = edge_number;
+                    u_sc0.void_response_write = (number == 4);
+                end
+            endcase
+        end else begin
+            case (number)
+                1, 5: u_sc1.void_cmd_credit_edge = edge_number;
+                2:    u_sc1.void_wd_credit_edge  = edge_number;
+                default: begin
+                    u_sc1.void_response_edge  = edge_number;
+                    u_sc1.void_response_write = (number == 4);
+                end
+            endcase
+        end
+    endtask
+
+    // rst_n is low at reset_edge alone. The transfer is placed one edge
+    // ahead, because the controller drives its outputs for the next edge.
+    task automatic void_transfer_reset(int sc, int number, output int reset_edge);
+        string what;
+        what = link_case_name(number, sc);
+        @(negedge clk);
+        reset_edge = cycle + 1;
+        place_void(sc, number, reset_edge + link_case_offset(number));
+        $display("%s, reset at edge %0d", what, reset_edge);
+        @(negedge clk);
+        rst_n = 1'b0;
+        @(negedge clk);
+        rst_n = 1'b1;
+        wait_cycles(RESET_END + 4);
+        if (link_case_seen(number, sc) != reset_edge + link_case_offset(number))
+            fail($sformatf("%s: the transfer was not on the link at edge %0d (last seen at edge %0d)", what,
+                           reset_edge + link_case_offset(number), link_case_seen(number, sc)));
+        place_void(sc, number, -1);
+    endtask
+
+    // Reads issue while three command credits are free, so eight credits
+    // take exactly six reads while the controller holds its returns.
+    task automatic held_command_check(int sc, string what);
+        int start;
+        start = read_commands(sc);
+        hold_credits(sc, 1);
+        for (int client = 0; client < 10; client++)
+            read(client, fresh_page(sc));
+        wait_headers(1000, what);
+        wait_cycles(60);
+        if (read_commands(sc) - start != CMD_CREDITS - READ_MIN_FREE + 1)
+            fail($sformatf("%s: %0d reads issued on held command credits, expected %0d", what, read_commands(sc) - start,
+                           CMD_CREDITS - READ_MIN_FREE + 1));
+        hold_credits(sc, 0);
+        wait_quiet();
+    endtask
+
+    task automatic held_data_check(int sc, string what);
+        int start;
+        start = data_beats(sc);
+        if (sc == 0) u_sc0.wd_credit_hold = 1; else u_sc1.wd_credit_hold = 1;
+        for (int client = 0; client < 3; client++)
+            write(client, fresh_page(sc));
+        wait_data(sc, start + WD_CREDITS);
+        wait_cycles(60);
+        if (data_beats(sc) - start != WD_CREDITS)
+            fail($sformatf("%s: %0d write-data beats sent on held credits, expected %0d", what, data_beats(sc) - start,
+                           WD_CREDITS));
+        if (sc == 0) u_sc0.wd_credit_hold = 0; else u_sc1.wd_credit_hold = 0;
+        wait_quiet();
+    endtask
+
+    // A void beat must leave no completion and return no response credit.
+    task automatic void_beat_check(int sc, int reset_edge, string what);
+        wait_cycles(40);
+        if (egress_seen > reset_edge)
+            fail($sformatf("%s: completion beat on egress at edge %0d", what, egress_seen));
+        if (rsp_credit_seen[sc] > reset_edge)
+            fail($sformatf("%s: response credit returned at edge %0d", what, rsp_credit_seen[sc]));
+    endtask
+
+    // Each case runs on both subchannels, after a one-edge reset of an idle
+    // engine, and ends with a read and a write-back on each subchannel.
+    // +case=N and +subchannel=S narrow the run. Case 5 leaves nothing at the
+    // ports, so only the port's own credit assertion can fail it.
+    task automatic test_link_reset();
+        int only_case;
+        int only_sc;
+        int reset_edge;
+        directed_start();
+        only_case = 0;
+        only_sc   = -1;
+        void'($value$plusargs("case=%d", only_case));
+        void'($value$plusargs("subchannel=%d", only_sc));
+
+        for (int number = 1; number <= LINK_CASES; number++) begin
+            if (only_case != 0 && number != only_case)
+                continue;
+            for (int sc = 0; sc < 2; sc++) begin
+                string what;
+                if (only_sc >= 0 && sc != only_sc)
+                    continue;
+                what = link_case_name(number, sc);
+                wait_quiet();
+                if (!link_idle(sc))
+                    fail($sformatf("%s: the link is not idle before the reset", what));
+                void_transfer_reset(sc, number, reset_edge);
+                case (number)
+                    1, 5:    held_command_check(sc, what);
+                    2:       held_data_check(sc, what);
+                    default: void_beat_check(sc, reset_edge, what);
+                endcase
+
+                for (int other = 0; other < 2; other++) begin
+                    write(20 + other, fresh_page(other));
+                    read(22 + other, fresh_page(other));
+                end
+                wait_quiet();
+            end
+        end
+    endtask
+
+    // ------------------------------------------------------------------------
     // random: mixed traffic, errors and controller behaviour from a seed
     // ------------------------------------------------------------------------
     task automatic test_random();
@@ -2141,6 +2326,7 @@
             "retry":         test_retry();
             "full":          test_full();
             "reset":         test_reset();
+            "link_reset":    test_link_reset();
             "random":        test_random();
             "queue_refresh": test_queue_refresh();
             "held_link":     test_held_link();
--- a/tb/mte_ref_model.sv
+++ b/tb/mte_ref_model.sv
@@ -944,11 +944,13 @@
         last_local     = req.size();
     endfunction
 
-    // Outputs that must stay low from cycle 1 of reset until it ends
+    // Outputs that must stay low from cycle 1 of reset until it ends. Link
+    // transfers up to edge r + 2 are void, so the model starts counting no
+    // earlier than edge r + 3.
     function automatic void check_reset_outputs(int now);
         if (now < reset_edge + 2)
             return;
-        if (release_edge >= 0 && now >= release_edge + 1 && ing_tready === 1'b1) begin
+        if (release_edge >= 0 && now >= release_edge + 3 && ing_tready === 1'b1) begin
             in_reset  = 0;
             reset_end = now - 1;
             if (trace)
--- a/tb/mte_tb_controller.sv
+++ b/tb/mte_tb_controller.sv
@@ -56,6 +56,12 @@
     // No response to a page starts before this cycle
     int hold_until[int];
 
+    // Void transfers put on the link by the bench, one edge each
+    int void_cmd_credit_edge = -1;
+    int void_wd_credit_edge  = -1;
+    int void_response_edge   = -1;
+    bit void_response_write  = 0;
+
     // ------------------------------------------------------------------------
     // Counters read by the bench
     // ------------------------------------------------------------------------
@@ -116,7 +122,7 @@
     bit turn_done    = 0;
     int idle_until   = 0;
     bit started      = 0;
-    bit reset_previous = 0;
+    int reset_tail   = 0;
 
     initial begin
         cmd_credit = 1'b0;
@@ -447,14 +453,17 @@
         int now;
         now = cycle;
 
-        // the edge after the first reset edge is void as well
-        if (!rst_n || reset_previous) begin
+        // Transfers up to edge r + 2 are void, r being the first edge with
+        // rst_n high, so a credit or beat sent for them is never counted.
+        if (!rst_n || reset_tail > 0) begin
             clear_state();
             started = 1;
             cmd_credit <= 1'b0;
             wd_credit  <= 1'b0;
             rsp_valid  <= 1'b0;
         end else if (started) begin
+            if (now == void_cmd_credit_edge || now == void_wd_credit_edge || now == void_response_edge)
+                fail($sformatf("transfer placed at edge %0d, which is not void", now));
             if ($isunknown({cmd_valid, wd_valid, rsp_credit}))
                 fail("valid or credit output unknown");
 
@@ -481,7 +490,22 @@
             respond(now);
             return_credits(now);
         end
-        reset_previous = !rst_n;
+
+        // placed transfers for the next edge
+        if (now + 1 == void_cmd_credit_edge)
+            cmd_credit <= 1'b1;
+        if (now + 1 == void_wd_credit_edge)
+            wd_credit <= 1'b1;
+        if (now + 1 == void_response_edge) begin
+            rsp_valid <= 1'b1;
+            rsp_write <= void_response_write;
+            rsp_last  <= void_response_write;
+            rsp_tag   <= '0;
+            rsp_error <= 1'b0;
+            rsp_data  <= random_word256();
+        end
+
+        reset_tail = !rst_n ? 3 : (reset_tail > 0 ? reset_tail - 1 : 0);
     end
 
 endmodule
