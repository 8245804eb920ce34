// ============================================================================
// its_table_walk.sv : device and translation table walker
// ============================================================================

module its_table_walk (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [47:12] cfg_dt_base,
    input  logic         walk_request,
    input  logic [19:0]  walk_devid,
    input  logic [15:0]  walk_eventid,
    output logic         walk_take,
    output logic         walk_end,
    output logic [1:0]   walk_end_kind,
    output logic         fill_valid,
    output logic [19:0]  fill_devid,
    output logic [15:0]  fill_eventid,
    output logic [47:8]  fill_itt_base,
    output logic [4:0]   fill_itt_size,
    output logic [15:0]  fill_intid,
    output logic [7:0]   fill_icid,
    input  logic         fill_done,
    input  logic         walk_stale,
    output logic         walker_idle,
    input  logic         table_op_valid,
    input  logic         table_op_write,
    input  logic [47:3]  table_op_addr,
    input  logic [63:0]  table_op_wdata,
    output logic         table_op_done,
    output logic         table_op_error,
    output logic [63:0]  table_op_rdata,
    output logic         ar_valid,
    input  logic         ar_ready,
    output logic [47:3]  ar_addr,
    input  logic         r_valid,
    input  logic [63:0]  r_data,
    input  logic         r_error,
    output logic         aw_valid,
    input  logic         aw_ready,
    output logic [47:3]  aw_addr,
    output logic [63:0]  w_data,
    input  logic         b_valid,
    input  logic         b_error,
    output logic         count_dropped,
    output logic         err_valid,
    output logic [3:0]   err_code,
    output logic [19:0]  err_devid,
    output logic [15:0]  err_eventid
);

    import its_pkg::*;

    // ---- codes ---------------------------------------------------------------
    localparam logic [1:0] END_FILL  = 2'd0;
    localparam logic [1:0] END_FAULT = 2'd1;
    localparam logic [1:0] END_STALE = 2'd2;

    typedef enum logic [3:0] {
        IDLE,
        WALK_START,
        DTE_REQUEST,
        DTE_RESPONSE,
        DTE_CHECK,
        ITE_REQUEST,
        ITE_RESPONSE,
        ITE_CHECK,
        FILL,
        WALK_FINISH,
        OP_READ,
        OP_WRITE,
        OP_RESPONSE,
        OP_FINISH
    } state_t;

    state_t       state;
    state_t       state_next;
    logic [1:0]   end_kind;
    logic [3:0]   fault_code;

    // ---- walk data -----------------------------------------------------------
    logic [19:0]  devid_q;
    logic [15:0]  eventid_q;
    logic [47:3]  address_q;
    logic [63:0]  response_q;
    logic         response_error_q;
    logic [47:8]  itt_q;
    logic [4:0]   itt_size_q;
    logic [1:0]   end_kind_q;
    logic [3:0]   fault_code_q;

    // ---- stale marking -------------------------------------------------------
    // walk_stale stays high for the whole of a command that changes tables or
    // cache entries. A walk that overlaps it in any cycle is stale, and no new
    // walk starts under it, so the executor's own accesses find the walker idle.
    logic         walking;
    logic         stale_q;
    logic         stale;

    assign walking = (state != IDLE) & (state != OP_READ) & (state != OP_WRITE) & (state != OP_RESPONSE) & (state != OP_FINISH);
    assign stale   = stale_q | walk_stale;

    // ---- event range and table addresses -------------------------------------
    logic [15:0]  event_limit;
    logic         event_out_of_range;
    logic [47:3]  dte_address;
    logic [47:3]  ite_address;

    // EventID bit i is allowed when the ITT holds at least 2^(i+1) entries
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            event_limit[i] = response_q[5:1] >= 5'(i);
        end
    end

    assign event_out_of_range = |(eventid_q & ~event_limit);

    assign dte_address = {cfg_dt_base + 36'(devid_q[19:9]), devid_q[8:0]};
    assign ite_address = {response_q[47:8] + 40'(eventid_q[15:5]), eventid_q[4:0]};

    // ---- sequencer -----------------------------------------------------------
    always_comb begin
        state_next = state;
        end_kind   = END_FILL;
        fault_code = ERR_TABLE_ACCESS;

        case (state)
            // table operations of the executor go ahead of walks
            IDLE: begin
                if (table_op_valid) begin
                    if (table_op_write) begin
                        state_next = OP_WRITE;
                    end else begin
                        state_next = OP_READ;
                    end
                end else if (walk_request && !walk_stale) begin
                    state_next = WALK_START;
                end
            end

            WALK_START: begin
                if (stale) begin
                    state_next = WALK_FINISH;
                    end_kind   = END_STALE;
                end else begin
                    state_next = DTE_REQUEST;
                end
            end

            DTE_REQUEST: begin
                if (ar_ready) begin
                    state_next = DTE_RESPONSE;
                end
            end

            DTE_RESPONSE: begin
                if (r_valid) begin
                    state_next = DTE_CHECK;
                end
            end

            DTE_CHECK: begin
                if (stale) begin
                    state_next = WALK_FINISH;
                    end_kind   = END_STALE;
                end else if (response_error_q) begin
                    state_next = WALK_FINISH;
                    end_kind   = END_FAULT;
                    fault_code = ERR_TABLE_ACCESS;
                end else if (!response_q[0]) begin
                    state_next = WALK_FINISH;
                    end_kind   = END_FAULT;
                    fault_code = ERR_UNMAPPED_DEVICE;
                end else if (event_out_of_range) begin
                    state_next = WALK_FINISH;
                    end_kind   = END_FAULT;
                    fault_code = ERR_EVENT_RANGE;
                end else begin
                    state_next = ITE_REQUEST;
                end
            end

            ITE_REQUEST: begin
                if (ar_ready) begin
                    state_next = ITE_RESPONSE;
                end
            end

            ITE_RESPONSE: begin
                if (r_valid) begin
                    state_next = ITE_CHECK;
                end
            end

            ITE_CHECK: begin
                if (stale) begin
                    state_next = WALK_FINISH;
                    end_kind   = END_STALE;
                end else if (response_error_q) begin
                    state_next = WALK_FINISH;
                    end_kind   = END_FAULT;
                    fault_code = ERR_TABLE_ACCESS;
                end else if (!response_q[0]) begin
                    state_next = WALK_FINISH;
                    end_kind   = END_FAULT;
                    fault_code = ERR_UNMAPPED_EVENT;
                end else begin
                    state_next = FILL;
                end
            end

            // A fill that has started always completes, and the executor marks
            // walks stale only once no fill runs, so fill_done wins here.
            FILL: begin
                if (fill_done) begin
                    state_next = WALK_FINISH;
                    end_kind   = END_FILL;
                end else if (stale) begin
                    state_next = WALK_FINISH;
                    end_kind   = END_STALE;
                end
            end

            WALK_FINISH: begin
                state_next = IDLE;
            end

            OP_READ: begin
                if (ar_ready) begin
                    state_next = OP_RESPONSE;
                end
            end

            OP_WRITE: begin
                if (aw_ready) begin
                    state_next = OP_RESPONSE;
                end
            end

            OP_RESPONSE: begin
                if (r_valid || b_valid) begin
                    state_next = OP_FINISH;
                end
            end

            OP_FINISH: begin
                state_next = IDLE;
            end

            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // ---- control registers ---------------------------------------------------
    logic take;
    logic finishing;

    assign take      = (state == IDLE) & (state_next == WALK_START);
    assign finishing = (state != WALK_FINISH) & (state_next == WALK_FINISH);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            stale_q       <= 1'b0;
            walker_idle   <= 1'b1;
            walk_take     <= 1'b0;
            walk_end      <= 1'b0;
            fill_valid    <= 1'b0;
            ar_valid      <= 1'b0;
            aw_valid      <= 1'b0;
            table_op_done <= 1'b0;
            err_valid     <= 1'b0;
        end else begin
            state         <= state_next;
            walker_idle   <= state_next == IDLE;
            walk_take     <= take;
            walk_end      <= finishing;
            fill_valid    <= state_next == FILL;
            ar_valid      <= (state_next == DTE_REQUEST) | (state_next == ITE_REQUEST) | (state_next == OP_READ);
            aw_valid      <= state_next == OP_WRITE;
            table_op_done <= state_next == OP_FINISH;
            err_valid     <= finishing & (end_kind == END_FAULT);

            if (take) begin
                stale_q <= 1'b0;
            end else if (walking && walk_stale) begin
                stale_q <= 1'b1;
            end
        end
    end

    // ---- data registers, clocked only while busy or asked --------------------
    logic field_enable;
    logic field_clk;

    assign field_enable = (state != IDLE) | walk_request | table_op_valid;

    its_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (field_enable),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
        if (take) begin
            devid_q   <= walk_devid;
            eventid_q <= walk_eventid;
        end

        if ((state == IDLE) && table_op_valid) begin
            address_q <= table_op_addr;
        end else if (state == WALK_START) begin
            address_q <= dte_address;
        end else if (state == DTE_CHECK) begin
            address_q <= ite_address;
        end

        if (state == DTE_CHECK) begin
            itt_q      <= response_q[47:8];
            itt_size_q <= response_q[5:1];
        end

        if (r_valid) begin
            response_q       <= r_data;
            response_error_q <= r_error;
        end else if (b_valid) begin
            response_error_q <= b_error;
        end

        if (finishing) begin
            end_kind_q   <= end_kind;
            fault_code_q <= fault_code;
        end
    end

    // ---- outputs -------------------------------------------------------------
    assign walk_end_kind  = end_kind_q;

    assign fill_devid     = devid_q;
    assign fill_eventid   = eventid_q;
    assign fill_itt_base  = itt_q;
    assign fill_itt_size  = itt_size_q;
    assign fill_intid     = response_q[31:16];
    assign fill_icid      = response_q[39:32];

    assign table_op_error = response_error_q;
    assign table_op_rdata = response_q;

    assign ar_addr        = address_q;
    assign aw_addr        = address_q;
    assign w_data         = table_op_wdata;

    assign count_dropped  = err_valid;
    assign err_code       = fault_code_q;
    assign err_devid      = devid_q;
    assign err_eventid    = eventid_q;

    // ---- assertions ----------------------------------------------------------
    assert property (@(posedge clk) disable iff (!rst_n)
        ar_valid & ~ar_ready |=> ar_valid & $stable(ar_addr))
        else $error("read request dropped or changed before ready");

    assert property (@(posedge clk) disable iff (!rst_n)
        aw_valid & ~aw_ready |=> aw_valid & $stable({aw_addr, w_data}))
        else $error("write request dropped or changed before ready");

    assert property (@(posedge clk) disable iff (!rst_n)
        r_valid |-> (state == DTE_RESPONSE) | (state == ITE_RESPONSE) | ((state == OP_RESPONSE) & ~table_op_write))
        else $error("read response with no read outstanding");

    assert property (@(posedge clk) disable iff (!rst_n)
        b_valid |-> (state == OP_RESPONSE) & table_op_write)
        else $error("write response with no write outstanding");

    assert property (@(posedge clk) disable iff (!rst_n)
        fill_valid & ~fill_done & ~walk_stale |=> fill_valid & $stable({fill_devid, fill_eventid, fill_itt_base, fill_itt_size, fill_intid, fill_icid}))
        else $error("fill dropped or changed before done");

    assert property (@(posedge clk) disable iff (!rst_n)
        fill_done |-> fill_valid & ~walk_stale)
        else $error("fill done without a fill, or while walks are stale");

    assert property (@(posedge clk) disable iff (!rst_n)
        table_op_valid |-> walk_stale)
        else $error("table operation while walks are not held");

    assert property (@(posedge clk) disable iff (!rst_n)
        $rose(table_op_valid) |-> walker_idle)
        else $error("table operation issued while the walker is busy");

    assert property (@(posedge clk) disable iff (!rst_n)
        walking & (state != WALK_START) & (state != WALK_FINISH) |-> ~walk_request)
        else $error("walk request held while its walk runs");

    assert property (@(posedge clk) disable iff (!rst_n)
        walk_end |-> (walk_end_kind != 2'd3))
        else $error("walk ended with an undefined kind");

endmodule
