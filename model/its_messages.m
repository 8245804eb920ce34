-- ============================================================================
-- its_messages.m : message protocol between the ITS units
-- ============================================================================

-- Each device has one event, and its INTID stands for the pair. The DTE size
-- decides whether that event is in range, and a MAPD that maps a device
-- installs a fresh ITT. Collection n targets redistributor n, so MAPC maps or
-- unmaps a collection. A lookup runs S0 to S3 in one step, because no table
-- may change while a request is in the pipeline. A unit that gets a message
-- its state does not expect stops the run with an error.

const
  DEVICES     : 2;
  NODES       : 2;
  TRACKER     : 2;
  REPLAY      : 2;
  EPOCHS      : 2;
  COMMANDS    : 2;
  MSIS        : 3;
  RESETS      : 1;
  NET         : 4;
  PROGRESS    : 1;
  RESET_DRAIN : 0;
  FAULT       : 0;
  PROTOCOL    : 0;

-- ---- Types -----------------------------------------------------------------

type
  device_t  : scalarset(DEVICES);
  node_t    : scalarset(NODES);
  coll_t    : node_t;
  redist_t  : node_t;
  slot_t    : scalarset(NET);
  tag_t     : 0..TRACKER-1;
  epoch_t   : 0..EPOCHS-1;
  rindex_t  : 0..REPLAY-1;
  rcount_t  : 0..REPLAY;
  open_t    : 0..REPLAY+2;
  cbudget_t : 0..COMMANDS;
  mbudget_t : 0..MSIS;
  rbudget_t : 0..RESETS;

  outcome_t : enum { SET_PENDING, UNMAPPED_DEVICE, EVENT_RANGE, UNMAPPED_EVENT,
                     UNMAPPED_COLLECTION, TABLE_ACCESS_ERROR };

  dte_t : record
    valid : boolean;
    large : boolean;
  end;

  ite_t : record
    valid : boolean;
    icid  : coll_t;
  end;

  request_t : record
    valid  : boolean;
    device : device_t;
  end;

  replay_t : record
    count  : rcount_t;
    looked : boolean;
    device : array [rindex_t] of device_t;
  end;

  wstep_t : enum { W_IDLE, W_FILL };

  walker_t : record
    step   : wstep_t;
    device : device_t;
    stale  : boolean;
    large  : boolean;
    icid   : coll_t;
  end;

  command_t : enum { C_MAPD, C_MAPTI, C_MAPC, C_INV, C_INVALL, C_DISCARD,
                     C_MOVI, C_MOVALL, C_SYNC };

  xstep_t : enum { X_IDLE, X_QUIESCE, X_SEARCH, X_SEND_CLEAR, X_WAIT_CLEAR,
                   X_SEND_SET, X_SEND_MOVEALL, X_WAIT_MOVEALL };

  executor_t : record
    step    : xstep_t;
    command : command_t;
    device  : device_t;
    icid    : coll_t;
    valid   : boolean;
    large   : boolean;
    source  : redist_t;
    dest    : redist_t;
    tag     : tag_t;
    pending : boolean;
  end;

  search_t : record
    target : redist_t;
    intid  : device_t;
    any    : boolean;
    valid  : boolean;
    flag   : boolean;
  end;

  entry_t : record
    busy   : boolean;
    target : redist_t;
    intid  : device_t;
    any    : boolean;
  end;

  kind_t : enum { MSG_SET, MSG_CLEAR, MSG_MOVEALL };

  message_t : record
    live    : boolean;
    acked   : boolean;
    kind    : kind_t;
    target  : redist_t;
    dest    : redist_t;
    intid   : device_t;
    tag     : tag_t;
    epoch   : epoch_t;
    pending : boolean;
  end;

-- ---- State -----------------------------------------------------------------

var
  dte        : array [device_t] of dte_t;
  ite        : array [device_t] of ite_t;
  mapped     : array [coll_t] of boolean;

  dcache     : array [device_t] of dte_t;
  tcache     : array [device_t] of ite_t;
  collection : array [coll_t] of boolean;

  msi        : request_t;
  replay     : replay_t;
  walker     : walker_t;
  exec       : executor_t;
  search     : search_t;
  tracker    : array [tag_t] of entry_t;
  net        : array [slot_t] of message_t;
  pending    : array [redist_t] of array [device_t] of boolean;

  epoch      : epoch_t;
  window     : boolean;

  commands   : cbudget_t;
  msis       : mbudget_t;
  resets     : rbudget_t;
  rest       : boolean;

  open       : array [device_t] of open_t;

