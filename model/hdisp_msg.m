-- ============================================================================
-- hdisp_msg.m  Credit, slot and recirculation messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NUM_SLICES  : 1;
  BANK_SLOTS  : 2;
  SLOTS       : 4;
  CREDIT_MAX  : 1;
  RESERVE     : 1;
  RD_DEPTH    : 1;
  WB_DEPTH    : 1;
  SKID_DEPTH  : 2;
  PASS_LAST   : 2;
  LAST_SLICE  : 0;

type
  slice_t      : 0..NUM_SLICES-1;
  bank_t       : 0..1;
  slot_t       : 0..SLOTS-1;
  row_count_t  : 0..BANK_SLOTS;
  queue_count_t: 0..SLOTS;
  credit_t     : 0..CREDIT_MAX;
  pass_t       : 0..PASS_LAST;
  data_t       : 0..0;
  rd_count_t   : 0..RD_DEPTH;
  wb_count_t   : 0..WB_DEPTH;
  skid_count_t : 0..SKID_DEPTH;
  rd_index_t   : 0..RD_DEPTH-1;
  wb_index_t   : 0..WB_DEPTH-1;
  skid_index_t : 0..SKID_DEPTH-1;

  class_t      : enum { NEW, REC };
  slot_state_t : enum { FREE, WRITING, QUEUED, AT_ENGINE };
  fate_t       : enum { EXIT, RECIRC };

  slot_rec_t : record
    state : slot_state_t;
    mem   : data_t;
    wdata : data_t;
    pass  : pass_t;
  end;

  read_msg_t : record
    slot : slot_t;
    data : data_t;
    pass : pass_t;
  end;

  wb_msg_t : record
    slot    : slot_t;
    release : boolean;
    data    : data_t;
  end;

  slice_rec_t : record
    slot      : array [slot_t] of slot_rec_t;
    unprom    : array [bank_t] of row_count_t;
    prom      : array [bank_t] of row_count_t;
    out       : array [class_t] of credit_t;
    pref      : class_t;
    queue     : array [slot_t] of slot_t;
    q_count   : queue_count_t;
    expect    : array [slot_t] of data_t;
  end;

  engine_rec_t : record
    has   : array [slot_t] of boolean;
    data  : array [slot_t] of data_t;
    fate  : array [slot_t] of fate_t;
    pass  : array [slot_t] of pass_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  top_credit : array [slice_t] of array [class_t] of credit_t;
  top_pref   : class_t;
  skid       : array [skid_index_t] of pass_t;
  skid_count : skid_count_t;

  credit_wire : array [slice_t] of array [class_t] of credit_t;
  slice       : array [slice_t] of slice_rec_t;

  rd_link  : array [slice_t] of array [rd_index_t] of read_msg_t;
  rd_count : array [slice_t] of rd_count_t;
  wb_link  : array [slice_t] of array [wb_index_t] of wb_msg_t;
  wb_count : array [slice_t] of wb_count_t;

  engine : array [slice_t] of engine_rec_t;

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

function threshold(c: class_t): row_count_t;
begin
  if c = NEW then return RESERVE; else return 0; endif;
end;

function may_grant(x: slice_t; c: class_t): boolean;
begin
  return slice[x].out[c] < CREDIT_MAX
       & (slice[x].unprom[0] > threshold(c) | slice[x].unprom[1] > threshold(c));
end;

function wb_wants(x: slice_t; b: bank_t): boolean;
begin
  return wb_count[x] > 0
       & !wb_link[x][0].release
       & bank_of(wb_link[x][0].slot) = b;
end;

function write_pending(): boolean;
begin
  return exists x: slice_t do exists s: slot_t do
    slice[x].slot[s].state = WRITING
  endexists endexists;
end;

procedure free_slot(x: slice_t; s: slot_t);
begin
  slice[x].slot[s].state := FREE;
  undefine slice[x].slot[s].mem;
  undefine slice[x].slot[s].wdata;
  undefine slice[x].slot[s].pass;
  undefine slice[x].expect[s];
  slice[x].unprom[bank_of(s)] := slice[x].unprom[bank_of(s)] + 1;
end;

-- Spine arrival and allocation
procedure allocate(x: slice_t; c: class_t; p: pass_t);
var b: bank_t; found: boolean; s: slot_t;
begin
  assert slice[x].out[c] > 0 "spine vector without credit";
  slice[x].out[c] := slice[x].out[c] - 1;

  if slice[x].prom[0] > 0 & slice[x].prom[1] > 0 then
    if wb_wants(x, 0) & !wb_wants(x, 1) then b := 1; else b := 0; endif;
  elsif slice[x].prom[0] > 0 then
    b := 0;
  else
    assert slice[x].prom[1] > 0 "no promised slot for a spine vector";
    b := 1;
  endif;
  slice[x].prom[b] := slice[x].prom[b] - 1;

  found := false;
  for i: 0..BANK_SLOTS-1 do
    if !found & slice[x].slot[b * BANK_SLOTS + i].state = FREE then
      s := b * BANK_SLOTS + i;
      found := true;
    endif;
  endfor;
  assert found "promised bank has no free slot";

  slice[x].slot[s].state := WRITING;
  slice[x].slot[s].wdata := 0;
  slice[x].expect[s] := 0;
  if x = LAST_SLICE then
    slice[x].slot[s].pass := p;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Slice: credit grant
