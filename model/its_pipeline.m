-- ============================================================================
-- its_pipeline.m : translation pipeline S0 to S3, cycle by cycle
-- ============================================================================

-- One rule is the clock edge and moves every unit at once from the values at
-- the start of the cycle. The other rules are the ports between two edges:
-- an MSI, an acknowledgment and a command offered and held until taken.
-- Keys stand for (DeviceID, EventID): key 0 is (D0, E0), key 1 is (D0, E1)
-- and key 2 is (D1, E0). Both caches are one set of two ways, so INV clears
-- every translation way. Collection n targets redistributor n, and MAPC
-- toggles its valid bit.

const
  KEYS     : 3;
  DEVICES  : 2;
  NODES    : 2;
  WAYS     : 2;
  TRACKER  : 2;
  FIFO     : 2;
  REPLAY   : 2;
  MSIS     : 4;
  COMMANDS : 1;
  DELAY    : 3;
  PROGRESS : 0;
  FAULT    : 0;
  PROTOCOL : 0;

-- ---- Types -----------------------------------------------------------------

type
  key_t     : 0..KEYS-1;
  device_t  : 0..DEVICES-1;
  node_t    : 0..NODES-1;
  way_t     : 0..WAYS-1;
  tag_t     : 0..TRACKER-1;
  rindex_t  : 0..REPLAY-1;
  rcount_t  : 0..REPLAY;
  findex_t  : 0..FIFO-1;
  fcount_t  : 0..FIFO;
  open_t    : 0..REPLAY+6;
  delay_t   : 0..DELAY;
  mbudget_t : 0..MSIS;
  cbudget_t : 0..COMMANDS;

  result_t : enum { R_HIT, R_MISS, R_RANGE };

  -- live: the stage holds the request itself, not a copy of the replay head
  stage_t : record
    valid  : boolean;
    key    : key_t;
    fresh  : boolean;
    live   : boolean;
    result : result_t;
    icid   : node_t;
    tag    : tag_t;
  end;

  port_t : record
    valid : boolean;
    key   : key_t;
  end;

  ack_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  dway_t : record
    valid  : boolean;
    device : device_t;
    large  : boolean;
  end;

  tway_t : record
    valid : boolean;
    key   : key_t;
    icid  : node_t;
  end;

  entry_t : record
    busy   : boolean;
    target : node_t;
    sent   : boolean;
  end;

  message_t : record
    tag    : tag_t;
    target : node_t;
  end;

  fifo_t : record
    count : fcount_t;
    entry : array [findex_t] of message_t;
  end;

  replay_t : record
    count    : rcount_t;
    looked   : boolean;
    inflight : boolean;
    key      : array [rindex_t] of key_t;
  end;

  wstep_t : enum { W_IDLE, W_WALK, W_QUIESCE, W_READ, W_WRITE };

  walker_t : record
    step  : wstep_t;
    key   : key_t;
    stale : boolean;
  end;

  command_t : enum { C_INV, C_INVALL, C_MAPC, C_SYNC, C_MOVALL };

  cmdport_t : record
    valid   : boolean;
    command : command_t;
    node    : node_t;
  end;

  xstep_t : enum { X_IDLE, X_QUIESCE, X_SEARCH, X_INJECT, X_WAIT };

  executor_t : record
    step    : xstep_t;
    command : command_t;
    node    : node_t;
    tag     : tag_t;
  end;

  search_t : record
    target : node_t;
    stage  : boolean;
    flag   : boolean;
    count  : delay_t;
  end;

-- ---- State -----------------------------------------------------------------

var
  memory     : 0..1;

  msi_port   : port_t;
  ack_port   : ack_t;
  cmd_port   : cmdport_t;

  msi_in     : port_t;
  s0         : stage_t;
  s1         : stage_t;
  s2         : stage_t;
  s3         : stage_t;

  dcache     : array [way_t] of dway_t;
  tcache     : array [way_t] of tway_t;
  collection : array [node_t] of boolean;

  replay     : replay_t;
  walker     : walker_t;
  exec       : executor_t;
  search     : search_t;
  quiesce    : boolean;
  fill_hold  : boolean;
  exec_hold  : boolean;

  tracker    : array [tag_t] of entry_t;
  fifo       : fifo_t;
  ack_reg    : ack_t;

  msis       : mbudget_t;
  commands   : cbudget_t;
  open       : array [key_t] of open_t;
  rest       : boolean;

