-- =============================================================================
-- hdec_messages.m : extent update messages between bridge, engine and lanes
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Constants
-- -----------------------------------------------------------------------------
const
  -- Protocol choices, changed only by the fault runs
  CLEAR_AFTER_RESET    : true;
  RELEASE_SCRUBS       : true;
  RELEASE_WAITS_DRAIN  : true;
  RELEASE_WAITS_PASSES : true;
  COUNT_BEFORE_SEND    : true;
  ADD_WAITS_CHECKS     : true;
  HOLD_WAITS_DELIVERY  : true;
  BIST_WAITS_DRAIN     : true;
  CONFIG_BUSY_ERROR    : true;

  -- Sizes
  LANES        : 2;
  BLOCKS       : 2;
  EXTENTS      : 2;
  BCAST_DEPTH  : 2;
  PASS_DEPTH   : 1;

  IN_FLIGHT    : 2 * LANES;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------
type
  LaneId   : scalarset (LANES);
  BlockId  : 0..BLOCKS - 1;
  ExtentId : 0..EXTENTS - 1;
  EpochId  : 0..1;
  Pending  : 0..IN_FLIGHT;
  Mask     : 1..3;

  Mark : enum { OTHER, WATCHED, WATCHED_OLD };

  Entry : record
    valid   : boolean;
    id      : ExtentId;
    current : boolean;
  end;

  -- Register accesses from the bridge
  AccessKind : enum { ADD, RELEASE, BIST_START, COMMIT, CONFIG_WRITE };
  Access : record
    valid : boolean;
    kind  : AccessKind;
    mask  : Mask;
    id    : ExtentId;
  end;
  Response : enum { NO_RESPONSE, OKAY_RESPONSE, ERROR_RESPONSE };
  Operation : enum { NO_OPERATION, COMMAND, COMMIT_RUN, BIST_RUN };

  -- Broadcast from the engine to every lane, delivered to all in one cycle
  MessageKind : enum { TABLE_WRITE, CLEAR_ALL, ACTIVATE, DEACTIVATE_FLIP,
                       HOLD, CONFIG_LOW, CONFIG_HIGH, RELEASE_HOLD };
  Message : record
    kind   : MessageKind;
    block  : BlockId;
    entry  : Entry;
    id     : ExtentId;
    config : boolean;
    ages   : boolean;
  end;

  Read : record
    valid        : boolean;
    block        : BlockId;
    entry        : Entry;
    before_write : boolean;
  end;

  Slot : record
    valid : boolean;
    epoch : EpochId;
    mark  : Mark;
  end;

  Lane : record
    held        : boolean;
    table       : array [BlockId] of Entry;
    active      : array [ExtentId] of boolean;
    epoch       : EpochId;
    config_low  : boolean;
    config_high : boolean;
    read        : Read;
    out         : Slot;
    port_slot   : Slot;
    passes      : array [0..PASS_DEPTH - 1] of EpochId;
    pass_count  : 0..PASS_DEPTH;
  end;

  Phase : enum { IDLE, CLEAR_START, CLEAR_WAIT, ADD_WRITE, ADD_DRAIN, RELEASE_FLIP,
                 RELEASE_SCRUB, RELEASE_WAIT, HOLD_SEND, HOLD_WAIT, CONFIG_STREAM,
                 BIST_MEMORY, UNHOLD };

  Engine : record
    phase         : Phase;
    clearing      : boolean;
    operation     : Operation;
    id            : ExtentId;
    todo          : array [BlockId] of boolean;
    config_sent   : boolean;
    allocated     : array [ExtentId] of boolean;
    extent_blocks : array [ExtentId] of array [BlockId] of boolean;
    shadow        : boolean;
    epoch         : EpochId;
    bcast         : array [0..BCAST_DEPTH - 1] of Message;
    bcast_count   : 0..BCAST_DEPTH;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  access      : Access;
  response    : Response;
  engine      : Engine;
  lanes       : array [LaneId] of Lane;
  pending     : array [EpochId] of Pending;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
function MaskHas(mask : Mask; b : BlockId) : boolean;
begin
  return (mask / (b + 1)) % 2 = 1;
