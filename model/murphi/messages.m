-- =============================================================================
-- messages.m
-- Message model of tags, arrays and main file
-- =============================================================================

-- The spine's tags act on one event at a time: a T cycle of the instruction
-- at the head of the skid buffer (its decision word, and a load's port win in
-- the same cycle), a result, a load accepted, a load captured, a load winning
-- its port. Each event sends its work to the partition as messages on one
-- ordered channel. The macro stage takes them in order, writes and reads the
-- main file, and passes them on an ordered channel to the array stage, which
-- writes the LRF, fills the ORF and reads the operands. Both stages may lag
-- the tags by any amount that the channels hold, so only the order of the
-- messages is relied on.
--
-- Loads follow the specification's section 5.2. An instruction records the
-- loads pending in its first T cycle, and a source waits only for a recorded
-- load to its register, up to and including the T cycle of its win. A load
-- does not win in a T cycle whose decision word serves a source of its
-- register, so the reader's word goes first on the channel. A word and a
-- win of one T cycle reach the macro at one edge, so they travel as one
-- message. The model has no cycles, so the starvation count and the reader's
-- wait bound are checked in the pipeline model alone.
--
-- Warp 0 has registers 0 and 1 in bank 0, warp 1 has register 0 in bank 1,
-- and the two warps share one slot with one ORF way. A run has at most
-- N_ISSUE instructions, N_RESULT results and N_LOAD loads, and every order of
-- their events is explored. A stored value is the
-- register it belongs to and its age, the number of writes that have won a
-- port for that register since it was written.
--
-- With LOAD_REGISTERS at 2 the partition has two load registers, filled in
-- turn by a capture pointer and read in turn by a write pointer. The capture
-- then travels to the partition on the ordered channel. A capture registered
-- after the win of its register's previous load reaches the partition at or
-- after that load's macro write, since the capture acts one edge after it is
-- registered and the write two edges after the win. The pipeline model checks
-- the edges themselves.

const
  SLOTS    : 1;
  WAYS     : 1;
  SRCS     : 2;
  MAX_AGE  : 4;
  DCAP     : 2;
  ACAP     : 1;
  INSTRS   : 5;
  WRITES   : 3;

  -- Requests in one run
  N_ISSUE  : 3;
  N_RESULT : 3;
  N_LOAD   : 2;

  -- Load registers in a partition, 1 or 2. The spine tracks one load more
  -- than the registers hold.
  LOAD_REGISTERS : 1;
  PENDING        : LOAD_REGISTERS + 1;

  -- Deliberately wrong rules, used to confirm that the checks fail
  BUG_NO_BUFFER_PENDING      : false;
  BUG_NO_WIN_INVALIDATE      : false;
  BUG_NO_ORF_INVALIDATE      : false;
  BUG_NO_FILL_INVALIDATE     : false;
  BUG_EARLY_CAPTURE          : false;
  BUG_NO_CAPTURE             : false;
  BUG_WIN_WHILE_READ         : false;
  BUG_WIN_SPARES_FILL        : false;
  BUG_RECORD_AT_ISSUE        : false;
  BUG_WAIT_ALL_PENDING       : false;
  BUG_CAPTURE_IGNORES_HELD   : false;
  BUG_WRITE_POINTER_STUCK    : false;

