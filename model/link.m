-- MMU and L2 link messages

-- Both links at their specified hold and drop times. The core clock and the L2
-- clock tick in any order with one or two L2 edges between core edges. Every
-- port has a flop on each side of the pin. A partner message is marked old
-- when it was sent, or was on its way, after the link fell at the pin.
const
  HOLD : 16;
  DROP : 12;
  MMU_CREDITS : 1;
  REQ_CREDITS : 1;
  BEATS : 2;
  MISSES : 2;
  INVALIDATIONS : true;
  MMU_LINK : true;
  L2_LINK : true;
  CORE_VIEW_GATED : true;
  LATE_GATE : false;
  LIVE : true;

type
  Hold : 0..HOLD;
  Timer : 0..DROP;
  Beat : 0..BEATS;
  Credit : 0..3;
  Misses : 0..MISSES;
  Msg : record valid : boolean; old : boolean; end;
  Partner : enum { UP, DRAIN, DOWN };
  Sync : array [0..1] of boolean;

var
  -- Core domain
  crst : boolean;
  chold : Hold;
  cup : boolean;
  mcred : Credit;
  mout : Credit;
  mreq : boolean;
  min_cred : Msg;
  min_rsp : Msg;
  cl2 : Sync;
  cl2v : boolean;
  rq_w : boolean;
  rq_rs : Sync;
  fl_r : boolean;
  fl_ws : Sync;
  iv_r : boolean;
  iv_ws : Sync;
  misses : Misses;

  -- L2 domain
  lrst : boolean;
  lcs : Sync;
  lhold : Hold;
  lup : boolean;
  lcred : Credit;
  rq_r : boolean;
  rq_ws : Sync;
  fl_w : boolean;
  fl_beat : Beat;
  fl_rs : Sync;
  fl_ack : boolean;
  iv_w : boolean;
  iv_rs : Sync;
  iv_ack : boolean;
  req_out : boolean;
  fcred_out : boolean;
  icred_out : boolean;
  in_cred : Msg;
  in_fill : Msg;
  in_inv : Msg;

  -- MMU
  pm : Partner;
  pm_timer : Timer;
  pm_seen : boolean;
  pm_in_req : boolean;
  pm_owe : Credit;
  pm_rsp_owed : Credit;
  pm_cred_out : Msg;
  pm_rsp_out : Msg;

  -- L2
  pl : Partner;
  pl_timer : Timer;
  pl_seen : boolean;
  pl_in_req : boolean;
  pl_in_fcred : boolean;
  pl_in_icred : boolean;
  pl_owe : Credit;
  pl_queue : Credit;
  pl_fcred : Credit;
  pl_icred : Credit;
  pl_beat : Beat;
  pl_cred_out : Msg;
  pl_fill_out : Msg;
  pl_inv_out : Msg;

  -- Clocks and checks
  lag : 0..2;
  fill_held : boolean;
  inv_held : boolean;
  cepoch : boolean;
  lepoch : boolean;
  l2_was_reset : boolean;
  calm : boolean;

procedure clear_msg(var m : Msg);
begin
  m.valid := false;
  m.old := false;
end;

procedure age_msg(var m : Msg);
begin
  if m.valid then m.old := true; end;
end;

procedure send(var m : Msg; old : boolean);
begin
  m.valid := true;
  m.old := old;
end;

-- Core half of the three crossings
procedure reset_core_half();
begin
  rq_w := false; rq_rs[0] := false; rq_rs[1] := false;
  fl_r := false; fl_ws[0] := false; fl_ws[1] := false;
  iv_r := false; iv_ws[0] := false; iv_ws[1] := false;
  fill_held := false;
  inv_held := false;
end;

-- L2 half of the three crossings and its ports
procedure reset_l2_half();
begin
  lcred := 0;
  rq_r := false; rq_ws[0] := false; rq_ws[1] := false;
  fl_w := false; fl_beat := 0; fl_rs[0] := false; fl_rs[1] := false; fl_ack := false;
  iv_w := false; iv_rs[0] := false; iv_rs[1] := false; iv_ack := false;
  req_out := false;
  fcred_out := false;
  icred_out := false;
  clear_msg(in_cred);
  clear_msg(in_fill);
  clear_msg(in_inv);
end;

-- The MMU link falls at the pin
procedure mmu_link_falls();
begin
  pm := DRAIN;
  pm_timer := DROP;
  age_msg(pm_cred_out);
  age_msg(pm_rsp_out);
  age_msg(min_cred);
  age_msg(min_rsp);