end;

function AnyTodo() : boolean;
begin
  return exists b : BlockId do engine.todo[b] end;
end;

function LowestTodo() : BlockId;
begin
  for b : BlockId do
    if engine.todo[b] then
      return b;
    end;
  end;
  error "no block left";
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

function LowestFree() : ExtentId;
begin
  for x : ExtentId do
    if !engine.allocated[x] then
      return x;
    end;
  end;
  error "no free extent";
end;

function Delivered() : boolean;
begin
  return engine.bcast_count = 0;
end;

function LanesIdle() : boolean;
begin
  return forall l : LaneId do !lanes[l].read.valid end;
end;

function ReadsBeforeWrite() : boolean;
begin
  return exists l : LaneId do
    lanes[l].read.valid & lanes[l].read.before_write
  end;
end;

function PassesInFlight(e : EpochId) : boolean;
begin
  for l : LaneId do
    for i := 0 to PASS_DEPTH - 1 do
      if i < lanes[l].pass_count then
        if lanes[l].passes[i] = e then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function Drained(e : EpochId) : boolean;
begin
  if RELEASE_WAITS_PASSES & PassesInFlight(e) then
    return false;
  end;
  return pending[e] = 0;
end;

function OldInFlight() : boolean;
begin
  for l : LaneId do
    if lanes[l].out.valid then
      if lanes[l].out.mark = WATCHED_OLD then
        return true;
      end;
    end;
    if lanes[l].port_slot.valid then
      if lanes[l].port_slot.mark = WATCHED_OLD then
        return true;
      end;
    end;
  end;
  return false;
end;

function InFlight(e : EpochId) : Pending;
var n : Pending;
begin
  n := 0;
  for l : LaneId do
    if lanes[l].out.valid then
      if lanes[l].out.epoch = e then
        n := n + 1;
      end;
    end;
    if lanes[l].port_slot.valid then
      if lanes[l].port_slot.epoch = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function PassCount(e : EpochId) : Pending;
var n : Pending;
begin
  n := 0;
  for l : LaneId do
    for i := 0 to PASS_DEPTH - 1 do
      if i < lanes[l].pass_count then
        if lanes[l].passes[i] = e then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

procedure ClearEntry(var e : Entry);
begin
  e.valid := false;
  undefine e.id;
  undefine e.current;
end;

procedure ClearRead(var r : Read);
begin
  r.valid := false;
  undefine r.block;
  undefine r.entry;
  undefine r.before_write;
end;

procedure ClearSlot(var s : Slot);
begin
  s.valid := false;
  undefine s.epoch;
  undefine s.mark;
end;

procedure Broadcast(m : Message);
begin
  assert engine.bcast_count < BCAST_DEPTH "broadcast overflow";
  engine.bcast[engine.bcast_count] := m;
  engine.bcast_count := engine.bcast_count + 1;
end;

procedure SendKind(k : MessageKind);
var m : Message;
begin
  undefine m;
  m.kind := k;
  Broadcast(m);
end;

procedure Complete(o : Operation);
begin
  assert engine.operation = o "completion of an operation that was not started";
  engine.operation := NO_OPERATION;
  undefine engine.id;
  undefine engine.config_sent;
end;

procedure AgeWatched();
begin
  for l : LaneId do
    if lanes[l].out.valid then
      if lanes[l].out.mark = WATCHED then
        lanes[l].out.mark := WATCHED_OLD;
      end;
    end;
    if lanes[l].port_slot.valid then
      if lanes[l].port_slot.mark = WATCHED then
        lanes[l].port_slot.mark := WATCHED_OLD;
      end;
    end;
  end;
end;