type
  warp_t  : 0..1;
  reg_t   : 0..1;
  slot_t  : 0..SLOTS-1;
  way_t   : 0..WAYS-1;
  src_t   : 0..SRCS-1;
  age_t   : 0..MAX_AGE;
  queue_t : 0..1;
  dpos_t  : 0..DCAP-1;
  apos_t  : 0..ACAP-1;
  lpos_t  : 0..PENDING-1;
  lreg_t  : scalarset(LOAD_REGISTERS);
  seq_t   : 1..N_LOAD;

  datum_t : record
    w   : warp_t;
    r   : reg_t;
    age : age_t;
  end;

  sel_t : enum { SEL_LRF, SEL_ORF, SEL_MRF };

  source_t : record
    sel  : sel_t;
    r    : reg_t;
    way  : way_t;
    fill : boolean;
    data : datum_t;
    ok   : array [age_t] of boolean;
  end;

  kind_t : enum { MSG_WORD, MSG_RESULT, MSG_LOAD, MSG_CAPTURE };

  -- One message to the partition. A result carries its new value and, when
  -- the warp holds a slot, the LRF entry to write. A load carries its value
  -- and its number in acceptance order, and so does a decision word whose T
  -- cycle a load won. A capture carries the load's number and register.
  msg_t : record
    kind : kind_t;
    w    : warp_t;
    slot : slot_t;
    src  : array [src_t] of source_t;
    d    : datum_t;
    seq  : seq_t;
    lrf  : boolean;
  end;

  instr_t : record
    w      : warp_t;
    r      : array [src_t] of reg_t;
    served : array [src_t] of boolean;
    see    : 0..PENDING;
    older  : 0..PENDING;
  end;

  -- held: a decision word has served a source of the register while the
  -- load was pending
  load_t : record
    w        : warp_t;
    r        : reg_t;
    seq      : seq_t;
    captured : boolean;
    held     : boolean;
  end;

  ldreg_t : record
    w   : warp_t;
    r   : reg_t;
    seq : seq_t;
  end;

var
  -- Spine tags
  owner    : array [slot_t] of warp_t;
  lrf_tag  : array [slot_t] of reg_t;
  orf_tag  : array [slot_t] of array [way_t] of reg_t;
  orf_mru  : array [slot_t] of way_t;

  -- Issue skid buffer and pending loads, oldest first
  skid : array [queue_t] of instr_t;
  ldq  : array [lpos_t] of load_t;

  -- Channels, oldest first
  dch : array [dpos_t] of msg_t;
  ach : array [apos_t] of msg_t;

  -- Partition state
  mrf    : array [warp_t] of array [reg_t] of age_t;
  ld_reg : array [lreg_t] of ldreg_t;
  capture_ptr : lreg_t;
  write_ptr   : lreg_t;
  lrf    : array [slot_t] of datum_t;
  orf    : array [slot_t] of array [way_t] of datum_t;

  -- Requests so far
  issued  : 0..N_ISSUE;
  results : 0..N_RESULT;
  loads   : 0..N_LOAD;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function holds(d : datum_t; w : warp_t; r : reg_t) : boolean;
begin
  if isundefined(d.w) then
    return false;
  endif;
  return d.w = w & d.r = r;
end;

procedure age_datum(var d : datum_t; w : warp_t; r : reg_t);
begin
  if holds(d, w, r) & d.age < MAX_AGE then
    d.age := d.age + 1;
  endif;
end;

procedure shift_ok(var s : source_t; may_see : boolean);
begin
  s.ok[MAX_AGE] := s.ok[MAX_AGE] | s.ok[MAX_AGE - 1];
  for a := MAX_AGE - 1 to 1 by -1 do
    s.ok[a] := s.ok[a - 1];
  end;
  s.ok[0] := may_see;
end;

procedure age_msg(var m : msg_t; w : warp_t; r : reg_t; is_load : boolean);
begin
  if !isundefined(m.kind) & m.kind != MSG_CAPTURE then
    age_datum(m.d, w, r);
    if m.kind = MSG_WORD then
      for i : src_t do
        if !isundefined(m.src[i].sel) then
          age_datum(m.src[i].data, w, r);
          if m.w = w & m.src[i].r = r then
            shift_ok(m.src[i], !is_load);
          endif;
        endif;
      end;
    endif;
  endif;
end;

-- A write has won its port: every stored value of the register ages by one
procedure age_all(w : warp_t; r : reg_t; is_load : boolean);
begin
  for s : slot_t do
    age_datum(lrf[s], w, r);
    for y : way_t do
      age_datum(orf[s][y], w, r);
    end;
  end;
  if mrf[w][r] < MAX_AGE then
    mrf[w][r] := mrf[w][r] + 1;
  endif;
  for p : dpos_t do
    age_msg(dch[p], w, r, is_load);
  end;
  for p : apos_t do
    age_msg(ach[p], w, r, is_load);
  end;
end;