-- ----------------------------------------------------------------------------

ruleset x: slice_t do
  rule "grant credit"
    (may_grant(x, NEW) | may_grant(x, REC)) & !write_pending()
  ==>
  var c: class_t; b: bank_t;
  begin
    if may_grant(x, NEW) & may_grant(x, REC) then
      c := slice[x].pref;
    elsif may_grant(x, NEW) then
      c := NEW;
    else
      c := REC;
    endif;
    slice[x].pref := other(c);

    if slice[x].unprom[1] > slice[x].unprom[0] then b := 1; else b := 0; endif;
    slice[x].unprom[b] := slice[x].unprom[b] - 1;
    slice[x].prom[b] := slice[x].prom[b] + 1;
    slice[x].out[c] := slice[x].out[c] + 1;
    assert c = REC | slice[x].unprom[b] >= RESERVE "new credit took the reserve";

    assert credit_wire[x][c] < CREDIT_MAX "credit wire overflow";
    credit_wire[x][c] := credit_wire[x][c] + 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Top: credit return and merge issue
-- ----------------------------------------------------------------------------

ruleset x: slice_t; c: class_t do
  rule "credit arrives at top"
    credit_wire[x][c] > 0 & !write_pending()
  ==>
  begin
    assert top_credit[x][c] < CREDIT_MAX "credit counter overflow";
    credit_wire[x][c] := credit_wire[x][c] - 1;
    top_credit[x][c] := top_credit[x][c] + 1;
  end;
endruleset;

function eligible(c: class_t): boolean;
var ok: boolean;
begin
  ok := c = NEW | skid_count > 0;
  for x: slice_t do
    ok := ok & top_credit[x][c] > 0;
  endfor;
  return ok;
end;

-- New headers are always waiting, so the arbiter alternates whenever both
-- classes are eligible.
ruleset c: class_t do
  rule "merge issue"
    eligible(c) & (!eligible(other(c)) | top_pref = c) & !write_pending()
  ==>
  var p: pass_t;
  begin
    if c = REC then
      p := skid[0];
      if p < PASS_LAST then p := p + 1; endif;
      for i: skid_index_t do
        if i + 1 < skid_count then skid[i] := skid[i+1]; else undefine skid[i]; endif;
      endfor;
      skid_count := skid_count - 1;
    else
      p := 0;
    endif;
    if eligible(other(c)) then top_pref := other(c); endif;

    for x: slice_t do
      top_credit[x][c] := top_credit[x][c] - 1;
      allocate(x, c, p);
    endfor;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Slice: write edge, read link, write-back
-- ----------------------------------------------------------------------------

ruleset x: slice_t; s: slot_t do
  rule "write edge"
    slice[x].slot[s].state = WRITING
  ==>
  begin
    slice[x].slot[s].mem := slice[x].slot[s].wdata;
    undefine slice[x].slot[s].wdata;
    slice[x].slot[s].state := QUEUED;
    assert slice[x].q_count < SLOTS "read queue overflow";
    slice[x].queue[slice[x].q_count] := s;
    slice[x].q_count := slice[x].q_count + 1;
  end;
endruleset;

ruleset x: slice_t do
  rule "read link transfer"
    slice[x].q_count > 0 & rd_count[x] < RD_DEPTH & !write_pending()
  ==>
  var s: slot_t;
  begin
    s := slice[x].queue[0];
    for i: 0..SLOTS-2 do
      if i + 1 < slice[x].q_count then
        slice[x].queue[i] := slice[x].queue[i+1];
      else
        undefine slice[x].queue[i];
      endif;
    endfor;
    undefine slice[x].queue[SLOTS-1];
    slice[x].q_count := slice[x].q_count - 1;

    assert slice[x].slot[s].state = QUEUED "read of a slot not queued";
    slice[x].slot[s].state := AT_ENGINE;

    rd_link[x][rd_count[x]].slot := s;
    rd_link[x][rd_count[x]].data := slice[x].slot[s].mem;
    if x = LAST_SLICE then
      rd_link[x][rd_count[x]].pass := slice[x].slot[s].pass;
    endif;
    rd_count[x] := rd_count[x] + 1;
  end;
endruleset;

ruleset x: slice_t do
  rule "write-back arrives"
    wb_count[x] > 0 & !write_pending()
  ==>
  var m: wb_msg_t;
  begin
    m := wb_link[x][0];
    undefine wb_link[x][0];
    wb_count[x] := wb_count[x] - 1;

    assert slice[x].slot[m.slot].state = AT_ENGINE "write-back to a slot not at the engine";
    if m.release then
      free_slot(x, m.slot);
    else
      slice[x].slot[m.slot].state := WRITING;
      slice[x].slot[m.slot].wdata := m.data;
      slice[x].expect[m.slot] := m.data;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Match engines and recirculation
