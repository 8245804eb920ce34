// ============================================================================
// its_tracker.sv : in-flight message tracker with parallel search
// ============================================================================

module its_tracker #(
    parameter int TRACKER_ENTRIES = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        por_rst_n,
    input  logic        scan_en,
    output logic        window_open,
    output logic [3:0]  epoch,
    input  logic        alloc_valid,
    input  logic [6:0]  alloc_target,
    input  logic [15:0] alloc_intid,
    output logic [6:0]  alloc_tag,
    output logic        tracker_full_q,
    input  logic        ack_valid_q,
    // bits 15:12 of an acknowledgment are reserved and ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] ack_data_q,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        ack_event_valid,
    output logic [6:0]  ack_event_tag,
    output logic        ack_event_pending,
    input  logic        pipe_empty,
    input  logic        search_load,
    input  logic [6:0]  search_target,
    input  logic [15:0] search_intid,
    input  logic        search_match_intid,
    output logic        search_drained,
    output logic        search_drained_valid
);

    import its_pkg::*;

    localparam int ENTRIES     = TRACKER_ENTRIES;
    localparam int PICK_LEVELS = $clog2(ENTRIES);
    localparam int PICK_LEAVES = 1 << PICK_LEVELS;
    localparam int GROUP_SIZE  = 8;
    localparam int GROUPS      = (ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;

    // ---- reset window -------------------------------------------------------
    logic [7:0] window_count_q;
    logic       window_open_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_count_q <= 8'd0;
            window_open_q  <= 1'b0;
        end else if (!window_open_q) begin
            window_count_q <= window_count_q + 8'd1;
            window_open_q  <= window_count_q == 8'(RESET_WINDOW_CYCLES - 1);
        end
    end

    assign window_open = window_open_q;

    // ---- epoch --------------------------------------------------------------
    // Not cleared by a core reset alone. power_on_q marks a core reset that
    // overlapped the APB reset, so that the epoch after power-on is 0 whatever
    // the order in which the two resets are released.
    logic [3:0] epoch_q;
    logic       epoch_bump_q;
    logic       power_on_q;

    always_ff @(posedge clk) begin
        if (!rst_n && !por_rst_n) begin
            epoch_q      <= 4'd0;
            epoch_bump_q <= 1'b0;
            power_on_q   <= 1'b1;
        end else if (!rst_n) begin
            epoch_bump_q <= ~power_on_q;
        end else begin
            power_on_q   <= 1'b0;
            epoch_bump_q <= 1'b0;
            if (epoch_bump_q) begin
                epoch_q <= epoch_q + 4'd1;
            end
        end
    end

    assign epoch = epoch_q;

    // ---- lowest free entry --------------------------------------------------
    // Binary tree over the live busy flops, so the tag picked in S3 is free
    // in the same cycle that it is marked busy.
    logic [ENTRIES-1:0]     busy_q;
    logic [PICK_LEAVES-1:0] leaf_free;

    for (genvar leaf = 0; leaf < PICK_LEAVES; leaf++) begin : g_leaf
        if (leaf < ENTRIES) begin : g_entry
            assign leaf_free[leaf] = ~busy_q[leaf];
        end else begin : g_pad
            assign leaf_free[leaf] = 1'b0;
        end
    end

    for (genvar level = 1; level <= PICK_LEVELS; level++) begin : g_pick
        localparam int NODES = PICK_LEAVES >> level;
        logic [NODES-1:0]            free;
        logic [NODES-1:0][level-1:0] index;
        for (genvar node = 0; node < NODES; node++) begin : g_node
            if (level == 1) begin : g_pair
                assign free[node]  = leaf_free[2*node] | leaf_free[2*node+1];
                assign index[node] = ~leaf_free[2*node];
            end else begin : g_join
                assign free[node]  = g_pick[level-1].free[2*node] | g_pick[level-1].free[2*node+1];
                assign index[node] = g_pick[level-1].free[2*node] ? {1'b0, g_pick[level-1].index[2*node]} : {1'b1, g_pick[level-1].index[2*node+1]};
            end
        end
    end

    logic                   any_free;
    logic [PICK_LEVELS-1:0] pick_index;

    assign any_free   = g_pick[PICK_LEVELS].free[0];
    assign pick_index = g_pick[PICK_LEVELS].index[0];
    assign alloc_tag  = TAG_BITS'(pick_index);

    // ---- acknowledgments ----------------------------------------------------
    logic [6:0] ack_tag;
    logic [3:0] ack_epoch;
    logic       ack_in_range;
    logic       ack_busy;
    logic       ack_accept;

    assign ack_tag      = ack_data_q[6:0];
    assign ack_epoch    = ack_data_q[11:8];
    assign ack_in_range = 32'(ack_tag) < ENTRIES;
    assign ack_busy     = ack_in_range && busy_q[ack_tag[PICK_LEVELS-1:0]];
    assign ack_accept   = ack_valid_q & window_open_q & (ack_epoch == epoch_q) & ack_busy;

    assign ack_event_valid   = ack_accept;
    assign ack_event_tag     = ack_tag;
    assign ack_event_pending = ack_data_q[7];

    // ---- busy flags ---------------------------------------------------------
    logic [ENTRIES-1:0] alloc_select;
    logic [ENTRIES-1:0] ack_select;
    logic [ENTRIES-1:0] busy_next;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_select
        assign alloc_select[entry] = alloc_valid && pick_index == PICK_LEVELS'(entry);
        assign ack_select[entry]   = ack_accept && ack_tag == TAG_BITS'(entry);
    end

    assign busy_next = (busy_q & ~ack_select) | alloc_select;

    logic full_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy_q <= '0;
            full_q <= 1'b0;
        end else begin
            busy_q <= busy_next;
            full_q <= &busy_next;
        end
    end

    assign tracker_full_q = full_q;

    // ---- entry payload ------------------------------------------------------
    // One clock gate per entry: an entry is clocked only in its allocation cycle.
    logic [ENTRIES-1:0][6:0]  entry_target;
    logic [ENTRIES-1:0][15:0] entry_intid;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic        entry_clk;
        logic [6:0]  target_q;
        logic [15:0] intid_q;

        its_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (alloc_select[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            target_q <= alloc_target;
            intid_q  <= alloc_intid;
        end

        assign entry_target[entry] = target_q;
        assign entry_intid[entry]  = intid_q;
    end

    // ---- search compare register --------------------------------------------
    logic        compare_clk;
    logic [6:0]  compare_target_q;
    logic [15:0] compare_intid_q;
    logic        compare_match_intid_q;

    its_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (search_load),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    always_ff @(posedge compare_clk) begin
        compare_target_q      <= search_target;
        compare_intid_q       <= search_intid;
        compare_match_intid_q <= search_match_intid;
    end

    // ---- search match and reduction -----------------------------------------
    // Matches are reduced over two register stages. The result is used only
    // when search_drained_valid is 1, which waits for both stages to hold
    // state taken after the load with the pipeline empty.
    logic [ENTRIES-1:0]           entry_match;
    logic [GROUPS*GROUP_SIZE-1:0] match_padded;
    logic [GROUPS-1:0]            group_match_q;
    logic                         drained_q;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
        logic target_equal;
        logic intid_equal;

        assign target_equal       = entry_target[entry] == compare_target_q;
        assign intid_equal        = entry_intid[entry] == compare_intid_q;
        assign entry_match[entry] = busy_q[entry] & target_equal & (intid_equal | ~compare_match_intid_q);
    end

    assign match_padded = (GROUPS*GROUP_SIZE)'(entry_match);

    always_ff @(posedge clk) begin
        for (int group = 0; group < GROUPS; group++) begin
            group_match_q[group] <= |match_padded[group*GROUP_SIZE +: GROUP_SIZE];
        end
        drained_q <= ~|group_match_q;
    end

    // ---- drained flag valid -------------------------------------------------
    logic [1:0] settle_count_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settle_count_q <= 2'd0;
        end else if (search_load || !pipe_empty) begin
            settle_count_q <= 2'd0;
        end else if (settle_count_q != 2'd3) begin
            settle_count_q <= settle_count_q + 2'd1;
        end
    end

    assign search_drained       = drained_q;
    assign search_drained_valid = (settle_count_q == 2'd3) & ~search_load;

    // ---- assertions ---------------------------------------------------------
    assert property (@(posedge clk) disable iff (!rst_n)
        alloc_valid |-> any_free && !tracker_full_q)
        else $error("tracker: allocation with no free entry");

    assert property (@(posedge clk) disable iff (!rst_n)
        alloc_valid |-> !busy_q[pick_index])
        else $error("tracker: tag issued while outstanding");

    assert property (@(posedge clk) disable iff (!rst_n)
        alloc_valid |-> 32'(alloc_tag) < ENTRIES)
        else $error("tracker: tag beyond the tracker size");

    assert property (@(posedge clk) disable iff (!rst_n)
        (alloc_select & ack_select) == '0)
        else $error("tracker: allocation and acknowledgment on one entry");

endmodule