-- ---- Tables ----------------------------------------------------------------

function truth(d : device_t) : outcome_t;
begin
  if !dte[d].valid then return UNMAPPED_DEVICE; end;
  if !dte[d].large then return EVENT_RANGE; end;
  if !ite[d].valid then return UNMAPPED_EVENT; end;
  if !mapped[ite[d].icid] then return UNMAPPED_COLLECTION; end;
  return SET_PENDING;
end;

function walker_command(c : command_t) : boolean;
begin
  return c = C_MAPD | c = C_MAPTI | c = C_DISCARD | c = C_MOVI;
end;

function marks_stale(c : command_t) : boolean;
begin
  return c = C_MAPD | c = C_MAPTI | c = C_DISCARD | c = C_MOVI
       | c = C_INV | c = C_INVALL;
end;

-- ---- Pipeline and tracker --------------------------------------------------

function quiesced() : boolean;
begin
  return exec.step != X_IDLE | walker.step = W_FILL;
end;

function head_due() : boolean;
begin
  return replay.count > 0 & !replay.looked;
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

function matches_now() : boolean;
begin
  return exists t : tag_t do
    tracker[t].busy & tracker[t].target = search.target
    & (search.any | (!tracker[t].any & tracker[t].intid = search.intid))
  end;
end;

-- ---- Network ---------------------------------------------------------------

function outstanding(r : redist_t) : boolean;
begin
  return exists s : slot_t do
    net[s].live & net[s].target = r
    & (net[s].epoch = epoch | (RESET_DRAIN = 1 & !net[s].acked))
  end;
end;

function set_in_flight(r : redist_t; x : device_t) : boolean;
begin
  return exists s : slot_t do
    net[s].live & !net[s].acked & net[s].epoch = epoch
    & net[s].kind = MSG_SET & net[s].target = r & net[s].intid = x
  end;
end;

function tag_in_flight(t : tag_t) : boolean;
begin
  return exists s : slot_t do
    net[s].live & net[s].epoch = epoch & net[s].tag = t
  end;
end;

function idle() : boolean;
begin
  return !msi.valid & replay.count = 0 & walker.step = W_IDLE
       & exec.step = X_IDLE & !window
       & forall s : slot_t do !net[s].live end;
end;

-- ---- Ghost bookkeeping -----------------------------------------------------

function copies(d : device_t) : open_t;
var n : open_t;
begin
  n := 0;
  if msi.valid then
    if msi.device = d then n := n + 1; end;
  end;
  for i : rindex_t do
    if i < replay.count then
      if replay.device[i] = d then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure resolve(d : device_t; o : outcome_t);
begin
  assert open[d] > 0 "request resolved that no device raised";
  open[d] := open[d] - 1;
  if o != TABLE_ACCESS_ERROR then
    assert o = truth(d) "outcome differs from the mapping in force";
  end;
end;

-- ---- Replay buffer ---------------------------------------------------------

procedure replay_push(d : device_t);
begin
  assert replay.count < REPLAY "write to a full replay buffer";
  replay.device[replay.count] := d;
  replay.count := replay.count + 1;
end;

procedure replay_pop();
begin
  assert replay.count > 0 "pop of an empty replay buffer";
  for i : rindex_t do
    if i + 1 < replay.count then
      replay.device[i] := replay.device[i + 1];
    end;
  end;
  replay.count := replay.count - 1;
  undefine replay.device[replay.count];
  if PROTOCOL != 1 then
    replay.looked := false;
  end;
end;

procedure replay_reset();
begin
  undefine replay;
  replay.count := 0;
  replay.looked := false;
end;

-- ---- Units at rest ---------------------------------------------------------

procedure msi_empty();
begin
  undefine msi;
  msi.valid := false;
end;

procedure walk_end();
begin
  undefine walker;
  walker.step := W_IDLE;
end;

procedure exec_done();
begin
  undefine exec;
  exec.step := X_IDLE;
  undefine search.target;
  undefine search.intid;
  undefine search.any;
  search.valid := false;
