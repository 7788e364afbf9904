-- ============================================================================
-- image_messages_unreserved.m
-- Message model whose budget 2 ops reserve nothing
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  BANKS         : 2;
  SLOTS         : 4;
  SLOT_MOD      : 16;
  WORDS         : 2;
  WORD_BITS     : 1;
  NOZZLES       : 2;
  MASKS         : 1;
  DROPS         : 2;
  MAX_BUDGET    : 1;
  FIFO_DEPTH    : 1;
  PIPE_DEPTH    : 1;
  MOVE_DEPTH    : 1;

  -- words and slot offsets the mapper draws for, word 0 only to keep the
  -- full search short
  DRAW_WORDS    : 1;
  FIRST_OFFSET  : 2;
  LAST_OFFSET   : 3;

  -- rule switches, true for the rules as specified
  ABANDON_COUNT : true;
  RING_LOW_FIRST: true;
  LATE_AT_M     : true;
  CLEAR_IN_ORDER: true;
  READ_IN_WINDOW: true;

  -- run switches
  RESET_ANY_TIME: false;
  OVERRUN       : true;
  QUIESCENT_RUN : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  bank_t   : 0..BANKS-1;
  slot_t   : 0..SLOT_MOD-1;
  row_t    : 0..SLOTS-1;
  word_t   : 0..WORDS-1;
  wcount_t : 0..WORDS;
  lane_t   : 0..WORD_BITS-1;
  nozzle_t : 0..NOZZLES-1;
  drop_t   : 1..DROPS;
  cell_t   : 0..DROPS+1;
  budget_t : 0..MAX_BUDGET;
  level_t  : 0..MAX_BUDGET-1;
  fcount_t : 0..FIFO_DEPTH;
  pcount_t : 0..PIPE_DEPTH;
  mcount_t : 0..MOVE_DEPTH;
  rcount_t : 0..(SLOTS/BANKS)*WORDS;
  tally_t  : array [drop_t] of 0..100;

  kind_t   : enum { INSERT, MOVE, READ, CLEAR_ABANDON, CLEAR_RESET };
  status_t : enum { FREE, HELD, LIVE, PLACED };

  op_t : record
    kind   : kind_t;
    slot   : slot_t;
    word   : word_t;
    bits   : array [lane_t] of cell_t;
    budget : budget_t;
  end;

  drop_rec_t : record
    status : status_t;
    slot   : slot_t;
    budget : budget_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- image and the slot each word is cleared for (undefined when dirty)
  image        : array [row_t] of array [nozzle_t] of cell_t;
  cleared_for  : array [row_t] of array [word_t] of slot_t;

  drops        : array [drop_t] of drop_rec_t;

  -- mapper
  group        : op_t;
  group_valid  : boolean;
  credit       : array [bank_t] of fcount_t;

  -- input FIFO, the crossbar flight folded in
  fifo         : array [bank_t] of array [fcount_t] of op_t;
  fifo_count   : array [bank_t] of fcount_t;

  -- move buffers by budget after the move, with reservations
  move_buf     : array [bank_t] of array [level_t] of array [mcount_t] of op_t;
  move_count   : array [bank_t] of array [level_t] of mcount_t;
  reserved     : array [bank_t] of array [level_t] of mcount_t;

  -- pipeline from A to M, in order
  pipe         : array [bank_t] of array [pcount_t] of op_t;
  pipe_count   : array [bank_t] of pcount_t;

  -- sequencer request per bank, read data back
  seq_req       : array [bank_t] of op_t;
  seq_req_valid : array [bank_t] of boolean;
  resp          : op_t;
  resp_valid    : boolean;

  -- window as each bank sees it
  bank_open    : array [bank_t] of slot_t;
  bank_acked   : array [bank_t] of boolean;

  -- sequencer
  fire_slot    : slot_t;
  closed_top   : slot_t;
  clear_slot   : slot_t;
  read_upto    : slot_t;
  active       : boolean;
  held         : boolean;
  read_slot    : slot_t;
  read_word    : wcount_t;
  read_busy    : boolean;

  abandon      : boolean;
  abandon_slot : slot_t;
  abandon_sent : wcount_t;
  abandon_done : wcount_t;

  clearing     : boolean;
  reset_sent   : array [bank_t] of rcount_t;
  reset_done   : array [bank_t] of rcount_t;

