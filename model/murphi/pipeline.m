-- =============================================================================
-- pipeline.m
-- Cycle model of the tag, operand and write pipelines
-- =============================================================================

-- Warp 0 has registers 0 and 1, both in bank 0, so one instruction can
-- conflict with itself and a load can lose its bank to a result of the same
-- warp. Warp 1 has register 0 in bank 1. There is one slot with one ORF way,
-- so the two warps take it from each other. Every instruction reads two
-- register sources, and a register named twice stands for a one-source
-- instruction. A stored value is the register it belongs to and its age, the
-- number of writes to that register that have won a port since it was
-- written, so age 0 is the latest.
--
-- One rule firing is one rising edge of clk. The state holds every register
-- after the edge. The rule computes the partition's actions at the edge and
-- the T cycle that ends there.
--
-- With LOAD_REGISTERS at 1 the load path is the pending loads alone, two at
-- most, and a load is accepted while fewer than two are pending. With 2 it
-- has the two-entry load buffer, ld_capture, the held count and the two load
-- registers with their capture and write pointers. ld_ready is a register,
-- and three loads can be pending. Loads then carry a number among the loads
-- not yet written, oldest 0, so that a write can tell two loads to one
-- register apart.

const
  WARPS    : 2;
  REGS     : 2;
  SLOTS    : 1;
  WAYS     : 1;
  SRCS     : 2;
  MAX_AGE  : 3;
  T_WAIT   : 11;
  DRAIN    : 12;
  INSTRS   : 5;
  WRITES   : 3;

  -- Load registers in a partition, 1 or 2
  LOAD_REGISTERS : 1;
  PENDING        : LOAD_REGISTERS + 1;
  LIVE_LOADS     : 5;

  -- Length of the load stream that the stream cover asks for, 0 for none
  STREAM         : 8;

  -- Deliberately wrong rules, used to confirm that the checks fail
  BUG_NO_BUFFER_PENDING : false;
  BUG_NO_WIN_INVALIDATE : false;
  BUG_NO_LATE_BYPASS    : false;
  BUG_NO_ORF_INVALIDATE : false;
  BUG_INSTALL_AFTER_REASSIGN : false;
  BUG_NO_SAME_ROW_WAIT  : false;
  BUG_WAIT_ALL_PENDING  : false;
  BUG_WIN_WHILE_READ    : false;
  BUG_HOLD_NOT_COUNTED  : false;
  BUG_WIN_SPARES_FILL   : false;
  BUG_CAPTURE_IGNORES_HELD  : false;
  BUG_CAPTURE_AT_WIN        : false;
  BUG_WRITE_POINTER_STUCK   : false;
  BUG_READY_IGNORES_PENDING : false;
  BUG_READY_TAIL_ONLY       : false;

  -- Hold an instruction in T for at most T_WAIT cycles after its first. The
  -- derivation of the specification's section 5.2 gives 12 cycles for the two
  -- loads that fit here. One load comes at an edge, so the older of two
  -- recorded loads has already lost its port once when the first T cycle
  -- begins, and the bound is 11. The paired inputs reach it. With two load
  -- registers three loads fit, and ld_ready takes the third only while two
  -- are pending, so the oldest of three recorded loads has lost its port in
  -- the two T cycles before the first. The bound is then 16, and the paired
  -- inputs reach it.
  CHECK_T_WAIT : true;

  -- Inputs. With PAIRED a result can come at the same edge as an issue or a
  -- load, and warp 1 stays idle; otherwise one transfer comes at an edge.
  PAIRED : false;

