--------------------------------------------------------------------------------
-- lookup_pipeline.m
-- Lookup, miss, fill, replay and reorder pipeline by cycle
--------------------------------------------------------------------------------

const
  SLOTS            : 2;
  PAIRS            : 2;
  LANES            : 2;
  SETS             : 2;
  LINES            : 3;
  STAGES           : 2;
  ROB              : 2;
  WRITES           : 2;
  FREE_DELAY       : 2;
  RESETS           : 1;
  FILL_BOUND       : 4;
  SCENARIO         : 0;

  CONTEXTS         : SLOTS * PAIRS;
  NONE             : LINES;
  DEPTH            : 5;

  -- Protocol choices. Each one set false gives a counterexample that is kept
  -- with the test cases.
  WAKE_ON_HANDOVER : true;
  WAKE_ON_ABORT    : true;
  EARLY_INVALID    : true;
  HOLD_OWNER       : true;
  OWNER_FILLS      : true;
  RESERVE_ORDER    : true;

type
  context_t    : 0..CONTEXTS-1;
  pick_t       : 0..CONTEXTS;
  slot_t       : 0..SLOTS-1;
  lane_t       : 0..LANES-1;
  set_t        : 0..SETS-1;
  line_t       : 0..LINES-1;
  need_t       : 0..LINES;
  stage_t      : 0..STAGES-1;
  age_t        : 0..CONTEXTS+ROB-1;
  live_t       : 0..CONTEXTS+ROB;
  position_t   : 1..DEPTH;
  rob_t        : 0..ROB-1;
  rob_count_t  : 0..ROB;
  write_t      : 0..WRITES;
  timer_t      : 0..FREE_DELAY;
  fills_t      : 0..FILL_BOUND;
  budget_t     : 0..RESETS;

  context_state : enum { EMPTY, READY, INFLIGHT, PARKED, FINISHED };
  entry_kind    : enum { BUBBLE, ISSUE, WRITE };
  fill_state    : enum { FILL_IDLE, FILL_WAIT, FILL_WRITE };

  context_rec : record
    state    : context_state;
    stage    : stage_t;
    done     : array [lane_t] of boolean;
    want     : boolean;
    reserved : boolean;
    age      : age_t;
    fills    : fills_t;
  end;

  entry_rec : record
    kind      : entry_kind;
    context   : context_t;
    lanes     : array [lane_t] of boolean;
    split     : boolean;
    hit       : array [lane_t] of boolean;
    miss_set  : set_t;
    miss_line : line_t;
    first     : boolean;
    last      : boolean;
  end;

  rob_rec : record
    context : context_t;
    age     : age_t;
    written : array [lane_t] of boolean;
  end;

var
  budget        : budget_t;

  -- Scheduler and slots
  ctx           : array [context_t] of context_rec;
  slot_timer    : array [slot_t] of timer_t;
  owner         : pick_t;
  pending_out   : live_t;

  -- Tags and checker copy of the banks
  tag_valid     : array [set_t] of boolean;
  tag_line      : array [set_t] of line_t;
  bank_line     : array [set_t] of line_t;

  -- Fill engine and channel
  fill          : fill_state;
  fill_set      : set_t;
  fill_line     : line_t;
  fill_issued   : write_t;
  channel_ready : boolean;
  abandoned     : boolean;

  -- P1 to P5
  pipe          : array [position_t] of entry_rec;

  -- Reorder buffer
  rob           : array [rob_t] of rob_rec;
  rob_count     : rob_count_t;

  -- Checker only
  progress      : boolean;

--------------------------------------------------------------------------------
-- Footprints
--------------------------------------------------------------------------------

-- Context c is slot c / 2, pair c % 2. Scenario 0 is three pairs that each
-- straddle sets 0 and 1 on lines of their own, with the fourth sharing lines
-- of two of them. In scenario 1 the two lanes of every pair need different
-- lines of one set, swapped in the last stage. In scenario 2 every pair shares
-- one line in the first stage and the lanes conflict in the last.
function Need(sc : 0..2; c : context_t; st : stage_t; l : lane_t;
              s : set_t) : need_t;
