// ============================================================================
// its_tb_axi.sv : AXI4 subordinate memory of the testbench
// ============================================================================

module its_tb_axi
  import its_model_pkg::*;
  import its_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // ---- channel state --------------------------------------------------------
  axi_read     reads[$];
  axi_read     cur;
  bit          r_stray;
  axi_aw_t     aw_q[$];
  axi_w_t      w_q[$];
  axi_b_t      b_q[$];
  bit          b_stray;
  longint      aw_count;
  longint      w_count;
  longint      b_count;
  int          tbl_reads_out;

  // ---- held requests, for the stability rule --------------------------------
  bit          ar_wait;
  bit [64:0]   ar_saved;
  bit          aw_wait;
  bit [64:0]   aw_saved;
  bit          w_wait;
  bit [144:0]  w_saved;

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    arready = 1'b0;
    rvalid  = 1'b0;
    bvalid  = 1'b0;
    rid     = 4'h0;
    rdata   = 128'h0;
    rresp   = 2'b00;
    rlast   = 1'b0;
    bid     = 4'h0;
    bresp   = 2'b00;
  end

  function automatic void reset_state();
    reads.delete();
    cur = null;
    r_stray = 1'b0;
    aw_q.delete();
    w_q.delete();
    b_q.delete();
    b_stray       = 1'b0;
    aw_count      = 0;
    w_count       = 0;
    b_count       = 0;
    tbl_reads_out = 0;
    ar_wait       = 1'b0;
    aw_wait       = 1'b0;
    w_wait        = 1'b0;
  endfunction

  function automatic longint table_busy();
    longint writes;
    writes = (aw_count > w_count ? aw_count : w_count) - b_count;
    return longint'(tbl_reads_out) + writes;
  endfunction

  // ---- read address ---------------------------------------------------------
  function automatic void take_ar();
    axi_read   t;
    bit [47:0] a;
    bit [47:0] off;
    bit [63:0] w;
    bit [1:0]  e;
    t = new();
    t.id    = arid;
    t.addr  = araddr;
    t.key   = araddr[47:3];
    t.beats = int'(arlen) + 1;
    t.beat  = 0;
    if (arid == 4'd0) begin
      t.table_access = 1'b0;
      axi_cmd_reads++;
      if (arsize != 3'd4 || arburst != 2'b01) fail($sformatf("command read with ARSIZE %0d ARBURST %0d", arsize, arburst));
      if (araddr[4:0] != 5'h0) fail($sformatf("command read at 0x%012h is not on a command", araddr));
      if (t.beats % 2 != 0 || t.beats > 16) fail($sformatf("command read of %0d beats is not one to eight commands", t.beats));
      off = araddr - ring_base;
      if (araddr < ring_base || off >= 48'(ring_slots * 32)) begin
        fail($sformatf("command read at 0x%012h outside the ring at 0x%012h", araddr, ring_base));
      end else if (off + 48'(t.beats * 16) > 48'(ring_slots * 32)) begin
        fail($sformatf("command read at 0x%012h of %0d beats crosses the end of the ring", araddr, t.beats));
      end
      if (int'(araddr[11:0]) + t.beats * 16 > 4096) fail($sformatf("command read at 0x%012h of %0d beats crosses 4 KB", araddr, t.beats));
      for (int b = 0; b < t.beats; b++) begin
        a = araddr + 48'(16 * b);
        e = 2'b00;
        if (axi_rd_err.exists(a[47:3])) e = axi_rd_err[a[47:3]];
        if (axi_rd_err.exists(a[47:3] + 45'd1)) e = axi_rd_err[a[47:3] + 45'd1];
        t.data.push_back({mem_get(a + 48'd8), mem_get(a)});
        t.resp.push_back(e);
      end
      t.due = cyc + longint'(urange(axi_cmd_lat_lo, axi_cmd_lat_hi));
    end else if (arid == 4'd1) begin
      t.table_access = 1'b1;
      axi_tbl_reads++;
      if (arsize != 3'd3 || arlen != 8'd0 || arburst == 2'b10 || arburst == 2'b11) begin
        fail($sformatf("table read with ARSIZE %0d ARLEN %0d ARBURST %0d", arsize, arlen, arburst));
      end
      if (araddr[2:0] != 3'h0) fail($sformatf("table read at 0x%012h is not 8-byte aligned", araddr));
      tbl_reads_out++;
      if (table_busy() > 1) fail($sformatf("table read at 0x%012h while another table access is outstanding", araddr));
      axi_tbl_ar_cyc[t.key] = cyc;
      if (axi_tbl_ar_count.exists(t.key)) axi_tbl_ar_count[t.key]++;
      else axi_tbl_ar_count[t.key] = 1;
      w = mem_get(araddr);
      e = axi_rd_err.exists(t.key) ? axi_rd_err[t.key] : 2'b00;
      t.data.push_back(araddr[3] ? {w, rnd64()} : {rnd64(), w});
      t.resp.push_back(e);
      t.due = cyc + longint'(urange(axi_tbl_lat_lo, axi_tbl_lat_hi));
      if (trace) note($sformatf("AXI table read 0x%012h -> 0x%016h resp %0d", araddr, w, e));
    end else begin
      fail($sformatf("read with ARID %0d", arid));
      t.table_access = 1'b0;
      for (int b = 0; b < t.beats; b++) begin
        t.data.push_back(128'h0);
        t.resp.push_back(2'b10);
      end
      t.due = cyc + 4;
    end
    reads.push_back(t);
  endfunction

  // ---- the next read to answer ----------------------------------------------
  // Reads of one ID stay in order; reads of different IDs may pass each other.
  function automatic axi_read pick_read();
    bit      seen[16];
    int      ok[$];
    int      k;
    axi_read t;
    foreach (reads[i]) begin
      if (!seen[reads[i].id]) begin
        seen[reads[i].id] = 1'b1;
        if (reads[i].due <= cyc + 1 && !(reads[i].table_access && axi_hold.exists(reads[i].key) && axi_hold[reads[i].key])) begin
          ok.push_back(i);
        end
      end
    end
    if (!axi_reorder && ok.size() > 1) ok = '{ok[0]};
    t = null;
    if (ok.size() > 0) begin
      k = axi_reorder ? ok[rnd() % ok.size()] : ok[0];
      t = reads[k];
      reads.delete(k);
    end
    return t;
  endfunction

  // ---- write pairing --------------------------------------------------------
  function automatic void pair_writes();
    axi_aw_t   aw;
    axi_w_t    wb;
    axi_b_t    b;
    bit [15:0] strb;
    bit [1:0]  e;
    while (aw_q.size() > 0 && w_q.size() > 0) begin
      aw = aw_q.pop_front();
      wb = w_q.pop_front();
      strb = aw.addr[3] ? 16'hFF00 : 16'h00FF;
      if (wb.strb != strb) fail($sformatf("table write at 0x%012h with WSTRB 0x%04h", aw.addr, wb.strb));
      if (!wb.last) fail($sformatf("table write at 0x%012h without WLAST", aw.addr));
      if (wb.data[127:64] != wb.data[63:0]) fail($sformatf("table write at 0x%012h with different halves", aw.addr));
      e = axi_wr_err.exists(aw.addr[47:3]) ? axi_wr_err[aw.addr[47:3]] : 2'b00;
      if (trace) note($sformatf("AXI table write 0x%012h <- 0x%016h resp %0d", aw.addr, wb.data[63:0], e));
      model.table_write({aw.addr[47:3], 3'b000}, aw.addr[3] ? wb.data[127:64] : wb.data[63:0]);
      if (e == 2'b00) mem_put(aw.addr, aw.addr[3] ? wb.data[127:64] : wb.data[63:0]);
      axi_tbl_writes++;
      b.id   = aw.id;
      b.resp = e;
      b.due  = cyc + longint'(urange(axi_b_lat_lo, axi_b_lat_hi));
      b_q.push_back(b);
    end
  endfunction

  // ---- one clock edge -------------------------------------------------------
  always @(posedge clk) begin
    axi_aw_t aw;
    axi_w_t  wb;
    int      s0;
    if (!rst_n) begin
      reset_state();
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
      bvalid  <= 1'b0;
    end else begin

      // responses taken at this edge
      if (rvalid && rready) begin
        if (r_stray) begin
          r_stray = 1'b0;
        end else if (cur != null) begin
          cur.beat++;
          if (cur.beat == cur.beats) begin
            if (cur.table_access) begin
              tbl_reads_out--;
            end else begin
              s0 = int'((cur.addr - ring_base) >> 5);
              for (int i = 0; i < cur.beats / 2; i++) axi_cmd_slot_cyc[s0 + i] = cyc;
            end
            cur = null;
          end
        end
      end
      if (bvalid && bready) begin
        if (b_stray) begin
          b_stray = 1'b0;
        end else if (b_q.size() > 0) begin
          void'(b_q.pop_front());
          b_count++;
        end
      end

      // valid and payload held until the transfer
      if (ar_wait && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_saved)) begin
        fail("AR request changed or withdrawn before its transfer");
      end
      if (aw_wait && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_saved)) begin
        fail("AW request changed or withdrawn before its transfer");
      end
      if (w_wait && (!wvalid || {wdata, wstrb, wlast} != w_saved)) begin
        fail("W beat changed or withdrawn before its transfer");
      end
      ar_wait  = arvalid && !arready;
      ar_saved = {arid, araddr, arlen, arsize, arburst};
      aw_wait  = awvalid && !awready;
      aw_saved = {awid, awaddr, awlen, awsize, awburst};
      w_wait   = wvalid && !wready;
      w_saved  = {wdata, wstrb, wlast};

      // requests taken at this edge
      if (arvalid && arready) take_ar();
      if (awvalid && awready) begin
        if (awid != 4'd1 || awsize != 3'd3 || awlen != 8'd0 || awburst != 2'b01) begin
          fail($sformatf("table write with AWID %0d AWSIZE %0d AWLEN %0d AWBURST %0d", awid, awsize, awlen, awburst));
        end
        if (awaddr[2:0] != 3'h0) fail($sformatf("table write at 0x%012h is not 8-byte aligned", awaddr));
        aw.id   = awid;
        aw.addr = awaddr;
        aw_q.push_back(aw);
        aw_count++;
        if (table_busy() > 1) fail($sformatf("table write at 0x%012h while another table access is outstanding", awaddr));
      end
      if (wvalid && wready) begin
        wb.data = wdata;
        wb.strb = wstrb;
        wb.last = wlast;
        w_q.push_back(wb);
        w_count++;
        if (table_busy() > 1) fail("table write data while another table access is outstanding");
      end
      pair_writes();

      // ready for the next cycle
      arready <= chance(axi_ar_ready_pct);
      awready <= chance(axi_aw_ready_pct);
      wready  <= chance(axi_w_ready_pct);

      // read data for the next cycle
      if (!(rvalid && !rready)) begin
        if (cur == null) cur = pick_read();
        if (cur != null && !(cur.beat > 0 && chance(axi_r_gap_pct))) begin
          rvalid <= 1'b1;
          rid    <= cur.id;
          rdata  <= cur.data[cur.beat];
          rresp  <= cur.resp[cur.beat];
          rlast  <= (cur.beat == cur.beats - 1);
        end else if (cur == null && axi_stray && chance(1)) begin
          r_stray = 1'b1;
          rvalid <= 1'b1;
          rid    <= 4'(urange(2, 15));
          rdata  <= {rnd64(), rnd64()};
          rresp  <= 2'(rnd());
          rlast  <= 1'b1;
        end else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
        end
      end

      // write response for the next cycle
      if (!(bvalid && !bready)) begin
        if (b_q.size() > 0 && b_q[0].due <= cyc + 1) begin
          bvalid <= 1'b1;
          bid    <= b_q[0].id;
          bresp  <= b_q[0].resp;
        end else if (axi_stray && chance(1)) begin
          b_stray = 1'b1;
          bvalid <= 1'b1;
          bid    <= 4'(urange(2, 15));
          bresp  <= 2'(rnd());
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