type
  warp_t  : 0..WARPS-1;
  reg_t   : 0..REGS-1;
  slot_t  : 0..SLOTS-1;
  way_t   : 0..WAYS-1;
  src_t   : 0..SRCS-1;
  age_t   : 0..MAX_AGE;
  queue_t : 0..1;
  lpos_t  : 0..PENDING-1;
  lreg_t  : scalarset(LOAD_REGISTERS);
  lid_t   : 0..LIVE_LOADS-1;

  datum_t : record
    w   : warp_t;
    r   : reg_t;
    age : age_t;
  end;

  sel_t : enum { SEL_ZERO, SEL_LRF, SEL_ORF, SEL_MRF };

  -- A source loaded by a decision word. ok[a] is true where an operand of age
  -- a is allowed by the visibility rules.
  source_t : record
    sel  : sel_t;
    r    : reg_t;
    way  : way_t;
    fill : boolean;
    late : boolean;
    data : datum_t;
    ok   : array [age_t] of boolean;
  end;

  word_t : record
    w    : warp_t;
    slot : slot_t;
    src  : array [src_t] of source_t;
  end;

  instr_t : record
    w      : warp_t;
    r      : array [src_t] of reg_t;
    served : array [src_t] of boolean;
    see    : 0..PENDING;
    older  : 0..PENDING;
    wait   : 0..T_WAIT;
  end;

  phase_t : enum { L_NEW, L_PEND };

  load_t : record
    w        : warp_t;
    r        : reg_t;
    phase    : phase_t;
    captured : boolean;
    id       : lid_t;
  end;

  -- A load in the load buffer or a load register
  ldata_t : record
    w  : warp_t;
    r  : reg_t;
    id : lid_t;
  end;

  -- dec_ld_wr in the spine and in B
  lwrite_t : record
    d  : datum_t;
    id : lid_t;
  end;

  result_t : record
    w : warp_t;
    r : reg_t;
  end;

  rwrite_t : record
    d    : datum_t;
    lrf  : boolean;
    slot : slot_t;
  end;

var
  -- Spine tags
  owner    : array [slot_t] of warp_t;
  lrf_tag  : array [slot_t] of reg_t;
  orf_tag  : array [slot_t] of array [way_t] of reg_t;
  orf_mru  : array [slot_t] of way_t;
  slot_mru : slot_t;

  -- Partition arrays and macros
  lrf : array [slot_t] of datum_t;
  orf : array [slot_t] of array [way_t] of datum_t;
  mrf : array [warp_t] of array [reg_t] of age_t;

  -- Issue skid buffer, head first
  skid : array [queue_t] of instr_t;

  -- Decision words after T, B and R
  word_t_reg : word_t;
  word_b_reg : word_t;
  word_r_reg : word_t;

  -- Result path
  res_acc  : result_t;
  res_mid  : rwrite_t;
  res_last : rwrite_t;
  res_ready : boolean;

  -- Load path, pending loads oldest first
  ldq     : array [lpos_t] of load_t;
  ld_w1   : lwrite_t;
  ld_w2   : lwrite_t;
  starve  : 0..5;
  losses  : 0..5;

  -- Load buffer (head first), capture and load registers
  ldbuf       : array [queue_t] of ldata_t;
  ld_capture  : boolean;
  ld_reg      : array [lreg_t] of ldata_t;
  capture_ptr : lreg_t;
  write_ptr   : lreg_t;
  ld_ready    : boolean;

  -- Loads accepted at consecutive edges
  ld_run : 0..STREAM;

  -- Edges since the last transfer
  idle    : 0..DRAIN;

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

-- A new write to the source's register: older allowed values age by one, and
-- the new value is allowed only if may_see
procedure shift_ok(var s : source_t; may_see : boolean);
begin
  s.ok[MAX_AGE] := s.ok[MAX_AGE] | s.ok[MAX_AGE - 1];
  for a := MAX_AGE - 1 to 1 by -1 do
    s.ok[a] := s.ok[a - 1];
  end;
  s.ok[0] := may_see;
end;

procedure only_latest(var s : source_t);
begin
  for a : age_t do
    s.ok[a] := false;
  end;
  s.ok[0] := true;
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

function pending(w : warp_t; r : reg_t) : boolean;
begin
  for q : lpos_t do
    if !isundefined(ldq[q].w) then
      if ldq[q].w = w & ldq[q].r = r & ldq[q].phase != L_NEW then
        -- With the wrong rule only the load register's load is pending
        if !BUG_NO_BUFFER_PENDING | q = 0 then
          return true;
        endif;
      endif;
    endif;
  end;
  return false;