-- ----------------------------------------------------------------------------
-- Slot arithmetic
-- ----------------------------------------------------------------------------

function slot_add(a: slot_t; n: 0..SLOT_MOD): slot_t;
begin
  return (a + n) % SLOT_MOD;
end;

function slot_diff(a: slot_t; b: slot_t): slot_t;
begin
  return (a + SLOT_MOD - b) % SLOT_MOD;
end;

-- a strictly below b, modulo the slot counter
function below(a: slot_t; b: slot_t): boolean;
begin
  return a != b & slot_diff(b, a) <= SLOT_MOD / 2;
end;

function bank_of(s: slot_t): bank_t;
begin
  return s % BANKS;
end;

function row_of(s: slot_t): row_t;
begin
  return s % SLOTS;
end;

function window_top(): slot_t;
begin
  return slot_add(clear_slot, SLOTS);
end;

-- ----------------------------------------------------------------------------
-- Drop accounting
-- ----------------------------------------------------------------------------

-- fired, discarded, dead, late and abandoned drops all end here, so the
-- conservation invariant below is the counter identity of the sorter
procedure account(d: drop_t);
begin
  assert drops[d].status != FREE "drop accounted twice";
  drops[d].status := FREE;
  undefine drops[d].slot;
  undefine drops[d].budget;
end;

procedure account_op(o: op_t);
begin
  for l: lane_t do
    if o.bits[l] != 0 then
      account(o.bits[l]);
    endif;
  endfor;
end;

function free_drops(): 0..DROPS;
var n: 0..DROPS;
begin
  n := 0;
  for d: drop_t do
    if drops[d].status = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function op_has(o: op_t; d: drop_t): 0..WORD_BITS;
var n: 0..WORD_BITS;
begin
  n := 0;
  for l: lane_t do
    if o.bits[l] = d then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure tally_op(o: op_t; var n: tally_t);
begin
  for l: lane_t do
    if o.bits[l] != 0 & o.bits[l] != DROPS + 1 then
      n[o.bits[l]] := n[o.bits[l]] + 1;
    endif;
  endfor;
end;

-- places of every drop, counted in one pass over the state
function places(): tally_t;
var n: tally_t;
begin
  for d: drop_t do
    n[d] := 0;
  endfor;
  if group_valid then
    tally_op(group, n);
  endif;
  for b: bank_t do
    for i: fcount_t do
      if i < fifo_count[b] then
        tally_op(fifo[b][i], n);
      endif;
    endfor;
    for v: level_t do
      for i: mcount_t do
        if i < move_count[b][v] then
          tally_op(move_buf[b][v][i], n);
        endif;
      endfor;
    endfor;
    for i: pcount_t do
      if i < pipe_count[b] & (pipe[b][i].kind = INSERT | pipe[b][i].kind = MOVE) then
        tally_op(pipe[b][i], n);
      endif;
    endfor;
  endfor;
  if resp_valid then
    tally_op(resp, n);
  endif;
  for r: row_t do
    for z: nozzle_t do
      if image[r][z] != 0 & image[r][z] != DROPS + 1 then
        n[image[r][z]] := n[image[r][z]] + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function drops_in_one_place(): boolean;
var n: tally_t;
begin
  n := places();
  for d: drop_t do
    if n[d] != (drops[d].status = FREE ? 0 : 1) then
      return false;
    endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Queue helpers
-- ----------------------------------------------------------------------------

procedure undefine_op(var o: op_t);
begin
  undefine o;
end;

procedure pipe_push(b: bank_t; o: op_t);
begin
  assert pipe_count[b] < PIPE_DEPTH "pipeline overfull";
  pipe[b][pipe_count[b]] := o;
  pipe_count[b] := pipe_count[b] + 1;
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

procedure move_pop(b: bank_t; v: level_t);
begin
  for i: mcount_t do
    if i + 1 < move_count[b][v] then
      move_buf[b][v][i] := move_buf[b][v][i + 1];
    endif;
  endfor;
  move_count[b][v] := move_count[b][v] - 1;
  undefine move_buf[b][v][move_count[b][v]];
end;

-- an op of budget k needs a free entry in the next bank's level k-1, except
-- that an op of budget 2 is taken without one
function can_reserve(b: bank_t; o: op_t): boolean;
var next: bank_t;
begin
  if o.kind != INSERT & o.kind != MOVE then
    return true;
  endif;
  if o.budget = 0 | o.budget = 2 then
    return true;
  endif;
  next := (b + 1) % BANKS;
  return move_count[next][o.budget - 1] + reserved[next][o.budget - 1] < MOVE_DEPTH;
