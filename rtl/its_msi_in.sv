// ============================================================================
// its_msi_in.sv : MSI input register, parity check and drop
// ============================================================================

module its_msi_in (
    input  logic        clk,
    input  logic        rst_n,
    // no clock gate in this unit
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        window_open,
    input  logic        msi_valid,
    output logic        msi_ready,
    input  logic [19:0] msi_devid,
    input  logic [15:0] msi_eventid,
    input  logic        msi_parity,
    output logic        req_valid,
    output logic [19:0] req_devid,
    output logic [15:0] req_eventid,
    input  logic        req_take,
    output logic        count_received,
    output logic        err_valid,
    output logic [3:0]  err_code,
    output logic [19:0] err_devid,
    output logic [15:0] err_eventid
);

    import its_pkg::*;

    // ---- handshake and parity -----------------------------------------------
    logic ready_q;
    logic handshake;
    logic parity_bad;

    assign handshake  = msi_valid & ready_q;
    assign parity_bad = ^{msi_devid, msi_eventid, msi_parity};

    // ---- two-entry input buffer ---------------------------------------------
    // Every request taken enters the buffer with its parity flag, which keeps
    // the parity tree off the ready path. A head with bad parity is never
    // presented and leaves the buffer by itself in the next cycle.
    logic        head_valid_q;
    logic        head_bad_q;
    logic [35:0] head_data_q;
    logic        tail_valid_q;
    logic        tail_bad_q;
    logic [35:0] tail_data_q;

    logic        pop;
    logic        head_valid_next;
    logic        tail_valid_next;
    logic [35:0] in_data;

    assign in_data         = {msi_devid, msi_eventid};
    assign pop             = head_valid_q & (head_bad_q | req_take);
    assign head_valid_next = handshake | (pop ? tail_valid_q : head_valid_q);
    assign tail_valid_next = pop ? (tail_valid_q & handshake) : (tail_valid_q | (handshake & head_valid_q));

    // msi_ready falls as soon as the reset is asserted, so its flop takes
    // the synchronized reset asynchronously.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= window_open & ~tail_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
            tail_valid_q <= 1'b0;
        end else begin
            head_valid_q <= head_valid_next;
            tail_valid_q <= tail_valid_next;
        end
    end

    // ---- buffer words -------------------------------------------------------
    // Load enables rather than clock gates, because the enables follow
    // msi_valid, a port input, and a gate's enable would be due a clock-tree
    // stage earlier. The tail is written on every handshake and is read only
    // while it is valid.
    logic head_load;

    assign head_load = pop | (handshake & ~head_valid_q);

    always_ff @(posedge clk) begin
        if (head_load) begin
            head_bad_q  <= tail_valid_q ? tail_bad_q : parity_bad;
            head_data_q <= tail_valid_q ? tail_data_q : in_data;
        end
        if (handshake) begin
            tail_bad_q  <= parity_bad;
            tail_data_q <= in_data;
        end
    end

    assign msi_ready   = ready_q;
    assign req_valid   = head_valid_q & ~head_bad_q;
    assign req_devid   = head_data_q[35:16];
    assign req_eventid = head_data_q[15:0];

    // ---- counts and parity errors -------------------------------------------
    // A request with bad parity is reported in its one cycle at the head.
    logic received_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            received_q <= 1'b0;
        end else begin
            received_q <= handshake;
        end
    end

    assign err_valid      = head_valid_q & head_bad_q;
    assign err_code       = ERR_PARITY;
    assign err_devid      = head_data_q[35:16];
    assign err_eventid    = head_data_q[15:0];
    assign count_received = received_q;

    // ---- assertions ---------------------------------------------------------
    assert property (@(posedge clk) disable iff (!rst_n)
        handshake |-> !tail_valid_q)
        else $error("msi_in: request written into a full buffer");

    assert property (@(posedge clk) disable iff (!rst_n)
        req_take |-> req_valid)
        else $error("msi_in: take without a request");

    assert property (@(posedge clk) disable iff (!rst_n)
        req_valid && !req_take |=> req_valid && $stable(req_devid) && $stable(req_eventid))
        else $error("msi_in: request changed before it was taken");

endmodule