function dcount() : 0..DCAP;
var n : 0..DCAP;
begin
  n := 0;
  for p : dpos_t do
    if !isundefined(dch[p].kind) then
      n := n + 1;
    endif;
  end;
  return n;
end;

function acount() : 0..ACAP;
var n : 0..ACAP;
begin
  n := 0;
  for p : apos_t do
    if !isundefined(ach[p].kind) then
      n := n + 1;
    endif;
  end;
  return n;
end;

function ldcount() : 0..PENDING;
var n : 0..PENDING;
begin
  n := 0;
  for q : lpos_t do
    if !isundefined(ldq[q].w) then
      n := n + 1;
    endif;
  end;
  return n;
end;

procedure send(m : msg_t);
begin
  dch[dcount()] := m;
end;

function has_slot(w : warp_t) : boolean;
begin
  for s : slot_t do
    if !isundefined(owner[s]) then
      if owner[s] = w then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function slot_of(w : warp_t) : slot_t;
var found : slot_t;
begin
  undefine found;
  for s : slot_t do
    if !isundefined(owner[s]) then
      if owner[s] = w then
        found := s;
      endif;
    endif;
  end;
  return found;
end;

-- Captured loads that have not won, the held count. They lead the pending
-- loads, since loads are captured and win in acceptance order.
function nheld() : 0..PENDING;
var n : 0..PENDING;
begin
  n := 0;
  for q : lpos_t do
    if !isundefined(ldq[q].w) then
      if ldq[q].captured then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- The loads that the spine tracks as pending, a prefix of the load buffer.
-- With the wrong rule a load still in the load buffer is not tracked.
function npending() : 0..PENDING;
var n : 0..PENDING;
begin
  n := 0;
  for q : lpos_t do
    if !isundefined(ldq[q].w) then
      if ldq[q].captured | !BUG_NO_BUFFER_PENDING then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- A source waits for a load recorded in its instruction's first T cycle that
-- has not won its port
function waits_for(older : 0..PENDING; w : warp_t; r : reg_t) : boolean;
begin
  for q : lpos_t do
    if q < older & !isundefined(ldq[q].w) then
      if ldq[q].w = w & ldq[q].r = r then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function must_see_load(see : 0..PENDING; w : warp_t; r : reg_t) : boolean;
begin
  for q : lpos_t do
    if q < see & !isundefined(ldq[q].w) then
      if ldq[q].w = w & ldq[q].r = r then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function lrf_write_in_flight(s : slot_t) : boolean;
begin
  for p : dpos_t do
    if !isundefined(dch[p].kind) then
      if dch[p].kind = MSG_RESULT & dch[p].lrf & dch[p].slot = s then
        return true;
      endif;
    endif;
  end;
  for p : apos_t do
    if !isundefined(ach[p].kind) then
      if ach[p].kind = MSG_RESULT & ach[p].lrf & ach[p].slot = s then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function msg_fills(m : msg_t; s : slot_t; y : way_t) : boolean;
begin
  if isundefined(m.kind) then
    return false;
  endif;
  if m.kind != MSG_WORD | m.slot != s then
    return false;
  endif;
  for i : src_t do
    if !isundefined(m.src[i].sel) then
      if m.src[i].fill & m.src[i].way = y then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function fill_in_flight(s : slot_t; y : way_t) : boolean;
begin
  for p : dpos_t do
    if msg_fills(dch[p], s, y) then
      return true;
    endif;
  end;
  for p : apos_t do
    if msg_fills(ach[p], s, y) then
      return true;
    endif;
  end;
  return false;
end;

-- Every LRF and ORF copy of the register, an entry whose fill is in flight
-- included
procedure invalidate_copies(w : warp_t; r : reg_t);
var s : slot_t;
begin
  if has_slot(w) then
    s := slot_of(w);
    if !isundefined(lrf_tag[s]) then
      if lrf_tag[s] = r then
        undefine lrf_tag[s];
      endif;
    endif;
    for y : way_t do
      if !isundefined(orf_tag[s][y]) then
        if orf_tag[s][y] = r & !(BUG_WIN_SPARES_FILL & fill_in_flight(s, y)) then
          undefine orf_tag[s][y];
        endif;
      endif;
    end;
  endif;