-- Core reset: flops return to reset values, SRAM contents stay
procedure CoreReset();
begin
  if access.valid then
    response := ERROR_RESPONSE;
  end;
  access.valid := false;
  undefine access.kind;
  undefine access.mask;
  undefine access.id;

  engine.phase := (CLEAR_AFTER_RESET ? CLEAR_START : UNHOLD);
  engine.clearing := true;
  engine.operation := NO_OPERATION;
  undefine engine.id;
  undefine engine.config_sent;
  for b : BlockId do
    engine.todo[b] := false;
  end;
  for x : ExtentId do
    engine.allocated[x] := false;
  end;
  undefine engine.extent_blocks;
  engine.shadow := false;
  engine.epoch := 0;
  undefine engine.bcast;
  engine.bcast_count := 0;

  for l : LaneId do
    lanes[l].held := true;
    for b : BlockId do
      if lanes[l].table[b].valid then
        lanes[l].table[b].current := false;
      end;
    end;
    for x : ExtentId do
      lanes[l].active[x] := false;
    end;
    lanes[l].epoch := 0;
    lanes[l].config_low := false;
    lanes[l].config_high := false;
    ClearRead(lanes[l].read);
    ClearSlot(lanes[l].out);
    ClearSlot(lanes[l].port_slot);
    undefine lanes[l].passes;
    lanes[l].pass_count := 0;
  end;
  for e : EpochId do
    pending[e] := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start: power-up, tables hold whatever the SRAMs came up with
-- -----------------------------------------------------------------------------
ruleset garbage : boolean do
startstate "power-up"
begin
  access.valid := false;
  undefine access.kind;
  undefine access.mask;
  undefine access.id;
  response := NO_RESPONSE;
  for l : LaneId do
    for b : BlockId do
      lanes[l].table[b].valid := garbage;
      if garbage then
        lanes[l].table[b].id := 0;
      else
        undefine lanes[l].table[b].id;
      end;
    end;
  end;
  CoreReset();
  response := NO_RESPONSE;
end;
end;

-- -----------------------------------------------------------------------------
-- Software and bridge
-- -----------------------------------------------------------------------------
ruleset kind : AccessKind; mask : Mask; id : ExtentId do
rule "bridge sends an access"
  !access.valid & response = NO_RESPONSE
  & (kind = ADD | mask = 1)
  & (kind = RELEASE | id = 0)
==>
begin
  access.valid := true;
  access.kind := kind;
  if kind = ADD then
    access.mask := mask;
  end;
  if kind = RELEASE then
    access.id := id;
  end;
end;
end;

rule "bridge takes the response"
  response != NO_RESPONSE
==>
begin
  response := NO_RESPONSE;
end;

rule "core reset"
  true
==>
begin
  CoreReset();
end;

-- -----------------------------------------------------------------------------
-- Core registers: accept or refuse an access
-- -----------------------------------------------------------------------------
rule "core takes an access"
  access.valid
==>
var
  busy : boolean;
  ok   : boolean;
  x    : ExtentId;
begin
  assert response = NO_RESPONSE "access while a response is unread";
  busy := engine.phase != IDLE;
  ok := !engine.clearing;

  switch access.kind
  case CONFIG_WRITE:
    if CONFIG_BUSY_ERROR & engine.operation = COMMIT_RUN then
      ok := false;
    end;
    if ok then
      engine.shadow := !engine.shadow;
    end;

  case ADD:
    ok := ok & !busy;
    if ok then
      if !(exists y : ExtentId do !engine.allocated[y] end)
         | (exists b : BlockId do MaskHas(access.mask, b) & BlockTaken(b) end) then
      else
        x := LowestFree();
        engine.allocated[x] := true;
        for b : BlockId do
          engine.extent_blocks[x][b] := MaskHas(access.mask, b);
          engine.todo[b] := MaskHas(access.mask, b);
        end;
        engine.id := x;
        engine.operation := COMMAND;
        engine.phase := ADD_WRITE;
      end;
    end;

  case RELEASE:
    ok := ok & !busy;
    if ok then
      if !engine.allocated[access.id] then
      else
        engine.id := access.id;
        engine.operation := COMMAND;
        engine.phase := RELEASE_FLIP;
      end;
    end;

  case BIST_START:
    ok := ok & !busy;
    if ok then
      engine.operation := BIST_RUN;
      engine.phase := HOLD_SEND;
    end;

  case COMMIT:
    ok := ok & !busy;
    if ok then
      engine.operation := COMMIT_RUN;
      engine.phase := HOLD_SEND;
      engine.config_sent := false;
    end;
  end;

  response := (ok ? OKAY_RESPONSE : ERROR_RESPONSE);
  access.valid := false;
  undefine access.kind;
  undefine access.mask;
  undefine access.id;