end;

-- A source waits for the loads recorded in its instruction's first T cycle.
-- The first rule waited for every pending load.
function waits_for(ins : instr_t; w : warp_t; r : reg_t) : boolean;
begin
  if BUG_WAIT_ALL_PENDING then
    return pending(w, r);
  endif;
  for q : lpos_t do
    if q < ins.older & !isundefined(ldq[q].w) then
      if ldq[q].w = w & ldq[q].r = r & (!BUG_NO_BUFFER_PENDING | q = 0) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function word_names(wd : word_t; w : warp_t; r : reg_t) : boolean;
begin
  if isundefined(wd.w) then
    return false;
  endif;
  if wd.w != w then
    return false;
  endif;
  for i : src_t do
    if !isundefined(wd.src[i].sel) then
      if wd.src[i].sel != SEL_ZERO & wd.src[i].r = r then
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
  if !isundefined(res_mid.lrf) then
    if res_mid.lrf & res_mid.slot = s then
      return true;
    endif;
  endif;
  if !isundefined(res_last.lrf) then
    if res_last.lrf & res_last.slot = s then
      return true;
    endif;
  endif;
  return false;
end;

function word_fills(wd : word_t; s : slot_t; y : way_t) : boolean;
begin
  if isundefined(wd.w) then
    return false;
  endif;
  if wd.slot != s then
    return false;
  endif;
  for i : src_t do
    if !isundefined(wd.src[i].sel) then
      if wd.src[i].fill & wd.src[i].way = y then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function word_reads(wd : word_t; sel : sel_t; s : slot_t; y : way_t) : boolean;
begin
  if isundefined(wd.w) then
    return false;
  endif;
  if wd.slot != s then
    return false;
  endif;
  for i : src_t do
    if !isundefined(wd.src[i].sel) then
      if wd.src[i].sel = sel & (sel = SEL_LRF | wd.src[i].way = y) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function fill_in_flight(s : slot_t; y : way_t) : boolean;
begin
  return word_fills(word_t_reg, s, y) | word_fills(word_b_reg, s, y)
       | word_fills(word_r_reg, s, y);
end;

-- A load's win clears every copy of its register, an entry whose fill is in
-- flight included. The word in R has filled its entries at this edge already.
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
        if orf_tag[s][y] = r
           & !(BUG_WIN_SPARES_FILL & (word_fills(word_t_reg, s, y) | word_fills(word_b_reg, s, y))) then
          undefine orf_tag[s][y];
        endif;
      endif;
    end;
  endif;
end;

procedure age_word(var wd : word_t; w : warp_t; r : reg_t; must : boolean; is_load : boolean);
begin
  if !isundefined(wd.w) then
    for i : src_t do
      if !isundefined(wd.src[i].sel) then
        age_datum(wd.src[i].data, w, r);
        if wd.w = w & wd.src[i].sel != SEL_ZERO then
          if wd.src[i].r = r then
            if must then
              only_latest(wd.src[i]);
            else
              shift_ok(wd.src[i], !is_load);
            endif;
          endif;
        endif;
      endif;
    end;
  endif;
end;

-- One write has won a port: every stored copy of the register ages by one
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
  age_datum(res_last.d, w, r);
  age_datum(ld_w2.d, w, r);
  -- The word in B left T at the edge at which this result was accepted
  age_word(word_b_reg, w, r, !is_load, is_load);
  age_word(word_r_reg, w, r, false, is_load);
end;

function lru_slot() : slot_t;
begin
  if SLOTS = 1 then
    return 0;
  endif;
  return (slot_mru + 1) % SLOTS;
end;

function ldq_count() : 0..PENDING;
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

function skid_count() : 0..2;
var n : 0..2;
begin
  n := 0;
  for q : queue_t do
    if !isundefined(skid[q].w) then
      n := n + 1;
    endif;
  end;
  return n;
end;