end;

-- The L2 link falls at the pin
procedure l2_link_falls();
begin
  pl := DRAIN;
  pl_timer := DROP;
  age_msg(pl_cred_out);
  age_msg(pl_fill_out);
  age_msg(pl_inv_out);
  age_msg(in_cred);
  age_msg(in_fill);
  age_msg(in_inv);
end;

procedure mmu_drop();
begin
  pm := DOWN;
  pm_timer := 0;
  pm_owe := 0;
  pm_rsp_owed := 0;
  clear_msg(pm_cred_out);
  clear_msg(pm_rsp_out);
end;

procedure l2_drop_partner();
begin
  pl := DOWN;
  pl_timer := 0;
  pl_owe := 0;
  pl_queue := 0;
  pl_beat := 0;
  pl_fcred := 1;
  pl_icred := 1;
  clear_msg(pl_cred_out);
  clear_msg(pl_fill_out);
  clear_msg(pl_inv_out);
end;

startstate "power up"
begin
  crst := true; chold := 0; cup := false;
  mcred := 0; mout := 0; mreq := false;
  clear_msg(min_cred); clear_msg(min_rsp);
  cl2[0] := false; cl2[1] := false; cl2v := false;
  reset_core_half();
  misses := 0;
  lrst := L2_LINK; lcs[0] := false; lcs[1] := false; lhold := 0; lup := false;
  reset_l2_half();
  pm := DOWN; pm_timer := 0; pm_seen := false; pm_in_req := false;
  pm_owe := 0; pm_rsp_owed := 0;
  clear_msg(pm_cred_out); clear_msg(pm_rsp_out);
  pl := DOWN; pl_timer := 0; pl_seen := false;
  pl_in_req := false; pl_in_fcred := false; pl_in_icred := false;
  pl_owe := 0; pl_queue := 0; pl_fcred := 1; pl_icred := 1; pl_beat := 0;
  clear_msg(pl_cred_out); clear_msg(pl_fill_out); clear_msg(pl_inv_out);
  lag := 0;
  cepoch := false;
  lepoch := false;
  l2_was_reset := false;
  calm := false;
end;

