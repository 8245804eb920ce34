// ============================================================================
// its_model.sv : reference model and scoreboard of the ITS block
// ============================================================================

package its_model_pkg;

  // ---- error codes ---------------------------------------------------------
  localparam int E_NONE                = 0;
  localparam int E_PARITY              = 1;
  localparam int E_UNMAPPED_DEVICE     = 2;
  localparam int E_EVENT_RANGE         = 3;
  localparam int E_UNMAPPED_EVENT      = 4;
  localparam int E_UNMAPPED_COLLECTION = 5;
  localparam int E_TABLE_ACCESS        = 6;
  localparam int E_COMMAND_FETCH       = 7;
  localparam int E_UNKNOWN_COMMAND     = 8;
  localparam int E_COMMAND_OPERAND     = 9;

  // ---- opcodes -------------------------------------------------------------
  localparam bit [7:0] OP_MOVI    = 8'h01;
  localparam bit [7:0] OP_SYNC    = 8'h05;
  localparam bit [7:0] OP_MAPD    = 8'h08;
  localparam bit [7:0] OP_MAPC    = 8'h09;
  localparam bit [7:0] OP_MAPTI   = 8'h0A;
  localparam bit [7:0] OP_INV     = 8'h0C;
  localparam bit [7:0] OP_INVALL  = 8'h0D;
  localparam bit [7:0] OP_MOVALL  = 8'h0E;
  localparam bit [7:0] OP_DISCARD = 8'h0F;

  // ---- message types -------------------------------------------------------
  localparam int M_SET     = 0;
  localparam int M_CLEAR   = 1;
  localparam int M_MOVEALL = 2;

  // The epoch counts core resets alone: it is 0 after power-on, where both
  // resets are asserted together, and advances at the end of each core reset.
  localparam int POWER_ON_EPOCH = 0;

  localparam bit [63:0] CARE_ALL = 64'hFFFF_FFFF_FFFF_FFFF;

  // INTIDs below this are SGIs, PPIs and SPIs, which MAPTI refuses
  localparam bit [15:0] FIRST_LPI = 16'd8192;

  // ---- records -------------------------------------------------------------
  typedef struct {
    int        ver;
    bit [63:0] val;
    bit        has_alt;
    bit [63:0] alt;
    bit [63:0] care;
  } word_rec_t;

  typedef struct {
    int       ver;
    bit       mapped;
    bit [6:0] target;
  } coll_rec_t;

  typedef struct {
    int        ver;
    bit [47:0] base;
  } base_rec_t;

  typedef struct {
    bit        drop;
    int        code;
    bit [6:0]  target;
    bit [15:0] intid;
  } outcome_t;

  typedef struct {
    int        code;
    bit        command;
    bit [7:0]  opcode;
    bit [19:0] devid;
    bit [15:0] eventid;
    bit        ids_free;
  } error_t;

  typedef class cmd_rec;
  typedef class msi_rec;

  // ---- history of one table word -------------------------------------------
  class word_hist;
    word_rec_t recs[$];

    function word_rec_t at(int v);
      word_rec_t r;
      r.ver     = 0;
      r.val     = 64'h0;
      r.has_alt = 1'b0;
      r.alt     = 64'h0;
      r.care    = CARE_ALL;
      for (int i = recs.size() - 1; i >= 0; i--) begin
        if (recs[i].ver <= v) begin
          return recs[i];
        end
      end
      return r;
    endfunction

    function word_rec_t latest();
      return at(32'h7FFF_FFFF);
    endfunction
  endclass

  // ---- history of one collection -------------------------------------------
  class coll_hist;
    coll_rec_t recs[$];

    function coll_rec_t at(int v);
      coll_rec_t r;
      r.ver    = 0;
      r.mapped = 1'b0;
      r.target = 7'h0;
      for (int i = recs.size() - 1; i >= 0; i--) begin
        if (recs[i].ver <= v) begin
          return recs[i];
        end
      end
      return r;
    endfunction
  endclass

  // ---- one MSI request taken by the block ----------------------------------
  class msi_rec;
    int        id;
    bit [19:0] devid;
    bit [15:0] eventid;
    bit        parity_ok;
    longint    take_cyc;
    int        ver_lo;
    int        force_code;
    int        state;
    int        index;
    outcome_t  outs[$];
    int        outs_hi;
  endclass

  // ---- one message seen on the redistributor port --------------------------
  class msg_rec;
    int        id;
    int        tag;
    int        epoch;
    int        mtype;
    bit [6:0]  target;
    bit [6:0]  new_target;
    bit [15:0] intid;
    longint    present_cyc;
    longint    hs_cyc;
    bit        handshaken;
    bit        acked;
    longint    ack_cyc;
    bit        ack_pending;
    msi_rec    msi;
    cmd_rec    cmd;
  endclass

  // ---- one command written to the ring -------------------------------------
  class cmd_rec;
    int        seq;
    int        slot;
    int        ver;
    bit [63:0] dw[4];
    bit [7:0]  opcode;
    error_t    err;
    bit        exp_clear;
    bit        exp_moveall;
    bit        exp_set;
    bit [6:0]  target;
    bit [6:0]  target2;
    bit [15:0] intid;
    int        stage;
    msg_rec    first_msg;
    bit        pending_bit;
    bit        sync;
    longint    bound_cyc;
    bit        completed;
    bit        has_write;
    bit [47:0] waddr;
    bit [63:0] wval;
    bit [63:0] wcare;
    int        writes_seen;

    // a clear-pending or move-all still to come, or a set-pending owed by MOVI
    function bit owes_message();
      if ((exp_clear || exp_moveall) && stage == 0) return 1'b1;
      if (exp_set && pending_bit && stage == 2) return 1'b1;
      return 1'b0;
    endfunction

    function string describe();
      return $sformatf("command #%0d op 0x%02h slot %0d", seq, opcode, slot);
    endfunction
  endclass

  // ==========================================================================
  // Reference model of the whole block
  // ==========================================================================
  class its_model;

    // ---- run state ----------------------------------------------------------
    longint    now;
    int        errors;
    int        max_print;
    int        tracker_entries;
    int        epoch;

    // ---- versioned tables ---------------------------------------------------
    int        ver;
    int        ver_done;
    word_hist  words[bit [44:0]];
    coll_hist  colls[256];
    base_rec_t dtb[$];

    // ---- command ring -------------------------------------------------------
    bit [47:0] cmd_base;
    int        ring_cmds;
    int        cwriter_slot;
    int        creadr_slot;
    cmd_rec    cmdq[$];
    cmd_rec    movi_wait[$];
    cmd_rec    done_cmds[$];
    int        cmd_seq;
    longint    cmds_completed;

    // ---- MSI scoreboard -----------------------------------------------------
    msi_rec    waiting[$];
    msi_rec    interval_msis[$];
    msg_rec    interval_msgs[$];
    longint    received;
    longint    xlated;
    longint    dropped;
    bit        strict_order;
    int        msi_seq;
    int        msg_seq;
    bit        lat_on;
    int        lat_max;
    longint    lat_count;
    longint    delivered_total;
    longint    dropped_total;

    // ---- tracker view -------------------------------------------------------
    msg_rec    outstanding[int];
    msg_rec    stale[$];
    longint    last_ack_cyc[int];
    int        max_outstanding;
    longint    stale_acks;
    longint    stray_acks;

    // ---- error record -------------------------------------------------------
    bit        err_valid;
    bit        err_overflow;
    error_t    err_rec;
    error_t    err_cands[$];
    int        err_events;

    // ---- matching scratch ---------------------------------------------------
    // The simulator's life analysis loses an update made in a loop or branch
    // of a method when a function call follows it in the same block, so the
    // settle counts are taken in a loop of their own, without calls.
    int        res_nx;
    int        res_nd;
    int        mg[];
    int        gm[];
    bit        vis[];

    function new();
      errors    = 0;
      max_print = 40;
      now       = 0;
      for (int i = 0; i < 256; i++) begin
        colls[i] = new();
      end
      por();
    endfunction

    // ---- reporting ----------------------------------------------------------
    function void fail(string s);
      errors++;
      if (errors <= max_print) begin
        $display("BENCH FAIL: cycle %0d: %s", now, s);
      end
    endfunction

    // ---- resets -------------------------------------------------------------
    function void clear_run_state();
      cmdq.delete();
      movi_wait.delete();
      done_cmds.delete();
      waiting.delete();
      interval_msis.delete();
      interval_msgs.delete();
      received       = 0;
      xlated         = 0;
      dropped        = 0;
      cmds_completed = 0;
      err_valid      = 1'b0;
      err_overflow   = 1'b0;
      err_cands.delete();
      err_events     = 0;
      cmd_base       = 48'h0;
      ring_cmds      = 128;
      cwriter_slot   = 0;
      creadr_slot    = 0;
      strict_order   = 1'b0;
    endfunction

    function void por();
      words.delete();
      dtb.delete();
      for (int i = 0; i < 256; i++) begin
        colls[i].recs.delete();
      end
      outstanding.delete();
      stale.delete();
      last_ack_cyc.delete();
      ver             = 0;
      ver_done        = 0;
      cmd_seq         = 0;
      msi_seq         = 0;
      msg_seq         = 0;
      lat_on          = 1'b0;
      lat_max         = 0;
      lat_count       = 0;
      max_outstanding = 0;
      stale_acks      = 0;
      stray_acks      = 0;
      delivered_total = 0;
      dropped_total   = 0;
      tracker_entries = 64;
      epoch           = POWER_ON_EPOCH;
      clear_run_state();
    endfunction

    // Core reset alone: the tables in memory stay, everything on chip is lost.
    // The testbench resynchronizes the table words from memory afterwards.
    function void core_reset();
      coll_rec_t c;
      foreach (outstanding[t]) begin
        stale.push_back(outstanding[t]);
      end
      outstanding.delete();
      last_ack_cyc.delete();
      epoch = (epoch + 1) % 16;
      clear_run_state();
      ver++;
      for (int i = 0; i < 256; i++) begin
        c.ver    = ver;
        c.mapped = 1'b0;
        c.target = 7'h0;
        colls[i].recs.push_back(c);
      end
      push_dt_base(48'h0);
      ver_done = ver;
    endfunction

    function void resync_word(bit [47:0] addr, bit [63:0] mem_val);
      word_rec_t r;
      bit [44:0] k;
      k = addr[47:3];
      if (!words.exists(k)) return;
      r.ver     = ver;
      r.val     = mem_val;
      r.has_alt = 1'b0;
      r.alt     = 64'h0;
      r.care    = CARE_ALL;
      words[k].recs.push_back(r);
    endfunction

    // ---- register side ------------------------------------------------------
    function void push_dt_base(bit [47:0] base);
      base_rec_t b;
      b.ver  = ver;
      b.base = base;
      dtb.push_back(b);
    endfunction

    function void set_dt_base(bit [47:0] base);
      ver++;
      push_dt_base(base);
    endfunction

    function void set_ring(bit [47:0] base, int size);
      cmd_base     = base;
      ring_cmds    = (size + 1) * 128;
      creadr_slot  = 0;
    endfunction

    function bit [47:0] dt_base_at(int v);
      for (int i = dtb.size() - 1; i >= 0; i--) begin
        if (dtb[i].ver <= v) return dtb[i].base;
      end
      return 48'h0;
    endfunction

    // ---- table words --------------------------------------------------------
    function word_rec_t word_at(bit [47:0] addr, int v);
      word_rec_t r;
      bit [44:0] k;
      k = addr[47:3];
      if (words.exists(k)) return words[k].at(v);
      r.ver     = 0;
      r.val     = 64'h0;
      r.has_alt = 1'b0;
      r.alt     = 64'h0;
      r.care    = CARE_ALL;
      return r;
    endfunction

    function word_hist word_of(bit [47:0] addr);
      bit [44:0] k;
      k = addr[47:3];
      if (!words.exists(k)) begin
        words[k] = new();
      end
      return words[k];
    endfunction

    function bit [63:0] word_latest(bit [47:0] addr);
      word_rec_t r;
      r = word_at(addr, ver);
      return r.val;
    endfunction

    function bit [47:0] dte_addr(bit [19:0] devid);
      return dt_base_at(ver) + {25'h0, devid, 3'b000};
    endfunction

    function bit [47:0] ite_addr(bit [63:0] dte, bit [15:0] eventid);
      return {dte[47:8], 8'h00} + {29'h0, eventid, 3'b000};
    endfunction

    // A write by a command at the current version. A failed write leaves
    // memory unchanged (the subordinate drops it), and the block removes its
    // cached copy, so only the old value can be seen afterwards.
    function void cmd_write(bit [47:0] addr, bit [63:0] val, bit failed, bit [63:0] care);
      word_hist  h;
      word_rec_t cur;
      word_rec_t r;
      h   = word_of(addr);
      cur = h.latest();
      r.ver = ver;
      if (failed) begin
        r.val     = cur.val;
        r.has_alt = 1'b0;
        r.alt     = 64'h0;
        r.care    = cur.care;
      end else begin
        r.val     = val;
        r.has_alt = 1'b0;
        r.alt     = 64'h0;
        r.care    = care;
      end
      h.recs.push_back(r);
    endfunction

    // The table word that a command is expected to write over AXI
    function void note_write(cmd_rec c, bit [47:0] addr, bit [63:0] val, bit [63:0] care);
      c.has_write = 1'b1;
      c.waddr     = {addr[47:3], 3'b000};
      c.wval      = val;
      c.wcare     = care;
    endfunction

    // A write by software straight into memory. The block may still hold the
    // old value in a cache until an invalidation.
    function void sw_write(bit [47:0] addr, bit [63:0] val);
      word_hist  h;
      word_rec_t cur;
      word_rec_t r;
      ver++;
      h   = word_of(addr);
      cur = h.latest();
      r.ver     = ver;
      r.val     = val;
      r.has_alt = 1'b1;
      r.alt     = cur.val;
      r.care    = CARE_ALL;
      h.recs.push_back(r);
    endfunction

    function void clear_alt(bit [44:0] k);
      word_rec_t cur;
      cur = words[k].latest();
      if (cur.has_alt) begin
        cur.ver     = ver;
        cur.has_alt = 1'b0;
        cur.alt     = 64'h0;
        words[k].recs.push_back(cur);
      end
    endfunction

    function void clear_all_alts(bit ite_only);
      bit [47:0] lo;
      bit [47:0] hi;
      lo = dt_base_at(ver);
      hi = lo + 48'h80_0000;
      foreach (words[k]) begin
        if (!(ite_only && {k, 3'b000} >= lo && {k, 3'b000} < hi)) clear_alt(k);
      end
    endfunction

    // ---- collections --------------------------------------------------------
    function coll_rec_t coll_at(bit [7:0] icid, int v);
      return colls[icid].at(v);
    endfunction

    function void coll_write(bit [7:0] icid, bit mapped, bit [6:0] target);
      coll_rec_t c;
      c.ver    = ver;
      c.mapped = mapped;
      c.target = target;
      colls[icid].recs.push_back(c);
    endfunction

    // ==========================================================================
    // MSI outcomes
    // ==========================================================================
    function void add_out(msi_rec m, bit drop, int code, bit [6:0] target, bit [15:0] intid);
      outcome_t o;
      o.drop   = drop;
      o.code   = drop ? code : 0;
      o.target = drop ? 7'h0 : target;
      o.intid  = drop ? 16'h0 : intid;
      foreach (m.outs[i]) begin
        if (m.outs[i].drop == o.drop && m.outs[i].code == o.code &&
            m.outs[i].target == o.target && m.outs[i].intid == o.intid) return;
      end
      m.outs.push_back(o);
    endfunction

    function void eval_at(msi_rec m, int v);
      word_rec_t dr;
      word_rec_t ir;
      coll_rec_t cr;
      bit [63:0] dv[$];
      bit [63:0] iv[$];
      bit [63:0] d;
      bit [63:0] e;
      bit [47:0] da;
      bit [47:0] ia;
      int        size;
      da = dt_base_at(v) + {25'h0, m.devid, 3'b000};
      dr = word_at(da, v);
      dv.push_back(dr.val);
      if (dr.has_alt) dv.push_back(dr.alt);
      foreach (dv[i]) begin
        d    = dv[i];
        size = int'(d[5:1]);
        if (!d[0]) begin
          add_out(m, 1'b1, E_UNMAPPED_DEVICE, 7'h0, 16'h0);
        end else if (size < 15 && int'(m.eventid) >= (1 << (size + 1))) begin
          add_out(m, 1'b1, E_EVENT_RANGE, 7'h0, 16'h0);
        end else begin
          ia = ite_addr(d, m.eventid);
          ir = word_at(ia, v);
          iv.delete();
          iv.push_back(ir.val);
          if (ir.has_alt) iv.push_back(ir.alt);
          foreach (iv[j]) begin
            e  = iv[j];
            cr = coll_at(e[39:32], v);
            if (!e[0]) begin
              add_out(m, 1'b1, E_UNMAPPED_EVENT, 7'h0, 16'h0);
            end else if (!cr.mapped) begin
              add_out(m, 1'b1, E_UNMAPPED_COLLECTION, 7'h0, 16'h0);
            end else begin
              add_out(m, 1'b0, 0, cr.target, e[31:16]);
            end
          end
        end
      end
    endfunction

    function void refresh(msi_rec m);
      int v0;
      if (m.outs_hi >= ver) return;
      if (m.force_code != 0) begin
        m.outs.delete();
        add_out(m, 1'b1, m.force_code, 7'h0, 16'h0);
        m.outs_hi = ver;
        return;
      end
      if (!m.parity_ok) begin
        m.outs.delete();
        add_out(m, 1'b1, E_PARITY, 7'h0, 16'h0);
        m.outs_hi = ver;
        return;
      end
      v0 = (m.outs_hi < m.ver_lo) ? m.ver_lo : m.outs_hi + 1;
      for (int v = v0; v <= ver; v++) begin
        eval_at(m, v);
      end
      m.outs_hi = ver;
    endfunction

    function bit can_message(msi_rec m, bit [6:0] target, bit [15:0] intid);
      foreach (m.outs[i]) begin
        if (!m.outs[i].drop && m.outs[i].target == target && m.outs[i].intid == intid) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit can_drop(msi_rec m);
      foreach (m.outs[i]) begin
        if (m.outs[i].drop) return 1'b1;
      end
      return 1'b0;
    endfunction

    function string outs_text(msi_rec m);
      string s;
      s = "";
      foreach (m.outs[i]) begin
        if (m.outs[i].drop) s = {s, $sformatf(" drop(%0d)", m.outs[i].code)};
        else s = {s, $sformatf(" msg(t%0d,i0x%04h)", m.outs[i].target, m.outs[i].intid)};
      end
      return s;
    endfunction

    function string msi_text(msi_rec m);
      return $sformatf("MSI #%0d dev 0x%05h ev 0x%04h taken %0d", m.id, m.devid, m.eventid, m.take_cyc);
    endfunction

    // ---- an MSI handshake at the port ----------------------------------------
    function msi_rec msi_taken(bit [19:0] devid, bit [15:0] eventid, bit parity_ok, int force_code);
      msi_rec m;
      m = new();
      m.id         = msi_seq++;
      m.devid      = devid;
      m.eventid    = eventid;
      m.parity_ok  = parity_ok;
      m.take_cyc   = now;
      m.ver_lo     = ver_done;
      m.force_code = force_code;
      m.state      = 0;
      m.outs_hi    = -1;
      waiting.push_back(m);
      interval_msis.push_back(m);
      received++;
      return m;
    endfunction

    // Only translations that see the tables of version v or later count: used
    // where the testbench knows that the command of version v is executing
    // before any message for the request can be formed.
    function void raise_floor_to(bit [19:0] devid, bit [15:0] eventid, int v);
      foreach (waiting[i]) begin
        if (waiting[i].devid == devid && waiting[i].eventid == eventid) begin
          waiting[i].ver_lo  = v;
          waiting[i].outs_hi = -1;
          waiting[i].outs.delete();
        end
      end
    endfunction

    // ---- a set-pending attributed to an MSI ----------------------------------
    function void msi_message(msg_rec g);
      int bi;
      int bn;
      bit any;
      msi_rec m;
      bi = -1;
      bn = 1 << 30;
      interval_msgs.push_back(g);
      for (int i = 0; i < waiting.size(); i++) begin
        refresh(waiting[i]);
        if (can_message(waiting[i], g.target, g.intid) && waiting[i].outs.size() < bn) begin
          bn = waiting[i].outs.size();
          bi = i;
        end
      end
      if (bi < 0) begin
        any = 1'b0;
        foreach (interval_msis[i]) begin
          if (interval_msis[i].state == 1) begin
            refresh(interval_msis[i]);
            if (can_message(interval_msis[i], g.target, g.intid)) any = 1'b1;
          end
        end
        if (!any) fail($sformatf("set-pending target %0d INTID 0x%04h tag %0d matches no MSI", g.target, g.intid, g.tag));
        return;
      end
      m = waiting[bi];
      if (strict_order && bi != 0) begin
        fail($sformatf("set-pending target %0d INTID 0x%04h out of request order (%s is older)",
                       g.target, g.intid, msi_text(waiting[0])));
      end
      waiting.delete(bi);
      m.state = 1;
      g.msi   = m;
      if (lat_on) begin
        if (int'(g.present_cyc - 1 - m.take_cyc) > lat_max) lat_max = int'(g.present_cyc - 1 - m.take_cyc);
        lat_count++;
      end
    endfunction

    // ==========================================================================
    // Commands
    // ==========================================================================
    function error_t cmd_error(cmd_rec c, int code);
      error_t e;
      e.code     = code;
      e.command  = 1'b1;
      e.opcode   = c.dw[0][7:0];
      e.devid    = c.dw[0][51:32];
      e.eventid  = c.dw[1][15:0];
      e.ids_free = 1'b0;
      if (code == E_COMMAND_FETCH) begin
        e.opcode  = 8'h0;
        e.devid   = 20'h0;
        e.eventid = 16'h0;
      end
      return e;
    endfunction

    // The effect of a command is applied when it is written to the ring:
    // commands run in ring order, so the state before it is known.
    function cmd_rec submit(bit [63:0] dw0, bit [63:0] dw1, bit [63:0] dw2, bit [63:0] dw3,
                            bit fetch_err, bit write_err);
      cmd_rec    c;
      bit [19:0] dev;
      bit [15:0] ev;
      bit [63:0] dte;
      bit [63:0] ite;
      bit [47:0] ia;
      int        size;
      coll_rec_t co;
      coll_rec_t cn;
      c = new();
      c.seq        = cmd_seq++;
      c.slot       = cwriter_slot;
      c.dw[0]      = dw0;
      c.dw[1]      = dw1;
      c.dw[2]      = dw2;
      c.dw[3]      = dw3;
      c.opcode     = dw0[7:0];
      c.err.code   = E_NONE;
      c.bound_cyc  = now;
      c.stage      = 0;
      if (cmdq.size() >= ring_cmds - 1) fail("testbench overfilled the command ring");
      cwriter_slot = (cwriter_slot + 1) % ring_cmds;
      ver++;
      c.ver = ver;
      cmdq.push_back(c);
      dev = dw0[51:32];
      ev  = dw1[15:0];
      if (fetch_err) begin
        c.err = cmd_error(c, E_COMMAND_FETCH);
        return c;
      end
      case (c.opcode)
        OP_MAPD: begin
          if (dw1[4:0] > 5'd15) begin
            c.err = cmd_error(c, E_COMMAND_OPERAND);
          end else begin
            note_write(c, dte_addr(dev), {16'h0, dw2[47:8], 2'b00, dw1[4:0], dw2[63]}, CARE_ALL);
            cmd_write(dte_addr(dev), {16'h0, dw2[47:8], 2'b00, dw1[4:0], dw2[63]}, write_err, CARE_ALL);
            clear_all_alts(1'b1);
            if (write_err) c.err = cmd_error(c, E_TABLE_ACCESS);
          end
        end
        OP_MAPTI: begin
          dte  = word_latest(dte_addr(dev));
          size = int'(dte[5:1]);
          if (dw1[47:32] < FIRST_LPI) begin
            c.err = cmd_error(c, E_COMMAND_OPERAND);
          end else if (!dte[0]) begin
            c.err = cmd_error(c, E_UNMAPPED_DEVICE);
          end else if (size < 15 && int'(ev) >= (1 << (size + 1))) begin
            c.err = cmd_error(c, E_EVENT_RANGE);
          end else begin
            note_write(c, ite_addr(dte, ev), {24'h0, dw2[7:0], dw1[47:32], 15'h0, 1'b1}, CARE_ALL);
            cmd_write(ite_addr(dte, ev), {24'h0, dw2[7:0], dw1[47:32], 15'h0, 1'b1}, write_err, CARE_ALL);
            if (write_err) c.err = cmd_error(c, E_TABLE_ACCESS);
          end
        end
        OP_MAPC: begin
          coll_write(dw2[7:0], dw2[63], dw2[22:16]);
        end
        OP_INV: begin
          dte = word_latest(dte_addr(dev));
          if (dte[0]) begin
            ia = ite_addr(dte, ev);
            if (words.exists(ia[47:3])) clear_alt(ia[47:3]);
          end
        end
        OP_INVALL: begin
          clear_all_alts(1'b0);
        end
        OP_DISCARD, OP_MOVI: begin
          dte  = word_latest(dte_addr(dev));
          size = int'(dte[5:1]);
          ia   = ite_addr(dte, ev);
          ite  = word_latest(ia);
          co   = coll_at(ite[39:32], ver);
          cn   = coll_at(dw2[7:0], ver);
          if (!dte[0]) begin
            c.err = cmd_error(c, E_UNMAPPED_DEVICE);
          end else if (size < 15 && int'(ev) >= (1 << (size + 1))) begin
            c.err = cmd_error(c, E_EVENT_RANGE);
          end else if (!ite[0]) begin
            c.err = cmd_error(c, E_UNMAPPED_EVENT);
          end else if (c.opcode == OP_DISCARD) begin
            note_write(c, ia, 64'h0, CARE_ALL);
            cmd_write(ia, 64'h0, write_err, CARE_ALL);
            if (write_err) c.err = cmd_error(c, E_TABLE_ACCESS);
            if (co.mapped && !write_err) begin
              c.exp_clear = 1'b1;
              c.target    = co.target;
              c.intid     = ite[31:16];
            end
          end else if (!co.mapped || !cn.mapped) begin
            c.err = cmd_error(c, E_UNMAPPED_COLLECTION);
          end else begin
            note_write(c, ia, {24'h0, dw2[7:0], ite[31:16], 15'h0, 1'b1}, CARE_ALL);
            cmd_write(ia, {24'h0, dw2[7:0], ite[31:16], 15'h0, 1'b1}, write_err, CARE_ALL);
            if (write_err) c.err = cmd_error(c, E_TABLE_ACCESS);
            if (co.target != cn.target && !write_err) begin
              c.exp_clear = 1'b1;
              c.exp_set   = 1'b1;
              c.target    = co.target;
              c.target2   = cn.target;
              c.intid     = ite[31:16];
            end
          end
        end
        OP_MOVALL: begin
          if (dw2[22:16] != dw3[22:16]) begin
            c.exp_moveall = 1'b1;
            c.target      = dw2[22:16];
            c.target2     = dw3[22:16];
          end
        end
        OP_SYNC: begin
          c.sync   = 1'b1;
          c.target = dw2[22:16];
        end
        default: begin
          c.err = cmd_error(c, E_UNKNOWN_COMMAND);
        end
      endcase
      return c;
    endfunction

    function void complete(cmd_rec c);
      msg_rec g;
      if (c.has_write && c.writes_seen == 0) fail($sformatf("%s completed without writing its table entry", c.describe()));
      c.completed = 1'b1;
      cmds_completed++;
      if (c.ver > ver_done) ver_done = c.ver;
      done_cmds.push_back(c);
      if (c.sync) begin
        foreach (outstanding[t]) begin
          g = outstanding[t];
          if (g.target == c.target && g.present_cyc < c.bound_cyc) begin
            fail($sformatf("%s SYNC %0d completed while tag %0d (presented %0d) was not acknowledged",
                           c.describe(), c.target, g.tag, g.present_cyc));
          end
        end
      end
      if ((c.exp_clear || c.exp_moveall) && c.stage < 2) begin
        fail($sformatf("%s completed before its %s message was acknowledged",
                       c.describe(), c.exp_moveall ? "move-all" : "clear-pending"));
      end
      if (c.exp_set && c.pending_bit && c.stage == 2) movi_wait.push_back(c);
    endfunction

    // A CREADR value read over APB, with the clk cycle in which the read began.
    function void observe_creadr(bit [31:0] v, longint start_cyc);
      int slot;
      int n;
      if ((v & ~32'h000F_FFE0) != 0) fail($sformatf("CREADR 0x%08h has bits outside [19:5]", v));
      slot = int'(v[19:5]);
      if (slot >= ring_cmds) begin
        fail($sformatf("CREADR slot %0d beyond the ring of %0d", slot, ring_cmds));
        return;
      end
      n = (slot - creadr_slot + ring_cmds) % ring_cmds;
      if (n > cmdq.size()) begin
        fail($sformatf("CREADR slot %0d passed CWRITER (read %0d, %0d queued)", slot, creadr_slot, cmdq.size()));
        n = cmdq.size();
      end
      repeat (n) begin
        complete(cmdq.pop_front());
      end
      creadr_slot = slot;
      foreach (cmdq[i]) begin
        if (cmdq[i].bound_cyc < start_cyc) cmdq[i].bound_cyc = start_cyc;
      end
    endfunction

    // ---- a table write seen on AXI ---------------------------------------------
    // Only a command that is queued or executing writes, and only its entry.
    function void table_write(bit [47:0] addr, bit [63:0] data);
      bit found;
      found = 1'b0;
      // The oldest command still waiting for its write takes it, so that two
      // queued commands writing the same entry alike are told apart.
      foreach (cmdq[i]) begin
        if (cmdq[i].has_write && cmdq[i].waddr == addr && cmdq[i].writes_seen == 0 &&
            ((data ^ cmdq[i].wval) & cmdq[i].wcare) == 64'h0) begin
          cmdq[i].writes_seen++;
          return;
        end
      end
      foreach (cmdq[i]) begin
        if (cmdq[i].has_write && cmdq[i].waddr == addr) begin
          found = 1'b1;
          if (((data ^ cmdq[i].wval) & cmdq[i].wcare) == 64'h0) begin
            cmdq[i].writes_seen++;
            return;
          end
        end
      end
      if (found) fail($sformatf("table write 0x%016h at 0x%012h matches no queued command", data, addr));
      else fail($sformatf("table write at 0x%012h, which no queued command writes", addr));
    endfunction

    // ---- memory against the tables ----------------------------------------------
    function void check_memory(ref bit [63:0] mem[bit [44:0]]);
      word_rec_t r;
      bit [63:0] m;
      foreach (words[k]) begin
        r = words[k].latest();
        m = mem.exists(k) ? mem[k] : 64'h0;
        if (((m ^ r.val) & r.care) != 64'h0) begin
          fail($sformatf("memory at 0x%012h holds 0x%016h, expected 0x%016h", {k, 3'b000}, m, r.val));
        end
      end
    endfunction

    // ==========================================================================
    // Tracker view
    // ==========================================================================
    function void msg_present(msg_rec g);
      msg_rec o;
      if (g.epoch != epoch) fail($sformatf("message tag %0d has epoch %0d, expected %0d", g.tag, g.epoch, epoch));
      if (g.tag >= tracker_entries) fail($sformatf("message tag %0d not below %0d", g.tag, tracker_entries));
      if (outstanding.exists(g.tag)) begin
        o = outstanding[g.tag];
        fail($sformatf("tag %0d issued while outstanding (presented %0d, target %0d)", g.tag, o.present_cyc, o.target));
      end else if (last_ack_cyc.exists(g.tag) && last_ack_cyc[g.tag] > now - 2) begin
        fail($sformatf("tag %0d presented at %0d before its acknowledgment at %0d had been taken",
                       g.tag, now, last_ack_cyc[g.tag]));
      end
      if (g.mtype == M_CLEAR) begin
        foreach (outstanding[t]) begin
          o = outstanding[t];
          if (o.target == g.target && o.intid == g.intid) begin
            fail($sformatf("clear-pending target %0d INTID 0x%04h sent while tag %0d for it is outstanding",
                           g.target, g.intid, o.tag));
          end
        end
      end
      if (g.mtype == M_MOVEALL) begin
        foreach (outstanding[t]) begin
          o = outstanding[t];
          if (o.target == g.target) begin
            fail($sformatf("move-all from target %0d sent while tag %0d to it is outstanding", g.target, o.tag));
          end
        end
      end
      outstanding[g.tag] = g;
      if (outstanding.num() > max_outstanding) max_outstanding = outstanding.num();
    endfunction

    function cmd_rec first_owing();
      foreach (movi_wait[i]) begin
        if (movi_wait[i].owes_message()) return movi_wait[i];
      end
      foreach (cmdq[i]) begin
        if (cmdq[i].owes_message()) return cmdq[i];
      end
      return null;
    endfunction

    function void msg_handshake(msg_rec g);
      cmd_rec c;
      g.handshaken = 1'b1;
      g.hs_cyc     = now;
      c = first_owing();
      if (g.mtype == M_CLEAR || g.mtype == M_MOVEALL) begin
        if (c == null) begin
          fail($sformatf("unexpected %s target %0d INTID 0x%04h new target %0d",
                         g.mtype == M_CLEAR ? "clear-pending" : "move-all", g.target, g.intid, g.new_target));
          return;
        end
        if (c.stage != 0) begin
          fail($sformatf("%s message before the set-pending owed by %s", g.mtype == M_CLEAR ? "clear-pending" : "move-all",
                         c.describe()));
          return;
        end
        if (g.mtype == M_CLEAR && !(c.exp_clear && g.target == c.target && g.intid == c.intid && g.new_target == 0)) begin
          fail($sformatf("clear-pending target %0d INTID 0x%04h, expected for %s target %0d INTID 0x%04h",
                         g.target, g.intid, c.describe(), c.target, c.intid));
        end
        if (g.mtype == M_MOVEALL && !(c.exp_moveall && g.target == c.target && g.new_target == c.target2 && g.intid == 0)) begin
          fail($sformatf("move-all %0d to %0d INTID 0x%04h, expected for %s %0d to %0d",
                         g.target, g.new_target, g.intid, c.describe(), c.target, c.target2));
        end
        c.stage     = 1;
        c.first_msg = g;
        g.cmd       = c;
        return;
      end
      if (g.new_target != 0) fail($sformatf("set-pending with NEW_TARGET %0d", g.new_target));
      if (c != null && c.stage == 2 && g.target == c.target2 && g.intid == c.intid) begin
        c.stage = 3;
        g.cmd   = c;
        remove_waiting_movi(c);
        return;
      end
      msi_message(g);
    endfunction

    function void remove_waiting_movi(cmd_rec c);
      int k;
      k = -1;
      for (int i = movi_wait.size() - 1; i >= 0; i--) begin
        if (movi_wait[i] == c) k = i;
      end
      if (k >= 0) movi_wait.delete(k);
    endfunction

    function void remove_stale(int tag, int ep);
      int k;
      k = -1;
      for (int i = stale.size() - 1; i >= 0; i--) begin
        if (stale[i].tag == tag && stale[i].epoch == ep) k = i;
      end
      if (k >= 0) stale.delete(k);
    endfunction

    function void ack(int tag, int ep, bit pend);
      msg_rec g;
      if (ep != epoch) begin
        stale_acks++;
        remove_stale(tag, ep);
        return;
      end
      if (!outstanding.exists(tag)) begin
        stray_acks++;
        return;
      end
      g = outstanding[tag];
      outstanding.delete(tag);
      g.acked       = 1'b1;
      g.ack_cyc     = now;
      g.ack_pending = pend;
      last_ack_cyc[tag] = now;
      if (g.cmd != null && g.cmd.stage == 1 && g.cmd.first_msg == g) begin
        g.cmd.stage       = 2;
        g.cmd.pending_bit = pend;
      end
    endfunction

    function int outstanding_to(bit [6:0] target);
      int n;
      n = 0;
      foreach (outstanding[t]) begin
        if (outstanding[t].target == target) n++;
      end
      return n;
    endfunction

    // ==========================================================================
    // Settle: every request taken has ended, so the interval is resolved
    // ==========================================================================
    function bit adj(int i, int j);
      return can_message(interval_msis[i], interval_msgs[j].target, interval_msgs[j].intid);
    endfunction

    function bit augment(int j);
      for (int i = 0; i < interval_msis.size(); i++) begin
        if (!vis[i] && adj(i, j)) begin
          vis[i] = 1'b1;
          if (mg[i] < 0 || augment(mg[i])) begin
            mg[i] = j;
            gm[j] = i;
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // frees MSI i's need for a message by passing a message along to it
    function bit free_path(int i);
      int k;
      for (int j = 0; j < interval_msgs.size(); j++) begin
        k = gm[j];
        if (k >= 0 && k != i && !vis[k] && adj(i, j)) begin
          vis[k] = 1'b1;
          if (can_drop(interval_msis[k]) || free_path(k)) begin
            if (mg[k] == j) mg[k] = -1;
            gm[j] = i;
            mg[i] = j;
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // The errors that a dropped request may have recorded
    function void drop_candidates(msi_rec m);
      error_t e;
      for (int k = 0; k < m.outs.size(); k++) begin
        if (m.outs[k].drop) begin
          e.code     = m.outs[k].code;
          e.command  = 1'b0;
          e.opcode   = 8'h0;
          e.devid    = m.devid;
          e.eventid  = m.eventid;
          e.ids_free = 1'b0;
          err_cands.push_back(e);
        end
      end
    endfunction

    function void resolve_interval();
      int  nm;
      int  ng;
      bit  ok;
      nm = interval_msis.size();
      ng = interval_msgs.size();
      foreach (interval_msis[i]) begin
        interval_msis[i].index = i;
        refresh(interval_msis[i]);
      end
      mg = new[nm];
      gm = new[ng];
      foreach (mg[i]) mg[i] = -1;
      ok = 1'b1;
      foreach (interval_msgs[j]) begin
        gm[j] = -1;
        if (interval_msgs[j].msi != null) begin
          gm[j] = interval_msgs[j].msi.index;
          mg[gm[j]] = j;
        end else begin
          ok = 1'b0;
        end
      end
      foreach (interval_msis[i]) begin
        if (mg[i] < 0 && !can_drop(interval_msis[i])) ok = 1'b0;
      end
      if (!ok && longint'(nm) * longint'(ng) <= 64'd4000000) begin
        foreach (interval_msgs[j]) begin
          if (gm[j] < 0) begin
            vis = new[nm];
            void'(augment(j));
          end
        end
        foreach (interval_msis[i]) begin
          if (mg[i] < 0 && !can_drop(interval_msis[i])) begin
            vis = new[nm];
            vis[i] = 1'b1;
            void'(free_path(i));
          end
        end
      end
      res_nx = 0;
      res_nd = 0;
      foreach (interval_msgs[j]) begin
        if (gm[j] < 0) begin
          fail($sformatf("set-pending target %0d INTID 0x%04h (presented %0d) has no MSI left to account for it",
                         interval_msgs[j].target, interval_msgs[j].intid, interval_msgs[j].present_cyc));
        end
      end
      foreach (interval_msis[i]) begin
        if (mg[i] >= 0) begin
          interval_msis[i].state = 1;
        end else begin
          interval_msis[i].state = 2;
          if (!can_drop(interval_msis[i])) begin
            fail($sformatf("%s was never delivered; allowed:%s", msi_text(interval_msis[i]), outs_text(interval_msis[i])));
          end
          err_events++;
          drop_candidates(interval_msis[i]);
        end
      end
      foreach (interval_msis[i]) begin
        if (interval_msis[i].state == 1) res_nx++;
        else res_nd++;
      end
      xlated          += res_nx;
      dropped         += res_nd;
      delivered_total += res_nx;
      dropped_total   += res_nd;
      foreach (done_cmds[i]) begin
        if (done_cmds[i].err.code != E_NONE) begin
          err_events++;
          err_cands.push_back(done_cmds[i].err);
        end
      end
      interval_msis.delete();
      interval_msgs.delete();
      waiting.delete();
      done_cmds.delete();
    endfunction

    function void check_counters(bit [31:0] recv, bit [31:0] xl, bit [31:0] dr, bit [31:0] cmds);
      if (recv != received[31:0]) fail($sformatf("CNT_RECEIVED %0d, expected %0d", recv, received[31:0]));
      if (xl != xlated[31:0]) fail($sformatf("CNT_XLATED %0d, expected %0d", xl, xlated[31:0]));
      if (dr != dropped[31:0]) fail($sformatf("CNT_DROPPED %0d, expected %0d", dr, dropped[31:0]));
      if (cmds != cmds_completed[31:0]) fail($sformatf("CNT_COMMANDS %0d, expected %0d", cmds, cmds_completed[31:0]));
      if (cmdq.size() != 0) fail($sformatf("%0d commands still queued at settle", cmdq.size()));
      foreach (movi_wait[i]) begin
        fail($sformatf("%s never sent its set-pending to target %0d", movi_wait[i].describe(), movi_wait[i].target2));
      end
      movi_wait.delete();
    endfunction

    function string err_text(error_t e);
      return $sformatf("code %0d command %0d opcode 0x%02h dev 0x%05h ev 0x%04h", e.code, e.command, e.opcode, e.devid, e.eventid);
    endfunction

    function bit err_same(error_t a, error_t b);
      if (a.code != b.code || a.command != b.command) return 1'b0;
      if (a.ids_free || b.ids_free) return 1'b1;
      return a.opcode == b.opcode && a.devid == b.devid && a.eventid == b.eventid;
    endfunction

    // Errors of the interval: the first goes to an empty record, every later
    // one sets OVERFLOW. Which of several close errors is first is free.
    function void check_err_record(bit [31:0] st, bit [31:0] dev, bit [31:0] ev);
      error_t seen;
      bit     found;
      bit     exp_valid;
      bit     exp_over;
      exp_valid = err_valid || (err_events > 0);
      exp_over  = err_overflow || (err_valid && err_events > 0) || (err_events > 1);
      if ((st & ~32'h0000_FFF7) != 0) fail($sformatf("ERR_STATUS 0x%08h has reserved bits set", st));
      if (dev[31:20] != 0 || ev[31:16] != 0) fail($sformatf("ERR_DEVICE 0x%08h or ERR_EVENT 0x%08h out of field", dev, ev));
      if (st[0] != exp_valid) fail($sformatf("ERR_STATUS.VALID %0d, expected %0d (%0d new errors)", st[0], exp_valid, err_events));
      if (st[1] != exp_over) fail($sformatf("ERR_STATUS.OVERFLOW %0d, expected %0d (%0d new errors)", st[1], exp_over, err_events));
      if (exp_valid && st[0]) begin
        seen.code     = int'(st[7:4]);
        seen.command  = st[2];
        seen.opcode   = st[15:8];
        seen.devid    = dev[19:0];
        seen.eventid  = ev[15:0];
        seen.ids_free = 1'b0;
        if (!seen.command && seen.opcode != 0) fail($sformatf("MSI error recorded with OPCODE 0x%02h", seen.opcode));
        if (err_valid) begin
          if (!err_same(seen, err_rec)) fail($sformatf("error record changed to %s from %s", err_text(seen), err_text(err_rec)));
        end else begin
          found = 1'b0;
          foreach (err_cands[i]) begin
            if (err_same(seen, err_cands[i])) found = 1'b1;
          end
          if (!found) begin
            fail($sformatf("error record %s is none of the %0d errors that occurred", err_text(seen), err_events));
            foreach (err_cands[i]) $display("  candidate %s", err_text(err_cands[i]));
          end
          err_rec = seen;
        end
      end
      err_valid    = exp_valid;
      err_overflow = exp_over;
      err_cands.delete();
      err_events = 0;
    endfunction

    function void err_clear(bit valid_bit, bit overflow_bit);
      if (valid_bit) err_valid = 1'b0;
      if (overflow_bit) err_overflow = 1'b0;
    endfunction

  endclass

endpackage
