// ============================================================================
// its_tb_apb.sv : APB4 manager and MSI driver of the testbench
// ============================================================================

module its_tb_apb
  import its_model_pkg::*;
  import its_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  bit     busy;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 16'h0;
    pwdata  = 32'h0;
    pstrb   = 4'h0;
    pprot   = 3'h0;
  end

  // ---- one transfer ---------------------------------------------------------
  // Callers post a request and wait: the transfer itself runs in one process,
  // so the simulator does not copy it into every caller.
  bit        rq_go;
  bit        rq_done;
  bit        rq_write;
  bit [15:0] rq_addr;
  bit [31:0] rq_wdata;
  bit [3:0]  rq_strb;
  bit [31:0] rs_rdata;
  bit        rs_err;
  longint    rs_start;

  // start_cyc is the clk cycle in which the setup phase began.
  task automatic xfer(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                      output bit [31:0] rdata, output bit err, output longint start_cyc);
    if (busy) fail("two APB transfers at once in the testbench");
    busy     = 1'b1;
    rq_write = write;
    rq_addr  = addr;
    rq_wdata = wdata;
    rq_strb  = strb;
    rq_go    = 1'b1;
    wait (rq_done);
    rq_done   = 1'b0;
    rdata     = rs_rdata;
    err       = rs_err;
    start_cyc = rs_start;
    busy      = 1'b0;
  endtask

  initial begin
    int waits;
    forever begin
      wait (rq_go);
      rq_go = 1'b0;
      @(posedge pclk);
      rs_start = cyc;
      psel    <= 1'b1;
      penable <= 1'b0;
      pwrite  <= rq_write;
      paddr   <= rq_addr;
      pwdata  <= rq_write ? rq_wdata : 32'(rnd());
      pstrb   <= rq_write ? rq_strb : 4'h0;
      pprot   <= 3'(rnd());
      @(posedge pclk);
      penable <= 1'b1;
      waits = 0;
      @(posedge pclk);
      while (!pready && presetn && waits <= 400) begin
        waits++;
        if (waits == 8) fail($sformatf("APB %s at 0x%04h: no PREADY within 8 cycles of the access phase",
                                       rq_write ? "write" : "read", rq_addr));
        @(posedge pclk);
      end

      // An APB reset cuts the transfer, and the manager returns to idle with it.
      if (!presetn) begin
        rs_rdata = 32'h0;
        rs_err   = 1'b1;
      end else begin
        if (!pready) fail("APB transfer never completed");
        rs_rdata = prdata;
        rs_err   = pslverr;
      end
      psel    <= 1'b0;
      penable <= 1'b0;
      if (trace) note($sformatf("APB %s 0x%04h data 0x%08h err %0d", rq_write ? "write" : "read", rq_addr,
                                rq_write ? rq_wdata : rs_rdata, rs_err));
      rq_done = 1'b1;
    end
  end

  // ---- PREADY stays low while the interface is in reset ---------------------
  int reset_edges;

  // The reset is asserted asynchronously, so PREADY falls with it. Power-on
  // is left out, since the simulator gives no edge for a reset low from the start.
  always @(negedge presetn) begin
    if ($realtime > 1.0) begin
      #0.01;
      if (pready) fail("APB PREADY high after presetn fell");
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      reset_edges++;
      if (reset_edges >= 2 && pready) fail("APB PREADY high while presetn is asserted");
    end else begin
      reset_edges = 0;
    end
  end

endmodule

// ============================================================================
// MSI request driver
// ============================================================================

module its_tb_msi
  import its_model_pkg::*;
  import its_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        msi_valid,
  input  logic        msi_ready,
  output logic [19:0] msi_devid,
  output logic [15:0] msi_eventid,
  output logic        msi_parity
);

  msi_req_t cur;
  int       gap;

  initial begin
    msi_valid   = 1'b0;
    msi_devid   = 20'h0;
    msi_eventid = 16'h0;
    msi_parity  = 1'b0;
  end

  always @(posedge clk) begin

    // request taken at this edge
    if (msi_presenting && msi_valid && msi_ready) begin
      if (rst_n) begin
        void'(model.msi_taken(cur.devid, cur.eventid, !cur.bad_parity, cur.force_code));
        msi_taken_total++;
      end
      msi_presenting = 1'b0;
    end

    // next request
    if (!msi_presenting && !msi_pause && msi_q.size() > 0) begin
      if (gap > 0) begin
        gap--;
      end else begin
        cur            = msi_q.pop_front();
        msi_presenting = 1'b1;
        gap            = int'(urange(msi_gap_lo, msi_gap_hi));
        msi_devid   <= cur.devid;
        msi_eventid <= cur.eventid;
        msi_parity  <= (^{cur.devid, cur.eventid}) ^ cur.bad_parity;
      end
    end
    msi_valid <= msi_presenting;
  end

endmodule
