-- ============================================================================
-- bank_pipeline.m
-- Bank read-modify-write pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  WORDS             : 3;
  BITS              : 2;

  -- all true for the rules as specified
  FULL_WORD_DATA    : true;
  COMBINE           : true;
  CLEAR_ZEROES_PARITY: true;
  LAST_TWO_WRITTEN  : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  addr_t  : 0..WORDS-1;
  bit_t   : 0..BITS-1;
  word_v  : array [bit_t] of boolean;
  kind_t  : enum { INSERT, READ_CLEAR, CLEAR_ONLY };
  phase_t : enum { INSERTING, READING, CLEARING };

  op_t : record
    kind       : kind_t;
    addr       : addr_t;
    request    : word_v;
    last       : boolean;
    left_held  : boolean;
    right_held : boolean;
  end;

  entry_t : record
    valid : boolean;
    addr  : addr_t;
    data  : word_v;
    mask  : word_v;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  mem        : array [addr_t] of word_v;
  truth      : array [addr_t] of word_v;

  a_valid    : boolean;
  a_op       : op_t;

  r_valid    : boolean;
  r_op       : op_t;
  r_left_got : boolean;
  r_right_got: boolean;
  r_left     : word_v;
  r_right    : word_v;

  d_valid    : boolean;
  d_op       : op_t;
  d_own      : word_v;
  d_left     : word_v;
  d_right    : word_v;

  m_valid    : boolean;
  m_op       : op_t;
  m_own      : word_v;
  m_left     : word_v;
  m_right    : word_v;

  -- op in W, and the last two words written on port B
  w          : entry_t;
  w_write    : boolean;
  written    : array [0..1] of entry_t;

  parity     : word_v;
  read_acc   : word_v;
  clear_acc  : word_v;

  phase      : phase_t;
  next_word  : addr_t;

-- ----------------------------------------------------------------------------
-- Word helpers
-- ----------------------------------------------------------------------------

function merge(base: word_v; e: entry_t; a: addr_t): word_v;
var v: word_v;
begin
  v := base;
  if e.valid & e.addr = a then
    for i: bit_t do
      if e.mask[i] then
        v[i] := e.data[i];
      endif;
    endfor;
  endif;
  return v;
end;

-- oldest first, so the newest write wins
function forwarded(raw: word_v; a: addr_t): word_v;
var v: word_v;
begin
  v := merge(raw, written[1], a);
  v := merge(v, written[0], a);
  v := merge(v, w, a);
  return v;
end;

function zero_word(): word_v;
var v: word_v;
begin
  for i: bit_t do
    v[i] := false;
  endfor;
  return v;
end;

function full_word(): word_v;
var v: word_v;
begin
  for i: bit_t do
    v[i] := true;
  endfor;
  return v;
end;

function any_bit(v: word_v): boolean;
begin
  return exists i: bit_t do v[i] endexists;
end;

function column_parity(i: bit_t): boolean;
var p: boolean;
begin
  p := false;
  for a: addr_t do
    if truth[a][i] then
      p := !p;
    endif;
  endfor;
  return p;
end;

function needs_left(o: op_t): boolean;
begin
  return o.kind = INSERT & o.request[0] & o.addr > 0;
end;

function needs_right(o: op_t): boolean;
begin
  return o.kind = INSERT & o.request[BITS-1] & o.addr < WORDS - 1;
end;

-- the op now in D is the op in W when this op reaches M
function left_shortcut(o: op_t): boolean;
begin
  return d_valid & o.addr > 0 & d_op.addr = o.addr - 1;
end;

function right_shortcut(o: op_t): boolean;
begin
  return d_valid & o.addr < WORDS - 1 & d_op.addr = o.addr + 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "after image clear"
begin
  for a: addr_t do
    mem[a] := zero_word();
    truth[a] := zero_word();
  endfor;
  a_valid := false;
  undefine a_op;
  r_valid := false;
  undefine r_op;
  r_left_got := false;
  r_right_got := false;
  undefine r_left;
  undefine r_right;
  d_valid := false;
  undefine d_op;
  undefine d_own;
  undefine d_left;
  undefine d_right;
  m_valid := false;
  undefine m_op;
  undefine m_own;
  undefine m_left;
  undefine m_right;
  w.valid := false;
  undefine w.addr;
  undefine w.data;
  undefine w.mask;
  w_write := false;
  for j: 0..1 do
    written[j].valid := false;
    undefine written[j].addr;
    undefine written[j].data;
    undefine written[j].mask;
  endfor;
  parity := zero_word();
  read_acc := zero_word();
  clear_acc := zero_word();
  phase := INSERTING;
  next_word := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- choice 0 is no request, 1 an insert, 2 the next sequencer op
