// ============================================================================
// its_tb_pkg.sv : shared state of the ITS testbench
// ============================================================================

package its_tb_pkg;

  import its_model_pkg::*;

  // ---- run state ------------------------------------------------------------
  its_model  model;
  longint    cyc;
  bit        trace;

  // ---- pseudo-random numbers ------------------------------------------------
  bit [63:0] rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed(int unsigned s);
    rng = 64'h9E37_79B9_7F4A_7C15 ^ {s, ~s};
    repeat (8) begin
      rng ^= rng << 13;
      rng ^= rng >> 7;
      rng ^= rng << 17;
    end
  endfunction

  function automatic int unsigned rnd();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0] ^ rng[63:32];
  endfunction

  // Functions of the testbench have one exit at their end: the simulator's
  // optimiser has lost assignments next to inlined early returns.
  function automatic int unsigned urange(int unsigned lo, int unsigned hi);
    int unsigned r;
    r = rnd();
    if (hi > lo) r = lo + r % (hi - lo + 1);
    else r = lo;
    return r;
  endfunction

  function automatic bit chance(int pct);
    int unsigned r;
    r = rnd() % 100;
    return int'(r) < pct;
  endfunction

  function automatic bit [63:0] rnd64();
    return {rnd(), rnd()};
  endfunction

  function automatic void fail(string s);
    model.fail(s);
  endfunction

  function automatic void note(string s);
    $display("[%0d] %s", cyc, s);
  endfunction

  // ---- memory behind the AXI subordinate ------------------------------------
  bit [63:0] mem[bit [44:0]];

  function automatic bit [63:0] mem_get(bit [47:0] a);
    bit [63:0] v;
    v = 64'h0;
    if (mem.exists(a[47:3])) v = mem[a[47:3]];
    return v;
  endfunction

  function automatic void mem_put(bit [47:0] a, bit [63:0] v);
    mem[a[47:3]] = v;
  endfunction

  // ---- AXI subordinate settings ---------------------------------------------
  int        axi_ar_ready_pct = 100;
  int        axi_aw_ready_pct = 100;
  int        axi_w_ready_pct  = 100;
  int        axi_cmd_lat_lo   = 4;
  int        axi_cmd_lat_hi   = 10;
  int        axi_tbl_lat_lo   = 4;
  int        axi_tbl_lat_hi   = 10;
  int        axi_b_lat_lo     = 2;
  int        axi_b_lat_hi     = 6;
  int        axi_r_gap_pct    = 0;
  bit        axi_reorder      = 1'b0;
  bit        axi_stray        = 1'b0;
  bit [1:0]  axi_rd_err[bit [44:0]];
  bit [1:0]  axi_wr_err[bit [44:0]];
  bit        axi_hold[bit [44:0]];

  // ---- AXI observations -----------------------------------------------------
  longint    axi_tbl_ar_cyc[bit [44:0]];
  int        axi_tbl_ar_count[bit [44:0]];
  longint    axi_cmd_slot_cyc[int];
  longint    axi_tbl_reads;
  longint    axi_tbl_writes;
  longint    axi_cmd_reads;
  bit [47:0] ring_base;
  int        ring_slots = 128;

  // ---- redistributor settings -----------------------------------------------
  int        rd_ready_pct     = 100;
  int        ack_lat_lo       = 60;
  int        ack_lat_hi       = 60;
  bit        ack_random_order = 1'b0;
  bit        ack_hold[128];
  bit        ack_hold_tag[128] = '{default: 1'b0};
  bit        ack_hold_current_epoch;
  bit        ack_hold_old_low_tags;
  bit        ack_stray;

  // ---- redistributor observations -------------------------------------------
  bit        pend_state[bit [22:0]];
  longint    msg_hs_total;
  longint    ack_hs_total;
  longint    ack_late_total;

  // ---- MSI driver -----------------------------------------------------------
  typedef struct {
    bit [19:0] devid;
    bit [15:0] eventid;
    bit        bad_parity;
    int        force_code;
  } msi_req_t;

  msi_req_t  msi_q[$];
  bit        msi_presenting;
  bit        msi_pause;
  int        msi_gap_lo;
  int        msi_gap_hi;
  longint    msi_taken_total;

  function automatic void msi_push(bit [19:0] devid, bit [15:0] eventid, bit bad_parity = 1'b0, int force_code = 0);
    msi_req_t r;
    r.devid      = devid;
    r.eventid    = eventid;
    r.bad_parity = bad_parity;
    r.force_code = force_code;
    msi_q.push_back(r);
  endfunction

  function automatic bit msi_idle();
    return msi_q.size() == 0 && !msi_presenting;
  endfunction

  // ---- records of the subordinates ------------------------------------------
  class axi_read;
    bit [3:0]   id;
    bit [47:0]  addr;
    bit [44:0]  key;
    bit         table_access;
    int         beats;
    int         beat;
    longint     due;
    bit [127:0] data[$];
    bit [1:0]   resp[$];
  endclass

  typedef struct packed {
    bit [3:0]  id;
    bit [47:0] addr;
  } axi_aw_t;

  typedef struct packed {
    bit [127:0] data;
    bit [15:0]  strb;
    bit         last;
  } axi_w_t;

  typedef struct packed {
    bit [3:0] id;
    bit [1:0] resp;
    longint   due;
  } axi_b_t;

  class ack_entry;
    int       tag;
    int       epoch;
    bit       pend;
    bit [6:0] target;
    longint   due;
  endclass

endpackage