end;

-- -----------------------------------------------------------------------------
-- Extent engine
-- -----------------------------------------------------------------------------
rule "engine clears every table and the active vectors"
  engine.phase = CLEAR_START & engine.bcast_count < BCAST_DEPTH
==>
begin
  for x : ExtentId do
    engine.allocated[x] := false;
  end;
  undefine engine.extent_blocks;
  SendKind(CLEAR_ALL);
  engine.phase := CLEAR_WAIT;
end;

rule "engine ends the clear"
  engine.phase = CLEAR_WAIT & Delivered()
==>
begin
  engine.phase := UNHOLD;
end;

rule "engine releases the lanes"
  engine.phase = UNHOLD & engine.bcast_count < BCAST_DEPTH
==>
begin
  SendKind(RELEASE_HOLD);
  if engine.operation = COMMIT_RUN then
    Complete(COMMIT_RUN);
  end;
  engine.clearing := false;
  engine.phase := IDLE;
end;

rule "engine writes an entry of the new extent"
  engine.phase = ADD_WRITE & engine.bcast_count < BCAST_DEPTH
==>
var m : Message;
begin
  undefine m;
  m.kind := TABLE_WRITE;
  m.block := LowestTodo();
  m.entry.valid := true;
  m.entry.id := engine.id;
  m.entry.current := true;
  Broadcast(m);
  engine.todo[m.block] := false;
  if !AnyTodo() then
    engine.phase := ADD_DRAIN;
  end;
end;

-- The fixed activation delay stands for this condition
rule "engine activates the new extent"
  engine.phase = ADD_DRAIN & engine.bcast_count < BCAST_DEPTH
  & (!ADD_WAITS_CHECKS | (Delivered() & !ReadsBeforeWrite()))
==>
var m : Message;
begin
  undefine m;
  m.kind := ACTIVATE;
  m.id := engine.id;
  Broadcast(m);
  Complete(COMMAND);
  engine.phase := IDLE;
end;

rule "engine deactivates and flips the epoch"
  engine.phase = RELEASE_FLIP & engine.bcast_count < BCAST_DEPTH
==>
var m : Message;
begin
  undefine m;
  m.kind := DEACTIVATE_FLIP;
  m.id := engine.id;
  m.ages := engine.extent_blocks[engine.id][0];
  Broadcast(m);
  engine.epoch := 1 - engine.epoch;
  for b : BlockId do
    engine.todo[b] := RELEASE_SCRUBS & engine.extent_blocks[engine.id][b];
  end;
  engine.phase := RELEASE_SCRUB;
end;

rule "engine scrubs an entry"
  engine.phase = RELEASE_SCRUB & AnyTodo() & engine.bcast_count < BCAST_DEPTH
==>
var m : Message;
begin
  undefine m;
  m.kind := TABLE_WRITE;
  m.block := LowestTodo();
  ClearEntry(m.entry);
  Broadcast(m);
  engine.todo[m.block] := false;
end;

rule "engine ends the scrub"
  engine.phase = RELEASE_SCRUB & !AnyTodo()
==>
begin
  engine.phase := RELEASE_WAIT;
end;

-- The lanes have taken the flip once the broadcast is empty
rule "engine frees the extent after the drain"
  engine.phase = RELEASE_WAIT
  & Delivered() & (!RELEASE_WAITS_DRAIN | Drained(1 - engine.epoch))
==>
var x : ExtentId;
begin
  x := engine.id;
  engine.allocated[x] := false;
  undefine engine.extent_blocks[x];
  for l : LaneId do
    for b : BlockId do
      if lanes[l].table[b].valid then
        if lanes[l].table[b].id = x then
          lanes[l].table[b].current := false;
        end;
      end;
    end;
    if lanes[l].read.valid then
      if lanes[l].read.entry.valid then
        if lanes[l].read.entry.id = x then
          lanes[l].read.entry.current := false;
        end;
      end;
    end;
  end;
  Complete(COMMAND);
  engine.phase := IDLE;