ruleset choice: 0..2; addr: addr_t; request: 1..3 do
  rule "cycle"
    (choice = 1 | (addr = 0 & request = 1)) &
    (choice != 1 | phase = INSERTING) &
    (choice != 2 | addr = 0)
  ==>
  var
    port_b_busy : boolean;
    combined    : boolean;
    r_advance   : boolean;
    a_advance   : boolean;
    own         : word_v;
    side        : word_v;
    new_word    : word_v;
    accepted    : word_v;
    left_bit    : boolean;
    right_bit   : boolean;
    ok          : boolean;
    next_w      : entry_t;
    next_write  : boolean;
    sample_own  : word_v;
    in_op       : op_t;
    in_valid    : boolean;
    start_phase : phase_t;
  begin

    -- W: combined with a following op to one address, port B stays free
    combined := COMBINE & w.valid & w_write & m_valid & m_op.addr = w.addr;
    port_b_busy := w.valid & w_write & !combined;

    -- M: forward, check against the true contents, decide
    next_write := false;
    undefine next_w;
    next_w.valid := false;
    if m_valid then
      own := forwarded(m_own, m_op.addr);
      for i: bit_t do
        if own[i] != truth[m_op.addr][i] then
          error "stage M sees a stale own word";
        endif;
      endfor;

      left_bit := false;
      if needs_left(m_op) then
        if m_op.left_held then
          if !(w.valid & w.addr = m_op.addr - 1) then
            error "left word taken from a forwarding entry that is gone";
          endif;
          left_bit := w.data[BITS-1];
        else
          side := forwarded(m_left, m_op.addr - 1);
          left_bit := side[BITS-1];
        endif;
        if left_bit != truth[m_op.addr - 1][BITS-1] then
          error "stage M sees a stale left neighbour";
        endif;
      endif;

      right_bit := false;
      if needs_right(m_op) then
        if m_op.right_held then
          if !(w.valid & w.addr = m_op.addr + 1) then
            error "right word taken from a forwarding entry that is gone";
          endif;
          right_bit := w.data[0];
        else
          side := forwarded(m_right, m_op.addr + 1);
          right_bit := side[0];
        endif;
        if right_bit != truth[m_op.addr + 1][0] then
          error "stage M sees a stale right neighbour";
        endif;
      endif;

      new_word := own;
      accepted := zero_word();
      switch m_op.kind
      case INSERT:
        for i: bit_t do
          if m_op.request[i] then
            ok := !new_word[i];
            if i > 0 then
              ok := ok & !new_word[i - 1];
            else
              ok := ok & !left_bit;
            endif;
            if i < BITS - 1 then
              ok := ok & !new_word[i + 1];
            else
              ok := ok & !right_bit;
            endif;
            if ok then
              new_word[i] := true;
              accepted[i] := true;
              parity[i] := !parity[i];
            endif;
          endif;
        endfor;
        next_w.mask := accepted;
        if combined then
          for i: bit_t do
            next_w.mask[i] := accepted[i] | w.mask[i];
          endfor;
        endif;

      case READ_CLEAR:
        for i: bit_t do
          if own[i] then
            read_acc[i] := !read_acc[i];
          endif;
        endfor;
        new_word := zero_word();
        next_w.mask := full_word();
        if m_op.last then
          for i: bit_t do
            if read_acc[i] != parity[i] then
              error "parity check fails on a good slot";
            endif;
          endfor;
          parity := zero_word();
          read_acc := zero_word();
        endif;

      case CLEAR_ONLY:
        for i: bit_t do
          if own[i] then
            clear_acc[i] := !clear_acc[i];
          endif;
        endfor;
        new_word := zero_word();
        next_w.mask := full_word();
        if m_op.last then
          if CLEAR_ZEROES_PARITY then
            parity := zero_word();
          endif;
          clear_acc := zero_word();
        endif;
      endswitch;

      truth[m_op.addr] := new_word;
      next_w.valid := true;
      next_w.addr := m_op.addr;
      if FULL_WORD_DATA then
        next_w.data := new_word;
      else
        for i: bit_t do
          next_w.data[i] := new_word[i] & next_w.mask[i];
        endfor;
      endif;
      next_write := any_bit(next_w.mask);
    endif;

    -- R: own word on port A, adjacent word on port B when it is free
    r_advance := false;
    if r_valid then
      if needs_left(r_op) & !left_shortcut(r_op) & !r_left_got & !port_b_busy then
        r_left := mem[r_op.addr - 1];
        r_left_got := true;
        port_b_busy := true;
      endif;
      if needs_right(r_op) & !right_shortcut(r_op) & !r_right_got & !port_b_busy then
        r_right := mem[r_op.addr + 1];
        r_right_got := true;
        port_b_busy := true;
      endif;
      r_advance :=
        (!needs_left(r_op) | left_shortcut(r_op) | r_left_got) &
        (!needs_right(r_op) | right_shortcut(r_op) | r_right_got);
    endif;

    -- port A returns the old word when port B writes on the same edge
    if r_valid then
      sample_own := mem[r_op.addr];
    endif;
    if w.valid & w_write & !combined then
      mem[w.addr] := merge(mem[w.addr], w, w.addr);
      if LAST_TWO_WRITTEN then
        written[1] := written[0];
      endif;
      written[0] := w;
    endif;

    -- shift M to W
    if m_valid then
      w := next_w;
      w_write := next_write;
    else
      w.valid := false;
      undefine w.addr;
      undefine w.data;
      undefine w.mask;
      w_write := false;
    endif;

    -- shift D to M
    m_valid := d_valid;
    if d_valid then
      m_op := d_op;
      m_own := d_own;
      m_left := d_left;
      m_right := d_right;
    else
      undefine m_op;
      undefine m_own;
      undefine m_left;
      undefine m_right;
    endif;

    -- shift R to D, or hold R and send a bubble
    if r_valid & r_advance then
      d_valid := true;
      d_op := r_op;
      d_op.left_held := needs_left(r_op) & !r_left_got;
      d_op.right_held := needs_right(r_op) & !r_right_got;
      d_own := sample_own;
      d_left := r_left;
      d_right := r_right;
      r_valid := false;
      undefine r_op;
      r_left_got := false;
      r_right_got := false;
      undefine r_left;
      undefine r_right;
    else
      d_valid := false;
      undefine d_op;
      undefine d_own;
      undefine d_left;
      undefine d_right;
    endif;

    -- shift A to R
    a_advance := a_valid & !r_valid;
    if a_advance then
      r_valid := true;
      r_op := a_op;
      a_valid := false;
      undefine a_op;
    endif;

    -- A takes the request offered this cycle
    if !a_valid & choice != 0 then
      undefine in_op;
      in_op.left_held := false;
      in_op.right_held := false;
      in_op.last := false;
      if choice = 1 then
        in_op.kind := INSERT;
        in_op.addr := addr;
        for i: bit_t do
          in_op.request[i] := (request / (i + 1)) % 2 = 1;
        endfor;
      else
        in_op.request := zero_word();
        in_op.addr := next_word;
        if phase = INSERTING then
          start_phase := READING;
        else
          start_phase := phase;
        endif;
        if start_phase = READING then
          in_op.kind := READ_CLEAR;
        else
          in_op.kind := CLEAR_ONLY;
        endif;
        phase := start_phase;
        in_op.last := next_word = WORDS - 1;
        if next_word = WORDS - 1 then
          next_word := 0;
          phase := INSERTING;
        else
          next_word := next_word + 1;
        endif;
      endif;
      a_valid := true;
      a_op := in_op;
    endif;
  end;
end;

-- an overrun clear starts in place of a read
rule "overrun clear starts"
  phase = INSERTING & !a_valid
==>
begin
  phase := CLEARING;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "predicted parity matches the image"
  forall i: bit_t do
    parity[i] = (column_parity(i) != (read_acc[i] != clear_acc[i]))
  endforall;

invariant "no two neighbours set"
  forall n: 0..WORDS*BITS-2 do
    !(truth[n / BITS][n % BITS] & truth[(n + 1) / BITS][(n + 1) % BITS])
  endforall;

invariant "memory holds the true contents when idle"
  a_valid | r_valid | d_valid | m_valid | w.valid |
  forall a: addr_t do forall i: bit_t do mem[a][i] = truth[a][i] endforall endforall;
