// ============================================================================
// its_xlate.sv : translation pipeline S0 to S3 and replay control
// ============================================================================

module its_xlate #(
    parameter int TRACKER_ENTRIES = 64
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            req_valid,
    input  logic [19:0]     req_devid,
    input  logic [15:0]     req_eventid,
    output logic            req_take,
    output logic            msg_push,
    output logic [63:0]     msg_push_data,
    input  logic [1:0]      msg_level,
    input  logic [3:0]      epoch,
    output logic            alloc_valid,
    output logic [6:0]      alloc_target,
    output logic [15:0]     alloc_intid,
    input  logic [6:0]      alloc_tag,
    input  logic            tracker_full_q,
    input  logic            quiesce_request,
    output logic            pipe_empty,
    input  logic            cache_op_valid,
    input  logic [2:0]      cache_op,
    input  logic [19:0]     cache_op_devid,
    input  logic [15:0]     cache_op_eventid,
    input  logic [7:0]      cache_op_icid,
    input  logic [6:0]      cache_op_target,
    input  logic            cache_op_mapped,
    output logic            cache_op_done,
    output logic            coll_read_valid,
    output logic            coll_read_mapped,
    output logic [6:0]      coll_read_target,
    input  logic            exec_msg_valid,
    input  logic [1:0]      exec_msg_type,
    input  logic [6:0]      exec_msg_target,
    input  logic [6:0]      exec_msg_new_target,
    input  logic [15:0]     exec_msg_intid,
    output logic            exec_msg_accept,
    output logic [6:0]      exec_msg_tag,
    output logic            walk_request,
    output logic [19:0]     walk_devid,
    output logic [15:0]     walk_eventid,
    input  logic            walk_take,
    input  logic            walk_end,
    input  logic [1:0]      walk_end_kind,
    input  logic            fill_valid,
    input  logic [19:0]     fill_devid,
    input  logic [15:0]     fill_eventid,
    input  logic [47:8]     fill_itt_base,
    input  logic [4:0]      fill_itt_size,
    input  logic [15:0]     fill_intid,
    input  logic [7:0]      fill_icid,
    output logic            fill_done,
    output logic [1:0]      dc_ce,
    output logic [1:0]      dc_we,
    output logic [7:0]      dc_addr,
    output logic [63:0]     dc_wdata,
    // the pipeline reads only the tag and size of a device cache word
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0][63:0] dc_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]      tc_ce,
    output logic [3:0]      tc_we,
    output logic [7:0]      tc_addr,
    output logic [63:0]     tc_wdata,
    // bits 63:60 of a translation cache word are written as 0
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0][63:0] tc_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic            coll_ce,
    output logic            coll_we,
    output logic [7:0]      coll_addr,
    output logic [31:0]     coll_wdata,
    // a collection word holds the 7-bit target only
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]     coll_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic            replay_ce,
    output logic            replay_we,
    output logic [4:0]      replay_addr,
    output logic [45:0]     replay_wdata,
    // a replay word holds DeviceID and EventID in bits 35:0
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [45:0]     replay_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic            count_translated,
    output logic            count_dropped,
    output logic            err_valid,
    output logic [3:0]      err_code,
    output logic [19:0]     err_devid,
    output logic [15:0]     err_eventid
);

    import its_pkg::*;

    // ---- constants ----------------------------------------------------------
    localparam int         REPLAY_DEPTH = 32;

    localparam logic [1:0] KIND_FRESH   = 2'd0;
    localparam logic [1:0] KIND_REPLAY  = 2'd1;
    localparam logic [1:0] KIND_FILL    = 2'd2;

    localparam logic [1:0] WALK_FILL    = 2'd0;
    localparam logic [1:0] WALK_FAULT   = 2'd1;

    localparam logic [2:0] CACHE_CLEAR_TC_SET = 3'd0;
    localparam logic [2:0] CACHE_CLEAR_DEVICE = 3'd1;
    localparam logic [2:0] CACHE_CLEAR_ALL    = 3'd2;
    localparam logic [2:0] CACHE_COLL_WRITE   = 3'd3;
    localparam logic [2:0] CACHE_COLL_READ    = 3'd4;

    // Cache words
    //   device cache       [63:44] DeviceID  [43:4] ITT 47:8  [3:0] SIZE, held at 15 at most
    //   translation cache  [59:40] DeviceID  [39:24] EventID  [23:8] INTID  [7:0] ICID

    // ---- index hash ---------------------------------------------------------
    function automatic logic [7:0] device_set(input logic [19:0] devid);
        return devid[7:0] ^ devid[15:8] ^ {4'd0, devid[19:16]};
    endfunction

    function automatic logic [7:0] translation_set(input logic [19:0] devid, input logic [15:0] eventid);
        return eventid[7:0] ^ eventid[15:8] ^ {devid[3:0], devid[7:4]} ^ devid[15:8] ^ {4'd0, devid[19:16]};
    endfunction

    // EventID bits that lie at or above the ITT size of 2 to the power size+1
    function automatic logic [15:1] range_mask(input logic [3:0] size);
        logic [15:1] mask;
        for (int bit_index = 1; bit_index < 16; bit_index++) begin
            mask[bit_index] = 4'(bit_index) > size;
        end
        return mask;
    endfunction

    // ---- state --------------------------------------------------------------
    // S1
    logic        s1_valid_q;
    logic [1:0]  s1_kind_q;
    logic [19:0] s1_devid_q;
    logic [15:0] s1_eventid_q;
    logic [7:0]  s1_dc_set_q;
    logic [7:0]  s1_tc_set_q;

    // S2
    logic        s2_valid_q;
    logic [1:0]  s2_kind_q;
    logic [19:0] s2_devid_q;
    logic [15:0] s2_eventid_q;
    logic        s2_tc_hit_q;
    logic        s2_dc_hit_q;
    logic        s2_range_fail_q;
    logic [15:0] s2_intid_q;
    logic [7:0]  s2_icid_q;
    logic [7:0]  s2_dc_set_q;
    logic [7:0]  s2_tc_set_q;
    logic [1:0]  s2_dc_write_q;
    logic [3:0]  s2_tc_write_q;
    logic        s2_dc_replace_q;
    logic        s2_tc_replace_q;

    // S3
    logic        s3_valid_q;
    logic        s3_drop_range_q;
    logic        s3_mapped_q;
    logic [19:0] s3_devid_q;
    logic [15:0] s3_eventid_q;
    logic [15:0] s3_intid_q;
    logic [7:0]  s3_icid_q;

    // valid flags and replacement state
    logic [1:0][255:0] dc_valid_q;
    logic [3:0][255:0] tc_valid_q;
    logic [255:0]      coll_valid_q;
    logic [255:0]      dc_victim_q;
    logic [255:0][1:0] tc_victim_q;

    // replay buffer and its head
    logic [5:0]  replay_count_q;
    logic [4:0]  replay_rd_ptr_q;
    logic [4:0]  replay_wr_ptr_q;
    logic        head_valid_q;
    logic        head_looked_q;
    logic        head_in_flight_q;
    logic        head_read_q;
    logic        walking_q;
    logic        replay_room_q;
    logic [19:0] head_devid_q;
    logic [15:0] head_eventid_q;

    // fill and cache operations
    logic        fill_busy_q;
    logic        fill_done_q;
    logic        pipe_empty_q;
    logic        cache_op_done_q;
    logic        coll_read_q;
    logic        coll_read_mapped_q;

    // ---- S3: message, stall -------------------------------------------------
    // The only stall. It comes from registered state: the output queue level,
    // the tracker's full flag and S3's own flags.
    logic s3_send;
    logic s3_drop;
    logic stall;
    logic advance;
    logic pipe_push;

    assign s3_send   = s3_valid_q & ~s3_drop_range_q & s3_mapped_q;
    assign s3_drop   = s3_valid_q & ~s3_send;
    assign stall     = s3_send & ((msg_level == 2'd2) | tracker_full_q);
    assign advance   = ~stall;
    assign pipe_push = s3_send & ~stall;

    // ---- S2: outcome, collection lookup -------------------------------------
    logic s2_lookup;
    logic s2_fill;
    logic s2_fresh;
    logic s2_replay;
    logic s2_drop;
    logic s2_miss;
    logic s2_to_s3;
    logic s2_mapped;

    assign s2_lookup = s2_valid_q & (s2_kind_q != KIND_FILL);
    assign s2_fill   = s2_valid_q & (s2_kind_q == KIND_FILL);
    assign s2_fresh  = s2_kind_q == KIND_FRESH;
    assign s2_replay = s2_kind_q == KIND_REPLAY;
    assign s2_drop   = ~s2_tc_hit_q & s2_dc_hit_q & s2_range_fail_q;
    assign s2_miss   = ~s2_tc_hit_q & ~s2_drop;
    assign s2_to_s3  = s2_lookup & (s2_tc_hit_q | s2_drop);
    assign s2_mapped = coll_valid_q[s2_icid_q];

    // ---- replay buffer control ----------------------------------------------
    logic       replay_write;
    logic       replay_pop;
    logic       head_outcome;
    logic       head_bypass;
    logic       head_read;
    logic [5:0] count_after_pop;
    logic [5:0] count_next;

    assign replay_write    = advance & s2_lookup & s2_fresh & s2_miss;
    assign head_outcome    = advance & s2_lookup & s2_replay;
    assign replay_pop      = (head_outcome & ~s2_miss) | (walk_end & (walk_end_kind == WALK_FAULT));
    assign count_after_pop = replay_count_q - {5'd0, replay_pop};
    assign head_bypass     = replay_write & (count_after_pop == 6'd0);
    assign head_read       = ~head_valid_q & ~head_read_q & (replay_count_q != 6'd0) & ~replay_write;
    assign count_next      = count_after_pop + {5'd0, replay_write};

    // ---- S0: arbitration ----------------------------------------------------
    logic        fill_want;
    logic        stages_empty;
    logic        fill_start;
    logic        replay_due;
    logic        admit_block;
    logic        inject_replay;
    logic        inject_fresh;
    logic        s0_valid;
    logic [1:0]  s0_kind;
    logic [19:0] s0_devid;
    logic [15:0] s0_eventid;
    logic [7:0]  s0_dc_set;
    logic [7:0]  s0_tc_set;

    assign fill_want     = fill_valid & ~quiesce_request & ~fill_busy_q;
    assign stages_empty  = ~s1_valid_q & ~s2_valid_q & ~s3_valid_q;
    assign fill_start    = fill_want & stages_empty;
    assign replay_due    = head_valid_q & ~head_looked_q & ~head_in_flight_q;
    assign admit_block   = quiesce_request | fill_want | fill_busy_q | stall;
    assign inject_replay = ~admit_block & replay_due;
    assign inject_fresh  = ~admit_block & ~replay_due & req_valid & replay_room_q;
    assign s0_valid      = inject_replay | inject_fresh | fill_start;

    always_comb begin
        if (fill_want) begin
            s0_kind    = KIND_FILL;
            s0_devid   = fill_devid;
            s0_eventid = fill_eventid;
        end else if (replay_due) begin
            s0_kind    = KIND_REPLAY;
            s0_devid   = head_devid_q;
            s0_eventid = head_eventid_q;
        end else begin
            s0_kind    = KIND_FRESH;
            s0_devid   = req_devid;
            s0_eventid = req_eventid;
        end
    end

    assign s0_dc_set = device_set(s0_devid);
    assign s0_tc_set = translation_set(s0_devid, s0_eventid);
    assign req_take  = inject_fresh;

    // ---- S0 to S1 register --------------------------------------------------
    logic s1_load;
    logic s1_clk;

    assign s1_load = advance & s0_valid;

    its_clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (s1_load),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always_ff @(posedge s1_clk) begin
        s1_kind_q    <= s0_kind;
        s1_devid_q   <= s0_devid;
        s1_eventid_q <= s0_eventid;
        s1_dc_set_q  <= s0_dc_set;
        s1_tc_set_q  <= s0_tc_set;
    end

    // ---- S1: valid flags and replacement state ------------------------------
    // Read from the registered set index, beside the macro access. No flag of
    // a set changes while a request is in S1, because every cache update
    // waits for S1 to S3 to be empty.
    logic [1:0] s1_dc_valid;
    logic [3:0] s1_tc_valid;
    logic       s1_dc_victim;
    logic [1:0] s1_tc_victim;

    assign s1_dc_valid[0] = dc_valid_q[0][s1_dc_set_q];
    assign s1_dc_valid[1] = dc_valid_q[1][s1_dc_set_q];
    assign s1_tc_valid[0] = tc_valid_q[0][s1_tc_set_q];
    assign s1_tc_valid[1] = tc_valid_q[1][s1_tc_set_q];
    assign s1_tc_valid[2] = tc_valid_q[2][s1_tc_set_q];
    assign s1_tc_valid[3] = tc_valid_q[3][s1_tc_set_q];
    assign s1_dc_victim   = dc_victim_q[s1_dc_set_q];
    assign s1_tc_victim   = tc_victim_q[s1_tc_set_q];

    // ---- S1: tag compare ----------------------------------------------------
    logic [1:0]  dc_way_hit;
    logic [1:0]  dc_way_range_fail;
    logic [3:0]  tc_way_hit;
    logic        dc_hit;
    logic        tc_hit;
    logic        range_fail;
    logic [15:0] hit_intid;
    logic [7:0]  hit_icid;

    for (genvar way = 0; way < 2; way++) begin : g_dc_compare
        assign dc_way_hit[way]        = s1_dc_valid[way] & (dc_rdata[way][63:44] == s1_devid_q);
        assign dc_way_range_fail[way] = |(s1_eventid_q[15:1] & range_mask(dc_rdata[way][3:0]));
    end

    for (genvar way = 0; way < 4; way++) begin : g_tc_compare
        assign tc_way_hit[way] = s1_tc_valid[way] & (tc_rdata[way][59:24] == {s1_devid_q, s1_eventid_q});
    end

    assign dc_hit     = |dc_way_hit;
    assign tc_hit     = |tc_way_hit;
    assign range_fail = |(dc_way_hit & dc_way_range_fail);

    always_comb begin
        hit_intid = 16'd0;
        hit_icid  = 8'd0;
        for (int way = 0; way < 4; way++) begin
            hit_intid = hit_intid | ({16{tc_way_hit[way]}} & tc_rdata[way][23:8]);
            hit_icid  = hit_icid | ({8{tc_way_hit[way]}} & tc_rdata[way][7:0]);
        end
    end

    // ---- S1: fill way choice ------------------------------------------------
    // A fill writes an invalid way first, else the set's round-robin way, and
    // writes nothing where the tag is already held (no tag in two ways).
    logic [1:0] dc_choice;
    logic [3:0] tc_choice;
    logic       dc_set_full;
    logic       tc_set_full;

    assign dc_set_full = &s1_dc_valid;
    assign tc_set_full = &s1_tc_valid;

    always_comb begin
        if (!s1_dc_valid[0]) begin
            dc_choice = 2'b01;
        end else if (!s1_dc_valid[1]) begin
            dc_choice = 2'b10;
        end else if (s1_dc_victim) begin
            dc_choice = 2'b10;
        end else begin
            dc_choice = 2'b01;
        end
    end

    always_comb begin
        if (!s1_tc_valid[0]) begin
            tc_choice = 4'b0001;
        end else if (!s1_tc_valid[1]) begin
            tc_choice = 4'b0010;
        end else if (!s1_tc_valid[2]) begin
            tc_choice = 4'b0100;
        end else if (!s1_tc_valid[3]) begin
            tc_choice = 4'b1000;
        end else begin
            tc_choice = 4'b0001 << s1_tc_victim;
        end
    end

    // ---- S1 to S2 register --------------------------------------------------
    logic s2_load;
    logic s2_clk;

    assign s2_load = advance & s1_valid_q;

    its_clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (s2_load),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always_ff @(posedge s2_clk) begin
        s2_kind_q       <= s1_kind_q;
        s2_devid_q      <= s1_devid_q;
        s2_eventid_q    <= s1_eventid_q;
        s2_tc_hit_q     <= tc_hit;
        s2_dc_hit_q     <= dc_hit;
        s2_range_fail_q <= range_fail;
        s2_intid_q      <= hit_intid;
        s2_icid_q       <= hit_icid;
        s2_dc_set_q     <= s1_dc_set_q;
        s2_tc_set_q     <= s1_tc_set_q;
        s2_dc_write_q   <= dc_hit ? 2'b00 : dc_choice;
        s2_tc_write_q   <= tc_hit ? 4'b0000 : tc_choice;
        s2_dc_replace_q <= ~dc_hit & dc_set_full;
        s2_tc_replace_q <= ~tc_hit & tc_set_full;
    end

    // ---- S2 to S3 register --------------------------------------------------
    logic s3_load;
    logic s3_clk;

    assign s3_load = advance & s2_to_s3;

    its_clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (s3_load),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always_ff @(posedge s3_clk) begin
        s3_drop_range_q <= ~s2_tc_hit_q;
        s3_mapped_q     <= s2_mapped;
        s3_devid_q      <= s2_devid_q;
        s3_eventid_q    <= s2_eventid_q;
        s3_intid_q      <= s2_intid_q;
        s3_icid_q       <= s2_icid_q;
    end

    // ---- stage valid flags --------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid_q <= 1'b0;
            s2_valid_q <= 1'b0;
            s3_valid_q <= 1'b0;
        end else if (advance) begin
            s1_valid_q <= s0_valid;
            s2_valid_q <= s1_valid_q;
            s3_valid_q <= s2_to_s3;
        end
    end

    // ---- cache macros -------------------------------------------------------
    // During a stall the held S1 request reads its set again, because the
    // macro output is used only in the cycle after a read.
    logic s1_reread;
    logic s0_read;

    assign s1_reread = stall & s1_valid_q;
    assign s0_read   = advance & s0_valid;

    always_comb begin
        if (s2_fill) begin
            dc_addr = s2_dc_set_q;
            tc_addr = s2_tc_set_q;
        end else if (stall) begin
            dc_addr = s1_dc_set_q;
            tc_addr = s1_tc_set_q;
        end else begin
            dc_addr = s0_dc_set;
            tc_addr = s0_tc_set;
        end
    end

    assign dc_ce    = s2_fill ? s2_dc_write_q : {2{s0_read | s1_reread}};
    assign dc_we    = s2_fill ? s2_dc_write_q : 2'b00;
    assign tc_ce    = s2_fill ? s2_tc_write_q : {4{s0_read | s1_reread}};
    assign tc_we    = s2_fill ? s2_tc_write_q : 4'b0000;
    assign dc_wdata = {fill_devid, fill_itt_base, fill_itt_size[4] ? 4'hf : fill_itt_size[3:0]};
    assign tc_wdata = {4'd0, fill_devid, fill_eventid, fill_intid, fill_icid};

    // ---- cache operations ---------------------------------------------------
    logic       cache_op_fire;
    logic       op_clear_tc_set;
    logic       op_clear_device;
    logic       op_clear_all;
    logic       op_coll_write;
    logic       op_coll_read;
    logic [7:0] op_dc_set;
    logic [7:0] op_tc_set;

    assign cache_op_fire   = cache_op_valid & ~cache_op_done_q;
    assign op_clear_tc_set = cache_op_fire & (cache_op == CACHE_CLEAR_TC_SET);
    assign op_clear_device = cache_op_fire & (cache_op == CACHE_CLEAR_DEVICE);
    assign op_clear_all    = cache_op_fire & (cache_op == CACHE_CLEAR_ALL);
    assign op_coll_write   = cache_op_fire & (cache_op == CACHE_COLL_WRITE);
    assign op_coll_read    = cache_op_fire & (cache_op == CACHE_COLL_READ);
    assign op_dc_set       = device_set(cache_op_devid);
    assign op_tc_set       = translation_set(cache_op_devid, cache_op_eventid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cache_op_done_q <= 1'b0;
            coll_read_q     <= 1'b0;
        end else begin
            cache_op_done_q <= cache_op_fire;
            coll_read_q     <= op_coll_read;
        end
    end

    always_ff @(posedge clk) begin
        if (op_coll_read) begin
            coll_read_mapped_q <= coll_valid_q[cache_op_icid];
        end
    end

    assign cache_op_done    = cache_op_done_q;
    assign coll_read_valid  = coll_read_q;
    assign coll_read_mapped = coll_read_mapped_q;
    assign coll_read_target = coll_rdata[6:0];

    // ---- collection table macro ---------------------------------------------
    // A stalled S3 request reads its collection again, as S1 does its sets.
    always_comb begin
        if (op_coll_write || op_coll_read) begin
            coll_addr = cache_op_icid;
        end else if (stall) begin
            coll_addr = s3_icid_q;
        end else begin
            coll_addr = s2_icid_q;
        end
    end

    assign coll_ce    = op_coll_write | op_coll_read | stall | (s2_lookup & s2_tc_hit_q);
    assign coll_we    = op_coll_write;
    assign coll_wdata = {25'd0, cache_op_target};

    // ---- valid flags and replacement state ----------------------------------
    logic table_update;
    logic table_clk;

    assign table_update = ~rst_n | cache_op_fire | s2_fill;

    its_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (table_update),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
        if (!rst_n) begin
            dc_valid_q   <= '0;
            tc_valid_q   <= '0;
            coll_valid_q <= '0;
            dc_victim_q  <= '0;
            tc_victim_q  <= '0;
        end else begin
            if (op_clear_all) begin
                dc_valid_q <= '0;
            end
            if (op_clear_all || op_clear_device) begin
                tc_valid_q <= '0;
            end
            if (op_clear_device) begin
                dc_valid_q[0][op_dc_set] <= 1'b0;
                dc_valid_q[1][op_dc_set] <= 1'b0;
            end
            if (op_clear_tc_set) begin
                for (int way = 0; way < 4; way++) begin
                    tc_valid_q[way][op_tc_set] <= 1'b0;
                end
            end
            if (op_coll_write) begin
                coll_valid_q[cache_op_icid] <= cache_op_mapped;
            end
            if (s2_fill) begin
                for (int way = 0; way < 2; way++) begin
                    if (s2_dc_write_q[way]) begin
                        dc_valid_q[way][s2_dc_set_q] <= 1'b1;
                    end
                end
                for (int way = 0; way < 4; way++) begin
                    if (s2_tc_write_q[way]) begin
                        tc_valid_q[way][s2_tc_set_q] <= 1'b1;
                    end
                end
                if (s2_dc_replace_q) begin
                    dc_victim_q[s2_dc_set_q] <= ~dc_victim_q[s2_dc_set_q];
                end
                if (s2_tc_replace_q) begin
                    tc_victim_q[s2_tc_set_q] <= tc_victim_q[s2_tc_set_q] + 2'd1;
                end
            end
        end
    end

    // ---- fill control -------------------------------------------------------
    // A fill enters S0 as a lookup of its own sets once S1 to S3 are empty,
    // and writes in S2. S0 takes nothing else from fill_want to fill_done.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_busy_q  <= 1'b0;
            fill_done_q  <= 1'b0;
            pipe_empty_q <= 1'b0;
        end else begin
            if (fill_start) begin
                fill_busy_q <= 1'b1;
            end else if (fill_done_q) begin
                fill_busy_q <= 1'b0;
            end
            fill_done_q  <= s2_fill;
            pipe_empty_q <= quiesce_request & stages_empty & ~fill_busy_q;
        end
    end

    assign fill_done  = fill_done_q;
    assign pipe_empty = pipe_empty_q;

    // ---- replay buffer and head ---------------------------------------------
    // Room for a fresh request in the next cycle: the free slots must
    // outnumber the fresh requests then in S1 and S2, either of which may
    // still miss and write. Pops are left out, so the check errs toward waiting.
    logic       s1_fresh_next;
    logic       s2_fresh_next;
    logic [1:0] pending_next;

    assign s1_fresh_next = advance ? (s0_valid & (s0_kind == KIND_FRESH)) : (s1_valid_q & (s1_kind_q == KIND_FRESH));
    assign s2_fresh_next = advance ? (s1_valid_q & (s1_kind_q == KIND_FRESH)) : (s2_lookup & s2_fresh);
    assign pending_next  = {1'b0, s1_fresh_next} + {1'b0, s2_fresh_next};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replay_count_q   <= 6'd0;
            replay_rd_ptr_q  <= 5'd0;
            replay_wr_ptr_q  <= 5'd0;
            head_valid_q     <= 1'b0;
            head_looked_q    <= 1'b0;
            head_in_flight_q <= 1'b0;
            head_read_q      <= 1'b0;
            walking_q        <= 1'b0;
            replay_room_q    <= 1'b0;
        end else begin
            replay_count_q <= count_next;
            head_read_q    <= head_read;
            replay_room_q  <= (6'(REPLAY_DEPTH) - count_next) > {4'd0, pending_next};

            if (replay_write) begin
                replay_wr_ptr_q <= replay_wr_ptr_q + 5'd1;
            end
            if (replay_pop) begin
                replay_rd_ptr_q <= replay_rd_ptr_q + 5'd1;
            end

            // A fresh miss that lands at the head has been looked up since
            // the last fill, because fills run only with S1 to S3 empty.
            if (head_bypass) begin
                head_valid_q  <= 1'b1;
                head_looked_q <= 1'b1;
            end else if (head_read_q) begin
                head_valid_q  <= 1'b1;
                head_looked_q <= 1'b0;
            end else if (replay_pop) begin
                head_valid_q  <= 1'b0;
            end else if (s2_fill) begin
                head_looked_q <= 1'b0;
            end else if (head_outcome) begin
                head_looked_q <= 1'b1;
            end

            if (inject_replay) begin
                head_in_flight_q <= 1'b1;
            end else if (head_outcome) begin
                head_in_flight_q <= 1'b0;
            end

            if (walk_take) begin
                walking_q <= 1'b1;
            end else if (walk_end) begin
                walking_q <= 1'b0;
            end
        end
    end

    // head word, clocked only when a new head arrives
    logic head_load;
    logic head_clk;

    assign head_load = head_bypass | head_read_q;

    its_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (head_bypass) begin
            head_devid_q   <= s2_devid_q;
            head_eventid_q <= s2_eventid_q;
        end else begin
            head_devid_q   <= replay_rdata[35:16];
            head_eventid_q <= replay_rdata[15:0];
        end
    end

    assign replay_ce    = replay_write | head_read;
    assign replay_we    = replay_write;
    assign replay_addr  = replay_write ? replay_wr_ptr_q : replay_rd_ptr_q;
    assign replay_wdata = {10'd0, s2_devid_q, s2_eventid_q};

    assign walk_request = head_valid_q & head_looked_q & ~walking_q;
    assign walk_devid   = head_devid_q;
    assign walk_eventid = head_eventid_q;

    // ---- message and tracker allocation -------------------------------------
    // An executor message takes S3's slot, so it is accepted only while the
    // pipeline is quiesced and empty.
    logic       exec_accept;
    logic [1:0] msg_type;
    logic [6:0] msg_new_target;

    assign exec_accept = exec_msg_valid & pipe_empty_q & (msg_level != 2'd2) & ~tracker_full_q;

    assign alloc_valid    = pipe_push | exec_accept;
    assign alloc_target   = s3_valid_q ? coll_rdata[6:0] : exec_msg_target;
    assign alloc_intid    = s3_valid_q ? s3_intid_q : exec_msg_intid;
    assign msg_type       = s3_valid_q ? MSG_SET_PENDING : exec_msg_type;
    assign msg_new_target = s3_valid_q ? 7'd0 : exec_msg_new_target;

    assign msg_push        = alloc_valid;
    assign msg_push_data   = {21'd0, epoch, msg_type, alloc_tag, msg_new_target, alloc_target, alloc_intid};
    assign exec_msg_accept = exec_accept;
    assign exec_msg_tag    = alloc_tag;

    // ---- counts and errors --------------------------------------------------
    logic translated_q;
    logic err_valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            translated_q <= 1'b0;
            err_valid_q  <= 1'b0;
        end else begin
            translated_q <= pipe_push;
            err_valid_q  <= s3_drop;
        end
    end

    always_ff @(posedge clk) begin
        if (s3_drop) begin
            err_code    <= s3_drop_range_q ? ERR_EVENT_RANGE : ERR_UNMAPPED_COLLECTION;
            err_devid   <= s3_devid_q;
            err_eventid <= s3_eventid_q;
        end
    end

    assign count_translated = translated_q;
    assign count_dropped    = err_valid_q;
    assign err_valid        = err_valid_q;

    // ---- assertions ---------------------------------------------------------
    assert property (@(posedge clk) disable iff (!rst_n)
        s1_valid_q |-> $onehot0(dc_way_hit) && $onehot0(tc_way_hit))
        else $error("xlate: one tag held in two valid ways of a set");

    assert property (@(posedge clk) disable iff (!rst_n)
        replay_write |-> replay_count_q != 6'(REPLAY_DEPTH))
        else $error("xlate: write to a full replay buffer");

    assert property (@(posedge clk) disable iff (!rst_n)
        replay_pop |-> head_valid_q && replay_count_q != 6'd0)
        else $error("xlate: replay pop without a head");

    assert property (@(posedge clk) disable iff (!rst_n)
        msg_push |-> msg_level != 2'd2 && !tracker_full_q)
        else $error("xlate: message pushed into a full queue or tracker");

    assert property (@(posedge clk) disable iff (!rst_n)
        msg_push |-> 32'(alloc_tag) < TRACKER_ENTRIES)
        else $error("xlate: tag beyond the tracker size");

    assert property (@(posedge clk) disable iff (!rst_n)
        exec_accept |-> stages_empty && !fill_busy_q)
        else $error("xlate: executor message while the pipeline holds a request");

    assert property (@(posedge clk) disable iff (!rst_n)
        cache_op_fire |-> pipe_empty_q)
        else $error("xlate: cache operation while the pipeline is not quiesced and empty");

    assert property (@(posedge clk) disable iff (!rst_n)
        (|dc_we) || (|tc_we) |-> s2_fill && s3_valid_q == 1'b0 && s1_valid_q == 1'b0)
        else $error("xlate: cache write while a lookup is in flight");

    assert property (@(posedge clk) disable iff (!rst_n)
        fill_start |-> walking_q)
        else $error("xlate: fill without a walk");

    assert property (@(posedge clk) disable iff (!rst_n)
        walk_take |-> head_valid_q && head_looked_q && !walking_q)
        else $error("xlate: walk taken without a looked-up head");

    assert property (@(posedge clk) disable iff (!rst_n)
        walk_end |-> walking_q)
        else $error("xlate: walk ended without a walk");

    assert property (@(posedge clk) disable iff (!rst_n)
        walk_end && walk_end_kind == WALK_FAULT |-> head_valid_q && !head_in_flight_q)
        else $error("xlate: fault without a head to drop");

    assert property (@(posedge clk) disable iff (!rst_n)
        walk_end && walk_end_kind == WALK_FILL |-> !fill_busy_q || fill_done_q)
        else $error("xlate: walk ended before its fill completed");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(head_looked_q && head_in_flight_q))
        else $error("xlate: replay head looked up and in flight at once");

    assert property (@(posedge clk) disable iff (!rst_n)
        fill_valid && !fill_done |=> !fill_valid || $stable({fill_devid, fill_eventid, fill_itt_base, fill_itt_size, fill_intid, fill_icid}))
        else $error("xlate: fill changed before fill_done");

    assert property (@(posedge clk) disable iff (!rst_n)
        cache_op_valid && !cache_op_done |=> cache_op_valid && $stable({cache_op, cache_op_devid, cache_op_eventid, cache_op_icid, cache_op_target, cache_op_mapped}))
        else $error("xlate: cache operation changed before cache_op_done");

    assert property (@(posedge clk) disable iff (!rst_n)
        exec_msg_valid && !exec_msg_accept |=> exec_msg_valid && $stable({exec_msg_type, exec_msg_target, exec_msg_new_target, exec_msg_intid}))
        else $error("xlate: executor message changed before its acceptance");

endmodule
