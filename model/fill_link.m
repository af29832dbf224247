--------------------------------------------------------------------------------
-- fill_link.m
-- Fill request and return link under both resets
--------------------------------------------------------------------------------

const
  LINES      : 2;
  BEATS      : 3;
  DEPTH      : 2;
  RESETS     : 4;

  -- Set false to leave the memory port out of mrst_n, or to let a core reset
  -- forget the line in flight instead of dropping it to its last beat.
  PORT_RESET : true;
  DROP_LINE  : true;

type
  line_t   : 0..LINES-1;
  beat_t   : 0..BEATS-1;
  count_t  : 0..BEATS;
  depth_t  : 0..DEPTH;
  entry_t  : 0..DEPTH-1;
  budget_t : 0..RESETS;

  beat_msg : record
    line    : line_t;
    index   : beat_t;
    last    : boolean;
    current : boolean;
  end;

var
  -- Reset pins and budget
  rst          : boolean;
  mrst         : boolean;
  budget       : budget_t;

  -- Fill engine, clk, rst_n
  tag_valid    : array [line_t] of boolean;
  want         : array [line_t] of boolean;
  filling      : boolean;
  fill_line    : line_t;
  fill_count   : count_t;

  -- Channel clk half, mrst_n through the clk synchronizer
  clk_reset    : boolean;
  req_toggle   : boolean;
  ack_sync     : boolean;
  req_line     : line_t;
  req_current  : boolean;
  inflight     : boolean;
  drop         : boolean;

  -- Channel mclk half, mrst_n
  mclk_reset   : boolean;
  req_sync     : boolean;
  ack_toggle   : boolean;
  fifo         : array [entry_t] of beat_msg;
  fifo_count   : depth_t;

  -- Memory controller fill port
  port_reset   : boolean;
  port_busy    : boolean;
  port_line    : line_t;
  port_beat    : beat_t;
  port_current : boolean;

--------------------------------------------------------------------------------
-- Helpers
--------------------------------------------------------------------------------

-- The current flag is a checker field only. Every line still on the link
-- loses it when the engine asks for a new one.
procedure MarkStale();
begin
  for i : entry_t do
    if i < fifo_count then
      fifo[i].current := false;
    endif;
  endfor;
  if port_busy then
    port_current := false;
  endif;
end;

procedure ClearFifo();
begin
  for i : entry_t do
    undefine fifo[i];
  endfor;
  fifo_count := 0;
end;

procedure ClearPort();
begin
  port_busy := false;
  undefine port_line;
  undefine port_beat;
  undefine port_current;
end;

procedure ClearRequest();
begin
  inflight := false;
  undefine req_line;
  undefine req_current;
end;

procedure AbandonFill();
begin
  filling := false;
  undefine fill_line;
  undefine fill_count;
end;

-- Assertion is asynchronous in every synchronizer, so both halves, the
-- engine's view of the channel and the port enter reset together.
procedure MemoryResetAssert();
begin
  mrst := true;
  clk_reset := true;
  mclk_reset := true;
  req_toggle := false;
  ack_sync := false;
  drop := false;
  ClearRequest();
  req_sync := false;
  ack_toggle := false;
  ClearFifo();
  if PORT_RESET then
    port_reset := true;
    ClearPort();
  endif;
  AbandonFill();
end;

-- The channel sees the core reset as a synchronous clear that marks the
-- line in flight for dropping and keeps its toggles and FIFO running.
procedure CoreResetAssert();
begin
  rst := true;
  for x : line_t do
    tag_valid[x] := false;
    want[x] := false;
  endfor;
  AbandonFill();
  if !clk_reset & inflight then
    if DROP_LINE then
      drop := true;
    else
      inflight := false;
    endif;
  endif;
end;

function Quiet() : boolean;
begin
  return budget = 0 & !rst & !mrst & !clk_reset & !mclk_reset & !port_reset
       & !filling & !inflight & !port_busy & fifo_count = 0
       & forall x : line_t do !want[x] endforall;
end;

--------------------------------------------------------------------------------
-- Start
--------------------------------------------------------------------------------

startstate "out of reset"
begin
  rst := false;
  mrst := false;
  budget := RESETS;
  for x : line_t do
    tag_valid[x] := false;
    want[x] := false;
  endfor;
  AbandonFill();
  clk_reset := false;
  req_toggle := false;
  ack_sync := false;
  drop := false;
  ClearRequest();
  mclk_reset := false;
  req_sync := false;
  ack_toggle := false;
  ClearFifo();
  port_reset := false;
  ClearPort();