end;

procedure tracker_reset();
begin
  for t : tag_t do
    undefine tracker[t];
    tracker[t].busy := false;
  end;
end;

procedure release_slot(s : slot_t);
begin
  undefine net[s];
  net[s].live := false;
end;

procedure invalidate_device(d : device_t);
begin
  undefine dcache[d];
  dcache[d].valid := false;
end;

procedure invalidate_translation(d : device_t);
begin
  undefine tcache[d];
  tcache[d].valid := false;
end;

procedure invalidate_all();
begin
  for d : device_t do
    invalidate_device(d);
    invalidate_translation(d);
  end;
end;

-- ---- Messages --------------------------------------------------------------

-- The caller fills in the INTID (set, clear) or the new target (move-all).
procedure send(k : kind_t; r : redist_t; var t : tag_t; var slot : slot_t);
var found : boolean;
begin
  assert !window "message sent inside the reset window";
  t := lowest_free();
  assert !tag_in_flight(t) "tracker tag issued while outstanding";
  tracker[t].busy := true;
  tracker[t].target := r;
  tracker[t].any := k = MSG_MOVEALL;

  found := false;
  for s : slot_t do
    if !found & !net[s].live then
      found := true;
      slot := s;
    end;
  end;
  assert found "message network full";
  net[slot].live := true;
  net[slot].acked := false;
  net[slot].kind := k;
  net[slot].target := r;
  net[slot].tag := t;
  net[slot].epoch := epoch;
end;

procedure send_intid(k : kind_t; r : redist_t; x : device_t; var t : tag_t);
var slot : slot_t;
begin
  send(k, r, t, slot);
  tracker[t].intid := x;
  net[slot].intid := x;
end;

procedure load_search(r : redist_t);
begin
  search.target := r;
  search.any := true;
  search.valid := false;
  exec.step := X_SEARCH;
end;

procedure load_search_intid(r : redist_t; x : device_t);
begin
  load_search(r);
  search.any := false;
  search.intid := x;
end;

-- ---- Start state -----------------------------------------------------------

-- Device n is mapped with its event in range and translated to collection n,
-- and every collection is mapped.
startstate "configured"
begin
  for d : device_t do
    dte[d].valid := true;
    dte[d].large := true;
    ite[d].valid := true;
    open[d] := 0;
  end;
  for c : coll_t do
    mapped[c] := true;
    collection[c] := true;
  end;
  for d : device_t do
    for c : coll_t do
      if d = c then ite[d].icid := c; end;
    end;
  end;
  invalidate_all();

  msi_empty();
  replay_reset();
  walk_end();
  exec_done();
  search.flag := false;
  tracker_reset();
  for s : slot_t do
    release_slot(s);
  end;
  for r : redist_t do
    for d : device_t do
      pending[r][d] := false;
    end;
  end;

  epoch := 0;
  window := false;
  commands := COMMANDS;
  msis := MSIS;
  resets := RESETS;
  rest := false;
end;

-- ---- MSI input -------------------------------------------------------------

ruleset d : device_t do
  rule "device raises MSI"
    !msi.valid & !window & msis > 0
  ==>
  begin
    msis := msis - 1;
    msi.valid := true;
    msi.device := d;
    open[d] := open[d] + 1;
  end;
end;

-- ---- Pipeline: S0 to S3 ---------------------------------------------------

function lookup_stalls(d : device_t) : boolean;
begin
  if !tcache[d].valid then return false; end;
  if !collection[tcache[d].icid] then return false; end;
  return !tracker_free();
end;

procedure lookup(d : device_t; head : boolean);
var c : coll_t; t : tag_t; r : redist_t;
begin
  assert exec.step = X_IDLE & walker.step != W_FILL
    "lookup while the tables are being written";

  if tcache[d].valid then
    c := tcache[d].icid;
    if collection[c] then
      r := c;
      send_intid(MSG_SET, r, d, t);
      resolve(d, SET_PENDING);
      assert r = ite[d].icid "set-pending sent to a stale target";
    else
      resolve(d, UNMAPPED_COLLECTION);
    end;
    if head then replay_pop(); end;
  elsif dcache[d].valid & !dcache[d].large then
    resolve(d, EVENT_RANGE);
    if head then replay_pop(); end;
  elsif head then
    replay.looked := true;
  else
    replay_push(d);
  end;