end;

function msg_reads(m : msg_t; sel : sel_t; s : slot_t; y : way_t) : boolean;
begin
  if isundefined(m.kind) then
    return false;
  endif;
  if m.kind != MSG_WORD | m.slot != s then
    return false;
  endif;
  for i : src_t do
    if !isundefined(m.src[i].sel) then
      if m.src[i].sel = sel & (sel = SEL_LRF | m.src[i].way = y) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function reachable(sel : sel_t; s : slot_t; y : way_t) : boolean;
begin
  for p : dpos_t do
    if msg_reads(dch[p], sel, s, y) then
      return true;
    endif;
  end;
  for p : apos_t do
    if msg_reads(ach[p], sel, s, y) then
      return true;
    endif;
  end;
  return false;
end;

-- Data that no tag or message can reach is dropped
procedure tidy();
begin
  for s : slot_t do
    if isundefined(lrf_tag[s]) & !reachable(SEL_LRF, s, 0) then
      undefine lrf[s];
    endif;
    for y : way_t do
      if isundefined(orf_tag[s][y]) & !reachable(SEL_ORF, s, y) then
        undefine orf[s][y];
      endif;
    end;
  end;
end;

-- The loads that an instruction's sources wait for. The first rule waited
-- for every pending load.
function recorded(ins : instr_t) : 0..PENDING;
begin
  if BUG_WAIT_ALL_PENDING then
    return npending();
  endif;
  return ins.older;
end;

-- A T cycle can take place if it is the instruction's first, which records
-- the pending loads, or if its word serves a source: the first main-file read
-- of a word always finds its bank free
function t_cycle(ins : instr_t) : boolean;
begin
  if isundefined(ins.older) then
    return true;
  endif;
  for i : src_t do
    if !ins.served[i] & !waits_for(recorded(ins), ins.w, ins.r[i]) then
      return true;
    endif;
  end;
  return false;
end;

function word_names(m : msg_t; w : warp_t; r : reg_t) : boolean;
begin
  if m.w != w then
    return false;
  endif;
  for i : src_t do
    if !isundefined(m.src[i].sel) then
      if m.src[i].r = r then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- The oldest load wins its port. Every copy of its register ages and is
-- invalidated. Its write goes in the message of the T cycle's decision word
-- if there is one, since both reach the macro at one edge.
procedure load_win(merge : boolean);
var
  d : datum_t;
  m : msg_t;
begin
  d.w := ldq[0].w;
  d.r := ldq[0].r;
  d.age := 0;
  age_all(d.w, d.r, true);
  if !BUG_NO_WIN_INVALIDATE then
    invalidate_copies(d.w, d.r);
  endif;
  if merge then
    dch[dcount() - 1].d := d;
    dch[dcount() - 1].seq := ldq[0].seq;
  else
    undefine m;
    m.kind := MSG_LOAD;
    m.w := d.w;
    m.d := d;
    m.seq := ldq[0].seq;
    send(m);
  endif;
  for q : lpos_t do
    if q < PENDING - 1 then
      ldq[q] := ldq[q + 1];
    endif;
  end;
  undefine ldq[PENDING - 1];
  for q : queue_t do
    if !isundefined(skid[q].w) then
      if skid[q].see > 0 then
        skid[q].see := skid[q].see - 1;
      endif;
      if !isundefined(skid[q].older) then
        if skid[q].older > 0 then
          skid[q].older := skid[q].older - 1;
        endif;
      endif;
    endif;
  end;
end;

-- The registers are a scalarset, so the two pointer phases of one state are
-- stored once
function other_reg(g : lreg_t) : lreg_t;
begin
  for h : lreg_t do
    if h != g then
      return h;
    endif;
  end;
  return g;
end;

function holds_load(l : ldreg_t; w : warp_t; r : reg_t; seq : seq_t) : boolean;
begin
  if isundefined(l.w) then
    return false;
  endif;
  return l.w = w & l.r = r & l.seq = seq;
end;