end;

--------------------------------------------------------------------------------
-- Resets
--------------------------------------------------------------------------------

rule "rst_n asserted"
  !rst & budget > 0
==>
begin
  budget := budget - 1;
  CoreResetAssert();
end;

rule "rst_n released"
  rst
==>
begin
  rst := false;
end;

rule "mrst_n asserted"
  !mrst & budget > 0
==>
begin
  budget := budget - 1;
  MemoryResetAssert();
end;

rule "mrst_n released"
  mrst
==>
begin
  mrst := false;
end;

rule "channel clk half leaves reset"
  !mrst & clk_reset
==>
begin
  clk_reset := false;
end;

rule "channel mclk half leaves reset"
  !mrst & mclk_reset
==>
begin
  mclk_reset := false;
end;

rule "memory port leaves reset"
  !mrst & port_reset
==>
begin
  port_reset := false;
end;

--------------------------------------------------------------------------------
-- Fill engine, clk
--------------------------------------------------------------------------------

ruleset x : line_t do
  rule "pair misses on line"
    !rst & !tag_valid[x] & !want[x]
  ==>
  begin
    want[x] := true;
  end;

  rule "engine requests line"
    !rst & !filling & want[x] & !tag_valid[x]
    & !clk_reset & !inflight & req_toggle = ack_sync
  ==>
  begin
    MarkStale();
    filling := true;
    fill_line := x;
    fill_count := 0;
    req_line := x;
    req_current := true;
    req_toggle := !req_toggle;
    inflight := true;
  end;
endruleset;

--------------------------------------------------------------------------------
-- Channel crossings
--------------------------------------------------------------------------------

rule "request toggle reaches mclk"
  !mclk_reset & req_sync != req_toggle
==>
begin
  req_sync := req_toggle;
end;

rule "ack toggle reaches clk"
  !clk_reset & ack_sync != ack_toggle
==>
begin
  ack_sync := ack_toggle;
end;

rule "fill request handshake"
  !mclk_reset & req_sync != ack_toggle & !port_reset & !port_busy
==>
begin
  assert !clk_reset & req_toggle != ack_sync & !isundefined(req_line)
    "request address not held across mclk";
  port_busy := true;
  port_line := req_line;
  port_beat := 0;
  port_current := req_current;
  ack_toggle := !ack_toggle;
end;

rule "memory returns beat"
  !port_reset & port_busy & !mclk_reset & fifo_count < DEPTH
==>
begin
  fifo[fifo_count].line := port_line;
  fifo[fifo_count].index := port_beat;
  fifo[fifo_count].last := port_beat = BEATS - 1;
  fifo[fifo_count].current := port_current;
  fifo_count := fifo_count + 1;
  if port_beat = BEATS - 1 then
    ClearPort();
  else
    port_beat := port_beat + 1;
  endif;
end;

rule "channel takes beat"
  !clk_reset & fifo_count > 0
==>
var
  head : beat_msg;
begin
  head := fifo[0];
  for i : entry_t do
    if i < DEPTH - 1 then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  undefine fifo[DEPTH - 1];
  fifo_count := fifo_count - 1;

  -- Cancelled line
  if drop then
    if head.last then
      drop := false;
      ClearRequest();
    endif;
    return;
  endif;

  assert inflight "beat arrives with no line in flight";
  assert !rst & filling "beat arrives while the fill engine expects none";

  -- Data and order
  assert head.current "data: beat of an older line reaches the engine";
  assert head.line = fill_line "data: beat of another line reaches the engine";
  assert head.index = fill_count "order: beat out of order";
  assert head.last = (fill_count = BEATS - 1) "order: last flag off the line end";

  fill_count := fill_count + 1;
  if head.last then
    tag_valid[fill_line] := true;
    want[fill_line] := false;
    AbandonFill();
    ClearRequest();
  endif;
end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

invariant "ownership: one line on the link"
  (forall i : entry_t do
     i < fifo_count ->
       (fifo[i].line = fifo[0].line & fifo[i].current = fifo[0].current)
   endforall)
  & ((port_busy & fifo_count > 0) ->
       (port_line = fifo[0].line & port_current = fifo[0].current))
  & ((!mclk_reset & req_sync != ack_toggle) -> (!port_busy & fifo_count = 0));

invariant "ownership: one fill in the engine"
  filling -> (inflight & !drop & fill_line = req_line);

liveness "requested line arrives once resets end"
  Quiet();