-- Core clock edge. reset: 0 keep, 1 assert, 2 release. The MMU may return a
-- credit and answer a request. The core may send a translation request and a
-- miss. The MMU may drop its traffic early once the link has fallen.
ruleset reset : 0..2; mmu_credit : boolean; mmu_answer : boolean; mmu_drop_now : boolean;
        want_mmu : boolean; want_miss : boolean; settle : boolean do
  rule "core clock"
    (lag >= 1 | !L2_LINK)
    & (reset = 1 -> (!crst & !lrst & !calm))
    & (reset = 2 -> crst)
    & (mmu_credit -> (MMU_LINK & pm != DOWN & pm_owe > 0))
    & (mmu_answer -> (MMU_LINK & pm != DOWN & pm_rsp_owed > 0))
    & (mmu_drop_now -> (MMU_LINK & pm = DRAIN & pm_timer > 0))
    & (want_mmu -> (MMU_LINK & mout = 0))
    & (want_miss -> L2_LINK)
    & (settle -> (LIVE & !calm))
  ==>
  var
    was_up : boolean;
    view : boolean;
    active : boolean;
    p_cred : Msg;
    p_rsp : Msg;
    slice_req : boolean;
    link_up : boolean;
  begin
    lag := 0;
    if settle then calm := true; end;
    if reset = 1 then crst := true; elsif reset = 2 then crst := false; end;
    was_up := cup;
    p_cred := pm_cred_out;
    p_rsp := pm_rsp_out;
    slice_req := mreq;
    link_up := cup;

    -- MMU partner, one edge behind the pin
    if MMU_LINK then
      switch pm
      case UP, DRAIN:
        if pm_in_req then
          assert pm_owe < MMU_CREDITS "MMU request without a credit";
          pm_owe := pm_owe + 1;
          pm_rsp_owed := pm_rsp_owed + 1;
        end;
        clear_msg(pm_cred_out);
        clear_msg(pm_rsp_out);
        if mmu_credit then send(pm_cred_out, pm = DRAIN); pm_owe := pm_owe - 1; end;
        if mmu_answer then send(pm_rsp_out, pm = DRAIN); pm_rsp_owed := pm_rsp_owed - 1; end;
        if pm = DRAIN then
          if mmu_drop_now | pm_timer = 0 then mmu_drop(); else pm_timer := pm_timer - 1; end;
        end;
      case DOWN:
        if pm_seen then pm := UP; end;
      end;
      pm_seen := link_up;
      pm_in_req := slice_req & pm != DOWN;
    end;

    if crst then
      -- Core reset
      chold := 0;
      cup := false;
      mcred := 0; mout := 0; mreq := false;
      clear_msg(min_cred); clear_msg(min_rsp);
      cl2[0] := false; cl2[1] := false;
      reset_core_half();
      misses := 0;
      if cl2v then cepoch := !cepoch; end;
      cl2v := false;
      if was_up then mmu_link_falls(); end;
    else
      -- Core link state
      cup := chold = HOLD;
      if chold < HOLD then chold := chold + 1; end;

      -- MMU link, slice side
      if MMU_LINK then
        if link_up then
          if min_cred.valid then
            assert !min_cred.old "old MMU credit accepted";
            mcred := mcred + 1;
          end;
          if min_rsp.valid then
            assert !min_rsp.old "old MMU response accepted";
            assert mout > 0 "MMU response without a request";
            mout := mout - 1;
          end;
        end;
        if cup & !link_up then
          mcred := MMU_CREDITS;
          mout := 0;
        end;
        mreq := false;
        if want_mmu & link_up & mcred > 0 then
          mreq := true;
          mcred := mcred - 1;
          mout := mout + 1;
        end;
        min_cred := p_cred;
        min_rsp := p_rsp;
      end;

      -- Core view of the L2 link
      if CORE_VIEW_GATED then view := cl2[1] & link_up; else view := cl2[1]; end;
      if cl2v & !view then
        -- L2 link drop: issued misses retire with an error
        assert misses = 0 | l2_was_reset "miss failed without an L2 reset";
        misses := 0;
        l2_was_reset := false;
        cepoch := !cepoch;
      end;
      if LATE_GATE then active := cl2v; else active := view; end;
      if !active then
        reset_core_half();
      else
        if fl_ws[1] != fl_r then
          assert misses > 0 "fill without a miss";
          assert lepoch = cepoch "fill from before a reset taken";
          misses := misses - 1;
          fl_r := !fl_r;
          fill_held := false;
        end;
        if iv_ws[1] != iv_r then
          iv_r := !iv_r;
          inv_held := false;
        end;
        if want_miss & rq_w = rq_rs[1] & misses < MISSES then
          rq_w := !rq_w;
          misses := misses + 1;
        end;
        rq_rs[1] := rq_rs[0]; rq_rs[0] := rq_r;
        fl_ws[1] := fl_ws[0]; fl_ws[0] := fl_w;
        iv_ws[1] := iv_ws[0]; iv_ws[0] := iv_w;
      end;
      cl2v := view;
      cl2[1] := cl2[0];
      cl2[0] := lup;
      if !L2_LINK then cl2[0] := false; end;
    end;
  end;
end;

