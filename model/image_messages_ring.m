-- ============================================================================
-- image_messages_ring.m
-- Move ring and stage A reservations of the banks
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  BANKS         : 3;
  MAX_BUDGET    : 3;
  FIFO_DEPTH    : 1;
  PIPE_DEPTH    : 1;
  MOVE_DEPTH    : 1;

  -- ops issued and not yet placed or discarded
  OPS           : 15;

  -- rule switch, true for the rule as specified
  RING_LOW_FIRST: true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  bank_t   : 0..BANKS-1;
  budget_t : 0..MAX_BUDGET;
  level_t  : 0..MAX_BUDGET-1;
  fcount_t : 0..FIFO_DEPTH;
  pcount_t : 0..PIPE_DEPTH;
  mcount_t : 0..MOVE_DEPTH;
  ops_t    : 0..OPS;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- An op is only its budget here. A move in buffer v has budget v, so a move
-- buffer is a count.
var
  in_flight  : ops_t;
  fifo       : array [bank_t] of array [fcount_t] of budget_t;
  fifo_count : array [bank_t] of fcount_t;
  move_count : array [bank_t] of array [level_t] of mcount_t;
  reserved   : array [bank_t] of array [level_t] of mcount_t;
  pipe       : array [bank_t] of array [pcount_t] of budget_t;
  pipe_count : array [bank_t] of pcount_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_of(b: bank_t): bank_t;
begin
  return (b + 1) % BANKS;
end;

-- an op of budget k needs a free entry in the next bank's level k-1
function can_reserve(b: bank_t; k: budget_t): boolean;
begin
  if k = 0 then
    return true;
  endif;
  return move_count[next_of(b)][k - 1] + reserved[next_of(b)][k - 1] < MOVE_DEPTH;
end;

procedure admit(b: bank_t; k: budget_t);
begin
  if k > 0 then
    reserved[next_of(b)][k - 1] := reserved[next_of(b)][k - 1] + 1;
  endif;
  assert pipe_count[b] < PIPE_DEPTH "pipeline overfull";
  pipe[b][pipe_count[b]] := k;
  pipe_count[b] := pipe_count[b] + 1;
end;

procedure fifo_pop(b: bank_t);
begin
  for i: fcount_t do
    if i + 1 < fifo_count[b] then
      fifo[b][i] := fifo[b][i + 1];
    endif;
  endfor;
  fifo_count[b] := fifo_count[b] - 1;
  undefine fifo[b][fifo_count[b]];
end;

procedure pipe_pop(b: bank_t);
begin
  for i: pcount_t do
    if i + 1 < pipe_count[b] then
      pipe[b][i] := pipe[b][i + 1];
    endif;
  endfor;
  pipe_count[b] := pipe_count[b] - 1;
  undefine pipe[b][pipe_count[b]];
end;

function ops_held(): 0..BANKS * (FIFO_DEPTH + PIPE_DEPTH + MAX_BUDGET * MOVE_DEPTH);
var n: 0..BANKS * (FIFO_DEPTH + PIPE_DEPTH + MAX_BUDGET * MOVE_DEPTH);
begin
  n := 0;
  for b: bank_t do
    n := n + fifo_count[b] + pipe_count[b];
    for v: level_t do
      n := n + move_count[b][v];
    endfor;
  endfor;
  return n;
end;

startstate "power up"
begin
  in_flight := 0;
  undefine fifo;
  undefine pipe;
  for b: bank_t do
    fifo_count[b] := 0;
    pipe_count[b] := 0;
    for v: level_t do
      move_count[b][v] := 0;
      reserved[b][v] := 0;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Mapper
-- ----------------------------------------------------------------------------

ruleset b: bank_t; k: budget_t do
  rule "mapper issues an op"
    in_flight < OPS & fifo_count[b] < FIFO_DEPTH
  ==>
  begin
    fifo[b][fifo_count[b]] := k;
    fifo_count[b] := fifo_count[b] + 1;
    in_flight := in_flight + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Stage A
-- ----------------------------------------------------------------------------

-- A sequencer op only delays stage A, and every rule here may wait, so
-- sequencer ops are left out.
ruleset b: bank_t do

  ruleset v: level_t do
    rule "stage A takes ring op"
      pipe_count[b] < PIPE_DEPTH &
      move_count[b][v] > 0 & can_reserve(b, v) &
      (RING_LOW_FIRST
        ? forall u: level_t do u >= v | move_count[b][u] = 0 | !can_reserve(b, u) endforall
        : forall u: level_t do u <= v | move_count[b][u] = 0 endforall)
    ==>
    begin
      admit(b, v);
      move_count[b][v] := move_count[b][v] - 1;
    end;
  end;

  rule "stage A takes FIFO op"
    pipe_count[b] < PIPE_DEPTH &
    fifo_count[b] > 0 & can_reserve(b, fifo[b][0]) &
    (forall v: level_t do move_count[b][v] = 0 | !can_reserve(b, v) endforall)
  ==>
  begin
    admit(b, fifo[b][0]);
    fifo_pop(b);
  end;

-- ----------------------------------------------------------------------------
-- Stage M
-- ----------------------------------------------------------------------------

  -- placed, discarded or late
  rule "stage M places"
    pipe_count[b] > 0
  ==>
  var k: budget_t;
  begin
    k := pipe[b][0];
    pipe_pop(b);
    if k > 0 then
      reserved[next_of(b)][k - 1] := reserved[next_of(b)][k - 1] - 1;
    endif;
    in_flight := in_flight - 1;
  end;

  -- Any op with budget left may be refused, which covers every image the
  -- message model can hold.
  rule "stage M moves"
    pipe_count[b] > 0 & pipe[b][0] > 0
  ==>
  var k: budget_t;
  begin
    k := pipe[b][0];
    pipe_pop(b);
    reserved[next_of(b)][k - 1] := reserved[next_of(b)][k - 1] - 1;
    assert move_count[next_of(b)][k - 1] < MOVE_DEPTH "move buffer overflow";
    move_count[next_of(b)][k - 1] := move_count[next_of(b)][k - 1] + 1;
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "reservations cover the move buffers"
  forall b: bank_t do forall v: level_t do
    move_count[b][v] + reserved[b][v] <= MOVE_DEPTH
  endforall endforall;

invariant "ops in flight are counted"
  in_flight = ops_held();

liveness "quiescent state reachable"
  in_flight = 0;
