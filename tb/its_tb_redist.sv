// ============================================================================
// its_tb_redist.sv : redistributor model of the testbench
// ============================================================================

module its_tb_redist
  import its_model_pkg::*;
  import its_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        msg_valid,
  output logic        msg_ready,
  input  logic [63:0] msg_data,
  output logic        ack_valid,
  input  logic        ack_ready,
  output logic [15:0] ack_data
);

  // ---- state ----------------------------------------------------------------
  msg_rec     cur;
  bit [63:0]  cur_data;
  ack_entry   acks[$];
  ack_entry   driving;
  bit         stray;

  initial begin
    msg_ready = 1'b0;
    ack_valid = 1'b0;
    ack_data  = 16'h0;
  end

  // ---- pending state of the redistributors ----------------------------------
  function automatic bit pending(bit [6:0] target, bit [15:0] intid);
    return pend_state.exists({target, intid});
  endfunction

  function automatic void set_pending(bit [6:0] target, bit [15:0] intid);
    pend_state[{target, intid}] = 1'b1;
  endfunction

  // Software services the interrupt at the redistributor.
  function automatic void service(bit [6:0] target, bit [15:0] intid);
    if (pend_state.exists({target, intid})) pend_state.delete({target, intid});
  endfunction

  function automatic void move_all(bit [6:0] from, bit [6:0] to);
    bit [22:0] keys[$];
    foreach (pend_state[k]) begin
      if (k[22:16] == from) keys.push_back(k);
    end
    foreach (keys[i]) begin
      pend_state.delete(keys[i]);
      pend_state[{to, keys[i][15:0]}] = 1'b1;
    end
  endfunction

  function automatic int pending_count(bit [6:0] target);
    int n;
    n = 0;
    foreach (pend_state[k]) begin
      if (k[22:16] == target) n++;
    end
    return n;
  endfunction

  // ---- acknowledgments ------------------------------------------------------
  function automatic int acks_waiting();
    return acks.size() + (driving != null ? 1 : 0);
  endfunction

  // Acknowledgments of messages from before a core reset: some return inside
  // the window after the reset, the others long after it. The lowest tags,
  // which new messages take first, are all late.
  function automatic void reschedule_after_reset(int early_hi, int late_lo, int late_hi);
    foreach (acks[i]) begin
      if (i % 2 == 0 && acks[i].tag >= 8) acks[i].due = cyc + longint'(urange(4, early_hi));
      else acks[i].due = cyc + longint'(urange(late_lo, late_hi));
    end
  endfunction

  function automatic int old_low_tag_acks();
    int count;
    count = 0;
    foreach (acks[i]) begin
      if (acks[i].epoch != model.epoch && acks[i].tag < 8) count++;
    end
    return count;
  endfunction

  function automatic bit old_ack_of_tag(int tag);
    foreach (acks[i]) begin
      if (acks[i].epoch != model.epoch && acks[i].tag == tag) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic ack_entry pick_ack();
    int       ok[$];
    int       k;
    ack_entry a;
    a = null;
    foreach (acks[i]) begin
      if (acks[i].due <= cyc + 1 && !(ack_hold[acks[i].target] && !(ack_hold_current_epoch && acks[i].epoch != model.epoch))
          && !(ack_hold_old_low_tags && acks[i].epoch != model.epoch && acks[i].tag < 8)
          && !(ack_hold_tag[acks[i].tag] && acks[i].epoch == model.epoch)) begin
        ok.push_back(i);
      end
    end
    if (ok.size() > 0) begin
      k = ok[rnd() % ok.size()];
      if (!ack_random_order) begin
        k = ok[0];
        foreach (ok[j]) begin
          if (acks[ok[j]].due < acks[k].due) k = ok[j];
        end
      end
      a = acks[k];
      acks.delete(k);
    end
    return a;
  endfunction

  // An acknowledgment that answers no message: another epoch, or a tag
  // above the tracker. The block must drop it.
  function automatic ack_entry stray_ack();
    ack_entry a;
    a = new();
    a.due  = cyc + 1;
    a.pend = chance(50);
    if (chance(50)) begin
      a.epoch = (model.epoch + int'(urange(1, 15))) % 16;
      a.tag   = int'(rnd() % 128);
    end else begin
      a.epoch = model.epoch;
      a.tag   = int'(urange(model.tracker_entries, 127));
    end
    return a;
  endfunction

  // ---- a message taken by the redistributor ---------------------------------
  function automatic void take(msg_rec g);
    ack_entry a;
    a = new();
    a.tag    = g.tag;
    a.epoch  = g.epoch;
    a.target = g.target;
    a.pend   = 1'b0;
    case (g.mtype)
      M_SET: begin
        set_pending(g.target, g.intid);
      end
      M_CLEAR: begin
        a.pend = pending(g.target, g.intid);
        service(g.target, g.intid);
      end
      M_MOVEALL: begin
        move_all(g.target, g.new_target);
      end
      default: begin
      end
    endcase
    a.due = cyc + longint'(urange(ack_lat_lo, ack_lat_hi));
    acks.push_back(a);
    if (trace) note($sformatf("message type %0d target %0d INTID 0x%04h tag %0d taken", g.mtype, g.target, g.intid, g.tag));
  endfunction

  function automatic msg_rec decode(bit [63:0] d);
    msg_rec g;
    g = new();
    g.id          = model.msg_seq++;
    g.intid       = d[15:0];
    g.target      = d[22:16];
    g.new_target  = d[29:23];
    g.tag         = int'(d[36:30]);
    g.mtype       = int'(d[38:37]);
    g.epoch       = int'(d[42:39]);
    g.present_cyc = cyc;
    if (d[63:43] != 21'h0) fail($sformatf("message 0x%016h has reserved bits set", d));
    if (g.mtype == 3) fail($sformatf("message 0x%016h has TYPE 3", d));
    return g;
  endfunction

  // ---- one clock edge -------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      cur = null;
      msg_ready <= 1'b0;
    end else begin

      // acknowledgment taken at this edge
      if (ack_valid && ack_ready) begin
        if (driving != null) begin
          if (trace) note($sformatf("ack tag %0d epoch %0d pending %0d", driving.tag, driving.epoch, driving.pend));
          model.ack(driving.tag, driving.epoch, driving.pend);
          ack_hs_total++;
          if (cyc > driving.due) ack_late_total++;
        end
        driving = null;
      end

      // message presented or taken at this edge
      if (msg_valid) begin
        if (cur == null) begin
          cur      = decode(msg_data);
          cur_data = msg_data;
          model.msg_present(cur);
        end else if (msg_data != cur_data) begin
          fail($sformatf("message changed from 0x%016h to 0x%016h before its transfer", cur_data, msg_data));
        end
        if (msg_ready) begin
          take(cur);
          model.msg_handshake(cur);
          msg_hs_total++;
          cur = null;
        end
      end else if (cur != null) begin
        fail($sformatf("message 0x%016h withdrawn before its transfer", cur_data));
        cur = null;
      end

      msg_ready <= chance(rd_ready_pct);
    end

    // The redistributors are not reset with the block, so a presented
    // acknowledgment stays until it is taken.
    if (!(ack_valid && !(ack_ready && rst_n))) begin
      stray = chance(2) && ack_stray && rst_n;
      if (driving == null) driving = pick_ack();
      if (driving == null) begin
        if (stray) driving = stray_ack();
      end
      if (driving != null) begin
        ack_valid <= 1'b1;
        ack_data  <= {4'h0, 4'(driving.epoch), driving.pend, 7'(driving.tag)};
      end else begin
        ack_valid <= 1'b0;
      end
    end
  end

endmodule
