-- ============================================================================
-- hdisp_cycle.m  Slot allocator and scoreboard, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and revision
-- ----------------------------------------------------------------------------

const
  BANK_SLOTS  : 2;
  SLOTS       : 4;
  CREDIT_MAX  : 2;
  RESERVE     : 1;
  RESERVE_EN  : true;
  SAMPLE_NEXT : true;
  SKID_DEPTH  : 2;

type
  bank_t     : 0..1;
  slot_t     : 0..SLOTS-1;
  row_count_t: 0..BANK_SLOTS;
  q_count_t  : 0..SLOTS;
  skid_t     : 0..SKID_DEPTH-1;
  skid_cnt_t : 0..SKID_DEPTH;
  credit_t   : 0..CREDIT_MAX;
  data_t     : 0..1;
  seq_t      : 0..SLOTS-1;

  class_t      : enum { NEW, REC };
  spine_t      : enum { SP_NONE, SP_NEW, SP_REC };
  slot_state_t : enum { FREE, WRITING, QUEUED, AT_ENGINE };

  write_reg_t : record
    valid : boolean;
    spine : boolean;
    slot  : slot_t;
    data  : data_t;
  end;

  read_entry_t : record
    slot : slot_t;
    data : data_t;
  end;

  wb_entry_t : record
    slot    : slot_t;
    release : boolean;
    data    : data_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- top and spine
  top_credit : array [class_t] of credit_t;

  -- slice input and credits
  in_valid   : boolean;
  in_class   : class_t;
  out        : array [class_t] of credit_t;
  unprom     : array [bank_t] of row_count_t;
  prom       : array [bank_t] of row_count_t;
  new_ok     : array [bank_t] of boolean;
  pref       : class_t;
  crd_pulse  : spine_t;

  -- slots and banks
  state      : array [slot_t] of slot_state_t;
  mem        : array [slot_t] of data_t;
  expect     : array [slot_t] of data_t;
  write_reg  : array [bank_t] of write_reg_t;

  -- read path
  queue      : array [slot_t] of slot_t;
  q_count    : q_count_t;
  rd_addr    : write_reg_t;
  rd_skid    : array [skid_t] of read_entry_t;
  rd_count   : skid_cnt_t;

  -- write-back path
  wb_skid    : array [skid_t] of wb_entry_t;
  wb_count   : skid_cnt_t;
  wb_wait    : 0..2;

  -- match engine
  me_has     : array [slot_t] of boolean;
  me_data    : array [slot_t] of data_t;
  me_wb      : wb_entry_t;
  me_wb_valid: boolean;

  -- order ghosts
  seq        : array [slot_t] of seq_t;
  q_in       : seq_t;
  q_out      : seq_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function bank_of(s: slot_t): bank_t;
begin
  return s / BANK_SLOTS;
end;

function other(c: class_t): class_t;
begin
  if c = NEW then return REC; else return NEW; endif;
end;

procedure enqueue(s: slot_t);
begin
  assert q_count < SLOTS "read queue overflow";
  queue[q_count] := s;
  q_count := q_count + 1;
  seq[s] := q_in;
  q_in := (q_in + 1) % SLOTS;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Inputs: spine vector, read-link ready, and the match engine's next
