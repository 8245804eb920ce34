// ============================================================================
// its_regs.sv : register file, error record and event counters
// ============================================================================

module its_regs #(
    parameter int TRACKER_ENTRIES = 64
) (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,
    input  logic           xfer_request,
    input  logic           xfer_write,
    input  logic [15:2]    xfer_addr,
    input  logic [31:0]    xfer_wdata,
    input  logic [3:0]     xfer_strobe,
    output logic           xfer_acknowledge,
    output logic [31:0]    resp_rdata,
    output logic           resp_error,
    output logic           core_ready,
    output logic           cfg_enabled,
    output logic [47:12]   cfg_cmd_base,
    output logic [7:0]     cfg_cmd_size,
    output logic [14:0]    cfg_cmd_write,
    output logic           cfg_cmd_base_written,
    output logic [47:12]   cfg_dt_base,
    input  logic [14:0]    status_cmd_read,
    input  logic           status_fetch_idle,
    input  logic           status_exec_idle,
    input  logic [3:0]     err_valid,
    input  logic [3:0][3:0]  err_code,
    input  logic [3:0][19:0] err_devid,
    input  logic [3:0][15:0] err_eventid,
    input  logic [7:0]     err_opcode,
    input  logic           count_received,
    input  logic           count_translated,
    input  logic [2:0]     count_dropped,
    input  logic           count_command
);

    import its_pkg::*;

    // ---- register offsets ---------------------------------------------------
    localparam logic [15:0] OFFSET_CTLR         = 16'h0000;
    localparam logic [15:0] OFFSET_TYPER        = 16'h0008;
    localparam logic [15:0] OFFSET_CBASER_LO    = 16'h0010;
    localparam logic [15:0] OFFSET_CBASER_HI    = 16'h0014;
    localparam logic [15:0] OFFSET_CWRITER      = 16'h0018;
    localparam logic [15:0] OFFSET_CREADR       = 16'h001C;
    localparam logic [15:0] OFFSET_DTBASER_LO   = 16'h0020;
    localparam logic [15:0] OFFSET_DTBASER_HI   = 16'h0024;
    localparam logic [15:0] OFFSET_CNT_RECEIVED = 16'h0030;
    localparam logic [15:0] OFFSET_CNT_XLATED   = 16'h0034;
    localparam logic [15:0] OFFSET_CNT_DROPPED  = 16'h0038;
    localparam logic [15:0] OFFSET_CNT_COMMANDS = 16'h003C;
    localparam logic [15:0] OFFSET_ERR_STATUS   = 16'h0040;
    localparam logic [15:0] OFFSET_ERR_DEVICE   = 16'h0044;
    localparam logic [15:0] OFFSET_ERR_EVENT    = 16'h0048;

    localparam logic [31:0] TYPER_VALUE   = {8'(ICID_BITS), 8'(EVENTID_BITS), 8'(DEVID_BITS), 8'(TRACKER_ENTRIES)};
    localparam logic [5:0]  SETTLE_CYCLES = 6'd44;

    // ---- request crossing ---------------------------------------------------
    // The request is a four-phase handshake from the pclk domain. The held
    // request fields are read only in the cycle in which the synchronized
    // request is served, and the response fields change only at that edge,
    // so they are stable while the acknowledge is high.
    logic       request_sync;
    logic       acknowledge_q;
    logic [5:0] settle_q;
    logic       settled;
    logic       core_ready_q;
    logic       serve;
    logic       perform;

    its_sync #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (xfer_request),
        .sync_out (request_sync)
    );

    // For 44 cycles after a core reset every request is answered with an
    // error and not performed. A reset shorter than a pclk cycle can pass
    // unseen by the pclk side, so this refuses every transfer that began
    // during the reset or in the first pclk cycle after it, while one that
    // begins four pclk cycles after it is served. A request left over from
    // before the reset is refused the same way.
    assign settled = settle_q == SETTLE_CYCLES;
    assign serve   = request_sync && !acknowledge_q;
    assign perform = serve && settled;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acknowledge_q <= 1'b0;
            settle_q      <= '0;
            core_ready_q  <= 1'b0;
        end else begin
            core_ready_q <= 1'b1;
            if (!settled) begin
                settle_q <= settle_q + 6'd1;
            end
            if (serve) begin
                acknowledge_q <= 1'b1;
            end else if (!request_sync) begin
                acknowledge_q <= 1'b0;
            end
        end
    end

    assign xfer_acknowledge = acknowledge_q;
    assign core_ready       = core_ready_q;

    // ---- registers ----------------------------------------------------------
    logic         enabled_q;
    logic [47:12] cmd_base_q;
    logic [7:0]   cmd_size_q;
    logic [14:0]  cmd_write_q;
    logic         cmd_base_written_q;
    logic [47:12] dt_base_q;
    logic [31:0]  received_q;
    logic [31:0]  translated_q;
    logic [31:0]  dropped_q;
    logic [31:0]  commands_q;
    logic         error_valid_q;
    logic         error_overflow_q;
    logic         error_command_q;
    logic [3:0]   error_code_q;
    logic [7:0]   error_opcode_q;
    logic [19:0]  error_devid_q;
    logic [15:0]  error_eventid_q;
    logic [31:0]  resp_rdata_q;
    logic         resp_error_q;

    // ---- read decode --------------------------------------------------------
    logic        address_hit;
    logic [31:0] read_value;

    always_comb begin
        address_hit = 1'b1;
        read_value  = '0;
        case ({xfer_addr, 2'b00})
            OFFSET_CTLR:         read_value = {status_fetch_idle && status_exec_idle, 30'd0, enabled_q};
            OFFSET_TYPER:        read_value = TYPER_VALUE;
            OFFSET_CBASER_LO:    read_value = {cmd_base_q[31:12], 4'd0, cmd_size_q};
            OFFSET_CBASER_HI:    read_value = {16'd0, cmd_base_q[47:32]};
            OFFSET_CWRITER:      read_value = {12'd0, cmd_write_q, 5'd0};
            OFFSET_CREADR:       read_value = {12'd0, status_cmd_read, 5'd0};
            OFFSET_DTBASER_LO:   read_value = {dt_base_q[31:12], 12'd0};
            OFFSET_DTBASER_HI:   read_value = {16'd0, dt_base_q[47:32]};
            OFFSET_CNT_RECEIVED: read_value = received_q;
            OFFSET_CNT_XLATED:   read_value = translated_q;
            OFFSET_CNT_DROPPED:  read_value = dropped_q;
            OFFSET_CNT_COMMANDS: read_value = commands_q;
            OFFSET_ERR_STATUS:   read_value = {16'd0, error_opcode_q, error_code_q, 1'b0, error_command_q, error_overflow_q, error_valid_q};
            OFFSET_ERR_DEVICE:   read_value = {12'd0, error_devid_q};
            OFFSET_ERR_EVENT:    read_value = {16'd0, error_eventid_q};
            default:             address_hit = 1'b0;
        endcase
    end

    // ---- write decode -------------------------------------------------------
    // A write is merged into the addressed register's current value byte by
    // byte, and each register then takes its own fields of the merged word.
    logic [31:0] byte_mask;
    logic [31:0] merged;
    logic        write_access;
    logic        write_ctlr;
    logic        write_cbaser_lo;
    logic        write_cbaser_hi;
    logic        write_cwriter;
    logic        write_dtbaser_lo;
    logic        write_dtbaser_hi;
    logic        write_err_status;
    logic        base_write;

    assign byte_mask = {{8{xfer_strobe[3]}}, {8{xfer_strobe[2]}}, {8{xfer_strobe[1]}}, {8{xfer_strobe[0]}}};
    assign merged    = (read_value & ~byte_mask) | (xfer_wdata & byte_mask);

    assign write_access     = perform && xfer_write;
    assign write_ctlr       = write_access && ({xfer_addr, 2'b00} == OFFSET_CTLR);
    assign write_cbaser_lo  = write_access && ({xfer_addr, 2'b00} == OFFSET_CBASER_LO)  && !enabled_q;
    assign write_cbaser_hi  = write_access && ({xfer_addr, 2'b00} == OFFSET_CBASER_HI)  && !enabled_q;
    assign write_dtbaser_lo = write_access && ({xfer_addr, 2'b00} == OFFSET_DTBASER_LO) && !enabled_q;
    assign write_dtbaser_hi = write_access && ({xfer_addr, 2'b00} == OFFSET_DTBASER_HI) && !enabled_q;
    assign write_err_status = write_access && ({xfer_addr, 2'b00} == OFFSET_ERR_STATUS);
    assign base_write       = write_cbaser_lo || write_cbaser_hi;

    // new offset inside the ring (index bits 14:7 at most SIZE)
    assign write_cwriter    = write_access && ({xfer_addr, 2'b00} == OFFSET_CWRITER) && (merged[19:12] <= cmd_size_q);

    // ---- access group -------------------------------------------------------
    // Configuration registers change only when a request is served or in
    // reset, so they share one clock gate.
    logic access_clk;

    its_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (serve || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        if (!rst_n) begin
            enabled_q   <= 1'b0;
            cmd_base_q  <= '0;
            cmd_size_q  <= '0;
            cmd_write_q <= '0;
            dt_base_q   <= '0;
        end else begin
            if (write_ctlr) begin
                enabled_q <= merged[0];
            end
            if (write_cbaser_lo) begin
                cmd_base_q[31:12] <= merged[31:12];
                cmd_size_q        <= merged[7:0];
            end
            if (write_cbaser_hi) begin
                cmd_base_q[47:32] <= merged[15:0];
            end
            if (write_cwriter) begin
                cmd_write_q <= merged[19:5];
            end
            if (write_dtbaser_lo) begin
                dt_base_q[31:12] <= merged[31:12];
            end
            if (write_dtbaser_hi) begin
                dt_base_q[47:32] <= merged[15:0];
            end
        end
    end

    // The held response is loaded only at the edge that serves a request,
    // never in reset, so it stays stable while the pclk side takes it, even
    // when a core reset begins in that time. request_sync is 0 in reset, so
    // a request left over from before a reset is served after it, and the
    // settle count answers it with an error.
    logic response_clk;

    its_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (serve),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        resp_rdata_q <= (perform && !xfer_write) ? read_value : '0;
        resp_error_q <= !perform || !address_hit;
    end

    assign resp_rdata = resp_rdata_q;
    assign resp_error = resp_error_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_base_written_q <= 1'b0;
        end else begin
            cmd_base_written_q <= base_write;
        end
    end

    assign cfg_enabled          = enabled_q;
    assign cfg_cmd_base         = cmd_base_q;
    assign cfg_cmd_size         = cmd_size_q;
    assign cfg_cmd_write        = cmd_write_q;
    assign cfg_cmd_base_written = cmd_base_written_q;
    assign cfg_dt_base          = dt_base_q;

    // ---- event counters -----------------------------------------------------
    // Events are registered here first, so the counters lag by one cycle.
    logic       received_event_q;
    logic       translated_event_q;
    logic [2:0] dropped_event_q;
    logic       command_event_q;
    logic [1:0] dropped_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            received_event_q   <= 1'b0;
            translated_event_q <= 1'b0;
            dropped_event_q    <= '0;
            command_event_q    <= 1'b0;
        end else begin
            received_event_q   <= count_received;
            translated_event_q <= count_translated;
            dropped_event_q    <= count_dropped;
            command_event_q    <= count_command;
        end
    end

    assign dropped_count = 2'(dropped_event_q[0]) + 2'(dropped_event_q[1]) + 2'(dropped_event_q[2]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            received_q   <= '0;
            translated_q <= '0;
            dropped_q    <= '0;
            commands_q   <= '0;
        end else begin
            received_q   <= received_q + 32'(received_event_q);
            translated_q <= translated_q + 32'(translated_event_q);
            dropped_q    <= dropped_q + 32'(dropped_count);
            commands_q   <= commands_q + 32'(command_event_q);
        end
    end

    // ---- error record -------------------------------------------------------
    // A clear of VALID and a new error in the same cycle leave the new error
    // recorded. A clear of OVERFLOW loses to an overflow in the same cycle.
    logic       clear_valid;
    logic       clear_overflow;
    logic       valid_kept;
    logic       error_any;
    logic       error_several;
    logic       record;
    logic [1:0] source;
    logic       record_clk;

    assign clear_valid    = write_err_status && xfer_strobe[0] && xfer_wdata[0];
    assign clear_overflow = write_err_status && xfer_strobe[0] && xfer_wdata[1];
    assign valid_kept     = error_valid_q && !clear_valid;
    assign error_any      = |err_valid;
    assign error_several  = (err_valid & (err_valid - 4'd1)) != 4'd0;
    assign record         = error_any && !valid_kept;

    // fixed priority: MSI input, pipeline, walker, executor
    always_comb begin
        if (err_valid[0]) begin
            source = 2'd0;
        end else if (err_valid[1]) begin
            source = 2'd1;
        end else if (err_valid[2]) begin
            source = 2'd2;
        end else begin
            source = 2'd3;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_valid_q    <= 1'b0;
            error_overflow_q <= 1'b0;
        end else begin
            error_valid_q <= error_any || valid_kept;
            if (error_any && (valid_kept || error_several)) begin
                error_overflow_q <= 1'b1;
            end else if (clear_overflow) begin
                error_overflow_q <= 1'b0;
            end
        end
    end

    its_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        if (!rst_n) begin
            error_command_q <= 1'b0;
            error_code_q    <= '0;
            error_opcode_q  <= '0;
            error_devid_q   <= '0;
            error_eventid_q <= '0;
        end else begin
            error_command_q <= source == 2'd3;
            error_code_q    <= err_code[source];
            error_opcode_q  <= (source == 2'd3) ? err_opcode : 8'd0;
            error_devid_q   <= err_devid[source];
            error_eventid_q <= err_eventid[source];
        end
    end

    // ---- assertions ---------------------------------------------------------
    assert property (@(posedge clk) disable iff (!rst_n)
        acknowledge_q && request_sync |=> $stable(resp_rdata_q) && $stable(resp_error_q))
        else $error("response changed while the acknowledge was high");

    // The pclk side takes the held response up to one pclk period after the
    // acknowledge, and a core reset may fall in that time, so the held
    // response changes only at the edge that serves a request, in reset too.
    // The first two edges of a simulation are left out: a clock gate's start
    // state can pass the first, and before them $past holds no sample
    // ($past(1'b1, 2) reads 0 there in the bench's simulator, and X starts
    // are left out by $isunknown).
    assert property (@(posedge clk) disable iff (scan_en)
        $past(1'b1, 2) && !$isunknown($past({resp_rdata_q, resp_error_q})) && $changed({resp_rdata_q, resp_error_q})
        |-> $past(serve))
        else $error("held response changed in a cycle that served no request");

    assert property (@(posedge clk) disable iff (!rst_n)
        perform |-> $stable(xfer_write) && $stable(xfer_addr) && $stable(xfer_wdata) && $stable(xfer_strobe))
        else $error("request fields changed while the request was being served");

    assert property (@(posedge clk) disable iff (!rst_n)
        record |=> error_valid_q)
        else $error("error not recorded");

endmodule