-- ---- Tables in memory ------------------------------------------------------

-- Memory 0 maps every key. Memory 1 maps D0 with a small ITT, so E1 is out of
-- range, and leaves D1 unmapped.
function key_device(k : key_t) : device_t;
begin
  if k = 2 then return 1; end;
  return 0;
end;

function key_high(k : key_t) : boolean;
begin
  return k = 1;
end;

function key_icid(k : key_t) : node_t;
begin
  if k = 1 then return 1; end;
  return 0;
end;

function dte_valid(d : device_t) : boolean;
begin
  return memory = 0 | d = 0;
end;

function dte_large(d : device_t) : boolean;
begin
  return memory = 0;
end;

function walk_fills(k : key_t) : boolean;
begin
  return dte_valid(key_device(k)) & (dte_large(key_device(k)) | !key_high(k));
end;

-- ---- Combinational views ---------------------------------------------------

function pipe_empty() : boolean;
begin
  return !s0.valid & !s1.valid & !s2.valid & !s3.valid;
end;

function tracker_free() : boolean;
begin
  return exists t : tag_t do !tracker[t].busy end;
end;

function lowest_free() : tag_t;
begin
  for t : tag_t do
    if !tracker[t].busy then return t; end;
  end;
  error "no free tracker entry";
end;

function tag_outstanding(t : tag_t) : boolean;
begin
  return tracker[t].busy
       | exists i : findex_t do i < fifo.count & fifo.entry[i].tag = t end
       | (ack_port.valid & ack_port.tag = t)
       | (ack_reg.valid & ack_reg.tag = t);
end;

function stall() : boolean;
begin
  if PROTOCOL = 4 & quiesce then return true; end;
  return s3.valid & (fifo.count = FIFO | !tracker_free());
end;

function tc_hit(k : key_t) : boolean;
begin
  return exists w : way_t do tcache[w].valid & tcache[w].key = k end;
end;

function tc_icid(k : key_t) : node_t;
begin
  for w : way_t do
    if tcache[w].valid & tcache[w].key = k then return tcache[w].icid; end;
  end;
  error "translation read without a hit";
end;

function dc_hit(d : device_t) : boolean;
begin
  return exists w : way_t do dcache[w].valid & dcache[w].device = d end;
end;

function dc_large(d : device_t) : boolean;
begin
  for w : way_t do
    if dcache[w].valid & dcache[w].device = d then return dcache[w].large; end;
  end;
  error "device entry read without a hit";
end;

function lookup(k : key_t) : result_t;
begin
  if tc_hit(k) then return R_HIT; end;
  if dc_hit(key_device(k)) & key_high(k) & !dc_large(key_device(k)) then
    return R_RANGE;
  end;
  return R_MISS;
end;

-- Fresh requests that can still write the replay buffer: S0 and S1, and S2
-- when it missed.
function fresh_in_flight() : rcount_t;
var n : 0..3;
begin
  n := 0;
  if s0.valid & s0.fresh then n := n + 1; end;
  if s1.valid & s1.fresh & FAULT != 3 then n := n + 1; end;
  if s2.valid & s2.fresh & s2.result = R_MISS then n := n + 1; end;
  if n > REPLAY then return REPLAY; end;
  return n;
end;

function head_due() : boolean;
begin
  return replay.count > 0 & !replay.looked
       & (!replay.inflight | PROTOCOL = 2);
end;

function idle() : boolean;
begin
  return !msi_port.valid & !msi_in.valid & pipe_empty() & replay.count = 0
       & walker.step = W_IDLE & exec.step = X_IDLE & !cmd_port.valid
       & fifo.count = 0 & !ack_port.valid & !ack_reg.valid & !quiesce
       & forall t : tag_t do !tracker[t].busy end;
