// ============================================================================
// its_cmd_exec.sv : command decode and sequencing
// ============================================================================

module its_cmd_exec #(
    parameter int TRACKER_ENTRIES = 64
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         cfg_enabled,
    input  logic [47:12] cfg_dt_base,
    input  logic         cmd_valid,
    // Reserved command bits are never read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0] cmd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         cmd_fetch_error,
    output logic         cmd_ready,
    output logic         cmd_done,
    output logic         quiesce_request,
    input  logic         pipe_empty,
    output logic         cache_op_valid,
    output logic [2:0]   cache_op,
    output logic [19:0]  cache_op_devid,
    output logic [15:0]  cache_op_eventid,
    output logic [7:0]   cache_op_icid,
    output logic [6:0]   cache_op_target,
    output logic         cache_op_mapped,
    input  logic         cache_op_done,
    input  logic         coll_read_valid,
    input  logic         coll_read_mapped,
    input  logic [6:0]   coll_read_target,
    output logic         exec_msg_valid,
    output logic [1:0]   exec_msg_type,
    output logic [6:0]   exec_msg_target,
    output logic [6:0]   exec_msg_new_target,
    output logic [15:0]  exec_msg_intid,
    input  logic         exec_msg_accept,
    input  logic [6:0]   exec_msg_tag,
    output logic         search_load,
    output logic [6:0]   search_target,
    output logic [15:0]  search_intid,
    output logic         search_match_intid,
    input  logic         search_drained,
    input  logic         search_drained_valid,
    input  logic         ack_event_valid,
    input  logic [6:0]   ack_event_tag,
    input  logic         ack_event_pending,
    output logic         walk_stale,
    input  logic         walker_idle,
    output logic         table_op_valid,
    output logic         table_op_write,
    output logic [47:3]  table_op_addr,
    output logic [63:0]  table_op_wdata,
    input  logic         table_op_done,
    input  logic         table_op_error,
    // Reserved bits of table entries are never read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  table_op_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         status_exec_idle,
    output logic         count_command,
    output logic         err_valid,
    output logic [3:0]   err_code,
    output logic [19:0]  err_devid,
    output logic [15:0]  err_eventid,
    output logic [7:0]   err_opcode
);

    import its_pkg::*;

    // ---- codes ---------------------------------------------------------------
    localparam logic [2:0] CLEAR_TC_SET = 3'd0;
    localparam logic [2:0] CLEAR_DEVICE = 3'd1;
    localparam logic [2:0] CLEAR_ALL    = 3'd2;
    localparam logic [2:0] COLL_WRITE   = 3'd3;
    localparam logic [2:0] COLL_READ    = 3'd4;

    localparam logic [3:0] NO_ERROR     = 4'd0;

    // INTIDs below this are SGIs, PPIs and SPIs, not LPIs
    localparam logic [15:0] FIRST_LPI   = 16'd8192;

    typedef enum logic [4:0] {
        IDLE,
        DECODE,
        QUIESCE,
        MARK_STALE,
        WALKER_WAIT,
        DTE_READ,
        DTE_CHECK,
        ITE_READ,
        ITE_CHECK,
        OLD_COLLECTION,
        NEW_COLLECTION,
        TABLE_WRITE,
        CACHE_OP,
        SEARCH_LOAD,
        SEARCH_WAIT,
        MESSAGE,
        ACK_WAIT,
        FINISH
    } state_t;

    state_t       state;
    state_t       state_next;
    logic [3:0]   finish_code;

    // ---- command fields ------------------------------------------------------
    logic         fetch_error_q;
    logic [7:0]   opcode_q;
    logic [19:0]  devid_q;
    logic [15:0]  eventid_q;
    logic [15:0]  intid_q;
    logic [7:0]   icid_q;
    logic [47:8]  itt_q;
    logic         map_valid_q;
    logic [6:0]   target2_q;

    logic [6:0]   target;
    logic [4:0]   itt_size;

    // TARGET lies inside the ITT field and SIZE inside the EventID field
    assign target   = itt_q[22:16];
    assign itt_size = eventid_q[4:0];

    // ---- results of table and collection reads -------------------------------
    logic         dte_valid_q;
    logic [4:0]   dte_size_q;
    logic         ite_valid_q;
    logic [7:0]   old_icid_q;
    logic         old_mapped_q;
    logic [6:0]   old_target_q;
    logic [6:0]   new_target_q;
    logic         write_error_q;
    logic         second_message_q;
    logic [6:0]   message_tag_q;
    logic [47:3]  table_address_q;
    logic [3:0]   err_code_q;

    // ---- opcode decode -------------------------------------------------------
    logic is_movi;
    logic is_sync;
    logic is_mapd;
    logic is_mapc;
    logic is_mapti;
    logic is_inv;
    logic is_invall;
    logic is_movall;
    logic is_discard;
    logic known_opcode;
    logic marks_stale;
    logic uses_tables;
    logic matches_intid;

    assign is_movi       = opcode_q == OP_MOVI;
    assign is_sync       = opcode_q == OP_SYNC;
    assign is_mapd       = opcode_q == OP_MAPD;
    assign is_mapc       = opcode_q == OP_MAPC;
    assign is_mapti      = opcode_q == OP_MAPTI;
    assign is_inv        = opcode_q == OP_INV;
    assign is_invall     = opcode_q == OP_INVALL;
    assign is_movall     = opcode_q == OP_MOVALL;
    assign is_discard    = opcode_q == OP_DISCARD;

    assign known_opcode  = is_movi | is_sync | is_mapd | is_mapc | is_mapti | is_inv | is_invall | is_movall | is_discard;
    assign marks_stale   = is_mapd | is_mapti | is_movi | is_discard | is_inv | is_invall;
    assign uses_tables   = is_mapd | is_mapti | is_movi | is_discard;
    assign matches_intid = is_movi | is_discard;

    // ---- event range and table addresses -------------------------------------
    logic [15:0]  event_limit;
    logic         event_out_of_range;
    logic [47:3]  dte_address;
    logic [47:3]  ite_address;

    // EventID bit i is allowed when the ITT holds at least 2^(i+1) entries
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            event_limit[i] = dte_size_q >= 5'(i);
        end
    end

    assign event_out_of_range = |(eventid_q & ~event_limit);

    assign dte_address = {cfg_dt_base + 36'(devid_q[19:9]), devid_q[8:0]};
    assign ite_address = {table_op_rdata[47:8] + 40'(eventid_q[15:5]), eventid_q[4:0]};

    // ---- handshakes ----------------------------------------------------------
    logic capture;
    logic cache_state;
    logic table_state;
    logic ack_match;

    assign capture     = (state == IDLE) & cmd_valid;
    assign cache_state = (state == OLD_COLLECTION) | (state == NEW_COLLECTION) | (state == CACHE_OP);
    assign table_state = (state == DTE_READ) | (state == ITE_READ) | (state == TABLE_WRITE);
    assign ack_match   = ack_event_valid & (ack_event_tag == message_tag_q);

    // ---- sequencer -----------------------------------------------------------
    always_comb begin
        state_next  = state;
        finish_code = NO_ERROR;

        case (state)
            IDLE: begin
                if (cmd_valid) begin
                    state_next = DECODE;
                end
            end

            // checks that need no table, made before anything changes
            DECODE: begin
                if (fetch_error_q) begin
                    state_next  = FINISH;
                    finish_code = ERR_COMMAND_FETCH;
                end else if (!known_opcode) begin
                    state_next  = FINISH;
                    finish_code = ERR_UNKNOWN_COMMAND;
                end else if (is_mapd && itt_size[4]) begin
                    state_next  = FINISH;
                    finish_code = ERR_COMMAND_OPERAND;
                end else if (is_mapti && (intid_q < FIRST_LPI)) begin
                    state_next  = FINISH;
                    finish_code = ERR_COMMAND_OPERAND;
                end else if (is_movall && (target == target2_q)) begin
                    state_next  = FINISH;
                end else begin
                    state_next  = QUIESCE;
                end
            end

            QUIESCE: begin
                if (pipe_empty) begin
                    if (marks_stale) begin
                        state_next = MARK_STALE;
                    end else if (is_mapc) begin
                        state_next = CACHE_OP;
                    end else begin
                        state_next = SEARCH_LOAD;
                    end
                end
            end

            MARK_STALE: begin
                if (uses_tables) begin
                    state_next = WALKER_WAIT;
                end else begin
                    state_next = CACHE_OP;
                end
            end

            WALKER_WAIT: begin
                if (walker_idle) begin
                    if (is_mapd) begin
                        state_next = TABLE_WRITE;
                    end else begin
                        state_next = DTE_READ;
                    end
                end
            end

            DTE_READ: begin
                if (table_op_valid && table_op_done) begin
                    if (table_op_error) begin
                        state_next  = FINISH;
                        finish_code = ERR_TABLE_ACCESS;
                    end else begin
                        state_next  = DTE_CHECK;
                    end
                end
            end

            DTE_CHECK: begin
                if (!dte_valid_q) begin
                    state_next  = FINISH;
                    finish_code = ERR_UNMAPPED_DEVICE;
                end else if (event_out_of_range) begin
                    state_next  = FINISH;
                    finish_code = ERR_EVENT_RANGE;
                end else if (is_mapti) begin
                    state_next  = TABLE_WRITE;
                end else begin
                    state_next  = ITE_READ;
                end
            end

            ITE_READ: begin
                if (table_op_valid && table_op_done) begin
                    if (table_op_error) begin
                        state_next  = FINISH;
                        finish_code = ERR_TABLE_ACCESS;
                    end else begin
                        state_next  = ITE_CHECK;
                    end
                end
            end

            ITE_CHECK: begin
                if (!ite_valid_q) begin
                    state_next  = FINISH;
                    finish_code = ERR_UNMAPPED_EVENT;
                end else begin
                    state_next  = OLD_COLLECTION;
                end
            end

            OLD_COLLECTION: begin
                if (cache_op_valid && cache_op_done) begin
                    if (!is_movi) begin
                        state_next  = TABLE_WRITE;
                    end else if (!coll_read_mapped) begin
                        state_next  = FINISH;
                        finish_code = ERR_UNMAPPED_COLLECTION;
                    end else begin
                        state_next  = NEW_COLLECTION;
                    end
                end
            end

            NEW_COLLECTION: begin
                if (cache_op_valid && cache_op_done) begin
                    if (!coll_read_mapped) begin
                        state_next  = FINISH;
                        finish_code = ERR_UNMAPPED_COLLECTION;
                    end else begin
                        state_next  = TABLE_WRITE;
                    end
                end
            end

            TABLE_WRITE: begin
                if (table_op_valid && table_op_done) begin
                    state_next = CACHE_OP;
                end
            end

            // A failed write may still have reached memory, so the cache
            // operation runs before the error is reported.
            CACHE_OP: begin
                if (cache_op_valid && cache_op_done) begin
                    if (write_error_q) begin
                        state_next  = FINISH;
                        finish_code = ERR_TABLE_ACCESS;
                    end else if (is_movi && (old_target_q != new_target_q)) begin
                        state_next  = SEARCH_LOAD;
                    end else if (is_discard && old_mapped_q) begin
                        state_next  = SEARCH_LOAD;
                    end else begin
                        state_next  = FINISH;
                    end
                end
            end

            SEARCH_LOAD: begin
                state_next = SEARCH_WAIT;
            end

            SEARCH_WAIT: begin
                if (search_drained_valid && search_drained) begin
                    if (is_sync) begin
                        state_next = FINISH;
                    end else begin
                        state_next = MESSAGE;
                    end
                end
            end

            MESSAGE: begin
                if (exec_msg_valid && exec_msg_accept) begin
                    if (second_message_q) begin
                        state_next = FINISH;
                    end else begin
                        state_next = ACK_WAIT;
                    end
                end
            end

            // MOVI sets pending at the new target only if the old one had it
            ACK_WAIT: begin
                if (ack_match) begin
                    if (is_movi && ack_event_pending) begin
                        state_next = MESSAGE;
                    end else begin
                        state_next = FINISH;
                    end
                end
            end

            FINISH: begin
                state_next = IDLE;
            end

            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // ---- control registers ---------------------------------------------------
    logic quiesce_next;

    assign quiesce_next = (state_next != IDLE) & (state_next != DECODE) & (state_next != FINISH);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state            <= IDLE;
            status_exec_idle <= 1'b1;
            quiesce_request  <= 1'b0;
            walk_stale       <= 1'b0;
            cache_op_valid   <= 1'b0;
            table_op_valid   <= 1'b0;
            exec_msg_valid   <= 1'b0;
            search_load      <= 1'b0;
            cmd_done         <= 1'b0;
            err_valid        <= 1'b0;
        end else begin
            state            <= state_next;
            status_exec_idle <= state_next == IDLE;
            quiesce_request  <= quiesce_next;
            walk_stale       <= (walk_stale | (state_next == MARK_STALE)) & quiesce_next;
            search_load      <= state_next == SEARCH_LOAD;
            cmd_done         <= (state_next == FINISH) & (state != FINISH);
            err_valid        <= (state_next == FINISH) & (state != FINISH) & (finish_code != NO_ERROR);

            // requests rise one cycle into their state and fall at the answer
            if (cache_op_done) begin
                cache_op_valid <= 1'b0;
            end else if (cache_state && pipe_empty) begin
                cache_op_valid <= 1'b1;
            end

            if (table_op_done) begin
                table_op_valid <= 1'b0;
            end else if (table_state) begin
                table_op_valid <= 1'b1;
            end

            if (exec_msg_accept) begin
                exec_msg_valid <= 1'b0;
            end else if (state == MESSAGE) begin
                exec_msg_valid <= 1'b1;
            end
        end
    end

    // The fetch reads one command at a time and stops on its own when
    // ENABLED is cleared, so ready is the idle flag alone.
    assign cmd_ready     = status_exec_idle;
    assign count_command = cmd_done;

    // ---- data registers, clocked only while a command is held ----------------
    logic field_enable;
    logic field_clk;

    assign field_enable = (state != IDLE) | cmd_valid;

    its_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (field_enable),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
        // capture; a command that could not be read records zero fields
        if (capture) begin
            fetch_error_q <= cmd_fetch_error;
            opcode_q      <= cmd_fetch_error ? 8'd0  : cmd_data[7:0];
            devid_q       <= cmd_fetch_error ? 20'd0 : cmd_data[51:32];
            eventid_q     <= cmd_fetch_error ? 16'd0 : cmd_data[79:64];
            intid_q       <= cmd_data[111:96];
            icid_q        <= cmd_data[135:128];
            itt_q         <= cmd_data[175:136];
            map_valid_q   <= cmd_data[191];
            target2_q     <= cmd_data[214:208];
        end

        if (state == DECODE) begin
            table_address_q  <= dte_address;
            write_error_q    <= 1'b0;
            second_message_q <= 1'b0;
        end

        if ((state == DTE_READ) && table_op_done) begin
            dte_valid_q     <= table_op_rdata[0];
            dte_size_q      <= table_op_rdata[5:1];
            table_address_q <= ite_address;
        end

        // INTID now comes from the ITE for MOVI and DISCARD
        if ((state == ITE_READ) && table_op_done) begin
            ite_valid_q <= table_op_rdata[0];
            intid_q     <= table_op_rdata[31:16];
            old_icid_q  <= table_op_rdata[39:32];
        end

        if ((state == OLD_COLLECTION) && coll_read_valid) begin
            old_mapped_q <= coll_read_mapped;
            old_target_q <= coll_read_target;
        end

        if ((state == NEW_COLLECTION) && coll_read_valid) begin
            new_target_q <= coll_read_target;
        end

        if ((state == TABLE_WRITE) && table_op_done) begin
            write_error_q <= table_op_error;
        end

        if ((state == MESSAGE) && exec_msg_accept) begin
            message_tag_q <= exec_msg_tag;
        end

        if ((state == ACK_WAIT) && (state_next == MESSAGE)) begin
            second_message_q <= 1'b1;
        end

        if ((state_next == FINISH) && (state != FINISH)) begin
            err_code_q <= finish_code;
        end
    end

    // ---- requests to the pipeline --------------------------------------------
    always_comb begin
        if ((state == OLD_COLLECTION) || (state == NEW_COLLECTION)) begin
            cache_op = COLL_READ;
        end else if (is_mapd) begin
            cache_op = CLEAR_DEVICE;
        end else if (is_invall) begin
            cache_op = CLEAR_ALL;
        end else if (is_mapc) begin
            cache_op = COLL_WRITE;
        end else begin
            cache_op = CLEAR_TC_SET;
        end
    end

    assign cache_op_devid   = devid_q;
    assign cache_op_eventid = eventid_q;
    assign cache_op_icid    = (state == OLD_COLLECTION) ? old_icid_q : icid_q;
    assign cache_op_target  = target;
    assign cache_op_mapped  = map_valid_q;

    always_comb begin
        if (is_movall) begin
            exec_msg_type       = MSG_MOVE_ALL;
            exec_msg_target     = target;
            exec_msg_new_target = target2_q;
            exec_msg_intid      = 16'd0;
        end else if (second_message_q) begin
            exec_msg_type       = MSG_SET_PENDING;
            exec_msg_target     = new_target_q;
            exec_msg_new_target = 7'd0;
            exec_msg_intid      = intid_q;
        end else begin
            exec_msg_type       = MSG_CLEAR_PENDING;
            exec_msg_target     = old_target_q;
            exec_msg_new_target = 7'd0;
            exec_msg_intid      = intid_q;
        end
    end

    assign search_target      = matches_intid ? old_target_q : target;
    assign search_intid       = intid_q;
    assign search_match_intid = matches_intid;

    // ---- requests to the walker ----------------------------------------------
    assign table_op_write = state == TABLE_WRITE;
    assign table_op_addr  = table_address_q;

    always_comb begin
        if (is_mapd) begin
            table_op_wdata = {16'd0, itt_q, 2'd0, itt_size, map_valid_q};
        end else if (is_discard) begin
            table_op_wdata = 64'd0;
        end else begin
            table_op_wdata = {24'd0, icid_q, intid_q, 15'd0, 1'b1};
        end
    end

    // ---- error record --------------------------------------------------------
    assign err_code    = err_code_q;
    assign err_devid   = devid_q;
    assign err_eventid = eventid_q;
    assign err_opcode  = opcode_q;

    // ---- assertions ----------------------------------------------------------
    assert property (@(posedge clk) disable iff (!rst_n)
        cmd_valid |-> (state == IDLE))
        else $error("command presented while the executor is busy");

    assert property (@(posedge clk) disable iff (!rst_n)
        cmd_valid |-> $past(cfg_enabled))
        else $error("command started while ENABLED was clear");

    assert property (@(posedge clk) disable iff (!rst_n)
        $onehot0({cache_op_valid, table_op_valid, exec_msg_valid, search_load}))
        else $error("more than one executor request at once");

    assert property (@(posedge clk) disable iff (!rst_n)
        (cache_op_valid | table_op_valid | exec_msg_valid | search_load | walk_stale) |-> quiesce_request)
        else $error("executor request without quiesce");

    assert property (@(posedge clk) disable iff (!rst_n)
        $rose(cache_op_valid) |-> pipe_empty)
        else $error("cache operation issued while the pipeline is busy");

    assert property (@(posedge clk) disable iff (!rst_n)
        cache_op_valid & ~cache_op_done |=> cache_op_valid & $stable({cache_op, cache_op_devid, cache_op_eventid, cache_op_icid, cache_op_target, cache_op_mapped}))
        else $error("cache operation dropped or changed before done");

    assert property (@(posedge clk) disable iff (!rst_n)
        table_op_valid & ~table_op_done |=> table_op_valid & $stable({table_op_write, table_op_addr, table_op_wdata}))
        else $error("table operation dropped or changed before done");

    assert property (@(posedge clk) disable iff (!rst_n)
        table_op_valid |-> walk_stale)
        else $error("table operation while walks are not held");

    assert property (@(posedge clk) disable iff (!rst_n)
        exec_msg_valid & ~exec_msg_accept |=> exec_msg_valid & $stable({exec_msg_type, exec_msg_target, exec_msg_new_target, exec_msg_intid}))
        else $error("executor message dropped or changed before accept");

    assert property (@(posedge clk) disable iff (!rst_n)
        exec_msg_accept |-> exec_msg_valid & (32'(exec_msg_tag) < TRACKER_ENTRIES))
        else $error("executor message accepted unasked or with a tag out of range");

    assert property (@(posedge clk) disable iff (!rst_n)
        cache_op_done |-> cache_op_valid)
        else $error("cache operation done without a request");

    assert property (@(posedge clk) disable iff (!rst_n)
        coll_read_valid |-> cache_op_done & (cache_op == COLL_READ))
        else $error("collection read result without a collection read");

    assert property (@(posedge clk) disable iff (!rst_n)
        table_op_done |-> table_op_valid)
        else $error("table operation done without a request");

endmodule