end;

procedure admit(b: bank_t; o: op_t);
var next: bank_t;
begin
  if (o.kind = INSERT | o.kind = MOVE) & o.budget > 0 & o.budget != 2 then
    next := (b + 1) % BANKS;
    reserved[next][o.budget - 1] := reserved[next][o.budget - 1] + 1;
  endif;
  pipe_push(b, o);
end;

procedure broadcast();
begin
  for b: bank_t do
    bank_acked[b] := false;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Reset and image clear
-- ----------------------------------------------------------------------------

-- image contents survive the reset as stale drops, everything else restarts
procedure reset_all();
begin
  for r: row_t do
    for z: nozzle_t do
      if image[r][z] != 0 then
        image[r][z] := DROPS + 1;
      endif;
    endfor;
    for w: word_t do
      undefine cleared_for[r][w];
    endfor;
  endfor;
  for d: drop_t do
    drops[d].status := FREE;
    undefine drops[d].slot;
    undefine drops[d].budget;
  endfor;
  undefine group;
  group_valid := false;
  for b: bank_t do
    credit[b] := FIFO_DEPTH;
    undefine fifo[b];
    fifo_count[b] := 0;
    undefine move_buf[b];
    for v: level_t do
      move_count[b][v] := 0;
      reserved[b][v] := 0;
    endfor;
    undefine pipe[b];
    pipe_count[b] := 0;
    undefine seq_req[b];
    seq_req_valid[b] := false;
    bank_open[b] := 2;
    bank_acked[b] := true;
    reset_sent[b] := 0;
    reset_done[b] := 0;
  endfor;
  undefine resp;
  resp_valid := false;
  fire_slot := 0;
  closed_top := 1;
  clear_slot := 0;
  read_upto := 0;
  active := false;
  held := false;
  read_slot := 1;
  read_word := 0;
  read_busy := false;
  abandon := false;
  undefine abandon_slot;
  abandon_sent := 0;
  abandon_done := 0;
  clearing := true;
end;

startstate "power up"
begin
  for r: row_t do
    for z: nozzle_t do
      image[r][z] := DROPS + 1;
    endfor;
  endfor;
  reset_all();
end;

rule "rst_n release"
  RESET_ANY_TIME & !clearing
==>
begin
  reset_all();
end;

-- ----------------------------------------------------------------------------
-- Mapper
-- ----------------------------------------------------------------------------

ruleset offset: FIRST_OFFSET..LAST_OFFSET; w: 0..DRAW_WORDS-1; mask: 1..MASKS; k: budget_t do
  rule "mapper draws a group"
    !clearing & !group_valid & free_drops() >= (mask = 3 ? 2 : 1)
  ==>
  var d: 1..DROPS+1;
  begin
    group.kind := INSERT;
    group.slot := slot_add(fire_slot, offset);
    group.word := w;
    group.budget := k;
    d := 1;
    for l: lane_t do
      group.bits[l] := 0;
      if (mask / (l + 1)) % 2 = 1 then
        while d <= DROPS & drops[d].status != FREE do
          d := d + 1;
        endwhile;
        group.bits[l] := d;
        drops[d].status := HELD;
        drops[d].slot := group.slot;
        drops[d].budget := k;
      endif;
    endfor;
    group_valid := true;
  end;
end;

-- late below the open window, held while slot plus budget is above the top
rule "mapper drops a late group"
  group_valid & below(group.slot, slot_add(fire_slot, 2))
==>
begin
  account_op(group);
  undefine group;
  group_valid := false;
end;

rule "mapper issues a group"
  group_valid & !below(group.slot, slot_add(fire_slot, 2)) &
  !below(window_top(), slot_add(group.slot, group.budget)) &
  credit[bank_of(group.slot)] > 0
==>
var b: bank_t;
begin
  b := bank_of(group.slot);
  credit[b] := credit[b] - 1;
  if fifo_count[b] = FIFO_DEPTH then
    error "input FIFO receives a group while full";
  endif;
  fifo[b][fifo_count[b]] := group;
  fifo_count[b] := fifo_count[b] + 1;
  for l: lane_t do
    if group.bits[l] != 0 then
      drops[group.bits[l]].status := LIVE;
    endif;
  endfor;
  undefine group;
  group_valid := false;
