-- =============================================================================
-- hdec_pipeline.m : one lane, cycle by cycle, against extent updates
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Constants
-- -----------------------------------------------------------------------------
const
  -- Delays under test, in cycles at the lane ports
  ACTIVATE_DELAY : 2;
  DRAIN_SETTLE   : 2;
  HOLD_SETTLE    : 1;

  -- Protocol choices, changed only by the fault runs
  RELEASE_SCRUBS      : true;
  RELEASE_WAITS_DRAIN : true;
  BIST_WAITS_DRAIN    : true;
  GATE_ON_COMPLETION  : true;
  IDLE_COVERS_INPUT   : false;
  WRITE_GAPS          : true;

  -- Sizes (block masks and credit inputs below assume two blocks, two ports)
  BLOCKS     : 2;
  EXTENTS    : 1;
  PORTS      : 2;
  FRONT      : 2;   -- I and D; 4 puts back W1 and W2
  OUT_DEPTH  : 2;
  CPL_DEPTH  : 2;
  XBAR_DEPTH : 1;

  IN_FLIGHT  : OUT_DEPTH + PORTS * (XBAR_DEPTH + 1);
  TIMER_MAX  : 4;

  -- Engine choices in the idle phase
  CHOICE_RELEASE : 4;
  CHOICE_COMMIT  : 6;
  CHOICE_BIST    : 7;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------
type
  BlockId  : 0..BLOCKS - 1;
  ExtentId : 0..EXTENTS - 1;
  PortId   : 0..PORTS - 1;
  EpochId  : 0..1;
  Pending  : 0..IN_FLIGHT;
  Timer    : 0..TIMER_MAX;
  Choice   : 0..7;

  -- Order check on block 0: a watched request turns old when the extent
  -- that it passed against is released
  Mark : enum { OTHER, WATCHED, WATCHED_OLD };

  Entry : record
    valid   : boolean;
    id      : ExtentId;
    current : boolean;
  end;

  Request : record
    valid : boolean;
    block : BlockId;
    entry : Entry;
  end;

  Passed : record
    port  : PortId;
    epoch : EpochId;
    mark  : Mark;
  end;

  Queued : record
    epoch : EpochId;
    mark  : Mark;
  end;

  Slot : record
    valid : boolean;
    epoch : EpochId;
    mark  : Mark;
  end;

  Lane : record
    front     : array [0..FRONT - 1] of boolean;
    stage_a   : Request;
    stage_r   : Request;
    stage_e   : Request;
    stage_c   : Request;
    out_queue : array [0..OUT_DEPTH - 1] of Passed;
    out_count : 0..OUT_DEPTH;
    cpl_count : 0..CPL_DEPTH;
    pass      : Slot;
    idle      : boolean;
    table     : array [BlockId] of Entry;
    active    : array [ExtentId] of boolean;
    epoch     : EpochId;
  end;

  Crossbar : record
    queue   : array [PortId] of array [0..XBAR_DEPTH - 1] of Queued;
    count   : array [PortId] of 0..XBAR_DEPTH;
    port    : array [PortId] of Slot;
    pending : array [EpochId] of Pending;
  end;

  -- Inputs of one cycle, chosen in three steps before the clock edge
  Pick : record
    step   : 0..2;
    choice : Choice;
    host   : boolean;
    block  : BlockId;
  end;

  Phase    : enum { IDLE, ADD_WRITE, ADD_WAIT, RELEASE_RUN, HOLD_WAIT };
  HoldKind : enum { COMMIT, BIST };

  Engine : record
    phase         : Phase;
    kind          : HoldKind;
    id            : ExtentId;
    todo          : array [BlockId] of boolean;
    timer         : Timer;
    drained       : boolean;
    allocated     : array [ExtentId] of boolean;
    extent_blocks : array [ExtentId] of array [BlockId] of boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  draining : boolean;
  pick   : Pick;
  lane   : Lane;
  xbar   : Crossbar;
  engine : Engine;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
function MaskHas(mask : Choice; b : BlockId) : boolean;
begin
  return (mask / (b + 1)) % 2 = 1;
end;

function CreditOn(credit : 0..3; p : PortId) : boolean;
begin
  return (credit / (p + 1)) % 2 = 1;
end;

function AnyTodo() : boolean;
begin
  return exists b : BlockId do engine.todo[b] end;
end;

