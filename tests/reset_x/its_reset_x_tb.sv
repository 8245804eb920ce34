// ============================================================================
// its_reset_x_tb.sv : control outputs known after power-on reset
// ============================================================================

`timescale 1ns/1ps

module its_reset_x_tb;

    // ---- clocks and run length -----------------------------------------------
    localparam realtime CLK_HIGH_NS   = 0.555;
    localparam realtime CLK_LOW_NS    = 0.556;
    localparam realtime PCLK_HALF_NS  = 5.0;
    localparam realtime PCLK_START_NS = 3.3;

    // Both resets are held for the power-on minimum, four cycles of the slower
    // clock, and the run goes on well past the 256-cycle window after reset.
    localparam int RESET_CYCLES = 4;
    localparam int RUN_CYCLES   = 600;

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

    // ---- idle inputs ---------------------------------------------------------
    initial begin
        rst_n            = 1'b0;
        presetn          = 1'b0;
        msi_valid        = 1'b0;
        msi_devid        = '0;
        msi_eventid      = '0;
        msi_parity       = 1'b0;
        axi_awready      = 1'b1;
        axi_wready       = 1'b1;
        axi_bvalid       = 1'b0;
        axi_bid          = '0;
        axi_bresp        = '0;
        axi_arready      = 1'b1;
        axi_rvalid       = 1'b0;
        axi_rid          = '0;
        axi_rdata        = '0;
        axi_rresp        = '0;
        axi_rlast        = 1'b0;
        redist_msg_ready = 1'b1;
        redist_ack_valid = 1'b0;
        redist_ack_data  = '0;
        apb_psel         = 1'b0;
        apb_penable      = 1'b0;
        apb_pwrite       = 1'b0;
        apb_paddr        = '0;
        apb_pwdata       = '0;
        apb_pstrb        = '0;
        apb_pprot        = '0;
        scan_en          = 1'b0;
        scan_mode        = 1'b0;
        scan_in          = '0;
    end

    // ---- clocks --------------------------------------------------------------
    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_LOW_NS) clk = 1'b1;
            #(CLK_HIGH_NS) clk = 1'b0;
        end
    end

    initial begin
        pclk = 1'b0;
        #(PCLK_START_NS);
        forever begin
            pclk = 1'b1;
            #(PCLK_HALF_NS) pclk = 1'b0;
            #(PCLK_HALF_NS);
        end
    end

    // ---- power-on reset ------------------------------------------------------
    // The resets rise together on a falling edge of clk inside the high phase
    // of pclk, away from the rising edges of both clocks.
    logic released = 1'b0;

    initial begin
        repeat (RESET_CYCLES) @(posedge pclk);
        #(PCLK_HALF_NS / 2);
        @(negedge clk);
        rst_n    = 1'b1;
        presetn  = 1'b1;
        released = 1'b1;
        $display("resets released at %0.3f ns", $realtime);
    end

    // ---- checks --------------------------------------------------------------
    // Nine control outputs in the clk domain and two in the pclk domain.
    localparam int CONTROL_OUTPUTS = 11;

    int unknown_cycles [string];
    int clk_checked  = 0;
    int pclk_checked = 0;
    int ready_cycle  = 0;

    task automatic check(input string name, input logic value, input string domain, input int cycle);
        if ($isunknown(value)) begin
            if (!unknown_cycles.exists(name)) begin
                $display("unknown: %s is %b in %s cycle %0d after release (%0.3f ns)",
                         name, value, domain, cycle, $realtime);
                unknown_cycles[name] = 0;
            end
            unknown_cycles[name]++;
        end
    endtask

    // Outputs are sampled on the falling edge, half a cycle after they change.
    initial begin
        wait (released);
        for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
            @(negedge clk);
            check("msi_ready",        msi_ready,        "clk", cycle);
            check("redist_msg_valid", redist_msg_valid, "clk", cycle);
            check("redist_ack_ready", redist_ack_ready, "clk", cycle);
            check("axi_awvalid",      axi_awvalid,      "clk", cycle);
            check("axi_wvalid",       axi_wvalid,       "clk", cycle);
            check("axi_wlast",        axi_wlast,        "clk", cycle);
            check("axi_arvalid",      axi_arvalid,      "clk", cycle);
            check("axi_rready",       axi_rready,       "clk", cycle);
            check("axi_bready",       axi_bready,       "clk", cycle);
            if (msi_ready === 1'b1 && ready_cycle == 0) begin
                ready_cycle = cycle;
            end
            clk_checked++;
        end
        finish_run();
    end

    initial begin
        wait (released);
        forever begin
            @(negedge pclk);
            check("apb_pready",  apb_pready,  "pclk", pclk_checked + 1);
            check("apb_pslverr", apb_pslverr, "pclk", pclk_checked + 1);
            pclk_checked++;
        end
    end

    // ---- result --------------------------------------------------------------
    // Payload outputs may be unknown while their valid is low, so they are
    // only counted. msi_ready must rise once the window after reset closes,
    // which shows that the design left reset and its clocks ran.
    function automatic int unknown_bits(input logic [127:0] value);
        int count = 0;
        for (int bit_index = 0; bit_index < 128; bit_index++) begin
            if ($isunknown(value[bit_index])) begin
                count++;
            end
        end
        return count;
    endfunction

    task automatic finish_run();
        $display("payload bits unknown at the end: redist_msg_data %0d, axi_awaddr %0d, axi_wdata %0d, axi_araddr %0d, apb_prdata %0d",
                 unknown_bits(redist_msg_data), unknown_bits(axi_awaddr), unknown_bits(axi_wdata),
                 unknown_bits(axi_araddr), unknown_bits(apb_prdata));
        foreach (unknown_cycles[name]) begin
            $display("unknown: %s in %0d sampled cycles", name, unknown_cycles[name]);
        end
        if (ready_cycle != 0) begin
            $display("msi_ready rose in clk cycle %0d after release", ready_cycle);
        end

        if (unknown_cycles.num() != 0) begin
            $error("RESET X FAIL: %0d of %0d control outputs unknown after power-on reset",
                   unknown_cycles.num(), CONTROL_OUTPUTS);
        end else if (ready_cycle == 0) begin
            $error("RESET X FAIL: msi_ready never rose in %0d clk cycles after release", clk_checked);
        end else begin
            $display("RESET X PASS: %0d control outputs known in %0d clk and %0d pclk cycles after power-on reset",
                     CONTROL_OUTPUTS, clk_checked, pclk_checked);
        end
        $finish;
    endtask

endmodule