end;

-- ----------------------------------------------------------------------------
-- Window boundary
-- ----------------------------------------------------------------------------

ruleset b: bank_t do

  rule "boundary reaches bank"
    !bank_acked[b]
  ==>
  begin
    bank_open[b] := slot_add(closed_top, 1);
    bank_acked[b] := true;
  end;

-- ----------------------------------------------------------------------------
-- Stage A, priority sequencer, ring, FIFO
-- ----------------------------------------------------------------------------

  rule "stage A takes sequencer op"
    pipe_count[b] < PIPE_DEPTH & seq_req_valid[b]
  ==>
  begin
    admit(b, seq_req[b]);
    undefine seq_req[b];
    seq_req_valid[b] := false;
  end;

  ruleset v: level_t do
    rule "stage A takes ring op"
      pipe_count[b] < PIPE_DEPTH & !seq_req_valid[b] &
      move_count[b][v] > 0 & can_reserve(b, move_buf[b][v][0]) &
      (RING_LOW_FIRST
        ? forall u: level_t do u >= v | move_count[b][u] = 0 | !can_reserve(b, move_buf[b][u][0]) endforall
        : forall u: level_t do u <= v | move_count[b][u] = 0 endforall)
    ==>
    begin
      admit(b, move_buf[b][v][0]);
      move_pop(b, v);
    end;
  end;

  rule "stage A takes FIFO op"
    pipe_count[b] < PIPE_DEPTH & !seq_req_valid[b] &
    fifo_count[b] > 0 & can_reserve(b, fifo[b][0]) &
    (forall v: level_t do move_count[b][v] = 0 | !can_reserve(b, move_buf[b][v][0]) endforall)
  ==>
  begin
    admit(b, fifo[b][0]);
    fifo_pop(b);
    credit[b] := credit[b] + 1;
  end;

-- ----------------------------------------------------------------------------
-- Stage M, as one step with W
-- ----------------------------------------------------------------------------

  rule "stage M"
    pipe_count[b] > 0 &
    (pipe[b][0].kind != READ | !resp_valid)
  ==>
  var o: op_t;
      mv: op_t;
      moved: boolean;
      r: row_t;
      z: nozzle_t;
      next: bank_t;
      ok: boolean;
  begin
    o := pipe[b][0];
    pipe_pop(b);
    assert bank_of(o.slot) = b "op executes in a bank that does not own its slot";
    r := row_of(o.slot);
    next := (b + 1) % BANKS;

    switch o.kind
    case INSERT, MOVE:
      if o.budget > 0 & o.budget != 2 then
        reserved[next][o.budget - 1] := reserved[next][o.budget - 1] - 1;
      endif;
      if LATE_AT_M & below(o.slot, bank_open[b]) then
        account_op(o);
      else
        if isundefined(cleared_for[r][o.word]) then
          error "drop lands in a word that is not cleared";
        endif;
        if cleared_for[r][o.word] != o.slot then
          error "drop lands in a word read or not yet cleared for its slot";
        endif;
        moved := false;
        mv.kind := MOVE;
        mv.slot := slot_add(o.slot, 1);
        mv.word := o.word;
        for l: lane_t do
          mv.bits[l] := 0;
        endfor;
        if o.budget > 0 then
          mv.budget := o.budget - 1;
        else
          mv.budget := 0;
        endif;

        -- ascending nozzle order, own nozzle set counts as a conflict
        for l: lane_t do
          if o.bits[l] != 0 then
            z := o.word * WORD_BITS + l;
            ok := image[r][z] = 0;
            if z > 0 then
              ok := ok & image[r][z - 1] = 0;
            endif;
            if z < NOZZLES - 1 then
              ok := ok & image[r][z + 1] = 0;
            endif;
            if ok then
              image[r][z] := o.bits[l];
              drops[o.bits[l]].status := PLACED;
            elsif o.budget > 0 then
              mv.bits[l] := o.bits[l];
              moved := true;
            else
              account(o.bits[l]);
            endif;
          endif;
        endfor;

        if moved then
          assert move_count[next][mv.budget] < MOVE_DEPTH "move buffer overflow";
          move_buf[next][mv.budget][move_count[next][mv.budget]] := mv;
          move_count[next][mv.budget] := move_count[next][mv.budget] + 1;
        endif;
      endif;

    case READ:
      if !below(o.slot, bank_open[b]) then
        error "sequencer reads a slot that is still open";
      endif;
      if isundefined(cleared_for[r][o.word]) then
        error "sequencer reads a word that is not cleared";
      endif;
      if cleared_for[r][o.word] != o.slot then
        error "sequencer reads a word not cleared for its slot";
      endif;
      resp := o;
      for l: lane_t do
        resp.bits[l] := image[r][o.word * WORD_BITS + l];
        image[r][o.word * WORD_BITS + l] := 0;
      endfor;
      undefine resp.budget;
      resp_valid := true;
      cleared_for[r][o.word] := slot_add(o.slot, SLOTS);

    case CLEAR_ABANDON:
      for l: lane_t do
        z := o.word * WORD_BITS + l;
        if image[r][z] != 0 & image[r][z] != DROPS + 1 & ABANDON_COUNT then
          account(image[r][z]);
        endif;
        image[r][z] := 0;
      endfor;
      cleared_for[r][o.word] := slot_add(o.slot, SLOTS);
      abandon_done := abandon_done + 1;

    case CLEAR_RESET:
      for l: lane_t do
        image[r][o.word * WORD_BITS + l] := 0;
      endfor;
      cleared_for[r][o.word] := slot_add(o.slot, SLOTS);
      reset_done[b] := reset_done[b] + 1;
    endswitch;
  end;