function BlockTaken(b : BlockId) : boolean;
begin
  for x : ExtentId do
    if engine.allocated[x] then
      if engine.extent_blocks[x][b] then
        return true;
      end;
    end;
  end;
  return false;
end;

function FreeExists() : boolean;
begin
  return exists x : ExtentId do !engine.allocated[x] end;
end;

function LowestFree() : ExtentId;
begin
  for x : ExtentId do
    if !engine.allocated[x] then
      return x;
    end;
  end;
  error "no free extent";
end;

function LowestTodo() : BlockId;
begin
  for b : BlockId do
    if engine.todo[b] then
      return b;
    end;
  end;
  error "no block to write";
end;

function HoldNow(choice : Choice) : boolean;
begin
  return engine.phase = HOLD_WAIT
       | (engine.phase = IDLE & choice >= CHOICE_COMMIT);
end;

function ReleaseFrees() : boolean;
begin
  return engine.phase = RELEASE_RUN & !AnyTodo() & engine.drained;
end;

function TableWrite(choice : Choice) : boolean;
begin
  if engine.phase = ADD_WRITE then
    return choice = 0;
  end;
  if engine.phase = RELEASE_RUN & AnyTodo() then
    return choice = 0;
  end;
  return false;
end;

function RequestsPastA() : 0..3;
var n : 0..3;
begin
  n := 0;
  if lane.stage_r.valid then n := n + 1; end;
  if lane.stage_e.valid then n := n + 1; end;
  if lane.stage_c.valid then n := n + 1; end;
  return n;
end;

-- A request enters R only with room downstream for it and for R, E and C
function RoomPastA() : boolean;
var n : 0..3;
begin
  n := RequestsPastA();
  if lane.out_count + n + 1 > OUT_DEPTH then
    return false;
  end;
  if GATE_ON_COMPLETION & lane.cpl_count + n + 1 > CPL_DEPTH then
    return false;
  end;
  return true;
end;

function AdvanceA(choice : Choice) : boolean;
begin
  return lane.stage_a.valid & !TableWrite(choice) & RoomPastA();
end;

function AdvanceFront(choice : Choice) : boolean;
begin
  return !TableWrite(choice) & (!lane.stage_a.valid | AdvanceA(choice));
end;

function CanAccept(choice : Choice) : boolean;
begin
  return !HoldNow(choice) & !TableWrite(choice)
       & (!lane.front[0] | AdvanceFront(choice));
end;

function ChoiceLegal(choice : Choice) : boolean;
var x : ExtentId;
begin
  switch engine.phase
  case IDLE:
    if choice = 0 | choice >= CHOICE_COMMIT then
      return true;
    end;
    if choice < CHOICE_RELEASE then
      if !FreeExists() then
        return false;
      end;
      for b : BlockId do
        if MaskHas(choice, b) & BlockTaken(b) then
          return false;
        end;
      end;
      return true;
    end;
    if choice - CHOICE_RELEASE >= EXTENTS then
      return false;
    end;
    x := choice - CHOICE_RELEASE;
    return engine.allocated[x];
  case ADD_WRITE:
    return choice = 0 | (WRITE_GAPS & choice = 1);
  case RELEASE_RUN:
    if AnyTodo() then
      return choice = 0 | (WRITE_GAPS & choice = 1);
    end;
    return choice = 0;
  else
    return choice = 0;
  end;
end;

function AtRest() : boolean;
begin
  return engine.phase = IDLE
       & !(exists i : 0..FRONT - 1 do lane.front[i] end)
       & !(lane.stage_a.valid | lane.stage_r.valid | lane.stage_e.valid
           | lane.stage_c.valid)
       & lane.out_count = 0 & lane.cpl_count = 0 & !lane.pass.valid
       & forall p : PortId do xbar.count[p] = 0 & !xbar.port[p].valid end;
end;

-- Stages D to A, which use the configuration
function DecodeBusy(l : Lane) : boolean;
begin
  for i := 1 to FRONT - 1 do
    if l.front[i] then
      return true;
    end;
  end;
  return l.stage_a.valid;
end;

function PassesAtC() : boolean;
begin
  if !lane.stage_c.valid then
    return false;
  end;
  if !lane.stage_c.entry.valid then
    return false;
  end;
  return lane.active[lane.stage_c.entry.id];
end;