end;

-- ---- Ghost bookkeeping -----------------------------------------------------

function copies(k : key_t) : open_t;
var n : open_t;
begin
  n := 0;
  if msi_in.valid then
    if msi_in.key = k then n := n + 1; end;
  end;
  if s0.valid then if s0.live & s0.key = k then n := n + 1; end; end;
  if s1.valid then if s1.live & s1.key = k then n := n + 1; end; end;
  if s2.valid then if s2.live & s2.key = k then n := n + 1; end; end;
  if s3.valid then if s3.live & s3.key = k then n := n + 1; end; end;
  for i : rindex_t do
    if i < replay.count then
      if replay.key[i] = k then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure resolve(k : key_t);
begin
  assert open[k] > 0 "request resolved that no device raised";
  open[k] := open[k] - 1;
end;

-- ---- Storage helpers -------------------------------------------------------

procedure empty_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure replay_pop();
begin
  assert replay.count > 0 "pop of an empty replay buffer";
  for i : rindex_t do
    if i + 1 < replay.count then replay.key[i] := replay.key[i + 1]; end;
  end;
  replay.count := replay.count - 1;
  undefine replay.key[replay.count];
  if PROTOCOL != 1 then replay.looked := false; end;
end;

procedure replay_push(k : key_t; start : rcount_t);
begin
  assert start < REPLAY "write to a full replay buffer";
  replay.key[replay.count] := k;
  replay.count := replay.count + 1;
end;

procedure fill_device(d : device_t; victim : way_t);
var done : boolean;
begin
  done := false;
  if FAULT != 1 then
    done := dc_hit(d);
  end;
  for w : way_t do
    if !done & !dcache[w].valid then
      done := true;
      dcache[w].valid := true;
      dcache[w].device := d;
      dcache[w].large := dte_large(d);
    end;
  end;
  if !done then
    dcache[victim].device := d;
    dcache[victim].large := dte_large(d);
  end;
end;

procedure fill_translation(k : key_t; victim : way_t);
var done : boolean;
begin
  done := false;
  if FAULT != 1 then
    done := tc_hit(k);
  end;
  for w : way_t do
    if !done & !tcache[w].valid then
      done := true;
      tcache[w].valid := true;
      tcache[w].key := k;
      tcache[w].icid := key_icid(k);
    end;
  end;
  if !done then
    tcache[victim].key := k;
    tcache[victim].icid := key_icid(k);
  end;
end;

procedure invalidate_translations();
begin
  for w : way_t do
    undefine tcache[w];
    tcache[w].valid := false;
  end;
end;

procedure exec_done();
begin
  undefine exec;
  exec.step := X_IDLE;
  exec_hold := false;
end;

procedure walk_end();
begin
  undefine walker;
  walker.step := W_IDLE;
end;

-- ---- Start state -----------------------------------------------------------

ruleset m : 0..1 do
  startstate "reset"
  begin
    memory := m;
    msi_port.valid := false;
    undefine msi_port.key;
    undefine ack_port;
    ack_port.valid := false;
    undefine cmd_port;
    cmd_port.valid := false;
    undefine msi_in;
    msi_in.valid := false;
    empty_stage(s0);
    empty_stage(s1);
    empty_stage(s2);
    empty_stage(s3);
    for w : way_t do
      undefine dcache[w];
      dcache[w].valid := false;
      undefine tcache[w];
      tcache[w].valid := false;
    end;
    for n : node_t do
      collection[n] := true;
    end;
    undefine replay;
    replay.count := 0;
    replay.looked := false;
    replay.inflight := false;
    walk_end();
    exec_done();
    undefine search.target;
    search.stage := false;
    search.flag := false;
    search.count := 0;
    quiesce := false;
    fill_hold := false;
    for t : tag_t do
      undefine tracker[t];
      tracker[t].busy := false;
    end;
    undefine fifo;
    fifo.count := 0;
    undefine ack_reg;
    ack_reg.valid := false;
    msis := MSIS;
    commands := COMMANDS;
    for k : key_t do
      open[k] := 0;
    end;
    rest := false;
  end;