-- A load write at the macro takes the register named by the write pointer
procedure land_load(d : datum_t; seq : seq_t);
begin
  assert holds_load(ld_reg[write_ptr], d.w, d.r, seq) "load write without its data in the load register";
  assert d.age < mrf[d.w][d.r] "load write out of port order";
  mrf[d.w][d.r] := d.age;
  undefine ld_reg[write_ptr];
  if !BUG_WRITE_POINTER_STUCK then
    write_ptr := other_reg(write_ptr);
  endif;
end;

procedure check_operand(s : source_t; w : warp_t; v : datum_t);
begin
  assert !isundefined(v.w) "operand read from an entry that was never written";
  assert v.w = w & v.r = s.r "operand holds another register";
  assert s.ok[v.age] "operand is a version that the visibility rules exclude";
end;

-- -----------------------------------------------------------------------------
-- Scheduler and ALU side
-- -----------------------------------------------------------------------------

ruleset ic : 1..INSTRS do
rule "issue"
  isundefined(skid[1].w) & issued < N_ISSUE
==>
var q : queue_t;
begin
  if isundefined(skid[0].w) then
    q := 0;
  else
    q := 1;
  endif;
  if ic = INSTRS then
    skid[q].w := 1;
    skid[q].r[0] := 0;
    skid[q].r[1] := 0;
  else
    skid[q].w := 0;
    skid[q].r[0] := (ic - 1) / 2;
    skid[q].r[1] := (ic - 1) % 2;
  endif;
  for i : src_t do
    skid[q].served[i] := false;
  end;
  skid[q].see := ldcount();
  -- The wrong rule records the pending loads at issue
  if BUG_RECORD_AT_ISSUE then
    skid[q].older := npending();
  else
    undefine skid[q].older;
  endif;
  issued := issued + 1;
end;
end;

-- A result wins its port when the tags take it
ruleset rc : 1..WRITES do
rule "result"
  dcount() < DCAP & results < N_RESULT
==>
var m : msg_t;
var w : warp_t;
var r : reg_t;
var s : slot_t;
begin
  w := (rc - 1) / 2;
  r := (rc - 1) % 2;
  results := results + 1;
  age_all(w, r, false);
  undefine m;
  m.kind := MSG_RESULT;
  m.w := w;
  m.d.w := w;
  m.d.r := r;
  m.d.age := 0;
  m.lrf := false;
  if has_slot(w) then
    s := slot_of(w);
    lrf_tag[s] := r;
    m.lrf := true;
    m.slot := s;
    if !BUG_NO_ORF_INVALIDATE then
      for y : way_t do
        if !isundefined(orf_tag[s][y]) then
          if orf_tag[s][y] = r then
            -- a fill still in flight counts as a copy
            if !(BUG_NO_FILL_INVALIDATE & fill_in_flight(s, y)) then
              undefine orf_tag[s][y];
            endif;
          endif;
        endif;
      end;
    endif;
  endif;
  send(m);
  tidy();
end;
end;

-- A load is pending from its acceptance. Its copies stay valid until its win.
-- The load buffer holds the loads not yet captured, two at most.
ruleset lc : 1..WRITES do
rule "load accepted"
  ldcount() < PENDING & ldcount() - nheld() < 2 & loads < N_LOAD
==>
var q : lpos_t;
begin
  q := ldcount();
  ldq[q].w := (lc - 1) / 2;
  ldq[q].r := (lc - 1) % 2;
  ldq[q].seq := loads + 1;
  ldq[q].captured := false;
  ldq[q].held := false;
  loads := loads + 1;
end;
end;

-- -----------------------------------------------------------------------------
-- Spine
-- -----------------------------------------------------------------------------

-- The oldest load moves to the partitions' load register once it is free
-- The load register is free only after the previous load's macro write, which
-- the spine knows from the fixed latency of the write
rule "load captured"
  LOAD_REGISTERS = 1 & !isundefined(ldq[0].w)
  & (isundefined(ld_reg[capture_ptr].w) | BUG_EARLY_CAPTURE) & !BUG_NO_CAPTURE
==>
begin
  if !ldq[0].captured then
    ldq[0].captured := true;
    ld_reg[capture_ptr].w := ldq[0].w;
    ld_reg[capture_ptr].r := ldq[0].r;
    ld_reg[capture_ptr].seq := ldq[0].seq;
  endif;