end;

rule "S0 admits replay head"
  !quiesced() & !window & head_due() & !lookup_stalls(replay.device[0])
==>
begin
  lookup(replay.device[0], true);
end;

rule "S0 admits MSI"
  !quiesced() & !window & !head_due() & msi.valid & replay.count < REPLAY
  & !lookup_stalls(msi.device)
==>
var d : device_t;
begin
  d := msi.device;
  msi_empty();
  lookup(d, false);
end;

-- ---- Table walker ----------------------------------------------------------

procedure walk_fault(d : device_t; o : outcome_t);
begin
  resolve(d, o);
  replay_pop();
  walk_end();
end;

function executor_waits_for_walker() : boolean;
begin
  return exec.step = X_QUIESCE & walker_command(exec.command) & FAULT != 6;
end;

function walk_due() : boolean;
begin
  return walker.step = W_IDLE & replay.count > 0 & replay.looked
       & !executor_waits_for_walker();
end;

rule "walker reads head's tables"
  walk_due()
==>
var d : device_t;
begin
  d := replay.device[0];
  assert !tcache[d].valid "walk of a miss that a fill already covers";
  if !dte[d].valid then
    walk_fault(d, UNMAPPED_DEVICE);
  elsif !dte[d].large then
    walk_fault(d, EVENT_RANGE);
  elsif !ite[d].valid then
    walk_fault(d, UNMAPPED_EVENT);
  else
    walker.step := W_FILL;
    walker.device := d;
    walker.stale := false;
    walker.large := dte[d].large;
    walker.icid := ite[d].icid;
  end;
end;

rule "walker gets AXI error"
  walk_due()
==>
begin
  walk_fault(replay.device[0], TABLE_ACCESS_ERROR);
end;

rule "walker ends stale"
  walker.step = W_FILL & walker.stale
==>
begin
  walk_end();
end;

rule "walker fills caches"
  walker.step = W_FILL & !walker.stale
==>
var d : device_t;
begin
  d := walker.device;
  assert replay.count > 0 "fill with an empty replay buffer";
  assert replay.device[0] = d "fill for an entry that is not the head";
  if !dcache[d].valid then
    dcache[d].valid := true;
    dcache[d].large := walker.large;
  end;
  if !tcache[d].valid then
    tcache[d].valid := true;
    tcache[d].icid := walker.icid;
  end;
  replay.looked := false;
  walk_end();
end;

-- ---- Executor: command start -----------------------------------------------

procedure start(c : command_t);
begin
  commands := commands - 1;
  exec.step := X_QUIESCE;
  exec.command := c;
  if marks_stale(c) & walker.step != W_IDLE & PROTOCOL != 2 then
    walker.stale := true;
  end;
end;

ruleset d : device_t do
  rule "command MAPD unmaps"
    exec.step = X_IDLE & commands > 0
  ==>
  begin
    start(C_MAPD);
    exec.device := d;
    exec.valid := false;
  end;
end;

ruleset d : device_t; large : boolean do
  rule "command MAPD maps"
    exec.step = X_IDLE & commands > 0
  ==>
  begin
    start(C_MAPD);
    exec.device := d;
    exec.valid := true;
    exec.large := large;
  end;
end;

ruleset d : device_t; c : coll_t do
  rule "command MAPTI"
    exec.step = X_IDLE & commands > 0
  ==>
  begin
    start(C_MAPTI);
    exec.device := d;
    exec.icid := c;
  end;

  rule "command MOVI"
    exec.step = X_IDLE & commands > 0
  ==>
  begin
    start(C_MOVI);
    exec.device := d;
    exec.icid := c;
  end;
end;

ruleset c : coll_t; v : boolean do
  rule "command MAPC"
    exec.step = X_IDLE & commands > 0
  ==>
  begin
    start(C_MAPC);
    exec.icid := c;
    exec.valid := v;
  end;
end;

ruleset d : device_t do
  rule "command INV"
    exec.step = X_IDLE & commands > 0
  ==>
  begin
    start(C_INV);
    exec.device := d;
  end;

  rule "command DISCARD"
    exec.step = X_IDLE & commands > 0
  ==>
  begin
    start(C_DISCARD);
    exec.device := d;
  end;
end;

