-- Tag pipeline, reverse map and retire

-- VARIANT 0 checks the specification's rules. VARIANT 1 to 4 put back one rule
-- of the first plan each: blind victim clear, no new-line flag, MMU link
-- dropped by an L2 reset, one tag bypass row. VARIANT 5 lets a sector miss's
-- probe override every clear of its line. VARIANT 6 skips the reverse-map
-- sequence of a sector miss on a linked line, and VARIANT 7 does the same but
-- unlinks the way of a new line whose translation faults.
const
  VARIANT : 0;
  SETS : 1;
  WAYS : 2;
  TAGS : 3;
  PAS : 2 * SETS;
  DEPTH : 2;
  MASKS : 3;
  INVALIDATIONS : true;
  RESETS : true;
  FAULTS : true;
  LIVE : false;
  FILLS : 2;
  REQS : 12 - 3 * (SETS % 2);
  EV_FILL : PAS;
  EV_RESET : PAS + 1;
  EV_SEEN : PAS + 2;
  EV_UP : PAS + 3;
  EV_GOOD : PAS + 4;
  EV_FAULT : PAS + 5;
  EV_CALM : PAS + 6;
  EVENTS : PAS + 7;

type
  SetId : 0..SETS-1;
  WayId : 0..WAYS-1;
  SecId : 0..1;
  MaskId : 1..3;
  TagId : 0..TAGS-1;
  TagSlot : 0..TAGS;
  PaId : 0..PAS-1;
  MacroId : 0..1;
  Slot : 0..DEPTH-1;
  Count : 0..DEPTH;
  FillSlot : 0..FILLS-1;
  FillCount : 0..FILLS;
  Mask : array [SecId] of boolean;
  Row : array [WayId] of TagSlot;
  Age : enum { FRESH, DOOMED, OLD };
  Data : record pa : PaId; age : Age; end;
  Link : record linked : boolean; macro : MacroId; end;
  Phase : enum { HIT, QUEUED, ISSUING, SENT };
  Entry : record
    set : SetId;
    tag : TagId;
    way : WayId;
    mask : Mask;
    phase : Phase;
    newline : boolean;
    err : boolean;
    okold : boolean;
    victim : Link;
  end;
  RowReg : record valid : boolean; set : SetId; row : Row; end;
  RmEntry : record valid : boolean; pa : PaId; way : WayId; end;
  InvReg : record valid : boolean; pa : PaId; end;
  IssueState : enum { IDLE, XLATE, RMAP, PUSH };

var
  p1 : record valid : boolean; set : SetId; tag : TagId; mask : Mask; skipped : boolean; end;
  tagm : array [SetId] of Row;
  newest : RowReg;
  written : RowReg;
  lru : array [SetId] of WayId;
  valid : array [SetId] of array [WayId] of Mask;
  poison : array [SetId] of array [WayId] of Mask;
  link : array [SetId] of array [WayId] of Link;
  bank : array [SetId] of array [WayId] of array [SecId] of Data;
  rq : array [Slot] of Entry;
  rqn : Count;
  iss : IssueState;
  seqwrite : boolean;
  rmap : array [SetId] of array [MacroId] of RmEntry;
  invq : InvReg;
  invcmp : InvReg;
  lastinv : boolean;
  l2q : array [Slot] of PaId;
  l2n : Count;
  fillq : array [FillSlot] of Data;
  filln : FillCount;
  l2up : boolean;
  dropping : boolean;
  mmulost : boolean;
  calm : boolean;

-- Address map
-- With one set, tags 0 and 1 of set 0 are synonyms of one physical line and
-- tag 2 is another line. With two sets, every set holds tags 0 and 1, each
-- its own line. The reverse-map index is the set.
function line_exists(s : SetId; t : TagId) : boolean;
begin
  return SETS = 1 | t < 2;
end;

function pa_of(s : SetId; t : TagId) : PaId;
begin
  if SETS = 1 then
    if t = 2 then return 1; else return 0; end;
  else
    return 2 * s + t;
  end;
end;