end;

-- ----------------------------------------------------------------------------
-- Sequencer
-- ----------------------------------------------------------------------------

-- rows of bank b are b, b+BANKS, ... and each is cleared for its slot in
-- clear_slot+1 .. clear_slot+SLOTS
ruleset b: bank_t do
  rule "image clear issues a word"
    clearing & !seq_req_valid[b] & reset_sent[b] < (SLOTS / BANKS) * WORDS
  ==>
  var r: row_t;
      s: slot_t;
  begin
    r := b + BANKS * (reset_sent[b] / WORDS);
    s := slot_add(clear_slot, 1);
    while row_of(s) != r do
      s := slot_add(s, 1);
    endwhile;
    seq_req[b].kind := CLEAR_RESET;
    seq_req[b].slot := slot_add(s, SLOT_MOD - SLOTS);
    seq_req[b].word := reset_sent[b] % WORDS;
    seq_req_valid[b] := true;
    reset_sent[b] := reset_sent[b] + 1;
  end;
end;

rule "image clear done"
  clearing &
  forall b: bank_t do reset_done[b] = (SLOTS / BANKS) * WORDS endforall
==>
begin
  clearing := false;
end;

-- An op reaches stage M within a few cycles and a slot lasts 128, so ticks
-- wait here for any op left two slots behind the fire slot. Without this the
-- small slot counter of the model wraps under a starved op.
function op_behind(o: op_t): boolean;
begin
  return below(o.slot, slot_add(fire_slot, SLOT_MOD - 1));
end;

function ops_behind(): boolean;
begin
  if group_valid & op_behind(group) then
    return true;
  endif;
  for b: bank_t do
    for i: fcount_t do
      if i < fifo_count[b] & op_behind(fifo[b][i]) then
        return true;
      endif;
    endfor;
    for v: level_t do
      for i: mcount_t do
        if i < move_count[b][v] & op_behind(move_buf[b][v][i]) then
          return true;
        endif;
      endfor;
    endfor;
    for i: pcount_t do
      if i < pipe_count[b] & (pipe[b][i].kind = INSERT | pipe[b][i].kind = MOVE) &
         op_behind(pipe[b][i]) then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

rule "encoder tick"
  !clearing & (OVERRUN | !(active & held)) & !ops_behind()
==>
begin
  if !active & !held then
    fire_slot := closed_top;
    active := true;
    closed_top := slot_add(fire_slot, 1);
    broadcast();
  elsif active & !held then
    held := true;
  elsif abandon then
    -- overrun while an abandoned slot is still pending, counted only
  else
    abandon := true;
    abandon_slot := closed_top;
    abandon_sent := 0;
    abandon_done := 0;
    closed_top := slot_add(closed_top, 1);
    broadcast();
  endif;
end;