rule "command INVALL"
  exec.step = X_IDLE & commands > 0
==>
begin
  start(C_INVALL);
end;

ruleset r : redist_t; n : redist_t do
  rule "command MOVALL"
    exec.step = X_IDLE & commands > 0 & r != n
  ==>
  begin
    start(C_MOVALL);
    exec.source := r;
    exec.dest := n;
  end;
end;

ruleset r : redist_t do
  rule "command SYNC"
    exec.step = X_IDLE & commands > 0
  ==>
  begin
    start(C_SYNC);
    exec.source := r;
  end;
end;

-- ---- Executor: table step once quiesced ------------------------------------

rule "executor table step"
  exec.step = X_QUIESCE
  & (!walker_command(exec.command) | walker.step = W_IDLE | FAULT = 6)
==>
var d : device_t; c : coll_t; old : coll_t;
begin
  switch exec.command
  case C_MAPD:
    d := exec.device;
    if exec.valid then
      dte[d].valid := true;
      dte[d].large := exec.large;
    else
      undefine dte[d];
      dte[d].valid := false;
    end;
    undefine ite[d];
    ite[d].valid := false;
    invalidate_device(d);
    if FAULT != 3 then
      for i : device_t do
        invalidate_translation(i);
      end;
    end;
    exec_done();

  case C_MAPTI:
    d := exec.device;
    if dte[d].valid & dte[d].large then
      ite[d].valid := true;
      ite[d].icid := exec.icid;
      invalidate_translation(d);
    end;
    exec_done();

  case C_MAPC:
    collection[exec.icid] := exec.valid;
    mapped[exec.icid] := exec.valid;
    exec_done();

  case C_INV:
    invalidate_translation(exec.device);
    exec_done();

  case C_INVALL:
    invalidate_all();
    if FAULT = 2 then
      for i : coll_t do
        collection[i] := false;
      end;
    end;
    exec_done();

  case C_DISCARD:
    d := exec.device;
    if dte[d].valid & dte[d].large & ite[d].valid then
      old := ite[d].icid;
      undefine ite[d];
      ite[d].valid := false;
      invalidate_translation(d);
      if collection[old] then
        exec.source := old;
        load_search_intid(exec.source, d);
      else
        exec_done();
      end;
    else
      exec_done();
    end;

  case C_MOVI:
    d := exec.device;
    c := exec.icid;
    if dte[d].valid & dte[d].large & ite[d].valid
       & collection[ite[d].icid] & collection[c] then
      old := ite[d].icid;
      ite[d].icid := c;
      invalidate_translation(d);
      if old != c then
        exec.source := old;
        exec.dest := c;
        load_search_intid(exec.source, d);
      else
        exec_done();
      end;
    else
      exec_done();
    end;

  case C_MOVALL:
    load_search(exec.source);

  case C_SYNC:
    load_search(exec.source);

  else
    error "table step for an unknown command";
  end;
end;

-- ---- Executor: tracker search ----------------------------------------------

-- The flag keeps its last value between searches, which is the hazard that
-- the valid bit covers. The two register stages are timed in its_pipeline.m.
rule "drained flag updates"
  exec.step = X_SEARCH & (!search.valid | search.flag)
==>
begin
  search.flag := matches_now();
  search.valid := true;
end;

rule "search sees drained"
  exec.step = X_SEARCH & !search.flag & (search.valid | FAULT = 1)
==>
begin
  switch exec.command
  case C_SYNC:
    assert !outstanding(exec.source)
      "SYNC completes with a message outstanding";
    exec_done();
  case C_DISCARD, C_MOVI:
    exec.step := X_SEND_CLEAR;
  case C_MOVALL:
    exec.step := X_SEND_MOVEALL;
  else
    error "drained flag for a command that has no search";
  end;
end;

-- ---- Executor: messages ----------------------------------------------------

rule "executor sends clear-pending"
  exec.step = X_SEND_CLEAR & !window & tracker_free()
==>
var t : tag_t;
begin
  assert !set_in_flight(exec.source, exec.device)
    "clear-pending overtakes a set-pending to the same target";
  send_intid(MSG_CLEAR, exec.source, exec.device, t);
  exec.tag := t;
  exec.step := X_WAIT_CLEAR;
end;

rule "executor sends set-pending to new target"
  exec.step = X_SEND_SET & !window & tracker_free()