end;

-- ---- Ports -----------------------------------------------------------------

ruleset k : key_t do
  rule "MSI offered"
    !msi_port.valid & msis > 0
  ==>
  begin
    msis := msis - 1;
    msi_port.valid := true;
    msi_port.key := k;
  end;
end;

ruleset t : tag_t do
  rule "acknowledgment offered"
    !ack_port.valid & tracker[t].busy & tracker[t].sent
  ==>
  begin
    ack_port.valid := true;
    ack_port.tag := t;
    tracker[t].sent := false;
  end;
end;

function command_free() : boolean;
begin
  return !cmd_port.valid & exec.step = X_IDLE & commands > 0;
end;

procedure offer(c : command_t);
begin
  commands := commands - 1;
  cmd_port.valid := true;
  cmd_port.command := c;
end;

rule "command INV offered"
  command_free()
==>
begin
  offer(C_INV);
end;

rule "command INVALL offered"
  command_free()
==>
begin
  offer(C_INVALL);
end;

ruleset n : node_t do
  rule "command MAPC offered"
    command_free()
  ==>
  begin
    offer(C_MAPC);
    cmd_port.node := n;
  end;

  rule "command SYNC offered"
    command_free()
  ==>
  begin
    offer(C_SYNC);
    cmd_port.node := n;
  end;

  rule "command MOVALL offered"
    command_free()
  ==>
  begin
    offer(C_MOVALL);
    cmd_port.node := n;
  end;
end;

-- ---- Clock edge ------------------------------------------------------------

