// ============================================================================
// its_tb.sv : self-checking top-level testbench of the ITS block
// ============================================================================

module its_tb;

  import its_model_pkg::*;
  import its_tb_pkg::*;

  // ---- register offsets -----------------------------------------------------
  localparam bit [15:0] R_CTLR         = 16'h0000;
  localparam bit [15:0] R_TYPER        = 16'h0008;
  localparam bit [15:0] R_CBASER_LO    = 16'h0010;
  localparam bit [15:0] R_CBASER_HI    = 16'h0014;
  localparam bit [15:0] R_CWRITER      = 16'h0018;
  localparam bit [15:0] R_CREADR       = 16'h001C;
  localparam bit [15:0] R_DTBASER_LO   = 16'h0020;
  localparam bit [15:0] R_DTBASER_HI   = 16'h0024;
  localparam bit [15:0] R_CNT_RECEIVED = 16'h0030;
  localparam bit [15:0] R_CNT_XLATED   = 16'h0034;
  localparam bit [15:0] R_CNT_DROPPED  = 16'h0038;
  localparam bit [15:0] R_CNT_COMMANDS = 16'h003C;
  localparam bit [15:0] R_ERR_STATUS   = 16'h0040;
  localparam bit [15:0] R_ERR_DEVICE   = 16'h0044;
  localparam bit [15:0] R_ERR_EVENT    = 16'h0048;

  // ---- memory layout --------------------------------------------------------
  localparam bit [47:0] DT_BASE  = 48'h0012_3400_0000;
  localparam bit [47:0] CMD_BASE = 48'h0078_9ABC_D000;
  localparam bit [47:0] ITT_AREA = 48'h0056_0000_0000;
  localparam bit [47:0] ITT_ALT  = 48'h0057_0000_0000;

  // ---- ports of the design --------------------------------------------------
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

  // ---- design and its surroundings ------------------------------------------
  its dut (.*);

  its_tb_axi u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  its_tb_redist u_redist (
    .clk       (clk),
    .rst_n     (rst_n),
    .msg_valid (redist_msg_valid),
    .msg_ready (redist_msg_ready),
    .msg_data  (redist_msg_data),
    .ack_valid (redist_ack_valid),
    .ack_ready (redist_ack_ready),
    .ack_data  (redist_ack_data)
  );

  its_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  its_tb_msi u_msi (
    .clk         (clk),
    .rst_n       (rst_n),
    .msi_valid   (msi_valid),
    .msi_ready   (msi_ready),
    .msi_devid   (msi_devid),
    .msi_eventid (msi_eventid),
    .msi_parity  (msi_parity)
  );

  assign scan_en   = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in   = 16'h0;

  // ---- clocks ---------------------------------------------------------------
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps   = int'(period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // Every posedge process sees one value of cyc: it counts the clk edges
  // before the current one.
  longint watchdog_cycles = 400000;

  always @(negedge clk) begin
    cyc++;
    model.now = cyc;
    if (cyc == watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // ---- port behaviour around the core reset ---------------------------------
  int reset_edges;
  int since_release;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      since_release = 0;
      if (reset_edges >= 2) begin
        if (msi_ready || redist_ack_ready || axi_rready || axi_bready) begin
          fail($sformatf("ready output high in core reset (msi %0d ack %0d r %0d b %0d)",
                         msi_ready, redist_ack_ready, axi_rready, axi_bready));
        end
        if (redist_msg_valid || axi_awvalid || axi_wvalid || axi_arvalid) begin
          fail($sformatf("valid output high in core reset (msg %0d aw %0d w %0d ar %0d)",
                         redist_msg_valid, axi_awvalid, axi_wvalid, axi_arvalid));
        end
      end
    end else begin
      reset_edges = 0;
      since_release++;
      if (since_release <= 256 && (msi_ready || redist_msg_valid)) begin
        fail($sformatf("msi_ready %0d or redist_msg_valid %0d within 256 cycles of a core reset (cycle %0d after release)",
                       msi_ready, redist_msg_valid, since_release));
      end
      if (since_release >= 4 && (!redist_ack_ready || !axi_rready || !axi_bready)) begin
        fail($sformatf("ready output low out of reset (ack %0d r %0d b %0d)", redist_ack_ready, axi_rready, axi_bready));
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  bit [47:0] dt_base;
  bit [47:0] cmd_base;
  int        ring_size_field;
  bit        cmd_noise;

  task automatic reg_xfer(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                          output bit [31:0] rdata, output bit err, output longint start_cyc);
    u_apb.xfer(write, addr, wdata, strb, rdata, err, start_cyc);
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF);
    bit [31:0] rdata;
    bit        err;
    longint    start;
    reg_xfer(1'b1, addr, data, strb, rdata, err, start);
    if (err) fail($sformatf("APB write 0x%08h to 0x%04h completed with PSLVERR", data, addr));
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    bit     err;
    longint start;
    reg_xfer(1'b0, addr, 32'h0, 4'h0, data, err, start);
    if (err) fail($sformatf("APB read of 0x%04h completed with PSLVERR", addr));
  endtask

  task automatic reg_expect(input bit [15:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != value) fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  // ---- command queue position -----------------------------------------------
  task automatic poll_creadr();
    bit [31:0] data;
    bit        err;
    longint    start;
    reg_xfer(1'b0, R_CREADR, 32'h0, 4'h0, data, err, start);
    if (err) fail("CREADR read completed with PSLVERR");
    else model.observe_creadr(data, start);
  endtask

  task automatic do_wait_cmds(input int timeout);
    longint t0;
    t0 = cyc;
    while (model.cmdq.size() > 0 && cyc - t0 <= timeout) poll_creadr();
    if (model.cmdq.size() > 0) begin
      fail($sformatf("%0d commands did not complete within %0d cycles (CREADR slot %0d, next %s)",
                     model.cmdq.size(), timeout, model.creadr_slot, model.cmdq[0].describe()));
    end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // ---- long tasks run in one process ----------------------------------------
  // The simulator copies a task into every caller, so the long tasks run in
  // a server process and the callers only post a request and wait.
  localparam int OP_WAIT_CMDS = 0;
  localparam int OP_SETTLE    = 1;
  localparam int OP_CMD_PUT   = 2;

  int        op_code;
  bit [63:0] op_dw[4];
  bit        op_fetch_err;
  bit        op_write_err;
  bit        op_go;
  bit        op_done;
  int        op_int;
  string     op_text;

  task automatic run_op(input int code);
    op_code = code;
    op_go   = 1'b1;
    wait (op_done);
    op_done = 1'b0;
  endtask

  initial begin
    forever begin
      wait (op_go);
      op_go = 1'b0;
      case (op_code)
        OP_WAIT_CMDS: do_wait_cmds(op_int);
        OP_SETTLE:    do_settle(op_text, op_int);
        OP_CMD_PUT:   do_cmd_put();
        default:      fail("unknown request to the task server");
      endcase
      op_done = 1'b1;
      // A step of time after each request keeps long zero-time batches within
      // the simulator's limit of iterations in one time step.
      #0.001;
    end
  end

  task automatic wait_cmds(input int timeout = 40000);
    op_int = timeout;
    run_op(OP_WAIT_CMDS);
  endtask

  task automatic settle(input string what, input int timeout = 60000);
    op_text = what;
    op_int  = timeout;
    run_op(OP_SETTLE);
  endtask

  // ---- block set-up ---------------------------------------------------------
  task automatic program_tables(input bit [47:0] dtb);
    reg_write(R_DTBASER_LO, {dtb[31:12], 12'h0});
    reg_write(R_DTBASER_HI, {16'h0, dtb[47:32]});
    dt_base = dtb;
    model.set_dt_base(dtb);
  endtask

  task automatic program_ring(input bit [47:0] base, input int size);
    reg_write(R_CBASER_LO, {base[31:12], 4'h0, 8'(size)});
    reg_write(R_CBASER_HI, {16'h0, base[47:32]});
    reg_write(R_CWRITER, 32'h0);
    cmd_base        = base;
    ring_size_field = size;
    ring_base       = base;
    ring_slots      = (size + 1) * 128;
    model.set_ring(base, size);
    model.cwriter_slot = 0;
  endtask

  task automatic read_typer();
    bit [31:0] t;
    reg_read(R_TYPER, t);
    if (t[15:8] != 8'd20 || t[23:16] != 8'd16 || t[31:24] != 8'd8) fail($sformatf("TYPER 0x%08h: wrong ID widths", t));
    if (t[7:0] < 8'd32 || t[7:0] > 8'd96) fail($sformatf("TYPER 0x%08h: TRACKER_ENTRIES out of 32 to 96", t));
    model.tracker_entries = int'(t[7:0]);
  endtask

  // A run of two parts keeps the first part's set-up for the second: the
  // tables and the ring are programmed once, while ENABLED is 0.
  bit keep_setup;

  task automatic setup_block(input bit [47:0] dtb = DT_BASE, input bit [47:0] cb = CMD_BASE, input int size = 0);
    if (keep_setup) begin
      keep_setup = 1'b0;
      return;
    end
    read_typer();
    program_tables(dtb);
    program_ring(cb, size);
    reg_write(R_CTLR, 32'h1);
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================
  function automatic bit [63:0] used_bits(input bit [7:0] op, input int dw);
    bit [63:0] m[4];
    m = '{64'h000F_FFFF_0000_00FF, 64'h0000_0000_0000_FFFF, 64'h0, 64'h0};
    case (op)
      OP_MAPD:    m = '{64'h000F_FFFF_0000_00FF, 64'h0000_0000_0000_001F, 64'h8000_FFFF_FFFF_FF00, 64'h0};
      OP_MAPTI:   m = '{64'h000F_FFFF_0000_00FF, 64'h0000_FFFF_0000_FFFF, 64'h0000_0000_0000_00FF, 64'h0};
      OP_MAPC:    m = '{64'h0000_0000_0000_00FF, 64'h0, 64'h8000_0000_007F_00FF, 64'h0};
      OP_MOVI:    m = '{64'h000F_FFFF_0000_00FF, 64'h0000_0000_0000_FFFF, 64'h0000_0000_0000_00FF, 64'h0};
      OP_MOVALL:  m = '{64'h0000_0000_0000_00FF, 64'h0, 64'h0000_0000_007F_0000, 64'h0000_0000_007F_0000};
      OP_SYNC:    m = '{64'h0000_0000_0000_00FF, 64'h0, 64'h0000_0000_007F_0000, 64'h0};
      default:    m = '{64'h000F_FFFF_0000_00FF, 64'h0000_0000_0000_FFFF, 64'h0, 64'h0};
    endcase
    return m[dw];
  endfunction

  // Writes one command into the next ring slot and into the model. CWRITER is
  // advanced separately by cmd_kick, so that several commands can go at once.
  function automatic void cmd_write_slot(input bit [63:0] d0, input bit [63:0] d1, input bit [63:0] d2, input bit [63:0] d3,
                                         input bit fetch_err, input bit write_err);
    bit [63:0] d[4];
    bit [47:0] a;
    bit [44:0] k;
    cmd_rec    c;
    d[0] = d0;
    d[1] = d1;
    d[2] = d2;
    d[3] = d3;
    a = cmd_base + 48'(model.cwriter_slot * 32);
    for (int i = 0; i < 4; i++) begin
      if (cmd_noise) d[i] = (d[i] & used_bits(d[0][7:0], i)) | (rnd64() & ~used_bits(d[0][7:0], i));
      k = 45'((a >> 3) + 48'(i));
      mem[k] = d[i];
      if (fetch_err) axi_rd_err[k] = chance(50) ? 2'b10 : 2'b11;
      else if (axi_rd_err.exists(k)) axi_rd_err.delete(k);
    end
    c = model.submit(d[0], d[1], d[2], d[3], fetch_err, write_err);
    if (write_err && c.has_write) axi_wr_err[c.waddr >> 3] = chance(50) ? 2'b10 : 2'b11;
    if (trace) note($sformatf("put %s", c.describe()));
  endfunction

  task automatic do_ring_space();
    cmd_kick();
    while (model.cmdq.size() >= model.ring_cmds - 2) poll_creadr();
  endtask

  task automatic do_cmd_put();
    if (model.cmdq.size() >= model.ring_cmds - 2) do_ring_space();
    cmd_write_slot(op_dw[0], op_dw[1], op_dw[2], op_dw[3], op_fetch_err, op_write_err);
  endtask

  task automatic cmd_put(input bit [63:0] d0, input bit [63:0] d1, input bit [63:0] d2, input bit [63:0] d3,
                         input bit fetch_err = 1'b0, input bit write_err = 1'b0);
    op_dw[0]     = d0;
    op_dw[1]     = d1;
    op_dw[2]     = d2;
    op_dw[3]     = d3;
    op_fetch_err = fetch_err;
    op_write_err = write_err;
    run_op(OP_CMD_PUT);
  endtask

  task automatic cmd_kick();
    reg_write(R_CWRITER, {12'h0, 15'(model.cwriter_slot), 5'h0});
  endtask

  task automatic cmd_mapd(input bit [19:0] dev, input int size, input bit [47:0] itt, input bit v = 1'b1,
                          input bit write_err = 1'b0);
    cmd_put({12'h0, dev, 24'h0, OP_MAPD}, {59'h0, 5'(size)}, {v, 15'h0, itt[47:8], 8'h0}, 64'h0, 1'b0, write_err);
  endtask

  task automatic cmd_mapti(input bit [19:0] dev, input bit [15:0] ev, input bit [15:0] intid, input bit [7:0] icid,
                           input bit write_err = 1'b0);
    cmd_put({12'h0, dev, 24'h0, OP_MAPTI}, {16'h0, intid, 16'h0, ev}, {56'h0, icid}, 64'h0, 1'b0, write_err);
  endtask

  task automatic cmd_mapc(input bit [7:0] icid, input bit [6:0] target, input bit v = 1'b1);
    cmd_put({56'h0, OP_MAPC}, 64'h0, {v, 40'h0, target, 8'h0, icid}, 64'h0);
  endtask

  task automatic cmd_inv(input bit [19:0] dev, input bit [15:0] ev);
    cmd_put({12'h0, dev, 24'h0, OP_INV}, {48'h0, ev}, 64'h0, 64'h0);
  endtask

  task automatic cmd_invall();
    cmd_put({56'h0, OP_INVALL}, 64'h0, 64'h0, 64'h0);
  endtask

  task automatic cmd_discard(input bit [19:0] dev, input bit [15:0] ev, input bit write_err = 1'b0);
    cmd_put({12'h0, dev, 24'h0, OP_DISCARD}, {48'h0, ev}, 64'h0, 64'h0, 1'b0, write_err);
  endtask

  task automatic cmd_movi(input bit [19:0] dev, input bit [15:0] ev, input bit [7:0] icid, input bit write_err = 1'b0);
    cmd_put({12'h0, dev, 24'h0, OP_MOVI}, {48'h0, ev}, {56'h0, icid}, 64'h0, 1'b0, write_err);
  endtask

  task automatic cmd_movall(input bit [6:0] from, input bit [6:0] to);
    cmd_put({56'h0, OP_MOVALL}, 64'h0, {41'h0, from, 16'h0}, {41'h0, to, 16'h0});
  endtask

  task automatic cmd_sync(input bit [6:0] target);
    cmd_put({56'h0, OP_SYNC}, 64'h0, {41'h0, target, 16'h0}, 64'h0);
  endtask

  // ---- table layout ---------------------------------------------------------
  bit [47:0] itt_area = ITT_AREA;
  bit [47:0] itt_alt  = ITT_ALT;

  function automatic bit [47:0] itt_of(input bit [19:0] dev);
    return itt_area + {8'h0, dev, 20'h0};
  endfunction

  function automatic bit [47:0] itt_alt_of(input bit [19:0] dev);
    return itt_alt + {8'h0, dev, 20'h0};
  endfunction

  function automatic bit [47:0] dte_addr(input bit [19:0] dev);
    return dt_base + {25'h0, dev, 3'b000};
  endfunction

  function automatic bit [47:0] ite_addr(input bit [19:0] dev, input bit [15:0] ev);
    bit [63:0] dte;
    dte = mem_get(dte_addr(dev));
    return {dte[47:8], 8'h00} + {29'h0, ev, 3'b000};
  endfunction

  // ==========================================================================
  // Settling and checking against the model
  // ==========================================================================
  task automatic read_counters(output bit [31:0] c[4]);
    reg_read(R_CNT_RECEIVED, c[0]);
    reg_read(R_CNT_XLATED, c[1]);
    reg_read(R_CNT_DROPPED, c[2]);
    reg_read(R_CNT_COMMANDS, c[3]);
  endtask

  task automatic wait_msis_taken(input int timeout = 40000);
    longint t0;
    t0 = cyc;
    while (!msi_idle() && cyc - t0 <= timeout) @(posedge clk);
    if (!msi_idle()) begin
      fail($sformatf("MSI requests not taken within %0d cycles (%0d waiting, msi_ready %0d)", timeout, msi_q.size(), msi_ready));
      msi_q.delete();
    end
  endtask

  // Waits until every request, command and message has ended, then compares
  // counters, the error record and the tables in memory with the model.
  // record_unchecked leaves the error record to the caller, which has then
  // checked and cleared it itself.
  bit record_unchecked;

  task automatic do_settle(input string what, input int timeout);
    longint    t0;
    bit [31:0] c[4];
    bit [31:0] st;
    bit [31:0] dev;
    bit [31:0] ev;
    int        quiet;
    t0 = cyc;
    wait_msis_taken(timeout);
    do_wait_cmds(timeout);
    read_counters(c);
    while (!(c[0] == c[1] + c[2] && c[0] == model.received[31:0]) && cyc - t0 <= timeout) begin
      wait_cycles(50);
      read_counters(c);
    end
    if (!(c[0] == c[1] + c[2] && c[0] == model.received[31:0])) begin
      fail($sformatf("%s: requests did not end (received %0d, translated %0d, dropped %0d, taken %0d)",
                     what, c[0], c[1], c[2], model.received));
    end
    quiet = 0;
    while (quiet < 24 && cyc - t0 <= timeout) begin
      @(posedge clk);
      if (redist_msg_valid || model.outstanding.num() > 0 || model.movi_wait.size() > 0) quiet = 0;
      else quiet++;
    end
    if (quiet < 24) fail($sformatf("%s: %0d messages still unacknowledged", what, model.outstanding.num()));
    do_wait_cmds(timeout);
    read_counters(c);
    reg_read(R_ERR_STATUS, st);
    reg_read(R_ERR_DEVICE, dev);
    reg_read(R_ERR_EVENT, ev);
    model.resolve_interval();
    model.check_counters(c[0], c[1], c[2], c[3]);
    if (record_unchecked) begin
      model.err_cands.delete();
      model.err_events = 0;
    end else begin
      model.check_err_record(st, dev, ev);
    end
    model.check_memory(mem);
    note($sformatf("settled %s: received %0d translated %0d dropped %0d commands %0d error 0x%08h, %0d failures so far",
                   what, c[0], c[1], c[2], c[3], st, model.errors));
  endtask

  task automatic clear_errors();
    bit [31:0] st;
    reg_write(R_ERR_STATUS, 32'h3);
    model.err_clear(1'b1, 1'b1);
    reg_read(R_ERR_STATUS, st);
    if (st[1:0] != 2'b00) fail($sformatf("ERR_STATUS 0x%08h after writing 1 to VALID and OVERFLOW", st));
  endtask

  // ---- table set-up through commands ----------------------------------------
  task automatic map_world(input bit [19:0] devs[$], input int size, input int events, input int colls,
                           input bit [6:0] targets[$]);
    for (int c = 0; c < colls; c++) cmd_mapc(8'(c), targets[c % targets.size()]);
    foreach (devs[i]) begin
      cmd_mapd(devs[i], size, itt_of(devs[i]));
      for (int e = 0; e < events; e++) begin
        cmd_mapti(devs[i], 16'(e), intid_of(i, e), 8'((i + e) % colls));
      end
    end
    cmd_kick();
    wait_cmds();
  endtask

  function automatic bit [15:0] intid_of(input int dev_index, input int ev);
    return 16'(16'h2000 + dev_index * 16'h100 + ev);
  endfunction

  // ---- throughput window ----------------------------------------------------
  real    figure_throughput;
  int     figure_latency;

  // ==========================================================================
  // Run 1: sustained all-hit workload
  // ==========================================================================
  task automatic test_workload();
    bit [19:0] devs[$];
    bit [6:0]  targets[$];
    longint    start;
    longint    h0;
    longint    w0;
    longint    late0;
    int        pairs;
    int        k;
    devs    = '{20'h00123, 20'h45678};
    targets = '{7'd5, 7'd17, 7'd33, 7'd100};
    pairs   = 32;
    note("workload: set-up and priming");
    setup_block();
    ack_lat_lo   = 60;
    ack_lat_hi   = 60;
    rd_ready_pct = 100;
    map_world(devs, 4, 16, 4, targets);
    for (int i = 0; i < pairs; i++) msi_push(devs[i / 16], 16'(i % 16));
    settle("workload priming");

    // steady stream of hits, every acknowledgment 60 cycles after its message
    note("workload: steady hit stream");
    model.strict_order = 1'b1;
    model.lat_on       = 1'b1;
    start = msi_taken_total;
    late0 = ack_late_total;
    for (int n = 0; n < 6000; n++) begin
      k = (n * 7 + n / 32) % pairs;
      msi_push(devs[k / 16], 16'(k % 16));
    end
    wait (msi_taken_total >= start + 1500);
    h0 = msg_hs_total;
    w0 = cyc;
    wait_cycles(2000);
    figure_throughput = real'(msg_hs_total - h0) * 100.0 / real'(cyc - w0);
    settle("workload steady stream");
    if (ack_late_total != late0) fail($sformatf("%0d acknowledgments were not returned 60 cycles after their message", ack_late_total - late0));
    figure_latency = model.lat_max;
    model.strict_order = 1'b0;
    model.lat_on       = 1'b0;
    note($sformatf("workload: %0d messages in %0d cycles, largest hit latency %0d over %0d hits",
                   msg_hs_total - h0, cyc - w0, model.lat_max, model.lat_count));
    $display("FIGURE hit_throughput_pct %0.1f", figure_throughput);
    $display("FIGURE hit_latency_cycles %0d", figure_latency);
  endtask

  // ==========================================================================
  // Background traffic and small tasks
  // ==========================================================================
  bit        traffic_on;
  int        traffic_pct = 50;
  int        traffic_bad_pct;
  bit [19:0] pool_dev[$];
  bit [15:0] pool_ev[$];
  longint    msi_stall_cycles;

  always @(posedge clk) begin
    int k;
    if (msi_valid && !msi_ready && rst_n) msi_stall_cycles++;
    if (traffic_on && pool_dev.size() > 0 && msi_q.size() < 4 && chance(traffic_pct)) begin
      k = int'(rnd() % pool_dev.size());
      msi_push(pool_dev[k], pool_ev[k], chance(traffic_bad_pct));
    end
  end

  task automatic pool_add(input bit [19:0] dev, input int first, input int last);
    for (int e = first; e <= last; e++) begin
      pool_dev.push_back(dev);
      pool_ev.push_back(16'(e));
    end
  endtask

  task automatic traffic(input bit on);
    traffic_on = on;
    if (!on) wait_msis_taken();
  endtask

  task automatic wait_outstanding_to(input bit [6:0] target, input int n, input int timeout = 20000);
    longint t0;
    t0 = cyc;
    while (model.outstanding_to(target) < n && cyc - t0 <= timeout) @(posedge clk);
    if (model.outstanding_to(target) < n) begin
      fail($sformatf("fewer than %0d messages to target %0d outstanding after %0d cycles", n, target, timeout));
    end
  endtask

  // Polls CREADR for a while and fails if the oldest queued command completes.
  task automatic expect_stuck(input string what, input int polls);
    cmd_rec c;
    c = model.cmdq.size() > 0 ? model.cmdq[0] : null;
    repeat (polls) poll_creadr();
    if (c != null) begin
      if (c.completed) fail($sformatf("%s: %s completed while it had to wait", what, c.describe()));
    end
  endtask

  task automatic invalidate_all();
    cmd_invall();
    cmd_kick();
    wait_cmds();
  endtask

  // ==========================================================================
  // Run 2: misses, replay, walks, full replay buffer and full tracker
  // ==========================================================================
  task automatic test_misses();
    bit [19:0] devs[$];
    bit [6:0]  targets[$];
    int        order[$];
    int        k;
    longint    h0;
    devs    = '{20'h01000, 20'h01731, 20'h02E62, 20'h03593, 20'h0FFFF, 20'h10000, 20'h5A5A5, 20'hFFFFF};
    targets = '{7'd3, 7'd9, 7'd27, 7'd81};
    setup_block();
    map_world(devs, 5, 24, 8, targets);

    // misses followed by hits, replayed and walked
    note("misses: first requests miss, repeats hit");
    for (int r = 0; r < 3; r++) begin
      order.delete();
      for (int i = 0; i < 8 * 24; i++) order.push_back(i);
      order.shuffle();
      foreach (order[i]) msi_push(devs[order[i] / 24], 16'(order[i] % 24));
    end
    settle("misses and hits");

    // several misses to one device and to one (device, event): each once
    note("misses: several misses to one device and to one event (R2)");
    invalidate_all();
    for (int i = 0; i < 6; i++) msi_push(devs[0], 16'd3);
    for (int e = 0; e < 12; e++) msi_push(devs[1], 16'(e));
    for (int i = 0; i < 4; i++) msi_push(devs[1], 16'd7);
    settle("misses to one device and one event");

    // a second cached copy of the device or translation would survive these
    note("misses: DISCARD and MOVI after the repeated misses");
    cmd_discard(devs[0], 16'd3);
    cmd_movi(devs[1], 16'd7, 8'd6);
    cmd_kick();
    wait_cmds();
    for (int i = 0; i < 3; i++) begin
      msi_push(devs[0], 16'd3);
      msi_push(devs[1], 16'd7);
      msi_push(devs[1], 16'd8);
    end
    settle("after DISCARD and MOVI");
    clear_errors();
    replay_head_after_fault(devs[4]);

    // slow walks fill the replay buffer while hits keep flowing (R8)
    note("misses: replay buffer filled while walks are slow (R8)");
    invalidate_all();
    for (int e = 0; e < 4; e++) msi_push(devs[7], 16'(e));
    settle("warm-up before slow walks");
    axi_tbl_lat_lo   = 120;
    axi_tbl_lat_hi   = 220;

    // hits pass requests that wait for their walks
    note("misses: hits are taken and delivered while misses wait");
    for (int i = 0; i < 4; i++) msi_push(devs[2 + i], 16'(20 + i));
    for (int i = 0; i < 20; i++) msi_push(devs[7], 16'(i % 4));
    h0 = msg_hs_total;
    wait_cycles(110);
    if (msg_hs_total - h0 < 20) fail($sformatf("only %0d of 20 hits delivered while misses waited", msg_hs_total - h0));
    settle("hits past waiting misses");
    msi_stall_cycles = 0;
    for (int i = 0; i < 64; i++) begin
      k = i % 16;
      msi_push(devs[2 + i % 5], 16'(8 + k));
      msi_push(devs[7], 16'(i % 4));
    end
    settle("full replay buffer", 200000);
    note($sformatf("misses: msi_ready held requests back for %0d cycles", msi_stall_cycles));
    if (msi_stall_cycles == 0) fail("the replay buffer never filled");
    axi_tbl_lat_lo = 4;
    axi_tbl_lat_hi = 10;

    // full tracker: acknowledgments far slower than the request rate
    note("misses: tracker full with slow acknowledgments");
    ack_lat_lo = 300;
    ack_lat_hi = 500;
    for (int i = 0; i < 240; i++) msi_push(devs[i % 8], 16'(i % 24));
    settle("full tracker");
    if (model.max_outstanding < model.tracker_entries) begin
      fail($sformatf("the tracker never filled (largest use %0d of %0d)", model.max_outstanding, model.tracker_entries));
    end
    ack_lat_lo = 60;
    ack_lat_hi = 60;

    // random acknowledgment order with misses and hits mixed
    note("misses: mixed traffic, random acknowledgment order");
    ack_random_order = 1'b1;
    ack_lat_lo       = 1;
    ack_lat_hi       = 150;
    invalidate_all();
    for (int i = 0; i < 600; i++) msi_push(devs[rnd() % 8], 16'(rnd() % 24));
    settle("mixed misses");
    ack_random_order = 1'b0;
    ack_lat_lo       = 60;
    ack_lat_hi       = 60;
  endtask

  // M2: the replay buffer holds D0, D1 and D0 again, and the walk of D1
  // faults. The second D0 must hit on the fill made for the first, so the
  // entries of D0 are read once, and a second read would fail.
  task automatic replay_head_after_fault(input bit [19:0] dev);
    bit [44:0] dte;
    bit [44:0] ite;
    int        dte_reads;
    int        ite_reads;
    longint    t0;
    note("misses: replay entries D0, D1, D0 with a faulting walk of D1 (M2)");
    invalidate_all();
    dte = 45'(dte_addr(dev) >> 3);
    ite = 45'(ite_addr(dev, 16'd2) >> 3);
    dte_reads = table_reads(dte);
    ite_reads = table_reads(ite);
    axi_tbl_lat_lo = 60;
    axi_tbl_lat_hi = 60;
    msi_push(dev, 16'd2);
    msi_push(20'h6D6D6, 16'd0);
    msi_push(dev, 16'd2);
    t0 = cyc;
    while (table_reads(ite) == ite_reads && cyc - t0 < 4000) @(posedge clk);
    wait_cycles(70);
    axi_rd_err[dte] = 2'b10;
    axi_rd_err[ite] = 2'b10;
    axi_tbl_lat_lo = 4;
    axi_tbl_lat_hi = 10;
    settle("replay entries D0, D1, D0");
    axi_rd_err.delete(dte);
    axi_rd_err.delete(ite);
    if (table_reads(dte) != dte_reads + 1 || table_reads(ite) != ite_reads + 1) begin
      fail($sformatf("M2: two misses of one device and event took %0d DTE and %0d ITE reads, expected one walk",
                     table_reads(dte) - dte_reads, table_reads(ite) - ite_reads));
    end
    clear_errors();
  endtask

  function automatic int table_reads(input bit [44:0] key);
    int n;
    n = 0;
    if (axi_tbl_ar_count.exists(key)) n = axi_tbl_ar_count[key];
    return n;
  endfunction

  // ==========================================================================
  // Random commands
  // ==========================================================================
  task automatic random_commands(input int n, input bit [19:0] devs[$], input bit [6:0] targets[$], input int max_event);
    bit [19:0] dev;
    bit [15:0] ev;
    int        pick;
    for (int i = 0; i < n; i++) begin
      dev  = devs[rnd() % devs.size()];
      ev   = 16'(rnd() % (max_event + 1));
      pick = int'(rnd() % 100);
      if (pick < 8) begin
        cmd_mapd(dev, int'(urange(2, 4)), chance(60) ? itt_of(dev) : itt_alt_of(dev), chance(90));
      end else if (pick < 27) begin
        cmd_mapti(dev, ev, 16'(16'h3000 + rnd() % 512), 8'(rnd() % 8));
      end else if (pick < 30) begin
        cmd_mapti(dev, ev, 16'(rnd() % 32'(FIRST_LPI)), 8'(rnd() % 8));
      end else if (pick < 40) begin
        cmd_mapc(8'(rnd() % 8), targets[rnd() % targets.size()], chance(85));
      end else if (pick < 52) begin
        cmd_movi(dev, ev, 8'(rnd() % 8));
      end else if (pick < 58) begin
        cmd_movall(targets[rnd() % targets.size()], targets[rnd() % targets.size()]);
      end else if (pick < 66) begin
        cmd_discard(dev, ev);
      end else if (pick < 76) begin
        cmd_inv(dev, ev);
      end else if (pick < 81) begin
        cmd_invall();
      end else begin
        cmd_sync(targets[rnd() % targets.size()]);
      end
    end
    cmd_kick();
  endtask

  // Every collection mapped again, every device on its own ITT
  task automatic restore_world(input bit [19:0] devs[$], input bit [6:0] targets[$], input int size);
    for (int c = 0; c < 8; c++) cmd_mapc(8'(c), targets[c % targets.size()]);
    foreach (devs[i]) cmd_mapd(devs[i], size, itt_of(devs[i]));
    cmd_kick();
    wait_cmds();
  endtask

  // ==========================================================================
  // Run 3: every command under MSI traffic
  // ==========================================================================
  task automatic test_commands();
    bit [19:0] devs[$];
    bit [6:0]  targets[$];
    bit [47:0] ite;
    bit [63:0] old_ite;
    bit [63:0] new_ite;
    int        slot;
    int        inv_ver;
    longint    t0;
    devs    = '{20'h00042, 20'h00777, 20'h0ABCD, 20'h31337, 20'h80001, 20'hC0FFE};
    targets = '{7'd1, 7'd2, 7'd64, 7'd127, 7'd90};
    setup_block();
    map_world(devs, 3, 12, 8, targets);
    cmd_noise = 1'b1;
    foreach (devs[i]) pool_add(devs[i], 0, 17);
    traffic_pct = 40;

    // random commands while requests flow
    for (int r = 0; r < 8; r++) begin
      note($sformatf("commands: round %0d of random commands under traffic", r));
      traffic(1'b1);
      random_commands(14, devs, targets, 17);
      wait_cmds();
      wait_cycles(200);
      traffic(1'b0);
      settle($sformatf("command round %0d", r));
    end
    clear_errors();
    restore_world(devs, targets, 3);
    for (int e = 0; e < 12; e++) cmd_mapti(devs[0], 16'(e), intid_of(0, e), 8'(e % 8));
    cmd_kick();
    wait_cmds();

    // INVALL must not remove collection mappings (C1)
    note("commands: INVALL keeps the collection mappings (C1)");
    for (int e = 0; e < 8; e++) msi_push(devs[0], 16'(e));
    settle("before INVALL");
    invalidate_all();
    for (int e = 0; e < 8; e++) msi_push(devs[0], 16'(e));
    settle("after INVALL");

    // MAPD to an ITT where the event is invalid: no hit on the old translation (C4)
    note("commands: MAPD remaps a device to an ITT where the event is invalid (C4)");
    for (int i = 0; i < 3; i++) msi_push(devs[0], 16'd2);
    settle("before the remap");
    cmd_mapd(devs[0], 3, ITT_ALT + 48'h0000_8000_0000);
    cmd_kick();
    wait_cmds();
    for (int i = 0; i < 3; i++) msi_push(devs[0], 16'd2);
    settle("after the remap");
    cmd_mapd(devs[0], 3, itt_of(devs[0]));
    cmd_kick();
    wait_cmds();
    clear_errors();

    // a walk in progress while software changes the ITE and issues INV (C3)
    note("commands: INV while a walk of the same ITE is in progress (C3)");
    invalidate_all();
    ite     = ite_addr(devs[0], 16'd5);
    old_ite = mem_get(ite);
    new_ite = {old_ite[63:32], 16'h7E57, old_ite[15:0]};
    axi_hold[ite >> 3] = 1'b1;
    if (axi_tbl_ar_cyc.exists(ite >> 3)) axi_tbl_ar_cyc.delete(ite >> 3);
    msi_push(devs[0], 16'd5);
    t0 = cyc;
    while (!axi_tbl_ar_cyc.exists(ite >> 3) && cyc - t0 < 4000) @(posedge clk);
    if (!axi_tbl_ar_cyc.exists(ite >> 3)) fail("C3: the ITE was never read");
    mem_put(ite, new_ite);
    model.sw_write(ite, new_ite);
    slot = model.cwriter_slot;
    if (axi_cmd_slot_cyc.exists(slot)) axi_cmd_slot_cyc.delete(slot);
    cmd_inv(devs[0], 16'd5);
    inv_ver = model.ver;
    cmd_kick();
    t0 = cyc;
    while (!axi_cmd_slot_cyc.exists(slot) && cyc - t0 < 4000) @(posedge clk);
    if (!axi_cmd_slot_cyc.exists(slot)) fail("C3: the INV command was not read while a table read was outstanding");
    wait_cycles(60);
    // From here the INV is executing, so no message for the request can be
    // formed before it completes: only the new INTID is allowed.
    model.raise_floor_to(devs[0], 16'd5, inv_ver);
    axi_hold.delete(ite >> 3);
    wait_cmds();
    for (int i = 0; i < 3; i++) msi_push(devs[0], 16'd5);
    settle("INV during a walk");
    for (int kind = 0; kind < 5; kind++) walk_overtaken(devs[1 + kind], 16'(kind + 1), kind);
    mapd_during_slow_walk(devs[2]);
    cmd_noise = 1'b0;
  endtask

  // M5: MAPD moves a device to a new ITT while the DTE read of its walk is
  // slow. The walk must not fill the old DTE, and every later request of the
  // device must use the new ITT.
  task automatic mapd_during_slow_walk(input bit [19:0] dev);
    bit [44:0] dte;
    bit [47:0] itt;
    int        slot;
    int        cmd_ver;
    longint    t0;
    note($sformatf("commands: MAPD of device 0x%05h during a slow DTE read of its walk (M5)", dev));
    invalidate_all();
    itt = ITT_ALT + 48'h0000_A000_0000;
    table_put(itt + 48'(8 * 4), {24'h0, 8'd3, 16'h7C04, 15'h0, 1'b1});
    dte = 45'(dte_addr(dev) >> 3);
    if (axi_tbl_ar_cyc.exists(dte)) axi_tbl_ar_cyc.delete(dte);
    axi_tbl_lat_lo = 300;
    axi_tbl_lat_hi = 300;
    msi_push(dev, 16'd4);
    t0 = cyc;
    while (!axi_tbl_ar_cyc.exists(dte) && cyc - t0 < 4000) @(posedge clk);
    if (!axi_tbl_ar_cyc.exists(dte)) fail("M5: the DTE was never read");
    axi_tbl_lat_lo = 4;
    axi_tbl_lat_hi = 10;
    slot = model.cwriter_slot;
    if (axi_cmd_slot_cyc.exists(slot)) axi_cmd_slot_cyc.delete(slot);
    cmd_mapd(dev, 3, itt);
    cmd_ver = model.ver;
    cmd_kick();
    t0 = cyc;
    while (!axi_cmd_slot_cyc.exists(slot) && cyc - t0 < 4000) @(posedge clk);
    if (!axi_cmd_slot_cyc.exists(slot)) fail("M5: the MAPD was not read while the DTE read was outstanding");
    wait_cycles(60);
    model.raise_floor_to(dev, 16'd4, cmd_ver);
    wait_cmds();
    for (int i = 0; i < 3; i++) msi_push(dev, 16'd4);
    settle("MAPD during a slow DTE read");
    cmd_mapd(dev, 3, itt_of(dev));
    cmd_kick();
    wait_cmds();
    clear_errors();
  endtask

  // A command that changes the entry being walked arrives while the table
  // read of the walk is held: the walk must be discarded and repeated.
  task automatic walk_overtaken(input bit [19:0] dev, input bit [15:0] ev, input int kind);
    bit [47:0] a;
    bit [63:0] v;
    int        slot;
    int        cmd_ver;
    longint    t0;
    note($sformatf("commands: walk of device 0x%05h event %0d overtaken by command kind %0d", dev, ev, kind));
    invalidate_all();
    a = (kind == 3) ? dte_addr(dev) : ite_addr(dev, ev);
    axi_hold[a >> 3] = 1'b1;
    if (axi_tbl_ar_cyc.exists(a >> 3)) axi_tbl_ar_cyc.delete(a >> 3);
    msi_push(dev, ev);
    t0 = cyc;
    while (!axi_tbl_ar_cyc.exists(a >> 3) && cyc - t0 < 4000) @(posedge clk);
    if (!axi_tbl_ar_cyc.exists(a >> 3)) fail("the held table entry was never read");
    slot = model.cwriter_slot;
    if (axi_cmd_slot_cyc.exists(slot)) axi_cmd_slot_cyc.delete(slot);
    case (kind)
      0: cmd_mapti(dev, ev, 16'h7A00, 8'd5);
      1: cmd_discard(dev, ev);
      2: cmd_movi(dev, ev, 8'd6);
      3: cmd_mapd(dev, 3, ITT_ALT + 48'h0000_9000_0000);
      default: begin
        v = mem_get(a);
        v[31:16] = 16'h7B00;
        mem_put(a, v);
        model.sw_write(a, v);
        cmd_invall();
      end
    endcase
    cmd_ver = model.ver;
    cmd_kick();
    t0 = cyc;
    while (!axi_cmd_slot_cyc.exists(slot) && cyc - t0 < 4000) @(posedge clk);
    if (!axi_cmd_slot_cyc.exists(slot)) fail("the command was not read while a table read was outstanding");
    wait_cycles(60);
    model.raise_floor_to(dev, ev, cmd_ver);
    axi_hold.delete(a >> 3);
    wait_cmds();
    msi_push(dev, ev);
    msi_push(dev, ev);
    settle($sformatf("walk overtaken by command kind %0d", kind));
    if (kind == 3) begin
      cmd_mapd(dev, 3, itt_of(dev));
      cmd_kick();
      wait_cmds();
    end
    clear_errors();
  endtask

  // ==========================================================================
  // Run 4: SYNC, MOVI, MOVALL and DISCARD against outstanding messages
  // ==========================================================================
  task automatic expect_pending(input bit [6:0] target, input bit [15:0] intid, input bit value, input string what);
    if (u_redist.pending(target, intid) != value) begin
      fail($sformatf("%s: INTID 0x%04h is %0s at redistributor %0d", what, intid, value ? "not pending" : "pending", target));
    end
  endtask

  task automatic test_sync_move();
    bit [19:0] devs[$];
    bit [6:0]  targets[$];
    longint    t0;
    devs    = '{20'h00100, 20'h02200, 20'h33000};
    targets = '{7'd10, 7'd20, 7'd30, 7'd40};
    setup_block();
    map_world(devs, 3, 8, 4, targets);

    // SYNC waits for the messages of its target
    note("sync: SYNC waits while acknowledgments of its target are held");
    ack_hold[10] = 1'b1;
    for (int i = 0; i < 3; i++) msi_push(devs[0], 16'd0);
    for (int i = 0; i < 2; i++) msi_push(devs[0], 16'd4);
    msi_push(devs[0], 16'd1);
    wait_outstanding_to(10, 5);
    cmd_sync(10);
    cmd_kick();
    expect_stuck("SYNC 10", 10);
    ack_hold[10] = 1'b0;
    wait_cmds();
    settle("SYNC with held acknowledgments");

    // back-to-back SYNCs, messages outstanding only to the second target (R4)
    note("sync: back-to-back SYNCs to different targets (R4)");
    ack_hold[20] = 1'b1;
    for (int i = 0; i < 4; i++) msi_push(devs[0], 16'd1);
    wait_outstanding_to(20, 4);
    cmd_sync(10);
    cmd_sync(20);
    cmd_kick();
    t0 = cyc;
    while (model.cmdq.size() > 1 && cyc - t0 < 5000) poll_creadr();
    expect_stuck("second SYNC 20", 10);
    ack_hold[20] = 1'b0;
    wait_cmds();
    settle("back-to-back SYNCs");

    // MOVI with the INTID pending at the old target and a message outstanding
    note("move: MOVI with the INTID pending at the old target and a message outstanding");
    msi_push(devs[1], 16'd3);
    settle("pending before MOVI");
    ack_hold[10] = 1'b1;
    msi_push(devs[1], 16'd3);
    wait_outstanding_to(10, 1);
    cmd_movi(devs[1], 16'd3, 8'd1);
    cmd_kick();
    expect_stuck("MOVI before the old target drained", 8);
    ack_hold[10] = 1'b0;
    wait_cmds();
    settle("MOVI of a pending INTID");
    expect_pending(20, intid_of(1, 3), 1'b1, "MOVI of a pending INTID");
    expect_pending(10, intid_of(1, 3), 1'b0, "MOVI of a pending INTID");

    // MOVI of an INTID already serviced at the old redistributor: no set-pending
    note("move: MOVI of an INTID delivered and already cleared at the old redistributor");
    msi_push(devs[2], 16'd2);
    settle("delivered before MOVI");
    u_redist.service(10, intid_of(2, 2));
    cmd_movi(devs[2], 16'd2, 8'd2);
    cmd_kick();
    wait_cmds();
    settle("MOVI of a serviced INTID");
    expect_pending(30, intid_of(2, 2), 1'b0, "MOVI of a serviced INTID");
    for (int i = 0; i < 2; i++) msi_push(devs[2], 16'd2);
    settle("after MOVI of a serviced INTID");

    // MOVI between two collections of one target: no messages
    note("move: MOVI between collections of the same target");
    cmd_mapc(8'd5, 7'd10);
    cmd_movi(devs[0], 16'd0, 8'd5);
    cmd_kick();
    wait_cmds();
    for (int i = 0; i < 2; i++) msi_push(devs[0], 16'd0);
    settle("MOVI to the same target");

    // MOVALL after the old target drains, complete only after its acknowledgment
    note("move: MOVALL with messages outstanding to the old target");
    msi_push(devs[0], 16'd3);
    msi_push(devs[1], 16'd2);
    msi_push(devs[2], 16'd1);
    settle("pending before MOVALL");
    ack_hold[40] = 1'b1;
    msi_push(devs[0], 16'd3);
    wait_outstanding_to(40, 1);
    ack_lat_lo = 200;
    ack_lat_hi = 300;
    cmd_movall(40, 20);
    cmd_movall(30, 30);
    cmd_kick();
    expect_stuck("MOVALL before the old target drained", 8);
    ack_hold[40] = 1'b0;
    wait_cmds();
    settle("MOVALL");
    ack_lat_lo = 60;
    ack_lat_hi = 60;
    if (u_redist.pending_count(40) != 0) fail("MOVALL left pending state at redistributor 40");
    expect_pending(20, intid_of(0, 3), 1'b1, "MOVALL");
    expect_pending(20, intid_of(1, 2), 1'b1, "MOVALL");
    expect_pending(20, intid_of(2, 1), 1'b1, "MOVALL");

    // DISCARD with a message outstanding to the old target
    note("move: DISCARD with a message outstanding");
    ack_hold[30] = 1'b1;
    msi_push(devs[1], 16'd5);
    wait_outstanding_to(30, 1);
    cmd_discard(devs[1], 16'd5);
    cmd_kick();
    expect_stuck("DISCARD before the old target drained", 6);
    ack_hold[30] = 1'b0;
    wait_cmds();
    for (int i = 0; i < 2; i++) msi_push(devs[1], 16'd5);
    settle("DISCARD");
    expect_pending(30, intid_of(1, 5), 1'b0, "DISCARD");
    clear_errors();

    // SYNC, MOVI and MOVALL under traffic with random acknowledgment delays
    note("sync: SYNC, MOVI and MOVALL under traffic");
    ack_random_order = 1'b1;
    ack_lat_lo       = 10;
    ack_lat_hi       = 250;
    foreach (devs[i]) pool_add(devs[i], 0, 7);
    traffic_pct = 60;
    traffic(1'b1);
    for (int r = 0; r < 24; r++) begin
      case (rnd() % 4)
        0: cmd_movi(devs[rnd() % 3], 16'(rnd() % 8), 8'(rnd() % 4));
        1: cmd_movall(targets[rnd() % 4], targets[rnd() % 4]);
        default: cmd_sync(targets[rnd() % 4]);
      endcase
      cmd_kick();
      repeat (3) poll_creadr();
    end
    wait_cmds();
    traffic(1'b0);
    settle("SYNC and moves under traffic");
    ack_random_order = 1'b0;
    ack_lat_lo       = 60;
    ack_lat_hi       = 60;
    pool_dev.delete();
    pool_ev.delete();
    sync_meets_admission(devs[0]);
    tracker_sweep(devs[0]);
    sync_tag_sweep(devs[0]);
  endtask

  // M3: a SYNC starts as soon as the MAPTI before it has its write response,
  // which comes a fixed time after the write. The only MSI to the SYNC's
  // target arrives one cycle later on each pass, from 6 cycles before to 7
  // cycles after the response, to cover the cycle in which the SYNC is taken.
  task automatic sync_meets_admission(input bit [19:0] dev);
    longint writes;
    longint t0;
    note("sync: SYNC taken in the cycle a waiting MSI to its target enters the pipeline (M3)");
    axi_b_lat_lo = 30;
    axi_b_lat_hi = 30;
    for (int k = 0; k < 14; k++) begin
      ack_hold[10] = 1'b1;
      writes = axi_tbl_writes;
      cmd_mapti(dev, 16'd6, 16'(16'h2600 + k), 8'd1);
      cmd_sync(10);
      cmd_kick();
      t0 = cyc;
      while (axi_tbl_writes == writes && cyc - t0 < 4000) @(posedge clk);
      if (axi_tbl_writes == writes) fail("M3: the MAPTI wrote no table entry");
      wait_cycles(24 + k);
      msi_push(dev, 16'd0);
      wait_msis_taken();
      repeat (3) poll_creadr();
      ack_hold[10] = 1'b0;
      wait_cmds();
    end
    axi_b_lat_lo = 2;
    axi_b_lat_hi = 6;
    settle("SYNC meeting an admission");
  endtask

  // Each tracker entry in turn holds the only message that a SYNC, DISCARD
  // or MOVALL must wait for. Messages to target 20 are held to fill the
  // entries below it, since new messages take the lowest free entry.
  task automatic tracker_sweep(input bit [19:0] dev);
    bit [15:0] intid;
    note("sync: each tracker entry holds the only message a command waits for");
    restore_world('{dev}, '{7'd10, 7'd20, 7'd30, 7'd40}, 3);
    cmd_mapti(dev, 16'd0, 16'h5100, 8'd0);
    cmd_mapti(dev, 16'd1, 16'h5101, 8'd1);
    cmd_kick();
    wait_cmds();
    ack_hold[20] = 1'b1;
    for (int k = 0; k < model.tracker_entries; k++) begin
      ack_hold[10] = 1'b1;
      msi_push(dev, 16'd0);
      wait_outstanding_to(10, 1);
      case (k % 3)
        0: cmd_sync(10);
        1: cmd_discard(dev, 16'd0);
        default: cmd_movall(10, 30);
      endcase
      cmd_kick();
      expect_stuck($sformatf("command waiting for tracker entry %0d", k), 2);
      ack_hold[10] = 1'b0;
      wait_cmds();
      if (k % 3 == 1) begin
        intid = (k % 2 == 1) ? 16'(16'h8000 | k) : 16'(16'h5000 | k);
        cmd_mapti(dev, 16'd0, intid, 8'd0);
        cmd_kick();
        wait_cmds();
      end
      if (k < model.tracker_entries - 1) begin
        msi_push(dev, 16'd1);
        wait_outstanding_to(20, k + 1);
      end
    end
    ack_hold[20] = 1'b0;
    settle("tracker sweep");
  endtask

  // Every tag in turn carries the last message that a SYNC waits for. The
  // target's acknowledgments are held until every tag is in use, once each,
  // and are then returned for all tags but one.
  task automatic sync_tag_sweep(input bit [19:0] dev);
    int     entries;
    longint t0;
    entries = model.tracker_entries;
    note("sync: each tag in turn holds the last message a SYNC waits for");
    cmd_mapd(dev, 6, itt_alt_of(dev));
    for (int e = 0; e < entries; e++) cmd_mapti(dev, 16'(e), 16'(16'h4000 + e), 8'd0);
    cmd_kick();
    wait_cmds();

    for (int tag = 0; tag < entries; tag++) begin
      ack_hold[10] = 1'b1;
      for (int e = 0; e < entries; e++) msi_push(dev, 16'(e));
      wait_outstanding_to(10, entries);
      ack_hold_tag[tag] = 1'b1;
      ack_hold[10]      = 1'b0;
      t0 = cyc;
      while (model.outstanding_to(10) > 1 && cyc - t0 < 2000) @(posedge clk);
      if (model.outstanding_to(10) != 1 || !model.outstanding.exists(tag)) begin
        fail($sformatf("tag %0d is not the last message outstanding to target 10", tag));
      end
      cmd_sync(10);
      cmd_kick();
      expect_stuck($sformatf("SYNC waiting for tag %0d alone", tag), 3);
      ack_hold_tag[tag] = 1'b0;
      wait_cmds();
    end
    settle("SYNC for each tag");
  endtask

  // ==========================================================================
  // Run 5: error cases, the error record and recovery
  // ==========================================================================
  task automatic settle_clear(input string what);
    settle(what);
    clear_errors();
  endtask

  task automatic test_errors();
    bit [19:0] devs[$];
    bit [6:0]  targets[$];
    bit [31:0] st;
    bit [47:0] a;
    devs    = '{20'h00AAA, 20'h0BBBB, 20'h0CCCC, 20'h0DDDD};
    targets = '{7'd11, 7'd22, 7'd33, 7'd44};
    setup_block();
    map_world(devs, 3, 8, 4, targets);

    // first error, then OVERFLOW, then each W1C bit alone
    note("errors: parity error, then a second error sets OVERFLOW");
    msi_push(devs[0], 16'd0, 1'b1);
    msi_push(devs[0], 16'd1);
    settle("parity error");
    msi_push(20'h77777, 16'd0);
    settle("second error");
    reg_write(R_ERR_STATUS, 32'h0000_FFF4);
    settle("write of zeros to VALID and OVERFLOW");
    reg_write(R_ERR_STATUS, 32'h2);
    model.err_clear(1'b0, 1'b1);
    reg_read(R_ERR_STATUS, st);
    if (st[1:0] != 2'b01) fail($sformatf("ERR_STATUS 0x%08h after clearing OVERFLOW alone", st));
    reg_write(R_ERR_STATUS, 32'h1);
    model.err_clear(1'b1, 1'b0);
    reg_read(R_ERR_STATUS, st);
    if (st[1:0] != 2'b00) fail($sformatf("ERR_STATUS 0x%08h after clearing VALID", st));

    // translation errors, one at a time
    note("errors: unmapped device");
    msi_push(20'h77777, 16'd1);
    settle_clear("unmapped device");
    note("errors: EventID out of range on a walk");
    invalidate_all();
    msi_push(devs[1], 16'd20);
    settle_clear("event out of range, walked");
    note("errors: EventID out of range against a cached DTE");
    msi_push(devs[1], 16'd0);
    settle("device cached");
    msi_push(devs[1], 16'd17);
    settle_clear("event out of range, cached device");
    note("errors: EventID at the ITT size and just below it, SIZE 0 and SIZE 15");
    cmd_mapti(devs[1], 16'd15, 16'h2F0F, 8'd1);
    cmd_mapd(20'h0F0F0, 15, itt_of(20'h0F0F0));
    cmd_mapti(20'h0F0F0, 16'hFFFF, 16'hFFFF, 8'd3);
    cmd_mapti(20'h0F0F0, 16'h8000, 16'h8000, 8'd2);
    cmd_mapd(20'h00F0F, 0, itt_of(20'h00F0F));
    cmd_mapti(20'h00F0F, 16'd1, 16'h3001, 8'd0);
    cmd_kick();
    wait_cmds();
    msi_push(devs[1], 16'd15);
    msi_push(20'h0F0F0, 16'hFFFF);
    msi_push(20'h0F0F0, 16'h8000);
    msi_push(20'h00F0F, 16'd1);
    settle("events at the top of their ITT");
    msi_push(devs[1], 16'd16);
    settle_clear("event at the ITT size");
    msi_push(20'h00F0F, 16'd2);
    settle_clear("event 2 with SIZE 0");
    note("errors: unmapped event");
    msi_push(devs[2], 16'd12);
    settle_clear("unmapped event");
    note("errors: unmapped event after DISCARD");
    msi_push(devs[2], 16'd3);
    settle("delivered before DISCARD");
    cmd_discard(devs[2], 16'd3);
    cmd_kick();
    wait_cmds();
    msi_push(devs[2], 16'd3);
    msi_push(devs[2], 16'd3);
    settle_clear("unmapped event after DISCARD");
    note("errors: unmapped collection");
    cmd_mapti(devs[3], 16'd9, 16'h4444, 8'd200);
    cmd_kick();
    wait_cmds();
    msi_push(devs[3], 16'd9);
    settle_clear("unmapped collection");
    note("errors: collection unmapped by MAPC");
    cmd_mapc(8'd1, 7'd0, 1'b0);
    cmd_kick();
    wait_cmds();
    msi_push(devs[0], 16'd1);
    msi_push(devs[1], 16'd0);
    settle_clear("collection unmapped by MAPC");
    cmd_mapc(8'd1, 7'd22);
    cmd_kick();
    wait_cmds();

    // AXI error responses
    note("errors: SLVERR on a DTE read");
    invalidate_all();
    a = dte_addr(devs[0]);
    axi_rd_err[a >> 3] = 2'b10;
    msi_push(devs[0], 16'd1, 1'b0, E_TABLE_ACCESS);
    settle_clear("SLVERR on a DTE read");
    axi_rd_err.delete(a >> 3);
    note("errors: DECERR on an ITE read");
    invalidate_all();
    a = ite_addr(devs[0], 16'd2);
    axi_rd_err[a >> 3] = 2'b11;
    msi_push(devs[0], 16'd2, 1'b0, E_TABLE_ACCESS);
    settle_clear("DECERR on an ITE read");
    axi_rd_err.delete(a >> 3);
    msi_push(devs[0], 16'd2);
    settle("ITE read after the error");
    note("errors: error response on a command read");
    cmd_put({56'h0, OP_MAPC}, 64'h0, {1'b1, 40'h0, 7'd33, 8'h0, 8'd6}, 64'h0, 1'b1);
    cmd_mapc(8'd7, 7'd44);
    cmd_kick();
    wait_cmds();
    settle_clear("error on a command read");
    note("errors: error response on a table write");
    cmd_mapti(devs[1], 16'd6, 16'h5555, 8'd2, 1'b1);
    cmd_kick();
    wait_cmds();
    msi_push(devs[1], 16'd6);
    settle_clear("error on a table write");
    axi_wr_err.delete(ite_addr(devs[1], 16'd6) >> 3);
    cmd_mapti(devs[1], 16'd6, 16'h5555, 8'd2);
    cmd_kick();
    wait_cmds();
    msi_push(devs[1], 16'd6);
    settle("table write repeated");
    note("errors: error responses on the table writes of MOVI, DISCARD and MAPD");
    msi_push(devs[3], 16'd1);
    msi_push(devs[3], 16'd2);
    settle("delivered before the failed writes");
    cmd_movi(devs[3], 16'd1, 8'd2, 1'b1);
    cmd_kick();
    wait_cmds();
    msi_push(devs[3], 16'd1);
    settle_clear("MOVI with a failed write");
    axi_wr_err.delete(ite_addr(devs[3], 16'd1) >> 3);
    cmd_discard(devs[3], 16'd2, 1'b1);
    cmd_kick();
    wait_cmds();
    msi_push(devs[3], 16'd2);
    settle_clear("DISCARD with a failed write");
    axi_wr_err.delete(ite_addr(devs[3], 16'd2) >> 3);
    cmd_mapd(devs[3], 3, itt_alt_of(devs[3]), 1'b1, 1'b1);
    cmd_kick();
    wait_cmds();
    msi_push(devs[3], 16'd0);
    settle_clear("MAPD with a failed write");
    axi_wr_err.delete(dte_addr(devs[3]) >> 3);

    // command errors, one at a time
    note("errors: unknown opcodes");
    cmd_put({12'h0, 20'h12345, 24'h0, 8'h42}, {48'h0, 16'hBEEF}, 64'h0, 64'h0);
    cmd_kick();
    settle_clear("unknown opcode");
    cmd_put({12'h0, 20'h00001, 24'h0, 8'h00}, 64'h0, 64'h0, 64'h0);
    cmd_put({12'h0, 20'hFFFFF, 24'h0, 8'hFF}, {48'h0, 16'hFFFF}, 64'h0, 64'h0);
    cmd_kick();
    settle_clear("unknown opcodes 0x00 and 0xFF");
    note("errors: MAPD with SIZE above 15");
    cmd_mapd(devs[2], 16, itt_alt_of(devs[2]));
    cmd_kick();
    settle_clear("MAPD SIZE 16");
    cmd_mapd(devs[2], 31, itt_alt_of(devs[2]));
    cmd_kick();
    msi_push(devs[2], 16'd4);
    settle_clear("MAPD SIZE 31");
    note("errors: command operand checks");
    cmd_mapti(20'h66666, 16'd0, 16'h3002, 8'd0);
    cmd_kick();
    settle_clear("MAPTI on an unmapped device");
    cmd_mapti(devs[0], 16'd40, 16'h3002, 8'd0);
    cmd_kick();
    settle_clear("MAPTI with the event out of range");
    cmd_movi(devs[0], 16'd13, 8'd1);
    cmd_kick();
    settle_clear("MOVI of an unmapped event");
    cmd_movi(devs[0], 16'd4, 8'd250);
    cmd_kick();
    settle_clear("MOVI to an unmapped collection");
    cmd_movi(devs[3], 16'd9, 8'd0);
    cmd_kick();
    settle_clear("MOVI from an unmapped collection");
    cmd_discard(20'h66666, 16'd0);
    cmd_kick();
    settle_clear("DISCARD on an unmapped device");
    cmd_discard(devs[0], 16'd30);
    cmd_kick();
    settle_clear("DISCARD with the event out of range");
    cmd_discard(devs[2], 16'd3);
    cmd_kick();
    settle_clear("DISCARD of a discarded event");

    // requests without a DTE fill the replay buffer, yet msi_ready recovers (R3)
    note("errors: 40 requests from an unmapped device, then mapped ones (R3)");
    for (int i = 0; i < 40; i++) msi_push(20'h99999, 16'(i));
    for (int i = 0; i < 10; i++) msi_push(devs[i % 4], 16'(i % 3));
    wait_msis_taken(20000);
    settle_clear("unmapped device flood");
    for (int i = 0; i < 36; i++) msi_push(devs[1], 16'(20 + i));
    msi_push(devs[1], 16'd1);
    settle_clear("events out of range flood");

    // several errors close together: one is recorded, OVERFLOW is set
    note("errors: several errors close together");
    msi_push(devs[0], 16'd0, 1'b1);
    msi_push(20'h55555, 16'd0);
    msi_push(devs[2], 16'd14);
    cmd_put({12'h0, 20'h0AAAA, 24'h0, 8'h77}, {48'h0, 16'h1234}, 64'h0, 64'h0);
    cmd_kick();
    msi_push(devs[0], 16'd0, 1'b1);
    settle_clear("errors close together");
  endtask

  // ==========================================================================
  // Runs 6, 11 and 12: back-pressure and random mixed traffic
  // ==========================================================================
  task automatic default_ports();
    rd_ready_pct     = 100;
    axi_ar_ready_pct = 100;
    axi_aw_ready_pct = 100;
    axi_w_ready_pct  = 100;
    axi_r_gap_pct    = 0;
    axi_reorder      = 1'b0;
    axi_stray        = 1'b0;
    axi_cmd_lat_lo   = 4;
    axi_cmd_lat_hi   = 10;
    axi_tbl_lat_lo   = 4;
    axi_tbl_lat_hi   = 10;
    axi_b_lat_lo     = 2;
    axi_b_lat_hi     = 6;
    ack_random_order = 1'b0;
    ack_stray        = 1'b0;
    ack_lat_lo       = 60;
    ack_lat_hi       = 60;
    msi_gap_lo       = 0;
    msi_gap_hi       = 0;
  endtask

  task automatic random_ports();
    rd_ready_pct     = int'(urange(30, 90));
    axi_ar_ready_pct = int'(urange(30, 90));
    axi_aw_ready_pct = int'(urange(30, 90));
    axi_w_ready_pct  = int'(urange(30, 90));
    axi_r_gap_pct    = int'(urange(0, 40));
    axi_reorder      = 1'b1;
    axi_stray        = 1'b1;
    axi_cmd_lat_lo   = 1;
    axi_cmd_lat_hi   = int'(urange(5, 80));
    axi_tbl_lat_lo   = 1;
    axi_tbl_lat_hi   = int'(urange(5, 80));
    axi_b_lat_lo     = 1;
    axi_b_lat_hi     = int'(urange(2, 40));
    ack_random_order = 1'b1;
    ack_stray        = 1'b1;
    ack_lat_lo       = 1;
    ack_lat_hi       = int'(urange(20, 300));
    msi_gap_lo       = 0;
    msi_gap_hi       = int'(urange(0, 3));
  endtask

  task automatic mixed_rounds(input string what, input int rounds, input int cmds, input bit [19:0] devs[$],
                              input bit [6:0] targets[$], input bit vary);
    for (int r = 0; r < rounds; r++) begin
      if (vary) random_ports();
      note($sformatf("%s: round %0d (ready %0d%%, AR %0d%%, AW %0d%%, W %0d%%, acks up to %0d cycles)",
                     what, r, rd_ready_pct, axi_ar_ready_pct, axi_aw_ready_pct, axi_w_ready_pct, ack_lat_hi));
      if (r % 2 == 0) restore_world(devs, targets, 4);
      traffic(1'b1);
      random_commands(cmds, devs, targets, 17);
      wait_cmds();
      wait_cycles(int'(urange(300, 1500)));
      traffic(1'b0);
      settle($sformatf("%s round %0d", what, r));
      if (r % 3 == 2) clear_errors();
    end
  endtask

  task automatic test_backpressure();
    bit [19:0] devs[$];
    bit [6:0]  targets[$];
    devs    = '{20'h00003, 20'h00300, 20'h03000, 20'h30000, 20'h7F00F, 20'hABCDE};
    targets = '{7'd0, 7'd1, 7'd63, 7'd64, 7'd126, 7'd127};
    setup_block();
    map_world(devs, 4, 16, 8, targets);
    foreach (devs[i]) pool_add(devs[i], 0, 17);
    random_ports();
    rd_ready_pct     = 50;
    axi_ar_ready_pct = 40;
    axi_aw_ready_pct = 40;
    axi_w_ready_pct  = 40;
    axi_r_gap_pct    = 30;

    // hits and misses with every port pushing back
    note("backpressure: hit and miss stream with random ready on every port (R10)");
    for (int i = 0; i < 1500; i++) msi_push(devs[rnd() % 6], 16'(rnd() % 16));
    settle("stream under back-pressure");
    invalidate_all();
    for (int i = 0; i < 800; i++) msi_push(devs[rnd() % 6], 16'(rnd() % 16));
    settle("misses under back-pressure");

    // commands and traffic together
    traffic_pct     = 70;
    traffic_bad_pct = 2;
    cmd_noise       = 1'b1;
    mixed_rounds("backpressure", 5, 10, devs, targets, 1'b1);
    cmd_noise = 1'b0;
    default_ports();
  endtask

  task automatic test_random();
    bit [19:0] devs[$];
    bit [6:0]  targets[$];
    int        n;
    n = int'(urange(3, 8));
    for (int i = 0; i < n; i++) devs.push_back(20'(rnd()));
    n = int'(urange(1, 6));
    for (int i = 0; i < n; i++) targets.push_back(7'(rnd()));

    // tables and ring anywhere in the 48-bit space
    itt_area = {8'(urange(8'h10, 8'h2F)), 40'h0};
    itt_alt  = itt_area + {8'h40, 40'h0};
    setup_block({1'b1, 7'(rnd() % 127), 28'(rnd()), 12'h0}, {4'h7, 4'(rnd()), 28'(rnd()), 12'h0}, int'(urange(0, 2)));
    map_world(devs, 4, 16, 8, targets);
    foreach (devs[i]) pool_add(devs[i], 0, 17);
    pool_add(20'(rnd()), 0, 3);
    traffic_pct     = int'(urange(20, 90));
    traffic_bad_pct = int'(urange(0, 3));
    cmd_noise       = chance(50);
    mixed_rounds("random", 8, int'(urange(4, 16)), devs, targets, 1'b1);
    default_ports();
    note("random: final stream of hits");
    restore_world(devs, targets, 4);
    for (int i = 0; i < 1000; i++) msi_push(devs[rnd() % devs.size()], 16'(rnd() % 16));
    settle("final stream");
  endtask

  // ==========================================================================
  // Run 7: core reset alone in mid-traffic
  // ==========================================================================
  longint apb_first_start;
  bit     apb_first_err;
  bit [31:0] apb_first_data;

  task automatic first_apb_access(input bit [15:0] addr);
    reg_xfer(1'b0, addr, 32'h0, 4'h0, apb_first_data, apb_first_err, apb_first_start);
  endtask

  task automatic expect_zero(input bit [15:0] addr, input string what);
    reg_expect(addr, 32'h0, what);
  endtask

  task automatic test_core_reset();
    bit [19:0] devs[$];
    bit [6:0]  targets[$];
    bit [31:0] ctlr;
    bit [31:0] rdata;
    bit        err;
    longint    start;
    longint    released;
    int        old_acks;
    devs    = '{20'h00010, 20'h00222, 20'h03333};
    targets = '{7'd7, 7'd77};

    // The DTBASER reset value is 0, so the device table lives at 0 to stay
    // reachable by the first request after the reset.
    setup_block(48'h0, CMD_BASE, 0);
    map_world(devs, 3, 8, 4, targets);
    for (int i = 0; i < 24; i++) msi_push(devs[i % 3], 16'(i % 8));
    settle("before the core reset");

    // traffic, commands and AXI transfers in flight
    note("core reset: messages, walks and commands outstanding");
    ack_lat_lo     = 300;
    ack_lat_hi     = 700;
    axi_tbl_lat_lo = 40;
    axi_tbl_lat_hi = 120;
    axi_b_lat_lo   = 20;
    axi_b_lat_hi   = 60;
    for (int i = 0; i < 120; i++) msi_push(devs[rnd() % 3], 16'(rnd() % 8));
    wait_cycles(150);
    cmd_invall();
    for (int e = 0; e < 6; e++) cmd_mapti(devs[1], 16'(e), 16'(16'h2700 + e), 8'(e % 4));
    cmd_sync(7);
    cmd_kick();
    for (int i = 0; i < 40; i++) msi_push(devs[rnd() % 3], 16'(rnd() % 8));
    wait_cycles(250);

    // the reset, asserted between clock edges while a CWRITER write is in flight
    fork
      reg_xfer(1'b1, R_CWRITER, 32'h0000_0100, 4'hF, rdata, err, start);
    join_none
    @(posedge pclk);
    @(posedge pclk);
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;

    // no port takes or offers a transfer once the reset is asserted
    #0.01;
    if (msi_ready || redist_ack_ready || axi_rready || axi_bready) begin
      fail($sformatf("ready high after rst_n fell: msi_ready %0d redist_ack_ready %0d axi_rready %0d axi_bready %0d",
                     msi_ready, redist_ack_ready, axi_rready, axi_bready));
    end
    if (redist_msg_valid || axi_arvalid || axi_awvalid || axi_wvalid) begin
      fail($sformatf("valid high after rst_n fell: redist_msg_valid %0d axi_arvalid %0d axi_awvalid %0d axi_wvalid %0d",
                     redist_msg_valid, axi_arvalid, axi_awvalid, axi_wvalid));
    end
    msi_pause = 1'b1;
    msi_q.delete();
    model.core_reset();
    foreach (model.words[k]) model.resync_word({k, 3'b000}, mem_get({k, 3'b000}));
    old_acks = u_redist.acks_waiting();
    note($sformatf("core reset: asserted with %0d messages unacknowledged", old_acks));
    if (old_acks < 16) fail($sformatf("only %0d acknowledgments outstanding at the core reset", old_acks));

    // APB transfers during the reset end with PSLVERR and change nothing
    wait (!u_apb.busy);
    note("core reset: APB transfers while the core is in reset");
    reg_xfer(1'b1, R_CTLR, 32'h1, 4'hF, rdata, err, start);
    if (!err) fail("APB write to CTLR in core reset completed without PSLVERR");
    reg_xfer(1'b0, R_CNT_RECEIVED, 32'h0, 4'h0, rdata, err, start);
    if (!err || rdata != 32'h0) fail($sformatf("APB read in core reset: PSLVERR %0d data 0x%08h", err, rdata));
    wait_cycles(16);
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    released = cyc;
    u_redist.reschedule_after_reset(200, 420, 2500);
    // Old acknowledgments of the lowest tags are held back until the SYNC
    // below waits on new messages that carry the same tags (C5).
    ack_hold_old_low_tags = 1'b1;
    axi_tbl_lat_lo = 4;
    axi_tbl_lat_hi = 10;
    axi_b_lat_lo   = 2;
    axi_b_lat_hi   = 6;
    ack_lat_lo     = 60;
    ack_lat_hi     = 60;

    // an APB access and an MSI in the first cycle after the reset ends
    note("core reset: APB access and MSI in the first cycle after the reset");
    msi_pause = 1'b0;
    msi_push(devs[0], 16'd1);
    first_apb_access(R_TYPER);
    if (!apb_first_err || apb_first_data != 32'h0) begin
      fail($sformatf("APB read in the first pclk cycle after the core reset: PSLVERR %0d data 0x%08h, expected 1 and 0",
                     apb_first_err, apb_first_data));
    end

    // every register at its reset value
    reg_read(R_CTLR, ctlr);
    if (ctlr[30:0] != 31'h0) fail($sformatf("CTLR 0x%08h after the core reset and a write to it during the reset", ctlr));
    expect_zero(R_CBASER_LO, "core reset");
    expect_zero(R_CBASER_HI, "core reset");
    expect_zero(R_CWRITER, "core reset");
    expect_zero(R_CREADR, "core reset");
    expect_zero(R_DTBASER_LO, "core reset");
    expect_zero(R_DTBASER_HI, "core reset");
    read_typer();

    // the first request misses: the collection is unmapped after the reset
    wait_msis_taken();
    if (cyc - released < 256) fail("the first request after the core reset was taken inside the 256-cycle window");
    program_ring(CMD_BASE, 0);
    reg_write(R_CTLR, 32'h1);
    settle("first request after the core reset");

    // a SYNC after the reset waits for its own message while old
    // acknowledgments with the same tags arrive late (R7, C5)
    note("core reset: SYNC waits for its own message while old acknowledgments arrive");
    for (int c = 0; c < 4; c++) cmd_mapc(8'(c), targets[c % 2]);
    cmd_kick();
    wait_cmds();
    ack_hold_current_epoch = 1'b1;
    ack_hold[7] = 1'b1;
    // One new message takes tag 0, the tag of an old acknowledgment held back.
    msi_push(devs[0], 16'd0);
    wait_outstanding_to(7, 1);
    cmd_sync(7);
    cmd_kick();
    wait_cycles(100);
    note($sformatf("core reset: %0d old acknowledgments of tags below 8 released while the SYNC waits",
                   u_redist.old_low_tag_acks()));
    if (!u_redist.old_ack_of_tag(0)) fail("no old acknowledgment of tag 0 left to release");
    ack_hold_old_low_tags = 1'b0;
    while (cyc < released + 2600) expect_stuck("SYNC after the core reset", 1);
    if (u_redist.acks_waiting() != 1) fail($sformatf("%0d acknowledgments still waiting, expected the held one",
                                                     u_redist.acks_waiting()));
    note($sformatf("core reset: %0d acknowledgments of the old epoch were dropped", model.stale_acks));
    ack_hold[7] = 1'b0;
    ack_hold_current_epoch = 1'b0;
    wait_cmds();
    for (int i = 0; i < 60; i++) msi_push(devs[i % 3], 16'(i % 8));
    settle("after the core reset");
  endtask

  // ==========================================================================
  // Run 8: APB reset alone in mid-traffic
  // ==========================================================================
  task automatic test_apb_reset();
    bit [19:0] devs[$];
    bit [6:0]  targets[$];
    bit [31:0] rdata;
    bit        err;
    longint    start;
    longint    h0;
    longint    r0;
    longint    w0;
    devs    = '{20'h00C01, 20'h0C010, 20'hC0100};
    targets = '{7'd12, 7'd34, 7'd56};
    setup_block();
    map_world(devs, 3, 8, 4, targets);
    foreach (devs[i]) pool_add(devs[i], 0, 7);
    foreach (pool_dev[i]) msi_push(pool_dev[i], pool_ev[i]);
    settle("priming");
    traffic_pct = 80;
    ack_random_order = 1'b1;
    ack_lat_lo = 20;
    ack_lat_hi = 120;

    note("APB reset: asserted while requests and commands flow");
    traffic(1'b1);
    wait_cycles(100);
    for (int e = 8; e < 12; e++) cmd_mapti(devs[2], 16'(e), 16'(16'h2900 + e), 8'(e % 4));
    cmd_sync(34);
    cmd_kick();
    @(posedge pclk);
    #3.7;
    presetn = 1'b0;
    h0 = msg_hs_total;
    r0 = msi_taken_total;
    w0 = axi_tbl_writes;
    repeat (30) @(posedge pclk);
    if (msg_hs_total - h0 < 20 || msi_taken_total - r0 < 20 || axi_tbl_writes - w0 < 1) begin
      fail($sformatf("work stalled during the APB reset (%0d requests, %0d messages, %0d table writes)",
                     msi_taken_total - r0, msg_hs_total - h0, axi_tbl_writes - w0));
    end
    @(posedge pclk);
    #4.1;
    presetn = 1'b1;

    // an access in the first pclk cycle after the reset completes normally
    note("APB reset: access in the first pclk cycle after the reset");
    first_apb_access(R_DTBASER_LO);
    if (apb_first_err || apb_first_data != {DT_BASE[31:12], 12'h0}) begin
      fail($sformatf("APB read in the first pclk cycle after the APB reset: PSLVERR %0d data 0x%08h",
                     apb_first_err, apb_first_data));
    end
    reg_expect(R_DTBASER_HI, {16'h0, DT_BASE[47:32]}, "after the APB reset");
    reg_expect(R_CBASER_LO, {CMD_BASE[31:12], 12'h0}, "after the APB reset");
    reg_expect(R_CBASER_HI, {16'h0, CMD_BASE[47:32]}, "after the APB reset");
    reg_expect(R_CWRITER, {12'h0, 15'(model.cwriter_slot), 5'h0}, "after the APB reset");
    wait_cmds();
    traffic(1'b0);
    settle("APB reset");
    for (int i = 0; i < 30; i++) msi_push(devs[i % 3], 16'(i % 8));
    cmd_sync(12);
    cmd_kick();
    settle("after the APB reset");
    ack_random_order = 1'b0;
    ack_lat_lo = 60;
    ack_lat_hi = 60;

    // the reset asserted in the cycle in which PREADY is high
    note("APB reset: asserted while PREADY is high");
    fork
      reg_xfer(1'b0, R_TYPER, 32'h0, 4'h0, rdata, err, start);
    join_none
    @(posedge apb_pready);
    #0.5;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #4.1;
    presetn = 1'b1;
    wait (!u_apb.busy);
    read_typer();
  endtask

  // ==========================================================================
  // Run 9: registers, ring control and ring wrap
  // ==========================================================================
  task automatic expect_error_access(input bit write, input bit [15:0] addr);
    bit [31:0] d;
    bit        err;
    longint    start;
    reg_xfer(write, addr, 32'hFFFF_FFFF, 4'hF, d, err, start);
    if (!err) fail($sformatf("APB %s at undefined address 0x%04h completed without PSLVERR", write ? "write" : "read", addr));
    if (!write && d != 32'h0) fail($sformatf("APB read at undefined address 0x%04h returned 0x%08h", addr, d));
  endtask

  task automatic expect_quiescent(input bit value, input bit enabled, input string what);
    bit [31:0] ctlr;
    reg_read(R_CTLR, ctlr);
    if (ctlr[31] != value || ctlr[0] != enabled || ctlr[30:1] != 30'h0) begin
      fail($sformatf("%s: CTLR 0x%08h, expected QUIESCENT %0d ENABLED %0d", what, ctlr, value, enabled));
    end
  endtask

  task automatic test_registers();
    bit [15:0] undefined[$];
    bit [15:0] zero_regs[$];
    bit [31:0] d;
    bit [31:0] st;
    bit        err;
    longint    start;
    int        done;
    int        slot;
    undefined = '{16'h0004, 16'h000C, 16'h0028, 16'h002C, 16'h004C, 16'h0050, 16'h0100, 16'h8000, 16'hFFFC};

    // values after power-on
    note("registers: values after power-on");
    expect_quiescent(1'b1, 1'b0, "after power-on");
    zero_regs = '{R_CBASER_LO, R_CBASER_HI, R_CWRITER, R_CREADR, R_DTBASER_LO, R_DTBASER_HI, R_CNT_RECEIVED,
                  R_CNT_XLATED, R_CNT_DROPPED, R_CNT_COMMANDS, R_ERR_STATUS, R_ERR_DEVICE, R_ERR_EVENT};
    foreach (zero_regs[i]) expect_zero(zero_regs[i], "after power-on");
    read_typer();
    setup_block();

    // undefined addresses, address bits 1:0, read-only registers
    note("registers: undefined addresses complete with PSLVERR and change nothing");
    foreach (undefined[i]) begin
      expect_error_access(1'b0, undefined[i]);
      expect_error_access(1'b1, undefined[i]);
    end
    reg_expect(R_DTBASER_LO, {DT_BASE[31:12], 12'h0}, "after undefined writes");
    reg_expect(R_CBASER_HI, {16'h0, CMD_BASE[47:32]}, "after undefined writes");
    note("registers: PADDR[1:0] is ignored");
    reg_expect(R_DTBASER_LO | 16'h3, {DT_BASE[31:12], 12'h0}, "read at offset 0x23");
    reg_expect(R_CBASER_HI | 16'h1, {16'h0, CMD_BASE[47:32]}, "read at offset 0x15");
    note("registers: writes to read-only registers are ignored without an error");
    reg_write(R_TYPER, 32'h0);
    reg_write(R_CREADR, 32'h0000_0FE0);
    reg_write(R_CNT_RECEIVED, 32'h5);
    reg_write(R_CNT_COMMANDS, 32'h5);
    reg_write(R_ERR_DEVICE, 32'hFFFFF);
    reg_write(R_ERR_EVENT, 32'hFFFF);
    read_typer();
    expect_zero(R_CREADR, "read-only write");
    expect_zero(R_CNT_RECEIVED, "read-only write");
    expect_zero(R_CNT_COMMANDS, "read-only write");
    expect_zero(R_ERR_DEVICE, "read-only write");
    expect_zero(R_ERR_EVENT, "read-only write");

    // base registers are locked while ENABLED is 1
    note("registers: base registers ignore writes while ENABLED");
    reg_write(R_DTBASER_LO, 32'h1111_1000);
    reg_write(R_DTBASER_HI, 32'h0000_2222);
    reg_write(R_CBASER_LO, 32'h3333_3001);
    reg_write(R_CBASER_HI, 32'h0000_4444);
    reg_expect(R_DTBASER_LO, {DT_BASE[31:12], 12'h0}, "locked DTBASER_LO");
    reg_expect(R_DTBASER_HI, {16'h0, DT_BASE[47:32]}, "locked DTBASER_HI");
    reg_expect(R_CBASER_LO, {CMD_BASE[31:12], 12'h0}, "locked CBASER_LO");
    reg_expect(R_CBASER_HI, {16'h0, CMD_BASE[47:32]}, "locked CBASER_HI");
    for (int i = 0; i < 5; i++) cmd_sync(7'(i));
    cmd_kick();
    wait_cmds();
    reg_expect(R_CREADR, 32'h0000_00A0, "CREADR after five commands");
    expect_quiescent(1'b1, 1'b1, "idle and enabled");

    // byte strobes, CBASER resets CREADR, CWRITER range
    note("registers: byte strobes");
    reg_write(R_CTLR, 32'h0);
    reg_write(R_DTBASER_LO, 32'hA5A5_A000, 4'b0100);
    reg_expect(R_DTBASER_LO, ({DT_BASE[31:12], 12'h0} & 32'hFF00_FFFF) | 32'h00A5_0000, "DTBASER_LO byte 2");
    reg_write(R_CBASER_HI, 32'h0000_5A5A, 4'b0010);
    reg_expect(R_CBASER_HI, {16'h0, 8'h5A, CMD_BASE[39:32]}, "CBASER_HI byte 1");
    program_tables(DT_BASE);
    note("registers: a write to CBASER sets CREADR to 0");
    program_ring(CMD_BASE, 0);
    expect_zero(R_CREADR, "after the CBASER write");
    note("registers: CWRITER at or beyond the ring size is ignored");
    reg_write(R_CWRITER, 32'h0000_1000);
    expect_zero(R_CWRITER, "CWRITER 0x1000 with 128 slots");
    reg_write(R_CWRITER, 32'h000F_FFE0);
    expect_zero(R_CWRITER, "CWRITER 0xFFFE0 with 128 slots");
    reg_write(R_CTLR, 32'h1);

    // clearing ENABLED while a command waits: it completes, nothing else starts
    note("registers: ENABLED cleared while a command executes");
    cmd_mapc(8'd0, 7'd9);
    cmd_mapd(20'h00123, 2, itt_of(20'h00123));
    cmd_mapti(20'h00123, 16'd1, 16'h2321, 8'd0);
    cmd_kick();
    wait_cmds();
    ack_hold[9] = 1'b1;
    msi_push(20'h00123, 16'd1);
    wait_outstanding_to(9, 1);
    cmd_sync(9);
    slot = model.cwriter_slot;
    if (axi_cmd_slot_cyc.exists(slot)) axi_cmd_slot_cyc.delete(slot);
    cmd_put({12'h0, 20'h11111, 24'h0, 8'h42}, {48'h0, 16'h1111}, 64'h0, 64'h0);
    cmd_mapc(8'd2, 7'd11);
    cmd_sync(10);
    cmd_kick();
    expect_stuck("SYNC 9", 4);
    if (!axi_cmd_slot_cyc.exists(slot)) fail("the command after the waiting SYNC was not read ahead");
    expect_quiescent(1'b0, 1'b1, "SYNC waiting");
    reg_write(R_CTLR, 32'h0);
    ack_hold[9] = 1'b0;
    repeat (8) poll_creadr();
    if (model.cmdq.size() != 3) fail($sformatf("%0d commands left after ENABLED was cleared, expected 3", model.cmdq.size()));
    expect_quiescent(1'b1, 1'b0, "disabled after the SYNC");
    repeat (4) poll_creadr();
    if (model.cmdq.size() != 3) fail("a command ran while ENABLED was 0");

    // Commands read ahead were discarded, so the block must read the
    // rewritten command, which has no table effect but its error record.
    note("registers: a read-ahead command rewritten while ENABLED is 0");
    mem_put(cmd_base + 48'(slot * 32), {12'h0, 20'h22222, 24'h0, 8'h43});
    mem_put(cmd_base + 48'(slot * 32 + 8), {48'h0, 16'h2222});
    model.cmdq[0].dw[0]  = {12'h0, 20'h22222, 24'h0, 8'h43};
    model.cmdq[0].dw[1]  = {48'h0, 16'h2222};
    model.cmdq[0].opcode = 8'h43;
    model.cmdq[0].err    = model.cmd_error(model.cmdq[0], E_UNKNOWN_COMMAND);
    reg_write(R_CTLR, 32'h1);
    wait_cmds();
    settle("ENABLED cleared and set again");
    clear_errors();

    // a ring of 256 commands, read across its 4 KB boundary and wrapped
    note("registers: ring of 256 commands across a 4 KB boundary, wrapped");
    reg_write(R_CTLR, 32'h0);
    program_ring(48'h0001_0000_3000, 1);
    reg_write(R_CTLR, 32'h1);
    done = 0;
    while (done < 600) begin
      for (int i = 0; i < 37; i++) begin
        case (rnd() % 3)
          0: cmd_sync(7'(rnd()));
          1: cmd_mapc(8'(8 + rnd() % 8), 7'(rnd()), chance(80));
          default: cmd_inv(20'(rnd()), 16'(rnd()));
        endcase
      end
      cmd_kick();
      done += 37;
      if (done % 111 == 0) wait_cmds();
    end
    wait_cmds();
    settle("ring wrap");

    // SIZE reduced below CWRITER: the queue reads as empty
    note("registers: ring SIZE reduced below CWRITER");
    while (model.cwriter_slot < 140) cmd_sync(7'd3);
    cmd_kick();
    wait_cmds();
    reg_write(R_CTLR, 32'h0);
    reg_write(R_CWRITER, 32'(200 * 32));
    reg_write(R_CBASER_LO, {CMD_BASE[31:12], 12'h0});
    reg_write(R_CBASER_HI, {16'h0, CMD_BASE[47:32]});
    start = axi_cmd_reads;
    reg_read(R_CNT_COMMANDS, d);
    reg_write(R_CTLR, 32'h1);
    wait_cycles(600);
    if (axi_cmd_reads != start) fail("commands were read from a ring that reads as empty");
    reg_expect(R_CNT_COMMANDS, d, "ring that reads as empty");
    expect_zero(R_CREADR, "ring that reads as empty");
    expect_quiescent(1'b1, 1'b1, "ring that reads as empty");
    reg_write(R_CTLR, 32'h0);
    program_ring(CMD_BASE, 0);
    reg_write(R_CTLR, 32'h1);
    cmd_sync(7'd3);
    cmd_kick();
    settle("after the empty ring");

    // a ring of 16512 commands, run past slot 16384
    note("registers: ring of 16512 commands executed beyond slot 16384");
    reg_write(R_CTLR, 32'h0);
    program_ring(48'h0002_0000_0000, 128);
    reg_write(R_CTLR, 32'h1);
    done = 0;
    while (done < 16400) begin
      for (int i = 0; i < 400; i++) cmd_movall(7'(i), 7'(i));
      if (done % 2000 == 0) cmd_sync(7'd3);
      cmd_kick();
      done += 400;
    end
    wait_cmds(200000);
    reg_expect(R_CREADR, {12'h0, 15'(model.cwriter_slot), 5'h0}, "CREADR after 16400 commands");
    settle("ring of 16512 commands");

    // execution resumes at CREADR, beyond slot 16384, after ENABLED was cleared
    note($sformatf("registers: ENABLED cleared and set again at slot %0d", model.cwriter_slot));
    reg_write(R_CTLR, 32'h0);
    cmd_put({12'h0, 20'h4C4C4, 24'h0, 8'h44}, {48'h0, 16'h4C4C}, 64'h0, 64'h0);
    for (int i = 0; i < 20; i++) cmd_mapc(8'(16 + i % 8), 7'(rnd()), chance(80));
    cmd_kick();
    wait_cycles(100);
    reg_write(R_CTLR, 32'h1);
    wait_cmds();
    reg_expect(R_CREADR, {12'h0, 15'(model.cwriter_slot), 5'h0}, "CREADR after the restart beyond slot 16384");
    settle("restart beyond slot 16384");
    clear_errors();

    // read-only fields of ERR_STATUS
    note("registers: ERR_STATUS fields other than VALID and OVERFLOW are read-only");
    cmd_put({12'h0, 20'h0BEEF, 24'h0, 8'hEE}, {48'h0, 16'hCAFE}, 64'h0, 64'h0);
    cmd_kick();
    settle("unknown opcode");
    reg_write(R_ERR_STATUS, 32'hFFFF_FFFC);
    settle("write to read-only error fields");
    clear_errors();
  endtask

  // ==========================================================================
  // Run 10: cache capacity, every way of every cache in use
  // ==========================================================================
  task automatic test_capacity();
    bit [19:0] devs[$];
    bit [6:0]  targets[$];
    int        order[$];
    int        d;
    int        e;
    targets = '{7'd5, 7'd15, 7'd25, 7'd35, 7'd45, 7'd55, 7'd65, 7'd75};
    while (devs.size() < 160) begin
      d = int'(rnd() % 20'hFFFFF);
      if (!(20'(d) inside {devs})) devs.push_back(20'(d));
    end
    setup_block();
    note("capacity: 160 devices of 4 events, more than the caches hold in some sets");
    map_world(devs, 1, 4, 8, targets);
    for (int r = 0; r < 3; r++) begin
      order.delete();
      for (int i = 0; i < 160 * 4; i++) order.push_back(i);
      order.shuffle();
      foreach (order[i]) msi_push(devs[order[i] / 4], 16'(order[i] % 4));
      settle($sformatf("capacity pass %0d", r));
    end

    // changes to cached entries must reach every way
    note("capacity: DISCARD, MOVI, MAPTI and INV on cached entries");
    for (int i = 0; i < 60; i++) begin
      d = int'(rnd() % 160);
      e = int'(rnd() % 4);
      case (i % 4)
        0: cmd_discard(devs[d], 16'(e));
        1: cmd_movi(devs[d], 16'(e), 8'(rnd() % 8));
        2: cmd_mapti(devs[d], 16'(e), 16'(16'h6000 + i), 8'(rnd() % 8));
        default: cmd_inv(devs[d], 16'(e));
      endcase
    end
    for (int i = 0; i < 10; i++) begin
      d = int'(rnd() % 160);
      cmd_mapd(devs[d], 1, itt_alt_of(devs[d]), 1'b1);
    end
    cmd_kick();
    wait_cmds();
    order.shuffle();
    foreach (order[i]) msi_push(devs[order[i] / 4], 16'(order[i] % 4));
    settle("capacity after changes");
    clear_errors();
    device_after_crowd(devs, 20'h00000, 48'h0300_0000_0000, 16'h7100);
    device_after_crowd(devs, 20'hFFFFF, 48'h0310_0000_0000, 16'h7200);
  endtask

  // The other 1023 DeviceIDs of the aligned block of 1024 that holds the
  // device under test pass through the device cache before it is first used.
  // With any set index that XORs DeviceID bits, at least three of them share
  // its set and take both of its ways. A way whose word was never written
  // then reads as zero or as all ones, which is the tag of DeviceID 0 or of
  // DeviceID 0xFFFFF when the tag is made of DeviceID bits.
  task automatic device_after_crowd(input bit [19:0] taken[$], input bit [19:0] dev, input bit [47:0] itt,
                                    input bit [15:0] intid);
    bit [19:0] crowd[$];
    bit [19:0] d;
    note($sformatf("capacity: the rest of its block of 1024 fills the device cache before DeviceID 0x%05h is used", dev));
    for (int e = 0; e < 4; e++) table_put(itt + 48'(8 * e), {24'h0, 8'(e), intid + 16'(e), 15'h0, 1'b1});
    for (int x = 0; x < 1024; x++) begin
      d = dev ^ 20'(x);
      if (!(d inside {taken})) begin
        table_put(dte_addr(d), {16'h0, itt[47:8], 2'b00, 5'd1, 1'b1});
        if (x > 0) crowd.push_back(d);
      end
    end
    invalidate_all();
    foreach (crowd[i]) msi_push(crowd[i], 16'(i % 4));
    settle($sformatf("1023 devices around 0x%05h through the device cache", dev));
    for (int e = 0; e < 4; e++) msi_push(dev, 16'(e));
    foreach (crowd[i]) if (i % 64 == 0) msi_push(crowd[i], 16'((i + 1) % 4));
    for (int e = 3; e >= 0; e--) msi_push(dev, 16'(e));
    settle($sformatf("DeviceID 0x%05h after the crowd", dev));
  endtask

  // A table word written by software straight into memory
  function automatic void table_put(input bit [47:0] a, input bit [63:0] v);
    mem_put(a, v);
    model.sw_write(a, v);
  endfunction

  // ==========================================================================
  // Run 7, second part: core reset as a walk ends in a fault
  // ==========================================================================
  // The DTE read of an unmapped device is answered after a fixed 8 cycles,
  // and the core reset is asserted one cycle later on each pass, from before
  // the answer to after the walk has ended, so that its first edge meets the
  // end of the faulting walk on one pass. After each reset the block must
  // start empty: no table read and no request until one is sent.
  task automatic test_fault_reset();
    bit [19:0] dev;
    bit [19:0] unmapped;
    bit [6:0]  targets[$];
    bit [44:0] dte;
    longint    reads;
    longint    t0;
    dev      = 20'h3A1C5;
    unmapped = 20'h6E2D4;
    targets  = '{7'd8, 7'd80};
    setup_block();
    map_world('{dev}, 2, 4, 2, targets);
    msi_push(dev, 16'd0);
    settle("before the resets");
    axi_tbl_lat_lo = 8;
    axi_tbl_lat_hi = 8;

    for (int k = 2; k < 18; k++) begin
      note($sformatf("fault reset: core reset %0d cycles after the DTE read of an unmapped device", k));
      dte = 45'(dte_addr(unmapped) >> 3);
      if (axi_tbl_ar_cyc.exists(dte)) axi_tbl_ar_cyc.delete(dte);
      msi_push(unmapped, 16'(k));
      t0 = cyc;
      while (!axi_tbl_ar_cyc.exists(dte) && cyc - t0 < 4000) @(posedge clk);
      if (!axi_tbl_ar_cyc.exists(dte)) fail("fault reset: the DTE of the unmapped device was never read");
      wait_cycles(k);
      @(negedge clk);
      #0.2;
      rst_n = 1'b0;
      msi_pause = 1'b1;
      msi_q.delete();
      model.core_reset();
      foreach (model.words[w]) model.resync_word({w, 3'b000}, mem_get({w, 3'b000}));
      wait_cycles(8);
      @(negedge clk);
      #0.2;
      rst_n = 1'b1;
      reads = axi_tbl_reads;
      msi_pause = 1'b0;

      // nothing to walk and no command: the block stays idle
      wait_cycles(300);
      if (axi_tbl_reads != reads) begin
        fail($sformatf("fault reset: %0d table reads after the core reset, with no request or command since",
                       axi_tbl_reads - reads));
      end
      setup_block();
      for (int c = 0; c < 2; c++) cmd_mapc(8'(c), targets[c]);
      cmd_kick();
      wait_cmds();
      msi_push(dev, 16'(k % 4));
      settle($sformatf("core reset %0d cycles after a faulting DTE read", k), 10000);
    end
    axi_tbl_lat_lo = 4;
    axi_tbl_lat_hi = 10;
  endtask

  // ==========================================================================
  // Run 5, second part: an error while software clears VALID
  // ==========================================================================
  // The record holds one error and OVERFLOW is 0. VALID is cleared by one APB
  // write while a second error, a parity error, arrives k cycles after the
  // setup phase, two cycles later on each pass. If the error comes first it
  // sets OVERFLOW and VALID is then cleared. If it comes with or after the
  // clear it is recorded. No other result is allowed.
  bit [31:0] race_rdata;
  bit        race_err;
  longint    race_start;

  task automatic test_error_clear();
    bit [19:0] first_dev;
    bit [19:0] second_dev;
    bit [31:0] st;
    bit [31:0] dev;
    bit [31:0] ev;
    first_dev  = 20'h0E0E3;
    second_dev = 20'h0D1D6;
    setup_block();

    for (int k = 0; k <= 60; k += 2) begin
      msi_push(first_dev, 16'(k), 1'b1);
      settle($sformatf("first error before the clear at offset %0d", k));

      fork
        reg_xfer(1'b1, R_ERR_STATUS, 32'h1, 4'hF, race_rdata, race_err, race_start);
      join_none
      while (!apb_psel) @(posedge clk);
      wait_cycles(k);
      msi_push(second_dev, 16'(k), 1'b1);
      wait (!u_apb.busy);
      if (race_err) fail("error clear: the write to ERR_STATUS completed with PSLVERR");
      wait_msis_taken();
      wait_cycles(30);
      reg_read(R_ERR_STATUS, st);
      reg_read(R_ERR_DEVICE, dev);
      reg_read(R_ERR_EVENT, ev);
      if (!(st[1:0] == 2'b10 ||
            (st[1:0] == 2'b01 && st[7:4] == 4'(E_PARITY) && dev[19:0] == second_dev && ev[15:0] == 16'(k)))) begin
        fail($sformatf("error clear: ERR_STATUS 0x%08h ERR_DEVICE 0x%05h with an error %0d cycles into the clear %s 0x%05h",
                       st, dev[19:0], k, "of VALID, expected OVERFLOW alone or VALID with DeviceID", second_dev));
      end else begin
        note($sformatf("error clear: error %0d cycles into the write %s", k,
                       st[0] ? "recorded, so it came with or after the clear" : "set OVERFLOW, so it came first"));
      end

      reg_write(R_ERR_STATUS, 32'h3);
      model.err_clear(1'b1, 1'b1);
      record_unchecked = 1'b1;
      settle($sformatf("error during the clear at offset %0d", k));
      record_unchecked = 1'b0;
      reg_read(R_ERR_STATUS, st);
      if (st[1:0] != 2'b00) fail($sformatf("error clear: ERR_STATUS 0x%08h after writing 1 to VALID and OVERFLOW", st));
    end
  endtask

  // ==========================================================================
  // Run 5, third part: MAPTI of INTIDs below the LPI range
  // ==========================================================================
  longint aw_handshakes;
  longint w_handshakes;

  always @(posedge clk) begin
    if (rst_n && axi_awvalid && axi_awready) aw_handshakes++;
    if (rst_n && axi_wvalid && axi_wready) w_handshakes++;
  end

  function automatic bit [31:0] command_status(input int code, input bit overflow);
    return {16'h0, OP_MAPTI, 4'(code), 1'b0, 1'b1, overflow, 1'b1};
  endfunction

  task automatic expect_record(input bit [31:0] status, input bit [19:0] dev, input bit [15:0] ev, input string what);
    reg_expect(R_ERR_STATUS, status, what);
    reg_expect(R_ERR_DEVICE, {12'h0, dev}, what);
    reg_expect(R_ERR_EVENT, {16'h0, ev}, what);
  endtask

  // One MAPTI on an idle block. The AXI write channels and the redistributor
  // port are watched from its CWRITER write until 50 cycles after it has
  // completed.
  task automatic lone_mapti(input bit [19:0] dev, input bit [15:0] ev, input bit [15:0] intid, input int writes,
                            input string what);
    bit [31:0] cmds0;
    bit [31:0] cmds1;
    longint    aw0;
    longint    w0;
    longint    msgs0;
    bit        presented;
    reg_read(R_CNT_COMMANDS, cmds0);
    aw0   = aw_handshakes;
    w0    = w_handshakes;
    msgs0 = msg_hs_total;
    cmd_mapti(dev, ev, intid, 8'd12);
    cmd_kick();
    wait_cmds();
    presented = 1'b0;
    repeat (50) begin
      @(posedge clk);
      if (redist_msg_valid) presented = 1'b1;
    end
    reg_read(R_CNT_COMMANDS, cmds1);
    note($sformatf("%s: %0d AW and %0d W transfers, %0d messages, CNT_COMMANDS %0d to %0d", what,
                   aw_handshakes - aw0, w_handshakes - w0, msg_hs_total - msgs0, cmds0, cmds1));
    if (cmds1 != cmds0 + 1) fail($sformatf("%s: CNT_COMMANDS went from %0d to %0d", what, cmds0, cmds1));
    if (aw_handshakes - aw0 != writes || w_handshakes - w0 != writes) begin
      fail($sformatf("%s: %0d AW and %0d W transfers, expected %0d table write", what, aw_handshakes - aw0,
                     w_handshakes - w0, writes));
    end
    if (msg_hs_total != msgs0 || presented) fail($sformatf("%s: a message was sent", what));
  endtask

  task automatic test_mapti_range();
    bit [19:0] dev;
    bit [19:0] unmapped;
    bit [15:0] edges[4];
    bit [31:0] c0[4];
    bit [31:0] c1[4];
    bit [63:0] ite;
    bit [31:0] st;
    string     what;
    dev      = 20'h2B0C7;
    unmapped = 20'h5E1A9;
    edges    = '{16'h0000, 16'h1FFF, 16'h2000, 16'hFFFF};
    setup_block();
    cmd_mapc(8'd12, 7'd55);
    cmd_mapd(dev, 3, itt_of(dev));
    cmd_kick();
    settle_clear("device and collection of the INTID checks");

    // edges of the LPI range
    note("mapti range: INTIDs 0 and 8191 refused, 8192 and 0xFFFF accepted");
    foreach (edges[i]) begin
      what = $sformatf("MAPTI of INTID 0x%04h", edges[i]);
      if (edges[i] < FIRST_LPI) begin
        lone_mapti(dev, 16'(i), edges[i], 0, what);
        expect_record(command_status(E_COMMAND_OPERAND, 1'b0), dev, 16'(i), what);
      end else begin
        lone_mapti(dev, 16'(i), edges[i], 1, what);
        reg_read(R_ERR_STATUS, st);
        if (st[1:0] != 2'b00) fail($sformatf("%s: ERR_STATUS 0x%08h", what, st));
      end
      settle_clear(what);
    end
    if (mem_get(ite_addr(dev, 16'd0)) != 64'h0 || mem_get(ite_addr(dev, 16'd1)) != 64'h0) begin
      fail("mapti range: a refused MAPTI wrote its ITE");
    end
    read_counters(c0);
    for (int e = 0; e < 4; e++) msi_push(dev, 16'(e));
    settle("requests to the four events");
    read_counters(c1);
    if (c1[1] - c0[1] != 2 || c1[2] - c0[2] != 2) begin
      fail($sformatf("mapti range: %0d of four requests translated and %0d dropped, expected 2 and 2",
                     c1[1] - c0[1], c1[2] - c0[2]));
    end
    expect_pending(55, 16'h2000, 1'b1, "INTID 8192");
    expect_pending(55, 16'hFFFF, 1'b1, "INTID 0xFFFF");
    expect_pending(55, 16'h0000, 1'b0, "INTID 0");
    expect_pending(55, 16'h1FFF, 1'b0, "INTID 8191");
    clear_errors();

    // the cached translation survives a refused MAPTI of its event
    note("mapti range: a refused MAPTI over a valid, cached ITE");
    u_redist.service(55, 16'h2000);
    ite = mem_get(ite_addr(dev, 16'd2));
    lone_mapti(dev, 16'd2, 16'h0123, 0, "MAPTI of INTID 0x0123 over a valid ITE");
    expect_record(command_status(E_COMMAND_OPERAND, 1'b0), dev, 16'd2, "MAPTI over a valid ITE");
    settle_clear("MAPTI of INTID 0x0123 over a valid ITE");
    if (mem_get(ite_addr(dev, 16'd2)) != ite) fail("mapti range: the refused MAPTI changed the valid ITE in memory");
    counted_request(dev, 16'd2, 0, 0, "request after the refused MAPTI");
    expect_pending(55, 16'h2000, 1'b1, "old INTID after the refused MAPTI");
    expect_pending(55, 16'h0123, 1'b0, "refused INTID");

    // OVERFLOW alone when the record is already valid
    note("mapti range: refused MAPTIs while the error record is valid");
    msi_push(unmapped, 16'd7);
    settle("MSI error before the MAPTI");
    expect_record({24'h0, 4'(E_UNMAPPED_DEVICE), 4'b0001}, unmapped, 16'd7, "MSI error before the MAPTI");
    lone_mapti(dev, 16'd5, 16'h1000, 0, "MAPTI of INTID 0x1000 over an MSI error");
    expect_record({24'h0, 4'(E_UNMAPPED_DEVICE), 4'b0011}, unmapped, 16'd7, "MAPTI over an MSI error");
    settle_clear("MAPTI of INTID 0x1000 over an MSI error");
    lone_mapti(dev, 16'd6, 16'h0042, 0, "MAPTI of INTID 0x0042");
    lone_mapti(dev, 16'd7, 16'h0043, 0, "MAPTI of INTID 0x0043 over the error of another");
    expect_record(command_status(E_COMMAND_OPERAND, 1'b1), dev, 16'd6, "MAPTI over the error of another");
    settle_clear("two refused MAPTIs");

    // the INTID is checked before every table check
    note("mapti range: the INTID check comes before UNMAPPED_DEVICE and EVENT_RANGE");
    lone_mapti(unmapped, 16'd3, 16'h0040, 0, "MAPTI of INTID 0x0040 to an unmapped device");
    expect_record(command_status(E_COMMAND_OPERAND, 1'b0), unmapped, 16'd3, "MAPTI to an unmapped device");
    settle_clear("MAPTI of INTID 0x0040 to an unmapped device");
    lone_mapti(dev, 16'd200, 16'h1FFF, 0, "MAPTI of INTID 0x1FFF with the EventID out of range");
    expect_record(command_status(E_COMMAND_OPERAND, 1'b0), dev, 16'd200, "MAPTI with the EventID out of range");
    settle_clear("MAPTI of INTID 0x1FFF with the EventID out of range");
    lone_mapti(unmapped, 16'd3, 16'h2000, 0, "MAPTI of INTID 0x2000 to an unmapped device");
    expect_record(command_status(E_UNMAPPED_DEVICE, 1'b0), unmapped, 16'd3, "MAPTI of an LPI to an unmapped device");
    settle_clear("MAPTI of INTID 0x2000 to an unmapped device");
  endtask

  // ==========================================================================
  // Run 3, second part: INV and INVALL as a walk of their entry ends
  // ==========================================================================
  // A held table read is let go a set number of cycles after the read of a
  // command slot. This runs apart from the test, which is still in its
  // CWRITER write when the command arrives.
  bit        release_armed;
  int        release_slot;
  int        release_delay;
  bit [44:0] release_key;

  always @(posedge clk) begin
    if (release_armed && axi_cmd_slot_cyc.exists(release_slot)) begin
      if (cyc >= axi_cmd_slot_cyc[release_slot] + longint'(release_delay)) begin
        axi_hold.delete(release_key);
        release_armed = 1'b0;
      end
    end
  end

  // Software rewrites an ITE while the walk's read of it is held, then queues
  // INV (first pass) or INVALL (second pass). The read is released k cycles
  // after the command has been read, so the walk ends before, while and after
  // the command starts. Requests taken after the command completed must carry
  // the new INTID.
  task automatic test_inv_fill();
    bit [19:0] dev;
    bit [47:0] ite;
    bit [63:0] value;
    bit [15:0] ev;
    int        slot;
    longint    t0;
    dev = 20'h0A5C3;
    setup_block();
    map_world('{dev}, 5, 32, 2, '{7'd21, 7'd42});

    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 16; k++) begin
        ev  = 16'(pass * 16 + k);
        ite = ite_addr(dev, ev);
        axi_hold[ite >> 3] = 1'b1;
        if (axi_tbl_ar_cyc.exists(ite >> 3)) axi_tbl_ar_cyc.delete(ite >> 3);
        msi_push(dev, ev);
        t0 = cyc;
        while (!axi_tbl_ar_cyc.exists(ite >> 3) && cyc - t0 < 4000) @(posedge clk);
        if (!axi_tbl_ar_cyc.exists(ite >> 3)) fail($sformatf("INV fill: the ITE of event %0d was never read", ev));
        value = mem_get(ite);
        value[31:16] = 16'h7000 + ev;
        table_put(ite, value);

        slot = model.cwriter_slot;
        if (axi_cmd_slot_cyc.exists(slot)) axi_cmd_slot_cyc.delete(slot);
        if (pass == 0) cmd_inv(dev, ev);
        else cmd_invall();
        release_slot  = slot;
        release_delay = k;
        release_key   = 45'(ite >> 3);
        release_armed = 1'b1;
        cmd_kick();
        t0 = cyc;
        while (release_armed && cyc - t0 < 4000) @(posedge clk);
        if (release_armed) begin
          fail("INV fill: the command was not read while the ITE read was held");
          release_armed = 1'b0;
          axi_hold.delete(ite >> 3);
        end
        wait_cmds();

        msi_push(dev, ev);
        msi_push(dev, ev);
        settle($sformatf("%s with the ITE read released %0d cycles after the command read", pass == 0 ? "INV" : "INVALL", k));
      end
    end
  endtask

  // ==========================================================================
  // Run 2, second part: two devices in one device-cache set
  // ==========================================================================
  function automatic bit [7:0] device_set(input bit [19:0] dev);
    return dev[7:0] ^ dev[15:8] ^ {4'h0, dev[19:16]};
  endfunction

  // One request alone, then the reads of its DTE and ITE since it was sent
  task automatic counted_request(input bit [19:0] dev, input bit [15:0] ev, input int dte_expected,
                                 input int ite_expected, input string what);
    bit [44:0] dte;
    bit [44:0] ite;
    int        dte_before;
    int        ite_before;
    dte = 45'(dte_addr(dev) >> 3);
    ite = 45'(ite_addr(dev, ev) >> 3);
    dte_before = table_reads(dte);
    ite_before = table_reads(ite);
    msi_push(dev, ev);
    settle(what);
    if (table_reads(dte) - dte_before != dte_expected || table_reads(ite) - ite_before != ite_expected) begin
      fail($sformatf("%s: device 0x%05h event %0d made %0d DTE and %0d ITE reads, expected %0d and %0d", what, dev, ev,
                     table_reads(dte) - dte_before, table_reads(ite) - ite_before, dte_expected, ite_expected));
    end
  endtask

  task automatic test_device_pair();
    bit [19:0] devs[$];
    devs = '{20'h12345, 20'h53C5E};
    if (device_set(devs[0]) != device_set(devs[1])) fail("device pair: the two DeviceIDs are in different sets");
    setup_block();
    map_world(devs, 2, 4, 2, '{7'd19, 7'd91});
    note($sformatf("device pair: DeviceIDs 0x%05h and 0x%05h in device-cache set 0x%02h",
                   devs[0], devs[1], device_set(devs[0])));
    invalidate_all();

    // first requests are walked, and fill both ways of the set
    counted_request(devs[0], 16'd0, 1, 1, "first request of the first device");
    counted_request(devs[1], 16'd0, 1, 1, "first request of the second device");

    // both devices stay cached
    counted_request(devs[0], 16'd0, 0, 0, "repeat of the first device");
    counted_request(devs[1], 16'd0, 0, 0, "repeat of the second device");
    counted_request(devs[0], 16'd8, 0, 0, "event at the ITT size, first device");
    counted_request(devs[1], 16'd8, 0, 0, "event at the ITT size, second device");
    clear_errors();

    // a new event is walked, and an invalid ITE on every request
    counted_request(devs[0], 16'd1, 1, 1, "new event of the first device");
    counted_request(devs[1], 16'd1, 1, 1, "new event of the second device");
    counted_request(devs[1], 16'd5, 1, 1, "unmapped event of the second device");
    counted_request(devs[1], 16'd5, 1, 1, "unmapped event of the second device again");
    clear_errors();

    // everything filled so far is still cached
    for (int e = 0; e < 2; e++) begin
      counted_request(devs[0], 16'(e), 0, 0, "last repeat of the first device");
      counted_request(devs[1], 16'(e), 0, 0, "last repeat of the second device");
    end
    counted_request(devs[1], 16'd9, 0, 0, "event above the ITT size, second device");
    clear_errors();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  // Starts the next part of a run on the settled part before it, with the
  // error record cleared.
  task automatic next_part(input string name);
    note($sformatf("next part of the run: %s", name));
    reg_write(R_ERR_STATUS, 32'h3);
    model.err_clear(1'b1, 1'b1);
    keep_setup = 1'b1;
  endtask

  task automatic finish_run();
    wait_cycles(20);
    note($sformatf("end: %0d MSI requests taken, %0d delivered, %0d dropped, %0d messages, %0d acknowledgments",
                   msi_taken_total, model.delivered_total, model.dropped_total, msg_hs_total, ack_hs_total));
    note($sformatf("end: %0d stale and %0d stray acknowledgments dropped, largest tracker use %0d of %0d, %0d table reads",
                   model.stale_acks, model.stray_acks, model.max_outstanding, model.tracker_entries, axi_tbl_reads));
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", model.errors);
    end
    $finish;
  endtask

  initial begin
    string test;
    int    s;
    model   = new();
    rst_n   = 1'b0;
    presetn = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", s)) s = 1;
    seed(s);
    trace = $test$plusargs("trace");

    // power-on: both resets together for more than four cycles of each clock
    #100;
    @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    note($sformatf("run %s, seed %0d, clk period %0.3f ns", test, s, period_ns));

    case (test)
      "workload": test_workload();
      "misses": begin
        test_misses();
        next_part("device_pair");
        test_device_pair();
      end
      "commands": begin
        test_commands();
        next_part("inv_fill");
        test_inv_fill();
      end
      "sync_move": test_sync_move();
      "errors": begin
        test_errors();
        next_part("error_clear");
        test_error_clear();
        next_part("mapti_range");
        test_mapti_range();
      end
      "backpressure": test_backpressure();
      "random":   test_random();
      "core_reset": begin
        test_core_reset();
        next_part("fault_reset");
        test_fault_reset();
      end
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      "capacity": test_capacity();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