==>
var t : tag_t;
begin
  assert exec.pending
    "move sets pending state that the old target did not have";
  send_intid(MSG_SET, exec.dest, exec.device, t);
  exec_done();
end;

rule "executor sends move-all"
  exec.step = X_SEND_MOVEALL & !window & tracker_free()
==>
var t : tag_t; slot : slot_t;
begin
  assert !outstanding(exec.source)
    "move-all overtakes a message to the old target";
  send(MSG_MOVEALL, exec.source, t, slot);
  net[slot].dest := exec.dest;
  exec.tag := t;
  exec.step := X_WAIT_MOVEALL;
end;

-- ---- Redistributors --------------------------------------------------------

ruleset s : slot_t do
  rule "redistributor takes message"
    net[s].live & !net[s].acked
  ==>
  var r : redist_t; x : device_t; p : boolean;
  begin
    r := net[s].target;
    p := false;
    switch net[s].kind
    case MSG_SET:
      pending[r][net[s].intid] := true;
    case MSG_CLEAR:
      x := net[s].intid;
      p := pending[r][x];
      pending[r][x] := false;
    case MSG_MOVEALL:
      for i : device_t do
        if pending[r][i] then
          pending[net[s].dest][i] := true;
          pending[r][i] := false;
        end;
      end;
    else
      error "redistributor gets an unknown message";
    end;
    net[s].acked := true;
    net[s].pending := p;
    undefine net[s].kind;
    undefine net[s].dest;
    undefine net[s].intid;
  end;

  -- ---- Tracker: acknowledgment ---------------------------------------------

  rule "acknowledgment arrives"
    net[s].live & net[s].acked
  ==>
  var t : tag_t; p : boolean; e : epoch_t;
  begin
    t := net[s].tag;
    p := net[s].pending;
    e := net[s].epoch;
    release_slot(s);
    if !window & (e = epoch | FAULT = 5) then
      assert tracker[t].busy "acknowledgment for a free tracker entry";
      undefine tracker[t];
      tracker[t].busy := false;
      if exec.step = X_WAIT_CLEAR then
        if exec.tag = t then
          if exec.command = C_MOVI & (p | FAULT = 4) then
            exec.pending := p;
            exec.step := X_SEND_SET;
          else
            exec_done();
          end;
        end;
      elsif exec.step = X_WAIT_MOVEALL then
        if exec.tag = t then
          exec_done();
        end;
      end;
    end;
  end;
end;

-- ---- Core reset ------------------------------------------------------------

rule "core reset"
  resets > 0
==>
begin
  resets := resets - 1;
  for d : device_t do
    open[d] := 0;
  end;
  for c : coll_t do
    collection[c] := false;
    mapped[c] := false;
  end;
  invalidate_all();

  msi_empty();
  replay_reset();
  walk_end();
  exec_done();
  search.flag := false;
  tracker_reset();

  epoch := (epoch + 1) % EPOCHS;
  window := true;
end;

rule "reset window ends"
  window
==>
begin
  window := false;
end;

-- ---- Rest ------------------------------------------------------------------

-- Keeps the idle end state from reading as a deadlock once the budgets run
-- out. Any other state that can only stutter is one.
rule "rest"
  idle() & commands = 0 & msis = 0 & resets = 0
==>
begin
  rest := !rest;
end;

-- ---- Properties ------------------------------------------------------------

invariant "no request lost or duplicated"
  forall d : device_t do
    open[d] = copies(d)
  end;

invariant "cached device entries match the device table"
  exec.step = X_IDLE ->
  forall d : device_t do
    dcache[d].valid -> (dte[d].valid & dcache[d].large = dte[d].large)
  end;

invariant "cached translations match the tables"
  exec.step = X_IDLE ->
  forall d : device_t do
    tcache[d].valid ->
      (dte[d].valid & dte[d].large & ite[d].valid
       & tcache[d].icid = ite[d].icid)
  end;

invariant "collection table matches MAPC"
  forall c : coll_t do
    collection[c] = mapped[c]
  end;

invariant "tracker entry busy exactly while its message is outstanding"
  forall t : tag_t do
    tracker[t].busy = tag_in_flight(t)
  end;

liveness "every request and command completes"
  idle() | PROGRESS = 0;