-- write-back offer (slot and release flag), if it makes one.
ruleset sp: spine_t; rd_ready: boolean; offer: boolean; os: slot_t; orel: boolean do
  rule "cycle"
    (sp = SP_NONE | (!in_valid
                     & (sp = SP_NEW -> top_credit[NEW] > 0)
                     & (sp = SP_REC -> top_credit[REC] > 0)))
    & (offer -> (!me_wb_valid & me_has[os]))
    & (!offer -> (os = 0 & !orel))
  ==>
  var
    xfer       : boolean;
    xfer_slot  : slot_t;
    rd_data    : data_t;
    rd_push    : boolean;
    pop        : boolean;
    pop_slot   : slot_t;
    wb_accept  : boolean;
    wb_go      : boolean;
    wb_head    : wb_entry_t;
    wb_release : boolean;
    wb_bank    : bank_t;
    alloc      : boolean;
    alloc_bank : bank_t;
    alloc_slot : slot_t;
    found      : boolean;
    rel        : array [bank_t] of 0..1;
    grant      : boolean;
    grant_cls  : class_t;
    grant_bank : bank_t;
    may_new    : boolean;
    may_rec    : boolean;
    new_wr     : array [bank_t] of write_reg_t;
    old_wr     : array [bank_t] of write_reg_t;
    c          : class_t;
    pulse      : spine_t;
  begin
    -- spine arrival needs an outstanding credit
    pulse := crd_pulse;
    if sp = SP_NEW then c := NEW; elsif sp = SP_REC then c := REC; endif;
    if sp != SP_NONE then
      assert out[c] > 0 "spine vector without credit";
    endif;

    -- read link transfer
    xfer := rd_count > 0 & rd_ready;
    if xfer then
      xfer_slot := rd_skid[0].slot;
      assert state[xfer_slot] = QUEUED "read link sends a slot not queued";
      assert seq[xfer_slot] = q_out "read out of queue order";
      assert rd_skid[0].data = expect[xfer_slot] "read returns stale data";
    endif;

    -- macro read of the registered address
    rd_push := rd_addr.valid;
    if rd_push then
      assert !(write_reg[bank_of(rd_addr.slot)].valid
               & write_reg[bank_of(rd_addr.slot)].slot = rd_addr.slot)
        "row read at its own write edge";
      rd_data := mem[rd_addr.slot];
    endif;

    -- queue head to the read address when the skid has room two edges on
    pop := q_count > 0 & rd_count - (xfer ? 1 : 0) + (rd_push ? 1 : 0) < SKID_DEPTH;
    if pop then pop_slot := queue[0]; endif;

    -- write-back skid head
    wb_go := false;
    wb_release := false;
    if wb_count > 0 then
      wb_head := wb_skid[0];
      assert state[wb_head.slot] = AT_ENGINE "write-back to a slot not at the engine";
      wb_release := wb_head.release;
      wb_bank := bank_of(wb_head.slot);
    endif;

    -- allocator, spine first on a write port
    alloc := in_valid;
    if alloc then
      if prom[0] > 0 & prom[1] > 0 then
        if wb_count > 0 & !wb_release & wb_bank = 0 then alloc_bank := 1; else alloc_bank := 0; endif;
      elsif prom[0] > 0 then
        alloc_bank := 0;
      else
        assert prom[1] > 0 "spine vector with no promised slot";
        alloc_bank := 1;
      endif;
      found := false;
      for i: 0..BANK_SLOTS-1 do
        if !found & state[alloc_bank * BANK_SLOTS + i] = FREE then
          alloc_slot := alloc_bank * BANK_SLOTS + i;
          found := true;
        endif;
      endfor;
      assert found "promised bank has no free row";
    endif;

    wb_accept := me_wb_valid & wb_count < SKID_DEPTH;
    if wb_count > 0 then
      if wb_release then
        wb_go := true;
      else
        wb_go := !(alloc & alloc_bank = wb_bank);
      endif;
    endif;

    -- credit grant on the present U, at most one a cycle
    may_rec := out[REC] < CREDIT_MAX & (unprom[0] > 0 | unprom[1] > 0);
    if RESERVE_EN then
      may_new := out[NEW] < CREDIT_MAX & (new_ok[0] | new_ok[1]);
    else
      may_new := out[NEW] < CREDIT_MAX & (unprom[0] > 0 | unprom[1] > 0);
    endif;
    grant := may_new | may_rec;
    if grant then
      if may_new & may_rec then
        grant_cls := pref;
      elsif may_new then
        grant_cls := NEW;
      else
        grant_cls := REC;
      endif;
      if unprom[1] > unprom[0] then grant_bank := 1; else grant_bank := 0; endif;
    endif;

    -- ------------------------------------------------------------------------
    -- Clock edge
    -- ------------------------------------------------------------------------

    -- match engine takes the read
    if xfer then
      state[xfer_slot] := AT_ENGINE;
      undefine seq[xfer_slot];
      q_out := (q_out + 1) % SLOTS;
      me_has[xfer_slot] := true;
      me_data[xfer_slot] := rd_skid[0].data;
      for i: skid_t do
        if i + 1 < rd_count then rd_skid[i] := rd_skid[i+1]; else undefine rd_skid[i]; endif;
      endfor;
      rd_count := rd_count - 1;
    endif;
    if rd_push then
      rd_skid[rd_count].slot := rd_addr.slot;
      rd_skid[rd_count].data := rd_data;
      rd_count := rd_count + 1;
    endif;
    if pop then
      for i: slot_t do
        if i + 1 < q_count then queue[i] := queue[i+1]; else undefine queue[i]; endif;
      endfor;
      q_count := q_count - 1;
      rd_addr.valid := true;
      rd_addr.slot := pop_slot;
    else
      rd_addr.valid := false;
      undefine rd_addr.slot;
    endif;

    -- macro write edge, queued from here on, spine slot first
    old_wr := write_reg;
    for b: bank_t do
      new_wr[b].valid := false;
      undefine new_wr[b].spine;
      undefine new_wr[b].slot;
      undefine new_wr[b].data;
    endfor;

    for b: bank_t do
      if old_wr[b].valid then
        mem[old_wr[b].slot] := old_wr[b].data;
        state[old_wr[b].slot] := QUEUED;
      endif;
    endfor;
    for b: bank_t do
      if old_wr[b].valid then
        if old_wr[b].spine then enqueue(old_wr[b].slot); endif;
      endif;
    endfor;
    for b: bank_t do
      if old_wr[b].valid then
        if !old_wr[b].spine then enqueue(old_wr[b].slot); endif;
      endif;
    endfor;

    -- spine vector into its write register
    if alloc then
      state[alloc_slot] := WRITING;
      expect[alloc_slot] := 0;
      new_wr[alloc_bank].valid := true;
      new_wr[alloc_bank].spine := true;
      new_wr[alloc_bank].slot := alloc_slot;
      new_wr[alloc_bank].data := 0;
      prom[alloc_bank] := prom[alloc_bank] - 1;
    endif;

    -- write-back: release, write, or one cycle behind the spine
    for b: bank_t do rel[b] := 0; endfor;
    if wb_go then
      if wb_release then
        state[wb_head.slot] := FREE;
        undefine mem[wb_head.slot];
        undefine expect[wb_head.slot];
        rel[wb_bank] := 1;
      else
        state[wb_head.slot] := WRITING;
        expect[wb_head.slot] := wb_head.data;
        new_wr[wb_bank].valid := true;
        new_wr[wb_bank].spine := false;
        new_wr[wb_bank].slot := wb_head.slot;
        new_wr[wb_bank].data := wb_head.data;
      endif;
      for i: skid_t do
        if i + 1 < wb_count then wb_skid[i] := wb_skid[i+1]; else undefine wb_skid[i]; endif;
      endfor;
      wb_count := wb_count - 1;
      wb_wait := 0;
    elsif wb_count > 0 then
      wb_wait := wb_wait + 1;
      assert wb_wait = 1 "write-back waited more than one cycle";
    endif;
    write_reg := new_wr;

    -- write-back link
    if wb_accept then
      wb_skid[wb_count] := me_wb;
      wb_count := wb_count + 1;
      me_wb_valid := false;
      undefine me_wb;
    endif;

    -- match engine offers its next write-back
    if offer then
      me_has[os] := false;
      me_wb_valid := true;
      me_wb.slot := os;
      me_wb.release := orel;
      if orel then
        undefine me_wb.data;
      else
        me_wb.data := 1 - me_data[os];
      endif;
      undefine me_data[os];
    endif;

    -- credits, U and P
    if grant then
      unprom[grant_bank] := unprom[grant_bank] - 1;
      prom[grant_bank] := prom[grant_bank] + 1;
      out[grant_cls] := out[grant_cls] + 1;
      pref := other(grant_cls);
      if RESERVE_EN & grant_cls = NEW then
        assert unprom[grant_bank] >= RESERVE "new credit took the reserve";
      endif;
      if grant_cls = NEW then crd_pulse := SP_NEW; else crd_pulse := SP_REC; endif;
    else
      crd_pulse := SP_NONE;
    endif;
    for b: bank_t do
      if SAMPLE_NEXT then
        new_ok[b] := unprom[b] + rel[b] > RESERVE;
      else
        new_ok[b] := unprom[b] + (grant & grant_bank = b ? 1 : 0) > RESERVE;
      endif;
      unprom[b] := unprom[b] + rel[b];
    endfor;

    -- top counts the pulse of the previous cycle and issues
    if pulse = SP_NEW then
      assert top_credit[NEW] < CREDIT_MAX "credit counter overflow";
      top_credit[NEW] := top_credit[NEW] + 1;
    elsif pulse = SP_REC then
      assert top_credit[REC] < CREDIT_MAX "credit counter overflow";
      top_credit[REC] := top_credit[REC] + 1;
    endif;

    -- spine into the input register
    in_valid := sp != SP_NONE;
    if sp != SP_NONE then
      in_class := c;
      out[c] := out[c] - 1;
      top_credit[c] := top_credit[c] - 1;
    else
      undefine in_class;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine mem;
  undefine expect;
  undefine queue;
  undefine rd_skid;
  undefine wb_skid;
  undefine me_data;
  undefine me_wb;
  undefine seq;
  undefine in_class;
  undefine rd_addr.slot;

  for c: class_t do
    top_credit[c] := 0;
    out[c] := 0;
  endfor;
  for b: bank_t do
    unprom[b] := BANK_SLOTS;
    prom[b] := 0;
    new_ok[b] := BANK_SLOTS > RESERVE;
    write_reg[b].valid := false;
    undefine write_reg[b].spine;
    undefine write_reg[b].slot;
    undefine write_reg[b].data;
  endfor;
  for s: slot_t do
    state[s] := FREE;
    me_has[s] := false;
  endfor;
  in_valid := false;
  pref := REC;
  crd_pulse := SP_NONE;
  q_count := 0;
  rd_addr.valid := false;
  undefine rd_addr.spine;
  undefine rd_addr.data;
  rd_count := 0;
  wb_count := 0;
  wb_wait := 0;
  me_wb_valid := false;
  q_in := 0;
  q_out := 0;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

