// ============================================================================
// boxfish_mte_tb.sv
// Self-checking top-level testbench of the engine
// ============================================================================

module boxfish_mte_tb;

    import mte_tb_pkg::*;

    // ========================================================================
    // Clock, reset and cycle count
    // ========================================================================
    real  period_ns = 1.25;
    logic clk       = 1'b0;
    logic rst_n     = 1'b0;
    int   cycle     = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // ========================================================================
    // Ports
    // ========================================================================
    logic         ing_tvalid = 1'b0;
    logic         ing_tready;
    logic [255:0] ing_tdata  = '0;
    logic [63:0]  ing_tuser  = '0;
    logic         ing_tlast  = 1'b0;

    logic         egr_tvalid;
    logic         egr_tready = 1'b0;
    logic [255:0] egr_tdata;
    logic [63:0]  egr_tuser;
    logic         egr_tlast;

    logic         sc0_cmd_valid;
    logic         sc0_cmd_write;
    logic [27:0]  sc0_cmd_page;
    logic [7:0]   sc0_cmd_tag;
    logic         sc0_cmd_credit;
    logic         sc0_wd_valid;
    logic [255:0] sc0_wd_data;
    logic         sc0_wd_last;
    logic         sc0_wd_poison;
    logic         sc0_wd_credit;
    logic         sc0_rsp_valid;
    logic [255:0] sc0_rsp_data;
    logic [7:0]   sc0_rsp_tag;
    logic         sc0_rsp_last;
    logic         sc0_rsp_write;
    logic         sc0_rsp_error;
    logic         sc0_rsp_credit;

    logic         sc1_cmd_valid;
    logic         sc1_cmd_write;
    logic [27:0]  sc1_cmd_page;
    logic [7:0]   sc1_cmd_tag;
    logic         sc1_cmd_credit;
    logic         sc1_wd_valid;
    logic [255:0] sc1_wd_data;
    logic         sc1_wd_last;
    logic         sc1_wd_poison;
    logic         sc1_wd_credit;
    logic         sc1_rsp_valid;
    logic [255:0] sc1_rsp_data;
    logic [7:0]   sc1_rsp_tag;
    logic         sc1_rsp_last;
    logic         sc1_rsp_write;
    logic         sc1_rsp_error;
    logic         sc1_rsp_credit;

    logic         scan_en    = 1'b0;
    logic [7:0]   scan_in    = '0;
    logic [7:0]   scan_out;

    // ========================================================================
    // Design, controllers and model
    // ========================================================================
    boxfish_mte dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ing_tvalid     (ing_tvalid),
        .ing_tready     (ing_tready),
        .ing_tdata      (ing_tdata),
        .ing_tuser      (ing_tuser),
        .ing_tlast      (ing_tlast),
        .egr_tvalid     (egr_tvalid),
        .egr_tready     (egr_tready),
        .egr_tdata      (egr_tdata),
        .egr_tuser      (egr_tuser),
        .egr_tlast      (egr_tlast),
        .sc0_cmd_valid  (sc0_cmd_valid),
        .sc0_cmd_write  (sc0_cmd_write),
        .sc0_cmd_page   (sc0_cmd_page),
        .sc0_cmd_tag    (sc0_cmd_tag),
        .sc0_cmd_credit (sc0_cmd_credit),
        .sc0_wd_valid   (sc0_wd_valid),
        .sc0_wd_data    (sc0_wd_data),
        .sc0_wd_last    (sc0_wd_last),
        .sc0_wd_poison  (sc0_wd_poison),
        .sc0_wd_credit  (sc0_wd_credit),
        .sc0_rsp_valid  (sc0_rsp_valid),
        .sc0_rsp_data   (sc0_rsp_data),
        .sc0_rsp_tag    (sc0_rsp_tag),
        .sc0_rsp_last   (sc0_rsp_last),
        .sc0_rsp_write  (sc0_rsp_write),
        .sc0_rsp_error  (sc0_rsp_error),
        .sc0_rsp_credit (sc0_rsp_credit),
        .sc1_cmd_valid  (sc1_cmd_valid),
        .sc1_cmd_write  (sc1_cmd_write),
        .sc1_cmd_page   (sc1_cmd_page),
        .sc1_cmd_tag    (sc1_cmd_tag),
        .sc1_cmd_credit (sc1_cmd_credit),
        .sc1_wd_valid   (sc1_wd_valid),
        .sc1_wd_data    (sc1_wd_data),
        .sc1_wd_last    (sc1_wd_last),
        .sc1_wd_poison  (sc1_wd_poison),
        .sc1_wd_credit  (sc1_wd_credit),
        .sc1_rsp_valid  (sc1_rsp_valid),
        .sc1_rsp_data   (sc1_rsp_data),
        .sc1_rsp_tag    (sc1_rsp_tag),
        .sc1_rsp_last   (sc1_rsp_last),
        .sc1_rsp_write  (sc1_rsp_write),
        .sc1_rsp_error  (sc1_rsp_error),
        .sc1_rsp_credit (sc1_rsp_credit),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    mte_tb_controller #(.INDEX(0)) u_sc0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .cycle      (cycle),
        .cmd_valid  (sc0_cmd_valid),
        .cmd_write  (sc0_cmd_write),
        .cmd_page   (sc0_cmd_page),
        .cmd_tag    (sc0_cmd_tag),
        .cmd_credit (sc0_cmd_credit),
        .wd_valid   (sc0_wd_valid),
        .wd_data    (sc0_wd_data),
        .wd_last    (sc0_wd_last),
        .wd_poison  (sc0_wd_poison),
        .wd_credit  (sc0_wd_credit),
        .rsp_valid  (sc0_rsp_valid),
        .rsp_data   (sc0_rsp_data),
        .rsp_tag    (sc0_rsp_tag),
        .rsp_last   (sc0_rsp_last),
        .rsp_write  (sc0_rsp_write),
        .rsp_error  (sc0_rsp_error),
        .rsp_credit (sc0_rsp_credit)
    );

    mte_tb_controller #(.INDEX(1)) u_sc1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .cycle      (cycle),
        .cmd_valid  (sc1_cmd_valid),
        .cmd_write  (sc1_cmd_write),
        .cmd_page   (sc1_cmd_page),
        .cmd_tag    (sc1_cmd_tag),
        .cmd_credit (sc1_cmd_credit),
        .wd_valid   (sc1_wd_valid),
        .wd_data    (sc1_wd_data),
        .wd_last    (sc1_wd_last),
        .wd_poison  (sc1_wd_poison),
        .wd_credit  (sc1_wd_credit),
        .rsp_valid  (sc1_rsp_valid),
        .rsp_data   (sc1_rsp_data),
        .rsp_tag    (sc1_rsp_tag),
        .rsp_last   (sc1_rsp_last),
        .rsp_write  (sc1_rsp_write),
        .rsp_error  (sc1_rsp_error),
        .rsp_credit (sc1_rsp_credit)
    );

    mte_ref_model u_model (
        .clk            (clk),
        .rst_n          (rst_n),
        .cycle          (cycle),
        .ing_tvalid     (ing_tvalid),
        .ing_tready     (ing_tready),
        .ing_tdata      (ing_tdata),
        .ing_tuser      (ing_tuser),
        .ing_tlast      (ing_tlast),
        .egr_tvalid     (egr_tvalid),
        .egr_tready     (egr_tready),
        .egr_tdata      (egr_tdata),
        .egr_tuser      (egr_tuser),
        .egr_tlast      (egr_tlast),
        .sc0_cmd_valid  (sc0_cmd_valid),
        .sc0_cmd_write  (sc0_cmd_write),
        .sc0_cmd_page   (sc0_cmd_page),
        .sc0_cmd_tag    (sc0_cmd_tag),
        .sc0_wd_valid   (sc0_wd_valid),
        .sc0_wd_data    (sc0_wd_data),
        .sc0_wd_poison  (sc0_wd_poison),
        .sc0_rsp_valid  (sc0_rsp_valid),
        .sc0_rsp_data   (sc0_rsp_data),
        .sc0_rsp_tag    (sc0_rsp_tag),
        .sc0_rsp_last   (sc0_rsp_last),
        .sc0_rsp_write  (sc0_rsp_write),
        .sc0_rsp_error  (sc0_rsp_error),
        .sc0_rsp_credit (sc0_rsp_credit),
        .sc1_cmd_valid  (sc1_cmd_valid),
        .sc1_cmd_write  (sc1_cmd_write),
        .sc1_cmd_page   (sc1_cmd_page),
        .sc1_cmd_tag    (sc1_cmd_tag),
        .sc1_wd_valid   (sc1_wd_valid),
        .sc1_wd_data    (sc1_wd_data),
        .sc1_wd_poison  (sc1_wd_poison),
        .sc1_rsp_valid  (sc1_rsp_valid),
        .sc1_rsp_data   (sc1_rsp_data),
        .sc1_rsp_tag    (sc1_rsp_tag),
        .sc1_rsp_last   (sc1_rsp_last),
        .sc1_rsp_write  (sc1_rsp_write),
        .sc1_rsp_error  (sc1_rsp_error),
        .sc1_rsp_credit (sc1_rsp_credit)
    );

    // ========================================================================
    // Result
    // ========================================================================
    string test_name   = "workload";
    string then_name   = "";
    int    seed        = 1;
    int    errors      = 0;
    int    cycle_limit = 200000;
    int    first_error = -1;

    // Own generators, one a process, so that +seed gives the same traffic in
    // any simulator whatever order it runs the processes of one edge
    localparam int TEST_STREAM    = 0;
    localparam int DRIVER_STREAM  = 1;
    localparam int EGRESS_STREAM  = 2;
    localparam int TRAFFIC_STREAM = 3;

    int unsigned random_state[4] = '{32'h2545_F491, 32'h9E37_79B9, 32'h85EB_CA6B, 32'hC2B2_AE35};

    function automatic int draw(int stream, int maximum, int minimum = 0);
        int unsigned state;
        state = random_state[stream];
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        random_state[stream] = state;
        return minimum + int'(state % (maximum - minimum + 1));
    endfunction

    function automatic int random_range(int maximum, int minimum = 0);
        return draw(TEST_STREAM, maximum, minimum);
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= 10)
            $display("ERROR cycle %0d: bench: %s", cycle, message);
    endfunction

    function automatic int total_errors();
        return errors + u_model.errors + u_sc0.errors + u_sc1.errors;
    endfunction

    task automatic finish_run();
        if (total_errors() == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors, test %s)", total_errors(), test_name);
            $error("test %s failed", test_name);
        end
        $finish;
    endtask

    // Stop shortly after the first error unless +keep_going asks for all of them.
    bit keep_going = 0;

    always @(posedge clk) begin
        if (total_errors() > 0 && first_error < 0)
            first_error = cycle;
        if (first_error >= 0 && cycle > first_error + 200 && !keep_going)
            finish_run();
        if (cycle > cycle_limit) begin
            fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
            finish_run();
        end
    end

    // ========================================================================
    // Clients and ingress driver
    // ========================================================================
    typedef struct {
        int op;
        int client;
        int tag;
        int page;
        int weight;
        int beats;
        int version;
        int not_before;
        bit resend;
    } packet_t;

    packet_t client_queue[CLIENTS][$];
    packet_t in_flight[longint];
    int      outstanding[CLIENTS];
    int      retries[CLIENTS];
    int      wb_pending[longint];
    int      next_tag[CLIENTS];
    int      next_version     = 1;
    int      next_page        = 1000;
    int      client_limit     = 4;
    int      pick_pointer     = 0;
    int      ingress_gap      = 0;
    int      backoff_min      = 16;
    int      backoff_max      = 64;

    packet_t current;
    bit      sending          = 0;
    int      beat_index       = 0;
    int      presented_beat   = -1;
    int      ingress_beats    = 0;
    int      egress_beats     = 0;
    int      completions      = 0;
    int      last_progress    = 0;
    int      status_count[8];

    initial begin
        foreach (outstanding[client]) begin
            outstanding[client] = 0;
            retries[client]     = 0;
            next_tag[client]    = 0;
        end
        foreach (status_count[status])
            status_count[status] = 0;
    end

    function automatic int queued();
        int total;
        total = 0;
        foreach (client_queue[client])
            total += client_queue[client].size();
        return total;
    endfunction

    function automatic int in_progress();
        int total;
        total = 0;
        foreach (outstanding[client])
            total += outstanding[client];
        return total;
    endfunction

    function automatic int fresh_page(int sc);
        next_page++;
        return next_page * 2 + sc;
    endfunction

    function automatic int enqueue(int op, int client, int page, int beats = 1, int weight = 0, int not_before = 0);
        packet_t packet;
        packet.op         = op;
        packet.client     = client;
        packet.tag        = next_tag[client];
        packet.page       = page;
        packet.weight     = weight;
        packet.beats      = beats;
        packet.version    = (op == OP_WRITE) ? next_version : 0;
        packet.not_before = (not_before > cycle) ? not_before : cycle + 1;
        packet.resend     = 0;
        next_tag[client]  = (next_tag[client] + 1) % 65536;
        if (op == OP_WRITE)
            next_version++;
        client_queue[client].push_back(packet);
        return packet.tag;
    endfunction

    function automatic void read(int client, int page, int not_before = 0);
        void'(enqueue(OP_READ, client, page, 1, 0, not_before));
    endfunction

    function automatic void write(int client, int page, int beats = PAGE_BEATS, int not_before = 0);
        void'(enqueue(OP_WRITE, client, page, beats, 0, not_before));
    endfunction

    function automatic void configure(int client, int weight, int beats = 1);
        void'(enqueue(OP_CONFIG, client, 0, beats, weight));
    endfunction

    // A client never sends to a page while its own write-back to that page
    // is outstanding or waiting to be sent again.
    function automatic bit sendable(packet_t packet);
        longint key;
        if (packet.not_before > cycle)
            return 0;
        if (client_limit > 0 && outstanding[packet.client] >= client_limit)
            return 0;
        if (packet.op != OP_READ && packet.op != OP_WRITE)
            return 1;
        if (packet.op == OP_WRITE && packet.resend)
            return 1;
        key = client_page_key(packet.client, packet.page);
        return !(wb_pending.exists(key) && wb_pending[key] > 0);
    endfunction

    function automatic bit pick(output packet_t packet);
        for (int step = 0; step < CLIENTS; step++) begin
            int client;
            client = (pick_pointer + step) % CLIENTS;
            if (client_queue[client].size() > 0 && sendable(client_queue[client][0])) begin
                packet       = client_queue[client].pop_front();
                pick_pointer = (client + 1) % CLIENTS;
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic void header_sent(packet_t packet);
        longint key;
        outstanding[packet.client]++;
        in_flight[client_tag_key(packet.client, packet.tag)] = packet;
        if (packet.op == OP_WRITE && !packet.resend) begin
            key = client_page_key(packet.client, packet.page);
            wb_pending[key] = wb_pending.exists(key) ? wb_pending[key] + 1 : 1;
        end
    endfunction

    // A packet whose header was not yet taken stays queued.
    function automatic void drop_clients();
        if (sending && beat_index == 0)
            client_queue[current.client].push_front(current);
        in_flight.delete();
        wb_pending.delete();
        foreach (outstanding[client])
            outstanding[client] = 0;
        sending = 0;
    endfunction

    // Transfers at the edge after the first reset edge are void as well.
    bit reset_previous = 1'b1;

    always @(posedge clk)
        reset_previous <= !rst_n;

    always @(posedge clk) begin
        if (!rst_n || reset_previous) begin
            drop_clients();
        end else if (ing_tvalid && ing_tready) begin
            ingress_beats++;
            if (beat_index == 0)
                header_sent(current);
            beat_index++;
            if (beat_index == current.beats)
                sending = 0;
        end

        // a beat stays on the port until it is taken
        if (!(ing_tvalid && !ing_tready && rst_n && !reset_previous)) begin
            if (!sending && pick(current)) begin
                sending    = 1;
                beat_index = 0;
            end
            if (sending && !(ingress_gap > 0 && draw(DRIVER_STREAM, 999) < ingress_gap)) begin
                ing_tvalid     <= 1'b1;
                ing_tlast      <= (beat_index == current.beats - 1);
                ing_tuser      <= (beat_index == 0) ? request_header(current.op, current.client, current.tag, current.page,
                                                                     current.weight, 4'($urandom)) : 64'({$urandom, $urandom});
                ing_tdata      <= (current.op == OP_WRITE && beat_index < PAGE_BEATS)
                                  ? page_beat(current.page, current.version, beat_index) : random_word256();
                presented_beat <= beat_index;
            end else begin
                ing_tvalid     <= 1'b0;
                ing_tlast      <= 1'($urandom);
                ing_tuser      <= 64'({$urandom, $urandom});
                ing_tdata      <= random_word256();
                presented_beat <= -1;
            end
        end
    end

    // ========================================================================
    // Completions seen by the clients
    // ========================================================================
    bit in_egress = 0;

    function automatic void completed(int client, int tag, int status);
        longint  key;
        packet_t packet;
        key = client_tag_key(client, tag);
        completions++;
        last_progress = cycle;
        status_count[status]++;
        if (!in_flight.exists(key))
            return;
        packet = in_flight[key];
        in_flight.delete(key);
        outstanding[client]--;
        if (status == ST_RETRY) begin
            retries[client]++;
            packet.tag        = next_tag[client];
            next_tag[client]  = (next_tag[client] + 1) % 65536;
            packet.resend     = 1;
            packet.not_before = cycle + draw(EGRESS_STREAM, backoff_max, backoff_min);
            if (packet.op == OP_WRITE) begin
                packet.version = next_version;
                next_version++;
            end
            client_queue[client].push_front(packet);
        end else if (packet.op == OP_WRITE) begin
            wb_pending[client_page_key(client, packet.page)]--;
        end
    endfunction

    int  egress_ready_permille = 1000;
    bit  egress_hold           = 0;

    always @(posedge clk) begin
        egr_tready <= !egress_hold && (egress_ready_permille >= 1000 || draw(EGRESS_STREAM, 999) < egress_ready_permille);
        if (!rst_n || reset_previous) begin
            in_egress = 0;
        end else if (egr_tvalid === 1'b1 && egr_tready === 1'b1) begin
            egress_beats++;
            if (!in_egress)
                completed(int'(egr_tuser[10:5]), int'(egr_tuser[26:11]), int'(egr_tuser[4:2]));
            in_egress = egr_tlast !== 1'b1;
        end
    end

    // ========================================================================
    // Controller settings
    // ========================================================================
    task automatic ideal_links();
        u_sc0.cmd_credit_delay = 0;   u_sc1.cmd_credit_delay = 0;
        u_sc0.cmd_credit_hold  = 0;   u_sc1.cmd_credit_hold  = 0;
        u_sc0.wd_credit_delay  = 0;   u_sc1.wd_credit_delay  = 0;
        u_sc0.wd_credit_hold   = 0;   u_sc1.wd_credit_hold   = 0;
        u_sc0.latency_min      = 0;   u_sc1.latency_min      = 0;
        u_sc0.latency_max      = 0;   u_sc1.latency_max      = 0;
        u_sc0.random_order     = 0;   u_sc1.random_order     = 0;
        u_sc0.acks_first       = 0;   u_sc1.acks_first       = 0;
        u_sc0.stall            = 0;   u_sc1.stall            = 0;
        u_sc0.hold_reads       = 0;   u_sc1.hold_reads       = 0;
        u_sc0.refresh_period   = 0;   u_sc1.refresh_period   = 0;
        u_sc0.turnaround       = 0;   u_sc1.turnaround       = 0;
        u_sc0.hold_until.delete();    u_sc1.hold_until.delete();
        u_sc0.read_error_permille  = 0;   u_sc1.read_error_permille  = 0;
        u_sc0.first_error_permille = 0;   u_sc1.first_error_permille = 0;
        u_sc0.write_error_permille = 0;   u_sc1.write_error_permille = 0;
    endtask

    task automatic rough_links(int latency, int refresh, int turnaround, int credit_delay);
        u_sc0.latency_min      = 0;            u_sc1.latency_min      = 0;
        u_sc0.latency_max      = latency;      u_sc1.latency_max      = latency;
        u_sc0.random_order     = 1;            u_sc1.random_order     = 1;
        u_sc0.refresh_period   = refresh;      u_sc1.refresh_period   = refresh + 700;
        u_sc0.turnaround       = turnaround;   u_sc1.turnaround       = turnaround;
        u_sc0.cmd_credit_delay = credit_delay; u_sc1.cmd_credit_delay = credit_delay;
        u_sc0.wd_credit_delay  = credit_delay; u_sc1.wd_credit_delay  = credit_delay;
    endtask

    task automatic hold_page(int page, int release_at);
        if (page % 2 == 0)
            u_sc0.hold_until[page] = release_at;
        else
            u_sc1.hold_until[page] = release_at;
    endtask

    // ========================================================================
    // Test helpers
    // ========================================================================
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_quiet(int limit = 20000);
        int start;
        start = cycle;
        while (queued() > 0 || sending || in_progress() > 0) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("traffic still in progress after %0d cycles (%0d queued, %0d outstanding)", limit, queued(),
                               in_progress()));
                finish_run();
            end
        end
        wait_cycles(4);
    endtask

    task automatic wait_sent(int limit = 20000);
        int start;
        start = cycle;
        while (queued() > 0 || sending) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("ingress still busy after %0d cycles", limit));
                finish_run();
            end
        end
    endtask

    // Reset is driven at falling edges, so that every simulator samples it at
    // the next rising edge whatever order it runs the processes of one edge.
    task automatic reset_engine(int length);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
    endtask

    function automatic int last_request();
        return u_model.req.size() - 1;
    endfunction

    function automatic int command_edge(int id);
        if (u_model.req[id].command < 0)
            return -1;
        return u_model.cmd[u_model.req[id].command].edge_number;
    endfunction

    function automatic int finish_edge(int id);
        if (u_model.req[id].command < 0)
            return -1;
        return u_model.cmd[u_model.req[id].command].finish_edge;
    endfunction

    function automatic int find_request(int client, int page, int op, int from);
        for (int id = u_model.req.size() - 1; id >= from; id--)
            if (u_model.req[id].client == client && u_model.req[id].page == page && u_model.req[id].op == op)
                return id;
        return -1;
    endfunction

    function automatic int data_beats(int sc);
        return (sc == 0) ? u_sc0.data_beats : u_sc1.data_beats;
    endfunction

    function automatic int read_commands(int sc);
        return (sc == 0) ? u_sc0.read_commands : u_sc1.read_commands;
    endfunction

    task automatic hold_credits(int sc, bit hold);
        if (sc == 0)
            u_sc0.cmd_credit_hold = hold;
        else
            u_sc1.cmd_credit_hold = hold;
    endtask

    task automatic hold_read_responses(bit hold);
        u_sc0.hold_reads = hold;
        u_sc1.hold_reads = hold;
    endtask

    // Waits until the headers of every queued packet have been taken.
    task automatic wait_headers(int limit, string what);
        int start;
        start = cycle;
        while ((queued() > 0 || sending) && cycle - start <= limit)
            @(posedge clk);
        if (queued() > 0 || sending)
            fail($sformatf("%s: ingress still busy after %0d cycles (%0d queued)", what, limit, queued()));
    endtask

    // Waits until the read commands of a subchannel reach count.
    task automatic wait_read_commands(int sc, int count, int limit, string what);
        int start;
        start = cycle;
        while (read_commands(sc) < count && cycle - start <= limit)
            @(posedge clk);
        wait_cycles(20);
        if (read_commands(sc) != count)
            fail($sformatf("%s: %0d read commands on subchannel %0d, expected %0d", what, read_commands(sc), sc, count));
    endtask

    // Drops every queued packet and resets the engine, so that requests
    // held at the controllers are lost with no completion.
    task automatic discard_by_reset();
        foreach (client_queue[client])
            client_queue[client].delete();
        reset_engine(2);
        ideal_links();
        wait_cycles(RESET_END + 4);
    endtask

    task automatic wait_data(int sc, int beats);
        int start;
        start = cycle;
        while (data_beats(sc) < beats) begin
            @(posedge clk);
            if (cycle - start > 2000) begin
                fail($sformatf("write data on subchannel %0d stopped at beat %0d of %0d", sc, data_beats(sc), beats));
                finish_run();
            end
        end
    endtask

    // Waits for a request to complete, at most limit cycles after its header.
    task automatic await_completion(int client, int page, int op, int first, int limit, output int id);
        int start;
        start = cycle;
        forever begin
            @(posedge clk);
            id = find_request(client, page, op, first);
            if (id >= 0 && u_model.req[id].status >= 0)
                return;
            if (id < 0 && cycle - start > limit) begin
                fail($sformatf("request of client %0d to page %0d not sent %0d cycles after it was queued", client, page, limit));
                return;
            end
            if (id >= 0 && cycle - u_model.req[id].header_edge > limit) begin
                fail($sformatf("%s not completed %0d cycles after its header", u_model.describe(id), limit));
                return;
            end
        end
    endtask

    function automatic void expect_version(int id, int version, string what);
        if (id < 0 || u_model.req[id].command < 0)
            fail($sformatf("%s: the read was lost", what));
        else if (u_model.req[id].status != ST_OK)
            fail($sformatf("%s: %s completed %s", what, u_model.describe(id), status_name(u_model.req[id].status)));
        else if (u_model.cmd[u_model.req[id].command].snapshot != version)
            fail($sformatf("%s: %s returned version %0d of the page, expected %0d", what, u_model.describe(id),
                           u_model.cmd[u_model.req[id].command].snapshot, version));
    endfunction

    // Checks the weighted round on one subchannel. The subchannel's command
    // credits are held while the reads queue up, so the reads all wait in the
    // engine when the round starts; six credits go to a burner client first.
    task automatic round_trial(int sc, int clients[$], int reads, int focus, output int runs, output int focus_runs);
        int from_edge;
        int limit;

        // A read past the table share would be retried into the window.
        if (clients.size() * reads > clients.size() + SHARED_ENTRIES) begin
            fail($sformatf("round trial of %0d reads for %0d clients does not fit the table share", clients.size() * reads,
                           clients.size()));
            finish_run();
        end

        limit        = client_limit;
        client_limit = 0;
        if (sc == 0) u_sc0.cmd_credit_hold = 1; else u_sc1.cmd_credit_hold = 1;
        for (int index = 0; index < CMD_CREDITS - READ_MIN_FREE + 1; index++)
            read(CLIENTS - 1, fresh_page(sc));
        wait_quiet();
        foreach (clients[index])
            for (int count = 0; count < reads; count++)
                read(clients[index], fresh_page(sc));
        wait_sent();
        wait_cycles(40);
        from_edge = cycle;
        if (sc == 0) u_sc0.cmd_credit_hold = 0; else u_sc1.cmd_credit_hold = 0;
        wait_quiet();
        runs = u_model.check_rounds(sc, from_edge, focus, focus_runs);
        client_limit = limit;
    endtask

    // Reads a client can queue when every one of count clients is backlogged
    function automatic int share_of(int count);
        return 1 + SHARED_ENTRIES / count;
    endfunction

    task automatic set_weights(int clients[$], int weights[$]);
        foreach (clients[index])
            configure(clients[index], weights[index]);
        wait_quiet();
        foreach (clients[index])
            if (u_model.weight[clients[index]] != weights[index])
                fail($sformatf("weight of client %0d is %0d after configuration, expected %0d", clients[index],
                               u_model.weight[clients[index]], weights[index]));
    endtask

    // Once all traffic has completed, every entry and every client's reserve
    // is free again. Reads with held responses fill the table to exactly
    // TABLE_DEPTH entries, one more is answered RETRY, and a reset drops them.
    task automatic check_capacity();
        int limit;
        int start_reads;
        int start_retries;
        int first;
        int page;
        int id;
        int start;

        // a read keeps its entry until its last response beat
        start = cycle;
        while ((in_egress || egr_tvalid !== 1'b0 || u_sc0.active || u_sc1.active) && cycle - start <= 2000)
            @(posedge clk);
        wait_cycles(8);

        limit        = client_limit;
        client_limit = 0;
        ideal_links();
        hold_read_responses(1);
        start_reads   = u_sc0.read_commands + u_sc1.read_commands;
        start_retries = status_count[ST_RETRY];
        for (int client = 0; client < CLIENTS; client++)
            read(client, fresh_page(client % 2));
        for (int client = 0; client < SHARED_ENTRIES; client++)
            read(client, fresh_page((client + 1) % 2));
        wait_headers(1000, "table capacity");
        start = cycle;
        while (u_sc0.read_commands + u_sc1.read_commands - start_reads < TABLE_DEPTH && cycle - start <= 1000)
            @(posedge clk);
        wait_cycles(20);
        if (u_sc0.read_commands + u_sc1.read_commands - start_reads != TABLE_DEPTH)
            fail($sformatf("table capacity: %0d of %0d reads admitted after all traffic completed",
                           u_sc0.read_commands + u_sc1.read_commands - start_reads, TABLE_DEPTH));
        if (status_count[ST_RETRY] != start_retries)
            fail("table capacity: a read within the table share was answered RETRY");

        first = u_model.req.size();
        page  = fresh_page(1);
        read(CLIENTS - 1, page);
        await_completion(CLIENTS - 1, page, OP_READ, first, 400, id);
        if (id < 0 || u_model.req[id].status != ST_RETRY)
            fail("table capacity: a read beyond a full table was not answered RETRY");

        discard_by_reset();
        client_limit = limit;
    endtask

    // Random traffic from a set of clients until stop is set.
    bit generate_on    = 0;
    int generate_first = 0;
    int generate_count = CLIENTS;
    int page_pool      = 4096;
    int write_permille = 500;
    int odd_permille   = 0;
    bit alternate      = 1;
    bit next_write[CLIENTS];

    function automatic void odd_packet(int client);
        int choice;
        choice = draw(TRAFFIC_STREAM, 9);
        case (choice)
            0: void'(enqueue(OP_NONE, client, draw(TRAFFIC_STREAM, page_pool - 1), draw(TRAFFIC_STREAM, 2, 1)));
            1: void'(enqueue(OP_READ, client, draw(TRAFFIC_STREAM, page_pool - 1), draw(TRAFFIC_STREAM, 3, 2)));
            2: configure(client, draw(TRAFFIC_STREAM, 8, 1), 2);
            3: configure(client, 0);
            4: configure(client, draw(TRAFFIC_STREAM, 8, 1));
            5: write(client, draw(TRAFFIC_STREAM, page_pool - 1), draw(TRAFFIC_STREAM, PAGE_BEATS - 1, 1));
            6: write(client, draw(TRAFFIC_STREAM, page_pool - 1), draw(TRAFFIC_STREAM, PAGE_BEATS + 20, PAGE_BEATS + 1));
            default: configure(client, draw(TRAFFIC_STREAM, 4, 1));
        endcase
    endfunction

    always @(posedge clk) begin
        if (generate_on) begin
            for (int step = 0; step < generate_count; step++) begin
                int client;
                client = generate_first + step;
                if (client_queue[client].size() == 0) begin
                    if (odd_permille > 0 && draw(TRAFFIC_STREAM, 999) < odd_permille) begin
                        odd_packet(client);
                    end else begin
                        bit is_write;
                        is_write = alternate ? next_write[client] : (draw(TRAFFIC_STREAM, 999) < write_permille);
                        next_write[client] = !next_write[client];
                        if (is_write)
                            write(client, draw(TRAFFIC_STREAM, page_pool - 1));
                        else
                            read(client, draw(TRAFFIC_STREAM, page_pool - 1));
                    end
                end
            end
        end
    end

    // ========================================================================
    // Tests
    // ========================================================================

    // ------------------------------------------------------------------------
    // workload: 64 clients, reads and write-backs, ideal link partners
    // ------------------------------------------------------------------------
    task automatic test_workload();
        int warmup;
        int window;
        int ingress_start;
        int egress_start;
        ideal_links();
        client_limit   = 3;
        alternate      = 1;
        page_pool      = 1 << 16;
        generate_first = 0;
        generate_count = CLIENTS;
        generate_on    = 1;
        warmup = 3000;
        window = 20000;
        wait_cycles(warmup);
        ingress_start = ingress_beats;
        egress_start  = egress_beats;
        wait_cycles(window);
        $display("FIGURE ingress_permille %0d", (ingress_beats - ingress_start) * 1000 / window);
        $display("FIGURE egress_permille %0d", (egress_beats - egress_start) * 1000 / window);
        generate_on = 0;
        wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // latency: one request at a time on both subchannels
    // ------------------------------------------------------------------------
    task automatic test_latency();
        int longest;
        ideal_links();
        longest = 0;
        for (int trial = 0; trial < 16; trial++) begin
            int sc;
            int id;
            int latency;
            sc = (trial / 2) % 2;
            if (trial % 2 == 0)
                read(trial % CLIENTS, fresh_page(sc));
            else
                write(trial % CLIENTS, fresh_page(sc));
            wait_quiet();
            id = last_request();
            latency = command_edge(id) - u_model.req[id].header_edge;
            if (command_edge(id) < 0)
                fail($sformatf("no command seen for request %0d", id));
            if (latency > longest)
                longest = latency;
            wait_cycles(random_range(7));
        end
        $display("FIGURE cmd_latency_cycles %0d", longest);
    endtask

    // ------------------------------------------------------------------------
    // conflict: readers and write-backs of one page, finish races, data order
    // ------------------------------------------------------------------------
    localparam int RACE_SPAN = 16;

    task automatic test_conflict();
        int page;
        int other_page;
        int first;
        int worst;
        int earlier;
        int later;
        int start_beats;
        ideal_links();
        rough_links(60, 0, 0, 0);
        client_limit = 0;

        // readers, a write-back, readers, a write-back, readers
        page = fresh_page(1);
        for (int client = 1; client <= 8; client++)
            read(client, page);
        write(9, page);
        for (int client = 10; client <= 17; client++)
            read(client, page);
        write(18, page);
        for (int client = 19; client <= 22; client++)
            read(client, page);
        wait_quiet();
        if (u_sc1.max_page_readers < 2)
            fail($sformatf("reads of one page never overlapped at the controller (at most %0d)", u_sc1.max_page_readers));

        // a chain on one page from several clients, in a random order of kinds
        page = fresh_page(0);
        for (int step = 0; step < 24; step++) begin
            if (random_range(2) == 0)
                write(30 + step, page);
            else
                read(30 + step, page);
        end
        wait_quiet();

        // read sent right behind a write-back to its page, acknowledgement held
        ideal_links();
        page  = fresh_page(1);
        first = u_model.req.size();
        start_beats = data_beats(1);
        hold_page(page, 32'h7FFF_FFFF);
        write(0, page);
        read(1, page, cycle + 2);
        wait_data(1, start_beats + PAGE_BEATS);
        hold_page(page, cycle + 200);
        wait_quiet();
        earlier = find_request(0, page, OP_WRITE, first);
        later   = find_request(1, page, OP_READ, first);
        if (earlier < 0 || later < 0 || command_edge(earlier) < 0 || command_edge(later) < 0) begin
            fail("read behind a write-back: a request was lost");
        end else begin
            if (u_model.req[later].header_beat != u_model.req[earlier].header_beat + PAGE_BEATS)
                fail("read behind a write-back: the two packets were not sent back to back");
            if (finish_edge(earlier) - u_model.cmd[u_model.req[earlier].command].data_last_edge < 150)
                fail("read behind a write-back: the acknowledgement was not held");
            if (command_edge(later) <= finish_edge(earlier))
                fail($sformatf("read of page %0d issued at edge %0d, before the cycle after the write acknowledgement at edge %0d",
                               page, command_edge(later), finish_edge(earlier)));
            expect_version(later, u_model.req[earlier].version, "read behind a write-back");
        end

        // a read or write-back whose header meets the finish of an earlier
        // request to its page, around the acknowledgement or the last beat
        worst = 0;
        for (int kind = 0; kind < 2; kind++) begin
            bit reached[int];
            for (int offset = -RACE_SPAN; offset <= RACE_SPAN; offset++) begin
                int release_at;
                int finish_at;
                int waited;

                // a read completion leaves before its last response beat
                while (u_sc0.active || u_sc1.active || egr_tvalid)
                    @(posedge clk);

                page  = fresh_page(offset & 1);
                first = u_model.req.size();
                hold_page(page, 32'h7FFF_FFFF);
                start_beats = data_beats(offset & 1);
                if (kind == 0) begin
                    write(2, page);
                    wait_data(offset & 1, start_beats + PAGE_BEATS);
                end else begin
                    read(2, page);
                    wait_cycles(40);
                end
                release_at = cycle + 20;
                finish_at  = (kind == 0) ? release_at : release_at + PAGE_BEATS - 1;
                hold_page(page, release_at);
                if (kind == 0)
                    read(3, page, finish_at + offset - 1);
                else
                    write(3, page, PAGE_BEATS, finish_at + offset - 1);
                await_completion(3, page, (kind == 0) ? OP_READ : OP_WRITE, first, 1000, later);
                wait_quiet();

                earlier = find_request(2, page, (kind == 0) ? OP_WRITE : OP_READ, first);
                if (earlier < 0 || later < 0 || command_edge(later) < 0 || finish_edge(earlier) < 0) begin
                    fail($sformatf("race trial at offset %0d lost a request", offset));
                    continue;
                end
                reached[u_model.req[later].header_edge - finish_edge(earlier)] = 1;
                if (u_model.req[later].status != ST_OK)
                    fail($sformatf("%s at offset %0d completed %s", u_model.describe(later), offset,
                                   status_name(u_model.req[later].status)));
                waited = command_edge(later)
                         - ((finish_edge(earlier) > u_model.req[later].header_edge) ? finish_edge(earlier) : u_model.req[later].header_edge);
                if (waited > worst)
                    worst = waited;
                if (waited > 2 * LATENCY_LIMIT)
                    fail($sformatf("request %0d with header at edge %0d, earlier request finished at edge %0d, command only at edge %0d",
                                   later, u_model.req[later].header_edge, finish_edge(earlier), command_edge(later)));

                // the page holds the data of the write-back
                if (kind == 0) begin
                    expect_version(later, u_model.req[earlier].version, "read around a write acknowledgement");
                end else begin
                    read(4, page);
                    wait_quiet();
                    expect_version(find_request(4, page, OP_READ, first), u_model.req[later].version,
                                   "read after a write-back around a read finish");
                end
            end
            for (int offset = -RACE_SPAN; offset <= RACE_SPAN; offset++)
                if (!reached.exists(offset))
                    fail($sformatf("race sweep of kind %0d put no header %0d cycles from the finish", kind, offset));
        end
        $display("conflict: longest wait after the earlier request finished %0d cycles", worst);

        // Write data follows command order. W1 is admitted first but held
        // behind a read, and W0 to another page of the subchannel is issued
        // before it, with no write-data credit left until both are sent.
        u_sc1.wd_credit_hold = 1;
        start_beats = data_beats(1);
        write(10, fresh_page(1));
        write(11, fresh_page(1));
        wait_data(1, start_beats + WD_CREDITS);
        page       = fresh_page(1);
        other_page = fresh_page(1);
        first      = u_model.req.size();
        hold_page(page, 32'h7FFF_FFFF);
        read(12, page);
        wait_cycles(30);
        write(13, page);
        wait_sent();
        write(14, other_page);
        wait_sent();
        wait_cycles(40);
        hold_page(page, 0);
        wait_cycles(PAGE_BEATS + 60);
        u_sc1.wd_credit_hold = 0;
        wait_quiet();
        earlier = find_request(13, page, OP_WRITE, first);
        later   = find_request(14, other_page, OP_WRITE, first);
        if (earlier < 0 || later < 0 || command_edge(earlier) < 0 || command_edge(later) < 0) begin
            fail("write data order: a write-back was lost");
        end else if (!(command_edge(later) < command_edge(earlier)
                       && u_model.cmd[u_model.req[later].command].data_last_edge > command_edge(earlier))) begin
            fail($sformatf("write data order: held write-back issued at edge %0d, the other at edge %0d with data until edge %0d",
                           command_edge(earlier), command_edge(later), u_model.cmd[u_model.req[later].command].data_last_edge));
        end
        read(15, page);
        read(16, other_page);
        wait_quiet();
        if (earlier >= 0 && later >= 0) begin
            expect_version(find_request(15, page, OP_READ, first), u_model.req[earlier].version, "write data order");
            expect_version(find_request(16, other_page, OP_READ, first), u_model.req[later].version, "write data order");
        end
    endtask

    // ------------------------------------------------------------------------
    // fairness: weighted rounds, and a held client that must not burst later
    // ------------------------------------------------------------------------
    task automatic test_fairness();
        int runs;
        int focus_runs;
        int page;
        int first;
        int held_read;
        int from_edge;
        int backlog;
        int start_reads;
        int start_edge;
        ideal_links();
        client_limit = 0;

        // weights 1 to 4 and 200
        set_weights('{1, 2, 3, 4, 8}, '{1, 2, 3, 4, 200});
        round_trial(0, '{1, 2, 3, 4, 8}, share_of(5), 8, runs, focus_runs);
        if (runs < 8)
            fail($sformatf("weighted round checked only %0d turns", runs));
        round_trial(1, '{1, 2, 3, 4}, share_of(4), 4, runs, focus_runs);
        if (runs < 8)
            fail($sformatf("weighted round on subchannel 1 checked only %0d turns", runs));

        // client 5 (weight 3) waits behind a write-back that waits behind a
        // held read, while clients 10 to 15 are served for several rounds
        set_weights('{5, 10, 11, 12, 13, 14, 15}, '{3, 1, 1, 2, 2, 1, 1});
        u_sc0.cmd_credit_delay = 300;
        u_sc0.acks_first       = 1;
        page  = fresh_page(0);
        first = u_model.req.size();
        hold_page(page, 32'h7FFF_FFFF);
        read(6, page);
        wait_cycles(40);
        write(7, page);
        wait_cycles(200);
        read(5, page);
        for (int count = 0; count < 6; count++)
            read(5, fresh_page(0));

        // client 5 takes six shared entries, the other six clients the rest
        backlog     = 1 + (SHARED_ENTRIES - 6) / 6;
        start_reads = u_sc0.read_commands;
        for (int client = 10; client <= 15; client++)
            for (int count = 0; count < backlog; count++)
                read(client, fresh_page(0));
        wait_sent();

        // Release the held read after one full round of the others (eight
        // reads at these weights), so that they are still backlogged when
        // the turn of client 5 comes.
        start_edge = cycle;
        while (u_sc0.read_commands - start_reads < 8) begin
            @(posedge clk);
            if (cycle - start_edge > 4000) begin
                fail("clients 10 to 15 were not served while client 5 waited");
                finish_run();
            end
        end
        hold_page(page, 0);
        wait_quiet();
        held_read = find_request(5, page, OP_READ, first);
        from_edge = command_edge(held_read);

        // start one read earlier, so that the turn of client 5 is not the first run
        for (int index = u_model.cmd.size() - 1; index >= 0 && from_edge >= 0; index--)
            if (u_model.cmd[index].sc == 0 && !u_model.cmd[index].write && u_model.cmd[index].edge_number < from_edge) begin
                from_edge = u_model.cmd[index].edge_number;
                break;
            end
        if (from_edge < 0) begin
            fail("the held read of client 5 never issued");
        end else begin
            runs = u_model.check_rounds(0, from_edge, 5, focus_runs);
            $display("fairness: %0d turns after the held read issued, %0d of client 5", runs, focus_runs);
            if (focus_runs < 1)
                fail("no turn of client 5 was checked after its held read issued");
        end
        u_sc0.cmd_credit_delay = 0;
        u_sc0.acks_first       = 0;
    endtask

    // ------------------------------------------------------------------------
    // backpressure: random egress ready, slow and gapped controllers
    // ------------------------------------------------------------------------
    bit starve_on = 0;

    always @(posedge clk) begin
        if (starve_on && cycle % 1500 == 700) begin
            u_sc0.cmd_credit_hold = 1;
            u_sc1.wd_credit_hold  = 1;
        end
        if (starve_on && cycle % 1500 == 1000) begin
            u_sc0.cmd_credit_hold = 0;
            u_sc1.wd_credit_hold  = 0;
        end
        if (starve_on && cycle % 1500 == 1100)
            u_sc1.cmd_credit_hold = 1;
        if (starve_on && cycle % 1500 == 1350)
            u_sc1.cmd_credit_hold = 0;
    end

    task automatic test_backpressure();
        ideal_links();
        rough_links(40, 2400, 4, 6);
        egress_ready_permille = 500;
        ingress_gap           = 100;
        client_limit          = 3;
        alternate             = 0;
        write_permille        = 450;
        page_pool             = 96;
        generate_first        = 0;
        generate_count        = 32;
        starve_on             = 1;
        generate_on           = 1;
        wait_cycles(16000);
        generate_on = 0;
        wait_quiet(40000);
        starve_on = 0;
    endtask

    // ------------------------------------------------------------------------
    // errors: malformed packets, controller errors, poisoned reads
    // ------------------------------------------------------------------------
    task automatic expect_status(int client, int status, string what);
        int id;
        id = -1;
        for (int index = u_model.req.size() - 1; index >= 0; index--)
            if (u_model.req[index].client == client) begin
                id = index;
                break;
            end
        if (id < 0 || u_model.req[id].status != status)
            fail($sformatf("%s: client %0d got %s, expected %s", what, client,
                           (id < 0) ? "nothing" : status_name(u_model.req[id].status), status_name(status)));
    endtask

    task automatic test_errors();
        int page;
        int runs;
        int focus_runs;
        ideal_links();
        client_limit = 0;

        // undefined opcode, one beat and several
        void'(enqueue(OP_NONE, 1, fresh_page(0), 1));
        wait_quiet();
        expect_status(1, ST_OPCODE, "op 3");
        void'(enqueue(OP_NONE, 2, fresh_page(1), 5));
        wait_quiet();
        expect_status(2, ST_OPCODE, "op 3 of five beats");

        // read and configuration of several beats
        void'(enqueue(OP_READ, 3, fresh_page(0), 3));
        wait_quiet();
        expect_status(3, ST_LENGTH, "read of three beats");
        configure(4, 9, 2);
        wait_quiet();
        expect_status(4, ST_LENGTH, "configuration of two beats");

        // short and long write-backs leave the page as it was
        page = fresh_page(0);
        write(5, page);
        wait_quiet();
        write(5, page, 50);
        wait_quiet();
        expect_status(5, ST_LENGTH, "write-back of 50 beats");
        read(6, page);
        wait_quiet();
        page = fresh_page(1);
        write(7, page, PAGE_BEATS + 12);
        wait_quiet();
        expect_status(7, ST_LENGTH, "write-back of 140 beats");
        read(6, page);
        write(7, page, PAGE_BEATS - 1);
        wait_quiet();
        expect_status(7, ST_LENGTH, "write-back of 127 beats");
        read(6, page);
        wait_quiet();

        // weight 0 is refused and the weight stays
        set_weights('{11, 12}, '{3, 1});
        configure(11, 0);
        wait_quiet();
        expect_status(11, ST_WEIGHT, "weight 0");
        round_trial(0, '{11, 12}, 9, 11, runs, focus_runs);
        if (focus_runs < 2)
            fail($sformatf("weight after a refused configuration checked in only %0d turns", focus_runs));

        // controller error on the write acknowledgement
        u_sc1.write_error_permille = 1000;
        page = fresh_page(1);
        write(8, page);
        wait_quiet();
        expect_status(8, ST_CTRL, "acknowledgement error");
        write(8, page, 60);
        wait_quiet();
        expect_status(8, ST_LENGTH, "length and acknowledgement error");
        u_sc1.write_error_permille = 0;
        read(9, page);
        wait_quiet();

        // poisoned reads
        u_sc0.first_error_permille = 1000;
        read(10, fresh_page(0));
        wait_quiet();
        expect_status(10, ST_POISONED, "error on the first response beat");
        u_sc0.first_error_permille = 0;
        u_sc0.read_error_permille  = 100;
        read(10, fresh_page(0));
        wait_quiet();
        expect_status(10, ST_OK, "errors on later response beats");
        u_sc0.read_error_permille  = 0;

        // local completions keep ingress order while egress is stopped
        egress_hold = 1;
        for (int client = 20; client < 30; client++) begin
            case (client % 4)
                0: configure(client, 2);
                1: void'(enqueue(OP_NONE, client, 0, 1));
                2: configure(client, 0);
                default: void'(enqueue(OP_READ, client, fresh_page(0), 2));
            endcase
        end
        wait_cycles(400);
        egress_hold = 0;
        wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // retry: held write-backs, client share, full-rate fill while held
    // ------------------------------------------------------------------------
    task automatic test_retry();
        int held_page;
        int other_page;
        int idle_page;
        int share_page;
        int first;
        int id;
        int start_beats;
        int start_edge;
        int end_edge;
        ideal_links();
        client_limit = 0;

        // (a) one write-back held, a second would-be-held one retried, on
        // each subchannel in turn
        for (int sc = 0; sc < 2; sc++) begin
            foreach (retries[client])
                retries[client] = 0;
            held_page  = fresh_page(sc);
            other_page = fresh_page(sc);
            hold_page(held_page, 32'h7FFF_FFFF);
            hold_page(other_page, 32'h7FFF_FFFF);
            read(1, held_page);
            read(3, other_page);
            wait_cycles(60);
            write(2, held_page);
            wait_sent();
            wait_cycles(20);
            write(4, other_page);
            read(4, other_page);
            write(6, held_page);
            wait_cycles(300);

            // review R9: idle pages of both subchannels are admitted at once,
            // and the one behind the held write-back is issued before it
            first = u_model.req.size();
            for (int idle_sc = 0; idle_sc < 2; idle_sc++) begin
                idle_page = fresh_page(sc ^ idle_sc);
                write(5 + 5 * idle_sc, idle_page);
                await_completion(5 + 5 * idle_sc, idle_page, OP_WRITE, first, 600, id);
                if (id < 0 || u_model.req[id].status != ST_OK)
                    fail($sformatf("write-back to an idle page of subchannel %0d not completed while one of subchannel %0d was held",
                                   sc ^ idle_sc, sc));
                else if (command_edge(id) - u_model.req[id].header_edge > LATENCY_LIMIT)
                    fail($sformatf("write-back to an idle page took %0d cycles to its command",
                                   command_edge(id) - u_model.req[id].header_edge));
            end
            if (retries[4] == 0 || retries[6] == 0)
                fail($sformatf("second held write-backs were not retried (clients 4 and 6: %0d, %0d)", retries[4], retries[6]));
            if (retries[2] != 0 || retries[5] != 0 || retries[10] != 0)
                fail("a write-back was retried with no other held");
            hold_page(held_page, 0);
            wait_cycles(600);
            hold_page(other_page, 0);
            wait_quiet();
        end

        // (c) write-backs at full rate, first with none held, then with one held
        start_beats = ingress_beats;
        for (int client = 50; client < 58; client++)
            write(client, fresh_page(client % 2));
        while (ingress_beats == start_beats)
            @(posedge clk);
        start_edge = cycle;
        while (ingress_beats < start_beats + 8 * PAGE_BEATS)
            @(posedge clk);
        $display("retry: eight write-backs with none held took %0d cycles", cycle - start_edge);
        wait_quiet();

        held_page  = fresh_page(1);
        other_page = fresh_page(1);
        hold_page(held_page, 32'h7FFF_FFFF);
        hold_page(other_page, 32'h7FFF_FFFF);
        read(8, held_page);
        read(59, other_page);
        wait_cycles(60);
        write(9, held_page);
        wait_sent();
        start_beats = ingress_beats;
        for (int client = 50; client < 58; client++)
            write(client, fresh_page(client % 2));
        while (ingress_beats == start_beats)
            @(posedge clk);
        start_edge = cycle;
        while (ingress_beats < start_beats + 8 * PAGE_BEATS)
            @(posedge clk);
        end_edge = cycle;
        $display("retry: eight write-backs with one held took %0d cycles", end_edge - start_edge);
        if ((end_edge - start_edge) * 950 > 8 * PAGE_BEATS * 1000)
            fail($sformatf("ingress slowed to %0d permille while one write-back was held",
                           8 * PAGE_BEATS * 1000 / (end_edge - start_edge)));
        retries[58] = 0;
        write(58, other_page);
        wait_cycles(400);
        if (retries[58] == 0)
            fail("a second would-be-held write-back was not retried");
        hold_page(held_page, 0);
        hold_page(other_page, 0);
        wait_quiet();

        // (b) one client fills its share with reads of one page
        share_page = fresh_page(1);
        write(7, share_page);
        wait_quiet();
        hold_page(share_page, 32'h7FFF_FFFF);
        retries[7] = 0;
        for (int count = 0; count < 80; count++)
            read(7, share_page);
        wait_cycles(300);
        first = u_model.req.size();
        for (int client = 20; client < 40; client++)
            read(client, fresh_page(client % 2));
        for (int client = 40; client < 50; client++)
            write(client, fresh_page(client % 2));
        begin
            int start;
            bit busy;
            start = cycle;
            do begin
                @(posedge clk);
                busy = 0;
                for (int client = 20; client < 50; client++)
                    if (outstanding[client] > 0 || client_queue[client].size() > 0)
                        busy = 1;
            end while (busy && cycle - start < 4000);
            if (busy)
                fail("other clients were not served while one client filled its share");
        end
        if (retries[7] == 0)
            fail("a client past its share was not answered RETRY");
        for (int client = 20; client < 50; client++)
            if (retries[client] != 0)
                fail($sformatf("client %0d was answered RETRY while another filled its share", client));
        hold_page(share_page, 0);
        wait_quiet(40000);

        // (d) a held write-back queued behind one that waits for a command
        // credit stays held when the list moves up. The credits come back an
        // even and an odd number of cycles after its header, on each
        // subchannel.
        for (int trial = 0; trial < 4; trial++)
            held_behind_waiting(trial / 2, trial % 2);
    endtask

    task automatic held_behind_waiting(int sc, int parity);
        int held_page;
        int start_reads;
        int start_writes;
        int first;
        int id;
        int read_id;

        held_page = fresh_page(sc);
        hold_page(held_page, 32'h7FFF_FFFF);
        hold_credits(sc, 1);
        first       = u_model.req.size();
        start_reads = read_commands(sc);
        read(1, held_page);
        for (int index = 0; index < CMD_CREDITS - READ_MIN_FREE; index++)
            read(2 + index, fresh_page(sc));
        wait_read_commands(sc, start_reads + CMD_CREDITS - READ_MIN_FREE + 1, 300, "held write-back behind a waiting one");

        // the last two credits go to write-backs, and the next one waits
        start_writes = (sc == 0) ? u_sc0.write_commands : u_sc1.write_commands;
        write(10, fresh_page(sc));
        write(11, fresh_page(sc));
        write(12, fresh_page(sc));
        write(13, held_page);
        wait_headers(1000, "held write-back behind a waiting one");
        wait_cycles(40);
        if (((sc == 0) ? u_sc0.write_commands : u_sc1.write_commands) - start_writes != READ_MIN_FREE - 1)
            fail($sformatf("%0d write-backs issued on the two command credits left",
                           ((sc == 0) ? u_sc0.write_commands : u_sc1.write_commands) - start_writes));

        id = find_request(13, held_page, OP_WRITE, first);
        while (id >= 0 && (cycle - u_model.req[id].header_edge) % 2 != parity)
            @(posedge clk);
        hold_credits(sc, 0);
        wait_cycles(200);
        hold_page(held_page, 0);
        wait_quiet();
        id      = find_request(13, held_page, OP_WRITE, first);
        read_id = find_request(1, held_page, OP_READ, first);
        if (id < 0 || read_id < 0 || u_model.req[id].status != ST_OK)
            fail("held write-back behind a waiting one: a request was lost or not completed OK");
        else if (command_edge(id) <= finish_edge(read_id))
            fail("held write-back behind a waiting one: issued before the read of its page finished");
    endtask

    // ------------------------------------------------------------------------
    // full: table and staging slots full, entry reuse
    // ------------------------------------------------------------------------
    task automatic test_full();
        int stalled;
        int start_beats;
        int start_edge;
        int data0;
        int data1;
        int first;
        int page;
        int id;
        ideal_links();
        client_limit = 0;
        foreach (retries[client])
            retries[client] = 0;

        // Reads on subchannel 0 wait for command credits and write-backs on
        // subchannel 1 are acknowledged while egress is stopped, so every
        // entry is held and the write-back entries have finished but not
        // sent their completions (review R3 and R4). Every client takes its
        // reserve, the write-backs eight shared entries and extra reads the
        // rest, so the table is full to exactly TABLE_DEPTH entries.
        egress_hold = 1;
        u_sc0.cmd_credit_hold = 1;
        for (int client = 0; client < 8; client++)
            for (int count = 0; count < 2; count++)
                write(client, fresh_page(1));
        for (int client = 8; client < CLIENTS; client++)
            read(client, fresh_page(0));
        for (int extra = 0; extra < SHARED_ENTRIES - 8; extra++)
            read(8 + extra % (CLIENTS - 8), fresh_page(0));
        wait_sent();
        wait_cycles(300);
        read(0, fresh_page(0));
        write(9, fresh_page(1));
        read(20, fresh_page(1));
        wait_cycles(600);
        u_sc0.cmd_credit_hold = 0;
        wait_cycles(400);
        egress_hold = 0;
        wait_quiet(40000);
        if (retries[0] == 0 || retries[9] == 0 || retries[20] == 0)
            fail($sformatf("requests beyond a full table were not all answered RETRY (%0d, %0d, %0d)", retries[0], retries[9],
                           retries[20]));
        for (int client = 1; client < CLIENTS; client++)
            if (client != 9 && client != 20 && retries[client] != 0)
                fail($sformatf("client %0d retried while the table filled", client));

        // staging slots full: two pages drain on each subchannel's write-data
        // credits, and the next four fill every slot
        u_sc0.wd_credit_hold = 1;
        u_sc1.wd_credit_hold = 1;
        start_beats = ingress_beats;
        data0 = data_beats(0);
        data1 = data_beats(1);
        for (int client = 10; client < 18; client++)
            write(client, fresh_page(client % 2));
        wait_data(0, data0 + WD_CREDITS);
        wait_data(1, data1 + WD_CREDITS);
        start_edge = cycle;
        while (ingress_beats < start_beats + 8 * PAGE_BEATS && cycle - start_edge < 2000)
            @(posedge clk);
        wait_cycles(40);

        // a read needs no slot and passes the full buffer
        first = u_model.req.size();
        for (int sc = 0; sc < 2; sc++) begin
            page = fresh_page(sc);
            read(20 + sc, page);
            await_completion(20 + sc, page, OP_READ, first, 600, id);
            if (id < 0 || u_model.req[id].status != ST_OK)
                fail($sformatf("read of subchannel %0d not completed while every staging slot was full", sc));
            else if (command_edge(id) - u_model.req[id].header_edge > LATENCY_LIMIT)
                fail($sformatf("read took %0d cycles to its command while every staging slot was full",
                               command_edge(id) - u_model.req[id].header_edge));
        end

        // a further write-back waits for a slot, and ingress stops behind it
        write(18, fresh_page(0));
        write(19, fresh_page(1));
        wait_cycles(300);
        stalled = 0;
        repeat (200) begin
            @(posedge clk);
            if (ing_tvalid && !ing_tready)
                stalled++;
        end
        if (stalled < 150)
            fail($sformatf("ingress took write-backs with every staging slot full (%0d of 200 cycles stalled)", stalled));
        u_sc0.wd_credit_hold = 0;
        u_sc1.wd_credit_hold = 0;
        wait_quiet();

        // entry reuse with random egress ready
        egress_ready_permille = 600;
        client_limit = 2;
        for (int client = 0; client < CLIENTS; client++) begin
            if (client % 4 == 0)
                write(client, fresh_page(client % 2));
            else
                read(client, fresh_page(random_range(1)));
        end
        wait_quiet();
        egress_ready_permille = 1000;
    endtask

    // ------------------------------------------------------------------------
    // reset: mid-traffic, at ingress beat 127, at egress beat 41
    // ------------------------------------------------------------------------
    // The write-back is queued for the cycle after the reset edge, so it is
    // on the port through reset and must be taken in the cycle reset ends.
    task automatic first_access_after_reset(int length);
        int id;
        int first;
        int page;
        foreach (client_queue[client])
            client_queue[client].delete();
        page  = fresh_page(random_range(1));
        first = u_model.req.size();
        write(40, page, PAGE_BEATS, cycle + 2);
        reset_engine(length);
        wait_quiet();
        id = find_request(40, page, OP_WRITE, first);
        if (id < 0)
            fail("the request waiting at the end of reset was not taken");
        else if (u_model.req[id].header_edge != u_model.reset_end + 1)
            fail($sformatf("first header after reset taken at edge %0d, reset ended in cycle %0d", u_model.req[id].header_edge,
                           u_model.reset_end));
        read(41, page);
        wait_quiet();
    endtask

    // Reads are reset from 0 to LATENCY_LIMIT + 2 cycles after their header,
    // so that some resets cut the command pipeline, then a write-back and a
    // read are reset while their data moves on the link.
    task automatic reset_sweep(int sc);
        int page;
        int first_request;
        int first_command;
        int start;
        int since;
        bit issued;
        bit lost;
        bit found;

        issued = 0;
        lost   = 0;
        for (int offset = 0; offset <= LATENCY_LIMIT + 2; offset++) begin
            page          = fresh_page(sc);
            first_request = u_model.req.size();
            first_command = u_model.cmd.size();
            read(offset, page);
            since = cycle;
            @(negedge clk);
            while (u_model.req.size() == first_request && cycle - since < 100)
                @(negedge clk);
            if (u_model.req.size() == first_request)
                fail($sformatf("reset sweep: the read of page %0d was not taken", page));
            repeat (offset) @(negedge clk);
            rst_n = 1'b0;
            repeat (2) @(negedge clk);
            rst_n = 1'b1;
            wait_cycles(RESET_END + 4);
            found = 0;
            for (int id = first_command; id < u_model.cmd.size(); id++)
                if (u_model.cmd[id].page == page)
                    found = 1;
            if (found)
                issued = 1;
            else
                lost = 1;
        end
        if (!issued || !lost)
            fail($sformatf("reset sweep on subchannel %0d never met the command pipeline (issued %0b, lost %0b)", sc, issued, lost));

        start = data_beats(sc);
        write(20, fresh_page(sc));
        wait_data(sc, start + 40);
        reset_engine(2);
        wait_cycles(RESET_END + 4);

        start = (sc == 0) ? u_sc0.response_beats : u_sc1.response_beats;
        read(21, fresh_page(sc));
        since = cycle;
        while (((sc == 0) ? u_sc0.response_beats : u_sc1.response_beats) < start + 40 && cycle - since < 500)
            @(posedge clk);
        if (((sc == 0) ? u_sc0.response_beats : u_sc1.response_beats) < start + 40)
            fail($sformatf("reset sweep: no read response on subchannel %0d", sc));
        reset_engine(2);
        wait_cycles(RESET_END + 4);
    endtask

    // Two reads of every client in one half wait in their queues on one
    // subchannel, with six reads outstanding so that fewer than three command
    // credits are free. Once the credits come back, the reads must issue in
    // rounds of two at weight 2. Responses are held, and a reset drops the
    // reads.
    task automatic queue_pairs(int sc, int first_client);
        int start_reads;
        int burners;
        int from_edge;
        int runs;
        int focus_runs;

        discard_by_reset();
        client_limit = 0;
        for (int client = first_client; client < first_client + CLIENTS / 2; client++)
            configure(client, 2);
        wait_quiet();

        hold_read_responses(1);
        hold_credits(sc, 1);
        start_reads = read_commands(sc);
        burners     = CMD_CREDITS - READ_MIN_FREE + 1;
        for (int index = 0; index < burners; index++)
            read((first_client + CLIENTS / 2 + index) % CLIENTS, fresh_page(sc));
        wait_read_commands(sc, start_reads + burners, 200, "queue pairs");

        for (int client = first_client; client < first_client + CLIENTS / 2; client++) begin
            read(client, fresh_page(sc));
            read(client, fresh_page(sc));
        end
        wait_headers(1000, "queue pairs");
        wait_cycles(40);
        from_edge = cycle;
        hold_credits(sc, 0);
        wait_read_commands(sc, start_reads + burners + CLIENTS, 1500, "queue pairs");
        runs = u_model.check_rounds(sc, from_edge, first_client, focus_runs);
        if (runs < CLIENTS / 2 - 2)
            fail($sformatf("queue pairs on subchannel %0d: only %0d turns checked", sc, runs));
    endtask

    // A chain of 1 + SHARED_ENTRIES reads of one client follows single reads
    // of other clients, all to a page whose write-back is not yet
    // acknowledged. Every read but the chain's first waits behind another
    // read of its client, and the links of three such fills run through the
    // descriptor store. Once the acknowledgement arrives, every read must
    // issue.
    task automatic queue_chain(int singles);
        int page;
        int start_beats;
        int start_reads;
        int start_retries;
        int chain_client;

        discard_by_reset();
        client_limit = 0;
        chain_client = CLIENTS - 2;
        hold_read_responses(1);
        page = fresh_page(0);
        hold_page(page, 32'h7FFF_FFFF);
        start_beats = data_beats(0);
        write(CLIENTS - 1, page);
        wait_data(0, start_beats + PAGE_BEATS);

        start_reads   = read_commands(0);
        start_retries = status_count[ST_RETRY];
        for (int client = 0; client < singles; client++)
            read(client, page);
        wait_headers(1000, "read chain");
        for (int count = 0; count <= SHARED_ENTRIES; count++)
            read(chain_client, page);
        wait_headers(1000, "read chain");
        wait_cycles(20);
        if (read_commands(0) != start_reads)
            fail("read chain: a read issued before the write-back to its page finished");
        if (status_count[ST_RETRY] != start_retries)
            fail("read chain: a read within the table share was answered RETRY");

        hold_page(page, 0);
        wait_read_commands(0, start_reads + singles + 1 + SHARED_ENTRIES, 1500, "read chain");
    endtask

    task automatic test_reset();
        int page;
        int beats;
        int earlier_count;
        int runs;
        int focus_runs;
        ideal_links();
        client_limit = 3;

        // alone in mid-traffic, for one cycle and for several
        alternate      = 0;
        write_permille = 400;
        page_pool      = 64;
        generate_first = 0;
        generate_count = 16;
        generate_on    = 1;
        wait_cycles(1500);
        generate_on = 0;
        first_access_after_reset(5);

        // at ingress beat 127 of a write-back
        page = fresh_page(0);
        write(42, page);
        while (!(presented_beat == PAGE_BEATS - 2 && ing_tvalid && ing_tready))
            @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        @(posedge clk);
        if (presented_beat != PAGE_BEATS - 1)
            fail("reset did not meet ingress beat 127");
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        read(43, page);
        wait_quiet();

        // at egress beat 41 of a read completion
        read(44, fresh_page(1));
        beats = 0;
        while (beats < 41) begin
            @(posedge clk);
            if (egr_tvalid && egr_tready)
                beats++;
        end
        @(negedge clk);
        rst_n = 1'b0;
        @(posedge clk);
        if (!(egr_tvalid && egr_tready))
            fail("reset did not meet egress beat 41");
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(2);
        read(45, fresh_page(1));
        wait_quiet();

        // weights and credits start again from their reset values
        set_weights('{1, 2, 3}, '{4, 5, 6});
        first_access_after_reset(2);

        u_sc1.cmd_credit_hold = 1;
        earlier_count = u_sc1.read_commands;
        for (int client = 0; client < 10; client++)
            read(client, fresh_page(1));
        wait_cycles(200);
        if (u_sc1.read_commands - earlier_count != CMD_CREDITS - READ_MIN_FREE + 1)
            fail($sformatf("%0d reads issued on eight fresh command credits, expected %0d", u_sc1.read_commands - earlier_count,
                           CMD_CREDITS - READ_MIN_FREE + 1));
        earlier_count = u_sc1.write_commands;
        write(20, fresh_page(1));
        write(21, fresh_page(1));
        write(22, fresh_page(1));
        wait_cycles(600);
        if (u_sc1.write_commands - earlier_count != READ_MIN_FREE - 1)
            fail($sformatf("%0d write-backs issued on the two command credits kept for them", u_sc1.write_commands - earlier_count));
        u_sc1.cmd_credit_hold = 0;
        wait_quiet();

        u_sc0.wd_credit_hold = 1;
        beats = u_sc0.data_beats;
        for (int client = 0; client < 3; client++)
            write(client, fresh_page(0));
        wait_cycles(800);
        if (u_sc0.data_beats - beats != WD_CREDITS)
            fail($sformatf("%0d write-data beats sent on 256 fresh credits", u_sc0.data_beats - beats));
        u_sc0.wd_credit_hold = 0;
        wait_quiet();

        round_trial(0, '{1, 2, 3}, 4, 1, runs, focus_runs);
        if (runs < 4)
            fail($sformatf("weights after reset checked in only %0d turns", runs));

        // resets across the command, write-data and response pipelines
        reset_sweep(0);
        reset_sweep(1);

        // every client's queue on both subchannels, two reads deep
        queue_pairs(0, 0);
        queue_pairs(0, CLIENTS / 2);
        queue_pairs(1, 0);
        queue_pairs(1, CLIENTS / 2);

        // read chains behind 0, 31 and 62 other reads
        queue_chain(0);
        queue_chain(SHARED_ENTRIES - 1);
        queue_chain(CLIENTS - 2);
        discard_by_reset();
        client_limit = 3;

        // a reset of one cycle in mid-traffic
        generate_on = 1;
        wait_cycles(1200);
        generate_on = 0;
        first_access_after_reset(1);
    endtask

    // ------------------------------------------------------------------------
    // random: mixed traffic, errors and controller behaviour from a seed
    // ------------------------------------------------------------------------
    task automatic test_random();
        ideal_links();
        rough_links(random_range(60), (seed % 2) ? 3000 : 0, random_range(4), random_range(8));
        u_sc0.read_error_permille  = 5;
        u_sc1.first_error_permille = 20;
        u_sc0.write_error_permille = 50;
        egress_ready_permille = 600 + random_range(400);
        ingress_gap           = random_range(200);
        client_limit          = 1 + random_range(4);
        alternate             = 0;
        write_permille        = 300 + random_range(300);
        odd_permille          = 60;
        page_pool             = 32 + random_range(200);
        generate_first        = random_range(16);
        generate_count        = 16 + random_range(CLIENTS - 1 - 16 - generate_first);
        generate_on           = 1;
        wait_cycles(7000);
        if (seed == 3) begin
            reset_engine(2 + random_range(5));
            wait_cycles(3000);
        end
        generate_on = 0;
        wait_quiet(40000);
    endtask

    // ------------------------------------------------------------------------
    // Directed queue cases
    // ------------------------------------------------------------------------
    // These start from a reset engine, either as the run's test or after the
    // capacity check of another test, whose reset leaves every entry free.
    task automatic directed_start();
        ideal_links();
        egress_ready_permille = 1000;
        egress_hold           = 0;
        ingress_gap           = 0;
        client_limit          = 0;
    endtask

    // Write-backs whose acknowledgements are held until the bench releases them
    task automatic held_write(int client, int page);
        int start_beats;
        start_beats = data_beats(page % 2);
        hold_page(page, 32'h7FFF_FFFF);
        write(client, page);
        wait_data(page % 2, start_beats + PAGE_BEATS);
    endtask

    function automatic int version_of(int client, int page, int first);
        int id;
        id = find_request(client, page, OP_WRITE, first);
        return (id < 0) ? -1 : u_model.req[id].version;
    endfunction

    // ------------------------------------------------------------------------
    // queue_refresh: one client with reads queued on both subchannels
    // ------------------------------------------------------------------------
    // Client 10 queues a read on subchannel 0 and three on subchannel 1, and
    // the first read of each queue waits for a write-back. The write-back of
    // subchannel 1 is acknowledged first, so that queue is popped and its
    // head refreshed while the subchannel 0 queue still holds its read.
    task automatic test_queue_refresh();
        int page0;
        int page1;
        int first;
        int reads0;
        int reads1;
        directed_start();

        page0 = fresh_page(0);
        page1 = fresh_page(1);
        first = u_model.req.size();
        held_write(20, page0);
        held_write(21, page1);

        reads0 = read_commands(0);
        reads1 = read_commands(1);
        read(10, page0);
        read(10, page1);
        read(10, fresh_page(1));
        read(10, fresh_page(1));
        wait_headers(200, "queue refresh");
        wait_cycles(40);
        if (read_commands(0) != reads0 || read_commands(1) != reads1)
            fail("queue refresh: a read issued before the write-back to its page was acknowledged");

        hold_page(page1, 0);
        wait_read_commands(1, reads1 + 3, 400, "queue refresh");
        wait_cycles(100);
        if (read_commands(0) != reads0)
            fail($sformatf("queue refresh: %0d reads issued on subchannel 0 while the read of client 10 there waited",
                           read_commands(0) - reads0));

        hold_page(page0, 0);
        wait_read_commands(0, reads0 + 1, 400, "queue refresh");
        wait_quiet();
        expect_version(find_request(10, page0, OP_READ, first), version_of(20, page0, first), "queue refresh, subchannel 0");
        expect_version(find_request(10, page1, OP_READ, first), version_of(21, page1, first), "queue refresh, subchannel 1");
    endtask

    // ------------------------------------------------------------------------
    // held_link: a held read linked behind a read of its client
    // ------------------------------------------------------------------------
    // The write-back takes entry 0, the first read of client 5 entry 1 and
    // eight readers of other clients entries 2 to 9, all to one page. The
    // second read of client 5 then takes entry 10, waits for the write-back
    // and is linked behind the client's first read, and no read follows it.
    // The write-back is acknowledged while that read is still second in its
    // queue, and it must issue once it reaches the head.
    localparam int HELD_ENTRY = 10;

    task automatic test_held_link();
        int page;
        int first;
        int first_command;
        int release_edge;
        int issued;
        int id;
        directed_start();

        page          = fresh_page(0);
        first         = u_model.req.size();
        first_command = u_model.cmd.size();
        held_write(20, page);
        read(5, page);
        wait_headers(200, "held link");
        for (int client = 30; client < 38; client++)
            read(client, page);
        wait_headers(200, "held link");
        read(5, page);
        wait_headers(200, "held link");
        wait_cycles(40);
        if (u_model.cmd.size() != first_command + 1)
            fail("held link: a read issued before the write-back to its page was acknowledged");

        hold_page(page, 0);
        release_edge = cycle;
        issued       = -1;
        while (issued < 0 && cycle - release_edge < 400) begin
            @(posedge clk);
            for (int index = first_command; index < u_model.cmd.size(); index++)
                if (!u_model.cmd[index].write && u_model.cmd[index].tag == HELD_ENTRY)
                    issued = index;
        end
        if (issued < 0)
            fail($sformatf("held link: no read of entry %0d issued within 400 cycles of the write acknowledgement", HELD_ENTRY));
        wait_quiet();

        // The case aims at entry 10, so a change in the order in which
        // entries are given out must fail here rather than pass untested.
        id = find_request(5, page, OP_READ, first);
        if (issued >= 0 && (id < 0 || u_model.req[id].command != issued))
            fail($sformatf("held link: entry %0d does not hold the second read of client 5", HELD_ENTRY));
        expect_version(id, version_of(20, page, first), "held link");
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        keep_going   = $test$plusargs("keep_going");
        foreach (random_state[stream])
            random_state[stream] ^= seed * 32'h0100_0193;
        u_sc0.random_state ^= seed * 32'h0100_0193;
        u_sc1.random_state ^= seed * 32'h01F3_5A07;
        u_sc0.random_state = 32'h85EB_CA6B ^ seed;
        u_sc1.random_state = 32'hC2B2_AE35 ^ seed;

        rst_n = 1'b0;
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(12);

        run_test(test_name);
        close_test();

        // +then adds a directed case to the run, because sign-off takes at
        // most twelve bench runs.
        if ($value$plusargs("then=%s", then_name)) begin
            test_name = {test_name, " then ", then_name};
            run_test(then_name);
            close_test();
        end
        $display("%s: %0d completions, %0d RETRY, %0d cycles", test_name, completions, status_count[ST_RETRY], cycle);
        finish_run();
    end

    task automatic run_test(string name);
        case (name)
            "workload":      test_workload();
            "latency":       test_latency();
            "conflict":      test_conflict();
            "fairness":      test_fairness();
            "backpressure":  test_backpressure();
            "errors":        test_errors();
            "retry":         test_retry();
            "full":          test_full();
            "reset":         test_reset();
            "random":        test_random();
            "queue_refresh": test_queue_refresh();
            "held_link":     test_held_link();
            default: begin
                fail($sformatf("unknown test %s", name));
                finish_run();
            end
        endcase
    endtask

    // The capacity check ends with a reset, so every entry is free after it.
    task automatic close_test();
        wait_quiet();
        u_model.final_check();
        check_capacity();
    endtask

    // Hang guard: a run with work outstanding must complete something.
    always @(posedge clk)
        if (!rst_n || in_progress() == 0) begin
            last_progress = cycle;
        end else if (cycle - last_progress > 20000) begin
            fail("no completion for 20000 cycles");
            finish_run();
        end

endmodule