-- L2 clock edge. reset as for the core. The L2 may return a request credit,
-- send a fill beat, send an invalidation, or drop early once the link fell.
ruleset reset : 0..2; l2_credit : boolean; l2_beat : boolean; l2_inv : boolean;
        l2_drop_now : boolean do
  rule "l2 clock"
    L2_LINK & lag < 2
    & (reset = 1 -> (!lrst & !crst & !calm))
    & (reset = 2 -> lrst)
    & (l2_credit -> (pl != DOWN & pl_owe > 0))
    & (l2_beat -> (pl != DOWN & (pl_beat > 0 | (pl_queue > 0 & pl_fcred > 0))))
    & (l2_inv -> (INVALIDATIONS & pl != DOWN & pl_icred > 0))
    & (l2_drop_now -> (pl = DRAIN & pl_timer > 0))
  ==>
  var
    was_up : boolean;
    core_up : boolean;
    p_cred : Msg;
    p_fill : Msg;
    p_inv : Msg;
    s_req : boolean;
    s_fcred : boolean;
    s_icred : boolean;
    link_up : boolean;
  begin
    lag := lag + 1;
    if reset = 1 then lrst := true; l2_was_reset := true; elsif reset = 2 then lrst := false; end;
    was_up := lup;
    link_up := lup;
    p_cred := pl_cred_out;
    p_fill := pl_fill_out;
    p_inv := pl_inv_out;
    s_req := req_out;
    s_fcred := fcred_out;
    s_icred := icred_out;

    -- L2 partner, one edge behind the pin
    switch pl
    case UP, DRAIN:
      if pl_in_req then
        assert pl_owe < REQ_CREDITS "L2 request without a credit";
        pl_owe := pl_owe + 1;
        pl_queue := pl_queue + 1;
      end;
      if pl_in_fcred then pl_fcred := pl_fcred + 1; end;
      if pl_in_icred then pl_icred := pl_icred + 1; end;
      clear_msg(pl_cred_out);
      clear_msg(pl_fill_out);
      clear_msg(pl_inv_out);
      if l2_credit then send(pl_cred_out, pl = DRAIN); pl_owe := pl_owe - 1; end;
      if l2_beat then
        if pl_beat = 0 then
          pl_queue := pl_queue - 1;
          pl_fcred := pl_fcred - 1;
        end;
        send(pl_fill_out, pl = DRAIN);
        pl_beat := (pl_beat + 1) % BEATS;
      end;
      if l2_inv then send(pl_inv_out, pl = DRAIN); pl_icred := pl_icred - 1; end;
      if pl = DRAIN then
        if l2_drop_now | pl_timer = 0 then l2_drop_partner(); else pl_timer := pl_timer - 1; end;
      end;
    case DOWN:
      if pl_seen then pl := UP; end;
    end;
    pl_seen := link_up;
    pl_in_req := s_req & pl != DOWN;
    pl_in_fcred := s_fcred & pl != DOWN;
    pl_in_icred := s_icred & pl != DOWN;

    core_up := lcs[1];
    if lrst then
      -- L2 reset
      lhold := 0;
      lup := false;
      lcs[0] := false; lcs[1] := false;
      reset_l2_half();
      if was_up then l2_link_falls(); end;
    else
      -- L2 link state, held down while the core link is down
      lup := core_up & lhold = HOLD;
      if !core_up then lhold := 0; elsif lhold < HOLD then lhold := lhold + 1; end;
      if was_up & !lup then l2_link_falls(); end;
      lcs[1] := lcs[0];
      lcs[0] := cup;

      if !core_up then
        reset_l2_half();
      else
        -- Inbound traffic, taken only while the link is up
        if link_up then
          if in_cred.valid then
            assert !in_cred.old "old L2 request credit accepted";
            lcred := lcred + 1;
          end;
          if in_fill.valid then
            assert !in_fill.old "old fill beat accepted";
            assert !fill_held "fill landed in a slot the core has not freed";
            if fl_beat = 0 then lepoch := cepoch; end;
            fl_beat := fl_beat + 1;
            if fl_beat = BEATS then
              fl_w := !fl_w;
              fl_beat := 0;
              fill_held := true;
            end;
          end;
          if in_inv.valid then
            assert !in_inv.old "old invalidation accepted";
            assert !inv_held "invalidation landed in a slot the core has not freed";
            iv_w := !iv_w;
            inv_held := true;
          end;
        else
          fl_beat := 0;
        end;
        if lup & !link_up then lcred := REQ_CREDITS; end;

        -- Outbound traffic
        req_out := false;
        if link_up & lcred > 0 & rq_ws[1] != rq_r then
          req_out := true;
          rq_r := !rq_r;
          lcred := lcred - 1;
        end;
        fcred_out := link_up & fl_rs[1] != fl_ack;
        if fcred_out then fl_ack := !fl_ack; end;
        icred_out := link_up & iv_rs[1] != iv_ack;
        if icred_out then iv_ack := !iv_ack; end;

        rq_ws[1] := rq_ws[0]; rq_ws[0] := rq_w;
        fl_rs[1] := fl_rs[0]; fl_rs[0] := fl_r;
        iv_rs[1] := iv_rs[0]; iv_rs[0] := iv_r;
        in_cred := p_cred;
        in_fill := p_fill;
        in_inv := p_inv;
      end;
    end;
  end;
end;

invariant "MMU credits within the reset value"
  mcred <= MMU_CREDITS;

invariant "L2 request credits within the reset value"
  lcred <= REQ_CREDITS;

invariant "L2 fill credits within the reset value"
  pl_fcred <= 1;

invariant "L2 invalidation credits within the reset value"
  pl_icred <= 1;

-- Every request finishes without a further reset once the partner is live
liveness "requests finish"
  !LIVE | (calm & misses = 0 & mout = 0 & !crst & !lrst);