-- Request kinds 1 to REQS: three tags of set 0, or two tags of each set,
-- each with the masks {0}, {1} and {0, 1}
function req_set(r : 1..REQS) : SetId;
begin
  if SETS = 1 then return 0; else return (r - 1) / 6; end;
end;

function req_tag(r : 1..REQS) : TagId;
begin
  return ((r - 1) % 6) / 3 + (SETS = 1 & r > 6 ? 2 : 0);
end;

function req_mask(r : 1..REQS) : MaskId;
begin
  return (r - 1) % 3 + 1;
end;

-- MASKS 1 uses {0, 1} only, MASKS 2 adds {0}, MASKS 3 adds {1}
function mask_used(m : MaskId) : boolean;
begin
  return m = 3 | (m = 1 & MASKS >= 2) | (m = 2 & MASKS = 3);
end;

function set_of(p : PaId) : SetId;
begin
  if SETS = 1 then return 0; else return p / 2; end;
end;

function any(m : Mask) : boolean;
begin
  return m[0] | m[1];
end;

function covers(a : Mask; b : Mask) : boolean;
begin
  return (a[0] | !b[0]) & (a[1] | !b[1]);
end;

function points(s : SetId; w : WayId; m : MacroId) : boolean;
begin
  return link[s][w].linked & link[s][w].macro = m;
end;

function pointed(s : SetId; m : MacroId) : boolean;
begin
  return exists w : WayId do points(s, w, m) end;
end;

function line_tag(s : SetId; w : WayId) : TagSlot;
begin
  if newest.valid & newest.set = s then return newest.row[w]; end;
  return tagm[s][w];
end;

function settled(s : SetId; w : WayId) : boolean;
begin
  for j : Slot do
    if j < rqn & rq[j].phase != HIT & rq[j].set = s & rq[j].way = w then return false; end;
  end;
  return true;
end;

function hit_reads(s : SetId; w : WayId; k : SecId) : boolean;
begin
  for j : Slot do
    if j < rqn & rq[j].phase = HIT & rq[j].set = s & rq[j].way = w & rq[j].mask[k] then return true; end;
  end;
  return false;
end;

function good_sent() : Count;
var n : Count;
begin
  n := 0;
  for j : Slot do
    if j < rqn & rq[j].phase = SENT & !rq[j].err then n := n + 1; end;
  end;
  return n;
end;

-- The head of the request buffer enters P1 unless the tag macro is written
-- at this edge to another set
function can_enter(s : SetId) : boolean;
begin
  return rqn + (p1.valid ? 1 : 0) < DEPTH & (!newest.valid | newest.set = s);
end;

-- Mark the data of a changed line
procedure age_data(p : PaId; before : Age; after : Age);
begin
  for s : SetId do for w : WayId do for k : SecId do
    if !isundefined(bank[s][w][k].pa) then
      if bank[s][w][k].pa = p & bank[s][w][k].age = before then bank[s][w][k].age := after; end;
    end;
  end; end; end;
  for f : FillSlot do
    if f < filln & fillq[f].pa = p & fillq[f].age = before then fillq[f].age := after; end;
  end;
end;

-- Forget state that no later step reads
procedure normalize();
begin
  for s : SetId do
    if exists w : WayId do !any(valid[s][w]) end then lru[s] := 0; end;
  end;
  for j : Slot do
    if j < rqn & rq[j].phase != HIT then rq[j].okold := false; end;
  end;
  for s : SetId do for w : WayId do
    for k : SecId do
      if !valid[s][w][k] & !hit_reads(s, w, k) then
        undefine bank[s][w][k];
        poison[s][w][k] := false;
      end;
    end;
    if !any(valid[s][w]) then tagm[s][w] := TAGS; end;
    if !link[s][w].linked then undefine link[s][w].macro; end;
  end; end;
  if newest.valid then
    for w : WayId do if !any(valid[newest.set][w]) then newest.row[w] := TAGS; end; end;
  else
    undefine newest;
    newest.valid := false;
  end;
  if !(p1.valid & p1.skipped) then written.valid := false; end;
  if written.valid then
    for w : WayId do if !any(valid[written.set][w]) then written.row[w] := TAGS; end; end;
  else
    undefine written;
    written.valid := false;
  end;
  for s : SetId do for m : MacroId do
    if rmap[s][m].valid then
      if !pointed(s, m) then rmap[s][m].way := 0; end;
    else
      undefine rmap[s][m];
      rmap[s][m].valid := false;
    end;
  end; end;
  for j : Slot do
    if j >= rqn then undefine rq[j]; end;
    if j >= l2n then undefine l2q[j]; end;
  end;
  for f : FillSlot do
    if f >= filln then undefine fillq[f]; end;
  end;
  if !invq.valid then undefine invq; invq.valid := false; end;
  if !invcmp.valid then undefine invcmp; invcmp.valid := false; end;
  if !p1.valid then undefine p1; p1.valid := false; end;