end;

-- With two registers the oldest load in the load buffer is captured while
-- fewer than two captured loads have not won. The partition fills the
-- register when the capture reaches it.
rule "load captured in turn"
  LOAD_REGISTERS = 2 & !BUG_NO_CAPTURE & nheld() < ldcount()
  & (nheld() < 2 | BUG_CAPTURE_IGNORES_HELD) & dcount() < DCAP
==>
var
  q : lpos_t;
  m : msg_t;
begin
  q := nheld();
  ldq[q].captured := true;
  undefine m;
  m.kind := MSG_CAPTURE;
  m.w := ldq[q].w;
  m.d.w := ldq[q].w;
  m.d.r := ldq[q].r;
  m.d.age := 0;
  m.seq := ldq[q].seq;
  send(m);
end;

-- A win in a T cycle of its own: one without a decision word, or one whose
-- word is taken as an event before or after the win
rule "load wins its port"
  !isundefined(ldq[0].w) & ldq[0].captured & dcount() < DCAP
==>
begin
  load_win(false);
  tidy();
end;

-- One T cycle of the instruction at the head of the skid buffer: its decision
-- word, and with lw the oldest load competing for its port in the same cycle.
-- The word goes first: the load does not win if the word serves a source of
-- its register.
ruleset lw : boolean do
rule "decision word"
  !isundefined(skid[0].w) & dcount() < DCAP & t_cycle(skid[0])
  & (lw -> !isundefined(ldq[0].w) & ldq[0].captured)
==>
var
  m         : msg_t;
  w         : warp_t;
  r         : reg_t;
  sl        : slot_t;
  bank_busy : boolean;
  bank_reg  : reg_t;
  read_way  : array [way_t] of boolean;
  want_fill : boolean;
  victim    : way_t;
  done      : boolean;
  any       : boolean;
begin
  alias ins : skid[0] do
    w := ins.w;
    -- The loads pending in the instruction's first T cycle are recorded
    if isundefined(ins.older) then
      ins.older := npending();
    endif;
    if has_slot(w) then
      sl := slot_of(w);
    else
      -- least recent issue; with one slot the other warp loses it
      sl := 0;
      owner[sl] := w;
      undefine lrf_tag[sl];
      for y : way_t do
        undefine orf_tag[sl][y];
      end;
    endif;

    undefine m;
    m.kind := MSG_WORD;
    m.w := w;
    m.slot := sl;
    bank_busy := false;
    undefine bank_reg;
    want_fill := false;
    for y : way_t do
      read_way[y] := false;
    end;

    for i : src_t do
      if !ins.served[i] then
        alias s : m.src[i] do
          r := ins.r[i];
          if waits_for(recorded(ins), w, r) then
            -- waits for the recorded load
          elsif !isundefined(lrf_tag[sl]) & lrf_tag[sl] = r then
            s.sel := SEL_LRF;
          else
            for y : way_t do
              if isundefined(s.sel) & !isundefined(orf_tag[sl][y]) then
                if orf_tag[sl][y] = r then
                  s.sel := SEL_ORF;
                  s.way := y;
                  read_way[y] := true;
                endif;
              endif;
            end;
            if isundefined(s.sel) then
              if !bank_busy then
                s.sel := SEL_MRF;
                bank_busy := true;
                bank_reg := r;
                want_fill := true;
              elsif bank_reg = r then
                s.sel := SEL_MRF;
              endif;
            endif;
          endif;
          if !isundefined(s.sel) then
            assert !must_see_load(ins.see, w, r) "source read before a load that it must see";
            s.r := r;
            s.fill := false;
            for a : age_t do
              s.ok[a] := false;
            end;
            s.ok[0] := true;
            ins.served[i] := true;
          endif;
        end;
      endif;
    end;

    for y : way_t do
      if read_way[y] then
        orf_mru[sl] := y;
      endif;
    end;

    -- ORF allocation among the ways that this word leaves alone
    if want_fill then
      undefine victim;
      for y : way_t do
        if !read_way[y] then
          if isundefined(victim) then
            victim := y;
          elsif y != orf_mru[sl] then
            victim := y;
          endif;
        endif;
      end;
      if !isundefined(victim) then
        orf_tag[sl][victim] := bank_reg;
        orf_mru[sl] := victim;
        for i : src_t do
          if !isundefined(m.src[i].sel) then
            if m.src[i].sel = SEL_MRF then
              m.src[i].fill := true;
              m.src[i].way := victim;
            endif;
          endif;
        end;
      endif;
    endif;

    done := true;
    any := false;
    for i : src_t do
      if !ins.served[i] then
        done := false;
      endif;
      if !isundefined(m.src[i].sel) then
        any := true;
      endif;
    end;
  end;

  -- The rule in force must let these happen; the covers fail a run that
  -- never reaches them
  cover !any "a first T cycle in which every source waits for a load";

  -- Only the instruction in T when a load became pending can read its
  -- register before the win, and it serves all sources of one register in
  -- one word, so a reader holds a load back once at most
  for q : lpos_t do
    if !isundefined(ldq[q].w) then
      if word_names(m, ldq[q].w, ldq[q].r) then
        cover true "a word reads the register of a pending load";
        assert !ldq[q].held "load held back by more than one decision word";
        ldq[q].held := true;
      endif;
    endif;
  end;

  if any then
    send(m);
  endif;
  if lw then
    if BUG_WIN_WHILE_READ | !word_names(m, ldq[0].w, ldq[0].r) then
      cover any "a load wins in the T cycle of a decision word";
      load_win(any);
    else
      cover true "a reader holds a load back";
    endif;
  endif;
  if done then
    skid[0] := skid[1];
    undefine skid[1];
  endif;
  tidy();