end;

rule "engine holds the lanes"
  engine.phase = HOLD_SEND & engine.bcast_count < BCAST_DEPTH
==>
begin
  SendKind(HOLD);
  engine.phase := HOLD_WAIT;
end;

rule "engine sees the lanes idle"
  engine.phase = HOLD_WAIT
  & (!HOLD_WAITS_DELIVERY | Delivered())
  & LanesIdle()
  & (engine.operation = COMMIT_RUN | !BIST_WAITS_DRAIN
     | (Drained(0) & Drained(1)))
==>
begin
  if engine.operation = COMMIT_RUN then
    engine.phase := CONFIG_STREAM;
  else
    engine.phase := BIST_MEMORY;
  end;
end;

rule "engine streams the configuration"
  engine.phase = CONFIG_STREAM & engine.bcast_count < BCAST_DEPTH
==>
var m : Message;
begin
  undefine m;
  m.config := engine.shadow;
  if !engine.config_sent then
    m.kind := CONFIG_LOW;
    engine.config_sent := true;
  else
    m.kind := CONFIG_HIGH;
    engine.phase := UNHOLD;
  end;
  Broadcast(m);
end;

-- March C- leaves every word written; a failing bank leaves it anything
rule "BIST runs over the held lanes"
  engine.phase = BIST_MEMORY
==>
begin
  assert LanesIdle() "BIST with a request between read and check";
  for l : LaneId do
    for b : BlockId do
      lanes[l].table[b].valid := true;
      lanes[l].table[b].id := 0;
      lanes[l].table[b].current := false;
    end;
  end;
  Complete(BIST_RUN);
  engine.clearing := true;
  engine.phase := CLEAR_START;
end;

-- -----------------------------------------------------------------------------
-- Lanes take the broadcast in one cycle
-- -----------------------------------------------------------------------------
rule "lanes take a broadcast"
  engine.bcast_count > 0
==>
var
  m : Message;
  aged : boolean;
begin
  m := engine.bcast[0];
  for i := 0 to BCAST_DEPTH - 1 do
    if i + 1 < BCAST_DEPTH then
      engine.bcast[i] := engine.bcast[i + 1];
    end;
  end;
  undefine engine.bcast[BCAST_DEPTH - 1];
  engine.bcast_count := engine.bcast_count - 1;

  aged := false;
  for l : LaneId do
    switch m.kind
    case TABLE_WRITE:
      assert !lanes[l].held "table write to a held lane";
      lanes[l].table[m.block] := m.entry;
      if lanes[l].read.valid then
        lanes[l].read.before_write := true;
      end;

    case CLEAR_ALL:
      assert lanes[l].held "clear of a lane in traffic";
      for b : BlockId do
        ClearEntry(lanes[l].table[b]);
      end;
      for x : ExtentId do
        lanes[l].active[x] := false;
      end;
      aged := true;

    case ACTIVATE:
      assert !lanes[l].held "activation in a held lane";
      assert !lanes[l].active[m.id] "activation of an active extent";
      lanes[l].active[m.id] := true;

    case DEACTIVATE_FLIP:
      assert !lanes[l].held "deactivation in a held lane";
      assert lanes[l].active[m.id] "deactivation of an inactive extent";
      lanes[l].active[m.id] := false;
      lanes[l].epoch := 1 - lanes[l].epoch;
      if m.ages then
        aged := true;
      end;

    case HOLD:
      assert !lanes[l].held "hold of a held lane";
      lanes[l].held := true;

    case CONFIG_LOW:
      assert lanes[l].held "configuration write to a lane in traffic";
      assert !lanes[l].read.valid "configuration changes under a request";
      lanes[l].config_low := m.config;

    case CONFIG_HIGH:
      assert lanes[l].held "configuration write to a lane in traffic";
      assert !lanes[l].read.valid "configuration changes under a request";
      lanes[l].config_high := m.config;

    case RELEASE_HOLD:
      assert lanes[l].held "release of a lane that is not held";
      lanes[l].held := false;
    end;
  end;
  if aged then
    AgeWatched();
  end;