procedure check_operand(s : source_t; w : warp_t; v : datum_t);
begin
  assert !isundefined(v.w) "operand read from an entry that was never written";
  assert v.w = w & v.r = s.r "operand holds another register";
  assert s.ok[v.age] "operand is a version that the visibility rules exclude";
end;

-- Captured loads that have not won. They lead the pending loads, since
-- loads are captured and win in acceptance order.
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

function load_pending(id : lid_t) : boolean;
begin
  for q : lpos_t do
    if !isundefined(ldq[q].w) then
      if ldq[q].id = id then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function holds_load(l : ldata_t; x : lwrite_t) : boolean;
begin
  if isundefined(l.w) then
    return false;
  endif;
  return l.w = x.d.w & l.r = x.d.r & l.id = x.id;
end;

-- Loads accepted and not yet written
function live_loads() : 0..LIVE_LOADS;
var n : 0..LIVE_LOADS;
begin
  n := ldq_count();
  if !isundefined(ld_w1.d.w) then
    n := n + 1;
  endif;
  if !isundefined(ld_w2.d.w) then
    n := n + 1;
  endif;
  return n;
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

-- The oldest live load has been written, so every other number drops by one
procedure renumber();
begin
  for q : lpos_t do
    if !isundefined(ldq[q].w) then
      ldq[q].id := ldq[q].id - 1;
    endif;
  end;
  for q : queue_t do
    if !isundefined(ldbuf[q].w) then
      ldbuf[q].id := ldbuf[q].id - 1;
    endif;
  end;
  for g : lreg_t do
    if !isundefined(ld_reg[g].w) then
      ld_reg[g].id := ld_reg[g].id - 1;
    endif;
  end;
  if !isundefined(ld_w1.d.w) then
    ld_w1.id := ld_w1.id - 1;
  endif;
end;

-- -----------------------------------------------------------------------------
-- One clock edge
-- -----------------------------------------------------------------------------

ruleset ic : 0..INSTRS; rc : 0..WRITES; lc : 0..WRITES do
rule "edge"
  (PAIRED -> (ic = 0 | lc = 0) & ic != INSTRS & rc != WRITES & lc != WRITES)
  & (!PAIRED -> (ic = 0 & rc = 0 | ic = 0 & lc = 0 | rc = 0 & lc = 0))
  & (rc = 0 | res_ready) & (ic = 0 | skid_count() < 2)
  & (lc = 0 | LOAD_REGISTERS = 1 & ldq_count() < 2 | LOAD_REGISTERS = 2 & ld_ready)
==>
var
  v         : datum_t;
  new_wd    : word_t;
  new_res   : rwrite_t;
  new_ld    : lwrite_t;
  has_res   : boolean;
  res_w     : warp_t;
  res_r     : reg_t;
  res_slot  : slot_t;
  win       : boolean;
  win_w     : warp_t;
  win_r     : reg_t;
  lost      : boolean;
  held      : boolean;
  counted   : boolean;
  sl        : slot_t;
  w         : warp_t;
  r         : reg_t;
  bank_busy : boolean;
  bank_reg  : reg_t;
  read_way  : array [way_t] of boolean;
  want_fill : boolean;
  victim    : way_t;
  done      : boolean;
  any_load  : boolean;
  q_new     : queue_t;
  held_then : 0..PENDING;
  next_cap  : ldata_t;
  capture   : boolean;
  new_data  : ldata_t;