end;
end;

-- -----------------------------------------------------------------------------
-- Partition
-- -----------------------------------------------------------------------------

rule "macro stage"
  !isundefined(dch[0].kind) & acount() < ACAP
==>
var m : msg_t;
begin
  m := dch[0];
  for p : dpos_t do
    if p < DCAP - 1 then
      dch[p] := dch[p + 1];
    endif;
  end;
  undefine dch[DCAP - 1];

  switch m.kind
  case MSG_RESULT:
    assert m.d.age < mrf[m.d.w][m.d.r] "result write out of port order";
    mrf[m.d.w][m.d.r] := m.d.age;
  case MSG_LOAD:
    land_load(m.d, m.seq);
  case MSG_CAPTURE:
    assert isundefined(ld_reg[capture_ptr].w) "load register refilled before its load was written";
    ld_reg[capture_ptr].w := m.d.w;
    ld_reg[capture_ptr].r := m.d.r;
    ld_reg[capture_ptr].seq := m.seq;
    capture_ptr := other_reg(capture_ptr);
  case MSG_WORD:
    -- A load write in the word's message lands at the edge of its reads
    for i : src_t do
      if !isundefined(m.src[i].sel) then
        if m.src[i].sel = SEL_MRF then
          if !isundefined(m.d.w) then
            assert !(m.d.w = m.w & m.d.r = m.src[i].r) "row read and written by a load at one edge";
          endif;
          m.src[i].data.w := m.w;
          m.src[i].data.r := m.src[i].r;
          m.src[i].data.age := mrf[m.w][m.src[i].r];
        endif;
      endif;
    end;
    if !isundefined(m.d.w) then
      land_load(m.d, m.seq);
      undefine m.d;
      undefine m.seq;
    endif;
  endswitch;

  -- Load writes and captures need nothing from the array stage
  if m.kind = MSG_WORD | m.kind = MSG_RESULT & m.lrf then
    ach[acount()] := m;
  endif;
  tidy();
end;

rule "array stage"
  !isundefined(ach[0].kind)