function OldInFlight(l : Lane; x : Crossbar) : boolean;
begin
  for i := 0 to OUT_DEPTH - 1 do
    if i < l.out_count then
      if l.out_queue[i].mark = WATCHED_OLD then
        return true;
      end;
    end;
  end;
  for p : PortId do
    for i := 0 to XBAR_DEPTH - 1 do
      if i < x.count[p] then
        if x.queue[p][i].mark = WATCHED_OLD then
          return true;
        end;
      end;
    end;
    if x.port[p].valid then
      if x.port[p].mark = WATCHED_OLD then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure AgeWatched();
begin
  for i := 0 to OUT_DEPTH - 1 do
    if i < lane.out_count then
      if lane.out_queue[i].mark = WATCHED then
        lane.out_queue[i].mark := WATCHED_OLD;
      end;
    end;
  end;
  for p : PortId do
    for i := 0 to XBAR_DEPTH - 1 do
      if i < xbar.count[p] then
        if xbar.queue[p][i].mark = WATCHED then
          xbar.queue[p][i].mark := WATCHED_OLD;
        end;
      end;
    end;
    if xbar.port[p].valid then
      if xbar.port[p].mark = WATCHED then
        xbar.port[p].mark := WATCHED_OLD;
      end;
    end;
  end;
end;

function InFlight(e : EpochId) : Pending;
var n : Pending;
begin
  n := 0;
  for i := 0 to OUT_DEPTH - 1 do
    if i < lane.out_count then
      if lane.out_queue[i].epoch = e then
        n := n + 1;
      end;
    end;
  end;
  for p : PortId do
    for i := 0 to XBAR_DEPTH - 1 do
      if i < xbar.count[p] then
        if xbar.queue[p][i].epoch = e then
          n := n + 1;
        end;
      end;
    end;
    if xbar.port[p].valid then
      if xbar.port[p].epoch = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure ClearRequest(var r : Request);
begin
  r.valid := false;
  undefine r.block;
  undefine r.entry;
end;

procedure ClearSlot(var s : Slot);
begin
  s.valid := false;
  undefine s.epoch;
  undefine s.mark;
end;

procedure ClearEntry(var e : Entry);
begin
  e.valid := false;
  undefine e.id;
  undefine e.current;
end;

procedure StaleCopy(var r : Request; x : ExtentId);
begin
  if r.valid then
    if r.entry.valid then
      if r.entry.id = x then
        r.entry.current := false;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
startstate "reset and cleared"
begin
  draining := false;
  pick.step := 0;
  undefine pick.choice;
  undefine pick.host;
  undefine pick.block;

  for i := 0 to FRONT - 1 do
    lane.front[i] := false;
  end;
  ClearRequest(lane.stage_a);
  ClearRequest(lane.stage_r);
  ClearRequest(lane.stage_e);
  ClearRequest(lane.stage_c);
  undefine lane.out_queue;
  lane.out_count := 0;
  lane.cpl_count := 0;
  ClearSlot(lane.pass);
  lane.idle := true;
  for b : BlockId do
    ClearEntry(lane.table[b]);
  end;
  for x : ExtentId do
    lane.active[x] := false;
  end;
  lane.epoch := 0;

  undefine xbar.queue;
  for p : PortId do
    xbar.count[p] := 0;
    ClearSlot(xbar.port[p]);
  end;
  for e : EpochId do
    xbar.pending[e] := 0;
  end;

  engine.phase := IDLE;
  undefine engine.kind;
  undefine engine.id;
  undefine engine.timer;
  undefine engine.drained;
  for b : BlockId do
    engine.todo[b] := false;
  end;
  for x : ExtentId do
    engine.allocated[x] := false;
  end;
  undefine engine.extent_blocks;
end;

-- -----------------------------------------------------------------------------
-- One core clock cycle with its inputs
-- -----------------------------------------------------------------------------
procedure Cycle(choice : Choice; host : boolean; block : BlockId;
                credit : 0..3; ready : boolean; port : PortId);
var
  was      : Lane;
  xwas     : Crossbar;
  ewas     : Engine;
  tw       : boolean;
  tw_block : BlockId;
  tw_entry : Entry;
  act      : boolean;
  act_id   : ExtentId;
  act_set  : boolean;
  flip     : boolean;
  hold     : boolean;
  commit   : boolean;
  bist     : boolean;
  free     : boolean;
  free_id  : ExtentId;
  hold_ok  : boolean;
  x        : ExtentId;
  b        : BlockId;
  p        : PortId;
  c        : Request;
  passes   : boolean;
  covered  : boolean;
  a_go     : boolean;
  advance  : boolean;
  sent     : array [EpochId] of Pending;
  n        : 0..OUT_DEPTH;
  k        : 0..XBAR_DEPTH;
