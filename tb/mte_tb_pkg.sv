// ============================================================================
// mte_tb_pkg.sv
// Testbench constants, header fields and page data
// ============================================================================

package mte_tb_pkg;

    // ------------------------------------------------------------------------
    // Sizes and link parameters
    // ------------------------------------------------------------------------
    localparam int TABLE_DEPTH    = 96;
    localparam int CLIENTS        = 64;
    localparam int SHARED_ENTRIES = TABLE_DEPTH - CLIENTS;
    localparam int PAGE_BEATS     = 128;
    localparam int CMD_CREDITS    = 8;
    localparam int WD_CREDITS     = 256;
    localparam int RSP_CREDITS    = 16;
    localparam int READ_MIN_FREE  = 3;
    localparam int LATENCY_LIMIT  = 12;
    localparam int RESET_END      = 8;

    // ------------------------------------------------------------------------
    // Opcodes and statuses
    // ------------------------------------------------------------------------
    localparam int OP_READ   = 0;
    localparam int OP_WRITE  = 1;
    localparam int OP_CONFIG = 2;
    localparam int OP_NONE   = 3;

    localparam int ST_OK       = 0;
    localparam int ST_LENGTH   = 1;
    localparam int ST_OPCODE   = 2;
    localparam int ST_WEIGHT   = 3;
    localparam int ST_RETRY    = 4;
    localparam int ST_POISONED = 5;
    localparam int ST_CTRL     = 6;

    function automatic string status_name(int status);
        case (status)
            ST_OK:       return "OK";
            ST_LENGTH:   return "LENGTH_ERROR";
            ST_OPCODE:   return "BAD_OPCODE";
            ST_WEIGHT:   return "WEIGHT_REFUSED";
            ST_RETRY:    return "RETRY";
            ST_POISONED: return "POISONED";
            ST_CTRL:     return "CTRL_ERROR";
            default:     return $sformatf("status %0d", status);
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------------
    function automatic logic [63:0] request_header(int op, int client, int tag, int page, int weight, logic [3:0] spare);
        logic [63:0] header;
        header        = '0;
        header[1:0]   = op[1:0];
        header[7:2]   = client[5:0];
        header[23:8]  = tag[15:0];
        header[51:24] = page[27:0];
        header[59:52] = weight[7:0];
        header[63:60] = spare;
        return header;
    endfunction

    function automatic logic [63:0] completion_header(int op, int status, int client, int tag);
        logic [63:0] header;
        header        = '0;
        header[1:0]   = op[1:0];
        header[4:2]   = status[2:0];
        header[10:5]  = client[5:0];
        header[26:11] = tag[15:0];
        return header;
    endfunction

    // ------------------------------------------------------------------------
    // Page data
    // ------------------------------------------------------------------------
    // Word 0 holds the version and beat, word 1 the page, so a beat names its
    // own origin. A version is unique to one write-back packet, and version 0
    // is the content of a page that was never written.
    function automatic logic [31:0] mix(int page, int version, int beat, int word);
        logic [31:0] value;
        value = page * 32'h9E3779B1;
        value = value ^ (version * 32'h85EBCA6B);
        value = value ^ ((beat * 8 + word) * 32'hC2B2AE35);
        value = value ^ (value >> 16);
        value = value * 32'h7FEB352D;
        value = value ^ (value >> 15);
        return value;
    endfunction

    function automatic logic [255:0] page_beat(int page, int version, int beat);
        logic [255:0] data;
        data[31:0]  = {version[23:0], 1'b1, beat[6:0]};
        data[63:32] = {page[27:0], 4'hA};
        for (int word = 2; word < 8; word++)
            data[word*32 +: 32] = mix(page, version, beat, word);
        return data;
    endfunction

    function automatic int beat_version(logic [255:0] data);
        return int'(data[31:8]);
    endfunction

    function automatic int beat_page(logic [255:0] data);
        return int'(data[63:36]);
    endfunction

    // Word 7 of a read response is replaced by the command's subchannel and
    // issue cycle, so every egress beat can be traced to one command.
    function automatic logic [31:0] response_marker(int sc, int edge_number, int beat);
        return {sc[0], edge_number[23:0], beat[6:0]};
    endfunction

    function automatic logic [255:0] response_beat(int page, int version, int beat, int sc, int edge_number);
        logic [255:0] data;
        data            = page_beat(page, version, beat);
        data[255:224]   = response_marker(sc, edge_number, beat);
        return data;
    endfunction

    function automatic longint marker_key(int sc, int edge_number);
        return longint'(sc) * 64'h1_0000_0000 + longint'(edge_number[23:0]);
    endfunction

    function automatic longint client_tag_key(int client, int tag);
        return longint'(client) * 65536 + longint'(tag);
    endfunction

    function automatic longint client_page_key(int client, int page);
        return longint'(client) * 64'h1000_0000 + longint'(page);
    endfunction

    function automatic logic [255:0] random_word256();
        logic [255:0] data;
        for (int word = 0; word < 8; word++)
            data[word*32 +: 32] = $urandom;
        return data;
    endfunction

endpackage
