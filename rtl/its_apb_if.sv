// ============================================================================
// its_apb_if.sv : APB4 subordinate and request crossing, pclk domain
// ============================================================================

module its_apb_if (
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    // PADDR[1:0] and PPROT are ignored by the register map.
    input  logic [15:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  apb_pprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        core_ready,
    output logic        xfer_request,
    output logic        xfer_write,
    output logic [15:2] xfer_addr,
    output logic [31:0] xfer_wdata,
    output logic [3:0]  xfer_strobe,
    input  logic        xfer_acknowledge,
    input  logic [31:0] resp_rdata,
    input  logic        resp_error
);

    import its_pkg::*;

    // ---- synchronizers ------------------------------------------------------
    // core_ready_sync resets to 1, so a transfer just after an APB reset alone
    // is not refused while the core runs. If the core is in reset as well, the
    // request is abandoned once core_ready arrives at 0. The acknowledge may
    // reset to 0: an APB reset holds the request low for at least two pclk
    // cycles, and the clk side lowers its acknowledge within three clk cycles
    // of the request falling.
    logic acknowledge_sync;
    logic core_ready_sync;

    its_sync #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_acknowledge_sync (
        .clk      (pclk),
        .rst_n    (rst_n),
        .async_in (xfer_acknowledge),
        .sync_out (acknowledge_sync)
    );

    its_sync #(
        .STAGES      (2),
        .RESET_VALUE (1'b1)
    ) u_core_ready_sync (
        .clk      (pclk),
        .rst_n    (rst_n),
        .async_in (core_ready),
        .sync_out (core_ready_sync)
    );

    // ---- access phase -------------------------------------------------------
    // PSEL and PENABLE are registered, so they show the access phase of a
    // completed transfer for two cycles after PREADY was set. ready_q and
    // done_q mask those cycles.
    logic        select_q;
    logic        enable_q;
    logic        request_q;
    logic        ready_q;
    logic        done_q;
    logic        slave_error_q;
    logic [31:0] read_data_q;
    logic        xfer_write_q;
    logic [15:2] xfer_addr_q;
    logic [31:0] xfer_wdata_q;
    logic [3:0]  xfer_strobe_q;

    logic access;
    logic refuse;
    logic start;
    logic abandon;
    logic answer;

    assign access  = select_q && enable_q && !request_q && !ready_q && !done_q;
    assign refuse  = access && !core_ready_sync;
    assign start   = access && core_ready_sync && !acknowledge_sync;
    assign abandon = request_q && !core_ready_sync;
    assign answer  = request_q && core_ready_sync && acknowledge_sync;

    // apb_pready falls as soon as the APB reset is asserted, so its flop
    // takes the synchronized reset asynchronously.
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= refuse || abandon || answer;
        end
    end

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            select_q      <= 1'b0;
            enable_q      <= 1'b0;
            request_q     <= 1'b0;
            done_q        <= 1'b0;
            slave_error_q <= 1'b0;
        end else begin
            select_q      <= apb_psel;
            enable_q      <= apb_penable;
            done_q        <= ready_q;
            slave_error_q <= refuse || abandon || (answer && resp_error);
            if (start) begin
                request_q <= 1'b1;
            end else if (abandon || answer) begin
                request_q <= 1'b0;
            end
        end
    end

    // The transfer is still in its access phase here, so the bus fields are
    // taken straight from the ports.
    always_ff @(posedge pclk) begin
        if (start) begin
            xfer_write_q  <= apb_pwrite;
            xfer_addr_q   <= apb_paddr[15:2];
            xfer_wdata_q  <= apb_pwdata;
            xfer_strobe_q <= apb_pstrb;
        end
    end

    always_ff @(posedge pclk) begin
        read_data_q <= answer ? resp_rdata : '0;
    end

    assign xfer_request = request_q;
    assign xfer_write   = xfer_write_q;
    assign xfer_addr    = xfer_addr_q;
    assign xfer_wdata   = xfer_wdata_q;
    assign xfer_strobe  = xfer_strobe_q;

    assign apb_pready   = ready_q;
    assign apb_pslverr  = slave_error_q;
    assign apb_prdata   = read_data_q;

    // ---- assertions ---------------------------------------------------------
    assert property (@(posedge pclk) disable iff (!rst_n)
        request_q && !acknowledge_sync && core_ready_sync |=> request_q && $stable(xfer_addr_q) && $stable(xfer_wdata_q) && $stable(xfer_strobe_q) && $stable(xfer_write_q))
        else $error("request dropped or changed before its acknowledge");

    assert property (@(posedge pclk) disable iff (!rst_n)
        start |-> apb_psel && apb_penable)
        else $error("request fields taken outside an access phase");

    assert property (@(posedge pclk) disable iff (!rst_n)
        ready_q |=> !ready_q)
        else $error("PREADY held for more than one cycle");

endmodule