end;

startstate "reset"
begin
  undefine p1; p1.valid := false;
  for s : SetId do
    lru[s] := 0;
    for w : WayId do
      tagm[s][w] := TAGS;
      for k : SecId do
        valid[s][w][k] := false;
        poison[s][w][k] := false;
        undefine bank[s][w][k];
      end;
      link[s][w].linked := false;
      undefine link[s][w].macro;
    end;
    for m : MacroId do
      undefine rmap[s][m];
      rmap[s][m].valid := false;
    end;
  end;
  undefine newest; newest.valid := false;
  undefine written; written.valid := false;
  undefine rq; rqn := 0;
  iss := IDLE;
  seqwrite := false;
  undefine invq; invq.valid := false;
  undefine invcmp; invcmp.valid := false;
  lastinv := false;
  undefine l2q; l2n := 0;
  undefine fillq; filln := 0;
  l2up := true;
  dropping := false;
  mmulost := false;
  calm := false;
end;

-- L2 invalidates a line after changing it
procedure invalidate(p : PaId);
begin
  invq.valid := true;
  invq.pa := p;
  age_data(p, FRESH, DOOMED);
end;

-- L2 returns the next line
procedure fill_line();
begin
  fillq[filln].pa := l2q[0];
  fillq[filln].age := FRESH;
  filln := filln + 1;
  for j : Slot do
    if j + 1 < l2n then l2q[j] := l2q[j + 1]; end;
  end;
  l2n := l2n - 1;
  undefine l2q[l2n];
end;

-- L2 reset: the L2 loses its queue, the core sees it some cycles later
procedure l2_reset();
begin
  dropping := true;
  undefine l2q;
  l2n := 0;
  if VARIANT = 3 & iss = XLATE then mmulost := true; end;
end;