var
  swapped : lane_t;
begin
  if sc = 0 then
    if c = 3 then
      return s;
    endif;
    return c;
  endif;

  if sc = 1 then
    swapped := (st = 0) ? l : LANES - 1 - l;
    if c = 0 then
      return (s = 0) ? swapped : NONE;
    elsif c = 1 then
      return (s = 0) ? 1 + swapped : 0;
    elsif c = 2 then
      return (s = 1) ? 1 + swapped : NONE;
    else
      return (s = 0) ? 2 * swapped : 2 - swapped;
    endif;
  endif;

  if st = 0 then
    return (s = 0) ? 0 : NONE;
  endif;
  return (s = 1) ? (c + l) % LINES : NONE;
end;

--------------------------------------------------------------------------------
-- Helpers
--------------------------------------------------------------------------------

procedure ClearContext(c : context_t);
begin
  ctx[c].state := EMPTY;
  undefine ctx[c].stage;
  undefine ctx[c].done;
  undefine ctx[c].want;
  undefine ctx[c].reserved;
  undefine ctx[c].age;
  undefine ctx[c].fills;
end;

procedure ClearEntry(var e : entry_rec);
begin
  undefine e;
  e.kind := BUBBLE;
end;

procedure ClearFill();
begin
  fill := FILL_IDLE;
  undefine fill_set;
  undefine fill_line;
  undefine fill_issued;
end;

procedure ClearRob(i : rob_t);
begin
  undefine rob[i];
end;

procedure ClearAll();
begin
  for c : context_t do
    ClearContext(c);
  endfor;
  for s : slot_t do
    slot_timer[s] := 0;
  endfor;
  owner := CONTEXTS;
  pending_out := 0;
  for s : set_t do
    tag_valid[s] := false;
    undefine tag_line[s];
    undefine bank_line[s];
  endfor;
  ClearFill();
  for p : position_t do
    ClearEntry(pipe[p]);
  endfor;
  for i : rob_t do
    ClearRob(i);
  endfor;
  rob_count := 0;
end;

function IsLast(c : context_t) : boolean;
begin
  return ctx[c].stage = STAGES - 1;
end;

function AllDone(c : context_t) : boolean;
begin
  return forall l : lane_t do ctx[c].done[l] endforall;
end;

function OlderReserved(c : context_t) : boolean;
begin
  return forall d : context_t do
    (d != c & ctx[d].state != EMPTY & !ctx[d].reserved) -> ctx[d].age > ctx[c].age
  endforall;
end;

function Eligible(c : context_t) : boolean;
begin
  if ctx[c].state != READY then
    return false;
  endif;
  if IsLast(c) & !ctx[c].reserved then
    return rob_count < ROB & (OlderReserved(c) | !RESERVE_ORDER);
  endif;
  return true;
end;

function AnyEligible() : boolean;
begin
  return exists c : context_t do Eligible(c) endexists;
end;

function RobHeadDone() : boolean;
begin
  return rob_count > 0 & forall l : lane_t do rob[0].written[l] endforall;
end;

--------------------------------------------------------------------------------
-- Reorder buffer
--------------------------------------------------------------------------------

procedure Reserve(c : context_t);
begin
  rob[rob_count].context := c;
  rob[rob_count].age := ctx[c].age;
  for l : lane_t do
    rob[rob_count].written[l] := false;
  endfor;
  rob_count := rob_count + 1;
  ctx[c].reserved := true;
  undefine ctx[c].age;
end;

procedure RobWrite(c : context_t; l : lane_t);
var
  found : boolean;
begin
  found := false;
  for i : rob_t do
    if !found & i < rob_count then
      if rob[i].context = c & !rob[i].written[l] then
        rob[i].written[l] := true;
        found := true;
      endif;
    endif;
  endfor;
  assert found "order: last-stage lane written with no reserved entry";
end;