begin
  was  := lane;
  xwas := xbar;
  ewas := engine;

  a_go    := AdvanceA(choice);
  advance := AdvanceFront(choice);

  -- ---------------------------------------------------------------------------
  -- Engine outputs at the lane ports
  -- ---------------------------------------------------------------------------
  tw     := false;
  act    := false;
  flip   := false;
  hold   := false;
  commit := false;
  bist   := false;
  free   := false;

  switch ewas.phase
  case IDLE:
    if choice >= 1 & choice < CHOICE_RELEASE then
      x := LowestFree();
      engine.phase := ADD_WRITE;
      engine.id := x;
      engine.allocated[x] := true;
      for bb : BlockId do
        engine.extent_blocks[x][bb] := MaskHas(choice, bb);
        engine.todo[bb] := MaskHas(choice, bb);
      end;
    elsif choice >= CHOICE_RELEASE & choice < CHOICE_COMMIT then
      x := choice - CHOICE_RELEASE;
      act := true;
      act_id := x;
      act_set := false;
      flip := true;
      engine.phase := RELEASE_RUN;
      engine.id := x;
      for bb : BlockId do
        engine.todo[bb] := RELEASE_SCRUBS & ewas.extent_blocks[x][bb];
      end;
      engine.timer := 1;
      engine.drained := !RELEASE_WAITS_DRAIN
                      | (DRAIN_SETTLE = 0 & xwas.pending[was.epoch] = 0);
    elsif choice >= CHOICE_COMMIT then
      hold := true;
      engine.phase := HOLD_WAIT;
      engine.kind := (choice = CHOICE_COMMIT ? COMMIT : BIST);
      engine.timer := 1;
    end;

  case ADD_WRITE:
    if choice = 0 then
      b := LowestTodo();
      tw := true;
      tw_block := b;
      tw_entry.valid := true;
      tw_entry.id := ewas.id;
      tw_entry.current := true;
      engine.todo[b] := false;
      if !AnyTodo() then
        engine.phase := ADD_WAIT;
        engine.timer := 1;
      end;
    end;

  case ADD_WAIT:
    if ewas.timer >= ACTIVATE_DELAY then
      act := true;
      act_id := ewas.id;
      act_set := true;
      engine.phase := IDLE;
      undefine engine.id;
      undefine engine.timer;
    else
      engine.timer := ewas.timer + 1;
    end;

  case RELEASE_RUN:
    if ReleaseFrees() then
      free := true;
      free_id := ewas.id;
      engine.phase := IDLE;
      engine.allocated[ewas.id] := false;
      undefine engine.extent_blocks[ewas.id];
      undefine engine.id;
      undefine engine.timer;
      undefine engine.drained;
    else
      if AnyTodo() & choice = 0 then
        b := LowestTodo();
        tw := true;
        tw_block := b;
        ClearEntry(tw_entry);
        engine.todo[b] := false;
      end;
      if !ewas.drained & ewas.timer >= DRAIN_SETTLE
         & xwas.pending[1 - was.epoch] = 0 then
        engine.drained := true;
      end;
      if ewas.timer < TIMER_MAX then
        engine.timer := ewas.timer + 1;
      end;
    end;

  case HOLD_WAIT:
    hold := true;
  end;

  -- Hold phase, also in the cycle that raises hold when HOLD_SETTLE is 0
  if hold & (ewas.phase = HOLD_WAIT | HOLD_SETTLE = 0) then
    hold_ok := was.idle;
    if ewas.phase = HOLD_WAIT then
      hold_ok := hold_ok & ewas.timer >= HOLD_SETTLE;
    end;
    if engine.kind = BIST & BIST_WAITS_DRAIN then
      hold_ok := hold_ok & xwas.pending[0] = 0 & xwas.pending[1] = 0;
    end;
    if hold_ok then
      if engine.kind = COMMIT then
        commit := true;
      else
        bist := true;
      end;
      engine.phase := IDLE;
      undefine engine.kind;
      undefine engine.timer;
    elsif ewas.phase = HOLD_WAIT & ewas.timer < TIMER_MAX then
      engine.timer := ewas.timer + 1;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Port registers send
  -- ---------------------------------------------------------------------------
  for e : EpochId do
    sent[e] := 0;
  end;
  for pp : PortId do
    if xwas.port[pp].valid then
      sent[xwas.port[pp].epoch] := sent[xwas.port[pp].epoch] + 1;
      if xwas.port[pp].mark = WATCHED then
        assert !OldInFlight(was, xwas)
          "a request checked before a release reaches a channel after the next owner";
      end;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Crossbar queues to port registers, on credit
  -- ---------------------------------------------------------------------------
  for pp : PortId do
    if CreditOn(credit, pp) then
      xbar.port[pp].valid := true;
      xbar.port[pp].epoch := xwas.queue[pp][0].epoch;
      xbar.port[pp].mark := xwas.queue[pp][0].mark;
      for i := 0 to XBAR_DEPTH - 1 do
        if i + 1 < XBAR_DEPTH then
          xbar.queue[pp][i] := xbar.queue[pp][i + 1];
        end;
      end;
      undefine xbar.queue[pp][XBAR_DEPTH - 1];
      xbar.count[pp] := xwas.count[pp] - 1;
    else
      ClearSlot(xbar.port[pp]);
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Lane output queue to crossbar queue
  -- ---------------------------------------------------------------------------
  if was.out_count > 0 then
    p := was.out_queue[0].port;
    if xbar.count[p] < XBAR_DEPTH then
      k := xbar.count[p];
      xbar.queue[p][k].epoch := was.out_queue[0].epoch;
      xbar.queue[p][k].mark := was.out_queue[0].mark;
      xbar.count[p] := k + 1;
      for i := 0 to OUT_DEPTH - 1 do
        if i + 1 < OUT_DEPTH then
          lane.out_queue[i] := lane.out_queue[i + 1];
        end;
      end;
      undefine lane.out_queue[OUT_DEPTH - 1];
      lane.out_count := was.out_count - 1;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Completion queue
  -- ---------------------------------------------------------------------------
  if ready then
    lane.cpl_count := was.cpl_count - 1;
  end;

  -- ---------------------------------------------------------------------------
  -- Checks at C
  -- ---------------------------------------------------------------------------
  c := was.stage_c;
  ClearSlot(lane.pass);
  if c.valid then
    passes := false;
    if c.entry.valid then
      passes := was.active[c.entry.id];
    end;

    covered := false;
    for xx : ExtentId do
      if ewas.allocated[xx] & was.active[xx] then
        if ewas.extent_blocks[xx][c.block] then
          covered := true;
        end;
      end;
    end;
    assert passes = covered "a request sees part of an extent";

    if passes then
      assert ewas.allocated[c.entry.id] "a request passes on a free extent";
      assert ewas.extent_blocks[c.entry.id][c.block] & c.entry.current
        "a request passes on a stale entry";
      assert was.out_count < OUT_DEPTH "stage C stalls on the output queue";
      n := lane.out_count;
      lane.out_queue[n].port := port;
      lane.out_queue[n].epoch := was.epoch;
      lane.out_queue[n].mark := (c.block = 0 ? WATCHED : OTHER);
      lane.out_count := n + 1;
      lane.pass.valid := true;
      lane.pass.epoch := was.epoch;
    else
      assert was.cpl_count < CPL_DEPTH "stage C stalls on the completion queue";
      lane.cpl_count := lane.cpl_count + 1;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Epoch counters
  -- ---------------------------------------------------------------------------
  for e : EpochId do
    if was.pass.valid & was.pass.epoch = e then
      xbar.pending[e] := xwas.pending[e] + 1 - sent[e];
    else
      xbar.pending[e] := xwas.pending[e] - sent[e];
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Pipeline I to C
  -- ---------------------------------------------------------------------------
  lane.stage_c := was.stage_e;
  lane.stage_e := was.stage_r;
  if a_go then
    lane.stage_r := was.stage_a;
    lane.stage_r.entry := was.table[was.stage_a.block];
  else
    ClearRequest(lane.stage_r);
  end;

  if advance then
    if was.front[FRONT - 1] then
      lane.stage_a.valid := true;
      lane.stage_a.block := block;
      undefine lane.stage_a.entry;
    else
      ClearRequest(lane.stage_a);
    end;
    for i := 1 to FRONT - 1 do
      if i >= 2 then
        lane.front[i] := was.front[i - 1];
      end;
    end;
    lane.front[1] := was.front[0] & !hold;
    lane.front[0] := (was.front[0] & hold) | host;
  else
    lane.front[0] := was.front[0] | host;
  end;

  lane.idle := !(DecodeBusy(was) | was.stage_r.valid
                 | was.stage_e.valid | was.stage_c.valid
                 | (IDLE_COVERS_INPUT & was.front[0]));

  -- ---------------------------------------------------------------------------
  -- Table, active vector and epoch
  -- ---------------------------------------------------------------------------
  if tw then
    lane.table[tw_block] := tw_entry;
  end;
  if act then
    lane.active[act_id] := act_set;
  end;
  if flip then
    lane.epoch := 1 - was.epoch;
    if ewas.extent_blocks[act_id][0] then
      AgeWatched();
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Commit, BIST with clear, and freeing an ID
  -- ---------------------------------------------------------------------------
  if commit then
    assert !DecodeBusy(was)
      "configuration changes under a request in D to A";
  end;

  if bist then
    assert was.idle & !(DecodeBusy(was) | was.stage_r.valid
                        | was.stage_e.valid | was.stage_c.valid)
      "BIST runs with requests in D to C";
    for bb : BlockId do
      ClearEntry(lane.table[bb]);
    end;
    for xx : ExtentId do
      lane.active[xx] := false;
      engine.allocated[xx] := false;
    end;
    undefine engine.extent_blocks;
    AgeWatched();
  end;

  if free then
    for bb : BlockId do
      if lane.table[bb].valid then
        if lane.table[bb].id = free_id then
          lane.table[bb].current := false;
        end;
      end;
    end;
    StaleCopy(lane.stage_r, free_id);
    StaleCopy(lane.stage_e, free_id);
    StaleCopy(lane.stage_c, free_id);
  end;
