// ============================================================================
// its_cmd_fetch.sv : command ring fetch into the prefetch buffer
// ============================================================================

module its_cmd_fetch (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         cfg_enabled,
    input  logic [47:12] cfg_cmd_base,
    input  logic [7:0]   cfg_cmd_size,
    input  logic [14:0]  cfg_cmd_write,
    input  logic         cfg_cmd_base_written,
    output logic [14:0]  status_cmd_read,
    output logic         status_fetch_idle,
    output logic         cmd_valid,
    output logic [255:0] cmd_data,
    output logic         cmd_fetch_error,
    input  logic         cmd_ready,
    input  logic         cmd_done,
    output logic         ar_valid,
    input  logic         ar_ready,
    output logic [47:4]  ar_addr,
    output logic [7:0]   ar_len,
    input  logic         r_valid,
    input  logic [127:0] r_data,
    input  logic         r_error,
    input  logic         r_last,
    output logic         buf_ce,
    output logic         buf_we,
    output logic [5:0]   buf_addr,
    output logic [255:0] buf_wdata,
    input  logic [255:0] buf_rdata
);

    import its_pkg::*;

    // Buffer slots are addressed by the command index modulo 64. The ring
    // holds a multiple of 128 commands, so indices stay consecutive modulo 128
    // across the ring wrap and 7-bit differences measure the buffer exactly.
    logic [14:0]  read_index_q;
    logic [14:0]  fetch_index_q;
    logic [6:0]   fill_index_q;
    logic         flush_q;
    logic         delivered_q;
    logic         rebased_q;
    logic         read_pending_q;
    logic         command_error_q;
    logic         fetch_idle_q;
    logic         ar_valid_q;
    logic [47:4]  ar_addr_q;
    logic [7:0]   ar_len_q;
    logic [47:20] base_next_q;
    logic [6:0]   bursts_q;
    logic         beat_phase_q;
    logic [127:0] beat_low_q;
    logic         beat_low_error_q;
    logic [63:0]  slot_error_q;

    // ---- ring geometry ------------------------------------------------------
    // The ring ends after page SIZE, a page being 128 commands (4 KB). A
    // CWRITER left beyond a ring that was made smaller reads as an empty queue.
    logic write_in_ring;
    logic read_ring_end;
    logic fetch_ring_end;

    assign write_in_ring  = cfg_cmd_write[14:7] <= cfg_cmd_size;
    assign read_ring_end  = (read_index_q[6:0] == 7'h7F) && (read_index_q[14:7] == cfg_cmd_size);
    assign fetch_ring_end = (fetch_index_q[6:3] == 4'hF) && (fetch_index_q[14:7] == cfg_cmd_size);

    // ---- read index (CREADR) ------------------------------------------------
    // A CBASER write while a command still executes moves CREADR to 0, and the
    // completion of that older command must not advance it afterwards.
    logic        advance;
    logic [14:0] read_index_next;
    logic        discard;

    assign advance = cmd_done && delivered_q && !rebased_q;

    always_comb begin
        if (cfg_cmd_base_written) begin
            read_index_next = '0;
        end else if (advance && read_ring_end) begin
            read_index_next = '0;
        end else if (advance) begin
            read_index_next = read_index_q + 15'd1;
        end else begin
            read_index_next = read_index_q;
        end
    end

    // Disabled, or waiting for reads issued before the disable: buffered
    // commands are discarded and the fetch restarts at CREADR.
    assign discard = flush_q || !cfg_enabled;

    // ---- read request -------------------------------------------------------
    // A burst stops at CWRITER or at the next 8-command boundary, so it never
    // crosses the ring end or a 4 KB page.
    logic [3:0] group_left;
    logic       write_ahead;
    logic [3:0] burst_commands;
    logic [2:0] burst_last;
    logic       queue_empty;
    logic [6:0] occupancy;
    logic       room;
    logic       can_issue;
    logic       ar_taken;
    logic [3:0] fetch_low_sum;
    logic       group_end;

    assign group_left     = 4'd8 - {1'b0, fetch_index_q[2:0]};
    assign write_ahead    = (cfg_cmd_write[14:3] == fetch_index_q[14:3]) && (cfg_cmd_write[2:0] > fetch_index_q[2:0]);
    assign burst_commands = write_ahead ? {1'b0, cfg_cmd_write[2:0] - fetch_index_q[2:0]} : group_left;
    assign burst_last     = 3'(burst_commands - 4'd1);
    assign queue_empty    = cfg_cmd_write == fetch_index_q;
    assign occupancy      = fetch_index_q[6:0] - read_index_q[6:0];
    assign room           = ({1'b0, occupancy} + {4'd0, burst_commands}) <= 8'd64;
    assign can_issue      = !discard && !ar_valid_q && write_in_ring && !queue_empty && room;

    // CMD_BASE bits 47:20 plus one is kept in a register, so the command
    // address needs only an 8-bit add and a select. CMD_BASE changes only
    // while disabled, and the discard holds off requests past that cycle.
    logic [8:0]   page_low;
    logic [47:12] command_page;

    always_ff @(posedge clk) begin
        base_next_q <= cfg_cmd_base[47:20] + 28'd1;
    end

    assign page_low     = {1'b0, cfg_cmd_base[19:12]} + {1'b0, fetch_index_q[14:7]};
    assign command_page = {page_low[8] ? base_next_q : cfg_cmd_base[47:20], page_low[7:0]};

    // A burst ends inside its 8-command group or exactly at its end.
    assign ar_taken      = ar_valid_q && ar_ready;
    assign fetch_low_sum = {1'b0, fetch_index_q[2:0]} + {1'b0, ar_len_q[3:1]} + 4'd1;
    assign group_end     = fetch_low_sum[3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ar_valid_q <= 1'b0;
        end else if (can_issue) begin
            ar_valid_q <= 1'b1;
        end else if (ar_taken) begin
            ar_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (can_issue) begin
            ar_addr_q <= {command_page, fetch_index_q[6:0], 1'b0};
            ar_len_q  <= {4'd0, burst_last, 1'b1};
        end
    end

    assign ar_valid = ar_valid_q;
    assign ar_addr  = ar_addr_q;
    assign ar_len   = ar_len_q;

    // ---- read data ----------------------------------------------------------
    // Two beats make one command. The low beat waits in beat_low_q and the
    // high beat writes the whole word.
    logic beat_accept;
    logic burst_end;
    logic low_load;
    logic buffer_write;
    logic beat_clk;

    assign beat_accept  = r_valid && (bursts_q != 7'd0);
    assign burst_end    = beat_accept && r_last;
    assign low_load     = beat_accept && !discard && !beat_phase_q;
    assign buffer_write = beat_accept && !discard && beat_phase_q;

    its_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (low_load),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_low_q       <= r_data;
        beat_low_error_q <= r_error;
    end

    always_ff @(posedge clk) begin
        if (buffer_write) begin
            slot_error_q[fill_index_q[5:0]] <= beat_low_error_q || r_error;
        end
    end

    // ---- delivery to the executor -------------------------------------------
    logic read_issue;

    assign read_issue = !discard && cmd_ready && !delivered_q && (fill_index_q != read_index_q[6:0]) && !buffer_write;

    assign buf_ce    = buffer_write || read_issue;
    assign buf_we    = buffer_write;
    assign buf_addr  = buffer_write ? fill_index_q[5:0] : read_index_q[5:0];
    assign buf_wdata = {r_data, beat_low_q};

    always_ff @(posedge clk) begin
        if (read_issue) begin
            command_error_q <= slot_error_q[read_index_q[5:0]];
        end
    end

    assign cmd_valid       = read_pending_q;
    assign cmd_data        = buf_rdata;
    assign cmd_fetch_error = command_error_q;

    // ---- control state ------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_index_q   <= '0;
            fetch_index_q  <= '0;
            fill_index_q   <= '0;
            flush_q        <= 1'b1;
            delivered_q    <= 1'b0;
            rebased_q      <= 1'b0;
            read_pending_q <= 1'b0;
            bursts_q       <= '0;
            beat_phase_q   <= 1'b0;
            fetch_idle_q   <= 1'b1;
        end else begin
            read_index_q   <= read_index_next;
            read_pending_q <= read_issue;
            bursts_q       <= bursts_q + 7'(ar_taken) - 7'(burst_end);
            fetch_idle_q   <= (fetch_index_q[6:0] == read_index_q[6:0]) && (bursts_q == 7'd0) && !ar_valid_q;
            flush_q        <= !cfg_enabled || (flush_q && ((bursts_q != 7'd0) || ar_valid_q || delivered_q));

            if (discard) begin
                fetch_index_q <= read_index_next;
            end else if (ar_taken && group_end && fetch_ring_end) begin
                fetch_index_q <= '0;
            end else if (ar_taken && group_end) begin
                fetch_index_q <= {fetch_index_q[14:3] + 12'd1, 3'd0};
            end else if (ar_taken) begin
                fetch_index_q <= {fetch_index_q[14:3], fetch_low_sum[2:0]};
            end

            if (discard) begin
                fill_index_q <= read_index_next[6:0];
            end else if (buffer_write) begin
                fill_index_q <= fill_index_q + 7'd1;
            end

            if (discard) begin
                beat_phase_q <= 1'b0;
            end else if (beat_accept) begin
                beat_phase_q <= !beat_phase_q;
            end

            if (read_issue) begin
                delivered_q <= 1'b1;
            end else if (cmd_done) begin
                delivered_q <= 1'b0;
            end

            if (cmd_done) begin
                rebased_q <= 1'b0;
            end else if (cfg_cmd_base_written && delivered_q) begin
                rebased_q <= 1'b1;
            end
        end
    end

    assign status_cmd_read   = read_index_q;
    assign status_fetch_idle = fetch_idle_q;

    // ---- assertions ---------------------------------------------------------
    assert property (@(posedge clk) disable iff (!rst_n)
        ar_valid && !ar_ready |=> ar_valid && $stable(ar_addr) && $stable(ar_len))
        else $error("command read request changed before it was taken");

    assert property (@(posedge clk) disable iff (!rst_n)
        ar_valid |-> ({1'b0, ar_addr[11:4]} + {1'b0, ar_len}) <= 9'd255)
        else $error("command read burst crosses a 4 KB boundary");

    assert property (@(posedge clk) disable iff (!rst_n)
        ar_taken && !discard |-> fetch_index_q[14:7] <= cfg_cmd_size)
        else $error("command read burst lies outside the ring");

    assert property (@(posedge clk) disable iff (!rst_n)
        occupancy <= 7'd64)
        else $error("more than 64 commands buffered or requested");

    assert property (@(posedge clk) disable iff (!rst_n)
        beat_accept && !discard && r_last |-> beat_phase_q)
        else $error("command read burst ended on a half command");

    assert property (@(posedge clk) disable iff (!rst_n)
        cmd_valid |-> cmd_ready)
        else $error("command delivered to a busy executor");

    assert property (@(posedge clk) disable iff (!rst_n)
        cmd_done |-> delivered_q && !read_pending_q)
        else $error("command completion without a delivered command");

endmodule