-- One core clock edge, with what the core, the MMU and the L2 did during the
-- cycle. The MMU and the L2 link do one thing a cycle between them: answer the
-- translation, invalidate a line, return a line, reset, let the core see the
-- reset, or come back up.
ruleset rq_kind : 0..REQS; ev : 0..EVENTS do
  rule "clock"
    (rq_kind != 0 -> (can_enter(req_set(rq_kind)) & mask_used(req_mask(rq_kind))))
    & (ev < PAS -> (INVALIDATIONS & l2up & !dropping & !invq.valid & !invcmp.valid))
    & (ev = EV_FILL -> (l2up & !dropping & l2n > 0 & filln < FILLS))
    & (ev = EV_RESET -> (RESETS & l2up & !dropping & !calm))
    & (ev = EV_SEEN -> dropping)
    & (ev = EV_UP -> (!l2up & !dropping))
    & (ev = EV_GOOD -> (iss = XLATE & !mmulost))
    & (ev = EV_FAULT -> (FAULTS & iss = XLATE & !mmulost))
    & (ev = EV_CALM -> (LIVE & !calm))
  ==>
  var
    drop : boolean;
    kill : array [SetId] of array [WayId] of boolean;
    rtkill : array [SetId] of array [WayId] of boolean;
    unlink : array [SetId] of array [WayId] of boolean;
    lset : array [SetId] of array [WayId] of Link;
    probe : boolean;
    pset : SetId;
    pway : WayId;
    phit : boolean;
    pnew : boolean;
    found : boolean;
    row : Row;
    skip : boolean;
    h : Entry;
    retire : boolean;
    bad : boolean;
    done : boolean;
    filled : Data;
    usefill : boolean;
    processed : boolean;
    ppa : PaId;
    nextinv : InvReg;
    seqnext : boolean;
    j : Slot;
    ij : Count;
    i : SetId;
    w : WayId;
    p : PaId;
    target : MacroId;
    matched : boolean;
    free : boolean;
    e : RmEntry;
    run : boolean;
    ready : boolean;
    seqdone : boolean;
    victim : Link;
  begin
    -- Events of the cycle
    if ev < PAS then invalidate(ev); end;
    if ev = EV_FILL then fill_line(); end;
    if ev = EV_RESET then l2_reset(); end;
    if ev = EV_UP then l2up := true; end;
    if ev = EV_CALM then calm := true; end;
    drop := ev = EV_SEEN;
    clear kill;
    clear rtkill;
    clear unlink;
    for s : SetId do for v : WayId do lset[s][v].linked := false; undefine lset[s][v].macro; end; end;

    -- Probe the request in P1
    probe := p1.valid;
    phit := false;
    pnew := false;
    if probe then
      pset := p1.set;
      if p1.skipped then
        if VARIANT = 4 then
          if newest.valid then row := newest.row; else row := written.row; end;
        else
          assert written.valid | (newest.valid & newest.set = pset) "skipped read without a bypass row";
          if newest.valid & newest.set = pset then row := newest.row; else row := written.row; end;
        end;
      else
        if newest.valid & newest.set = pset then row := newest.row; else row := tagm[pset]; end;
      end;
      found := false;
      for v : WayId do
        if !found & row[v] = p1.tag & any(valid[pset][v]) then
          found := true;
          pway := v;
        end;
      end;
      if found then
        phit := covers(valid[pset][pway], p1.mask);
      else
        pnew := true;
        pway := lru[pset];
        free := false;
        for v : WayId do
          if !free & !any(valid[pset][v]) then free := true; pway := v; end;
        end;
        row[pway] := p1.tag;
      end;
    end;

    -- A request entering P1 skips its macro read when a write is due
    skip := newest.valid;

    -- Retire the oldest request
    retire := false;
    usefill := false;
    if rqn > 0 then
      h := rq[0];
      if h.phase = HIT then
        retire := true;
        bad := false;
        for k : SecId do
          if h.mask[k] & poison[h.set][h.way][k] then bad := true; end;
        end;
        if !bad then
          for k : SecId do
            if h.mask[k] then
              assert !isundefined(bank[h.set][h.way][k].pa) "unfilled sector returned";
              assert bank[h.set][h.way][k].pa = pa_of(h.set, h.tag) "hit returned another line";
              assert bank[h.set][h.way][k].age != OLD | h.okold "hit returned data from before an invalidation";
            end;
          end;
        end;
      elsif h.phase = SENT then
        if h.err then
          retire := true;
          rtkill[h.set][h.way] := true;
        elsif filln > 0 then
          retire := true;
          usefill := true;
          filled := fillq[0];
          assert filled.pa = pa_of(h.set, h.tag) "miss took the fill of another line";
        end;
      end;
    end;

    -- Reverse map: compare of last cycle's invalidation lookup
    processed := invcmp.valid;
    if processed then
      ppa := invcmp.pa;
      i := set_of(ppa);
      for m : MacroId do
        e := rmap[i][m];
        if e.valid & e.pa = ppa & points(i, e.way, m) then kill[i][e.way] := true; end;
      end;
    end;

    -- Reverse map: write cycle of a miss sequence, or the next lookup
    nextinv.valid := false;
    seqnext := false;
    seqdone := false;
    if seqwrite then
      done := false;
      for jj : Slot do
        if !done & jj < rqn & rq[jj].phase = ISSUING then done := true; j := jj; end;
      end;
      assert done "reverse-map write without a miss";
      i := rq[j].set;
      w := rq[j].way;
      p := pa_of(rq[j].set, rq[j].tag);
      if VARIANT = 1 & rq[j].victim.linked then
        rmap[i][rq[j].victim.macro].valid := false;
      end;
      matched := false;
      for m : MacroId do
        if !matched & rmap[i][m].valid & rmap[i][m].pa = p then matched := true; target := m; end;
      end;
      if matched then
        e := rmap[i][target];
        if e.way != w & points(i, e.way, target) then kill[i][e.way] := true; end;
      else
        free := false;
        for m : MacroId do
          if !free & !rmap[i][m].valid then free := true; target := m; end;
        end;
        for m : MacroId do
          if !free & !points(i, rmap[i][m].way, m) then free := true; target := m; end;
        end;
        if !free then
          target := 0;
          kill[i][rmap[i][0].way] := true;
        end;
      end;
      rmap[i][target].valid := true;
      rmap[i][target].pa := p;
      rmap[i][target].way := w;
      lset[i][w].linked := true;
      lset[i][w].macro := target;
      seqdone := true;
    elsif iss = RMAP & (!invq.valid | lastinv) then
      seqnext := true;
      lastinv := false;
    elsif invq.valid then
      nextinv := invq;
      invq.valid := false;
      undefine invq.pa;
      lastinv := true;
    end;

    -- Issue the oldest miss not yet sent
    done := false;
    for jj : Slot do
      if !done & jj < rqn & (rq[jj].phase = QUEUED | rq[jj].phase = ISSUING) then done := true; j := jj; end;
    end;
    ready := false;
    switch iss
    case IDLE:
      if done then
        rq[j].phase := ISSUING;
        iss := XLATE;
      end;
    case XLATE:
      if ev = EV_FAULT then
        rq[j].phase := SENT;
        rq[j].err := true;
        if VARIANT = 7 & rq[j].newline then unlink[rq[j].set][rq[j].way] := true; end;
        iss := IDLE;
      elsif ev = EV_GOOD then
        if VARIANT = 2 then
          run := !link[rq[j].set][rq[j].way].linked;
        elsif VARIANT = 6 | VARIANT = 7 then
          run := rq[j].newline | !link[rq[j].set][rq[j].way].linked;
        else
          run := true;
        end;
        if run then iss := RMAP; else ready := true; end;
      end;
    case RMAP:
      ready := seqdone;
    case PUSH:
      ready := true;
    end;
    if ready then
      if l2up then
        rq[j].phase := SENT;
        rq[j].err := drop;
        if !dropping then
          l2q[l2n] := pa_of(rq[j].set, rq[j].tag);
          l2n := l2n + 1;
        end;
        iss := IDLE;
      else
        iss := PUSH;
      end;
    end;
    seqwrite := seqnext;

    -- Bank write or poison at retire
    if retire then
      for k : SecId do
        if h.mask[k] then
          if usefill then
            bank[h.set][h.way][k] := filled;
            poison[h.set][h.way][k] := false;
          elsif h.phase = SENT then
            poison[h.set][h.way][k] := true;
          end;
        end;
      end;
      if usefill then
        for f : FillSlot do
          if f + 1 < filln then fillq[f] := fillq[f + 1]; end;
        end;
        filln := filln - 1;
        undefine fillq[filln];
      end;
    end;

    -- Victim link for the blind clear of the first plan
    undefine victim;
    if VARIANT = 1 then
      victim.linked := false;
      if probe & pnew then victim := link[pset][pway]; end;
    end;

    -- Valid and link bits, with the probe's update first
    for s : SetId do for v : WayId do
      if probe & s = pset & v = pway & pnew then
        valid[s][v] := p1.mask;
        link[s][v].linked := false;
        undefine link[s][v].macro;
      elsif probe & s = pset & v = pway & !phit & VARIANT = 5 then
        valid[s][v][0] := valid[s][v][0] | p1.mask[0];
        valid[s][v][1] := valid[s][v][1] | p1.mask[1];
      else
        if kill[s][v] | rtkill[s][v] | drop then
          valid[s][v][0] := false;
          valid[s][v][1] := false;
        end;
        if kill[s][v] | unlink[s][v] then
          link[s][v].linked := false;
          undefine link[s][v].macro;
        end;
        if lset[s][v].linked then link[s][v] := lset[s][v]; end;
        if probe & s = pset & v = pway & !phit then
          valid[s][v][0] := valid[s][v][0] | p1.mask[0];
          valid[s][v][1] := valid[s][v][1] | p1.mask[1];
        end;
      end;
    end; end;

    -- Tag macro write and bypass rows
    if newest.valid then tagm[newest.set] := newest.row; end;
    written := newest;
    if probe & pnew then
      newest.valid := true;
      newest.set := pset;
      newest.row := row;
    else
      newest.valid := false;
    end;
    if probe then
      lru[pset] := 1 - pway;
    end;

    -- Retire queue
    if retire then
      for jj : Slot do
        if jj + 1 < rqn then rq[jj] := rq[jj + 1]; end;
      end;
      rqn := rqn - 1;
      undefine rq[rqn];
    end;
    if probe then
      ij := rqn;
      rq[ij].set := pset;
      rq[ij].tag := p1.tag;
      rq[ij].way := pway;
      rq[ij].mask := p1.mask;
      rq[ij].phase := phit ? HIT : QUEUED;
      if VARIANT >= 6 then rq[ij].newline := pnew; else undefine rq[ij].newline; end;
      rq[ij].err := false;
      rq[ij].okold := false;
      rq[ij].victim := victim;
      rqn := rqn + 1;
    end;

    -- Request buffer head to P1
    if rq_kind != 0 then
      p1.valid := true;
      p1.set := req_set(rq_kind);
      p1.tag := req_tag(rq_kind);
      p1.mask[0] := req_mask(rq_kind) != 2;
      p1.mask[1] := req_mask(rq_kind) != 1;
      p1.skipped := skip;
    else
      p1.valid := false;
    end;

    -- Invalidation processed: the data it changed is now old
    if processed then
      age_data(ppa, DOOMED, OLD);
      for jj : Slot do
        if jj < rqn & pa_of(rq[jj].set, rq[jj].tag) = ppa then rq[jj].okold := true; end;
      end;
    end;
    invcmp := nextinv;

    -- L2 link drop seen by the core
    if drop then
      for pp : PaId do age_data(pp, DOOMED, OLD); end;
      for jj : Slot do
        if jj < rqn then
          rq[jj].okold := true;
          if rq[jj].phase = SENT then rq[jj].err := true; end;
        end;
      end;
      undefine fillq;
      filln := 0;
      invq.valid := false;
      l2up := false;
      dropping := false;
    end;

    normalize();
  end;