procedure Leave();
begin
  assert rob[0].age = 0 "order: result leaves out of arrival order";
  for i : rob_t do
    if i < ROB - 1 then
      rob[i] := rob[i + 1];
    endif;
  endfor;
  ClearRob(ROB - 1);
  rob_count := rob_count - 1;
  progress := true;
  pending_out := pending_out - 1;
  for i : rob_t do
    if i < rob_count then
      rob[i].age := rob[i].age - 1;
    endif;
  endfor;
  for c : context_t do
    if ctx[c].state != EMPTY then
      if !ctx[c].reserved then
        ctx[c].age := ctx[c].age - 1;
      endif;
    endif;
  endfor;
end;

--------------------------------------------------------------------------------
-- Scoreboard
--------------------------------------------------------------------------------

procedure Wake(c : context_t);
begin
  if ctx[c].state = PARKED then
    ctx[c].state := READY;
  endif;
end;

-- Round robin from the releasing owner over every context whose want bit is
-- set, whether parked, ready or in flight.
procedure Release(c : context_t);
var
  next : pick_t;
  d    : context_t;
begin
  next := CONTEXTS;
  for k : context_t do
    d := (c + 1 + k) % CONTEXTS;
    if next = CONTEXTS & ctx[d].state != EMPTY & ctx[d].state != FINISHED then
      if ctx[d].want then
        next := d;
      endif;
    endif;
  endfor;
  owner := next;
  if next != CONTEXTS then
    if isundefined(ctx[next].fills) then
      ctx[next].fills := 0;
    endif;
    if WAKE_ON_HANDOVER then
      for d : context_t do
        Wake(d);
      endfor;
    endif;
  endif;
end;

procedure FreeSlotWhenDone(c : context_t);
var
  s : slot_t;
begin
  s := c / PAIRS;
  if forall k : 0..PAIRS-1 do ctx[s * PAIRS + k].state = FINISHED endforall then
    slot_timer[s] := FREE_DELAY;
  endif;
end;

procedure Complete(c : context_t);
begin
  ctx[c].want := false;
  undefine ctx[c].fills;
  for l : lane_t do
    ctx[c].done[l] := false;
  endfor;
  if owner = c then
    Release(c);
  endif;
  if IsLast(c) then
    ctx[c].state := FINISHED;
    undefine ctx[c].stage;
    undefine ctx[c].done;
    undefine ctx[c].want;
    FreeSlotWhenDone(c);
  else
    ctx[c].stage := ctx[c].stage + 1;
    ctx[c].state := READY;
  endif;
end;

procedure LaneDone(c : context_t; l : lane_t);
begin
  ctx[c].done[l] := true;
  progress := true;
  if IsLast(c) then
    RobWrite(c, l);
  endif;
end;

procedure Miss(c : context_t; s : set_t; n : line_t);
begin
  ctx[c].want := true;
  if owner = CONTEXTS then
    owner := c;
    if isundefined(ctx[c].fills) then
      ctx[c].fills := 0;
    endif;
  endif;
  if (owner = c | !OWNER_FILLS) & fill = FILL_IDLE then
    fill := FILL_WAIT;
    fill_set := s;
    fill_line := n;
  endif;
  ctx[c].state := PARKED;
end;

--------------------------------------------------------------------------------
-- Pipeline stages
--------------------------------------------------------------------------------

procedure Issue(c : context_t; was_owner : pick_t; var e : entry_rec);
var
  chosen : boolean;
begin
  undefine e;
  e.kind := ISSUE;
  e.context := c;
  e.split := was_owner = c;
  chosen := false;
  for l : lane_t do
    e.lanes[l] := !ctx[c].done[l] & !(e.split & chosen);
    if e.lanes[l] then
      chosen := true;
    endif;
  endfor;
  if IsLast(c) & !ctx[c].reserved then
    Reserve(c);
  endif;
  ctx[c].state := INFLIGHT;
end;

-- P4, tag compare and bank fetch
procedure Compare(var e : entry_rec);
var
  c : context_t;
  n : need_t;
  missed : boolean;