begin
  -- Capture for the next edge, chosen on the held count before this edge:
  -- the oldest buffer entry that is not being popped
  capture := false;
  undefine next_cap;
  if LOAD_REGISTERS = 2 then
    held_then := nheld();
    if ld_capture then
      next_cap := ldbuf[1];
    else
      next_cap := ldbuf[0];
    endif;
    capture := !isundefined(next_cap.w) & (held_then < 2 | BUG_CAPTURE_IGNORES_HELD);
    if capture then
      assert ldq[held_then].id = next_cap.id "capture out of acceptance order";
      ldq[held_then].captured := true;
    endif;
  endif;

  -- O: operands of the word in R, then its ORF fills
  if !isundefined(word_r_reg.w) then
    for i : src_t do
      alias s : word_r_reg.src[i] do
        if !isundefined(s.sel) & s.sel != SEL_ZERO then
          if s.late & !BUG_NO_LATE_BYPASS then
            v := res_last.d;
          elsif s.sel = SEL_LRF then
            v := lrf[word_r_reg.slot];
          elsif s.sel = SEL_ORF then
            v := orf[word_r_reg.slot][s.way];
          else
            v := s.data;
          endif;
          check_operand(s, word_r_reg.w, v);
        endif;
      end;
    end;
    for i : src_t do
      alias s : word_r_reg.src[i] do
        if !isundefined(s.sel) then
          if s.fill then
            orf[word_r_reg.slot][s.way] := s.data;
          endif;
        endif;
      end;
    end;
  endif;

  -- R: macro reads of the word in B
  if !isundefined(word_b_reg.w) then
    for i : src_t do
      alias s : word_b_reg.src[i] do
        if !isundefined(s.sel) then
          if s.sel = SEL_MRF then
            assert !holds(res_last.d, word_b_reg.w, s.r) "row read and written by a result at one edge";
            assert !holds(ld_w2.d, word_b_reg.w, s.r) "row read and written by a load at one edge";
            s.data.w := word_b_reg.w;
            s.data.r := s.r;
            s.data.age := mrf[word_b_reg.w][s.r];
          endif;
        endif;
      end;
    end;
  endif;

  -- Writes that land at this edge
  if !isundefined(res_last.d.w) then
    alias d : res_last.d do
      assert d.age < mrf[d.w][d.r] "result write lands out of port order";
      mrf[d.w][d.r] := d.age;
      if res_last.lrf then
        if holds(lrf[res_last.slot], d.w, d.r) then
          assert d.age < lrf[res_last.slot].age "LRF write lands out of port order";
        endif;
        lrf[res_last.slot] := d;
      endif;
    end;
  endif;
  if !isundefined(ld_w2.d.w) then
    alias d : ld_w2.d do
      assert d.age < mrf[d.w][d.r] "load write lands out of port order";
      mrf[d.w][d.r] := d.age;
    end;
    if LOAD_REGISTERS = 2 then
      assert holds_load(ld_reg[write_ptr], ld_w2) "load write without its data in the load register";
      undefine ld_reg[write_ptr];
      if !BUG_WRITE_POINTER_STUCK then
        write_ptr := other_reg(write_ptr);
      endif;
      renumber();
    endif;
  endif;

  -- A capture registered at the last edge loads its register. The write
  -- above took the register's old contents at the same edge.
  if ld_capture then
    assert isundefined(ld_reg[capture_ptr].w) "load register refilled before its load was written";
    ld_reg[capture_ptr] := ldbuf[0];
    capture_ptr := other_reg(capture_ptr);
    ldbuf[0] := ldbuf[1];
    undefine ldbuf[1];
  endif;

  -- T: result install and MRF write
  has_res := !isundefined(res_acc.w);
  undefine new_res;
  undefine res_slot;
  if has_res then
    res_w := res_acc.w;
    res_r := res_acc.r;
    new_res.d.w := res_w;
    new_res.d.r := res_r;
    new_res.d.age := 0;
    new_res.lrf := false;
    if has_slot(res_w) then
      sl := slot_of(res_w);
      res_slot := sl;
      if !BUG_INSTALL_AFTER_REASSIGN then
        lrf_tag[sl] := res_r;
      endif;
      new_res.lrf := true;
      new_res.slot := sl;
      if !BUG_NO_ORF_INVALIDATE then
        for y : way_t do
          if !isundefined(orf_tag[sl][y]) then
            if orf_tag[sl][y] = res_r then
              undefine orf_tag[sl][y];
            endif;
          endif;
        end;
      endif;
    endif;
  endif;

  -- T: the instruction at the head of the skid buffer
  undefine new_wd;
  done := false;
  if !isundefined(skid[0].w) then
    alias ins : skid[0] do
      w := ins.w;
      if has_slot(w) then
        sl := slot_of(w);
      else
        sl := lru_slot();
        owner[sl] := w;
        undefine lrf_tag[sl];
        for y : way_t do
          undefine orf_tag[sl][y];
        end;
      endif;
      if BUG_INSTALL_AFTER_REASSIGN & !isundefined(res_slot) then
        lrf_tag[res_slot] := res_r;
        undefine res_slot;
      endif;
      slot_mru := sl;

      -- Loads pending in the first T cycle are recorded
      if isundefined(ins.older) then
        ins.older := 0;
        for q : lpos_t do
          if !isundefined(ldq[q].w) then
            if ldq[q].phase != L_NEW then
              ins.older := ins.older + 1;
            endif;
          endif;
        end;
      endif;

      new_wd.w := w;
      new_wd.slot := sl;
      bank_busy := false;
      undefine bank_reg;
      want_fill := false;
      any_load := false;
      for y : way_t do
        read_way[y] := false;
      end;

      for i : src_t do
        if !ins.served[i] then
          alias s : new_wd.src[i] do
            r := ins.r[i];
            if waits_for(ins, w, r) then
              -- waits in T for the load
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
                if bank_busy then
                  if bank_reg = r then
                    s.sel := SEL_MRF;
                  endif;
                elsif has_res & res_w = w & res_r = r & !BUG_NO_SAME_ROW_WAIT then
                  -- row written by this cycle's result, read next cycle
                else
                  s.sel := SEL_MRF;
                  bank_busy := true;
                  bank_reg := r;
                  want_fill := true;
                endif;
              endif;
            endif;
            if !isundefined(s.sel) then
              assert !must_see_load(ins.see, w, r) "source read before a load that it must see";
              s.r := r;
              s.fill := false;
              s.late := false;
              only_latest(s);
              ins.served[i] := true;
              any_load := true;
            endif;
          end;
        endif;
      end;

      -- ORF allocation, least recently used among the ways this word leaves alone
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
            if !isundefined(new_wd.src[i].sel) then
              if new_wd.src[i].sel = SEL_MRF then
                new_wd.src[i].fill := true;
                new_wd.src[i].way := victim;
              endif;
            endif;
          end;
        endif;
      endif;
      for y : way_t do
        if read_way[y] then
          orf_mru[sl] := y;
        endif;
      end;

      done := true;
      for i : src_t do
        if !ins.served[i] then
          done := false;
        endif;
      end;
      if !done & CHECK_T_WAIT then
        assert ins.wait < T_WAIT "instruction held in T beyond the bound";
        ins.wait := ins.wait + 1;
      endif;
      if !any_load then
        undefine new_wd;
      endif;
    end;
  endif;

  if BUG_INSTALL_AFTER_REASSIGN & !isundefined(res_slot) then
    lrf_tag[res_slot] := res_r;
  endif;

  -- T: write port for the oldest pending load. The word goes first, so a
  -- load whose register it reads is held back, and that cycle is a loss.
  win := false;
  lost := false;
  held := false;
  counted := false;
  undefine new_ld;
  if !isundefined(ldq[0].w) then
    if ldq[0].phase != L_NEW then
      held := !BUG_WIN_WHILE_READ & word_names(new_wd, ldq[0].w, ldq[0].r);
      if has_res & res_w = ldq[0].w then
        lost := true;
        counted := true;
      elsif held then
        lost := true;
        counted := !BUG_HOLD_NOT_COUNTED;
      else
        win := true;
        win_w := ldq[0].w;
        win_r := ldq[0].r;
        if !BUG_NO_WIN_INVALIDATE then
          invalidate_copies(win_w, win_r);
        endif;
        new_ld.d.w := win_w;
        new_ld.d.r := win_r;
        new_ld.d.age := 0;
        if LOAD_REGISTERS = 2 then
          assert ldq[0].captured "load wins before its capture is registered";
          new_ld.id := ldq[0].id;
        endif;
      endif;
    endif;
  endif;

  -- The wrong rule lets this edge's win free a register for a capture at
  -- the same edge
  if BUG_CAPTURE_AT_WIN & win & !capture & held_then = 2 & !isundefined(next_cap.w) then
    capture := true;
    ldq[held_then].captured := true;
  endif;

  -- Late bypass select for the word that left T at the last edge
  if has_res & !isundefined(word_t_reg.w) then
    if word_t_reg.w = res_w then
      for i : src_t do
        if !isundefined(word_t_reg.src[i].sel) then
          if word_t_reg.src[i].sel != SEL_ZERO & word_t_reg.src[i].r = res_r then
            word_t_reg.src[i].late := true;
          endif;
        endif;
      end;
    endif;
  endif;

  -- Pipeline registers move
  word_r_reg := word_b_reg;
  word_b_reg := word_t_reg;
  word_t_reg := new_wd;
  res_last := res_mid;
  res_mid := new_res;
  ld_w2 := ld_w1;
  ld_w1 := new_ld;

  -- Every copy of a register ages when a write to it wins its port
  if has_res then
    age_all(res_w, res_r, false);
  endif;
  if win then
    age_all(win_w, win_r, true);
  endif;

  -- Load queue and starvation
  if win then
    for q : lpos_t do
      if q < PENDING - 1 then
        ldq[q] := ldq[q + 1];
      endif;
    end;
    undefine ldq[PENDING - 1];
    starve := 0;
    losses := 0;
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
  endif;
  -- The losses are counted apart from the starvation count that drives
  -- res_ready, so a hold left out of that count is still caught.
  if lost then
    assert losses < 5 "load lost its port too often";
    losses := losses + 1;
  endif;
  if counted & starve < 5 then
    starve := starve + 1;
  endif;
  res_ready := !(counted & starve = 4);
  for q : lpos_t do
    if !isundefined(ldq[q].w) then
      if ldq[q].phase = L_NEW then
        ldq[q].phase := L_PEND;
      endif;
    endif;
  end;

  -- Skid buffer
  if done then
    skid[0] := skid[1];
    undefine skid[1];
  endif;

  -- Data that no tag or word in flight can reach is dropped
  for s : slot_t do
    if isundefined(lrf_tag[s]) & !word_reads(word_t_reg, SEL_LRF, s, 0)
       & !word_reads(word_b_reg, SEL_LRF, s, 0) & !word_reads(word_r_reg, SEL_LRF, s, 0) then
      undefine lrf[s];
    endif;
    for y : way_t do
      if isundefined(orf_tag[s][y]) & !word_reads(word_t_reg, SEL_ORF, s, y)
         & !word_reads(word_b_reg, SEL_ORF, s, y) & !word_reads(word_r_reg, SEL_ORF, s, y) then
        undefine orf[s][y];
      endif;
    end;
  end;

  -- Transfers at this edge
  if ic != 0 then
    if isundefined(skid[0].w) then
      q_new := 0;
    else
      q_new := 1;
    endif;
    alias ins : skid[q_new] do
      if ic = INSTRS then
        ins.w := 1;
        ins.r[0] := 0;
        ins.r[1] := 0;
      else
        ins.w := 0;
        ins.r[0] := (ic - 1) / 2;
        ins.r[1] := (ic - 1) % 2;
      endif;
      for i : src_t do
        ins.served[i] := false;
      end;
      ins.see := ldq_count();
      if CHECK_T_WAIT then
        ins.wait := 0;
      endif;
    end;
  endif;

  if ic != 0 | rc != 0 | lc != 0 then
    idle := 0;
  elsif idle < DRAIN then
    idle := idle + 1;
  endif;

  undefine res_acc;
  if rc != 0 then
    res_acc.w := (rc - 1) / 2;
    res_acc.r := (rc - 1) % 2;
  endif;

  if LOAD_REGISTERS = 1 & lc != 0 then
    if isundefined(ldq[0].w) then
      q_new := 0;
    else
      q_new := 1;
    endif;
    ldq[q_new].w := (lc - 1) / 2;
    ldq[q_new].r := (lc - 1) % 2;
    ldq[q_new].phase := L_NEW;
  endif;

  -- With two registers the load also enters the load buffer behind the
  -- entry that stays, and ld_ready is registered for the next edge
  if LOAD_REGISTERS = 2 then
    ld_capture := capture;
    if lc != 0 then
      assert ldq_count() < PENDING "more than three loads pending";
      new_data.w := (lc - 1) / 2;
      new_data.r := (lc - 1) % 2;
      new_data.id := live_loads();
      alias l : ldq[ldq_count()] do
        l.w := new_data.w;
        l.r := new_data.r;
        l.phase := L_NEW;
        l.captured := false;
        l.id := new_data.id;
      end;
      if isundefined(ldbuf[0].w) then
        ldbuf[0] := new_data;
      else
        assert isundefined(ldbuf[1].w) "load accepted into a full load buffer";
        ldbuf[1] := new_data;
      endif;
      if ld_run < STREAM then
        ld_run := ld_run + 1;
      endif;
    else
      ld_run := 0;
    endif;
    ld_ready := (isundefined(ldbuf[1].w) | ld_capture & !BUG_READY_TAIL_ONLY)
                & (ldq_count() <= 2 | BUG_READY_IGNORES_PENDING);

    -- Three pending loads are the only limit, and they are reached only
    -- when the oldest load loses its port
    assert isundefined(ldbuf[1].w) | ld_capture | ldq_count() = PENDING
           "load buffer full with fewer than three loads pending";
    assert ld_ready | lost "ld_ready falls in a cycle in which no load lost its port";
  endif;