end;

-- At most one way of a set holds a line
invariant "one way per line"
  forall s : SetId do forall a : WayId do forall b : WayId do
    (a < b & any(valid[s][a]) & any(valid[s][b])) -> line_tag(s, a) != line_tag(s, b)
  end end end;

-- At most one settled valid way holds a physical line
invariant "ownership"
  forall s : SetId do forall a : WayId do forall b : WayId do
    (a < b & any(valid[s][a]) & any(valid[s][b]) & settled(s, a) & settled(s, b))
      -> pa_of(s, line_tag(s, a)) != pa_of(s, line_tag(s, b))
  end end end;

-- Every settled valid line owns the reverse-map entry of its physical line
invariant "reverse-map coverage"
  forall s : SetId do forall w : WayId do
    (any(valid[s][w]) & settled(s, w)) ->
      (link[s][w].linked
       & rmap[s][link[s][w].macro].valid
       & rmap[s][link[s][w].macro].pa = pa_of(s, line_tag(s, w))
       & rmap[s][link[s][w].macro].way = w)
  end end;

-- Every fill belongs to a miss sent to L2
invariant "fill count"
  filln + l2n <= good_sent();

-- Every request retires without a further L2 reset
liveness "requests drain"
  !LIVE | (calm & !p1.valid & rqn = 0);
