// ============================================================================
// mte_tb_controller.sv
// Subchannel controller model and link protocol checks
// ============================================================================

module mte_tb_controller #(
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  int           cycle,

    input  logic         cmd_valid,
    input  logic         cmd_write,
    input  logic [27:0]  cmd_page,
    input  logic [7:0]   cmd_tag,
    output logic         cmd_credit,

    input  logic         wd_valid,
    input  logic [255:0] wd_data,
    input  logic         wd_last,
    input  logic         wd_poison,
    output logic         wd_credit,

    output logic         rsp_valid,
    output logic [255:0] rsp_data,
    output logic [7:0]   rsp_tag,
    output logic         rsp_last,
    output logic         rsp_write,
    output logic         rsp_error,
    input  logic         rsp_credit
);

    import mte_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Behaviour settings, written by the bench
    // ------------------------------------------------------------------------
    int cmd_credit_delay     = 0;
    bit cmd_credit_hold      = 0;
    int wd_credit_delay      = 0;
    bit wd_credit_hold       = 0;
    int latency_min          = 0;
    int latency_max          = 0;
    bit random_order         = 0;
    bit acks_first           = 0;
    bit stall                = 0;
    bit hold_reads           = 0;
    int refresh_period       = 0;
    int refresh_length       = 236;
    int turnaround           = 0;
    int read_error_permille  = 0;
    int first_error_permille = 0;
    int write_error_permille = 0;

    // No response to a page starts before this cycle
    int hold_until[int];

    // ------------------------------------------------------------------------
    // Counters read by the bench
    // ------------------------------------------------------------------------
    int errors           = 0;
    int commands         = 0;
    int read_commands    = 0;
    int write_commands   = 0;
    int data_beats       = 0;
    int response_beats   = 0;
    int max_page_readers = 0;

    // ------------------------------------------------------------------------
    // Command state
    // ------------------------------------------------------------------------
    typedef struct {
        bit write;
        int page;
        int tag;
        int edge_number;
        int ready_edge;
        int beats;
        bit data_done;
        bit poisoned;
        int version;
    } command_t;

    command_t command[int];
    int       waiting[$];
    int       data_queue[$];
    int       finishing[$];
    int       next_id = 0;
    int       tag_owner[int];
    int       readers[int];
    int       writers[int];
    int       page_version[int];

    // ------------------------------------------------------------------------
    // Credit state
    // ------------------------------------------------------------------------
    int engine_cmd_credits = CMD_CREDITS;
    int engine_wd_credits  = WD_CREDITS;
    bit cmd_pulse_1        = 0;
    bit cmd_pulse_2        = 0;
    bit wd_pulse_1         = 0;
    bit wd_pulse_2         = 0;
    int cmd_credits_owed[$];
    int wd_credits_owed[$];
    int rsp_credits        = RSP_CREDITS;
    bit rsp_pulse_1        = 0;

    // ------------------------------------------------------------------------
    // Response state
    // ------------------------------------------------------------------------
    bit active       = 0;
    int active_id    = 0;
    int active_beat  = 0;
    int last_kind    = -1;
    bit turn_done    = 0;
    int idle_until   = 0;
    bit started      = 0;
    bit reset_previous = 0;

    initial begin
        cmd_credit = 1'b0;
        wd_credit  = 1'b0;
        rsp_valid  = 1'b0;
        rsp_data   = '0;
        rsp_tag    = '0;
        rsp_last   = 1'b0;
        rsp_write  = 1'b0;
        rsp_error  = 1'b0;
    end

    // Own generator, so that +seed decides the traffic in any simulator
    int unsigned random_state = 32'h2545_F491;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int maximum, int minimum = 0);
        return minimum + int'(random32() % (maximum - minimum + 1));
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= 10)
            $display("ERROR cycle %0d: subchannel %0d: %s", cycle, INDEX, message);
    endfunction

    function automatic int latency();
        return (latency_max > latency_min) ? random_range(latency_max, latency_min) : latency_min;
    endfunction

    function automatic bit chance(int permille);
        return permille > 0 && random_range(999) < permille;
    endfunction

    function automatic void clear_state();
        command.delete();
        waiting.delete();
        data_queue.delete();
        finishing.delete();
        tag_owner.delete();
        readers.delete();
        writers.delete();
        cmd_credits_owed.delete();
        wd_credits_owed.delete();
        engine_cmd_credits = CMD_CREDITS;
        engine_wd_credits  = WD_CREDITS;
        cmd_pulse_1        = 0;
        cmd_pulse_2        = 0;
        wd_pulse_1         = 0;
        wd_pulse_2         = 0;
        rsp_credits        = RSP_CREDITS;
        rsp_pulse_1        = 0;
        active             = 0;
        last_kind          = -1;
        turn_done          = 0;
        idle_until         = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Command channel
    // ------------------------------------------------------------------------
    function automatic void take_command(int now);
        command_t entry;
        int       page;
        int       tag;

        if ($isunknown({cmd_write, cmd_page, cmd_tag})) begin
            fail("command fields unknown");
            return;
        end
        page = int'(cmd_page);
        tag  = int'(cmd_tag);
        if (page % 2 != INDEX)
            fail($sformatf("page %0d on the wrong subchannel", page));
        if (tag >= TABLE_DEPTH)
            fail($sformatf("tag %0d beyond the table", tag));
        if (tag_owner.exists(tag))
            fail($sformatf("tag %0d sent again while its command is outstanding", tag));

        if (engine_cmd_credits < 1)
            fail("command sent without a command credit");
        else if (!cmd_write && engine_cmd_credits < READ_MIN_FREE)
            fail($sformatf("read sent with %0d command credits free", engine_cmd_credits));
        engine_cmd_credits--;

        // same-page exclusion
        if (cmd_write && ((readers.exists(page) && readers[page] > 0) || (writers.exists(page) && writers[page] > 0)))
            fail($sformatf("write of page %0d sent while another command to the page is outstanding", page));
        if (!cmd_write && writers.exists(page) && writers[page] > 0)
            fail($sformatf("read of page %0d sent while a write of the page is outstanding", page));

        entry.write       = cmd_write;
        entry.page        = page;
        entry.tag         = tag;
        entry.edge_number = now;
        entry.ready_edge  = now + 1 + latency();
        entry.beats       = 0;
        entry.data_done   = 0;
        entry.poisoned    = 0;
        entry.version     = 0;
        command[next_id]  = entry;
        waiting.push_back(next_id);
        tag_owner[tag] = next_id;
        if (cmd_write) begin
            data_queue.push_back(next_id);
            writers[page] = writers.exists(page) ? writers[page] + 1 : 1;
            write_commands++;
        end else begin
            readers[page] = readers.exists(page) ? readers[page] + 1 : 1;
            if (readers[page] > max_page_readers)
                max_page_readers = readers[page];
            read_commands++;
        end
        next_id++;
        commands++;
        cmd_credits_owed.push_back(now + 1 + cmd_credit_delay);
    endfunction

    // ------------------------------------------------------------------------
    // Write-data channel
    // ------------------------------------------------------------------------
    function automatic void take_data(int now);
        int       id;
        int       beat;
        command_t entry;

        if (data_queue.size() == 0) begin
            fail("write-data beat with no write command waiting for data");
            return;
        end
        id    = data_queue[0];
        entry = command[id];
        beat  = entry.beats;

        if (now <= entry.edge_number)
            fail("write data sent before its command");
        if (engine_wd_credits < 1)
            fail("write-data beat sent without a credit");
        engine_wd_credits--;

        if ($isunknown({wd_last, wd_poison}))
            fail("write-data flags unknown");
        if (wd_last != (beat == PAGE_BEATS - 1))
            fail($sformatf("wd_last is %0b on beat %0d of page %0d", wd_last, beat, entry.page));
        if (beat == 0)
            entry.poisoned = wd_poison;
        else if (wd_poison != entry.poisoned)
            fail($sformatf("poison changes on beat %0d of page %0d", beat, entry.page));

        if (!wd_poison) begin
            if (beat == 0) begin
                entry.version = beat_version(wd_data);
                if (beat_page(wd_data) != entry.page)
                    fail($sformatf("write data of page %0d sent with the command of page %0d", beat_page(wd_data), entry.page));
            end
            if (wd_data !== page_beat(entry.page, entry.version, beat))
                fail($sformatf("write-data beat %0d of page %0d is not beat %0d of version %0d", beat, entry.page, beat, entry.version));
        end

        entry.beats++;
        if (entry.beats == PAGE_BEATS) begin
            entry.data_done  = 1;
            entry.ready_edge = now + 1 + latency();
            void'(data_queue.pop_front());
        end
        command[id] = entry;
        data_beats++;
        wd_credits_owed.push_back(now + 1 + wd_credit_delay);
    endfunction

    // ------------------------------------------------------------------------
    // Finished commands leave the outstanding set one edge after their last beat
    // ------------------------------------------------------------------------
    function automatic void retire();
        foreach (finishing[index]) begin
            command_t entry;
            entry = command[finishing[index]];
            tag_owner.delete(entry.tag);
            if (entry.write)
                writers[entry.page]--;
            else
                readers[entry.page]--;
            command.delete(finishing[index]);
        end
        finishing.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Response choice for the next edge
    // ------------------------------------------------------------------------
    function automatic bit ready(int id, int next_edge);
        command_t entry;
        entry = command[id];
        if (entry.write && !entry.data_done)
            return 0;
        if (!entry.write && hold_reads)
            return 0;
        if (entry.ready_edge > next_edge)
            return 0;
        if (hold_until.exists(entry.page) && hold_until[entry.page] > next_edge)
            return 0;
        return 1;
    endfunction

    function automatic void drive_read_beat(int next_edge);
        command_t entry;
        bit       error;
        entry = command[active_id];
        error = (active_beat == 0) ? chance(first_error_permille) : chance(read_error_permille);
        rsp_valid <= 1'b1;
        rsp_write <= 1'b0;
        rsp_tag   <= 8'(entry.tag);
        rsp_last  <= (active_beat == PAGE_BEATS - 1);
        rsp_error <= error;
        rsp_data  <= response_beat(entry.page, entry.version, active_beat, INDEX, entry.edge_number);
        rsp_credits--;
        response_beats++;
        active_beat++;
        if (active_beat == PAGE_BEATS) begin
            active = 0;
            finishing.push_back(active_id);
        end
    endfunction

    function automatic void respond(int now);
        int  next_edge;
        bit  refresh;
        int  choices[$];
        int  pick;
        int  id;

        next_edge = now + 1;
        refresh   = refresh_period > 0 && (now % refresh_period) >= refresh_period - refresh_length;

        rsp_valid <= 1'b0;
        rsp_data  <= random_word256();
        rsp_tag   <= 8'($urandom);
        rsp_last  <= 1'($urandom);
        rsp_write <= 1'($urandom);
        rsp_error <= 1'($urandom);

        // read responses run back to back, pausing only without credit
        if (active) begin
            if (rsp_credits > 0)
                drive_read_beat(next_edge);
            return;
        end
        if (stall || refresh || next_edge < idle_until || rsp_credits < 1)
            return;

        if (acks_first)
            foreach (waiting[index])
                if (command[waiting[index]].write && ready(waiting[index], next_edge)) begin
                    choices.push_back(index);
                    break;
                end
        if (choices.size() == 0)
            foreach (waiting[index])
                if (ready(waiting[index], next_edge)) begin
                    choices.push_back(index);
                    if (!random_order)
                        break;
                end
        if (choices.size() == 0)
            return;
        pick = choices[(choices.size() > 1) ? random_range(choices.size() - 1) : 0];
        id   = waiting[pick];

        // bus turnaround between reads and write acknowledgements
        if (turnaround > 0 && last_kind >= 0 && last_kind != int'(command[id].write) && !turn_done) begin
            idle_until = next_edge + turnaround;
            turn_done  = 1;
            return;
        end
        turn_done = 0;
        last_kind = int'(command[id].write);
        waiting.delete(pick);

        if (command[id].write) begin
            rsp_valid <= 1'b1;
            rsp_write <= 1'b1;
            rsp_last  <= 1'b1;
            rsp_tag   <= 8'(command[id].tag);
            rsp_error <= chance(write_error_permille);
            rsp_data  <= '0;
            rsp_credits--;
            response_beats++;
            if (!command[id].poisoned)
                page_version[command[id].page] = command[id].version;
            finishing.push_back(id);
        end else begin
            command[id].version = page_version.exists(command[id].page) ? page_version[command[id].page] : 0;
            active      = 1;
            active_id   = id;
            active_beat = 0;
            drive_read_beat(next_edge);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Credit returns for the next edge
    // ------------------------------------------------------------------------
    function automatic void return_credits(int now);
        bit refresh;
        refresh = refresh_period > 0 && (now % refresh_period) >= refresh_period - refresh_length;
        cmd_credit <= 1'b0;
        wd_credit  <= 1'b0;
        if (!cmd_credit_hold && cmd_credits_owed.size() > 0 && cmd_credits_owed[0] <= now + 1) begin
            cmd_credit <= 1'b1;
            void'(cmd_credits_owed.pop_front());
        end
        if (!wd_credit_hold && !refresh && wd_credits_owed.size() > 0 && wd_credits_owed[0] <= now + 1) begin
            wd_credit <= 1'b1;
            void'(wd_credits_owed.pop_front());
        end
    endfunction

    // ------------------------------------------------------------------------
    // One edge
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        int now;
        now = cycle;

        // the edge after the first reset edge is void as well
        if (!rst_n || reset_previous) begin
            clear_state();
            started = 1;
            cmd_credit <= 1'b0;
            wd_credit  <= 1'b0;
            rsp_valid  <= 1'b0;
        end else if (started) begin
            if ($isunknown({cmd_valid, wd_valid, rsp_credit}))
                fail("valid or credit output unknown");

            // credits the engine may spend at this edge
            engine_cmd_credits += cmd_pulse_2;
            engine_wd_credits  += wd_pulse_2;
            cmd_pulse_2 = cmd_pulse_1;
            cmd_pulse_1 = cmd_credit;
            wd_pulse_2  = wd_pulse_1;
            wd_pulse_1  = wd_credit;

            if (cmd_valid === 1'b1)
                take_command(now);
            if (wd_valid === 1'b1)
                take_data(now);
            retire();

            // response credits come back two edges after the pulse
            rsp_credits += rsp_pulse_1;
            rsp_pulse_1 = (rsp_credit === 1'b1);
            if (rsp_credits + rsp_pulse_1 > RSP_CREDITS)
                fail("more response credits returned than beats sent");

            respond(now);
            return_credits(now);
        end
        reset_previous = !rst_n;
    end

endmodule
