// ============================================================================
// its_scan_tb.sv : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module its_scan_tb;

    // ---- shift mode ----------------------------------------------------------
    localparam realtime HALF_PERIOD_NS = 5.0;
    localparam realtime PCLK_OFFSET_NS = 2.5;
    localparam int      CHAINS         = 16;
    localparam int      CHECK_BITS     = 128;

    // ---- ports of the design -------------------------------------------------
    logic         clk;
    logic         rst_n;
    logic         pclk;
    logic         presetn;
    logic         msi_valid;
    logic         msi_ready;
    logic [19:0]  msi_devid;
    logic [15:0]  msi_eventid;
    logic         msi_parity;
    logic         axi_awvalid;
    logic         axi_awready;
    logic [3:0]   axi_awid;
    logic [47:0]  axi_awaddr;
    logic [7:0]   axi_awlen;
    logic [2:0]   axi_awsize;
    logic [1:0]   axi_awburst;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [127:0] axi_wdata;
    logic [15:0]  axi_wstrb;
    logic         axi_wlast;
    logic         axi_bvalid;
    logic         axi_bready;
    logic [3:0]   axi_bid;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [3:0]   axi_arid;
    logic [47:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [3:0]   axi_rid;
    logic [127:0] axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;
    logic         redist_msg_valid;
    logic         redist_msg_ready;
    logic [63:0]  redist_msg_data;
    logic         redist_ack_valid;
    logic         redist_ack_ready;
    logic [15:0]  redist_ack_data;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [15:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [3:0]   apb_pstrb;
    logic [2:0]   apb_pprot;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         scan_en;
    logic         scan_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    its dut (.*);

    // ---- fixed inputs --------------------------------------------------------
    // The resets stay released; in scan mode the synchronizers hold the
    // inner resets inactive whatever the reset inputs do.
    initial begin
        scan_en          = 1'b1;
        scan_mode        = 1'b1;
        rst_n            = 1'b1;
        presetn          = 1'b1;
        msi_valid        = 1'b0;
        msi_devid        = '0;
        msi_eventid      = '0;
        msi_parity       = 1'b0;
        axi_awready      = 1'b0;
        axi_wready       = 1'b0;
        axi_bvalid       = 1'b0;
        axi_bid          = '0;
        axi_bresp        = '0;
        axi_arready      = 1'b0;
        axi_rvalid       = 1'b0;
        axi_rid          = '0;
        axi_rdata        = '0;
        axi_rresp        = '0;
        axi_rlast        = 1'b0;
        redist_msg_ready = 1'b0;
        redist_ack_valid = 1'b0;
        redist_ack_data  = '0;
        apb_psel         = 1'b0;
        apb_penable      = 1'b0;
        apb_pwrite       = 1'b0;
        apb_paddr        = '0;
        apb_pwdata       = '0;
        apb_pstrb        = '0;
        apb_pprot        = '0;
    end

    // ---- clocks --------------------------------------------------------------
    initial begin
        clk = 1'b0;
        forever begin
            #(HALF_PERIOD_NS) clk = 1'b1;
            #(HALF_PERIOD_NS) clk = 1'b0;
        end
    end

    initial begin
        pclk = 1'b0;
        #(PCLK_OFFSET_NS);
        forever begin
            #(HALF_PERIOD_NS) pclk = 1'b1;
            #(HALF_PERIOD_NS) pclk = 1'b0;
        end
    end

    // ---- chains from the flow's report ---------------------------------------
    // A report line reads "chain N CLOCK LENGTH flip-flops first NAME last NAME".
    int    chain_length [CHAINS];
    string chain_clock  [CHAINS];
    bit    listed       [CHAINS];
    bit    pattern      [CHAINS][$];
    int    shift_cycles = 0;
    bit    loaded       = 1'b0;

    initial begin
        string report;
        string line;
        string clock;
        int    file;
        int    index;
        int    length;
        int    found;

        if (!$value$plusargs("chains=%s", report)) begin
            $fatal(1, "SCAN SHIFT cannot run: no chain report given (+chains=FILE)");
        end
        file = $fopen(report, "r");
        if (file == 0) begin
            $fatal(1, "SCAN SHIFT cannot run: no chain report at %s", report);
        end
        found = 0;
        while ($fgets(line, file)) begin
            if ($sscanf(line, "chain %d %s %d", index, clock, length) != 3) continue;
            if (index < 0 || index >= CHAINS || length < 1 || !(clock inside {"clk", "pclk"})) begin
                $fatal(1, "SCAN SHIFT cannot run: bad chain report line: %s", line);
            end
            if (listed[index]) begin
                $fatal(1, "SCAN SHIFT cannot run: chain %0d is listed twice", index);
            end
            listed[index]       = 1'b1;
            chain_length[index] = length;
            chain_clock[index]  = clock;
            found++;
        end
        $fclose(file);
        if (found != CHAINS) begin
            $fatal(1, "SCAN SHIFT cannot run: the report lists %0d chains, the design has %0d", found, CHAINS);
        end

        // Each chain gets its own random pattern, long enough to fill the
        // longest chain and then be checked for CHECK_BITS cycles.
        foreach (chain_length[chain]) begin
            shift_cycles = (chain_length[chain] > shift_cycles) ? chain_length[chain] : shift_cycles;
        end
        shift_cycles += CHECK_BITS;
        foreach (pattern[chain]) begin
            for (int cycle = 0; cycle < shift_cycles; cycle++) begin
                pattern[chain].push_back(1'($urandom));
            end
        end
        loaded = 1'b1;
    end

    // ---- shift and compare ---------------------------------------------------
    // A bit applied on falling edge n is taken by the first stage on the next
    // rising edge and shows at scan_out on falling edge n + LENGTH. Each
    // stage passes its QN to the next, so a chain of odd length inverts.
    int checked    [CHAINS];
    int mismatches [CHAINS];
    int domains_done = 0;

    task automatic shift_cycle(input string clock, input int cycle);
        logic expected;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_clock[chain] != clock) continue;
            if (cycle >= chain_length[chain]) begin
                expected = pattern[chain][cycle - chain_length[chain]] ^ (chain_length[chain] % 2);
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (mismatches[chain] == 0) begin
                        $display("mismatch: chain %0d shift %0d scan_out %b, expected %b",
                                 chain, cycle, scan_out[chain], expected);
                    end
                    mismatches[chain]++;
                end
            end
            scan_in[chain] = pattern[chain][cycle];
        end
    endtask

    initial begin
        wait (loaded);
        for (int cycle = 0; cycle < shift_cycles; cycle++) begin
            @(negedge clk);
            shift_cycle("clk", cycle);
        end
        domains_done++;
    end

    initial begin
        wait (loaded);
        for (int cycle = 0; cycle < shift_cycles; cycle++) begin
            @(negedge pclk);
            shift_cycle("pclk", cycle);
        end
        domains_done++;
    end

    // ---- result --------------------------------------------------------------
    initial begin
        int failed;

        wait (domains_done == 2);
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d on %s: %0d stages, %s, %0d bits checked, %0d mismatches",
                     chain, chain_clock[chain], chain_length[chain],
                     (chain_length[chain] % 2) ? "inverting" : "not inverting",
                     checked[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || checked[chain] < CHECK_BITS) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("SCAN SHIFT FAIL: %0d of %0d chains do not shift as the report gives them", failed, CHAINS);
        end else begin
            $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, shift_cycles);
        end
        $finish;
    end

endmodule