end;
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
  slot_mru := 0;
  undefine lrf;
  undefine orf;
  for w : warp_t do
    for r : reg_t do
      mrf[w][r] := 0;
    end;
  end;
  undefine skid;
  undefine word_t_reg;
  undefine word_b_reg;
  undefine word_r_reg;
  undefine res_acc;
  undefine res_mid;
  undefine res_last;
  res_ready := true;
  undefine ldq;
  undefine ld_w1;
  undefine ld_w2;
  undefine ldbuf;
  ld_capture := false;
  undefine ld_reg;
  for g : lreg_t do
    capture_ptr := g;
    write_ptr := g;
  end;
  ld_ready := true;
  ld_run := 0;
  starve := 0;
  losses := 0;
  idle := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

-- A valid copy with no write in flight to it holds the latest version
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

invariant "main file holds the latest version when no write is in flight"
  forall w : warp_t do
    forall r : reg_t do
      mrf[w][r] = 0 | holds(res_mid.d, w, r) | holds(res_last.d, w, r)
      | holds(ld_w1.d, w, r) | holds(ld_w2.d, w, r)
    end
  end;

-- Every state meets these with one load register
cover "both load registers hold loads that have not won"
  LOAD_REGISTERS = 1
  | forall g : lreg_t do !isundefined(ld_reg[g].w) & load_pending(ld_reg[g].id) end;

cover "a register refilled at the edge of its previous load's write"
  LOAD_REGISTERS = 1 | ld_capture & !isundefined(ld_reg[capture_ptr].w);

cover "a load wins while the older load's write is in flight"
  LOAD_REGISTERS = 1 | !isundefined(ld_w1.d.w) & !isundefined(ld_w2.d.w);

cover "STREAM loads accepted at consecutive edges"
  LOAD_REGISTERS = 1 | STREAM = 0 | ld_run = STREAM;

-- Idling is always allowed, so this also rules out a deadlock
invariant "the pipeline drains within DRAIN idle edges"
  idle < DRAIN
  | (isundefined(skid[0].w) & isundefined(ldq[0].w) & isundefined(word_t_reg.w)
     & isundefined(word_b_reg.w) & isundefined(word_r_reg.w) & isundefined(res_mid.d.w)
     & isundefined(res_last.d.w) & isundefined(ld_w1.d.w) & isundefined(ld_w2.d.w)
     & isundefined(ldbuf[0].w) & forall g : lreg_t do isundefined(ld_reg[g].w) end);
