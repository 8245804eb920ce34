// ============================================================================
// its_axi_mgr.sv : AXI4 manager for command fetch and table walks
// ============================================================================

module its_axi_mgr (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         fetch_ar_valid,
    output logic         fetch_ar_ready,
    input  logic [47:4]  fetch_ar_addr,
    input  logic [7:0]   fetch_ar_len,
    output logic         fetch_r_valid,
    output logic [127:0] fetch_r_data,
    output logic         fetch_r_error,
    output logic         fetch_r_last,
    input  logic         walk_ar_valid,
    output logic         walk_ar_ready,
    input  logic [47:3]  walk_ar_addr,
    output logic         walk_r_valid,
    output logic [63:0]  walk_r_data,
    output logic         walk_r_error,
    input  logic         walk_aw_valid,
    output logic         walk_aw_ready,
    input  logic [47:3]  walk_aw_addr,
    input  logic [63:0]  walk_w_data,
    output logic         walk_b_valid,
    output logic         walk_b_error,
    output logic         axi_awvalid,
    input  logic         axi_awready,
    output logic [3:0]   axi_awid,
    output logic [47:0]  axi_awaddr,
    output logic [7:0]   axi_awlen,
    output logic [2:0]   axi_awsize,
    output logic [1:0]   axi_awburst,
    output logic         axi_wvalid,
    input  logic         axi_wready,
    output logic [127:0] axi_wdata,
    output logic [15:0]  axi_wstrb,
    output logic         axi_wlast,
    input  logic         axi_bvalid,
    output logic         axi_bready,
    input  logic [3:0]   axi_bid,
    /* verilator lint_off UNUSEDSIGNAL */
    // Bit 0 of a response only tells OKAY from EXOKAY and SLVERR from DECERR,
    // and each pair is treated alike.
    input  logic [1:0]   axi_bresp,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         axi_arvalid,
    input  logic         axi_arready,
    output logic [3:0]   axi_arid,
    output logic [47:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    output logic [2:0]   axi_arsize,
    output logic [1:0]   axi_arburst,
    input  logic         axi_rvalid,
    output logic         axi_rready,
    input  logic [3:0]   axi_rid,
    input  logic [127:0] axi_rdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   axi_rresp,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         axi_rlast
);

    import its_pkg::*;

    localparam logic [3:0] ID_FETCH   = 4'd0;
    localparam logic [3:0] ID_TABLE   = 4'd1;
    localparam logic [1:0] BURST_INCR = 2'b01;
    localparam logic [2:0] SIZE_8     = 3'd3;

    // ---- read address queue -------------------------------------------------
    // Walker reads win the arbitration. A walk has at most one access
    // outstanding and waits for its answer, so command reads always get the
    // slots in between.
    logic [1:0]       ar_valid_q;
    logic [1:0]       ar_table_q;
    logic [1:0]       ar_wide_q;
    logic [1:0][47:3] ar_addr_q;
    logic [1:0][7:0]  ar_len_q;

    logic        ar_push;
    logic        ar_pop;
    logic        ar_head_load;
    logic [47:3] ar_push_addr;
    logic [7:0]  ar_push_len;

    assign walk_ar_ready  = !ar_valid_q[1];
    assign fetch_ar_ready = !ar_valid_q[1] && !walk_ar_valid;

    assign ar_push      = !ar_valid_q[1] && (walk_ar_valid || fetch_ar_valid);
    assign ar_push_addr = walk_ar_valid ? walk_ar_addr : {fetch_ar_addr, 1'b0};
    assign ar_push_len  = walk_ar_valid ? 8'd0 : fetch_ar_len;

    // axi_arready reaches only the pop below
    assign ar_pop       = ar_valid_q[0] && axi_arready;
    assign ar_head_load = ar_valid_q[1] ? ar_pop : (ar_push && (!ar_valid_q[0] || ar_pop));

    // axi_arvalid falls as soon as the reset is asserted, so the queue's
    // valid flags take the synchronized reset asynchronously.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ar_valid_q <= 2'b00;
        end else begin
            ar_valid_q[0] <= (ar_valid_q[0] && !ar_pop) || ar_valid_q[1] || ar_push;
            ar_valid_q[1] <= ar_valid_q[0] && !ar_pop && (ar_valid_q[1] || ar_push);
        end
    end

    always_ff @(posedge clk) begin
        if (ar_head_load) begin
            ar_table_q[0] <= ar_valid_q[1] ? ar_table_q[1] : walk_ar_valid;
            ar_wide_q[0]  <= ar_valid_q[1] ? ar_wide_q[1]  : !walk_ar_valid;
            ar_addr_q[0]  <= ar_valid_q[1] ? ar_addr_q[1]  : ar_push_addr;
            ar_len_q[0]   <= ar_valid_q[1] ? ar_len_q[1]   : ar_push_len;
        end
        if (ar_push && ar_valid_q[0] && !ar_pop) begin
            ar_table_q[1] <= walk_ar_valid;
            ar_wide_q[1]  <= !walk_ar_valid;
            ar_addr_q[1]  <= ar_push_addr;
            ar_len_q[1]   <= ar_push_len;
        end
    end

    assign axi_arvalid = ar_valid_q[0];
    assign axi_arid    = {3'b000, ar_table_q[0]};
    assign axi_araddr  = {ar_addr_q[0], 3'b000};
    assign axi_arlen   = ar_len_q[0];
    assign axi_arsize  = {ar_wide_q[0], ar_table_q[0], ar_table_q[0]};
    assign axi_arburst = BURST_INCR;

    // ---- write address and data queues --------------------------------------
    // Both queues take an entry in the same cycle, and the subordinate pops
    // each on its own ready.
    logic [1:0]       aw_valid_q;
    logic [1:0][47:3] aw_addr_q;
    logic [1:0]       w_valid_q;
    logic [1:0][63:0] w_data_q;
    logic [1:0]       w_upper_q;
    logic [1:0]       w_lower_q;

    logic write_push;
    logic aw_pop;
    logic w_pop;
    logic aw_head_load;
    logic w_head_load;

    assign walk_aw_ready = !aw_valid_q[1] && !w_valid_q[1];
    assign write_push    = walk_aw_valid && walk_aw_ready;

    // axi_awready and axi_wready reach only these pops
    assign aw_pop = aw_valid_q[0] && axi_awready;
    assign w_pop  = w_valid_q[0] && axi_wready;

    assign aw_head_load = aw_valid_q[1] ? aw_pop : (write_push && (!aw_valid_q[0] || aw_pop));
    assign w_head_load  = w_valid_q[1]  ? w_pop  : (write_push && (!w_valid_q[0]  || w_pop));

    // axi_awvalid and axi_wvalid fall as soon as the reset is asserted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_valid_q <= 2'b00;
            w_valid_q  <= 2'b00;
        end else begin
            aw_valid_q[0] <= (aw_valid_q[0] && !aw_pop) || aw_valid_q[1] || write_push;
            aw_valid_q[1] <= aw_valid_q[0] && !aw_pop && (aw_valid_q[1] || write_push);
            w_valid_q[0]  <= (w_valid_q[0] && !w_pop) || w_valid_q[1] || write_push;
            w_valid_q[1]  <= w_valid_q[0] && !w_pop && (w_valid_q[1] || write_push);
        end
    end

    always_ff @(posedge clk) begin
        if (aw_head_load) begin
            aw_addr_q[0] <= aw_valid_q[1] ? aw_addr_q[1] : walk_aw_addr;
        end
        if (write_push && aw_valid_q[0] && !aw_pop) begin
            aw_addr_q[1] <= walk_aw_addr;
        end
        if (w_head_load) begin
            w_data_q[0]  <= w_valid_q[1] ? w_data_q[1]  : walk_w_data;
            w_upper_q[0] <= w_valid_q[1] ? w_upper_q[1] : walk_aw_addr[3];
            w_lower_q[0] <= w_valid_q[1] ? w_lower_q[1] : !walk_aw_addr[3];
        end
        if (write_push && w_valid_q[0] && !w_pop) begin
            w_data_q[1]  <= walk_w_data;
            w_upper_q[1] <= walk_aw_addr[3];
            w_lower_q[1] <= !walk_aw_addr[3];
        end
    end

    assign axi_awvalid = aw_valid_q[0];
    assign axi_awid    = ID_TABLE;
    assign axi_awaddr  = {aw_addr_q[0], 3'b000};
    assign axi_awlen   = 8'd0;
    assign axi_awsize  = SIZE_8;
    assign axi_awburst = BURST_INCR;

    assign axi_wvalid  = w_valid_q[0];
    assign axi_wdata   = {w_data_q[0], w_data_q[0]};
    assign axi_wstrb   = {{8{w_upper_q[0]}}, {8{w_lower_q[0]}}};
    assign axi_wlast   = 1'b1;

    // ---- response inputs ----------------------------------------------------
    logic         response_ready_q;
    logic         r_valid_q;
    logic [3:0]   r_id_q;
    logic [127:0] r_data_q;
    logic         r_error_q;
    logic         r_last_q;
    logic         b_valid_q;
    logic [3:0]   b_id_q;
    logic         b_error_q;

    // axi_rready and axi_bready fall as soon as the reset is asserted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_ready_q <= 1'b0;
        end else begin
            response_ready_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r_valid_q <= 1'b0;
            b_valid_q <= 1'b0;
        end else begin
            r_valid_q <= axi_rvalid && response_ready_q;
            b_valid_q <= axi_bvalid && response_ready_q;
        end
    end

    // Payload is sampled every cycle and used only behind its valid flop.
    always_ff @(posedge clk) begin
        r_id_q    <= axi_rid;
        r_data_q  <= axi_rdata;
        r_error_q <= axi_rresp[1];
        r_last_q  <= axi_rlast;
        b_id_q    <= axi_bid;
        b_error_q <= axi_bresp[1];
    end

    assign axi_rready = response_ready_q;
    assign axi_bready = response_ready_q;

    // ---- table access in flight ---------------------------------------------
    // A response is passed to the walker only while it has that access
    // outstanding, so a stray table ID is ignored like an unknown one.
    logic table_read_busy_q;
    logic table_read_upper_q;
    logic table_write_busy_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_read_busy_q  <= 1'b0;
            table_write_busy_q <= 1'b0;
        end else begin
            if (walk_ar_valid && walk_ar_ready) begin
                table_read_busy_q <= 1'b1;
            end else if (walk_r_valid) begin
                table_read_busy_q <= 1'b0;
            end
            if (write_push) begin
                table_write_busy_q <= 1'b1;
            end else if (walk_b_valid) begin
                table_write_busy_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (walk_ar_valid && walk_ar_ready) begin
            table_read_upper_q <= walk_ar_addr[3];
        end
    end

    // ---- response routing ---------------------------------------------------
    assign fetch_r_valid = r_valid_q && (r_id_q == ID_FETCH);
    assign fetch_r_data  = r_data_q;
    assign fetch_r_error = r_error_q;
    assign fetch_r_last  = r_last_q;

    assign walk_r_valid  = r_valid_q && (r_id_q == ID_TABLE) && table_read_busy_q;
    assign walk_r_data   = table_read_upper_q ? r_data_q[127:64] : r_data_q[63:0];
    assign walk_r_error  = r_error_q;

    assign walk_b_valid  = b_valid_q && (b_id_q == ID_TABLE) && table_write_busy_q;
    assign walk_b_error  = b_error_q;

    // ---- assertions ---------------------------------------------------------
    assert property (@(posedge clk) disable iff (!rst_n)
        axi_arvalid && !axi_arready |=> axi_arvalid && $stable(axi_araddr) && $stable(axi_arlen) && $stable(axi_arid))
        else $error("AR payload changed while waiting for arready");

    assert property (@(posedge clk) disable iff (!rst_n)
        axi_awvalid && !axi_awready |=> axi_awvalid && $stable(axi_awaddr))
        else $error("AW payload changed while waiting for awready");

    assert property (@(posedge clk) disable iff (!rst_n)
        axi_wvalid && !axi_wready |=> axi_wvalid && $stable(axi_wdata) && $stable(axi_wstrb))
        else $error("W payload changed while waiting for wready");

    assert property (@(posedge clk) disable iff (!rst_n)
        fetch_ar_valid && !fetch_ar_ready |=> fetch_ar_valid && $stable(fetch_ar_addr) && $stable(fetch_ar_len))
        else $error("fetch read request dropped or changed before it was taken");

    assert property (@(posedge clk) disable iff (!rst_n)
        walk_ar_valid && !walk_ar_ready |=> walk_ar_valid && $stable(walk_ar_addr))
        else $error("walker read request dropped or changed before it was taken");

    assert property (@(posedge clk) disable iff (!rst_n)
        walk_aw_valid && !walk_aw_ready |=> walk_aw_valid && $stable(walk_aw_addr) && $stable(walk_w_data))
        else $error("walker write request dropped or changed before it was taken");

    // The read half select and the response filters hold one table access.
    assert property (@(posedge clk) disable iff (!rst_n)
        (walk_ar_valid || walk_aw_valid) |-> (!table_read_busy_q || walk_r_valid) && (!table_write_busy_q || walk_b_valid))
        else $error("second table access issued while one is outstanding");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(walk_ar_valid && walk_aw_valid))
        else $error("walker requested a read and a write together");

endmodule