begin
  c := e.context;
  assert ctx[c].state = INFLIGHT "ownership: lookup of a context not in flight";
  missed := false;
  for l : lane_t do
    if e.lanes[l] then
      e.hit[l] := true;
      for s : set_t do
        n := Need(SCENARIO, c, ctx[c].stage, l, s);
        if n != NONE then
          if !(tag_valid[s] & tag_line[s] = n) then
            e.hit[l] := false;
            if !missed then
              missed := true;
              e.miss_set := s;
              e.miss_line := n;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- Data
  for l : lane_t do
    if e.lanes[l] then
      if e.hit[l] then
        for s : set_t do
          n := Need(SCENARIO, c, ctx[c].stage, l, s);
          if n != NONE then
            assert !isundefined(bank_line[s]) & bank_line[s] = n
              "data: hit reads a bank that does not hold its line";
          endif;
        endfor;
      endif;
    endif;
  endfor;
end;

-- P5, result known to the scheduler
procedure Result(e : entry_rec);
var
  c   : context_t;
  hit : boolean;
begin
  c := e.context;
  assert ctx[c].state = INFLIGHT "ownership: result for a context not in flight";
  hit := forall l : lane_t do e.lanes[l] -> e.hit[l] endforall;
  if hit then
    for l : lane_t do
      if e.lanes[l] then
        LaneDone(c, l);
      endif;
    endfor;
    if AllDone(c) then
      Complete(c);
    else
      ctx[c].state := READY;
    endif;
  else
    Miss(c, e.miss_set, e.miss_line);
  endif;
end;

-- P4, fill write in the bank slot of a skipped pick
procedure FillWrite(e : entry_rec);
begin
  assert fill = FILL_WRITE "ownership: write cycle with no fill";
  undefine bank_line[fill_set];
  if e.first & EARLY_INVALID then
    tag_valid[fill_set] := false;
    undefine tag_line[fill_set];
  endif;
  if !e.last then
    return;
  endif;

  bank_line[fill_set] := fill_line;
  tag_valid[fill_set] := true;
  tag_line[fill_set] := fill_line;
  ClearFill();
  progress := true;
  if !HOLD_OWNER & owner != CONTEXTS then
    Release(owner);
  endif;

  -- Progress bound
  for d : context_t do
    if ctx[d].state != EMPTY & ctx[d].state != FINISHED then
      if !isundefined(ctx[d].fills) then
        assert ctx[d].fills < FILL_BOUND
          "livelock: owner still incomplete after the fill bound";
        ctx[d].fills := ctx[d].fills + 1;
      endif;
    endif;
  endfor;

  -- P5 has already parked a pair whose compare missed this line one cycle
  -- early, so the wake reaches it as well.
  for d : context_t do
    Wake(d);
  endfor;
end;

--------------------------------------------------------------------------------
-- One clk cycle
--------------------------------------------------------------------------------

function Allowed(p : pick_t; w : boolean; b : boolean) : boolean;
begin
  if w & !(fill = FILL_WRITE & fill_issued < WRITES) then
    return false;
  endif;
  if b & !RobHeadDone() then
    return false;
  endif;
  if w | !AnyEligible() then
    return p = CONTEXTS;
  endif;
  return p != CONTEXTS & Eligible(p);
end;

procedure Cycle(p : pick_t; w : boolean; b : boolean);
var
  was_owner : pick_t;
  entry     : entry_rec;
begin
  was_owner := owner;
  progress := false;

  -- Slot release after colour reads
  for s : slot_t do
    if slot_timer[s] > 0 then
      slot_timer[s] := slot_timer[s] - 1;
      if slot_timer[s] = 0 then
        for k : 0..PAIRS-1 do
          ClearContext(s * PAIRS + k);
        endfor;
      endif;
    endif;
  endfor;

  -- Blender
  if b then
    Leave();
  endif;

  -- P5 then P4
  if pipe[5].kind = ISSUE then
    Result(pipe[5]);
  endif;
  if pipe[4].kind = ISSUE then
    Compare(pipe[4]);
  elsif pipe[4].kind = WRITE then
    FillWrite(pipe[4]);
  endif;

  -- Advance
  for k : position_t do
    if k < DEPTH then
      pipe[DEPTH + 1 - k] := pipe[DEPTH - k];
    endif;
  endfor;

  -- P0
  ClearEntry(entry);
  if w then
    entry.kind := WRITE;
    entry.first := fill_issued = 0;
    entry.last := fill_issued = WRITES - 1;
    fill_issued := fill_issued + 1;
  elsif p != CONTEXTS then
    Issue(p, was_owner, entry);
  endif;
  pipe[1] := entry;