function in_write(s: slot_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for b: bank_t do
    if write_reg[b].valid then
      if write_reg[b].slot = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function in_read(s: slot_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for i: slot_t do
    if i < q_count then
      if queue[i] = s then n := n + 1; endif;
    endif;
  endfor;
  if rd_addr.valid then
    if rd_addr.slot = s then n := n + 1; endif;
  endif;
  for i: skid_t do
    if i < rd_count then
      if rd_skid[i].slot = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function in_engine(s: slot_t): 0..4;
var n: 0..4;
begin
  n := 0;
  if me_has[s] then n := n + 1; endif;
  if me_wb_valid then
    if me_wb.slot = s then n := n + 1; endif;
  endif;
  for i: skid_t do
    if i < wb_count then
      if wb_skid[i].slot = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function free_in_bank(b: bank_t): row_count_t;
var n: row_count_t;
begin
  n := 0;
  for i: 0..BANK_SLOTS-1 do
    if state[b * BANK_SLOTS + i] = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "slot has exactly one owner"
  forall s: slot_t do
    in_write(s) = (state[s] = WRITING ? 1 : 0)
    & in_read(s) = (state[s] = QUEUED ? 1 : 0)
    & in_engine(s) = (state[s] = AT_ENGINE ? 1 : 0)
  endforall;

invariant "free slots are unpromised or promised"
  forall b: bank_t do
    unprom[b] + prom[b] = free_in_bank(b)
  endforall;

invariant "reserve flops follow U"
  RESERVE_EN & SAMPLE_NEXT
    -> forall b: bank_t do new_ok[b] = (unprom[b] > RESERVE) endforall;

-- ----------------------------------------------------------------------------
-- Credits
-- ----------------------------------------------------------------------------

invariant "credits are conserved"
  (forall c: class_t do
     top_credit[c] + ((c = NEW & crd_pulse = SP_NEW) | (c = REC & crd_pulse = SP_REC) ? 1 : 0)
       = out[c]
   endforall)
  & prom[0] + prom[1] = out[NEW] + out[REC] + (in_valid ? 1 : 0);

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "every slot can drain"
  forall s: slot_t do state[s] = FREE endforall;

liveness "a new vector can be issued"
  top_credit[NEW] > 0;

liveness "a recirculated vector can be issued"
  top_credit[REC] > 0;