ruleset ready : boolean; walk : 0..2; victim : way_t do
  rule "clock"
    (!ready | fifo.count > 0)
    & (walk = 0 | walker.step = W_WALK)
    & (victim = 0 | walker.step = W_WRITE)
  ==>
  var
    held     : boolean;
    empty    : boolean;
    due      : boolean;
    looked   : boolean;
    start    : rcount_t;
    head     : key_t;
    quiet    : boolean;
    matching : boolean;
    xstep    : xstep_t;
    any_free : boolean;
    early    : tag_t;
    t        : tag_t;
    next_s3  : stage_t;
    next_s2  : stage_t;
    next_s1  : stage_t;
    next_s0  : stage_t;
  begin
    -- ---- Values at the start of the cycle --------------------------------
    held := stall();
    empty := pipe_empty();
    due := head_due();
    looked := replay.looked;
    start := replay.count;
    if start > 0 then head := replay.key[0]; end;
    quiet := quiesce;
    xstep := exec.step;
    any_free := tracker_free();
    if any_free then early := lowest_free(); end;
    matching := false;
    if xstep = X_SEARCH then
      matching := exists i : tag_t do
        tracker[i].busy & tracker[i].target = search.target
      end;
    end;
    empty_stage(next_s3);
    empty_stage(next_s2);
    empty_stage(next_s1);
    empty_stage(next_s0);

    -- ---- Output FIFO: the head is the port register --------------------
    if ready then
      tracker[fifo.entry[0].tag].sent := true;
      for i : findex_t do
        if i + 1 < fifo.count then fifo.entry[i] := fifo.entry[i + 1]; end;
      end;
      fifo.count := fifo.count - 1;
      undefine fifo.entry[fifo.count];
    end;

    if held then
      next_s3 := s3;
      next_s2 := s2;
      next_s1 := s1;
      next_s0 := s0;
    else
      -- ---- S3: tracker pick and message ---------------------------------
      if s3.valid then
        if FAULT = 2 & !isundefined(s3.tag) then
          t := s3.tag;
        else
          t := lowest_free();
        end;
        assert !tag_outstanding(t) "tracker tag issued while outstanding";
        assert collection[s3.icid]
          "set-pending through an unmapped collection";
        assert s3.live "message for a copy of the replay head";
        tracker[t].busy := true;
        tracker[t].target := s3.icid;
        tracker[t].sent := false;
        fifo.entry[fifo.count].tag := t;
        fifo.entry[fifo.count].target := s3.icid;
        fifo.count := fifo.count + 1;
        resolve(s3.key);
      end;

      -- ---- S2: collection valid bit, replay write or pop ---------------
      if s2.valid then
        if !s2.fresh then replay.inflight := false; end;
        if s2.result = R_MISS then
          if s2.fresh then
            replay_push(s2.key, start);
          else
            replay.looked := true;
          end;
        elsif s2.result = R_HIT & collection[s2.icid] then
          next_s3 := s2;
          next_s3.live := true;
          undefine next_s3.result;
          if FAULT = 2 & any_free then
            next_s3.tag := early;
          end;
          if !s2.fresh then replay_pop(); end;
        else
          resolve(s2.key);
          if !s2.fresh then replay_pop(); end;
        end;
      end;

      -- ---- S1: tag compare and way select --------------------------------
      if s1.valid then
        next_s2 := s1;
        next_s2.result := lookup(s1.key);
        if next_s2.result = R_HIT then
          next_s2.icid := tc_icid(s1.key);
          assert next_s2.icid = key_icid(s1.key)
            "translation differs from memory";
        end;
      end;

      -- ---- S0: index and address to the macros ---------------------------
      next_s1 := s0;

      -- ---- Admission -------------------------------------------------------
      if !quiet then
        if due then
          next_s0.valid := true;
          next_s0.key := head;
          next_s0.fresh := false;
          next_s0.live := false;
          replay.inflight := true;
        elsif msi_in.valid & REPLAY - start > fresh_in_flight() then
          next_s0.valid := true;
          next_s0.key := msi_in.key;
          next_s0.fresh := true;
          next_s0.live := true;
          undefine msi_in;
          msi_in.valid := false;
        end;
      end;
    end;

    -- ---- MSI input register ----------------------------------------------
    if !msi_in.valid & msi_port.valid then
      msi_in := msi_port;
      open[msi_port.key] := open[msi_port.key] + 1;
      undefine msi_port;
      msi_port.valid := false;
    end;

    -- ---- Walker ------------------------------------------------------------
    switch walker.step
    case W_IDLE:
      if start > 0 & looked then
        assert !tc_hit(head) "walk of a miss that a fill already covers";
        walker.step := W_WALK;
        walker.key := head;
        walker.stale := false;
      end;
    case W_WALK:
      if walk != 0 & walker.stale then
        walk_end();
      elsif walk = 1 & walk_fills(walker.key) then
        walker.step := W_QUIESCE;
        fill_hold := true;
      elsif walk != 0 then
        assert start > 0 & head = walker.key
          "walk result for an entry that is not the head";
        resolve(walker.key);
        replay_pop();
        walk_end();
      end;
    case W_QUIESCE:
      if walker.stale then
        walk_end();
        fill_hold := false;
      elsif empty & quiet then
        walker.step := W_READ;
      end;
    case W_READ:
      walker.step := W_WRITE;
    case W_WRITE:
      assert empty & quiet "fill while the pipeline holds a request";
      fill_device(key_device(walker.key), victim);
      fill_translation(walker.key, victim);
      replay.looked := false;
      fill_hold := false;
      walk_end();
    end;

    -- ---- Executor --------------------------------------------------------
    switch xstep
    case X_IDLE:
      if cmd_port.valid then
        exec.step := X_QUIESCE;
        exec.command := cmd_port.command;
        if cmd_port.command != C_INV & cmd_port.command != C_INVALL then
          exec.node := cmd_port.node;
        end;
        exec_hold := true;
        if PROTOCOL = 3
           & (cmd_port.command = C_SYNC | cmd_port.command = C_MOVALL) then
          search.target := cmd_port.node;
          search.count := 0;
          exec.step := X_SEARCH;
        end;
        if (cmd_port.command = C_INV | cmd_port.command = C_INVALL)
           & walker.step != W_IDLE then
          walker.stale := true;
        end;
        undefine cmd_port;
        cmd_port.valid := false;
      end;
    case X_QUIESCE:
      if exec.command = C_SYNC | exec.command = C_MOVALL then
        if quiet then
          search.target := exec.node;
          search.count := 0;
          exec.step := X_SEARCH;
        end;
      elsif empty & quiet then
        switch exec.command
        case C_INV:
          invalidate_translations();
        case C_INVALL:
          invalidate_translations();
          for w : way_t do
            undefine dcache[w];
            dcache[w].valid := false;
          end;
        case C_MAPC:
          collection[exec.node] := !collection[exec.node];
        else
          error "table write for a command that has none";
        end;
        exec_done();
      end;
    case X_SEARCH:
      if search.count = DELAY & !search.flag then
        assert !matching & !s0.valid & !s1.valid & !s2.valid & !s3.valid
          & !exists i : findex_t do
              i < fifo.count & fifo.entry[i].target = exec.node end
          "drained flag shows drained with a message outstanding";
        if exec.command = C_SYNC then
          exec_done();
        else
          exec.step := X_INJECT;
        end;
      end;
    case X_INJECT:
      if empty & tracker_free() & fifo.count < FIFO then
        t := lowest_free();
        assert !tag_outstanding(t) "tracker tag issued while outstanding";
        tracker[t].busy := true;
        tracker[t].target := exec.node;
        tracker[t].sent := false;
        fifo.entry[fifo.count].tag := t;
        fifo.entry[fifo.count].target := exec.node;
        fifo.count := fifo.count + 1;
        exec.tag := t;
        exec.step := X_WAIT;
      end;
    case X_WAIT:
      if ack_reg.valid then
        if ack_reg.tag = exec.tag then exec_done(); end;
      end;
    end;

    -- ---- Drained flag: two register stages and its valid bit ------------
    if xstep = X_SEARCH then
      search.flag := search.stage;
      search.stage := matching;
      if s3.valid then
        search.count := 0;
      elsif search.count < DELAY then
        search.count := search.count + 1;
      end;
    end;

    -- ---- Acknowledgment: registered, then clears the entry ---------------
    if ack_reg.valid then
      t := ack_reg.tag;
      assert tracker[t].busy "acknowledgment for a free tracker entry";
      undefine tracker[t];
      tracker[t].busy := false;
    end;
    ack_reg := ack_port;
    undefine ack_port;
    ack_port.valid := false;

    -- ---- Registered quiesce request --------------------------------------
    quiesce := fill_hold | exec_hold;

    s3 := next_s3;
    s2 := next_s2;
    s1 := next_s1;
    s0 := next_s0;
  end;