end;

--------------------------------------------------------------------------------
-- Start
--------------------------------------------------------------------------------

startstate "empty"
begin
  budget := RESETS;
  channel_ready := true;
  abandoned := false;
  progress := false;
  ClearAll();
end;

--------------------------------------------------------------------------------
-- Rules
--------------------------------------------------------------------------------

ruleset p : pick_t; w : boolean; b : boolean do
  rule "clk"
    Allowed(p, w, b)
  ==>
  begin
    Cycle(p, w, b);
  end;
endruleset;

ruleset s : slot_t do
  rule "quad arrives"
    (forall k : 0..PAIRS-1 do ctx[s * PAIRS + k].state = EMPTY endforall)
    & (forall t : slot_t do t < s -> ctx[t * PAIRS].state != EMPTY endforall)
  ==>
  var
    c : context_t;
  begin
    progress := false;
    for k : 0..PAIRS-1 do
      c := s * PAIRS + k;
      ctx[c].state := READY;
      ctx[c].stage := 0;
      for l : lane_t do
        ctx[c].done[l] := false;
      endfor;
      ctx[c].want := false;
      ctx[c].reserved := false;
      ctx[c].age := pending_out;
      pending_out := pending_out + 1;
    endfor;
  end;
endruleset;

rule "fill data arrives"
  fill = FILL_WAIT & channel_ready
==>
begin
  progress := false;
  fill := FILL_WRITE;
  fill_issued := 0;
end;

rule "channel ready again"
  !channel_ready
==>
begin
  progress := false;
  channel_ready := true;
  if abandoned & WAKE_ON_ABORT then
    for d : context_t do
      Wake(d);
    endfor;
  endif;
  abandoned := false;
end;

rule "rst_n pulse"
  budget > 0
==>
begin
  progress := false;
  budget := budget - 1;
  if fill != FILL_IDLE then
    channel_ready := false;
  endif;
  ClearAll();
end;

-- The engine abandons the line and its write cycles already in the pipe. The
-- tag stays as the writes left it, and the waiting pairs are woken when the
-- channel can take a request again.
rule "mrst_n pulse"
  budget > 0
==>
begin
  progress := false;
  budget := budget - 1;
  channel_ready := false;
  abandoned := true;
  ClearFill();
  for k : position_t do
    if pipe[k].kind = WRITE then
      ClearEntry(pipe[k]);
    endif;
  endfor;
end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

function OwnerNeeds(s : set_t; n : line_t) : boolean;
begin
  if owner = CONTEXTS then
    return false;
  endif;
  if ctx[owner].state = EMPTY | ctx[owner].state = FINISHED then
    return false;
  endif;
  return exists l : lane_t do Need(SCENARIO, owner, ctx[owner].stage, l, s) = n endexists;
end;

invariant "ownership: the fill in flight is a line of the owner"
  fill != FILL_IDLE -> OwnerNeeds(fill_set, fill_line);

invariant "ownership: owner wants its line"
  owner != CONTEXTS ->
    (ctx[owner].state != EMPTY & ctx[owner].state != FINISHED & ctx[owner].want);

invariant "order: reorder buffer in arrival order"
  forall i : rob_t do
    i < rob_count -> rob[i].age = i
  endforall;

-- Progress is a lane done, a pair leaving or a fill completing. A stuck pair
-- soon blocks every other through the reorder buffer, and fills that never
-- complete a pair trip the fill bound, so this stands for every quad leaving.
-- States before the last reset have copies after a reset at time zero.
liveness "progress once resets end"
  budget > 0 | progress
  | (rob_count = 0 & fill = FILL_IDLE
     & forall c : context_t do ctx[c].state = EMPTY endforall);