end;

-- -----------------------------------------------------------------------------
-- Rules: inputs of a cycle, the clock edge and the drain
-- -----------------------------------------------------------------------------
ruleset choice : Choice do
rule "engine choice"
  !draining & pick.step = 0
  & (choice = 0 | engine.phase = IDLE | engine.phase = ADD_WRITE
     | engine.phase = RELEASE_RUN)
  & ChoiceLegal(choice)
==>
begin
  pick.choice := choice;
  pick.step := 1;
end;
end;

-- The block is chosen as the request enters A and the port as it passes C,
-- since no stage before reads them
ruleset host : boolean; block : BlockId do
rule "host request"
  pick.step = 1
  & (block = 0 | (lane.front[FRONT - 1] & AdvanceFront(pick.choice)))
  & (!host | CanAccept(pick.choice))
==>
begin
  pick.host := host;
  if lane.front[FRONT - 1] & AdvanceFront(pick.choice) then
    pick.block := block;
  end;
  pick.step := 2;
end;
end;

ruleset credit : 0..3; ready : boolean; port : PortId do
rule "clock edge"
  pick.step = 2
  & (port = 0 | PassesAtC())
  & (!ready | lane.cpl_count != 0)
  & (credit % 2 = 0 | xbar.count[0] != 0)
  & (credit / 2 = 0 | xbar.count[1] != 0)
==>
var
  choice : Choice;
  host   : boolean;
  block  : BlockId;
begin
  choice := pick.choice;
  host := pick.host;
  block := 0;
  if lane.front[FRONT - 1] & AdvanceFront(choice) then
    block := pick.block;
  end;
  pick.step := 0;
  undefine pick.choice;
  undefine pick.host;
  undefine pick.block;
  Cycle(choice, host, block, credit, ready, port);
end;
end;

-- Drain: credit and completion ready every cycle, no request and no new
-- command. A drain that stops short of rest is a fixed point, which the
-- deadlock check reports.
rule "start a drain"
  !draining & pick.step = 0 & !AtRest()
==>
begin
  draining := true;
end;

rule "drain cycle"
  draining
==>
var credit : 0..3;
begin
  credit := 0;
  if xbar.count[0] != 0 then
    credit := credit + 1;
  end;
  if xbar.count[1] != 0 then
    credit := credit + 2;
  end;
  Cycle(0, false, 0, credit, lane.cpl_count != 0, 0);
  if AtRest() then
    draining := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "epoch counters match the requests past C"
  forall e : EpochId do
    xbar.pending[e] + (lane.pass.valid & lane.pass.epoch = e ? 1 : 0)
      = InFlight(e)
  end;
