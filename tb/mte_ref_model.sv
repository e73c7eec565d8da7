// ============================================================================
// mte_ref_model.sv
// Reference model and scoreboard of the engine
// ============================================================================

module mte_ref_model (
    input  logic         clk,
    input  logic         rst_n,
    input  int           cycle,

    input  logic         ing_tvalid,
    input  logic         ing_tready,
    input  logic [255:0] ing_tdata,
    input  logic [63:0]  ing_tuser,
    input  logic         ing_tlast,

    input  logic         egr_tvalid,
    input  logic         egr_tready,
    input  logic [255:0] egr_tdata,
    input  logic [63:0]  egr_tuser,
    input  logic         egr_tlast,

    input  logic         sc0_cmd_valid,
    input  logic         sc0_cmd_write,
    input  logic [27:0]  sc0_cmd_page,
    input  logic [7:0]   sc0_cmd_tag,
    input  logic         sc0_wd_valid,
    input  logic [255:0] sc0_wd_data,
    input  logic         sc0_wd_poison,
    input  logic         sc0_rsp_valid,
    input  logic [255:0] sc0_rsp_data,
    input  logic [7:0]   sc0_rsp_tag,
    input  logic         sc0_rsp_last,
    input  logic         sc0_rsp_write,
    input  logic         sc0_rsp_error,
    input  logic         sc0_rsp_credit,

    input  logic         sc1_cmd_valid,
    input  logic         sc1_cmd_write,
    input  logic [27:0]  sc1_cmd_page,
    input  logic [7:0]   sc1_cmd_tag,
    input  logic         sc1_wd_valid,
    input  logic [255:0] sc1_wd_data,
    input  logic         sc1_wd_poison,
    input  logic         sc1_rsp_valid,
    input  logic [255:0] sc1_rsp_data,
    input  logic [7:0]   sc1_rsp_tag,
    input  logic         sc1_rsp_last,
    input  logic         sc1_rsp_write,
    input  logic         sc1_rsp_error,
    input  logic         sc1_rsp_credit
);

    import mte_tb_pkg::*;

    // Margins that bound what the engine may decide from what the ports show.
    // An entry released SLACK edges before a header may still look busy
    // inside the engine. A header is matched no later than the acceptance of
    // the SKID_BEATS-th ingress beat after it, because the engine cannot take
    // more beats past a header it has not admitted.
    localparam int SLACK      = 8;
    localparam int SKID_BEATS = 6;
    localparam int NEVER      = 32'h7FFF_FFFF;

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------
    typedef struct {
        int op;
        int client;
        int tag;
        int page;
        int weight;
        int epoch;
        int header_edge;
        int header_beat;
        int beats;
        bit closed;
        bit first_last;
        bit length_error;
        int version;
        bit version_ok;
        int status;
        int completion_edge;
        int command;
    } request_t;

    typedef struct {
        int sc;
        int page;
        int tag;
        bit write;
        int edge_number;
        int epoch;
        int request;
        int data_beats;
        int data_last_edge;
        bit poisoned;
        int version;
        int response_beats;
        bit first_error;
        bit ack_error;
        int snapshot;
        int finish_edge;
        bit claimed;
    } command_t;

    request_t req[$];
    command_t cmd[$];

    int errors     = 0;
    int beat_edge[$];
    int epoch      = 0;
    int epoch_req  = 0;
    int epoch_cmd  = 0;
    int weight[CLIENTS];

    int by_client_tag[longint];
    int by_marker[longint];
    int by_version[int];
    int page_requests[int][$];
    int tag_owner[TABLE_DEPTH];
    int tag_last[TABLE_DEPTH];
    int data_queue[2][$];
    int awaiting_command[longint];
    int memory_version[int];
    int epoch_base[int];
    logic [255:0] response_data[int][$];
    bit           response_error[int][$];

    // ingress and egress parsing
    bit in_packet     = 0;
    int packet        = 0;
    bit in_completion = 0;
    int completion    = -1;
    int completion_cmd = -1;
    int completion_beat = 0;
    int completion_beats = 0;
    int last_local    = -1;

    // egress hold check
    bit           egress_waiting = 0;
    logic [255:0] held_data;
    logic [63:0]  held_user;
    logic         held_last;

    // reset tracking
    bit in_reset      = 0;
    bit reset_seen    = 0;
    int reset_edge    = 0;
    int release_edge  = -1;
    int reset_end     = -1;
    int resets        = 0;

    bit trace = 0;

    initial begin
        trace = $test$plusargs("trace");
        foreach (weight[client])
            weight[client] = 1;
        foreach (tag_owner[tag]) begin
            tag_owner[tag] = -1;
            tag_last[tag]  = -1;
        end
    end

    function automatic void fail(string message);
        errors++;
        if (errors <= 10)
            $display("ERROR cycle %0d: model: %s", cycle, message);
    endfunction

    function automatic string describe(int id);
        return $sformatf("request %0d (op %0d client %0d tag %0d page %0d)", id, req[id].op, req[id].client, req[id].tag, req[id].page);
    endfunction

    function automatic bit admitted(int id);
        int status;
        status = req[id].status;
        if (req[id].op == OP_READ)
            return status == ST_OK || status == ST_POISONED;
        if (req[id].op == OP_WRITE)
            return status == ST_OK || status == ST_LENGTH || status == ST_CTRL;
        return 0;
    endfunction

    function automatic bit is_local(int id, int status);
        return status == ST_RETRY || req[id].op == OP_CONFIG || req[id].op == OP_NONE
               || (req[id].op == OP_READ && status == ST_LENGTH);
    endfunction

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------
    function automatic void ingress_beat(int now);
        request_t entry;
        if (!in_packet) begin
            entry.op              = int'(ing_tuser[1:0]);
            entry.client          = int'(ing_tuser[7:2]);
            entry.tag             = int'(ing_tuser[23:8]);
            entry.page            = int'(ing_tuser[51:24]);
            entry.weight          = int'(ing_tuser[59:52]);
            entry.epoch           = epoch;
            entry.header_edge     = now;
            entry.header_beat     = beat_edge.size();
            entry.beats           = 0;
            entry.closed          = 0;
            entry.first_last      = ing_tlast;
            entry.length_error    = 0;
            entry.version         = beat_version(ing_tdata);
            entry.version_ok      = entry.op == OP_WRITE && ing_tdata == page_beat(entry.page, entry.version, 0);
            entry.status          = -1;
            entry.completion_edge = -1;
            entry.command         = -1;
            packet    = req.size();
            in_packet = 1;
            if (trace)
                $display("TRACE %0d header %0d op %0d client %0d tag %0d page %0d", now, packet, entry.op, entry.client,
                         entry.tag, entry.page);
            req.push_back(entry);
            if (by_client_tag.exists(client_tag_key(entry.client, entry.tag)))
                fail($sformatf("bench sent client %0d tag %0d twice", entry.client, entry.tag));
            by_client_tag[client_tag_key(entry.client, entry.tag)] = packet;
            if (entry.op == OP_READ || entry.op == OP_WRITE) begin
                longint key;
                key = page_kind_key(entry.page, entry.op == OP_WRITE);
                page_requests[entry.page].push_back(packet);
                awaiting_command[key] = awaiting_command.exists(key) ? awaiting_command[key] + 1 : 1;
            end
            if (entry.version_ok)
                by_version[entry.version] = packet;
        end

        beat_edge.push_back(now);
        req[packet].beats++;
        if (req[packet].op == OP_WRITE) begin
            if (ing_tlast && req[packet].beats != PAGE_BEATS)
                req[packet].length_error = 1;
            if (!ing_tlast && req[packet].beats == PAGE_BEATS)
                req[packet].length_error = 1;
        end
        if (ing_tlast) begin
            req[packet].closed = 1;
            in_packet = 0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Subchannel commands, write data and responses
    // ------------------------------------------------------------------------
    function automatic void command_beat(int sc, int now, logic write, logic [27:0] page, logic [7:0] tag);
        command_t entry;
        int       id;
        int       previous;

        if ($isunknown({write, page, tag}) || tag >= TABLE_DEPTH)
            return;
        check_command_context(sc, write, int'(page), int'(tag));
        id     = cmd.size();
        previous = tag_last[tag];
        if (tag_owner[tag] >= 0)
            fail($sformatf("tag %0d on subchannel %0d while command %0d still holds it", tag, sc, tag_owner[tag]));
        else if (previous >= 0 && !cmd[previous].claimed)
            fail($sformatf("tag %0d reused on subchannel %0d before the completion of its previous request was sent (%s command %0d at edge %0d, finished at edge %0d)",
                           tag, sc, cmd[previous].write ? "write" : "read", previous, cmd[previous].edge_number,
                           cmd[previous].finish_edge));

        entry.sc             = sc;
        entry.page           = int'(page);
        entry.tag            = int'(tag);
        entry.write          = write;
        entry.edge_number    = now;
        entry.epoch          = epoch;
        entry.request        = -1;
        entry.data_beats     = 0;
        entry.data_last_edge = -1;
        entry.poisoned       = 0;
        entry.version        = -1;
        entry.response_beats = 0;
        entry.first_error    = 0;
        entry.ack_error      = 0;
        entry.snapshot       = -1;
        entry.finish_edge    = -1;
        entry.claimed        = 0;
        cmd.push_back(entry);
        if (trace)
            $display("TRACE %0d command %0d sc %0d write %0b page %0d tag %0d", now, id, sc, write, page, tag);
        tag_owner[tag] = id;
        tag_last[tag]  = id;
        by_marker[marker_key(sc, now)] = id;
        if (write)
            data_queue[sc].push_back(id);
    endfunction

    function automatic void data_beat(int sc, int now, logic [255:0] data, logic poison);
        int id;
        int version;
        int request;
        if (data_queue[sc].size() == 0)
            return;
        id = data_queue[sc][0];
        if (cmd[id].data_beats == 0) begin
            cmd[id].poisoned = poison;
            if (!poison) begin
                version = beat_version(data);
                cmd[id].version = version;
                if (!by_version.exists(version)) begin
                    fail($sformatf("write data of page %0d carries version %0d, which no write-back sent", cmd[id].page, version));
                end else begin
                    request = by_version[version];
                    if (req[request].command >= 0)
                        fail($sformatf("data of %s written twice", describe(request)));
                    else if (req[request].page != cmd[id].page)
                        fail($sformatf("data of %s sent with a command for page %0d", describe(request), cmd[id].page));
                    else if (req[request].status == ST_RETRY)
                        fail($sformatf("%s was answered RETRY, yet its data reached the controller", describe(request)));
                    else if (req[request].length_error)
                        fail($sformatf("%s has a length error, yet its data was not poisoned", describe(request)));
                    cmd[id].request      = request;
                    cmd[id].claimed      = req[request].status >= 0;
                    req[request].command = id;
                end
            end
        end
        cmd[id].data_beats++;
        if (cmd[id].data_beats == PAGE_BEATS) begin
            cmd[id].data_last_edge = now;
            void'(data_queue[sc].pop_front());
        end
    endfunction

    function automatic void response_beat_in(int sc, int now, logic [255:0] data, logic [7:0] tag, logic last, logic write, logic error);
        int id;
        if ($isunknown(tag) || tag >= TABLE_DEPTH)
            return;
        id = tag_owner[tag];
        if (id < 0 || cmd[id].sc != sc)
            return;
        if (trace && (write || last || cmd[id].response_beats == 0))
            $display("TRACE %0d response command %0d sc %0d tag %0d write %0b last %0b", now, id, sc, tag, write, last);
        if (write) begin
            cmd[id].ack_error   = error;
            cmd[id].finish_edge = now;
            tag_owner[tag]      = -1;
            if (!cmd[id].poisoned && cmd[id].version >= 0)
                memory_version[cmd[id].page] = cmd[id].version;
            return;
        end
        if (cmd[id].response_beats == 0) begin
            cmd[id].first_error = error;
            cmd[id].snapshot    = beat_version(data);
        end
        response_data[id].push_back(data);
        response_error[id].push_back(error);
        cmd[id].response_beats++;
        if (last) begin
            cmd[id].finish_edge = now;
            tag_owner[tag]      = -1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Entry context
    // ------------------------------------------------------------------------
    // A command is built from the descriptor word of its entry and a
    // completion from the entry's context, so neither may show the fields of
    // an entry that holds no request. Headers are counted before their
    // status is known, which makes the command count an upper bound.
    function automatic longint page_kind_key(int page, bit write);
        return longint'(page) * 2 + longint'(write);
    endfunction

    function automatic void check_command_context(int sc, bit write, int page, int tag);
        longint key;
        string  kind;
        key  = page_kind_key(page, write);
        kind = "read";
        if (write)
            kind = "write";
        if (page % 2 != sc)
            fail($sformatf("entry context: %s command of page %0d (tag %0d) on subchannel %0d", kind, page, tag, sc));
        if (!awaiting_command.exists(key) || awaiting_command[key] < 1)
            fail($sformatf("entry context: %s command of page %0d (tag %0d) on subchannel %0d, with no request of the page waiting for one",
                           kind, page, tag, sc));
        else
            awaiting_command[key]--;
    endfunction

    function automatic bit holds_entry(int op, int status);
        if (op == OP_READ)
            return status == ST_OK || status == ST_POISONED;
        if (op == OP_WRITE)
            return status == ST_OK || status == ST_LENGTH || status == ST_CTRL;
        return 0;
    endfunction

    // The command answered must still own its tag, which is the entry. A
    // header with unknown bits fails whatever its kind, since the kind is
    // one of those bits.
    function automatic void check_completion_context(int id, int op, int status);
        int    command;
        string kind;
        if ($isunknown(egr_tuser[26:0])) begin
            fail($sformatf("entry context: completion header %h has unknown bits", egr_tuser[26:0]));
            return;
        end
        if (!holds_entry(op, status))
            return;
        kind = "read";
        if (op == OP_WRITE)
            kind = "write-back";
        if (id < 0 || (req[id].op != OP_READ && req[id].op != OP_WRITE)) begin
            fail($sformatf("entry context: %s completion of client %0d tag %0d names no request that holds a table entry",
                           kind, egr_tuser[10:5], egr_tuser[26:11]));
            return;
        end
        command = req[id].command;
        if (command < 0)
            fail($sformatf("entry context: completion of %s answers no command of its request", describe(id)));
        else if (tag_last[cmd[command].tag] != command)
            fail($sformatf("entry context: completion of %s left after entry %0d went out again on command %0d", describe(id),
                           cmd[command].tag, tag_last[cmd[command].tag]));
        else if (cmd[command].page != req[id].page || cmd[command].write != (req[id].op == OP_WRITE)
                 || cmd[command].edge_number <= req[id].header_edge)
            fail($sformatf("entry context: completion of %s carries the context of command %0d (page %0d, edge %0d)",
                           describe(id), command, cmd[command].page, cmd[command].edge_number));
    endfunction

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------
    function automatic void claim_poisoned_write(int id, int now);
        foreach (cmd[index]) begin
            if (index < epoch_cmd)
                continue;
            if (cmd[index].write && cmd[index].poisoned && !cmd[index].claimed && cmd[index].page == req[id].page
                    && cmd[index].finish_edge >= 0) begin
                cmd[index].claimed = 1;
                cmd[index].request = id;
                req[id].command    = index;
                return;
            end
        end
        fail($sformatf("%s completed LENGTH_ERROR with no poisoned write of its page acknowledged", describe(id)));
    endfunction

    function automatic void completion_header(int now);
        int     client;
        int     tag;
        int     status;
        int     id;
        longint key;
        int     marker_sc;
        int     marker_edge;

        client = int'(egr_tuser[10:5]);
        tag    = int'(egr_tuser[26:11]);
        status = int'(egr_tuser[4:2]);
        key    = client_tag_key(client, tag);
        completion_beat  = 0;
        completion_beats = 1;
        completion_cmd   = -1;
        completion       = -1;
        in_completion    = 1;

        if (egr_tuser[63:28] != 0)
            fail($sformatf("completion header has upper bits %h", egr_tuser[63:28]));
        if (!by_client_tag.exists(key)) begin
            fail($sformatf("completion for client %0d tag %0d, which has no request outstanding", client, tag));
            check_completion_context(-1, int'(egr_tuser[1:0]), status);
            completion_beats = egr_tlast ? 1 : PAGE_BEATS;
            return;
        end
        id = by_client_tag[key];
        if (trace)
            $display("TRACE %0d completion %0d client %0d tag %0d status %s", now, id, client, tag, status_name(status));
        by_client_tag.delete(key);
        completion = id;
        req[id].status          = status;
        req[id].completion_edge = now;

        if (int'(egr_tuser[1:0]) != req[id].op)
            fail($sformatf("completion of %s carries op %0d", describe(id), egr_tuser[1:0]));

        // status allowed for this packet
        case (req[id].op)
            OP_NONE:
                if (status != ST_OPCODE)
                    fail($sformatf("%s answered %s, expected BAD_OPCODE", describe(id), status_name(status)));
            OP_CONFIG:
                if (!req[id].first_last) begin
                    if (status != ST_LENGTH)
                        fail($sformatf("%s of several beats answered %s, expected LENGTH_ERROR", describe(id), status_name(status)));
                end else if (req[id].weight == 0) begin
                    if (status != ST_WEIGHT)
                        fail($sformatf("%s with weight 0 answered %s, expected WEIGHT_REFUSED", describe(id), status_name(status)));
                end else if (status != ST_OK) begin
                    fail($sformatf("%s answered %s, expected OK", describe(id), status_name(status)));
                end else begin
                    weight[req[id].client] = req[id].weight;
                end
            OP_READ:
                if (!req[id].first_last) begin
                    if (status != ST_LENGTH && status != ST_RETRY)
                        fail($sformatf("%s of several beats answered %s", describe(id), status_name(status)));
                end else if (status != ST_OK && status != ST_POISONED && status != ST_RETRY) begin
                    fail($sformatf("%s answered %s", describe(id), status_name(status)));
                end
            default:
                if (status == ST_LENGTH) begin
                    if (!req[id].length_error)
                        fail($sformatf("%s of the right length answered LENGTH_ERROR", describe(id)));
                end else if (status == ST_OK || status == ST_CTRL) begin
                    if (req[id].length_error || !req[id].closed)
                        fail($sformatf("%s with a length error answered %s", describe(id), status_name(status)));
                end else if (status != ST_RETRY) begin
                    fail($sformatf("%s answered %s", describe(id), status_name(status)));
                end
        endcase

        // completions without a table entry keep ingress order
        if (is_local(id, status)) begin
            if (id < last_local)
                fail($sformatf("%s completed after the later request %0d", describe(id), last_local));
            else
                last_local = id;
        end

        // write-backs: the acknowledgement comes first and sets the status
        if (req[id].op == OP_WRITE && status == ST_RETRY && req[id].command >= 0)
            fail($sformatf("%s answered RETRY after its data reached the controller", describe(id)));
        if (req[id].op == OP_WRITE && admitted(id)) begin
            if (req[id].length_error && req[id].command < 0)
                claim_poisoned_write(id, now);
            if (req[id].command < 0) begin
                fail($sformatf("%s completed before its write was sent", describe(id)));
            end else begin
                cmd[req[id].command].claimed = 1;
                if (cmd[req[id].command].finish_edge < 0 || cmd[req[id].command].finish_edge >= now)
                    fail($sformatf("%s completed before its write acknowledgement", describe(id)));
                else if (status != ST_LENGTH && status != (cmd[req[id].command].ack_error ? ST_CTRL : ST_OK))
                    fail($sformatf("%s answered %s, acknowledgement error was %0b", describe(id), status_name(status),
                                   cmd[req[id].command].ack_error));
            end
        end

        // reads: find the command from the marker in word 7
        if (req[id].op == OP_READ && admitted(id)) begin
            completion_beats = PAGE_BEATS;
            marker_sc   = int'(egr_tdata[255]);
            marker_edge = int'(egr_tdata[254:231]);
            if (!by_marker.exists(marker_key(marker_sc, marker_edge))) begin
                fail($sformatf("read completion of %s carries no known response", describe(id)));
            end else begin
                completion_cmd = by_marker[marker_key(marker_sc, marker_edge)];
                if (cmd[completion_cmd].write || cmd[completion_cmd].claimed || cmd[completion_cmd].page != req[id].page
                        || cmd[completion_cmd].epoch != epoch) begin
                    fail($sformatf("read completion of %s carries the data of command %0d (page %0d)", describe(id),
                                   completion_cmd, cmd[completion_cmd].page));
                    completion_cmd = -1;
                end else begin
                    cmd[completion_cmd].claimed = 1;
                    cmd[completion_cmd].request = id;
                    req[id].command = completion_cmd;
                    if (status != (cmd[completion_cmd].first_error ? ST_POISONED : ST_OK))
                        fail($sformatf("%s answered %s, first response beat error was %0b", describe(id), status_name(status),
                                       cmd[completion_cmd].first_error));
                end
            end
        end

        check_completion_context(id, int'(egr_tuser[1:0]), status);
    endfunction

    function automatic void completion_beat_in(int now);
        logic [63:0] user;
        if (!in_completion)
            completion_header(now);

        if (completion_beats == 1) begin
            if (egr_tlast !== 1'b1)
                fail("one-beat completion without egr_tlast");
            if (egr_tdata !== '0)
                fail("one-beat completion with data other than 0");
            if (egr_tuser[27] !== 1'b0)
                fail("one-beat completion marked poisoned");
            in_completion = 0;
            return;
        end

        // read data beats
        if (completion_beat > 0) begin
            if (egr_tuser[63:28] !== '0 || egr_tuser[26:0] !== '0)
                fail($sformatf("egr_tuser %h on beat %0d of a read completion", egr_tuser, completion_beat));
        end
        if (egr_tlast !== (completion_beat == PAGE_BEATS - 1))
            fail($sformatf("egr_tlast is %0b on beat %0d of a read completion", egr_tlast, completion_beat));
        if (completion_cmd >= 0) begin
            if (response_data[completion_cmd].size() <= completion_beat)
                fail($sformatf("egress beat %0d of command %0d sent before its response beat arrived", completion_beat, completion_cmd));
            else if (egr_tdata !== response_data[completion_cmd][completion_beat])
                fail($sformatf("egress beat %0d of %s differs from its response beat", completion_beat, describe(completion)));
            else if (egr_tuser[27] !== response_error[completion_cmd][completion_beat])
                fail($sformatf("poison bit %0b on egress beat %0d of %s", egr_tuser[27], completion_beat, describe(completion)));
        end
        completion_beat++;
        if (egr_tlast === 1'b1 || completion_beat == PAGE_BEATS) begin
            in_completion = 0;
            if (completion_cmd >= 0) begin
                response_data.delete(completion_cmd);
                response_error.delete(completion_cmd);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Epoch analysis
    // ------------------------------------------------------------------------
    function automatic int release_of(int id);
        int finish;
        int sent;
        finish = (req[id].command >= 0 && cmd[req[id].command].finish_edge >= 0) ? cmd[req[id].command].finish_edge : NEVER;
        sent   = (req[id].completion_edge >= 0) ? req[id].completion_edge : NEVER;
        return (finish > sent) ? finish : sent;
    endfunction

    function automatic int finish_of(int id);
        return (req[id].command >= 0 && cmd[req[id].command].finish_edge >= 0) ? cmd[req[id].command].finish_edge : NEVER;
    endfunction

    function automatic int drained_of(int id);
        return (req[id].command >= 0 && cmd[req[id].command].data_last_edge >= 0) ? cmd[req[id].command].data_last_edge : NEVER;
    endfunction

    function automatic int matched_by(int id);
        int beat;
        beat = req[id].header_beat + SKID_BEATS;
        return (beat < beat_edge.size()) ? beat_edge[beat] : NEVER;
    endfunction

    // Admission is judged against both a generous and a strict view of the
    // table, because the engine matches a header some cycles after the port.
    function automatic void check_admission(bit at_reset);
        int live[$];
        bit sure[$];
        int held[$];
        bit held_sure[$];
        int upper[CLIENTS];
        int lower[CLIENTS];

        for (int id = epoch_req; id < req.size(); id++) begin
            int  edge_number;
            int  client;
            int  shared_upper;
            int  shared_lower;
            bit  held_upper;
            bit  held_lower;
            bit  other_upper;
            bit  other_lower;
            bit  maybe;
            int  latest;

            if (req[id].op != OP_READ && req[id].op != OP_WRITE)
                continue;
            edge_number = req[id].header_edge;
            latest      = matched_by(id);
            client      = req[id].client;

            for (int index = live.size() - 1; index >= 0; index--)
                if (release_of(live[index]) <= edge_number - SLACK) begin
                    live.delete(index);
                    sure.delete(index);
                end
            for (int index = held.size() - 1; index >= 0; index--)
                if (drained_of(held[index]) <= edge_number - SLACK) begin
                    held.delete(index);
                    held_sure.delete(index);
                end

            foreach (upper[index]) begin
                upper[index] = 0;
                lower[index] = 0;
            end
            held_upper = 0;
            held_lower = 0;
            foreach (live[index]) begin
                upper[req[live[index]].client]++;
                if (sure[index] && latest < NEVER && release_of(live[index]) > latest + 1)
                    lower[req[live[index]].client]++;
                if (req[live[index]].page == req[id].page) begin
                    if (finish_of(live[index]) > edge_number - SLACK)
                        held_upper = 1;
                    if (sure[index] && latest < NEVER && finish_of(live[index]) > latest + 1)
                        held_lower = 1;
                end
            end
            shared_upper = 0;
            shared_lower = 0;
            foreach (upper[index]) begin
                if (upper[index] > 1)
                    shared_upper += upper[index] - 1;
                if (lower[index] > 1)
                    shared_lower += lower[index] - 1;
            end
            other_upper = held.size() > 0;
            other_lower = 0;
            foreach (held[index])
                if (held_sure[index] && latest < NEVER && drained_of(held[index]) > latest + 1)
                    other_lower = 1;

            maybe = at_reset && req[id].status < 0;
            if (req[id].status == ST_RETRY) begin
                if (!((upper[client] >= 1 && shared_upper >= SHARED_ENTRIES)
                        || (req[id].op == OP_WRITE && held_upper && other_upper)))
                    fail($sformatf("%s answered RETRY with %0d of its own and %0d shared entries in use, held %0b, another held %0b",
                                   describe(id), upper[client], shared_upper, held_upper, other_upper));
            end else if (admitted(id) || maybe) begin
                if (admitted(id)) begin
                    if (lower[client] >= 1 && shared_lower >= SHARED_ENTRIES)
                        fail($sformatf("%s admitted with %0d of its own and %0d shared entries in use", describe(id),
                                       lower[client], shared_lower));
                    if (req[id].op == OP_WRITE && held_lower && other_lower)
                        fail($sformatf("%s admitted as a second held write-back", describe(id)));
                end
                live.push_back(id);
                sure.push_back(admitted(id) || req[id].command >= 0);
                if (req[id].op == OP_WRITE && held_upper) begin
                    held.push_back(id);
                    held_sure.push_back(held_lower && admitted(id));
                end
            end
        end
    endfunction

    function automatic bit wrote(int id);
        if (req[id].op != OP_WRITE)
            return 0;
        if (req[id].status == ST_OK || req[id].status == ST_CTRL)
            return 1;
        return req[id].status < 0 && req[id].command >= 0 && !req[id].length_error;
    endfunction

    function automatic void check_data();
        foreach (page_requests[page]) begin
            int expected;
            expected = epoch_base.exists(page) ? epoch_base[page] : 0;
            for (int index = 0; index < page_requests[page].size(); index++) begin
                int id;
                id = page_requests[page][index];
                if (id < epoch_req)
                    continue;
                if (wrote(id))
                    expected = req[id].version;
                if (req[id].op == OP_READ && admitted(id) && req[id].command >= 0
                        && cmd[req[id].command].snapshot != expected)
                    fail($sformatf("%s returned version %0d of the page, expected %0d", describe(id),
                                   cmd[req[id].command].snapshot, expected));
            end
        end
    endfunction

    function automatic void check_order();
        int last_read[longint];
        int last_write[int];
        for (int index = epoch_cmd; index < cmd.size(); index++) begin
            int     id;
            longint key;
            id = cmd[index].request;
            if (id < 0)
                continue;
            if (cmd[index].write) begin
                if (last_write.exists(cmd[index].page) && last_write[cmd[index].page] > id)
                    fail($sformatf("write of %s sent before that of the earlier request %0d", describe(id), last_write[cmd[index].page]));
                last_write[cmd[index].page] = id;
            end else begin
                key = longint'(req[id].client) * 2 + cmd[index].sc;
                if (last_read.exists(key) && last_read[key] > id)
                    fail($sformatf("read of %s sent before that of the earlier request %0d", describe(id), last_read[key]));
                last_read[key] = id;
            end
        end
    endfunction

    function automatic void check_epoch(bit at_reset);
        if (!at_reset) begin
            for (int id = epoch_req; id < req.size(); id++)
                if (req[id].status < 0)
                    fail($sformatf("%s never completed", describe(id)));
            for (int index = epoch_cmd; index < cmd.size(); index++)
                if (cmd[index].request < 0)
                    fail($sformatf("command %0d (page %0d tag %0d) belongs to no completed request", index, cmd[index].page, cmd[index].tag));
        end
        check_data();
        check_order();
        check_admission(at_reset);
    endfunction

    // Called by the bench once all traffic has completed.
    function automatic void final_check();
        check_epoch(0);
    endfunction

    // A read command whose completion has not been sent yet is matched to
    // the only read of its page in the epoch, so rounds can be checked while
    // responses are held. Returns -1 where the page has several reads.
    function automatic int request_of(int id);
        int found;
        if (cmd[id].request >= 0)
            return cmd[id].request;
        if (cmd[id].write || !page_requests.exists(cmd[id].page))
            return -1;
        found = -1;
        for (int index = 0; index < page_requests[cmd[id].page].size(); index++) begin
            int candidate;
            candidate = page_requests[cmd[id].page][index];
            if (candidate < epoch_req || req[candidate].op != OP_READ)
                continue;
            if (found >= 0)
                return -1;
            found = candidate;
        end
        return found;
    endfunction

    // ------------------------------------------------------------------------
    // Round-robin order of the reads issued on one subchannel from from_edge
    // on, every read of the window having been queued before it. The first
    // run may be the rest of a turn, so it only sets the starting client.
    // Returns the number of runs checked, and those of focus in focus_runs.
    // ------------------------------------------------------------------------
    function automatic int check_rounds(int sc, int from_edge, int focus, output int focus_runs);
        int issue_order[$];
        int remaining[CLIENTS];
        int index;
        int runs;
        int previous;

        focus_runs = 0;
        foreach (remaining[client])
            remaining[client] = 0;
        for (int id = epoch_cmd; id < cmd.size(); id++)
            if (cmd[id].sc == sc && !cmd[id].write && cmd[id].edge_number >= from_edge && request_of(id) >= 0) begin
                if (req[request_of(id)].header_edge >= from_edge)
                    fail($sformatf("round check: %s arrived inside the window", describe(request_of(id))));
                issue_order.push_back(req[request_of(id)].client);
                remaining[req[request_of(id)].client]++;
            end

        index    = 0;
        runs     = 0;
        previous = -1;
        while (index < issue_order.size()) begin
            int client;
            int length;
            int backlogged;
            int expected_client;

            client = issue_order[index];
            length = 0;
            while (index + length < issue_order.size() && issue_order[index + length] == client)
                length++;

            backlogged = 0;
            foreach (remaining[other])
                if (remaining[other] > 0)
                    backlogged++;
            if (backlogged < 2)
                break;

            if (previous >= 0) begin
                expected_client = -1;
                for (int step = 1; step <= CLIENTS; step++)
                    if (remaining[(previous + step) % CLIENTS] > 0) begin
                        expected_client = (previous + step) % CLIENTS;
                        break;
                    end
                if (client != expected_client)
                    fail($sformatf("round on subchannel %0d served client %0d after client %0d, expected client %0d",
                                   sc, client, previous, expected_client));
                if (length != ((weight[client] < remaining[client]) ? weight[client] : remaining[client]))
                    fail($sformatf("round on subchannel %0d served client %0d (weight %0d, %0d queued) %0d reads in a turn",
                                   sc, client, weight[client], remaining[client], length));
                runs++;
                if (client == focus)
                    focus_runs++;
            end
            remaining[client] -= length;
            previous = client;
            index += length;
        end
        return runs;
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------
    function automatic void start_reset(int now);
        if (reset_seen)
            check_epoch(1);
        if (trace)
            $display("TRACE %0d reset", now);
        reset_seen   = 1;
        in_reset     = 1;
        reset_edge   = now;
        release_edge = -1;
        resets++;

        epoch++;
        epoch_req = req.size();
        epoch_cmd = cmd.size();
        foreach (memory_version[page])
            epoch_base[page] = memory_version[page];
        by_client_tag.delete();
        by_marker.delete();
        by_version.delete();
        response_data.delete();
        response_error.delete();
        foreach (tag_owner[tag]) begin
            tag_owner[tag] = -1;
            tag_last[tag]  = -1;
        end
        data_queue[0].delete();
        data_queue[1].delete();
        awaiting_command.delete();
        foreach (weight[client])
            weight[client] = 1;
        in_packet      = 0;
        in_completion  = 0;
        egress_waiting = 0;
        last_local     = req.size();
    endfunction

    // Outputs that must stay low from cycle 1 of reset until it ends
    function automatic void check_reset_outputs(int now);
        if (now < reset_edge + 2)
            return;
        if (release_edge >= 0 && now >= release_edge + 1 && ing_tready === 1'b1) begin
            in_reset  = 0;
            reset_end = now - 1;
            if (trace)
                $display("TRACE %0d reset ended in cycle %0d", now, reset_end);
            return;
        end
        if ({ing_tready, egr_tvalid, sc0_cmd_valid, sc1_cmd_valid, sc0_wd_valid, sc1_wd_valid,
             sc0_rsp_credit, sc1_rsp_credit} !== '0)
            fail($sformatf("in cycle %0d of reset an output is not low (ready %b, egress %b, cmd %b%b, wd %b%b, credit %b%b)",
                           now - 1 - reset_edge, ing_tready, egr_tvalid, sc0_cmd_valid, sc1_cmd_valid, sc0_wd_valid,
                           sc1_wd_valid, sc0_rsp_credit, sc1_rsp_credit));
        if (release_edge >= 0 && now >= release_edge + RESET_END + 1) begin
            fail($sformatf("reset released at edge %0d has not ended by cycle r+%0d", release_edge, RESET_END));
            in_reset  = 0;
            reset_end = now - 1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // One edge
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        int now;
        now = cycle;

        if (!rst_n && !in_reset)
            start_reset(now);
        else if (!rst_n && release_edge >= 0)
            start_reset(now);
        if (rst_n && in_reset && release_edge < 0)
            release_edge = now;

        if (in_reset) begin
            check_reset_outputs(now);
        end
        if (!in_reset && reset_seen) begin
            if ($isunknown({ing_tready, egr_tvalid}))
                fail("ing_tready or egr_tvalid unknown");

            // egress beat held until taken
            if (egress_waiting && (egr_tvalid !== 1'b1 || egr_tdata !== held_data || egr_tuser !== held_user || egr_tlast !== held_last))
                fail("egress beat changed or withdrawn before it was taken");
            egress_waiting = egr_tvalid === 1'b1 && egr_tready !== 1'b1;
            held_data      = egr_tdata;
            held_user      = egr_tuser;
            held_last      = egr_tlast;

            if (ing_tvalid === 1'b1 && ing_tready === 1'b1)
                ingress_beat(now);
            if (sc0_cmd_valid === 1'b1)
                command_beat(0, now, sc0_cmd_write, sc0_cmd_page, sc0_cmd_tag);
            if (sc1_cmd_valid === 1'b1)
                command_beat(1, now, sc1_cmd_write, sc1_cmd_page, sc1_cmd_tag);
            if (egr_tvalid === 1'b1 && egr_tready === 1'b1) begin
                if ($isunknown({egr_tdata, egr_tuser, egr_tlast}))
                    fail("egress beat has unknown bits");
                completion_beat_in(now);
            end
            if (sc0_wd_valid === 1'b1)
                data_beat(0, now, sc0_wd_data, sc0_wd_poison);
            if (sc1_wd_valid === 1'b1)
                data_beat(1, now, sc1_wd_data, sc1_wd_poison);
            if (sc0_rsp_valid === 1'b1)
                response_beat_in(0, now, sc0_rsp_data, sc0_rsp_tag, sc0_rsp_last, sc0_rsp_write, sc0_rsp_error);
            if (sc1_rsp_valid === 1'b1)
                response_beat_in(1, now, sc1_rsp_data, sc1_rsp_tag, sc1_rsp_last, sc1_rsp_write, sc1_rsp_error);
        end
    end

endmodule