rule "sequencer reads a word"
  !clearing & !read_busy & !seq_req_valid[bank_of(read_slot)] &
  ((active & read_slot = fire_slot) |
   (!active & read_slot = closed_top & read_word = 0)) &
  below(read_slot, bank_open[bank_of(read_slot)]) &
  (!READ_IN_WINDOW | !below(window_top(), read_slot))
==>
begin
  seq_req[bank_of(read_slot)].kind := READ;
  seq_req[bank_of(read_slot)].slot := read_slot;
  seq_req[bank_of(read_slot)].word := read_word;
  seq_req_valid[bank_of(read_slot)] := true;
  read_busy := true;
end;

rule "sequencer clears an abandoned word"
  abandon & abandon_sent < WORDS & !seq_req_valid[bank_of(abandon_slot)] &
  below(abandon_slot, bank_open[bank_of(abandon_slot)])
==>
begin
  seq_req[bank_of(abandon_slot)].kind := CLEAR_ABANDON;
  seq_req[bank_of(abandon_slot)].slot := abandon_slot;
  seq_req[bank_of(abandon_slot)].word := abandon_sent;
  seq_req_valid[bank_of(abandon_slot)] := true;
  abandon_sent := abandon_sent + 1;
end;

rule "sequencer streams a word"
  resp_valid
==>
var d: cell_t;
begin
  assert resp.slot = read_slot & resp.word = read_word "read data out of order";
  for l: lane_t do
    d := resp.bits[l];
    if d = DROPS + 1 then
      error "stale drop fired";
    elsif d != 0 then
      if drops[d].status != PLACED then
        error "drop fired that is not placed";
      endif;
      if below(resp.slot, drops[d].slot) |
         below(slot_add(drops[d].slot, drops[d].budget), resp.slot) then
        error "drop fired outside its slot and budget";
      endif;
      account(d);
    endif;
  endfor;
  undefine resp;
  resp_valid := false;
  read_busy := false;
  read_word := read_word + 1;

  if read_word = WORDS then
    assert read_slot = fire_slot & active "slot finished before its tick";
    read_upto := fire_slot;
    active := false;
    read_slot := closed_top;
    read_word := 0;
    if held then
      fire_slot := closed_top;
      active := true;
      held := false;
      closed_top := slot_add(fire_slot, 1);
      broadcast();
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Slot renumbering
-- ----------------------------------------------------------------------------

procedure slot_back(var s: slot_t);
begin
  if !isundefined(s) then
    s := slot_add(s, SLOT_MOD - 1);
  endif;
end;

procedure op_back(var o: op_t);
begin
  slot_back(o.slot);
end;

-- Every slot number is lowered by one, and the banks and rows turn with it,
-- until clear_slot is 0 again. The rules depend on a bank or row only
-- through the slot, so states that differ by such a turn are stored once.
-- The image clear walks the rows by bank number instead, which is safe only
-- because clear_slot holds while it runs.
procedure renumber();
var old_image     : array [row_t] of array [nozzle_t] of cell_t;
    old_cleared   : array [row_t] of array [word_t] of slot_t;
    old_credit    : array [bank_t] of fcount_t;
    old_fifo      : array [bank_t] of array [fcount_t] of op_t;
    old_fcount    : array [bank_t] of fcount_t;
    old_move      : array [bank_t] of array [level_t] of array [mcount_t] of op_t;
    old_mcount    : array [bank_t] of array [level_t] of mcount_t;
    old_reserved  : array [bank_t] of array [level_t] of mcount_t;
    old_pipe      : array [bank_t] of array [pcount_t] of op_t;
    old_pcount    : array [bank_t] of pcount_t;
    old_req       : array [bank_t] of op_t;
    old_req_valid : array [bank_t] of boolean;
    old_open      : array [bank_t] of slot_t;
    old_acked     : array [bank_t] of boolean;
    old_sent      : array [bank_t] of rcount_t;
    old_done      : array [bank_t] of rcount_t;