-- ----------------------------------------------------------------------------

-- The last stage decides a vector's fate when it reads it. A vector that
-- must recirculate keeps its slot until the recirculation skid takes it.
ruleset x: slice_t; f: fate_t do
  rule "engine takes read"
    rd_count[x] > 0 & (f = EXIT | x = LAST_SLICE) & !write_pending()
  ==>
  var m: read_msg_t;
  begin
    m := rd_link[x][0];
    undefine rd_link[x][0];
    rd_count[x] := rd_count[x] - 1;

    assert !engine[x].has[m.slot] "read of a slot the engine holds";
    assert m.data = slice[x].expect[m.slot] "stale read data";
    engine[x].has[m.slot] := true;
    engine[x].data[m.slot] := m.data;
    if x = LAST_SLICE then
      engine[x].pass[m.slot] := m.pass;
      if m.pass = PASS_LAST then
        engine[x].fate[m.slot] := EXIT;
      else
        engine[x].fate[m.slot] := f;
      endif;
    endif;
  end;
endruleset;

ruleset x: slice_t; s: slot_t; release: boolean do
  rule "engine write-back"
    engine[x].has[s] & wb_count[x] < WB_DEPTH
    & (!release | x != LAST_SLICE | engine[x].fate[s] = EXIT | skid_count < SKID_DEPTH)
    & !write_pending()
  ==>
  begin
    wb_link[x][wb_count[x]].slot := s;
    wb_link[x][wb_count[x]].release := release;
    if release then
      undefine wb_link[x][wb_count[x]].data;
    else
      wb_link[x][wb_count[x]].data := engine[x].data[s];
    endif;
    wb_count[x] := wb_count[x] + 1;

    if release & x = LAST_SLICE then
      if engine[x].fate[s] = RECIRC then
        skid[skid_count] := engine[x].pass[s];
        skid_count := skid_count + 1;
      endif;
    endif;

    engine[x].has[s] := false;
    undefine engine[x].data[s];
    undefine engine[x].fate[s];
    undefine engine[x].pass[s];
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine top_credit;
  undefine skid;
  undefine slice;
  undefine rd_link;
  undefine wb_link;
  undefine engine;

  top_pref := REC;
  skid_count := 0;
  for x: slice_t do
    for c: class_t do
      top_credit[x][c] := 0;
      credit_wire[x][c] := 0;
      slice[x].out[c] := 0;
    endfor;
    for b: bank_t do
      slice[x].unprom[b] := BANK_SLOTS;
      slice[x].prom[b] := 0;
    endfor;
    for s: slot_t do
      slice[x].slot[s].state := FREE;
      engine[x].has[s] := false;
    endfor;
    slice[x].pref := REC;
    slice[x].q_count := 0;
    rd_count[x] := 0;
    wb_count[x] := 0;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

function in_queue(x: slice_t; s: slot_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for i: 0..SLOTS-1 do
    if i < slice[x].q_count then
      if slice[x].queue[i] = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function at_engine(x: slice_t; s: slot_t): 0..5;
var n: 0..5;
begin
  n := 0;
  if engine[x].has[s] then n := n + 1; endif;
  for i: 0..RD_DEPTH-1 do
    if i < rd_count[x] then
      if rd_link[x][i].slot = s then n := n + 1; endif;
    endif;
  endfor;
  for i: 0..WB_DEPTH-1 do
    if i < wb_count[x] then
      if wb_link[x][i].slot = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "slot has exactly one owner"
  forall x: slice_t do forall s: slot_t do
    (slice[x].slot[s].state = QUEUED
       -> in_queue(x, s) = 1 & at_engine(x, s) = 0)
    & (slice[x].slot[s].state = AT_ENGINE
       -> in_queue(x, s) = 0 & at_engine(x, s) = 1)
    & ((slice[x].slot[s].state = FREE | slice[x].slot[s].state = WRITING)
       -> in_queue(x, s) = 0 & at_engine(x, s) = 0)
  endforall endforall;

function free_in_bank(x: slice_t; b: bank_t): row_count_t;
var n: row_count_t;
begin
  n := 0;
  for i: 0..BANK_SLOTS-1 do
    if slice[x].slot[b * BANK_SLOTS + i].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "free slots are unpromised or promised"
  forall x: slice_t do forall b: bank_t do
    slice[x].unprom[b] + slice[x].prom[b] = free_in_bank(x, b)
  endforall endforall;

-- ----------------------------------------------------------------------------
-- Credits
-- ----------------------------------------------------------------------------

invariant "credits are conserved"
  forall x: slice_t do
    (forall c: class_t do
       top_credit[x][c] + credit_wire[x][c] = slice[x].out[c]
     endforall)
    & slice[x].prom[0] + slice[x].prom[1] = slice[x].out[NEW] + slice[x].out[REC]
  endforall;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "recirculated vector is issued"
  skid_count = 0;

liveness "every slot can drain"
  forall x: slice_t do forall s: slot_t do
    slice[x].slot[s].state = FREE
  endforall endforall;