end;

-- ---- Rest ------------------------------------------------------------------

rule "rest"
  idle() & msis = 0 & commands = 0
==>
begin
  rest := !rest;
end;

-- ---- Properties ------------------------------------------------------------

invariant "no request lost or duplicated"
  forall k : key_t do open[k] = copies(k) end;

invariant "no set holds one device in two valid ways"
  forall v : way_t do forall w : way_t do
    (v != w & dcache[v].valid & dcache[w].valid)
      -> dcache[v].device != dcache[w].device
  end end;

invariant "no set holds one translation in two valid ways"
  forall v : way_t do forall w : way_t do
    (v != w & tcache[v].valid & tcache[w].valid)
      -> tcache[v].key != tcache[w].key
  end end;

invariant "at most one copy of the replay head in flight"
  !((s0.valid & !s0.fresh) & (s1.valid & !s1.fresh))
  & !((s0.valid & !s0.fresh) & (s2.valid & !s2.fresh))
  & !((s1.valid & !s1.fresh) & (s2.valid & !s2.fresh));

cover "a later MSI of a device overtakes a replayed one"
  s3.valid & s3.fresh
  & exists i : rindex_t do
      i < replay.count & key_device(replay.key[i]) = key_device(s3.key)
    end;

liveness "every request and command completes"
  idle() | PROGRESS = 0;