begin
  old_image := image;
  old_cleared := cleared_for;
  for r: row_t do
    image[r] := old_image[(r + 1) % SLOTS];
    cleared_for[r] := old_cleared[(r + 1) % SLOTS];
    for w: word_t do
      slot_back(cleared_for[r][w]);
    endfor;
  endfor;

  old_credit := credit;
  old_fifo := fifo;
  old_fcount := fifo_count;
  old_move := move_buf;
  old_mcount := move_count;
  old_reserved := reserved;
  old_pipe := pipe;
  old_pcount := pipe_count;
  old_req := seq_req;
  old_req_valid := seq_req_valid;
  old_open := bank_open;
  old_acked := bank_acked;
  old_sent := reset_sent;
  old_done := reset_done;
  for b: bank_t do
    credit[b] := old_credit[(b + 1) % BANKS];
    fifo[b] := old_fifo[(b + 1) % BANKS];
    fifo_count[b] := old_fcount[(b + 1) % BANKS];
    move_buf[b] := old_move[(b + 1) % BANKS];
    move_count[b] := old_mcount[(b + 1) % BANKS];
    reserved[b] := old_reserved[(b + 1) % BANKS];
    pipe[b] := old_pipe[(b + 1) % BANKS];
    pipe_count[b] := old_pcount[(b + 1) % BANKS];
    seq_req[b] := old_req[(b + 1) % BANKS];
    seq_req_valid[b] := old_req_valid[(b + 1) % BANKS];
    bank_open[b] := old_open[(b + 1) % BANKS];
    bank_acked[b] := old_acked[(b + 1) % BANKS];
    reset_sent[b] := old_sent[(b + 1) % BANKS];
    reset_done[b] := old_done[(b + 1) % BANKS];

    for i: fcount_t do
      op_back(fifo[b][i]);
    endfor;
    for v: level_t do
      for i: mcount_t do
        op_back(move_buf[b][v][i]);
      endfor;
    endfor;
    for i: pcount_t do
      op_back(pipe[b][i]);
    endfor;
    op_back(seq_req[b]);
    slot_back(bank_open[b]);
  endfor;

  for d: drop_t do
    slot_back(drops[d].slot);
  endfor;
  op_back(group);
  op_back(resp);
  slot_back(fire_slot);
  slot_back(closed_top);
  slot_back(clear_slot);
  slot_back(read_upto);
  slot_back(read_slot);
  slot_back(abandon_slot);
end;

-- clear_slot passes a slot only when every earlier slot is passed
rule "clear_slot advances"
  !clearing &
  ((abandon & abandon_done = WORDS &
    (!CLEAR_IN_ORDER | slot_add(clear_slot, 1) = abandon_slot)) |
   (slot_add(clear_slot, 1) != slot_add(read_upto, 1) &
    !below(read_upto, slot_add(clear_slot, 1)) &
    !(abandon & slot_add(clear_slot, 1) = abandon_slot)))
==>
begin
  if abandon & abandon_done = WORDS &
     (!CLEAR_IN_ORDER | slot_add(clear_slot, 1) = abandon_slot) then
    if below(clear_slot, abandon_slot) then
      clear_slot := abandon_slot;
    endif;
    abandon := false;
    undefine abandon_slot;
    abandon_sent := 0;
    abandon_done := 0;
  else
    clear_slot := slot_add(clear_slot, 1);
  endif;

  while clear_slot != 0 do
    renumber();
  endwhile;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every drop is in exactly one place or accounted"
  drops_in_one_place();

invariant "placed drops are in the image or in read data"
  forall d: drop_t do
    drops[d].status != PLACED |
    (resp_valid & op_has(resp, d) > 0) |
    exists r: row_t do exists z: nozzle_t do image[r][z] = d endexists endexists
  endforall;

invariant "no two neighbours set in one slot"
  forall r: row_t do forall z: 0..NOZZLES-2 do
    image[r][z] = 0 | image[r][z] = DROPS + 1 |
    image[r][z + 1] = 0 | image[r][z + 1] = DROPS + 1
  endforall endforall;

invariant "credits balance"
  forall b: bank_t do
    credit[b] + fifo_count[b] = FIFO_DEPTH
  endforall;

invariant "reservations cover the move buffers"
  forall b: bank_t do forall v: level_t do
    move_count[b][v] + reserved[b][v] <= MOVE_DEPTH
  endforall endforall;

-- only meaningful in a run without a depth bound
liveness "quiescent state reachable"
  !QUIESCENT_RUN |
  !clearing & !group_valid & !active & !held & !abandon & !resp_valid &
  (forall d: drop_t do drops[d].status = FREE endforall) &
  (forall b: bank_t do
     fifo_count[b] = 0 & pipe_count[b] = 0 &
     !seq_req_valid[b] & credit[b] = FIFO_DEPTH &
     (forall v: level_t do move_count[b][v] = 0 endforall)
   endforall);