end;

-- -----------------------------------------------------------------------------
-- Lane traffic, each lane with its own crossbar queue and channel port
-- -----------------------------------------------------------------------------
ruleset l : LaneId; b : BlockId do
rule "lane accepts a request and reads its entry"
  !lanes[l].held & !lanes[l].read.valid & !lanes[l].out.valid
==>
begin
  lanes[l].read.valid := true;
  lanes[l].read.block := b;
  lanes[l].read.entry := lanes[l].table[b];
  lanes[l].read.before_write := false;
end;
end;

ruleset l : LaneId do
rule "lane checks a request"
  lanes[l].read.valid
==>
var
  r       : Read;
  passes  : boolean;
  covered : boolean;
begin
  r := lanes[l].read;
  assert lanes[l].config_low = lanes[l].config_high
    "a request uses parts of two configurations";

  passes := false;
  if r.entry.valid then
    passes := lanes[l].active[r.entry.id];
  end;
  covered := false;
  for x : ExtentId do
    if engine.allocated[x] & lanes[l].active[x] then
      if engine.extent_blocks[x][r.block] then
        covered := true;
      end;
    end;
  end;
  assert passes = covered "a request sees part of an extent";

  if passes then
    assert engine.allocated[r.entry.id] "a request passes on a free extent";
    assert engine.extent_blocks[r.entry.id][r.block] & r.entry.current
      "a request passes on a stale entry";
    assert lanes[l].pass_count < PASS_DEPTH "pass pulse overflow";
    lanes[l].passes[lanes[l].pass_count] := lanes[l].epoch;
    lanes[l].pass_count := lanes[l].pass_count + 1;
    lanes[l].out.valid := true;
    lanes[l].out.epoch := lanes[l].epoch;
    lanes[l].out.mark := (r.block = 0 ? WATCHED : OTHER);
  end;
  ClearRead(lanes[l].read);
end;

rule "crossbar counts a pass"
  lanes[l].pass_count > 0
==>
var e : EpochId;
begin
  e := lanes[l].passes[0];
  for i := 0 to PASS_DEPTH - 1 do
    if i + 1 < PASS_DEPTH then
      lanes[l].passes[i] := lanes[l].passes[i + 1];
    end;
  end;
  undefine lanes[l].passes[PASS_DEPTH - 1];
  lanes[l].pass_count := lanes[l].pass_count - 1;
  pending[e] := pending[e] + 1;
end;

-- The pass pulse takes one cycle and the path to a port register two, so a
-- request never leaves the lane before its pass is counted
rule "crossbar takes a request"
  lanes[l].out.valid & !lanes[l].port_slot.valid
  & (!COUNT_BEFORE_SEND | lanes[l].pass_count = 0)
==>
begin
  lanes[l].port_slot := lanes[l].out;
  ClearSlot(lanes[l].out);
end;

-- Credit may be withheld for any time, so a send may wait forever
rule "port sends on credit"
  lanes[l].port_slot.valid
==>
var e : EpochId;
begin
  if lanes[l].port_slot.mark = WATCHED then
    assert !OldInFlight()
      "a request checked before a release reaches a channel after the next owner";
  end;
  e := lanes[l].port_slot.epoch;
  assert pending[e] > 0 "send of a request that was never counted";
  pending[e] := pending[e] - 1;
  ClearSlot(lanes[l].port_slot);
end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "epoch counters match the requests past the check"
  forall e : EpochId do
    pending[e] + PassCount(e) = InFlight(e)
  end;

invariant "lanes agree with the engine"
  forall l : LaneId do
    engine.bcast_count = 0 -> lanes[l].epoch = engine.epoch
  end;

liveness "every operation can finish and every queue can drain"
  engine.phase = IDLE & engine.bcast_count = 0
  & forall l : LaneId do
      !lanes[l].read.valid & !lanes[l].out.valid & !lanes[l].port_slot.valid
      & lanes[l].pass_count = 0
    end;