==>
var m : msg_t;
var v : datum_t;
begin
  m := ach[0];
  for p : apos_t do
    if p < ACAP - 1 then
      ach[p] := ach[p + 1];
    endif;
  end;
  undefine ach[ACAP - 1];

  if m.kind = MSG_RESULT then
    if holds(lrf[m.slot], m.d.w, m.d.r) then
      assert m.d.age < lrf[m.slot].age "LRF write out of port order";
    endif;
    lrf[m.slot] := m.d;
  else
    assert m.kind = MSG_WORD "load message reached the arrays";
    for i : src_t do
      if !isundefined(m.src[i].sel) then
        switch m.src[i].sel
        case SEL_LRF:
          v := lrf[m.slot];
        case SEL_ORF:
          v := orf[m.slot][m.src[i].way];
        case SEL_MRF:
          v := m.src[i].data;
        endswitch;
        check_operand(m.src[i], m.w, v);
      endif;
    end;
    for i : src_t do
      if !isundefined(m.src[i].sel) then
        if m.src[i].fill then
          orf[m.slot][m.src[i].way] := m.src[i].data;
        endif;
      endif;
    end;
  endif;
  tidy();
end;

-- -----------------------------------------------------------------------------
-- Reset state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine owner;
  undefine lrf_tag;
  undefine orf_tag;
  for s : slot_t do
    orf_mru[s] := 0;
  end;
  undefine skid;
  undefine ldq;
  undefine dch;
  undefine ach;
  for w : warp_t do
    for r : reg_t do
      mrf[w][r] := 0;
    end;
  end;
  undefine ld_reg;
  for g : lreg_t do
    capture_ptr := g;
    write_ptr := g;
  end;
  undefine lrf;
  undefine orf;
  issued := 0;
  results := 0;
  loads := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "ownership of LRF copies"
  forall s : slot_t do
    isundefined(owner[s]) | isundefined(lrf_tag[s]) | lrf_write_in_flight(s)
    | (!isundefined(lrf[s].w) & lrf[s].w = owner[s] & lrf[s].r = lrf_tag[s] & lrf[s].age = 0)
  end;

invariant "ownership of ORF copies"
  forall s : slot_t do
    forall y : way_t do
      isundefined(owner[s]) | isundefined(orf_tag[s][y]) | fill_in_flight(s, y)
      | (!isundefined(orf[s][y].w) & orf[s][y].w = owner[s] & orf[s][y].r = orf_tag[s][y]
         & orf[s][y].age = 0)
    end
  end;

-- -----------------------------------------------------------------------------
-- Two load registers
-- -----------------------------------------------------------------------------

function load_pending(seq : seq_t) : boolean;
begin
  for q : lpos_t do
    if !isundefined(ldq[q].w) then
      if ldq[q].seq = seq then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- A load's write travels alone or in the message of its T cycle's word
function in_flight(capture : boolean; seq : seq_t) : boolean;
begin
  for p : dpos_t do
    if !isundefined(dch[p].seq) then
      if dch[p].seq = seq & (dch[p].kind = MSG_CAPTURE) = capture then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- A write and a capture of one register are both on the channel only if
-- the capture was registered while the write was in flight
function refill_behind_write() : boolean;
begin
  for s : seq_t do
    if s > 2 then
      if in_flight(true, s) & in_flight(false, s - 2) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function writes_in_flight() : boolean;
begin
  for s : seq_t do
    if s > 1 then
      if in_flight(false, s) & in_flight(false, s - 1) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function registers_held() : boolean;
begin
  for g : lreg_t do
    if isundefined(ld_reg[g].w) then
      return false;
    endif;
    if !load_pending(ld_reg[g].seq) then
      return false;
    endif;
  end;
  return true;
end;

-- Every state meets these with one load register
cover "both load registers hold loads that have not won"
  LOAD_REGISTERS = 1 | registers_held();

cover "a capture registered while its register's previous load waits for its write"
  LOAD_REGISTERS = 1 | refill_behind_write();

cover "a load wins while the older load's write is in flight"
  LOAD_REGISTERS = 1 | writes_in_flight();

-- Once every request is in, a state with nothing left to do must be drained;
-- any other state with no enabled rule is a deadlock
function drained() : boolean;
begin
  return isundefined(skid[0].w) & isundefined(ldq[0].w) & isundefined(dch[0].kind)
       & isundefined(ach[0].kind);
end;

rule "quiescent"
  drained() & issued = N_ISSUE & results = N_RESULT & loads = N_LOAD
==>
begin
end;
